# synthesis, layout, simulation and equivalence commands

THREADS ?= 4
GRADE_DIR ?= build/grade
SYNTH_DIR ?= build/srp/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/srp.v
SYNTH_SDC ?= constraints/srp_func.sdc
UNITS_DIR ?= build/srp/units
EQUIV_DIR ?= build/srp/equiv
EQUIV_NETLIST ?= $(SYNTH_NETLIST)

DESIGN_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# layout stages and the timer take OpenROAD's command line: $(LAYOUT) SCRIPT
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
TIMER = laypnr -no_init -no_splash -exit

# the router's own commands, which flow/common.tcl sources when this is set
export LAYOUT_HOOKS := tools/layout_hooks.tcl
# and its own options for the ECO's stages, which eco/repair.tcl sources when this is set
export ECO_HOOKS := tools/eco_hooks.tcl

# simulation: $(SIMULATE) -f FILES --top TOP --seed N [+PLUSARGS]
SIMULATE = poppy sim
VERILATE = poppy verilate

# synthesis
# The record turns a skipped SDC command into a failed run, and the log is
# searched as well, since a failing command inside a sourced file only warns.
# Synthesis always reads the functional constraints with scan held.
$(SYNTH_DIR)/sources.f: design.json
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(DESIGN_SOURCES) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/sources.f $(DESIGN_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl $(GRADE_DIR)/summary.txt
	SRP_SCAN_FREE=0 gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl -sources $(SYNTH_DIR)/sources.f -sdc $(SYNTH_SDC) \
		-grade $(GRADE_DIR) -out $(SYNTH_DIR) -netlist $@ -threads $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	if grep -n 'SDC-002' $(SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/wns.rpt $(SYNTH_DIR)/tns.rpt

# synthesis of the ECO's patched copy, with the release's script, constraints and settings
ECO_SYNTH_DIR ?= build/srp_eco/synth
ECO_SYNTH_NETLIST ?= $(ECO_SYNTH_DIR)/srp.v

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/sources.f $(wildcard constraints/*.sdc) tools/synth.tcl $(GRADE_DIR)/summary.txt
	SRP_SCAN_FREE=0 gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl -sources $(ECO_SYNTH_DIR)/sources.f \
		-sdc $(SYNTH_SDC) -grade $(GRADE_DIR) -out $(ECO_SYNTH_DIR) -netlist $@ -threads $(THREADS) > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; exit 1; }
	if grep -n 'SDC-002' $(ECO_SYNTH_DIR)/synth.log; then rm -f $@; exit 1; fi
	cat $(ECO_SYNTH_DIR)/wns.rpt $(ECO_SYNTH_DIR)/tns.rpt

# cell count of each unit, from a build that keeps the units as modules
$(UNITS_DIR)/unit_cells.txt: $(SYNTH_DIR)/sources.f $(DESIGN_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl $(GRADE_DIR)/summary.txt scripts/unit_cells.tcl
	mkdir -p $(UNITS_DIR)
	SRP_SCAN_FREE=0 gatesyn --run-record $(UNITS_DIR)/run.json tools/synth.tcl -sources $(SYNTH_DIR)/sources.f -sdc $(SYNTH_SDC) \
		-grade $(GRADE_DIR) -out $(UNITS_DIR) -netlist $(UNITS_DIR)/srp_units.v -threads $(THREADS) -units 1 \
		> $(UNITS_DIR)/synth.log 2>&1 || { tail -20 $(UNITS_DIR)/synth.log; exit 1; }
	tclsh scripts/unit_cells.tcl $(UNITS_DIR)/srp_units.v > $@.new
	mv $@.new $@
	cat $@

# equivalence of EQUIV_NETLIST, the last netlist of the flow, with the RTL
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	tclsh tools/equiv.tcl -netlist $(EQUIV_NETLIST) -sources $(SYNTH_DIR)/sources.f -stages $(SYNTH_DIR)/stages \
		-work $(EQUIV_DIR) -threads $(THREADS)

.PHONY: equiv

# gate-level and four-state runs of the simulator, with the kit's functional cell and SRAM models
# Flops get 1 ns from clock to output (UNIT_DELAY) and all other cells none, so that data launched at an
# edge can never race the zero-delay clock gates and clock buffers in front of the flops that capture it.
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
KIT_MODELS = -nospecify -DFUNCTIONAL '-DUNIT_DELAY=\#1' $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	$(foreach sram,$(SRAMS),-v $(SRAM_VERILOG)/$(sram).v)
SIMULATION_SECONDS ?= 600

# scan shift through every chain: $(call scan_simulation,NETLIST,CHAIN_REPORT,FOLDER)
scan_simulation = mkdir -p $(3) && python3 scripts/scan_arguments.py $(2) $(3)/chains.f && \
	{ timeout $(SIMULATION_SECONDS) $(SIMULATE) --threads 1 --seed 1 $(KIT_MODELS) \
		$(1) tb/srp_scan_tb.sv --top srp_scan_tb -f $(3)/chains.f > $(3)/scan_sim.log 2>&1; \
	python3 scripts/check_sim_log.py $(3)/scan_sim.log $$? 'SCAN SHIFT' \
		$(foreach chain,0 1 2 3 4 5 6 7 8 9,'chain $(chain)') macros; }

# four-state reset run of the RTL or a netlist: $(call reset_simulation,SOURCES,FOLDER)
reset_simulation = mkdir -p $(2) && \
	{ timeout $(SIMULATION_SECONDS) $(SIMULATE) --threads 1 --seed 1 $(KIT_MODELS) \
		$(1) tb/srp_reset_tb.sv --top srp_reset_tb > $(2)/reset_sim.log 2>&1; \
	python3 scripts/check_sim_log.py $(2)/reset_sim.log $$? 'RESET SIM' 'reset all' 'reset core' 'reset adc' 'reset apb'; }

# unit run of the ADC interface's dropped-sample count: $(call adc_if_simulation,RTL_FOLDER,BENCH,FOLDER)
ADC_IF_ITEMS := running 'drops 12' 'drops 65535' 'drops 65541' 'core reset' 'drops 10' 'adc reset' 'drops 9'

adc_if_simulation = mkdir -p $(3) && \
	{ timeout $(SIMULATION_SECONDS) $(SIMULATE) --threads 1 --seed 1 $(KIT_MODELS) \
		$(addprefix $(1)/,srp_sync.sv srp_reset_sync.sv srp_reset_stretch.sv srp_clock_gate.sv srp_adc_if.sv) $(2) \
		--top srp_adc_if_tb > $(3)/adc_if_sim.log 2>&1; \
	python3 scripts/check_sim_log.py $(3)/adc_if_sim.log $$? 'DROP COUNT' $(ADC_IF_ITEMS); }

# one run of the RTL bench outside sign-off: $(call bench_simulation,SOURCES,PLUSARGS,LOG,SECONDS)
BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)

BENCH_INCLUDE ?= tb

bench_simulation = timeout $(4) $(SIMULATE) --threads 1 --seed 1 $(KIT_MODELS) -I $(BENCH_INCLUDE) --timescale 1ns/1ps \
	$(1) $(BENCH_SOURCES) --top srp_tb $(2) > $(3) 2>&1
