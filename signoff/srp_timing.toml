# modes; func also times scan capture
[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["$shift_sdc"]

# sram pins held by the SDC
[[timing.macro_pin]]
name = ["*/addr0", "*/addr1", "*/wmask0"]
reason = "the typical SRAM view limits its address and mask pins to 0.04 ns, which no cell of the kit drives at the slow corner; the SDC holds them to the 0.75 ns data limit, and their setup and hold figures are flat across the characterized slews"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into ten chains after global placement, and scan_out is tied low in the RTL until then"

# resets and test mode
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_apb_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives each reset straight to the flops of its domain and into the reset levels that the other domains synchronize"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_apb_n"]
to = ["u_core_reset.*", "u_apb_reset.*", "u_adc_if.u_adc_reset.*", "u_adc_if.u_core_reset_sync.*"]
modes = ["func"]
reason = "each asynchronous reset is released through the two-flop reset synchronizer of its own domain, and rst_core_n also enters a two-flop synchronizer on the ADC side that holds the FIFO writes"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_apb_n"]
modes = ["func"]
reason = "func also times scan capture, so test_mode is free there, and its bypass of the reset synchronizers takes each reset straight to the clear pins, load enables and clock-gate enables of its domain; the tester changes a reset only while the clocks are stopped, and the SDC bounds these paths like the release"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "the tester sets test_mode while the clocks are stopped and holds it for the whole test, and it is 0 in functional operation"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_adc_if.write_gray", "u_adc_if.read_gray", "u_adc_if.drop_gray"]
reason = "Gray-coded write and read pointers of the ADC sample FIFO and the Gray-coded count of dropped samples, each bit through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge"]
reason = "four-phase request and acknowledge levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage2", "u_regs.u_core_stretch.stretch", "u_adc_if.u_core_stretch.stretch", "u_apb_reset.stage2", "u_apb.u_apb_stretch.stretch", "u_adc_if.u_adc_reset.stage2", "u_adc_if.u_adc_stretch.stretch"]
reason = "each domain's reset level, its synchronized reset or the stretch that holds it until the other side has cleared, through a two-flop synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.core_reset_seen", "u_adc_if.core_reset_seen", "u_regs.apb_reset_seen", "u_adc_if.adc_reset_seen"]
reason = "acknowledges of the reset levels, sent back through a two-flop synchronizer in the domain that was reset"

[[crossing]]
scheme = "qualified"
from = ["u_adc_if.g_entry[*].word"]
reason = "FIFO words written in clk_adc and read in clk_core only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write", "u_apb.wdata"]
reason = "access held in clk_apb flops from the rise of the request until the acknowledge falls, captured in clk_core on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.error"]
reason = "read data and error held in clk_core flops while the acknowledge is high, captured in clk_apb on the synchronized acknowledge"
