Front-end state at a core reset (release 1.5)
=============================================

A core reset alone left the front end's smoothing history and noise floors as they were, so the reports after it could carry samples from before the reset and the old floors.
This record gives the cause, the test, the ECO of the 75 MHz block, the grade's rebuild from the new RTL, which failed its trunk report, the same ECO on the grade's release 1.4 layout, which replaced that rebuild, and the figures of the release runs.

Cause
-----

In ``srp_frontend`` each channel's history (``last1``, ``last2``) and floor (``level``) have no reset.
Their clears and the enables of their clock gates took only ``restart``, which is the ADC side's restart and follows ``rst_adc_n`` alone, so a core reset reached neither.
After a core reset with signal at the ADC port:

* the first smoothed values used the two samples taken before the reset as ``x[n-1]`` and ``x[n-2]``, so a level of 2,000 followed by zeros gave a pulse of 1,500 at time 0, and a Mode A reply whose F1 came first lost its F1 and paired its C2 with its SPI;
* the amplitudes, angles and side-lobe flags after the reset were offset by the old floors until these had settled;
* a reset between the Σ and the Δ cycle of one sample left Δ's history one sample ahead of Σ's, which moved Δ's floor and the angle bin of the next pulse.

Release 1.4's RTL fails all three at both core periods.

Test
----

``+test=reset_frontend`` (:doc:`../doc/verification`, Front-end reset) runs the three cases.
``make test-reset-frontend`` runs it on release 1.4's RTL, where it ends with 33 errors at each period, among them:

.. code-block:: text

   13.333 ns and 11.111 ns
   BENCH FAIL history trial 0: no report, expected Mode A F1 0 amplitude 1375 angle 15857 flags 0100 code 1471 SPI
   BENCH FAIL history trial 0: report Mode A F1 87 amplitude 1375 angle 15857 flags 0100 code 5003 without a reply
   BENCH FAIL floors trial 0: report Mode A F1 8 amplitude 706 angle 18136 flags 0101 code 5724, expected Mode A F1 8 amplitude 849 angle 20203 flags 0101 code 5724
   13.333 ns
   BENCH FAIL slots core cycle 8: report Mode A F1 8 amplitude 3129 angle -3488 flags 0100 code 0000, expected Mode A F1 8 amplitude 3129 angle -3435 flags 0100 code 0000
   11.111 ns
   BENCH FAIL slots core cycle 9: report Mode A F1 9 amplitude 3129 angle -3488 flags 0100 code 0000, expected Mode A F1 9 amplitude 3129 angle -3435 flags 0100 code 0000

Angle -3488 is bin 104 and -3435 is bin 105, so the slot cases show the Δ value of 641 in place of 644.
On release 1.5's RTL the run passes at both periods, 295 checks at 13.333 ns and 323 at 11.111 ns, in about 6 s each.
The run was built once with Verilator as well, before its messages were renamed, and gave the same outcome on both RTLs.

ECO of the 75 MHz block
-----------------------

The first import (run 29) rebuilt the 126 changed end points from the patched netlist's gates, 233 cells.
It stopped twice on faults of the ECO scripts, which had not met a cell with two outputs before: ``eco/cones.py`` declared only the first output of a full adder that it took, and ``eco/import.tcl`` visited a net that the removal of a full adder had already deleted.
With both mended, the repair ended at -1.579 ns of setup at ss on ``u_frontend.g_channel[1].level[14]``, because the patched netlist's floor update is a ripple of six ``fa_2`` carries, 0.8 to 0.9 ns each, which the repair may only size:

.. code-block:: text

   eco import: 233 cells added, 247 removed, 126 pins reconnected
   slow setup -1.579 ns tns -15.943 ns hold 0.287 ns tns 0.000 ns

Every changed end point computes its release value gated by the core reset, so ``eco/cones.py --decompose`` keeps the release cone and puts one gate before the end point (:doc:`../doc/eco`, Release 1.5 ECO).
The second import (run 30) added 126 cells and removed none, and the repair met timing in its second round:

.. code-block:: text

   end points kept behind one gate 126
     u_frontend.g_channel[0].last1[0]/D = release and u_frontend.u_ratio.lookup_en/RESET_B
   eco import: 126 cells added, 0 removed, 126 pins reconnected
   eco place: 126 cells placed, at most 9.83 um from their start location
   eco route: 221 nets routed again
   slow setup 0.618 ns tns 0.000 ns hold 0.287 ns tns 0.000 ns
   fast setup 4.342 ns tns 0.000 ns hold 0.043 ns tns 0.000 ns

The first new cell names matched their net names, which the netlist reader of sign-off refused (``Cannot add cell ... because a signal with the same name was already created``), so the gates' output nets are named ``eco3_gated_``.

Release 1.4's layout was rebuilt from release 1.2's by ``make eco2`` on this machine, and its DEF sum became the reference of ``make release-1-4-def``.
Sign-off's slack check on that rebuild (``--only slack``) gave +1.1141 ns of setup and +0.062167 ns of hold, run 28's figures, so the rebuild is taken as run 28's layout.

Grade built again from the new RTL (runs 31 to 33)
--------------------------------------------------

The grade built again from release 1.5's RTL (run 31, at the flow of commit 9777b0b) fails its trunk report.
Its tree has a path depth of 11 to 16 and 4.11 to 4.38 ns of latency at the tree builder's estimate, as in run 27, but the router's first pass left 49 trunk nets off the wide rule, where runs 25 and 27 left about 20, and the scripted repair diverged:

.. code-block:: text

   trunk repair round 1: 49 trunk nets leave the rule
   trunk repair round 12: 73 trunk nets leave the rule
   eco round 3: 83 trunk nets leave the rule

The run was stopped in its ECO stage.
The faults lie between x 1650 and 2130 um and y 760 and 1450 um, around the matcher's entry gates, as in run 24 (:doc:`speed_grade_90`).
Of the 120 failing pieces after the first pass, 37 are pin access longer than the 2 um reach at gates and tree buffers, 28 lie under a met4 strap, where the via stacks of the strap's net stand every 5.44 um on met3 and leave a wide wire three places in each gap, and the rest are narrow jogs and stretches of the routes among the matcher's wide wires.

Seven trials on run 31's databases changed one thing each, and none brought the count down:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Trunk nets off the rule
   * - T1
     - the router's ``-first_nets`` with every trunk net, which routes them first and lets them give way last
     - 49 after the first pass
   * - T2, T3
     - routing without timing, with and without T1's option
     - 48, 48
   * - T4
     - T1's option in every repair round
     - 49, 53, 68, 61, 57, 53, 52 over seven rounds
   * - T5
     - the repair's rip-up windows widened from 2 um to 5.44 um, one gap between via stacks
     - 49, 53, 66, 67, 70 over five rounds
   * - T6
     - met3 capacity of the global router cut by 30% under each strap
     - 66 after the first pass, 33 tracks of overflow
   * - T7
     - wires off the tracks (``-spread_off_track``)
     - 48 after the first pass, 62 after twelve repair rounds

The hold margins measured on run 28 (0.045, 0.060 and 0.020 ns) replaced run 22's in ``flow/srp90.tcl`` (run 32), which left the tree as it was and the first pass at 58 nets, 52 after the repair of the detailed routing stage.

Release run of commit 46ee3a0 (run 33)
--------------------------------------

Run 33 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of commit 46ee3a0 with an empty build folder and the lock beside it, 126 minutes with both sides on four threads.
It rebuilt releases 1.1, 1.2 and 1.4 with final DEFs equal to runs 13, 14 and 28's, ran the third ECO and the whole sign-off of both configurations:

.. code-block:: text

   SIGNOFF OPEN srp-eco3 (not signed off): 25 passed; open: macros, grid, ir, lvs
   SIGNOFF OPEN srp90 (not signed off): 24 passed; open: macros, grid, ir, lvs
   FAIL clk_core: 97 faults: clknet_6_9__f_clk_core_root13642: 4.90 um on met2, 0.14 um wide, at (1977.7 847.9); ...
   FAIL clk_core spacing: 88 faults: clknet_0__00503_: met3 0.330 um from clknet_0__00521_ at (1978.23 826.88); ...
   CLOCK SLEW FAIL: 2 nets above 0.315 ns, worst 0.3687 ns at clkbuf_2_3__f__00503_/A (net clknet_0__00503_)

Every project check of the 75 MHz block passed, the front-end, window and sweep runs among them, and every check of the grade but its trunk report and its clock slew check, so ``make`` ended with status 2.
The four open rows of each sign-off are the 'tool:' rows of ``signoff/pending``.

.. list-table:: Release 1.4 (run 28) and release 1.5 (run 33), sign-off figures
   :header-rows: 1

   * - Figure
     - 75 MHz, run 28
     - 75 MHz, run 33
     - Grade, run 28
     - Grade, run 33
   * - Setup at ss, ``func`` and ``shift`` (ns)
     - +1.114, +4.07
     - +1.115, +3.93
     - +0.400, +3.78
     - +0.263, +2.95
   * - Hold at ff and ss (ns)
     - +0.062, +0.271
     - +0.062, +0.271
     - +0.088, +0.298
     - +0.075, +0.277
   * - ``clk_core`` arrival at ss, skew, port register skew (ns)
     - 4.38, 0.439, 0.099
     - 4.38, 0.439, 0.099
     - 4.72, 0.669, 0.262
     - 4.43, 0.596, 0.211
   * - Cells placed, cell area (um²)
     - 50,709, 570,453
     - 50,841, 571,305
     - 51,434, 585,847
     - 52,049, 590,479
   * - Workload power (mW, estimate)
     - 84.73
     - 84.75
     - 94.29
     - 93.11
   * - Trunk report, clock slew check
     - clean, not a target
     - clean, not a target
     - clean, 0.3093 ns
     - fails, 0.3687 ns
   * - Hold margins measured: tree, global route, ECO (ns)
     - ECO within 0.025
     - ECO within 0.025
     - 0.045, 0.060, 0.020
     - 0.045, 0.070, 0.025

The grade's shift setup fell because ``rst_core_n`` now also reaches the front end's history and floor registers through their clear, and its ``func`` setup at the scheduler inputs follows the new tree.
Run 33's hold margins for the grade's global-route and ECO stages lay 10 and 5 ps above the 0.060 and 0.020 ns that built it, while sign-off's hold was +0.075 ns.
The CI command passed from a clean clone of 46ee3a0 with an empty home folder in 17.7 minutes, beside run 33.

Grade ECO on the release 1.4 layout (runs 34 and 35)
----------------------------------------------------

Release 1.4's grade layout (run 28) kept its trunk report clean and its clock nets within 0.315 ns, and the 75 MHz ECO left its own trunk clean, so the grade takes the same ECO on its release 1.4 layout in place of a new one.
The grade's flow goes back to release 1.4's patches and hold margins (0.030, 0.055 and 0.015 ns, commit d360dff), and ``make srp90-eco3`` runs the ECO's stages on its final layout (:doc:`../doc/eco`, Release 1.5 ECO).

Run 34 is ``make srp90-signoff-run THREADS=4`` from a clean checkout of d360dff with an empty build folder, 30 minutes, most of them in sign-off.
Its sign-off figures are run 28's to the last digit: setup +0.399967 ns at ss, hold +0.08777 ns at ff, 36,311 synthesized cells, 585,847 um² of cell area, 2.8551 m of wire, 94.29 mW and 8,064 excepted endpoints.
Its one failed check, ``record``, compared them with run 33's ``srp90`` rows, which ``runs/signoff.csv`` held then.
The final DEF's sum became the reference of ``make srp90-release-1-4-def``.
While its sign-off ran, a make in a second checkout reached the build folder through a link, and wrote the grade's patched copy and synthesized netlist again, with the same content (the same MD5 sums).

Run 35 is the ECO and ``make signoff-srp90`` from a checkout of 9efac29's rules with run 34's grade folder copied in.
The ECO's clock step first stopped on ``antload61``, a ``clkinv_1`` that the tree builder had left as a dummy load with no output net; the step now passes over tree cells that drive no net, as the layout flow's own ECO stage did (commit c4c43d3).
The cone step found the same 126 end points and gates as on the 75 MHz block, and the stages gave:

.. code-block:: text

   eco import: 126 cells added, 0 removed, 126 pins reconnected
   eco place: 126 cells placed, at most 54.52 um from their start location
   eco scan and clock: 0 flops clocked from leaf nets of at most 14 sinks, 0 put into chains
   eco route: 221 nets routed again
   eco repair round 1: 132 timing and electrical misses
   eco repair round 2: 0 timing and electrical misses
   slow setup 0.362 ns tns 0.000 ns hold 0.312 ns tns 0.000 ns
   fast setup 2.453 ns tns 0.000 ns hold 0.063 ns tns 0.000 ns

The routing stage reroutes only the nets that the import and repair touched, so the trunk wires of release 1.4 stay as the release's repair left them, and the trunk report passed with 1,123 ``clk_core`` trunk nets, as in run 28.
Sign-off ended in SIGNOFF FAIL on ``record`` alone, since ``runs/signoff.csv`` had no ``srp90-eco3`` row yet, and every project check passed; run 36 gave the same final DEF.

Release run of commit 9efac29 (run 36)
--------------------------------------

Run 36 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of commit 9efac29 with an empty build folder and the lock beside it, 54 minutes with both sides on four threads.
It rebuilt releases 1.1, 1.2 and 1.4 of the 75 MHz block with final DEFs equal to runs 13, 14 and 28's and the grade's release 1.4 layout with a final DEF equal to run 34's, whose sign-off figures are run 28's, ran the third ECO of the 75 MHz block and the grade's ECO, and the whole sign-off of both configurations:

.. code-block:: text

   PASS the rebuilt grade release 1.4 DEF equals run 28's
   SIGNOFF OPEN srp-eco3 (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN srp90-eco3 (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults, record
   PASS clk_core: 1123 trunk nets with srp_clock_trunk, 96650 um on met3 74706 um on met4, 1820 um of pin access
   CLOCK SLEW PASS: worst 0.3093 ns at clkbuf_leaf_0__00553_/A (net clknet_2_0__f__00553_), at most 0.315

Every project check of both layouts passed, each with its failing-input test, and ``make`` ended with status 0.
The four open rows of each sign-off are the 'tool:' rows of ``signoff/pending``.

.. list-table:: The grade in release 1.4 (run 28) and in release 1.5 (runs 33 and 36), sign-off figures
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 33, built again
     - Run 36, ECO
   * - Setup at ss, ``func`` and ``shift`` (ns)
     - +0.400, +3.78
     - +0.263, +2.95
     - +0.400, +3.78
   * - Hold at ff and ss (ns)
     - +0.088, +0.298
     - +0.075, +0.277
     - +0.088, +0.298
   * - ``clk_core`` arrival at ss, skew, port register skew (ns)
     - 4.72, 0.669, 0.262
     - 4.43, 0.596, 0.211
     - 4.72, 0.669, 0.262
   * - Cells placed, cell area (um²)
     - 51,434, 585,847
     - 52,049, 590,479
     - 51,564, 586,678
   * - ECO cells added, nets routed again
     - not applicable
     - not applicable
     - 130 (bound 252), 258
   * - Workload power (mW, estimate)
     - 94.29
     - 93.11
     - 94.32
   * - Trunk report, worst clock net at ss (ns)
     - clean, 0.3093
     - fails, 0.3687
     - clean, 0.3093
   * - Hold margins measured: tree, global route, ECO (ns)
     - 0.045, 0.060, 0.020
     - 0.045, 0.070, 0.025
     - 0.045, 0.065, 0.020

The ECO keeps release 1.4's worst paths, so setup, hold and the clocks are run 28's; its 130 cells add 831 um² of cell area and 0.03 mW.
The measured hold margins lie 15, 10 and 5 ps above the 0.030, 0.055 and 0.015 ns that built the release 1.4 layout; the ECO's own repair uses 0.025 ns, and sign-off's hold is +0.088 ns.
The CI command passed from a clean clone of 9efac29 with an empty home folder in 10.8 minutes, beside run 36.
