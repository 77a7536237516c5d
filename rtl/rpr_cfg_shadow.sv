// Shadow configuration and stall counters

module rpr_cfg_shadow #(
  parameter int CFG_BITS = 1 + 2 + 32 + 16 * 32
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                cfg_req_async,
  input  logic [CFG_BITS-1:0] cfg_data,
  output logic                cfg_ack,
  input  logic                snap_req_async,
  output logic                snap_ack,
  output logic [127:0]        snap_data,
  input  logic                pclk_reset_async,
  output logic                reset_flag,
  output logic                need_cfg,
  output logic                idle_flag,

  input  logic                cmd_busy,
  input  logic                block_idle,
  input  logic                ev_conflict,
  input  logic                ev_fill_wait,
  input  logic                ev_req_stall,
  input  logic                ev_pred_stall,

  output logic                cfg_accept,
  output logic [1:0]          cfg_chroma_col,
  output logic [31:0]         cfg_cur_win,
  output logic [16*32-1:0]    cfg_ref_win
);

  // synchronize pclk levels
  logic cfg_req;
  logic snap_req;
  logic pclk_reset;

  rpr_sync u_cfg_req_sync (
    .clk(clk),
    .d  (cfg_req_async),
    .q  (cfg_req)
  );

  rpr_sync u_snap_req_sync (
    .clk(clk),
    .d  (snap_req_async),
    .q  (snap_req)
  );

  rpr_sync u_pclk_reset_sync (
    .clk(clk),
    .d  (pclk_reset_async),
    .q  (pclk_reset)
  );

  // decide handshake steps
  logic [3:0] hold_count;
  logic       hold_done;
  logic       request_seen;
  logic       load_pending;
  logic       load;
  logic       snap_load;

  assign hold_done    = &hold_count;
  assign load_pending = cfg_req & ~cfg_ack & ~reset_flag;
  assign snap_load    = snap_req & ~snap_ack & ~reset_flag;

  // Load one cycle after the request is seen, so that a command accepted
  // on the last cycle of cfg_accept has raised cmd_busy by then.
  assign load = request_seen & load_pending & ~cmd_busy;

  // update control state
  logic control_enable;
  logic control_clk;

  assign control_enable = reset | reset_flag | cfg_req | cfg_ack | request_seen | snap_req | snap_ack;

  rpr_clock_gate u_control_gate (
    .clk    (clk),
    .enable (control_enable),
    .test_en(scan_en),
    .gclk   (control_clk)
  );

  // The reset flag outlives the reset by at least 15 cycles and until both
  // requests are low. pclk therefore sees it before this side answers again,
  // and every request raised before that has been withdrawn.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      reset_flag   <= 1'b1;
      hold_count   <= '0;
      request_seen <= 1'b0;
      cfg_ack      <= 1'b0;
      need_cfg     <= 1'b1;
      snap_ack     <= 1'b0;
    end else begin
      if (~hold_done) begin
        hold_count <= hold_count + 4'd1;
      end

      if (hold_done & ~cfg_req & ~snap_req) begin
        reset_flag <= 1'b0;
      end

      request_seen <= load_pending & ~load;

      if (load) begin
        cfg_ack  <= 1'b1;
        need_cfg <= 1'b0;
      end else if (~cfg_req) begin
        cfg_ack <= 1'b0;
      end

      if (snap_load) begin
        snap_ack <= 1'b1;
      end else if (~snap_req) begin
        snap_ack <= 1'b0;
      end
    end
  end

  // load shadow configuration
  logic                shadow_clk;
  logic [CFG_BITS-1:0] shadow;

  rpr_clock_gate u_shadow_gate (
    .clk    (clk),
    .enable (load),
    .test_en(scan_en),
    .gclk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= cfg_data;
  end

  assign cfg_accept     = ~reset & ~need_cfg & shadow[0] & ~load_pending & ~pclk_reset;
  assign cfg_chroma_col = shadow[2:1];
  assign cfg_cur_win    = shadow[34:3];
  assign cfg_ref_win    = shadow[CFG_BITS-1:35];

  // copy idle status
  logic idle_clk;

  rpr_clock_gate u_idle_gate (
    .clk    (clk),
    .enable (reset | (block_idle ^ idle_flag)),
    .test_en(scan_en),
    .gclk   (idle_clk)
  );

  always_ff @(posedge idle_clk) begin
    idle_flag <= block_idle | reset;
  end

  // count stall events
  logic [3:0]        events;
  logic [3:0][31:0]  count;

  assign events = {ev_pred_stall, ev_req_stall, ev_fill_wait, ev_conflict};

  for (genvar i = 0; i < 4; i++) begin : g_counter
    logic        count_clk;
    logic [31:0] value;

    rpr_clock_gate u_gate (
      .clk    (clk),
      .enable (events[i] | reset),
      .test_en(scan_en),
      .gclk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        value <= '0;
      end else begin
        value <= value + 32'd1;
      end
    end

    assign count[i] = value;
  end

  // take counter snapshot
  logic snap_clk;

  rpr_clock_gate u_snap_gate (
    .clk    (clk),
    .enable (snap_load),
    .test_en(scan_en),
    .gclk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_data <= count;
  end

endmodule
