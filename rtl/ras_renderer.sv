// ============================================================================
// ras_renderer.sv
// Beat renderer on the smoothed-edge store's read slots
// ============================================================================

module ras_renderer
  import ras_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Read slots of the smoothed-edge store
  input  logic [3:0]   head_valid,
  input  drawn_t [3:0] head,
  input  logic [3:0]   next_valid,
  input  drawn_t [3:0] next,
  output logic [3:0]   pop,

  output logic [63:0]  beat_data,
  output logic         beat_last,
  output logic         beat_valid,
  input  logic         beat_ready,

  // Stall events
  input  logic         line_start,
  input  logic         line_sent,
  input  logic         pix_ready,
  output logic         starved,

  output logic         busy
);

  localparam int WAYS   = 4;
  localparam int PIXELS = 8;

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // Slots 0 to 3 are the heads of the store's ways from the oldest on. Slot
  // 4, the look-ahead, is the entry behind the oldest head. The beat is
  // compared in each way, so that only single bits pass the rotation on the
  // way to the decision.

  logic [1:0]      first_way;
  logic [8:0]      beat;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] next_match;
  logic [WAYS-1:0] slot_valid;
  logic [WAYS-1:0] slot_match;
  logic [WAYS-1:0] slot_eol;
  logic [WAYS-1:0] slot_polarity;
  logic [8:0]      slot_position [WAYS];
  logic            look_valid;
  logic            look_match;

  for (genvar w = 0; w < WAYS; w++) begin : g_match
    assign way_match[w]  = head_valid[w] && head[w].x[17:9] == beat;
    assign next_match[w] = next[w].x[17:9] == beat;
  end

  for (genvar k = 0; k < WAYS; k++) begin : g_slot
    logic [1:0] way;
    assign way              = first_way + 2'(k);
    assign slot_valid[k]    = head_valid[way];
    assign slot_match[k]    = way_match[way];
    assign slot_eol[k]      = head[way].eol;
    assign slot_polarity[k] = head[way].polarity;
    assign slot_position[k] = head[way].x[8:0];
  end

  assign look_valid = next_valid[first_way];
  assign look_match = next_match[first_way];

  // --------------------------------------------------------------------------
  // Beat decision
  // --------------------------------------------------------------------------
  // Each cycle the edges of the beat in the window are taken, up to four. The
  // beat is final once the entry behind them is seen beyond the beat, or the
  // line's last edge is taken; else the taken edges make a partial beat.
  //
  // A line's first beat waits until the look-ahead, or the line's last
  // entry, is in the window. Every line of more than four entries then
  // starts the same number of cycles after its hand-over, which lines of 512
  // decisions need to follow each other without a gap.

  logic             inside_state;
  logic             line_done;
  logic             partial;
  logic             stall_seen;

  logic             window_whole;
  logic             start_hold;
  logic             advance;
  logic [WAYS-1:0]  in_beat;
  logic             more_in_beat;
  logic             follower_valid;
  logic             eol_taken;
  logic             final_beat;
  logic             issue;
  logic             line_end;
  logic [2:0]       taken;
  logic             last_polarity;
  logic [WAYS-1:0]  prior_state;

  assign advance = ~beat_valid | beat_ready;

  assign window_whole = look_valid
                      | (slot_valid[0] & slot_eol[0])
                      | (&slot_valid[1:0] & slot_eol[1])
                      | (&slot_valid[2:0] & slot_eol[2])
                      | (&slot_valid[3:0] & slot_eol[3]);
  assign start_hold   = beat == '0 & ~partial & ~window_whole;

  assign in_beat[0]   = ~line_done & ~start_hold & slot_match[0];
  assign in_beat[1]   = in_beat[0] & ~slot_eol[0] & slot_match[1];
  assign in_beat[2]   = in_beat[1] & ~slot_eol[1] & slot_match[2];
  assign in_beat[3]   = in_beat[2] & ~slot_eol[2] & slot_match[3];
  assign more_in_beat = in_beat[3] & ~slot_eol[3] & look_valid & look_match;

  always_comb begin
    follower_valid = look_valid & ~more_in_beat;
    for (int k = WAYS - 1; k >= 0; k--)
      if (!in_beat[k])
        follower_valid = slot_valid[k];
  end

  always_comb begin
    eol_taken     = 1'b0;
    taken         = '0;
    last_polarity = inside_state;
    for (int k = 0; k < WAYS; k++) begin
      prior_state[k] = last_polarity;
      if (in_beat[k]) begin
        eol_taken     = eol_taken | slot_eol[k];
        taken         = taken + 3'd1;
        last_polarity = slot_polarity[k];
      end
    end
  end

  assign final_beat = line_done | eol_taken | (follower_valid & ~start_hold);
  assign issue      = final_beat | in_beat[0];
  assign line_end   = final_beat & beat == 9'd511;
  assign pop        = advance ? WAYS'({in_beat, in_beat} >> (WAYS - int'(first_way))) : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_way    <= '0;
      beat         <= '0;
      inside_state <= 1'b0;
      line_done    <= 1'b0;
      partial      <= 1'b0;
    end else if (advance) begin
      first_way    <= first_way + 2'(taken);
      beat         <= beat + 9'(final_beat);
      inside_state <= last_polarity & ~line_end;
      line_done    <= (line_done | eol_taken) & ~line_end;
      partial      <= issue ? ~final_beat : partial;
    end

  // --------------------------------------------------------------------------
  // Stage 1: beat descriptor
  // --------------------------------------------------------------------------

  logic             desc_valid;
  logic             desc_final;
  logic             desc_last;
  logic             desc_continue;
  logic             desc_state;
  logic [2:0]       desc_pixel [WAYS];
  logic [5:0]       desc_fraction [WAYS];
  logic [WAYS-1:0]  desc_rise;
  logic [WAYS-1:0]  desc_fall;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_valid    <= 1'b0;
      desc_final    <= 1'b0;
      desc_last     <= 1'b0;
      desc_continue <= 1'b0;
      desc_state    <= 1'b0;
      desc_pixel    <= '{default: '0};
      desc_fraction <= '{default: '0};
      desc_rise     <= '0;
      desc_fall     <= '0;
    end else if (advance) begin
      desc_valid    <= issue;
      desc_final    <= final_beat;
      desc_last     <= line_end;
      desc_continue <= partial;
      desc_state    <= inside_state;
      for (int k = 0; k < WAYS; k++) begin
        desc_pixel[k]    <= slot_position[k][8:6];
        desc_fraction[k] <= slot_position[k][5:0];
        desc_rise[k]     <= in_beat[k] & slot_polarity[k] & ~prior_state[k];
        desc_fall[k]     <= in_beat[k] & ~slot_polarity[k] & prior_state[k];
      end
    end

  // --------------------------------------------------------------------------
  // Stage 2: coverage and gray
  // --------------------------------------------------------------------------
  // Coverage counts inside points of 1/64 pixel, 0 to 64. A pixel starts
  // from the state left by the edges in the pixels before it, and the edges
  // inside it add 64 - f where they rise and subtract it where they fall, f
  // being their fraction. A partial beat leaves its coverage in the output
  // register while beat_valid is low, and the next group of edges adds to
  // it in the pixels that group has not yet changed.

  logic [63:0] beat_next;

  always_comb begin
    for (int i = 0; i < PIXELS; i++) begin
      logic       changed;
      logic [6:0] start;
      logic [6:0] term [WAYS];
      logic [2:0] rises;
      logic [6:0] coverage;
      logic [7:0] gray;
      changed = 1'b0;
      rises   = '0;
      for (int k = 0; k < WAYS; k++) begin
        changed = changed ^ ((desc_rise[k] | desc_fall[k]) & desc_pixel[k] < 3'(i));
        if (desc_pixel[k] == 3'(i) && desc_rise[k])
          term[k] = {1'b0, ~desc_fraction[k]};
        else if (desc_pixel[k] == 3'(i) && desc_fall[k])
          term[k] = {1'b1, desc_fraction[k]};
        else
          term[k] = '0;
        rises = rises + 3'(desc_pixel[k] == 3'(i) && desc_rise[k]);
      end
      if (desc_continue && !changed)
        start = beat_data[8*i +: 7];
      else
        start = {desc_state ^ changed, 6'd0};
      coverage = start + term[0] + term[1] + term[2] + term[3] + 7'(rises);
      // floor((255 c + 32) / 64) is 4c up to c = 32 and 4c - 1 above
      if (coverage > 7'd32)
        gray = {coverage[5:0] - 6'd1, 2'b11};
      else
        gray = {coverage[5:0], 2'b00};
      beat_next[8*i +: 8] = desc_final ? gray : {1'b0, coverage};
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_data  <= '0;
    end else if (advance) begin
      beat_valid <= desc_valid & desc_final;
      if (desc_valid) begin
        beat_last <= desc_last;
        beat_data <= beat_next;
      end
    end

  // --------------------------------------------------------------------------
  // Stall and activity
  // --------------------------------------------------------------------------
  // A stall is a cycle with pix_ready high and no beat decided, inside a
  // line, or before the first beat of a line that the matcher had begun
  // before the last beat of the line ahead of it was sent. lines_ahead counts
  // the lines begun whose first beat is not yet decided.

  logic [4:0] lines_ahead;
  logic       last_unsent;
  logic       next_expected;
  logic       first_beat;
  logic       expected;
  logic       starve;

  assign first_beat = advance & final_beat & beat == '0;
  assign expected   = beat != '0 | partial | (last_unsent ? lines_ahead != '0 : next_expected);
  assign starve     = pix_ready & advance & ~final_beat & expected & ~stall_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lines_ahead   <= '0;
      last_unsent   <= 1'b0;
      next_expected <= 1'b0;
      starved       <= 1'b0;
      stall_seen    <= 1'b0;
    end else begin
      lines_ahead   <= lines_ahead + 5'(line_start) - 5'(first_beat);
      last_unsent   <= (last_unsent & ~line_sent) | (advance & line_end);
      next_expected <= first_beat ? 1'b0 : line_sent ? lines_ahead != '0 : next_expected;
      starved       <= starve;
      stall_seen    <= (stall_seen | starve) & ~(advance & line_end);
    end

  assign busy = beat != '0 | partial | desc_valid | beat_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  line_begun: assert property (@(posedge clk) disable iff (!rst_n) !first_beat || lines_ahead != '0 || line_start);

  lines_held: assert property (@(posedge clk) disable iff (!rst_n) !(line_start && !first_beat && &lines_ahead));

endmodule
