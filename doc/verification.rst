Verification
============

The testbench drives ``srp_top`` at its ports only and checks every report, every status counter and the port protocols against a reference model written from :doc:`specification` and :doc:`interface`.
The model is a SystemVerilog package of classes (``model/srp_model_pkg.sv``) that works at the level of samples, pulses and reports.
It holds no timing beyond what the specification states in samples, so the bench tells it which samples the front end takes and when each window was first presented.
The design stands once in the bench, as ``dut``, and nothing in the bench looks inside it.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/srp_model_pkg.sv``
     - front end, pulse detector, Mode A/C matcher with its wait on a held report port and its stall restart, Mode S decoder with parity and repair, window table, angle table with the history of its writes, expected reports and counters
   * - ``tb/srp_bench_pkg.sv``
     - stimulus generator, Mode A code positions, Mode S messages with their parity, reply waveforms, planned traffic, scoreboard
   * - ``tb/srp_adc_driver.sv``
     - ADC samples with noise, and the samples the front end takes, handed to the model with their times
   * - ``tb/srp_apb_driver.sv``
     - APB accesses, including one whose setup phase is driven before the next edge
   * - ``tb/srp_sched_driver.sv``
     - listening windows on the valid/ready port, with the time of their first presentation and of their acceptance
   * - ``tb/srp_report_monitor.sv``
     - ``rpt_ready`` policy (always, random at 70%, held low, or held low partway through a Mode S report), valid/ready checks and report assembly by the first-word mark
   * - ``tb/srp_tb.sv``, ``tb/srp_tb_tests.svh``
     - clocks, resets, register access, counter checks and the runs

The bench draws its stimulus from its own generator, seeded by ``+seed=N`` (1 by default), so a reseeded ``$urandom`` or a random start state leaves the stimulus unchanged.
``+verbose`` lists every report that the model expects.

Time base
---------

The ADC presents a new sample after every rising edge of ``clk_adc``.
The first sample taken after a reset is the one presented at the third rising edge after ``rst_adc_n`` and ``rst_core_n`` are both high, and from then on every sample is taken, as long as none is dropped.
The bench numbers these samples from 0 after a core reset and hands each one to the model, which therefore gives every pulse, preamble and report the same time as the design.
After an ADC reset the bench reads ``CNT_SAMPLES`` while the ADC is still in reset and continues from that value.

A pulse on ``rst_adc_n`` shorter than five ``clk_adc`` cycles leaves the first sample after it free, so the sample time cannot be followed across it.
The bench therefore stops handing samples to the model at the pulse and holds the ADC input at its constant baseline, without noise.
After 400 samples the floors, the smoothing and the preamble history of the front end have settled on that input.
The bench then stops ``clk_adc``, reads ``CNT_SAMPLES`` once the front end has taken the last sample, settles the model on 400 samples of the same input and starts ``clk_adc`` again from that count.

The window start ``T0`` is the sample counter in the first cycle in which a window is presented.
A window that waits with ``sched_ready`` low for an ADC reset counts its start from the cycle in which it is accepted instead.
The bench estimates either time as the number of samples presented so far less those presented within the last 60 ns, which the front end may not yet have taken.
Against the RTL this estimate lies 0 or 1 sample below the design's ``T0``.
The model treats any window decision within 3 samples of an estimated window edge as a stimulus hazard, and a hazard fails the run, so that no result rests on this estimate.
A decision against a window that is not yet accepted is a hazard as well.

Checking
--------

The bench finds the boundaries of reports by the first-word mark (bit 63) alone.
Its word count is not cleared by a core reset, so a report cut by the reset is dropped only when the next marked word arrives, as a receiver at the target processor would do.
Each report is compared word by word with the model's.
Order is checked within Mode A/C reports and within Mode S reports, and the order between the two types is free.
The angle field is compared with the set of values that the angle table can give at the lookup.
That set holds the value written last before the pulse ended, and every value written by an APB access that overlaps the span from 4 samples before to 24 samples after the end of the pulse.
A bin that was never written gives an angle that is not compared.

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - report of a type the interface does not define, or one the model does not expect
     - failure
   * - expected report missing at the end of a run, or passed over by a later one
     - failure
   * - report that a reset can race (outstanding when a core or ADC reset is asserted)
     - present or absent
   * - report that starts with a word without the first-word mark, or a marked word where a further word is due with no core reset since the report began
     - failure
   * - report cut by a core reset
     - dropped at the next marked word
   * - report still incomplete at the end of a run, with no core reset since it began
     - failure
   * - Mode S report while ``rpt_ready`` is held low in the backpressure run
     - present or absent, and the number absent equals ``CNT_RPT_DROPPED``
   * - ``rpt_valid`` withdrawn or ``rpt_data`` changed before the word is taken
     - failure
   * - ``rpt_valid`` or ``sched_ready`` high during a core reset
     - failure
   * - ``sched_ready`` high from the fifth ``clk_core`` cycle after ``rst_adc_n`` falls to the third after it rises
     - failure
   * - ``sched_ready`` high after a short ``rst_adc_n`` pulse, from the fourth ``clk_core`` edge after the fall to the second after the earliest end of the ADC side's level (below)
     - failure
   * - ``sched_ready`` still low 200 ``clk_core`` cycles after that
     - failure
   * - ``apb_pready`` high outside an access phase, an access not completed in 200 cycles
     - failure

The earliest end of the ADC side's level after a short pulse follows from :doc:`interface` (Resets).
The core's acknowledge rises no earlier than its third edge after the fall, which lies more than two ``clk_core`` periods after it, and the ADC side sees it two ``clk_adc`` edges later.
The level ends no earlier than that and no earlier than the ADC side's release at the second ``clk_adc`` edge after the rise, and the restart lasts until the second or third ``clk_core`` edge after the level ends.

At the end of every run except ``overload`` the bench reads all eleven counters and compares each change since the start of the run with the model's.
``CNT_SAMPLES`` must lie between the samples presented before the read less 4 and the samples presented after it.
``CNT_DESC_DROPPED`` and ``CNT_WIN_DISCARDED`` change only in the long report stall run (below), so no window is counted for an ADC reset.
Every run also tests the arithmetic of the model at time 0.

* The reciprocal of every ``S`` from 1 to 4095 stays within 16 bits, and the ratio within one step of exact division.
* A known DF17 squitter (``8D4840D6202CC371C32CE0576098``) gives a syndrome of 0.
* DF4 and DF20 replies built for an address give that address as their syndrome.
* The syndrome of each single bit from the parity register equals ``x^(N-1-i) mod G``.

Each run also checks that its stimulus reaches the case it was written for, from the model's expected reports, so that a change of stimulus cannot leave a case silently uncovered.

Runs
----

The simulator runs the bench once for each entry of the bench's plusargs in ``design.json``, with ``+period_ns=13.333`` appended.
``clk_adc`` runs at 50 ns and ``clk_apb`` at 40 ns, except in the overload run, which is also the only one that stops ``clk_core``.
Each run stops with ``BENCH FAIL`` at a watchdog of 4 ms of simulated time.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Contents
     - Findings of :doc:`design_review`
   * - ``+test=workload``
     - 518 us
     - 420 us of Mode A, Mode C and Mode S interrogations every 37.5 us at 20 MSPS, with fruit and squitters, which gives the figures below and the activity for power
     - R10
   * - ``+test=overload``
     - 218 us
     - ``clk_adc`` at 37.5 ns (26.67 MHz) with noise only, for the front-end rate and a ``CNT_DROPPED`` above 0, then ``clk_adc`` stopped and every sample presented found taken or dropped, then ``clk_core`` stopped while ``clk_adc`` at 50 ns writes 12 samples into the drained FIFO, of which exactly 8 are taken and 4 dropped
     - R14
   * - ``+test=acmatch``
     - 1,323 us
     - IDENT with SPI, replies 2.9 us apart, replies with SPIs and fruit, dense fruit read through ``CNT_PUSHED``, code 0020 with IDENT (four times, with F2 at three phases of a 16-sample boundary), code 0000, side lobes with ``SLS_EN`` at 1 and 0, nine pending brackets, a wide F1 and one ended at 255 samples, an F1 without a valid ratio, framing pulses of unlike amplitude, overlapping Mode C and Mode A windows, ``AC_EN`` at 0, a reply outside every window, framing pulses on either side of ``AC_EN`` at 0 (the last descriptor before and the first after), an F1 that is the oldest entry of a full window when its F2 arrives and pushes it out, an F1 at the late edge of ``TOL_T``, then, after a clear of the bracket ring, eight code 0020 replies with IDENT in a row, each F2 at the start of a 16-sample block, so that one bracket takes every ring slot
     - R1, R2, R6
   * - ``+test=modes``
     - 837 us
     - three windows that open only after the run, so that the cases reach the last entries of the table, then parity good, one low-confidence error, errors at bits 22 and 25 of a long message, six low-confidence bits in one span, an error of high confidence, a stronger preamble during a message (its own error at bit 53 repaired), a squitter outside every window 30 us ahead of a windowed reply (its errors at bits 30 and 31 repaired), ``MODES_EN`` at 0, two solutions for two open windows
     - R5, R7
   * - ``+test=windows``
     - 640 us
     - a window of mode 3, a preamble 15 samples before its window closes followed by a window for another address, two overlapping Mode S windows with a reply for each, a Mode A reply 20 samples before its window closes, a window held behind a full table with its reply between its opening and its acceptance
     - R3, R4
   * - ``+test=backpressure``
     - 723 us
     - ``rpt_ready`` low while 132 Mode A replies fill the queue, two Mode S replies dropped, an F1 and F2 behind the backlog, then, with no Mode A/C report waiting, single words taken until a Mode S reply is dropped with three queue words free and taken with four, then random and full ``rpt_ready``
     - R10, R18
   * - ``+test=apb``
     - 863 us
     - reset values with the ADC held in reset, every field written and read back, writes to read-only registers, eight unmapped addresses, byte offsets, all 1,024 angle bins written and every seventh read, one bin rewritten once for each of 80 replies with the write swept across the lookup of its F1, and F1 sums of 4 to 15 with ``EDGE_THRESH`` at 4
     - R17
   * - ``+test=reset_core``
     - 404 us
     - writes to ``EDGE_THRESH`` and to an angle bin, each cut by ``rst_core_n`` before every core edge of the access and three more (the register reads its reset value after the release, the bin the old or the new value whole, and a write during the reset ends at once with ``apb_pslverr`` and no effect), then ``rst_core_n`` alone in mid-traffic with ``rpt_ready`` held low after two words of a Mode S report and an angle write in its access phase, an access during the reset, then a window, an APB access and samples in the first cycle after it, the cut report dropped at the next first-word mark, register reset values, angles kept
     - R8, R9
   * - ``+test=reset_adc``
     - 885 us
     - ``rst_adc_n`` alone in mid-traffic twice, sample time held, a window presented during the first reset and one in the first cycle after the second, each accepted only after the restart and answered by a reply, an APB access in the first cycle after the release, traffic after each restart, then two short pulses in mid-traffic (10 ns within a ``clk_adc`` period and 120 ns across two ``clk_adc`` edges) with ``sched_ready`` checked through each restart and every report and counter checked in the traffic after them
     - R8, R15
   * - ``+test=drop_stopped`` (release 1.2)
     - 30 us
     - 20 samples at 20 MSPS with ``clk_core`` stopped, of which exactly 8 are taken and 12 dropped, then a core reset alone with 12 drops pending (``CNT_DROPPED`` reads 0 after the release, then 10 drops exactly) and an ADC reset alone with 12 drops pending (all 12 reach ``CNT_DROPPED``, then 9 more exactly)
     - R53
   * - ``+test=reset_apb``
     - 302 us
     - ``rst_apb_n`` alone during a write in its access phase, then an access whose setup phase is in the first cycle after it, with every report checked throughout, then writes to ``EDGE_THRESH`` and to an angle bin, each cut by ``rst_apb_n`` before every core edge of the access and three more and read in the first cycle after the release (the old or the new value whole, the new one if the write completed)
     - R9, R16
   * - ``+test=reset_window`` (release 1.4)
     - 0.3 ms
     - the core reset in the window between the APB edge that samples the acknowledge of an angle-table write and the edge where the macros register it, at a fixed phase with one stretched ``clk_apb`` cycle, for a plain write and for one that a lookup of the same bin holds back, then traffic with every report and counter checked
     - R68

In run 12 the ten runs took 25 s together on the RTL under sign-off, the longest, the matcher run, 5 s.

Release 1.2 runs the bench of its patched copy, whose patch (``eco/tb_dropped_count.patch``) adds ``+test=drop_stopped`` to the sign-off runs, so they are 11 of the 12 that sign-off allows.
Release 1.4's patch (``eco/tb_reset_window.patch``) adds ``+test=reset_window`` as the twelfth.
Two more runs of the patch check the dropped-sample count at its bound in ``make signoff``, because they take too long for the sign-off bench's time budget.
``make eco-drop-bound`` runs ``+test=drop_bound`` on the top level: 65,535 drops with ``clk_core`` stopped must all be counted, and 65,541 must read as 5.
``make eco-adc-if-sim`` runs a unit bench of ``srp_adc_if`` (``tb/srp_adc_if_tb.sv`` of the patch), which counts ``dropped_inc`` pulses for 12, 65,535 and 65,541 drops and with each reset alone while 65,535 are pending.
Each of the three fails on the release 1.1 RTL, as runs/dropped_count_test.rst records, and ``make signoff`` runs the two outside sign-off on the release RTL too, where they must fail.

In the APB run, the sweep brings one F1 lookup into the cycle of a write to its bin and six more within three cycles on either side, as counted on the RTL.
The bench accepts the old or the new angle for all of them, because it cannot tell from the ports in which cycle a lookup falls.
The kit's SRAM model returns the old data for a read in the cycle of a write to the same address and only prints a warning, so with it the one-cycle delay of the colliding write would change nothing at the ports.
Sign-off therefore builds the bench with a model of the angle table's macro of the project's own (``tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv``, named in ``signoff/srp.toml``).
It times every access as the kit's model does, and fails the run when the read port reads the word that the other port writes in the same cycle, because the macro's read data is undefined then.
Accesses before the first cycle in which both ports are idle are not judged, since the wrapper's reset has not yet reached its input registers.
The other SRAM macros keep the kit's models.
With this model the ten runs passed in run 12 on the synthesized and on the routed netlist, from all four starts of sign-off's gate-level check.

In the matcher run, the descriptors after ``AC_EN`` returns to 1 are counted, so that the F1 taken from a full window and the F1 at the edge of the tolerance fall on different window entries.

Mutants
-------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs the ten runs on each.
The four mutants below survived the runs as they stood before the FIFO fill of the overload run, the eight ring slots of the matcher run and the angle table's macro model were added.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Condition at the ports
     - Caught by
   * - 10
     - ``rw_write`` stuck at 0 in ``u_angle_table.collision``, so the colliding angle write is no longer delayed
     - an APB write to the bin that a lookup reads in the same cycle, with a macro whose read data is undefined then
     - ``+test=apb``, whose sweep brings one lookup into the cycle of a write to its bin, through the macro model's check
   * - 24
     - bit 0 of the FIFO read pointer inverted after its synchronizer on the ADC side, so the FIFO counts as full with 7 or with 9 words, depending on the read position
     - an overflow, which then keeps 7 samples and drops one more, or overwrites the oldest unread sample with the newest, which the core then takes twice
     - ``+test=overload``, which fills the drained FIFO with ``clk_core`` stopped and reads 7 samples taken and 5 dropped where 8 and 4 are due
   * - 30
     - ``state == S_INSERT`` stuck at 1 in the select of window entry 10's pick-stage bypass, so the bypass is used outside the insert cycle too
     - none
     - not caught, shown to change no output (below)
   * - 95 (control)
     - ``value[23:4] == high[23:4]`` stuck at 0 in ``in_band`` for the SPI band of ring slot 6, so an F2 in the upper block of a band that crosses a 16-sample boundary is not seen
     - a descriptor at the SPI position of the bracket in ring slot 6, with that bracket's F2 in the first two samples of a block
     - ``+test=acmatch``, whose eight code 0020 replies with IDENT after a clear of the ring put one such bracket in every slot, and where the SPI pulse of slot 6 then forms a phantom reply

The overload run's earlier checks could not see mutant 24, because the rate is set by the front end, and the samples dropped and taken still add up to those presented.
Its new part needs a FIFO that nobody reads, which only a stopped ``clk_core`` gives, because at 26.67 MHz the core reads while the FIFO fills.
:doc:`specification` states the outcome exactly: of 12 samples written into an empty 8-word FIFO, the last 4 find it full and are dropped.

The three earlier SPI cases of the matcher run put F2 at the right phases, but their brackets fell in other ring slots.

With these changes the ten runs caught 29 of the 30 mutants over all modules (97%) and all 20 in control logic (100%) in run 12, and reached 98.1% of the RTL's lines (1,326 of 1,351) and 95.2% of its branches (433 of 455).
Before them the mutant check gave 27 of 30 (90%) and 19 of 20 (95%).

Mutant 30 cannot be seen at the ports.
``candidate`` is only taken into the pick stage (``current_candidate``) when a descriptor advances, which happens in ``S_INSERT`` and ``S_IDLE`` alone, and the mutant changes nothing in ``S_INSERT``.
In ``S_IDLE`` with the bypass at entry 10, the descriptor still held in the pick stage is the last one written, which went into entry 10, and entry 10 is valid, so the bypass and the entry give the same compare.
The property check below proves this for every input sequence.
After a clear of the window the bypass points at entry 47 while that entry is empty, so the argument holds for every entry but the last, and a mutant at entry 47 would need its own test.

Property check
--------------

``make prove-pick-bypass`` proves the properties of ``formal/srp_acmatch_bypass.sv`` on ``srp_acmatch`` with SymbiYosys and ABC's ``pdr`` engine, in 15 s in run 12.
They are bound into the module, whose inputs are all free except that ``scan_en`` is held at 0 and the first step is in reset.
Clocks are free as well (``multiclock on``), and the kit's clock gate cell is modelled as a latch and an AND gate (``formal/sdlclkp.sv``).
The module's outputs are taken off before the proof, so that only the logic that reaches the properties remains.

.. list-table::
   :header-rows: 1

   * - Property
     - Role
   * - ``state`` holds one of the six state codes, ``current_valid`` is low in ``S_IDLE`` and high in ``S_CHECK``, ``S_RETIRE_COMPARE``, ``S_RETIRE_ACT`` and ``S_INSERT``
     - state machine
   * - in ``S_INSERT`` with the insert slot at entry 10, entry 10 is valid
     - the entry is marked valid before it is written
   * - in ``S_IDLE``, and in ``S_DECODE`` with ``current_valid`` low, with the insert slot at entry 10, entry 10 is valid and holds the time, amplitude and flags of the pick stage
     - the entry and the bypass hold one descriptor
   * - when a descriptor advances outside ``S_INSERT`` with the insert slot at entry 10, the bypass compare (``candidate_current``) equals entry 10's compare
     - the mutant changes nothing

``make test-prove-pick-bypass`` runs the same properties for entry 47 and must see them fail, which they do in the first cycle after reset, where the empty entry 47 is the insert slot.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measurement
     - RTL
   * - ``sample_rate_ksps``
     - workload
     - change of ``CNT_SAMPLES`` between two reads about 410 us apart, over the time between the middles of the two accesses
     - 20000.0
   * - ``dropped_samples``
     - workload
     - ``CNT_DROPPED`` at the end of the run
     - 0
   * - ``frontend_samples_per_kcycle``
     - overload
     - change of ``CNT_SAMPLES`` between two reads 15,000 ``clk_core`` cycles apart, per 1,000 cycles counted between the middles of the two accesses
     - 333.34

The overload run also fails when the rate lies outside 330 to 334, when ``CNT_DROPPED`` stays 0, when, with ``clk_adc`` stopped, ``CNT_SAMPLES`` and ``CNT_DROPPED`` do not add up to the samples presented, or when the FIFO filled with ``clk_core`` stopped does not give exactly 8 samples taken and 4 dropped.

Running
-------

The bench is run through sign-off, which builds it with the kit's cell models, the kit's SRAM models and the project's model of the angle table's macro:

.. code-block:: text

   signoff run signoff/srp.toml --only design,bench

A single run can be repeated with the command line that sign-off leaves beside the run's log.

Long report stall
-----------------

The run ``+test=long_stall`` covers the matcher's stall restart (:doc:`specification`, Mode A/C matcher).
It holds ``rpt_ready`` low until the matcher is 2^22 samples behind, so it simulates 0.21 s, about 15.9 million ``clk_core`` cycles.
That is far beyond the time budget of the bench, so the run is not listed in ``design.json`` and sign-off does not run it.
``make long-stall`` runs it in the simulator on the RTL, and ``make signoff`` includes it, but CI does not.

With the port held from an empty block, the matcher hands over 131 Mode A/C reports before it waits, as :doc:`specification` states: 129 fill the queue and the output buffer (258 words), one waits in the formatter's input register and one in the matcher's output register.
The model follows the wait only in this case, with Mode A/C reports alone.
It applies the restart when the pulse detector's time reaches progress + 2^22, and treats as a stimulus hazard a window that closes within 300 samples of the 4,096-sample age or a pulse within 300 samples after the restart, because the restart may come up to 300 samples late.

The stimulus runs in this order:

1. With ``rpt_ready`` low from reset, 140 Mode A replies 54 samples apart in one window of 9,000 samples fill the queue, and the matcher waits with seven brackets pending behind the one that it decodes.
2. During the wait, 1,100 single pulses overfill the pulse list, and eight windows are posted. Four close long before the restart (one of them Mode S), one closes 4,700 samples before progress + 2^22, one 3,500 samples before, one is open across the restart and the last waits at the full table.
3. No pulse arrives within 1,000 samples of the restart.
4. After the restart the port is released, a Mode C reply falls in the window open across the restart and a Mode A reply in the window that waited, and six more windows are posted.
5. With ``WIN_LEN_AC`` at 800 and every earlier window retired, 6,000 samples of mixed traffic follow.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - ``sched_ready``
     - low while the table is full, rising no earlier than the pulse detector's time reaches progress + 2^22 and no later than 1,100 cycles after progress + 2^22 + 300 samples
   * - ``CNT_BRK_DROPPED``, ``CNT_DESC_DROPPED``, ``CNT_WIN_DISCARDED``, read from 1,100 cycles after ``sched_ready`` rises
     - the model's counts, exactly: 8 brackets, the descriptors dropped at the full list and the 1,024 discarded at the restart, and 6 windows
   * - reports once ``rpt_ready`` rises
     - the 131 reports handed over before the wait, in order, and none from the waiting bracket, the pending brackets or the discarded descriptors
   * - the window that closed 3,500 samples before the restart
     - kept, so that the sixth window posted after the restart is accepted no earlier than 4,096 samples after its close
   * - later reports
     - compared with the model, the reply in the window open across the restart as Mode C and the one in the window that waited as Mode A
   * - windows of the traffic
     - accepted within 20 samples of their first presentation
   * - all counters at the end
     - the model's values

In run 12 the run passed on the RTL in about 7 minutes on one thread, build included.
The table freed 2 samples after progress + 2^22, and the window kept at the restart left it 4,097 samples after its close.
A copy of the RTL whose restart threshold is 2^23 samples fails 20 checks of the run, among them ``sched_ready`` still low at the bound, the three restart counts unchanged and the ten replies behind the backlog reported.

Not checked
-----------

* Report latency, and the cycle in which a counter changes. Only contents, order within each type and final counter values are compared.
* Window edges within 3 samples of the estimated edge, and windows in use before their acceptance. The stimulus keeps away from both.
* A preamble detected within one sample of the completion of the current message. The model flags it as a hazard.
* Which of the old and the new angle a lookup returns near an APB write to its bin. In the same cycle the macro model checks only that the write is held back.
* Angles of bins that were never written, which the stimulus reaches only where pulses overlap.
* Reports in the overload run, where the samples that are dropped cannot be known from the ports. That run carries noise only.
* The first sample after a short ``rst_adc_n`` pulse, which :doc:`specification` leaves free, and whether a sample captured before the pulse is taken after it. The ADC input is constant from the pulse until the bench has taken up the count again.
* A full pulse list outside the long report stall run, a full bracket ring at a different moment than nine replies 40 samples apart, counter wrap and sample-time wrap at 2^24.
* At the stall restart, a Mode S message in progress in a closed window, a pulse in progress, Mode S reports during the wait, and a reply 2^24 samples after a discarded window opened. The exact cycle of the restart is not seen at the ports either.
* Register changes while pulses or windows that depend on them are in flight. Registers change only while the traffic that uses them is quiet.
* Which windows are kept how long, beyond the 4,096 samples that the long report stall run checks for one window. The windows run checks only that a window waits behind a full table and opens from its first presentation.
* Scan shift and test mode, which are held at 0 here and covered by the scan shift simulation.
* In release 1.1, an overflow of 8 or more samples while ``clk_core`` is stopped, since its dropped-sample count crosses to the core as a 3-bit Gray code. Release 1.2 tests it up to 65,535 and beyond (above).
* The cycle by which ``CNT_DROPPED`` has counted a large pending count. The bound run reads the register until it holds still, and the unit bench counts pulses, so the specification's bound of N + 4 cycles is not measured.
* The pick-stage bypass of window entries other than 10. The same properties over entries 0 to 46 did not finish in 15 minutes, so the property check covers the entry of the drawn mutant alone.
* Whether an APB write cut by ``rst_apb_n`` or ``rst_core_n`` takes effect. Either outcome is accepted and the model follows the value read back.
* A register or angle bin that a metastable reset leaves partly loaded. Zero-delay simulation cannot produce it, so the reset sweeps check only that every outcome at the ports is the old or the new value whole.

Checks beyond the testbench
---------------------------

Sign-off runs the testbench on the RTL and on the netlists, and measures coverage and mutants.
The project's own scripts cover what it does not measure:

* the scan shift through every chain and the four-state reset run (:doc:`netlist_checks`),
* the setup and hold checks on every SRAM read bypass in ``func`` (``make check-bypass``) and the reset domain of every asynchronous clear and preset (``make check-reset-domains``), also in :doc:`netlist_checks`,
* the floorplan and scan targets (``make check-floorplan``),
* the grade's derate and transition limits as the timer reads them (``make check-grade``),
* the clock trunk report (``make trunk-report``),
* the hand-off abstract, GDS and supply netlist (``make check-abstract``) and the hand-off constraints (``make check-handoff-sdc``),
* the supply connectivity and the static IR drop of the routed block (``make check-supplies`` and ``make ir-routed``),
* the matcher's pick-stage bypass at window entry 10 (``make prove-pick-bypass``, above),
* the timing models of the hand-off against sign-off's port timing (``make check-timing-model``, below),
* the scan restitch of the clock tree stage, which traces every chain again and refuses one that branches (``make test-scan-order``),
* the error of each layout stage's hold estimate against sign-off's extracted hold (``make hold-margins``, :doc:`implementation`, Hold margins).

Each of them is run once on a deliberately bad input by a ``test-`` target of the same name, which must see it fail.
``make clock-trace`` and ``make hold-cells`` report the clock arrival at every clock pin by stage and the hold cells by the pin they mend, and judge nothing.
The block is flat, one level with no hardened partition, so flat timing across a hierarchy does not apply.

Clock trunk report
~~~~~~~~~~~~~~~~~~

The clock trunk report reads the routed DEF and follows each clock from its root buffer to the last buffers before the leaf drivers.
Every trunk segment must lie on met3 or met4 at the trunk rule's width.
Every trunk wire, patch and via landing on those layers must also keep the rule's spacing, twice the layer's minimum, from every shape of another net or object on the same layer.
Those shapes are the wires, patches and via landings of all other nets, other trunk nets included, the supply straps, patches and via stacks, the SRAM pins and obstructions, any cell pin on met3 or met4, block pins and routing blockages.
The distance is taken between rectangles, corner to corner where two shapes do not face each other, and the rule is read as one distance for every run length and line end.
Pin access, which is a lower or narrower wire within 2 um of a pin of its own net or a via landing or patch that close, is counted and listed apart and does not fail.
Each spacing fault names the trunk net, the layer, the other net or object, the distance and the location, and a fault between two trunk nets is listed under both.
Spacing to shapes of the same net, and metal that the layout database does not hold, are not checked.
``make test-trunk-report`` moves a met3 trunk segment to met2 and, in a second copy, draws a wire of the nearest signal net at the layer's minimum spacing beside the longest met3 trunk segment, and each copy must fail with its own fault.

The report starts at the output of each root buffer, and the port net ahead of the root buffer is not judged.
In run 12 each clock's port net is a stub of 12 to 15 um to its one root buffer (:doc:`integration`, Clocks).

Hand-off views
~~~~~~~~~~~~~~

The abstract check compares the hand-off views of :doc:`integration` (Hand-off views) with ``build/srp/layout/final.def``.
The abstract's SIZE must equal the die's bounding box, its ``OVERLAP`` shape the die polygon, and its obstructions on li1 and met1 to met4 the L exactly, with none on met5 or any other layer.
Every port of the DEF must be a pin of the abstract with the same direction, use and shapes.
Every signal pin must lie on its edge and layer as listed in :doc:`integration` (Notch and edges), with the ADC pins within 300 um of the notch's inner corner.
Every supply pin shape must lie on met4, and every met4 supply pin of the DEF, each SRAM ring side among them, must be in the abstract.
The GDS must have ``srp_top`` as its only top cell and hold each SRAM master with its layout at the size of its LEF, placed where the DEF places it.
The supply netlist must hold every instance of the DEF and every instance of ``srp.v``, with each power pin of the cell's LEF on ``vccd1`` and each ground pin on ``vssd1``.
The check writes ``build/srp/reports/abstract.rpt``.
``make test-check-abstract`` drops one SRAM ring side of ``vssd1`` from a copy of the abstract, moves ``rpt_valid`` 5 um inside the right edge and ties one SRAM's ``vssd1`` pin to ``vccd1`` in a copy of the supply netlist, and each fault must be found.

The constraints check reads each mode's SDC at each corner in the timer on ``srp.v`` with the kit's cell Liberty of the corner and the SRAM Liberty of ``grade/lib``, followed by the corner's ``grade/derate_<corner>.sdc``.
It fails on any warning while they are read, on a command that is not an SDC command or that holds a variable, a sourced file or an environment reference, and on a ``-reference_pin`` that is not the clock pin of a register of its clock.
Its test adds a ``source`` line and renames a reference pin.
Both checks run in ``make signoff`` after the sign-off run and not in CI, which stops at placement.
At four threads each check and each test takes about 30 s, and the test of the constraints check about 11 s.

Supply stand-ins
~~~~~~~~~~~~~~~~

Sign-off's grid, macro supply, IR and LVS checks cannot judge the supplies of this block, because each supply net is nine pieces inside it (the core grid and one ring of each SRAM) that only the chip's met5 joins (design review R11).
Each failing item stands in ``signoff/pending`` as a 'tool:' row, and two routed checks stand in for them on ``build/srp/layout/final.odb``.

.. list-table::
   :header-rows: 1

   * - Pending row
     - Sign-off on run 12
     - Stand-in
   * - ``srp:grid:connected/vccd1``, ``srp:grid:connected/vssd1``
     - 40 pins and shapes of each net cut off from the core grid, the SRAM rings among them
     - ``make check-supplies``
   * - ``srp:macros:supply/*``
     - the ``vccd1`` and ``vssd1`` pins of all eight SRAMs do not reach the grid
     - ``make check-supplies``, ``make ir-routed``
   * - ``srp:ir:drop/*``
     - no analysis, because neither net is one piece
     - ``make ir-routed``
   * - ``srp:lvs:opens``
     - each net extracts as nine pieces, and all devices, signal nets and ports match
     - ``make check-supplies``

Both add the chip's horizontal met5 straps at the positions of :doc:`integration` (Supplies), with a via at every crossing of a met4 pin of the same net, in their own session only.
``make check-supplies`` finds the pieces of each net from the special wiring, block pins and SRAM supply pins of the database.
Every piece must have a met4 block pin that two or more met5 straps cross, every SRAM ring side must be crossed twice, and with the straps in place every shape and cell of both nets must be connected.
``make ir-routed`` solves the static drop of both nets at the typical corner (tt, 1.80 V, the kit's typical sheet and via resistance and typical extraction), with 5 mW for each SRAM and the power of every other cell from the switching activity of the last sign-off run (``build/srp/signoff_full/activity/activity.tcl``).
The sources are the met5 crossings.
It fails above 3% on either net, and also where the activity file is missing or leaves a pin without the workload's activity, where an SRAM ring has no feed, or where the analysis stops.
Its test takes the vccd1 ring sides of one SRAM off the block pins, so that no strap lands on that ring, and the supply check's test also runs with the straps at 720 um.
Both checks run in ``make signoff`` after the sign-off run, whose activity they read, and not in CI.
At four threads ``make ir-routed`` takes about 12 s and ``make check-supplies`` about 2 s, with their tests as long again.
The placed estimate (``make ir``) uses an assumed activity of 0.1 and is only a floorplan figure.

.. list-table:: Routed static IR drop, layout and sign-off workload of run 12
   :header-rows: 1

   * - Net
     - Worst drop
     - Where
     - Worst drop at a cell
   * - ``vccd1``
     - 4.87 mV (0.27%)
     - ``u_pulse_list.u_bank1_hi.u_macro`` (377.4, 1814.2 um)
     - 1.85 mV at (486.7, 1558.6 um)
   * - ``vssd1``
     - 4.43 mV (0.25%)
     - ``u_pulse_list.u_bank1_hi.u_macro`` (377.4, 1814.2 um)
     - 1.10 mV at (19.6, 1099.2 um)

The power in that analysis is 56.9 mW, of which 16.9 mW is in the cells and 40 mW in the eight SRAMs.
The SRAM current is spread over the ring shapes of the SRAM's abstract view, and its internal grid is not modelled, so the figure at an SRAM is an estimate of the drop at its ring.
Pins of the clock network take their activity from the clock definitions of the functional constraints, at the same frequencies as the workload.

Timing models
-------------

``make check-timing-model`` compares the two Liberty models of the hand-off with the port timing of the last whole sign-off run, which it reads from ``build/srp/signoff_full`` and never reruns.
The slow model is compared with sign-off's ss corner and the fast one with its ff corner, in mode ``func`` alone, because the models are written from the functional constraints.
It runs in ``make signoff`` after the sign-off run, and not in CI.

From sign-off's table of endpoints the check takes, for each input, the worst setup and hold slack of the paths that start at it, and for each output its output setup and hold slack.
With the effective constraints of the same table it turns each slack into the figure that the model's arc gives, counted from the clock pin.

.. list-table::
   :header-rows: 1

   * - Arc
     - Sign-off's figure
   * - Setup
     - T - U\ :sub:`setup` - D\ :sub:`max` - L\ :sub:`late` - slack
   * - Hold
     - L\ :sub:`early` + D\ :sub:`min` - U\ :sub:`hold` - slack
   * - Clock to output, max
     - T + L\ :sub:`late` - U\ :sub:`setup` - D\ :sub:`max` - slack
   * - Clock to output, min
     - slack + L\ :sub:`early` + U\ :sub:`hold` - D\ :sub:`min`

T is the period of the port's clock, U its uncertainty, D the port's input or output delay and L the arrival of the clock at the delay's reference pin.
For a ``-max`` delay the timer counts from the reference pin's late arrival and for a ``-min`` delay from its early one, and no clock reconvergence credit is given on these paths.
Sign-off's table gives only the mean of the two, and its path reports show one of them for every clock's reference pin, so the check takes that one from the reports and the other from the mean, and fails a clock whose reference pin no path report shows.
It also splits the mean by the derates, with the clock port's driving cell as a wire and the tree as cells, and reports that split beside the exact figures.

The model's tables are looked up at the transitions and loads that sign-off puts on the ports.
At an input that is the transition of ``sky130_fd_sc_hd__buf_4`` into the pin's capacitance, and at an output the pin's capacitance plus 20 fF.
The timer adds to a port's arrival only the load's share of its driving cell's delay, the delay into the load less that into none, and derates it as a wire.
The check adds the same share to the model's figure, that of the data port less that of the clock port for setup and the other way round for hold, and that of the clock port for clock to output, and compares its computed shares with the port lines of sign-off's path reports.

Sign-off's table keeps one startpoint for each endpoint, so a path from an input can be hidden behind a worse one.
The input's own rows then bound its figure from below, and the worst slack at every register and macro pin that the input reaches through logic in the routed netlist bounds it from above.
An arc agrees when it is within the tolerance of the figure from its own rows.
It is counted within sign-off's bounds when it exceeds that figure by more than the tolerance but not the upper bound.
Any other arc fails, as does an arc that only the model or only sign-off has.
The tolerances, 10 ps on setup and hold and 27 ps on clock to output, are derived in :doc:`integration` (Timing views).

Some ports have no compared arc, and the check lists each with its reason.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reason
   * - ``clk_core``, ``clk_adc``, ``clk_apb``
     - clock ports, whose pulse width and tree arcs have no figure in sign-off's table (the minimum period is compared below)
   * - ``scan_en``
     - held at 0 by case analysis in ``func``, no arc on either side
   * - ``apb_paddr[1:0]``, ``apb_pwdata[31:16]``
     - unread, no arc on either side
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_apb_n``, ``test_mode``
     - bounded by ``set_max_delay -ignore_clock_latency`` with no hold check, which counts no clock arrival, while the model gives them setup arcs against the clocks, and the check only makes sure that neither side has a hold arc

Sign-off times each port at one load, and a chip's timer reads the tables elsewhere as well, so two more comparisons take figures of the same layout that do not depend on that load.

* Load slope. Each clock-to-output table changes from sign-off's load to four times that load by some delay, which is compared with the change of the port's own driver cell between the same loads.
  The driver is the instance of sign-off's port row, its cell comes from the routed netlist (``sky130_fd_sc_hd__buf_1`` at every output) and its table from the kit's Liberty of the corner, derated as sign-off derates cells, late for the max arcs and early for the min arcs.
  The driver's input transition is not known to the check, so the driver gives a range, over every input transition up to the 0.75 ns limit on data nets, and the model's change must lie within 16 ps of that range.
* Minimum period. A path between two registers of one clock needs the period less its setup slack.
  The worst such path in sign-off's table bounds the clock pin's minimum period from below.
  Since the table keeps only the worst path at each endpoint, a register-to-register path can hide behind a port path or a crossing, so the period less the worst slack at any endpoint of the clock bounds it from above.
  Clock gates and SRAMs, which have no sink row, take the clock port that reaches their clock pins through buffers and clock gates in the routed netlist.
  The model must lie between the bounds within a tolerance computed for each clock and corner from the model's own clock tree tables (see :doc:`integration`, Timing views), and agrees when it is within that tolerance of the lower one.

The check fails on a missing file, a Liberty group or table row that it cannot read, a table cut short, a port on one side only, a minimum period that is not a single value, and reference pin arrivals, a driving cell share or a load grid that exceed their part of the tolerance (0.5 ps, 4 ps and 15 ps).
It prints a PASS or FAIL line for each corner and comparison and writes ``build/srp/reports/timing_model_check.rpt``, with the model's and sign-off's figure, the bounds and the difference for every arc, every load slope and every clock.
It takes about 13 s once the models are built.

.. list-table:: Worst differences, model less sign-off
   :header-rows: 1

   * - Corner
     - Arc
     - Models of commit e1b66e0, run 9
     - With the open router's parasitics, run 9
     - And the derates in the delay arcs, run 9
     - Hand-off models, run 13
   * - ss
     - setup
     - -225 ps (``scan_in[4]``), 82 beyond
     - -6.0 ps (``scan_in[1]``)
     - -6.0 ps (``scan_in[1]``)
     - +2.2 ps (``sched_window[44]``)
   * - ss
     - hold
     - +286 ps (``sched_window[47]``), 84 beyond
     - +9.9 ps (``scan_in[1]``)
     - +9.9 ps (``scan_in[1]``)
     - +1.8 ps (``scan_in[0]``)
   * - ss
     - clock to output, max
     - -844 ps (``scan_out[7]``), 110 beyond
     - -816 ps (``scan_out[7]``), 110 beyond
     - +22.6 ps (``scan_out[4]``)
     - +19.6 ps (``scan_out[0]``)
   * - ss
     - clock to output, min
     - +528 ps (``scan_out[3]``), 110 beyond
     - +356 ps (``scan_out[7]``), 110 beyond
     - +8.0 ps (``sched_ready``)
     - -3.8 ps (``scan_out[4]``)
   * - ff
     - setup
     - -75.7 ps (``scan_in[4]``), 27 beyond
     - -2.1 ps (``scan_in[7]``)
     - -2.1 ps (``scan_in[7]``)
     - +1.1 ps (``sched_window[44]``)
   * - ff
     - hold
     - +74.6 ps (``scan_in[4]``), 34 beyond
     - +2.3 ps (``scan_in[7]``)
     - +2.3 ps (``scan_in[7]``)
     - -0.7 ps (``sched_window[33]``)
   * - ff
     - clock to output, max
     - -202 ps (``scan_out[7]``), 80 beyond
     - -131 ps (``scan_out[4]``), 110 beyond
     - +3.7 ps (``rpt_data[26]``)
     - +1.6 ps (``apb_prdata[22]``)
   * - ff
     - clock to output, min
     - +135 ps (``rpt_data[9]``), 110 beyond
     - +130 ps (``scan_out[7]``), 110 beyond
     - +2.3 ps (``scan_out[6]``)
     - -1.1 ps (``rpt_data[49]``)

The models of commit e1b66e0 were timed with the router's own parasitics and had no derate in their clock-to-output arcs, so the late arcs were short and the early ones long, by about the grade's derate.
In run 13 each corner has four arcs within sign-off's bounds rather than in agreement: the setup of ``apb_psel`` and the hold of ``apb_penable``, which no row of sign-off's table starts from, and the setup of two ``sched_window`` inputs at the slow corner and of one ``sched_window`` input and ``sched_valid`` at the fast corner, whose worst paths are hidden behind another input's at their endpoints.
The mean arrival differs from its early and late halves by 0.10 ns at ``clk_adc`` and 0.34 ns at ``clk_core`` at the slow corner in run 13, so the mean alone would have put every setup and hold figure off by that much.
In run 12 the check still split the mean by the derates, and for ``clk_core`` at the slow corner the split was 3.5 ps off sign-off's path report (4.7198 against 4.7163 ns), over the 3 ps it was given, so the check failed on that step alone and was mended before run 13 (Released layout).
With the exact arrivals the setup and hold arcs agree within 2.2 ps at the slow corner, against 5.7 ps with the split.

.. list-table:: Load slopes and minimum periods of the hand-off models and of a fast model written with both corners loaded, run 13
   :header-rows: 1

   * - Corner
     - Comparison
     - Models
     - Fast model with both corners
   * - ss
     - load slope, worst
     - +5.4 ps (``scan_out[4]`` fall, max arc)
     -
   * - ss
     - load grid, worst
     - 12.5 ps (``rpt_data[32]``)
     -
   * - ss
     - ``clk_core`` period
     - 11.584 ns, bounds 11.584 and 11.675, tolerance 57.2 ps, agrees
     -
   * - ss
     - ``clk_adc`` period
     - 6.713 ns, bounds 6.709 and 43.54, tolerance 57.3 ps, agrees
     -
   * - ss
     - ``clk_apb`` period
     - 5.789 ns, bounds 3.362 and 33.24, tolerance 57.1 ps
     -
   * - ff
     - load slope, worst
     - +1.8 ps (``rpt_data[8]`` fall, max arc)
     - +1.9 ps (``rpt_data[8]`` fall, max arc)
   * - ff
     - load grid, worst
     - 9.1 ps (``rpt_data[8]``)
     - 9.8 ps (``rpt_data[8]``)
   * - ff
     - ``clk_core`` period
     - 3.865 ns, bounds 3.716 and 8.843, tolerance 24.9 ps
     - 10.796 ns, fails
   * - ff
     - ``clk_adc`` period
     - 3.118 ns, bounds 3.114 and 38.85, tolerance 25.3 ps, agrees
     - 6.434 ns
   * - ff
     - ``clk_apb`` period
     - 2.557 ns, bounds 1.812 and 28.75, tolerance 24.6 ps
     - 5.546 ns

The ``clk_core`` tolerance at the slow corner covers every transition at the clock pin up to 0.75 ns, while sign-off applies 0.07 ns, and every ``clk_core`` register path shares the root buffer, so the model agrees with sign-off's worst register path within 0.4 ps (:doc:`integration`, Timing views).

``make test-check-timing-model`` checks three bad models, and each must fail on its expected lines and no others.

.. list-table:: Bad models
   :header-rows: 1

   * - Bad model
     - Expected failures
     - Seen in run 13
     - Seen in run 10
   * - The fast model written in a session that holds both corners, each with its own libraries and parasitics (``tests/cases/two_corner_fast_model.tcl``), with the fast corner's derates
     - ``clk_core`` minimum period
     - 10.796 ns against at most 8.843 ns
     - 11.152 ns against at most 8.789 ns
   * - The same, with the constraints read as the layout stages read them, which put the slow corner's aging on both corners
     - setup, hold, ``clk_core`` minimum period
     - 120 setup arcs by up to +272.1 ps, 128 hold arcs by up to +96.7 ps, 11.584 ns against at most 8.843 ns
     - 117 setup arcs by up to 67.1 ps, 128 hold arcs by up to 206.5 ps, 11.968 ns
   * - The slow model as the writer leaves it, before the grade's derate is put into its delay arcs
     - load slope, clock to output max and min (run 10: also the ``clk_core`` minimum period)
     - 440 tables by up to -116.5 ps (``scan_out[7]``), clock to output by up to -805.8 and +352.1 ps
     - 440 tables by up to -114 ps (``scan_out[7]``), clock to output by up to -814 and +350 ps, 11.968 ns beyond a tolerance of 0.8 ps

In run 12 the first bad model failed on its minimum period as expected, but the check's split failed with it, so the test saw two failures where it expects one and stopped before the other two models; in run 13 each failed on its expected lines.
The writer's own clock tree tables carry no derate, so the tolerance computed from them for the third model is under 1 ps.
In run 10 its minimum period, which the derate step leaves unchanged, lay 30.6 ps from sign-off's worst register path and fell outside it, while in run 13 it lies 0.4 ps from it, so the test no longer expects that line.
The model written with both corners loaded agrees with sign-off within 1.3 ps at every port arc and with its drivers within 1.9 ps along the load in run 12.
The writer takes the minimum period from the first corner of the session, with the derates of the constraints (10.796 ns with the fast derates in run 12, and 11.968 ns with the slow ones in run 10, the same as the slow model then), and it looks the fast corner's delays up at the slow library's load and transition points, so that its tables differ from the fast model's by at most 8 ps wherever both are defined.
The minimum periods of ``clk_adc`` (6.434 ns) and ``clk_apb`` (5.546 ns) in that model are wrong as well but lie within the wide upper bounds of those clocks, whose endpoints' worst rows are port paths and crossings.
The test takes about 50 s.

Not checked: the shift mode, the output transition tables, the clock tree and pulse width arcs of the clock pins, and the arcs of the resets and ``test_mode``.
Sign-off's pulse-width rows give a slack at each clock pin, but the model's widths (1.76 ns high at ``clk_core`` at the ss corner in run 12) exceed the half period less sign-off's worst slack there (1.12 ns) by more than the check can account for, so they are not compared.
The minimum periods of ``clk_adc`` and ``clk_apb`` are only bounded, and the load slope does not cover the wire between a driver and its port, whose resistance neither the model nor the comparison includes.

Released layout
---------------

The released layout is that of run 12, the first whole run of the release 1.1 flow: ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of commit 0e64eaa with an empty build folder, which took 79 minutes.
It synthesized the RTL again (35,761 cells, 11,008 registers, as in release 1.0), rebuilt every layout stage, the GDS and the hand-off views, ran the whole sign-off and then the project's own checks.
The sign-off command took about 56 minutes, most of it in the DRC and LVS decks.
``make`` ended with status 2, because the timing-model check failed on its own reference split, and its test with it; every other project check and test of a check passed.
The check was mended (Timing models), and run 13, the release run, is the same command from a clean checkout of commit 12ee810.
It took 80 minutes, rebuilt the same layout (its final DEF equal to run 12's byte for byte) and gave the same sign-off figures, and ``make`` ended with status 0, every project check and every test of a check passing.

.. list-table:: ``make signoff`` and the hand-off checks in run 13
   :header-rows: 1

   * - Part
     - Input
     - Result
   * - Whole sign-off, modes ``func`` and ``shift`` at ss, tt and ff
     - routed DEF, GDS, synthesized netlist, RTL and bench
     - SIGNOFF OPEN, 25 checks pass, ``grid``, ``macros``, ``ir`` and ``lvs`` open on their 'tool:' rows only
   * - ``make ir-routed``, ``make test-ir-routed``
     - routed database, activity of the sign-off workload
     - pass (table above), and the test fails on the SRAM ring without feeds
   * - ``make check-supplies``, ``make test-check-supplies``
     - routed database
     - pass with nine pieces on each net, and the test fails on the unpinned ring and on straps at 720 um
   * - ``make check-floorplan``
     - first placement and placed design
     - pass, 3 and 10 checks
   * - ``make trunk-report``, ``make test-trunk-report``
     - routed DEF
     - pass on all three clocks with spacing, and both test copies fail with their own fault
   * - ``make check-grade``
     - synthesized netlist
     - pass
   * - ``make scan-sim``
     - routed netlist, with the chains of the clock tree stage (``cts_scan_chains.rpt``)
     - pass through all ten chains, with the SRAM chip selects inactive
   * - ``make reset-sim``
     - RTL
     - pass for all four reset cases
   * - ``make check-bypass``, ``make check-reset-domains``
     - routed netlist
     - pass on 8 SRAM wrappers, and on 1,085 cleared or preset registers
   * - ``make long-stall``
     - RTL
     - pass
   * - ``make prove-pick-bypass``
     - RTL of the matcher
     - pass
   * - ``make handoff``, then ``make check-abstract``, ``make check-handoff-sdc`` and their tests
     - hand-off views and routed DEF
     - pass, and every bad input of the tests fails on its expected lines
   * - ``make check-timing-model``
     - hand-off models and sign-off's timing tables
     - pass, with the reference pin arrivals taken from sign-off's path reports (within 0.02 ps of them), and every arc within 2.2 ps on setup and hold and 19.6 ps on clock to output at the slow corner and within 1.6 ps at the fast corner (Timing models)
   * - ``make test-check-timing-model``
     - bad models
     - each of the three bad models fails on its expected lines and no others (Timing models)
   * - ``make clock-trace``
     - final layout, hand-off extraction
     - ``clk_core`` spread 0.422 ns at ss and 0.155 ns at ff, ``clk_adc`` 0.051 ns and ``clk_apb`` 0.020 ns at ss
   * - ``make hold-cells``
     - final layout
     - 1,212 hold cells, 1 on a scan input, 573 on data inputs, 43 on SRAM pins, 465 ahead of another hold cell
   * - ``make hold-margins``, ``make test-hold-margins``
     - final layout, sign-off's ff extraction
     - margins by the rule of :doc:`implementation` (Hold margins) 0.045, 0.07 and 0.025 ns for the clock tree, global route and ECO stages, and the test fails on a sign-off table cut short
   * - ``make test-scan-order``
     - clock tree stage database
     - the restitch refuses a chain in which one net reaches two scan inputs

The router's first pass left 15 trunk nets off the rule and the repair after detailed routing left 5, which the ECO's own repair cleared in its first ECO round (:doc:`implementation`, Clock tree).

The following were not run on the released layout.

* The four-state reset simulation ran on the RTL only. It passed on the placed netlist earlier (:doc:`netlist_checks`).
* The failing-input tests of the floorplan, grade, scan shift, reset simulation, bypass, reset domain and property checks run in CI, on the placed design, the synthesized netlist or the RTL, and not in ``make signoff``.
* The project's own equivalence run proves the placed netlist in CI. On the routed netlist only sign-off's checks ran, against the synthesized netlist and against the RTL, with ``scan_en`` at 0 and the scan outputs left out.
* The placed IR estimate (``make ir``) was not run.

Sign-off's own notes on run 13 also bound what it judged.
DRC did not check density and treated the SRAMs as black boxes, as LVS did.
The crossing check searched ``func`` only and judged structure, leaving Gray coding and data stability to the bench.
The routing check held nets with a non-default rule to the LEF's spacing, so the trunk report judges the trunk rule.
Paths that touch the SRAMs, the power and the IR drop rest on the SRAMs' typical-only views and are estimates, and the power leaves out glitches, because the activity comes from a run without cell delays.

Continuous integration
~~~~~~~~~~~~~~~~~~~~~~

``make ci`` runs on every landing and routes nothing.
It runs sign-off's lock, design, bench, coverage and mutant checks, and the flow through detailed placement with a constraint check of each mode on the placed design.
It then runs the floorplan and grade checks, the scan shift simulation on the placed netlist, the reset simulation on the RTL, the bypass and reset domain checks on the synthesized netlist and the property check, each with its failing-input test.
It ends with the equivalence of the placed netlist with the RTL and sign-off's early check on the placed DEF.
It took 12.6 minutes at commit 12ee810, beside a whole sign-off run.
Everything after placement, the trunk report, the supply stand-ins and the long report stall run are judged only by ``make signoff``.

Known weaknesses
----------------

* Release 1.1 loses multiples of 8 from ``CNT_DROPPED`` when 8 or more drops are pending while ``clk_core`` is stopped. Release 1.2 widens the count to 16 bits, and its tests fail on release 1.1 (runs/dropped_count_test.rst). The check of 65,541 drops passes on release 1.1 too, so only the exact case of 65,535 tells the widths apart at the bound, and the bound run and the unit bench are outside the sign-off bench, so coverage and mutants do not see them.
* The clock trunk meets its rule only after the scripted trunk repair, which in run 12 needed the ECO's repair as well (:doc:`implementation`, Clock tree). A run that ends with a failing trunk net fails the trunk report in ``make signoff``. Two clock nets lie within the ECO's 20 ps margin of the slew limit in the router's extraction, and the ECO may only size clock buffers.
* The timing-model check failed in run 12 on its own step, the split of sign-off's mean reference pin arrival for ``clk_core`` at the slow corner, which missed sign-off's path report by 3.5 ps against its 3 ps part, while every arc agreed within its tolerance. It now takes the arrival from sign-off's path reports, and a clock whose reference pin no path report shows would fail it (Timing models).
* The hold margins of the flow were derived on the release 1.0 netlist. Measured again on run 12, the rule gives 0.07 ns for the global-route stage and 0.025 ns for the ECO, above the 0.06 and 0.015 ns in use, while sign-off's hold slack is +0.062 ns at ff (:doc:`implementation`, Hold margins).
* Scan chains follow the clock tree, which lengthens their links among the matcher's interleaved entries (design review R48). In run 12 one of the 1,212 hold cells drives a scan input, against 2,551 of 8,255 in release 1.0.
* Mutant 30 survives the bench, because it changes no output. The property check proves this for window entry 10 only.
* No limit binds the skew over all ``clk_core`` registers. It is 0.44 ns at ss in run 12, against 0.96 ns in release 1.0, whose cause is traced in runs/clock_skew_trace.rst.

Core period
-----------

Every run holds at any ``clk_core`` period from 11.111 ns up, and ``make bench-period`` runs them all at the period that ``BENCH_PERIOD`` names (11.111 ns for the grade).
Times that stand for core cycles are derived from the period: the overload run's ``clk_adc`` has 2.8125 core periods, a sweep of resets across an access covers the access's own span in core edges plus ``ceil(40 ns / period) + 2``, and three more for an angle-table write, and the APB run sweeps its angle writes across a lookup in steps of three quarters of a core period.
Before the APB-reset run sweeps ``EDGE_THRESH`` and an angle bin with cut writes, it waits until the last planned pulse has passed and then requires the sum amplitude to stay below both thresholds.
The model follows a cut write only after the read-back, while the core acts on it at a moment that the ports do not show, so no figure may depend on that moment.

Reset sweep
-----------

``make reset-sweep`` runs ``+test=reset_sweep`` on release 1.5's copy at 13.333 ns and at 11.111 ns, for a core reset and for an APB reset across a register write, a register read, an angle-table write, an angle-table read and an angle-table write that a lookup of the same bin holds back.
The RTL has no delays, so its behaviour follows from the order of the ``clk_core`` and ``clk_apb`` rising edges and the reset.
With the core period over 40 ns equal to a/b in lowest terms, the core edges lie on a grid of 40/b ns against the APB edges, and the order of edges across an access changes only where the core phase crosses a multiple of that grid.
The sweep sets one phase in the middle of each such class (one at 13.333 ns, five of 2.222 ns at 11.111 ns) and, in each APB cycle of the access, stretches one high phase of either clock by one class, which gives the drift of two clocks that are not exactly commensurate.
For each case it records every edge of an undisturbed access from its setup edge to four APB cycles after its completion, and puts one reset in every interval between two consecutive edges, 40% into it.
This reaches every order of the reset among the edges.
Each trial checks the outcome that :doc:`interface` (Accesses cut by a reset) allows, a refusal within two cycles during a core reset, no change after the release, and every report and counter of the traffic that follows.
The lookup of a colliding write is found from the ports, by the reported angles of pulses placed at 57 offsets around the write.

``make reset-window`` runs ``+test=reset_window`` at both periods, and ``make test-reset-window`` runs it on release 1.2's RTL, where it must fail with its four lines (runs/reset_windows.rst).

Front-end reset
---------------

``+test=reset_frontend`` (``eco/tb_frontend_reset.patch``) drops ``rst_core_n`` alone while signal is present at the ADC port, 1 ns or more from every clock edge, and checks the reports after the release against the reference model and against the fields that the specification gives:

* history, 4 trials: 60 samples of Σ 3,000 to 4,000, Δ up to 1,000 and Ω up to 500, the reset after 30 of them for 250 ns to 1.5 us with the inputs at 0 from its fall, a Mode A window presented during it, and a Mode A reply with C2 and SPI whose F1 is the first sample after the release, which must give one report with F1 at time 0 and the code sent;
* floors, 3 trials: ``EDGE_THRESH`` at 4,000 and 2,500 samples of pedestals (Σ up to 500, Δ and Ω 500 to 3,000), the inputs at 0 from four samples before the reset, and Mode A replies right after the release, whose amplitudes, angles and side-lobe flags must be those of floors at 0;
* channel slots, one trial for each ``clk_core`` cycle over three ADC periods (12 at 13.333 ns, 14 at 11.111 ns): ``EDGE_THRESH`` at 1, a flat pulse of Σ 1,184 and Δ 799 ending just before the reset, then a flat F1 of Σ 3,129 and Δ 644, whose angle must be that of bin 105.

The bench cannot see from the ports which core cycle takes which channel, so the slot trials step the reset through every core cycle, and on release 1.4's RTL two of them, those whose reset falls in the Δ cycle, show the fault.
For the reply at time 0 the bench drops the model's note of a window-edge hazard, since ``T0`` is exactly 0 after a core reset.
The sign-off bench holds twelve runs at most, so this run stays outside it, and coverage and mutants do not include it.
``make reset-frontend`` runs it on release 1.5's copy at 13.333 ns and at 11.111 ns, about 6 s each, and ``make test-reset-frontend`` runs it on release 1.4's RTL, where it must fail with one line of each case at each period (runs/frontend_reset.rst).
On that RTL the bench's scoreboard also prints its own lines for the reports that no longer match, which name no case.

