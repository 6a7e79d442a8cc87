source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow scan_order.tcl]

# the restitch must refuse a chain in which one net feeds two scan inputs
load_stage cts
set flops [lindex [scan_order::trace_chain 4] 2]
set launch [lindex $flops 100]
set capture [lindex $flops 102]
[$capture findITerm SCD] disconnect
[$capture findITerm SCD] connect [[$launch findITerm Q] getNet]
restitch_scan_chains $::env(SCAN_TEST_DIR)/chains.rpt $::env(SCAN_TEST_DIR)/links.rpt
