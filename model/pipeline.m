-- Tracker and slot map, one rule firing per clock edge, at three entries,
-- two sets of two ways and three streams.  Streams 0 and 1 are requester 0
-- without and with a PASID, stream 2 is requester 1.  All three hash to
-- set 0, or under the second hash map stream 2 goes to set 1.
--
-- Left out: payload homes and bank steering (a write is ready once its last
-- beat is written), the header and stream-state RAMs, credits, error
-- responses and reset.  The stages from the pick to the AXI ports are one
-- in-order queue whose delay the fabric chooses.

const
  ENTRIES : 3;
  SETS : 2;
  STREAMS : 3;

  -- design switches, each true in the design
  TAG_BYPASS : true;      -- claim one cycle ahead into the tag compare
  ALIAS_FLAGS : true;     -- alias flags stop claims in the set
  RETIRE_CLEAR : true;    -- other-slot bits clear at retirement
  MIXED_PASID : true;     -- mixed-PASID bits
  AHEAD_ANY : true;       -- every allocation one cycle ahead into slot busy and flags
  RETIRE_MASK : true;     -- rows written at a retirement leave its column out

  -- table assertions; the fault runs turn them off to reach the order check
  TABLE_CHECKS : true;

type
  entry_t : scalarset(ENTRIES);
  position_t : 0..ENTRIES - 1;
  count_t : 0..ENTRIES;
  set_t : 0..SETS - 1;
  way_t : 0..1;
  slot_t : 0..2 * SETS - 1;
  stream_t : 0..STREAMS - 1;
  requester_t : 0..1;
  map_t : 0..1;

  -- 0 no beat, 1 last beat, 2 last beat of a malformed TLP
  beat_t : 0..2;

  phase_t : enum { FREE, TAKEN, ALLOCATED, ISSUED };

  entry_r : record
    phase : phase_t;
    rank : count_t;
    slot : slot_t;
    stream : stream_t;
    ido : boolean;
    written : boolean;
    visible : boolean;
  end;

  header_r : record
    valid : boolean;
    entry : entry_t;
    stream : stream_t;
    ido : boolean;
  end;

  lookup_r : record
    valid : boolean;
    entry : entry_t;
    stream : stream_t;
    ido : boolean;
    tagValid : array [way_t] of boolean;
    tagKey : array [way_t] of stream_t;
    busy : array [way_t] of boolean;
    flag : array [way_t] of boolean;
  end;

  ahead_r : record
    valid : boolean;
    slot : slot_t;
    stream : stream_t;
    claim : boolean;
    joined : boolean;
    allocated : boolean;
  end;

  beat_r : record
    valid : boolean;
    entry : entry_t;
    bad : boolean;
  end;

  open_r : record
    valid : boolean;
    entry : entry_t;
  end;

  input_r : record
    header : header_r;
    beat : beat_t;
  end;

var
  hashMap : map_t;

  -- tracker
  entries : array [entry_t] of entry_r;
  depends : array [entry_t] of array [entry_t] of boolean;
  older : array [entry_t] of array [entry_t] of boolean;

  -- slot map
  tagValid : array [set_t] of array [way_t] of boolean;
  tagKey : array [set_t] of array [way_t] of stream_t;
  aliasFlag : array [slot_t] of boolean;

  -- allocation pipeline
  ingress : header_r;
  lookup : lookup_r;
  ahead : ahead_r;

  -- last beat pipeline
  open : open_r;
  beatIngress : beat_r;
  beatWrite : beat_r;

  -- AXI: issued writes in AW order, B channel, B capture register
  fabric : array [position_t] of entry_t;
  fabricCount : count_t;
  responses : array [position_t] of entry_t;
  responseCount : count_t;
  capture : open_r;

-- stream key and hash

function requesterOf(stream : stream_t) : requester_t;
begin
  if stream = 2 then
    return 1;
  end;
  return 0;
end;

function pasidOf(stream : stream_t) : boolean;
begin
  return stream = 1;
end;

function setOf(stream : stream_t) : set_t;
begin
  if hashMap = 1 & stream = 2 then
    return SETS - 1;
  end;
  return 0;
end;

function aliasWayOf(stream : stream_t) : way_t;
begin
  if stream = 1 then
    return 1;
  end;
  return 0;
end;

function slotOf(way : way_t; set : set_t) : slot_t;
begin
  return way * SETS + set;
end;

function mixedPasid(a : stream_t; b : stream_t) : boolean;
begin
  return requesterOf(a) = requesterOf(b) & pasidOf(a) != pasidOf(b);
end;

-- tracker queries

function live(e : entry_t) : boolean;
begin
  return entries[e].phase = ALLOCATED | entries[e].phase = ISSUED;
end;

function slotBusy(slot : slot_t) : boolean;
begin
  return exists e : entry_t do live(e) & entries[e].slot = slot end;
end;

function issuedIn(e : entry_t; slot : slot_t) : boolean;
begin
  return entries[e].phase = ISSUED & entries[e].slot = slot;
end;

function ready(e : entry_t) : boolean;
begin
  return entries[e].phase = ALLOCATED
       & entries[e].written
       & forall j : entry_t do !depends[e][j] end;
end;

function anyReady() : boolean;
begin
  return exists e : entry_t do ready(e) end;
end;

function heldEntries() : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if entries[e].phase != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure freeEntry(e : entry_t);
var rank : count_t;
begin
  rank := entries[e].rank;
  for j : entry_t do
    depends[j][e] := false;
    depends[e][j] := false;
    older[j][e] := false;
    older[e][j] := false;
    if entries[j].phase != FREE & j != e then
      if entries[j].rank > rank then
        entries[j].rank := entries[j].rank - 1;
      end;
    end;
  end;
  entries[e].phase := FREE;
  undefine entries[e].rank;
  undefine entries[e].slot;
  undefine entries[e].stream;
  undefine entries[e].ido;
  undefine entries[e].written;
  undefine entries[e].visible;
end;

-- one clock edge

procedure clockEdge(input : input_r; stall : boolean; takeResponse : boolean);
var
  retiring : boolean;
  retired : entry_t;
  bid : slot_t;
  cancelling : boolean;
  cancelled : entry_t;
  dropping : boolean;
  writing : boolean;
  picking : boolean;
  picked : entry_t;
  allocating : boolean;
  set : set_t;
  key : stream_t;
  rowValid : array [way_t] of boolean;
  rowKey : array [way_t] of stream_t;
  busy : array [way_t] of boolean;
  flag : array [way_t] of boolean;
  hit : boolean;
  way : way_t;
  slot : slot_t;
  claim : boolean;
  aliasing : boolean;
  row : array [entry_t] of boolean;
  age : array [entry_t] of boolean;
  lookupSet : set_t;
  nextLookup : lookup_r;
  nextFlag : array [slot_t] of boolean;
  newBeat : beat_r;
begin

  -- retirement: B by slot retires the oldest issued entry of the slot
  retiring := false;
  if capture.valid then
    bid := entries[capture.entry].slot;
    for e : entry_t do
      if issuedIn(e, bid)
         & forall j : entry_t do !(issuedIn(j, bid) & older[e][j]) end then
        if retiring then
          error "age matrix gives two oldest writes";
        end;
        retiring := true;
        retired := e;
      end;
    end;
    if !retiring then
      error "response matches no issued write";
    end;
    if retired != capture.entry then
      error "response retired a write that the fabric did not answer";
    end;
  end;

  -- last beat written, or the TLP cancelled
  cancelling := false;
  dropping := false;
  writing := false;
  if beatWrite.valid then
    alias e : entries[beatWrite.entry] do
      if e.phase = ALLOCATED then
        if beatWrite.bad then
          cancelling := true;
          cancelled := beatWrite.entry;
        else
          writing := true;
        end;
      elsif e.phase = TAKEN & lookup.valid & lookup.entry = beatWrite.entry then
        if beatWrite.bad then
          dropping := true;
        else
          writing := true;
        end;
      else
        error "last beat written to an entry that does not own it";
      end;
    end;
  end;

  -- pick of the oldest ready entry
  picking := false;
  if !stall then
    for e : entry_t do
      if ready(e) & forall j : entry_t do !(ready(j) & older[e][j]) end then
        if picking then
          error "age matrix gives two oldest writes";
        end;
        picking := true;
        picked := e;
      end;
    end;
  end;

  -- compare and allocation
  allocating := false;
  claim := false;
  aliasing := false;
  for j : entry_t do
    row[j] := false;
    age[j] := false;
  end;
  if lookup.valid then
    key := lookup.stream;
    set := setOf(key);
    for w : way_t do
      rowValid[w] := lookup.tagValid[w];
      if lookup.tagValid[w] then
        rowKey[w] := lookup.tagKey[w];
      else
        undefine rowKey[w];
      end;
      busy[w] := lookup.busy[w];
      flag[w] := lookup.flag[w];
    end;

    -- header one cycle ahead
    if ahead.valid & ahead.slot % SETS = set then
      way := ahead.slot / SETS;
      if TAG_BYPASS & ahead.claim then
        rowValid[way] := true;
        rowKey[way] := ahead.stream;
      end;
      if ahead.allocated & (ahead.claim | AHEAD_ANY) then
        busy[way] := true;
      end;
      if ahead.joined & AHEAD_ANY then
        flag[way] := true;
      end;
    end;

    hit := false;
    for w : way_t do
      if rowValid[w] then
        if rowKey[w] = key then
          if hit & TABLE_CHECKS then
            error "key in both ways of a set";
          end;
          hit := true;
          way := w;
        end;
      end;
    end;

    if hit then
      slot := slotOf(way, set);
    elsif ALIAS_FLAGS & (flag[0] | flag[1]) then
      aliasing := true;
      slot := slotOf(aliasWayOf(key), set);
    elsif !busy[0] then
      claim := true;
      slot := slotOf(0, set);
    elsif !busy[1] then
      claim := true;
      slot := slotOf(1, set);
    else
      aliasing := true;
      slot := slotOf(aliasWayOf(key), set);
    end;

    allocating := !dropping;
    if entries[lookup.entry].phase != TAKEN then
      error "allocation of an entry that the header does not own";
    end;
    if allocating & cancelling then
      error "cancel in the cycle of a later allocation";
    end;

    -- dependency and age rows, less every column cleared in this cycle
    for j : entry_t do
      if live(j) & j != lookup.entry
         & !(RETIRE_MASK & retiring & j = retired) then
        age[j] := true;
        if entries[j].slot = slot then
          row[j] := entries[j].phase = ALLOCATED & !(picking & j = picked);
        else
          row[j] := (!lookup.ido | (MIXED_PASID & mixedPasid(entries[j].stream, key)))
                  & (RETIRE_CLEAR | (entries[j].phase = ALLOCATED & !(picking & j = picked)));
        end;
      end;
    end;
  end;

  -- hash and tag read; slot busy and alias flags are sampled here too, so
  -- the compare must add whatever the header one cycle ahead did
  nextLookup.valid := ingress.valid;
  if ingress.valid then
    lookupSet := setOf(ingress.stream);
    nextLookup.entry := ingress.entry;
    nextLookup.stream := ingress.stream;
    nextLookup.ido := ingress.ido;
    for w : way_t do
      nextLookup.tagValid[w] := tagValid[lookupSet][w];
      if tagValid[lookupSet][w] then
        nextLookup.tagKey[w] := tagKey[lookupSet][w];
      else
        undefine nextLookup.tagKey[w];
      end;
      nextLookup.busy[w] := slotBusy(slotOf(w, lookupSet));
      nextLookup.flag[w] := aliasFlag[slotOf(w, lookupSet)];
    end;
  else
    undefine nextLookup;
    nextLookup.valid := false;
  end;

  -- alias flags clear once their slot has no allocated entry
  for s : slot_t do
    nextFlag[s] := aliasFlag[s] & slotBusy(s);
  end;
  if lookup.valid & aliasing & ALIAS_FLAGS then
    nextFlag[slot] := true;
  end;

  -- last beat into the ingress register
  newBeat.valid := input.beat != 0;
  if input.beat != 0 then
    if input.header.valid then
      newBeat.entry := input.header.entry;
    else
      newBeat.entry := open.entry;
    end;
    newBeat.bad := input.beat = 2;
  else
    undefine newBeat;
    newBeat.valid := false;
  end;

  -- state update at the edge

  if retiring then
    freeEntry(retired);
  end;
  if cancelling then
    freeEntry(cancelled);
  end;
  if writing then
    entries[beatWrite.entry].written := true;
  end;

  if picking then
    entries[picked].phase := ISSUED;
    entries[picked].visible := false;
    for i : entry_t do
      if entries[i].phase = ALLOCATED
         & (entries[i].slot = entries[picked].slot | !RETIRE_CLEAR) then
        depends[i][picked] := false;
      end;
    end;
    fabric[fabricCount] := picked;
    fabricCount := fabricCount + 1;
  end;

  if lookup.valid then
    if claim then
      tagValid[set][slot / SETS] := true;
      tagKey[set][slot / SETS] := key;
    end;
    if allocating then
      alias e : entries[lookup.entry] do
        e.phase := ALLOCATED;
        e.slot := slot;
        e.stream := key;
        e.ido := lookup.ido;
      end;
      for j : entry_t do
        depends[lookup.entry][j] := row[j];
        older[lookup.entry][j] := age[j];
      end;
    else
      freeEntry(lookup.entry);
    end;
    ahead.valid := true;
    ahead.slot := slot;
    if claim then
      ahead.stream := key;
    else
      undefine ahead.stream;
    end;
    ahead.claim := claim;
    ahead.joined := aliasing;
    ahead.allocated := allocating;
  else
    undefine ahead;
    ahead.valid := false;
  end;

  lookup := nextLookup;
  aliasFlag := nextFlag;

  ingress := input.header;
  if input.header.valid then
    alias e : entries[input.header.entry] do
      if e.phase != FREE then
        error "header takes an entry that is not free";
      end;
      e.rank := heldEntries();
      e.phase := TAKEN;
      e.written := false;
    end;
    if input.beat = 0 then
      open.valid := true;
      open.entry := input.header.entry;
    end;
  elsif input.beat != 0 then
    undefine open;
    open.valid := false;
  end;

  beatWrite := beatIngress;
  beatIngress := newBeat;

  -- B capture
  if takeResponse then
    capture.valid := true;
    capture.entry := responses[0];
    for i : position_t do
      if i + 1 < responseCount then
        responses[i] := responses[i + 1];
      end;
    end;
    responseCount := responseCount - 1;
    undefine responses[responseCount];
  else
    undefine capture;
    capture.valid := false;
  end;
end;

-- the ingress may take any free entry on rx_sop; the block takes the lowest,
-- and the choice does not touch ordering, so entries stay symmetric

ruleset beat : beat_t; stall : boolean; takeResponse : boolean do
rule "clock"
  (beat != 0 -> open.valid)
  & (stall -> anyReady())
  & (takeResponse -> responseCount > 0)
==>
var input : input_r;
begin
  undefine input;
  input.header.valid := false;
  input.beat := beat;
  clockEdge(input, stall, takeResponse);
end;
end;

ruleset e : entry_t; stream : stream_t; ido : boolean; beat : beat_t;
        stall : boolean; takeResponse : boolean do
rule "clock with header"
  !open.valid
  & (beat = 2 -> ido)
  & entries[e].phase = FREE
  & (stall -> anyReady())
  & (takeResponse -> responseCount > 0)
==>
var input : input_r;
begin
  input.header.valid := true;
  input.header.entry := e;
  input.header.stream := stream;
  input.header.ido := ido;
  input.beat := beat;
  clockEdge(input, stall, takeResponse);
end;
end;

-- the fabric makes a write visible and answers it, in order per AXI ID

ruleset position : position_t do
rule "fabric"
  position < fabricCount
  & forall i : position_t do
      i < position -> entries[fabric[i]].slot != entries[fabric[position]].slot
    end
==>
var x : entry_t;
begin
  x := fabric[position];

  for y : entry_t do
    if live(y) & y != x then
      if entries[y].rank < entries[x].rank
         & !(entries[y].phase = ISSUED & entries[y].visible) then
        if entries[y].stream = entries[x].stream then
          error "same-stream writes visible out of allocation order";
        end;
        if !entries[x].ido then
          error "IDO-clear write visible before an older write";
        end;
        if mixedPasid(entries[y].stream, entries[x].stream) then
          error "write visible before an older write of its requester with the other PASID state";
        end;
      end;
    end;
  end;

  entries[x].visible := true;
  for i : position_t do
    if i >= position & i + 1 < fabricCount then
      fabric[i] := fabric[i + 1];
    end;
  end;
  fabricCount := fabricCount - 1;
  undefine fabric[fabricCount];
  responses[responseCount] := x;
  responseCount := responseCount + 1;
end;
end;

ruleset map : map_t do
startstate "reset"
begin
  hashMap := map;
  for e : entry_t do
    entries[e].phase := FREE;
    undefine entries[e].rank;
    undefine entries[e].slot;
    undefine entries[e].stream;
    undefine entries[e].ido;
    undefine entries[e].written;
    undefine entries[e].visible;
    for j : entry_t do
      depends[e][j] := false;
      older[e][j] := false;
    end;
  end;
  for s : set_t do
    for w : way_t do
      tagValid[s][w] := false;
      undefine tagKey[s][w];
    end;
  end;
  for s : slot_t do
    aliasFlag[s] := false;
  end;
  undefine ingress;
  ingress.valid := false;
  undefine lookup;
  lookup.valid := false;
  undefine ahead;
  ahead.valid := false;
  undefine open;
  open.valid := false;
  undefine beatIngress;
  beatIngress.valid := false;
  undefine beatWrite;
  beatWrite.valid := false;
  undefine fabric;
  fabricCount := 0;
  undefine responses;
  responseCount := 0;
  undefine capture;
  capture.valid := false;
end;
end;

-- ownership

invariant "a taken entry is owned by exactly one header in flight"
  forall e : entry_t do
    entries[e].phase = TAKEN ->
      ((ingress.valid & ingress.entry = e) != (lookup.valid & lookup.entry = e))
  end;

invariant "no key in both ways of a set"
  TABLE_CHECKS ->
  forall s : set_t do
    !(tagValid[s][0] & tagValid[s][1] & tagKey[s][0] = tagKey[s][1])
  end;

invariant "an allocated write sits in its own tag's slot or a flagged slot"
  TABLE_CHECKS ->
  forall e : entry_t do
    live(e) ->
      (aliasFlag[entries[e].slot]
       | (tagValid[entries[e].slot % SETS][entries[e].slot / SETS]
          & tagKey[entries[e].slot % SETS][entries[e].slot / SETS] = entries[e].stream))
  end;

invariant "a tagged stream has its writes in the tag's slot"
  TABLE_CHECKS ->
  forall s : set_t do
    forall w : way_t do
      forall e : entry_t do
        (tagValid[s][w] & live(e)) ->
          (tagKey[s][w] = entries[e].stream -> entries[e].slot = slotOf(w, s))
      end
    end
  end;

invariant "a slot serves one stream unless flagged"
  TABLE_CHECKS ->
  forall a : entry_t do
    forall b : entry_t do
      (live(a) & live(b) & entries[a].slot = entries[b].slot
       & entries[a].stream != entries[b].stream)
        -> aliasFlag[entries[a].slot]
    end
  end;

invariant "allocated writes of one stream share one slot"
  TABLE_CHECKS ->
  forall a : entry_t do
    forall b : entry_t do
      (live(a) & live(b) & entries[a].stream = entries[b].stream)
        -> entries[a].slot = entries[b].slot
    end
  end;

-- tables

invariant "age matrix follows arrival"
  TABLE_CHECKS ->
  forall a : entry_t do
    forall b : entry_t do
      (live(a) & live(b)) -> (older[a][b] = (entries[b].rank < entries[a].rank))
    end
  end;

invariant "the dependency matrix holds the ordering rule"
  TABLE_CHECKS ->
  forall a : entry_t do
    forall b : entry_t do
      depends[a][b] =
        (entries[a].phase = ALLOCATED & live(b) & older[a][b]
         & (entries[b].slot = entries[a].slot
              -> entries[b].phase = ALLOCATED)
         & (entries[b].slot != entries[a].slot
              -> (!entries[a].ido | mixedPasid(entries[a].stream, entries[b].stream))))
    end
  end;

invariant "dependencies point only at older allocated writes"
  TABLE_CHECKS ->
  forall a : entry_t do
    forall b : entry_t do
      depends[a][b] -> (live(a) & live(b) & older[a][b])
    end
  end;

invariant "a written entry holds its last beat before it issues"
  forall e : entry_t do
    entries[e].phase = ISSUED -> entries[e].written
  end;

-- deadlock

liveness "every allocated write issues and retires"
  forall e : entry_t do entries[e].phase = FREE end;

-- reachability of the colliding cases

cover "three streams in flight"
  forall k : stream_t do
    exists e : entry_t do live(e) & entries[e].stream = k end
  end;

cover "a write joined a slot as alias"
  exists e : entry_t do live(e) & aliasFlag[entries[e].slot] end;

cover "a header hits the claim one cycle ahead"
  lookup.valid & ahead.valid & ahead.claim & ahead.stream = lookup.stream
  & !(lookup.tagValid[ahead.slot / SETS]
      & lookup.tagKey[ahead.slot / SETS] = lookup.stream);

cover "a write waits on an issued write of another slot"
  exists a : entry_t do
    exists b : entry_t do
      depends[a][b] & live(a) & entries[b].phase = ISSUED
    end
  end;

cover "a mixed-PASID IDO write waits"
  exists a : entry_t do
    exists b : entry_t do
      depends[a][b] & live(a) & live(b)
      & entries[a].ido & entries[a].slot != entries[b].slot
    end
  end;

cover "a same-slot successor is ready before its predecessor is answered"
  exists a : entry_t do
    exists b : entry_t do
      ready(a) & entries[b].phase = ISSUED & !entries[b].visible
      & entries[a].slot = entries[b].slot
    end
  end;

cover "a malformed TLP cancels an allocated entry"
  beatWrite.valid & beatWrite.bad & entries[beatWrite.entry].phase = ALLOCATED;

cover "a stream claims a way of the second set"
  tagValid[SETS - 1][0];
