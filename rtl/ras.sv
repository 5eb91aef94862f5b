// ============================================================================
// ras.sv
// Rasterizer top: lanes, register block, resets
// ============================================================================

module ras #(
  parameter int LANES = 5
) (
  input  logic                 clk,
  input  logic                 ctrl_clk,
  input  logic                 rst_n,
  input  logic                 ctrl_rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [2*LANES:0]     scan_in,
  output logic [2*LANES:0]     scan_out,

  input  logic [32*LANES-1:0]  edge_data,
  input  logic [LANES-1:0]     edge_valid,
  output logic [LANES-1:0]     edge_ready,

  output logic [64*LANES-1:0]  pix_data,
  output logic [LANES-1:0]     pix_valid,
  input  logic [LANES-1:0]     pix_ready,

  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  output logic [1:0]           s_axi_bresp,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  input  logic [11:0]          s_axi_araddr,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready
);

  // --------------------------------------------------------------------------
  // Control domain
  // --------------------------------------------------------------------------

  logic              ctrl_rst_n_sync;
  logic              core_rst_n_sync;
  logic [15:0]       par_data;
  logic [2:0]        par_index;
  logic              par_we;
  logic              par_commit;
  logic [LANES-1:0]  lane_enable;
  logic [LANES-1:0]  stat_line_done;
  logic [LANES-1:0]  stat_stall;

  ras_reset_sync u_ctrl_reset_sync (
    .clk        (ctrl_clk),
    .rst_n      (ctrl_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ctrl_rst_n_sync)
  );

  // Core reset as seen by the register block
  ras_reset_sync u_core_reset_seen (
    .clk        (ctrl_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_sync)
  );

  ras_regs #(
    .LANES (LANES)
  ) u_regs (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst_n_sync (ctrl_rst_n_sync),
    .core_rst_n_sync (core_rst_n_sync),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .par_data        (par_data),
    .par_index       (par_index),
    .par_we          (par_we),
    .par_commit      (par_commit),
    .lane_enable     (lane_enable),
    .stat_line_done  (stat_line_done),
    .stat_stall      (stat_stall)
  );

  // Chains are stitched in layout
  assign scan_out[2*LANES] = 1'b0;

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ras_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[2*lane +: 2]),
      .scan_out       (scan_out[2*lane +: 2]),
      .edge_data      (edge_data[32*lane +: 32]),
      .edge_valid     (edge_valid[lane]),
      .edge_ready     (edge_ready[lane]),
      .pix_data       (pix_data[64*lane +: 64]),
      .pix_valid      (pix_valid[lane]),
      .pix_ready      (pix_ready[lane]),
      .par_data       (par_data),
      .par_index      (par_index),
      .par_we         (par_we),
      .par_commit     (par_commit),
      .lane_enable    (lane_enable[lane]),
      .stat_line_done (stat_line_done[lane]),
      .stat_stall     (stat_stall[lane])
    );
  end

endmodule
