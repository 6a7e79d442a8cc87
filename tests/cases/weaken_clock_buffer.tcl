# the routed database with one clock tree buffer swapped for the weakest clock buffer of the kit, which the clock slew
# check must refuse
set weak_master_name sky130_fd_sc_hd__clkbuf_1

read_db $::env(TEST_DESIGN)
set block [ord::get_db_block]
set weak_master [[ord::get_db] findMaster $weak_master_name]
if {$weak_master eq "NULL"} {
  error "no master $weak_master_name"
}

# the named buffer, or else the clock buffer with the most loads on a net whose name needs no escape
if {[info exists ::env(TEST_BUFFER)] && $::env(TEST_BUFFER) ne ""} {
  set buffer [$block findInst $::env(TEST_BUFFER)]
  if {$buffer eq "NULL"} {
    error "no instance $::env(TEST_BUFFER)"
  }
} else {
  set buffer NULL
  set most 0
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![regexp {^\w+$} [$net getName]]} {
      continue
    }
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $most} {
      set buffer $inst
      set most $loads
    }
  }
  if {$buffer eq "NULL"} {
    error "no clock buffer in $::env(TEST_DESIGN)"
  }
}
set net [[$buffer findITerm X] getNet]
if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
  error "[$buffer getName] drives no clock net"
}

set old_master_name [[$buffer getMaster] getName]
if {![$buffer swapMaster $weak_master]} {
  error "cannot swap [$buffer getName] for $weak_master_name"
}
write_db $::env(TEST_OUTPUT)

set names [open $::env(TEST_NET) w]
puts $names [$net getName]
close $names
puts "swapped [$buffer getName] from $old_master_name to $weak_master_name, driving [$net getName] with\
  [expr {[llength [$net getITerms]] - 1}] loads"
