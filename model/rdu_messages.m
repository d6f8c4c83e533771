-- ============================================================================
-- rdu_messages.m   Message-level model of one core group
-- ============================================================================
--
-- Left out: cycle timing and the pipeline, link and slot credits, the
-- ingress buffer, resets, the register ring, the response state field, the
-- reserved kinds, the output FIFO, and reuse of an ID before its response
-- has left the core port. A response to an ID that is not outstanding is a
-- model error here, not a counted drop. A data header is taken and
-- processed in one step, its four quarters are one later step, and each ID
-- of a packed completion is one step. Group 1 holds only the dataless ID
-- 0x1FF, so a packed completion crosses from group 1 into group 0 and
-- never the other way.

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================

const
  CORE_COUNT    : 2;
  ADDRESS_COUNT : 2;
  LINE_COUNT    : 2;
  WB_DEPTH      : 2;
  QUEUE_DEPTH   : 2;

  -- Each switch at its other setting reproduces one counterexample.
  COMPLETION_WAITS_FOR_RELEASE : true;
  ONE_WRITEBACK_PER_LINE       : true;
  READS_WAIT_FOR_RELEASE       : true;
  LINE_ORDER_ACROSS_CORES      : false;
  HELD_ORDER_ACROSS_CORES      : false;

-- ============================================================================
-- Types
-- ============================================================================

type
  core_t     : scalarset(CORE_COUNT);
  address_t  : scalarset(ADDRESS_COUNT);
  line_t     : scalarset(LINE_COUNT);
  entry_t    : scalarset(WB_DEPTH);

  id_t : enum { ID_000, ID_001, ID_002, ID_010, ID_011, ID_1FF };

  kind_t      : enum { READ, DATALESS, WRITEBACK };
  phase_t     : enum { IDLE, REQUESTED, PROCESSED };
  slot_kind_t : enum { NO_SLOT, DATA_SLOT, COMP_SLOT };

  request_t : record
    phase           : phase_t;
    kind            : kind_t;
    core            : core_t;
    address         : address_t;
    placed          : boolean;
    delivered_after : array[id_t] of boolean;
    released_after  : array[id_t] of boolean;
  end;

  tracker_entry_t : record
    valid   : boolean;
    kind    : kind_t;
    core    : core_t;
    address : address_t;
    entry   : entry_t;
  end;

  table_entry_t : record
    valid   : boolean;
    address : address_t;
    count   : 0..LINE_COUNT;
    held    : array[0..LINE_COUNT-1] of line_t;
  end;

  buffer_line_t : record
    free    : boolean;
    core    : core_t;
    id      : id_t;
    written : boolean;
    data    : id_t;
  end;

  release_list_t : record
    count : 0..LINE_COUNT;
    line  : array[0..LINE_COUNT-1] of line_t;
  end;

  queue_entry_t : record
    completion : boolean;
    line       : line_t;
    id         : id_t;
  end;

  queue_t : record
    count : 0..QUEUE_DEPTH;
    entry : array[0..QUEUE_DEPTH-1] of queue_entry_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- requesters
  requests : array[id_t] of request_t;
  draining : boolean;

  -- link slot stream
  head_kind        : slot_kind_t;
  head_id          : id_t;
  head_left        : 0..3;
  quarters_pending : boolean;
  quarter_line     : line_t;
  quarter_id       : id_t;

  -- partition of group 0
  tracker  : array[id_t] of tracker_entry_t;
  table    : array[entry_t] of table_entry_t;
  lines    : array[line_t] of buffer_line_t;
  reserved : 0..LINE_COUNT;
  release  : release_list_t;
  queues   : array[core_t] of queue_t;

-- ============================================================================
-- ID layout
-- ============================================================================

function HasSuccessor(i : id_t) : boolean;
begin
  return i = ID_000 | i = ID_001 | i = ID_1FF;
end;

-- IDs wrap modulo 512 in the model, as 0x3FF wraps to 0x000 in the block.
function Successor(i : id_t) : id_t;
begin
  if i = ID_000 then return ID_001; endif;
  if i = ID_001 then return ID_002; endif;
  if i = ID_1FF then return ID_000; endif;
  error "ID without a modelled successor";
end;

function InGroupZero(i : id_t) : boolean;
begin
  return i != ID_1FF;
end;

function IsReadId(i : id_t) : boolean;
begin
  return i = ID_010 | i = ID_011;
end;

function IsCompletionId(i : id_t) : boolean;
begin
  return InGroupZero(i) & !IsReadId(i);
end;

-- ============================================================================
-- Functions
-- ============================================================================

function AllIdle() : boolean;
begin
  return forall i : id_t do requests[i].phase = IDLE endforall;
end;

function IsOutstandingRead(i : id_t) : boolean;
begin
  return tracker[i].valid & tracker[i].kind = READ;
end;

function IsOutstandingCompletion(i : id_t) : boolean;
begin
  return tracker[i].valid & tracker[i].kind != READ;
end;

function HeaderIsHeld() : boolean;
begin
  return IsOutstandingRead(head_id)
       & exists e : entry_t do
           table[e].valid & table[e].address = tracker[head_id].address
         endexists;
end;

function PackIsAnswerable(base : id_t; count : 0..3) : boolean;
var i : id_t;
begin
  i := base;
  for k : 0..3 do
    if k <= count then
      if IsReadId(i) | requests[i].phase != REQUESTED then return false; endif;
      if k < count then
        if !HasSuccessor(i) then return false; endif;
        i := Successor(i);
      endif;
    endif;
  endfor;
  return true;
end;

function WritebackOnLine(a : address_t) : boolean;
begin
  return exists i : id_t do
           requests[i].phase = REQUESTED & requests[i].kind = WRITEBACK
           & requests[i].address = a
         endexists;
end;

function References(l : line_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for e : entry_t do
    if table[e].valid then
      for k : 0..LINE_COUNT-1 do
        if k < table[e].count then
          if table[e].held[k] = l then n := n + 1; endif;
        endif;
      endfor;
    endif;
  endfor;
  for k : 0..LINE_COUNT-1 do
    if k < release.count then
      if release.line[k] = l then n := n + 1; endif;
    endif;
  endfor;
  for c : core_t do
    for k : 0..QUEUE_DEPTH-1 do
      if k < queues[c].count then
        if !queues[c].entry[k].completion & queues[c].entry[k].line = l then
          n := n + 1;
        endif;
      endif;
    endfor;
  endfor;
  return n;
end;

function Writebacks(e : entry_t) : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : id_t do
    if tracker[i].valid then
      if tracker[i].kind = WRITEBACK then
        if tracker[i].entry = e then n := n + 1; endif;
      endif;
    endif;
  endfor;
  return n;
end;

function OutstandingReads() : 0..8;
var n : 0..8;
begin
  n := 0;
  for i : id_t do
    if requests[i].phase = REQUESTED & requests[i].kind = READ then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function LinesInUse() : 0..LINE_COUNT;
var n : 0..LINE_COUNT;
begin
  n := 0;
  for l : line_t do
    if !lines[l].free then n := n + 1; endif;
  endfor;
  return n;
end;

-- ============================================================================
-- Order bookkeeping
-- ============================================================================

-- A response takes its place in its core's order when it is pushed, joins
-- the release list, or is released by its writeback's completion.
procedure Place(i : id_t);
begin
  for w : id_t do
    if requests[i].released_after[w] then
      error "read passes a writeback to its line that is still outstanding";
    endif;
  endfor;

  for x : id_t do
    if x != i & requests[x].phase = PROCESSED & InGroupZero(x) then
      if requests[x].placed then
        if requests[x].core = requests[i].core then
          requests[i].delivered_after[x] := true;
        elsif LINE_ORDER_ACROSS_CORES
            & requests[i].kind = READ & requests[x].kind = READ
            & requests[x].address = requests[i].address then
          requests[i].delivered_after[x] := true;
        endif;
      endif;
    endif;
  endfor;

  requests[i].placed := true;
end;

procedure MarkProcessed(i : id_t);
begin
  requests[i].phase := PROCESSED;
  requests[i].placed := false;
  for x : id_t do
    requests[i].delivered_after[x] := false;
    requests[i].released_after[x] := false;
  endfor;
end;

procedure Retire(i : id_t);
begin
  for x : id_t do
    if requests[x].phase = PROCESSED & InGroupZero(x) then
      requests[x].delivered_after[i] := false;
    endif;
  endfor;
  undefine requests[i];
  requests[i].phase := IDLE;
end;

procedure Deliver(i : id_t);
begin
  for x : id_t do
    if requests[i].delivered_after[x] then
      error "response delivered ahead of one that it must follow";
    endif;
  endfor;
  Retire(i);
end;

-- ============================================================================
-- Queue operations
-- ============================================================================

procedure PushData(c : core_t; l : line_t);
begin
  assert queues[c].count < QUEUE_DEPTH "push into a full core queue";
  queues[c].entry[queues[c].count].completion := false;
  queues[c].entry[queues[c].count].line := l;
  queues[c].entry[queues[c].count].id := lines[l].id;
  queues[c].count := queues[c].count + 1;
end;

procedure PushCompletion(c : core_t; i : id_t);
begin
  assert queues[c].count < QUEUE_DEPTH "push into a full core queue";
  queues[c].entry[queues[c].count].completion := true;
  queues[c].entry[queues[c].count].id := i;
  queues[c].count := queues[c].count + 1;
end;

procedure PopQueue(c : core_t);
begin
  for k : 0..QUEUE_DEPTH-2 do
    undefine queues[c].entry[k];
    if k + 1 < queues[c].count then
      queues[c].entry[k].completion := queues[c].entry[k+1].completion;
      queues[c].entry[k].id := queues[c].entry[k+1].id;
      if !queues[c].entry[k+1].completion then
        queues[c].entry[k].line := queues[c].entry[k+1].line;
      endif;
    endif;
  endfor;
  undefine queues[c].entry[QUEUE_DEPTH-1];
  queues[c].count := queues[c].count - 1;
end;

procedure JoinRelease(l : line_t);
begin
  assert release.count < LINE_COUNT "release list overflow";
  release.line[release.count] := l;
  release.count := release.count + 1;
end;

procedure AdvanceCompletion();
begin
  if head_left = 0 then
    head_kind := NO_SLOT;
    undefine head_id;
    undefine head_left;
  else
    head_id := Successor(head_id);
    head_left := head_left - 1;
  endif;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate
begin
  undefine requests;
  for i : id_t do
    requests[i].phase := IDLE;
  endfor;

  draining := false;

  head_kind := NO_SLOT;
  undefine head_id;
  undefine head_left;
  quarters_pending := false;
  undefine quarter_line;
  undefine quarter_id;

  undefine tracker;
  for i : id_t do
    tracker[i].valid := false;
  endfor;
  undefine table;
  for e : entry_t do
    table[e].valid := false;
  endfor;
  undefine lines;
  for l : line_t do
    lines[l].free := true;
  endfor;
  reserved := 0;
  undefine release;
  release.count := 0;
  undefine queues;
  for c : core_t do
    queues[c].count := 0;
  endfor;
end;

-- ============================================================================
-- Requesters: fills and notices
-- ============================================================================

-- A request is sent to the home in the step in which its fill or notice is
-- accepted, which is the earliest that the interface allows.

ruleset c : core_t; a : address_t; i : id_t do
  rule "read fill"
    !draining & IsReadId(i) & requests[i].phase = IDLE & reserved < LINE_COUNT
  ==>
  begin
    tracker[i].valid := true;
    tracker[i].kind := READ;
    tracker[i].core := c;
    tracker[i].address := a;
    reserved := reserved + 1;

    requests[i].phase := REQUESTED;
    requests[i].kind := READ;
    requests[i].core := c;
    requests[i].address := a;
  end;
end;

ruleset c : core_t; i : id_t do
  rule "dataless fill"
    !draining & IsCompletionId(i) & requests[i].phase = IDLE
    & reserved < LINE_COUNT
  ==>
  begin
    tracker[i].valid := true;
    tracker[i].kind := DATALESS;
    tracker[i].core := c;

    requests[i].phase := REQUESTED;
    requests[i].kind := DATALESS;
    requests[i].core := c;
  end;
end;

ruleset c : core_t; a : address_t; i : id_t; e : entry_t do
  rule "writeback notice"
    !draining & IsCompletionId(i) & requests[i].phase = IDLE & !table[e].valid
    & (!ONE_WRITEBACK_PER_LINE | !WritebackOnLine(a))
  ==>
  begin
    tracker[i].valid := true;
    tracker[i].kind := WRITEBACK;
    tracker[i].core := c;
    tracker[i].address := a;
    tracker[i].entry := e;

    table[e].valid := true;
    table[e].address := a;
    table[e].count := 0;

    requests[i].phase := REQUESTED;
    requests[i].kind := WRITEBACK;
    requests[i].core := c;
    requests[i].address := a;
  end;
end;

ruleset i : id_t do
  rule "dataless fill in group 1"
    !draining & !InGroupZero(i) & requests[i].phase = IDLE
  ==>
  begin
    tracker[i].valid := true;
    tracker[i].kind := DATALESS;
    requests[i].phase := REQUESTED;
    requests[i].kind := DATALESS;
  end;
end;

-- ============================================================================
-- Home: responses onto the link
-- ============================================================================

ruleset i : id_t do
  rule "send data header"
    head_kind = NO_SLOT & !quarters_pending
    & requests[i].phase = REQUESTED & requests[i].kind = READ
  ==>
  begin
    head_kind := DATA_SLOT;
    head_id := i;
  end;
end;

ruleset base : id_t; count : 0..3 do
  rule "send packed completion"
    head_kind = NO_SLOT & !quarters_pending & PackIsAnswerable(base, count)
  ==>
  begin
    head_kind := COMP_SLOT;
    head_id := base;
    head_left := count;
  end;
end;

-- The four quarters of a line are one step. Any number of other steps can
-- come between a data header and its quarters, but no other slot.
rule "send quarters"
  quarters_pending
==>
begin
  lines[quarter_line].written := true;
  lines[quarter_line].data := quarter_id;
  quarters_pending := false;
  undefine quarter_line;
  undefine quarter_id;
end;

-- ============================================================================
-- Partition: data headers
-- ============================================================================

rule "unexpected data header"
  head_kind = DATA_SLOT & !IsOutstandingRead(head_id)
==>
begin
  error "data header for an ID that is not an outstanding read";
end;

procedure TakeDataHeader(l : line_t);
var i : id_t;
begin
  i := head_id;
  lines[l].free := false;
  lines[l].core := tracker[i].core;
  lines[l].id := i;
  lines[l].written := false;
  undefine tracker[i];
  tracker[i].valid := false;

  MarkProcessed(i);
  for w : id_t do
    if requests[w].phase = REQUESTED & requests[w].kind = WRITEBACK
       & requests[w].address = requests[i].address then
      requests[i].released_after[w] := true;
    endif;
  endfor;

  head_kind := NO_SLOT;
  undefine head_id;
  quarters_pending := true;
  quarter_line := l;
  quarter_id := i;
end;

ruleset l : line_t; e : entry_t do
  rule "data header, held"
    head_kind = DATA_SLOT & lines[l].free & IsOutstandingRead(head_id)
    & table[e].valid & table[e].address = tracker[head_id].address
  ==>
  begin
    table[e].held[table[e].count] := l;
    table[e].count := table[e].count + 1;
    TakeDataHeader(l);
  end;
end;

ruleset l : line_t do
  rule "data header, issued"
    head_kind = DATA_SLOT & lines[l].free & IsOutstandingRead(head_id)
    & !HeaderIsHeld()
    & ((READS_WAIT_FOR_RELEASE & release.count > 0)
       | queues[tracker[head_id].core].count < QUEUE_DEPTH)
  ==>
  var i : id_t;
  begin
    i := head_id;
    TakeDataHeader(l);
    if READS_WAIT_FOR_RELEASE & release.count > 0 then
      JoinRelease(l);
    else
      PushData(lines[l].core, l);
    endif;
    Place(i);
  end;
end;

-- ============================================================================
-- Partition: packed completions, one ID a step
-- ============================================================================

rule "unexpected completion"
  head_kind = COMP_SLOT & !IsOutstandingCompletion(head_id)
==>
begin
  error "completion for an ID that is not outstanding without data";
end;

rule "completion in group 1"
  head_kind = COMP_SLOT & !InGroupZero(head_id)
  & IsOutstandingCompletion(head_id)
==>
var i : id_t;
begin
  i := head_id;
  undefine tracker[i];
  tracker[i].valid := false;
  requests[i].phase := PROCESSED;
  AdvanceCompletion();
end;

rule "completion in group 0"
  head_kind = COMP_SLOT & InGroupZero(head_id)
  & IsOutstandingCompletion(head_id)
  & queues[tracker[head_id].core].count < QUEUE_DEPTH
  & (!COMPLETION_WAITS_FOR_RELEASE | release.count = 0)
==>
var i : id_t;
var e : entry_t;
var r : id_t;
begin
  i := head_id;
  PushCompletion(tracker[i].core, i);
  MarkProcessed(i);
  Place(i);

  if tracker[i].kind = WRITEBACK then
    e := tracker[i].entry;
    for x : id_t do
      if requests[x].phase = PROCESSED & InGroupZero(x) then
        requests[x].released_after[i] := false;
      endif;
    endfor;
    for k : 0..LINE_COUNT-1 do
      if k < table[e].count then
        r := lines[table[e].held[k]].id;
        JoinRelease(table[e].held[k]);
        if HELD_ORDER_ACROSS_CORES then
          requests[r].delivered_after[i] := true;
        endif;
        Place(r);
      endif;
    endfor;
    undefine table[e];
    table[e].valid := false;
  endif;

  undefine tracker[i];
  tracker[i].valid := false;
  AdvanceCompletion();
end;

-- ============================================================================
-- Partition: release list and core port
-- ============================================================================

rule "release list drains"
  release.count > 0
  & queues[lines[release.line[0]].core].count < QUEUE_DEPTH
==>
var l : line_t;
begin
  l := release.line[0];
  PushData(lines[l].core, l);
  for k : 0..LINE_COUNT-2 do
    if k + 1 < release.count then
      release.line[k] := release.line[k+1];
    else
      undefine release.line[k];
    endif;
  endfor;
  undefine release.line[LINE_COUNT-1];
  release.count := release.count - 1;
end;

ruleset c : core_t do
  rule "data beats delivered"
    queues[c].count > 0 & !queues[c].entry[0].completion
    & lines[queues[c].entry[0].line].written
  ==>
  var l : line_t;
  var i : id_t;
  begin
    l := queues[c].entry[0].line;
    i := queues[c].entry[0].id;

    if requests[i].phase != PROCESSED | requests[i].kind != READ
       | requests[i].core != c then
      error "data beats for a read that the core is not waiting for";
    endif;
    if isundefined(lines[l].data) then
      error "data beats taken before their quarters were written";
    elsif lines[l].data != i then
      error "data beats do not carry the data of their own response";
    endif;

    Deliver(i);
    PopQueue(c);
    undefine lines[l];
    lines[l].free := true;
    reserved := reserved - 1;
  end;
end;

-- A grant packs any number of the completions at the head of the queue.
ruleset c : core_t; n : 1..QUEUE_DEPTH do
  rule "completion beat delivered"
    queues[c].count >= n
    & forall k : 0..QUEUE_DEPTH-1 do
        k >= n | queues[c].entry[k].completion
      endforall
  ==>
  var i : id_t;
  begin
    for k : 0..QUEUE_DEPTH-1 do
      if k < n then
        i := queues[c].entry[0].id;
        if requests[i].phase != PROCESSED | requests[i].kind = READ
           | requests[i].core != c then
          error "completion for a request that the core is not waiting for";
        endif;
        Deliver(i);
        PopQueue(c);
      endif;
    endfor;
  end;
end;

ruleset i : id_t do
  rule "completion delivered in group 1"
    !InGroupZero(i) & requests[i].phase = PROCESSED
  ==>
  begin
    Retire(i);
  end;
end;

-- ============================================================================
-- Ownership and resources
-- ============================================================================

invariant "tracker agrees with the requesters"
  forall i : id_t do
    tracker[i].valid = (requests[i].phase = REQUESTED)
    & (tracker[i].valid ->
         tracker[i].kind = requests[i].kind
         & (InGroupZero(i) -> tracker[i].core = requests[i].core)
         & (tracker[i].kind != DATALESS
              -> tracker[i].address = requests[i].address))
  endforall;

invariant "one table entry for each outstanding writeback"
  forall e : entry_t do
    Writebacks(e) = (table[e].valid ? 1 : 0)
  endforall;

invariant "one owner for each data line"
  forall l : line_t do
    lines[l].free
      -> References(l) = 0 & !(quarters_pending & quarter_line = l)
  endforall
  & forall l : line_t do
    !lines[l].free
      -> References(l) = 1
         & requests[lines[l].id].phase = PROCESSED
         & requests[lines[l].id].kind = READ
         & requests[lines[l].id].core = lines[l].core
  endforall;

invariant "reserved lines cover every read"
  reserved = OutstandingReads() + LinesInUse();

invariant "a data header always finds a free line"
  head_kind = DATA_SLOT -> exists l : line_t do lines[l].free endexists;

invariant "an idle group holds nothing"
  AllIdle()
  -> (head_kind = NO_SLOT & !quarters_pending & reserved = 0
      & release.count = 0
      & forall l : line_t do lines[l].free endforall
      & forall e : entry_t do !table[e].valid endforall
      & forall c : core_t do queues[c].count = 0 endforall);

-- ============================================================================
-- Progress
-- ============================================================================

-- Requesters may stop at any point and let the block drain. Every step of
-- a drain moves some response forward, so a drain that cannot reach the
-- idle state shows up as a deadlock.

rule "requesters stop"
  !draining & !AllIdle()
==>
begin
  draining := true;
end;

rule "requesters resume"
  draining & AllIdle()
==>
begin
  draining := false;
end;
