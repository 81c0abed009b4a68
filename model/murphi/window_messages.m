-- Window ordering messages

const
  LANES: 3;
  SLOTS: 6;
  REACH: 2;
  ROWS: 2;
  CHUNKS: 7;
  TAG_MOD: 12;
  ERRORS: 1;
  COPIES: 1;
  STREAMS: 2;
  SPECIALS: 1;
  LINK_DEPTH: 2;

type
  lane_t: scalarset(LANES);
  slot_t: 0..SLOTS-1;
  bank_t: 0..LANES-1;
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  chunk_t: 0..CHUNKS-1;
  count_t: 0..CHUNKS;
  tag_t: 0..TAG_MOD-1;
  reach_t: 0..REACH;
  link_t: 0..LINK_DEPTH-1;
  links_t: 0..LINK_DEPTH;

  entry_kind: enum { LZMA, PLAIN, EMPTY, FAULT };
  data_kind: enum { OUTPUT, STAGE_PLAIN, STAGE_PACKED };
  lane_state: enum { FREE, DECODE, STOP };
  up_kind: enum { DONE, FAILED, READY };

  label_t: record
    chunk: chunk_t;
    kind: data_kind;
  end;

  -- slot table entry in the top
  entry_t: record
    chunk: chunk_t;
    kind: entry_kind;
    stream: count_t;
    reset: boolean;
    last: boolean;
    staged: boolean;
    complete: boolean;
    drained: boolean;
    aborted: boolean;
  end;

  -- bank report as the top last sampled it
  report_t: record
    tag: tag_t;
    rows: rows_t;
    staged: boolean;
  end;

  -- owner is the chunk whose staging set the tag, kept for the checks only
  bank_slot_t: record
    tag: tag_t;
    owner: chunk_t;
    rows: rows_t;
    staged: boolean;
    data: array[row_t] of label_t;
  end;

  write_t: record
    slot: slot_t;
    row: row_t;
    chunk: chunk_t;
    kind: data_kind;
    last: boolean;
  end;

  read_t: record
    slot: slot_t;
    row: row_t;
    chunk: chunk_t;
  end;

  up_msg_t: record
    kind: up_kind;
    chunk: chunk_t;
  end;

  lane_rec_t: record
    state: lane_state;
    chunk: chunk_t;
    slot: slot_t;
    reach: reach_t;
    rows: rows_t;
    copied: boolean;
    copy: read_t;
    write: write_t;
    abort: boolean;
    abort_chunk: chunk_t;
    up_count: links_t;
    up: array[link_t] of up_msg_t;
  end;

var
  table: array[slot_t] of entry_t;
  report: array[slot_t] of report_t;
  bank: array[slot_t] of bank_slot_t;

  -- parser
  next_chunk: count_t;
  stream: 0..STREAMS;
  packet_open: boolean;
  packet_failed: boolean;
  packet_lzma: boolean;
  staging: boolean;
  stage_row: row_t;
  stage_write: write_t;

  -- dispatcher and lane status at the top
  dispatch_chunk: count_t;
  last_lane: lane_t;
  last_stream: count_t;
  lane_busy: array[lane_t] of boolean;
  lane_chunk: array[lane_t] of chunk_t;
  lane_release: array[lane_t] of boolean;

  lane: array[lane_t] of lane_rec_t;

  -- drain
  drain_chunk: count_t;
  drain_row: rows_t;
  drain_skip: count_t;

  -- first failed chunk of each stream
  stream_fail: array[count_t] of chunk_t;

  -- events left in this run; only the doomed chunk can fail
  doomed: count_t;
  errors_left: 0..ERRORS;
  copies_left: 0..COPIES;
  specials_left: 0..SPECIALS;

-- tags and slots

function slot_of(c: chunk_t): slot_t;
begin
  return c % SLOTS;
end;

function tag_of(c: chunk_t): tag_t;
begin
  return c % TAG_MOD;
end;

function bank_of(s: slot_t): bank_t;
begin
  return s % LANES;
end;

function holds(c: count_t): boolean;
begin
  return c < CHUNKS & !isundefined(table[slot_of(c)].chunk) & table[slot_of(c)].chunk = c;
end;

-- rows that the top may grant, zero until the report carries the slot's tag
function pointer(s: slot_t): rows_t;
begin
  if isundefined(table[s].chunk) | isundefined(report[s].tag) then
    return 0;
  end;
  -- report tag check
  if report[s].tag != tag_of(table[s].chunk) then
    return 0;
  end;
  return report[s].rows;
end;

-- The top sees each bank report some cycles late. A late row count or staged
-- flag only delays a grant, which the order of the rules already covers, so
-- the model lets the report lag only after the bank takes a new tag, and
-- then by that one write.
function reported(s: slot_t): boolean;
begin
  return isundefined(bank[s].tag)
    | (!isundefined(report[s].tag) & report[s].tag = bank[s].tag
       & report[s].rows = bank[s].rows & report[s].staged = bank[s].staged);
end;

function settled(c: chunk_t): boolean;
begin
  return holds(c) & (table[slot_of(c)].complete | table[slot_of(c)].aborted);
end;

-- Messages of a chunk that no error can abort take effect in the step that
-- sends them, because a delay would only postpone a grant, which the order of
-- the rules already covers. This tells which chunks an error can still abort.
function at_risk(c: chunk_t): boolean;
begin
  return errors_left > 0 & doomed < CHUNKS & c >= doomed & holds(doomed) & holds(c)
    & table[slot_of(doomed)].stream = table[slot_of(c)].stream;
end;

-- The dispatcher must also have passed the old chunk, because it walks the
-- slot table in chunk order.
function slot_ready(n: count_t): boolean;
var old: chunk_t;
begin
  if n < SLOTS then
    return true;
  end;
  old := n - SLOTS;
  if !holds(old) | !table[slot_of(old)].drained | dispatch_chunk <= old then
    return false;
  end;
  -- reuse reach check
  for j := 1 to REACH do
    if !settled(old + j) then
      return false;
    end;
  end;
  return true;
end;

-- lane status link

procedure send_up(l: lane_t; k: up_kind; c: chunk_t);
begin
  assert lane[l].up_count < LINK_DEPTH "status link overflow";
  lane[l].up[lane[l].up_count].kind := k;
  lane[l].up[lane[l].up_count].chunk := c;
  lane[l].up_count := lane[l].up_count + 1;
end;

procedure pop_up(l: lane_t);
begin
  if lane[l].up_count = 2 then
    lane[l].up[0] := lane[l].up[1];
  end;
  lane[l].up_count := lane[l].up_count - 1;
  undefine lane[l].up[lane[l].up_count];
end;

procedure free_lane(l: lane_t);
begin
  lane[l].state := FREE;
  undefine lane[l].chunk;
  undefine lane[l].slot;
  undefine lane[l].reach;
  undefine lane[l].rows;
  undefine lane[l].copied;
end;

-- A stopped lane is free only once every read it issued has returned. Its
-- ready is taken at once unless the failure report is still ahead of it,
-- because a late ready only delays the next dispatch.
procedure stop_lane(l: lane_t);
begin
  if lane[l].state = STOP & isundefined(lane[l].copy.slot) then
    if lane[l].up_count = 0 then
      lane_busy[l] := false;
      undefine lane_chunk[l];
      lane_release[l] := false;
    else
      send_up(l, READY, lane[l].chunk);
    end;
    free_lane(l);
  end;
end;


-- The parser opens a packet only once the lanes of an aborted stream have
-- stopped. This cuts the model and not the design: an abort that overlaps
-- the next packet is still covered when that packet opened before the error.
function wound_down(): boolean;
begin
  return forall l: lane_t do !lane_release[l] & !lane[l].abort end;
end;

-- dispatch order

-- Step the dispatcher over entries that need no lane.
procedure skip_entries();
begin
  while holds(dispatch_chunk)
        & (table[slot_of(dispatch_chunk)].kind != LZMA | table[slot_of(dispatch_chunk)].aborted) do
    dispatch_chunk := dispatch_chunk + 1;
  end;
end;

-- drain

-- The drain runs as soon as it can. A drain held by back-pressure only holds
-- slot reuse, and the parser's own delays already cover that.
procedure drain_run();
var moved: boolean; d: label_t; st: count_t;
begin
  moved := true;
  while moved & holds(drain_chunk) do
    moved := false;
    alias e: table[slot_of(drain_chunk)] do
      st := e.stream;
      if e.aborted then
        if isundefined(drain_skip) | drain_skip != st then
          assert !isundefined(stream_fail[st]) & stream_fail[st] = drain_chunk
            "packet closed at a chunk other than the failed one";
          drain_skip := st;
        end;
        e.drained := true;
        drain_chunk := drain_chunk + 1;
        drain_row := 0;
        moved := true;
      elsif (e.kind = LZMA | e.kind = PLAIN) & drain_row < ROWS
            & pointer(slot_of(drain_chunk)) > drain_row then
        d := bank[slot_of(drain_chunk)].data[drain_row];
        assert !isundefined(d.chunk) & d.chunk = drain_chunk & d.kind != STAGE_PACKED
          "drain sends a row that its chunk did not write";
        drain_row := drain_row + 1;
        moved := true;
      -- The drain leaves a chunk only once it is complete and it knows whether
      -- the packet ends there, so that a late error can still close the packet.
      elsif e.complete & (e.kind = EMPTY | drain_row = ROWS) & (e.last | holds(drain_chunk + 1)) then
        assert isundefined(drain_skip) | drain_skip != st "drain sends a chunk after the failed one";
        if e.last then
          assert isundefined(stream_fail[st]) "packet closed without the error flag";
        end;
        e.drained := true;
        drain_chunk := drain_chunk + 1;
        drain_row := 0;
        moved := true;
      end;
    end;
  end;
end;

-- abort

-- Abort the failed chunk and every younger chunk of its stream, and cut the
-- packet at the parser only while the parser is still inside that stream.
procedure abort_stream(failed: chunk_t; from_lane: boolean);
var s: slot_t; st: count_t;
begin
  st := table[slot_of(failed)].stream;
  if isundefined(stream_fail[st]) | failed < stream_fail[st] then
    stream_fail[st] := failed;
  end;

  for c := 0 to CHUNKS - 1 do
    if c >= failed & holds(c) then
      s := slot_of(c);
      if table[s].stream = st & !table[s].aborted & !table[s].drained then
        table[s].aborted := true;
        for l: lane_t do
          if lane_busy[l] & lane_chunk[l] = c then
            lane_release[l] := true;
            if !(from_lane & c = failed) then
              assert !lane[l].abort "second abort for one lane";
              lane[l].abort := true;
              lane[l].abort_chunk := c;
            end;
          end;
        end;
      end;
    end;
  end;

  -- parser stream check
  if packet_open & stream = st then
    packet_failed := true;
    staging := false;
    undefine stage_row;
  end;
  skip_entries();
  drain_run();
end;

-- bank

procedure sample_report(s: slot_t);
begin
  report[s].tag := bank[s].tag;
  report[s].rows := bank[s].rows;
  report[s].staged := bank[s].staged;
  if !isundefined(table[s].chunk) & !table[s].staged & !table[s].aborted
     & (table[s].kind = LZMA | table[s].kind = PLAIN)
     & report[s].tag = tag_of(table[s].chunk) & report[s].staged then
    table[s].staged := true;
    if table[s].kind = PLAIN then
      assert report[s].rows = ROWS "plain chunk staged short";
      table[s].complete := true;
    end;
  end;
  drain_run();
end;

procedure bank_write(m: write_t);
var retag: boolean;
begin
  retag := false;
  alias b: bank[m.slot] do
    if m.kind != OUTPUT then
      if isundefined(b.tag) | b.tag != tag_of(m.chunk) then
        retag := !isundefined(b.tag);
        b.tag := tag_of(m.chunk);
        b.owner := m.chunk;
        b.rows := 0;
        b.staged := false;
      end;
    else
      -- bank tag check
      if isundefined(b.tag) | b.tag != tag_of(m.chunk) then
        return;
      end;
      assert b.owner = m.chunk "stale write lands in a restaged slot";
    end;
    b.data[m.row].chunk := m.chunk;
    b.data[m.row].kind := m.kind;
    if m.kind != STAGE_PACKED & m.row = b.rows then
      b.rows := b.rows + 1;
    end;
    if m.kind != OUTPUT & m.last then
      b.staged := true;
    end;
  end;
  if !retag then
    sample_report(m.slot);
  end;
end;

-- parser

procedure allocate(k: entry_kind; reset: boolean);
var s: slot_t;
begin
  if !packet_open then
    assert stream < STREAMS "stream budget";
    packet_open := true;
    stream := stream + 1;
    packet_failed := false;
    packet_lzma := false;
  end;
  s := slot_of(next_chunk);
  undefine table[s];
  table[s].chunk := next_chunk;
  table[s].kind := k;
  table[s].stream := stream;
  table[s].last := false;
  table[s].staged := false;
  table[s].complete := false;
  table[s].drained := false;
  table[s].aborted := false;
  if k = LZMA then
    table[s].reset := reset;
  end;
  if (k = LZMA & !reset) | k = PLAIN | k = EMPTY then
    specials_left := specials_left - 1;
  end;
  next_chunk := next_chunk + 1;
  skip_entries();
  drain_run();
end;

procedure stage_next();
var c: chunk_t;
begin
  c := next_chunk - 1;
  stage_write.slot := slot_of(c);
  stage_write.row := stage_row;
  stage_write.chunk := c;
  if table[slot_of(c)].kind = LZMA then
    stage_write.kind := STAGE_PACKED;
  else
    stage_write.kind := STAGE_PLAIN;
  end;
  stage_write.last := stage_row = ROWS - 1;
  if stage_row = ROWS - 1 then
    staging := false;
    undefine stage_row;
  else
    stage_row := stage_row + 1;
  end;
  -- land at once unless a lane can still write into the slot
  if reported(stage_write.slot)
     & forall l: lane_t do
         (isundefined(lane[l].write.slot) | lane[l].write.slot != stage_write.slot)
         & (lane[l].state = FREE | lane[l].slot != stage_write.slot)
       end then
    bank_write(stage_write);
    undefine stage_write;
  end;
end;

ruleset k: entry_kind do
  ruleset reset: boolean do
    rule "start chunk"
      !packet_failed & !staging & isundefined(stage_write.slot)
      & next_chunk < CHUNKS & slot_ready(next_chunk)
      & (packet_open | (stream < STREAMS & wound_down()))
      & (k = LZMA | k = PLAIN)
      & ((k = LZMA & reset) | specials_left > 0)
      & (k = LZMA | !reset)
      & (reset | k != LZMA | (packet_open & packet_lzma))
    ==>
    begin
      allocate(k, reset);
      if k = LZMA then
        packet_lzma := true;
        stage_row := ROWS - 1;
      else
        stage_row := 0;
      end;
      staging := true;
      -- the packed bytes of an LZMA chunk fill one row
      if k = LZMA then
        stage_next();
      end;
    end;
  end;
end;

rule "stage row"
  staging & isundefined(stage_write.slot)
==>
begin
  stage_next();
end;

-- A format error in a payload aborts the chunk being staged. One found
-- outside a payload takes a slot of its own, so that the drain closes the
-- packet in order.
rule "parser error"
  errors_left > 0 & doomed < CHUNKS & !packet_failed
  & ((staging & next_chunk - 1 = doomed)
     | (!staging & next_chunk = doomed & slot_ready(next_chunk)
        & (packet_open | (stream < STREAMS & wound_down()))))
==>
begin
  errors_left := errors_left - 1;
  if !staging then
    allocate(FAULT, false);
  end;
  abort_stream(next_chunk - 1, false);
end;

-- A packet without a chunk takes a slot as an empty entry for the same reason.
rule "end packet"
  !staging
  & (packet_open
     | (next_chunk < CHUNKS & slot_ready(next_chunk) & stream < STREAMS & wound_down()
        & specials_left > 0))
==>
begin
  if !packet_open then
    allocate(EMPTY, false);
    table[slot_of(next_chunk - 1)].complete := true;
  end;
  if !packet_failed then
    table[slot_of(next_chunk - 1)].last := true;
  end;
  packet_open := false;
  packet_failed := false;
  packet_lzma := false;
  drain_run();
end;

-- bank writes

rule "bank takes staging write"
  !isundefined(stage_write.slot) & reported(stage_write.slot)
==>
begin
  bank_write(stage_write);
  undefine stage_write;
end;

ruleset l: lane_t do
  rule "bank takes output write"
    !isundefined(lane[l].write.slot) & reported(lane[l].write.slot)
  ==>
  begin
    bank_write(lane[l].write);
    undefine lane[l].write;
  end;
end;

-- The top marks a slot staged only once its report carries the slot's tag.
ruleset s: slot_t do
  rule "top samples report"
    !reported(s)
  ==>
  begin
    sample_report(s);
  end;
end;

-- dispatch

function reach_of(c: chunk_t): reach_t;
var r: reach_t;
begin
  r := 0;
  for j := 1 to REACH do
    if c >= j & r = j - 1 then
      if holds(c - j) & table[slot_of(c - j)].stream = table[slot_of(c)].stream then
        r := j;
      end;
    end;
  end;
  return r;
end;

ruleset l: lane_t do

  -- The dispatch reaches the lane in the same step, and the fetch of the
  -- packed row is folded into it. The fetch passes the check on arrival,
  -- because the top dispatches only after the staged report.
  rule "dispatch"
    holds(dispatch_chunk)
    & table[slot_of(dispatch_chunk)].kind = LZMA
    & !table[slot_of(dispatch_chunk)].aborted
    & table[slot_of(dispatch_chunk)].staged
    & !lane_busy[l] & !lane[l].abort
    & (table[slot_of(dispatch_chunk)].reset
       | (!isundefined(last_lane) & last_lane = l & last_stream = table[slot_of(dispatch_chunk)].stream))
  ==>
  var d: label_t;
  begin
    assert lane[l].state = FREE "dispatch to a busy lane";
    assert isundefined(lane[l].copy.slot) "dispatch with a read in flight";
    d := bank[slot_of(dispatch_chunk)].data[ROWS - 1];
    assert !isundefined(d.chunk) & d.chunk = dispatch_chunk & d.kind = STAGE_PACKED
      "fetch returns other bytes";
    lane_busy[l] := true;
    lane_chunk[l] := dispatch_chunk;
    lane_release[l] := false;
    last_lane := l;
    last_stream := table[slot_of(dispatch_chunk)].stream;
    lane[l].state := DECODE;
    lane[l].chunk := dispatch_chunk;
    lane[l].slot := slot_of(dispatch_chunk);
    lane[l].reach := reach_of(dispatch_chunk);
    lane[l].rows := 0;
    lane[l].copied := false;
    dispatch_chunk := dispatch_chunk + 1;
    skip_entries();
  end;

  rule "top takes status"
    lane[l].up_count > 0
  ==>
  var c: chunk_t;
  begin
    alias m: lane[l].up[0] do
      assert lane_busy[l] & lane_chunk[l] = m.chunk "status for a chunk the lane does not hold";
      c := m.chunk;
      if m.kind != READY & holds(c) & !table[slot_of(c)].aborted then
        if m.kind = DONE then
          table[slot_of(c)].complete := true;
        else
          abort_stream(c, true);
        end;
      end;
      -- a chunk that ends frees its lane at once
      if m.kind != FAILED then
        lane_busy[l] := false;
        undefine lane_chunk[l];
        lane_release[l] := false;
      end;
    end;
    pop_up(l);
    drain_run();
  end;

  -- An abort and a later dispatch to one lane pass through the same
  -- registers, so the lane always sees the abort first. It ignores an abort
  -- that arrives after its chunk has ended.
  rule "lane takes abort"
    lane[l].abort
  ==>
  begin
    if lane[l].state = DECODE then
      assert lane[l].chunk = lane[l].abort_chunk "abort reaches a later chunk";
      lane[l].state := STOP;
    end;
    lane[l].abort := false;
    undefine lane[l].abort_chunk;
    stop_lane(l);
  end;

  -- A copy reaches back j chunks and ends in row r. Its own chunk's rows are
  -- read through the window only once reported; other bytes of its own chunk
  -- come from the tail buffer. Row 0 of the previous chunk stands for a read
  -- of a chunk still being written, and row 1 of the chunk before it for a
  -- read that waits for a whole chunk.
  ruleset j: reach_t do
    ruleset r: row_t do
      rule "lane sends copy"
        copies_left > 0
        & lane[l].state = DECODE & !lane[l].copied & isundefined(lane[l].copy.slot)
        & j <= lane[l].reach
        & (j = 0 -> (r = 0 & lane[l].rows = 1 & pointer(lane[l].slot) > 0))
        & (j > 0 -> lane[l].rows = 0)
        & (j = 1 -> r = 0)
        & (j = REACH -> r = ROWS - 1)
      ==>
      begin
        copies_left := copies_left - 1;
        lane[l].copy.slot := slot_of(lane[l].chunk - j);
        lane[l].copy.row := r;
        lane[l].copy.chunk := lane[l].chunk - j;
      end;
    end;
  end;

  -- crossbar input check

  -- The response is folded into the grant. Only a released read can find its
  -- slot restaged before the bank serves it, and the lane discards its data.
  -- A released read can also return before the lane takes its abort, so only
  -- reads of chunks that are not aborted are checked.
  rule "check grants copy"
    !isundefined(lane[l].copy.slot)
    & (lane_release[l]
       | (!isundefined(table[lane[l].copy.slot].chunk)
          & tag_of(table[lane[l].copy.slot].chunk) = tag_of(lane[l].copy.chunk)
          & pointer(lane[l].copy.slot) > lane[l].copy.row))
  ==>
  var d: label_t;
  begin
    d := bank[lane[l].copy.slot].data[lane[l].copy.row];
    if lane[l].state = DECODE & !lane_release[l] then
      assert !isundefined(d.chunk) & d.chunk = lane[l].copy.chunk & d.kind != STAGE_PACKED
        "copy returns other bytes";
    end;
    if lane[l].state = DECODE then
      lane[l].copied := true;
    end;
    undefine lane[l].copy;
    stop_lane(l);
  end;

  rule "lane writes row"
    lane[l].state = DECODE & lane[l].rows < ROWS & isundefined(lane[l].copy.slot)
    & isundefined(lane[l].write.slot)
  ==>
  begin
    lane[l].write.slot := lane[l].slot;
    lane[l].write.row := lane[l].rows;
    lane[l].write.chunk := lane[l].chunk;
    lane[l].write.kind := OUTPUT;
    lane[l].write.last := lane[l].rows = ROWS - 1;
    lane[l].rows := lane[l].rows + 1;
    -- Only the last write of the doomed chunk can be held, and only if its
    -- slot is restaged within the run. Any other stale write meets the same
    -- bank check, so it adds no new case.
    if (lane[l].chunk != doomed | lane[l].chunk + SLOTS >= CHUNKS | lane[l].write.row != ROWS - 1)
       & reported(lane[l].slot) then
      bank_write(lane[l].write);
      undefine lane[l].write;
    end;
  end;

  rule "lane ends chunk"
    lane[l].state = DECODE & lane[l].rows = ROWS & isundefined(lane[l].copy.slot)
    & lane[l].chunk != doomed
  ==>
  begin
    -- Only the chunk after the doomed one can end with its status in flight
    -- when the abort is sent. Any younger chunk would repeat that case.
    if !(at_risk(lane[l].chunk) & lane[l].chunk = doomed + 1) & !lane_release[l]
       & lane[l].up_count = 0 then
      table[slot_of(lane[l].chunk)].complete := true;
      lane_busy[l] := false;
      undefine lane_chunk[l];
      free_lane(l);
      drain_run();
    else
      send_up(l, DONE, lane[l].chunk);
      free_lane(l);
    end;
  end;

  rule "lane finds error"
    errors_left > 0 & lane[l].state = DECODE & lane[l].chunk = doomed
    & (!isundefined(lane[l].copy.slot) | !isundefined(lane[l].write.slot) | lane[l].rows = ROWS)
  ==>
  begin
    errors_left := errors_left - 1;
    send_up(l, FAILED, lane[l].chunk);
    lane[l].state := STOP;
    stop_lane(l);
  end;
end;

-- run end

function all_done(): boolean;
begin
  return !packet_open & (next_chunk = CHUNKS | stream = STREAMS)
    & dispatch_chunk = next_chunk & drain_chunk = next_chunk
    & isundefined(stage_write.slot)
    & forall l: lane_t do
        lane[l].state = FREE & isundefined(lane[l].write.slot)
        & !lane[l].abort & lane[l].up_count = 0
      end;
end;

procedure init();
begin
  undefine table;
  undefine report;
  undefine bank;
  next_chunk := 0;
  stream := 0;
  packet_open := false;
  packet_failed := false;
  packet_lzma := false;
  staging := false;
  undefine stage_row;
  undefine stage_write;
  dispatch_chunk := 0;
  undefine last_lane;
  undefine last_stream;
  undefine lane_chunk;
  undefine lane;
  for l: lane_t do
    lane_busy[l] := false;
    lane_release[l] := false;
    lane[l].state := FREE;
    lane[l].abort := false;
    lane[l].up_count := 0;
  end;
  drain_chunk := 0;
  drain_row := 0;
  undefine drain_skip;
  undefine stream_fail;
  errors_left := ERRORS;
  copies_left := COPIES;
  specials_left := SPECIALS;
end;

-- A run holds either one error or one chunk that is not an LZMA chunk with a
-- state reset, to keep the model within its time.
procedure start_run(d: count_t);
begin
  init();
  doomed := d;
  if d < CHUNKS then
    specials_left := 0;
  end;
end;

ruleset d: count_t do
  startstate "idle"
  begin
    start_run(d);
  end;

  rule "next run"
    all_done()
  ==>
  begin
    start_run(d);
  end;
end;

-- properties

invariant "a busy lane is busy at the top"
  forall l: lane_t do lane[l].state = FREE | lane_busy[l] end;

invariant "a decoding chunk keeps its slot"
  forall l: lane_t do
    lane[l].state != DECODE | holds(lane[l].chunk) | lane_release[l]
  end;

invariant "the bank never runs ahead of the slot table"
  forall s: slot_t do
    isundefined(bank[s].owner) | (!isundefined(table[s].chunk) & bank[s].owner <= table[s].chunk)
  end;


