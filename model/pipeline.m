-- Write-set pipeline of one bank

const
  STORES: 3;
  LOADS: 1;
  SNOOPS: 1;
  BUFFER: 2;

type
  addr_t: 0..2;
  set_t: 0..1;
  way_t: 0..1;
  byte_t: 0..1;
  slot_t: 0..1;
  bit_t: 0..1;
  value_t: 0..STORES-1;
  seq_t: 0..STORES;
  tag_value: 0..2;
  ref_value: 0..STORES;
  stage_t: 1..5;

  line_bytes: array[byte_t] of value_t;
  byte_mask: array[byte_t] of boolean;

  slot_state: enum {Free, Running, Pending, Draining};
  expect_kind: enum {Miss, Hit, HitOrMiss};
  expect_t: record
    kind: expect_kind;
    value: value_t;
  end;

  store_r: record
    valid: boolean;
    addr: addr_t;
    mask: byte_mask;
    value: value_t;
    slot: slot_t;
    seq: seq_t;
    lookup: boolean;
    tags: array[way_t] of tag_value;
    way: way_t;
    alloc: boolean;
    source: 0..2;
  end;

  load_r: record
    valid: boolean;
    addr: addr_t;
    before: seq_t;
    expect: array[byte_t] of expect_t;
    tags: array[way_t] of tag_value;
    hit: byte_mask;
    data: line_bytes;
  end;

  snoop_r: record
    valid: boolean;
    addr: addr_t;
    lookup: boolean;
    tags: array[way_t] of tag_value;
  end;

  buffer_r: record
    set: set_t;
    way: way_t;
    alloc: boolean;
    addr: addr_t;
    data: line_bytes;
    bytes: byte_mask;
    slot: slot_t;
    seq: seq_t;
  end;

var
  -- macros and flops of the bank
  macro_tag: array[set_t] of array[way_t] of tag_value;
  macro_line: array[set_t] of array[way_t] of line_bytes;
  macro_bytes: array[set_t] of array[way_t] of byte_mask;
  valid: array[set_t] of array[way_t] of boolean;
  owner: array[set_t] of array[way_t] of slot_t;
  held: array[set_t] of array[way_t] of addr_t;

  store: array[stage_t] of store_r;
  load: array[stage_t] of load_r;
  snoop: array[stage_t] of snoop_r;
  buffer: array[1..BUFFER] of buffer_r;
  buffer_count: 0..BUFFER;

  -- chunk control and signatures
  slot: array[slot_t] of slot_state;
  write_sig: array[slot_t] of array[addr_t] of boolean;
  reference: array[slot_t] of array[addr_t] of array[byte_t] of ref_value;
  copied: array[slot_t] of array[addr_t] of array[byte_t] of boolean;

  stores_taken: seq_t;
  loads_taken: 0..LOADS;
  commits: 0..1;
  snoops: 0..SNOOPS;
  rest: boolean;

-- address fields

function set_of(a: addr_t): set_t;
begin
  if a = 2 then return 1; end;
  return 0;
end;

function tag_of(a: addr_t): bit_t;
begin
  if a = 1 then return 1; end;
  return 0;
end;

function running(): slot_t;
begin
  for s: slot_t do
    if slot[s] = Running then return s; end;
  end;
  error "no running chunk";
  return 0;
end;

function live(s: slot_t): boolean;
begin
  return slot[s] != Free;
end;

function older_exists(): boolean;
begin
  return exists s: slot_t do slot[s] = Pending | slot[s] = Draining endexists;
end;

-- A way whose allocation is still ahead of a lookup (store in E4 or E5,
-- or buffer entry) has a stale macro tag.
function way_in_flight(st: set_t; w: way_t): boolean;
begin
  for i: 1..BUFFER do
    if i <= buffer_count then
      if buffer[i].set = st & buffer[i].way = w & buffer[i].alloc then return true; end;
    end;
  end;
  for k: 4..5 do
    if store[k].valid then
      if store[k].alloc & set_of(store[k].addr) = st & store[k].way = w then return true; end;
    end;
  end;
  return false;
end;

-- Newest bytes of one way, buffer entries over the macros. The macros of
-- a way whose allocation is still in E4 or E5 hold the previous line.
procedure newest_way(st: set_t; w: way_t; var data: line_bytes; var bytes: byte_mask);
var
  found: boolean;
begin
  data := macro_line[st][w];
  bytes := macro_bytes[st][w];
  found := false;
  for i: 1..BUFFER do
    if i <= buffer_count then
      if buffer[i].set = st & buffer[i].way = w then
        data := buffer[i].data;
        bytes := buffer[i].bytes;
        found := true;
      end;
    end;
  end;
  if !found then
    for k: 4..5 do
      if store[k].valid then
        if store[k].alloc & set_of(store[k].addr) = st & store[k].way = w then
          for b: byte_t do data[b] := 0; bytes[b] := false; end;
        end;
      end;
    end;
  end;
end;

-- Way in which chunk s holds line a: tags read earlier, compared under
-- the valid and owner flops, and the allocations ahead of the lookup.
function find_way(a: addr_t; s: slot_t; tags: array[way_t] of tag_value; from_stage: stage_t): 0..2;
var
  found: 0..2;
begin
  found := 2;
  for w: way_t do
    if valid[set_of(a)][w] & owner[set_of(a)][w] = s & tags[w] = tag_of(a)
       & !way_in_flight(set_of(a), w) then
      found := w;
    end;
  end;
  for i: 1..BUFFER do
    if i <= buffer_count then
      if buffer[i].alloc & buffer[i].addr = a & buffer[i].slot = s then
        if valid[buffer[i].set][buffer[i].way] & owner[buffer[i].set][buffer[i].way] = s then
          found := buffer[i].way;
        end;
      end;
    end;
  end;
  for k: stage_t do
    if k > from_stage & store[k].valid then
      if store[k].alloc & store[k].addr = a & store[k].slot = s then
        found := store[k].way;
      end;
    end;
  end;
  return found;
end;

function free_way(st: set_t): 0..2;
begin
  for w: way_t do
    if !valid[st][w] then return w; end;
  end;
  return 2;
end;

function older_holds(st: set_t): boolean;
begin
  return exists w: way_t do valid[st][w] & owner[st][w] != running() endexists;
end;

procedure claim_way(st: set_t; w: way_t; s: slot_t; a: addr_t);
begin
  assert !valid[st][w] "way allocated to two lines";
  for x: way_t do
    if valid[st][x] & owner[st][x] = s then
      assert held[st][x] != a "line held twice by one chunk";
    end;
  end;
  valid[st][w] := true;
  owner[st][w] := s;
  held[st][w] := a;
end;

-- abort with flash clear of the running chunk, and of the pending one
procedure abort(with_older: boolean);
var
  r: slot_t;
  i: 0..BUFFER+1;
begin
  r := running();
  for s: slot_t do
    if s = r | (with_older & slot[s] = Pending) then
      for st: set_t do
        for w: way_t do
          if valid[st][w] & owner[st][w] = s then
            valid[st][w] := false;
            undefine owner[st][w];
            undefine held[st][w];
          end;
        end;
      end;
      for a: addr_t do
        write_sig[s][a] := false;
        for b: byte_t do reference[s][a][b] := STORES; copied[s][a][b] := false; end;
      end;
      for k: stage_t do
        if store[k].valid then
          if store[k].slot = s then
            undefine store[k];
            store[k].valid := false;
          end;
        end;
      end;
      i := 1;
      while i <= buffer_count do
        if buffer[i].slot = s then
          for j: 1..BUFFER-1 do
            if j >= i then buffer[j] := buffer[j+1]; end;
          end;
          undefine buffer[BUFFER];
          buffer_count := buffer_count - 1;
        else
          i := i + 1;
        end;
      end;
      if s != r then slot[s] := Free; end;
    end;
  end;
  -- Loads in flight belong to the old epoch, and the core drops them.
  for k: stage_t do
    undefine load[k];
    load[k].valid := false;
  end;
end;

-- expected bytes of a load, at the cycle it is taken
procedure expect_load(a: addr_t; var e: array[byte_t] of expect_t);
var
  r: slot_t;
begin
  r := running();
  for b: byte_t do
    e[b].kind := Miss;
    undefine e[b].value;
    for s: slot_t do
      if s != r & live(s) then
        if reference[s][a][b] != STORES then
          e[b].value := reference[s][a][b];
          if slot[s] = Draining then e[b].kind := HitOrMiss; else e[b].kind := Hit; end;
        end;
      end;
    end;
    if reference[r][a][b] != STORES then
      e[b].value := reference[r][a][b];
      if copied[r][a][b] then e[b].kind := HitOrMiss; else e[b].kind := Hit; end;
    end;
  end;
end;

procedure check_load(l: load_r);
begin
  for b: byte_t do
    switch l.expect[b].kind
    case Miss:
      assert !l.hit[b] "load hits a byte that no live store wrote";
    case Hit:
      assert l.hit[b] & l.data[b] = l.expect[b].value "load misses or returns an old byte";
    case HitOrMiss:
      assert !l.hit[b] | l.data[b] = l.expect[b].value "load returns a wrong byte of the draining chunk";
    end;
  end;
end;

function quiet(): boolean;
begin
  return buffer_count = 0 & !older_exists()
    & forall k: stage_t do !store[k].valid & !load[k].valid & !snoop[k].valid endforall;
end;

-- one clock cycle of the bank
procedure cycle(st_kind: 0..2; st_addr: addr_t; st_mask: 1..3;
                ld_valid: boolean; ld_addr: addr_t; sn_kind: 0..3; sn_addr: addr_t);
var
  tag_port: boolean;
  line_port: boolean;
  hold: array[stage_t] of boolean;
  sn_hold: array[stage_t] of boolean;
  w: 0..2;
  r: slot_t;
  o: slot_t;
  data: line_bytes;
  bytes: byte_mask;
  hit_way: 0..2;
  partial: boolean;
  abort_kind: 0..2;
  hit_sig: boolean;
  st: set_t;
  done: boolean;
begin
  tag_port := false;
  line_port := false;
  abort_kind := 0;
  for k: stage_t do hold[k] := false; sn_hold[k] := false; end;
  r := running();

  -- load E5 answers
  if load[5].valid then
    check_load(load[5]);
  end;

  -- load E2 reads tags of valid ways
  if load[2].valid then
    for x: way_t do
      if valid[set_of(load[2].addr)][x] then
        tag_port := true;
        load[2].tags[x] := macro_tag[set_of(load[2].addr)][x];
      else
        load[2].tags[x] := 2;
      end;
    end;
  end;

  -- load E3 compares tags and reads the hit line; the older chunk goes
  -- first so that the running chunk's copy wins
  if load[3].valid then
    for b: byte_t do
      load[3].hit[b] := false;
      load[3].data[b] := 0;
    end;
    for pass: 0..1 do
      for s: slot_t do
        if live(s) & ((pass = 0 & s != r) | (pass = 1 & s = r)) then
          hit_way := find_way(load[3].addr, s, load[3].tags, 3);
          if hit_way != 2 then
            line_port := true;
            newest_way(set_of(load[3].addr), hit_way, data, bytes);
          else
            for b: byte_t do data[b] := 0; bytes[b] := false; end;
          end;
          for k := 5 to 3 by -1 do
            if store[k].valid then
              if store[k].slot = s & store[k].addr = load[3].addr & store[k].seq < load[3].before then
                for b: byte_t do
                  if store[k].mask[b] then
                    data[b] := store[k].value;
                    bytes[b] := true;
                  end;
                end;
              end;
            end;
          end;
          for b: byte_t do
            if bytes[b] then
              load[3].hit[b] := true;
              load[3].data[b] := data[b];
            end;
          end;
        end;
      end;
    end;
  end;

  -- store E5 merges into the write buffer
  if store[5].valid then
    if buffer_count < BUFFER then
      st := set_of(store[5].addr);
      if store[5].source != 2 then
        newest_way(st, store[5].source, data, bytes);
      elsif store[5].alloc then
        for b: byte_t do data[b] := 0; bytes[b] := false; end;
      else
        newest_way(st, store[5].way, data, bytes);
      end;
      for b: byte_t do
        if store[5].mask[b] then
          data[b] := store[5].value;
          bytes[b] := true;
        end;
      end;
      buffer_count := buffer_count + 1;
      buffer[buffer_count].set := st;
      buffer[buffer_count].way := store[5].way;
      buffer[buffer_count].alloc := store[5].alloc;
      buffer[buffer_count].addr := store[5].addr;
      buffer[buffer_count].data := data;
      buffer[buffer_count].bytes := bytes;
      buffer[buffer_count].slot := store[5].slot;
      buffer[buffer_count].seq := store[5].seq;
    else
      hold[5] := true;
    end;
  end;

  -- store E4 compares tags, picks or allocates the way, reads the line
  if store[4].valid & store[4].lookup then
    if hold[5] then
      hold[4] := true;
    else
      st := set_of(store[4].addr);
      partial := !(store[4].mask[0] & store[4].mask[1]);
      hit_way := find_way(store[4].addr, store[4].slot, store[4].tags, 4);
      o := store[4].slot;
      for s: slot_t do
        if s != store[4].slot & live(s) then o := s; end;
      end;
      if hit_way != 2 then
        if partial & line_port then
          hold[4] := true;
        else
          if partial then line_port := true; end;
          store[4].way := hit_way;
          store[4].alloc := false;
          store[4].source := 2;
        end;
      else
        if o != store[4].slot then
          hit_way := find_way(store[4].addr, o, store[4].tags, 4);
        end;
        w := free_way(st);
        if w = 2 then
          if older_holds(st) then
            hold[4] := true;
          else
            abort_kind := 1;
          end;
        elsif hit_way != 2 & line_port then
          hold[4] := true;
        else
          claim_way(st, w, store[4].slot, store[4].addr);
          store[4].way := w;
          store[4].alloc := true;
          if hit_way != 2 & o != store[4].slot then
            line_port := true;
            store[4].source := hit_way;
          else
            store[4].source := 2;
          end;
        end;
      end;
    end;
  elsif store[4].valid then
    hold[4] := hold[5];
  end;

  -- store E3 tests the write signatures, allocates on a miss or reads tags
  if store[3].valid & abort_kind = 0 then
    if hold[4] then
      hold[3] := true;
    else
      st := set_of(store[3].addr);
      hit_sig := exists s: slot_t do live(s) & write_sig[s][store[3].addr] endexists;
      if hit_sig then
        if tag_port then
          hold[3] := true;
        else
          tag_port := true;
          store[3].lookup := true;
          for x: way_t do
            if valid[st][x] then
              store[3].tags[x] := macro_tag[st][x];
            else
              store[3].tags[x] := 2;
            end;
          end;
        end;
      else
        w := free_way(st);
        if w = 2 then
          if older_holds(st) then
            hold[3] := true;
          else
            abort_kind := 1;
          end;
        else
          claim_way(st, w, store[3].slot, store[3].addr);
          store[3].lookup := false;
          store[3].way := w;
          store[3].alloc := true;
          store[3].source := 2;
        end;
      end;
      if !hold[3] & abort_kind = 0 then
        write_sig[store[3].slot][store[3].addr] := true;
      end;
    end;
  end;
  if store[2].valid then hold[2] := hold[3]; end;
  if store[1].valid then hold[1] := hold[2]; end;

  -- snoop E4 confirms the tag, E3 reads tags after a write-signature hit
  if snoop[4].valid & snoop[4].lookup then
    for s: slot_t do
      if live(s) & slot[s] != Draining then
        if find_way(snoop[4].addr, s, snoop[4].tags, 4) != 2 then
          if slot[s] = Pending then
            abort_kind := 2;
          elsif abort_kind = 0 then
            abort_kind := 1;
          end;
        end;
      end;
    end;
  end;
  if snoop[3].valid then
    hit_sig := exists s: slot_t do live(s) & slot[s] != Draining & write_sig[s][snoop[3].addr] endexists;
    if hit_sig then
      if tag_port then
        sn_hold[3] := true;
      else
        tag_port := true;
        snoop[3].lookup := true;
        st := set_of(snoop[3].addr);
        for x: way_t do
          if valid[st][x] then
            snoop[3].tags[x] := macro_tag[st][x];
          else
            snoop[3].tags[x] := 2;
          end;
        end;
      end;
    else
      snoop[3].lookup := false;
    end;
  end;
  if snoop[2].valid then sn_hold[2] := sn_hold[3]; end;
  if snoop[1].valid then sn_hold[1] := sn_hold[2]; end;

  -- write buffer retires its oldest entry when the ports are free
  if buffer_count > 0 & !line_port & (!buffer[1].alloc | !tag_port) then
    line_port := true;
    if buffer[1].alloc then
      tag_port := true;
      macro_tag[buffer[1].set][buffer[1].way] := tag_of(buffer[1].addr);
    end;
    assert valid[buffer[1].set][buffer[1].way] & held[buffer[1].set][buffer[1].way] = buffer[1].addr
      "buffer entry writes a way that holds another line";
    macro_line[buffer[1].set][buffer[1].way] := buffer[1].data;
    macro_bytes[buffer[1].set][buffer[1].way] := buffer[1].bytes;
    for j: 1..BUFFER-1 do buffer[j] := buffer[j+1]; end;
    undefine buffer[BUFFER];
    buffer_count := buffer_count - 1;
  end;

  -- drain one line of the draining chunk when the ports are free
  for s: slot_t do
    if slot[s] = Draining & !line_port & !tag_port then
      done := false;
      for x: set_t do
        for y: way_t do
          if !done & valid[x][y] & owner[x][y] = s then
            done := true;
            line_port := true;
            tag_port := true;
            assert macro_tag[x][y] = tag_of(held[x][y]) "drain reads a stale tag";
            for b: byte_t do
              if reference[s][held[x][y]][b] = STORES then
                assert !macro_bytes[x][y][b] "older chunk drains a byte it did not write";
              elsif copied[s][held[x][y]][b] then
                assert !macro_bytes[x][y][b] | macro_line[x][y][b] = reference[s][held[x][y]][b]
                  "older chunk drains a wrong copied byte";
              else
                assert macro_bytes[x][y][b] & macro_line[x][y][b] = reference[s][held[x][y]][b]
                  "older chunk drains a wrong byte";
              end;
            end;
            valid[x][y] := false;
            undefine owner[x][y];
            undefine held[x][y];
          end;
        end;
      end;
      if !done & !(exists k: stage_t do store[k].valid & store[k].slot = s endexists)
         & !(exists i: 1..BUFFER do i <= buffer_count & buffer[i].slot = s endexists) then
        slot[s] := Free;
        for a: addr_t do
          write_sig[s][a] := false;
          for b: byte_t do reference[s][a][b] := STORES; copied[s][a][b] := false; end;
        end;
      end;
    end;
  end;

  -- advance the pipelines
  if store[5].valid & !hold[5] then
    undefine store[5];
    store[5].valid := false;
  end;
  for k := 4 to 1 by -1 do
    if store[k].valid & !hold[k] & !store[k+1].valid then
      store[k+1] := store[k];
      undefine store[k];
      store[k].valid := false;
    end;
  end;
  for k := 5 to 2 by -1 do
    load[k] := load[k-1];
  end;
  undefine load[1];
  load[1].valid := false;
  if snoop[5].valid then
    undefine snoop[5];
    snoop[5].valid := false;
  end;
  for k := 4 to 1 by -1 do
    if snoop[k].valid & !sn_hold[k] & !snoop[k+1].valid then
      snoop[k+1] := snoop[k];
      undefine snoop[k];
      snoop[k].valid := false;
    end;
  end;

  -- abort decided in this cycle: flash clear, and the requests presented
  -- in it carry the old epoch
  if abort_kind != 0 then
    abort(abort_kind = 2);
    return;
  end;

  -- commit results on the snoop port
  for s: slot_t do
    if slot[s] = Pending & sn_kind = 2 then
      slot[s] := Draining;
    end;
  end;
  if sn_kind = 3 then
    abort(true);
    return;
  end;

  -- take the load; it does not see the store taken in the same cycle
  if ld_valid then
    load[1].valid := true;
    load[1].addr := ld_addr;
    load[1].before := stores_taken;
    expect_load(ld_addr, load[1].expect);
    loads_taken := loads_taken + 1;
  end;

  -- take the store or the commit when the first station is free
  if st_kind = 1 & !store[1].valid then
    r := running();
    store[1].valid := true;
    store[1].addr := st_addr;
    store[1].mask[0] := (st_mask != 2);
    store[1].mask[1] := (st_mask != 1);
    store[1].value := stores_taken;
    store[1].slot := r;
    store[1].seq := stores_taken;
    store[1].alloc := false;
    store[1].source := 2;
    stores_taken := stores_taken + 1;
    -- Ghost: bytes of the older chunk that the copy on write may take
    for s: slot_t do
      if s != r & live(s) then
        for b: byte_t do
          if reference[s][st_addr][b] != STORES & reference[r][st_addr][b] = STORES then
            reference[r][st_addr][b] := reference[s][st_addr][b];
            copied[r][st_addr][b] := true;
          end;
        end;
      end;
    end;
    for b: byte_t do
      if store[1].mask[b] then
        reference[r][st_addr][b] := stores_taken - 1;
        copied[r][st_addr][b] := false;
      end;
    end;
  end;
  if st_kind = 2 & !store[1].valid then
    r := running();
    for s: slot_t do
      if slot[s] = Free then
        slot[r] := Pending;
        slot[s] := Running;
      end;
    end;
    commits := commits + 1;
  end;

  -- take the line snoop
  if sn_kind = 1 then
    snoop[1].valid := true;
    snoop[1].addr := sn_addr;
    snoops := snoops + 1;
  end;
end;

startstate
  for x: set_t do
    for y: way_t do
      macro_tag[x][y] := 2;
      for b: byte_t do
        macro_line[x][y][b] := 0;
        macro_bytes[x][y][b] := false;
      end;
      valid[x][y] := false;
      undefine owner[x][y];
      undefine held[x][y];
    end;
  end;
  for k: stage_t do
    undefine store[k];
    store[k].valid := false;
    undefine load[k];
    load[k].valid := false;
    undefine snoop[k];
    snoop[k].valid := false;
  end;
  undefine buffer;
  buffer_count := 0;
  slot[0] := Running;
  slot[1] := Free;
  for s: slot_t do
    for a: addr_t do
      write_sig[s][a] := false;
      for b: byte_t do reference[s][a][b] := STORES; copied[s][a][b] := false; end;
    end;
  end;
  stores_taken := 0;
  loads_taken := 0;
  commits := 0;
  snoops := 0;
  rest := false;
end;

-- Every cycle takes at most one store or commit, one load and one snoop
-- port transfer. A scenario has up to three stores and line snoops, one
-- of them a snoop at most, and one load. Store choices 2 to 7
-- give the address and the mask (low byte or both bytes).
ruleset st_choice: 0..7; ld_choice: 0..3; sn_choice: 0..5 do
  rule "clock"
    (st_choice < 2 | stores_taken + snoops < STORES)
    & (st_choice != 1 | (commits = 0 & exists s: slot_t do slot[s] = Free endexists))
    & (ld_choice = 0 | loads_taken < LOADS)
    & (sn_choice = 0 | sn_choice > 3 | (snoops < SNOOPS & stores_taken + snoops < STORES))
    & (sn_choice < 4 | exists s: slot_t do slot[s] = Pending
                      & !(exists k: stage_t do store[k].valid & store[k].slot = s endexists) endexists)
  ==>
    cycle((st_choice > 1) ? 1 : ((st_choice = 1) ? 2 : 0),
          (st_choice > 1) ? (st_choice - 2) / 2 : 0,
          (st_choice > 1) ? (st_choice - 2) % 2 * 2 + 1 : 1,
          ld_choice > 0, (ld_choice > 0) ? ld_choice - 1 : 0,
          (sn_choice = 0) ? 0 : ((sn_choice < 4) ? 1 : sn_choice - 2),
          (sn_choice > 0 & sn_choice < 4) ? sn_choice - 1 : 0);
  end;
end;

rule "at rest"
  quiet()
==>
  rest := !rest;
end;

-- properties

invariant "line held twice by one chunk"
  forall x: set_t do
    (valid[x][0] & valid[x][1] & owner[x][0] = owner[x][1]) -> held[x][0] != held[x][1]
  endforall;

invariant "way owned by a free slot"
  forall x: set_t do forall y: way_t do
    valid[x][y] -> slot[owner[x][y]] != Free
  endforall endforall;
