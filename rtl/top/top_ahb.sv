// ============================================================================
// top_ahb.sv : AHB-Lite slave and core register file
// ============================================================================

module top_ahb (
  // hclk side
  input  logic                                   ahb_clk,
  input  logic                                   ahb_rst_n,
  input  logic                                   bus_rst_n,
  input  logic                                   core_rst_n_ahb,
  input  logic                                   core_alive_ahb,

  input  logic                                   ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                            ahb_haddr,
  input  logic [1:0]                             ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                   ahb_hwrite,
  input  logic [31:0]                            ahb_hwdata,
  input  logic                                   ahb_hready,
  output logic                                   ahb_hreadyout,
  output logic                                   ahb_hresp,
  output logic [31:0]                            ahb_hrdata,

  // core side
  input  logic                                   core_clk,
  input  logic                                   core_rst_n,
  input  logic                                   ahb_rst_n_core,

  input  logic [brv_pkg::ENGINES-1:0]            eng_err_drop,
  input  logic [brv_pkg::ENGINES-1:0]            eng_err_parity,

  output logic                                   bist_start,
  output logic                                   bist_ignored_clear,
  input  logic                                   bist_busy,
  input  logic                                   bist_done,
  input  logic                                   bist_ignored,
  input  logic [brv_pkg::ENGINES*brv_pkg::MACROS-1:0] bist_fail
);

  localparam int ENGINES = brv_pkg::ENGINES;

  // word offsets (byte offset / 4)
  localparam logic [9:0] WORD_ID          = 10'h000;
  localparam logic [9:0] WORD_SCRATCH     = 10'h001;
  localparam logic [9:0] WORD_CORE_STATUS = 10'h002;
  localparam logic [9:0] WORD_CORE_FIRST  = 10'h004;
  localparam logic [9:0] WORD_CORE_LAST   = 10'h009;

  localparam logic [3:0] CORE_BIST_CTRL   = 4'h4;
  localparam logic [3:0] CORE_BIST_STATUS = 4'h5;
  localparam logic [3:0] CORE_BIST_FAIL0  = 4'h6;
  localparam logic [3:0] CORE_BIST_FAIL1  = 4'h7;
  localparam logic [3:0] CORE_ERR_STATUS  = 4'h8;
  localparam logic [3:0] CORE_DROP_COUNT  = 4'h9;

  typedef enum logic [2:0] {
    READY,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  // hclk side
  // Kept in its own encoding, so that the netlist's state register keeps
  // the RTL's name and width for equivalence.
  (* fsm_encoding = "none" *)
  state_t             state;
  state_t             state_next;
  logic               bus_phase;
  logic               address_phase;
  logic [9:0]         word;
  logic               phase_write;
  logic               early_valid;
  logic [9:0]         early_word;
  logic               early_write;
  logic               core_word;
  logic               scratch_write;
  logic [31:0]        scratch;
  logic [31:0]        local_data;
  logic               link_ahb_rst_n;
  logic               request;
  logic [3:0]         request_word;
  logic               request_write;
  logic [2:0]         request_data;
  logic               acknowledge_ahb;
  logic               answered;

  // core side
  logic               link_core_rst_n;
  logic               request_core;
  logic               acknowledge;
  logic               link_armed;
  logic               take;
  logic [31:0]        core_data;
  logic [31:0]        core_read;
  logic               core_write;
  logic [ENGINES-1:0] drop;
  logic [ENGINES-1:0] parity;
  logic [3:0]         drop_beats;
  logic [16:0]        drop_sum;
  logic [15:0]        drop_count;
  logic [1:0]         err_status;

  // ----------------------------------------------------------------------------
  // Address phase
  // ----------------------------------------------------------------------------

  // every access is taken as a word, whatever ahb_hsize says
  assign bus_phase = ahb_hsel & ahb_hready & ahb_htrans[1];

  // The bus may complete an address phase in the two cycles after hresetn
  // rises, while the synchronized reset still holds the slave. That phase is
  // kept here and replayed when the slave leaves reset, and its data phase
  // waits meanwhile. The flag is cleared from the port, which the bus
  // releases on an hclk edge.
  always_ff @(posedge ahb_clk) begin
    if (!bus_rst_n || ahb_rst_n) begin
      early_valid <= 1'b0;
    end else if (bus_phase) begin
      early_valid <= 1'b1;
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (bus_phase && !ahb_rst_n) begin
      early_word  <= ahb_haddr[11:2];
      early_write <= ahb_hwrite;
    end
  end

  assign address_phase = bus_phase | early_valid;
  assign word          = early_valid ? early_word : ahb_haddr[11:2];
  assign phase_write   = early_valid ? early_write : ahb_hwrite;
  assign core_word     = (word >= WORD_CORE_FIRST) && (word <= WORD_CORE_LAST);

  // ----------------------------------------------------------------------------
  // Response state
  // ----------------------------------------------------------------------------

  logic ready_state;

  assign answered = request == acknowledge_ahb;

  always_comb begin
    state_next = state;
    case (state)
      READY,
      ERROR_LAST: begin
        if (!address_phase || !core_word) begin
          state_next = READY;
        end else if (core_alive_ahb) begin
          state_next = ISSUE;
        end else begin
          state_next = ERROR_FIRST;
        end
      end

      ISSUE: begin
        if (core_alive_ahb) begin
          state_next = WAIT;
        end else begin
          state_next = ERROR_FIRST;
        end
      end

      WAIT: begin
        if (!core_alive_ahb) begin
          state_next = ERROR_FIRST;
        end else if (answered) begin
          state_next = READY;
        end
      end

      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end

      default: begin
        state_next = READY;
      end
    endcase
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      state       <= READY;
      ready_state <= 1'b1;
      ahb_hresp   <= 1'b0;
    end else begin
      state       <= state_next;
      ready_state <= (state_next == READY) || (state_next == ERROR_LAST);
      ahb_hresp   <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  // The ready output is high in reset as AHB requires, and low only while a
  // kept address phase waits for its replay. The flag clears only at an hclk
  // edge, so hresetn masks it at once.
  assign ahb_hreadyout = (ready_state | !ahb_rst_n) & !(early_valid & bus_rst_n);

  // ----------------------------------------------------------------------------
  // hclk registers
  // ----------------------------------------------------------------------------

  // A SCRATCH read right after a SCRATCH write takes the write data, which is
  // still on the bus in this cycle.
  always_comb begin
    case (word)
      WORD_ID:          local_data = brv_pkg::AHB_ID;
      WORD_SCRATCH:     local_data = scratch_write ? ahb_hwdata : scratch;
      WORD_CORE_STATUS: local_data = {31'd0, core_alive_ahb};
      default:          local_data = 32'd0;
    endcase
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      scratch_write <= 1'b0;
      scratch       <= 32'd0;
    end else begin
      scratch_write <= address_phase && phase_write && (word == WORD_SCRATCH);
      if (scratch_write) begin
        scratch <= ahb_hwdata;
      end
    end
  end

  always_ff @(posedge ahb_clk) begin
    if (!ahb_rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (address_phase && !core_word) begin
      ahb_hrdata <= phase_write ? 32'd0 : local_data;
    end else if (state == WAIT && answered) begin
      ahb_hrdata <= request_write ? 32'd0 : core_data;
    end
  end

  // ----------------------------------------------------------------------------
  // Request, hclk side
  // ----------------------------------------------------------------------------

  assign link_ahb_rst_n = ahb_rst_n & core_rst_n_ahb;

  // Word and direction are taken in the address phase and the data in the
  // first data cycle, and all three hold until the acknowledge returns. Only
  // the low three data bits reach a core register.
  always_ff @(posedge ahb_clk) begin
    if (!link_ahb_rst_n) begin
      request       <= 1'b0;
      request_word  <= 4'd0;
      request_write <= 1'b0;
      request_data  <= 3'd0;
    end else begin
      if (state_next == ISSUE) begin
        request_word  <= word[3:0];
        request_write <= phase_write;
      end
      if (state == ISSUE && core_alive_ahb) begin
        request_data <= ahb_hwdata[2:0];
        request      <= ~request;
      end
    end
  end

  brv_sync u_acknowledge_sync (
    .clk      (ahb_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_ahb)
  );

  // ----------------------------------------------------------------------------
  // Request, core side
  // ----------------------------------------------------------------------------

  assign link_core_rst_n = core_rst_n & ahb_rst_n_core;

  brv_sync u_request_sync (
    .clk      (core_clk),
    .data_in  (request),
    .data_out (request_core)
  );

  // After a reset of either side the synchronizer can still show the old
  // request level for two edges, with the words already cleared. A request
  // is taken only out of reset and once the link has shown the level that
  // the reset left.
  always_ff @(posedge core_clk) begin
    if (!link_core_rst_n) begin
      link_armed <= 1'b0;
    end else if (request_core == acknowledge) begin
      link_armed <= 1'b1;
    end
  end

  assign take       = link_core_rst_n & link_armed & (request_core != acknowledge);
  assign core_write = take & request_write;

  always_comb begin
    case (request_word)
      CORE_BIST_STATUS: core_read = {28'd0, |bist_fail, bist_ignored, bist_done, bist_busy};
      CORE_BIST_FAIL0:  core_read = bist_fail[31:0];
      CORE_BIST_FAIL1:  core_read = bist_fail[63:32];
      CORE_ERR_STATUS:  core_read = {30'd0, err_status};
      CORE_DROP_COUNT:  core_read = {16'd0, drop_count};
      default:          core_read = 32'd0;
    endcase
  end

  // The read data holds from the acknowledge until the next request, which
  // is what the hclk side relies on when it loads ahb_hrdata.
  always_ff @(posedge core_clk) begin
    if (!link_core_rst_n) begin
      acknowledge        <= 1'b0;
      core_data          <= 32'd0;
      bist_start         <= 1'b0;
      bist_ignored_clear <= 1'b0;
    end else begin
      bist_start         <= core_write && (request_word == CORE_BIST_CTRL) && request_data[0];
      bist_ignored_clear <= core_write && (request_word == CORE_BIST_STATUS) && request_data[2];
      if (take) begin
        acknowledge <= ~acknowledge;
        core_data   <= request_write ? 32'd0 : core_read;
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Error status and drop count
  // ----------------------------------------------------------------------------

  always_comb begin
    drop_beats = 4'd0;
    for (int e = 0; e < ENGINES; e++) begin
      drop_beats = drop_beats + {3'd0, drop[e]};
    end
  end

  assign drop_sum = {1'b0, drop_count} + {13'd0, drop_beats};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      drop       <= '0;
      parity     <= '0;
      drop_count <= 16'd0;
      err_status <= 2'd0;
    end else begin
      drop       <= eng_err_drop;
      parity     <= eng_err_parity;
      drop_count <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];

      // set wins over a clear in the same cycle
      if (|drop) begin
        err_status[0] <= 1'b1;
      end else if (core_write && request_word == CORE_ERR_STATUS && request_data[0]) begin
        err_status[0] <= 1'b0;
      end
      if (|parity) begin
        err_status[1] <= 1'b1;
      end else if (core_write && request_word == CORE_ERR_STATUS && request_data[1]) begin
        err_status[1] <= 1'b0;
      end
    end
  end

endmodule
