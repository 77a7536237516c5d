// Throughput measurement sequencer

module rpr_throughput_sequencer;

  import rpr_tb_pkg::*;

  localparam real RUN_LIMIT_NS = 4000000.0;
  localparam int IDLE_READS = 200;

  string measure;
  string name;
  int lanes;
  int passes;
  int copies;
  int seed;
  int first_record;
  int end_record;
  int commands [$];

  function automatic int cycles_between(realtime first, realtime last);
    return int'((last - first) / clk_period);
  endfunction

  // power-up: both resets from time 0, then the reset configuration is loaded
  task automatic start();
    reset_register_model();
    software_config.delete();
    fork
      rpr_tb.clocks.release_main(16);
      rpr_tb.clocks.release_apb(6);
    join
    progress();
    wait_status(STATUS_MAIN_RESET, 0, "power-up");
    wait_status(STATUS_LOADING, 0, "power-up");
  endtask

  task automatic wait_status(int field, bit value, string what);
    logic [31:0] status;
    for (int i = 0; i < IDLE_READS; i++) begin
      rpr_tb.apb.read(ADDR_STATUS, status);
      if (status[field] == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d did not read %0d in %0d reads", what, field, value, IDLE_READS));
  endtask

  // every beat received and STATUS.IDLE read as 1
  task automatic wait_idle(string what);
    rpr_tb.driver.wait_for_beats();
    wait_status(STATUS_IDLE, 1, what);
  endtask

  // load the case, apply its reg and pic records and list its commands
  task automatic load();
    rpr_tb.driver.load_case(name, first_record, end_record);
    for (int r = first_record; r < end_record; r++) begin
      if (records[r].kind == RECORD_CMD) begin
        commands.push_back(records[r].command);
      end else begin
        rpr_tb.driver.apply_record(records[r]);
      end
    end
    if (commands.size() == 0) begin
      fail($sformatf("case %s has no command", name));
    end
  endtask

  // Clear CNT_CONFLICT and CNT_FILL_WAIT while idle, so that a timed pass reads its own events.
  task automatic clear_counters();
    rpr_tb.apb.clear(0, 0);
    rpr_tb.apb.clear(1, 0);
  endtask

  task automatic read_counters(string what);
    logic [31:0] conflicts;
    logic [31:0] fill_waits;
    rpr_tb.apb.read(ADDR_CNT_CONFLICT, conflicts);
    rpr_tb.apb.read(ADDR_CNT_FILL_WAIT, fill_waits);
    $display("FIGURE counters %s %0d %0d", what, conflicts, fill_waits);
  endtask

  function automatic void check_resident(string what, int requests_before);
    info($sformatf("%s: %0d requests while timed", what, requests - requests_before));
    if (requests != requests_before) begin
      fail($sformatf("%s: %0d requests while timed, so its rows were not all in the window", what,
                     requests - requests_before));
    end
  endfunction

  // strips of one received block: samples after each strip's first beat over the cycles to its last beat
  function automatic void strip_rate(sent_t entry, ref longint samples, ref longint cycles);
    int width;
    int height;
    int strip_width;
    int per_strip;
    int strip_samples;
    int first;
    width = 1 << field_log2_w(entry.data);
    height = 1 << field_log2_h(entry.data);
    width = (width < 32) ? width : 32;
    height = (height < 32) ? height : 32;
    strip_width = (width < lanes) ? width : lanes;
    per_strip = height * strip_width / 4;
    strip_samples = 4 * (per_strip - 1);
    if (per_strip < 2) begin
      return;
    end
    for (int s = 0; s < entry.beats / per_strip; s++) begin
      first = entry.first_time + s * per_strip;
      samples += longint'(strip_samples);
      cycles += longint'(cycles_between(beat_times[first], beat_times[first + per_strip - 1]));
    end
  endfunction

  // each command alone: sent once to fill the window, then timed copies, each from idle
  task automatic measure_alone();
    int requests_before;
    int timed;
    int block_cycles;
    int first_beat;
    longint samples;
    longint cycles;
    sent_t entry;
    foreach (commands[i]) begin
      case_command_t command;
      command = case_commands[commands[i]];
      info($sformatf("%s: %s once to fill the window", command.tag, command_text(command.data)));
      rpr_tb.driver.send(command, command.data, 0);
      for (int k = 0; k < copies; k++) begin
        wait_idle($sformatf("%s before copy %0d", command.tag, k));
        clear_counters();
        requests_before = requests;
        timed = sent.size();
        rpr_tb.driver.send(command, command.data, 1);
        rpr_tb.driver.wait_for_beats();
        check_resident($sformatf("%s copy %0d", command.tag, k), requests_before);
        entry = sent[timed];
        block_cycles = cycles_between(entry.accepted_at, beat_times[entry.first_time + entry.beats - 1]);
        first_beat = cycles_between(entry.accepted_at, beat_times[entry.first_time]);
        samples = 0;
        cycles = 0;
        strip_rate(entry, samples, cycles);
        info($sformatf("%s copy %0d: %0d beats, first at %0d cycles, last at %0d, strips %0d samples in %0d cycles",
                       command.tag, k, entry.beats, first_beat, block_cycles, samples, cycles));
        $display("FIGURE alone %s %0d %0d %0d %0d %0d", command.tag, k, first_beat, block_cycles, samples, cycles);
        wait_idle($sformatf("%s after copy %0d", command.tag, k));
        read_counters($sformatf("%s/%0d", command.tag, k));
      end
    end
  endtask

  // every command once to fill the window, then every command again in each pass, back to back
  task automatic measure_stream();
    int requests_before;
    int timed;
    int total_beats;
    int first_beat;
    int last_beat;
    realtime accepted_at;
    string tag;
    tag = case_commands[commands[0]].tag;
    info($sformatf("%s: %0d commands once to fill the window", tag, commands.size()));
    foreach (commands[i]) begin
      rpr_tb.driver.send(case_commands[commands[i]], case_commands[commands[i]].data, 0);
    end
    wait_idle($sformatf("%s after the fill pass", tag));
    clear_counters();

    info($sformatf("%s: %0d passes of %0d commands back to back", tag, passes, commands.size()));
    requests_before = requests;
    timed = sent.size();
    for (int p = 0; p < passes; p++) begin
      foreach (commands[i]) begin
        rpr_tb.driver.send(case_commands[commands[i]], case_commands[commands[i]].data, 1);
      end
    end
    rpr_tb.driver.wait_for_beats();
    check_resident(tag, requests_before);

    total_beats = 0;
    for (int i = timed; i < sent.size(); i++) begin
      total_beats += sent[i].beats;
    end
    accepted_at = sent[timed].accepted_at;
    first_beat = sent[timed].first_time;
    last_beat = sent[sent.size() - 1].first_time + sent[sent.size() - 1].beats - 1;
    info($sformatf("%s: %0d commands, %0d samples, first beat %0d cycles after the first acceptance, last %0d",
                   tag, sent.size() - timed, 4 * total_beats, cycles_between(accepted_at, beat_times[first_beat]),
                   cycles_between(accepted_at, beat_times[last_beat])));
    $display("FIGURE stream %s %0d %0d %0d %0d %0d", tag, sent.size() - timed, 4 * total_beats,
             cycles_between(accepted_at, beat_times[last_beat]), 4 * (last_beat - first_beat),
             cycles_between(beat_times[first_beat], beat_times[last_beat]));
    wait_idle($sformatf("%s after the timed passes", tag));
    read_counters(tag);
  endtask

  initial begin
    test_name = "throughput";
    if (!$value$plusargs("measure=%s", measure)) begin
      measure = "";
    end
    if (!$value$plusargs("case=%s", name)) begin
      name = "";
    end
    lanes = rpr_tb.dut.LANES;
    if (!$value$plusargs("passes=%d", passes)) begin
      passes = 1;
    end
    if (!$value$plusargs("copies=%d", copies)) begin
      copies = 1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // The 1.3 case format names the lane count that its beats are ordered for, and its driver checks it.
`ifdef CASE_LANES_RECORD
    bench_lanes = lanes;
`endif
    info($sformatf("throughput: %s of case %s, LANES %0d", measure, name, lanes));

    fork
      begin
        #(RUN_LIMIT_NS);
        fail($sformatf("watchdog: run exceeded %0.0f ns", RUN_LIMIT_NS));
        end_run();
      end
    join_none

    // Hold pred_ready and req_ready high and fill after 24 to 40 cycles, as the bench's quiet profile does.
    pred_profile = '{100, 0, 0, 1};
    req_profile = '{100, 0, 0, 1};
    fill_latency_min = 24;
    fill_latency_max = 40;
    fill_gap_percent = 0;
    command_gap_percent = 0;
    command_gap_max = 0;

    start();
    load();
    if (errors == 0) begin
      case (measure)
        "alone": measure_alone();
        "stream": measure_stream();
        default: fail($sformatf("unknown measurement %s", measure));
      endcase
    end
    rpr_tb.driver.wait_for_beats();
    rpr_tb.scoreboard.final_check();
    end_run();
  end

endmodule
