-- Scoreboard pipeline, cycle by cycle

-- One writer (core 1) writes two words per row, a data word and then the
-- completion word, into its west strip, which core 0 reads. Core 0 and
-- core 2 post positions. One bank stands for the three, so the mark delay
-- behind held entries of other banks is left out. Rows are counted modulo
-- 16 with two slots (limit p + 1), a scaled stand-in for 7-bit rows, four
-- slots and p + 3. Position words cross the clock boundary after a free
-- delay, rectangles at once. Core 2 does not read, so its position words
-- skip the pending queue and reach the release register a cycle after
-- they are posted. The write and request FIFOs hold one entry
-- each, the pending queue two, and each run takes at most one core reset.
const
  NR: 16;
  HALF: 8;
  SLOTS: 2;
  LIM: 1;
  WDEPTH: 1;
  QDEPTH: 1;
  PDEPTH: 2;
  SMOD: 8;
  WORDS: 2;

  -- true puts a second register behind the held entry's valid flop, so
  -- the ready falls a cycle after the entry fills (a write is then lost)
  READY_LATE: false;

  -- the design's known limit of the stamps, scaled: core 0 accepts fewer
  -- than SMOD/2 rectangles between a position word and its release; false
  -- shows the deadlock past the limit
  STAMP_LIMIT: true;

  -- true also flags the cycles in which the limit still holds a valid bit
  -- that a core reset has just cleared
  STRICT_LIMIT: false;

type
  row_t: 0..NR-1;
  slotv_t: 0..NR;
  diff_t: -HALF..HALF-1;
  reader_t: 0..1;
  stamp_t: 0..SMOD-1;
  ahead_t: 0..QDEPTH+2;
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
  wdone: array [reader_t] of stamp_t;
  rqcount: array [reader_t] of stamp_t;

  -- core 0 read path
  qcount: 0..QDEPTH;
  qfifo: array [0..QDEPTH-1] of row_t;
  walk: word_t;
  walk_left: 0..WORDS;
  x0: word_t;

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

function few_reads_since_position(): boolean;
begin
  return (forall i: 0..WDEPTH-1 do
            i < wcount[0] -> (rqcount[0] - wq[0][i].stamp + SMOD) % SMOD < SMOD / 2 - 1
          end)
       & (forall i: 0..PDEPTH-1 do
            i < pcount[0] -> (rqcount[0] - pend[0][i].stamp + SMOD) % SMOD < SMOD / 2 - 1
          end);
end;

-- rectangles core 0 accepted and has not seen issued
function unissued(): ahead_t;
begin
  return qcount + (walk.valid ? 1 : 0);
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
  wdone[n] := 0;
  rqcount[n] := 0;
  if n = 0 then
    qcount := 0;
    undefine qfifo;
    walk.valid := false;
    undefine walk.row;
    walk_left := 0;
    x0.valid := false;
    undefine x0.row;
  endif;
end;

-- Rotate rows so that the writer's next row is 0 and stamps so that each
-- walker count is 0; only differences are compared.
procedure normalize();
var sh: row_t;
var st: stamp_t;
var old: array [0..SLOTS-1] of slotv_t;
begin
  for n: reader_t do
    st := wdone[n];
    rqcount[n] := (rqcount[n] + SMOD - st) % SMOD;
    for i: 0..WDEPTH-1 do
      if i < wcount[n] then wq[n][i].stamp := (wq[n][i].stamp + SMOD - st) % SMOD; endif;
    end;
    for i: 0..PDEPTH-1 do
      if i < pcount[n] then pend[n][i].stamp := (pend[n][i].stamp + SMOD - st) % SMOD; endif;
    end;
    wdone[n] := 0;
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

ruleset cb: 0..1 do
  startstate "frame start"
    for n: reader_t do
      ppos[n] := 0;
      posted[n] := false;
      phase[n] := RUN;
      reset_reader(n);
      pos[n] := 0;
      pvalid[n] := true;
    end;
    lim_hold := false;
    lim_en := true;
    lim_row := LIM;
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
    crst_left := cb;
    for n: reader_t do edge[n] := true; end;
  end;
end;

-- One xclk cycle. The core inputs and the crossing delays are free choices:
--   wr: the writer core hands its next word to the exchange side
--   rq: core 0 hands a rectangle of row ppos + d
--   ps: the reader posts its next position word
--   aw: the reader's oldest position word has crossed to the exchange side
ruleset wr: boolean; rq: boolean; d: 0..LIM; ps0: boolean; ps1: boolean;
        aw0: boolean do
rule "cycle"
  rq | d = 0
==>
var n_wdone: array [reader_t] of stamp_t;
var n_posreg: array [reader_t] of word_t;
var n_pos: array [reader_t] of row_t;
var n_pvalid: array [reader_t] of boolean;
var n_x0: word_t;
var take: boolean;
var r: row_t;
var hold: boolean;
var en: boolean;
var lowest: row_t;
var ps: array [reader_t] of boolean;
var aw: array [reader_t] of boolean;
var was_held: boolean;
var n_done: row_t;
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

  -- Readers: release from the pending queue, FIFO head to the queue
  for n: reader_t do
    n_wdone[n] := wdone[n];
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
      if pcount[n] > 0 & (wdone[n] - pend[n][0].stamp + SMOD) % SMOD < SMOD / 2 then
        assert pend[n][0].ahead = 0 "release: position released ahead of an accepted read";
        n_posreg[n].valid := true;
        n_posreg[n].row := pend[n][0].row;
        for i: 0..PDEPTH-2 do
          if i + 1 < pcount[n] then pend[n][i] := pend[n][i+1]; endif;
        end;
        pcount[n] := pcount[n] - 1;
        undefine pend[n][pcount[n]];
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

  -- Walker of core 0: one word a cycle while the done mark allows it
  n_x0.valid := false;
  undefine n_x0.row;
  if phase[0] = RUN | phase[0] = CRST then
    if walk.valid then
      if sdiff(done, walk.row) >= 0 then
        n_x0 := walk;
        walk_left := walk_left - 1;
        if walk_left = 0 then
          walk.valid := false;
          undefine walk.row;
          n_wdone[0] := (wdone[0] + 1) % SMOD;
          for n: reader_t do
            for i: 0..WDEPTH-1 do
              if i < wcount[n] then
                if wq[n][i].ahead > 0 & n = 0 then wq[n][i].ahead := wq[n][i].ahead - 1; endif;
              endif;
            end;
            for i: 0..PDEPTH-1 do
              if i < pcount[n] then
                if pend[n][i].ahead > 0 & n = 0 then pend[n][i].ahead := pend[n][i].ahead - 1; endif;
              endif;
            end;
          end;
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
  if rq & phase[0] = RUN & posted[0] & qcount < QDEPTH
     & (few_reads_since_position() | !STAMP_LIMIT) then
    qfifo[qcount] := inc(ppos[0], d);
    qcount := qcount + 1;
    rqcount[0] := (rqcount[0] + 1) % SMOD;
  endif;
  for n: reader_t do
    if ps[n] & phase[n] = RUN & wcount[n] < WDEPTH
       & (!posted[n] | sdiff(inc(ppos[n], 1), wrow) <= 0) then
      if posted[n] then ppos[n] := inc(ppos[n], 1); endif;
      posted[n] := true;
      wq[n][wcount[n]].row := ppos[n];
      wq[n][wcount[n]].stamp := rqcount[n];
      wq[n][wcount[n]].ahead := (n = 0 ? unissued() : 0);
      wcount[n] := wcount[n] + 1;
    endif;
  end;

  for n: reader_t do
    pos[n] := n_pos[n];
    pvalid[n] := n_pvalid[n];
    posreg[n] := n_posreg[n];
    wdone[n] := n_wdone[n];
  end;
  x0 := n_x0;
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
