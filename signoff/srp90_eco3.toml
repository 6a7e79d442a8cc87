include = ["signoff/srp90.limits.toml", "signoff/srp_timing.toml", "signoff/srp_power.toml"]
name = "srp90-$variant"
design = "build/srp90_eco3/design.json"
patience = 4

[vars]
func_sdc = "constraints/srp90_func.sdc"
shift_sdc = "constraints/srp90_shift.sdc"
variant = "eco3"
release = "build/srp90/layout/final.def"
layout = "build/srp90_eco3/layout/final.def"

[files]
synth = "build/srp90_eco3/synth/srp.v"
def = "$layout"
gds = "build/srp90_eco3/layout/final.gds"

# the grade's release 1.4 layout, rebuilt by the frozen grade flow
[frozen]
start = "$release"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The import keeps every release 1.4 cell and adds no flop: each changed register input and clock-gate enable keeps
# its release cone behind one new gate with the core reset (eco_cones.rpt lists them).
except = []
reason = "the functional ECO clears the front end's history and noise floors on a core reset: the release cone of each of their register inputs is gated by the core reset, and their clock gates open during it"

# targets of the ECO, against the estimate of 126 cells from the cone report (doc/eco.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 252

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "nets_rerouted"

# run-time copies of the kit's LEF with antenna gate areas on the input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the angle table's macro fails a run on a read and a write of one word in the same cycle
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["build/srp90_eco3/src/tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# unused input bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has a writable bit above 15"
