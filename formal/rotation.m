-- Window rotation model at LOOKAHEAD 2

const
  -- sizes
  CLASSES: 3;
  LOOKAHEAD: 2;
  DESCRIPTORS: 4;
  PARTNER_CREDITS: 1;
  LINK_DOWNS: 1;
  PASS_LIMIT: 2;
  LATE_LIMIT: 1;

  -- Set FAULT to break one rule on purpose:
  --   1 no rotation, so a first-kind read waits for a free place
  --   2 as 1, without the bounded-wait invariant
  --   3 release 1.0's read rule and queue, unchanged
  --   4 rotation over release 1.0's queue, which frees the descriptor
  --     entry at the read and pushes nothing back
  --   5 push back, with the descriptor entry freed at the read
  --   6 push back to the tail of the class list
  --   7 a removal into an empty list ignores a write of the same edge
  --   8 blocked unless the counter covers two headers
  --   9 the removal takes the blocked entry last in round-robin order
  --  10 a lone message must be read on time, which it need not be
  FAULT: 0;

type
  Class: 0..CLASSES-1;
  Place: 0..LOOKAHEAD-1;
  Count: 0..DESCRIPTORS;
  Age: 0..DESCRIPTORS-1;

  -- Descriptor entries are a scalarset, so symmetry reduction merges
  -- states that differ only in which entry a message took. Taking the
  -- first free one keeps that sound, because all free ones are alike.
  Desc: scalarset(DESCRIPTORS);

  Entry: record
    valid: boolean;
    class: Class;
    index: Desc;
    landed: boolean;
    ahead: Age;
  end;

var
  -- class lists of the queue
  queued: array [Class] of boolean;
  fetch: array [Class] of Desc;
  tail: array [Class] of Desc;
  next: array [Desc] of Desc;
  desc_free: array [Desc] of boolean;
  desc_class: array [Desc] of Class;

  -- window and its read pointer
  place: array [Place] of Entry;
  pointer: Class;

  -- link-partner counters and link
  credit: array [Class] of 0..PARTNER_CREDITS;
  link_downs_left: 0..LINK_DOWNS;

  -- environment
  withheld: array [Class] of boolean;
  held: array [Class] of Count;

  -- Checks only. A message's ahead is the number of older unsent
  -- messages of its class, held in its descriptor while it is listed and
  -- in its window entry while it is there.
  desc_ahead: array [Desc] of Age;
  passed: array [Class] of 0..PASS_LIMIT+1;
  late: array [Class] of 0..LATE_LIMIT+1;
  removed: Class;

-- Variants

function rotates(): boolean;
begin
  return FAULT != 1 & FAULT != 2 & FAULT != 3;
end;

function frees_at_read(): boolean;
begin
  return FAULT >= 1 & FAULT <= 5;
end;

function pushes_back(): boolean;
begin
  return FAULT = 0 | FAULT >= 5;
end;

-- Window state

function entries(): 0..LOOKAHEAD;
var
  n: 0..LOOKAHEAD;
begin
  n := 0;
  for p: Place do
    if place[p].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function entries_of(c: Class): 0..LOOKAHEAD;
var
  n: 0..LOOKAHEAD;
begin
  n := 0;
  for p: Place do
    if place[p].valid & place[p].class = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function blocked(p: Place): boolean;
begin
  if FAULT = 8 then
    return credit[place[p].class] < 2;
  end;
  return credit[place[p].class] = 0;
end;

function all_blocked(): boolean;
begin
  return forall p: Place do !place[p].valid | blocked(p) end;
end;

function eligible(p: Place): boolean;
begin
  return place[p].valid & place[p].landed & credit[place[p].class] > 0;
end;

-- Crossbar header credits, with the reserve of one for every class

function admits(c: Class): boolean;
var
  sum: 0..DESCRIPTORS+CLASSES;
  n: 0..DESCRIPTORS+1;
begin
  sum := 0;
  for j: Class do
    n := held[j];
    if j = c then
      n := n + 1;
    end;
    if n < 1 then
      n := 1;
    end;
    sum := sum + n;
  end;
  return sum <= DESCRIPTORS;
end;

-- Start states

function withheld_in(mask: 0..6; c: Class): boolean;
var
  m: 0..6;
begin
  m := mask;
  for j: Class do
    if j < c then
      m := m / 2;
    end;
  end;
  return m % 2 = 1;
end;

-- Each start state withholds link-partner credits for ever from one set
-- of classes, as from request classes whose credits wait on a message that
-- cannot leave. Every set but all three is tried.
ruleset mask: 0..6 do
startstate "reset"
begin
  for c: Class do
    withheld[c] := withheld_in(mask, c);
    queued[c] := false;
    undefine fetch[c];
    undefine tail[c];
    credit[c] := 0;
    held[c] := 0;
    undefine passed[c];
    undefine late[c];
  end;
  for d: Desc do
    undefine next[d];
    desc_free[d] := true;
    undefine desc_class[d];
    undefine desc_ahead[d];
  end;
  for p: Place do
    undefine place[p];
    place[p].valid := false;
  end;
  pointer := 0;
  link_downs_left := LINK_DOWNS;
  undefine removed;
end;
end;

-- Link partner

ruleset c: Class do
  rule "partner grants a credit"
    !withheld[c] & credit[c] < PARTNER_CREDITS
  ==>
  begin
    cover "credit granted to the class removed at the last edge"
      !rotates() | !isundefined(removed) & removed = c;
    credit[c] := credit[c] + 1;
  end;
end;

-- Clock edge

-- Every register is computed from the state after the last edge. The
-- edge's inputs are the class of a message written to its list (CLASSES
-- for none), the entries that the slot decision takes, and a link-down.
-- The decision may take any landed entry whose class holds a credit, or
-- none, because flits, tx_ready and the slot rules are left out.
ruleset write: 0..CLASSES; take_first: boolean; take_second: boolean; down: boolean do
  rule "clock edge"
    (write = CLASSES | admits(write))
    & (!take_first | eligible(0))
    & (!take_second | eligible(1))
    & (!down | (link_downs_left > 0 & exists c: Class do credit[c] > 0 end))
  ==>
  var
    taking: array [Place] of boolean;
    n: 0..LOOKAHEAD;
    read: boolean;
    rotate: boolean;
    found: boolean;
    pick: Class;
    out: Class;
    at: Place;
    c: Class;
    fetched: Desc;
    moved_on: Desc;
    fetched_ahead: Age;
    pushed: Desc;
    pushed_ahead: Age;
    written: Desc;
    rd: boolean;
    wr: boolean;
    rm: boolean;
  begin
    taking[0] := take_first;
    taking[1] := take_second;
    n := entries();

    -- choose a rotation read
    read := false;
    rotate := false;
    if rotates() & n = LOOKAHEAD & all_blocked() then
      for j: Class do
        if entries_of(j) = 0 & queued[j] & credit[j] > 0 then
          rotate := true;
          read := true;
          pick := j;
        end;
      end;
    end;
    if rotate then
      found := false;
      for i: 0..CLASSES-1 do
        c := (pointer + i) % CLASSES;
        if (!found | FAULT = 9) & entries_of(c) > 0 then
          found := true;
          out := c;
        end;
      end;
      for p: Place do
        if place[p].valid & place[p].class = out then
          at := p;
        end;
      end;
    end;

    -- else a first-kind read into a free place, round robin from the
    -- pointer. At 2 a class holds one entry, so there is no second kind.
    if !rotate then
      for i: 0..CLASSES-1 do
        c := (pointer + i) % CLASSES;
        if !read & queued[c] & entries_of(c) = 0 & (n < LOOKAHEAD | FAULT = 3) then
          read := true;
          pick := c;
        end;
      end;
      if read then
        if n = LOOKAHEAD then
          error "read into a full window";
        end;
        found := false;
        for p: Place do
          if !found & !place[p].valid then
            found := true;
            at := p;
          end;
        end;
      end;
    end;

    if rotate then
      assert "a removed entry has landed" place[at].landed;
    end;

    -- A variant without rotation counts these covers as hit.
    cover "removal into a list that holds messages"
      !rotates() | rotate & queued[out];
    cover "removal at the edge a message joins the empty list"
      !rotates() | rotate & !queued[out] & write = out;
    cover "removal with the list left empty"
      !rotates() | rotate & !queued[out] & write != out;
    cover "link-down at a removal edge"
      !rotates() | rotate & down;

    -- count the reads that pass over a class that could enter
    for j: Class do
      if queued[j] & entries_of(j) = 0 & credit[j] > 0 then
        if n < LOOKAHEAD | forall p: Place do credit[place[p].class] = 0 end then
          if read & pick = j then
            undefine passed[j];
          elsif isundefined(passed[j]) then
            passed[j] := 1;
          elsif passed[j] <= PASS_LIMIT then
            passed[j] := passed[j] + 1;
          end;
        end;
      else
        undefine passed[j];
      end;
    end;

    -- Count the edges by which a lone message is read late. It is lone
    -- while its class holds a credit and nothing else, and no other class
    -- of the channel holds a credit.
    for j: Class do
      if !isundefined(late[j]) then
        if read & pick = j then
          cover "lone message read one edge late" !rotates() | late[j] = 1;
          undefine late[j];
        elsif credit[j] = 0 | exists k: Class do k != j & credit[k] > 0 end then
          undefine late[j];
        elsif late[j] <= LATE_LIMIT then
          late[j] := late[j] + 1;
        end;
      end;
    end;
    if write < CLASSES & !down then
      if held[write] = 0 & credit[write] > 0 & forall k: Class do k = write | credit[k] = 0 end then
        late[write] := 0;
      end;
    end;

    -- take a free descriptor entry for the write
    if write < CLASSES then
      found := false;
      for d: Desc do
        if !found & desc_free[d] then
          found := true;
          written := d;
        end;
      end;
      if !found then
        error "message written with no free descriptor entry";
      end;
    end;

    -- sample the read and the removed entry
    if read then
      fetched := fetch[pick];
      fetched_ahead := desc_ahead[fetched];
      if fetched != tail[pick] then
        moved_on := next[fetched];
      end;
    end;
    if rotate & pushes_back() then
      pushed := place[at].index;
      pushed_ahead := place[at].ahead;
    end;

    -- link the written and the removed message
    if write < CLASSES & queued[write] then
      next[tail[write]] := written;
    end;
    if rotate & pushes_back() then
      if FAULT = 6 then
        if queued[out] then
          next[tail[out]] := pushed;
        end;
        if write = out then
          next[pushed] := written;
        end;
      elsif queued[out] then
        next[pushed] := fetch[out];
      elsif write = out & FAULT != 7 then
        next[pushed] := written;
      end;
    end;
    if read then
      undefine next[fetched];
    end;

    -- move the fetch pointers, tails and queued flags
    for j: Class do
      rd := read & pick = j;
      wr := write = j;
      rm := rotate & out = j & pushes_back();
      if rm & FAULT = 6 then
        if !queued[j] then
          fetch[j] := pushed;
        end;
        tail[j] := wr ? written : pushed;
        queued[j] := true;
      elsif rm then
        fetch[j] := pushed;
        if wr & (queued[j] | FAULT != 7) then
          tail[j] := written;
        elsif !queued[j] then
          tail[j] := pushed;
        end;
        queued[j] := true;
      else
        if rd & fetch[j] != tail[j] then
          fetch[j] := moved_on;
        elsif rd & wr then
          fetch[j] := written;
        elsif rd then
          undefine fetch[j];
          undefine tail[j];
          queued[j] := false;
        elsif wr & !queued[j] then
          fetch[j] := written;
        end;
        if wr then
          tail[j] := written;
          queued[j] := true;
        end;
      end;
    end;

    -- fill the descriptor entries
    if read then
      undefine desc_ahead[fetched];
      if frees_at_read() then
        desc_free[fetched] := true;
        undefine desc_class[fetched];
      end;
    end;
    if rotate & pushes_back() then
      desc_class[pushed] := out;
      desc_ahead[pushed] := pushed_ahead;
    end;
    if write < CLASSES then
      desc_free[written] := false;
      desc_class[written] := write;
      desc_ahead[written] := held[write];
      held[write] := held[write] + 1;
    end;

    -- place the headers the decision takes
    for p: Place do
      if taking[p] then
        c := place[p].class;
        if place[p].ahead != 0 then
          error "header sent out of order";
        end;
        credit[c] := credit[c] - 1;
        held[c] := held[c] - 1;
        if !frees_at_read() then
          desc_free[place[p].index] := true;
          undefine desc_class[place[p].index];
          undefine desc_ahead[place[p].index];
        end;

        -- age the younger messages of the class
        for d: Desc do
          if !desc_free[d] & !isundefined(desc_ahead[d]) then
            if desc_class[d] = c & desc_ahead[d] > 0 then
              desc_ahead[d] := desc_ahead[d] - 1;
            end;
          end;
        end;
      end;
    end;

    -- update the places
    for p: Place do
      if read & p = at then
        place[p].valid := true;
        place[p].class := pick;
        place[p].landed := false;
        place[p].ahead := fetched_ahead;
        if frees_at_read() & FAULT != 5 then
          undefine place[p].index;
        else
          place[p].index := fetched;
        end;
      elsif taking[p] then
        undefine place[p];
        place[p].valid := false;
      elsif place[p].valid then
        place[p].landed := true;
      end;
    end;
    if read then
      pointer := (pick + 1) % CLASSES;
    end;

    -- clear the counters at link-down
    if down then
      link_downs_left := link_downs_left - 1;
      for j: Class do
        credit[j] := 0;
      end;
    end;

    -- keep the removed class for one edge, for the grant's cover
    if rotate then
      removed := out;
    else
      undefine removed;
    end;
  end;
end;

-- List walks

function listed(c: Class): Count;
var
  n: Count;
  x: Desc;
  done: boolean;
begin
  n := 0;
  done := !queued[c];
  if !done then
    x := fetch[c];
  end;
  for step: 1..DESCRIPTORS do
    if !done then
      n := n + 1;
      if x = tail[c] then
        done := true;
      elsif isundefined(next[x]) then
        error "class list breaks before its tail";
      else
        x := next[x];
      end;
    end;
  end;
  if !done then
    error "class list does not reach its tail";
  end;
  return n;
end;

function in_order(c: Class): boolean;
var
  k: 0..DESCRIPTORS+1;
  x: Desc;
  done: boolean;
begin
  k := 0;
  for p: Place do
    if place[p].valid & place[p].class = c then
      if place[p].ahead != 0 then
        return false;
      end;
      k := 1;
    end;
  end;
  done := !queued[c];
  if !done then
    x := fetch[c];
  end;
  for step: 1..DESCRIPTORS do
    if !done then
      if isundefined(desc_ahead[x]) | isundefined(desc_class[x]) then
        return false;
      end;
      if desc_ahead[x] != k | desc_class[x] != c then
        return false;
      end;
      k := k + 1;
      if x = tail[c] then
        done := true;
      else
        x := next[x];
      end;
    end;
  end;
  return true;
end;

function owners(d: Desc): 0..DESCRIPTORS+LOOKAHEAD;
var
  n: 0..DESCRIPTORS+LOOKAHEAD;
  x: Desc;
  done: boolean;
begin
  n := 0;
  for p: Place do
    if place[p].valid & !isundefined(place[p].index) then
      if place[p].index = d then
        n := n + 1;
      end;
    end;
  end;
  for c: Class do
    done := !queued[c];
    if !done then
      x := fetch[c];
    end;
    for step: 1..DESCRIPTORS do
      if !done then
        if x = d then
          n := n + 1;
        end;
        if x = tail[c] then
          done := true;
        else
          x := next[x];
        end;
      end;
    end;
  end;
  return n;
end;

-- Checks

invariant "no message lost"
  forall c: Class do listed(c) + entries_of(c) >= held[c] end;

invariant "no message duplicated"
  forall c: Class do listed(c) + entries_of(c) <= held[c] end;

invariant "messages of a class stay in order"
  forall c: Class do in_order(c) end;

invariant "every descriptor entry is free or in use exactly once"
  forall d: Desc do desc_free[d] ? owners(d) = 0 : owners(d) = 1 end;

invariant "a class holds at most one entry"
  forall c: Class do entries_of(c) <= 1 end;

invariant "a class that could enter is passed over at most twice"
  FAULT = 2 | forall c: Class do isundefined(passed[c]) | passed[c] <= PASS_LIMIT end;

-- Without rotation a lone message can wait for ever, which the bounded
-- wait reports, so the latency check is left to the variants that rotate.
invariant "a lone message is read at most one edge late"
  !rotates() | forall c: Class do isundefined(late[c]) | late[c] <= (FAULT = 10 ? 0 : LATE_LIMIT) end;

liveness "every class that gets credits can drain"
  forall c: Class do withheld[c] | held[c] = 0 end;

cover "a class that could enter passed over twice"
  exists c: Class do !isundefined(passed[c]) & passed[c] = PASS_LIMIT end;

cover "both places held by blocked entries"
  entries() = LOOKAHEAD & forall p: Place do credit[place[p].class] = 0 end;
