-- Message model of binning, page lists, swath switch, request routing and the record crossbar.

const
  PARTS: 2;           -- partitions
  PORTS: 2;           -- render ports
  LTILES: 2;          -- tiles per partition
  PAGE: 2;            -- records per page
  BANKPG: 1;          -- bank pages per bank
  POOLPG: 1;          -- pool pages shared by all swaths
  SWATHS: 3;          -- swaths sent in one run
  MAXREC: 3;          -- records sent in the first swath, one fewer in each later one
  FIFO: 1;            -- partition input FIFO entries
  RQ: 1;              -- partition request queue entries
  PORTQ: 1;           -- requests outstanding per port
  XBUF: 1;            -- crossbar buffer per partition, in tiles
  MAXCOUNT: 8;

type
  part_t: 0..PARTS-1;
  port_t: scalarset(PORTS);
  ltile_t: 0..LTILES-1;
  gtile_t: 0..PARTS*LTILES-1;
  swath_t: 0..SWATHS-1;
  swath_n: 0..SWATHS;
  parity_t: 0..1;
  page_t: 0..BANKPG+POOLPG-1;            -- 0..BANKPG-1 bank, then pool
  pool_t: 0..POOLPG-1;
  count_t: 0..MAXCOUNT;
  slot_t: 0..PAGE-1;

  -- what a storage word holds: the swath, tile and index of one record
  rec_t: record
    swath: swath_t;
    tile: ltile_t;
    index: count_t;
  end;

  msg_t: record                          -- one FIFO entry of a partition
    is_end: boolean;
    tile: ltile_t;
  end;

  bucket_t: record
    head: page_t;
    tail: page_t;
    count: count_t;
  end;

  dir_t: record
    head: page_t;
    count: count_t;
    served: boolean;
  end;

  req_t: record                          -- a tile request as it travels
    swath: swath_t;                      -- ghost: the swath the port meant
    parity: parity_t;
    tile: gtile_t;
    port: port_t;
  end;

  beat_t: record                         -- one record beat from a partition
    port: port_t;
    empty: boolean;
    last: boolean;
    data: rec_t;
  end;

  part_state_t: record
    fifo: array [0..FIFO-1] of msg_t;
    fifo_n: 0..FIFO;
    bin_swath: swath_n;                  -- swath being binned or waiting for its bank
    bucket: array [ltile_t] of bucket_t;
    bank_next: 0..BANKPG;
    pool_free: array [pool_t] of boolean;
    pool_owner: array [pool_t] of swath_t;
    link: array [parity_t] of array [page_t] of page_t;
    bank: array [parity_t] of array [0..BANKPG-1] of array [slot_t] of rec_t;
    staging: array [parity_t] of array [ltile_t] of rec_t;
    pool: array [pool_t] of array [slot_t] of rec_t;
    dir: array [parity_t] of array [ltile_t] of dir_t;
    dir_valid: array [parity_t] of boolean;
    dir_swath: array [parity_t] of swath_t;
    answered: array [parity_t] of 0..LTILES;
    loaded: swath_n;                     -- swaths loaded so far
    rq: array [0..RQ-1] of req_t;
    rq_n: 0..RQ;
  end;

var
  part: array [part_t] of part_state_t;
  sent: array [swath_t] of 0..MAXREC;    -- records sent per swath
  in_swath: swath_n;                     -- swath the source is sending
  stored: array [swath_t] of array [gtile_t] of count_t;  -- ghost: records stored per tile
  next_tile: array [swath_t] of 0..PARTS*LTILES;   -- tiles of the swath asked for so far
  taken: array [swath_t] of 0..PARTS*LTILES;       -- tiles of the swath answered so far
  port_swath: array [port_t] of swath_n; -- ghost: lowest swath a port may still request
  portq: array [port_t] of array [0..PORTQ-1] of req_t;    -- accepted, not yet dispatched
  portq_n: array [port_t] of 0..PORTQ;
  xq: array [port_t] of array [0..PORTQ-1] of req_t;       -- dispatched, awaiting beats
  xq_n: array [port_t] of 0..PORTQ;
  xbuf: array [part_t] of array [0..XBUF-1] of beat_t;
  xbuf_n: array [part_t] of 0..XBUF;
  req_swath: array [parity_t] of swath_n;
  req_count: array [parity_t] of 0..PARTS*LTILES;

-- HELPERS

function gtile(p: part_t; t: ltile_t): gtile_t;
begin
  return p * LTILES + t;
end;

function pool_page(q: pool_t): page_t;
begin
  return BANKPG + q;
end;

function is_pool(pg: page_t): boolean;
begin
  return pg >= BANKPG;
end;

function swath_ready(s: swath_n): boolean;
begin
  if s >= SWATHS then return false; endif;
  for p: part_t do
    if part[p].loaded <= s then return false; endif;
  endfor;
  return true;
end;

function owned_pool(p: part_t; s: swath_t): 0..POOLPG;
var n: 0..POOLPG;
begin
  n := 0;
  for q: pool_t do
    if !part[p].pool_free[q] & part[p].pool_owner[q] = s then n := n + 1; endif;
  endfor;
  return n;
end;

function bank_free(p: part_t): boolean;
begin
  return !part[p].dir_valid[part[p].bin_swath % 2];
end;

function can_append(p: part_t): boolean;
var c: count_t;
begin
  c := part[p].bucket[part[p].fifo[0].tile].count;
  if c % PAGE != 0 | part[p].bank_next < BANKPG then return true; endif;
  for q: pool_t do
    if part[p].pool_free[q] then return true; endif;
  endfor;
  -- no page left: drop when the binning swath holds the whole pool, else wait
  return owned_pool(p, part[p].bin_swath) = POOLPG;
end;

procedure fifo_pop(p: part_t);
begin
  for i: 0..FIFO-1 do
    if i + 1 < part[p].fifo_n then part[p].fifo[i] := part[p].fifo[i+1]; else undefine part[p].fifo[i]; endif;
  endfor;
  undefine part[p].fifo[FIFO-1];
  part[p].fifo_n := part[p].fifo_n - 1;
end;

procedure rq_pop(p: part_t);
begin
  for i: 0..RQ-1 do
    if i + 1 < part[p].rq_n then part[p].rq[i] := part[p].rq[i+1]; else undefine part[p].rq[i]; endif;
  endfor;
  undefine part[p].rq[RQ-1];
  part[p].rq_n := part[p].rq_n - 1;
end;

-- SOURCE

ruleset p: part_t; t: ltile_t do
  rule "send record"
    in_swath < SWATHS & sent[in_swath] < MAXREC - in_swath &
    forall q: part_t do part[q].fifo_n < FIFO endforall
  ==>
  begin
    -- broadcast: only the owner keeps it, the others return the credit at once
    part[p].fifo[part[p].fifo_n].is_end := false;
    part[p].fifo[part[p].fifo_n].tile := t;
    part[p].fifo_n := part[p].fifo_n + 1;
    sent[in_swath] := sent[in_swath] + 1;
  end;
endruleset;

rule "send tlast"
  in_swath < SWATHS &
  forall q: part_t do part[q].fifo_n < FIFO endforall
==>
begin
  for q: part_t do
    part[q].fifo[part[q].fifo_n].is_end := true;
    undefine part[q].fifo[part[q].fifo_n].tile;
    part[q].fifo_n := part[q].fifo_n + 1;
  endfor;
  in_swath := in_swath + 1;
end;

-- APPEND

ruleset p: part_t do
  rule "append"
    part[p].fifo_n > 0 & !part[p].fifo[0].is_end & bank_free(p) & can_append(p)
  ==>
  var t: ltile_t;
      s: swath_t;
      b: parity_t;
      c: count_t;
      pg: page_t;
      newpage: boolean;
      found: boolean;
      r: rec_t;
  begin
    t := part[p].fifo[0].tile;
    s := part[p].bin_swath;
    b := s % 2;
    c := part[p].bucket[t].count;
    newpage := c % PAGE = 0;
    found := true;
    if newpage then
      if part[p].bank_next < BANKPG then
        pg := part[p].bank_next;
        part[p].bank_next := part[p].bank_next + 1;
      else
        found := false;
        for q: pool_t do
          if !found & part[p].pool_free[q] then
            found := true;
            pg := pool_page(q);
            part[p].pool_free[q] := false;
            part[p].pool_owner[q] := s;
          endif;
        endfor;
      endif;
    else
      pg := part[p].bucket[t].tail;
    endif;

    if !found then
      fifo_pop(p);
    else
      r.swath := s;
      r.tile := t;
      r.index := c;
      if newpage then
        if c = 0 then
          part[p].bucket[t].head := pg;
        else
          part[p].link[b][part[p].bucket[t].tail] := pg;
        endif;
        part[p].bucket[t].tail := pg;
      endif;
      if !is_pool(pg) then
        part[p].bank[b][pg][c % PAGE] := r;
      elsif c % 2 = 0 then
        part[p].staging[b][t] := r;
      else
        part[p].pool[pg - BANKPG][(c % PAGE) - 1] := part[p].staging[b][t];
        part[p].pool[pg - BANKPG][c % PAGE] := r;
      endif;
      part[p].bucket[t].count := c + 1;
      stored[s][gtile(p, t)] := c + 1;
      fifo_pop(p);
    endif;
  end;

  rule "swath end"
    part[p].fifo_n > 0 & part[p].fifo[0].is_end & bank_free(p)
  ==>
  var b: parity_t;
  begin
    b := part[p].bin_swath % 2;
    assert !part[p].dir_valid[b] "directory of this parity still in use";
    for t: ltile_t do
      part[p].dir[b][t].count := part[p].bucket[t].count;
      part[p].dir[b][t].served := false;
      if part[p].bucket[t].count > 0 then
        part[p].dir[b][t].head := part[p].bucket[t].head;
      else
        undefine part[p].dir[b][t].head;
      endif;
      part[p].bucket[t].count := 0;
      undefine part[p].bucket[t].head;
      undefine part[p].bucket[t].tail;
    endfor;
    part[p].dir_valid[b] := true;
    part[p].dir_swath[b] := part[p].bin_swath;
    part[p].answered[b] := 0;
    part[p].loaded := part[p].loaded + 1;
    part[p].bin_swath := part[p].bin_swath + 1;
    part[p].bank_next := 0;
    fifo_pop(p);
  end;
endruleset;

-- REQUESTS

ruleset q: port_t; s: swath_t do
  rule "port requests a tile"
    next_tile[s] < PARTS * LTILES & portq_n[q] + xq_n[q] < PORTQ & s >= port_swath[q] &
    (s < 2 | taken[s-2] = PARTS * LTILES) &
    forall u: swath_t do
      u >= s | next_tile[u] = PARTS * LTILES |
      exists r: port_t do r != q & port_swath[r] <= u endexists
    endforall
  ==>
  var g: gtile_t;
  begin
    -- Tiles of a swath are handed out in a fixed order to whichever port asks;
    -- a port asks for swaths in its own order, and for swath s + 2 only once
    -- every tile of swath s has been answered. The last port able to ask for
    -- an unfinished swath does not leave it.
    g := next_tile[s];
    next_tile[s] := next_tile[s] + 1;
    port_swath[q] := s;
    portq[q][portq_n[q]].swath := s;
    portq[q][portq_n[q]].parity := s % 2;
    portq[q][portq_n[q]].tile := g;
    portq[q][portq_n[q]].port := q;
    portq_n[q] := portq_n[q] + 1;
  end;
endruleset;

ruleset q: port_t do
  rule "dispatch"
    portq_n[q] > 0 &
    swath_ready(req_swath[portq[q][0].parity]) &
    part[portq[q][0].tile / LTILES].rq_n < RQ
  ==>
  var r: req_t;
      p: part_t;
      par: parity_t;
  begin
    r := portq[q][0];
    par := r.parity;
    assert r.swath = req_swath[par] "request routed to the wrong swath";
    p := r.tile / LTILES;
    part[p].rq[part[p].rq_n] := r;
    part[p].rq_n := part[p].rq_n + 1;
    xq[q][xq_n[q]] := r;
    xq_n[q] := xq_n[q] + 1;
    for i: 0..PORTQ-1 do
      if i + 1 < portq_n[q] then portq[q][i] := portq[q][i+1]; else undefine portq[q][i]; endif;
    endfor;
    undefine portq[q][PORTQ-1];
    portq_n[q] := portq_n[q] - 1;
    req_count[par] := req_count[par] + 1;
    if req_count[par] = PARTS * LTILES then
      req_count[par] := 0;
      req_swath[par] := req_swath[par] + 2 > SWATHS ? SWATHS : req_swath[par] + 2;
    endif;
  end;
endruleset;

-- DRAIN

-- A request is served whole: the walk reads every record of the tile in append
-- order and checks each against what was stored, then the tile goes into the
-- crossbar buffer as one unit.
ruleset p: part_t do
  rule "drain a tile"
    part[p].rq_n > 0 & xbuf_n[p] < XBUF
  ==>
  var r: req_t;
      b: parity_t;
      t: ltile_t;
      c: count_t;
      pg: page_t;
      d: rec_t;
      bt: beat_t;
  begin
    r := part[p].rq[0];
    b := r.parity;
    t := r.tile % LTILES;
    assert part[p].dir_valid[b] "request for a directory that is not loaded";
    assert part[p].dir_swath[b] = r.swath "directory holds another swath";
    assert !part[p].dir[b][t].served "duplicate request in the model";
    c := part[p].dir[b][t].count;
    if c > 0 then
      pg := part[p].dir[b][t].head;
      for i: 0..MAXCOUNT-1 do
        if i < c then
          if !is_pool(pg) then
            d := part[p].bank[b][pg][i % PAGE];
          elsif i % 2 = 0 & i = c - 1 then
            d := part[p].staging[b][t];
          else
            d := part[p].pool[pg - BANKPG][i % PAGE];
          endif;
          assert d.swath = r.swath & d.tile = t & d.index = i "wrong record read";
          if i = c - 1 | i % PAGE = PAGE - 1 then
            if is_pool(pg) then
              part[p].pool_free[pg - BANKPG] := true;
              undefine part[p].pool_owner[pg - BANKPG];
              undefine part[p].pool[pg - BANKPG];
            endif;
            if i < c - 1 then
              pg := part[p].link[b][pg];
            endif;
          endif;
        endif;
      endfor;
    endif;
    bt.port := r.port;
    bt.empty := c = 0;
    bt.last := true;
    bt.data.swath := r.swath;
    bt.data.tile := t;
    bt.data.index := c;
    xbuf[p][xbuf_n[p]] := bt;
    xbuf_n[p] := xbuf_n[p] + 1;
    part[p].dir[b][t].served := true;
    rq_pop(p);
    part[p].answered[b] := part[p].answered[b] + 1;
    if part[p].answered[b] = LTILES then
      part[p].dir_valid[b] := false;
      undefine part[p].dir[b];
      undefine part[p].dir_swath[b];
      undefine part[p].link[b];
      undefine part[p].bank[b];
      undefine part[p].staging[b];
      part[p].answered[b] := 0;
    endif;
  end;
endruleset;

-- CROSSBAR

ruleset q: port_t do
  rule "port takes a tile"
    xq_n[q] > 0 &
    xbuf_n[xq[q][0].tile / LTILES] > 0 &
    xbuf[xq[q][0].tile / LTILES][0].port = q
  ==>
  var p: part_t;
      b: beat_t;
      r: req_t;
  begin
    r := xq[q][0];
    p := r.tile / LTILES;
    b := xbuf[p][0];
    for i: 0..XBUF-1 do
      if i + 1 < xbuf_n[p] then xbuf[p][i] := xbuf[p][i+1]; else undefine xbuf[p][i]; endif;
    endfor;
    undefine xbuf[p][XBUF-1];
    xbuf_n[p] := xbuf_n[p] - 1;

    -- the port's tiles come back in its own request order, each whole
    assert b.data.swath = r.swath & b.data.tile = r.tile % LTILES "tile out of order";
    assert b.data.index = stored[r.swath][r.tile] "tile lost records";
    assert b.empty = (stored[r.swath][r.tile] = 0) "empty flag wrong";
    taken[r.swath] := taken[r.swath] + 1;
    for i: 0..PORTQ-1 do
      if i + 1 < xq_n[q] then xq[q][i] := xq[q][i+1]; else undefine xq[q][i]; endif;
    endfor;
    undefine xq[q][PORTQ-1];
    xq_n[q] := xq_n[q] - 1;
  end;
endruleset;

rule "all done"
  in_swath = SWATHS &
  forall s: swath_t do next_tile[s] = PARTS * LTILES endforall &
  forall q: port_t do portq_n[q] = 0 & xq_n[q] = 0 endforall
==>
begin
end;

-- START

startstate
begin
  for p: part_t do
    undefine part[p];
    part[p].fifo_n := 0;
    part[p].bin_swath := 0;
    for t: ltile_t do
      part[p].bucket[t].count := 0;
    endfor;
    part[p].bank_next := 0;
    for q: pool_t do
      part[p].pool_free[q] := true;
    endfor;
    for b: parity_t do
      part[p].dir_valid[b] := false;
      part[p].answered[b] := 0;
    endfor;
    part[p].loaded := 0;
    part[p].rq_n := 0;
  endfor;
  for s: swath_t do
    sent[s] := 0;
    next_tile[s] := 0;
    taken[s] := 0;
    for g: gtile_t do
      stored[s][g] := 0;
    endfor;
  endfor;
  in_swath := 0;
  for q: port_t do
    port_swath[q] := 0;
    undefine portq[q];
    portq_n[q] := 0;
    undefine xq[q];
    xq_n[q] := 0;
  endfor;
  for p: part_t do
    undefine xbuf[p];
    xbuf_n[p] := 0;
  endfor;
  req_swath[0] := 0;
  req_swath[1] := 1;
  req_count[0] := 0;
  req_count[1] := 0;
end;

-- PROPERTIES

invariant "a directory is loaded only once its bank's previous swath drained"
  forall p: part_t do
    part[p].loaded <= part[p].bin_swath
  endforall;

invariant "the pool is never over-committed"
  forall p: part_t do
    forall q: pool_t do
      part[p].pool_free[q] | !isundefined(part[p].pool_owner[q])
    endforall
  endforall;
