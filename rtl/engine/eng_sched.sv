// ============================================================================
// eng_sched.sv : slot pick, window reads and cancel
// ============================================================================

module eng_sched #(
  parameter  int SLOTS     = 48,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                               clk,
  input  logic                               rst_n,

  // region table and window claim
  input  logic                               bank_claim,
  input  logic [3:0]                         region_open,
  input  logic [3:0][15:0]                   region_write,
  input  logic [3:0][11:0]                   region_held,
  input  logic                               take_valid,
  input  logic [1:0]                         take_region,
  output logic [3:0]                         region_reading,

  // allocation
  input  logic                               alloc_valid,
  input  logic                               alloc_live,
  input  logic [SLOT_BITS-1:0]               alloc_slot,
  input  logic                               alloc_epoch,
  input  logic [1:0]                         alloc_region,
  input  logic [15:0]                        alloc_pos,
  input  logic [7:0]                         alloc_gap,
  input  logic [3:0]                         alloc_present,
  input  logic [1:0]                         alloc_first,
  input  logic [3:0][15:0]                   alloc_start,
  input  logic [3:0][7:0]                    alloc_length,
  output logic                               alloc_placed,
  output logic                               alloc_issued,

  // slot state
  input  logic                               resume_valid,
  input  logic [SLOT_BITS-1:0]               resume_slot,
  input  logic [SLOTS-1:0]                   slot_busy,
  input  logic [SLOTS-1:0]                   slot_done,
  input  logic [SLOTS-1:0]                   slot_epoch,
  input  logic [SLOTS-1:0][3:0]              slot_failed,
  input  logic [SLOTS-1:0][15:0]             slot_pos,
  input  logic [SLOTS-1:0][1:0]              slot_region,
  input  logic [SLOTS-1:0][3:0]              slot_present,
  input  logic [SLOTS-1:0][1:0]              slot_next,

  // slot events
  output logic                               issued_valid,
  output logic [SLOT_BITS-1:0]               issued_slot,
  output logic                               check_event,
  output logic [SLOT_BITS-1:0]               check_slot,
  output logic [1:0]                         check_alternative,
  output logic                               check_park,
  output logic                               launch_valid,
  output logic                               return_valid,
  output logic                               parity_valid,
  output logic [SLOT_BITS-1:0]               return_slot,
  output logic                               err_parity,

  // capture table read
  output logic                               captab_read,
  output logic [5:0]                         captab_read_address,
  input  logic                               captab_write_pending,
  input  logic [3:0][15:0]                   captab_start,
  input  logic [3:0][7:0]                    captab_length,
  input  logic [3:0]                         captab_error,

  // window reads, stage RD
  output logic                               read_a_valid,
  output logic [7:0]                         read_a_even_addr,
  output logic [7:0]                         read_a_odd_addr,
  output logic                               read_b_valid,
  output logic [7:0]                         read_b_even_addr,
  output logic [7:0]                         read_b_odd_addr,
  output logic                               align_enable,
  output logic [4:0]                         align_a_offset,
  output logic [4:0]                         align_b_offset,

  // compare, stages AL and CM
  output logic                               cmp_valid,
  output logic [SLOT_BITS-1:0]               cmp_slot,
  output logic [1:0]                         cmp_alternative,
  output logic                               cmp_last,
  output logic [3:0]                         cmp_count,
  input  logic                               cm_valid,
  input  logic [SLOT_BITS-1:0]               cm_slot,
  input  logic [1:0]                         cm_alternative,
  input  logic                               cm_last,
  input  logic                               cm_equal,

  output logic                               idle
);

  localparam logic [1:0] OUTCOME_READ = 2'd0;
  localparam logic [1:0] OUTCOME_FAIL = 2'd1;
  localparam logic [1:0] OUTCOME_WAIT = 2'd2;

  typedef struct packed {
    logic                  valid;
    logic [SLOT_BITS-1:0]  slot;
    logic                  epoch;
    logic [1:0]            region;
    logic [15:0]           pos;
    logic [3:0][15:0]      start;
    logic [3:0][7:0]       length;
    logic [1:0]            alternative;
    logic [3:0]            rest;
    logic [3:0]            chunk;
  } context_t;

  typedef struct packed {
    logic                  valid;
    logic [SLOT_BITS-1:0]  slot;
    logic                  epoch;
    logic [1:0]            alternative;
    logic                  last;
    logic [3:0]            count;
    logic [1:0]            region;
  } read_t;

  // ----------------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------------

  function automatic logic [1:0] first_of(logic [3:0] mask);
    first_of = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (mask[k]) begin
        first_of = 2'(k);
      end
    end
  endfunction

  function automatic logic [3:0] above(logic [1:0] alternative);
    return 4'b1110 << alternative;
  endfunction

  // A capture that starts behind W - HELD fails first, since W - HELD never
  // moves back. Otherwise bytes past W wait on an open stream and fail on a
  // closed one.
  //
  // Both tests use slack = start + HELD - W. With the payload present,
  // W - start lies below 2^15 + 766 and the slack lies below 4096 exactly
  // when W - start is at most HELD. With the payload past W, W - start lies
  // between -2^15 and 765, so the slack lies between -765 and 2^15 + 2047,
  // and bits 15 and 14 are both set exactly when it is negative.
  function automatic logic [1:0] judge(logic beyond, logic [3:0] slack_high, logic open);
    if (beyond) begin
      return (open && !(slack_high[3] && slack_high[2])) ? OUTCOME_WAIT : OUTCOME_FAIL;
    end else if (slack_high != 4'd0) begin
      return OUTCOME_FAIL;
    end else begin
      return OUTCOME_READ;
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Declarations
  // ----------------------------------------------------------------------------

  context_t               active;
  context_t               standby;
  context_t               active_step;
  context_t               alloc_context;
  context_t               alloc_step;
  context_t               resume_context;
  context_t               active_d;
  context_t               standby_d;

  read_t                  pick;
  read_t                  pick_d;
  read_t                  read_stage;
  read_t                  align_stage;

  logic [4:0]             pick_offset_a;
  logic [4:0]             pick_offset_b;
  logic [4:0]             pick_offset_a_d;
  logic [4:0]             pick_offset_b_d;
  logic [4:0]             read_offset_a;
  logic [4:0]             read_offset_b;
  logic [7:0]             pick_a_even;
  logic [7:0]             pick_a_odd;
  logic [7:0]             pick_b_even;
  logic [7:0]             pick_b_odd;
  logic [7:0]             pick_a_even_d;
  logic [7:0]             pick_a_odd_d;
  logic [7:0]             pick_b_even_d;
  logic [7:0]             pick_b_odd_d;

  logic                   cm_match;
  logic                   cm_mismatch;
  logic                   read_cancel;
  logic                   read_valid;

  logic [1:0]             active_outcome;
  logic [15:0]            active_start;
  logic [7:0]             active_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]            active_beyond;
  logic [15:0]            active_slack;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                   active_kill;
  logic                   active_skip;
  logic                   active_try;
  logic                   active_first;
  logic                   active_check;
  logic                   active_last;
  logic                   active_same;
  logic                   active_move;
  logic                   active_keeps;

  logic [7:0]             alloc_first_length;
  logic [3:0][1:0]        alloc_outcomes;
  logic [1:0]             alloc_outcome;
  logic                   alloc_ready;
  logic                   fast_pick;

  logic                   standby_ready;
  logic                   resume_ready;

  logic                   launch_stage;
  logic [SLOT_BITS-1:0]   launch_stage_slot;
  logic                   resume_stage;
  logic [SLOT_BITS-1:0]   resume_stage_slot;
  logic                   resume_stage_epoch;
  logic [1:0]             resume_stage_region;
  logic [15:0]            resume_stage_pos;
  logic [3:0]             resume_stage_present;
  logic [1:0]             resume_stage_next;
  logic                   resume_kill;
  logic                   resume_parity;
  logic                   launch_read;

  logic                   compare_stage;
  logic [1:0]             compare_stage_region;

  // ----------------------------------------------------------------------------
  // Compare feedback
  // ----------------------------------------------------------------------------

  assign cm_match    = cm_valid && cm_equal && cm_last;
  assign cm_mismatch = cm_valid && !cm_equal;

  // dead contexts
  function automatic logic context_dead(logic valid, logic [SLOT_BITS-1:0] slot, logic [1:0] region);
    return valid && (slot_done[slot]
                     || (take_valid && take_region == region)
                     || (cm_match && cm_slot == slot)
                     || (check_park && check_slot == slot));
  endfunction

  // ----------------------------------------------------------------------------
  // Active slot
  // ----------------------------------------------------------------------------

  assign active_start  = active.start[active.alternative];
  assign active_length = active.length[active.alternative];
  assign active_last   = active.chunk == 4'((active_length - 8'd1) >> 4);
  assign active_beyond = region_write[active.region] - active.pos - 16'(active_length);
  assign active_slack  = active_start + 16'(region_held[active.region]) - region_write[active.region];

  assign active_outcome = judge(active_beyond[15], active_slack[15:12], region_open[active.region]);

  always_comb begin
    active_kill = context_dead(active.valid, active.slot, active.region);
  end
  assign active_skip  = active.valid && !active_kill
                     && ((cm_mismatch && cm_slot == active.slot && cm_alternative == active.alternative)
                         || (check_event && check_slot == active.slot && check_alternative == active.alternative));
  assign active_try   = active.valid && !active_kill && !active_skip && !bank_claim;
  assign active_first = active.chunk == 4'd0;
  assign active_check = active_try && active_first;
  assign active_same  = active_try && !active_last;
  assign active_move  = (active_try && active_last) || active_skip;

  // The first read of an alternative is issued before its window check is
  // known. The check is registered with the pick, stops the read at stage RD
  // and is applied to the slot a cycle later, so the sums never steer the
  // context registers.
  assign active_keeps = active.valid && !active_kill && !(active_move && active.rest == 4'd0);

  always_comb begin
    active_step = active;
    if (active_same) begin
      active_step.chunk = active.chunk + 4'd1;
    end else if (active_move) begin
      active_step.alternative = first_of(active.rest);
      active_step.rest        = active.rest & ~(4'b0001 << first_of(active.rest));
      active_step.chunk       = 4'd0;
    end
  end

  assign issued_valid = active.valid && !active_kill && active_move && active.rest == 4'd0;
  assign issued_slot  = active.slot;

  // ----------------------------------------------------------------------------
  // New slot
  // ----------------------------------------------------------------------------

  assign alloc_first_length = alloc_length[alloc_first];
  assign alloc_ready        = alloc_valid && alloc_live;

  always_comb begin
    alloc_context             = '0;
    alloc_context.valid       = alloc_ready;
    alloc_context.slot        = alloc_slot;
    alloc_context.epoch       = alloc_epoch;
    alloc_context.region      = alloc_region;
    alloc_context.pos         = alloc_pos;
    alloc_context.start       = alloc_start;
    alloc_context.length      = alloc_length;
    alloc_context.alternative = alloc_first;
    alloc_context.rest        = alloc_present & above(alloc_first);
  end

  // The window check of a new slot is made for every region at once and
  // selected last, because the region comes from the lookup register.
  for (genvar r = 0; r < 4; r++) begin : g_alloc_check
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] beyond;
    logic [15:0] slack;
    /* verilator lint_on UNUSEDSIGNAL */

    assign beyond = region_write[r] - alloc_pos - 16'(alloc_first_length);
    assign slack  = alloc_pos - 16'(alloc_gap) - 16'(alloc_first_length)
                  + 16'(region_held[r]) - region_write[r];
    assign alloc_outcomes[r] = judge(beyond[15], slack[15:12], region_open[r]);
  end

  assign alloc_outcome = alloc_outcomes[alloc_region];

  always_comb begin
    alloc_step = alloc_context;
    if (alloc_first_length > 8'd16) begin
      alloc_step.chunk = 4'd1;
    end else begin
      alloc_step.alternative = first_of(alloc_context.rest);
      alloc_step.rest        = alloc_context.rest & ~(4'b0001 << first_of(alloc_context.rest));
      alloc_step.valid       = alloc_context.rest != 4'd0;
    end
  end

  // ----------------------------------------------------------------------------
  // Resume from the capture table
  // ----------------------------------------------------------------------------

  assign launch_read         = launch_stage && !captab_write_pending;
  assign captab_read         = launch_read;
  assign captab_read_address = 6'(launch_stage_slot);

  assign launch_valid = resume_valid && (!launch_stage || launch_read) && (!standby.valid || !active_keeps);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_stage <= 1'b0;
      resume_stage <= 1'b0;
    end else begin
      if (launch_valid) begin
        launch_stage <= 1'b1;
      end else if (launch_read) begin
        launch_stage <= 1'b0;
      end
      resume_stage <= launch_read;
    end
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      launch_stage_slot <= resume_slot;
    end
    if (launch_read) begin
      resume_stage_slot    <= launch_stage_slot;
      resume_stage_epoch   <= slot_epoch[launch_stage_slot];
      resume_stage_region  <= slot_region[launch_stage_slot];
      resume_stage_pos     <= slot_pos[launch_stage_slot];
      resume_stage_present <= slot_present[launch_stage_slot];
      resume_stage_next    <= slot_next[launch_stage_slot];
    end
  end

  assign resume_kill   = resume_stage && (slot_done[resume_stage_slot]
                                          || slot_epoch[resume_stage_slot] != resume_stage_epoch
                                          || (take_valid && take_region == resume_stage_region)
                                          || (cm_match && cm_slot == resume_stage_slot));
  assign resume_parity = resume_stage && !resume_kill && (captab_error & resume_stage_present) != 4'd0;

  always_comb begin
    resume_context             = '0;
    resume_context.valid       = resume_stage && !resume_kill && !resume_parity;
    resume_context.slot        = resume_stage_slot;
    resume_context.epoch       = resume_stage_epoch;
    resume_context.region      = resume_stage_region;
    resume_context.pos         = resume_stage_pos;
    resume_context.start       = captab_start;
    resume_context.length      = captab_length;
    resume_context.alternative = resume_stage_next;
    resume_context.rest        = resume_stage_present & above(resume_stage_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_parity <= 1'b0;
    end else begin
      err_parity <= resume_parity;
    end
  end

  // ----------------------------------------------------------------------------
  // Context placement
  // ----------------------------------------------------------------------------

  always_comb begin
    standby_ready = standby.valid && !context_dead(standby.valid, standby.slot, standby.region);
  end
  assign resume_ready  = resume_context.valid;

  // A new slot is picked at once only when nothing older is queued for the
  // active register.
  assign fast_pick = alloc_ready && !active.valid && !standby_ready && !resume_ready && !bank_claim;

  // Order of claim on the two context registers: the standby context, the
  // resumed slot, then the new slot.
  always_comb begin
    active_d     = active_step;
    standby_d    = standby;
    alloc_placed = 1'b0;
    alloc_issued = 1'b0;
    return_valid = 1'b0;

    if (!standby_ready) begin
      standby_d.valid = 1'b0;
    end

    if (active_keeps) begin
      if (!standby_ready) begin
        if (resume_ready) begin
          standby_d = resume_context;
        end else if (alloc_ready) begin
          standby_d    = alloc_context;
          alloc_placed = 1'b1;
        end
      end else begin
        return_valid = resume_ready;
      end
    end else if (standby_ready) begin
      active_d        = standby;
      standby_d.valid = 1'b0;
      if (resume_ready) begin
        standby_d = resume_context;
      end else if (alloc_ready) begin
        standby_d    = alloc_context;
        alloc_placed = 1'b1;
      end
    end else if (resume_ready) begin
      active_d        = resume_context;
      standby_d.valid = 1'b0;
      if (alloc_ready) begin
        standby_d    = alloc_context;
        alloc_placed = 1'b1;
      end
    end else if (fast_pick) begin
      active_d        = alloc_step;
      standby_d.valid = 1'b0;
      alloc_placed    = alloc_step.valid;
      alloc_issued    = !alloc_step.valid;
    end else begin
      active_d        = alloc_context;
      standby_d.valid = 1'b0;
      alloc_placed    = alloc_ready;
    end
  end

  assign parity_valid = resume_parity;
  assign return_slot  = resume_stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active.valid  <= 1'b0;
      standby.valid <= 1'b0;
    end else begin
      active  <= active_d;
      standby <= standby_d;
    end
  end

  // ----------------------------------------------------------------------------
  // Pick register, stage PK
  // ----------------------------------------------------------------------------

  // Bank addresses are formed here so that stage RD carries only the cancel
  // gate in front of the chip enables.
  always_comb begin
    logic [1:0]   region;
    logic [10:0]  start;
    logic [10:0]  pos;
    logic [7:0]   length;
    logic [3:0]   chunk;
    logic         last;
    logic [6:0]   line_a;
    logic [6:0]   line_b;

    if (active.valid) begin
      region = active.region;
      start  = active_start[10:0];
      pos    = active.pos[10:0];
      length = active_length;
      chunk  = active.chunk;
      last   = active_last;
    end else begin
      region = alloc_region;
      start  = alloc_start[alloc_first][10:0];
      pos    = alloc_pos[10:0];
      length = alloc_first_length;
      chunk  = 4'd0;
      last   = alloc_first_length <= 8'd16;
    end

    line_a = start[10:4] + 7'(chunk);
    line_b = pos[10:4] + 7'(chunk);

    pick_d.valid       = (active_try && (!active_first || active_outcome == OUTCOME_READ))
                      || (fast_pick && alloc_outcome == OUTCOME_READ);
    pick_d.slot        = active.valid ? active.slot : alloc_slot;
    pick_d.epoch       = active.valid ? active.epoch : alloc_epoch;
    pick_d.alternative = active.valid ? active.alternative : alloc_first;
    pick_d.last        = last;
    pick_d.count       = last ? 4'(length - 8'd1) : 4'hf;
    pick_d.region      = region;

    pick_offset_a_d = {line_a[0], start[3:0]};
    pick_offset_b_d = {line_b[0], pos[3:0]};

    pick_a_odd_d  = {region, line_a[6:1]};
    pick_a_even_d = {region, line_a[6:1] + 6'(line_a[0])};
    pick_b_odd_d  = {region, line_b[6:1]};
    pick_b_even_d = {region, line_b[6:1] + 6'(line_b[0])};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick.valid  <= 1'b0;
      check_event <= 1'b0;
      check_park  <= 1'b0;
    end else begin
      pick.valid  <= pick_d.valid;
      check_event <= (active_check && active_outcome != OUTCOME_READ)
                  || (fast_pick && alloc_outcome != OUTCOME_READ);
      check_park  <= (active_check && active_outcome == OUTCOME_WAIT)
                  || (fast_pick && alloc_outcome == OUTCOME_WAIT);
    end
  end

  assign check_slot        = pick.slot;
  assign check_alternative = pick.alternative;

  always_ff @(posedge clk) begin
    if (active_try || fast_pick) begin
      pick.slot        <= pick_d.slot;
      pick.epoch       <= pick_d.epoch;
      pick.alternative <= pick_d.alternative;
      pick.last        <= pick_d.last;
      pick.count       <= pick_d.count;
      pick.region      <= pick_d.region;
      pick_offset_a    <= pick_offset_a_d;
      pick_offset_b    <= pick_offset_b_d;
      pick_a_even      <= pick_a_even_d;
      pick_a_odd       <= pick_a_odd_d;
      pick_b_even      <= pick_b_even_d;
      pick_b_odd       <= pick_b_odd_d;
    end
  end

  // ----------------------------------------------------------------------------
  // Window read, stage RD
  // ----------------------------------------------------------------------------

  // The registered compare result gates the chip enables of the slot's read in
  // the very next cycle. This compare-to-cancel loop cannot take a register, so
  // it is kept to the slot compare and one gate.
  assign read_cancel = (cm_valid && cm_slot == pick.slot
                        && (cm_equal ? cm_last : cm_alternative == pick.alternative))
                    || (take_valid && take_region == pick.region);
  assign read_valid  = pick.valid && !read_cancel;

  assign read_a_valid     = read_valid;
  assign read_a_even_addr = pick_a_even;
  assign read_a_odd_addr  = pick_a_odd;
  assign read_b_valid     = read_valid;
  assign read_b_even_addr = pick_b_even;
  assign read_b_odd_addr  = pick_b_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage.valid  <= 1'b0;
      align_stage.valid <= 1'b0;
      compare_stage     <= 1'b0;
    end else begin
      read_stage.valid  <= read_valid;
      align_stage.valid <= read_stage.valid;
      compare_stage     <= align_stage.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_stage.slot        <= pick.slot;
      read_stage.epoch       <= pick.epoch;
      read_stage.alternative <= pick.alternative;
      read_stage.last        <= pick.last;
      read_stage.count       <= pick.count;
      read_stage.region      <= pick.region;
      read_offset_a          <= pick_offset_a;
      read_offset_b          <= pick_offset_b;
    end
    if (read_stage.valid) begin
      align_stage.slot        <= read_stage.slot;
      align_stage.epoch       <= read_stage.epoch;
      align_stage.alternative <= read_stage.alternative;
      align_stage.last        <= read_stage.last;
      align_stage.count       <= read_stage.count;
      align_stage.region      <= read_stage.region;
    end
    if (align_stage.valid) begin
      compare_stage_region <= align_stage.region;
    end
  end

  assign align_enable   = read_stage.valid;
  assign align_a_offset = read_offset_a;
  assign align_b_offset = read_offset_b;

  // ----------------------------------------------------------------------------
  // Drop of stale reads, stage AL
  // ----------------------------------------------------------------------------

  // A read survives only while its slot instance is live and its alternative
  // has not failed. The compare register is bypassed for the one cycle before
  // the slot state catches up.
  assign cmp_valid = align_stage.valid
                  && slot_busy[align_stage.slot]
                  && !slot_done[align_stage.slot]
                  && slot_epoch[align_stage.slot] == align_stage.epoch
                  && !slot_failed[align_stage.slot][align_stage.alternative]
                  && !(cm_valid && cm_slot == align_stage.slot
                       && (cm_equal ? cm_last : cm_alternative == align_stage.alternative))
                  && !(take_valid && take_region == align_stage.region);

  assign cmp_slot        = align_stage.slot;
  assign cmp_alternative = align_stage.alternative;
  assign cmp_last        = align_stage.last;
  assign cmp_count       = align_stage.count;

  // ----------------------------------------------------------------------------
  // Region use and idle
  // ----------------------------------------------------------------------------

  always_comb begin
    region_reading = 4'd0;
    if (pick.valid) begin
      region_reading[pick.region] = 1'b1;
    end
    if (read_stage.valid) begin
      region_reading[read_stage.region] = 1'b1;
    end
    if (align_stage.valid) begin
      region_reading[align_stage.region] = 1'b1;
    end
    if (compare_stage) begin
      region_reading[compare_stage_region] = 1'b1;
    end
  end

  assign idle = !active.valid && !standby.valid && !launch_stage && !resume_stage
             && !pick.valid && !read_stage.valid && !align_stage.valid && !compare_stage;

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

  logic                  mismatch_valid;
  logic [SLOT_BITS-1:0]  mismatch_slot;
  logic [1:0]            mismatch_alternative;
  logic [SLOT_BITS-1:0]  read_slot;
  logic [1:0]            read_alternative;

  assign mismatch_valid       = cm_mismatch;
  assign mismatch_slot        = cm_slot;
  assign mismatch_alternative = cm_alternative;
  assign read_slot            = pick.slot;
  assign read_alternative     = pick.alternative;

  cancel_gate : assert property (@(posedge clk) disable iff (!checking)
    mismatch_valid |-> !(read_valid && read_slot == mismatch_slot && read_alternative == mismatch_alternative));

  failed_read : assert property (@(posedge clk) disable iff (!checking)
    read_valid && slot_epoch[read_slot] == pick.epoch |-> !slot_failed[read_slot][read_alternative]);

  claim_free : assert property (@(posedge clk) disable iff (!checking)
    bank_claim |=> !read_valid);
`endif

endmodule
