// ============================================================================
// ras_store_gate.sv
// Write clock gate of one store entry
// ============================================================================

module ras_store_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  sky130_fd_sc_hd__dlclkp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .GCLK (gated_clk)
  );

endmodule
