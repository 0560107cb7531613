-- Partition messages: scheduler requests, DFI commands, read data and responses

const
  LINES: 2;
  BYTES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  RETURN_DEPTH: 2;

  -- Rules that a counterexample showed to be needed. Flip one to replay its
  -- counterexample.
  DFI_DROPS_READS_ON_RESET: true;
  IGNORE_UNEXPECTED_READ_DATA: false;

type
  Line: 0..LINES-1;
  ByteIndex: 0..BYTES-1;
  Entry: scalarset(ENTRIES);
  Slot: scalarset(SLOTS);
  Age: 0..3;
  ReturnIndex: 0..RETURN_DEPTH-1;
  ReturnCount: 0..RETURN_DEPTH;
  Outstanding: 0..6;
  Bytes: array [ByteIndex] of boolean;

  Kind: enum { READ, FULL_WRITE, SECTOR_WRITE, RMW };

  Request: record
    kind: Kind;
    line: Line;
    mask: Bytes;
    data: Bytes;
    expected: Bytes;
    slot: Slot;
    age: Age;
  end;

  EntryState: enum { FREE, WAIT_READ, MERGED, ISSUING };

  TrackerEntry: record
    state: EntryState;
    line: Line;
    slot: Slot;
    merged: Bytes;
  end;

  Command: record
    valid: boolean;
    write: boolean;
    from_entry: boolean;
    line: Line;
    data: Bytes;
    written: Bytes;
    entry: Entry;
    slot: Slot;
    age: Age;
  end;

  ReturnSlot: record
    rmw: boolean;
    entry: Entry;
    expected: Bytes;
  end;

  ReadData: record
    data: Bytes;
  end;

var
  request_valid: boolean;
  request: Request;
  intake_valid: boolean;
  intake: Request;

  slot_used: array [Slot] of boolean;
  slot_data: array [Slot] of Bytes;
  slot_mask: array [Slot] of Bytes;
  tracker: array [Entry] of TrackerEntry;

  command: Command;
  return_queue: array [ReturnIndex] of ReturnSlot;
  return_count: ReturnCount;
  read_data: array [ReturnIndex] of ReadData;
  read_data_count: ReturnCount;

  dram: array [Line] of Bytes;
  golden: array [Line] of Bytes;
  waiting_requests: Age;
  reads_outstanding: Outstanding;

-- Helpers

function full_line_mode(line: Line): boolean;
begin
  return line = 0;
end;

procedure clear_command();
begin
  command.valid := false;
  undefine command.write;
  undefine command.from_entry;
  undefine command.line;
  undefine command.data;
  undefine command.written;
  undefine command.entry;
  undefine command.slot;
  undefine command.age;
end;

procedure free_slot(slot: Slot);
begin
  assert slot_used[slot] "slot freed twice";
  slot_used[slot] := false;
  undefine slot_data[slot];
  undefine slot_mask[slot];
end;

procedure free_entry(entry: Entry);
begin
  tracker[entry].state := FREE;
  undefine tracker[entry].line;
  undefine tracker[entry].slot;
  undefine tracker[entry].merged;
end;

procedure age_requests();
begin
  waiting_requests := waiting_requests - 1;
  if intake_valid then
    intake.age := intake.age - 1;
  end;
  if request_valid then
    request.age := request.age - 1;
  end;
end;

function hazard(line: Line): boolean;
begin
  return exists e: Entry do tracker[e].state != FREE & tracker[e].line = line end;
end;

function busy(): boolean;
begin
  return request_valid | intake_valid | command.valid | return_count > 0 | read_data_count > 0
         | (exists e: Entry do tracker[e].state != FREE end);
end;

procedure reset_partition();
begin
  request_valid := false;
  undefine request;
  intake_valid := false;
  undefine intake;
  for s: Slot do
    slot_used[s] := false;
    undefine slot_data[s];
    undefine slot_mask[s];
  end;
  for e: Entry do
    free_entry(e);
  end;
  clear_command();
  for i: ReturnIndex do
    undefine return_queue[i];
  end;
  return_count := 0;
  waiting_requests := 0;
  reads_outstanding := 0;
end;

-- Partition actions

function can_take_request(): boolean;
begin
  return request_valid & !intake_valid
         & (request.kind = READ | exists s: Slot do !slot_used[s] end);
end;

procedure take_request();
var
  found: boolean;
begin
  intake := request;
  if request.kind != READ then
    found := false;
    for s: Slot do
      if !found & !slot_used[s] then
        found := true;
        slot_used[s] := true;
        slot_data[s] := request.data;
        slot_mask[s] := request.mask;
        intake.slot := s;
      end;
    end;
    undefine intake.data;
    undefine intake.mask;
  end;
  intake_valid := true;
  request_valid := false;
  undefine request;
end;

function can_issue_head(): boolean;
begin
  if !intake_valid | command.valid | hazard(intake.line) then
    return false;
  end;
  switch intake.kind
  case READ:
    return return_count < RETURN_DEPTH;
  case RMW:
    return return_count < RETURN_DEPTH & exists e: Entry do tracker[e].state = FREE end;
  else
    return true;
  end;
end;

procedure issue_head();
var
  allocated: boolean;
begin
  command.valid := true;
  command.line := intake.line;
  command.from_entry := false;
  command.age := intake.age;
  undefine command.entry;
  switch intake.kind
  case READ:
    command.write := false;
    undefine command.data;
    undefine command.written;
    undefine command.slot;
    return_queue[return_count].rmw := false;
    undefine return_queue[return_count].entry;
    return_queue[return_count].expected := intake.expected;
    return_count := return_count + 1;
  case RMW:
    command.write := false;
    undefine command.data;
    undefine command.written;
    undefine command.slot;
    allocated := false;
    for e: Entry do
      if !allocated & tracker[e].state = FREE then
        allocated := true;
        tracker[e].state := WAIT_READ;
        tracker[e].line := intake.line;
        tracker[e].slot := intake.slot;
        return_queue[return_count].rmw := true;
        return_queue[return_count].entry := e;
        undefine return_queue[return_count].expected;
      end;
    end;
    return_count := return_count + 1;
  else
    command.write := true;
    command.data := slot_data[intake.slot];
    for b: ByteIndex do
      command.written[b] := intake.kind = FULL_WRITE | slot_mask[intake.slot][b];
    end;
    command.slot := intake.slot;
  end;
  intake_valid := false;
  undefine intake;
end;

function can_issue_merged(): boolean;
begin
  return !command.valid & exists e: Entry do tracker[e].state = MERGED end;
end;

procedure issue_merged();
var
  issued: boolean;
begin
  issued := false;
  for e: Entry do
    if !issued & tracker[e].state = MERGED then
      issued := true;
      command.valid := true;
      command.write := true;
      command.from_entry := true;
      command.line := tracker[e].line;
      command.data := tracker[e].merged;
      for b: ByteIndex do
        command.written[b] := full_line_mode(tracker[e].line) | slot_mask[tracker[e].slot][b];
      end;
      command.entry := e;
      undefine command.slot;
      undefine command.age;
      tracker[e].state := ISSUING;
    end;
  end;
end;

-- Scheduler side. The response port has no ready, so the scheduler takes
-- every response in the cycle it comes.

procedure take_response(data: Bytes; expected: Bytes);
begin
  if reads_outstanding = 0 then
    error "response with no read outstanding";
  end;
  assert data = expected "read returned stale data";
  reads_outstanding := reads_outstanding - 1;
end;

function can_return(): boolean;
begin
  return read_data_count > 0;
end;

procedure return_read();
var
  head: ReturnSlot;
  data: Bytes;
begin
  data := read_data[0].data;
  for i: ReturnIndex do
    if i < read_data_count - 1 then
      read_data[i] := read_data[i + 1];
    end;
  end;
  read_data_count := read_data_count - 1;
  undefine read_data[read_data_count];

  -- Match the data with the oldest read the partition sent
  if return_count = 0 then
    if IGNORE_UNEXPECTED_READ_DATA then
      return;
    end;
    error "read data with no read outstanding";
  end;
  head := return_queue[0];
  for i: ReturnIndex do
    if i < return_count - 1 then
      return_queue[i] := return_queue[i + 1];
    end;
  end;
  return_count := return_count - 1;
  undefine return_queue[return_count];

  if head.rmw then
    if tracker[head.entry].state != WAIT_READ then
      error "read data for an entry that is not waiting for it";
    end;
    for b: ByteIndex do
      tracker[head.entry].merged[b] := slot_mask[tracker[head.entry].slot][b]
        ? slot_data[tracker[head.entry].slot][b] : data[b];
    end;
    tracker[head.entry].state := MERGED;
  else
    take_response(data, head.expected);
  end;
end;

-- DFI side

function can_accept(): boolean;
begin
  return command.valid & (command.write | read_data_count < RETURN_DEPTH);
end;

procedure accept_command();
begin
  if command.write then
    for b: ByteIndex do
      if command.written[b] then
        dram[command.line][b] := command.data[b];
      end;
    end;
    if command.from_entry then
      if tracker[command.entry].state != ISSUING then
        error "write accepted for an entry that is not issuing";
      end;
      free_slot(tracker[command.entry].slot);
      free_entry(command.entry);
    else
      assert command.age = 0 "write out of request order";
      age_requests();
      free_slot(command.slot);
    end;
  else
    assert command.age = 0 "read out of request order";
    age_requests();
    read_data[read_data_count].data := dram[command.line];
    read_data_count := read_data_count + 1;
  end;
  clear_command();
end;

-- Start

startstate "reset"
  reset_partition();
  for i: ReturnIndex do
    undefine read_data[i];
  end;
  read_data_count := 0;
  for l: Line do
    for b: ByteIndex do
      dram[l][b] := false;
      golden[l][b] := false;
    end;
  end;
end;

-- Scheduler requests. Every write flips the bytes it writes.

ruleset line: Line do
  rule "read request"
    !request_valid
  ==>
  begin
    request_valid := true;
    undefine request;
    request.kind := READ;
    request.line := line;
    request.expected := golden[line];
    request.age := waiting_requests;
    waiting_requests := waiting_requests + 1;
    reads_outstanding := reads_outstanding + 1;
  end;

  ruleset mask: 1..3 do
    ruleset partial: boolean do
      rule "write request"
        !request_valid & !(partial & (mask = 3 | full_line_mode(line)))
      ==>
      begin
        request_valid := true;
        undefine request;
        request.line := line;
        for b: ByteIndex do
          request.mask[b] := (b = 0 & mask != 2) | (b = 1 & mask != 1);
          request.data[b] := request.mask[b] & !golden[line][b];
          if request.mask[b] then
            golden[line][b] := request.data[b];
          end;
        end;
        if mask = 3 then
          request.kind := FULL_WRITE;
        elsif full_line_mode(line) | partial then
          request.kind := RMW;
        else
          request.kind := SECTOR_WRITE;
        end;
        request.age := waiting_requests;
        waiting_requests := waiting_requests + 1;
      end;
    end;
  end;
end;

-- Partition and DFI

rule "take request" can_take_request() ==> begin take_request(); end;
rule "issue head" can_issue_head() ==> begin issue_head(); end;
rule "issue merged line" can_issue_merged() ==> begin issue_merged(); end;
rule "return read data" can_return() ==> begin return_read(); end;
rule "accept command" can_accept() ==> begin accept_command(); end;

-- Core reset. An accepted write completes, and what it wrote is what a
-- later read must see.

rule "core reset"
  busy()
==>
begin
  reset_partition();
  if DFI_DROPS_READS_ON_RESET then
    for i: ReturnIndex do
      undefine read_data[i];
    end;
    read_data_count := 0;
  end;
  golden := dram;
end;

-- Drain without new requests or resets, taking actions in a fixed order. The
-- successor is reachable by single actions, so the rule adds no states.

rule "drain"
  busy()
==>
var
  steps: 0..40;
begin
  steps := 0;
  while busy() & steps < 40 do
    if can_return() then
      return_read();
    elsif can_accept() then
      accept_command();
    elsif can_issue_merged() then
      issue_merged();
    elsif can_issue_head() then
      issue_head();
    elsif can_take_request() then
      take_request();
    end;
    steps := steps + 1;
  end;
  assert !busy() "cannot drain: deadlock";
end;

-- Properties

invariant "memory follows request order when idle"
  !busy() -> (forall l: Line do dram[l] = golden[l] end);

invariant "slot owned once"
  forall s: Slot do
    slot_used[s] ->
      ((intake_valid & intake.kind != READ & intake.slot = s)
       | (exists e: Entry do tracker[e].state != FREE & tracker[e].slot = s end)
       | (command.valid & command.write & !command.from_entry & command.slot = s))
  end;

invariant "no slot shared"
  forall e: Entry do
    tracker[e].state != FREE ->
      (!(intake_valid & intake.kind != READ & intake.slot = tracker[e].slot)
       & (forall f: Entry do (f != e & tracker[f].state != FREE) -> tracker[f].slot != tracker[e].slot end))
  end;

invariant "one live entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & tracker[e].state != FREE & tracker[f].state != FREE) -> tracker[e].line != tracker[f].line
  end end;
