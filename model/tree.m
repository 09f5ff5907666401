-- SIZE
const
  NLEAF        : 4;     -- leaves 0 to 3, one line each, all in the one two-way leaf set
  NNODE        : 6;     -- the leaves and their parents 4 and 5, which share the level-1 row
  FIRST_PARENT : 4;
  MAX_WRITES   : 3;     -- writes in a run, so no counter passes 3
  QUEUE_DEPTH  : 2;
  SLOTS        : 2;     -- fetches in flight
  DRAM_DEPTH   : 3;     -- requests held by the DRAM partner

type
  leaf_t     : 0..NLEAF-1;
  parent_t   : FIRST_PARENT..NNODE-1;
  node_t     : 0..NNODE-1;
  way_t      : 0..1;
  slot_t     : 0..SLOTS-1;
  count_t    : 0..MAX_WRITES;
  counters_t : array [0..1] of count_t;   -- a leaf uses entry 0 only
  op_t       : enum { RD, WR };

  leaf_row : record
    valid    : boolean;
    tag      : leaf_t;
    counter  : count_t;
    dirty    : boolean;
    attached : boolean;
    reserved : boolean;   -- invalid and taken by a fetch in flight
  end;

  parent_row : record
    valid    : boolean;
    tag      : parent_t;
    counter  : counters_t;
    dirty    : boolean;
    children : 0..2;      -- attached leaves only
  end;

  image_t : record
    written : boolean;
    counter : counters_t;
    bind    : count_t;    -- the parent counter that the node MAC was made under
  end;

  write_back_rec : record
    node  : node_t;
    image : image_t;
  end;

  fetch_rec : record
    busy     : boolean;
    node     : node_t;
    way      : way_t;
    expect   : count_t;
    returned : boolean;
    image    : image_t;
  end;

  dram_rec : record
    write : boolean;
    node  : node_t;
    image : image_t;      -- writes only
    slot  : slot_t;       -- reads only
  end;

  request_rec : record
    valid : boolean;
    op    : op_t;
    line  : leaf_t;
  end;

var
  leaf        : array [way_t] of leaf_row;
  lru         : way_t;                         -- the way that a fetch into a full set replaces
  parent      : parent_row;
  top         : counters_t;                    -- always on chip
  mem         : array [node_t] of image_t;
  queue       : array [0..QUEUE_DEPTH-1] of write_back_rec;
  queue_count : 0..QUEUE_DEPTH;
  fetch       : array [slot_t] of fetch_rec;
  dram        : array [0..DRAM_DEPTH-1] of dram_rec;
  dram_count  : 0..DRAM_DEPTH;
  walk        : boolean;                       -- the cached parent is leaving with its subtree
  request     : request_rec;
  written     : array [leaf_t] of count_t;     -- writes answered per line
  writes      : 0..MAX_WRITES;

-- TREE SHAPE
function parent_of(n : node_t) : parent_t;
begin
  return FIRST_PARENT + n / 2;
end;

function slot_of(n : node_t) : 0..1;
begin
  return n % 2;
end;

function is_leaf(n : node_t) : boolean;
begin
  return n < NLEAF;
end;

-- LOOKUP
function holds(w : way_t; l : leaf_t) : boolean;
begin
  return leaf[w].valid & leaf[w].tag = l;
end;

function leaf_cached(l : leaf_t) : boolean;
begin
  return holds(0, l) | holds(1, l);
end;

function way_of(l : leaf_t) : way_t;
begin
  if holds(0, l) then return 0; else return 1; endif;
end;

function parent_cached(p : parent_t) : boolean;
begin
  return parent.valid & parent.tag = p;
end;

function cached(n : node_t) : boolean;
begin
  if is_leaf(n) then
    return leaf_cached(n);
  else
    return parent_cached(n);
  endif;
end;

-- the counter that n's MAC must be made under
function parent_counter(n : node_t) : count_t;
begin
  if is_leaf(n) then
    assert parent_cached(parent_of(n)) "a leaf's parent counter read without its parent";
    return parent.counter[slot_of(n)];
  else
    return top[n - FIRST_PARENT];
  endif;
end;

function queued(n : node_t) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].node = n endexists;
end;

function way_free(w : way_t) : boolean;
begin
  return !leaf[w].valid & !leaf[w].reserved;
end;

function in_flight(n : node_t) : boolean;
begin
  return exists s : slot_t do fetch[s].busy & fetch[s].node = n endexists;
end;

function fill_idle() : boolean;
begin
  return forall s : slot_t do !fetch[s].busy endforall;
end;

function attached_children() : 0..2;
var count : 0..2;
begin
  count := 0;
  for w : way_t do
    if leaf[w].valid & leaf[w].attached then
      if parent_of(leaf[w].tag) = parent.tag then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

function hit(op : op_t; attached : boolean) : boolean;
begin
  return request.valid & request.op = op & leaf_cached(request.line) &
         leaf[way_of(request.line)].attached = attached;
end;

function victim() : way_t;
begin
  if leaf[lru].valid then return lru; else return 1 - lru; endif;
end;

-- ROW STEPS
procedure clear_leaf(w : way_t);
begin
  undefine leaf[w];
  leaf[w].valid := false;
  leaf[w].reserved := false;
end;

procedure clear_parent();
begin
  undefine parent;
  parent.valid := false;
end;

procedure push(n : node_t; c : counters_t; k : count_t);
begin
  assert queue_count < QUEUE_DEPTH "write-back without queue space";
  queue[queue_count].node := n;
  queue[queue_count].image.written := true;
  queue[queue_count].image.counter := c;
  if is_leaf(n) then
    undefine queue[queue_count].image.counter[1];
  endif;
  queue[queue_count].image.bind := k;
  queue_count := queue_count + 1;
end;

-- A dirty leaf raises its counter in the parent and is MACed under the new value.
procedure write_back_leaf(w : way_t);
var s : 0..1;
    c : counters_t;
begin
  assert parent_cached(parent_of(leaf[w].tag)) "a dirty leaf is written back without its parent";
  s := slot_of(leaf[w].tag);
  assert parent.counter[s] < MAX_WRITES "counter range of the model";
  parent.counter[s] := parent.counter[s] + 1;
  parent.dirty := true;
  undefine c;
  c[0] := leaf[w].counter;
  push(leaf[w].tag, c, parent.counter[s]);
  leaf[w].dirty := false;
end;

procedure install_leaf(w : way_t; l : leaf_t; c : count_t);
begin
  assert !leaf[w].valid "install into a taken way";
  leaf[w].reserved := false;
  assert parent_cached(parent_of(l)) "a leaf is installed without its parent";
  leaf[w].valid := true;
  leaf[w].tag := l;
  leaf[w].counter := c;
  leaf[w].dirty := false;
  leaf[w].attached := true;
  parent.children := parent.children + 1;
  lru := 1 - w;
end;

procedure install_parent(p : parent_t; c : counters_t);
begin
  assert !parent.valid "install into a taken parent row";
  parent.valid := true;
  parent.tag := p;
  parent.counter := c;
  parent.dirty := false;
  parent.children := 0;
end;

procedure install(n : node_t; w : way_t; c : counters_t);
begin
  if is_leaf(n) then
    install_leaf(w, n, c[0]);
  else
    install_parent(n, c);
  endif;
end;

function zeros() : counters_t;
var c : counters_t;
begin
  c[0] := 0;
  c[1] := 0;
  return c;
end;

-- START
startstate
begin
  for w : way_t do
    clear_leaf(w);
  endfor;
  lru := 0;
  clear_parent();
  top := zeros();
  for n : node_t do
    undefine mem[n];
    mem[n].written := false;
  endfor;
  undefine queue;
  queue_count := 0;
  for s : slot_t do
    undefine fetch[s];
    fetch[s].busy := false;
  endfor;
  undefine dram;
  dram_count := 0;
  walk := false;
  undefine request;
  request.valid := false;
  for l : leaf_t do
    written[l] := 0;
  endfor;
  writes := 0;
end;

-- VERSION REQUESTS
ruleset op : op_t; l : leaf_t do
  rule "request"
    !request.valid & (op = WR -> writes < MAX_WRITES)
  ==>
  begin
    request.valid := true;
    request.op := op;
    request.line := l;
  end;
endruleset;

-- A read takes the leaf's counter whether the leaf is attached or detached.
rule "read hit"
  hit(RD, true) | hit(RD, false)
==>
var w : way_t;
begin
  w := way_of(request.line);
  if leaf[w].counter != written[request.line] then
    error "a read returns a stale counter";
  endif;
  lru := 1 - w;
  undefine request;
  request.valid := false;
end;

rule "write hit"
  hit(WR, true)
==>
var w : way_t;
begin
  w := way_of(request.line);
  assert leaf[w].counter < MAX_WRITES "counter range of the model";
  leaf[w].counter := leaf[w].counter + 1;
  leaf[w].dirty := true;
  written[request.line] := written[request.line] + 1;
  writes := writes + 1;
  if leaf[w].counter != written[request.line] then
    error "a write returns a counter other than the count of writes";
  endif;
  lru := 1 - w;
  undefine request;
  request.valid := false;
end;

-- A write to a detached leaf attaches it in place once its parent is back, or clears it and
-- takes the miss path. Both are allowed, so both are checked.
rule "attach in place"
  hit(WR, false) & parent_cached(parent_of(request.line))
==>
begin
  leaf[way_of(request.line)].attached := true;
  parent.children := parent.children + 1;
end;

rule "clear for write"
  hit(WR, false)
==>
begin
  assert !leaf[way_of(request.line)].dirty "a dirty detached leaf is cleared";
  clear_leaf(way_of(request.line));
end;

-- FILL ENGINE
-- Any node that is missing under a cached parent may be fetched, on demand or ahead. A leaf
-- takes a free way, way 0 first. A node under a zero counter is created as zeros.
ruleset s : slot_t; n : node_t do
  rule "fetch"
    !fetch[s].busy & !walk & !cached(n) & !in_flight(n) & !queued(n) &
    (is_leaf(n) -> (parent_cached(parent_of(n)) & (way_free(0) | way_free(1)))) &
    (!is_leaf(n) -> (!parent.valid & fill_idle())) &
    dram_count < DRAM_DEPTH
  ==>
  var w : way_t;
      k : count_t;
  begin
    if way_free(0) then w := 0; else w := 1; endif;
    k := parent_counter(n);
    if k = 0 then
      install(n, w, zeros());
    else
      fetch[s].busy := true;
      fetch[s].node := n;
      fetch[s].way := w;
      fetch[s].expect := k;
      fetch[s].returned := false;
      dram[dram_count].write := false;
      dram[dram_count].node := n;
      dram[dram_count].slot := s;
      dram_count := dram_count + 1;
      if is_leaf(n) then
        leaf[w].reserved := true;
        lru := 1 - w;
      endif;
    endif;
  end;
endruleset;

ruleset s : slot_t do
  rule "fetch returns"
    fetch[s].busy & fetch[s].returned
  ==>
  var image : image_t;
  begin
    image := fetch[s].image;
    if !image.written | image.bind != parent_counter(fetch[s].node) |
       image.bind != fetch[s].expect then
      error "a node from honest DRAM fails its MAC";
    endif;
    install(fetch[s].node, fetch[s].way, image.counter);
    undefine fetch[s];
    fetch[s].busy := false;
  end;
endruleset;

-- The victim is the LRU way, or the other one while the LRU way waits for a fetch. A detached
-- victim is clean and leaves by clearing its row. An attached one is written back if dirty and
-- leaves its parent.
rule "leaf eviction"
  !way_free(0) & !way_free(1) & (leaf[0].valid | leaf[1].valid) &
  (leaf[victim()].dirty -> queue_count < QUEUE_DEPTH)
==>
var w : way_t;
begin
  w := victim();
  if leaf[w].attached then
    if leaf[w].dirty then
      write_back_leaf(w);
    endif;
    assert parent_cached(parent_of(leaf[w].tag)) "an attached leaf without its parent";
    parent.children := parent.children - 1;
  else
    assert !leaf[w].dirty "a dirty detached leaf is cleared";
  endif;
  clear_leaf(w);
end;

-- WALK
-- A leaf parent starts to leave only with no fetch in flight, and no fetch starts until it has
-- left, because a leaf fetch that returns after its parent has gone has no counter to check.
-- Writes, leaf evictions and attaching in place may still run beside it.
rule "walk start"
  fill_idle() & !walk & parent.valid
==>
begin
  walk := true;
end;

-- Each attached child is written back if dirty and detached, and stays cached clean.
ruleset w : way_t do
  rule "walk detach"
    walk & leaf[w].valid & leaf[w].attached & (leaf[w].dirty -> queue_count < QUEUE_DEPTH)
  ==>
  begin
    assert parent_cached(parent_of(leaf[w].tag)) "an attached leaf without its parent";
    if leaf[w].dirty then
      write_back_leaf(w);
    endif;
    leaf[w].attached := false;
    parent.children := parent.children - 1;
  end;
endruleset;

rule "walk ends"
  walk & parent.children = 0 & (parent.dirty -> queue_count < QUEUE_DEPTH)
==>
var s : 0..1;
begin
  if parent.dirty then
    s := parent.tag - FIRST_PARENT;
    assert top[s] < MAX_WRITES "counter range of the model";
    top[s] := top[s] + 1;
    push(parent.tag, parent.counter, top[s]);
  endif;
  clear_parent();
  walk := false;
end;

-- WRITE-BACK QUEUE AND DRAM
rule "write-back sent"
  queue_count > 0 & dram_count < DRAM_DEPTH
==>
begin
  dram[dram_count].write := true;
  dram[dram_count].node := queue[0].node;
  dram[dram_count].image := queue[0].image;
  dram_count := dram_count + 1;
  for i := 0 to QUEUE_DEPTH-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- The partner performs requests to one node in order and others in any order.
ruleset i : 0..DRAM_DEPTH-1 do
  rule "DRAM performs"
    i < dram_count & !(exists j : 0..DRAM_DEPTH-1 do j < i & dram[j].node = dram[i].node endexists)
  ==>
  var d : dram_rec;
  begin
    d := dram[i];
    for j := 0 to DRAM_DEPTH-2 do
      if j >= i then
        dram[j] := dram[j+1];
      endif;
    endfor;
    undefine dram[DRAM_DEPTH-1];
    dram_count := dram_count - 1;
    if d.write then
      mem[d.node] := d.image;
    else
      assert fetch[d.slot].busy & !fetch[d.slot].returned & fetch[d.slot].node = d.node
        "a read answer without its fetch";
      fetch[d.slot].returned := true;
      fetch[d.slot].image := mem[d.node];
    endif;
  end;
endruleset;

-- PROPERTIES
invariant "a detached leaf is clean"
  forall w : way_t do
    (leaf[w].valid & !leaf[w].attached) -> !leaf[w].dirty
  endforall;

invariant "a dirty or attached leaf has its parent cached"
  forall w : way_t do
    (leaf[w].valid & (leaf[w].dirty | leaf[w].attached)) -> parent_cached(parent_of(leaf[w].tag))
  endforall;

invariant "the child count is the number of attached leaves"
  parent.valid -> parent.children = attached_children();

invariant "a leaf is cached once"
  !(leaf[0].valid & leaf[1].valid & leaf[0].tag = leaf[1].tag);

liveness "every request can be answered"
  !request.valid;

cover "a read hits a detached leaf"
  hit(RD, false);

cover "a write waits on a detached leaf"
  hit(WR, false);

cover "leaves of both parents are cached"
  leaf[0].valid & leaf[1].valid & parent_of(leaf[0].tag) != parent_of(leaf[1].tag);

cover "a detached leaf is cached beside its reloaded parent"
  exists w : way_t do
    leaf[w].valid & !leaf[w].attached & parent_cached(parent_of(leaf[w].tag)) & !walk
  endexists;

cover "the queue is full during a walk"
  walk & queue_count = QUEUE_DEPTH;

cover "a node is fetched under a counter of 2"
  exists s : slot_t do fetch[s].busy & fetch[s].expect = 2 endexists;

cover "two leaves are fetched together"
  fetch[0].busy & fetch[1].busy;
