Release 1.2 ECO: dropped-sample count
=====================================

Release 1.2 widens the count of dropped samples that crosses from ``clk_adc`` to ``clk_core`` from 3 to 16 bits, so that ``CNT_DROPPED`` stays exact for up to 65,535 samples dropped while ``clk_core`` is stopped (:doc:`specification`, Sample intake).
In release 1.1 the count was carried in 3 bits, and 8 or more drops that the core had not yet counted lost a multiple of 8.
The change is made as a functional ECO on the routed release 1.1 database.
The release's RTL, testbench, constraints and layout scripts stay as they are, so ``make`` still rebuilds that database, and the change is a patch that is applied to a copy.

Logic change
------------

The patch (``eco/rtl_dropped_count.patch``) touches ``srp_adc_if`` alone.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Release 1.1
     - Release 1.2
   * - ``drop_gray``
     - ``clk_adc``
     - 3-bit Gray count of drops
     - 16-bit Gray count of drops
   * - ``g_drop_sync[i].u_sync``
     - ``clk_core``
     - 3 two-flop synchronizers
     - 16 two-flop synchronizers
   * - ``drop_seen``
     - ``clk_core``
     - 3-bit binary count of drops already counted
     - 16-bit binary count of drops already counted

The ADC side decodes ``drop_gray`` to binary by a prefix parity, adds one on a drop and encodes the sum again.
The core side compares the synchronized Gray count with the Gray code of ``drop_seen`` and raises ``dropped_inc`` while they differ and the core is not held by a reset.
Each ``dropped_inc`` adds one to ``drop_seen`` and to ``CNT_DROPPED``.
The comparison is made in Gray code, which is equal exactly when the binary counts are, so the core needs no 16-bit decode.
A pending count of 65,536 or more wraps, which gives the loss stated in :doc:`specification`.
No other register, port or memory changes.

Crossing
--------

``drop_gray`` changes in at most one bit per ``clk_adc`` cycle, and only on a drop, so each ``clk_core`` sample of the synchronizers sees either the old or the new count.
The paths from ``drop_gray`` to the first synchronizer stage fall under the crossing bound of ``constraints/srp_crossings.sdc`` (13.333 ns, one ``clk_core`` period, clock latency ignored).
The bits therefore settle within 13.333 ns of each other, well inside the 50 ns ``clk_adc`` period, so no sample can mix two counts.
The sign-off crossing table names the registers by their base name (``u_adc_if.drop_gray``), which covers all 16 bits.

Resets
------

A core reset clears ``drop_seen`` and the synchronizers asynchronously, and the ADC side clears ``drop_gray`` while it sees the core's stretch, as it did with 3 bits.
Drops still pending when the core reset starts are lost with ``CNT_DROPPED``, which the core reset clears as well.
No sample is written or dropped while the ADC side sees the core reset, so the count starts again from 0 on both sides.
An ADC reset leaves ``drop_gray`` as it is and stops the writes, so no drop is lost and none is added during the reset, and the core goes on counting pending drops.

Implementation
--------------

The ECO runs on the routed release 1.1 database (``build/srp/layout/final.odb``) in stages, each a script in ``eco/`` that saves its database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - What it does
   * - Synthesis
     - ``tools/synth.tcl``
     - synthesizes the patched copy with the release's script and constraints
   * - Cones
     - ``eco/cones.py``
     - finds every register input, clock-gate enable, macro input and output whose function changed, and lists the gates of the patched netlist behind it
   * - Import
     - ``eco/import.tcl``
     - adds the new flops as scan flops and the listed gates, reconnects the changed pins and removes the gates that no longer drive anything
   * - Placement
     - ``eco/place.tcl``
     - places the new cells with every release cell locked
   * - Scan and clock
     - ``eco/scan_clock.tcl``
     - clocks each new flop from an existing leaf net and stitches it into a chain of its clock
   * - Routing
     - ``eco/route.tcl``
     - routes the changed nets again, globally and then in detail
   * - Repair
     - ``eco/repair.tcl``
     - repairs slew, setup and hold on the extracted wires, sizing only new cells and adding buffers
   * - Antennas and final views
     - ``flow/antenna.tcl``, ``flow/final.tcl``
     - the release's own antenna and final stages, run in the ECO's folder

Cones.
Synthesis of the patched RTL builds the whole netlist afresh, so gate and net names of the two netlists do not match and only the registers keep their names.
``eco/cones.py`` therefore compares functions, not structure.
It simulates the release and the patched netlists on the same random values of their shared start points (register outputs by name, input ports, macro outputs), 4,096 patterns at once.
An end point of the patched netlist is changed if its values differ from the release's, if it reads a register that the release lacks, or if its register is new.
Its cone is taken from the patched netlist down to start points, or down to a net whose values and start points equal those of a release end point, which the layout already holds as the net on that pin.
Of several such pins the one with the nearest name is taken, so that, for example, the new flops of ``drop_seen`` take their reset from the net of ``drop_seen[2]``.
The random values make this a filter, not a proof: sign-off's equivalence check proves the final netlist against the resynthesized patched RTL.

Placement.
The fill is removed, each new cell starts at the mean location of the placed cells it connects to, and the placer legalizes the new cells with every release cell locked.
Every release cell then gets its own status back.

Scan and clock.
Each new flop is a sink of an existing leaf net of its clock, so the tree gains sinks and no branch, and no trunk net is touched.
Only leaves below the clock's root buffer count, never one behind a clock gate, since a gated leaf would hold the flop while its gate is closed.
A leaf is judged by its nearest existing sink, because the router joins the new clock pin to the nearest part of the leaf's route.
That sink must lie within 100 um of the flop, or 300 um for a synchronizer flop, which has no logic before it in its own clock and whose input path is bounded like every crossing.
Of those leaves the one with the least cost is taken: the offset of its clock arrival from the arrival at a release register of the same name but for its bit indexes (``drop_seen[2]`` for ``drop_seen[9]``), plus 1 ps for each micrometre to its nearest sink.
The leaf keeps the new sink only while the slew at each of its sinks stays below 0.20 ns in the placement estimate. The tree stage's own guard of 0.24 ns let a leaf reach 162 ps at the typical corner in a trial, beyond the 150 ps limit, and 0.20 ns kept every leaf within it.
The second stage of a synchronizer takes the leaf of its first stage where that leaf keeps its slew, so that no hold buffer goes between the two stages.
The stage fails when no leaf qualifies, and it never widens its search.
Each new flop enters a chain of its clock just ahead of a nearby flop of that chain, never ahead of the first, so chain count, ports and ends stay, and a longer chain counts as 10 um further away per flop to keep the chains balanced.
The stage traces every chain again and writes the chain report that the scan shift simulation reads.

Routing.
The global router follows changes of connection only within its own session.
The routing stage therefore removes the wires of every net that an earlier stage changed, takes each such net off one of its pins and puts it back after ``global_route -start_incremental``, and routes them with ``-end_incremental`` and the release's detailed routing, antenna and trunk repair.

Repair.
Slew, setup and hold are repaired in rounds on extracted wires at both corners, as in the release's ECO stage, but every release cell is marked do-not-touch and locked, so the repair only sizes new cells and adds buffers.
The hold margin is 0.025 ns, the measured error of the extracted estimate against sign-off at ff for this stage (:doc:`implementation`, Hold margins), and the hold repair takes only the ends below it. Padding the ends that meet it narrowly put about 130 buffers on release paths in a trial and took the cells added over their bound (tools/README.rst).
The flow's constraints leave ``scan_en`` free, as in every release stage, so shift paths through the new chain links are timed and repaired together with the functional ones.
The setup margin is 0.5 ns, because the imported counters run through carry chains of single-strength cells, which only the new cells can be sized to speed up.

Frozen layout
-------------

The ECO's sign-off configuration (``signoff/srp_eco.toml``) includes the locked limits unchanged, and its ``[frozen]`` table starts from the rebuilt release 1.1 layout.
It keeps ports, pins, pin order, outline, placement and clock tree.
Its exceptions are the 27 gates and buffers that the import removes (the next-state logic of ``drop_gray[2:0]`` and ``drop_seen[2:0]`` and the enable of ``CNT_DROPPED``'s clock gate), which placement counts as removed, and the 52 new flops, which the clock tree counts as added sinks.
The exceptions name cells of one build, so ``make signoff`` compares them with the cells that the import of that build removed and added (``eco/check_except.py``), and fails on any difference.
Fill and decap cells are outside the comparison: the ECO removes and places them again, and neither ``placement`` nor ``cells_added`` counts them.
The configuration also holds the ECO's own targets as goals: ``cells_moved`` at most 0 and ``cells_added`` at most 446, with ``cells_resized``, ``cells_removed`` and ``nets_rerouted`` recorded.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Bound
   * - ``frozen``
     - passes
   * - ``cells_moved``
     - 0
   * - ``cells_added``
     - at most twice the estimate, 446
   * - ``nets_rerouted``
     - recorded
   * - Release 1.1 targets
     - every one still met on the ECO layout: setup and hold in both modes, slew, port budgets, DRC, antennas, trunk report, IR stand-in, outline, throughput
   * - Bench
     - every release run and the patch's runs pass on the patched RTL and on the ECO netlist, with coverage and mutants within the locked limits
   * - Scan and resets
     - shift through every chain of the ECO netlist, four-state reset run, reset-domain runs with the new count

The estimate of the change, 223 cells, was taken from the cone report of ``eco/cones.py`` before the layout stages first ran: 52 flops and 171 gates of the patched netlist.
It leaves out the buffers and hold cells that the repair adds.

Release 1.4 ECO: reset windows of the register interface
========================================================

Release 1.4 closes two reset windows of the register interface, which the reset sweep found (runs/reset_windows.rst).
In release 1.2 the core acknowledged an angle-table write at the end of its execute cycle, while the write reached the registered inputs of the angle-table macros only at the next edge, or one edge later when a lookup of the same bin delayed it.
A core reset between the acknowledge and that edge cleared the pending write, while the APB side, which had already sampled the acknowledge, completed the access without ``apb_pslverr``, so a completed write was lost.
The APB side also refused an access during a core reset only once the handshake of the access before had returned, so an access that met a core reset in that cycle ended with ``apb_pslverr`` one ``clk_apb`` cycle late.
Both windows exist at 75 MHz, the first at 90 MHz as well, since the three clocks are asynchronous.
Release 1.4 is a second functional ECO, made on the routed release 1.2 database, and release 1.2's RTL, patches, stages and layout stay as they are.

Logic change
------------

The patch ``eco/rtl_reset_window.patch`` touches ``srp_regs`` and ``srp_apb``.
An angle-table write now waits out the read delay, so the acknowledge rises three edges after the end of the execute cycle, when the macros have registered the write in either case.
The read data of a write are not reloaded from the angle table, so an angle-table write returns read data 0 as in release 1.2.
An access during a core reset is refused as soon as no request is pending, whether or not the acknowledge of the last access has fallen.
No register, port or memory is added.

.. list-table::
   :header-rows: 1

   * - End point
     - Release 1.2
     - Release 1.4
   * - ``u_regs.acknowledge``
     - set at the end of the execute cycle of every access but an angle-table read
     - set at the end of the execute cycle of a register access, and three edges later for an angle-table access
   * - ``u_regs.read_wait[0]``
     - set by the execute cycle of an angle-table read
     - set by the execute cycle of any angle-table access
   * - enable of ``u_regs.u_rdata_gate``
     - execute cycle, or end of the read wait
     - execute cycle, or end of the read wait of a read
   * - ``u_apb.apb_pready``, ``u_apb.apb_pslverr``, ``u_apb.apb_prdata`` and the enable of ``u_apb.u_prdata_gate``
     - refusal while neither a request nor the return of the last handshake is pending
     - refusal while no request is pending

An angle-table write takes one ``clk_apb`` cycle more than in release 1.2 (:doc:`interface`, Access time).
The testbench patch ``eco/tb_reset_window.patch`` adds the reset sweep and the window run, which fails on release 1.2's RTL, and makes every run independent of the core period (:doc:`verification`).

Implementation
--------------

The ECO runs the stages of release 1.2's ECO in ``build/srp_eco2`` through a second make (``make eco2``, ``make eco2-TARGET``).
Its start is release 1.2's final layout (``build/srp_eco/layout/final.odb``), and the cones are compared with release 1.2's synthesized netlist.
Its new cells and nets are named ``eco2_``, since the import of the first ECO named its own ``eco_`` and the synthesized netlists number their gates alike, and the import stops on a cell name that the start layout already holds.
The cone report names 38 changed end points and 50 cells of the patched netlist, which is the estimate of the change.
The import removes 43 release 1.2 gates and adds no flop, so the scan chains and the clock tree are unchanged.
The repair keeps every release 1.2 cell fixed and only sizes new cells and adds buffers.

Frozen layout
-------------

The sign-off configuration ``signoff/srp_eco2.toml`` (``srp-eco2``) includes the locked limits unchanged.
Its ``[frozen]`` table starts from release 1.2's final layout and keeps ports, pins, pin order, outline, placement and clock tree.
Its exceptions are the 43 removed gates, which ``make eco2-check-eco-except`` compares with the cells that the import of the same build removed, and ``make eco2-test-check-eco-except`` must see that check fail on a list without ``_28024_``.
Its goals are ``cells_moved`` at most 0 and ``cells_added`` at most 100, twice the estimate, with ``cells_resized``, ``cells_removed`` and ``nets_rerouted`` recorded.
Every target of release 1.2 holds on the new layout as well, and the same project checks run on it.

Release 1.5 ECO: front-end state at a core reset
================================================

Release 1.5 clears the front end's smoothing history and noise floors on a core reset.
In release 1.4 these registers were cleared only by the restart of the signal path, which follows the ADC reset, so after a core reset alone the first smoothed samples used samples taken before the reset and the amplitudes, angles and side-lobe flags were offset by the old floors.
Release 1.5 is a third functional ECO of the 75 MHz block, made on its routed release 1.4 database, and the same ECO of the 90 MHz grade on the grade's routed release 1.4 database; the RTL, patches, stages and layouts of releases 1.2 and 1.4 stay as they are.

Logic change
------------

The patch ``eco/rtl_frontend_reset.patch`` touches ``srp_frontend`` alone.
The history and the floor of each channel are cleared while the signal path restarts or the core is in reset, and their clock gates open during the reset, as the sample counter's gate already does.
No register, port or memory is added.

.. list-table::
   :header-rows: 1

   * - End points
     - Release 1.4
     - Release 1.5
   * - ``last1``, ``last2`` and ``level`` of ``u_frontend.g_channel[0..2]``, 120 register inputs
     - next value, or 0 during a restart
     - the same, and 0 during a core reset
   * - enables of ``u_history_gate`` and ``u_floor_gate`` of each channel
     - the channel's slot or update, or a restart
     - the same, or a core reset

The testbench patch ``eco/tb_frontend_reset.patch`` adds ``+test=reset_frontend``, which fails on release 1.4's RTL (:doc:`verification`, Front-end reset).

Implementation
--------------

The ECO runs the stages of release 1.2's ECO in ``build/srp_eco3`` through a second make (``make eco3``, ``make eco3-TARGET``), with release 1.4's final layout (``build/srp_eco2/layout/final.odb``) as its start and release 1.4's synthesized netlist as the one that the cones are compared with.
Its new cells and nets are named ``eco3_``.

Each changed end point's new function is its release function combined with the core reset, so the cone step keeps the release cone and puts one gate in front of the end point (``--decompose`` of ``eco/cones.py``).
For every changed end point it looks for a release end-point net that gives the new values from the old ones through an AND or an OR gate, either polarity, on the same random start values, and takes the net with the fewest start points.
For all 126 end points this is the core reset as the frontend's own flops receive it at their reset pins: 120 ``and2`` cells before the register inputs and 6 ``or2b`` cells before the gate enables.
Rebuilt from the patched netlist's gates instead, the floor update came back as a ripple of ``fa_2`` cells, 233 cells in all, whose paths the repair, which may only size new cells and add buffers, left at -1.58 ns at ss (runs/frontend_reset.rst).
The import removes no cell and adds no flop, so the scan chains and the clock tree are unchanged, and the repair keeps every release 1.4 cell fixed.
The equivalence check compares the ECO layout's netlist with the resynthesized patched RTL.

The grade takes the same ECO in ``build/srp90_eco3`` (``make srp90-eco3``, ``make srp90-eco3-TARGET``), with the grade's constraints, layout settings and period.
Its start is the grade's release 1.4 final layout (``build/srp90/layout/final.odb``), which the grade's flow, frozen at release 1.4 with its hold margins, rebuilds, and ``make srp90-release-1-4-def`` holds that layout's DEF to release 1.4's.
The cones are compared with the grade's release 1.4 synthesized netlist, and the cone step finds the same 126 end points and the same 120 ``and2`` and 6 ``or2b`` cells.
The grade's tree holds dummy loads of the tree builder, inverters whose output drives no net, which the clock step passes over.

Frozen layout
-------------

The sign-off configuration ``signoff/srp_eco3.toml`` (``srp-eco3``) includes the locked limits unchanged.
Its ``[frozen]`` table starts from release 1.4's final layout and keeps ports, pins, pin order, outline, placement and clock tree, with no exception, since no release 1.4 cell is removed.
``make eco3-check-eco-except`` compares the empty list with the import, and ``make eco3-test-check-eco-except`` must see that check fail on a list that names one of the added gates.
Its goals are ``cells_moved`` at most 0 and ``cells_added`` at most 252, twice the estimate, with ``cells_resized``, ``cells_removed`` and ``nets_rerouted`` recorded.
The grade's configuration ``signoff/srp90_eco3.toml`` (``srp90-eco3``) includes the grade's locked limits unchanged, and its ``[frozen]`` table and goals are the same against the grade's release 1.4 final layout.
Every target of release 1.4 holds on the new layouts as well, and the same project checks run on them, with the grade's pin, clock slew and bench-at-period runs.
