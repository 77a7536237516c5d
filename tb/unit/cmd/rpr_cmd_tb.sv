// Command unit bench

module rpr_cmd_tb
  import rpr_pkg::*;
#(
  parameter int LANES = 2
);

  logic               clk = 1'b0;
  logic               reset = 1'b1;
  logic               scan_en = 1'b0;
  logic               cmd_valid = 1'b0;
  logic               cmd_ready;
  logic [127:0]       cmd_data = '0;
  logic               cfg_accept = 1'b0;
  logic [1:0]         cfg_chroma_col = 2'b11;
  logic [31:0]        cfg_cur_win = '0;
  logic [16*32-1:0]   cfg_ref_win = '0;
  logic               busy;
  logic               fp_valid;
  logic               fp_ready = 1'b0;
  footprint_t         fp;
  logic               st_valid;
  logic               st_ready = 1'b0;
  hstrip_t            st;
  hlane_t [LANES-1:0] st_lane;
  logic               vs_valid;
  logic               vs_ready = 1'b0;
  vstrip_t            vs;

  rpr_cmd #(
    .LANES(LANES)
  ) dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .cfg_accept    (cfg_accept),
    .cfg_chroma_col(cfg_chroma_col),
    .cfg_cur_win   (cfg_cur_win),
    .cfg_ref_win   (cfg_ref_win),
    .busy          (busy),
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

  always #5 clk = ~clk;

  int          cycle = 0;
  int          errors = 0;
  int          stall = 0;
  int          gap = 0;
  int          out_file;
  string       stim_name;
  string       out_name;

  // count cycles and log every transfer
  footprint_t         fp_held;
  hstrip_t            st_held;
  hlane_t [LANES-1:0] lane_held;
  vstrip_t            vs_held;
  logic               fp_waiting = 1'b0;
  logic               st_waiting = 1'b0;
  logic               vs_waiting = 1'b0;
  logic               accept_last = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset) begin
      if (fp_waiting && (!fp_valid || fp != fp_held)) begin
        $display("ERROR cycle %0d: footprint changed while waiting", cycle);
        errors = errors + 1;
      end
      if (st_waiting && (!st_valid || st != st_held || st_lane != lane_held)) begin
        $display("ERROR cycle %0d: horizontal strip changed while waiting", cycle);
        errors = errors + 1;
      end
      if (vs_waiting && (!vs_valid || vs != vs_held)) begin
        $display("ERROR cycle %0d: vertical strip changed while waiting", cycle);
        errors = errors + 1;
      end
      if (cmd_ready && !accept_last) begin
        $display("ERROR cycle %0d: cmd_ready high one cycle after cfg_accept was low", cycle);
        errors = errors + 1;
      end
      if (cmd_valid && cmd_ready) begin
        $fdisplay(out_file, "A %0d %h", cycle, cmd_data);
      end
      if (fp_valid && fp_ready) begin
        $fdisplay(out_file, "F %0d %h", cycle, fp);
      end
      if (st_valid && st_ready) begin
        $fdisplay(out_file, "S %0d %h %h", cycle, st, st_lane);
      end
      if (vs_valid && vs_ready) begin
        $fdisplay(out_file, "V %0d %h", cycle, vs);
      end
    end
    fp_waiting  <= fp_valid & ~fp_ready;
    st_waiting  <= st_valid & ~st_ready;
    vs_waiting  <= vs_valid & ~vs_ready;
    fp_held     <= fp;
    st_held     <= st;
    lane_held   <= st_lane;
    vs_held     <= vs;
    accept_last <= cfg_accept;
  end

  // drive random ready stalls
  always @(negedge clk) begin
    fp_ready <= ($urandom_range(99) >= stall);
    st_ready <= ($urandom_range(99) >= stall);
    vs_ready <= ($urandom_range(99) >= stall);
  end

  // wait until the unit holds no command
  task automatic drain();
    int quiet;
    quiet = 0;
    while (quiet < 3) begin
      @(negedge clk);
      quiet = (busy || cmd_ready) ? 0 : quiet + 1;
    end
  endtask

  initial begin
    int    stim_file;
    int    items;
    int    commands;
    logic  taken;
    string kind;
    logic [127:0]     command;
    logic [1:0]       collocated;
    logic [31:0]      cur_window;
    logic [16*32-1:0] ref_windows;

    if (!$value$plusargs("stim=%s", stim_name)) begin
      $fatal(1, "no +stim file");
    end
    if (!$value$plusargs("out=%s", out_name)) begin
      $fatal(1, "no +out file");
    end
    if (!$value$plusargs("stall=%d", stall)) begin
      stall = 30;
    end
    if (!$value$plusargs("gap=%d", gap)) begin
      gap = 30;
    end
    stim_file = $fopen(stim_name, "r");
    out_file  = $fopen(out_name, "w");
    commands  = 0;

    // hold reset for eight cycles
    repeat (8) @(negedge clk);
    reset = 1'b0;

    while (!$feof(stim_file)) begin
      items = $fscanf(stim_file, "%s", kind);
      if (items != 1) begin
        break;
      end
      if (kind == "cfg") begin
        items = $fscanf(stim_file, "%h %h %h", collocated, cur_window, ref_windows);
        cfg_accept = 1'b0;
        drain();
        cfg_chroma_col = collocated;
        cfg_cur_win    = cur_window;
        cfg_ref_win    = ref_windows;
        @(negedge clk);
        cfg_accept = 1'b1;
      end else if (kind == "cmd") begin
        items = $fscanf(stim_file, "%h", command);
        while ($urandom_range(99) < gap) begin
          @(negedge clk);
        end
        cmd_valid = 1'b1;
        cmd_data  = command;
        taken     = 1'b0;
        while (!taken) begin
          taken = cmd_ready;
          @(negedge clk);
        end
        cmd_valid = 1'b0;
        cmd_data  = '0;
        commands  = commands + 1;
        if (commands % 200 == 0) begin
          $display("sent %0d commands by cycle %0d", commands, cycle);
        end
      end
    end

    cfg_accept = 1'b0;
    drain();
    $display("sent %0d commands in %0d cycles, %0d protocol errors", commands, cycle, errors);
    $fclose(out_file);
    $finish;
  end

endmodule
