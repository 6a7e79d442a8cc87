# a routed DEF with one long met3 segment of a clock trunk moved to met2, which the trunk report must refuse
# the net's name goes to the output, so that the test can look for its fault
lassign $argv source target
set input [open $source]
set output [open $target w]
set trunk 0
set done 0
while {[gets $input line] >= 0} {
  if {[regexp {^    - (\S+)} $line -> net]} {
    set trunk 0
  }
  if {[regexp {\+ NONDEFAULTRULE } $line]} {
    set trunk 1
  }
  if {$trunk && !$done && [regexp {^(\s+(?:\+ ROUTED|NEW) )met3( \( (\d+) \d+ \) \( (\d+) \* \).*)$} $line -> head tail x0 x1]} {
    if {abs($x1 - $x0) > 20000} {
      set line "${head}met2$tail"
      set done 1
      puts $net
    }
  }
  puts $output $line
}
close $input
close $output
if {!$done} {
  puts stderr "no long met3 segment of a clock trunk in $source"
  exit 1
}
