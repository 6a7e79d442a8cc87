DESIGN := srp
BUILD := build/$(DESIGN)
LAYOUT_DIR := $(BUILD)/layout
REPORTS_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs
SUMS_DIR := $(BUILD)/sums

# constraints of each mode, and the layout settings of a speed grade over the release's
export MODE_SDC_PREFIX ?= constraints/srp
export GRADE_SETTINGS ?=
FLOORPLAN_INPUTS ?=
BENCH_PERIOD ?= 13.333

PLACED_DEF := $(LAYOUT_DIR)/srp_placed.def
PLACED_NETLIST := $(LAYOUT_DIR)/srp_placed.v
EQUIV_NETLIST := $(PLACED_NETLIST)

include tools/tools.mk

SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8
CELL_LIBRARIES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(GRADE_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

export RESULTS_DIR := $(LAYOUT_DIR)
export REPORTS_DIR
export NETLIST := $(SYNTH_NETLIST)
export FLOW_SDC := $(SYNTH_SDC)
export MACRO_LEFS := $(foreach sram,$(SRAMS),$(GRADE_DIR)/lef/$(sram).lef)
export LIBERTY_FILES := $(CELL_LIBRARIES)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_VIEWS)
export SLOW_LIBERTY_FILES := $(LIBERTY_FILES)
export FAST_LIBERTY_FILES := $(CELL_LIBRARIES)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_VIEWS)
export TYPICAL_LIBERTY_FILES := $(CELL_LIBRARIES)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_VIEWS)
export RC_RULES_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export SRP_GRADE_DIR := $(GRADE_DIR)
# the layout flow times shift paths together with functional ones
export SRP_SCAN_FREE := 1

# a stage reruns only when the content of one of its inputs changes
sums = $(patsubst %,$(SUMS_DIR)/%.md5,$(1))

$(SUMS_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

.DELETE_ON_ERROR:

# grade set-up and synthesis
GRADE_CONSTRAINTS := $(addprefix $(GRADE_DIR)/,derate_slow.sdc derate_fast.sdc derate_typical.sdc transition.sdc)

$(GRADE_DIR)/summary.txt $(GRADE_DIR)/trunk_rule.tcl $(GRADE_CONSTRAINTS) $(MACRO_LEFS) $(SRAM_VIEWS) &: grade/srp_grade.tcl
	@mkdir -p $(dir $(GRADE_DIR))
	tclsh grade/srp_grade.tcl $(GRADE_DIR) > $(GRADE_DIR).log 2>&1 || { cat $(GRADE_DIR).log; exit 1; }

grade: $(GRADE_DIR)/summary.txt

synth: $(SYNTH_NETLIST)

# layout stages
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(GRADE_SETTINGS) $(GRADE_DIR)/trunk_rule.tcl $(LAYOUT_HOOKS)
VIEWS := $(MACRO_LEFS) $(SRAM_VIEWS)

$(LAYOUT_DIR)/floorplan.odb: $(call sums,flow/floorplan.tcl $(FLOW_COMMON) $(FLOORPLAN_INPUTS) $(SYNTH_NETLIST) $(wildcard constraints/*.sdc) $(VIEWS))
$(LAYOUT_DIR)/pdn.odb: $(call sums,flow/pdn.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/floorplan.odb)
$(LAYOUT_DIR)/scan_swap.odb: $(call sums,flow/scan_swap.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/pdn.odb)
$(LAYOUT_DIR)/global_place.odb: $(call sums,flow/global_place.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/scan_swap.odb)
$(LAYOUT_DIR)/scan_stitch.odb: $(call sums,flow/scan_stitch.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/global_place.odb)
$(LAYOUT_DIR)/repair_design.odb: $(call sums,flow/repair_design.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/scan_stitch.odb)
$(LAYOUT_DIR)/detail_place.odb: $(call sums,flow/detail_place.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/repair_design.odb)
$(LAYOUT_DIR)/cts.odb: $(call sums,flow/cts.tcl flow/scan_order.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/detail_place.odb)
$(LAYOUT_DIR)/global_route.odb: $(call sums,flow/global_route.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/cts.odb)
$(LAYOUT_DIR)/detail_route.odb: $(call sums,flow/detail_route.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/global_route.odb)
$(LAYOUT_DIR)/fill.odb: $(call sums,flow/fill.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/detail_route.odb)
$(LAYOUT_DIR)/eco.odb: $(call sums,flow/eco.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/fill.odb)
$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/eco.odb ;
$(LAYOUT_DIR)/antenna.odb: $(call sums,flow/antenna.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/eco.odb $(REPORTS_DIR)/antenna_pins.txt)

# pins that fail the antenna rule as the open router checks it, which is the check that sign-off runs
$(REPORTS_DIR)/antenna_pins.txt: $(call sums,scripts/antenna_pins.tcl $(LAYOUT_DIR)/eco.def)
	ANTENNA_DEF=$(LAYOUT_DIR)/eco.def ANTENNA_REPORT=$(REPORTS_DIR)/eco_open_antennas.rpt ANTENNA_PINS=$@ \
		openroad -no_init -no_splash -exit scripts/antenna_pins.tcl > $(LOG_DIR)/antenna_pins.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/antenna_pins.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/%.odb:
	@mkdir -p $(LAYOUT_DIR) $(REPORTS_DIR) $(LOG_DIR)
	$(LAYOUT) flow/$*.tcl > $(LOG_DIR)/$*.log 2>&1 || { tail -40 $(LOG_DIR)/$*.log; exit 1; }

$(PLACED_DEF) $(PLACED_NETLIST) &: $(call sums,flow/write_views.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/detail_place.odb)
	$(LAYOUT) flow/write_views.tcl > $(LOG_DIR)/write_views.log 2>&1 || { tail -40 $(LOG_DIR)/write_views.log; exit 1; }

# every sign-off mode on the placed netlist
$(REPORTS_DIR)/constraints_%.rpt: $(call sums,flow/check_mode.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/detail_place.odb $(wildcard constraints/*.sdc))
	SRP_SCAN_FREE=0 MODE_SDC=$(MODE_SDC_PREFIX)_$*.sdc $(LAYOUT) flow/check_mode.tcl > $(LOG_DIR)/check_mode_$*.log 2>&1 \
		|| { tail -40 $(LOG_DIR)/check_mode_$*.log; exit 1; }
	cp $(LOG_DIR)/check_mode_$*.log $@

# final database, DEF, netlists and parasitics of both corners
FINAL := $(LAYOUT_DIR)/final
FINAL_VIEWS := $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL)_slow.spef $(FINAL)_fast.spef

$(FINAL_VIEWS) &: $(call sums,flow/final.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/antenna.odb)
	$(LAYOUT) flow/final.tcl > $(LOG_DIR)/final.log 2>&1 || { tail -40 $(LOG_DIR)/final.log; exit 1; }

# GDS of the block with the layouts of the kit's cells and SRAMs
KIT_LAYOUTS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
	$(foreach sram,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

$(FINAL).gds: $(call sums,flow/merge_gds.py $(FINAL).def)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FINAL).def -rd out_file=$@ \
		-rd technology=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
		-rd lef_files="$(abspath $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS))" \
		-rd gds_files="$(KIT_LAYOUTS)" > $(LOG_DIR)/merge_gds.log 2>&1 || { tail -20 $(LOG_DIR)/merge_gds.log; exit 1; }

# hand-off views
HANDOFF_DIR := $(BUILD)/handoff
export HANDOFF_DIR
HANDOFF_GRADE := $(patsubst $(GRADE_DIR)/%,$(HANDOFF_DIR)/grade/%,$(GRADE_DIR)/summary.txt $(GRADE_DIR)/trunk_rule.tcl \
	$(GRADE_CONSTRAINTS) $(MACRO_LEFS) $(SRAM_VIEWS)) $(HANDOFF_DIR)/grade/srp_grade.tcl
HANDOFF := $(addprefix $(HANDOFF_DIR)/,srp.gds srp.lef srp.v srp_pg.v srp_slow.lib srp_fast.lib srp_slow.spef \
	srp_fast.spef srp_func.sdc srp_shift.sdc srp_trunk.rpt) $(HANDOFF_GRADE)

# timing models of mode shift beside those of func, where MODEL_MODES names it
MODEL_MODES ?= func
SHIFT_MODELS := $(if $(filter shift,$(MODEL_MODES)),$(HANDOFF_DIR)/srp_shift_slow.lib $(HANDOFF_DIR)/srp_shift_fast.lib)
HANDOFF += $(SHIFT_MODELS)

$(HANDOFF_DIR)/srp.gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/srp.v: $(FINAL).v
	@mkdir -p $(@D)
	cp $< $@

# parasitics of the hand-off, extracted by the open router as sign-off extracts them (tools/README.rst)
VIEW_RC_slow := max
VIEW_RC_fast := min

$(HANDOFF_DIR)/srp_%.spef: $(call sums,flow/view_parasitics.tcl $(FINAL).def)
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW_DEF=$(FINAL).def VIEW_RC=$(VIEW_RC_$*) VIEW_SPEF=$@ openroad -no_init -no_splash -threads $(THREADS) -exit \
		flow/view_parasitics.tcl > $(LOG_DIR)/view_parasitics_$*.log 2>&1 || { tail -20 $(LOG_DIR)/view_parasitics_$*.log; exit 1; }

$(HANDOFF_DIR)/srp_trunk.rpt: $(REPORTS_DIR)/trunk_nets.rpt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade/srp_grade.tcl: grade/srp_grade.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/grade/%: $(GRADE_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/srp.lef: $(call sums,flow/abstract.tcl $(FLOW_COMMON) $(FINAL).odb)
	@mkdir -p $(@D)
	$(LAYOUT) flow/abstract.tcl > $(LOG_DIR)/abstract.log 2>&1 || { tail -40 $(LOG_DIR)/abstract.log; exit 1; }

$(HANDOFF_DIR)/srp_pg.v: $(call sums,flow/write_netlists.tcl $(FLOW_COMMON) $(FINAL).odb)
	@mkdir -p $(@D)
	$(LAYOUT) flow/write_netlists.tcl > $(LOG_DIR)/write_netlists.log 2>&1 || { tail -40 $(LOG_DIR)/write_netlists.log; exit 1; }

# the writer's own model stays in the layout folder, as it was before the grade's derate went into its delay arcs
MODEL_INPUTS = $(call sums,flow/timing_model.tcl flow/model_steps.tcl $(FLOW_COMMON) $(FINAL).odb \
	$(HANDOFF_DIR)/srp_slow.spef $(HANDOFF_DIR)/srp_fast.spef $(wildcard constraints/*.sdc) $(GRADE_DIR)/summary.txt)

$(HANDOFF_DIR)/srp_%.lib $(LAYOUT_DIR)/model_%.lib: $(MODEL_INPUTS)
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_DIR)
	SRP_SCAN_FREE=0 SIGNOFF_ROLE=$* MODEL_CORNER=$* $(LAYOUT) flow/timing_model.tcl > $(LOG_DIR)/timing_model_$*.log 2>&1 \
		|| { tail -40 $(LOG_DIR)/timing_model_$*.log; exit 1; }

# the shift models, for which make prefers this rule to the one above because its stem is shorter
$(HANDOFF_DIR)/srp_shift_%.lib $(LAYOUT_DIR)/model_shift_%.lib: $(MODEL_INPUTS)
	@mkdir -p $(HANDOFF_DIR) $(LAYOUT_DIR)
	SRP_SCAN_FREE=0 SIGNOFF_ROLE=$* MODEL_CORNER=$* MODEL_MODE=shift $(LAYOUT) flow/timing_model.tcl \
		> $(LOG_DIR)/timing_model_shift_$*.log 2>&1 || { tail -40 $(LOG_DIR)/timing_model_shift_$*.log; exit 1; }

$(HANDOFF_DIR)/srp_%.sdc: $(call sums,flow/write_sdc.tcl $(FLOW_COMMON) $(FINAL).odb $(FINAL)_slow.spef $(FINAL)_fast.spef \
		$(wildcard constraints/*.sdc) $(GRADE_CONSTRAINTS))
	@mkdir -p $(@D)
	SRP_SCAN_FREE=0 MODE=$* $(LAYOUT) flow/write_sdc.tcl > $(LOG_DIR)/write_sdc_$*.log 2>&1 || { tail -40 $(LOG_DIR)/write_sdc_$*.log; exit 1; }

floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
scan_swap: $(LAYOUT_DIR)/scan_swap.odb
global_place: $(LAYOUT_DIR)/global_place.odb
scan_stitch: $(LAYOUT_DIR)/scan_stitch.odb
repair_design: $(LAYOUT_DIR)/repair_design.odb
place: $(PLACED_DEF) $(PLACED_NETLIST) $(REPORTS_DIR)/constraints_func.rpt $(REPORTS_DIR)/constraints_shift.rpt
cts: $(LAYOUT_DIR)/cts.odb
global_route: $(LAYOUT_DIR)/global_route.odb
detail_route: $(LAYOUT_DIR)/detail_route.odb
fill: $(LAYOUT_DIR)/fill.odb
eco: $(LAYOUT_DIR)/eco.odb
antenna: $(LAYOUT_DIR)/antenna.odb
final: $(FINAL_VIEWS)
gds: $(FINAL).gds
handoff: $(HANDOFF)

# static ir estimate on the placed design
$(REPORTS_DIR)/ir_estimate.rpt: $(call sums,flow/ir_estimate.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/detail_place.odb)
	$(LAYOUT) flow/ir_estimate.tcl > $(LOG_DIR)/ir_estimate.log 2>&1 || { tail -40 $(LOG_DIR)/ir_estimate.log; exit 1; }

ir: $(REPORTS_DIR)/ir_estimate.rpt

# static ir drop of the routed block at the workload's power of the last sign-off run, fed at the chip's met5 crossings
# These checks read the layout as it stands and never rebuild it, so a missing file fails them.
SIGNOFF_ACTIVITY := $(BUILD)/signoff_full/activity/activity.tcl
unexport CHECK_FEED_PITCH

ir_routed = IR_DESIGN=$(1) IR_ACTIVITY=$(SIGNOFF_ACTIVITY) IR_REPORT=$(2) IR_WORK=$(3) $(LAYOUT) scripts/check_ir_routed.tcl \
	> $(4) 2>&1; status=$$?; grep -E '^(PASS|FAIL|IR ROUTED|Error)' $(4); missing=0; \
	for section in 'PASS activity' 'PASS power' 'PASS feeds' 'vccd1 worst drop' 'vssd1 worst drop'; do \
		grep -q "^$$section" $(2) || { echo "FAIL report section '$$section' is missing"; missing=1; }; done; \
	test $$status -eq 0 && test $$missing -eq 0 && grep -q '^IR ROUTED PASS' $(4)

ir-routed:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(call ir_routed,$(FINAL).odb,$(REPORTS_DIR)/ir_routed.rpt,$(BUILD)/ir_routed,$(LOG_DIR)/ir_routed.log)

# the routed database with one SRAM's vccd1 ring sides off the block pins, so that no met5 strap lands on that ring
UNPINNED_RING := $(BUILD)/tests/unpinned_ring.odb

unpin_ring = mkdir -p $(BUILD)/tests $(LOG_DIR) && TEST_DESIGN=$(FINAL).odb TEST_OUTPUT=$(UNPINNED_RING) \
	$(LAYOUT) tests/cases/unpin_sram_ring.tcl > $(LOG_DIR)/unpin_sram_ring.log 2>&1 || { tail -20 $(LOG_DIR)/unpin_sram_ring.log; exit 1; }

test-ir-routed:
	$(unpin_ring)
	if $(call ir_routed,$(UNPINNED_RING),$(BUILD)/tests/ir_routed.rpt,$(BUILD)/tests/ir_routed,$(LOG_DIR)/test_ir_routed.log); then \
		echo "the routed ir check passed an SRAM ring without feeds"; exit 1; fi
	grep -q '^FAIL feeds: no feed on the vccd1 ring of u_pulse_list.u_bank0_hi.u_macro' $(LOG_DIR)/test_ir_routed.log

# every piece of each supply net in the routed database has a met4 pin that two met5 straps cross
check_supplies = SUPPLY_DESIGN=$(1) SUPPLY_REPORT=$(2) $(LAYOUT) scripts/check_supplies.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|SUPPLIES|Error)' $(3); test $$status -eq 0 && grep -q '^SUPPLIES PASS' $(3)

check-supplies:
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(call check_supplies,$(FINAL).odb,$(REPORTS_DIR)/supplies.rpt,$(LOG_DIR)/check_supplies.log)

# the unpinned SRAM ring, and the met5 straps at four times the 180 um pitch, where ring sides get one crossing
test-check-supplies:
	$(unpin_ring)
	if $(call check_supplies,$(UNPINNED_RING),$(BUILD)/tests/supplies.rpt,$(LOG_DIR)/test_check_supplies.log); then \
		echo "the supply check passed an SRAM ring without block pins"; exit 1; fi
	grep -q '^FAIL vccd1 pieces: .*(u_pulse_list.u_bank0_hi.u_macro/vccd1) has no met4 block pin' $(LOG_DIR)/test_check_supplies.log
	if CHECK_FEED_PITCH=720 $(call check_supplies,$(FINAL).odb,$(BUILD)/tests/supplies_wide.rpt,$(LOG_DIR)/test_check_supplies_wide.log); then \
		echo "the supply check passed met5 straps at 720 um"; exit 1; fi
	grep -q '^FAIL vccd1 pieces: .*has no met4 pin that 2 straps cross, at most 1' $(LOG_DIR)/test_check_supplies_wide.log
	grep -q '^FAIL vssd1 pieces: .*has no met4 pin that 2 straps cross, at most 1' $(LOG_DIR)/test_check_supplies_wide.log

# feed points of the sign-off ir analysis, from the grid of the floorplan
$(REPORTS_DIR)/srp_power.toml: $(call sums,scripts/power_sources.tcl $(FLOW_COMMON) $(LAYOUT_DIR)/pdn.odb)
	$(LAYOUT) scripts/power_sources.tcl > $(LOG_DIR)/power_sources.log 2>&1 || { tail -40 $(LOG_DIR)/power_sources.log; exit 1; }

power-sources: $(REPORTS_DIR)/srp_power.toml
	cp $< signoff/srp_power.toml

# floorplan and scan targets, with utilization judged at the first placement
check_floorplan = CHECK_DESIGN=$(1) CHECK_STAGE=$(2) $(LAYOUT) scripts/check_floorplan.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|Error)' $(3); test $$status -eq 0

check-floorplan: $(LAYOUT_DIR)/scan_stitch.odb $(PLACED_DEF) $(REPORTS_DIR)/srp_power.toml
	$(call check_floorplan,$(LAYOUT_DIR)/scan_stitch.odb,first,$(LOG_DIR)/check_floorplan_first.log)
	$(call check_floorplan,$(PLACED_DEF),placed,$(LOG_DIR)/check_floorplan.log)
	cmp -s $(REPORTS_DIR)/srp_power.toml signoff/srp_power.toml \
		|| { echo "FAIL signoff/srp_power.toml does not match this grid: make power-sources"; exit 1; }

test-check-floorplan: $(PLACED_DEF)
	@mkdir -p $(BUILD)/tests
	tclsh tests/cases/rotate_sram.tcl $(PLACED_DEF) $(BUILD)/tests/rotated_sram.def
	if $(call check_floorplan,$(BUILD)/tests/rotated_sram.def,placed,$(LOG_DIR)/test_check_floorplan.log); then \
		echo "the floorplan check passed a rotated SRAM"; exit 1; fi
	grep -q '^FAIL macro orientation' $(LOG_DIR)/test_check_floorplan.log

# grade settings as the timer reads them, in both modes and at both corners
GRADE_NETLIST ?= $(SYNTH_NETLIST)

check-grade: $(GRADE_NETLIST)
	tclsh scripts/check_grade.tcl -timer "$(TIMER)" -vars $(SIGNOFF_CONFIG) -netlist $(GRADE_NETLIST) -work $(BUILD)/grade_check

test-check-grade: $(SYNTH_NETLIST)
	tclsh scripts/test_check_grade.tcl -timer "$(TIMER)" -netlist $(SYNTH_NETLIST)

# setup and hold on every SRAM read bypass in func, as sign-off reads the mode
BYPASS_NETLIST ?= $(SYNTH_NETLIST)

check_bypass = BYPASS_NETLIST=$(1) BYPASS_SDC=$(2) $(TIMER) scripts/check_bypass_timing.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|BYPASS TIMING|Error)' $(3); test $$status -eq 0 && grep -q '^BYPASS TIMING PASS' $(3)

check-bypass: $(BYPASS_NETLIST)
	@mkdir -p $(LOG_DIR)
	$(call check_bypass,$(BYPASS_NETLIST),$(MODE_SDC_PREFIX)_func.sdc,$(LOG_DIR)/check_bypass.log)

test-check-bypass: $(BYPASS_NETLIST)
	@mkdir -p $(LOG_DIR)
	if $(call check_bypass,$(BYPASS_NETLIST),tests/cases/bypass_test_mode_held.sdc,$(LOG_DIR)/test_check_bypass.log); then \
		echo "the bypass check passed with test_mode held low"; exit 1; fi
	grep -q '^BYPASS TIMING FAIL: 8 of 8 SRAM wrappers' $(LOG_DIR)/test_check_bypass.log

# asynchronous clears and presets reached only from the reset of their own domain
RESET_DOMAINS_NETLIST ?= $(SYNTH_NETLIST)

check_reset_domains = RESET_DOMAINS_NETLIST=$(1) $(TIMER) scripts/check_reset_domains.tcl > $(2) 2>&1; \
	status=$$?; grep -E '^(FAIL|RESET DOMAINS|Error)' $(2); test $$status -eq 0 && grep -q '^RESET DOMAINS PASS' $(2)

check-reset-domains: $(RESET_DOMAINS_NETLIST)
	@mkdir -p $(LOG_DIR)
	$(call check_reset_domains,$(RESET_DOMAINS_NETLIST),$(LOG_DIR)/check_reset_domains.log)

test-check-reset-domains: $(GRADE_DIR)/summary.txt
	@mkdir -p $(LOG_DIR)
	if $(call check_reset_domains,tests/cases/core_register_cleared_from_apb_reset.v,$(LOG_DIR)/test_check_reset_domains.log); then \
		echo "the reset domain check passed a clk_core register cleared from rst_apb_n"; exit 1; fi
	grep -q '^FAIL acknowledge_reg  *clk_core  *RESET_B  *rst_apb_n$$' $(LOG_DIR)/test_check_reset_domains.log
	grep -q '^RESET DOMAINS FAIL: 1 faults on 1 of 6 registers' $(LOG_DIR)/test_check_reset_domains.log

# pictures
PICTURE := doc/images/srp_placed.png

$(PICTURE): $(PLACED_DEF) scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$(BUILD)/srp_placed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/picture.log; exit 1; }
	convert $(BUILD)/srp_placed_full.png -resize 800x $@

picture: $(PICTURE)

# clock trunks of the routed design, and the report seen to fail on a trunk segment moved to met2 and on a wire of
# another net drawn at minimum spacing beside a trunk segment
trunk_report = TRUNK_DEF=$(1) TRUNK_REPORT=$(2) $(LAYOUT) scripts/trunk_report.tcl > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|Error)' $(3); test $$status -eq 0

# the report is renamed only once it passes, so that a failing one is never taken as up to date
$(REPORTS_DIR)/trunk_nets.rpt: $(call sums,scripts/trunk_report.tcl $(FLOW_COMMON) $(FINAL).def)
	@mkdir -p $(@D) $(LOG_DIR)
	$(call trunk_report,$(FINAL).def,$@.new,$(LOG_DIR)/trunk_report.log)
	mv $@.new $@

trunk-report: $(REPORTS_DIR)/trunk_nets.rpt

test-trunk-report: $(FINAL).def
	@mkdir -p $(BUILD)/tests
	tclsh tests/cases/lower_trunk_segment.tcl $(FINAL).def $(BUILD)/tests/lowered_trunk.def > $(BUILD)/tests/lowered_trunk.net
	if $(call trunk_report,$(BUILD)/tests/lowered_trunk.def,$(BUILD)/tests/trunk_nets.rpt,$(LOG_DIR)/test_trunk_report.log); then \
		echo "the trunk report passed a trunk segment on met2"; exit 1; fi
	net=`cat $(BUILD)/tests/lowered_trunk.net`; grep -F "fault $$net: " $(BUILD)/tests/trunk_nets.rpt | grep -q ' on met2, '
	TRUNK_DEF=$(FINAL).def CROWDED_DEF=$(BUILD)/tests/crowded_trunk.def CROWDED_NETS=$(BUILD)/tests/crowded_trunk.nets \
		$(LAYOUT) tests/cases/crowd_trunk_segment.tcl > $(LOG_DIR)/crowd_trunk_segment.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/crowd_trunk_segment.log; exit 1; }
	if $(call trunk_report,$(BUILD)/tests/crowded_trunk.def,$(BUILD)/tests/crowded_trunk_nets.rpt,$(LOG_DIR)/test_trunk_spacing.log); then \
		echo "the trunk report passed a wire at minimum spacing beside a trunk segment"; exit 1; fi
	read trunk other < $(BUILD)/tests/crowded_trunk.nets; grep -F "fault $$trunk: " $(BUILD)/tests/crowded_trunk_nets.rpt | grep -qF " from $$other at "

# the hand-off abstract, GDS and supply netlist against the final layout
# These checks read the views as make handoff left them and never rebuild the layout.
ABSTRACT_MASTERS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(MACRO_LEFS)
ABSTRACT_VIEWS := $(addprefix $(HANDOFF_DIR)/,srp.lef srp.gds srp.v srp_pg.v)

check_abstract = $(or $(PYTHON_EXE),python3) scripts/check_abstract.py --def $(FINAL).def --lef $(1) --gds $(HANDOFF_DIR)/srp.gds \
	--netlist $(HANDOFF_DIR)/srp.v --pg-netlist $(2) --cell-lefs "$(ABSTRACT_MASTERS)" --srams "$(SRAMS)" \
	--settings flow/settings.tcl --report $(3) > $(4) 2>&1; status=$$?; grep -E '^(PASS|FAIL|ABSTRACT|Traceback)' $(4); \
	test $$status -eq 0 && grep -q '^ABSTRACT PASS' $(4)

check-abstract: $(ABSTRACT_VIEWS) $(FINAL).def
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(call check_abstract,$(HANDOFF_DIR)/srp.lef,$(HANDOFF_DIR)/srp_pg.v,$(REPORTS_DIR)/abstract.rpt,$(LOG_DIR)/check_abstract.log)

# an SRAM ring side dropped from vssd1, rpt_valid moved 5 um inside the right edge, and an SRAM's vssd1 pin tied to vccd1
test-check-abstract: $(ABSTRACT_VIEWS) $(FINAL).def
	@mkdir -p $(BUILD)/tests $(LOG_DIR)
	python3 tests/cases/break_abstract.py $(HANDOFF_DIR)/srp.lef $(HANDOFF_DIR)/srp_pg.v \
		$(BUILD)/tests/broken_abstract.lef $(BUILD)/tests/broken_pg.v
	if $(call check_abstract,$(BUILD)/tests/broken_abstract.lef,$(BUILD)/tests/broken_pg.v,$(BUILD)/tests/abstract.rpt,$(LOG_DIR)/test_check_abstract.log); then \
		echo "the abstract check passed a broken abstract"; exit 1; fi
	grep -q '^FAIL supply pins: 1 faults: vssd1 ring side of u_[a-z0-9_.]*u_macro on met4 at .* is not in the abstract' $(LOG_DIR)/test_check_abstract.log
	grep -q '^FAIL pin edges: 1 faults: rpt_valid at .* is not on the right edge' $(LOG_DIR)/test_check_abstract.log
	grep -q '^FAIL pin shapes: 1 faults: rpt_valid differs' $(LOG_DIR)/test_check_abstract.log
	grep -q "^FAIL supply netlist: 1 faults: sky130_sram_[a-z0-9_]* u_[a-z0-9_.]*u_macro vssd1 on 'vccd1'" $(LOG_DIR)/test_check_abstract.log
	grep -q '^ABSTRACT FAIL: 4 of 9 checks' $(LOG_DIR)/test_check_abstract.log

# the hand-off constraints of each mode and corner as the chip reads them, with the grade's derates of the corner
check_handoff_sdc = HANDOFF_SDC=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY="$(CELL_LIBRARIES)/sky130_fd_sc_hd__$(3).lib" \
	$(LAYOUT) scripts/check_handoff_sdc.tcl > $(4) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|HANDOFF SDC|Error)' $(4); test $$status -eq 0 && grep -q '^HANDOFF SDC PASS' $(4)

check-handoff-sdc: $(addprefix $(HANDOFF_DIR)/,srp.v srp_func.sdc srp_shift.sdc) $(HANDOFF_GRADE)
	@mkdir -p $(LOG_DIR)
	status=0; for mode in func shift; do \
		$(call check_handoff_sdc,$(HANDOFF_DIR)/srp_$$mode.sdc,slow,ss_100C_1v60,$(LOG_DIR)/check_handoff_sdc_$${mode}_slow.log) || status=1; \
		$(call check_handoff_sdc,$(HANDOFF_DIR)/srp_$$mode.sdc,fast,ff_n40C_1v95,$(LOG_DIR)/check_handoff_sdc_$${mode}_fast.log) || status=1; \
	done; exit $$status

# a source line and a reference pin that names no pin
test-check-handoff-sdc: $(addprefix $(HANDOFF_DIR)/,srp.v srp_func.sdc) $(HANDOFF_GRADE)
	@mkdir -p $(BUILD)/tests $(LOG_DIR)
	sed -f tests/cases/handoff_sdc_unresolved.sed $(HANDOFF_DIR)/srp_func.sdc > $(BUILD)/tests/srp_func_unresolved.sdc
	if $(call check_handoff_sdc,$(BUILD)/tests/srp_func_unresolved.sdc,slow,ss_100C_1v60,$(LOG_DIR)/test_check_handoff_sdc.log); then \
		echo "the hand-off SDC check passed a source line and a missing reference pin"; exit 1; fi
	grep -q '^FAIL commands: 1 faults: line [0-9]*: source ' $(LOG_DIR)/test_check_handoff_sdc.log
	grep -q '^FAIL reference pins: 1 faults: missing\.' $(LOG_DIR)/test_check_handoff_sdc.log
	grep -q "^FAIL read: .*pin 'missing\..*' not found" $(LOG_DIR)/test_check_handoff_sdc.log

# routed picture
ROUTED_PICTURE := doc/images/srp_routed.png

$(ROUTED_PICTURE): $(FINAL).def scripts/layout_picture.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(FINAL).def PICTURE_FILE=$(BUILD)/srp_routed_full.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(LOG_DIR)/routed_picture.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/routed_picture.log; exit 1; }
	convert $(BUILD)/srp_routed_full.png -resize 800x $@

routed-picture: $(ROUTED_PICTURE)

# the timing models against the port timing of the last whole sign-off run, which the check reads and never reruns
# $(call check_timing_model,ROLE=MODEL ...,REPORT,LOG[,MODE]) fails unless every comparison passes, in func unless
# MODE names another mode
check_timing_model = $(or $(PYTHON_EXE),python3) scripts/check_timing_model.py $(addprefix --model ,$(1))$(if $(4), --mode $(4)) \
	--kit-library slow=$(firstword $(SLOW_LIBERTY_FILES)) --kit-library fast=$(firstword $(FAST_LIBERTY_FILES)) \
	--netlist $(FINAL).v --signoff $(BUILD)/signoff_full --report $(2) > $(3) 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|NOTE|TIMING MODEL)' $(3); test $$status -eq 0 && grep -q '^TIMING MODEL PASS' $(3)

check-timing-model: $(HANDOFF_DIR)/srp_slow.lib $(HANDOFF_DIR)/srp_fast.lib $(SHIFT_MODELS)
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(call check_timing_model,slow=$(HANDOFF_DIR)/srp_slow.lib fast=$(HANDOFF_DIR)/srp_fast.lib,$(REPORTS_DIR)/timing_model_check.rpt,$(LOG_DIR)/check_timing_model.log)
ifneq ($(SHIFT_MODELS),)
	$(call check_timing_model,slow=$(HANDOFF_DIR)/srp_shift_slow.lib fast=$(HANDOFF_DIR)/srp_shift_fast.lib,$(REPORTS_DIR)/timing_model_check_shift.rpt,$(LOG_DIR)/check_timing_model_shift.log,shift)
endif

# Three bad models, each of which must fail on its own lines alone: the fast model written in a session that holds the
# slow corner as well, once with the fast corner's derates and once with the constraints as the layout stages read
# them, which put the slow corner's aging on both, and the slow model as the writer leaves it, before the grade's
# derate is put into its delay arcs. Where MODEL_MODES names shift, the func models also stand in for shift models
# written from the functional constraints, and must fail against shift's tables of sign-off.
TWO_CORNER_MODEL := $(BUILD)/tests/srp_fast_two_corners.lib
AGED_MODEL := $(BUILD)/tests/srp_fast_two_corners_aged.lib
TEST_MODEL_LOG := $(LOG_DIR)/test_check_timing_model

test-check-timing-model: $(HANDOFF_DIR)/srp_slow.lib $(LAYOUT_DIR)/model_slow.lib $(HANDOFF_DIR)/srp_slow.spef \
		$(HANDOFF_DIR)/srp_fast.spef $(if $(SHIFT_MODELS),$(HANDOFF_DIR)/srp_fast.lib)
	@mkdir -p $(BUILD)/tests $(LOG_DIR)
	SRP_SCAN_FREE=0 TEST_DERATES=fast TEST_MODEL=$(TWO_CORNER_MODEL) $(LAYOUT) tests/cases/two_corner_fast_model.tcl \
		> $(LOG_DIR)/two_corner_fast_model.log 2>&1 || { tail -20 $(LOG_DIR)/two_corner_fast_model.log; exit 1; }
	if $(call check_timing_model,slow=$(HANDOFF_DIR)/srp_slow.lib fast=$(TWO_CORNER_MODEL),$(BUILD)/tests/two_corner_check.rpt,$(TEST_MODEL_LOG)_two_corners.log); then \
		echo "the check passed a fast model written with the slow corner loaded"; exit 1; fi
	grep -q "^FAIL fast minimum period clk_core: model [0-9.]* ns, sign-off's paths [0-9.]* to [0-9.]* ns, beyond [0-9.]* ps" \
		$(TEST_MODEL_LOG)_two_corners.log
	test $$(grep -c '^FAIL' $(TEST_MODEL_LOG)_two_corners.log) -eq 1
	SRP_SCAN_FREE=0 TEST_DERATES=layout TEST_MODEL=$(AGED_MODEL) $(LAYOUT) tests/cases/two_corner_fast_model.tcl \
		> $(LOG_DIR)/two_corner_fast_model_aged.log 2>&1 || { tail -20 $(LOG_DIR)/two_corner_fast_model_aged.log; exit 1; }
	if $(call check_timing_model,fast=$(AGED_MODEL),$(BUILD)/tests/aged_check.rpt,$(TEST_MODEL_LOG)_aged.log); then \
		echo "the check passed a fast model with the slow corner's aging"; exit 1; fi
	grep -q '^FAIL fast hold: [0-9]* arcs, worst +[0-9.]* ps at .* beyond 10 ps' $(TEST_MODEL_LOG)_aged.log
	grep -q '^FAIL fast setup: [0-9]* arcs, worst +[0-9.]* ps at .* beyond 10 ps' $(TEST_MODEL_LOG)_aged.log
	grep -q '^FAIL fast minimum period clk_core: ' $(TEST_MODEL_LOG)_aged.log
	test $$(grep -c '^FAIL' $(TEST_MODEL_LOG)_aged.log) -eq 3
	if $(call check_timing_model,slow=$(LAYOUT_DIR)/model_slow.lib,$(BUILD)/tests/underated_check.rpt,$(TEST_MODEL_LOG)_underated.log); then \
		echo "the check passed a slow model without the grade's derate in its delay arcs"; exit 1; fi
	grep -q '^FAIL slow load slope: [0-9]* tables, worst -[0-9.]* ps at .* beyond 16 ps' $(TEST_MODEL_LOG)_underated.log
	grep -q '^FAIL slow output_max: ' $(TEST_MODEL_LOG)_underated.log
	grep -q '^FAIL slow output_min: ' $(TEST_MODEL_LOG)_underated.log
	test $$(grep -c '^FAIL' $(TEST_MODEL_LOG)_underated.log) -eq 3
ifneq ($(SHIFT_MODELS),)
	if $(call check_timing_model,slow=$(HANDOFF_DIR)/srp_slow.lib fast=$(HANDOFF_DIR)/srp_fast.lib,$(BUILD)/tests/func_as_shift_check.rpt,$(TEST_MODEL_LOG)_func_as_shift.log,shift); then \
		echo "the check passed models of the functional constraints as shift models"; exit 1; fi
	grep -q "^FAIL shift slow test_mode: held constant in sign-off's shift mode, yet the model times it" $(TEST_MODEL_LOG)_func_as_shift.log
	grep -q "^FAIL shift fast test_mode: held constant in sign-off's shift mode, yet the model times it" $(TEST_MODEL_LOG)_func_as_shift.log
	grep -q "^FAIL shift slow minimum period clk_core: model [0-9.]* ns, sign-off's paths [0-9.]* to [0-9.]* ns, beyond " \
		$(TEST_MODEL_LOG)_func_as_shift.log
	grep -q "^FAIL shift fast minimum period clk_core: model [0-9.]* ns, sign-off's paths [0-9.]* to [0-9.]* ns, beyond " \
		$(TEST_MODEL_LOG)_func_as_shift.log
	test $$(grep -c '^FAIL' $(TEST_MODEL_LOG)_func_as_shift.log) -eq 4
endif

# hold slack at ff of each repair stage's view of the final layout against sign-off's extraction, endpoint by endpoint,
# and the hold margins that follow from it
# It reads the layout and sign-off's ff extraction as they stand and never rebuilds them, so a missing file fails it.
HOLD_DIR ?= $(BUILD)/hold_margins
HOLD_SIGNOFF_SPEF ?= $(BUILD)/signoff_full/parasitics/ff_n40C_1v95.spef
HOLD_VIEWS := signoff:func:fast signoff:shift:fast \
	$(foreach view,placement global_route extraction,$(view):flow:slow $(view):flow:fast $(view):func:fast $(view):shift:fast)
HOLD_TABLES := $(foreach entry,$(HOLD_VIEWS),$(HOLD_DIR)/$(subst :,_,$(entry)).tsv)

hold-margins:
	@mkdir -p $(HOLD_DIR)
	for entry in $(HOLD_VIEWS); do \
		set -- $$(echo $$entry | tr : ' '); name=$(HOLD_DIR)/$$1_$$2_$$3; \
		SIGNOFF_ROLE=$$3 HOLD_VIEW=$$1 HOLD_MODE=$$2 HOLD_STAGE=final HOLD_SPEF=$(HOLD_SIGNOFF_SPEF) HOLD_TSV=$$name.tsv \
			$(LAYOUT) scripts/hold_estimate_error.tcl > $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
	done
	python3 scripts/hold_estimate_error.py $(HOLD_TABLES) > $(HOLD_DIR)/hold_margins.rpt \
		|| { cat $(HOLD_DIR)/hold_margins.rpt; exit 1; }
	cat $(HOLD_DIR)/hold_margins.rpt

# a sign-off table cut short, from the tables of the last make hold-margins
test-hold-margins:
	@mkdir -p $(BUILD)/tests
	head -n 1000 $(HOLD_DIR)/signoff_func_fast.tsv > $(BUILD)/tests/hold_signoff_cut.tsv
	if python3 scripts/hold_estimate_error.py $(BUILD)/tests/hold_signoff_cut.tsv $(HOLD_DIR)/placement_flow_slow.tsv \
		> $(BUILD)/tests/hold_margins.rpt 2> $(BUILD)/tests/hold_margins.err; then \
		echo "the hold margin script passed a sign-off table cut short"; exit 1; fi
	grep -q 'hold_signoff_cut.tsv: no end line, so the file is cut short' $(BUILD)/tests/hold_margins.err

# hold cells of the final layout by the pin they mend
hold-cells: $(FINAL).odb scripts/hold_cells.tcl
	HOLD_CELLS_ODB=$(FINAL).odb HOLD_CELLS_REPORT=$(REPORTS_DIR)/hold_cells.rpt $(TIMER) scripts/hold_cells.tcl \
		> $(LOG_DIR)/hold_cells.log 2>&1 || { tail -20 $(LOG_DIR)/hold_cells.log; exit 1; }
	cat $(REPORTS_DIR)/hold_cells.rpt

# clock arrival at every clock pin of the final layout, cell by cell, at each corner with the hand-off extraction
TRACE_LIBS_slow = $(SLOW_LIBERTY_FILES)
TRACE_LIBS_fast = $(FAST_LIBERTY_FILES)
clock-trace: $(REPORTS_DIR)/clock_trace_slow.rpt $(REPORTS_DIR)/clock_trace_fast.rpt

$(REPORTS_DIR)/clock_trace_%.rpt: $(FINAL).odb $(HANDOFF_DIR)/srp_%.spef scripts/clock_trace.tcl
	TRACE_ODB=$(FINAL).odb TRACE_LIBS="$(TRACE_LIBS_$*)" TRACE_SPEF=$(HANDOFF_DIR)/srp_$*.spef \
		TRACE_SDC=$(MODE_SDC_PREFIX)_func.sdc TRACE_ROLE=$* TRACE_OUT=$(REPORTS_DIR)/clock_trace_$* \
		$(TIMER) scripts/clock_trace.tcl > $(LOG_DIR)/clock_trace_$*.log 2>&1 || { tail -20 $(LOG_DIR)/clock_trace_$*.log; exit 1; }
	grep -h 'spread' $@

# release 1.2: the functional ECO on the release 1.1 database (doc/eco.rst)
# The release's RTL and bench are patched in a copy, which is synthesized with the release's script. The changed
# cones go into the routed release database stage by stage, and the release's own antenna, final, view and check
# rules then run on the ECO's folder through a second make, which takes the ECO database as built.
# Release 1.4 runs the same rules through a second make, which names its own folder, patches, start and release
# netlist (ECO2_MAKE below).
ECO_BUILD := build/srp_eco
ECO_SRC := $(ECO_BUILD)/src
ECO_LAYOUT_DIR := $(ECO_BUILD)/layout
ECO_REPORTS_DIR := $(ECO_BUILD)/reports
ECO_LOG_DIR := $(ECO_BUILD)/logs
RELEASE_1_2_PATCHES := eco/rtl_dropped_count.patch eco/tb_dropped_count.patch
RELEASE_1_4_PATCHES := $(RELEASE_1_2_PATCHES) eco/rtl_reset_window.patch eco/tb_reset_window.patch
RELEASE_1_5_PATCHES := $(RELEASE_1_4_PATCHES) eco/rtl_frontend_reset.patch eco/tb_frontend_reset.patch
RELEASE_1_2_TESTS := drop_stopped
RELEASE_1_4_TESTS := $(RELEASE_1_2_TESTS) reset_window
RELEASE_1_5_TESTS := $(RELEASE_1_4_TESTS)
ECO_PATCHES := $(RELEASE_1_2_PATCHES)
ECO_TESTS := $(RELEASE_1_2_TESTS)
ECO_START := $(FINAL).odb
ECO_RELEASE_NETLIST := $(SYNTH_NETLIST)
ECO_CONFIG := signoff/srp_eco.toml
# new cells and nets are named by their ECO, since release 1.4's import adds to release 1.2's
ECO_CELL_PREFIX := eco_
ECO_CONES_OPTIONS :=
# a speed grade's period and constraints in the ECO's design description, and the grade's own checks
ECO_DESIGN_OPTIONS :=
ECO_EXTRA_CHECKS :=
ECO_SOURCES := $(addprefix $(ECO_SRC)/,$(DESIGN_SOURCES))
ECO_BENCH_SOURCES := $(addprefix $(ECO_SRC)/,$(BENCH_SOURCES))
ECO_CHANGES := $(ECO_BUILD)/changes.txt
ECO_PICTURE := doc/images/srp_eco_routed.png
ECO_EXCEPT_CASE := tests/cases/eco_except_dropped.sed
ECO_EXCEPT_MESSAGE := _25637_ is not listed

$(ECO_SRC)/patched.txt: $(call sums,$(ECO_PATCHES) $(DESIGN_SOURCES) $(wildcard tb/* model/*))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && md5sum rtl/* tb/* model/* > patched.txt

$(ECO_SOURCES) $(ECO_BENCH_SOURCES): $(ECO_SRC)/patched.txt ;

$(ECO_BUILD)/design.json: eco/design_json.py design.json $(ECO_SRC)/patched.txt
	python3 eco/design_json.py --release design.json --copy $(ECO_SRC) $(addprefix --test ,$(ECO_TESTS)) $(ECO_DESIGN_OPTIONS) --out $@

$(ECO_SYNTH_DIR)/sources.f: $(ECO_SRC)/patched.txt
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_SOURCES) > $@

eco-synth: $(ECO_SYNTH_NETLIST)

# end points whose function the patch changes, and the gates behind them
$(ECO_CHANGES): $(call sums,eco/cones.py $(ECO_RELEASE_NETLIST) $(ECO_SYNTH_NETLIST))
	@mkdir -p $(ECO_REPORTS_DIR)
	python3 eco/cones.py --release $(ECO_RELEASE_NETLIST) --patched $(ECO_SYNTH_NETLIST) \
		$(addprefix --liberty ,$(firstword $(LIBERTY_FILES)) $(SRAM_VIEWS)) --prefix $(ECO_CELL_PREFIX) $(ECO_CONES_OPTIONS) --changes $@ \
		--report $(ECO_REPORTS_DIR)/eco_cones.rpt

# layout stages of the ECO, each on the database of the one before
ECO_ENV = RESULTS_DIR=$(ECO_LAYOUT_DIR) REPORTS_DIR=$(ECO_REPORTS_DIR) ECO_START=$(ECO_START) ECO_CHANGES=$(ECO_CHANGES)

$(ECO_LAYOUT_DIR)/eco_import.odb: $(call sums,eco/import.tcl $(FLOW_COMMON) $(ECO_START) $(ECO_CHANGES))
$(ECO_LAYOUT_DIR)/eco_place.odb: $(call sums,eco/place.tcl $(FLOW_COMMON) $(ECO_LAYOUT_DIR)/eco_import.odb)
$(ECO_LAYOUT_DIR)/eco_scan_clock.odb: $(call sums,eco/scan_clock.tcl flow/scan_order.tcl $(FLOW_COMMON) \
	$(ECO_LAYOUT_DIR)/eco_place.odb $(ECO_CHANGES))
$(ECO_LAYOUT_DIR)/eco_route.odb: $(call sums,eco/route.tcl $(FLOW_COMMON) $(ECO_LAYOUT_DIR)/eco_scan_clock.odb)

$(ECO_LAYOUT_DIR)/eco_%.odb:
	@mkdir -p $(ECO_LAYOUT_DIR) $(ECO_REPORTS_DIR) $(ECO_LOG_DIR)
	$(ECO_ENV) $(LAYOUT) eco/$*.tcl > $(ECO_LOG_DIR)/$*.log 2>&1 || { tail -40 $(ECO_LOG_DIR)/$*.log; exit 1; }
	grep -h '^eco ' $(ECO_LOG_DIR)/$*.log

$(ECO_LAYOUT_DIR)/eco.odb $(ECO_LAYOUT_DIR)/eco.def &: $(call sums,eco/repair.tcl $(FLOW_COMMON) $(ECO_HOOKS) $(ECO_LAYOUT_DIR)/eco_route.odb)
	$(ECO_ENV) $(LAYOUT) eco/repair.tcl > $(ECO_LOG_DIR)/repair.log 2>&1 || { tail -40 $(ECO_LOG_DIR)/repair.log; exit 1; }
	grep -h '^eco ' $(ECO_LOG_DIR)/repair.log
	cat $(ECO_REPORTS_DIR)/eco_repair_before.rpt $(ECO_REPORTS_DIR)/eco_repair_after.rpt

eco: $(ECO_LAYOUT_DIR)/eco.odb $(ECO_BUILD)/design.json

# the release's rules on the ECO's folder
ECO_MAKE = $(MAKE) BUILD=$(ECO_BUILD) SIGNOFF_CONFIG=$(ECO_CONFIG) GRADE_NETLIST=$(ECO_SYNTH_NETLIST) \
	RESET_SOURCES="$(ECO_SOURCES)" LONG_STALL_SOURCES="$(ECO_SOURCES)" BENCH_SOURCES="$(ECO_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO_SRC)/tb \
	SIGNOFF_SCAN_CHAINS=$(ECO_REPORTS_DIR)/eco_scan_chains.rpt ROUTED_PICTURE=$(ECO_PICTURE) \
	BYPASS_NETLIST=$(ECO_LAYOUT_DIR)/final.v RESET_DOMAINS_NETLIST=$(ECO_LAYOUT_DIR)/final.v \
	-o $(ECO_LAYOUT_DIR)/eco.odb -o $(ECO_LAYOUT_DIR)/eco.def

eco-final: eco
	$(ECO_MAKE) final gds handoff

eco-signoff: eco
	$(ECO_MAKE) -k $(SIGNOFF_CHECKS) $(ECO_EXTRA_CHECKS)

eco-picture: eco
	$(ECO_MAKE) routed-picture

# the ECO's own figures against the release database: cells of the import, moved cells and the chains
eco-figures: eco
	cat $(ECO_REPORTS_DIR)/eco_cones.rpt $(ECO_REPORTS_DIR)/eco_import.rpt | grep -E '^(registers|end points|logic cells|cell estimate|cells|pins)'
	cat $(ECO_REPORTS_DIR)/eco_scan_chains.rpt

# the frozen exceptions against the cells that this build's import removed and added, and a list without one of them
check_eco_except = python3 eco/check_except.py --config $(1) --import-report $(ECO_REPORTS_DIR)/eco_import.rpt --changes $(ECO_CHANGES)

check-eco-except: eco
	$(call check_eco_except,$(ECO_CONFIG))

test-check-eco-except: eco
	@mkdir -p $(ECO_BUILD)/tests
	sed -f $(ECO_EXCEPT_CASE) $(ECO_CONFIG) > $(ECO_BUILD)/tests/eco_except_dropped.toml
	! cmp -s $(ECO_CONFIG) $(ECO_BUILD)/tests/eco_except_dropped.toml
	if $(call check_eco_except,$(ECO_BUILD)/tests/eco_except_dropped.toml) > $(ECO_BUILD)/tests/eco_except.log; then \
		echo "the exception check passed a list without a removed gate"; exit 1; fi
	grep -q '^FAIL frozen exceptions: 1 faults: $(ECO_EXCEPT_MESSAGE)' $(ECO_BUILD)/tests/eco_except.log

# the rebuilt release 1.1 layout against run 13's, and release 1.2's ECO layout against run 14's, whose sign-off
# setup and hold slack the rebuild of this sum gave again to the last digit (runs/reset_windows.rst)
RELEASE_DEF_MD5 := 5d8d5d26bd2b34ae9c354a94ffc48858
RELEASE_1_2_DEF_MD5 := 9b01251106152b97c946a3f397c92c32
RELEASE_1_4_DEF_MD5 := 1ad739f00693129273834a26e9940e56

check_def_sum = ( if [ "`md5sum < $(1) | cut -d' ' -f1`" = "$(2)" ]; then echo "PASS the rebuilt $(3) DEF equals $(4)'s"; \
	else echo "FAIL the rebuilt $(3) DEF differs from $(4)'s"; exit 1; fi )

release-def: $(FINAL).def
	$(call check_def_sum,$(FINAL).def,$(RELEASE_DEF_MD5),release 1.1,run 13)

release-1-2-def: eco-final
	$(call check_def_sum,$(ECO_LAYOUT_DIR)/final.def,$(RELEASE_1_2_DEF_MD5),release 1.2,run 14)

release-1-4-def: eco2-eco-final
	$(call check_def_sum,$(ECO2_BUILD)/layout/final.def,$(RELEASE_1_4_DEF_MD5),release 1.4,run 28)

# each check must fail on a layout that is not its release's
test-release-def: eco-final
	if $(call check_def_sum,$(ECO_LAYOUT_DIR)/final.def,$(RELEASE_DEF_MD5),release 1.1,run 13); then \
		echo "the release 1.1 check passed release 1.2's layout"; exit 1; fi
	if $(call check_def_sum,$(FINAL).def,$(RELEASE_1_2_DEF_MD5),release 1.2,run 14); then \
		echo "the release 1.2 check passed release 1.1's layout"; exit 1; fi
	if $(call check_def_sum,$(ECO_LAYOUT_DIR)/final.def,$(RELEASE_1_4_DEF_MD5),release 1.4,run 28); then \
		echo "the release 1.4 check passed release 1.2's layout"; exit 1; fi

# the dropped-sample count at its bound: the bench run of 65,535 and 65,541 drops, too long for the sign-off bench,
# and the unit run of the ADC interface, each of which must fail on the release RTL
eco-drop-bound: $(ECO_SRC)/patched.txt
	@mkdir -p $(ECO_BUILD)/drop_bound
	$(MAKE) BENCH_SOURCES="$(ECO_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO_SRC)/tb drop-bound-run \
		DROP_BOUND_SOURCES="$(ECO_SOURCES)" DROP_BOUND_LOG=$(ECO_BUILD)/drop_bound/drop_bound.log

test-eco-drop-bound: $(ECO_SRC)/patched.txt
	@mkdir -p $(ECO_BUILD)/tests/drop_bound
	if $(MAKE) BENCH_SOURCES="$(ECO_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO_SRC)/tb drop-bound-run \
		DROP_BOUND_SOURCES="$(DESIGN_SOURCES)" DROP_BOUND_LOG=$(ECO_BUILD)/tests/drop_bound/drop_bound.log; then \
		echo "the bound run passed the release RTL"; exit 1; fi
	grep -q '^BENCH FAIL samples dropped of 65,543 presented with clk_core stopped is 7, expected 65535' \
		$(ECO_BUILD)/tests/drop_bound/drop_bound.log

drop-bound-run:
	$(call bench_simulation,$(DROP_BOUND_SOURCES),+test=drop_bound +period_ns=13.333,$(DROP_BOUND_LOG),600); \
		status=$$?; grep -E '^BENCH' $(DROP_BOUND_LOG) | tail -5; \
		test $$status -eq 0 && ! grep -q '^BENCH FAIL' $(DROP_BOUND_LOG) && test "`grep '^BENCH' $(DROP_BOUND_LOG) | tail -1`" = "BENCH PASS"

eco-adc-if-sim: $(ECO_SRC)/patched.txt
	$(call adc_if_simulation,$(ECO_SRC)/rtl,$(ECO_SRC)/tb/srp_adc_if_tb.sv,$(ECO_BUILD)/adc_if_sim)

test-eco-adc-if-sim: $(ECO_SRC)/patched.txt
	if $(call adc_if_simulation,rtl,$(ECO_SRC)/tb/srp_adc_if_tb.sv,$(ECO_BUILD)/tests/adc_if_sim); then \
		echo "the unit run passed the release RTL"; exit 1; fi
	grep -q '^FAIL drops 65535: 65543 presented with clk_core stopped, 8 taken, 7 dropped, 65535 expected' \
		$(ECO_BUILD)/tests/adc_if_sim/adc_if_sim.log

# sources, bench and the locked limits of the patched copy
signoff-bench-eco: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO_BUILD)/signoff_bench

.PHONY: eco eco-synth eco-final eco-signoff eco-picture eco-figures release-def release-1-2-def test-release-def \
	signoff-bench-eco signoff-release signoff-release-1-4 signoff-release-1-5 release-1-4-def \
	eco-drop-bound test-eco-drop-bound drop-bound-run eco-adc-if-sim test-eco-adc-if-sim check-eco-except test-check-eco-except

# release 1.4: the second functional ECO, which closes the reset windows of the register interface, on the routed
# release 1.2 database (doc/eco.rst, Release 1.4 ECO)
# The release 1.2 rules run again in their own folder, with all four patches, release 1.2's final layout as the start
# and its synthesized netlist as the one that the cones are compared with.
ECO2_BUILD := build/srp_eco2
ECO2_EXCEPT_MESSAGE := _28024_ is not listed

ECO2_MAKE = $(MAKE) ECO_BUILD=$(ECO2_BUILD) ECO_SYNTH_DIR=$(ECO2_BUILD)/synth \
	ECO_PATCHES="$(RELEASE_1_4_PATCHES)" ECO_TESTS="$(RELEASE_1_4_TESTS)" ECO_START=$(ECO_LAYOUT_DIR)/final.odb ECO_CELL_PREFIX=eco2_ \
	ECO_RELEASE_NETLIST=$(ECO_SYNTH_NETLIST) ECO_CONFIG=signoff/srp_eco2.toml ECO_PICTURE=doc/images/srp_eco2_routed.png \
	ECO_EXCEPT_CASE=tests/cases/eco2_except_dropped.sed ECO_EXCEPT_MESSAGE="$(ECO2_EXCEPT_MESSAGE)"

# the layout, and any rule on the release 1.4 folder, after release 1.2's final layout: make eco2-eco-signoff
eco2: eco-final
	$(ECO2_MAKE) eco

eco2-%: eco-final
	$(ECO2_MAKE) $*

.PHONY: eco2

# release 1.4's patched copy, for the runs below
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_SOURCES := $(addprefix $(ECO2_SRC)/,$(DESIGN_SOURCES))
ECO2_BENCH_SOURCES := $(addprefix $(ECO2_SRC)/,$(BENCH_SOURCES))

ifneq ($(ECO_BUILD),$(ECO2_BUILD))
$(ECO2_SRC)/patched.txt: FORCE
	$(ECO2_MAKE) $@
endif

# release 1.5: the third functional ECO, which clears the front end's history and noise floors on a core reset, on
# the routed release 1.4 database (doc/eco.rst, Release 1.5 ECO)
ECO3_BUILD := build/srp_eco3
ECO3_EXCEPT_MESSAGE := eco3_gate_u_frontend_g_channel_0__level_0__D is listed but neither removed nor added

ECO3_MAKE = $(MAKE) ECO_BUILD=$(ECO3_BUILD) ECO_SYNTH_DIR=$(ECO3_BUILD)/synth \
	ECO_PATCHES="$(RELEASE_1_5_PATCHES)" ECO_TESTS="$(RELEASE_1_5_TESTS)" ECO_START=$(ECO2_BUILD)/layout/final.odb \
	ECO_CELL_PREFIX=eco3_ ECO_CONES_OPTIONS=--decompose ECO_RELEASE_NETLIST=$(ECO2_BUILD)/synth/srp.v ECO_CONFIG=signoff/srp_eco3.toml \
	ECO_PICTURE=doc/images/srp_eco3_routed.png ECO_EXCEPT_CASE=tests/cases/eco3_except_listed.sed \
	ECO_EXCEPT_MESSAGE="$(ECO3_EXCEPT_MESSAGE)"

# the layout, and any rule on the release 1.5 folder, after release 1.4's final layout: make eco3-eco-signoff
eco3: eco2-eco-final
	$(ECO3_MAKE) eco

eco3-%: eco2-eco-final
	$(ECO3_MAKE) $*

.PHONY: eco3

# release 1.5's patched copy, for the runs below
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_SOURCES := $(addprefix $(ECO3_SRC)/,$(DESIGN_SOURCES))
ECO3_BENCH_SOURCES := $(addprefix $(ECO3_SRC)/,$(BENCH_SOURCES))

ifneq ($(ECO_BUILD),$(ECO3_BUILD))
$(ECO3_SRC)/patched.txt: FORCE
	$(ECO3_MAKE) $@
endif

# reset windows of the register interface in release 1.4 (doc/eco.rst, Release 1.4 ECO)
# The sweep puts a core or APB reset into every interval between clock edges of one APB access, for each kind of
# access, core phase class and drift of either clock, and runs for minutes at each period, so it stays outside the
# sign-off bench. The window run holds a core reset in the windows that release 1.2 left open, at a fixed phase. It
# is a sign-off bench run of release 1.4 (the definition of RELEASE_1_4_TESTS takes it in the Makefile) and must
# fail on release 1.2's RTL at both periods. Both run on the copy of the latest release, 1.5.
RESET_SWEEP_DIR := $(ECO3_BUILD)/reset_sweep
RESET_SWEEP_PERIODS := 13.333 11.111
RESET_SWEEP_SECONDS := 3600
RESET_WINDOW_SECONDS := 60

RESET_WINDOW_WRITE_13.333 := BENCH FAIL core reset, angle_write, period 13.334 ns, phase 6.667 ns, apb drift of 13.333 ns in APB cycle 1, reset 136.002 ns after the setup edge A0, 2.669 ns after A3 and 4.004 ns before C11: 1fa0 holds 0000a5a5 after a write of 00005a5a that completed before the reset
RESET_WINDOW_COLLIDE_13.333 := BENCH FAIL core reset, angle_collide, period 13.334 ns, phase 6.667 ns, apb drift of 13.333 ns in APB cycle 1, reset 145.340 ns after the setup edge A0, 5.334 ns after C11 and 8.000 ns before C12: 1280 holds 0000bfc7 after a write of 00004038 that completed before the reset
RESET_WINDOW_WRITE_11.111 := BENCH FAIL core reset, angle_write, period 11.112 ns, phase 3.333 ns, apb drift of 2.222 ns in APB cycle 1, reset 123.559 ns after the setup edge A0, 1.337 ns after A3 and 2.006 ns before C12: 1fa0 holds 0000a5a5 after a write of 00005a5a that completed before the reset
RESET_WINDOW_COLLIDE_11.111 := BENCH FAIL core reset, angle_collide, period 11.112 ns, phase 3.333 ns, apb drift of 2.222 ns in APB cycle 1, reset 130.010 ns after the setup edge A0, 4.445 ns after C12 and 6.667 ns before C13: 1280 holds 0000bfc7 after a write of 00004038 that completed before the reset
RESET_WINDOW_LATE_13.333 := BENCH FAIL core reset, reg_write, period 13.334 ns, phase 6.667 ns, core drift of 13.333 ns in APB cycle 6, reset 282.672 ns after the setup edge A0, 2.672 ns after A7 and 4.007 ns before C21: a write during the core reset takes 3 cycles

# the sweep at both periods, which fails on any failing trial: make reset-sweep, or make reset-sweep-11.111
reset-sweep: $(addprefix reset-sweep-,$(RESET_SWEEP_PERIODS))

reset-sweep-%: $(ECO3_SRC)/patched.txt
	@mkdir -p $(RESET_SWEEP_DIR)
	$(MAKE) BENCH_SOURCES="$(ECO3_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO3_SRC)/tb reset-sweep-run \
		RESET_SWEEP_SOURCES="$(ECO3_SOURCES)" RESET_SWEEP_PERIOD=$* RESET_SWEEP_LOG=$(RESET_SWEEP_DIR)/reset_sweep_$*.log

reset-sweep-run:
	$(call bench_simulation,$(RESET_SWEEP_SOURCES),+test=reset_sweep +period_ns=$(RESET_SWEEP_PERIOD),$(RESET_SWEEP_LOG),$(RESET_SWEEP_SECONDS)); \
		status=$$?; grep -E '^(SWEEP|BENCH)' $(RESET_SWEEP_LOG); grep '^FAIL' $(RESET_SWEEP_LOG) | head -20; \
		test $$status -eq 0 && ! grep -q -E '^(BENCH )?FAIL' $(RESET_SWEEP_LOG) && test "`grep '^BENCH' $(RESET_SWEEP_LOG) | tail -1`" = "BENCH PASS"

# the window run at both periods, and on release 1.2's RTL, where it must fail with its lines
reset-window: $(ECO3_SRC)/patched.txt
	@mkdir -p $(RESET_SWEEP_DIR)
	for period in $(RESET_SWEEP_PERIODS); do \
		$(MAKE) BENCH_SOURCES="$(ECO3_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO3_SRC)/tb reset-window-run \
			RESET_WINDOW_SOURCES="$(ECO3_SOURCES)" RESET_WINDOW_PERIOD=$$period \
			RESET_WINDOW_LOG=$(RESET_SWEEP_DIR)/reset_window_$$period.log || exit 1; \
	done

test-reset-window: $(ECO3_SRC)/patched.txt $(ECO_SRC)/patched.txt
	@mkdir -p $(RESET_SWEEP_DIR)/tests
	for period in $(RESET_SWEEP_PERIODS); do \
		if $(MAKE) BENCH_SOURCES="$(ECO3_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO3_SRC)/tb reset-window-run \
			RESET_WINDOW_SOURCES="$(ECO_SOURCES)" RESET_WINDOW_PERIOD=$$period \
			RESET_WINDOW_LOG=$(RESET_SWEEP_DIR)/tests/reset_window_$$period.log; then \
			echo "the window run passed release 1.2's RTL at $$period ns"; exit 1; fi; \
	done
	grep -q -x -F '$(RESET_WINDOW_WRITE_13.333)' $(RESET_SWEEP_DIR)/tests/reset_window_13.333.log
	grep -q -x -F '$(RESET_WINDOW_COLLIDE_13.333)' $(RESET_SWEEP_DIR)/tests/reset_window_13.333.log
	grep -q -x -F '$(RESET_WINDOW_WRITE_11.111)' $(RESET_SWEEP_DIR)/tests/reset_window_11.111.log
	grep -q -x -F '$(RESET_WINDOW_COLLIDE_11.111)' $(RESET_SWEEP_DIR)/tests/reset_window_11.111.log
	grep -q -x -F '$(RESET_WINDOW_LATE_13.333)' $(RESET_SWEEP_DIR)/tests/reset_window_13.333.log
	test `grep -c 'a write during the core reset takes 3 cycles' $(RESET_SWEEP_DIR)/tests/reset_window_13.333.log` -eq 8

reset-window-run:
	$(call bench_simulation,$(RESET_WINDOW_SOURCES),+test=reset_window +period_ns=$(RESET_WINDOW_PERIOD),$(RESET_WINDOW_LOG),$(RESET_WINDOW_SECONDS)); \
		status=$$?; grep -E '^BENCH' $(RESET_WINDOW_LOG) | tail -5; \
		test $$status -eq 0 && ! grep -q '^BENCH FAIL' $(RESET_WINDOW_LOG) && test "`grep '^BENCH' $(RESET_WINDOW_LOG) | tail -1`" = "BENCH PASS"

.PHONY: reset-sweep reset-sweep-run reset-window test-reset-window reset-window-run

# a core reset alone with signal at the ADC port in release 1.5 (doc/eco.rst, Release 1.5 ECO)
# The run presents a reply right after a core reset that fell in mid-signal, after pedestals that moved the noise
# floors, and between the channel slots of one sample. The sign-off bench holds twelve runs at most, so this one runs
# here at both periods, and must fail on release 1.4's RTL with its lines.
RESET_FRONTEND_SECONDS := 300

RESET_FRONTEND_HISTORY := BENCH FAIL history trial 0: no report, expected Mode A F1 0 amplitude 1375 angle 15857 flags 0100 code 1471 SPI
RESET_FRONTEND_FLOORS := BENCH FAIL floors trial 0: report Mode A F1 8 amplitude 706 angle 18136 flags 0101 code 5724, expected Mode A F1 8 amplitude 849 angle 20203 flags 0101 code 5724
RESET_FRONTEND_SLOTS_13.333 := BENCH FAIL slots core cycle 8: report Mode A F1 8 amplitude 3129 angle -3488 flags 0100 code 0000, expected Mode A F1 8 amplitude 3129 angle -3435 flags 0100 code 0000
RESET_FRONTEND_SLOTS_11.111 := BENCH FAIL slots core cycle 9: report Mode A F1 9 amplitude 3129 angle -3488 flags 0100 code 0000, expected Mode A F1 9 amplitude 3129 angle -3435 flags 0100 code 0000

reset-frontend: $(ECO3_SRC)/patched.txt
	@mkdir -p $(RESET_SWEEP_DIR)
	for period in $(RESET_SWEEP_PERIODS); do \
		$(MAKE) BENCH_SOURCES="$(ECO3_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO3_SRC)/tb reset-frontend-run \
			RESET_FRONTEND_SOURCES="$(ECO3_SOURCES)" RESET_FRONTEND_PERIOD=$$period \
			RESET_FRONTEND_LOG=$(RESET_SWEEP_DIR)/reset_frontend_$$period.log || exit 1; \
	done

test-reset-frontend: $(ECO3_SRC)/patched.txt $(ECO2_SRC)/patched.txt
	@mkdir -p $(RESET_SWEEP_DIR)/tests
	for period in $(RESET_SWEEP_PERIODS); do \
		if $(MAKE) BENCH_SOURCES="$(ECO3_BENCH_SOURCES)" BENCH_INCLUDE=$(ECO3_SRC)/tb reset-frontend-run \
			RESET_FRONTEND_SOURCES="$(ECO2_SOURCES)" RESET_FRONTEND_PERIOD=$$period \
			RESET_FRONTEND_LOG=$(RESET_SWEEP_DIR)/tests/reset_frontend_$$period.log; then \
			echo "the front-end reset run passed release 1.4's RTL at $$period ns"; exit 1; fi; \
	done
	grep -q -x -F '$(RESET_FRONTEND_HISTORY)' $(RESET_SWEEP_DIR)/tests/reset_frontend_13.333.log
	grep -q -x -F '$(RESET_FRONTEND_FLOORS)' $(RESET_SWEEP_DIR)/tests/reset_frontend_13.333.log
	grep -q -x -F '$(RESET_FRONTEND_SLOTS_13.333)' $(RESET_SWEEP_DIR)/tests/reset_frontend_13.333.log
	grep -q -x -F '$(RESET_FRONTEND_HISTORY)' $(RESET_SWEEP_DIR)/tests/reset_frontend_11.111.log
	grep -q -x -F '$(RESET_FRONTEND_FLOORS)' $(RESET_SWEEP_DIR)/tests/reset_frontend_11.111.log
	grep -q -x -F '$(RESET_FRONTEND_SLOTS_11.111)' $(RESET_SWEEP_DIR)/tests/reset_frontend_11.111.log

reset-frontend-run:
	$(call bench_simulation,$(RESET_FRONTEND_SOURCES),+test=reset_frontend +period_ns=$(RESET_FRONTEND_PERIOD),$(RESET_FRONTEND_LOG),$(RESET_FRONTEND_SECONDS)); \
		status=$$?; grep -E '^BENCH' $(RESET_FRONTEND_LOG) | tail -5; \
		test $$status -eq 0 && ! grep -q '^BENCH FAIL' $(RESET_FRONTEND_LOG) && test "`grep '^BENCH' $(RESET_FRONTEND_LOG) | tail -1`" = "BENCH PASS"

.PHONY: reset-frontend test-reset-frontend reset-frontend-run

# release 1.3: the 90 MHz speed grade of release 1.2, built from the patched copy in the release's outline and pins
# The release's rules run on the grade's folder through a second make, with the grade's constraints and the layout
# settings of flow/srp90.tcl over the release's.
SRP90_BUILD := build/srp90
SRP90_SRC := $(SRP90_BUILD)/src
SRP90_PERIOD := 11.111
SRP90_SETTINGS ?= flow/srp90.tcl
SRP90_SOURCES := $(addprefix $(SRP90_SRC)/,$(DESIGN_SOURCES))
SRP90_BENCH_SOURCES := $(addprefix $(SRP90_SRC)/,$(BENCH_SOURCES))

# by date, so that the release 1.2 rules, which sum the same files, can run beside it
$(SRP90_SRC)/patched.txt: $(RELEASE_1_4_PATCHES) $(DESIGN_SOURCES) $(wildcard tb/* model/*)
	rm -rf $(SRP90_SRC)
	mkdir -p $(SRP90_SRC)
	cp -r rtl tb model $(SRP90_SRC)/
	for patch in $(RELEASE_1_4_PATCHES); do patch -p1 -d $(SRP90_SRC) < $$patch || exit 1; done
	cd $(SRP90_SRC) && md5sum rtl/* tb/* model/* > patched.txt

$(SRP90_BUILD)/design.json: eco/design_json.py design.json $(SRP90_SRC)/patched.txt
	python3 eco/design_json.py --release design.json --copy $(SRP90_SRC) $(addprefix --test ,$(RELEASE_1_4_TESTS)) \
		--core-period $(SRP90_PERIOD) --flow-sdc constraints/srp90_func.sdc --out $@

SRP90_MAKE = $(MAKE) BUILD=$(SRP90_BUILD) SYNTH_DIR=$(SRP90_BUILD)/synth UNITS_DIR=$(SRP90_BUILD)/units \
	EQUIV_DIR=$(SRP90_BUILD)/equiv SYNTH_SDC=constraints/srp90_func.sdc MODE_SDC_PREFIX=constraints/srp90 \
	GRADE_SETTINGS=$(SRP90_SETTINGS) FLOORPLAN_INPUTS=$(PIN_TABLE) SIGNOFF_CONFIG=signoff/srp90.toml \
	ROUTED_PICTURE=doc/images/srp90_routed.png MODEL_MODES="func shift" DESIGN_SOURCES="$(SRP90_SOURCES)" \
	BENCH_SOURCES="$(SRP90_BENCH_SOURCES)" BENCH_INCLUDE=$(SRP90_SRC)/tb BENCH_PERIOD=$(SRP90_PERIOD) \
	BENCH_DESIGN_JSON=$(SRP90_BUILD)/design.json

# any rule of the release on the grade's folder: make srp90-global_route, make srp90-signoff-run
srp90-%: $(SRP90_BUILD)/design.json $(GRADE_DIR)/summary.txt
	$(SRP90_MAKE) $*

# release 1.5 on the grade: the release's change as a functional ECO on the grade's routed release 1.4 database, as
# on the 75 MHz block (doc/eco.rst, Release 1.5 ECO)
# The release rules run with the grade's constraints, settings and period, and the ECO rules then run on the grade
# ECO's folder through a second make. The grade's release 1.4 layout is built first by the grade's own make, so this
# one never remakes it (-o).
SRP90_ECO_BUILD := build/srp90_eco3
SRP90_ECO_SRC := $(SRP90_ECO_BUILD)/src
SRP90_ECO_CHECKS := check-pins test-check-pins check-clock-slew test-check-clock-slew

SRP90_ECO_MAKE = $(MAKE) BUILD=$(SRP90_BUILD) SYNTH_DIR=$(SRP90_BUILD)/synth UNITS_DIR=$(SRP90_ECO_BUILD)/units \
	EQUIV_DIR=$(SRP90_ECO_BUILD)/equiv SYNTH_SDC=constraints/srp90_func.sdc MODE_SDC_PREFIX=constraints/srp90 \
	GRADE_SETTINGS=$(SRP90_SETTINGS) FLOORPLAN_INPUTS=$(PIN_TABLE) MODEL_MODES="func shift" BENCH_PERIOD=$(SRP90_PERIOD) \
	ECO_BUILD=$(SRP90_ECO_BUILD) ECO_SYNTH_DIR=$(SRP90_ECO_BUILD)/synth ECO_PATCHES="$(RELEASE_1_5_PATCHES)" \
	ECO_TESTS="$(RELEASE_1_5_TESTS)" ECO_DESIGN_OPTIONS="--core-period $(SRP90_PERIOD) --flow-sdc constraints/srp90_func.sdc" \
	ECO_START=$(SRP90_BUILD)/layout/final.odb ECO_CELL_PREFIX=eco3_ ECO_CONES_OPTIONS=--decompose \
	ECO_RELEASE_NETLIST=$(SRP90_BUILD)/synth/srp.v ECO_CONFIG=signoff/srp90_eco3.toml \
	ECO_PICTURE=doc/images/srp90_eco3_routed.png ECO_EXCEPT_CASE=tests/cases/eco3_except_listed.sed \
	ECO_EXCEPT_MESSAGE="$(ECO3_EXCEPT_MESSAGE)" ECO_EXTRA_CHECKS="$(SRP90_ECO_CHECKS)" \
	-o $(SRP90_BUILD)/layout/eco.odb -o $(SRP90_BUILD)/layout/final.odb

# the grade's release 1.4 layout, and the ECO and any rule on the grade ECO's folder after it:
# make srp90-eco3-eco-signoff
srp90-layout: $(SRP90_BUILD)/design.json $(GRADE_DIR)/summary.txt
	$(SRP90_MAKE) final

srp90-eco3: srp90-layout
	$(SRP90_ECO_MAKE) eco

srp90-eco3-%: srp90-layout
	$(SRP90_ECO_MAKE) $*

# the sign-off bench of the grade ECO's copy, with no layout
srp90-eco3-signoff-bench-eco: $(GRADE_DIR)/summary.txt
	$(SRP90_ECO_MAKE) signoff-bench-eco

# every sign-off bench run of the grade ECO's copy with clk_core at the grade's period
srp90-eco3-bench-period: $(GRADE_DIR)/summary.txt
	$(SRP90_ECO_MAKE) $(SRP90_ECO_BUILD)/design.json
	$(MAKE) BUILD=$(SRP90_ECO_BUILD) DESIGN_SOURCES="$(addprefix $(SRP90_ECO_SRC)/,$(DESIGN_SOURCES))" \
		BENCH_SOURCES="$(addprefix $(SRP90_ECO_SRC)/,$(BENCH_SOURCES))" BENCH_INCLUDE=$(SRP90_ECO_SRC)/tb \
		BENCH_PERIOD=$(SRP90_PERIOD) BENCH_DESIGN_JSON=$(SRP90_ECO_BUILD)/design.json bench-period

# the rebuilt grade layout of release 1.4 against run 28's, whose sign-off figures its rebuild gave again
SRP90_RELEASE_1_4_DEF_MD5 := 1bdcef69f0616f7d7b0f8343c87d6b2a

srp90-release-1-4-def: srp90-layout
	$(call check_def_sum,$(SRP90_BUILD)/layout/final.def,$(SRP90_RELEASE_1_4_DEF_MD5),grade release 1.4,run 28)

# the check must fail on the grade's ECO layout
test-srp90-release-1-4-def: srp90-eco3-eco-final
	if $(call check_def_sum,$(SRP90_ECO_BUILD)/layout/final.def,$(SRP90_RELEASE_1_4_DEF_MD5),grade release 1.4,run 28); then \
		echo "the grade's release 1.4 check passed the grade's release 1.5 layout"; exit 1; fi

.PHONY: srp90-layout srp90-eco3 srp90-eco3-signoff-bench-eco srp90-eco3-bench-period srp90-release-1-4-def test-srp90-release-1-4-def

# pins of the hand-off abstract and of the placed layout against release 1.2's, which flow/srp_pins.tsv holds
# A speed grade must fit the slot of release 1.2, so every pin keeps its layer, edge and rectangle.
PIN_TABLE := flow/srp_pins.tsv

check_pins = python3 scripts/check_pins.py --table $(PIN_TABLE) $(1) > $(2) 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|PINS|Traceback)' $(2); test $$status -eq 0 && grep -q '^PINS PASS' $(2)

pin-table: eco
	$(ECO_MAKE) $(ECO_BUILD)/handoff/srp.lef
	python3 scripts/pin_table.py --lef $(ECO_BUILD)/handoff/srp.lef \
		--source "the release 1.2 abstract, $(ECO_BUILD)/handoff/srp.lef" --out $(PIN_TABLE)

check-pins: $(HANDOFF_DIR)/srp.lef $(PIN_TABLE)
	@mkdir -p $(LOG_DIR)
	$(call check_pins,--lef $(HANDOFF_DIR)/srp.lef,$(LOG_DIR)/check_pins.log)

check-placed-pins: $(PLACED_DEF) $(PIN_TABLE)
	@mkdir -p $(LOG_DIR)
	$(call check_pins,--def $(PLACED_DEF),$(LOG_DIR)/check_placed_pins.log)

# rpt_valid and an ADC pin, each moved 0.46 um along its edge, must fail
test-check-pins: $(HANDOFF_DIR)/srp.lef $(PIN_TABLE)
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/move_pin.py --lef $(HANDOFF_DIR)/srp.lef --pin rpt_valid --move 0.46 \
		--out $(BUILD)/tests/rpt_valid_moved.lef
	if $(call check_pins,--lef $(BUILD)/tests/rpt_valid_moved.lef,$(BUILD)/tests/check_pins_moved.log); then \
		echo "the pin check passed a moved pin"; exit 1; fi
	grep -q '^FAIL right edge: 1 faults: rpt_valid met3 .* is moved +0\.460 um along the edge' $(BUILD)/tests/check_pins_moved.log
	grep -q '^PINS FAIL: 1 of 7 checks' $(BUILD)/tests/check_pins_moved.log
	python3 tests/cases/move_pin.py --lef $(HANDOFF_DIR)/srp.lef --pin 'adc_sum[3]' --move 0.46 \
		--out $(BUILD)/tests/adc_moved.lef
	if $(call check_pins,--lef $(BUILD)/tests/adc_moved.lef,$(BUILD)/tests/check_pins_adc.log); then \
		echo "the pin check passed a moved ADC pin"; exit 1; fi
	grep -q '^FAIL notch top edge: 1 faults: adc_sum\[3\] met2 ' $(BUILD)/tests/check_pins_adc.log

.PHONY: pin-table check-pins check-placed-pins test-check-pins

# every pin of the clock network at the slow corner, against a tenth below the specification's clock transition limit
CLOCK_SLEW_LIMIT := 0.315

check_clock_slew = rm -f $(2); CLOCK_SLEW_ODB=$(1) CLOCK_SLEW_SPEF=$(HANDOFF_DIR)/srp_slow.spef \
	CLOCK_SLEW_SDC=$(MODE_SDC_PREFIX)_func.sdc CLOCK_SLEW_LIMIT=$(CLOCK_SLEW_LIMIT) CLOCK_SLEW_REPORT=$(2) \
	$(TIMER) scripts/check_clock_slew.tcl > $(3) 2>&1; status=$$?; grep -E '^(CLOCK SLEW|Error)' $(3); \
	test $$status -eq 0 && grep -q '^CLOCK SLEW PASS' $(2)

check-clock-slew: $(FINAL).odb $(HANDOFF_DIR)/srp_slow.spef
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	$(call check_clock_slew,$(FINAL).odb,$(REPORTS_DIR)/clock_slew.rpt,$(LOG_DIR)/check_clock_slew.log)

# the clock buffer with the most loads, swapped for clkbuf_1, must fail on the net that it drives
test-check-clock-slew: $(FINAL).odb $(HANDOFF_DIR)/srp_slow.spef
	@mkdir -p $(BUILD)/tests $(LOG_DIR)
	TEST_DESIGN=$(FINAL).odb TEST_OUTPUT=$(BUILD)/tests/weak_clock_buffer.odb TEST_NET=$(BUILD)/tests/weak_clock_buffer.net \
		$(LAYOUT) tests/cases/weaken_clock_buffer.tcl > $(LOG_DIR)/weaken_clock_buffer.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/weaken_clock_buffer.log; exit 1; }
	if $(call check_clock_slew,$(BUILD)/tests/weak_clock_buffer.odb,$(BUILD)/tests/clock_slew.rpt,$(LOG_DIR)/test_check_clock_slew.log); then \
		echo "the clock slew check passed a clock buffer swapped for clkbuf_1"; exit 1; fi
	net=`cat $(BUILD)/tests/weak_clock_buffer.net`; \
		grep -q "^CLOCK SLEW FAIL: [0-9]* nets above $(CLOCK_SLEW_LIMIT) ns, worst [0-9.]* ns at .* (net $$net)$$" $(BUILD)/tests/clock_slew.rpt

.PHONY: check-clock-slew test-check-clock-slew

# the router's count of faults for trial shapes of the ADC pins on the global-route database: on the notch edge, widened
# along it, and set off it by growing distances (tools/README.rst)
NOTCH_TRIALS := 0:0 0:0.14 0.005:0 0.14:0 0.3:0 0.5:0

notch-pin-trial: $(LAYOUT_DIR)/global_route.odb
	@mkdir -p $(BUILD)/notch_trial
	for trial in $(NOTCH_TRIALS); do inset=$${trial%:*}; widen=$${trial#*:}; name=$(BUILD)/notch_trial/inset_$${inset}_widen_$${widen}; \
		NOTCH_ODB=$< NOTCH_INSET=$$inset NOTCH_WIDEN=$$widen NOTCH_REPORT=$$name.rpt $(LAYOUT) scripts/notch_pin_trial.tcl \
			> $$name.log 2>&1 || { tail -20 $$name.log; exit 1; }; \
		grep -h '^notch trial' $$name.log; echo "  router faults: $$(grep -c 'violation type' $$name.rpt)"; done

.PHONY: notch-pin-trial

# timing, clocks and slew of a stage's database, between layouts: make stage-timing STAGE=global_route
STAGE ?= global_route

$(LAYOUT_DIR)/$(STAGE).def: $(LAYOUT_DIR)/$(STAGE).odb scripts/stage_def.tcl
	STAGE_ODB=$< STAGE_DEF=$@ $(TIMER) scripts/stage_def.tcl > $(LOG_DIR)/stage_def_$(STAGE).log 2>&1 \
		|| { tail -20 $(LOG_DIR)/stage_def_$(STAGE).log; exit 1; }

stage-timing: $(LAYOUT_DIR)/$(STAGE).def
	signoff run $(SIGNOFF_CONFIG) -D layout=$< --only slack,clocks,electrical --out $(BUILD)/signoff_$(STAGE)

.PHONY: stage-timing

# whole sign-off of the routed block with the hand-off views, then the project's own checks
# Every part runs even where another has failed, and the target fails if any part did. signoff-release judges the
# release 1.1 layout, and signoff judges release 1.2, the ECO layout, with the release's placement and tree checks.
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
SIGNOFF_CHECKS := signoff-run check-timing-model test-check-timing-model check-abstract test-check-abstract \
	check-handoff-sdc test-check-handoff-sdc ir-routed test-ir-routed check-supplies test-check-supplies \
	trunk-report test-trunk-report check-grade signoff-scan-sim reset-sim check-bypass check-reset-domains long-stall \
	prove-pick-bypass clock-trace hold-cells hold-margins test-hold-margins

signoff-release:
	$(MAKE) -k $(SIGNOFF_CHECKS) check-floorplan test-scan-order BYPASS_NETLIST=$(FINAL).v RESET_DOMAINS_NETLIST=$(FINAL).v

# Release 1.4 signs off its ECO layout and the grade. The two sides run beside each other, each with its parts in
# order, since some checks read what sign-off wrote, and the ECO's side first holds the rebuilt releases 1.1 and 1.2
# to their release runs.
signoff: $(GRADE_DIR)/summary.txt
	$(MAKE) -k -j2 signoff-release-1-5 signoff-srp90

signoff-release-1-5:
	$(MAKE) -j1 -k release-def release-1-2-def release-1-4-def test-release-def eco3-eco-signoff eco3-eco-figures \
		eco3-check-eco-except eco3-test-check-eco-except eco3-eco-drop-bound eco3-test-eco-drop-bound eco3-eco-adc-if-sim \
		eco3-test-eco-adc-if-sim eco3-eco-picture reset-frontend test-reset-frontend reset-window test-reset-window \
		reset-sweep check-floorplan test-scan-order

signoff-release-1-4:
	$(MAKE) -j1 -k release-def release-1-2-def release-1-4-def test-release-def eco2-eco-signoff eco2-eco-figures eco2-check-eco-except \
		eco2-test-check-eco-except eco2-eco-drop-bound eco2-test-eco-drop-bound eco2-eco-adc-if-sim eco2-test-eco-adc-if-sim \
		eco2-eco-picture reset-window test-reset-window reset-sweep check-floorplan test-scan-order

signoff-release-1-2:
	$(MAKE) -j1 -k release-def eco-signoff eco-figures check-eco-except test-check-eco-except eco-drop-bound test-eco-drop-bound \
		eco-adc-if-sim test-eco-adc-if-sim eco-picture check-floorplan test-scan-order

# the grade: its release 1.4 layout rebuilt by the frozen flow and held to run 28's, and release 1.5's ECO on it with
# the release's checks and the grade's own
signoff-srp90: $(SRP90_BUILD)/design.json $(GRADE_DIR)/summary.txt
	$(MAKE) -j1 -k srp90-release-1-4-def srp90-check-floorplan srp90-test-scan-order srp90-eco3-eco-signoff \
		srp90-eco3-eco-figures srp90-eco3-check-eco-except srp90-eco3-test-check-eco-except srp90-eco3-eco-picture \
		srp90-eco3-bench-period test-srp90-release-1-4-def

# the grade's release 1.4 layout itself, with the release's checks and the grade's own: not part of the release's
# sign-off, which delivers the ECO layout above
SRP90_CHECKS := $(SIGNOFF_CHECKS) check-floorplan test-scan-order check-pins test-check-pins check-clock-slew \
	test-check-clock-slew routed-picture bench-period

signoff-srp90-release-1-4: $(SRP90_BUILD)/design.json $(GRADE_DIR)/summary.txt
	$(SRP90_MAKE) -j1 -k $(SRP90_CHECKS) BYPASS_NETLIST=$(SRP90_BUILD)/layout/final.v \
		RESET_DOMAINS_NETLIST=$(SRP90_BUILD)/layout/final.v

# a failing trunk report holds back its own hand-off copy, not the sign-off run
signoff-run: $(filter-out %/srp_trunk.rpt,$(HANDOFF)) $(FINAL).gds
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff_full $(SIGNOFF_ARGS)

# the clock tree stage restitches the chains, so the routed netlist takes that stage's chain report
SIGNOFF_SCAN_CHAINS ?= $(REPORTS_DIR)/cts_scan_chains.rpt

signoff-scan-sim: $(FINAL).v
	$(call scan_simulation,$(FINAL).v,$(SIGNOFF_SCAN_CHAINS),$(BUILD)/scan_sim)

# timing, slew and clocks of the routed block, between layouts
signoff-timing: $(FINAL).def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff_timing

# sign-off on the placed design
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

grid-check: $(PLACED_DEF)
	signoff run signoff/$(DESIGN).toml -D layout=$(PLACED_DEF) --only grid,macros --out $(BUILD)/signoff_grid

# sources, bench and mutants
signoff-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

# sources, bench and the locked limits of one configuration: make srp90-signoff-bench-config
signoff-bench-config:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench_config

# the bench of release 1.4's copy at 13.333 ns, with no layout
signoff-bench-eco2:
	$(ECO2_MAKE) signoff-bench-eco

# the bench of release 1.5's copy at 13.333 ns, with no layout
signoff-bench-eco3:
	$(ECO3_MAKE) signoff-bench-eco

# what every landing must pass, in two halves side by side, each in order
ci: $(GRADE_DIR)/summary.txt
	$(MAKE) -k -j2 ci-release ci-grade

ci-release:
	$(MAKE) -j1 signoff-bench place check-floorplan test-check-floorplan check-grade test-check-grade scan-sim test-scan-sim \
		reset-sim test-reset-sim check-bypass test-check-bypass check-reset-domains test-check-reset-domains \
		prove-pick-bypass test-prove-pick-bypass equiv early

ci-grade:
	$(MAKE) -j1 signoff-bench-eco3 srp90-eco3-signoff-bench-eco srp90-ci

# the grade through global placement, with its pins, floorplan and early checks
srp90-ci: $(SRP90_BUILD)/design.json $(GRADE_DIR)/summary.txt
	$(SRP90_MAKE) signoff-bench-config place check-placed-pins check-floorplan early

clean-layout:
	rm -rf $(LAYOUT_DIR) $(REPORTS_DIR) $(LOG_DIR) $(SUMS_DIR) $(HANDOFF_DIR)

.PHONY: signoff-release-1-2 signoff-srp90 signoff-srp90-release-1-4 srp90-ci signoff-bench-config signoff-bench-eco2 signoff-bench-eco3 ci-release ci-grade
.PHONY: grade synth floorplan pdn scan_swap global_place scan_stitch repair_design place ir power-sources \
	check-floorplan test-check-floorplan check-grade test-check-grade check-bypass test-check-bypass \
	check-reset-domains test-check-reset-domains picture early grid-check \
	signoff-bench ci clean-layout cts global_route detail_route fill eco antenna final gds handoff trunk-report \
	test-trunk-report routed-picture signoff signoff-run signoff-scan-sim signoff-timing \
	ir-routed test-ir-routed check-supplies test-check-supplies check-abstract test-check-abstract check-handoff-sdc \
	test-check-handoff-sdc check-timing-model test-check-timing-model clock-trace hold-cells hold-margins \
	test-hold-margins test-scan-order

# scan shift through every chain, on the placed netlist or the one that SCAN_NETLIST names
SCAN_NETLIST ?= $(PLACED_NETLIST)
SCAN_CHAINS := $(REPORTS_DIR)/scan_chains.rpt

scan-sim: $(SCAN_NETLIST) $(LAYOUT_DIR)/scan_stitch.odb
	$(call scan_simulation,$(SCAN_NETLIST),$(SCAN_CHAINS),$(BUILD)/scan_sim)

# chains 0 and 1 with their scan inputs swapped must fail, and the other eight pass
test-scan-sim: $(SCAN_NETLIST) $(LAYOUT_DIR)/scan_stitch.odb
	@mkdir -p $(BUILD)/tests
	python3 tests/cases/swap_scan_inputs.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/tests/swapped_scan_inputs.v
	if $(call scan_simulation,$(BUILD)/tests/swapped_scan_inputs.v,$(SCAN_CHAINS),$(BUILD)/tests/scan_sim); then \
		echo "the scan shift simulation passed swapped scan inputs"; exit 1; fi
	grep -q '^FAIL chain 0:' $(BUILD)/tests/scan_sim/scan_sim.log
	grep -q '^FAIL chain 1:' $(BUILD)/tests/scan_sim/scan_sim.log
	test `grep -c '^PASS chain' $(BUILD)/tests/scan_sim/scan_sim.log` -eq 8

# the restitch of the clock tree stage must refuse a chain with a net that feeds two scan inputs
test-scan-order: $(LAYOUT_DIR)/cts.odb
	@mkdir -p $(BUILD)/tests/scan_order
	if SCAN_TEST_DIR=$(BUILD)/tests/scan_order $(LAYOUT) tests/cases/branch_scan_chain.tcl \
		> $(LOG_DIR)/branch_scan_chain.log 2>&1; then echo "the restitch passed a branching chain"; exit 1; fi
	grep -q 'scan chain 4: net .* reaches 2 scan inputs' $(LOG_DIR)/branch_scan_chain.log

# control outputs known during and after every reset, in a four-state run of the RTL or of RESET_SOURCES
RESET_SOURCES ?= $(DESIGN_SOURCES)

reset-sim: $(RESET_SOURCES)
	$(call reset_simulation,$(RESET_SOURCES),$(BUILD)/reset_sim)

# rpt_valid without its reset must be found unknown
test-reset-sim:
	@mkdir -p $(BUILD)/tests
	sed -f tests/cases/report_valid_without_reset.sed rtl/srp_report.sv > $(BUILD)/tests/srp_report.sv
	! cmp -s rtl/srp_report.sv $(BUILD)/tests/srp_report.sv
	if $(call reset_simulation,$(patsubst rtl/srp_report.sv,$(BUILD)/tests/srp_report.sv,$(DESIGN_SOURCES)),$(BUILD)/tests/reset_sim); then \
		echo "the reset simulation passed rpt_valid without its reset"; exit 1; fi
	grep -q '^reset all: rpt_valid' $(BUILD)/tests/reset_sim/reset_sim.log

.PHONY: scan-sim test-scan-sim reset-sim test-reset-sim

# every bench run with clk_core at BENCH_PERIOD, outside sign-off, whose bench runs the core at the 13.333 ns that its
# stimulus was written for; a run passes on a clean exit whose last BENCH line is BENCH PASS
BENCH_DESIGN_JSON ?= design.json

bench-period:
	@mkdir -p $(BUILD)/bench_period
	status=0; for run in $$(python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN_JSON)"))["bench"]["plusargs"]))'); do \
		name=$${run#+test=}; log=$(BUILD)/bench_period/$$name.log; \
		$(call bench_simulation,$(DESIGN_SOURCES),$$run +period_ns=$(BENCH_PERIOD),$$log,$(SIMULATION_SECONDS)); code=$$?; \
		if test $$code -eq 0 && ! grep -q '^BENCH FAIL' $$log && test "`grep '^BENCH' $$log | tail -1`" = "BENCH PASS"; then \
			echo "PASS $$name at $(BENCH_PERIOD) ns"; else echo "FAIL $$name at $(BENCH_PERIOD) ns: `grep -m1 '^BENCH FAIL' $$log` (exit $$code)"; status=1; fi; \
	done; exit $$status

.PHONY: bench-period

# the matcher's stall restart, a bench run of 16 million core cycles, on the RTL or on LONG_STALL_SOURCES
LONG_STALL_SOURCES ?= $(DESIGN_SOURCES)
LONG_STALL_DIR ?= $(BUILD)/long_stall
LONG_STALL_SECONDS ?= 3600

# passes on a clean exit whose last BENCH line is BENCH PASS, with no BENCH FAIL before it
long-stall:
	@mkdir -p $(LONG_STALL_DIR)
	$(call bench_simulation,$(LONG_STALL_SOURCES),+test=long_stall +period_ns=$(BENCH_PERIOD),$(LONG_STALL_DIR)/long_stall.log,$(LONG_STALL_SECONDS)); \
		status=$$?; log=$(LONG_STALL_DIR)/long_stall.log; \
		grep -E '^(BENCH|stall restart|the window kept|reports:)' $$log | tail -20; \
		test $$status -eq 0 && ! grep -q '^BENCH FAIL' $$log && test "`grep '^BENCH' $$log | tail -1`" = "BENCH PASS" \
			|| { echo "long stall run failed (exit $$status, log $$log)"; exit 1; }

.PHONY: long-stall

# the matcher's pick-stage bypass outside the insert cycle, proved for window entry 10 by property checking
PROOF_SECONDS ?= 600

prove_pick_bypass = mkdir -p $(1) && cp formal/srp_acmatch_bypass.sby formal/sdlclkp.sv $(1)/ && cp $(2) $(1)/srp_acmatch_bypass.sv && \
	sed -i 's|^\.\./rtl/|$(CURDIR)/rtl/|' $(1)/srp_acmatch_bypass.sby && \
	{ (cd $(1) && timeout $(PROOF_SECONDS) sby -f -d work srp_acmatch_bypass.sby) > $(1)/proof.log 2>&1; \
	status=$$?; grep -E 'DONE|failed assertion' $(1)/proof.log; test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(1)/proof.log; }

prove-pick-bypass:
	$(call prove_pick_bypass,$(BUILD)/prove_pick_bypass,formal/srp_acmatch_bypass.sv)

# entry 47, the one that the bypass points at while the window is empty after a clear, must fail
test-prove-pick-bypass:
	@mkdir -p $(BUILD)/tests
	sed -f tests/cases/acmatch_bypass_last_entry.sed formal/srp_acmatch_bypass.sv > $(BUILD)/tests/srp_acmatch_bypass_last.sv
	! cmp -s formal/srp_acmatch_bypass.sv $(BUILD)/tests/srp_acmatch_bypass_last.sv
	if $(call prove_pick_bypass,$(BUILD)/tests/prove_pick_bypass,$(BUILD)/tests/srp_acmatch_bypass_last.sv); then \
		echo "the bypass proof passed for the last window entry"; exit 1; fi
	grep -q 'failed assertion srp_acmatch\..* at srp_acmatch_bypass.sv:' $(BUILD)/tests/prove_pick_bypass/proof.log

.PHONY: prove-pick-bypass test-prove-pick-bypass
