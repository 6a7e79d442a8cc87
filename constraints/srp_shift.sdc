set srp_constraints [file dirname [info script]]
if {![info exists srp_core_period]} {
    set srp_core_period 13.333
}

# clocks
# The tester drives every clock port at 20 MHz during shift.
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_adc -period 50.0 [get_ports clk_adc]
create_clock -name clk_apb -period 50.0 [get_ports clk_apb]
set_clock_uncertainty -setup 1.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# scan shift holds the scan enable high for the whole load and unload
set_case_analysis 1 [get_ports scan_en]
# shift runs in test mode with the resets and macro bypass under tester control
set_case_analysis 1 [get_ports test_mode]

source [file join $srp_constraints srp_grade.sdc]
source [file join $srp_constraints srp_ports.sdc]
source [file join $srp_constraints srp_crossings.sdc]
