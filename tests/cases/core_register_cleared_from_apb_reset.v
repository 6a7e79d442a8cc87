module srp_top (clk_core, clk_adc, clk_apb, rst_core_n, rst_adc_n, rst_apb_n, test_mode, request, sample,
    request_q, acknowledge, sample_q);
  input clk_core;
  input clk_adc;
  input clk_apb;
  input rst_core_n;
  input rst_adc_n;
  input rst_apb_n;
  input test_mode;
  input request;
  input sample;
  output request_q;
  output acknowledge;
  output sample_q;
  wire one;
  wire core_stage1;
  wire core_stage2;
  wire core_clear_n;

  sky130_fd_sc_hd__conb_1 tie (.HI(one), .LO());
  sky130_fd_sc_hd__dfrtp_1 core_reset_stage1 (.CLK(clk_core), .D(one), .RESET_B(rst_core_n), .Q(core_stage1));
  sky130_fd_sc_hd__dfrtp_1 core_reset_stage2 (.CLK(clk_core), .D(core_stage1), .RESET_B(rst_core_n), .Q(core_stage2));
  sky130_fd_sc_hd__mux2_1 core_reset_bypass (.A0(core_stage2), .A1(rst_core_n), .S(test_mode), .X(core_clear_n));
  sky130_fd_sc_hd__dfrtp_1 request_reg (.CLK(clk_apb), .D(request), .RESET_B(rst_apb_n), .Q(request_q));
  sky130_fd_sc_hd__dfrtp_1 acknowledge_reg (.CLK(clk_core), .D(request_q), .RESET_B(rst_apb_n), .Q(acknowledge));
  sky130_fd_sc_hd__dfstp_1 sample_reg (.CLK(clk_adc), .D(sample), .SET_B(rst_adc_n), .Q(sample_q));
  sky130_fd_sc_hd__dfrtp_1 sample_core_reg (.CLK(clk_core), .D(sample_q), .RESET_B(core_clear_n), .Q());
endmodule
