# clock domain crossings
# The only paths between the three asynchronous clocks are the ADC sample FIFO
# (Gray pointers and drop count through two-flop synchronizers, words held in
# clk_adc flops), the APB four-phase handshake with its held address, control
# and data, and the reset levels between the domains with their acknowledges.
# Each is bounded to one period of the fastest clock so that its data settles
# before the synchronized qualifier, and its hold check is removed because the
# clocks have no phase. Scan capture is timed by these constraints too, so the
# tester pulses one clock in each capture cycle (integration notes, Test and
# scan).
foreach capture {clk_core clk_adc clk_apb} {
    set launch [get_clocks [lsearch -all -inline -not {clk_core clk_adc clk_apb} $capture]]
    set_max_delay -ignore_clock_latency $srp_core_period -from $launch -to [get_clocks $capture]
    set_false_path -hold -from $launch -to [get_clocks $capture]
}

# asynchronous resets
# Each reset is asserted asynchronously and released through the two-flop
# reset synchronizer of its domain, and rst_core_n also enters a two-flop
# synchronizer on the ADC side. In test mode the bypass takes it straight
# to the clear pins, load enables and clock-gate enables of its domain, and
# the tester changes it only while the clocks are stopped. Every path from a
# reset port is therefore bounded like a crossing, in place of the input
# delay, and its hold and removal checks are dropped.
set resets [get_ports {rst_core_n rst_adc_n rst_apb_n}]
set_max_delay -ignore_clock_latency $srp_core_period -from $resets
set_false_path -hold -from $resets
