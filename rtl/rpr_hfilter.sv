// Horizontal filter

module rpr_hfilter
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 seg_valid,
  input  logic [239:0]         seg_data,
  input  hlane_t [LANES-1:0]   seg_lane,

  output logic                 hrow_valid,
  output logic [LANES*16-1:0]  hrow_data,
  output logic                 idle
);

  localparam int OFFSETS = 17;

  // stage valid bits
  logic       valid_clk;
  logic [4:0] valid;

  rpr_clock_gate u_valid_gate (
    .clk    (clk),
    .enable (reset | seg_valid | ~idle),
    .test_en(scan_en),
    .gclk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], seg_valid};
    end
  end

  assign idle       = ~|valid;
  assign hrow_valid = valid[4];

  // H0: register the segment and decode each lane's offset
  logic                           h0_clk;
  logic [23:0][9:0]               h0_samples;
  logic [LANES-1:0][3:0]          h0_tsel;
  logic [LANES-1:0][4:0]          h0_phase;
  logic [LANES-1:0][OFFSETS-1:0]  h0_select;
  logic [LANES-1:0][OFFSETS-1:0]  offset_onehot;

  for (genvar l = 0; l < LANES; l++) begin : g_decode
    for (genvar o = 0; o < OFFSETS; o++) begin : g_offset
      assign offset_onehot[l][o] = (seg_lane[l].offset == 5'(o));
    end
  end

  rpr_clock_gate u_h0_gate (
    .clk    (clk),
    .enable (seg_valid),
    .test_en(scan_en),
    .gclk   (h0_clk)
  );

  always_ff @(posedge h0_clk) begin
    h0_samples <= seg_data;
    for (int l = 0; l < LANES; l++) begin
      h0_tsel[l]   <= seg_lane[l].tsel;
      h0_phase[l]  <= seg_lane[l].phase;
      h0_select[l] <= offset_onehot[l];
    end
  end

  // H1: gather the taps and look up the coefficients
  logic                        h1_clk;
  logic [LANES-1:0][7:0][9:0]  gathered;
  logic [LANES-1:0][7:0][7:0]  table_coef;
  logic [LANES-1:0][7:0][9:0]  h1_sample;
  logic [LANES-1:0][7:0][7:0]  h1_coef;

  for (genvar l = 0; l < LANES; l++) begin : g_gather
    for (genvar t = 0; t < 8; t++) begin : g_tap
      always_comb begin
        gathered[l][t] = '0;
        for (int o = 0; o < OFFSETS; o++) begin
          gathered[l][t] = gathered[l][t] | ({10{h0_select[l][o]}} & h0_samples[o+t]);
        end
      end
    end

    rpr_coef u_coef (
      .tsel (h0_tsel[l]),
      .phase(h0_phase[l]),
      .coef (table_coef[l])
    );
  end

  rpr_clock_gate u_h1_gate (
    .clk    (clk),
    .enable (valid[0]),
    .test_en(scan_en),
    .gclk   (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    h1_sample <= gathered;
    h1_coef   <= table_coef;
  end

  // H2 to H4: multiply-accumulate and shift1
  for (genvar l = 0; l < LANES; l++) begin : g_mac
    rpr_mac8 #(
      .SAMPLE_BITS  (10),
      .SAMPLE_SIGNED(1'b0),
      .SHIFT        (2),
      .OUT_BITS     (16),
      .ADDEND       (0)
    ) u_mac (
      .clk    (clk),
      .scan_en(scan_en),
      .load   (valid[3:1]),
      .sample (h1_sample[l]),
      .coef   (h1_coef[l]),
      .result (hrow_data[16*l +: 16])
    );
  end

endmodule
