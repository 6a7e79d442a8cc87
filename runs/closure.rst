Closure after the first full pass
=================================

Run 7 (commit 61536df) ended in SIGNOFF OPEN with the supply rows of design review R11, one track of global-route overflow, a trunk that passed its report only after a repair that depended on the layout, and no check of the trunk's spacing.
This record covers the changes from there to run 9, a whole sign-off from an empty build of commit e1b66e0 (``make signoff THREADS=4 SIGNOFF_ARGS=--record``), and the sign-off findings that came up on the way.

Global-route overflow
---------------------

Run 7 ended global routing one track over the adjusted capacity on one met1 edge at x 1,456 to 1,463 um, y 1,580 to 1,587 um, the right end of the pulse list's middle channel.

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:_15348_ net:_15349_ ... net:clknet_leaf_0__00568_ net:clknet_leaf_8_clk_core_root13470 ...
     comment: capacity:21 usage:20 congestion:1
     bbox = (1455.9000, 1580.1000) - (1462.8000, 1587.0000) on Layer -

The cells there are not dense.
The last 80 um of the channel held 26% cells by area, and the 80 um past its mouth 52%, mostly read capture registers, bank-select gates and the buffers that timing and hold repair put on the read and write data (269 and 256 of them in the channel).
The edge is full because every signal between the channel and the matcher leaves through that one mouth, the read data of all four read ports among them, so the horizontal tracks at the mouth, and not the cells, set the limit.
The channel was 66.5 um high between the rows.
It is now one SRAM edge pitch wider, 73.4 um, with the lower row 6.9 um lower, which keeps the top edges 0.8 um above a multiple of 6.9 um and leaves the channel above the notch 23 um narrower.
Global routing then ends with no overflow in two trial runs from the new floorplan and in run 9, with no edge over its adjusted capacity after the extra iterations and none after the incremental route that follows the repairs.
The tightest area is still the mouth, at 118% of what detailed routing can fill.
The lower row's ring sides now meet the met5 feed line at y 1,125 um, so the sign-off feed points were generated again (``make power-sources``), with four more sources.
The ``global_route`` row left ``signoff/pending``.

Clock trunk
-----------

A designed trunk of spines was built and lost against the tree builder's (runs/clock_spines.rst), so the tree builder's trunk stays.
Its robustness was then worked on at the causes that the repair logs show.

With the spacing check in the repair, the repair first made things worse.
From the placed design of the wider channel, detailed routing began with 15 failing trunk nets and twelve rounds ended with 22, and the ECO's repair ended with 25.
Two causes were found in the failing pieces.

* A repeated failure had its neighbouring nets routed again, and those included trunk nets that kept the rule, which then failed elsewhere. Only plain signal nets are now rerouted as neighbours.
* The net from a clock gate to its single tree buffer is a trunk net a few microns long. The router took up to 4.7 um of it on met1 between the pins, outside the 2 um access reach (``_00511_``, ``met1 3.60 x 0.14 um at (1937.90 798.08)``). Such a buffer is now set against its gate, which puts the whole net within reach (140 pairs in run 9).

From the same placement the repair after detailed routing then ended with 0 failing nets after five rounds (17 before it).
In run 9, whose placement differs through the changes below, detailed routing begins with 19 failing trunk nets and ends its twelve rounds with 8, and the ECO's first round begins with 7 and ends with 0 after four rounds.
Most failing pieces are wide wires that the router narrows to the default width where it cannot keep the rule near crowded pins, among the matcher's 48 entry gates and their first tree buffers (about 45 trunk cells in 110 x 80 um around x 1,900 um, y 780 um), and pin access a little longer than 2 um.
The router reports them itself, for example ``DRT-9919 83.7 um of wire of 13 nets could not keep their non-default rule away from pins and are written as taper``.
The trunk therefore still depends on the repair, and it is not robust in the sense asked: a run that ends with a failing trunk net fails the trunk report in ``make signoff``.
Wider padding of the trunk cells (eight sites) and a 10 um keep-out around the SRAMs were tried on the same placement and did not lower the count before the repair (15 nets), and ``detailed_route -first_nets`` with the trunk nets gave the same routes.

Findings of sign-off on the way
-------------------------------

Sign-off runs of slack, electrical and clocks on the layouts of commits 004e672 and 3ffe3ee, and a whole sign-off of commit a4d09f0 that was stopped once its antenna check had failed, found four faults, each fixed at its cause.

.. list-table::
   :header-rows: 1

   * - Finding
     - Cause
     - Fix
   * - ``port_buffers: 1 ports meet logic with no buffer or pad between: rst_adc_n``
     - A timing repair after placement removed the buffer that ``buffer_ports`` had put on the port. Run 7 passed because a slew buffer happened to stand there.
     - The 246 port buffers are ``dont_touch`` from the repair stage on.
   * - ``slew/func/tt_025C_1v80: 152.7 ps (at most 150)``, three registers of the pulse list's write address
     - Their ``clkbuf_4`` leaf driver was moved 250 um out of the strap-pair strip at the left core edge, and its leaf wire gave 0.233 ns at ss, 153 ps at the typical corner.
     - Leaf drivers more than 180 um from a sink take ``clkbuf_16`` (13 in run 9). The tree builder's own leaves reach about 150 um.
   * - ``port_skew/func/ss_100C_1v60/clk_core: 0.59905 ns (at most 0.5)``, 47 port registers, the scheduler window register among them
     - The ECO's repair of 11 clock nets near their slew limit brought 55 of the 132 port registers 0.3 to 0.7 ns ahead of the mean arrival.
     - After each round's clock repairs the ECO puts a ``clkbuf_4`` ahead of the port registers of a leaf that are more than 0.3 ns early (22 in run 9). Port registers then lie between 0.30 ns before and 0.39 ns after the mean at ss.
   * - ``nets: 1 nets break an antenna rule: net1767 on met4 at u_pulse_list.u_bank0_lo.u_macro/din0[3] (ratio 1359.73, at most 400.00)``
     - The flow's own antenna check allowed that pin a side-area ratio of 3,135 and passed it.
     - An antenna stage after the ECO runs the check that sign-off runs and puts a diode beside each pin that it fails (1 in run 9).

Supplies
--------

``make check-supplies`` and ``make ir-routed`` now stand in for the R11 rows on the routed database (doc/verification.rst, Checks beyond the testbench).
On run 9 both pass: each supply is nine pieces, each with a met4 pin crossed by two or more met5 straps, and the static drop is 0.27% on ``vccd1`` and 0.25% on ``vssd1`` at the sign-off workload (57.0 mW with 5 mW for each SRAM), worst at the ring of ``u_pulse_list.u_bank1_hi.u_macro``.
Sign-off's LVS report on run 9 shows the supply pieces as the only difference:

.. code-block:: text

   PASS  gds/wires: 0 shapes of the database are missing from the GDS
   PASS  gds/cells: 0 cells differ between the GDS and the database
   PASS  gds/macros: 0 macros differ from their own GDS files
   FAIL  opens: 2 opens: vccd1 is in 9 pieces, the smallest with u_angle_table.u_hi.u_macro/vccd1 (1543.25, 260.57), the port vccd1 (1765.27, 260.57) and 1 more, vssd1 is in 9 pieces, the smallest with u_angle_table.u_hi.u_macro/vssd1 (1543.25, 260.57), the port vssd1 (1317.83, 260.57) and 1 more
   PASS  shorts: 0 shorts
   PASS  cell_pins: 0 LEF pins have no label in their cell's layout
   PASS  ports: 0 port faults
   PASS  devices: 0 devices or device layers are drawn outside the netlist's cells
   PASS  top/srp_top: compared 369976 instances, 57423 nets and 268 ports

Every device, signal net and port matches, and the only failing item is the nine pieces of each supply, which the chip's met5 joins.

Results
-------

The verdict of run 9, as ``make signoff`` printed it:

.. code-block:: text

   N/A   faults       no [[fault]] is listed for this run
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   OPEN  grid         5 of 7 items passed, 170 s
   OPEN  ir           0 of 2 items passed, 609 s
   OPEN  lvs          11 of 12 items passed, 1564 s
   OPEN  macros       12 of 15 items passed, 307 s
   PASS  antenna      1 of 1 items passed, 209 s
   PASS  bench        15 of 15 items passed, 213 s
   PASS  clocks       22 of 22 items passed, 687 s
   PASS  constrained  19 of 19 items passed, 687 s
   PASS  corners      12 of 12 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 275 s
   PASS  crossings    13 of 13 items passed, 235 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  drc          3 of 3 items passed, 3211 s
   PASS  electrical   19 of 19 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 194 s
   PASS  exceptions   3 of 3 items passed, 686 s
   PASS  gatesim      20 of 20 items passed, 544 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 805 s
   PASS  parasitics   3 of 3 items passed, 314 s
   PASS  placement    4 of 4 items passed, 544 s
   PASS  power        5 of 5 items passed, 596 s
   PASS  routing      6 of 6 items passed, 652 s
   PASS  rtl          6 of 6 items passed, 773 s
   PASS  sdc          24 of 24 items passed, 691 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  slack        45 of 45 items passed, 328 s
   PASS  structure    7 of 7 items passed, 51 s
   SIGNOFF OPEN srp (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7 (61536df)
     - Run 9 (e1b66e0)
   * - Sign-off verdict
     - OPEN, 25 checks pass
     - OPEN, 25 checks pass
   * - Global-route overflow (tracks)
     - 1
     - 0
   * - ``clk_core`` trunk nets, wire on met3 / met4 (mm)
     - 590, 82.4 / 59.0
     - 850, 89.0 / 62.3
   * - Trunk nets failing before the repair, detailed routing / first ECO round
     - 18 / 10
     - 19 / 7
   * - Trunk spacing faults on the final layout
     - 12 (extended report)
     - 0
   * - Setup slack at ss, ``func`` / ``shift`` (ns)
     - +1.36 / +5.55
     - +1.30 / +3.94
   * - Hold slack at ff (ns)
     - +0.125
     - +0.109
   * - Skew over all registers / port registers (ns)
     - 0.55 / 0.18
     - 1.10 / 0.34
   * - Clock slew at the typical corner (ps)
     - 137
     - 139
   * - DRC markers, deck / router
     - 0 / 0
     - 0 / 0
   * - Power on the workload (mW)
     - 83.1
     - 84.6
   * - Static IR drop of the routed block, vccd1 / vssd1
     - 0.28% / 0.25% (stand-in on run 7's layout)
     - 0.27% / 0.25%
   * - Mutants killed, all / control
     - 27 of 30 / 19 of 20
     - 29 of 30 / 20 of 20

Still open
----------

* The grid, macro supply, IR and LVS rows of ``signoff/pending`` stay as 'tool:' rows (design review R11), with the routed stand-ins above.
* The trunk passes its report only after the scripted repair, as described above.
* Scan links between clock branches take hold cells: in run 9, 2,518 of the 7,855 hold cells drive a scan input directly (design review R35).
* The skew over all registers rose from 0.55 to 1.10 ns. Its cause was not traced; the delay cells ahead of the port registers, the leaf drivers sized up and the clock nets that the ECO repairs all move register arrivals. Setup slack in ``shift`` fell from +5.55 to +3.94 ns and in ``func`` from +1.36 to +1.30 ns. No limit binds it, and it is recorded here.
