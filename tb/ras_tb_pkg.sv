// ============================================================================
// ras_tb_pkg.sv
// Testbench constants and pixel helpers
// ============================================================================

package ras_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_ENABLE = 12'h004;
  localparam logic [11:0] ADDR_COMMIT = 12'h008;
  localparam logic [11:0] ADDR_WINDOW = 12'h00C;
  localparam logic [11:0] ADDR_COEF0  = 12'h010;
  localparam logic [11:0] ADDR_STATUS = 12'h040;

  localparam logic [31:0] RESET_WINDOW = 32'h0000_0040;
  localparam logic [15:0] RESET_COEF [5] = '{16'h4000, 16'h2000, 16'h1000, 16'h0800, 16'h0800};

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  localparam logic [31:0] CASE_MAGIC   = 32'h5241_5343;
  localparam int          CASE_VERSION = 1;
  localparam int          CASE_WORDS   = 1 << 17;

  localparam int BEATS      = 512;
  localparam int PIXELS     = 4096;
  localparam int MAX_LINES  = 64;
  localparam int VARIANTS   = 3;

  // Line flags: meets the rate condition, holds a beat of more than four
  // drawn edges
  localparam int LINE_MEETS   = 1;
  localparam int LINE_CROWDED = 2;

  // --------------------------------------------------------------------------
  // Pixels
  // --------------------------------------------------------------------------

  function automatic logic [7:0] gray(input int points);
    return 8'((255 * points + 32) >>> 6);
  endfunction

  // Inverse of gray(); -1 for a value that no coverage gives
  function automatic int points_of(input logic [7:0] value);
    for (int c = 0; c <= 64; c++)
      if (gray(c) == value)
        return c;
    return -1;
  endfunction

  function automatic logic [63:0] checksum_step(input logic [63:0] sum, input logic [63:0] beat);
    return (sum ^ beat) * 64'h0000_0100_0000_01B3;
  endfunction

  localparam logic [63:0] CHECKSUM_START = 64'hCBF2_9CE4_8422_2325;

endpackage
