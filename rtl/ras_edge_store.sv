// ============================================================================
// ras_edge_store.sv
// Smoothed-edge store: fix-up, write FIFO, banks, read slots
// ============================================================================

module ras_edge_store
  import ras_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Filter output
  input  logic                 smooth_valid,
  input  logic                 smooth_no_edge,
  input  logic                 smooth_eol,
  input  logic                 smooth_polarity,
  input  logic [POS_WIDTH-1:0] smooth_x,
  input  logic [2:0]           filter_count,
  input  logic                 line_closed,
  output logic                 item_space,

  // Read slots, a head and the entry behind it in each way
  output logic [3:0]           head_valid,
  output drawn_t [3:0]         head,
  output logic [3:0]           next_valid,
  output drawn_t [3:0]         next,
  input  logic [3:0]           pop,

  output logic                 idle
);

  // Entry n since reset is held in way n mod 4, so that four consecutive
  // entries can be read in one cycle. Each way holds 64 entries of each bank.
  localparam int WAYS       = 4;
  localparam int DEPTH      = 64;
  localparam int FIFO_DEPTH = 8;

  // --------------------------------------------------------------------------
  // Monotone fix-up
  // --------------------------------------------------------------------------
  // The marker of an empty line enters as an outside edge at 0, which draws
  // nothing and ends the line.
  logic [POS_WIDTH-1:0] previous_x;
  logic                 line_started;
  logic [POS_WIDTH-1:0] drawn_x;
  drawn_t               entry_in;

  always_comb begin
    if (smooth_no_edge)
      drawn_x = '0;
    else if (line_started && previous_x > smooth_x)
      drawn_x = previous_x;
    else
      drawn_x = smooth_x;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_x   <= '0;
      line_started <= 1'b0;
    end else if (smooth_valid) begin
      previous_x   <= drawn_x;
      line_started <= !smooth_eol;
    end
  end

  assign entry_in.eol      = smooth_eol;
  assign entry_in.polarity = smooth_polarity && !smooth_no_edge;
  assign entry_in.x        = drawn_x;

  // --------------------------------------------------------------------------
  // Write FIFO
  // --------------------------------------------------------------------------
  // An entry that finds the FIFO empty and its bank free is written at once.
  // A line's eol entry waits until the matcher has closed the line, since
  // its ended decisions come after its last item.
  logic                 bank_free;
  logic                 write;
  logic                 push;
  logic                 fifo_empty;
  logic [3:0]           fifo_used;
  logic [3:0]           fifo_write_pointer;
  logic [3:0]           fifo_read_pointer;
  drawn_t               fifo [FIFO_DEPTH];
  drawn_t               write_entry;
  logic [3:0]           lines_closed;

  assign fifo_used   = fifo_write_pointer - fifo_read_pointer;
  assign fifo_empty  = fifo_write_pointer == fifo_read_pointer;
  assign write_entry = fifo_empty ? entry_in : fifo[fifo_read_pointer[2:0]];
  assign write       = bank_free && (smooth_valid || !fifo_empty) && (lines_closed != '0 || !write_entry.eol);
  assign push        = smooth_valid && !(write && fifo_empty);

  // Lines closed by the matcher whose eol entry is not yet written
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      lines_closed <= '0;
    else
      lines_closed <= lines_closed + 4'(line_closed) - 4'(write && write_entry.eol);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo               <= '{default: '0};
    end else begin
      if (push) begin
        fifo[fifo_write_pointer[2:0]] <= entry_in;
        fifo_write_pointer            <= fifo_write_pointer + 4'd1;
      end
      if (write && !fifo_empty)
        fifo_read_pointer <= fifo_read_pointer + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Item space
  // --------------------------------------------------------------------------
  // The filter cannot stall, so every item in it holds a place in the FIFO.
  // The matcher may act on item_space one cycle late, so the grants of this
  // and the last cycle both count as items on their way.
  logic       space_last;
  logic [4:0] committed;

  assign committed = 5'(fifo_used) + 5'(smooth_valid) + 5'(filter_count) + 5'(item_space) + 5'(space_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_space <= 1'b0;
      space_last <= 1'b0;
    end else begin
      item_space <= committed < 5'(FIFO_DEPTH) + 5'(write);
      space_last <= item_space;
    end
  end

  // --------------------------------------------------------------------------
  // Write position and data
  // --------------------------------------------------------------------------
  // Each line fills one bank. Entry j of a line goes to index j / 4 of its
  // way, and its last entry hands the bank to the read side with the number
  // of entries in each way. The next line goes to the other bank once every
  // way has read that bank.
  logic                 write_bank;
  logic [1:0]           write_way;
  logic [7:0]           line_count;
  logic                 handover;
  logic [1:0][WAYS-1:0] unread;
  logic [DEPTH-1:0]     index_select;

  assign handover  = write && write_entry.eol;
  assign bank_free = unread[write_bank] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_way  <= '0;
      line_count <= '0;
    end else if (write) begin
      write_bank <= write_bank ^ write_entry.eol;
      write_way  <= write_way + 2'd1;
      line_count <= write_entry.eol ? '0 : line_count + 8'd1;
    end
  end

  // The shared part of every entry's write select, held off while scan_en
  // shifts the chains
  for (genvar i = 0; i < DEPTH; i++) begin : g_index
    assign index_select[i] = write && !scan_en && line_count[7:2] == 6'(i);
  end

  // --------------------------------------------------------------------------
  // Ways
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < WAYS; k++) begin : g_way
    logic [6:0] count [2];
    logic [1:0] bank_unread;
    logic [1:0] part_select;
    drawn_t     part_data [2];
    logic [1:0] offset;
    logic [6:0] line_part;
    logic       read_bank;
    logic [5:0] read_index;
    drawn_t     word [2*DEPTH];
    drawn_t     read_data;
    logic       readable;
    logic       skip;
    logic       room;
    logic       read;
    logic       last;
    logic       finish;
    logic       head_from_next;
    logic       head_from_read;
    logic       next_from_read;
    drawn_t     head_entry;
    drawn_t     next_entry;
    logic       head_held;
    logic       next_held;

    for (genvar b = 0; b < 2; b++) begin : g_part
      assign part_select[b] = write_bank == 1'(b) && write_way == 2'(k);
      assign unread[b][k]   = bank_unread[b];
    end

    // Write data of each bank of the way. It loads on the edge that opens
    // the entry's gate, so the latches close half a cycle later on stable
    // data. A register for each part, not one for the store, toggles the
    // data pins of 64 entries on a write instead of 512, which saves power.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        part_data <= '{default: '0};
      else
        for (int b = 0; b < 2; b++)
          if (write && part_select[b])
            part_data[b] <= write_entry;
    end

    // Entries of the line in this way: one for every four written, and one
    // more where the way is among the first of the last round
    assign offset    = 2'(k) - write_way + line_count[1:0];
    assign line_part = 7'(line_count[7:2]) + 7'(offset <= line_count[1:0]);

    // Latch entries, {bank, index}
    for (genvar w = 0; w < 2 * DEPTH; w++) begin : g_entry
      logic select;
      logic entry_clk;

      assign select = part_select[w / DEPTH] && index_select[w % DEPTH];

      ras_store_gate u_gate (
        .clk       (clk),
        .enable    (select),
        .gated_clk (entry_clk)
      );

      ras_store_word #(
        .WIDTH (DRAWN_WIDTH)
      ) u_word (
        .gate (entry_clk),
        .data (part_data[w / DEPTH]),
        .q    (word[w])
      );
    end

    // Read side. A way reads its part of a bank in order once the bank is
    // full, one entry a cycle, and then turns to the other bank. A part may
    // be empty, which takes one cycle.
    assign read_data = word[{read_bank, read_index}];
    assign readable  = bank_unread[read_bank] && count[read_bank] != '0;
    assign skip      = bank_unread[read_bank] && count[read_bank] == '0;
    assign room      = !next_held || pop[k];
    assign read      = readable && room;
    assign last      = 7'(read_index) + 7'd1 == count[read_bank];
    assign finish    = skip || (read && last);

    // The write side sets a bank's count and flag at the hand-over and the
    // read side clears the flag as it leaves the bank, so the two never
    // meet on one bank.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count       <= '{default: '0};
        bank_unread <= '0;
        read_bank   <= 1'b0;
        read_index  <= '0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (handover && write_bank == 1'(b)) begin
            count[b]       <= line_part;
            bank_unread[b] <= 1'b1;
          end else if (finish && read_bank == 1'(b)) begin
            bank_unread[b] <= 1'b0;
          end
        end
        if (finish) begin
          read_bank  <= !read_bank;
          read_index <= '0;
        end else if (read) begin
          read_index <= read_index + 6'd1;
        end
      end
    end

    // Head and next entry
    assign head_from_next = pop[k] && next_held;
    assign head_from_read = read && (!head_held || (pop[k] && !next_held));
    assign next_from_read = read && !head_from_read;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_entry <= '0;
        head_held  <= 1'b0;
        next_entry <= '0;
        next_held  <= 1'b0;
      end else begin
        if (head_from_next)
          head_entry <= next_entry;
        else if (head_from_read)
          head_entry <= read_data;
        if (next_from_read)
          next_entry <= read_data;
        head_held <= head_from_next || head_from_read || (head_held && !pop[k]);
        next_held <= next_from_read || (next_held && !pop[k]);
      end
    end

    assign head[k]       = head_entry;
    assign head_valid[k] = head_held;
    assign next[k]       = next_entry;
    assign next_valid[k] = next_held;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    write_free: assert property (@(posedge clk) disable iff (!rst_n)
      !(part_select[0] && index_select != '0 && unread[0] != '0)
      && !(part_select[1] && index_select != '0 && unread[1] != '0));

    read_full: assert property (@(posedge clk) disable iff (!rst_n)
      !read || (bank_unread[read_bank] && 7'(read_index) < count[read_bank]));

    pop_held: assert property (@(posedge clk) disable iff (!rst_n)
      !pop[k] || head_held);
  end

  assign idle = fifo_empty && !smooth_valid && filter_count == '0 && unread == '0 && head_valid == '0
             && lines_closed == '0;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  line_length: assert property (@(posedge clk) disable iff (!rst_n)
    !(write && !write_entry.eol && line_count == 8'hff));

  fifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    fifo_used <= 4'(FIFO_DEPTH) && !(push && !write && fifo_used == 4'(FIFO_DEPTH)));

  closed_count: assert property (@(posedge clk) disable iff (!rst_n)
    !(line_closed && &lines_closed) && !(write && write_entry.eol && lines_closed == '0));

  empty_marker: assert property (@(posedge clk) disable iff (!rst_n)
    !(smooth_valid && smooth_no_edge && !smooth_eol));

endmodule
