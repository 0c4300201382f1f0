Design review
=============

The plan of ``pdcch`` was reviewed before design work against the requirements alone. Concrete cases were worked
through it, its budgets were recomputed, and only faults that could be shown with a failing case were kept. The
findings are R1 to R9 (serious) and M1 to M6 (minor). A second review of the plan gave six more cases, S1 to S6.
The plan and the specification were fixed after each review, and the table gives the fix and the test or run that
covers each finding.

Testbench runs are those of ``tb/pdcch_tb.sv`` (``+test=NAME``). Model tests are those of
``model/tests/test_model.py``.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 48-RB, three-symbol CORESET with one DMRS generator advanced through all symbols gets 288 of its 432
       pilots wrong, because ``c_init`` contains the symbol number. Restarting the generator at each symbol would
       stretch the load far past 864 cycles.
     - Serious
     - One x2 state for each symbol and a shared x1, each jumped ahead by 1600 + 6 N_CRB bits before the load.
       The symbol of each beat selects its state.
     - Model Gold-sequence test against the definition of TS 38.211 clause
       5.2.1 (three symbols, non-zero N_CRB). Testbench
       runs basic and workload (load in 864 cycles).
   * - R2
     - The kit's simulation model of ``fakeram_256x64`` ORs each write into the old word and starts unknown. Pass
       2's write over estimate set A would still contain the least-squares values, and a second job's grid would
       be ORed with the first.
     - Serious
     - A project model that overwrites the word, used by all simulations. The design does not read a word that
       the current job has not written.
     - ``tb/models/fakeram_256x64.v``, named under ``[[macro]]`` in ``signoff/pdcch.toml``. Back-to-back jobs with
       different data in the testbench runs sizes and workload, on RTL and both netlists.
   * - R3
     - Pass n writes its last REG estimates up to 13 cycles after reading them, while pass n + 1 already reads the
       same single-port set. With ``LANES`` = 3 all CORESET shapes collide, and with ``LANES`` = 4 a wait of
       three cycles before pass 3 does. Pass 1 could also start before the last grid write.
     - Serious
     - Each pass starts only after the last write to the memories that it reads, at about 14 cycles of fill a
       pass.
     - Assertion of one access a cycle in ``sram_256x64``. Testbench run stalls (a stalled decoder delays pass
       3). The sign-off testbench runs the built ``LANES`` = 2, and ``tb/run_bench.sh --lanes 3`` and ``--lanes 4`` run it on copies with the other values.
   * - R4
     - With request and completion passed as toggles, a core reset alone makes the core replay the last access
       (a second doorbell), and a core reset in mid-access can raise ``reg_ack`` for a write that never happened.
     - Serious
     - A four-phase handshake of levels, idle low. The core acknowledges only out of reset, and the bridge
       requests only while the synchronized acknowledge is low.
     - Testbench runs core_reset_access, reg_reset and both_resets, and an access in the first cycle after each
       reset in core_reset and reg_reset.
   * - R5
     - For 6, 18, 30 or 42 RBs in one or three symbols, 9 N_REG is not a multiple of 4. With 6 RBs in one symbol
       the 54 LLR pairs fill 13.5 words, and the two pairs left over are lost or open the next job's first word.
     - Serious
     - The last word is padded with zero LLRs, a job always drains ceil(9 N_REG / 4) words, and the packer clears
       at each job.
     - Model padding test. Testbench run sizes (6 x 1 and 42 x 3 back to back).
   * - R6
     - The next load starts while pass 3's last groups are still in the pipeline and the previous LLR set still
       drains. With one shadow and one active register set, those groups would be scaled by the next job's noise
       factor and the drain would carry the next job's tag.
     - Serious
     - The shadow is copied at load start, noise factor and threshold travel with each pass, tag and word count
       stay with each LLR set, a doorbell is refused while a job is queued, and ``STATUS`` shows when the shadow
       is free.
     - Testbench runs sizes and workload (back-to-back jobs with different size, threshold, noise factor and
       tag) and regs (a job programmed while another runs).
   * - R7
     - With a synchronous reset, ``fft_ready`` stays high at the first edge after ``core_rst_n`` falls, so the FFT
       buffer retires a beat that the block drops. ``dec_valid`` and ``reg_ack`` behave alike.
     - Serious
     - First fixed by gating the three outputs with the asynchronously asserted reset, which S4 showed to be
       unsafe. Replaced by the fix of S4.
     - Testbench runs core_reset, reg_reset and both_resets.
   * - R8
     - The kit's Liberty charges 1.345 pJ a clock edge, 3.1 mW a macro at 1105.92 MHz, so the rails carry about
       110 mA rather than 80 mA. ``power.macro_mw`` would add 2.0 mW a macro on top, and one feed point a bump on
       a 50 um grid would read about 3% or more.
     - Serious
     - No ``macro_mw``, a goal that the macros' power is at least 32 mW, each bump fed as the points under its
       16 um pad, and M8 and M9 straps sized for the real current.
     - Run r04: ``[power]`` has no ``macro_mw``, the IR analysis is fed at the points under each 16 um pad;
       the power and IR checks passed (0.77% and 0.99% drop) and the goal ``macro_power_mw`` read 50.0 mW.
   * - R9
     - The platform's dont-use list misses CKINVDCx5p33, CKINVDCx6p67, CKINVDCx9p33 and the ICG*p*DC cells, and
       the SLVT four-input AOI and OAI cells sit on the slowest paths. After the kit update each swap costs about
       5 ps on top of about 17 ps of capacitance rise.
     - Serious
     - All fractional-drive cells on the dont-use list of the frozen flow, and a freeze report of the SLVT
       four-input AOI and OAI cells on paths within 45 ps of failing.
     - The dont-use list ``flow/dont_use.txt`` (generated by ``flow/dont_use.tcl``) and the banned-cell count
       of the frozen netlist (0 in run r04). The freeze report (``make report-checks``, ``slvt_aoi_oai``) on the
       r04 database lists 10 SLVT ``AOI22x1`` cells on setup paths within 45 ps of failing, the closest at
       22.3 ps.
   * - M1
     - A wide multiply by the noise factor took one of the 13 stages of the re-estimation loop.
     - Minor
     - Decisions from the signs and confidence from the magnitudes of the antenna sum, against a threshold in
       antenna-sum units that the job computes once to match the LLR test. Scaling feeds only the LLR output,
       and the loop takes 12 edges.
     - Model test of threshold equivalence over all t, NOISE and THRESHOLD. Latency assertion in the RTL and the
       unit bench ``tests/unit/pdcch_reest_latency_tb.sv`` (at most 13 cycles).
   * - M2
     - The read registers and about three hold buffers a macro input (50 ps of hold at every corner) were placed
       in the 12 um channels, which are blocked because rows under 14 um get no taps.
     - Minor
     - Both sit at the channel mouths, and the buffers count in the cell estimate.
     - Placed run in ``runs/``: timing at the macro pins and the cell count.
   * - M3
     - With L = 6 and three symbols, the last subcarriers of one symbol lay between the last pilot of that symbol
       and the first pilot of the next, so interpolation mixed two symbols.
     - Minor
     - Interpolation stays inside one symbol of one bundle and extrapolates from the two nearest pilots at its
       edges.
     - Model test of the interpolation edge weights. Testbench run basic (L = 6, three symbols).
   * - M4
     - The west port has no start marker, so after a reset or an aborted job the rest of the old CORESET would
       head the next job.
     - Minor
     - After a reset or abort, beats are dropped until ``fft_index`` is 0.
     - Testbench run core_reset (core reset in mid-load, then a new job).
   * - M5
     - 6 RBs in one symbol with L = 6 and R = 2 gives C = 1/2, so the bundle map is not a permutation.
     - Minor
     - The doorbell is refused when N_REG is not a multiple of L times R.
     - Testbench run regs (refused doorbell). Model test of the interleaver permutation.
   * - M6
     - A candidate's elements are mapped frequency first across its REGs (TS 38.211 clause 7.3.2.5), while the
       block emits bundle by bundle. A decoder that expects the clause's order reads scrambled LLRs.
     - Minor
     - The interface states the block's order and that the decoder reorders.
     - The interface description (section LLR order). Each testbench run that compares east words with the
       model checks the block's order.
   * - S1
     - In a CORESET with gaps in frequency the pilots after a gap use the wrong sequence bits, because the DMRS
       sequence is indexed by common resource block and the settings had no record of the absent six-RB groups.
     - Serious
     - A ``GROUPS`` bitmap in the job settings. The generator jumps 36 bits for each absent group, prepared
       ahead so that the load keeps its rate.
     - Model Gold-sequence test with gaps. Testbench run gaps.
   * - S2
     - A doorbell pending across a core reset starts a job with default settings, which passed the only check
       (N_RB = 0 was allowed). A reset between two setting writes leaves a job with half default settings.
     - Serious
     - A ``RESET_SEEN`` status flag, set by the core reset, refuses all doorbells until the host clears it.
       Bit 0 of ``GROUPS`` must be set and at most 8 groups may be.
     - Testbench runs core_reset_access, core_reset and regs.
   * - S3
     - After a core reset the jobs can stay one CORESET behind the FFT buffer, when a beat with index 0 was still
       waiting there across the reset.
     - Serious
     - The interface requires the FFT buffer to discard its queued PDCCH beats while ``core_rst_n`` is asserted.
       The testbench's FFT buffer model does so.
     - Testbench run core_reset (resets before and after beat 0 is accepted).
   * - S4
     - Gating ``fft_ready`` and ``dec_valid`` with the asynchronously asserted reset (the fix of R7) changed them
       inside the neighbours' setup windows.
     - Serious
     - Reset assertion is synchronized too (``reset_sync``, three stages). The port handshake flip-flops clear
       one edge before the logic behind them, and no output is gated asynchronously.
     - Testbench runs core_reset, reg_reset and both_resets (ports low after the third edge). The ports are
       plain flip-flop outputs timed by the SDC in the timing checks.
   * - S5
     - A closed lane clock gate kept the synchronous reset from the lane's flip-flops.
     - Serious
     - The lane clock enables are forced on while the core logic reset is asserted, and ``core_rst_n`` must stay
       low for at least 32 core cycles.
     - Testbench runs both_resets (from a random start) and core_reset (reset in mid-pass). The gate-level runs
       of ``signoff`` from random starts.
   * - S6
     - A reset of one domain changed crossing data that the other domain was about to sample.
     - Serious
     - The crossing's address, write data and read data holding registers have no reset and change only for a
       new access. ``core_rst_n`` stays low for at least 20 ns (4 ``reg_clk`` periods), and the bridge drops its
       request on the acknowledge.
     - Testbench runs core_reset_access and reg_reset.

Findings after release 1.0
--------------------------

.. list-table:: Findings after release 1.0
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A register reset comes while an access is in flight, the core completes the crossing at one of the first
       two ``reg_clk`` edges of the reset, and the host has already lowered ``reg_req``. ``reg_ack`` then rises
       for one ``reg_clk`` cycle after ``reg_req`` is low (11 of the 20 cut writes of the reg_reset run), which
       breaks the interface's rule that it rises only while ``reg_req`` is high, once for each access. The
       testbench's handshake check was off during and just after a register reset, so it only counted the pulse.
     - Serious
     - The bridge sets ``reg_ack`` only on a completed crossing while ``reg_req`` is high, in the same flip-flop
       (``eco/ack_rtl.patch``), built into release 1.1 by a functional ECO on the kit-update ECO's database.
     - The patched testbench (``eco/ack_tb.patch``) checks at every ``reg_clk`` edge, in reset too, that
       ``reg_ack`` rises only where ``reg_req`` was high and once for each request, and adds a directed case of
       36 accesses whose acknowledge crosses into a register reset with ``reg_req`` lowered in each quarter of a
       ``reg_clk`` cycle. Run reg_reset fails on release 1.0's RTL and passes on the patched RTL, its
       synthesized netlist and the functional ECO's netlist (fault entries of ``signoff/pdcch_ack_eco.toml``
       for release 1.0's RTL and netlist). After the release commit, run regs adds accesses whose request
       stays high up to 16 ``reg_clk`` cycles after ``reg_ack``, so that a second rise for one request can be
       seen.

Findings of the speed grade
---------------------------

The plan of release 2.0 (specification, section Speed grade 1228.8 MHz) was reviewed in the same way against the
requirements alone. Its budgets were recomputed and found right, and no fault was shown in the crossing bound, the
north port, scan shift or hold. The review gave four findings, G1 to G3 serious and G4 minor.

.. list-table:: Findings of the speed grade
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan counted on SLVT as if the worst paths were all LVT. Release 1.1 had already spent its 5.5% of
       SLVT on those paths, so only their LVT part can gain. With 70% of an 864.3 ps path in cells and SLVT 17%
       faster, the gain is 102.9 ps on an all-LVT path but 77.1 ps with a quarter of its cell delay on SLVT and
       51.4 ps with half, against the 77.5 ps needed.
     - Serious
     - Before the first implementation, the threshold-voltage mix of the failing cones is reported on release
       1.1's routed database, and each cone is timed at SS with every cell on SLVT and resized. A cone that then
       does not gain 77.5 ps plus release 1.x's placed-to-routed loss gets an RTL change in the grade's patch.
       The lane's product and the multiply by ``RECIP(n)`` got one, and every other cone is closed by SLVT and
       sizing.
     - Run r19: the SLVT share of each failing cone and its timing at SS as built, fully swapped and resized.
   * - G2
     - Both worst paths lie on the re-estimation loop: ``recip9`` to ``part10`` (edges 10 and 11) and
       ``factor`` to ``upper4`` (edges 4 and 5). A stage added to each makes the loop 14 edges against the
       specification's 13.
     - Serious
     - The loop's one spare edge goes to the multiply by ``RECIP(n)``. The lane's product is relieved inside its
       own edges by keeping it in carry-save form at edge 4 and resolving the carries at edge 5. Merging
       decision and remodulation (edges 7 and 8) was ruled out, because the decision stage alone fails by
       38.1 ps at 813.8 ps (run r19). The loop takes 13 edges.
     - ``make latency`` on the grade's sources (unit bench ``pdcch_reest_latency``, ``FIGURE reest_latency 13``)
       and the RTL's latency assertion with ``LOOP_EDGES`` = 13 in the grade's copy.
   * - G3
     - The plan added a stage only where placed timing was more than 41 ps short, so a placed WNS of -35 ps went
       on to routing. Placed timing has no clock-tree skew, no OCV on the clock paths and no routing detours, so
       the miss would show only after a full route.
     - Serious
     - The implementation goes past placement only with WNS at SS of at least +4.4 ps, release 1.x's largest
       placed-to-routed loss of a cone (run r19).
     - ``make grade-place-gate``, which stops the grade's flow after placement below +4.4 ps and was seen to fail
       on a report with -3.2 ps. Run r20 gives placed and routed timing side by side: +16.5 ps placed, +11.2 ps
       routed at SS.
   * - G4
     - At the higher clock the rail current rises about 11% (a macro from 3.1 to 3.4 mW), and a change of the
       M9 straps would change the block's supply pins and break the drop-in. No figure fails. Release 1.1
       measured 0.99% (6.9 mV) on the worse rail (run r16), so about 7.7 mV is expected against the 21 mV
       allowed.
     - Minor
     - The M9 straps stay as in release 1.1. A change of the grid, if one is needed, is made on M8 and the via
       stacks.
     - ``ir`` in the grade's sign-off, and ``make pins-check`` against release 1.1's pins
       (``scripts/pins/pins_release_1.1.txt``).

Run r19 covers G1, and the unit bench gives 13 cycles on the grade's sources, which covers G2. Run r20 covers G3,
and run r21 adds the final database: +22.0 ps at SS after routing, +28.6 ps at sign-off. Run r21 covers G4: the
grade's sign-off measured 7.66 mV (1.09%) on VSS, the worse rail, against the 7.7 mV expected and 21 mV allowed,
with release 1.1's grid, and its final database passes the pin check with 278 pins and the outline as in release
1.1; the SRAMs drew 55.4 mW (3.5 mW a macro).

Findings of the power recovery
------------------------------

The plan of release 2.1 (specification, section Power recovery (release 2.1)) was reviewed in the same way against
the requirements alone. Its access shares, its estimate of the SRAMs' clock charge and of the workload power, and
the IR condition were recomputed and found right, and no fault was shown in resets, scan shift, register accesses
while idle or the preparation of a queued job. The review gave six findings, P1 to P3 serious and P4 to P6 minor.

``bench`` and ``gatesim`` are the locked testbench under sign-off on the RTL and on the netlists. ``make
port-compare`` runs release 2.0's and release 2.1's RTL side by side on the same inputs and compares every output
port at every cycle, over every run of the locked testbench and the idle-stall testbench
``tests/power/pdcch_idle_stall_tb.sv``. ``make gate-shares`` checks the edges that each gate passes in the workload
run and in the idle window against ``tests/power/gate_edges.ref``.

.. list-table:: Findings of the power recovery
   :header-rows: 1
   :widths: 5 30 8 29 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The plan gated each SRAM's clock to its access cycles and left the read data register on that clock. The
       register captures at the edge after a read, where the macro's gate is closed, so it would load only at
       the bank's next access. In pass 1 at ``LANES`` = 2, grid bank 0 is read at edges 0 and 4, so each lane
       would get the element eight positions before the one it expects.
     - Serious
     - The read register has a gate of its own in ``sram_256x64``, opened by the read-issued flag, which runs on
       the wrapper's clock. The macro's gate stays open in exactly the access cycles. Widened to the capture edge,
       it would raise the share of cycles in which the macros are clocked from 18.4% to about 28.8% by the
       review's estimate.
     - ``bench`` and ``gatesim``, which compare every LLR word. The planted fault
       ``read_register_on_macro_gate`` of the sign-off configurations clocks the read register from the macro's
       gate and must fail ``bench``. ``make gate-shares``: each read gate passes one edge for each read of its
       macro.
   * - P2
     - The plan opened each unit's gate from the load or pass state, which ends before the unit's pipeline has
       emptied. The packer's gate would close about 10 edges early, and words 321 to 323 of a full CORESET would
       never be written. The re-estimator writes its last estimate 12 edges after a pass's last grid read, and
       the pilot estimator writes after the last west beat.
     - Serious
     - Each unit's gate is enabled from the valid bits that travel with its own data: the packer's from its
       marks, groups and word writes, the re-estimator's from its marks and stage valid bits up to the estimate
       write, and the pilot estimator's from its pilot and estimate writes.
     - ``bench`` and ``gatesim``, which compare every LLR word of every job. ``make port-compare``. ``make
       gate-shares`` for the edges of each unit gate.
   * - P3
     - The drain's gate could close while the east port still held a word. The job's last word was then never
       presented, or, where the gates closed while ``dec_valid`` was high and the decoder stalled, it could be
       taken again at every edge.
     - Serious
     - The drain's gate, and through it the idle gate's notion of draining, stay open while an LLR set holds
       words, a read is in flight, the queue holds a word or ``dec_valid`` is high, and until the bank under the
       flight pipeline has settled, plus one edge.
     - The idle-stall testbench, which holds the last word of a full CORESET and of a padded job for 256 cycles
       with ``dec_ready`` low and nothing else in flight and checks that each is held and taken once, run under
       ``make port-compare``. Testbench run stalls.
   * - P4
     - With the idle gate enabled from a register that the doorbell sets, the first gated edge after a doorbell
       comes one edge after the one at which the sequencer takes the job, and ``fft_ready`` rises one cycle later
       than in release 2.0.
     - Minor
     - The idle enable is one stage of logic from the doorbell register ``job_queued``, which stays on
       ``core_clk`` with the register file.
     - ``make port-compare``, which compares ``fft_ready`` at every cycle, the idle-stall testbench's wake-up
       after 600 idle cycles included. ``make gate-shares``: no gate passes an edge in the idle window.
   * - P5
     - The plan clocked the west inputs' capture registers ahead of the idle gate to keep their hold. The port
       budgets count from the mean clock arrival, and the idle gate delays the capture registers and the mean
       together. Ahead of the gate, the capture registers would be early by the gate's delay, against a port
       skew window of 40.7 ps.
     - Minor
     - The remedy is dropped, and the capture registers stay behind the gates like the registers around the
       mean. Release 2.0's one-level-early clock of these registers is dropped as well, since behind the gates it
       put them about 100 ps ahead of the mean. Their skew to the mean is checked against the 40.7 ps limit and
       their hold at FF against the 6 ps kept for a parent.
     - Sign-off's port register skew and hold at FF in both modes.
   * - P6
     - The plan held clock slew to 60 ps at TT only, while the 16 SRAM gates drive clock pins 24 to 42 um down
       their channels.
     - Minor
     - The tree is held to 60 ps at SS, where the repair stage buffers every clock input above it, and the
       project's clock-tree report reads every pin of the tree, the gates included, at SS, TT and FF in both
       modes against 60 ps.
     - The clock-tree report of ``make lp-checks`` at SS, TT and FF in both modes. Sign-off's hold at FF.

On the RTL, ``make port-compare`` passes 12 of 12 runs (the 11 of the locked testbench and the idle-stall
testbench) with no port differing, and ``make gate-shares`` finds every gate closed in the idle window and the macro
gates open in 17.0% of the workload run's cycles on average (3.84% to 32.13% by bank). The planted fault
``read_register_on_macro_gate`` failed ``bench`` under sign-off's ``faults`` check (2 of 2 faults caught). These
cover P1 to P4 on the RTL. On the first layout, run r24, the clock-tree report put the 96 capture registers of
``fft_data`` at -3.9 to +12.6 ps from the tree's mean at SS and -2.2 to +8.5 ps at FF, and sign-off's port register
skew was 38.6 ps against 40.7 ps (P5); but that run failed P6's clock report (87.0 ps at SS on the repair's own
buffers, 64.1 ps on register clock pins) and sign-off's slew at TT (60.449 ps), and the west inputs' setup at SS
(-9.2 ps). P5 and P6 stay open until a layout passes.

Status of the covering tests
----------------------------

At commit 404c7c1 with ``LANES = 2``, these covering tests were run and passed: all 11 testbench runs under
``signoff run --only bench``, the model self-tests (42), the unit benches including the latency bench (12 cycles),
``tb/run_bench.sh --lanes 3`` and ``--lanes 4`` (run at ``LANES`` 4 before the change of the default), and the
coverage and mutant checks. The one-access assertion of ``sram_256x64`` did not fire in any of them. The physical
runs cover M2 only as far as placement (run r02). The first full layout pass with the frozen RTL (run r04,
commit ffaf1be) covers R8 and the freeze report of R9; its sign-off run passed every check but the slew limit
at SS.
