// APB registers and configuration crossing

module rpr_apb_regs #(
  parameter int CFG_BITS = 1 + 2 + 32 + 16 * 32
) (
  input  logic                pclk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  input  logic [3:0]          apb_pstrb,
  // The protection attributes are ignored, so no flop samples them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]          apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]         apb_prdata,
  output logic                apb_pready,
  output logic                apb_pslverr,

  output logic                cfg_req,
  output logic [CFG_BITS-1:0] cfg_data,
  input  logic                cfg_ack_async,
  output logic                snap_req,
  input  logic                snap_ack_async,
  input  logic [127:0]        snap_data,
  input  logic                clk_reset_async,
  input  logic                need_cfg_async,
  input  logic                idle_async,
  output logic                reset_flag
);

  // synchronize clk levels
  logic cfg_ack;
  logic snap_ack;
  logic clk_reset;
  logic need_cfg;
  logic clk_idle;

  rpr_sync u_cfg_ack_sync (
    .clk(pclk),
    .d  (cfg_ack_async),
    .q  (cfg_ack)
  );

  rpr_sync u_snap_ack_sync (
    .clk(pclk),
    .d  (snap_ack_async),
    .q  (snap_ack)
  );

  rpr_sync u_clk_reset_sync (
    .clk(pclk),
    .d  (clk_reset_async),
    .q  (clk_reset)
  );

  rpr_sync u_need_cfg_sync (
    .clk(pclk),
    .d  (need_cfg_async),
    .q  (need_cfg)
  );

  rpr_sync u_idle_sync (
    .clk(pclk),
    .d  (idle_async),
    .q  (clk_idle)
  );

  // register port inputs
  logic        psel_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;
  logic        setup_enable;
  logic        setup_clk;

  assign setup_enable = apb_psel & ~apb_penable;

  rpr_clock_gate u_setup_gate (
    .clk    (pclk),
    .enable (setup_enable),
    .test_en(scan_en),
    .gclk   (setup_clk)
  );

  // Address, data and strobes are held by the requester for the whole
  // access, so they are captured in the setup phase only.
  always_ff @(posedge setup_clk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr;
    pwdata_q <= apb_pwdata;
    pstrb_q  <= apb_pstrb;
  end

  // decode address
  logic       sel_ctrl;
  logic       sel_status;
  logic       sel_chroma;
  logic       sel_cur_win;
  logic       sel_counter;
  logic       sel_ref_win;
  logic       sel_config;
  logic       listed;
  logic [1:0] counter_index;
  logic [3:0] ref_index;

  assign sel_ctrl      = paddr_q == 12'h000;
  assign sel_status    = paddr_q == 12'h004;
  assign sel_chroma    = paddr_q == 12'h008;
  assign sel_cur_win   = paddr_q == 12'h00C;
  assign sel_counter   = (paddr_q[11:4] == 8'h01) & (paddr_q[1:0] == 2'b00);
  assign sel_ref_win   = (paddr_q[11:6] == 6'h01) & (paddr_q[1:0] == 2'b00);
  assign sel_config    = sel_ctrl | sel_chroma | sel_cur_win | sel_ref_win;
  assign listed        = sel_config | sel_status | sel_counter;
  assign counter_index = paddr_q[3:2];
  assign ref_index     = paddr_q[5:2];

  // classify access
  logic pending;
  logic responded;
  logic written;
  logic request;
  logic config_write;
  logic counter_read;
  logic simple;

  // A selected cycle is a new access unless one is pending or has just
  // completed. An access whose setup phase fell in the reset is then still
  // answered after the reset.
  assign request      = ((psel_q & ~apb_pready & ~responded) | pending) & ~reset;
  assign config_write = request & pwrite_q & sel_config;
  assign counter_read = request & ~pwrite_q & sel_counter;
  assign simple       = request & ~config_write & ~counter_read;

  // start configuration load
  logic cfg_idle;
  logic cfg_start;
  logic write_start;
  logic write_direct;
  logic write_regs;
  logic write_done;

  assign cfg_idle     = ~cfg_req & ~cfg_ack;
  assign cfg_start    = ~reset & cfg_idle & ~clk_reset & ((config_write & ~written) | need_cfg | reset_flag);
  assign write_start  = cfg_start & config_write & ~written;

  // While the main reset is seen, a write changes the registers without a
  // load. The clk side loads nothing until its reset flag falls, and that
  // load carries the write.
  assign write_direct = config_write & ~written & clk_reset & ~cfg_req;
  assign write_regs   = write_start | write_direct;
  assign write_done   = write_direct | (written & cfg_req & (cfg_ack | clk_reset));

  // run counter snapshot
  logic snap_idle;
  logic snap_start;
  logic snap_done;
  logic snap_error;

  assign snap_idle  = ~snap_req & ~snap_ack;
  assign snap_start = counter_read & ~clk_reset & snap_idle;
  assign snap_done  = counter_read & snap_req & snap_ack & ~clk_reset;
  assign snap_error = counter_read & clk_reset;

  // form response
  logic respond;
  logic error;

  assign respond = simple | write_done | snap_done | snap_error;
  assign error   = (simple & (pwrite_q | ~listed)) | snap_error;

  // update control state
  logic control_enable;
  logic control_clk;

  assign control_enable = reset | reset_flag | apb_psel | psel_q | pending | apb_pready | responded | cfg_req | snap_req | need_cfg;

  rpr_clock_gate u_control_gate (
    .clk    (pclk),
    .enable (control_enable),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      psel_q      <= 1'b0;
      pending     <= 1'b0;
      responded   <= 1'b0;
      written     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      cfg_req     <= 1'b0;
      snap_req    <= 1'b0;
      reset_flag  <= 1'b1;
    end else begin
      psel_q      <= apb_psel;
      pending     <= request & ~respond;
      responded   <= apb_pready;
      written     <= (written | write_start) & request & ~respond;
      apb_pready  <= respond;
      apb_pslverr <= respond & error;

      if (cfg_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack | clk_reset) begin
        cfg_req <= 1'b0;
      end

      if (snap_start) begin
        snap_req <= 1'b1;
      end else if (snap_ack | clk_reset) begin
        snap_req <= 1'b0;
      end

      if (cfg_req & cfg_ack) begin
        reset_flag <= 1'b0;
      end
    end
  end

  // write configuration registers
  logic              enable;
  logic [1:0]        chroma;
  logic [31:0]       cur_win;
  logic [15:0][31:0] ref_win;
  logic              data_reset;
  logic [31:0]       write_data;

  // Hold the configuration for the first reset cycle, in which cfg_req
  // falls. clk may still load on the old request, and must see stable data.
  assign data_reset = reset & ~cfg_req;
  assign write_data = pwdata_q & {32{~reset}};

  logic ctrl_clk;
  logic chroma_clk;

  rpr_clock_gate u_ctrl_gate (
    .clk    (pclk),
    .enable ((write_regs & sel_ctrl & pstrb_q[0]) | data_reset),
    .test_en(scan_en),
    .gclk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    enable <= write_data[0];
  end

  rpr_clock_gate u_chroma_gate (
    .clk    (pclk),
    .enable ((write_regs & sel_chroma & pstrb_q[0]) | data_reset),
    .test_en(scan_en),
    .gclk   (chroma_clk)
  );

  always_ff @(posedge chroma_clk) begin
    chroma <= pwdata_q[1:0] | {2{reset}};
  end

  for (genvar b = 0; b < 4; b++) begin : g_cur_win
    logic       byte_clk;
    logic [7:0] value;

    rpr_clock_gate u_gate (
      .clk    (pclk),
      .enable ((write_regs & sel_cur_win & pstrb_q[b]) | data_reset),
      .test_en(scan_en),
      .gclk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= write_data[8*b+:8];
    end

    assign cur_win[8*b+:8] = value;
  end

  for (genvar i = 0; i < 16; i++) begin : g_ref_win
    logic ref_write;

    assign ref_write = write_regs & sel_ref_win & (ref_index == i);

    for (genvar b = 0; b < 4; b++) begin : g_byte
      logic       byte_clk;
      logic [7:0] value;

      rpr_clock_gate u_gate (
        .clk    (pclk),
        .enable ((ref_write & pstrb_q[b]) | data_reset),
        .test_en(scan_en),
        .gclk   (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        value <= write_data[8*b+:8];
      end

      assign ref_win[i][8*b+:8] = value;
    end
  end

  assign cfg_data = {ref_win, cur_win, chroma, enable};

  // select read data
  logic [31:0] read_data;
  logic        read_clk;

  assign read_data = ({32{sel_ctrl}} & {31'b0, enable})
                   | ({32{sel_status}} & {29'b0, ~cfg_idle, clk_reset, clk_idle})
                   | ({32{sel_chroma}} & {30'b0, chroma})
                   | ({32{sel_cur_win}} & cur_win)
                   | ({32{sel_ref_win}} & ref_win[ref_index])
                   | ({32{snap_done}} & snap_data[32*counter_index+:32]);

  rpr_clock_gate u_read_gate (
    .clk    (pclk),
    .enable (respond & ~pwrite_q),
    .test_en(scan_en),
    .gclk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    apb_prdata <= read_data;
  end

endmodule
