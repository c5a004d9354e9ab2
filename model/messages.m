-- SIZE
-- One table entry, so a second line retries. The lookup is atomic here except
-- for the window between L0 and L3, which the d2d reset can fall into.

const
  PORTS    : 2;
  LINES    : 2;
  WRITES   : 2;
  RESETS   : 1;
  DEPTH    : 3;
  GENS     : 2;

  -- The remote home keeps requests it has received across a link reset and
  -- answers them later, which is the case the generation bit exists for.
  HOME_KEEPS : true;

  -- The remote home may answer a read that it ordered before a write after it
  -- has sent that write's invalidation, with the old data.
  HOME_EARLY : true;

  -- The head of a marked claim gets a copy for one use, not a shared copy
  HEAD_USE_ONCE : true;

  -- Seeded faults, 0 for the design as planned
  -- 1: acknowledge as soon as the probe has passed L3
  -- 2: returns and invalidations are taken out of arrival order
  -- 3: misses from L3 while d2d_hold is 1 are sent
  -- 4: a second d2d reset, so the one-bit generation wraps
  -- 5: the sweep issues an entry that waits for its second step
  -- 6: the head of a marked claim is given a shared copy
  -- 7: an acknowledge held in px survives a d2d reset
  FAULT : 0;

type
  Port     : scalarset(PORTS);
  Line     : 0..LINES-1;
  Version  : 0..WRITES;
  Gen      : 0..GENS-1;
  Depth    : 0..DEPTH;
  Index    : 0..DEPTH-1;
  ListSize : 0..PORTS+1;   -- a served head stays until its second step
  ListPos  : 0..PORTS;

  PortState : enum { PORT_IDLE, PORT_PRESENTED, PORT_LOOKUP, PORT_WAITING, PORT_RETRY, PORT_EGRESS };

  PortRecord : record
    state   : PortState;
    line    : Line;
    oldest  : Version;   -- home version when the request was admitted
    version : Version;   -- version of the line held in egress
    shared  : boolean;   -- the copy may be kept by the mesh stop
    blocks  : boolean;   -- egress copy holds back the pending acknowledge
  end;

  Entry : record
    valid : boolean;
    line  : Line;
    mark  : boolean;
    size  : ListSize;
    list  : array [ListPos] of Port;
  end;

  Walk : record
    valid   : boolean;
    line    : Line;
    version : Version;
    marked  : boolean;
    size    : ListSize;
    list    : array [ListPos] of Port;
    blocks  : boolean;
    step    : boolean;   -- marked walk has served its head, second step owed
  end;

  MessageKind : enum { MSG_RETURN, MSG_INVALIDATE };

  Message : record
    kind    : MessageKind;
    line    : Line;
    gen     : Gen;
    version : Version;
  end;

  Request : record
    line  : Line;
    gen   : Gen;
    early : boolean;   -- home: ordered before the write now in progress
  end;

  MessageQueue : record
    count : Depth;
    items : array [Index] of Message;
  end;

  RequestQueue : record
    count : Depth;
    items : array [Index] of Request;
  end;

  LineQueue : record
    count : Depth;
    items : array [Index] of Line;
  end;

  HomeLine : record
    version    : Version;
    sharer     : boolean;
    pending    : boolean;   -- invalidation sent, acknowledge not yet received
  end;

  ResetPhase : enum { RESET_NONE, RESET_HOLD, RESET_SWEEP };

var
  ports      : array [Port] of PortRecord;
  entry      : Entry;
  walk       : Walk;
  gen        : Gen;
  phase      : ResetPhase;
  resets     : 0..RESETS+1;
  issue      : RequestQueue;    -- px side of the request path and the crossing
  link_req   : RequestQueue;    -- link to the home
  home_queue : RequestQueue;    -- reads the home has received and not answered
  home       : array [Line] of HomeLine;
  link_down  : MessageQueue;    -- returns and invalidations, one link order
  arrivals   : MessageQueue;    -- return buffer and invalidation crossing, in arrival order
  ack_wait   : boolean;         -- probed invalidation whose acknowledge is held
  ack_line   : Line;
  link_ack   : LineQueue;       -- acknowledge crossing and link

-- QUEUES

procedure PushMessage(var queue : MessageQueue; message : Message);
begin
  assert queue.count < DEPTH "message queue overflow";
  queue.items[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure PopMessage(var queue : MessageQueue; position : Index);
begin
  for i : Index do
    if i >= position & i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

procedure ClearMessages(var queue : MessageQueue);
begin
  undefine queue.items;
  queue.count := 0;
end;

procedure PushRequest(var queue : RequestQueue; line : Line; generation : Gen);
begin
  assert queue.count < DEPTH "request queue overflow";
  queue.items[queue.count].line := line;
  queue.items[queue.count].gen := generation;
  queue.items[queue.count].early := false;
  queue.count := queue.count + 1;
end;

procedure PopRequest(var queue : RequestQueue);
begin
  for i : Index do
    if i + 1 < queue.count then
      queue.items[i] := queue.items[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.items[queue.count];
end;

procedure ClearRequests(var queue : RequestQueue);
begin
  undefine queue.items;
  queue.count := 0;
end;

-- FUNCTIONS

procedure ClearEntry();
begin
  undefine entry;
  entry.valid := false;
end;

procedure ClearWalk();
begin
  undefine walk;
  walk.valid := false;
end;

-- Miss pulse from L3 or a second step. From the reset until sweep_start these
-- are dropped and the sweep issues the entry instead.
procedure Miss(line : Line);
begin
  if phase != RESET_NONE & FAULT != 3 then
    return;
  end;
  PushRequest(issue, line, gen);
end;

-- Requests that can still bring a current-generation return for the entry
function LiveRequests() : 0..4*DEPTH;
var n : 0..4*DEPTH;
begin
  n := 0;
  for i : Index do
    if i < issue.count & issue.items[i].gen = gen then n := n + 1; end;
    if i < link_req.count & link_req.items[i].gen = gen then n := n + 1; end;
    if i < home_queue.count & home_queue.items[i].gen = gen then n := n + 1; end;
    if i < link_down.count & link_down.items[i].kind = MSG_RETURN
       & link_down.items[i].gen = gen then n := n + 1; end;
    if i < arrivals.count & arrivals.items[i].kind = MSG_RETURN
       & arrivals.items[i].gen = gen then n := n + 1; end;
  end;
  return n;
end;

procedure HomeAnswer(request : Request);
var message : Message;
begin
  message.kind := MSG_RETURN;
  message.line := request.line;
  message.gen := request.gen;
  message.version := home[request.line].version;
  PushMessage(link_down, message);
  home[request.line].sharer := true;
end;

-- PORTS AND LOOKUP

ruleset p : Port; l : Line do
rule "port presents a request"
  ports[p].state = PORT_IDLE
==>
begin
  ports[p].state := PORT_PRESENTED;
  ports[p].line := l;
end;
end;

ruleset p : Port do
rule "retry delay ends"
  ports[p].state = PORT_RETRY
==>
begin
  ports[p].state := PORT_PRESENTED;
end;
end;

-- L0 admits no port request while d2d_hold is 1
ruleset p : Port do
rule "L0 admits the request"
  ports[p].state = PORT_PRESENTED & phase = RESET_NONE
==>
begin
  ports[p].state := PORT_LOOKUP;
  ports[p].oldest := home[ports[p].line].version;
end;
end;

ruleset p : Port do
rule "L3 merges, allocates or retries"
  ports[p].state = PORT_LOOKUP
==>
var l : Line;
begin
  l := ports[p].line;
  if entry.valid & entry.line = l then
    entry.list[entry.size] := p;
    entry.size := entry.size + 1;
    ports[p].state := PORT_WAITING;
  elsif !entry.valid then
    entry.valid := true;
    entry.line := l;
    entry.mark := false;
    entry.size := 1;
    entry.list[0] := p;
    ports[p].state := PORT_WAITING;
    Miss(l);
  else
    cover "full entry returns a retry" true;
    ports[p].state := PORT_RETRY;
  end;
end;
end;

-- REMOTE REQUEST PATH

rule "request crosses and goes out on the link"
  issue.count > 0 & phase != RESET_HOLD & link_req.count < DEPTH
==>
begin
  PushRequest(link_req, issue.items[0].line, issue.items[0].gen);
  PopRequest(issue);
end;

rule "home receives a read"
  link_req.count > 0 & home_queue.count < DEPTH
==>
begin
  PushRequest(home_queue, link_req.items[0].line, link_req.items[0].gen);
  PopRequest(link_req);
end;

-- The home answers a read only while no invalidation of its line is outstanding
rule "home answers a read"
  home_queue.count > 0 & link_down.count < DEPTH
  & (!home[home_queue.items[0].line].pending | (HOME_EARLY & home_queue.items[0].early))
==>
begin
  HomeAnswer(home_queue.items[0]);
  PopRequest(home_queue);
end;

ruleset l : Line do
rule "another agent writes the line"
  !home[l].pending & home[l].version < WRITES & link_down.count < DEPTH
==>
var message : Message;
begin
  if home[l].sharer then
    home[l].pending := true;
    for i : Index do
      if i < home_queue.count & home_queue.items[i].line = l then
        home_queue.items[i].early := true;
      end;
    end;
    message.kind := MSG_INVALIDATE;
    message.line := l;
    undefine message.gen;
    message.version := home[l].version;
    PushMessage(link_down, message);
  else
    home[l].version := home[l].version + 1;
  end;
end;
end;

rule "home receives an acknowledge"
  link_ack.count > 0
==>
var l : Line;
begin
  l := link_ack.items[0];
  assert home[l].pending "acknowledge that the home did not expect";
  home[l].pending := false;
  home[l].sharer := false;
  home[l].version := home[l].version + 1;
  for i : Index do
    if i < home_queue.count then home_queue.items[i].early := false; end;
  end;
  for i : Index do
    if i + 1 < link_ack.count then link_ack.items[i] := link_ack.items[i + 1]; end;
  end;
  link_ack.count := link_ack.count - 1;
  undefine link_ack.items[link_ack.count];
end;

rule "link delivers a return or an invalidation"
  link_down.count > 0 & arrivals.count < DEPTH & phase != RESET_HOLD
==>
begin
  PushMessage(arrivals, link_down.items[0]);
  PopMessage(link_down, 0);
end;

-- CLAIM AND PROBE, IN ARRIVAL ORDER

-- Stale generation returns are dropped before they reach the claim
rule "stale return dropped"
  arrivals.count > 0 & arrivals.items[0].kind = MSG_RETURN & arrivals.items[0].gen != gen
==>
begin
  cover "stale return dropped" true;
  PopMessage(arrivals, 0);
end;

ruleset position : Index do
rule "fan-out claims the return"
  position < arrivals.count
  & arrivals.items[position].kind = MSG_RETURN & arrivals.items[position].gen = gen
  & !walk.valid
  & (position = 0 | (FAULT = 2 & position = 1))
==>
var message : Message;
begin
  message := arrivals.items[position];
  assert entry.valid & entry.line = message.line "return for an entry that is not pending";
  walk.valid := true;
  walk.line := message.line;
  walk.version := message.version;
  walk.marked := entry.mark;
  walk.size := entry.size;
  walk.list := entry.list;
  walk.blocks := false;
  walk.step := false;
  if !entry.mark then
    ClearEntry();
  else
    cover "marked claim" true;
  end;
  PopMessage(arrivals, position);
end;
end;

ruleset position : Index do
rule "probe passes L3"
  position < arrivals.count & arrivals.items[position].kind = MSG_INVALIDATE & !ack_wait
  & (position = 0 | (FAULT = 2 & position = 1))
==>
var l : Line;
begin
  l := arrivals.items[position].line;
  if entry.valid & entry.line = l then
    entry.mark := true;
    cover "probe marks the entry" true;
    if walk.valid & walk.step then
      cover "probe during a second step" true;
    end;
  end;
  -- Copies of the old line still on their way out hold the acknowledge back
  if FAULT != 1 then
    if walk.valid & walk.line = l then
      cover "probe during a walk of its line" true;
      walk.blocks := true;
    end;
    for p : Port do
      if ports[p].state = PORT_EGRESS & ports[p].line = l then
        ports[p].blocks := true;
      end;
    end;
  end;
  ack_wait := true;
  ack_line := l;
  PopMessage(arrivals, position);
end;
end;

rule "acknowledge goes out"
  ack_wait & !(walk.valid & walk.blocks) & link_ack.count < DEPTH
  & forall p : Port do !(ports[p].state = PORT_EGRESS & ports[p].blocks) end
==>
begin
  link_ack.items[link_ack.count] := ack_line;
  link_ack.count := link_ack.count + 1;
  ack_wait := false;
  undefine ack_line;
end;

-- FAN-OUT

rule "walk broadcasts to the next waiter"
  walk.valid & !walk.step & walk.size > 0
==>
var p : Port;
begin
  p := walk.list[0];
  assert ports[p].state = PORT_WAITING & ports[p].line = walk.line
    "data for a request that is not waiting";
  assert walk.version >= ports[p].oldest "data older than the request";
  ports[p].state := PORT_EGRESS;
  ports[p].version := walk.version;
  ports[p].blocks := walk.blocks;
  -- The head of a marked claim gets the line for one use only
  ports[p].shared := !walk.marked | !HEAD_USE_ONCE | FAULT = 6;
  for i : ListPos do
    if i + 1 < walk.size then walk.list[i] := walk.list[i + 1]; end;
  end;
  walk.size := walk.size - 1;
  undefine walk.list[walk.size];
  if walk.marked then
    walk.step := true;
  elsif walk.size = 0 then
    ClearWalk();
  end;
end;

-- Second step of a marked claim: the rest of the list is issued again. It waits
-- for the end of d2d_hold, and the sweep leaves its entry alone.
rule "second step"
  walk.valid & walk.step & phase = RESET_NONE
==>
begin
  assert entry.valid & entry.mark & entry.line = walk.line "second step on an entry that is not marked";
  assert entry.size > 0 "second step on an empty list";
  for i : ListPos do
    if i + 1 < entry.size then entry.list[i] := entry.list[i + 1]; end;
  end;
  entry.size := entry.size - 1;
  undefine entry.list[entry.size];
  if entry.size = 0 then
    ClearEntry();
  else
    entry.mark := false;
    Miss(entry.line);
  end;
  ClearWalk();
end;

ruleset p : Port do
rule "line leaves the egress queue"
  ports[p].state = PORT_EGRESS
==>
begin
  assert !ports[p].shared | ports[p].version = home[ports[p].line].version
    "waiter given a line that the home has invalidated";
  ports[p].state := PORT_IDLE;
  undefine ports[p].line;
  undefine ports[p].oldest;
  undefine ports[p].version;
  undefine ports[p].blocks;
  undefine ports[p].shared;
end;
end;

-- D2D RESET

rule "d2d reset"
  resets < RESETS + (FAULT = 4 ? 1 : 0) & phase = RESET_NONE
==>
var message : Message;
begin
  resets := resets + 1;
  phase := RESET_HOLD;
  gen := (gen + 1) % GENS;
  ClearRequests(issue);
  ClearRequests(link_req);
  ClearMessages(link_down);
  ClearMessages(arrivals);
  undefine link_ack.items;
  link_ack.count := 0;
  -- The home sends every unacknowledged invalidation again, so an
  -- acknowledge still held in px is dropped.
  if FAULT != 7 then
    ack_wait := false;
    undefine ack_line;
  end;
  for l : Line do
    if home[l].pending then
      message.kind := MSG_INVALIDATE;
      message.line := l;
      undefine message.gen;
      message.version := home[l].version;
      PushMessage(link_down, message);
    end;
  end;
  if !HOME_KEEPS then
    ClearRequests(home_queue);
  end;
end;

rule "d2d reset ends, sweep starts"
  phase = RESET_HOLD
==>
begin
  phase := RESET_SWEEP;
end;

-- Every op admitted before the hold has passed L3 when the sweep starts, because
-- the reset lasts longer than the pipeline
rule "sweep issues every valid entry"
  phase = RESET_SWEEP
  & forall p : Port do ports[p].state != PORT_LOOKUP end
==>
begin
  if entry.valid then
    if walk.valid & walk.marked & FAULT != 5 then
      cover "sweep skips an entry waiting for its second step" true;
    else
      cover "sweep issues a pending entry" true;
      PushRequest(issue, entry.line, gen);
    end;
  end;
  phase := RESET_NONE;
end;

startstate
begin
  for p : Port do
    undefine ports[p];
    ports[p].state := PORT_IDLE;
  end;
  ClearEntry();
  ClearWalk();
  gen := 0;
  phase := RESET_NONE;
  resets := 0;
  ClearRequests(issue);
  ClearRequests(link_req);
  ClearRequests(home_queue);
  for l : Line do
    home[l].version := 0;
    home[l].sharer := false;
    home[l].pending := false;
  end;
  ClearMessages(link_down);
  ClearMessages(arrivals);
  ack_wait := false;
  undefine ack_line;
  undefine link_ack.items;
  link_ack.count := 0;
end;

-- PROPERTIES

invariant "at most one live request per entry"
  LiveRequests() <= 1;

invariant "a pending entry always has its request or its second step"
  !entry.valid | phase != RESET_NONE | LiveRequests() = 1
  | (walk.valid & walk.marked);

ruleset p : Port do
  liveness "every request is eventually served"
    ports[p].state = PORT_IDLE;
end;

ruleset l : Line do
  liveness "every invalidation is eventually acknowledged"
    !home[l].pending;
end;
