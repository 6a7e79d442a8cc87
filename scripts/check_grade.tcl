#!/usr/bin/env tclsh

set options [dict create -config signoff/srp_timing.toml -vars signoff/srp.toml -netlist build/srp/synth/srp.v \
    -work build/grade_check]
set given_sdc {}
foreach {key value} $argv {
    switch -- $key {
        -timer - -config - -vars - -netlist - -work { dict set options $key $value }
        -sdc { lappend given_sdc {*}[split $value =] }
        default { puts stderr "check_grade: unknown option $key"; exit 2 }
    }
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# grade figures of the specification
set ocv 0.05
set aging 1.06
set typical_view 0.10
set data_limit 0.75
set clock_limit 0.35
set corners {
    slow ss_100C_1v60
    fast ff_n40C_1v95
}

# modes as sign-off reads them
set modes $given_sdc
if {![llength $modes]} {
    # the mode SDCs may name entries of the [vars] table of the configuration that includes them
    set vars {}
    set top [read_text [dict get $options -vars]]
    if {[regexp {\n\[vars\]\n(.*?)(\n\[|$)} $top -> table]} {
        foreach {line name value} [regexp -all -inline -line {^(\w+)\s*=\s*"([^"]*)"} $table] {
            lappend vars \$$name $value
        }
    }
    set config [read_text [dict get $options -config]]
    foreach block [lrange [split [string map [list {[[mode]]} \x01] $config] \x01] 1 end] {
        if {[regexp {name\s*=\s*"([^"]+)"} $block -> name] && [regexp {sdc\s*=\s*\[\s*"([^"]+)"\s*\]} $block -> sdc]} {
            set sdc [string map $vars $sdc]
            if {[string first \$ $sdc] >= 0} { puts stderr "check_grade: mode $name names $sdc, which [dict get $options -vars] does not set"; exit 2 }
            lappend modes $name $sdc
        }
    }
}
if {![llength $modes]} { puts stderr "check_grade: no mode with one SDC file found"; exit 2 }
if {![dict exists $options -timer]} {
    puts stderr "usage: check_grade.tcl -timer COMMAND \[-config TOML\] \[-vars TOML\] \[-netlist FILE\] \[-work DIR\] \[-sdc MODE=FILE ..\]"
    puts stderr "COMMAND runs the OpenROAD Tcl script given as its last word"
    exit 2
}
set timer [dict get $options -timer]

set netlist [file normalize [dict get $options -netlist]]
if {![file readable $netlist]} { puts stderr "check_grade: cannot read the netlist $netlist"; exit 2 }
set work [file normalize [dict get $options -work]]
file mkdir $work
set kit $env(PDK_ROOT)/sky130A/libs.ref
set sram_views [glob -directory $kit/sky130_sram_macros/lib {sky130_sram_*kbyte*_TT_1p8V_25C.lib}]

# one timer session for each mode and corner, as sign-off runs it
proc read_as_signed_off {mode sdc role corner} {
    global kit sram_views netlist work timer
    set base $work/$mode.$role
    set script [open $base.tcl w]
    puts $script "read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib"
    foreach view $sram_views { puts $script "read_liberty $view" }
    puts $script "read_verilog $netlist"
    puts $script "link_design srp_top"
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
        puts $script "set ::$name $value"
        puts $script "set ::env($name) $value"
    }
    puts $script "cd [pwd]"
    puts $script "source $sdc"
    puts $script "puts \"MACROS \[lsort -unique \[lmap cell \[get_cells -hierarchical -filter {ref_name =~ sky130_sram_*}\] {get_property \$cell ref_name}\]\]\""
    puts $script "puts \"CLOCKS \[lmap clock \[all_clocks\] {get_name \$clock}\]\""
    puts $script "write_sdc $base.sdc"
    close $script
    file delete $base.sdc
    if {[catch {exec {*}$timer $base.tcl >& $base.log}] || ![file exists $base.sdc]} {
        error "the timer could not read $sdc (see $base.log)"
    }
    set log [read_text $base.log]
    if {![regexp -line {^MACROS (.*)$} $log -> macros] || ![regexp -line {^CLOCKS (.*)$} $log -> clocks]} {
        error "no macro or clock list in $base.log"
    }
    if {[regexp -line {^(Error|\[ERROR).*$} $log message]} { error "$message (see $base.log)" }
    list [read_text $base.sdc] $macros $clocks
}

# {kind side path target} -> value, where target is a lib cell or empty for the design
proc derates {sdc} {
    set found {}
    foreach line [split $sdc \n] {
        if {![regexp {^set_timing_derate\s+((?:-\w+\s+)*)([0-9.]+)\s*(.*)$} $line -> flags value object]} continue
        if {[regexp {\-(rise|fall)\M} $flags]} { error "edge-dependent derate: $line" }
        set kinds [regexp -all -inline {cell_delay|net_delay|cell_check} $flags]
        if {![llength $kinds]} { set kinds {cell_delay net_delay} }
        set sides [regexp -all -inline {early|late} $flags]
        set paths [regexp -all -inline {\m(?:clock|data)\M} $flags]
        if {![llength $paths]} { set paths {clock data} }
        set target ""
        if {$object ne "" && ![regexp {get_lib_cells\s+\{?[^/\s]*/([^\s\}\]]+)} $object -> target]} {
            error "derate on an object other than a lib cell: $line"
        }
        foreach kind $kinds { foreach side $sides { foreach path $paths {
            dict set found [list $kind $side $path $target] $value
        }}}
    }
    return $found
}

# the derate that binds both clock and data paths, falling back to the design's
proc derate_of {found kind side target} {
    set values {}
    foreach path {clock data} {
        foreach key [list [list $kind $side $path $target] [list $kind $side $path ""]] {
            if {[dict exists $found $key]} {
                lappend values [dict get $found $key]
                break
            }
        }
    }
    if {[llength $values] < 2} { return "" }
    expr {$side eq "late" ? [tcl::mathfunc::min {*}$values] : [tcl::mathfunc::max {*}$values]}
}

set failures 0
proc verdict {label ok text} {
    global failures
    puts [format "%-4s %-26s %s" [expr {$ok ? "PASS" : "FAIL"}] $label $text]
    if {!$ok} { incr failures }
}

foreach {mode sdc} $modes {
    foreach {role corner} $corners {
        set label $mode/$role
        if {[catch {read_as_signed_off $mode $sdc $role $corner} result]} {
            verdict $label 0 $result
            continue
        }
        lassign $result written macros clocks
        set found [derates $written]
        set role_aging [expr {$role eq "slow" ? $aging : 1.0}]

        # cells and nets
        set late [derate_of $found cell_delay late ""]
        set want [expr {(1.0 + $ocv) * $role_aging}]
        verdict $label/cell_late [expr {$late ne "" && $late >= $want - 1e-6}] "late cell derate [expr {$late eq "" ? "missing" : $late}], at least [format %.4g $want]"
        set early [derate_of $found cell_delay early ""]
        verdict $label/cell_early [expr {$early ne "" && $early <= 1.0 - $ocv + 1e-6}] "early cell derate [expr {$early eq "" ? "missing" : $early}], at most [format %.4g [expr {1.0 - $ocv}]]"
        set late [derate_of $found net_delay late ""]
        set early [derate_of $found net_delay early ""]
        verdict $label/net [expr {$late ne "" && $early ne "" && $late >= 1.0 + $ocv - 1e-6 && $early <= 1.0 - $ocv + 1e-6}] \
            "net derates [expr {$late eq "" ? "missing" : $late}] and [expr {$early eq "" ? "missing" : $early}]"

        # typical-view macros
        if {![llength $macros]} { verdict $label/macros 0 "no SRAM macro found in the netlist" }
        foreach macro $macros {
            set late [derate_of $found cell_delay late $macro]
            set early [derate_of $found cell_delay early $macro]
            set want [expr {(1.0 + $typical_view) * $role_aging}]
            verdict $label/$macro [expr {$late ne "" && $early ne "" && $late >= $want - 1e-6 && $early <= 1.0 - $typical_view + 1e-6}] \
                "late [expr {$late eq "" ? "missing" : $late}] (at least [format %.4g $want]), early [expr {$early eq "" ? "missing" : $early}]"
        }

        # transition limits
        set design ""
        regexp -line {^set_max_transition ([0-9.]+) \[current_design\]$} $written -> design
        verdict $label/data_slew [expr {$design ne "" && $design <= $data_limit + 1e-6}] "design limit [expr {$design eq "" ? "missing" : $design}], at most $data_limit"
        foreach clock $clocks {
            set limit ""
            regexp -line "^set_max_transition -clock_path (\[0-9.\]+) \\\[get_clocks \\{$clock\\}\\\]$" $written -> limit
            verdict $label/clock_slew/$clock [expr {$limit ne "" && $limit <= $clock_limit + 1e-6}] "clock path limit [expr {$limit eq "" ? "missing" : $limit}], at most $clock_limit"
        }
    }
}

puts "[expr {$failures ? "GRADE CHECK FAIL" : "GRADE CHECK PASS"}]: $failures failed"
exit [expr {$failures ? 1 : 0}]
