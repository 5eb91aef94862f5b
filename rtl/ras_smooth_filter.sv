// ============================================================================
// ras_smooth_filter.sv
// Five-tap smoothing filter with rounding and saturation
// ============================================================================

module ras_smooth_filter (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        item_valid,
  input  logic        item_no_edge,
  input  logic        item_eol,
  input  logic        item_polarity,
  input  logic [17:0] item_x,
  input  logic [17:0] item_p1,
  input  logic [15:0] item_p2,
  input  logic [13:0] item_p3,
  input  logic [11:0] item_p4,
  input  logic [79:0] item_coef,
  input  logic        line_closed,

  output logic        smooth_valid,
  output logic        smooth_no_edge,
  output logic        smooth_eol,
  output logic        smooth_polarity,
  output logic [17:0] smooth_x,
  output logic        smooth_closed,
  output logic [2:0]  filter_count
);

  // --------------------------------------------------------------------------
  // Partial product heap
  // --------------------------------------------------------------------------
  // Each product is formed with radix-4 Booth digits of its coefficient, eight
  // rows of the tap's width plus two. The two first rows hold the negation
  // bits of the top digits, and the rows of one digit sit together after them.
  // Keep that order: with the negation rows last, two stage 1 bits can never
  // be set, and their registers would be stuck at 0.

  localparam int TAPS    = 5;
  localparam int DIGITS  = 8;
  localparam int ROWS    = TAPS * DIGITS + 2;
  localparam int WIDTH   = 37;

  localparam int TAP_WIDTH [TAPS] = '{18, 18, 16, 14, 12};
  localparam int TAP_SHIFT [TAPS] = '{0, 0, 2, 4, 6};

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [ROWS-1:0][WIDTH-1:0] heap_t;

  // One level of 3:2 compressors over the first count rows. The rows left
  // over move up behind the results. With support set, the sum is an OR, so
  // that the same walk gives the bits that can be nonzero.
  function automatic heap_t compress(heap_t rows, int count, bit support);
    heap_t next;
    int    groups;
    next   = '0;
    groups = count / 3;
    for (int i = 0; i < groups; i++) begin
      row_t a;
      row_t b;
      row_t c;
      a = rows[3*i];
      b = rows[3*i+1];
      c = rows[3*i+2];
      next[2*i]   = support ? (a | b | c) : (a ^ b ^ c);
      next[2*i+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end
    for (int i = 3 * groups; i < count; i++)
      next[i-groups] = rows[i];
    return next;
  endfunction

  // Bits of the heap that can be nonzero
  function automatic heap_t heap_support();
    heap_t rows;
    rows = '0;
    for (int j = 0; j < DIGITS; j++) begin
      for (int k = 0; k < TAPS; k++) begin
        rows[2+TAPS*j+k] = ((row_t'(1) << (TAP_WIDTH[k] + 2)) - 1) << (TAP_SHIFT[k] + 2*j);
        if (j > 0)
          rows[2+TAPS*j+k][TAP_SHIFT[k] + 2*j - 2] = 1'b1;
      end
    end
    for (int k = 0; k < TAPS; k++)
      if (k != 1)
        rows[0][TAP_SHIFT[k] + 2*DIGITS - 2] = 1'b1;
    rows[1][TAP_SHIFT[1] + 2*DIGITS - 2] = 1'b1;
    return rows;
  endfunction

  // Each row holds its top bit inverted, which leaves a constant of minus
  // that bit's weight per row. These constants and the rounding half are
  // added once, in the sum.
  function automatic row_t heap_offset();
    row_t offset;
    offset = row_t'(1) << 14;
    for (int j = 0; j < DIGITS; j++)
      for (int k = 0; k < TAPS; k++)
        offset = offset - (row_t'(1) << (TAP_WIDTH[k] + 1 + TAP_SHIFT[k] + 2*j));
    return offset;
  endfunction

  // Bits in the lowest columns that are one bit high can never carry, so
  // they cannot reach the rounding and are not registered.
  function automatic heap_t carrying(heap_t support);
    heap_t rows;
    rows = support;
    for (int b = 0; b < WIDTH; b++) begin
      int height;
      height = 0;
      for (int r = 0; r < ROWS; r++)
        height += int'(support[r][b]);
      if (height > 1)
        break;
      for (int r = 0; r < ROWS; r++)
        rows[r][b] = 1'b0;
    end
    return rows;
  endfunction

  localparam heap_t SUPPORT_0 = heap_support();
  localparam heap_t SUPPORT_1 = carrying(compress(compress(compress(compress(SUPPORT_0, 42, 1'b1), 28, 1'b1), 19, 1'b1), 13, 1'b1));
  localparam heap_t SUPPORT_2 = carrying(compress(compress(compress(compress(SUPPORT_1, 9, 1'b1), 6, 1'b1), 4, 1'b1), 3, 1'b1));
  localparam row_t  OFFSET    = heap_offset();

  logic [17:0] tap [TAPS];
  heap_t       heap;

  assign tap[0] = item_x;
  assign tap[1] = item_p1;
  assign tap[2] = 18'(item_p2);
  assign tap[3] = 18'(item_p3);
  assign tap[4] = 18'(item_p4);

  for (genvar k = 0; k < TAPS; k++) begin : g_product
    localparam int N = TAP_WIDTH[k];
    localparam int S = TAP_SHIFT[k];

    logic [N-1:0] multiplicand;
    logic [16:0]  digits;

    assign multiplicand = tap[k][N-1:0];
    assign digits       = {item_coef[16*k +: 16], 1'b0};

    for (genvar j = 0; j < DIGITS; j++) begin : g_digit
      logic         one;
      logic         two;
      logic         negative;
      logic [N:0]   magnitude;
      logic [N+1:0] row;

      assign one       = digits[2*j+1] ^ digits[2*j];
      assign two       = (digits[2*j+2] ^ digits[2*j+1]) & ~one;
      assign negative  = digits[2*j+2];
      assign magnitude = ({1'b0, multiplicand} & {(N+1){one}}) | ({multiplicand, 1'b0} & {(N+1){two}});
      assign row       = {~negative, magnitude ^ {(N+1){negative}}};

      // The negation bit of the digit below goes under this row
      if (j == 0) begin : g_first
        assign heap[2+TAPS*j+k] = row_t'(row) << S;
      end else begin : g_next
        assign heap[2+TAPS*j+k] = (row_t'(row) << (S + 2*j)) | (row_t'(digits[2*j]) << (S + 2*j - 2));
      end
    end
  end

  assign heap[0] = (row_t'(item_coef[15]) << 14) | (row_t'(item_coef[47]) << 16) | (row_t'(item_coef[63]) << 18) | (row_t'(item_coef[79]) << 20);
  assign heap[1] = row_t'(item_coef[31]) << 14;

  // --------------------------------------------------------------------------
  // Stage 1: Booth rows and four compressor levels
  // --------------------------------------------------------------------------
  // Only the bits that can be nonzero are registered, here and in stage 2.

  localparam int ROWS_1 = 9;
  localparam int ROWS_2 = 2;

  logic [ROWS_1-1:0][WIDTH-1:0] level_4;
  heap_t                        stage_1;

  assign level_4 = (ROWS_1 * WIDTH)'(compress(compress(compress(compress(heap, 42, 1'b0), 28, 1'b0), 19, 1'b0), 13, 1'b0));

  for (genvar r = ROWS_1; r < ROWS; r++) begin : g_stage_1_unused
    assign stage_1[r] = '0;
  end

  for (genvar r = 0; r < ROWS_1; r++) begin : g_stage_1_row
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (SUPPORT_1[r][b]) begin : g_flop
        logic bit_q;
        always_ff @(posedge clk or negedge rst_n)
          if (!rst_n)
            bit_q <= 1'b0;
          else
            bit_q <= level_4[r][b];
        assign stage_1[r][b] = bit_q;
      end else begin : g_zero
        assign stage_1[r][b] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: four compressor levels down to two rows
  // --------------------------------------------------------------------------

  logic [ROWS_2-1:0][WIDTH-1:0] level_8;
  logic [ROWS_2-1:0][WIDTH-1:0] stage_2;

  assign level_8 = (ROWS_2 * WIDTH)'(compress(compress(compress(compress(stage_1, 9, 1'b0), 6, 1'b0), 4, 1'b0), 3, 1'b0));

  for (genvar r = 0; r < ROWS_2; r++) begin : g_stage_2_row
    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      if (SUPPORT_2[r][b]) begin : g_flop
        logic bit_q;
        always_ff @(posedge clk or negedge rst_n)
          if (!rst_n)
            bit_q <= 1'b0;
          else
            bit_q <= level_8[r][b];
        assign stage_2[r][b] = bit_q;
      end else begin : g_zero
        assign stage_2[r][b] = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: carry out of the rounded-off fraction
  // --------------------------------------------------------------------------

  logic        round_carry;
  logic [21:0] stage_3_sum;
  logic [21:0] stage_3_carry;
  logic        stage_3_round;

  assign round_carry = 16'(stage_2[0][14:0]) + 16'(stage_2[1][14:0]) + 16'(OFFSET[14:0]) > 16'h7fff;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_3_sum   <= '0;
      stage_3_carry <= '0;
      stage_3_round <= 1'b0;
    end else begin
      stage_3_sum   <= stage_2[0][36:15];
      stage_3_carry <= stage_2[1][36:15];
      stage_3_round <= round_carry;
    end

  // --------------------------------------------------------------------------
  // Stage 4: sum, as floor((S + 2^14) / 2^15)
  // --------------------------------------------------------------------------

  logic [21:0] rounded;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rounded <= '0;
    else
      rounded <= stage_3_sum + stage_3_carry + OFFSET[36:15] + 22'(stage_3_round);

  // --------------------------------------------------------------------------
  // Stage 5: saturation to 0 .. 4095 + 63/64
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      smooth_x <= '0;
    else if (rounded[21])
      smooth_x <= '0;
    else if (|rounded[20:18])
      smooth_x <= '1;
    else
      smooth_x <= rounded[17:0];

  // --------------------------------------------------------------------------
  // Item flags along the stages
  // --------------------------------------------------------------------------
  // A line's closing travels the stages beside the items, with or without
  // one, so that every line reaches the store as long after its last
  // decision as an item would.

  localparam int STAGES = 5;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] no_edge;
  logic [STAGES-1:0] eol;
  logic [STAGES-1:0] polarity;
  logic [STAGES-1:0] closed;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid    <= '0;
      no_edge  <= '0;
      eol      <= '0;
      polarity <= '0;
      closed   <= '0;
    end else begin
      valid    <= {valid[STAGES-2:0], item_valid};
      no_edge  <= {no_edge[STAGES-2:0], item_no_edge};
      eol      <= {eol[STAGES-2:0], item_eol};
      polarity <= {polarity[STAGES-2:0], item_polarity};
      closed   <= {closed[STAGES-2:0], line_closed};
    end

  assign smooth_valid    = valid[STAGES-1];
  assign smooth_no_edge  = no_edge[STAGES-1];
  assign smooth_eol      = eol[STAGES-1];
  assign smooth_polarity = polarity[STAGES-1];
  assign smooth_closed   = closed[STAGES-1];

  // Items not yet at the output
  assign filter_count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);

endmodule
