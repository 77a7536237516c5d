// Testbench shared state

package rpr_tb_pkg;

  // reference pictures
  localparam int LUMA_WIDTH = 200;
  localparam int LUMA_HEIGHT = 120;
  localparam int CHROMA_WIDTH = 100;
  localparam int CHROMA_HEIGHT = 60;
  localparam int PICTURE_SAMPLES = 36000;
  localparam int PICTURE_SLOTS = 16;

  // picture number of a reference whose every sample has one value per component
  localparam int FLAT_PICTURE = PICTURE_SLOTS;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_CHROMA = 12'h008;
  localparam logic [11:0] ADDR_CUR_WIN = 12'h00C;
  localparam logic [11:0] ADDR_CNT_CONFLICT = 12'h010;
  localparam logic [11:0] ADDR_CNT_FILL_WAIT = 12'h014;
  localparam logic [11:0] ADDR_CNT_REQ_STALL = 12'h018;
  localparam logic [11:0] ADDR_CNT_PRED_STALL = 12'h01C;
  localparam logic [11:0] ADDR_REF_WIN = 12'h040;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_MAIN_RESET = 1;
  localparam int STATUS_LOADING = 2;

  localparam int MAX_PRINTED_ERRORS = 25;

  // run bookkeeping
  string test_name = "";
  int errors = 0;
  real clk_period = 1.0;
  real pclk_period = 5.0;

  // Inputs change this long after the edge that samples them, because Verilator lets a nonblocking
  // write from a suspended task reach logic clocked by the same edge.
  real drive_delay = 0.1;
  bit judging = 0;
  bit apb_judging = 0;
  realtime last_progress = 0.0;

  // report a failed check and count it
  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_PRINTED_ERRORS) begin
      $display("[%0.1f ns] ERROR %s", $realtime, message);
    end
    if (errors == MAX_PRINTED_ERRORS) begin
      $display("[%0.1f ns] further errors are counted only", $realtime);
    end
  endfunction

  function automatic void print_summary();
    string line;
    line = $sformatf("SUMMARY test=%s commands=%0d beats=%0d mismatches=%0d dropped=%0d ignored=%0d", test_name,
                     sent.size(), beats_received, mismatches, beats_dropped, beats_ignored);
    line = {line, $sformatf(" extra=%0d requests=%0d fill_beats=%0d errors=%0d", extra_beats, requests, fill_beats,
                            errors)};
    $display("%s", line);
  endfunction

  // print the verdict and stop
  function automatic void end_run();
    print_summary();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void info(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  function automatic void progress();
    last_progress = $realtime;
  endfunction

  // case contents, appended as cases are loaded
  typedef enum int {
    RECORD_PIC,
    RECORD_REG,
    RECORD_CMD
  } record_kind_t;

  typedef struct {
    record_kind_t kind;
    int first;
    logic [31:0] second;
    int command;
    bit after_command;
  } record_t;

  typedef struct {
    logic [127:0] data;
    string source;
    string tag;
    int index;
    int first_expected;
    int beats;
  } case_command_t;

  record_t records[$];
  case_command_t case_commands[$];
  logic [63:0] expected_beats[$];
  string case_name = "";

  // commands accepted by the block, in order of acceptance
  typedef struct {
    int command;
    logic [127:0] data;
    string source;
    string tag;
    int first_expected;
    int beats;
    realtime accepted_at;
    int first_time;
    bit timed;
    bit dropped;
  } sent_t;

  sent_t sent[$];
  int sent_done = 0;
  int beat_in_command = 0;
  realtime beat_times[$];
  int beats_received = 0;
  int beats_dropped = 0;
  int beats_ignored = 0;
  int mismatches = 0;
  int extra_beats = 0;

  // stimulus knobs
  typedef struct {
    int high_percent;
    int drop_percent;
    int stretch_percent;
    int stretch_max;
  } ready_profile_t;

  ready_profile_t pred_profile = '{100, 0, 0, 1};
  ready_profile_t req_profile = '{100, 0, 0, 1};
  bit pred_hold_low = 0;
  bit req_hold_low = 0;
  int fill_latency_min = 20;
  int fill_latency_max = 40;
  int fill_gap_percent = 0;
  int command_gap_percent = 0;
  int command_gap_max = 0;
  bit driver_hold = 0;
  bit driver_abort = 0;
  bit flush_next_case = 0;

  // cache model figures
  int requests = 0;
  int requested_beats = 0;
  int resident_requests = 0;
  int fill_beats = 0;
  int picture_of_ref [PICTURE_SLOTS];
  bit track_union = 0;
  int union_requested = 0;
  bit footprint_union [longint];
  bit footprint_any [longint];

  // register contents as the block must hold them
  logic [31:0] register_model [int];
  logic [31:0] software_config [int];
  realtime enable_off_from = 0.0;
  bit enable_write_in_flight = 0;

  // last clk edges with and without an unfinished command, and the last one in a main reset
  realtime last_unfinished_at = -1.0;
  realtime last_finished_at = -1.0;
  realtime last_main_reset_at = -1.0;
  int status_idle_reads [2] = '{0, 0};

  // STATUS may lag the clk domain by the pclk synchronizer and the read itself
  localparam int STATUS_AGE_PCLK = 4;
  localparam int STATUS_AGE_CLK = 4;

  // hold a STATUS read to the command state seen at the ports just before it
  function automatic void check_status_read(logic [31:0] value);
    realtime oldest;
    oldest = $realtime - STATUS_AGE_PCLK * pclk_period - STATUS_AGE_CLK * clk_period;
    if (value[STATUS_MAIN_RESET] || last_main_reset_at >= oldest || !judging) begin
      return;
    end
    status_idle_reads[value[STATUS_IDLE]]++;
    if (value[STATUS_IDLE] && last_finished_at < oldest) begin
      fail($sformatf("STATUS.IDLE reads 1, but a command has been unfinished since %0.1f ns", last_finished_at));
    end
    if (!value[STATUS_IDLE] && last_unfinished_at < oldest) begin
      fail($sformatf("STATUS.IDLE reads 0, but every command has been finished since %0.1f ns", last_unfinished_at));
    end
  endfunction

  // stall cycles counted at the ports since the last main reset
  longint unsigned req_stall_cycles = 0;
  longint unsigned pred_stall_cycles = 0;

  function automatic bit is_config_address(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_CHROMA || address == ADDR_CUR_WIN
        || (address >= ADDR_REF_WIN && address <= ADDR_REF_WIN + 12'h03C && address[1:0] == 2'b00);
  endfunction

  function automatic void reset_register_model();
    register_model.delete();
    register_model[ADDR_CTRL] = 32'h0;
    register_model[ADDR_CHROMA] = 32'h3;
    register_model[ADDR_CUR_WIN] = 32'h0;
    for (int i = 0; i < 16; i++) begin
      register_model[ADDR_REF_WIN + 4 * i] = 32'h0;
    end
  endfunction

  function automatic logic [31:0] register_reset_value(logic [11:0] address);
    if (address == ADDR_CHROMA) begin
      return 32'h3;
    end
    return 32'h0;
  endfunction

  // command fields
  function automatic int field_log2_w(logic [127:0] d);
    return int'(d[28:26]);
  endfunction

  function automatic int field_log2_h(logic [127:0] d);
    return int'(d[31:29]);
  endfunction

  function automatic int field_comp(logic [127:0] d);
    return int'(d[101:100]);
  endfunction

  function automatic int field_ref(logic [127:0] d);
    return int'(d[105:102]);
  endfunction

  function automatic int field_ratio_y(logic [127:0] d);
    return int'(d[99:84]);
  endfunction

  function automatic int command_beats(logic [127:0] d);
    return (1 << (field_log2_w(d) + field_log2_h(d))) / 4;
  endfunction

  function automatic string command_text(logic [127:0] d);
    return $sformatf("%0dx%0d comp %0d ref %0d at (%0d,%0d)", 1 << field_log2_w(d), 1 << field_log2_h(d),
                     field_comp(d), field_ref(d), int'(d[12:0]), int'(d[25:13]));
  endfunction

  // reference position P(i) of one direction, in 1/1024 sample
  function automatic longint reference_position(int pos, int mv, int ratio, int cur_off, int ref_off,
                                                bit chroma, bit collocated, int i);
    longint s;
    longint base;
    longint step;
    step = (longint'(ratio) + 8) >>> 4;
    if (!chroma) begin
      s = ((longint'(pos) - 2 * longint'(cur_off)) * 16 + longint'(mv)) * longint'(ratio);
      base = (s < 0) ? -((-s + 128) >>> 8) : ((s + 128) >>> 8);
      return base + longint'(i) * step + 2 * longint'(ref_off) * 1024 + 32;
    end
    s = ((longint'(pos) - longint'(cur_off)) * 32 + longint'(mv)) * longint'(ratio);
    if (!collocated) begin
      s = s + 8 * (longint'(ratio) - 16384);
    end
    base = (s < 0) ? -((-s + 256) >>> 9) : ((s + 256) >>> 9);
    return base + longint'(i) * step + longint'(ref_off) * 1024 + 16;
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0) begin
      return value / divisor;
    end
    return -((-value + divisor - 1) / divisor);
  endfunction

  function automatic longint beat_key(int ref_id, int comp, int row, int beat);
    logic [33:0] key;
    key = {ref_id[3:0], comp[1:0], row[15:0], beat[11:0]};
    return longint'(key);
  endfunction

  // add the footprint of every sub-block to the requested-beat sets
  function automatic void add_footprint(logic [127:0] d, bit to_union);
    int width;
    int height;
    int sub_width;
    int sub_height;
    int comp;
    int ref_id;
    int taps;
    bit chroma;
    int cur_x;
    int cur_y;
    int ref_x;
    int ref_y;
    logic [31:0] cur_win;
    logic [31:0] ref_win;
    logic [31:0] chroma_flags;
    longint x_lo;
    longint x_hi;
    longint y_lo;
    longint y_hi;
    longint key;
    width = 1 << field_log2_w(d);
    height = 1 << field_log2_h(d);
    sub_width = (width < 32) ? width : 32;
    sub_height = (height < 32) ? height : 32;
    comp = field_comp(d);
    ref_id = field_ref(d);
    chroma = (comp != 0);
    taps = chroma ? 4 : 8;
    cur_win = register_model[ADDR_CUR_WIN];
    ref_win = register_model[ADDR_REF_WIN + 4 * ref_id];
    chroma_flags = register_model[ADDR_CHROMA];
    cur_x = $signed(cur_win[15:0]);
    cur_y = $signed(cur_win[31:16]);
    ref_x = $signed(ref_win[15:0]);
    ref_y = $signed(ref_win[31:16]);
    for (int sy = 0; sy < height; sy += sub_height) begin
      for (int sx = 0; sx < width; sx += sub_width) begin
        x_lo = (reference_position(int'(d[12:0]), $signed(d[49:32]), int'(d[83:68]), cur_x, ref_x, chroma,
                                   chroma_flags[0], sx) >>> 10) - taps / 2 + 1;
        x_hi = (reference_position(int'(d[12:0]), $signed(d[49:32]), int'(d[83:68]), cur_x, ref_x, chroma,
                                   chroma_flags[0], sx + sub_width - 1) >>> 10) + taps / 2;
        y_lo = (reference_position(int'(d[25:13]), $signed(d[67:50]), int'(d[99:84]), cur_y, ref_y, chroma,
                                   chroma_flags[1], sy) >>> 10) - taps / 2 + 1;
        y_hi = (reference_position(int'(d[25:13]), $signed(d[67:50]), int'(d[99:84]), cur_y, ref_y, chroma,
                                   chroma_flags[1], sy + sub_height - 1) >>> 10) + taps / 2;
        for (longint row = y_lo; row <= y_hi; row++) begin
          for (longint beat = floor_div(x_lo, 24); beat <= floor_div(x_hi, 24); beat++) begin
            key = beat_key(ref_id, comp, int'(row), int'(beat));
            footprint_any[key] = 1'b1;
            if (to_union) begin
              footprint_union[key] = 1'b1;
            end
          end
        end
      end
    end
  endfunction

endpackage
