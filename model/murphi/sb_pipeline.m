-- Scoreboard pipeline, cycle by cycle

-- Rows count modulo 16 in a ring of two slots and stamps modulo 8, as in
-- the position model. Core 1 writes, core 0 reads and posts, and core 2
-- only posts. One bank stands for the three.
const
  NR: 16;
  HALF: 8;
  SLOTS: 2;
  LIM: 1;
  WDEPTH: 1;
  QDEPTH: 1;
  PDEPTH: 2;
  SMOD: 8;
  SPAN: 3;
  WORDS: 2;
  RETURN_DEPTH: 2;
  -- rectangles core 0 asks for between two position words; the bound lets
  -- a stall show as a deadlock, and SPAN is still reached
  ASKS: 4;

  -- true puts a second register behind the held entry's valid flop, so
  -- the ready falls a cycle after the entry fills (a write is then lost)
  READY_LATE: false;

  -- rq_ready falls while a position word in the wr FIFO has SPAN
  -- rectangles accepted after it (127 of 256, scaled)
  RQ_HOLD: true;

  -- former rule: release once the walker has issued the rectangles
  RELEASE_ON_ISSUE: false;

  -- true also flags the cycles in which the limit still holds a valid bit
  -- that a core reset has just cleared
  STRICT_LIMIT: false;

type
  row_t: 0..NR-1;
  slotv_t: 0..NR;
  diff_t: -HALF..HALF-1;
  reader_t: 0..1;
  stamp_t: 0..SMOD-1;
  ahead_t: 0..QDEPTH+RETURN_DEPTH+1;
  phase_t: enum { RUN, CRST, BOTH, XRST };

  pent_t: record
    row: row_t;
    stamp: stamp_t;
    ahead: ahead_t;
  end;

  word_t: record
    valid: boolean;
    row: row_t;
  end;

  wword_t: record
    valid: boolean;
    row: row_t;
    last: boolean;
  end;

var
  -- readers (index 0 is core 0, index 1 is core 2; only core 0 reads)
  ppos: array [reader_t] of row_t;
  posted: array [reader_t] of boolean;
  phase: array [reader_t] of phase_t;
  wcount: array [reader_t] of 0..WDEPTH;
  wq: array [reader_t] of array [0..WDEPTH-1] of pent_t;
  pcount: array [reader_t] of 0..PDEPTH;
  pend: array [reader_t] of array [0..PDEPTH-1] of pent_t;
  posreg: array [reader_t] of word_t;
  delivered: array [reader_t] of stamp_t;
  issued: array [reader_t] of stamp_t;
  rqcount: array [reader_t] of stamp_t;
  asked: 0..ASKS;

  -- core 0 read path
  qcount: 0..QDEPTH;
  qfifo: array [0..QDEPTH-1] of row_t;
  walk: word_t;
  walk_left: 0..WORDS;
  x0: word_t;
  x0_last: boolean;
  -- words past X0 (X1 to X3, rd FIFO, output register), oldest first
  returned: 0..RETURN_DEPTH;
  returning: array [0..RETURN_DEPTH-1] of wword_t;

  -- top scoreboard and limit registers for the writer
  pos: array [reader_t] of row_t;
  pvalid: array [reader_t] of boolean;
  lim_hold: boolean;
  lim_en: boolean;
  lim_row: row_t;

  -- writer partition, bank and slots
  wrow: row_t;
  wlast: boolean;
  wf: wword_t;
  gapreq: wword_t;
  held: wword_t;
  ready: boolean;
  done: row_t;
  slot: array [0..SLOTS-1] of slotv_t;

  crst_left: 0..1;
  -- a clock edge has passed since the last reset phase change
  edge: array [reader_t] of boolean;

function sdiff(a: row_t; b: row_t): diff_t;
begin
  return ((a - b + NR + HALF) % NR) - HALF;
end;

function inc(a: row_t; n: 0..NR-1): row_t;
begin
  return (a + n) % NR;
end;

function rule_ok(r: row_t): boolean;
begin
  return forall n: reader_t do pvalid[n] & sdiff(r, pos[n]) <= LIM end;
end;

-- A valid bit cleared by a core reset reaches the limit registers a cycle
-- late; the ownership checks in write_slot cover those cycles.
function rule_ok_reset(r: row_t): boolean;
begin
  return forall n: reader_t do
    (pvalid[n] & sdiff(r, pos[n]) <= LIM) | (!pvalid[n] & phase[n] != RUN & !STRICT_LIMIT)
  end;
end;

function limit_ok(r: row_t): boolean;
begin
  return !lim_hold & (!lim_en | sdiff(r, lim_row) <= 0);
end;

function count_since(now: stamp_t; earlier: stamp_t): stamp_t;
begin
  return (now + SMOD - earlier) % SMOD;
end;

function rq_open(): boolean;
begin
  return !RQ_HOLD | forall i: 0..WDEPTH-1 do
    i < wcount[0] -> count_since(rqcount[0], wq[0][i].stamp) < SPAN
  end;
end;

function releasable(n: reader_t; st: stamp_t): boolean;
begin
  if RELEASE_ON_ISSUE then
    return count_since(issued[n], st) < SMOD / 2;
  endif;
  return count_since(delivered[n], st) < SMOD / 2;
end;

-- Write one row into its slot, checking that core 0 no longer needs the old row
procedure write_slot(r: row_t);
var old: slotv_t;
begin
  old := slot[r % SLOTS];
  if old != NR & old != r then
    assert !(x0.valid & x0.row = old) "ownership: slot written under an issued read";
    assert !(walk.valid & walk.row = old) "ownership: slot written under the walker's rectangle";
    assert !(exists i: 0..QDEPTH-1 do i < qcount & qfifo[i] = old end)
      "ownership: slot written under a queued read";
    assert !(exists i: 0..RETURN_DEPTH-1 do i < returned & returning[i].row = old end)
      "ownership: slot written under a rectangle without rd_last";
    assert sdiff(old, ppos[0]) < 0
      "ownership: slot written while core 0 may still request its row";
  endif;
  slot[r % SLOTS] := r;
end;

procedure reset_reader(n: reader_t);
begin
  wcount[n] := 0;
  undefine wq[n];
  pcount[n] := 0;
  undefine pend[n];
  posreg[n].valid := false;
  undefine posreg[n].row;
  delivered[n] := 0;
  issued[n] := 0;
  rqcount[n] := 0;
  if n = 0 then
    qcount := 0;
    undefine qfifo;
    walk.valid := false;
    undefine walk.row;
    walk_left := 0;
    x0.valid := false;
    undefine x0.row;
    x0_last := false;
    returned := 0;
    undefine returning;
    asked := 0;
  endif;
end;

-- Rotate rows so that the writer's next row is 0 and stamps so that each
-- delivered count is 0; only differences are compared.
procedure normalize();
var sh: row_t;
var st: stamp_t;
var old: array [0..SLOTS-1] of slotv_t;
begin
  for n: reader_t do
    st := delivered[n];
    rqcount[n] := (rqcount[n] + SMOD - st) % SMOD;
    if RELEASE_ON_ISSUE then issued[n] := (issued[n] + SMOD - st) % SMOD; endif;
    for i: 0..WDEPTH-1 do
      if i < wcount[n] then wq[n][i].stamp := (wq[n][i].stamp + SMOD - st) % SMOD; endif;
    end;
    for i: 0..PDEPTH-1 do
      if i < pcount[n] then pend[n][i].stamp := (pend[n][i].stamp + SMOD - st) % SMOD; endif;
    end;
    delivered[n] := 0;
  end;

  sh := wrow;
  wrow := 0;
  if wf.valid then wf.row := (wf.row + NR - sh) % NR; endif;
  for n: reader_t do
    ppos[n] := (ppos[n] + NR - sh) % NR;
    pos[n] := (pos[n] + NR - sh) % NR;
    for i: 0..WDEPTH-1 do
      if i < wcount[n] then wq[n][i].row := (wq[n][i].row + NR - sh) % NR; endif;
    end;
    for i: 0..PDEPTH-1 do
      if i < pcount[n] then pend[n][i].row := (pend[n][i].row + NR - sh) % NR; endif;
    end;
    if posreg[n].valid then posreg[n].row := (posreg[n].row + NR - sh) % NR; endif;
  end;
  for i: 0..QDEPTH-1 do
    if i < qcount then qfifo[i] := (qfifo[i] + NR - sh) % NR; endif;
  end;
  if walk.valid then walk.row := (walk.row + NR - sh) % NR; endif;
  if x0.valid then x0.row := (x0.row + NR - sh) % NR; endif;
  for i: 0..RETURN_DEPTH-1 do
    if i < returned then returning[i].row := (returning[i].row + NR - sh) % NR; endif;
  end;
  lim_row := (lim_row + NR - sh) % NR;
  if !lim_en then lim_row := 0; endif;
  for n: reader_t do
    if !pvalid[n] then pos[n] := 0; endif;
  end;
  if gapreq.valid then gapreq.row := (gapreq.row + NR - sh) % NR; endif;
  if held.valid then held.row := (held.row + NR - sh) % NR; endif;
  done := (done + NR - sh) % NR;
  old := slot;
  for i: 0..SLOTS-1 do
    if old[(i + sh) % SLOTS] = NR then
      slot[i] := NR;
    else
      slot[i] := (old[(i + sh) % SLOTS] + NR - sh) % NR;
    endif;
  end;
end;

-- Power-up: positions not valid until each reader posts
startstate "power-up"
    for n: reader_t do
      ppos[n] := 0;
      posted[n] := false;
      phase[n] := RUN;
      reset_reader(n);
      pos[n] := 0;
      pvalid[n] := false;
    end;
    lim_hold := true;
    lim_en := false;
    lim_row := 0;
    wrow := 0;
    wlast := false;
    undefine wf;
    wf.valid := false;
    undefine gapreq;
    gapreq.valid := false;
    undefine held;
    held.valid := false;
    ready := true;
    done := NR - 1;
    for i: 0..SLOTS-1 do slot[i] := NR; end;
    crst_left := 1;
    for n: reader_t do edge[n] := true; end;
end;

-- One xclk cycle. The core inputs and the crossing delays are free choices:
--   wr: the writer core hands its next word to the exchange side
--   rq: core 0 hands a rectangle of row ppos + d
--   ps: the reader posts its next position word
--   aw: the reader's oldest position word has crossed to the exchange side
--   taken: core 0 takes the oldest read word past X0
ruleset wr: boolean; rq: boolean; d: 0..LIM; ps0: boolean; ps1: boolean;
        aw0: boolean; taken: boolean do
-- A choice that cannot act in this cycle is taken only as false
rule "cycle"
  (rq | d = 0)
  & (!rq | (phase[0] = RUN & posted[0] & asked < ASKS))
  & (!ps0 | phase[0] = RUN)
  & (!ps1 | phase[1] = RUN)
  & (!aw0 | (wcount[0] > 0 & (phase[0] = RUN | phase[0] = CRST)))
  & (!taken | (returned > 0 & (phase[0] = RUN | phase[0] = CRST)))
==>
var n_posreg: array [reader_t] of word_t;
var n_pos: array [reader_t] of row_t;
var n_pvalid: array [reader_t] of boolean;
var n_x0: word_t;
var n_x0_last: boolean;
var take: boolean;
var r: row_t;
var hold: boolean;
var en: boolean;
var lowest: row_t;
var ps: array [reader_t] of boolean;
var aw: array [reader_t] of boolean;
var was_held: boolean;
var n_done: row_t;
var gone: boolean;
begin
  n_done := done;
  ps[0] := ps0; ps[1] := ps1;
  aw[0] := aw0; aw[1] := true;

  -- Bank: the read at X0 wins, then the held write, then a new write
  take := gapreq.valid & ready;
  was_held := held.valid;
  if READY_LATE then
    -- a request taken while the held entry is still full has nowhere to go
    assert !(take & held.valid & x0.valid) "bank: write taken with the held entry full";
  endif;
  if x0.valid then
    assert slot[x0.row % SLOTS] != NR "data: read of a row never written";
    assert slot[x0.row % SLOTS] = x0.row "data: read returned another row";
    if take & !held.valid then
      held := gapreq;
    endif;
  elsif held.valid then
    write_slot(held.row);
    if held.last then n_done := held.row; endif;
    if take then
      held := gapreq;
    else
      undefine held;
      held.valid := false;
    endif;
  elsif take then
    write_slot(gapreq.row);
    if gapreq.last then n_done := gapreq.row; endif;
  endif;

  -- Writer head check against the registered limit
  if take then
    undefine gapreq;
    gapreq.valid := false;
  endif;
  if wf.valid & !gapreq.valid then
    r := wf.row;
    if limit_ok(r) then
      assert rule_ok_reset(r) "limit: late limit let through a row the positions forbid";
      gapreq := wf;
      undefine wf;
      wf.valid := false;
    endif;
  endif;
  if READY_LATE then
    ready := !was_held;
  else
    ready := !held.valid;
  endif;

  -- Scoreboard takes released positions, limit registers follow a cycle later
  hold := false;
  en := false;
  lowest := 0;
  for n: reader_t do
    if !pvalid[n] then hold := true; endif;
  end;
  for n: reader_t do
    if pvalid[n] & (!en | sdiff(pos[n], lowest) < 0) then
      en := true;
      lowest := pos[n];
    endif;
  end;
  lim_hold := hold;
  lim_en := en;
  lim_row := inc(lowest, LIM);
  for n: reader_t do
    n_pos[n] := pos[n];
    n_pvalid[n] := pvalid[n];
    if phase[n] = CRST | phase[n] = BOTH then
      -- the core reset clears the valid bit and wins over a release
      n_pvalid[n] := false;
    elsif posreg[n].valid then
      if pvalid[n] then
        assert sdiff(posreg[n].row, pos[n]) >= 0 "order: position moved back";
      endif;
      n_pos[n] := posreg[n].row;
      n_pvalid[n] := true;
    endif;
  end;

  -- Read return: core 0 takes the oldest word past X0, and rd_last counts
  if taken & returned > 0 & (phase[0] = RUN | phase[0] = CRST) then
    if returning[0].last then
      delivered[0] := (delivered[0] + 1) % SMOD;
      for i: 0..WDEPTH-1 do
        if i < wcount[0] then
          if wq[0][i].ahead > 0 then wq[0][i].ahead := wq[0][i].ahead - 1; endif;
        endif;
      end;
      for i: 0..PDEPTH-1 do
        if i < pcount[0] then
          if pend[0][i].ahead > 0 then pend[0][i].ahead := pend[0][i].ahead - 1; endif;
        endif;
      end;
    endif;
    for i: 0..RETURN_DEPTH-1 do
      if i + 1 < returned then returning[i] := returning[i+1]; endif;
    end;
    returned := returned - 1;
    undefine returning[returned];
  endif;
  if x0.valid then
    returning[returned].valid := true;
    returning[returned].row := x0.row;
    returning[returned].last := x0_last;
    returned := returned + 1;
  endif;

  -- Readers: release from the pending queue, FIFO head to the queue
  for n: reader_t do
    n_posreg[n].valid := false;
    undefine n_posreg[n].row;
    if n = 1 & (phase[n] = RUN | phase[n] = CRST) then
      -- core 2 has no reads, so its position words pass straight through
      if wcount[n] > 0 & aw[n] then
        n_posreg[n].valid := true;
        n_posreg[n].row := wq[n][0].row;
        wcount[n] := 0;
        undefine wq[n];
      endif;
    elsif phase[n] = RUN | phase[n] = CRST then
      if pcount[n] > 0 then
        if releasable(n, pend[n][0].stamp) then
          assert pend[n][0].ahead = 0 "release: position released ahead of a rectangle without rd_last";
          n_posreg[n].valid := true;
          n_posreg[n].row := pend[n][0].row;
          for i: 0..PDEPTH-1 do
            if i + 1 < pcount[n] then pend[n][i] := pend[n][i+1]; endif;
          end;
          pcount[n] := pcount[n] - 1;
          undefine pend[n][pcount[n]];
        else
          assert pend[n][0].ahead > 0 | RELEASE_ON_ISSUE "release: stamp aliased, every rectangle before it is delivered";
        endif;
      endif;
      if wcount[n] > 0 & aw[n] & pcount[n] < PDEPTH then
        pend[n][pcount[n]] := wq[n][0];
        pcount[n] := pcount[n] + 1;
        for i: 0..WDEPTH-1 do
          if i + 1 < wcount[n] then wq[n][i] := wq[n][i+1]; endif;
        end;
        wcount[n] := wcount[n] - 1;
        undefine wq[n][wcount[n]];
      endif;
    endif;
  end;

  -- Walker of core 0: one word a cycle while the done mark and the return
  -- path allow it
  n_x0.valid := false;
  undefine n_x0.row;
  n_x0_last := false;
  if phase[0] = RUN | phase[0] = CRST then
    if walk.valid then
      if sdiff(done, walk.row) >= 0 & returned < RETURN_DEPTH then
        n_x0 := walk;
        walk_left := walk_left - 1;
        if walk_left = 0 then
          n_x0_last := true;
          walk.valid := false;
          undefine walk.row;
          if RELEASE_ON_ISSUE then issued[0] := (issued[0] + 1) % SMOD; endif;
        endif;
      endif;
    elsif qcount > 0 then
      walk.valid := true;
      walk.row := qfifo[0];
      walk_left := WORDS;
      for i: 0..QDEPTH-1 do
        if i + 1 < qcount then qfifo[i] := qfifo[i+1]; endif;
      end;
      qcount := qcount - 1;
      undefine qfifo[qcount];
    endif;
  endif;

  -- Core inputs
  if wr & !wf.valid then
    wf.valid := true;
    wf.row := wrow;
    wf.last := wlast;
    if wlast then wrow := inc(wrow, 1); endif;
    wlast := !wlast;
  endif;
  if rq & phase[0] = RUN & posted[0] & qcount < QDEPTH & asked < ASKS & rq_open() then
    qfifo[qcount] := inc(ppos[0], d);
    qcount := qcount + 1;
    asked := asked + 1;
    rqcount[0] := (rqcount[0] + 1) % SMOD;
  endif;
  for n: reader_t do
    if ps[n] & phase[n] = RUN & wcount[n] < WDEPTH
       & (!posted[n] | sdiff(inc(ppos[n], 1), wrow) <= 0) then
      if posted[n] then ppos[n] := inc(ppos[n], 1); endif;
      posted[n] := true;
      if n = 0 then asked := 0; endif;
      wq[n][wcount[n]].row := ppos[n];
      wq[n][wcount[n]].stamp := rqcount[n];
      wq[n][wcount[n]].ahead := (n = 0 ? count_since(rqcount[0], delivered[0]) : 0);
      wcount[n] := wcount[n] + 1;
    endif;
  end;

  for n: reader_t do
    pos[n] := n_pos[n];
    pvalid[n] := n_pvalid[n];
    posreg[n] := n_posreg[n];
  end;
  x0 := n_x0;
  x0_last := n_x0_last;
  done := n_done;
  for n: reader_t do edge[n] := true; end;
  normalize();
end;
end;

-- Core reset of a reader, taken at a clock edge: the top sees sb_crst and
-- clears the valid bit, then the exchange side enters reset, then sb_crst
-- falls, then the exchange side reopens, at most one step a cycle. The
-- start row that the reset loads is not kept, since no check reads a
-- position whose valid bit is clear.
ruleset n: reader_t do
  rule "core reset seen by the top"
    phase[n] = RUN & crst_left > 0 & edge[n]
  ==>
  begin
    edge[n] := false;
    crst_left := crst_left - 1;
    phase[n] := CRST;
    pos[n] := 0;
    pvalid[n] := false;
    posted[n] := false;
  end;
end;

ruleset n: reader_t do
  rule "exchange side enters reset"
    phase[n] = CRST & edge[n]
  ==>
  begin
    edge[n] := false;
    phase[n] := BOTH;
    reset_reader(n);
  end;

  rule "sb_crst falls"
    phase[n] = BOTH & edge[n]
  ==>
  begin
    edge[n] := false;
    phase[n] := XRST;
  end;

  rule "exchange side reopens"
    phase[n] = XRST & edge[n]
  ==>
  begin
    edge[n] := false;
    phase[n] := RUN;
  end;
end;
