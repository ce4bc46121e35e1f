// ============================================================================
// brv_engine.sv : engine partition, window and compare
// ============================================================================

module brv_engine #(
  parameter int SLOTS = 32
) (
  input  logic          clk,
  input  logic          rst_n,

  // payload beats
  input  logic          pay_valid,
  input  logic [127:0]  pay_data,
  input  logic [7:0]    pay_sid,
  input  logic [4:0]    pay_bytes,
  input  logic          pay_first,
  input  logic          pay_last,
  output logic          pay_credit,

  // candidates
  input  logic          cand_valid,
  input  logic [63:0]   cand_data,
  output logic          cand_credit,

  // verdicts
  output logic          vrd_valid,
  output logic [31:0]   vrd_data,
  input  logic          vrd_credit,

  // memory BIST
  input  logic          bist_drain,
  input  logic          bist_sel,
  input  logic          bist_clear,
  input  logic          bist_valid,
  input  logic          bist_write,
  input  logic [7:0]    bist_addr,
  input  logic [1:0]    bist_background,
  input  logic          bist_invert,
  output logic [7:0]    bist_fail,

  // status
  output logic          idle,
  output logic          err_drop,
  output logic          err_parity,

  // scan
  input  logic          scan_mode,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]    scan_out
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  if (SLOTS < 32 || SLOTS > 64) begin : g_slots_range
    $error("brv_engine: SLOTS must lie in 32..64");
  end

  logic                          engine_rst_n;

  logic [3:0]                    region_valid_next;
  logic [3:0][7:0]               region_sid_next;
  logic [3:0]                    region_open;
  logic [3:0][15:0]              region_write;
  logic [3:0][11:0]              region_held;
  logic                          take_valid;
  logic [1:0]                    take_region;
  logic [3:0]                    region_reading;
  logic [3:0]                    region_hold;
  logic                          bank_claim;
  logic                          ingress_idle;
  logic                          beat_done;
  logic                          cand_hold;

  logic                          write_valid;
  logic                          write_even;
  logic                          write_odd;
  logic [7:0]                    write_even_addr;
  logic [127:0]                  write_even_data;
  logic [7:0]                    write_odd_addr;
  logic [127:0]                  write_odd_data;

  logic                          read_a_valid;
  logic [7:0]                    read_a_even_addr;
  logic [7:0]                    read_a_odd_addr;
  logic                          read_b_valid;
  logic [7:0]                    read_b_even_addr;
  logic [7:0]                    read_b_odd_addr;
  logic [127:0]                  read_a_even_data;
  logic [127:0]                  read_a_odd_data;
  logic [127:0]                  read_b_even_data;
  logic [127:0]                  read_b_odd_data;

  logic                          bist_bank_enable;
  logic                          bist_bank_write;
  logic [7:0]                    bist_bank_addr;
  logic [127:0]                  bist_bank_data;
  logic                          bist_narrow_enable;
  logic                          bist_narrow_write;
  logic [5:0]                    bist_narrow_addr;
  logic [27:0]                   bist_narrow_data;
  logic [3:0][27:0]              capture_data;

  logic                          alloc_valid;
  logic                          alloc_live;
  logic [SLOT_BITS-1:0]          alloc_slot;
  logic                          alloc_epoch;
  logic [1:0]                    alloc_region;
  logic [15:0]                   alloc_pos;
  logic [7:0]                    alloc_gap;
  logic [3:0]                    alloc_present;
  logic [1:0]                    alloc_first;
  logic [3:0][15:0]              alloc_start;
  logic [3:0][7:0]               alloc_length;
  logic                          alloc_placed;
  logic                          alloc_issued;

  logic                          issued_valid;
  logic [SLOT_BITS-1:0]          issued_slot;
  logic                          check_event;
  logic [SLOT_BITS-1:0]          check_slot;
  logic [1:0]                    check_alternative;
  logic                          check_park;
  logic                          launch_valid;
  logic                          return_valid;
  logic                          parity_valid;
  logic [SLOT_BITS-1:0]          return_slot;

  logic                          resume_valid;
  logic [SLOT_BITS-1:0]          resume_slot;
  logic [SLOTS-1:0]              slot_busy;
  logic [SLOTS-1:0]              slot_done;
  logic [SLOTS-1:0]              slot_epoch;
  logic [SLOTS-1:0][3:0]         slot_failed;
  logic [SLOTS-1:0][15:0]        slot_pos;
  logic [SLOTS-1:0][1:0]         slot_region;
  logic [SLOTS-1:0][3:0]         slot_present;
  logic [SLOTS-1:0][1:0]         slot_next;
  logic                          slots_empty;

  logic                          captab_read;
  logic [5:0]                    captab_read_address;
  logic                          captab_write_pending;
  logic [3:0][15:0]              captab_start;
  logic [3:0][7:0]               captab_length;
  logic [3:0]                    captab_error;

  logic                          align_enable;
  logic [4:0]                    align_a_offset;
  logic [4:0]                    align_b_offset;
  logic [127:0]                  aligned_a;
  logic [127:0]                  aligned_b;

  logic                          cmp_valid;
  logic [SLOT_BITS-1:0]          cmp_slot;
  logic [1:0]                    cmp_alternative;
  logic                          cmp_last;
  logic [3:0]                    cmp_count;
  logic                          cm_valid;
  logic [SLOT_BITS-1:0]          cm_slot;
  logic [1:0]                    cm_alternative;
  logic                          cm_last;
  logic                          cm_equal;

  logic                          head_resolved;
  logic [7:0]                    head_sid;
  logic [15:0]                   head_pos;
  logic [3:0]                    head_status;
  logic [1:0]                    head_alternative;
  logic                          retire;
  logic                          sched_idle;

  // ----------------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------------

  brv_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (engine_rst_n)
  );

  // ----------------------------------------------------------------------------
  // Window side
  // ----------------------------------------------------------------------------

  eng_ingress u_ingress (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .bist_sel          (bist_sel),
    .pay_valid         (pay_valid),
    .pay_data          (pay_data),
    .pay_sid           (pay_sid),
    .pay_bytes         (pay_bytes),
    .pay_first         (pay_first),
    .pay_last          (pay_last),
    .pay_credit        (pay_credit),
    .region_valid_next (region_valid_next),
    .region_sid_next   (region_sid_next),
    .region_open       (region_open),
    .region_write      (region_write),
    .region_held       (region_held),
    .take_valid        (take_valid),
    .take_region       (take_region),
    .region_reading    (region_reading),
    .region_hold       (region_hold),
    .bank_claim        (bank_claim),
    .write_valid       (write_valid),
    .write_even        (write_even),
    .write_odd         (write_odd),
    .write_even_addr   (write_even_addr),
    .write_even_data   (write_even_data),
    .write_odd_addr    (write_odd_addr),
    .write_odd_data    (write_odd_data),
    .idle              (ingress_idle),
    .err_drop          (err_drop),
    .beat_done         (beat_done)
  );

  eng_window u_window (
    .clk              (clk),
    .test_enable      (scan_en),
    .write_valid      (write_valid),
    .write_even       (write_even),
    .write_odd        (write_odd),
    .write_even_addr  (write_even_addr),
    .write_even_data  (write_even_data),
    .write_odd_addr   (write_odd_addr),
    .write_odd_data   (write_odd_data),
    .read_a_valid     (read_a_valid),
    .read_a_even_addr (read_a_even_addr),
    .read_a_odd_addr  (read_a_odd_addr),
    .read_b_valid     (read_b_valid),
    .read_b_even_addr (read_b_even_addr),
    .read_b_odd_addr  (read_b_odd_addr),
    .read_a_even_data (read_a_even_data),
    .read_a_odd_data  (read_a_odd_data),
    .read_b_even_data (read_b_even_data),
    .read_b_odd_data  (read_b_odd_data),
    .bist_sel         (bist_sel),
    .bist_enable      (bist_bank_enable),
    .bist_write       (bist_bank_write),
    .bist_addr        (bist_bank_addr),
    .bist_data        (bist_bank_data)
  );

  eng_bist u_bist (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .bist_sel           (bist_sel),
    .bist_clear         (bist_clear),
    .bist_valid         (bist_valid),
    .bist_write         (bist_write),
    .bist_addr          (bist_addr),
    .bist_background    (bist_background),
    .bist_invert        (bist_invert),
    .bist_bank_enable   (bist_bank_enable),
    .bist_bank_write    (bist_bank_write),
    .bist_bank_addr     (bist_bank_addr),
    .bist_bank_data     (bist_bank_data),
    .bist_narrow_enable (bist_narrow_enable),
    .bist_narrow_write  (bist_narrow_write),
    .bist_narrow_addr   (bist_narrow_addr),
    .bist_narrow_data   (bist_narrow_data),
    .window_data        ({read_b_odd_data, read_b_even_data, read_a_odd_data, read_a_even_data}),
    .capture_data       (capture_data),
    .fail               (bist_fail)
  );

  // ----------------------------------------------------------------------------
  // Compare side
  // ----------------------------------------------------------------------------

  // BIST drain request, registered at the spine
  logic drain;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      drain <= 1'b0;
    end else begin
      drain <= bist_drain;
    end
  end

  // A candidate is looked up only after every beat that reached the engine
  // no later than it has updated the region table (design review R14).
  eng_order u_order (
    .clk         (clk),
    .rst_n       (engine_rst_n),
    .pay_valid   (pay_valid),
    .beat_done   (beat_done),
    .cand_valid  (cand_valid),
    .alloc_valid (alloc_valid),
    .cand_hold   (cand_hold)
  );

  eng_slots #(
    .SLOTS (SLOTS)
  ) u_slots (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .cand_valid        (cand_valid),
    .cand_data         (cand_data),
    .cand_credit       (cand_credit),
    .cand_hold         (cand_hold),
    .region_valid_next (region_valid_next),
    .region_sid_next   (region_sid_next),
    .region_open       (region_open),
    .region_write      (region_write),
    .take_valid        (take_valid),
    .take_region       (take_region),
    .drain             (drain),
    .region_hold       (region_hold),
    .alloc_valid       (alloc_valid),
    .alloc_live        (alloc_live),
    .alloc_slot        (alloc_slot),
    .alloc_epoch       (alloc_epoch),
    .alloc_region      (alloc_region),
    .alloc_pos         (alloc_pos),
    .alloc_gap         (alloc_gap),
    .alloc_present     (alloc_present),
    .alloc_first       (alloc_first),
    .alloc_start       (alloc_start),
    .alloc_length      (alloc_length),
    .alloc_placed      (alloc_placed),
    .alloc_issued      (alloc_issued),
    .issued_valid      (issued_valid),
    .issued_slot       (issued_slot),
    .check_event       (check_event),
    .check_slot        (check_slot),
    .check_alternative (check_alternative),
    .check_park        (check_park),
    .launch_valid      (launch_valid),
    .return_valid      (return_valid),
    .parity_valid      (parity_valid),
    .return_slot       (return_slot),
    .cm_valid          (cm_valid),
    .cm_slot           (cm_slot),
    .cm_alternative    (cm_alternative),
    .cm_last           (cm_last),
    .cm_equal          (cm_equal),
    .resume_valid      (resume_valid),
    .resume_slot       (resume_slot),
    .slot_busy         (slot_busy),
    .slot_done         (slot_done),
    .slot_epoch        (slot_epoch),
    .slot_failed       (slot_failed),
    .slot_pos          (slot_pos),
    .slot_region       (slot_region),
    .slot_present      (slot_present),
    .slot_next         (slot_next),
    .head_resolved     (head_resolved),
    .head_sid          (head_sid),
    .head_pos          (head_pos),
    .head_status       (head_status),
    .head_alternative  (head_alternative),
    .retire            (retire),
    .empty             (slots_empty)
  );

  eng_captab u_captab (
    .clk                (clk),
    .rst_n              (engine_rst_n),
    .test_enable        (scan_en),
    .write_enable       (alloc_live),
    .write_address      (6'(alloc_slot)),
    .write_start        (alloc_start),
    .write_length       (alloc_length),
    .write_pending      (captab_write_pending),
    .read_enable        (captab_read),
    .read_address       (captab_read_address),
    .read_start         (captab_start),
    .read_length        (captab_length),
    .read_error         (captab_error),
    .bist_sel           (bist_sel),
    .bist_narrow_enable (bist_narrow_enable),
    .bist_narrow_write  (bist_narrow_write),
    .bist_narrow_addr   (bist_narrow_addr),
    .bist_narrow_data   (bist_narrow_data),
    .capture_data       (capture_data)
  );

  eng_sched #(
    .SLOTS (SLOTS)
  ) u_sched (
    .clk                  (clk),
    .rst_n                (engine_rst_n),
    .bank_claim           (bank_claim),
    .region_open          (region_open),
    .region_write         (region_write),
    .region_held          (region_held),
    .take_valid           (take_valid),
    .take_region          (take_region),
    .region_reading       (region_reading),
    .alloc_valid          (alloc_valid),
    .alloc_live           (alloc_live),
    .alloc_slot           (alloc_slot),
    .alloc_epoch          (alloc_epoch),
    .alloc_region         (alloc_region),
    .alloc_pos            (alloc_pos),
    .alloc_gap            (alloc_gap),
    .alloc_present        (alloc_present),
    .alloc_first          (alloc_first),
    .alloc_start          (alloc_start),
    .alloc_length         (alloc_length),
    .alloc_placed         (alloc_placed),
    .alloc_issued         (alloc_issued),
    .resume_valid         (resume_valid),
    .resume_slot          (resume_slot),
    .slot_busy            (slot_busy),
    .slot_done            (slot_done),
    .slot_epoch           (slot_epoch),
    .slot_failed          (slot_failed),
    .slot_pos             (slot_pos),
    .slot_region          (slot_region),
    .slot_present         (slot_present),
    .slot_next            (slot_next),
    .issued_valid         (issued_valid),
    .issued_slot          (issued_slot),
    .check_event          (check_event),
    .check_slot           (check_slot),
    .check_alternative    (check_alternative),
    .check_park           (check_park),
    .launch_valid         (launch_valid),
    .return_valid         (return_valid),
    .parity_valid         (parity_valid),
    .return_slot          (return_slot),
    .err_parity           (err_parity),
    .captab_read          (captab_read),
    .captab_read_address  (captab_read_address),
    .captab_write_pending (captab_write_pending),
    .captab_start         (captab_start),
    .captab_length        (captab_length),
    .captab_error         (captab_error),
    .read_a_valid         (read_a_valid),
    .read_a_even_addr     (read_a_even_addr),
    .read_a_odd_addr      (read_a_odd_addr),
    .read_b_valid         (read_b_valid),
    .read_b_even_addr     (read_b_even_addr),
    .read_b_odd_addr      (read_b_odd_addr),
    .align_enable         (align_enable),
    .align_a_offset       (align_a_offset),
    .align_b_offset       (align_b_offset),
    .cmp_valid            (cmp_valid),
    .cmp_slot             (cmp_slot),
    .cmp_alternative      (cmp_alternative),
    .cmp_last             (cmp_last),
    .cmp_count            (cmp_count),
    .cm_valid             (cm_valid),
    .cm_slot              (cm_slot),
    .cm_alternative       (cm_alternative),
    .cm_last              (cm_last),
    .cm_equal             (cm_equal),
    .idle                 (sched_idle)
  );

  eng_align u_align_a (
    .clk       (clk),
    .enable    (align_enable),
    .offset    (align_a_offset),
    .even_data (read_a_even_data),
    .odd_data  (read_a_odd_data),
    .aligned   (aligned_a)
  );

  eng_align u_align_b (
    .clk       (clk),
    .enable    (align_enable),
    .offset    (align_b_offset),
    .even_data (read_b_even_data),
    .odd_data  (read_b_odd_data),
    .aligned   (aligned_b)
  );

  eng_cmp #(
    .SLOT_BITS (SLOT_BITS)
  ) u_cmp (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .valid          (cmp_valid),
    .slot           (cmp_slot),
    .alternative    (cmp_alternative),
    .last           (cmp_last),
    .count          (cmp_count),
    .capture        (aligned_a),
    .payload        (aligned_b),
    .cm_valid       (cm_valid),
    .cm_slot        (cm_slot),
    .cm_alternative (cm_alternative),
    .cm_last        (cm_last),
    .cm_equal       (cm_equal)
  );

  eng_retire u_retire (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .head_resolved    (head_resolved),
    .head_sid         (head_sid),
    .head_pos         (head_pos),
    .head_status      (head_status),
    .head_alternative (head_alternative),
    .retire           (retire),
    .vrd_valid        (vrd_valid),
    .vrd_data         (vrd_data),
    .vrd_credit       (vrd_credit)
  );

  // ----------------------------------------------------------------------------
  // Status and scan
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= slots_empty && sched_idle && ingress_idle;
    end
  end

  // chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
