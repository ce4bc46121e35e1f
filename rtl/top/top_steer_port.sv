// ============================================================================
// top_steer_port.sv : west port register with credit launch
// ============================================================================

module top_steer_port #(
  parameter int WIDTH   = 64,
  // An ordered port launches an item only after every item of the other
  // port accepted no later than it (design review R14).
  parameter bit ORDERED = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hold,

  // west port
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [WIDTH-1:0]            in_data,
  input  logic [2:0]                  in_engine,

  // spine
  output logic [WIDTH-1:0]            out_data,
  output logic [brv_pkg::ENGINES-1:0] out_valid,
  input  logic [brv_pkg::ENGINES-1:0] out_credit,

  // order between the two ports
  output logic [1:0]                  order_count,
  output logic                        order_pop,
  output logic                        order_clear,
  input  logic [1:0]                  order_ahead,
  input  logic                        order_ahead_pop,
  input  logic                        order_ahead_clear,

  output logic                        empty
);

  localparam int ENGINES = brv_pkg::ENGINES;
  localparam int DEPTH   = brv_pkg::QUEUE_DEPTH;

  logic                    ready;
  logic [1:0]              held_count;
  logic [1:0][WIDTH-1:0]   held_data;
  logic [1:0][2:0]         held_engine;
  logic [ENGINES-1:0][2:0] credit;
  logic [ENGINES-1:0]      credit_return;

  logic                    accept;
  logic                    next_valid;
  logic [WIDTH-1:0]        next_data;
  logic [ENGINES-1:0]      has_credit;
  logic [ENGINES-1:0]      credit_home;
  logic [ENGINES-1:0]      spend;
  logic [ENGINES-1:0]      head_spend;
  logic [ENGINES-1:0]      input_open;
  logic [ENGINES-1:0]      input_spend;
  logic [ENGINES-1:0][2:0] credit_kept;
  logic [ENGINES-1:0][2:0] credit_spent;
  logic                    head_launch;
  logic                    input_launch;
  logic [1:0]              count_after_pop;
  logic [1:0]              held_count_next;
  logic                    full_next;
  logic [1:0][1:0]         held_ahead;
  logic [1:0][1:0]         ahead_after;
  logic                    head_free;
  logic                    input_free;

  // ----------------------------------------------------------------------------
  // Port handshake
  // ----------------------------------------------------------------------------

  // The ready register cannot fall before the next edge, so the synchronized
  // reset gates it to refuse a transfer in the cycle that reset asserts.
  assign in_ready = ready & rst_n;
  assign accept   = in_valid & in_ready;

  // ----------------------------------------------------------------------------
  // Launch toward the engines
  // ----------------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit_flags
    assign has_credit[e]  = credit[e] != 3'd0;
    assign credit_home[e] = credit[e] == 3'(DEPTH);
  end

  // The oldest item goes first. Only a launch straight from the pins depends
  // on the hash, and it reaches only the valid, credit and count registers.
  // An ordered port launches an item two cycles or more after the launch of
  // every item of the other port accepted in its cycle or before it: a held
  // item waits while its count of such items is not zero, and an item is
  // launched from the pins only when the other port holds nothing, takes
  // nothing in that cycle and launched nothing in the cycle before. The
  // count is a register.
  assign head_free    = !ORDERED || held_ahead[0] == 2'd0;
  assign input_free   = !ORDERED || order_ahead_clear;
  assign head_launch  = (held_count != 2'd0) & has_credit[held_engine[0]] & head_free;
  assign input_launch = (held_count == 2'd0) & accept & has_credit[in_engine] & input_free;

  // The west inputs have 400 ps of their period left at the pins, so the
  // hash and the handshakes reach each engine's spend through its own
  // compare and one gate; every other term comes from registers.
  for (genvar e = 0; e < ENGINES; e++) begin : g_spend
    assign head_spend[e]  = head_launch & (held_engine[0] == 3'(e));
    assign input_open[e]  = (held_count == 2'd0) & has_credit[e];
    assign input_spend[e] = accept & input_free & input_open[e] & (in_engine == 3'(e));
    assign spend[e]       = head_spend[e] | input_spend[e];
  end

  assign next_valid = (held_count != 2'd0) | accept;
  assign next_data  = (held_count != 2'd0) ? held_data[0] : in_data;

  // ----------------------------------------------------------------------------
  // Held entries
  // ----------------------------------------------------------------------------

  // Every accepted item is written behind the held ones, even when it is
  // launched at once and not counted. This keeps the hash and the credit
  // check out of the enables of the wide data registers.
  assign count_after_pop = held_count - {1'b0, head_launch};
  assign held_count_next = count_after_pop + {1'b0, accept & ~input_launch};
  assign full_next       = (held_count == 2'd2 && !head_launch) || (held_count == 2'd1 && !head_launch && accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
      ready      <= 1'b0;
    end else begin
      held_count <= held_count_next;
      ready      <= ~hold & ~full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_launch && held_count == 2'd2) begin
      held_data[0]   <= held_data[1];
      held_engine[0] <= held_engine[1];
    end
    if (accept && count_after_pop == 2'd0) begin
      held_data[0]   <= in_data;
      held_engine[0] <= in_engine;
    end
    if (accept && count_after_pop == 2'd1) begin
      held_data[1]   <= in_data;
      held_engine[1] <= in_engine;
    end
  end

  // ----------------------------------------------------------------------------
  // Order toward the other port
  // ----------------------------------------------------------------------------

  // order_count is the number of items held at the start of this cycle or
  // taken in it, each to be launched in this cycle or later. order_pop marks
  // a launch in the cycle before, so a count reaches zero one cycle after
  // its last launch. order_clear says that this port holds nothing, takes
  // nothing in this cycle and launched nothing in the cycle before.
  logic launched;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launched <= 1'b0;
    end else begin
      launched <= |spend;
    end
  end

  assign order_count = held_count + {1'b0, accept};
  assign order_pop   = launched;
  assign order_clear = (held_count == 2'd0) & ~accept & ~launched;

  // Each held item counts the items of the other port accepted no later than
  // it whose launch is not yet a cycle old. They leave that port in order,
  // so each launch there lowers every count that is not yet zero.
  for (genvar i = 0; i < 2; i++) begin : g_ahead
    assign ahead_after[i] = held_ahead[i] - {1'b0, order_ahead_pop && held_ahead[i] != 2'd0};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !ORDERED) begin
      held_ahead <= '0;
    end else begin
      held_ahead[0] <= ahead_after[0];
      held_ahead[1] <= ahead_after[1];
      if (head_launch && held_count == 2'd2) begin
        held_ahead[0] <= ahead_after[1];
      end
      if (accept && count_after_pop == 2'd0) begin
        held_ahead[0] <= order_ahead;
      end
      if (accept && count_after_pop == 2'd1) begin
        held_ahead[1] <= order_ahead;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Spine register
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= spend;
    end
  end

  always_ff @(posedge clk) begin
    if (next_valid) begin
      out_data <= next_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Credit counters
  // ----------------------------------------------------------------------------

  // Counters start at zero and fill from the credits each engine returns
  // after its own reset. Both next values come from registers, and the
  // spend, which depends on the pins, only selects between them.
  for (genvar e = 0; e < ENGINES; e++) begin : g_credit_next
    assign credit_kept[e]  = credit[e] + {2'b00, credit_return[e]};
    assign credit_spent[e] = credit[e] + {2'b00, credit_return[e]} - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= 3'd0;
      end
    end else begin
      credit_return <= out_credit;
      for (int e = 0; e < ENGINES; e++) begin
        credit[e] <= spend[e] ? credit_spent[e] : credit_kept[e];
      end
    end
  end

  assign empty = (held_count == 2'd0) && (out_valid == '0) && (&credit_home);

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

  for (genvar e = 0; e < ENGINES; e++) begin : g_credit_check
    assert property (@(posedge clk) disable iff (!checking) credit[e] <= 3'(DEPTH))
      else $error("credit counter of engine %0d above the queue depth", e);
  end

  assert property (@(posedge clk) disable iff (!checking) !accept || count_after_pop != 2'd2)
    else $error("west port register overrun");
`endif

endmodule
