{
  "top": "srp_top",
  "files": [
    "rtl/srp_sync.sv",
    "rtl/srp_reset_sync.sv",
    "rtl/srp_reset_stretch.sv",
    "rtl/srp_clock_gate.sv",
    "rtl/srp_sram_256x32.sv",
    "rtl/srp_sram_512x32.sv",
    "rtl/srp_sram_1024x8.sv",
    "rtl/srp_field.sv",
    "rtl/srp_counter.sv",
    "rtl/srp_adc_if.sv",
    "rtl/srp_ratio.sv",
    "rtl/srp_frontend.sv",
    "rtl/srp_pulse_det.sv",
    "rtl/srp_pulse_list.sv",
    "rtl/srp_acmatch.sv",
    "rtl/srp_window.sv",
    "rtl/srp_modes_preamble.sv",
    "rtl/srp_modes_demod.sv",
    "rtl/srp_modes_search.sv",
    "rtl/srp_modes_angle.sv",
    "rtl/srp_modes_dec.sv",
    "rtl/srp_report.sv",
    "rtl/srp_apb.sv",
    "rtl/srp_regs.sv",
    "rtl/srp_angle_table.sv",
    "rtl/srp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "clk_adc", "period_ns": 50, "target_ns": 50},
    {"port": "clk_apb", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_apb_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "srp_tb",
    "files": [
      "model/srp_model_pkg.sv",
      "tb/srp_bench_pkg.sv",
      "tb/srp_adc_driver.sv",
      "tb/srp_apb_driver.sv",
      "tb/srp_sched_driver.sv",
      "tb/srp_report_monitor.sv",
      "tb/srp_tb.sv"
    ],
    "inc": ["tb"], "data": [], "timescale": "1ns/1ps", "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=overload",
      "+test=acmatch",
      "+test=modes",
      "+test=windows",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/srp_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_8x1024_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/srp_func.sdc"]},
  "goal": {"figure": "bench_sample_rate_ksps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["OpenWoud: Vendor-Unlocked Scalable Adaptive Random Forest Accelerator"]}
}
