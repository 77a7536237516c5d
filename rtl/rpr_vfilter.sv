// Vertical filter and prediction port

module rpr_vfilter
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     vs_valid,
  output logic                     vs_ready,
  input  vstrip_t                  vs,
  input  logic                     row_written,
  output logic [4:0]               release_count,
  output logic [7:0][3:0]          rd_slot,
  input  logic [7:0][LANES*16-1:0] rd_data,
  output logic                     pred_valid,
  input  logic                     pred_ready,
  output logic [63:0]              pred_data,
  output logic                     idle,
  output logic                     ev_pred_stall
);

  localparam int ROW_BITS  = LANES * 16;
  localparam int PACK_ROWS = 4 / LANES;

  // The output queue covers the issue-to-credit loop of eight cycles plus
  // the rows that wait in the packer for the rest of their beat.
  localparam int OUT_DEPTH    = (7 * LANES + 7) / 4;
  localparam int OUT_PTR_BITS = $clog2(OUT_DEPTH);
  localparam int OUT_CNT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int CREDIT_BITS  = $clog2(4 * OUT_DEPTH + 1);

  // strip queue
  vstrip_t    strip_queue [2];
  logic       queue_head;
  logic       queue_tail;
  logic [1:0] queue_count;
  logic       queue_nonempty;
  logic       queue_push;
  logic       queue_pop;
  vstrip_t    next_strip;

  assign vs_ready       = ~queue_count[1];
  assign queue_nonempty = queue_count != 2'd0;
  assign queue_push     = vs_valid & vs_ready;
  assign next_strip     = strip_queue[queue_head];

  for (genvar e = 0; e < 2; e++) begin : g_strip_entry
    logic    entry_clk;
    vstrip_t entry;

    rpr_clock_gate u_gate (
      .clk    (clk),
      .enable (queue_push & (queue_tail == 1'(e))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= vs;
    end

    assign strip_queue[e] = entry;
  end

  logic queue_clk;

  rpr_clock_gate u_queue_gate (
    .clk    (clk),
    .enable (reset | queue_push | queue_pop),
    .test_en(scan_en),
    .gclk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (reset) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_head  <= queue_head ^ queue_pop;
      queue_tail  <= queue_tail ^ queue_push;
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // V-seq: sequencer state
  logic                   active;
  logic [3:0]             strip_tsel;
  logic                   strip_chroma;
  logic [11:0]            strip_step;
  logic [4:0]             frac_high;
  logic [9:0]             frac_after;
  logic [3:0]             release_rows;
  logic                   last_row;
  logic [4:0]             rows_left;
  logic [3:0]             head_slot;
  logic [4:0]             rows_ready;
  logic [CREDIT_BITS-1:0] out_credit;
  logic                   credit_back;

  logic [4:0]             taps;
  logic                   rows_ok;
  logic                   credit_ok;
  logic                   issue;
  logic                   load_strip;
  logic [3:0]             issue_release;
  logic [12:0]            next_sum;
  logic [3:0]             next_release;
  logic [12:0]            strip_sum;
  logic [3:0]             strip_release;

  // decide the issue
  assign taps      = strip_chroma ? 5'd4 : 5'd8;
  assign rows_ok   = (rows_ready >= taps) | (row_written & (rows_ready == taps - 5'd1));
  assign credit_ok = out_credit >= CREDIT_BITS'(LANES);
  assign issue     = active & rows_ok & credit_ok;

  assign load_strip    = queue_nonempty & (~active | (issue & last_row));
  assign queue_pop     = load_strip;
  assign issue_release = issue ? release_rows : 4'd0;

  // look one row ahead, so the release amount is ready when the row issues
  assign next_sum     = 13'(frac_after) + 13'(strip_step);
  assign next_release = (rows_left == 5'd1) ? taps[3:0] : {1'b0, next_sum[12:10]};

  // start the next strip from its descriptor
  assign strip_sum     = 13'(next_strip.frac0) + 13'(next_strip.step);
  assign strip_release = (next_strip.nout_m1 == 5'd0) ? (next_strip.chroma ? 4'd4 : 4'd8) : {1'b0, strip_sum[12:10]};

  logic strip_clk;

  rpr_clock_gate u_strip_gate (
    .clk    (clk),
    .enable (load_strip),
    .test_en(scan_en),
    .gclk   (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    strip_tsel   <= next_strip.tsel;
    strip_chroma <= next_strip.chroma;
    strip_step   <= next_strip.step;
  end

  logic row_clk;

  rpr_clock_gate u_row_gate (
    .clk    (clk),
    .enable (reset | issue | load_strip),
    .test_en(scan_en),
    .gclk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (reset) begin
      active    <= 1'b0;
      head_slot <= 4'd0;
    end else begin
      head_slot <= head_slot + issue_release;
      if (load_strip) begin
        active       <= 1'b1;
        frac_high    <= next_strip.frac0[9:5];
        frac_after   <= strip_sum[9:0];
        release_rows <= strip_release;
        last_row     <= next_strip.nout_m1 == 5'd0;
        rows_left    <= next_strip.nout_m1;
      end else if (last_row) begin
        active <= 1'b0;
      end else begin
        frac_high    <= frac_after[9:5];
        frac_after   <= next_sum[9:0];
        release_rows <= next_release;
        last_row     <= rows_left == 5'd1;
        rows_left    <= rows_left - 5'd1;
      end
    end
  end

  // count readable rows
  logic ready_clk;

  rpr_clock_gate u_ready_gate (
    .clk    (clk),
    .enable (reset | row_written | issue),
    .test_en(scan_en),
    .gclk   (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    if (reset) begin
      rows_ready <= 5'd0;
    end else begin
      rows_ready <= rows_ready + 5'(row_written) - 5'(issue_release);
    end
  end

  // count output queue credits in samples
  logic credit_clk;

  rpr_clock_gate u_credit_gate (
    .clk    (clk),
    .enable (reset | issue | credit_back),
    .test_en(scan_en),
    .gclk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (reset) begin
      out_credit <= CREDIT_BITS'(4 * OUT_DEPTH);
    end else begin
      out_credit <= out_credit - (issue ? CREDIT_BITS'(LANES) : '0) + (credit_back ? CREDIT_BITS'(4) : '0);
    end
  end

  // V-seq: read slots and coefficient select
  logic       read_valid;
  logic       read_clk;
  logic [3:0] coef_tsel;
  logic [4:0] coef_phase;

  rpr_clock_gate u_read_gate (
    .clk    (clk),
    .enable (issue),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  // Chroma reads only four rows. Ports 4 to 7 repeat them, so that they never
  // address a slot that has not been written since reset.
  always_ff @(posedge read_clk) begin
    for (int k = 0; k < 8; k++) begin
      rd_slot[k] <= head_slot + (strip_chroma ? 4'(k % 4) : 4'(k));
    end
    coef_tsel  <= strip_tsel;
    coef_phase <= strip_chroma ? frac_high : {1'b0, frac_high[4:1]};
  end

  // pipeline valids
  logic [3:0] stage_valid;
  logic       valid_clk;

  rpr_clock_gate u_valid_gate (
    .clk    (clk),
    .enable (reset | issue | read_valid | (stage_valid != 4'd0)),
    .test_en(scan_en),
    .gclk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      read_valid    <= 1'b0;
      release_count <= 5'd0;
      stage_valid   <= 4'd0;
    end else begin
      read_valid    <= issue;
      release_count <= 5'(issue_release);
      stage_valid   <= {stage_valid[2:0], read_valid};
    end
  end

  // V0: row reads and coefficients
  logic [7:0][7:0]        coef;
  logic [7:0][7:0]        tap_coef;
  logic [7:0][ROW_BITS-1:0] tap_row;
  logic                   tap_clk;

  rpr_coef u_coef (
    .tsel (coef_tsel),
    .phase(coef_phase),
    .coef (coef)
  );

  rpr_clock_gate u_tap_gate (
    .clk    (clk),
    .enable (read_valid),
    .test_en(scan_en),
    .gclk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_row  <= rd_data;
    tap_coef <= coef;
  end

  // V1 to V3: multiply-accumulate per lane
  logic [LANES-1:0][15:0] lane_result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0][15:0] lane_sample;

    for (genvar t = 0; t < 8; t++) begin : g_tap
      assign lane_sample[t] = tap_row[t][16*l +: 16];
    end

    rpr_mac8 #(
      .SAMPLE_BITS  (16),
      .SAMPLE_SIGNED(1'b1),
      .SHIFT        (6),
      .OUT_BITS     (16),
      .ADDEND       (-(8192 << 6))
    ) u_mac (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (stage_valid[2:0]),
      .sample (lane_sample),
      .coef   (tap_coef),
      .result (lane_result[l])
    );
  end

  // pack rows into beats
  logic        beat_push;
  logic [63:0] beat;
  logic        packing;

  if (PACK_ROWS == 1) begin : g_no_pack
    assign beat_push = stage_valid[3];
    assign beat      = lane_result;
    assign packing   = 1'b0;
  end else begin : g_pack
    localparam int INDEX_BITS = $clog2(PACK_ROWS);

    logic [INDEX_BITS-1:0]                 pack_index;
    logic [PACK_ROWS-2:0][ROW_BITS-1:0]    held_row;
    logic                                  index_clk;

    for (genvar r = 0; r < PACK_ROWS - 1; r++) begin : g_hold
      logic                hold_clk;
      logic [ROW_BITS-1:0] row;

      rpr_clock_gate u_gate (
        .clk    (clk),
        .enable (stage_valid[3] & (pack_index == INDEX_BITS'(r))),
        .test_en(scan_en),
        .gclk   (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        row <= lane_result;
      end

      assign held_row[r] = row;
    end

    rpr_clock_gate u_index_gate (
      .clk    (clk),
      .enable (reset | stage_valid[3]),
      .test_en(scan_en),
      .gclk   (index_clk)
    );

    always_ff @(posedge index_clk) begin
      if (reset) begin
        pack_index <= '0;
      end else begin
        pack_index <= pack_index + 1'b1;
      end
    end

    assign beat_push = stage_valid[3] & (pack_index == INDEX_BITS'(PACK_ROWS - 1));
    assign beat      = {lane_result, held_row};
    assign packing   = pack_index != '0;
  end

  // output queue
  logic [63:0]             out_queue [OUT_DEPTH];
  logic [OUT_PTR_BITS-1:0] out_head;
  logic [OUT_PTR_BITS-1:0] out_tail;
  logic [OUT_CNT_BITS-1:0] out_count;
  logic                    out_nonempty;
  logic                    port_load;
  logic                    out_pop;

  assign out_nonempty = out_count != '0;

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out_entry
    logic        entry_clk;
    logic [63:0] entry;

    rpr_clock_gate u_gate (
      .clk    (clk),
      .enable (beat_push & (out_tail == OUT_PTR_BITS'(e))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= beat;
    end

    assign out_queue[e] = entry;
  end

  // pred_ready reaches only the port register's gate and the queue's read
  // side. The issue logic sees the pop one cycle later, as a credit.
  assign port_load = pred_ready | ~pred_valid;
  assign out_pop   = port_load & out_nonempty;

  logic out_clk;

  rpr_clock_gate u_out_gate (
    .clk    (clk),
    .enable (reset | beat_push | out_pop | credit_back),
    .test_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (reset) begin
      out_head    <= '0;
      out_tail    <= '0;
      out_count   <= '0;
      credit_back <= 1'b0;
    end else begin
      if (beat_push) begin
        out_tail <= (out_tail == OUT_PTR_BITS'(OUT_DEPTH - 1)) ? '0 : out_tail + 1'b1;
      end
      if (out_pop) begin
        out_head <= (out_head == OUT_PTR_BITS'(OUT_DEPTH - 1)) ? '0 : out_head + 1'b1;
      end
      out_count   <= out_count + OUT_CNT_BITS'(beat_push) - OUT_CNT_BITS'(out_pop);
      credit_back <= out_pop;
    end
  end

  // port register
  logic port_clk;

  rpr_clock_gate u_port_gate (
    .clk    (clk),
    .enable (reset | (port_load & (pred_valid | out_nonempty))),
    .test_en(scan_en),
    .gclk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (reset) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= out_nonempty;
    end
  end

  always_ff @(posedge port_clk) begin
    pred_data <= out_queue[out_head];
  end

  // stall event
  logic stall_clk;

  rpr_clock_gate u_stall_gate (
    .clk    (clk),
    .enable (reset | pred_valid | ev_pred_stall),
    .test_en(scan_en),
    .gclk   (stall_clk)
  );

  always_ff @(posedge stall_clk) begin
    if (reset) begin
      ev_pred_stall <= 1'b0;
    end else begin
      ev_pred_stall <= pred_valid & ~pred_ready;
    end
  end

  assign idle = ~queue_nonempty & ~active & ~read_valid & (stage_valid == 4'd0) & ~packing & ~out_nonempty & ~pred_valid;

endmodule
