// Carry-save tree level

module rpr_mac8_level #(
  parameter int ROWS_IN = 3,
  parameter int WIDTH   = 16
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]           rows_in,
  output logic [ROWS_IN-ROWS_IN/3-1:0][WIDTH-1:0] rows_out
);

  localparam int GROUPS = ROWS_IN / 3;
  localparam int SPARE  = ROWS_IN - 3 * GROUPS;

  // compress each group of three rows to sum and carry
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] a;
    logic [WIDTH-1:0] b;
    logic [WIDTH-1:0] c;
    logic [WIDTH-2:0] majority;

    assign a = rows_in[3*g];
    assign b = rows_in[3*g+1];
    assign c = rows_in[3*g+2];

    assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

    assign rows_out[2*g]   = a ^ b ^ c;
    assign rows_out[2*g+1] = {majority, 1'b0};
  end

  // pass leftover rows
  for (genvar s = 0; s < SPARE; s++) begin : g_spare
    assign rows_out[2*GROUPS+s] = rows_in[3*GROUPS+s];
  end

endmodule
