// Command driver

module rpr_tb_driver (
  input  logic         clk,
  input  logic         rst_n,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data
);

  import rpr_tb_pkg::*;

  initial begin
    cmd_valid = 1'b0;
    cmd_data = '0;
  end

  function automatic logic [127:0] random_command();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // read a case file into the shared record lists
  task automatic load_case(string name, output int first_record, output int end_record);
    string path;
    string line;
    string kind;
    string tag;
    int fd;
    int fields;
    int first;
    int second;
    int index;
    int last_command;
    int line_number;
    logic [31:0] value;
    logic [127:0] command;
    logic [63:0] beat;
    record_t record;
    case_command_t entry;
    bit seen_command;

    path = {"tests/cases/", name, ".case"};
    first_record = records.size();
    end_record = records.size();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    tag = name;
    index = 0;
    last_command = -1;
    line_number = 0;
    seen_command = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      line_number++;
      kind = "";
      fields = $sscanf(line, "%s", kind);
      if (fields < 1 || kind.len() == 0 || kind[0] == "#") begin
        continue;
      end
      if (kind == "exp") begin
        fields = $sscanf(line, "exp %h", beat);
        if (fields != 1 || last_command < 0) begin
          fail($sformatf("%s:%0d: bad exp line", path, line_number));
          continue;
        end
        expected_beats.push_back(beat);
        case_commands[last_command].beats++;
      end else if (kind == "cmd") begin
        fields = $sscanf(line, "cmd %h", command);
        if (fields != 1) begin
          fail($sformatf("%s:%0d: bad cmd line", path, line_number));
          continue;
        end
        entry.data = command;
        entry.source = name;
        entry.tag = tag;
        entry.index = index;
        entry.first_expected = expected_beats.size();
        entry.beats = 0;
        case_commands.push_back(entry);
        last_command = case_commands.size() - 1;
        record.kind = RECORD_CMD;
        record.first = 0;
        record.second = 0;
        record.command = last_command;
        record.after_command = seen_command;
        records.push_back(record);
        seen_command = 1;
        index++;
      end else if (kind == "pic" || kind == "reg") begin
        if (kind == "pic") begin
          fields = $sscanf(line, "pic %d %d", first, second);
          record.kind = RECORD_PIC;
          record.second = second;
        end else begin
          fields = $sscanf(line, "reg %h %h", first, value);
          record.kind = RECORD_REG;
          record.second = value;
        end
        if (fields != 2) begin
          fail($sformatf("%s:%0d: bad %s line", path, line_number, kind));
          continue;
        end
        record.first = first;
        record.command = -1;
        record.after_command = seen_command;
        records.push_back(record);
      end else if (kind == "tag") begin
        fields = $sscanf(line, "tag %s", tag);
      end else begin
        fail($sformatf("%s:%0d: unknown record %s", path, line_number, kind));
      end
    end
    $fclose(fd);
    end_record = records.size();

    // check each command against its beat count
    first = 0;
    for (int r = first_record; r < end_record; r++) begin
      if (records[r].kind == RECORD_CMD) begin
        entry = case_commands[records[r].command];
        first += entry.beats;
        if (entry.beats != command_beats(entry.data)) begin
          fail($sformatf("%s: command %0d (%s) has %0d exp lines, expected %0d", path, entry.index,
                         command_text(entry.data), entry.beats, command_beats(entry.data)));
        end
      end
    end
    case_name = name;
    info($sformatf("case %s: %0d commands, %0d beats", name, index, first));
  endtask

  // wait until every accepted command has all of its beats
  task automatic wait_for_beats();
    while (sent_done < sent.size() && !driver_abort) begin
      @(posedge clk);
    end
  endtask

  // present one command; a hold or an abort withdraws it
  task automatic send_command(case_command_t entry, logic [127:0] data, bit timed, output bit accepted);
    sent_t record;
    accepted = 0;
    if (command_gap_max > 0 && ($urandom % 100) < command_gap_percent) begin
      repeat (1 + $urandom % command_gap_max) @(posedge clk);
    end
    while (driver_hold && !driver_abort) begin
      @(posedge clk);
    end
    if (driver_abort) begin
      return;
    end
    cmd_valid <= #(drive_delay) 1'b1;
    cmd_data <= #(drive_delay) data;
    forever begin
      @(posedge clk);
      if (cmd_ready) begin
        accepted = 1;
        break;
      end
      if (driver_abort || driver_hold) begin
        cmd_valid <= #(drive_delay) 1'b0;
        cmd_data <= #(drive_delay) random_command();
        return;
      end
    end
    record.command = entry.index;
    record.data = data;
    record.source = entry.source;
    record.tag = entry.tag;
    record.first_expected = entry.first_expected;
    record.beats = entry.beats;
    record.accepted_at = $realtime;
    record.first_time = -1;
    record.timed = timed;
    record.dropped = 0;
    sent.push_back(record);
    add_footprint(data, track_union);
    progress();
    cmd_valid <= #(drive_delay) 1'b0;
    cmd_data <= #(drive_delay) random_command();
  endtask

  task automatic send(case_command_t entry, logic [127:0] data, bit timed);
    bit accepted;
    accepted = 0;
    while (!accepted && !driver_abort) begin
      send_command(entry, data, timed, accepted);
    end
  endtask

  // apply a pic or reg record
  task automatic apply_record(record_t record);
    if (record.after_command) begin
      wait_for_beats();
    end
    if (driver_abort) begin
      return;
    end
    if (record.kind == RECORD_PIC) begin
      rpr_tb.cache.map_picture(record.first, int'(record.second));
    end else begin
      software_config[record.first] = record.second;
      rpr_tb.apb.write(12'(record.first), record.second);
    end
  endtask

  // run the records of a case in order; in pairs mode every command is sent again once resident
  task automatic run_records(int first_record, int end_record, bit pairs);
    int requests_before;
    bit first_command;
    logic [127:0] data;
    case_command_t entry;
    first_command = 1;
    for (int r = first_record; r < end_record && !driver_abort; r++) begin
      if (records[r].kind != RECORD_CMD) begin
        apply_record(records[r]);
        continue;
      end
      entry = case_commands[records[r].command];
      data = entry.data;

      // Set flush on a case's first command after other traffic, because cases reuse identifiers.
      if (first_command && flush_next_case) begin
        data[106] = 1'b1;
      end
      first_command = 0;
      send(entry, data, 0);
      if (pairs) begin
        wait_for_beats();
        data[106] = 1'b0;
        requests_before = requests;
        send(entry, data, 1);
        wait_for_beats();
        resident_requests += requests - requests_before;
      end
    end
    wait_for_beats();
    flush_next_case = 1;
  endtask

  task automatic run_case(string name, bit pairs);
    int first_record;
    int end_record;
    load_case(name, first_record, end_record);
    run_records(first_record, end_record, pairs);
    info($sformatf("case %s done: %0d beats received, %0d mismatches so far", name, beats_received, mismatches));
  endtask

endmodule
