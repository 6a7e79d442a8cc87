Integration Notes
=================

The reply processor is a hardened block with an L-shaped outline.
Its bounding box is W x H with W = 1.5 H, and the notch at its lower left, 0.40 W by 0.45 H, belongs to the chip, which places the receiver ADC and its reference there.
The ADC's data enter the block on the notch's two inner edges, and the rest of the chip meets the block on its top and right edges.
The block uses met1 to met4 only and leaves met5 to the chip, which feeds the block's supplies from its own met5 straps.
The outline is 3,198.84 x 2,132.48 um with a notch of 1,279.72 x 960.16 um, fixed at RTL freeze (see :doc:`implementation`, Floorplan).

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

* Vertical straps, 1.6 um wide, one of each net every 180 um and the two nets 90 um apart, over the whole L except the macros and the notch.
* The met4 sides of both supply rings of each of the eight SRAMs, about 1.7 um wide and 388 um to 444 um long.

The SRAMs' inner ring (``vccd1``) is closed off on met1 to met4 by the outer ring and the macro's obstructions.
The chip's met5 is therefore the only way to feed the SRAMs, and it lands on their ring sides directly.

The chip must run horizontal met5 straps of each net at a pitch of 180 um or less across the whole block, with a via at every crossing of a met5 strap and a met4 pin of the same net, the SRAM ring sides included.
The block's IR analysis assumes these feed points, with ``vccd1`` straps at 45 um above the die's lower edge and every 180 um from there, and ``vssd1`` straps 90 um above each.
Every SRAM ring side is long enough to be crossed by at least two straps of its net at that pitch.
The block holds its static drop within 3% of the supply on each net, counted from these feed points.
The drop in the chip's met5 and in everything above it adds to the block's, so the chip must keep it within its own share of the chip's budget.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Functional operation
     - Scan shift
     - Scan capture
   * - ``clk_core``, ``clk_adc``, ``clk_apb``
     - at the frequencies of :doc:`interface` (Clocks and resets), mutually asynchronous
     - every clock at 20 MHz from the tester
     - from the tester, each at most at its functional frequency
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_apb_n``
     - active low, asserted and released at any time and in any order, each alone if needed, with every clock running during and for a few cycles after each reset, because the other domains clear their side of a crossing synchronously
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
     - chains 0 to 7 on ``clk_core``, 8 on ``clk_adc`` and 9 on ``clk_apb``
     - unused

In test mode the tester changes ``test_mode`` and the three resets only while every clock is stopped.
The block's timing bounds their paths to the registers but checks no hold or removal on them (:doc:`implementation`, Constraints).

``clk_adc`` is the ADC's sample clock, so the chip must deliver it to the ADC and to the block from one source.
Each clock's root buffer sits beside its pin, and the block's timing views give the latency to its registers.
Sign-off measured these figures, in mode ``func``.

.. list-table:: Mean clock arrival at the registers from the clock pin, run 9 (commit e1b66e0)
   :header-rows: 1

   * - Clock
     - ss, 1.60 V, 100 C (ns)
     - tt, 1.80 V, 25 C (ns)
     - ff, 1.95 V, -40 C (ns)
   * - ``clk_core``
     - 4.31
     - 2.33
     - 1.55
   * - ``clk_adc``
     - 1.29
     - 0.68
     - 0.46
   * - ``clk_apb``
     - 0.92
     - 0.49
     - 0.33

Test mode must be left through a reset of all three domains.

Ports and budgets
-----------------

The budgets below are the time that the chip takes outside the block, counted from the mean arrival of the port's clock at the block's registers, which the block's timing views give.
They hold in both modes, and the scheduler and report budgets apply in both directions.
Every minimum delay is 0 ns.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - ADC
     - ``adc_sum``, ``adc_diff``, ``adc_ctrl``, ``adc_sign``
     - ``clk_adc``
     - 17.5 ns
     -
   * - Scheduler
     - ``sched_valid``, ``sched_window``, ``sched_ready``
     - ``clk_core``
     - 7.3 ns
     - 7.3 ns
   * - Report
     - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - ``clk_core``
     - 6.7 ns
     - 6.7 ns
   * - APB
     - ``apb_*``
     - ``clk_apb``
     - 18 ns
     - 18 ns
   * - Scan
     - ``scan_in``, ``scan_out``
     - the chain's clock
     - 40% of the period
     - 40% of the period

Every input is timed as driven by ``sky130_fd_sc_hd__buf_4``, and every output as driving 20 fF.

What the chip provides
----------------------

* The three clocks and the three resets as above, with ``scan_en`` and ``test_mode`` held at 0 in functional operation.
* Inputs and outputs within the budgets above, with drivers no weaker than ``sky130_fd_sc_hd__buf_4`` and loads of at most 20 fF.
* Horizontal met5 straps of ``vccd1`` and ``vssd1`` at 180 um or less for each net, with vias to every met4 pin of the same net, including every SRAM ring side.
* The supply drop above the block's feed points, within the chip's own share of its budget.
* The ADC and its reference in the notch, with their pins wired to the block's on the notch's inner edges.
* No wire of the chip on met1 to met4 inside the block's L.
