module srp_sched_driver (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        sched_valid,
  output logic [47:0] sched_window,
  input  logic        sched_ready
);

  import srp_model_pkg::*;
  import srp_bench_pkg::*;

  typedef struct {
    logic [47:0] window;
    bit          relative;
    sample_time_t open_time;
  } request_t;

  request_t    queued[$];
  sample_time_t first_time;
  bit          waited_for_adc;
  bit          ready_flagged;
  int          accepted;
  sample_time_t accepted_time;

  initial begin
    sched_valid = 1'b0;
    sched_window = '0;
    first_time = '0;
    waited_for_adc = 0;
    ready_flagged = 0;
    accepted = 0;
    accepted_time = '0;
  end

  function automatic void post(logic [47:0] window);
    request_t request;
    request.window = window;
    request.relative = 0;
    request.open_time = '0;
    queued.push_back(request);
  endfunction

  // start is taken from the time at which the window is first presented
  function automatic void post_open(int mode, sample_time_t open_time, logic [23:0] address);
    request_t request;
    request.window = {2'(mode), 22'h0, address};
    request.relative = 1;
    request.open_time = open_time;
    queued.push_back(request);
  endfunction

  // presented at once, so that the next edge sees it, for an access in the first cycle after a reset
  function automatic void present_now(int mode, sample_time_t open_time, logic [23:0] address);
    request_t request;
    if (queued.size() > 0 || sched_valid) fail("window presented at once while another waits");
    request.window = {2'(mode), 22'h0, address};
    request.relative = 1;
    request.open_time = open_time;
    queued.push_back(request);
    first_time = srp_tb.adc.core_time();
    waited_for_adc = 0;
    sched_window = request.window;
    sched_window[45:24] = 22'(open_time - first_time);
    sched_valid = 1'b1;
  endfunction

  function automatic bit idle();
    return queued.size() == 0 && !sched_valid;
  endfunction

  function automatic logic [47:0] make_window(int mode, int start, logic [23:0] address);
    return {2'(mode), 22'(start), address};
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n && sched_ready) fail("sched_ready high during a core reset");
    if (srp_tb.adc_reset_held() && sched_ready && !ready_flagged) fail("sched_ready high while the core is held by an ADC reset");
    ready_flagged = srp_tb.adc_reset_held() && (ready_flagged || sched_ready);
    if (sched_valid && rst_core_n) begin
      if (srp_tb.adc_reset_recent()) waited_for_adc = 1;
      if (sched_ready) begin
        accepted_time = srp_tb.adc.core_time();
        void'(model.take_window(sched_window, first_time, accepted_time, waited_for_adc));
        accepted++;
        void'(queued.pop_front());
        #1ns;
        sched_valid = 1'b0;
      end
    end
    if (!sched_valid && queued.size() > 0) begin
      #1ns;
      first_time = srp_tb.adc.core_time();
      waited_for_adc = 0;
      sched_window = queued[0].window;
      if (queued[0].relative) begin
        if (time_diff(queued[0].open_time, first_time) < 0) fail("window posted after its opening time");
        sched_window[45:24] = 22'(queued[0].open_time - first_time);
      end
      sched_valid = 1'b1;
    end
  end

endmodule
