// ============================================================================
// top_tap.sv : IEEE 1149.1 TAP with BIST registers
// ============================================================================

module top_tap (
  // tck side
  input  logic                                   tck,
  input  logic                                   tap_rst_n,
  input  logic                                   core_rst_n_tap,
  input  logic                                   core_alive_tap,
  input  logic                                   tms,
  input  logic                                   tdi,
  output logic                                   tdo,
  output logic                                   tdo_en,

  // core side
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   tap_rst_n_core,
  output logic                                   bist_start,
  input  logic                                   bist_busy,
  input  logic                                   bist_done,
  input  logic                                   bist_ignored,
  input  logic [brv_pkg::ENGINES*brv_pkg::MACROS-1:0] bist_fail
);

  localparam int STATUS_BITS = 68;

  localparam logic [3:0] IR_IDCODE      = 4'h1;
  localparam logic [3:0] IR_BIST_START  = 4'h8;
  localparam logic [3:0] IR_BIST_STATUS = 4'h9;

  // state codes as in the 1149.1 state table
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  // TAP state in its standard encoding, which synthesis must not recode
  (* fsm_encoding = "none" *)
  logic [3:0]               state;
  logic [3:0]               state_next;
  logic [3:0]               instruction;
  logic [3:0]               ir_shift;
  logic [STATUS_BITS-1:0]   dr_shift;
  logic [STATUS_BITS-1:0]   status_view;

  logic                     link_tap_rst_n;
  logic                     link_core_rst_n;
  logic                     start_pending;
  logic                     start_request;
  logic                     start_request_core;
  logic                     start_acknowledge;
  logic                     start_acknowledge_tap;

  logic                     status_request;
  logic                     status_request_tap;
  logic                     status_acknowledge;
  logic                     status_acknowledge_core;
  logic [STATUS_BITS-2:0]   status_snapshot;
  logic [STATUS_BITS-2:0]   status_copy;

  // ----------------------------------------------------------------------------
  // TAP controller
  // ----------------------------------------------------------------------------

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Instruction register
  // ----------------------------------------------------------------------------

  always_ff @(posedge tck) begin
    if (!tap_rst_n || state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      ir_shift    <= 4'b0001;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift    <= 4'b0001;
        SHIFT_IR:   ir_shift    <= {tdi, ir_shift[3:1]};
        UPDATE_IR:  instruction <= ir_shift;
        default:    ;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Data registers
  // ----------------------------------------------------------------------------

  // One shift register serves every data register, and tdi enters at the
  // top bit of the selected length.
  always_ff @(posedge tck) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift <= {36'd0, brv_pkg::IDCODE};
        IR_BIST_STATUS: dr_shift <= status_view;
        default:        dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:      dr_shift[31:0] <= {tdi, dr_shift[31:1]};
        IR_BIST_STATUS: dr_shift       <= {tdi, dr_shift[STATUS_BITS-1:1]};
        default:        dr_shift[0]    <= tdi;
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Test data out, falling edge
  // ----------------------------------------------------------------------------

  always_ff @(negedge tck) begin
    if (!tap_rst_n) begin
      tdo    <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo    <= (state == SHIFT_IR) ? ir_shift[0] : dr_shift[0];
      tdo_en <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // ----------------------------------------------------------------------------
  // BIST start, tck side
  // ----------------------------------------------------------------------------

  assign link_tap_rst_n = tap_rst_n & core_rst_n_tap;

  // A start that arrives while the previous one is still crossing waits for
  // it, so the core still sees it and flags it as ignored.
  always_ff @(posedge tck) begin
    if (!link_tap_rst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else if (start_pending && start_request == start_acknowledge_tap) begin
      start_pending <= 1'b0;
      start_request <= ~start_request;
    end else if (state == UPDATE_DR && instruction == IR_BIST_START && dr_shift[0]) begin
      start_pending <= 1'b1;
    end
  end

  brv_sync u_start_acknowledge_sync (
    .clk      (tck),
    .data_in  (start_acknowledge),
    .data_out (start_acknowledge_tap)
  );

  // ----------------------------------------------------------------------------
  // BIST start, core side
  // ----------------------------------------------------------------------------

  assign link_core_rst_n = core_rst_n & tap_rst_n_core;

  brv_sync u_start_request_sync (
    .clk      (core_clk),
    .data_in  (start_request),
    .data_out (start_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (!link_core_rst_n) begin
      start_acknowledge <= 1'b0;
      bist_start        <= 1'b0;
    end else begin
      start_acknowledge <= start_request_core;
      bist_start        <= start_request_core != start_acknowledge;
    end
  end

  // ----------------------------------------------------------------------------
  // Status refresh, core side
  // ----------------------------------------------------------------------------

  // The snapshot is reloaded only when the previous one has been taken, so it
  // holds while tck samples it.
  always_ff @(posedge core_clk) begin
    if (!link_core_rst_n) begin
      status_request  <= 1'b0;
      status_snapshot <= '0;
    end else if (status_request == status_acknowledge_core) begin
      status_request  <= ~status_request;
      status_snapshot <= {bist_ignored, bist_busy, bist_done, bist_fail};
    end
  end

  brv_sync u_status_acknowledge_sync (
    .clk      (core_clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_core)
  );

  // ----------------------------------------------------------------------------
  // Status copy, tck side
  // ----------------------------------------------------------------------------

  brv_sync u_status_request_sync (
    .clk      (tck),
    .data_in  (status_request),
    .data_out (status_request_tap)
  );

  always_ff @(posedge tck) begin
    if (!link_tap_rst_n) begin
      status_acknowledge <= 1'b0;
      status_copy        <= '0;
    end else if (status_request_tap != status_acknowledge) begin
      status_acknowledge <= ~status_acknowledge;
      status_copy        <= status_snapshot;
    end
  end

  assign status_view = core_alive_tap ? {1'b1, status_copy} : '0;

endmodule
