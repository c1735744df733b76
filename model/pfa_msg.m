-- ============================================================================
-- pfa_msg.m  Message-level protocol model of the agent
-- ============================================================================

-- ============================================================================
-- Sizes and switches
-- ============================================================================
const
  PEERS           : 2;
  LINES           : 2;
  ENTRIES         : 2;
  SECTORS         : 1;
  MASKS           : 1;     -- nonempty masks of SECTORS sectors
  ASK_CODES       : 1;     -- 2 with two sectors: sector 0 or the whole line
  MAX_VERSION     : 1;
  HOME_PLACES     : 2;
  SNOOP_PLACES    : 2;

  LATE_CHANGE     : false;
  COVER_FIX       : true;  -- late change only when the writeback covers the request
  DRAIN_WB_FIX    : true;  -- requester's writeback to a draining RdUnique goes home
  OWNER_MAY_ASK   : false; -- peer may request a line that it still owns
  DEFER_FIX       : true;  -- a deferred snoop holds the head of its snoop queue

-- ============================================================================
-- Types
-- ============================================================================
type
  Peer     : scalarset(PEERS);
  Line     : scalarset(LINES);
  Entry    : scalarset(ENTRIES);
  Sector   : 0..SECTORS-1;
  Version  : 0..MAX_VERSION;
  Mask     : array[Sector] of boolean;
  Data     : array[Sector] of Version;
  ReadKind : enum { RD_SHARED, RD_UNIQUE };

  Copy : record
    state : enum { INVALID, SHARED, OWNED };
    held  : Mask;
    dirty : Mask;
    data  : Data;
  end;

  PeerLine : record
    copy          : Copy;
    reading       : boolean;
    readKind      : ReadKind;
    readMask      : Mask;
    wbOpen        : boolean;
    wbMask        : Mask;
    wbData        : Data;
    deferred      : boolean;
    deferredEntry : Entry;
  end;

  Request : record
    valid : boolean;
    kind  : ReadKind;
    mask  : Mask;
  end;

  SnoopResponse : record
    valid : boolean;
    entry : Entry;
    held  : Mask;
    dirty : Mask;
    data  : Data;
  end;

  Writeback : record
    valid : boolean;
    mask  : Mask;
    data  : Data;
  end;

  Forward : record
    kind     : enum { FWD_NONE, FWD_DATA, FWD_RETRY };
    unique   : boolean;
    held     : Mask;
    dirty    : Mask;
    data     : Data;
    poisoned : boolean;
  end;

  HomeData : record
    valid    : boolean;
    unique   : boolean;
    mask     : Mask;
    data     : Data;
    poisoned : boolean;
  end;

  SnoopKind : enum { SNP_INV, WB_ACK, WB_RETRY };
  SnoopMessage : record
    kind  : SnoopKind;
    entry : Entry;
  end;
  SnoopQueue : record
    count : 0..SNOOP_PLACES;
    items : array[0..SNOOP_PLACES-1] of SnoopMessage;
  end;

  HomeKind : enum { H_RDSHARED, H_RDUNIQUE, H_WB, H_FWDNOTICE };
  HomeMessage : record
    kind  : HomeKind;
    line  : Line;
    peer  : Peer;
    entry : Entry;
    mask  : Mask;
    data  : Data;
  end;

  EntryState : enum { FREE, FORWARD, BACKINV, WAITCPL, INSTWAIT, DRAIN };
  TableEntry : record
    state     : EntryState;
    line      : Line;
    requester : Peer;
    kind      : ReadKind;
    mask      : Mask;
    target    : Peer;
    noInstall : boolean;
    wake      : boolean;
  end;

  DirectoryWay : record
    valid : boolean;
    line  : Line;
    owner : Peer;
  end;

-- ============================================================================
-- State
-- ============================================================================
var
  peers     : array[Peer] of array[Line] of PeerLine;
  latest    : array[Line] of Data;

  requests  : array[Peer] of array[Line] of Request;
  snoopRsp  : array[Peer] of array[Line] of SnoopResponse;
  writeback : array[Peer] of array[Line] of Writeback;
  forward   : array[Peer] of array[Line] of Forward;
  homeData  : array[Peer] of array[Line] of HomeData;
  snoop     : array[Peer] of array[Line] of SnoopQueue;
  homeQueue : array[0..HOME_PLACES-1] of HomeMessage;
  homeCount : 0..HOME_PLACES;
  complete  : array[Entry] of boolean;

  directory : DirectoryWay;
  table     : array[Entry] of TableEntry;

  memory    : array[Line] of Data;
  sharer    : array[Line] of array[Peer] of boolean;

-- ============================================================================
-- Mask helpers
-- ============================================================================
function MaskOf(code : 1..MASKS) : Mask;
  var m : Mask;
  var rest : 0..MASKS;
begin
  rest := code;
  for s : Sector do
    m[s] := (rest % 2 = 1);
    rest := rest / 2;
  end;
  return m;
end;

function AskMask(ask : 1..ASK_CODES) : Mask;
begin
  if ask = ASK_CODES then
    return MaskOf(MASKS);
  else
    return MaskOf(ask);
  end;
end;

function NoMask() : Mask;
  var m : Mask;
begin
  for s : Sector do
    m[s] := false;
  end;
  return m;
end;

function Empty(m : Mask) : boolean;
begin
  for s : Sector do
    if m[s] then
      return false;
    end;
  end;
  return true;
end;

function Within(inner : Mask; outer : Mask) : boolean;
begin
  for s : Sector do
    if inner[s] & !outer[s] then
      return false;
    end;
  end;
  return true;
end;

function Meet(a : Mask; b : Mask) : Mask;
  var m : Mask;
begin
  for s : Sector do
    m[s] := a[s] & b[s];
  end;
  return m;
end;

-- Sectors outside the mask are undefined so that equal payloads compare equal.
function Restrict(d : Data; m : Mask) : Data;
  var r : Data;
begin
  undefine r;
  for s : Sector do
    if m[s] then
      r[s] := d[s];
    end;
  end;
  return r;
end;

function Current(l : Line; d : Data; m : Mask) : boolean;
begin
  for s : Sector do
    if m[s] & d[s] != latest[l][s] then
      return false;
    end;
  end;
  return true;
end;

-- ============================================================================
-- Channel helpers
-- ============================================================================
function HomeRoom(n : 0..2) : boolean;
begin
  return homeCount + n <= HOME_PLACES;
end;

procedure HomeSendShared(l : Line; p : Peer; m : Mask);
begin
  assert homeCount < HOME_PLACES "home queue overflow";
  undefine homeQueue[homeCount];
  homeQueue[homeCount].kind := H_RDSHARED;
  homeQueue[homeCount].line := l;
  homeQueue[homeCount].peer := p;
  homeQueue[homeCount].mask := m;
  homeCount := homeCount + 1;
end;

procedure HomeSend(k : HomeKind; l : Line; p : Peer; m : Mask; d : Data);
begin
  assert homeCount < HOME_PLACES "home queue overflow";
  undefine homeQueue[homeCount];
  homeQueue[homeCount].kind := k;
  homeQueue[homeCount].line := l;
  homeQueue[homeCount].peer := p;
  homeQueue[homeCount].mask := m;
  homeQueue[homeCount].data := Restrict(d, m);
  homeCount := homeCount + 1;
end;

procedure HomeSendUnique(l : Line; p : Peer; m : Mask; e : Entry);
begin
  assert homeCount < HOME_PLACES "home queue overflow";
  undefine homeQueue[homeCount];
  homeQueue[homeCount].kind  := H_RDUNIQUE;
  homeQueue[homeCount].line  := l;
  homeQueue[homeCount].peer  := p;
  homeQueue[homeCount].mask  := m;
  homeQueue[homeCount].entry := e;
  homeCount := homeCount + 1;
end;

procedure SnoopAnswer(p : Peer; l : Line; k : SnoopKind);
begin
  alias q : snoop[p][l] do
    assert q.count < SNOOP_PLACES "snoop queue overflow";
    q.items[q.count].kind := k;
    q.count := q.count + 1;
  end;
end;

procedure SnoopInvalidate(p : Peer; l : Line; e : Entry);
begin
  alias q : snoop[p][l] do
    assert q.count < SNOOP_PLACES "snoop queue overflow";
    q.items[q.count].kind  := SNP_INV;
    q.items[q.count].entry := e;
    q.count := q.count + 1;
  end;
end;

procedure SnoopPop(p : Peer; l : Line);
begin
  alias q : snoop[p][l] do
    for i := 0 to SNOOP_PLACES-2 do
      q.items[i] := q.items[i+1];
    end;
    undefine q.items[SNOOP_PLACES-1];
    q.count := q.count - 1;
  end;
end;

procedure ForwardData(p : Peer; l : Line; unique : boolean; h : Mask; dm : Mask; d : Data);
begin
  alias f : forward[p][l] do
    assert f.kind = FWD_NONE "forward channel overflow";
    assert Current(l, d, h) "forwarded data not current";
    f.kind     := FWD_DATA;
    f.unique   := unique;
    f.held     := h;
    f.dirty    := dm;
    f.data     := Restrict(d, h);
    f.poisoned := false;
  end;
end;

procedure ForwardRetry(p : Peer; l : Line);
begin
  alias f : forward[p][l] do
    assert f.kind = FWD_NONE "forward channel overflow";
    f.kind := FWD_RETRY;
  end;
end;

-- ============================================================================
-- Peer helpers
-- ============================================================================
procedure ClearCopy(p : Peer; l : Line);
begin
  alias c : peers[p][l].copy do
    c.state := INVALID;
    c.held  := NoMask();
    c.dirty := NoMask();
    undefine c.data;
  end;
end;

procedure ClearRead(p : Peer; l : Line);
begin
  alias r : peers[p][l] do
    r.reading := false;
    undefine r.readKind;
    r.readMask := NoMask();
  end;
end;

procedure PeerAnswer(p : Peer; l : Line; e : Entry);
begin
  alias pl : peers[p][l]; rsp : snoopRsp[p][l] do
    assert !rsp.valid "snoop response channel overflow";
    rsp.valid := true;
    rsp.entry := e;
    if pl.wbOpen then
      rsp.held  := pl.wbMask;
      rsp.dirty := pl.wbMask;
      rsp.data  := pl.wbData;
    elsif pl.copy.state != INVALID then
      rsp.held  := pl.copy.held;
      rsp.dirty := pl.copy.dirty;
      rsp.data  := pl.copy.data;
      ClearCopy(p, l);
    else
      rsp.held  := NoMask();
      rsp.dirty := NoMask();
      undefine rsp.data;
    end;
  end;
end;

procedure PeerReceive(p : Peer; l : Line; unique : boolean; h : Mask; dm : Mask; d : Data; poisoned : boolean);
begin
  alias pl : peers[p][l] do
    assert pl.reading "read data without an outstanding read";
    assert (pl.readKind = RD_UNIQUE) = unique "read data of the wrong kind";
    assert Within(pl.readMask, h) "read data does not cover the request";
    if !poisoned then
      assert Current(l, d, h) "read returned stale data";
      pl.copy.held  := h;
      pl.copy.dirty := dm;
      pl.copy.data  := Restrict(d, h);
      if unique then
        pl.copy.state := OWNED;
      else
        pl.copy.state := SHARED;
      end;
    end;
    ClearRead(p, l);
  end;
end;

-- ============================================================================
-- Agent helpers
-- ============================================================================
function Open(l : Line) : boolean;
begin
  for e : Entry do
    if table[e].state != FREE & table[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function OpenEntry(l : Line) : Entry;
begin
  for e : Entry do
    if table[e].state != FREE & table[e].line = l then
      return e;
    end;
  end;
  error "no open entry";
end;

function AnyFree() : boolean;
begin
  for e : Entry do
    if table[e].state = FREE then
      return true;
    end;
  end;
  return false;
end;

function FreeEntry() : Entry;
begin
  for e : Entry do
    if table[e].state = FREE then
      return e;
    end;
  end;
  error "no free entry";
end;

procedure ClearDirectory();
begin
  directory.valid := false;
  undefine directory.line;
  undefine directory.owner;
end;

procedure CloseEntry(e : Entry);
begin
  undefine table[e];
  table[e].state := FREE;
  for o : Entry do
    if table[o].state = INSTWAIT then
      table[o].wake := true;
    end;
  end;
end;

procedure OpenFresh(e : Entry; st : EntryState; l : Line; p : Peer; k : ReadKind; m : Mask);
begin
  undefine table[e];
  table[e].state     := st;
  table[e].line      := l;
  table[e].requester := p;
  table[e].kind      := k;
  table[e].mask      := m;
  table[e].noInstall := false;
  table[e].wake      := false;
end;

procedure TryInstall(e : Entry);
  var victim : Line;
  var owner  : Peer;
begin
  alias t : table[e] do
    if !directory.valid then
      directory.valid := true;
      directory.line  := t.line;
      directory.owner := t.requester;
      CloseEntry(e);
    elsif Open(directory.line) then
      t.state := INSTWAIT;
      t.wake  := false;
    else
      assert directory.line != t.line "installing line already in the directory";
      victim := directory.line;
      owner  := directory.owner;
      directory.line  := t.line;
      directory.owner := t.requester;
      undefine t;
      t.state  := BACKINV;
      t.line   := victim;
      t.target := owner;
      SnoopInvalidate(owner, victim, e);
    end;
  end;
end;

-- ============================================================================
-- Peers
-- ============================================================================
ruleset p : Peer; l : Line do

  ruleset k : ReadKind; ask : 1..ASK_CODES do
    rule "peer request"
      !peers[p][l].reading &
      !peers[p][l].wbOpen &
      (OWNER_MAY_ASK | peers[p][l].copy.state != OWNED)
    ==>
      alias pl : peers[p][l] do
        if pl.copy.state = SHARED then
          ClearCopy(p, l);
        end;
        pl.reading  := true;
        pl.readKind := k;
        pl.readMask := AskMask(ask);
        requests[p][l].valid := true;
        requests[p][l].kind  := k;
        requests[p][l].mask  := AskMask(ask);
      end;
    end;
  end;

  ruleset s : Sector do
    rule "peer write"
      peers[p][l].copy.state = OWNED &
      peers[p][l].copy.held[s] &
      latest[l][s] < MAX_VERSION
    ==>
      latest[l][s] := latest[l][s] + 1;
      peers[p][l].copy.data[s]  := latest[l][s];
      peers[p][l].copy.dirty[s] := true;
    end;
  end;

  rule "peer drop clean"
    peers[p][l].copy.state != INVALID &
    Empty(peers[p][l].copy.dirty)
  ==>
    ClearCopy(p, l);
  end;

  rule "peer writeback"
    peers[p][l].copy.state = OWNED &
    !Empty(peers[p][l].copy.dirty) &
    !peers[p][l].wbOpen
  ==>
    alias pl : peers[p][l]; wb : writeback[p][l] do
      assert !wb.valid "writeback channel overflow";
      pl.wbOpen := true;
      pl.wbMask := pl.copy.dirty;
      pl.wbData := Restrict(pl.copy.data, pl.copy.dirty);
      wb.valid  := true;
      wb.mask   := pl.wbMask;
      wb.data   := pl.wbData;
      ClearCopy(p, l);
    end;
  end;

  rule "peer snoop channel"
    snoop[p][l].count > 0 &
    !(DEFER_FIX & peers[p][l].reading & snoop[p][l].items[0].kind = SNP_INV)
  ==>
    alias pl : peers[p][l]; head : snoop[p][l].items[0] do
      if head.kind = SNP_INV then
        if pl.reading then
          assert !pl.deferred "second deferred snoop";
          pl.deferred      := true;
          pl.deferredEntry := head.entry;
        else
          PeerAnswer(p, l, head.entry);
        end;
      else
        assert pl.wbOpen "writeback answer without a writeback";
        pl.wbOpen := false;
        pl.wbMask := NoMask();
        undefine pl.wbData;
      end;
      SnoopPop(p, l);
    end;
  end;

  rule "peer deferred snoop"
    peers[p][l].deferred &
    !peers[p][l].reading
  ==>
    alias pl : peers[p][l] do
      PeerAnswer(p, l, pl.deferredEntry);
      pl.deferred := false;
      undefine pl.deferredEntry;
    end;
  end;

  rule "peer forward channel"
    forward[p][l].kind != FWD_NONE
  ==>
    alias f : forward[p][l] do
      if f.kind = FWD_RETRY then
        assert peers[p][l].reading "retry without an outstanding read";
        ClearRead(p, l);
      else
        PeerReceive(p, l, f.unique, f.held, f.dirty, f.data, f.poisoned);
      end;
      undefine f;
      f.kind := FWD_NONE;
    end;
  end;

  rule "peer home data"
    homeData[p][l].valid
  ==>
    alias h : homeData[p][l] do
      PeerReceive(p, l, h.unique, h.mask, NoMask(), h.data, h.poisoned);
      undefine h;
      h.valid := false;
    end;
  end;

end;

-- ============================================================================
-- Home agent
-- ============================================================================
procedure HomeWrite(l : Line; m : Mask; d : Data);
begin
  for s : Sector do
    if m[s] then
      assert d[s] >= memory[l][s] "home data overwritten by older data";
      memory[l][s] := d[s];
    end;
  end;
end;

-- Sharers are invalidated inside home. Shared data still on its way to a sharer
-- is marked so that the read ends without keeping a copy.
procedure HomeInvalidate(l : Line; requester : Peer);
begin
  for q : Peer do
    if q != requester then
      assert peers[q][l].copy.state != OWNED "home invalidates an owner";
      if peers[q][l].copy.state = SHARED then
        ClearCopy(q, l);
      end;
      if homeData[q][l].valid & !homeData[q][l].unique then
        homeData[q][l].poisoned := true;
      end;
      if forward[q][l].kind = FWD_DATA & !forward[q][l].unique then
        forward[q][l].poisoned := true;
      end;
    end;
  end;
  for q : Peer do
    sharer[l][q] := false;
  end;
end;

rule "home"
  homeCount > 0
==>
  alias msg : homeQueue[0] do
    switch msg.kind
    case H_RDSHARED, H_RDUNIQUE:
      alias h : homeData[msg.peer][msg.line] do
        assert !h.valid "home data path overflow";
        assert Current(msg.line, memory[msg.line], msg.mask) "home serves stale data";
        h.valid    := true;
        h.unique   := (msg.kind = H_RDUNIQUE);
        h.mask     := msg.mask;
        h.data     := Restrict(memory[msg.line], msg.mask);
        h.poisoned := false;
      end;
      if msg.kind = H_RDUNIQUE then
        HomeInvalidate(msg.line, msg.peer);
        assert !complete[msg.entry] "second completion for an entry";
        complete[msg.entry] := true;
      else
        sharer[msg.line][msg.peer] := true;
      end;
    case H_WB:
      HomeWrite(msg.line, msg.mask, msg.data);
    case H_FWDNOTICE:
      HomeWrite(msg.line, msg.mask, msg.data);
      sharer[msg.line][msg.peer] := true;
    end;
  end;
  for i := 0 to HOME_PLACES-2 do
    homeQueue[i] := homeQueue[i+1];
  end;
  undefine homeQueue[HOME_PLACES-1];
  homeCount := homeCount - 1;
end;

-- ============================================================================
-- Agent
-- ============================================================================
ruleset p : Peer; l : Line do

  -- P lane request
  rule "agent request"
    requests[p][l].valid &
    HomeRoom(1)
  ==>
    var k : ReadKind;
    var m : Mask;
    var e : Entry;
  begin
    k := requests[p][l].kind;
    m := requests[p][l].mask;
    undefine requests[p][l];
    requests[p][l].valid := false;

    if Open(l) then
      ForwardRetry(p, l);
    else
      if directory.valid & directory.line = l & directory.owner = p then
        ClearDirectory();
      end;

      if directory.valid & directory.line = l then
        if AnyFree() then
          e := FreeEntry();
          OpenFresh(e, FORWARD, l, p, k, m);
          table[e].target := directory.owner;
          SnoopInvalidate(directory.owner, l, e);
        else
          ForwardRetry(p, l);
        end;
      elsif k = RD_SHARED then
        HomeSendShared(l, p, m);
      elsif AnyFree() then
        e := FreeEntry();
        OpenFresh(e, WAITCPL, l, p, k, m);
        HomeSendUnique(l, p, m, e);
      else
        ForwardRetry(p, l);
      end;
    end;
  end;

  -- S lane
  rule "agent snoop response"
    snoopRsp[p][l].valid &
    HomeRoom(2)
  ==>
    var e : Entry;
    var h : Mask;
    var dm : Mask;
    var d : Data;
  begin
    e  := snoopRsp[p][l].entry;
    h  := snoopRsp[p][l].held;
    dm := snoopRsp[p][l].dirty;
    d  := snoopRsp[p][l].data;
    undefine snoopRsp[p][l];
    snoopRsp[p][l].valid := false;

    alias t : table[e] do
      assert (t.state = FORWARD | t.state = BACKINV | t.state = DRAIN) &
             t.target = p & t.line = l "unexpected snoop response";

      if t.state = FORWARD then
        assert directory.valid & directory.line = l & directory.owner = p
               "forward without its owner in the directory";
        if Within(t.mask, h) then
          if t.kind = RD_SHARED then
            ForwardData(t.requester, l, false, t.mask, NoMask(), d);
            HomeSend(H_FWDNOTICE, l, t.requester, dm, d);
            ClearDirectory();
          else
            ForwardData(t.requester, l, true, h, dm, d);
            directory.owner := t.requester;
          end;
          CloseEntry(e);
        else
          if !Empty(dm) then
            HomeSend(H_WB, l, p, dm, d);
          end;
          ClearDirectory();
          if t.kind = RD_SHARED then
            HomeSendShared(l, t.requester, t.mask);
            CloseEntry(e);
          else
            HomeSendUnique(l, t.requester, t.mask, e);
            t.state := WAITCPL;
            undefine t.target;
          end;
        end;
      elsif t.state = BACKINV then
        if !Empty(dm) then
          HomeSend(H_WB, l, p, dm, d);
        end;
        CloseEntry(e);
      else
        assert directory.valid & directory.line = l & directory.owner = p
               "draining forward without its owner in the directory";
        if t.kind = RD_SHARED then
          HomeSend(H_FWDNOTICE, l, t.requester, dm, d);
          ClearDirectory();
        else
          directory.owner := t.requester;
        end;
        CloseEntry(e);
      end;
    end;
  end;

  -- W lane
  rule "agent writeback"
    writeback[p][l].valid &
    HomeRoom(1)
  ==>
    var m : Mask;
    var d : Data;
    var e : Entry;
  begin
    m := writeback[p][l].mask;
    d := writeback[p][l].data;
    undefine writeback[p][l];
    writeback[p][l].valid := false;

    if Open(l) then
      e := OpenEntry(l);
      alias t : table[e] do
        if (t.state = FORWARD | t.state = BACKINV) & t.target = p then
          if LATE_CHANGE & t.state = FORWARD &
             (!COVER_FIX | Within(t.mask, m)) then
            assert directory.valid & directory.line = l & directory.owner = p
                   "forward without its owner in the directory";
            if t.kind = RD_SHARED then
              ForwardData(t.requester, l, false, Meet(t.mask, m), NoMask(), d);
              HomeSend(H_WB, l, p, m, d);
            else
              ForwardData(t.requester, l, true, m, m, d);
            end;
            SnoopAnswer(p, l, WB_ACK);
            t.state := DRAIN;
          else
            SnoopAnswer(p, l, WB_RETRY);
          end;
        elsif t.state = WAITCPL & t.requester = p then
          HomeSend(H_WB, l, p, m, d);
          SnoopAnswer(p, l, WB_ACK);
          t.noInstall := true;
        elsif t.state = INSTWAIT & t.requester = p then
          HomeSend(H_WB, l, p, m, d);
          SnoopAnswer(p, l, WB_ACK);
          CloseEntry(e);
        elsif DRAIN_WB_FIX & t.state = DRAIN &
              t.kind = RD_UNIQUE & t.requester = p then
          HomeSend(H_WB, l, p, m, d);
          SnoopAnswer(p, l, WB_ACK);
        else
          SnoopAnswer(p, l, WB_ACK);
        end;
      end;
    elsif directory.valid & directory.line = l & directory.owner = p then
      HomeSend(H_WB, l, p, m, d);
      SnoopAnswer(p, l, WB_ACK);
      ClearDirectory();
    else
      SnoopAnswer(p, l, WB_ACK);
    end;
  end;

end;

ruleset e : Entry do

  -- P lane completion
  rule "agent completion"
    complete[e]
  ==>
    complete[e] := false;
    assert table[e].state = WAITCPL "completion for an entry that waits for none";
    if table[e].noInstall then
      CloseEntry(e);
    else
      TryInstall(e);
    end;
  end;

  -- P lane install retry
  rule "agent install retry"
    table[e].state = INSTWAIT &
    table[e].wake
  ==>
    table[e].wake := false;
    TryInstall(e);
  end;

end;

-- ============================================================================
-- Reset
-- ============================================================================
startstate
  undefine peers;
  undefine requests;
  undefine snoopRsp;
  undefine writeback;
  undefine forward;
  undefine homeData;
  undefine snoop;
  undefine homeQueue;
  undefine table;
  undefine directory;

  for p : Peer do
    for l : Line do
      ClearCopy(p, l);
      ClearRead(p, l);
      peers[p][l].wbOpen   := false;
      peers[p][l].wbMask   := NoMask();
      peers[p][l].deferred := false;
      requests[p][l].valid  := false;
      snoopRsp[p][l].valid  := false;
      writeback[p][l].valid := false;
      forward[p][l].kind    := FWD_NONE;
      homeData[p][l].valid  := false;
      snoop[p][l].count     := 0;
    end;
  end;

  for l : Line do
    for s : Sector do
      latest[l][s] := 0;
      memory[l][s] := 0;
    end;
    for p : Peer do
      sharer[l][p] := false;
    end;
  end;

  homeCount := 0;
  for e : Entry do
    complete[e] := false;
    table[e].state := FREE;
  end;
  directory.valid := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "single writer"
  forall l : Line do
    forall p : Peer do
      forall q : Peer do
        p = q | peers[p][l].copy.state != OWNED | peers[q][l].copy.state != OWNED
      end
    end
  end;

invariant "cached data current"
  forall l : Line do
    forall p : Peer do
      peers[p][l].copy.state = INVALID |
      Current(l, peers[p][l].copy.data, peers[p][l].copy.held)
    end
  end;

invariant "open entry of a tracked line is a forward or drains"
  !directory.valid | !Open(directory.line) |
  table[OpenEntry(directory.line)].state = FORWARD |
  (LATE_CHANGE & table[OpenEntry(directory.line)].state = DRAIN);

liveness "every entry closes"
  forall e : Entry do table[e].state = FREE & !complete[e] end;

liveness "every read and writeback ends"
  forall p : Peer do
    forall l : Line do
      !peers[p][l].reading & !peers[p][l].wbOpen
    end
  end;
