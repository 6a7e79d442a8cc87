Clock spines for clk_core
=========================

The tree builder's ``clk_core`` trunk of run 7 was compared with a designed one: a spine for each register group of the floorplan, from a driver beside the root buffer to a tap at the centre of the group's clock pins, with the tree builder working only below the taps.
The spine layout was built by the scripts of commit 7be96b6 from the placed design of run 7 (commit 61536df), from the clock tree stage to the final views on four threads, and its timing, slew and clocks were judged by sign-off (``--only slack,electrical,clocks``).
The existing tree was kept.

Spines
------

Six groups were found by the units' instance names, and each took the clock pins of its units from the root net.

.. code-block:: text

   clk_core group matcher: 554 clock pins, tap at (1826.6 1369.0)
   clk_core group mode_s: 294 clock pins, tap at (2075.5 1557.1)
   clk_core group front_end: 295 clock pins, tap at (1535.5 973.5)
   clk_core group pulse_list: 269 clock pins, tap at (815.5 1558.7)
   clk_core group report: 126 clock pins, tap at (2615.5 889.7)
   clk_core group registers: 49 clock pins, tap at (1625.5 1745.4)

After the trees below the taps were built, the groups' mean clock arrivals at the slow corner lay between 3.63 ns (registers) and 5.36 ns (report).
The report spine runs about 2.2 mm with three repeaters, and its group sits behind four levels of the tree builder.
Delay cells ahead of the other spine drivers brought the means to between 5.26 and 5.49 ns, with 26 ``clkbuf_4`` cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree builder (run 7)
     - Spines
   * - ``clk_core`` trunk nets
     - 590
     - 733
   * - ``clk_core`` trunk wire on met3 / met4 (mm)
     - 82.4 / 59.0
     - 104.2 / 81.2
   * - Trunk nets off the rule before repair, detailed routing / ECO
     - 18 / 10
     - 6 / 4
   * - Trunk spacing faults on the final layout (report lines)
     - 12
     - 6
   * - Overflow at global routing (tracks)
     - 1
     - 2
   * - Hold buffers inserted at the clock tree / global routing stages
     - 1,555 / 2,323
     - 3,156 / 1,348
   * - Mean clock arrival of ``clk_core``, ss (ns)
     - 4.62
     - 4.90
   * - Skew over all registers (ns)
     - 0.55
     - 2.97
   * - Port-register skew, worst (ns)
     - 0.18
     - 1.75 (clocks check fails)
   * - Setup slack, ``func`` / ``shift`` at ss (ns)
     - +1.36 / +5.55
     - +0.42 / +2.63
   * - Hold slack at ff (ns)
     - +0.125
     - +0.122
   * - Total negative slack
     - 0
     - 0

The run 7 figures come from that run's sign-off (runs/signoff.csv) and its stage logs.
The spacing figure for run 7 is the extended trunk report on its layout.

Cause
-----

The spines shorten the trunk only above the taps, and that part was never the problem.
Each group still spans up to 2 mm (the matcher's registers run from x 349 to 2,381 um and y 555 to 1,580 um), so the tree builder still needs three or four levels below each tap, and every gate keeps its own levels below it.
With the tap nets and the gate nets listed, the tree builder balances each net's tree on its own and no longer balances the gated branches against one another or against the free flops.
Inside the Mode S group, registers behind a small gate see the clock 1.75 ns before the port registers' mean, which fails the port-register skew, and the skew over all registers rose from 0.55 to 2.97 ns.
Balancing the groups by their means cannot correct this, and the delay cells and repeaters lengthen the unshared clock path between groups, which costs setup through the derates (0.94 ns of setup slack lost in ``func``).
The spines and their delay cells also add 44 mm of wide wire.

The spines did lower the trunk faults before repair, from 18 nets to 6, because the taps stand clear of the straps and the tree builder's upper levels are gone.
The remaining faults lie in both layouts among the matcher's entry gates, where the first net below each gate is a short wide wire between two cells a few microns apart.

Kept
----

The tree builder's trunk stays.
The spine scripts were removed again in the next commit, and the clock tree stage is as in run 7.
The trunk faults before repair are treated at the matcher's gates, as recorded in runs/clock_trunk.rst.
