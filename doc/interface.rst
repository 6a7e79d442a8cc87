Interface
=========

This document gives what is seen at the ports and registers of ``srp_top``, enough to verify the block from outside.
The function behind it is stated in :doc:`specification`.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - core clock, 75 MHz (13.333 ns)
   * - ``clk_adc``
     - in
     - ADC sample clock, 20 MHz (50 ns)
   * - ``clk_apb``
     - in
     - APB clock, 25 MHz (40 ns)
   * - ``rst_core_n``, ``rst_adc_n``, ``rst_apb_n``
     - in
     - active-low reset of each domain, asserted asynchronously, released two rising edges of its clock after it rises

The three clocks are mutually asynchronous.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``adc_sum``, ``adc_diff``, ``adc_ctrl``
     - in
     - 12 each
     - ``clk_adc``
     - Σ, Δ and Ω amplitudes, unsigned, one sample on every rising edge
   * - ``adc_sign``
     - in
     - 1
     - ``clk_adc``
     - sign of Δ's phase, 1 for negative
   * - ``sched_valid``
     - in
     - 1
     - ``clk_core``
     - a listening window is presented
   * - ``sched_window``
     - in
     - 48
     - ``clk_core``
     - the window, format below
   * - ``sched_ready``
     - out
     - 1
     - ``clk_core``
     - the window is accepted in a cycle with ``sched_valid`` and ``sched_ready`` high
   * - ``rpt_valid``
     - out
     - 1
     - ``clk_core``
     - a report word is presented
   * - ``rpt_data``
     - out
     - 64
     - ``clk_core``
     - the report word, from a flop
   * - ``rpt_ready``
     - in
     - 1
     - ``clk_core``
     - the word is taken in a cycle with ``rpt_valid`` and ``rpt_ready`` high
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``clk_apb``
     - APB control
   * - ``apb_paddr``
     - in
     - 16
     - ``clk_apb``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32 each
     - ``clk_apb``
     - write and read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``clk_apb``
     - completion and error, from flops
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - static
     - 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10 each
     - chain's clock
     - scan chains 0 to 7 in ``clk_core``, 8 in ``clk_adc``, 9 in ``clk_apb``

Both valid/ready ports follow the usual rule: the sender holds the word until it is taken, and a valid once raised is not withdrawn.

Listening window
----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 47:46
     - mode
     - 0 Mode A, 1 Mode C, 2 Mode S, 3 rejected and counted
   * - 45:24
     - start
     - delay from the start reference ``T0`` (below) to the window's opening, in samples
   * - 23:0
     - address
     - expected Mode S address, unused for modes 0 and 1

Scheduler port
--------------

A window is accepted in a cycle in which ``sched_valid`` and ``sched_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - Condition
     - ``sched_ready``
   * - window table full
     - low until an entry is free
   * - ``rst_core_n`` low
     - low until the third ``clk_core`` edge after release
   * - restart of the signal path after ``rst_adc_n`` falls
     - low in every core cycle of the restart, from its first

The restart lasts from the first core cycle in which the core sees ``rst_adc_n`` low until the core side of the sample FIFO has been cleared after its release (see :doc:`specification`, Resets and restarts).
The window table is empty when it ends, so a window that waits is accepted in the first cycle after it.

``T0`` is the sample counter (``CNT_SAMPLES`` modulo 2^24) in the cycle that the table gives.

.. list-table::
   :header-rows: 1

   * - Window
     - ``T0`` taken in
   * - presented in any cycle of a restart
     - the cycle in which it is accepted, the first in which ``sched_ready`` is high while it is presented
   * - every other window
     - the first cycle in which it is presented after the core left reset, so that a window held by a full table does not open late

APB
---

The slave follows APB (AMBA 3): it acts in the access phase, holds ``apb_pready`` low until the access is done and raises it for one cycle.
Every access crosses into the core domain through a four-phase request and acknowledge and takes a few cycles of both clocks.
The core acknowledges a register access in the cycle after it executes it, and an angle-table access, read or write, three cycles later, once the macro has taken the access.
An access that completes without ``apb_pslverr`` has taken effect, and no later reset of any domain undoes it, apart from a core reset clearing the registers and counters.
An address that is not in the map completes with ``apb_pslverr`` high, no effect and read data 0.
A write to the angle table completes with read data 0, and a write to a register with the register's value before the write.
A write to a read-only register has no effect and no error.
While the APB side sees the core in reset, every access completes with ``apb_pslverr`` high and no effect in 3 ``clk_apb`` cycles from its setup phase.

Registers
---------

All registers lie in the core domain and are 32 bits wide, with unused bits read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x0000
     - ``ID``
     - RO
     - 0x53525001
     - block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x7
     - bit 0 ``SLS_EN`` side-lobe flag, bit 1 ``AC_EN`` Mode A/C matcher, bit 2 ``MODES_EN`` Mode S preambles
   * - 0x0008
     - ``EDGE_THRESH``
     - RW
     - 64
     - bits 11:0, leading-edge threshold above the floor
   * - 0x000C
     - ``SLS_MARGIN``
     - RW
     - 32
     - bits 11:0, side-lobe margin
   * - 0x0010
     - ``PRE_THRESH``
     - RW
     - 64
     - bits 11:0, least preamble strength
   * - 0x0014
     - ``TOL_T``
     - RW
     - 2
     - bits 2:0, time tolerance in samples
   * - 0x0018
     - ``TOL_A``
     - RW
     - 256
     - bits 11:0, amplitude tolerance
   * - 0x001C
     - ``WIDE_WIDTH``
     - RW
     - 14
     - bits 7:0, widest pulse not flagged as overlapped
   * - 0x0020
     - ``WIN_LEN_AC``
     - RW
     - 800
     - bits 15:0, Mode A/C window length in samples
   * - 0x0024
     - ``WIN_LEN_S``
     - RW
     - 3000
     - bits 15:0, Mode S window length in samples
   * - 0x0040
     - ``CNT_SAMPLES``
     - RO
     - 0
     - samples taken by the front end
   * - 0x0044
     - ``CNT_DROPPED``
     - RO
     - 0
     - samples dropped at the full sample FIFO, exact for up to 65,535 drops pending while ``clk_core`` is stopped (:doc:`specification`, Sample intake)
   * - 0x0048
     - ``CNT_DESC_DROPPED``
     - RO
     - 0
     - descriptors dropped at the full pulse list, or discarded at a stall restart
   * - 0x004C
     - ``CNT_PUSHED``
     - RO
     - 0
     - matcher window entries pushed out
   * - 0x0050
     - ``CNT_WIN_REJECTED``
     - RO
     - 0
     - windows of mode 3
   * - 0x0054
     - ``CNT_WIN_DISCARDED``
     - RO
     - 0
     - closed windows discarded at a stall restart
   * - 0x0058
     - ``CNT_REPORTS``
     - RO
     - 0
     - reports written to the report queue
   * - 0x005C
     - ``CNT_RPT_DROPPED``
     - RO
     - 0
     - Mode S reports dropped at the full report queue
   * - 0x0060
     - ``CNT_BRK_DROPPED``
     - RO
     - 0
     - brackets dropped with 8 pending, or pending at a stall restart
   * - 0x0064
     - ``CNT_SUPERSEDED``
     - RO
     - 0
     - Mode S messages abandoned for a stronger preamble
   * - 0x0068
     - ``CNT_UNSOLICITED``
     - RO
     - 0
     - Mode A/C brackets outside every Mode A/C window
   * - 0x1000 to 0x1FFC
     - ``ANGLE[0..1023]``
     - RW
     - none
     - bits 15:0, signed angle of ratio bin ``(offset - 0x1000) / 4``

Every counter is 32 bits, wraps, and is cleared only by a core reset.
A stall restart ends a wait of the matcher on the full report queue once it has fallen 2^22 samples behind, and :doc:`specification` (Mode A/C matcher) states what it discards and counts.
``CNT_SAMPLES`` modulo 2^24 is the time that the next sample will get.
The angle table is not initialized by any reset, and a bin must be written before a lookup of it gives a defined angle.

Pulse descriptor
----------------

The pulse list holds one 64-bit descriptor per pulse.
It is not visible at the ports, but its fields reach the reports.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:40
     - arrival time
   * - 39:28
     - amplitude (``aΣ`` at the peak)
   * - 27:20
     - width in samples
   * - 19:4
     - angle, signed
   * - 3
     - side lobe
   * - 2
     - ratio valid
   * - 1
     - overlapped
   * - 0
     - Δ sign

Reports
-------

A report is two or four 64-bit words, sent in order on the report port.
Bit 63 of every word is the first-word mark, 1 in the first word of a report and 0 in every further word.
Bits 62:60 of the first word give the type, which sets the number of words.

Mode A/C report, two words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63
     - first-word mark, 1
   * - 0
     - 62:60
     - type, 1 Mode A, 2 Mode C
   * - 0
     - 59:36
     - F1 arrival time
   * - 0
     - 35:24
     - F1 amplitude
   * - 0
     - 23:8
     - F1 angle
   * - 0
     - 7:4
     - F1 flags, as descriptor bits 3:0
   * - 0
     - 3:0
     - 0
   * - 1
     - 63
     - first-word mark, 0
   * - 1
     - 62:49
     - code bits, position 1 (C1) in bit 62 to position 13 (D4) in bit 50, SPI in bit 49
   * - 1
     - 48:35
     - high confidence, in the same order
   * - 1
     - 34:21
     - garbled, in the same order
   * - 1
     - 20:0
     - 0

Mode S report, four words.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 63
     - first-word mark, 1
   * - 0
     - 62:60
     - type, 3 for 56 bits, 4 for 112 bits
   * - 0
     - 59:36
     - preamble time ``c``
   * - 0
     - 35:12
     - address of the matching window, or 0
   * - 0
     - 11:10
     - status: 0 parity good, 1 repaired, 2 ambiguous, 3 failed
   * - 0
     - 9
     - a span with more than five low-confidence bits was skipped
   * - 0
     - 8:6
     - number of bits inverted by the repair
   * - 0
     - 5
     - angle valid
   * - 0
     - 4:0
     - number of low-confidence bits, held at 31
   * - 1
     - 63
     - first-word mark, 0
   * - 1
     - 62:0
     - message bits 0 to 62, bit 0 in bit 62, zeros past the end of a 56-bit message
   * - 2
     - 63
     - first-word mark, 0
   * - 2
     - 62:14
     - message bits 63 to 111, bit 63 in bit 62, zeros for a 56-bit message
   * - 2
     - 13:0
     - 0
   * - 3
     - 63
     - first-word mark, 0
   * - 3
     - 62:16
     - 0
   * - 3
     - 15:0
     - angle

The receiver assembles reports by the mark.
A word with the mark starts a new report, and where it arrives in place of a further word of the current report, the incomplete report is dropped.
The block does not split or interleave reports, so this happens only when a core reset cuts a report on the port.
After any core reset the first word sent is a first word.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - APB write to the angle bin that the front end reads in the same cycle
     - the write waits one cycle, so the lookup returns the old angle
   * - APB write and front-end lookup of one bin in nearby cycles
     - the lookup returns the old or the new angle, and the order is free
   * - pulse list full
     - the new descriptor is dropped and counted, the list keeps its contents
   * - fewer than two words free in the report queue, Mode A/C report ready
     - the matcher waits, the pulse list absorbs the wait, and a wait that leaves the matcher 2^22 samples behind ends in a stall restart
   * - fewer than four words free in the report queue, Mode S report ready
     - the report is dropped whole and counted
   * - Mode A/C and Mode S reports ready together
     - both are written when they fit, in a free order, never interleaved
   * - two F1 candidates for one F2
     - the oldest unclaimed candidate is taken
   * - a descriptor at the SPI position of a bracket in the ring
     - it is never taken as an F2
   * - overlapping windows of any modes
     - each opens and closes on its own, a Mode A/C reply takes the mode of the earliest accepted window that holds its F1, and a Mode S message is compared with every Mode S window open at its preamble
   * - window table full
     - ``sched_ready`` is low until an entry is free
   * - sample FIFO full
     - the sample is dropped and counted

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - First cycles after release
   * - ``rst_core_n``
     - every core register, counter, table and queue is cleared, the ADC side stops writing and clears the FIFO pointers, the angle table keeps its contents, APB accesses end with ``apb_pslverr`` in 3 ``clk_apb`` cycles, ``sched_ready`` and ``rpt_valid`` are low
     - ``sched_ready`` rises at the third ``clk_core`` edge after release, from a flop, a window presented earlier waits and is then accepted, the first sample is the one at the third ``clk_adc`` edge after release, an APB access may still end with ``apb_pslverr`` until the APB side has seen the release
   * - ``rst_adc_n``
     - the ADC side stops writing and keeps its pointers, the core discards the samples left in the FIFO and holds the signal path and the window table cleared, ``sched_ready`` is low from the first core cycle of the restart, registers, counters, sample time and queued reports are kept
     - ``sched_ready`` stays low until the restart has ended, a window presented meanwhile is then accepted with ``T0`` from that cycle, the first sample is the one at the third ``clk_adc`` edge after release, and the signal path starts afresh with it
   * - ``rst_apb_n``
     - the APB slave and its side of the handshake return to idle, the core side clears its part, an access cut by the reset may or may not have taken effect (see `Accesses cut by a reset`_)
     - an access started in the first cycle waits with ``apb_pready`` low and then completes normally

Each reset reaches the other domains as a level through a two-flop synchronizer of the receiving clock.
The receiving side clears its part of the crossing while it sees the level and acknowledges it by a level sent back the same way.
The side that was reset holds its level after the release until it sees the acknowledge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Receiving side, and what it clears while it sees the level
     - The side that was reset waits for
   * - ``rst_core_n``
     - ADC side: no writes, FIFO pointers and dropped-sample count cleared at the core's request. APB side: accesses end with ``apb_pslverr``, request cleared.
     - each acknowledge to rise and fall before it reads the FIFO or takes an APB request
   * - ``rst_adc_n``
     - core: the samples left in the FIFO are discarded and the signal path is held cleared
     - the core's acknowledge, given once the FIFO is empty, before it writes again
   * - ``rst_apb_n``
     - core: pending execution, read wait and acknowledge cleared, no request taken
     - the core's acknowledge to rise and fall before it starts an access

The ADC side also synchronizes ``rst_core_n`` itself, so that it writes again from the third ``clk_adc`` edge after the rise.
The figures in the first table hold for a reset as long as :doc:`specification` (Sample intake) requires, during which every acknowledge comes back, and after a shorter pulse the handshake delays them.

The core's restart after an ADC reset (``adc_restart`` of the ADC interface) is a ``clk_core`` level.
It rises at the second or third ``clk_core`` edge after ``rst_adc_n`` falls, when the core's synchronizer first shows the ADC level.
The ADC side drops that level at its release, two ``clk_adc`` edges after ``rst_adc_n`` rises, if it has already seen the core's acknowledge, and otherwise when it sees it.
The core gives the acknowledge one cycle after the FIFO is empty, and the restart falls at the second or third ``clk_core`` edge after the level falls.

No port accepts a transfer while the logic behind it is in reset.

Accesses cut by a reset
~~~~~~~~~~~~~~~~~~~~~~~

An APB access passes three points in the core.
It executes in one ``clk_core`` cycle, a register takes a write at the end of that cycle, and the angle-table macros register a read or write at the next edge, or one edge later when a lookup of the same bin delays the write.
The core acknowledges a register access at the end of the execute cycle and an angle-table access three edges later, so the acknowledge always follows the last of these points.
What a reset leaves therefore follows from what the APB port shows.

.. list-table::
   :header-rows: 1

   * - Reset during an access, and what APB shows
     - Register or bin afterwards
   * - ``rst_core_n``, access completes without ``apb_pslverr`` (the APB side saw the acknowledge before the reset)
     - the access has taken effect: a bin holds the new value, and registers and counters hold their reset values as after every core reset
   * - ``rst_core_n``, access ends with ``apb_pslverr``
     - registers and counters hold their reset values, a bin holds the old or the new value
   * - ``rst_apb_n``, no completion
     - the old or the new value, settled before the APB side leaves reset
   * - ``rst_adc_n``
     - the access completes normally and has taken effect

An access cut by ``rst_apb_n`` takes effect if the core executed it before its synchronizer showed the reset, which can be up to the third ``clk_core`` edge after ``rst_apb_n`` falls.
Its value does not change again once the APB side has left reset, so software that must know the outcome reads the register or bin back.
An access that the master still presents after the APB side has left reset is taken afresh and completes normally, so a cut write can take effect twice with the same address and data.
A read cut by any reset has no effect.

The two angle-table macros each hold their own registered write enable, which a core reset clears.
A core reset that falls within the setup and hold time of the macros at the edge where they register a write can therefore write one byte of the bin and not the other.
That access ends with ``apb_pslverr``, and software must write a bin again after a core reset cut a write to it.

With ``test_mode`` at 1 the reset inputs clear their flops directly, so every reset must be held high through scan shift and capture.

Access time
~~~~~~~~~~~

The table gives the ``clk_apb`` cycles from the setup phase to the cycle in which ``apb_pready`` is high, counting both the setup phase and the cycle with ``apb_pready`` high, with no reset and no access pending before.
Each synchronizer can add one cycle where its first flop samples a changing level.

.. list-table::
   :header-rows: 1

   * - Access
     - ``clk_core`` 13.333 ns
     - ``clk_core`` 11.111 ns
   * - register read or write
     - 6 or 7
     - 6 or 7
   * - angle-table read or write
     - 7 or 8
     - 7

After each access the handshake returns to idle in one or two more ``clk_apb`` cycles before the next access is taken, so every access completes within 10 ``clk_apb`` cycles of its setup phase at 13.333 ns and 8 at 11.111 ns.
The longest comes at 13.333 ns, where an access whose setup phase follows the last access's ``apb_pready`` at once waits one cycle more at the phases in which the acknowledge falls at a ``clk_apb`` edge.
