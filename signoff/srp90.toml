include = ["signoff/srp90.limits.toml", "signoff/srp_timing.toml", "signoff/srp_power.toml"]
name = "srp90"
design = "build/srp90/design.json"
patience = 4

[vars]
func_sdc = "constraints/srp90_func.sdc"
shift_sdc = "constraints/srp90_shift.sdc"
layout = "build/srp90/layout/final.def"

[files]
synth = "build/srp90/synth/srp.v"
def = "$layout"
gds = "build/srp90/layout/final.gds"

# run-time copies of the kit's LEF with antenna gate areas on the input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# the angle table's macro fails a run on a read and a write of one word in the same cycle
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["build/srp90/src/tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# unused input bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has a writable bit above 15"
