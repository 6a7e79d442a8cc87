Release 1.2
===========

Release 1.2 makes ``CNT_DROPPED`` exact for up to 65,535 samples dropped while ``clk_core`` is stopped, by a functional ECO on the routed release 1.1 database (:doc:`../doc/eco`).
The RTL and testbench change is a patch in ``eco/`` that make applies to a copy, and the release's RTL, testbench, constraints and layout scripts are unchanged.
Run 14 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of commit c747c25, with an empty build folder and the lock beside it.

It rebuilt release 1.1 first, and its final DEF equals run 13's byte for byte (``make release-def``).
It then synthesized the patched copy, found the changed cones, ran the six ECO stages on the release database, built the views from the ECO layout and ran the ECO's sign-off configuration (``signoff/srp_eco.toml``) in full with the project's checks.
The sign-off ended in SIGNOFF OPEN: 26 checks passed, ``frozen`` among them, and only the four 'tool:' rows of design review R11 are open, as in release 1.1.
It wrote the ``srp-eco`` rows of ``runs/signoff.csv`` and took 96 minutes, most of it in the DRC and LVS decks.

One project check failed, on a fault of the make rules, not of the layout.
The second make, which runs the release's rules on the ECO's folder, passed the patched sources as ``DESIGN_SOURCES``, from which the first make forms the patched copy's own list, so the second make rewrote that list with every name prefixed twice and the grade check's resynthesis of the patched copy stopped (``SV-001 cannot read build/srp_eco/src/build/srp_eco/src/rtl/srp_sync.sv``), deleting the netlist that sign-off had already read.
``make`` therefore ended with status 2.
Commit 3c59d99 passes those sources by their own variables.
In the same build folder the list was then written again, the patched copy synthesized again to a netlist equal byte for byte to that of an earlier build of the same commit's flow, and ``check-grade`` passed on it.
Every other project check and every test of a check passed in run 14.

Run 15 is the same command from a clean checkout of commit 8a89450, whose make rules and scripts are those of release 1.2.
It took 85 minutes, rebuilt the same release 1.1 and ECO layouts, gave the same SIGNOFF OPEN with 26 checks passed and the same figures, passed every project check and every test of a check, and ``make`` ended with status 0.

.. code-block:: text

   PASS the rebuilt release 1.1 DEF equals run 13's
   eco import: 223 cells added, 27 removed, 7 pins reconnected
   eco place: 223 cells placed, at most 62.77 um from their start location
   eco scan and clock: 52 flops clocked from leaf nets of at most 22 sinks, 52 put into chains
   eco route: 285 nets routed again
   eco repair round 1: 174 timing and electrical misses
   eco repair round 2: 0 timing and electrical misses
   PASS  frozen       7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       22 of 22 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   OPEN  lvs          11 of 12 items passed
   SIGNOFF OPEN srp-eco (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults, record

The change
----------

Synthesis of the patched copy with the release's script gives a netlist whose gates and nets differ throughout from the release's, since synthesis builds the whole design afresh, while the registers keep their names.
``eco/cones.py`` compared the two on shared random start values and found 52 new flops (13 of ``drop_gray``, 13 of ``drop_seen`` and 26 synchronizer stages) and 7 changed end points: the next state of ``drop_gray[2:0]`` and ``drop_seen[2:0]`` and the enable of ``CNT_DROPPED``'s clock gate.
Their cones hold 171 gates of the patched netlist, so the estimate of the change was 223 cells, recorded in :doc:`../doc/eco` before the layout stages first ran.
The import reconnected the 7 pins and removed the 27 release cells that then drove nothing (24 gates and 3 buffers).

The repair added 27 buffers for slew and 2 hold buffers and sized 20 new cells, so the ECO added 252 cells in all, within its bound of 446.
The imported counters run through carry chains of single-strength cells: after routing the worst path, ``drop_seen[1]`` to ``drop_seen[15]`` through ``dropped_inc``, missed setup by 7.2 ns at ss in the flow's extraction, and the first repair round closed it to +0.62 ns.

Three trials on release 1.1's database shaped the clock and hold rules before this run.

* New flops on the nearest leaf: ten new sinks on one leaf took its clock pins to 184 ps at tt in sign-off, over the 150 ps limit, and one flop 0.8 ns apart from its data partner's clock cost 7 ns of setup before repair.
* Leaves chosen by arrival and distance from the driver, up to six new sinks each: a leaf's slew reached 0.48 ns at ss, and in sign-off 162 ps at tt with a bound of 0.24 ns in the placement estimate.
* Leaves judged by their nearest sink within 100 um (300 um for a synchronizer), with a bound of 0.20 ns on every sink's slew in the placement estimate: 134 ps at tt, within the limit (this run).

The hold repair at the measured margin of 0.025 ns padded 130 ends of release paths that met that margin narrowly and took the cells added to 449 in a trial, over the bound. It now repairs only ends below the margin (tools/README.rst), which took 2 buffers.

Before and after
----------------

.. list-table:: Release 1.1 (run 13) against release 1.2 (run 14), sign-off figures unless noted
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target of release 1.2
   * - Cells added, removed, resized, moved (``frozen``)
     - none
     - 252, 27, 0, 0
     - added at most 446 (twice the estimate of 223), moved 0
   * - Nets routed again (``frozen``)
     - none
     - 459
     - recorded
   * - Placed cells
     - 50,471
     - 50,696
     -
   * - Standard-cell area
     - 567,649 um²
     - 570,366 um²
     -
   * - Setup, ``func`` / ``shift``, ss
     - +1.659 / +4.132 ns
     - +1.114 / +4.075 ns
     - at least 0
   * - Hold, ``func`` at ff / ss, ``shift`` at ff
     - +0.062 / +0.270 / +0.083 ns
     - +0.062 / +0.270 / +0.085 ns
     - at least 0
   * - Skew over all registers, ss
     - 0.435 ns
     - 0.437 ns
     - at most 0.55 ns for each clock
   * - Port-register skew, ``clk_core`` at ss
     - 0.096 ns
     - 0.098 ns
     - at most 0.5 ns
   * - Clock pin slew at tt
     - 120 ps
     - 134 ps
     - at most 150 ps
   * - Power on the workload (estimate)
     - 84.49 mW
     - 84.73 mW
     -
   * - Wire
     - 2.834 m
     - 2.850 m
     -
   * - DRC, antennas
     - 0, clean
     - 0, clean
     - clean
   * - Die and core outline
     - 6,821,462 um²
     - the same (``frozen``)
     - unchanged
   * - Coverage, mutants, throughput
     - 98.1 / 95.2%, 96.7 / 100%, 20,000 ksps, 0 dropped, 333.34
     - 98.1 / 95.2%, 96.7 / 100%, 20,000 ksps, 0 dropped, 333.34
     - as specified
   * - Bench runs in sign-off
     - 10
     - 11 (``+test=drop_stopped``)
     - every release run and the patch's runs pass
   * - Scan chains 5, 6 and 8
     - 1,326, 1,326, 321 flops
     - 1,345, 1,345, 334 flops, the same ends
     - chain count, ports and ends unchanged
   * - Time from the release database to the final ECO layout
     - 5.8 minutes from the RTL to the final release layout (synthesis 14 s)
     - 3.8 minutes, of which 13 s synthesis, 20 s cones and 71 s for the import to the repair
     -

Project checks
--------------

.. list-table:: Project checks of run 14 on the ECO layout
   :header-rows: 1

   * - Check
     - Result
   * - Rebuilt release 1.1 against run 13 (``make release-def``)
     - final DEF equal
   * - Frozen exceptions against the import (``make check-eco-except``)
     - 27 removed cells and 52 new flops, as listed; the list without one removed gate fails
   * - Scan shift through the ten chains of the routed ECO netlist
     - pass, chains 5 and 6 of 1,345 flops and chain 8 of 334
   * - Four-state reset run, SRAM bypass timing, reset domains
     - pass (1,124 registers, each cleared from its own domain)
   * - Bound run (``+test=drop_bound``) and unit bench of ``srp_adc_if``
     - pass on the patched RTL, and fail on the release RTL with the lines of runs/dropped_count_test.rst
   * - Long report stall run on the patched RTL
     - pass
   * - Trunk report, with its two failing inputs
     - clean
   * - Routed supply and IR stand-ins
     - pass
   * - Hand-off abstract, SDC and timing models, with their failing inputs
     - pass; the models agree with sign-off within 2.2 ps on setup and hold and 19.6 ps on clock to output
   * - Clock trace at ss
     - ``clk_core`` 0.423 ns, ``clk_adc`` 0.055 ns, ``clk_apb`` 0.020 ns of spread
   * - Hold cells
     - 1,214, one of which drives a scan input (release 1.1: 1,212 and 1)
   * - Hold margins measured on the ECO layout
     - the ECO's estimate errs by at most +0.025 ns at 99.9% of the endpoints and +0.043 ns at worst, so the margin of 0.025 ns holds at 99.9%
   * - Floorplan targets and the scan restitch's refusal of a branching chain, on the release 1.1 layout that the ECO keeps
     - pass
   * - Grade check on the patched netlist
     - failed in run 14 on the make fault above, passed after its fix

What stays open
---------------

* The four 'tool:' rows of design review R11, which now name ``srp*`` so that they cover the ECO's configuration too.
* The router's first detailed routing pass of release 1.1 leaves trunk nets off the wide rule (``trunk_first_route``); the ECO's routing leaves none.
* Setup slack at ss fell from +1.66 to +1.11 ns, on the imported counter of ``drop_seen`` through ``dropped_inc``, whose cells synthesis chose for the release's short wires and which the repair could only size.
* The two release clock nets near the ECO's slew margin stay as they were, since the ECO touches no tree cell.
* Power rose by 0.24 mW (estimate), from the new counters and synchronizers.
* The specification's bound of N + 4 cycles for counting pending drops is not measured in cycles, and the bound run and unit bench lie outside sign-off's coverage and mutants (runs/dropped_count_test.rst).
