// Window footprint lookup and reservation

module rpr_window_lookup
  import rpr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        fp_valid,
  output logic        fp_ready,
  input  footprint_t  fp,

  input  logic        finish,
  output logic        head_valid,
  output logic        head_done,
  output logic        head_ready,
  output logic        head_lookup,
  output logic [6:0]  rows_done,
  output logic [11:0] requested,
  input  logic [11:0] written,

  input  logic        request_room,
  output logic        request_push,
  output logic [35:0] request_data,

  output logic        busy
);

  localparam int RESERVE = 4;

  typedef struct packed {
    logic [3:0]         refid;
    logic [1:0]         comp;
    logic [8:0]         yhi;
    logic signed [11:0] b0;
    logic [3:0]         present;
    logic [1:0]         seq;
  } tag_t;

  // footprint queue
  logic       queue_valid;
  logic       queue_full;
  logic       queue_empty;
  footprint_t queue_head;
  logic       start;

  rpr_window_fifo #(
    .WIDTH($bits(footprint_t)),
    .DEPTH(2)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (fp_valid),
    .push_data (fp),
    .pop       (start),
    .head_valid(queue_valid),
    .head_data (queue_head),
    .full      (queue_full),
    .empty     (queue_empty)
  );

  assign fp_ready = ~queue_full;

  // reservation table pointers
  logic [2:0] head_ptr;
  logic [2:0] tail_ptr;
  logic       table_empty;
  logic       table_room;

  assign table_empty = (head_ptr == tail_ptr);
  assign table_room = ((tail_ptr - head_ptr) != 3'd4);

  // lookup control
  logic               active;
  logic [3:0]         lk_refid;
  logic [1:0]         lk_comp;
  logic [1:0]         lk_nbeats_m1;
  logic signed [11:0] lk_first [4];
  logic signed [11:0] lk_last_m3;
  logic signed [15:0] lk_y;
  logic [6:0]         lk_row;
  logic [6:0]         lk_left;
  logic [1:0]         lk_seq;
  logic               ending;
  logic               hold;
  logic               issue;
  logic               flush_clear;
  logic [1:0]         start_k;
  logic               k3_valid;
  logic               k3_last;

  assign ending = k3_valid & k3_last;
  assign start = queue_valid & (~active | ending) & table_room & (~queue_head.flush | table_empty);
  assign flush_clear = start & queue_head.flush;
  assign issue = active & (lk_left != 7'd0) & ~hold;
  assign start_k = queue_head.comp + {queue_head.refid[0], 1'b0};

  logic control_clk;

  rpr_clock_gate u_control_gate (
    .clk    (clk),
    .enable (start | issue | ending | reset),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      active <= 1'b0;
      lk_left <= '0;
    end else if (start) begin
      active <= 1'b1;
      lk_left <= queue_head.nrows;
    end else begin
      if (ending) begin
        active <= 1'b0;
      end
      if (issue) begin
        lk_left <= lk_left - 7'd1;
      end
    end
  end

  logic footprint_clk;

  rpr_clock_gate u_footprint_gate (
    .clk    (clk),
    .enable (start | issue),
    .test_en(scan_en),
    .gclk   (footprint_clk)
  );

  // latch the footprint at the start, then step one row per issue
  always_ff @(posedge footprint_clk) begin
    if (start) begin
      lk_refid <= queue_head.refid;
      lk_comp <= queue_head.comp;
      lk_nbeats_m1 <= queue_head.nbeats_m1;
      lk_first[0] <= queue_head.beat0;
      lk_first[1] <= queue_head.beat0 + 12'sd1;
      lk_first[2] <= queue_head.beat0 + 12'sd2;
      lk_first[3] <= queue_head.beat0 + 12'sd3;
      lk_last_m3 <= queue_head.beat0 + $signed({10'd0, queue_head.nbeats_m1}) - 12'sd3;
      lk_y <= queue_head.row0;
      lk_row <= {queue_head.row0[6:5] + start_k, queue_head.row0[4:0]};
      lk_seq <= tail_ptr[1:0];
    end else begin
      lk_y <= lk_y + 16'sd1;
      lk_row <= lk_row + 7'd1;
    end
  end

  // tag array
  logic [127:0] tag_valid;
  tag_t         tag_data [128];
  logic         tag_write;
  logic [6:0]   tag_write_row;
  tag_t         tag_write_data;

  logic valid_clk;

  rpr_clock_gate u_valid_gate (
    .clk    (clk),
    .enable (tag_write | flush_clear | reset),
    .test_en(scan_en),
    .gclk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset | flush_clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid[tag_write_row] <= 1'b1;
    end
  end

  for (genvar i = 0; i < 128; i++) begin : g_tag
    logic row_clk;

    rpr_clock_gate u_row_gate (
      .clk    (clk),
      .enable (tag_write & (tag_write_row == 7'(i))),
      .test_en(scan_en),
      .gclk   (row_clk)
    );

    tag_t row_tag;

    always_ff @(posedge row_clk) begin
      row_tag <= tag_write_data;
    end

    assign tag_data[i] = row_tag;
  end

  // K1: registered tag of the row under lookup
  logic               k1_valid;
  logic               k1_hit_valid;
  tag_t               k1_tag;
  logic [6:0]         k1_row;
  logic signed [15:0] k1_y;
  logic               k1_last;

  logic k1_control_clk;
  logic k1_data_clk;

  rpr_clock_gate u_k1_control_gate (
    .clk    (clk),
    .enable ((~hold & (issue | k1_valid)) | reset),
    .test_en(scan_en),
    .gclk   (k1_control_clk)
  );

  always_ff @(posedge k1_control_clk) begin
    if (reset) begin
      k1_valid <= 1'b0;
    end else begin
      k1_valid <= issue;
    end
  end

  rpr_clock_gate u_k1_data_gate (
    .clk    (clk),
    .enable (issue),
    .test_en(scan_en),
    .gclk   (k1_data_clk)
  );

  always_ff @(posedge k1_data_clk) begin
    k1_hit_valid <= tag_valid[lk_row];
    k1_tag <= tag_data[lk_row];
    k1_row <= lk_row;
    k1_y <= lk_y;
    k1_last <= (lk_left == 7'd1);
  end

  // K1 compare: match and the distance of both footprint ends from the tag's first beat
  logic               k1_match;
  logic signed [12:0] k1_d0;
  logic signed [12:0] k1_d1;
  logic               k1_in_range;
  logic               k1_left_move;
  logic signed [12:0] k1_delta;
  logic               k1_delta_small;

  assign k1_match = k1_hit_valid & (k1_tag.refid == lk_refid) & (k1_tag.comp == lk_comp) & (k1_tag.yhi == k1_y[15:7]);
  assign k1_d0 = 13'(lk_first[0]) - 13'(k1_tag.b0);
  assign k1_d1 = 13'(lk_last_m3) - 13'(k1_tag.b0);
  assign k1_in_range = k1_match & ~k1_d0[12] & (k1_d1[12] | (k1_d1 == 13'sd0));
  assign k1_left_move = k1_d0[12];
  assign k1_delta = k1_left_move ? k1_d0 : k1_d1;
  assign k1_delta_small = (k1_delta >= -13'sd3) & (k1_delta <= 13'sd3);

  // K2: registered compare results
  logic               k2_valid;
  logic               k2_hit_valid;
  logic signed [11:0] k2_b0;
  logic [3:0]         k2_present;
  logic [1:0]         k2_seq;
  logic [6:0]         k2_row;
  logic signed [15:0] k2_y;
  logic               k2_last;
  logic               k2_match;
  logic               k2_in_range;
  logic               k2_left_move;
  logic               k2_delta_small;
  logic signed [3:0]  k2_delta;

  logic k2_control_clk;
  logic k2_data_clk;

  rpr_clock_gate u_k2_control_gate (
    .clk    (clk),
    .enable ((~hold & (k1_valid | k2_valid)) | reset),
    .test_en(scan_en),
    .gclk   (k2_control_clk)
  );

  always_ff @(posedge k2_control_clk) begin
    if (reset) begin
      k2_valid <= 1'b0;
    end else begin
      k2_valid <= k1_valid;
    end
  end

  rpr_clock_gate u_k2_data_gate (
    .clk    (clk),
    .enable (k1_valid & ~hold),
    .test_en(scan_en),
    .gclk   (k2_data_clk)
  );

  always_ff @(posedge k2_data_clk) begin
    k2_hit_valid <= k1_hit_valid;
    k2_b0 <= k1_tag.b0;
    k2_present <= k1_tag.present;
    k2_seq <= k1_tag.seq;
    k2_row <= k1_row;
    k2_y <= k1_y;
    k2_last <= k1_last;
    k2_match <= k1_match;
    k2_in_range <= k1_in_range;
    k2_left_move <= k1_left_move;
    k2_delta_small <= k1_delta_small;
    k2_delta <= k1_delta[3:0];
  end

  // K2 decide: a row held by a reserved footprint may be neither replaced nor moved
  logic [1:0]         age_tag;
  logic [1:0]         age_self;
  logic               reserved;
  logic signed [11:0] new_b0;
  logic [3:0]         keep;
  logic [3:0]         need_pos;
  logic [3:0]         missing_pos;
  logic [1:0]         run_lo;
  logic [1:0]         run_hi;
  logic [3:0]         run_pos;
  logic [3:0]         new_present;
  logic               any_missing;

  assign age_tag = k2_seq - head_ptr[1:0];
  assign age_self = lk_seq - head_ptr[1:0];
  assign reserved = k2_hit_valid & (age_tag < age_self);
  assign hold = k2_valid & ((~k2_in_range & reserved) | ~request_room);

  always_comb begin
    if (k2_in_range) begin
      new_b0 = k2_b0;
    end else if (k2_match & ~k2_left_move) begin
      new_b0 = lk_last_m3;
    end else begin
      new_b0 = lk_first[0];
    end
  end

  // keep a slot whose beat stays inside the new range
  for (genvar s = 0; s < 4; s++) begin : g_keep
    logic [1:0]        slot_offset;
    logic signed [3:0] shifted;

    assign slot_offset = 2'(s) - k2_b0[1:0];
    assign shifted = $signed({2'b00, slot_offset}) - k2_delta;

    always_comb begin
      if (~k2_hit_valid) begin
        keep[s] = 1'b0;
      end else if (k2_in_range) begin
        keep[s] = k2_present[s];
      end else if (k2_match & k2_delta_small) begin
        keep[s] = k2_present[s] & (shifted >= 4'sd0) & (shifted <= 4'sd3);
      end else begin
        keep[s] = 1'b0;
      end
    end
  end

  // find the missing beats in beat order from the first beat of the footprint
  assign need_pos = 4'b1111 >> (2'd3 - lk_nbeats_m1);

  for (genvar p = 0; p < 4; p++) begin : g_position
    logic [1:0] slot;

    assign slot = lk_first[0][1:0] + 2'(p);
    assign missing_pos[p] = need_pos[p] & ~keep[slot];
  end

  assign any_missing = |missing_pos;

  always_comb begin
    casez (missing_pos)
      4'b???1: run_lo = 2'd0;
      4'b??10: run_lo = 2'd1;
      4'b?100: run_lo = 2'd2;
      default: run_lo = 2'd3;
    endcase
  end

  always_comb begin
    casez (missing_pos)
      4'b1???: run_hi = 2'd3;
      4'b01??: run_hi = 2'd2;
      4'b001?: run_hi = 2'd1;
      default: run_hi = 2'd0;
    endcase
  end

  assign run_pos = {4{any_missing}} & (4'b1111 << run_lo) & (4'b1111 >> (2'd3 - run_hi));

  for (genvar s = 0; s < 4; s++) begin : g_present
    logic [1:0] position;

    assign position = 2'(s) - lk_first[0][1:0];
    assign new_present[s] = keep[s] | run_pos[position];
  end

  // K3: tag write and request
  tag_t               k3_tag;
  logic [6:0]         k3_row;
  logic               k3_request;
  logic [35:0]        k3_request_data;
  logic [2:0]         k3_beats;
  logic [11:0]        requested_next;

  logic k3_control_clk;
  logic k3_data_clk;

  rpr_clock_gate u_k3_control_gate (
    .clk    (clk),
    .enable (k2_valid | k3_valid | reset),
    .test_en(scan_en),
    .gclk   (k3_control_clk)
  );

  always_ff @(posedge k3_control_clk) begin
    if (reset) begin
      k3_valid <= 1'b0;
    end else begin
      k3_valid <= k2_valid & ~hold;
    end
  end

  rpr_clock_gate u_k3_data_gate (
    .clk    (clk),
    .enable (k2_valid & ~hold),
    .test_en(scan_en),
    .gclk   (k3_data_clk)
  );

  always_ff @(posedge k3_data_clk) begin
    k3_tag.refid <= lk_refid;
    k3_tag.comp <= lk_comp;
    k3_tag.yhi <= k2_y[15:7];
    k3_tag.b0 <= new_b0;
    k3_tag.present <= new_present;
    k3_tag.seq <= lk_seq;
    k3_row <= k2_row;
    k3_last <= k2_last;
    k3_request <= any_missing;
    k3_request_data <= {lk_refid, lk_comp, run_hi - run_lo, lk_first[run_lo], k2_y};
    k3_beats <= {1'b0, run_hi - run_lo} + 3'd1;
  end

  assign tag_write = k3_valid;
  assign tag_write_row = k3_row;
  assign tag_write_data = k3_tag;
  assign request_push = k3_valid & k3_request;
  assign request_data = k3_request_data;
  assign requested_next = requested + (request_push ? {9'd0, k3_beats} : 12'd0);

  // beats requested and rows looked up
  logic count_clk;

  rpr_clock_gate u_count_gate (
    .clk    (clk),
    .enable (k3_valid | start | reset),
    .test_en(scan_en),
    .gclk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset) begin
      requested <= '0;
      rows_done <= '0;
    end else begin
      requested <= requested_next;
      if (start) begin
        rows_done <= '0;
      end else begin
        rows_done <= rows_done + 7'd1;
      end
    end
  end

  // reservation table: done flag, watermark and ready flag of each footprint
  logic [RESERVE-1:0] entry_done;
  logic [RESERVE-1:0] entry_ready;
  logic [11:0]        entry_mark [RESERVE];

  logic [11:0]        margin [RESERVE];

  // a footprint is ready once the beats written reach its watermark
  for (genvar j = 0; j < RESERVE; j++) begin : g_margin
    assign margin[j] = written - entry_mark[j];
  end

  logic table_clk;

  rpr_clock_gate u_table_gate (
    .clk    (clk),
    .enable (start | finish | ~table_empty | reset),
    .test_en(scan_en),
    .gclk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (reset) begin
      head_ptr <= '0;
      tail_ptr <= '0;
      entry_done <= '0;
      entry_ready <= '0;
    end else begin
      if (start) begin
        tail_ptr <= tail_ptr + 3'd1;
      end
      if (finish) begin
        head_ptr <= head_ptr + 3'd1;
      end
      for (int j = 0; j < RESERVE; j++) begin
        entry_ready[j] <= entry_done[j] & ~margin[j][11];
        if (start & (tail_ptr[1:0] == 2'(j))) begin
          entry_done[j] <= 1'b0;
          entry_ready[j] <= 1'b0;
        end
        if (ending & (k3_tag.seq == 2'(j))) begin
          entry_done[j] <= 1'b1;
        end
      end
    end
  end

  for (genvar j = 0; j < RESERVE; j++) begin : g_mark
    logic mark_clk;

    rpr_clock_gate u_mark_gate (
      .clk    (clk),
      .enable (ending & (k3_tag.seq == 2'(j))),
      .test_en(scan_en),
      .gclk   (mark_clk)
    );

    logic [11:0] mark;

    always_ff @(posedge mark_clk) begin
      mark <= requested_next;
    end

    assign entry_mark[j] = mark;
  end

  assign head_valid = ~table_empty;
  assign head_done = entry_done[head_ptr[1:0]];
  assign head_ready = entry_ready[head_ptr[1:0]];
  assign head_lookup = active & (lk_seq == head_ptr[1:0]);
  assign busy = ~queue_empty | active | k1_valid | k2_valid | k3_valid | ~table_empty;

endmodule
