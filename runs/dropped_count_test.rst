Dropped-sample count: failing tests on the release RTL
======================================================

The release 1.1 RTL carries the count of dropped samples from ``clk_adc`` to ``clk_core`` in a 3-bit Gray code, so 8 or more drops that the core has not yet counted lose a multiple of 8.
Before the RTL patch of release 1.2 was judged, its tests were written from the specification and run on the release RTL with the patched bench, and each failed there.
The patch then made each pass.

The runs were made with the simulator of the project (``$(SIMULATE)``, one thread, seed 1) and with Verilator as the sign-off bench builds it, on copies of the tree with the release RTL and with ``eco/rtl_dropped_count.patch`` applied, both with ``eco/tb_dropped_count.patch``.
Both simulators printed the same lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Release RTL
     - Patched RTL
   * - ``+test=drop_stopped``
     - 20 samples at 20 MSPS with ``clk_core`` stopped, then a core reset alone and an ADC reset alone, each with 12 drops pending
     - 5 errors
     - pass, 39 checks
   * - ``+test=drop_bound``
     - 65,535 drops with ``clk_core`` stopped, then 65,541
     - 2 errors
     - pass, 33 checks
   * - ``srp_adc_if_tb``
     - unit bench: 12, 65,535 and 65,541 drops, each reset alone with 65,535 pending
     - 5 of 8 cases fail
     - 8 of 8 pass

Failing lines on the release RTL:

.. code-block:: text

   drop_stopped:
   BENCH FAIL samples dropped of 20 presented with clk_core stopped is 4, expected 12
   BENCH FAIL samples taken and dropped with clk_core stopped is 56, expected 64
   BENCH FAIL samples dropped with clk_core stopped after a core reset is 2, expected 10
   BENCH FAIL samples dropped before an ADC reset in mid-drop is 4, expected 12
   BENCH FAIL samples dropped with clk_core stopped after an ADC reset is 1, expected 9
   BENCH FAIL 5 errors
   drop_bound:
   BENCH FAIL samples dropped of 65,543 presented with clk_core stopped is 7, expected 65535
   BENCH FAIL samples taken and dropped, with 65,536 drops lost is 65608, expected 131136
   BENCH FAIL 2 errors
   srp_adc_if_tb:
   FAIL drops 12: 20 presented with clk_core stopped, 8 taken, 4 dropped, 12 expected
   FAIL drops 65535: 65543 presented with clk_core stopped, 8 taken, 7 dropped, 65535 expected
   FAIL drops 10: 18 presented with clk_core stopped, 8 taken, 2 dropped, 10 expected
   FAIL adc reset: 7 dropped, 38 taken of 38 presented after the release
   FAIL drops 9: 17 presented with clk_core stopped, 8 taken, 1 dropped, 9 expected

Lines on the patched RTL:

.. code-block:: text

   drop_stopped: BENCH PASS (39 checks)
   drop_bound:   BENCH PASS (33 checks)
   PASS drops 65535: 65543 presented with clk_core stopped, 8 taken, 65535 dropped, 65535 expected
   PASS drops 65541: 65549 presented with clk_core stopped, 8 taken, 5 dropped, 5 expected
   PASS core reset: after the release 38 presented, 38 taken, 0 dropped
   PASS adc reset: 65535 dropped, 38 taken of 38 presented after the release
   DROP COUNT PASS

``+test=drop_stopped`` runs in the sign-off bench, which allows 12 runs and now holds 11.
``+test=drop_bound`` takes 14 s in Verilator, too long for the sign-off bench's time budget, so it runs in ``make signoff`` as ``make eco-drop-bound``, and the unit bench as ``make eco-adc-if-sim``.
Both also run on the release RTL there (``test-eco-drop-bound``, ``test-eco-adc-if-sim``) and must fail with the lines above.
The ten release runs pass on the patched RTL with the patched bench in both simulators.

What these tests leave out:

* The check of 65,541 drops passes on the release RTL too (65,541 is 5 modulo 8), so only the exact 65,535 case tells the widths apart at the bound.
* A large count reaches ``CNT_DROPPED`` one drop per ``clk_core`` cycle, so the bench reads the register until it holds still. 1 us after the restart it read 107 of 65,535, and it held still after 0.88 ms. The specification's bound of N + 4 cycles is not measured in cycles.
* Each reset is asserted at one phase of ``clk_adc`` only, and ``clk_core`` restarts with the reset, as the specification requires both clocks to run during a reset.
* After an ADC reset with a full FIFO, the front end may take one sample before the core sees the reset. The bench allows it, and it was seen at 0 only.
* The runs count samples and do not check which eight samples the FIFO kept, because the reference model is off in them.
* The bound run and the unit bench are outside the sign-off bench, so coverage and mutants do not see them.
