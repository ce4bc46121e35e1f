// ============================================================================
// eng_slots.sv : candidate queue and in-order slot tracker
// ============================================================================

module eng_slots #(
  parameter  int SLOTS     = 48,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // candidate port
  input  logic                               cand_valid,
  input  logic [63:0]                        cand_data,
  output logic                               cand_credit,
  input  logic                               cand_hold,

  // region table
  input  logic [3:0]                         region_valid_next,
  input  logic [3:0][7:0]                    region_sid_next,
  input  logic [3:0]                         region_open,
  input  logic [3:0][15:0]                   region_write,
  input  logic                               take_valid,
  input  logic [1:0]                         take_region,
  input  logic                               drain,
  output logic [3:0]                         region_hold,

  // allocation
  output logic                               alloc_valid,
  output logic                               alloc_live,
  output logic [SLOT_BITS-1:0]               alloc_slot,
  output logic                               alloc_epoch,
  output logic [1:0]                         alloc_region,
  output logic [15:0]                        alloc_pos,
  output logic [7:0]                         alloc_gap,
  output logic [3:0]                         alloc_present,
  output logic [1:0]                         alloc_first,
  output logic [3:0][15:0]                   alloc_start,
  output logic [3:0][7:0]                    alloc_length,
  input  logic                               alloc_placed,
  input  logic                               alloc_issued,

  // scheduler events
  input  logic                               issued_valid,
  input  logic [SLOT_BITS-1:0]               issued_slot,
  input  logic                               check_event,
  input  logic [SLOT_BITS-1:0]               check_slot,
  input  logic [1:0]                         check_alternative,
  input  logic                               check_park,
  input  logic                               launch_valid,
  input  logic                               return_valid,
  input  logic                               parity_valid,
  input  logic [SLOT_BITS-1:0]               return_slot,

  // compare result
  input  logic                               cm_valid,
  input  logic [SLOT_BITS-1:0]               cm_slot,
  input  logic [1:0]                         cm_alternative,
  input  logic                               cm_last,
  input  logic                               cm_equal,

  // slot state
  output logic                               resume_valid,
  output logic [SLOT_BITS-1:0]               resume_slot,
  output logic [SLOTS-1:0]                   slot_busy,
  output logic [SLOTS-1:0]                   slot_done,
  output logic [SLOTS-1:0]                   slot_epoch,
  output logic [SLOTS-1:0][3:0]              slot_failed,
  output logic [SLOTS-1:0][15:0]             slot_pos,
  output logic [SLOTS-1:0][1:0]              slot_region,
  output logic [SLOTS-1:0][3:0]              slot_present,
  output logic [SLOTS-1:0][1:0]              slot_next,

  // retirement
  output logic                               head_resolved,
  output logic [7:0]                         head_sid,
  output logic [15:0]                        head_pos,
  output logic [3:0]                         head_status,
  output logic [1:0]                         head_alternative,
  input  logic                               retire,

  output logic                               empty
);

  localparam logic [1:0] SCHED_NONE   = 2'd0;
  localparam logic [1:0] SCHED_READY  = 2'd1;
  localparam logic [1:0] SCHED_WAIT   = 2'd2;
  localparam logic [1:0] SCHED_ACTIVE = 2'd3;

  localparam int COUNT_BITS = $clog2(SLOTS + 1);

  function automatic logic [7:0] longest(logic [3:0][7:0] length);
    logic [7:0] low;
    logic [7:0] high;

    low     = length[0] > length[1] ? length[0] : length[1];
    high    = length[2] > length[3] ? length[2] : length[3];
    longest = low > high ? low : high;
  endfunction

  logic [3:0][63:0]             queue;
  logic [2:0]                   queue_count;
  logic [2:0]                   credit_pending;
  logic [63:0]                  record;
  logic [63:0]                  record_next;
  logic [3:0]                   present_next;
  logic [3:0]                   hit_next;

  logic [SLOT_BITS-1:0]         head;
  logic [SLOTS-1:0]             head_select;
  logic [SLOT_BITS-1:0]         tail;
  logic [COUNT_BITS-1:0]        count;
  logic [COUNT_BITS-1:0]        count_next;
  logic                         full;

  logic                         region_held;
  logic                         alloc_evicted;

  logic [3:0][15:0]             write_before;
  logic [3:0]                   open_before;
  logic [3:0]                   region_moved;

  logic [7:0]                   alloc_longest;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]                  alloc_oldest;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [8:0]                   alloc_block;
  logic [SLOTS-1:0][8:0]        slot_block;
  logic [SLOTS-1:0]             slot_holds;
  logic [SLOTS-1:0]             reading;
  logic [SLOTS-1:0]             holds_next;
  logic [SLOTS-1:0]             fresh;
  logic [8:0]                   fresh_block;
  logic [1:0]                   fresh_region;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]                   fresh_distance;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                         fresh_threat;
  logic [3:0][8:0]              trigger;
  logic [3:0]                   hold_next;

  logic [SLOTS-1:0][7:0]        slot_sid;
  logic [SLOTS-1:0][2:0]        slot_status;
  logic [SLOTS-1:0][1:0]        slot_match;
  logic [SLOTS-1:0]             slot_window;
  logic [SLOTS-1:0][1:0]        slot_sched;
  logic [SLOTS-1:0]             done_next;
  logic [SLOTS-1:0][2:0]        status_next;
  logic [SLOTS-1:0][1:0]        match_next;
  logic [SLOTS-1:0]             ready;
  logic                         head_compare;
  logic                         head_decided;
  logic                         head_busy;
  logic                         head_done;
  logic                         head_window;
  logic [2:0]                   head_code;
  logic [1:0]                   head_match;
  logic [3:0]                   head_failed;
  logic [3:0]                   head_present;
  logic [SLOTS-1:0]             upper;
  logic [2*SLOTS-1:0]           ordered;
  logic [2*SLOTS-1:0]           ordered_first;
  logic [SLOTS-1:0]             resume_grant;

  // ----------------------------------------------------------------------------
  // Candidate queue, stage IN
  // ----------------------------------------------------------------------------

  // The queue shifts toward entry 0, so the allocation reads its record from a
  // register with no selection in front.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (cand_valid && 3'(i) == queue_count - 3'(alloc_valid)) begin
        queue[i] <= cand_data;
      end else if (alloc_valid) begin
        queue[i] <= i < 3 ? queue[(i + 1) % 4] : queue[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(cand_valid) - 3'(alloc_valid);
    end
  end

  // four credits one a cycle after reset, then one per entry freed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending <= 3'd4;
      cand_credit    <= 1'b0;
    end else begin
      credit_pending <= credit_pending - 3'(credit_pending != 3'd0) + 3'(alloc_valid);
      cand_credit    <= credit_pending != 3'd0;
    end
  end

  assign record = queue[0];

  // ----------------------------------------------------------------------------
  // Allocation
  // ----------------------------------------------------------------------------

  // The record that heads the queue in the next cycle is looked up against
  // the region table of the next cycle, so that the allocation starts from
  // registered region and first alternative.
  always_comb begin
    if (cand_valid && queue_count == 3'(alloc_valid)) begin
      record_next = cand_data;
    end else if (alloc_valid) begin
      record_next = queue[1];
    end else begin
      record_next = queue[0];
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_lookup
    assign hit_next[r]     = region_valid_next[r] && region_sid_next[r] == brv_pkg::record_sid(record_next);
    assign present_next[r] = brv_pkg::record_len(record_next, r) != 8'd0;
  end

  always_ff @(posedge clk) begin
    region_held  <= hit_next != 4'd0;
    alloc_region <= 2'd0;
    for (int r = 0; r < 4; r++) begin
      if (hit_next[r]) begin
        alloc_region <= 2'(r);
      end
    end
    alloc_first <= 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (present_next[k]) begin
        alloc_first <= 2'(k);
      end
    end
  end

  assign alloc_evicted = take_valid && take_region == alloc_region;
  // cand_hold keeps the head back until the beats ahead of it are in the
  // region table (eng_order, design review R14).
  assign alloc_valid   = queue_count != 3'd0 && !full && !cand_hold;
  assign alloc_slot    = tail;
  assign alloc_epoch   = ~slot_epoch[tail];
  assign alloc_pos     = brv_pkg::record_pos(record);
  assign alloc_gap     = brv_pkg::record_gap(record);

  for (genvar k = 0; k < 4; k++) begin : g_alternative
    assign alloc_length[k]  = brv_pkg::record_len(record, k);
    assign alloc_present[k] = alloc_length[k] != 8'd0;
    assign alloc_start[k]   = alloc_pos - 16'(alloc_gap) - 16'(alloc_length[k]);
  end

  assign alloc_live = alloc_valid && region_held && !alloc_evicted && alloc_present != 4'd0;

  // 128-byte block of the oldest byte that the slot reads
  assign alloc_longest = longest(alloc_length);
  assign alloc_oldest  = alloc_pos - 16'(alloc_gap) - 16'(alloc_longest);
  assign alloc_block   = alloc_oldest[15:7];

  // full is registered, because it enables every queue entry
  assign count_next = count + COUNT_BITS'(alloc_valid) - COUNT_BITS'(retire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head        <= '0;
      head_select <= SLOTS'(1);
      tail  <= '0;
      count <= '0;
      full  <= 1'b0;
    end else begin
      if (alloc_valid) begin
        tail <= tail == SLOT_BITS'(SLOTS - 1) ? '0 : tail + 1'b1;
      end
      if (retire) begin
        head        <= head == SLOT_BITS'(SLOTS - 1) ? '0 : head + 1'b1;
        head_select <= {head_select[SLOTS-2:0], head_select[SLOTS-1]};
      end
      count <= count_next;
      full  <= count_next == COUNT_BITS'(SLOTS);
    end
  end

  // ----------------------------------------------------------------------------
  // Region progress
  // ----------------------------------------------------------------------------

  // A waiting slot is retried whenever its region moves, because a per-slot
  // compare against W would cost a 16-bit comparator in every slot.
  always_ff @(posedge clk) begin
    write_before <= region_write;
    open_before  <= region_open;
  end

  for (genvar r = 0; r < 4; r++) begin : g_moved
    assign region_moved[r] = region_write[r] != write_before[r] || region_open[r] != open_before[r];
  end

  // ----------------------------------------------------------------------------
  // Slot state
  // ----------------------------------------------------------------------------

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        alloc_here;
    logic        issued_here;
    logic        check_here;
    logic        check_fail;
    logic        cm_here;
    logic [3:0]  earlier_open;
    logic        evict_here;
    logic        parity_here;
    logic        match_here;
    logic [3:0]  failed_next;
    logic        window_next;
    logic        all_failed;

    assign alloc_here  = alloc_valid && alloc_slot == SLOT_BITS'(s);
    assign issued_here = issued_valid && issued_slot == SLOT_BITS'(s);
    assign check_here  = check_event && check_slot == SLOT_BITS'(s);
    assign check_fail  = check_here && !check_park;
    assign cm_here     = cm_valid && cm_slot == SLOT_BITS'(s);
    // A BIST request frees every region, so a slot waiting for bytes is
    // resolved at once instead of holding the drain for ever. A slot parked
    // while an earlier alternative is still being compared is left to that
    // compare, since a match needs none of the missing bytes.
    assign earlier_open = slot_present[s] & ~slot_failed[s] & ((4'b0001 << slot_next[s]) - 4'b0001);
    assign evict_here   = (take_valid && take_region == slot_region[s])
                        || (drain && slot_sched[s] == SCHED_WAIT && earlier_open == 4'd0);
    assign parity_here = parity_valid && return_slot == SLOT_BITS'(s);
    assign match_here  = cm_here && cm_equal && cm_last;

    always_comb begin
      failed_next = slot_failed[s];
      if (cm_here && !cm_equal) begin
        failed_next[cm_alternative] = 1'b1;
      end
      if (check_fail) begin
        failed_next[check_alternative] = 1'b1;
      end
    end

    assign window_next = slot_window[s] || check_fail;
    assign all_failed       = (failed_next & slot_present[s]) == slot_present[s];

    // resolution, first cause wins
    always_comb begin
      done_next[s]   = slot_done[s];
      status_next[s] = slot_status[s];
      match_next[s]  = slot_match[s];
      if (slot_busy[s] && !slot_done[s]) begin
        done_next[s] = 1'b1;
        if (evict_here) begin
          status_next[s] = brv_pkg::STATUS_EVICTED[2:0];
        end else if (parity_here) begin
          status_next[s] = brv_pkg::STATUS_PARITY[2:0];
        end else if (match_here) begin
          status_next[s] = brv_pkg::STATUS_MATCH[2:0];
          match_next[s]  = cm_alternative;
        end else if (all_failed) begin
          status_next[s] = window_next ? brv_pkg::STATUS_WINDOW[2:0] : brv_pkg::STATUS_NOMATCH[2:0];
        end else begin
          done_next[s] = 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[s]  <= 1'b0;
        slot_done[s]  <= 1'b0;
        slot_epoch[s] <= 1'b0;
        slot_sched[s] <= SCHED_NONE;
      end else if (alloc_here) begin
        slot_busy[s]  <= 1'b1;
        slot_done[s]  <= !alloc_live;
        slot_epoch[s] <= alloc_epoch;
        if (alloc_issued || !alloc_live) begin
          slot_sched[s] <= SCHED_NONE;
        end else if (alloc_placed) begin
          slot_sched[s] <= SCHED_ACTIVE;
        end else begin
          slot_sched[s] <= SCHED_READY;
        end
      end else begin
        if (retire && head_select[s]) begin
          slot_busy[s] <= 1'b0;
        end
        slot_done[s] <= done_next[s];
        // The slot is retried at once when its region moves in the cycle of
        // the park, because that move came after the check and may be the last.
        if (check_here && check_park) begin
          slot_sched[s] <= region_moved[slot_region[s]] ? SCHED_READY : SCHED_WAIT;
        end else if (issued_here) begin
          slot_sched[s] <= SCHED_NONE;
        end else if (return_valid && return_slot == SLOT_BITS'(s)) begin
          slot_sched[s] <= SCHED_READY;
        end else if (launch_valid && resume_grant[s]) begin
          slot_sched[s] <= SCHED_ACTIVE;
        end else if (slot_sched[s] == SCHED_WAIT && region_moved[slot_region[s]]) begin
          slot_sched[s] <= SCHED_READY;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        slot_sid[s]     <= brv_pkg::record_sid(record);
        slot_pos[s]     <= alloc_pos;
        slot_region[s]  <= alloc_region;
        slot_present[s] <= alloc_present;
        slot_failed[s]  <= 4'd0;
        slot_window[s]  <= 1'b0;
        slot_match[s]   <= 2'd0;
        if (!region_held) begin
          slot_status[s] <= brv_pkg::STATUS_NOTHELD[2:0];
        end else if (alloc_evicted) begin
          slot_status[s] <= brv_pkg::STATUS_EVICTED[2:0];
        end else begin
          slot_status[s] <= brv_pkg::STATUS_NOMATCH[2:0];
        end
        slot_next[s]    <= alloc_first;
        slot_block[s]   <= alloc_block;
      end else begin
        slot_failed[s] <= failed_next;
        slot_window[s] <= window_next;
        slot_status[s] <= status_next[s];
        slot_match[s]  <= match_next[s];
        if (check_here && check_park) begin
          slot_next[s] <= check_alternative;
        end
      end
    end

    assign ready[s] = slot_busy[s] && !slot_done[s] && slot_sched[s] == SCHED_READY;

    // set when W reaches the trigger block, kept until the last read issues
    assign reading[s]    = slot_busy[s] && !slot_done[s]
                        && (slot_sched[s] == SCHED_READY || slot_sched[s] == SCHED_ACTIVE);
    assign holds_next[s] = reading[s] && (slot_holds[s] || trigger[slot_region[s]] == slot_block[s]
                                          || (fresh[s] && fresh_threat));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_holds[s] <= 1'b0;
        fresh[s]      <= 1'b0;
      end else begin
        slot_holds[s] <= holds_next[s];
        fresh[s]      <= alloc_here && alloc_live;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Beat hold
  // ----------------------------------------------------------------------------

  // A beat waits while a slot of its region has still to read a line that the
  // beat could rewrite. The hold is registered from the table, so the beat it
  // stops ends at most 48 bytes past that table's W, and a slot must hold once
  // W is more than 1,984 bytes past its oldest byte. That cannot come before W
  // is 15 blocks of 128 bytes past the block of that byte, so the slot holds
  // from there. W moves by less than a block a cycle, so an equal compare
  // against the trigger block finds that cycle, and a slot that is already
  // further behind when it is allocated is caught by one range test a cycle
  // later. A slot that waits for bytes lies less than 766 bytes behind W and
  // never holds a beat.
  for (genvar r = 0; r < 4; r++) begin : g_trigger
    assign trigger[r] = region_write[r][15:7] - 9'd15;
  end

  always_ff @(posedge clk) begin
    fresh_block  <= alloc_block;
    fresh_region <= alloc_region;
  end

  // 15 to 22 blocks past the oldest byte
  assign fresh_distance = region_write[fresh_region][15:7] - fresh_block - 9'd15;
  assign fresh_threat   = fresh_distance[8:3] == 6'd0;

  always_comb begin
    hold_next = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      hold_next = hold_next | ({3'd0, holds_next[s]} << slot_region[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_hold <= 4'd0;
    end else begin
      region_hold <= hold_next;
    end
  end

  // ----------------------------------------------------------------------------
  // Oldest ready slot
  // ----------------------------------------------------------------------------

  // upper marks the slots from the head to the top of the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '1;
    end else if (retire) begin
      upper <= head_select[SLOTS-1] ? '1 : upper & ~head_select;
    end
  end

  // The ready slots at or above the head are placed below the others, so the
  // lowest set bit is the oldest. A prefix OR finds it in log depth.
  assign ordered = {ready, ready & upper};

  always_comb begin
    logic [2*SLOTS-1:0] below;

    below = ordered << 1;
    for (int span = 1; span < 2 * SLOTS; span = span * 2) begin
      below = below | (below << span);
    end
    ordered_first = ordered & ~below;
  end

  assign resume_grant = ordered_first[SLOTS-1:0] | ordered_first[2*SLOTS-1:SLOTS];

  always_comb begin
    resume_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      resume_slot = resume_slot | (SLOT_BITS'(s) & {SLOT_BITS{resume_grant[s]}});
    end
  end

  assign resume_valid = ready != '0;

  // ----------------------------------------------------------------------------
  // Head slot
  // ----------------------------------------------------------------------------

  // The head is also kept one-hot, so that its fields are read by an AND-OR
  // instead of a SLOTS-way decode on the retire path.
  always_comb begin
    head_busy    = 1'b0;
    head_done    = 1'b0;
    head_window  = 1'b0;
    head_code    = 3'd0;
    head_match   = 2'd0;
    head_failed  = 4'd0;
    head_present = 4'd0;
    head_sid     = 8'd0;
    head_pos     = 16'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_select[s]) begin
        head_busy    = head_busy    | slot_busy[s];
        head_done    = head_done    | slot_done[s];
        head_window  = head_window  | slot_window[s];
        head_code    = head_code    | slot_status[s];
        head_match   = head_match   | slot_match[s];
        head_failed  = head_failed  | slot_failed[s];
        head_present = head_present | slot_present[s];
        head_sid     = head_sid     | slot_sid[s];
        head_pos     = head_pos     | slot_pos[s];
      end
    end
  end

  // Only the compare result is bypassed into retirement, which keeps the
  // scheduler's window checks off the retire path. Other causes retire a
  // cycle later from the slot state.
  always_comb begin
    logic [3:0]  failed;

    head_compare = cm_valid && cm_slot == head;
    failed       = head_failed;
    if (head_compare && !cm_equal) begin
      failed[cm_alternative] = 1'b1;
    end
    head_decided = head_compare
                && (cm_equal ? cm_last : (failed & head_present) == head_present);
  end

  assign head_resolved = head_busy && (head_done || head_decided);

  always_comb begin
    if (head_done) begin
      head_status      = {1'b0, head_code};
      head_alternative = head_match;
    end else if (cm_equal) begin
      head_status      = brv_pkg::STATUS_MATCH;
      head_alternative = cm_alternative;
    end else begin
      head_status      = head_window ? brv_pkg::STATUS_WINDOW : brv_pkg::STATUS_NOMATCH;
      head_alternative = 2'd0;
    end
  end

  assign empty = count == '0 && queue_count == 3'd0;

endmodule
