// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int MAX_CYCLES = 65536;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  logic          cmd_ready;
  logic          req_valid;
  logic [63:0]   req_data;
  logic          pred_valid;
  logic [63:0]   pred_data;
  logic [527:0]  bus_out;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  // Hold every functional input at a known idle value, so that only the
  // chains can bring unknown values to the flops.
  rpr dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .pclk       (pclk),
    .presetn    (1'b1),
    .cmd_valid  (1'b0),
    .cmd_ready  (cmd_ready),
    .cmd_data   (128'd0),
    .req_valid  (req_valid),
    .req_ready  (1'b1),
    .req_data   (req_data),
    .fill_valid (1'b0),
    .fill_data  (240'd0),
    .pred_valid (pred_valid),
    .pred_ready (1'b1),
    .pred_data  (pred_data),
    .bus_in     (528'd0),
    .bus_out    (bus_out),
    .apb_psel   (1'b0),
    .apb_penable(1'b0),
    .apb_pwrite (1'b0),
    .apb_paddr  (12'd0),
    .apb_pwdata (32'd0),
    .apb_pstrb  (4'd0),
    .apb_pprot  (3'd0),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run pclk at twice the rate of clk, with every clk edge on a pclk edge,
  // so that a flop on the wrong clock breaks its chain's pattern.
  initial begin
    forever begin
      #5 clk = 1'b1;
      #10 clk = 1'b0;
      #5;
    end
  end

  initial begin
    forever begin
      #5 pclk = 1'b1;
      #5 pclk = 1'b0;
    end
  end

  logic [15:0] pattern [MAX_CYCLES];
  int          cycles;
  string       pattern_file;
  string       trace_file;
  int          trace;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("trace=%s", trace_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN FAIL: +pattern, +trace and +cycles are needed");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: %0d cycles asked, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    if (trace == 0) begin
      $display("SCAN FAIL: cannot write %s", trace_file);
      $finish;
    end
    $display("scan: shifting %0d pclk cycles from %s", cycles, pattern_file);

    // Drive each bit at a falling edge of pclk and sample scan_out just
    // before the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge pclk);
      scan_in = pattern[cycle];
      #4;
      $fdisplay(trace, "%b", scan_out);
      if (cycle % 200 == 0) begin
        $display("scan: pclk cycle %0d, scan_out %b", cycle, scan_out);
      end
    end
    $fclose(trace);
    $display("scan: trace written to %s", trace_file);
    $finish;
  end

endmodule
