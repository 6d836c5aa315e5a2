-- Context protocol between cache, miss table, write-back buffer, host link and host memory

const
  CONNS: 2;
  ENTRIES: 2;
  PARK: 1;
  FIDS: 2;
  FILL_BUFFERS: 1;
  RCV_MAX: 2;
  SND_MAX: 1;

  UP_CAP: 6;
  HI_LIMIT: 1;
  LO_LIMIT: 3;
  REPLAY_LIMIT: 1;
  HOST_CREDITS: 2;
  DOWN_CAP: FILL_BUFFERS + HOST_CREDITS;
  ACK_CAP: 2;
  WRITEBACK_LIMIT: 1;

  -- Events checked in this run, 1 = enabled
  COLD_RESTART: 1;
  CORE_RESET: 1;
  REMOVE_AND_INSERT: 1;
  HOST_TRANSMIT: 1;

  -- Rules the model led to, 1 = applied
  STRICT_PRIORITY: 1;
  PIN_REPLAYING_LINE: 1;
  COLD_DROPS_QUEUED: 1;
  RESTORE_BY_FETCH: 1;
  HELD_RESTORE_STAYS: 1;

  -- Planted bugs, 0 = off
  BUG_FILL_IGNORES_FID: 0;
  BUG_DUP_ACK_NO_WAIT: 0;
  BUG_WRITEBACK_OVERWRITES_SND: 0;
  BUG_FREE_ENTRY_AT_REPLAY: 0;

type
  Conn: scalarset(CONNS);
  Entry: 0..ENTRIES-1;
  Fid: 0..FIDS-1;
  Rcv: 0..RCV_MAX;
  Snd: 0..SND_MAX;
  Segment: 0..RCV_MAX-1;

  UpKind: enum { DELIVER, WRITEBACK, WRITEBACK_FETCH, FETCH, REWIND, RESPONSE };
  UpMsg: record
    kind: UpKind;
    conn: Conn;
    seq: Segment;
    rcv: Rcv;
    snd: Snd;
    fetch_conn: Conn;
    fid: Fid;
    replayed: boolean;
    entry: Entry;
  end;
  UpQueue: record
    count: 0..UP_CAP;
    msg: array [0..UP_CAP-1] of UpMsg;
  end;

  DownKind: enum { FILL, TRANSMIT, REMOVE, INSERT };
  DownMsg: record
    kind: DownKind;
    conn: Conn;
    fid: Fid;
    rcv: Rcv;
    snd: Snd;
  end;
  DownQueue: record
    count: 0..DOWN_CAP;
    msg: array [0..DOWN_CAP-1] of DownMsg;
  end;

  EntryState: enum { FREE, WAITING, FETCHING, REPLAYING };
  MissEntry: record
    state: EntryState;
    conn: Conn;
    fid: Fid;
    raise: Snd;
    restore: Rcv;
    count: 0..PARK;
    parked: array [0..PARK-1] of Segment;
  end;

  Line: record
    valid: boolean;
    conn: Conn;
    rcv: Rcv;
    snd: Snd;
    dirty: boolean;
  end;

  AckEntry: record
    conn: Conn;
    ackno: Rcv;
    wait: 0..UP_CAP;
  end;

  HostConn: enum { ACTIVE, REMOVING, REMOVED };
  FirstByte: array [Conn] of 0..RCV_MAX+1;
  Context: record
    rcv: Rcv;
    snd: Snd;
  end;

var
  -- adapter
  line: Line;
  entries: array [Entry] of MissEntry;
  fetch_counter: Fid;
  outstanding: 0..FILL_BUFFERS;
  known: array [Conn] of boolean;
  remove_wait: array [Conn] of boolean;
  acks: array [0..ACK_CAP-1] of AckEntry;
  ack_count: 0..ACK_CAP;

  -- upstream link: two send classes, then the replay buffer
  hi: UpQueue;
  lo: UpQueue;
  replay: UpQueue;
  host_received: 0..UP_CAP;

  -- downstream link, in order after go-back-N
  down: DownQueue;

  -- host
  memory: array [Conn] of Context;
  host_state: array [Conn] of HostConn;

  -- reference values
  true_rcv: array [Conn] of Rcv;
  acked: array [Conn] of Rcv;
  host_expect: array [Conn] of Rcv;
  host_snd: array [Conn] of Snd;
  wire_snd: array [Conn] of Snd;

-- Queue helpers

procedure UpPush(var q: UpQueue; m: UpMsg);
begin
  assert q.count < UP_CAP "upstream queue overflow";
  q.msg[q.count] := m;
  q.count := q.count + 1;
end;

procedure UpRemove(var q: UpQueue; i: 0..UP_CAP-1);
begin
  for j := 0 to UP_CAP - 1 do
    if j >= i & j + 1 < q.count then
      q.msg[j] := q.msg[j + 1];
    endif;
  endfor;
  undefine q.msg[q.count - 1];
  q.count := q.count - 1;
end;

procedure DownPush(var q: DownQueue; m: DownMsg);
begin
  assert q.count < DOWN_CAP "downstream queue overflow";
  q.msg[q.count] := m;
  q.count := q.count + 1;
end;

procedure DownPop(var q: DownQueue);
begin
  for j := 0 to DOWN_CAP - 1 do
    if j + 1 < q.count then
      q.msg[j] := q.msg[j + 1];
    endif;
  endfor;
  undefine q.msg[q.count - 1];
  q.count := q.count - 1;
end;

function CountDeliveries(q: UpQueue; c: Conn): 0..UP_CAP;
var n: 0..UP_CAP;
begin
  n := 0;
  for i := 0 to UP_CAP - 1 do
    if i < q.count then
      if q.msg[i].kind = DELIVER & q.msg[i].conn = c then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function Pending(c: Conn): 0..UP_CAP;
begin
  return CountDeliveries(hi, c) + CountDeliveries(lo, c) + CountDeliveries(replay, c);
end;

function IsWriteBack(m: UpMsg): boolean;
begin
  return m.kind = WRITEBACK | m.kind = WRITEBACK_FETCH | m.kind = REWIND;
end;

function WriteBacks(): 0..UP_CAP * 2;
var n: 0..UP_CAP * 2;
begin
  n := 0;
  for i := 0 to UP_CAP - 1 do
    if i < lo.count then
      if IsWriteBack(lo.msg[i]) then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to UP_CAP - 1 do
    if i < replay.count then
      if IsWriteBack(replay.msg[i]) then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function WriteBackPending(c: Conn): boolean;
begin
  return exists i: 0..UP_CAP-1 do i < lo.count & IsWriteBack(lo.msg[i]) & lo.msg[i].conn = c endexists
       | exists i: 0..UP_CAP-1 do i < replay.count & IsWriteBack(replay.msg[i]) & replay.msg[i].conn = c endexists;
end;

-- Newest value the host holds or will hold once pending write-backs land
function HostView(c: Conn): Rcv;
var r: Rcv;
begin
  r := memory[c].rcv;
  for i := 0 to UP_CAP - 1 do
    if i < replay.count then
      if IsWriteBack(replay.msg[i]) & replay.msg[i].conn = c then r := replay.msg[i].rcv; endif;
    endif;
  endfor;
  for i := 0 to UP_CAP - 1 do
    if i < lo.count then
      if IsWriteBack(lo.msg[i]) & lo.msg[i].conn = c then r := lo.msg[i].rcv; endif;
    endif;
  endfor;
  return r;
end;

-- A restore held by a miss entry is the newest copy until its install
function HeldRestore(c: Conn): boolean;
begin
  return exists e: Entry do entries[e].state != FREE & entries[e].conn = c & !isundefined(entries[e].restore) endexists;
end;

function CurrentRcv(c: Conn): Rcv;
var r: Rcv;
begin
  if line.valid & line.conn = c then return line.rcv; endif;
  r := HostView(c);
  for e: Entry do
    if entries[e].state != FREE & entries[e].conn = c & !isundefined(entries[e].restore) then r := entries[e].restore; endif;
  endfor;
  return r;
end;

function Cached(c: Conn): boolean;
begin
  return line.valid & line.conn = c;
end;

function EntryOf(c: Conn): 0..ENTRIES;
begin
  for e: Entry do
    if entries[e].state != FREE & entries[e].conn = c then return e; endif;
  endfor;
  return ENTRIES;
end;

function FreeEntry(): 0..ENTRIES;
begin
  for e: Entry do
    if entries[e].state = FREE then return e; endif;
  endfor;
  return ENTRIES;
end;

function Pinned(c: Conn): boolean;
begin
  return exists e: Entry do entries[e].state = REPLAYING & entries[e].conn = c endexists;
end;

function MakeWriteBack(c: Conn; r: Rcv; s: Snd): UpMsg;
var m: UpMsg;
begin
  undefine m;
  m.kind := WRITEBACK;
  m.conn := c;
  m.rcv := r;
  m.snd := s;
  return m;
end;

function MakeRewind(c: Conn; r: Rcv): UpMsg;
var m: UpMsg;
begin
  undefine m;
  m.kind := REWIND;
  m.conn := c;
  m.rcv := r;
  return m;
end;

procedure FreeEntryAt(e: Entry);
begin
  undefine entries[e];
  entries[e].state := FREE;
  entries[e].count := 0;
end;

-- ACK release

procedure ReleaseAck(c: Conn; a: Rcv);
begin
  assert a <= acked[c] "TCP ACK released for data the host link has not acknowledged";
end;

procedure BuildAck(c: Conn; a: Rcv; wait: 0..UP_CAP);
begin
  if wait = 0 then
    ReleaseAck(c, a);
  else
    assert ack_count < ACK_CAP "ACK queue overflow";
    acks[ack_count].conn := c;
    acks[ack_count].ackno := a;
    acks[ack_count].wait := wait;
    ack_count := ack_count + 1;
  endif;
end;

procedure RemoveAck(i: 0..ACK_CAP-1);
begin
  for j := 0 to ACK_CAP - 1 do
    if j >= i & j + 1 < ack_count then
      acks[j] := acks[j + 1];
    endif;
  endfor;
  undefine acks[ack_count - 1];
  ack_count := ack_count - 1;
end;

-- Drop queued ACKs that wait on a delivery that no longer exists
procedure DropOrphanAcks();
var i: 0..ACK_CAP;
begin
  i := 0;
  while i < ack_count do
    if acks[i].wait > Pending(acks[i].conn) then
      RemoveAck(i);
    else
      i := i + 1;
    endif;
  endwhile;
end;

-- One frame through the data pipeline, line cached

procedure Process(c: Conn; s: Segment; replayed: boolean; e: Entry);
var m: UpMsg;
begin
  assert Cached(c) "frame processed without its line";
  assert line.rcv = true_rcv[c] "pipeline read a stale rcv_nxt";
  assert line.snd >= wire_snd[c] "ACK built with a snd_nxt older than a transmitted frame";

  if s = line.rcv then
    line.rcv := line.rcv + 1;
    line.dirty := true;
    true_rcv[c] := line.rcv;

    undefine m;
    m.kind := DELIVER;
    m.conn := c;
    m.seq := s;
    m.replayed := replayed;
    if replayed then
      m.entry := e;
      UpPush(lo, m);
    else
      UpPush(hi, m);
    endif;
    BuildAck(c, line.rcv, Pending(c));
  else
    if BUG_DUP_ACK_NO_WAIT = 1 then
      BuildAck(c, line.rcv, 0);
    else
      BuildAck(c, line.rcv, Pending(c));
    endif;
  endif;
end;

-- Host side

procedure HostWriteBack(c: Conn; r: Rcv; s: Snd);
begin
  assert host_state[c] != REMOVED "write-back reached a removed connection";
  memory[c].rcv := r;
  if BUG_WRITEBACK_OVERWRITES_SND = 1 then
    assert s >= memory[c].snd "host snd_nxt went backwards";
    memory[c].snd := s;
  elsif s > memory[c].snd then
    memory[c].snd := s;
  endif;
end;

procedure HostFetch(c: Conn; f: Fid);
var d: DownMsg;
begin
  d.kind := FILL;
  d.conn := c;
  d.fid := f;
  d.rcv := memory[c].rcv;
  d.snd := memory[c].snd;
  DownPush(down, d);
end;

procedure HostReceive(m: UpMsg);
begin
  switch m.kind
  case DELIVER:
    assert m.seq = host_expect[m.conn] "delivery out of order or after a gap";
    host_expect[m.conn] := m.seq + 1;
  case WRITEBACK:
    HostWriteBack(m.conn, m.rcv, m.snd);
  case WRITEBACK_FETCH:
    HostWriteBack(m.conn, m.rcv, m.snd);
    HostFetch(m.fetch_conn, m.fid);
  case FETCH:
    HostFetch(m.conn, m.fid);
  case REWIND:
    assert host_state[m.conn] != REMOVED "rewind reached a removed connection";
    memory[m.conn].rcv := m.rcv;
  case RESPONSE:
    if host_state[m.conn] != REMOVING then error "remove response without a remove"; endif;
    host_state[m.conn] := REMOVED;
  endswitch;
end;

-- Restore rcv_nxt to the first discarded byte. An uncached line is either
-- fetched through a miss entry that holds the restore until its install, or
-- rewound in host memory by a write-back of rcv_nxt alone.
procedure Restore(c: Conn; first: Rcv; by_fetch: boolean);
var e: 0..ENTRIES;
begin
  assert first >= acked[c] "restore below acknowledged data";
  if known[c] then true_rcv[c] := first; endif;
  if !known[c] then
    -- removed, and the remove has already written the line back
  elsif Cached(c) then
    line.rcv := first;
    line.dirty := true;
  elsif by_fetch then
    e := EntryOf(c);
    if e = ENTRIES then
      e := FreeEntry();
      assert e < ENTRIES "no miss entry free for a restore";
      entries[e].state := WAITING;
      entries[e].conn := c;
      entries[e].count := 0;
    endif;
    if isundefined(entries[e].restore) then
      entries[e].restore := first;
    elsif first < entries[e].restore then
      entries[e].restore := first;
    endif;
  else
    UpPush(lo, MakeRewind(c, first));
  endif;
end;

-- Discard every delivery in q, noting the first discarded byte per connection
procedure DiscardDeliveries(var q: UpQueue; var first: FirstByte);
var i: 0..UP_CAP;
begin
  i := 0;
  while i < q.count do
    if q.msg[i].kind = DELIVER then
      if q.msg[i].seq < first[q.msg[i].conn] then first[q.msg[i].conn] := q.msg[i].seq; endif;
      UpRemove(q, i);
    else
      i := i + 1;
    endif;
  endwhile;
end;

-- Cancel every live entry. A restore that one holds is taken up again with
-- the restart's own restores, or it would be lost with the entry.
procedure CancelEntries(var first: FirstByte);
begin
  for e: Entry do
    if entries[e].state != FREE then
      if !isundefined(entries[e].restore) & HELD_RESTORE_STAYS = 1 then
        if entries[e].restore < first[entries[e].conn] then first[entries[e].conn] := entries[e].restore; endif;
      endif;
      FreeEntryAt(e);
    endif;
  endfor;
end;

-- Rules: frames

ruleset c: Conn; s: Segment do
  rule "frame arrives"
    known[c]
    & (EntryOf(c) < ENTRIES | !Cached(c) | (hi.count < HI_LIMIT & ack_count < ACK_CAP))
  ==>
  var e: 0..ENTRIES;
  begin
    e := EntryOf(c);
    if e < ENTRIES then
      if entries[e].count < PARK then
        entries[e].parked[entries[e].count] := s;
        entries[e].count := entries[e].count + 1;
      endif;
    elsif Cached(c) then
      Process(c, s, false, 0);
    else
      e := FreeEntry();
      if e < ENTRIES then
        entries[e].state := WAITING;
        entries[e].conn := c;
        entries[e].count := 1;
        entries[e].parked[0] := s;
      endif;
    endif;
  end;
endruleset;

-- Rules: misses

ruleset e: Entry do
  rule "fetch sent"
    entries[e].state = WAITING & outstanding < FILL_BUFFERS & lo.count < LO_LIMIT
  ==>
  var m: UpMsg;
  begin
    undefine m;
    m.kind := FETCH;
    m.conn := entries[e].conn;
    m.fid := fetch_counter;
    UpPush(lo, m);
    entries[e].fid := fetch_counter;
    entries[e].state := FETCHING;
    fetch_counter := (fetch_counter + 1) % FIDS;
    outstanding := outstanding + 1;
  end;

  rule "parked frame replays"
    entries[e].state = REPLAYING & entries[e].count > 0 & lo.count < LO_LIMIT & ack_count < ACK_CAP
  ==>
  var s: Segment;
  begin
    if !Cached(entries[e].conn) then error "parked frame has no line to replay into"; endif;
    s := entries[e].parked[0];
    for j := 0 to PARK - 1 do
      if j + 1 < entries[e].count then
        entries[e].parked[j] := entries[e].parked[j + 1];
      endif;
    endfor;
    undefine entries[e].parked[entries[e].count - 1];
    entries[e].count := entries[e].count - 1;
    Process(entries[e].conn, s, true, e);
  end;

  -- Freed only when the last replayed frame has left for the link
  rule "miss entry freed"
    entries[e].state = REPLAYING & entries[e].count = 0
    & (BUG_FREE_ENTRY_AT_REPLAY = 1
       | !exists i: 0..UP_CAP-1 do i < lo.count & lo.msg[i].kind = DELIVER & lo.msg[i].replayed & lo.msg[i].entry = e endexists)
  ==>
  begin
    FreeEntryAt(e);
  end;

  -- Parked frames go to the exception queue, a late fill is discarded by fetch ID.
  -- An entry that holds a restore stays and fetches again, since only an
  -- install can apply the restore.
  rule "miss times out"
    entries[e].state = WAITING | entries[e].state = FETCHING
  ==>
  begin
    if !isundefined(entries[e].restore) & HELD_RESTORE_STAYS = 1 then
      for j := 0 to PARK - 1 do undefine entries[e].parked[j]; endfor;
      entries[e].count := 0;
      entries[e].state := WAITING;
      undefine entries[e].fid;
    else
      FreeEntryAt(e);
    endif;
  end;
endruleset;

-- Install only on a live entry with the same connection and fetch ID
rule "fill installs or is discarded"
  down.count > 0 & down.msg[0].kind = FILL
  & (!line.valid | !line.dirty | (WriteBacks() < WRITEBACK_LIMIT & lo.count < LO_LIMIT))
  & !(PIN_REPLAYING_LINE = 1 & line.valid & Pinned(line.conn) & EntryOf(down.msg[0].conn) < ENTRIES
      & entries[EntryOf(down.msg[0].conn)].state = FETCHING
      & (BUG_FILL_IGNORES_FID = 1 | entries[EntryOf(down.msg[0].conn)].fid = down.msg[0].fid))
==>
var f: DownMsg;
var e: 0..ENTRIES;
var w: 0..ENTRIES;
var m: UpMsg;
var s: Snd;
begin
  f := down.msg[0];
  DownPop(down);
  outstanding := outstanding - 1;

  e := EntryOf(f.conn);
  if e < ENTRIES & entries[e].state = REPLAYING & entries[e].fid = f.fid then
    error "fill for a miss entry that is not waiting for it";
  endif;
  if e < ENTRIES & entries[e].state = FETCHING & (BUG_FILL_IGNORES_FID = 1 | entries[e].fid = f.fid) then
    if isundefined(entries[e].restore) then
      assert f.rcv = true_rcv[f.conn] "stale context installed";
    else
      assert entries[e].restore = true_rcv[f.conn] "restore held with a stale rcv_nxt";
    endif;
    assert !Cached(f.conn) "second copy of a cached context installed";

    -- victim write-back, carrying the next waiting fetch
    if line.valid & line.dirty then
      m := MakeWriteBack(line.conn, line.rcv, line.snd);
      w := ENTRIES;
      for x: Entry do
        if w = ENTRIES & entries[x].state = WAITING & outstanding < FILL_BUFFERS then w := x; endif;
      endfor;
      if w < ENTRIES then
        m.kind := WRITEBACK_FETCH;
        m.fetch_conn := entries[w].conn;
        m.fid := fetch_counter;
        entries[w].fid := fetch_counter;
        entries[w].state := FETCHING;
        fetch_counter := (fetch_counter + 1) % FIDS;
        outstanding := outstanding + 1;
      endif;
      UpPush(lo, m);
    endif;

    s := f.snd;
    if !isundefined(entries[e].raise) then
      if entries[e].raise > s then s := entries[e].raise; endif;
    endif;
    line.valid := true;
    line.conn := f.conn;
    line.snd := s;
    if isundefined(entries[e].restore) then
      line.rcv := f.rcv;
      line.dirty := s != f.snd;
    else
      line.rcv := entries[e].restore;
      line.dirty := true;
    endif;
    entries[e].state := REPLAYING;
    undefine entries[e].raise;
    undefine entries[e].restore;
  endif;
end;

-- Rules: commands and transmit frames from the host

rule "transmit frame raises snd_nxt"
  down.count > 0 & down.msg[0].kind = TRANSMIT
==>
var c: Conn;
var e: 0..ENTRIES;
begin
  c := down.msg[0].conn;
  e := EntryOf(c);
  if Cached(c) then
    if down.msg[0].snd > line.snd then
      line.snd := down.msg[0].snd;
      line.dirty := true;
    endif;
  elsif e < ENTRIES then
    if entries[e].state = REPLAYING then error "transmit frame for a replaying entry without its line"; endif;
    if isundefined(entries[e].raise) then
      entries[e].raise := down.msg[0].snd;
    elsif down.msg[0].snd > entries[e].raise then
      entries[e].raise := down.msg[0].snd;
    endif;
  endif;
  if down.msg[0].snd > wire_snd[c] then wire_snd[c] := down.msg[0].snd; endif;
  DownPop(down);
end;

rule "remove command"
  down.count > 0 & down.msg[0].kind = REMOVE
  & (!line.valid | !line.dirty | line.conn != down.msg[0].conn
     | (WriteBacks() < WRITEBACK_LIMIT & lo.count < LO_LIMIT))
==>
var c: Conn;
var e: 0..ENTRIES;
begin
  c := down.msg[0].conn;
  if !known[c] then error "remove of an unknown connection"; endif;
  e := EntryOf(c);
  if e < ENTRIES then FreeEntryAt(e); endif;
  if Cached(c) then
    if line.dirty then UpPush(lo, MakeWriteBack(c, line.rcv, line.snd)); endif;
    undefine line;
    line.valid := false;
  endif;
  known[c] := false;
  remove_wait[c] := true;
  -- A restore still held by the cancelled entry dies with the connection.
  true_rcv[c] := CurrentRcv(c);
  DownPop(down);
end;

rule "insert command"
  down.count > 0 & down.msg[0].kind = INSERT
==>
var c: Conn;
begin
  c := down.msg[0].conn;
  if known[c] then error "insert of a known connection"; endif;
  if Cached(c) then
    undefine line;
    line.valid := false;
  endif;
  known[c] := true;
  DownPop(down);
end;

ruleset c: Conn do
  rule "remove acknowledged"
    remove_wait[c] & !WriteBackPending(c) & lo.count < LO_LIMIT
  ==>
  var m: UpMsg;
  begin
    undefine m;
    m.kind := RESPONSE;
    m.conn := c;
    UpPush(lo, m);
    remove_wait[c] := false;
  end;
endruleset;

-- Rules: upstream link

rule "link sends hit delivery"
  hi.count > 0 & replay.count < REPLAY_LIMIT
==>
begin
  UpPush(replay, hi.msg[0]);
  UpRemove(hi, 0);
end;

-- Strict priority, so a connection's deliveries leave in commit order
rule "link sends low class"
  lo.count > 0 & (STRICT_PRIORITY = 0 | hi.count = 0) & replay.count < REPLAY_LIMIT
==>
begin
  UpPush(replay, lo.msg[0]);
  UpRemove(lo, 0);
end;

rule "host receives"
  host_received < replay.count
==>
begin
  HostReceive(replay.msg[host_received]);
  host_received := host_received + 1;
end;

rule "link acknowledges"
  host_received > 0
==>
var m: UpMsg;
var i: 0..ACK_CAP;
begin
  m := replay.msg[0];
  UpRemove(replay, 0);
  host_received := host_received - 1;
  if m.kind = DELIVER then
    assert m.seq = acked[m.conn] "deliveries acknowledged out of order";
    acked[m.conn] := m.seq + 1;
    i := 0;
    while i < ack_count do
      if acks[i].conn = m.conn then
        acks[i].wait := acks[i].wait - 1;
        if acks[i].wait = 0 then
          ReleaseAck(acks[i].conn, acks[i].ackno);
          RemoveAck(i);
        else
          i := i + 1;
        endif;
      else
        i := i + 1;
      endif;
    endwhile;
  endif;
end;

-- Host reboot: replay buffer discarded, write-backs sent again
rule "cold restart"
  COLD_RESTART = 1 & lo.count + replay.count + CONNS + 1 <= UP_CAP
==>
var first: FirstByte;
var kept: UpQueue;
var m: UpMsg;
begin
  for c: Conn do first[c] := RCV_MAX + 1; endfor;
  undefine kept;
  kept.count := 0;

  for i := 0 to UP_CAP - 1 do
    if i < replay.count then
      m := replay.msg[i];
      switch m.kind
      case DELIVER:
        if m.seq < first[m.conn] then first[m.conn] := m.seq; endif;
      case RESPONSE:
      if !known[m.conn] then remove_wait[m.conn] := true; endif;
    case WRITEBACK, REWIND:
        UpPush(kept, m);
      case WRITEBACK_FETCH:
        m.kind := WRITEBACK;
        undefine m.fetch_conn;
        undefine m.fid;
        UpPush(kept, m);
      case FETCH:
      endswitch;
    endif;
  endfor;
  for i := 0 to UP_CAP - 1 do
    if i < lo.count then
      if lo.msg[i].kind = RESPONSE then
        if !known[lo.msg[i].conn] then remove_wait[lo.msg[i].conn] := true; endif;
      else
        UpPush(kept, lo.msg[i]);
      endif;
    endif;
  endfor;
  lo := kept;
  undefine replay;
  replay.count := 0;
  host_received := 0;

  if COLD_DROPS_QUEUED = 1 then
    DiscardDeliveries(hi, first);
    DiscardDeliveries(lo, first);
  endif;

  CancelEntries(first);

  -- The old host's commands and responses are lost. The new host takes each
  -- connection's state from the adapter, and a pending remove answers afresh.
  for c: Conn do
    if known[c] then
      host_state[c] := ACTIVE;
    elsif remove_wait[c] then
      host_state[c] := REMOVING;
    else
      host_state[c] := REMOVED;
    endif;
  endfor;
  undefine down;
  down.count := 0;

  outstanding := 0;
  for i := 0 to UP_CAP - 1 do
    if i < lo.count then
      if lo.msg[i].kind = FETCH | lo.msg[i].kind = WRITEBACK_FETCH then outstanding := outstanding + 1; endif;
    endif;
  endfor;

  for c: Conn do
    if first[c] <= RCV_MAX then Restore(c, first[c], RESTORE_BY_FETCH = 1); endif;
    host_expect[c] := acked[c];
  endfor;
  DropOrphanAcks();

  if line.valid & line.dirty then
    UpPush(lo, MakeWriteBack(line.conn, line.rcv, line.snd));
    line.dirty := false;
  endif;
end;

-- Core reset by register: parked and queued frames dropped, dirty line written
-- back. An uncached restore's entry outlives the clear, which stands for a
-- clear that waits until that line is installed and written back.
rule "core reset"
  CORE_RESET = 1 & lo.count + CONNS + 1 <= UP_CAP
==>
var first: FirstByte;
begin
  for c: Conn do first[c] := RCV_MAX + 1; endfor;
  CancelEntries(first);
  DiscardDeliveries(hi, first);
  DiscardDeliveries(lo, first);
  for c: Conn do
    if first[c] <= RCV_MAX then Restore(c, first[c], RESTORE_BY_FETCH = 1); endif;
  endfor;
  DropOrphanAcks();
  if line.valid & line.dirty then
    UpPush(lo, MakeWriteBack(line.conn, line.rcv, line.snd));
  endif;
  undefine line;
  line.valid := false;
end;

-- Rules: host

-- Transmit frames and commands have their own credits, fills their reserved buffers
function HostCredit(): boolean;
var n: 0..DOWN_CAP;
begin
  n := 0;
  for i := 0 to DOWN_CAP - 1 do
    if i < down.count then
      if down.msg[i].kind != FILL then n := n + 1; endif;
    endif;
  endfor;
  return n < HOST_CREDITS;
end;

ruleset c: Conn do
  rule "host transmits"
    HOST_TRANSMIT = 1 & host_state[c] = ACTIVE & host_snd[c] < SND_MAX & HostCredit()
  ==>
  var d: DownMsg;
  begin
    host_snd[c] := host_snd[c] + 1;
    memory[c].snd := host_snd[c];
    undefine d;
    d.kind := TRANSMIT;
    d.conn := c;
    d.snd := host_snd[c];
    DownPush(down, d);
  end;

  rule "host removes"
    REMOVE_AND_INSERT = 1 & host_state[c] = ACTIVE & HostCredit()
  ==>
  var d: DownMsg;
  begin
    host_state[c] := REMOVING;
    undefine d;
    d.kind := REMOVE;
    d.conn := c;
    DownPush(down, d);
  end;

  rule "host inserts again"
    host_state[c] = REMOVED & HostCredit()
  ==>
  var d: DownMsg;
  begin
    host_state[c] := ACTIVE;
    memory[c].rcv := 0;
    memory[c].snd := 0;
    true_rcv[c] := 0;
    acked[c] := 0;
    host_expect[c] := 0;
    host_snd[c] := 0;
    wire_snd[c] := 0;
    undefine d;
    d.kind := INSERT;
    d.conn := c;
    DownPush(down, d);
  end;
endruleset;

startstate
begin
  undefine line;
  line.valid := false;
  for e: Entry do
    undefine entries[e];
    entries[e].state := FREE;
    entries[e].count := 0;
  endfor;
  fetch_counter := 0;
  outstanding := 0;
  undefine acks;
  ack_count := 0;
  undefine hi;
  hi.count := 0;
  undefine lo;
  lo.count := 0;
  undefine replay;
  replay.count := 0;
  host_received := 0;
  undefine down;
  down.count := 0;
  for c: Conn do
    known[c] := true;
    remove_wait[c] := false;
    memory[c].rcv := 0;
    memory[c].snd := 0;
    host_state[c] := ACTIVE;
    true_rcv[c] := 0;
    acked[c] := 0;
    host_expect[c] := 0;
    host_snd[c] := 0;
    wire_snd[c] := 0;
  endfor;
end;

-- Ownership

invariant "one miss entry per connection"
  forall a: Entry do forall b: Entry do
    (a != b & entries[a].state != FREE & entries[b].state != FREE) -> entries[a].conn != entries[b].conn
  endforall endforall;

invariant "no fetch for a cached connection"
  forall e: Entry do
    (entries[e].state = WAITING | entries[e].state = FETCHING) -> !Cached(entries[e].conn)
  endforall;

invariant "clean line equals the host's copy"
  (line.valid & !line.dirty) -> line.rcv = HostView(line.conn);

-- Data

invariant "newest copy holds the true rcv_nxt"
  forall c: Conn do CurrentRcv(c) = true_rcv[c] endforall;

invariant "acknowledged data never lost"
  forall c: Conn do true_rcv[c] >= acked[c] endforall;

-- Fetch IDs in flight never alias
function FidInFlight(f: Fid): 0..UP_CAP * 3;
var n: 0..UP_CAP * 3;
begin
  n := 0;
  for i := 0 to UP_CAP - 1 do
    if i < lo.count then
      if (lo.msg[i].kind = FETCH | lo.msg[i].kind = WRITEBACK_FETCH) & lo.msg[i].fid = f then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to UP_CAP - 1 do
    if i >= host_received & i < replay.count then
      if (replay.msg[i].kind = FETCH | replay.msg[i].kind = WRITEBACK_FETCH) & replay.msg[i].fid = f then n := n + 1; endif;
    endif;
  endfor;
  for i := 0 to DOWN_CAP - 1 do
    if i < down.count then
      if down.msg[i].kind = FILL & down.msg[i].fid = f then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

invariant "fetch IDs in flight are distinct"
  forall f: Fid do FidInFlight(f) <= 1 endforall;

-- Progress
liveness "everything drains"
  hi.count = 0 & lo.count = 0 & replay.count = 0 & down.count = 0
  & ack_count = 0
  & forall e: Entry do entries[e].state = FREE endforall
  & forall c: Conn do !remove_wait[c] endforall;
