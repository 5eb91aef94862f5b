// ============================================================================
// ras_tb.sv
// Self-checking top-level testbench of the rasterizer
// ============================================================================

`timescale 1ns/1ps

module ras_tb;

  import ras_tb_pkg::*;

  localparam int LANES          = 5;
  localparam int READY_AFTER_RESET   = 40;
  localparam int SEND_CLK_CYCLES     = 16;
  localparam int READY_AFTER_ENABLE  = 6;
  localparam int DISABLE_SEEN_CYCLES = 8;
  localparam int REPORT_LIMIT   = 40;

  // ==========================================================================
  // Clocks, resets and cycle count
  // ==========================================================================

  real    period_ns  = 10.0;
  logic   clk        = 1'b0;
  logic   ctrl_clk   = 1'b0;
  logic   rst_n      = 1'b1;
  logic   ctrl_rst_n = 1'b1;
  longint cycle      = 0;
  bit     outputs_judged = 1'b0;

  // The testbench samples 1 ps before each rising edge and sets the next
  // values of its outputs there, which the edge itself then drives, so no
  // result depends on the order of processes at the edge. Both
  // clocks change in one time step, so neither domain sees the other's new
  // values at a shared edge.
  localparam realtime SKEW = 0.001;

  event clk_pre;
  event ctrl_pre;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - SKEW);
      -> clk_pre;
      if (!ctrl_clk)
        -> ctrl_pre;
      #(SKEW);
      clk      = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Both resets fall at time zero, so the asynchronous resets see an edge.
  // Flops with a synchronous reset, or reset through a synchronizer, may hold
  // a random start state until the first rising edges, so the outputs are
  // judged from the next sample on.
  initial begin
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    @(posedge clk);
    outputs_judged = 1'b1;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 test_mode = 1'b0;
  logic                 scan_en   = 1'b0;
  logic [2*LANES:0]     scan_in   = '0;
  wire  [2*LANES:0]     scan_out;

  logic [32*LANES-1:0]  edge_data  = '0;
  logic [LANES-1:0]     edge_valid = '0;
  wire  [LANES-1:0]     edge_ready;
  wire  [64*LANES-1:0]  pix_data;
  wire  [LANES-1:0]     pix_valid;
  logic [LANES-1:0]     pix_ready  = '0;

  logic [11:0]          s_axi_awaddr  = '0;
  logic                 s_axi_awvalid = 1'b0;
  wire                  s_axi_awready;
  logic [31:0]          s_axi_wdata   = '0;
  logic [3:0]           s_axi_wstrb   = '0;
  logic                 s_axi_wvalid  = 1'b0;
  wire                  s_axi_wready;
  wire  [1:0]           s_axi_bresp;
  wire                  s_axi_bvalid;
  logic                 s_axi_bready  = 1'b0;
  logic [11:0]          s_axi_araddr  = '0;
  logic                 s_axi_arvalid = 1'b0;
  wire                  s_axi_arready;
  wire  [31:0]          s_axi_rdata;
  wire  [1:0]           s_axi_rresp;
  wire                  s_axi_rvalid;
  logic                 s_axi_rready  = 1'b0;

  ras dut (
    .clk           (clk),
    .ctrl_clk      (ctrl_clk),
    .rst_n         (rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  logic [32*LANES-1:0]  edge_data_next  = '0;
  logic [LANES-1:0]     edge_valid_next = '0;
  logic [LANES-1:0]     pix_ready_next  = '0;
  logic [11:0]          s_axi_awaddr_next  = '0;
  logic                 s_axi_awvalid_next = 1'b0;
  logic [31:0]          s_axi_wdata_next   = '0;
  logic [3:0]           s_axi_wstrb_next   = '0;
  logic                 s_axi_wvalid_next  = 1'b0;
  logic                 s_axi_bready_next  = 1'b0;
  logic [11:0]          s_axi_araddr_next  = '0;
  logic                 s_axi_arvalid_next = 1'b0;
  logic                 s_axi_rready_next  = 1'b0;

  always @(posedge clk) begin
    edge_data  <= edge_data_next;
    edge_valid <= edge_valid_next;
    pix_ready  <= pix_ready_next;
  end

  always @(posedge ctrl_clk) begin
    s_axi_awaddr  <= s_axi_awaddr_next;
    s_axi_awvalid <= s_axi_awvalid_next;
    s_axi_wdata   <= s_axi_wdata_next;
    s_axi_wstrb   <= s_axi_wstrb_next;
    s_axi_wvalid  <= s_axi_wvalid_next;
    s_axi_bready  <= s_axi_bready_next;
    s_axi_araddr  <= s_axi_araddr_next;
    s_axi_arvalid <= s_axi_arvalid_next;
    s_axi_rready  <= s_axi_rready_next;
  end

  // ==========================================================================
  // Errors
  // ==========================================================================

  string test_name = "";
  int    errors    = 0;
  int    reported  = 0;

  function automatic void fail(input string text);
    errors++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $error("%s: %s", test_name, text);
    end
  endfunction

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [31:0] words [CASE_WORDS];
  int          set_count;
  int          segment_count;

  function automatic int set_start(input int set);
    return 5 + 6 * set;
  endfunction

  function automatic int segment_start(input int segment);
    return int'(words[5 + 6 * set_count + segment]);
  endfunction

  function automatic int segment_flags(input int segment);
    return int'(words[segment_start(segment)]);
  endfunction

  function automatic int segment_ranks(input int segment);
    return int'(words[segment_start(segment) + 1]);
  endfunction

  function automatic int segment_set(input int segment, input int rank);
    return int'(words[segment_start(segment) + 2 + rank]);
  endfunction

  function automatic int segment_aux(input int segment);
    return int'(words[segment_start(segment) + 2 + segment_ranks(segment)]);
  endfunction

  function automatic int lane_lines_start(input int segment, input int lane);
    return int'(words[segment_start(segment) + 3 + segment_ranks(segment) + lane]);
  endfunction

  function automatic int line_records(input int at);
    return int'(words[at]);
  endfunction

  function automatic int line_variants(input int at);
    return int'(words[at + 1][15:8]);
  endfunction

  function automatic int line_flags(input int at);
    return int'(words[at + 1][7:0]);
  endfunction

  function automatic int line_edges(input int at);
    return int'(words[at + 2]);
  endfunction

  function automatic int next_line(input int at);
    return at + 3 + line_records(at) + line_variants(at) * (3 + line_edges(at));
  endfunction

  function automatic logic [31:0] line_record(input int at, input int index);
    return words[at + 3 + index];
  endfunction

  // ==========================================================================
  // Lane state
  // ==========================================================================

  // Sources
  bit     src_on      [LANES];
  int     src_at      [LANES];
  int     src_line    [LANES];
  int     src_rec     [LANES];
  int     src_lines   [LANES];
  int     src_limit   [LANES];
  longint src_start_at[LANES];
  int     pause_line  [LANES];
  int     pause_record[LANES];
  int     src_taken   [LANES];
  int     refused     [LANES];
  int     valid_gap   [LANES];
  longint first_accept[LANES][MAX_LINES];

  // Sinks
  bit     snk_on      [LANES];
  int     snk_at      [LANES];
  int     snk_line    [LANES];
  int     snk_beat    [LANES];
  int     snk_lines   [LANES];
  int     snk_rank    [LANES];
  int     ready_gap   [LANES];
  bit     ready_low   [LANES];
  int     hold_after  [LANES];
  longint last_beat   [LANES];
  longint line_end    [LANES][MAX_LINES];
  int     line_rank   [LANES][MAX_LINES];
  int     lines_done  [LANES];
  longint last_line_end[LANES];
  int     segment_now = 0;
  bit     tables_empty = 1'b1;
  longint reset_cycle  = 0;

  // Edges after the last core reset's release, counted from 1, at which
  // edge_valid is driven low on every lane
  int     valid_drops [$];

  logic [63:0] expected  [LANES][VARIANTS][BEATS];
  int          exp_rank  [LANES][VARIANTS];
  bit          exp_alive [LANES][VARIANTS];
  int          exp_count [LANES];
  logic [63:0] got       [LANES][BEATS];
  int          bad_beats [LANES];
  bit          early_seen[LANES];
  int          pixel_points [PIXELS];

  // Protocol and reset monitors
  bit     hold_pix     [LANES];
  logic [63:0] held_data [LANES];
  int     edges_since_release = 0;
  longint release_cycle = -1;
  bit     ready_seen   [LANES];
  bit     ready_check  = 1'b0;
  longint ready_delay  [LANES];
  int     worst_ready_delay = 0;

  bit     awaiting_set = 1'b1;

  // Lines whose first record is accepted after floor_after may use no set
  // below floor_rank
  int     floor_rank  = 0;
  longint floor_after = 0;

  // Enable monitor
  logic [LANES-1:0] enable_bits = '1;
  longint disable_cycle [LANES];
  bit     disable_armed [LANES];
  bit     disable_pending[LANES];
  int     disable_line  [LANES];
  bit     enable_wait   [LANES];
  longint enable_cycle  [LANES];
  int     worst_enable_delay = 0;

  // Straight-edge checks
  int     straight_checked = 0;
  int     straight_worst   = 0;

  // ==========================================================================
  // Expected pixels
  // ==========================================================================

  function automatic void add_inside(input int from, input int to);
    int a = from;
    while (a < to) begin
      int pixel = a >> 6;
      int stop  = ((pixel + 1) << 6) < to ? ((pixel + 1) << 6) : to;
      pixel_points[pixel] += stop - a;
      a = stop;
    end
  endfunction

  function automatic logic [63:0] render(input int lane, input int slot, input int at, input int count);
    int          state = 0;
    int          start  = 0;
    logic [63:0] sum    = CHECKSUM_START;
    for (int p = 0; p < PIXELS; p++)
      pixel_points[p] = 0;
    for (int i = 0; i < count; i++) begin
      int position = int'(words[at + i][17:0]);
      if (state != 0)
        add_inside(start, position);
      state = int'(words[at + i][18]);
      start  = position;
    end
    if (state != 0)
      add_inside(start, PIXELS << 6);
    for (int g = 0; g < BEATS; g++) begin
      logic [63:0] beat = '0;
      for (int i = 0; i < 8; i++)
        beat[8*i +: 8] = gray(pixel_points[8*g + i]);
      expected[lane][slot][g] = beat;
      sum = checksum_step(sum, beat);
    end
    return sum;
  endfunction

  function automatic void prepare_line(input int lane);
    int at    = snk_at[lane];
    int edges = line_edges(at);
    int v_at  = at + 3 + line_records(at);
    int least = snk_rank[lane];
    if (floor_rank > least && snk_line[lane] < MAX_LINES && first_accept[lane][snk_line[lane]] > floor_after)
      least = floor_rank;
    exp_count[lane] = 0;
    bad_beats[lane] = 0;
    for (int v = 0; v < line_variants(at); v++) begin
      int rank = int'(words[v_at]);
      if (rank >= least && exp_count[lane] < VARIANTS) begin
        int          slot = exp_count[lane];
        logic [63:0] sum  = render(lane, slot, v_at + 3, edges);
        if (sum != {words[v_at + 2], words[v_at + 1]})
          fail($sformatf("lane %0d segment %0d line %0d: testbench pixels disagree with the model's checksum",
                         lane, segment_now, snk_line[lane]));
        exp_rank[lane][slot]  = rank;
        exp_alive[lane][slot] = 1'b1;
        exp_count[lane]++;
      end
      v_at += 3 + edges;
    end
    if (exp_count[lane] == 0)
      fail($sformatf("lane %0d segment %0d line %0d: no set left that the line may use (set rank %0d or above)",
                     lane, segment_now, snk_line[lane], least));
  endfunction

  function automatic int first_pixel_difference(input logic [63:0] a, input logic [63:0] b);
    for (int i = 0; i < 8; i++)
      if (a[8*i +: 8] != b[8*i +: 8])
        return i;
    return 0;
  endfunction

  function automatic void take_beat(input int lane, input logic [63:0] data);
    int  beat = snk_beat[lane];
    bit  match_any = 1'b0;
    if (!snk_on[lane] || snk_line[lane] >= snk_lines[lane]) begin
      fail($sformatf("lane %0d: beat %016h with no line expected (segment %0d, %0d lines out, %0d lines in)",
                     lane, data, segment_now, snk_line[lane], src_line[lane]));
      return;
    end

    // the renderer draws a line only once the matcher has finished it
    if (snk_line[lane] >= src_line[lane] && !early_seen[lane]) begin
      fail($sformatf("lane %0d: beat %0d of line %0d before its last record was accepted (segment %0d, %0d records in)",
                     lane, beat, snk_line[lane], segment_now, src_rec[lane]));
      early_seen[lane] = 1'b1;
    end
    if (beat == 0)
      prepare_line(lane);
    got[lane][beat] = data;
    for (int s = 0; s < exp_count[lane]; s++)
      if (exp_alive[lane][s]) begin
        if (expected[lane][s][beat] == data)
          match_any = 1'b1;
        else
          exp_alive[lane][s] = 1'b0;
      end
    if (!match_any && (exp_count[lane] == 0 || data != expected[lane][0][beat])) begin
      if (bad_beats[lane] == 0 && exp_count[lane] > 0) begin
        int i = first_pixel_difference(expected[lane][0][beat], data);
        fail($sformatf("lane %0d segment %0d line %0d beat %0d: expected %016h got %016h (pixel %0d: %0d against %0d)",
                       lane, segment_now, snk_line[lane], beat, expected[lane][0][beat], data,
                       8 * beat + i, expected[lane][0][beat][8*i +: 8], data[8*i +: 8]));
      end
      bad_beats[lane]++;
    end
    snk_beat[lane]++;
    if (snk_beat[lane] == BEATS)
      end_line(lane);
  endfunction

  function automatic void end_line(input int lane);
    int line = snk_line[lane];
    if (bad_beats[lane] > 0) begin
      $display("MISMATCH %s lane %0d segment %0d line %0d: %0d of 512 beats differ from the first allowed set",
               test_name, lane, segment_now, line, bad_beats[lane]);
    end else begin
      for (int s = 0; s < exp_count[lane]; s++)
        if (exp_alive[lane][s]) begin
          snk_rank[lane] = exp_rank[lane][s];
          break;
        end
    end
    if (line < MAX_LINES) begin
      line_end[lane][line]  = cycle;
      line_rank[lane][line] = snk_rank[lane];
    end
    last_line_end[lane] = cycle;
    lines_done[lane]++;
    if (test_name == "straight")
      check_straight(lane, line);
    snk_line[lane]++;
    snk_beat[lane] = 0;
    snk_at[lane]   = next_line(snk_at[lane]);
    early_seen[lane] = 1'b0;
  endfunction

  // ==========================================================================
  // Straight edges against the stated bounds
  // ==========================================================================

  // Drawn position of an isolated edge, from the coverage of the three pixels
  // around it.
  function automatic void check_straight(input int lane, input int line);
    int at   = snk_at[lane];
    int kind = segment_aux(segment_now);
    for (int r = 0; r < line_records(at); r++) begin
      logic [31:0] word = line_record(at, r);
      int x      = int'(word[17:0]);
      int first  = (x >> 6) - 1;
      int covered = 0;
      int y, error_64;
      for (int p = first; p <= first + 2; p++)
        covered += points_of(got[lane][p >> 3][8 * (p & 7) +: 8]);
      y = word[18] ? ((first + 3) << 6) - covered : (first << 6) + covered;
      error_64 = y - x;
      straight_checked++;
      case (kind)
        1: begin
          if (line >= 3 && (error_64 < -4 || error_64 > 4))
            fail($sformatf("lane %0d line %0d: straight edge at %0d + %0d/64 drawn %0d/64 off, beyond the bound of 4/64",
                           lane, line, x >> 6, x & 63, error_64));
          if (line >= 3 && x == 100 * 64 + 63 && error_64 != 0)
            fail($sformatf("lane %0d line %0d: edge at 100 + 63/64 drawn %0d/64 off, stated exact",
                           lane, line, error_64));
          if (line >= 3 && (error_64 > straight_worst || -error_64 > straight_worst))
            straight_worst = error_64 < 0 ? -error_64 : error_64;
        end
        2: if (error_64 > 0 || error_64 < -8)
          fail($sformatf("lane %0d line %0d: pass-through edge at %0d + %0d/64 drawn %0d/64 off, stated 0 to -8/64",
                         lane, line, x >> 6, x & 63, error_64));
        3: if (error_64 != 0)
          fail($sformatf("lane %0d line %0d: edge at %0d + %0d/64 drawn %0d/64 off by a set stated exact",
                         lane, line, x >> 6, x & 63, error_64));
        default: ;
      endcase
    end
  endfunction

  // ==========================================================================
  // Lane streams and monitors
  // ==========================================================================

  function automatic bit source_may_offer(input int lane);
    return src_on[lane] && rst_n && src_line[lane] < src_lines[lane] && src_line[lane] < src_limit[lane]
           && (src_rec[lane] > 0 || cycle >= src_start_at[lane])
           && !(src_line[lane] == pause_line[lane] && src_rec[lane] >= pause_record[lane])
           && !valid_dropped();
  endfunction

  function automatic bit valid_dropped();
    foreach (valid_drops[i])
      if (cycle - release_cycle + 1 == longint'(valid_drops[i]))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit lane_at_boundary(input int lane);
    return src_rec[lane] == 0 && src_line[lane] >= disable_line[lane];
  endfunction

  function automatic bit lane_drained(input int lane);
    return src_rec[lane] == 0 && snk_line[lane] == src_line[lane] && snk_beat[lane] == 0;
  endfunction

  always @(clk_pre) begin
    if (rst_n)
      edges_since_release++;
    else
      edges_since_release = 0;
    if (!rst_n)
      awaiting_set = 1'b1;
    else if (ctrl_rst_n)
      awaiting_set = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      bit taken = 1'b0;

      // outputs held low in reset and on the two edges that release it
      if (outputs_judged && (!rst_n || edges_since_release < 2)) begin
        if (edge_ready[lane])
          fail($sformatf("lane %0d: edge_ready high in core reset", lane));
        if (pix_valid[lane])
          fail($sformatf("lane %0d: pix_valid high in core reset", lane));
        hold_pix[lane] = 1'b0;
      end

      if (awaiting_set && rst_n && !ctrl_rst_n && edge_ready[lane])
        fail($sformatf("lane %0d: edge_ready high after a core reset with no set sent", lane));

      // a send takes eight ctrl_clk cycles after the release, so no set can have arrived sooner
      if (rst_n && release_cycle >= 0 && cycle - release_cycle < SEND_CLK_CYCLES && edge_ready[lane])
        fail($sformatf("lane %0d: edge_ready high %0d cycles after the core reset release, before a parameter send can end",
                       lane, cycle - release_cycle));

      // ready within the stated time of a core reset release
      if (ready_check && rst_n && !ready_seen[lane] && enable_bits[lane]) begin
        if (edge_ready[lane]) begin
          ready_seen[lane]  = 1'b1;
          ready_delay[lane] = cycle - release_cycle;
          if (int'(ready_delay[lane]) > worst_ready_delay)
            worst_ready_delay = int'(ready_delay[lane]);
        end else if (cycle - release_cycle > READY_AFTER_RESET) begin
          fail($sformatf("lane %0d: edge_ready still low %0d cycles after the core reset release",
                         lane, cycle - release_cycle));
          ready_seen[lane] = 1'b1;
        end
      end

      // disabled lanes, judged on the transfers before this edge
      if (disable_pending[lane] && cycle >= disable_cycle[lane] + DISABLE_SEEN_CYCLES) begin
        disable_pending[lane] = 1'b0;
        disable_armed[lane]   = 1'b1;
        disable_line[lane]    = src_line[lane] + (src_rec[lane] > 0 ? 1 : 0);
      end
      if (disable_armed[lane] && rst_n && lane_at_boundary(lane)) begin
        if (edge_ready[lane])
          fail($sformatf("lane %0d: edge_ready high while disabled at a line boundary", lane));
        if (lane_drained(lane) && pix_valid[lane])
          fail($sformatf("lane %0d: pix_valid high while disabled and drained", lane));
      end

      // pixel stream
      if (rst_n && hold_pix[lane]) begin
        if (!pix_valid[lane])
          fail($sformatf("lane %0d: pix_valid fell before the beat was taken (line %0d beat %0d)",
                         lane, snk_line[lane], snk_beat[lane]));
        else if (pix_data[64*lane +: 64] != held_data[lane])
          fail($sformatf("lane %0d: pix_data changed before the beat was taken (line %0d beat %0d)",
                         lane, snk_line[lane], snk_beat[lane]));
      end
      if (rst_n && pix_valid[lane] && pix_ready[lane]) begin
        last_beat[lane] = cycle;
        take_beat(lane, pix_data[64*lane +: 64]);
        if (snk_beat[lane] == 0 && snk_line[lane] == hold_after[lane])
          ready_low[lane] = 1'b1;
      end
      hold_pix[lane]  = rst_n && pix_valid[lane] && !pix_ready[lane];
      held_data[lane] = pix_data[64*lane +: 64];
      pix_ready_next[lane] = !ready_low[lane] && ($urandom_range(99) >= ready_gap[lane]);

      // edge stream
      if (rst_n && edge_valid[lane] && !edge_ready[lane])
        refused[lane]++;
      if (rst_n && edge_valid[lane] && edge_ready[lane]) begin
        taken = 1'b1;
        src_taken[lane]++;
        refused[lane] = 0;
        if (disable_armed[lane] && src_line[lane] >= disable_line[lane])
          fail($sformatf("lane %0d: record %0d of line %0d taken while the lane is disabled",
                         lane, src_rec[lane], src_line[lane]));
        if (src_rec[lane] == 0 && src_line[lane] < MAX_LINES)
          first_accept[lane][src_line[lane]] = cycle;
        src_rec[lane]++;
        if (src_rec[lane] == line_records(src_at[lane])) begin
          src_rec[lane] = 0;
          src_line[lane]++;
          src_at[lane] = next_line(src_at[lane]);
        end
      end
      if (!edge_valid[lane] || taken || !src_on[lane] || !rst_n) begin
        if (source_may_offer(lane) && $urandom_range(99) >= valid_gap[lane]) begin
          edge_valid_next[lane] = 1'b1;
          edge_data_next[32*lane +: 32] = line_record(src_at[lane], src_rec[lane]);
        end else begin
          edge_valid_next[lane] = 1'b0;
        end
      end

      if (enable_wait[lane] && rst_n) begin
        if (edge_ready[lane]) begin
          enable_wait[lane] = 1'b0;
          if (int'(cycle - enable_cycle[lane]) > worst_enable_delay)
            worst_enable_delay = int'(cycle - enable_cycle[lane]);
        end else if (cycle - enable_cycle[lane] > READY_AFTER_ENABLE) begin
          fail($sformatf("lane %0d: edge_ready still low %0d cycles after the enable was written",
                         lane, cycle - enable_cycle[lane]));
          enable_wait[lane] = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int          bready_gap = 0;
  int          rready_gap = 0;
  longint      write_accept_cycle = 0;
  longint      read_accept_cycle  = 0;

  // Register model
  logic [17:0] pending_window = 18'h40;
  logic [15:0] pending_coef [5];
  int          committed_set = 0;
  int          status_base [LANES];
  bit          status_loose[LANES];

  function automatic void note_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb);
    logic [31:0] merged;
    case (address[11:2])
      10'h001: begin
        merged = {24'h0, 3'h0, enable_bits};
        for (int b = 0; b < 4; b++)
          if (strb[b])
            merged[8*b +: 8] = data[8*b +: 8];
        for (int lane = 0; lane < LANES; lane++) begin
          if (enable_bits[lane] && !merged[lane]) begin
            disable_pending[lane] = 1'b1;
            disable_cycle[lane]   = cycle;
            enable_wait[lane]     = 1'b0;
          end
          if (!enable_bits[lane] && merged[lane]) begin
            if (disable_armed[lane] && lane_drained(lane)) begin
              enable_wait[lane]  = 1'b1;
              enable_cycle[lane] = cycle;
            end
            disable_pending[lane] = 1'b0;
            disable_armed[lane]   = 1'b0;
          end
        end
        enable_bits = merged[LANES-1:0];
      end
      10'h003: begin
        merged = {14'h0, pending_window};
        for (int b = 0; b < 3; b++)
          if (strb[b])
            merged[8*b +: 8] = data[8*b +: 8];
        pending_window = merged[17:0];
      end
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008: begin
        int index = int'(address[11:2]) - 4;
        merged = {16'h0, pending_coef[index]};
        for (int b = 0; b < 2; b++)
          if (strb[b])
            merged[8*b +: 8] = data[8*b +: 8];
        pending_coef[index] = merged[15:0];
      end
      default: ;
    endcase
  endfunction

  // A positive `lead` offers the address that many ctrl_clk cycles before
  // the data, a negative one the data before the address.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb,
                           output bit ok, input int lead = 0);
    bit     address_done  = 1'b0;
    bit     data_done     = 1'b0;
    bit     response_seen = 1'b0;
    longint started;
    ok = 1'b0;
    @(ctrl_pre);
    if (!ctrl_rst_n)
      return;
    if (s_axi_awready || s_axi_wready)
      fail($sformatf("write to %03h: AWREADY or WREADY high before the write is offered", address));
    if (lead > 0) begin
      s_axi_awaddr_next  = address;
      s_axi_awvalid_next = 1'b1;
    end else if (lead < 0) begin
      s_axi_wdata_next   = data;
      s_axi_wstrb_next   = strb;
      s_axi_wvalid_next  = 1'b1;
    end
    repeat (lead < 0 ? -lead : lead) begin
      @(ctrl_pre);
      if (s_axi_awready || s_axi_wready)
        fail($sformatf("write to %03h: AWREADY %0d and WREADY %0d with only one of AWVALID and WVALID offered",
                       address, s_axi_awready, s_axi_wready));
    end
    s_axi_awaddr_next  = address;
    s_axi_wdata_next   = data;
    s_axi_wstrb_next   = strb;
    s_axi_awvalid_next = 1'b1;
    s_axi_wvalid_next  = 1'b1;
    started = cycle;
    do begin
      @(ctrl_pre);
      if (!ctrl_rst_n) begin
        s_axi_awvalid_next = 1'b0;
        s_axi_wvalid_next  = 1'b0;
        return;
      end
      if (s_axi_awready != s_axi_wready && s_axi_awvalid && s_axi_wvalid)
        fail($sformatf("write to %03h: AWREADY and WREADY differ", address));
      if (s_axi_awvalid && s_axi_awready) begin
        address_done = 1'b1;
        s_axi_awvalid_next = 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        data_done = 1'b1;
        s_axi_wvalid_next = 1'b0;
      end
      if (cycle - started > 4000) begin
        fail($sformatf("write to %03h not accepted", address));
        s_axi_awvalid_next = 1'b0;
        s_axi_wvalid_next  = 1'b0;
        return;
      end
    end while (!(address_done && data_done));
    write_accept_cycle = cycle;
    note_write(address, data, strb);

    s_axi_bready_next = $urandom_range(99) >= bready_gap;
    forever begin
      @(ctrl_pre);
      if (!ctrl_rst_n) begin
        s_axi_bready_next = 1'b0;
        return;
      end
      if (response_seen && !s_axi_bvalid)
        fail($sformatf("write to %03h: BVALID fell before BREADY", address));
      if (s_axi_bvalid) begin
        response_seen = 1'b1;
        if (s_axi_bready) begin
          if (s_axi_bresp != 2'b00)
            fail($sformatf("write to %03h: BRESP %0d", address, s_axi_bresp));
          break;
        end
      end
      if (cycle - started > 8000) begin
        fail($sformatf("write to %03h: no response", address));
        break;
      end
      s_axi_bready_next = $urandom_range(99) >= bready_gap;
    end
    s_axi_bready_next = 1'b0;
    ok = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit ok);
    bit          response_seen = 1'b0;
    logic [31:0] first_data;
    longint      started;
    ok   = 1'b0;
    data = '0;
    @(ctrl_pre);
    if (!ctrl_rst_n)
      return;
    s_axi_araddr_next  = address;
    s_axi_arvalid_next = 1'b1;
    started = cycle;
    forever begin
      @(ctrl_pre);
      if (!ctrl_rst_n) begin
        s_axi_arvalid_next = 1'b0;
        return;
      end
      if (s_axi_arready) begin
        s_axi_arvalid_next = 1'b0;
        break;
      end
      if (cycle - started > 4000) begin
        fail($sformatf("read of %03h not accepted", address));
        s_axi_arvalid_next = 1'b0;
        return;
      end
    end
    read_accept_cycle = cycle;
    s_axi_rready_next = $urandom_range(99) >= rready_gap;
    forever begin
      @(ctrl_pre);
      if (!ctrl_rst_n) begin
        s_axi_rready_next = 1'b0;
        return;
      end
      if (response_seen && !s_axi_rvalid)
        fail($sformatf("read of %03h: RVALID fell before RREADY", address));
      if (response_seen && s_axi_rvalid && s_axi_rdata != first_data)
        fail($sformatf("read of %03h: RDATA changed before RREADY", address));
      if (s_axi_rvalid) begin
        if (!response_seen)
          first_data = s_axi_rdata;
        response_seen = 1'b1;
        if (s_axi_rready) begin
          data = s_axi_rdata;
          if (s_axi_rresp != 2'b00)
            fail($sformatf("read of %03h: RRESP %0d", address, s_axi_rresp));
          break;
        end
      end
      if (cycle - started > 8000) begin
        fail($sformatf("read of %03h: no response", address));
        break;
      end
      s_axi_rready_next = $urandom_range(99) >= rready_gap;
    end
    s_axi_rready_next = 1'b0;
    ok = 1'b1;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strb = 4'hF);
    bit ok;
    axi_write(address, data, strb, ok);
    if (!ok)
      fail($sformatf("write to %03h cut short", address));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    bit ok;
    axi_read(address, data, ok);
    if (!ok)
      fail($sformatf("read of %03h cut short", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what = "");
    logic [31:0] data;
    read_reg(address, data);
    if (data !== value)
      fail($sformatf("register %03h%s: read %08h, expected %08h", address, what, data, value));
  endtask

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (address[11:2])
      10'h000: return {16'h5241, 8'h01, 8'(LANES)};
      10'h001: return 32'(LANES == 32 ? '1 : (64'(1) << LANES) - 1);
      10'h003: return RESET_WINDOW;
      10'h004, 10'h005, 10'h006, 10'h007, 10'h008: return {16'h0, RESET_COEF[int'(address[11:2]) - 4]};
      default: return 32'h0;
    endcase
  endfunction

  // With lines in flight a count may change while it is read, so the
  // counts are then left to a later expect_status
  task automatic expect_reset_registers(input string what, input bit lines_in_flight = 1'b0);
    for (int a = 0; a < 9; a++)
      if (a != 2)
        expect_reg(12'(4 * a), reset_value(12'(4 * a)), what);
    if (!lines_in_flight)
      for (int lane = 0; lane < LANES; lane++)
        expect_reg(ADDR_STATUS + 12'(4 * lane), 32'h0, what);
  endtask

  task automatic expect_pending(input string what);
    expect_reg(ADDR_WINDOW, {14'h0, pending_window}, what);
    for (int i = 0; i < 5; i++)
      expect_reg(ADDR_COEF0 + 12'(4 * i), {16'h0, pending_coef[i]}, what);
    expect_reg(ADDR_ENABLE, {27'h0, enable_bits}, what);
  endtask

  task automatic expect_status(input string what);
    logic [31:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      int count;
      read_reg(ADDR_STATUS + 12'(4 * lane), data);
      count = (lines_done[lane] - status_base[lane]) & 16'hFFFF;
      if (data[15:0] != 16'(count) && !(status_loose[lane] && data[15:0] == 16'(count - 1)))
        fail($sformatf("STATUS%0d%s: count %0d, expected %0d%s", lane, what, data[15:0], count,
                       status_loose[lane] ? " or one less" : ""));
      if (data[15:0] == 16'(count - 1) && status_loose[lane])
        status_base[lane]++;
      status_loose[lane] = 1'b0;
      if (data[31:17] != 0)
        fail($sformatf("STATUS%0d%s: unused bits read %08h", lane, what, data));
    end
  endtask

  task automatic write_pending(input int set);
    for (int i = 0; i < 5; i++)
      write_reg(ADDR_COEF0 + 12'(4 * i), words[set_start(set) + i]);
    write_reg(ADDR_WINDOW, words[set_start(set) + 5]);
  endtask

  // Polls COMMIT from at once until no send is in progress or queued; `at`
  // is the cycle of the read that saw it, by which the send has ended
  task automatic wait_send_end(output longint at);
    logic [31:0] data;
    longint      started = cycle;
    do begin
      read_reg(ADDR_COMMIT, data);
      if (cycle - started > 2000) begin
        fail("parameter send does not end");
        break;
      end
    end while (data[1:0] != 2'b00);
    at = read_accept_cycle;
  endtask

  task automatic wait_send_done();
    longint at;
    wait_send_end(at);
  endtask

  task automatic commit_set(input int set);
    write_pending(set);
    write_reg(ADDR_COMMIT, 32'h1);
    committed_set = set;
    wait_send_done();
  endtask

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit all_lanes_done();
    for (int lane = 0; lane < LANES; lane++)
      if (snk_on[lane] && snk_line[lane] < snk_lines[lane])
        return 1'b0;
    return 1'b1;
  endfunction

  // A wait for lines fails once a lane with lines to come has taken no beat
  // for IDLE_LIMIT cycles, a few times the longest pause of a passing run, so
  // that a hung lane ends even a gate-level run within minutes.
  localparam int IDLE_LIMIT = 2000;

  function automatic bit lane_stuck(input int lane, input longint since);
    return cycle - (last_beat[lane] > since ? last_beat[lane] : since) > IDLE_LIMIT;
  endfunction

  task automatic wait_done();
    longint started = cycle;
    bit     stuck   = 1'b0;
    while (!all_lanes_done() && !stuck) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        if (snk_on[lane] && snk_line[lane] < snk_lines[lane] && lane_stuck(lane, started))
          stuck = 1'b1;
    end
    if (stuck)
      for (int lane = 0; lane < LANES; lane++)
        if (snk_on[lane] && snk_line[lane] < snk_lines[lane] && lane_stuck(lane, started))
          fail($sformatf("lane %0d segment %0d: stuck at line %0d beat %0d with %0d lines and %0d records in",
                         lane, segment_now, snk_line[lane], snk_beat[lane], src_line[lane], src_rec[lane]));
  endtask

  task automatic wait_lines(input int count);
    longint started = cycle;
    for (int lane = 0; lane < LANES; lane++)
      while (snk_line[lane] < count) begin
        @(negedge clk);
        if (lane_stuck(lane, started)) begin
          fail($sformatf("lane %0d segment %0d: stuck at line %0d beat %0d", lane, segment_now,
                         snk_line[lane], snk_beat[lane]));
          return;
        end
      end
  endtask

  // Returns at the first falling edge after lane 0 has sent beat `beat` of
  // line 0
  task automatic wait_first_line_beat(input int beat);
    longint started = cycle;
    while (!(snk_line[0] == 0 && snk_beat[0] >= beat) && !lane_stuck(0, started))
      @(negedge clk);
    if (snk_line[0] != 0 || snk_beat[0] < beat)
      fail($sformatf("lane 0 segment %0d: beat %0d of line 0 not reached (line %0d beat %0d)", segment_now, beat,
                     snk_line[0], snk_beat[0]));
  endtask

  // Lanes must be idle whenever the committed set changes outside a trial.
  task automatic start_segment(input int segment, input int limit = MAX_LINES, input bit commit = 1'b1);
    if (commit && committed_set != segment_set(segment, 0))
      commit_set(segment_set(segment, 0));
    @(negedge clk);
    if (((segment_flags(segment) & 1) != 0) != tables_empty)
      fail($sformatf("segment %0d %s a core reset, against its case file", segment,
                     tables_empty ? "follows" : "does not follow"));
    tables_empty = 1'b0;
    segment_now = segment;
    floor_rank  = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int at = lane_lines_start(segment, lane);
      src_at[lane]       = at + 1;
      snk_at[lane]       = at + 1;
      src_lines[lane]    = int'(words[at]);
      snk_lines[lane]    = int'(words[at]);
      src_line[lane]     = 0;
      src_rec[lane]      = 0;
      snk_line[lane]     = 0;
      snk_beat[lane]     = 0;
      snk_rank[lane]     = 0;
      src_limit[lane]    = limit;
      src_start_at[lane] = 0;
      pause_line[lane]   = -1;
      pause_record[lane] = 0;
      src_taken[lane]    = 0;
      refused[lane]      = 0;
      hold_after[lane]   = -1;
      early_seen[lane]   = 1'b0;
      disable_line[lane] = 0;
      src_on[lane]       = 1'b1;
      snk_on[lane]       = 1'b1;
    end
  endtask

  task automatic run_segment(input int segment);
    start_segment(segment);
    wait_done();
  endtask

  function automatic void set_gaps(input int valid_percent, input int ready_percent);
    for (int lane = 0; lane < LANES; lane++) begin
      valid_gap[lane] = valid_percent;
      ready_gap[lane] = ready_percent;
    end
  endfunction

  // Core reset at a falling clock edge, held for `length` cycles
  task automatic core_reset(input int length = 4);
    core_reset_assert();
    repeat (length) @(negedge clk);
    core_reset_release();
  endtask

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    reset_cycle = cycle;
    tables_empty = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      src_on[lane] = 1'b0;
      snk_on[lane] = 1'b0;
      disable_armed[lane]   = 1'b0;
      disable_pending[lane] = 1'b0;
      enable_wait[lane]     = 1'b0;
      if (cycle - last_line_end[lane] <= 10)
        status_loose[lane] = 1'b1;
    end
    ready_check = 1'b0;
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++)
      ready_seen[lane] = 1'b0;
    ready_check = ctrl_rst_n;
  endtask

  task automatic ctrl_reset(input int length = 8);
    @(negedge clk);
    ctrl_rst_n  = 1'b0;
    ready_check = 1'b0;
    enable_bits = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      disable_armed[lane]   = 1'b0;
      disable_pending[lane] = 1'b0;
    end
    repeat (length) @(negedge clk);
    ctrl_rst_n = 1'b1;
    committed_set  = 0;
    enable_bits    = '1;
    pending_window = RESET_WINDOW[17:0];
    for (int i = 0; i < 5; i++)
      pending_coef[i] = RESET_COEF[i];

    // A line ended close to the release, before the block has left reset,
    // may or may not be counted
    repeat (6) @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      bit recent = cycle - last_line_end[lane] <= 12;
      status_base[lane]     = lines_done[lane] - int'(recent);
      status_loose[lane]    = recent;
      disable_armed[lane]   = 1'b0;
      disable_pending[lane] = 1'b0;
    end
  endtask

  // Control-domain outputs low in reset and until the block leaves it
  int ctrl_edges_since_release = 0;
  always @(ctrl_pre) begin
    if (outputs_judged && (!ctrl_rst_n || ctrl_edges_since_release < 2)) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI4-Lite ready or valid high in control reset");
    end
    ctrl_edges_since_release = ctrl_rst_n ? ctrl_edges_since_release + 1 : 0;
  end

  // First access after a control reset: the read is presented so that it is
  // seen on the first edge after the block leaves reset.
  task automatic first_access_after_ctrl_reset();
    bit ok;
    wait (ctrl_rst_n);
    @(ctrl_pre);
    @(ctrl_pre);
    s_axi_araddr_next  = ADDR_ID;
    s_axi_arvalid_next = 1'b1;
    @(ctrl_pre);
    if (!s_axi_arready)
      fail("read not accepted in the first cycle after the control reset");
    while (!s_axi_arready)
      @(ctrl_pre);
    s_axi_arvalid_next = 1'b0;
    s_axi_rready_next  = 1'b1;
    do @(ctrl_pre); while (!s_axi_rvalid);
    if (s_axi_rdata != reset_value(ADDR_ID))
      fail($sformatf("first read after the control reset returned %08h", s_axi_rdata));
    s_axi_rready_next = 1'b0;
    axi_write(ADDR_COEF0 + 12'h4, 32'h0000_2000, 4'hF, ok);
  endtask

  // The control domain is released first, so the core release is timed
  // against a running register block.
  task automatic power_on();
    repeat (4) @(negedge clk);

    // A lane's data path stops its clock in reset and clears on the falling
    // edge of its synchronized reset, which a random start may not give.
    // Releasing rst_n for two clk edges and asserting it again makes one
    // before any edge sees the lanes out of reset.
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    ctrl_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int lane = 0; lane < LANES; lane++)
      ready_seen[lane] = 1'b0;
    ready_check = 1'b1;
    wait_cycles(READY_AFTER_RESET + 4);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  function automatic int longest_interval(input int from_line, input int to_line = MAX_LINES);
    int worst, worst_lane, worst_line;
    worst = worst_interval(from_line, to_line, worst_lane, worst_line);
    return worst;
  endfunction

  // Longest interval between the last beats of two lines, over lines
  // from_line to to_line - 1 of every lane
  function automatic int worst_interval(input int from_line, input int to_line, output int worst_lane,
                                        output int worst_line);
    int worst = 0;
    worst_lane = 0;
    worst_line = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int line = from_line; line < snk_lines[lane] && line < to_line && line < MAX_LINES; line++)
        if (int'(line_end[lane][line] - line_end[lane][line - 1]) > worst) begin
          worst      = int'(line_end[lane][line] - line_end[lane][line - 1]);
          worst_lane = lane;
          worst_line = line;
        end
    return worst;
  endfunction

  // Every lane holds lines spread evenly, dense on the left, dense on the
  // right and alternating between the two, each at or above the minimum
  // pitch, with both streams held ready throughout.
  task automatic run_workload();
    logic [31:0] data;
    int          worst, worst_lane, worst_line, over;
    set_gaps(0, 0);
    run_segment(0);

    worst = worst_interval(1, MAX_LINES, worst_lane, worst_line);
    over  = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int line = 1; line < snk_lines[lane] && line < MAX_LINES; line++)
        over += (line_end[lane][line] - line_end[lane][line - 1]) > BEATS;
    $display("FIGURE line_cycles %0d", worst);
    $display("workload: longest line %0d cycles (lane %0d line %0d), %0d lines over 512", worst, worst_lane,
             worst_line, over);
    if (worst > BEATS)
      fail($sformatf("line_cycles %0d exceeds 512 on lines that meet the rate condition (lane %0d line %0d)",
                     worst, worst_lane, worst_line));

    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      read_reg(ADDR_STATUS + 12'(4 * lane), data);
      if (data[16])
        fail($sformatf("lane %0d: stall reported on the sustained workload", lane));
    end
    expect_status("");
  endtask

  task automatic run_dense();
    set_gaps(0, 0);
    run_segment(0);
    $display("FIGURE dense_line_cycles %0d", longest_interval(1));
    wait_cycles(20);
    expect_status("");
  endtask

  task automatic run_random();
    bready_gap = 30;
    rready_gap = 30;
    for (int segment = 0; segment < segment_count; segment++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        valid_gap[lane] = $urandom_range(0, 40);
        ready_gap[lane] = $urandom_range(0, 40);
      end
      run_segment(segment);
    end
    wait_cycles(20);
    expect_status("");
  endtask

  // Two commits close together. Set A (rank 1) is committed inside line 1
  // and waits as pending; set B (rank 2) is committed with the first record
  // of line 2 planned at one offset per lane, so that the lane's start of
  // line falls at every cycle of B's send over the trials.
  localparam int DOUBLE_FIRST_OFFSET = -14;

  int double_offset [64];
  int double_rank   [64];
  int double_count  = 0;

  task automatic double_commit(input int segment);
    int     trial = segment_aux(segment) & 'hFF;
    longint base, commit_accept, send_end, started;
    start_segment(segment, 2);
    write_pending(segment_set(segment, 1));
    started = cycle;
    for (int lane = 0; lane < LANES; lane++)
      while (src_line[lane] < 2 && cycle - started < 5000)
        @(negedge clk);
    wait_cycles(20);
    write_reg(ADDR_COMMIT, 32'h1);
    committed_set = segment_set(segment, 1);

    // B's writes wait for the end of A's send
    write_pending(segment_set(segment, 2));
    @(negedge clk);
    base = cycle + 40;
    for (int lane = 0; lane < LANES; lane++) begin
      src_start_at[lane] = base + DOUBLE_FIRST_OFFSET + 5 * trial + lane;
      src_limit[lane]    = 3;
    end
    while (cycle < base - 2)
      @(negedge clk);
    write_reg(ADDR_COMMIT, 32'h1);
    committed_set = segment_set(segment, 2);
    commit_accept = write_accept_cycle;
    wait_send_end(send_end);
    floor_rank  = 2;
    floor_after = send_end;
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++) begin
      src_start_at[lane] = cycle;
      src_limit[lane]    = MAX_LINES;
    end
    wait_done();
    for (int lane = 0; lane < LANES; lane++)
      if (double_count < 64) begin
        double_offset[double_count] = int'(first_accept[lane][2] - commit_accept);
        double_rank[double_count]   = line_rank[lane][2];
        double_count++;
      end
  endtask

  // Line 2 takes A up to one offset and B from the next. It must take A
  // somewhere after B's commit was accepted and B somewhere, or the sweep
  // missed B's send.
  task automatic double_commit_summary();
    int last_first = -1000, first_second = 1000, low = 1000, high = -1000;
    for (int i = 0; i < double_count; i++) begin
      if (double_offset[i] < low)  low  = double_offset[i];
      if (double_offset[i] > high) high = double_offset[i];
      if (double_rank[i] == 1 && double_offset[i] > last_first)
        last_first = double_offset[i];
      if (double_rank[i] == 2 && double_offset[i] < first_second)
        first_second = double_offset[i];
    end
    $display("two commits: line 2 first accepted %0d to %0d cycles after B's commit; set A up to %0d, set B from %0d",
             low, high, last_first, first_second);
    if (double_count == 0)
      fail("two commits: no trial in the case file");
    else if (last_first >= first_second)
      fail($sformatf("two commits: line 2 took set B %0d cycles after B's commit but set A at %0d", first_second,
                     last_first));
    else if (last_first <= 0 || first_second == 1000)
      fail($sformatf("two commits: the sweep did not straddle B's send (set A up to %0d, set B from %0d)",
                     last_first, first_second));
  endtask

  // Each trial holds the second line of every lane until its planned cycle
  // and commits at a fixed cycle, sweeping the offset over 80 cycles.
  task automatic run_commit();
    int     switched [LANES];
    int     offsets_low = 1000, offsets_high = -1000;
    longint commit_accept;
    foreach (switched[i])
      switched[i] = 0;
    set_gaps(0, 0);
    run_segment(0);
    for (int segment = 1; segment < segment_count; segment++) begin
      int     trial = segment_aux(segment);
      longint base;
      longint plan [LANES];
      if (trial >= 'h100) begin
        double_commit(segment);
        continue;
      end
      start_segment(segment, 1);
      write_pending(segment_set(segment, 1));
      wait_cycles(80);
      @(negedge clk);
      base = cycle + 100;
      for (int lane = 0; lane < LANES; lane++) begin
        plan[lane]         = base + 48 - 5 * trial - lane;
        src_start_at[lane] = plan[lane];
        src_limit[lane]    = 3;
      end
      while (cycle < base - 2)
        @(negedge clk);
      write_reg(ADDR_COMMIT, 32'h1);
      committed_set = segment_set(segment, 1);
      commit_accept = write_accept_cycle;
      wait_send_done();
      wait_cycles(100);
      for (int lane = 0; lane < LANES; lane++) begin
        src_start_at[lane] = cycle;
        src_limit[lane]    = MAX_LINES;
      end
      wait_done();
      for (int lane = 0; lane < LANES; lane++) begin
        int offset = int'(commit_accept) - int'(first_accept[lane][1]);
        if (offset < offsets_low)  offsets_low  = offset;
        if (offset > offsets_high) offsets_high = offset;
      end
      for (int lane = 0; lane < LANES; lane++)
        for (int line = 0; line < 4; line++)
          if (line_rank[lane][line] == 1) begin
            switched[lane] += line == 1;
            break;
          end
    end
    $display("commit offsets %0d to %0d cycles around the second line's first record; lines 1 with the new set: %0d %0d %0d %0d %0d",
             offsets_low, offsets_high, switched[0], switched[1], switched[2], switched[3], switched[4]);
    double_commit_summary();
    wait_cycles(20);
    expect_status("");
  endtask

  task automatic set_enable(input logic [LANES-1:0] bits);
    write_reg(ADDR_ENABLE, {27'h0, bits});
  endtask

  localparam int QUIET_CYCLES = 100;

  // Waits until every lane in `lanes` is disabled and drained, then `quiet`
  // cycles more, in which the monitor sees them stay quiet
  task automatic wait_drained(input logic [LANES-1:0] lanes, input int quiet);
    longint started = cycle;
    for (int lane = 0; lane < LANES; lane++)
      while (lanes[lane] && !(disable_armed[lane] && lane_drained(lane)) && !lane_stuck(lane, started))
        @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && !(disable_armed[lane] && lane_drained(lane)))
        fail($sformatf("lane %0d: not drained %0d cycles after the disable (%0d lines in, %0d out, %0d records of the next)",
                       lane, cycle - disable_cycle[lane], src_line[lane], snk_line[lane], src_rec[lane]));
    wait_cycles(quiet);
  endtask

  task automatic run_enable();
    set_gaps(10, 30);
    bready_gap = 20;
    start_segment(0);
    wait_cycles(1500);

    // one lane, held off until drained
    set_enable(5'b11101);
    wait_drained(5'b00010, QUIET_CYCLES);
    set_enable(5'b11111);
    wait_cycles(300);

    // two lanes; one re-enabled while it drains
    set_enable(5'b10110);
    wait_cycles(150);
    set_enable(5'b10111);
    wait_drained(5'b01000, QUIET_CYCLES);
    set_enable(5'b11111);
    wait_cycles(300);

    // a lane whose pixel stream is held back
    ready_low[4] = 1'b1;
    wait_cycles(200);
    set_enable(5'b01111);
    wait_cycles(600);
    ready_low[4] = 1'b0;
    wait_drained(5'b10000, QUIET_CYCLES);
    set_enable(5'b11111);
    wait_cycles(200);

    // every lane, then a disable undone at once
    set_enable(5'b00000);
    wait_drained(5'b11111, QUIET_CYCLES);
    set_enable(5'b11111);
    wait_cycles(400);
    set_enable(5'b11011);
    set_enable(5'b11111);
    wait_done();
    $display("edge_ready rose at most %0d cycles after an enable was written", worst_enable_delay);
    wait_cycles(20);
    expect_status("");
  endtask

  task automatic run_straight();
    set_gaps(0, 0);
    for (int segment = 0; segment < segment_count; segment++)
      run_segment(segment);
    $display("straight edges checked: %0d, largest error from the fourth line on %0d/64", straight_checked,
             straight_worst);
    wait_cycles(20);
    expect_status("");
  endtask

  task automatic random_pending();
    write_reg(ADDR_WINDOW, $urandom());
    for (int i = 0; i < 5; i++)
      write_reg(ADDR_COEF0 + 12'(4 * i), $urandom());
  endtask

  // Waits for the lines in flight while the pending set of the next segment
  // is written, where that segment is another trial of the same kind
  task automatic wait_done_writing_next(input int segment, input int rank);
    fork
      wait_done();
      if (segment + 1 < segment_count && segment_aux(segment + 1) == segment_aux(segment))
        write_pending(segment_set(segment + 1, rank));
    join
  endtask

  task automatic run_core_reset();
    bit started_early = 1'b0;
    int held = 0;
    set_gaps(5, 10);
    run_segment(0);
    for (int segment = 1; segment < segment_count; segment++) begin
      case (segment_aux(segment))
        1: begin
          if (!started_early)
            start_segment(segment);
          random_pending();
          wait_cycles($urandom_range(100, 1800));
          core_reset(4);
          start_segment(segment + 1, MAX_LINES, 1'b0);
          started_early = 1'b1;
          expect_pending(" after a core reset");
          expect_status(" after a core reset");
        end
        2: begin
          int     offset = segment - 7;
          longint commit_accept;
          set_gaps(0, 0);
          if (segment_aux(segment - 1) != 2)
            write_pending(segment_set(segment, 0));
          fork
            write_reg(ADDR_COMMIT, 32'h1);
            begin
              longint issued;
              @(ctrl_pre);
              @(negedge clk);
              issued = cycle;
              while (cycle < issued + offset)
                @(negedge clk);
              core_reset(4);
            end
          join
          commit_accept = write_accept_cycle;
          committed_set = segment_set(segment, 0);
          start_segment(segment, MAX_LINES, 1'b0);
          wait_done_writing_next(segment, 0);
          $display("segment %0d: core reset %0d cycles after the commit was accepted, %0d errors so far",
                   segment, reset_cycle - commit_accept, errors);
        end
        3: begin
          int offset = segment - 29;
          set_gaps(0, 0);
          start_segment(segment);
          wait_first_line_beat(504);
          repeat (8 + offset - 1) @(negedge clk);
          core_reset(4);
          wait_cycles(8);
          expect_status(" after a core reset at a line end");
        end
        4: begin
          // a committed set unlike the reset set, kept over a core reset of
          // minimum length; the lines after it (aux 5) are offered at once
          set_gaps(0, 0);
          start_segment(segment);
          wait_done();
          core_reset(4);
          segment++;
          start_segment(segment, MAX_LINES, 1'b0);
          expect_pending(" after a core reset with a committed set");
          wait_done();
          wait_cycles(20);
          expect_status(" after a core reset with a committed set");
        end
        6: begin
          // a commit accepted while the core reset is asserted, released two
          // cycles after it and then after a long reset
          set_gaps(0, 0);
          write_pending(segment_set(segment, 0));
          core_reset_assert();
          write_reg(ADDR_COMMIT, 32'h1);
          committed_set = segment_set(segment, 0);
          if (write_accept_cycle < reset_cycle || rst_n)
            fail("commit not accepted inside the core reset");
          repeat (held == 0 ? 2 : 100) @(negedge clk);
          while (cycle - reset_cycle < 4)
            @(negedge clk);
          $display("segment %0d: commit accepted %0d cycles into a core reset of %0d cycles", segment,
                   write_accept_cycle - reset_cycle, cycle - reset_cycle);
          core_reset_release();
          held++;
          start_segment(segment, MAX_LINES, 1'b0);
          wait_done();
        end
        default: begin
          if (!started_early)
            start_segment(segment);
          started_early = 1'b0;
          wait_done();
        end
      endcase
    end
    expect_pending(" at the end");
    expect_status(" at the end");
    $display("edge_ready rose at most %0d cycles after a core reset release", worst_ready_delay);
  endtask

  task automatic run_ctrl_reset();
    set_gaps(5, 10);
    run_segment(0);
    for (int segment = 1; segment < segment_count; segment++) begin
      case (segment_aux(segment))
        1: begin
          start_segment(segment, 5);
          wait_cycles($urandom_range(600, 1500));
          fork
            ctrl_reset(8);
            begin
              @(negedge ctrl_rst_n);
              first_access_after_ctrl_reset();
            end
          join
          expect_reset_registers(" after a control reset", 1'b1);
          wait_lines(5);
          wait_cycles(40);
          expect_status(" after a control reset");
          for (int lane = 0; lane < LANES; lane++)
            src_limit[lane] = MAX_LINES;
          wait_done();
        end
        2: begin
          int offset = segment - 4;
          bit ok;
          set_gaps(0, 0);
          if (segment_aux(segment - 1) != 2)
            write_pending(segment_set(segment, 1));
          start_segment(segment, 1, 1'b0);
          fork
            axi_write(ADDR_COMMIT, 32'h1, 4'hF, ok);
            begin
              longint issued;
              @(ctrl_pre);
              @(negedge clk);
              issued = cycle;
              while (cycle < issued + offset)
                @(negedge clk);
              ctrl_reset(8);
            end
          join
          wait_cycles(60);
          expect_reset_registers(" after a control reset in a send");
          for (int lane = 0; lane < LANES; lane++)
            src_limit[lane] = MAX_LINES;
          wait_done_writing_next(segment, 1);
        end
        3: begin
          int offset = segment - 26;
          logic [31:0] data;
          set_gaps(0, 0);
          start_segment(segment);
          wait_first_line_beat(504);
          repeat (8 + offset - 1) @(negedge clk);
          ctrl_reset(8);
          wait_cycles(8);
          for (int lane = 0; lane < LANES; lane++) begin
            read_reg(ADDR_STATUS + 12'(4 * lane), data);
            if (data[15:0] > 1)
              fail($sformatf("STATUS%0d counts %0d lines after a control reset at a line end", lane, data[15:0]));
            status_base[lane]  = lines_done[lane] - int'(data[15:0]);
            status_loose[lane] = 1'b0;
          end
          wait_done();
          wait_cycles(20);
          expect_status(" after a control reset at a line end");
        end
        4: begin
          // control reset alone after two lines with a committed set, with the
          // lanes idle at a line boundary until the reset set has been sent
          longint send_end;
          set_gaps(0, 0);
          start_segment(segment, 2);
          wait_lines(2);
          wait_cycles(20);
          ctrl_reset(8);
          wait_send_end(send_end);
          expect_reset_registers(" after a control reset with a committed set");
          for (int lane = 0; lane < LANES; lane++)
            src_limit[lane] = MAX_LINES;
          wait_done();
        end
        5: begin
          // the same in mid-traffic: every line first accepted after the send
          // takes the reset set
          longint send_end;
          int     old_lines [LANES];
          set_gaps(0, 0);
          start_segment(segment);
          wait_lines(2);
          ctrl_reset(8);
          wait_send_end(send_end);
          floor_rank  = 1;
          floor_after = send_end;
          expect_pending(" after a control reset in mid-traffic");
          wait_done();
          for (int lane = 0; lane < LANES; lane++) begin
            old_lines[lane] = 0;
            for (int line = 2; line < snk_lines[lane]; line++)
              old_lines[lane] += line_rank[lane][line] == 0;
          end
          $display("control reset in mid-traffic: lines after line 1 with the committed set: %0d %0d %0d %0d %0d",
                   old_lines[0], old_lines[1], old_lines[2], old_lines[3], old_lines[4]);
          wait_cycles(20);
          expect_status(" after a control reset in mid-traffic");
        end
        default: run_segment(segment);
      endcase
    end
  endtask

  task automatic run_resets();
    bready_gap = 20;
    rready_gap = 20;
    for (int segment = 0; segment < segment_count; segment += 2) begin
      int order = segment / 2;
      for (int lane = 0; lane < LANES; lane++) begin
        valid_gap[lane] = $urandom_range(0, 30);
        ready_gap[lane] = $urandom_range(0, 30);
      end
      start_segment(segment);
      random_pending();
      set_enable(5'($urandom_range(1, 31)));
      wait_cycles($urandom_range(300, 1500));

      // both resets in one of six orders
      case (order)
        0: fork core_reset(8);  ctrl_reset(8); join
        1: fork core_reset(4);  begin wait_cycles(2); ctrl_reset(8); end join
        2: fork ctrl_reset(8);  begin wait_cycles(3); core_reset(4); end join
        3: fork ctrl_reset(8);  begin wait_cycles(5); core_reset(4); end join
        4: fork core_reset(20); begin wait_cycles(1); ctrl_reset(8); end join
        default: fork ctrl_reset(8); core_reset(8 + $urandom_range(1, 12)); join
      endcase
      for (int lane = 0; lane < LANES; lane++)
        status_base[lane] = lines_done[lane];
      wait_cycles(30);
      expect_reset_registers($sformatf(" after both resets, order %0d", order));
      set_gaps(10, 10);
      start_segment(segment + 1);
      wait_done();
      wait_cycles(20);
      expect_status($sformatf(" after both resets, order %0d", order));
    end
  endtask

  task automatic run_regs();
    logic [31:0] data, held;
    bit          ok_read, ok_write;
    longint      commit_accept;
    bready_gap = 30;
    rready_gap = 30;

    // reset values and unmapped addresses
    expect_reset_registers(" at reset");
    expect_reg(ADDR_COMMIT, 32'h0, " at reset");
    foreach (pending_coef[i])
      pending_coef[i] = RESET_COEF[i];
    for (int a = 12'h024; a < 12'h040; a += 4)
      expect_reg(12'(a), 32'h0, " (unmapped)");
    for (int a = 12'h054; a < 12'h080; a += 4)
      expect_reg(12'(a), 32'h0, " (unmapped)");
    expect_reg(12'hFFC, 32'h0, " (unmapped)");
    expect_reg(12'h800, 32'h0, " (unmapped)");
    expect_reg(12'h00F, RESET_WINDOW, " (bits 1 and 0 ignored)");

    set_gaps(0, 0);
    start_segment(0);

    // read, write and unused bits
    write_reg(ADDR_WINDOW, 32'hFFFF_FFFF);
    expect_reg(ADDR_WINDOW, 32'h0003_FFFF);
    for (int i = 0; i < 5; i++) begin
      write_reg(ADDR_COEF0 + 12'(4 * i), 32'hFFFF_FFFF);
      expect_reg(ADDR_COEF0 + 12'(4 * i), 32'h0000_FFFF);
      write_reg(ADDR_COEF0 + 12'(4 * i), 32'h0001_0000 | 32'(16'h1111 * (i + 1)));
      expect_reg(ADDR_COEF0 + 12'(4 * i), 32'(16'h1111 * (i + 1)));
    end
    write_reg(ADDR_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_ENABLE, {27'h0, 5'h1F});
    write_reg(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, reset_value(ADDR_ID), " (read only)");

    // byte strobes
    write_reg(ADDR_WINDOW, 32'h0000_0000);
    write_reg(ADDR_WINDOW, 32'hAABB_CCDD, 4'b0001);
    expect_reg(ADDR_WINDOW, 32'h0000_00DD, " after a WSTRB 0001 write");
    write_reg(ADDR_WINDOW, 32'hAABB_CCDD, 4'b0100);
    expect_reg(ADDR_WINDOW, 32'h0003_00DD, " after a WSTRB 0100 write");
    write_reg(ADDR_WINDOW, 32'h1122_3344, 4'b1010);
    expect_reg(ADDR_WINDOW, 32'h0003_33DD, " after a WSTRB 1010 write");
    write_reg(ADDR_COEF0 + 12'h8, 32'h0000_5678, 4'b0010);
    expect_reg(ADDR_COEF0 + 12'h8, 32'h0000_5633, " after a WSTRB 0010 write");
    write_reg(ADDR_COEF0 + 12'h8, 32'h0000_5678, 4'b0000);
    expect_reg(ADDR_COEF0 + 12'h8, 32'h0000_5633, " after a WSTRB 0000 write");
    write_reg(ADDR_ENABLE, 32'h0000_0000, 4'b0010);
    expect_reg(ADDR_ENABLE, 32'h0000_001F, " after a WSTRB 0010 write");

    // address and data offered in different cycles
    axi_write(ADDR_WINDOW, 32'h0001_2345, 4'hF, ok_write, 3);
    expect_reg(ADDR_WINDOW, 32'h0001_2345, " after a write with AWVALID first");
    axi_write(ADDR_WINDOW, 32'h0002_5432, 4'hF, ok_write, -3);
    expect_reg(ADDR_WINDOW, 32'h0002_5432, " after a write with WVALID first");

    // unmapped writes change nothing
    write_reg(12'h030, 32'hFFFF_FFFF);
    write_reg(12'h07C, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    expect_reg(12'h030, 32'h0, " (unmapped, after a write)");
    expect_pending(" after unmapped writes");

    // a read and a write in one cycle, same address
    write_reg(ADDR_COEF0 + 12'h4, 32'h0000_1357);
    @(ctrl_pre);
    fork
      axi_write(ADDR_COEF0 + 12'h4, 32'h0000_2468, 4'hF, ok_write);
      axi_read(ADDR_COEF0 + 12'h4, data, ok_read);
    join
    if (read_accept_cycle < write_accept_cycle && data != 32'h1357)
      fail($sformatf("read accepted before a write returned %08h, expected 00001357", data));
    if (read_accept_cycle == write_accept_cycle && data != 32'h1357)
      fail($sformatf("read and write accepted in one cycle: read %08h, expected the old value 00001357", data));
    if (read_accept_cycle > write_accept_cycle && data != 32'h2468)
      fail($sformatf("read accepted after a write returned %08h, expected 00002468", data));
    $display("read and write of one address accepted %0d cycles apart", read_accept_cycle - write_accept_cycle);
    expect_reg(ADDR_COEF0 + 12'h4, 32'h0000_2468);

    // the same with the read one cycle later, so that both can meet
    @(ctrl_pre);
    fork
      axi_write(ADDR_COEF0 + 12'h4, 32'h0000_3579, 4'hF, ok_write);
      begin
        @(ctrl_pre);
        axi_read(ADDR_COEF0 + 12'h4, data, ok_read);
      end
    join
    if (read_accept_cycle <= write_accept_cycle && data != 32'h2468)
      fail($sformatf("read accepted with or before a write returned %08h, expected the old value 00002468", data));
    if (read_accept_cycle > write_accept_cycle && data != 32'h3579)
      fail($sformatf("read accepted after a write returned %08h, expected 00003579", data));
    $display("read and write of one address accepted %0d cycles apart", read_accept_cycle - write_accept_cycle);

    // pending set back to the reset set, uncommitted
    write_pending(0);
    wait_done();
    wait_cycles(20);
    expect_status(" after two lines");

    // unmapped addresses beside the STATUS registers, with counts not zero
    for (int a = 12'h054; a < 12'h080; a += 4)
      expect_reg(12'(a), 32'h0, " (unmapped, with lines counted)");

    // stall on a line with crowded beats, sticky until written
    start_segment(1);
    wait_done();
    wait_cycles(20);
    read_reg(ADDR_STATUS + 12'h8, data);
    if (!data[16])
      fail("lane 2: no stall reported on a line with beats of more than four drawn edges");
    write_reg(ADDR_STATUS + 12'h8, 32'hFFFF_FFFF, 4'b1011);
    read_reg(ADDR_STATUS + 12'h8, held);
    if (!held[16])
      fail("lane 2: stall bit cleared by a write without WSTRB[2]");
    write_reg(ADDR_STATUS + 12'h8, 32'h0000_FFFF);
    read_reg(ADDR_STATUS + 12'h8, data);
    if (!data[16])
      fail("lane 2: stall bit cleared without WDATA[16]");
    write_reg(ADDR_STATUS + 12'h8, 32'h0001_0000, 4'b0100);
    read_reg(ADDR_STATUS + 12'h8, data);
    if (data[16])
      fail("lane 2: stall bit not cleared by a write of 1");
    expect_status(" after STATUS writes");

    // writes wait while a send is in progress; reads go on
    write_pending(segment_set(2, 0));
    write_reg(ADDR_COMMIT, 32'h1);
    commit_accept = write_accept_cycle;
    committed_set = segment_set(2, 0);
    fork
      write_reg(ADDR_COEF0, words[set_start(segment_set(3, 0))]);
      begin
        read_reg(ADDR_COMMIT, data);
        if (data[0] != 1'b1)
          fail($sformatf("COMMIT read %08h during a send, expected bit 0 set", data));
      end
    join
    if (write_accept_cycle - commit_accept < 14)
      fail($sformatf("write accepted %0d cycles after a commit, inside the send", write_accept_cycle - commit_accept));
    $display("write during a send accepted %0d cycles after the commit", write_accept_cycle - commit_accept);
    wait_send_done();
    start_segment(2, MAX_LINES, 1'b0);
    wait_done();

    // the waiting write made the next set; two commits in a row
    write_reg(ADDR_COMMIT, 32'h1);
    write_reg(ADDR_COMMIT, 32'h1);
    committed_set = segment_set(3, 0);
    read_reg(ADDR_COMMIT, data);
    $display("COMMIT read %08h after two commits", data);
    wait_send_done();
    expect_reg(ADDR_COMMIT, 32'h0, " after the sends");
    start_segment(3, MAX_LINES, 1'b0);
    wait_done();
    wait_cycles(20);
    expect_status(" at the end");
  endtask

  task automatic run_limits();
    bready_gap = 20;
    rready_gap = 20;
    for (int segment = 0; segment < segment_count; segment++) begin
      set_gaps(segment == 0 ? 0 : 20, segment == 2 ? 0 : 25);
      run_segment(segment);
    end
    wait_cycles(20);
    expect_status("");
  endtask

  // Every segment in turn, with both streams held ready
  task automatic run_plain();
    set_gaps(0, 0);
    for (int segment = 0; segment < segment_count; segment++)
      run_segment(segment);
    wait_cycles(20);
    expect_status("");
  endtask

  task automatic clear_stall(input int lane);
    logic [31:0] data;
    write_reg(ADDR_STATUS + 12'(4 * lane), 32'h0001_0000, 4'b0100);
    read_reg(ADDR_STATUS + 12'(4 * lane), data);
    if (data[16])
      fail($sformatf("lane %0d segment %0d: stall bit not cleared by a write of 1", lane, segment_now));
  endtask

  task automatic expect_stall(input int lane, input bit stalled, input string what);
    logic [31:0] data;
    read_reg(ADDR_STATUS + 12'(4 * lane), data);
    if (data[16] != stalled)
      fail($sformatf("lane %0d segment %0d: stall bit %0d %s", lane, segment_now, data[16], what));
  endtask

  // Pairs of a sparse line and a dense one, each pair started on the other
  // ctrl_clk phase after the lanes are idle. The stall bit must be set
  // exactly after the pairs with a crowded beat, and is cleared after each.
  task automatic stall_pairs(input int segment, input int phase);
    int at [LANES];
    for (int lane = 0; lane < LANES; lane++)
      at[lane] = lane_lines_start(segment, lane) + 1;
    for (int pair = 0; 2 * pair < snk_lines[0]; pair++) begin
      @(ctrl_pre);
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        src_start_at[lane] = cycle + 4 + (pair + phase) % 2;
        src_limit[lane]    = 2 * pair + 2;
      end
      wait_lines(2 * pair + 2);
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++) begin
        bit crowded = (line_flags(at[lane]) & LINE_CROWDED) != 0;
        at[lane] = next_line(at[lane]);
        crowded |= (line_flags(at[lane]) & LINE_CROWDED) != 0;
        at[lane] = next_line(at[lane]);
        if (crowded)
          expect_stall(lane, 1'b1, $sformatf("after lines %0d and %0d, which hold a beat of more than four drawn edges",
                                            2 * pair, 2 * pair + 1));
        else
          expect_stall(lane, 1'b0, $sformatf("after lines %0d and %0d, neither with a beat of more than four drawn edges",
                                            2 * pair, 2 * pair + 1));
        clear_stall(lane);
      end
    end
  endtask

  // Offers line `line` of every lane `delay` cycles after the lane's line
  // before it has been accepted whole; `line_limit` limits the lines offered next.
  task automatic gap_before(input int line, input int delay, input int line_limit);
    bit waiting [LANES];
    int left = LANES;
    longint started = cycle;
    foreach (waiting[lane])
      waiting[lane] = 1'b1;
    while (left > 0 && cycle - started < 20000) begin
      @(negedge clk);
      for (int lane = 0; lane < LANES; lane++)
        if (waiting[lane] && src_line[lane] >= line) begin
          src_start_at[lane] = cycle + delay;
          src_limit[lane]    = line_limit;
          waiting[lane]      = 1'b0;
          left--;
        end
    end
    if (left > 0)
      fail($sformatf("segment %0d: line %0d not reached for a gap", segment_now, line));
  endtask

  task automatic run_stall();
    int segment;
    set_gaps(0, 0);
    start_segment(0, 0);
    stall_pairs(0, 0);

    // one event a line: the same crowded pair after a core reset, on each
    // ctrl_clk phase in turn
    for (segment = 1; segment < segment_count && segment_aux(segment) == 2; segment++) begin
      core_reset(4);
      wait_cycles(READY_AFTER_RESET + 20);
      start_segment(segment, 0, 1'b0);
      stall_pairs(segment, segment);
    end

    // lines of 512 decisions, sustained but for a gap shorter than a line
    // before line 5 and one before line 8 that lasts until every line ahead
    // of it has been sent and the stall bit cleared
    start_segment(segment, 5);
    gap_before(5, 200, 8);
    for (int lane = 0; lane < LANES; lane++)
      expect_stall(lane, 1'b0, "on a sustained stream before its first gap");
    wait_lines(8);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_stall(lane, 1'b1, "after a gap of 200 cycles in edge_valid between two lines of a sustained stream");
      clear_stall(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      src_start_at[lane] = cycle;
      src_limit[lane]    = MAX_LINES;
    end
    wait_done();
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      expect_stall(lane, 1'b0, "after a gap in edge_valid that outlasts the lines ahead of it");
    segment++;

    // the same lines with the pixel stream held back at random
    set_gaps(0, 30);
    run_segment(segment);
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      expect_stall(lane, 1'b0, "on lines at the minimum pitch with pix_ready low at random");
    segment++;

    // beats of four edges with the pixel stream held back
    bready_gap = 20;
    rready_gap = 20;
    set_gaps(10, 40);
    run_segment(segment);
    wait_cycles(20);
    expect_status("");
  endtask

  // ==========================================================================
  // Runs on the smoothed-edge store
  // ==========================================================================

  // Waits until every lane in `lanes` has refused a record for `cycles`
  // cycles in a row. With the pixel stream held back that is longer than a
  // line's decisions, so both banks, the write FIFO and the intake are full
  // and the matcher waits inside its line.
  task automatic wait_store_full(input logic [LANES-1:0] lanes, input int cycles = 600, input int limit = 20000);
    longint started = cycle;
    bit     full;
    do begin
      @(negedge clk);
      full = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && refused[lane] < cycles)
          full = 1'b0;
    end while (!full && cycle - started < limit);
    if (!full)
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane] && refused[lane] < cycles)
          fail($sformatf("lane %0d segment %0d: edge_ready did not fall with the pixel stream held back (%0d records in)",
                         lane, segment_now, src_taken[lane]));
  endtask

  // With the pixel stream held back from the first beat, a lane stops with
  // lines 0 and 1 whole in the store and the next begun, and the first beat
  // is offered.
  task automatic expect_store_full(input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      if (src_line[lane] < 2 || (src_line[lane] == 2 && src_rec[lane] == 0))
        fail($sformatf("lane %0d%s: edge_ready fell after %0d lines and %0d records, before two lines and a record of the third",
                       lane, what, src_line[lane], src_rec[lane]));
      if (!pix_valid[lane])
        fail($sformatf("lane %0d%s: no beat offered with whole lines in the store", lane, what));
    end
  endtask

  function automatic void hold_pixels(input bit held);
    for (int lane = 0; lane < LANES; lane++)
      ready_low[lane] = held;
  endfunction

  task automatic wait_held(input int limit = 20000);
    longint started = cycle;
    for (int lane = 0; lane < LANES; lane++)
      while (!ready_low[lane] && cycle - started < limit)
        @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (!ready_low[lane])
        fail($sformatf("lane %0d segment %0d: line %0d not reached to hold the pixel stream", lane, segment_now,
                       hold_after[lane]));
  endtask

  // The second-round pattern, at a 2-pixel pitch beyond the condition and
  // at the minimum pitch within it
  task automatic run_pitch();
    int beyond, meeting;
    set_gaps(0, 0);
    run_segment(0);
    beyond = longest_interval(1);
    $display("FIGURE pitch_line_cycles %0d", beyond);
    $display("pitch: lines at a 2-pixel pitch take up to %0d cycles", beyond);
    wait_cycles(20);
    run_segment(1);
    meeting = longest_interval(1);
    $display("pitch: lines at the minimum pitch take up to %0d cycles", meeting);
    if (meeting > BEATS)
      fail($sformatf("lines at the minimum pitch take up to %0d cycles, more than 512", meeting));
    wait_cycles(20);
    expect_status("");
  endtask

  // The pixel stream is held back until every lane stops taking records,
  // from the first beat on long lines and in line 1 on short ones.
  task automatic run_backpressure();
    int taken [LANES];
    set_gaps(0, 0);
    hold_pixels(1'b1);
    start_segment(0);
    wait_store_full('1);
    expect_store_full(" with the pixel stream held back");
    foreach (taken[lane])
      taken[lane] = src_taken[lane];
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++)
      if (src_taken[lane] != taken[lane])
        fail($sformatf("lane %0d: %0d records taken after edge_ready had fallen, with no beat taken",
                       lane, src_taken[lane] - taken[lane]));
    $display("backpressure: records taken before edge_ready fell: %0d %0d %0d %0d %0d", taken[0], taken[1],
             taken[2], taken[3], taken[4]);
    hold_pixels(1'b0);
    wait_done();

    start_segment(1);
    for (int lane = 0; lane < LANES; lane++)
      hold_after[lane] = 1 + lane % 3;
    wait_held();
    wait_store_full('1);
    $display("backpressure: short lines, lines accepted whole when edge_ready fell: %0d %0d %0d %0d %0d (%0d to %0d out)",
             src_line[0], src_line[1], src_line[2], src_line[3], src_line[4], snk_line[0], snk_line[4]);
    hold_pixels(1'b0);
    wait_done();
    wait_cycles(20);
    expect_status("");
  endtask

  // Lanes 0, 2 and 4 are disabled with both banks full and the pixel stream
  // held back, and enabled again once drained.
  localparam logic [LANES-1:0] STORE_DISABLED = 5'b10101;

  task automatic run_store_disable();
    longint started;
    int     in_flight [LANES];
    set_gaps(0, 0);
    hold_pixels(1'b1);
    start_segment(0);
    wait_store_full('1);
    expect_store_full(" before the disable");
    set_enable(~STORE_DISABLED);
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++)
      in_flight[lane] = src_rec[lane];
    $display("store_disable: records of the line in flight accepted at the disable: %0d %0d %0d %0d %0d",
             in_flight[0], in_flight[1], in_flight[2], in_flight[3], in_flight[4]);
    hold_pixels(1'b0);

    // the line in flight is taken whole, every held line drains, and the
    // lane then stays quiet
    started = cycle;
    for (int lane = 0; lane < LANES; lane++)
      if (STORE_DISABLED[lane]) begin
        while (!lane_drained(lane) && cycle - started < 20000)
          @(negedge clk);
        if (!lane_drained(lane))
          fail($sformatf("lane %0d: held lines not drained after the disable (%0d lines in, %0d out, %0d records of the next)",
                         lane, src_line[lane], snk_line[lane], src_rec[lane]));
        else if (src_line[lane] != disable_line[lane])
          fail($sformatf("lane %0d: drained after %0d lines, the line in flight at the disable was line %0d",
                         lane, src_line[lane], disable_line[lane] - 1));
      end
    wait_cycles(300);
    for (int lane = 0; lane < LANES; lane++)
      if (STORE_DISABLED[lane] && (edge_ready[lane] || pix_valid[lane]))
        fail($sformatf("lane %0d: edge_ready %0d and pix_valid %0d while disabled and drained", lane, edge_ready[lane],
                       pix_valid[lane]));
    set_enable('1);
    wait_done();
    $display("edge_ready rose at most %0d cycles after an enable was written", worst_enable_delay);
    wait_cycles(20);
    expect_status("");
  endtask

  // A commit while lines sit in the store, from the first beat (aux 1) and
  // after line 2 (aux 2); the held lines keep the old set.
  task automatic run_store_commit();
    longint send_end;
    set_gaps(0, 0);
    for (int segment = 0; segment < segment_count; segment++) begin
      if (segment_aux(segment) == 1)
        hold_pixels(1'b1);
      start_segment(segment);
      if (segment_aux(segment) == 2) begin
        for (int lane = 0; lane < LANES; lane++)
          hold_after[lane] = 3;
        wait_held();
      end
      wait_store_full('1);
      if (segment_aux(segment) == 1)
        expect_store_full(" before the commit");
      write_pending(segment_set(segment, 1));
      write_reg(ADDR_COMMIT, 32'h1);
      committed_set = segment_set(segment, 1);
      wait_send_end(send_end);
      wait_cycles(50);
      hold_pixels(1'b0);
      wait_done();
      wait_cycles(20);
    end
    expect_status("");
  endtask

  // Each reset alone with lines held in the store: a core reset loses them,
  // a control reset keeps them with the set they were decided with.
  task automatic run_store_resets();
    bit          ok;
    logic [31:0] data;
    set_gaps(0, 0);
    hold_pixels(1'b1);
    start_segment(0);
    wait_store_full('1);
    expect_store_full(" before the core reset");
    core_reset(4);
    hold_pixels(1'b0);
    start_segment(1, MAX_LINES, 1'b0);
    fork
      read_reg(ADDR_STATUS, data);
      wait_done();
    join
    if (data[15:0] != 0)
      fail($sformatf("STATUS0 read %08h at the core reset release, expected no line", data));
    for (int lane = 0; lane < LANES; lane++)
      if (ready_seen[lane] && first_accept[lane][0] != release_cycle + ready_delay[lane])
        fail($sformatf("lane %0d: first record after the core reset taken %0d cycles after edge_ready rose",
                       lane, first_accept[lane][0] - release_cycle - ready_delay[lane]));
    wait_cycles(20);
    expect_status(" after a core reset with lines in the store");

    hold_pixels(1'b1);
    start_segment(2);
    wait_store_full('1);
    fork
      ctrl_reset(8);
      begin
        @(negedge ctrl_rst_n);
        first_access_after_ctrl_reset();
      end
    join
    expect_pending(" after a control reset with lines in the store");
    wait_send_done();
    wait_cycles(50);
    hold_pixels(1'b0);
    wait_done();
    wait_cycles(20);
    expect_status(" after a control reset with lines in the store");
  endtask

  // ==========================================================================
  // Line boundaries
  // ==========================================================================

  // The recorded case: set A active, a core reset of four cycles and set B
  // written and committed straight after it, so that B's send follows the
  // resend of A and reaches the pending banks while line 1 is decided. The
  // lines are offered from the release, with edge_valid low after the
  // recorded edges. Line 1 ends with an ended decision in the cycle in which
  // line 2's first record enters the matcher behind an empty head, and line
  // 2 must take B whole. One cycle more or less before that record hides the
  // case, so the reset is asserted at a fixed phase of ctrl_clk.
  localparam int FIRST_WINDOW_DROPS [10] = '{41, 45, 47, 50, 54, 57, 59, 60, 61, 65};

  task automatic run_first_window();
    int following = segment_set(0, 1);
    set_gaps(0, 0);
    commit_set(segment_set(0, 0));
    wait_cycles(20);
    @(ctrl_pre);
    foreach (FIRST_WINDOW_DROPS[i])
      valid_drops.push_back(FIRST_WINDOW_DROPS[i]);
    core_reset_assert();
    fork
      begin
        repeat (4) @(negedge clk);
        core_reset_release();
        write_reg(ADDR_WINDOW, words[set_start(following) + 5]);
        write_reg(ADDR_COEF0, words[set_start(following)]);
        write_reg(ADDR_COEF0 + 12'(4 * 3), words[set_start(following) + 3]);
        write_reg(ADDR_COMMIT, 32'h1);
        committed_set = following;
      end
      start_segment(0, MAX_LINES, 1'b0);
    join
    wait_done();
    valid_drops.delete();
    wait_cycles(20);
    expect_status("");
  endtask

  // Line R alone, then L, R, L, R after 100 idle cycles, and the same burst
  // after a disable and an enable, which keep the table. L's last 256
  // decisions are ended ones. From the second line of a burst on, every line
  // must end within 512 cycles of the one before it, with no stall.
  task automatic idle_burst_check(input int first, input string what);
    int worst, worst_lane, worst_line;
    worst = worst_interval(first + 1, first + 4, worst_lane, worst_line);
    $display("idle_burst: %s, longest line %0d cycles (lane %0d line %0d)", what, worst, worst_lane, worst_line);
    if (worst > BEATS)
      fail($sformatf("%s: line %0d of lane %0d ends %0d cycles after the line before it, more than 512",
                     what, worst_line, worst_lane, worst));
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++) begin
      expect_stall(lane, 1'b0, $sformatf("%s, on lines that meet the rate condition", what));
      clear_stall(lane);
    end
  endtask

  task automatic run_idle_burst();
    set_gaps(0, 0);
    start_segment(0, 1);
    wait_lines(1);
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++)
      src_limit[lane] = 5;
    wait_lines(5);
    idle_burst_check(1, "a burst after an idle lane");

    set_enable('0);
    wait_drained('1, QUIET_CYCLES);
    set_enable('1);
    for (int lane = 0; lane < LANES; lane++)
      src_limit[lane] = MAX_LINES;
    wait_done();
    idle_burst_check(5, "a burst after a disable and an enable");
    expect_status("");
  endtask

  // Lines of one record each. With the pixel stream ready, the first 17 are
  // taken and begun long before the first is drawn. The pixel stream is then
  // held back, and the rest are offered until the lane takes no more.
  task automatic run_short_lines();
    longint started;
    set_gaps(0, 0);
    start_segment(0, 17);
    started = cycle;
    for (int lane = 0; lane < LANES; lane++)
      while (src_line[lane] < 17 && cycle - started < 1000)
        @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (src_line[lane] < 17)
        fail($sformatf("lane %0d: 17 one-record lines not taken back to back (%0d taken)", lane, src_line[lane]));

    hold_pixels(1'b1);
    for (int lane = 0; lane < LANES; lane++)
      src_limit[lane] = MAX_LINES;
    wait_store_full('1, 200);
    $display("short_lines: with the pixel stream held back, lane 0 holds %0d lines", src_line[0] - snk_line[0]);
    hold_pixels(1'b0);
    wait_done();
    wait_cycles(20);
    for (int lane = 0; lane < LANES; lane++)
      expect_stall(lane, 1'b0, "after one-record lines, also held back in the lane");
    expect_status("");
  endtask

  // ==========================================================================
  // Window edge and disable inside a line
  // ==========================================================================

  // Lines moved by exactly the window continue and lines moved 1/64 pixel
  // further do not. Each line is first offered alone to a drained lane, so
  // that every start of line takes its window from the pending bank, then
  // all of them with gaps in both streams.
  task automatic run_window_edge();
    set_gaps(0, 0);
    start_segment(0, 0);
    for (int line = 0; line < snk_lines[0]; line++) begin
      wait_cycles(20);
      for (int lane = 0; lane < LANES; lane++)
        src_limit[lane] = line + 1;
      wait_lines(line + 1);
    end

    core_reset(4);
    set_gaps(30, 30);
    start_segment(1, MAX_LINES, 1'b0);
    wait_done();
    wait_cycles(20);
    expect_status("");
  endtask

  // Each lane is held inside line 2 at its own record (lane 0 before the
  // first) and disabled there. It must take the rest of that line and
  // nothing more, drain and stay quiet. A set committed while the lanes are
  // disabled applies from the first line after the enable, which continues
  // the edges of the last line before the disable. With `drawn_first` set,
  // the disable waits until lines 0 and 1 have left, so the rest of line 2
  // passes a lane whose renderer and pixel port are idle.
  localparam int DISABLE_AT_RECORD [LANES] = '{0, 1, 6, 11, 15};

  task automatic run_disable_line(input bit drawn_first = 1'b0);
    longint started;
    set_gaps(0, 0);
    start_segment(0);
    for (int lane = 0; lane < LANES; lane++) begin
      pause_line[lane]   = 2;
      pause_record[lane] = DISABLE_AT_RECORD[lane];
    end
    started = cycle;
    for (int lane = 0; lane < LANES; lane++)
      while ((src_line[lane] < 2 || src_rec[lane] < DISABLE_AT_RECORD[lane]) && cycle - started < 20000)
        @(negedge clk);
    for (int lane = 0; lane < LANES; lane++)
      if (src_line[lane] != 2 || src_rec[lane] != DISABLE_AT_RECORD[lane])
        fail($sformatf("lane %0d: held at line %0d record %0d, not at record %0d of line 2", lane, src_line[lane],
                       src_rec[lane], DISABLE_AT_RECORD[lane]));
    if (drawn_first) begin
      wait_lines(2);
      wait_cycles(20);
    end

    set_enable('0);
    wait_cycles(DISABLE_SEEN_CYCLES + 10);
    for (int lane = 0; lane < LANES; lane++)
      pause_line[lane] = -1;

    started = cycle;
    for (int lane = 0; lane < LANES; lane++) begin
      int expected_lines = DISABLE_AT_RECORD[lane] > 0 ? 3 : 2;
      while (!(lane_drained(lane) && snk_line[lane] == expected_lines) && cycle - started < 20000)
        @(negedge clk);
      if (src_line[lane] != expected_lines || snk_line[lane] != expected_lines)
        fail($sformatf("lane %0d: disabled at record %0d of line 2, drained with %0d lines in and %0d out, expected %0d",
                       lane, DISABLE_AT_RECORD[lane], src_line[lane], snk_line[lane], expected_lines));
    end

    // quiet while disabled, with the pixel stream ready at random
    set_gaps(0, 30);
    wait_cycles(200);
    write_pending(segment_set(0, 1));
    write_reg(ADDR_COMMIT, 32'h1);
    committed_set = segment_set(0, 1);
    wait_send_done();
    wait_cycles(100);
    for (int lane = 0; lane < LANES; lane++)
      if (edge_ready[lane] || pix_valid[lane])
        fail($sformatf("lane %0d: edge_ready %0d and pix_valid %0d while disabled and drained", lane, edge_ready[lane],
                       pix_valid[lane]));

    set_enable('1);
    wait_done();
    $display("edge_ready rose at most %0d cycles after an enable was written", worst_enable_delay);
    wait_cycles(20);
    expect_status("");
  endtask

  // ==========================================================================
  // Standalone lane
  // ==========================================================================

  // The lane's clock runs only inside its own tests, so the other runs and
  // the gate-level runs cost no more than before.
  bit   lane_clock_on = 1'b0;
  wire  lane_clk      = clk & lane_clock_on;
  logic lane_rst_n    = 1'b1;

  logic [31:0] lane_edge_data  = '0;
  logic        lane_edge_valid = 1'b0;
  wire         lane_edge_ready;
  wire  [63:0] lane_pix_data;
  wire         lane_pix_valid;
  logic [15:0] lane_par_data   = '0;
  logic [2:0]  lane_par_index  = '0;
  logic        lane_par_we     = 1'b0;
  logic        lane_par_commit = 1'b0;
  wire         lane_line_done;
  wire         lane_stall;
  wire  [1:0]  lane_scan_out;

  logic lane_test_mode = 1'b0;

  ras_lane lane_dut (
    .clk            (lane_clk),
    .rst_n          (lane_rst_n),
    .test_mode      (lane_test_mode),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (lane_scan_out),
    .edge_data      (lane_edge_data),
    .edge_valid     (lane_edge_valid),
    .edge_ready     (lane_edge_ready),
    .pix_data       (lane_pix_data),
    .pix_valid      (lane_pix_valid),
    .pix_ready      (1'b1),
    .par_data       (lane_par_data),
    .par_index      (lane_par_index),
    .par_we         (lane_par_we),
    .par_commit     (lane_par_commit),
    .lane_enable    (1'b1),
    .stat_line_done (lane_line_done),
    .stat_stall     (lane_stall)
  );

  logic [31:0] lane_edge_data_next  = '0;
  logic        lane_edge_valid_next = 1'b0;
  logic [15:0] lane_par_data_next   = '0;
  logic [2:0]  lane_par_index_next  = '0;
  logic        lane_par_we_next     = 1'b0;
  logic        lane_par_commit_next = 1'b0;

  always @(posedge lane_clk) begin
    lane_edge_data  <= lane_edge_data_next;
    lane_edge_valid <= lane_edge_valid_next;
    lane_par_data   <= lane_par_data_next;
    lane_par_index  <= lane_par_index_next;
    lane_par_we     <= lane_par_we_next;
    lane_par_commit <= lane_par_commit_next;
  end

  // Lane state
  string       lane_phase         = "";
  bit          lane_judged        = 1'b0;
  bit          lane_commit_seen   = 1'b0;
  bit          lane_check_model   = 1'b0;
  int          lane_since_release = 0;
  int          lane_lines         = 0;
  int          lane_lines_done    = 0;
  int          lane_src_at, lane_src_line, lane_src_rec;
  int          lane_snk_at, lane_snk_line, lane_snk_beat;
  bit          lane_early_seen;
  longint      lane_last_beat;
  logic [63:0] lane_got   [BEATS];
  bit          lane_alike [MAX_LINES];
  int          lane_done_pulses, lane_done_length;
  int          lane_stall_pulses, lane_stall_length;

  // Word index of a line's variant drawn with the segment's first set, or -1
  function automatic int first_set_variant(input int at);
    int v_at = at + 3 + line_records(at);
    for (int v = 0; v < line_variants(at); v++) begin
      if (words[v_at] == 0)
        return v_at;
      v_at += 3 + line_edges(at);
    end
    return -1;
  endfunction

  // The top's lanes hold no line during these tests, so lane 0's first slot
  // takes the expected beats.
  function automatic void lane_report_line(input int at, input int v_at);
    int bad = 0, first = 0;
    if (v_at < 0) begin
      fail($sformatf("standalone lane, %s, line %0d: no variant with the segment's set", lane_phase, lane_snk_line));
      return;
    end
    void'(render(0, 0, v_at + 3, line_edges(at)));
    for (int g = BEATS - 1; g >= 0; g--)
      if (lane_got[g] != expected[0][0][g]) begin
        first = g;
        bad++;
      end
    if (bad == 0)
      fail($sformatf("standalone lane, %s, line %0d: testbench pixels disagree with the model's checksum", lane_phase,
                     lane_snk_line));
    else
      fail($sformatf("standalone lane, %s, line %0d: %0d of 512 beats differ from the model, first beat %0d: expected %016h got %016h",
                     lane_phase, lane_snk_line, bad, first, expected[0][0][first], lane_got[first]));
  endfunction

  function automatic void lane_end_line();
    int          at   = lane_snk_at;
    int          v_at = first_set_variant(at);
    logic [63:0] sum  = CHECKSUM_START;
    for (int g = 0; g < BEATS; g++)
      sum = checksum_step(sum, lane_got[g]);
    lane_alike[lane_snk_line] = v_at >= 0 && sum == {words[v_at + 2], words[v_at + 1]};
    if (lane_check_model && !lane_alike[lane_snk_line])
      lane_report_line(at, v_at);
    lane_lines_done++;
    lane_snk_line++;
    lane_snk_beat = 0;
    lane_snk_at   = next_line(at);
  endfunction

  function automatic void lane_take_beat(input logic [63:0] data);
    if (lane_snk_line >= lane_lines) begin
      fail($sformatf("standalone lane, %s: beat %016h with no line expected (%0d lines out)", lane_phase, data,
                     lane_snk_line));
      return;
    end
    if (lane_snk_line >= lane_src_line && !lane_early_seen) begin
      fail($sformatf("standalone lane, %s: beat %0d of line %0d before its last record was accepted", lane_phase,
                     lane_snk_beat, lane_snk_line));
      lane_early_seen = 1'b1;
    end
    lane_got[lane_snk_beat] = data;
    lane_snk_beat++;
    if (lane_snk_beat == BEATS)
      lane_end_line();
  endfunction

  always @(clk_pre) if (lane_clock_on) begin
    bit taken;
    taken = 1'b0;
    lane_since_release = lane_rst_n ? lane_since_release + 1 : 0;

    // outputs low in reset, on the two edges that release it and until a commit
    if (lane_judged && (!lane_rst_n || lane_since_release < 2) && (lane_edge_ready || lane_pix_valid))
      fail($sformatf("standalone lane: edge_ready %0d and pix_valid %0d in core reset", lane_edge_ready,
                     lane_pix_valid));
    if (lane_judged && lane_rst_n && !lane_commit_seen && lane_edge_ready)
      fail("standalone lane: edge_ready high after a core reset with no commit on the bus");
    if (lane_rst_n && lane_par_commit)
      lane_commit_seen = 1'b1;

    // status pulses of two cycles
    if (!lane_judged || !lane_rst_n) begin
      lane_done_length  = 0;
      lane_stall_length = 0;
    end else begin
      if (lane_line_done) begin
        lane_done_length++;
      end else if (lane_done_length > 0) begin
        if (lane_done_length != 2)
          fail($sformatf("standalone lane, %s: stat_line_done pulse of %0d cycles", lane_phase, lane_done_length));
        lane_done_pulses++;
        lane_done_length = 0;
      end
      if (lane_stall) begin
        lane_stall_length++;
      end else if (lane_stall_length > 0) begin
        if (lane_stall_length != 2)
          fail($sformatf("standalone lane, %s: stat_stall pulse of %0d cycles", lane_phase, lane_stall_length));
        lane_stall_pulses++;
        lane_stall_length = 0;
      end
    end

    // pixel stream, always ready
    if (lane_judged && lane_rst_n && lane_pix_valid) begin
      lane_last_beat = cycle;
      lane_take_beat(lane_pix_data);
    end

    // edge stream
    if (lane_rst_n && lane_edge_valid && lane_edge_ready) begin
      taken = 1'b1;
      lane_src_rec++;
      if (lane_src_rec == line_records(lane_src_at)) begin
        lane_src_rec = 0;
        lane_src_line++;
        lane_src_at = next_line(lane_src_at);
      end
    end
    if (!lane_edge_valid || taken || !lane_rst_n) begin
      lane_edge_valid_next = lane_rst_n && lane_src_line < lane_lines;
      if (lane_edge_valid_next)
        lane_edge_data_next = line_record(lane_src_at, lane_src_rec);
    end
  end

  // The top's lanes are disabled first, so that their clocks stop. As in
  // power_on, rst_n is released for two edges and asserted again by
  // lane_reset, so that the lane's synchronized reset falls whatever the
  // start.
  task automatic lane_clock_start();
    set_enable('0);
    @(negedge clk);
    lane_judged   = 1'b0;
    lane_rst_n    = 1'b0;
    lane_clock_on = 1'b1;
    repeat (2) @(negedge clk);
    lane_rst_n = 1'b1;
    repeat (2) @(negedge clk);
  endtask

  task automatic lane_clock_stop();
    @(negedge clk);
    lane_clock_on = 1'b0;
  endtask

  // Core reset of the minimum length
  task automatic lane_reset();
    @(negedge clk);
    lane_rst_n           = 1'b0;
    lane_judged          = 1'b1;
    lane_commit_seen     = 1'b0;
    lane_lines           = 0;
    lane_edge_valid_next = 1'b0;
    repeat (4) @(negedge clk);
    lane_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // One bus value, held for two cycles as a ctrl_clk register holds it. It
  // is set at clk_pre and driven from the next edge.
  task automatic lane_bus(input int index, input logic [15:0] data, input bit write, input bit commit);
    lane_par_index_next  = 3'(index);
    lane_par_data_next   = data;
    lane_par_we_next     = write;
    lane_par_commit_next = commit;
    repeat (2) @(clk_pre);
  endtask

  // Index and data change with par_we low. Bits 1:0 of the data are set, so
  // a stray write to word 6 would widen the window past 1024 pixels.
  task automatic lane_noise(input int count);
    repeat (count)
      lane_bus($urandom_range(6), 16'($urandom) | 16'h0003, 1'b0, 1'b0);
  endtask

  function automatic logic [15:0] set_word(input int set, input int index);
    logic [31:0] window = words[set_start(set) + 5];
    if (index < 5)
      return words[set_start(set) + index][15:0];
    return index == 5 ? window[15:0] : {14'h0, window[17:16]};
  endfunction

  // Offers the first `count` lines of one lane of a segment and waits for
  // them. With `check` set, every line must draw as the model draws it with
  // the segment's set, and lines that meet the rate condition give no stall.
  task automatic lane_draw(input int segment, input int lane, input int count, input bit check, input string phase);
    int     at   = lane_lines_start(segment, lane) + 1;
    bit     meet = 1'b1;
    longint started;
    for (int line = 0, a = at; line < count; line++, a = next_line(a))
      meet &= (line_flags(a) & (LINE_MEETS | LINE_CROWDED)) == LINE_MEETS;
    @(negedge clk);
    lane_phase        = phase;
    lane_check_model  = check;
    lane_src_at       = at;
    lane_snk_at       = at;
    lane_src_line     = 0;
    lane_src_rec      = 0;
    lane_snk_line     = 0;
    lane_snk_beat     = 0;
    lane_early_seen   = 1'b0;
    lane_done_pulses  = 0;
    lane_stall_pulses = 0;
    lane_lines        = count;
    started           = cycle;
    lane_last_beat    = cycle;
    while (lane_snk_line < count && cycle - (lane_last_beat > started ? lane_last_beat : started) <= IDLE_LIMIT)
      @(negedge clk);
    if (lane_snk_line < count)
      fail($sformatf("standalone lane, %s: stuck at line %0d beat %0d with %0d lines and %0d records in", phase,
                     lane_snk_line, lane_snk_beat, lane_src_line, lane_src_rec));

    wait_cycles(20);
    if (lane_done_pulses != lane_snk_line)
      fail($sformatf("standalone lane, %s: %0d stat_line_done pulses for %0d lines", phase, lane_done_pulses,
                     lane_snk_line));
    if (check && meet && lane_stall_pulses > 0)
      fail($sformatf("standalone lane, %s: %0d stat_stall pulses on lines that meet the rate condition", phase,
                     lane_stall_pulses));
  endtask

  // Words, index and data change between the words and around the commit
  // with par_we low, and the lane must take the set as written. The lines
  // step by 1.25 pixels against a window of 0.625 pixel, so a stray write
  // to word 6 makes them continue.
  localparam int BUS_SEGMENT_AUX = 6;

  task automatic run_lane_bus();
    int segment = 0;
    int set;
    while (segment < segment_count - 1 && segment_aux(segment) != BUS_SEGMENT_AUX)
      segment++;
    set = segment_set(segment, 0);
    if (segment_aux(segment) != BUS_SEGMENT_AUX || (segment_flags(segment) & 1) == 0 || set == 0
        || words[set_start(set) + 5][17:16] != 0)
      fail("no segment after a core reset with a set of its own and a narrow window in the case file");
    lane_clock_start();

    lane_reset();
    @(clk_pre);

    // noise between the words
    lane_noise(2);
    for (int index = 0; index < 7; index++) begin
      lane_bus(index, set_word(set, index), 1'b1, 1'b0);
      lane_noise(1);
    end

    // data changed before the commit, under it and after it
    lane_noise(3);
    lane_bus(6, 16'hFFFF, 1'b0, 1'b0);
    lane_bus(6, 16'h5A5B, 1'b0, 1'b1);
    lane_bus(6, 16'hA5A7, 1'b0, 1'b0);
    lane_noise(3);

    lane_draw(segment, 0, 2, 1'b1, "noise on the bus");
    lane_clock_stop();
  endtask

  // A core reset returns the shadow bank to the reset set, so a commit with
  // no words after it makes the reset set active. Every word of the wider
  // set differs from the reset set's, and its window (0x3_0020) has bits
  // 17:16 set.
  localparam logic [15:0] WIDE_WORDS [7] = '{16'h3000, 16'h2400, 16'h1400, 16'h0A00, 16'h0600, 16'h0020, 16'h0003};
  localparam int          BANK_LANE      = 2;

  task automatic run_lane_bank_reset();
    bit alike = 1'b1;
    if ((segment_flags(0) & 1) == 0 || segment_set(0, 0) != 0)
      fail("the case file's first segment does not take the reset set after a core reset");
    lane_clock_start();

    // the wider set, which must draw the lines unlike the reset set
    lane_reset();
    @(clk_pre);
    for (int index = 0; index < 7; index++)
      lane_bus(index, WIDE_WORDS[index], 1'b1, 1'b0);
    lane_bus(6, WIDE_WORDS[6], 1'b0, 1'b1);
    lane_bus(6, WIDE_WORDS[6], 1'b0, 1'b0);
    lane_draw(0, BANK_LANE, 2, 1'b0, "wider set");
    for (int line = 0; line < 2; line++)
      alike &= lane_alike[line];
    if (alike)
      fail("standalone lane, wider set: lines drawn as with the reset set, so a bank left unreset would go unseen");

    // a commit alone, with the last word still on the bus
    lane_reset();
    @(clk_pre);
    lane_bus(6, WIDE_WORDS[6], 1'b0, 1'b1);
    lane_bus(6, WIDE_WORDS[6], 1'b0, 1'b0);
    lane_draw(0, BANK_LANE, 2, 1'b1, "commit alone after a core reset");
    lane_clock_stop();
  endtask

  // In test_mode the lane's reset synchronizer is bypassed, so rst_n alone
  // holds the lane in reset and releases it. With scan_en low the lane then
  // works as in the functional mode and draws the reset set's lines.
  localparam int TEST_MODE_LANE = 1;

  task automatic run_lane_test_mode();
    if ((segment_flags(0) & 1) == 0 || segment_set(0, 0) != 0)
      fail("the case file's first segment does not take the reset set after a core reset");
    lane_clock_start();
    lane_test_mode = 1'b1;
    lane_reset();
    @(clk_pre);
    lane_bus(6, 16'h0000, 1'b0, 1'b1);
    lane_bus(6, 16'h0000, 1'b0, 1'b0);
    lane_draw(0, TEST_MODE_LANE, 2, 1'b1, "test_mode with scan_en low");
    lane_test_mode = 1'b0;
    lane_clock_stop();
  endtask

  // A sparse line and then a crowded one, with the pixel stream always
  // ready. The crowded line holds many beats of more than four drawn edges,
  // and its stall is reported once, as one pulse of two cycles.
  localparam int STALL_LANE = 0;

  task automatic run_lane_stall();
    int at = lane_lines_start(0, STALL_LANE) + 1;
    if ((segment_flags(0) & 1) == 0 || segment_set(0, 0) != 0
        || (line_flags(at) & (LINE_MEETS | LINE_CROWDED)) != LINE_MEETS
        || (line_flags(next_line(at)) & LINE_CROWDED) == 0)
      fail("the case file's first segment does not start with a sparse line and a crowded one");
    lane_clock_start();
    lane_reset();
    @(clk_pre);
    lane_bus(6, 16'h0000, 1'b0, 1'b1);
    lane_bus(6, 16'h0000, 1'b0, 1'b0);
    lane_draw(0, STALL_LANE, 2, 1'b1, "a sparse line and a crowded one");
    if (lane_stall_pulses != 1)
      fail($sformatf("standalone lane, a sparse line and a crowded one: %0d stat_stall pulses, expected one for the crowded line",
                     lane_stall_pulses));
    lane_clock_stop();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  localparam longint WATCHDOG_CYCLES = 100000;

  longint test_start = 0;

  task automatic init_state();
    for (int lane = 0; lane < LANES; lane++) begin
      src_on[lane] = 1'b0;
      snk_on[lane] = 1'b0;
      src_lines[lane] = 0;
      snk_lines[lane] = 0;
      src_line[lane] = 0;
      snk_line[lane] = 0;
      src_rec[lane] = 0;
      src_taken[lane] = 0;
      pause_line[lane] = -1;
      pause_record[lane] = 0;
      refused[lane] = 0;
      snk_beat[lane] = 0;
      snk_rank[lane] = 0;
      valid_gap[lane] = 0;
      ready_gap[lane] = 0;
      ready_low[lane] = 1'b0;
      hold_after[lane] = -1;
      last_beat[lane] = 0;
      lines_done[lane] = 0;
      last_line_end[lane] = -1000;
      hold_pix[lane] = 1'b0;
      early_seen[lane] = 1'b0;
      disable_armed[lane] = 1'b0;
      disable_pending[lane] = 1'b0;
      enable_wait[lane] = 1'b0;
      disable_line[lane] = 0;
      status_base[lane] = 0;
      status_loose[lane] = 1'b0;
      ready_seen[lane] = 1'b0;
    end
    valid_drops.delete();
    lane_lines_done    = 0;
    segment_now        = 0;
    tables_empty       = 1'b1;
    floor_rank         = 0;
    floor_after        = 0;
    enable_bits        = '1;
    worst_enable_delay = 0;
    worst_ready_delay  = 0;
    straight_checked   = 0;
    straight_worst     = 0;
    double_count       = 0;
    bready_gap         = 0;
    rready_gap         = 0;
    committed_set      = 0;
    pending_window     = RESET_WINDOW[17:0];
    foreach (pending_coef[i])
      pending_coef[i] = RESET_COEF[i];
  endtask

  // A later test of the same simulation starts from both resets, as the
  // first does from time zero.
  task automatic restart();
    @(negedge clk);
    rst_n      = 1'b0;
    ctrl_rst_n = 1'b0;
    edge_valid_next    = '0;
    s_axi_awvalid_next = 1'b0;
    s_axi_wvalid_next  = 1'b0;
    s_axi_bready_next  = 1'b0;
    s_axi_arvalid_next = 1'b0;
    s_axi_rready_next  = 1'b0;
    init_state();
    ready_check = 1'b0;
  endtask

  // The standalone lane's tests draw lines of other tests' case files
  function automatic string case_name(input string test);
    case (test)
      "lane_bus":        return "core_reset";
      "lane_bank_reset": return "enable";
      "lane_test_mode":  return "enable";
      "lane_stall":      return "stall";
      "disable_idle":    return "disable_line";
      default:           return test;
    endcase
  endfunction

  function automatic bit load_case(input string name);
    string path = {"tests/cases/", name, ".hex"};
    $readmemh(path, words);
    if (words[0] != CASE_MAGIC || words[1] != CASE_VERSION || words[4] != LANES) begin
      $display("%s is not a case file for %0d lanes", path, LANES);
      return 1'b0;
    end
    set_count     = int'(words[2]);
    segment_count = int'(words[3]);
    return 1'b1;
  endfunction

  localparam string TESTS [29] = '{"workload", "dense", "random", "commit", "enable", "straight", "core_reset",
                                   "ctrl_reset", "resets", "regs", "limits", "stall", "pitch", "store_resets",
                                   "backpressure", "store_disable", "store_commit", "window_edge",
                                   "disable_line", "lane_bus", "lane_bank_reset", "window_commit", "window_bits",
                                   "disable_idle", "lane_test_mode", "lane_stall", "first_window", "idle_burst",
                                   "short_lines"};

  // Number of a test in TESTS from 1, or 0 for an unknown name
  function automatic int test_number(input string name);
    foreach (TESTS[i])
      if (TESTS[i] == name)
        return i + 1;
    return 0;
  endfunction

  // Each run is a process of its own, started by its number, which keeps the
  // simulator's code for every process small enough to build quickly.
  int running = 0;

  initial forever begin wait (running == 1);  run_workload();        running = 0; end
  initial forever begin wait (running == 2);  run_dense();           running = 0; end
  initial forever begin wait (running == 3);  run_random();          running = 0; end
  initial forever begin wait (running == 4);  run_commit();          running = 0; end
  initial forever begin wait (running == 5);  run_enable();          running = 0; end
  initial forever begin wait (running == 6);  run_straight();        running = 0; end
  initial forever begin wait (running == 7);  run_core_reset();      running = 0; end
  initial forever begin wait (running == 8);  run_ctrl_reset();      running = 0; end
  initial forever begin wait (running == 9);  run_resets();          running = 0; end
  initial forever begin wait (running == 10); run_regs();            running = 0; end
  initial forever begin wait (running == 11); run_limits();          running = 0; end
  initial forever begin wait (running == 12); run_stall();           running = 0; end
  initial forever begin wait (running == 13); run_pitch();           running = 0; end
  initial forever begin wait (running == 14); run_store_resets();    running = 0; end
  initial forever begin wait (running == 15); run_backpressure();    running = 0; end
  initial forever begin wait (running == 16); run_store_disable();   running = 0; end
  initial forever begin wait (running == 17); run_store_commit();    running = 0; end
  initial forever begin wait (running == 18); run_window_edge();     running = 0; end
  initial forever begin wait (running == 19); run_disable_line();    running = 0; end
  initial forever begin wait (running == 20); run_lane_bus();        running = 0; end
  initial forever begin wait (running == 21); run_lane_bank_reset(); running = 0; end
  initial forever begin wait (running == 22); run_store_commit();    running = 0; end
  initial forever begin wait (running == 23); run_plain();           running = 0; end
  initial forever begin wait (running == 24); run_disable_line(1);   running = 0; end
  initial forever begin wait (running == 25); run_lane_test_mode();  running = 0; end
  initial forever begin wait (running == 26); run_lane_stall();      running = 0; end
  initial forever begin wait (running == 27); run_first_window();    running = 0; end
  initial forever begin wait (running == 28); run_idle_burst();      running = 0; end
  initial forever begin wait (running == 29); run_short_lines();     running = 0; end

  // +test= names one test or several, separated by commas, which run one
  // after the other in the same simulation
  initial begin
    int    seed = 1;
    string tests, names [$];
    int    from = 0;
    init_state();
    if (!$value$plusargs("test=%s", tests)) begin
      $display("no +test= given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i <= tests.len(); i++)
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end

    foreach (names[index]) begin
      int lines;
      test_name  = names[index];
      test_start = cycle;
      if (index > 0)
        restart();
      if (!load_case(case_name(test_name))) begin
        $display("BENCH FAIL");
        $finish;
      end
      void'($urandom(seed));
      power_on();
      running = test_number(test_name);
      if (running == 0)
        fail($sformatf("unknown test %s", test_name));
      wait (running == 0);
      wait_cycles(10);
      lines = lines_done[0] + lines_done[1] + lines_done[2] + lines_done[3] + lines_done[4] + lane_lines_done;
      $display("%s: %0d cycles, %0d lines out, %0d errors so far", test_name, cycle - test_start, lines, errors);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog of each test
  initial forever begin
    #(period_ns * 1000.0);
    if (cycle - test_start > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %s still going after %0d cycles", test_name, cycle - test_start));
      $display("BENCH FAIL");
      $finish;
    end
  end

endmodule
