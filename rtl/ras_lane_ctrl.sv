// ============================================================================
// ras_lane_ctrl.sv
// Lane parameter banks, enable, drain and status
// ============================================================================

module ras_lane_ctrl
  import ras_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Parameter bus
  input  logic [15:0]               par_data,
  input  logic [2:0]                par_index,
  input  logic                      par_we,
  input  logic                      par_commit,
  input  logic                      lane_enable,

  // Edge port
  input  logic                      edge_valid,
  input  logic                      edge_ready,
  input  logic                      edge_eol,
  output logic                      edge_accept,

  // Lane events
  input  logic                      line_start,
  input  logic                      line_done,
  input  logic                      starved,

  // Drain and clock gate
  input  logic                      datapath_idle,
  output logic                      core_enable,

  // Parameter sets
  output logic [POS_WIDTH-1:0]      active_window,
  output logic [POS_WIDTH-1:0]      pending_window,
  output logic [COEF_SET_WIDTH-1:0] active_coef,

  // Status
  output logic                      stat_line_done,
  output logic                      stat_stall
);

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  logic [15:0] par_data_q;
  logic [2:0]  par_index_q;
  logic        par_we_q;
  logic        par_commit_q;
  logic        enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      par_data_q   <= '0;
      par_index_q  <= '0;
      par_we_q     <= 1'b0;
      par_commit_q <= 1'b0;
      enable_q     <= 1'b0;
    end else begin
      par_data_q   <= par_data;
      par_index_q  <= par_index;
      par_we_q     <= par_we;
      par_commit_q <= par_commit;
      enable_q     <= lane_enable;
    end
  end

  // --------------------------------------------------------------------------
  // Shadow bank
  // --------------------------------------------------------------------------
  // Words 0 to 4 are c0 to c4, 5 and 6 the window. Each word has its own
  // clock gate, which also runs during reset for the synchronous reset.
  localparam logic [6:0][15:0] RESET_SHADOW = {14'd0, RESET_WINDOW, RESET_COEF};

  logic [COEF_SET_WIDTH-1:0] shadow_coef;
  logic [POS_WIDTH-1:0]      shadow_window;

  for (genvar word = 0; word < 7; word++) begin : g_shadow
    localparam int BITS = word == 6 ? 2 : 16;

    logic            write;
    logic            word_clk;
    logic [BITS-1:0] value;

    assign write = !rst_n || (par_we_q && par_index_q == 3'(word));

    ras_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n)
        value <= RESET_SHADOW[word][BITS-1:0];
      else
        value <= par_data_q[BITS-1:0];
    end
  end

  assign shadow_coef   = {g_shadow[4].value, g_shadow[3].value, g_shadow[2].value, g_shadow[1].value, g_shadow[0].value};
  assign shadow_window = {g_shadow[6].value, g_shadow[5].value};

  // --------------------------------------------------------------------------
  // Pending bank
  // --------------------------------------------------------------------------
  // Outside a pending mark the pending bank equals the active one, so the
  // matcher can take the next line's window from it directly.
  logic                      pending_write;
  logic                      pending_clk;
  logic [COEF_SET_WIDTH-1:0] pending_coef;
  logic                      pending_mark;

  assign pending_write = !rst_n || par_commit_q;

  ras_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_write),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_coef   <= RESET_COEF;
      pending_window <= RESET_WINDOW;
    end else begin
      pending_coef   <= shadow_coef;
      pending_window <= shadow_window;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending_mark <= 1'b0;
    else
      pending_mark <= par_commit_q || (pending_mark && !line_start);
  end

  // --------------------------------------------------------------------------
  // Active bank
  // --------------------------------------------------------------------------
  logic active_write;
  logic active_clk;

  assign active_write = !rst_n || (line_start && pending_mark);

  ras_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_write),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active_coef   <= RESET_COEF;
      active_window <= RESET_WINDOW;
    end else begin
      active_coef   <= pending_coef;
      active_window <= pending_window;
    end
  end

  // --------------------------------------------------------------------------
  // Edge acceptance
  // --------------------------------------------------------------------------
  // Records are taken once the first set has arrived, and while disabled
  // only up to the end of the line in progress.
  logic started;
  logic in_line;
  logic in_line_next;

  assign in_line_next = edge_valid && edge_ready ? !edge_eol : in_line;
  assign edge_accept  = started && (enable_q || in_line_next);

  // --------------------------------------------------------------------------
  // Core clock enable
  // --------------------------------------------------------------------------
  // The data path clock stops only when disabled and drained.
  logic drained;

  assign drained = datapath_idle && !in_line && !edge_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started     <= 1'b0;
      in_line     <= 1'b0;
      core_enable <= 1'b0;
    end else begin
      started     <= started || par_commit_q;
      in_line     <= in_line_next;
      core_enable <= enable_q || !drained;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // Each event is held for two cycles, so one ctrl_clk edge sees it.
  logic line_done_held;
  logic stall_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_done_held <= 1'b0;
      stall_held     <= 1'b0;
      stat_line_done <= 1'b0;
      stat_stall     <= 1'b0;
    end else begin
      line_done_held <= line_done;
      stall_held     <= starved;
      stat_line_done <= line_done || line_done_held;
      stat_stall     <= starved || stall_held;
    end
  end

endmodule
