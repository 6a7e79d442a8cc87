Release 1.0
===========

Run 10 is ``make signoff THREADS=4`` on the flow of commit 10a575a, which reran every layout stage on the synthesized netlist of run 9, with the hand-off views and their checks of commit afe8b0a run on the same layout afterwards.
It ended in SIGNOFF OPEN, with only the grid, macro supply, IR drop and LVS rows of design review R11 open, and every one of the project's own checks passed.
The release run, run 11, repeated it from a clean checkout (Release run, below).

Clock root
----------

In run 9 the ECO's repair of clock nets near their slew limit found the root net of ``clk_core`` within 20 ps of its limit.
Its driver was already a ``clkbuf_16``, so the repair made a copy, gave it half of the loads and placed it halfway to them::

   clk_core_root13560         sky130_fd_sc_hd__clkbuf_16  FIXED  (1647.26 2118.88)
   clk_core_root13560_split1  sky130_fd_sc_hd__clkbuf_16  PLACED (1728.70 1705.40)

The copy's input joined the port net, which then carried about 500 um of default-width wire outside the trunk rule, and the port's capacitance in the slow model was 73.7 fF, against about 10 fF for the other two clocks.
The trunk report starts at the root buffers' outputs and did not see it.

A copy of a buffer that a clock port drives now stands beside the buffer, and the repair places it there again when the copy's own net is split in a later round.
In run 10 the root net was split once and the copy's net once more in the second round, and all three buffers stand in the rows below the pin::

   clk_core_root13560                 FIXED  (1647.26 2118.88)
   clk_core_root13560_split1          PLACED (1648.18 2116.16)
   clk_core_root13560_split1_split1   PLACED (1648.18 2113.44)

With that change alone, one trunk spacing fault stayed through all twelve repair rounds of the last ECO round, between two trunk nets with no signal net near them, and the repair had nothing else to route again.
When a fault repeats and no plain signal net is near it, the nearby trunk nets are now routed again with it, and the ECO ends with no trunk net outside the rule.

A second trial left the root buffers alone, so that the whole tree would share one root.
The ECO then met 18 timing and electrical misses in its second round and ended with 9 trunk nets outside the rule, so the copies beside the pin were kept.

The three root buffers share no cell, so a path that launches under one and captures under another gets no credit for a common path, and the difference of the late and early derates on the root stage grows with the clock's transition at the pin.
The worst ``clk_core`` register path at the slow corner (``u_acmatch.decode_time[1]`` to ``u_window.ac_hits[2]``) is such a path.
Its slack is +1.395 ns in sign-off, with the driving cell's 0.13 ns transition at the pin, and +1.414 ns in a timing session with an ideal transition.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - Setup, ``func`` / ``shift`` (ss)
     - +1.30 / +3.94 ns
     - +1.40 / +3.94 ns
   * - Hold (ff / ss)
     - +0.109 / +0.386 ns
     - +0.094 / +0.386 ns
   * - Skew over all registers / port registers (ss)
     - 1.10 / 0.34 ns
     - 0.96 / 0.30 ns
   * - Mean ``clk_core`` arrival (ss / tt / ff)
     - 4.31 / 2.33 / 1.55 ns
     - 4.12 / 2.23 / 1.49 ns
   * - ``clk_core`` pin capacitance, slow model
     - 73.7 fF
     - 26.0 fF
   * - Trunk nets outside the rule after detailed routing / after its repair / after the ECO
     - 19 / 8 / 0
     - 19 / 8 / 0
   * - ``clk_core`` trunk nets, met3 / met4 wire
     - 850, 89.0 / 62.3 mm
     - 851, 89.5 / 63.4 mm
   * - Standard-cell area
     - 598,787 um²
     - 600,020 um²
   * - Power on the workload (estimate)
     - 84.6 mW
     - 84.7 mW
   * - DRC (deck / router), antennas
     - 0 / 0, clean
     - 0 / 0, clean

The skew over all registers fell with the far copy gone but stays above run 7's 0.55 ns, and its cause was not traced.

Sign-off's 'tool:' rows tried again
-----------------------------------

Sign-off 1.6d was run again with ``--only grid,macros,ir,lvs`` on the layout of run 9.
It gave the same items as before: 40 pins and shapes of each supply cut off from the core grid, the supply pins of all eight SRAMs not reaching the grid, drop refused because neither net is one piece, and LVS opens because each net is nine pieces.
The locked limits keep supplies at met4 (``top_supply_layer``), so the rings cannot be joined inside the block, and the four rows stay in ``signoff/pending`` with the stand-ins of :doc:`../doc/verification`.

Hand-off views
--------------

The timing models were first compared with sign-off's port timing on the layout of run 9, and three faults of the views were found and fixed (commits fd99795 and afe8b0a):

* The router's own extraction differed from sign-off's by up to 10% on single nets, and the slow model missed sign-off's setup at ``scan_in[4]`` by 225 ps. The hand-off parasitics are now extracted as sign-off extracts them (``tools/README.rst``).
* The model writer left the grade's derate out of the clock-to-output and clock tree arcs, so the slow model's clock-to-output was up to 0.84 ns short. The derates are now put into those tables after writing.
* A fast model written with the slow corner also loaded took its minimum periods from the slow corner (11.2 ns for ``clk_core`` against 4.0 ns), while its delays at sign-off's load were right within 2 ps. The check now compares minimum periods and load slopes as well, and fails that model.

On run 10's layout the models agree with sign-off within 5.5 ps on setup and hold and 20.2 ps on clock-to-output at the slow corner, and within 1.6 ps at the fast corner.
The slow model's minimum period for ``clk_core`` (11.968 ns) lies 30.6 ps above sign-off's (11.938 ns), because the model gives one figure for every clock transition up to 0.75 ns, and the path above moves with it.
The check's period tolerance was a fixed 25 ps taken from run 9, where launch and capture shared the root.
It is now computed for each clock and corner from the model's own clock tree tables over their transition range, 57.7 ps for ``clk_core`` at the slow corner.

Release run
-----------

Run 11 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` on a clean clone of commit a2768e8 with an empty build folder and the locked limits beside the checkout, so that the lock check compared them.
It took 74 minutes, of which the sign-off command took about 54, most of them in the DRC and LVS decks.
Its synthesized netlist and its final DEF are byte for byte those of run 10, and every figure of its sign-off report equals run 10's, apart from the time of the RTL simulation.
``make`` ended with status 0, so every project check and every test of a check passed.
The sign-off report ends::

   OPEN  grid         5 of 7 items passed, 256 s
   OPEN  macros       12 of 15 items passed, 525 s
   OPEN  ir           0 of 2 items passed, 592 s
   OPEN  lvs          11 of 12 items passed, 1738 s
   PASS  drc          3 of 3 items passed, 3216 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN srp (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes ``runs/signoff.csv``, and the file now holds this run's figures.
Release 1.0 is commit a2768e8. The repository holds no tag for it, so a release is named by its commit.

Not checked
-----------

The shift mode's timing is not modelled, and the models' pulse widths and output transitions are not compared with sign-off.
