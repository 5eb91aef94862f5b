// ============================================================================
// reset_tb.sv
// Control outputs known after reset, from an all-X start
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

`ifdef RESET_LANE
  localparam int LANES = 1;
`elsif RESET_LANES
  localparam int LANES = `RESET_LANES;
`else
  localparam int LANES = 5;
`endif

  localparam real HALF_NS       = 5.0;
  localparam int  RESET_CYCLES  = 4;
  localparam int  REPORT_LIMIT  = 10;
  localparam int  MAX_EDGES     = 6;
  localparam int  TIMEOUT       = 2000;

  // ==========================================================================
  // Clocks, resets and options
  // ==========================================================================

  logic    clk             = 1'b0;
  logic    ctrl_clk        = 1'b0;
  logic    rst_n;
  logic    ctrl_rst_n;
  realtime core_release_ns = -1.0;
  realtime ctrl_release_ns = -1.0;
  longint  cycle           = 0;
  int      cycles          = 400;
  bit      busy            = 1'b0;
  string   traffic         = "idle";

  // One process makes both clocks, so that every ctrl_clk edge falls in the
  // time step of a clk rising edge. The outputs are sampled and checked just
  // before each edge, where they have settled.
  initial begin
    forever begin
      #(HALF_NS);
      sample_outputs();
      if (!clk)
        ctrl_clk = !ctrl_clk;
      clk = !clk;
      if (clk)
        cycle++;
    end
  end

  // Both resets are asserted from time zero for their minimum length: four
  // cycles of clk and four of ctrl_clk. The nonblocking assignment gives the
  // registers a falling edge from X.
  initial begin
    rst_n      <= 1'b0;
    ctrl_rst_n <= 1'b0;
    #(2.0 * HALF_NS * RESET_CYCLES);
    rst_n = 1'b1;
    core_release_ns = $realtime;
    #(2.0 * HALF_NS * RESET_CYCLES);
    ctrl_rst_n = 1'b1;
    ctrl_release_ns = $realtime;
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("cycles=%d", cycles));
    if ($value$plusargs("traffic=%s", traffic))
      busy = traffic == "busy";
    if (traffic != "busy" && traffic != "idle")
      $fatal(1, "reset_tb: +traffic=%s, expected idle or busy", traffic);
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [32*LANES-1:0] edge_data  = '0;
  logic [LANES-1:0]    edge_valid = '0;
  wire  [LANES-1:0]    edge_ready;
  wire  [64*LANES-1:0] pix_data;
  wire  [LANES-1:0]    pix_valid;
  logic [LANES-1:0]    pix_ready  = '1;

`ifdef RESET_LANE
  logic [15:0] par_data    = '0;
  logic [2:0]  par_index   = '0;
  logic        par_we      = 1'b0;
  logic        par_commit  = 1'b0;
  logic        lane_enable = 1'b1;
  wire         stat_line_done;
  wire         stat_stall;
  wire  [1:0]  scan_out;

  ras_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out),
    .edge_data      (edge_data),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
    .pix_data       (pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .par_data       (par_data),
    .par_index      (par_index),
    .par_we         (par_we),
    .par_commit     (par_commit),
    .lane_enable    (lane_enable),
    .stat_line_done (stat_line_done),
    .stat_stall     (stat_stall)
  );
`else
  logic [11:0]      s_axi_awaddr  = '0;
  logic             s_axi_awvalid = 1'b0;
  wire              s_axi_awready;
  logic [31:0]      s_axi_wdata   = '0;
  logic [3:0]       s_axi_wstrb   = '0;
  logic             s_axi_wvalid  = 1'b0;
  wire              s_axi_wready;
  wire  [1:0]       s_axi_bresp;
  wire              s_axi_bvalid;
  logic             s_axi_bready  = 1'b1;
  logic [11:0]      s_axi_araddr  = '0;
  logic             s_axi_arvalid = 1'b0;
  wire              s_axi_arready;
  wire  [31:0]      s_axi_rdata;
  wire  [1:0]       s_axi_rresp;
  wire              s_axi_rvalid;
  logic             s_axi_rready  = 1'b1;
  wire  [2*LANES:0] scan_out;

  // The netlist has no parameter: its lane count is fixed in layout
`ifdef RESET_NETLIST
  ras dut (
`else
  ras #(.LANES(LANES)) dut (
`endif
    .clk           (clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .edge_data     (edge_data),
    .edge_valid    (edge_valid),
    .edge_ready    (edge_ready),
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );
`endif

  // ==========================================================================
  // Check
  // ==========================================================================

  // Control outputs of each reset domain, as sampled before the last edge
  logic [LANES-1:0] edge_ready_q;
  logic [LANES-1:0] pix_valid_q;
`ifdef RESET_LANE
  logic             stat_line_done_q;
  logic             stat_stall_q;
`else
  logic             awready_q;
  logic             wready_q;
  logic             arready_q;
  logic             bvalid_q;
  logic             rvalid_q;
`endif

  logic [63:0]      pix_data_q [LANES];

  longint checks       = 0;
  longint unknowns     = 0;
  bit     core_checked = 1'b0;
  bit     ctrl_checked = 1'b0;
  bit     done         = 1'b0;

  function automatic void unknown(input string name, input string value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $error("reset_tb: %s is %s at %0t, cycle %0d after the core reset", name, value,
             $realtime, cycle - RESET_CYCLES);
  endfunction

  function automatic void sample_outputs();
    edge_ready_q = edge_ready;
    pix_valid_q  = pix_valid;
    for (int lane = 0; lane < LANES; lane++)
      pix_data_q[lane] = pix_data[64*lane +: 64];
`ifdef RESET_LANE
    stat_line_done_q = stat_line_done;
    stat_stall_q     = stat_stall;
`else
    awready_q = s_axi_awready;
    wready_q  = s_axi_wready;
    arready_q = s_axi_arready;
    bvalid_q  = s_axi_bvalid;
    rvalid_q  = s_axi_rvalid;
`endif
    if (done)
      return;

    if (core_release_ns >= 0.0 && $realtime > core_release_ns) begin
      core_checked = 1'b1;
      checks++;
      if ($isunknown(edge_ready_q)) unknown("edge_ready", $sformatf("%b", edge_ready_q));
      if ($isunknown(pix_valid_q))  unknown("pix_valid", $sformatf("%b", pix_valid_q));
`ifdef RESET_LANE
      if ($isunknown(stat_line_done_q)) unknown("stat_line_done", $sformatf("%b", stat_line_done_q));
      if ($isunknown(stat_stall_q))     unknown("stat_stall", $sformatf("%b", stat_stall_q));
`endif
    end
`ifndef RESET_LANE
    if (ctrl_release_ns >= 0.0 && $realtime > ctrl_release_ns) begin
      ctrl_checked = 1'b1;
      checks++;
      if ($isunknown(awready_q)) unknown("s_axi_awready", $sformatf("%b", awready_q));
      if ($isunknown(wready_q))  unknown("s_axi_wready", $sformatf("%b", wready_q));
      if ($isunknown(arready_q)) unknown("s_axi_arready", $sformatf("%b", arready_q));
      if ($isunknown(bvalid_q))  unknown("s_axi_bvalid", $sformatf("%b", bvalid_q));
      if ($isunknown(rvalid_q))  unknown("s_axi_rvalid", $sformatf("%b", rvalid_q));
    end
`else
    ctrl_checked = core_checked;
`endif
  endfunction

  // ==========================================================================
  // Edge stream and pixel sink
  // ==========================================================================

  longint      records [LANES];
  longint      beats   [LANES];
  int          left    [LANES];
  int          x_next  [LANES];
  longint      unknown_beats = 0;
  logic [63:0] checksum      = 64'hCBF2_9CE4_8422_2325;

  // Lines of up to six edges in rising x, each closed by eol; an empty line
  // is one record with eol and no_edge set
  function automatic logic [31:0] next_record(input int lane);
    logic [31:0] record = '0;
    if (left[lane] == 0) begin
      left[lane]   = $urandom_range(MAX_EDGES);
      x_next[lane] = $urandom_range(4096 * 32);
      if (left[lane] == 0)
        return 32'h0018_0000;
    end
    x_next[lane] += $urandom_range((4096 * 64 - 1 - x_next[lane]) / (left[lane] + 1));
    record[17:0] = 18'(x_next[lane]);
    record[18]   = $urandom_range(1);
    left[lane]--;
    record[19]   = left[lane] == 0;
    return record;
  endfunction

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (edge_valid[lane] && edge_ready_q[lane] === 1'b1)
        records[lane]++;
      if (pix_valid_q[lane] === 1'b1 && pix_ready[lane]) begin
        beats[lane]++;
        unknown_beats += $isunknown(pix_data_q[lane]);
        checksum = (checksum ^ pix_data_q[lane]) * 64'h0000_0100_0000_01B3;
      end
      if (busy && rst_n && (!edge_valid[lane] || edge_ready_q[lane] === 1'b1)) begin
        edge_valid[lane] <= 1'b0;
        if ($urandom_range(3) != 0) begin
          edge_valid[lane]         <= 1'b1;
          edge_data[32*lane +: 32] <= next_record(lane);
        end
      end
      pix_ready[lane] <= busy ? $urandom_range(3) != 0 : 1'b1;
    end
  end

`ifdef RESET_LANE
  // ==========================================================================
  // Parameter bus, as the register block drives it
  // ==========================================================================

  // Each word is held for two clk cycles, one ctrl_clk cycle
  localparam logic [15:0] RESET_SET [7] = '{16'h4000, 16'h2000, 16'h1000, 16'h0800, 16'h0800,
                                             16'h0040, 16'h0000};

  int issued     = 0;
  int operations = 0;

  task automatic send_set();
    issued++;
    for (int index = 0; index < 7; index++) begin
      @(posedge ctrl_clk);
      par_index <= 3'(index);
      par_data  <= RESET_SET[index];
      par_we    <= 1'b1;
    end
    @(posedge ctrl_clk);
    par_we     <= 1'b0;
    par_index  <= '0;
    par_data   <= '0;
    par_commit <= 1'b1;
    @(posedge ctrl_clk);
    par_commit <= 1'b0;
    operations++;
  endtask

  initial begin
    wait (rst_n === 1'b1);
    if (busy) begin
      repeat (4) @(posedge ctrl_clk);
      send_set();
      repeat (600) @(posedge clk);
      lane_enable <= 1'b0;
      repeat (300) @(posedge clk);
      lane_enable <= 1'b1;
      send_set();
    end
  end
`else
  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int issued     = 0;
  int operations = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    issued++;
    @(posedge ctrl_clk);
    s_axi_awaddr  <= address;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (!(awready_q === 1'b1 && wready_q === 1'b1) && waited < TIMEOUT);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (bvalid_q !== 1'b1 && waited < TIMEOUT);
    if (waited < TIMEOUT)
      operations++;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited = 0;
    issued++;
    @(posedge ctrl_clk);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (arready_q !== 1'b1 && waited < TIMEOUT);
    s_axi_arvalid <= 1'b0;
    do begin
      @(posedge ctrl_clk);
      waited++;
    end while (rvalid_q !== 1'b1 && waited < TIMEOUT);
    if (waited < TIMEOUT)
      operations++;
  endtask

  // Reads, a new parameter set, a lane disabled and enabled again, and
  // a status clear, with BREADY and RREADY held high
  initial begin
    wait (ctrl_rst_n === 1'b1);
    if (busy) begin
      repeat (2) @(posedge ctrl_clk);
      axi_read(12'h000);
      axi_read(12'h008);
      axi_write(12'h00C, 32'h0000_0080);
      axi_write(12'h010, 32'h0000_3000);
      axi_write(12'h008, 32'h0000_0001);
      axi_read(12'h004);
      repeat (200) @(posedge ctrl_clk);
      axi_write(12'h004, ((1 << LANES) - 1) & ~32'h2);
      repeat (200) @(posedge ctrl_clk);
      axi_write(12'h004, (1 << LANES) - 1);
      axi_read(12'h040);
      axi_write(12'h040, 32'h0001_0000);
      axi_read(12'h044);
    end
  end
`endif

  // ==========================================================================
  // Run and summary
  // ==========================================================================

  initial begin
    longint accepted;
    longint rendered;
    bit     idle_lane;

    wait (rst_n === 1'b1 && ctrl_rst_n === 1'b1);
    repeat (cycles) @(posedge clk);
    #(HALF_NS / 2.0);
    done = 1'b1;

    accepted  = 0;
    rendered  = 0;
    idle_lane = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      accepted += records[lane];
      rendered += beats[lane];
      idle_lane |= busy && (records[lane] == 0 || beats[lane] == 0);
    end
    $display("reset_tb: %s traffic, %0d cycles after release, %0d samples, %0d unknown",
             traffic, cycles, checks, unknowns);
    $display("reset_tb: %0d records accepted, %0d beats rendered, %0d register operations",
             accepted, rendered, operations);
    if (operations != issued)
      $error("reset_tb: %0d of %0d register operations did not complete", issued - operations, issued);
    $display("reset_tb: pixel checksum %016h, %0d beats with unknown bits", checksum, unknown_beats);

    if (!core_checked || !ctrl_checked)
      $error("reset_tb: a reset was never released, so its outputs went unchecked");
    if (idle_lane)
      $error("reset_tb: a lane took no record or gave no beat in the busy run");
    if (busy && operations == 0)
      $error("reset_tb: no register operation completed in the busy run");
    if (unknowns == 0 && core_checked && ctrl_checked && !idle_lane && !(busy && operations == 0)
        && operations == issued)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
