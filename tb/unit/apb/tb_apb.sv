// APB register unit testbench

`timescale 1ns/1ps

module tb_apb;

  localparam int CFG_BITS = 1 + 2 + 32 + 16 * 32;
  localparam logic [CFG_BITS-1:0] CFG_RESET = CFG_BITS'(3) << 1;
  localparam int APB_TIMEOUT = 400;

  // clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  pclk_phase;

  initial begin
    if (!$value$plusargs("pclk_phase=%f", pclk_phase)) begin
      pclk_phase = 0.0;
    end
  end

  always #0.5 clk = ~clk;

  initial begin
    #(pclk_phase);
    forever #2.5 pclk = ~pclk;
  end

  // stimulus
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [3:0]   pstrb = '0;
  logic         cmd_busy = 1'b0;
  logic         block_idle = 1'b1;
  logic [3:0]   events = '0;
  logic         events_on = 1'b0;

  // design under test
  logic                clk_reset;
  logic                pclk_reset;
  logic [31:0]         prdata;
  logic                pready;
  logic                pslverr;
  logic                cfg_req;
  logic                cfg_ack;
  logic [CFG_BITS-1:0] cfg_data;
  logic                snap_req;
  logic                snap_ack;
  logic [127:0]        snap_data;
  logic                clk_reset_flag;
  logic                pclk_reset_flag;
  logic                need_cfg;
  logic                idle_flag;
  logic                cfg_accept;
  logic [1:0]          cfg_chroma_col;
  logic [31:0]         cfg_cur_win;
  logic [16*32-1:0]    cfg_ref_win;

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

  rpr_apb_regs #(
    .CFG_BITS(CFG_BITS)
  ) u_apb_regs (
    .pclk           (pclk),
    .reset          (pclk_reset),
    .scan_en        (1'b0),
    .apb_psel       (psel),
    .apb_penable    (penable),
    .apb_pwrite     (pwrite),
    .apb_paddr      (paddr),
    .apb_pwdata     (pwdata),
    .apb_pstrb      (pstrb),
    .apb_pprot      (3'b000),
    .apb_prdata     (prdata),
    .apb_pready     (pready),
    .apb_pslverr    (pslverr),
    .cfg_req        (cfg_req),
    .cfg_data       (cfg_data),
    .cfg_ack_async  (cfg_ack),
    .snap_req       (snap_req),
    .snap_ack_async (snap_ack),
    .snap_data      (snap_data),
    .clk_reset_async(clk_reset_flag),
    .need_cfg_async (need_cfg),
    .idle_async     (idle_flag),
    .reset_flag     (pclk_reset_flag)
  );

  rpr_cfg_shadow #(
    .CFG_BITS(CFG_BITS)
  ) u_cfg_shadow (
    .clk             (clk),
    .reset           (clk_reset),
    .scan_en         (1'b0),
    .cfg_req_async   (cfg_req),
    .cfg_data        (cfg_data),
    .cfg_ack         (cfg_ack),
    .snap_req_async  (snap_req),
    .snap_ack        (snap_ack),
    .snap_data       (snap_data),
    .pclk_reset_async(pclk_reset_flag),
    .reset_flag      (clk_reset_flag),
    .need_cfg        (need_cfg),
    .idle_flag       (idle_flag),
    .cmd_busy        (cmd_busy),
    .block_idle      (block_idle),
    .ev_conflict     (events[0]),
    .ev_fill_wait    (events[1]),
    .ev_req_stall    (events[2]),
    .ev_pred_stall   (events[3]),
    .cfg_accept      (cfg_accept),
    .cfg_chroma_col  (cfg_chroma_col),
    .cfg_cur_win     (cfg_cur_win),
    .cfg_ref_win     (cfg_ref_win)
  );

  logic [CFG_BITS-1:0] shadow;

  assign shadow = {cfg_ref_win, cfg_cur_win, cfg_chroma_col, u_cfg_shadow.shadow[0]};

  // error log
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0.1f ns ERROR %s", $realtime, message);
    end
  endtask

  // register model
  logic [CFG_BITS-1:0] model = CFG_RESET;
  logic [3:0][31:0]    count_model = '0;

  function automatic logic [31:0] model_read(input logic [11:0] addr);
    if (addr == 12'h000) begin
      return {31'b0, model[0]};
    end
    if (addr == 12'h008) begin
      return {30'b0, model[2:1]};
    end
    if (addr == 12'h00C) begin
      return model[34:3];
    end
    return model[35 + 32 * int'(addr[5:2]) +: 32];
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    if (addr == 12'h000) begin
      if (strobe[0]) model[0] = data[0];
    end else if (addr == 12'h008) begin
      if (strobe[0]) model[2:1] = data[1:0];
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) begin
          if (addr == 12'h00C) begin
            model[3 + 8 * b +: 8] = data[8 * b +: 8];
          end else begin
            model[35 + 32 * int'(addr[5:2]) + 8 * b +: 8] = data[8 * b +: 8];
          end
        end
      end
    end
  endtask

  // Drive and sample at the falling edge. The outputs are registers, so
  // the value seen mid-cycle is the one that the next rising edge samples.
  typedef enum {DONE, ABORTED, TIMEOUT} outcome_t;
  realtime done_time = 0.0;
  realtime presetn_rise_time = 0.0;

  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     input logic [3:0] strobe, output logic [31:0] rdata, output logic err,
                     output outcome_t outcome, output int cycles);
    @(negedge pclk);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = write ? data : $urandom;
    pstrb   = write ? strobe : 4'b0;
    cycles  = 0;
    outcome = TIMEOUT;
    rdata   = '0;
    err     = 1'b0;
    @(negedge pclk);
    penable = 1'b1;
    while (cycles < APB_TIMEOUT) begin
      if (!presetn) begin
        outcome = ABORTED;
        break;
      end
      if (pready) begin
        rdata   = prdata;
        err     = pslverr;
        outcome = DONE;
        break;
      end
      @(negedge pclk);
      cycles++;
    end
    if (outcome == DONE) begin
      @(posedge pclk);
      done_time = $realtime;
      #0.1;
    end
    psel    = 1'b0;
    penable = 1'b0;
    if (outcome == TIMEOUT) begin
      fail($sformatf("APB access to 0x%03x hangs", addr));
    end
  endtask

  // Write and expect an OKAY, updating the model.
  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] rdata;
    logic        err;
    outcome_t    outcome;
    int          cycles;
    apb(1'b1, addr, data, strobe, rdata, err, outcome, cycles);
    checks++;
    if (outcome == DONE) begin
      if (err) begin
        fail($sformatf("write to 0x%03x gives pslverr", addr));
      end
      model_write(addr, data, strobe);
    end
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        err;
    outcome_t    outcome;
    int          cycles;
    apb(1'b0, addr, '0, '0, rdata, err, outcome, cycles);
    checks++;
    if (outcome == DONE && (err || rdata !== expected)) begin
      fail($sformatf("read 0x%03x gives %08x err %0d, expected %08x", addr, rdata, err, expected));
    end
  endtask

  task automatic error_check(input logic write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic        err;
    outcome_t    outcome;
    int          cycles;
    apb(write, addr, $urandom, 4'hf, rdata, err, outcome, cycles);
    checks++;
    if (outcome == DONE && (!err || rdata !== '0)) begin
      fail($sformatf("%s 0x%03x gives err %0d data %08x, expected pslverr", write ? "write" : "read", addr, err, rdata));
    end
  endtask

  // events and counter model
  always @(negedge clk) begin
    events = events_on ? 4'($urandom) : 4'b0;
  end

  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (clk_reset) begin
        count_model[i] <= '0;
      end else if (events[i]) begin
        count_model[i] <= count_model[i] + 1;
      end
    end
  end

  // monitors
  realtime cfg_data_changed = 0.0;
  realtime snap_data_changed = 0.0;
  logic    write_in_flight = 1'b0;

  always @(cfg_data) begin
    cfg_data_changed = $realtime;
  end

  always @(snap_data) begin
    snap_data_changed = $realtime;
  end

  // Check the load captures settled data. The clocks are asynchronous, so
  // a change within one clk period of a load, on either side, could fall on
  // the load edge at another phase.
  realtime last_load = -10.0;

  always @(posedge clk) begin
    if (u_cfg_shadow.load) begin
      last_load = $realtime;
      if ($realtime - cfg_data_changed < 1.0) begin
        fail($sformatf("clk loads cfg_data %0.3f ns after it changed", $realtime - cfg_data_changed));
      end
    end
  end

  always @(cfg_data) begin
    if ($realtime - last_load < 1.0) begin
      fail($sformatf("cfg_data changes %0.3f ns after a load", $realtime - last_load));
    end
  end

  // check commands are accepted only with the registers loaded
  always @(posedge clk) begin
    if (cfg_accept && !write_in_flight && !pclk_reset && !pclk_reset_flag && shadow !== cfg_data) begin
      fail("cfg_accept high while the shadow differs from the registers");
    end
  end

  // check the snapshot is held while pclk samples it
  always @(posedge pclk) begin
    if (u_apb_regs.snap_done && $realtime - snap_data_changed < 4.99) begin
      fail("pclk samples snap_data less than a cycle after it changed");
    end
  end

  // check APB response rules
  logic [2:0] presetn_history = '0;
  logic       pclk_reset_held = 1'b0;

  always @(posedge pclk) begin
    presetn_history <= {presetn_history[1:0], ~presetn};
    pclk_reset_held <= pclk_reset;
  end

  // An access that presetn abandons may still see its response in the two
  // cycles that the reset takes through its synchronizer.
  always @(negedge pclk) begin
    if (pslverr && !pready) begin
      fail("pslverr without pready");
    end
    if (pready && !(psel && penable) && presetn && presetn_history == 3'b000 && !pclk_reset) begin
      fail("pready outside an access phase");
    end
    if (pready && pclk_reset && pclk_reset_held) begin
      fail("pready during the APB reset");
    end
  end

  // crossing cases reached
  int hit_direct_write = 0;
  int hit_load_abort = 0;
  int hit_snap_abort = 0;
  int hit_main_reset_ack = 0;
  int hit_main_reset_snap_ack = 0;
  int hit_flag_held = 0;
  int hit_apb_reset_request = 0;
  int hit_load_in_apb_reset = 0;

  always @(posedge pclk) begin
    if (u_apb_regs.write_direct) hit_direct_write++;
    if (cfg_req && u_apb_regs.clk_reset) hit_load_abort++;
    if (snap_req && u_apb_regs.clk_reset) hit_snap_abort++;
    if (pclk_reset && (cfg_req || snap_req)) hit_apb_reset_request++;
  end

  always @(posedge clk) begin
    if (clk_reset && cfg_ack) hit_main_reset_ack++;
    if (clk_reset && snap_ack) hit_main_reset_snap_ack++;
    if (clk_reset_flag && u_cfg_shadow.hold_done && (u_cfg_shadow.cfg_req || u_cfg_shadow.snap_req)) hit_flag_held++;
    if (u_cfg_shadow.load && pclk_reset) hit_load_in_apb_reset++;
  end

  task automatic coverage_report();
    $display("cases reached: direct writes %0d, load aborts %0d, snapshot aborts %0d", hit_direct_write,
             hit_load_abort, hit_snap_abort);
    $display("cases reached: main reset with cfg_ack %0d, with snap_ack %0d, flag held by a request %0d",
             hit_main_reset_ack, hit_main_reset_snap_ack, hit_flag_held);
    $display("cases reached: APB reset with a request %0d, load during APB reset %0d, first-cycle accesses %0d",
             hit_apb_reset_request, hit_load_in_apb_reset, first_accesses);
    if (hit_direct_write == 0 || hit_load_abort == 0 || hit_snap_abort == 0 || hit_main_reset_ack == 0
        || hit_main_reset_snap_ack == 0 || hit_apb_reset_request == 0) begin
      fail("the sweeps missed a crossing case");
    end
  endtask

  // reset helpers
  task automatic reset_pulse(input logic main, input logic apb_side, input int clk_cycles, input int pclk_cycles);
    fork
      begin
        if (main) begin
          rst_n = 1'b0;
          repeat (clk_cycles) @(posedge clk);
          #0.2;
          rst_n = 1'b1;
        end
      end
      begin
        if (apb_side) begin
          presetn = 1'b0;
          repeat (pclk_cycles) @(posedge pclk);
          #0.3;
          presetn = 1'b1;
          presetn_rise_time = $realtime;
        end
      end
    join
    if (apb_side) begin
      model = CFG_RESET;
    end
  endtask

  task automatic wait_settled(input string where);
    int cycles = 0;
    while ((pclk_reset_flag || clk_reset_flag || need_cfg || cfg_req || cfg_ack || snap_req || snap_ack
            || clk_reset || pclk_reset) && cycles < 5000) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= 5000) begin
      fail($sformatf("%s: crossing does not settle", where));
    end
    repeat (20) @(posedge pclk);
  endtask

  // counters through the snapshot
  task automatic counters_check(input string where);
    events_on = 1'b1;
    repeat (200 + $urandom_range(0, 50)) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 4; i++) begin
      read_check(12'h010 + 12'(4 * i), count_model[i]);
    end
    if (errors > 0) begin
      $display("%0.1f ns   after %s", $realtime, where);
    end
  endtask

  // The next load and the next snapshot must work after any interruption.
  task automatic recovery_check(input string where);
    logic [11:0] addr;
    logic [31:0] data;
    wait_settled(where);
    if (shadow !== cfg_data) begin
      fail($sformatf("%s: shadow differs from the registers after the reload", where));
    end
    if (cfg_data !== model) begin
      fail($sformatf("%s: registers differ from the model", where));
    end
    addr = 12'h040 + 12'(4 * $urandom_range(0, 15));
    data = $urandom;
    write_in_flight = 1'b1;
    write_ok(addr, data, 4'hf);
    write_ok(12'h000, 32'h1, 4'h1);
    write_in_flight = 1'b0;
    read_check(addr, data);
    if (shadow !== model || cfg_accept !== 1'b1) begin
      fail($sformatf("%s: next load leaves shadow %s, cfg_accept %0d", where,
                     shadow === model ? "equal" : "different", cfg_accept));
    end
    counters_check(where);
  endtask

  // Access in the first cycle after presetn rises, or after the main reset
  // ends, while the other domain may still be recovering.
  int first_accesses = 0;

  task automatic first_access_check(input logic apb_side, input string where);
    logic [31:0] rdata;
    logic        err;
    outcome_t    outcome;
    int          cycles;
    if (apb_side) begin
      read_check(12'h008, 32'h3);
    end else begin
      wait (!clk_reset);
      apb(1'b0, 12'h004, '0, '0, rdata, err, outcome, cycles);
      checks++;
      if (outcome != DONE || err || rdata[0] !== 1'b1) begin
        fail($sformatf("%s: STATUS reads %08x just after the main reset", where, rdata));
      end
    end
    first_accesses++;
  endtask

  // Reset during one load or one snapshot. A negative offset starts the
  // access that many clk cycles after the reset is asserted.
  task automatic sweep_case(input logic snapshot, input logic main, input logic apb_side, input int offset);
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] rdata;
    logic        err;
    outcome_t    outcome;
    int          cycles;
    logic [31:0] prior;
    string       where;
    logic        access_done;
    realtime     access_time;
    int          busy_cycles;

    where = $sformatf("%s reset %s%s offset %0d", snapshot ? "snapshot" : "load",
                      main ? "rst_n" : "", apb_side ? " presetn" : "", offset);
    addr   = 12'h040 + 12'(4 * $urandom_range(0, 15));
    data   = $urandom;
    strobe = 4'($urandom_range(1, 15));
    prior = count_model[1];

    write_in_flight = 1'b1;
    access_done = 1'b0;
    busy_cycles = snapshot ? 0 : $urandom_range(0, 40);
    fork
      begin
        cmd_busy = busy_cycles > 0;
        repeat (busy_cycles) @(posedge clk);
        #0.1;
        cmd_busy = 1'b0;
      end
      begin
        repeat (-offset) @(posedge clk);
        if (snapshot) begin
          apb(1'b0, 12'h014, '0, '0, rdata, err, outcome, cycles);
        end else begin
          apb(1'b1, addr, data, strobe, rdata, err, outcome, cycles);
        end
        access_time = done_time;
        access_done = 1'b1;
      end
      begin
        @(negedge pclk);
        repeat (offset) @(posedge clk);
        #0.25;
        reset_pulse(main, apb_side, 8, 4);
        if (access_done) begin
          first_access_check(apb_side, where);
        end
      end
    join
    write_in_flight = 1'b0;

    checks++;
    if (!apb_side && outcome != DONE) begin
      fail($sformatf("%s: access does not complete", where));
    end
    // A snapshot is taken either before the main reset or after it.
    if (outcome == DONE && snapshot && !err && rdata !== prior && !(main && rdata === '0)) begin
      fail($sformatf("%s: snapshot gives %0d, expected %0d", where, rdata, prior));
    end
    if (outcome == DONE && !snapshot && err) begin
      fail($sformatf("%s: write gives pslverr", where));
    end
    // A write survives an APB reset only if it completed after the reset.
    if (outcome == DONE && !snapshot && (!apb_side || access_time > presetn_rise_time)) begin
      model_write(addr, data, strobe);
    end

    recovery_check(where);
  endtask

  // test sequence
  initial begin
    logic [31:0] rdata;
    logic        err;
    outcome_t    outcome;
    int          cycles;
    int          busy_cycles;

    $display("APB unit test, pclk phase %0.2f ns", pclk_phase);

    // power-up
    repeat (3) @(posedge pclk);
    presetn = 1'b1;
    #3.3;
    rst_n = 1'b1;
    wait_settled("power-up");
    if (shadow !== CFG_RESET || cfg_accept !== 1'b0) begin
      fail("power-up does not load the reset values");
    end

    // reset values
    $display("%0.1f ns registers", $realtime);
    read_check(12'h000, 32'h0);
    read_check(12'h004, 32'h1);
    read_check(12'h008, 32'h3);
    read_check(12'h00C, 32'h0);
    for (int i = 0; i < 16; i++) begin
      read_check(12'h040 + 12'(4 * i), 32'h0);
    end

    // write and read back
    write_in_flight = 1'b1;
    write_ok(12'h008, 32'hffff_fffc, 4'hf);
    write_ok(12'h00C, $urandom, 4'hf);
    for (int i = 0; i < 16; i++) begin
      write_ok(12'h040 + 12'(4 * i), $urandom, 4'hf);
    end
    write_ok(12'h000, 32'hffff_ffff, 4'hf);
    write_in_flight = 1'b0;
    apb(1'b0, 12'h008, '0, '0, rdata, err, outcome, cycles);
    $display("%0.1f ns   register read completes with %0d wait states", $realtime, cycles);
    write_in_flight = 1'b1;
    apb(1'b1, 12'h07C, 32'h1234_5678, 4'hf, rdata, err, outcome, cycles);
    model_write(12'h07C, 32'h1234_5678, 4'hf);
    write_in_flight = 1'b0;
    $display("%0.1f ns   configuration write completes with %0d wait states", $realtime, cycles);
    for (int i = 0; i < 16; i++) begin
      read_check(12'h040 + 12'(4 * i), model_read(12'h040 + 12'(4 * i)));
    end
    read_check(12'h000, 32'h1);
    read_check(12'h008, 32'h0);
    read_check(12'h00C, model_read(12'h00C));
    if (shadow !== model || cfg_accept !== 1'b1) begin
      fail("shadow or cfg_accept wrong after writes");
    end

    // byte strobes
    $display("%0.1f ns byte strobes", $realtime);
    write_in_flight = 1'b1;
    for (int n = 0; n < 40; n++) begin
      logic [11:0] addr;
      addr = (n % 5 == 0) ? 12'h00C : 12'h040 + 12'(4 * $urandom_range(0, 15));
      write_ok(addr, $urandom, 4'($urandom));
      read_check(addr, model_read(addr));
    end
    write_ok(12'h000, 32'h0, 4'h0);
    read_check(12'h000, 32'h1);
    write_ok(12'h008, 32'h1, 4'he);
    read_check(12'h008, 32'h0);
    write_in_flight = 1'b0;
    if (shadow !== model) begin
      fail("shadow differs after strobed writes");
    end

    // error responses
    $display("%0.1f ns error responses", $realtime);
    error_check(1'b1, 12'h004);
    for (int i = 0; i < 4; i++) begin
      error_check(1'b1, 12'h010 + 12'(4 * i));
    end
    error_check(1'b0, 12'h020);
    error_check(1'b1, 12'h020);
    error_check(1'b0, 12'h03C);
    error_check(1'b0, 12'h080);
    error_check(1'b1, 12'h080);
    error_check(1'b0, 12'hFFC);
    error_check(1'b1, 12'h001);
    error_check(1'b0, 12'h042);
    error_check(1'b1, 12'h043);
    if (cfg_data !== model || shadow !== model) begin
      fail("an erroneous access changed the configuration");
    end

    // load waits for the command unit
    $display("%0.1f ns load held by cmd_busy", $realtime);
    begin
      logic [31:0] data;
      logic [CFG_BITS-1:0] held;
      logic done;
      data = $urandom;
      held = shadow;
      done = 1'b0;
      cmd_busy = 1'b1;
      write_in_flight = 1'b1;
      fork
        begin
          apb(1'b1, 12'h078, data, 4'hf, rdata, err, outcome, cycles);
          done = 1'b1;
        end
        begin
          busy_cycles = 0;
          repeat (40) @(posedge clk);
          while (busy_cycles < 600) begin
            @(posedge clk);
            busy_cycles++;
            if (cfg_accept || done || shadow !== held) begin
              fail("write completes or cfg_accept rises while cmd_busy is high");
              break;
            end
          end
          cmd_busy = 1'b0;
        end
      join
      write_in_flight = 1'b0;
      if (outcome != DONE || err) begin
        fail("held write does not complete");
      end
      model_write(12'h078, data, 4'hf);
      if (shadow !== model || !cfg_accept) begin
        fail("held write is not loaded");
      end
      $display("%0.1f ns   write held %0d clk cycles, completed %0d pclk cycles after access", $realtime,
               busy_cycles, cycles);
    end

    // counters
    $display("%0.1f ns counters", $realtime);
    counters_check("counter test");
    events_on = 1'b1;
    for (int n = 0; n < 10; n++) begin
      apb(1'b0, 12'h010 + 12'(4 * (n % 4)), '0, '0, rdata, err, outcome, cycles);
      if (outcome != DONE || err) begin
        fail("counter read under traffic fails");
      end
    end
    events_on = 1'b0;

    // main reset held long
    $display("%0.1f ns main reset held", $realtime);
    begin
      logic [31:0] data;
      data = $urandom;
      rst_n = 1'b0;
      repeat (30) @(posedge pclk);
      read_check(12'h004, {29'b0, 1'b0, 1'b1, 1'b1});
      error_check(1'b0, 12'h018);
      apb(1'b1, 12'h044, data, 4'hf, rdata, err, outcome, cycles);
      if (outcome != DONE || err || cycles > 2) begin
        fail($sformatf("write during main reset takes %0d cycles, err %0d", cycles, err));
      end
      model_write(12'h044, data, 4'hf);
      read_check(12'h044, data);
      rst_n = 1'b1;
      wait_settled("main reset held");
      if (shadow !== model || !cfg_accept) begin
        fail("configuration is not reloaded after the main reset");
      end
    end

    // APB reset alone
    $display("%0.1f ns APB reset alone", $realtime);
    reset_pulse(1'b0, 1'b1, 8, 4);
    wait_settled("APB reset");
    if (shadow !== CFG_RESET || cfg_accept) begin
      fail("APB reset does not load the reset values");
    end
    recovery_check("APB reset alone");

    // reset sweeps
    for (int kind = 0; kind < 2; kind++) begin
      for (int mode = 1; mode < 4; mode++) begin
        int prior;
        prior = errors;
        for (int offset = -24; offset < 72; offset++) begin
          sweep_case(kind == 1, mode[0], mode[1], offset);
        end
        $display("%0.1f ns sweep %s, %s: %0d offsets, %0d errors", $realtime,
                 kind == 1 ? "snapshot" : "load",
                 mode == 1 ? "rst_n" : mode == 2 ? "presetn" : "both", 96, errors - prior);
      end
    end

    coverage_report();
    if (errors == 0) begin
      $display("PASS: %0d checks, pclk phase %0.2f ns", checks, pclk_phase);
      $finish;
    end else begin
      $display("FAIL: %0d errors in %0d checks, pclk phase %0.2f ns", errors, checks, pclk_phase);
      $fatal(1);
    end
  end

  initial begin
    #5ms;
    $display("FAIL: simulation time limit");
    $fatal(1);
  end

endmodule
