-- Window protocol, message level

const
  ROWS: 4;
  SLOTS: 2;
  NFP: 3;
  LIVE: 2;
  SEQS: 2;
  YMAX: 5;
  BMAX: 2;
  NROWS: 2;
  STRIPS: 1;
  CHOICES: 60;
  QMAX: 6;
  CMAX: 12;

type
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  fp_t: 0..NFP-1;
  ref_t: 0..1;
  y_t: 0..YMAX;
  beat_t: 0..BMAX;
  seq_t: 0..SEQS-1;
  count_t: 0..CMAX;
  queue_t: 0..QMAX;
  state_t: enum {ABSENT, QUEUED, LOOKUP, RESERVED, DONE};

  footprint_t: record
    state: state_t;
    flush: boolean;
    ref: ref_t;
    y0: y_t;
    f0: beat_t;
    f1: beat_t;
    strips: 1..STRIPS;
    rows: 0..NROWS;
    mark: count_t;
    strip: 0..STRIPS-1;
    row: 0..NROWS-1;
  end;

  tag_t: record
    valid: boolean;
    ref: ref_t;
    yhi: 0..1;
    b0: beat_t;
    present: array [slot_t] of boolean;
    seq: seq_t;
  end;

  cell_t: record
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

var
  fps: array [fp_t] of footprint_t;
  tags: array [row_t] of tag_t;
  cells: array [row_t] of array [slot_t] of cell_t;
  queue: array [0..QMAX-1] of request_t;
  pushed: queue_t;
  sent: queue_t;
  filled: queue_t;
  beat_next: beat_t;
  requested: count_t;
  written: count_t;

-- window row of reference row y
function window_row(ref: ref_t; y: y_t): row_t;
begin
  return (y + 2 * ref) % ROWS;
end;

function slot_of(b: beat_t): slot_t;
begin
  return b % SLOTS;
end;

-- oldest footprint that has started its lookup and not finished
function oldest(): 0..NFP;
begin
  for k: fp_t do
    if fps[k].state = LOOKUP | fps[k].state = RESERVED then
      return k;
    end;
  end;
  return NFP;
end;

function under_lookup(): 0..NFP;
begin
  for k: fp_t do
    if fps[k].state = LOOKUP then
      return k;
    end;
  end;
  return NFP;
end;

function live_count(): 0..NFP;
var n: 0..NFP;
begin
  n := 0;
  for k: fp_t do
    if fps[k].state = LOOKUP | fps[k].state = RESERVED then
      n := n + 1;
    end;
  end;
  return n;
end;

-- a tag's sequence number names a reserved footprint older than the one under lookup
function reserved_seq(s: seq_t; head: fp_t; me: fp_t): boolean;
begin
  return ((s - head % SEQS + SEQS) % SEQS) < ((me % SEQS - head % SEQS + SEQS) % SEQS);
end;

procedure drop_row(r: row_t);
begin
  for s: slot_t do
    undefine cells[r][s];
    cells[r][s].valid := false;
  end;
end;

-- beat that a slot holds in a tag with first beat b0
function slot_beat(b0: beat_t; s: slot_t): 0..BMAX+SLOTS;
begin
  return b0 + ((s - b0 % SLOTS + SLOTS) % SLOTS);
end;

-- look up one row of footprint k, or leave done false when the row must wait
procedure lookup_row(k: fp_t; var done: boolean);
var
  y: y_t;
  r: row_t;
  t: tag_t;
  hit: boolean;
  nb0: 0..BMAX;
  lo: 0..BMAX+1;
  hi: -1..BMAX;
  keep: array [slot_t] of boolean;
begin
  y := fps[k].y0 + fps[k].rows;
  r := window_row(fps[k].ref, y);
  t := tags[r];
  hit := t.valid & t.ref = fps[k].ref & t.yhi = y / ROWS;

  if !(hit & fps[k].f0 >= t.b0 & fps[k].f1 <= t.b0 + SLOTS - 1) then
    if t.valid & reserved_seq(t.seq, oldest(), k) then
      done := false;
      return;
    end;

    if hit then
      if fps[k].f0 < t.b0 then
        nb0 := fps[k].f0;
      else
        nb0 := fps[k].f1 - (SLOTS - 1);
      end;
      for s: slot_t do
        keep[s] := t.present[s] & slot_beat(t.b0, s) >= nb0 & slot_beat(t.b0, s) <= nb0 + SLOTS - 1;
      end;
    else
      nb0 := fps[k].f0;
      for s: slot_t do
        keep[s] := false;
      end;
    end;

    for s: slot_t do
      if !keep[s] then
        undefine cells[r][s];
        cells[r][s].valid := false;
      end;
    end;
    t.valid := true;
    t.ref := fps[k].ref;
    t.yhi := y / ROWS;
    t.b0 := nb0;
    for s: slot_t do
      t.present[s] := keep[s];
    end;
  end;

  -- request the span of missing beats as one run
  lo := BMAX + 1;
  hi := -1;
  for b := fps[k].f0 to fps[k].f1 do
    if !t.present[slot_of(b)] then
      if lo > b then
        lo := b;
      end;
      hi := b;
    end;
  end;
  if hi >= 0 then
    for b := lo to hi do
      t.present[slot_of(b)] := true;
    end;
    queue[pushed].row := r;
    queue[pushed].ref := fps[k].ref;
    queue[pushed].y := y;
    queue[pushed].first := lo;
    queue[pushed].last := hi;
    pushed := pushed + 1;
    requested := requested + (hi - lo + 1);
  end;
  t.seq := k % SEQS;
  tags[r] := t;

  fps[k].rows := fps[k].rows + 1;
  if fps[k].rows = NROWS then
    fps[k].state := RESERVED;
    fps[k].mark := requested;
  end;
  done := true;
end;

-- start the lookup of the oldest queued footprint
ruleset k: fp_t do
  rule "lookup starts"
    fps[k].state = QUEUED & (k = 0 | fps[k-1].state != QUEUED) &
    under_lookup() = NFP & live_count() < LIVE &
    (!fps[k].flush | live_count() = 0)
  ==>
  begin
    if fps[k].flush then
      if sent != filled | pushed != sent then
        error "flush with requests outstanding";
      end;
      for r: row_t do
        drop_row(r);
        tags[r].valid := false;
        undefine tags[r].ref;
        undefine tags[r].yhi;
        undefine tags[r].b0;
        undefine tags[r].present;
        undefine tags[r].seq;
      end;
    end;
    fps[k].state := LOOKUP;
  end;
end;

rule "lookup row"
  under_lookup() != NFP
==>
var done: boolean;
begin
  lookup_row(under_lookup(), done);
end;

rule "request sent"
  sent < pushed
==>
begin
  sent := sent + 1;
end;

rule "fill beat"
  filled < sent
==>
var
  q: request_t;
  b: beat_t;
  t: tag_t;
begin
  q := queue[filled];
  b := q.first + beat_next;
  t := tags[q.row];
  if !(t.valid & t.ref = q.ref & t.yhi = q.y / ROWS & b >= t.b0 & b <= t.b0 + SLOTS - 1 & t.present[slot_of(b)]) then
    error "fill written into a slot that was reassigned";
  end;
  cells[q.row][slot_of(b)].valid := true;
  cells[q.row][slot_of(b)].ref := q.ref;
  cells[q.row][slot_of(b)].y := q.y;
  cells[q.row][slot_of(b)].beat := b;
  written := written + 1;
  if b = q.last then
    undefine queue[filled];
    filled := filled + 1;
    beat_next := 0;
  else
    beat_next := beat_next + 1;
  end;
end;

rule "segment read"
  oldest() != NFP
==>
var
  k: fp_t;
  y: y_t;
  r: row_t;
  ok: boolean;
  c: cell_t;
begin
  k := oldest();
  if fps[k].state = RESERVED then
    ok := written >= fps[k].mark;
  else
    ok := fps[k].strip = 0 & fps[k].rows > fps[k].row & written = requested;
  end;

  if ok then
    y := fps[k].y0 + fps[k].row;
    r := window_row(fps[k].ref, y);
    for b := fps[k].f0 to fps[k].f1 do
      c := cells[r][slot_of(b)];
      if !(c.valid & c.ref = fps[k].ref & c.y = y & c.beat = b) then
        error "read returns a beat that is not the one asked for";
      end;
    end;

    if fps[k].row < NROWS - 1 then
      fps[k].row := fps[k].row + 1;
    elsif fps[k].strip < fps[k].strips - 1 then
      fps[k].row := 0;
      fps[k].strip := fps[k].strip + 1;
    else
      for j: fp_t do
        if j < k & fps[j].state != DONE then
          error "footprint finishes out of order";
        end;
      end;
      fps[k].state := DONE;
      undefine fps[k].flush;
      undefine fps[k].ref;
      undefine fps[k].y0;
      undefine fps[k].f0;
      undefine fps[k].f1;
      undefine fps[k].strips;
      undefine fps[k].mark;
      undefine fps[k].strip;
      undefine fps[k].row;
      undefine fps[k].rows;
    end;
  end;
end;

-- decode one footprint of the script
procedure set_footprint(k: fp_t; c: 0..CHOICES-1);
var f0: beat_t;
begin
  fps[k].state := QUEUED;
  fps[k].flush := (c / 30) = 1;
  fps[k].ref := (c / 15) % 2;
  fps[k].y0 := ((c / 5) % 3 = 2 ? 4 : ((c / 5) % 3) * 3);
  switch c % 5
  case 0: fps[k].f0 := 0; fps[k].f1 := 0;
  case 1: fps[k].f0 := 1; fps[k].f1 := 1;
  case 2: fps[k].f0 := 2; fps[k].f1 := 2;
  case 3: fps[k].f0 := 0; fps[k].f1 := 1;
  else    fps[k].f0 := 1; fps[k].f1 := 2;
  end;
  fps[k].strips := STRIPS;
  fps[k].rows := 0;
  fps[k].strip := 0;
  fps[k].row := 0;
  undefine fps[k].mark;
end;

-- every script of three footprints, the first without a flush
ruleset c0: 0..CHOICES/2-1; c1: 0..CHOICES-1; c2: 0..CHOICES-1 do
  startstate
  begin
    set_footprint(0, c0);
    set_footprint(1, c1);
    set_footprint(2, c2);
    for r: row_t do
      tags[r].valid := false;
      for s: slot_t do
        cells[r][s].valid := false;
      end;
    end;
    pushed := 0;
    sent := 0;
    filled := 0;
    beat_next := 0;
    requested := 0;
    written := 0;
  end;
end;

-- every row looked up by an unfinished footprint still holds its beats
invariant "no row replaced while a reserved footprint reads it"
  forall k: fp_t do
    (fps[k].state = LOOKUP | fps[k].state = RESERVED) ->
    forall j: 0..NROWS-1 do
      j < fps[k].rows ->
      (tags[window_row(fps[k].ref, fps[k].y0 + j)].valid &
       tags[window_row(fps[k].ref, fps[k].y0 + j)].ref = fps[k].ref &
       tags[window_row(fps[k].ref, fps[k].y0 + j)].yhi = (fps[k].y0 + j) / ROWS &
       tags[window_row(fps[k].ref, fps[k].y0 + j)].b0 <= fps[k].f0 &
       fps[k].f1 <= tags[window_row(fps[k].ref, fps[k].y0 + j)].b0 + SLOTS - 1 &
       forall b: beat_t do
         (b >= fps[k].f0 & b <= fps[k].f1) ->
         tags[window_row(fps[k].ref, fps[k].y0 + j)].present[slot_of(b)]
       endforall)
    endforall
  endforall;

invariant "beats written never pass beats requested"
  written <= requested;

liveness "every footprint finishes"
  forall k: fp_t do fps[k].state = DONE endforall;
