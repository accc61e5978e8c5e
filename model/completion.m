-- Completion loop and ID lists, cycle level

const
  FORWARD_DEPTH: 2;
  CHECK_READ_USE: true;
  FORWARD_CLEAR: true;
  SIDE_FORWARD: true;
  SIDE_RETRY: true;
  WAIT_FOR_HOST: true;

  PARENT_IDS: 2;
  CHILD_IDS: 4;
  COMMANDS: 3;
  WRITERS: 1;
  CHILD_FETCH: 2;
  WAIT_BOUND: 2;
  BURST_WAIT: 7;
  HOST_QUEUE: 1;
  HOST_PATH: HOST_QUEUE + 2;
  DATA_EVENTS: 0;
  EVENTS: 8 * COMMANDS;

type
  ParentId: 0..PARENT_IDS-1;
  ChildId: 0..CHILD_IDS-1;
  CommandIndex: 0..COMMANDS-1;
  Slot: 0..1;
  EventIndex: 0..EVENTS;
  HostEnd: 0..WRITERS;
  HostLeft: 0..HOST_PATH;

  Entry: record
    count: 0..7;
    asked: array [Slot] of boolean;
    xfer_rdy_sent: boolean;
    burst_done: boolean;
  end;

  EventKind: enum {ASK, STATUS, BURST, DATA};
  HostKind: enum {HOST_DATA, HOST_XFER_RDY, HOST_RESPONSE};

  Host: record
    valid: boolean;
    kind: HostKind;
    command: CommandIndex;
  end;

  -- command is a checking tag that no descriptor carries
  Stage: record
    valid: boolean;
    kind: EventKind;
    command: CommandIndex;
    child: ChildId;
    parent: ParentId;
    slot: Slot;
    live: boolean;
    entry: Entry;
    collided: boolean;
  end;

  Side: record
    valid: boolean;
    command: CommandIndex;
    child: ChildId;
    parent: ParentId;
    live: boolean;
    entry: Entry;
    collided: boolean;
  end;

  Merge: record
    valid: boolean;
    parent: ParentId;
    entry: Entry;
  end;

  ChildList: record
    item: array [0..CHILD_IDS-1] of ChildId;
    head: 0..CHILD_IDS-1;
    tail: 0..CHILD_IDS-1;
    count: 0..CHILD_IDS;
  end;

  ParentList: record
    item: array [0..PARENT_IDS-1] of ParentId;
    head: 0..PARENT_IDS-1;
    tail: 0..PARENT_IDS-1;
    count: 0..PARENT_IDS;
  end;

  ReleasePhase: enum {RELEASE_IDLE, RELEASE_WAIT, RELEASE_FIRST, RELEASE_SECOND, RELEASE_PARENT};
  CommandPhase: enum {COMMAND_NEW, COMMAND_OPEN, COMMAND_DONE, COMMAND_RELEASING, COMMAND_RELEASED};
  ChildPhase: enum {CHILD_SENT, CHILD_ASKED, CHILD_ENDED, CHILD_REPEATED};

var
  -- return path, one register for each of cycles 1 to 4
  at_live: Stage;
  at_check: Stage;
  at_access: Stage;
  at_merge: Stage;
  last_clear: record
    valid: boolean;
    child: ChildId;
  end;
  side_access: Side;
  side_merge: Side;
  merged: array [1..2] of Merge;

  -- burst end from write steering, and one that would have completed its parent
  burst_end: record
    valid: boolean;
    command: CommandIndex;
    child: ChildId;
    parent: ParentId;
    wait: 0..BURST_WAIT;
  end;
  side_retry: record
    valid: boolean;
    command: CommandIndex;
    child: ChildId;
  end;

  -- host output: output stage, link queue, port register and taken flag
  host_out: Host;
  release_out: record
    valid: boolean;
    parent: ParentId;
  end;
  host_queue: record
    count: 0..HOST_QUEUE;
    item: array [0..HOST_QUEUE-1] of Host;
  end;
  host_port: Host;
  host_taken: boolean;

  -- tables and live maps
  completion: array [ParentId] of Entry;
  child_table: array [ChildId] of record
    parent: ParentId;
    slot: Slot;
  end;
  parent_table: array [ParentId] of array [Slot] of ChildId;
  child_live: array [ChildId] of boolean;
  parent_live: array [ParentId] of boolean;

  -- release step
  release_queue: record
    count: 0..PARENT_IDS;
    item: array [0..PARENT_IDS-1] of ParentId;
    host_left: array [0..PARENT_IDS-1] of HostLeft;
  end;
  release: record
    phase: ReleasePhase;
    parent: ParentId;
    host_left: HostLeft;
    wait: 0..WAIT_BOUND;
    child: array [Slot] of ChildId;
  end;

  -- ID lists and prefetch queues
  child_list: ChildList;
  parent_list: ParentList;
  child_pop: record
    valid: boolean;
    id: ChildId;
  end;
  parent_pop: record
    valid: boolean;
    id: ParentId;
  end;
  child_fetch: record
    count: 0..CHILD_FETCH;
    item: array [0..CHILD_FETCH-1] of ChildId;
  end;
  parent_fetch: record
    valid: boolean;
    id: ParentId;
  end;

  -- splitter
  cooldown: 0..3;
  accepted: 0..COMMANDS;

  -- commands and their targets
  command: array [CommandIndex] of record
    phase: CommandPhase;
    parent: ParentId;
    child: array [Slot] of ChildId;
    state: array [Slot] of ChildPhase;
    ask_merged: array [Slot] of boolean;
    status_merged: array [Slot] of boolean;
    host_xfer_rdy: boolean;
    xfer_rdy_taken: boolean;
    response_taken: boolean;
    burst_sent: boolean;
    burst_merged: boolean;
    returned: array [Slot] of boolean;
  end;
  repeats_left: 0..1;
  data_left: 0..DATA_EVENTS;

-- entries

function Fresh(entry: Entry): boolean;
begin
  return entry.count = 0 & !entry.asked[0] & !entry.asked[1] & !entry.xfer_rdy_sent & !entry.burst_done;
end;

procedure Zero(var entry: Entry);
begin
  entry.count := 0;
  for s: Slot do entry.asked[s] := false; endfor;
  entry.xfer_rdy_sent := false;
  entry.burst_done := false;
end;

-- environment events

-- Read the completion table, with an undefined read where the same address is written
procedure ReadCompletion(var read_entry: Entry; var collided: boolean; read_parent: ParentId; write: boolean;
                         write_parent: ParentId; written: Entry; noise: 0..2);
begin
  if write & write_parent = read_parent then
    collided := true;
    switch noise
    case 0: read_entry := completion[read_parent];
    case 1: read_entry := written;
    else Zero(read_entry);
    endswitch;
  else
    collided := false;
    read_entry := completion[read_parent];
  endif;
end;

function EventCommand(event: EventIndex): CommandIndex;
begin
  return (event - 1) / 8;
end;

function EventCode(event: EventIndex): 0..7;
begin
  return (event - 1) % 8;
end;

function EventAllowed(event: EventIndex): boolean;
var i: CommandIndex;
    code: 0..7;
begin
  if event = 0 then return true; endif;
  i := EventCommand(event);
  code := EventCode(event);
  if command[i].phase = COMMAND_NEW | command[i].phase = COMMAND_RELEASED then return false; endif;
  switch code
  case 0, 1:
    return i < WRITERS & command[i].state[code] = CHILD_SENT;
  case 2, 3:
    return command[i].state[code - 2] = CHILD_SENT | command[i].state[code - 2] = CHILD_ASKED;
  case 4, 5:
    -- A repeated status can only be told apart while its child ID has not been handed out again.
    return command[i].state[code - 4] = CHILD_ENDED & repeats_left > 0
      & (command[i].phase = COMMAND_OPEN | command[i].phase = COMMAND_DONE);
  case 6:
    -- read data from slot 0 of the first command that does not write
    return i = WRITERS & command[i].state[0] = CHILD_SENT & data_left > 0;
  case 7:
    return false;
  endswitch;
end;

-- The host sends its last data frame once it has taken the transfer-ready on ho_.
function HostEndAllowed(host_end: HostEnd): boolean;
begin
  if host_end = 0 then return true; endif;
  return !burst_end.valid & command[host_end - 1].phase = COMMAND_OPEN
    & command[host_end - 1].xfer_rdy_taken & !command[host_end - 1].burst_sent;
end;

-- return path stalls and side slot

function Hold(): boolean;
begin
  return host_out.valid & host_queue.count = HOST_QUEUE;
end;

function BurstInsert(): boolean;
begin
  return burst_end.valid & burst_end.wait = BURST_WAIT;
end;

function InsertValid(): boolean;
begin
  return side_retry.valid | BurstInsert();
end;

function SideTake(): boolean;
begin
  return burst_end.valid & !BurstInsert() & !Hold() & (!at_check.valid | at_check.kind = DATA)
    & !side_retry.valid;
end;

function HostAhead(): HostLeft;
begin
  return (host_out.valid ? 1 : 0) + host_queue.count + (host_port.valid ? 1 : 0);
end;

-- return path checks

function PassesCheck(): boolean;
begin
  if !at_check.valid then return false; endif;
  if at_check.kind = BURST then return true; endif;
  if FORWARD_CLEAR & last_clear.valid then
    if last_clear.child = at_check.child then return false; endif;
  endif;
  return at_check.live;
end;

function Collides(): boolean;
var write_parent: ParentId;
begin
  if Hold() then return false; endif;
  if side_merge.valid & side_merge.live then
    write_parent := side_merge.parent;
  elsif at_merge.valid & at_merge.live & at_merge.kind != DATA then
    write_parent := at_merge.parent;
  else
    return false;
  endif;
  if SideTake() then return burst_end.parent = write_parent; endif;
  if !PassesCheck() | at_check.kind = DATA then return false; endif;
  return at_check.parent = write_parent;
end;

function ChildHolders(id: ChildId): 0..8;
var n: 0..8;
begin
  n := 0;
  for k: 0..CHILD_IDS-1 do
    if k < child_list.count then
      if child_list.item[(child_list.head + k) % CHILD_IDS] = id then n := n + 1; endif;
    endif;
  endfor;
  if child_pop.valid then
    if child_pop.id = id then n := n + 1; endif;
  endif;
  for k: 0..CHILD_FETCH-1 do
    if k < child_fetch.count then
      if child_fetch.item[k] = id then n := n + 1; endif;
    endif;
  endfor;
  for i: CommandIndex do
    if command[i].phase != COMMAND_NEW & command[i].phase != COMMAND_RELEASED then
      for s: Slot do
        if !command[i].returned[s] & command[i].child[s] = id then n := n + 1; endif;
      endfor;
    endif;
  endfor;
  return n;
end;

function ParentHolders(id: ParentId): 0..6;
var n: 0..6;
begin
  n := 0;
  for k: 0..PARENT_IDS-1 do
    if k < parent_list.count then
      if parent_list.item[(parent_list.head + k) % PARENT_IDS] = id then n := n + 1; endif;
    endif;
  endfor;
  if parent_pop.valid then
    if parent_pop.id = id then n := n + 1; endif;
  endif;
  if parent_fetch.valid then
    if parent_fetch.id = id then n := n + 1; endif;
  endif;
  for i: CommandIndex do
    if command[i].phase != COMMAND_NEW & command[i].phase != COMMAND_RELEASED then
      if command[i].parent = id then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

-- Idle cycles are taken only while something is in flight, so a state with no rule left
-- that is not the end of the run is a deadlock.
function Busy(): boolean;
begin
  return at_live.valid | at_check.valid | at_access.valid | at_merge.valid
    | release.phase != RELEASE_IDLE | release_queue.count > 0
    | burst_end.valid | side_retry.valid | side_access.valid | side_merge.valid
    | host_out.valid | release_out.valid | host_queue.count > 0 | host_port.valid | host_taken
    | child_pop.valid | parent_pop.valid | cooldown > 0
    | (child_list.count > 0 & child_fetch.count < CHILD_FETCH)
    | (parent_list.count > 0 & !parent_fetch.valid);
end;

-- startstate: lists filled after reset, everything else idle

startstate
  undefine at_live;
  at_live.valid := false;
  undefine at_check;
  at_check.valid := false;
  undefine at_access;
  at_access.valid := false;
  undefine at_merge;
  at_merge.valid := false;
  undefine last_clear;
  last_clear.valid := false;
  for n: 1..2 do
    undefine merged[n];
    merged[n].valid := false;
  endfor;
  undefine burst_end;
  burst_end.valid := false;
  undefine side_retry;
  side_retry.valid := false;
  undefine side_access;
  side_access.valid := false;
  undefine side_merge;
  side_merge.valid := false;
  undefine host_out;
  host_out.valid := false;
  undefine release_out;
  release_out.valid := false;
  undefine host_queue;
  host_queue.count := 0;
  undefine host_port;
  host_port.valid := false;
  host_taken := false;

  for p: ParentId do
    Zero(completion[p]);
    parent_live[p] := false;
    undefine parent_table[p];
  endfor;
  for c: ChildId do
    child_live[c] := false;
    undefine child_table[c];
  endfor;

  undefine release_queue;
  release_queue.count := 0;
  undefine release;
  release.phase := RELEASE_IDLE;

  for c: ChildId do child_list.item[c] := c; endfor;
  child_list.head := 0;
  child_list.tail := 0;
  child_list.count := CHILD_IDS;
  for p: ParentId do parent_list.item[p] := p; endfor;
  parent_list.head := 0;
  parent_list.tail := 0;
  parent_list.count := PARENT_IDS;
  undefine child_pop;
  child_pop.valid := false;
  undefine parent_pop;
  parent_pop.valid := false;
  undefine child_fetch;
  child_fetch.count := 0;
  undefine parent_fetch;
  parent_fetch.valid := false;

  cooldown := 0;
  accepted := 0;
  for i: CommandIndex do
    undefine command[i];
    command[i].phase := COMMAND_NEW;
  endfor;
  repeats_left := 1;
  data_left := DATA_EVENTS;
endstartstate;

-- one rising edge of clk

ruleset event: EventIndex; host_end: HostEnd; steer: boolean; take: boolean; ready: boolean; noise: 0..2 do
rule "clock"
  (steer -> release.phase = RELEASE_WAIT & release.wait < WAIT_BOUND & (!WAIT_FOR_HOST | release.host_left = 0))
  & (take -> cooldown = 0 & accepted < COMMANDS & parent_fetch.valid & child_fetch.count = CHILD_FETCH)
  & (!ready -> host_port.valid)
  & HostEndAllowed(host_end)
  & (noise > 0 -> Collides())
  & EventAllowed(event)
  & (event > 0 -> !Hold() & !InsertValid())
  & (event = 0 & host_end = 0 & !take -> Busy())
==>
var
  hold: boolean;
  side_take: boolean;
  inserting: boolean;
  ahead: HostLeft;
  base: Entry;
  entry: Entry;
  write: boolean;
  write_parent: ParentId;
  complete: boolean;
  retry_now: boolean;
  host_new: Host;
  i: CommandIndex;
  s: Slot;
  m: Stage;
  m_side: boolean;
  next_merge: Stage;
  next_access: Stage;
  next_side_merge: Side;
  next_side_access: Side;
  next_check: Stage;
  next_live: Stage;
  next_clear_valid: boolean;
  next_clear_child: ChildId;
  read_parent: ParentId;
  clear_child: boolean;
  clear_child_id: ChildId;
  release_clear: boolean;
  release_clear_id: ChildId;
  child_push: boolean;
  child_push_id: ChildId;
  parent_push: boolean;
  parent_push_id: ParentId;
  child_pop_now: boolean;
  parent_pop_now: boolean;
  popped_child: ChildId;
  popped_parent: ParentId;
  port_free: boolean;
  out_take: boolean;
  queue_pop: boolean;
  load_direct: boolean;
  code: 0..7;
begin
  hold := Hold();
  side_take := SideTake();
  inserting := InsertValid() & !hold;
  ahead := HostAhead();
  undefine base;
  undefine entry;
  undefine write_parent;
  write := false;
  complete := false;
  retry_now := false;
  undefine host_new;
  host_new.valid := false;
  clear_child := false;
  undefine clear_child_id;
  release_clear := false;
  undefine release_clear_id;
  child_push := false;
  undefine child_push_id;
  parent_push := false;
  undefine parent_push_id;

  -- merge: pick the event that takes the loop this cycle
  undefine m;
  m.valid := false;
  m_side := false;
  if !hold then
    if side_merge.valid then
      assert !(at_merge.valid & at_merge.kind != DATA) "two events merged in one cycle";
      m.valid := true;
      m.kind := BURST;
      m.command := side_merge.command;
      m.child := side_merge.child;
      m.parent := side_merge.parent;
      m.live := side_merge.live;
      m.entry := side_merge.entry;
      m.collided := side_merge.collided;
      m_side := true;
    elsif at_merge.valid & at_merge.kind != DATA then
      m := at_merge;
    endif;
  endif;

  -- merge: send read data to the host
  if !hold & at_merge.valid & at_merge.kind = DATA & at_merge.live then
    host_new.valid := true;
    host_new.kind := HOST_DATA;
    host_new.command := at_merge.command;
  endif;

  -- merge: check the owner of a burst end
  if m.valid then
    i := m.command;
    write_parent := m.parent;
    if m.kind = BURST then
      assert m.live "burst end dropped, its parent is not live";
      assert command[i].phase = COMMAND_OPEN & command[i].parent = m.parent
        "burst end merged into another owner's parent";
    endif;
  endif;

  -- merge: take the newest forwarded entry, else the registered read
  if m.valid & m.live then
    if (SIDE_FORWARD | !m_side) & merged[1].valid & merged[1].parent = m.parent then
      base := merged[1].entry;
    elsif (SIDE_FORWARD | !m_side) & FORWARD_DEPTH = 2 & merged[2].valid & merged[2].parent = m.parent then
      base := merged[2].entry;
    else
      assert !CHECK_READ_USE | !m.collided "merge used a read that met a write";
      base := m.entry;
    endif;
    entry := base;

    -- load the count on the first event of a parent
    if Fresh(entry) then
      assert m.kind != BURST "burst end on a fresh entry";
      entry.count := 2;
    endif;

    switch m.kind
    case ASK:
      entry.asked[m.slot] := true;
      command[i].ask_merged[m.slot] := true;

    case STATUS:
      entry.asked[m.slot] := true;
      command[i].ask_merged[m.slot] := true;
      assert !command[i].status_merged[m.slot] "status merged twice";
      command[i].status_merged[m.slot] := true;
      assert entry.count > 0 "outstanding count underflow";
      entry.count := entry.count - 1;
      if entry.count = 0 & !(entry.xfer_rdy_sent & !entry.burst_done) then
        complete := true;
      endif;

    case BURST:
      assert entry.xfer_rdy_sent "burst end before the host transfer-ready";

      -- A side-slot burst end cannot form the response, so it writes the entry back unchanged and is inserted again.
      if m_side & SIDE_RETRY & entry.count = 0 then
        retry_now := true;
      else
        command[i].burst_merged := true;
        if entry.count = 0 & !m_side then
          complete := true;
        else
          entry.burst_done := true;
        endif;
      endif;
    endswitch;

    -- send the host transfer-ready once every child has asked or ended
    if !complete & !entry.xfer_rdy_sent & entry.count > 0 & entry.asked[0] & entry.asked[1] then
      entry.xfer_rdy_sent := true;
      assert !command[i].host_xfer_rdy "second host transfer-ready";
      assert command[i].ask_merged[0] & command[i].ask_merged[1] "host transfer-ready before every child asked";
      command[i].host_xfer_rdy := true;
      host_new.valid := true;
      host_new.kind := HOST_XFER_RDY;
      host_new.command := i;
    endif;

    -- form the response and clear the parent
    if complete then
      assert command[i].phase = COMMAND_OPEN "parent completed twice";
      assert command[i].status_merged[0] & command[i].status_merged[1] "response before the last status";
      assert !command[i].host_xfer_rdy | command[i].burst_merged "response before the host's last data frame";
      command[i].phase := COMMAND_DONE;
      Zero(entry);
      host_new.valid := true;
      host_new.kind := HOST_RESPONSE;
      host_new.command := i;
    endif;
    write := true;
  endif;

  -- access: move the read on and look up the parent, forwarding a clear from the merge
  if hold then
    next_merge := at_merge;
    next_side_merge := side_merge;
  else
    next_merge := at_access;
    if at_access.valid then
      next_merge.live := parent_live[at_access.parent]
        & !(FORWARD_CLEAR & complete & write_parent = at_access.parent);
    endif;
    next_side_merge := side_access;
    if side_access.valid then
      next_side_merge.live := parent_live[side_access.parent]
        & !(FORWARD_CLEAR & complete & write_parent = side_access.parent);
    endif;
  endif;

  -- check: live check and clear, or a burst end in the side slot, then read the completion table
  undefine next_access;
  next_access.valid := false;
  next_clear_valid := false;
  undefine next_clear_child;
  undefine read_parent;
  undefine next_side_access;
  next_side_access.valid := false;
  if hold then
    next_access := at_access;
    next_side_access := side_access;
  elsif at_check.valid then
    if PassesCheck() then
      next_access := at_check;
      undefine next_access.live;
      if at_check.kind != DATA then read_parent := at_check.parent; endif;
      if at_check.kind = STATUS then
        clear_child := true;
        clear_child_id := at_check.child;
        next_clear_valid := true;
        next_clear_child := at_check.child;
      endif;
    endif;
  endif;
  if side_take then
    next_side_access.valid := true;
    next_side_access.command := burst_end.command;
    next_side_access.child := burst_end.child;
    next_side_access.parent := burst_end.parent;
    read_parent := burst_end.parent;
  endif;

  -- The macro returns no defined data when one address is read and written on one edge.
  if !hold & next_access.valid & next_access.kind != DATA then
    ReadCompletion(next_access.entry, next_access.collided, read_parent, write, write_parent, entry, noise);
  endif;
  if side_take then
    ReadCompletion(next_side_access.entry, next_side_access.collided, read_parent, write, write_parent, entry, noise);
  endif;

  -- live: read the live bit and the child entry
  next_check := at_live;
  if hold then
    next_check := at_check;
  elsif at_live.valid then
    if at_live.kind != BURST then
      next_check.live := child_live[at_live.child];
      if child_live[at_live.child] then
        next_check.parent := child_table[at_live.child].parent;
        next_check.slot := child_table[at_live.child].slot;
      endif;
    else
      next_check.parent := child_table[at_live.child].parent;
    endif;
  endif;

  -- port: take an inserted burst end, else this cycle's event from the targets
  undefine next_live;
  next_live.valid := false;
  if hold then
    next_live := at_live;
  elsif side_retry.valid then
    next_live.valid := true;
    next_live.kind := BURST;
    next_live.command := side_retry.command;
    next_live.child := side_retry.child;
  elsif inserting then
    next_live.valid := true;
    next_live.kind := BURST;
    next_live.command := burst_end.command;
    next_live.child := burst_end.child;
  elsif event > 0 then
    i := EventCommand(event);
    code := EventCode(event);
    next_live.valid := true;
    next_live.command := i;
    switch code
    case 0, 1:
      next_live.kind := ASK;
      next_live.child := command[i].child[code];
      command[i].state[code] := CHILD_ASKED;
    case 2, 3:
      next_live.kind := STATUS;
      next_live.child := command[i].child[code - 2];
      command[i].state[code - 2] := CHILD_ENDED;
    case 4, 5:
      next_live.kind := STATUS;
      next_live.child := command[i].child[code - 4];
      command[i].state[code - 4] := CHILD_REPEATED;
      repeats_left := 0;
    else
      next_live.kind := DATA;
      next_live.child := command[i].child[code - 6];
      data_left := data_left - 1;
    endswitch;
  endif;

  -- burst end: count the wait while no retry waits, leave by the side slot or by insertion
  if side_take | (inserting & !side_retry.valid) then
    undefine burst_end;
    burst_end.valid := false;
  elsif burst_end.valid & burst_end.wait < BURST_WAIT & !side_retry.valid then
    burst_end.wait := burst_end.wait + 1;
  endif;
  if host_end > 0 then
    i := host_end - 1;
    command[i].burst_sent := true;
    burst_end.valid := true;
    burst_end.command := i;
    burst_end.child := command[i].child[0];
    burst_end.parent := command[i].parent;
    burst_end.wait := 0;
  endif;
  if retry_now then
    side_retry.valid := true;
    side_retry.command := m.command;
    side_retry.child := m.child;
  elsif !hold then
    undefine side_retry;
    side_retry.valid := false;
  endif;

  -- release step: wait for the host descriptors ahead and a free cycle of the parent table's port
  switch release.phase
  case RELEASE_IDLE:
    if release_queue.count > 0 then
      release.phase := RELEASE_WAIT;
      release.parent := release_queue.item[0];
      release.host_left := release_queue.host_left[0];
      release.wait := 0;
      if release_queue.count > 1 then
        release_queue.item[0] := release_queue.item[1];
        release_queue.host_left[0] := release_queue.host_left[1];
      endif;
      release_queue.count := release_queue.count - 1;
      undefine release_queue.item[release_queue.count];
      undefine release_queue.host_left[release_queue.count];
    endif;
  case RELEASE_WAIT:
    if WAIT_FOR_HOST & release.host_left > 0 then
    elsif steer then
      release.wait := release.wait + 1;
    else
      release.child[0] := parent_table[release.parent][0];
      release.child[1] := parent_table[release.parent][1];
      undefine release.wait;
      undefine release.host_left;
      release.phase := RELEASE_FIRST;
      for n: CommandIndex do
        if command[n].phase = COMMAND_DONE then
          if command[n].parent = release.parent then
            assert command[n].response_taken "IDs returned before the response was taken on ho_";
            command[n].phase := COMMAND_RELEASING;
          endif;
        endif;
      endfor;
    endif;
  case RELEASE_FIRST, RELEASE_SECOND:
    if release.phase = RELEASE_FIRST then s := 0; else s := 1; endif;
    child_push := true;
    child_push_id := release.child[s];
    release_clear := true;
    release_clear_id := release.child[s];
    for n: CommandIndex do
      if command[n].phase = COMMAND_RELEASING then
        if command[n].parent = release.parent then command[n].returned[s] := true; endif;
      endif;
    endfor;
    if s = 0 then release.phase := RELEASE_SECOND; else release.phase := RELEASE_PARENT; endif;
  case RELEASE_PARENT:
    parent_push := true;
    parent_push_id := release.parent;
    for n: CommandIndex do
      if command[n].phase = COMMAND_RELEASING then
        if command[n].parent = release.parent then command[n].phase := COMMAND_RELEASED; endif;
      endif;
    endfor;
    undefine parent_table[release.parent];
    undefine release;
    release.phase := RELEASE_IDLE;
  endswitch;

  -- release queue: count down the host descriptors taken, then queue a completed parent
  if host_taken then
    for k: 0..PARENT_IDS-1 do
      if k < release_queue.count then
        if release_queue.host_left[k] > 0 then
          release_queue.host_left[k] := release_queue.host_left[k] - 1;
        endif;
      endif;
    endfor;
    if release.phase = RELEASE_WAIT then
      if release.host_left > 0 then release.host_left := release.host_left - 1; endif;
    endif;
  endif;
  if release_out.valid then
    assert release_queue.count < PARENT_IDS "release queue overflow";
    release_queue.item[release_queue.count] := release_out.parent;
    release_queue.host_left[release_queue.count] := ahead;
    release_queue.count := release_queue.count + 1;
  endif;
  undefine release_out;
  release_out.valid := complete;
  if complete then release_out.parent := write_parent; endif;

  -- host output: port register, link queue and output stage
  port_free := !host_port.valid | ready;
  if host_port.valid & ready then
    i := host_port.command;
    switch host_port.kind
    case HOST_XFER_RDY: command[i].xfer_rdy_taken := true;
    case HOST_RESPONSE: command[i].response_taken := true;
    else
    endswitch;
  endif;
  host_taken := host_port.valid & ready;
  out_take := host_out.valid & host_queue.count < HOST_QUEUE;
  queue_pop := host_queue.count > 0 & port_free;
  load_direct := out_take & host_queue.count = 0 & port_free;
  if port_free then
    if queue_pop then
      host_port := host_queue.item[0];
    elsif load_direct then
      host_port := host_out;
    else
      undefine host_port;
      host_port.valid := false;
    endif;
  endif;
  if queue_pop then
    for k: 0..HOST_QUEUE-1 do
      if k + 1 < HOST_QUEUE then host_queue.item[k] := host_queue.item[k + 1]; endif;
    endfor;
    host_queue.count := host_queue.count - 1;
    undefine host_queue.item[host_queue.count];
  endif;
  if out_take & !load_direct then
    host_queue.item[host_queue.count] := host_out;
    host_queue.count := host_queue.count + 1;
  endif;
  if !hold then
    host_out := host_new;
  endif;

  -- lists: pop the head into the prefetch queue while it has room
  child_pop_now := child_list.count > 0 & child_fetch.count + (child_pop.valid ? 1 : 0) < CHILD_FETCH;
  parent_pop_now := parent_list.count > 0 & !parent_fetch.valid & !parent_pop.valid;
  undefine popped_child;
  undefine popped_parent;
  if child_pop_now then
    assert !(child_push & child_list.head = child_list.tail) "child list read and written at one address";
    popped_child := child_list.item[child_list.head];
    undefine child_list.item[child_list.head];
    child_list.head := (child_list.head + 1) % CHILD_IDS;
    child_list.count := child_list.count - 1;
  endif;
  if parent_pop_now then
    assert !(parent_push & parent_list.head = parent_list.tail) "parent list read and written at one address";
    popped_parent := parent_list.item[parent_list.head];
    undefine parent_list.item[parent_list.head];
    parent_list.head := (parent_list.head + 1) % PARENT_IDS;
    parent_list.count := parent_list.count - 1;
  endif;
  if child_push then
    assert child_list.count < CHILD_IDS "child list overflow";
    child_list.item[child_list.tail] := child_push_id;
    child_list.tail := (child_list.tail + 1) % CHILD_IDS;
    child_list.count := child_list.count + 1;
  endif;
  if parent_push then
    assert parent_list.count < PARENT_IDS "parent list overflow";
    parent_list.item[parent_list.tail] := parent_push_id;
    parent_list.tail := (parent_list.tail + 1) % PARENT_IDS;
    parent_list.count := parent_list.count + 1;
  endif;

  -- splitter: take IDs from the prefetch queues
  if cooldown > 0 then cooldown := cooldown - 1; endif;
  if take then
    i := accepted;
    accepted := accepted + 1;
    cooldown := 3;
    command[i].phase := COMMAND_OPEN;
    command[i].parent := parent_fetch.id;
    assert Fresh(completion[parent_fetch.id]) "parent handed out with a stale completion entry";
    assert !parent_live[parent_fetch.id] "live parent handed out";
    parent_live[parent_fetch.id] := true;
    for n: Slot do
      command[i].child[n] := child_fetch.item[n];
      command[i].state[n] := CHILD_SENT;
      command[i].ask_merged[n] := false;
      command[i].status_merged[n] := false;
      command[i].returned[n] := false;
      assert !child_live[child_fetch.item[n]] "live child handed out";
      child_live[child_fetch.item[n]] := true;
      child_table[child_fetch.item[n]].parent := parent_fetch.id;
      child_table[child_fetch.item[n]].slot := n;
      parent_table[parent_fetch.id][n] := child_fetch.item[n];
    endfor;
    command[i].host_xfer_rdy := false;
    command[i].xfer_rdy_taken := false;
    command[i].response_taken := false;
    command[i].burst_sent := false;
    command[i].burst_merged := false;
    undefine parent_fetch;
    parent_fetch.valid := false;
    undefine child_fetch;
    child_fetch.count := 0;
  endif;

  -- prefetch: land last cycle's reads
  if child_pop.valid then
    child_fetch.item[child_fetch.count] := child_pop.id;
    child_fetch.count := child_fetch.count + 1;
  endif;
  if parent_pop.valid then
    parent_fetch.valid := true;
    parent_fetch.id := parent_pop.id;
  endif;
  undefine child_pop;
  child_pop.valid := child_pop_now;
  if child_pop_now then child_pop.id := popped_child; endif;
  undefine parent_pop;
  parent_pop.valid := parent_pop_now;
  if parent_pop_now then parent_pop.id := popped_parent; endif;

  -- edge: write the tables and live maps, then move every stage on
  if write then
    completion[write_parent] := entry;
  endif;
  if complete then
    parent_live[write_parent] := false;
  endif;
  if clear_child then
    child_live[clear_child_id] := false;
  endif;
  if release_clear then
    child_live[release_clear_id] := false;
  endif;

  if !hold then
    merged[2] := merged[1];
    undefine merged[1];
    merged[1].valid := write;
    if write then
      merged[1].parent := write_parent;
      merged[1].entry := entry;
    endif;

    undefine last_clear;
    last_clear.valid := next_clear_valid;
    if next_clear_valid then last_clear.child := next_clear_child; endif;
  endif;

  at_merge := next_merge;
  at_access := next_access;
  side_merge := next_side_merge;
  side_access := next_side_access;
  at_check := next_check;
  at_live := next_live;
endrule;
endruleset;

-- end of the run

function AllDone(): boolean;
begin
  return forall i: CommandIndex do command[i].phase = COMMAND_RELEASED endforall
    & !at_live.valid & !at_check.valid & !at_access.valid & !at_merge.valid
    & release.phase = RELEASE_IDLE & release_queue.count = 0
    & !burst_end.valid & !side_retry.valid & !side_access.valid & !side_merge.valid & !release_out.valid
    & !host_out.valid & host_queue.count = 0 & !host_port.valid & !host_taken;
end;

rule "idle when done"
  AllDone()
==>
begin
endrule;

invariant "every child ID is in exactly one place"
  forall c: ChildId do ChildHolders(c) = 1 endforall;

invariant "every parent ID is in exactly one place"
  forall p: ParentId do ParentHolders(p) = 1 endforall;

invariant "a completed parent is not live"
  forall i: CommandIndex do
    (command[i].phase = COMMAND_DONE | command[i].phase = COMMAND_RELEASING) -> !parent_live[command[i].parent]
  endforall;
