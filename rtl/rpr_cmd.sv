// Command and position unit

module rpr_cmd
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [127:0]       cmd_data,

  input  logic               cfg_accept,
  input  logic [1:0]         cfg_chroma_col,
  input  logic [31:0]        cfg_cur_win,
  input  logic [16*32-1:0]   cfg_ref_win,
  output logic               busy,

  output logic               fp_valid,
  input  logic               fp_ready,
  output footprint_t         fp,

  output logic               st_valid,
  input  logic               st_ready,
  output hstrip_t            st,
  output hlane_t [LANES-1:0] st_lane,

  output logic               vs_valid,
  input  logic               vs_ready,
  output vstrip_t            vs
);

  localparam int LANE_SHIFT = (LANES >= 4) ? 2 : (LANES >= 2) ? 1 : 0;

  typedef struct packed {
    logic [9:0]         fraction;
    logic [2:0]         remainder;
    logic [3:0]         wcol;
    logic [4:0]         count;
    logic signed [15:0] row0;
    logic [6:0]         nrows;
    logic [3:0]         refid;
    logic [1:0]         comp;
    logic [9:0]         frac0;
    logic [4:0]         nout_m1;
    logic [3:0]         tsel_x;
    logic [3:0]         tsel_y;
    logic [11:0]        step_x;
    logic [11:0]        step_y;
    logic               chroma;
  } strip_record_t;

  // pipeline control
  logic c0_valid;
  logic c1_valid;
  logic c2_valid;
  logic c3_valid;
  logic c4_valid;
  logic c5_valid;
  logic gen_valid;
  logic gen_take;
  logic load1;
  logic load2;
  logic load3;
  logic load4;
  logic load5;
  logic gen_load;
  logic c1_open;
  logic c2_open;
  logic c3_open;
  logic c4_open;
  logic c5_open;
  logic accept;
  logic c0_valid_next;

  assign accept   = cmd_valid & cmd_ready;
  assign c5_open  = ~c5_valid | gen_take;
  assign c4_open  = ~c4_valid | c5_open;
  assign c3_open  = ~c3_valid | c4_open;
  assign c2_open  = ~c2_valid | c3_open;
  assign c1_open  = ~c1_valid | c2_open;
  assign load1    = c0_valid & c1_open;
  assign load2    = c1_valid & c2_open;
  assign load3    = c2_valid & c3_open;
  assign load4    = c3_valid & c4_open;
  assign load5    = c4_valid & c5_open;
  assign gen_load = c5_valid & gen_take;

  assign c0_valid_next = accept | (c0_valid & ~load1);

  // C0: command port register
  // The bits above the hpel_if flag are reserved and never read.
  logic [108:0] command;
  logic         c0_clk;

  rpr_clock_gate u_c0_gate (
    .clk    (clk),
    .enable (accept),
    .test_en(scan_en),
    .gclk   (c0_clk)
  );

  // verilator lint_off UNUSEDSIGNAL
  logic [127:109] reserved_bits;
  assign reserved_bits = cmd_data[127:109];
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge c0_clk) begin
    command <= cmd_data[108:0];
  end

  // command fields
  logic [12:0]        pos_x;
  logic [12:0]        pos_y;
  logic [2:0]         log2_w;
  logic [2:0]         log2_h;
  logic signed [17:0] mv_x;
  logic signed [17:0] mv_y;
  logic [15:0]        ratio_x;
  logic [15:0]        ratio_y;
  logic [1:0]         comp;
  logic [3:0]         ref_id;
  logic               flush;
  logic               affine4x4;
  logic               hpel_if;
  logic               chroma;

  assign pos_x     = command[12:0];
  assign pos_y     = command[25:13];
  assign log2_w    = command[28:26];
  assign log2_h    = command[31:29];
  assign mv_x      = command[49:32];
  assign mv_y      = command[67:50];
  assign ratio_x   = command[83:68];
  assign ratio_y   = command[99:84];
  assign comp      = command[101:100];
  assign ref_id    = command[105:102];
  assign flush     = command[106];
  assign affine4x4 = command[107];
  assign hpel_if   = command[108];
  assign chroma    = comp != 2'd0;

  // select the reference window
  logic [31:0] ref_window;
  logic [2:0]  size_log2_x;
  logic [2:0]  size_log2_y;
  logic        affine_block;

  assign ref_window  = cfg_ref_win[32*ref_id +: 32];
  assign size_log2_x = (log2_w > 3'd5) ? 3'd5 : log2_w;
  assign size_log2_y = (log2_h > 3'd5) ? 3'd5 : log2_h;
  assign affine_block = affine4x4 & ~chroma & (log2_w == 3'd2) & (log2_h == 3'd2);

  // C1 to C4: position multiply, one unit for each direction
  // The footprint keeps 16 bits of the row, so the top of the vertical base is
  // never read.
  logic signed [28:0] base_x;
  // verilator lint_off UNUSEDSIGNAL
  logic signed [28:0] base_y;
  // verilator lint_on UNUSEDSIGNAL
  logic [16:0]        span_x;
  logic [16:0]        span_y;
  logic [11:0]        step_x;
  logic [11:0]        step_y;
  logic               unity_x;
  logic               unity_y;
  logic               above_20480_x;
  logic               above_20480_y;
  logic               above_28672_x;
  logic               above_28672_y;

  rpr_cmd_position u_position_x (
    .clk              (clk),
    .scan_en          (scan_en),
    .load1            (load1),
    .load2            (load2),
    .load3            (load3),
    .load4            (load4),
    .pos              (pos_x),
    .mv               (mv_x),
    .ratio            (ratio_x),
    .chroma           (chroma),
    .collocated       (cfg_chroma_col[0]),
    .cur_offset       (cfg_cur_win[15:0]),
    .ref_offset       (ref_window[15:0]),
    .size_log2        (size_log2_x),
    .base             (base_x),
    .span             (span_x),
    .step             (step_x),
    .ratio_unity      (unity_x),
    .ratio_above_20480(above_20480_x),
    .ratio_above_28672(above_28672_x)
  );

  rpr_cmd_position u_position_y (
    .clk              (clk),
    .scan_en          (scan_en),
    .load1            (load1),
    .load2            (load2),
    .load3            (load3),
    .load4            (load4),
    .pos              (pos_y),
    .mv               (mv_y),
    .ratio            (ratio_y),
    .chroma           (chroma),
    .collocated       (cfg_chroma_col[1]),
    .cur_offset       (cfg_cur_win[31:16]),
    .ref_offset       (ref_window[31:16]),
    .size_log2        (size_log2_y),
    .base             (base_y),
    .span             (span_y),
    .step             (step_y),
    .ratio_unity      (unity_y),
    .ratio_above_20480(above_20480_y),
    .ratio_above_28672(above_28672_y)
  );

  // C1 to C4: command fields alongside the multiply
  logic       c1_clk;
  logic       c2_clk;
  logic       c3_clk;
  logic       c4_clk;
  logic [1:0] c1_comp;
  logic [1:0] c2_comp;
  logic [1:0] c3_comp;
  logic [1:0] c4_comp;
  logic [3:0] c1_refid;
  logic [3:0] c2_refid;
  logic [3:0] c3_refid;
  logic [3:0] c4_refid;
  logic       c1_flush;
  logic       c2_flush;
  logic       c3_flush;
  logic       c4_flush;
  logic [2:0] c1_log2_w;
  logic [2:0] c2_log2_w;
  logic [2:0] c3_log2_w;
  logic [2:0] c4_log2_w;
  logic [2:0] c1_log2_h;
  logic [2:0] c2_log2_h;
  logic [2:0] c3_log2_h;
  logic [2:0] c4_log2_h;
  logic       c1_affine_block;
  logic       c1_hpel_if;
  logic       c2_affine_block;
  logic       c2_hpel_if;
  logic       c3_affine_block;
  logic       c3_hpel_if;
  logic       c4_affine_block;
  logic       c4_hpel_if;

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

  always_ff @(posedge c1_clk) begin
    c1_comp       <= comp;
    c1_refid      <= ref_id;
    c1_flush      <= flush;
    c1_log2_w     <= log2_w;
    c1_log2_h     <= log2_h;
    c1_affine_block <= affine_block;
    c1_hpel_if      <= hpel_if;
  end

  always_ff @(posedge c2_clk) begin
    c2_comp       <= c1_comp;
    c2_refid      <= c1_refid;
    c2_flush      <= c1_flush;
    c2_log2_w     <= c1_log2_w;
    c2_log2_h     <= c1_log2_h;
    c2_affine_block <= c1_affine_block;
    c2_hpel_if      <= c1_hpel_if;
  end

  always_ff @(posedge c3_clk) begin
    c3_comp       <= c2_comp;
    c3_refid      <= c2_refid;
    c3_flush      <= c2_flush;
    c3_log2_w     <= c2_log2_w;
    c3_log2_h     <= c2_log2_h;
    c3_affine_block <= c2_affine_block;
    c3_hpel_if      <= c2_hpel_if;
  end

  always_ff @(posedge c4_clk) begin
    c4_comp       <= c3_comp;
    c4_refid      <= c3_refid;
    c4_flush      <= c3_flush;
    c4_log2_w     <= c3_log2_w;
    c4_log2_h     <= c3_log2_h;
    c4_affine_block <= c3_affine_block;
    c4_hpel_if      <= c3_hpel_if;
  end

  // C5: start the division of the first tap column by 24
  // The base less the leading taps is 24576*q + 8192*r + low, with low the
  // bottom 13 bits. Here r is the residue of base >> 13 modulo 3, and the
  // product of the low 12 bits of base >> 13 with 2731 (the inverse of 3
  // modulo 4096) is reduced to two rows. Only q modulo 4096 is kept, which is
  // the width of beat0.
  function automatic logic [1:0] add_mod3(logic [1:0] a, logic [1:0] b);
    logic [2:0] total;
    total = {1'b0, a} + {1'b0, b};
    return (total >= 3'd3) ? 2'(total - 3'd3) : total[1:0];
  endfunction

  function automatic logic [11:0] majority12(logic [11:0] a, logic [11:0] b, logic [11:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic signed [15:0] column_units;
  logic [1:0]         pair_residue [8];
  logic [1:0]         column_residue;
  logic [11:0]        inverse_row [7];
  logic [11:0]        inverse_level1 [5];
  logic [11:0]        inverse_level2 [4];
  logic [11:0]        inverse_level3 [3];
  logic [11:0]        inverse_sum;
  logic [11:0]        inverse_carry;

  assign column_units = base_x[28:13];

  // Bit i of a two's complement number weighs 1 modulo 3 for even i and 2 for
  // odd i, and the sign bit weighs -2^15, which is 1 modulo 3.
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      pair_residue[k] = (column_units[2*k +: 2] == 2'd3) ? 2'd0 : column_units[2*k +: 2];
    end
    pair_residue[7] = {1'b0, column_units[15]} + {1'b0, column_units[14]};
    column_residue  = add_mod3(add_mod3(add_mod3(pair_residue[0], pair_residue[1]),
                                        add_mod3(pair_residue[2], pair_residue[3])),
                               add_mod3(add_mod3(pair_residue[4], pair_residue[5]),
                                        add_mod3(pair_residue[6], pair_residue[7])));
  end

  always_comb begin
    inverse_row[0] = column_units[11:0];
    inverse_row[1] = column_units[11:0] << 1;
    inverse_row[2] = column_units[11:0] << 3;
    inverse_row[3] = column_units[11:0] << 5;
    inverse_row[4] = column_units[11:0] << 7;
    inverse_row[5] = column_units[11:0] << 9;
    inverse_row[6] = column_units[11:0] << 11;

    inverse_level1[0] = inverse_row[0] ^ inverse_row[1] ^ inverse_row[2];
    inverse_level1[1] = majority12(inverse_row[0], inverse_row[1], inverse_row[2]);
    inverse_level1[2] = inverse_row[3] ^ inverse_row[4] ^ inverse_row[5];
    inverse_level1[3] = majority12(inverse_row[3], inverse_row[4], inverse_row[5]);
    inverse_level1[4] = inverse_row[6];

    inverse_level2[0] = inverse_level1[0] ^ inverse_level1[1] ^ inverse_level1[2];
    inverse_level2[1] = majority12(inverse_level1[0], inverse_level1[1], inverse_level1[2]);
    inverse_level2[2] = inverse_level1[3];
    inverse_level2[3] = inverse_level1[4];

    inverse_level3[0] = inverse_level2[0] ^ inverse_level2[1] ^ inverse_level2[2];
    inverse_level3[1] = majority12(inverse_level2[0], inverse_level2[1], inverse_level2[2]);
    inverse_level3[2] = inverse_level2[3];

    inverse_sum   = inverse_level3[0] ^ inverse_level3[1] ^ inverse_level3[2];
    inverse_carry = majority12(inverse_level3[0], inverse_level3[1], inverse_level3[2]);
  end

  // C5: filter tables and spans with their tail taps
  function automatic logic [3:0] table_select(logic is_chroma, logic affine, logic hpel,
                                              logic unity, logic above_20480,
                                              logic above_28672);
    if (is_chroma) begin
      return above_28672 ? TSEL_CHROMA_R20 : above_20480 ? TSEL_CHROMA_R15 : TSEL_CHROMA;
    end
    if (above_28672) begin
      return affine ? TSEL_LUMA_AFF_R20 : TSEL_LUMA_R20;
    end
    if (above_20480) begin
      return affine ? TSEL_LUMA_AFF_R15 : TSEL_LUMA_R15;
    end
    if (affine) begin
      return TSEL_LUMA_AFF;
    end
    return (hpel && unity) ? TSEL_LUMA_HPEL : TSEL_LUMA;
  endfunction

  logic [3:0] tsel_x;
  logic [3:0] tsel_y;

  assign tsel_x = table_select(c4_comp != 2'd0, c4_affine_block, c4_hpel_if, unity_x,
                               above_20480_x, above_28672_x);
  assign tsel_y = table_select(c4_comp != 2'd0, c4_affine_block, c4_hpel_if, unity_y,
                               above_20480_y, above_28672_y);

  logic        c5_clk;
  logic [11:0] c5_inverse_sum;
  logic [11:0] c5_inverse_carry;
  logic [1:0]  c5_residue;
  logic [12:0] c5_low;
  logic [25:0] c5_ypos;
  logic [16:0] c5_xspan;
  logic [16:0] c5_yspan;
  logic [11:0] c5_step_x;
  logic [11:0] c5_step_y;
  logic [3:0]  c5_tsel_x;
  logic [3:0]  c5_tsel_y;
  logic [1:0]  c5_comp;
  logic [3:0]  c5_refid;
  logic        c5_flush;
  logic [2:0]  c5_log2_w;
  logic [2:0]  c5_log2_h;

  rpr_clock_gate u_c5_gate (
    .clk    (clk),
    .enable (load5),
    .test_en(scan_en),
    .gclk   (c5_clk)
  );

  // The horizontal span reaches the last tap, taps - 1 columns past the last
  // leading tap. The vertical span counts the taps, which gives nrows.
  // Both stay below 2^17 because (32 - 1)*2048 + 8*1024 + 1023 < 2^17.
  always_ff @(posedge c5_clk) begin
    c5_inverse_sum   <= inverse_sum;
    c5_inverse_carry <= inverse_carry;
    c5_residue       <= column_residue;
    c5_low           <= base_x[12:0];
    c5_ypos          <= base_y[25:0];
    c5_xspan         <= span_x + ((c4_comp != 2'd0) ? 17'd3072 : 17'd7168);
    c5_yspan         <= span_y + ((c4_comp != 2'd0) ? 17'd4096 : 17'd8192);
    c5_step_x        <= step_x;
    c5_step_y        <= step_y;
    c5_tsel_x        <= tsel_x;
    c5_tsel_y        <= tsel_y;
    c5_comp          <= c4_comp;
    c5_refid         <= c4_refid;
    c5_flush         <= c4_flush;
    c5_log2_w        <= c4_log2_w;
    c5_log2_h        <= c4_log2_h;
  end

  // sub-block generator state
  logic [11:0] gen_quotient;
  logic [1:0]  gen_residue;
  logic [12:0] gen_low;
  logic [11:0] gen_quotient0;
  logic [1:0]  gen_residue0;
  logic [12:0] gen_low0;
  logic [25:0] gen_ypos;
  logic [1:0]  gen_column;
  logic [1:0]  gen_row;
  logic [1:0]  gen_columns_m1;
  logic [1:0]  gen_rows_m1;
  logic [4:0]  gen_strips_m1;
  logic [4:0]  gen_nout_m1;
  logic [16:0] gen_xspan;
  logic [16:0] gen_yspan;
  logic [11:0] gen_step_x;
  logic [11:0] gen_step_y;
  logic [3:0]  gen_tsel_x;
  logic [3:0]  gen_tsel_y;
  logic [1:0]  gen_comp;
  logic [3:0]  gen_refid;
  logic        gen_flush;

  logic        gen_emit;
  logic        gen_last;
  logic        gen_finish;
  logic        fp_full;
  logic        strip_full;

  assign gen_emit   = gen_valid & ~fp_full & ~strip_full;
  assign gen_last   = (gen_column == gen_columns_m1) & (gen_row == gen_rows_m1);
  assign gen_finish = gen_emit & gen_last;
  assign gen_take   = ~gen_valid | gen_finish;

  // finish the first quotient
  logic [11:0] quotient_first;
  logic [11:0] residue_row;
  logic [11:0] first_sum;
  logic [11:0] first_carry;

  always_comb begin
    case (c5_residue)
      2'd1:    residue_row = 12'd1365;
      2'd2:    residue_row = 12'd2730;
      default: residue_row = 12'd0;
    endcase
  end

  assign first_sum      = c5_inverse_sum ^ c5_inverse_carry ^ residue_row;
  assign first_carry    = majority12(c5_inverse_sum, c5_inverse_carry, residue_row);
  assign quotient_first = first_sum + first_carry;

  // step to the next sub-block column
  // The low part plus 32 steps is below 8192 + 65536, so at most 8 units of
  // 8192 carry into the residue, and at most 3 units of 24576 into the quotient.
  logic [16:0] column_sum;
  logic [3:0]  column_carry;
  logic [3:0]  residue_total;
  logic [1:0]  residue_next;
  logic [1:0]  quotient_increment;
  logic [11:0] quotient_next;

  assign column_sum    = {4'd0, gen_low} + {gen_step_x, 5'd0};
  assign column_carry  = column_sum[16:13];
  assign residue_total = column_carry + {2'd0, gen_residue};

  always_comb begin
    case (residue_total)
      4'd0, 4'd1, 4'd2: quotient_increment = 2'd0;
      4'd3, 4'd4, 4'd5: quotient_increment = 2'd1;
      4'd6, 4'd7, 4'd8: quotient_increment = 2'd2;
      default:          quotient_increment = 2'd3;
    endcase
    case (residue_total)
      4'd0, 4'd3, 4'd6, 4'd9:  residue_next = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10: residue_next = 2'd1;
      default:                 residue_next = 2'd2;
    endcase
  end

  assign quotient_next = gen_quotient + {10'd0, quotient_increment};

  // generator registers
  // The per-command fields load once, the column state on every sub-block,
  // and the row state at the end of a row.
  logic gen_next_row;
  logic gen_command_clk;
  logic gen_column_clk;
  logic gen_row_clk;

  assign gen_next_row = gen_column == gen_columns_m1;

  rpr_clock_gate u_gen_command_gate (
    .clk    (clk),
    .enable (gen_load),
    .test_en(scan_en),
    .gclk   (gen_command_clk)
  );

  rpr_clock_gate u_gen_column_gate (
    .clk    (clk),
    .enable (gen_load | gen_emit),
    .test_en(scan_en),
    .gclk   (gen_column_clk)
  );

  rpr_clock_gate u_gen_row_gate (
    .clk    (clk),
    .enable (gen_load | (gen_emit & gen_next_row)),
    .test_en(scan_en),
    .gclk   (gen_row_clk)
  );

  always_ff @(posedge gen_command_clk) begin
    gen_quotient0  <= quotient_first;
    gen_residue0   <= c5_residue;
    gen_low0       <= c5_low;
    gen_columns_m1 <= (c5_log2_w == 3'd7) ? 2'd3 : (c5_log2_w == 3'd6) ? 2'd1 : 2'd0;
    gen_rows_m1    <= (c5_log2_h == 3'd7) ? 2'd3 : (c5_log2_h == 3'd6) ? 2'd1 : 2'd0;
    gen_strips_m1  <= strips_m1(c5_log2_w);
    gen_nout_m1    <= (c5_log2_h >= 3'd5) ? 5'd31 : 5'((6'd1 << c5_log2_h) - 6'd1);
    gen_xspan      <= c5_xspan;
    gen_yspan      <= c5_yspan;
    gen_step_x     <= c5_step_x;
    gen_step_y     <= c5_step_y;
    gen_tsel_x     <= c5_tsel_x;
    gen_tsel_y     <= c5_tsel_y;
    gen_comp       <= c5_comp;
    gen_refid      <= c5_refid;
  end

  always_ff @(posedge gen_column_clk) begin
    if (gen_load) begin
      gen_quotient <= quotient_first;
      gen_residue  <= c5_residue;
      gen_low      <= c5_low;
      gen_column   <= 2'd0;
      gen_flush    <= c5_flush;
    end else if (gen_next_row) begin
      gen_quotient <= gen_quotient0;
      gen_residue  <= gen_residue0;
      gen_low      <= gen_low0;
      gen_column   <= 2'd0;
      gen_flush    <= 1'b0;
    end else begin
      gen_quotient <= quotient_next;
      gen_residue  <= residue_next;
      gen_low      <= column_sum[12:0];
      gen_column   <= gen_column + 2'd1;
      gen_flush    <= 1'b0;
    end
  end

  always_ff @(posedge gen_row_clk) begin
    if (gen_load) begin
      gen_ypos <= c5_ypos;
      gen_row  <= 2'd0;
    end else begin
      gen_ypos <= gen_ypos + {9'd0, gen_step_y, 5'd0};
      gen_row  <= gen_row + 2'd1;
    end
  end

  // Strips of a sub-block are LANES columns wide. A sub-block narrower than
  // LANES (chroma 2 x N with 4 lanes) still takes one strip.
  function automatic logic [4:0] strips_m1(logic [2:0] width_log2);
    logic [2:0] size;
    size = (width_log2 > 3'd5) ? 3'd5 : width_log2;
    if (size <= 3'(LANE_SHIFT)) begin
      return 5'd0;
    end
    return 5'((6'd1 << (size - 3'(LANE_SHIFT))) - 6'd1);
  endfunction

  // form the sub-block record
  footprint_t    fp_push;
  strip_record_t strip_push;
  logic [3:0]    xend_high;
  logic [6:0]    row_count;
  logic [3:0]    xend_units;
  logic [4:0]    column_offset;
  logic [1:0]    beats_m1;
  logic [1:0]    word_in_beat;
  logic [2:0]    word_remainder;

  assign xend_high     = 4'(({4'd0, gen_low} + gen_xspan) >> 13);
  assign row_count     = 7'(({7'd0, gen_ypos[9:0]} + gen_yspan) >> 10);
  assign xend_units    = xend_high + {2'd0, gen_residue};
  assign column_offset = {gen_residue, gen_low[12:10]};

  always_comb begin
    case (xend_units)
      4'd0, 4'd1, 4'd2: beats_m1 = 2'd0;
      4'd3, 4'd4, 4'd5: beats_m1 = 2'd1;
      4'd6, 4'd7, 4'd8: beats_m1 = 2'd2;
      default:          beats_m1 = 2'd3;
    endcase
    if (column_offset >= 5'd18) begin
      word_in_beat   = 2'd3;
      word_remainder = 3'(column_offset - 5'd18);
    end else if (column_offset >= 5'd12) begin
      word_in_beat   = 2'd2;
      word_remainder = 3'(column_offset - 5'd12);
    end else if (column_offset >= 5'd6) begin
      word_in_beat   = 2'd1;
      word_remainder = 3'(column_offset - 5'd6);
    end else begin
      word_in_beat   = 2'd0;
      word_remainder = column_offset[2:0];
    end
  end

  always_comb begin
    fp_push.flush     = gen_flush;
    fp_push.refid     = gen_refid;
    fp_push.comp      = gen_comp;
    fp_push.row0      = gen_ypos[25:10];
    fp_push.nrows     = row_count;
    fp_push.beat0     = gen_quotient;
    fp_push.nbeats_m1 = beats_m1;

    strip_push.fraction  = gen_low[9:0];
    strip_push.remainder = word_remainder;
    strip_push.wcol      = {gen_quotient[1:0], word_in_beat};
    strip_push.count     = gen_strips_m1;
    strip_push.row0      = gen_ypos[25:10];
    strip_push.nrows     = row_count;
    strip_push.refid     = gen_refid;
    strip_push.comp      = gen_comp;
    strip_push.frac0     = gen_ypos[9:0];
    strip_push.nout_m1   = gen_nout_m1;
    strip_push.tsel_x    = gen_tsel_x;
    strip_push.tsel_y    = gen_tsel_y;
    strip_push.step_x    = gen_step_x;
    strip_push.step_y    = gen_step_y;
    strip_push.chroma    = gen_comp != 2'd0;
  end

  // footprint queue
  // Entry 0 drives the port. A record is pushed only while entry 1 is free.
  footprint_t fp_entry1;
  logic       fp_valid1;
  logic       fp_pop;
  logic       fp_to_entry0;
  logic       fp_to_entry1;
  logic       fp_shift;
  logic       fp0_clk;
  logic       fp1_clk;

  assign fp_full      = fp_valid1;
  assign fp_pop       = fp_valid & fp_ready;
  assign fp_to_entry0 = gen_emit & (~fp_valid | fp_pop);
  assign fp_to_entry1 = gen_emit & fp_valid & ~fp_pop;
  assign fp_shift     = fp_pop & fp_valid1;

  rpr_clock_gate u_fp0_gate (
    .clk    (clk),
    .enable (fp_to_entry0 | fp_shift),
    .test_en(scan_en),
    .gclk   (fp0_clk)
  );

  rpr_clock_gate u_fp1_gate (
    .clk    (clk),
    .enable (fp_to_entry1),
    .test_en(scan_en),
    .gclk   (fp1_clk)
  );

  always_ff @(posedge fp0_clk) begin
    fp <= fp_shift ? fp_entry1 : fp_push;
  end

  always_ff @(posedge fp1_clk) begin
    fp_entry1 <= fp_push;
  end

  // strip queue
  // Entry 0 is the sub-block being cut into strips and advances in place.
  strip_record_t strip_entry0;
  strip_record_t strip_entry1;
  strip_record_t strip_stepped;
  logic          strip_valid0;
  logic          strip_valid1;
  logic          strip_load;
  logic          strip_pop;
  logic          strip_to_entry0;
  logic          strip_to_entry1;
  logic          strip_shift;
  logic          strip_advance;
  logic          output_free;
  logic          strip0_clk;
  logic          strip1_clk;

  assign strip_full      = strip_valid1;
  assign output_free     = (~st_valid | st_ready) & (~vs_valid | vs_ready);
  assign strip_load      = strip_valid0 & output_free;
  assign strip_pop       = strip_load & (strip_entry0.count == 5'd0);
  assign strip_advance   = strip_load & ~strip_pop;
  assign strip_to_entry0 = gen_emit & (~strip_valid0 | strip_pop);
  assign strip_to_entry1 = gen_emit & strip_valid0 & ~strip_pop;
  assign strip_shift     = strip_pop & strip_valid1;

  // step to the next strip
  // LANES steps add at most 8 columns, so the word remainder reaches 13 at most.
  logic [13:0] strip_sum;
  logic [3:0]  strip_total;

  assign strip_sum   = {4'd0, strip_entry0.fraction} + ({2'd0, strip_entry0.step_x} << LANE_SHIFT);
  assign strip_total = strip_sum[13:10] + {1'b0, strip_entry0.remainder};

  always_comb begin
    strip_stepped          = strip_entry0;
    strip_stepped.fraction = strip_sum[9:0];
    strip_stepped.count    = strip_entry0.count - 5'd1;
    if (strip_total >= 4'd12) begin
      strip_stepped.remainder = 3'(strip_total - 4'd12);
      strip_stepped.wcol      = strip_entry0.wcol + 4'd2;
    end else if (strip_total >= 4'd6) begin
      strip_stepped.remainder = 3'(strip_total - 4'd6);
      strip_stepped.wcol      = strip_entry0.wcol + 4'd1;
    end else begin
      strip_stepped.remainder = strip_total[2:0];
    end
  end

  rpr_clock_gate u_strip0_gate (
    .clk    (clk),
    .enable (strip_to_entry0 | strip_shift | strip_advance),
    .test_en(scan_en),
    .gclk   (strip0_clk)
  );

  rpr_clock_gate u_strip1_gate (
    .clk    (clk),
    .enable (strip_to_entry1),
    .test_en(scan_en),
    .gclk   (strip1_clk)
  );

  always_ff @(posedge strip0_clk) begin
    if (strip_shift) begin
      strip_entry0 <= strip_entry1;
    end else if (strip_to_entry0) begin
      strip_entry0 <= strip_push;
    end else begin
      strip_entry0 <= strip_stepped;
    end
  end

  always_ff @(posedge strip1_clk) begin
    strip_entry1 <= strip_push;
  end

  // strip port registers
  // Lane l reads from column (F + l*step) >> 10 past lane 0, with F the
  // fraction of lane 0. Four lanes at ratio 2 reach 6 columns past it.
  hlane_t [LANES-1:0] lane_next;
  logic               out_clk;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] lane_units;
      lane_units = 8'(({3'd0, strip_entry0.fraction} + 13'(l) * {1'b0, strip_entry0.step_x}) >> 5);
      lane_next[l].tsel   = strip_entry0.tsel_x;
      lane_next[l].offset = {2'd0, lane_units[7:5]} + {2'd0, strip_entry0.remainder};
      lane_next[l].phase  = strip_entry0.chroma ? lane_units[4:0] : {1'b0, lane_units[4:1]};
    end
  end

  rpr_clock_gate u_out_gate (
    .clk    (clk),
    .enable (strip_load),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    st.last     <= strip_entry0.count == 5'd0;
    st.refid    <= strip_entry0.refid;
    st.comp     <= strip_entry0.comp;
    st.row0     <= strip_entry0.row0;
    st.nrows    <= strip_entry0.nrows;
    st.wcol     <= strip_entry0.wcol;
    st_lane     <= lane_next;
    vs.tsel     <= strip_entry0.tsel_y;
    vs.chroma   <= strip_entry0.chroma;
    vs.frac0    <= strip_entry0.frac0;
    vs.step     <= strip_entry0.step_y;
    vs.nout_m1  <= strip_entry0.nout_m1;
  end

  // control registers
  logic control_clk;

  assign busy = c0_valid | c1_valid | c2_valid | c3_valid | c4_valid | c5_valid | gen_valid
              | fp_valid | strip_valid0 | st_valid | vs_valid;

  rpr_clock_gate u_control_gate (
    .clk    (clk),
    .enable (reset | cfg_accept | cmd_ready | busy),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      cmd_ready    <= 1'b0;
      c0_valid     <= 1'b0;
      c1_valid     <= 1'b0;
      c2_valid     <= 1'b0;
      c3_valid     <= 1'b0;
      c4_valid     <= 1'b0;
      c5_valid     <= 1'b0;
      gen_valid    <= 1'b0;
      fp_valid     <= 1'b0;
      fp_valid1    <= 1'b0;
      strip_valid0 <= 1'b0;
      strip_valid1 <= 1'b0;
      st_valid     <= 1'b0;
      vs_valid     <= 1'b0;
    end else begin
      cmd_ready    <= cfg_accept & ~c0_valid_next;
      c0_valid     <= c0_valid_next;
      c1_valid     <= load1 | (c1_valid & ~load2);
      c2_valid     <= load2 | (c2_valid & ~load3);
      c3_valid     <= load3 | (c3_valid & ~load4);
      c4_valid     <= load4 | (c4_valid & ~load5);
      c5_valid     <= load5 | (c5_valid & ~gen_load);
      gen_valid    <= gen_load | (gen_valid & ~gen_finish);
      fp_valid     <= gen_emit | fp_valid1 | (fp_valid & ~fp_pop);
      fp_valid1    <= (fp_valid1 & ~fp_pop) | fp_to_entry1;
      strip_valid0 <= gen_emit | strip_valid1 | (strip_valid0 & ~strip_pop);
      strip_valid1 <= (strip_valid1 & ~strip_pop) | strip_to_entry1;
      st_valid     <= strip_load | (st_valid & ~st_ready);
      vs_valid     <= strip_load | (vs_valid & ~vs_ready);
    end
  end

endmodule
