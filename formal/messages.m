const
  BANKS : 2;
  TAGS : 3;
  QUEUES : 1;
  STRICT_QUEUES : 1;
  STATUSES : 1;
  ORDER_DEPTH : 1;
  OPERATIONS : 4;
  APPEND_DEPTH : 1;
  LINK_WRITES : 1;
  REPORTS : 2;
  RETIRES : 2;
  FENCES : true;

  -- acknowledgments of any tag at any time, as repeats and stray words can be
  STRAY_ACKS : true;

  -- design rules, cleared only to show what each one prevents
  REPORT_RULE : true;
  RESERVATION_RULE : true;

type
  tag_t : 0..TAGS-1;
  bank_t : 0..BANKS-1;
  queue_t : 0..QUEUES-1;
  op_t : scalarset(OPERATIONS);
  status_t : 0..STATUSES-1;
  append_index : 0..APPEND_DEPTH-1;
  order_index : 0..ORDER_DEPTH-1;
  link_index : 0..LINK_WRITES-1;
  report_index : scalarset(REPORTS);
  retire_index : scalarset(RETIRES);

  slot_state : enum { FREE, OFFERED, ALLOCATED, OWNED };
  head_mode : enum { EMPTY, PARKED, CHASING };

  link_word : record
    next : tag_t;
    valid : boolean;
    fence : boolean;
    strict : boolean;
  end;

  bank_slot : record
    state : slot_state;
    done : boolean;
    held : boolean;
    queue : queue_t;
    strict : boolean;
    status : status_t;
    link : link_word;
    op : op_t;
  end;

  append_request : record
    queue : queue_t;
    tag : tag_t;
    fence : boolean;
    strict : boolean;
  end;

  link_write : record
    queue : queue_t;
    tail_write : boolean;
    tail_tag : tag_t;
    tail_word : link_word;
    tag : tag_t;
    word : link_word;
  end;

  report : record
    valid : boolean;
    tag : tag_t;
    queue : queue_t;
    strict : boolean;
    status : status_t;
    link : link_word;
    op : op_t;
  end;

  bank_ack : record
    valid : boolean;
    tag : tag_t;
    status : status_t;
  end;

  retire : record
    valid : boolean;
    tag : tag_t;
    read : boolean;
    op : op_t;
  end;

  queue_state : record
    pending : boolean;
    mode : head_mode;
    head : tag_t;
    reread : boolean;
    tail : tag_t;
    tail_fence : boolean;
    tail_strict : boolean;
    tail_writes : 0..LINK_WRITES;
  end;

  order_entry : record
    op : op_t;
    status : status_t;
    filled : boolean;
  end;

  operation : record
    live : boolean;
    tag : tag_t;
    queue : queue_t;
    strict : boolean;
    fence : boolean;
    descriptor : boolean;
    acked : boolean;
    ack_status : status_t;
    retired : boolean;
    freed : boolean;
    completed : boolean;
    earlier : array [op_t] of boolean;
  end;

var
  bank : array [tag_t] of bank_slot;
  next_bank : bank_t;
  fence_busy : boolean;
  fence_tag : tag_t;
  fence_queue : queue_t;
  appends : array [append_index] of append_request;
  append_count : 0..APPEND_DEPTH;
  link_writes : array [link_index] of link_write;
  link_count : 0..LINK_WRITES;
  reports : array [report_index] of report;
  waiting : array [bank_t] of bank_ack;
  retires : array [retire_index] of retire;
  release_busy : boolean;
  release_tag : tag_t;
  queues : array [queue_t] of queue_state;
  order : array [order_index] of order_entry;
  order_count : 0..ORDER_DEPTH;
  ops : array [op_t] of operation;

function bank_of(t : tag_t) : bank_t;
begin
  return t % BANKS;
end;

-- a slot stays reserved from its offer until its initial link word is written
function reserved_in(b : bank_t) : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : tag_t do
    if bank_of(t) = b & (bank[t].state = OFFERED | bank[t].state = ALLOCATED) then
      n := n + 1;
    end;
  end;
  return n;
end;

function offered_in(b : bank_t) : boolean;
begin
  return exists t : tag_t do bank_of(t) = b & bank[t].state = OFFERED end;
end;

function acceptable(t : tag_t) : boolean;
begin
  return bank[t].state = OWNED
       | !RESERVATION_RULE & bank[t].state = ALLOCATED;
end;

function all_earlier_retired(o : op_t) : boolean;
begin
  return forall e : op_t do ops[o].earlier[e] -> ops[e].retired end;
end;

function all_earlier_strict_completed(o : op_t) : boolean;
begin
  return forall e : op_t do (ops[o].earlier[e] & ops[e].strict) -> ops[e].completed end;
end;

function channels_empty() : boolean;
begin
  return append_count = 0 & !release_busy & order_count = 0
       & link_count = 0
       & (forall b : bank_t do !waiting[b].valid end)
       & (forall i : report_index do !reports[i].valid end)
       & (forall i : retire_index do !retires[i].valid end)
       & (forall q : queue_t do queues[q].mode != CHASING end);
end;

procedure drop_op(o : op_t);
begin
  for e : op_t do
    ops[e].earlier[o] := false;
  end;
  undefine ops[o];
  ops[o].live := false;
end;

procedure push_order(o : op_t; status : status_t; filled : boolean);
begin
  assert order_count < ORDER_DEPTH "order buffer overflow";
  order[order_count].op := o;
  order[order_count].filled := filled;
  if filled then
    order[order_count].status := status;
  end;
  order_count := order_count + 1;
end;

procedure send_release(t : tag_t);
begin
  assert !release_busy "second release in flight";
  release_busy := true;
  release_tag := t;
end;

procedure send_retire(t : tag_t; read : boolean);
var placed : boolean;
begin
  placed := false;
  for i : retire_index do
    if !placed & !retires[i].valid then
      retires[i].valid := true;
      retires[i].tag := t;
      retires[i].read := read;
      retires[i].op := bank[t].op;
      placed := true;
    end;
  end;
  assert placed "retire queue overflow";
end;

-- walker retirement of the tag at the chase position
procedure retire_tag(q : queue_t; t : tag_t; read : boolean);
var o : op_t;
begin
  o := bank[t].op;
  assert bank[t].state = OWNED & ops[o].queue = q "retired tag not of its queue";
  assert all_earlier_retired(o) "retired ahead of an earlier operation";
  assert !ops[o].retired "retired twice";
  ops[o].retired := true;
  if read then
    push_order(o, 0, false);
  end;
  send_retire(t, read);
end;

procedure acknowledge(t : tag_t; s : status_t);
var placed : boolean;
begin
  if acceptable(t) & !bank[t].done & !bank[t].held then
    -- before its initial link word the slot still holds the previous word
    assert bank[t].state = OWNED "report with a link word not yet written";
    bank[t].done := true;
    if bank[t].strict then
      bank[t].status := s;
    end;
    ops[bank[t].op].acked := true;
    ops[bank[t].op].ack_status := s;
    placed := false;
    for i : report_index do
      if !placed & !reports[i].valid then
        reports[i].valid := true;
        reports[i].tag := t;
        reports[i].queue := bank[t].queue;
        reports[i].strict := bank[t].strict;
        reports[i].status := s;
        reports[i].link := bank[t].link;
        reports[i].op := bank[t].op;
        placed := true;
      end;
    end;
    assert placed "report queue overflow";
  end;
end;

startstate
begin
  for t : tag_t do
    undefine bank[t];
    bank[t].state := FREE;
    bank[t].done := false;
    bank[t].held := false;
  end;
  next_bank := 0;
  fence_busy := false;
  undefine fence_tag;
  undefine fence_queue;
  undefine appends;
  append_count := 0;
  undefine link_writes;
  link_count := 0;
  for i : report_index do
    undefine reports[i];
    reports[i].valid := false;
  end;
  for b : bank_t do
    undefine waiting[b];
    waiting[b].valid := false;
  end;
  for i : retire_index do
    undefine retires[i];
    retires[i].valid := false;
  end;
  release_busy := false;
  undefine release_tag;
  for q : queue_t do
    undefine queues[q];
    queues[q].pending := false;
    queues[q].mode := EMPTY;
    queues[q].tail_writes := 0;
  end;
  undefine order;
  order_count := 0;
  for o : op_t do
    undefine ops[o];
    ops[o].live := false;
  end;
end;

-- bank reservation
-- find-and-clear skips a free tag whose report the walker has not taken yet,
-- because a tag given out again would take that report as its own head hit
function reservable(t : tag_t) : boolean;
begin
  return bank[t].state = FREE
       & (!REPORT_RULE
          | forall j : report_index do !(reports[j].valid & reports[j].tag = t) end);
end;

ruleset b : bank_t do
  rule "reserve"
    reserved_in(b) < 2 & exists t : tag_t do bank_of(t) = b & reservable(t) end
  ==>
  var found : boolean;
  begin
    found := false;
    for t : tag_t do
      if !found & bank_of(t) = b & reservable(t) then
        bank[t].state := OFFERED;
        found := true;
      end;
    end;
  end;
end;

-- issue, queues below STRICT_QUEUES in a strict class
ruleset q : queue_t; fence : boolean; o : op_t do
  rule "issue"
    !ops[o].live
    & (FENCES | !fence)
    & append_count < APPEND_DEPTH
    & !release_busy
    & !(fence_busy & fence_queue = q)
    & !(fence & fence_busy)
    & offered_in(next_bank)
  ==>
  var t : tag_t;
      strict : boolean;
      found : boolean;
  begin
    strict := q < STRICT_QUEUES;
    found := false;
    for c : tag_t do
      if !found & bank_of(c) = next_bank & bank[c].state = OFFERED then
        t := c;
        found := true;
      end;
    end;
    next_bank := (next_bank + 1) % BANKS;

    ops[o].live := true;
    ops[o].tag := t;
    ops[o].queue := q;
    ops[o].strict := strict;
    ops[o].fence := fence;
    ops[o].descriptor := !fence;
    ops[o].acked := false;
    ops[o].retired := false;
    ops[o].freed := false;
    ops[o].completed := false;
    for e : op_t do
      ops[o].earlier[e] := ops[e].live & e != o & ops[e].queue = q;
    end;

    bank[t].state := ALLOCATED;
    bank[t].done := false;
    bank[t].held := fence;
    bank[t].queue := q;
    bank[t].strict := strict;
    bank[t].status := 0;
    bank[t].op := o;

    appends[append_count].queue := q;
    appends[append_count].tag := t;
    appends[append_count].fence := fence;
    appends[append_count].strict := strict;
    append_count := append_count + 1;

    if fence then
      fence_busy := true;
      fence_tag := t;
      fence_queue := q;
    end;
  end;
end;

-- append pipeline
rule "append"
  append_count > 0 & link_count < LINK_WRITES
==>
var a : append_request;
    i : link_index;
begin
  a := appends[0];
  for i : append_index do
    if i < append_count - 1 then
      appends[i] := appends[i + 1];
    end;
  end;
  undefine appends[append_count - 1];
  append_count := append_count - 1;

  i := link_count;
  link_count := link_count + 1;
  link_writes[i].queue := a.queue;
  link_writes[i].tag := a.tag;
  link_writes[i].word.valid := false;
  link_writes[i].word.fence := a.fence;
  link_writes[i].word.strict := a.strict;
  link_writes[i].tail_write := queues[a.queue].pending;
  if queues[a.queue].pending then
    link_writes[i].tail_tag := queues[a.queue].tail;
    link_writes[i].tail_word.next := a.tag;
    link_writes[i].tail_word.valid := true;
    link_writes[i].tail_word.fence := queues[a.queue].tail_fence;
    link_writes[i].tail_word.strict := queues[a.queue].tail_strict;
    queues[a.queue].tail_writes := queues[a.queue].tail_writes + 1;
  end;

  if !queues[a.queue].pending then
    queues[a.queue].pending := true;
    queues[a.queue].mode := PARKED;
    queues[a.queue].head := a.tag;
    queues[a.queue].reread := false;
    if a.fence then
      send_release(a.tag);
    end;
  end;
  queues[a.queue].tail := a.tag;
  queues[a.queue].tail_fence := a.fence;
  queues[a.queue].tail_strict := a.strict;
end;

-- link writes reach their banks in append order
rule "link write"
  link_count > 0
==>
var w : link_write;
begin
  w := link_writes[0];
  for i : link_index do
    if i < link_count - 1 then
      link_writes[i] := link_writes[i + 1];
    end;
  end;
  undefine link_writes[link_count - 1];
  link_count := link_count - 1;

  if w.tail_write then
    assert bank[w.tail_tag].state = OWNED "link write to a tag not owned";
    bank[w.tail_tag].link := w.tail_word;
    queues[w.queue].tail_writes := queues[w.queue].tail_writes - 1;
  end;
  assert bank[w.tag].state = ALLOCATED "initial link write to a tag not allocated";
  bank[w.tag].link := w.word;
  bank[w.tag].state := OWNED;
end;

-- receive pipeline, held back while the reports are out of credit or an
-- earlier acknowledgment waits at the bank
ruleset t : tag_t; s : status_t do
  rule "ack"
    (exists j : report_index do !reports[j].valid end)
    & !waiting[bank_of(t)].valid
    & (STRAY_ACKS
       | ((bank[t].state = ALLOCATED | bank[t].state = OWNED)
          & ops[bank[t].op].descriptor & !ops[bank[t].op].acked))
  ==>
  begin
    if RESERVATION_RULE & bank[t].state = ALLOCATED then
      waiting[bank_of(t)].valid := true;
      waiting[bank_of(t)].tag := t;
      waiting[bank_of(t)].status := s;
    else
      acknowledge(t, s);
    end;
  end;
end;

-- an acknowledgment of an allocated tag is checked once its initial link
-- word is written
ruleset b : bank_t do
  rule "waiting ack"
    waiting[b].valid & bank[waiting[b].tag].state = OWNED
    & exists j : report_index do !reports[j].valid end
  ==>
  var w : bank_ack;
  begin
    w := waiting[b];
    undefine waiting[b];
    waiting[b].valid := false;
    acknowledge(w.tag, w.status);
  end;
end;

-- walker takes a report
ruleset i : report_index do
  rule "report"
    reports[i].valid & order_count < ORDER_DEPTH
    & exists j : retire_index do !retires[j].valid end
  ==>
  var r : report;
      q : queue_t;
  begin
    r := reports[i];
    undefine reports[i];
    reports[i].valid := false;
    q := r.queue;

    if !r.strict then
      push_order(r.op, r.status, true);
    end;

    if queues[q].mode = PARKED & queues[q].head = r.tag then
      assert bank[r.tag].op = r.op "head hit by a report of an earlier operation";
      if r.strict then
        push_order(r.op, r.status, true);
      end;
      if r.link.valid then
        retire_tag(q, r.tag, false);
        queues[q].mode := CHASING;
        queues[q].head := r.link.next;
        queues[q].reread := false;
      else
        assert all_earlier_retired(r.op) "retired ahead of an earlier operation";
        ops[r.op].retired := true;
        queues[q].mode := CHASING;
        queues[q].reread := true;
      end;
    end;
  end;
end;

-- chase step
ruleset q : queue_t do
  rule "chase"
    queues[q].mode = CHASING & order_count < ORDER_DEPTH
    & exists j : retire_index do !retires[j].valid end
  ==>
  var c : tag_t;
      word : link_word;
  begin
    c := queues[q].head;
    assert bank[c].state = OWNED "chase step on a tag not owned";
    word := bank[c].link;

    if queues[q].reread then
      if word.valid then
        send_retire(c, false);
        queues[q].head := word.next;
        queues[q].reread := false;
      elsif queues[q].tail_writes = 0 then
        send_retire(c, false);
        undefine queues[q];
        queues[q].pending := false;
        queues[q].mode := EMPTY;
        queues[q].tail_writes := 0;
      end;
    elsif !bank[c].done then
      queues[q].mode := PARKED;
      if word.fence then
        send_release(c);
      end;
    elsif word.valid then
      retire_tag(q, c, bank[c].strict);
      queues[q].head := word.next;
    elsif queues[q].tail_writes = 0 then
      retire_tag(q, c, bank[c].strict);
      undefine queues[q];
      queues[q].pending := false;
      queues[q].mode := EMPTY;
      queues[q].tail_writes := 0;
    end;
  end;
end;

-- bank retire queue, record read then free
ruleset i : retire_index do
  rule "free"
    retires[i].valid
  ==>
  var r : retire;
      o : op_t;
      found : boolean;
  begin
    r := retires[i];
    undefine retires[i];
    retires[i].valid := false;
    o := r.op;
    assert bank[r.tag].state = OWNED & bank[r.tag].op = o "free of a tag not owned";
    assert ops[o].retired "freed before retirement";

    if r.read then
      found := false;
      for k : order_index do
        if !found & k < order_count & order[k].op = o & !order[k].filled then
          order[k].status := bank[r.tag].status;
          order[k].filled := true;
          found := true;
        end;
      end;
      assert found "record read with no waiting entry";
    end;

    undefine bank[r.tag];
    bank[r.tag].state := FREE;
    bank[r.tag].done := false;
    bank[r.tag].held := false;
    ops[o].freed := true;
    if ops[o].completed then
      drop_op(o);
    end;
  end;
end;

-- fence slot release, descriptor and unhold
rule "release"
  release_busy
==>
var o : op_t;
begin
  assert fence_busy & fence_tag = release_tag "release of a tag not held";
  o := bank[release_tag].op;
  assert bank[release_tag].held "release of a tag not held";
  assert all_earlier_retired(o) "fenced descriptor ahead of an earlier operation";
  ops[o].descriptor := true;
  bank[release_tag].held := false;
  fence_busy := false;
  undefine fence_tag;
  undefine fence_queue;
  release_busy := false;
  undefine release_tag;
end;

-- completion output
rule "completion"
  order_count > 0 & order[0].filled
==>
var e : order_entry;
begin
  e := order[0];
  for k : order_index do
    if k < order_count - 1 then
      order[k] := order[k + 1];
    end;
  end;
  undefine order[order_count - 1];
  order_count := order_count - 1;

  assert ops[e.op].live & !ops[e.op].completed "second completion";
  assert ops[e.op].acked & e.status = ops[e.op].ack_status "completion with a status not its own";
  assert !ops[e.op].strict | all_earlier_strict_completed(e.op) "strict completion out of issue order";
  ops[e.op].completed := true;
  if ops[e.op].freed then
    drop_op(e.op);
  end;
end;

invariant "one operation per tag"
  forall o : op_t do
    (ops[o].live & !ops[o].freed)
    -> ((bank[ops[o].tag].state = ALLOCATED | bank[ops[o].tag].state = OWNED)
        & bank[ops[o].tag].op = o)
  end;

invariant "operation records suffice"
  (exists o : op_t do !ops[o].live end)
  | append_count = APPEND_DEPTH | release_busy | !offered_in(next_bank)
  | (forall q : queue_t do fence_busy & fence_queue = q end);

invariant "pending bit"
  forall q : queue_t do
    queues[q].pending = (queues[q].mode != EMPTY)
  end;

-- with nothing in flight the oldest operation of every queue must be the
-- parked head, or its acknowledgment would be dropped and the queue stuck
invariant "nothing stuck when quiet"
  channels_empty() ->
  forall o : op_t do
    (ops[o].live & !ops[o].retired & all_earlier_retired(o))
    -> (queues[ops[o].queue].mode = PARKED
        & queues[ops[o].queue].head = ops[o].tag
        & !bank[ops[o].tag].done
        & !bank[ops[o].tag].held)
  end;

invariant "relaxed completion on arrival"
  channels_empty() ->
  forall o : op_t do
    (ops[o].live & !ops[o].strict & ops[o].acked) -> ops[o].completed
  end;

liveness "every operation completes"
  forall o : op_t do !ops[o].live end;
