// Horizontal filter unit test

module rpr_hfilter_tb;

  import rpr_pkg::*;
  import rpr_hfilter_tb_pkg::*;

  parameter int LANES  = 2;
  parameter int ROUNDS = 30000;

  localparam int COMBINATIONS = (5 * 16 + 3 * 32) * 17;

  logic clk = 1'b0;

  always #500ps clk = ~clk;

  logic                reset;
  logic                seg_valid;
  logic [239:0]        seg_data;
  hlane_t [LANES-1:0]  seg_lane;
  logic                hrow_valid;
  logic [LANES*16-1:0] hrow_data;
  logic                idle;

  rpr_hfilter #(
    .LANES(LANES)
  ) u_dut (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (1'b0),
    .seg_valid (seg_valid),
    .seg_data  (seg_data),
    .seg_lane  (seg_lane),
    .hrow_valid(hrow_valid),
    .hrow_data (hrow_data),
    .idle      (idle)
  );

  // scoreboard
  logic [LANES-1:0][31:0] expect_rows [$];
  logic [4:0]             in_flight;
  int                     checked;
  int                     errors;
  int                     result_min;
  int                     result_max;
  int                     bound_min;
  int                     bound_max;
  bit                     covered [8][32][17];

  task automatic fail(string message);
    errors++;
    if (errors <= 12) begin
      $display("  error: %s", message);
    end
  endtask

  function automatic int lane_model(logic [239:0] data, hlane_t lane);
    logic [7:0][7:0] coef;
    longint          sum;
    coef = reference_coef(lane.tsel, lane.phase);
    sum = 0;
    for (int t = 0; t < 8; t++) begin
      sum += longint'($signed(coef[t])) * longint'(data[10*(lane.offset+t) +: 10]);
    end
    return int'(sum >>> 2);
  endfunction

  // table bounds for 10-bit input
  task automatic find_bounds();
    bound_min = 0;
    bound_max = 0;
    for (int tsel = 0; tsel < 8; tsel++) begin
      for (int phase = 0; phase < phase_count(3'(tsel)); phase++) begin
        logic [7:0][7:0] coef;
        longint          positive;
        longint          negative;
        coef = reference_coef(3'(tsel), 5'(phase));
        positive = 0;
        negative = 0;
        for (int t = 0; t < 8; t++) begin
          if ($signed(coef[t]) > 0) positive += 1023 * longint'($signed(coef[t]));
          if ($signed(coef[t]) < 0) negative += 1023 * longint'($signed(coef[t]));
        end
        if (int'(positive >>> 2) > bound_max) bound_max = int'(positive >>> 2);
        if (int'(negative >>> 2) < bound_min) bound_min = int'(negative >>> 2);
      end
    end
  endtask

  // lane controls: a sweep over every table, phase and offset, then random
  function automatic hlane_t lane_of(int index);
    hlane_t lane;
    int     pair;
    pair = (index / 17) % (COMBINATIONS / 17);
    lane.offset = 5'(index % 17);
    if (pair < 80) begin
      lane.tsel  = 3'(pair / 16);
      lane.phase = 5'(pair % 16);
    end else begin
      lane.tsel  = 3'(5 + (pair - 80) / 32);
      lane.phase = 5'((pair - 80) % 32);
    end
    return lane;
  endfunction

  // samples: random, flat, or signed to the lane's taps for the largest swing
  function automatic logic [239:0] make_data(int mode, hlane_t lane);
    logic [239:0]    data;
    logic [7:0][7:0] coef;
    for (int k = 0; k < 24; k++) begin
      data[10*k +: 10] = 10'($urandom);
    end
    coef = reference_coef(lane.tsel, lane.phase);
    case (mode)
      1: data = '0;
      2: data = {24{10'd1023}};
      3: begin
        for (int k = 0; k < 24; k++) data[10*k +: 10] = $urandom_range(0, 1) ? 10'd1023 : 10'd0;
      end
      4: begin
        for (int t = 0; t < 8; t++) data[10*(lane.offset+t) +: 10] = $signed(coef[t]) > 0 ? 10'd1023 : 10'd0;
      end
      5: begin
        for (int t = 0; t < 8; t++) data[10*(lane.offset+t) +: 10] = $signed(coef[t]) < 0 ? 10'd1023 : 10'd0;
      end
      default: ;
    endcase
    return data;
  endfunction

  // check one output cycle
  task automatic check_outputs();
    logic [LANES-1:0][31:0] row;
    if (hrow_valid !== in_flight[4]) begin
      fail($sformatf("hrow_valid %b, expected %b", hrow_valid, in_flight[4]));
    end
    if (idle !== (in_flight == 5'd0)) begin
      fail($sformatf("idle %b with %b in flight", idle, in_flight));
    end
    if (hrow_valid === 1'b1 && in_flight[4]) begin
      row = expect_rows.pop_front();
      for (int l = 0; l < LANES; l++) begin
        int got;
        got = int'($signed(hrow_data[16*l +: 16]));
        if (got != int'($signed(row[l]))) begin
          fail($sformatf("row %0d lane %0d: %0d, expected %0d", checked, l, got, int'($signed(row[l]))));
        end
        if (got < result_min) result_min = got;
        if (got > result_max) result_max = got;
        if (got < bound_min || got > bound_max) begin
          fail($sformatf("row %0d lane %0d: %0d outside %0d to %0d", checked, l, got, bound_min, bound_max));
        end
      end
      checked++;
    end
  endtask

  initial begin
    int sweep;
    int missing;
    checked    = 0;
    errors     = 0;
    result_min = 0;
    result_max = 0;
    in_flight  = '0;
    sweep      = 0;
    find_bounds();
    $display("rpr_hfilter_tb: LANES=%0d, result bounds %0d to %0d", LANES, bound_min, bound_max);

    // reset
    reset     = 1'b1;
    seg_valid = 1'b0;
    seg_data  = '0;
    seg_lane  = '0;
    repeat (4) @(posedge clk);
    #100ps;
    reset = 1'b0;
    if (idle !== 1'b1 || hrow_valid !== 1'b0) fail("not idle after reset");

    $display("  sweep of %0d lane settings, then random traffic, %0d cycles", COMBINATIONS, ROUNDS);
    for (int cycle = 0; cycle < ROUNDS; cycle++) begin
      logic                   mid_reset;
      logic [LANES-1:0][31:0] row;

      // drive one cycle
      mid_reset = (cycle % 7919 == 7000);
      reset     = mid_reset;
      seg_valid = (cycle < 2 * COMBINATIONS) ? ($urandom_range(0, 7) != 0) : ($urandom_range(0, 1) == 1);
      for (int l = 0; l < LANES; l++) begin
        if (sweep < COMBINATIONS) begin
          seg_lane[l] = lane_of(sweep + l * 1013);
        end else begin
          seg_lane[l] = lane_of($urandom_range(0, COMBINATIONS - 1));
        end
      end
      seg_data = make_data($urandom_range(0, 9), seg_lane[$urandom_range(0, LANES - 1)]);
      if (seg_valid && !mid_reset) begin
        sweep++;
        for (int l = 0; l < LANES; l++) begin
          row[l] = 32'(lane_model(seg_data, seg_lane[l]));
          covered[seg_lane[l].tsel][seg_lane[l].phase][seg_lane[l].offset] = 1'b1;
        end
        expect_rows.push_back(row);
      end

      @(posedge clk);
      #100ps;
      if (mid_reset) begin
        in_flight = '0;
        expect_rows.delete();
      end else begin
        in_flight = {in_flight[3:0], seg_valid};
      end
      check_outputs();

      if (cycle % 10000 == 9999) begin
        $display("  cycle %0d: %0d rows checked, %0d errors", cycle + 1, checked, errors);
      end
    end

    // drain
    seg_valid = 1'b0;
    repeat (6) begin
      @(posedge clk);
      #100ps;
      in_flight = {in_flight[3:0], 1'b0};
      check_outputs();
    end
    if (idle !== 1'b1) fail("not idle after drain");
    if (expect_rows.size() != 0) fail($sformatf("%0d rows never came out", expect_rows.size()));

    missing = 0;
    for (int tsel = 0; tsel < 8; tsel++) begin
      for (int phase = 0; phase < phase_count(3'(tsel)); phase++) begin
        for (int offset = 0; offset < 17; offset++) begin
          if (!covered[tsel][phase][offset]) missing++;
        end
      end
    end
    if (missing != 0) fail($sformatf("%0d lane settings never applied", missing));

    $display("  results seen from %0d to %0d", result_min, result_max);
    if (errors == 0 && checked > 0) begin
      $display("rpr_hfilter_tb: PASS, %0d rows", checked);
    end else begin
      $display("rpr_hfilter_tb: FAIL, %0d errors in %0d rows", errors, checked);
    end
    $finish;
  end

endmodule
