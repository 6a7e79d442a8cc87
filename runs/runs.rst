Runs
====

Each row is one run of the flow from a clean build at the commit named, except run 8, which started from the placed design of run 7, run 10, which reran every layout stage on the synthesized netlist of run 9, and runs 18 and 19 of the 90 MHz grade, which reran every layout stage in the grade's build folder.
Slack is at the slow corner (ss, 1.60 V, 100 C) in mode ``func`` with the long-life derate, ideal clocks and placement parasitics until the clock tree exists.
Area is the standard-cell area without the SRAMs (1.926 mm²), and utilization is taken on the L-shaped core.
Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (mm²)
     - Record
   * - 1
     - 26da057
     - synthesis
     - -0.16 (``sched_ready`` port)
     - -0.16
     - not timed
     - not routed
     - not routed
     - 0.396
     - :doc:`first_synthesis`
   * - 2
     - f5bf156
     - detailed placement, scan stitched
     - +1.26
     - 0
     - +0.25
     - not routed
     - not routed
     - 0.465 (44.3%)
     - :doc:`first_placement`
   * - 3
     - 2eece6f
     - routed, GDS, whole sign-off in both modes
     - +1.14 (ss), +4.39 (ff)
     - 0
     - +0.34 (ss), +0.09 (ff)
     - about 130 tracks on 120 gcell edges at global route
     - 0 (deck), 0 (router)
     - 0.581 (45.3%)
     - :doc:`first_signoff`
   * - 4
     - af5d5ef
     - routed, GDS, whole sign-off in both modes
     - +1.40 (ss), +4.41 (ff)
     - 0
     - +0.38 (ss), +0.12 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 0.579 (45.3%)
     - :doc:`routing_congestion`
   * - 5
     - c7b14c0
     - routed, sign-off slack, electrical, clocks and routing only
     - +1.42 (ss)
     - 0
     - +0.115 (ff)
     - 0
     - 0 (router), deck not run
     - 0.580 (45.3%)
     - :doc:`clock_trunk`
   * - 6
     - 2f11670
     - routed, GDS, whole sign-off in both modes
     - +1.52 (ss), +4.39 (ff)
     - 0
     - +0.41 (ss), +0.126 (ff)
     - 2 tracks on 2 met1 edges, free tracks left
     - 0 (deck), 0 (router)
     - 0.587 (45.4%)
     - :doc:`second_review`
   * - 7
     - 61536df
     - routed, GDS, whole sign-off in both modes, recorded
     - +1.36 (ss), +4.41 (ff)
     - 0
     - +0.36 (ss), +0.125 (ff)
     - 1 track on 1 met1 edge, free tracks left
     - 0 (deck), 0 (router)
     - 0.583 (45.3%)
     - :doc:`second_review`
   * - 8
     - 7be96b6
     - clock spines, from run 7's placement to the final views, sign-off slack, electrical and clocks only
     - +0.42 (ss), +4.06 (ff)
     - 0
     - +0.37 (ss), +0.122 (ff)
     - 2 tracks on 2 met1 edges, free tracks left
     - deck not run
     - run 7's placement
     - :doc:`clock_spines`
   * - 9
     - e1b66e0
     - routed, GDS, whole sign-off in both modes, recorded
     - +1.30 (ss), +4.51 (ff)
     - 0
     - +0.39 (ss), +0.109 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 0.599 (45.6%)
     - :doc:`closure`
   * - 10
     - 10a575a
     - routed, GDS, whole sign-off in both modes, hand-off views and their checks (afe8b0a)
     - +1.40 (ss), +4.43 (ff)
     - 0
     - +0.386 (ss), +0.094 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 0.600 (45.6%)
     - :doc:`release`
   * - 11
     - a2768e8
     - release run: routed, GDS, hand-off views, whole sign-off in both modes and every project check, from a clean checkout, recorded
     - +1.40 (ss), +4.43 (ff)
     - 0
     - +0.386 (ss), +0.094 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 0.600 (45.6%)
     - :doc:`release`
   * - 12
     - 0e64eaa
     - release 1.1 flow (one root, slew guard, scan chains along the tree, measured hold margins): whole sign-off and every project check from a clean checkout, recorded; the timing-model check failed on its own reference split
     - +1.66 (ss), +4.49 (ff)
     - 0
     - +0.270 (ss), +0.062 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 0.568 (45.1%)
     - :doc:`release_1_1`
   * - 13
     - 12ee810
     - release 1.1 run: the same from a clean checkout with the timing-model check mended, recorded
     - +1.66 (ss), +4.49 (ff)
     - 0
     - +0.270 (ss), +0.062 (ff)
     - 0
     - 0 (deck), 0 (router)
     - 0.568 (45.1%)
     - :doc:`release_1_1`
   * - 14
     - c747c25
     - release 1.2 run: release 1.1 rebuilt (final DEF equal to run 13's), the functional ECO of the dropped-sample count on it, whole sign-off of the ECO layout, recorded
     - +1.11 (ss), +4.49 (ff)
     - 0
     - +0.270 (ss), +0.062 (ff)
     - 0
     - 0 (deck), 39 (router, at the notch edge, as in run 13's logs)
     - 0.570
     - :doc:`release_1_2`
   * - 15
     - 8a89450
     - release 1.2 flow with the make fix of the grade check: the same as run 14 from a clean checkout, every project check passed
     - +1.11 (ss), +4.49 (ff)
     - 0
     - +0.270 (ss), +0.062 (ff)
     - 0
     - 0 (deck), 39 (router, at the notch edge)
     - 0.570
     - :doc:`release_1_2`
   * - 16
     - e0d50d9 with the grade's make rules, uncommitted
     - grade srp90 baseline: the release flow at 11.111 ns to the final layout, sign-off's slack, clocks and electrical checks
     - +0.017 (ss, ``sched_window[19]``)
     - 0
     - +0.088 (ff)
     - 0
     - not run (deck), 39 (router, at the notch edge)
     - not measured
     - :doc:`speed_grade_90`
   * - 17
     - 97bfd7c
     - grade with release 1.2's pins, final layout, sign-off's slack check; trunk report failed
     - +0.251 (ss)
     - 0
     - +0.090 (ff)
     - 0
     - not run (deck), 39 (router)
     - not measured
     - :doc:`speed_grade_90`
   * - 18
     - a6b9619, outline check mended
     - grade with its repair, tree and hold settings, final layout, sign-off's slack, clocks and electrical checks; clock slew check failed on one net
     - +0.396 (ss)
     - 0
     - +0.095 (ff)
     - 0
     - not run (deck), 39 (router)
     - not measured
     - :doc:`speed_grade_90`
   * - 19
     - e38f778
     - grade with the repeater below the clock root, final layout, sign-off's slack, clocks and electrical checks
     - +0.371 (ss)
     - 0
     - +0.093 (ff)
     - 0
     - not run (deck), 39 (router)
     - not measured
     - :doc:`speed_grade_90`
   * - 20
     - 3b2a8ab
     - grade with hold margins from its own layout, final layout, sign-off's slack, clocks and electrical checks, clock slew, trunk, pin and scan checks passed
     - +0.547 (ss)
     - 0
     - +0.064 (ff)
     - 0
     - not run (deck), 39 (router)
     - not measured
     - :doc:`speed_grade_90`
   * - 21
     - 4de0803
     - release 1.3 run, stopped after 25 minutes: release 1.1 rebuilt (final DEF equal to run 13's); the grade's sign-off failed on chain 8 ending on a synchronizer's first stage and on three bench runs at 11.111 ns
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not measured
     - :doc:`speed_grade_90`
   * - 22
     - 9f0777a
     - release 1.3 run: release 1.1 rebuilt (final DEF equal to run 13's), release 1.2's ECO and sign-off, the grade from a clean build with its whole sign-off and checks, recorded
     - +0.336 (ss, ``sched_window[46]``), +2.61 (ff)
     - 0
     - +0.275 (ss), +0.069 (ff)
     - 0
     - 0 (deck), 39 (router, at the notch edge)
     - 0.580
     - :doc:`speed_grade_90`
   * - 23
     - ffde469 and the grade's hold margins of run 22
     - grade on release 1.4's RTL, final layout, trunk report passed; no sign-off run
     - +0.383 (ss, the flow's final report)
     - 0
     - +0.054 (ff, the flow's final report)
     - 8 tracks on 8 edges
     - 39 (router, at the notch edge)
     - not measured
     - :doc:`speed_grade_90`
   * - 24
     - ffde469, the margins and trunk cells held out of the keep-outs
     - grade on release 1.4's RTL, final layout; sign-off's slack and clocks passed, electrical failed on one SRAM address pin's slew, trunk report failed on 58 nets, clock slew check stopped
     - +0.059 (ss, ``sched_window[22]``)
     - 0
     - +0.265 (ss), +0.059 (ff)
     - 1 track on 1 edge
     - 39 (router, at the notch edge)
     - not measured
     - :doc:`speed_grade_90`
   * - 25
     - 56e184b (flow) on the RTL patches of 1c5fa73
     - grade on release 1.4's RTL, final layout; sign-off's slack, clocks and electrical checks passed, trunk report failed on one spacing fault at a matcher gate, clock slew check stopped
     - +0.074 (ss, ``sched_window[46]``)
     - 0
     - +0.268 (ss), +0.087 (ff)
     - 1 track on 1 edge
     - 39 (router, at the notch edge)
     - not measured
     - :doc:`speed_grade_90`
   * - 26
     - 56e184b with sink clusters of at most 10
     - grade on release 1.4's RTL, final layout, trunk report failed on one leaf net on met2; no sign-off run
     - not measured
     - not measured
     - not measured
     - 1 track on 1 edge
     - 39 (router, at the notch edge)
     - not measured
     - :doc:`speed_grade_90`
   * - 27
     - 56e184b with sink clusters of at most 14
     - grade on release 1.4's RTL, final layout, trunk report and clock slew check passed, sign-off's slack, electrical and clocks passed
     - +0.400 (ss)
     - 0
     - +0.298 (ss), +0.088 (ff)
     - 1 track on 1 edge
     - 39 (router, at the notch edge)
     - not measured
     - :doc:`speed_grade_90`
   * - 28
     - d20b220
     - release 1.4: the 75 MHz ECO and the grade, whole sign-off of both in SIGNOFF OPEN with only the 'tool:' rows
     - +1.114 (ECO), +0.400 (grade)
     - 0
     - +0.062 (ECO, ff), +0.088 (grade, ff)
     - 1 track on 1 edge (grade)
     - 0 (deck), 39 (router, at the notch edge)
     - 0.570 (ECO), 0.586 (grade)
     - :doc:`reset_windows`
   * - 29
     - 9777b0b's scripts before their mends, release 1.5's patches
     - first import of the release 1.5 ECO from the patched netlist's gates, 233 cells, repair of the ECO layout
     - -1.579 (ss, the ECO repair's report, ``u_frontend.g_channel[1].level[14]``)
     - -15.9
     - +0.042 (ff)
     - not measured
     - not measured
     - not measured
     - :doc:`frontend_reset`
   * - 30
     - 9777b0b
     - release 1.5 ECO with its end points kept behind one gate, 132 cells, whole sign-off without the record
     - +1.115 (ss)
     - 0
     - +0.062 (ff)
     - as release 1.4
     - 0 (deck)
     - 0.571
     - :doc:`frontend_reset`
   * - 31
     - 9777b0b with run 22's hold margins
     - grade on release 1.5's RTL, stopped in its ECO stage: 49 trunk nets off the rule after the first pass, 83 after the third ECO round
     - not measured
     - not measured
     - not measured
     - 1 track on 1 edge
     - 39 (router, at the notch edge)
     - not measured
     - :doc:`frontend_reset`
   * - 32
     - 077fbce
     - grade with run 28's hold margins, stopped in its ECO stage: 58 trunk nets off the rule after the first pass, 52 after the repair
     - not measured
     - not measured
     - not measured
     - 1 track on 1 edge
     - 39 (router, at the notch edge)
     - not measured
     - :doc:`frontend_reset`
   * - 33
     - 46ee3a0
     - release 1.5: the 75 MHz ECO and the grade, whole sign-off of both in SIGNOFF OPEN with only the 'tool:' rows; the grade's trunk report and clock slew check fail
     - +1.115 (ECO), +0.263 (grade)
     - 0
     - +0.062 (ECO, ff), +0.075 (grade, ff)
     - 1 track on 1 edge (grade)
     - 0 (deck), 39 (router, at the notch edge)
     - 0.571 (ECO), 0.590 (grade)
     - :doc:`frontend_reset`
   * - 34
     - d360dff
     - the grade's release 1.4 layout rebuilt by the frozen grade flow, its whole sign-off: run 28's figures, ``record`` failed against run 33's rows
     - +0.400 (ss)
     - 0
     - +0.088 (ff)
     - 1 track on 1 edge
     - 0 (deck), 39 (router, at the notch edge)
     - 0.586
     - :doc:`frontend_reset`
   * - 35
     - 9efac29's rules, run 34's grade folder
     - release 1.5 ECO of the grade on run 34's layout, 130 cells, whole sign-off without the record and every project check of the grade
     - +0.400 (ss)
     - 0
     - +0.088 (ff)
     - as release 1.4
     - 0 (deck)
     - 0.587
     - :doc:`frontend_reset`
   * - 36
     - 9efac29
     - release 1.5: the 75 MHz ECO and the grade's ECO, whole sign-off of both in SIGNOFF OPEN with only the 'tool:' rows, every project check passed
     - +1.115 (ECO), +0.400 (grade ECO)
     - 0
     - +0.062 (ECO, ff), +0.088 (grade ECO, ff)
     - as release 1.4
     - 0 (deck), 39 (router, at the notch edge, grade)
     - 0.571 (ECO), 0.587 (grade ECO)
     - :doc:`frontend_reset`

The router's own count in runs 12 to 36 ends at 39 shorts after its last pass, 24 on met2 and 15 on met3, all between the ADC input pins at the notch edge and the notch's obstruction, which the sign-off deck does not find.

The layout flow's wire estimates are fitted to the sign-off extraction and held against it in :doc:`wire_estimates`.

``runs/signoff.csv`` holds the main figures of run 13, the release 1.1 run (rows ``srp``), of run 14, the release 1.2 run (rows ``srp-eco``), which run 22 wrote again with the same values, of run 28, the release 1.4 run (rows ``srp-eco2`` of the 75 MHz ECO and ``srp90`` of the grade, which run 33 wrote over with the grade built from release 1.5's RTL, and which were put back since run 34 gave them again), and of run 36, the release 1.5 run (rows ``srp-eco3`` of the 75 MHz ECO and ``srp90-eco3`` of the grade's ECO), as sign-off wrote them with ``make signoff SIGNOFF_ARGS=--record``, and later whole runs are compared with them. It held run 11's before.
