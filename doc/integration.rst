Integration Notes
=================

The reply processor is a hardened block with an L-shaped outline.
Its bounding box is W x H with W = 1.5 H, and the notch at its lower left, 0.40 W by 0.45 H, belongs to the chip, which places the receiver ADC and its reference there.
The ADC's data enter the block on the notch's two inner edges, and the rest of the chip meets the block on its top and right edges.
The block uses met1 to met4 only and leaves met5 to the chip, which feeds the block's supplies from its own met5 straps.
The outline is 3,198.84 x 2,132.48 um with a notch of 1,279.72 x 960.16 um, fixed at RTL freeze (see :doc:`implementation`, Floorplan).

Figures marked run 12 come from the whole sign-off of the release 1.1 layout (:doc:`verification`, Released layout), which the release run, run 13, repeated with the same layout; figures marked run 13 come from the release run itself.

Release 1.2 is the release 1.1 layout with a functional ECO (:doc:`eco`), whose sign-off keeps ports, pins, pin order, outline, placement and clock tree frozen.
Its hand-off views are built from the ECO layout by the same rules, so the tables below, taken from release 1.1, hold for release 1.2 but for the scan chains, and runs/release_1_2.rst gives the release 1.2 figures that sign-off measured.
The ECO adds 52 flops to the chains of their clocks: 19 each to chains 5 and 6, which then hold 1,345 flops, and 13 to chain 8, which then holds 334, with the first and last flop of every chain unchanged.

Notch and edges
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Signal pins
     - Pin layer
   * - Notch top edge, within 300 um of the inner corner
     - ``adc_sum``, ``adc_diff`` (24 pins)
     - met2
   * - Notch right edge, within 300 um of the inner corner
     - ``clk_adc``, ``rst_adc_n``, ``adc_sign``, ``adc_ctrl`` (15 pins)
     - met3
   * - Top edge, right of the pulse list (from about 0.47 W to 30 um from the right corner)
     - ``clk_core``, ``rst_core_n``, ``clk_apb``, ``rst_apb_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``sched_*``, ``apb_*`` (161 pins)
     - met2
   * - Right edge, above the report queue (from about 0.44 H to 30 um from the top corner)
     - ``rpt_valid``, ``rpt_data``, ``rpt_ready`` (66 pins)
     - met3
   * - Left edge, bottom edge
     - none
     -

The notch holds no cell, row, supply wire or signal wire of the block.
The block's blockages on met1 to met4 cover the notch up to one track short of its inner edges, so that the ADC pins can be reached from inside the notch.
The chip places the ADC and its reference over these blockages, and its placer must allow that overlap with the block's bounding box.

Supplies
--------

The block has two supply nets, ``vccd1`` and ``vssd1``, at 1.80 V nominal.
Its supply pins are met4 shapes of two kinds.

* Vertical core straps, 1.6 um wide, over the whole L except the macros and the notch. The ``vccd1`` straps stand at x = 50.52 um + k x 180 um from the die's left edge and the ``vssd1`` straps 90 um to the right of each. Shorter straps of both nets are added at the two core edges and beside some macros.
* The met4 sides of both supply rings of each of the eight SRAMs, about 1.7 um wide and 388 um to 444 um long.

Each SRAM's inner ring (``vccd1``) is enclosed by its outer ring (``vssd1``) and by the macro's obstructions on met1 to met4, so the block's grid cannot reach it (design review R11).
Each supply net is therefore nine pieces inside the block, the core grid and one ring of each SRAM, and only the chip's met5 joins them.
The chip's LVS will show both nets as one only once its met5 straps and vias are in place.

The chip must run horizontal met5 straps of each net at a pitch of 180 um or less across the whole block, with a via at every crossing of a met5 strap and a met4 pin of the same net, the SRAM ring sides included.
The block's checks and IR analysis assume ``vccd1`` straps at y = 45 um + k x 180 um above the die's lower edge and ``vssd1`` straps at y = 135 um + k x 180 um, each 1.6 um wide (``feed_pitch`` and ``feed_offset`` in ``flow/settings.tcl``, drawn by ``add_chip_feeds`` in ``flow/common.tcl`` in checking sessions only).
At these positions run 12 has 332 crossings, and each SRAM ring side is crossed by at least two straps of its net (``make check-supplies``).
Because the ring sides are all longer than two pitches (388 um against 360 um), straps at 180 um at any other offset also cross each side at least twice, but the block's IR figures below hold for the assumed positions.

The static drop limit is 3% of the supply on each net, 54 mV at 1.80 V, and it is shared between the block and the chip because their drops add.
The block's share is its drop from the met5 crossings to its cells and SRAM rings, measured by ``make ir-routed`` on the routed layout.
The chip's share is the rest, and it covers everything from the chip's supply down to each via onto the block's met4, the met5 straps included.

.. list-table:: Static IR drop shares, run 12 (estimate)
   :header-rows: 1

   * - Net
     - Block's worst drop
     - Where
     - Left to the chip
   * - ``vccd1``
     - 4.87 mV (0.27%)
     - ring of ``u_pulse_list.u_bank1_hi.u_macro``
     - 49.1 mV (2.73%)
   * - ``vssd1``
     - 4.43 mV (0.25%)
     - ring of ``u_pulse_list.u_bank1_hi.u_macro``
     - 49.6 mV (2.75%)

The block's figures are estimates.
They are taken at the typical corner with the switching activity of the sign-off workload and 5 mW for each SRAM, as the specification sets, and the SRAMs' internal grids are not modelled.
The SRAMs' own Liberty views give 68.1 mW for the eight on the same workload, also an estimate, against the 40 mW of the analysis.
The worst drop lies at an SRAM ring and grows with the SRAM current, so a chip that budgets with the Liberty figure must leave the block a larger share.

Clocks
------

The three clocks are mutually asynchronous, and the block's crossings between them need nothing of the chip.
``clk_adc`` is the ADC's sample clock, so the chip must deliver it to the ADC and to the block from one source.
It may stop and resume outside a reset, provided that it stops and starts without a glitch.
Time then stands still: no sample is lost, windows do not expire, and the smoothing history joins the samples before and after the stop.
A core reset completes its handshake with the ADC side only while ``clk_adc`` runs.

.. list-table:: Clock pins and roots, run 12
   :header-rows: 1

   * - Clock
     - Period, functional / shift
     - Pin
     - Root buffer (``clkbuf_16``)
     - Pin capacitance, slow model
   * - ``clk_core``
     - 13.333 ns / 50 ns
     - top edge, x 1,647.0 um, met2
     - one at (1,647.3, 2,118.9) um
     - 9.2 fF
   * - ``clk_adc``
     - 50 ns / 50 ns
     - notch right edge, y 948.3 um, met3
     - one at (1,292.1, 949.3) um
     - 9.9 fF
   * - ``clk_apb``
     - 40 ns / 50 ns
     - top edge, x 1,573.4 um, met2
     - one at (1,576.4, 2,121.6) um
     - 9.6 fF

Each clock pin drives one root buffer, which is placed about 12 um inside the pin and fixed before the tree is built, and which no later stage copies, moves or resizes (:doc:`implementation`, Clock tree).
Each port net is therefore a stub of 12 to 15 um to a single buffer input, and the chip's driver sees about 10 fF at every clock pin.
The chip must drive each clock pin within the clock transition limit of 0.35 ns.

The port budgets below count from the mean clock arrival at all registers of the port's clock.
The chip must therefore treat each clock pin of the block as a sink with that insertion delay, and balance the registers that it connects to the block's ports against it.
The Liberty models give each port's timing against the block's clock pin, with the block's clock tree inside them.

.. list-table:: Clock arrival from the clock pin, run 12, the same in both modes (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean over all registers
     - Mean over the port registers
     - Port registers, earliest to latest
   * - ``clk_core``
     - ss, 1.60 V, 100 C
     - 4.38
     - 4.32
     - 4.28 to 4.46
   * - ``clk_core``
     - tt, 1.80 V, 25 C
     - 2.37
     - 2.35
     - 2.32 to 2.42
   * - ``clk_core``
     - ff, 1.95 V, -40 C
     - 1.59
     - 1.58
     - 1.55 to 1.64
   * - ``clk_adc``
     - ss
     - 1.30
     - 1.30
     - 1.28 to 1.33
   * - ``clk_adc``
     - tt
     - 0.69
     - 0.69
     - 0.68 to 0.71
   * - ``clk_adc``
     - ff
     - 0.46
     - 0.46
     - 0.45 to 0.47
   * - ``clk_apb``
     - ss
     - 1.12
     - 1.12
     - 1.11 to 1.13
   * - ``clk_apb``
     - tt
     - 0.59
     - 0.59
     - 0.58 to 0.60
   * - ``clk_apb``
     - ff
     - 0.40
     - 0.40
     - 0.39 to 0.41

The means over all registers are sign-off's clock arrival figures, over 10,610, 321 and 77 registers.
The port registers are the 134, 297 and 66 registers that sign-off's port skew check holds near the mean, within 0.5 ns, 1.5 ns and 1.2 ns in mode ``func``, and their figures come from the clock arrival of each register in sign-off's timing tables.
The timer anchors the budgets on the register nearest the mean, which lay within 0.005 ns of it at each corner.
The worst port-register offset was 0.10 ns for ``clk_core`` at ss.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Release
     - A reset of this domain alone
   * - ``rst_core_n``
     - ``clk_core``
     - two-flop synchronizer in ``clk_core``, and a second one on the ADC side, so writes resume at the third ``clk_adc`` edge after the rise
     - clears the core registers, counters, tables and queues, keeps the angle table, APB accesses end with ``apb_pslverr`` in 3 ``clk_apb`` cycles
   * - ``rst_adc_n``
     - ``clk_adc``
     - two-flop synchronizer in ``clk_adc``
     - stops the ADC writes, the core discards the samples in the FIFO and restarts the signal path and window table, registers, counters and queued reports are kept
   * - ``rst_apb_n``
     - ``clk_apb``
     - two-flop synchronizer in ``clk_apb``
     - returns the APB slave and its side of the handshake to idle, core registers are kept

Each reset is active low, asserted asynchronously and released at the second rising edge of its own clock after it rises.
The chip needs no synchronizer of its own.
Each reset reaches the other domains as a level with an acknowledge, as :doc:`interface` (Resets) gives cycle by cycle.

The resets may be asserted and released in any order and at any time in functional operation, each alone if needed, with these rules.

* Both clocks of a crossing must run during a reset and for a few cycles after it, until the acknowledge has fallen, because the clears and acknowledges are synchronous.
* At power-up all three resets must be low together, with all three clocks running, for at least the 250 ns of the next rule. The ADC side sets up the FIFO pointers at power-up from ``rst_core_n`` while ``rst_adc_n`` is low as well, and the handshake flops without reset settle only with their clocks running.
* A reset of at least five ``clk_adc`` cycles (250 ns) gives the first sample that :doc:`specification` (Sample intake) states. A shorter pulse still reaches the other domains.
* Test mode is left only through a reset of all three domains.

The paths from the reset pins are bounded at 13.333 ns from the pin, with their hold and removal checks removed, and nothing else is asked of the chip's reset timing.

Test and scan
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional operation
     - Scan shift
     - Scan capture
   * - ``clk_core``, ``clk_adc``, ``clk_apb``
     - at the periods above, mutually asynchronous
     - every clock at 20 MHz from the tester
     - from the tester, each at most at its functional frequency, one clock pulsing in each capture cycle
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_apb_n``
     - as in Resets
     - driven by the tester, the synchronizers being bypassed
     - driven by the tester, the synchronizers being bypassed
   * - ``scan_en``
     - held at 0
     - held at 1
     - held at 0
   * - ``test_mode``
     - held at 0
     - held at 1
     - held at 1
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - unused, inputs tied to either level
     - chains below
     - unused

Scan capture is timed by the functional constraints, which remove every hold check between ``clk_core``, ``clk_adc`` and ``clk_apb`` because functionally they have no phase.
In release 1.5's layout 93 ``clk_core`` flops capture directly from ``clk_adc`` or ``clk_apb`` flops: the front end's sample register, the first stages of the FIFO pointer, drop-count, request and reset synchronizers, and the held APB address, data and direction.
At the fast corner ``clk_core`` arrives about 1.1 ns after the other two clocks (Clocks), so a capture cycle that pulses ``clk_core`` together with ``clk_adc`` or ``clk_apb`` fails hold on good dies, and the tester pulses one clock in each capture cycle.

.. list-table:: Scan chains, run 12
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop, after ``scan_in``
     - Last flop, before ``scan_out``
   * - 0
     - ``clk_core``
     - 1,326
     - ``u_modes_dec.u_demod.message_low[70]``
     - ``u_window.g_entry[7].address_q[19]``
   * - 1
     - ``clk_core``
     - 1,326
     - ``u_report.u_queue_lo.wr_data_q[3]``
     - ``u_window.g_entry[7].address_q[17]``
   * - 2
     - ``clk_core``
     - 1,326
     - ``u_report.u_queue_hi.wr_data_q[28]``
     - ``u_acmatch.g_entry[20].angle_q[1]``
   * - 3
     - ``clk_core``
     - 1,327
     - ``u_acmatch.g_entry[20].angle_q[7]``
     - ``u_acmatch.g_entry[32].amplitude_q[3]``
   * - 4
     - ``clk_core``
     - 1,326
     - ``u_acmatch.g_entry[32].flags_q[2]``
     - ``u_frontend.u_ratio.operand_b[12]``
   * - 5
     - ``clk_core``
     - 1,326
     - ``u_angle_table.u_lo.rw_addr_q[2]``
     - ``u_frontend.u_ratio.operand_b[14]``
   * - 6
     - ``clk_core``
     - 1,326
     - ``u_acmatch.g_entry[43].amplitude_q[11]``
     - ``u_modes_dec.u_preamble.history[67][10]``
   * - 7
     - ``clk_core``
     - 1,327
     - ``u_modes_dec.u_preamble.history[66][10]``
     - ``u_regs.rdata[22]``
   * - 8
     - ``clk_adc``
     - 321
     - ``u_adc_if.u_core_reset_sync.stage1``
     - ``u_adc_if.g_entry[2].word[36]``
   * - 9
     - ``clk_apb``
     - 77
     - ``u_apb.wdata[10]``
     - ``u_apb.apb_prdata[20]``

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``.

All 11,008 flops of the block are on the chains, and no chain crosses a clock domain.
``scan_en`` drives the test enable of all clock gates, so they are open during shift, and it holds the SRAM chip selects inactive, so shift writes no macro.
``test_mode`` bypasses the reset synchronizers and makes the SRAM read capture registers take the registered write data, so capture loads no unknown read data.
The tester changes ``test_mode`` and the three resets only while the clocks are stopped, and the block checks no hold or removal on them.
The equivalence proofs of sign-off hold ``scan_en`` at 0.

Shift is timed by ``constraints/srp_shift.sdc``, which runs all three clocks at 50 ns with 1.5 ns of setup and 0.05 ns of hold uncertainty and holds ``scan_en`` and ``test_mode`` at 1.
The scan ports take 40% of the period, 20 ns, outside the block in each direction.
A load of the longest chain takes 1,327 shifts, 66.4 us at 20 MHz.

.. list-table:: Shift mode, run 12
   :header-rows: 1

   * - Figure
     - ss
     - tt
     - ff
   * - Setup slack, whole block (ns)
     - +4.13
     - +8.63
     - +10.27
   * - Hold slack, whole block (ns)
     - +0.31
     - +0.18
     - +0.08
   * - Setup slack from ``scan_in`` / to ``scan_out`` (ns)
     - +24.16 / +25.10
     - +26.43 / +26.83
     - +27.16 / +27.43
   * - Hold slack from ``scan_in`` / to ``scan_out`` (ns)
     - +0.48 / +0.96
     - +0.38 / +0.46
     - +0.23 / +0.27

The worst shift setup path runs from ``rst_core_n`` through the synchronizer bypass to the clear pin of a register (``u_pulse_list.u_bank0_hi.wr_en_q``), under the 13.333 ns bound of the reset paths.

Ports and budgets
-----------------

The budgets are the time that the chip takes outside the block, counted from the mean arrival of the port's clock at the block's registers (Clocks, above).
Every minimum delay is 0 ns, and the scheduler and report budgets apply in both directions.
Every input is timed as driven by ``sky130_fd_sc_hd__buf_4``, and every output as driving 20 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay
     - Share of the functional period
   * - ADC
     - ``adc_sum``, ``adc_diff``, ``adc_ctrl``, ``adc_sign`` (inputs only)
     - ``clk_adc``
     - 17.5 ns
     - 35%
   * - Scheduler
     - ``sched_valid``, ``sched_window``, ``sched_ready``
     - ``clk_core``
     - 7.3 ns
     - 55%
   * - Report
     - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - ``clk_core``
     - 6.7 ns
     - 50%
   * - APB
     - ``apb_*``
     - ``clk_apb``
     - 18 ns
     - 45%
   * - Scan
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of the period
     - 40%

The same delays hold in the shift mode, where the scan ports take 40% of 50 ns.

.. list-table:: Worst slack at the ports in mode func, run 12 (ns)
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Setup, tt
     - Setup, ff
     - Hold, ss
     - Hold, tt
     - Hold, ff
   * - ADC inputs
     - +29.35
     - +30.23
     - +30.51
     - +0.31
     - +0.18
     - +0.08
   * - Scheduler inputs
     - +1.66
     - +3.87
     - +4.49
     - +0.68
     - +0.46
     - +0.28
   * - ``sched_ready``
     - +3.42
     - +4.48
     - +4.85
     - +1.40
     - +0.71
     - +0.45
   * - ``rpt_ready``
     - +2.64
     - +4.54
     - +5.13
     - +0.77
     - +0.47
     - +0.27
   * - Report outputs
     - +4.38
     - +5.28
     - +5.61
     - +1.18
     - +0.58
     - +0.36
   * - APB inputs
     - +17.19
     - +19.09
     - +19.73
     - +0.37
     - +0.19
     - +0.10
   * - APB outputs
     - +19.10
     - +19.97
     - +20.26
     - +1.03
     - +0.49
     - +0.30
   * - ``scan_in``
     - +3.26
     - +5.53
     - +6.26
     - +0.48
     - +0.38
     - +0.23
   * - ``scan_out``
     - +4.20
     - +5.93
     - +6.53
     - +0.96
     - +0.46
     - +0.27

These slacks are left over within the block at the budgets above, with the long-life derates of each corner.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/srp/handoff/``, and each comes from the routed block that sign-off judges.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Made from
   * - Layout, with the SRAM layouts merged
     - ``srp.gds``
     - ``build/srp/layout/final.gds`` (``make gds``)
   * - Abstract
     - ``srp.lef``
     - the routed database (``make final``)
   * - Netlist of the routed block without supply pins, and with them
     - ``srp.v``, ``srp_pg.v``
     - the routed database (``make final``)
   * - Extracted parasitics, slow and fast corners
     - ``srp_slow.spef``, ``srp_fast.spef``
     - the routed database (``make final``)
   * - Timing models, slow and fast corners
     - ``srp_slow.lib``, ``srp_fast.lib``
     - the routed database with the parasitics of the model's corner
   * - Constraints of each mode, resolved
     - ``srp_func.sdc``, ``srp_shift.sdc``
     - ``constraints/`` and the routed database
   * - Long-life grade set-up script, and its output for the kit as installed
     - ``grade/``
     - ``grade/srp_grade.tcl`` and ``build/grade/`` (``make grade``)
   * - Clock trunk report, net by net
     - ``srp_trunk.rpt``
     - the trunk report of the routed DEF (``make trunk-report``)

The abstract draws the L outline as an OVERLAP obstruction, and its obstructions on li1 to met4 cover the L only, which leaves the notch and met5 to the chip.
The signal pins lie on their edges and layers as in Notch and edges, and all supply pins are on met4, the SRAM ring sides included.

``srp_slow.lib`` carries the 5% variation and the 6% aging derate on cell delays, and ``srp_fast.lib`` the 5% variation alone.
Each model is written in a session that has only its own corner loaded, with the parasitics of that corner.

The constraint files are written from the block's SDC with all variables, procedures and references to the grade's files resolved, so that a chip's timer can read them without the block's scripts.
They name the register on which each port budget is anchored.

``make check-abstract`` compares the abstract with the routed layout that it was written from.
It compares the outline and its OVERLAP obstruction with the die's L, the obstructions of each layer with the L, which must leave the notch and met5 free, and the position, layer and shape of each signal pin and met4 supply pin, the SRAM ring sides included, with the pins of the layout.
``make test-check-abstract`` runs it on a copy of the abstract with a fault put in, and must see it fail.

``make check-timing-model`` compares each timing model with the timing of the routed block and its parasitics at the same corner.
It compares the setup and hold constraints of each input, the clock-to-output delays of each output and the insertion delay of each clock pin, and it checks that the slow model carries the aging derate and the fast one does not.
``make test-check-timing-model`` runs it on a model with a fault put in, and must see it fail.

Timing views
------------

The hand-off holds one Liberty model of the block for each corner, ``srp_slow.lib`` (ss, 1.60 V, 100 C) and ``srp_fast.lib`` (ff, 1.95 V, -40 C).
Each is written from the routed layout and the functional constraints in a timing session that holds its own corner alone, because the writer takes the minimum period from the first corner of a session (with both corners loaded, the fast model of run 12 gives 10.8 ns for ``clk_core`` in place of 3.9 ns).
A model contains setup and hold arcs for every clocked input, clock-to-output arcs for every output, and for each clock its tree delay, minimum period and pulse width.
Scan shift has no model.

.. list-table::
   :header-rows: 1

   * - Model
     - Cell delays, late and early
     - Wire delays, late and early
   * - ``srp_slow.lib``
     - 1.113 and 0.95 (5% variation and 6% aging)
     - 1.05 and 0.95
   * - ``srp_fast.lib``
     - 1.05 and 0.95 (5% variation)
     - 1.05 and 0.95

The derates are in the models, so the chip must not derate the block's cell again.
The model writer keeps the derates in the checks but leaves them out of the clock-to-output and clock tree delays, so the flow multiplies those tables afterwards by the grade's cell derate, late into the max arcs and early into the min arcs.
The wire delays on these paths then take the cell derate as well, which makes the slow model's late clock-to-output arcs up to 14 ps long (in run 9, 0.22 ns of wire delay on ``scan_out[4]``, the most of any output path, at 1.113 in place of 1.05).

The models and the SPEF files of the hand-off come from one extraction of the routed DEF by the open router, with the kit's rules for the corner (max at the slow corner, min at the fast one) and the kit's contact resistances of 9.3, 4.5, 3.41, 3.41 and 0.38 ohm per cut from mcon to via4.
That is the extraction that sign-off runs, and its SPEF equals sign-off's apart from the date line.
The router's own extraction, which the layout stages use, differs from it by up to 10% on single nets, and models timed with it missed sign-off by up to 0.23 ns on the setup of the scan ports at the slow corner.

The models leave the ports' drivers and loads to the chip.
Every input, the clock ports included, is modelled with an ideal drive, so the chip's timer adds its own driver's delay and transition, and the tables take the transition at the pin.
Each output arc is a table over the load, which the chip's timer looks up at its own load plus the pin's capacitance.
Every output is driven by its own ``sky130_fd_sc_hd__buf_1``, and the table follows that cell's delay at some of the cell's load points, between which the timer interpolates.
The minimum period of a clock pin is the period that the worst path between two of its registers needs, uncertainty included.
The resets and ``test_mode`` have setup arcs against each clock that they reach, while the block's own timing bounds them to 13.333 ns without clock latency and checks no hold on them, so the chip must time them by its own constraints.

Sign-off's port timing agrees with the models within the tolerances below, which are the sums of what legitimately differs between the two at a port.
Each part was measured on the layout and sign-off run of run 9 (commit e1b66e0).
The check measures the driving cell parts and the reference pin arrival again on every run (:doc:`verification`, Timing models), and the other parts were not measured again on runs 12 and 13.

.. list-table::
   :header-rows: 1

   * - Part
     - Setup and hold
     - Clock to output
   * - Clock port's driving cell into the pin's lumped load, against the timer's delay into the routed net, and the transition that follows
     - 5 ps
     - 5 ps
   * - Data port's driving cell, likewise
     - 1 ps
     -
   * - Bilinear lookup between the tables' clock transitions, at the 0.33 ns of ``clk_core`` in run 9
     - 2.5 ps (points 0.22 and 0.63 ns)
     - 6.3 ps (points 0 and 0.63 ns)
   * - Wires derated as cells in the slow model
     -
     - 14 ps
   * - Early and late reference pin arrival, from sign-off's path reports and mean
     - 0.5 ps
     - 0.5 ps
   * - Rounding of the tables and of sign-off's figures
     - 0.5 ps
     - 0.5 ps
   * - Tolerance
     - 10 ps
     - 27 ps

The lookup parts follow from the curvature of each table along the clock transition and the driving cell parts from sign-off's path reports.
Sign-off's table gives only the mean of the reference pin's early and late arrival, and every clock's reference pin shows one of the two in sign-off's path reports, so the other follows from the mean to within the rounding of the two figures.
Until release 1.1 the check split the mean by the derates, taking the clock tree as cells, and gave that split 3 ps.
On the release 1.1 tree, whose ``clk_core`` path holds more wire under the net derate, that split was 3.5 ps off sign-off's path report in run 12, and ``make check-timing-model`` failed on that step, so the check was mended before the release run (runs/release_1_1.rst).
In run 13 the driving cell shares stay within 0.6 ps of sign-off's path reports, and the arcs agree within 2.2 ps on setup and hold and 19.6 ps on clock to output at the slow corner, where the single root's short port net gives 0.07 ns of transition at the pin (below).
At the fast corner, where cells and wires take the same derate, the models of run 13 agree within 1.6 ps.

Away from sign-off's load, a clock-to-output table must change with the load as its driver cell does.
Between sign-off's load and four times that load the check allows 16 ps against the driver's range over its input transitions.
Of these, 15 ps are for the writer's load points, since the driver's own table departs from straight lines between the points that the writer keeps by up to 12.5 ps over that span in run 12 (``rpt_data[32]``, slow corner), and 0.5 ps is for rounding.
The models of run 12 agree within 5.4 ps.

A clock's minimum period must lie between the bounds that sign-off's setup slacks give, within a tolerance that the check computes for each clock and corner.
The model gives a single minimum period for every transition at the clock pin up to the end of its tables (0.75 ns), and the file does not say at which transition the writer took it, while sign-off takes the transition of its driving cell (0.07 ns for ``clk_core`` at the slow corner in run 12).
Over that range a launch and a capture register can move apart by at most the difference between the shifts of the model's latest and earliest sinks, which its ``max_clock_tree_path`` and ``min_clock_tree_path`` tables give, and 0.5 ps is added for rounding.
In run 12 this gives 57.2 ps for ``clk_core`` at the slow corner and 24.9 ps at the fast corner.

This spread matters for a path whose two registers share no clock buffer, because the late derate then applies to the whole launch path and the early derate to the whole capture path, and the change of the root's delay with the transition at the pin does not cancel.
Every register of each clock hangs from the clock's one root buffer, so every register path shares at least that buffer.
In run 12 the worst ``clk_core`` register path at the slow corner runs from ``u_modes_dec.u_preamble.history[0][0]`` to ``u_modes_dec.u_demod.zeros[14]``, and the slow model's minimum period for ``clk_core`` is 11.5840 ns against 11.5836 ns for that path in sign-off, 0.4 ps above.
For ``clk_adc`` the models are within 4.4 ps of sign-off.

What the chip provides
----------------------

* The three clocks and the three resets as above, with all three resets low together at power-up and ``scan_en`` and ``test_mode`` held at 0 in functional operation.
* Clock pins treated as sinks with the block's insertion delay, and the chip's port registers balanced against it.
* Inputs and outputs within the budgets above, with drivers no weaker than ``sky130_fd_sc_hd__buf_4`` and loads of at most 20 fF.
* Horizontal met5 straps of ``vccd1`` and ``vssd1`` at 180 um or less for each net, with vias to every met4 pin of the same net, including every SRAM ring side.
* A supply drop above the block's feed points within the chip's share (Supplies).
* The ADC and its reference in the notch, with their pins wired to the block's on the notch's inner edges.
* No wire of the chip on met1 to met4 inside the block's L.

Hand-off views
--------------

``make handoff`` writes the views below into ``build/srp/handoff`` from the final layout, and rebuilds only those whose inputs have changed.
None of them is kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Make target
   * - Layout, with the layouts of the kit's cells and SRAMs merged
     - ``srp.gds``
     - ``make gds``, copied by ``make handoff``
   * - Abstract
     - ``srp.lef``
     - ``make handoff``
   * - Netlist without supplies, as signed off
     - ``srp.v``
     - ``make final``, copied by ``make handoff``
   * - Netlist with supply connections
     - ``srp_pg.v``
     - ``make handoff``
   * - Timing models at the slow and fast corners
     - ``srp_slow.lib``, ``srp_fast.lib``
     - ``make handoff``
   * - Extracted parasitics at the slow and fast corners
     - ``srp_slow.spef``, ``srp_fast.spef``
     - ``make final``, copied by ``make handoff``
   * - Constraints of each mode
     - ``srp_func.sdc``, ``srp_shift.sdc``
     - ``make handoff``
   * - Grade set-up script and its output for the installed kit
     - ``grade/srp_grade.tcl``, ``grade/derate_slow.sdc``, ``grade/derate_fast.sdc``, ``grade/derate_typical.sdc``, ``grade/transition.sdc``, ``grade/trunk_rule.tcl``, ``grade/summary.txt``, ``grade/lef/``, ``grade/lib/``
     - ``make grade``, copied by ``make handoff``
   * - Clock trunk report of the layout
     - ``srp_trunk.rpt``
     - ``make trunk-report``, copied by ``make handoff``

The abstract gives the L on the layer ``OVERLAP`` as the block's outline, with SIZE the bounding box.
Its obstructions cover the L on li1 and met1 to met4 and leave the notch and met5 to the chip.
A reader keeps the outline only where the chip's technology LEF defines an ``OVERLAP`` layer (TYPE OVERLAP).
The kit's technology LEF has none, so OpenROAD drops that shape with warning ODB-0176 and reads the rest, while KLayout reads it in any case.
Signal pins lie on the edges and layers of the table in Notch and edges above, and every supply pin is a met4 shape of Supplies, the SRAM ring sides included.

``srp.v`` is the final netlist of the layout, which the gate-level checks of ``make signoff`` read.
It contains the fill and tap cells but not the decaps, and the fill and tap cells have no Liberty view, so a timer that links it needs the kit's cell LEF as well.
``srp_pg.v`` contains every instance of the layout, decaps included, with ``VPWR`` and ``VPB`` on ``vccd1``, ``VGND`` and ``VNB`` on ``vssd1`` and the SRAMs' own supply pins on their nets, for the chip's LVS.

Each SDC holds the mode's constraints as sign-off read them, written out as plain SDC commands on the block's ports, pins and clocks.
Every port budget counts from the clock pin of the register whose clock arrival is nearest the mean at both corners (``-reference_pin``).
The grade's derates differ by corner and are not in these files.
At each corner the chip reads ``grade/derate_<corner>.sdc`` after the mode's SDC, and the two together are what sign-off read at that corner.

Speed grade srp90
-----------------

Release 1.3 is the 90 MHz grade of the same block, ``srp90``, with ``clk_core`` at 11.111 ns and every other clock, budget, mode and limit as above (:doc:`implementation`, Speed grade srp90).
It has release 1.2's function, outline and pins: ``make srp90-check-pins`` holds all 268 pins of its abstract, with their layers and rectangles, and the outline to release 1.2's, so either grade fits the same slot of the chip.
Its views come from its own routed layout into ``build/srp90/handoff`` by the rules of Hand-off views, with the grade's constraints, and the table there holds for the grade with two more models, ``srp_shift_slow.lib`` and ``srp_shift_fast.lib``.

.. list-table:: What differs from release 1.2 at the chip's side, run 22
   :header-rows: 1

   * - Item
     - Release 1.2 (75 MHz)
     - Grade srp90 (90 MHz)
   * - ``clk_core`` period in ``func``
     - 13.333 ns, 0.4 ns setup uncertainty
     - 11.111 ns, 0.333 ns setup uncertainty
   * - Crossing and reset port bounds
     - 13.333 ns
     - 11.111 ns, one core period
   * - ``test_mode`` bound
     - 13.333 ns
     - 13.333 ns, inside the tester's wait of one shift period
   * - ``clk_core`` mean arrival at ss, tt and ff
     - 4.38, 2.37 and 1.59 ns (run 12)
     - 4.23, 2.29 and 1.54 ns
   * - ``clk_adc`` and ``clk_apb`` mean arrival at ss
     - see Clocks
     - 1.31 and 0.98 ns
   * - Timing models
     - ``func`` at the slow and fast corners
     - ``func`` and ``shift`` at the slow and fast corners
   * - Workload power (estimate)
     - 84.7 mW (run 14)
     - 92.1 mW, 73.7 mW of it in the SRAMs and 10.3 mW in the clock tree

.. list-table:: Worst slack at the ports of the grade in mode func, run 22 (ns)
   :header-rows: 1

   * - Ports
     - Setup, ss
     - Hold, ff
   * - ADC inputs
     - +29.24
     - +0.09
   * - Scheduler ports
     - +0.34
     - +0.23
   * - Report ports
     - +0.51
     - +0.29
   * - APB ports
     - +17.21
     - +0.07
   * - Scan ports
     - +2.23
     - +0.30

The scheduler ports have 0.34 ns where release 1.1 had 1.66 ns, since the neighbour's 7.3 ns does not scale with the period.
The shift models give the same port arcs as the functional ones, but ``test_mode`` has no arcs there, since shift holds it at 1, and their minimum period of ``clk_core`` comes from test-mode paths that exist in shift alone, which says nothing of the functional limit.
The chip reads a shift model only for the tester's 20 MHz.
The power is the sign-off workload's at 90 MHz, an estimate since the SRAMs have typical views only.

Release 1.4
-----------

Release 1.4 is release 1.2's layout with a second functional ECO (:doc:`eco`, Release 1.4 ECO), and the 90 MHz grade built again from the same RTL.
Neither changes a port, pin, outline, clock, mode or budget at the chip's side.
What changes is the register interface's behaviour around resets and the time of an angle-table write.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2 and 1.3
     - Release 1.4, both grades
   * - angle-table write that APB completes without ``apb_pslverr``, then a core reset
     - can be lost
     - kept
   * - access in the ``clk_apb`` cycle after a completion, during a core reset
     - can end with ``apb_pslverr`` in 4 ``clk_apb`` cycles
     - ends with ``apb_pslverr`` in 3 ``clk_apb`` cycles
   * - angle-table write, ``clk_apb`` cycles from the setup phase
     - 6 or 7 at 75 MHz and at 90 MHz
     - 7 or 8 at 75 MHz, 7 at 90 MHz

In release 1.4 every access completes within 10 ``clk_apb`` cycles of its setup phase at 75 MHz and 8 at 90 MHz (:doc:`interface`, Access time).
Software that writes the whole angle table takes up to 1,024 x 10 ``clk_apb`` cycles, 410 us, at 75 MHz.
After a core reset that cut an angle-table write (the access ended with ``apb_pslverr``), software writes that bin again, because the bin holds the old or the new value and, at a reset at the macros' very edge, one byte of each (:doc:`interface`, Accesses cut by a reset).

The hand-off views of release 1.4 come from the ECO layout into ``build/srp_eco2/handoff`` and from the grade's layout into ``build/srp90/handoff``, by the rules of Hand-off views.
The ECO keeps release 1.2's scan chains, clock tree, pins and abstract, so the tables above hold for it, and runs/reset_windows.rst gives the figures that sign-off measured on both layouts.

Release 1.5
-----------

Release 1.5 is release 1.4's layout of each grade with the same functional ECO (:doc:`eco`, Release 1.5 ECO): the third of the 75 MHz block and the first of the 90 MHz grade.
It changes no port, pin, outline, clock, mode or budget at the chip's side.
What changes is the front end after a core reset alone: its smoothing history and noise floors are cleared, so the first samples after the release are smoothed against zeros and measured against floors at 0, as after an ADC reset.
In release 1.4 a core reset with signal at the ADC port could give a pulse at time 0 from samples taken before the reset, lose a reply that began at once, and offset amplitudes, angles and side-lobe flags by the old floors until they settled.

The hand-off views of release 1.5 come from the 75 MHz ECO layout into ``build/srp_eco3/handoff`` and from the grade's ECO layout into ``build/srp90_eco3/handoff``, by the rules of Hand-off views, each with its clean trunk report ``srp_trunk.rpt``.
Each ECO keeps its grade's release 1.4 scan chains, clock tree, pins and abstract, and runs/frontend_reset.rst gives the figures that sign-off measured on both layouts.
