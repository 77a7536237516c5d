// Vertical filter unit test

module rpr_vfilter_tb;

  import rpr_pkg::*;
  import rpr_hfilter_tb_pkg::*;

  parameter int LANES = 2;

  localparam int ROW_BITS        = LANES * 16;
  localparam int HFILTER_LATENCY = 8;
  localparam int ADDEND          = -(8192 << 6);
  localparam int STRIP_ROWS      = 32;

  logic clk = 1'b0;

  always #500ps clk = ~clk;

  // Inputs change 100 ps after the edge. The gated flops see their clock one
  // evaluation after clk, and an input written at the edge itself would reach
  // them early in Verilator.

  logic                     reset;
  logic                     hrow_valid;
  logic [ROW_BITS-1:0]      hrow_data;
  logic                     credit_return;
  logic                     row_written;
  logic [4:0]               release_count;
  logic [7:0][3:0]          rd_slot;
  logic [7:0][ROW_BITS-1:0] rd_data;
  logic                     rowfile_idle;
  logic                     vs_valid;
  logic                     vs_ready;
  vstrip_t                  vs;
  logic                     pred_valid;
  logic                     pred_ready;
  logic [63:0]              pred_data;
  logic                     vfilter_idle;
  logic                     ev_pred_stall;

  rpr_rowfile #(
    .LANES(LANES)
  ) u_rowfile (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .hrow_valid   (hrow_valid),
    .hrow_data    (hrow_data),
    .credit_return(credit_return),
    .row_written  (row_written),
    .release_count(release_count),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .idle         (rowfile_idle)
  );

  rpr_vfilter #(
    .LANES(LANES)
  ) u_vfilter (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .vs_valid     (vs_valid),
    .vs_ready     (vs_ready),
    .vs           (vs),
    .row_written  (row_written),
    .release_count(release_count),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .idle         (vfilter_idle),
    .ev_pred_stall(ev_pred_stall)
  );

  // strips and their expected samples
  typedef struct packed {
    int tsel;
    int chroma;
    int frac0;
    int step;
    int nout;
    int first_row;
    int first_sample;
    int end_sample;
    int need_rows;
  } strip_t;

  strip_t              strips [$];
  logic [ROW_BITS-1:0] rows [$];
  logic [15:0]         samples [$];
  int                  beat_cycle [$];

  // traffic knobs
  int row_gap;
  int desc_gap;
  int ready_mode;
  int ready_left;

  // model state
  int          cycle;
  int          credits;
  int          next_read;
  int          due_cycle [$];
  int          due_row [$];
  int          rows_seen;
  int          released;
  int          next_desc;
  int          beats_seen;
  int          errors;
  logic        held_valid;
  logic [63:0] held_data;
  logic        stall_before;
  int          skid_peak;
  int          release_claims;
  int          stalled;

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [2:0] table_for(int ratio, bit chroma);
    if (ratio > 28672) begin
      return chroma ? TSEL_CHROMA_R20 : TSEL_LUMA_R20;
    end
    if (ratio > 20480) begin
      return chroma ? TSEL_CHROMA_R15 : TSEL_LUMA_R15;
    end
    if (chroma) begin
      return TSEL_CHROMA;
    end
    return 3'($urandom_range(2));
  endfunction

  function automatic logic [ROW_BITS-1:0] random_row();
    logic [ROW_BITS-1:0] row;
    int                  value;
    for (int l = 0; l < LANES; l++) begin
      case ($urandom_range(19))
        0:       value = -6000;
        1:       value = 22000;
        default: value = int'($urandom_range(28000)) - 6000;
      endcase
      row[16*l +: 16] = 16'(value);
    end
    return row;
  endfunction

  // add one strip with its rows and reference samples
  function automatic int add_strip(logic [2:0] tsel, bit chroma, int frac0, int step, int nout);
    strip_t          strip;
    int              taps;
    int              position;
    int              phase;
    int              accumulator;
    logic [7:0][7:0] coef;

    taps               = chroma ? 4 : 8;
    strip.tsel         = int'(tsel);
    strip.chroma       = int'(chroma);
    strip.frac0        = frac0;
    strip.step         = step;
    strip.nout         = nout;
    strip.first_row    = rows.size();
    strip.first_sample = samples.size();
    strip.need_rows    = 0;

    for (int r = 0; r < ((frac0 + (nout - 1) * step) >> 10) + taps; r++) begin
      rows.push_back(random_row());
    end

    for (int j = 0; j < nout; j++) begin
      position = frac0 + j * step;
      phase    = chroma ? ((position >> 5) & 31) : ((position >> 6) & 15);
      coef     = reference_coef(tsel, 5'(phase));
      for (int l = 0; l < LANES; l++) begin
        accumulator = ADDEND;
        for (int t = 0; t < taps; t++) begin
          accumulator += int'($signed(coef[t])) * int'($signed(rows[strip.first_row + (position >> 10) + t][16*l +: 16]));
        end
        samples.push_back(16'(accumulator >>> 6));
      end
    end

    strip.end_sample = samples.size();
    strips.push_back(strip);
    return strips.size() - 1;
  endfunction

  // add a sub-block of whole beats, cut into strips
  function automatic void add_subblock(int ratio, bit chroma);
    logic [2:0] tsel;
    int         height;
    int         count;
    int         frac0;

    tsel   = table_for(ratio, chroma);
    height = 1 << (chroma ? $urandom_range(5, 1) : $urandom_range(5, 2));
    count  = $urandom_range(4, 1);
    if ((count * LANES * height) % 4 != 0) begin
      count = 4 / LANES;
    end
    frac0 = $urandom_range(1023);
    for (int s = 0; s < count; s++) begin
      void'(add_strip(tsel, chroma, frac0, (ratio + 8) >> 4, height));
    end
  endfunction

  // Offer a pair's descriptors only once all of its rows are written, so the
  // second strip starts with its rows in the file.
  function automatic void add_primed_pair(logic [2:0] tsel, bit chroma, int frac0, int step, int nout);
    int first;
    int second;
    first  = add_strip(tsel, chroma, frac0, step, nout);
    second = add_strip(tsel, chroma, frac0, step, nout);
    strips[first].need_rows  = rows.size();
    strips[second].need_rows = rows.size();
  endfunction

  // drive pred_ready
  function automatic logic next_ready();
    if (ready_left == 0) begin
      ready_mode = $urandom_range(5);
      ready_left = $urandom_range(300, 20);
    end
    ready_left--;
    case (ready_mode)
      0:       return 1'b1;
      1:       return $urandom_range(99) >= 12;
      2:       return $urandom_range(99) < 12;
      3:       return 1'(cycle % 2);
      4:       return ready_left > 40;
      default: return 1'($urandom_range(1));
    endcase
  endfunction

  // window, horizontal filter, command unit and receiver models
  always @(posedge clk) begin
    cycle++;
    if (reset) begin
      hrow_valid   <= #100ps 1'b0;
      vs_valid     <= #100ps 1'b0;
      pred_ready   <= #100ps 1'b0;
      credits      = SKID_DEPTH;
      held_valid   = 1'b0;
      stall_before = 1'b0;
    end else begin
      if (credit_return) begin
        credits++;
      end
      if (credits > SKID_DEPTH) begin
        fail($sformatf("%0d credits returned, only %0d exist", credits, SKID_DEPTH));
      end
      if (row_written) begin
        rows_seen++;
      end
      released += int'(release_count);

      // count the corner cases that the run reached
      if (int'(u_rowfile.skid_count) > skid_peak) begin
        skid_peak = int'(u_rowfile.skid_count);
      end
      if (u_rowfile.occupancy == 5'd16 && release_count != 5'd0 && (hrow_valid || u_rowfile.skid_count != 4'd0)) begin
        release_claims++;
      end
      if (pred_valid && !pred_ready) begin
        stalled++;
      end

      // deliver filtered rows
      if (due_cycle.size() > 0 && due_cycle[0] == cycle) begin
        hrow_valid <= #100ps 1'b1;
        hrow_data  <= #100ps rows[due_row[0]];
        void'(due_cycle.pop_front());
        void'(due_row.pop_front());
      end else begin
        hrow_valid <= #100ps 1'b0;
      end

      // issue window reads against credits
      if (next_read < rows.size() && credits > 0 && $urandom_range(99) >= row_gap) begin
        credits--;
        due_cycle.push_back(cycle + HFILTER_LATENCY);
        due_row.push_back(next_read);
        next_read++;
      end

      // offer descriptors in order
      if (vs_valid && vs_ready) begin
        next_desc++;
      end
      if (!(vs_valid && !vs_ready)) begin
        if (next_desc < strips.size() && rows_seen >= strips[next_desc].need_rows && $urandom_range(99) >= desc_gap) begin
          vs_valid <= #100ps 1'b1;
          vs       <= #100ps '{tsel:    3'(strips[next_desc].tsel),
                        chroma:  strips[next_desc].chroma != 0,
                        frac0:   10'(strips[next_desc].frac0),
                        step:    12'(strips[next_desc].step),
                        nout_m1: 5'(strips[next_desc].nout - 1)};
        end else begin
          vs_valid <= #100ps 1'b0;
        end
      end

      // check the prediction port
      if (held_valid && (!pred_valid || pred_data !== held_data)) begin
        fail("beat dropped or changed while pred_ready was low");
      end
      if (ev_pred_stall !== stall_before) begin
        fail("ev_pred_stall does not follow the stalled cycles");
      end
      held_valid   = pred_valid && !pred_ready;
      held_data    = pred_data;
      stall_before = pred_valid && !pred_ready;
      if (pred_valid && pred_ready) begin
        if (4 * beats_seen + 3 >= samples.size()) begin
          fail("beat beyond the last expected sample");
        end else begin
          for (int k = 0; k < 4; k++) begin
            if (pred_data[16*k +: 16] !== samples[4*beats_seen + k]) begin
              fail($sformatf("beat %0d sample %0d is %0d, expected %0d", beats_seen, k,
                             $signed(pred_data[16*k +: 16]), $signed(samples[4*beats_seen + k])));
            end
          end
        end
        beat_cycle.push_back(cycle);
        beats_seen++;
      end
      pred_ready <= #100ps (ready_mode < 0) ? 1'b1 : next_ready();
    end
  end

  // wait until every expected beat has been taken and both units are idle
  task automatic drain(int limit);
    int start;
    start = cycle;
    while ((4 * beats_seen < samples.size() || !vfilter_idle || !rowfile_idle) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (4 * beats_seen < samples.size()) begin
      fail($sformatf("timeout with %0d of %0d beats, %0d of %0d rows read, %0d written, %0d descriptors",
                     beats_seen, samples.size() / 4, next_read, rows.size(), rows_seen, next_desc));
    end
    repeat (4) @(posedge clk);
    if (released != rows.size()) begin
      fail($sformatf("%0d rows released, %0d written", released, rows.size()));
    end
  endtask

  // output rows per cycle between the beats of two sample positions
  function automatic real row_rate(int first_sample, int end_sample);
    int first_beat;
    int last_beat;
    first_beat = first_sample / 4;
    last_beat  = (end_sample - 1) / 4;
    return real'((last_beat - first_beat) * 4 / LANES) / real'(beat_cycle[last_beat] - beat_cycle[first_beat]);
  endfunction

  // measure a run of strips with pred_ready high
  task automatic measure_run(int ratio, bit chroma, int count, real across_bound, output bit ok);
    int  first;
    real lowest;
    real overall;
    first  = strips.size();
    lowest = 9.0;
    for (int s = 0; s < count; s++) begin
      void'(add_strip(chroma ? TSEL_CHROMA : TSEL_LUMA, chroma, $urandom_range(1023), (ratio + 8) >> 4, STRIP_ROWS));
    end
    drain(20000);
    for (int s = first; s < strips.size(); s++) begin
      if (row_rate(strips[s].first_sample, strips[s].end_sample) < lowest) begin
        lowest = row_rate(strips[s].first_sample, strips[s].end_sample);
      end
    end
    overall = row_rate(strips[first].first_sample, strips[strips.size() - 1].end_sample);
    $display("FIGURE ratio %0d/16384 %s: rows per cycle within a strip %0.3f (lowest of %0d), across %0d strips %0.3f (bound %0.3f)",
             ratio, chroma ? "chroma" : "luma", lowest, count, count, overall, across_bound);
    ok = lowest > 0.999 && overall > across_bound - 0.001;
  endtask

  // measure a pair of strips whose rows are in the file
  task automatic measure_pair(int ratio, bit chroma, int frac0, int nout, output bit ok);
    int  first;
    real overall;
    first = strips.size();
    add_primed_pair(chroma ? TSEL_CHROMA : TSEL_LUMA, chroma, frac0, (ratio + 8) >> 4, nout);
    drain(20000);
    overall = row_rate(strips[first].first_sample, strips[first + 1].end_sample);
    $display("FIGURE ratio %0d/16384 %s: rows per cycle across a primed boundary %0.3f (%0d + %0d rows in the file)",
             ratio, chroma ? "chroma" : "luma", overall,
             strips[first + 1].first_row - strips[first].first_row, rows.size() - strips[first + 1].first_row);
    ok = overall > 0.999;
  endtask

  // run the throughput cases
  task automatic run_throughput();
    bit ok;
    bit all_ok;
    ready_mode = -1;
    row_gap    = 0;
    desc_gap   = 0;
    all_ok     = 1'b1;
    measure_run(16384, 1'b0, 6, real'(STRIP_ROWS) / real'(STRIP_ROWS + 7), ok);
    all_ok &= ok;
    measure_run(8192, 1'b0, 6, 1.0, ok);
    all_ok &= ok;
    measure_run(2048, 1'b0, 6, 1.0, ok);
    all_ok &= ok;
    measure_run(16384, 1'b1, 6, real'(STRIP_ROWS) / real'(STRIP_ROWS + 3), ok);
    all_ok &= ok;
    measure_pair(16384, 1'b1, $urandom_range(1023), 4, ok);
    all_ok &= ok;
    measure_pair(8192, 1'b1, $urandom_range(511), 8, ok);
    all_ok &= ok;
    measure_pair(2048, 1'b0, $urandom_range(639), 4, ok);
    all_ok &= ok;
    if (!all_ok) begin
      fail("throughput below its bound");
    end
  endtask

  // run random traffic in rounds with different gaps
  task automatic run_random(int rounds);
    int ratios [5] = '{32768, 24576, 16384, 8192, 2048};
    ready_mode = 0;
    ready_left = 0;
    for (int round = 0; round < rounds; round++) begin
      row_gap  = (round % 3 == 0) ? 0 : $urandom_range(60);
      desc_gap = (round % 4 == 1) ? 90 : $urandom_range(30);
      for (int b = 0; b < 24; b++) begin
        add_subblock(ratios[$urandom_range(4)], $urandom_range(2) == 0);
      end
      drain(200000);
      $display("round %0d: %0d strips, %0d rows, %0d beats checked, %0d errors",
               round, strips.size(), rows.size(), beats_seen, errors);
      if (4 * beats_seen < samples.size()) begin
        break;
      end
    end
    $display("reached: skid buffer peak %0d of %0d, %0d writes into a slot released in the same cycle, %0d stalled cycles",
             skid_peak, SKID_DEPTH, release_claims, stalled);
  endtask

  initial begin
    string test;
    int    seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("vertical filter test %s, LANES %0d, seed %0d", test, LANES, seed);

    reset = 1'b1;
    repeat (4) @(posedge clk);
    reset <= #100ps 1'b0;
    @(posedge clk);

    if (test == "throughput") begin
      run_throughput();
    end else begin
      run_random(8);
    end

    if (errors == 0) begin
      $display("PASS %0d beats, %0d strips", beats_seen, strips.size());
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
