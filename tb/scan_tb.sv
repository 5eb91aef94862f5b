// ============================================================================
// scan_tb.sv
// Scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_tb;

`ifndef SCAN_LANES
  `define SCAN_LANES 5
`endif

`ifdef SCAN_TOP
  localparam int LANES  = `SCAN_LANES;
  localparam int CHAINS = 2 * LANES + 1;
`else
  localparam int CHAINS = 2;
`endif

  localparam real PERIOD_NS  = 40.0;
  localparam int  MAX_CYCLES = 1 << 15;

  // ==========================================================================
  // Shift clock and stimulus
  // ==========================================================================

  // Both clocks come from one net, so they are in phase at 40 ns
  logic              clk     = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] stimulus [MAX_CYCLES];
  int                cycles;
  string             stimulus_file;
  string             trace_file;
  int                trace;

  always #(PERIOD_NS / 2.0) clk = !clk;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef SCAN_TOP
  wire [LANES-1:0]    edge_ready;
  wire [64*LANES-1:0] pix_data;
  wire [LANES-1:0]    pix_valid;
  wire                s_axi_awready;
  wire                s_axi_wready;
  wire [1:0]          s_axi_bresp;
  wire                s_axi_bvalid;
  wire                s_axi_arready;
  wire [31:0]         s_axi_rdata;
  wire [1:0]          s_axi_rresp;
  wire                s_axi_rvalid;

  ras dut (
    .clk           (clk),
    .ctrl_clk      (clk),
    .rst_n         (1'b1),
    .ctrl_rst_n    (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .edge_data     ({32*LANES{1'b0}}),
    .edge_valid    ({LANES{1'b0}}),
    .edge_ready    (edge_ready),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     ({LANES{1'b0}}),
    .s_axi_awaddr  (12'h000),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h000),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0)
  );
`else
  wire        edge_ready;
  wire [63:0] pix_data;
  wire        pix_valid;
  wire        stat_line_done;
  wire        stat_stall;

  ras_lane dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .edge_data      (32'h0),
    .edge_valid     (1'b0),
    .edge_ready     (edge_ready),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (1'b0),
    .par_data       (16'h0),
    .par_index      (3'h0),
    .par_we         (1'b0),
    .par_commit     (1'b0),
    .lane_enable    (1'b0),
    .stat_line_done (stat_line_done),
    .stat_stall     (stat_stall)
  );
`endif

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in changes and scan_out is sampled at the falling edge, away from
  // the rising edge at which the chains shift. Line k of the trace holds
  // scan_out after k shifts, line 0 the state before the first.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("trace=%s", trace_file) ||
        !$value$plusargs("cycles=%d", cycles))
      $fatal(1, "scan_tb: +stimulus=FILE, +trace=FILE and +cycles=N are required");
    if (cycles < 1 || cycles > MAX_CYCLES)
      $fatal(1, "scan_tb: %0d cycles, at most %0d", cycles, MAX_CYCLES);

    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++)
      if ($isunknown(stimulus[cycle]))
        $fatal(1, "scan_tb: %s has no defined line %0d", stimulus_file, cycle);

    trace = $fopen(trace_file, "w");
    if (trace == 0)
      $fatal(1, "scan_tb: cannot write %s", trace_file);

    scan_in = stimulus[0];
    #(PERIOD_NS / 4.0);
    $fdisplay(trace, "%b", scan_out);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(trace, "%b", scan_out);
      if (cycle < cycles)
        scan_in = stimulus[cycle];
    end
    $fclose(trace);
    $display("scan_tb: %0d shifts on %0d chains", cycles, CHAINS);
    $finish;
  end

endmodule
