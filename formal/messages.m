-- Message and credit model

const
  -- sizes
  CLASSES: 2;
  REQUEST: 0;
  RESPONSE: 1;
  DESCRIPTORS: 3;
  CELLS: 4;
  IMAGE_CREDITS: 2 * CELLS;
  MAX_IMAGES: 3;
  HEADER_RESERVE: 1;
  IMAGE_RESERVE: MAX_IMAGES + 1;
  PARTNER_CREDITS: 2;

  -- A reset budget runs out on every path, and a core reset brings back
  -- the start state, so the deadlock and drain checks see every queue
  -- state with no reset left to rescue it.
  LINK_DOWNS: 1;
  CORE_RESETS: 1;

  -- Set FAULT to break one rule on purpose: 1 drops the class reserve,
  -- 2 charges an odd image count unrounded, 3 keeps a half-sent message
  -- over link-down, 4 clears the link-partner credits at link-up.
  FAULT: 0;

type
  -- Descriptors and cells are scalarsets, so symmetry reduction merges
  -- states that differ only in which one was taken. Taking the first free
  -- one keeps that sound, because all free ones are alike.
  Class: 0..CLASSES-1;
  Desc: scalarset(DESCRIPTORS);
  Half: 0..1;
  Cell: scalarset(CELLS);
  Count: 1..MAX_IMAGES;
  Index: 0..MAX_IMAGES-1;
  Credits: 0..IMAGE_CREDITS;

  Image: record
    owner: Desc;
    class: Class;
    index: Index;
    images: Count;
  end;

  Place: record
    half: Half;
    cell: Cell;
  end;

  Descriptor: record
    class: Class;
    images: Count;
    ahead: 0..DESCRIPTORS-1;
    place: array [Index] of Place;
    next: Desc;
  end;

  Reception: record
    owner: Desc;
    index: Index;
    images: Count;
  end;

var
  -- crossbar
  xb_headers: array [Class] of 0..DESCRIPTORS;
  xb_images: array [Class] of Credits;

  -- queue storage and lists
  desc_free: array [Desc] of boolean;
  desc: array [Desc] of Descriptor;
  cell_free: array [Half] of array [Cell] of boolean;
  cell: array [Half] of array [Cell] of Image;
  head: array [Class] of Desc;
  tail: array [Class] of Desc;
  next_half: Half;
  open: Desc;
  open_index: Index;

  -- link-partner credits at the port
  lp_credit: array [Class] of 0..PARTNER_CREDITS;
  port_up: boolean;

  -- link and partner
  macro_up: boolean;
  partner_held: array [Class] of 0..PARTNER_CREDITS;
  partner_response: boolean;
  partner_open: Reception;

  link_downs_left: 0..LINK_DOWNS;
  core_resets_left: 0..CORE_RESETS;

-- Crossbar credit rules

function cost(images: Count): Credits;
begin
  if FAULT = 2 then
    return images;
  end;
  return images + images % 2;
end;

function admits(class: Class; images: Count): boolean;
var
  header_sum: 0..64;
  image_sum: 0..64;
  h: 0..16;
  d: 0..16;
begin
  header_sum := 0;
  image_sum := 0;
  for j: Class do
    h := xb_headers[j];
    d := xb_images[j];
    if j = class then
      h := h + 1;
      d := d + cost(images);
    end;
    if FAULT != 1 then
      if h < HEADER_RESERVE then
        h := HEADER_RESERVE;
      end;
      if d < IMAGE_RESERVE then
        d := IMAGE_RESERVE;
      end;
    end;
    header_sum := header_sum + h;
    image_sum := image_sum + d;
  end;
  return header_sum <= DESCRIPTORS & image_sum <= IMAGE_CREDITS;
end;

-- Queue procedures

procedure reset_queue();
begin
  for d: Desc do
    desc_free[d] := true;
    undefine desc[d];
  end;
  for h: Half do
    for x: Cell do
      cell_free[h][x] := true;
      undefine cell[h][x];
    end;
  end;
  for c: Class do
    undefine head[c];
    undefine tail[c];
    lp_credit[c] := 0;
  end;
  next_half := 0;
  undefine open;
  undefine open_index;
end;

function queued(x: Desc; class: Class): boolean;
begin
  return !desc_free[x] & desc[x].class = class & (isundefined(open) | x != open);
end;

procedure free_cell(p: Place);
begin
  if cell_free[p.half][p.cell] then
    error "cell freed twice";
  end;
  cell_free[p.half][p.cell] := true;
  undefine cell[p.half][p.cell];
end;

procedure accept(class: Class; images: Count);
var
  d: Desc;
  found: boolean;
begin
  -- take a descriptor
  found := false;
  for x: Desc do
    if !found & desc_free[x] then
      d := x;
      found := true;
    end;
  end;
  if !found then
    error "message admitted with no free descriptor";
  end;

  -- count the older messages of the class
  desc[d].class := class;
  desc[d].images := images;
  desc[d].ahead := 0;
  for x: Desc do
    if queued(x, class) then
      desc[d].ahead := desc[d].ahead + 1;
    end;
  end;
  desc_free[d] := false;

  -- place images in alternate halves
  for i: Index do
    if i < images then
      found := false;
      for x: Cell do
        if !found & cell_free[next_half][x] then
          cell_free[next_half][x] := false;
          cell[next_half][x].owner := d;
          cell[next_half][x].class := class;
          cell[next_half][x].index := i;
          cell[next_half][x].images := images;
          desc[d].place[i].half := next_half;
          desc[d].place[i].cell := x;
          found := true;
        end;
      end;
      if !found then
        error "queue half has no free cell although credits were granted";
      end;
      next_half := 1 - next_half;
    end;
  end;

  -- join the class list
  if isundefined(head[class]) then
    head[class] := d;
  else
    desc[tail[class]].next := d;
  end;
  tail[class] := d;
end;

procedure free_message(d: Desc);
var
  c: Class;
begin
  -- free the cells
  for i: Index do
    if i < desc[d].images then
      free_cell(desc[d].place[i]);
    end;
  end;

  -- return both credits
  c := desc[d].class;
  if xb_headers[c] = 0 | xb_images[c] < cost(desc[d].images) then
    error "credit return that the crossbar does not expect";
  end;
  xb_headers[c] := xb_headers[c] - 1;
  xb_images[c] := xb_images[c] - cost(desc[d].images);
  desc_free[d] := true;
  undefine desc[d];
end;

-- Link partner checks

procedure receive(image: Image);
begin
  if image.index = 0 then
    -- check a header
    if !isundefined(partner_open.owner) then
      error "header inside an open message";
    end;
    if partner_held[image.class] = 0 then
      error "header without a link-partner credit";
    end;
    partner_held[image.class] := partner_held[image.class] - 1;
    if image.class = RESPONSE then
      partner_response := true;
    end;
    if image.images > 1 then
      partner_open.owner := image.owner;
      partner_open.index := 1;
      partner_open.images := image.images;
    end;
  else
    -- check a data image
    if isundefined(partner_open.owner) then
      error "data image without its header";
    end;
    if image.owner != partner_open.owner | image.index != partner_open.index then
      error "data image of another message";
    end;
    if image.index = partner_open.images - 1 then
      undefine partner_open;
    else
      partner_open.index := partner_open.index + 1;
    end;
  end;
end;

-- Sending

procedure close_open();
begin
  free_message(open);
  undefine open;
  undefine open_index;
end;

procedure send_image();
var
  p: Place;
begin
  p := desc[open].place[open_index];

  -- Deliver the image, or lose it while the link is down. The macro drops
  -- a partial flit and every flit that reaches it while the link is down.
  if macro_up then
    receive(cell[p.half][p.cell]);
  end;

  -- free the message after its last image
  if open_index = desc[open].images - 1 then
    close_open();
  else
    open_index := open_index + 1;
  end;
end;

procedure link_down();
begin
  macro_up := false;
  for c: Class do
    undefine partner_held[c];
  end;
  undefine partner_response;
  undefine partner_open;
end;

startstate "reset"
begin
  for c: Class do
    xb_headers[c] := 0;
    xb_images[c] := 0;
  end;
  reset_queue();
  port_up := false;
  link_down();
  link_downs_left := LINK_DOWNS;
  core_resets_left := CORE_RESETS;
end;

-- Crossbar

ruleset class: Class; images: Count do
  rule "crossbar sends a message"
    admits(class, images)
  ==>
  begin
    cover "response admitted while requests hold all they may"
      class = RESPONSE & xb_headers[REQUEST] = DESCRIPTORS - HEADER_RESERVE & lp_credit[REQUEST] = 0;
    accept(class, images);
    xb_headers[class] := xb_headers[class] + 1;
    xb_images[class] := xb_images[class] + cost(images);
  end;
end;

-- Port

ruleset class: Class do
  rule "port sends a header"
    port_up & isundefined(open) & !isundefined(head[class]) & lp_credit[class] > 0
  ==>
  var
    d: Desc;
  begin
    d := head[class];
    if desc[d].ahead != 0 then
      error "queue sends a class out of order";
    end;
    lp_credit[class] := lp_credit[class] - 1;

    -- leave the class list
    if d = tail[class] then
      undefine head[class];
      undefine tail[class];
    else
      head[class] := desc[d].next;
    end;
    undefine desc[d].next;
    undefine desc[d].ahead;
    open := d;
    open_index := 0;

    -- age the younger messages of the class
    for x: Desc do
      if queued(x, class) then
        desc[x].ahead := desc[x].ahead - 1;
      end;
    end;

    send_image();
  end;
end;

rule "port sends a data image"
  port_up & !isundefined(open)
==>
begin
  send_image();
end;

-- Link partner

-- A grant reaches the counter in the step that makes it. The grant path is
-- one station and the link-state path a synchronizer and a station, so no
-- grant of the old link is still on its way when the port sees link-down.
ruleset class: Class do
  rule "partner grants a credit"
    macro_up & partner_held[class] < PARTNER_CREDITS & (class != REQUEST | partner_response)
  ==>
  begin
    partner_held[class] := partner_held[class] + 1;
    if lp_credit[class] = PARTNER_CREDITS then
      error "link-partner credit counter overflows";
    end;
    lp_credit[class] := lp_credit[class] + 1;

    -- A request credit waits for a response, as a snoop waits for our GO.
    if class = REQUEST then
      partner_response := false;
    end;
  end;
end;

-- Link state

-- The link stays up until the port has seen it up. A shorter pulse would
-- never clear the counters, and old grants would count on the new link.
rule "link goes down"
  macro_up & port_up & link_downs_left > 0
==>
begin
  link_downs_left := link_downs_left - 1;
  link_down();
end;

rule "port sees link-down"
  port_up & !macro_up
==>
begin
  port_up := false;
  if FAULT != 4 then
    for c: Class do
      lp_credit[c] := 0;
    end;
  end;
  if FAULT != 3 & !isundefined(open) then
    cover "half-sent message discarded" open_index > 0;
    close_open();
  end;
end;

rule "link comes up"
  !macro_up & !port_up
==>
begin
  macro_up := true;
  for c: Class do
    partner_held[c] := 0;
  end;
  partner_response := false;
end;

rule "port sees link-up"
  macro_up & !port_up
==>
begin
  port_up := true;
  if FAULT = 4 then
    for c: Class do
      lp_credit[c] := 0;
    end;
  end;
end;

-- Core reset

rule "core reset"
  core_resets_left > 0
==>
begin
  core_resets_left := core_resets_left - 1;
  reset_queue();
  for c: Class do
    xb_headers[c] := 0;
    xb_images[c] := 0;
  end;
  port_up := false;
  link_down();
end;

-- Ownership

function cell_owners(h: Half; x: Cell): 0..DESCRIPTORS;
var
  n: 0..DESCRIPTORS;
begin
  n := 0;
  for d: Desc do
    if !desc_free[d] then
      for i: Index do
        if i < desc[d].images & desc[d].place[i].half = h & desc[d].place[i].cell = x then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

function desc_owners(d: Desc): 0..DESCRIPTORS+1;
var
  n: 0..DESCRIPTORS+1;
  x: Desc;
  done: boolean;
begin
  n := 0;
  if !isundefined(open) & open = d then
    n := n + 1;
  end;
  for c: Class do
    done := isundefined(head[c]);
    if !done then
      x := head[c];
    end;
    for step: Desc do
      if !done then
        if x = d then
          n := n + 1;
        end;
        if x = tail[c] then
          done := true;
        else
          x := desc[x].next;
        end;
      end;
    end;
    if !done then
      error "class list does not reach its tail";
    end;
  end;
  return n;
end;

invariant "every cell is free or owned by exactly one message"
  forall h: Half do forall x: Cell do
    cell_free[h][x] ? cell_owners(h, x) = 0 : cell_owners(h, x) = 1
  end end;

invariant "every descriptor is free or owned by exactly one message"
  forall d: Desc do
    desc_free[d] ? desc_owners(d) = 0 : desc_owners(d) = 1
  end;

-- Data

invariant "stored images are their message's own"
  forall d: Desc do
    !desc_free[d] ->
      forall i: Index do
        i < desc[d].images ->
          cell[desc[d].place[i].half][desc[d].place[i].cell].owner = d
          & cell[desc[d].place[i].half][desc[d].place[i].cell].index = i
      end
  end;

-- Credits

function held_headers(c: Class): 0..DESCRIPTORS;
var
  n: 0..DESCRIPTORS;
begin
  n := 0;
  for d: Desc do
    if !desc_free[d] & desc[d].class = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_images(c: Class): 0..IMAGE_CREDITS*2;
var
  n: 0..IMAGE_CREDITS*2;
begin
  n := 0;
  for d: Desc do
    if !desc_free[d] & desc[d].class = c then
      n := n + cost(desc[d].images);
    end;
  end;
  return n;
end;

invariant "crossbar credits match the queue"
  forall c: Class do
    xb_headers[c] = held_headers(c) & xb_images[c] = held_images(c)
  end;

invariant "link-partner credits match the partner"
  macro_up -> forall c: Class do partner_held[c] = lp_credit[c] end;

-- Progress

liveness "the queue can drain"
  isundefined(open) & forall c: Class do isundefined(head[c]) end;

cover "a queue half is full"
  exists h: Half do forall x: Cell do !cell_free[h][x] end end;
