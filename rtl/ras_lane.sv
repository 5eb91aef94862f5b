// ============================================================================
// ras_lane.sv
// One rasterizer lane with its table RAM and edge store
// ============================================================================

module ras_lane
  import ras_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  input  logic [31:0] edge_data,
  input  logic        edge_valid,
  output logic        edge_ready,

  output logic [63:0] pix_data,
  output logic        pix_valid,
  input  logic        pix_ready,

  input  logic [15:0] par_data,
  input  logic [2:0]  par_index,
  input  logic        par_we,
  input  logic        par_commit,
  input  logic        lane_enable,

  output logic        stat_line_done,
  output logic        stat_stall
);

  // --------------------------------------------------------------------------
  // Reset and clocks
  // --------------------------------------------------------------------------
  logic rst_n_sync;
  logic core_enable;
  logic core_clk;

  ras_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  ras_clock_gate u_core_gate (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (core_clk)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Edge port and intake
  // --------------------------------------------------------------------------
  logic                    edge_accept;
  logic                    record_valid;
  logic                    record_ready;
  logic [RECORD_WIDTH-1:0] record_data;
  logic                    token_valid;
  token_t                  token;
  logic                    token_pop;
  logic                    intake_idle;

  ras_skid_buffer #(
    .WIDTH (RECORD_WIDTH)
  ) u_edge_port (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .in_enable (edge_accept),
    .in_valid  (edge_valid),
    .in_ready  (edge_ready),
    .in_data   (edge_data[RECORD_WIDTH-1:0]),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  (record_data)
  );

  ras_edge_intake u_intake (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .token_valid  (token_valid),
    .token        (token),
    .token_pop    (token_pop),
    .idle         (intake_idle)
  );

  // --------------------------------------------------------------------------
  // Matcher and table
  // --------------------------------------------------------------------------
  logic                      old_valid;
  entry_t                    old_entry;
  logic                      old_pop;
  logic [8:0]                write_count;
  logic                      write_valid;
  entry_t                    write_entry;
  logic                      line_end;
  logic                      line_closed;
  logic                      line_start;
  logic                      matcher_idle;
  logic                      table_idle;
  logic [POS_WIDTH-1:0]      active_window;
  logic [POS_WIDTH-1:0]      pending_window;
  logic [COEF_SET_WIDTH-1:0] active_coef;

  logic                      item_valid;
  logic                      item_no_edge;
  logic                      item_eol;
  logic                      item_polarity;
  logic [17:0]               item_x;
  logic [17:0]               item_p1;
  logic [15:0]               item_p2;
  logic [13:0]               item_p3;
  logic [11:0]               item_p4;
  logic [COEF_SET_WIDTH-1:0] item_coef;
  logic                      item_space;

  ras_edge_matcher u_matcher (
    .clk            (core_clk),
    .rst_n          (rst_n_sync),
    .new_valid      (token_valid),
    .new_token      (token),
    .new_pop        (token_pop),
    .old_valid      (old_valid),
    .old_entry      (old_entry),
    .old_pop        (old_pop),
    .write_count    (write_count),
    .write_valid    (write_valid),
    .write_entry    (write_entry),
    .line_end       (line_end),
    .line_closed    (line_closed),
    .active_window  (active_window),
    .pending_window (pending_window),
    .active_coef    (active_coef),
    .line_start     (line_start),
    .idle           (matcher_idle),
    .item_valid     (item_valid),
    .item_no_edge   (item_no_edge),
    .item_eol       (item_eol),
    .item_polarity  (item_polarity),
    .item_x         (item_x),
    .item_p1        (item_p1),
    .item_p2        (item_p2),
    .item_p3        (item_p3),
    .item_p4        (item_p4),
    .item_coef      (item_coef),
    .item_space     (item_space)
  );

  ras_aet u_aet (
    .clk         (core_clk),
    .rst_n       (rst_n_sync),
    .write_valid (write_valid),
    .write_entry (write_entry),
    .line_end    (line_end),
    .write_count (write_count),
    .old_valid   (old_valid),
    .old_entry   (old_entry),
    .old_pop     (old_pop),
    .idle        (table_idle)
  );

  // --------------------------------------------------------------------------
  // Filter, smoothed-edge store and renderer
  // --------------------------------------------------------------------------
  logic         smooth_valid;
  logic         smooth_no_edge;
  logic         smooth_eol;
  logic         smooth_polarity;
  logic [17:0]  smooth_x;
  logic [2:0]   filter_count;
  logic [3:0]   head_valid;
  drawn_t [3:0] head;
  logic [3:0]   next_valid;
  drawn_t [3:0] next;
  logic [3:0]   pop;
  logic         store_idle;
  logic [63:0]  beat_data;
  logic         beat_last;
  logic         beat_valid;
  logic         beat_ready;
  logic         line_sent;
  logic         starved;
  logic         busy;

  ras_smooth_filter u_filter (
    .clk             (core_clk),
    .rst_n           (rst_n_sync),
    .item_valid      (item_valid),
    .item_no_edge    (item_no_edge),
    .item_eol        (item_eol),
    .item_polarity   (item_polarity),
    .item_x          (item_x),
    .item_p1         (item_p1),
    .item_p2         (item_p2),
    .item_p3         (item_p3),
    .item_p4         (item_p4),
    .item_coef       (item_coef),
    .smooth_valid    (smooth_valid),
    .smooth_no_edge  (smooth_no_edge),
    .smooth_eol      (smooth_eol),
    .smooth_polarity (smooth_polarity),
    .smooth_x        (smooth_x),
    .filter_count    (filter_count)
  );

  ras_edge_store u_store (
    .clk             (core_clk),
    .rst_n           (rst_n_sync),
    .scan_en         (scan_en),
    .smooth_valid    (smooth_valid),
    .smooth_no_edge  (smooth_no_edge),
    .smooth_eol      (smooth_eol),
    .smooth_polarity (smooth_polarity),
    .smooth_x        (smooth_x),
    .filter_count    (filter_count),
    .line_closed     (line_closed),
    .item_space      (item_space),
    .head_valid      (head_valid),
    .head            (head),
    .next_valid      (next_valid),
    .next            (next),
    .pop             (pop),
    .idle            (store_idle)
  );

  ras_renderer u_renderer (
    .clk        (core_clk),
    .rst_n      (rst_n_sync),
    .head_valid (head_valid),
    .head       (head),
    .next_valid (next_valid),
    .next       (next),
    .pop        (pop),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .line_start (line_start),
    .line_sent  (line_sent),
    .pix_ready  (pix_ready),
    .starved    (starved),
    .busy       (busy)
  );

  // --------------------------------------------------------------------------
  // Pixel port
  // --------------------------------------------------------------------------
  logic pix_last;

  ras_skid_buffer #(
    .WIDTH (65)
  ) u_pix_port (
    .clk       (clk),
    .rst_n     (rst_n_sync),
    .in_enable (1'b1),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   ({beat_last, beat_data}),
    .out_valid (pix_valid),
    .out_ready (pix_ready),
    .out_data  ({pix_last, pix_data})
  );

  assign line_sent = pix_valid && pix_ready && pix_last;

  // --------------------------------------------------------------------------
  // Lane control
  // --------------------------------------------------------------------------
  logic datapath_idle;

  assign datapath_idle = !record_valid
                      && intake_idle
                      && matcher_idle
                      && table_idle
                      && store_idle
                      && !busy
                      && !beat_valid
                      && !pix_valid;

  ras_lane_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (rst_n_sync),
    .scan_en        (scan_en),
    .par_data       (par_data),
    .par_index      (par_index),
    .par_we         (par_we),
    .par_commit     (par_commit),
    .lane_enable    (lane_enable),
    .edge_valid     (edge_valid),
    .edge_ready     (edge_ready),
    .edge_eol       (edge_data[RECORD_EOL_BIT]),
    .edge_accept    (edge_accept),
    .line_start     (line_start),
    .line_done      (line_sent),
    .starved        (starved),
    .datapath_idle  (datapath_idle),
    .core_enable    (core_enable),
    .active_window  (active_window),
    .pending_window (pending_window),
    .active_coef    (active_coef),
    .stat_line_done (stat_line_done),
    .stat_stall     (stat_stall)
  );

endmodule
