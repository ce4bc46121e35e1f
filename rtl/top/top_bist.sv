// ============================================================================
// top_bist.sv : memory BIST sequencer, March C-
// ============================================================================

module top_bist (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // start requests and status clear
  input  logic                                   ahb_start,
  input  logic                                   tap_start,
  input  logic                                   ignored_clear,

  // drain
  output logic                                   hold,
  input  logic                                   steer_empty,
  input  logic [brv_pkg::ENGINES-1:0]            eng_idle,

  // broadcast to the collars
  output logic                                   bist_sel,
  output logic                                   bist_clear,
  output logic                                   bist_valid,
  output logic                                   bist_write,
  output logic [7:0]                             bist_addr,
  output logic [1:0]                             bist_background,
  output logic                                   bist_invert,
  input  logic [brv_pkg::ENGINES*brv_pkg::MACROS-1:0] eng_fail,

  // status
  output logic                                   busy,
  output logic                                   done,
  output logic                                   ignored,
  output logic [brv_pkg::ENGINES*brv_pkg::MACROS-1:0] fail
);

  localparam int ENGINES = brv_pkg::ENGINES;

  // Four quiet cycles cover the spine and engine registers between the last
  // launch and the idle flags seen here. The quiet flag is registered on its
  // own, which delays the steering and engine flags alike.
  localparam logic [2:0] SETTLE_LAST = 3'd3;

  // Eight cycles let the last reads reach the sticky flags before the select
  // falls, and the flags reach this block before done is set.
  localparam logic [2:0] TAIL_LAST   = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    MARCH,
    TAIL,
    RELEASE
  } state_t;

  state_t             state;
  logic [2:0]         wait_count;
  logic [ENGINES-1:0] idle;

  logic [1:0]         background;
  logic [2:0]         element;
  logic [7:0]         address;
  logic               phase;

  logic               start_any;
  logic               quiet;
  logic               element_down;
  logic               element_pair;
  logic               address_done;
  logic               last_address;
  logic               op_write;
  logic               op_invert;

  // ----------------------------------------------------------------------------
  // Spine inputs
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle  <= '0;
      fail  <= '0;
      quiet <= 1'b0;
    end else begin
      idle  <= eng_idle;
      fail  <= eng_fail;
      quiet <= steer_empty & (&idle);
    end
  end

  // ----------------------------------------------------------------------------
  // March C- operation decode
  // ----------------------------------------------------------------------------

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign element_down = (element == 3'd3) || (element == 3'd4);
  assign element_pair = (element != 3'd0) && (element != 3'd5);
  assign address_done = !element_pair || phase;
  assign last_address = element_down ? (address == 8'd0) : (address == 8'd255);
  assign op_write     = (element == 3'd0) || phase;

  always_comb begin
    case (element)
      3'd1,
      3'd3:    op_invert = phase;
      3'd2,
      3'd4:    op_invert = !phase;
      default: op_invert = 1'b0;
    endcase
  end

  // ----------------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------------

  assign start_any = ahb_start | tap_start;
  assign busy      = state != IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      wait_count <= 3'd0;
      hold       <= 1'b0;
      bist_sel   <= 1'b0;
      bist_clear <= 1'b0;
      done       <= 1'b0;
      background <= 2'd0;
      element    <= 3'd0;
      address    <= 8'd0;
      phase      <= 1'b0;
    end else begin
      bist_clear <= 1'b0;

      case (state)
        IDLE: begin
          if (start_any) begin
            state      <= DRAIN;
            wait_count <= 3'd0;
            hold       <= 1'b1;
            done       <= 1'b0;
          end
        end

        DRAIN: begin
          if (!quiet) begin
            wait_count <= 3'd0;
          end else if (wait_count != SETTLE_LAST) begin
            wait_count <= wait_count + 3'd1;
          end else begin
            state      <= CLEAR;
            bist_sel   <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        CLEAR: begin
          state      <= MARCH;
          background <= 2'd0;
          element    <= 3'd0;
          address    <= 8'd0;
          phase      <= 1'b0;
        end

        MARCH: begin
          if (!address_done) begin
            phase <= 1'b1;
          end else begin
            phase <= 1'b0;
            if (!last_address) begin
              address <= element_down ? address - 8'd1 : address + 8'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
            end else begin
              element    <= 3'd0;
              address    <= 8'd0;
              background <= background + 2'd1;
              if (background == 2'd3) begin
                state      <= TAIL;
                wait_count <= 3'd0;
              end
            end
          end
        end

        TAIL: begin
          if (wait_count != TAIL_LAST) begin
            wait_count <= wait_count + 3'd1;
          end else begin
            state      <= RELEASE;
            wait_count <= 3'd0;
            bist_sel   <= 1'b0;
          end
        end

        RELEASE: begin
          if (wait_count != TAIL_LAST) begin
            wait_count <= wait_count + 3'd1;
          end else begin
            state <= IDLE;
            hold  <= 1'b0;
            done  <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------------
  // Broadcast registers
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_valid      <= 1'b0;
      bist_write      <= 1'b0;
      bist_addr       <= 8'd0;
      bist_background <= 2'd0;
      bist_invert     <= 1'b0;
    end else begin
      bist_valid      <= state == MARCH;
      bist_write      <= op_write;
      bist_addr       <= address;
      bist_background <= background;
      bist_invert     <= op_invert;
    end
  end

  // ----------------------------------------------------------------------------
  // Start ignored
  // ----------------------------------------------------------------------------

  // Two starts in one cycle give one run and count as ignored.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ignored <= 1'b0;
    end else if ((start_any && busy) || (ahb_start && tap_start)) begin
      ignored <= 1'b1;
    end else if (ignored_clear) begin
      ignored <= 1'b0;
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

  assert property (@(posedge clk) disable iff (!checking) $stable(bist_sel) || &idle)
    else $error("BIST select changed while an engine was busy");
`endif

endmodule
