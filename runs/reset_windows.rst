Reset windows of the register interface (release 1.4)
=====================================================

Release 1.3 ran every bench run with ``clk_core`` at the grade's 11.111 ns and found three that failed on release 1.2's RTL (:doc:`speed_grade_90`, run 22).
This record gives their causes, the sweep of resets across every APB access that followed, the faults it found, and the changes of release 1.4.
The runs below are bench runs of the simulator on the RTL, made with the sources and patches named in each case, outside ``make`` unless a target is named.

Reproduction
------------

Release 1.2's patched copy (``rtl/`` and ``tb/`` with the two dropped-count patches) at ``+period_ns=11.111``:

.. code-block:: text

   reset_core  BENCH FAIL 1fa0 holds 00005a5a after a write of 0000a5a5 that completed before a core reset
               core reset across a write to 1fa0 at 25 core edges: 11 cut, 0 of them with effect
   reset_apb   BENCH FAIL CNT_UNSOLICITED is 2, expected 3
   overload    FIGURE frontend_samples_per_kcycle 296.32
               BENCH FAIL CNT_DROPPED stays 0 with the ADC clock at 26.67 MHz

All three pass at 13.333 ns.

Causes
------

``reset_core``.
The core acknowledged an angle-table write at the edge that ended its execute cycle (E1), while the write reached the registered inputs of the two angle-table macros only at the next edge (E2), or at E3 when ``srp_angle_table`` held it back for a lookup of the same bin.
A core reset between E1 and E2 (E3) clears the registered write enables, which have an asynchronous reset, so the write is lost.
Where an APB edge sampled the acknowledge before the reset, the APB side completed the access without ``apb_pslverr``.
At 13.333 ns three core periods make one APB period, so E1 and E2 fall in one APB cycle at almost every phase, which is why the bench's sweep at that period never met the window.
It is a fault of the RTL against :doc:`../doc/specification` (Resets and restarts) at both periods.

``reset_apb``.
The run sweeps ``EDGE_THRESH`` between 64 and 4031 with writes cut by ``rst_apb_n``.
The core applies such a write in the cycle in which it executes it, while the bench's model followed it only after the read-back, 15 to 17 samples later.
The sweep began while a squitter of the traffic before it was still sending pulses until sample 5193, so the model and the design cut those pulses at different places, and the model paired three fragments into replies that the design never formed.
With the model taking each sample at the threshold that the design used for it, the unchanged run passed at both periods with every report and counter equal.
A probe of 104 cut or completed trials at both periods found each target changed at most once, always to the written value, at most 2.1 core periods after ``rst_apb_n`` fell and at least 112 ns before it rose, and every completed write taken.
The RTL therefore gave one of the two outcomes that :doc:`../doc/interface` allows, and the fault was the bench's.

``overload``.
Its ``clk_adc`` of 37.5 ns outruns a front end that takes one sample in three cycles only while ``clk_core`` is slower than 12.5 ns.
At 11.111 ns the front end takes 30 MSPS and nothing is dropped.

Reset sweep
-----------

``+test=reset_sweep`` (:doc:`../doc/verification`, Reset sweep) puts ``rst_core_n`` or ``rst_apb_n`` into every interval between consecutive rising edges of ``clk_core`` and ``clk_apb`` across a register write, a register read, an angle-table write, an angle-table read and an angle-table write held back by a lookup of the same bin.
The RTL has no delays, so only the order of the reset among the edges matters.
With the core period over 40 ns equal to a/b in lowest terms, the core edges lie on a grid of 40/b ns against the APB edges, so the order changes only where the core phase crosses a multiple of that grid: one class at 13.333 ns, five of 2.222 ns at 11.111 ns.
The sweep sets one phase in the middle of each class and stretches one high phase of either clock by one class in each APB cycle of the access, which gives the drift of clocks that are not exactly commensurate.
The simulator rounds each half period to 1 ps, so the clocks run at 13.334 and 11.112 ns and drift by less than 50 ps over an access, while every phase lies 1.1 ns or more from a class boundary.
The span runs from the setup edge to four APB cycles after completion, which takes in the return of the handshake.

Trials, cut accesses, cut writes that took effect, and failures (``make reset-sweep``; release 1.2 with the bench of release 1.4 outside make):

.. list-table::
   :header-rows: 1

   * - Reset
     - Access
     - Period (ns)
     - Release 1.2
     - Release 1.4
   * - core
     - register write
     - 13.333
     - 999, 363, -, 4
     - 999, 363, -, 0
   * - core
     - register write
     - 11.111
     - 5,208, 1,732, -, 0
     - 5,208, 1,732, -, 0
   * - core
     - angle write
     - 13.333
     - 999, 363, 43, 5
     - 1,183, 491, 142, 0
   * - core
     - angle write
     - 11.111
     - 5,208, 1,732, 138, 63
     - 5,817, 2,115, 368, 0
   * - core
     - angle write held back
     - 13.333
     - 999, 363, 21, 8
     - 1,183, 491, 115, 0
   * - core
     - angle write held back
     - 11.111
     - 5,208, 1,732, 92, 126
     - 5,817, 2,115, 253, 0
   * - core
     - register read, angle read
     - both
     - 4 failures each at 13.333 ns, none at 11.111 ns
     - none
   * - APB
     - every access
     - both
     - none
     - none

Release 1.2 loses 64 plain and 130 held-back writes.
At 11.111 ns the window lies between the APB edge A3 that samples the acknowledge and the core edge that registers the write, 5.6 to 10.0 ns wide in three of the five phase classes, and drift brings the other two into it.
At 13.333 ns it opens only where one APB cycle holds four core edges.
No trial showed a torn value, a change after the release, a wrong read or a report or counter that differed from the model.

The sweep found a second fault, in both releases as first patched.
The 20 failures at 13.333 ns outside the angle writes are a refusal one cycle late: a core reset that falls in the APB cycle after a completion, with one slow core cycle keeping the acknowledge high at the completion edge, finds the APB side still returning the handshake, so the next access ends with ``apb_pslverr`` after three cycles, where :doc:`../doc/interface` says at once and the bench allows two.
``refuse`` in ``srp_apb`` waited for ``idle``, which waits for the acknowledge to fall.
A slower core clock shows it without drift: 66 of 757 trials at 20 ns and 133 of 1,482 at 26.667 ns.
At 11.111 ns the three core cycles of the return last less than one APB cycle, and no trial failed.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Change
     - Covered by
   * - ``srp_regs``
     - an angle-table write waits out the read delay before the acknowledge, so the macros have registered it, and its read data are not reloaded
     - ``+test=reset_window``, ``make reset-sweep``
   * - ``srp_apb``
     - an access during a core reset is refused while no request is pending, whether or not the last handshake still returns
     - ``+test=reset_window``, ``make reset-sweep``
   * - overload run
     - ``clk_adc`` at 2.8125 core periods
     - the run at both periods
   * - reset_apb run
     - the sweeps start after the last planned pulse, and the sum amplitude must stay below 64 while they run
     - the run at both periods; with the wait removed it fails (sum amplitude 645)
   * - reset_core and reset_apb runs
     - sweep length of the access's span plus ``ceil(40 ns / period) + 2`` edges, three more for an angle bin
     - the runs at both periods
   * - APB run
     - angle writes swept across a lookup in steps of three quarters of a core period, which meets the lookup's own cycle at 10.5 to 13.333 ns
     - the run at both periods
   * - APB driver
     - the read data of every angle-table write must be 0, and every access of the APB run must complete within 9 ``clk_apb`` cycles of its setup phase
     - the first draft of the RTL patch failed with 1,103 lines such as ``write to 1000 completed with read data 0000xxxx``; a bound of 6 failed with ``access to 0000 took 7 APB cycles``
   * - reset_apb run
     - an ``rst_apb_n`` pulse of 5 or 30 ns at each core edge of a write's access phase, with the master keeping its transfer, must give one completion without ``apb_pslverr`` and the new value
     - a slave that starts only after a setup phase, and one that refuses while its reset handshake is pending, each failed it

The window run, ``+test=reset_window``, puts the core reset into the lost-write window for a plain and a held-back write, and into the cycle after a completion for the late refusal, at the phase and drift that the sweep found.
It takes about 5 s, passes on release 1.4 at both periods, and on release 1.2's RTL gives ``BENCH FAIL 10 errors`` at 13.333 ns and ``BENCH FAIL 2 errors`` at 11.111 ns (``make test-reset-window``), for example:

.. code-block:: text

   BENCH FAIL core reset, angle_write, period 11.112 ns, phase 3.333 ns, apb drift of 2.222 ns in APB cycle 1, reset 123.559 ns after the setup edge A0, 1.337 ns after A3 and 2.006 ns before C12: 1fa0 holds 0000a5a5 after a write of 00005a5a that completed before the reset
   BENCH FAIL core reset, reg_write, period 13.334 ns, phase 6.667 ns, core drift of 13.333 ns in APB cycle 6, reset 282.672 ns after the setup edge A0, 2.672 ns after A7 and 4.007 ns before C21: a write during the core reset takes 3 cycles

Every sign-off bench run, ``reset_window`` among them, passed at 13.333 ns and at 11.111 ns on release 1.4's RTL and bench, and ``long_stall`` and ``drop_bound`` passed at both periods as well.
The front-end figure is 333.34 samples per 1,000 cycles at 13.333 ns and 333.39 at 11.111 ns.

Access time in ``clk_apb`` cycles from the setup phase, measured in the APB run on release 1.4 (release 1.2 in parentheses):

.. list-table::
   :header-rows: 1

   * - Access
     - 13.333 ns
     - 11.111 ns
   * - register
     - 7 (7)
     - 6 or 7 (6 or 7)
   * - angle-table read
     - 8 (8)
     - 7 (7)
   * - angle-table write
     - 8 (7)
     - 7 (6 or 7)

Not checked
-----------

* A core reset within the setup and hold time of the macros at the edge where they register a write can clear one byte's write enable and not the other's (design review R71). Simulation without delays cannot show it, no netlist run with timing was made, and release 1.4 leaves it as it is, with the software rule in :doc:`../doc/interface`.
* The sweep does not move the reset's release, and it sweeps no ``rst_adc_n``, since no APB access crosses the ADC domain.
* The short APB reset cannot tell one execution of a write from two, which the interface allows. Three mutants of ``srp_apb`` and ``srp_regs`` in the APB reset handshake survived the APB-reset run.
* The late-refusal trials of the window run cannot fail at 11.111 ns, where the window does not open.

Release run (run 28)
--------------------

Run 28 is ``make signoff THREADS=4 SIGNOFF_ARGS=--record`` from a clean checkout of commit d20b220, with an empty build folder and the lock beside it.
It rebuilt release 1.1 and release 1.2, whose final DEFs equal runs 13 and 14's (``make release-def``, ``make release-1-2-def``), ran the second ECO on release 1.2's layout, built the grade from the RTL of all four patches, and signed off both configurations of release 1.4 side by side.
The ECO and the grade's layouts equal those of the trials before it (the ECO trial on the final patches and run 27), DEF for DEF.

.. code-block:: text

   SIGNOFF OPEN srp-eco2 (not signed off): 26 passed; open: macros, grid, ir, lvs; not applicable: rebuilt, levels, faults, record
   SIGNOFF OPEN srp90 (not signed off): 25 passed; open: macros, grid, ir, lvs; not applicable: frozen, rebuilt, levels, faults, record
   frozen placement 0 changes; note placement: frozen.except allows 43 changes
   goals cells_moved 0 (at most 0); cells_added 56 (at most 100); cells_resized 0, cells_removed 43, nets_rerouted 163

The ECO's import added 50 cells and removed 43 gates of release 1.2, its routing stage added 2 antenna diodes, and its repair added 4 buffers and sized 3 of its own new cells, 56 added in all by sign-off's count, in which a release 1.2 cell sized would count as resized and none was.
No release 1.2 cell moved, so none needs a reason, and no flop was added, so the scan chains and the clock tree are release 1.2's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 14)
     - 75 MHz ECO (run 28)
     - Grade srp90 (run 28)
   * - Verdict
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 26 passed
     - SIGNOFF OPEN, 25 passed
   * - Setup at ss, ``func`` / ``shift`` (ns)
     - +1.114 / +4.08
     - +1.114 / +4.07
     - +0.400 / +3.78
   * - Hold at ff / ss (ns)
     - +0.062 / +0.270
     - +0.062 / +0.271
     - +0.088 / +0.298
   * - ``clk_core`` mean arrival at ss, skew, port register skew (ns)
     - 4.38, 0.437, 0.098
     - 4.38, 0.439, 0.099
     - 4.72, 0.669, 0.262
   * - Clock pins at tt (ps)
     - 134
     - 134.1
     - 110.5
   * - Trunk report
     - clean, 751 ``clk_core`` nets
     - clean, 751 ``clk_core`` nets
     - clean, 1,123 ``clk_core`` nets
   * - DRC markers, router faults at the notch
     - 0, 39
     - 0, 39
     - 0, 39
   * - Cells by the size check, in the synthesized netlist, placed
     - 35,553, 35,847, 50,696
     - 35,613, 35,887, 50,709
     - 36,051, 36,311, 51,434
   * - Standard-cell area (um²)
     - 570,366
     - 570,453
     - 585,847
   * - Workload power, of it in the SRAMs (mW, estimate)
     - 84.73, 68.1
     - 84.73, 68.07
     - 94.29, 73.66
   * - Coverage: lines, branches; mutants: all, control
     - 98.1%, 95.2%; 96.7%, 100%
     - 98.1%, 95.2%; 96.7%, 95%
     - 98.1%, 95.2%; 96.7%, 100%
   * - Front-end rate (samples per 1,000 cycles)
     - 333.34
     - 333.34
     - 333.39

The grade's hold margins measured again on its layout of run 28 are 0.045 ns at the tree stage, 0.060 ns at global route and 0.020 ns in the ECO, above the 0.030, 0.055 and 0.015 ns that its flow used (run 22's), while sign-off's hold is +0.088 ns at ff.
On the ECO layout the ECO stage's error is 0.025 ns, the margin that its repair uses.
