-- Cycle model of the append pipeline: bucket read with forwarding, page allocation, staging and pool pair writes.

const
  TILES: 3;
  PAGE: 2;            -- records per page (a pool page is one pool word here)
  BANKPG: 1;
  POOLPG: 3;
  MAXAPPEND: 8;       -- records offered in one run
  MAXCOUNT: 8;

type
  tile_t: 0..TILES-1;
  page_t: 0..BANKPG+POOLPG-1;             -- 0..BANKPG-1 bank, then pool
  pool_t: 0..POOLPG-1;
  count_t: 0..MAXCOUNT;
  index_t: 0..MAXAPPEND;
  slot_t: 0..PAGE-1;

  rec_t: record
    tile: tile_t;
    index: count_t;
  end;

  bucket_t: record
    head: page_t;
    tail: page_t;
    count: count_t;
  end;

  -- stage 1 to stage 2: the update that the bucket table takes at the next edge
  update_t: record
    valid: boolean;
    tile: tile_t;
    entry: bucket_t;
    page: page_t;
    offset: slot_t;
    newpage: boolean;
    oldtail: page_t;
    rec: rec_t;
  end;

  -- stage 2 to stage 3: a pool pair waiting for the staging word read
  pair_t: record
    valid: boolean;
    page: pool_t;
    rec: rec_t;
  end;

var
  bucket: array [tile_t] of bucket_t;
  link: array [page_t] of page_t;
  bank: array [0..BANKPG-1] of array [slot_t] of rec_t;
  staging: array [tile_t] of rec_t;
  staging_out: rec_t;                     -- bank read data of the last cycle
  pool: array [pool_t] of array [slot_t] of rec_t;
  bank_next: 0..BANKPG;
  pool_next: 0..POOLPG;                   -- held next pool page (free queue in order)
  s2: update_t;
  s3: pair_t;
  offered: index_t;
  expected: array [tile_t] of count_t;    -- ghost: records appended per tile
  drain_waits: 0..TILES+1;                -- drain reads held back by pair writes in a row

-- Stage 1 reads the bucket entry, forwarding the update that stage 2 is about
-- to write, so an append to the tile of the previous cycle sees its new tail.
function current(t: tile_t): bucket_t;
begin
  if s2.valid & s2.tile = t then
    return s2.entry;
  endif;
  return bucket[t];
end;

function current_count(t: tile_t): count_t;
var e: bucket_t;
begin
  e := current(t);
  return e.count;
end;

function page_free(): boolean;
begin
  return bank_next < BANKPG | pool_next < POOLPG;
end;

-- ONE CLOCK CYCLE

ruleset t: tile_t; append: boolean; drain_read: boolean do
  rule "cycle"
    (!append | offered < MAXAPPEND) &
    (!append | current_count(t) % PAGE != 0 | page_free())
  ==>
  var e: bucket_t;
      u: update_t;
      p3: pair_t;
      pool_busy: boolean;
  begin
    -- stage 3: pool pair write, which has the pool port before a drain read
    pool_busy := false;
    if s3.valid then
      pool[s3.page][0] := staging_out;
      pool[s3.page][1] := s3.rec;
      assert staging_out.tile = s3.rec.tile & staging_out.index + 1 = s3.rec.index
        "pool pair does not hold two neighbouring records";
      pool_busy := true;
    endif;
    if drain_read & pool_busy & drain_waits <= TILES then
      drain_waits := drain_waits + 1;
    elsif drain_read & !pool_busy then
      drain_waits := 0;
    endif;

    -- stage 1: read, compare, select, increment, page-full test, allocation;
    -- it sees the tables as they stand before this edge's writes
    u.valid := false;
    undefine u.tile;
    undefine u.entry;
    undefine u.page;
    undefine u.offset;
    undefine u.newpage;
    undefine u.oldtail;
    undefine u.rec;
    if append then
      e := current(t);
      u.valid := true;
      u.tile := t;
      u.offset := e.count % PAGE;
      u.newpage := e.count % PAGE = 0;
      u.rec.tile := t;
      u.rec.index := e.count;
      if u.newpage then
        if bank_next < BANKPG then
          u.page := bank_next;
          bank_next := bank_next + 1;
        else
          u.page := BANKPG + pool_next;
          pool_next := pool_next + 1;
        endif;
        if e.count > 0 then
          u.oldtail := e.tail;
        else
          e.head := u.page;
        endif;
        e.tail := u.page;
      else
        u.page := e.tail;
      endif;
      e.count := e.count + 1;
      u.entry := e;
      expected[t] := expected[t] + 1;
      offered := offered + 1;
    endif;

    -- stage 2: table and memory writes of the previous cycle's append
    p3.valid := false;
    undefine p3.page;
    undefine p3.rec;
    if s2.valid then
      bucket[s2.tile] := s2.entry;
      if s2.newpage & s2.entry.count > 1 then
        link[s2.oldtail] := s2.page;
      endif;
      if s2.page < BANKPG then
        bank[s2.page][s2.offset] := s2.rec;
      elsif s2.offset % 2 = 0 then
        staging[s2.tile] := s2.rec;
      else
        staging_out := staging[s2.tile];
        p3.valid := true;
        p3.page := s2.page - BANKPG;
        p3.rec := s2.rec;
      endif;
    endif;
    s3 := p3;

    s2 := u;
  end;
endruleset;

-- Once the pipeline is empty, every tile's list gives its records in order.
rule "check lists"
  !s2.valid & !s3.valid & offered > 0
==>
var pg: page_t;
    d: rec_t;
begin
  for t: tile_t do
    assert bucket[t].count = expected[t] "count lost an append";
    if expected[t] > 0 then
      pg := bucket[t].head;
      for i: 0..MAXCOUNT-1 do
        if i < expected[t] then
          if pg < BANKPG then
            d := bank[pg][i % PAGE];
          elsif i % 2 = 0 & i = expected[t] - 1 then
            d := staging[t];
          else
            d := pool[pg - BANKPG][i % PAGE];
          endif;
          assert d.tile = t & d.index = i "list out of order";
          if i % PAGE = PAGE - 1 & i < expected[t] - 1 then
            pg := link[pg];
          endif;
        endif;
      endfor;
      assert pg = bucket[t].tail "tail does not end the list";
    endif;
  endfor;
  offered := 0;
  for t: tile_t do
    expected[t] := 0;
    bucket[t].count := 0;
    undefine bucket[t].head;
    undefine bucket[t].tail;
  endfor;
  bank_next := 0;
  pool_next := 0;
  undefine link;
  undefine bank;
  undefine staging;
  undefine staging_out;
  undefine pool;
  drain_waits := 0;
end;

startstate
begin
  for t: tile_t do
    bucket[t].count := 0;
    undefine bucket[t].head;
    undefine bucket[t].tail;
    expected[t] := 0;
  endfor;
  undefine link;
  undefine bank;
  undefine staging;
  undefine staging_out;
  undefine pool;
  bank_next := 0;
  pool_next := 0;
  s2.valid := false;
  undefine s2.tile;
  undefine s2.entry;
  undefine s2.page;
  undefine s2.offset;
  undefine s2.newpage;
  undefine s2.oldtail;
  undefine s2.rec;
  s3.valid := false;
  undefine s3.page;
  undefine s3.rec;
  offered := 0;
  drain_waits := 0;
end;

-- Pair writes come at most once in two appends per tile, so a drain read waits
-- at most one cycle for each tile with an open pool page.
invariant "a drain read waits at most one cycle per tile"
  drain_waits <= TILES;
