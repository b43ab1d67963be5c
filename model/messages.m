-- Commit messages of one write-set block

const
  LINES: 1;
  DEPTH: 2;
  ENTRIES: 2;

type
  line_t: 0..LINES-1;
  line_set: array[line_t] of boolean;
  tag_t: 0..3;
  slot_t: 0..1;
  lag_t: 0..3;
  depth_t: 0..DEPTH;

  slot_state: enum {Free, Running, Waiting, Sending, Pending, Draining};

  slot_r: record
    state: slot_state;
    tag: tag_t;
    rd: line_set;
    wr: line_set;
    stale: boolean;
    granted: boolean;
  end;

  -- tag tracking, with the requesting slot kept as ghost state
  track_r: record
    busy: boolean;
    live: boolean;
    slot: slot_t;
  end;

  request_kind: enum {Load, Store, Commit};

  -- commit port, block to directory, in order
  commit_kind: enum {Request, Ack, Recall};
  commit_msg: record
    kind: commit_kind;
    tag: tag_t;
    touch: line_set;
    recall: boolean;
  end;

  -- directory to snoop port, in order
  snoop_kind: enum {Success, Failure, Signature};
  snoop_msg: record
    kind: snoop_kind;
    tag: tag_t;
    wr: line_set;
  end;

  entry_state: enum {None, Forming, Recalled};
  entry_r: record
    state: entry_state;
    touch: line_set;
  end;

  other_state: enum {Idle, Busy, Requested, Refused, Granted};

var
  slot: array[slot_t] of slot_r;
  count: tag_t;
  track: array[tag_t] of track_r;

  link_busy: boolean;
  link_tag: tag_t;
  link_touch: line_set;
  ack_valid: boolean;
  ack_recall: boolean;
  ack_tag: tag_t;
  recall_valid: boolean;
  recall_tag: tag_t;

  core_lag: lag_t;
  core_synced: boolean;

  commit_queue: array[1..DEPTH] of commit_msg;
  commit_count: depth_t;
  snoop_queue: array[1..DEPTH] of snoop_msg;
  snoop_count: depth_t;

  entry: array[tag_t] of entry_r;
  our_grab: boolean;
  grab_touch: line_set;

  other: other_state;
  stopped: boolean;
  other_wr: line_set;

-- set helpers

function meets(a: line_set; b: line_set): boolean;
begin
  for l: line_t do
    if a[l] & b[l] then return true; end;
  end;
  return false;
end;

function empty_set(a: line_set): boolean;
begin
  for l: line_t do
    if a[l] then return false; end;
  end;
  return true;
end;


function running_slot(): slot_t;
begin
  for s: slot_t do
    if slot[s].state = Running then return s; end;
  end;
  error "no running slot";
  return 0;
end;

function older_live(s: slot_t): boolean;
begin
  return slot[s].state = Waiting | slot[s].state = Sending | slot[s].state = Pending;
end;

-- queue helpers

procedure push_commit(kind: commit_kind);
begin
  assert commit_count < DEPTH "commit queue overflow";
  commit_count := commit_count + 1;
  commit_queue[commit_count].kind := kind;
end;

procedure pop_commit();
begin
  for i: 1..DEPTH-1 do
    commit_queue[i] := commit_queue[i+1];
  end;
  undefine commit_queue[DEPTH];
  commit_count := commit_count - 1;
end;

procedure push_snoop(kind: snoop_kind);
begin
  assert snoop_count < DEPTH "snoop queue overflow";
  snoop_count := snoop_count + 1;
  snoop_queue[snoop_count].kind := kind;
end;

procedure pop_snoop();
begin
  for i: 1..DEPTH-1 do
    snoop_queue[i] := snoop_queue[i+1];
  end;
  undefine snoop_queue[DEPTH];
  snoop_count := snoop_count - 1;
end;

-- slot helpers

procedure free_slot(s: slot_t);
begin
  undefine slot[s];
  slot[s].state := Free;
end;

procedure start_chunk(s: slot_t);
begin
  count := (count + 1) % 4;
  slot[s].state := Running;
  slot[s].tag := count;
  for l: line_t do
    slot[s].rd[l] := false;
    slot[s].wr[l] := false;
  end;
  slot[s].stale := false;
  slot[s].granted := false;
end;

-- Abort the running chunk, and the older one when it is waiting,
-- sending or pending. Returns the tag to recall, if any, in recall_out.
procedure abort(with_older: boolean; var recall_out: boolean; var recall_out_tag: tag_t; result_in: boolean);
begin
  recall_out := false;
  for s: slot_t do
    if with_older & older_live(s) then
      if slot[s].state = Sending | slot[s].state = Pending then
        track[slot[s].tag].live := false;
        if !result_in then
          recall_out := true;
          recall_out_tag := slot[s].tag;
        end;
      end;
      free_slot(s);
    end;
  end;
  start_chunk(running_slot());
  core_lag := (core_lag + 1) % 4;
  core_synced := false;
end;

-- Decide the sending or pending chunk with a commit result.
procedure decide(tag: tag_t; success: boolean);
var
  found: boolean;
  recall_out: boolean;
  recall_out_tag: tag_t;
begin
  if !track[tag].busy then
    error "result for a tag with no request outstanding";
  end;
  found := false;
  for s: slot_t do
    if (slot[s].state = Sending | slot[s].state = Pending) & slot[s].tag = tag then
      found := true;
      assert track[tag].live & track[tag].slot = s "stale result decides a new chunk";
      if success then
        assert slot[s].granted "chunk drains without its own success";
        assert !slot[s].stale "chunk commits after reading a line of an earlier commit";
        slot[s].state := Draining;
      else
        abort(true, recall_out, recall_out_tag, true);
        assert !recall_out "recall after the result";
      end;
    end;
  end;
  undefine track[tag];
  track[tag].busy := false;
end;

-- Test an incoming signature against both slots. Ghost: a chunk not yet
-- granted that read a written line is now ordered after that commit.
procedure test_signature(wr: line_set);
var
  hit_older: boolean;
  hit_running: boolean;
  recall_out: boolean;
  recall_out_tag: tag_t;
begin
  hit_older := false;
  hit_running := false;
  for s: slot_t do
    if slot[s].state != Free & slot[s].state != Draining & !slot[s].granted & meets(slot[s].rd, wr) then
      slot[s].stale := true;
    end;
    if slot[s].state != Free & (meets(slot[s].rd, wr) | meets(slot[s].wr, wr)) then
      if older_live(s) then hit_older := true; end;
      if slot[s].state = Running then hit_running := true; end;
    end;
  end;
  recall_out := false;
  if hit_older | hit_running then
    abort(hit_older, recall_out, recall_out_tag, false);
  end;
  assert !ack_valid "acknowledgement buffer overrun";
  ack_valid := true;
  ack_recall := recall_out;
  if recall_out then
    ack_tag := recall_out_tag;
  end;
end;

procedure line_snoop(l: line_t);
var
  hit_older: boolean;
  hit_running: boolean;
  recall_out: boolean;
  recall_out_tag: tag_t;
begin
  hit_older := false;
  hit_running := false;
  for s: slot_t do
    if slot[s].state != Free & (slot[s].rd[l] | slot[s].wr[l]) then
      if older_live(s) then hit_older := true; end;
      if slot[s].state = Running then hit_running := true; end;
    end;
  end;
  if hit_older | hit_running then
    abort(hit_older, recall_out, recall_out_tag, false);
    if recall_out then
      assert !recall_valid "recall buffer overrun";
      recall_valid := true;
      recall_tag := recall_out_tag;
    end;
  end;
end;

-- Directory answers a request of this block.
procedure answer(tag: tag_t; success: boolean);
begin
  undefine entry[tag];
  entry[tag].state := None;
  if success then
    push_snoop(Success);
  else
    push_snoop(Failure);
  end;
  snoop_queue[snoop_count].tag := tag;
end;

startstate
  for s: slot_t do
    undefine slot[s];
    slot[s].state := Free;
  end;
  count := 0;
  slot[0].state := Running;
  slot[0].tag := 0;
  for l: line_t do
    slot[0].rd[l] := false;
    slot[0].wr[l] := false;
  end;
  slot[0].stale := false;
  slot[0].granted := false;
  for t: tag_t do
    undefine track[t];
    track[t].busy := false;
    undefine entry[t];
    entry[t].state := None;
  end;
  link_busy := false;
  undefine link_tag;
  undefine link_touch;
  ack_valid := false;
  undefine ack_recall;
  undefine ack_tag;
  recall_valid := false;
  undefine recall_tag;
  core_lag := 0;
  core_synced := true;
  undefine commit_queue;
  commit_count := 0;
  undefine snoop_queue;
  snoop_count := 0;
  our_grab := false;
  undefine grab_touch;
  other := Idle;
  undefine other_wr;
  stopped := false;
end;

-- core and its store and load ports

-- Ghost: a request of a core that has not yet restarted belongs to an
-- aborted chunk, and its epoch must differ from the block's.
ruleset l: line_t; k: request_kind do
  rule "core request"
    !stopped & (k != Commit | exists s: slot_t do slot[s].state = Free endexists)
  ==>
    if core_lag = 0 then
      assert core_synced "request of an aborted chunk enters a new chunk";
      switch k
      case Load:
        slot[running_slot()].rd[l] := true;
      case Store:
        slot[running_slot()].wr[l] := true;
      case Commit:
        for s: slot_t do
          if slot[s].state = Running then
            slot[s].state := Waiting;
          end;
        end;
        for s: slot_t do
          if slot[s].state = Free then
            start_chunk(s);
          end;
        end;
      end;
    end;
  end;
end;

rule "core restarts on the reported epoch"
  !core_synced
==>
  core_lag := 0;
  core_synced := true;
end;

-- block: commit port

rule "send acknowledgement"
  ack_valid & !link_busy & commit_count < DEPTH
==>
  push_commit(Ack);
  commit_queue[commit_count].recall := ack_recall;
  if ack_recall then
    commit_queue[commit_count].tag := ack_tag;
  end;
  ack_valid := false;
  undefine ack_recall;
  undefine ack_tag;
end;

rule "send recall"
  recall_valid & !link_busy & commit_count < DEPTH
==>
  push_commit(Recall);
  commit_queue[commit_count].tag := recall_tag;
  recall_valid := false;
  undefine recall_tag;
end;

ruleset s: slot_t do
  rule "start commit request"
    slot[s].state = Waiting & !link_busy & !ack_valid & !recall_valid
    & !track[slot[s].tag].busy
  ==>
    link_busy := true;
    link_tag := slot[s].tag;
    for l: line_t do
      link_touch[l] := slot[s].rd[l] | slot[s].wr[l];
    end;
    track[slot[s].tag].busy := true;
    track[slot[s].tag].live := true;
    track[slot[s].tag].slot := s;
    slot[s].state := Sending;
  end;
end;

rule "finish commit request"
  link_busy & commit_count < DEPTH
==>
  push_commit(Request);
  commit_queue[commit_count].tag := link_tag;
  commit_queue[commit_count].touch := link_touch;
  for s: slot_t do
    if slot[s].state = Sending & slot[s].tag = link_tag then
      slot[s].state := Pending;
    end;
  end;
  link_busy := false;
  undefine link_tag;
  undefine link_touch;
end;

ruleset s: slot_t do
  rule "drain lines"
    slot[s].state = Draining
  ==>
    free_slot(s);
  end;
end;

-- block: snoop port

rule "take commit result or signature"
  snoop_count > 0 & (snoop_queue[1].kind != Signature | !ack_valid)
==>
  switch snoop_queue[1].kind
  case Success:
    decide(snoop_queue[1].tag, true);
  case Failure:
    decide(snoop_queue[1].tag, false);
  case Signature:
    test_signature(snoop_queue[1].wr);
  end;
  pop_snoop();
end;

ruleset l: line_t do
  rule "take line snoop"
    !stopped & exists s: slot_t do older_live(s) & (slot[s].rd[l] | slot[s].wr[l]) endexists
  ==>
    line_snoop(l);
  end;
end;

-- directory module

function undecided(): 0..4;
var
  n: 0..4;
begin
  n := 0;
  for t: tag_t do
    if entry[t].state = Forming | entry[t].state = Recalled then n := n + 1; end;
  end;
  return n;
end;

rule "directory takes commit port message"
  commit_count > 0 & (commit_queue[1].kind != Request | undecided() < ENTRIES)
==>
  switch commit_queue[1].kind
  case Request:
    if entry[commit_queue[1].tag].state != None then
      error "second request for an undecided tag";
    end;
    entry[commit_queue[1].tag].state := Forming;
    entry[commit_queue[1].tag].touch := commit_queue[1].touch;
  case Ack:
    if other != Granted then
      error "acknowledgement without a bulk invalidation";
    end;
    if commit_queue[1].recall then
      switch entry[commit_queue[1].tag].state
      case Forming:
        entry[commit_queue[1].tag].state := Recalled;
      case Recalled:
        error "second recall";
      end;
    end;
    other := Idle;
    undefine other_wr;
  case Recall:
    switch entry[commit_queue[1].tag].state
    case Forming:
      entry[commit_queue[1].tag].state := Recalled;
    case Recalled:
      error "second recall";
    end;
  end;
  pop_commit();
end;

ruleset t: tag_t; success: boolean do
  rule "directory decides request"
    (entry[t].state = Forming | entry[t].state = Recalled) & !our_grab & snoop_count < DEPTH
  ==>
    if entry[t].state = Recalled
       | (other = Granted & meets(entry[t].touch, other_wr)) then
      answer(t, false);
    elsif success then
      if track[t].live then
        slot[track[t].slot].granted := true;
      end;
      if (other = Busy | other = Requested)
         & meets(entry[t].touch, other_wr) then
        if other = Busy then
          other := Idle;
                undefine other_wr;
        else
          other := Refused;
        end;
      end;
      our_grab := true;
      grab_touch := entry[t].touch;
      answer(t, true);
    else
      answer(t, false);
    end;
  end;
end;

rule "directory finishes commit"
  our_grab
==>
  our_grab := false;
  undefine grab_touch;
end;

-- another core's chunk

ruleset w: line_t do
  rule "other core runs a chunk"
    other = Idle & !stopped
  ==>
    other := Busy;
    for l: line_t do
      other_wr[l] := (l = w);
    end;
  end;
end;

rule "other core requests commit"
  other = Busy
==>
  other := Requested;
end;

rule "directory decides other request"
  (other = Requested | other = Refused) & snoop_count < DEPTH
==>
  if other = Refused | (our_grab & meets(grab_touch, other_wr)) then
    other := Idle;
    undefine other_wr;
  else
    other := Granted;
    push_snoop(Signature);
    snoop_queue[snoop_count].wr := other_wr;
  end;
end;

-- properties

invariant "one running slot"
  exists s: slot_t do slot[s].state = Running endexists
  & !(slot[0].state = Running & slot[1].state = Running);

invariant "draining chunk was granted with current reads"
  forall s: slot_t do
    slot[s].state = Draining -> (slot[s].granted & !slot[s].stale)
  endforall;

-- Ghost: once the cores and L2 stop sending, every request must get its
-- result and the block must come to rest with one running chunk.
function quiescent(): boolean;
begin
  return commit_count = 0 & snoop_count = 0 & !link_busy & !ack_valid & !recall_valid
    & other = Idle & !our_grab
    & (forall t: tag_t do !track[t].busy & entry[t].state = None endforall)
    & (forall s: slot_t do slot[s].state = Free | slot[s].state = Running endforall);
end;

rule "traffic stops"
  !stopped
==>
  stopped := true;
end;

rule "at rest"
  stopped & quiescent()
==>
end;
