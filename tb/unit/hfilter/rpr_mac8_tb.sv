// Multiply-accumulate unit test

module rpr_mac8_tb;

  localparam int V_ADDEND = -(8192 << 6);
  localparam int ROUNDS   = 20000;

  logic clk = 1'b0;

  always #500ps clk = ~clk;

  // both parameter sets
  logic [2:0]        load;
  logic [7:0][9:0]   h_sample;
  logic [7:0][15:0]  v_sample;
  logic [7:0][7:0]   coef;
  logic [15:0]       h_result;
  logic [15:0]       v_result;

  rpr_mac8 #(
    .SAMPLE_BITS  (10),
    .SAMPLE_SIGNED(1'b0),
    .SHIFT        (2),
    .OUT_BITS     (16),
    .ADDEND       (0)
  ) u_hmac (
    .clk    (clk),
    .scan_en(1'b0),
    .load   (load),
    .sample (h_sample),
    .coef   (coef),
    .result (h_result)
  );

  rpr_mac8 #(
    .SAMPLE_BITS  (16),
    .SAMPLE_SIGNED(1'b1),
    .SHIFT        (6),
    .OUT_BITS     (16),
    .ADDEND       (V_ADDEND)
  ) u_vmac (
    .clk    (clk),
    .scan_en(1'b0),
    .load   (load),
    .sample (v_sample),
    .coef   (coef),
    .result (v_result)
  );

  // expected results, one entry per issued load
  logic [15:0] h_expect [$];
  logic [15:0] v_expect [$];
  logic [15:0] h_held;
  logic [15:0] v_held;
  int          checked;
  int          errors;

  function automatic logic [15:0] h_model(logic [7:0][9:0] s, logic [7:0][7:0] c);
    longint sum;
    sum = 0;
    for (int t = 0; t < 8; t++) begin
      sum += longint'($signed(c[t])) * longint'(s[t]);
    end
    return 16'(sum >>> 2);
  endfunction

  function automatic logic [15:0] v_model(logic [7:0][15:0] s, logic [7:0][7:0] c);
    longint sum;
    sum = V_ADDEND;
    for (int t = 0; t < 8; t++) begin
      sum += longint'($signed(c[t])) * longint'($signed(s[t]));
    end
    return 16'(sum >>> 6);
  endfunction

  // pick one stimulus
  task automatic make_input(int mode);
    for (int t = 0; t < 8; t++) begin
      case (mode)
        0: begin
          coef[t]     = 8'($urandom);
          h_sample[t] = 10'($urandom);
          v_sample[t] = 16'($urandom);
        end
        1: begin
          coef[t]     = 8'($urandom_range(0, 1) ? 8'h80 : 8'h7f);
          h_sample[t] = $urandom_range(0, 1) ? 10'd1023 : 10'd0;
          v_sample[t] = $urandom_range(0, 1) ? 16'h7fff : 16'h8000;
        end
        2: begin
          coef[t]     = 8'($signed($urandom_range(0, 80)) - 16);
          h_sample[t] = coef[t][7] ? 10'd0 : 10'd1023;
          v_sample[t] = coef[t][7] ? 16'hc000 : 16'h3fff;
        end
        default: begin
          coef[t]     = 8'($signed($urandom_range(0, 80)) - 16);
          h_sample[t] = coef[t][7] ? 10'd1023 : 10'd0;
          v_sample[t] = coef[t][7] ? 16'h3fff : 16'hc000;
        end
      endcase
    end
  endtask

  // drive loads with random gaps
  initial begin
    logic [2:0] next_load;
    checked = 0;
    errors  = 0;
    load    = 3'b000;
    coef    = '0;
    h_sample = '0;
    v_sample = '0;
    repeat (3) @(posedge clk);
    #100ps;

    $display("rpr_mac8_tb: %0d rounds, random and extreme inputs, both parameter sets", ROUNDS);
    for (int round = 0; round < ROUNDS; round++) begin
      next_load[0] = (round < 200) ? 1'b1 : ($urandom_range(0, 3) != 0);
      next_load[2:1] = load[1:0];
      if (next_load[0]) begin
        make_input(round < 1000 ? round % 4 : $urandom_range(0, 3));
        h_expect.push_back(h_model(h_sample, coef));
        v_expect.push_back(v_model(v_sample, coef));
      end else begin
        coef     = 64'({$urandom, $urandom});
        h_sample = 80'({$urandom, $urandom, $urandom});
        v_sample = 128'({$urandom, $urandom, $urandom, $urandom});
      end
      load = next_load;
      @(posedge clk);
      #100ps;
      if (load[2]) begin
        h_held = h_expect.pop_front();
        v_held = v_expect.pop_front();
        checked++;
      end
      if (checked > 0) begin
        if (h_result !== h_held || v_result !== v_held) begin
          errors++;
          if (errors <= 10) begin
            $display("  mismatch at round %0d: h %h expected %h, v %h expected %h", round, h_result, h_held, v_result, v_held);
          end
        end
      end
      if (round % 5000 == 4999) begin
        $display("  round %0d: %0d results checked, %0d errors", round + 1, checked, errors);
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("rpr_mac8_tb: PASS, %0d results", checked);
    end else begin
      $display("rpr_mac8_tb: FAIL, %0d errors in %0d results", errors, checked);
    end
    $finish;
  end

endmodule
