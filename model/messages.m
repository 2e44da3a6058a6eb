-- Controller, block and fabric exchanging TLPs, credit returns, AW, W and
-- B.  The block is reduced to its ordering contract, and the slot of a new
-- stream is a free choice, which covers every hash and alias outcome.
--
-- Sizes: three tracker entries, two data-credit units per entry standing
-- for the block's 16 (a write takes one or two units and one W beat per
-- unit), two AXI IDs and three streams.  Streams 0 and 1 are requester 0
-- without and with a PASID, stream 2 is requester 1.
--
-- Left out: reset itself (the run starts at the initial credit return),
-- error responses and CTRL.force_ido.

const
  ENTRIES : 3;
  UNITS : 2;
  SLOTS : 2;
  STREAMS : 3;

  -- design switches, each true in the design
  RETIRE_CLEAR : true;    -- other-slot bits clear at retirement
  MIXED_PASID : true;     -- mixed-PASID bits

type
  entry_t : scalarset(ENTRIES);
  position_t : 0..ENTRIES - 1;
  count_t : 0..ENTRIES;
  units_t : 1..UNITS;
  data_t : 0..ENTRIES * UNITS;
  beat_position_t : 0..ENTRIES * UNITS - 1;
  slot_t : 0..SLOTS - 1;
  stream_t : 0..STREAMS - 1;
  requester_t : 0..1;

  -- a consumed TLP (unsupported, malformed or poisoned) only holds credits
  tlp_r : record
    stream : stream_t;
    ido : boolean;
    units : units_t;
    forward : boolean;
  end;

  phase_t : enum { FREE, ALLOCATED, ISSUED };

  entry_r : record
    phase : phase_t;
    rank : position_t;
    slot : slot_t;
    stream : stream_t;
    ido : boolean;
    units : units_t;
    visible : boolean;
  end;

  -- W carries no ID, so the entry is a tracking field for the checks
  beat_r : record
    entry : entry_t;
    last : boolean;
  end;

  write_r : record
    entry : entry_t;
    beats : 0..UNITS;
  end;

var
  -- controller
  headerCredits : count_t;
  dataCredits : data_t;

  -- TLPs in order on the link
  link : array [position_t] of tlp_r;
  linkCount : count_t;

  -- credit returns queued in the block, and returns on the wires
  headerQueue : count_t;
  dataQueue : data_t;
  headerWire : count_t;
  dataWire : data_t;

  -- block
  entries : array [entry_t] of entry_r;

  -- AW, W and B channels
  addressChannel : array [position_t] of entry_t;
  addressCount : count_t;
  dataChannel : array [beat_position_t] of beat_r;
  dataCount : data_t;
  responseChannel : array [position_t] of entry_t;
  responseCount : count_t;

  -- fabric: accepted writes in AW order, and W beats that came before their AW
  writes : array [position_t] of write_r;
  writeCount : count_t;
  early : array [beat_position_t] of beat_r;
  earlyCount : data_t;

-- streams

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

function mixedPasid(a : stream_t; b : stream_t) : boolean;
begin
  return requesterOf(a) = requesterOf(b) & pasidOf(a) != pasidOf(b);
end;

-- block state

function live(e : entry_t) : boolean;
begin
  return entries[e].phase != FREE;
end;

function liveCount() : count_t;
var n : count_t;
begin
  n := 0;
  for e : entry_t do
    if live(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function liveUnits() : data_t;
var n : data_t;
begin
  n := 0;
  for e : entry_t do
    if live(e) then
      n := n + entries[e].units;
    end;
  end;
  return n;
end;

function linkUnits() : data_t;
var n : data_t;
begin
  n := 0;
  for i : position_t do
    if i < linkCount then
      n := n + link[i].units;
    end;
  end;
  return n;
end;

-- a stream with writes in the block keeps their slot
function slotAllowed(slot : slot_t; stream : stream_t) : boolean;
begin
  return forall e : entry_t do
    (live(e) & entries[e].stream = stream) -> entries[e].slot = slot
  end;
end;

function mayIssue(e : entry_t) : boolean;
begin
  return entries[e].phase = ALLOCATED
    & forall j : entry_t do
        (live(j) & entries[j].rank < entries[e].rank) ->
          (entries[j].slot = entries[e].slot
             -> entries[j].phase = ISSUED)
          & ((entries[j].slot != entries[e].slot
              & (!entries[e].ido
                 | (MIXED_PASID & mixedPasid(entries[j].stream, entries[e].stream))))
             -> (!RETIRE_CLEAR & entries[j].phase = ISSUED))
      end;
end;

procedure freeEntry(e : entry_t);
var rank : position_t;
begin
  rank := entries[e].rank;
  for j : entry_t do
    if live(j) & j != e then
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
  undefine entries[e].units;
  undefine entries[e].visible;
end;

procedure popLink();
begin
  for i : position_t do
    if i + 1 < linkCount then
      link[i] := link[i + 1];
    end;
  end;
  linkCount := linkCount - 1;
  undefine link[linkCount];
end;

-- controller

ruleset stream : stream_t; ido : boolean; units : units_t; forward : boolean do
rule "controller sends a TLP"
  headerCredits >= 1 & dataCredits >= units
  & (!forward -> (stream = 0 & ido))
==>
begin
  headerCredits := headerCredits - 1;
  dataCredits := dataCredits - units;
  link[linkCount].stream := stream;
  link[linkCount].ido := ido;
  link[linkCount].units := units;
  link[linkCount].forward := forward;
  linkCount := linkCount + 1;
end;
end;

rule "controller takes a header credit"
  headerWire > 0
==>
begin
  if headerCredits = ENTRIES then
    error "header credit returned beyond the advertised count";
  end;
  headerWire := headerWire - 1;
  headerCredits := headerCredits + 1;
end;

rule "controller takes data credits"
  dataWire > 0
==>
begin
  if dataCredits + dataWire > ENTRIES * UNITS then
    error "data credits returned beyond the advertised count";
  end;
  dataCredits := dataCredits + dataWire;
  dataWire := 0;
end;

-- block

rule "block receives a TLP"
  linkCount > 0
  & !(link[0].forward & exists e : entry_t do !live(e) end)
==>
begin
  if liveCount() + headerQueue >= ENTRIES
     | liveUnits() + dataQueue + link[0].units > ENTRIES * UNITS then
    error "TLP arrived without credit";
  end;
  if link[0].forward then
    error "credited write with no free entry";
  end;
  headerQueue := headerQueue + 1;
  dataQueue := dataQueue + link[0].units;
  popLink();
end;

ruleset e : entry_t; slot : slot_t do
rule "block allocates a write"
  linkCount > 0
  & link[0].forward
  & !live(e)
  & slotAllowed(slot, link[0].stream)
==>
begin
  if liveCount() + headerQueue >= ENTRIES
     | liveUnits() + dataQueue + link[0].units > ENTRIES * UNITS then
    error "TLP arrived without credit";
  end;
  entries[e].rank := liveCount();
  entries[e].phase := ALLOCATED;
  entries[e].slot := slot;
  entries[e].stream := link[0].stream;
  entries[e].ido := link[0].ido;
  entries[e].units := link[0].units;
  popLink();
end;
end;

-- AW and the W beats of one write follow the AW and W of the write issued
-- before it; the fabric takes each channel at its own pace
ruleset e : entry_t do
rule "block issues a write"
  mayIssue(e)
==>
begin
  entries[e].phase := ISSUED;
  entries[e].visible := false;
  addressChannel[addressCount] := e;
  addressCount := addressCount + 1;
  for u : units_t do
    if u <= entries[e].units then
      dataChannel[dataCount].entry := e;
      dataChannel[dataCount].last := u = entries[e].units;
      dataCount := dataCount + 1;
    end;
  end;
end;
end;

rule "block receives a response"
  responseCount > 0
==>
var
  answered : entry_t;
  found : boolean;
  oldest : entry_t;
begin
  answered := responseChannel[0];
  for i : position_t do
    if i + 1 < responseCount then
      responseChannel[i] := responseChannel[i + 1];
    end;
  end;
  responseCount := responseCount - 1;
  undefine responseChannel[responseCount];

  -- bid is the slot of the answered write
  found := false;
  for j : entry_t do
    if entries[j].phase = ISSUED then
      if entries[j].slot = entries[answered].slot then
        if !found then
          found := true;
          oldest := j;
        elsif entries[j].rank < entries[oldest].rank then
          oldest := j;
        end;
      end;
    end;
  end;
  if !found then
    error "response matches no issued write";
  end;
  if oldest != answered then
    error "response retired a write that the fabric did not answer";
  end;
  if !entries[oldest].visible then
    error "response before the write is visible";
  end;

  headerQueue := headerQueue + 1;
  dataQueue := dataQueue + entries[oldest].units;
  freeEntry(oldest);
end;

rule "block returns credits"
  headerQueue > 0 | dataQueue > 0
==>
var units : data_t;
begin
  if headerQueue > 0 then
    headerQueue := headerQueue - 1;
    headerWire := headerWire + 1;
  end;
  units := dataQueue;
  if units > UNITS then
    units := UNITS;
  end;
  dataQueue := dataQueue - units;
  dataWire := dataWire + units;
end;

-- fabric

procedure attachBeat(beat : beat_r; position : position_t);
begin
  alias w : writes[position] do
    if beat.entry != w.entry then
      error "W beat attached to another write";
    end;
    w.beats := w.beats + 1;
    if beat.last != (w.beats = entries[w.entry].units) then
      error "wlast disagrees with the burst length";
    end;
  end;
end;

rule "fabric accepts AW"
  addressCount > 0
==>
var
  position : position_t;
  beat : beat_r;
begin
  if writeCount = ENTRIES then
    error "AW with no room in the fabric";
  end;
  position := writeCount;
  writes[position].entry := addressChannel[0];
  writes[position].beats := 0;
  writeCount := writeCount + 1;
  for i : position_t do
    if i + 1 < addressCount then
      addressChannel[i] := addressChannel[i + 1];
    end;
  end;
  addressCount := addressCount - 1;
  undefine addressChannel[addressCount];

  -- beats that came first belong to this write
  while earlyCount > 0 & writes[position].beats < entries[writes[position].entry].units do
    beat := early[0];
    for i : beat_position_t do
      if i + 1 < earlyCount then
        early[i] := early[i + 1];
      end;
    end;
    earlyCount := earlyCount - 1;
    undefine early[earlyCount];
    attachBeat(beat, position);
  end;
end;

rule "fabric accepts W"
  dataCount > 0
==>
var
  beat : beat_r;
  found : boolean;
  position : position_t;
begin
  beat := dataChannel[0];
  for i : beat_position_t do
    if i + 1 < dataCount then
      dataChannel[i] := dataChannel[i + 1];
    end;
  end;
  dataCount := dataCount - 1;
  undefine dataChannel[dataCount];

  found := false;
  for i : position_t do
    if !found & i < writeCount then
      if writes[i].beats < entries[writes[i].entry].units then
        found := true;
        position := i;
      end;
    end;
  end;
  if found then
    attachBeat(beat, position);
  else
    if !exists i : position_t do i < addressCount & addressChannel[i] = beat.entry end then
      error "W beat with no write to belong to";
    end;
    early[earlyCount] := beat;
    earlyCount := earlyCount + 1;
  end;
end;

-- complete writes become visible in AW order per AXI ID, in any order
-- across IDs, and each is answered once
ruleset position : position_t do
rule "fabric makes a write visible"
  position < writeCount
  & writes[position].beats = entries[writes[position].entry].units
  & forall i : position_t do
      i < position -> entries[writes[i].entry].slot != entries[writes[position].entry].slot
    end
==>
var x : entry_t;
begin
  x := writes[position].entry;

  for y : entry_t do
    if live(y) & y != x then
      if entries[y].rank < entries[x].rank
         & !(entries[y].phase = ISSUED & entries[y].visible) then
        if entries[y].stream = entries[x].stream then
          error "same-stream writes visible out of order";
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
    if i >= position & i + 1 < writeCount then
      writes[i] := writes[i + 1];
    end;
  end;
  writeCount := writeCount - 1;
  undefine writes[writeCount];
  responseChannel[responseCount] := x;
  responseCount := responseCount + 1;
end;
end;

-- after reset the block holds every credit until its initial return
startstate "reset"
begin
  headerCredits := 0;
  dataCredits := 0;
  undefine link;
  linkCount := 0;
  headerQueue := ENTRIES;
  dataQueue := ENTRIES * UNITS;
  headerWire := 0;
  dataWire := 0;
  for e : entry_t do
    entries[e].phase := FREE;
    undefine entries[e].rank;
    undefine entries[e].slot;
    undefine entries[e].stream;
    undefine entries[e].ido;
    undefine entries[e].units;
    undefine entries[e].visible;
  end;
  undefine addressChannel;
  addressCount := 0;
  undefine dataChannel;
  dataCount := 0;
  undefine responseChannel;
  responseCount := 0;
  undefine writes;
  writeCount := 0;
  undefine early;
  earlyCount := 0;
end;

-- credits

invariant "header credits are conserved"
  headerCredits + linkCount + headerQueue + headerWire + liveCount() = ENTRIES;

invariant "data credits are conserved"
  dataCredits + linkUnits() + dataQueue + dataWire + liveUnits() = ENTRIES * UNITS;

-- every write issued is in exactly one place on its way to its response

invariant "an issued write is in the fabric or answered, once"
  forall e : entry_t do
    entries[e].phase = ISSUED ->
      ((exists i : position_t do i < addressCount & addressChannel[i] = e end)
       | (exists i : position_t do i < writeCount & writes[i].entry = e end)
       | (exists i : position_t do i < responseCount & responseChannel[i] = e end))
  end;

-- deadlock

liveness "every write is answered and every credit returns"
  linkCount = 0
  & headerCredits = ENTRIES
  & dataCredits = ENTRIES * UNITS;

-- reachability

cover "every entry in use"
  liveCount() = ENTRIES;

cover "W beats ahead of their AW"
  earlyCount > 1;

cover "two streams share a slot"
  exists a : entry_t do
    exists b : entry_t do
      live(a) & live(b) & entries[a].stream != entries[b].stream
      & entries[a].slot = entries[b].slot
    end
  end;

cover "an IDO-clear write waits on an issued write of another slot"
  exists a : entry_t do
    exists b : entry_t do
      entries[a].phase = ALLOCATED & !entries[a].ido
      & entries[b].phase = ISSUED & entries[b].slot != entries[a].slot
      & entries[b].rank < entries[a].rank
    end
  end;

cover "a write is visible ahead of an older write of another slot"
  exists a : entry_t do
    exists b : entry_t do
      entries[a].phase = ISSUED & entries[a].visible
      & live(b) & entries[b].rank < entries[a].rank
      & !(entries[b].phase = ISSUED & entries[b].visible)
    end
  end;
