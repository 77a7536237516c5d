// Four-state reset testbench
`timescale 1ns/1ps

module xsim_tb;

  localparam int CLK_RESET_CYCLES = 8;
  localparam int PCLK_RESET_CYCLES = 4;
  localparam int OUTPUTS = 5;

  int settle_cycles = 16;
  int check_cycles = 400;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;

  logic          cmd_valid = 1'b0;
  logic          cmd_ready;
  logic [127:0]  cmd_data = '0;
  logic          req_valid;
  logic          req_ready = 1'b1;
  logic [63:0]   req_data;
  logic          fill_valid = 1'b0;
  logic [239:0]  fill_data = '0;
  logic          pred_valid;
  logic          pred_ready = 1'b1;
  logic [63:0]   pred_data;
  logic [527:0]  bus_in = '0;
  logic [527:0]  bus_out;

  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [3:0]    apb_pstrb = '0;
  logic [2:0]    apb_pprot = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  rpr dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .bus_in     (bus_in),
    .bus_out    (bus_out),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  always #0.5 clk = ~clk;

  // Start pclk off the clk grid, because the two clocks are asynchronous.
  initial begin
    #1.3;
    forever #2.5 pclk = ~pclk;
  end

  // resets at their minimum lengths
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("xsim: rst_n released at %0.1f ns after %0d clk cycles", $realtime, CLK_RESET_CYCLES);
  end

  initial begin
    repeat (PCLK_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    $display("xsim: presetn released at %0.1f ns after %0d pclk cycles", $realtime, PCLK_RESET_CYCLES);
  end

  // record when each output is first known
  logic [OUTPUTS-1:0] outputs;
  string names [OUTPUTS] = '{"cmd_ready", "req_valid", "pred_valid", "apb_pready", "apb_pslverr"};
  real   first_known [OUTPUTS];
  int    unknown_cycles [OUTPUTS];
  real   first_unknown [OUTPUTS];

  assign outputs = {apb_pslverr, apb_pready, pred_valid, req_valid, cmd_ready};

  initial begin
    foreach (first_known[i]) begin
      first_known[i] = -1.0;
      unknown_cycles[i] = 0;
      first_unknown[i] = -1.0;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_known[i] < 0.0 && !$isunknown(outputs[i])) begin
        first_known[i] = $realtime;
      end
    end
  end

  // check the outputs after the resets
  int failures;

  initial begin
    if ($value$plusargs("settle=%d", settle_cycles)) begin
    end
    if ($value$plusargs("cycles=%d", check_cycles)) begin
    end
    wait (rst_n && presetn);
    repeat (settle_cycles) @(posedge clk);
    $display("xsim: checking %0d control outputs from %0.1f ns for %0d clk cycles",
             OUTPUTS, $realtime, check_cycles);

    repeat (check_cycles) begin
      @(negedge clk);
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(outputs[i])) begin
          if (unknown_cycles[i] == 0) begin
            first_unknown[i] = $realtime;
          end
          unknown_cycles[i]++;
        end
      end
    end

    // report each output
    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("xsim: FAIL %-12s unknown in %0d of %0d cycles, first at %0.1f ns, now %b",
                 names[i], unknown_cycles[i], check_cycles, first_unknown[i], outputs[i]);
        failures++;
      end else begin
        $display("xsim: PASS %-12s known from %0.1f ns, now %b", names[i], first_known[i], outputs[i]);
      end
    end

    if (failures != 0) begin
      $display("XSIM FAIL: %0d control outputs unknown after reset", failures);
    end else begin
      $display("XSIM PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("XSIM FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
