Reply Processor Specification
=============================

The reply processor (``srp_top``) takes the samples of the three-channel receiver ADC, finds pulses, decodes Mode A/C and Mode S replies that fall inside the listening windows posted by the interrogation scheduler, and sends 64-bit reports to the target processor.
It is one flat hardened block on sky130hd with eight SRAM macros of the kit.
Ports, registers and report formats are given in :doc:`interface`.
Clocking, floorplan and the derived sizes are given in :doc:`implementation`.

This document states the function exactly, to the bit, because the reference model (``model/``) and the testbench are written from it.
Where it says that an order is free, the testbench accepts any order.

Conventions
-----------

Time is counted in samples of 50 ns.
A 24-bit sample counter advances by one with each sample that the front end takes, and the time of a sample is the counter value before that advance.
The counter is cleared by a core reset, so the first sample after a core reset has time 0.
An ADC reset does not clear it, and while no samples arrive, time stands still.

All times are compared modulo 2^24.
``a - b`` means the 24-bit difference taken as a signed number, so "a is later than b" means ``a - b > 0`` and "a is within T of b" means ``-T <= a - b <= T``.

``>>`` is a logical shift of an unsigned value and ``>>>`` an arithmetic shift of a signed value.
Every quantity is an unsigned integer unless it is called signed.

Sample intake
-------------

The ADC delivers a sample on every rising edge of ``clk_adc``: Σ on ``adc_sum``, Δ on ``adc_diff``, Ω on ``adc_ctrl`` (12 bits each, unsigned) and the sign of Δ's phase on ``adc_sign``.
The ADC interface writes each sample into an 8-word sample FIFO.
A sample that finds the FIFO full is dropped and counted (``CNT_DROPPED``).

The ADC side counts dropped samples in a 16-bit Gray code, which the core reads through a two-flop synchronizer and adds to ``CNT_DROPPED`` one sample per ``clk_core`` cycle.
Drops that the core has not yet counted are pending.
Up to 65,535 pending drops are counted exactly, which covers a stop of ``clk_core`` of up to 3.27 ms at 20 MSPS, since the FIFO takes eight samples before it drops.
Once ``clk_core`` runs again, ``CNT_DROPPED`` has counted N pending drops within N + 4 ``clk_core`` cycles.
With 65,536 or more pending drops, ``CNT_DROPPED`` falls short of the true count by a multiple of 65,536.

The first sample captured after ``rst_adc_n`` rises is the one presented at the third rising edge of ``clk_adc`` after that rise.
The same holds after ``rst_core_n`` rises, counted in ``clk_adc`` edges, because the ADC side writes nothing while it sees the core in reset.
Both hold for a reset that is low for at least five ``clk_adc`` cycles (250 ns).
After a shorter pulse the edge of the first sample is not fixed, but no sample captured before the reset is taken after it.
The one exception is a core reset that follows the release of an earlier one within 250 ns, after which the first sample can be one captured up to one ``clk_adc`` cycle before it.

The front end takes at most one sample every three ``clk_core`` cycles, so at 75 MHz it can take 25 million samples a second and keeps up with the ADC at 20 MSPS with no drop.
While the FIFO holds no older sample, the sample counter counts a sample at the third ``clk_core`` edge after the ``clk_adc`` edge that presents it, or at the fourth where the pointer's synchronizer resolves late.
The sample counter, and with it ``T0``, therefore lags the samples presented by at most one sample, and at 75 MHz by two for at most 3.3 ns after a late resolution.

Front end
---------

The front end works on one sample at a time, for its three channels ``c`` (Σ, Δ, Ω) alike.
Its state is cleared by a core reset and when the signal path restarts (see `Resets and restarts`_), and a cleared history counts as zeros.

Smoothing.
With ``x[n]`` the channel's sample at time ``n``:

.. code-block:: text

   s[n] = (x[n] + 2*x[n-1] + x[n-2] + 2) >> 2

Amplitude above the floor.
Each channel keeps a 16-bit noise floor ``f`` in units of 1/16 of an ADC step, cleared to 0 with that state:

.. code-block:: text

   a[n] = max(s[n] - (f >> 4), 0)

Floor update.
After ``a`` has been formed for all three channels, and only if ``aΣ[n] < EDGE_THRESH``, every channel's floor moves towards its smoothed value:

.. code-block:: text

   f = f + ((16*s[n] - f) >>> 5)

where the difference is taken as a signed 18-bit number.
While Σ is at or above the threshold the floors hold.

Pulses.
A pulse starts at the first sample ``n`` with ``aΣ[n] >= EDGE_THRESH`` while no pulse is open, and its arrival time is ``n``.
Each further sample with ``aΣ >= EDGE_THRESH`` lengthens it by one, and the pulse ends at the first sample below the threshold.
The width is the number of samples at or above the threshold.
A pulse that reaches a width of 255 ends at that sample and is flagged as overlapped, and the next sample may start a new pulse.

Peak.
The peak of a pulse is its first sample with the largest ``aΣ``.
The pulse's amplitude is ``aΣ`` at the peak, and ``aΔ``, ``aΩ`` and ``adc_sign`` are also taken at the peak.

Flags.

* Side lobe: ``CTRL.SLS_EN`` is 1 and ``aΩ + SLS_MARGIN > aΣ`` at the peak (13-bit sum).
* Overlapped: the width exceeds ``WIDE_WIDTH``, or the pulse was ended at a width of 255.
* Δ sign: ``adc_sign`` at the peak.
* Ratio valid: see below.

Ratio and angle.
The monopulse ratio Δ/Σ is formed once per pulse, at its peak values ``S = aΣ`` and ``D = aΔ``.
The reciprocal of S is found by leading-one normalization, a linear seed and two Newton-Raphson iterations, as in the fixed-point library described in "OpenWoud: Vendor-Unlocked Scalable Adaptive Random Forest Accelerator" (Architecture Design, Flexible arithmetic library).
Every product below is a 16 x 16 unsigned product of 32 bits.

.. code-block:: text

   p  = index of the leading one of S            (0 to 11)
   M  = S << (15 - p)                            (bit 15 set, m = M / 2^16)
   Y  = 46261 - ((30840 * M) >> 16)              (seed 48/17 - 32/17 m, 1.0 = 16384)
   repeat twice:
       T = (M * Y) >> 16
       E = 32768 - T
       Y = (Y * E) >> 14
   R  = min((D * Y) >> (p + 6), 511)             (ratio in units of 1/512)

The ratio is valid when ``S > 0`` and ``D < S`` and the ratio unit is free (next paragraph).
A valid ratio reads the angle table at bin ``{Δ sign, R}``, which returns the signed 16-bit off-boresight angle.
An invalid ratio gives an angle of 0 and no table read.

The ratio unit serves one pulse at a time, and only a pulse with ``S > 0`` and ``D < S``.
A pulse that it serves, ending at sample ``e``, keeps it busy for samples ``e+1`` to ``e+5``, and a pulse that ends in that span is not served and has no valid ratio.
The end of a pulse is its first sample below the threshold, or its 255th sample when it is ended at that width.
A pulse that is not served leaves the unit as it was.
Because the front end takes a sample at most every three cycles, this gives the unit at least 18 cycles a pulse.

Pulse list
----------

Each pulse becomes one 64-bit descriptor (see :doc:`interface`), written in the order in which the pulses ended into the pulse list, a ring of 1,024 descriptors.
A descriptor that finds the ring full is dropped and counted (``CNT_DESC_DROPPED``).
Because Σ has one pulse open at a time, the order of the list is also the order of arrival times.
The front end never waits for the pulse list or anything behind it.

Mode A/C matcher
----------------

The matcher reads the descriptors in list order and pairs framing pulses F1 and F2 that are 406 samples (20.3 µs) apart.
The code positions lie at ``F1 + 29 n`` samples for ``n = 1`` to 13 (C1 A1 C2 A2 C4 A4 X B1 D1 B2 D2 B4 D4), F2 lies at ``n = 14`` and the SPI pulse at ``n = 17`` (F2 + 87).
``TOL_T`` is the time tolerance and ``TOL_A`` the amplitude tolerance.

State.

* The window holds up to ``MATCH_DEPTH`` descriptors in arrival order, each with a claimed bit.
* The bracket ring holds the last 8 brackets, in claim order, each either pending (not yet decoded) or decoded.
  A bracket records the time, amplitude, angle and flags of its F1 and the time of its F2.

For each descriptor ``d`` the matcher carries out these steps in order.

1. Decode.
   While the oldest pending bracket B has ``d.time - (F2 + 406 + TOL_T) > 0``, B is decoded (below) and becomes decoded.
2. Retire.
   While the oldest window entry ``e`` has ``d.time - e.time > 406 + TOL_T`` and, for every pending bracket, ``e.time < F1 + 29 - TOL_T``, it leaves the window.
3. Pick.
   The candidates are the window entries that are not claimed, not side lobes, whose time is within ``TOL_T`` of ``d.time - 406`` and whose amplitude is within ``TOL_A`` of ``d``'s.
   There is no pick if ``d`` is a side lobe, or if ``d.time`` is within ``TOL_T`` of ``F2 + 87`` of any bracket in the ring, because the C2 pulse of a reply with its SPI 406 samples later would otherwise form a phantom bracket.
   Otherwise the oldest candidate becomes F1, it is marked claimed, and ``d`` becomes the F2 of a new pending bracket in the ring.
   If the ring holds 8 pending brackets, the bracket is dropped and counted (``CNT_BRK_DROPPED``) and nothing is claimed.
   A new bracket otherwise replaces the oldest decoded bracket when the ring is full.
4. Insert.
   ``d`` enters the window as its youngest entry, claimed if it became an F2.
   If the window already holds ``MATCH_DEPTH`` entries, the oldest is pushed out and counted (``CNT_PUSHED``).

A pending bracket B is also decoded when the pulse list is empty and every pulse still to come is known to arrive after ``F2 + 406 + TOL_T``.
The window table is read at the decode, so a window counts for a reply only once it has been accepted.

Decoding.
For each position ``n`` in 1 to 13 and 17, with ``t = F1 + 29 n``:

* the bit is 1 if some window entry has a time within ``TOL_T`` of ``t``;
* the bit has high confidence if it is 0, or if one of those entries has an amplitude within ``TOL_A`` of F1's;
* the bit is garbled if, for some other bracket of the ring and some ``k`` in 0 to 14 or 17, ``t`` is within ``TOL_T`` of that bracket's ``F1 + 29 k``.

The reply is judged by the time of its F1.
If F1 lies in a Mode A or Mode C window (see `Window intake`_), a Mode A/C report is sent with the mode of the earliest accepted of those windows.
Otherwise no report is sent and the bracket is counted (``CNT_UNSOLICITED``).
While ``CTRL.AC_EN`` is 0 the matcher discards every descriptor and holds its window and ring empty.

The matcher waits while the report queue cannot take its report, and the pulse list absorbs the wait.
With the report port held low from an empty block, the matcher hands over 131 Mode A/C reports before it waits: 129 fill the report queue and the output buffer, one waits in the formatter's input register and one in the matcher's output register.
While it waits, the matcher holds one descriptor taken from the pulse list, or two when the wait begins while it works through a backlog, so 1,025 or 1,026 are kept before one is dropped.

Stall restart.
A wait must end well before 2^23 samples, because older entries, brackets and listening windows would then appear younger than new descriptors and would match again 2^24 samples later.
The matcher's progress is the arrival time of the last descriptor that it took into its window (step 4).
When the matcher is waiting for the report queue and the pulse detector's time has moved 2^22 samples (0.21 s) or more past its progress, the matcher restarts.
The pulse detector's time is that of the next sample to be taken, held at the arrival time of a pulse in progress, so the restart can come up to 300 samples after the current sample has reached progress + 2^22.
At the restart:

* The report that waits is not sent. Its bracket and every other pending bracket are dropped and counted (``CNT_BRK_DROPPED``), and the window and the bracket ring are cleared.
* Every descriptor written to the pulse list before the restart, and not yet taken into the window, is discarded and counted (``CNT_DESC_DROPPED``). Each descriptor that the pulse detector delivers between the last one taken and the restart is therefore counted once, either here or as dropped at the full list.
* Every listening window in the table that closed 4,096 or more samples before the restart is discarded and counted (``CNT_WIN_DISCARDED``), unless the decoder is still working on a message whose preamble lies in it. A window accepted in the last three cycles before the restart, or later, is not yet in the table and retires as usual.
* A report that has reached the matcher's output register is sent.

The matcher then reads the descriptors written from the restart on, with its progress at the current time, so the other listening windows retire as usual.
The counts reach their counters one a cycle and are complete within 1,100 cycles of the restart.

``TOL_T``, ``TOL_A`` and the window lengths are captured at several stages of the matcher and the window intake, so a change while replies are in flight takes effect over a few descriptors.
They are changed with ``CTRL.AC_EN`` at 0 or while no replies arrive.
Because times are compared modulo 2^24, an entry that has seen no new descriptor for more than 2^23 samples (0.42 s) appears younger than new ones and can then leave the window only by being pushed out.

Mode S decoder
--------------

The decoder works on the front end's ``aΣ`` stream.

Preamble.
Once per sample, with ``x[0]`` to ``x[99]`` the last 100 values of ``aΣ`` (``x[99]`` the newest, at time ``t``), a preamble is detected at time ``c = t - 99`` when

.. code-block:: text

   L = min of x[p + k] for p in {0, 20, 70, 90}, k in 2..7      (24 samples)
   L >= PRE_THRESH and L > 0
   x[q] < (L >> 1) for every q in 12..17 and 32..67              (42 samples)

``L`` is the preamble's strength.
A detected preamble is accepted only if ``CTRL.MODES_EN`` is 1 and a Mode S window is open at ``c``, and then only if the decoder is idle or the preamble is stronger than the current message's by half, ``L > Lcur + (Lcur >> 1)``.
A message abandoned for a stronger preamble is counted (``CNT_SUPERSEDED``).
The correlator keeps running during a message.

Demodulation.
Bit ``b`` of a message with preamble time ``c`` is taken from the samples ``u = c + 160 + 20 b``:

.. code-block:: text

   E1 = sum of x at u+2 .. u+7
   E0 = sum of x at u+12 .. u+17
   bit = E1 > E0
   H = max(E1, E0), G = |E1 - E0|
   confidence = 0 if H = 0, else 3 if G >= H >> 1, 2 if G >= H >> 2, 1 if G >= H >> 3, else 0

A bit is of low confidence when its confidence is 0 or 1.
Bit 0 is the first bit of the downlink format.
A message with bit 0 set (DF 16 and above) has N = 112 bits, any other 56.
The message is complete at sample ``c + 160 + 20 (N - 1) + 17``, and a preamble detected at that same sample finds the decoder idle.

Parity.
The syndrome is the parity of the first N - 24 bits, with the Mode S generator ``0x1FFF409`` and a cleared register, XORed with the last 24 bits as received:

.. code-block:: text

   r = 0
   for each of the first N - 24 bits:
       feedback = r[23] ^ bit
       r = (r << 1) & 0xFFFFFF
       if feedback: r = r ^ 0xFFF409
   syndrome = r ^ (last 24 bits, first received as bit 23)

The message is compared with every Mode S window that is open at ``c``.
If the syndrome equals one of their addresses, the status is "parity good" and the report carries that address.

Repair.
Otherwise the syndrome search looks for a set of at most five low-confidence bits, all within 24 consecutive positions, whose syndromes XOR to ``syndrome ^ address`` for one of those windows.
The syndrome of bit ``i`` is ``x^(N-1-i) mod G``, the change that inverting that bit makes to the syndrome.
Each set is tested once, anchored at its lowest bit:

.. code-block:: text

   for each low-confidence bit a, in increasing order:
       O = low-confidence bits i with a < i <= a + 23
       if |O| > 4: the span is skipped and flagged; next a
       for each subset T of O:
           if XOR of syndromes over {a} + T equals syndrome ^ address of an open Mode S window:
               {a} + T is a solution

One solution repairs the message: its bits are inverted, the status is "repaired" and the report carries that window's address.
Two or more different solutions leave the message unrepaired with the status "ambiguous" and address 0.
No solution gives the status "failed" and address 0.

Angle.
The report carries the angle of the preamble's first pulse: of the last four descriptors handed over by the pulse detector when the preamble is accepted, the most recent whose arrival time is within 3 samples of ``c``.
A descriptor whose pulse ended 12 or more samples before the acceptance is among those handed over, and one whose pulse ends later than the acceptance is not.
For a pulse that ends in between, whether it is among them is free, because the ratio and the angle lookup take a number of cycles rather than samples.
Its angle and ratio-valid flag go into the report, and with no such descriptor the angle is 0 and not valid.

A Mode S report that the report queue cannot take when it is ready is dropped and counted (see `Report formatter`_), because the decoder cannot wait.

Window intake
-------------

Listening windows arrive on the scheduler port, each accepted into an 8-entry table.
A window of mode 3 is accepted without entering the table and is counted (``CNT_WIN_REJECTED``).

A window opens at ``T0 + start`` and closes at ``open + length``, where ``length`` is ``WIN_LEN_AC`` for modes 0 and 1 and ``WIN_LEN_S`` for mode 2, taken from the register as it stands in the cycle after the window is accepted.
``T0`` is the sample counter (the time that the next sample will get) in the first cycle in which the window is presented with ``sched_valid`` high after the core left reset, so a window held by a full table does not open late, although it counts for a reply only once it has been accepted.
A window that is presented in any cycle of a restart of the signal path (see `Resets and restarts`_) is an exception.
It takes ``T0`` in the cycle in which it is accepted, which is the first cycle after the restart, because the samples counted before the restart no longer belong to the stream.
A window is open at time ``t`` when ``t - open >= 0`` and ``close - t > 0``.
Several windows can be open at once.

Each entry is kept after its window closes until no reply can still be judged against it: at least 4,096 samples, until the matcher has passed every descriptor up to 1,024 samples after the close, and until the decoder has finished every message whose preamble lay in it.
It is freed within 10 ``clk_core`` cycles of the last of these.
``sched_ready`` is low while the table is full and in every cycle of a restart.
Windows that the matcher can no longer serve are also discarded at its stall restart (see `Mode A/C matcher`_).

Report formatter
----------------

The formatter takes reports from the matcher and the decoder, packs each into 64-bit words (two for Mode A/C, four for Mode S, formats in :doc:`interface`) and writes them to the report queue of 256 words.
The first word of each report carries a mark, so that the target processor can find the start of a report after a core reset.
Words pass from the queue to the report port through a two-word output buffer that is not part of the queue, so with ``rpt_ready`` held low the block holds at most 258 words.

A report is written only when all its words fit in the queue.
The formatter decides this when it takes up the report, after any report that it is writing.
A Mode A/C report needs two free words and waits for them.
A Mode S report needs four, and without them it is dropped and counted (``CNT_RPT_DROPPED``) before any of its words is written.
The words of one report leave the report port in order and are never interleaved with another report's words, although ``rpt_valid`` may be low for a few cycles between them.
The order between Mode A/C and Mode S reports is free.
``CNT_REPORTS`` counts reports written to the queue.

Resets and restarts
-------------------

Each clock domain has its own reset, asserted asynchronously and released through a two-flop synchronizer in its own domain.
With ``test_mode`` at 1 the synchronizers are bypassed.

A reset clears asynchronously only the flops of its own domain.
Every other domain that shares a crossing with it receives the reset as a level through a two-flop synchronizer of its own clock, and clears its side of the crossing synchronously while it sees that level.
The domain that was reset holds the level high after its release until its own synchronizer shows that the other side has seen the level, so a reset pulse of any width reaches every domain that it concerns.
It then resumes its side of the crossing once the acknowledge has fallen again, except the ADC side, which clears nothing that the core reads.
The address, control and data that a crossing holds have no reset.
A register write or an angle-table write from APB takes effect completely or not at all, whichever reset cuts it.
An access that APB completes without ``apb_pslverr`` has taken effect, and a reset that follows cannot undo it, except that a core reset returns the registers and counters to their reset values.
The core therefore acknowledges an angle-table write only once the macros have registered it.
A core reset at the very edge where the macros register a write can leave the bin with one byte old and one new, and that access ends with ``apb_pslverr`` (see :doc:`interface`, Accesses cut by a reset).
The stages of this handshake are given in :doc:`interface` (Resets).
Its clears and acknowledges are synchronous, so both clocks of a crossing must run during and after a reset until the acknowledge has fallen.

Core reset (``rst_core_n``) alone.
Every register of the core domain returns to its reset value: registers, counters, the sample counter, the front end's history and noise floors, the window table, the pulse list, the matcher, the decoder and the report queue.
The angle table keeps its contents.
The ADC side stops writing while it sees the core reset, and the FIFO pointers and the dropped-sample count are cleared on both sides before the core reads the FIFO again.
Drops still pending when the core reset starts are lost with ``CNT_DROPPED``, and nothing is dropped while the ADC side sees the core reset, so after it ``CNT_DROPPED`` counts from 0 exactly.
APB accesses complete with ``apb_pslverr`` and no effect, without waiting for the core, while the APB side sees the core in reset (:doc:`interface`, APB).
Because that level reaches the APB side through a two-flop synchronizer, an access that starts within three ``clk_apb`` cycles after the core leaves reset may still end with ``apb_pslverr``.
After a pulse too short for the APB side to see before the release, this lasts until the APB side has seen it.
An access cut by a core reset ends with ``apb_pslverr``, unless the APB side saw the core's acknowledge first, and an angle-table write that ended with ``apb_pslverr`` may already have taken effect.
The core acts only on an access that the APB side starts after it has seen the end of the core reset.
``sched_ready`` and ``rpt_valid`` are low.

ADC reset (``rst_adc_n``) alone.
The ADC side stops writing and keeps its pointers, so the core never sees a pointer jump.
It keeps its dropped-sample count too, so drops pending when the ADC reset starts are still counted, and nothing is dropped during the reset.
While the core sees the ADC in reset, it discards the samples left in the FIFO and holds the signal path cleared: the front end, the pulse list, the matcher, the decoder and the window table.
Samples that the front end took before it saw the reset count as samples.
This restart lasts from the first core cycle in which the core sees the reset until the core has seen its release, as :doc:`interface` (Resets) gives in cycles.
``sched_ready`` is low in every cycle of the restart, so a window presented meanwhile waits and is accepted in the first cycle after it, with ``T0`` taken in that cycle.
A window accepted before the restart is cleared with the table and is not counted.
When samples resume the signal path starts afresh, because the sample stream is no longer continuous.
Registers, counters, the sample counter and the report queue keep their values, and reports already queued are sent.
A Mode A/C report that has reached the matcher's output register is sent, and the report that the matcher waits to hand over is lost without a count.

APB reset (``rst_apb_n``) alone.
The APB slave and its side of the request and acknowledge return to idle, and the core side clears its part of the handshake while it sees the APB reset.
An access cut by the reset may or may not have taken effect in the core, and that order is free.
Either way the target holds the old or the new value whole, settled before the APB side leaves reset, so a read after the release tells which.
Core registers keep their values.

The first cycle after a reset.
The logic behind a port accepts nothing until its synchronizer releases it, two rising edges of its clock after the reset input rises.
A window presented in the first cycle after ``rst_core_n`` rises waits with ``sched_ready`` low, which rises from its flop at the third ``clk_core`` edge, and is then accepted, with ``T0`` taken once the core is out of reset.
A window presented in the first cycle after ``rst_adc_n`` rises waits until the restart has ended and is then accepted, with ``T0`` taken in the cycle of its acceptance.
An APB access started in the first cycle after ``rst_apb_n`` rises waits with ``apb_pready`` low until the core side has acknowledged the APB reset and the acknowledge has fallen, and then completes normally, within 14 ``clk_apb`` cycles of its setup phase at 13.333 ns and 12 at 11.111 ns.
An APB access started after ``rst_core_n`` rises does not wait: it ends with ``apb_pslverr`` in 3 ``clk_apb`` cycles while the APB side still sees the core in reset, and otherwise completes in its usual time (:doc:`interface`, Access time).
The first sample after ``rst_adc_n`` rises is stated in `Sample intake`_.
