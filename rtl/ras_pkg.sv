// ============================================================================
// ras_pkg.sv
// Lane widths, record, table entry and drawn edge fields
// ============================================================================

package ras_pkg;

  // --------------------------------------------------------------------------
  // Edge record
  // --------------------------------------------------------------------------
  // Bits 31:21 are reserved and never stored
  localparam int RECORD_WIDTH       = 21;
  localparam int RECORD_POL_BIT     = 18;
  localparam int RECORD_EOL_BIT     = 19;
  localparam int RECORD_NO_EDGE_BIT = 20;

  // --------------------------------------------------------------------------
  // Positions and parameters
  // --------------------------------------------------------------------------
  localparam int POS_WIDTH      = 18;
  localparam int COEF_WIDTH     = 16;
  localparam int COEF_SET_WIDTH = 5 * COEF_WIDTH;
  localparam int ENTRY_WIDTH    = 64;
  localparam int LINE_EDGES     = 256;

  localparam logic [COEF_SET_WIDTH-1:0] RESET_COEF   = {16'h0800, 16'h0800, 16'h1000, 16'h2000, 16'h4000};
  localparam logic [POS_WIDTH-1:0]      RESET_WINDOW = 18'd64;

  // --------------------------------------------------------------------------
  // New edge token, from intake to matcher
  // --------------------------------------------------------------------------
  // A marker stands for a line without edges.
  typedef struct packed {
    logic                 marker;
    logic                 eol;
    logic                 polarity;
    logic [POS_WIDTH-1:0] x;
  } token_t;

  // --------------------------------------------------------------------------
  // Table entry
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        polarity;
    logic [2:0]  age;
    logic [11:0] p4;
    logic [13:0] p3;
    logic [15:0] p2;
    logic [17:0] p1;
  } entry_t;

  // --------------------------------------------------------------------------
  // Drawn edge, from the fix-up to the renderer
  // --------------------------------------------------------------------------
  localparam int DRAWN_WIDTH = POS_WIDTH + 2;

  typedef struct packed {
    logic                 eol;
    logic                 polarity;
    logic [POS_WIDTH-1:0] x;
  } drawn_t;

  // --------------------------------------------------------------------------
  // Shortening of positions, rounded half up and saturated
  // --------------------------------------------------------------------------
  function automatic logic [15:0] round_6_4(input logic [17:0] value);
    logic [16:0] sum;
    sum = {1'b0, value[17:2]} + 17'(value[1]);
    return sum[16] ? '1 : sum[15:0];
  endfunction

  function automatic logic [13:0] round_6_2(input logic [17:0] value);
    logic [14:0] sum;
    sum = {1'b0, value[17:4]} + 15'(value[3]);
    return sum[14] ? '1 : sum[13:0];
  endfunction

  function automatic logic [11:0] round_6_0(input logic [17:0] value);
    logic [12:0] sum;
    sum = {1'b0, value[17:6]} + 13'(value[5]);
    return sum[12] ? '1 : sum[11:0];
  endfunction

  function automatic logic [13:0] round_4_2(input logic [15:0] value);
    logic [14:0] sum;
    sum = {1'b0, value[15:2]} + 15'(value[1]);
    return sum[14] ? '1 : sum[13:0];
  endfunction

  function automatic logic [11:0] round_2_0(input logic [13:0] value);
    logic [12:0] sum;
    sum = {1'b0, value[13:2]} + 13'(value[1]);
    return sum[12] ? '1 : sum[11:0];
  endfunction

endpackage
