set srp_constraints [file dirname [info script]]

# core period of the speed grade, 75 MHz unless the grade's own file sets it
if {![info exists srp_core_period]} {
    set srp_core_period 13.333
    set srp_core_uncertainty 0.4
}

# clocks
create_clock -name clk_core -period $srp_core_period [get_ports clk_core]
create_clock -name clk_adc -period 50.0 [get_ports clk_adc]
create_clock -name clk_apb -period 40.0 [get_ports clk_apb]
set_clock_uncertainty -setup $srp_core_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 1.5 [get_clocks clk_adc]
set_clock_uncertainty -setup 1.2 [get_clocks clk_apb]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls
# The layout flow sets srp_scan_free to 1 (or SRP_SCAN_FREE in the
# environment) to leave scan_en free, so that shift paths are timed and
# hold-repaired together with the functional ones. Sign-off, which names its
# mode, always holds it.
if {![info exists ::srp_scan_free]} {
    set ::srp_scan_free [expr {[info exists ::env(SRP_SCAN_FREE)] && $::env(SRP_SCAN_FREE)}]
}
if {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} { set ::srp_scan_free 0 }
if {!$::srp_scan_free} {
    # functional operation and scan capture run with the scan enable low
    set_case_analysis 0 [get_ports scan_en]
}

# test_mode is left free, so that this mode also times scan capture through
# the SRAM read bypass and the reset synchronizer bypass. The tester sets it
# while the clocks are stopped, starts them no sooner than one shift period
# (50 ns) later and holds it for the whole test. Its paths are bounded to
# 13.333 ns, well inside that wait, in every speed grade, and its hold and
# removal checks are removed.
set_max_delay -ignore_clock_latency 13.333 -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]

source [file join $srp_constraints srp_grade.sdc]
source [file join $srp_constraints srp_ports.sdc]
source [file join $srp_constraints srp_crossings.sdc]
