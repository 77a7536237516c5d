// Top-level testbench

module rpr_tb;

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         req_valid;
  logic         req_ready;
  logic [63:0]  req_data;
  logic         fill_valid;
  logic [239:0] fill_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [63:0]  pred_data;
  logic [527:0] bus_in;
  logic [527:0] bus_out;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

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
    .scan_en    (1'b0),
    .scan_in    (16'h0),
    .scan_out   (scan_out)
  );

  rpr_tb_clocks clocks (
    .clk    (clk),
    .pclk   (pclk),
    .rst_n  (rst_n),
    .presetn(presetn)
  );

  rpr_tb_apb apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_pstrb  (apb_pstrb),
    .apb_pprot  (apb_pprot),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  rpr_tb_cache cache (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .fill_valid(fill_valid),
    .fill_data (fill_data)
  );

  rpr_tb_driver driver (
    .clk      (clk),
    .rst_n    (rst_n),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data (cmd_data)
  );

  rpr_tb_scoreboard scoreboard (
    .clk       (clk),
    .rst_n     (rst_n),
    .pred_valid(pred_valid),
    .pred_ready(pred_ready),
    .pred_data (pred_data)
  );

  rpr_tb_monitor monitor (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .pred_data  (pred_data),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  rpr_tb_bus bus (
    .clk    (clk),
    .bus_in (bus_in),
    .bus_out(bus_out)
  );

  rpr_tb_sequencer sequencer ();

endmodule
