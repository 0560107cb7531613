-- Partition intake, tracker and read return, cycle by cycle

const
  LINES: 2;
  BYTES: 2;
  ENTRIES: 2;
  SLOTS: 3;
  QUEUE_DEPTH: 1;
  RETURN_DEPTH: 2;
  MAX_LATENCY: 3;
  DRAIN_CYCLES: 40;

  -- Design rules that a counterexample showed to be needed. Set one to false
  -- to replay its counterexample.
  BYPASS_PREVIOUS_ALLOCATION: true;
  HAZARD_ON_WRITES: true;
  MERGED_LINE_YIELDS_TO_DECODE: true;
  WRITE_BACK_MERGED_LINE: true;
  WRITE_BACK_KEEPS_MASK: true;

type
  Line: 0..LINES-1;
  ByteIndex: 0..BYTES-1;
  Entry: scalarset(ENTRIES);
  Slot: scalarset(SLOTS);
  Age: 0..QUEUE_DEPTH+1;
  Latency: 1..MAX_LATENCY;
  Countdown: 0..MAX_LATENCY;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  ReturnIndex: 0..RETURN_DEPTH-1;
  ReturnCount: 0..RETURN_DEPTH;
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

  EntryState: enum { FREE, WAIT_READ, MERGING, WAIT_ISSUE, ISSUING };

  TrackerEntry: record
    state: EntryState;
    listed: boolean;
    line: Line;
    slot: Slot;
    touched: Bytes;
    merged: Bytes;
  end;

  Command: record
    valid: boolean;
    write: boolean;
    from_entry: boolean;
    from_merge: boolean;
    line: Line;
    data: Bytes;
    written: Bytes;
    entry: Entry;
    slot: Slot;
    age: Age;
  end;

  ReturnSlot: record
    rmw: boolean;
    line: Line;
    entry: Entry;
    expected: Bytes;
  end;

  Stage: record
    valid: boolean;
    rmw: boolean;
    entry: Entry;
  end;

  MergedLine: record
    valid: boolean;
    waited: boolean;
    entry: Entry;
  end;

var
  latency: Latency;

  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;

  slot_used: array [Slot] of boolean;
  slot_data: array [Slot] of Bytes;
  slot_mask: array [Slot] of Bytes;

  tracker: array [Entry] of TrackerEntry;
  allocated_valid: boolean;
  allocated_line: Line;
  allocated_entry: Entry;

  command: Command;
  read_accepted: boolean;
  write_accepted: boolean;

  return_queue: array [ReturnIndex] of ReturnSlot;
  return_count: ReturnCount;
  in_flight: array [ReturnIndex] of Countdown;
  in_flight_count: ReturnCount;

  first_half: Stage;
  second_half: Stage;
  decode_stage: Stage;
  correct_stage: Stage;
  merged_line: MergedLine;

  dram: array [Line] of Bytes;
  golden: array [Line] of Bytes;
  waiting_requests: Age;

-- Helpers

function full_line_mode(line: Line): boolean;
begin
  return line = 0;
end;

procedure clear_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.rmw;
  undefine stage.entry;
end;

procedure clear_command();
begin
  command.valid := false;
  undefine command.write;
  undefine command.from_entry;
  undefine command.from_merge;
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
  assert tracker[entry].state = ISSUING "entry retired in the wrong state";
  assert tracker[entry].listed "entry retired before it was listed";
  tracker[entry].state := FREE;
  tracker[entry].listed := false;
  undefine tracker[entry].line;
  undefine tracker[entry].slot;
  undefine tracker[entry].touched;
  undefine tracker[entry].merged;
end;

function hazard(line: Line; kind: Kind): boolean;
begin
  if kind != READ & kind != RMW & !HAZARD_ON_WRITES then
    return false;
  end;
  if BYPASS_PREVIOUS_ALLOCATION & allocated_valid & allocated_line = line then
    return true;
  end;
  return exists e: Entry do tracker[e].listed & tracker[e].line = line end;
end;

function free_entry_exists(): boolean;
begin
  return exists e: Entry do tracker[e].state = FREE end;
end;

function free_slot_exists(): boolean;
begin
  return exists s: Slot do !slot_used[s] end;
end;

function empty(): boolean;
begin
  return queue_count = 0 & !command.valid & return_count = 0
         & (forall e: Entry do tracker[e].state = FREE end)
         & !first_half.valid & !second_half.valid & !decode_stage.valid
         & !correct_stage.valid & !merged_line.valid;
end;

procedure clear_merged_line();
begin
  merged_line.valid := false;
  undefine merged_line.waited;
  undefine merged_line.entry;
end;

procedure write_back(entry: Entry; data: Bytes);
begin
  assert WRITE_BACK_MERGED_LINE "merged line lost: its write cannot issue";
  slot_data[tracker[entry].slot] := data;
  if !WRITE_BACK_KEEPS_MASK then
    for b: ByteIndex do
      slot_mask[tracker[entry].slot][b] := true;
    end;
  end;
  tracker[entry].state := WAIT_ISSUE;
end;

procedure load_entry_write(entry: Entry; data: Bytes; from_merge: boolean);
begin
  command.valid := true;
  command.write := true;
  command.from_entry := true;
  command.from_merge := from_merge;
  command.line := tracker[entry].line;
  command.data := data;
  for b: ByteIndex do
    command.written[b] := full_line_mode(command.line) | slot_mask[tracker[entry].slot][b];
  end;
  command.entry := entry;
  undefine command.slot;
  undefine command.age;
  tracker[entry].state := ISSUING;
end;

procedure load_read(line: Line; age: Age);
begin
  command.valid := true;
  command.write := false;
  command.from_entry := false;
  command.from_merge := false;
  command.line := line;
  undefine command.data;
  undefine command.written;
  undefine command.entry;
  undefine command.slot;
  command.age := age;
end;

-- Count every request as one step older when the oldest reaches the DFI
procedure age_requests();
begin
  waiting_requests := waiting_requests - 1;
  for i: QueueIndex do
    if i < queue_count then
      queue[i].age := queue[i].age - 1;
    end;
  end;
end;

-- One clock cycle

procedure cycle(ready: boolean; arrival: boolean; request: Request);
var
  accept: boolean;
  accepted_write: boolean;
  load: boolean;
  loaded: boolean;
  generator_busy: boolean;
  read_port_busy: boolean;
  write_port_busy: boolean;
  arriving: boolean;
  head: Request;
  new_allocation: boolean;
  new_entry: Entry;
  moved: boolean;
  chosen: Slot;
  found: boolean;
  waiting: Entry;
  pending: ReturnSlot;
begin
  -- Accept the presented command unless it follows one of its direction
  accept := command.valid & ready
            & !(command.write & write_accepted) & !(!command.write & read_accepted);
  accepted_write := accept & command.write;
  load := !command.valid | accept;
  loaded := false;
  generator_busy := decode_stage.valid;
  read_port_busy := false;
  write_port_busy := false;
  new_allocation := false;

  -- Advance the reads in DRAM
  arriving := in_flight_count > 0 & in_flight[0] = 0;
  if arriving then
    for i: ReturnIndex do
      if i < in_flight_count - 1 then
        in_flight[i] := in_flight[i + 1];
      end;
    end;
    in_flight_count := in_flight_count - 1;
    undefine in_flight[in_flight_count];
  end;
  for i: ReturnIndex do
    if i < in_flight_count then
      in_flight[i] := in_flight[i] - 1;
    end;
  end;

  -- Perform the accepted command at the DRAM
  if accept then
    if command.write then
      for b: ByteIndex do
        if command.written[b] then
          dram[command.line][b] := command.data[b];
        end;
      end;
      if command.from_entry then
        if !full_line_mode(command.line) then
          assert command.written = tracker[command.entry].touched "sector RMW wrote an untouched sector";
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

      -- Check read data and merge the old line as the DRAM returns them
      pending := return_queue[in_flight_count + (arriving ? 1 : 0)];
      assert pending.line = command.line "read-return queue out of step with DFI";
      if pending.rmw then
        for b: ByteIndex do
          tracker[pending.entry].merged[b] := slot_mask[tracker[pending.entry].slot][b]
            ? slot_data[tracker[pending.entry].slot][b] : dram[command.line][b];
        end;
      else
        assert dram[command.line] = pending.expected "read returned stale data";
      end;
      in_flight[in_flight_count] := latency - 1;
      in_flight_count := in_flight_count + 1;
    end;
  end;

  -- Write back a merged line whose write was presented and not accepted
  if command.valid & command.write & command.from_merge & !accept then
    write_back(command.entry, command.data);
    write_port_busy := true;
    clear_command();
    load := true;
  end;

  -- Encode the merged line, waiting one cycle for a decode
  if merged_line.valid then
    assert tracker[merged_line.entry].state = MERGING "merged line for an entry not merging";
    if !MERGED_LINE_YIELDS_TO_DECODE then
      assert !generator_busy "check generator used twice in one cycle";
    end;
    if generator_busy & MERGED_LINE_YIELDS_TO_DECODE then
      assert !merged_line.waited "merged line waited twice for the check generator";
      merged_line.waited := true;
    elsif load then
      load_entry_write(merged_line.entry, tracker[merged_line.entry].merged, true);
      undefine tracker[merged_line.entry].merged;
      generator_busy := true;
      load := false;
      loaded := true;
      clear_merged_line();
    else
      assert !write_port_busy "write buffer write port used twice in one cycle";
      write_back(merged_line.entry, tracker[merged_line.entry].merged);
      undefine tracker[merged_line.entry].merged;
      write_port_busy := true;
      clear_merged_line();
    end;
  end;

  -- Reserve the read port for the arriving line's merge
  if arriving & return_count > 0 then
    read_port_busy := return_queue[0].rmw;
  end;

  -- Issue a written-back line from its slot
  found := false;
  for e: Entry do
    if !found & tracker[e].state = WAIT_ISSUE then
      found := true;
      waiting := e;
    end;
  end;
  if found & load & !generator_busy & !read_port_busy then
    load_entry_write(waiting, slot_data[tracker[waiting].slot], false);
    generator_busy := true;
    read_port_busy := true;
    load := false;
    loaded := true;
  end;

  -- Issue the head of the intake
  moved := false;
  if queue_count > 0 then
    head := queue[0];
    if load & !hazard(head.line, head.kind) then
      switch head.kind
      case READ:
        if return_count < RETURN_DEPTH then
          load_read(head.line, head.age);
          return_queue[return_count].rmw := false;
          return_queue[return_count].line := head.line;
          undefine return_queue[return_count].entry;
          return_queue[return_count].expected := head.expected;
          return_count := return_count + 1;
          moved := true;
        end;
      case RMW:
        if return_count < RETURN_DEPTH & free_entry_exists() then
          found := false;
          for e: Entry do
            if !found & tracker[e].state = FREE then
              found := true;
              new_entry := e;
            end;
          end;
          tracker[new_entry].state := WAIT_READ;
          tracker[new_entry].listed := false;
          tracker[new_entry].line := head.line;
          tracker[new_entry].slot := head.slot;
          tracker[new_entry].touched := slot_mask[head.slot];
          new_allocation := true;
          load_read(head.line, head.age);
          return_queue[return_count].rmw := true;
          return_queue[return_count].line := head.line;
          return_queue[return_count].entry := new_entry;
          undefine return_queue[return_count].expected;
          return_count := return_count + 1;
          moved := true;
        end;
      else
        if !generator_busy & !read_port_busy then
          command.valid := true;
          command.write := true;
          command.from_entry := false;
          command.from_merge := false;
          command.line := head.line;
          command.data := slot_data[head.slot];
          for b: ByteIndex do
            command.written[b] := head.kind = FULL_WRITE | slot_mask[head.slot][b];
          end;
          undefine command.entry;
          command.slot := head.slot;
          command.age := head.age;
          generator_busy := true;
          read_port_busy := true;
          moved := true;
        end;
      end;
    end;
    if moved then
      loaded := true;
      for i: QueueIndex do
        if i < queue_count - 1 then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;
  end;

  -- Empty the command register after an accept with nothing behind it
  if accept & !loaded then
    clear_command();
  end;

  -- Take a new request into the intake, with a slot for a write
  if arrival & queue_count < QUEUE_DEPTH
     & (request.kind = READ | (!write_port_busy & free_slot_exists())) then
    queue[queue_count] := request;
    queue[queue_count].age := waiting_requests;
    waiting_requests := waiting_requests + 1;
    if request.kind = READ then
      queue[queue_count].expected := golden[request.line];
    else
      found := false;
      for s: Slot do
        if !found & !slot_used[s] then
          found := true;
          chosen := s;
        end;
      end;
      slot_used[chosen] := true;
      slot_data[chosen] := request.data;
      slot_mask[chosen] := request.mask;
      queue[queue_count].slot := chosen;
      undefine queue[queue_count].data;
      undefine queue[queue_count].mask;
      for b: ByteIndex do
        if request.mask[b] then
          golden[request.line][b] := request.data[b];
        end;
      end;
    end;
    queue_count := queue_count + 1;
  end;

  -- Pass the merged line on from the correction stage
  if correct_stage.valid & correct_stage.rmw then
    assert !merged_line.valid "two merged lines want the encode register";
    merged_line.valid := true;
    merged_line.waited := false;
    merged_line.entry := correct_stage.entry;
  end;

  -- Shift the read pipeline
  correct_stage := decode_stage;
  decode_stage := second_half;
  second_half := first_half;
  clear_stage(first_half);
  if arriving then
    assert !second_half.valid "read data halves overlap";
    if return_count = 0 then
      error "read data with no read outstanding";
    end;
    first_half.valid := true;
    first_half.rmw := return_queue[0].rmw;
    if return_queue[0].rmw then
      first_half.entry := return_queue[0].entry;
      if tracker[first_half.entry].state != WAIT_READ then
        error "read data for an entry that is not waiting for it";
      end;
      tracker[first_half.entry].state := MERGING;
    else
      undefine first_half.entry;
    end;
    for i: ReturnIndex do
      if i < return_count - 1 then
        return_queue[i] := return_queue[i + 1];
      end;
    end;
    return_count := return_count - 1;
    undefine return_queue[return_count];
  end;

  -- List last cycle's allocation in the tracker table
  if allocated_valid then
    tracker[allocated_entry].listed := true;
  end;
  allocated_valid := new_allocation;
  if new_allocation then
    allocated_line := tracker[new_entry].line;
    allocated_entry := new_entry;
  else
    undefine allocated_line;
    undefine allocated_entry;
  end;

  read_accepted := accept & !accepted_write;
  write_accepted := accepted_write;
end;

-- Start

ruleset chosen_latency: Latency do
  startstate "reset"
    latency := chosen_latency;
    for i: QueueIndex do
      undefine queue[i];
    end;
    queue_count := 0;
    for s: Slot do
      slot_used[s] := false;
      undefine slot_data[s];
      undefine slot_mask[s];
    end;
    for e: Entry do
      tracker[e].state := FREE;
      tracker[e].listed := false;
      undefine tracker[e].line;
      undefine tracker[e].slot;
      undefine tracker[e].touched;
      undefine tracker[e].merged;
    end;
    allocated_valid := false;
    undefine allocated_line;
    undefine allocated_entry;
    clear_command();
    read_accepted := false;
    write_accepted := false;
    for i: ReturnIndex do
      undefine return_queue[i];
      undefine in_flight[i];
    end;
    return_count := 0;
    in_flight_count := 0;
    clear_stage(first_half);
    clear_stage(second_half);
    clear_stage(decode_stage);
    clear_stage(correct_stage);
    clear_merged_line();
    for l: Line do
      for b: ByteIndex do
        dram[l][b] := false;
        golden[l][b] := false;
      end;
    end;
    waiting_requests := 0;
  end;
end;

-- Cycles with every input the scheduler and the PHY can give

ruleset ready: boolean do
  rule "idle cycle"
    true
  ==>
  var
    request: Request;
  begin
    undefine request;
    cycle(ready, false, request);
  end;

  ruleset line: Line do
    rule "read request"
      true
    ==>
    var
      request: Request;
    begin
      undefine request;
      request.kind := READ;
      request.line := line;
      cycle(ready, true, request);
    end;

    -- Every write flips the bytes it writes, so a lost or reordered write shows in the data
    ruleset mask: 1..3 do
      ruleset partial: boolean do
        rule "write request"
          !(partial & (mask = 3 | full_line_mode(line)))
        ==>
        var
          request: Request;
        begin
          undefine request;
          request.line := line;
          for b: ByteIndex do
            request.mask[b] := (b = 0 & mask != 2) | (b = 1 & mask != 1);
            request.data[b] := request.mask[b] & !golden[line][b];
          end;
          if mask = 3 then
            request.kind := FULL_WRITE;
          elsif full_line_mode(line) | partial then
            request.kind := RMW;
          else
            request.kind := SECTOR_WRITE;
          end;
          cycle(ready, true, request);
        end;
      end;
    end;
  end;
end;

-- Drain with the PHY ready and no new requests. The successor is a state that
-- idle cycles reach anyway, so the rule adds no states.

rule "drain"
  !empty()
==>
var
  request: Request;
  cycles: 0..DRAIN_CYCLES;
begin
  undefine request;
  cycles := 0;
  while !empty() & cycles < DRAIN_CYCLES do
    cycle(true, false, request);
    cycles := cycles + 1;
  end;
  assert empty() "cannot drain: deadlock or a wait longer than DRAIN_CYCLES";
end;

-- Properties

invariant "memory follows request order when idle"
  empty() -> (forall l: Line do dram[l] = golden[l] end);

invariant "slot owned once"
  forall s: Slot do
    slot_used[s] ->
      ((exists i: QueueIndex do i < queue_count & queue[i].kind != READ & queue[i].slot = s end)
       | (exists e: Entry do tracker[e].state != FREE & tracker[e].slot = s end)
       | (command.valid & command.write & !command.from_entry & command.slot = s))
  end;

invariant "no slot shared"
  forall e: Entry do
    tracker[e].state != FREE ->
      (!(exists i: QueueIndex do i < queue_count & queue[i].kind != READ & queue[i].slot = tracker[e].slot end)
       & !(command.valid & command.write & !command.from_entry & command.slot = tracker[e].slot)
       & (forall f: Entry do (f != e & tracker[f].state != FREE) -> tracker[f].slot != tracker[e].slot end))
  end;

invariant "live entry holds a slot"
  forall e: Entry do tracker[e].state != FREE -> slot_used[tracker[e].slot] end;

invariant "one live entry per line"
  forall e: Entry do forall f: Entry do
    (e != f & tracker[e].state != FREE & tracker[f].state != FREE) -> tracker[e].line != tracker[f].line
  end end;

invariant "read-return queue matches reads in flight"
  return_count = in_flight_count + (command.valid & !command.write ? 1 : 0);

