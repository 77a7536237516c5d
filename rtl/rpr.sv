// Flutemouth-RPR top

module rpr
  import rpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          cmd_valid,
  output logic          cmd_ready,
  input  logic [127:0]  cmd_data,

  output logic          req_valid,
  input  logic          req_ready,
  output logic [63:0]   req_data,

  input  logic          fill_valid,
  input  logic [239:0]  fill_data,

  output logic          pred_valid,
  input  logic          pred_ready,
  output logic [63:0]   pred_data,

  input  logic [527:0]  bus_in,
  output logic [527:0]  bus_out,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  localparam int CFG_BITS = 1 + 2 + 32 + 16 * 32;

  // resets
  logic clk_reset;
  logic pclk_reset;

  rpr_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset     (clk_reset)
  );

  rpr_reset_sync u_pclk_reset_sync (
    .clk       (pclk),
    .reset_n_in(presetn),
    .reset     (pclk_reset)
  );

  // configuration crossing
  logic                cfg_req;
  logic                cfg_ack;
  logic [CFG_BITS-1:0] cfg_data;
  logic                snap_req;
  logic                snap_ack;
  logic [127:0]        snap_data;
  logic                clk_reset_flag;
  logic                pclk_reset_flag;
  logic                clk_need_cfg;
  logic                clk_idle_flag;

  logic                cfg_accept;
  logic [1:0]          cfg_chroma_col;
  logic [31:0]         cfg_cur_win;
  logic [16*32-1:0]    cfg_ref_win;

  // unit links
  logic                cmd_busy;
  logic                block_idle;
  logic                window_idle;
  logic                rowfile_idle;
  logic                vfilter_idle;
  logic                hfilter_idle;

  logic                fp_valid;
  logic                fp_ready;
  footprint_t          fp;

  logic                st_valid;
  logic                st_ready;
  hstrip_t             st;
  hlane_t [LANES-1:0]  st_lane;

  logic                vs_valid;
  logic                vs_ready;
  vstrip_t             vs;

  logic                seg_valid;
  logic [239:0]        seg_data;
  hlane_t [LANES-1:0]  seg_lane;

  logic                hrow_valid;
  logic [LANES*16-1:0] hrow_data;
  logic                credit_return;

  logic                row_written;
  logic [4:0]          release_count;
  logic [7:0][3:0]     rd_slot;
  logic [7:0][LANES*16-1:0] rd_data;

  logic                ev_conflict;
  logic                ev_fill_wait;
  logic                ev_req_stall;
  logic                ev_pred_stall;

  assign block_idle = ~cmd_busy & window_idle & hfilter_idle & rowfile_idle & vfilter_idle;

  rpr_apb_regs #(
    .CFG_BITS(CFG_BITS)
  ) u_apb_regs (
    .pclk           (pclk),
    .reset          (pclk_reset),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack_async  (cfg_ack),
    .snap_req       (snap_req),
    .snap_ack_async (snap_ack),
    .snap_data      (snap_data),
    .clk_reset_async(clk_reset_flag),
    .need_cfg_async (clk_need_cfg),
    .idle_async     (clk_idle_flag),
    .reset_flag     (pclk_reset_flag)
  );

  rpr_cfg_shadow #(
    .CFG_BITS(CFG_BITS)
  ) u_cfg_shadow (
    .clk             (clk),
    .reset           (clk_reset),
    .scan_en         (scan_en),
    .cfg_req_async   (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .snap_req_async  (snap_req),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data),
    .pclk_reset_async(pclk_reset_flag),
    .reset_flag      (clk_reset_flag),
    .need_cfg        (clk_need_cfg),
    .idle_flag       (clk_idle_flag),
    .cmd_busy        (cmd_busy),
    .block_idle      (block_idle),
    .ev_conflict     (ev_conflict),
    .ev_fill_wait    (ev_fill_wait),
    .ev_req_stall    (ev_req_stall),
    .ev_pred_stall   (ev_pred_stall),
    .cfg_accept      (cfg_accept),
    .cfg_chroma_col  (cfg_chroma_col),
    .cfg_cur_win     (cfg_cur_win),
    .cfg_ref_win     (cfg_ref_win)
  );

  rpr_cmd #(
    .LANES(LANES)
  ) u_cmd (
    .clk           (clk),
    .reset         (clk_reset),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cfg_accept    (cfg_accept),
    .cfg_chroma_col(cfg_chroma_col),
    .cfg_cur_win   (cfg_cur_win),
    .cfg_ref_win   (cfg_ref_win),
    .busy          (cmd_busy),
    .fp_valid      (fp_valid),
    .fp_ready      (fp_ready),
    .fp            (fp),
    .st_valid      (st_valid),
    .st_ready      (st_ready),
    .st            (st),
    .st_lane       (st_lane),
    .vs_valid      (vs_valid),
    .vs_ready      (vs_ready),
    .vs            (vs)
  );

  rpr_window #(
    .LANES(LANES)
  ) u_window (
    .clk          (clk),
    .reset        (clk_reset),
    .scan_en      (scan_en),
    .fp_valid     (fp_valid),
    .fp_ready     (fp_ready),
    .fp           (fp),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st           (st),
    .st_lane      (st_lane),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_data     (req_data),
    .fill_valid   (fill_valid),
    .fill_data    (fill_data),
    .seg_valid    (seg_valid),
    .seg_data     (seg_data),
    .seg_lane     (seg_lane),
    .credit_return(credit_return),
    .idle         (window_idle),
    .ev_conflict  (ev_conflict),
    .ev_fill_wait (ev_fill_wait),
    .ev_req_stall (ev_req_stall)
  );

  rpr_hfilter #(
    .LANES(LANES)
  ) u_hfilter (
    .clk       (clk),
    .reset     (clk_reset),
    .scan_en   (scan_en),
    .seg_valid (seg_valid),
    .seg_data  (seg_data),
    .seg_lane  (seg_lane),
    .hrow_valid(hrow_valid),
    .hrow_data (hrow_data),
    .idle      (hfilter_idle)
  );

  rpr_rowfile #(
    .LANES(LANES)
  ) u_rowfile (
    .clk          (clk),
    .reset        (clk_reset),
    .scan_en      (scan_en),
    .hrow_valid   (hrow_valid),
    .hrow_data    (hrow_data),
    .credit_return(credit_return),
    .row_written  (row_written),
    .release_count(release_count),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .idle         (rowfile_idle)
  );

  rpr_vfilter #(
    .LANES(LANES)
  ) u_vfilter (
    .clk          (clk),
    .reset        (clk_reset),
    .scan_en      (scan_en),
    .vs_valid     (vs_valid),
    .vs_ready     (vs_ready),
    .vs           (vs),
    .row_written  (row_written),
    .release_count(release_count),
    .rd_slot      (rd_slot),
    .rd_data      (rd_data),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready),
    .pred_data    (pred_data),
    .idle         (vfilter_idle),
    .ev_pred_stall(ev_pred_stall)
  );

  rpr_bus_pipe #(
    .WIDTH(528)
  ) u_bus_pipe (
    .clk    (clk),
    .bus_in (bus_in),
    .bus_out(bus_out)
  );

  // scan chains are stitched into the netlist after synthesis
  assign scan_out = '0;

endmodule
