-- Cunner-ILM update messages

const
  LABEL_COUNT: 2;
  POOL_SIZE: 3;
  BATCH_LIMIT: 2;
  PORT_COUNT: 2;

  -- Scale the cap with the pool, as 1920 = 2048 - 128 does in the block.
  TABLE_CAP: POOL_SIZE - BATCH_LIMIT;

type
  label_t: 0..LABEL_COUNT - 1;
  pointer_t: 0..POOL_SIZE - 1;
  port_t: 0..PORT_COUNT - 1;
  slot_t: 0..BATCH_LIMIT - 1;
  batch_count_t: 0..BATCH_LIMIT;
  pool_count_t: 0..POOL_SIZE;
  label_count_t: 0..LABEL_COUNT;
  parity_t: 0..1;

  opcode_t: enum { INSTALL, REMOVE, COMMIT, RESERVED };

  code_t: enum {
    DONE, COMMITTED, REJECT_REPEAT, REJECT_BATCH_FULL,
    REJECT_TABLE_FULL, REJECT_NO_ENTRY, REJECT_OPCODE, REJECT_ABSENT
  };

  phase_t: enum { QUEUED, READ, WRITING, FINISHED, REPORTED };

  command_t: record
    opcode: opcode_t;
    label: label_t;
  end;

  index_word_t: record
    live_valid: boolean;
    live_pointer: pointer_t;
    previous_valid: boolean;
    previous_pointer: pointer_t;
  end;

  cam_entry_t: record
    valid: boolean;
    label: label_t;
    installed: array [port_t] of boolean;
  end;

  slot_state_t: record
    opcode: opcode_t;
    label: label_t;
    phase: phase_t;
    old_word: index_word_t;
    new_word: index_word_t;
    pointer: pointer_t;
    code: code_t;
    pool_done: array [port_t] of boolean;
    index_done: array [port_t] of boolean;
    retire_wait: boolean;
  end;

  lookup_t: record
    active: boolean;
    label: label_t;
    pointer: pointer_t;
    drain_blocking: boolean;
  end;

  mapping_t: record
    valid: boolean;
    pointer: pointer_t;
  end;

  pointer_list_t: record
    count: pool_count_t;
    entry: array [pointer_t] of pointer_t;
  end;

var
  -- front end
  input_closed: boolean;
  input_full: boolean;
  input: command_t;
  skid_full: boolean;
  skid: command_t;
  skid_open: boolean;
  commit_held: boolean;
  commit_request: boolean;
  batch_count: batch_count_t;

  -- CAM and batch
  cam: array [slot_t] of cam_entry_t;
  batch: array [slot_t] of slot_state_t;

  -- engine
  decide_slot: batch_count_t;
  status_slot: batch_count_t;
  valid_count: label_count_t;
  generation: parity_t;
  commit_sent: boolean;

  -- lookup ports
  index: array [port_t] of array [label_t] of index_word_t;
  pool: array [port_t] of array [pointer_t] of label_t;
  lookup: array [port_t] of lookup_t;

  -- allocator
  free_list: pointer_list_t;
  retire_list: pointer_list_t;
  mark: pool_count_t;
  draining: boolean;

  -- testbench view
  committed: array [label_t] of mapping_t;
  accepted_count: array [parity_t] of batch_count_t;
  reported_count: array [parity_t] of batch_count_t;

-- nothing in flight and nothing waiting
function quiet(): boolean;
begin
  return !input_full & !skid_full & !commit_request & !commit_held
    & status_slot = batch_count
    & !draining
    & forall port: port_t do !lookup[port].active endforall;
end;

-- CAM search of one port
function pending(port: port_t; label: label_t): boolean;
begin
  return exists slot: slot_t do
    cam[slot].valid & cam[slot].label = label & cam[slot].installed[port]
  endexists;
end;

-- pointer and valid bit that a lookup selects
function selected(port: port_t; label: label_t): mapping_t;
var
  result: mapping_t;
begin
  undefine result;
  if pending(port, label) then
    result.valid := index[port][label].previous_valid;
    if result.valid then
      result.pointer := index[port][label].previous_pointer;
    endif;
  else
    result.valid := index[port][label].live_valid;
    if result.valid then
      result.pointer := index[port][label].live_pointer;
    endif;
  endif;
  return result;
end;

function is_free(pointer: pointer_t): boolean;
begin
  return exists position: pointer_t do
    position < free_list.count & free_list.entry[position] = pointer
  endexists;
end;

function index_write_pending(label: label_t): boolean;
begin
  return exists slot: slot_t do
      slot < batch_count & batch[slot].phase = WRITING & batch[slot].label = label
      & exists port: port_t do !batch[slot].index_done[port] endexists
    endexists;
end;

-- commit and reserved opcodes carry no label
function command_allowed(opcode: opcode_t; label: label_t): boolean;
begin
  return opcode = INSTALL | opcode = REMOVE | label = 0;
end;

function make_command(opcode: opcode_t; label: label_t): command_t;
var
  command: command_t;
begin
  undefine command;
  command.opcode := opcode;
  if opcode = INSTALL | opcode = REMOVE then
    command.label := label;
  endif;
  return command;
end;

-- testbench check of every status as it is given
procedure take_status(code: code_t; slot: slot_t; parity: parity_t);
begin
  if code = COMMITTED then
    if reported_count[parity] != accepted_count[parity] then
      error "commit status ahead of its batch";
    endif;
    accepted_count[parity] := 0;
    reported_count[parity] := 0;
  elsif code = DONE | code = REJECT_TABLE_FULL | code = REJECT_ABSENT then
    if slot != reported_count[parity] | slot >= accepted_count[parity] then
      error "command status out of order";
    endif;
    reported_count[parity] := reported_count[parity] + 1;
  elsif code = REJECT_NO_ENTRY then
    error "install found no entry with nothing lost";
  endif;
end;

procedure send_arrival_reject(code: code_t);
begin
  take_status(code, 0, generation);
end;

procedure push_pointer(var list: pointer_list_t; pointer: pointer_t);
begin
  if list.count = POOL_SIZE then
    error "pointer list overflow";
  endif;
  list.entry[list.count] := pointer;
  list.count := list.count + 1;
end;

procedure clear_slot(slot: slot_t);
begin
  undefine batch[slot];
  cam[slot].valid := false;
  undefine cam[slot].label;
  for port: port_t do
    cam[slot].installed[port] := false;
  endfor;
end;

startstate "reset"
begin
  input_closed := false;
  input_full := false;
  undefine input;
  skid_full := false;
  undefine skid;
  skid_open := false;
  commit_held := false;
  commit_request := false;
  batch_count := 0;

  for slot: slot_t do
    clear_slot(slot);
  endfor;

  decide_slot := 0;
  status_slot := 0;
  valid_count := 0;
  generation := 0;
  commit_sent := false;

  -- clear every index word as the init sweep does
  for port: port_t do
    for label: label_t do
      index[port][label].live_valid := false;
      undefine index[port][label].live_pointer;
      index[port][label].previous_valid := false;
      undefine index[port][label].previous_pointer;
    endfor;
    undefine pool[port];
    undefine lookup[port];
    lookup[port].active := false;
  endfor;

  -- fill the free list in fresh-pointer order
  undefine free_list;
  free_list.count := POOL_SIZE;
  for pointer: pointer_t do
    free_list.entry[pointer] := pointer;
  endfor;
  undefine retire_list;
  retire_list.count := 0;
  mark := 0;
  draining := false;

  for label: label_t do
    committed[label].valid := false;
    undefine committed[label].pointer;
  endfor;
  for parity: parity_t do
    accepted_count[parity] := 0;
    reported_count[parity] := 0;
  endfor;
end;

-- Update stream

ruleset label: label_t; opcode: opcode_t do
  rule "transfer command"
    !input_closed & !input_full & !commit_held & !skid_full
    & command_allowed(opcode, label)
  ==>
  begin
    input := make_command(opcode, label);
    input_full := true;
    if opcode = COMMIT then
      commit_held := true;
      skid_open := true;
    endif;
  end;

  rule "transfer command into skid"
    !input_closed & skid_open & !skid_full
    & command_allowed(opcode, label)
  ==>
  begin
    skid := make_command(opcode, label);
    skid_full := true;
    skid_open := false;
  end;
endruleset;

-- Commands may stop at any point. They resume only once the block is quiet,
-- so every state with the input closed must reach quiet on its own.
rule "stop commands"
  !input_closed
==>
begin
  input_closed := true;
end;

rule "resume commands"
  input_closed & quiet()
==>
begin
  input_closed := false;
end;

-- Arrival check

rule "check command"
  input_full
==>
var
  slot: slot_t;
begin
  skid_open := false;
  if input.opcode = RESERVED then
    send_arrival_reject(REJECT_OPCODE);
  elsif input.opcode = COMMIT then
    if commit_request then
      error "second commit while one waits";
    endif;
    commit_request := true;
  elsif exists other: slot_t do
          cam[other].valid & cam[other].label = input.label
        endexists then
    send_arrival_reject(REJECT_REPEAT);
  elsif batch_count = BATCH_LIMIT then
    send_arrival_reject(REJECT_BATCH_FULL);
  else
    slot := batch_count;
    cam[slot].valid := true;
    cam[slot].label := input.label;
    batch[slot].opcode := input.opcode;
    batch[slot].label := input.label;
    batch[slot].phase := QUEUED;
    batch_count := batch_count + 1;
    accepted_count[generation] := accepted_count[generation] + 1;
  endif;
  input_full := false;
  undefine input;
end;

-- Engine index read, on any port and ahead of the decisions

ruleset slot: slot_t; port: port_t do
  rule "read index word"
    slot < batch_count & batch[slot].phase = QUEUED
  ==>
  begin
    if index_write_pending(batch[slot].label) then
      error "index read of a label with a write pending";
    endif;
    batch[slot].old_word := index[port][batch[slot].label];
    batch[slot].phase := READ;
  end;
endruleset;

-- Engine decision, in command order

rule "decide command"
  decide_slot < batch_count & batch[decide_slot].phase = READ
  & !(batch[decide_slot].opcode = INSTALL
      & (batch[decide_slot].old_word.live_valid | valid_count < TABLE_CAP)
      & free_list.count = 0 & draining)
==>
var
  slot: slot_t;
  old_word: index_word_t;
  new_word: index_word_t;
  pointer: pointer_t;
begin
  slot := decide_slot;
  old_word := batch[slot].old_word;
  undefine new_word;
  batch[slot].code := DONE;

  if batch[slot].opcode = INSTALL then
    if !old_word.live_valid & valid_count = TABLE_CAP then
      batch[slot].code := REJECT_TABLE_FULL;
    elsif free_list.count = 0 then
      batch[slot].code := REJECT_NO_ENTRY;
    else
      -- take the oldest free pointer
      pointer := free_list.entry[0];
      for position: pointer_t do
        if position + 1 < free_list.count then
          free_list.entry[position] := free_list.entry[position + 1];
        endif;
      endfor;
      free_list.count := free_list.count - 1;
      undefine free_list.entry[free_list.count];
      batch[slot].pointer := pointer;
      for port: port_t do
        undefine pool[port][pointer];
      endfor;

      new_word.live_valid := true;
      new_word.live_pointer := pointer;
      new_word.previous_valid := old_word.live_valid;
      if old_word.live_valid then
        new_word.previous_pointer := old_word.live_pointer;
      else
        valid_count := valid_count + 1;
      endif;
    endif;
  else
    if !old_word.live_valid then
      batch[slot].code := REJECT_ABSENT;
    else
      new_word.live_valid := false;
      new_word.previous_valid := true;
      new_word.previous_pointer := old_word.live_pointer;
      valid_count := valid_count - 1;
    endif;
  endif;

  if batch[slot].code = DONE then
    batch[slot].new_word := new_word;
    batch[slot].phase := WRITING;
    batch[slot].retire_wait := old_word.live_valid;
    for port: port_t do
      batch[slot].pool_done[port] := batch[slot].opcode = REMOVE;
      batch[slot].index_done[port] := false;
    endfor;
  else
    -- A late reject frees its CAM slot so that the label can be sent again.
    cam[slot].valid := false;
    undefine cam[slot].label;
    batch[slot].phase := FINISHED;
  endif;
  decide_slot := decide_slot + 1;
end;

-- Engine writes

ruleset slot: slot_t; port: port_t do
  rule "write pool entry"
    slot < batch_count & batch[slot].phase = WRITING
    & !batch[slot].pool_done[port]
  ==>
  begin
    pool[port][batch[slot].pointer] := batch[slot].label;
    batch[slot].pool_done[port] := true;
  end;

  -- The index write follows the pool write on the same port, so that a
  -- lookup after the commit never reads the entry ahead of its data.
  rule "write index word"
    slot < batch_count & batch[slot].phase = WRITING
    & batch[slot].pool_done[port] & !batch[slot].index_done[port]
  ==>
  begin
    index[port][batch[slot].label] := batch[slot].new_word;
    cam[slot].installed[port] := true;
    batch[slot].index_done[port] := true;
  end;
endruleset;

ruleset slot: slot_t do
  rule "retire old pointer"
    slot < batch_count & batch[slot].phase = WRITING & batch[slot].retire_wait
  ==>
  begin
    push_pointer(retire_list, batch[slot].old_word.live_pointer);
    batch[slot].retire_wait := false;
  end;
endruleset;

-- Statuses, in command order

rule "give command status"
  status_slot < batch_count
  & (batch[status_slot].phase = FINISHED
     | (batch[status_slot].phase = WRITING & !batch[status_slot].retire_wait
        & forall port: port_t do batch[status_slot].index_done[port] endforall))
==>
begin
  take_status(batch[status_slot].code, status_slot, generation);
  batch[status_slot].phase := REPORTED;
  undefine batch[status_slot].old_word;
  undefine batch[status_slot].pool_done;
  undefine batch[status_slot].index_done;
  undefine batch[status_slot].retire_wait;
  status_slot := status_slot + 1;
end;

-- Commit

rule "commit batch"
  commit_request & !commit_sent & status_slot = batch_count
  & !draining
==>
begin
  -- publish the batch to the testbench view
  for slot: slot_t do
    if slot < batch_count then
      if batch[slot].code = DONE then
        committed[batch[slot].label].valid := batch[slot].new_word.live_valid;
        if batch[slot].new_word.live_valid then
          committed[batch[slot].label].pointer := batch[slot].new_word.live_pointer;
        else
          undefine committed[batch[slot].label].pointer;
        endif;
      endif;
    endif;
    clear_slot(slot);
  endfor;

  take_status(COMMITTED, 0, generation);

  -- Previous pointers are never selected once the CAM is clear, so hold
  -- them undefined to catch any use.
  for port: port_t do
    for label: label_t do
      index[port][label].previous_valid := false;
      undefine index[port][label].previous_pointer;
    endfor;
  endfor;

  -- mark the retire list and start the drain
  mark := retire_list.count;
  if !draining then
    draining := true;

    -- Only lookups in flight now hold the drain, since the drain time covers
    -- the pipeline and not lookups that start after the commit.
    for port: port_t do
      if lookup[port].active then
        lookup[port].drain_blocking := true;
      endif;
    endfor;
  endif;

  generation := 1 - generation;
  batch_count := 0;
  decide_slot := 0;
  status_slot := 0;
  commit_sent := true;
end;

rule "end commit wait"
  commit_sent
==>
begin
  if !commit_request then
    error "commit done with no commit waiting";
  endif;
  commit_request := false;
  commit_sent := false;
  commit_held := false;

  -- check the held command against the empty batch
  if skid_full then
    input := skid;
    input_full := true;
    undefine skid;
    skid_full := false;
    if input.opcode = COMMIT then
      commit_held := true;
    endif;
  endif;
end;

-- Allocator

rule "end drain"
  draining
  & forall port: port_t do
      !(lookup[port].active & lookup[port].drain_blocking)
    endforall
==>
begin
  for position: pointer_t do
    if position < mark then
      push_pointer(free_list, retire_list.entry[position]);
      for port: port_t do
        undefine pool[port][retire_list.entry[position]];
      endfor;
    endif;
  endfor;
  for position: pointer_t do
    if position + mark < retire_list.count then
      retire_list.entry[position] := retire_list.entry[position + mark];
    endif;
  endfor;
  retire_list.count := retire_list.count - mark;
  for position: pointer_t do
    if position >= retire_list.count then
      undefine retire_list.entry[position];
    endif;
  endfor;
  mark := 0;
  draining := false;
end;

-- Lookup ports

-- Lookups read the index word and the CAM flags in the same cycle.
ruleset port: port_t; label: label_t do
  rule "lookup index read"
    !lookup[port].active
  ==>
  var
    choice: mapping_t;
  begin
    choice := selected(port, label);
    if choice.valid != committed[label].valid then
      error "lookup selected the wrong valid bit";
    endif;
    if choice.valid then
      if choice.pointer != committed[label].pointer then
        error "lookup selected a pointer of another generation";
      endif;
      lookup[port].active := true;
      lookup[port].label := label;
      lookup[port].pointer := choice.pointer;
      lookup[port].drain_blocking := false;
    endif;
  end;
endruleset;

ruleset port: port_t do
  rule "lookup pool read"
    lookup[port].active
  ==>
  begin
    if is_free(lookup[port].pointer) then
      error "lookup read a free entry";
    endif;
    if isundefined(pool[port][lookup[port].pointer]) then
      error "lookup read an entry before its data";
    endif;
    if pool[port][lookup[port].pointer] != lookup[port].label then
      error "lookup read an entry of another label";
    endif;
    undefine lookup[port];
    lookup[port].active := false;
  end;
endruleset;

-- Properties

invariant "ownership"
  forall pointer: pointer_t do
    is_free(pointer) ->
      (forall port: port_t do
         (forall label: label_t do
            !(index[port][label].live_valid
              & index[port][label].live_pointer = pointer)
            & !(pending(port, label) & index[port][label].previous_valid
                & index[port][label].previous_pointer = pointer)
          endforall)
         & !(lookup[port].active & lookup[port].pointer = pointer)
       endforall)
      & (forall label: label_t do
           !(committed[label].valid & committed[label].pointer = pointer)
         endforall)
      & (forall slot: slot_t do
           !(slot < batch_count & (batch[slot].phase = WRITING | batch[slot].phase = REPORTED)
             & batch[slot].code = DONE & batch[slot].opcode = INSTALL
             & batch[slot].pointer = pointer)
         endforall)
  endforall;

invariant "free list holds each entry once"
  forall first: pointer_t do
    forall second: pointer_t do
      (first < second & second < free_list.count)
      -> free_list.entry[first] != free_list.entry[second]
    endforall
  endforall;

liveness "reaches quiet state"
  quiet();
