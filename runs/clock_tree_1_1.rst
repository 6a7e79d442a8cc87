Clock Tree Trials for Release 1.1
=================================

The clock tree changes of release 1.1 were chosen from trials on the placed design of the release 1.0 build (its
``detail_place.odb``, run 11), each taken through the tree stage, global and detailed routing and, unless noted, the ECO,
on four threads.
Each routed database was extracted by OpenROAD with the kit's rules, as sign-off extracts, and traced with
``scripts/clock_trace.tcl`` at ss (runs/clock_skew_trace.rst).
Trials v1 to v3 stop before the ECO, and t1 to t4 still use the release 1.0 hold margins and scan order.

.. list-table:: Trials on the release 1.0 placement
   :header-rows: 1
   :widths: 6 40 10 16 10 10

   * - Trial
     - Change
     - ``clk_core`` spread, ss
     - Trunk nets off the rule: first route / after its repair / after the ECO
     - Worst clock net slew, ss
     - Hold cells
   * - run 11
     - release 1.0
     - 0.932 ns
     - 19 / 8 / 0
     - below 0.35 ns after the ECO's copies
     - 8,255
   * - v1
     - tree builder skew bound 0.2 ns instead of 0.5 ns
     - 0.418 ns
     - 18 / 0 / -
     - 0.360 ns
     - 3,140
   * - v2
     - tree builder slews 0.16 / 0.22 ns instead of 0.22 / 0.27 ns
     - 0.782 ns
     - 15 / 18 / -
     - 0.420 ns
     - 2,511
   * - t1
     - v1, and a tree-stage slew guard at 0.25 ns (size up, split with the copy halfway, buffer after a gate); the ECO copies nothing
     - 0.493 ns
     - 32 / 33 / 7
     - 0.374 ns
     - 5,608
   * - t2
     - t1, and clock gates moved apart on a 20 um lattice before the tree
     - 0.758 ns
     - 17 / 3 / 0
     - 0.345 ns
     - 5,916
   * - t4
     - guard at 0.21 ns, copies beside their drivers
     - 0.640 ns
     - 41 / 62 / 13
     - 0.363 ns
     - 4,037
   * - c2
     - guard at 0.24 ns with restitched scan chains, eight sites of trunk cell padding instead of four
     - not finished
     - 27 / 74 / -
     - -
     - -
   * - B0
     - v1 with the restitched scan chains, the measured hold margins and an ECO that only sizes clock buffers
     - 0.433 ns
     - 17 / 10 / 0
     - 0.364 ns
     - 941
   * - B4
     - B0, and clock gates moved apart on a 30 um lattice after the tree
     - 0.557 ns
     - 12 / 2 / 0
     - 0.356 ns
     - 976
   * - B7
     - B0 with the tree's wires sized for 0.18 ns
     - 0.449 ns
     - 18 / 0 / 0
     - 0.371 ns
     - 1,298
   * - G7
     - B7, and the guard at 0.24 ns on the nets below a gate's single buffer only
     - 0.428 ns
     - 18 / 20 / 21
     - 0.324 ns
     - 1,204
   * - G6a
     - G7 with the 30 um gate lattice, and spacing faults rerouted with the trunk wire they face
     - 0.534 ns
     - 17 / 0 / 0
     - 0.331 ns
     - 1,316
   * - G7a
     - G7 with spacing faults rerouted with the trunk wire they face (release 1.1)
     - 0.428 ns
     - 18 / 0 / 0
     - 0.331 ns
     - 1,233

The skew bound alone took the routed spread from 0.52 to 0.42 ns and the tree from 1,551 to 1,256 buffers.
Tighter slews for the tree builder made the tree deeper and its skew larger.
The nets that stay above the 0.35 ns limit once extracted are the single buffers below the matcher's entry gates, each of
which drives five leaf buffers over about 700 um across the interleaved entries, where the routed wire is 1.3 to 1.55
times the net's half perimeter.
Mending every net in the tree stage (t1, t4) or spreading the clock gates (t2, B4, G6a) cost skew, and copies in the
crowded matcher made the trunk repair diverge.
Mending only the nets below a gate's single buffer, with a copy halfway to the loads it takes, kept every clock net under
0.332 ns at ss and the skew at 0.43 ns.

The restitched scan chains and the measured margins took the hold cells from 8,255 to 900 to 1,300.

In G7 the trunk repair stalled on two spacing faults, each a full-width trunk wire against another trunk net's line end.
The repair had rerouted only the signal nets beside a repeated fault.
It now reroutes a repeated spacing fault together with the trunk wires it faces, and converged in G6a and G7a.

Trunk nets after the first detailed route
-----------------------------------------

No trial kept every trunk net on the rule in the router's first pass.
The faults of B0's first pass fall into three kinds, by the distance of each narrowed or lower piece from the nearest
pin of its net and from the nearest met4 strap:

* pin access longer than the 2 um reach, mostly met2 legs of 2.2 to 4.9 um from a clock gate or buffer pin to a met3
  track, where the met3 tracks next to the pin are taken,
* narrowed met3 where a wide wire crosses a strap column (within 1.5 um of a strap, 10 to 125 um from any pin), at the
  via stacks of design review R38,
* narrowed met3 and met4 pieces of 3 to 15 um among the matcher's entry gates and their buffers.

The release layout (run 12) shows the same kinds.
Of the 15 nets that its first pass leaves off the rule, 9 narrow to 0.3 um on met3 within 2 um of a strap and 14 to
150 um from any pin of their own, 5 reach a pin by a met1 or met2 leg longer than 2 um, and 3 narrow in the middle
of a route among the matcher's gates, two nets having faults of two kinds.
The router reports its own narrowing near pins, 13 times in the stage (``DRT-9919``):

.. code-block:: text

   [WARNING DRT-9919] 50.9 um of wire of 10 nets could not keep their non-default rule away from pins and are written as taper.
   clk_adc_root13551                 met2 0.14 x 2.86 um  at the CLK pin of u_adc_if.g_entry[1].u_entry_gate.u_gate
   clknet_0__00509_                  met3 0.30 x 0.99 um  27 um from its pins, 0.35 um from a strap
   clknet_0__00543_                  met3 3.06 x 0.30 um  95 um from its pins, 0.74 um from a strap
   clknet_leaf_0_clk_core_root13550  met4 0.30 x 1.66 um  7 um from the CLK pin of u_acmatch.g_entry[39].u_entry_gate.u_gate

The strap crossings are the largest share, so the next step is in the grid rather than the placement: a trunk needs
met3 tracks clear of the via stacks where it crosses a strap pair.

Three placements around those pins were tried: the clock gates apart on a 20 um lattice before the tree (t2, 17 nets
against 18), eight sites of padding around every trunk cell (c2, 27 against 29), and the gates apart on a 30 um lattice
after the tree (B4, 12 against 17; G6a, 17).
None brought the first pass to zero, and the lattices raised the skew by 0.07 to 0.3 ns.
The trunk is therefore kept by the repair after detailed routing, which the ECO's own repair follows as a safety net,
and the target stays listed in ``signoff/pending``.
