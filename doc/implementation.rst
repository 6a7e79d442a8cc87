Implementation
==============

The reply processor is hardened as one flat block, ``srp_top``, on sky130hd with eight SRAM macros of the kit.
The block is an L whose notch, at the lower left, holds the chip's receiver ADC and its reference.
Signals and the power grid stay on met1 to met4, and the chip feeds the grid from its own met5.
The function is stated in :doc:`specification`, the ports and registers in :doc:`interface`, and what the chip must provide in :doc:`integration`.

Clocks, resets and modes
------------------------

The three clocks of :doc:`interface` (Clocks and resets) are mutually asynchronous, and each SDC clock is named after its port.
Setup uncertainty is 3% of each period and hold uncertainty is 50 ps, at both corners.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup uncertainty
     - Hold uncertainty
     - Logic
   * - ``clk_core``
     - 0.40 ns
     - 0.05 ns
     - front end, pulse detector, matcher, Mode S decoder, window intake, report formatter, registers and all eight macros
   * - ``clk_adc``
     - 1.50 ns
     - 0.05 ns
     - ADC capture registers and the write side of the sample FIFO
   * - ``clk_apb``
     - 1.20 ns
     - 0.05 ns
     - APB slave with its address, control, write data and read data registers

Each domain has its own active-low reset.
It is asserted asynchronously and released through a two-flop reset synchronizer (``srp_reset_sync``) clocked in its own domain, and it clears asynchronously only the flops of that domain.
With ``test_mode`` at 1 the synchronizers are bypassed and the tester drives the resets directly.
Test mode is left only through a reset of all three domains, so that no domain keeps a state from the scan load.

Signals cross between the domains in three ways only, each through ``srp_sync`` two-flop synchronizers.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - ADC to core
     - 8-word sample FIFO in flops with Gray-coded pointers, and a Gray-coded count of dropped samples
   * - APB to core and back
     - four-phase request and acknowledge on levels, with address, control, write data and read data held in registers until the acknowledge falls
   * - Reset state
     - each domain's reset level and the acknowledge of the receiving side, between the core and the ADC and between the core and the APB

A reset reaches another domain as the level ``~rst_n | stretch`` of the domain that was reset.
The receiving domain synchronizes it, clears its side of the crossing synchronously while it sees it, and sends back a registered acknowledge, which the first domain synchronizes in turn.
The stretch (``srp_reset_stretch``) is set at every edge while the domain's own synchronized reset is low, unless the acknowledge is already seen, and is cleared by the acknowledge.
It has no reset, so an acknowledge that comes back during a long reset ends it before the release, and the level then falls with the release.
The acknowledge flops and the synchronizers of the levels and acknowledges have no reset either, because each must act while its own domain is in reset.
They settle within a few cycles of any reset.
The side that was reset keeps its part of the crossing idle until the acknowledge has risen and fallen again.

The ADC side is the exception.
An ADC reset only stops the writes and leaves the pointers as they are, so the core never sees a pointer jump while it reads.
The core discards the samples left in the FIFO, by reading them while it sees the ADC reset, and acknowledges once the FIFO is empty, so the ADC writes again at its release without waiting for the acknowledge to fall.
The FIFO write pointer and the dropped-sample count therefore have no asynchronous reset, and only a core reset clears them.
The core stops discarding when it sees the ADC level fall, one ``clk_adc`` cycle before the first new sample is written, so that sample is kept because ``clk_core`` is faster than ``clk_adc``.

The ADC side synchronizes the raw ``rst_core_n`` as well as the core's stretch.
The raw level only stops the writes, so that writing resumes at the third ``clk_adc`` edge after ``rst_core_n`` rises.
The pointers are cleared by the stretch, whose acknowledge the core waits for, and by the raw level only while the ADC side is in reset as well, which sets them up after power-up.
The acknowledge stays up while the raw level holds the writes after a clear, so the core's stretch ends during a long reset and does not delay the release.
An acknowledge left over from an earlier core reset can still be high when a new one begins shortly after the release.
The core then raises no new stretch, and the ADC side may keep the sample that it wrote in that interval, which gives the exception stated in :doc:`specification` (Sample intake).
The raw level never clears the pointers under a running core, so the FIFO stays consistent in that case too.

Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` at one period of the fastest clock (13.333 ns), with its hold check removed, so that the data settles before the synchronized qualifier that samples it.
The reset levels, the acknowledges and the raw ``rst_core_n`` into the ADC side's synchronizer fall under the same bound.

There are two timing modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - each at its own frequency
     - 0
     - free
     - functional operation and scan capture
   * - ``shift``
     - every clock port at 20 MHz (50 ns) from the tester
     - 1
     - 1
     - scan shift

Clock gates are instantiated through ``srp_clock_gate``, an integrated clock gate (``sky130_fd_sc_hd__sdlclkp``) whose test enable is ``scan_en``.
Every register bank of eight flops or more that shares a load enable is gated, and every gate is open during shift.

Constraints
~~~~~~~~~~~

Each mode has its own SDC file, ``constraints/srp_func.sdc`` and ``constraints/srp_shift.sdc``.
It creates the clocks, sets the test controls and then reads the files that both modes share: the grade (``srp_grade.sdc``), the port budgets (``srp_ports.sdc``) and the crossings and resets (``srp_crossings.sdc``).
Synthesis and sign-off read ``func`` with ``scan_en`` at 0.
The layout flow leaves ``scan_en`` free as well, so that shift paths are timed and repaired together with the functional ones.

``test_mode`` has no case analysis in ``func``, because that mode also times scan capture.
Both inputs of the multiplexer in front of each SRAM read capture register are therefore timed for setup and hold: the macro's read data and the registered write data that test mode selects.
Leaving ``test_mode`` free opens further paths in ``func``, and each is constrained as follows.

.. list-table::
   :header-rows: 1

   * - Path
     - Endpoints
     - Constraint
   * - Write-data register through the read bypass to the read capture register, in every SRAM wrapper
     - 208 capture registers
     - ``clk_core`` setup and hold, like any register path
   * - ``test_mode`` to the bypass selects, the clock-gate enables of the capture registers, and through the reset synchronizer bypass to clear and preset pins, load enables and clock-gate enables
     - about 1,600
     - at most 13.333 ns (``-ignore_clock_latency``), no hold or removal check
   * - ``rst_core_n``, ``rst_adc_n`` and ``rst_apb_n`` through the reset synchronizer bypass to the clear and preset pins, load enables and clock-gate enables of their domains
     - about 1,800
     - at most 13.333 ns (``-ignore_clock_latency``), no hold or removal check

The reset ports keep their input delay of 0 ns against their own clock, but the maximum delay replaces it for setup and recovery.
Hold and removal from the resets and from ``test_mode`` are not checked, because the tester changes them only while the clocks are stopped (:doc:`integration`, Test and scan).
In functional operation a reset port reaches only the clear pins of the reset synchronizers, and its release there is asynchronous by design.

Every exception in the SDC carries its reason beside it.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis 0`` on ``scan_en``
     - ``func``
     - functional operation and scan capture run with the scan enable low
   * - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - ``shift``
     - shift runs in test mode with the scan enable high
   * - ``set_max_delay -ignore_clock_latency 13.333`` and ``set_false_path -hold`` between the three clocks
     - both
     - asynchronous crossings, whose data must settle before the synchronized qualifier that samples it
   * - the same from ``rst_core_n``, ``rst_adc_n`` and ``rst_apb_n``
     - both
     - asynchronous assertion, release through a synchronizer or from the tester with the clocks stopped
   * - the same from ``test_mode``
     - ``func``
     - static during a test and 0 in functional operation

Sign-off's crossing check lists the reset synchronizers under the ``reset`` scheme in ``func``.
The bypass paths from the reset ports in ``func`` and all reset paths in ``shift`` are listed under ``other``, and ``test_mode`` under ``static``, each with the reason above.
``make check-bypass`` shows that every bypass path has its setup and hold check in ``func`` (:doc:`netlist_checks`).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Organization
     - Port 0 (read-write)
     - Port 1 (read)
   * - Pulse list
     - 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.5 um
     - 1,024 x 64, two banks of 512, each a low and a high macro
     - written by the pulse detector
     - read by the matcher
   * - Angle table
     - 2 x ``sky130_sram_1kbyte_1rw1r_8x1024_8``, 455.3 x 446.5 um
     - 1,024 x 16, a low and a high byte
     - written and read by APB through the handshake
     - read by the front end
   * - Report queue
     - 2 x ``sky130_sram_1kbyte_1rw1r_32x256_8``, 479.8 x 397.5 um
     - 256 x 64, a low and a high macro
     - written by the report formatter
     - read towards the report port

The report queue takes 128 Mode A/C reports of two words or 64 Mode S reports of four words.

Each macro sits behind a wrapper (``srp_sram_512x32``, ``srp_sram_1024x8``, ``srp_sram_256x32``).
Address, data and control come from flops placed beside the macro.
Read data leaves the macro shortly after the falling clock edge, so it is registered beside the macro before any logic.
Chip selects are inactive while ``scan_en`` is 1, so shift never writes a macro.
In test mode the read capture registers take the registered write data in place of the macro output, so that capture never loads unknown read data.
Ports that a memory does not use are tied off.

The macros have typical Liberty only.
Their slow and fast timing is the typical view with a derate of 10% either way, and with the aging derate at the slow corner.
Their address and mask pins carry a transition limit of 0.04 ns that no cell of the kit meets at the slow corner.
The grade set-up drops that limit from its run-time copy of the views, the SDC holds the pins to the data limit instead, and the pins are listed with that reason in the sign-off configuration.
Timing at these pins is extrapolated, so every figure that rests on the macro views is an estimate.

Matcher window depth
--------------------

``MATCH_DEPTH``, the number of descriptors that the matcher window holds, may lie between 24 and 48, and the RTL sets it to 48.
The lower bound follows from the reply timing and the retirement rule of :doc:`specification` (Mode A/C matcher).
``TOL_T`` is taken at its reset value of 2 samples, and times are in samples from the F1 of the reply under study.

An entry can leave the window only when it can no longer be an F1, which takes ``d.time - e.time > 406 + TOL_T``.
It must also lie before ``F1 + 29 - TOL_T`` of every pending bracket, and entries leave oldest first.
A bracket is pending from its F2 at 406 until a descriptor arrives later than ``F2 + 406 + TOL_T``, which is 814.
While it is pending, every entry from its first code position less the tolerance (27) onwards stays in the window.
Just before the bracket is decoded the window therefore holds every descriptor of the span from 27 to 814, which is 788 samples (39.4 us).

A Mode A/C reply has its F1, up to 13 code pulses (C1 to D4, the X position included), its F2 and its SPI, 16 pulses in all.
Of these, all but F1 lie in its own span.
A second reply whose F1 lies 27 to 321 samples after the first one's has all 16 of its pulses in that span.

.. list-table::
   :header-rows: 1

   * - Case
     - Entries held at the first decode
   * - One reply
     - 15
   * - Two overlapping replies
     - 15 + 16 = 31
   * - Two overlapping replies with fruit at the planned 0.2 pulses per us (8 in 39.4 us)
     - 39
   * - One reply under an extended squitter
     - 41 at most

A Mode S message starts at most one pulse in each bit of 20 samples, so at most 40 squitter pulses start in the 788-sample span.
A reply pulse that touches a squitter pulse joins it in one descriptor, and it stays separate only in a squitter gap of 20 samples.
Every such gap after the first one costs the squitter one pulse, because a 0 bit followed by a 1 bit joins two half-bit pulses.
The span therefore holds at most 41 descriptors, whatever the message bits.

``MATCH_DEPTH`` must be at least 41.
At 48 the window keeps 7 entries for fruit above the planned rate, and for brackets that fruit or squitter pulses form by chance, which stay pending longer and are not counted above.
Raising ``TOL_T`` to its largest value of 7 lengthens the span by 10 samples and adds no entry in these cases.
An entry pushed out by a full window is counted in ``CNT_PUSHED``, and its reply is decoded without it.
A value between 41 and 48 is taken only if the pick-and-claim loop cannot close at 48 in the first synthesis, and the synthesized choice is then recorded in runs/.

Timing budget
-------------

All budgets are at the slow corner (ss, 100 C, 1.60 V) with the long-life derate.
The grade set-up writes the derates and transition limits from the installed kit at build time, and only tightens the kit.

.. list-table::
   :header-rows: 1

   * - Derate
     - Late, slow corner
     - Late, typical and fast corners
     - Early
   * - Standard cells
     - 1.05 x 1.06 = 1.113
     - 1.05
     - 0.95
   * - SRAM macros (typical view only)
     - 1.10 x 1.06 = 1.166
     - 1.10
     - 0.90
   * - Nets
     - 1.05
     - 1.05
     - 0.95

The maximum transition is 0.75 ns on data nets and 0.35 ns on clock nets, or the kit's own limit where that is tighter.

A scan flop's clock-to-output and setup take about 1.3 ns at the slow corner with the late derate.
A core stage therefore has (13.333 - 0.40 - 1.3) / 1.113 = 10.45 ns of cell and wire delay before derating.
The clock variation on the unshared part of the tree comes off that.
The launch clock is derated late (1.113) and the capture clock early (0.95), so every nanosecond of unshared clock path costs about 0.16 ns.
At about 1.3 ns for a complex cell with its wire, 10.4 ns is about eight cells, and every stage is planned for seven at most.

.. list-table::
   :header-rows: 1

   * - Stage
     - Derivation
     - Left for the stage
   * - Core register to register
     - (13.333 - 0.40 - 1.3) / 1.113
     - 10.45 ns before derating, less clock variation
   * - SRAM read data to capture register
     - 13.333 - 6.667 (falling edge) - 0.62 (macro output, 0.53 x 1.166) - 0.40
     - 5.6 ns less setup, about 5 ns, enough for the capture register only
   * - Scheduler ports to or from a port register
     - 13.333 - 7.3 - 0.40
     - 5.6 ns for buffer, wire and setup or clock-to-output
   * - Report ports to or from a port register
     - 13.333 - 6.7 - 0.40
     - 6.2 ns for buffer, wire and setup or clock-to-output
   * - APB ports to or from a ``clk_apb`` flop
     - 40 - 18 - 1.2
     - 20.8 ns
   * - ADC ports to the capture registers
     - 50 - 17.5 - 1.5
     - 31.0 ns
   * - Scan ports of a ``clk_core`` chain in ``func``
     - 13.333 x 0.6 - 0.40
     - 7.6 ns
   * - Scan ports in ``shift``
     - 50 x 0.6 - 1.5
     - 28.5 ns
   * - Clock domain crossings
     - ``set_max_delay -ignore_clock_latency``
     - 13.333 ns

The scheduler and report ports are therefore registered beside their pins.
The port budgets and minimum delays are those of :doc:`integration` (Ports and budgets), and they hold in both modes.

On the routed block of run 12 the worst setup slack at the slow corner is +1.66 ns in ``func``, on the scheduler input path from ``sched_valid`` to ``u_window.ready``, and the worst hold slack is +0.062 ns at the fast corner.

Floorplan
---------

Outline
~~~~~~~

The outline is an L in a bounding box W x H with W = 1.5 H.
The notch at the lower left is 0.40 W by 0.45 H, so the L covers 82% of its box.
The core is the die's L inset by 5.52 um at the left and right and 5.44 um at the top and bottom, a whole number of sites and rows.
Utilization is the area of standard cells, taps and macros over the L-shaped core, 45% at the first placement.
Taps take one site in every 28 um of row (1.6% of the row area), and they are counted in the utilization as well.

The floorplan script computes the outline from the synthesized netlist, counting every flop as its scan flop.
The core height is rounded up to whole steps of ten rows (27.2 um), so a small netlist change leaves the outline and the supply feed points where they are.
The die area is held to at most 6,830,000 um² by the limits fixed at RTL freeze.

.. list-table:: Outline of run 10
   :header-rows: 1

   * - Quantity
     - Derivation
     - Figure
   * - Standard cells after the scan swap
     - synthesized netlist
     - 469,764 um²
   * - Macros
     - 4 x 284,538 + 2 x 203,273 + 2 x 190,713 um²
     - 1,926,125 um²
   * - Core L needed
     - (469,764 + 1,926,125 x (1 - 0.0164)) / (0.45 - 0.0164), taps taking 0.0164 of the row area
     - 5,452,956 um²
   * - Die height
     - 1.23 H² - 2 (1.5 x 5.44 + 5.52) H + 4 x 5.52 x 5.44 = core, then rounded up
     - 2,116.7 um, rounded to 2,132.48 um
   * - Die box
     - W = 1.5 H, rounded to sites
     - 3,198.84 x 2,132.48 um (6,821,462 um²)
   * - Notch
     - 0.40 W x 0.45 H, rounded to sites and rows
     - 1,279.72 x 960.16 um
   * - Core L
     -
     - 5,534,501 um²
   * - Utilization, outline estimate
     - cells, taps and macros over the core L
     - 44.4%
   * - Utilization, first placement
     - 580,074 um² of standard cells
     - 45.3%
   * - Utilization, routed block
     - 600,020 um² of standard cells, the clock tree and hold cells included
     - 45.6%

Sign-off reports 38.2% for the routed block because it divides by the core's bounding box (6,763,236 um²) and not by the L.

Regions and macros
~~~~~~~~~~~~~~~~~~

The data flow runs from the ADC in the notch, through the front end and pulse detector at the notch's inner corner, into the pulse list and matcher in the long arm, and to the report queue at the right edge.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - Long arm, above the notch, left
     - pulse list, a 2 x 2 block against the left edge and 100 um below the top edge
   * - Notch inner corner
     - ADC interface, front end, pulse detector
   * - Long arm, right of the pulse list
     - matcher, window intake, APB slave and registers, under the top-edge pins
   * - Elbow of the L
     - Mode S decoder
   * - Right arm, bottom edge beside the notch
     - angle table, two macros side by side, under the front end
   * - Right arm, right edge
     - report queue, two macros stacked, with the report formatter beside them

Macros are placed N (R0) or FS (MX), never rotated.
Each row of the pulse list holds one bank, its high and low macros side by side.
The lower row is N and the upper row FS, so that all four read ports (``dout1``, on the macro's top edge in N) face the channel between the rows, where the read capture registers and the bank select sit.
The write ports then face the notch region from the lower row and the 100 um channel below the top edge from the upper row.
The angle table and the report queue are N, which puts the angle table's read ports on its top edge towards the front end.

Every macro keeps a channel of at least 30 um to the core edge and 60 um to its neighbors, and no cell lies within 2 um of a macro.
The pulse list's middle channel is one edge pitch wider, 73.4 um between the rows, because all four read ports send their data out through its one mouth towards the matcher (runs/closure.rst).
The top edge of every macro lies 0.8 um above a multiple of 6.9 um, which keeps the macro's met3 and met4 pin tracks clear.
In run 10 the pulse list takes 1,426.5 x 906.4 um of the 1,172.3 um high long arm.
It leaves 155.9 um between its lower row and the notch and 104.6 um between its upper row and the core's top edge.
In the right arm the angle table and the report queue leave 396.6 um between them.

Pins
~~~~

The ADC pins lie on the notch's two inner edges near its inner corner, beside the ADC interface.
Scheduler, APB, clock, reset and test pins lie on the top edge right of the pulse list, above the matcher and the APB registers.
Report pins lie on the right edge above the report queue and the report formatter.
Pins on the top edge and the notch's top edge are on met2, and pins on the right edge and the notch's right edge on met3.
The left and bottom edges carry no signal pins, and the notch holds no cell, row, grid or wire of the block.
The pins of each edge and the blockages over the notch are given in :doc:`integration` (Notch and edges).
Signals use met1 to met4, and nothing in the block lies above met4.

Power grid and IR drop
----------------------

The grid has met1 rails (0.48 um) along every row and vertical met4 straps (1.6 um), with one ``vccd1`` and one ``vssd1`` strap every 180 um, 90 um apart.
The first ``vccd1`` strap lies a quarter pitch (45 um) inside the core's left edge, at x = 50.52 um.
The grid generator adds shorter straps at both core edges and beside macros where the regular pattern stops, so pairs of the two nets stand 1.16 um apart in the 30 um channels at the left and right core edges.
Straps end 1.5 um short of an SRAM edge, so that the router can still come down to the SRAM pins there.
Via stacks join every rail to each strap of its net that crosses it.
The met4 straps are the block's supply pins.
Each SRAM's inner supply ring (``vccd1``) can be reached only from met5, because the ``vssd1`` ring and the macro's met3 and met4 obstructions close it off.
The met4 sides of both rings of every SRAM are therefore block supply pins as well, and the chip's met5 lands on them directly.
There is no grid over the notch.

The limit is a static drop of 3% of the supply on each net, which is 54 mV at the typical corner (1.80 V) where the analysis runs.
It counts from the feed points, where the chip's horizontal met5 straps cross the block's met4 pins.
These straps are assumed at a pitch of 180 um for each supply, at the positions given in :doc:`integration` (Supplies).
The drop in the chip's met5 and above adds to the block's, so it comes out of the chip's own share.

With feeds every 180 um along each strap and straps every 180 um for each net, each feed serves about 180 x 180 um of cells.
For a uniform cell power density p at 1.80 V, the drop along a strap is (p / 1.80 V) x 180 um x (0.047 / 1.6) ohm/um x 180^2 / 8, and along a rail it is (p / 1.80 V) x 2.72 um x (0.125 / 0.48) ohm/um x 180^2 / 8.
For every 100 mW/mm2 of local cell power this gives 1.2 mV on the strap and 0.16 mV on the rail.
The drop in the regular grid is therefore small, and the budget goes mainly where the pattern is broken.
Rows in the channels between macros are fed along their rails from the nearest fed strap, and a strap piece in a short channel that no met5 strap crosses has no feed of its own.
Each SRAM draws 5 mW in the analysis and is fed at its ring sides, each of which at least two met5 straps of its supply cross.

The placed estimate of the flow (``make ir``) uses the kit's typical corner, an activity of 0.1 and 5 mW for each SRAM, with feeds at the assumed crossings, and fails above 3%.
Sign-off's IR check refuses the block's nine-piece supply nets, so the routed check of :doc:`verification` (``make ir-routed``), at the power of the sign-off workload, is the binding figure.
Its figures for run 12, about a tenth of the limit and worst at an SRAM ring, are given in :doc:`verification` (Supply stand-ins), and the chip's share that they leave in :doc:`integration` (Supplies).

Clock tree
----------

Each clock has a ``clkbuf_16`` root buffer 12 um inside its pin, placed and fixed before the tree is built, and nothing later copies, moves or resizes it.
The trunk, from the root to the last buffer before the leaf drivers, is routed on met3 and met4 only, at twice the kit's minimum width and spacing (0.6 um and 0.6 um on both layers).
The trunk rule is written by the grade set-up from the technology LEF, and its tracks are planned together with the met4 straps.
Leaf nets use the default rule.
The registers on port paths are kept near the mean clock arrival of their clock, because the port budgets count from it.

``clk_core`` drives 10,610 flops, 172 clock gates and the clock pins of all eight SRAMs, spread over the long arm and the right arm.
Its tree is built by the tree builder from the root buffer, which balances the gated branches against the free flops and treats the SRAMs' clock pins as sinks of the register tree, each on a leaf of its own.
The tree builder works to a skew of 0.2 ns and a slew of 0.27 ns, sizes its wires for 0.18 ns, and copies no clock gate.
It spends on timing whatever skew its bound leaves, and with the 0.5 ns of release 1.0 its tree had 0.36 ns (runs/clock_skew_trace.rst).
A clock gate that drives trunk wire takes the strongest size of its kind.

The placement estimate reads the slew of trunk nets low against their extracted routes, most of all on the nets from the single buffer below a clock gate to the gate's leaf drivers.
Below each of the matcher's 48 entry gates such a net reaches five leaf drivers over about 700 um, across the interleaved registers of all entries, and its routed wire is 1.3 to 1.55 times its half perimeter.
So once the tree is built, each of these nets whose estimated slew exceeds 0.24 ns, the 0.35 ns limit less a 0.02 ns margin over the worst ratio of 1.39 seen on such nets, is split in the tree stage: a copy of its buffer takes the loads of one half of the net and stands halfway to them.
A gate or a root whose own net exceeds 0.24 ns gets a buffer after it, the root's halfway along its net.
Only these branches move, and they were among the latest.
The trials behind these choices are in runs/clock_tree_1_1.rst.

The trunk's cells are placed for the rule once the tree is built.
They are legalized with four free sites on each side, and every one is then moved out of the keep-outs, which are 2 um on both sides of every strap and the strips beside strap pairs that a wide wire cannot cross (runs/clock_trunk.rst).
A clock gate that drives a single tree buffer has that buffer set against it, so that the short net between them lies within the pins' access reach.
A leaf driver more than 180 um from one of its sinks is made a ``clkbuf_16``, to hold the clock pin slew at the typical corner.
In run 12 the guard split 17 nets below matcher gates and gave one gate a buffer of its own, 310 of the 1,966 trunk cells were moved, 140 buffers were set against their gates and 17 leaf drivers were sized up.

After detailed routing, and in each ECO round, the trunk nets that leave the rule or come closer than its spacing to another trunk wire are routed again, up to twelve rounds, and the stage log reports each round.
A fault that repeats is routed again together with the signal nets near it, or with the neighbouring trunk nets where no signal net is near, and a repeated spacing fault always together with the trunk wires it faces.
The router's first pass leaves some trunk nets off the rule, at pins whose nearest met3 tracks are taken, at the via stacks of strap pairs (design review R38) and among the matcher's entry gates, and three placement trials did not remove them (runs/clock_tree_1_1.rst).
In run 12, 15 trunk nets failed after the first pass and 5 were left after the twelve rounds there.
Each round's blockages are removed once it has routed, since blockages kept from round to round made the repair diverge on this layout (15 nets, then 40).
The repair of the first ECO round cleared the 5, and the ECO goes on with further rounds while any trunk net is off the rule.

The ECO sizes up a clock buffer whose net comes within 20 ps of its slew limit on the extracted wires, and copies or moves no clock cell.
A gate, a root or a ``clkbuf_16`` near its limit there is a fault of the tree stage, and the ECO reports it and leaves it.
Sizing brings the clock of the buffer's registers forward, so the ECO then measures each of the 132 port registers against the mean at the slow corner and puts a ``clkbuf_4`` ahead of those of a leaf that are more than 0.3 ns early, against sign-off's limit of 0.5 ns.
In run 12 the ECO sized four clock buffers and needed no delay cell.
It reported two nets as tree faults, the net of the root's first buffer and that of one matcher gate buffer, which read 0.324 and 0.310 ns in sign-off's extraction at ss.

.. list-table:: Clock trees of run 12
   :header-rows: 1

   * - Figure
     - ``clk_core``
     - ``clk_adc``
     - ``clk_apb``
   * - Trunk nets
     - 751
     - 19
     - 6
   * - Trunk wire on met3 / met4 (um)
     - 101,729 / 70,679
     - 1,697 / 619
     - 84 / 229

Every ``clk_core`` register path shares at least the root buffer, so common-path pessimism removal applies to all of them.
The skew over all registers is 0.435 ns at ss in sign-off, and the clock trace reads 0.422 ns for ``clk_core``, 0.051 ns for ``clk_adc`` and 0.020 ns for ``clk_apb`` (0.155, 0.023 and 0.018 ns at ff).
The worst clock pin slew is 120 ps at the typical corner, and the worst clock net slew at ss in sign-off's extraction is 0.327 ns.
The trunk report finds no width or spacing fault on any of the three clocks.
The insertion delays and the port registers' offsets from the mean at each corner are given in :doc:`integration` (Clocks).

Release 1.0 had 0.96 ns of skew, because its ECO copied the ``clk_core`` root twice and a first-level buffer once, and the registers below the copies saw the clock 0.4 ns early (runs/clock_skew_trace.rst).

A designed trunk was also built, with one spine for each register group from a driver beside the root buffer to a tap at the centre of the group's clock pins, and the tree builder working below the taps alone.
It had fewer trunk faults before repair, but its skew over all registers was 2.97 ns against 0.55 ns for the tree builder's trunk of run 7, it failed the port-register skew and lost 0.94 ns of setup slack, because the tree builder no longer balanced the gated branches across the taps and the groups share only the root.
The record is runs/clock_spines.rst, and design review R30 to R41 give the cases.

Routing and antennas
--------------------

Signals are routed on met1 to met4.
Global routing keeps 5% of met1, 20% of met2 and 10% of met4 in reserve for the detailed router, and nothing on met3, because the via stacks of the met4 straps take its tracks at every rail of a strap column and the pulse list's read data leaves its middle channel on met3.
Antennas are repaired with diodes after global routing and after each detailed route.
After the ECO the open router's antenna check, which is the one that sign-off runs, reads the layout once more, and every pin that it finds violated gets a diode beside it before the final views are written.
That check and the flow's own disagreed on a net into an SRAM data input (``tools/README.rst``).
In run 12 global routing ended with no overflow, no pin needed a diode in the antenna stage, and sign-off found no router violation, no DRC marker and no antenna fault.

Hold margins
------------

Hold is repaired three times, each time on the stage's own view of the wires: after the clock tree on the placement estimate, after global routing on the global-route estimate, and in each ECO round on the router's extraction.
Each repair times both corners in one session, in which the SDC reads the slow corner's derate (Timing budget) for both, and pads every endpoint whose hold slack at the fast corner is below the stage's margin.
The margin is on top of the 50 ps hold uncertainty, which stays in the SDC.
It covers the error of the stage's view against sign-off, which times each corner alone with its own extraction and derate and holds ``scan_en`` in each mode.

The error was measured on the release layout (run 11, commit a2768e8) with ``make hold-margins``.
Every view times the one final netlist, so that the cells added between the stages do not enter the comparison.
The global-route view routes the final placement again with the stage's layer adjustments, once every signal wire has been removed in the session, because the global router leaves nets that already have wires as they are.
The error of an endpoint is its slack in the stage's view less its slack in sign-off's, so a positive error is a stage that saw more slack than sign-off.
Only endpoints with less than 0.3 ns of sign-off slack in either mode count, since repair works on those alone (12,669 of 23,696).
Sign-off's view, timed again in the flow's timer from sign-off's ff extraction, agrees with sign-off's own reports at all but 8 of these endpoints within 1 ps, and at those 8 it is up to 12 ps lower.

.. list-table:: Hold error at ff of each repair stage, release layout (ns)
   :header-rows: 1

   * - Stage
     - View of the wires
     - Median
     - 99%
     - 99.9%
     - Largest
     - Margin, run 11
     - Margin from the error
   * - Clock tree
     - placement estimate
     - -0.008
     - +0.019
     - +0.050
     - +0.100
     - 0.1
     - 0.055
   * - Global route
     - global-route estimate
     - +0.005
     - +0.036
     - +0.059
     - +0.106
     - 0.1
     - 0.060
   * - ECO
     - router's extraction
     - -0.015
     - +0.007
     - +0.009
     - +0.012
     - 0.05
     - 0.015

``func`` and ``shift`` give the same figures.
A margin is the error that covers 99.9% of the counted endpoints, or the largest error where that lies within 10 ps of it, rounded up to 5 ps.
The clock-tree and global-route stages take the 99.9% figure, because a later repair on better wires follows each of them, and of the 12 endpoints beyond it at each stage, 7 and 8 are scan inputs of ``u_acmatch.fetched_time``.
The ECO takes its largest error, because no repair follows it.
The clock-tree and global-route stages share ``hold_margin``, which 0.06 ns covers for both.
The flow has used these margins since release 1.1.

On release 1.0 the largest errors at the clock-tree stage are in the capture clock.
At ``u_acmatch.fetched_time[23]`` (SCD) the capture clock arrives 0.129 ns earlier in the placement estimate than in sign-off and the launch clock 0.033 ns earlier, which gives an error of +0.100 ns.
The trunk nets on the capture side carry 20% to 30% less capacitance in the estimate than after routing, 0.105 pF against 0.149 pF on ``clkbuf_1_0_0_clk_core_root13550`` for example.
In release 1.0 launch and capture hung from different ``clk_core`` root buffers, so the path had no common clock path and nothing of the error cancelled.
Such paths are 1% of the counted endpoints, but 57% of the 1% with the largest error at this stage.

At the global-route stage the largest errors are in the data path.
At ``u_acmatch.fetched_time[16]`` (SCD) the data arrives 0.086 ns later in the global-route estimate, through seven hold cells whose short nets the global routes give 40% to 100% more capacitance than the routed wires.

The slow corner's derate makes every stage's view pessimistic on most endpoints, by 19 to 21 ps on average, because its late cell derate of 1.113 lengthens the capture clock beyond the common path.
The fast corner's derate in the same sessions (``SIGNOFF_ROLE=fast``) raises the errors at 99.9% to +0.131, +0.146 and +0.086 ns, and the largest to +0.182, +0.194 and +0.093 ns.
The slow derate weighs most on the long unshared capture clocks, which are where the estimates are optimistic.
With the fast derate the margins would be 0.135, 0.15 and 0.09 ns, which aim a typical endpoint 0.06 to 0.08 ns further above sign-off's limit.
The sessions therefore keep the slow corner's derate for both corners.
With the fast derate the ECO's remaining error is clock arrival on the trunk, whose nets have 53 kohm of resistance in all in the router's extraction against 83 kohm in sign-off's.
Sign-off's cut resistances (3.41 ohm for each via2 and via3 cut) bring the router's figure to 73 kohm, but the largest error only to +0.083 ns, and the rest of the difference was not traced.

``make signoff`` measures the errors again on each layout.

.. list-table:: Hold error at ff on the release 1.1 layout, run 12 (ns)
   :header-rows: 1

   * - Stage
     - Median
     - 99%
     - 99.9%
     - Largest
     - Margin used
     - Margin from the error
   * - Clock tree
     - +0.001
     - +0.018
     - +0.045
     - +0.063
     - 0.06
     - 0.045
   * - Global route
     - +0.013
     - +0.037
     - +0.061
     - +0.067
     - 0.06
     - 0.070
   * - ECO
     - +0.003
     - +0.009
     - +0.025
     - +0.043
     - 0.015
     - 0.025

On run 12, 13,811 endpoints lie below 0.3 ns of sign-off's hold slack in ``func``.
The global-route stage's largest error now lies within 10 ps of its 99.9% figure, so its margin by the rule would be 0.07 ns, and the ECO's 99.9% figure has risen to 0.025 ns, above the 0.015 ns that it used.
The largest ECO errors are on the hold checks of the APB read data outputs, which sign-off passes by 0.29 ns.
Sign-off's hold stayed at least +0.062 ns at ff in both modes, so the margins were left as they are for this release, and raising them to the 0.07 and 0.025 ns that the rule now gives stays open.

Scan
----

All flops become scan flops, swapped for their scan equivalents after the floorplan, stitched by location after global placement and stitched again along the clock tree once the tree is built.
A chain never crosses a clock domain and never ends on the first stage of a synchronizer.
``scan_en`` is buffered as a tree like any other high-fanout net.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
   * - 0 to 7
     - ``clk_core``
     - one eighth of the core's scan flops each, with lengths that differ by at most one
   * - 8
     - ``clk_adc``
     - all ``clk_adc`` flops
   * - 9
     - ``clk_apb``
     - all ``clk_apb`` flops

The lengths of run 12 and the shift time are given in :doc:`integration` (Test and scan).
Each domain's flops are cut into bands of equal count from the top of the block down, and each band is walked in strips of ten rows in alternating directions, so that a chain is one compact serpentine.
Most core flops sit in the matcher window, the Mode S correlator history, the bracket ring and the window table.

Stitching by location ignores the clock tree, so neighbouring flops of a chain often sit on different clock branches, and each link whose capture flop sees the clock later than its launch flop needs hold cells in shift.
In release 1.0, 2,551 of the 8,255 hold cells drove a scan input directly (design review R35).
The stitch by location stays, so that placement and the repairs before the tree see scan nets of the right length, and the tree stage then restitches the chains before any hold repair (``flow/scan_order.tcl``).
It orders each clock domain's flops depth first through the built tree, so that consecutive flops share a leaf buffer where they can, then a gate, then a trunk branch, and walks the flops of one leaf by location.
The order is cut into the domain's chains with their lengths and ports unchanged, a chain still never ends on a synchronizer's first stage, and cells that fed only the old links are removed.
The restitch traces every chain again and stops on any net that reaches two scan inputs, an inverted link or a flop on no chain (``make test-scan-order``).
It writes ``cts_scan_chains.rpt``, which the scan shift of the routed netlist reads, and ``cts_scan_links.rpt`` with the links of each chain by the branch they share.

.. list-table:: Scan links by shared clock branch
   :header-rows: 1

   * - Layout
     - Same leaf
     - Same gate
     - Same trunk branch
     - Root only
     - Hold cells, of which on a scan input
   * - Release 1.0, stitched by location
     - 4,267
     - 473
     - 5,624
     - 634
     - 8,255, 2,551
   * - Run 12, restitched along the tree
     - 9,828
     - 843
     - 318
     - 9
     - 1,212, 1

The release 1.0 figures of the first four columns were counted on its own tree.
The restitched links are longer, 272 against 213 mm in all on the release 1.0 tree, with 401 links over 100 um against 132, most of them between leaves of the matcher's interleaved entries (design review R48).

Speed grade srp90
-----------------

The grade ``srp90`` is the release 1.2 block with ``clk_core`` at 11.111 ns (90 MHz) under the same long-life grade.
Its function is release 1.2's, the RTL and bench of the release with ``eco/rtl_dropped_count.patch`` and ``eco/tb_dropped_count.patch`` applied, and it has the same outline and pins, so that the chip can take either grade in the same slot.
The grade is reached by implementation alone, and the 75 MHz releases are built exactly as before.

``make srp90-TARGET`` runs any rule of the release on ``build/srp90`` with the grade's inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Grade
     - Release
   * - Constraints
     - ``constraints/srp90_func.sdc``, ``srp90_shift.sdc``, which set the period and uncertainty and read the release's files
     - ``constraints/srp_func.sdc``, ``srp_shift.sdc``
   * - Layout settings
     - ``flow/settings.tcl`` with ``flow/srp90.tcl`` over it
     - ``flow/settings.tcl``
   * - Outline and pins
     - release 1.2's, from ``flow/srp_pins.tsv``, with the ADC pins placed by the release's rule
     - sized from the netlist, pins by the pin placer
   * - Sign-off
     - ``signoff/srp90.toml`` with the grade's limits, and ``signoff/srp90_eco3.toml`` for release 1.5's ECO
     - ``signoff/srp.toml``, and ``signoff/srp_eco.toml`` to ``srp_eco3.toml`` for the ECOs

The pin placer follows the netlist, and on the grade's netlist it put 180 of the 268 signal pins at other places than release 1.2 (run 16).
The floorplan therefore takes every pin but the ADC's from a table of release 1.2's abstract (``scripts/pin_table.py``), and the die and notch from the same table, and it stops if the grade's cells would need a larger die.
The ADC pins follow a rule that does not depend on the netlist.
``make srp90-check-placed-pins`` holds the placed design and ``make srp90-check-pins`` the hand-off abstract to the table, all 268 pins and the outline.

Budgets at 11.111 ns
~~~~~~~~~~~~~~~~~~~~

The derates, slew limits and port budgets are those of Timing budget, and the neighbours' delays do not scale with the period.
The core period and its uncertainty are set in the grade's own files, and the crossing bounds and the reset ports' bound in ``srp_crossings.sdc`` follow the core period.
``test_mode`` keeps its own line at 13.333 ns in either grade, because the tester changes it only while the clocks are stopped and starts them no sooner than one shift period (50 ns) later (:doc:`integration`, Test and scan).

Every nanosecond of clock path that launch and capture do not share costs 0.163 ns (1.113 late against 0.95 early).
A port budget counts from the mean clock arrival, taken midway between early and late, so a port register loses about 0.08 ns for each nanosecond of its own latency as well, the capture clock early on an input and the launch clock late on an output.

.. list-table::
   :header-rows: 1

   * - Stage
     - Derivation
     - Left for the stage
     - At 13.333 ns
   * - Core register to register, sharing the first 1 ns of a 5.5 ns tree
     - (11.111 - 0.333 - 1.3 - 0.163 x 4.5 - 0.2 skew) / 1.113
     - 7.7 ns before derating
     - 9.7 ns
   * - SRAM read data to capture register
     - 11.111 - 5.556 (falling edge) - 0.62 - 0.333
     - 4.6 ns less setup
     - 5.6 ns
   * - Scheduler inputs to a port register, 4 ns tree
     - 11.111 - 7.3 - 0.333 - 0.08 x 4
     - 3.16 ns
     - 5.3 ns
   * - Report ports, 4 ns tree
     - 11.111 - 6.7 - 0.333 - 0.08 x 4
     - 3.76 ns
     - 5.9 ns
   * - Scan ports of a ``clk_core`` chain in ``func``
     - 11.111 x 0.6 - 0.333
     - 6.33 ns
     - 7.6 ns
   * - Clock domain crossings and reset ports
     - one ``clk_core`` period
     - 11.111 ns
     - 13.333 ns
   * - ``test_mode``
     - the tester's wait
     - 13.333 ns
     - 13.333 ns

At about 1.3 ns for a complex cell with its wire, a core stage holds five to six cells, where the release planned for seven.
The scheduler inputs are the tightest budget.
``sched_valid`` reaches ``u_window.ready`` through logic, and each ``sched_window`` bit reaches its register through the input buffer, a buffer that drives its two loads and, where hold asks for one, a delay cell: a ``dlygate4sd3_1`` that gives 0.35 ns at ff takes 1.24 to 1.28 ns at ss.

Clock latency
~~~~~~~~~~~~~

With the release's tree and pins placed by the pin placer, ``clk_core`` reached its registers 5.49 ns after the port on average at the slow corner (run 16).
The tree splits by location from the root, so registers of one unit can part within the first nanosecond: on the matcher path from ``u_acmatch.reference_low[5]`` to ``current_candidate[16]`` launch saw the clock at 4.47 ns and capture at 3.93 ns, and the common path gave back only 0.10 ns.
A ``clk_core`` spine, which would share more of the path, was tried for release 1.0 and not kept (runs/clock_spines.rst), so the grade keeps the tree builder's tree and pays for its latency in the budgets above.
With release 1.2's pins the clock pin lies where the release's floorplan was built around it, and the mean arrival fell to 3.98 ns (trial E2).

Hold
~~~~

Hold is repaired at each stage on both corners in one session, with the slow corner's derate (Hold margins).
The grade has its own netlist and placement, so its margins come from its own layout with ``make srp90-hold-margins``: on run 18 they were 0.025 ns at the tree stage, 0.05 ns at global route and 0.015 ns in the ECO, which the grade used in runs 20 to 22, and run 22 measured 0.030, 0.055 and 0.015 ns, which the grade uses from run 23 on.
On run 25, built from release 1.4's RTL with these margins, the rule gives 0.060, 0.075 and 0.010 ns (0.055, 0.065 and 0.015 ns on run 24), while sign-off's hold is +0.087 ns at ff.
The mean ``clk_core`` arrival of that layout is 5.51 ns at ss against run 22's 4.23 ns, and at the tree stage most of the error of the worst 1% of endpoints comes from their clocks.
With the tree's sink clusters bounded (Clock slew below), the release layout of run 28 arrives at 4.72 ns, and the rule gives 0.045, 0.060 and 0.020 ns there, while sign-off's hold is +0.088 ns at ff.
The grade's layout is the one of release 1.4, built with run 22's margins, and release 1.5 changes it by a functional ECO (:doc:`eco`, Release 1.5 ECO), so the flow keeps those margins.
On the ECO layout the rule gives 0.045, 0.065 and 0.020 ns (run 36), 15, 10 and 5 ps above the margins that built it, while sign-off's hold is +0.088 ns at ff; the functional ECO's own repair uses 0.025 ns.

Clock slew
~~~~~~~~~~

Every clock net of the grade stays at or below 0.315 ns at ss, a tenth below the specification's limit, which keeps room for the chip's own extraction of the block.
The tree stage splits a trunk net whose slew in the placement estimate is above (0.315 - 0.02) / 1.39 = 0.21 ns, by the same rule as Clock tree gives for the release's 0.24 ns, and the ECO sizes up any clock buffer within 0.055 ns of the 0.35 ns limit on the extracted wires.
``make srp90-check-clock-slew`` measures every pin of the clock network at ss on the hand-off extraction.
It counts a diode, or a cell whose output the antenna repair left open, on a clock net as a load, and stops on any other cell that is neither a tree cell nor a register.

The tree builder chooses its own clusters of registers, and on release 1.4's netlist it filled them with up to 21 registers and built four levels more than on release 1.2's, 5.0 to 5.2 ns of latency against 3.8 to 4.0 ns (runs/speed_grade_90.rst, runs 25 to 27).
The later clock asks for more hold cells at the scheduler inputs, which left +0.074 ns of setup there.
The grade therefore bounds the clusters at 14 registers, the largest fanout of run 22's tree, which gave 4.2 to 4.4 ns and +0.40 ns of setup.

Trunk cells
~~~~~~~~~~~

The tree stage moves the trunk's cells out of the keep-outs once (Clock tree), but every later legalization makes room for new and resized cells from the sites where the cells stand, and it can push a trunk cell back beside a strap.
The grade therefore moves the trunk cells out of the keep-outs again after each legalization from the tree stage to the antenna stage (``trunk_keepouts_held``), with the moved cells held in place while the others make room.
The release flow keeps its single pass, so that its layouts stay as they are.

In run 22 the legalization after the tree stage's timing repair put the ``clkbuf_16`` that drives ``clknet_10_7__f_clk_core_root13573`` back at y 900.32 um, 13.6 um below the site that the moves had given it and inside the channel between the report queue and the right core edge.
Two of its leaf buffers stand below the channel, so its trunk ran down the channel on met4, and where the signal wires of the report logic placed in the channel took the met4 tracks west of the strap pair it crossed the pair to the free side.
Between the via stacks of a pair no met3 track leaves room for a wide wire, so every crossing is a met1 and met2 jog, and the trunk repair only moved the jog between y 733 and y 749 from round to round.
Eight more trunk cells of that layout had been pushed back into keep-outs by the same legalization.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Cause
     - Judged at
   * - Synthesis at 11.111 ns
     - the release netlist is built for 13.333 ns, so its adders and compare trees are the slower forms where slack allowed: the preamble correlator's sum was a ripple of ten ``fa_2`` carry cells (about 8 ns), and at 11.111 ns it has three ``fa_1`` cells (3.1 ns) on the path from ``history[0][0]`` to ``u_demod.ones[14]``, with +1.6 ns at global route
     - synthesis estimate, global route
   * - Outline and pins from release 1.2's table
     - the pin placer moved 180 pins on the grade's netlist, and the outline follows the netlist's area
     - floorplan, ``make srp90-check-placed-pins``
   * - ``test_mode`` bounded by the tester's wait
     - one core period no longer holds the release's 12.4 ns buffer tree, and the period is not its reason
     - sign-off's constraint checks
   * - First design repair plans every net's buffering anew
     - it left 0.09 ns more setup slack after the global-route repair than the release's repair of the nets that break a limit
     - global route (trials E1 and E2)
   * - No fan-out tree for the matcher's broadcasts
     - the chains of ``reference_low`` and ``reference_high`` to the 48 entries grow behind synthesis' buffers, and placed trees on the register nets cost 0.31 ns at global route, while the matcher keeps +0.78 ns or more at sign-off
     - global route (trials E4 and E5)
   * - Setup margin of 0.2 ns in the placement and global-route repairs
     - the baseline met 11.111 ns with 0.017 ns at the scheduler inputs and 0.07 ns between registers, with nothing in hand for the routed wires
     - global route, then sign-off's timing (trial E2)
   * - Tree slew guard of 0.21 ns and ECO clock slew margin of 0.055 ns
     - three clock nets of run 17 were above 0.315 ns at ss, the worst at 0.335 ns
     - ``make srp90-check-clock-slew``
   * - Hold margins of 0.030, 0.055 and 0.015 ns at the tree, global-route and ECO stages
     - the errors of each stage's estimate on the grade's own layout of run 22 (0.025, 0.05 and 0.015 ns on run 18), since the netlist and placement are new
     - ``make srp90-hold-margins``
   * - The tree stage's restitch follows buffers and inverters from a synchronizer's first stage
     - the first design repair put the second stage of ``u_adc_if.u_core_reset_sync`` behind a pair of inverters, and chain 8 ended on the first stage, which sign-off's crossing check fails (run 21)
     - sign-off's crossing check, ``cts_scan_chains.rpt``
   * - Sink clusters of the tree of at most 14 registers
     - on release 1.4's netlist the tree builder built 14 to 17 levels and 5.0 to 5.2 ns of latency, and the scheduler inputs kept +0.074 ns of setup (run 25)
     - sign-off's slack and clocks checks, runs 27 and 28
   * - Trunk cells moved out of the keep-outs after every legalization from the tree stage on
     - the legalization after the tree stage's timing repair put nine trunk cells of run 22 back into the keep-outs, one of them beside the strap pair at the right core edge, whose trunk then crossed the pair on met1 and met2
     - ``make srp90-trunk-report``
   * - ADC pins unchanged
     - the router counts metal that touches the notch, or lies within its spacing of the notch, as a fault against an obstruction, so no pin on the notch edge ends its count at zero
     - ``make srp90-notch-pin-trial`` (tools/README.rst)

Sign-off runs the grade's bench, its gate-level runs, coverage and mutants with the core at the design's 11.111 ns, and ``make srp90-bench-period`` runs the bench the same way in the simulator.
Three of the eleven runs fail there, which the same RTL and bench passed at 13.333 ns in release 1.2: ``overload``, whose stimulus overloads a 75 MHz front end but not a 90 MHz one, and two runs that sweep a reset across a register write (``signoff/pending``, ``srp90_bench_period``).
Coverage and mutants cannot run while ``overload`` fails, so the grade has no figures of its own for them.
