// Prediction scoreboard

module rpr_tb_scoreboard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pred_valid,
  output logic        pred_ready,
  input  logic [63:0] pred_data
);

  import rpr_tb_pkg::*;

  localparam int MAX_PRINTED_MISMATCHES = 8;

  bit in_main_reset = 0;
  int low_left = 0;

  initial begin
    pred_ready = 1'b0;
  end

  function automatic bit next_ready(ready_profile_t profile, bit hold_low);
    if (hold_low) begin
      return 0;
    end
    if (low_left > 0) begin
      low_left--;
      return 0;
    end
    if ($urandom % 100 < profile.stretch_percent) begin
      low_left = $urandom % profile.stretch_max;
      return 0;
    end
    if ($urandom % 100 < profile.drop_percent) begin
      return 0;
    end
    return ($urandom % 100) < profile.high_percent;
  endfunction

  // drop the rest of every accepted command, as the receiver does on a main reset
  function automatic void drop_accepted();
    while (sent_done < sent.size()) begin
      beats_dropped += sent[sent_done].beats - beat_in_command;
      if (beat_in_command > 0 || sent[sent_done].beats > 0) begin
        sent[sent_done].dropped = 1;
      end
      beat_in_command = 0;
      sent_done++;
    end
  endfunction

  function automatic void receive(logic [63:0] data);
    logic [63:0] expected;
    if (sent_done >= sent.size()) begin
      extra_beats++;
      fail($sformatf("extra prediction beat %016h with no command outstanding", data));
      return;
    end
    if (beat_in_command == 0) begin
      sent[sent_done].first_time = beat_times.size();
    end
    beat_times.push_back($realtime);
    expected = expected_beats[sent[sent_done].first_expected + beat_in_command];
    if (data !== expected) begin
      mismatches++;
      if (mismatches <= MAX_PRINTED_MISMATCHES) begin
        fail($sformatf("MISMATCH command %0d (%s command %0d, tag %s) beat %0d: got %016h, expected %016h",
                       sent_done, sent[sent_done].source, sent[sent_done].command, sent[sent_done].tag,
                       beat_in_command,
                       data, expected));
      end else begin
        errors++;
      end
    end
    beats_received++;
    progress();
    beat_in_command++;
    if (beat_in_command == sent[sent_done].beats) begin
      beat_in_command = 0;
      sent_done++;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      if (pred_valid && pred_ready) begin
        beats_ignored++;
      end
      in_main_reset = 1;
      drop_accepted();
    end else begin
      if (in_main_reset) begin
        drop_accepted();
        in_main_reset = 0;
      end
      if (pred_valid && pred_ready) begin
        receive(pred_data);
      end
    end
    pred_ready <= #(drive_delay) next_ready(pred_profile, pred_hold_low);
  end

  // report missing beats at the end of a run
  function automatic void final_check();
    if (sent_done < sent.size()) begin
      fail($sformatf("%0d commands unfinished: command %0d (tag %s) has %0d of %0d beats",
                     sent.size() - sent_done, sent_done, sent[sent_done].tag, beat_in_command,
                     sent[sent_done].beats));
    end
  endfunction

  function automatic bit all_done();
    return sent_done == sent.size();
  endfunction

endmodule
