// ============================================================================
// ras_skid_buffer.sv
// Valid/ready register slice with registered ready
// ============================================================================

module ras_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // Lets in_ready rise in the next cycle
  input  logic             in_enable,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             in_transfer;
  logic             out_load;
  logic             skid_valid;
  logic             skid_valid_next;
  logic [WIDTH-1:0] skid_data;

  assign in_transfer     = in_valid && in_ready;
  assign out_load        = !out_valid || out_ready;
  assign skid_valid_next = !out_load && (skid_valid || in_transfer);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready   <= 1'b0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      out_valid  <= 1'b0;
      out_data   <= '0;
    end else begin
      in_ready   <= in_enable && !skid_valid_next;
      skid_valid <= skid_valid_next;
      if (in_ready)
        skid_data <= in_data;
      if (out_load) begin
        out_valid <= skid_valid || in_transfer;
        out_data  <= skid_valid ? skid_data : in_data;
      end
    end
  end

endmodule
