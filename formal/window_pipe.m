-- Window manager pipeline, cycle by cycle

const
  ROWS: 4;
  SLOTS: 2;
  NFP: 3;
  LIVE: 2;
  SEQS: 2;
  YMAX: 5;
  BMAX: 2;
  NROWS: 2;
  STRIPS: 2;
  QMAX: 2;
  CREDITS: 1;
  CMAX: 12;
  CHOICES: 48;

type
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  fp_t: 0..NFP-1;
  ref_t: 0..1;
  y_t: 0..YMAX;
  beat_t: 0..BMAX;
  seq_t: 0..SEQS-1;
  count_t: 0..CMAX;
  qidx_t: 0..QMAX-1;

  script_t: record
    flush: boolean;
    ref: ref_t;
    y0: y_t;
    f0: beat_t;
    f1: beat_t;
  end;

  tag_t: record
    valid: boolean;
    ref: ref_t;
    yhi: 0..1;
    b0: beat_t;
    present: array [slot_t] of boolean;
    seq: seq_t;
  end;

  beat_id_t: record
    valid: boolean;
    ref: ref_t;
    y: y_t;
    beat: beat_t;
  end;

  request_t: record
    row: row_t;
    ref: ref_t;
    y: y_t;
    first: beat_t;
    last: beat_t;
  end;

  -- lookup stage register: one row of the footprint under lookup
  lookup_stage_t: record
    valid: boolean;
    index: 0..NROWS-1;
    tag: tag_t;
  end;

  -- tag write and request of the last lookup stage
  update_stage_t: record
    valid: boolean;
    index: 0..NROWS-1;
    row: row_t;
    tag: tag_t;
    request: boolean;
    first: beat_t;
    last: beat_t;
  end;

  -- reserved footprint table entry
  reserve_t: record
    done: boolean;
    mark: count_t;
    ready: boolean;
  end;

  bank_write_t: record
    valid: boolean;
    row: row_t;
    slot: slot_t;
    data: beat_id_t;
  end;

  bank_read_t: record
    valid: boolean;
    row: row_t;
    ref: ref_t;
    y: y_t;
    f0: beat_t;
    f1: beat_t;
  end;

var
  script: array [fp_t] of script_t;
  arrived: 0..NFP;

  -- lookup
  tags: array [row_t] of tag_t;
  lk_active: boolean;
  lk_fp: fp_t;
  lk_index: 0..NROWS;
  rows_done: 0..NROWS;
  k1: lookup_stage_t;
  k2: lookup_stage_t;
  k3: update_stage_t;

  -- reserved footprints, oldest at head
  head: 0..NFP;
  tail: 0..NFP;
  reserve: array [fp_t] of reserve_t;

  -- requests and fills
  queue: array [qidx_t] of request_t;
  pushed: 0..NFP*NROWS;
  sent: 0..NFP*NROWS;
  filled: 0..NFP*NROWS;
  fill_beat: 0..SLOTS-1;
  cache_next: 0..NFP*NROWS;
  cache_beat: 0..SLOTS-1;
  requested: count_t;
  written: count_t;
  fill_port: beat_id_t;

  -- read sequencer and banks
  rd_strip: 0..STRIPS-1;
  rd_index: 0..NROWS-1;
  credits: 0..CREDITS;
  bank_write: bank_write_t;
  bank_read: bank_read_t;
  cells: array [row_t] of array [slot_t] of beat_id_t;
  idle_phase: boolean;

function window_row(ref: ref_t; y: y_t): row_t;
begin
  return (y + 2 * ref) % ROWS;
end;

function slot_of(b: beat_t): slot_t;
begin
  return b % SLOTS;
end;

function slot_beat(b0: beat_t; s: slot_t): 0..BMAX+SLOTS;
begin
  return b0 + ((s - b0 % SLOTS + SLOTS) % SLOTS);
end;

function reserved_seq(s: seq_t; oldest: fp_t; me: fp_t): boolean;
begin
  return ((s - oldest % SEQS + SEQS) % SEQS) < ((me % SEQS - oldest % SEQS + SEQS) % SEQS);
end;

-- one clock cycle with the given inputs
procedure cycle(req_ready: boolean; fill_in: boolean; credit_in: boolean);
var
  f: script_t;
  y: y_t;
  r: row_t;
  t: tag_t;
  hit: boolean;
  nb0: beat_t;
  lo: 0..BMAX+1;
  hi: -1..BMAX;
  keep: array [slot_t] of boolean;
  hold: boolean;
  q: request_t;
  b: beat_t;
  c: beat_id_t;
  fill_slot: slot_t;
  fill_ok: boolean;
  conflict: boolean;
  issue: boolean;
  start: boolean;
  next_k1: lookup_stage_t;
  next_k2: lookup_stage_t;
  next_k3: update_stage_t;
  next_write: bank_write_t;
  next_read: bank_read_t;
  next_fill_port: beat_id_t;
  next_requested: count_t;
  next_written: count_t;
  next_credits: 0..CREDITS;
  next_head: 0..NFP;
  finish: boolean;
begin
  -- bank registers into the SRAM
  if bank_write.valid & bank_read.valid then
    for rb := bank_read.f0 to bank_read.f1 do
      if slot_of(rb) = bank_write.slot then
        error "fill and read meet on one bank";
      end;
    end;
  end;
  if bank_read.valid then
    for rb := bank_read.f0 to bank_read.f1 do
      c := cells[bank_read.row][slot_of(rb)];
      if !(c.valid & c.ref = bank_read.ref & c.y = bank_read.y & c.beat = rb) then
        error "read returns a beat that is not the one asked for";
      end;
    end;
  end;
  if bank_write.valid then
    t := tags[bank_write.row];
    if !(t.valid & t.ref = bank_write.data.ref & t.yhi = bank_write.data.y / ROWS &
         bank_write.data.beat >= t.b0 & bank_write.data.beat <= t.b0 + SLOTS - 1 &
         t.present[bank_write.slot]) then
      error "fill written into a slot that was reassigned";
    end;
    cells[bank_write.row][bank_write.slot] := bank_write.data;
  end;

  -- fill port register into the bank registers, matched to the oldest outstanding request
  next_written := written;
  undefine next_write;
  next_write.valid := false;
  undefine fill_slot;
  if fill_port.valid then
    if filled = sent then
      error "fill beat with no request outstanding";
    end;
    q := queue[filled % QMAX];
    b := q.first + fill_beat;
    if !(fill_port.ref = q.ref & fill_port.y = q.y & fill_port.beat = b) then
      error "fill out of request order";
    end;
    fill_slot := slot_of(b);
    next_write.valid := true;
    next_write.row := q.row;
    next_write.slot := fill_slot;
    next_write.data := fill_port;
    next_written := written + 1;
  end;

  -- read sequencer
  issue := false;
  finish := false;
  fill_ok := false;
  conflict := false;
  next_head := head;
  undefine next_read;
  next_read.valid := false;
  if head < tail & head < arrived then
    f := script[head];
    -- the registered watermark flag, or every beat requested so far written
    fill_ok := (reserve[head].done & reserve[head].ready) |
               (requested = written &
                (reserve[head].done | (lk_active & lk_fp = head & rows_done > rd_index)));
    if fill_port.valid then
      for rb := f.f0 to f.f1 do
        if slot_of(rb) = fill_slot then
          conflict := true;
        end;
      end;
    end;
    issue := fill_ok & credits > 0 & !conflict;
    if issue then
      next_read.valid := true;
      next_read.row := window_row(f.ref, f.y0 + rd_index);
      next_read.ref := f.ref;
      next_read.y := f.y0 + rd_index;
      next_read.f0 := f.f0;
      next_read.f1 := f.f1;
      finish := rd_index = NROWS - 1 & rd_strip = STRIPS - 1;
      if finish then
        next_head := head + 1;
      end;
    end;
  end;

  -- lookup stage three: tag write and request
  next_requested := requested;
  if k3.valid then
    if k3.request then
      next_requested := requested + (k3.last - k3.first + 1);
    end;
  end;

  -- lookup stage two: compare, decide and compose
  hold := false;
  undefine next_k3;
  next_k3.valid := false;
  if k2.valid then
    f := script[lk_fp];
    y := f.y0 + k2.index;
    r := window_row(f.ref, y);
    t := k2.tag;
    hit := t.valid & t.ref = f.ref & t.yhi = y / ROWS;
    if !(hit & f.f0 >= t.b0 & f.f1 <= t.b0 + SLOTS - 1) then
      if t.valid & reserved_seq(t.seq, head, lk_fp) then
        hold := true;
      end;
      if hit then
        if f.f0 < t.b0 then
          nb0 := f.f0;
        else
          nb0 := f.f1 - (SLOTS - 1);
        end;
        for s: slot_t do
          keep[s] := t.present[s] & slot_beat(t.b0, s) >= nb0 & slot_beat(t.b0, s) <= nb0 + SLOTS - 1;
        end;
      else
        nb0 := f.f0;
        for s: slot_t do
          keep[s] := false;
        end;
      end;
      t.valid := true;
      t.ref := f.ref;
      t.yhi := y / ROWS;
      t.b0 := nb0;
      for s: slot_t do
        t.present[s] := keep[s];
      end;
    end;
    lo := BMAX + 1;
    hi := -1;
    for rb := f.f0 to f.f1 do
      if !t.present[slot_of(rb)] then
        if lo > rb then
          lo := rb;
        end;
        hi := rb;
      end;
    end;
    -- the request queue must have room for this row and the one in stage three
    if pushed - filled + (k3.valid & k3.request ? 1 : 0) >= QMAX then
      hold := true;
    end;
    if !hold then
      if hi >= 0 then
        for rb := lo to hi do
          t.present[slot_of(rb)] := true;
        end;
      end;
      t.seq := lk_fp % SEQS;
      next_k3.valid := true;
      next_k3.index := k2.index;
      next_k3.row := r;
      next_k3.tag := t;
      next_k3.request := hi >= 0;
      if hi >= 0 then
        next_k3.first := lo;
        next_k3.last := hi;
      end;
    end;
  end;

  -- lookup stages one and zero
  if hold then
    next_k2 := k2;
    next_k1 := k1;
  else
    next_k2 := k1;
    undefine next_k1;
    next_k1.valid := false;
    if lk_active & lk_index < NROWS then
      f := script[lk_fp];
      next_k1.valid := true;
      next_k1.index := lk_index;
      next_k1.tag := tags[window_row(f.ref, f.y0 + lk_index)];
    end;
  end;

  -- start the next lookup once the last one has written its last row
  start := (!lk_active | (k3.valid & k3.index = NROWS - 1)) & tail < arrived & tail - head < LIVE &
           (!script[tail].flush | head = tail);
  if start & (k1.valid | k2.valid) then
    error "lookup starts with rows of the last footprint in flight";
  end;

  -- request port and the cache
  if req_ready & sent < pushed then
    sent := sent + 1;
  end;
  undefine next_fill_port;
  next_fill_port.valid := false;
  if fill_in & cache_next < sent then
    q := queue[cache_next % QMAX];
    next_fill_port.valid := true;
    next_fill_port.ref := q.ref;
    next_fill_port.y := q.y;
    next_fill_port.beat := q.first + cache_beat;
    if q.first + cache_beat = q.last then
      cache_next := cache_next + 1;
      cache_beat := 0;
    else
      cache_beat := cache_beat + 1;
    end;
  end;

  -- clock edge: fill pointer
  if fill_port.valid then
    q := queue[filled % QMAX];
    if q.first + fill_beat = q.last then
      undefine queue[filled % QMAX];
      filled := filled + 1;
      fill_beat := 0;
    else
      fill_beat := fill_beat + 1;
    end;
  end;

  -- clock edge: reserved table and lookup
  for j: fp_t do
    if j >= head & j < tail then
      if reserve[j].done then
        reserve[j].ready := written >= reserve[j].mark;
      end;
    end;
  end;
  if k3.valid then
    tags[k3.row] := k3.tag;
    if k3.request then
      queue[pushed % QMAX].row := k3.row;
      queue[pushed % QMAX].ref := script[lk_fp].ref;
      queue[pushed % QMAX].y := script[lk_fp].y0 + k3.index;
      queue[pushed % QMAX].first := k3.first;
      queue[pushed % QMAX].last := k3.last;
      pushed := pushed + 1;
    end;
    rows_done := rows_done + 1;
    if k3.index = NROWS - 1 then
      reserve[lk_fp].done := true;
      reserve[lk_fp].mark := next_requested;
      lk_active := start;
    end;
  end;
  if lk_active & lk_index < NROWS & !hold then
    lk_index := lk_index + 1;
  end;
  if start then
    if script[tail].flush then
      for j: row_t do
        tags[j].valid := false;
        undefine tags[j].ref;
        undefine tags[j].yhi;
        undefine tags[j].b0;
        undefine tags[j].present;
        undefine tags[j].seq;
      end;
    end;
    lk_active := true;
    lk_fp := tail;
    lk_index := 0;
    rows_done := 0;
    reserve[tail].done := false;
    reserve[tail].ready := false;
    undefine reserve[tail].mark;
    tail := tail + 1;
  end;
  k1 := next_k1;
  k2 := next_k2;
  k3 := next_k3;
  requested := next_requested;
  written := next_written;

  -- clock edge: read sequencer
  next_credits := credits;
  if issue then
    next_credits := next_credits - 1;
    if rd_index < NROWS - 1 then
      rd_index := rd_index + 1;
    else
      rd_index := 0;
      if rd_strip < STRIPS - 1 then
        rd_strip := rd_strip + 1;
      else
        rd_strip := 0;
      end;
    end;
  end;
  if credit_in & next_credits < CREDITS then
    next_credits := next_credits + 1;
  end;
  credits := next_credits;
  if finish then
    undefine reserve[head];
  end;
  head := next_head;

  -- clock edge: ports and banks
  fill_port := next_fill_port;
  bank_write := next_write;
  bank_read := next_read;
end;

ruleset req_ready: boolean; fill_in: boolean; credit_in: boolean do
  rule "cycle"
    head < NFP &
    (!req_ready | sent < pushed) &
    (!fill_in | cache_next < sent) &
    (!credit_in | credits < CREDITS)
  ==>
  begin
    cycle(req_ready, fill_in, credit_in);
  end;
end;

-- let the finished state change, so that stuttering marks only a window that hangs
rule "idle after the last footprint"
  head = NFP
==>
begin
  idle_phase := !idle_phase;
end;

procedure set_footprint(k: fp_t; c: 0..CHOICES-1);
begin
  script[k].flush := (c / 24) = 1;
  script[k].ref := (c / 12) % 2;
  script[k].y0 := ((c / 4) % 3 = 2 ? 4 : ((c / 4) % 3) * 3);
  switch c % 4
  case 0: script[k].f0 := 0; script[k].f1 := 0;
  case 1: script[k].f0 := 1; script[k].f1 := 1;
  case 2: script[k].f0 := 0; script[k].f1 := 1;
  else    script[k].f0 := 1; script[k].f1 := 2;
  end;
end;

ruleset c0: 0..CHOICES/2-1; c1: 0..CHOICES-1; c2: 0..CHOICES-1 do
  startstate
  begin
    set_footprint(0, c0);
    set_footprint(1, c1);
    set_footprint(2, c2);
    arrived := NFP;
    for j: row_t do
      tags[j].valid := false;
      for s: slot_t do
        cells[j][s].valid := false;
      end;
    end;
    lk_active := false;
    lk_index := 0;
    rows_done := 0;
    k1.valid := false;
    k2.valid := false;
    k3.valid := false;
    head := 0;
    tail := 0;
    pushed := 0;
    sent := 0;
    filled := 0;
    fill_beat := 0;
    cache_next := 0;
    cache_beat := 0;
    requested := 0;
    written := 0;
    fill_port.valid := false;
    rd_strip := 0;
    rd_index := 0;
    credits := CREDITS;
    bank_write.valid := false;
    bank_read.valid := false;
    idle_phase := false;
  end;
end;

invariant "beats written never pass beats requested"
  written <= requested;

invariant "no more footprints reserved than sequence numbers allow"
  tail - head <= LIVE;

-- every row looked up by an unfinished footprint still holds its beats
function holds(k: fp_t; j: 0..NROWS-1): boolean;
var
  y: y_t;
  t: tag_t;
begin
  y := script[k].y0 + j;
  t := tags[window_row(script[k].ref, y)];
  if !(t.valid & t.ref = script[k].ref & t.yhi = y / ROWS &
       t.b0 <= script[k].f0 & script[k].f1 <= t.b0 + SLOTS - 1) then
    return false;
  end;
  for b := script[k].f0 to script[k].f1 do
    if !t.present[slot_of(b)] then
      return false;
    end;
  end;
  return true;
end;

invariant "no row replaced while a reserved footprint reads it"
  forall k: fp_t do
    (k >= head & k < tail) ->
    forall j: 0..NROWS-1 do
      ((k != lk_fp | !lk_active | j < rows_done) -> holds(k, j))
    endforall
  endforall;
