-- Look-ahead window and slot arbiter model

const
  -- sizes
  CLASSES: 3;
  LOOKAHEAD: 4;
  QUEUED: 1;
  MAX_IMAGES: 2;
  CREDITS: 2;
  FLIT_BEATS: 2;
  SLOTS: 2 * FLIT_BEATS;

  -- Set FAULT to break one rule on purpose: 1 drops the class limit of the
  -- window, 2 applies a flat limit of LOOKAHEAD-2 entries to every class,
  -- 3 leaves a read in flight out of the window count, 4 checks the second
  -- slot of a beat against the credits of the cycle start alone, 5 drops
  -- the half rule.
  FAULT: 0;

type
  Class: 0..CLASSES-1;
  Half: 0..1;
  Count: 1..MAX_IMAGES;
  Slot: 0..SLOTS-1;
  Beat: 0..FLIT_BEATS-1;
  Places: 0..LOOKAHEAD;
  Age: 0..QUEUED+LOOKAHEAD;

  Message: record
    images: Count;
    short: boolean;
    half: Half;
    ahead: Age;
  end;

var
  -- queue lists, entries not yet read
  list: array [Class] of array [0..QUEUED-1] of Message;
  listed: array [Class] of 0..QUEUED;
  ingress_half: Half;

  -- window, oldest entry of each class first
  window: array [Class] of array [0..LOOKAHEAD-1] of Message;
  held: array [Class] of Places;

  -- descriptor read in flight
  reading: boolean;
  read_class: Class;
  read_entry: Message;
  read_next: Class;

  -- slot arbiter
  credit: array [Class] of 0..CREDITS;
  in_flit: boolean;
  chain: boolean;
  beat: Beat;
  open_class: Class;
  open_left: 0..MAX_IMAGES-1;
  open_half: Half;
  slot_next: Class;

  -- receiver and environment
  rx_class: Class;
  rx_left: 0..MAX_IMAGES-1;
  withheld: array [Class] of boolean;

-- Class types

-- Each class sends one kind of message, to keep the state space small: a
-- long header with one data image, a short header alone, and a short
-- header with one data image.
function kind(c: Class; images: Count; short: boolean): boolean;
begin
  switch c
  case 0:
    return images = 2 & !short;
  case 1:
    return images = 1 & short;
  else
    return images = 2 & short;
  end;
end;

-- Only a class of one-image messages can start two messages in a beat, so
-- only it needs a second credit.
function limit(c: Class): 0..CREDITS;
begin
  return c = 1 ? CREDITS : 1;
end;

-- Window occupancy

function occupancy(c: Class): Places;
begin
  if reading & read_class = c & FAULT != 3 then
    return held[c] + 1;
  end;
  return held[c];
end;

function room(c: Class): boolean;
var
  total: 0..2*LOOKAHEAD+CLASSES;
  reserved: 0..2*LOOKAHEAD+CLASSES;
  n: 0..2*LOOKAHEAD;
begin
  total := 0;
  reserved := 0;
  for j: Class do
    n := occupancy(j);
    total := total + n;
    if j = c then
      n := n + 1;
    end;
    if n < 1 then
      n := 1;
    end;
    reserved := reserved + n;
  end;
  if FAULT = 1 | FAULT = 3 then
    return total < LOOKAHEAD;
  elsif FAULT = 2 then
    return total < LOOKAHEAD & occupancy(c) < LOOKAHEAD - 2;
  end;

  -- Reserve one place for every other class, so a class alone holds at
  -- most LOOKAHEAD-2 entries and an absent class always finds a place.
  return reserved <= LOOKAHEAD;
end;

function total(): 0..CLASSES*LOOKAHEAD;
var
  n: 0..CLASSES*LOOKAHEAD;
begin
  n := 0;
  for j: Class do
    n := n + held[j];
  end;
  return n;
end;

function waiting(c: Class): 0..QUEUED+LOOKAHEAD+1;
begin
  if reading & read_class = c then
    return listed[c] + held[c] + 1;
  end;
  return listed[c] + held[c];
end;

-- Receiver checks

procedure receive_header(c: Class; m: Message; s: Slot);
begin
  if rx_left > 0 then
    error "header between a header and its data";
  end;
  if m.ahead != 0 then
    error "class sent out of order";
  end;
  if s = 0 & !m.short then
    error "long header in slot 0";
  end;
  rx_left := m.images - 1;
  if rx_left > 0 then
    rx_class := c;
  end;
end;

procedure receive_data(c: Class; s: Slot);
begin
  if rx_left = 0 | rx_class != c then
    error "data image without its header";
  end;
  if s = 0 then
    error "data image in slot 0";
  end;
  rx_left := rx_left - 1;
  if rx_left = 0 then
    undefine rx_class;
  end;
end;

procedure read_half(h: Half; var used: Half);
begin
  if !isundefined(used) & used = h then
    error "two images from one half of the queue in a beat";
  end;
  used := h;
end;

procedure receive_empty(s: Slot);
begin
  if rx_left > 0 & s != 0 & s != SLOTS - 1 then
    error "empty slot between a header and its data";
  end;
end;

-- Slot decision

-- A flit that starts a chain needs a landed entry; on a chain a class with a
-- credit and a message not yet placed, landed, in flight or listed, will do.
function held_with_credit(): boolean;
begin
  return exists c: Class do waiting(c) > 0 & credit[c] > 0 end;
end;

function wanted(): boolean;
begin
  if !isundefined(open_class) then
    return true;
  end;
  return (exists c: Class do held[c] > 0 & credit[c] > 0 end) | (chain & held_with_credit());
end;

procedure decide(b: Beat);
var
  taken: array [Class] of 0..2;
  spent: array [Class] of 0..2;
  used: Half;
  found: boolean;
  pick: Class;
  s: Slot;
  m: Message;
  c: Class;
begin
  for j: Class do
    taken[j] := 0;
    spent[j] := 0;
  end;
  undefine used;

  for k: 0..1 do
    s := 2 * b + k;
    if s = SLOTS - 1 then
      -- credit field and CRC
      receive_empty(s);
    elsif !isundefined(open_class) then
      if s = 0 then
        receive_empty(s);
      else
        -- continue the open message
        read_half(open_half, used);
        receive_data(open_class, s);
        open_half := 1 - open_half;
        open_left := open_left - 1;
        if open_left = 0 then
          undefine open_class;
          undefine open_left;
          undefine open_half;
        end;
      end;
    else
      -- start the oldest entry of the next class in round robin
      found := false;
      for i: Class do
        c := (slot_next + i) % CLASSES;
        if !found & taken[c] < held[c] then
          m := window[c][taken[c]];
          if (FAULT = 4 ? credit[c] > 0 : credit[c] > spent[c]) & (s != 0 | m.short) then
            if FAULT = 5 | isundefined(used) | used != m.half then
              found := true;
              pick := c;
            else
              cover "candidate passed over for the half rule" true;
            end;
          end;
        end;
      end;
      if found then
        m := window[pick][taken[pick]];
        taken[pick] := taken[pick] + 1;
        spent[pick] := spent[pick] + 1;
        cover "two headers of one class in a beat" spent[pick] = 2;
        cover "long header placed in slot 1" s = 1 & !m.short;
        slot_next := (pick + 1) % CLASSES;
        read_half(m.half, used);
        receive_header(pick, m, s);
        if m.images > 1 then
          open_class := pick;
          open_left := m.images - 1;
          open_half := 1 - m.half;
        end;

        -- age the younger messages of the class
        for x: 0..LOOKAHEAD-1 do
          if x < held[pick] & x >= taken[pick] then
            window[pick][x].ahead := window[pick][x].ahead - 1;
          end;
        end;
        if reading & read_class = pick then
          read_entry.ahead := read_entry.ahead - 1;
        end;
        for x: 0..QUEUED-1 do
          if x < listed[pick] then
            list[pick][x].ahead := list[pick][x].ahead - 1;
          end;
        end;
      else
        receive_empty(s);
      end;
    end;
  end;

  -- spend credits and drop the taken entries
  for j: Class do
    if spent[j] > credit[j] then
      error "link-partner credit overdrawn";
    end;
    credit[j] := credit[j] - spent[j];
    for x: 0..LOOKAHEAD-1 do
      if x + taken[j] < held[j] then
        window[j][x] := window[j][x + taken[j]];
      end;
    end;
    for x: 0..LOOKAHEAD-1 do
      if x >= held[j] - taken[j] & x < held[j] then
        undefine window[j][x];
      end;
    end;
    held[j] := held[j] - taken[j];
  end;
end;

-- A withheld class never gets a link-partner credit, as a request class
-- whose credits wait on a message that cannot leave. Either every class
-- gets credits or only the live one does, because the safety checks need
-- no more than the first and each class drains hardest in the second.
ruleset live: 0..CLASSES do
startstate "reset"
begin
  for c: Class do
    withheld[c] := live < CLASSES & c != live;
  end;
  for c: Class do
    undefine list[c];
    listed[c] := 0;
    undefine window[c];
    held[c] := 0;
    credit[c] := 0;
  end;
  ingress_half := 0;
  reading := false;
  undefine read_class;
  undefine read_entry;
  read_next := 0;
  in_flit := false;
  chain := false;
  undefine beat;
  undefine open_class;
  undefine open_left;
  undefine open_half;
  slot_next := 0;
  undefine rx_class;
  rx_left := 0;
end;
end;

-- Environment

ruleset c: Class do
  rule "partner grants a credit"
    !withheld[c] & credit[c] < limit(c)
  ==>
  begin
    credit[c] := credit[c] + 1;
  end;
end;

ruleset c: Class; images: Count; short: boolean do
  rule "message joins its class list"
    listed[c] < QUEUED & kind(c, images, short)
  ==>
  begin
    list[c][listed[c]].images := images;
    list[c][listed[c]].short := short;
    list[c][listed[c]].half := ingress_half;
    list[c][listed[c]].ahead := waiting(c);
    listed[c] := listed[c] + 1;
    if images % 2 = 1 then
      ingress_half := 1 - ingress_half;
    end;
  end;
end;

-- Clock edge

ruleset ready: boolean do
  rule "clock edge"
    true
  ==>
  var
    read: boolean;
    pick: Class;
    c: Class;
  begin
    -- choose the read from the state before the edge
    read := false;
    for i: Class do
      c := (read_next + i) % CLASSES;
      if !read & listed[c] > 0 & occupancy(c) = 0 & room(c) then
        read := true;
        pick := c;
      end;
    end;
    for i: Class do
      c := (read_next + i) % CLASSES;
      if !read & listed[c] > 0 & room(c) then
        read := true;
        pick := c;
      end;
    end;

    -- decide a beat
    if in_flit then
      decide(beat);
      if beat = FLIT_BEATS - 1 then
        in_flit := false;
        chain := true;
        undefine beat;
      else
        beat := beat + 1;
      end;
    elsif ready & wanted() then
      cover "flit starts with an open message" !isundefined(open_class);
      decide(0);
      in_flit := true;
      beat := 1;
    else
      chain := chain & held_with_credit();
    end;

    -- land the read of the last edge
    if reading then
      if total() = LOOKAHEAD then
        error "read lands in a full window";
      end;
      window[read_class][held[read_class]] := read_entry;
      held[read_class] := held[read_class] + 1;
      reading := false;
      undefine read_class;
      undefine read_entry;
    end;

    -- sample the new read
    if read then
      reading := true;
      read_class := pick;
      read_entry := list[pick][0];
      for x: 0..QUEUED-1 do
        if x + 1 < listed[pick] then
          list[pick][x] := list[pick][x + 1];
        end;
      end;
      listed[pick] := listed[pick] - 1;
      undefine list[pick][listed[pick]];
      read_next := (pick + 1) % CLASSES;
    end;
  end;
end;

-- Checks

invariant "window and read in flight fit the places"
  total() + (reading ? 1 : 0) <= LOOKAHEAD;

invariant "entries of a class are its oldest messages, in order"
  forall c: Class do
    (forall x: 0..LOOKAHEAD-1 do x < held[c] -> window[c][x].ahead = x end)
    & (reading & read_class = c -> read_entry.ahead = held[c])
    & (forall x: 0..QUEUED-1 do x < listed[c] -> list[c][x].ahead = waiting(c) - listed[c] + x end)
  end;

liveness "every class that gets credits can drain"
  forall c: Class do withheld[c] | waiting(c) = 0 end;

cover "window full"
  total() = LOOKAHEAD;
