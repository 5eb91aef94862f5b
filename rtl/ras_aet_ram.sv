// ============================================================================
// ras_aet_ram.sv
// Active edge table RAM, two SRAM macros as one 512x64
// ============================================================================

module ras_aet_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [63:0] read_data
);

  logic [31:0] unused_dout0_low;
  logic [31:0] unused_dout0_high;

  // Port 0 writes, port 1 reads. Read data follows the falling edge.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_low (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data[31:0]),
    .dout0  (unused_dout0_low),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data[31:0])
  );

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram_high (
    .clk0   (clk),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data[63:32]),
    .dout0  (unused_dout0_high),
    .clk1   (clk),
    .csb1   (~read_enable),
    .addr1  (read_address),
    .dout1  (read_data[63:32])
  );

endmodule
