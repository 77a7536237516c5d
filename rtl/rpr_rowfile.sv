// Row register file

module rpr_rowfile
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     hrow_valid,
  input  logic [LANES*16-1:0]      hrow_data,
  output logic                     credit_return,
  output logic                     row_written,
  input  logic [4:0]               release_count,
  input  logic [7:0][3:0]          rd_slot,
  output logic [7:0][LANES*16-1:0] rd_data,
  output logic                     idle
);

  localparam int ROW_BITS = LANES * 16;

  logic [ROW_BITS-1:0] skid [SKID_DEPTH];
  logic [3:0]          skid_head;
  logic [3:0]          skid_tail;
  logic [3:0]          skid_count;
  logic [ROW_BITS-1:0] slot [ROWFILE_ROWS];
  logic [3:0]          write_slot;
  logic [4:0]          occupancy;

  logic                skid_empty;
  logic                release_any;
  logic                slot_free;
  logic                write_fire;
  logic                skid_push;
  logic                skid_pop;
  logic [ROW_BITS-1:0] write_row;

  // pick the write source
  assign skid_empty  = skid_count == 4'd0;
  assign release_any = release_count != 5'd0;

  // A slot released in this cycle is claimed at once. Its old row is still
  // read in this cycle and registered by the vertical filter at the same edge
  // at which the new row lands.
  assign slot_free  = ~occupancy[4] | release_any;
  assign write_fire = (hrow_valid | ~skid_empty) & slot_free;
  assign skid_push  = hrow_valid & ~(skid_empty & slot_free);
  assign skid_pop   = write_fire & ~skid_empty;
  assign write_row  = skid_empty ? hrow_data : skid[skid_head];

  // skid buffer entries
  for (genvar e = 0; e < SKID_DEPTH; e++) begin : g_skid
    logic                entry_clk;
    logic [ROW_BITS-1:0] entry;

    rpr_clock_gate u_gate (
      .clk    (clk),
      .enable (skid_push & (skid_tail == 4'(e))),
      .test_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= hrow_data;
    end

    assign skid[e] = entry;
  end

  // row slots
  for (genvar s = 0; s < ROWFILE_ROWS; s++) begin : g_slot
    logic                slot_clk;
    logic [ROW_BITS-1:0] row;

    rpr_clock_gate u_gate (
      .clk    (clk),
      .enable (write_fire & (write_slot == 4'(s))),
      .test_en(scan_en),
      .gclk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row <= write_row;
    end

    assign slot[s] = row;
  end

  // pointers and counts
  logic control_clk;

  rpr_clock_gate u_control_gate (
    .clk    (clk),
    .enable (reset | hrow_valid | write_fire | release_any | row_written),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      skid_head   <= 4'd0;
      skid_tail   <= 4'd0;
      skid_count  <= 4'd0;
      write_slot  <= 4'd0;
      occupancy   <= 5'd0;
      row_written <= 1'b0;
    end else begin
      if (skid_push) begin
        skid_tail <= (skid_tail == 4'(SKID_DEPTH - 1)) ? 4'd0 : skid_tail + 4'd1;
      end
      if (skid_pop) begin
        skid_head <= (skid_head == 4'(SKID_DEPTH - 1)) ? 4'd0 : skid_head + 4'd1;
      end
      skid_count  <= skid_count + 4'(skid_push) - 4'(skid_pop);
      write_slot  <= write_slot + 4'(write_fire);
      occupancy   <= occupancy + 5'(write_fire) - release_count;
      row_written <= write_fire;
    end
  end

  // The window counts the credit on arrival, so the registered write pulse
  // serves as the credit too.
  assign credit_return = row_written;

  // read ports
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      rd_data[p] = slot[rd_slot[p]];
    end
  end

  assign idle = skid_empty;

endmodule
