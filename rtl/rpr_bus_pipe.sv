// Loop-filter bus crossing

module rpr_bus_pipe #(
  parameter int WIDTH = 528
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  logic [WIDTH-1:0] west_stage;
  logic [WIDTH-1:0] east_stage;

  // Run on the free clock with no reset, because the bus protocol belongs to
  // the reconstruction block and this block cannot tell when the bus is idle.
  always_ff @(posedge clk) begin
    west_stage <= bus_in;
    east_stage <= west_stage;
  end

  assign bus_out = east_stage;

endmodule
