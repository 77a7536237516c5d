// Reset synchronizer

module rpr_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The raw reset is sampled like any asynchronous input, so its assertion
  // reaches the domain two edges later and every register resets synchronously.
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  assign reset = stage2;

endmodule
