// Window input queue

module rpr_window_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full,
  output logic             empty
);

  localparam int PTR = $clog2(DEPTH);

  logic [PTR:0]   count;
  logic [PTR-1:0] read_ptr;
  logic [PTR-1:0] write_ptr;
  logic [WIDTH-1:0] entry [DEPTH];

  logic control_clk;
  logic do_push;
  logic do_pop;

  assign do_push = push & ~full;
  assign do_pop = pop & ~empty;

  // pointers and count
  rpr_clock_gate u_control_gate (
    .clk    (clk),
    .enable (do_push | do_pop | reset),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      count <= count + (PTR+1)'(do_push) - (PTR+1)'(do_pop);
      if (do_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      if (do_push) begin
        write_ptr <= write_ptr + 1'b1;
      end
    end
  end

  // entries, each loaded only when written
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    rpr_clock_gate u_entry_gate (
      .clk    (clk),
      .enable (do_push & (write_ptr == PTR'(i))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry[i] = data;
  end

  assign empty = (count == '0);
  assign full = (count == (PTR+1)'(DEPTH));
  assign head_valid = ~empty;
  assign head_data = entry[read_ptr];

endmodule
