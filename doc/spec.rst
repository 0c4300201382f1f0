PDCCH demodulator specification
===============================

The block ``pdcch`` demodulates one PDCCH control resource set (CORESET) of up to 48 resource blocks by three
OFDM symbols from two receive antennas and hands QPSK log-likelihood ratios (LLRs) to the polar decoder. It stores
the received element grid once and runs three passes over it. Pass 1 equalizes with a channel estimate
interpolated from the PDCCH DMRS. Passes 2 and 3 equalize with an estimate refined from the previous pass's
confident decisions, one value per resource-element group (REG). Only pass 3 writes LLRs.

The block runs at 1105.92 MHz (nine core cycles per 122.88 Msps sample) on ASAP7 and is implemented flat with
16 single-port SRAM macros ``fakeram_256x64``. The modem instantiates it twice, once per carrier group, so every
view stands alone. Both instances are placed in orientation R0: the pins of a mirrored instance fall off the
parent's routing tracks (PDCCH demodulator integration notes, section Placement).

The standards cited are 3GPP TS 38.211, clause 5.2.1 (pseudo-random sequence), clause 7.3.2 (CORESET, REG
bundles, interleaver) and clause 7.4.1.3 (PDCCH DMRS).

Overview
--------

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Grid writer
     - ``pdcch_grid_writer``
     - Captures two elements a cycle at the west port, maps each to its processing position through the
       REG-bundle interleaver and writes two grid banks a cycle
   * - Pilot estimator
     - ``pdcch_pilot_est``
     - Generates the DMRS symbols of each CORESET symbol and writes least-squares estimates of the pilot
       positions into estimate set A during the load
   * - Lane equalizer
     - ``pdcch_lane_eq`` (``LANES`` copies)
     - Interpolates the estimate across frequency, multiplies each antenna by the conjugate estimate and sums
       the antennas
   * - Demapper
     - ``pdcch_demap`` (``LANES`` copies)
     - Takes decisions and confidence from the antenna sum, scales, rounds and saturates to 8-bit LLRs
   * - Re-estimator
     - ``pdcch_reest``
     - Remodulates pilots and confident data elements, averages each REG and writes the REG's estimate to the
       other estimate set
   * - Pass sequencer
     - ``pdcch_seq``
     - Runs the load and the three passes, generates grid and estimate addresses, swaps estimate sets, selects
       the LLR set and enables the lane clock gates
   * - LLR output
     - ``pdcch_llr_out``
     - Packs data LLRs into four-element words, pads the last word, writes the LLR set and drains the other set
       to the east port
   * - Registers
     - ``pdcch_regs``, ``pdcch_reg_bridge``
     - Register file in ``core_clk``, bridge in ``reg_clk``, joined by a four-phase level handshake
   * - Wrappers
     - ``sram_256x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - The only modules that instantiate kit cells or macros

``LANES`` (2 to 4) sets the number of elements that a pass handles per cycle. A pass then takes 1,728 /
``LANES`` cycles for a full CORESET. The block is built with ``LANES = 2``, the accepted value whose size comes
nearest to the planned 50,000 cells (the first synthesis gave 68,960 cells at 2 lanes and 92,241 at 4, see the
run records).

Ports
-----

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - 
     - Core clock, 1105.92 MHz (904.2 ps)
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``reg_clk``
     - in
     - 1
     - 
     - Register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``fft_valid``
     - in
     - 1
     - core
     - West beat offered
   * - ``fft_ready``
     - out
     - 1
     - core
     - West beat accepted when both are high at a rising edge
   * - ``fft_data``
     - in
     - 96
     - core
     - Two adjacent subcarriers of one symbol, both antennas
   * - ``fft_index``
     - in
     - 12
     - core
     - Element number of the first subcarrier of the beat
   * - ``dec_valid``
     - out
     - 1
     - core
     - East word offered
   * - ``dec_ready``
     - in
     - 1
     - core
     - East word taken when both are high at a rising edge
   * - ``dec_data``
     - out
     - 64
     - core
     - Four elements, two 8-bit LLRs each
   * - ``dec_tag``
     - out
     - 4
     - core
     - Job tag of the CORESET that the word belongs to
   * - ``reg_req``
     - in
     - 1
     - reg
     - Register request level
   * - ``reg_ack``
     - out
     - 1
     - reg
     - Register acknowledge level
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - reg
     - Byte address of the register
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - 
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - Scan chain outputs (0 until the chains are stitched in the layout)

Data formats
------------

All samples are two's complement. Element ``e`` of a west beat (0 for subcarrier ``fft_index``, 1 for the next
subcarrier) and antenna ``a`` occupy 24 bits:

.. list-table:: West beat
   :header-rows: 1

   * - Bits of ``fft_data``
     - Content
   * - ``[48e+24a+11 : 48e+24a]``
     - In-phase sample I of element e, antenna a (12 bits)
   * - ``[48e+24a+23 : 48e+24a+12]``
     - Quadrature sample Q of element e, antenna a (12 bits)

``fft_index`` is ``l * 12 * N_RB + k`` for symbol ``l`` of the CORESET (0 to duration - 1) and subcarrier ``k``
counted over the CORESET's resource blocks in increasing frequency (0 to ``12 * N_RB - 1``). It is always even.

.. list-table:: East word
   :header-rows: 1

   * - Bits of ``dec_data``
     - Content
   * - ``[16e+7 : 16e]``
     - LLR of the first bit (from I) of element e, e = 0 to 3
   * - ``[16e+15 : 16e+8]``
     - LLR of the second bit (from Q) of element e

Element 0 of a word comes first in the block's output order. A positive LLR favours bit value 0, as in the QPSK
mapping of TS 38.211 clause 5.1.3.

.. list-table:: Memory words
   :header-rows: 1

   * - Memory
     - Bits
     - Content
   * - Element grid
     - ``[47:0]``
     - The element as in a west beat (antenna 0 I, Q, antenna 1 I, Q, 12 bits each)
   * - 
     - ``[48]``
     - Pilot flag (the element carries DMRS)
   * - 
     - ``[49]``
     - DMRS bit c(2m) of a pilot, else 0
   * - 
     - ``[50]``
     - DMRS bit c(2m+1) of a pilot, else 0
   * - 
     - ``[63:51]``
     - 0
   * - Channel estimate
     - ``[63:0]``
     - Antenna 0 I, Q, antenna 1 I, Q, 16 bits each, from bit 0 up
   * - LLR
     - ``[63:0]``
     - As an east word

CORESET geometry
----------------

A job describes one CORESET by the registers below. ``N_RB = 6 * G`` resource blocks are present, where ``G`` is
the number of bits set in ``GROUPS`` (1 to 8). Bit ``g`` of ``GROUPS`` marks the six common resource blocks
``N_CRB + 6g`` to ``N_CRB + 6g + 5`` as part of the CORESET, so the CORESET can have gaps in frequency. Bit 0 must
be set, so ``N_CRB`` is the CORESET's first common resource block. The duration ``N_sym`` is 1 to 3 symbols, and
``N_REG = N_RB * N_sym``.

REGs are numbered time first as in TS 38.211 clause 7.3.2.2 (REG ``rb * N_sym + l`` for resource block ``rb``
among the present ones and symbol ``l``). Bundle ``i`` holds REGs ``iL`` to ``iL + L - 1``, which is
``L / N_sym`` resource blocks over all symbols. The number of bundles is ``N_bundle = N_REG / L``.

Interleaved mapping uses ``L`` of 2 or 6 for one or two symbols, 3 or 6 for three symbols, ``R`` of 2, 3 or 6 and
``n_shift``. With ``C = N_REG / (L * R)``, interleaver position ``x = c * R + r`` holds bundle
``f(x) = (r * C + c + n_shift) mod N_bundle``. Non-interleaved mapping uses ``L = 6`` and ``f(x) = x``.

Processing order
~~~~~~~~~~~~~~~~

Every element has a processing position ``p`` from 0 to ``12 * N_REG - 1``. Bundles come in interleaver order
(``x`` from 0 up, bundle ``f(x)``). Inside a bundle the symbols come in order, and inside a symbol the bundle's
subcarriers in increasing frequency. One symbol of one bundle is a segment of ``12 * B`` elements, with
``B = L / N_sym`` resource blocks. A REG is then 12 consecutive positions starting at a multiple of 12 (REG
``r = p div 12`` in processing order), and each run of four positions from a multiple of 4 holds exactly one
pilot, at offset 1 (pilot ``P = p div 4``).

Later stages read the grid sequentially, so the LLRs leave the block bundle by bundle in this order. The decoder
reorders a candidate's REGs as TS 38.211 clause 7.3.2.5 maps them.

Memories
--------

.. list-table:: Memories (16 x ``fakeram_256x64``)
   :header-rows: 1

   * - Set
     - Banks
     - Placement of data
   * - Element grid
     - 8
     - Element ``p`` in bank ``p mod 8``, word ``p div 8``
   * - Estimate set A
     - 2
     - Pass 1 input: pilot ``P`` in bank ``P mod 2``, word ``P div 2``. Pass 3 input: REG ``r`` in bank
       ``r mod 2``, word ``r div 2``
   * - Estimate set B
     - 2
     - Pass 2 input: REG ``r`` in bank ``r mod 2``, word ``r div 2``
   * - LLR sets 0 and 1
     - 2 each
     - Word ``w`` of a job in bank ``w mod 2``, address ``w div 2``

Element ``p`` lies in bank ``p mod 8``, so ``LANES`` consecutive elements always sit in distinct banks, as do the
two elements of a west beat. The pilot estimator writes set A during the load, pass 1 writes set B, pass 2 writes
set A, and pass 3 reads set A. Jobs use LLR sets 0 and 1 in turn.

Every macro access goes through ``sram_256x64``, which registers the read data, never passes read data of a
cycle without a read, and asserts at most one access per cycle. The design never reads a word that the current
job has not written.

The kit's simulation model of ``fakeram_256x64`` ORs each write into the old word and starts unknown. Every
simulation of the project uses the project's own model, which overwrites the word.

Arithmetic
----------

The arithmetic below is bit-exact. The reference model in ``model/`` implements it and generates the expected
LLRs. Operations are on unbounded integers unless a width is given. ``>>>`` is an arithmetic shift right (floor
division by a power of two).

DMRS
~~~~

For CORESET symbol ``l`` (0 to ``N_sym - 1``) the sequence is the Gold sequence ``c(n)`` of TS 38.211 clause
5.2.1 with

``c_init = (2^17 * (14 * n_s + l0 + l + 1) * (2 * N_ID + 1) + 2 * N_ID) mod 2^31``

where ``n_s`` is ``SLOT``, ``l0`` is ``FIRST_SYMBOL`` and ``N_ID`` is ``N_ID`` (clause 7.4.1.3.1). Only bits 13
to 0 of the product matter, so the product is formed modulo 2^14. The pilots of common resource block ``n`` in
symbol ``l`` sit on subcarriers ``4k' + 1`` of the block (``k'`` = 0 to 2) and use ``m = 3n + k'``. The pilot's
DMRS bits are ``c(2m)`` and ``c(2m + 1)`` and its symbol is ``s = (1 - 2c(2m)) + j(1 - 2c(2m+1))`` (the factor
``1/sqrt(2)`` is left out). For a CORESET that TS 38.211 counts from its own lowest resource block (one
configured by the PBCH or by ``controlResourceSetZero``), you program ``N_CRB = 0``.

Least-squares estimate
~~~~~~~~~~~~~~~~~~~~~~

For a pilot with received sample ``y_a`` on antenna ``a``:

``h_aI = y_aI * s_I + y_aQ * s_Q``, ``h_aQ = y_aQ * s_I - y_aI * s_Q``

Interpolation (pass 1)
~~~~~~~~~~~~~~~~~~~~~~

An element at local index ``k`` of a segment of ``12 * B`` elements uses two pilots ``j`` and ``j + 1`` of the
same segment (pilot ``j`` at local index ``4j + 1``, ``J = 3B`` pilots) and a weight ``w``:

.. list-table::
   :header-rows: 1

   * - Local index
     - ``j``
     - ``w``
   * - ``k <= 1``
     - 0
     - ``k - 1``
   * - ``2 <= k <= 12B - 4``
     - ``(k - 1) div 4``
     - ``(k - 1) mod 4``
   * - ``k >= 12B - 3``
     - ``J - 2``
     - ``k - 4J + 7``

The estimate is ``g = ((4 - w) * h_j + w * h_(j+1)) >>> 2`` for each component of each antenna. ``w`` ranges
from -1 to 6, so interpolation never crosses a symbol or a bundle, and the edges are extrapolated from the two
nearest pilots.

Passes 2 and 3 use the REG's estimate as ``g`` for all 12 elements of the REG.

Equalization
~~~~~~~~~~~~

``z_I = sum over a of (g_aI * y_aI + g_aQ * y_aQ)``

``z_Q = sum over a of (g_aI * y_aQ - g_aQ * y_aI)``

Both fit in 30 bits.

Demapping
~~~~~~~~~

For each component ``z`` of ``z_I`` and ``z_Q``, with ``SHIFT``, ``NOISE`` and ``THRESHOLD`` from the job:

``t = min(|z| >> SHIFT, 65535)``

``mag = (t * NOISE + 32) >> 6``

``llr = min(mag, 127)`` if ``z >= 0``, else ``-min(mag, 127)``

The decision is ``d = sign(z_I) + j sign(z_Q)``, with ``sign(0) = +1``. An element is confident when
``min(mag, 127) >= THRESHOLD`` for both components. The hardware makes the same test on ``t`` against a
threshold ``T_t`` that the job computes once:

* ``T_t = 0`` when ``THRESHOLD = 0`` (every element is confident),
* no element is confident when ``THRESHOLD > 0`` and ``NOISE = 0``,
* otherwise ``T_t = ceil((64 * THRESHOLD - 32) / NOISE)``, and the element is confident when ``t >= T_t`` for
  both components.

The two tests agree for every value of ``t``, because ``mag >= THRESHOLD`` is ``t * NOISE >= 64 * THRESHOLD -
32`` and saturation to 127 only applies above every threshold. Noise scaling, rounding and saturation then feed
only the LLR output, not the re-estimation loop.

Re-estimation (passes 1 and 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each REG, each antenna's sum covers its three pilots and its confident data elements:

``S_a = sum over pilots of y_a * conj(s) + sum over confident data elements of y_a * conj(d)``

with the products formed as in the least-squares estimate. With ``n`` = 3 plus the number of confident data
elements (3 to 12), the REG's estimate is

``h_a = (S_a * RECIP(n) + 32768) >>> 16``

.. list-table:: RECIP(n) = round(65536 / n)
   :header-rows: 1

   * - n
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - RECIP
     - 21845
     - 16384
     - 13107
     - 10923
     - 9362
     - 8192
     - 7282
     - 6554
     - 5958
     - 5461

Pass 3 makes no estimate.

LLR output
~~~~~~~~~~

Pass 3's LLRs of the data elements (9 of every 12, pilots left out) are packed in processing order, four elements
to a word. When ``9 * N_REG`` is not a multiple of 4 (6, 18, 30 or 42 resource blocks in one or three symbols),
the last word is padded with zero LLRs. A job always drains ``ceil(9 * N_REG / 4)`` words, at most 324.

Registers
---------

The register port addresses 32-bit registers by byte address. Address bits 1 and 0 are ignored. A read of an
unlisted address returns 0 and a write to one has no effect.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
   * - 0x00
     - ``ID``
     - read
     - ``0x50444310 + LANES``
   * - 0x04
     - ``STATUS``
     - read, write 1 to clear bits 10 to 8
     - ``0x00000100``
   * - 0x08
     - ``DOORBELL``
     - write
     - reads 0
   * - 0x10
     - ``CORESET``
     - read and write
     - 0
   * - 0x14
     - ``SHIFT_CRB``
     - read and write
     - 0
   * - 0x18
     - ``SCRAMBLE``
     - read and write
     - 0
   * - 0x1C
     - ``DEMAP``
     - read and write
     - 0

.. list-table:: Register fields
   :header-rows: 1

   * - Register
     - Bits
     - Field
     - Meaning
   * - ``ID``
     - 31:8
     - 
     - 0x504443
   * - 
     - 7:4
     - 
     - Version 1
   * - 
     - 3:0
     - ``LANES``
     - Elements handled per cycle
   * - ``STATUS``
     - 0
     - ``QUEUED``
     - A job waits in the setting registers; writes to them are ignored
   * - 
     - 1
     - ``LOADING``
     - A job is loading from the west port
   * - 
     - 2
     - ``PASSES``
     - A job is between the end of its load and its last LLR write, including a pass 3 that waits for a
       free LLR set
   * - 
     - 3
     - ``DRAINING``
     - An LLR set is full or draining to the east port
   * - 
     - 8
     - ``RESET_SEEN``
     - The core was reset; every doorbell is refused until it is cleared
   * - 
     - 9
     - ``REFUSED``
     - A doorbell was refused
   * - 
     - 10
     - ``INDEX_ERROR``
     - A beat with an unexpected index was dropped in mid-load
   * - 
     - 23:16
     - ``DONE``
     - Jobs whose last word left the east port, modulo 256
   * - ``DOORBELL``
     - 0
     - ``START``
     - Writing 1 queues the job in the setting registers, writing 0 has no effect
   * - ``CORESET``
     - 15:0
     - ``GROUPS``
     - Six-RB groups present, from ``N_CRB`` up
   * - 
     - 17:16
     - ``DURATION``
     - Symbols, 1 to 3
   * - 
     - 20
     - ``INTERLEAVED``
     - 1 for interleaved mapping
   * - 
     - 25:24
     - ``L``
     - Bundle size: 0 for 2, 1 for 3, 2 for 6
   * - 
     - 29:28
     - ``R``
     - Interleaver rows: 0 for 2, 1 for 3, 2 for 6
   * - ``SHIFT_CRB``
     - 8:0
     - ``N_SHIFT``
     - Interleaver shift, 0 to 274
   * - 
     - 24:16
     - ``N_CRB``
     - First common resource block, 0 to 274
   * - ``SCRAMBLE``
     - 15:0
     - ``N_ID``
     - DMRS scrambling identity
   * - 
     - 23:16
     - ``SLOT``
     - Slot number in the frame
   * - 
     - 27:24
     - ``FIRST_SYMBOL``
     - First symbol of the CORESET in the slot, 0 to 13
   * - ``DEMAP``
     - 7:0
     - ``NOISE``
     - LLR scale in units of 1/64
   * - 
     - 14:8
     - ``THRESHOLD``
     - Confidence threshold in LLR units, 0 to 127
   * - 
     - 19:16
     - ``SHIFT``
     - Right shift of the antenna sum before scaling
   * - 
     - 27:24
     - ``TAG``
     - Job tag, returned on ``dec_tag``

Unlisted bits read 0 and ignore writes. ``L`` and ``R`` are ignored for non-interleaved mapping.

``STATUS`` follows the ports within 3 ``core_clk`` cycles: ``QUEUED`` clears and ``LOADING`` sets as ``fft_ready``
rises, ``LOADING`` hands over to ``PASSES`` after the last beat, ``DONE`` counts after the last word and
``INDEX_ERROR`` sets after the dropped beat. ``DRAINING`` sets before the set's first ``dec_valid``.

Jobs
----

You program a job in the setting registers (``CORESET`` to ``DEMAP``) and write 1 to ``DOORBELL``. The doorbell
is refused, with ``REFUSED`` set and nothing else changed, when any of these holds:

* ``RESET_SEEN`` is 1,
* ``QUEUED`` is 1,
* bit 0 of ``GROUPS`` is 0, or more than 8 bits of ``GROUPS`` are set,
* ``DURATION`` is 0, or ``FIRST_SYMBOL + DURATION`` exceeds 14,
* the mapping is interleaved and ``L`` or ``R`` is 3, ``L`` does not suit the duration (2 or 6 for one or two
  symbols, 3 or 6 for three), or ``N_REG`` is not a multiple of ``L * R``.

An accepted doorbell sets ``QUEUED``. The preparation takes at most 250 ``core_clk`` cycles. The block then prepares
the job (DMRS states, interleaver constants and ``T_t``) as soon as the previous job's load has finished, and starts
the load when the preparation is done and the previous job's pass 3 has made its last grid read. At the start of the
load the settings are copied into the job, ``QUEUED`` clears, and you can program the next job. Writes to the
setting registers while ``QUEUED`` is 1 are ignored.

During the load ``fft_ready`` is high and the block takes beats. Beats are expected in order of ``fft_index``,
from 0 to ``12 * N_REG - 2`` in steps of 2. Until a beat with index 0 arrives, beats are taken and dropped, so
that the rest of a CORESET whose job was aborted never heads a new job. After index 0, a beat whose index is not
the next expected one is dropped and sets ``INDEX_ERROR``. ``fft_ready`` falls at the edge that takes the last
beat and stays low until the next load.

Pass 1 starts after the last grid and pilot write of the load, pass 2 after pass 1's last estimate write and pass
3 after pass 2's last estimate write once an LLR set is free. The job's ``NOISE``, ``THRESHOLD``, ``SHIFT`` and
``T_t`` travel with each pass, and its tag and word count with its LLR set, because the next job's load starts
while pass 3 is still in the pipeline and the previous LLR set is still draining. When pass 3 has written the
last word of its set, the set drains to the east port with the job's tag on ``dec_tag``. ``dec_valid``,
``dec_data`` and ``dec_tag`` hold until the word is taken, and only a core reset drops ``dec_valid`` without a
transfer. A beat that never arrives stalls the load, and only a core reset ends such a job.

Throughput
~~~~~~~~~~

A full CORESET (48 resource blocks, 3 symbols) loads in 864 cycles when the FFT buffer offers a beat every cycle.
Each pass takes ``1728 / LANES`` cycles plus its fill. With both neighbours always ready, one CORESET every
``864 + 3 * (1728 / LANES + F)`` cycles is reached, where the fill ``F`` (from a pass's last grid read to the
next pass's first) is at most 16 cycles.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

A pass reads ``LANES`` consecutive elements a cycle, with the estimate they need. Counted in clock edges from
the edge at which the grid banks capture the read address of a REG's last elements:

.. list-table:: Re-estimation loop
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Grid and estimate addresses captured by the macros
   * - 1
     - Read data registered at the bank's wrapper
   * - 2
     - Bank select and estimate broadcast registered at the lane
   * - 3
     - Frequency interpolation
   * - 4, 5
     - Conjugate multiply, both antennas
   * - 6
     - Antenna sum
   * - 7
     - Decision and confidence
   * - 8
     - Remodulation and sum across lanes
   * - 9
     - REG accumulation complete
   * - 10, 11
     - Multiply by ``RECIP(n)``
   * - 12
     - Estimate write captured

The specification allows at most 13 cycles from a REG's last grid read to its estimate's write, so one stage can
still be added on this path. Release 2.0 gives that stage to the multiply by ``RECIP(n)`` (section Speed grade
1228.8 MHz, Re-estimation loop). The received elements travel beside the datapath in a delay line, because the
grid banks are busy with reads.

Clocks, resets and modes
------------------------

``core_clk`` (904.2 ps) and ``reg_clk`` (5 ns) are asynchronous to each other. In the ``shift`` mode both run at
10 ns in phase with ``scan_en`` at 1, and the scan chains shift. The ``func`` mode holds ``scan_en`` at 0.

Each reset input passes ``reset_sync``, which synchronizes both assertion and release with three flip-flops on
the reset's own clock and gives two levels: the logic reset (third stage) and the port reset (second or third
stage). Every other flip-flop resets synchronously, so every flip-flop but those of the synchronizers has a scan
twin. The handshake flops of a domain's ports (``fft_ready`` and ``dec_valid``, ``reg_ack``) clear one edge
before the logic behind them enters reset and rise only after it has left it. No port therefore accepts a
transfer while the logic behind it is in reset, and the ports change only at clock edges.

Seen from the pins, ``fft_ready`` and ``dec_valid`` are low after the third rising edge of ``core_clk`` that
samples ``core_rst_n`` low, and ``reg_ack`` is low after the third rising edge of ``reg_clk`` that samples
``reg_rst_n`` low. They stay low until the reset has been released and the logic behind them has left
reset. A beat or word taken before that third edge belongs to the aborted job. After a core reset, ``fft_ready``
rises only for the load of a new job, and ``dec_valid`` only for a new job's words.

Each lane has its own ``clock_gate``, enabled while the lane holds valid data or a pass runs, and always while
the logic reset is asserted, so that the synchronous reset reaches every lane flip-flop. Its test enable is
``scan_en``.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Reason
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles and at least 20 ns (4 ``reg_clk`` periods)
     - Three synchronizer stages, two edges through the lane clock gates, the pipeline, and a register
       acknowledge that the bridge must see fall
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles (40 ns)
     - Three synchronizer stages and the request level that the core must see fall

Both clocks must run during a reset, and at power-up both resets are asserted, because the core samples the
bridge's request as soon as its own reset ends.

Register crossing
~~~~~~~~~~~~~~~~~

The bridge and the core exchange two levels, idle low: the bridge's request and the core's acknowledge, each
through a ``sync_2ff``. The bridge captures address, write data and direction when it raises its request, and
the core captures read data when it performs a read. These holding registers have no reset and change only for a
new access, so a reset on one side never changes data that the other side is about to sample. The bridge drops
its request when it sees the acknowledge, and raises a new request only while the synchronized acknowledge is
low. The core raises the acknowledge only out of reset and drops it when the request has fallen. With both resets
released, ``reg_ack`` rises within 20 ``reg_clk`` cycles of ``reg_req`` and falls within 8 cycles of its fall.
From release 1.1 the bridge raises ``reg_ack`` on a completed crossing only while ``reg_req`` is high. The
register reset reaches the bridge two ``reg_clk`` edges after it is sampled, and in release 1.0 a crossing that
completed at one of those edges raised ``reg_ack`` even where the host had already lowered ``reg_req``.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Aborts the job, clears the pipeline, the LLR sets and the status, restores register defaults and sets
       ``RESET_SEEN``. The east port drops ``dec_valid`` and the west port ``fft_ready``. A register access that
       is pending when the reset ends is performed once, and a doorbell among them is refused because
       ``RESET_SEEN`` is set. The bridge keeps running.
   * - ``reg_rst_n`` alone
     - Drops the bridge's request and ``reg_ack``. The core finishes or skips the access in progress once and
       returns to idle. A write that was in flight may or may not have taken effect. Jobs continue.

Scan
~~~~

Full scan in eight balanced chains of about 700 flip-flops, swapped to scan flip-flops and stitched by placement.
The ``reg_clk`` flip-flops form the tail of one chain behind a lockup latch, and no chain ends on a synchronizer's
first stage.

Floorplan
---------

The die is 1.5 times as wide as high and sized for 53% starting utilization (standard cells and macros over the
core). The macros take 16 x 16.72 x 42.0 = 11,236 um².

The die outline is frozen with the RTL at commit ffaf1be (the RTL files last changed at commit 7ca49f1). The
frozen netlist (69,933 cells at synthesis, 8,207.4 um² of standard cells, run r04) gives 53.1% starting
utilization on:

* die 239.76 x 159.84 um, 38,323.2 um²;
* core 235.44 x 155.52 um, 36,615.6 um², 2.16 um in from each die edge.

* South row, flush with the core's south edge: the eight grid banks as four facing pairs (banks j and j + 4, pins
  towards a shared 12 um channel), the pairs back to back and the row centred. Lane j sits in the band directly
  above its pair.
* North row, flush with the core's north edge: the estimate sets as two facing pairs (even and odd bank of one
  set each) and the LLR sets as two facing pairs at the east end, leaving about 36 um free at the west end for
  the register bridge and the north pins. The macro's clock pin is at one end of its pin edge, so the north row
  is also mirrored top to bottom (orientations R180 and MX against MY and R0 in the south row): every clock pin
  then faces the core's centre, where its clock buffer stands.
* Central band between the rows: the west capture flip-flops and the grid writer at the west edge, the lanes
  above their pairs, the re-estimator under the estimate pairs, the pass sequencer in the middle and the LLR
  output at the east edge.
* Pins: the west group on M4 and M6 within the band's height on the west edge, with ``core_clk`` and
  ``core_rst_n`` at its middle, the east group likewise on the east edge, and the register port, ``reg_clk``,
  ``reg_rst_n`` and scan on M5 and M7 over the free west end of the north edge.
* The 12 um channels carry placement blockages, because rows under 14 um beside a macro get no taps. The read
  registers and the hold buffers of the macro inputs sit at the channel mouths.

Signals route on M2 to M7 (M1 for cell pins). Requirement 8 puts the supply on M8 and M9: a mesh of 2 um
straps at a 6 um pitch on M8 (horizontal) and M9 (vertical), whose M9 straps are the block's supply pins, fed by
the parent from 16 um pads every 50 um for each rail. Below M8 the grid joins the M1 and M2 rails to that mesh
through VDD and VSS straps side by side on M5 (vertical, 0.12 um, over the rails and the macros' M4 pins) and M6
(horizontal, 0.288 um), and straps of 0.544 um on M7.

The rails cannot reach M8 directly. Asked to connect them, the grid generator stops with::

    [WARNING PDN-0178] Remaining channel (2.1600, 45.0810) - (237.6000, 115.0290) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

and its channel trace gives the reason: ``Reject repair channel due to layer directions M2 (HORIZONTAL /
HORIZONTAL) -> M8 (HORIZONTAL)``. The technology LEF makes M2 and M8 both horizontal, and vias are placed only
where the shapes of two layers cross, so a vertical layer must stand between them. Straps on M5 alone, with
stacks to M8, leave 2 um pads on M6 that break its maximum width.

The smallest grid that connects the rails has straps on M7 alone: 0.16 um, each net at a 10.8 um pitch, reached
from the rails by via stacks with a 0.078 um cut pitch (the generator's default V6 arrays break the deck's 45 nm
V6 spacing). It meets the drop limit: 1.38% (9.6 mV) in sign-off's static analysis of run r08, against 0.99% with
the grid above, and the kit's DRC deck found nothing in it on the floorplan alone. Routed, it does not hold: in
run r08, whose router reported no violation, sign-off's routing check failed 15 of its 20 rules, among them 5,995
corner-spacing violations on M3 (those it names lie between VDD, that is the stacks' landing pads, and signal
wires) and 1,315 more on M2 and M4 to M6, and the DRC deck found 26,638 V1 enclosure and 2,337 M2 and M3
corner-spacing markers in its sampled windows. Run r05's routing, with the grid of straps on M5, M6 and M7, was
clean in both checks; the landing pads, one at each crossing of a rail and a strap, are the grid's one change in
the routing layers, so that grid is kept. Which of r08's markers the pads cause was not traced one by one.

Clock tree
----------

One tree for ``core_clk`` reaches every register and the 16 SRAM clock pins, and one for ``reg_clk``; the lane
clock gates are sinks of the ``core_clk`` tree. The tree is built at SS with a 45 ps slew target on LVT
integer-drive buffers, and every clock pin, the SRAMs' included, is held to 60 ps at TT by the project's
clock-tree report.

* The ``core_clk`` port sits at the middle of the west edge and the tree's root near the core's centre: the port's
  wire is driven in steps of at most 40 um (four ``BUFx12f``), because the port's driver alone gave its 120 um
  wire 111 ps of slew at TT. The chain is inserted from the port's end and its order is checked: built in the
  other order (runs r06 to r08), the first buffer stood 91 um from the port and its input had 87.4 ps at TT.
* A clock net whose buffer or gate inputs exceed 50 ps at SS on the placement estimate is split in two along its
  longer side, and a copy of its driver, fed from the driver's own input, takes the half farther from the
  driver, so every sink keeps its number of levels; two rounds at most, because splitting the trunk nets near
  the root stretches the nets above them. The tree builder had given a lane's second-level buffer 17 leaf
  buffers over 84 um (74 to 84 ps at TT in run r08), and the west capture buffers hang on a net that reaches the
  west edge (about 70 ps at TT in r08).
* The SRAM clock pins are taken off the tree while it is built, since the tree builder would give them a tree of
  their own that clocks them far ahead of the registers. Each then gets a buffer of its own, driven from one
  level above the nearest register leaf and placed at the end of its channel, beside the clock pin.
* The capture registers of the west inputs hang one level above their leaves (12 buffers for 109 registers). The
  west inputs arrive as early as the registers' mean clock arrival, and these registers, at the end of the tree's
  longest branches, would otherwise need several hold buffers on each input, at the cost of setup at SS.
* ``reg_clk`` is delayed by a chain of buffers at its port to the core tree's mean insertion delay at SS, so that
  the crossing paths, which shift mode times as synchronous, see no skew between the trees.

Port budgets
------------

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Outside the block
     - Inside, after 27 ps uncertainty
     - Rule
   * - West (``fft_*``)
     - 588 ps (65%)
     - 289 ps
     - A flip-flop at each input pin with no logic before it, ``fft_ready`` straight from a flip-flop
   * - East (``dec_*``)
     - 407 ps (45%)
     - 470 ps
     - ``dec_valid``, ``dec_data`` and ``dec_tag`` from flip-flops, ``dec_ready`` into one gate level at most
   * - North (``reg_*``)
     - 2.0 ns (40% of 5 ns)
     - 2.97 ns
     - Flip-flops at the bridge
   * - Macro read
     - 218 ps typical, 240 ps with the 10% derate of a typical-only view
     - 
     - Read data registered at the wrapper

Port drivers are ``BUFx2_ASAP7_75t_R`` and loads 5 fF, because the FFT buffer and the decoder abut the block.
Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation.

Kit update and margins
----------------------

After the freeze the kit changes (requirement 10): every fractional-drive cell and the SLVT cells whose function is
a four-input AOI or OAI are banned, and wire capacitance rises 10% on M1 to M3 and 6% on M4 to M7.
``flow/kit_update.py`` writes the updated kit into ``build/kit`` from the installed one: the banned cells found by
query of the Liberty files (276 fractional-drive cells in all flavours, 13 SLVT four-input AOI and OAI cells), the
flow's RC settings and the extraction rules with each layer's capacitance scaled. The frozen flow already bans
every fractional-drive cell, so only the SLVT AOI and OAI cells are new to it.

The setup margin that closure keeps comes from timing run r05's routed database on the updated kit without any
change (record ``r05_kit_update_delta``). Of the 1,324 endpoints within 150 ps of failing at SS, the median lost
10.1 ps, the 90th percentile 15.9 ps and the 99th 27.4 ps; the 15 endpoints that lost more than 24 ps were all on
one lane's bank select bus, a single register that drove 50 multiplexers over long wires. That bus was split at
its cause (four copies of the select for each lane). Without it the 99th percentile is 18.1 ps. The flow
therefore repairs setup at SS with a margin of 20 ps in every stage, which leaves the ECO only what the update
breaks beyond the 99th percentile, well inside its budget of 5% of the standard-cell instances. The plan's 45 ps is
not kept: the measurement does not call for it, and in r05 386 endpoints lay within 45 ps, most of them in the
multiplies whose depth the frozen RTL fixes. Hold needs no margin for the update: the added capacitance slows data
paths more than the clock tree, and hold slack rose by 1.5 to 3.7 ps.

You can repeat this measurement with ``flow/kit_timing.tcl``, which extracts a routed database with the given
rules and times it at one corner in one mode. Run it from the project root with
``openroad -no_init -exit flow/kit_timing.tcl``, in one session for each corner and mode. It writes the slack, the
count of setup endpoints under 10, 20, 30 and 45 ps, the electrical violations and the 20 worst endpoints of each
check into the report, and the SPEF beside it.

.. list-table:: Settings of the kit timing
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``DATABASE``
     - Routed database
   * - ``RULES``
     - OpenRCX extraction rules
   * - ``CORNER``
     - ``SS``, ``TT`` or ``FF``
   * - ``MODE``
     - ``func`` or ``shift``
   * - ``REPORT``
     - Report file
   * - ``BANNED``
     - List of banned cells, whose instances are counted by master

``BANNED`` is optional, and the other settings must be given.

The ECO of run r12 bore this out on the signed-off frozen design: the updated parasitics took setup at SS from
+25.7 ps (sign-off on the installed kit) to +12.9 ps, so no setup repair was needed; hold at FF stayed at or
above +8.5 ps in both modes. The ECO swapped the 20 banned instances and added one buffer for a slew violation,
0.001% of the standard-cell instances besides the swaps, and its database passed sign-off on the updated kit
with +12.8 ps of setup at SS and +8.6 ps of hold at FF (record ``r12_clean_run``).

Hold is repaired with a margin of 15 ps in both modes, and release 2.1 repairs its west inputs to 10 ps in a
second round after the other endpoints (section Power recovery). Shift mode holds ``scan_en``, and with it the test
enable of every clock gate, at 1, and OpenSTA then passes no rising edge through the gate. Every session of the flow
of releases 2.0 and 2.1 therefore times such an enable as unknown, so that the registers behind the gates are timed
and repaired in shift mode, as sign-off times them. Release 1.x's sessions keep the gates as they were when it was
built, so that make rebuilds its databases: its flow repairs shift-mode hold only outside the lane gates, and its
figures behind them are sign-off's. The crossings between ``reg_clk`` and ``core_clk``, which
shift mode alone times as synchronous, get delay buffers in front of their synchronizers up to 22 ps, because the
``reg_clk`` delay line matches the trees at SS only and one of them ended at +5.5 ps at FF in run r05. The aim is
at least 6 ps at FF after extraction in both modes, for timing inside a parent. A 22 ps margin for every path of
shift mode instead put 2,089 hold buffers on paths that functional mode times too, and broke setup at SS
(run r06).

Flow
----

The flow is run by make from the project root. Each stage is one Yosys or OpenROAD session that reads the
previous stage's database under ``build/pdcch`` and writes its own, with its log in ``build/pdcch/log``. The
stages are synthesis, floorplan with the power grid, placement, clock tree with the hold repair of shift mode,
routing, setup swaps, repair of the routed database, and the final database with its GDS. Placement stitches the
scan chains after global placement, before any timing repair. The kit-update ECO runs the last two stages again
on the frozen design's final database.

Stage reports
~~~~~~~~~~~~~

After a stage, make runs ``flow/report.tcl`` three times on its database (``func`` at SS and FF, ``shift`` at SS
and FF, ``func`` at TT) and writes the timing, clock-tree and cell figures into ``build/pdcch/reports``.

.. list-table:: Settings of the stage report
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``STAGE``
     - Name of the stage, which names the report
     - Must be set
   * - ``DATABASE``
     - Database of the stage
     - Must be set
   * - ``MODE``
     - Constraints, ``func`` or ``shift``
     - ``func``
   * - ``CORNERS``
     - Corners loaded
     - ``SS FF``
   * - ``SPEF``
     - Extracted parasitics, read for every corner
     - None, so parasitics are estimated from placement

Setup swaps
~~~~~~~~~~~

Detailed routing leaves a few endpoints short of the setup target on the extracted wires. ``make swap``
(``flow/vt_swap.tcl``) repairs them without routing again. The three flavours of a cell have the same footprint
and pin shapes, so a logic cell swapped to its SLVT twin keeps every wire and the extracted parasitics stay valid.
Each round times the worst paths at SS against a 5 ps target and swaps the LVT and RVT logic cells on them.
Flops, clock gates, clock-tree cells and banned cells keep their flavour. A swap that leaves a hold path at FF
below 8 ps is taken back.

.. list-table:: Settings of the setup swaps
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``INPUT_DB``
     - Routed database
     - ``build/pdcch/route.odb``
   * - ``OUTPUT_DB``
     - Swapped database
     - ``build/pdcch/swapped.odb``
   * - ``RULES``
     - Extraction rules
     - The kit's ``rcx_patterns.rules``
   * - ``REPORT``
     - Report of the rounds and the swapped cells, with the extracted SPEF written beside it
     - ``build/pdcch/reports/vt_swap.txt``

Repair of the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/repair_routed.tcl`` repairs the setup, hold, slew and capacitance violations that the extracted wires of a
routed database still show, and routes again only the nets whose pins the repair added, removed or moved. The
frozen flow runs it on the swapped database as its last stage before fill (``make repair``). The ECO runs it on
the frozen final database with ``SWAP_BANNED=1`` and the updated kit's files, so that every cell that the updated
dont-use list bans is first swapped to an allowed twin.

You can also run it without make from the project root, for example::

    INPUT_DB=build/pdcch/route.odb OUTPUT_DB=build/pdcch/repaired.odb THREADS=8 QT_QPA_PLATFORM=offscreen \
        timeout 240m openroad -no_init -exit flow/repair_routed.tcl > build/pdcch/log/repair_routed.log

.. list-table:: Settings of the repair
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``INPUT_DB``
     - Routed database
     - Must be set
   * - ``OUTPUT_DB``
     - Repaired database, which must not be the input
     - Must be set
   * - ``REPORT_DIR``
     - Folder of the reports
     - ``build/pdcch/reports``
   * - ``DONT_USE``
     - Banned cells, one a line, ``#`` starting a comment
     - ``flow/dont_use.txt``
   * - ``RC_TCL``
     - ``set_layer_rc`` and ``set_wire_rc`` lines
     - The kit's ``setRC.tcl``
   * - ``RCX_RULES``
     - Extraction rules
     - The kit's ``rcx_patterns.rules``
   * - ``SETUP_MARGIN_PS``
     - Setup margin of the repair
     - 5
   * - ``HOLD_MARGIN_PS``
     - Hold margin of the repair
     - 5
   * - ``SWAP_BANNED``
     - 1 swaps the banned cells before the repair, 0 leaves them
     - 0
   * - ``THREADS``
     - Threads
     - The flow's thread count (8)
   * - ``MIN_FREE_GB``
     - Memory that must be available before detailed routing starts
     - 0, no wait
   * - ``CLOCK_SLEW_PS``
     - A clock buffer or gate input whose slew at SS exceeds this gets a buffer halfway along its wire
     - 0, so the clock tree is left as it is, as the ECO requires

``make repair`` sets the margins to 5 ps of setup and 8 ps of hold and ``CLOCK_SLEW_PS`` to 60; the speed grade's
repair sets it to 66 (``GRADE_REPAIR_CLOCK_SLEW_PS`` in ``mk/grade.mk``, about 58 ps at TT, run r21). The stage writes
its constraints beside the output database (``.sdc``) together with the extracted parasitics of the input and the
output (``_input.spef`` and ``.spef``), and these reports into ``REPORT_DIR``:

* ``repair_routed_timing.txt``, the timing figures before and after in both modes;
* ``repair_routed_changes.txt``, the instances added, removed, resized and moved, and the nets routed again;
* ``repair_routed_drc.rpt`` and ``repair_routed_congestion.rpt`` from the detailed and the global router.

The stage fails on a missing or unreadable input, on cells that it cannot legalize, on routing violations or open
nets after detailed routing, and when the repair leaves the hold slack of shift mode negative where it was met
before.

Touch-up of the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 2.0 and 2.1 route every signal net again at the end of the repair stage, so the slews that the repair
judged beforehand can change. ``flow/touchup.tcl`` (``make touchup``) runs between the repair and the final stage
where make is given ``TOUCHUP=1``, which release 2.1's make sets. It reads the repaired database with the repair
stage's own extraction of it (``repaired.spef``) at SS, TT and FF. Each clock tree pin whose slew exceeds
``TOUCHUP_CLOCK_SLEW_PS`` (59 ps) at one of ``TOUCHUP_CLOCK_CORNERS`` gets a buffer, as does each input that the
timer reports over its slew limit at any corner. The pins of one driver that lie within 30 um of each other share
a buffer, placed halfway from the driver to their centre. On the clock trees the buffer takes the driver's
master, and on signal nets it is a BUFx6f. Only the new buffers are legalized, and only the nets whose pins
changed are routed again. A database without such pins is copied unchanged.

Release 2.1 judges the clock pins at SS, TT and FF, where its project check holds them. Release 2.0 would judge
them at TT, where the specification sets its 60 ps limit (``make signoff-2.0 TOUCHUP=1``); its make leaves the
stage out, so that it rebuilds its signed-off database. The stage writes ``touched.odb`` and its constraints, and
``touchup.txt`` and ``touchup_drc.rpt`` in the report folder. It fails on routing violations or open nets.
``TOUCHUP_LIST_ONLY=1`` lists the pins and stops. Release 1.x's final stage reads its repaired database as it was
built.

Final database
~~~~~~~~~~~~~~

``flow/final.tcl`` fills the rows of a routed database and writes the database, DEF, netlist, constraints and
extracted parasitics, and a picture of the layout (``routed.png`` in the report folder). It fails when a row is
left with a gap. ``flow/stream.py`` then streams the GDS from the DEF. The frozen flow runs the stage on the
repaired database, and the ECO names its own input, folders and kit files.

.. list-table:: Settings of the final stage
   :header-rows: 1

   * - Variable
     - Meaning
     - Default
   * - ``FINAL_INPUT``
     - Routed database
     - ``build/pdcch/repaired.odb``
   * - ``FINAL_DIR``
     - Output folder
     - ``build/pdcch/final``
   * - ``FINAL_REPORT_DIR``
     - Report folder
     - ``build/pdcch/reports``
   * - ``DONT_USE``
     - Banned cells
     - ``flow/dont_use.txt``
   * - ``RC_TCL``
     - ``set_layer_rc`` and ``set_wire_rc`` lines
     - The kit's ``setRC.tcl``
   * - ``RCX_RULES``
     - Extraction rules
     - The kit's ``rcx_patterns.rules``

Kit-update ECO
~~~~~~~~~~~~~~

``make eco`` starts from the frozen design's final database and the updated kit that ``make kit`` writes into
``build/kit``. The repair stage swaps each banned cell to an allowed twin, repairs on the updated parasitics with
the updated dont-use list, legalizes with the unchanged cells locked and routes only the nets that changed. The
final stage then fills the database and writes it with its DEF, netlist, constraints and SPEF into
``build/pdcch/eco``, and ``flow/stream.py`` writes its GDS. ``make eco-checks`` compares the result with the
frozen database.

Functional ECO
~~~~~~~~~~~~~~

Release 1.1 changes the next state of ``reg_ack`` (section Register crossing) by a functional ECO on the
kit-update ECO's database, so the frozen flow and the kit-update ECO are built as for release 1.0. Two patches in
``eco/`` hold the change: ``ack_rtl.patch`` for the register bridge and ``ack_tb.patch`` for the testbench.
``make ack-sources`` copies ``rtl/`` and the testbench into ``build/pdcch_ack`` and applies them there, and
``make ack-synth`` synthesizes the patched copy with ``flow/synth.tcl`` as it stands.

``make ack-eco`` then changes the routed database without a new synthesis, placement or route of the block:

#. ``flow/ack_cone.py`` compares the input cone of each changed register in the two synthesized netlists by
   structure, since their gate and net names differ, and writes the patched cone in terms of registers and ports.
#. ``flow/ack_eco.tcl`` builds that cone in the kit-update ECO's database. A gate whose function and inputs match a
   placed cell reuses that cell. An input port is taken after the port and hold buffers that served the gate it
   replaces. The cells that then drive nothing are removed, the new cells are placed beside their fanin and
   fanout and legalized with every other instance locked, and the nets whose pins changed get new global routes.
#. ``flow/repair_routed.tcl`` runs on the edited database with the kit-update ECO's margins, on the updated
   parasitics. It repairs only what the edit made fail and routes the nets that have no wires.
#. ``flow/final.tcl`` and ``flow/stream.py`` write the database, its views and its GDS into
   ``build/pdcch_ack/eco``.

.. list-table:: Settings of ``flow/ack_eco.tcl``
   :header-rows: 1

   * - Variable
     - Meaning
   * - ``INPUT_DB``
     - Routed and filled database to change
   * - ``OUTPUT_DB``
     - Edited database, without fill and with the changed nets globally routed
   * - ``CONES``
     - Cones written by ``flow/ack_cone.py``
   * - ``DONT_USE``
     - Banned cells; a new cell of a banned master stops the edit
   * - ``REPORT_DIR``
     - Folder of ``ack_eco_changes.txt`` (cells added, removed and reused, nets changed) and the congestion report

``make ack-eco-checks`` compares the result with the kit-update ECO's database, with a limit of 0.1% of its
standard cells added, removed, resized or moved.

Project checks
~~~~~~~~~~~~~~

The make targets of the project's checks run the scripts below from the project root, each with
``openroad -no_init -exit`` unless the table names another tool. Their settings are environment variables, and a
setting without a default must be given. The report scripts write one file a report into ``REPORT_DIR``
(``build/checks`` by default), which ends in a ``PASS`` or ``FAIL`` line.

.. list-table:: Scripts of the project's checks
   :header-rows: 1

   * - Script
     - Settings, with defaults
     - Result
   * - ``scripts/check_floorplan.tcl``
     - ``DATABASE`` (``build/pdcch/placed.odb``), ``CHAINS`` (``build/pdcch/scan/chains.txt``), ``THREADS``
     - A ``pass`` or ``FAIL`` line for each check: outline, macro pairs, channel keep-outs, pin sides, scan flops,
       scan chains and routing layers
   * - ``scripts/report/utilization.tcl``
     - ``DATABASE`` (``build/pdcch/floorplan.odb``), ``REPORT_DIR``
     - ``utilization.txt``
   * - ``scripts/report/cell_checks.tcl``
     - ``DATABASE`` (``build/pdcch/final/pdcch.odb``), ``REPORT_DIR``
     - ``slvt_share.txt`` and ``banned_cells.txt``
   * - ``scripts/report/timing_checks.tcl``
     - ``DATABASE`` (``build/pdcch/final/pdcch.odb``), ``MODE`` (``func``), ``CORNER`` (``SS``), ``SDC`` (the
       mode's constraints), ``SPEF`` (none, so parasitics are estimated from placement), ``REPORT_DIR``
     - ``clock_tree_MODE_CORNER.txt``, and ``slvt_aoi_oai.txt`` for ``func`` at SS
   * - ``scripts/scan/write_netlist.tcl``
     - ``DATABASE``, ``OUTPUT``
     - Verilog netlist of the stitched database for the scan shift check
   * - ``scripts/eco/eco_checks.tcl``
     - ``FROZEN_DB``, ``ECO_DB``, ``BANNED`` (one master a line, ``#`` starting a comment), ``REPORT_DIR``,
       ``SHARE_LIMIT_PCT`` (5), ``THREADS`` (2)
     - ``eco_banned.txt``, ``eco_changes.txt``, ``eco_macros.txt`` and ``eco_pins.txt``
   * - ``scripts/xstate/cell_models.tcl``, with ``yosys -c``
     - ``OUTPUT``
     - Verilog models of the kit's cells for the four-state and scan shift simulations
   * - ``scripts/views/check_sdc.tcl``, with ``tclsh``
     - The files to check, as arguments
     - A ``PASS`` or ``FAIL`` line for each file

``make checks-faults`` and ``make eco-checks-faults`` make their bad inputs with three scripts:

* ``tclsh scripts/scan/bad_chains.tcl OUT_DIR`` writes six small stitched netlists, each as
  ``OUT_DIR/VARIANT/pdcch.v`` with its ``chains.txt``. Only ``good`` matches its table.
* ``scripts/report/fault_database.tcl`` copies ``DATABASE`` to ``OUTPUT`` without every fourth standard cell,
  with half of the rest swapped to their SLVT twins and five inverters swapped to a fractional drive.
* ``scripts/eco/fault_databases.tcl`` writes copies of ``START`` into the folder ``OUT``, each of which breaks one
  rule of the ECO. ``BANNED`` names the banned masters, ``ONLY`` can name the copies to write (all by default),
  and ``THREADS`` defaults to 2.

.. list-table:: Bad databases of the ECO checks
   :header-rows: 1

   * - Copy
     - Fault
   * - ``macro_moved.odb``
     - The first macro by name moved 2.16 um to the east
   * - ``pin_moved.odb``
     - The first signal pin by name moved 2.16 um along its edge
   * - ``banned_left.odb``
     - Every banned instance swapped to its allowed twin but the first by name
   * - ``resized.odb``
     - Every 16th standard cell swapped to another flavour, over 6% of them
   * - ``moved_few.odb``
     - Every 500th standard cell moved one site to the east, 0.2% of them

STATUS mend
~~~~~~~~~~~

Releases 1.0 and 1.1 take ``PASSES`` from the pass counter, so ``STATUS`` reads no activity bit at the edge after a
job's last beat and for the last edges of pass 3 (15 at ``LANES`` 2), while the job is still in the block. The mend
counts the jobs between ``load_done`` and the LLR packer's write of a set's last word, and sets ``PASSES`` while
that count is not 0 (section Registers). ``eco/status_rtl.patch`` holds it, on release 1.1's patched copy: ``make
status-sources`` applies it in ``build/pdcch_status``, which is release 1.2's source, and releases 2.0 and 2.1
start from that copy. ``rtl/`` stays release 1.0's frozen RTL. Release 1.2 is a functional ECO on release 1.1's
database, built as section Functional ECO describes (``make status-eco``, ``flow/status_eco.tcl``), with its own
configuration ``signoff/pdcch_status_eco.toml`` (``make signoff-status``).

Speed grade 1228.8 MHz
----------------------

Release 2.0 is a speed grade of release 1.1 with the ``STATUS`` mend (release 1.2's sources). It runs that function with ``core_clk`` at 1228.8 MHz
(813.8 ps), ten cycles per 122.88 Msps sample, and is implemented on the updated kit from synthesis on. Its ports,
registers, outline (239.76 x 159.84 um), pins, pin order and 16 macros are those of release 1.1, so it replaces a
release 1.1 instance in the parent without change. Releases 1.0 and 1.1 are built and signed off as the sections
above describe.

Clocks, kit and sources
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Release 2.0 against release 1.1
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 2.0
   * - ``core_clk``
     - 1105.92 MHz (904.2 ps)
     - 1228.8 MHz (813.8 ps)
   * - ``reg_clk``
     - 200 MHz (5 ns)
     - 200 MHz (5 ns)
   * - ``shift`` mode
     - Both clocks at 10 ns
     - Both clocks at 10 ns
   * - Bound of the crossing and reset paths
     - 900 ps
     - 800 ps
   * - Kit
     - Installed kit, then the kit-update ECO
     - Updated kit from synthesis on, with no kit-update ECO
   * - Sources
     - ``rtl/`` and ``tb/`` with ``eco/ack_rtl.patch`` and ``eco/ack_tb.patch``
     - Release 1.2's sources (release 1.1's with ``eco/status_rtl.patch``) with ``eco/grade_1228_rtl.patch``
   * - Sign-off configuration
     - ``signoff/pdcch_ack_eco.toml`` with the locked limits ``signoff/pdcch.limits.toml``
     - ``signoff/pdcch_1228.toml`` with the locked limits ``signoff/pdcch_1228.limits.toml``

``make grade-sources`` copies release 1.2's patched RTL and testbench into ``build/pdcch_1228`` and applies the
grade's RTL patch there. The grade's stages (``make grade-flow``) build that copy with the settings of
``flow/grade_1228.tcl`` and the updated kit that ``make kit`` writes, with the banned cells on the dont-use list
and the raised wire capacitance in the RC settings and the extraction rules. ``make signoff-2.0`` builds release
2.0 to its GDS, runs ``signoff`` on its configuration and then the project's checks on its database.

The grade uses the constraints of release 1.x, ``constraints/pdcch_func.sdc`` and ``constraints/pdcch_shift.sdc``.
They read the core period from ``PDCCH_CORE_PERIOD_PS`` and the bound of the crossing and reset paths from
``PDCCH_CROSSING_BOUND_PS``, which the grade's settings and the modes of its sign-off configuration set to 813.8
and 800. Where the variables are not set, the files take release 1.x's 904.2 and 900.

The M9 straps of the power grid are the block's supply pins, so they stay as in release 1.1. If the IR analysis
calls for a change of the grid, it is made on M8 and the via stacks. ``make pins-check`` compares the grade's
outline and pins with release 1.1's (``scripts/pins/pins_release_1.1.txt``).

Budgets at 813.8 ps
~~~~~~~~~~~~~~~~~~~

The neighbours keep their shares of the core period (section Port budgets), so each outside budget is that share
of 813.8 ps, and the inside budget is what remains after 27 ps of uncertainty. For the west port that is
0.65 x 813.8 = 529.0 ps outside and 813.8 - 529.0 - 27 = 257.8 ps inside. The north port keeps its budgets,
because ``reg_clk`` does not change. A macro read of 240 ps with the 10% derate leaves 813.8 - 240 - 27 =
546.8 ps to the read register at the channel mouth.

.. list-table:: Budgets of release 2.0
   :header-rows: 1

   * - Path
     - Outside the block
     - Inside, after 27 ps uncertainty
     - Rule
   * - West (``fft_*``)
     - 529.0 ps (65%)
     - 257.8 ps
     - A flip-flop at each input pin with no logic before it, ``fft_ready`` straight from a flip-flop
   * - East (``dec_*``)
     - 366.2 ps (45%)
     - 420.6 ps
     - ``dec_valid``, ``dec_data`` and ``dec_tag`` from flip-flops, ``dec_ready`` into one gate level at most
   * - North (``reg_*``)
     - 2.0 ns (40% of 5 ns)
     - 2.97 ns
     - Flip-flops at the bridge
   * - Crossing and reset paths
     - 
     - 800 ps
     - ``set_max_delay -ignore_clock_latency``, just under one core period
   * - Macro read
     - 240 ps with the 10% derate
     - 546.8 ps to the read register
     - Read data registered at the wrapper, at the channel mouth

Release 1.1's worst paths had 12.9 ps of setup slack at SS on the updated kit (run r16), so they take
904.2 - 27 - 12.9 = 864.3 ps. At 813.8 ps only 813.8 - 27 = 786.8 ps are available, and those paths must lose
77.5 ps, 9% of their delay.

Threshold voltage
~~~~~~~~~~~~~~~~~

An SLVT cell is 15 to 19% faster than its LVT twin at SS (``NAND2x1``, ``XOR2x1``, ``AO21x1`` and ``BUFx2`` at the
first points of the kit's delay tables). Release 1.1 has 5.5% of its cells on SLVT (run r16), against the
specification's limit of 35%, and those cells already sit on its worst paths, so only the LVT part of a path can
gain. Run r19 timed each cone that fails at 813.8 ps on release 1.1's routed database as built, with every cell
swapped to SLVT, and after resizing on SLVT cells alone. The worst paths are 93 to 99% cell delay. With every cell
of every failing cone on SLVT the block would be 56.4% SLVT, so SLVT is rationed between the cones:

* The lane equalizer's product (``factor_g`` and ``factor_y`` to ``upper4``) still fails by 3.7 and 9.5 ps with
  every cell on SLVT and resized, so it gets an RTL change inside the lane's own edges.
* The multiply by ``RECIP(n)`` (``recip9`` to ``part10``) closes on SLVT alone only with 5,850 cells swapped
  (7.8% of the block's cells), so it gets an RTL change that takes the spare edge of the re-estimation loop.
* Every other failing cone is closed by SLVT and sizing.

SLVT is assigned by the flow's timing repair in placement and after the clock tree (OpenROAD's ``repair_timing``,
whose moves include a swap of threshold voltage), at SS with the flow's setup margin, and then by the setup swaps
after routing (section Setup swaps). ``make report-checks`` holds the share to 35% of the cells.

The implementation goes on from placement to the clock tree only when WNS at SS is at least +4.4 ps, with SLVT
assignment, scan flip-flops, clock gates, OCV and uncertainty in. That is release 1.x's largest loss of a cone
from placed to routed timing (run r19).

Re-estimation loop
~~~~~~~~~~~~~~~~~~

The grade's RTL patch changes two steps of the loop and adds one edge. The lane keeps the products of its
conjugate multiply in carry-save form at edge 4, as a sum and a carry word each with no carry chain, and resolves
the carries at edge 5 as it sums the products of each antenna. The multiply by ``RECIP(n)`` takes the spare
edge. It splits ``RECIP(n)`` into five 3-bit parts and forms the products at edge 10, adds the lower two and the
upper three at edge 11, and makes the final sum with rounding at edge 12.

.. list-table:: Re-estimation loop of release 2.0
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - Grid and estimate addresses captured by the macros
   * - 1
     - Read data registered at the bank's wrapper, at the channel mouth
   * - 2
     - Bank select and estimate broadcast registered at the lane
   * - 3
     - Frequency interpolation
   * - 4
     - Conjugate multiply, products in carry-save form
   * - 5
     - Products summed per antenna, carries resolved
   * - 6
     - Antenna sum
   * - 7
     - Decision and confidence
   * - 8
     - Remodulation and sum across lanes
   * - 9
     - REG accumulation complete
   * - 10
     - Products by the five 3-bit parts of ``RECIP(n)``
   * - 11
     - Partial sums of the lower two parts and the upper three
   * - 12
     - Final sum with rounding
   * - 13
     - Estimate write captured

The loop takes 13 cycles, the specification's limit, and the RTL's latency assertion in the grade's copy holds
it at exactly 13 edges (``LOOP_EDGES``). Merging decision and remodulation (edges 7 and 8) would have freed an
edge for the lane's product, but the decision stage alone (``limit`` to ``out_term``) is a 630 ps path that fails
by 38.1 ps at 813.8 ps as built (run r19).

The LLRs and estimates are bit for bit those of release 1.1. Only the cycle figures move:

.. list-table:: Cycle figures of release 2.0, at ``LANES = 2``
   :header-rows: 1

   * - Figure
     - Release 1.x
     - Release 2.0
     - Source
   * - Re-estimation latency
     - 12 cycles
     - 13 cycles
     - Unit bench ``pdcch_reest_latency_tb`` (``make latency``)
   * - Pass fill
     - 10.3 cycles
     - 11.0 cycles
     - Testbench run ``+test=workload``
   * - Load of a full CORESET
     - 864 cycles
     - 864 cycles
     - Testbench run ``+test=workload``
   * - One full CORESET every
     - 3,487 cycles
     - 3,489 cycles
     - Testbench run ``+test=workload``

The release 2.0 figures come from runs of the grade's sources in ``build/pdcch_1228``.

Power recovery (release 2.1)
----------------------------

A handset runs the block for about 2.84 us in each 0.5 ms slot, one full CORESET of 3,489 cycles at 813.8 ps.
Release 2.0 clocks every SRAM and every register outside the lanes in every cycle. It draws 85.6 mW over the
workload run at TT, 55.4 mW of it in the SRAMs, and still 67.8 mW while it holds no job (run r25, over the idle
window below). Most of that is the SRAMs'
clock: the kit's Liberty of ``fakeram_256x64`` charges 1.345 pJ at each edge of the clock pin, rising and falling,
whether or not the macro is enabled, which is 52.9 mW for the 16 macros at 1228.8 MHz. Release 2.1 therefore gates
the clock of each SRAM to its access cycles, of each unit to the cycles in which it holds data, and of the whole
core to the time from an accepted doorbell to the end of the job. It keeps release 2.0's function, ``core_clk`` of
813.8 ps, registers, outline, pins and macros, and every port moves in the same cycle as in release 2.0.

Sources and sign-off
~~~~~~~~~~~~~~~~~~~~

``make lp-sources`` copies release 2.0's patched RTL and testbench into ``build/pdcch_lp`` and applies
``eco/power_lp_rtl.patch`` after the bridge fix and the grade patch. The flow's settings are ``flow/grade_lp.tcl``,
which reads the grade's. ``make signoff`` builds release 2.1 from nothing, signs off its one database with both
configurations below and runs ``make lp-checks``: the four-state reset simulation, the latency bench, the scan shift
simulation, the layout reports with the clock-tree report at SS, TT and FF, the pin check and the port comparison.
Release 2.0 is built and signed off with ``make signoff-2.0``.

.. list-table:: Sign-off configurations of release 2.1 (power at TT)
   :header-rows: 1

   * - Configuration
     - Activity
     - Power limit
   * - ``signoff/pdcch_lp.toml``
     - Testbench run ``+test=workload``
     - At most 50 mW without the 32 mW added for the IR analysis (``workload_power_mw``), and at least 32 mW in
       the SRAMs for the IR analysis
   * - ``signoff/pdcch_lp_idle.toml``
     - Testbench run ``+test=regs`` from 230.0 ns to 6080.0 ns (section Idle window)
     - At most 5 mW over at least 500 ns

Both include ``signoff/pdcch_lp_common.toml`` with the modes, corners, files and planted faults. The gated SRAMs
draw less than the 2.0 mW each that the IR analysis assumes, so the workload configuration adds 2.0 mW to each
(``macro_mw.fakeram_256x64``) and the limits take the 32 mW off the power figure again. The idle configuration adds
nothing.

Clock gates
~~~~~~~~~~~

The gates form three levels. The idle gate ``u_idle_gate`` takes ``core_clk`` and gives ``run_clk``. On
``run_clk``, each unit and each lane has a gate enabled from the valid bits that travel with its own data, and each
SRAM wrapper has one gate for the macro and one for its read register. No register's clock passes more than two
gates. Every gate is the ``clock_gate`` wrapper of ``ICGx1_ASAP7_75t_L``, the lanes' cell, with ``scan_en`` on its
test enable.

.. list-table:: Clock gates at ``LANES = 2``
   :header-rows: 1
   :widths: 20 22 34 10 7 7

   * - Gate
     - Clocks
     - Enable
     - Clock loads
     - Workload open
     - Idle open
   * - ``u_idle_gate``
     - ``run_clk``: the gates below, the sequencer's job and load state, the LLR sets' state, the wrappers' read
       flags
     - ``clock_on``, ``job_queued`` or ``core_busy``
     - 179 registers, 40 gates
     - 96.28%
     - 0%
   * - ``u_writer.u_unit_gate``
     - Grid writer with the west pin captures
     - ``clock_on``, ``prep_start``, ``load_start``, a preparation phase, ``loading``, ``fft_ready``,
       ``capture_ready``, ``index_error``, ``write_pair``, ``pilot_valid``, ``final_write``, ``load_done``
     - 383
     - 23.92%
     - 0%
   * - ``u_pilot.u_unit_gate``
     - Pilot estimator
     - ``clock_on``, ``prep_start``, ``load_start``, ``loading``, a preparation phase up to ``PHASE_FIRST``, the
       engine able to move in ready or load (``!next_full`` or an absent group), ``pilot_valid``, ``est_wr_en``
     - 399
     - 27.19%
     - 0%
   * - ``u_seq.u_pass_gate``
     - Pass pipeline: grid and estimate addresses and enables, marks, estimate window, lane bank selects, group
       position
     - ``clock_on``, ``reading``, ``job_loaded``, ``est_ready`` or a mark in flight (``feed_valid``)
     - 427
     - 69.52%
     - 0%
   * - ``u_reest.u_unit_gate``
     - Re-estimator
     - ``clock_on``, ``in_valid``, ``mark_valid``, ``valid8`` to ``valid11``, ``est_wr_en``, ``done``
     - 837
     - 46.85%
     - 0%
   * - ``u_llr_out.u_pack_gate``
     - LLR packer and its word writes
     - ``clock_on``, ``in_valid``, ``mark_valid``, ``group_valid``, ``flush``, ``wr_en``
     - 202
     - 23.56%
     - 0%
   * - ``u_llr_out.u_drain_gate``
     - Drain reads, flight pipeline, queue, east port registers
     - ``drain_busy`` or ``drain_tail`` (section LLR drain)
     - 406
     - 9.02%
     - 0%
   * - ``g_lane[i].u_clock_gate``
     - Lane ``i``
     - ``lanes_on``, ``eq_busy``, ``demap_busy`` or ``clock_on``
     - 1,183 and 1,197
     - 70.24%
     - 0%
   * - ``u_macro_gate`` of ``g_grid[0..7]``
     - Macro
     - ``rd_en | wr_en``
     - 1 macro
     - 23.02%
     - 0%
   * - ``u_read_gate`` of ``g_grid[0..7]``
     - Read register ``rdata``
     - ``read_issued``
     - 48 or 50
     - 17.26%
     - 0%
   * - ``u_macro_gate`` of ``g_est[0..1]`` (set A)
     - Macro
     - ``rd_en | wr_en``
     - 1 macro
     - 30.69 to 32.13%
     - 0%
   * - ``u_read_gate`` of ``g_est[0..1]``
     - ``rdata``
     - ``read_issued``
     - 64
     - 23.02 to 24.46%
     - 0%
   * - ``u_macro_gate`` of ``g_est[2..3]`` (set B)
     - Macro
     - ``rd_en | wr_en``
     - 1 macro
     - 3.84%
     - 0%
   * - ``u_read_gate`` of ``g_est[2..3]``
     - ``rdata``
     - ``read_issued``
     - 64
     - 1.92%
     - 0%
   * - ``u_macro_gate`` of ``g_llr[0..3]``
     - Macro
     - ``rd_en | wr_en``
     - 1 macro
     - 4.32%
     - 0%
   * - ``u_read_gate`` of ``g_llr[0..3]``
     - ``rdata``
     - ``read_issued``
     - 64
     - 2.16%
     - 0%

A gate is open in a cycle when it passes that cycle's rising edge of ``core_clk``. The shares are of the 15,015
cycles of the workload run and of the 7,186 cycles of the idle window, both at ``+period_ns=0.8138``, from
``scripts/power/gate_shares.sh`` on the RTL, and the clock loads are traced in the synthesized netlist from each
gate's output to the clock pins that it reaches before the next gate. The idle gate is open in 96.28% of the
workload run, because that run queues its jobs back to back.

``core_clk`` itself clocks 149 registers and the idle gate: the register file ``u_regs``, the synchronizers of the
core reset and of the bridge's request, the reset's hold register and ``core_busy``. ``reg_clk`` clocks the bridge
(75 registers). These stay on while the block is idle, so a register access never waits for the core's clock.

Rules of the gates
~~~~~~~~~~~~~~~~~~

* A gate is open while its domain's reset is asserted, so that the synchronous reset reaches every register behind
  it. The reset term ``clock_on`` of ``reset_sync`` is its second stage or the port reset of the cycle before. It
  covers the port reset and the logic reset, and it avoids the logic reset's net, whose buffer tree is too slow
  for a gate's enable. The SRAM gates have no reset term, because the macro and the read register have no reset
  and the read and write enables are low in reset.
* ``scan_en`` forces every gate open, so the eight scan chains shift as in release 2.0.
* An enable is logic of registers with no register in between, and a unit gate's terms are a superset of the
  cycles in which a register behind it changes: an extra edge only repeats what release 2.0 does in every cycle.
  The pilot estimator's and the pass pipeline's enables take registers only (``loading`` for a taken beat,
  ``job_loaded`` and ``est_ready`` for a pass start), so that they meet the gate's setup against its own clock
  pin, which is earlier than its registers' by the tree below it.
* The idle enable is one stage of logic from the doorbell register ``job_queued``. The first gated edge after an
  accepted doorbell is the one at which release 2.0's sequencer takes the job, so ``fft_ready`` rises in the same
  cycle. The units' activity reaches it through the register ``core_busy``, which holds the OR of every unit's
  enable and state of the cycle before. No unit can start while the idle gate is closed, because its terms are
  registers behind the gate, so the register's lag only adds one closing edge.

SRAM wrapper
~~~~~~~~~~~~

``sram_256x64`` has two gates. The macro's gate is open in exactly the cycles in which the macro is accessed, so
the macro sees one clock edge for each access. The read register ``rdata`` captures at the edge after a read, when
the macro's gate is closed unless that cycle is an access as well, so it has a gate of its own, opened by
``read_issued``. The flag is set by ``rd_en`` on the wrapper's clock, behind neither gate. Widening the macro's gate
to the capture edge would serve both with one gate, but it would clock each macro in the cycle after every read as
well, and the model charges the full edge energy then.

LLR drain
~~~~~~~~~

The drain's gate is open while an LLR set holds words, a read is in flight, the queue holds a word or the east port
holds one (``set_ready``, ``set_full``, ``flight``, ``queue_count``, ``dec_valid``, ``job_done``), so the last word
stays at the port until the decoder takes it. ``dec_data`` loads at every drain edge from the read data of the bank
under the flight pipeline, even while ``dec_valid`` is low, so the gate also stays open until the flight pipeline's
bank selects have settled and for one edge more (``drain_tail``). ``dec_data`` then ends on the value that release
2.0 leaves there. The same terms keep the idle gate open while the block drains.

Idle window
~~~~~~~~~~~

The idle power is measured over the register run (``+test=regs``) from 230.0 ns to 6080.0 ns, 5,850 ns or 7,186
``core_clk`` cycles at 813.8 ps. The core reset ends at 28.1 ns, register accesses begin at 48.9 ns and the first
doorbell request rises at 6183.9 ns, so the window starts 201.9 ns after the reset and ends 103.9 ns before the
request. No job is queued in the window and no SRAM is accessed before about 11,780 ns. The host reads and writes
registers only: the north port and the register file are clocked, and no gate passes an edge.

Checks of the gating
~~~~~~~~~~~~~~~~~~~~

.. list-table:: Project checks of the gating
   :header-rows: 1

   * - Command
     - Check
     - Seen to fail with
   * - ``make port-compare``
     - One simulation in which the testbench drives release 2.1's RTL and a copy of release 2.0's, its modules
       renamed, runs beside it on the same inputs. It covers the 11 runs of the locked testbench and the
       idle-stall testbench ``tests/power/pdcch_idle_stall_tb.sv``, all at ``+period_ns=0.8138``. Every output port
       is compared at each falling edge of its clock from the third rising edge after the domain's first reset.
     - ``make port-compare-faults``: a lane gate that drops the first edge of each demapper tail
       (``eco/faults/power_lp_drop_edge.patch``)
   * - ``make gate-shares``
     - A monitor on every gate over the workload run and the idle window. Each gate must pass exactly the edges
       at which its enable is high, none may pass an edge in the idle window, and every count must equal
       ``tests/power/gate_edges.ref``, which the script writes with ``--write-reference`` and which names the
       checksum of its RTL.
     - ``make gate-shares-faults``: lane 0's enable held at 1, the pilot estimator's ready term inverted and the
       pass gate without its reset term, the three gating mutants that change no port
   * - Sign-off ``bench``
     - The planted fault ``read_register_on_macro_gate`` clocks the read register from the macro's gate
       (``eco/faults/power_lp_read_on_macro_gate.patch``) and must fail.
     - Sign-off's ``faults`` check

The idle-stall testbench runs a full CORESET, holds its last word at the east port for 256 cycles with
``dec_ready`` low while nothing else is in flight, checks that the word holds and is taken once, leaves the block
idle for 600 cycles, wakes it with a padded job (case ``sizes``, job 0) and stalls that job's last word the same
way.

Clock tree of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built as release 2.0's (section Clock tree), with these changes for the gates:

* Every gate is sized up to ``ICGx4_ASAP7_75t_L`` before the tree, since each drives the root wire of a tree of its
  own, and each SRAM's macro gate to ``ICGx8DC_ASAP7_75t_L``. With ``ICGx4`` the macro clock pins were at
  62.8 ps at SS after the tree.
* The idle gate is moved to the centre of the sinks on ``run_clk``, where its tree's root stands. Placement put it
  beside its enable logic at the core's north-west corner.
* Each SRAM's macro gate takes the place of release 2.0's SRAM clock buffer at the channel mouth and is fed from
  the net of its own read register's gate, so the macro is clocked near the latency of the registers that write
  and read it. It drives the macro's clock pin alone.
* The chain from the ``core_clk`` port runs to the idle gate's root. The register file's root, beside the port, is
  fed from the nearest chain buffer through as many buffers as the chain has after it, so both keep the tree
  builder's balance.
* A gate whose registers arrive more than 15 ps ahead of the mean at SS gets buffers in front of its clock pin, and
  the west capture registers stay in the writer's tree instead of one level early. With the one-level move the
  west and east port registers were about 100 ps ahead of the mean and their inputs failed setup by up to 30 ps.
* The flow's sessions of two corners time the maximum port delays against sign-off's reference register at SS and
  the minimum ones against the one at FF (``PDCCH_PORT_REFERENCE_BY_CORNER``). At release 2.0's database this
  changes the west inputs' hold at FF by 0.1 ps: the flow's figure (+16.9 ps) stays 2.0 ps under sign-off's single
  corner (+18.9 ps), because a session of two corners computes the FF clock arrivals differently.
* Every session of release 2.1's flow reads its constraints again once its parasitics are in place
  (``flow/port_references.tcl``), since the constraints choose the reference registers when they are read. Read
  before the parasitics, the fast corner's reference on run r24's final database arrived 42 ps before the mean
  that sign-off takes, the flow saw the west inputs' hold at FF 5.9 ps worse than sign-off, and its repairs added
  hold buffers that cost those inputs their setup at SS.
* The register clock pins that the tree leaves over 60 ps at SS are served in clusters: one buffer of the leaf's
  master at the centre of each cluster of a driver's slow pins, split at the widest gap until a cluster spans at
  most 30 um. Run r24's tree gave each pin a buffer of its own, 18 of them on one leaf's net.
* Hold is repaired in two rounds (``repair_hold`` in ``flow/port_references.tcl``): every other endpoint to 15 ps
  with the west input nets held, then the west inputs alone to 10 ps with SLVT ``BUFx2`` buffers only, whose delay
  grows 1.8 times from FF to SS against 2.2 times for RVT. Release 2.1 clocks the west capture registers behind two
  gates, about 37 ps after the fast corner's port reference, so each input needs about 50 ps of delay at FF. With
  the common round alone the tree stage read setup -42.2 ps at SS on 92 endpoints; with the two rounds, -16.8 ps on
  one (``fft_ready``), and +2.5 ps at sign-off (run r28).
* The shift-mode constraints take the same per-corner references as the functional ones under
  ``PDCCH_PORT_REFERENCE_BY_CORNER``.

The repair of the routed database buffers every clock buffer and gate input and every register clock pin over
55 ps at SS, one buffer for each cluster of a driver's slow pins, so that the newly routed nets stay under 60 ps;
and ``make lp-checks`` holds every pin of the tree, the gates and the SRAM clock pins included, to 60 ps at SS, TT
and FF in both modes.

Measured results
----------------

.. list-table:: Results of the frozen RTL, run r04 (sign-off run on the routed block)
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - ``LANES``
     - 2
     - Run records r01 and r02
   * - Cells at synthesis, routed
     - 69,933 and 75,933
     - Run r04
   * - Die, core
     - 239.76 x 159.84 um (38,323 um²), 235.44 x 155.52 um (36,616 um²)
     - Run r04
   * - Starting and final utilization
     - 53.1% and 56.2%
     - Run r04
   * - Setup slack at SS, func
     - +0.035 ps
     - Run r04
   * - Hold slack at SS and FF, func
     - +25.7 ps and +8.2 ps
     - Run r04
   * - Static IR drop
     - 0.77% VDD, 0.99% VSS
     - Run r04
   * - Power at TT over the workload run
     - 79.0 mW, 50.0 mW of it in the SRAMs
     - Run r04
   * - Load of a full CORESET
     - 864 cycles
     - Testbench run ``+test=workload``
   * - One CORESET every
     - 3,487 cycles (fill 10.3 cycles a pass)
     - Testbench run ``+test=workload``
   * - Re-estimation latency
     - 12 cycles
     - Unit bench ``pdcch_reest_latency_tb``
