// ============================================================================
// brv_top.sv : Singleton-BRV block top
// ============================================================================

module brv_top (
  // west
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pay_valid,
  output logic         pay_ready,
  input  logic [127:0] pay_data,
  input  logic [7:0]   pay_sid,
  input  logic [4:0]   pay_bytes,
  input  logic         pay_first,
  input  logic         pay_last,
  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [63:0]  cand_data,

  // east
  output logic         vrd_valid,
  input  logic         vrd_ready,
  output logic [31:0]  vrd_data,

  // north
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_hsize,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // south
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int ENGINES = brv_pkg::ENGINES;
  localparam int FLAGS   = brv_pkg::ENGINES * brv_pkg::MACROS;

  // clocks and resets
  logic core_clk;
  logic ahb_clk;
  logic core_rst_n;
  logic ahb_rst_n;
  logic tap_rst_n;
  logic core_rst_n_ahb;
  logic core_rst_n_tap;
  logic ahb_rst_n_core;
  logic tap_rst_n_core;
  logic core_alive_ahb;
  logic core_alive_tap;

  // payload spine
  logic [ENGINES-1:0]       eng_pay_valid;
  logic [127:0]             eng_pay_data;
  logic [7:0]               eng_pay_sid;
  logic [4:0]               eng_pay_bytes;
  logic                     eng_pay_first;
  logic                     eng_pay_last;
  logic [ENGINES-1:0]       eng_pay_credit;

  // candidate spine
  logic [ENGINES-1:0]       eng_cand_valid;
  logic [63:0]              eng_cand_data;
  logic [ENGINES-1:0]       eng_cand_credit;

  // verdict spine
  logic [ENGINES-1:0]       eng_vrd_valid;
  logic [ENGINES-1:0][31:0] eng_vrd_data;
  logic [ENGINES-1:0]       eng_vrd_credit;

  // BIST broadcast and collection
  logic                     bist_sel;
  logic                     bist_clear;
  logic                     bist_valid;
  logic                     bist_write;
  logic [7:0]               bist_addr;
  logic [1:0]               bist_background;
  logic                     bist_invert;
  logic [FLAGS-1:0]         eng_fail;
  logic [ENGINES-1:0]       eng_idle;
  logic [ENGINES-1:0]       eng_err_drop;
  logic [ENGINES-1:0]       eng_err_parity;

  // BIST control and status
  logic                     hold;
  logic                     steer_empty;
  logic                     ahb_start;
  logic                     tap_start;
  logic                     ignored_clear;
  logic                     bist_busy;
  logic                     bist_done;
  logic                     bist_ignored;
  logic [FLAGS-1:0]         bist_fail;

  // scan
  logic [15:0]              eng_scan_out;

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  top_clkrst u_clkrst (
    .clk            (clk),
    .hclk           (hclk),
    .tck            (tck),
    .rst_n          (rst_n),
    .hresetn        (hresetn),
    .trst_n         (trst_n),
    .scan_mode      (scan_mode),
    .core_clk       (core_clk),
    .ahb_clk        (ahb_clk),
    .core_rst_n     (core_rst_n),
    .ahb_rst_n      (ahb_rst_n),
    .tap_rst_n      (tap_rst_n),
    .core_rst_n_ahb (core_rst_n_ahb),
    .core_rst_n_tap (core_rst_n_tap),
    .ahb_rst_n_core (ahb_rst_n_core),
    .tap_rst_n_core (tap_rst_n_core),
    .core_alive_ahb (core_alive_ahb),
    .core_alive_tap (core_alive_tap)
  );

  // ----------------------------------------------------------------------------
  // Steering
  // ----------------------------------------------------------------------------

  top_steer u_steer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .hold            (hold),
    .pay_valid       (pay_valid),
    .pay_ready       (pay_ready),
    .pay_data        (pay_data),
    .pay_sid         (pay_sid),
    .pay_bytes       (pay_bytes),
    .pay_first       (pay_first),
    .pay_last        (pay_last),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_data       (cand_data),
    .eng_pay_valid   (eng_pay_valid),
    .eng_pay_data    (eng_pay_data),
    .eng_pay_sid     (eng_pay_sid),
    .eng_pay_bytes   (eng_pay_bytes),
    .eng_pay_first   (eng_pay_first),
    .eng_pay_last    (eng_pay_last),
    .eng_pay_credit  (eng_pay_credit),
    .eng_cand_valid  (eng_cand_valid),
    .eng_cand_data   (eng_cand_data),
    .eng_cand_credit (eng_cand_credit),
    .empty           (steer_empty)
  );

  // ----------------------------------------------------------------------------
  // Verdict merge
  // ----------------------------------------------------------------------------

  top_merge u_merge (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .eng_vrd_valid  (eng_vrd_valid),
    .eng_vrd_data   (eng_vrd_data),
    .eng_vrd_credit (eng_vrd_credit),
    .vrd_valid      (vrd_valid),
    .vrd_ready      (vrd_ready),
    .vrd_data       (vrd_data)
  );

  // ----------------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------------

  top_ahb u_ahb (
    .ahb_clk            (ahb_clk),
    .ahb_rst_n          (ahb_rst_n),
    .bus_rst_n          (hresetn),
    .core_rst_n_ahb     (core_rst_n_ahb),
    .core_alive_ahb     (core_alive_ahb),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .ahb_rst_n_core     (ahb_rst_n_core),
    .eng_err_drop       (eng_err_drop),
    .eng_err_parity     (eng_err_parity),
    .bist_start         (ahb_start),
    .bist_ignored_clear (ignored_clear),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_ignored       (bist_ignored),
    .bist_fail          (bist_fail)
  );

  // ----------------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------------

  top_bist u_bist (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ahb_start       (ahb_start),
    .tap_start       (tap_start),
    .ignored_clear   (ignored_clear),
    .hold            (hold),
    .steer_empty     (steer_empty),
    .eng_idle        (eng_idle),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .eng_fail        (eng_fail),
    .busy            (bist_busy),
    .done            (bist_done),
    .ignored         (bist_ignored),
    .fail            (bist_fail)
  );

  // ----------------------------------------------------------------------------
  // Test access port
  // ----------------------------------------------------------------------------

  top_tap u_tap (
    .tck            (tck),
    .tap_rst_n      (tap_rst_n),
    .core_rst_n_tap (core_rst_n_tap),
    .core_alive_tap (core_alive_tap),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .tap_rst_n_core (tap_rst_n_core),
    .bist_start     (tap_start),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_ignored   (bist_ignored),
    .bist_fail      (bist_fail)
  );

  // ----------------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------------

  // Each engine takes the raw rst_n and synchronizes it itself.
  brv_engine u_eng_0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[0]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[0]),
    .cand_valid      (eng_cand_valid[0]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[0]),
    .vrd_valid       (eng_vrd_valid[0]),
    .vrd_data        (eng_vrd_data[0]),
    .vrd_credit      (eng_vrd_credit[0]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[7:0]),
    .idle            (eng_idle[0]),
    .err_drop        (eng_err_drop[0]),
    .err_parity      (eng_err_parity[0]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (eng_scan_out[1:0])
  );

  brv_engine u_eng_1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[1]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[1]),
    .cand_valid      (eng_cand_valid[1]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[1]),
    .vrd_valid       (eng_vrd_valid[1]),
    .vrd_data        (eng_vrd_data[1]),
    .vrd_credit      (eng_vrd_credit[1]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[15:8]),
    .idle            (eng_idle[1]),
    .err_drop        (eng_err_drop[1]),
    .err_parity      (eng_err_parity[1]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (eng_scan_out[3:2])
  );

  brv_engine u_eng_2 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[2]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[2]),
    .cand_valid      (eng_cand_valid[2]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[2]),
    .vrd_valid       (eng_vrd_valid[2]),
    .vrd_data        (eng_vrd_data[2]),
    .vrd_credit      (eng_vrd_credit[2]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[23:16]),
    .idle            (eng_idle[2]),
    .err_drop        (eng_err_drop[2]),
    .err_parity      (eng_err_parity[2]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (eng_scan_out[5:4])
  );

  brv_engine u_eng_3 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[3]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[3]),
    .cand_valid      (eng_cand_valid[3]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[3]),
    .vrd_valid       (eng_vrd_valid[3]),
    .vrd_data        (eng_vrd_data[3]),
    .vrd_credit      (eng_vrd_credit[3]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[31:24]),
    .idle            (eng_idle[3]),
    .err_drop        (eng_err_drop[3]),
    .err_parity      (eng_err_parity[3]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (eng_scan_out[7:6])
  );

  brv_engine u_eng_4 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[4]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[4]),
    .cand_valid      (eng_cand_valid[4]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[4]),
    .vrd_valid       (eng_vrd_valid[4]),
    .vrd_data        (eng_vrd_data[4]),
    .vrd_credit      (eng_vrd_credit[4]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[39:32]),
    .idle            (eng_idle[4]),
    .err_drop        (eng_err_drop[4]),
    .err_parity      (eng_err_parity[4]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (eng_scan_out[9:8])
  );

  brv_engine u_eng_5 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[5]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[5]),
    .cand_valid      (eng_cand_valid[5]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[5]),
    .vrd_valid       (eng_vrd_valid[5]),
    .vrd_data        (eng_vrd_data[5]),
    .vrd_credit      (eng_vrd_credit[5]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[47:40]),
    .idle            (eng_idle[5]),
    .err_drop        (eng_err_drop[5]),
    .err_parity      (eng_err_parity[5]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:10]),
    .scan_out        (eng_scan_out[11:10])
  );

  brv_engine u_eng_6 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[6]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[6]),
    .cand_valid      (eng_cand_valid[6]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[6]),
    .vrd_valid       (eng_vrd_valid[6]),
    .vrd_data        (eng_vrd_data[6]),
    .vrd_credit      (eng_vrd_credit[6]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[55:48]),
    .idle            (eng_idle[6]),
    .err_drop        (eng_err_drop[6]),
    .err_parity      (eng_err_parity[6]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[13:12]),
    .scan_out        (eng_scan_out[13:12])
  );

  brv_engine u_eng_7 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .pay_valid       (eng_pay_valid[7]),
    .pay_data        (eng_pay_data),
    .pay_sid         (eng_pay_sid),
    .pay_bytes       (eng_pay_bytes),
    .pay_first       (eng_pay_first),
    .pay_last        (eng_pay_last),
    .pay_credit      (eng_pay_credit[7]),
    .cand_valid      (eng_cand_valid[7]),
    .cand_data       (eng_cand_data),
    .cand_credit     (eng_cand_credit[7]),
    .vrd_valid       (eng_vrd_valid[7]),
    .vrd_data        (eng_vrd_data[7]),
    .vrd_credit      (eng_vrd_credit[7]),
    .bist_drain      (hold),
    .bist_sel        (bist_sel),
    .bist_clear      (bist_clear),
    .bist_valid      (bist_valid),
    .bist_write      (bist_write),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (eng_fail[63:56]),
    .idle            (eng_idle[7]),
    .err_drop        (eng_err_drop[7]),
    .err_parity      (eng_err_parity[7]),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:14]),
    .scan_out        (eng_scan_out[15:14])
  );

  // ----------------------------------------------------------------------------
  // Scan outputs
  // ----------------------------------------------------------------------------

  assign scan_out = eng_scan_out & {16{scan_mode}};

endmodule
