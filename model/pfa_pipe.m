-- ============================================================================
-- pfa_pipe.m  Cycle model of one bank's I, R, D stages
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================
const
  PEERS       : 2;
  LINES       : 2;
  ENTRIES     : 2;
  WAYS        : 1;
  IN_FLIGHT   : 3;      -- operations in stages I, R and D together

  LATE_CHANGE : false;
  WAKE_FIX    : true;   -- stage D drops a woken install whose entry no longer waits
  DRAIN_MARK  : true;   -- a draining entry holds its way for victim choice

-- ============================================================================
-- Types
-- ============================================================================
type
  Peer     : 0..PEERS-1;
  Line     : 0..LINES-1;
  Entry    : 0..ENTRIES-1;
  Way      : 0..WAYS-1;
  Lane     : enum { LANE_S, LANE_W, LANE_P };
  ReadKind : enum { RD_SHARED, RD_UNIQUE };

  DirectoryWay : record
    valid : boolean;
    line  : Line;
    owner : Peer;
  end;
  DirectorySet : array[Way] of DirectoryWay;

  EntryState : enum { FREE, FORWARD, BACKINV, WAITCPL, INSTWAIT, DRAIN };
  TableEntry : record
    state     : EntryState;
    line      : Line;
    requester : Peer;
    kind      : ReadKind;
    target    : Peer;
    way       : Way;
    noInstall : boolean;
    wake      : boolean;
  end;
  Table : array[Entry] of TableEntry;

  OpKind : enum { OP_NONE, OP_SNPRSP, OP_WB, OP_REQUEST, OP_COMPLETION, OP_WAKE };
  Operation : record
    kind   : OpKind;
    entry  : Entry;
    peer   : Peer;
    line   : Line;
    read   : ReadKind;
    covers : boolean;
  end;
  Lanes : array[Lane] of Operation;

  View : record
    match : array[Entry] of boolean;
    mark  : array[Way] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  sram        : DirectorySet;
  writeValid  : boolean;
  writeSet    : DirectorySet;

  headOp      : Lanes;
  readOp      : Lanes;
  readRaw     : DirectorySet;
  resolveOp   : Lanes;
  resolveSet  : DirectorySet;
  resolveHit  : array[Lane] of array[Entry] of boolean;
  resolveWay  : array[Entry] of Way;

  table       : Table;
  lastWritten : array[Entry] of boolean;

  snoopSent   : array[Entry] of boolean;
  cplSent     : array[Entry] of boolean;

  refSet      : DirectorySet;
  refTable    : Table;
  inFlight    : 0..IN_FLIGHT;

-- ============================================================================
-- Helpers
-- ============================================================================
function Idle(op : Operation) : boolean;
begin
  return op.kind = OP_NONE;
end;

function InFlight() : 0..9;
  var n : 0..9;
begin
  n := 0;
  for ln : Lane do
    if !Idle(headOp[ln]) then n := n + 1; end;
    if !Idle(readOp[ln]) then n := n + 1; end;
    if !Idle(resolveOp[ln]) then n := n + 1; end;
  end;
  return n;
end;

function Hit(s : DirectorySet; l : Line) : boolean;
begin
  for w : Way do
    if s[w].valid & s[w].line = l then
      return true;
    end;
  end;
  return false;
end;

function HitWay(s : DirectorySet; l : Line) : Way;
begin
  for w : Way do
    if s[w].valid & s[w].line = l then
      return w;
    end;
  end;
  error "no hit";
end;

function FullSet(s : DirectorySet) : boolean;
begin
  for w : Way do
    if !s[w].valid then
      return false;
    end;
  end;
  return true;
end;

function InvalidWay(s : DirectorySet) : Way;
begin
  for w : Way do
    if !s[w].valid then
      return w;
    end;
  end;
  error "no invalid way";
end;

procedure ClearWay(var s : DirectorySet; w : Way);
begin
  clear s[w];
end;

procedure CloseEntry(var t : Table; e : Entry);
begin
  clear t[e];
  t[e].state := FREE;
  for o : Entry do
    if t[o].state = INSTWAIT then
      t[o].wake := true;
    end;
  end;
end;

-- Sequential view: open entries by address, and the ways whose line has one.
function ReferenceView(s : DirectorySet; t : Table; l : Line) : View;
  var v : View;
begin
  for e : Entry do
    v.match[e] := t[e].state != FREE & t[e].line = l;
  end;
  for w : Way do
    v.mark[w] := false;
    if s[w].valid then
      for e : Entry do
        if t[e].state != FREE & t[e].line = s[w].line then
          v.mark[w] := true;
        end;
      end;
    end;
  end;
  return v;
end;

-- Pipeline view: stage R results, corrected in stage D for entries whose
-- address or way stage D wrote last cycle. States are read directly.
function PipelineView(t : Table; ln : Lane; l : Line) : View;
  var v : View;
  var w : Way;
begin
  for e : Entry do
    if lastWritten[e] then
      v.match[e] := t[e].state != FREE & t[e].line = l;
    else
      v.match[e] := t[e].state != FREE & resolveHit[ln][e];
    end;
  end;
  for x : Way do
    v.mark[x] := false;
  end;
  for e : Entry do
    if t[e].state = FORWARD | (DRAIN_MARK & t[e].state = DRAIN) then
      if lastWritten[e] then
        w := t[e].way;
      else
        w := resolveWay[e];
      end;
      v.mark[w] := true;
    end;
  end;
  return v;
end;

function SameView(a : View; b : View; s : DirectorySet) : boolean;
begin
  for e : Entry do
    if a.match[e] != b.match[e] then
      return false;
    end;
  end;
  for w : Way do
    if s[w].valid & a.mark[w] != b.mark[w] then
      return false;
    end;
  end;
  return true;
end;

function AnyMatch(v : View) : boolean;
begin
  for e : Entry do
    if v.match[e] then
      return true;
    end;
  end;
  return false;
end;

function MatchEntry(v : View) : Entry;
begin
  for e : Entry do
    if v.match[e] then
      return e;
    end;
  end;
  error "no match";
end;

-- ============================================================================
-- Resolution, shared by the pipeline and the sequential reference
-- ============================================================================
procedure TryInstallAt(var s : DirectorySet; var t : Table; e : Entry; v : View;
                       var written : array[Entry] of boolean;
                       var snoops : array[Entry] of boolean);
  var victim : Way;
  var found  : boolean;
  var line   : Line;
  var owner  : Peer;
begin
  if !FullSet(s) then
    victim := InvalidWay(s);
    s[victim].valid := true;
    s[victim].line  := t[e].line;
    s[victim].owner := t[e].requester;
    CloseEntry(t, e);
    return;
  end;

  found := false;
  for w : Way do
    if !found & !v.mark[w] then
      found  := true;
      victim := w;
    end;
  end;

  if found then
    assert s[victim].line != t[e].line "install finds its own line";
    line  := s[victim].line;
    owner := s[victim].owner;
    s[victim].line  := t[e].line;
    s[victim].owner := t[e].requester;
    clear t[e];
    t[e].state  := BACKINV;
    t[e].line   := line;
    t[e].target := owner;
    written[e] := true;
    snoops[e]  := false;
  else
    t[e].state := INSTWAIT;
    t[e].wake  := false;
  end;
end;

procedure Resolve(var s : DirectorySet; var t : Table; op : Operation; v : View;
                  startFree : array[Entry] of boolean;
                  var written : array[Entry] of boolean;
                  var snoops : array[Entry] of boolean;
                  var cpls : array[Entry] of boolean);
  var e  : Entry;
  var w  : Way;
  var ok : boolean;
begin
  switch op.kind

  case OP_SNPRSP:
    e := op.entry;
    assert t[e].state = FORWARD | t[e].state = BACKINV | t[e].state = DRAIN
           "unexpected snoop response";
    if t[e].state = FORWARD | t[e].state = DRAIN then
      assert Hit(s, t[e].line) "forward line missing from the directory";
      w := HitWay(s, t[e].line);
      if (op.covers | t[e].state = DRAIN) & t[e].kind = RD_UNIQUE then
        s[w].owner := t[e].requester;
        CloseEntry(t, e);
      else
        ClearWay(s, w);
        if !op.covers & t[e].state = FORWARD & t[e].kind = RD_UNIQUE then
          t[e].state := WAITCPL;
          cpls[e] := false;
        else
          CloseEntry(t, e);
        end;
      end;
    else
      CloseEntry(t, e);
    end;

  case OP_WB:
    if AnyMatch(v) then
      e := MatchEntry(v);
      if (t[e].state = FORWARD | t[e].state = BACKINV) & t[e].target = op.peer then
        if LATE_CHANGE & t[e].state = FORWARD & op.covers then
          assert Hit(s, op.line) & s[HitWay(s, op.line)].owner = op.peer
                 "completing writeback from a peer the directory does not name";
          t[e].state := DRAIN;
        end;
      elsif t[e].state = WAITCPL & t[e].requester = op.peer then
        t[e].noInstall := true;
      elsif t[e].state = INSTWAIT & t[e].requester = op.peer then
        CloseEntry(t, e);
      end;
    elsif Hit(s, op.line) then
      w := HitWay(s, op.line);
      if s[w].owner = op.peer then
        ClearWay(s, w);
      end;
    end;

  case OP_REQUEST:
    if !AnyMatch(v) then
      if Hit(s, op.line) then
        w := HitWay(s, op.line);
        if s[w].owner = op.peer then
          ClearWay(s, w);
        end;
      end;

      ok := false;
      for f : Entry do
        if !ok & startFree[f] & t[f].state = FREE then
          ok := true;
          e  := f;
        end;
      end;

      if Hit(s, op.line) then
        if ok then
          w := HitWay(s, op.line);
          clear t[e];
          t[e].state     := FORWARD;
          t[e].line      := op.line;
          t[e].requester := op.peer;
          t[e].kind      := op.read;
          t[e].target    := s[w].owner;
          t[e].way       := w;
          written[e] := true;
          snoops[e]  := false;
        end;
      elsif op.read = RD_UNIQUE & ok then
        clear t[e];
        t[e].state     := WAITCPL;
        t[e].line      := op.line;
        t[e].requester := op.peer;
        t[e].kind      := op.read;
        written[e] := true;
        cpls[e]    := false;
      end;
    end;

  case OP_COMPLETION:
    e := op.entry;
    assert t[e].state = WAITCPL "completion for an entry that waits for none";
    if t[e].noInstall then
      CloseEntry(t, e);
    else
      TryInstallAt(s, t, e, v, written, snoops);
    end;

  case OP_WAKE:
    e := op.entry;
    if WAKE_FIX & t[e].state != INSTWAIT then
      return;
    end;
    assert t[e].state = INSTWAIT "woken install for an entry that no longer waits";
    TryInstallAt(s, t, e, v, written, snoops);

  end;
end;

-- ============================================================================
-- Lane heads
-- ============================================================================
const
  S_CHOICES : 2 * ENTRIES;
  W_CHOICES : PEERS * LINES;
  P_CHOICES : 2 * PEERS * LINES + 2 * ENTRIES;

-- Choice 0 leaves the head as it is. Snoop responses and completions are
-- offered only where the table expects one.
function LegalS(c : 0..S_CHOICES) : boolean;
  var e : Entry;
begin
  if c = 0 then
    return true;
  end;
  e := (c - 1) / 2;
  if (c - 1) % 2 = 1 & table[e].state != FORWARD then
    return false;
  end;
  return Idle(headOp[LANE_S]) & !snoopSent[e] &
         (table[e].state = FORWARD | table[e].state = BACKINV | table[e].state = DRAIN);
end;

-- A writeback is offered only from a peer that the reference names for the
-- line, because any other writeback is stale and changes nothing.
function LegalW(c : 0..W_CHOICES) : boolean;
  var p : Peer;
  var l : Line;
begin
  if c = 0 then
    return true;
  end;
  if !Idle(headOp[LANE_W]) then
    return false;
  end;
  p := (c - 1) / LINES;
  l := (c - 1) % LINES;
  for w : Way do
    if refSet[w].valid & refSet[w].line = l & refSet[w].owner = p then
      return true;
    end;
  end;
  for e : Entry do
    if refTable[e].state != FREE & refTable[e].line = l &
       (refTable[e].requester = p | refTable[e].target = p) then
      return true;
    end;
  end;
  return false;
end;

function LegalP(c : 0..P_CHOICES) : boolean;
  var e : Entry;
begin
  if c = 0 then
    return true;
  end;
  if !Idle(headOp[LANE_P]) then
    return false;
  end;
  if c <= 2 * PEERS * LINES then
    return true;
  end;
  e := (c - 1 - 2 * PEERS * LINES) / 2;
  if (c - 1 - 2 * PEERS * LINES) % 2 = 0 then
    return table[e].state = WAITCPL & !cplSent[e];
  else
    return table[e].state = INSTWAIT & table[e].wake;
  end;
end;

procedure LoadS(c : 0..S_CHOICES);
  var e : Entry;
begin
  if c = 0 then
    return;
  end;
  e := (c - 1) / 2;
  clear headOp[LANE_S];
  headOp[LANE_S].kind   := OP_SNPRSP;
  headOp[LANE_S].entry  := e;
  headOp[LANE_S].peer   := table[e].target;
  headOp[LANE_S].line   := table[e].line;
  headOp[LANE_S].covers := (c - 1) % 2 = 1 & table[e].state = FORWARD;
  snoopSent[e] := true;
end;

-- Under the late change every writeback covers its forward. A partial one
-- changes neither the table nor the directory, as in the base revision.
procedure LoadW(c : 0..W_CHOICES);
begin
  if c = 0 then
    return;
  end;
  clear headOp[LANE_W];
  headOp[LANE_W].kind   := OP_WB;
  headOp[LANE_W].peer   := (c - 1) / LINES;
  headOp[LANE_W].line   := (c - 1) % LINES;
  headOp[LANE_W].covers := LATE_CHANGE;
end;

procedure LoadP(c : 0..P_CHOICES);
  var e : Entry;
  var r : 0..2 * PEERS * LINES;
begin
  if c = 0 then
    return;
  end;
  clear headOp[LANE_P];
  if c <= 2 * PEERS * LINES then
    r := c - 1;
    headOp[LANE_P].kind := OP_REQUEST;
    headOp[LANE_P].peer := r / (2 * LINES);
    headOp[LANE_P].line := (r / 2) % LINES;
    if r % 2 = 0 then
      headOp[LANE_P].read := RD_SHARED;
    else
      headOp[LANE_P].read := RD_UNIQUE;
    end;
    return;
  end;
  e := (c - 1 - 2 * PEERS * LINES) / 2;
  headOp[LANE_P].entry := e;
  headOp[LANE_P].line  := table[e].line;
  if (c - 1 - 2 * PEERS * LINES) % 2 = 0 then
    headOp[LANE_P].kind := OP_COMPLETION;
    cplSent[e] := true;
  else
    headOp[LANE_P].kind := OP_WAKE;
    table[e].wake    := false;
    refTable[e].wake := false;
  end;
end;

-- ============================================================================
-- Clock
-- ============================================================================
ruleset sc : 0..S_CHOICES; wc : 0..W_CHOICES; pc : 0..P_CHOICES do
rule "clock"
  inFlight + (sc = 0 ? 0 : 1) + (wc = 0 ? 0 : 1) + (pc = 0 ? 0 : 1) <= IN_FLIGHT &
  LegalS(sc) & LegalW(wc) & LegalP(pc)
==>
  var pipeSet   : DirectorySet;
  var pipeTable : Table;
  var startFree : array[Entry] of boolean;
  var written   : array[Entry] of boolean;
  var refWritten : array[Entry] of boolean;
  var refSnoops : array[Entry] of boolean;
  var refCpls   : array[Entry] of boolean;
  var pipeView  : View;
  var refView   : View;
  var nextValid : boolean;
  var nextSet   : DirectorySet;
  var bankBusy  : boolean;
  var startSet  : DirectorySet;
  var oldTable  : Table;
begin
  -- arrivals in stage I
  LoadS(sc);
  LoadW(wc);
  LoadP(pc);

  -- stage D
  if writeValid then
    pipeSet := writeSet;
  else
    pipeSet := resolveSet;
  end;
  startSet  := pipeSet;
  oldTable  := table;
  pipeTable := table;
  for e : Entry do
    startFree[e]  := table[e].state = FREE;
    written[e]    := false;
    refWritten[e] := false;
  end;
  refSnoops := snoopSent;
  refCpls   := cplSent;
  nextValid := false;

  for ln : Lane do
    if !Idle(resolveOp[ln]) then
      assert pipeSet = refSet "directory at stage D differs from the sequential model";
      assert pipeTable = refTable "table at stage D differs from the sequential model";

      -- States are read from the table as the earlier lanes left it.
      pipeView := PipelineView(pipeTable, ln, resolveOp[ln].line);
      refView  := ReferenceView(refSet, refTable, resolveOp[ln].line);
      assert SameView(pipeView, refView, refSet) "match or way marks at stage D differ";

      Resolve(pipeSet, pipeTable, resolveOp[ln], pipeView, startFree, written, snoopSent, cplSent);
      Resolve(refSet, refTable, resolveOp[ln], refView, startFree, refWritten, refSnoops, refCpls);
      assert snoopSent = refSnoops & cplSent = refCpls "bookkeeping differs";
    end;
  end;
  nextValid := pipeSet != startSet;
  nextSet   := pipeSet;

  -- bank write from last cycle
  bankBusy := writeValid;
  if writeValid then
    sram := writeSet;
  end;

  -- stage R to D
  resolveOp := readOp;
  if writeValid then
    resolveSet := writeSet;
  else
    resolveSet := readRaw;
  end;
  for ln : Lane do
    for e : Entry do
      resolveHit[ln][e] := !Idle(readOp[ln]) & oldTable[e].state != FREE &
                           oldTable[e].line = readOp[ln].line;
    end;
  end;
  for e : Entry do
    if oldTable[e].state = FORWARD | (DRAIN_MARK & oldTable[e].state = DRAIN) then
      resolveWay[e] := oldTable[e].way;
    else
      clear resolveWay[e];
    end;
  end;

  -- stage I to R
  if bankBusy then
    clear readOp;
    for ln : Lane do
      readOp[ln].kind := OP_NONE;
    end;
    clear readRaw;
  else
    readOp := headOp;
    readRaw := sram;
    clear headOp;
    for ln : Lane do
      headOp[ln].kind := OP_NONE;
    end;
  end;

  -- stage D writes
  table := pipeTable;
  lastWritten := written;
  writeValid := nextValid;
  if nextValid then
    writeSet := nextSet;
  else
    clear writeSet;
  end;
  inFlight := InFlight();
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================
startstate
  clear sram;
  writeValid := false;
  clear writeSet;
  clear headOp;
  clear readOp;
  clear resolveOp;
  for ln : Lane do
    headOp[ln].kind    := OP_NONE;
    readOp[ln].kind    := OP_NONE;
    resolveOp[ln].kind := OP_NONE;
  end;
  clear readRaw;
  clear resolveSet;
  clear resolveHit;
  clear resolveWay;
  clear table;
  for e : Entry do
    table[e].state := FREE;
    lastWritten[e] := false;
    snoopSent[e]   := false;
    cplSent[e]     := false;
  end;
  refSet   := sram;
  refTable := table;
  inFlight := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "no directory update lost"
  (writeValid ? writeSet : sram) = refSet;

invariant "no table update lost"
  table = refTable;
