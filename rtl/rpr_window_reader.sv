// Window read sequencer

module rpr_window_reader
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               st_valid,
  output logic               st_ready,
  input  hstrip_t            st,
  input  hlane_t [LANES-1:0] st_lane,

  input  logic               head_valid,
  input  logic               head_done,
  input  logic               head_ready,
  input  logic               head_lookup,
  input  logic [6:0]         rows_done,
  input  logic [11:0]        requested,
  input  logic [11:0]        written,

  input  logic               fill_write,
  input  logic               fill_half,
  input  logic               credit_return,

  output logic               finish,
  output logic               read_issue,
  output logic [6:0]         read_row,
  output logic [3:0]         read_wcol,
  output hlane_t [LANES-1:0] read_lane,

  output logic               conflict,
  output logic               fill_wait,
  output logic               busy
);

  typedef struct packed {
    logic               last;
    logic [6:0]         row0;
    logic [6:0]         nrows_m1;
    logic [3:0]         wcol;
    hlane_t [LANES-1:0] lane;
  } strip_t;

  // strip queue, with the window row of the first row worked out on entry
  strip_t     strip_in;
  strip_t     strip;
  logic       strip_valid;
  logic       strip_full;
  logic       strip_empty;
  logic [1:0] strip_k;
  logic       last_row;

  assign strip_k = st.comp + {st.refid[0], 1'b0};
  assign strip_in.last = st.last;
  assign strip_in.row0 = {st.row0[6:5] + strip_k, st.row0[4:0]};
  assign strip_in.nrows_m1 = st.nrows - 7'd1;
  assign strip_in.wcol = st.wcol;
  assign strip_in.lane = st_lane;

  rpr_window_fifo #(
    .WIDTH($bits(strip_t)),
    .DEPTH(4)
  ) u_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (st_valid),
    .push_data (strip_in),
    .pop       (read_issue & last_row),
    .head_valid(strip_valid),
    .head_data (strip),
    .full      (strip_full),
    .empty     (strip_empty)
  );

  assign st_ready = ~strip_full;

  // fill rule: the footprint's watermark, or every beat requested so far written
  logic [6:0] row_index;
  logic [3:0] credits;
  logic       caught_up;
  logic       fill_ok;
  logic       wanted;
  logic       bank_clash;

  assign caught_up = (requested == written);
  assign fill_ok = (head_done & head_ready) | (caught_up & (head_done | (head_lookup & (rows_done > row_index))));
  assign wanted = strip_valid & head_valid;

  // a fill beat takes banks 0 to 3 or 4 to 7; a segment from a column that is not a multiple of 4 takes both halves
  assign bank_clash = fill_write & ((strip.wcol[1:0] != 2'd0) | (strip.wcol[2] == fill_half));

  assign read_issue = wanted & fill_ok & (credits != 4'd0) & ~bank_clash;
  assign last_row = (row_index == strip.nrows_m1);
  assign finish = read_issue & last_row & strip.last;
  assign conflict = wanted & fill_ok & (credits != 4'd0) & bank_clash;
  assign fill_wait = wanted & ~fill_ok;

  assign read_row = strip.row0 + row_index;
  assign read_wcol = strip.wcol;
  assign read_lane = strip.lane;

  // row index and credits
  logic control_clk;

  rpr_clock_gate u_control_gate (
    .clk    (clk),
    .enable (read_issue | credit_return | reset),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      row_index <= '0;
      credits <= 4'(SKID_DEPTH);
    end else begin
      credits <= credits - 4'(read_issue) + 4'(credit_return);
      if (read_issue) begin
        if (last_row) begin
          row_index <= '0;
        end else begin
          row_index <= row_index + 7'd1;
        end
      end
    end
  end

  assign busy = ~strip_empty;

endmodule
