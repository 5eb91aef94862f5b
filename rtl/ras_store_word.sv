// ============================================================================
// ras_store_word.sv
// One store entry of latches
// ============================================================================

module ras_store_word #(
  parameter int WIDTH = 20
) (
  input  logic             gate,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] q
);

  // Synthesis maps each bit to a dlxtp_1 latch. A flop that sampled a latch
  // on the edge that opens it would see the new value here and the old one
  // in the netlist, but no entry is read while its bank can be written: a
  // bank is written only when free and read only when full.
  logic [WIDTH-1:0] held;

  always_latch
    if (gate)
      held = data;

  assign q = held;

endmodule
