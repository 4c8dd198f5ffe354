-- =====================================================================
-- message.m: message-level coherence protocol of Creuse-HA
-- =====================================================================

const
  AGENT_COUNT : 3;
  LINE_COUNT  : 1;
  VALUE_COUNT : 2;

  -- Deliberate faults, 0 for the real protocol.
  -- 1: the home frees the line when it sends Comp, not at CompAck.
  -- 2: the home starts any waiting request of a line, not the oldest.
  -- 3: an agent drops its copy when it sends WriteBack or Evict.
  BAD_VARIANT : 0;

  TICKET_COUNT : 2 * AGENT_COUNT;

type
  Agent  : scalarset(AGENT_COUNT);
  Line   : scalarset(LINE_COUNT);
  Value  : 0 .. VALUE_COUNT - 1;
  Ticket : 0 .. TICKET_COUNT - 1;
  Count  : 0 .. AGENT_COUNT;

  LineState : enum { Invalid, Shared, Unique };

  Opcode : enum {
    ReadShared, ReadUnique, CleanUnique, WriteBack, Evict,
    SnpInv, SnpToShared, SnpToInvalid,
    SnpResp, CompAck,
    Comp,
    MemRead, MemWrite, MemDone, MemData
  };

  -- one message at most per channel, agent and line
  Channel : enum { RequestChannel, ForwardChannel, ResponseChannel, GrantChannel, DataChannel, MemoryChannel, CompletionChannel };

  Message : record
    opcode : Opcode;
    line   : Line;
    agent  : Agent;
    state  : LineState;
    dirty  : boolean;
    value  : Value;
  end;

  -- -------------------------------------------------------------------
  -- Agent view of one line
  -- -------------------------------------------------------------------
  Cache : record
    state   : LineState;
    dirty   : boolean;
    value   : Value;
    pending : Opcode;
    granted : LineState;
    fill    : Value;
  end;

  -- -------------------------------------------------------------------
  -- Home view of one line
  -- -------------------------------------------------------------------
  Phase : enum { Idle, Snoop, Write, Read, WaitAck };

  Waiting : record
    agent  : Agent;
    opcode : Opcode;
    value  : Value;
    ticket : Ticket;
  end;

  Home : record
    state     : LineState;
    sharers   : array [Agent] of boolean;
    owner     : Agent;
    phase     : Phase;
    requester : Agent;
    opcode    : Opcode;
    responses : Count;
    writer    : Agent;
    value     : Value;
    needRead  : boolean;
    queue     : array [Count] of Waiting;
    queued    : Count;
    arrived   : Ticket;
    started   : Ticket;
  end;

var
  network : array [Channel] of array [Agent] of array [Line] of Message;
  cache   : array [Agent] of array [Line] of Cache;
  home    : array [Line] of Home;
  memory  : array [Line] of Value;
  latest  : array [Line] of Value;

-- =====================================================================
-- Helpers
-- =====================================================================

function ChannelOf(opcode : Opcode) : Channel;
begin
  switch opcode
  case ReadShared, ReadUnique, CleanUnique, WriteBack, Evict:
    return RequestChannel;
  case SnpInv, SnpToShared, SnpToInvalid:
    return ForwardChannel;
  case SnpResp, CompAck:
    return ResponseChannel;
  case Comp:
    return GrantChannel;
  case MemData:
    return DataChannel;
  case MemRead, MemWrite:
    return MemoryChannel;
  else
    return CompletionChannel;
  end;
end;

-- The network is unordered, so each message waits in a slot of its own.
procedure Post(message : Message);
begin
  alias slot : network[ChannelOf(message.opcode)][message.agent][message.line] do
    assert isundefined(slot.opcode) "two messages in one channel slot";
    slot := message;
  end;
end;

function InFlight(line : Line) : boolean;
begin
  return exists channel : Channel do
           exists agent : Agent do !isundefined(network[channel][agent][line].opcode) end
         end;
end;

function WriteInFlight(line : Line) : boolean;
begin
  return exists agent : Agent do
           !isundefined(network[MemoryChannel][agent][line].opcode)
           & network[MemoryChannel][agent][line].opcode = MemWrite
         end;
end;

procedure Send(opcode : Opcode; line : Line; agent : Agent);
var message : Message;
begin
  undefine message;
  message.opcode := opcode;
  message.line := line;
  message.agent := agent;
  Post(message);
end;

procedure SendState(opcode : Opcode; line : Line; agent : Agent; state : LineState);
var message : Message;
begin
  undefine message;
  message.opcode := opcode;
  message.line := line;
  message.agent := agent;
  message.state := state;
  Post(message);
end;

procedure SendValue(opcode : Opcode; line : Line; agent : Agent; dirty : boolean; value : Value);
var message : Message;
begin
  undefine message;
  message.opcode := opcode;
  message.line := line;
  message.agent := agent;
  message.dirty := dirty;
  message.value := value;
  Post(message);
end;

procedure SendResponse(line : Line; agent : Agent; dirty : boolean; value : Value);
var message : Message;
begin
  undefine message;
  message.opcode := SnpResp;
  message.line := line;
  message.agent := agent;
  message.dirty := dirty;
  if dirty then
    message.value := value;
  end;
  Post(message);
end;

function IsRequest(opcode : Opcode) : boolean;
begin
  return opcode = ReadShared | opcode = ReadUnique | opcode = CleanUnique
       | opcode = WriteBack | opcode = Evict;
end;

function IsForward(opcode : Opcode) : boolean;
begin
  return opcode = SnpInv | opcode = SnpToShared | opcode = SnpToInvalid;
end;

function IsRead(opcode : Opcode) : boolean;
begin
  return opcode = ReadShared | opcode = ReadUnique | opcode = CleanUnique;
end;

-- A copy under WriteBack or Evict is kept only to answer forwards.
function Usable(agent : Agent; line : Line) : boolean;
begin
  return cache[agent][line].state != Invalid
       & (isundefined(cache[agent][line].pending)
          | IsRead(cache[agent][line].pending));
end;

function SharerCount(line : Line) : Count;
var count : Count;
begin
  count := 0;
  for agent : Agent do
    if home[line].sharers[agent] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure ClearSharers(line : Line);
begin
  for agent : Agent do
    home[line].sharers[agent] := false;
  end;
end;

procedure DropSharer(line : Line; agent : Agent);
begin
  home[line].sharers[agent] := false;
  if SharerCount(line) = 0 then
    home[line].state := Invalid;
  end;
end;

procedure FreeLine(line : Line);
begin
  home[line].phase := Idle;
  undefine home[line].requester;
  undefine home[line].opcode;
  undefine home[line].writer;
  undefine home[line].value;
  undefine home[line].needRead;
  home[line].responses := 0;
  if home[line].queued = 0 then
    home[line].arrived := 0;
    home[line].started := 0;
  end;
end;

-- Memory operations go out one at a time, MemWrite first.
procedure NextMemory(line : Line);
begin
  if !isundefined(home[line].writer) then
    home[line].phase := Write;
    SendValue(MemWrite, line, home[line].writer, true, home[line].value);
    undefine home[line].writer;
  elsif home[line].needRead then
    home[line].phase := Read;
    home[line].needRead := false;
    Send(MemRead, line, home[line].requester);
  else
    SendState(Comp, line, home[line].requester,
              IsRead(home[line].opcode) ? (home[line].opcode = ReadShared ? Shared : Unique) : Invalid);
    if IsRead(home[line].opcode) & BAD_VARIANT != 1 then
      home[line].phase := WaitAck;
    else
      FreeLine(line);
    end;
  end;
end;

-- Directory decision and forwards
procedure StartTransaction(line : Line; index : Count);
var requester : Agent;
var opcode : Opcode;
var owner : Agent;
begin
  requester := home[line].queue[index].agent;
  opcode := home[line].queue[index].opcode;
  assert home[line].queue[index].ticket = home[line].started "transactions start out of arrival order";
  home[line].started := (home[line].started + 1) % TICKET_COUNT;

  home[line].requester := requester;
  home[line].opcode := opcode;
  home[line].responses := 0;
  home[line].needRead := false;
  undefine home[line].writer;
  undefine home[line].value;
  if home[line].state = Unique then
    owner := home[line].owner;
  else
    owner := requester;
  end;

  switch opcode
  case ReadShared:
    home[line].needRead := true;
    if home[line].state = Unique & owner != requester then
      Send(SnpToShared, line, owner);
      home[line].responses := 1;
      ClearSharers(line);
      home[line].sharers[owner] := true;
    elsif home[line].state = Unique then
      ClearSharers(line);
    end;
    home[line].state := Shared;
    home[line].sharers[requester] := true;
    undefine home[line].owner;

  case ReadUnique, CleanUnique:
    home[line].needRead := !(opcode = CleanUnique & home[line].state = Shared & home[line].sharers[requester]);
    if home[line].state = Shared then
      for agent : Agent do
        if home[line].sharers[agent] & agent != requester then
          Send(SnpInv, line, agent);
          home[line].responses := home[line].responses + 1;
        end;
      end;
    elsif home[line].state = Unique & owner != requester then
      Send(SnpToInvalid, line, owner);
      home[line].responses := 1;
    end;
    home[line].state := Unique;
    ClearSharers(line);
    home[line].owner := requester;

  case WriteBack, Evict:
    if home[line].state = Unique & owner = requester then
      if opcode = WriteBack then
        home[line].writer := requester;
        home[line].value := home[line].queue[index].value;
      end;
      home[line].state := Invalid;
      undefine home[line].owner;
    elsif home[line].state = Shared & home[line].sharers[requester] then
      DropSharer(line, requester);
    end;
  end;

  -- take the entry out of the queue
  for position : Count do
    if position >= index & position + 1 < home[line].queued then
      home[line].queue[position] := home[line].queue[position + 1];
    end;
  end;
  home[line].queued := home[line].queued - 1;
  undefine home[line].queue[home[line].queued];

  if home[line].responses > 0 then
    home[line].phase := Snoop;
  else
    NextMemory(line);
  end;
end;

-- =====================================================================
-- Agents
-- =====================================================================

ruleset agent : Agent; line : Line do

  rule "agent sends ReadShared"
    isundefined(cache[agent][line].pending) & cache[agent][line].state = Invalid
  ==>
    cache[agent][line].pending := ReadShared;
    Send(ReadShared, line, agent);
  end;

  rule "agent sends ReadUnique"
    isundefined(cache[agent][line].pending) & cache[agent][line].state != Unique
  ==>
    cache[agent][line].pending := ReadUnique;
    Send(ReadUnique, line, agent);
  end;

  rule "agent sends CleanUnique"
    isundefined(cache[agent][line].pending) & cache[agent][line].state = Shared
  ==>
    cache[agent][line].pending := CleanUnique;
    Send(CleanUnique, line, agent);
  end;

  rule "agent sends WriteBack"
    isundefined(cache[agent][line].pending) & cache[agent][line].state = Unique
  ==>
    cache[agent][line].pending := WriteBack;
    SendValue(WriteBack, line, agent, cache[agent][line].dirty, cache[agent][line].value);
    if BAD_VARIANT = 3 then
      cache[agent][line].state := Invalid;
      cache[agent][line].dirty := false;
      undefine cache[agent][line].value;
    end;
  end;

  rule "agent sends Evict"
    isundefined(cache[agent][line].pending) & cache[agent][line].state != Invalid & !cache[agent][line].dirty
  ==>
    cache[agent][line].pending := Evict;
    Send(Evict, line, agent);
    if BAD_VARIANT = 3 then
      cache[agent][line].state := Invalid;
      undefine cache[agent][line].value;
    end;
  end;

  ruleset value : Value do
    rule "agent writes its unique copy"
      isundefined(cache[agent][line].pending) & cache[agent][line].state = Unique
    ==>
      cache[agent][line].value := value;
      cache[agent][line].dirty := true;
      latest[line] := value;
    end;
  end;

  -- A read completes once both the Comp and the data are in.
  rule "agent completes a read"
    !isundefined(cache[agent][line].granted)
    & (!isundefined(cache[agent][line].fill)
       | (cache[agent][line].pending = CleanUnique & cache[agent][line].state = Shared))
  ==>
    if !isundefined(cache[agent][line].fill) then
      cache[agent][line].value := cache[agent][line].fill;
    end;
    cache[agent][line].state := cache[agent][line].granted;
    cache[agent][line].dirty := false;
    undefine cache[agent][line].pending;
    undefine cache[agent][line].granted;
    undefine cache[agent][line].fill;
    Send(CompAck, line, agent);
  end;

end;

-- =====================================================================
-- Message delivery
-- =====================================================================

ruleset channel : Channel; target : Agent; address : Line do

  -- requests pass the permission check in the order they reach the home
  rule "home takes a request"
    !isundefined(network[channel][target][address].opcode)
    & IsRequest(network[channel][target][address].opcode)
  ==>
    alias message : network[channel][target][address]; line : home[network[channel][target][address].line] do
      line.queue[line.queued].agent := message.agent;
      line.queue[line.queued].opcode := message.opcode;
      line.queue[line.queued].ticket := line.arrived;
      if message.opcode = WriteBack then
        line.queue[line.queued].value := message.value;
      end;
      line.queued := line.queued + 1;
      line.arrived := (line.arrived + 1) % TICKET_COUNT;
    end;
    undefine network[channel][target][address];
  end;

  rule "agent takes a forward"
    !isundefined(network[channel][target][address].opcode)
    & IsForward(network[channel][target][address].opcode)
  ==>
    alias message : network[channel][target][address]; entry : cache[network[channel][target][address].agent][network[channel][target][address].line] do
      switch message.opcode
      case SnpInv:
        assert entry.state = Shared "SnpInv to an agent that is not a sharer";
        entry.state := Invalid;
        undefine entry.value;
        SendResponse(message.line, message.agent, false, 0);
      case SnpToShared:
        assert entry.state = Unique "SnpToShared to an agent that is not the owner";
        SendResponse(message.line, message.agent, entry.dirty, entry.value);
        entry.state := Shared;
        entry.dirty := false;
      case SnpToInvalid:
        assert entry.state = Unique "SnpToInvalid to an agent that is not the owner";
        SendResponse(message.line, message.agent, entry.dirty, entry.value);
        entry.state := Invalid;
        entry.dirty := false;
        undefine entry.value;
      end;
    end;
    undefine network[channel][target][address];
  end;

  rule "home takes SnpResp"
    !isundefined(network[channel][target][address].opcode)
    & network[channel][target][address].opcode = SnpResp
  ==>
    alias message : network[channel][target][address]; line : home[network[channel][target][address].line] do
      assert line.phase = Snoop & line.responses > 0 "SnpResp that the home does not expect";
      line.responses := line.responses - 1;
      if message.dirty then
        line.writer := message.agent;
        line.value := message.value;
      end;
      if line.responses = 0 then
        NextMemory(message.line);
      end;
    end;
    undefine network[channel][target][address];
  end;

  rule "home takes CompAck"
    !isundefined(network[channel][target][address].opcode)
    & network[channel][target][address].opcode = CompAck
  ==>
    alias message : network[channel][target][address]; line : home[network[channel][target][address].line] do
      assert line.phase = WaitAck & line.requester = message.agent "CompAck that the home does not expect";
      FreeLine(message.line);
    end;
    undefine network[channel][target][address];
  end;

  rule "agent takes Comp"
    !isundefined(network[channel][target][address].opcode)
    & network[channel][target][address].opcode = Comp
  ==>
    alias message : network[channel][target][address]; entry : cache[network[channel][target][address].agent][network[channel][target][address].line] do
      assert !isundefined(entry.pending) & isundefined(entry.granted) "Comp that the agent does not expect";
      if IsRead(entry.pending) then
        assert message.state = (entry.pending = ReadShared ? Shared : Unique) "Comp with the wrong state";
        entry.granted := message.state;
      else
        assert message.state = Invalid "Comp of a release with a valid state";
        entry.state := Invalid;
        entry.dirty := false;
        undefine entry.value;
        undefine entry.pending;
      end;
    end;
    undefine network[channel][target][address];
  end;

  rule "agent takes data"
    !isundefined(network[channel][target][address].opcode)
    & network[channel][target][address].opcode = MemData
  ==>
    alias message : network[channel][target][address]; entry : cache[network[channel][target][address].agent][network[channel][target][address].line] do
      assert !isundefined(entry.pending) & isundefined(entry.fill) "data that the agent does not expect";
      assert IsRead(entry.pending) "data for a release";
      assert message.value = latest[message.line] "read returns a stale value";
      entry.fill := message.value;
    end;
    undefine network[channel][target][address];
  end;

  -- memory completes in any order, a MemRead never passes a MemWrite of its line
  rule "memory serves a request"
    !isundefined(network[channel][target][address].opcode)
    & (network[channel][target][address].opcode = MemWrite
       | (network[channel][target][address].opcode = MemRead & !WriteInFlight(network[channel][target][address].line)))
  ==>
    alias message : network[channel][target][address] do
      if message.opcode = MemWrite then
        memory[message.line] := message.value;
      else
        SendValue(MemData, message.line, message.agent, false, memory[message.line]);
      end;
      Send(MemDone, message.line, message.agent);
    end;
    undefine network[channel][target][address];
  end;

  rule "home takes a memory completion"
    !isundefined(network[channel][target][address].opcode)
    & network[channel][target][address].opcode = MemDone
  ==>
    alias message : network[channel][target][address]; line : home[network[channel][target][address].line] do
      assert line.phase = Write | line.phase = Read "memory completion that the home does not expect";
      NextMemory(message.line);
    end;
    undefine network[channel][target][address];
  end;

end;

-- =====================================================================
-- Home scheduling
-- =====================================================================

ruleset line : Line; index : Count do
  rule "home starts a transaction"
    home[line].phase = Idle & index < home[line].queued & (index = 0 | BAD_VARIANT = 2)
  ==>
    StartTransaction(line, index);
  end;
end;

-- =====================================================================
-- Reset
-- =====================================================================

startstate
begin
  undefine network;
  for line : Line do
    for agent : Agent do
      cache[agent][line].state := Invalid;
      cache[agent][line].dirty := false;
      undefine cache[agent][line].value;
      undefine cache[agent][line].pending;
      undefine cache[agent][line].granted;
      undefine cache[agent][line].fill;
    end;
    home[line].state := Invalid;
    ClearSharers(line);
    undefine home[line].owner;
    undefine home[line].queue;
    home[line].queued := 0;
    home[line].arrived := 0;
    home[line].started := 0;
    FreeLine(line);
    memory[line] := 0;
    latest[line] := 0;
  end;
end;

-- =====================================================================
-- Properties
-- =====================================================================

ruleset line : Line do

  invariant "single writer"
    forall owner : Agent do
      Usable(owner, line) & cache[owner][line].state = Unique
      -> forall other : Agent do other = owner | !Usable(other, line) end
    end;

  invariant "every copy holds the last written value"
    forall agent : Agent do
      Usable(agent, line) -> cache[agent][line].value = latest[line]
    end;

  invariant "clean memory holds the last written value"
    (home[line].phase = Idle & home[line].queued = 0
     & forall agent : Agent do !cache[agent][line].dirty & isundefined(cache[agent][line].pending) end
     & !InFlight(line))
    -> memory[line] = latest[line];

  invariant "directory covers every settled copy"
    home[line].phase = Idle
    -> forall agent : Agent do
         isundefined(cache[agent][line].pending)
         -> (cache[agent][line].state = Unique -> (home[line].state = Unique & home[line].owner = agent))
          & (cache[agent][line].state = Shared -> (home[line].state = Shared & home[line].sharers[agent]))
       end;

end;

ruleset agent : Agent; line : Line do
  liveness "every request completes"
    isundefined(cache[agent][line].pending);
end;
