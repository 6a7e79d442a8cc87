Design Review
=============

The plan of the reply processor, its architecture with the floorplan and clocking, was reviewed against the requirements and the specification's limits before any design work.
Concrete cases were worked through it in three passes: ordinary operation, then limits, errors and mode changes, and then the area, timing, clock and power budgets.
Every finding below is shown by its failing case.
The fix is part of the plan, and :doc:`specification`, :doc:`interface` and :doc:`implementation` state the result.
The last column names the testbench run (``+test=NAME``) or the layout run that covers the finding.
Findings R25 to R29 came from a second reading of the plan after the first routed layout. Each was run on the design as it then stood, and each held.
Findings R30 to R41 came from a reading of the ``clk_core`` spine plan (runs/clock_spines.rst) against the specification and the plan alone, before the spine layout was judged. Each was then checked on the spine layout and on the tree builder's layout of run 7, and the spines were not kept.
Findings R42 to R50 came from a reading of the release 1.1 plan for the clock tree, the scan order and the hold margins against the specification and :doc:`implementation` alone, after the first tree trials (runs/clock_tree_1_1.rst) and before the release layout was built.
Findings R51 to R59 came from a reading of the release 1.2 ECO plan (:doc:`eco`), with its RTL patch and sign-off configuration, against the requirements and the specification alone, after the first ECO trials on the release 1.1 database.
Findings R68 to R77 came from a reading of the release 1.4 change, its RTL patch and the new text of :doc:`specification` and :doc:`interface` (Accesses cut by a reset) against the requirements alone, with concrete reset timings worked at both core periods and in scan shift, after the failure was reproduced at 11.111 ns.
Findings R60 to R67 came from a reading of the plan of the 90 MHz speed grade (:doc:`implementation`, Speed grade srp90) against the requirements, the specification and the grade's limits alone, after the baseline run of the release flow at 11.111 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - An IDENT reply (F1 at sample 0, F2 at 406, SPI at 493) was decoded when its F2 arrived, so the SPI always read as absent. A second reply 58 samples later put its pulses on the first reply's code positions after that decode, so the garble went unflagged.
     - serious
     - A bracket is decoded once every descriptor up to F2 + 406 + ``TOL_T`` has been seen, and an entry retires only when no pending bracket can use it.
     - ``+test=acmatch``, IDENT with its SPI and two replies 2.9 us apart
   * - R2
     - An F1 must stay in the window until its bracket is decoded. Two overlapping Mode A/C replies held 26 entries before the second F2, and a reply over an extended squitter 34, so a window of 24 or 32 entries pushed the F1 out and lost the reply silently.
     - serious
     - ``MATCH_DEPTH`` is 48, above the bound of 41 derived in :doc:`implementation` (Matcher window depth), and every entry pushed out is counted in ``CNT_PUSHED``.
     - ``+test=acmatch``, two replies with SPIs and fruit, and dense fruit read through ``CNT_PUSHED``
   * - R3
     - Window membership was taken from a live "open" signal. A 112-bit reply ends 120 us after a preamble inside its window, when no window or the next roll-call's is open, so its parity was checked against the wrong address. A Mode A reply starting in the last 21 us of its window was judged against no window.
     - serious
     - Windows carry their open and close times in samples and are kept after they close, and a reply is judged by the time of its F1 or its preamble.
     - ``+test=windows``, a preamble in the last microsecond of a window followed by a window for another address, and a Mode A reply starting 20 samples before its window closes
   * - R4
     - Roll-calls 100 us apart with windows of 150 us overlap, and a single open window checked the first aircraft's reply against the second's address. A queue opened only at its head delayed a later window with a short start, and a window held by ``sched_ready`` low opened late by its wait.
     - serious
     - Each window entry opens at its own time and several can be open. Parity is checked against every Mode S window open at the preamble, and ``start`` counts from the first cycle in which the window is presented.
     - ``+test=windows``, two overlapping Mode S windows, and a window held behind a full table
   * - R5
     - With overlapping spans, a single low-confidence error at bit 50 was found in all 24 spans that hold it, taken as several solutions and never repaired. With fixed spans, errors at bits 22 and 25 lay in no one span and were never repaired.
     - serious
     - Each candidate set is tested once, anchored at its lowest low-confidence bit. One solution repairs, and a second, different one leaves the message flagged.
     - ``+test=modes``, one error, two errors across a 24-bit boundary, and two solutions for two open windows
   * - R6
     - C2 lies 87 samples after F1 and the SPI 87 after F2, so C2 and SPI are 406 apart with equal amplitude. Every IDENT reply with C2 set gave a false target 4.35 us farther out.
     - serious
     - A descriptor at the SPI position of a bracket in the ring is never taken as an F2.
     - ``+test=acmatch``, code 0020 with IDENT
   * - R7
     - At 1,000 to 2,000 squitters a second the Mode S decoder is busy 12 to 24% of the time, and a DF17 30 us ahead of a wanted reply held it until the reply was lost.
     - serious
     - Preambles are accepted only inside a Mode S window, the correlator keeps running during a message, and a preamble stronger by half restarts the decoder.
     - ``+test=modes``, a squitter outside every window 30 us ahead of a windowed reply, and a stronger preamble during a message
   * - R8
     - An ADC reset alone cleared the FIFO write pointer from 13 (Gray 1011) to 0, three bits at once, and the core read up to 13 stale or overwritten entries. A core reset alone was the mirror case.
     - serious
     - The pointers and their synchronizers are cleared when either side is reset, and the core restarts its signal path when samples resume.
     - ``+test=reset_adc`` and ``+test=reset_core``, each reset alone in mid-traffic
   * - R9
     - With request and acknowledge of a toggle handshake both at 1, a core reset cleared the acknowledge, so a later write completed on the APB side with no effect, or the core repeated the last access after its release. An APB reset alone made a phantom access.
     - serious
     - The handshake is four-phase on levels, both ends are cleared on either reset, and an access during a core reset ends with ``apb_pslverr`` in 3 ``clk_apb`` cycles.
     - ``+test=reset_core`` and ``+test=reset_apb``, each reset during an access and an access in the first cycle after it
   * - R10
     - With the report queue full and ``rpt_ready`` low, stalling the Mode S decoder stalled the front end. The sample FIFO overflowed within eight samples and sample time fell behind, so later windows opened late.
     - serious
     - The sample path never waits. A Mode S report that cannot be taken is dropped and counted, and the matcher waits behind the pulse list.
     - ``+test=backpressure``, ``rpt_ready`` held low past 256 words during Mode S traffic
   * - R11
     - In all three SRAM LEFs the ``vccd1`` ring is closed off by the ``vssd1`` ring and by met3 and met4 obstructions, so a grid of met1 rails and met4 straps left all eight macros unpowered.
     - serious
     - The met4 sides of both rings of every SRAM are block supply pins, fed by the chip's met5, with the IR feed points at the assumed crossings.
     - grid and macro check of sign-off on the first floorplan and on every later layout, the supplies section of the floorplan check in CI, and the routed supply and IR checks (``make check-supplies``, ``make ir-routed``)
   * - R12
     - At the slow corner even ``buf_16`` gives about 0.046 ns into a 6.9 fF SRAM address pin, so about 170 pins could never meet their 0.04 ns limit, and the flow's repair stopped on them.
     - serious
     - The pins are listed with that reason as macro pins in the sign-off configuration and held to the SDC's data limit, which the drivers meet. Timing at them is an estimate.
     - placed timing at the slow corner, with the slew at the SRAM pins, and the electrical check of sign-off at the first full run
   * - R13
     - APB read data ran from core flops straight to ``apb_prdata``, where the crossing bound of 13.333 ns less the 18 ns output budget leaves -4.7 ns.
     - serious
     - Address, control and write data are registered in ``clk_apb`` at the setup phase, and read data is registered in ``clk_apb`` before the port.
     - placed timing at the slow corner in both modes, on the APB port paths
   * - R14
     - Drops counted in ``clk_adc`` had no way into the core, so the dropped-sample figure read 0.
     - minor
     - The drop count crosses as a Gray-coded counter.
     - ``+test=overload``
   * - R15
     - Samples at the first two edges after ``rst_adc_n`` rose were lost uncounted.
     - minor
     - The specification states which edge gives the first captured sample.
     - ``+test=reset_adc``
   * - R16
     - An APB setup phase in the first cycle after ``rst_apb_n`` rose was missed, and the bus hung.
     - minor
     - The slave acts in the access phase, and ``apb_pready`` comes from a flop.
     - ``+test=reset_apb``
   * - R17
     - An APB write and a front-end lookup of one angle bin in the same cycle gave an undefined angle.
     - minor
     - The write waits one cycle, and the lookup returns the old angle.
     - ``+test=apb``, a directed collision, which the bench's model of the angle table's macro fails if the write reaches the macro in the cycle of the lookup
   * - R18
     - With a backlog in the pulse list, an F2 right behind its F1 found no candidate.
     - minor
     - The descriptor in the pick stage is compared as well.
     - ``+test=backpressure``, an F1 behind a backlog with no pulse before its F2
   * - R19
     - Scan shift wrote the macros at random and capture loaded unknown read data. Leaving test mode left one-sided resets.
     - minor
     - Chip selects are inactive during shift, the read capture takes a bypass in test mode, and test mode is left through a reset of all three domains.
     - scan shift simulation and four-state reset simulation
   * - R20
     - The stage budget took 0.9 ns for the scan flop where 1.3 ns is right, and left out the clock variation.
     - minor
     - The budget is restated as 10.45 ns less the clock variation.
     - placed timing at the slow corner
   * - R21
     - The limit ``cells = 74000`` lets sign-off accept up to 111,000 cells.
     - minor
     - None. It is a ceiling against a runaway netlist, and the project holds its own count to the planned size.
     - synthesis cell count in runs/
   * - R22
     - The 0.35 ns clock transition limit is not in the locked limits, so an SDC without it would pass.
     - minor
     - A project check holds the SDC as read to the derate and both transition limits in both modes.
     - grade check in CI
   * - R23
     - ``scan_out`` had no output delay in the functional mode, an unconstrained endpoint.
     - minor
     - The scan ports have budgets of 40% of their chain's clock period in both modes, in the limits.
     - early sign-off check in CI
   * - R24
     - The pulse list's upper read ports faced the die edge in a 30 um channel.
     - minor
     - The lower row is N and the upper row FS, so the read ports face the middle channel, and the pulse list sits 100 um below the top edge.
     - floorplan check in CI
   * - R25
     - An APB write reached the core and its synchronized request was loading a threshold register when ``rst_apb_n`` fell alone just before a ``clk_core`` edge. The handshake was cleared in both domains at once, so the load enable fell inside the setup window and some bits could load while others kept their old value. Sample FIFO pointers and the restart signal behaved alike on ``rst_adc_n``. Zero-delay simulation and ordinary setup and hold analysis do not show it.
     - serious
     - Each flop is cleared asynchronously only by its own domain's reset. Another domain's reset arrives as a level through a synchronizer, is held until seen and clears synchronously. A write is done whole or not at all.
     - reset domain check in CI (55 cross-domain clears before the fix), ``+test=reset_apb`` and ``+test=reset_core`` sweeps
   * - R26
     - ``rpt_ready`` held low for 0.6 s (12 million samples) stalled the matcher. Old windows stayed in the table, compared the wrong way round past 2^23 samples, blocked ``sched_ready`` and matched new replies after the time counter wrapped.
     - serious
     - After 2^22 samples of waiting behind its progress the matcher restarts. Pending brackets, undelivered descriptors and windows closed long before are discarded and counted.
     - ``make long-stall``
   * - R27
     - Reports of two or four words had no boundary mark, so a receiver that had taken part of a report before a core reset stayed out of step with every later report.
     - serious
     - Bit 63 of every word marks a report's first word. A Mode S report is four words, and a receiver drops a partial report at the next mark.
     - every bench run, ``+test=reset_core`` with a report cut by the reset
   * - R28
     - A window handed over while the ADC was in reset completed its handshake and was then discarded, although no port may accept a transfer while the logic behind it is in reset.
     - serious
     - ``sched_ready`` is low from the core's first sight of the ADC reset until the restart has ended. A window presented meanwhile waits, and its start counts from its acceptance.
     - ``+test=reset_adc``, windows during and in the first cycle after the reset
   * - R29
     - The SRAM read bypass used in scan capture was timed in neither mode, because the functional mode held ``test_mode`` at 0 and the shift mode held ``scan_en`` at 1.
     - serious
     - The functional mode holds only ``scan_en``, and ``test_mode`` is bounded as a static input with a written reason, so both multiplexer inputs are timed for setup and hold.
     - bypass timing check in CI, sign-off slack and crossings in ``func``
   * - R30
     - With the tree builder working below each tap and each gate separately, a free leaf of 20 flops sees the clock about 0.4 ns after the tap and a gate with 1,200 flops about 1.6 ns after it, so the branches of one group differ by 1.2 ns at ss and 0.46 ns at ff, and balancing the groups by their means hides this.
     - serious
     - Held: the spine layout had 2.97 ns of skew over all registers. The spines were not kept. The tree builder's trunk balances the gated branches against the free flops (0.55 ns in run 7).
     - runs/clock_spines.rst, sign-off clocks
   * - R31
     - A clock gate's clock pin sees the clock before its flops by the delay of its own subtree, up to 1.2 ns at ss for the largest gate, and an enable launched in another group carries the unshared clock path as well.
     - serious
     - The gate enables are timed by sign-off as gating checks in both modes, and they pass on the kept tree with the block's setup slack.
     - sign-off slack, gating items
   * - R32
     - The port registers sit in the matcher and report groups, behind their own gates or on free leaves, far from the groups' taps, and nothing holds them to the mean arrival that the port budgets count from.
     - serious
     - Held: the spine layout failed the port-register skew at 1.75 ns. The spines were not kept, and the kept tree has 0.18 ns.
     - runs/clock_spines.rst, sign-off clocks
   * - R33
     - A path between groups shares only the root buffer, so about 3.2 ns of its clock is unshared and costs about 0.52 ns through the derates, more where the groups' own spread is large.
     - moderate
     - Held: setup slack in ``func`` fell from +1.36 to +0.42 ns on the spine layout. The spines were not kept.
     - runs/clock_spines.rst
   * - R34
     - The delay cells are counted from a nominal step of 0.23 ns, where a chain of ``clkbuf_4`` takes 0.206 ns a stage, and they are balanced at ss alone, where their delay falls by a factor of 2.8 at ff against about 2.4 for the spine stages.
     - moderate
     - Held in part: the spine layout's group means ended 0.23 ns apart at ss. The spines were not kept.
     - runs/clock_spines.rst
   * - R35
     - Scan chains are stitched by location, so neighbouring flops of a chain sit on different clock branches, and every link whose capture flop sees the clock later than its launch flop needs hold padding in shift.
     - moderate
     - Held on the kept tree: of the 6,154 hold cells of run 7, 2,148 drive a scan input directly, and 2,551 of 8,255 in release 1.0. Fixed in release 1.1: the tree stage restitches the chains along the clock tree before any hold repair (:doc:`implementation`, Scan), and in run 12 one of the 1,212 hold cells drives a scan input.
     - ``make hold-cells`` and the routed scan shift in ``make signoff``, run 12
   * - R36
     - The front-end group holds the angle table and the pulse-list group both columns of the pulse list, so each group's farthest clock pins lie about 1.2 mm from its tap and its tree is as long as a spine.
     - moderate
     - Held. The spines were not kept.
     - runs/clock_spines.rst
   * - R37
     - A spine's repeaters are kept off the SRAMs, but not its wire: the pulse-list spine's down leg at x = 816 um crosses the upper right macro, whose met3 and met4 obstructions cover it, so the routed spine is much longer than planned.
     - moderate
     - Held. The spines were not kept.
     - runs/clock_spines.rst
   * - R38
     - A wide met3 trunk crossing a strap meets a via stack at every rail of the strap's net, and with the met3 tracks midway between rails its edge comes within 0.56 um of a via landing, under the 0.6 um double spacing.
     - moderate
     - The trunk report checks the spacing of every trunk shape to the straps and their via stacks, and trunk cells keep 2 um from every strap and out of the strap pairs. No trunk shape of the kept tree breaks the spacing to a supply shape. The spacing faults found lie between two trunk wires.
     - trunk report in ``make signoff``
   * - R39
     - The plan requires every clock pin of the root net to fall in a group but gives no failure when one does not, and a flop left in the top level would sit on the root net about 2.8 ns before the rest.
     - moderate
     - The spine script stopped with the count of such pins. The spines were not kept, so the rule no longer applies.
     - runs/clock_spines.rst
   * - R40
     - Six spine drivers and up to 40 delay cells need about 330 um of row beside the root, among the scheduler and APB port registers and about 160 top-edge pins.
     - minor
     - Not held: the spine layout had no overflow near the root, and its two tracks of overflow lay at the pulse list's middle channel. The spines were not kept.
     - runs/clock_spines.rst
   * - R41
     - If the ``clk_adc`` pin were on the top edge, its 400 flops would lie about 1,160 um below the root, and its tree would not be small and local.
     - minor
     - Not held: ``clk_adc`` is on the notch's inner edge beside the ADC data pins (:doc:`integration`, Notch and edges).
     - floorplan check in CI
   * - R42
     - The tree-stage slew guard at 0.25 ns covers the estimate's error at the 99th percentile (1.31 times), not its worst (1.55 times). A net below a matcher gate read at 0.24 ns passes it and extracts at 0.37 ns, over the 0.35 ns limit, and the ECO may no longer copy its buffer.
     - serious
     - The guard acts on the nets below a gate's single buffer, where the worst errors lie, with the tree's wires sized for 0.18 ns. In the trials every clock net then extracts below 0.332 ns at ss. A strongest buffer near its limit in the ECO is reported as a tree fault.
     - clock slew in sign-off's electrical check, release 1.1 run; runs/clock_tree_1_1.rst
   * - R43
     - Nothing in the plan mends the ``clk_core`` root net if the tree builder's first level lies far from the root, as in release 1.0, where the root net read 0.335 ns extracted and the ECO copied the root twice.
     - serious
     - The guard gives the root a repeater halfway along its net when the net's estimate is over the guard, and the root itself is never copied, moved or sized. In the release 1.1 layout the root drives the tree builder's first buffer 290 um away, below the guard, and the port drives that one root buffer.
     - tree stage log; one root buffer in the final netlist
   * - R44
     - Splits and buffers added after the tree builder has balanced the tree shift whole branches, as the ECO's copies did in release 1.0. The first trial of the guard (0.25 ns, every net) had 0.49 ns of spread against 0.42 ns without it, and a guard at 0.21 ns had 0.64 ns.
     - serious
     - The guard acts only on the nets below a gate's single buffer, so the latest branches, the matcher's, move and the rest do not. Its copy stands halfway to the loads it takes. The trials chose it by the routed spread.
     - clock trace in ``make signoff``; runs/clock_tree_1_1.rst
   * - R45
     - The plan lets the ECO size leaf drivers but says nothing of the port registers, whose clock a stronger leaf brings forward, and sign-off allows 0.5 ns from the mean.
     - moderate
     - The ECO still measures the 132 port registers against the mean after each repair and puts a delay cell ahead of those more than 0.3 ns early.
     - port_skew in sign-off's clocks check
   * - R46
     - The trunk repair is the only thing that keeps the trunk on its rule, and no trial shows that the gate spreading and the guard reduce the faults that enter it; copies near the matcher's gates add pins in the crowded area.
     - moderate
     - Held. Spreading the gates and more trunk padding did not bring the first routing pass to zero (runs/clock_tree_1_1.rst), and copies among the matcher's gates made the repair diverge. The repair stays, with spacing faults rerouted together with the trunk wire they face and each round's blockages removed after it, and the ECO goes on while a trunk net is off the rule. In run 12 the first pass left 15 nets, the repair 5 and the first ECO round none. The first-pass figure stays listed in ``signoff/pending``.
     - trunk report in ``make signoff``; ``signoff/pending``
   * - R47
     - The hold margins were measured on the release 1.0 netlist, whose clock paths split at three root buffers and whose ECO had moved branches by 0.4 ns. The errors of a layout with one root may differ, and the global-route margin equals its measured 99.9% figure with no headroom.
     - moderate
     - ``make hold-margins`` runs in ``make signoff`` on every release, and the release 1.1 figures are compared in :doc:`implementation` (Hold margins). Hold at both corners stays at least 0 in sign-off.
     - hold-margins in ``make signoff``, release 1.1 run
   * - R48
     - Ordering scan flops by the clock tree links flops of one leaf that lie far apart in the matcher, whose entries are interleaved, and adds scan wire where the trunk is crowded.
     - moderate
     - Held in part: the total link length rose from 213 to 272 mm on the release 1.0 tree, and 401 links exceed 100 um against 132. Shift timing stays closed in sign-off, and the restitched chains shift through the routed netlist.
     - scan shift of the routed netlist and shift slack in ``make signoff``
   * - R49
     - The plan explains the skew by eleven ECO repairs and 0.4 ns, where the implementation records fifteen repairs and 0.6 ns at the scheduler's window register.
     - minor
     - Held in part: the plan counted the first ECO round only. The final netlist of release 1.0 holds fourteen copies (the root twice, a first-level buffer and eleven buffers below matcher gates), and the trace gives the arrivals below each root copy; run 7 was rebuilt for comparison (runs/clock_skew_trace.rst).
     - runs/clock_skew_trace.rst
   * - R50
     - With one root, the clock pin capacitance, insertion delays and port register offsets that the chip's integration reads all change, though the plan says only the flow changes.
     - minor
     - The hand-off views are written again from the release 1.1 layout and checked against sign-off in ``make signoff``, and :doc:`integration` gives the new clock figures.
     - check-timing-model and check-abstract in ``make signoff``
   * - R51
     - The leaf rule checked only arrival and sink count. A leaf behind an entry clock gate of the FIFO arrives at the same time as an ungated one, and its gate is closed in every cycle with a drop: ``drop_gray[3]`` there never takes the eighth drop, so ``CNT_DROPPED`` stops at 7, and a synchronizer stage there makes the core count 65,535 for one drop.
     - serious
     - The stage searches only the leaves below the clock's root buffer and never passes a clock gate, and the plan now says so.
     - equivalence of the ECO netlist and the gate-level bench in the ECO's sign-off, ``+test=drop_stopped``
   * - R52
     - The ECO's targets (``cells_moved`` 0, ``cells_added`` at most 446) stood in the plan alone, so an ECO that moved a release cell or added 600 passed sign-off.
     - serious
     - The ECO's configuration holds them as goals, and records ``cells_resized``, ``cells_removed`` and ``nets_rerouted``.
     - goals of the ECO's sign-off
   * - R53
     - No test or model change was planned, so a stop of ``clk_core`` with 10 drops either failed a release run or was never run, and 65,535 drops, the wrap and each reset alone in mid-drop were never exercised.
     - serious
     - The ECO's bench patch adds ``+test=drop_stopped`` (20 samples with ``clk_core`` stopped, and each reset alone with 12 drops pending) to the sign-off bench, ``+test=drop_bound`` (65,535 and 65,541 drops) and a unit bench of ``srp_adc_if`` (12, 65,535 and 65,541 drops, each reset alone with 65,535 pending). Each fails on the release RTL. The reference model does not predict the sample counts, which the bench computes, so it needs no change.
     - ``+test=drop_stopped``, ``make eco-drop-bound``, ``make eco-adc-if-sim`` and their tests on the release RTL
   * - R54
     - The specification said 65,535 drops cover 3.3 ms at 20 MSPS, but 3.3 ms bring 65,992 drops, which wrap to 456.
     - minor
     - The specification now says a stop of up to 3.27 ms.
     - specification (Sample intake)
   * - R55
     - Most new gates connect only to other new cells, so the mean location of their placed neighbours is undefined, and a fallback to the origin lies in the notch.
     - minor
     - Held in part: the placement stage seeds in passes, and a cell with only new neighbours takes the mean of those seeded before it. The stage fails if a cell is left without a start, and every new cell landed within 63 um of its start.
     - eco_place.rpt of the ECO run
   * - R56
     - The repair named no mode, and a new chain link whose next flop sits on a later leaf can miss hold in shift. The two stages of a new synchronizer could take leaves 100 ps apart and get a hold buffer between them.
     - minor
     - The flow's constraints leave ``scan_en`` free in every stage, so shift links are repaired with the functional paths, and the second stage of a synchronizer takes its first stage's leaf where that leaf keeps its slew.
     - hold in both modes in the ECO's sign-off
   * - R57
     - No rule bounded the distance from a new flop to its leaf or checked the leaf's slew: in a trial, six new sinks 250 um from a leaf's driver took its slew to 0.48 ns at ss and 184 ps at tt, beyond the 150 ps limit.
     - serious
     - A leaf's nearest sink must lie within 100 um (300 um for a synchronizer flop), and a leaf keeps a new sink only while every sink stays below 0.20 ns in the placement estimate. The stage fails rather than widen its search.
     - clock slew in the ECO's sign-off
   * - R58
     - If ``placement`` or ``cells_added`` counted fill, the refill after the ECO would add hundreds of cells against the bound of 446.
     - minor
     - None needed: the frozen check of the ECO layout counted 27 removed cells and about 420 added with the fill placed again, so fill is not counted, and the plan says so.
     - frozen figures of the ECO's sign-off
   * - R59
     - The frozen exceptions name cells of one build, which a rebuild with other numbering would not match.
     - minor
     - ``make signoff`` compares them with the cells that the import of that build removed and added, and fails on a difference. A list without one removed gate must fail.
     - ``make check-eco-except test-check-eco-except``
   * - R60
     - A register pair at the mean clock arrival of 5.49 ns that shares only the first nanosecond of the tree loses 0.163 x 4.49 = 0.73 ns to variation and aging, and with the tree's 0.2 ns skew a stage has (11.111 - 0.333 - 1.3 - 0.73 - 0.2) / 1.113 = 7.68 ns, under six cells, where the plan counted six and the release built for seven.
     - serious
     - The budget now carries the clock's cost, and the grade's paths are judged on sign-off's extraction, unit by unit, with the worst register-to-register path of each unit recorded.
     - sign-off setup of the grade, ``runs/speed_grade_90.rst``
   * - R61
     - ``sched_valid`` reaches ``u_window.ready`` through logic, not a register beside its pin, and the baseline's +0.017 ns at the scheduler inputs came from a 1.24 ns hold cell and a capture clock 0.63 ns ahead of the mean arrival, not from the 1.5 ns that the plan allowed. The port rows also left out the early derate on the port register's capture clock.
     - serious
     - The port rows are budgeted from the timing reports, with the capture clock's derate, and the grade's setup repair aims 0.2 ns beyond zero, which took the scheduler inputs to +0.31 ns with the hold cell kept (trial E2).
     - sign-off setup of the grade, ``runs/speed_grade_90.rst``
   * - R62
     - The reset ports' bypass paths exist only with ``test_mode`` at 1, as ``test_mode``'s own do, yet they stay bound to one core period with no figure behind 11.111 ns.
     - serious
     - Held in part: the reset ports also reach the synchronizers' clear pins in functional operation, so they keep the crossing bound of one core period, which the baseline met with +1.68 ns.
     - sign-off setup of the grade, path group of the delay bounds
   * - R63
     - The floorplan derives the outline from the netlist's cell area, so a grade netlist 7.5% larger than release 1.2's would take the next height step (6.997 mm² against the limit of 6.83 mm²) and leave the copied pins off the edges.
     - serious
     - The grade takes the die and the notch from the pin table of release 1.2 and stops if its cells would need a larger die.
     - ``make srp90-check-pins`` (outline), ``floorplan.rpt`` of the grade
   * - R64
     - The 0.315 ns clock net target had no cause and no planned change: the root and gate nets are never sized, and the tree stage's guard of 0.24 ns allows 0.334 ns after routing.
     - minor
     - The target keeps a tenth of the limit for the chip's own extraction. The tree stage splits nets above (0.315 - 0.02) / 1.39 = 0.21 ns estimated, and the ECO sizes up buffers above 0.295 ns extracted.
     - ``make srp90-check-clock-slew``
   * - R65
     - The plan gave the new period as the cause for measuring hold margins again, but hold does not depend on the period, and the release layout's own errors already give 0.07 and 0.025 ns against the 0.06 and 0.015 ns in use.
     - minor
     - The cause is the grade's new netlist and placement, so its margins come from its own layout: 0.025, 0.05 and 0.015 ns at the tree, global-route and ECO stages on run 18, and 0.030, 0.055 and 0.015 ns on run 22.
     - ``make srp90-hold-margins``
   * - R66
     - The grade's constraints read the release's files, which used one 13.333 ns bound for crossings, resets and ``test_mode``, so they could not give crossings 11.111 ns and ``test_mode`` 13.333 ns, and a 50 ns wait supports any bound under 50 ns.
     - minor
     - Crossings and resets take the core period of the grade's file, and ``test_mode`` has its own line at 13.333 ns, the release's value, which the tester's wait covers in either grade.
     - sign-off's constraint checks of both grades
   * - R67
     - The plan left the ADC pins out of the pin check and named it two ways, and its reason that no pin on the notch edge can end the router at zero contradicted the clean sign-off of run 12.
     - minor
     - All 268 pins are checked, the ADC pins included. The router's own count, not sign-off's deck, ended at 39 in runs 12 to 15, and a trial of pin shapes shows why.
     - ``make srp90-check-pins``, ``make srp90-check-placed-pins``, ``runs/speed_grade_90.rst``
   * - R68
     - The bench's reset sweeps set ``rst_core_n`` 1 ns before each core edge of a write, and at 13.333 ns against the 40 ns ``clk_apb`` the two clocks keep one phase (three core periods to one APB period), so no APB edge ever fell between the acknowledge and the macros' edge. The sweep at 75 MHz therefore passed release 1.2's RTL, which loses the write at 11.111 ns.
     - serious
     - A reset sweep moves the phase of ``clk_core`` against ``clk_apb`` and puts the reset in every interval between edges of the two clocks across the access, at both periods, and a bench run puts it in the window that release 1.2 leaves open.
     - ``make reset-sweep`` at both periods, and ``+test=reset_window``, which fails on release 1.2's RTL at both periods (``make test-reset-window``)
   * - R69
     - With the angle-table write sent through the read wait, the read data of the write were loaded from the angle table at the end of the wait, so a write returned the last angle read, or unknown data after power-up, where release 1.2 returned 0.
     - minor
     - The read-data register takes the end of the read wait only for a read, and :doc:`interface` (APB) states read data 0 for a write.
     - the testbench's check of the read data of every angle-table write, which failed on the first draft of the patch with 1,103 lines
   * - R70
     - The first draft of the table of cut accesses keyed the core-reset rows on where the reset fell, so the row "before ``apb_pready``, ends with ``apb_pslverr``" also covered the interval in which a normal completion is possible, and the specification said that every access cut by a core reset ends with ``apb_pslverr``.
     - minor
     - The rows are keyed on what the APB port shows, and the specification names the completion that the APB side saw before the reset.
     - ``+test=reset_core``, whose sweeps hold a completed write to the new value and a cut one to the old or the new value
   * - R71
     - Each angle-table macro has its own registered write enable with an asynchronous reset. A core reset within the macros' setup and hold time at the edge where they register a write can clear one enable in time and not the other, so one byte of the bin is written. This is so in release 1.2 as well, and a simulation without timing cannot show it.
     - minor
     - Not changed in this ECO, which would have to merge the two enables into one flop without reset in both macro wrappers. :doc:`interface` (Accesses cut by a reset) states the outcome: such an access ends with ``apb_pslverr``, and software writes the bin again after a core reset cut a write to it.
     - none, listed as open
   * - R72
     - An access cut by ``rst_apb_n`` can still execute at the third ``clk_core`` edge after the fall, not the second, when the synchronizer's first flop misses the first edge. A master that did not see a short APB reset keeps its transfer, and the slave takes it again after the release, so a cut write can take effect twice.
     - minor
     - :doc:`interface` gives the third edge and the repeated access.
     - ``+test=reset_apb``, whose short APB resets at each core edge of a write, with the transfer kept, must end in one completion with the new value
   * - R73
     - The patch's comment counted the acknowledge of an angle-table write as three cycles after the execute cycle, where it rises at the fourth edge after the execute cycle began, against the first for a register.
     - minor
     - The comment gives no count, and :doc:`interface` counts from the end of the execute cycle.
     - none needed
   * - R74
     - The access time was not stated, and an angle-table write takes one ``clk_apb`` cycle more than in release 1.2: 7 or 8 cycles from the setup phase at 13.333 ns and 7 at 11.111 ns.
     - minor
     - :doc:`interface` (Access time) gives the cycles at both periods and the bounds of 10 at 13.333 ns and 8 at 11.111 ns.
     - ``+test=apb``, which fails any access of more than 9 ``clk_apb`` cycles and prints the longest. Its accesses have an idle cycle before them, so the access of 10 cycles, which follows the last ``apb_pready`` at once at a phase where the acknowledge falls at a ``clk_apb`` edge, is not run.
   * - R75
     - The new sentence of the specification said that no reset can undo a completed access, but a core reset returns every register to its reset value.
     - minor
     - The sentence names that exception.
     - none needed
   * - R76
     - Neither document said that the reset inputs clear their flops directly while ``test_mode`` is 1, so a reset that falls during scan shift or capture corrupts the chains.
     - minor
     - :doc:`interface` (Accesses cut by a reset) says that every reset must be held high through shift and capture. The change adds no flop, no clock gate and no scan term.
     - the shift through every chain of the routed ECO netlist in ``make eco2-eco-signoff``
   * - R77
     - An access that starts within two ``clk_apb`` cycles after a core reset can end with ``apb_pslverr``, according to the specification, but within three when the APB side's synchronizer resolves late.
     - minor
     - The specification gives three cycles.
     - none needed

