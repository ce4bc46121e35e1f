// ============================================================================
// eng_order.sv : candidate lookup held behind earlier beats
// ============================================================================

// The top launches a candidate two cycles or more after every beat accepted
// in its cycle or before it, so those beats reach the engine at least two
// cycles before the candidate. Each entry of the candidate queue counts the
// beats that reached the engine two cycles or more before it and have not
// yet left the merge step, which is where a beat updates the region table.
// The queue's head is looked up only when its count is zero, so it sees
// every earlier beat in the table, including the take and first write of a
// first beat that waited for reads in flight (design review R14). A beat
// that reached the engine one cycle before the candidate or later was
// accepted after it, and its take comes after the lookup unless the
// candidate waits behind others. Beats leave ingress in order, so each beat
// that leaves lowers every count that is not yet zero. A count never waits
// on a candidate or on retirement.
module eng_order (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pay_valid,
  input  logic       beat_done,
  input  logic       cand_valid,
  input  logic       alloc_valid,

  output logic       cand_hold
);

  localparam int ENTRIES = brv_pkg::QUEUE_DEPTH;

  // At most four beats in the queue and one in the merge step.
  logic [2:0]               beats;
  logic [2:0]               beats_next;
  logic [ENTRIES-1:0][2:0]  ahead;
  logic [ENTRIES-1:0][2:0]  ahead_after;
  logic [ENTRIES-1:0][2:0]  ahead_next;
  logic [2:0]               count;
  logic                     pay_valid_q;

  assign beats_next = beats + 3'(pay_valid) - 3'(beat_done);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_after
    assign ahead_after[i] = ahead[i] - 3'(beat_done && ahead[i] != 3'd0);
  end

  // the same shift and write as the candidate queue of eng_slots
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (cand_valid && 3'(i) == count - 3'(alloc_valid)) begin
        // a beat that arrived in the cycle before is not yet out of ingress
        ahead_next[i] = beats - 3'(beat_done) - 3'(pay_valid_q);
      end else if (alloc_valid) begin
        ahead_next[i] = i < ENTRIES - 1 ? ahead_after[(i + 1) % ENTRIES] : ahead_after[i];
      end else begin
        ahead_next[i] = ahead_after[i];
      end
    end
  end

  // The hold is a register of its own, so the allocation sees no logic
  // in front of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats       <= 3'd0;
      count       <= 3'd0;
      ahead       <= '0;
      pay_valid_q <= 1'b0;
      cand_hold   <= 1'b0;
    end else begin
      beats       <= beats_next;
      pay_valid_q <= pay_valid;
      count       <= count + 3'(cand_valid) - 3'(alloc_valid);
      ahead       <= ahead_next;
      cand_hold   <= ahead_next[0] != 3'd0;
    end
  end

`ifndef SYNTHESIS
  localparam logic [31:0] RESET_MARK = 32'hA5C3_3C5A;

  logic [31:0] reset_mark;
  logic        checking;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_mark <= RESET_MARK;
    end
  end

  assign checking = rst_n && reset_mark == RESET_MARK;

  assert property (@(posedge clk) disable iff (!checking) beats <= 3'd5)
    else $error("eng_order: more beats in ingress than its queue and merge step hold");
  assert property (@(posedge clk) disable iff (!checking) !(beat_done && beats == 3'd0))
    else $error("eng_order: a beat left ingress that was not counted in");
  assert property (@(posedge clk) disable iff (!checking) beats >= 3'(beat_done) + 3'(pay_valid_q))
    else $error("eng_order: a beat of the last cycle left ingress already");
  assert property (@(posedge clk) disable iff (!checking) cand_hold == (ahead[0] != 3'd0))
    else $error("eng_order: hold register out of step with the head's count");
  assert property (@(posedge clk) disable iff (!checking) count <= 3'(ENTRIES))
    else $error("eng_order: candidate count above the queue depth");
`endif

endmodule
