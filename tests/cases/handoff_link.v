// ============================================================================
// handoff_link.v : both hand-off macros between flops, for view read-back
// ============================================================================

module handoff_link (clk, top_valid_in, engine_valid_in, top_ready_out, engine_credit_out);
  input  clk;
  input  top_valid_in;
  input  engine_valid_in;
  output top_ready_out;
  output engine_credit_out;

  wire clock;
  wire top_valid;
  wire top_ready;
  wire engine_valid;
  wire engine_credit;

  // Clock buffers beside the macros' clk pins
  BUFx4_ASAP7_75t_R u_clock_buffer (.A(clk), .Y(clock));

  // Block top
  DFFHQNx1_ASAP7_75t_R u_top_launch (.CLK(clock), .D(top_valid_in), .QN(top_valid));
  brv_top u_top (
    .clk       (clock),
    .pay_valid (top_valid),
    .pay_ready (top_ready)
  );
  DFFHQNx1_ASAP7_75t_R u_top_capture (.CLK(clock), .D(top_ready), .QN(top_ready_out));

  // Engine partition
  DFFHQNx1_ASAP7_75t_R u_engine_launch (.CLK(clock), .D(engine_valid_in), .QN(engine_valid));
  brv_engine u_engine (
    .clk        (clock),
    .pay_valid  (engine_valid),
    .pay_credit (engine_credit)
  );
  DFFHQNx1_ASAP7_75t_R u_engine_capture (.CLK(clock), .D(engine_credit), .QN(engine_credit_out));
endmodule
