// ============================================================================
// eng_ingress.sv : beat queue, region table and line packing
// ============================================================================

module eng_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_sel,

  input  logic              pay_valid,
  input  logic [127:0]      pay_data,
  input  logic [7:0]        pay_sid,
  input  logic [4:0]        pay_bytes,
  input  logic              pay_first,
  input  logic              pay_last,
  output logic              pay_credit,

  output logic [3:0]        region_valid_next,
  output logic [3:0][7:0]   region_sid_next,
  output logic [3:0]        region_open,
  output logic [3:0][15:0]  region_write,
  output logic [3:0][11:0]  region_held,

  output logic              take_valid,
  output logic [1:0]        take_region,
  input  logic [3:0]        region_reading,
  input  logic [3:0]        region_hold,

  output logic              bank_claim,
  output logic              write_valid,
  output logic              write_even,
  output logic              write_odd,
  output logic [7:0]        write_even_addr,
  output logic [127:0]      write_even_data,
  output logic [7:0]        write_odd_addr,
  output logic [127:0]      write_odd_data,

  output logic              idle,
  output logic              err_drop,
  output logic              beat_done
);

  localparam logic [2:0]  QUEUE_DEPTH = 3'(brv_pkg::QUEUE_DEPTH);
  // The line at W is rewritten whole, so the oldest line of the region is
  // partly lost once the stream wraps; count only 127 whole lines as held.
  localparam logic [11:0] HELD_LIMIT  = 12'd2032;

  function automatic logic [1:0] first_index(logic [3:0] set);
    first_index = 2'd0;
    for (int index = 3; index >= 0; index--) begin
      if (set[index]) begin
        first_index = 2'(index);
      end
    end
  endfunction

  function automatic logic [3:0] oldest(logic [3:0] set, logic [15:0] order);
    for (int index = 0; index < 4; index++) begin
      oldest[index] = set[index];
      for (int other = 0; other < 4; other++) begin
        if (other != index && set[other] && !order[4 * index + other]) begin
          oldest[index] = 1'b0;
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Beat queue
  // --------------------------------------------------------------------------

  logic [3:0][127:0] queue_data;
  logic [3:0][7:0]   queue_sid;
  logic [3:0][4:0]   queue_bytes;
  logic [3:0]        queue_first;
  logic [3:0]        queue_last;
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [2:0]        queue_count;
  logic              queue_pop;

  always_ff @(posedge clk) begin
    if (pay_valid) begin
      queue_data[queue_tail]  <= pay_data;
      queue_sid[queue_tail]   <= pay_sid;
      queue_bytes[queue_tail] <= pay_bytes;
      queue_first[queue_tail] <= pay_first;
      queue_last[queue_tail]  <= pay_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (pay_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, pay_valid} - {2'b00, queue_pop};
    end
  end

  logic [127:0] head_data;
  logic [7:0]   head_sid;
  logic [4:0]   head_bytes;
  logic         head_first;
  logic         head_last;
  logic         head_valid;

  assign head_data  = queue_data[queue_head];
  assign head_sid   = queue_sid[queue_head];
  assign head_bytes = queue_bytes[queue_head];
  assign head_first = queue_first[queue_head];
  assign head_last  = queue_last[queue_head];
  assign head_valid = queue_count != 3'd0;

  // credit return
  logic [2:0] credit_owed;
  logic [2:0] credit_due;

  assign credit_due = credit_owed + {2'b00, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= QUEUE_DEPTH;
      pay_credit  <= 1'b0;
    end else begin
      pay_credit  <= credit_due != 3'd0;
      credit_owed <= (credit_due != 3'd0) ? credit_due - 3'd1 : 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Stream lookup
  // --------------------------------------------------------------------------

  // The lookup copy changes as each beat is decided, and the published table
  // only as that beat's write is issued. A reader of the published table
  // therefore never sees W or a close ahead of the banks.
  logic [3:0]      lookup_valid;
  logic [3:0]      lookup_open;
  logic [3:0][7:0] lookup_sid;

  // bit 4i + j is set when region i was last touched before region j
  logic [15:0]     older;

  logic [3:0] sid_hit;
  logic [3:0] open_hit;
  logic [3:0] closed;
  logic [1:0] victim;

  always_comb begin
    for (int region = 0; region < 4; region++) begin
      sid_hit[region] = lookup_valid[region] && (lookup_sid[region] == head_sid);
    end
  end

  assign open_hit = sid_hit & lookup_open;
  assign closed   = lookup_valid & ~lookup_open;

  // region for a first beat
  always_comb begin
    if (|sid_hit) begin
      victim = first_index(sid_hit);
    end else if (!(&lookup_valid)) begin
      victim = first_index(~lookup_valid);
    end else if (|closed) begin
      victim = first_index(oldest(closed, older));
    end else begin
      victim = first_index(oldest(lookup_open, older));
    end
  end

  // head decision
  logic       merge_valid;
  logic       take_hold;
  logic       take;
  logic       accept;
  logic       drop;
  logic       resume;
  logic       issue;
  logic [1:0] issue_region;

  // A take waits for the merge step to drain, so that the old stream's
  // last write reaches the banks before the take pulse.
  // A beat of a held region stays at the head, and the bank cycles it leaves
  // free go to the reads that release it.
  assign take   = head_valid && !take_hold && head_first && !merge_valid;
  assign accept = head_valid && !take_hold && !head_first && (|(open_hit & ~region_hold));
  assign drop   = head_valid && !take_hold && !head_first && !(|open_hit);

  // The taking beat leaves no earlier than the cycle after the pulse, when
  // the new entry is published, and only while no read of the region is in
  // flight.
  assign resume = take_hold && !take_valid && !region_reading[take_region];

  assign issue        = accept || resume;
  assign issue_region = take_hold ? take_region : first_index(open_hit);
  assign queue_pop    = issue || drop;

  // lookup table
  always_ff @(posedge clk) begin
    if (!rst_n || bist_sel) begin
      lookup_valid <= '0;
      lookup_open  <= '0;
      lookup_sid   <= '0;
    end else if (take) begin
      lookup_valid[victim] <= 1'b1;
      lookup_open[victim]  <= !head_last;
      lookup_sid[victim]   <= head_sid;
    end else if (accept && head_last) begin
      lookup_open[issue_region] <= 1'b0;
    end
  end

  // recency order
  logic       touch;
  logic [1:0] touch_region;

  assign touch        = take || accept;
  assign touch_region = take ? victim : issue_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        for (int other = 0; other < 4; other++) begin
          older[4 * index + other] <= index < other;
        end
      end
    end else if (touch) begin
      for (int other = 0; other < 4; other++) begin
        if (2'(other) != touch_region) begin
          older[4 * int'(touch_region) + other] <= 1'b0;
          older[4 * other + int'(touch_region)] <= 1'b1;
        end
      end
    end
  end

  // take pulse and hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid  <= 1'b0;
      take_region <= '0;
      take_hold   <= 1'b0;
    end else begin
      take_valid <= take;
      if (take) begin
        take_region <= victim;
      end
      if (take) begin
        take_hold <= 1'b1;
      end else if (resume) begin
        take_hold <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Merge step
  // --------------------------------------------------------------------------

  logic [1:0]   merge_region;
  logic [127:0] merge_data;
  logic [4:0]   merge_bytes;
  logic         merge_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid  <= 1'b0;
      merge_region <= '0;
      merge_bytes  <= '0;
      merge_last   <= 1'b0;
    end else begin
      merge_valid  <= issue;
      merge_region <= issue_region;
      merge_bytes  <= head_bytes;
      merge_last   <= head_last;
    end
  end

  // used only with merge_valid, so loaded every cycle
  always_ff @(posedge clk) begin
    merge_data <= head_data;
  end

  // byte placement
  logic [3:0][119:0] pack_line;
  logic [15:0]       merge_offset;
  logic [11:0]       merge_held;
  logic [119:0]      merge_pack;
  logic [3:0]        lane;
  logic [4:0]        lane_end;
  logic [255:0]      shifted;
  logic [14:0]       lane_new;
  logic [119:0]      kept_line;
  logic [127:0]      first_line;
  logic [127:0]      second_line;
  logic              crosses;
  logic              fills;
  logic              writes;

  assign merge_offset = region_write[merge_region];
  assign merge_held   = region_held[merge_region];
  assign merge_pack   = pack_line[merge_region];
  assign lane         = merge_offset[3:0];
  assign lane_end     = {1'b0, lane} + merge_bytes;
  assign shifted      = {128'd0, merge_data} << {lane, 3'b000};
  assign crosses      = lane_end > 5'd16;
  assign fills        = lane_end[4];
  assign writes       = merge_valid && (merge_bytes != 5'd0);

  always_comb begin
    for (int index = 0; index < 15; index++) begin
      lane_new[index] = (5'(index) >= {1'b0, lane}) && (5'(index) < lane_end);
    end
  end

  always_comb begin
    for (int index = 0; index < 15; index++) begin
      kept_line[8 * index +: 8] = lane_new[index] ? shifted[8 * index +: 8] : merge_pack[8 * index +: 8];
    end
  end

  // Byte 15 of a line is either new or lies beyond W, so no pack register
  // keeps it.
  assign first_line  = {shifted[127:120], kept_line};
  assign second_line = shifted[255:128];

  // pack registers
  always_ff @(posedge clk) begin
    if (merge_valid) begin
      pack_line[merge_region] <= fills ? second_line[119:0] : first_line[119:0];
    end
  end

  // offset and held count
  logic [15:0] next_write;
  logic [11:0] held_sum;
  logic [11:0] next_held;

  assign next_write = merge_offset + {11'd0, merge_bytes};
  assign held_sum   = merge_held + {7'd0, merge_bytes};
  assign next_held  = (held_sum > HELD_LIMIT) ? HELD_LIMIT : held_sum;

  // --------------------------------------------------------------------------
  // Published region table
  // --------------------------------------------------------------------------

  logic [3:0]      region_valid;
  logic [3:0][7:0] region_sid;

  // Stream IDs are published as the table of the next cycle, so that the
  // candidate lookup can be registered ahead of the allocation.
  always_comb begin
    region_valid_next = region_valid;
    region_sid_next   = region_sid;
    if (!rst_n || bist_sel) begin
      region_valid_next = '0;
      region_sid_next   = '0;
    end else if (take_valid) begin
      region_valid_next[take_region] = 1'b1;
      region_sid_next[take_region]   = lookup_sid[take_region];
    end
  end

  always_ff @(posedge clk) begin
    region_valid <= region_valid_next;
    region_sid   <= region_sid_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_sel) begin
      region_open  <= '0;
      region_write <= '0;
      region_held  <= '0;
    end else if (take_valid) begin
      region_open[take_region]  <= 1'b1;
      region_write[take_region] <= '0;
      region_held[take_region]  <= '0;
    end else if (merge_valid) begin
      region_write[merge_region] <= next_write;
      region_held[merge_region]  <= next_held;
      if (merge_last) begin
        region_open[merge_region] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Window write port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_claim  <= 1'b0;
      write_valid <= 1'b0;
      write_even  <= 1'b0;
      write_odd   <= 1'b0;
    end else begin
      bank_claim  <= issue && (head_bytes != 5'd0);
      write_valid <= writes;
      write_even  <= writes && (!merge_offset[4] || crosses);
      write_odd   <= writes && (merge_offset[4] || crosses);
    end
  end

  // An odd first line puts the even line one step further on, so the even
  // address is incremented and wraps within the region.
  always_ff @(posedge clk) begin
    write_even_addr <= {merge_region, merge_offset[10:5] + {5'd0, merge_offset[4]}};
    write_odd_addr  <= {merge_region, merge_offset[10:5]};
    write_even_data <= merge_offset[4] ? second_line : first_line;
    write_odd_data  <= merge_offset[4] ? first_line : second_line;
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle     <= 1'b1;
      err_drop <= 1'b0;
    end else begin
      idle     <= !pay_valid && !head_valid && !merge_valid && !write_valid;
      err_drop <= drop;
    end
  end

  // a beat left the merge step or was dropped in the last cycle, in order
  assign beat_done = merge_valid || err_drop;

endmodule
