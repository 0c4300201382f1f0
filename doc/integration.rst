PDCCH demodulator integration notes
===================================

The modem places two instances of the block ``pdcch``, one for each carrier group. Each instance is a hard block
of 239.76 x 159.84 um with 16 SRAM macros, one supply pair (``VDD``, ``VSS``) and two clocks. Its west edge faces
the FFT buffer, its east edge the polar decoder and its north edge the host's register bus. The two instances
share no logic, so each one gets its own clocks, resets, supply feed and scan ports.

What is seen at the ports and registers is specified in the PDCCH demodulator interface, and the budgets below
are derived in the PDCCH demodulator specification (sections Port budgets and Kit update and margins).

Measured figures come from run r12 unless a row names another source: its frozen design, which passed sign-off
on the installed kit, and its kit-update ECO database, which passed sign-off on the updated kit. Where the two
differ, the tables give the ECO database's figure and name it. Releases 1.1 and 1.2 are functional ECOs on that
database, and sections Changes in release 1.1 and Changes in release 1.2 give what each of them moves. The figures are kept in the tables below, each with the run that made it.
The pin and strap positions were read by query from run r05's database. Pins and straps have not moved since
(the north SRAM row has: it is mirrored and 0.024 um lower), and pins and macros do not move in the ECO, so these
positions hold for the hand-off.

Placement
---------

Place both instances in orientation R0, with the origin on a multiple of 0.192 um in x and in y. Every signal pin
lies on a routing track of the kit (``make_tracks.tcl`` of the ASAP7 platform), on M4 and M6 at the west and east
edges and on M5 and M7 at the north edge. 0.192 um is the least common multiple of the two pitches of each pair
(0.048 and 0.064 um), so an origin on that grid keeps both layers on the tracks that the same script makes from
the parent's origin.

Mirrored placement is not supported. The timing views do not depend on orientation, but no origin puts a
mirrored instance's pins back on the tracks of both layers. Mirrored about the x axis (MX), the M4 pins of the
west and east edges fall half a pitch (0.024 um) off their tracks, and any shift that mends them takes the M6 pins
off theirs. Mirrored about the y axis (MY), the M5 and M7 pins of the north edge cannot both be on tracks. R180
has both faults. Mirroring would also move the west port to the east edge or the north port to the south edge.

Pins
----

Each pin is 0.2 um deep at the die edge and as wide as its layer's minimum width (0.024 um on M4 and M5, 0.032 um
on M6 and M7). Along an edge the two layers alternate pin by pin at a step of 0.48 um. Buses run in ascending bit
order from south to north on the west and east edges and from west to east on the north edge. The south edge has
no pins. All 276 signal pins are on their layer's tracks.

.. table:: Signal pins, run r05 (span in y on the west and east edges and in x on the north edge)

   ===================  ====  =====  ==========  ==================
   Pins                 Bits  Edge   Layers      Span (um)
   ===================  ====  =====  ==========  ==================
   ``fft_data[95:0]``     96  west   M4, M6      53.280 to 99.872
   ``core_clk``            1  west   M6          79.680 to 79.712
   ``core_rst_n``          1  west   M4          80.160 to 80.184
   ``fft_index[11:0]``    12  west   M4, M6      100.320 to 105.632
   ``fft_ready``           1  west   M4          106.080 to 106.104
   ``fft_valid``           1  west   M6          106.560 to 106.592
   ``dec_data[63:0]``     64  east   M4, M6      63.360 to 93.600
   ``dec_ready``           1  east   M4          94.080 to 94.104
   ``dec_tag[3:0]``        4  east   M4, M6      94.528 to 96.024
   ``dec_valid``           1  east   M6          96.448 to 96.480
   ``reg_ack``             1  north  M5          6.672 to 6.696
   ``reg_addr[7:0]``       8  north  M5, M7      7.168 to 10.536
   ``reg_rdata[31:0]``    32  north  M5, M7      11.008 to 25.896
   ``reg_req``             1  north  M7          26.368 to 26.400
   ``reg_wdata[31:0]``    32  north  M5, M7      26.832 to 42.720
   ``reg_clk``             1  north  M5          28.752 to 28.776
   ``reg_rst_n``           1  north  M7          29.248 to 29.280
   ``reg_write``           1  north  M5          43.152 to 43.176
   ``scan_en``             1  north  M7          43.648 to 43.680
   ``scan_in[7:0]``        8  north  M5, M7      44.112 to 47.520
   ``scan_out[7:0]``       8  north  M5, M7      47.952 to 51.360
   ===================  ====  =====  ==========  ==================

``core_clk`` and ``core_rst_n`` sit between ``fft_data[54]`` and ``fft_data[55]``, in the middle of the west
group. ``reg_clk`` and ``reg_rst_n`` sit between ``reg_wdata[3]`` and ``reg_wdata[4]``.

Supply
------

The supply pins are the M9 straps of the block's mesh, 39 for each rail. They are 2 um wide and vertical, each
rail repeats every 6 um, and the two rails are 3 um apart. The M8 straps below them are horizontal at the same
width and pitch.

.. table:: Supply pins, run r05 (x of the strap centres)

   ======  ======  ============================  ==================
   Net     Straps  x (um)                        y (um)
   ======  ======  ============================  ==================
   VDD     39      6.66 + 6k, 6.66 to 234.66     2.151 to 157.689
   VSS     39      3.66 + 6k, 3.66 to 231.66     2.151 to 157.689
   ======  ======  ============================  ==================

The straps end 2.15 um inside the die edge, and the abstract obstructs M9 over the whole block. You therefore
feed them from above, through V9 from the pad layer, and not with M9 wires from the side.

The block's IR analysis feeds each rail from 16 x 16 um pads on a 50 um grid, each pad joined to every strap of
its rail under it. In block coordinates the 15 VDD pads are centred at x = 25, 75, 125, 175 and 225 um and
y = 25, 75 and 125 um, and the 12 VSS pads at x = 50, 100, 150 and 200 um and y = 50, 100 and 150 um.
``flow/power_sources.tcl`` lists the points, one on every M9 strap under each pad, as the ``[power]`` sources of
the sign-off settings. Run it from the project root with ``openroad -no_init -exit flow/power_sources.tcl``. It
reads the floorplan's database unless ``DATABASE`` names another, and prints the sources. You must feed each rail
at least this densely, because the block's drop below holds only for this feed.

The specification limits static IR drop to 3% a rail. In a hierarchy the drops of the levels add, so that limit is
shared: the block's own drop runs from its M9 pins to its cells, and the parent gets the rest, from its supply to
the block's M9 pins. The closing run's grid has straps on M5, M6 and M7 under the M8/M9 mesh, as run r05 had
(specification, section Floorplan).

.. table:: Static IR drop and the parent's share (0.70 V, power at TT over the workload run)

   =====================================  ===============  ================  ======================================
   Figure                                 VDD              VSS               Source
   =====================================  ===============  ================  ======================================
   Drop in the block                      0.72% (5.0 mV)   0.99% (7.0 mV)    Run r12, ECO sign-off
   Left to the parent of 3% (21 mV)       2.28% (16.0 mV)  2.01% (14.0 mV)   3% less the block's drop
   =====================================  ===============  ================  ======================================

One instance draws 79.5 mW over the workload run at TT, 50.1 mW of it in the SRAMs (run r12, ECO database; the
frozen design drew 79.1 mW).

Routing over the block
----------------------

The parent routes nothing over the block on M1 to M9, and the LEF abstract obstructs all of these layers over the
whole outline.

.. table:: Layers over the block

   ==========  ===============================================  ======================================
   Layers      Use in the block                                 Parent over the block
   ==========  ===============================================  ======================================
   M1 to M6    Cell pins (M1), signal routing (M2 to M6)        Nothing
   M7          Signal routing, straps joining rails to mesh     Nothing
   M8, M9      Supply mesh, 2 um straps with 1 um gaps          Nothing
   Pad layer   None                                             Supply feed to the M9 pins through V9
   ==========  ===============================================  ======================================

The block's signals run on M2 to M7 (1,889 um of them on M7 in run r12), and its parasitics and timing include no
coupling to wires of the parent. The IR analysis assumes the full mesh on M8 and M9, and a wire in one of its gaps
is not covered by it.

Clocks
------

.. table:: Clocks

   ============  ==========================================  =================  =========================
   Clock         Functional mode                             Shift mode         Uncertainty
   ============  ==========================================  =================  =========================
   ``core_clk``  904.2 ps (1105.92 MHz)                      10 ns, in phase    27 ps setup, 10 ps hold
   ``reg_clk``   5 ns (200 MHz), asynchronous to core_clk    10 ns, in phase    27 ps setup, 10 ps hold
   ============  ==========================================  =================  =========================

In functional mode every path between the two clocks passes a synchronizer whose data is held, so these paths
are bounded by ``set_max_delay`` of 900 ps and have no hold check. In shift mode the tester must give both clocks
in phase, because chain 0 passes from ``core_clk`` flip-flops to ``reg_clk`` flip-flops.

The Liberty views carry the clock latency as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on each
clock pin. ``flow/abstract.tcl`` writes them from the functional constraints without ``set_driving_cell``, so
they are measured from an ideal edge at the pin, and your timer adds the driver and wire that you give the pin.
The block's constraints drive every input, the clock pins included, with ``BUFx2_ASAP7_75t_R``. In run r05,
before the chain of port buffers, the ``core_clk`` pin loaded that driver with 19.6 fF at SS over a 120 um wire,
which gave it 158 ps of slew and added 75.1 ps to the mean register arrival; the pin now drives the first of four
``BUFx12f`` at the core's west edge, and its load was not measured again. ``reg_clk`` loaded its pin with 0.8 fF in
run r05.

.. table:: Clock latency in the Liberty views, run r12 (rising edge, smallest input transition of the tables)

   ============  ======  ==========================
   Clock         Corner  Liberty view, min and max
   ============  ======  ==========================
   ``core_clk``  SS      245.8 and 335.2 ps
   ``core_clk``  TT      189.8 and 256.4 ps
   ``core_clk``  FF      158.3 and 212.4 ps
   ``reg_clk``   SS      297.8 and 314.9 ps
   ``reg_clk``   TT      216.8 and 228.4 ps
   ``reg_clk``   FF      169.3 and 178.0 ps
   ============  ======  ==========================

These figures come from the hand-off Liberty views of run r12's ECO database on the updated kit (``make views``),
written by ``flow/abstract.tcl`` one corner a session. The ECO leaves the clock tree as it is; the raised wire
capacitance adds 2 to 6 ps to ``core_clk``'s figures against the views of run r10's frozen database on the
installed kit (241.9 and 329.6 ps at SS).

Port budgets
------------

The block's constraints give each port group a share of the period outside the block. Input and output delays
refer to the clock at the register nearest the block's mean register arrival, so the neighbour's share assumes
that its register is clocked at that time, and any skew against it comes off that share.

.. table:: Port budgets

   ===================  ====================  ===========  ==================================================
   Ports                Outside               Inside       Rule inside the block
   ===================  ====================  ===========  ==================================================
   West, ``fft_*``      588 ps (65%)          289 ps       A flip-flop at each input, ``fft_ready`` from one
   East, ``dec_*``      407 ps (45%)          470 ps       Flip-flop outputs, ``dec_ready`` into one gate level
   North, ``reg_*``     2.0 ns (40% of 5 ns)  2.97 ns      Flip-flops at the register bridge
   ``scan_*``           40% of the period
   ===================  ====================  ===========  ==================================================

The inside share is what remains of the period after the outside share and 27 ps of uncertainty. The west port
gives the FFT buffer 65% of the period, because that buffer, shared with PDSCH, arbitrates on ``fft_valid`` and
``fft_ready`` within the cycle.

Every input is timed as driven by ``BUFx2_ASAP7_75t_R`` at the pin and every output as loaded with 5 fF, because
the FFT buffer and the decoder abut the block. A weaker driver, a longer wire or a heavier load in the parent
comes off the neighbour's share. The minimum input and output delays are 0, so hold across the boundary is
checked only when the parent is timed flat.

Resets
------

Both resets are asynchronous and active low. The block synchronizes each one on assertion and release with three
flip-flops of its own clock, and the path from the pin to the first stage is bounded by ``set_max_delay`` of 900
ps without a hold check.

.. table:: Resets

   ==============  ======================================  ==================================================
   Reset           Minimum low time                        Ports held low from the third edge that samples it
   ==============  ======================================  ==================================================
   ``core_rst_n``  32 ``core_clk`` cycles and 20 ns        ``fft_ready``, ``dec_valid``
   ``reg_rst_n``   8 ``reg_clk`` cycles (40 ns)            ``reg_ack``
   ==============  ======================================  ==================================================

The 20 ns are four ``reg_clk`` periods, so that the register bridge sees the core's acknowledge fall.

Both clocks must run during either reset, because each reset also clears a handshake that crosses to the other
clock. Assert both resets at power-up. They can be asserted and released in any order.

While ``core_rst_n`` is asserted, the FFT buffer must discard every PDCCH beat that it holds queued, before new
jobs are programmed. The block drops leftover beats only until the next index 0, so a beat with index 0 that
waited across the reset would start the next job one CORESET behind, and the block cannot detect that. The
decoder must learn of a core reset from the reset itself, because ``dec_valid`` can be low between words when the
reset comes.

Scan
----

Full scan has eight chains, stitched by placement. Shift them at 100 MHz with ``scan_en`` at 1 and both clocks in
phase, and hold ``scan_en`` at 0 in functional operation. Each stage feeds the next from its inverting output,
so a chain with an odd number of stages returns its data inverted. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``. The flow writes each chain's flip-flops in shift order to ``build/pdcch/scan/chains.txt``.

.. table:: Scan chains, run r12 (``make scan-shift`` on the frozen and the ECO database)

   ======  ======  ==============  ==================================================================
   Chain   Stages  Output clock    Notes
   ======  ======  ==============  ==================================================================
   0       728     ``reg_clk``     Ends in the 70 ``reg_clk`` flip-flops behind a lockup latch
   1, 2    728     ``core_clk``
   3 to 7  727     ``core_clk``    Output inverted
   ======  ======  ==============  ==================================================================

Timing in the parent
--------------------

.. table:: Timing margins, run r12, ECO database on the updated kit (sign-off on extracted wires, 5% derates)

   ==============================  ==============================  ====================================
   Figure                          Functional mode                 Shift mode
   ==============================  ==============================  ====================================
   Setup slack at SS               +12.8 ps, an internal path      +839.8 ps
   Hold slack at SS                +26.9 ps                        +26.9 ps
   Hold slack at FF                +8.6 ps, the west input         +8.6 ps, the same path
                                   ``fft_data[40]`` into its
                                   capture register
   Port register skew at SS        36.2 ps (limit 45.2 ps)
   ==============================  ==============================  ====================================

The frozen design on the installed kit (run r12) had +25.7 ps of setup at SS and +7.8 ps of hold at FF on the
same path. Release 1.1's database has +8.6 ps of hold at FF in both modes (run r16). The worst hold paths at FF are
a west input into its capture register and SRAM write data, whose hold rests on the SRAM's typical-only view.

Hold at FF is the margin left for timing inside the parent. Timing a block flat inside its parent is known to read
worse than the block alone, because the parent's clock tree, drivers and wires replace what the block's constraints
assume at the boundary. In comparable designs the hold slack read 4 to 6 ps worse. The ECO database's margin of 8.6 ps at
FF in both modes (run r12) covers that, with 2.6 ps to spare; the flow repairs hold with 15 ps in its stages, 8 ps on the
extracted wires of the routed database, and adds delay of up to 22 ps in front of the synchronizers. Time the
parent flat at FF in both modes, with the block's netlist and SPEF, rather than rely on the Liberty views for hold.

The SRAM ``fakeram_256x64`` has a typical view only, which the constraints apply at every corner with a 10% derate
(twice that of the standard cells). Figures that rest on it are estimates: the timing of every path into and out of
the SRAMs (a read takes 218 ps typical, 240 ps derated), including the SRAM write-data hold at FF (+9.9 ps on
run r12's ECO database), and the SRAMs' 50.1 mW of the block's power, on which the IR drop figures rest.

Hand-off views
--------------

The chip team receives the views below. Those of release 1.2, the release at 1105.92 MHz with the ``STATUS`` mend,
are made by ``make views RELEASE=1.2`` from its functional ECO's database on the updated kit, under
``build/pdcch/views_1.2``. ``RELEASE=1.1`` and ``RELEASE=1.0`` make those of releases 1.1 and 1.0, from release
1.1's functional ECO and the kit-update ECO, under ``build/pdcch/views_1.1`` and ``views_1.0``.

.. table:: Hand-off views

   ==========  ==========================================================================================
   View        Content
   ==========  ==========================================================================================
   GDS         Layout of the database
   LEF         Abstract with the signal pins and the M9 supply pins, M1 to M9 obstructed over the outline
   Liberty     One library each for SS, TT and FF on the updated kit, with the latency described above
   Netlist     Verilog of the database, scan chains stitched
   SPEF        Parasitics of the database, one file for each corner, from the updated kit's rules
   SDC         One standalone file for each mode, ``func`` and ``shift``
   Kit update  ``flow/kit_update.py`` (``make kit``), which writes the banned cells and the raised wire
               capacitance of M1 to M7 from the installed kit into ``build/kit``
   ==========  ==========================================================================================

``make views`` builds them after ``make status-eco`` (``make ack-eco`` for release 1.1, ``make eco`` for release
1.0), each Liberty file in an
OpenROAD session of its own with one corner loaded, since with several corners loaded every view gets the slow
corner's clock-to-output. A manifest (``MANIFEST.txt``) lists each view with its source and corner. The kit has one extraction rules file, so one
extraction of the database with the updated rules serves every corner: the three SPEF files are copies of it.

The standalone SDC files are written by ``write_sdc`` from the project's constraints read on the database, so
every value is resolved and no file of the sign-off command is sourced. ``scripts/views/check_sdc.tcl`` runs each
command of a written file in an interpreter that holds only SDC commands and object queries, so a sourced file, a
Tcl variable or an expression fails there. Every value that is not an object query must be a number or a plain name.
``make views-faults`` shows the check refusing eight bad inputs. The project's constraints take each port budget's
reference register from the layout's clock arrivals (the register nearest the mean arrival). The written files chose
that register with SS, TT and FF loaded, while sign-off times one corner at a time, so at SS the written budgets sit
about 1.6 ps away from sign-off's (measured on run r08's database: functional setup 15.1 ps against 13.5 ps, hold
and shift mode equal). One file a mode cannot match every corner exactly.

The Liberty views have no arcs for inputs that the block does not read (``reg_addr[1:0]`` and
``reg_wdata[31:30]``, which have no load) and for ``reg_rdata[31]``, which is tied low, and ``scan_en`` has none in
the functional view, where it is held at 0. ``VDD`` and ``VSS`` appear as plain input pins.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

In release 1.0, ``reg_ack`` can rise for one ``reg_clk`` cycle after the host has lowered ``reg_req`` when a
register reset comes while an access is in flight (PDCCH demodulator interface, section Register reset alone).
Release 1.1 sets ``reg_ack`` only while ``reg_req`` is high.

Release 1.1 changes the next state of ``reg_ack`` and nothing else at the ports. Its functional ECO edited the
kit-update ECO's database in place, so the outline, the pins and the clock tree are those of release 1.0, and
you can replace the views without touching the floorplan. ``make views-compare`` compares the two releases'
views. Run r16 gave:

.. list-table:: Views of release 1.1 against release 1.0 (run r16)
   :header-rows: 1
   :widths: 18 82

   * - View
     - Change
   * - LEF
     - None (identical file)
   * - Pins
     - None: 278 of 278 block pins unchanged, by shape and layer (``make ack-eco-checks``)
   * - SDC
     - ``shift``: identical. ``func``: the same values, but the 392 ``core_clk`` port budgets name another
       reference register at the mean clock arrival (``u_reest.part10[1][65]`` in place of
       ``u_reest.part10[1][8]``)
   * - Netlist
     - ``ack_eco_124122_``, ``ack_eco_112392_``, ``ack_eco_127734_`` and the hold buffer ``hold5598`` added,
       ``_129724_`` and ``_129725_`` removed, and fill cells moved beside them
   * - SPEF
     - 253 of 76,110 nets with other capacitance, 4 nets added and 2 removed
   * - GDS
     - The changed cells, their wires and fill
   * - Liberty
     - ``reg_req`` setup and hold up to 25.6 ps at SS (11.7 ps at FF), ``reg_addr[3]`` up to 5.2 ps,
       ``reg_ack`` clock-to-output up to 1.2 ps (0.9 ps at FF), and the other ``reg_clk`` arcs and the
       ``reg_clk`` latency by about 1 ps at SS. Every other table moved by less than 0.5 ps.

The ``reg_clk`` arcs move because the extraction gives the ``reg_clk`` tree nets beside the ``reg_ack`` register
other coupling, although the tree's cells and wires are unchanged. The mean ``reg_clk`` arrival at SS is 313.3 ps
against 312.4 ps before the ECO. Time the parent again with the new Liberty and SPEF, and keep its SDC.

``STATUS`` in releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In releases 1.0 and 1.1, ``STATUS`` reads no activity bit (``QUEUED``, ``LOADING``, ``PASSES``, ``DRAINING``
all 0) at the edge after a job's last beat and at the last 15 edges of pass 3 (``LANES`` 2; 15 edges also at
``LANES`` 3 and 4), while the job is still in the block and no LLR of it has left. A host that takes
``STATUS[3:0]`` = 0 to mean an empty block must not rely on it in these releases: count ``DONE``, or wait for the
job's last word at the east port, or use release 1.2. Releases 1.2, 2.0 and 2.1 set ``PASSES`` from the end of a
job's load to its last LLR write (PDCCH demodulator specification, section Registers).

Changes in release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 is release 1.1 with the ``STATUS`` mend, built as a functional ECO on release 1.1's database and
signed off in run r32. At the ports it changes only ``reg_rdata[2]``, the ``PASSES`` bit of ``STATUS``: it now reads
1 from the edge at which ``LOADING`` clears until the edge at which ``DRAINING`` sets, so one of ``QUEUED``,
``LOADING``, ``PASSES`` and ``DRAINING`` reads 1 while a job is in the block. The LLRs, the cycle figures, the
other registers and the scan interface are release 1.1's; scan chain 3 is two flip-flops longer (729), and the
block has 5,821 scan flip-flops. The outline, the pins, the macros and the supply straps are unchanged, so you can
replace the views without touching the floorplan. ``make views-compare VIEWS_OLD=1.1 VIEWS_NEW=1.2`` gave, in run
r32:

.. list-table:: Views of release 1.2 against release 1.1 (run r32)
   :header-rows: 1
   :widths: 18 82

   * - View
     - Change
   * - LEF
     - None (identical file)
   * - Pins
     - None: 278 of 278 block pins unchanged (``make status-eco-checks``), and the pins and outline as release
       1.1's list (``make pins-check``)
   * - SDC
     - The same values in both modes, but the port budgets name other reference registers at the mean clock
       arrival (392 lines in ``func``, 394 in ``shift``)
   * - Netlist
     - 52 cells added (the registers ``u_seq.jobs_in_passes[0]`` and ``[1]`` and 50 ``status_eco_*`` cells), 6
       removed, and fill cells added, removed and swapped beside them
   * - SPEF
     - 4,316 of 76,112 nets with other capacitance, 52 nets added and 6 removed
   * - GDS
     - The changed cells, their wires and fill
   * - Liberty
     - About 900 of 1,354 tables at each corner move. At SS the functional ports move by at most 1.0 ps
       (``reg_rdata[2]`` 0.97 ps), the scan outputs by up to 2.9 ps (``scan_out[4]``), and ``core_clk``'s latency
       by up to 0.9 ps

.. table:: Release 1.2's timing (run r32, sign-off on extracted wires, 5% derates) and views (``make views-summary``)

   ==============================  ==================================================================
   Figure                          Release 1.2 (release 1.1, run r16 and its views)
   ==============================  ==================================================================
   Setup slack at SS, func         +12.8 ps, an internal path (+12.9 ps)
   Hold slack at FF, both modes    +8.9 ps, ``fft_data[40]`` into its capture register (+8.6 ps)
   Port register skew at SS        35.7 ps, limit 45.2 ps
   ``core_clk`` latency, SS        246.5 and 335.2 ps (245.6 and 335.1 ps)
   ``core_clk`` latency, FF        158.7 and 212.4 ps (158.1 and 212.2 ps)
   ``reg_clk`` latency, SS         298.4 and 315.5 ps (298.8 and 316.0 ps)
   ==============================  ==================================================================

The ECO's extraction gives the clock nets beside the edit other coupling, although no clock buffer was added or
removed. Time the parent again with the new Liberty and SPEF, and keep its SDC.

Speed grade 1228.8 MHz (release 2.0)
------------------------------------

Release 2.0 runs release 1.1's function with the ``STATUS`` mend (release 1.2's sources) with ``core_clk`` at
1228.8 MHz (813.8 ps). It is a new layout on the updated kit, built with the grade's RTL patch, and it replaces
release 1.1 in the same slot. Its layout with the mend is run r27, which passed sign-off, and ``make views
RELEASE=2.0`` builds its hand-off views from that database; the tables below were not measured on those views.
The figures of this section come from its first layout, run r21 (sign-off with ``--record`` and ``make views`` on
the grade's final database, before the mend), unless a row names another run; release 1.1's
figures in parentheses come from run r18. Run r27 moves some of them: setup at SS +17.5 ps, hold at FF +3.5 ps
(``scan_in[3]``), port register skew 40.4 ps at SS, register clock slew 43.2 ps at TT, 85.74 mW at TT (the
releases record, section Release 2.0).

What does not change
~~~~~~~~~~~~~~~~~~~~

* The outline (239.76 x 159.84 um), the 278 pins with their layers, rectangles and order, and the M9 supply
  straps: the LEF view is the same file as release 1.1's (``make views-compare``), and ``make pins-check``
  compares every pin rectangle and the outline with the list written from release 1.1's database.
* The 16 SRAM macros and their places, the ports, the register map, the resets and their synchronizers.
* The LLRs, bit for bit: every bench run passes at 813.8 ps on the sources, the synthesized netlist and the final
  netlist.
* ``reg_clk`` at 5 ns and the north port's budgets.
* The scan interface: eight chains on the same ports, now 6,330 flip-flops (release 1.1: 5,819), shifted at 100 MHz.

What changes
~~~~~~~~~~~~

* ``core_clk``: 813.8 ps, with the same 27 ps setup and 10 ps hold uncertainty.
* The crossing and reset bound (``set_max_delay -ignore_clock_latency``): 800 ps instead of 900 ps.
* Cycle figures (PDCCH demodulator interface): re-estimation latency 13 cycles instead of 12, pass fill 11.0 cycles
  instead of 10.3, and one full CORESET every 3,489 cycles instead of 3,487. The load stays at 864 cycles.
* The views: every Liberty table, the netlist, the SPEF and the GDS are new. Time the parent again with all of them.

.. table:: Port budgets at 813.8 ps (PDCCH demodulator specification, section Speed grade 1228.8 MHz)

   ===================  ====================  ===========  ==================================================
   Ports                Outside               Inside       Rule inside the block
   ===================  ====================  ===========  ==================================================
   West, ``fft_*``      529.0 ps (65%)        257.8 ps     A flip-flop at each input, ``fft_ready`` from one
   East, ``dec_*``      366.2 ps (45%)        420.6 ps     Flip-flop outputs, ``dec_ready`` into one gate level
   North, ``reg_*``     2.0 ns (40% of 5 ns)  2.97 ns      Flip-flops at the register bridge
   ``scan_*``           325.5 ps (40%)
   ===================  ====================  ===========  ==================================================

Liberty arcs
~~~~~~~~~~~~

.. table:: Clock latency in the Liberty views, run r21 (rising edge, smallest input transition of the tables)

   ============  ======  ==========================  ==========================
   Clock         Corner  Release 2.0, min and max    Release 1.1, min and max
   ============  ======  ==========================  ==========================
   ``core_clk``  SS      235.2 and 348.0 ps          245.6 and 335.1 ps
   ``core_clk``  TT      178.3 and 262.6 ps          189.6 and 256.3 ps
   ``core_clk``  FF      146.2 and 213.9 ps          158.1 and 212.2 ps
   ``reg_clk``   SS      311.5 and 328.5 ps          298.8 and 316.0 ps
   ``reg_clk``   TT      226.3 and 237.8 ps          217.4 and 229.1 ps
   ``reg_clk``   FF      176.2 and 184.8 ps          169.8 and 178.4 ps
   ============  ======  ==========================  ==========================

.. list-table:: Port arcs in the Liberty views, run r21: the worst pin of each group, the worse of rise and fall at the first table point
   :header-rows: 1

   * - Ports
     - Arc
     - SS, release 2.0 (1.1)
     - FF, release 2.0 (1.1)
   * - ``fft_data``
     - setup, hold
     - -125.3, 242.5 ps (-110.9, 200.7)
     - -97.7, 152.5 ps (-94.6, 141.9)
   * - ``fft_valid``
     - setup, hold
     - -147.3, 193.2 ps (-98.3, 172.8)
     - -105.4, 131.5 ps (-76.6, 124.9)
   * - ``dec_ready``
     - setup, hold
     - 1.1, 187.5 ps (58.8, 157.6)
     - -25.0, 127.8 ps (2.2, 104.5)
   * - ``fft_ready``
     - clock to output
     - 452.5 ps (436.8)
     - 266.1 ps (260.0)
   * - ``dec_data``, ``dec_valid``
     - clock to output
     - 460.1 ps (441.0)
     - 272.0 ps (259.8)
   * - ``reg_req``
     - setup, hold
     - -10.4, 207.1 ps (27.0, 196.4)
     - -21.5, 127.1 ps (0.2, 121.2)
   * - ``reg_ack``, ``reg_rdata``
     - clock to output
     - 485.2 ps (461.4)
     - 262.3 ps (250.7)

The arcs are measured from an ideal edge at the clock pin, as in release 1.1 (section Clocks). Release 2.0's
figures were read from run r21's views by a scratch script; release 1.1's, in both tables, are those of ``make
views-summary RELEASE=1.1`` on run r32's rebuild of its database, which is byte for byte run r18's. The hold arcs at the west inputs grow by 10.6 ps at FF and
41.8 ps at SS: the grade's west capture registers are clocked later against the pin than release 1.1's.

Timing in the parent
~~~~~~~~~~~~~~~~~~~~

.. table:: Timing margins, release 2.0 (run r21, sign-off on extracted wires, 5% derates)

   ==============================  ==============================  ====================================
   Figure                          Functional mode                 Shift mode
   ==============================  ==============================  ====================================
   Setup slack at SS               +28.6 ps, an internal path      +737.5 ps
   Hold slack at SS                +20.9 ps                        +20.9 ps
   Hold slack at FF                +7.3 ps, the west input         +7.3 ps, the same path
                                   ``fft_data[60]`` into its
                                   capture register
   Port register skew at SS        37.2 ps (limit 40.7 ps)
   ==============================  ==============================  ====================================

Hold at FF keeps 1.3 ps more than the 6 ps left for timing inside the parent. The next hold paths at FF are the
scan inputs ``scan_in[5]`` and ``scan_in[4]`` (+8.0 and +8.4 ps). The port register skew is within 3.5 ps of its
limit, 5% of the period. As for release 1.1, time the parent flat at FF in both modes with the block's netlist and
SPEF, rather than rely on the Liberty views for hold.

Power, supply and threshold voltage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Power at TT (0.70 V, 25 C) over the bench's workload run, sign-off, run r21

   ==========================  ==================  ==================
   Figure                      Release 2.0         Release 1.1 (r18)
   ==========================  ==================  ==================
   Total                       85.6 mW             79.5 mW
   SRAMs                       55.4 mW             50.1 mW
   Clock tree                  5.8 mW              4.9 mW
   Registers                   11.0 mW             9.2 mW
   Other logic                 13.5 mW             15.3 mW
   Leakage                     2.15 mW             2.17 mW
   Mean rail current           122 mA              114 mA
   Static IR drop, VDD         0.77%, 5.38 mV      0.72%, 5.04 mV
   Static IR drop, VSS         1.09%, 7.66 mV      0.99%, 6.95 mV
   ==========================  ==================  ==================

The rail current is the total power over 0.70 V. The drop is static, with every supply point of the
specification's bump plan ideal; the worst point is under an SRAM of the south row. The grid is release 1.1's.

2.11% of the cells are SLVT (1,377 of 65,355; release 1.1: 5.52%), 7.1% RVT and 90.8% LVT. Leakage is about the
same as release 1.1's, since the grade has 9,847 fewer cells and fewer SLVT cells, but more flip-flops.

Hand-off views of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views RELEASE=2.0`` builds release 2.0's views from the grade's final database (run r27's layout) into
``build/pdcch/views_2.0``, with the same files and manifest as release 1.1 (section Hand-off views). The
functional SDC has ``core_clk`` at 813.8 ps and the 800 ps crossing bound. ``make views RELEASE=1.1`` still
builds release 1.1's views.

Power recovery (release 2.1)
----------------------------

Release 2.1 keeps release 2.0's function, ``core_clk`` of 813.8 ps, ports, outline, pins, M9 straps and SRAM
places, and gates the clock at three levels: each SRAM (its macro and its read register), each unit, and the whole
core while it holds no job (PDCCH demodulator specification, section Power recovery (release 2.1)). Its layout
is run r29, which passes sign-off in both configurations. The figures of this section are run r29's, and ``make
views`` builds its hand-off views into ``build/pdcch/views_2.1`` with the same files and manifest as release 2.0.

What stays the same at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No port moves by a cycle. ``make port-compare`` runs release 2.0's and release 2.1's RTL side by side on the same
inputs and compares every output port at every cycle after each domain's first reset, over the 11 runs of the
locked testbench and a testbench of the project's own that stalls the decoder on the last word of the last job
before idle and wakes the block after 600 idle cycles: 13 of 13 runs with no port differing. The register map,
the resets, the scan interface (eight chains; every gate is forced open by ``scan_en``) and the cycle figures of
release 2.0 (load 864 cycles, pass fill 11.0, latency 13, one CORESET every 3,489 cycles) are unchanged.

What stays on in idle
~~~~~~~~~~~~~~~~~~~~~

While the block holds no job, ``core_clk`` runs the tree down to the idle gate and the registers ahead of it: the
core side of the register crossing, the registers that the north port reaches (doorbell, job queue, status), the
wake-up logic and both reset synchronizers, 149 flip-flops on ``core_clk``. ``reg_clk`` and its 75 flip-flops run
as in release 2.0. Every unit and SRAM gate stays closed; the first doorbell opens the idle gate in the same cycle
in which release 2.0's sequencer would take the job.

Power
~~~~~

.. table:: Power at TT (0.70 V, 25 C), sign-off's figures, release 2.1 run r29 against release 2.0 run r21

   ==========================  ====================  ====================  ==================
   Figure                      Release 2.1 workload  Release 2.1 idle      Release 2.0
                                                                           workload
   ==========================  ====================  ====================  ==================
   Total                       35.8 mW               3.50 mW               85.6 mW
   Clock tree                  4.58 mW               0.62 mW               5.8 mW
   Registers                   7.32 mW               0.30 mW               11.0 mW
   Other logic                 12.58 mW              0.51 mW               13.5 mW
   Leakage                     2.15 mW               2.18 mW               2.15 mW
   SRAMs, for the IR analysis  43.3 mW (11.3 mW      2.06 mW               55.4 mW
                               and 2.0 mW added to
                               each)
   Static IR drop              0.93%, 6.49 mV        0.29%                 1.09%, 7.66 mV
   ==========================  ====================  ====================  ==================

The workload figure is ``workload_power_mw``, sign-off's power without the 32 mW that the workload configuration
adds to the SRAMs so that the IR analysis keeps release 2.0's supply condition. The idle figure is the register run
of the locked testbench from 230.0 to 6080.0 ns, in which the block holds no job; in idle the SRAMs draw only their
leakage.

One full CORESET per 0.5 ms slot keeps the block busy for 3,489 cycles, 2.84 us or 0.57% of the slot. Weighted by
that share, the slot average is about 0.0057 x 35.8 + 0.9943 x 3.50 = 3.68 mW for release 2.1, against about
0.0057 x 85.6 + 0.9943 x 67.8 = 67.9 mW for release 2.0, whose idle power over the same window is 67.8 mW (run r25, on
release 2.0's database rebuilt byte for byte). The weights take
the workload run's average power as the power of one busy CORESET.

Most of the saving is the SRAMs'. The kit's model of ``fakeram_256x64`` charges 1.345 pJ at each edge of its clock
pin, rising and falling, whether or not the macro is enabled, so the external gate saves that charge in every
cycle without an access. A compiled memory that stops its own clock while disabled would spend much less than this
model in those cycles without the external gate, so the saving on silicon depends on the memory chosen.
