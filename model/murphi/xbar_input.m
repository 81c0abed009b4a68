-- Crossbar input pipeline

-- Lane A decodes chunk OWN, whose packed row is staged in half 1 of one bank,
-- and copies from chunk PREV in half 0, which lane B writes. Half 0 is then
-- restaged for the uncompressed chunk NEXT, which the drain reads back. Every
-- rule but the restart is one clock cycle.

const
  ROWS: 2;
  COPY_DEPTH: 1;
  COPIES: 2;
  SEQ_MOD: 4;
  WAIT_LIMIT: 2;

type
  half_t: 0..1;
  row_t: 0..ROWS-1;
  rows_t: 0..ROWS;
  seq_t: 0..SEQ_MOD-1;
  wait_t: 0..WAIT_LIMIT;

  tag_t: enum { PREV, OWN, NEXT };
  kind_t: enum { OUTPUT, STAGE_PLAIN, STAGE_PACKED };
  class_t: enum { COPY, FETCH, WRITE };
  source_t: enum { LANE_A, LANE_B, PARSER, DRAIN };
  read_op_t: enum { NO_READ, FETCH_PACKED, COPY_ROW_0, COPY_ROW_1, COPY_OWN_ROW_0 };

  label_t: record
    tag: tag_t;
    kind: kind_t;
  end;

  request_t: record
    class: class_t;
    source: source_t;
    half: half_t;
    row: row_t;
    tag: tag_t;
    seq: seq_t;
    data: label_t;
  end;

  -- slot state as the bank reports it, and as the top and the port copy see it
  view_t: record
    tag: tag_t;
    rows: rows_t;
    staged: boolean;
  end;

  buffer_t: record
    row: row_t;
    data: label_t;
  end;

var
  -- bank
  bank_view: array[half_t] of view_t;
  bank_data: array[half_t] of array[row_t] of label_t;
  row_buffer: array[half_t] of buffer_t;
  bank_read: request_t;
  bank_write: request_t;
  bank_response: request_t;
  sram_write_first: boolean;

  -- report path: bank port register, slot table, copy next to the lane port
  report_view: array[half_t] of view_t;
  table_tag: array[half_t] of tag_t;
  table_view: array[half_t] of view_t;
  port_view: array[half_t] of view_t;

  -- lane A request port and crossbar input queues
  a_request: request_t;
  a_copy_queue: array[0..COPY_DEPTH-1] of request_t;
  a_copy_count: 0..COPY_DEPTH;
  a_fetch_queue: request_t;
  a_fetch_first: boolean;
  a_write: request_t;

  -- crossbar output registers toward the bank, and their turns
  out_read: request_t;
  out_write: request_t;
  read_turn: source_t;
  write_turn: source_t;

  -- other requesters
  b_write: request_t;
  parser_write: request_t;
  drain_read: request_t;

  -- lane A progress
  a_fetched: boolean;
  a_fetch_wanted: boolean;
  a_fetch_sent: boolean;
  a_copies_sent: 0..COPIES;
  a_copies_open: 0..COPIES;
  a_own_sent: boolean;
  a_rows: rows_t;

  -- lane B, parser and drain progress
  b_rows: rows_t;
  restage: boolean;
  parser_rows: rows_t;
  drain_sent: rows_t;
  drain_rows: rows_t;

  -- order and waiting checks
  issued: array[source_t] of array[class_t] of seq_t;
  arrived: array[source_t] of array[class_t] of seq_t;
  fetch_wait: wait_t;
  write_wait: wait_t;

-- helpers

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

function idle(r: request_t): boolean;
begin
  return isundefined(r.class);
end;

procedure make(var r: request_t; c: class_t; src: source_t; h: half_t; row: row_t; t: tag_t);
begin
  r.class := c;
  r.source := src;
  r.half := h;
  r.row := row;
  r.tag := t;
  r.seq := issued[src][c];
  issued[src][c] := next_seq(issued[src][c]);
  undefine r.data;
end;

-- check at the crossbar input, against the registered copy of the slot table
function copy_ready(r: request_t): boolean;
begin
  return port_view[r.half].tag = r.tag & port_view[r.half].rows > r.row;
end;

function fetch_ready(r: request_t): boolean;
begin
  return port_view[r.half].staged;
end;

-- Requests from one source keep their order to the bank within each class.
procedure arrive(r: request_t);
begin
  assert r.seq = arrived[r.source][r.class] "request reaches the bank out of order";
  arrived[r.source][r.class] := next_seq(arrived[r.source][r.class]);
end;

-- bank

procedure sram_write(w: request_t);
begin
  alias v: bank_view[w.half] do
    if w.data.kind != OUTPUT then
      if v.tag != w.tag then
        v.tag := w.tag;
        v.rows := 0;
        v.staged := false;
      end;
    elsif v.tag != w.tag then
      return;
    end;
    bank_data[w.half][w.row] := w.data;
    -- row buffer update
    if !isundefined(row_buffer[w.half].row) & row_buffer[w.half].row = w.row then
      row_buffer[w.half].data := w.data;
    end;
    if w.data.kind != STAGE_PACKED & w.row = v.rows then
      v.rows := v.rows + 1;
    end;
    if w.data.kind != OUTPUT & w.row = ROWS - 1 then
      v.staged := true;
    end;
  end;
end;

procedure respond(r: request_t);
begin
  alias d: r.data do
    if r.class = FETCH then
      assert !isundefined(d.tag) & d.tag = OWN & d.kind = STAGE_PACKED "fetch returns other bytes";
      a_fetched := true;
    elsif r.source = LANE_A then
      assert !isundefined(d.tag) & d.tag = r.tag & d.kind = OUTPUT "copy returns other bytes";
      a_copies_open := a_copies_open - 1;
    else
      assert !isundefined(d.tag) & d.tag = NEXT & d.kind = STAGE_PLAIN "drain returns other bytes";
      drain_rows := drain_rows + 1;
    end;
  end;
end;

-- one clock cycle

ruleset a_op: read_op_t do
ruleset a_writes: boolean do
ruleset b_writes: boolean do
ruleset parser_writes: boolean do
ruleset drain_reads: boolean do
  rule "cycle"
    true
  ==>
  var
    old_bank: array[half_t] of view_t;
    old_report: array[half_t] of view_t;
    old_table: array[half_t] of view_t;
    hit: boolean;
    picked: source_t;
    moved_fetch: boolean;
    moved_copy: boolean;
    moved_write: boolean;
  begin
    old_bank := bank_view;
    old_report := report_view;
    old_table := table_view;

    -- deliver the response (crossbar and lane response registers folded)
    if !idle(bank_response) then
      respond(bank_response);
      undefine bank_response;
    end;

    -- serve the bank's read and write ports; the SRAM has one port
    hit := false;
    if !idle(bank_read) then
      hit := !isundefined(row_buffer[bank_read.half].row)
             & row_buffer[bank_read.half].row = bank_read.row;
    end;
    if !idle(bank_read) & hit then
      bank_response := bank_read;
      bank_response.data := row_buffer[bank_read.half].data;
      undefine bank_read;
      if !idle(bank_write) then
        sram_write(bank_write);
        undefine bank_write;
      end;
    elsif !idle(bank_read) & (idle(bank_write) | !sram_write_first) then
      bank_response := bank_read;
      bank_response.data := bank_data[bank_read.half][bank_read.row];
      row_buffer[bank_read.half].row := bank_read.row;
      row_buffer[bank_read.half].data := bank_data[bank_read.half][bank_read.row];
      undefine bank_read;
      sram_write_first := true;
    elsif !idle(bank_write) then
      sram_write(bank_write);
      undefine bank_write;
      sram_write_first := false;
    end;

    -- crossbar output registers into the bank's port registers
    if !idle(out_read) & idle(bank_read) then
      arrive(out_read);
      bank_read := out_read;
      undefine out_read;
    end;
    if !idle(out_write) & idle(bank_write) then
      arrive(out_write);
      bank_write := out_write;
      undefine out_write;
    end;

    -- crossbar input: lane A's check, then the bank's turn between readers
    moved_fetch := false;
    moved_copy := false;
    if idle(out_read) then
      if read_turn = LANE_A | idle(drain_read) then
        if !idle(a_fetch_queue) & fetch_ready(a_fetch_queue)
           & (a_fetch_first | a_copy_count = 0 | !copy_ready(a_copy_queue[0])) then
          out_read := a_fetch_queue;
          undefine a_fetch_queue;
          moved_fetch := true;
          a_fetch_first := false;
        elsif a_copy_count > 0 & copy_ready(a_copy_queue[0]) then
          out_read := a_copy_queue[0];
          for i: 0..COPY_DEPTH-1 do
            if i + 1 < a_copy_count then
              a_copy_queue[i] := a_copy_queue[i + 1];
            end;
          end;
          a_copy_count := a_copy_count - 1;
          undefine a_copy_queue[a_copy_count];
          moved_copy := true;
          a_fetch_first := true;
        end;
        if moved_fetch | moved_copy then
          read_turn := DRAIN;
        end;
      end;
      if idle(out_read) & !idle(drain_read) & copy_ready(drain_read) then
        out_read := drain_read;
        undefine drain_read;
        read_turn := LANE_A;
      end;
    end;

    -- writes pass on their own channel, with a turn among three writers
    moved_write := false;
    if idle(out_write) then
      picked := write_turn;
      for i := 0 to 2 do
        if idle(out_write) then
          if picked = LANE_A & !idle(a_write) then
            out_write := a_write;
            undefine a_write;
            moved_write := true;
          elsif picked = LANE_B & !idle(b_write) then
            out_write := b_write;
            undefine b_write;
          elsif picked = PARSER & !idle(parser_write) then
            out_write := parser_write;
            undefine parser_write;
          end;
          if !idle(out_write) then
            if picked = LANE_A then
              write_turn := LANE_B;
            elsif picked = LANE_B then
              write_turn := PARSER;
            else
              write_turn := LANE_A;
            end;
          end;
        end;
        if picked = LANE_A then
          picked := LANE_B;
        elsif picked = LANE_B then
          picked := PARSER;
        else
          picked := LANE_A;
        end;
      end;
    end;

    -- A held copy must never hold a fetch or a write for long. The wait of a
    -- fetch counts from the cycle in which the lane wants to send it.
    if (a_fetch_wanted | !idle(a_fetch_queue) | (!idle(a_request) & a_request.class = FETCH))
       & port_view[1].staged & !moved_fetch then
      assert fetch_wait < WAIT_LIMIT "fetch held behind a copy";
      fetch_wait := fetch_wait + 1;
    else
      fetch_wait := 0;
    end;
    if !idle(a_write) & !moved_write then
      assert write_wait < WAIT_LIMIT "write held behind a copy";
      write_wait := write_wait + 1;
    else
      write_wait := 0;
    end;

    -- lane A's request port register into its class queue
    if !idle(a_request) then
      if a_request.class = FETCH & idle(a_fetch_queue) then
        a_fetch_queue := a_request;
        undefine a_request;
      elsif a_request.class = COPY & a_copy_count < COPY_DEPTH then
        a_copy_queue[a_copy_count] := a_request;
        a_copy_count := a_copy_count + 1;
        undefine a_request;
      end;
    end;

    -- Lane A issues until its last row, and keeps no more copy reads open
    -- than the copy queue holds. A fetch it wants goes ahead of its copies.
    if a_op = FETCH_PACKED & !a_fetch_sent then
      a_fetch_wanted := true;
    end;
    if idle(a_request) & a_rows < ROWS then
      if a_fetch_wanted then
        make(a_request, FETCH, LANE_A, 1, ROWS - 1, OWN);
        a_fetch_sent := true;
        a_fetch_wanted := false;
      elsif (a_op = COPY_ROW_0 | a_op = COPY_ROW_1) & a_copies_sent < COPIES
            & a_copies_open < COPY_DEPTH then
        make(a_request, COPY, LANE_A, 0, (a_op = COPY_ROW_0) ? 0 : 1, PREV);
        a_copies_sent := a_copies_sent + 1;
        a_copies_open := a_copies_open + 1;
      elsif a_op = COPY_OWN_ROW_0 & !a_own_sent & port_view[1].tag = OWN & port_view[1].rows > 0
            & a_copies_open < COPY_DEPTH then
        make(a_request, COPY, LANE_A, 1, 0, OWN);
        a_own_sent := true;
        a_copies_open := a_copies_open + 1;
      end;
    end;
    -- Output row 1 overwrites the packed row, so it waits for the fetch.
    if a_writes & idle(a_write) & a_rows < ROWS & (a_rows = 0 | a_fetched) then
      make(a_write, WRITE, LANE_A, 1, a_rows, OWN);
      a_write.data.tag := OWN;
      a_write.data.kind := OUTPUT;
      a_rows := a_rows + 1;
    end;

    -- lane B writes chunk PREV
    if b_writes & idle(b_write) & b_rows < ROWS then
      make(b_write, WRITE, LANE_B, 0, b_rows, PREV);
      b_write.data.tag := PREV;
      b_write.data.kind := OUTPUT;
      b_rows := b_rows + 1;
    end;

    -- Half 0 is restaged once PREV is written and chunk OWN has ended.
    if !restage & b_rows = ROWS & idle(b_write) & a_rows = ROWS & a_fetched
       & a_copies_open = 0 & idle(a_request) & a_copy_count = 0 & idle(a_fetch_queue) then
      restage := true;
      table_tag[0] := NEXT;
    end;
    if parser_writes & restage & idle(parser_write) & parser_rows < ROWS then
      make(parser_write, WRITE, PARSER, 0, parser_rows, NEXT);
      parser_write.data.tag := NEXT;
      parser_write.data.kind := STAGE_PLAIN;
      parser_rows := parser_rows + 1;
    end;
    if drain_reads & restage & idle(drain_read) & drain_sent < ROWS then
      make(drain_read, COPY, DRAIN, 0, drain_sent, NEXT);
      drain_sent := drain_sent + 1;
    end;

    -- report registers, each one cycle behind the stage before it
    port_view := old_table;
    for h: half_t do
      if old_report[h].tag = table_tag[h] then
        table_view[h] := old_report[h];
      else
        table_view[h].tag := table_tag[h];
        table_view[h].rows := 0;
        table_view[h].staged := false;
      end;
    end;
    report_view := old_bank;
  end;
end;
end;
end;
end;
end;

-- restart

function finished(): boolean;
begin
  return a_rows = ROWS & a_fetched & a_copies_open = 0 & b_rows = ROWS
    & restage & parser_rows = ROWS & drain_rows = ROWS
    & idle(a_request) & a_copy_count = 0 & idle(a_fetch_queue) & idle(a_write)
    & idle(out_read) & idle(out_write) & idle(bank_read) & idle(bank_write)
    & idle(bank_response) & idle(b_write) & idle(parser_write) & idle(drain_read);
end;

procedure init();
begin
  undefine bank_data;
  undefine row_buffer;
  for h: half_t do
    bank_view[h].rows := 0;
    bank_view[h].staged := true;
  end;
  bank_view[0].tag := PREV;
  bank_view[1].tag := OWN;
  bank_data[0][ROWS - 1].tag := PREV;
  bank_data[0][ROWS - 1].kind := STAGE_PACKED;
  bank_data[1][ROWS - 1].tag := OWN;
  bank_data[1][ROWS - 1].kind := STAGE_PACKED;
  table_tag[0] := PREV;
  table_tag[1] := OWN;
  report_view := bank_view;
  table_view := bank_view;
  port_view := bank_view;
  undefine bank_read;
  undefine bank_write;
  undefine bank_response;
  sram_write_first := false;
  undefine a_request;
  undefine a_copy_queue;
  a_copy_count := 0;
  undefine a_fetch_queue;
  a_fetch_first := false;
  undefine a_write;
  undefine out_read;
  undefine out_write;
  read_turn := LANE_A;
  write_turn := LANE_A;
  undefine b_write;
  undefine parser_write;
  undefine drain_read;
  a_fetched := false;
  a_fetch_wanted := false;
  a_fetch_sent := false;
  a_copies_sent := 0;
  a_copies_open := 0;
  a_own_sent := false;
  a_rows := 0;
  b_rows := 0;
  restage := false;
  parser_rows := 0;
  drain_sent := 0;
  drain_rows := 0;
  for s: source_t do
    for c: class_t do
      issued[s][c] := 0;
      arrived[s][c] := 0;
    end;
  end;
  fetch_wait := 0;
  write_wait := 0;
end;

startstate "reset"
begin
  init();
end;

rule "restart"
  finished()
==>
begin
  init();
end;
