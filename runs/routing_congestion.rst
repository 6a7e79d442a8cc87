Routing congestion and the clock trunk
======================================

Run 3 (:doc:`first_signoff`) left two layout faults open: overflow at global routing and a trunk report that failed on ``clk_core``.
Both came from congestion in two places, which run 4 (commit af5d5ef) removed.

Cause.
Global routing of run 3 ended with overflow, most of it horizontal on met3 and met1, at the mouth of the pulse list's middle channel and in the columns of the met4 straps:

.. code-block:: text

   [INFO GRT-9010] 80 gcell edges exceed the adjusted capacity by 84 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1283.4, 1518.0) (1311.0, 1545.6) um: 112% of what detailed routing can fill
   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   met1    873826     89785    10.27%      2 / 0 / 17
   met3    589858     116969   19.83%      2 / 0 / 34

The read data of four macros leaves the middle channel on met3, and in every strap column the via stacks from the rails to the straps take met3 tracks at each rail, while the stage held back 20% of every layer.
The trunk report's faults lay mostly in the densest logic, in the right arm just below the long arm (x 1,700 to 2,200 um, y 800 to 960 um), where the matcher's entries and their clock gates were packed at the placement density of 0.55.
There the router could not keep the trunk rule's 0.6 um spacing and either narrowed the wire to the default width or took it down to met1 and met2 for a few microns.

Fix.
The global-route stage now holds back 5% on met1, 20% on met2, none on met3 and 10% on met4, and global placement aims at a density of 0.45.
Smaller reserves that still kept some of met3 left 3 to 19 edges over, and densities of 0.40 and 0.35 brought back slew misses and overflow, so 0.45 was kept.

The trunk report was corrected too.
Its own failing-input test moved a 20 um trunk segment to met2, and the report passed it, because a lower or narrower piece counted as pin access as soon as it touched a pin.
A piece now counts as access only if it stays within 2 um of the pin's box, which 95% of them do; run 3's layout gives 121 faults under the corrected report, where the first report found 100.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Global-route overflow (tracks on edges)
     - 84 on 80
     - 0
   * - Trunk report faults on ``clk_core``
     - 121 (192.5 um in 50 nets)
     - 54 (113.5 um in 19 nets)
   * - ECO rounds to close slew and timing
     - 3 (23 clock nets repaired)
     - 2 (none)
   * - Setup slack at ss, ``func`` (ns)
     - +1.14
     - +1.40
   * - Hold slack at ff, ``func`` (ns)
     - +0.09
     - +0.12
   * - Clock skew, whole block / port registers (ns)
     - 0.74 / 0.37
     - 0.52 / 0.15
   * - Cell area (mm²)
     - 0.581
     - 0.579
   * - Signal wire (m)
     - 2.72
     - 2.73

The whole sign-off (``make signoff``, 57 minutes) ended ``SIGNOFF OPEN``: every check passed but grid, macros, IR, LVS and record, which stand in the pending list.
Repeated from an empty build folder of commit af5d5ef on another machine of the same kind, ``make signoff THREADS=8`` gave the same figures and trunk faults in 77 minutes, 72 of them in sign-off's DRC.
Its own checks passed (floorplan, grade, scan shift through all ten chains of the final netlist, four-state reset run) except the trunk report:

.. code-block:: text

   FAIL clk_core: 54 faults: clknet_leaf_3_clk_core_root12431: 2.18 um on met2, 0.14 um wide, at (1970.3 657.1); ...
   PASS clk_adc: 19 trunk nets with srp_clock_trunk, 1664 um on met3 753 um on met4, 30 um of pin access
   PASS clk_apb: 7 trunk nets with srp_clock_trunk, 108 um on met3 113 um on met4, 8 um of pin access

The 54 pieces are 0.08% of the 150 mm of ``clk_core`` trunk.
Of these, 21 are short met1 and met2 jogs where a trunk crosses the strap in the 30 um channels beside the pulse list and the report queue, and the rest are narrowed met3 and met4 pieces and jogs in the matcher's logic and at the mouth of the pulse list's middle channel.
Moving met3 tracks to the middle of the rows, so that a wide wire passes the strap via stacks, was tried and left 59 met3 spacing markers that the router could not close, so it was dropped.
