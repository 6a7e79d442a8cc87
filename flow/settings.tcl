set design_top srp_top
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)

# kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {
  sky130_sram_2kbyte_1rw1r_32x512_8
  sky130_sram_1kbyte_1rw1r_8x1024_8
  sky130_sram_1kbyte_1rw1r_32x256_8
}
set site_name unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master sky130_fd_sc_hd__conb_1
set dont_use_cells {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# floorplan
set target_utilization 0.45
set aspect_ratio 1.5
set notch_width_share 0.40
set notch_height_share 0.45
# die edge to core in whole sites and rows
set core_margin_x 5.52
set core_margin_y 5.44
# the outline grows in steps of ten rows, so that small netlist changes leave it and the feed points where they are
set outline_step_rows 10
set macro_channel 30.0
set macro_spacing 60.0
set pulse_list_top_channel 100.0
# the pulse list's middle channel carries the read data of all four read ports out through one mouth, so it is one
# edge pitch wider than the other channels between macros
set pulse_list_middle_channel 66.9
# sram top edges 0.8 um above a multiple of 6.9 um routed cleanly, where other offsets overflowed at the pins
set sram_edge_pitch 6.9
set sram_edge_offset 0.8
set adc_pin_reach 300.0
set pin_layer_horizontal met3
set pin_layer_vertical met2
# pins other than the adc's from a table of a release's abstract, or empty for the pin placer
set pin_table ""
set tap_distance 14
set row_halo 2.0

# power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set strap_layer met4
# 1.6 um straps every 180 um, the feed pitch, hold the cells' placed estimate to 0.1% of the supply (0.8% at 720 um),
# which leaves room for the workload's power and the clock tree
set strap_width 1.6
set strap_pitch 180.0
# straps end this far from an sram's edge, inside the 2 um row halo, so that no rail loses its via
set strap_macro_gap 1.5

# chip feeds
# the chip's horizontal met5 straps, one of each supply every 180 um, land on the block's met4 pins
set feed_pitch 180.0
set feed_offset 45.0

# routing
# the grade set-up gives the clock trunk's layers and its wide rule (trunk_layers, trunk_ndr_name, trunk_ndr_width,
# trunk_ndr_spacing)
source $::env(SRP_GRADE_DIR)/trunk_rule.tcl
set signal_layers met1-met4
set clock_layers [lindex $trunk_layers 0]-[lindex $trunk_layers end]

# placement
# the matcher's logic packed at 0.55 left the clock trunk no room for its wide spacing there
set place_density 0.45
set place_seed 1

# timing corners
# each corner pairs its cell library with the kit's extraction rules for the matching wire corner
set timing_corners {slow fast}
set rc_rules {slow max fast min}

# wire estimates
# ohm and fF per um of wire and ohm per cut, fitted to the extraction of the routed block with those rules
set layer_rc {
  slow {met1 {1.663 0.219} met2 {1.664 0.170} met3 {0.232 0.170} met4 {0.232 0.153}}
  fast {met1 {0.936 0.172} met2 {0.936 0.135} met3 {0.127 0.141} met4 {0.127 0.130}}
}
set via_resistance {
  slow {mcon 9.14 via 4.22 via2 3.27 via3 0.39}
  fast {mcon 9.19 via 4.34 via2 3.31 via3 0.38}
}
# the trunk's wide wires, which the tree builder prices while it sizes the tree
set trunk_rc {
  slow {met3 {0.122 0.221} met4 {0.120 0.157}}
  fast {met3 {0.067 0.173} met4 {0.066 0.132}}
}

# clock tree
set clock_ports {clk_core clk_adc clk_apb}
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_root_inset 12.0
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*}
# the tree builder spends what -max_skew leaves on timing, and 0.5 ns gave 0.36 ns of tree skew and 0.52 ns routed
set clock_max_skew 0.2
set clock_max_slew 0.27
# the tree's own wires are sized for this slew, so that the trunk keeps the 0.35 ns limit once it takes the wide rule,
# and 0.18 ns rather than 0.22 ns leaves the extracted trunk nets further below it
set clock_wire_slew 0.18
# slew of a tree net in the placement estimate above which the tree stage mends a net that sizing cannot: the 0.35 ns
# limit less the 0.02 ns margin of the routed block, over the 1.39 by which the estimate read such nets low at worst
set clock_estimate_slew 0.24
# a net of the first tree buffer below a root above that slew gets a repeater halfway to its loads
set clock_repeat_below_root 0

# trunk cells
# a wide met4 wire keeps its spacing and half its width (0.9 um) from a strap, and the pin must lie within 2 um of
# where it comes down, so cells on trunk nets stay 2 um clear of every strap
set trunk_strap_clearance 2.0
# four sites on each side keep the wide wires of neighbouring tree cells and clock gates apart where they reach the pins
set trunk_cell_padding 4
# farthest search for free sites beside a strap, in sites along a row and in rows above and below
# the rows reach out of the 30 um channels between an sram and a core edge, which a pair of straps closes
set trunk_cell_search 120
set trunk_cell_row_search 100
# a leaf buffer further than this from one of its sinks is sized up; the tree builder's own leaves reach about 150 um,
# and a clkbuf_4 moved 250 um from its three registers gave them 153 ps of slew at the typical corner
set leaf_reach 180.0
# with 1, every legalization from the tree stage on is followed by the same moves out of the keep-outs
set trunk_keepouts_held 0

# timing repair
set setup_margin 0.0
# the hold margins cover the error of each stage's estimate against sign-off's extracted hold at ff, measured endpoint
# by endpoint on the release 1.0 layout (doc/implementation.rst, Hold margins)
set hold_margin 0.06
set global_route_hold_margin 0.06
# further options of the first design repair and of the tree builder
set repair_design_options {}
set clock_tree_options {}

# global route
# met3 keeps no reserve, because the via stacks of the met4 straps take its tracks at every rail of a strap column,
# and the read data leaves the pulse list's middle channel on it
set route_adjustments {met1 0.05 met2 0.2 met3 0 met4 0.1}
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# detailed route
set route_seed 1
set antenna_rounds 3
# a lower or narrower trunk wire counts as the way into a pin only within this distance of the pin, as in the trunk
# report
set trunk_access_reach 2.0
set trunk_repair_rounds 12

# fill
set fill_masters {
  sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}
# cells without function, left out of the netlists
set physical_masters {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_*}

# eco
# margins for the repair on extracted wires, where the estimate's error is gone
set eco_rounds 4
set eco_setup_margin 0.05
set eco_hold_margin 0.015
set eco_slew_margin 3
set eco_clock_slew_margin 0.02
# port registers of clk_core, whose clock must arrive near the mean of all its registers; sign-off allows 0.5 ns
set core_input_ports {sched_* scan_in*}
set core_output_ports {sched_* rpt_* scan_out*}
set port_register_window 0.3
# a clkbuf_4 ahead of a few registers adds about 0.25 ns at the slow corner
set port_delay_cell sky130_fd_sc_hd__clkbuf_4

# scan
set chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_adc clk_apb}

# ir estimate
set supply_voltage 1.8
set ir_drop_limit 0.03
set sram_power 0.005
set default_activity 0.1
