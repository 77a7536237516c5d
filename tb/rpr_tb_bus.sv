// Loop-filter bus check

module rpr_tb_bus (
  input  logic         clk,
  output logic [527:0] bus_in,
  input  logic [527:0] bus_out
);

  import rpr_tb_pkg::*;

  localparam int MAX_PRINTED = 4;

  logic [527:0] sampled [2];
  int edges = 0;
  int changes = 0;
  int bus_errors = 0;

  initial begin
    bus_in = '0;
  end

  function automatic logic [527:0] random_word();
    logic [527:0] word;
    for (int i = 0; i < 17; i++) begin
      word[32 * i +: 32] = $urandom;
    end
    return word;
  endfunction

  // bus_out at an edge must equal bus_in of two edges before
  always @(posedge clk) begin
    if (edges >= 2 && bus_out !== sampled[1]) begin
      bus_errors++;
      if (bus_errors <= MAX_PRINTED) begin
        fail("bus_out differs from bus_in of two cycles before");
      end else begin
        errors++;
      end
    end
    sampled[1] = sampled[0];
    sampled[0] = bus_in;
    if (edges < 2) begin
      edges++;
    end

    // change the word on about one cycle in four
    if ($urandom % 4 == 0) begin
      bus_in <= #(drive_delay) random_word();
      changes++;
    end
  end

endmodule
