// Synchronizer model with random resolution

// Stands in for rpr_sync in the unit test. When the input has just changed,
// the first stage takes the old or the new value at random, as a flop that
// goes metastable resolves either way, so each crossing takes two or three
// cycles and parallel crossings can arrive one cycle apart.
module rpr_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] previous;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] != previous[i] && $urandom_range(0, 1) == 1) begin
        stage1[i] <= stage1[i];
      end else begin
        stage1[i] <= d[i];
      end
    end
    previous <= d;
    q        <= stage1;
  end

endmodule
