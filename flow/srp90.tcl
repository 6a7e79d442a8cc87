# floorplan
# outline and pins stay where release 1.2 has them
set pin_table flow/srp_pins.tsv

# design repair
# the first repair plans the buffering of every net anew, which left 0.09 ns more setup slack after the global-route
# repair than the release's repair of the nets that break a limit (runs/speed_grade_90.rst, trials E1 and E2)
set repair_design_options {-pre_placement}

# clock tree
# every clock net at the slow corner stays a tenth below the 0.35 ns limit: the tree stage mends an estimated slew
# above (0.315 - 0.02) / 1.39, on the first level below the root as well, where a clkbuf_16 drove 1 mm of trunk to
# 0.345 ns in run 18, and the ECO sizes up a buffer whose extracted slew lies within 0.055 ns of the limit
set clock_estimate_slew 0.21
# on release 1.4's netlist the tree builder filled sink clusters with up to 21 registers and built 14 to 17 levels,
# 5.0 to 5.2 ns of latency, whose hold cells at the scheduler inputs left +0.07 ns of setup; clusters of at most 14,
# the largest fanout of run 22's tree, gave 4.2 to 4.4 ns in the same placement and +0.40 ns at sign-off (run 27)
set clock_tree_options {-sink_clustering_size 14}
set clock_repeat_below_root 1
set eco_clock_slew_margin 0.055

# trunk cells
# in run 22 the timing repair's legalization at the end of the tree stage put a clkbuf_16 back beside the strap pair at
# the right core edge, 13.6 um from where the moves had set it, and its trunk crossed the pair on met1 and met2, which
# no round of the trunk repair could move
set trunk_keepouts_held 1

# timing repair
# an aim of 0.2 ns beyond zero in the placement and global-route repairs, where the release flow aims at zero, took
# sign-off's worst setup from +0.017 ns (run 16) to +0.31 ns (trial E2)
set setup_margin 0.2
# hold margins from the errors of each stage's estimate on the grade's own layout of run 22, at 99.9% of the
# endpoints for the tree and global-route stages and the largest in the ECO (doc/implementation.rst, Hold margins)
set hold_margin 0.030
set global_route_hold_margin 0.055
set eco_hold_margin 0.015
