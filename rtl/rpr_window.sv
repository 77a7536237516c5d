// Window manager and buffer

module rpr_window
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               fp_valid,
  output logic               fp_ready,
  input  footprint_t         fp,

  input  logic               st_valid,
  output logic               st_ready,
  input  hstrip_t            st,
  input  hlane_t [LANES-1:0] st_lane,

  output logic               req_valid,
  input  logic               req_ready,
  output logic [63:0]        req_data,

  input  logic               fill_valid,
  input  logic [239:0]       fill_data,

  output logic               seg_valid,
  output logic [239:0]       seg_data,
  output hlane_t [LANES-1:0] seg_lane,
  input  logic               credit_return,

  output logic               idle,
  output logic               ev_conflict,
  output logic               ev_fill_wait,
  output logic               ev_req_stall
);

  logic               finish;
  logic               head_valid;
  logic               head_done;
  logic               head_ready;
  logic               head_lookup;
  logic [6:0]         rows_done;
  logic [11:0]        requested;
  logic [11:0]        written;
  logic               request_room;
  logic               request_push;
  logic [35:0]        request_data;
  logic               write_valid;
  logic [6:0]         write_row;
  logic [1:0]         write_slot;
  logic [239:0]       write_data;
  logic               read_issue;
  logic [6:0]         read_row;
  logic [3:0]         read_wcol;
  hlane_t [LANES-1:0] read_lane;
  logic               conflict;
  logic               fill_wait;
  logic               lookup_busy;
  logic               request_busy;
  logic               reader_busy;
  logic               banks_busy;

  rpr_window_lookup u_lookup (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .fp_valid    (fp_valid),
    .fp_ready    (fp_ready),
    .fp          (fp),
    .finish      (finish),
    .head_valid  (head_valid),
    .head_done   (head_done),
    .head_ready  (head_ready),
    .head_lookup (head_lookup),
    .rows_done   (rows_done),
    .requested   (requested),
    .written     (written),
    .request_room(request_room),
    .request_push(request_push),
    .request_data(request_data),
    .busy        (lookup_busy)
  );

  rpr_window_request u_request (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (request_push),
    .push_data  (request_data),
    .room       (request_room),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_data   (req_data),
    .fill_valid (fill_valid),
    .fill_data  (fill_data),
    .write_valid(write_valid),
    .write_row  (write_row),
    .write_slot (write_slot),
    .write_data (write_data),
    .written    (written),
    .busy       (request_busy),
    .stall      (ev_req_stall)
  );

  rpr_window_reader #(
    .LANES(LANES)
  ) u_reader (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st           (st),
    .st_lane      (st_lane),
    .head_valid   (head_valid),
    .head_done    (head_done),
    .head_ready   (head_ready),
    .head_lookup  (head_lookup),
    .rows_done    (rows_done),
    .requested    (requested),
    .written      (written),
    .fill_write   (write_valid),
    .fill_half    (write_slot[0]),
    .credit_return(credit_return),
    .finish       (finish),
    .read_issue   (read_issue),
    .read_row     (read_row),
    .read_wcol    (read_wcol),
    .read_lane    (read_lane),
    .conflict     (conflict),
    .fill_wait    (fill_wait),
    .busy         (reader_busy)
  );

  rpr_window_banks #(
    .LANES(LANES)
  ) u_banks (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_row  (write_row),
    .write_slot (write_slot),
    .write_data (write_data),
    .read_issue (read_issue),
    .read_row   (read_row),
    .read_wcol  (read_wcol),
    .read_lane  (read_lane),
    .seg_valid  (seg_valid),
    .seg_data   (seg_data),
    .seg_lane   (seg_lane),
    .busy       (banks_busy)
  );

  // event pulses for the stall counters
  logic event_clk;

  rpr_clock_gate u_event_gate (
    .clk    (clk),
    .enable (conflict | fill_wait | ev_conflict | ev_fill_wait | reset),
    .test_en(scan_en),
    .gclk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (reset) begin
      ev_conflict <= 1'b0;
      ev_fill_wait <= 1'b0;
    end else begin
      ev_conflict <= conflict;
      ev_fill_wait <= fill_wait;
    end
  end

  assign idle = ~(lookup_busy | request_busy | reader_busy | banks_busy);

endmodule
