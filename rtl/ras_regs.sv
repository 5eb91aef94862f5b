// ============================================================================
// ras_regs.sv
// AXI4-Lite registers, parameter send and lane status
// ============================================================================

module ras_regs #(
  parameter int LANES = 5
) (
  input  logic              ctrl_clk,
  input  logic              ctrl_rst_n_sync,
  input  logic              core_rst_n_sync,

  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_awvalid,
  output logic              s_axi_awready,
  input  logic [31:0]       s_axi_wdata,
  input  logic [3:0]        s_axi_wstrb,
  input  logic              s_axi_wvalid,
  output logic              s_axi_wready,
  output logic [1:0]        s_axi_bresp,
  output logic              s_axi_bvalid,
  input  logic              s_axi_bready,
  input  logic [11:0]       s_axi_araddr,
  input  logic              s_axi_arvalid,
  output logic              s_axi_arready,
  output logic [31:0]       s_axi_rdata,
  output logic [1:0]        s_axi_rresp,
  output logic              s_axi_rvalid,
  input  logic              s_axi_rready,

  output logic [15:0]       par_data,
  output logic [2:0]        par_index,
  output logic              par_we,
  output logic              par_commit,
  output logic [LANES-1:0]  lane_enable,

  input  logic [LANES-1:0]  stat_line_done,
  input  logic [LANES-1:0]  stat_stall
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]       ID_INDEX     = 10'h000;
  localparam logic [9:0]       ENABLE_INDEX = 10'h001;
  localparam logic [9:0]       COMMIT_INDEX = 10'h002;
  localparam logic [9:0]       WINDOW_INDEX = 10'h003;
  localparam logic [9:0]       COEF_INDEX   = 10'h004;
  localparam logic [9:0]       STATUS_INDEX = 10'h010;

  localparam logic [31:0]      ID_VALUE     = 32'h5241_0100 | 32'(LANES);

  // Reset set, c4 first
  localparam logic [17:0]      WINDOW_RESET = 18'h0_0040;
  localparam logic [4:0][15:0] COEF_RESET   = {16'h0800, 16'h0800, 16'h1000, 16'h2000, 16'h4000};

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  logic        write_ready;
  logic        write_response;
  logic        write_accept;
  logic [9:0]  write_index;
  logic [31:0] write_mask;
  logic        send_request;
  logic        send_trigger;
  logic        send_busy;

  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_index  = s_axi_awaddr[11:2];

  always_comb begin
    for (int byte_lane = 0; byte_lane < 4; byte_lane++) begin
      write_mask[8*byte_lane +: 8] = {8{s_axi_wstrb[byte_lane]}};
    end
  end

  // Ready is a one-cycle registered pulse, so no port-to-port path exists.
  // It is held off while a send is queued or running, or about to start.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n_sync) begin
      write_ready    <= 1'b0;
      write_response <= 1'b0;
    end else begin
      write_ready    <= s_axi_awvalid & s_axi_wvalid & ~write_ready
                      & (~write_response | s_axi_bready)
                      & ~send_request & ~send_trigger & ~par_we;
      if (write_accept) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Pending and committed sets, enables
  // --------------------------------------------------------------------------

  logic [17:0]       window_pending;
  logic [4:0][15:0]  coef_pending;
  logic [17:0]       window_committed;
  logic [4:0][15:0]  coef_committed;
  logic [LANES-1:0]  enable;
  logic              commit_write;

  assign commit_write = write_accept & (write_index == COMMIT_INDEX)
                      & s_axi_wstrb[0] & s_axi_wdata[0];

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n_sync) begin
      window_pending   <= WINDOW_RESET;
      coef_pending     <= COEF_RESET;
      window_committed <= WINDOW_RESET;
      coef_committed   <= COEF_RESET;
      enable           <= '1;
    end else begin
      if (write_accept & (write_index == ENABLE_INDEX)) begin
        enable <= (enable & ~write_mask[LANES-1:0]) | (s_axi_wdata[LANES-1:0] & write_mask[LANES-1:0]);
      end

      if (write_accept & (write_index == WINDOW_INDEX)) begin
        window_pending <= (window_pending & ~write_mask[17:0]) | (s_axi_wdata[17:0] & write_mask[17:0]);
      end

      for (int coef = 0; coef < 5; coef++) begin
        if (write_accept & (write_index == COEF_INDEX + 10'(coef))) begin
          coef_pending[coef] <= (coef_pending[coef] & ~write_mask[15:0]) | (s_axi_wdata[15:0] & write_mask[15:0]);
        end
      end

      if (commit_write) begin
        window_committed <= window_pending;
        coef_committed   <= coef_pending;
      end
    end
  end

  assign lane_enable = enable;

  // --------------------------------------------------------------------------
  // Send sequencer
  // --------------------------------------------------------------------------

  logic        core_running;
  logic        core_release;
  logic        send_start;
  logic        send_next;
  logic [2:0]  next_index;
  logic [15:0] next_word;

  // The core reset level asserts asynchronously, but only its rising edge,
  // which is synchronized, can fire the trigger.
  assign core_release = core_rst_n_sync & ~core_running;
  assign send_trigger = commit_write | core_release;

  // A queued send starts in the commit cycle, so its first word follows the
  // commit at once. A commit write waits one cycle for the committed copy.
  // A core reset abandons the send in flight, because a lane in reset loses
  // the words it misses; the release sends the whole set again.
  assign send_busy  = par_we | par_commit;
  assign send_start = (send_request | core_release) & ~par_we & ~write_ready & core_rst_n_sync;
  assign send_next  = par_we & (par_index != 3'd6) & core_rst_n_sync;
  assign next_index = send_start ? 3'd0 : par_index + 3'd1;

  always_comb begin
    case (next_index)
      3'd0:    next_word = coef_committed[0];
      3'd1:    next_word = coef_committed[1];
      3'd2:    next_word = coef_committed[2];
      3'd3:    next_word = coef_committed[3];
      3'd4:    next_word = coef_committed[4];
      3'd5:    next_word = window_committed[15:0];
      default: next_word = {14'd0, window_committed[17:16]};
    endcase
  end

  // The request resets to one, so the reset set is sent when the block
  // leaves reset.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n_sync) begin
      core_running <= 1'b0;
      send_request <= 1'b1;
      par_we       <= 1'b0;
      par_commit   <= 1'b0;
      par_index    <= 3'd0;
      par_data     <= 16'd0;
    end else begin
      core_running <= core_rst_n_sync;
      send_request <= (send_request | send_trigger) & ~send_start;
      par_we       <= send_start | send_next;
      par_commit   <= par_we & (par_index == 3'd6) & core_rst_n_sync;
      if (send_start | send_next) begin
        par_index <= next_index;
        par_data  <= next_word;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane status
  // --------------------------------------------------------------------------

  logic [LANES-1:0]        line_done_seen;
  logic [LANES-1:0]        stall_seen;
  logic [LANES-1:0][15:0]  line_count;
  logic [LANES-1:0]        stall_flag;
  logic [LANES-1:0]        stall_clear;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      stall_clear[lane] = write_accept & (write_index == STATUS_INDEX + 10'(lane))
                        & s_axi_wstrb[2] & s_axi_wdata[16];
    end
  end

  // Each event pulse lasts two clk cycles, so exactly one ctrl_clk edge
  // captures it and a plain sample counts it once.
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n_sync) begin
      line_done_seen <= '0;
      stall_seen     <= '0;
      line_count     <= '0;
      stall_flag     <= '0;
    end else begin
      line_done_seen <= stat_line_done;
      stall_seen     <= stat_stall;
      stall_flag     <= (stall_flag & ~stall_clear) | stall_seen;
      for (int lane = 0; lane < LANES; lane++) begin
        line_count[lane] <= line_count[lane] + 16'(line_done_seen[lane]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic [9:0]  read_index;
  logic        read_accept;
  logic        read_response;
  logic [17:0] read_value;
  logic [17:0] read_data;
  logic        read_id;

  assign read_index  = s_axi_araddr[11:2];
  assign read_accept = s_axi_arvalid & ~read_response;

  always_comb begin
    read_value = 18'd0;
    case (read_index)
      ID_INDEX:           read_value = ID_VALUE[17:0];
      ENABLE_INDEX:       read_value[LANES-1:0] = enable;
      COMMIT_INDEX:       read_value[1:0] = {send_request & send_busy, send_request | send_busy};
      WINDOW_INDEX:       read_value[17:0] = window_pending;
      COEF_INDEX:         read_value[15:0] = coef_pending[0];
      COEF_INDEX + 10'd1: read_value[15:0] = coef_pending[1];
      COEF_INDEX + 10'd2: read_value[15:0] = coef_pending[2];
      COEF_INDEX + 10'd3: read_value[15:0] = coef_pending[3];
      COEF_INDEX + 10'd4: read_value[15:0] = coef_pending[4];
      default: begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (read_index == STATUS_INDEX + 10'(lane)) begin
            read_value[16:0] = {stall_flag[lane], line_count[lane]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n_sync) begin
      read_response <= 1'b0;
      read_data     <= 18'd0;
      read_id       <= 1'b0;
    end else begin
      if (read_accept) begin
        read_response <= 1'b1;
        read_data     <= read_value;
        read_id       <= read_index == ID_INDEX;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // AXI outputs
  // --------------------------------------------------------------------------

  // Gating with the reset level drops ready and valid at the asynchronous
  // assertion, before the synchronous reset has acted.
  assign s_axi_awready = write_ready & ctrl_rst_n_sync;
  assign s_axi_wready  = write_ready & ctrl_rst_n_sync;
  assign s_axi_bvalid  = write_response & ctrl_rst_n_sync;
  assign s_axi_bresp   = 2'b00;
  assign s_axi_arready = ~read_response & ctrl_rst_n_sync;
  assign s_axi_rvalid  = read_response & ctrl_rst_n_sync;
  // Only ID has bits above 17, so they come from one flag rather than from
  // registers that would be constant.
  assign s_axi_rdata   = {read_id ? ID_VALUE[31:18] : 14'd0, read_data};
  assign s_axi_rresp   = 2'b00;

endmodule
