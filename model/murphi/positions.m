-- Position and slot-reuse protocol, two cores

-- Rows count modulo 16 in a ring of two slots and stamps modulo 8, standing
-- for 7-bit rows, four slots and 8-bit stamps. The rule therefore reads
-- signed4(R - p) <= 1, and the rq_ready hold comes at 3 instead of 127.
const
  -- sizes
  NR: 16;
  HALF: 8;
  SLOTS: 2;
  WDEPTH: 1;
  QDEPTH: 1;
  PDEPTH: 1;
  RDEPTH: 1;
  SMOD: 8;
  SPAN: 3;
  OWED_MAX: 2;
  ASKS: 4;
  CORES: 2;
  LAST_READS: true;

  -- resets per run
  CORE_RESETS: 1;
  EXCHANGE_RESETS: 1;
  BOTH_RESETS: false;
  RESET_CORES: 1;

  -- core duties
  DUTY_POS_FIRST: true;
  DUTY_POS_READ: true;
  DUTY_POS_WRITE: true;
  RD_WAITS_ON_WR: false;
  RESTART_STRICT: false;
  REPOST_LAST: false;

  -- design as specified
  USE_PENDING: true;
  USE_DONE: true;
  RQ_HOLD: true;
  RELEASE_IN_TIME: true;

  -- former rules
  RELEASE_ON_ISSUE: false;
  XRST_KEEPS_VALID: false;
  KEEP_COUNTS: false;

type
  row_t: 0..NR-1;
  slotv_t: 0..NR;
  diff_t: -HALF..HALF-1;
  core_t: 0..CORES-1;
  side_t: 0..2*CORES-3;
  stamp_t: 0..SMOD-1;
  kind_t: enum { DATA, POS };

  went_t: record
    kind: kind_t;
    row: row_t;
    stamp: stamp_t;
  end;

  rect_t: record
    side: side_t;
    row: row_t;
  end;

  request_t: record
    side: side_t;
    row: row_t;
    before: row_t;
  end;

  pent_t: record
    row: row_t;
    stamp: stamp_t;
  end;

  reg_t: record
    valid: boolean;
    row: row_t;
  end;

var
  -- core programs
  wrow: array [core_t] of row_t;
  ppos: array [core_t] of row_t;
  posted: array [core_t] of boolean;
  resuming: array [core_t] of boolean;
  made: array [core_t] of 0..SLOTS;
  asked: array [core_t] of 0..ASKS;

  -- rectangles without rd_last, oldest first
  owed: array [core_t] of 0..OWED_MAX;
  rectangles: array [core_t] of array [0..OWED_MAX-1] of request_t;
  sent: array [core_t] of 0..OWED_MAX;

  -- recovery after rd_restart
  target: array [core_t] of reg_t;
  rewrite: array [core_t] of 0..SLOTS;

  -- partitions
  rqcount: array [core_t] of stamp_t;
  delivered: array [core_t] of stamp_t;
  issued: array [core_t] of stamp_t;
  wcount: array [core_t] of 0..WDEPTH;
  wfifo: array [core_t] of array [0..WDEPTH-1] of went_t;
  qcount: array [core_t] of 0..QDEPTH;
  qfifo: array [core_t] of array [0..QDEPTH-1] of rect_t;
  pcount: array [core_t] of 0..PDEPTH;
  pend: array [core_t] of array [0..PDEPTH-1] of pent_t;
  rdcount: array [core_t] of 0..RDEPTH;
  rdfifo: array [core_t] of array [0..RDEPTH-1] of rect_t;

  -- top
  pos: array [core_t] of row_t;
  pvalid: array [core_t] of boolean;
  -- no position released since the core's last reset
  preset: array [core_t] of boolean;
  done: array [side_t] of row_t;
  dvalid: array [side_t] of boolean;
  slot: array [side_t] of array [0..SLOTS-1] of slotv_t;

  crst_left: 0..CORE_RESETS;
  xrst_left: 0..EXCHANGE_RESETS;

-- Row arithmetic and topology

function sdiff(a: row_t; b: row_t): diff_t;
begin
  return ((a - b + NR + HALF) % NR) - HALF;
end;

function inc(a: row_t; n: 0..NR-1): row_t;
begin
  return (a + n) % NR;
end;

function back(a: row_t; n: 0..NR-1): row_t;
begin
  return (a + NR - n) % NR;
end;

-- Side 2e is edge e's side w and side 2e+1 its side e
function writer(s: side_t): core_t;
begin
  return s / 2 + s % 2;
end;

function reader(s: side_t): core_t;
begin
  return s / 2 + 1 - s % 2;
end;

function neighbors(a: core_t; b: core_t): boolean;
begin
  return a = b + 1 | b = a + 1;
end;

function allowed(k: core_t; r: row_t): boolean;
begin
  return forall n: core_t do
    neighbors(k, n) -> (pvalid[n] & sdiff(r, pos[n]) <= SLOTS - 1)
  end;
end;

function needs(n: core_t; s: side_t; r: row_t): boolean;
begin
  return exists i: 0..OWED_MAX-1 do
    i < owed[n] & rectangles[n][i].side = s & rectangles[n][i].row = r
  end;
end;

function count_since(now: stamp_t; earlier: stamp_t): stamp_t;
begin
  return (now + SMOD - earlier) % SMOD;
end;

-- rq_ready stays low while a position word in the wr FIFO has SPAN
-- rectangles accepted after it
function rq_open(k: core_t): boolean;
begin
  return !RQ_HOLD | forall i: 0..WDEPTH-1 do
    (i < wcount[k] & wfifo[k][i].kind = POS) -> count_since(rqcount[k], wfifo[k][i].stamp) < SPAN
  end;
end;

function releasable(k: core_t; st: stamp_t): boolean;
begin
  if RELEASE_ON_ISSUE then
    return count_since(issued[k], st) < SMOD / 2;
  endif;
  return count_since(delivered[k], st) < SMOD / 2;
end;

-- Timing, not a rule: a position word whose rectangles are all delivered
-- goes out before a rectangle accepted after it left the wr FIFO comes
-- back, which is ten core cycles or more.
function delivery_in_time(k: core_t): boolean;
begin
  return RELEASE_ON_ISSUE | !RELEASE_IN_TIME | forall i: 0..PDEPTH-1 do
    i < pcount[k] -> count_since(delivered[k], pend[k][i].stamp) != SMOD / 2 - 1
  end;
end;

-- Core duties and recovery order

-- the next row to hand in, counting the rows to write again
function write_row(k: core_t): row_t;
begin
  return back(wrow[k], rewrite[k]);
end;

function post_row(k: core_t): row_t;
begin
  if !posted[k] then
    if owed[k] > 0 & !REPOST_LAST then return rectangles[k][0].before; endif;
    if target[k].valid then return target[k].row; endif;
    return ppos[k];
  endif;
  if target[k].valid then
    if sent[k] < owed[k] & !REPOST_LAST then return rectangles[k][sent[k]].before; endif;
    return target[k].row;
  endif;
  return inc(ppos[k], 1);
end;

function may_post(k: core_t): boolean;
begin
  if wcount[k] = WDEPTH then return false; endif;
  if !posted[k] then return true; endif;
  if target[k].valid then
    if sent[k] < owed[k] & !REPOST_LAST then
      return rectangles[k][sent[k]].before != ppos[k];
    endif;
    return ppos[k] != target[k].row;
  endif;
  if resuming[k] then return false; endif;
  return sdiff(inc(ppos[k], 1), write_row(k)) <= 0;
end;

function may_write(k: core_t): boolean;
begin
  if wcount[k] = WDEPTH | resuming[k] then return false; endif;
  if !posted[k] & DUTY_POS_FIRST then return false; endif;
  if RESTART_STRICT & target[k].valid then return false; endif;
  return sdiff(write_row(k), ppos[k]) <= SLOTS - 1 | !DUTY_POS_WRITE;
end;

-- Rows after the applied mark, or the whole ring where the mark is not valid
function rows_lost(k: core_t): 0..SLOTS;
var n: 0..SLOTS;
var d: diff_t;
begin
  n := 0;
  if resuming[k] then return 0; endif;
  for s: side_t do
    if writer(s) = k then
      if !dvalid[s] then
        n := made[k];
      else
        d := sdiff(back(wrow[k], 1), done[s]);
        assert d >= 0 & d <= SLOTS "mark: applied mark ahead of the rows handed in";
        if d > n then n := d; endif;
      endif;
    endif;
  end;
  return n;
end;

-- FIFOs

procedure wpush(k: core_t; kind: kind_t; r: row_t);
begin
  assert wcount[k] < WDEPTH "write FIFO overflow";
  wfifo[k][wcount[k]].kind := kind;
  wfifo[k][wcount[k]].row := r;
  if kind = POS then wfifo[k][wcount[k]].stamp := rqcount[k]; endif;
  wcount[k] := wcount[k] + 1;
end;

procedure wpop(k: core_t);
begin
  for i: 0..WDEPTH-1 do
    if i + 1 < wcount[k] then wfifo[k][i] := wfifo[k][i+1]; endif;
  end;
  wcount[k] := wcount[k] - 1;
  undefine wfifo[k][wcount[k]];
end;

procedure qpush(k: core_t; s: side_t; r: row_t);
begin
  qfifo[k][qcount[k]].side := s;
  qfifo[k][qcount[k]].row := r;
  qcount[k] := qcount[k] + 1;
  rqcount[k] := (rqcount[k] + 1) % SMOD;
end;

procedure qpop(k: core_t);
begin
  for i: 0..QDEPTH-1 do
    if i + 1 < qcount[k] then qfifo[k][i] := qfifo[k][i+1]; endif;
  end;
  qcount[k] := qcount[k] - 1;
  undefine qfifo[k][qcount[k]];
end;

procedure ppop(k: core_t);
begin
  for i: 0..PDEPTH-1 do
    if i + 1 < pcount[k] then pend[k][i] := pend[k][i+1]; endif;
  end;
  pcount[k] := pcount[k] - 1;
  undefine pend[k][pcount[k]];
end;

procedure rdpop(k: core_t);
begin
  for i: 0..RDEPTH-1 do
    if i + 1 < rdcount[k] then rdfifo[k][i] := rdfifo[k][i+1]; endif;
  end;
  rdcount[k] := rdcount[k] - 1;
  undefine rdfifo[k][rdcount[k]];
end;

procedure retire(k: core_t);
begin
  for i: 0..OWED_MAX-1 do
    if i + 1 < owed[k] then rectangles[k][i] := rectangles[k][i+1]; endif;
  end;
  owed[k] := owed[k] - 1;
  undefine rectangles[k][owed[k]];
end;

procedure end_recovery(k: core_t);
begin
  if target[k].valid & posted[k] & sent[k] = owed[k] & ppos[k] = target[k].row then
    target[k].valid := false;
    undefine target[k].row;
  endif;
end;

-- Write one row into a side, checking that no needed row is overwritten
procedure write_slot(s: side_t; r: row_t);
var old: slotv_t;
var n: core_t;
begin
  old := slot[s][r % SLOTS];
  n := reader(s);
  if old != NR then
    if old != r & sdiff(r, old) > 0 then
      assert !needs(n, s, old) "ownership: slot overwritten under a rectangle without rd_last";
      assert sdiff(old, ppos[n]) < 0 "ownership: slot overwritten while its reader may still request it";
    endif;
  endif;
  slot[s][r % SLOTS] := r;
end;

procedure clear_partition(k: core_t);
begin
  wcount[k] := 0;
  undefine wfifo[k];
  qcount[k] := 0;
  undefine qfifo[k];
  pcount[k] := 0;
  undefine pend[k];
  rdcount[k] := 0;
  undefine rdfifo[k];
  rqcount[k] := 0;
  delivered[k] := 0;
  issued[k] := 0;
end;

-- Rotate every row so that core 0's position is 0, and every stamp so that
-- the delivered count is 0. Rows and stamps are only compared by
-- difference, so this removes large factors from the state count.
procedure normalize();
var sh: row_t;
var st: stamp_t;
var old: array [0..SLOTS-1] of slotv_t;
begin
  for k: core_t do
    st := delivered[k];
    if st != 0 then
      rqcount[k] := count_since(rqcount[k], st);
      if RELEASE_ON_ISSUE then issued[k] := count_since(issued[k], st); endif;
      for i: 0..WDEPTH-1 do
        if i < wcount[k] then
          if wfifo[k][i].kind = POS then
            wfifo[k][i].stamp := count_since(wfifo[k][i].stamp, st);
          endif;
        endif;
      end;
      for i: 0..PDEPTH-1 do
        if i < pcount[k] then pend[k][i].stamp := count_since(pend[k][i].stamp, st); endif;
      end;
      delivered[k] := 0;
    endif;
  end;

  sh := ppos[0];
  if sh != 0 then
    for k: core_t do
      if !resuming[k] then wrow[k] := back(wrow[k], sh); endif;
      ppos[k] := back(ppos[k], sh);
      if target[k].valid then target[k].row := back(target[k].row, sh); endif;
      if !preset[k] then pos[k] := back(pos[k], sh); endif;
      for i: 0..OWED_MAX-1 do
        if i < owed[k] then
          rectangles[k][i].row := back(rectangles[k][i].row, sh);
          rectangles[k][i].before := back(rectangles[k][i].before, sh);
        endif;
      end;
      for i: 0..WDEPTH-1 do
        if i < wcount[k] then wfifo[k][i].row := back(wfifo[k][i].row, sh); endif;
      end;
      for i: 0..QDEPTH-1 do
        if i < qcount[k] then qfifo[k][i].row := back(qfifo[k][i].row, sh); endif;
      end;
      for i: 0..PDEPTH-1 do
        if i < pcount[k] then pend[k][i].row := back(pend[k][i].row, sh); endif;
      end;
      for i: 0..RDEPTH-1 do
        if i < rdcount[k] then rdfifo[k][i].row := back(rdfifo[k][i].row, sh); endif;
      end;
    end;
    for s: side_t do
      if dvalid[s] then done[s] := back(done[s], sh); endif;
      old := slot[s];
      for i: 0..SLOTS-1 do
        if old[(i + sh) % SLOTS] = NR then
          slot[s][i] := NR;
        else
          slot[s][i] := back(old[(i + sh) % SLOTS], sh);
        endif;
      end;
    end;
  endif;
end;

-- Power-up: the exchange reset with every core reset. Unless BOTH_RESETS,
-- one start state leads to runs with core resets and the other to runs
-- with exchange resets.

ruleset run: 0..1 do
  startstate "power-up"
    for k: core_t do
      wrow[k] := 0;
      ppos[k] := 0;
      posted[k] := false;
      resuming[k] := false;
      made[k] := 0;
      owed[k] := 0;
      asked[k] := 0;
      undefine rectangles[k];
      sent[k] := 0;
      target[k].valid := false;
      undefine target[k].row;
      rewrite[k] := 0;
      clear_partition(k);
      undefine pos[k];
      pvalid[k] := false;
      preset[k] := true;
    end;
    for s: side_t do
      undefine done[s];
      dvalid[s] := false;
      for i: 0..SLOTS-1 do slot[s][i] := NR; end;
    end;
    crst_left := 0;
    xrst_left := 0;
    if BOTH_RESETS | run = 0 then crst_left := CORE_RESETS; endif;
    if BOTH_RESETS | run = 1 then xrst_left := EXCHANGE_RESETS; endif;
  end;
end;

-- Cores

ruleset k: core_t do

  rule "core posts position"
    may_post(k)
  ==>
  var r: row_t;
  begin
    r := post_row(k);
    wpush(k, POS, r);
    posted[k] := true;
    ppos[k] := r;
    asked[k] := 0;
    end_recovery(k);
    normalize();
  end;

  rule "core writes row"
    may_write(k)
  ==>
  begin
    wpush(k, DATA, write_row(k));
    if rewrite[k] > 0 then
      rewrite[k] := rewrite[k] - 1;
    else
      wrow[k] := inc(wrow[k], 1);
      if made[k] < SLOTS then made[k] := made[k] + 1; endif;
    endif;
    normalize();
  end;

  rule "core reissues rectangle"
    target[k].valid & sent[k] < owed[k] & posted[k]
    & (ppos[k] = rectangles[k][sent[k]].before | REPOST_LAST)
    & qcount[k] < QDEPTH & rq_open(k)
  ==>
  begin
    qpush(k, rectangles[k][sent[k]].side, rectangles[k][sent[k]].row);
    sent[k] := sent[k] + 1;
    end_recovery(k);
    normalize();
  end;

  rule "core takes read data"
    rdcount[k] > 0 & delivery_in_time(k)
    & (wcount[k] < WDEPTH | !RD_WAITS_ON_WR)
  ==>
  begin
    if sent[k] = 0 then
      error "core: read data with no rectangle requested";
    endif;
    if rdfifo[k][0].side != rectangles[k][0].side | rdfifo[k][0].row != rectangles[k][0].row then
      error "core: read data of another rectangle";
    endif;
    rdpop(k);
    retire(k);
    sent[k] := sent[k] - 1;
    delivered[k] := (delivered[k] + 1) % SMOD;
    normalize();
  end;

  -- After its own reset a core posts its last position again, reads no row
  -- below it and resumes writing at the lowest of that position and its
  -- neighbors' released positions, once both are valid.
  rule "core resumes writing"
    resuming[k] & forall n: core_t do neighbors(k, n) -> pvalid[n] end
  ==>
  var r: row_t;
  begin
    r := ppos[k];
    for n: core_t do
      if neighbors(k, n) then
        if sdiff(pos[n], r) < 0 then r := pos[n]; endif;
      endif;
    end;
    wrow[k] := r;
    resuming[k] := false;
    normalize();
  end;

end;

ruleset k: core_t; s: side_t; d: 0..SLOTS + 1 do
  rule "core requests neighbor row"
    reader(s) = k & (k != CORES - 1 | LAST_READS)
    & qcount[k] < QDEPTH & owed[k] < OWED_MAX & asked[k] < ASKS & !target[k].valid
    & (posted[k] | !DUTY_POS_READ)
    & (d <= SLOTS - 1 | !DUTY_POS_READ)
    & rq_open(k)
  ==>
  var r: row_t;
  begin
    r := inc(ppos[k], d);
    qpush(k, s, r);
    rectangles[k][owed[k]].side := s;
    rectangles[k][owed[k]].row := r;
    rectangles[k][owed[k]].before := ppos[k];
    owed[k] := owed[k] + 1;
    asked[k] := asked[k] + 1;
    sent[k] := sent[k] + 1;
    normalize();
  end;
end;

-- Exchange side of each partition and the top

ruleset k: core_t do

  rule "head data word is written"
    wcount[k] > 0 & wfifo[k][0].kind = DATA & allowed(k, wfifo[k][0].row)
  ==>
  var r: row_t;
  begin
    r := wfifo[k][0].row;
    for s: side_t do
      if writer(s) = k then
        write_slot(s, r);
        done[s] := r;
        dvalid[s] := true;
      endif;
    end;
    -- the count of rows handed in matters only while a mark is not valid
    made[k] := SLOTS;
    wpop(k);
    normalize();
  end;

  rule "head position word enters pending queue"
    wcount[k] > 0 & wfifo[k][0].kind = POS & pcount[k] < PDEPTH & USE_PENDING
  ==>
  begin
    pend[k][pcount[k]].row := wfifo[k][0].row;
    pend[k][pcount[k]].stamp := wfifo[k][0].stamp;
    pcount[k] := pcount[k] + 1;
    wpop(k);
    normalize();
  end;

  -- without the pending queue the position is released from the FIFO head
  rule "head position word released"
    wcount[k] > 0 & wfifo[k][0].kind = POS & !USE_PENDING
    & releasable(k, wfifo[k][0].stamp)
  ==>
  begin
    if !preset[k] then
      assert sdiff(wfifo[k][0].row, pos[k]) >= 0 "order: released position moved back";
    endif;
    preset[k] := false;
    pos[k] := wfifo[k][0].row;
    pvalid[k] := true;
    wpop(k);
    normalize();
  end;

  rule "pending position released"
    pcount[k] > 0 & releasable(k, pend[k][0].stamp)
  ==>
  begin
    if !preset[k] then
      assert sdiff(pend[k][0].row, pos[k]) >= 0 "order: released position moved back";
    endif;
    preset[k] := false;
    pos[k] := pend[k][0].row;
    pvalid[k] := true;
    ppop(k);
    normalize();
  end;

  rule "walker issues read"
    qcount[k] > 0 & rdcount[k] < RDEPTH
    & (!USE_DONE | (dvalid[qfifo[k][0].side]
                    & sdiff(done[qfifo[k][0].side], qfifo[k][0].row) >= 0))
  ==>
  var s: side_t;
  var r: row_t;
  begin
    s := qfifo[k][0].side;
    r := qfifo[k][0].row;
    if reader(s) != k then
      error "walker: rectangle for a side that this core does not read";
    endif;
    assert slot[s][r % SLOTS] != NR "data: read of a row never written";
    assert slot[s][r % SLOTS] = r "data: read returned another row";
    rdfifo[k][rdcount[k]].side := s;
    rdfifo[k][rdcount[k]].row := r;
    rdcount[k] := rdcount[k] + 1;
    qpop(k);
    if RELEASE_ON_ISSUE then issued[k] := (issued[k] + 1) % SMOD; endif;
    normalize();
  end;

end;

-- Resets

ruleset k: core_t do
  rule "core reset"
    crst_left > 0 & k < RESET_CORES
  ==>
  begin
    crst_left := crst_left - 1;
    clear_partition(k);
    pvalid[k] := false;
    preset[k] := true;
    undefine pos[k];
    for s: side_t do
      if writer(s) = k then
        dvalid[s] := false;
        undefine done[s];
      endif;
    end;

    posted[k] := false;
    resuming[k] := true;
    undefine wrow[k];
    made[k] := 0;
    owed[k] := 0;
    asked[k] := 0;
    undefine rectangles[k];
    sent[k] := 0;
    target[k].valid := false;
    undefine target[k].row;
    rewrite[k] := 0;
    normalize();
  end;
end;

-- The top keeps the slots and the applied marks and clears every position
-- valid bit. Each core then recovers as rd_restart tells it to.
ruleset start: row_t do
rule "exchange reset"
  xrst_left > 0 & (start = 0 | XRST_KEEPS_VALID)
==>
var rq: stamp_t;
var dl: stamp_t;
var r: row_t;
begin
  xrst_left := xrst_left - 1;
  for k: core_t do
    rq := rqcount[k];
    dl := delivered[k];
    clear_partition(k);
    if KEEP_COUNTS then
      rqcount[k] := rq;
      delivered[k] := dl;
    endif;
    pvalid[k] := false;
    if !preset[k] then
      if owed[k] > 0 then r := rectangles[k][0].before; else r := ppos[k]; endif;
      assert sdiff(r, pos[k]) >= 0 "order: position to post again is below a released one";
      preset[k] := true;
      undefine pos[k];
    endif;
    if XRST_KEEPS_VALID then
      pvalid[k] := true;
      preset[k] := true;
      pos[k] := start;
    endif;
  end;

  for k: core_t do
    if posted[k] & !target[k].valid then
      target[k].valid := true;
      target[k].row := ppos[k];
    endif;
    posted[k] := false;
    sent[k] := 0;
    asked[k] := 0;
    rewrite[k] := rows_lost(k);
  end;
  normalize();
end;
end;
