-- SIZES
-- The east port is one ordered channel of rows and commands, because every
-- row and every command reaches it exactly SHIFT_LATENCY cycles after issue
-- and the issue unit sends a command only when the array will be idle.
const
  ROWS: 2;                               -- rows of a tile (128 in the block)
  BEATS: 2;                              -- beats of a tile (256 in the block)
  SLOTS: 2;
  ENTRIES: 2;                            -- SCOREBOARD_ENTRIES
  PARKED: 2;
  REQUESTS: 1;                           -- read-weights request queue depth
  PROGRAM: 4;
  UB_ROWS: 2;
  TILES: 8;
  EAST: 5;                               -- rows and commands in flight east
  WRITES: 4;                             -- write commands queued in the UB

type
  opcode_t: enum { READ_HOST, READ_WEIGHTS, MULTIPLY_FRESH, MULTIPLY_REUSE, ACTIVATE, WRITE_HOST };
  ubrow_t: 0..UB_ROWS-1;
  seq_t: 0..PROGRAM-1;
  version_t: 0..PROGRAM;                 -- writer of a UB row, PROGRAM before any write
  tile_t: 0..TILES;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  beat_t: 0..BEATS-1;

  instruction_t: record
    op: opcode_t;
    tiles: 1..2;
    low: ubrow_t;
    high: ubrow_t;
    seq: seq_t;
  end;

  slot_state_t: enum { FREE, REQUESTED, FILLING, FULL, SHIFTING };

  slot_rec: record
    state: slot_state_t;
    tile: tile_t;
    beats: 0..BEATS;
  end;

  east_kind_t: enum { ROW, COMMAND };

  east_rec: record
    kind: east_kind_t;
    tile: tile_t;
    row: row_t;
    op: 0..2;
  end;

  entry_rec: record
    valid: boolean;
    sent: boolean;
    low: ubrow_t;
    high: ubrow_t;
    seq: seq_t;                          -- for the checker only
  end;

  -- A read stream carries the values that its rows must return.
  read_stream_t: record
    valid: boolean;
    started: boolean;
    next: ubrow_t;
    low: ubrow_t;
    high: ubrow_t;
    seq: seq_t;
    expect: array[ubrow_t] of version_t;
  end;

  write_stream_t: record
    valid: boolean;
    next: ubrow_t;
    high: ubrow_t;
    seq: seq_t;
    tag: entry_t;
  end;

  read_command_t: record
    valid: boolean;
    row: ubrow_t;
    low: ubrow_t;                        -- range of the stream it ends
    high: ubrow_t;
    seq: seq_t;
    expect: version_t;
  end;

  write_command_t: record
    valid: boolean;
    row: ubrow_t;
    seq: seq_t;
    tag: entry_t;
    last: boolean;
  end;

  write_check_t: record
    open: boolean;
    low: ubrow_t;
    high: ubrow_t;
  end;

var
  -- PROGRAM
  fetched: 0..PROGRAM;
  head_valid: boolean;
  head: instruction_t;
  reference: array[ubrow_t] of version_t;  -- UB contents in program order

  -- ISSUE UNIT
  shadow_loaded: boolean;
  shift_active: boolean;
  shift_row: row_t;
  shift_slot: slot_t;
  active_valid: boolean;
  tiles_owed: 0..TILES;
  err_no_tile: boolean;
  err_reuse: boolean;
  err_prefetch: boolean;

  -- WEIGHT FIFO
  slots: array[slot_t] of slot_rec;
  request_pointer: slot_t;
  fill_pointer: slot_t;
  shift_pointer: slot_t;
  requests: array[0..REQUESTS-1] of 1..2;
  request_count: 0..REQUESTS;
  next_tile: tile_t;

  -- WEIGHT-MEMORY CONTROLLER
  request_port: record valid: boolean; tile: tile_t; end;
  source_tiles: array[0..SLOTS-1] of tile_t;
  source_count: 0..SLOTS;
  source_beat: 0..BEATS;
  beat_port: record valid: boolean; tile: tile_t; beat: beat_t; last: boolean; end;

  -- EAST CHANNEL AND ARRAY
  east: array[0..EAST-1] of east_rec;
  east_count: 0..EAST;
  array_busy: boolean;
  shadow_valid: boolean;
  shadow_tile: tile_t;
  shadow_count: 0..ROWS;
  array_active: boolean;
  expected_swap: tile_t;

  -- UB CONTROLLER
  entries: array[entry_t] of entry_rec;
  write_stream: write_stream_t;
  read_stream: read_stream_t;
  parked: array[0..PARKED-1] of read_stream_t;
  read_port: read_command_t;
  write_port: write_command_t;
  done_port: record valid: boolean; tag: entry_t; end;

  -- UB
  memory: array[ubrow_t] of version_t;
  ub_writes: array[0..WRITES-1] of write_command_t;
  ub_write_count: 0..WRITES;
  completed: array[entry_t] of boolean;

  -- UB CHECKER
  writes: array[seq_t] of write_check_t;

-- HELPERS
function overlaps(a_low: ubrow_t; a_high: ubrow_t; b_low: ubrow_t; b_high: ubrow_t): boolean;
begin
  return a_low <= b_high & b_low <= a_high;
end;

function read_clear(low: ubrow_t; high: ubrow_t): boolean;
begin
  return forall i: entry_t do
    !(entries[i].valid & overlaps(entries[i].low, entries[i].high, low, high))
  endforall;
end;

-- A write waits for earlier read streams and parked reads whose whole range
-- overlaps it, until their last row is accepted.
function write_clear(low: ubrow_t; high: ubrow_t): boolean;
begin
  if read_stream.valid & overlaps(read_stream.low, read_stream.high, low, high) then
    return false;
  endif;
  if read_port.valid & overlaps(read_port.low, read_port.high, low, high) then
    return false;
  endif;
  for p: 0..PARKED-1 do
    if parked[p].valid & overlaps(parked[p].low, parked[p].high, low, high) then
      return false;
    endif;
  endfor;
  return true;
end;

function free_entry_exists(): boolean;
begin
  return exists i: entry_t do !entries[i].valid endexists;
end;

function lowest_free_entry(): entry_t;
begin
  for i: entry_t do
    if !entries[i].valid then
      return i;
    endif;
  endfor;
  error "no free scoreboard entry";
  return 0;
end;

function next_slot(s: slot_t): slot_t;
begin
  return (s + 1) % SLOTS;
end;

-- The exact prediction of the block: no command in flight and the array idle.
function array_idle(): boolean;
begin
  return !array_busy & !(exists k: 0..EAST-1 do k < east_count & east[k].kind = COMMAND endexists);
end;

procedure send_east(kind: east_kind_t; tile: tile_t; row: row_t; op: 0..2);
begin
  if east_count = EAST then
    error "the east channel overflowed";
  endif;
  east[east_count].kind := kind;
  if kind = ROW then
    east[east_count].tile := tile;
    east[east_count].row := row;
  else
    east[east_count].op := op;
  endif;
  east_count := east_count + 1;
end;

procedure start_read(var stream: read_stream_t; instruction: instruction_t);
begin
  stream.valid := true;
  stream.started := false;
  stream.next := instruction.low;
  stream.low := instruction.low;
  stream.high := instruction.high;
  stream.seq := instruction.seq;
  for r: ubrow_t do
    if instruction.low <= r & r <= instruction.high then
      stream.expect[r] := reference[r];
    endif;
  endfor;
end;

procedure start_write(instruction: instruction_t);
var
  tag: entry_t;
begin
  tag := lowest_free_entry();
  entries[tag].valid := true;
  entries[tag].sent := false;
  entries[tag].low := instruction.low;
  entries[tag].high := instruction.high;
  entries[tag].seq := instruction.seq;
  write_stream.valid := true;
  write_stream.next := instruction.low;
  write_stream.high := instruction.high;
  write_stream.seq := instruction.seq;
  write_stream.tag := tag;
  writes[instruction.seq].open := true;
  writes[instruction.seq].low := instruction.low;
  writes[instruction.seq].high := instruction.high;
  for r: ubrow_t do
    if instruction.low <= r & r <= instruction.high then
      reference[r] := instruction.seq;
    endif;
  endfor;
end;

procedure consume();
begin
  head_valid := false;
  undefine head;
end;

procedure clear_read(var stream: read_stream_t);
begin
  undefine stream;
  stream.valid := false;
end;

-- A request can be sent, a slot is reserved or filling, a shift is reading,
-- or a shift can start.
function can_move(): boolean;
begin
  return (request_count > 0 & slots[request_pointer].state = FREE)
    | (exists s: slot_t do slots[s].state = REQUESTED | slots[s].state = FILLING endexists)
    | shift_active
    | (slots[shift_pointer].state = FULL & !shadow_loaded);
end;

function quiet(): boolean;
begin
  return fetched = PROGRAM & !head_valid & !array_busy
    & !(exists k: 0..EAST-1 do k < east_count & east[k].kind = COMMAND endexists)
    & !write_stream.valid & !read_stream.valid & !read_port.valid & !write_port.valid
    & (forall p: 0..PARKED-1 do !parked[p].valid endforall)
    & (forall i: entry_t do !entries[i].valid endforall);
end;

-- RESET
procedure reset_all();
begin
  fetched := 0;
  head_valid := false;
  undefine head;
  for r: ubrow_t do
    reference[r] := PROGRAM;
    memory[r] := PROGRAM;
  endfor;
  shadow_loaded := false;
  shift_active := false;
  undefine shift_row;
  undefine shift_slot;
  active_valid := false;
  tiles_owed := 0;
  err_no_tile := false;
  err_reuse := false;
  err_prefetch := false;
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].tile;
    slots[s].beats := 0;
  endfor;
  request_pointer := 0;
  fill_pointer := 0;
  shift_pointer := 0;
  undefine requests;
  request_count := 0;
  next_tile := 0;
  undefine request_port;
  request_port.valid := false;
  undefine source_tiles;
  source_count := 0;
  source_beat := 0;
  undefine beat_port;
  beat_port.valid := false;
  undefine east;
  east_count := 0;
  array_busy := false;
  shadow_valid := false;
  undefine shadow_tile;
  shadow_count := 0;
  array_active := false;
  expected_swap := 0;
  for i: entry_t do
    undefine entries[i];
    entries[i].valid := false;
    completed[i] := false;
  endfor;
  undefine write_stream;
  write_stream.valid := false;
  clear_read(read_stream);
  for p: 0..PARKED-1 do
    clear_read(parked[p]);
  endfor;
  undefine read_port;
  read_port.valid := false;
  undefine write_port;
  write_port.valid := false;
  undefine done_port;
  done_port.valid := false;
  undefine ub_writes;
  ub_write_count := 0;
  for q: seq_t do
    undefine writes[q];
    writes[q].open := false;
  endfor;
end;

startstate "reset"
begin
  reset_all();
end;

-- A finished program is followed by a core reset and the next program, so
-- that an end state has a successor and only a hang has none.
rule "program ends"
  quiet()
==>
begin
  reset_all();
end;

-- FETCH
-- Range 0 covers UB rows 0 and 1, and range 1 covers row 1 alone.
ruleset op: opcode_t; two: boolean; range: 0..1 do
  rule "fetch"
    !head_valid & fetched < PROGRAM
    & (op = READ_WEIGHTS | op = MULTIPLY_REUSE -> range = 0)
    & (op != READ_WEIGHTS -> !two)
  ==>
  begin
    head.op := op;
    head.tiles := (two ? 2 : 1);
    if op = READ_WEIGHTS then
      undefine head.low;
      undefine head.high;
    else
      head.low := range;
      head.high := 1;
    endif;
    head.seq := fetched;
    head_valid := true;
    fetched := fetched + 1;
  end;
endruleset;

-- ISSUE
rule "issue read-weights"
  head_valid & head.op = READ_WEIGHTS & request_count < REQUESTS
==>
begin
  requests[request_count] := head.tiles;
  request_count := request_count + 1;
  tiles_owed := tiles_owed + head.tiles;
  consume();
end;

rule "drop read-weights (err_prefetch)"
  head_valid & head.op = READ_WEIGHTS & request_count = REQUESTS & !can_move()
==>
begin
  err_prefetch := true;
  consume();
end;

rule "drop fresh multiply (err_no_tile)"
  head_valid & head.op = MULTIPLY_FRESH & tiles_owed = 0
==>
begin
  err_no_tile := true;
  consume();
end;

-- The multiply goes east only after its tile's last row, as the 128-cycle
-- rule makes it in the block.
rule "issue fresh multiply"
  head_valid & head.op = MULTIPLY_FRESH & tiles_owed > 0
  & shadow_loaded & !shift_active & array_idle()
  & read_clear(head.low, head.high) & !read_stream.valid
==>
begin
  send_east(COMMAND, 0, 0, 1);
  tiles_owed := tiles_owed - 1;
  shadow_loaded := false;
  active_valid := true;
  start_read(read_stream, head);
  consume();
end;

rule "drop reuse multiply (err_reuse)"
  head_valid & head.op = MULTIPLY_REUSE & !active_valid
==>
begin
  err_reuse := true;
  consume();
end;

rule "issue reuse multiply"
  head_valid & head.op = MULTIPLY_REUSE & active_valid & array_idle()
  & read_clear(head.low, head.high) & !read_stream.valid
==>
begin
  send_east(COMMAND, 0, 0, 0);
  start_read(read_stream, head);
  consume();
end;

rule "issue activate"
  head_valid & head.op = ACTIVATE & array_idle()
  & free_entry_exists() & write_clear(head.low, head.high) & !write_stream.valid
==>
begin
  send_east(COMMAND, 0, 0, 2);
  start_write(head);
  consume();
end;

rule "issue read-host"
  head_valid & head.op = READ_HOST
  & free_entry_exists() & write_clear(head.low, head.high) & !write_stream.valid
==>
begin
  start_write(head);
  consume();
end;

rule "issue write-host"
  head_valid & head.op = WRITE_HOST & !parked[PARKED-1].valid
==>
var
  place: 0..PARKED;
begin
  place := PARKED;
  for p: 0..PARKED-1 do
    if !parked[p].valid & place = PARKED then
      place := p;
    endif;
  endfor;
  start_read(parked[place], head);
  consume();
end;

-- SHIFT
rule "start shift"
  slots[shift_pointer].state = FULL & !shadow_loaded & !shift_active
==>
begin
  shift_active := true;
  shift_row := 0;
  shift_slot := shift_pointer;
  slots[shift_pointer].state := SHIFTING;
  shadow_loaded := true;
  shift_pointer := next_slot(shift_pointer);
end;

rule "shift row"
  shift_active
==>
begin
  if slots[shift_slot].state != SHIFTING | slots[shift_slot].beats != BEATS then
    error "a row was shifted from a slot that is not full";
  endif;
  send_east(ROW, slots[shift_slot].tile, shift_row, 0);
  if shift_row = ROWS-1 then
    slots[shift_slot].state := FREE;
    undefine slots[shift_slot].tile;
    slots[shift_slot].beats := 0;
    shift_active := false;
    undefine shift_row;
    undefine shift_slot;
  else
    shift_row := shift_row + 1;
  endif;
end;

-- WEIGHT REQUESTS AND FILL
rule "send weight request"
  request_count > 0 & slots[request_pointer].state = FREE & !request_port.valid
==>
begin
  slots[request_pointer].state := REQUESTED;
  slots[request_pointer].tile := next_tile;
  request_port.valid := true;
  request_port.tile := next_tile;
  next_tile := next_tile + 1;
  request_pointer := next_slot(request_pointer);
  if requests[0] = 1 then
    for k: 0..REQUESTS-1 do
      if k < REQUESTS-1 then
        requests[k] := requests[k+1];
      endif;
    endfor;
    undefine requests[REQUESTS-1];
    request_count := request_count - 1;
  else
    requests[0] := requests[0] - 1;
  endif;
end;

rule "controller takes request"
  request_port.valid
==>
begin
  if source_count = SLOTS then
    error "the weight-memory controller got a request with no slot free for it";
  endif;
  source_tiles[source_count] := request_port.tile;
  source_count := source_count + 1;
  undefine request_port;
  request_port.valid := false;
end;

rule "controller sends beat"
  source_count > 0 & !beat_port.valid
==>
begin
  beat_port.valid := true;
  beat_port.tile := source_tiles[0];
  beat_port.beat := source_beat;
  beat_port.last := source_beat = BEATS-1;
  if source_beat = BEATS-1 then
    source_beat := 0;
    for k: 0..SLOTS-1 do
      if k + 1 < source_count then
        source_tiles[k] := source_tiles[k+1];
      else
        undefine source_tiles[k];
      endif;
    endfor;
    source_count := source_count - 1;
  else
    source_beat := source_beat + 1;
  endif;
end;

rule "fill beat"
  beat_port.valid
==>
begin
  if slots[fill_pointer].state != REQUESTED & slots[fill_pointer].state != FILLING then
    error "a beat arrived for a slot that is full or shifting";
  endif;
  if slots[fill_pointer].tile != beat_port.tile | slots[fill_pointer].beats != beat_port.beat then
    error "a beat arrived out of order";
  endif;
  slots[fill_pointer].beats := slots[fill_pointer].beats + 1;
  if beat_port.last then
    slots[fill_pointer].state := FULL;
    fill_pointer := next_slot(fill_pointer);
  else
    slots[fill_pointer].state := FILLING;
  endif;
  undefine beat_port;
  beat_port.valid := false;
end;

-- ARRAY
rule "array takes row"
  east_count > 0 & east[0].kind = ROW
==>
begin
  if shadow_valid & shadow_tile != east[0].tile then
    error "the shadow weights got a second tile before the swap";
  endif;
  if !shadow_valid then
    shadow_valid := true;
    shadow_tile := east[0].tile;
    shadow_count := 0;
  endif;
  if east[0].row != shadow_count then
    error "weight rows reached the array out of order";
  endif;
  shadow_count := shadow_count + 1;
  for k: 0..EAST-2 do
    east[k] := east[k+1];
  endfor;
  undefine east[EAST-1];
  east_count := east_count - 1;
end;

rule "array takes command"
  east_count > 0 & east[0].kind = COMMAND
==>
begin
  if array_busy then
    error "a command reached the array while it was busy";
  endif;
  if east[0].op = 1 then
    if !(shadow_valid & shadow_count = ROWS & shadow_tile = expected_swap) then
      error "the array swapped in a tile that is incomplete or out of order";
    endif;
    array_active := true;
    expected_swap := expected_swap + 1;
    shadow_valid := false;
    undefine shadow_tile;
    shadow_count := 0;
  elsif east[0].op = 0 then
    if !array_active then
      error "a reuse multiply reached the array with no active tile";
    endif;
  endif;
  array_busy := true;
  for k: 0..EAST-2 do
    east[k] := east[k+1];
  endfor;
  undefine east[EAST-1];
  east_count := east_count - 1;
end;

rule "array finishes"
  array_busy
==>
begin
  array_busy := false;
end;

-- UB STREAMS
-- Activation reads go ahead of host reads.
rule "send activation read"
  read_stream.valid & !read_port.valid
==>
begin
  read_port.valid := true;
  read_port.row := read_stream.next;
  read_port.low := read_stream.low;
  read_port.high := read_stream.high;
  read_port.seq := read_stream.seq;
  read_port.expect := read_stream.expect[read_stream.next];
  if read_stream.next = read_stream.high then
    clear_read(read_stream);
  else
    read_stream.next := read_stream.next + 1;
  endif;
end;

rule "start parked read"
  parked[0].valid & !parked[0].started & read_clear(parked[0].low, parked[0].high)
==>
begin
  parked[0].started := true;
end;

rule "send host read"
  parked[0].valid & parked[0].started & !read_stream.valid & !read_port.valid
==>
begin
  read_port.valid := true;
  read_port.row := parked[0].next;
  read_port.low := parked[0].low;
  read_port.high := parked[0].high;
  read_port.seq := parked[0].seq;
  read_port.expect := parked[0].expect[parked[0].next];
  if parked[0].next = parked[0].high then
    for p: 0..PARKED-2 do
      parked[p] := parked[p+1];
    endfor;
    clear_read(parked[PARKED-1]);
  else
    parked[0].next := parked[0].next + 1;
  endif;
end;

rule "send write"
  write_stream.valid & !write_port.valid
==>
begin
  write_port.valid := true;
  write_port.row := write_stream.next;
  write_port.seq := write_stream.seq;
  write_port.tag := write_stream.tag;
  write_port.last := write_stream.next = write_stream.high;
  if write_stream.next = write_stream.high then
    entries[write_stream.tag].sent := true;
    undefine write_stream;
    write_stream.valid := false;
  else
    write_stream.next := write_stream.next + 1;
  endif;
end;

-- UB
-- A read is served as it is accepted, which the UB's ordering rule allows.
rule "UB takes read"
  read_port.valid
==>
begin
  for q: seq_t do
    if q < read_port.seq & writes[q].open then
      if writes[q].low <= read_port.row & read_port.row <= writes[q].high then
        error "a UB row was read while an earlier write to it awaits its done";
      endif;
    endif;
  endfor;
  if memory[read_port.row] != read_port.expect then
    error "a UB read returned another write's data";
  endif;
  undefine read_port;
  read_port.valid := false;
end;

rule "UB takes write"
  write_port.valid & ub_write_count < WRITES
==>
begin
  if read_stream.valid & read_stream.seq < write_port.seq
      & read_stream.next <= write_port.row & write_port.row <= read_stream.high then
    error "a UB row was written before an earlier read of it was sent";
  endif;
  if read_port.valid & read_port.seq < write_port.seq & read_port.row = write_port.row then
    error "a UB row was written before an earlier read of it was accepted";
  endif;
  for p: 0..PARKED-1 do
    if parked[p].valid & parked[p].seq < write_port.seq
        & parked[p].next <= write_port.row & write_port.row <= parked[p].high then
      error "a UB row was written before an earlier parked read of it was sent";
    endif;
  endfor;
  ub_writes[ub_write_count] := write_port;
  ub_write_count := ub_write_count + 1;
  undefine write_port;
  write_port.valid := false;
end;

rule "UB executes write"
  ub_write_count > 0
==>
begin
  memory[ub_writes[0].row] := ub_writes[0].seq;
  if ub_writes[0].last then
    completed[ub_writes[0].tag] := true;
  endif;
  for k: 0..WRITES-2 do
    ub_writes[k] := ub_writes[k+1];
  endfor;
  undefine ub_writes[WRITES-1];
  ub_write_count := ub_write_count - 1;
end;

ruleset i: entry_t do
  rule "UB returns done"
    completed[i] & !done_port.valid
  ==>
  begin
    completed[i] := false;
    done_port.valid := true;
    done_port.tag := i;
  end;
endruleset;

rule "take done"
  done_port.valid
==>
begin
  if !(entries[done_port.tag].valid & entries[done_port.tag].sent) then
    error "a done arrived for an entry whose stream is not sent";
  endif;
  undefine writes[entries[done_port.tag].seq];
  writes[entries[done_port.tag].seq].open := false;
  undefine entries[done_port.tag];
  entries[done_port.tag].valid := false;
  undefine done_port;
  done_port.valid := false;
end;

-- PROPERTIES
invariant "the shadow holds one tile at most"
  shadow_valid -> shadow_count <= ROWS;

liveness "every program ends"
  quiet();
