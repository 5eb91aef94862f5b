// ============================================================================
// ras_renderer.sv
// Monotone fix-up, smoothed-edge FIFO and beat renderer
// ============================================================================

module ras_renderer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smooth_valid,
  input  logic        smooth_no_edge,
  input  logic        smooth_eol,
  input  logic        smooth_polarity,
  input  logic [17:0] smooth_x,
  input  logic [2:0]  filter_count,
  output logic        item_space,

  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_valid,
  input  logic        beat_ready,

  output logic        starved,
  output logic        busy
);

  localparam int BANKS    = 4;
  localparam int DEPTH    = 19;
  localparam int CAPACITY = BANKS * (DEPTH + 1);
  localparam int PIXELS   = 8;

  typedef struct packed {
    logic        eol;
    logic        polarity;
    logic [17:0] x;
  } entry_t;

  // --------------------------------------------------------------------------
  // Monotone fix-up
  // --------------------------------------------------------------------------
  // The marker of an empty line enters as an outside edge at 0, which draws
  // nothing and ends the line.

  logic [17:0] previous_x;
  logic        line_started;
  logic [17:0] drawn_x;
  entry_t      entry_in;

  always_comb begin
    if (smooth_no_edge)
      drawn_x = '0;
    else if (line_started && previous_x > smooth_x)
      drawn_x = previous_x;
    else
      drawn_x = smooth_x;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      previous_x   <= '0;
      line_started <= 1'b0;
    end else if (smooth_valid) begin
      previous_x   <= drawn_x;
      line_started <= ~smooth_eol;
    end

  assign entry_in.eol      = smooth_eol;
  assign entry_in.polarity = smooth_polarity & ~smooth_no_edge;
  assign entry_in.x        = drawn_x;

  // --------------------------------------------------------------------------
  // Smoothed-edge FIFO
  // --------------------------------------------------------------------------
  // Four banks take the entries in turn. Each bank is a 19-entry store behind
  // a head register, and the four heads are the renderer's window. An entry
  // for a bank whose head is free goes straight to the head. The 80 entries
  // cover a renderer 64 drawn edges behind the matcher plus the items in the
  // filter and on their way to the renderer's decision.

  // Store pointers count 0 to DEPTH-1 and carry a lap bit
  function automatic logic [5:0] step(logic [5:0] pointer);
    if (pointer[4:0] == 5'(DEPTH - 1))
      return {~pointer[5], 5'd0};
    else
      return pointer + 6'd1;
  endfunction

  logic [1:0]         write_bank;
  logic [1:0]         first_bank;
  entry_t             head [BANKS];
  logic [BANKS-1:0]   head_valid;
  entry_t             next_entry [BANKS];
  logic [BANKS-1:0]   stored_empty;
  logic [BANKS-1:0]   pop;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    entry_t     store [DEPTH];
    logic [5:0] read_pointer;
    logic [5:0] write_pointer;
    logic       push;
    logic       load_next;
    logic       load_new;

    assign push            = smooth_valid && write_bank == 2'(i);
    assign stored_empty[i] = read_pointer == write_pointer;
    assign load_next       = pop[i] & ~stored_empty[i];
    assign load_new        = push & (~head_valid[i] | (pop[i] & stored_empty[i]));

    // Read as an AND-OR select, so that pointer values past the store read 0
    always_comb begin
      next_entry[i] = '0;
      for (int j = 0; j < DEPTH; j++)
        if (read_pointer[4:0] == 5'(j))
          next_entry[i] = store[j];
    end

    // The store is written on every push, which is harmless where the head
    // takes the entry, and keeps the pop out of the write enables.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        store <= '{default: '0};
      else if (push)
        store[write_pointer[4:0]] <= entry_in;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        head[i]       <= '0;
        head_valid[i] <= 1'b0;
        read_pointer  <= '0;
        write_pointer <= '0;
      end else begin
        if (load_next)
          head[i] <= next_entry[i];
        else if (load_new)
          head[i] <= entry_in;
        head_valid[i] <= load_next | load_new | (head_valid[i] & ~pop[i]);
        if (load_next)
          read_pointer <= step(read_pointer);
        if (push && !load_new)
          write_pointer <= step(write_pointer);
      end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      write_bank <= '0;
    else
      write_bank <= write_bank + 2'(smooth_valid);

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------
  // Slots 0 to 3 are the heads from the oldest on. Slot 4, the look-ahead, is
  // the next entry of the oldest bank. The beat is compared in each bank, so
  // that only single bits pass the rotation on the way to the decision.

  logic [8:0]       beat;
  logic [BANKS-1:0] bank_match;
  logic [BANKS-1:0] next_match;
  logic [BANKS-1:0] slot_valid;
  logic [BANKS-1:0] slot_match;
  logic [BANKS-1:0] slot_eol;
  logic [BANKS-1:0] slot_polarity;
  logic [8:0]       slot_position [BANKS];
  logic             look_valid;
  logic             look_match;

  for (genvar b = 0; b < BANKS; b++) begin : g_match
    assign bank_match[b] = head_valid[b] & head[b].x[17:9] == beat;
    assign next_match[b] = next_entry[b].x[17:9] == beat;
  end

  for (genvar k = 0; k < BANKS; k++) begin : g_slot
    logic [1:0] bank;
    assign bank             = first_bank + 2'(k);
    assign slot_valid[k]    = head_valid[bank];
    assign slot_match[k]    = bank_match[bank];
    assign slot_eol[k]      = head[bank].eol;
    assign slot_polarity[k] = head[bank].polarity;
    assign slot_position[k] = head[bank].x[8:0];
  end

  assign look_valid = ~stored_empty[first_bank];
  assign look_match = next_match[first_bank];

  // --------------------------------------------------------------------------
  // Beat decision
  // --------------------------------------------------------------------------
  // Each cycle the edges of the beat in the window are taken, up to four. The
  // beat is final once the entry behind them is seen beyond the beat, or the
  // line's last edge is taken; else the taken edges make a partial beat.

  logic             inside_state;
  logic             line_done;
  logic             partial;
  logic             stall_seen;

  logic             advance;
  logic [BANKS-1:0] in_beat;
  logic             more_in_beat;
  logic             follower_valid;
  logic             eol_taken;
  logic             final_beat;
  logic             issue;
  logic             line_end;
  logic [2:0]       taken;
  logic             last_polarity;
  logic [BANKS-1:0] prior_state;

  assign advance = ~beat_valid | beat_ready;

  assign in_beat[0]   = ~line_done & slot_match[0];
  assign in_beat[1]   = in_beat[0] & ~slot_eol[0] & slot_match[1];
  assign in_beat[2]   = in_beat[1] & ~slot_eol[1] & slot_match[2];
  assign in_beat[3]   = in_beat[2] & ~slot_eol[2] & slot_match[3];
  assign more_in_beat = in_beat[3] & ~slot_eol[3] & look_valid & look_match;

  always_comb begin
    follower_valid = look_valid & ~more_in_beat;
    for (int k = BANKS - 1; k >= 0; k--)
      if (!in_beat[k])
        follower_valid = slot_valid[k];
  end

  always_comb begin
    eol_taken     = 1'b0;
    taken         = '0;
    last_polarity = inside_state;
    for (int k = 0; k < BANKS; k++) begin
      prior_state[k] = last_polarity;
      if (in_beat[k]) begin
        eol_taken     = eol_taken | slot_eol[k];
        taken         = taken + 3'd1;
        last_polarity = slot_polarity[k];
      end
    end
  end

  assign final_beat = line_done | eol_taken | follower_valid;
  assign issue      = final_beat | in_beat[0];
  assign line_end   = final_beat & beat == 9'd511;
  assign pop        = advance ? BANKS'({in_beat, in_beat} >> (BANKS - int'(first_bank))) : '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_bank   <= '0;
      beat         <= '0;
      inside_state <= 1'b0;
      line_done    <= 1'b0;
      partial      <= 1'b0;
    end else if (advance) begin
      first_bank   <= first_bank + 2'(taken);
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
  logic [2:0]       desc_pixel [BANKS];
  logic [5:0]       desc_fraction [BANKS];
  logic [BANKS-1:0] desc_rise;
  logic [BANKS-1:0] desc_fall;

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
      for (int k = 0; k < BANKS; k++) begin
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
      logic [6:0] term [BANKS];
      logic [2:0] rises;
      logic [6:0] coverage;
      logic [7:0] gray;
      changed = 1'b0;
      rises   = '0;
      for (int k = 0; k < BANKS; k++) begin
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
  // Space, stall and activity
  // --------------------------------------------------------------------------
  // Space is granted while every item the matcher may have sent still fits
  // into the FIFO. The matcher may act on item_space one cycle late, so the
  // grants of this and the last cycle both count as items on their way.

  logic [6:0] occupancy;
  logic [6:0] consumed;
  logic [6:0] committed;
  logic       space_last;
  logic       starve;

  assign consumed  = advance ? 7'(taken) : 7'd0;
  assign committed = occupancy + 7'(smooth_valid) + 7'(filter_count) + 7'(item_space) + 7'(space_last);
  assign starve    = beat_ready & ~issue & (beat != '0 | partial) & ~stall_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      occupancy  <= '0;
      item_space <= 1'b0;
      space_last <= 1'b0;
      starved    <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      occupancy  <= occupancy + 7'(smooth_valid) - consumed;
      item_space <= committed < 7'(CAPACITY) + consumed;
      space_last <= item_space;
      starved    <= starve;
      stall_seen <= (stall_seen | starve) & ~(advance & line_end);
    end

  assign busy = smooth_valid | filter_count != '0 | occupancy != '0 | beat != '0 | partial | desc_valid | beat_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 7'(CAPACITY));
  empty_marker: assert property (@(posedge clk) disable iff (!rst_n) !(smooth_valid & smooth_no_edge & ~smooth_eol));

endmodule
