Scan shift simulation
---------------------

The scan shift simulation (``tb/srp_scan_tb.sv``, ``make scan-sim``) shifts a pattern through all ten chains of the stitched netlist at once and checks what leaves each chain.
It runs on the placed netlist unless ``SCAN_NETLIST`` names another, such as the routed one.
Cells are the kit's functional models and the SRAMs the kit's behavioural models, without timing.
Flops take 1 ns from clock to output and all other cells take none, so that data cannot race the clock gates and clock buffers in front of the flops that capture it.

The block is held in the ``shift`` mode of :doc:`implementation` (Clocks, resets and modes).
``scan_en`` and ``test_mode`` are 1, the three resets are held inactive and every clock runs at 20 MHz, with ``clk_adc`` 10 ns and ``clk_apb`` 20 ns behind ``clk_core``.
All functional inputs are unknown, so a shift that depends on any of them fails.

Each chain gets its own pseudo-random sequence from a 31-bit LFSR (x^31 + x^28 + 1) with a seed of its own, as many bits as the chain has flops.
``scan_in`` changes and ``scan_out`` is sampled at the falling edge of the chain's clock.
The sequence must leave ``scan_out`` unchanged, with no unknown bit, one chain length after it went in.
Lengths and clocks come from the stitch report (``scan_chains.rpt``), which must list chains 0 to 9, and each chain's clock must be the one that :doc:`interface` gives it.
Because the sequences differ between chains, two chains of equal length that are swapped or crossed also fail.
Every SRAM chip select must be inactive at every clock edge of its port, and all eight macros must be seen.

The run fails on a wrong or unknown bit, a wrong length, a missing chain, a selected macro, or a time-out (four times the longest chain in the testbench, ``SIMULATION_SECONDS`` of wall time).
``scripts/check_sim_log.py`` also fails any run that ends without a PASS line for each chain and for the macros, or with a non-zero exit.

.. list-table:: Scan shift on the placed netlist
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Result
   * - 0 to 6
     - ``clk_core``
     - 1,328 each
     - PASS
   * - 7
     - ``clk_core``
     - 1,329
     - PASS
   * - 8
     - ``clk_adc``
     - 313
     - PASS
   * - 9
     - ``clk_apb``
     - 75
     - PASS
   * - macros
     -
     - 8
     - PASS, no chip select active

The simulation takes about 3 s.
``make test-scan-sim`` runs it on a copy of the netlist in which the first flops of chains 0 and 1 take each other's scan input (``tests/cases/swap_scan_inputs.py``).
Both chains hold 1,328 flops, so only the per-chain sequences can find the fault.
The run fails with 655 of 1,328 bits wrong in each of the two chains, and the other eight pass.

The simulation leaves out capture, shift timing (covered by the ``shift`` mode of sign-off timing) and the order of the flops within a chain.
It has been run on the placed netlist only, because no routed netlist exists yet.

Four-state reset simulation
---------------------------

The reset simulation (``tb/srp_reset_tb.sv``, ``make reset-sim``) runs the RTL in four states with the kit's models of the clock-gate cell and the SRAMs.
Every register starts unknown, and the clocks run at their functional frequencies, asynchronous to each other.
The resets are applied as :doc:`interface` (Resets) states, first all three together and then ``rst_core_n``, ``rst_adc_n`` and ``rst_apb_n`` alone.
Each is asserted, held for 600 ns and released, and the block then runs for about 4 us, with one read of ``ID`` 3 us after the release.

.. list-table:: Inputs
   :header-rows: 1

   * - Input
     - Value
   * - ``sched_valid``, ``scan_en``, ``test_mode``
     - 0
   * - ``apb_psel``, ``apb_penable``
     - 0, except for the read of ``ID``
   * - ``sched_window``, ``apb_pwdata``, ``scan_in``
     - unknown
   * - ``apb_paddr``, ``apb_pwrite``
     - unknown outside the read
   * - ``adc_sum``, ``adc_diff``, ``adc_ctrl``, ``adc_sign``
     - unknown while ``rst_adc_n`` or ``rst_core_n`` is low and up to the second ``clk_adc`` edge after their release, then noise from 0 to 15
   * - ``rpt_ready``
     - 0

The ADC inputs may be unknown up to that edge because the first sample captured is the one at the third edge.
``rpt_ready`` is held low, because a ready would clear a valid flag that lacks its reset and hide the fault.

``sched_ready`` and ``rpt_valid`` are checked at every falling edge of ``clk_core``, and ``apb_pready`` and ``apb_pslverr`` at every falling edge of ``clk_apb``, from the first assertion to the end.
All four are also checked 4 ns after each reset is asserted and after it is released, since the resets act asynchronously.
The read must complete within 200 ``clk_apb`` cycles with ``apb_pslverr`` low and ``apb_prdata`` equal to ``ID``.
``rpt_data`` and ``apb_prdata`` are data, qualified by ``rpt_valid`` and ``apb_pready``, and their flops have no reset, so they are not held to the rule.
``scan_out`` is not held either, because on a netlist it is the last flop of a chain.

.. list-table:: Reset simulation on the RTL
   :header-rows: 1

   * - Reset
     - Result
   * - all three together
     - PASS
   * - ``rst_core_n`` alone
     - PASS
   * - ``rst_adc_n`` alone
     - PASS
   * - ``rst_apb_n`` alone
     - PASS

The run takes under 1 s.
``make test-reset-sim`` runs it on a copy of the RTL in which ``rpt_valid`` has lost its reset (``tests/cases/report_valid_without_reset.sed``).
``rpt_valid`` is then unknown from the first assertion on, and all four phases fail.

RTL simulation is optimistic about unknowns, since an ``if`` or ``case`` on an unknown condition takes one branch.
The same testbench therefore also runs on a netlist (``RESET_SOURCES=build/srp/layout/srp_placed.v``), where the kit's gate models carry unknowns pessimistically, and it passed on the placed netlist in about 3 s.
The run does not check function after reset, which the bench's reset runs cover, nor reset glitches, power-up with stopped clocks or test mode.

SRAM read bypass timing
-----------------------

The bypass check (``scripts/check_bypass_timing.tcl``, ``make check-bypass``) runs in the timer on the synthesized netlist, or on the netlist that ``BYPASS_NETLIST`` names.
It finds the bypass of every SRAM wrapper from the netlist's structure before any constraint is read, so that no case analysis can hide it.
The write-data registers are those that drive the macro's ``din`` pins, and the read capture registers those whose data pins the macro's ``dout`` pins reach.
For each capture register, the bypass runs from the write-data register in its fan-in through the multiplexer input that lies on that path and whose cell ``test_mode`` also reaches.

The functional SDC is then read as sign-off reads it (``SIGNOFF_MODE`` set to ``func``), and ``report_checks -from -through -to`` must give one setup and one hold check on every bypass.
A report whose start point, end point, path type or slack cannot be read counts as a missing check, as does a capture register without a bypass and a wrapper without capture registers.
Slack is printed but not judged, since sign-off judges it.

.. list-table:: Bypass check on the synthesized netlist
   :header-rows: 1

   * - SDC
     - Wrappers with both checks on every bypass
     - Result
   * - ``constraints/srp_func.sdc``
     - 8 of 8 (208 capture registers)
     - PASS
   * - the same with ``test_mode`` held at 0 (``tests/cases/bypass_test_mode_held.sdc``)
     - 0 of 8, no path through any bypass
     - FAIL, as ``make test-check-bypass`` expects

The check also passed on the routed netlist (``BYPASS_NETLIST=build/srp/layout/final.v``).
Timed on the routed database with extracted parasitics and propagated clocks, the same 208 paths had a worst slack of 8.81 ns for setup at the slow corner and 0.23 ns for hold at the fast corner, and sign-off's slack check passed in both modes with ``test_mode`` free in ``func``.
Each run of the check takes about 2 s.

Reset domains
-------------

The reset domain check (``scripts/check_reset_domains.tcl``, ``make check-reset-domains``) runs in the timer on the synthesized netlist, or on the netlist that ``RESET_DOMAINS_NETLIST`` names.
An asynchronous clear or preset that crosses domains is not seen by zero-delay simulation or by setup and hold analysis, so the check looks at the structure alone.
It creates the three clocks on their ports and reads no other constraint.

Every register pin that the Liberty view gives a clear or preset arc is traced back to its start points.
The register's clock is taken from its clock pin, and a register with no clock or with more than one fails.
A start point fails the register if it is a reset port other than the one of the register's own domain, any other port except ``test_mode``, ``scan_en`` and ``scan_in``, or a register of another clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Own reset
   * - ``clk_core``
     - ``rst_core_n``
   * - ``clk_adc``
     - ``rst_adc_n``
   * - ``clk_apb``
     - ``rst_apb_n``

Each fault is listed with the register, its clock, the pin and the foreign source, and the faults are counted.

.. list-table:: Reset domain check
   :header-rows: 1

   * - Netlist
     - Registers with a clear or preset
     - Faults
     - Result
   * - synthesized, before the reset crossings were changed (design review R25)
     - 1,086
     - 55
     - FAIL
   * - synthesized, with the reset crossings of :doc:`specification` (Resets and restarts)
     - 1,085
     - 0
     - PASS
   * - ``tests/cases/core_register_cleared_from_apb_reset.v``
     - 6
     - 1 (``acknowledge_reg``, ``clk_core``, ``rst_apb_n``)
     - FAIL, as ``make test-check-reset-domains`` expects

Before the change, the faults on the synthesized netlist were the sample FIFO and the register handshake, which were then cleared from both resets of their crossing.

.. list-table:: Faults on the synthesized netlist before the change
   :header-rows: 1

   * - Clock
     - Foreign reset
     - Registers
     - Count
   * - ``clk_core``
     - ``rst_adc_n``
     - FIFO read pointer, drop count seen, write-pointer and drop-count synchronizers, synchronizer of the FIFO clear
     - 23
   * - ``clk_core``
     - ``rst_apb_n``
     - acknowledge, execute, read wait, request synchronizer, synchronizer of the handshake clear
     - 9
   * - ``clk_adc``
     - ``rst_core_n``
     - FIFO write pointer, drop count, read-pointer synchronizers, synchronizer of the FIFO clear
     - 17
   * - ``clk_apb``
     - ``rst_core_n``
     - request, releasing, acknowledge synchronizer, synchronizer of the handshake clear
     - 6

The check fails until each side of these crossings is cleared asynchronously only from its own reset.
It takes about 2 s.
