Release 1.1
===========

Release 1.1 keeps the RTL and testbench of release 1.0 and changes the clock tree stage, the scan order, the hold
margins and the ECO (runs/clock_skew_trace.rst, runs/clock_tree_1_1.rst, :doc:`../doc/implementation`).
Run 12 was the first whole ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` of the new flow, from a clean checkout of
commit 0e64eaa with an empty build folder and the lock beside it.
It ended in SIGNOFF OPEN with only the four 'tool:' rows of design review R11, but one project check failed on its own
step: the timing-model check split sign-off's mean reference pin arrival by the derates, and on the new tree that split
was 3.5 ps off sign-off's path report against its 3 ps budget, although every arc agreed within 5.7 ps.
The check now takes the reference pin's early and late arrival from sign-off's path reports (commit 12ee810), and on
run 12's views it passes with every arc within 2.2 ps (setup, hold) and 19.6 ps (clock to output).

Run 13, the release run, is the same command from a clean checkout of commit 12ee810.
It took 80 minutes, rebuilt the same layout (its final DEF equal to run 12's byte for byte) and gave the same sign-off figures: SIGNOFF OPEN, 25 checks passed, and only the grid, macro supply, IR drop and LVS rows of ``signoff/pending`` open, each a 'tool:' row, which sign-off 1.6d gives as before.
Every project check and every test of a check passed, and ``make`` ended with status 0.
It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   OPEN  grid         5 of 7 items passed
   OPEN  macros       12 of 15 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  lvs          11 of 12 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN srp (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt, levels, faults, record

Before and after
----------------

.. list-table:: Release 1.0 (run 11) against release 1.1 (run 12), sign-off figures unless noted
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target of release 1.1
   * - Skew over all registers, ss
     - 0.960 ns
     - 0.435 ns (trace: ``clk_core`` 0.422, ``clk_adc`` 0.051, ``clk_apb`` 0.020 ns)
     - at most 0.55 ns for each clock
   * - ``clk_core`` root
     - the port drives three ``clkbuf_16`` without a common cell
     - the port drives one ``clkbuf_16``, and every register path shares it
     - one root
   * - Hold cells (``make hold-cells``)
     - 8,255
     - 1,212
     - at most 4,100
   * - Hold cells that drive a scan input
     - 2,551
     - 1
     - at most 250
   * - Hold repair margin, layout stages / ECO
     - 0.1 / 0.05 ns
     - 0.06 / 0.015 ns, from measurement
     -
   * - Standard-cell area
     - 600,020 um²
     - 567,649 um²
     - below release 1.0
   * - Power on the workload (estimate)
     - 84.69 mW, 16.63 mW outside the SRAMs
     - 84.49 mW, 16.42 mW outside the SRAMs
     - below release 1.0
   * - Placed cells
     - 56,873
     - 50,471
     -
   * - Trunk nets off the rule after the first detailed route / after its repair / after the ECO
     - 19 / 8 / 0
     - 15 / 5 / 0
     - 0 after detailed routing (missed, see below)
   * - Trunk report
     - clean
     - clean
     - clean
   * - Setup, ``func`` / ``shift``, ss
     - +1.395 / +3.939 ns
     - +1.659 / +4.132 ns
     - at least 0
   * - Hold, ff / ss
     - +0.094 / +0.386 ns
     - +0.062 / +0.270 ns
     - at least 0
   * - Port-register skew, ``clk_core`` at ss
     - 0.298 ns
     - 0.096 ns
     - at most 0.5 ns
   * - Clock pin slew at tt
     - 139 ps
     - 120 ps
     - at most 150 ps
   * - Worst clock net slew at ss (sign-off's extraction)
     - below 0.35 ns after the ECO's copies
     - 0.327 ns
     - at most 0.35 ns
   * - DRC, router violations, antennas
     - 0, 0, clean
     - 0, 0, clean
     - clean
   * - IR stand-in, ``vccd1`` / ``vssd1`` (estimate)
     - 0.27 / 0.25%
     - 0.27 / 0.25%
     - at most 3%
   * - Wire
     - 2.825 m
     - 2.834 m
     -
   * - Die area
     - 6,821,462 um²
     - 6,821,462 um²
     - at most 6,830,000 um²
   * - Coverage, mutants, throughput
     - 98.1 / 95.2%, 96.7 / 100%, 20,000 ksps, 0 dropped, 333.34
     - the same (same RTL and testbench)
     - as specified

The hold cells that remain drive data inputs (573), the next hold cell of a chain (465), SRAM pins (43) and other pins
(130).
The power falls by only 0.2 mW, because 4,961 of the 7,043 hold cells saved are ``clkbuf_1`` on paths that rarely
switch, and the clock tree, which takes 9.46 mW against 9.58 mW, has 12 to 13 cells on each register's path against 10
to 11, with a mean latency of 4.38 ns at ss against 4.12 ns.

Missed and open
---------------

* The router's first pass leaves trunk nets off the wide rule (15 in run 12), and the repair after detailed routing
  does not always clear them (5 left in run 12), so the ECO's repair is still needed. Three placement trials did not
  remove the faults (runs/clock_tree_1_1.rst), and ``signoff/pending`` lists it as ``trunk_first_route``.
* The ECO reports two clock nets within its 20 ps margin of the slew limit in the router's own extraction, the root's
  first buffer and one matcher gate buffer, which read 0.324 and 0.310 ns in sign-off's extraction.
* The four 'tool:' rows of design review R11.
* The hold margins were derived on release 1.0's netlist. Measured again on run 12 by ``make hold-margins``, the rule
  gives 0.07 ns for the global-route stage and 0.025 ns for the ECO, above the 0.06 and 0.015 ns used, while sign-off's
  hold is +0.062 ns at ff (:doc:`../doc/implementation`, Hold margins).
