Front-end state at a core reset (release 1.5)
=============================================

A core reset alone left the front end's smoothing history and noise floors as they were, so the reports after it could carry samples from before the reset and the old floors.
This record gives the cause, the test, the ECO of the 75 MHz block, the grade's rebuild and the figures of the release run.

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

Grade
-----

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
The trunk report stays open as ``srp90_trunk_report`` in ``signoff/pending``.

Release run
-----------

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
Run 33's hold margins for the grade's global-route and ECO stages lie 10 and 5 ps above the margins that the flow now uses, while sign-off's hold is +0.075 ns.
The CI command passed from a clean clone of 46ee3a0 with an empty home folder in 17.7 minutes, beside run 33.
