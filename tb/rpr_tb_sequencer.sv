// Run sequencer

module rpr_tb_sequencer;

  import rpr_tb_pkg::*;

  localparam real RUN_LIMIT_NS = 4000000.0;

  // A configuration write must pull cmd_ready low within one pclk and this many clk cycles of its access phase.
  localparam int REQUEST_CROSSING_CYCLES = 5;
  localparam int LATE_PRESENT_CYCLES = 20;
  localparam int STATUS_WATCH_COMMANDS = 20;
  localparam int FLAT_RANDOM_COMMANDS = 80;
  localparam int FLAT_AFFINE_COMMANDS = 32;
  localparam int FLAT_SMALL_COMMANDS = 60;

  // The output stage holds six beats (five queued and one in the port register), and four strips of four rows
  // fill the 16-row file.
  localparam int OUTPUT_STAGE_BEATS = 6;
  localparam int PRIMED_STRIPS = 4;

  int seed;

  // stimulus profiles
  function automatic void profile_quiet();
    pred_profile = '{100, 0, 0, 1};
    req_profile = '{100, 0, 0, 1};
    fill_latency_min = 24;
    fill_latency_max = 40;
    fill_gap_percent = 0;
    command_gap_percent = 0;
    command_gap_max = 0;
  endfunction

  function automatic void profile_modest();
    pred_profile = '{85, 3, 2, 12};
    req_profile = '{85, 3, 2, 12};
    fill_latency_min = 8;
    fill_latency_max = 60;
    fill_gap_percent = 15;
    command_gap_percent = 20;
    command_gap_max = 12;
  endfunction

  function automatic void profile_stalls();
    pred_profile = '{90, 20, 3, 40};
    req_profile = '{90, 20, 3, 40};
    fill_latency_min = 60;
    fill_latency_max = 400;
    fill_gap_percent = 0;
    command_gap_percent = 10;
    command_gap_max = 30;
  endfunction

  function automatic int cycles_between(realtime first, realtime last);
    return int'((last - first) / clk_period);
  endfunction

  // STATUS polling
  task automatic wait_status(int field, bit value, int limit, string what);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      rpr_tb.apb.read(ADDR_STATUS, status);
      if (status[field] == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d did not read %0d in %0d reads", what, field, value, limit));
  endtask

  task automatic wait_loaded(string what);
    wait_status(STATUS_MAIN_RESET, 0, 40, what);
    wait_status(STATUS_LOADING, 0, 40, what);
  endtask

  task automatic wait_idle(string what);
    rpr_tb.driver.wait_for_beats();
    wait_status(STATUS_IDLE, 1, 200, what);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge rpr_tb.clk);
  endtask

  // power-up: both resets from time 0, then the reset configuration is loaded
  task automatic start();
    reset_register_model();
    software_config.delete();
    fork
      rpr_tb.clocks.release_main(16);
      rpr_tb.clocks.release_apb(6);
    join
    progress();
    wait_loaded("power-up");
  endtask

  // write back what software configured, CTRL last
  task automatic restore_config();
    foreach (software_config[address]) begin
      if (address != ADDR_CTRL) begin
        rpr_tb.apb.write(12'(address), software_config[address]);
      end
    end
    if (software_config.exists(ADDR_CTRL)) begin
      rpr_tb.apb.write(ADDR_CTRL, software_config[ADDR_CTRL]);
    end
  endtask

  task automatic check_reset_values(string what);
    rpr_tb.apb.read_expect(ADDR_CTRL, 32'h0, what);
    rpr_tb.apb.read_expect(ADDR_CHROMA, 32'h3, what);
    rpr_tb.apb.read_expect(ADDR_CUR_WIN, 32'h0, what);
    rpr_tb.apb.read_expect(ADDR_REF_WIN, 32'h0, what);
    rpr_tb.apb.read_expect(ADDR_REF_WIN + 12'h004, 32'h0, what);
  endtask

  task automatic check_counters_zero(string what);
    for (int i = 0; i < 4; i++) begin
      rpr_tb.apb.read_expect(ADDR_CNT_CONFLICT + 12'(4 * i), 32'h0, what);
    end
  endtask

  // compare the stall counters with the cycles counted at the ports
  task automatic check_stall_counters(string what);
    logic [31:0] conflicts;
    logic [31:0] fill_waits;
    logic [31:0] req_stalls;
    logic [31:0] pred_stalls;
    rpr_tb.apb.read(ADDR_CNT_CONFLICT, conflicts);
    rpr_tb.apb.read(ADDR_CNT_FILL_WAIT, fill_waits);
    rpr_tb.apb.read(ADDR_CNT_REQ_STALL, req_stalls);
    rpr_tb.apb.read(ADDR_CNT_PRED_STALL, pred_stalls);
    info($sformatf("counters: CNT_CONFLICT %0d, CNT_FILL_WAIT %0d, CNT_REQ_STALL %0d, CNT_PRED_STALL %0d",
                   conflicts, fill_waits, req_stalls, pred_stalls));
    info($sformatf("stall cycles seen at the ports: %0d request, %0d prediction", req_stall_cycles,
                   pred_stall_cycles));
    if (req_stalls != 32'(req_stall_cycles)) begin
      fail($sformatf("%s: CNT_REQ_STALL reads %0d, the ports show %0d stall cycles", what, req_stalls,
                     req_stall_cycles));
    end
    if (pred_stalls != 32'(pred_stall_cycles)) begin
      fail($sformatf("%s: CNT_PRED_STALL reads %0d, the ports show %0d stall cycles", what, pred_stalls,
                     pred_stall_cycles));
    end
  endtask

  task automatic finish_run();
    rpr_tb.driver.wait_for_beats();
    rpr_tb.scoreboard.final_check();
    if (rpr_tb.rst_n && rpr_tb.presetn) begin
      check_stall_counters("end of run");
    end
    end_run();
  endtask

  // wait for a command in mid-output with fills outstanding
  task automatic wait_mid_traffic(int min_sent, bit need_pending, output bit found);
    found = 0;
    for (int i = 0; i < 400000; i++) begin
      @(posedge rpr_tb.clk);
      if (sent.size() >= min_sent && sent_done < sent.size() && beat_in_command > 0
          && rpr_tb.cache.outstanding() > 0 && (!need_pending || rpr_tb.cmd_valid) && !rpr_tb.apb.busy) begin
        found = 1;
        return;
      end
    end
    fail("the mid-traffic state for the reset was never reached");
  endtask

  // strip rate of one resident block
  function automatic void strip_rate(sent_t entry, ref longint samples, ref longint cycles);
    int height;
    int sub_height;
    int per_strip;
    int strips;
    int first;
    height = 1 << field_log2_h(entry.data);
    sub_height = (height < 32) ? height : 32;
    per_strip = sub_height / 2;
    strips = entry.beats / per_strip;
    if (entry.first_time < 0 || per_strip < 2) begin
      return;
    end
    for (int s = 0; s < strips; s++) begin
      first = entry.first_time + s * per_strip;
      samples += 4 * (per_strip - 1);
      cycles += cycles_between(beat_times[first], beat_times[first + per_strip - 1]);
    end
  endfunction

  // workload: resident 16 x 16 block, strip rates, sustained mix
  task automatic test_workload();
    int block_cycles;
    int ratios [3];
    longint samples [3];
    longint cycles [3];
    real rate;
    real lowest;
    int first_sent;
    realtime started;

    profile_quiet();
    info("block16: fill the window, then time the resident block");
    first_sent = sent.size();
    resident_requests = 0;
    rpr_tb.driver.run_case("block16", 1);
    info($sformatf("block16: %0d requests from the resident copies", resident_requests));
    if (resident_requests != 0) begin
      fail("block16: a copy whose rows are all in the window made requests");
    end
    block_cycles = -1;
    for (int i = first_sent; i < sent.size(); i++) begin
      if (sent[i].timed && sent[i].tag == "block16" && sent[i].first_time >= 0) begin
        block_cycles = cycles_between(sent[i].accepted_at, beat_times[sent[i].first_time + sent[i].beats - 1]);
      end
    end
    if (block_cycles < 0) begin
      fail("block16: no timed block to measure");
    end else begin
      info($sformatf("block16: %0d cycles from command to last beat", block_cycles));
      $display("FIGURE block16_cycles %0d", block_cycles);
    end

    info("scales: each block twice, strips of the second timed");
    ratios = '{16384, 8192, 2048};
    samples = '{0, 0, 0};
    cycles = '{0, 0, 0};
    first_sent = sent.size();
    resident_requests = 0;
    rpr_tb.driver.run_case("scales", 1);
    info($sformatf("scales: %0d requests from the resident copies", resident_requests));
    if (resident_requests != 0) begin
      fail("scales: a copy whose rows are all in the window made requests");
    end
    for (int i = first_sent; i < sent.size(); i++) begin
      if (!sent[i].timed) begin
        continue;
      end
      for (int r = 0; r < 3; r++) begin
        if (field_ratio_y(sent[i].data) == ratios[r]) begin
          strip_rate(sent[i], samples[r], cycles[r]);
        end
      end
    end
    lowest = 1.0e9;
    for (int r = 0; r < 3; r++) begin
      if (cycles[r] == 0) begin
        fail($sformatf("scales: no strip measured at vertical ratio %0d", ratios[r]));
        continue;
      end
      rate = real'(samples[r]) / real'(cycles[r]);
      info($sformatf("strips at vertical scale %0d/16384: %0d samples in %0d cycles, %0.3f samples per cycle",
                     ratios[r], samples[r], cycles[r], rate));
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    if (lowest < 1.0e9) begin
      $display("FIGURE strip_samples_per_cycle %0.3f", lowest);
    end

    info("workload: sustained mix at the normal fill latency");
    first_sent = sent.size();
    started = $realtime;
    rpr_tb.driver.run_case("workload", 0);
    if (sent.size() > first_sent && sent[sent.size() - 1].first_time >= 0) begin
      int total_beats;
      int total_cycles;
      total_beats = 0;
      for (int i = first_sent; i < sent.size(); i++) begin
        total_beats += sent[i].beats;
      end
      total_cycles = cycles_between(sent[first_sent].accepted_at, beat_times[beat_times.size() - 1]);
      info($sformatf("workload: %0d commands, %0d samples in %0d cycles, %0.3f samples per cycle",
                     sent.size() - first_sent, 4 * total_beats, total_cycles,
                     real'(4 * total_beats) / real'(total_cycles)));
    end
  endtask

  task automatic test_cases(string names [$]);
    profile_modest();
    foreach (names[i]) begin
      info($sformatf("case %s with random backpressure", names[i]));
      rpr_tb.driver.run_case(names[i], 0);
    end
  endtask

  // review cases, with the fills of the adjacent units held to their footprints
  task automatic test_review();
    test_cases('{"overshoot", "subblock", "ycbcr", "refs"});
    footprint_union.delete();
    union_requested = 0;
    track_union = 1;
    info("adjacent: requested beats against the union of the footprints");
    rpr_tb.driver.run_case("adjacent", 0);
    track_union = 0;
    info($sformatf("adjacent: %0d beats requested, union of footprints %0d beats", union_requested,
                   footprint_union.size()));
    if (union_requested == 0) begin
      fail("adjacent: no beat was requested");
    end
    if (union_requested > footprint_union.size()) begin
      fail($sformatf("adjacent: %0d beats requested, more than the %0d beats of the footprints", union_requested,
                     footprint_union.size()));
    end
  endtask

  // random backpressure with one-cycle drops, long latencies and fill bursts
  task automatic test_stalls();
    string names [$];
    bit stop;
    logic [31:0] conflicts;
    profile_stalls();
    if (seed % 2 == 1) begin
      names = '{"subblock", "ycbcr", "overshoot"};
    end else begin
      names = '{"edges", "refs"};
    end
    stop = 0;
    fork
      begin
        foreach (names[i]) begin
          info($sformatf("case %s under stalls", names[i]));
          rpr_tb.driver.run_case(names[i], 0);
        end
        stop = 1;
      end

      // alternate long latencies, which end in bursts, with short random ones
      begin
        int phase;
        phase = 0;
        while (!stop) begin
          wait_cycles(1500);
          phase++;
          if (phase % 2 == 1) begin
            fill_latency_min = 0;
            fill_latency_max = 6;
            fill_gap_percent = 30;
          end else begin
            fill_latency_min = 60;
            fill_latency_max = 400;
            fill_gap_percent = 0;
          end
        end
      end
    join
    rpr_tb.apb.read(ADDR_CNT_CONFLICT, conflicts);
    if (conflicts == 0) begin
      fail("stalls: no bank conflict between a fill and a filter read was exercised");
    end
  endtask

  // main reset alone in mid-traffic
  task automatic test_reset_main();
    int first_record;
    int end_record;
    bit found;
    logic [31:0] status;
    logic [31:0] value;
    bit error;
    bit aborted;

    profile_modest();
    fill_latency_min = 40;
    fill_latency_max = 120;
    rpr_tb.driver.load_case("luma", first_record, end_record);

    info("part 1: long main reset, APB accesses during it, counters after it");
    fork
      rpr_tb.driver.run_records(first_record, end_record, 0);
      begin
        wait_mid_traffic(12, 0, found);
        driver_hold = 1;
        while (rpr_tb.cmd_valid) begin
          @(posedge rpr_tb.clk);
        end
        wait_mid_traffic(0, 0, found);
        info($sformatf("main reset: command %0d has %0d of %0d beats, %0d fill beats outstanding", sent_done,
                       beat_in_command, sent[sent_done].beats, rpr_tb.cache.outstanding()));
        #(clk_period * 0.37);
        rpr_tb.clocks.assert_main();
        fork
          rpr_tb.clocks.release_main(150);
          begin
            wait_status(STATUS_MAIN_RESET, 1, 10, "main reset");
            rpr_tb.apb.transfer(0, ADDR_CNT_FILL_WAIT, 32'h0, 4'h0, 0, value, error, aborted);
            if (aborted || !error) begin
              fail("counter read during the main reset completed without pslverr");
            end

            // A registered pready may add one wait state; the snapshot handshake would add several.
            if (rpr_tb.apb.last_wait > 1) begin
              fail($sformatf("counter read during the main reset waited %0d pclk cycles", rpr_tb.apb.last_wait));
            end
            rpr_tb.apb.read(ADDR_STATUS, status);
            if (!status[STATUS_MAIN_RESET]) begin
              fail("STATUS.MAIN_RESET reads 0 while rst_n is asserted");
            end
            rpr_tb.apb.read_expect(ADDR_CTRL, 32'h1, "CTRL during the main reset");
            if (rpr_tb.rst_n) begin
              fail("the main reset ended before its APB checks did");
            end
          end
        join
        wait_loaded("after the main reset");
        rpr_tb.apb.read(ADDR_STATUS, status);
        if (!status[STATUS_IDLE]) begin
          fail("STATUS.IDLE reads 0 after the main reset");
        end
        check_counters_zero("counters after the main reset");
        info($sformatf("main reset done: %0d beats dropped, %0d ignored", beats_dropped, beats_ignored));
        driver_hold = 0;
      end
    join
    info("part 1 done");

    info("part 2: main reset of 8 cycles with a command waiting at the port");
    profile_modest();
    command_gap_percent = 0;
    fill_latency_min = 40;
    fill_latency_max = 120;
    fork
      rpr_tb.driver.run_records(first_record, end_record, 0);
      begin
        int base;
        base = sent.size();
        wait_mid_traffic(base + 12, 1, found);
        info($sformatf("main reset: command %0d has %0d of %0d beats, %0d fill beats outstanding", sent_done,
                       beat_in_command, sent[sent_done].beats, rpr_tb.cache.outstanding()));
        #(clk_period * 0.61);
        rpr_tb.clocks.pulse_main(8);
        @(posedge rpr_tb.clk);
        if (!rpr_tb.cmd_valid) begin
          fail("cmd_valid is low in the first cycle after the main reset");
        end
        info("main reset released with cmd_valid high");
      end
    join
    info("part 2 done");
  endtask

  // APB reset alone in mid-traffic
  task automatic test_reset_apb();
    int first_record;
    int end_record;
    int accepted;
    bit found;
    logic [31:0] value;
    bit error;
    bit aborted;

    profile_modest();
    fill_latency_min = 30;
    fill_latency_max = 90;
    command_gap_percent = 0;
    rpr_tb.driver.load_case("chroma", first_record, end_record);
    fork
      rpr_tb.driver.run_records(first_record, end_record, 0);
      begin
        wait_mid_traffic(6, 1, found);
        info($sformatf("APB reset with %0d commands accepted, %0d finished", sent.size(), sent_done));
        @(posedge rpr_tb.pclk);
        #(pclk_period * 0.43);
        rpr_tb.clocks.pulse_apb(4);

        // access in the first pclk cycle after the reset
        rpr_tb.apb.transfer(0, ADDR_CTRL, 32'h0, 4'h0, 1, value, error, aborted);
        if (aborted || error || value != 32'h0) begin
          fail($sformatf("first access after the APB reset: CTRL %08h, pslverr %0d, aborted %0d", value, error,
                         aborted));
        end
        check_reset_values("after the APB reset");

        // accepted commands finish, and no command is taken
        accepted = sent.size();
        rpr_tb.driver.wait_for_beats();
        info($sformatf("APB reset: %0d accepted commands finished", accepted));
        wait_cycles(300);
        if (sent.size() != accepted) begin
          fail("a command was accepted after the APB reset before CTRL was written");
        end
        info("configuration written again");
        restore_config();
      end
    join
  endtask

  // one configuration write cut by a reset k cycles after its setup phase
  task automatic sweep_step(int kind, int k, logic [11:0] address, logic [31:0] value,
                            case_command_t old_block, case_command_t new_block);
    logic [31:0] unused;
    bit error;
    bit aborted;
    string what;
    string kind_name;
    kind_name = (kind == 0) ? "main" : (kind == 1) ? "APB" : "both";
    what = $sformatf("%s reset %0d cycles into a write", kind_name, k);
    fork
      rpr_tb.apb.transfer(1, address, value, 4'hF, 0, unused, error, aborted);
      begin
        while (!rpr_tb.apb.busy) begin
          #(clk_period * 0.25);
        end
        if (rpr_tb.apb.last_start + (k + 0.3) * clk_period > $realtime) begin
          #(rpr_tb.apb.last_start + (k + 0.3) * clk_period - $realtime);
        end
        if (kind == 0) begin
          rpr_tb.clocks.pulse_main(8);
        end else if (kind == 1) begin
          rpr_tb.clocks.pulse_apb(4);
        end else begin
          rpr_tb.clocks.assert_main();
          rpr_tb.clocks.assert_apb();
          fork
            rpr_tb.clocks.release_main(8);
            rpr_tb.clocks.release_apb(4);
          join
        end
      end
    join
    if (kind == 0) begin

      // The write must take effect in both domains once the main reset has ended.
      if (aborted || error) begin
        fail($sformatf("%s: the write completed with pslverr %0d, aborted %0d", what, error, aborted));
      end
      wait_loaded(what);
      rpr_tb.apb.read_expect(address, value, what);
      rpr_tb.apb.read_expect(ADDR_CTRL, 32'h1, what);
      rpr_tb.driver.send(new_block, new_block.data, 0);
      rpr_tb.driver.wait_for_beats();
      rpr_tb.apb.write(address, software_config[address]);
    end else begin
      rpr_tb.apb.transfer(0, ADDR_CTRL, 32'h0, 4'h0, 0, unused, error, aborted);
      if (aborted || error || unused != 32'h0) begin
        fail($sformatf("%s: CTRL reads %08h, pslverr %0d", what, unused, error));
      end
      rpr_tb.apb.read_expect(address, 32'h0, what);
      restore_config();
      rpr_tb.driver.send(old_block, old_block.data, 0);
      rpr_tb.driver.wait_for_beats();
    end
  endtask

  // both resets together, then each reset across a configuration write
  task automatic test_reset_both();
    int first_record;
    int end_record;
    int delay;
    int write_cycles;
    int first_command;
    int second_command;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] read_data;
    bit error;
    bit aborted;

    profile_modest();
    rpr_tb.driver.load_case("luma", first_record, end_record);
    delay = 300 + $urandom % 3000;
    info($sformatf("both resets after %0d cycles of random traffic", delay));
    fork
      rpr_tb.driver.run_records(first_record, end_record, 0);
      begin
        wait_cycles(delay);
        #(clk_period * (0.1 + 0.8 * ($urandom % 100) / 100.0));
        info($sformatf("both resets: %0d commands accepted, %0d finished, %0d fill beats outstanding", sent.size(),
                       sent_done, rpr_tb.cache.outstanding()));
        driver_abort = 1;
        rpr_tb.clocks.assert_main();
        rpr_tb.clocks.assert_apb();
        fork
          rpr_tb.clocks.release_main(8);
          begin
            rpr_tb.clocks.release_apb(4);
            rpr_tb.apb.transfer(0, ADDR_CTRL, 32'h0, 4'h0, 1, read_data, error, aborted);
            if (aborted || error || read_data != 32'h0) begin
              fail($sformatf("first access after both resets: CTRL %08h, pslverr %0d", read_data, error));
            end
          end
        join
      end
    join
    driver_abort = 0;
    wait_loaded("after both resets");
    check_reset_values("after both resets");
    check_counters_zero("after both resets");
    info("both resets: a block after the recovery");
    rpr_tb.driver.run_case("block16", 0);

    // find the write between the first two commands of the config case
    info("sweep: each reset in every cycle of a configuration write");
    profile_quiet();
    software_config.delete();
    rpr_tb.driver.load_case("config", first_record, end_record);
    first_command = -1;
    second_command = -1;
    address = 12'h0;
    value = 32'h0;
    for (int r = first_record; r < end_record; r++) begin
      if (records[r].kind == RECORD_CMD) begin
        if (first_command < 0) begin
          first_command = records[r].command;
        end else begin
          second_command = records[r].command;
          break;
        end
      end else if (first_command < 0) begin
        rpr_tb.driver.apply_record(records[r]);
      end else if (records[r].kind == RECORD_REG) begin
        address = 12'(records[r].first);
        value = records[r].second;
      end
    end
    if (second_command < 0 || address == 12'h0) begin
      fail("config case: no write between two commands");
      return;
    end
    if (case_commands[first_command].data != case_commands[second_command].data) begin
      fail("config case: the commands around the write differ");
    end
    rpr_tb.driver.send(case_commands[first_command], case_commands[first_command].data, 0);
    rpr_tb.driver.wait_for_beats();

    // measure the write while idle
    rpr_tb.apb.write(address, value);
    write_cycles = cycles_between(rpr_tb.apb.last_start, rpr_tb.apb.last_done);
    info($sformatf("a configuration write takes %0d cycles while idle", write_cycles));
    rpr_tb.apb.write(address, software_config[address]);

    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k <= write_cycles + 10; k++) begin
        sweep_step(kind, k, address, value, case_commands[first_command], case_commands[second_command]);
      end
      info($sformatf("sweep %0d of 3 done, %0d errors so far", kind + 1, errors));
    end
  endtask

  // write back the configuration of the config case's first command
  task automatic restore_baseline(logic [31:0] baseline [int]);
    foreach (baseline[address]) begin
      rpr_tb.apb.write(12'(address), baseline[address]);
      software_config[address] = baseline[address];
    end
  endtask

  // footprint of a command that uses a configuration the register model does not hold yet
  function automatic void add_footprint_under(logic [11:0] address, logic [31:0] value, logic [127:0] data);
    logic [31:0] held;
    held = register_model[address];
    register_model[address] = value;
    add_footprint(data, track_union);
    register_model[address] = held;
  endfunction

  // one configuration write with the second command presented some cycles into its access phase
  task automatic write_with_command_waiting(int delay, case_command_t old_block, case_command_t new_block,
                                            logic [11:0] address, logic [31:0] value, output bit took_old);
    int count;
    int last;
    realtime began;
    realtime accepted;
    realtime fell;
    realtime rose;
    bit early;
    bit after_accept;

    count = sent.size();
    accepted = -1.0;
    fell = -1.0;
    rose = -1.0;
    early = 0;
    rpr_tb.driver.send(old_block, old_block.data, 0);
    fork
      rpr_tb.apb.write(address, value);

      // present the second command and judge it at the edge that accepts it
      begin
        while (!rpr_tb.apb.access_phase) begin
          @(posedge rpr_tb.clk);
        end
        began = rpr_tb.apb.access_began_at;
        repeat (delay) @(posedge rpr_tb.clk);
        rpr_tb.driver.send(new_block, new_block.data, 0);
        last = sent.size() - 1;
        accepted = sent[last].accepted_at;
        early = (fell < 0.0);

        // Correct the expected beats now, because they can arrive before the write completes.
        if (early) begin
          sent[last].first_expected = old_block.first_expected;
          sent[last].tag = old_block.tag;
        end else begin
          add_footprint_under(address, value, new_block.data);
        end
      end

      // sample cmd_ready at every clk edge of the access phase
      begin
        while (!rpr_tb.apb.access_phase) begin
          @(posedge rpr_tb.clk);
        end
        while (rpr_tb.apb.busy || sent.size() < count + 2) begin
          @(posedge rpr_tb.clk);

          // The block may drop cmd_ready for one cycle after it accepts a command, so that edge is not the write's.
          after_accept = accepted >= 0.0 && $realtime - accepted > 0.5 * clk_period
                      && $realtime - accepted < 1.5 * clk_period;
          if (!rpr_tb.cmd_ready && !after_accept && fell < 0.0) begin
            fell = $realtime;
          end else if (rpr_tb.cmd_ready && fell >= 0.0 && rose < 0.0) begin
            rose = $realtime;
          end
        end
      end
    join
    software_config[address] = value;
    took_old = early;
    info($sformatf("presented %0d cycles into the access phase: cmd_ready fell %0.1f ns and rose %0.1f ns after it",
                   delay, fell - began, rose - began));
    info($sformatf("second command accepted %0.1f ns into the access phase, with the %s configuration",
                   accepted - began, early ? "old" : "new"));

    if (fell < 0.0) begin
      fail($sformatf("cmd_ready never fell during the write of %03h with a command waiting", address));
    end else if (fell > began + pclk_period + REQUEST_CROSSING_CYCLES * clk_period) begin
      fail($sformatf("cmd_ready fell %0.1f ns after the access phase began, later than 1 pclk and %0d clk cycles",
                     fell - began, REQUEST_CROSSING_CYCLES));
    end
    if (early && accepted > began + pclk_period + REQUEST_CROSSING_CYCLES * clk_period) begin
      fail($sformatf("the second command was accepted %0.1f ns into the write, when cmd_ready must be low",
                     accepted - began));
    end
    rpr_tb.driver.wait_for_beats();
  endtask

  // register map, counters and configuration writes
  task automatic test_config();
    logic [11:0] unmapped [$];
    logic [31:0] value;
    logic [31:0] read_data;
    logic [31:0] baseline [int];
    bit error;
    bit aborted;
    int first_record;
    int end_record;
    int commands [$];
    int write_address;
    logic [31:0] write_value;
    int count;
    bit differ;
    int took_old_count;
    int took_new_count;
    bit took_old;
    case_command_t old_block;
    case_command_t new_block;
    logic [127:0] flushed;
    bit watching;

    profile_modest();
    info("register reset values");
    check_reset_values("reset value");
    check_counters_zero("reset value");
    for (int i = 0; i < 16; i++) begin
      rpr_tb.apb.read_expect(ADDR_REF_WIN + 12'(4 * i), 32'h0, "reset value");
    end
    rpr_tb.apb.read(ADDR_STATUS, value);
    if (value != 32'h1) begin
      fail($sformatf("STATUS reads %08h when idle after power-up, expected IDLE alone", value));
    end

    info("unmapped addresses, read-only registers and counters");
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h080, 12'h0FC, 12'h100, 12'h7FC, 12'hFFC, 12'h002, 12'h041};
    foreach (unmapped[i]) begin
      rpr_tb.apb.access_expect_error(0, unmapped[i], 32'h0);
      rpr_tb.apb.access_expect_error(1, unmapped[i], 32'hFFFFFFFF);
    end
    rpr_tb.apb.access_expect_error(1, ADDR_STATUS, 32'hFFFFFFFF);
    for (int i = 0; i < 4; i++) begin
      rpr_tb.apb.access_expect_error(1, ADDR_CNT_CONFLICT + 12'(4 * i), 32'h12345678);
    end
    check_counters_zero("after writes to the counters");
    rpr_tb.apb.read_expect(ADDR_CHROMA, 32'h3, "after unmapped writes");

    info("byte strobes and register widths");
    rpr_tb.apb.write(ADDR_CUR_WIN, 32'h12345678);
    rpr_tb.apb.read_expect(ADDR_CUR_WIN, 32'h12345678, "CUR_WIN");
    rpr_tb.apb.transfer(1, ADDR_CUR_WIN, 32'hAABBCCDD, 4'h5, 0, read_data, error, aborted);
    rpr_tb.apb.read_expect(ADDR_CUR_WIN, 32'h12BB56DD, "CUR_WIN, pstrb 0101");
    rpr_tb.apb.transfer(1, ADDR_CUR_WIN, 32'h11223344, 4'hA, 0, read_data, error, aborted);
    rpr_tb.apb.read_expect(ADDR_CUR_WIN, 32'h11BB33DD, "CUR_WIN, pstrb 1010");
    rpr_tb.apb.transfer(1, ADDR_CUR_WIN, 32'h00000000, 4'h0, 0, read_data, error, aborted);
    rpr_tb.apb.read_expect(ADDR_CUR_WIN, 32'h11BB33DD, "CUR_WIN, pstrb 0000");
    rpr_tb.apb.write(ADDR_CUR_WIN, 32'h0);
    rpr_tb.apb.write(ADDR_CTRL, 32'hFFFFFFFE);
    rpr_tb.apb.read_expect(ADDR_CTRL, 32'h0, "CTRL upper bits");
    rpr_tb.apb.write(ADDR_CHROMA, 32'hFFFFFFFC);
    rpr_tb.apb.read_expect(ADDR_CHROMA, 32'h0, "CHROMA upper bits");
    rpr_tb.apb.write(ADDR_CHROMA, 32'h1);
    rpr_tb.apb.read_expect(ADDR_CHROMA, 32'h1, "CHROMA");
    rpr_tb.apb.write(ADDR_CHROMA, 32'h3);
    for (int i = 0; i < 16; i++) begin
      rpr_tb.apb.write(ADDR_REF_WIN + 12'(4 * i), 32'h9E3779B9 * (i + 1));
    end
    for (int i = 0; i < 16; i++) begin
      rpr_tb.apb.read_expect(ADDR_REF_WIN + 12'(4 * i), 32'h9E3779B9 * (i + 1), "REF_WIN");
    end
    for (int i = 0; i < 16; i++) begin
      rpr_tb.apb.write(ADDR_REF_WIN + 12'(4 * i), 32'h0);
    end

    info("config case: commands around configuration writes");
    rpr_tb.driver.load_case("config", first_record, end_record);
    write_address = -1;
    for (int r = first_record; r < end_record; r++) begin
      if (records[r].kind == RECORD_CMD) begin
        commands.push_back(records[r].command);
      end else if (records[r].kind == RECORD_REG && commands.size() == 1 && write_address < 0) begin
        write_address = records[r].first;
        write_value = records[r].second;
      end
    end
    if (commands.size() < 2 || write_address < 0) begin
      fail("config case: no write between two commands");
      return;
    end
    old_block = case_commands[commands[0]];
    new_block = case_commands[commands[1]];
    differ = 0;
    for (int b = 0; b < old_block.beats; b++) begin
      if (expected_beats[old_block.first_expected + b] != expected_beats[new_block.first_expected + b]) begin
        differ = 1;
      end
    end
    if (old_block.data != new_block.data || !differ) begin
      fail("config case: the write between two equal commands does not change the output");
    end
    rpr_tb.driver.run_records(first_record, end_record, 0);

    // return to the configuration of the first command
    foreach (software_config[address]) begin
      baseline[address] = register_reset_value(12'(address));
    end
    for (int r = first_record; r < end_record; r++) begin
      if (records[r].kind == RECORD_REG && !records[r].after_command) begin
        baseline[records[r].first] = records[r].second;
      end
    end

    info("write issued while the first command is in flight");
    restore_baseline(baseline);
    count = sent.size();
    rpr_tb.driver.send(old_block, old_block.data, 0);
    rpr_tb.apb.write(12'(write_address), write_value);
    if (sent_done > count) begin
      info("note: the first command finished before the write completed");
    end
    software_config[write_address] = write_value;
    rpr_tb.driver.send(new_block, new_block.data, 0);
    rpr_tb.driver.wait_for_beats();
    info($sformatf("write completed at %0.1f ns", rpr_tb.apb.last_done));

    info($sformatf("write in flight with the second command presented 0 to %0d cycles into the access phase",
                   LATE_PRESENT_CYCLES));
    command_gap_percent = 0;
    took_old_count = 0;
    took_new_count = 0;
    for (int delay = 0; delay <= LATE_PRESENT_CYCLES; delay++) begin
      restore_baseline(baseline);
      write_with_command_waiting(delay, old_block, new_block, 12'(write_address), write_value, took_old);
      if (took_old) begin
        took_old_count++;
      end else begin
        took_new_count++;
      end
    end
    info($sformatf("second command took the old configuration %0d times and the new one %0d times",
                   took_old_count, took_new_count));
    if (took_old_count == 0 || took_new_count == 0) begin
      fail("the presentation delays did not give both outcomes of a command accepted during a write");
    end
    profile_modest();
    info("STATUS read back to back, with a command accepted in every clk cycle of a read");
    flushed = new_block.data;
    flushed[106] = 1'b1;
    status_idle_reads = '{0, 0};
    command_gap_percent = 0;
    watching = 1;
    fork
      begin
        for (int k = 0; k < STATUS_WATCH_COMMANDS; k++) begin
          rpr_tb.driver.wait_for_beats();
          wait_cycles(30);

          // start k cycles into a read
          wait (!rpr_tb.apb.busy);
          wait (rpr_tb.apb.busy);
          wait_cycles(k + 1);

          // Flush every other command, so that it also waits for fills.
          rpr_tb.driver.send(new_block, (k % 2 == 1) ? flushed : new_block.data, 0);
        end
        rpr_tb.driver.wait_for_beats();
        watching = 0;
      end
      while (watching) begin
        rpr_tb.apb.read(ADDR_STATUS, value);
      end
    join
    info($sformatf("STATUS.IDLE read 1 %0d times and 0 %0d times", status_idle_reads[1], status_idle_reads[0]));
    if (status_idle_reads[0] == 0 || status_idle_reads[1] == 0) begin
      fail("STATUS.IDLE did not read both values through the traffic");
    end
    profile_modest();

    info("STATUS.IDLE and stall counters under backpressure");
    pred_hold_low = 1;
    req_hold_low = 1;
    fork
      rpr_tb.driver.send(new_block, flushed, 0);
      begin
        wait_cycles(20);
        wait_status(STATUS_IDLE, 0, 10, "busy block");
        wait_cycles(200);
        req_hold_low = 0;
        wait_cycles(400);
        rpr_tb.apb.read(ADDR_CNT_REQ_STALL, value);
        if (value == 0) begin
          fail("CNT_REQ_STALL did not move while req_ready was held low");
        end
        rpr_tb.apb.read(ADDR_CNT_PRED_STALL, value);
        if (value == 0) begin
          fail("CNT_PRED_STALL did not move while pred_ready was held low");
        end
        pred_hold_low = 0;
      end
    join
    wait_idle("after the stalled block");
    check_stall_counters("after the stalled block");
    rpr_tb.apb.read(ADDR_CNT_FILL_WAIT, value);
    if (value == 0) begin
      fail("CNT_FILL_WAIT did not move for a block that missed the window");
    end
    rpr_tb.apb.read(ADDR_CNT_PRED_STALL, read_data);
    rpr_tb.apb.access_expect_error(1, ADDR_CNT_PRED_STALL, 32'h0);
    rpr_tb.apb.read_expect(ADDR_CNT_PRED_STALL, read_data, "CNT_PRED_STALL after a write");

    info("cmd_ready low while ENABLE is 0");
    rpr_tb.apb.write(ADDR_CTRL, 32'h0);
    count = sent.size();
    fork
      rpr_tb.driver.send(new_block, new_block.data, 0);
      begin
        wait_cycles(300);
        if (sent.size() != count) begin
          fail("a command was accepted while ENABLE was 0");
        end
        rpr_tb.apb.read(ADDR_STATUS, value);
        if (!value[STATUS_IDLE]) begin
          fail("STATUS.IDLE reads 0 with only a command waiting at the port");
        end
        rpr_tb.apb.write(ADDR_CTRL, 32'h1);
      end
    join
    rpr_tb.driver.wait_for_beats();
  endtask

  // A flat picture must come back as 16 times its sample, whatever the phase, table or size.
  function automatic case_command_t flat_entry(logic [127:0] data, int index);
    case_command_t entry;
    logic [15:0] sample;
    sample = 16'(16 * int'(rpr_tb.cache.flat_samples[field_ref(data)][field_comp(data)]) - 8192);
    entry.data = data;
    entry.source = "flat";
    entry.tag = "flat";
    entry.index = index;
    entry.first_expected = expected_beats.size();
    entry.beats = command_beats(data);
    for (int b = 0; b < entry.beats; b++) begin
      expected_beats.push_back({sample, sample, sample, sample});
    end
    return entry;
  endfunction

  function automatic int random_ratio();
    int specials [8];
    specials = '{2048, 16384, 20480, 20481, 28672, 28673, 32768, 16384};
    case ($urandom % 3)
      0: return specials[$urandom % 8];
      1: return 16384;
      default: return 2048 + $urandom % 30721;
    endcase
  endfunction

  function automatic logic [127:0] flat_command(int comp, int log2_w, int log2_h, int ratio_x, int ratio_y,
                                                int mv_x, int mv_y, bit affine, bit hpel);
    logic [127:0] data;
    data = '0;
    data[12:0] = 13'($urandom % 256);
    data[25:13] = 13'($urandom % 160);
    data[28:26] = 3'(log2_w);
    data[31:29] = 3'(log2_h);
    data[49:32] = 18'(mv_x);
    data[67:50] = 18'(mv_y);
    data[83:68] = 16'(ratio_x);
    data[99:84] = 16'(ratio_y);
    data[101:100] = 2'(comp);
    data[105:102] = 4'($urandom % 4);
    data[106] = ($urandom % 10) == 0;
    data[107] = affine;
    data[108] = hpel;
    return data;
  endfunction

  function automatic int random_mv();
    return int'($urandom % 8192) - 4096;
  endfunction

  // random commands of every size, ratio, phase and table on flat pictures
  task automatic test_flat();
    logic [127:0] commands [$];
    logic [9:0] values [4][3];
    int comp;
    int low;
    int high;
    int ratio;
    int log2_w;
    int log2_h;
    bit affine;
    case_command_t entry;

    profile_modest();
    values = '{'{10'd1023, 10'd341, 10'd682}, '{10'd1, 10'd1022, 10'd512}, '{10'd777, 10'd100, 10'd999},
               '{10'd513, 10'd1021, 10'd255}};
    for (int r = 0; r < 4; r++) begin
      rpr_tb.cache.map_flat(r, values[r][0], values[r][1], values[r][2]);
    end

    info("flat: random scaling windows and chroma flags");
    software_config[ADDR_CHROMA] = $urandom % 4;
    software_config[ADDR_CUR_WIN] = {16'($urandom % 33 - 16), 16'($urandom % 33 - 16)};
    for (int r = 0; r < 4; r++) begin
      software_config[ADDR_REF_WIN + 4 * r] = {16'($urandom % 65 - 32), 16'($urandom % 65 - 32)};
    end
    software_config[ADDR_CTRL] = 32'h1;
    restore_config();

    // sizes and tables at the limits
    commands.push_back(flat_command(0, 7, 7, 16384, 16384, random_mv(), random_mv(), 0, 0));
    commands.push_back(flat_command(0, 2, 7, 16384, 32768, random_mv(), random_mv(), 0, 0));
    commands.push_back(flat_command(0, 4, 7, 24000, 2048, random_mv(), random_mv(), 0, 0));
    commands.push_back(flat_command(0, 7, 2, 32768, 20481, random_mv(), random_mv(), 0, 0));
    commands.push_back(flat_command(1, 1, 1, 16384, 16384, random_mv(), random_mv(), 0, 0));
    commands.push_back(flat_command(2, 1, 6, 30000, 9000, random_mv(), random_mv(), 0, 0));
    commands.push_back(flat_command(1, 6, 1, 2048, 28673, random_mv(), random_mv(), 0, 0));
    commands.push_back(flat_command(2, 6, 6, 21000, 16384, random_mv(), random_mv(), 0, 0));
    for (int k = 0; k < FLAT_AFFINE_COMMANDS; k++) begin
      ratio = (k % 4 == 0) ? 16384 : 20481 + $urandom % 12288;
      commands.push_back(flat_command(0, 2, 2, ratio, 20481 + $urandom % 12288, random_mv(), random_mv(), 1, 0));
    end
    commands.push_back(flat_command(0, 3, 3, 16384, 16384, 16 * ($urandom % 64) + 8, 16 * ($urandom % 64) + 8, 0, 1));
    commands.push_back(flat_command(0, 4, 2, 16384, 20000, 16 * ($urandom % 64) + 8, random_mv(), 0, 1));

    // random commands, mostly up to 32 x 32
    for (int i = 0; i < FLAT_RANDOM_COMMANDS; i++) begin
      comp = $urandom % 3;
      low = (comp == 0) ? 2 : 1;
      high = (i % 10 == 9) ? low + 5 : low + 3;
      log2_w = low + $urandom % (high - low + 1);
      log2_h = low + $urandom % (high - low + 1);
      affine = comp == 0 && log2_w == 2 && log2_h == 2 && ($urandom % 2) == 0;
      commands.push_back(flat_command(comp, log2_w, log2_h, random_ratio(), random_ratio(), random_mv(), random_mv(),
                                      affine, comp == 0 && ($urandom % 4) == 0));
    end

    info($sformatf("flat: %0d commands", commands.size()));
    foreach (commands[i]) begin
      entry = flat_entry(commands[i], i);
      rpr_tb.driver.send(entry, entry.data, 0);
      if (i % 20 == 19) begin
        info($sformatf("flat: %0d commands accepted, %0d beats received", i + 1, beats_received));
      end
    end
    rpr_tb.driver.wait_for_beats();

    info("flat: small blocks back to back behind a held pred_ready, then under stalls");
    commands.delete();
    for (int i = 0; i < FLAT_SMALL_COMMANDS; i++) begin
      comp = $urandom % 3;
      low = (comp == 0) ? 2 : 1;
      commands.push_back(flat_command(comp, low + $urandom % 2, low + $urandom % 2, random_ratio(), random_ratio(),
                                      random_mv(), random_mv(), 0, 0));
    end
    command_gap_percent = 0;
    pred_hold_low = 1;
    fork
      foreach (commands[i]) begin
        entry = flat_entry(commands[i], i);
        rpr_tb.driver.send(entry, entry.data, 0);
      end
      begin
        wait_cycles(400);
        pred_hold_low = 0;
      end
    join
    rpr_tb.driver.wait_for_beats();
    profile_stalls();
    foreach (commands[i]) begin
      entry = flat_entry(commands[i], i);
      rpr_tb.driver.send(entry, entry.data, 0);
    end
    rpr_tb.driver.wait_for_beats();
    flat_primed_release();
  endtask

  // vertical extent of a chroma 2 x 2 block, in reference rows
  function automatic int chroma_pair_rows(logic [127:0] data);
    longint first;
    longint second;
    logic [31:0] cur_win;
    logic [31:0] ref_win;
    cur_win = register_model[ADDR_CUR_WIN];
    ref_win = register_model[ADDR_REF_WIN + 4 * field_ref(data)];
    first = reference_position(int'(data[25:13]), $signed(data[67:50]), field_ratio_y(data), $signed(cur_win[31:16]),
                               $signed(ref_win[31:16]), 1, register_model[ADDR_CHROMA][1], 0);
    second = reference_position(int'(data[25:13]), $signed(data[67:50]), field_ratio_y(data), $signed(cur_win[31:16]),
                                $signed(ref_win[31:16]), 1, register_model[ADDR_CHROMA][1], 1);
    return int'((second >>> 10) - (first >>> 10)) + 4;
  endfunction

  // primed strips behind a held pred_ready, the last one sent after a pause
  task automatic flat_primed_release();
    logic [127:0] data;
    case_command_t entry;
    int first_primed;
    int first;
    int last;
    int cycles;
    realtime released;
    real rate;

    info("flat: chroma 2 x 2 blocks behind a held pred_ready, then the primed strips timed");
    profile_quiet();
    fill_latency_min = 8;
    fill_latency_max = 20;
    pred_hold_low = 1;
    first_primed = sent.size() + OUTPUT_STAGE_BEATS;
    for (int i = 0; i < OUTPUT_STAGE_BEATS + PRIMED_STRIPS; i++) begin
      // Send the last block after a pause, so that it reaches the strip port register while the vertical
      // strip queue is already full.
      if (i == OUTPUT_STAGE_BEATS + PRIMED_STRIPS - 1) begin
        wait_cycles(300);
      end

      // draw until the strip needs exactly four rows
      do begin
        data = flat_command(1 + i % 2, 1, 1, 16384, 2048, random_mv(), random_mv(), 0, 0);
      end while (chroma_pair_rows(data) != 4);
      data[106] = 1'b0;
      entry = flat_entry(data, i);
      rpr_tb.driver.send(entry, entry.data, 0);
    end
    wait_cycles(300);
    released = $realtime;
    pred_hold_low = 0;
    rpr_tb.driver.wait_for_beats();

    first = sent[first_primed].first_time;
    last = sent[sent.size() - 1].first_time;
    if (first < 0 || last < 0) begin
      fail("flat: the primed blocks returned no beats");
      return;
    end
    cycles = cycles_between(beat_times[first], beat_times[last]);
    rate = (cycles > 0) ? real'(4 * (last - first)) / real'(cycles) : 0.0;
    info($sformatf("flat: %0d primed strips from %0d to %0d cycles after the release, %0.3f samples per cycle",
                   PRIMED_STRIPS, cycles_between(released, beat_times[first]),
                   cycles_between(released, beat_times[last]), rate));
    if (rate < 2.0) begin
      fail($sformatf("flat: primed strips after a held pred_ready gave %0.3f samples per cycle, below 2.0", rate));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++) begin
        seed = (seed * 31 + test_name[i]) % 1000003;
      end
    end
    void'($urandom(seed));
    info($sformatf("test %s, seed %0d", test_name, seed));

    fork
      begin
        #(RUN_LIMIT_NS);
        fail($sformatf("watchdog: run exceeded %0.0f ns", RUN_LIMIT_NS));
        end_run();
      end
    join_none

    start();
    case (test_name)
      "workload": test_workload();
      "luma": test_cases('{"luma"});
      "chroma": test_cases('{"chroma"});
      "edges": test_cases('{"edges"});
      "review": test_review();
      "stalls": test_stalls();
      "reset_main": test_reset_main();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "config": test_config();
      "flat": test_flat();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
