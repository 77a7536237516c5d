// Reference cache model

module rpr_tb_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         fill_valid,
  output logic [239:0] fill_data
);

  import rpr_tb_pkg::*;

  typedef struct {
    int row;
    int beat;
    int comp;
    int ref_id;
    int picture;
    realtime due;
  } fill_t;

  logic [11:0] load_buffer [PICTURE_SAMPLES];
  logic [9:0] samples [PICTURE_SLOTS][PICTURE_SAMPLES];
  bit loaded [PICTURE_SLOTS];
  logic [9:0] flat_samples [PICTURE_SLOTS][3];
  fill_t queue [$];
  int low_left = 0;
  int pictures_loaded = 0;

  initial begin
    req_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    for (int i = 0; i < PICTURE_SLOTS; i++) begin
      loaded[i] = 0;
      picture_of_ref[i] = -1;
    end
  end

  // read one picture file into its slot
  task automatic load_picture(int number);
    string path;
    if (number < 0 || number >= PICTURE_SLOTS) begin
      fail($sformatf("picture %0d is out of range", number));
      return;
    end
    if (loaded[number]) begin
      return;
    end
    path = $sformatf("tests/cases/pictures/pic%0d.hex", number);
    for (int i = 0; i < PICTURE_SAMPLES; i++) begin
      load_buffer[i] = 12'hFFF;
    end
    $readmemh(path, load_buffer);
    for (int i = 0; i < PICTURE_SAMPLES; i++) begin
      if (load_buffer[i] > 12'd1023) begin
        fail($sformatf("%s: sample %0d is missing or above 1023", path, i));
        break;
      end
      samples[number][i] = load_buffer[i][9:0];
    end
    loaded[number] = 1;
    pictures_loaded++;
    info($sformatf("loaded %s", path));
  endtask

  task automatic map_picture(int ref_id, int number);
    load_picture(number);
    picture_of_ref[ref_id] = number;
  endtask

  task automatic map_flat(int ref_id, logic [9:0] luma, logic [9:0] cb, logic [9:0] cr);
    flat_samples[ref_id] = '{luma, cb, cr};
    picture_of_ref[ref_id] = FLAT_PICTURE;
  endtask

  // sample of a reference picture with the coordinates clamped into it
  function automatic logic [9:0] sample(int picture, int comp, int x, int y);
    int width;
    int height;
    int base;
    width = (comp == 0) ? LUMA_WIDTH : CHROMA_WIDTH;
    height = (comp == 0) ? LUMA_HEIGHT : CHROMA_HEIGHT;
    base = (comp == 0) ? 0 : LUMA_WIDTH * LUMA_HEIGHT + (comp - 1) * CHROMA_WIDTH * CHROMA_HEIGHT;
    x = (x < 0) ? 0 : (x >= width) ? width - 1 : x;
    y = (y < 0) ? 0 : (y >= height) ? height - 1 : y;
    return samples[picture][base + y * width + x];
  endfunction

  function automatic logic [239:0] beat_data(fill_t fill);
    logic [239:0] data;
    int picture;
    picture = fill.picture;
    for (int k = 0; k < 24; k++) begin
      if (picture == FLAT_PICTURE) begin
        data[10 * k +: 10] = flat_samples[fill.ref_id][fill.comp];
      end else begin
        data[10 * k +: 10] = (picture < 0) ? 10'($urandom) : sample(picture, fill.comp, 24 * fill.beat + k, fill.row);
      end
    end
    return data;
  endfunction

  function automatic logic [239:0] random_beat();
    logic [239:0] data;
    for (int k = 0; k < 8; k++) begin
      data[30 * k +: 30] = 30'($urandom);
    end
    return data;
  endfunction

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

  // take requests, return fills
  always @(posedge clk) begin
    if (!rst_n) begin

      // A main reset also clears this instance's queues, so no beat from before it is returned.
      queue.delete();
      fill_valid <= #(drive_delay) 1'b0;
      fill_data <= #(drive_delay) random_beat();
    end else begin
      if (req_valid && req_ready) begin
        accept_request(req_data);
      end
      if (queue.size() > 0 && queue[0].due <= $realtime && ($urandom % 100) >= fill_gap_percent) begin
        fill_valid <= #(drive_delay) 1'b1;
        fill_data <= #(drive_delay) beat_data(queue[0]);
        void'(queue.pop_front());
        fill_beats++;
        progress();
      end else begin
        fill_valid <= #(drive_delay) 1'b0;
        fill_data <= #(drive_delay) random_beat();
      end
    end
    req_ready <= #(drive_delay) next_ready(req_profile, req_hold_low);
  end

  task automatic accept_request(logic [63:0] data);
    int row;
    int beat;
    int count;
    int comp;
    int ref_id;
    int latency;
    realtime due;
    fill_t fill;
    row = $signed(data[15:0]);
    beat = $signed(data[27:16]);
    count = int'(data[29:28]) + 1;
    comp = int'(data[31:30]);
    ref_id = int'(data[35:32]);
    requests++;
    requested_beats += count;
    progress();
    if (data[63:36] != '0) begin
      fail($sformatf("request %016h has reserved bits set", data));
    end
    if (comp == 3) begin
      fail($sformatf("request %016h names component 3", data));
    end
    if (picture_of_ref[ref_id] < 0) begin
      fail($sformatf("request %016h names reference %0d, which has no picture", data, ref_id));
    end
    for (int i = 0; i < count; i++) begin
      longint key;
      key = beat_key(ref_id, comp, row, beat + i);
      if (!footprint_any.exists(key)) begin
        fail($sformatf("request %016h: beat %0d of row %0d (comp %0d, ref %0d) is in no command's footprint",
                       data, beat + i, row, comp, ref_id));
      end
      if (track_union) begin
        union_requested++;
      end
    end

    // Only a beat between two missing beats of a run may repeat one that is still outstanding.
    if (is_outstanding(ref_id, comp, row, beat)) begin
      fail($sformatf("request %016h: first beat %0d of row %0d (comp %0d, ref %0d) is still outstanding", data,
                     beat, row, comp, ref_id));
    end
    if (count > 1 && is_outstanding(ref_id, comp, row, beat + count - 1)) begin
      fail($sformatf("request %016h: last beat %0d of row %0d (comp %0d, ref %0d) is still outstanding", data,
                     beat + count - 1, row, comp, ref_id));
    end

    // queue the beats behind every earlier one, after a random latency
    latency = fill_latency_min + (fill_latency_max > fill_latency_min
                                  ? int'($urandom % (fill_latency_max - fill_latency_min + 1)) : 0);
    due = $realtime + latency * clk_period;
    if (queue.size() > 0 && queue[$].due > due) begin
      due = queue[$].due;
    end
    for (int i = 0; i < count; i++) begin
      fill.row = row;
      fill.beat = beat + i;
      fill.comp = comp;
      fill.ref_id = ref_id;
      fill.picture = picture_of_ref[ref_id];
      fill.due = due;
      queue.push_back(fill);
    end
  endtask

  function automatic bit is_outstanding(int ref_id, int comp, int row, int beat);
    foreach (queue[i]) begin
      if (queue[i].ref_id == ref_id && queue[i].comp == comp && queue[i].row == row && queue[i].beat == beat) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int outstanding();
    return queue.size();
  endfunction

endmodule
