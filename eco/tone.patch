diff --git a/rtl/ras_edge_matcher.sv b/rtl/ras_edge_matcher.sv
index ac59f12..b72935a 100644
--- a/rtl/ras_edge_matcher.sv
+++ b/rtl/ras_edge_matcher.sv
@@ -29,6 +29,7 @@ module ras_edge_matcher
   input  logic [POS_WIDTH-1:0]      active_window,
   input  logic [POS_WIDTH-1:0]      pending_window,
   input  logic [COEF_SET_WIDTH-1:0] active_coef,
+  input  logic                      active_invert,
   output logic                      line_start,
 
   output logic                      idle,
@@ -44,6 +45,7 @@ module ras_edge_matcher
   output logic [13:0]               item_p3,
   output logic [11:0]               item_p4,
   output logic [COEF_SET_WIDTH-1:0] item_coef,
+  output logic                      item_invert,
   input  logic                      item_space
 );
 
@@ -282,6 +284,7 @@ module ras_edge_matcher
       item_p3       <= '0;
       item_p4       <= '0;
       item_coef     <= '0;
+      item_invert   <= 1'b0;
     end else begin
       item_valid    <= advance_new;
       item_no_edge  <= new_head.marker;
@@ -293,6 +296,7 @@ module ras_edge_matcher
       item_p3       <= is_continue ? old_head.p3 : round_6_2(new_head.x);
       item_p4       <= is_continue ? old_head.p4 : round_6_0(new_head.x);
       item_coef     <= active_coef;
+      item_invert   <= active_invert;
     end
   end
 
diff --git a/rtl/ras_edge_store.sv b/rtl/ras_edge_store.sv
index 188f193..7ef0159 100644
--- a/rtl/ras_edge_store.sv
+++ b/rtl/ras_edge_store.sv
@@ -16,12 +16,14 @@ module ras_edge_store
   input  logic                 smooth_eol,
   input  logic                 smooth_polarity,
   input  logic [POS_WIDTH-1:0] smooth_x,
+  input  logic                 smooth_invert,
   input  logic [2:0]           filter_count,
   output logic                 item_space,
 
   // Read slots, a head and the entry behind it in each way
   output logic [3:0]           head_valid,
   output drawn_t [3:0]         head,
+  output logic [3:0]           head_invert,
   output logic [3:0]           next_valid,
   output drawn_t [3:0]         next,
   input  logic [3:0]           pop,
@@ -80,22 +82,27 @@ module ras_edge_store
   logic [3:0]           fifo_write_pointer;
   logic [3:0]           fifo_read_pointer;
   drawn_t               fifo [FIFO_DEPTH];
+  logic [FIFO_DEPTH-1:0] fifo_invert;
   drawn_t               write_entry;
+  logic                 write_invert;
 
   assign fifo_used   = fifo_write_pointer - fifo_read_pointer;
   assign fifo_empty  = fifo_write_pointer == fifo_read_pointer;
   assign write       = bank_free && (smooth_valid || !fifo_empty);
   assign push        = smooth_valid && !(write && fifo_empty);
   assign write_entry = fifo_empty ? entry_in : fifo[fifo_read_pointer[2:0]];
+  assign write_invert = fifo_empty ? smooth_invert : fifo_invert[fifo_read_pointer[2:0]];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fifo_write_pointer <= '0;
       fifo_read_pointer  <= '0;
       fifo               <= '{default: '0};
+      fifo_invert        <= '0;
     end else begin
       if (push) begin
-        fifo[fifo_write_pointer[2:0]] <= entry_in;
+        fifo[fifo_write_pointer[2:0]]        <= entry_in;
+        fifo_invert[fifo_write_pointer[2:0]] <= smooth_invert;
         fifo_write_pointer            <= fifo_write_pointer + 4'd1;
       end
       if (write && !fifo_empty)
@@ -137,6 +144,7 @@ module ras_edge_store
   logic                 handover;
   logic [1:0][WAYS-1:0] unread;
   logic [DEPTH-1:0]     index_select;
+  logic [1:0]           bank_invert;
 
   assign handover  = write && write_entry.eol;
   assign bank_free = unread[write_bank] == '0;
@@ -153,6 +161,15 @@ module ras_edge_store
     end
   end
 
+  // A bank is freed once its last entry is read, long before the line's
+  // last beat, so INVERT goes on with the entries into the read slots.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      bank_invert <= '0;
+    else if (write && line_count == '0)
+      bank_invert[write_bank] <= write_invert;
+  end
+
   // The shared part of every entry's write select, held off while scan_en
   // shifts the chains
   for (genvar i = 0; i < DEPTH; i++) begin : g_index
@@ -184,6 +201,8 @@ module ras_edge_store
     logic       next_from_read;
     drawn_t     head_entry;
     drawn_t     next_entry;
+    logic       head_invert_held;
+    logic       next_invert_held;
     logic       head_held;
     logic       next_held;
 
@@ -277,26 +296,34 @@ module ras_edge_store
 
     always_ff @(posedge clk or negedge rst_n) begin
       if (!rst_n) begin
-        head_entry <= '0;
-        head_held  <= 1'b0;
-        next_entry <= '0;
-        next_held  <= 1'b0;
+        head_entry       <= '0;
+        head_invert_held <= 1'b0;
+        head_held        <= 1'b0;
+        next_entry       <= '0;
+        next_invert_held <= 1'b0;
+        next_held        <= 1'b0;
       end else begin
-        if (head_from_next)
-          head_entry <= next_entry;
-        else if (head_from_read)
-          head_entry <= read_data;
-        if (next_from_read)
-          next_entry <= read_data;
+        if (head_from_next) begin
+          head_entry       <= next_entry;
+          head_invert_held <= next_invert_held;
+        end else if (head_from_read) begin
+          head_entry       <= read_data;
+          head_invert_held <= bank_invert[read_bank];
+        end
+        if (next_from_read) begin
+          next_entry       <= read_data;
+          next_invert_held <= bank_invert[read_bank];
+        end
         head_held <= head_from_next || head_from_read || (head_held && !pop[k]);
         next_held <= next_from_read || (next_held && !pop[k]);
       end
     end
 
-    assign head[k]       = head_entry;
-    assign head_valid[k] = head_held;
-    assign next[k]       = next_entry;
-    assign next_valid[k] = next_held;
+    assign head[k]        = head_entry;
+    assign head_invert[k] = head_invert_held;
+    assign head_valid[k]  = head_held;
+    assign next[k]        = next_entry;
+    assign next_valid[k]  = next_held;
 
     // ------------------------------------------------------------------------
     // Checks
diff --git a/rtl/ras_lane.sv b/rtl/ras_lane.sv
index 0fcd004..81aba31 100644
--- a/rtl/ras_lane.sv
+++ b/rtl/ras_lane.sv
@@ -109,6 +109,7 @@ module ras_lane
   logic [POS_WIDTH-1:0]      active_window;
   logic [POS_WIDTH-1:0]      pending_window;
   logic [COEF_SET_WIDTH-1:0] active_coef;
+  logic                      active_invert;
 
   logic                      item_valid;
   logic                      item_no_edge;
@@ -120,6 +121,7 @@ module ras_lane
   logic [13:0]               item_p3;
   logic [11:0]               item_p4;
   logic [COEF_SET_WIDTH-1:0] item_coef;
+  logic                      item_invert;
   logic                      item_space;
 
   ras_edge_matcher u_matcher (
@@ -138,6 +140,7 @@ module ras_lane
     .active_window  (active_window),
     .pending_window (pending_window),
     .active_coef    (active_coef),
+    .active_invert  (active_invert),
     .line_start     (line_start),
     .idle           (matcher_idle),
     .item_valid     (item_valid),
@@ -150,6 +153,7 @@ module ras_lane
     .item_p3        (item_p3),
     .item_p4        (item_p4),
     .item_coef      (item_coef),
+    .item_invert    (item_invert),
     .item_space     (item_space)
   );
 
@@ -174,15 +178,18 @@ module ras_lane
   logic         smooth_eol;
   logic         smooth_polarity;
   logic [17:0]  smooth_x;
+  logic         smooth_invert;
   logic [2:0]   filter_count;
   logic [3:0]   head_valid;
   drawn_t [3:0] head;
+  logic [3:0]   head_invert;
   logic [3:0]   next_valid;
   drawn_t [3:0] next;
   logic [3:0]   pop;
   logic         store_idle;
   logic [63:0]  beat_data;
   logic         beat_last;
+  logic         beat_invert;
   logic         beat_valid;
   logic         beat_ready;
   logic         line_sent;
@@ -202,11 +209,13 @@ module ras_lane
     .item_p3         (item_p3),
     .item_p4         (item_p4),
     .item_coef       (item_coef),
+    .item_invert     (item_invert),
     .smooth_valid    (smooth_valid),
     .smooth_no_edge  (smooth_no_edge),
     .smooth_eol      (smooth_eol),
     .smooth_polarity (smooth_polarity),
     .smooth_x        (smooth_x),
+    .smooth_invert   (smooth_invert),
     .filter_count    (filter_count)
   );
 
@@ -219,10 +228,12 @@ module ras_lane
     .smooth_eol      (smooth_eol),
     .smooth_polarity (smooth_polarity),
     .smooth_x        (smooth_x),
+    .smooth_invert   (smooth_invert),
     .filter_count    (filter_count),
     .item_space      (item_space),
     .head_valid      (head_valid),
     .head            (head),
+    .head_invert     (head_invert),
     .next_valid      (next_valid),
     .next            (next),
     .pop             (pop),
@@ -230,28 +241,35 @@ module ras_lane
   );
 
   ras_renderer u_renderer (
-    .clk        (core_clk),
-    .rst_n      (rst_n_sync),
-    .head_valid (head_valid),
-    .head       (head),
-    .next_valid (next_valid),
-    .next       (next),
-    .pop        (pop),
-    .beat_data  (beat_data),
-    .beat_last  (beat_last),
-    .beat_valid (beat_valid),
-    .beat_ready (beat_ready),
-    .line_start (line_start),
-    .line_sent  (line_sent),
-    .pix_ready  (pix_ready),
-    .starved    (starved),
-    .busy       (busy)
+    .clk         (core_clk),
+    .rst_n       (rst_n_sync),
+    .head_valid  (head_valid),
+    .head        (head),
+    .head_invert (head_invert),
+    .next_valid  (next_valid),
+    .next        (next),
+    .pop         (pop),
+    .beat_data   (beat_data),
+    .beat_last   (beat_last),
+    .beat_invert (beat_invert),
+    .beat_valid  (beat_valid),
+    .beat_ready  (beat_ready),
+    .line_start  (line_start),
+    .line_sent   (line_sent),
+    .pix_ready   (pix_ready),
+    .starved     (starved),
+    .busy        (busy)
   );
 
   // --------------------------------------------------------------------------
   // Pixel port
   // --------------------------------------------------------------------------
-  logic pix_last;
+  // The complement is taken after the beat register, so that the coverage
+  // logic ahead of it is left as it is.
+  logic        pix_last;
+  logic [63:0] pix_gray;
+
+  assign pix_gray = beat_invert ? ~beat_data : beat_data;
 
   ras_skid_buffer #(
     .WIDTH (65)
@@ -261,7 +279,7 @@ module ras_lane
     .in_enable (1'b1),
     .in_valid  (beat_valid),
     .in_ready  (beat_ready),
-    .in_data   ({beat_last, beat_data}),
+    .in_data   ({beat_last, pix_gray}),
     .out_valid (pix_valid),
     .out_ready (pix_ready),
     .out_data  ({pix_last, pix_data})
@@ -304,6 +322,7 @@ module ras_lane
     .active_window  (active_window),
     .pending_window (pending_window),
     .active_coef    (active_coef),
+    .active_invert  (active_invert),
     .stat_line_done (stat_line_done),
     .stat_stall     (stat_stall)
   );
diff --git a/rtl/ras_lane_ctrl.sv b/rtl/ras_lane_ctrl.sv
index ee8ae3c..939b0f3 100644
--- a/rtl/ras_lane_ctrl.sv
+++ b/rtl/ras_lane_ctrl.sv
@@ -36,6 +36,7 @@ module ras_lane_ctrl
   output logic [POS_WIDTH-1:0]      active_window,
   output logic [POS_WIDTH-1:0]      pending_window,
   output logic [COEF_SET_WIDTH-1:0] active_coef,
+  output logic                      active_invert,
 
   // Status
   output logic                      stat_line_done,
@@ -70,15 +71,17 @@ module ras_lane_ctrl
   // --------------------------------------------------------------------------
   // Shadow bank
   // --------------------------------------------------------------------------
-  // Words 0 to 4 are c0 to c4, 5 and 6 the window. Each word has its own
-  // clock gate, which also runs during reset for the synchronous reset.
+  // Words 0 to 4 are c0 to c4, 5 and 6 the window, and bit 2 of word 6 is
+  // INVERT. Each word has its own clock gate, which also runs during reset
+  // for the synchronous reset.
   localparam logic [6:0][15:0] RESET_SHADOW = {14'd0, RESET_WINDOW, RESET_COEF};
 
   logic [COEF_SET_WIDTH-1:0] shadow_coef;
   logic [POS_WIDTH-1:0]      shadow_window;
+  logic                      shadow_invert;
 
   for (genvar word = 0; word < 7; word++) begin : g_shadow
-    localparam int BITS = word == 6 ? 2 : 16;
+    localparam int BITS = word == 6 ? 3 : 16;
 
     logic            write;
     logic            word_clk;
@@ -102,7 +105,8 @@ module ras_lane_ctrl
   end
 
   assign shadow_coef   = {g_shadow[4].value, g_shadow[3].value, g_shadow[2].value, g_shadow[1].value, g_shadow[0].value};
-  assign shadow_window = {g_shadow[6].value, g_shadow[5].value};
+  assign shadow_window = {g_shadow[6].value[1:0], g_shadow[5].value};
+  assign shadow_invert = g_shadow[6].value[2];
 
   // --------------------------------------------------------------------------
   // Pending bank
@@ -112,6 +116,7 @@ module ras_lane_ctrl
   logic                      pending_write;
   logic                      pending_clk;
   logic [COEF_SET_WIDTH-1:0] pending_coef;
+  logic                      pending_invert;
   logic                      pending_mark;
 
   assign pending_write = !rst_n || par_commit_q;
@@ -127,9 +132,11 @@ module ras_lane_ctrl
     if (!rst_n) begin
       pending_coef   <= RESET_COEF;
       pending_window <= RESET_WINDOW;
+      pending_invert <= 1'b0;
     end else begin
       pending_coef   <= shadow_coef;
       pending_window <= shadow_window;
+      pending_invert <= shadow_invert;
     end
   end
 
@@ -159,9 +166,11 @@ module ras_lane_ctrl
     if (!rst_n) begin
       active_coef   <= RESET_COEF;
       active_window <= RESET_WINDOW;
+      active_invert <= 1'b0;
     end else begin
       active_coef   <= pending_coef;
       active_window <= pending_window;
+      active_invert <= pending_invert;
     end
   end
 
diff --git a/rtl/ras_regs.sv b/rtl/ras_regs.sv
index ad10726..0055842 100644
--- a/rtl/ras_regs.sv
+++ b/rtl/ras_regs.sv
@@ -47,9 +47,10 @@ module ras_regs #(
   localparam logic [9:0]       COMMIT_INDEX = 10'h002;
   localparam logic [9:0]       WINDOW_INDEX = 10'h003;
   localparam logic [9:0]       COEF_INDEX   = 10'h004;
+  localparam logic [9:0]       TONE_INDEX   = 10'h009;
   localparam logic [9:0]       STATUS_INDEX = 10'h010;
 
-  localparam logic [31:0]      ID_VALUE     = 32'h5241_0100 | 32'(LANES);
+  localparam logic [31:0]      ID_VALUE     = 32'h5241_0200 | 32'(LANES);
 
   // Reset set, c4 first
   localparam logic [17:0]      WINDOW_RESET = 18'h0_0040;
@@ -101,8 +102,10 @@ module ras_regs #(
 
   logic [17:0]       window_pending;
   logic [4:0][15:0]  coef_pending;
+  logic              invert_pending;
   logic [17:0]       window_committed;
   logic [4:0][15:0]  coef_committed;
+  logic              invert_committed;
   logic [LANES-1:0]  enable;
   logic              commit_write;
 
@@ -113,8 +116,10 @@ module ras_regs #(
     if (!ctrl_rst_n_sync) begin
       window_pending   <= WINDOW_RESET;
       coef_pending     <= COEF_RESET;
+      invert_pending   <= 1'b0;
       window_committed <= WINDOW_RESET;
       coef_committed   <= COEF_RESET;
+      invert_committed <= 1'b0;
       enable           <= '1;
     end else begin
       if (write_accept & (write_index == ENABLE_INDEX)) begin
@@ -131,9 +136,14 @@ module ras_regs #(
         end
       end
 
+      if (write_accept & (write_index == TONE_INDEX) & s_axi_wstrb[0]) begin
+        invert_pending <= s_axi_wdata[0];
+      end
+
       if (commit_write) begin
         window_committed <= window_pending;
         coef_committed   <= coef_pending;
+        invert_committed <= invert_pending;
       end
     end
   end
@@ -173,7 +183,7 @@ module ras_regs #(
       3'd3:    next_word = coef_committed[3];
       3'd4:    next_word = coef_committed[4];
       3'd5:    next_word = window_committed[15:0];
-      default: next_word = {14'd0, window_committed[17:16]};
+      default: next_word = {13'd0, invert_committed, window_committed[17:16]};
     endcase
   end
 
@@ -260,6 +270,7 @@ module ras_regs #(
       COEF_INDEX + 10'd2: read_value[15:0] = coef_pending[2];
       COEF_INDEX + 10'd3: read_value[15:0] = coef_pending[3];
       COEF_INDEX + 10'd4: read_value[15:0] = coef_pending[4];
+      TONE_INDEX:         read_value[0]    = invert_pending;
       default: begin
         for (int lane = 0; lane < LANES; lane++) begin
           if (read_index == STATUS_INDEX + 10'(lane)) begin
diff --git a/rtl/ras_renderer.sv b/rtl/ras_renderer.sv
index e5a7bf8..23ff168 100644
--- a/rtl/ras_renderer.sv
+++ b/rtl/ras_renderer.sv
@@ -12,12 +12,14 @@ module ras_renderer
   // Read slots of the smoothed-edge store
   input  logic [3:0]   head_valid,
   input  drawn_t [3:0] head,
+  input  logic [3:0]   head_invert,
   input  logic [3:0]   next_valid,
   input  drawn_t [3:0] next,
   output logic [3:0]   pop,
 
   output logic [63:0]  beat_data,
   output logic         beat_last,
+  output logic         beat_invert,
   output logic         beat_valid,
   input  logic         beat_ready,
 
@@ -50,6 +52,7 @@ module ras_renderer
   logic [WAYS-1:0] slot_eol;
   logic [WAYS-1:0] slot_polarity;
   logic [8:0]      slot_position [WAYS];
+  logic [WAYS-1:0] slot_invert;
   logic            look_valid;
   logic            look_match;
 
@@ -66,6 +69,7 @@ module ras_renderer
     assign slot_eol[k]      = head[way].eol;
     assign slot_polarity[k] = head[way].polarity;
     assign slot_position[k] = head[way].x[8:0];
+    assign slot_invert[k]   = head_invert[way];
   end
 
   assign look_valid = next_valid[first_way];
@@ -87,6 +91,7 @@ module ras_renderer
   logic             line_done;
   logic             partial;
   logic             stall_seen;
+  logic             line_invert;
 
   logic             window_whole;
   logic             start_hold;
@@ -101,6 +106,7 @@ module ras_renderer
   logic [2:0]       taken;
   logic             last_polarity;
   logic [WAYS-1:0]  prior_state;
+  logic             decision_invert;
 
   assign advance = ~beat_valid | beat_ready;
 
@@ -143,6 +149,10 @@ module ras_renderer
   assign line_end   = final_beat & beat == 9'd511;
   assign pop        = advance ? WAYS'({in_beat, in_beat} >> (WAYS - int'(first_way))) : '0;
 
+  // A line takes INVERT from its first entry, which is slot 0 until the
+  // line's first decision, and holds it to its last beat.
+  assign decision_invert = beat == '0 & ~partial ? slot_invert[0] : line_invert;
+
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
       first_way    <= '0;
@@ -150,12 +160,14 @@ module ras_renderer
       inside_state <= 1'b0;
       line_done    <= 1'b0;
       partial      <= 1'b0;
+      line_invert  <= 1'b0;
     end else if (advance) begin
       first_way    <= first_way + 2'(taken);
       beat         <= beat + 9'(final_beat);
       inside_state <= last_polarity & ~line_end;
       line_done    <= (line_done | eol_taken) & ~line_end;
       partial      <= issue ? ~final_beat : partial;
+      line_invert  <= decision_invert;
     end
 
   // --------------------------------------------------------------------------
@@ -167,6 +179,7 @@ module ras_renderer
   logic             desc_last;
   logic             desc_continue;
   logic             desc_state;
+  logic             desc_invert;
   logic [2:0]       desc_pixel [WAYS];
   logic [5:0]       desc_fraction [WAYS];
   logic [WAYS-1:0]  desc_rise;
@@ -179,6 +192,7 @@ module ras_renderer
       desc_last     <= 1'b0;
       desc_continue <= 1'b0;
       desc_state    <= 1'b0;
+      desc_invert   <= 1'b0;
       desc_pixel    <= '{default: '0};
       desc_fraction <= '{default: '0};
       desc_rise     <= '0;
@@ -189,6 +203,7 @@ module ras_renderer
       desc_last     <= line_end;
       desc_continue <= partial;
       desc_state    <= inside_state;
+      desc_invert   <= decision_invert;
       for (int k = 0; k < WAYS; k++) begin
         desc_pixel[k]    <= slot_position[k][8:6];
         desc_fraction[k] <= slot_position[k][5:0];
@@ -245,14 +260,16 @@ module ras_renderer
 
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
-      beat_valid <= 1'b0;
-      beat_last  <= 1'b0;
-      beat_data  <= '0;
+      beat_valid  <= 1'b0;
+      beat_last   <= 1'b0;
+      beat_invert <= 1'b0;
+      beat_data   <= '0;
     end else if (advance) begin
       beat_valid <= desc_valid & desc_final;
       if (desc_valid) begin
-        beat_last <= desc_last;
-        beat_data <= beat_next;
+        beat_last   <= desc_last;
+        beat_invert <= desc_invert;
+        beat_data   <= beat_next;
       end
     end
 
diff --git a/rtl/ras_smooth_filter.sv b/rtl/ras_smooth_filter.sv
index fcfeb9c..1b55a9f 100644
--- a/rtl/ras_smooth_filter.sv
+++ b/rtl/ras_smooth_filter.sv
@@ -17,12 +17,14 @@ module ras_smooth_filter (
   input  logic [13:0] item_p3,
   input  logic [11:0] item_p4,
   input  logic [79:0] item_coef,
+  input  logic        item_invert,
 
   output logic        smooth_valid,
   output logic        smooth_no_edge,
   output logic        smooth_eol,
   output logic        smooth_polarity,
   output logic [17:0] smooth_x,
+  output logic        smooth_invert,
   output logic [2:0]  filter_count
 );
 
@@ -282,6 +284,7 @@ module ras_smooth_filter (
   logic [STAGES-1:0] no_edge;
   logic [STAGES-1:0] eol;
   logic [STAGES-1:0] polarity;
+  logic [STAGES-1:0] invert;
 
   always_ff @(posedge clk or negedge rst_n)
     if (!rst_n) begin
@@ -289,17 +292,20 @@ module ras_smooth_filter (
       no_edge  <= '0;
       eol      <= '0;
       polarity <= '0;
+      invert   <= '0;
     end else begin
       valid    <= {valid[STAGES-2:0], item_valid};
       no_edge  <= {no_edge[STAGES-2:0], item_no_edge};
       eol      <= {eol[STAGES-2:0], item_eol};
       polarity <= {polarity[STAGES-2:0], item_polarity};
+      invert   <= {invert[STAGES-2:0], item_invert};
     end
 
   assign smooth_valid    = valid[STAGES-1];
   assign smooth_no_edge  = no_edge[STAGES-1];
   assign smooth_eol      = eol[STAGES-1];
   assign smooth_polarity = polarity[STAGES-1];
+  assign smooth_invert   = invert[STAGES-1];
 
   // Items not yet at the output
   assign filter_count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
