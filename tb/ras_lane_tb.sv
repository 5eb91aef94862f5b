// ============================================================================
// ras_lane_tb.sv
// Lane testbench on the lane's own ports
// ============================================================================

`timescale 1ns/1ps

module ras_lane_tb;

  localparam int BEATS         = 512;
  localparam int LINE_TIMEOUT  = 20000;
  localparam int REPORT_LIMIT  = 10;

  localparam logic [17:0] RESET_WINDOW = 18'h0_0040;
  localparam logic [15:0] RESET_COEF [5] = '{16'h4000, 16'h2000, 16'h1000, 16'h0800, 16'h0800};

  // ==========================================================================
  // Clock, reset and cycle count
  // ==========================================================================

  real    period_ns = 10.0;
  logic   clk       = 1'b0;
  logic   rst_n     = 1'b0;
  longint cycle     = 0;
  int     errors    = 0;
  string  test_name = "bus";

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
      if (clk)
        cycle++;
    end
  end

  // ==========================================================================
  // Lane
  // ==========================================================================

  logic [31:0] edge_data   = '0;
  logic        edge_valid  = 1'b0;
  logic        edge_ready;
  logic [63:0] pix_data;
  logic        pix_valid;
  logic        pix_ready   = 1'b0;
  logic [15:0] par_data    = '0;
  logic [2:0]  par_index   = '0;
  logic        par_we      = 1'b0;
  logic        par_commit  = 1'b0;
  logic        lane_enable = 1'b1;
  logic        stat_line_done;
  logic        stat_stall;
  logic [1:0]  scan_out;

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

  // ==========================================================================
  // Checks and reports
  // ==========================================================================

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  // Inputs change at the falling edge. One time unit later the lane's
  // registered outputs are settled and hold until the rising edge, so the
  // transfers of that edge are known in advance.

  logic [31:0] records [$];
  logic [63:0] received [$];
  int          next_record = 0;
  bit          edge_gaps   = 1'b0;
  bit          pix_gaps    = 1'b0;
  int          eol_accepted = 0;

  task automatic step();
    @(negedge clk);
    edge_valid = next_record < records.size() && !(edge_gaps && $urandom_range(3) == 0);
    edge_data  = edge_valid ? records[next_record] : $urandom;
    pix_ready  = !(pix_gaps && $urandom_range(2) == 0);
    #1;
    if (edge_valid && edge_ready) begin
      if (edge_data[19])
        eol_accepted++;
      next_record++;
    end
    if (pix_valid && pix_ready)
      received.push_back(pix_data);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  task automatic clear_streams();
    records.delete();
    received.delete();
    next_record  = 0;
    eol_accepted = 0;
  endtask

  function automatic logic [31:0] record(input logic [17:0] x, input bit polarity, input bit eol);
    return {11'd0, 1'b0, eol, polarity, x};
  endfunction

  // Pairs of edges (rising, then falling) at the given positions
  task automatic add_line(input logic [17:0] xs [$]);
    if (xs.size() == 0) begin
      records.push_back({11'd0, 1'b1, 1'b1, 19'd0});
      return;
    end
    foreach (xs[i])
      records.push_back(record(xs[i], i % 2 == 0, i == xs.size() - 1));
  endtask

  task automatic wait_lines(input int lines, input string phase);
    int waited = 0;
    while (received.size() < lines * BEATS && waited < lines * LINE_TIMEOUT) begin
      step();
      waited++;
    end
    if (received.size() < lines * BEATS)
      fail($sformatf("%s: %0d of %0d beats after %0d cycles", phase, received.size(), lines * BEATS, waited));
  endtask

  function automatic bit same_beats(input logic [63:0] expected [$], input logic [63:0] actual [$]);
    if (expected.size() != actual.size())
      return 1'b0;
    foreach (expected[i])
      if (expected[i] !== actual[i])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_beats(input logic [63:0] expected [$], input string phase);
    int shown = 0;
    if (expected.size() != received.size())
      fail($sformatf("%s: %0d beats, %0d expected", phase, received.size(), expected.size()));
    foreach (expected[i]) begin
      if (i >= received.size())
        break;
      if (expected[i] !== received[i]) begin
        if (shown < 3)
          fail($sformatf("%s: line %0d beat %0d is %h, %h expected", phase, i / BEATS, i % BEATS,
                         received[i], expected[i]));
        shown++;
      end
    end
    if (shown > 3)
      fail($sformatf("%s: %0d beats differ in all", phase, shown));
  endtask

  // ==========================================================================
  // Parameter bus
  // ==========================================================================
  // A control-domain register holds every bus value for two clk cycles.

  typedef struct {
    logic [17:0] window;
    logic [15:0] coef [5];
  } parameter_set_t;

  task automatic bus_cycle();
    steps(2);
  endtask

  task automatic write_word(input int index, input logic [15:0] value);
    par_index = 3'(index);
    par_data  = value;
    par_we    = 1'b1;
    bus_cycle();
    par_we    = 1'b0;
  endtask

  task automatic commit();
    par_commit = 1'b1;
    bus_cycle();
    par_commit = 1'b0;
  endtask

  // Index and data change at random while par_we is low
  task automatic bus_noise(input int cycles);
    repeat (cycles) begin
      par_index = 3'($urandom_range(6));
      par_data  = 16'($urandom) | 16'h0003;
      bus_cycle();
    end
  endtask

  task automatic send_words(input parameter_set_t set);
    for (int word = 0; word < 5; word++)
      write_word(word, set.coef[word]);
    write_word(5, set.window[15:0]);
    write_word(6, {14'd0, set.window[17:16]});
  endtask

  task automatic send_set(input parameter_set_t set);
    send_words(set);
    commit();
  endtask

  function automatic parameter_set_t reset_set();
    parameter_set_t set;
    set.window = RESET_WINDOW;
    set.coef   = RESET_COEF;
    return set;
  endfunction

  // ==========================================================================
  // Reset
  // ==========================================================================

  task automatic reset_lane();
    rst_n = 1'b0;
    clear_streams();
    steps(6);
    rst_n = 1'b1;
    steps(4);
    if (edge_ready)
      fail("edge_ready high before the first commit");
  endtask

  // ==========================================================================
  // Lines
  // ==========================================================================

  // Eight pairs whose edges move by step_units (1/64 pixel) from line to line
  task automatic add_moving_lines(input int lines, input int step_units, input int jump_line,
                                 input int offset = 0);
    for (int line = 0; line < lines; line++) begin
      logic [17:0] xs [$];
      for (int pair = 0; pair < 8; pair++) begin
        int left = 64 * (100 + 300 * pair) + 7 * pair + line * step_units + offset;
        int right;
        if (line >= jump_line && pair % 3 == 1)
          left += 64 * 40;
        right = left + 64 * (20 + 3 * pair) + 19;
        xs.push_back(18'(left));
        xs.push_back(18'(right));
      end
      add_line(xs);
    end
  endtask

  task automatic run_lines(input int lines, input string phase);
    wait_lines(lines, phase);
    if (next_record != records.size())
      fail($sformatf("%s: %0d of %0d records accepted", phase, next_record, records.size()));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Data and index change while par_we is low, between the last word and
  // the commit and during the commit, and must write nothing.
  task automatic test_bus();
    parameter_set_t set;
    logic [63:0]    reference [$];

    set.window = 18'h0_0100;
    set.coef   = '{16'h3000, 16'h2400, 16'h1400, 16'h0A00, 16'h0600};

    reset_lane();
    send_set(set);
    add_moving_lines(6, 160, 4);
    run_lines(6, "bus reference");
    reference = received;

    reset_lane();
    send_words(set);
    bus_noise(6);
    par_index = 3'd6;
    par_data  = 16'hFFFF;
    commit();
    bus_noise(4);
    add_moving_lines(6, 160, 4);
    run_lines(6, "bus with noise");
    check_beats(reference, "bus with noise");

    reset_lane();
    send_words(set);
    par_data = 16'h5A5B;
    commit();
    par_data = 16'hA5A7;
    steps(6);
    add_moving_lines(6, 160, 4);
    run_lines(6, "data change before commit");
    check_beats(reference, "data change before commit");
  endtask

  // A core reset returns every bank to the reset set, so a commit alone
  // afterwards makes the reset set active.
  task automatic test_bank_reset();
    parameter_set_t wide;
    logic [63:0]    reference [$];

    reset_lane();
    send_set(reset_set());
    add_moving_lines(6, 160, 4);
    run_lines(6, "reset set");
    reference = received;

    wide.window = 18'h3_0040;
    wide.coef   = '{16'h3000, 16'h2400, 16'h1400, 16'h0A00, 16'h0600};
    reset_lane();
    send_set(wide);
    add_moving_lines(6, 160, 4);
    run_lines(6, "wide set");
    if (same_beats(reference, received))
      fail("wide set: the lines do not depend on the parameter set");

    reset_lane();
    commit();
    add_moving_lines(6, 160, 4);
    run_lines(6, "commit after reset");
    check_beats(reference, "commit after reset");
  endtask

  // A lane disabled inside a line takes the rest of that line and no more
  task automatic test_disable();
    logic [63:0] reference [$];
    int          waited;

    reset_lane();
    send_set(reset_set());
    add_moving_lines(5, 160, 3);
    run_lines(5, "disable reference");
    reference = received;

    reset_lane();
    send_set(reset_set());
    add_moving_lines(5, 160, 3);
    edge_gaps = 1'b1;
    while (eol_accepted < 2 || next_record < 2 * 16 + 5)
      step();
    edge_gaps   = 1'b0;
    lane_enable = 1'b0;

    waited = 0;
    while (eol_accepted < 3 && waited < LINE_TIMEOUT) begin
      step();
      waited++;
    end
    if (eol_accepted < 3)
      fail($sformatf("disabled inside line 2: %0d of its 16 records taken", next_record - 2 * 16));

    wait_lines(3, "disable");
    steps(200);
    if (next_record != 3 * 16)
      fail($sformatf("disabled lane took %0d records of the next line", next_record - 3 * 16));
    if (received.size() != 3 * BEATS)
      fail($sformatf("disabled lane gave %0d beats, %0d expected", received.size(), 3 * BEATS));
    if (edge_ready || pix_valid)
      fail("edge_ready or pix_valid high while disabled and drained");

    lane_enable = 1'b1;
    run_lines(5, "enable again");
    check_beats(reference, "disable inside a line");
  endtask

  // Edges that move by the window plus 1/64 pixel must never match, whether
  // lines arrive back to back or one at a time.
  task automatic test_window_edge();
    logic [63:0] reference [$];

    reset_lane();
    send_set(reset_set());
    for (int line = 0; line < 8; line++) begin
      add_moving_lines(1, 0, 8, 65 * (line / 2));
      run_lines(line + 1, "window lines one at a time");
    end
    reference = received;

    reset_lane();
    send_set(reset_set());
    for (int line = 0; line < 8; line++) begin
      add_moving_lines(1, 0, 8, 65 * (line / 2));
    end
    run_lines(8, "window lines back to back");
    check_beats(reference, "window lines back to back");

    reset_lane();
    send_set(reset_set());
    for (int line = 0; line < 8; line++) begin
      add_moving_lines(1, 0, 8, 65 * (line / 2));
    end
    pix_gaps  = 1'b1;
    edge_gaps = 1'b1;
    run_lines(8, "window lines with gaps");
    pix_gaps  = 1'b0;
    edge_gaps = 1'b0;
    check_beats(reference, "window lines with gaps");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));

    case (test_name)
      "bus":         test_bus();
      "bank_reset":  test_bank_reset();
      "disable":     test_disable();
      "window_edge": test_window_edge();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  initial begin
    #(period_ns * 300000.0);
    fail($sformatf("watchdog: run still going after %0d cycles", cycle));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
