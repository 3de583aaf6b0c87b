-- SIZES
-- A tile has ROWS rows here (128 in the block), and the fresh-multiply and
-- shift rules are scaled with it. Both model slots sit in one macro group, so
-- that every shift meets a fill, as slots 0 and 2 do in the block.
const
  ROWS: 3;
  LATENCY: 4;                            -- SHIFT_LATENCY
  LONG: 4;                               -- rows of a long array command
  SLOTS: 2;
  ENTRIES: 2;                            -- SCOREBOARD_ENTRIES
  PARKED: 2;
  REQUESTS: 1;                           -- read-weights request queue depth
  PROGRAM: 4;
  UB_ROWS: 3;
  TILES: 12;

type
  opcode_t: enum { READ_WEIGHTS, MULTIPLY_FRESH, MULTIPLY_REUSE, ACTIVATE, WRITE_HOST };
  count_t: 0..LONG;
  ubrow_t: 0..UB_ROWS-1;
  seq_t: 0..PROGRAM-1;
  tile_t: 0..TILES;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  row_t: 0..ROWS-1;
  depth_t: 0..LATENCY+2;                -- port register and five queue entries

  instruction_t: record
    op: opcode_t;
    rows: count_t;                       -- array rows, or 1 or 3 tiles for read-weights
    low: ubrow_t;
    high: ubrow_t;
    seq: seq_t;
  end;

  slot_state_t: enum { FREE, REQUESTED, FILLING, FULL, SHIFTING };

  slot_rec: record
    state: slot_state_t;
    tile: tile_t;
    written: 0..ROWS;
  end;

  command_t: record
    valid: boolean;
    op: 0..2;
    rows: count_t;
  end;

  token_t: record
    valid: boolean;
    slot: slot_t;
    tile: tile_t;
    row: row_t;
  end;

  entry_rec: record
    valid: boolean;
    sent: boolean;
    low: ubrow_t;
    high: ubrow_t;
    seq: seq_t;                          -- for the checker only
  end;

  stream_t: record
    valid: boolean;
    next: ubrow_t;
    low: ubrow_t;
    high: ubrow_t;
    seq: seq_t;
    tag: entry_t;
  end;

  parked_t: record
    valid: boolean;
    next: ubrow_t;
    low: ubrow_t;
    high: ubrow_t;
    seq: seq_t;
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

  -- ISSUE UNIT
  array_wait: count_t;
  shadow_loaded: boolean;
  shadow_age: 0..ROWS;
  active_valid: boolean;
  tiles_owed: 0..TILES;
  err_no_tile: boolean;
  err_reuse: boolean;
  err_prefetch: boolean;
  err_array: boolean;

  -- WEIGHT FIFO
  slots: array[slot_t] of slot_rec;
  request_pointer: slot_t;
  fill_pointer: slot_t;
  fill_row: 0..ROWS;
  shift_pointer: slot_t;
  requests: array[0..REQUESTS-1] of 0..3;
  request_count: 0..REQUESTS;
  next_tile: tile_t;
  write_valid: boolean;
  write_slot: slot_t;
  write_row: row_t;
  shift_active: boolean;
  shift_row: row_t;
  shift_slot: slot_t;
  row_pipe: array[1..LATENCY] of token_t;

  -- ARRAY OUT
  command_pipe: array[0..LATENCY-1] of command_t;
  port_queue: array[0..LATENCY+1] of command_t;
  port_count: depth_t;
  command_waiting: boolean;

  -- ARRAY
  busy_left: count_t;
  shadow_valid: boolean;
  shadow_tile: tile_t;
  shadow_count: 0..ROWS;
  array_active: boolean;
  expected_swap: tile_t;
  fault_used: boolean;

  -- UB CONTROLLER
  entries: array[entry_t] of entry_rec;
  write_stream: stream_t;
  read_stream: stream_t;
  parked: array[0..PARKED-1] of parked_t;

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
-- overlaps it, until their last row is sent.
function write_clear(low: ubrow_t; high: ubrow_t): boolean;
begin
  if read_stream.valid & overlaps(read_stream.low, read_stream.high, low, high) then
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

-- A read of a row is checked against every earlier write that has no done.
procedure check_read(row: ubrow_t; seq: seq_t);
begin
  for q: seq_t do
    if q < seq & writes[q].open then
      if writes[q].low <= row & row <= writes[q].high then
        error "a UB row was read while an earlier write to it awaits its done";
      endif;
    endif;
  endfor;
end;

-- A write of a row is checked against every earlier read that has not sent it.
procedure check_write(row: ubrow_t; seq: seq_t);
begin
  if read_stream.valid & read_stream.seq < seq then
    if read_stream.next <= row & row <= read_stream.high then
      error "a UB row was written before an earlier read of it was sent";
    endif;
  endif;
  for p: 0..PARKED-1 do
    if parked[p].valid & parked[p].seq < seq then
      if parked[p].next <= row & row <= parked[p].high then
        error "a UB row was written before an earlier parked read of it was sent";
      endif;
    endif;
  endfor;
end;

function quiet(): boolean;
begin
  return fetched = PROGRAM & !head_valid
    & (forall k: 0..LATENCY-1 do !command_pipe[k].valid endforall)
    & port_count = 0 & busy_left = 0
    & !write_stream.valid & !read_stream.valid
    & (forall p: 0..PARKED-1 do !parked[p].valid endforall)
    & (forall i: entry_t do !entries[i].valid endforall);
end;

-- RESET
procedure reset_all();
begin
  fetched := 0;
  head_valid := false;
  undefine head;
  array_wait := 0;
  shadow_loaded := false;
  shadow_age := 0;
  active_valid := false;
  tiles_owed := 0;
  err_no_tile := false;
  err_reuse := false;
  err_prefetch := false;
  err_array := false;
  for s: slot_t do
    slots[s].state := FREE;
    undefine slots[s].tile;
    slots[s].written := 0;
  endfor;
  request_pointer := 0;
  fill_pointer := 0;
  fill_row := 0;
  shift_pointer := 0;
  undefine requests;
  request_count := 0;
  next_tile := 0;
  write_valid := false;
  undefine write_slot;
  undefine write_row;
  shift_active := false;
  undefine shift_row;
  undefine shift_slot;
  for k: 1..LATENCY do
    undefine row_pipe[k];
    row_pipe[k].valid := false;
  endfor;
  for k: 0..LATENCY-1 do
    undefine command_pipe[k];
    command_pipe[k].valid := false;
  endfor;
  undefine port_queue;
  port_count := 0;
  command_waiting := false;
  busy_left := 0;
  shadow_valid := false;
  undefine shadow_tile;
  shadow_count := 0;
  array_active := false;
  expected_swap := 0;
  fault_used := false;
  for i: entry_t do
    undefine entries[i];
    entries[i].valid := false;
  endfor;
  undefine write_stream;
  write_stream.valid := false;
  undefine read_stream;
  read_stream.valid := false;
  for p: 0..PARKED-1 do
    undefine parked[p];
    parked[p].valid := false;
  endfor;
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
-- that an end state has a successor and only a hang is a state that no rule
-- changes.
rule "program ends"
  quiet()
==>
begin
  reset_all();
end;

-- FETCH
-- An instruction reaches the decoder in any cycle after the last one left it.
-- Ranges: 0 covers UB rows 0 and 1, 1 covers rows 1 and 2, 2 covers row 2.
ruleset op: opcode_t; long: boolean; range: 0..2 do
  rule "fetch"
    !head_valid & fetched < PROGRAM
    & (op = READ_WEIGHTS -> range = 0)
    & (op = MULTIPLY_REUSE -> !long)
    & (op = WRITE_HOST -> !long)
  ==>
  begin
    head.op := op;
    if op = READ_WEIGHTS then
      head.rows := (long ? 3 : 1);
    else
      head.rows := (long ? LONG : 1);
    endif;
    if op = READ_WEIGHTS then
      undefine head.low;
      undefine head.high;
    else
      head.low := (range = 2 ? 2 : range);
      head.high := (range = 0 ? 1 : 2);
    endif;
    head.seq := fetched;
    head_valid := true;
    fetched := fetched + 1;
  end;
endruleset;

-- CYCLE
-- One rising edge of clk. The inputs are the weight source's beat, the UB's
-- done for one entry whose stream is sent, and at most one cycle in which the
-- array breaks its rule and holds arr_cmd_ready low while idle. The weight
-- source may wait before the first beat of a tile and then sends at full rate.
-- A cycle with no instruction at the decoder stands for an empty queue or a
-- pause.
ruleset beat: boolean; done: 0..ENTRIES; fault: boolean do
  rule "cycle"
    (done = ENTRIES | (entries[done].valid & entries[done].sent))
    & (fault -> !fault_used & port_count > 0)
    & (!beat -> fill_row = 0 & (slots[fill_pointer].state = REQUESTED))
  ==>
  var
    command: command_t;
    taken: boolean;
    token: token_t;
    launched: token_t;
    macro_read: boolean;
    freed_slot: boolean;
    freed: slot_t;
    write_now: boolean;
    accept_beat: boolean;
    request_go: boolean;
    tile_available: boolean;
    shift_free: boolean;
    array_free: boolean;
    can_move: boolean;
    consume: boolean;
    fresh: boolean;
    shift_go: boolean;
    new_command: command_t;
    read_sent: boolean;
    tag: entry_t;
    pop_parked: boolean;
    place: 0..PARKED;
    drop: boolean;
    waiting_now: boolean;
  begin
    -- ARRAY PORT
    taken := false;
    if port_count > 0 then
      command := port_queue[0];
      if busy_left = 0 & !fault then
        taken := true;
        if command.op = 1 then
          if !(shadow_valid & shadow_count = ROWS & shadow_tile = expected_swap) then
            if !err_array then
              error "the array swapped in a tile that is incomplete or out of order";
            endif;
          endif;
          array_active := true;
          if expected_swap < TILES then
            expected_swap := expected_swap + 1;
          endif;
          shadow_valid := false;
          undefine shadow_tile;
          shadow_count := 0;
        elsif command.op = 0 then
          if !array_active then
            error "a reuse multiply reached the array with no active tile";
          endif;
        endif;
        busy_left := command.rows - 1;
      else
        err_array := true;
        if busy_left > 0 then
          busy_left := busy_left - 1;
        endif;
      endif;
    elsif busy_left > 0 then
      busy_left := busy_left - 1;
    endif;
    if fault then
      fault_used := true;
    endif;

    -- SHADOW WEIGHTS
    -- A row in the cycle of a swap belongs to the next tile.
    token := row_pipe[LATENCY];
    if token.valid then
      if shadow_valid & shadow_tile != token.tile then
        if !err_array then
          error "a row of the next tile reached the shadow weights before the swap of the previous one";
        endif;
        shadow_valid := false;
        undefine shadow_tile;
        shadow_count := 0;
      endif;
      if !shadow_valid then
        shadow_valid := true;
        shadow_tile := token.tile;
        shadow_count := 0;
      endif;
      if token.row != shadow_count & !err_array then
        error "weight rows reached the array out of order";
      endif;
      if shadow_count < ROWS then
        shadow_count := shadow_count + 1;
      endif;
    endif;

    -- MACRO ACCESS
    -- The macros take a shift read at the edge that ends the cycle in which
    -- the slice holds its enables (stage 1). The read wins, a fill write
    -- waits, and the slot is free after its last row has been read.
    macro_read := row_pipe[1].valid;
    freed_slot := false;
    if macro_read then
      token := row_pipe[1];
      if slots[token.slot].state != SHIFTING | slots[token.slot].written != ROWS then
        error "a row was shifted from a slot that is not full";
      endif;
      if slots[token.slot].tile != token.tile then
        error "the shift read a slot that holds another tile";
      endif;
      if token.row = ROWS-1 then
        freed_slot := true;
        freed := token.slot;
      endif;
    endif;
    write_now := write_valid & !macro_read;
    if write_now & macro_read then
      error "a fill write and a shift read met at one macro group";
    endif;
    if write_now then
      if slots[write_slot].state != REQUESTED & slots[write_slot].state != FILLING then
        error "a slot was filled while it is full or shifting";
      endif;
      if slots[write_slot].written != write_row then
        error "a fill beat was written out of order";
      endif;
    endif;
    accept_beat := beat & (!write_valid | write_now)
      & (slots[fill_pointer].state = REQUESTED | slots[fill_pointer].state = FILLING)
      & fill_row < ROWS;
    request_go := request_count > 0 & slots[request_pointer].state = FREE;

    -- ISSUE DECISION
    -- The decision reads only the state at the start of the cycle.
    tile_available := slots[shift_pointer].state = FULL;
    shift_free := !shift_active | shift_row = ROWS-1;
    array_free := array_wait = 0 & !command_waiting;
    can_move := request_go | write_valid | shift_active
      | (tile_available & !shadow_loaded)
      | (exists s: slot_t do slots[s].state = REQUESTED | slots[s].state = FILLING endexists);
    consume := false;
    drop := false;
    fresh := false;
    new_command.valid := false;
    undefine new_command.op;
    undefine new_command.rows;
    if head_valid then
      switch head.op
      case READ_WEIGHTS:
        if request_count < REQUESTS then
          consume := true;
        elsif !can_move then
          err_prefetch := true;
          consume := true;
          drop := true;
        endif;
      case MULTIPLY_FRESH:
        if tiles_owed = 0 then
          err_no_tile := true;
          consume := true;
          drop := true;
        elsif shadow_loaded & shadow_age >= ROWS-1 & array_free
            & read_clear(head.low, head.high) & !read_stream.valid then
          consume := true;
          fresh := true;
          new_command.valid := true;
          new_command.op := 1;
          new_command.rows := head.rows;
        endif;
      case MULTIPLY_REUSE:
        if !active_valid then
          err_reuse := true;
          consume := true;
          drop := true;
        elsif array_free & read_clear(head.low, head.high) & !read_stream.valid then
          consume := true;
          new_command.valid := true;
          new_command.op := 0;
          new_command.rows := head.rows;
        endif;
      case ACTIVATE:
        if array_free & free_entry_exists() & write_clear(head.low, head.high)
            & !write_stream.valid then
          tag := lowest_free_entry();
          consume := true;
          new_command.valid := true;
          new_command.op := 2;
          new_command.rows := head.rows;
        endif;
      case WRITE_HOST:
        if !parked[PARKED-1].valid then
          consume := true;
        endif;
      endswitch;
    endif;
    shift_go := tile_available & shift_free & (!shadow_loaded | fresh);

    -- UB WRITE PORT
    -- The write is checked against the reads as they stood at the start of the cycle.
    if write_stream.valid then
      check_write(write_stream.next, write_stream.seq);
      if write_stream.next = write_stream.high then
        entries[write_stream.tag].sent := true;
        undefine write_stream;
        write_stream.valid := false;
      else
        write_stream.next := write_stream.next + 1;
      endif;
    endif;
    -- UB READ PORT
    -- Activation reads go ahead of host reads.
    read_sent := false;
    if read_stream.valid then
      check_read(read_stream.next, read_stream.seq);
      read_sent := true;
      if read_stream.next = read_stream.high then
        undefine read_stream;
        read_stream.valid := false;
      else
        read_stream.next := read_stream.next + 1;
      endif;
    endif;
    -- The oldest parked read sends once no valid entry overlaps it. No later
    -- write can overlap it, so it stays clear once it is.
    pop_parked := false;
    if parked[0].valid & !read_sent & read_clear(parked[0].low, parked[0].high) then
      check_read(parked[0].next, parked[0].seq);
      if parked[0].next = parked[0].high then
        pop_parked := true;
      else
        parked[0].next := parked[0].next + 1;
      endif;
    endif;
    if pop_parked then
      for p: 0..PARKED-2 do
        parked[p] := parked[p+1];
      endfor;
      undefine parked[PARKED-1];
      parked[PARKED-1].valid := false;
    endif;

    -- UB DONE
    -- The entry named by done is freed at the end of the cycle.
    if done < ENTRIES then
      undefine writes[entries[done].seq];
      writes[entries[done].seq].open := false;
      undefine entries[done];
      entries[done].valid := false;
    endif;

    -- ISSUE UPDATE
    if consume & !drop then
      switch head.op
      case READ_WEIGHTS:
        requests[request_count] := head.rows;
        request_count := request_count + 1;
        tiles_owed := tiles_owed + head.rows;
      case MULTIPLY_FRESH:
        tiles_owed := tiles_owed - 1;
          shadow_loaded := false;
          active_valid := true;
          read_stream.valid := true;
          read_stream.next := head.low;
          read_stream.low := head.low;
          read_stream.high := head.high;
          read_stream.seq := head.seq;
      case MULTIPLY_REUSE:
          read_stream.valid := true;
          read_stream.next := head.low;
          read_stream.low := head.low;
          read_stream.high := head.high;
          read_stream.seq := head.seq;
      case ACTIVATE:
        entries[tag].valid := true;
        entries[tag].sent := false;
        entries[tag].low := head.low;
        entries[tag].high := head.high;
        entries[tag].seq := head.seq;
        write_stream.valid := true;
        write_stream.next := head.low;
        write_stream.high := head.high;
        write_stream.seq := head.seq;
        write_stream.tag := tag;
        writes[head.seq].open := true;
        writes[head.seq].low := head.low;
        writes[head.seq].high := head.high;
      case WRITE_HOST:
        place := PARKED;
        for p: 0..PARKED-1 do
          if !parked[p].valid & place = PARKED then
            place := p;
          endif;
        endfor;
        parked[place].valid := true;
        parked[place].next := head.low;
        parked[place].low := head.low;
        parked[place].high := head.high;
        parked[place].seq := head.seq;
      endswitch;
    endif;
    if consume then
      head_valid := false;
      undefine head;
    endif;

    -- SHADOW STATE AND ARRAY PREDICTION
    if shadow_loaded & shadow_age < ROWS then
      shadow_age := shadow_age + 1;
    endif;
    if new_command.valid then
      array_wait := new_command.rows - 1;
    elsif array_wait > 0 then
      array_wait := array_wait - 1;
    endif;

    -- SHIFT CONTROL
    launched.valid := shift_active;
    if shift_active then
      launched.slot := shift_slot;
      launched.tile := slots[shift_slot].tile;
      launched.row := shift_row;
    else
      undefine launched.slot;
      undefine launched.tile;
      undefine launched.row;
    endif;
    for k: 0..LATENCY-2 do
      row_pipe[LATENCY-k] := row_pipe[LATENCY-k-1];
    endfor;
    row_pipe[1] := launched;
    if shift_go then
      shadow_loaded := true;
      shadow_age := 0;
      shift_active := true;
      shift_row := 0;
      shift_slot := shift_pointer;
      slots[shift_pointer].state := SHIFTING;
      shift_pointer := next_slot(shift_pointer);
    else
      if shift_active then
        if shift_row = ROWS-1 then
          shift_active := false;
          undefine shift_row;
          undefine shift_slot;
        else
          shift_row := shift_row + 1;
        endif;
      endif;
    endif;

    -- FILL AND REQUESTS
    if write_now then
      slots[write_slot].written := slots[write_slot].written + 1;
      if slots[write_slot].written = ROWS then
        slots[write_slot].state := FULL;
      else
        slots[write_slot].state := FILLING;
      endif;
      write_valid := false;
      undefine write_slot;
      undefine write_row;
    endif;
    if accept_beat then
      write_valid := true;
      write_slot := fill_pointer;
      write_row := fill_row;
      fill_row := fill_row + 1;
      if fill_row = ROWS then
        fill_row := 0;
        fill_pointer := next_slot(fill_pointer);
      endif;
    endif;
    if freed_slot then
      slots[freed].state := FREE;
      undefine slots[freed].tile;
      slots[freed].written := 0;
    endif;
    if request_go then
      slots[request_pointer].state := REQUESTED;
      slots[request_pointer].tile := next_tile;
      if next_tile < TILES then
        next_tile := next_tile + 1;
      endif;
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
    endif;

    -- COMMAND DELAY LINE AND PORT QUEUE
    -- Entry 0 is the port register. command_waiting is set by a command that
    -- the array did not take, or by a due command behind the port register.
    waiting_now := port_count > 0 & !taken;
    if taken then
      for k: 0..LATENCY do
        port_queue[k] := port_queue[k+1];
      endfor;
      undefine port_queue[LATENCY+1];
      port_count := port_count - 1;
    endif;
    if command_pipe[LATENCY-1].valid then
      if port_count = LATENCY+2 then
        error "the array command queue overflowed";
      endif;
      port_queue[port_count] := command_pipe[LATENCY-1];
      port_count := port_count + 1;
    endif;
    command_waiting := waiting_now | port_count > 1;
    for k: 0..LATENCY-2 do
      command_pipe[LATENCY-1-k] := command_pipe[LATENCY-2-k];
    endfor;
    command_pipe[0] := new_command;
  end;
endruleset;

-- PROPERTIES
invariant "err_array only when the array breaks its rule"
  err_array -> fault_used;

invariant "the shadow holds one tile at most"
  shadow_valid -> shadow_count <= ROWS;

-- A hang is a state that no cycle changes, which the verifier reports as a
-- deadlock. Every counter saturates and every stream ends, so the model has no
-- other loop than the one through the end of a program.
