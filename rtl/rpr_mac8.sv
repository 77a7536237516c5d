// Eight-tap multiply-accumulate

module rpr_mac8 #(
  parameter int SAMPLE_BITS   = 10,
  parameter bit SAMPLE_SIGNED = 1'b0,
  parameter int SHIFT         = 2,
  parameter int OUT_BITS      = 16,
  parameter int ADDEND        = 0
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic [2:0]                  load,
  input  logic [7:0][SAMPLE_BITS-1:0] sample,
  input  logic [7:0][7:0]             coef,
  output logic [OUT_BITS-1:0]         result
);

  // The tree works modulo 2^WIDTH, because bits above the result never carry
  // down into it. The result is therefore exact wherever it fits OUT_BITS.
  localparam int WIDTH        = OUT_BITS + SHIFT;
  localparam int OPERAND_BITS = SAMPLE_BITS + 1;
  localparam int PP_BITS      = OPERAND_BITS + 1;
  localparam int TREE_ROWS    = 41;

  // Each partial product has its sign bit inverted and -2^(PP_BITS-1) of its
  // own weight moved into one constant row. 32 rows at weights 4^j sum to
  // 8 * (1 + 4 + 16 + 64) * 2^(PP_BITS-1).
  localparam longint SIGN_CORRECTION = 85 * (longint'(1) << (PP_BITS + 2));
  localparam logic [WIDTH-1:0] CONSTANT_ROW = WIDTH'(longint'(ADDEND) - SIGN_CORRECTION);

  logic [TREE_ROWS-1:0][WIDTH-1:0] tree_rows;

  // build Booth partial products
  for (genvar t = 0; t < 8; t++) begin : g_tap
    logic [PP_BITS:0] operand;

    assign operand = {{2{SAMPLE_SIGNED & sample[t][SAMPLE_BITS-1]}}, sample[t], 1'b0};

    for (genvar j = 0; j < 4; j++) begin : g_digit
      logic             low;
      logic             one;
      logic             two;
      logic             neg;
      logic [WIDTH-1:0] pp_row;

      if (j == 0) begin : g_first
        assign low = 1'b0;
      end else begin : g_next
        assign low = coef[t][2*j-1];
      end

      assign one = coef[t][2*j] ^ low;
      assign two = (coef[t][2*j+1] & ~coef[t][2*j] & ~low) | (~coef[t][2*j+1] & coef[t][2*j] & low);
      assign neg = coef[t][2*j+1];

      // The negate bit of the previous digit fills the free slot two places
      // below this row, so only the top digit needs a row of its own.
      for (genvar b = 0; b < WIDTH; b++) begin : g_bit
        if (b >= 2*j && b < 2*j + PP_BITS - 1) begin : g_body
          assign pp_row[b] = ((one & operand[b-2*j+1]) | (two & operand[b-2*j])) ^ neg;
        end else if (b == 2*j + PP_BITS - 1) begin : g_sign
          assign pp_row[b] = ~(((one & operand[b-2*j+1]) | (two & operand[b-2*j])) ^ neg);
        end else if (j > 0 && b == 2*j - 2) begin : g_negate
          assign pp_row[b] = low;
        end else begin : g_zero
          assign pp_row[b] = 1'b0;
        end
      end

      assign tree_rows[4*t+j] = pp_row;
    end

    assign tree_rows[33+t] = {{(WIDTH-7){1'b0}}, coef[t][7], 6'b0};
  end

  assign tree_rows[32] = CONSTANT_ROW;

  // compress 41 rows to 9
  logic [27:0][WIDTH-1:0] level1_rows;
  logic [18:0][WIDTH-1:0] level2_rows;
  logic [12:0][WIDTH-1:0] level3_rows;
  logic [8:0][WIDTH-1:0]  level4_rows;

  rpr_mac8_level #(.ROWS_IN(41), .WIDTH(WIDTH)) u_level1 (.rows_in(tree_rows),   .rows_out(level1_rows));
  rpr_mac8_level #(.ROWS_IN(28), .WIDTH(WIDTH)) u_level2 (.rows_in(level1_rows), .rows_out(level2_rows));
  rpr_mac8_level #(.ROWS_IN(19), .WIDTH(WIDTH)) u_level3 (.rows_in(level2_rows), .rows_out(level3_rows));
  rpr_mac8_level #(.ROWS_IN(13), .WIDTH(WIDTH)) u_level4 (.rows_in(level3_rows), .rows_out(level4_rows));

  // stage 1 registers
  logic                  stage1_clk;
  logic [8:0][WIDTH-1:0] stage1_rows;

  rpr_clock_gate u_stage1_gate (
    .clk    (clk),
    .enable (load[0]),
    .test_en(scan_en),
    .gclk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_rows <= level4_rows;
  end

  // compress 9 rows to 2
  logic [5:0][WIDTH-1:0] level5_rows;
  logic [3:0][WIDTH-1:0] level6_rows;
  logic [2:0][WIDTH-1:0] level7_rows;
  logic [1:0][WIDTH-1:0] level8_rows;

  rpr_mac8_level #(.ROWS_IN(9), .WIDTH(WIDTH)) u_level5 (.rows_in(stage1_rows), .rows_out(level5_rows));
  rpr_mac8_level #(.ROWS_IN(6), .WIDTH(WIDTH)) u_level6 (.rows_in(level5_rows), .rows_out(level6_rows));
  rpr_mac8_level #(.ROWS_IN(4), .WIDTH(WIDTH)) u_level7 (.rows_in(level6_rows), .rows_out(level7_rows));
  rpr_mac8_level #(.ROWS_IN(3), .WIDTH(WIDTH)) u_level8 (.rows_in(level7_rows), .rows_out(level8_rows));

  // stage 2 registers
  logic             stage2_clk;
  logic [WIDTH-1:0] stage2_sum;
  logic [WIDTH-1:0] stage2_carry;

  rpr_clock_gate u_stage2_gate (
    .clk    (clk),
    .enable (load[1]),
    .test_en(scan_en),
    .gclk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_sum   <= level8_rows[0];
    stage2_carry <= level8_rows[1];
  end

  // add and shift into the result register
  logic stage3_clk;

  rpr_clock_gate u_stage3_gate (
    .clk    (clk),
    .enable (load[2]),
    .test_en(scan_en),
    .gclk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    result <= OUT_BITS'((stage2_sum + stage2_carry) >> SHIFT);
  end

endmodule
