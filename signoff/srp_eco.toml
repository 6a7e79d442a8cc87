include = ["signoff/srp.limits.toml", "signoff/srp_timing.toml", "signoff/srp_power.toml"]
name = "srp-$variant"
design = "build/srp_eco/design.json"
patience = 4

[vars]
func_sdc = "constraints/srp_func.sdc"
shift_sdc = "constraints/srp_shift.sdc"
variant = "eco"
release = "build/srp/layout/final.def"
layout = "build/srp_eco/layout/final.def"

[files]
synth = "build/srp_eco/synth/srp.v"
def = "$layout"
gds = "build/srp_eco/layout/final.gds"

# the release 1.1 layout, rebuilt by the frozen flow
[frozen]
start = "$release"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The import removes the release's next-state gates of drop_gray[2:0] and drop_seen[2:0] and the enable of
# CNT_DROPPED's clock gate, with the buffers that served only them (eco_import.rpt lists them), and adds 52 flops,
# which take the clock from existing leaf nets.
except = [
  "_25636_", "_25637_", "_25638_", "_25639_", "_25640_", "_25641_", "_25642_", "_25644_", "_25645_",
  "_25646_", "_40843_", "_40844_", "_40846_", "_40847_", "_40848_", "_40849_", "_40850_", "_40851_",
  "_40852_", "_40853_", "_40854_", "_40855_", "_40856_", "_40857_", "rebuffer14893", "rebuffer14894", "rebuffer6321",
  "u_adc_if.drop_gray[3]$_DFFE_PP_", "u_adc_if.drop_gray[4]$_DFFE_PP_",
  "u_adc_if.drop_gray[5]$_DFFE_PP_", "u_adc_if.drop_gray[6]$_DFFE_PP_",
  "u_adc_if.drop_gray[7]$_DFFE_PP_", "u_adc_if.drop_gray[8]$_DFFE_PP_",
  "u_adc_if.drop_gray[9]$_DFFE_PP_", "u_adc_if.drop_gray[10]$_DFFE_PP_",
  "u_adc_if.drop_gray[11]$_DFFE_PP_", "u_adc_if.drop_gray[12]$_DFFE_PP_",
  "u_adc_if.drop_gray[13]$_DFFE_PP_", "u_adc_if.drop_gray[14]$_DFFE_PP_",
  "u_adc_if.drop_gray[15]$_DFFE_PP_", "u_adc_if.drop_seen[3]$_DFFE_PP0P_",
  "u_adc_if.drop_seen[4]$_DFFE_PP0P_", "u_adc_if.drop_seen[5]$_DFFE_PP0P_",
  "u_adc_if.drop_seen[6]$_DFFE_PP0P_", "u_adc_if.drop_seen[7]$_DFFE_PP0P_",
  "u_adc_if.drop_seen[8]$_DFFE_PP0P_", "u_adc_if.drop_seen[9]$_DFFE_PP0P_",
  "u_adc_if.drop_seen[10]$_DFFE_PP0P_", "u_adc_if.drop_seen[11]$_DFFE_PP0P_",
  "u_adc_if.drop_seen[12]$_DFFE_PP0P_", "u_adc_if.drop_seen[13]$_DFFE_PP0P_",
  "u_adc_if.drop_seen[14]$_DFFE_PP0P_", "u_adc_if.drop_seen[15]$_DFFE_PP0P_",
  "u_adc_if.g_drop_sync[3].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[3].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[4].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[4].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[5].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[5].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[6].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[6].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[7].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[7].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[8].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[8].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[9].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[9].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[10].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[10].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[11].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[11].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[12].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[12].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[13].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[13].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[14].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[14].u_sync.stage2$_DFF_PP0_",
  "u_adc_if.g_drop_sync[15].u_sync.stage1$_DFF_PP0_", "u_adc_if.g_drop_sync[15].u_sync.stage2$_DFF_PP0_",
]
reason = "the functional ECO widens the dropped-sample count from 3 to 16 bits: its new flops are sinks of existing leaf nets, and the gates that computed the 3-bit count are removed"

# targets of the ECO, against the estimate of 223 cells from the cone report (doc/eco.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 446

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
model = ["build/srp_eco/src/tb/sky130_sram_1kbyte_1rw1r_8x1024_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/grade/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# unused input bits
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "accesses are word aligned, so address bits 1:0 are ignored, and no register has a writable bit above 15"
