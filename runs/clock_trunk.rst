Clock trunk rule on clk_core
============================

The routed layout of commit af5d5ef failed the trunk report on ``clk_core`` with 54 faults, 113.5 um of wire in 19 of its 538 trunk nets, while ``clk_adc`` and ``clk_apb`` passed.
The working tree on af5d5ef with the changes below routes every trunk segment of all three clocks on met3 or met4 at the rule's width.

.. code-block:: text

   FAIL clk_core: 54 faults: clknet_leaf_3_clk_core_root12431: 2.18 um on met2, 0.14 um wide, at (1970.3 657.1); ...
   fault clknet_9_0__f_clk_core_root12431: 0.65 um on met2, 0.14 um wide, at (19.5 1217.0)
   fault clknet_9_0__f_clk_core_root12431: 1.06 um on met1, 0.14 um wide, at (19.5 1217.0)
   fault _00501_: 3.98 um on met3, 0.30 um wide, at (1939.9 651.0)

Cause
-----

The faults fall into three groups, found by reading the wires, straps, via stacks and cells around each of them in the routed database.

.. list-table::
   :header-rows: 1

   * - Group
     - Faults
     - Wire (um)
     - Nets
   * - Crossings of a strap pair in the channels beside the pulse list and the report queue
     - 21
     - 14.1
     - 4
   * - Tree cells and clock gates under or beside a strap
     - 25
     - 53.5
     - 10
   * - Clumps of tree cells in the matcher and at the mouth of the pulse list's middle channel
     - 8
     - 45.9
     - 5

In the 30 um channels between the core edge and the pulse list, and between the report queue and the core edge, the grid runs a vccd1 and a vssd1 strap 1.16 um apart (x 18.06 and 20.82 um, x 3177.34 and 3180.10 um).
Each strap has a via stack at every rail of its own net, so the pair has a met3 landing pad at every rail.
The pads leave 2.39 um of met3 between them, and a trunk wire takes 1.8 um with its spacing on both sides, so its centre must lie in a window of 0.59 um.
The met3 tracks (0.68 um pitch, in the same place in every row) miss that window by 45 nm on either side, so every met3 crossing of a pair became a met1 and met2 jog between the two straps.
The trunk crossed the pairs because the tree's buffers stood in the strip between the pair and the SRAM, whose pin wires fill the met4 tracks there, and global routing took the trunk round through the empty strip at the core edge.
``clknet_9_0__f_clk_core_root12431``, for example, left its driver at x 28.8 um on met3, ran up met4 at x 16 um and came back, crossing the pair twice.

Cells on trunk nets that sit under a single met4 strap, or within about 2 um of one, cannot be reached within the 2 um pin access allowance.
A wide met4 wire has to keep 0.9 um from the strap before it comes down, and the strap's own via stacks block the met3 tracks within 1.07 um of every second rail.
The same via stacks narrowed long met3 trunks that reach a strap on a track next to a rail, where the router changes tracks right at the strap (``clknet_0__00490_`` at (1759.1 1102.5)).

In the matcher the entry gates and the root buffers of their gated trees abut one another, and several wide wires come down within a few microns.
A pin whose landing was taken was reached on met2 2.5 um away, and ``clknet_2_1__f__00553_`` ran 9.5 um narrow along the pulse list's top edge at the mouth of its middle channel.

Fix
---

The clock tree stage now places the cells of the trunk nets for the rule.
Once the rule is assigned, these cells are legalized once with four free sites on each side, which spreads the clumps.
Each cell is then moved to the nearest free sites in its row that lie outside the keep-outs, which are 2 um on both sides of every strap and, for a pair of straps of both supplies closer than 1.8 um, the strip between the pair and an SRAM on one side only.
The moved cells hold their sites while the legalizer makes room around them.
In this layout 244 of the 1,746 cells moved, and one ``clkbuf_16`` in the report queue's channel found no free sites and stayed, without a fault.
The keep-outs, pairs and cells are all found by query, from the supply wires, the SRAM masters and the trunk rule.

Detailed routing, in its own stage and in each ECO round, now ends with a trunk repair.
The trunk nets are checked by the report's rule, and each failing net is ripped up and routed again with a new seed, for up to eight rounds.
Before each round the failing pieces are blocked on their own layer beyond the 2 um reach of the pins, or beyond the nearest pin for a jumper between two close pins, so that the router has to take another way there.
The blockages are removed before the stage saves its layout.
In this run the detailed routing stage began the repair with 7 failing nets and was clean after four rounds, and the ECO stage needed one round for one net.

Both parts are needed.
With the placement change alone, paddings of 0, 2 and 4 sites and clearances of 2 and 3 um left 9 to 31 faults, each time in other places.
The repair alone, run on the old placement, cleared 15 of the 19 nets in eight rounds but left the four that cross the pairs, with 23 faults.
Other attempts were dropped.
Routing the trunk nets first and routing off the tracks left the 54 faults as they were, and other router seeds gave 32 and 52 faults with all 21 pair crossings in each.
A global-route capacity cut on met3 over the pairs, tried with the strap clearance alone, had no effect until it covered whole gcells, and even then four trunk nets still crossed a pair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - af5d5ef
     - This change
   * - Trunk report faults on ``clk_core``
     - 54 (113.5 um in 19 nets)
     - 0
   * - ``clk_core`` trunk on met3 / met4 (mm)
     - 93.4 / 54.0
     - 93.8 / 54.2
   * - ``clk_core`` pin access (um)
     - 1151
     - 1126
   * - Global-route overflow
     - 0
     - 0
   * - Router violations (sign-off)
     - 0
     - 0
   * - Setup slack at ss, ``func``, flow / sign-off (ns)
     - +1.32 / +1.40
     - +1.28 / +1.42
   * - Hold slack at ff, flow / sign-off (ns)
     - +0.108 / +0.119
     - +0.103 / +0.115
   * - Clock skew, whole block / port registers (ns)
     - 0.52 / 0.15
     - 0.52 / 0.15
   * - Signal wire (m)
     - 2.73
     - 2.73
   * - Design area with the SRAMs (um²)
     - 5,448,992
     - 5,449,649
   * - Stage times from the tree to the final views (s)
     - 26 + 15 + 18 + 1 + 23 + 11 = 94
     - 32 + 19 + 27 + 1 + 38 + 19 = 136

The stage times are the clock tree, global routing, detailed routing, fill, ECO and final stages, on four threads for this change (147 s in a second run, which gave the same final DEF).
The earlier times come from the logs of the earlier build, whose thread count is not recorded.
The trunk repair rounds take about 2 s of routing each.

.. code-block:: text

   PASS clk_core: 538 trunk nets with srp_clock_trunk, 93837 um on met3 54225 um on met4, 1131 um of pin access
   PASS clk_adc: 19 trunk nets with srp_clock_trunk, 1634 um on met3 758 um on met4, 30 um of pin access
   PASS clk_apb: 7 trunk nets with srp_clock_trunk, 132 um on met3 120 um on met4, 7 um of pin access

The flow ran from the floorplan to the final views, since the settings changed, and the stages up to detailed placement gave the same results as before.
The sign-off checks ``slack``, ``electrical``, ``clocks`` and ``routing`` passed on the final DEF (12 minutes).
The trunk report's own test still fails the layout with a trunk segment moved to met2, and the floorplan check passes.

Not checked
-----------

The whole sign-off was not run, so DRC, LVS, antennas, the grid, IR drop and power were not judged on this layout, and the GDS and the hand-off views were not rebuilt.
Equivalence, the scan shift simulation and the four-state run were not repeated on the final netlist.
The spacing of the trunk rule is checked by the router alone, because the trunk report judges layer and width and sign-off's routing check holds non-default nets to the LEF's spacing.
The keep-outs and the repair were tried on this layout only, and the next netlist will show whether eight rounds are always enough.

Second pass on the current netlist
----------------------------------

The netlist of the current RTL has 590 trunk nets on ``clk_core``.
On it the layout with the fix above failed the trunk report with 16 faults, 11.1 um of wire in six nets, while ``clk_adc`` and ``clk_apb`` passed.
The trunk repair of the detailed routing stage went from 11 failing nets to 1 in its eight rounds, and the repairs of the three ECO rounds ended with 15, 11 and 6.

.. code-block:: text

   fault clknet_5_6_0_clk_core_root13470: 0.65 um on met2, 0.14 um wide, at (3178.8 618.6)
   fault clknet_5_6_0_clk_core_root13470: 1.52 um on met1, 0.14 um wide, at (3178.8 618.6)
   fault clknet_0__00514_: 0.41 um on met3, 0.30 um wide, at (1940.8 776.0)
   fault clknet_0__00515_: 1.64 um on met3, 0.30 um wide, at (1941.7 755.0)
   fault clknet_0__00534_: 1.00 um on met3, 0.30 um wide, at (1759.1 760.4)

Cause
~~~~~

Three faults (2.5 um) lie on ``clknet_5_6_0_clk_core_root13470`` in the report queue's channel at the right core edge.
There the strap pair at x 3177.34 and 3180.10 um runs between ``u_report.u_queue_lo`` (right edge at x 3162.96 um) and the core edge (x 3193.32 um).
The keep-out covered the pair and the strip on the SRAM's side, so every site of those rows was kept out, and the search along the row found nothing.
Four trunk cells stayed in the channel: ``clkbuf_6_7_0``, ``clkbuf_7_8_0`` and ``clkbuf_8_11_0`` on the SRAM's side and ``clkbuf_leaf_262`` between the pair and the core edge.
The net came up from the gap between the two queue SRAMs on met4 at x 3188.7 um, east of the pair, since the report port wires fill the met4 tracks west of it, and reached ``clkbuf_6_7_0`` at x 3165.3 um by crossing the pair at y 618.6 um.
The crossing is a met1 and met2 jog between the vccd1 via stack at y 617.3 to 617.6 um and the vssd1 one at y 620.0 to 620.3 um, as in the first pass.

The other 13 faults (8.7 um in five nets) lie on the trunks of the matcher's gated clocks, where they cross the single vssd1 straps at x 1759.72 and 1939.72 um.
The root buffers of these trees (``clkbuf_0__00514_`` and its neighbours) stand in a band of rows between y 750 and 790 um, and several wide met3 wires cross each strap in that band, between the strap's via stacks every 5.44 um and among the matcher's own met2 and met3 signal wires.
The via stacks leave room for these wires, but the router changes track at the strap, and where a neighbour stands closer than the rule's spacing it draws that piece at default width.
Some of the narrow pieces are patches inside the net's own wide jog (``clknet_0__00514_`` at (1940.8 776.0)), others are met1 and met2 jogs under the strap.
The repair blocked each failing piece and routed its net alone again, and the next route put a similar piece one or two tracks away, so 4 to 18 nets failed in every round of the ECO repairs.

Fix
~~~

The keep-outs and the cell moves in the clock tree stage, and the trunk repair, were widened.

- A core edge within the channel reach (30 um) of a strap pair, on a side without an SRAM, closes the strip on that side as an SRAM does. Between an SRAM and a core edge the whole channel is kept out along the pair.
- A trunk cell that finds no free sites in its own row looks in the rows above and below, up to 100 rows away (``trunk_cell_row_search``), and takes the nearest free sites by horizontal plus vertical distance. It takes the orientation of its new row.
- A net that fails again in a later repair round is routed together with the signal nets that have a wire or via on the failing piece's layer within the 2 um access reach of it, whose wires are removed as well.

In this layout 213 of the 1,475 trunk cells moved and none stayed, against 209 moved and 4 stayed before.
The four cells of the right channel moved down into the gap between the two queue SRAMs (``clkbuf_6_7_0`` from about y 662 um to y 495 um).
In the detailed routing stage the repair began with 18 failing nets and left 8, against 11 and 1 before, all of them at the matcher's crossings, so these still do not close within one repair.
The repair of the first ECO round ended with 4 failing nets, and those of the second and third with none.
Routing the failing nets ahead of the others in the repair rounds was tried in a separate run of the detailed routing stage, and left the same 8 nets.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - This change
   * - Trunk report faults on ``clk_core``
     - 16 (11.1 um in 6 nets)
     - 0
   * - ``clk_core`` trunk on met3 / met4 (mm)
     - 82.7 / 58.9
     - 82.4 / 59.0
   * - Trunk cells left in a keep-out
     - 4
     - 0
   * - Failing trunk nets after the repair: detailed routing, ECO rounds 1 to 3
     - 1, 15, 11, 6
     - 8, 4, 0, 0
   * - Setup slack at ss, ``func``, flow (ns)
     - +1.439
     - +1.335
   * - Hold slack at ff, flow (ns)
     - +0.106
     - +0.106
   * - Slew misses in the flow's final report
     - 0
     - 3 (clock pins of ``_00588_``, slack -0.00 ns)
   * - Design area with the SRAMs (um²)
     - 5,448,830
     - 5,449,035
   * - Stage times from the clock tree to the end of the ECO (s)
     - 28 + 16 + 38 + 1 + 201 = 284
     - 46 + 21 + 146 + 1 + 122 = 336

The stage times are the clock tree, global routing, detailed routing, fill and ECO stages on four threads, taken from the dates of their databases.
In the detailed routing stage the repair rounds took 103 s of routing against 16 s before, because each round now routes the neighbouring nets as well.
Global routing ends with one gcell edge one track over its adjusted capacity, with free tracks on it (two edges by two tracks before).

.. code-block:: text

   PASS clk_core: 590 trunk nets with srp_clock_trunk, 82353 um on met3 59006 um on met4, 1018 um of pin access
   PASS clk_adc: 19 trunk nets with srp_clock_trunk, 1679 um on met3 531 um on met4, 34 um of pin access
   PASS clk_apb: 4 trunk nets with srp_clock_trunk, 100 um on met3 110 um on met4, 4 um of pin access

The sign-off checks ``slack``, ``electrical``, ``clocks`` and ``routing`` passed on the final DEF in 11 minutes on four threads, with setup slack +1.363 ns at ss in ``func``, hold slack +0.125 ns at ff and no router violations.
They were not run on the layout before this change.
The three slew misses of the flow's final report (clock pins behind the matcher's gate ``_00588_``, 0.35 ns against the 0.35 ns limit) did not appear in sign-off's electrical check.
The trunk report's own test still fails the layout with a trunk segment moved to met2 (``_00422_``), and the floorplan check passes.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 455 s
   PASS  slack        45 of 45 items passed, 456 s
   PASS  routing      6 of 6 items passed, 463 s
   PASS  clocks       22 of 22 items passed, 677 s

Not checked
~~~~~~~~~~~

The whole sign-off was not run, so DRC, LVS, antennas, the grid, IR drop and power were not judged on this layout, and the GDS and the hand-off views were not rebuilt.
Equivalence, the scan shift simulation and the four-state run were not repeated on the final netlist.
The clean result rests on the later ECO rounds, which route few nets, and not on the repair of the detailed routing stage, which still leaves the matcher's strap crossings open.
A netlist whose last ECO round has to route many trunk nets again may fail the report in the same place.
