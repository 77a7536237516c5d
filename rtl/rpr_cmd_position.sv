// Block position of one direction

module rpr_cmd_position (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load1,
  input  logic               load2,
  input  logic               load3,
  input  logic               load4,

  input  logic [12:0]        pos,
  input  logic signed [17:0] mv,
  input  logic [15:0]        ratio,
  input  logic               chroma,
  input  logic               collocated,
  input  logic signed [15:0] cur_offset,
  input  logic signed [15:0] ref_offset,
  input  logic [2:0]         size_log2,

  output logic signed [28:0] base,
  output logic [16:0]        span,
  output logic [11:0]        step,
  output logic               ratio_unity,
  output logic               ratio_above_20480,
  output logic               ratio_above_28672
);

  // stage clock gates
  logic c1_clk;
  logic c2_clk;
  logic c3_clk;
  logic c4_clk;

  rpr_clock_gate u_c1_gate (
    .clk    (clk),
    .enable (load1),
    .test_en(scan_en),
    .gclk   (c1_clk)
  );

  rpr_clock_gate u_c2_gate (
    .clk    (clk),
    .enable (load2),
    .test_en(scan_en),
    .gclk   (c2_clk)
  );

  rpr_clock_gate u_c3_gate (
    .clk    (clk),
    .enable (load3),
    .test_en(scan_en),
    .gclk   (c3_clk)
  );

  rpr_clock_gate u_c4_gate (
    .clk    (clk),
    .enable (load4),
    .test_en(scan_en),
    .gclk   (c4_clk)
  );

  // C1: multiplicand, Booth digits, step and ratio class
  // The operand lies in -1179616 to 1441767, so 22 bits hold it. For chroma with
  // a collocated flag of 0 it carries an extra 8, because
  // a*ratio + 8*(ratio - 16384) = (a + 8)*ratio - 131072 and the constant
  // then joins the partial products.
  logic signed [21:0] luma_term;
  logic signed [21:0] chroma_term;
  logic signed [21:0] cur_term;
  logic signed [21:0] mv_term;
  logic signed [21:0] c1_operand;
  logic [8:0]         c1_one;
  logic [8:0]         c1_two;
  logic [8:0]         c1_negative;
  logic [11:0]        c1_step;
  logic               c1_chroma;
  logic               c1_offset_add;
  logic signed [15:0] c1_ref_offset;
  logic [2:0]         c1_size_log2;
  logic               c1_unity;
  logic               c1_above_20480;
  logic               c1_above_28672;

  assign luma_term   = {5'd0, pos, 4'd0};
  assign chroma_term = {4'd0, pos, 1'b0, ~collocated, 3'd0};
  assign cur_term = {cur_offset[15], cur_offset, 5'd0};
  assign mv_term  = {{4{mv[17]}}, mv};

  // recode the ratio in radix 4
  logic [18:0] booth_bits;
  logic [8:0]  digit_one;
  logic [8:0]  digit_two;
  logic [8:0]  digit_negative;

  assign booth_bits = {2'b00, ratio, 1'b0};

  always_comb begin
    for (int j = 0; j < 9; j++) begin
      logic [2:0] triplet;
      triplet           = booth_bits[2*j +: 3];
      digit_one[j]      = triplet[1] ^ triplet[0];
      digit_two[j]      = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      digit_negative[j] = triplet[2] & ~(triplet[1] & triplet[0]);
    end
  end

  // Both sums are formed and the component picks one afterwards, because the
  // component decode drives 22 bits and would otherwise lead the carry chain.
  logic signed [21:0] luma_operand;
  logic signed [21:0] chroma_operand;

  assign luma_operand   = luma_term - cur_term + mv_term;
  assign chroma_operand = chroma_term - cur_term + mv_term;

  // Ratios from 65528 up would wrap the step, and are outside the legal range.
  always_ff @(posedge c1_clk) begin
    c1_operand     <= chroma ? chroma_operand : luma_operand;
    c1_one         <= digit_one;
    c1_two         <= digit_two;
    c1_negative    <= digit_negative;
    c1_step        <= ratio[15:4] + {11'd0, ratio[3]};
    c1_chroma      <= chroma;
    c1_offset_add  <= chroma & ~collocated;
    c1_ref_offset  <= ref_offset;
    c1_size_log2   <= size_log2;
    c1_unity       <= ratio == 16'd16384;
    c1_above_20480 <= ratio > 16'd20480;
    c1_above_28672 <= ratio > 16'd28672;
  end

  // C2: radix-4 Booth partial products
  // A ratio of at most 32768 keeps |S| below 2^36, so the product is kept in
  // 37 bits.
  logic [36:0] multiplicand;
  logic [36:0] partial [9];
  logic [36:0] correction;

  assign multiplicand = {{15{c1_operand[21]}}, c1_operand};

  always_comb begin
    correction = {{20{c1_offset_add}}, 17'd0};
    for (int j = 0; j < 9; j++) begin
      logic [36:0] magnitude;
      if (c1_one[j]) begin
        magnitude = multiplicand;
      end else if (c1_two[j]) begin
        magnitude = multiplicand << 1;
      end else begin
        magnitude = '0;
      end
      if (c1_negative[j]) begin
        magnitude = ~magnitude;
      end
      partial[j]      = magnitude << (2 * j);
      correction[2*j] = c1_negative[j];
    end
  end

  // reduce ten rows to two
  function automatic logic [36:0] majority(logic [36:0] a, logic [36:0] b, logic [36:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [36:0] level1 [7];
  logic [36:0] level2 [5];
  logic [36:0] level3 [4];
  logic [36:0] level4 [3];
  logic [36:0] reduced_sum;
  logic [36:0] reduced_carry;

  always_comb begin
    level1[0] = partial[0] ^ partial[1] ^ partial[2];
    level1[1] = majority(partial[0], partial[1], partial[2]);
    level1[2] = partial[3] ^ partial[4] ^ partial[5];
    level1[3] = majority(partial[3], partial[4], partial[5]);
    level1[4] = partial[6] ^ partial[7] ^ partial[8];
    level1[5] = majority(partial[6], partial[7], partial[8]);
    level1[6] = correction;

    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = majority(level1[0], level1[1], level1[2]);
    level2[2] = level1[3] ^ level1[4] ^ level1[5];
    level2[3] = majority(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    reduced_sum   = level4[0] ^ level4[1] ^ level4[2];
    reduced_carry = majority(level4[0], level4[1], level4[2]);
  end

  // C2: reference offset term and sub-block span
  // The reference term is (2*ref << 10) + 32 for luma and (ref << 10) + 16 for
  // chroma, less the (taps/2 - 1) leading columns of the filter. Its upper part
  // is ref - 2 or ref - 1, which needs 17 bits.
  logic [36:0]        c2_sum;
  logic [36:0]        c2_carry;
  logic signed [16:0] c2_ref_upper;
  logic [16:0]        c2_span;
  logic [11:0]        c2_step;
  logic               c2_chroma;
  logic               c2_unity;
  logic               c2_above_20480;
  logic               c2_above_28672;
  logic [16:0]        step_scaled;
  logic signed [16:0] ref_extended;

  assign step_scaled  = {5'd0, c1_step} << c1_size_log2;
  assign ref_extended = {c1_ref_offset[15], c1_ref_offset};

  always_ff @(posedge c2_clk) begin
    c2_sum         <= reduced_sum;
    c2_carry       <= reduced_carry;
    c2_ref_upper   <= ref_extended - (c1_chroma ? 17'sd1 : 17'sd2);
    c2_span        <= step_scaled - {5'd0, c1_step};
    c2_step        <= c1_step;
    c2_chroma      <= c1_chroma;
    c2_unity       <= c1_unity;
    c2_above_20480 <= c1_above_20480;
    c2_above_28672 <= c1_above_28672;
  end

  // C3: product
  logic signed [36:0] c3_product;
  logic signed [28:0] c3_ref_term;
  logic [16:0]        c3_span;
  logic [11:0]        c3_step;
  logic               c3_chroma;
  logic               c3_unity;
  logic               c3_above_20480;
  logic               c3_above_28672;
  logic signed [28:0] ref_term;

  assign ref_term = c2_chroma ? {{2{c2_ref_upper[16]}}, c2_ref_upper, 10'd16}
                              : {c2_ref_upper[16], c2_ref_upper, 11'd1056};

  always_ff @(posedge c3_clk) begin
    c3_product     <= c2_sum + c2_carry;
    c3_ref_term    <= ref_term;
    c3_span        <= c2_span;
    c3_step        <= c2_step;
    c3_chroma      <= c2_chroma;
    c3_unity       <= c2_unity;
    c3_above_20480 <= c2_above_20480;
    c3_above_28672 <= c2_above_28672;
  end

  // C4: rounded base plus reference term
  // Sign(S)*((Abs(S) + 2^(k-1)) >> k) equals (S >> k) + S[k-1], except that a
  // negative S whose low k bits are exactly 2^(k-1) must not round up.
  logic signed [28:0] shifted;
  logic               half_bit;
  logic               below_half_zero;
  logic               round_up;

  assign shifted         = c3_chroma ? {c3_product[36], c3_product[36:9]} : c3_product[36:8];
  assign half_bit        = c3_chroma ? c3_product[8] : c3_product[7];
  assign below_half_zero = c3_chroma ? (c3_product[7:0] == 8'd0) : (c3_product[6:0] == 7'd0);
  assign round_up        = half_bit & ~(c3_product[36] & below_half_zero);

  always_ff @(posedge c4_clk) begin
    base              <= shifted + c3_ref_term + {28'd0, round_up};
    span              <= c3_span;
    step              <= c3_step;
    ratio_unity       <= c3_unity;
    ratio_above_20480 <= c3_above_20480;
    ratio_above_28672 <= c3_above_28672;
  end

endmodule
