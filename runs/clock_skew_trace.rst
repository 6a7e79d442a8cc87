Clock Skew of Release 1.0
=========================

Release 1.0 (commit a2768e8, run 11) signed off with 0.96 ns of skew over all registers at ss, where run 7 had 0.55 ns.
The clock arrival at every register and SRAM clock pin was traced cell by cell with ``scripts/clock_trace.tcl``
(``make clock-trace`` on a finished build), on the release build's databases of three stages:

* the clock tree stage (``cts.odb``), with the flow's placement estimate,
* the routed layout before the ECO (``fill.odb``), extracted by OpenROAD with the kit's rules as sign-off extracts,
* the final layout, with sign-off's own extraction of run 11.

The trace takes the grade's derates out, as sign-off's clock figures do, and splits each arrival into the root buffer,
trunk buffers, clock gates, leaf buffers, port delay cells and wire.
It counts the SRAM clock pins with the registers, and reads 0.93 ns for the final layout where sign-off reports 0.96 ns.

.. list-table:: Spread of clock arrivals, release 1.0 build
   :header-rows: 1

   * - Stage
     - clk_core ss
     - clk_core ff
     - clk_adc ss
     - clk_apb ss
     - Hold cells
   * - Clock tree, placement estimate
     - 0.358 ns
     - 0.199 ns
     - 0.033 ns
     - 0.037 ns
     - 1,559
   * - Routed, before the ECO
     - 0.522 ns
     - 0.204 ns
     - 0.048 ns
     - 0.024 ns
     - 4,145
   * - Final
     - 0.932 ns
     - 0.362 ns
     - 0.048 ns
     - 0.024 ns
     - 8,255

The ECO doubled the spread.
Its first round found eleven clock nets within 20 ps of the 0.35 ns clock slew limit on the extracted wires and split
each one by copying its driver.
Among them were the ``clk_core`` root buffer, twice, and the first tree buffer below it.
The registers below the copies see the clock 0.4 ns earlier than those below the original root:

.. code-block:: text

   root:clk_core_root13560                 5491 pins  3.973 to 4.386 ns, mean 4.200
   root:clk_core_root13560_split1           828 pins  4.059 to 4.329 ns, mean 4.236
   root:clk_core_root13560_split1_split1   4307 pins  3.454 to 4.127 ns, mean 3.713

   earliest u_modes_dec.u_preamble.stage3_quiet[4]/CLK at 3.454 ns: root 0.383 trunk 2.655 gate 0.000 leaf 0.272 wire 0.144
     path: root:clk_core_root13560_split1_split1 trunk:clkbuf_1_0_0_clk_core_root13550_split1 ...
   latest u_acmatch.g_entry[15].time_q[0]/CLK at 4.386 ns: root 0.429 trunk 3.083 gate 0.330 leaf 0.361 wire 0.182
     path: root:clk_core_root13560 trunk:clkbuf_1_1_0_clk_core_root13550 ... gate:u_acmatch.g_entry[15].u_entry_gate.u_gate ...

The three root buffers share no cell, so those 4,307 registers meet the rest without common-path credit, and the ECO
then added 4,110 hold cells at its 0.05 ns margin.
The root net needed the repair because the tree builder had put its first level 1.2 mm from the root: the net read
0.297 ns in the tree stage's estimate and 0.335 ns extracted.

Run 7's layout was rebuilt from its commit (61536df) with the same tools for comparison.
Its final ``clk_core`` spread is 0.535 ns at ss, as sign-off reported then.
There the root drove a single tree buffer 1.17 mm away, and its net stayed outside the ECO's margin.
The ECO repaired 16 clock nets, by sizing or by twelve splits, and every split was a single buffer below a matcher
entry gate.
Those branches were among the latest, so the splits drew them towards the mean.
In release 1.0 the tree builder, given a placement changed by the later tree stage work, drove two buffers from the
root over the same 1.2 mm, and that one extra load took the root net into the margin.

Two causes were found in the tree stage as well.
The tree builder spends the skew that ``-max_skew`` allows on timing, and at 0.5 ns its tree had 0.36 ns.
The placement estimate reads the slew of trunk nets low against the extracted routes: over the trunk nets of the
release build the ratio of extracted to estimated slew is 1.03 at the median, 1.31 at 99% and 1.55 at worst.
The worst are the single buffers below the matcher's 48 entry gates, which each drive five leaf buffers spread over
700 um from one corner of the matcher, where the routed wire is 1.3 to 1.55 times the net's half perimeter.

``clk_adc`` was never the cause.
Its span of 0.42 to 1.40 ns in the tree stage's latency report is the fast corner's earliest arrival against the slow
corner's latest, since that stage times both corners in one session.
At one corner it spans 0.05 ns at ss and 0.02 ns at ff, through the ADC FIFO's eight entry gates.

Not traced: the share of the 0.16 ns that routing added before the ECO which is wire estimate, and which is the router's
detours.
