// ============================================================================
// top_steer.sv : west ports, stream hash and spine launch
// ============================================================================

module top_steer (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hold,

  // west payload port
  input  logic                               pay_valid,
  output logic                               pay_ready,
  input  logic [127:0]                       pay_data,
  input  logic [7:0]                         pay_sid,
  input  logic [4:0]                         pay_bytes,
  input  logic                               pay_first,
  input  logic                               pay_last,

  // west candidate port
  input  logic                               cand_valid,
  output logic                               cand_ready,
  input  logic [63:0]                        cand_data,

  // payload spine
  output logic [brv_pkg::ENGINES-1:0]        eng_pay_valid,
  output logic [127:0]                       eng_pay_data,
  output logic [7:0]                         eng_pay_sid,
  output logic [4:0]                         eng_pay_bytes,
  output logic                               eng_pay_first,
  output logic                               eng_pay_last,
  input  logic [brv_pkg::ENGINES-1:0]        eng_pay_credit,

  // candidate spine
  output logic [brv_pkg::ENGINES-1:0]        eng_cand_valid,
  output logic [63:0]                        eng_cand_data,
  input  logic [brv_pkg::ENGINES-1:0]        eng_cand_credit,

  output logic                               empty
);

  localparam int BEAT_WIDTH = 128 + 8 + 5 + 1 + 1;

  logic [BEAT_WIDTH-1:0] beat_in;
  logic [BEAT_WIDTH-1:0] beat_out;
  logic [2:0]            beat_engine;
  logic [2:0]            cand_engine;
  logic                  beat_empty;
  logic                  cand_empty;
  logic [1:0]            beat_count;
  logic                  beat_pop;
  logic                  beat_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]            cand_count;
  logic                  cand_pop;
  logic                  cand_clear;
  /* verilator lint_on UNUSEDSIGNAL */

  // stream hash at the port register input
  assign beat_engine = brv_pkg::stream_hash(pay_sid);
  assign cand_engine = brv_pkg::stream_hash(brv_pkg::record_sid(cand_data));

  // ----------------------------------------------------------------------------
  // Payload port
  // ----------------------------------------------------------------------------

  assign beat_in = {pay_last, pay_first, pay_bytes, pay_sid, pay_data};

  top_steer_port #(
    .WIDTH             (BEAT_WIDTH)
  ) u_beat_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .in_valid          (pay_valid),
    .in_ready          (pay_ready),
    .in_data           (beat_in),
    .in_engine         (beat_engine),
    .out_data          (beat_out),
    .out_valid         (eng_pay_valid),
    .out_credit        (eng_pay_credit),
    .order_count       (beat_count),
    .order_pop         (beat_pop),
    .order_clear       (beat_clear),
    .order_ahead       (2'd0),
    .order_ahead_pop   (1'b0),
    .order_ahead_clear (1'b1),
    .empty             (beat_empty)
  );

  assign {eng_pay_last, eng_pay_first, eng_pay_bytes, eng_pay_sid, eng_pay_data} = beat_out;

  // ----------------------------------------------------------------------------
  // Candidate port
  // ----------------------------------------------------------------------------

  // A candidate is launched no earlier than every beat accepted in its cycle
  // or before it, so it reaches its engine no earlier than those beats
  // (design review R14). Both spines have one register from the ports to
  // the engines.
  top_steer_port #(
    .WIDTH             (64),
    .ORDERED           (1'b1)
  ) u_cand_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .hold              (hold),
    .in_valid          (cand_valid),
    .in_ready          (cand_ready),
    .in_data           (cand_data),
    .in_engine         (cand_engine),
    .out_data          (eng_cand_data),
    .out_valid         (eng_cand_valid),
    .out_credit        (eng_cand_credit),
    .order_count       (cand_count),
    .order_pop         (cand_pop),
    .order_clear       (cand_clear),
    .order_ahead       (beat_count),
    .order_ahead_pop   (beat_pop),
    .order_ahead_clear (beat_clear),
    .empty             (cand_empty)
  );

  assign empty = beat_empty & cand_empty;

endmodule
