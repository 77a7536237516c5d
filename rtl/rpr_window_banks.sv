// Window bank channels and segment alignment

module rpr_window_banks
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               write_valid,
  input  logic [6:0]         write_row,
  input  logic [1:0]         write_slot,
  input  logic [239:0]       write_data,

  input  logic               read_issue,
  input  logic [6:0]         read_row,
  input  logic [3:0]         read_wcol,
  input  hlane_t [LANES-1:0] read_lane,

  output logic               seg_valid,
  output logic [239:0]       seg_data,
  output hlane_t [LANES-1:0] seg_lane,

  output logic               busy
);

  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] bank_rdata [8];
  logic [7:0]  ce_next;
  logic [7:0]  fill_bank;
  logic [7:0]  read_bank;

  // bank registers next to the macro pins
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic [2:0] offset;
    logic       column_high;
    logic [7:0] read_addr;
    logic       addr_clk;
    logic       wdata_clk;

    // word (b - wcol) mod 8 of the segment lies in this bank, in the next half row if the column wrapped
    assign offset = 3'(b) - read_wcol[2:0];
    assign read_bank[b] = read_issue & (offset < 3'd4);

    if (b == 7) begin : g_last
      assign column_high = read_wcol[3];
    end else begin : g_wrap
      assign column_high = read_wcol[3] ^ (3'(b) < read_wcol[2:0]);
    end
    assign read_addr = {read_row, column_high};
    assign fill_bank[b] = write_valid & (write_slot[0] == 1'(b / 4));
    assign ce_next[b] = fill_bank[b] | read_bank[b];

    rpr_clock_gate u_addr_gate (
      .clk    (clk),
      .enable (ce_next[b]),
      .test_en(scan_en),
      .gclk   (addr_clk)
    );

    logic [7:0]  addr;
    logic [59:0] wdata;

    always_ff @(posedge addr_clk) begin
      if (fill_bank[b]) begin
        addr <= {write_row, write_slot[1]};
      end else begin
        addr <= read_addr;
      end
    end

    rpr_clock_gate u_wdata_gate (
      .clk    (clk),
      .enable (fill_bank[b]),
      .test_en(scan_en),
      .gclk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= write_data[60*(b%4) +: 60];
    end

    assign bank_addr[b] = addr;
    assign bank_wdata[b] = {4'd0, wdata};

    rpr_sram_256x64 u_sram (
      .clk  (clk),
      .ce   (bank_ce[b]),
      .we   (bank_we[b]),
      .addr (bank_addr[b]),
      .wdata(bank_wdata[b]),
      .rdata(bank_rdata[b])
    );
  end

  logic bank_control_clk;

  rpr_clock_gate u_bank_control_gate (
    .clk    (clk),
    .enable ((|ce_next) | (|bank_ce) | reset),
    .test_en(scan_en),
    .gclk   (bank_control_clk)
  );

  always_ff @(posedge bank_control_clk) begin
    if (reset) begin
      bank_ce <= '0;
      bank_we <= '0;
    end else begin
      bank_ce <= ce_next;
      bank_we <= fill_bank;
    end
  end

  // W1: read in the bank registers, then in the SRAM
  logic               w1_valid;
  logic [2:0]         w1_wcol;
  hlane_t [LANES-1:0] w1_lane;
  logic               w2_valid;
  logic [2:0]         w2_wcol;
  hlane_t [LANES-1:0] w2_lane;

  logic w1_control_clk;
  logic w1_data_clk;
  logic w2_data_clk;

  rpr_clock_gate u_w1_control_gate (
    .clk    (clk),
    .enable (read_issue | w1_valid | w2_valid | reset),
    .test_en(scan_en),
    .gclk   (w1_control_clk)
  );

  always_ff @(posedge w1_control_clk) begin
    if (reset) begin
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      w1_valid <= read_issue;
      w2_valid <= w1_valid;
    end
  end

  rpr_clock_gate u_w1_data_gate (
    .clk    (clk),
    .enable (read_issue),
    .test_en(scan_en),
    .gclk   (w1_data_clk)
  );

  always_ff @(posedge w1_data_clk) begin
    w1_wcol <= read_wcol[2:0];
    w1_lane <= read_lane;
  end

  rpr_clock_gate u_w2_data_gate (
    .clk    (clk),
    .enable (w1_valid),
    .test_en(scan_en),
    .gclk   (w2_data_clk)
  );

  always_ff @(posedge w2_data_clk) begin
    w2_wcol <= w1_wcol;
    w2_lane <= w1_lane;
  end

  // W2: rotate the banks to the segment and register it
  logic [239:0] aligned;

  for (genvar i = 0; i < 4; i++) begin : g_align
    logic [2:0] bank;

    assign bank = w2_wcol + 3'(i);
    assign aligned[60*i +: 60] = bank_rdata[bank][59:0];
  end

  logic seg_control_clk;
  logic seg_data_clk;

  rpr_clock_gate u_seg_control_gate (
    .clk    (clk),
    .enable (w2_valid | seg_valid | reset),
    .test_en(scan_en),
    .gclk   (seg_control_clk)
  );

  always_ff @(posedge seg_control_clk) begin
    if (reset) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= w2_valid;
    end
  end

  rpr_clock_gate u_seg_data_gate (
    .clk    (clk),
    .enable (w2_valid),
    .test_en(scan_en),
    .gclk   (seg_data_clk)
  );

  always_ff @(posedge seg_data_clk) begin
    seg_data <= aligned;
    seg_lane <= w2_lane;
  end

  assign busy = w1_valid | w2_valid | (|bank_ce);

endmodule
