PDCCH demodulator interface
===========================

The block ``pdcch`` has three ports. The west port takes the received CORESET from the FFT buffer, the east port
hands LLR words to the polar decoder, and the north port gives the host access to the registers. West and east
run on ``core_clk`` with valid/ready transfers. North runs on ``reg_clk`` with a four-phase request and
acknowledge handshake. The names, widths and bit fields of the ports and registers are defined in the
specification (sections Ports, Data formats and Registers) and are not repeated here.

.. list-table:: Port groups
   :header-rows: 1
   :widths: 10 16 12 26 36

   * - Port
     - Neighbour
     - Clock
     - Protocol
     - Signals
   * - West
     - FFT buffer
     - ``core_clk``
     - valid/ready, two elements a beat
     - ``fft_valid``, ``fft_ready``, ``fft_data``, ``fft_index``
   * - East
     - Polar decoder
     - ``core_clk``
     - valid/ready, four elements a word
     - ``dec_valid``, ``dec_ready``, ``dec_data``, ``dec_tag``
   * - North
     - Host
     - ``reg_clk``
     - four-phase request and acknowledge
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``

The outputs of the three ports come from flip-flops and change only at rising edges of their clock, in reset
too. No output depends on an input within the same cycle, so a neighbour can base its decision on ``fft_ready``
or ``dec_valid`` within the cycle.

In functional operation you must hold ``scan_en`` at 0. ``scan_in`` is then ignored and ``scan_out`` has no
meaning.

Normal operation
----------------

You program a job in the setting registers and write 1 to ``DOORBELL``. When the job's load starts, the block
raises ``fft_ready`` and takes the CORESET from the FFT buffer. It then runs three passes over the stored grid and
offers the job's LLR words on the east port with the job's ``TAG`` on ``dec_tag``. Jobs overlap, and the block
holds at most four at once: one queued in the setting registers, one in the element grid (loading or in its
passes) and two in the LLR sets.

West port
---------

Beat transfers
~~~~~~~~~~~~~~

A beat is transferred at a rising edge of ``core_clk`` at which ``fft_valid`` and ``fft_ready`` are both high.
The block samples ``fft_data`` and ``fft_index`` only in a transfer. While ``fft_ready`` is low, the FFT buffer can
change or withdraw the beat that it offers, for example to serve PDSCH in that cycle. ``fft_valid`` can also be
low in any cycle of a load, which only makes the load longer. At one beat a cycle a full CORESET loads in 864
cycles. With ``LANES = 2`` and both neighbours always ready, the block takes one full CORESET every 3,487 cycles in
releases 1.0 and 1.1, and every 3,489 cycles at 1228.8 MHz in release 2.0 (testbench run ``+test=workload``).

``fft_ready`` is low outside loads. It rises at the start of a job's load and stays high until the edge that takes
the job's last beat (index ``12 * N_REG - 2``), where it falls. It does not fall in between, whatever the east
port does, with one exception: when the beat offered in the last expected position carries another index,
``fft_ready`` falls at the edge that takes it and rises again one cycle later, because the index is checked only
after the input flip-flops. It stays low while the block is idle, while a job is queued or being prepared, while the grid is still
needed by the previous job's passes, and during and after a core reset until a new job's load.

Beat order
~~~~~~~~~~

A job expects ``6 * N_REG`` beats with ``fft_index`` = 0, 2, 4 and so on up to ``12 * N_REG - 2``. The index
counts the CORESET's present resource blocks only, so the beats of a CORESET with gaps in frequency skip the
absent six-RB groups. Beats taken during a load are handled as below.

.. list-table:: Beats taken during a load
   :header-rows: 1
   :widths: 45 55

   * - Beat
     - Outcome
   * - Any index other than 0, before the load's first beat with index 0
     - Dropped, no flag
   * - Index 0, the first one of the load
     - Written as the job's first beat
   * - After index 0, the next expected index
     - Written
   * - After index 0, any other index
     - Dropped, ``INDEX_ERROR`` set
   * - Index ``12 * N_REG - 2`` when it is expected
     - Written as the last beat, ``fft_ready`` falls at this edge

A missing beat stops the load at its index, and later beats are dropped with ``INDEX_ERROR`` until one
carries the expected index. Such a beat normally comes only with a later CORESET, so the job's LLRs are then
wrong. You should treat ``INDEX_ERROR`` as a fault of the FFT buffer and reset the core.

Duties of the FFT buffer
~~~~~~~~~~~~~~~~~~~~~~~~

* Offer one CORESET for each job, in the order in which the doorbells were accepted, from index 0 in index order
  and with no beat missing.
* Discard all queued PDCCH beats while ``core_rst_n`` is asserted, before new jobs are programmed. The block
  drops leftover beats only until the next index 0. A beat with index 0 that waited across the reset would
  therefore start the next job one CORESET behind, and the block cannot detect it.

East port
---------

Word transfers
~~~~~~~~~~~~~~

A word is transferred at a rising edge of ``core_clk`` at which ``dec_valid`` and ``dec_ready`` are both high.
``dec_valid`` does not wait for ``dec_ready``. Once ``dec_valid`` is high, it stays high and ``dec_data`` and
``dec_tag`` hold their values until the word is taken. Only a core reset takes ``dec_valid`` low without a
transfer. ``dec_ready`` can change in any cycle and can depend on ``dec_valid`` within the cycle. ``dec_valid``
can be low between the words of a job.

Words of a job
~~~~~~~~~~~~~~

A job gives ``ceil(9 * N_REG / 4)`` words (324 for 48 resource blocks in three symbols), each with the job's
``TAG`` on ``dec_tag``. Jobs leave in the order in which their doorbells were accepted, and the words of two jobs
never interleave. No signal marks a job's first or last word, so the decoder must count words from the job's
size. ``TAG`` has four bits and can repeat.

The settings that a job uses are those in the setting registers when its doorbell was accepted, because writes
to them are ignored while the job is queued.

LLR order
~~~~~~~~~

The words carry the data elements' LLRs in the processing order of the specification (section Processing order),
four elements a word with element 0 first:

#. REG bundles in interleaver order, position ``x`` from 0 up, bundle ``f(x)``.
#. Inside a bundle, the symbols in order.
#. Inside a symbol, the bundle's subcarriers in increasing frequency, with the pilots (subcarriers 1, 5 and 9 of
   each resource block) left out.

CCE ``j`` consists of the bundles at positions ``6j / L`` to ``6j / L + 6 / L - 1`` (TS 38.211 clause 7.3.2.2),
so its 54 data elements are elements ``54j`` to ``54j + 53`` of the job's stream. CCE ``j`` starts in word
``floor(54j / 4)``, at element 0 of the word for even ``j`` and at element 2 for odd ``j``.

TS 38.211 clause 7.3.2.5 maps a candidate's symbols frequency first over all of its REGs, one OFDM symbol after
the other. The decoder must reorder a candidate's REGs to that order. For a candidate of CCEs ``n`` to
``n + A - 1``, it takes elements ``54n`` to ``54(n + A) - 1`` of the stream and sorts them by symbol and, within a
symbol, by increasing frequency. For non-interleaved mapping in one symbol the block's order is already that of
the clause.

Padding
~~~~~~~

When ``9 * N_REG`` is not a multiple of 4 (6, 18, 30 or 42 resource blocks in one or three symbols), the last
word holds two data elements, and its elements 2 and 3 are zero LLRs (``dec_data[63:32]`` = 0). The decoder must
discard them by count, because a zero LLR is also a valid value.

Flow control
~~~~~~~~~~~~

Pass 3 of a job writes one LLR set while the other set drains to the east port. When the decoder holds
``dec_ready`` low, the block behaves as follows:

* The draining set waits. Nothing is lost or overwritten.
* Pass 3 of the next job still runs into the free set, and loads continue while a set is free.
* Once both sets are full, the following job runs passes 1 and 2, and its pass 3 waits for a free set.
* The next load waits for that pass 3's last grid read, so ``fft_ready`` stays low and an accepted doorbell stays
  queued. The west port is stalled from then on.
* A load that has started runs to its last beat, whatever the east port does.

When ``dec_ready`` rises again, the jobs leave in order and the block resumes loading.

Duties of the decoder
~~~~~~~~~~~~~~~~~~~~~

* Count ``ceil(9 * N_REG / 4)`` words for each job and discard the padding.
* Reorder each candidate as described under LLR order.
* Discard a partly received CORESET when the block's core is reset. ``dec_valid`` falls without a transfer if it
  was high, but it can be low between words when the reset comes, so the decoder must learn of the reset from the
  reset itself rather than from ``dec_valid``.

North port
----------

Handshake
~~~~~~~~~

An access is a four-phase handshake of levels, idle low. The host side must keep to the first and third rows
of the table, and the block keeps to the second and fourth.

.. list-table:: Register access
   :header-rows: 1
   :widths: 8 46 46

   * - Phase
     - Action
     - Rule
   * - 1
     - You drive ``reg_write``, ``reg_addr`` and, for a write, ``reg_wdata``, and raise ``reg_req``
     - The inputs must be stable from the edge at which ``reg_req`` rises until ``reg_ack`` is high.
       ``reg_req`` must not fall before ``reg_ack`` rises.
   * - 2
     - The block performs the access in ``core_clk`` and raises ``reg_ack``
     - At most 20 ``reg_clk`` cycles after ``reg_req`` rises, or after both domains have left reset if a reset
       comes during the access. For a read, ``reg_rdata`` is valid and stable from the edge at which ``reg_ack``
       rises until the edge at which it falls.
   * - 3
     - You lower ``reg_req``
     - At any edge after ``reg_ack`` is high. The other inputs can change at the same edge.
   * - 4
     - The block lowers ``reg_ack``
     - At most 8 ``reg_clk`` cycles after ``reg_req`` falls. You can raise ``reg_req`` for the next access at any
       edge after ``reg_ack`` is low.

The latency of phase 2 is not fixed, because the request and the acknowledge each pass a two-flop synchronizer
and depend on the phase of the two clocks. ``reg_ack`` rises only while ``reg_req`` is high, once for each access.
After a write, and while ``reg_ack`` is low, ``reg_rdata`` has no meaning.

A ``reg_req`` that rises in the first cycle after a reset is released is taken once the logic behind the port
has left reset, so no access is lost and none has to be delayed by the host.

Programming a job
~~~~~~~~~~~~~~~~~

#. Read ``STATUS`` and wait until ``QUEUED`` is 0.
#. If ``REFUSED`` is 1, clear it by writing ``0x00000200`` to ``STATUS``.
#. Write the setting registers that change (``CORESET``, ``SHIFT_CRB``, ``SCRAMBLE``, ``DEMAP``), in any order.
#. Write 1 to ``DOORBELL``.
#. Read ``STATUS``. ``REFUSED`` and ``RESET_SEEN`` at 0 show that the job was accepted. ``QUEUED`` may already be
   0 again, because the load can start within the preparation time after the doorbell (specification, section
   Jobs).

A core reset at any later time aborts the job and shows as ``RESET_SEEN`` at 1.

The refusal rules are listed in the specification (section Jobs). ``STATUS`` resets to ``0x00000100``, so the first
job after power-up is programmed as after a core reset (see Recovery after a core reset).

Accesses during a job
~~~~~~~~~~~~~~~~~~~~~

Register accesses are allowed at any time. A job in the grid or in an LLR set uses the copy of the settings taken
at its load start, so no access changes a running job.

.. list-table:: Accesses that meet job activity
   :header-rows: 1
   :widths: 30 25 45

   * - Access
     - Condition
     - Outcome
   * - Read of any register
     - Any time
     - Returns the register as it was at one ``core_clk`` edge during the access. A setting register returns the
       value for the next job, not the running job's.
   * - Write to a setting register
     - ``QUEUED`` is 0
     - Changes the register for the next job
   * - Write to a setting register
     - ``QUEUED`` is 1
     - Ignored without a flag. ``reg_ack`` rises as usual.
   * - Write to a setting register
     - In the ``core_clk`` cycle in which the queued job's load starts
     - Ignored if the core performs it while ``QUEUED`` is still 1, else it changes the register. The started job
       keeps the old settings either way. To avoid the doubt, read ``QUEUED`` as 0 before you program.
   * - Write of 1 to ``DOORBELL``
     - ``QUEUED`` is 1
     - Refused, ``REFUSED`` set, nothing else changes. The queued job is kept.
   * - Write of 1 to ``DOORBELL``
     - Settings that break a rule of the specification's section Jobs
     - Refused, ``REFUSED`` set, nothing else changes
   * - Write of 1 to ``DOORBELL``
     - ``RESET_SEEN`` is 1
     - Refused, ``REFUSED`` set, nothing else changes
   * - Write of 0 to ``DOORBELL``
     - Any time
     - No effect
   * - Write of 1 to ``INDEX_ERROR`` in ``STATUS``
     - In the cycle in which a dropped beat sets it
     - The bit stays set, so no error is lost

``REFUSED`` is set only by a doorbell and ``RESET_SEEN`` only while the core is in reset. Neither can therefore
meet a write to ``STATUS`` in the same cycle. ``DONE`` counts each job whose last word has left the east port and
cannot be written.

Resets
------

Each reset input is synchronized on both assertion and release, in three stages of its clock. The handshake
flip-flops of the ports clear one edge before the logic behind them enters reset and rise only after it has left
reset. No port therefore takes a transfer while the logic behind it is in reset, and the ports change only at
edges of their clock.

.. list-table:: Resets at the pins
   :header-rows: 1
   :widths: 22 39 39

   * - 
     - ``core_rst_n``
     - ``reg_rst_n``
   * - Minimum low time
     - 32 ``core_clk`` cycles and at least 20 ns
     - 8 ``reg_clk`` cycles (40 ns)
   * - Ports low
     - ``fft_ready`` and ``dec_valid`` after the third rising edge of ``core_clk`` that follows the fall
     - ``reg_ack`` after the third rising edge of ``reg_clk`` that follows the fall
   * - After release
     - ``fft_ready`` rises only for a new job's load and ``dec_valid`` only for a new job's words
     - ``reg_req`` is taken once the bridge has left reset, three ``reg_clk`` edges after the release

The three edges count from the first edge at which the synchronizer samples the low level. A fall inside the
setup or hold window of an edge can be sampled one edge later. A beat or word transferred before the third edge
belongs to the aborted job. Both clocks must run during either reset, because each reset also clears a handshake
that crosses to the other clock.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset aborts all jobs in the block, clears the pipeline, the LLR sets and ``STATUS`` (``DONE`` restarts
at 0), restores the register defaults and sets ``RESET_SEEN``. The bridge keeps running.

.. list-table:: Core reset by state
   :header-rows: 1
   :widths: 35 65

   * - State when the reset comes
     - Outcome
   * - Idle
     - ``RESET_SEEN`` set, register defaults
   * - Job queued
     - Job discarded with its settings
   * - Load in progress
     - Beats already taken are lost. The FFT buffer must discard the rest of the CORESET.
   * - Passes in progress
     - Job lost
   * - LLR set full or draining
     - Remaining words lost. ``dec_valid`` falls without a transfer if it was high.
   * - Register access in flight
     - ``reg_ack`` rises once, within 4 ``reg_clk`` cycles of the fall of ``core_rst_n`` if the core completed the
       access before the reset, else after the reset has ended. If the core had not completed the access before the
       reset, it performs it once afterwards on the reset state. A write to a setting register then changes the
       default, a doorbell is refused because ``RESET_SEEN`` is set, and a read returns the value after the reset.

An access that the core completed just before the reset cannot be told apart afterwards from one that it
completed after the reset, because the reset restores all registers that an access can change. A read in flight
returns the value either before or after the reset, not a mixture, because the crossing's holding registers
change only for a new access.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

A register reset drops the bridge's request and ``reg_ack``. Jobs continue, the west and east ports are not
affected and the registers keep their values.

.. list-table:: Register reset by state
   :header-rows: 1
   :widths: 35 65

   * - State when the reset comes
     - Outcome
   * - No access in flight
     - No effect on the core
   * - Access in flight, ``reg_req`` lowered
     - ``reg_ack`` does not rise for it. The core performs or skips the access once and returns to idle. A write
       may or may not have taken effect, and read data is lost.
   * - Access in flight, ``reg_req`` kept high
     - If the core completes the access before the third edge, ``reg_ack`` can rise at one of the first two edges
       and falls at the third. Otherwise it does not rise for the access.

``reg_ack`` rises only at an edge where ``reg_req`` is high, also during a register reset, and at most once for
each request. If you keep ``reg_req`` high through a register reset, the block takes it as a new access after the
release.

Release 1.0 differs in one case. When the core completed an access at one of the first two edges of a register
reset and ``reg_req`` had already fallen, ``reg_ack`` rose for one ``reg_clk`` cycle after ``reg_req`` was low.
Release 1.1 raises ``reg_ack`` only while ``reg_req`` is high.

You can repeat a setting write or a write to ``STATUS`` safely. Do not repeat a write to ``DOORBELL`` without
checking. While the first doorbell's job is still queued a repeat is refused, but once its load has started a
repeat queues the job a second time. Read ``STATUS`` and compare ``QUEUED``, ``LOADING`` and ``DONE`` with the jobs
that you have rung before you ring again.

Both resets
~~~~~~~~~~~

The outcomes of the two resets add. All jobs and the access in flight are lost. Either reset can be asserted or
released first, and their low times can overlap in any way. After both, you recover as after a core reset.

Recovery after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

#. Wait for ``reg_ack`` of any access in flight.
#. Read ``STATUS``. ``RESET_SEEN`` at 1 shows the reset.
#. Write ``0x00000700`` to ``STATUS`` to clear ``RESET_SEEN``, ``REFUSED`` and ``INDEX_ERROR``.
#. Write all four setting registers, because the reset restored the defaults and a write in flight may have landed
   on them.
#. Write 1 to ``DOORBELL`` and read ``STATUS``. If ``RESET_SEEN`` is 1 again, another core reset has come and the
   job is refused or lost, so you start again at step 2.

Write 1 to bit 8 of ``STATUS`` only in this sequence, and clear the other flags with ``0x00000600``. A write to
``STATUS`` that is in flight when the core is reset may be performed after the reset and would then clear the new
``RESET_SEEN``.

Free orders
-----------

The block needs no particular order between the following events:

* A doorbell and the FFT buffer's offer of the job's first beat. Beats offered before the load wait while
  ``fft_ready`` is low.
* Transfers on the west and on the east port. They interact only through the flow control described above.
* Register reads and job progress. A read shows the state at one ``core_clk`` edge.
* Assertion and release of the two resets.
