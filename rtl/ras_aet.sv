// ============================================================================
// ras_aet.sv
// Active edge table: halves, entry write and read prefetch
// ============================================================================

module ras_aet
  import ras_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  // Entries written
  input  logic       write_valid,
  input  entry_t     write_entry,
  input  logic       line_end,
  output logic [8:0] write_count,

  // Old list
  output logic       old_valid,
  output entry_t     old_entry,
  input  logic       old_pop,

  output logic       idle
);

  // --------------------------------------------------------------------------
  // Halves
  // --------------------------------------------------------------------------
  // Each line writes one half and the next line reads it. count holds the
  // entries written to each half, counted when the write is decided.
  logic       write_half;
  logic [8:0] count [2];

  assign write_count = count[write_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_half <= 1'b0;
      count      <= '{default: '0};
    end else begin
      if (write_valid)
        count[write_half] <= count[write_half] + 9'd1;
      if (line_end) begin
        write_half         <= !write_half;
        count[!write_half] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry write
  // --------------------------------------------------------------------------
  logic        ram_write;
  logic [8:0]  ram_write_address;
  entry_t      ram_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_write         <= 1'b0;
      ram_write_address <= '0;
      ram_write_data    <= '0;
    end else begin
      ram_write <= write_valid;
      if (write_valid) begin
        ram_write_address <= {write_half, count[write_half][7:0]};
        ram_write_data    <= write_entry;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read prefetch
  // --------------------------------------------------------------------------
  // Entries are read in order, first the rest of the finished half and then
  // the half being written, up to the last entry whose write is decided. The
  // SRAM latches such a read at least one cycle after the entry's write, so
  // the two ports never meet on one entry. Reads in flight and entries in the
  // FIFO together stay within the FIFO's four places.
  logic       read_half;
  logic [8:0] read_index;
  logic [8:0] read_index_next;
  logic [8:0] read_count;
  logic       read_finished_half;
  logic       readable;
  logic       credit;
  logic       issue;
  logic       switch_half;
  logic       ram_read;
  logic [8:0] ram_read_address;
  logic [2:0] fifo_write_pointer;
  logic [2:0] fifo_read_pointer;
  logic [2:0] fifo_used;
  logic [2:0] reads_held;
  logic       read_latched;
  logic       capture_valid;

  assign read_count         = count[read_half];
  assign read_index_next    = read_index + 9'd1;
  assign read_finished_half = read_half != write_half;
  assign readable           = read_index != read_count;

  assign fifo_used  = fifo_write_pointer - fifo_read_pointer;
  assign reads_held = fifo_used + 3'(ram_read) + 3'(read_latched) + 3'(capture_valid);
  assign credit     = reads_held != 3'd4 || old_pop;
  assign issue      = readable && credit;

  // Move on to the half being written after the last entry of a finished one
  assign switch_half = read_finished_half
                    && (!readable || (issue && read_index_next == read_count));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half        <= 1'b0;
      read_index       <= '0;
      ram_read         <= 1'b0;
      ram_read_address <= '0;
    end else begin
      ram_read <= issue;
      if (issue)
        ram_read_address <= {read_half, read_index[7:0]};
      if (switch_half) begin
        read_half  <= write_half;
        read_index <= '0;
      end else if (issue) begin
        read_index <= read_index_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Table RAM
  // --------------------------------------------------------------------------
  logic [ENTRY_WIDTH-1:0] ram_read_data;

  ras_aet_ram u_ram (
    .clk           (clk),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------
  // The SRAM latches the read at the edge after ram_read and drives the data
  // after the falling edge. The capture registers take it at the next rising
  // edge with no logic in between, as only half a cycle is left.
  entry_t capture_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latched  <= 1'b0;
      capture_valid <= 1'b0;
      capture_data  <= '0;
    end else begin
      read_latched  <= ram_read;
      capture_valid <= read_latched;
      capture_data  <= ram_read_data;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch FIFO
  // --------------------------------------------------------------------------
  entry_t fifo [4];

  assign old_valid = fifo_used != 3'd0;
  assign old_entry = fifo[fifo_read_pointer[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo               <= '{default: '0};
    end else begin
      if (capture_valid) begin
        fifo[fifo_write_pointer[1:0]] <= capture_data;
        fifo_write_pointer            <= fifo_write_pointer + 3'd1;
      end
      if (old_pop)
        fifo_read_pointer <= fifo_read_pointer + 3'd1;
    end
  end

  assign idle = !ram_write && !ram_read && !read_latched && !capture_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(ram_write && ram_read && ram_write_address == ram_read_address));

  fifo_bound: assert property (@(posedge clk) disable iff (!rst_n)
    reads_held <= 3'd4);

endmodule
