-- Cunner-ILM lookup pipeline and engine cycles

const
  LABEL_COUNT: 2;
  POOL_SIZE: 3;
  BATCH_LIMIT: 2;
  PORT_COUNT: 1;
  QUEUE_DEPTH: 2;
  DRAIN_CYCLES: 12;
  TABLE_CAP: POOL_SIZE - BATCH_LIMIT;

type
  label_t: 0..LABEL_COUNT - 1;
  pointer_t: 0..POOL_SIZE - 1;
  port_t: 0..PORT_COUNT - 1;
  slot_t: 0..BATCH_LIMIT - 1;
  batch_count_t: 0..BATCH_LIMIT;
  pool_count_t: 0..POOL_SIZE;
  label_count_t: 0..LABEL_COUNT;
  queue_index_t: 0..QUEUE_DEPTH - 1;
  queue_count_t: 0..QUEUE_DEPTH;
  drain_count_t: 0..DRAIN_CYCLES;

  -- 0 is no lookup, otherwise the label plus one
  lookup_choice_t: 0..LABEL_COUNT;

  command_choice_t: enum { NO_COMMAND, INSTALL_COMMAND, REMOVE_COMMAND, COMMIT_COMMAND };
  opcode_t: enum { INSTALL, REMOVE };
  code_t: enum { DONE, REJECT_TABLE_FULL, REJECT_NO_ENTRY, REJECT_ABSENT };
  phase_t: enum { QUEUED, READING, READ, WRITING, FINISHED, REPORTED };
  stage_kind_t: enum { EMPTY, LOOKUP, ENGINE_READ };

  index_word_t: record
    live_valid: boolean;
    live_pointer: pointer_t;
    previous_valid: boolean;
    previous_pointer: pointer_t;
  end;

  mapping_t: record
    valid: boolean;
    pointer: pointer_t;
  end;

  stage_t: record
    kind: stage_kind_t;
    label: label_t;
    result: mapping_t;
    slot: slot_t;
    word: index_word_t;
  end;

  index_request_t: record
    write: boolean;
    slot: slot_t;
  end;

  pool_request_t: record
    pointer: pointer_t;
    label: label_t;
  end;

  port_state_t: record
    input_valid: boolean;
    input_label: label_t;
    stage: array [1..3] of stage_t;
    index_count: queue_count_t;
    index_queue: array [queue_index_t] of index_request_t;
    pool_count: queue_count_t;
    pool_queue: array [queue_index_t] of pool_request_t;
    index: array [label_t] of index_word_t;
    pool: array [pointer_t] of label_t;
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
    pool_issued: array [port_t] of boolean;
    index_issued: array [port_t] of boolean;
    index_done: array [port_t] of boolean;
    retire_wait: boolean;
  end;

  pointer_list_t: record
    count: pool_count_t;
    entry: array [pointer_t] of pointer_t;
  end;

  block_t: record
    port: array [port_t] of port_state_t;
    cam: array [slot_t] of cam_entry_t;
    batch: array [slot_t] of slot_state_t;
    batch_count: batch_count_t;
    commit_waiting: boolean;
    decide_slot: batch_count_t;
    status_slot: batch_count_t;
    read_port: port_t;
    valid_count: label_count_t;
    free_list: pointer_list_t;
    retire_list: pointer_list_t;
    mark: pool_count_t;
    drain: drain_count_t;
    committed: array [label_t] of mapping_t;
  end;

var
  chip: block_t;
  input_closed: boolean;

function pending(block: block_t; port: port_t; label: label_t): boolean;
begin
  return exists slot: slot_t do
    block.cam[slot].valid & block.cam[slot].label = label
    & block.cam[slot].installed[port]
  endexists;
end;

function is_free(block: block_t; pointer: pointer_t): boolean;
begin
  return exists position: pointer_t do
    position < block.free_list.count & block.free_list.entry[position] = pointer
  endexists;
end;

-- an index write of the label not yet performed on every port
function index_write_pending(block: block_t; label: label_t): boolean;
begin
  return exists slot: slot_t do
    slot < block.batch_count & block.batch[slot].phase = WRITING
    & block.batch[slot].label = label
    & exists port: port_t do !block.batch[slot].index_done[port] endexists
  endexists;
end;

function quiet(block: block_t): boolean;
begin
  return !block.commit_waiting & block.status_slot = block.batch_count
    & block.drain = 0
    & forall port: port_t do
        !block.port[port].input_valid
        & block.port[port].index_count = 0 & block.port[port].pool_count = 0
        & forall stage: 1..3 do block.port[port].stage[stage].kind = EMPTY endforall
      endforall;
end;

procedure clear_stage(var stage: stage_t);
begin
  undefine stage;
  stage.kind := EMPTY;
end;

procedure clear_slot(var block: block_t; slot: slot_t);
begin
  undefine block.batch[slot];
  block.cam[slot].valid := false;
  undefine block.cam[slot].label;
  for port: port_t do
    block.cam[slot].installed[port] := false;
  endfor;
end;

procedure push_pointer(var list: pointer_list_t; pointer: pointer_t);
begin
  if list.count = POOL_SIZE then
    error "pointer list overflow";
  endif;
  list.entry[list.count] := pointer;
  list.count := list.count + 1;
end;

procedure pop_pointer(var list: pointer_list_t);
begin
  for position: pointer_t do
    if position + 1 < list.count then
      list.entry[position] := list.entry[position + 1];
    endif;
  endfor;
  list.count := list.count - 1;
  undefine list.entry[list.count];
end;

procedure pop_index_request(var port: port_state_t);
begin
  for position: queue_index_t do
    if position + 1 < port.index_count then
      port.index_queue[position] := port.index_queue[position + 1];
    endif;
  endfor;
  port.index_count := port.index_count - 1;
  undefine port.index_queue[port.index_count];
end;

procedure pop_pool_request(var port: port_state_t);
begin
  for position: queue_index_t do
    if position + 1 < port.pool_count then
      port.pool_queue[position] := port.pool_queue[position + 1];
    endif;
  endfor;
  port.pool_count := port.pool_count - 1;
  undefine port.pool_queue[port.pool_count];
end;

startstate "reset"
begin
  undefine chip;
  input_closed := false;

  -- clear every index word as the init sweep does
  for port: port_t do
    chip.port[port].input_valid := false;
    for stage: 1..3 do
      clear_stage(chip.port[port].stage[stage]);
    endfor;
    chip.port[port].index_count := 0;
    chip.port[port].pool_count := 0;
    for label: label_t do
      chip.port[port].index[label].live_valid := false;
      chip.port[port].index[label].previous_valid := false;
    endfor;
  endfor;

  for slot: slot_t do
    clear_slot(chip, slot);
  endfor;
  chip.batch_count := 0;
  chip.commit_waiting := false;
  chip.decide_slot := 0;
  chip.status_slot := 0;
  chip.read_port := 0;
  chip.valid_count := 0;

  chip.free_list.count := POOL_SIZE;
  for pointer: pointer_t do
    chip.free_list.entry[pointer] := pointer;
  endfor;
  chip.retire_list.count := 0;
  chip.mark := 0;
  chip.drain := 0;
  for label: label_t do
    chip.committed[label].valid := false;
  endfor;
end;

ruleset choice_0: lookup_choice_t; command: command_choice_t; label: label_t do
  rule "clock edge"
    ((command = NO_COMMAND & choice_0 = 0) | !input_closed)
    & (command != COMMIT_COMMAND | label = 0)
    & (command = NO_COMMAND | !chip.commit_waiting)
    & ((command != INSTALL_COMMAND & command != REMOVE_COMMAND)
       | (chip.batch_count < BATCH_LIMIT
          & !exists slot: slot_t do
               chip.cam[slot].valid & chip.cam[slot].label = label
             endexists))
  ==>
  var
    next: block_t;
    choice: mapping_t;
    word: index_word_t;
    request: index_request_t;
    slot: slot_t;
    old_word: index_word_t;
    new_word: index_word_t;
    pointer: pointer_t;
    code: code_t;
    issued: boolean;
    commit: boolean;
  begin
    next := chip;

    for port: port_t do
      alias now: chip.port[port]; after: next.port[port] do

        -- pool macro, lookups first
        if now.stage[3].kind = LOOKUP & now.stage[3].result.valid then
          pointer := now.stage[3].result.pointer;
          if is_free(chip, pointer) then
            error "lookup read a free entry";
          endif;
          if isundefined(now.pool[pointer]) then
            error "lookup read an entry before its data";
          endif;
          if now.pool[pointer] != now.stage[3].label then
            error "lookup read an entry of another label";
          endif;
        elsif now.pool_count > 0 then
          after.pool[now.pool_queue[0].pointer] := now.pool_queue[0].label;
          pop_pool_request(after);
        endif;

        -- index macro and CAM search, lookups first
        clear_stage(after.stage[1]);
        if now.input_valid then
          word := now.index[now.input_label];
          undefine choice;
          if pending(chip, port, now.input_label) then
            choice.valid := word.previous_valid;
            if choice.valid then
              choice.pointer := word.previous_pointer;
            endif;
          else
            choice.valid := word.live_valid;
            if choice.valid then
              choice.pointer := word.live_pointer;
            endif;
          endif;
          if choice.valid != chip.committed[now.input_label].valid then
            error "lookup selected the wrong valid bit";
          endif;
          if choice.valid & choice.pointer != chip.committed[now.input_label].pointer then
            error "lookup selected a pointer of another generation";
          endif;
          after.stage[1].kind := LOOKUP;
          after.stage[1].label := now.input_label;
          after.stage[1].result := choice;
        elsif now.index_count > 0 then
          request := now.index_queue[0];
          alias entry: chip.batch[request.slot] do
            if request.write then
              if entry.phase != WRITING | entry.index_done[port] then
                error "index write that the engine does not expect";
              endif;
              after.index[entry.label] := entry.new_word;
              next.cam[request.slot].installed[port] := true;
              next.batch[request.slot].index_done[port] := true;
            else
              if entry.phase != READING then
                error "index read that the engine does not expect";
              endif;
              if index_write_pending(chip, entry.label) then
                error "index read of a label with a write pending";
              endif;
              after.stage[1].kind := ENGINE_READ;
              after.stage[1].slot := request.slot;
              after.stage[1].word := now.index[entry.label];
            endif;
          endalias;
          pop_index_request(after);
        endif;

        -- shift the pipeline and deliver engine reads at stage 3
        after.stage[2] := now.stage[1];
        after.stage[3] := now.stage[2];
        if now.stage[3].kind = ENGINE_READ then
          next.batch[now.stage[3].slot].old_word := now.stage[3].word;
          next.batch[now.stage[3].slot].phase := READ;
        endif;

        -- sample the lookup input
        if choice_0 = 0 then
          after.input_valid := false;
          undefine after.input_label;
        else
          after.input_valid := true;
          after.input_label := choice_0 - 1;
        endif;
      endalias;
    endfor;

    -- issue one index read, at most one command ahead of the decision
    issued := false;
    for candidate: slot_t do
      if !issued & candidate < chip.batch_count & candidate <= chip.decide_slot + 1
         & chip.batch[candidate].phase = QUEUED
         & next.port[chip.read_port].index_count < QUEUE_DEPTH then
        request.write := false;
        request.slot := candidate;
        alias after: next.port[chip.read_port] do
          after.index_queue[after.index_count] := request;
          after.index_count := after.index_count + 1;
        endalias;
        next.batch[candidate].phase := READING;
        next.read_port := (chip.read_port + 1) % PORT_COUNT;
        issued := true;
      endif;
    endfor;

    -- decide the next command once the one before has its status
    if chip.decide_slot < chip.batch_count & chip.decide_slot = chip.status_slot
       & chip.batch[chip.decide_slot].phase = READ then
      slot := chip.decide_slot;
      old_word := chip.batch[slot].old_word;
      undefine new_word;
      code := DONE;
      issued := true;
      if chip.batch[slot].opcode = INSTALL then
        if !old_word.live_valid & chip.valid_count = TABLE_CAP then
          code := REJECT_TABLE_FULL;
        elsif chip.free_list.count = 0 then
          if chip.drain > 0 then
            issued := false;
          else
            code := REJECT_NO_ENTRY;
          endif;
        else
          pointer := chip.free_list.entry[0];
          pop_pointer(next.free_list);
          next.batch[slot].pointer := pointer;
          new_word.live_valid := true;
          new_word.live_pointer := pointer;
          new_word.previous_valid := old_word.live_valid;
          if old_word.live_valid then
            new_word.previous_pointer := old_word.live_pointer;
          else
            next.valid_count := chip.valid_count + 1;
          endif;
        endif;
      else
        if !old_word.live_valid then
          code := REJECT_ABSENT;
        else
          new_word.live_valid := false;
          new_word.previous_valid := true;
          new_word.previous_pointer := old_word.live_pointer;
          next.valid_count := chip.valid_count - 1;
        endif;
      endif;

      if issued then
        next.batch[slot].code := code;
        next.decide_slot := slot + 1;
        if code = DONE then
          next.batch[slot].new_word := new_word;
          next.batch[slot].phase := WRITING;
          next.batch[slot].retire_wait := old_word.live_valid;
          for port: port_t do
            next.batch[slot].pool_issued[port] := chip.batch[slot].opcode = REMOVE;
            next.batch[slot].index_issued[port] := false;
            next.batch[slot].index_done[port] := false;
          endfor;
        else
          next.cam[slot].valid := false;
          undefine next.cam[slot].label;
          next.batch[slot].phase := FINISHED;
        endif;
      endif;
    endif;

    -- issue writes of the command being written, pool before index
    if chip.status_slot < chip.batch_count
       & chip.batch[chip.status_slot].phase = WRITING then
      slot := chip.status_slot;
      alias entry: chip.batch[slot] do
        for port: port_t do
          alias after: next.port[port] do
            if !entry.pool_issued[port] & after.pool_count < QUEUE_DEPTH then
              after.pool_queue[after.pool_count].pointer := entry.pointer;
              after.pool_queue[after.pool_count].label := entry.label;
              after.pool_count := after.pool_count + 1;
              next.batch[slot].pool_issued[port] := true;
            elsif entry.pool_issued[port] & !entry.index_issued[port]
                  & after.index_count < QUEUE_DEPTH then
              request.write := true;
              request.slot := slot;
              after.index_queue[after.index_count] := request;
              after.index_count := after.index_count + 1;
              next.batch[slot].index_issued[port] := true;
            endif;
          endalias;
        endfor;

        -- retire the old pointer, then give the status
        if entry.retire_wait then
          push_pointer(next.retire_list, entry.old_word.live_pointer);
          next.batch[slot].retire_wait := false;
        elsif forall port: port_t do entry.index_done[port] endforall then
          next.batch[slot].phase := REPORTED;
          undefine next.batch[slot].old_word;
          next.status_slot := slot + 1;
        endif;
      endalias;
    elsif chip.status_slot < chip.batch_count
          & chip.batch[chip.status_slot].phase = FINISHED then
      if chip.batch[chip.status_slot].code = REJECT_NO_ENTRY then
        error "install found no entry with nothing lost";
      endif;
      next.batch[chip.status_slot].phase := REPORTED;
      next.status_slot := chip.status_slot + 1;
    endif;

    -- drain, then return the marked entries
    if chip.drain > 0 then
      next.drain := chip.drain - 1;
      if chip.drain = 1 then
        for position: pointer_t do
          if position < chip.mark then
            push_pointer(next.free_list, chip.retire_list.entry[position]);
            for port: port_t do
              undefine next.port[port].pool[chip.retire_list.entry[position]];
            endfor;
          endif;
        endfor;
        for position: pointer_t do
          if position + chip.mark < next.retire_list.count then
            next.retire_list.entry[position] := next.retire_list.entry[position + chip.mark];
          endif;
        endfor;
        next.retire_list.count := next.retire_list.count - chip.mark;
        for position: pointer_t do
          if position >= next.retire_list.count then
            undefine next.retire_list.entry[position];
          endif;
        endfor;
        next.mark := 0;
      endif;
    endif;

    -- commit edge
    commit := chip.commit_waiting & chip.status_slot = chip.batch_count
              & chip.drain = 0;
    if commit then
      for slot_index: slot_t do
        if slot_index < chip.batch_count then
          alias entry: chip.batch[slot_index] do
            if entry.code = DONE then
              next.committed[entry.label].valid := entry.new_word.live_valid;
              if entry.new_word.live_valid then
                next.committed[entry.label].pointer := entry.new_word.live_pointer;
              else
                undefine next.committed[entry.label].pointer;
              endif;
            endif;
          endalias;
        endif;
        clear_slot(next, slot_index);
      endfor;
      -- Previous pointers are never selected once the CAM is clear, so hold
      -- them undefined to catch any use.
      for port: port_t do
        for label_index: label_t do
          next.port[port].index[label_index].previous_valid := false;
          undefine next.port[port].index[label_index].previous_pointer;
        endfor;
      endfor;

      next.mark := next.retire_list.count;
      next.drain := DRAIN_CYCLES;
      next.batch_count := 0;
      next.decide_slot := 0;
      next.status_slot := 0;
      next.commit_waiting := false;
    endif;

    -- arrival check of this cycle's command
    switch command
    case COMMIT_COMMAND:
      next.commit_waiting := true;
    case INSTALL_COMMAND, REMOVE_COMMAND:
      slot := chip.batch_count;
      next.cam[slot].valid := true;
      next.cam[slot].label := label;
      next.batch[slot].label := label;
      next.batch[slot].phase := QUEUED;
      if command = INSTALL_COMMAND then
        next.batch[slot].opcode := INSTALL;
      else
        next.batch[slot].opcode := REMOVE;
      endif;
      next.batch_count := chip.batch_count + 1;
    endswitch;

    chip := next;
  end;
endruleset;

-- Commands and lookups may stop at any point and resume only once the block
-- is quiet. A stopped block that is not quiet and keeps its state is reported
-- as a deadlock.
rule "stop commands"
  !input_closed
==>
begin
  input_closed := true;
end;

rule "resume commands"
  input_closed & quiet(chip)
==>
begin
  input_closed := false;
end;

invariant "ownership"
  forall pointer: pointer_t do
    is_free(chip, pointer) ->
      (forall port: port_t do
         (forall label: label_t do
            !(chip.port[port].index[label].live_valid
              & chip.port[port].index[label].live_pointer = pointer)
            & !(pending(chip, port, label)
                & chip.port[port].index[label].previous_valid
                & chip.port[port].index[label].previous_pointer = pointer)
          endforall)
         & (forall stage: 1..3 do
              !(chip.port[port].stage[stage].kind = LOOKUP
                & chip.port[port].stage[stage].result.valid
                & chip.port[port].stage[stage].result.pointer = pointer)
            endforall)
         & (forall position: queue_index_t do
              !(position < chip.port[port].pool_count
                & chip.port[port].pool_queue[position].pointer = pointer)
            endforall)
       endforall)
      & (forall label: label_t do
           !(chip.committed[label].valid & chip.committed[label].pointer = pointer)
         endforall)
  endforall;

invariant "free list holds each entry once"
  forall first: pointer_t do
    forall second: pointer_t do
      (first < second & second < chip.free_list.count)
      -> chip.free_list.entry[first] != chip.free_list.entry[second]
    endforall
  endforall;
