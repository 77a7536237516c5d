// Port protocol monitor

module rpr_tb_monitor (
  input logic        clk,
  input logic        pclk,
  input logic        rst_n,
  input logic        presetn,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic        req_valid,
  input logic        req_ready,
  input logic [63:0] req_data,
  input logic        pred_valid,
  input logic        pred_ready,
  input logic [63:0] pred_data,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  import rpr_tb_pkg::*;

  // The specification lets the valid outputs and cmd_ready fall within four cycles of a main reset.
  localparam int MAIN_RESET_EDGES = 4;
  localparam int APB_RESET_EDGES = 3;
  localparam int STALL_LIMIT = 40000;

  int main_low_edges = 0;
  int apb_low_edges = 0;
  bit previous_rst_n = 0;
  bit previous_req_valid = 0;
  bit previous_req_ready = 0;
  logic [63:0] previous_req_data = '0;
  bit previous_pred_valid = 0;
  bit previous_pred_ready = 0;
  logic [63:0] previous_pred_data = '0;
  realtime apb_fell_at = 0.0;
  longint unsigned cycles = 0;

  // stop the run at a protocol error, after the summary
  function automatic void protocol_error(string message);
    fail(message);
    print_summary();
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // main clock checks
  always @(posedge clk) begin
    cycles++;
    if (!rst_n) begin
      main_low_edges++;
    end else begin
      main_low_edges = 0;
    end
    if (main_low_edges >= MAIN_RESET_EDGES) begin
      judging = 1;
    end

    if (judging) begin
      assert (!$isunknown({cmd_ready, req_valid, pred_valid}))
      else protocol_error("cmd_ready, req_valid or pred_valid is unknown");

      if (main_low_edges > MAIN_RESET_EDGES) begin
        assert (!req_valid && !pred_valid && !cmd_ready)
        else protocol_error($sformatf("valid or ready high %0d cycles into the main reset", main_low_edges));
      end

      // Only a transfer between two edges outside the main reset obliges the source to hold.
      if (rst_n && previous_rst_n) begin
        if (previous_req_valid && !previous_req_ready) begin
          assert (req_valid && req_data == previous_req_data)
          else protocol_error("req_valid dropped or req_data changed while stalled");
        end
        if (previous_pred_valid && !previous_pred_ready) begin
          assert (pred_valid && pred_data == previous_pred_data)
          else protocol_error("pred_valid dropped or pred_data changed while stalled");
        end
      end

      if (register_model[ADDR_CTRL][0] == 1'b0 && !enable_write_in_flight && $realtime > enable_off_from) begin
        assert (!cmd_ready)
        else protocol_error("cmd_ready is high while ENABLE is 0");
      end
    end

    // track command state for STATUS reads
    if (!rst_n) begin
      last_main_reset_at = $realtime;
    end else if (sent_done < sent.size()) begin
      last_unfinished_at = $realtime;
    end else begin
      last_finished_at = $realtime;
    end

    // count stall cycles as the counters define them
    if (!rst_n) begin
      req_stall_cycles = 0;
      pred_stall_cycles = 0;
    end else begin
      if (req_valid && !req_ready) begin
        req_stall_cycles++;
      end
      if (pred_valid && !pred_ready) begin
        pred_stall_cycles++;
      end
    end

    previous_rst_n = rst_n;
    previous_req_valid = req_valid;
    previous_req_ready = req_ready;
    previous_req_data = req_data;
    previous_pred_valid = pred_valid;
    previous_pred_ready = pred_ready;
    previous_pred_data = pred_data;

    // watchdog on handshakes of any kind
    if ($realtime - last_progress > STALL_LIMIT * clk_period) begin
      fail($sformatf("watchdog: no handshake for %0d cycles", STALL_LIMIT));
      end_run();
    end
  end

  // APB clock checks
  always @(negedge presetn) begin
    apb_fell_at = $realtime;

    // A reset of the APB domain returns ENABLE to 0, so cmd_ready must fall after the crossing.
    reset_register_model();
    enable_off_from = $realtime + APB_RESET_EDGES * pclk_period + MAIN_RESET_EDGES * clk_period;
  end

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_edges++;
    end else begin
      apb_low_edges = 0;
    end
    if (apb_low_edges >= APB_RESET_EDGES) begin
      apb_judging = 1;
    end
    if (apb_judging) begin
      if (apb_low_edges > APB_RESET_EDGES) begin
        assert (!apb_pready)
        else protocol_error($sformatf("apb_pready high %0d pclk cycles into the APB reset", apb_low_edges));
      end
      if (presetn && apb_psel && apb_penable) begin
        assert (!$isunknown(apb_pready))
        else protocol_error("apb_pready is unknown in an access phase");
        if (apb_pready) begin
          assert (!$isunknown({apb_pslverr, apb_prdata}))
          else protocol_error("apb_pslverr or apb_prdata is unknown at completion");
        end
      end
    end
  end

endmodule
