Design changes after the second review, and their whole sign-off runs
=====================================================================

Findings R25 to R29 of :doc:`../doc/design_review` each held on the frozen RTL and its constraints, and were fixed at their cause (commits a4b62f0 and 2f11670).
Each reset now clears only its own domain asynchronously and reaches the others as a synchronized level, reports carry a first-word mark in bit 63 and Mode S reports are four words, the matcher restarts after a stall of 2^22 samples, ``sched_ready`` is low during an ADC restart, and the functional mode times the SRAM read bypass that scan capture uses.

Run 6 (commit 2f11670, flow of c7b14c0).
The changed RTL was carried from synthesis to GDS with ``make signoff THREADS=8`` and signed off whole in both modes.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 867 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   OPEN  lvs          11 of 12 items passed, 1899 s
   PASS  drc          3 of 3 items passed, 3780 s
   SIGNOFF FAIL srp (not signed off): 24 passed; failed: mutants; open: macros, grid, ir, lvs, record

Timing, crossings (13 items, the new reset levels and acknowledges among them), equivalence, gate-level simulation, routing, antennas and DRC passed, with +1.52 ns of setup slack at ss and +0.126 ns of hold at ff in ``func``.
The project's own checks passed but the trunk report, which failed ``clk_core`` on 16 pieces in 6 nets:

.. code-block:: text

   FAIL clk_core: 16 faults: clknet_5_6_0_clk_core_root13470: 0.31 um on met2, 0.14 um wide, at (3180.1 618.4); ...
   RESET DOMAINS PASS: 1085 registers, each cleared or preset from its own domain only
   BYPASS TIMING PASS: 8 SRAM wrappers
   SCAN SHIFT PASS
   RESET SIM PASS

Global routing ended with 2 tracks over the adjusted capacity on 2 met1 gcell edges at the mouth of the pulse list's middle channel, where the tightest area reached 122% of what detailed routing can fill.

Diagnosis and fixes.
The drawn mutants had moved with the RTL, and five survived.
Better tests followed, never a change of the design: short ADC resets of 10 ns and 120 ns, an F1 that is the oldest entry of a full window, an F1 at the late edge of ``TOL_T``, a framing pair split by ``AC_EN`` and an APB write sweep that now crosses F1 lookups (commit 81e89ec), which brought the check to 27 of 30 and 19 of 20.
The trunk faults lay at a strap pair between the report queue and the right core edge, where four trunk cells found no free site, and at single straps crossed by many wide wires in the matcher's rows; :doc:`clock_trunk` gives the fix of commit d1a72dc.
Without the 5% met1 reserve, global routing had no overflow, but the trunk repair then left 88 faults, so the reserve was kept and the one remaining track of overflow is listed in ``signoff/pending``.

Run 7 (commit 61536df).
The layout of the trunk fix, built at four threads with the 5% met1 reserve, was signed off whole in both modes with ``make signoff THREADS=4 SIGNOFF_ARGS=--record``, which took 53 minutes with the layout already built, 46 of them in the DRC deck.

.. code-block:: text

   PASS  crossings    13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  lvs          11 of 12 items passed
   PASS  drc          3 of 3 items passed, 2743 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN srp (not signed off): 25 passed; open: macros, grid, ir, lvs

Only the grid, macro supply, IR and LVS items of R11 stay open, each with its 'tool:' reason in ``signoff/pending``, and they fail as in run 3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - Setup slack, ``func`` at ss / ``shift`` at ss (ns)
     - +1.52 / +4.24
     - +1.36 / +5.55
   * - Hold slack at ff, both modes (ns)
     - +0.126
     - +0.125
   * - Clock skew, whole block / port registers (ns)
     - 0.77 / 0.35
     - 0.55 / 0.18
   * - Trunk report faults on ``clk_core``
     - 16
     - 0
   * - Global-route overflow (tracks on met1 edges)
     - 2 on 2
     - 1 on 1
   * - Mutants caught, all / control
     - 25 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - Cell area (mm²)
     - 0.587
     - 0.583
   * - Signal wire (m)
     - 2.81
     - 2.81
   * - Power on the workload (mW, estimate)
     - 83.1
     - 83.1

The project's own checks all passed on run 7: floorplan, trunk report (and its failing-input test), grade, scan shift through the ten chains of the final netlist, the four-state reset run, the SRAM bypass timing, the reset domains and the long report stall run.

.. code-block:: text

   PASS clk_core: 590 trunk nets with srp_clock_trunk, 82353 um on met3 59006 um on met4, 1018 um of pin access
   RESET DOMAINS PASS: 1085 registers, each cleared or preset from its own domain only
   BYPASS TIMING PASS: 8 SRAM wrappers
   stall restart: progress 9134, sched_ready rises at sample 4203440, 2 after progress + 2^22

Not checked here: the trunk's double spacing, which neither the trunk report nor sign-off's routing check measures, and the IR drop by sign-off, for the reason of R11.
