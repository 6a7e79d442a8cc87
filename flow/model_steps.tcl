# steps of the timing models that the models and their test share

# constraints of one mode without the boundary's driving cell, in a folder for each model
# The chip's drivers belong to the chip's own paths, and a driving cell on a clock port would enter every arc.
proc read_model_constraints {label {sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  set folder $::results_dir/model_constraints_$label
  file mkdir $folder
  set dropped 0
  foreach source [glob constraints/*.sdc] {
    set channel [open $source]
    set text [read $channel]
    close $channel
    incr dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text]
    set channel [open $folder/[file tail $source] w]
    puts -nonewline $channel $text
    close $channel
  }
  if {$dropped == 0} {
    error "no set_driving_cell in the constraints"
  }
  read_constraints $folder/[file tail $sdc]
}

# grade derate in the delay arcs
# The model writer keeps set_timing_derate in the setup, hold and pulse checks but leaves it out of the clock to output
# and clock tree delays. The grade's cell derate is put into those tables here, late into the max groups and early
# into the min groups, which the writer marks with an sdf_cond. Wire delays on these paths take the cell derate too,
# which lengthens the late arcs of the slow model by up to 14 ps.
proc write_derated_model {raw_model model role} {
  set derates {}
  set channel [open $::env(SRP_GRADE_DIR)/derate_$role.sdc]
  foreach line [split [read $channel] \n] {
    if {[regexp {^set_timing_derate -(late|early) -cell_delay ([0-9.]+)$} $line -> side value]} {
      dict set derates $side $value
    }
  }
  close $channel
  if {![dict exists $derates late] || ![dict exists $derates early]} {
    error "no design cell derates for $role"
  }

  set channel [open $raw_model]
  set lines [split [read $channel] \n]
  close $channel
  set output {}
  set group {}
  set depth 0
  set scaled 0
  foreach line $lines {
    if {$group eq "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$group eq ""} {
      lappend output $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    set text [join $group \n]
    if {[regexp {timing_type : (rising_edge|falling_edge|max_clock_tree_path|min_clock_tree_path);} $text -> type]} {
      set side [expr {[string match *sdf_cond* $text] || $type eq "min_clock_tree_path" ? "early" : "late"}]
      set factor [dict get $derates $side]
      set in_table 0
      set group [lmap entry $group {
        if {[regexp {^\s*cell_(rise|fall)\(} $entry]} {
          set in_table 1
        } elseif {$in_table && [regexp {^\s*\}} $entry]} {
          set in_table 0
        } elseif {$in_table && [regexp {^(\s*(?:values\()?)"([^"]*)"(.*)$} $entry -> head values tail]} {
          set values [lmap value [split $values ,] { format %.6g [expr {$value * $factor}] }]
          set entry "$head\"[join $values ,]\"$tail"
        }
        set entry
      }]
      incr scaled
    }
    lappend output {*}$group
    set group {}
  }
  if {$scaled == 0} {
    error "no clock to output or clock tree arc in $raw_model"
  }
  set channel [open $model w]
  puts -nonewline $channel [join $output \n]
  close $channel
  puts "model: grade derates put into $scaled delay arcs of $model"
}
