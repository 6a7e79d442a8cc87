include = ["signoff/srp.limits.toml", "signoff/srp_timing.toml", "signoff/srp_power.toml"]
name = "srp-$variant"
design = "build/srp_eco2/design.json"
patience = 4

[vars]
func_sdc = "constraints/srp_func.sdc"
shift_sdc = "constraints/srp_shift.sdc"
variant = "eco2"
release = "build/srp_eco/layout/final.def"
layout = "build/srp_eco2/layout/final.def"

[files]
synth = "build/srp_eco2/synth/srp.v"
def = "$layout"
gds = "build/srp_eco2/layout/final.gds"

# the release 1.2 layout, rebuilt by the frozen flow and release 1.2's ECO
[frozen]
start = "$release"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The import removes the release 1.2 gates that computed the next state of read_wait[0], acknowledge and the 32
# apb_prdata flops and the enables of both read-data clock gates (eco_import.rpt lists them), and adds no flop.
except = [
  "_25604_", "_25615_", "_27535_", "_27536_", "_27537_", "_27538_", "_27539_", "_27540_", "_27541_", "_27542_",
  "_27543_", "_27544_", "_27545_", "_27546_", "_27547_", "_27548_", "_27549_", "_27550_", "_27551_", "_27552_",
  "_27553_", "_27554_", "_27555_", "_27556_", "_27557_", "_27558_", "_27559_", "_27560_", "_27561_", "_27562_",
  "_27563_", "_27564_", "_27565_", "_27566_", "_28024_", "_30663_", "_49770_", "_49771_", "_49772_", "_50074_",
  "_50075_", "rebuffer17526", "rebuffer5237"
]
reason = "the functional ECO acknowledges an angle-table write after the macros have registered it, keeps the read data of a write, and refuses an access during a core reset at once: the gates that computed the acknowledge, the read wait, the refusal and the read data are replaced"

# targets of the ECO, against the estimate of 50 cells from the cone report (doc/eco.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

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
model = ["build/srp_eco2/src/tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# unused input bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has a writable bit above 15"
