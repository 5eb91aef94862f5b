// ============================================================================
// ras_edge_matcher.sv
// Merges new edges with the previous line's table entries
// ============================================================================

module ras_edge_matcher
  import ras_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // New list
  input  logic                      new_valid,
  input  token_t                    new_token,
  output logic                      new_pop,

  // Old list
  input  logic                      old_valid,
  input  entry_t                    old_entry,
  output logic                      old_pop,

  // Entries written
  input  logic [8:0]                write_count,
  output logic                      write_valid,
  output entry_t                    write_entry,
  output logic                      line_end,
  output logic                      line_closed,

  // Parameter sets
  input  logic [POS_WIDTH-1:0]      active_window,
  input  logic [POS_WIDTH-1:0]      pending_window,
  input  logic [COEF_SET_WIDTH-1:0] active_coef,
  output logic                      line_start,

  output logic                      idle,

  // Items to the back end
  output logic                      item_valid,
  output logic                      item_no_edge,
  output logic                      item_eol,
  output logic                      item_polarity,
  output logic [17:0]               item_x,
  output logic [17:0]               item_p1,
  output logic [15:0]               item_p2,
  output logic [13:0]               item_p3,
  output logic [11:0]               item_p4,
  output logic [COEF_SET_WIDTH-1:0] item_coef,
  input  logic                      item_space
);

  // --------------------------------------------------------------------------
  // List heads and following entries
  // --------------------------------------------------------------------------
  token_t     new_head;
  token_t     new_next;
  logic       new_head_valid;
  logic       new_next_valid;
  entry_t     old_head;
  entry_t     old_next;
  logic       old_head_valid;
  logic       old_next_valid;

  // Comparison of the two heads, taken in the cycle before
  logic       head_match;
  logic       head_less;

  // Line state
  logic       begun;
  logic       new_done;
  logic [8:0] old_left;
  logic       old_left_1;
  logic       old_left_2;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  logic new_here;
  logic new_edge;
  logic new_marker;
  logic old_here;
  logic both;
  logic is_continue;
  logic is_new;
  logic is_ended;
  logic is_marker;
  logic take_continue;
  logic take_new;
  logic take_marker;
  logic advance_new;
  logic advance_old;
  logic shift_new;
  logic shift_old;
  logic load_new_next;
  logic load_old_next;
  logic new_head_valid_next;
  logic write_now;

  assign new_here   = new_head_valid && !new_done;
  assign new_edge   = new_here && !new_head.marker;
  assign new_marker = new_here && new_head.marker;
  assign old_here   = old_head_valid && old_left_1;
  assign both       = new_edge && old_here;

  assign is_continue = both && head_match;
  assign is_new      = (both && !head_match && head_less) || (new_edge && !old_left_1);
  assign is_ended    = (both && !head_match && !head_less) || (old_here && (new_done || new_marker));
  assign is_marker   = new_marker && !old_left_1;

  // Only decisions that give an item wait for room in the back end
  assign take_continue = is_continue && item_space;
  assign take_new      = is_new && item_space;
  assign take_marker   = is_marker && item_space;

  assign advance_new = take_continue || take_new || take_marker;
  assign advance_old = take_continue || is_ended;
  assign write_now   = take_continue || take_new;

  assign line_end = take_marker
                 || (take_new && new_head.eol && !old_left_1)
                 || (take_continue && new_head.eol && !old_left_2)
                 || (is_ended && new_done && !old_left_2);

  // An empty head slot is refilled from the following one
  assign shift_new     = advance_new || !new_head_valid;
  assign shift_old     = advance_old || !old_head_valid;
  assign load_new_next = shift_new || !new_next_valid;
  assign load_old_next = shift_old || !old_next_valid;
  assign new_pop       = load_new_next && new_valid;
  assign old_pop       = load_old_next && old_valid;

  // A line starts once its first new token is at the head
  assign new_head_valid_next = shift_new ? new_next_valid : new_head_valid;
  assign line_start          = (line_end || !begun) && new_head_valid_next;

  // --------------------------------------------------------------------------
  // Comparisons for the next cycle
  // --------------------------------------------------------------------------
  // Each pair that can be at the heads next cycle is compared now, with the
  // window of the line that its decision will belong to: the pending window
  // where this cycle's decision ends the line or no line has started.
  logic                 pending_for_new;
  logic                 pending_for_old;
  logic                 pending_for_both;
  logic [POS_WIDTH-1:0] window_for_new;
  logic [POS_WIDTH-1:0] window_for_old;
  logic [POS_WIDTH-1:0] window_for_both;
  logic [1:0]           compare_new;
  logic [1:0]           compare_old;
  logic [1:0]           compare_both;

  assign pending_for_new  = !begun || (new_here && new_head.eol && !old_left_1);
  assign pending_for_old  = new_done && !old_left_2;
  assign pending_for_both = !begun || (new_here && new_head.eol && !old_left_2) || (new_done && !old_left_2);

  assign window_for_new  = pending_for_new ? pending_window : active_window;
  assign window_for_old  = pending_for_old ? pending_window : active_window;
  assign window_for_both = pending_for_both ? pending_window : active_window;

  // Sign of a - b - window - 1, from three operands in carry-save form
  function automatic logic near(input logic [17:0] a, input logic [17:0] b, input logic [17:0] window);
    logic [19:0] plus;
    logic [19:0] minus;
    logic [19:0] less;
    logic [19:0] sum;
    logic [18:0] carry;
    logic [19:0] total;
    plus  = {2'b00, a};
    minus = {2'b11, ~b};
    less  = {2'b11, ~window};
    sum   = plus ^ minus ^ less;
    carry = plus[18:0] & minus[18:0] | plus[18:0] & less[18:0] | minus[18:0] & less[18:0];
    total = sum + {carry, 1'b1};
    return total[19];
  endfunction

  // {match, x < p1}
  function automatic logic [1:0] compare(input token_t candidate, input entry_t entry, input logic [17:0] window);
    logic match;
    match = candidate.polarity == entry.polarity
         && near(candidate.x, entry.p1, window)
         && near(entry.p1, candidate.x, window);
    return {match, candidate.x < entry.p1};
  endfunction

  assign compare_new  = compare(new_next, old_head, window_for_new);
  assign compare_old  = compare(new_head, old_next, window_for_old);
  assign compare_both = compare(new_next, old_next, window_for_both);

  // --------------------------------------------------------------------------
  // Loop registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_head       <= '0;
      new_head_valid <= 1'b0;
      new_next       <= '0;
      new_next_valid <= 1'b0;
      old_head       <= '0;
      old_head_valid <= 1'b0;
      old_next       <= '0;
      old_next_valid <= 1'b0;
      head_match     <= 1'b0;
      head_less      <= 1'b0;
    end else begin
      if (shift_new) begin
        new_head       <= new_next;
        new_head_valid <= new_next_valid;
      end
      if (load_new_next) begin
        new_next       <= new_token;
        new_next_valid <= new_valid;
      end
      if (shift_old) begin
        old_head       <= old_next;
        old_head_valid <= old_next_valid;
      end
      if (load_old_next) begin
        old_next       <= old_entry;
        old_next_valid <= old_valid;
      end
      case ({shift_new, shift_old})
        2'b11:   {head_match, head_less} <= compare_both;
        2'b10:   {head_match, head_less} <= compare_new;
        2'b01:   {head_match, head_less} <= compare_old;
        default: ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Line state
  // --------------------------------------------------------------------------
  // old_left counts the entries of the current line's old list not yet
  // taken; old_left_1 and old_left_2 hold old_left >= 1 and >= 2. At the end
  // of a line it takes the number of entries the line wrote.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      begun      <= 1'b0;
      new_done   <= 1'b0;
      old_left   <= '0;
      old_left_1 <= 1'b0;
      old_left_2 <= 1'b0;
    end else begin
      begun    <= (begun && !line_end) || new_head_valid_next;
      new_done <= !line_end && (new_done || (advance_new && new_head.eol));
      if (line_end) begin
        old_left   <= write_count + 9'(write_now);
        old_left_1 <= write_now || write_count != '0;
        old_left_2 <= write_now ? write_count != '0 : write_count > 9'd1;
      end else if (advance_old) begin
        old_left   <= old_left - 9'd1;
        old_left_1 <= old_left_2;
        old_left_2 <= old_left > 9'd2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry written
  // --------------------------------------------------------------------------
  assign write_valid          = write_now;
  assign write_entry.polarity = new_head.polarity;
  assign write_entry.age      = !is_continue ? 3'd0 : (&old_head.age ? 3'd7 : old_head.age + 3'd1);
  assign write_entry.p1       = new_head.x;
  assign write_entry.p2       = is_continue ? round_6_4(old_head.p1) : round_6_4(new_head.x);
  assign write_entry.p3       = is_continue ? round_4_2(old_head.p2) : round_6_2(new_head.x);
  assign write_entry.p4       = is_continue ? round_2_0(old_head.p3) : round_6_0(new_head.x);

  // --------------------------------------------------------------------------
  // Items
  // --------------------------------------------------------------------------
  // Fields load every cycle and count only with item_valid. The coefficients
  // follow the active set one cycle late, as the items do their decisions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_valid    <= 1'b0;
      item_no_edge  <= 1'b0;
      item_eol      <= 1'b0;
      item_polarity <= 1'b0;
      item_x        <= '0;
      item_p1       <= '0;
      item_p2       <= '0;
      item_p3       <= '0;
      item_p4       <= '0;
      item_coef     <= '0;
    end else begin
      item_valid    <= advance_new;
      item_no_edge  <= new_head.marker;
      item_eol      <= new_head.eol;
      item_polarity <= new_head.polarity;
      item_x        <= new_head.x;
      item_p1       <= is_continue ? old_head.p1 : new_head.x;
      item_p2       <= is_continue ? old_head.p2 : round_6_4(new_head.x);
      item_p3       <= is_continue ? old_head.p3 : round_6_2(new_head.x);
      item_p4       <= is_continue ? old_head.p4 : round_6_0(new_head.x);
      item_coef     <= active_coef;
    end
  end

  // A line's last item can leave before its last decision, since ended
  // decisions give none. The store hands a line over only after this.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      line_closed <= 1'b0;
    else
      line_closed <= line_end;

  assign idle = !begun && !new_next_valid && !item_valid && !line_closed;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Between lines the head slot is empty, so no decision can be taken
  between_lines: assert property (@(posedge clk) disable iff (!rst_n)
    begun || !(new_head_valid || new_done));

  pops_when_valid: assert property (@(posedge clk) disable iff (!rst_n)
    !(new_pop && !new_valid) && !(old_pop && !old_valid));

endmodule
