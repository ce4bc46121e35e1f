// ============================================================================
// top_verdict_queue.sv : per-engine verdict queue with credit return
// ============================================================================

module top_verdict_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic        pop,

  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        credit
);

  localparam int DEPTH = brv_pkg::QUEUE_DEPTH;

  // A packed array, so that synthesis keeps read_pointer as a register of
  // its own instead of folding it into a memory read port.
  logic [DEPTH-1:0][31:0] entry;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             count;
  logic [2:0]             pending;
  logic                   send;

  // ----------------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      head_valid    <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count      <= count + {2'b00, push} - {2'b00, pop};
      // kept as a flop, so that the merge pick starts from a register
      head_valid <= push || count > 3'd1 || (count == 3'd1 && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  assign head_data = entry[read_pointer];

  // ----------------------------------------------------------------------------
  // Credit return
  // ----------------------------------------------------------------------------

  // Every entry starts as an owed credit, so the engine receives the full
  // depth one a cycle after reset.
  assign send = pending != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 3'(DEPTH);
      credit  <= 1'b0;
    end else begin
      pending <= pending + {2'b00, pop} - {2'b00, send};
      credit  <= send;
    end
  end

  // ----------------------------------------------------------------------------
  // Assertions
  // ----------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Checks wait for a reset sampled low at a clock edge. Any register can
  // start at any value in gate-level simulation, so a low reset writes a
  // 32-bit mark that an all-ones, all-zeros or random start almost never holds.
  localparam logic [31:0] RESET_MARK = 32'hA5C3_3C5A;

  logic [31:0] reset_mark;
  logic        checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= RESET_MARK;
    end
  end

  assign checking = rst_n && reset_mark == RESET_MARK;

  assert property (@(posedge clk) disable iff (!checking) !push || count != 3'(DEPTH))
    else $error("verdict queue overrun");

  assert property (@(posedge clk) disable iff (!checking) !pop || head_valid)
    else $error("verdict queue underrun");

  assert property (@(posedge clk) disable iff (!checking) head_valid == (count != 3'd0))
    else $error("verdict queue head flag out of step");
`endif

endmodule
