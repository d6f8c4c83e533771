-- ============================================================================
-- rdu_decision.m   Hold-or-issue decision pipeline, cycle by cycle
-- ============================================================================
--
-- Left out: the link, decoder, staging and tracker timing (a response enters
-- the tracker result register in the cycle in which the environment issues
-- it, and its fill is taken at that moment), responses to IDs that are not
-- outstanding (the tracker drops them), quarter writes and response state,
-- the order of entries inside a core queue (a core may pop any entry, one a
-- cycle, which covers the round-robin arbiter and the output FIFO), the ring,
-- resets, a notice to a line whose writeback is outstanding, and the limit
-- of four pushes a queue (no queue here is deeper than four). List links are
-- written at once, where the RTL writes them a cycle later behind a bypass,
-- and lanes taken ahead of a waiting completion leave the register, where
-- the RTL masks them until the register is taken whole.
-- A pop is taken as the end of the previous cycle, so a line freed by a pop
-- is free in the cycle that follows. The second size in the Makefile has one
-- core.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  CORE_COUNT     : 2;
  ADDRESS_COUNT  : 2;
  WB_DEPTH       : 2;
  BUFFER_LINES   : 3;
  QUEUE_DEPTH    : 2;
  LANES          : 4;
  PUSH_LIMIT     : 4;
  BACKLOG_MAX    : 64;

-- ============================================================================
-- Types
-- ============================================================================

type
  Core        : scalarset(CORE_COUNT);
  LineAddress : scalarset(ADDRESS_COUNT);
  WbIndex     : scalarset(WB_DEPTH);
  BufLine     : scalarset(BUFFER_LINES);
  ReadId      : scalarset(BUFFER_LINES);
  Lane        : 0..LANES-1;
  LaneCount   : 0..LANES;
  SlotCount   : 0..QUEUE_DEPTH;
  LineCount   : 0..BUFFER_LINES;
  Backlog     : 0..BACKLOG_MAX;

  -- tracker result register
  ResultKind : enum { RESULT_READ, RESULT_DATALESS, RESULT_WB };

  Result : record
    kind     : ResultKind;
    core     : Core;
    line     : LineAddress;
    wb_index : WbIndex;
    read     : ReadId;
    buf_line : BufLine;
  end;

  Decision   : enum { GO_PUSH, GO_HELD, GO_RELEASE };
  LanePlan   : array[Lane] of Decision;
  WbFlags    : array[WbIndex] of boolean;
  CorePushes : array[Core] of LaneCount;

  -- writeback table entry with its held list
  WbEntry : record
    valid : boolean;
    line  : LineAddress;
    held  : boolean;
    head  : BufLine;
    tail  : BufLine;
  end;

  BufState : enum { BUF_FREE, BUF_USED, BUF_QUEUED };

  -- environment actions of one cycle commute, so they are taken in this order
  InputStep : enum { STEP_OPEN, STEP_POPPED, STEP_NOTICED, STEP_ISSUING };

  -- reference state
  ReadPhase : enum { READ_IDLE, READ_ISSUED, READ_HELD, READ_RELEASED, READ_DRAINING };

  ReadTrack : record
    phase      : ReadPhase;
    core       : Core;
    line       : LineAddress;
    buf_line   : BufLine;
    was_held   : boolean;
    behind     : WbFlags;
    line_ahead : LineCount;
    core_ahead : LineCount;
  end;

  WbPhase : enum { WB_IDLE, WB_NOTICED, WB_OUTSTANDING, WB_ISSUED };

  WbTrack : record
    phase : WbPhase;
    core  : Core;
    line  : LineAddress;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  input_step     : InputStep;
  draining       : boolean;

  -- tracker result register
  result         : array[Lane] of Result;
  result_count   : LaneCount;
  result_stalled : boolean;

  -- writeback table, held lists and release list
  wb_table       : array[WbIndex] of WbEntry;
  next_line      : array[BufLine] of BufLine;
  held_core      : array[BufLine] of Core;
  held_read      : array[BufLine] of ReadId;
  release_busy   : boolean;
  release_head   : BufLine;
  release_tail   : BufLine;
  slot_busy      : boolean;
  slot_line      : BufLine;

  -- per-core queues
  queue_count    : array[Core] of SlotCount;
  queued_core    : array[BufLine] of Core;

  -- line reservation and data buffer lines
  lines_reserved : LineCount;
  buf_state      : array[BufLine] of BufState;

  -- reference state
  reads          : array[ReadId] of ReadTrack;
  writebacks     : array[WbIndex] of WbTrack;
  buf_owner      : array[BufLine] of ReadId;

-- ============================================================================
-- Functions
-- ============================================================================

-- processed and not yet in a queue
function Waiting(phase : ReadPhase) : boolean;
begin
  return phase = READ_HELD | phase = READ_RELEASED | phase = READ_DRAINING;
end;

procedure AppendRelease(buf_line : BufLine);
begin
  if release_busy then
    next_line[release_tail] := buf_line;
  else
    release_head := buf_line;
    release_busy := true;
  end;
  release_tail := buf_line;
end;

-- ============================================================================
-- Checks at the queue push
-- ============================================================================

procedure PushData(core : Core; buf_line : BufLine; read : ReadId);
begin
  assert buf_owner[buf_line] = read "delivered read carries another read's line";
  assert reads[read].buf_line = buf_line "delivered read carries another line";
  assert reads[read].core = core "read delivered to another core";
  for w : WbIndex do
    assert !reads[read].behind[w] "read delivered before its writeback's completion";
  end;
  assert reads[read].line_ahead = 0 "reads of one line out of arrival order";
  assert reads[read].core_ahead = 0 "read overtakes an earlier response of its core";

  -- younger reads move up
  for other : ReadId do
    if other != read & Waiting(reads[other].phase) & reads[other].line = reads[read].line then
      reads[other].line_ahead := reads[other].line_ahead - 1;
    end;
    if other != read
       & (reads[other].phase = READ_RELEASED | reads[other].phase = READ_DRAINING)
       & reads[other].core = core then
      reads[other].core_ahead := reads[other].core_ahead - 1;
    end;
  end;

  assert queue_count[core] < QUEUE_DEPTH "queue overflow";
  queue_count[core]     := queue_count[core] + 1;
  queued_core[buf_line] := core;
  buf_state[buf_line]   := BUF_QUEUED;
  undefine buf_owner[buf_line];
  undefine reads[read];
  reads[read].phase := READ_IDLE;
end;

procedure PushCompletion(core : Core);
begin
  for r : ReadId do
    assert reads[r].phase != READ_RELEASED & reads[r].phase != READ_DRAINING
      "completion processed while the release list holds a read";
  end;

  assert queue_count[core] < QUEUE_DEPTH "queue overflow";
  queue_count[core] := queue_count[core] + 1;
end;

-- ============================================================================
-- Decision, first half: where each lane goes and whether all fit
-- ============================================================================

function LineHeld(line : LineAddress; retired : WbFlags) : boolean;
begin
  return exists w : WbIndex do
    wb_table[w].valid & !retired[w] & wb_table[w].line = line
  end;
end;

procedure PlanLanes(var plan : LanePlan; var taken : LaneCount);
var
  retired        : WbFlags;
  pushes         : CorePushes;
  release_filled : boolean;
  may_fill       : boolean;
  read_seen      : boolean;
  stop           : boolean;
begin
  for w : WbIndex do
    retired[w] := false;
  end;
  for c : Core do
    pushes[c] := 0;
  end;
  release_filled := release_busy | slot_busy;
  may_fill       := release_filled;
  read_seen      := false;
  stop           := false;
  taken          := 0;

  for i : Lane do
    if i < result_count then
      alias lane : result[i] do
        plan[i]           := GO_PUSH;
        pushes[lane.core] := pushes[lane.core] + 1;

        if !stop then
          switch lane.kind
          case RESULT_READ:
            if LineHeld(lane.line, retired) then
              plan[i] := GO_HELD;
            elsif release_filled then
              plan[i] := GO_RELEASE;
              if !release_busy & !slot_busy then
                cover "read queued behind reads released in its cycle" true;
              end;
            end;
            read_seen := true;

          -- A splice by an earlier lane fills the release list in this cycle,
          -- so a later read must queue behind the reads that it released. A
          -- read ahead of a retirement may have joined its list, so a later
          -- completion waits without looking at the compare.
          case RESULT_WB:
            if may_fill then
              stop := true;
            else
              if wb_table[lane.wb_index].held then
                release_filled := true;
                may_fill       := true;
              end;
              if read_seen then
                may_fill := true;
              end;
              retired[lane.wb_index] := true;
            end;

          case RESULT_DATALESS:
            if may_fill then
              stop := true;
            end;
          end;

          if !stop then
            taken := i + 1;
          end;
        end;
      end;
    end;
  end;

  if stop & taken > 0 then
    cover "lanes ahead of a waiting completion taken" true;
  end;

  -- Queue room at the start of the cycle, for every lane still presented.
  -- The read counts as a push even when it is held, so that the room check
  -- waits for no line compare.
  for c : Core do
    if pushes[c] > QUEUE_DEPTH - queue_count[c] then
      taken := 0;
    end;
  end;
end;

-- ============================================================================
-- Decision, second half: table, lists and queue updates
-- ============================================================================

function HoldDue(line : LineAddress) : boolean;
begin
  return exists w : WbIndex do
    (writebacks[w].phase = WB_OUTSTANDING | writebacks[w].phase = WB_ISSUED)
    & writebacks[w].line = line
  end;
end;

-- A read takes its place in its core's order when it is pushed or joins the
-- release list, or for a held read when its writeback completes.
function PlacedAhead(read : ReadId) : LineCount;
var
  count : LineCount;
begin
  count := 0;
  for other : ReadId do
    if (reads[other].phase = READ_RELEASED | reads[other].phase = READ_DRAINING)
       & reads[other].core = reads[read].core then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure PlaceRead(read : ReadId);
begin
  reads[read].core_ahead := PlacedAhead(read);
  reads[read].phase      := READ_RELEASED;
end;

procedure RecordRead(read : ReadId; held : boolean);
var
  line_ahead : LineCount;
begin
  line_ahead := 0;
  for other : ReadId do
    if Waiting(reads[other].phase) & reads[other].line = reads[read].line then
      line_ahead := line_ahead + 1;
    end;
  end;

  for w : WbIndex do
    reads[read].behind[w] := (writebacks[w].phase = WB_OUTSTANDING
                              | writebacks[w].phase = WB_ISSUED)
                             & writebacks[w].line = reads[read].line;
  end;
  reads[read].was_held   := held;
  reads[read].line_ahead := line_ahead;
  if !held then
    reads[read].core_ahead := PlacedAhead(read);
  end;
end;

procedure RecordLine(core : Core; buf_line : BufLine; read : ReadId);
begin
  held_core[buf_line] := core;
  held_read[buf_line] := read;
end;

procedure ApplyLanes(plan : LanePlan; taken : LaneCount);
var
  entry    : WbIndex;
  cursor   : BufLine;
  found    : boolean;
  held_now : BufLine;
begin
  undefine held_now;
  for i : Lane do
    if i < taken then
      alias lane : result[i] do
        switch lane.kind

        -- read result
        case RESULT_READ:
          assert (plan[i] = GO_HELD) = HoldDue(lane.line) "hold rule";
          RecordRead(lane.read, plan[i] = GO_HELD);

          switch plan[i]
          case GO_HELD:
            found := false;
            for w : WbIndex do
              if !found & wb_table[w].valid & wb_table[w].line = lane.line then
                entry := w;
                found := true;
              end;
            end;
            if wb_table[entry].held then
              next_line[wb_table[entry].tail] := lane.buf_line;
            else
              wb_table[entry].head := lane.buf_line;
              wb_table[entry].held := true;
            end;
            wb_table[entry].tail := lane.buf_line;
            RecordLine(lane.core, lane.buf_line, lane.read);
            reads[lane.read].phase := READ_HELD;
            held_now := lane.buf_line;

          case GO_RELEASE:
            AppendRelease(lane.buf_line);
            RecordLine(lane.core, lane.buf_line, lane.read);
            reads[lane.read].phase := READ_RELEASED;

          case GO_PUSH:
            PushData(lane.core, lane.buf_line, lane.read);
          end;

        -- writeback completion
        case RESULT_WB:
          entry := lane.wb_index;
          assert wb_table[entry].valid "completion of a free entry";
          PushCompletion(lane.core);
          for r : ReadId do
            if Waiting(reads[r].phase) then
              reads[r].behind[entry] := false;
            end;
          end;

          -- splice the held list onto the release list
          if wb_table[entry].held then
            if !isundefined(held_now) then
              if wb_table[entry].tail = held_now then
                cover "read held and released in its cycle" true;
              end;
            end;
            cursor := wb_table[entry].head;
            while cursor != wb_table[entry].tail do
              PlaceRead(held_read[cursor]);
              cursor := next_line[cursor];
            end;
            PlaceRead(held_read[cursor]);

            if release_busy then
              next_line[release_tail] := wb_table[entry].head;
            else
              release_head := wb_table[entry].head;
              release_busy := true;
            end;
            release_tail := wb_table[entry].tail;
          end;

          undefine wb_table[entry];
          wb_table[entry].valid := false;
          wb_table[entry].held  := false;
          undefine writebacks[entry];
          writebacks[entry].phase := WB_IDLE;

        -- dataless completion
        case RESULT_DATALESS:
          PushCompletion(lane.core);
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Release list drain
-- ============================================================================

-- The head of the release list moves into a drain slot, whose record is held
-- in registers, and the slot pushes into its core's queue. While the slot is
-- full no lane pushes, so the room at the start of the cycle is enough.
procedure Drain(room : CorePushes; list_busy : boolean);
var
  core : Core;
  head : BufLine;
begin
  if slot_busy then
    core := held_core[slot_line];
    if room[core] > 0 then
      PushData(core, slot_line, held_read[slot_line]);
      undefine held_core[slot_line];
      undefine held_read[slot_line];
      undefine slot_line;
      slot_busy := false;
    else
      cover "drain waits for queue room" true;
    end;
  end;

  -- refill from the list as it stood at the start of the cycle
  if list_busy & !slot_busy then
    head := release_head;
    if release_head = release_tail then
      release_busy := false;
      undefine release_head;
      undefine release_tail;
    else
      release_head := next_line[head];
    end;
    undefine next_line[head];
    slot_line := head;
    slot_busy := true;
    reads[held_read[head]].phase := READ_DRAINING;
  end;
end;

-- ============================================================================
-- One link clock cycle
-- ============================================================================

procedure Cycle();
var
  plan           : LanePlan;
  taken          : LaneCount;
  drain_busy     : boolean;
  room           : CorePushes;
  held_entries   : LaneCount;
begin
  drain_busy   := release_busy;
  held_entries := 0;
  for c : Core do
    room[c] := QUEUE_DEPTH - queue_count[c];
  end;
  for i : Lane do
    if i < result_count & result[i].kind = RESULT_WB then
      if wb_table[result[i].wb_index].held then
        held_entries := held_entries + 1;
      end;
    end;
  end;
  cover "every entry completed in one register, each holding a read"
    held_entries = WB_DEPTH;

  -- hold-or-issue decision
  if result_count > 0 then
    PlanLanes(plan, taken);
    ApplyLanes(plan, taken);
    if taken = result_count then
      undefine result;
      result_count   := 0;
      result_stalled := false;
    else
      for i : Lane do
        if i + taken < result_count then
          result[i] := result[i + taken];
        else
          undefine result[i];
        end;
      end;
      result_count   := result_count - taken;
      result_stalled := true;
    end;
  end;

  cover "results presented again" result_stalled;

  -- release list drain
  Drain(room, drain_busy);

  -- notices become visible to the next cycle
  for w : WbIndex do
    if writebacks[w].phase = WB_NOTICED then
      wb_table[w].valid   := true;
      wb_table[w].line    := writebacks[w].line;
      wb_table[w].held    := false;
      writebacks[w].phase := WB_OUTSTANDING;
    end;
  end;

  input_step := STEP_OPEN;
end;

-- ============================================================================
-- Free picks
-- ============================================================================

-- Idle reads, free lines and free entries hold no state, so the first one
-- found stands for any of them.
function FirstIdleRead() : ReadId;
begin
  for r : ReadId do
    if reads[r].phase = READ_IDLE then
      return r;
    end;
  end;
  error "no idle read";
end;

function FirstFreeLine() : BufLine;
begin
  for b : BufLine do
    if buf_state[b] = BUF_FREE then
      return b;
    end;
  end;
  error "reserved line lost";
end;

function FirstFreeEntry() : WbIndex;
begin
  for w : WbIndex do
    if writebacks[w].phase = WB_IDLE & !wb_table[w].valid then
      return w;
    end;
  end;
  error "no free entry";
end;

-- ============================================================================
-- Environment: notices
-- ============================================================================

-- A notice never names a line whose earlier writeback is still outstanding,
-- because the core group cannot own that line again before the completion.
ruleset c : Core; a : LineAddress do
  rule "writeback notice"
    !draining
    & (input_step = STEP_OPEN | input_step = STEP_POPPED)
    & exists w : WbIndex do writebacks[w].phase = WB_IDLE & !wb_table[w].valid end
    & !exists w : WbIndex do writebacks[w].phase != WB_IDLE & writebacks[w].line = a end
  ==>
  var
    entry : WbIndex;
  begin
    entry := FirstFreeEntry();
    input_step := STEP_NOTICED;
    writebacks[entry].phase := WB_NOTICED;
    writebacks[entry].core  := c;
    writebacks[entry].line  := a;
  end;
end;

-- ============================================================================
-- Environment: responses into the tracker result register
-- ============================================================================

-- One register carries at most QUEUE_DEPTH results of one core. The block's
-- queue is deeper than the four lanes, and a shallower one would stall such
-- a register for good.
function LaneOpen(core : Core) : boolean;
var
  count : LaneCount;
begin
  count := 0;
  for i : Lane do
    if i < result_count & result[i].core = core then
      count := count + 1;
    end;
  end;
  return !result_stalled & result_count < LANES & count < QUEUE_DEPTH;
end;

-- A read fill reserves a line, and the response that follows takes one.
ruleset c : Core; a : LineAddress do
  rule "read response"
    !draining
    & lines_reserved < BUFFER_LINES
    & LaneOpen(c)
    & !exists i : Lane do i < result_count & result[i].kind = RESULT_READ end
  ==>
  var
    read     : ReadId;
    buf_line : BufLine;
  begin
    input_step := STEP_ISSUING;
    read       := FirstIdleRead();
    buf_line   := FirstFreeLine();
    lines_reserved      := lines_reserved + 1;
    buf_state[buf_line] := BUF_USED;
    buf_owner[buf_line] := read;
    reads[read].phase    := READ_ISSUED;
    reads[read].core     := c;
    reads[read].line     := a;
    reads[read].buf_line := buf_line;

    result[result_count].kind     := RESULT_READ;
    result[result_count].core     := c;
    result[result_count].line     := a;
    result[result_count].read     := read;
    result[result_count].buf_line := buf_line;
    result_count := result_count + 1;
  end;
end;

ruleset w : WbIndex do
  rule "writeback completion"
    writebacks[w].phase = WB_OUTSTANDING & LaneOpen(writebacks[w].core)
  ==>
  begin
    input_step := STEP_ISSUING;
    writebacks[w].phase := WB_ISSUED;

    result[result_count].kind     := RESULT_WB;
    result[result_count].core     := writebacks[w].core;
    result[result_count].wb_index := w;
    result_count := result_count + 1;
  end;
end;

ruleset c : Core do
  rule "dataless completion"
    !draining & LaneOpen(c)
  ==>
  begin
    input_step := STEP_ISSUING;
    result[result_count].kind := RESULT_DATALESS;
    result[result_count].core := c;
    result_count := result_count + 1;
  end;
end;

-- ============================================================================
-- Environment: cores drain their queues
-- ============================================================================

function QueuedLines(core : Core) : SlotCount;
var
  count : SlotCount;
begin
  count := 0;
  for b : BufLine do
    if buf_state[b] = BUF_QUEUED & queued_core[b] = core then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure FreeLine(b : BufLine);
begin
  queue_count[queued_core[b]] := queue_count[queued_core[b]] - 1;
  undefine queued_core[b];
  buf_state[b]   := BUF_FREE;
  lines_reserved := lines_reserved - 1;
end;

ruleset c : Core do
  rule "core pops a completion"
    !draining & input_step = STEP_OPEN & queue_count[c] > QueuedLines(c)
  ==>
  begin
    input_step := STEP_POPPED;
    queue_count[c] := queue_count[c] - 1;
  end;
end;

ruleset b : BufLine do
  rule "core pops a read"
    !draining & input_step = STEP_OPEN & buf_state[b] = BUF_QUEUED
  ==>
  begin
    input_step := STEP_POPPED;
    FreeLine(b);
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================

rule "clock"
  !draining
==>
begin
  Cycle();
end;

-- ============================================================================
-- Drain: the link sends only the completions still due and every core
-- empties its queue each cycle. The weighted backlog must then fall every
-- cycle until nothing is left.
-- ============================================================================

function PendingWork() : Backlog;
var
  work : Backlog;
begin
  work := 0;
  for r : ReadId do
    switch reads[r].phase
    case READ_ISSUED:
      work := work + 5;
    case READ_HELD:
      work := work + 4;
    case READ_RELEASED:
      work := work + 3;
    case READ_DRAINING:
      work := work + 2;
    else
    end;
  end;
  for w : WbIndex do
    switch writebacks[w].phase
    case WB_NOTICED:
      work := work + 5;
    case WB_OUTSTANDING:
      work := work + 4;
    case WB_ISSUED:
      work := work + 3;
    else
    end;
  end;
  for i : Lane do
    if i < result_count & result[i].kind = RESULT_DATALESS then
      work := work + 2;
    end;
  end;
  for c : Core do
    work := work + queue_count[c];
  end;
  return work;
end;

rule "start draining"
  !draining & input_step = STEP_OPEN
==>
begin
  draining := true;
end;

rule "drain clock"
  draining
  & !exists w : WbIndex do
       writebacks[w].phase = WB_OUTSTANDING & LaneOpen(writebacks[w].core)
     end
==>
var
  before : Backlog;
begin
  before := PendingWork();
  for b : BufLine do
    if buf_state[b] = BUF_QUEUED then
      FreeLine(b);
    end;
  end;
  for c : Core do
    queue_count[c] := 0;
  end;

  Cycle();
  assert before = 0 | PendingWork() < before "drain makes no progress";
  if PendingWork() = 0 then
    draining := false;
  end;
end;

-- ============================================================================
-- Reset state
-- ============================================================================

startstate
begin
  input_step := STEP_OPEN;
  draining   := false;

  undefine result;
  result_count   := 0;
  result_stalled := false;

  undefine wb_table;
  for w : WbIndex do
    wb_table[w].valid := false;
    wb_table[w].held  := false;
  end;
  undefine next_line;
  undefine held_core;
  undefine held_read;
  release_busy := false;
  undefine release_head;
  undefine release_tail;
  slot_busy := false;
  undefine slot_line;

  undefine queued_core;
  for c : Core do
    queue_count[c] := 0;
  end;

  lines_reserved := 0;
  for b : BufLine do
    buf_state[b] := BUF_FREE;
  end;

  undefine reads;
  for r : ReadId do
    reads[r].phase := READ_IDLE;
  end;
  undefine writebacks;
  for w : WbIndex do
    writebacks[w].phase := WB_IDLE;
  end;
  undefine buf_owner;
end;

-- ============================================================================
-- Ownership
-- ============================================================================

function ListCount(first : BufLine; last : BufLine; b : BufLine) : LineCount;
var
  cursor : BufLine;
  count  : LineCount;
  steps  : LineCount;
begin
  cursor := first;
  count  := 0;
  steps  := 1;
  while true do
    if cursor = b then
      count := count + 1;
    end;
    if cursor = last then
      return count;
    end;
    if steps = BUFFER_LINES | isundefined(next_line[cursor]) then
      error "broken list";
    end;
    cursor := next_line[cursor];
    steps  := steps + 1;
  end;
end;

function PlaceCount(b : BufLine) : 0..2 * BUFFER_LINES + LANES;
var
  count : 0..2 * BUFFER_LINES + LANES;
begin
  count := 0;
  for i : Lane do
    if i < result_count & result[i].kind = RESULT_READ & result[i].buf_line = b then
      count := count + 1;
    end;
  end;
  for w : WbIndex do
    if wb_table[w].valid & wb_table[w].held then
      count := count + ListCount(wb_table[w].head, wb_table[w].tail, b);
    end;
  end;
  if release_busy then
    count := count + ListCount(release_head, release_tail, b);
  end;
  if slot_busy & slot_line = b then
    count := count + 1;
  end;
  if buf_state[b] = BUF_QUEUED then
    count := count + 1;
  end;
  return count;
end;

invariant "a line is in at most one list or queue"
  forall b : BufLine do
    PlaceCount(b) = (buf_state[b] = BUF_FREE ? 0 : 1)
  end;

function LinesIn(state : BufState) : LineCount;
var
  count : LineCount;
begin
  count := 0;
  for b : BufLine do
    if buf_state[b] = state then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Every accepted fill finds a free line when its response arrives.
invariant "a reserved line is never lost"
  lines_reserved = LinesIn(BUF_USED) + LinesIn(BUF_QUEUED);

function OwnerAgrees(b : BufLine) : boolean;
begin
  if buf_state[b] != BUF_USED then
    return true;
  end;
  return reads[buf_owner[b]].phase != READ_IDLE & reads[buf_owner[b]].buf_line = b;
end;

invariant "every used line belongs to a live read"
  forall b : BufLine do OwnerAgrees(b) end;

invariant "table entries follow their writebacks"
  forall w : WbIndex do
    wb_table[w].valid
    = (writebacks[w].phase = WB_OUTSTANDING | writebacks[w].phase = WB_ISSUED)
  end;
