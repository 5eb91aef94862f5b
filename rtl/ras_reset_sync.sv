// ============================================================================
// ras_reset_sync.sv
// Two-stage reset synchronizer with test bypass
// ============================================================================

module ras_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first  <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first  <= 1'b1;
      sync_second <= sync_first;
    end
  end

  // Scan drives the reset directly in test mode
  assign rst_n_sync = test_mode ? rst_n : sync_second;

endmodule
