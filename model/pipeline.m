-- =====================================================================
-- pipeline.m: slice pipeline, spill and parking of Creuse-HA
-- =====================================================================

const
  AGENT_COUNT      : 2;
  LINE_COUNT       : 2;
  REQUEST_COUNT    : 3;
  TRACKERS         : 2;
  FORWARD_ENTRIES  : 2;
  RESPONSE_ENTRIES : 2;
  WINDOW           : 2;
  PARK_ENTRIES     : 2;
  INPUT_CREDITS    : 2;

  -- Hold every line to arrival order, releases against reads included.
  STRICT_ORDER : false;

  -- When an agent takes read data while it has a WriteBack or Evict out.
  -- 0: at once.
  -- 1: once every line it still holds and releases has left its cache.
  -- 2: once every release of its own has had its Comp.
  AGENT_WAITS : 1;

  -- Deliberate faults, 0 for the specified design.
  -- 1: no retry conversion when the blocker retires before the verdict.
  -- 2: a new request of a parked line is not parked behind it.
  -- 3: WriteBack and Evict queue behind the reads and take no escape entry.
  BAD_VARIANT : 0;

type
  RequestId     : 0 .. REQUEST_COUNT - 1;
  RequestCount  : 0 .. REQUEST_COUNT;
  Agent         : 0 .. AGENT_COUNT - 1;
  Line          : 0 .. LINE_COUNT - 1;
  TrackerIndex  : 0 .. TRACKERS - 1;
  ForwardIndex  : 0 .. FORWARD_ENTRIES - 1;
  ResponseIndex : 0 .. RESPONSE_ENTRIES - 1;
  EntryIndex    : 0 .. 1;
  ParkIndex     : 0 .. PARK_ENTRIES - 1;
  ParkCount     : 0 .. PARK_ENTRIES;
  QueueIndex    : 0 .. REQUEST_COUNT - 1;
  CreditCount   : 0 .. INPUT_CREDITS;
  AgentCount    : 0 .. AGENT_COUNT;
  EntryCount    : 0 .. 2;

  Opcode    : enum { ReadShared, ReadUnique, WriteBack, Evict };
  Class     : enum { Reads, Releases };
  LineState : enum { Invalid, Shared, Unique };

  Verdict : enum { Accepted, LineTracked, RequestFull, ForwardFull, Retry, Behind };

  -- A request tracker, or a response entry when response is set. Owner
  -- names the request in that entry and serves the checks only.
  Blocker : record
    response : boolean;
    index    : EntryIndex;
    owner    : RequestId;
  end;

  Request : record
    live   : boolean;
    agent  : Agent;
    line   : Line;
    opcode : Opcode;
    ticket : RequestCount;
  end;

  -- -------------------------------------------------------------------
  -- Top: class queues (window then FIFO) and parking table
  -- -------------------------------------------------------------------
  QueueStatus : enum { Waiting, Sent, WaitBehind, WaitRequestPool, WaitForwardPool, WaitBlocker, OfferAgain };

  QueueEntry : record
    id       : RequestId;
    status   : QueueStatus;
    replayed : boolean;
    blocker  : Blocker;
    gone     : boolean;
  end;

  ClassQueue : record
    entry   : array [QueueIndex] of QueueEntry;
    count   : RequestCount;
    restart : boolean;
  end;

  ParkEntry : record
    id      : RequestId;
    blocker : Blocker;
    gone    : boolean;
  end;

  -- -------------------------------------------------------------------
  -- Slice: input queue, stages 6 to 9, pools and directory
  -- -------------------------------------------------------------------
  InputEntry : record
    id      : RequestId;
    restart : boolean;
  end;

  Stage : record
    id      : RequestId;
    restart : boolean;
    verdict : Verdict;
    blocker : Blocker;
    gone    : boolean;
  end;

  Phase : enum { Snooping, Writing, Reading, Ready };

  Tracker : record
    id      : RequestId;
    line    : Line;
    victim  : Line;
    phase   : Phase;
    forward : ForwardIndex;
    dirty   : boolean;
    writer  : boolean;
    read    : boolean;
    fetch   : boolean;
    busy    : boolean;
  end;

  Forward : record
    tracker : TrackerIndex;
    pending : AgentCount;
    owner   : boolean;
  end;

  ResponsePhase : enum { SendComp, WaitAck, Acked };

  Response : record
    id    : RequestId;
    line  : Line;
    ack   : boolean;
    phase : ResponsePhase;
  end;

  Directory : record
    tag     : Line;
    state   : LineState;
    sharers : array [Agent] of boolean;
    owner   : Agent;
  end;

  RetireNotice : record
    tracker  : TrackerIndex;
    moved    : ResponseIndex;
    response : ResponseIndex;
  end;

  PoolStatus : record
    requestNormal : boolean;
    forwardNormal : boolean;
  end;

var
  request   : array [RequestId] of Request;
  issued    : RequestCount;
  arrivedNow : boolean;
  arrived   : array [Line] of array [Class] of RequestCount;
  served    : array [Line] of array [Class] of RequestCount;

  queue     : array [Class] of ClassQueue;
  park      : array [ParkIndex] of ParkEntry;
  parked    : ParkCount;

  input     : array [CreditCount] of InputEntry;
  inputs    : CreditCount;
  stage6    : Stage;
  stage7    : Stage;
  stage8    : Stage;
  verdict   : Stage;
  refusing  : array [Class] of boolean;
  tracker   : array [TrackerIndex] of Tracker;
  forward   : array [ForwardIndex] of Forward;
  response  : array [ResponseIndex] of Response;
  directory : Directory;
  update    : Directory;
  notice    : RetireNotice;
  status    : PoolStatus;

-- =====================================================================
-- Helpers
-- =====================================================================

function ClassOf(opcode : Opcode) : Class;
begin
  if BAD_VARIANT != 3 & (opcode = WriteBack | opcode = Evict) then
    return Releases;
  end;
  return Reads;
end;

function IsRelease(opcode : Opcode) : boolean;
begin
  return opcode = WriteBack | opcode = Evict;
end;

function OrderClass(opcode : Opcode) : Class;
begin
  if STRICT_ORDER | !IsRelease(opcode) then
    return Reads;
  end;
  return Releases;
end;

function FreeTrackers() : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for index : TrackerIndex do
    if isundefined(tracker[index].id) then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeForwards() : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for index : ForwardIndex do
    if isundefined(forward[index].tracker) then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreeResponses() : EntryCount;
var count : EntryCount;
begin
  count := 0;
  for index : ResponseIndex do
    if isundefined(response[index].id) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Line match against request trackers (line and victim) and response entries
function TrackerHolds(line : Line; index : TrackerIndex) : boolean;
begin
  return !isundefined(tracker[index].id)
       & (tracker[index].line = line
          | (!isundefined(tracker[index].victim) & tracker[index].victim = line));
end;

function ResponseHolds(line : Line; index : ResponseIndex) : boolean;
begin
  return !isundefined(response[index].id) & response[index].line = line;
end;

function Live(blocker : Blocker) : boolean;
begin
  if blocker.response then
    return !isundefined(response[blocker.index].id) & response[blocker.index].id = blocker.owner;
  end;
  return !isundefined(tracker[blocker.index].id) & tracker[blocker.index].id = blocker.owner;
end;

function Tracked(line : Line) : boolean;
begin
  return (exists index : TrackerIndex do TrackerHolds(line, index) end)
       | (exists index : ResponseIndex do ResponseHolds(line, index) end);
end;

function NoticeNames(blocker : Blocker) : boolean;
begin
  if blocker.response then
    return !isundefined(notice.response) & notice.response = blocker.index;
  end;
  return !isundefined(notice.tracker) & notice.tracker = blocker.index;
end;

procedure FindHolder(line : Line; var blocker : Blocker);
begin
  undefine blocker;
  for index : TrackerIndex do
    if isundefined(blocker.index) & TrackerHolds(line, index) then
      blocker.response := false;
      blocker.index := index;
      blocker.owner := tracker[index].id;
    end;
  end;
  for index : ResponseIndex do
    if isundefined(blocker.index) & ResponseHolds(line, index) then
      blocker.response := true;
      blocker.index := index;
      blocker.owner := response[index].id;
    end;
  end;
end;

function OutstandingFor(agent : Agent; line : Line) : boolean;
begin
  return exists id : RequestId do
           request[id].live & request[id].agent = agent & request[id].line = line
         end;
end;

-- A replayed request is ahead of the others of its line that await replay.
function ParkedLine(line : Line; replayed : boolean) : boolean;
begin
  return exists index : ParkIndex do
           index < parked & request[park[index].id].line = line & !(replayed & park[index].gone)
         end;
end;

-- =====================================================================
-- Top: queue and parking table handling
-- =====================================================================

procedure RemoveQueueEntry(class : Class; position : QueueIndex);
begin
  for index : QueueIndex do
    if index >= position & index + 1 < queue[class].count then
      queue[class].entry[index] := queue[class].entry[index + 1];
    end;
  end;
  queue[class].count := queue[class].count - 1;
  undefine queue[class].entry[queue[class].count];
end;

procedure InsertQueueEntry(class : Class; position : QueueIndex; id : RequestId; replayed : boolean);
begin
  assert queue[class].count < REQUEST_COUNT "class queue overflow";
  for back : QueueIndex do
    if REQUEST_COUNT - 1 - back > position & REQUEST_COUNT - 1 - back <= queue[class].count then
      queue[class].entry[REQUEST_COUNT - 1 - back] := queue[class].entry[REQUEST_COUNT - 2 - back];
    end;
  end;
  undefine queue[class].entry[position];
  queue[class].entry[position].id := id;
  queue[class].entry[position].status := Waiting;
  queue[class].entry[position].replayed := replayed;
  queue[class].entry[position].gone := false;
  queue[class].count := queue[class].count + 1;
end;

procedure Park(id : RequestId; blocker : Blocker; gone : boolean);
begin
  assert parked < PARK_ENTRIES "parking table overflow";
  assert gone | Live(blocker) | NoticeNames(blocker) "request parked on an entry that has already retired";
  park[parked].id := id;
  park[parked].blocker := blocker;
  park[parked].gone := gone;
  parked := parked + 1;
end;

-- A request behind a parked one of its line takes that one's blocker.
procedure ParkBehind(id : RequestId; replayed : boolean);
var found : boolean;
begin
  found := false;
  for index : ParkIndex do
    if !found & index < parked & request[park[index].id].line = request[id].line
       & !(replayed & park[index].gone) then
      found := true;
      Park(id, park[index].blocker, park[index].gone);
    end;
  end;
end;

procedure MatchNotice(var blocker : Blocker; var gone : boolean);
begin
  if !gone & !blocker.response & !isundefined(notice.tracker) & blocker.index = notice.tracker then
    if !isundefined(notice.moved) then
      blocker.response := true;
      blocker.index := notice.moved;
    else
      gone := true;
    end;
  elsif !gone & blocker.response & !isundefined(notice.response) & blocker.index = notice.response then
    gone := true;
  end;
end;

procedure TakeVerdict();
var class : Class;
begin
  if !isundefined(verdict.id) then
    class := ClassOf(request[verdict.id].opcode);
    assert queue[class].count > 0 "verdict for an empty class queue";
    for index : QueueIndex do
      if index < queue[class].count & queue[class].entry[index].id = verdict.id then
        assert queue[class].entry[index].status = Sent "verdict for a request that was not sent";
        switch verdict.verdict
        case Accepted:
          RemoveQueueEntry(class, index);
        case LineTracked:
          queue[class].entry[index].status := WaitBlocker;
          queue[class].entry[index].blocker := verdict.blocker;
          queue[class].entry[index].gone := false;
          queue[class].restart := true;
        case RequestFull:
          queue[class].entry[index].status := WaitRequestPool;
          queue[class].restart := true;
        case ForwardFull:
          queue[class].entry[index].status := WaitForwardPool;
          queue[class].restart := true;
        case Retry:
          queue[class].entry[index].status := OfferAgain;
          queue[class].restart := true;
        case Behind:
          queue[class].entry[index].status := WaitBehind;
        end;
      end;
    end;
  end;
end;

procedure TakeNotices();
begin
  for class : Class do
    for index : QueueIndex do
      if index < queue[class].count & queue[class].entry[index].status = WaitBlocker then
        MatchNotice(queue[class].entry[index].blocker, queue[class].entry[index].gone);
      end;
    end;
  end;
  for index : ParkIndex do
    if index < parked then
      MatchNotice(park[index].blocker, park[index].gone);
    end;
  end;
end;

-- Once every verdict behind a refusal is back, park or hold the head.
procedure SettleClass(class : Class);
var head : QueueStatus;
begin
  if queue[class].count > 0
     & !(exists index : QueueIndex do index < queue[class].count & queue[class].entry[index].status = Sent end) then
    for index : QueueIndex do
      if index < queue[class].count & queue[class].entry[index].status = WaitBehind then
        queue[class].entry[index].status := Waiting;
      end;
    end;
    head := queue[class].entry[0].status;
    if head = WaitBlocker & queue[class].entry[0].gone then
      queue[class].entry[0].status := OfferAgain;
    elsif head = WaitBlocker & parked < PARK_ENTRIES then
      Park(queue[class].entry[0].id, queue[class].entry[0].blocker, false);
      RemoveQueueEntry(class, 0);
    end;
  end;
end;

-- Replay one parked request whose blocker retired, ahead of the FIFO.
procedure ReplayParked();
var chosen : ParkCount;
var class : Class;
var position : RequestCount;
begin
  chosen := PARK_ENTRIES;
  for index : ParkIndex do
    if chosen = PARK_ENTRIES & index < parked & park[index].gone then
      chosen := index;
    end;
  end;
  if chosen < PARK_ENTRIES then
    class := ClassOf(request[park[chosen].id].opcode);
    position := 0;
    for index : QueueIndex do
      if index < queue[class].count
         & (queue[class].entry[index].status != Waiting | queue[class].entry[index].replayed) then
        position := index + 1;
      end;
    end;
    if queue[class].count < REQUEST_COUNT then
      InsertQueueEntry(class, position, park[chosen].id, true);
      for index : ParkIndex do
        if index >= chosen & index + 1 < parked then
          park[index] := park[index + 1];
        end;
      end;
      parked := parked - 1;
      undefine park[parked];
    end;
  end;
end;

function Offerable(class : Class; position : QueueIndex) : boolean;
var entry : QueueEntry;
begin
  entry := queue[class].entry[position];
  switch entry.status
  case Waiting:
    return true;
  case OfferAgain:
    return true;
  case WaitRequestPool:
    return status.requestNormal;
  case WaitForwardPool:
    return status.forwardNormal;
  case WaitBlocker:
    return entry.gone;
  else
    return false;
  end;
end;

function ClassInFlight(class : Class) : boolean;
begin
  return exists index : QueueIndex do
           index < queue[class].count & queue[class].entry[index].status = Sent
         end;
end;

-- One request per cycle enters the slice input queue, releases first.
procedure SendFrom(class : Class; var sent : boolean);
var stopped : boolean;
var id : RequestId;
begin
  stopped := false;
  for index : QueueIndex do
    if !sent & !stopped & index < WINDOW & index < queue[class].count & inputs < INPUT_CREDITS then
      if queue[class].entry[index].status != Sent then
        if queue[class].entry[index].status = Waiting & BAD_VARIANT != 2
           & ParkedLine(request[queue[class].entry[index].id].line, queue[class].entry[index].replayed) then
          -- behind a parked request of its line
          if parked < PARK_ENTRIES then
            ParkBehind(queue[class].entry[index].id, queue[class].entry[index].replayed);
            RemoveQueueEntry(class, index);
          end;
          stopped := true;
        elsif Offerable(class, index)
              & (queue[class].entry[index].status = Waiting | !ClassInFlight(class)) then
          id := queue[class].entry[index].id;
          queue[class].entry[index].status := Sent;
          input[inputs].id := id;
          input[inputs].restart := queue[class].restart;
          queue[class].restart := false;
          inputs := inputs + 1;
          sent := true;
        else
          stopped := true;
        end;
      end;
    end;
  end;
end;

procedure SendOne();
var sent : boolean;
begin
  sent := false;
  SendFrom(Releases, sent);
  SendFrom(Reads, sent);
end;

-- =====================================================================
-- Slice: allocation in cycle 7
-- =====================================================================

procedure Allocate(var stage : Stage);
var id : RequestId;
var line : Line;
var agent : Agent;
var opcode : Opcode;
var class : Class;
var hit : boolean;
var victim : Line;
var needForward : boolean;
var ownerForward : boolean;
var targets : AgentCount;
var slot : TrackerIndex;
var entry : ForwardIndex;
var found : boolean;
var order : Class;
begin
  id := stage.id;
  line := request[id].line;
  agent := request[id].agent;
  opcode := request[id].opcode;
  class := ClassOf(opcode);

  -- refusal state of the class
  if refusing[class] & !stage.restart then
    stage.verdict := Behind;
    undefine stage.blocker;
    return;
  end;
  refusing[class] := false;

  -- line match from cycle 6
  if !isundefined(stage.blocker.index) then
    stage.verdict := LineTracked;
    refusing[class] := true;
    return;
  end;

  -- tag compare and victim
  hit := !isundefined(directory.tag) & directory.tag = line;
  undefine victim;
  if !hit & !IsRelease(opcode) & !isundefined(directory.tag) & directory.state != Invalid then
    victim := directory.tag;
    if Tracked(victim) then
      FindHolder(victim, stage.blocker);
      stage.gone := false;
      stage.verdict := LineTracked;
      refusing[class] := true;
      return;
    end;
  end;

  -- forwards needed
  needForward := false;
  ownerForward := false;
  targets := 0;
  if !isundefined(victim) then
    needForward := true;
    ownerForward := directory.state = Unique;
    for other : Agent do
      if (directory.state = Shared & directory.sharers[other]) | (directory.state = Unique & directory.owner = other) then
        targets := targets + 1;
      end;
    end;
  elsif hit & !IsRelease(opcode) then
    if directory.state = Unique & directory.owner != agent then
      needForward := true;
      ownerForward := true;
      targets := 1;
    elsif directory.state = Shared & opcode = ReadUnique then
      for other : Agent do
        if directory.sharers[other] & other != agent then
          targets := targets + 1;
        end;
      end;
      needForward := targets > 0;
    end;
  end;

  -- pools, with the escape entries
  if FreeTrackers() < (IsRelease(opcode) & BAD_VARIANT != 3 ? 1 : 2) then
    stage.verdict := RequestFull;
    refusing[class] := true;
    return;
  end;
  if needForward & FreeForwards() < (ownerForward ? 1 : 2) then
    stage.verdict := ForwardFull;
    refusing[class] := true;
    return;
  end;

  -- accepted
  stage.verdict := Accepted;
  order := OrderClass(opcode);
  assert request[id].ticket = served[line][order] "line served out of arrival order";
  served[line][order] := served[line][order] + 1;

  found := false;
  for index : TrackerIndex do
    if !found & isundefined(tracker[index].id) then
      found := true;
      slot := index;
    end;
  end;
  tracker[slot].id := id;
  tracker[slot].line := line;
  if isundefined(victim) then
    undefine tracker[slot].victim;
  else
    tracker[slot].victim := victim;
  end;
  tracker[slot].dirty := false;
  tracker[slot].busy := false;
  tracker[slot].read := !IsRelease(opcode);
  tracker[slot].fetch := !IsRelease(opcode);
  tracker[slot].writer := opcode = WriteBack & hit & directory.state = Unique & directory.owner = agent;
  if needForward then
    found := false;
    for index : ForwardIndex do
      if !found & isundefined(forward[index].tracker) then
        found := true;
        entry := index;
      end;
    end;
    forward[entry].tracker := slot;
    forward[entry].pending := targets;
    forward[entry].owner := ownerForward;
    tracker[slot].forward := entry;
    tracker[slot].phase := Snooping;
  else
    tracker[slot].phase := Writing;
  end;

  -- final state of the line, written in cycle 8
  update := directory;
  if !IsRelease(opcode) then
    if !hit then
      undefine update;
      update.tag := line;
      update.state := Invalid;
      for other : Agent do
        update.sharers[other] := false;
      end;
    end;
    if opcode = ReadShared then
      if update.state = Unique then
        update.sharers[update.owner] := true;
      end;
      update.state := Shared;
      update.sharers[agent] := true;
      undefine update.owner;
    else
      for other : Agent do
        update.sharers[other] := false;
      end;
      update.state := Unique;
      update.owner := agent;
    end;
  elsif hit then
    if directory.state = Unique & directory.owner = agent then
      update.state := Invalid;
      undefine update.owner;
    elsif directory.state = Shared & directory.sharers[agent] then
      update.sharers[agent] := false;
      if !(exists other : Agent do update.sharers[other] end) then
        update.state := Invalid;
      end;
    end;
  end;
end;

-- =====================================================================
-- Clock
-- =====================================================================

rule "clock"
  true
==>
var retiredTracker : TrackerIndex;
var retiredResponse : ResponseIndex;
var movedTo : ResponseIndex;
var found : boolean;
var wanted : EntryCount;
var held : boolean;
begin

  held := !isundefined(stage7.id) | !isundefined(stage8.id);

  -- top takes the slice output registers of the last cycle
  TakeVerdict();
  TakeNotices();
  for class : Class do
    SettleClass(class);
  end;

  -- retirements of this cycle
  undefine retiredTracker;
  undefine retiredResponse;
  undefine movedTo;
  found := false;
  for index : ResponseIndex do
    if !found & !isundefined(response[index].id) & response[index].phase = Acked then
      found := true;
      retiredResponse := index;
    end;
  end;
  if !found then
    for index : ResponseIndex do
      if !found & !isundefined(response[index].id) & response[index].phase = SendComp & !response[index].ack then
        found := true;
        retiredResponse := index;
      end;
    end;
  end;
  found := false;
  for index : TrackerIndex do
    if !found & !isundefined(tracker[index].id) & tracker[index].phase = Ready & !tracker[index].busy then
      wanted := (tracker[index].read ? 2 : 1);
      if BAD_VARIANT = 3 then
        wanted := 2;
      end;
      if FreeResponses() >= wanted then
        found := true;
        retiredTracker := index;
      end;
    end;
  end;

  -- cycle 8 to the verdict register, with the retry conversion
  if !isundefined(stage8.id) & stage8.verdict = LineTracked & BAD_VARIANT != 1 then
    if stage8.gone
       | (!stage8.blocker.response & !isundefined(retiredTracker) & stage8.blocker.index = retiredTracker)
       | (stage8.blocker.response & !isundefined(retiredResponse) & stage8.blocker.index = retiredResponse) then
      stage8.verdict := Retry;
      undefine stage8.blocker;
    end;
  end;
  verdict := stage8;
  if !isundefined(stage8.id) & stage8.verdict = Accepted then
    directory := update;
    undefine update;
  end;

  -- cycle 7 to cycle 8
  if !isundefined(stage7.id) then
    Allocate(stage7);
    if stage7.verdict = LineTracked
       & ((!stage7.blocker.response & !isundefined(retiredTracker) & stage7.blocker.index = retiredTracker)
          | (stage7.blocker.response & !isundefined(retiredResponse) & stage7.blocker.index = retiredResponse)) then
      stage7.gone := true;
    end;
  end;
  stage8 := stage7;

  -- cycle 6 to cycle 7, held while the set has a lookup or write ahead
  if !isundefined(stage6.id) & !held then
    stage7 := stage6;
    FindHolder(request[stage6.id].line, stage7.blocker);
    stage7.gone := !isundefined(stage7.blocker.index)
                   & ((!stage7.blocker.response & !isundefined(retiredTracker) & stage7.blocker.index = retiredTracker)
                      | (stage7.blocker.response & !isundefined(retiredResponse) & stage7.blocker.index = retiredResponse));
    undefine stage6;
  else
    undefine stage7;
  end;


  -- input queue to cycle 6
  if isundefined(stage6.id) & inputs > 0 then
    stage6.id := input[0].id;
    stage6.restart := input[0].restart;
    for index : CreditCount do
      if index + 1 < inputs then
        input[index] := input[index + 1];
      end;
    end;
    inputs := inputs - 1;
    undefine input[inputs];
  end;

  -- apply the retirements and send the notice
  undefine notice;
  if !isundefined(retiredResponse) then
    request[response[retiredResponse].id].live := false;
    undefine request[response[retiredResponse].id].agent;
    undefine request[response[retiredResponse].id].line;
    undefine request[response[retiredResponse].id].opcode;
    undefine request[response[retiredResponse].id].ticket;
    undefine response[retiredResponse];
    notice.response := retiredResponse;
  end;
  if !isundefined(retiredTracker) then
    found := false;
    for index : ResponseIndex do
      if !found & isundefined(response[index].id) then
        found := true;
        movedTo := index;
      end;
    end;
    response[movedTo].id := tracker[retiredTracker].id;
    response[movedTo].line := tracker[retiredTracker].line;
    response[movedTo].ack := tracker[retiredTracker].read;
    response[movedTo].phase := SendComp;
    undefine tracker[retiredTracker];
    notice.tracker := retiredTracker;
    notice.moved := movedTo;
  end;

  -- Comp leaves, releases retire with it next cycle
  for index : ResponseIndex do
    if !isundefined(response[index].id) & response[index].phase = SendComp & response[index].ack
       & (isundefined(movedTo) | index != movedTo) then
      response[index].phase := WaitAck;
    end;
  end;

  -- tracker progress: forwards, memory write, memory read
  for index : TrackerIndex do
    if !isundefined(tracker[index].id) & !tracker[index].busy then
      switch tracker[index].phase
      case Snooping:
        if forward[tracker[index].forward].pending = 0 then
          undefine forward[tracker[index].forward];
          undefine tracker[index].forward;
          tracker[index].phase := Writing;
        end;
      case Writing:
        if tracker[index].dirty | tracker[index].writer then
          tracker[index].dirty := false;
          tracker[index].writer := false;
          tracker[index].busy := true;
        else
          undefine tracker[index].victim;
          tracker[index].phase := Reading;
        end;
      case Reading:
        if tracker[index].fetch then
          tracker[index].fetch := false;
          tracker[index].busy := true;
        end;
        tracker[index].phase := Ready;
      end;
    end;
  end;

  -- top sends, then the pool status register
  ReplayParked();
  SendOne();
  status.requestNormal := FreeTrackers() >= 2;
  status.forwardNormal := FreeForwards() >= 2;
  arrivedNow := false;
end;

-- =====================================================================
-- Agents, memory and mesh responses
-- =====================================================================

ruleset agent : Agent; line : Line; opcode : Opcode do
  rule "request passes the permission check"
    !arrivedNow & issued < REQUEST_COUNT & !OutstandingFor(agent, line)
    & (!ParkedLine(line, false) | parked < PARK_ENTRIES | BAD_VARIANT = 2)
  ==>
  var class : Class;
  var order : Class;
  begin
    arrivedNow := true;
    request[issued].live := true;
    request[issued].agent := agent;
    request[issued].line := line;
    request[issued].opcode := opcode;
    order := OrderClass(opcode);
    request[issued].ticket := arrived[line][order];
    arrived[line][order] := arrived[line][order] + 1;
    class := ClassOf(opcode);
    if ParkedLine(line, false) & BAD_VARIANT != 2 then
      ParkBehind(issued, false);
    else
      InsertQueueEntry(class, queue[class].count, issued, false);
    end;
    issued := issued + 1;
  end;
end;

ruleset index : ForwardIndex; dirty : boolean do
  rule "forward response arrives"
    !isundefined(forward[index].tracker) & forward[index].pending > 0 & (!dirty | forward[index].owner)
  ==>
    forward[index].pending := forward[index].pending - 1;
    if dirty then
      tracker[forward[index].tracker].dirty := true;
    end;
  end;
end;

function HoldsCopy(agent : Agent; line : Line) : boolean;
begin
  return !isundefined(directory.tag) & directory.tag = line
       & ((directory.state = Shared & directory.sharers[agent])
          | (directory.state = Unique & directory.owner = agent));
end;

function ReleaseOutstanding(agent : Agent) : boolean;
begin
  return exists id : RequestId do
           request[id].live & request[id].agent = agent & IsRelease(request[id].opcode)
           & (AGENT_WAITS = 2 | HoldsCopy(agent, request[id].line))
         end;
end;

ruleset index : TrackerIndex do
  rule "memory completion arrives"
    !isundefined(tracker[index].id) & tracker[index].busy
    & !(AGENT_WAITS != 0 & tracker[index].phase = Ready & tracker[index].read
        & ReleaseOutstanding(request[tracker[index].id].agent))
  ==>
    tracker[index].busy := false;
  end;
end;

ruleset index : ResponseIndex do
  rule "CompAck arrives"
    !isundefined(response[index].id) & response[index].phase = WaitAck
  ==>
    response[index].phase := Acked;
  end;
end;

-- =====================================================================
-- Reset
-- =====================================================================

startstate
begin
  undefine request;
  for id : RequestId do
    request[id].live := false;
  end;
  issued := 0;
  arrivedNow := false;
  for line : Line do
    for class : Class do
      arrived[line][class] := 0;
      served[line][class] := 0;
    end;
  end;
  undefine queue;
  for class : Class do
    queue[class].count := 0;
    queue[class].restart := false;
    refusing[class] := false;
  end;
  undefine park;
  parked := 0;
  undefine input;
  inputs := 0;
  undefine stage6;
  undefine stage7;
  undefine stage8;
  undefine verdict;
  undefine tracker;
  undefine forward;
  undefine response;
  undefine directory;
  undefine update;
  undefine notice;
  status.requestNormal := true;
  status.forwardNormal := true;
end;

-- =====================================================================
-- Properties
-- =====================================================================

function Holders(id : RequestId) : 0 .. 8;
var count : 0 .. 8;
begin
  count := 0;
  for class : Class do
    for index : QueueIndex do
      if index < queue[class].count & queue[class].entry[index].id = id then
        count := count + 1;
      end;
    end;
  end;
  for index : ParkIndex do
    if index < parked & park[index].id = id then
      count := count + 1;
    end;
  end;
  for index : TrackerIndex do
    if !isundefined(tracker[index].id) & tracker[index].id = id then
      count := count + 1;
    end;
  end;
  for index : ResponseIndex do
    if !isundefined(response[index].id) & response[index].id = id then
      count := count + 1;
    end;
  end;
  return count;
end;

-- An accepted request is held by the slice and by the top queue until its verdict is taken.
function AcceptedInFlight(id : RequestId) : boolean;
begin
  return (!isundefined(stage8.id) & stage8.id = id & stage8.verdict = Accepted)
       | (!isundefined(verdict.id) & verdict.id = id & verdict.verdict = Accepted);
end;

ruleset id : RequestId do

  invariant "no request lost or duplicated"
    request[id].live -> (Holders(id) = 1 | (Holders(id) = 2 & AcceptedInFlight(id)));

  invariant "retired requests are held nowhere"
    (!request[id].live & id < issued) -> Holders(id) = 0;


end;

liveness "every request retires"
  forall id : RequestId do !request[id].live end;

ruleset index : ParkIndex do
  invariant "no parked request waits on an entry that has retired"
    (index < parked & !park[index].gone)
    -> (Live(park[index].blocker) | NoticeNames(park[index].blocker));
end;

invariant "a request sits in one stage at a time"
  (!isundefined(stage6.id) & !isundefined(stage7.id) -> stage6.id != stage7.id)
  & (!isundefined(stage7.id) & !isundefined(stage8.id) -> stage7.id != stage8.id);
