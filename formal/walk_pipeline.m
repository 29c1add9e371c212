const
  BANKS : 2;
  TAGS : 3;
  BUFFER : 2;
  REPORT_RULE : true;
  RESERVATION_RULE : true;
  REUSE_GUARDS : false;
  MARKS : true;
  MARK_RULE : true;

type
  tag_t : 0..TAGS-1;
  -- room of a taken report: none, chase room only, order and chase room
  room_t : 0..2;
  bank_t : 0..BANKS-1;
  ack_choice : 0..TAGS;
  buffer_index : 0..BUFFER-1;

  link_word : record
    next : tag_t;
    valid : boolean;
  end;

  buffered_write : record
    tag : tag_t;
    word : link_word;
  end;

  tag_state : record
    owned : boolean;
    appended : boolean;
    written : boolean;
    done : boolean;
    completed : boolean;
    link : link_word;
  end;

  stage : record
    valid : boolean;
    tag : tag_t;
    sent : boolean;
  end;

  link_stage : record
    valid : boolean;
    tag : tag_t;
    tail_write : boolean;
    old_tail : tag_t;
  end;

  done_stage : record
    valid : boolean;
    tag : tag_t;
    link : link_word;
    rewritten : boolean;
    sent : boolean;
  end;

  report_stage : record
    valid : boolean;
    tag : tag_t;
    link : link_word;
    stale : boolean;
    trusted : boolean;
    room : room_t;
    serve : boolean;
  end;

var
  tags : array [tag_t] of tag_state;
  buffers : array [bank_t] of array [buffer_index] of buffered_write;
  buffer_count : array [bank_t] of 0..BUFFER;

  pending : boolean;
  tail : tag_t;
  head : tag_t;
  parked : boolean;
  marked : boolean;

  a0 : stage;
  a1 : stage;
  lw : link_stage;

  step : stage;
  s1 : stage;
  s2 : done_stage;

  waiting : array [bank_t] of report_stage;
  r0 : report_stage;
  r1 : report_stage;

  issue_order : array [tag_t] of tag_t;
  issue_count : 0..TAGS;

function bank_of(t : tag_t) : bank_t;
begin
  return t % BANKS;
end;

-- newest buffered word for the tag, else the SRAM word
function link_read(t : tag_t) : link_word;
var word : link_word;
begin
  word := tags[t].link;
  for i : buffer_index do
    if i < buffer_count[bank_of(t)] & buffers[bank_of(t)][i].tag = t then
      word := buffers[bank_of(t)][i].word;
    end;
  end;
  return word;
end;

procedure push_write(t : tag_t; word : link_word);
var b : bank_t;
begin
  b := bank_of(t);
  assert buffer_count[b] < BUFFER "link write buffer overflow";
  buffers[b][buffer_count[b]].tag := t;
  buffers[b][buffer_count[b]].word := word;
  buffer_count[b] := buffer_count[b] + 1;
  if s2.valid & s2.tag = t then
    s2.rewritten := true;
  end;
  if REUSE_GUARDS & !word.valid then
    for w : bank_t do
      if waiting[w].valid & waiting[w].tag = t then
        waiting[w].trusted := false;
      end;
    end;
  end;
end;

procedure drain_write(b : bank_t);
begin
  tags[buffers[b][0].tag].link := buffers[b][0].word;
  for i : buffer_index do
    if i < buffer_count[b] - 1 then
      buffers[b][i] := buffers[b][i + 1];
    end;
  end;
  undefine buffers[b][buffer_count[b] - 1];
  buffer_count[b] := buffer_count[b] - 1;
end;

-- completions of the strict queue leave in issue order, each once
procedure complete(t : tag_t);
var older : boolean;
begin
  assert tags[t].owned & tags[t].appended & tags[t].done "completion of a tag not acknowledged";
  assert !tags[t].completed "second completion";
  older := true;
  for i : tag_t do
    if i < issue_count & issue_order[i] = t then
      older := false;
    end;
    if older & i < issue_count then
      assert tags[issue_order[i]].completed "completion out of issue order";
    end;
  end;
  tags[t].completed := true;
end;

procedure retire(t : tag_t);
var old_link : link_word;
begin
  assert tags[t].owned & tags[t].appended "retirement of a tag not in the queue";
  assert issue_count > 0 & issue_order[0] = t "retirement out of issue order";
  assert tags[t].done "retirement of a tag not acknowledged";
  assert tags[t].completed "retirement without completion";
  for i : tag_t do
    if i < issue_count - 1 then
      issue_order[i] := issue_order[i + 1];
    end;
  end;
  undefine issue_order[issue_count - 1];
  issue_count := issue_count - 1;
  old_link := tags[t].link;
  undefine tags[t];
  -- without the reservation rule an early acknowledgment can read the old word
  if !RESERVATION_RULE then
    tags[t].link := old_link;
  end;
  if REUSE_GUARDS then
    for b : bank_t do
      if waiting[b].valid & waiting[b].tag = t then
        waiting[b].stale := true;
      end;
    end;
  end;
  tags[t].owned := false;
  tags[t].appended := false;
  tags[t].written := false;
  tags[t].done := false;
  tags[t].completed := false;
end;

procedure clear_stage(var s : stage);
begin
  undefine s;
  s.valid := false;
end;

-- a report holds its slot until the walker takes it into r0
function report_waits(t : tag_t) : boolean;
begin
  return REPORT_RULE & waiting[bank_of(t)].valid & waiting[bank_of(t)].tag = t;
end;

-- a report whose tag is still in the append stages is held back
function appending(t : tag_t) : boolean;
begin
  return REUSE_GUARDS & (a0.valid & a0.tag = t | a1.valid & a1.tag = t);
end;

function free_tag() : ack_choice;
begin
  for t : tag_t do
    if !tags[t].owned & !report_waits(t) then return t; end;
  end;
  return TAGS;
end;

startstate
begin
  for t : tag_t do
    undefine tags[t];
    tags[t].owned := false;
    tags[t].appended := false;
    tags[t].written := false;
    tags[t].done := false;
    tags[t].completed := false;
    if !RESERVATION_RULE then
      tags[t].link.valid := false;
      tags[t].link.next := 0;
    end;
  end;
  undefine buffers;
  for b : bank_t do
    buffer_count[b] := 0;
    undefine waiting[b];
    waiting[b].valid := false;
  end;
  pending := false;
  undefine tail;
  undefine head;
  parked := false;
  marked := false;
  clear_stage(a0);
  clear_stage(a1);
  undefine lw;
  lw.valid := false;
  clear_stage(step);
  clear_stage(s1);
  undefine s2;
  s2.valid := false;
  undefine r0;
  r0.valid := false;
  undefine r1;
  r1.valid := false;
  undefine issue_order;
  issue_count := 0;
end;

-- one clock cycle of the walk unit and its banks
ruleset issue : boolean; ack : ack_choice; refuse : boolean; room : room_t; serve : boolean do
  rule "cycle"
    true
  ==>
  var t : tag_t;
      word : link_word;
      next_s1 : stage;
      next_s2 : done_stage;
      next_step : stage;
      found_done : boolean;
      tail_safe : boolean;
      stall : boolean;
      port_used : array [bank_t] of boolean;
      new_tag : ack_choice;
  begin
    undefine next_s1;
    next_s1.valid := false;
    undefine next_s2;
    next_s2.valid := false;
    next_step := step;
    for b : bank_t do
      port_used[b] := false;
    end;

    -- done bit of the step read two cycles ago
    if s2.valid then
      t := s2.tag;
      found_done := tags[t].done;
      if !found_done & r1.valid & !r1.serve then
        -- a report in r1 this cycle counts as the done bit
        found_done := r1.tag = t & !r1.stale;
        if found_done then
          -- its completion leaves now only with order room, else the record read gives it
          if r1.room = 2 then
            complete(t);
            s2.sent := true;
          end;
          r1.valid := false;
          undefine r1.tag;
          undefine r1.link;
        end;
      end;

      if !found_done then
        head := t;
        parked := true;
        clear_stage(s1);
        clear_stage(next_step);
      elsif s2.link.valid then
        if !s2.sent then
          complete(t);
        end;
        retire(t);
      else
        tail_safe := !a1.valid & !lw.valid & !s2.rewritten;
        if tail_safe then
          if !s2.sent then
            complete(t);
          end;
          retire(t);
          pending := false;
          undefine tail;
          undefine head;
          clear_stage(s1);
          clear_stage(next_step);
        else
          clear_stage(s1);
          next_step.valid := true;
          next_step.tag := t;
          next_step.sent := s2.sent;
        end;
      end;
    end;

    -- report decision after the chase result of the cycle
    if r1.valid & r1.serve then
      -- a served mark opens a chase at the done head, its completion not sent
      assert parked & tags[head].done & !tags[head].completed "serve of a head that is not done";
      parked := false;
      next_step.valid := true;
      next_step.tag := head;
      next_step.sent := false;
    elsif r1.valid then
      if parked & head = r1.tag & !r1.stale then
        if r1.room = 2 then
          parked := false;
          complete(r1.tag);
          if r1.link.valid & r1.trusted then
            retire(r1.tag);
            next_step.valid := true;
            next_step.tag := r1.link.next;
            next_step.sent := false;
          else
            -- a report link word may be old, so a tail is read again
            next_step.valid := true;
            next_step.tag := r1.tag;
            next_step.sent := true;
          end;
        elsif r1.room = 1 then
          parked := false;
          next_step.valid := true;
          next_step.tag := r1.tag;
          next_step.sent := false;
        elsif MARK_RULE then
          marked := true;
        end;
      end;
    end;

    -- link write output register into the bank buffers
    stall := false;
    if lw.valid then
      stall := buffer_count[bank_of(lw.tag)] = BUFFER;
      if lw.tail_write then
        if bank_of(lw.old_tail) = bank_of(lw.tag) then
          stall := buffer_count[bank_of(lw.tag)] + 1 >= BUFFER;
        else
          stall := stall | buffer_count[bank_of(lw.old_tail)] = BUFFER;
        end;
      end;
      if !stall then
        if lw.tail_write then
          word.next := lw.tag;
          word.valid := true;
          push_write(lw.old_tail, word);
        end;
        undefine word;
        word.valid := false;
        push_write(lw.tag, word);
        tags[lw.tag].written := true;
      end;
    end;

    -- link read of the step granted last cycle, forwarded from the buffer
    if s1.valid then
      next_s2.valid := true;
      next_s2.tag := s1.tag;
      next_s2.link := link_read(s1.tag);
      next_s2.rewritten := false;
      next_s2.sent := s1.sent;
      if next_s2.link.valid & !next_step.valid then
        -- speculative step, dropped if this tag parks
        next_step.valid := true;
        next_step.tag := next_s2.link.next;
        next_step.sent := false;
      end;
    end;

    -- step issue, the buffer takes the port when full
    if next_step.valid & !parked then
      if !refuse & buffer_count[bank_of(next_step.tag)] < BUFFER then
        next_s1 := next_step;
        port_used[bank_of(next_step.tag)] := true;
        clear_stage(next_step);
      end;
    end;

    -- buffer drains where the port is free
    for b : bank_t do
      if (!port_used[b] | buffer_count[b] = BUFFER) & buffer_count[b] > 0 then
        drain_write(b);
      end;
    end;

    -- report pipeline, one report a cycle
    r1 := r0;
    undefine r0;
    r0.valid := false;
    if MARKS & marked & serve & room = 2 then
      -- the serve takes the report slot
      marked := false;
      r0.valid := true;
      r0.serve := true;
      r0.tag := head;
      r0.stale := false;
      r0.trusted := false;
      r0.room := 2;
    else
      for b : bank_t do
        if !r0.valid & waiting[b].valid & !appending(waiting[b].tag) then
          r0 := waiting[b];
          -- without marks a report waits for room, which the step refusals already cover
          if MARKS then
            r0.room := room;
          end;
          undefine waiting[b];
          waiting[b].valid := false;
        end;
      end;
    end;

    -- append pipeline
    if !stall then
      if a1.valid then
        undefine lw;
        lw.valid := true;
        lw.tag := a1.tag;
        lw.tail_write := pending;
        if pending then
          lw.old_tail := tail;
        else
          head := a1.tag;
          parked := true;
        end;
        pending := true;
        tail := a1.tag;
        tags[a1.tag].appended := true;
      else
        undefine lw;
        lw.valid := false;
      end;
      a1 := a0;
      clear_stage(a0);
      new_tag := free_tag();
      if issue & new_tag < TAGS then
        a0.valid := true;
        a0.tag := new_tag;
        tags[new_tag].owned := true;
        tags[new_tag].done := false;
        issue_order[issue_count] := new_tag;
        issue_count := issue_count + 1;
      end;
    end;

    -- acknowledgment, checked and set at one edge
    if ack < TAGS then
      t := ack;
      if tags[t].owned & (tags[t].written | !RESERVATION_RULE) & !tags[t].done
         & !waiting[bank_of(t)].valid then
        tags[t].done := true;
        waiting[bank_of(t)].valid := true;
        waiting[bank_of(t)].tag := t;
        waiting[bank_of(t)].link := link_read(t);
        waiting[bank_of(t)].stale := false;
        waiting[bank_of(t)].trusted := tags[t].written | !REUSE_GUARDS;
        waiting[bank_of(t)].serve := false;
        waiting[bank_of(t)].room := 2;
      end;
    end;

    s1 := next_s1;
    s2 := next_s2;
    step := next_step;
  end;
end;

invariant "pending bit"
  pending = exists t : tag_t do tags[t].appended end;

invariant "parked head is the oldest"
  parked -> (issue_count > 0 & issue_order[0] = head & !tags[head].done
             | issue_count > 0 & issue_order[0] = head & tags[head].done
               & (marked | (r0.valid & r0.tag = head) | (r1.valid & r1.tag = head)
                  | exists b : bank_t do waiting[b].valid & waiting[b].tag = head end));

invariant "a mark is on a done head whose completion has not left"
  marked -> (parked & tags[head].done & !tags[head].completed);

invariant "one report or serve of a marked queue at most"
  marked -> !((r0.valid & r0.serve) | (r1.valid & r1.serve));

liveness "every appended tag retires"
  issue_count = 0;
