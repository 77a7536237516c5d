// Window unit testbench

module tb_window;
  import rpr_pkg::*;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int LANES = 2;
  localparam int MAX_FP = 512;
  localparam int MAX_ST = 8192;
  localparam int MAX_SEG = 262144;

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               fp_valid = 1'b0;
  logic               fp_ready;
  footprint_t         fp;
  logic               st_valid = 1'b0;
  logic               st_ready;
  hstrip_t            st;
  hlane_t [LANES-1:0] st_lane;
  logic               req_valid;
  logic               req_ready = 1'b0;
  logic [63:0]        req_data;
  logic               fill_valid = 1'b0;
  logic [239:0]       fill_data;
  logic               seg_valid;
  logic [239:0]       seg_data;
  hlane_t [LANES-1:0] seg_lane;
  logic               credit_return = 1'b0;
  logic               idle;
  logic               ev_conflict;
  logic               ev_fill_wait;
  logic               ev_req_stall;

  rpr_window #(
    .LANES(LANES)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .fp_valid     (fp_valid),
    .fp_ready     (fp_ready),
    .fp           (fp),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st           (st),
    .st_lane      (st_lane),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_lane     (seg_lane),
    .credit_return(credit_return),
    .idle         (idle),
    .ev_conflict  (ev_conflict),
    .ev_fill_wait (ev_fill_wait),
    .ev_req_stall (ev_req_stall)
  );

  always #1 clk = ~clk;

  // reference samples: a known function of picture version, reference, component, row and column
  int version [16];

  function automatic logic [9:0] sample(int ver, int refid, int comp, int row, int col);
    int h;
    h = ver * 7919 + refid * 104729 + comp * 1299709 + row * 15485863 + col * 32452843;
    h = h ^ (h >>> 13) ^ (h <<< 5);
    return 10'(h);
  endfunction

  // work lists built by the cases
  footprint_t         fp_list [MAX_FP];
  int                 fp_version [MAX_FP];
  int                 fp_count = 0;
  hstrip_t            st_list [MAX_ST];
  hlane_t [LANES-1:0] st_lane_list [MAX_ST];
  int                 st_xbase [MAX_ST];
  int                 st_taps [MAX_ST];
  int                 st_fp [MAX_ST];
  int                 st_count = 0;
  int                 beat_union [$];

  // add one block of LANES-wide strips: columns x0 + i*step_x, rows y0 + j*step_y, first taps given
  task automatic add_block(int refid, int comp, int x0, int y0, int w, int h, int step_x, int step_y, bit flush);
    int taps;
    int nrows;
    int xlast;
    int b0;
    int b1;
    footprint_t f;
    taps = (comp == 0) ? 8 : 4;
    nrows = (h - 1) * step_y + taps;
    xlast = x0 + (w - 1) * step_x + taps - 1;
    b0 = (x0 >= 0) ? x0 / 24 : -((-x0 + 23) / 24);
    b1 = (xlast >= 0) ? xlast / 24 : -((-xlast + 23) / 24);
    if (b1 - b0 > 3 || nrows > 127 || w % LANES != 0) begin
      $fatal(1, "bench: block too large (%0d beats, %0d rows)", b1 - b0 + 1, nrows);
    end
    if (flush) begin
      version[refid] = version[refid] + 1;
    end
    f.flush = flush;
    f.refid = 4'(refid);
    f.comp = 2'(comp);
    f.row0 = 16'(y0);
    f.nrows = 7'(nrows);
    f.beat0 = 12'(b0);
    f.nbeats_m1 = 2'(b1 - b0);
    fp_list[fp_count] = f;
    fp_version[fp_count] = version[refid];
    for (int b = b0; b <= b1; b++) begin
      for (int r = 0; r < nrows; r++) begin
        int key;
        key = (((refid * 4 + comp) * 65536 + ((y0 + r) & 16'hffff)) * 4096) + (b & 12'hfff);
        if (!(key inside {beat_union})) begin
          beat_union.push_back(key);
        end
      end
    end
    for (int s = 0; s < w / LANES; s++) begin
      hstrip_t t;
      int xs;
      int word;
      xs = x0 + s * LANES * step_x;
      word = (xs >= 0) ? xs / 6 : -((-xs + 5) / 6);
      t.last = (s == w / LANES - 1);
      t.refid = 4'(refid);
      t.comp = 2'(comp);
      t.row0 = 16'(y0);
      t.nrows = 7'(nrows);
      t.wcol = 4'(word);
      st_list[st_count] = t;
      for (int k = 0; k < LANES; k++) begin
        st_lane_list[st_count][k].tsel = (comp == 0) ? TSEL_LUMA : TSEL_CHROMA;
        st_lane_list[st_count][k].phase = 5'(k + s);
        st_lane_list[st_count][k].offset = 5'(xs + k * step_x - 6 * word);
      end
      st_xbase[st_count] = 6 * word;
      st_taps[st_count] = taps;
      st_fp[st_count] = fp_count;
      st_count++;
    end
    fp_count++;
  endtask

  // drivers and models, all on the falling edge
  int     cycle = 0;
  int     fp_next = 0;
  int     st_next = 0;
  bit     fp_fire = 0;
  bit     st_fire = 0;
  int     ready_drop_pct = 15;
  int     fill_gap_pct = 20;
  int     latency_min = 4;
  int     latency_max = 40;
  int     credit_max_delay = 8;
  int     errors = 0;

  // cache model: requests wait their latency, beats return in order
  typedef struct {
    int refid;
    int comp;
    int row;
    int beat;
    int count;
    int due;
    int ver;
  } request_t;

  request_t pending [$];
  int       beat_out = 0;
  int       requests_seen = 0;
  int       beats_filled = 0;

  // credit model
  int credit_due [$];

  // expected segments in read order
  int seg_strip [MAX_SEG];
  int seg_row [MAX_SEG];
  int seg_expected = 0;
  int seg_seen = 0;
  int last_seg_cycle = 0;
  int first_seg_cycle = -1;
  int conflicts = 0;
  int fill_waits = 0;
  int req_stalls = 0;

  always @(negedge clk) begin
    cycle++;

    // footprint channel
    if (fp_fire) begin
      fp_next++;
    end
    fp_valid <= 1'b0;
    if (!reset && fp_next < fp_count && ($urandom_range(99) >= 10)) begin
      fp_valid <= 1'b1;
      fp <= fp_list[fp_next];
    end

    // strip channel
    if (st_fire) begin
      for (int r = 0; r < st_list[st_next].nrows; r++) begin
        seg_strip[seg_expected] = st_next;
        seg_row[seg_expected] = r;
        seg_expected++;
      end
      st_next++;
    end
    st_valid <= 1'b0;
    if (!reset && st_next < st_count && ($urandom_range(99) >= 10)) begin
      st_valid <= 1'b1;
      st <= st_list[st_next];
      st_lane <= st_lane_list[st_next];
    end
  end

  // handshakes seen by the next rising edge
  always @(negedge clk) begin
    #0.1;
    fp_fire = fp_valid & fp_ready;
    st_fire = st_valid & st_ready;
  end

  // request port with one-cycle drops of ready
  always @(negedge clk) begin
    logic ready;
    ready = !reset && ($urandom_range(99) >= ready_drop_pct);
    req_ready <= ready;
    #0.1;
    if (req_valid && req_ready) begin
      request_t q;
      q.row = int'($signed(req_data[15:0]));
      q.beat = int'($signed(req_data[27:16]));
      q.count = int'(req_data[29:28]);
      q.comp = int'(req_data[31:30]);
      q.refid = int'(req_data[35:32]);
      q.due = cycle + $urandom_range(latency_max, latency_min);
      q.ver = version_now[q.refid];
      if (req_data[63:36] != '0) begin
        $display("ERROR: request with upper bits set: %h", req_data);
        errors++;
      end
      foreach (pending[i]) begin
        if (pending[i].refid == q.refid && pending[i].comp == q.comp && pending[i].row == q.row &&
            q.beat <= pending[i].beat + pending[i].count && pending[i].beat <= q.beat + q.count) begin
          $display("ERROR: request for ref %0d comp %0d row %0d beat %0d repeats an outstanding one",
                   q.refid, q.comp, q.row, q.beat);
          errors++;
        end
      end
      pending.push_back(q);
      requests_seen++;
    end
    if (req_valid && !req_ready) begin
      req_stalls++;
    end
  end

  // fill beats in request order after the latency
  int version_now [16];

  always @(negedge clk) begin
    fill_valid <= 1'b0;
    if (pending.size() > 0 && pending[0].due <= cycle && ($urandom_range(99) >= fill_gap_pct)) begin
      logic [239:0] data;
      request_t q;
      q = pending[0];
      for (int k = 0; k < 24; k++) begin
        data[10*k +: 10] = sample(q.ver, q.refid, q.comp, q.row, 24 * (q.beat + beat_out) + k);
      end
      fill_valid <= 1'b1;
      fill_data <= data;
      beats_filled++;
      if (beat_out == q.count) begin
        void'(pending.pop_front());
        beat_out = 0;
      end else begin
        beat_out++;
      end
    end
  end

  // a flush starts a new picture in the cache once the window drops its rows
  always @(negedge clk) begin
    if (dut.u_lookup.flush_clear) begin
      if (pending.size() != 0) begin
        $display("ERROR: flush with %0d requests outstanding", pending.size());
        errors++;
      end
      version_now[dut.u_lookup.queue_head.refid] = version_now[dut.u_lookup.queue_head.refid] + 1;
    end
  end

  // lookup coverage
  int row_holds = 0;
  int room_holds = 0;
  int moves = 0;
  int replaces = 0;
  int table_full = 0;

  always @(negedge clk) begin
    if (dut.u_lookup.k2_valid && dut.u_lookup.hold && !dut.u_lookup.k2_in_range && dut.u_lookup.reserved) begin
      row_holds++;
    end
    if (dut.u_lookup.k2_valid && !dut.u_lookup.request_room) begin
      room_holds++;
    end
    if (dut.u_lookup.k2_valid && !dut.u_lookup.hold && dut.u_lookup.k2_match && !dut.u_lookup.k2_in_range) begin
      moves++;
    end
    if (dut.u_lookup.k2_valid && !dut.u_lookup.hold && dut.u_lookup.k2_hit_valid && !dut.u_lookup.k2_match) begin
      replaces++;
    end
    if (dut.u_lookup.queue_valid && !dut.u_lookup.table_room) begin
      table_full++;
    end
  end

  // segment checks and credit returns
  always @(negedge clk) begin
    credit_return <= 1'b0;
    if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
      credit_return <= 1'b1;
      void'(credit_due.pop_front());
    end
    if (ev_conflict) begin
      conflicts++;
    end
    if (ev_fill_wait) begin
      fill_waits++;
    end
    if (seg_valid) begin
      int s;
      int r;
      int f;
      int due;
      due = cycle + $urandom_range(credit_max_delay, 1);
      if (credit_due.size() > 0 && credit_due[$] >= due) begin
        due = credit_due[$] + 1;
      end
      credit_due.push_back(due);
      if (first_seg_cycle < 0) begin
        first_seg_cycle = cycle;
      end
      last_seg_cycle = cycle;
      if (seg_seen >= seg_expected) begin
        $display("ERROR: segment %0d with no strip to read", seg_seen);
        errors++;
      end else begin
        s = seg_strip[seg_seen];
        r = seg_row[seg_seen];
        f = st_fp[s];
        if (seg_lane != st_lane_list[s]) begin
          $display("ERROR: segment %0d carries the wrong lanes", seg_seen);
          errors++;
        end
        for (int k = 0; k < LANES; k++) begin
          for (int t = 0; t < st_taps[s]; t++) begin
            int pos;
            logic [9:0] want;
            logic [9:0] got;
            pos = int'(st_lane_list[s][k].offset) + t;
            want = sample(fp_version[f], int'(st_list[s].refid), int'(st_list[s].comp),
                          int'(st_list[s].row0) + r, st_xbase[s] + pos);
            got = seg_data[10*pos +: 10];
            if (got !== want) begin
              if (errors < 10) begin
                $display("ERROR: strip %0d row %0d lane %0d tap %0d: sample %h, expected %h",
                         s, r, k, t, got, want);
              end
              errors++;
            end
          end
        end
      end
      seg_seen++;
    end
  end

  // run the work list to the end and wait for the window to go idle
  task automatic run(string name);
    int start_cycle;
    int segs0;
    int stall;
    int last_seen;
    start_cycle = cycle;
    segs0 = seg_seen;
    stall = 0;
    last_seen = seg_seen;
    while (!(fp_next == fp_count && st_next == st_count && seg_seen == seg_expected && idle &&
             credit_due.size() == 0 && pending.size() == 0)) begin
      @(negedge clk);
      if (seg_seen != last_seen) begin
        last_seen = seg_seen;
        stall = 0;
      end else begin
        stall++;
      end
      if (stall > 20000) begin
        $display("ERROR: %s: no segment for 20000 cycles (%0d of %0d read)", name, seg_seen, seg_expected);
        errors++;
        $finish;
      end
    end
    $display("case %-12s %5d segments in %6d cycles, %0d errors so far", name, seg_seen - segs0,
             cycle - start_cycle, errors);
  endtask

  // resident block: time from the footprint's acceptance to its last read issue
  task automatic measure(string name, int repeats);
    int fp_first;
    int accept_cycle;
    int segs0;
    fp_first = fp_count;
    for (int i = 0; i < repeats; i++) begin
      add_block(0, 0, 100, 50, 16, 16, 1, 1, 0);
    end
    segs0 = seg_seen;
    accept_cycle = -1;
    first_seg_cycle = -1;
    while (!(seg_seen == seg_expected && st_next == st_count && fp_next == fp_count)) begin
      @(negedge clk);
      if (accept_cycle < 0 && fp_next > fp_first) begin
        accept_cycle = cycle - 1;
      end
    end
    $display("case %-12s %0d blocks, %0d reads, first footprint accepted at %0d, last read issued %0d cycles later",
             name, repeats, seg_seen - segs0, accept_cycle, last_seg_cycle - 3 - accept_cycle);
    $display("case %-12s %.3f reads per cycle from first to last segment", name,
             real'(seg_seen - segs0) / real'(last_seg_cycle - first_seg_cycle + 1));
  endtask

  initial begin
    int fills0;
    int union0;
    for (int i = 0; i < 16; i++) begin
      version[i] = 0;
      version_now[i] = 0;
    end
    repeat (8) @(negedge clk);
    reset = 1'b0;

    // luma 16x16 at ratio 1, then the same block resident
    add_block(0, 0, 100, 50, 16, 16, 1, 1, 0);
    run("luma16");
    ready_drop_pct = 0;
    fill_gap_pct = 0;
    credit_max_delay = 2;
    measure("resident1", 1);
    measure("resident4", 4);
    ready_drop_pct = 15;
    fill_gap_pct = 20;
    credit_max_delay = 8;

    // luma 32x32 at ratio 2
    add_block(1, 0, 300, 200, 32, 32, 2, 2, 0);
    run("luma32r2");

    // Y, Cb and Cr of one coding unit
    add_block(0, 0, 40, 40, 8, 8, 1, 1, 0);
    add_block(0, 1, 20, 20, 4, 4, 1, 1, 0);
    add_block(0, 2, 20, 20, 4, 4, 1, 1, 0);
    run("ycbcr");

    // horizontally adjacent blocks share a beat; fills must cover the union once
    fills0 = beats_filled;
    beat_union.delete();
    add_block(2, 0, 1000, 600, 32, 16, 1, 1, 0);
    add_block(2, 0, 1032, 600, 32, 16, 1, 1, 0);
    union0 = beat_union.size();
    run("adjacent");
    if (beats_filled - fills0 != union0) begin
      $display("ERROR: adjacent: %0d beats filled for a union of %0d", beats_filled - fills0, union0);
      errors++;
    end

    // vertically overlapping blocks
    add_block(3, 0, 500, 300, 16, 16, 1, 1, 0);
    add_block(3, 0, 500, 316, 16, 16, 1, 1, 0);
    add_block(3, 0, 500, 332, 16, 16, 1, 1, 0);
    run("vertical");

    // two pictures on the same window rows, then the first again
    add_block(4, 0, 200, 700, 16, 16, 1, 1, 0);
    add_block(6, 0, 200, 700, 16, 16, 1, 1, 0);
    add_block(4, 0, 200, 700, 16, 16, 1, 1, 0);
    run("two_refs");

    // the fifth footprint replaces rows whose stale tag carries its own sequence number
    add_block(4, 0, 200, 900, 16, 16, 1, 1, 0);
    add_block(7, 0, 10, 10, 4, 4, 1, 1, 0);
    add_block(7, 1, 10, 10, 4, 4, 1, 1, 0);
    add_block(7, 2, 10, 10, 4, 4, 1, 1, 0);
    add_block(6, 0, 200, 900, 16, 16, 1, 1, 0);
    run("stale_seq");

    // a new picture in the same buffer behind a flush
    add_block(5, 0, 64, 64, 16, 16, 1, 1, 0);
    add_block(5, 0, 64, 64, 16, 16, 1, 1, 1);
    add_block(5, 0, 64, 64, 16, 16, 1, 1, 0);
    run("flush");

    // random blocks crowded onto few rows
    for (int i = 0; i < 60; i++) begin
      int comp;
      int step;
      int w;
      int h;
      comp = $urandom_range(2);
      step = $urandom_range(2, 1);
      w = 2 << $urandom_range(3);
      h = 2 << $urandom_range(3);
      add_block($urandom_range(3), comp, $urandom_range(200) - 50, $urandom_range(180) - 40, w, h, step, step,
                ($urandom_range(19) == 0));
    end
    run("random");

    $display("lookup: %0d row holds, %0d queue holds, %0d moves, %0d replacements, %0d cycles with the table full",
             row_holds, room_holds, moves, replaces, table_full);
    $display("requests %0d, beats filled %0d, conflicts %0d, fill waits %0d, request stalls %0d",
             requests_seen, beats_filled, conflicts, fill_waits, req_stalls);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
