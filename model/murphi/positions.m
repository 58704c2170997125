-- Position and slot-reuse protocol, three cores

-- Sizes and cuts. Rows are counted modulo 16 and compared by their signed
-- 4-bit difference, with a ring of two slots (limit p + 1): a scaled
-- stand-in for 7-bit rows, four slots and p + 3. A row is one completion
-- word, written into every strip of its core in one step, so the two
-- kinds, the words of a row and the top's held entries are left out (the
-- scoreboard pipeline model has the cycle timing). Core 2 does not read,
-- since its reads of core 1's strip mirror core 0's. The exchange reset is
-- atomic (the close and reopen handshake is not modelled), and each run
-- takes at most one core reset and one exchange reset.
const
  NR: 16;
  HALF: 8;
  SLOTS: 2;
  WDEPTH: 2;
  QDEPTH: 1;
  PDEPTH: 2;
  RDEPTH: 1;
  SMOD: 8;
  OWED_MAX: 2;

  -- core duties of the specification; false shows what breaks without them
  DUTY_POS_FIRST: true;
  DUTY_POS_READ: true;
  -- derived duty: a core writes row R only after posting a position of at
  -- least R - (SLOTS - 1)
  DUTY_POS_WRITE: true;

  -- design switches; true is the design as specified
  USE_VALID: true;
  USE_PENDING: true;
  USE_DONE: true;
  -- fixes under study; false is the design as specified
  DONE_VALID: false;
  XRST_DRAIN: false;

type
  row_t: 0..NR-1;
  slotv_t: 0..NR;
  diff_t: -HALF..HALF-1;
  core_t: 0..2;
  side_t: 0..3;
  stamp_t: 0..SMOD-1;
  kind_t: enum { DATA, POS, MARK };

  went_t: record
    kind: kind_t;
    row: row_t;
    stamp: stamp_t;
  end;

  rqent_t: record
    side: side_t;
    row: row_t;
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
  -- core programs (kept through every reset)
  wrow: array [core_t] of row_t;
  ppos: array [core_t] of row_t;
  posted: array [core_t] of boolean;
  owed: array [core_t] of 0..OWED_MAX;

  -- partition, core side
  lastpos: array [core_t] of reg_t;
  lastmark: array [core_t] of reg_t;
  rqcount: array [core_t] of stamp_t;

  -- partition, exchange side
  wcount: array [core_t] of 0..WDEPTH;
  wfifo: array [core_t] of array [0..WDEPTH-1] of went_t;
  qcount: array [core_t] of 0..QDEPTH;
  qfifo: array [core_t] of array [0..QDEPTH-1] of rqent_t;
  pcount: array [core_t] of 0..PDEPTH;
  pend: array [core_t] of array [0..PDEPTH-1] of pent_t;
  wdone: array [core_t] of stamp_t;
  rdcount: array [core_t] of 0..RDEPTH;

  -- top
  pos: array [core_t] of row_t;
  pvalid: array [core_t] of boolean;
  -- the position is still the reset value, so a release may move it back
  preset: array [core_t] of boolean;
  done: array [side_t] of row_t;
  dvalid: array [side_t] of boolean;
  slot: array [side_t] of array [0..SLOTS-1] of slotv_t;

  -- reset budget
  crst_left: 0..1;
  xrst_left: 0..1;

-- Helpers

function sdiff(a: row_t; b: row_t): diff_t;
begin
  return ((a - b + NR + HALF) % NR) - HALF;
end;

function inc(a: row_t; n: 0..NR-1): row_t;
begin
  return (a + n) % NR;
end;

function writer(s: side_t): core_t;
begin
  if s = 0 then return 0; elsif s = 3 then return 2; else return 1; endif;
end;

function reader(s: side_t): core_t;
begin
  if s = 1 then return 0; elsif s = 2 then return 2; else return 1; endif;
end;

function neighbors(a: core_t; b: core_t): boolean;
begin
  return a = b + 1 | b = a + 1;
end;

function allowed(k: core_t; r: row_t): boolean;
begin
  return forall n: core_t do
    neighbors(k, n) -> ((pvalid[n] | !USE_VALID) & sdiff(r, pos[n]) <= SLOTS - 1)
  end;
end;

function queued_read(n: core_t; s: side_t; r: row_t): boolean;
begin
  return exists i: 0..QDEPTH-1 do
    i < qcount[n] & qfifo[n][i].side = s & qfifo[n][i].row = r
  end;
end;

-- Known limit of the stamps, scaled: fewer than SMOD/2 rectangles are
-- accepted between a position word's acceptance and its release.
function few_reads_since_position(k: core_t): boolean;
begin
  return (forall i: 0..WDEPTH-1 do
            (i < wcount[k] & wfifo[k][i].kind = POS)
              -> (rqcount[k] - wfifo[k][i].stamp + SMOD) % SMOD < SMOD / 2 - 1
          end)
       & (forall i: 0..PDEPTH-1 do
            i < pcount[k] -> (rqcount[k] - pend[k][i].stamp + SMOD) % SMOD < SMOD / 2 - 1
          end);
end;

procedure wpush(k: core_t; kind: kind_t; r: row_t; st: stamp_t);
begin
  assert wcount[k] < WDEPTH "write FIFO overflow";
  wfifo[k][wcount[k]].kind := kind;
  wfifo[k][wcount[k]].row := r;
  wfifo[k][wcount[k]].stamp := st;
  wcount[k] := wcount[k] + 1;
end;

procedure wpop(k: core_t);
begin
  for i: 0..WDEPTH-2 do
    if i + 1 < wcount[k] then wfifo[k][i] := wfifo[k][i+1]; endif;
  end;
  wcount[k] := wcount[k] - 1;
  undefine wfifo[k][wcount[k]];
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
  for i: 0..PDEPTH-2 do
    if i + 1 < pcount[k] then pend[k][i] := pend[k][i+1]; endif;
  end;
  pcount[k] := pcount[k] - 1;
  undefine pend[k][pcount[k]];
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
      assert !queued_read(n, s, old) "ownership: slot overwritten under a queued read";
      assert sdiff(old, ppos[n]) < 0 "ownership: slot overwritten while its reader may still need it";
    endif;
  endif;
  slot[s][r % SLOTS] := r;
end;

procedure clear_exchange_side(k: core_t);
begin
  wcount[k] := 0;
  undefine wfifo[k];
  qcount[k] := 0;
  undefine qfifo[k];
  pcount[k] := 0;
  undefine pend[k];
  wdone[k] := 0;
  rdcount[k] := 0;
  rqcount[k] := 0;
end;

-- Rotate every row so that core 0's next row is 0, and every stamp so
-- that the walker's done count is 0. Rows and stamps are only compared by
-- difference, so this removes large factors from the state count.
procedure normalize();
var sh: row_t;
var old: array [0..SLOTS-1] of slotv_t;
var st: stamp_t;
begin
  for k: core_t do
    st := wdone[k];
    if st != 0 then
      rqcount[k] := (rqcount[k] + SMOD - st) % SMOD;
      for i: 0..WDEPTH-1 do
        if i < wcount[k] then
          if wfifo[k][i].kind = POS then
            wfifo[k][i].stamp := (wfifo[k][i].stamp + SMOD - st) % SMOD;
          endif;
        endif;
      end;
      for i: 0..PDEPTH-1 do
        if i < pcount[k] then pend[k][i].stamp := (pend[k][i].stamp + SMOD - st) % SMOD; endif;
      end;
      wdone[k] := 0;
    endif;
  end;

  sh := wrow[0];
  if sh != 0 then
    for k: core_t do
      wrow[k] := (wrow[k] + NR - sh) % NR;
      ppos[k] := (ppos[k] + NR - sh) % NR;
      pos[k] := (pos[k] + NR - sh) % NR;
      if lastpos[k].valid then lastpos[k].row := (lastpos[k].row + NR - sh) % NR; endif;
      if lastmark[k].valid then lastmark[k].row := (lastmark[k].row + NR - sh) % NR; endif;
      for i: 0..WDEPTH-1 do
        if i < wcount[k] then wfifo[k][i].row := (wfifo[k][i].row + NR - sh) % NR; endif;
      end;
      for i: 0..QDEPTH-1 do
        if i < qcount[k] then qfifo[k][i].row := (qfifo[k][i].row + NR - sh) % NR; endif;
      end;
      for i: 0..PDEPTH-1 do
        if i < pcount[k] then pend[k][i].row := (pend[k][i].row + NR - sh) % NR; endif;
      end;
    end;
    for s: side_t do
      done[s] := (done[s] + NR - sh) % NR;
      old := slot[s];
      for i: 0..SLOTS-1 do
        if old[(i + sh) % SLOTS] = NR then
          slot[s][i] := NR;
        else
          slot[s][i] := (old[(i + sh) % SLOTS] + NR - sh) % NR;
        endif;
      end;
    end;
  endif;
end;

-- Start: frame start after an exchange reset, one start state per reset budget

ruleset cb: 0..1; xb: 0..1 do
  startstate "frame start"
    for k: core_t do
      wrow[k] := 0;
      ppos[k] := 0;
      posted[k] := false;
      owed[k] := 0;
      lastpos[k].valid := false;
      undefine lastpos[k].row;
      lastmark[k].valid := false;
      undefine lastmark[k].row;
      clear_exchange_side(k);
      pvalid[k] := true;
      preset[k] := true;
    end;
    for k: core_t do pos[k] := 0; end;
    for s: side_t do
      done[s] := NR - 1;
      dvalid[s] := false;
      for i: 0..SLOTS-1 do slot[s][i] := NR; end;
    end;
    crst_left := cb;
    xrst_left := xb;
  end;
end;

-- Core programs

ruleset k: core_t do

  rule "core posts position"
    wcount[k] < WDEPTH
    & (!posted[k] | sdiff(inc(ppos[k], 1), wrow[k]) <= 0)
  ==>
  var r: row_t;
  begin
    if posted[k] then r := inc(ppos[k], 1); else r := ppos[k]; endif;
    wpush(k, POS, r, rqcount[k]);
    ppos[k] := r;
    posted[k] := true;
    lastpos[k].valid := true;
    lastpos[k].row := r;
  end;

  rule "core writes row"
    wcount[k] < WDEPTH
    & (posted[k] | !DUTY_POS_FIRST)
    & (sdiff(wrow[k], ppos[k]) <= SLOTS - 1 | !DUTY_POS_WRITE)
  ==>
  begin
    wpush(k, DATA, wrow[k], 0);
    lastmark[k].valid := true;
    lastmark[k].row := wrow[k];
    wrow[k] := inc(wrow[k], 1);
    normalize();
  end;

  -- a core may hold rd_ready low while its write port is full
  rule "core takes read data"
    rdcount[k] > 0 & wcount[k] < WDEPTH
  ==>
  begin
    rdcount[k] := rdcount[k] - 1;
    owed[k] := owed[k] - 1;
  end;

end;

ruleset k: core_t; s: side_t; d: 0..SLOTS + 1 do
  rule "core requests neighbor row"
    reader(s) = k & k != 2
    & qcount[k] < QDEPTH & owed[k] < OWED_MAX
    & (posted[k] | !DUTY_POS_READ)
    & (d <= SLOTS - 1 | !DUTY_POS_READ)
    & few_reads_since_position(k)
  ==>
  begin
    qfifo[k][qcount[k]].side := s;
    qfifo[k][qcount[k]].row := inc(ppos[k], d);
    qcount[k] := qcount[k] + 1;
    rqcount[k] := (rqcount[k] + 1) % SMOD;
    owed[k] := owed[k] + 1;
  end;
end;

-- Exchange side of each partition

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
    wpop(k);
  end;

  rule "head restore mark sets done marks"
    wcount[k] > 0 & wfifo[k][0].kind = MARK
  ==>
  begin
    for s: side_t do
      if writer(s) = k then
        done[s] := wfifo[k][0].row;
        dvalid[s] := true;
      endif;
    end;
    wpop(k);
  end;

  rule "head position word enters pending queue"
    wcount[k] > 0 & wfifo[k][0].kind = POS & pcount[k] < PDEPTH & USE_PENDING
  ==>
  begin
    pend[k][pcount[k]].row := wfifo[k][0].row;
    pend[k][pcount[k]].stamp := wfifo[k][0].stamp;
    pcount[k] := pcount[k] + 1;
    wpop(k);
  end;

  -- without the pending queue the position is released from the FIFO head
  rule "head position word released"
    wcount[k] > 0 & wfifo[k][0].kind = POS & !USE_PENDING
    & (wdone[k] - wfifo[k][0].stamp + SMOD) % SMOD < SMOD / 2
  ==>
  begin
    if pvalid[k] & !preset[k] then
      assert sdiff(wfifo[k][0].row, pos[k]) >= 0 "order: position moved back";
    endif;
    preset[k] := false;
    pos[k] := wfifo[k][0].row;
    pvalid[k] := true;
    wpop(k);
  end;

  rule "pending position released"
    pcount[k] > 0 & (wdone[k] - pend[k][0].stamp + SMOD) % SMOD < SMOD / 2
  ==>
  begin
    if pvalid[k] & !preset[k] then
      assert sdiff(pend[k][0].row, pos[k]) >= 0 "order: position moved back";
    endif;
    preset[k] := false;
    pos[k] := pend[k][0].row;
    pvalid[k] := true;
    ppop(k);
  end;

  rule "walker issues read"
    qcount[k] > 0 & rdcount[k] < RDEPTH
    & (!USE_DONE | ((dvalid[qfifo[k][0].side] | !DONE_VALID)
                    & sdiff(done[qfifo[k][0].side], qfifo[k][0].row) >= 0))
  ==>
  var s: side_t;
  var r: row_t;
  begin
    s := qfifo[k][0].side;
    r := qfifo[k][0].row;
    assert slot[s][r % SLOTS] != NR "data: read of a row never written";
    assert slot[s][r % SLOTS] = r "data: read returned another row";
    qpop(k);
    wdone[k] := (wdone[k] + 1) % SMOD;
    rdcount[k] := rdcount[k] + 1;
    normalize();
  end;

end;

-- Resets

-- The geometry's start row (start) is any row relative to the rows in
-- use, since the state is rotated to core 0's next row. The core resumes
-- writing at the lowest of its own position and its valid neighbors'
-- scoreboard positions, and re-posts its own position first.
ruleset k: core_t; start: row_t do
  rule "core reset"
    crst_left > 0
  ==>
  var r: row_t;
  begin
    crst_left := crst_left - 1;
    clear_exchange_side(k);
    lastpos[k].valid := false;
    undefine lastpos[k].row;
    lastmark[k].valid := false;
    undefine lastmark[k].row;
    pvalid[k] := false;
    preset[k] := true;
    pos[k] := start;
    for s: side_t do
      if writer(s) = k then
        done[s] := inc(start, NR - 1);
        dvalid[s] := false;
      endif;
    end;

    r := ppos[k];
    for n: core_t do
      if neighbors(k, n) & pvalid[n] & sdiff(pos[n], r) < 0 then r := pos[n]; endif;
    end;
    wrow[k] := r;
    posted[k] := false;
    owed[k] := 0;
    normalize();
  end;
end;

ruleset start: row_t do
rule "exchange reset"
  xrst_left > 0 & (!XRST_DRAIN | forall k: core_t do wcount[k] = 0 end)
==>
begin
  xrst_left := xrst_left - 1;
  for k: core_t do
    assert qcount[k] = 0 & rdcount[k] = 0 "exchange reset drops accepted read requests";
    clear_exchange_side(k);
    pos[k] := start;
    pvalid[k] := true;
    preset[k] := true;
  end;
  for s: side_t do
    done[s] := inc(start, NR - 1);
    dvalid[s] := false;
  end;

  -- replay of the kept mark and position on reopen
  for k: core_t do
    if lastmark[k].valid then wpush(k, MARK, lastmark[k].row, 0); endif;
    if lastpos[k].valid then wpush(k, POS, lastpos[k].row, 0); endif;
  end;
  normalize();
end;
end;
