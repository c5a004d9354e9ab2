-- SIZE
-- Pair 0 holds sets 0 and 1 in its bank 0 and set 2 in its bank 1, three sets
-- for two images, so the claim and L0 compete for images and for bank 0. Set 0
-- holds TAGS lines and fills, the other sets one line each. With OTHER_PAIR
-- the last set is in pair 1 instead. Two requests fill set 0 when a marked
-- entry keeps its served head, and four slots run short.

const
  REQUESTS : 2;
  SETS     : 3;
  OTHER_PAIR : false;
  TAGS     : 3;
  WAYS     : 2;
  SLOTS    : 4;
  IMAGES   : 2;
  WALKS    : 1;

  -- Progress is proved only at the smaller sizes, because the safety run at
  -- this size alone takes most of the five minutes
  PROGRESS : false;

  -- Seeded faults, 0 for the RTL as it stands
  -- 1: the compare ignores L3's update of its image
  -- 2: the claim is ordered after the compare instead of before it
  -- 3: an image held by L1 is taken for another set
  -- 4: the second step uses the count seen by the claim
  -- 5: L0 takes the only free image beside the claim
  -- 6: the unmarked claim leaves its reserved slot allocated
  -- 7: L0 reads its bank beside the claim's read of another set
  -- 8: L0 keeps its set's image when the claim takes it
  -- 9: the set-filled bit is written two cycles after its bank write
  -- 10: the walk reads while the waiter write buffer cannot drain
  FAULT : 0;

type
  Request  : scalarset(REQUESTS);
  SetIndex : 0..SETS-1;
  Tag      : scalarset(TAGS);
  Line     : record set : SetIndex; tag : Tag; end;   -- tag of set 0 only
  Way      : 0..WAYS-1;
  Slot     : scalarset(SLOTS);
  PairId   : 0..1;
  BankId   : 0..1;
  ImageId  : 0..IMAGES-1;
  Count    : 0..REQUESTS+1;   -- a served head counts until its second step
  WalkId   : 0..WALKS-1;

  Entry : record
    valid : boolean;
    line  : Line;
    mark  : boolean;
    head  : Slot;
    tail  : Slot;
    count : Count;
  end;

  SetImage : array [Way] of Entry;

  Image : record
    used  : boolean;
    dirty : boolean;
    set   : SetIndex;
    data  : SetImage;   -- undefined from its take until its first write
  end;

  Filling : record
    valid : boolean;
    set   : SetIndex;
    value : boolean;
  end;

  SlotKind : enum { SLOT_FREE, SLOT_SPARE, SLOT_TAKEN, SLOT_RESERVED, SLOT_WAITER };

  WaiterSlot : record
    kind    : SlotKind;
    request : Request;
    next    : Slot;
  end;

  RequestState : enum { REQ_IDLE, REQ_PRESENTED, REQ_LOOKUP, REQ_WAITING,
                        REQ_RETRY_OWED, REQ_RETRY_DELAY };

  RequestRecord : record
    state : RequestState;
    line  : Line;
    ahead : array [Request] of boolean;
  end;

  OpKind : enum { OP_REQUEST, OP_PROBE, OP_STEP };
  Source : enum { FROM_IMAGE, FROM_BANK, FROM_ZERO };

  -- L0, L1 and L2 registers of the operation
  Stage : record
    valid   : boolean;
    kind    : OpKind;
    request : Request;
    line    : Line;
    way     : Way;      -- second step: its way; L2: the way chosen
    next    : Slot;     -- second step: the new head
    count   : Count;    -- second step: count seen by the claim (fault 4 only)
    image   : ImageId;
    source  : Source;
    data    : SetImage; -- L1: bank read data; L2: the set
    hit     : boolean;
    room    : boolean;
  end;

  ClaimStage : record
    valid  : boolean;
    set    : SetIndex;
    way    : Way;
    line   : Line;
    image  : ImageId;
    source : Source;
    data   : SetImage;
  end;

  Walk : record
    valid     : boolean;
    line      : Line;
    set       : SetIndex;
    way       : Way;
    marked    : boolean;
    slot      : Slot;
    remaining : Count;
    count     : Count;
  end;

  Step : record
    valid : boolean;
    line  : Line;
    way   : Way;
    next  : Slot;
    count : Count;
  end;

  RemoteState : enum { REMOTE_NONE, REMOTE_FLIGHT, REMOTE_RETURNED };

  Remote : record
    state : RemoteState;
    line  : Line;
  end;

  Pick : enum { PICK_REQUEST, PICK_PROBE, PICK_STEP, PICK_NONE };

  ProbeState : enum { PROBE_NONE, PROBE_VALID, PROBE_TAKEN };

var
  bank      : array [SetIndex] of SetImage;
  filled    : array [SetIndex] of boolean;
  filling   : array [PairId] of array [BankId] of Filling;
  late      : array [PairId] of array [BankId] of Filling;   -- fault 9 only
  images    : array [PairId] of array [ImageId] of Image;
  shadow    : array [SetIndex] of SetImage;
  slots     : array [Slot] of WaiterSlot;
  written   : boolean;   -- waiter write buffer, one entry held at most
  writing   : Slot;
  requests  : array [Request] of RequestRecord;
  level0    : Stage;
  level1    : Stage;
  level2    : Stage;
  claim     : ClaimStage;
  walks     : array [WalkId] of Walk;
  step      : Step;
  remote    : array [SetIndex] of array [Way] of Remote;
  ret_valid : boolean;
  ret_set   : SetIndex;
  ret_way   : Way;
  probe     : ProbeState;
  probe_line: Line;
  spare     : array [0..1] of Slot;
  spares    : 0..2;

-- FUNCTIONS

function SameLine(a : Line; b : Line) : boolean;
begin
  if a.set != b.set then return false; end;
  if a.set != 0 then return true; end;
  return a.tag = b.tag;
end;

function PairOf(set : SetIndex) : PairId;
begin
  if OTHER_PAIR & set = SETS-1 then return 1; end;
  return 0;
end;

-- Bank within the pair
function BankOf(set : SetIndex) : BankId;
begin
  if set = 2 & PairOf(set) = 0 then return 1; end;
  return 0;
end;

procedure ClearEntry(var entry : Entry);
begin
  entry.valid := false;
  undefine entry.line;
  undefine entry.mark;
  undefine entry.head;
  undefine entry.tail;
  undefine entry.count;
end;

procedure ClearImage(var image : SetImage);
begin
  for w : Way do ClearEntry(image[w]); end;
end;

procedure ClearStage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function SameEntry(a : Entry; b : Entry) : boolean;
begin
  if a.valid != b.valid then return false; end;
  if !a.valid then return true; end;
  return SameLine(a.line, b.line) & a.mark = b.mark & a.head = b.head
       & a.tail = b.tail & a.count = b.count;
end;

function SameSet(a : SetImage; b : SetImage) : boolean;
begin
  for w : Way do
    if !SameEntry(a[w], b[w]) then return false; end;
  end;
  return true;
end;

function AnyValid(image : SetImage) : boolean;
begin
  for w : Way do
    if image[w].valid then return true; end;
  end;
  return false;
end;

function Written(p : PairId; k : ImageId) : boolean;
begin
  return !isundefined(images[p][k].data[0].valid);
end;

function ImageOf(set : SetIndex) : 0..IMAGES;
var p : PairId;
begin
  p := PairOf(set);
  for k : ImageId do
    if images[p][k].used & images[p][k].set = set then return k; end;
  end;
  return IMAGES;
end;

-- Current set contents as every reader must see them
function View(set : SetIndex) : SetImage;
var k : 0..IMAGES;
begin
  k := ImageOf(set);
  if k < IMAGES then
    if Written(PairOf(set), k) then return images[PairOf(set)][k].data; end;
  end;
  return bank[set];
end;

-- The free list hands out its two spare slots in order
function TakeSpare() : Slot;
var s : Slot;
begin
  assert spares > 0 "waiter slots exhausted";
  s := spare[0];
  if spares = 2 then
    spare[0] := spare[1];
  else
    undefine spare[0];
  end;
  undefine spare[1];
  spares := spares - 1;
  slots[s].kind := SLOT_TAKEN;
  return s;
end;

procedure FreeSlotAt(s : Slot);
begin
  slots[s].kind := SLOT_FREE;
  undefine slots[s].request;
  undefine slots[s].next;
end;

function WalkCount() : 0..WALKS;
var n : 0..WALKS;
begin
  n := 0;
  for k : WalkId do
    if walks[k].valid then n := n + 1; end;
  end;
  return n;
end;

-- Data response to one waiter
procedure Deliver(r : Request; line : Line);
begin
  assert requests[r].state = REQ_WAITING "data for a request that is not waiting";
  assert SameLine(requests[r].line, line) "data of another line";
  for q : Request do
    assert !requests[r].ahead[q] "waiter served ahead of an older waiter of its line";
  end;
  requests[r].state := REQ_IDLE;
  undefine requests[r].line;
  for q : Request do
    requests[q].ahead[r] := false;
  end;
end;

-- A waiter write enters the buffer, which must have room
procedure Append(s : Slot);
begin
  assert !written "waiter write buffer full";
  written := true;
  writing := s;
end;

-- CLOCK

procedure Clock(pick : Pick; choice : Request);
var
  old0, old1, old2 : Stage;
  oldclaim  : ClaimStage;
  next0, next1, next2 : Stage;
  nextclaim : ClaimStage;
  image     : SetImage;
  source    : SetImage;
  update    : SetImage;
  claimed   : SetImage;
  entry     : Entry;
  set       : SetIndex;
  p         : PairId;
  hit, room : 0..WAYS;
  s1, s2    : Slot;
  reading   : boolean;
  bus_busy  : boolean;
  done      : boolean;
  update_changed : boolean;

  -- L0 and claim decisions of each pair
  pinned     : array [ImageId] of boolean;
  free       : array [ImageId] of boolean;
  op_match   : array [ImageId] of boolean;
  claim_match: array [ImageId] of boolean;
  l0_mine, l0_has, l0_new, l0_empty, l0_lost : boolean;
  claim_ready, claim_has, claim_wants : boolean;
  free_any, free_other, op_free_any, free_two : boolean;
  free_count : 0..IMAGES;
  free_low, free_high, l0_index, claim_index : 0..IMAGES;
  yield_empty, yield_filled : boolean;
  move_empty, move_filled : boolean;
  l0_move    : boolean;
  l0_takes   : array [PairId] of boolean;
  l0_reads   : array [PairId] of boolean;
  l0_image   : array [PairId] of ImageId;
  claim_take : array [PairId] of boolean;
  claim_new  : array [PairId] of boolean;
  claim_image: array [PairId] of ImageId;
  moved      : boolean;
  taken      : array [PairId] of array [BankId] of boolean;
  drain      : 0..IMAGES;
  writes     : array [BankId] of boolean;
  claim_here, update_here : boolean;
begin
  old0 := level0;
  old1 := level1;
  old2 := level2;
  oldclaim := claim;
  ClearStage(next1);
  ClearStage(next2);
  undefine nextclaim;
  nextclaim.valid := false;
  bus_busy := false;
  reading := false;
  update_changed := false;
  undefine update;
  undefine claimed;

  -- FAN-OUT WALK
  -- A marked walk holds while the previous second step is still pending. The
  -- walk skips a cycle while the write buffer holds an entry for the SRAM that
  -- it reads, which at this size is every entry.
  if walks[0].valid & !(walks[0].marked & step.valid) then
    if written & FAULT != 10 then
      cover "walk skips a cycle for the write buffer" true;
    else
      bus_busy := true;
      reading := true;
      assert slots[walks[0].slot].kind = SLOT_WAITER "walk read a slot without a waiter";
      if written & writing = walks[0].slot then
        written := false;
        undefine writing;
      end;
      Deliver(slots[walks[0].slot].request, walks[0].line);
      if walks[0].marked then
        step.valid := true;
        step.line := walks[0].line;
        step.way := walks[0].way;
        step.next := slots[walks[0].slot].next;
        if FAULT = 4 then
          step.count := walks[0].count;
        else
          undefine step.count;
        end;
        FreeSlotAt(walks[0].slot);
        walks[0].remaining := 0;
      else
        s1 := slots[walks[0].slot].next;
        FreeSlotAt(walks[0].slot);
        walks[0].remaining := walks[0].remaining - 1;
        walks[0].slot := s1;
      end;
      if walks[0].remaining = 0 then
        for k : WalkId do
          if k < WALKS-1 then walks[k] := walks[k+1]; end;
        end;
        undefine walks[WALKS-1];
        walks[WALKS-1].valid := false;
      end;
    end;
  end;

  -- WAITER WRITE DRAIN
  if written & !reading then
    written := false;
    undefine writing;
  end;

  -- RETRY BROADCAST
  -- Retries owed in one cycle are sent together, which is harmless because
  -- the partition's delay before presenting again is free in the model.
  if !bus_busy then
    for q : Request do
      if requests[q].state = REQ_RETRY_OWED then
        requests[q].state := REQ_RETRY_DELAY;
      end;
    end;
  end;

  -- L3 UPDATE
  if old2.valid then
    set := old2.line.set;
    update := old2.data;
    switch old2.kind
    case OP_REQUEST:
      if old2.hit & spares > 0 then
        if update[old2.way].mark then
          cover "merge into a marked entry" true;
        end;
        s2 := TakeSpare();
        s1 := update[old2.way].tail;
        assert slots[s1].kind = SLOT_RESERVED "append into a slot that is not the reserved tail";
        Append(s1);
        slots[s1].kind := SLOT_WAITER;
        slots[s1].request := old2.request;
        slots[s1].next := s2;
        slots[s2].kind := SLOT_RESERVED;
        update[old2.way].tail := s2;
        update[old2.way].count := update[old2.way].count + 1;
        update_changed := true;
        for q : Request do
          requests[old2.request].ahead[q] := requests[q].state = REQ_WAITING
                                            & SameLine(requests[q].line, old2.line);
        end;
        requests[old2.request].state := REQ_WAITING;
      elsif !old2.hit & old2.room & spares = 2 then
        s1 := TakeSpare();
        s2 := TakeSpare();
        Append(s1);
        slots[s1].kind := SLOT_WAITER;
        slots[s1].request := old2.request;
        slots[s1].next := s2;
        slots[s2].kind := SLOT_RESERVED;
        update[old2.way].valid := true;
        update[old2.way].line := old2.line;
        update[old2.way].mark := false;
        update[old2.way].head := s1;
        update[old2.way].tail := s2;
        update[old2.way].count := 1;
        update_changed := true;
        assert remote[set][old2.way].state = REMOTE_NONE "second live remote request for one entry";
        remote[set][old2.way].state := REMOTE_FLIGHT;
        remote[set][old2.way].line := old2.line;
        for q : Request do
          requests[old2.request].ahead[q] := requests[q].state = REQ_WAITING
                                            & SameLine(requests[q].line, old2.line);
        end;
        requests[old2.request].state := REQ_WAITING;
      else
        if old2.room | old2.hit then
          -- No waiter slot for the append: the request is sent back as a retry
          cover "retry for lack of waiter slots" true;
        else
          cover "full set returns a retry" true;
        end;
        if oldclaim.valid then
          cover "retry with a claim in the same cycle" true;
        end;
        requests[old2.request].state := REQ_RETRY_OWED;
      end;
    case OP_PROBE:
      if old2.hit then
        cover "probe marks an entry" true;
        update[old2.way].mark := true;
        update_changed := true;
      end;
      probe := PROBE_NONE;
      undefine probe_line;
    case OP_STEP:
      -- Second step: the count is read here, after the bypass
      entry := update[old2.way];
      assert entry.valid & entry.mark & SameLine(entry.line, old2.line)
        "second step on an entry that is not marked";
      if FAULT = 4 then
        entry.count := old2.count;
      end;
      update_changed := true;
      if entry.count = 1 then
        cover "second step frees the way" true;
        assert slots[entry.tail].kind = SLOT_RESERVED "freed entry without its reserved tail";
        FreeSlotAt(entry.tail);
        ClearEntry(update[old2.way]);
      else
        cover "second step issues the line again" true;
        update[old2.way].head := old2.next;
        update[old2.way].count := entry.count - 1;
        update[old2.way].mark := false;
        assert remote[set][old2.way].state = REMOTE_NONE "second live remote request for one entry";
        remote[set][old2.way].state := REMOTE_FLIGHT;
        remote[set][old2.way].line := old2.line;
      end;
    end;
    shadow[set][old2.way] := update[old2.way];
  end;

  -- CLAIM, AFTER L3 AND BEFORE THE COMPARE
  if oldclaim.valid then
    set := oldclaim.set;
    p := PairOf(set);
    if old2.valid & PairOf(old2.line.set) = p & old2.image = oldclaim.image then
      cover "claim takes L3's update" true;
      source := update;
    elsif oldclaim.source = FROM_BANK then
      source := oldclaim.data;
    else
      assert Written(p, oldclaim.image) "claim read an image not yet written";
      source := images[p][oldclaim.image].data;
    end;
    entry := source[oldclaim.way];
    assert entry.valid & SameLine(entry.line, oldclaim.line)
      "return claimed for an entry of another line";
    done := false;
    for k : WalkId do
      if !done & !walks[k].valid then
        walks[k].valid := true;
        walks[k].line := entry.line;
        walks[k].set := set;
        walks[k].way := oldclaim.way;
        walks[k].marked := entry.mark;
        walks[k].slot := entry.head;
        if FAULT = 4 & entry.mark then
          walks[k].count := entry.count;
        else
          undefine walks[k].count;
        end;
        if entry.mark then
          walks[k].remaining := 1;
        else
          walks[k].remaining := entry.count;
        end;
        done := true;
      end;
    end;
    assert done "claim without a walk";
    claimed := source;
    if entry.mark then
      cover "marked claim keeps its way" true;
    else
      -- No append can reach the list after its claim
      assert slots[entry.tail].kind = SLOT_RESERVED "claimed entry without its reserved tail";
      if FAULT != 6 then
        FreeSlotAt(entry.tail);
      end;
      ClearEntry(claimed[oldclaim.way]);
    end;
    remote[set][oldclaim.way].state := REMOTE_NONE;
    undefine remote[set][oldclaim.way].line;
    shadow[set][oldclaim.way] := claimed[oldclaim.way];
  end;

  -- L1 COMPARE
  if old1.valid then
    set := old1.line.set;
    p := PairOf(set);
    if old2.valid & PairOf(old2.line.set) = p & old2.image = old1.image & FAULT != 1 then
      cover "compare takes L3's update" true;
      image := update;
    elsif old1.source = FROM_BANK then
      image := old1.data;
    elsif old1.source = FROM_ZERO then
      ClearImage(image);
    else
      assert Written(p, old1.image) "compare read an image not yet written";
      image := images[p][old1.image].data;
    end;
    if oldclaim.valid & PairOf(oldclaim.set) = p & oldclaim.image = old1.image & FAULT != 2 then
      cover "claim and compare on one image" true;
      assert SameSet(image, source) "claim and compare took different sets";
      if SameLine(old1.line, source[oldclaim.way].line) then
        cover "claim and compare on one line" true;
      end;
      image := claimed;
    end;
    hit := WAYS;
    room := WAYS;
    for w : Way do
      if image[w].valid then
        if SameLine(image[w].line, old1.line) then
          assert hit = WAYS "set holds one line twice";
          hit := w;
        end;
      elsif room = WAYS then
        room := w;
      end;
    end;
    next2 := old1;
    next2.data := image;
    next2.hit := hit < WAYS;
    next2.room := room < WAYS;
    if old1.kind = OP_STEP then
      next2.way := old1.way;
    elsif hit < WAYS then
      next2.way := hit;
    elsif room < WAYS then
      next2.way := room;
    else
      next2.way := 0;
    end;
    undefine next2.source;
  end;

  -- L0 AND CLAIM IN EACH PAIR
  -- The claim decides from registers and the return alone and goes first. L0
  -- moves when its set has an image or it can take one beside the claim.
  moved := false;
  for q : PairId do
    for k : ImageId do
      pinned[k] := (old1.valid & PairOf(old1.line.set) = q & old1.image = k & FAULT != 3)
                 | (old2.valid & PairOf(old2.line.set) = q & old2.image = k)
                 | (oldclaim.valid & PairOf(oldclaim.set) = q & oldclaim.image = k);
      free[k] := !images[q][k].used | (!images[q][k].dirty & !pinned[k]);
    end;

    l0_mine := old0.valid & PairOf(old0.line.set) = q;
    claim_ready := ret_valid & PairOf(ret_set) = q
                 & WalkCount() + (oldclaim.valid ? 1 : 0) < WALKS;
    l0_has := false;
    claim_has := false;
    l0_index := IMAGES;
    claim_index := IMAGES;
    for k : ImageId do
      op_match[k] := l0_mine & images[q][k].used & images[q][k].set = old0.line.set;
      claim_match[k] := claim_ready & images[q][k].used & images[q][k].set = ret_set;
      if op_match[k] then l0_has := true; l0_index := k; end;
      if claim_match[k] then claim_has := true; claim_index := k; end;
    end;

    -- Free choice
    free_any := false;
    free_other := false;
    op_free_any := false;
    free_count := 0;
    free_low := IMAGES;
    free_high := IMAGES;
    for k : ImageId do
      if free[k] then
        free_any := true;
        free_count := free_count + 1;
        if !op_match[k] then free_other := true; end;
        if !claim_match[k] then
          op_free_any := true;
          if free_low = IMAGES then free_low := k; end;
        end;
      end;
    end;
    for k : ImageId do
      if free[k] & (!free_other | !op_match[k]) then free_high := k; end;
    end;
    free_two := free_count >= 2;

    -- Claim
    claim_wants := claim_ready & !claim_has;
    claim_take[q] := claim_ready & (claim_has | free_any);
    claim_new[q] := claim_wants & free_any;
    if claim_has then
      claim_image[q] := claim_index;
    elsif free_any then
      claim_image[q] := free_high;
    else
      undefine claim_image[q];
    end;
    if claim_ready & !claim_take[q] then
      cover "claim waits for a free image" true;
    end;

    -- L0 move, chosen last by the set-filled flag
    l0_new := l0_mine & !l0_has;
    if l0_mine then
      l0_empty := !filled[old0.line.set];
    else
      l0_empty := false;
    end;
    l0_lost := claim_new[q] & !free_other & FAULT != 8;
    yield_empty := l0_mine & claim_wants
                   & ((!free_two & FAULT != 5) | ret_set = old0.line.set);
    yield_filled := l0_mine & claim_wants
                    & ((!free_two & FAULT != 5) | ret_set = old0.line.set
                       | (BankOf(ret_set) = BankOf(old0.line.set) & FAULT != 7));
    move_empty := l0_mine & (l0_new ? op_free_any & !yield_empty : !l0_lost);
    move_filled := l0_mine & (l0_new ? op_free_any & !yield_filled : !l0_lost);
    l0_move := l0_empty ? move_empty : move_filled;
    l0_takes[q] := l0_move & l0_new;
    l0_reads[q] := l0_takes[q] & !l0_empty;
    if l0_has then
      l0_image[q] := l0_index;
    elsif op_free_any then
      l0_image[q] := free_low;
    else
      undefine l0_image[q];
    end;
    if l0_move then moved := true; end;

    if l0_mine & !l0_move then
      if !l0_new then
        cover "L0 waits while the claim takes its image" true;
      elsif !op_free_any then
        cover "L0 waits for a free image" true;
      elsif ret_set = old0.line.set then
        cover "L0 waits for the claim's new image of its set" true;
      elsif !free_two then
        cover "L0 waits while the claim takes the only free image" true;
      else
        cover "L0 waits for the claim's bank read" true;
      end;
    end;
    if l0_move & claim_new[q] & l0_new then
      if l0_empty & BankOf(ret_set) = BankOf(old0.line.set) then
        cover "new image of an empty set beside the claim's bank read" true;
      end;
    end;
    if l0_move & l0_new & l0_empty then
      cover "new image of an empty set" true;
    end;
    if l0_move & claim_take[q] & l0_has & claim_has & l0_index = claim_index then
      cover "L0 and the claim share an image" true;
    end;

    -- Bank reads, the claim's first
    for b : BankId do
      taken[q][b] := (claim_new[q] & BankOf(ret_set) = b)
                   | (l0_reads[q] & BankOf(old0.line.set) = b);
    end;
    if claim_new[q] then
      nextclaim.data := bank[ret_set];
    end;
    if l0_reads[q] then
      if claim_new[q] & BankOf(ret_set) = BankOf(old0.line.set) then
        next1.data := bank[ret_set];
      else
        next1.data := bank[old0.line.set];
      end;
    end;

    -- Register the claim and the operation
    if claim_take[q] then
      cover "claim taken" true;
      nextclaim.valid := true;
      nextclaim.set := ret_set;
      nextclaim.way := ret_way;
      nextclaim.line := remote[ret_set][ret_way].line;
      nextclaim.image := claim_image[q];
      nextclaim.source := claim_has ? FROM_IMAGE : FROM_BANK;
      if claim_has then undefine nextclaim.data; end;
      ret_valid := false;
      undefine ret_set;
      undefine ret_way;
    end;
    if l0_move then
      image := next1.data;
      next1 := old0;
      next1.data := image;
      next1.image := l0_image[q];
      if l0_has then
        next1.source := FROM_IMAGE;
      elsif l0_empty then
        next1.source := FROM_ZERO;
      else
        next1.source := FROM_BANK;
      end;
      if !l0_reads[q] then undefine next1.data; end;
    end;
  end;

  -- L0 REGISTER
  if !old0.valid | moved then
    ClearStage(next0);
    if pick = PICK_REQUEST then
      next0.valid := true;
      next0.kind := OP_REQUEST;
      next0.request := choice;
      next0.line := requests[choice].line;
      requests[choice].state := REQ_LOOKUP;
    elsif pick = PICK_STEP then
      next0.valid := true;
      next0.kind := OP_STEP;
      next0.line := step.line;
      next0.way := step.way;
      next0.next := step.next;
      if FAULT = 4 then
        next0.count := step.count;
      end;
      undefine step;
      step.valid := false;
    elsif pick = PICK_PROBE then
      next0.valid := true;
      next0.kind := OP_PROBE;
      next0.line := probe_line;
      probe := PROBE_TAKEN;
    end;
  else
    next0 := old0;
  end;

  -- IMAGE WRITES AND DRAINS
  -- A bank that is not read takes the claim's write, else L3's, else the
  -- lowest dirty image of that bank. L3's write goes to the bank only when it
  -- changes the set or its image is dirty.
  for q : PairId do
    update_here := false;
    claim_here := false;
    for b : BankId do
      writes[b] := false;
      if FAULT = 9 then
        if late[q][b].valid then
          filled[late[q][b].set] := late[q][b].value;
        end;
        late[q][b] := filling[q][b];
      elsif filling[q][b].valid then
        filled[filling[q][b].set] := filling[q][b].value;
      end;
      undefine filling[q][b];
      filling[q][b].valid := false;
    end;
    if oldclaim.valid & PairOf(oldclaim.set) = q then
      claim_here := true;
      writes[BankOf(oldclaim.set)] := true;
    end;
    if old2.valid & PairOf(old2.line.set) = q
       & (update_changed | images[q][old2.image].dirty)
       & !(claim_here & BankOf(oldclaim.set) = BankOf(old2.line.set)) then
      update_here := true;
      writes[BankOf(old2.line.set)] := true;
    end;
    for b : BankId do
      drain := IMAGES;
      for k : ImageId do
        if drain = IMAGES & images[q][k].used & images[q][k].dirty
           & BankOf(images[q][k].set) = b then
          drain := k;
        end;
      end;
      if taken[q][b] then
        if writes[b] then
          cover "bank read holds back a write" true;
        end;
      elsif claim_here & BankOf(oldclaim.set) = b then
        cover "claim writes through to the bank" true;
        bank[oldclaim.set] := claimed;
        filling[q][b].valid := true;
        filling[q][b].set := oldclaim.set;
        filling[q][b].value := AnyValid(claimed);
      elsif update_here & BankOf(old2.line.set) = b then
        cover "L3 writes through to the bank" true;
        bank[old2.line.set] := update;
        filling[q][b].valid := true;
        filling[q][b].set := old2.line.set;
        filling[q][b].value := AnyValid(update);
      elsif drain < IMAGES then
        cover "image drains into the bank" true;
        bank[images[q][drain].set] := images[q][drain].data;
        images[q][drain].dirty := false;
        filling[q][b].valid := true;
        filling[q][b].set := images[q][drain].set;
        filling[q][b].value := AnyValid(images[q][drain].data);
      end;
    end;

    -- Image writes, the claim's last
    if old2.valid & PairOf(old2.line.set) = q then
      if !(claim_here & oldclaim.image = old2.image) then
        images[q][old2.image].data := update;
        if update_here & !taken[q][BankOf(old2.line.set)] then
          images[q][old2.image].dirty := false;
        else
          images[q][old2.image].dirty := update_changed | images[q][old2.image].dirty;
        end;
        if images[q][old2.image].dirty then undefine bank[old2.line.set]; end;
      end;
    end;
    if claim_here then
      images[q][oldclaim.image].data := claimed;
      images[q][oldclaim.image].dirty := taken[q][BankOf(oldclaim.set)];
      if taken[q][BankOf(oldclaim.set)] then undefine bank[oldclaim.set]; end;
    end;

    -- Images taken, the claim's key first
    if l0_takes[q] then
      images[q][l0_image[q]].used := true;
      images[q][l0_image[q]].set := old0.line.set;
      undefine images[q][l0_image[q]].data;
    end;
    if claim_new[q] then
      images[q][claim_image[q]].used := true;
      images[q][claim_image[q]].set := nextclaim.set;
      undefine images[q][claim_image[q]].data;
    end;
  end;

  -- FREE LIST REFILL
  -- Free slots are all alike, so the first found stands for any of them
  for s : Slot do
    if spares < 2 & slots[s].kind = SLOT_FREE then
      spare[spares] := s;
      spares := spares + 1;
      slots[s].kind := SLOT_SPARE;
    end;
  end;

  level0 := next0;
  level1 := next1;
  level2 := next2;
  claim := nextclaim;
end;

-- The arbiter may pick any presented request, the probe or the second step
ruleset r : Request do
  rule "clock, request wins arbitration"
    requests[r].state = REQ_PRESENTED
  ==>
  begin
    Clock(PICK_REQUEST, r);
  end;
end;

-- Only a request pick reads the choice
function AnyRequest() : Request;
var r : Request;
begin
  for q : Request do r := q; end;
  return r;
end;

rule "clock, probe wins arbitration"
  probe = PROBE_VALID
==>
begin
  Clock(PICK_PROBE, AnyRequest());
end;

rule "clock, second step wins arbitration"
  step.valid
==>
begin
  Clock(PICK_STEP, AnyRequest());
end;

-- The arbiter may hold back a second step, as issue_ready can
rule "clock, arbiter idle"
  probe != PROBE_VALID
  & forall q : Request do requests[q].state != REQ_PRESENTED end
==>
begin
  Clock(PICK_NONE, AnyRequest());
end;

-- ENVIRONMENT

ruleset r : Request; t : Tag do
rule "port presents a request of set 0"
  requests[r].state = REQ_IDLE
==>
begin
  requests[r].state := REQ_PRESENTED;
  requests[r].line.set := 0;
  requests[r].line.tag := t;
end;
end;

ruleset r : Request; s : SetIndex do
rule "port presents a request of another set"
  s != 0 & requests[r].state = REQ_IDLE
==>
begin
  requests[r].state := REQ_PRESENTED;
  requests[r].line.set := s;
  undefine requests[r].line.tag;
end;
end;

ruleset r : Request do
rule "retry delay ends"
  requests[r].state = REQ_RETRY_DELAY
==>
begin
  requests[r].state := REQ_PRESENTED;
end;
end;

ruleset s : SetIndex; w : Way do
rule "return reaches the claim"
  remote[s][w].state = REMOTE_FLIGHT & !ret_valid & probe = PROBE_NONE
==>
begin
  remote[s][w].state := REMOTE_RETURNED;
  ret_valid := true;
  ret_set := s;
  ret_way := w;
end;
end;

ruleset t : Tag do
rule "invalidation of a set 0 line reaches the probe"
  probe = PROBE_NONE & !ret_valid
==>
begin
  probe := PROBE_VALID;
  probe_line.set := 0;
  probe_line.tag := t;
end;
end;

ruleset s : SetIndex do
rule "invalidation of another set's line reaches the probe"
  s != 0 & probe = PROBE_NONE & !ret_valid
==>
begin
  probe := PROBE_VALID;
  probe_line.set := s;
  undefine probe_line.tag;
end;
end;

startstate
begin
  for s : SetIndex do
    ClearImage(bank[s]);
    ClearImage(shadow[s]);
    filled[s] := false;
    for w : Way do
      remote[s][w].state := REMOTE_NONE;
      undefine remote[s][w].line;
    end;
  end;
  for q : PairId do
    for b : BankId do
      undefine filling[q][b];
      filling[q][b].valid := false;
      undefine late[q][b];
      late[q][b].valid := false;
    end;
    for k : ImageId do
      undefine images[q][k];
      images[q][k].used := false;
      images[q][k].dirty := false;
    end;
  end;
  for s : Slot do
    FreeSlotAt(s);
  end;
  written := false;
  undefine writing;
  for r : Request do
    requests[r].state := REQ_IDLE;
    undefine requests[r].line;
    for q : Request do requests[r].ahead[q] := false; end;
  end;
  ClearStage(level0);
  ClearStage(level1);
  ClearStage(level2);
  undefine claim;
  claim.valid := false;
  for k : WalkId do
    undefine walks[k];
    walks[k].valid := false;
  end;
  undefine step;
  step.valid := false;
  ret_valid := false;
  undefine ret_set;
  undefine ret_way;
  probe := PROBE_NONE;
  undefine probe_line;
  undefine spare;
  spares := 0;
end;

-- PROPERTIES

function TableAgrees(set : SetIndex) : boolean;
var image : SetImage;
begin
  image := View(set);
  return SameSet(image, shadow[set]);
end;

invariant "table and set images agree"
  forall s : SetIndex do
    TableAgrees(s)
  end;

invariant "a clean image equals its bank set"
  forall q : PairId do
    forall k : ImageId do
      !images[q][k].used | images[q][k].dirty | !Written(q, k)
      | SameSet(images[q][k].data, bank[images[q][k].set])
    end
  end;

invariant "a set never holds a line twice"
  forall s : SetIndex do
    forall a : Way do
      forall b : Way do
        a = b | !shadow[s][a].valid | !shadow[s][b].valid
        | !SameLine(shadow[s][a].line, shadow[s][b].line)
      end
    end
  end;

-- Every operation and claim in flight owns the one image of its set
function Owns(line_set : SetIndex; k : ImageId) : boolean;
begin
  return images[PairOf(line_set)][k].used & images[PairOf(line_set)][k].set = line_set;
end;

invariant "each set in flight holds its own image"
  (!level1.valid | Owns(level1.line.set, level1.image))
  & (!level2.valid | Owns(level2.line.set, level2.image))
  & (!claim.valid | Owns(claim.set, claim.image))
  & forall q : PairId do
      forall a : ImageId do
        forall b : ImageId do
          a = b | !images[q][a].used | !images[q][b].used | images[q][a].set != images[q][b].set
        end
      end
    end;

-- The set-filled bit is read only for a set without an image
invariant "set-filled bit agrees with the bank"
  forall s : SetIndex do
    ImageOf(s) < IMAGES | filled[s] = AnyValid(bank[s])
  end;

-- Every waiting request sits in exactly one waiter slot
invariant "no waiter lost or duplicated"
  forall r : Request do
    (requests[r].state = REQ_WAITING)
    = (exists s : Slot do slots[s].kind = SLOT_WAITER & slots[s].request = r end)
  end
  &
  forall a : Slot do
    forall b : Slot do
      a = b | slots[a].kind != SLOT_WAITER | slots[b].kind != SLOT_WAITER
      | slots[a].request != slots[b].request
    end
  end;

-- A reserved slot belongs to a pending entry
invariant "no waiter slot leaks"
  forall s : Slot do
    slots[s].kind != SLOT_RESERVED
    | (exists t : SetIndex do
         exists w : Way do
           shadow[t][w].valid & shadow[t][w].tail = s
         end
       end)
  end;

-- Each valid entry has as many waiters as its count before its reserved tail
function ListLength(start : Slot; tail : Slot) : 0..SLOTS;
var s : Slot; n : 0..SLOTS;
begin
  s := start;
  n := 0;
  while s != tail & n < SLOTS & slots[s].kind = SLOT_WAITER do
    s := slots[s].next;
    n := n + 1;
  end;
  if s != tail then return SLOTS; end;
  return n;
end;

-- A second step owed or in L0 to L2 has read the head but not yet moved it on
function StepAt(stage : Stage; s : SetIndex; w : Way) : boolean;
begin
  return stage.valid & stage.kind = OP_STEP & stage.line.set = s & stage.way = w;
end;

function StepPending(s : SetIndex; w : Way) : boolean;
begin
  return (step.valid & step.line.set = s & step.way = w)
       | StepAt(level0, s, w) | StepAt(level1, s, w) | StepAt(level2, s, w);
end;

function StepNext(s : SetIndex; w : Way) : Slot;
begin
  if step.valid & step.line.set = s & step.way = w then return step.next; end;
  if StepAt(level0, s, w) then return level0.next; end;
  if StepAt(level1, s, w) then return level1.next; end;
  return level2.next;
end;

invariant "entry count matches its list"
  forall s : SetIndex do
    forall w : Way do
      !shadow[s][w].valid
      | (slots[shadow[s][w].tail].kind = SLOT_RESERVED
         & (StepPending(s, w)
            ? ListLength(StepNext(s, w), shadow[s][w].tail) = shadow[s][w].count - 1
            : ListLength(shadow[s][w].head, shadow[s][w].tail) = shadow[s][w].count))
    end
  end;

invariant "a returning entry is valid and of its line"
  forall s : SetIndex do
    forall w : Way do
      remote[s][w].state = REMOTE_NONE
      | (shadow[s][w].valid & SameLine(shadow[s][w].line, remote[s][w].line))
    end
  end;

ruleset r : Request do
  liveness "every request is eventually served"
    !PROGRESS | requests[r].state = REQ_IDLE;
end;
