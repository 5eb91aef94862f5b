// ============================================================================
// ras_edge_intake.sv
// Edge record decode and new edge FIFO
// ============================================================================

module ras_edge_intake
  import ras_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    record_valid,
  output logic                    record_ready,
  input  logic [RECORD_WIDTH-1:0] record_data,

  output logic                    token_valid,
  output token_t                  token,
  input  logic                    token_pop,

  output logic                    idle
);

  // --------------------------------------------------------------------------
  // Record decode
  // --------------------------------------------------------------------------
  logic       arrive;
  logic       record_eol;
  logic       record_edge;
  logic [8:0] line_edges;

  assign arrive      = record_valid && record_ready;
  assign record_eol  = record_data[RECORD_EOL_BIT];
  assign record_edge = !record_data[RECORD_NO_EDGE_BIT] && line_edges < 9'(LINE_EDGES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      line_edges <= '0;
    else if (arrive && record_eol)
      line_edges <= '0;
    else if (arrive && record_edge)
      line_edges <= line_edges + 9'd1;
  end

  // --------------------------------------------------------------------------
  // Hold stage
  // --------------------------------------------------------------------------
  // The last edge waits here for the next record, so that an end of line on
  // a record without an edge can be set on it. A line without edges leaves a
  // marker.
  logic   hold_valid;
  token_t hold;
  logic   hold_open;
  logic   fifo_full;
  logic   push;

  assign hold_open = hold_valid && !hold.eol;
  assign push      = hold_valid && !fifo_full && (hold.eol || (arrive && record_edge));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold       <= '0;
    end else if (arrive && record_edge) begin
      hold_valid    <= 1'b1;
      hold.marker   <= 1'b0;
      hold.eol      <= record_eol;
      hold.polarity <= record_data[RECORD_POL_BIT];
      hold.x        <= record_data[POS_WIDTH-1:0];
    end else if (arrive && record_eol && hold_open) begin
      hold.eol <= 1'b1;
    end else if (arrive && record_eol) begin
      hold_valid  <= 1'b1;
      hold.marker <= 1'b1;
      hold.eol    <= 1'b1;
    end else if (push) begin
      hold_valid <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Token FIFO
  // --------------------------------------------------------------------------
  token_t     fifo [4];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;

  assign fifo_full    = write_pointer == {~read_pointer[2], read_pointer[1:0]};
  assign token_valid  = write_pointer != read_pointer;
  assign token        = fifo[read_pointer[1:0]];
  assign record_ready = !fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo          <= '{default: '0};
    end else begin
      if (push) begin
        fifo[write_pointer[1:0]] <= hold;
        write_pointer            <= write_pointer + 3'd1;
      end
      if (token_pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  assign idle = !hold_valid && !token_valid;

endmodule
