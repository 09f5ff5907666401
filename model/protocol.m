-- SIZE AND VARIANTS
const
  NLINE       : 2;      -- lines of the one page
  NKEY        : 2;      -- key IDs
  NVAL        : 3;      -- data values, 0 is the all-zero line
  MAXTX       : 3;      -- fabric requests in a run
  MAXREKEY    : 1;
  MAXRESET    : 1;
  MAXEVICT    : 2;      -- bitmap cache evictions, standing in for conflicts with other pages
  NWAY        : 2;
  DQ          : 4;      -- requests held by the DRAM partner
  DR          : 3;      -- responses held by the DRAM partner
  BQ          : 3;      -- bitmap requests from the slice to the top

  -- Each of these set the other way brings back a fault that the model finds.
  KEYED_TAGS  : false;  -- bitmap tags hold the key ID
  WRITE_AFTER_READ_ORDER : true;  -- a write's DRAM request waits for an earlier same-line read's
  USE_NONCE   : true;   -- the boot nonce enters every counter block

type
  line_t  : scalarset(NLINE);
  key_t   : scalarset(NKEY);
  val_t   : 0..NVAL-1;
  ver_t   : 0..MAXTX;
  gen_t   : 0..MAXREKEY;
  boot_t  : 0..MAXRESET;
  tx_t    : 0..MAXTX-1;
  way_t   : 0..NWAY-1;
  word_t  : array [line_t] of boolean;   -- true: line known zero

  op_t     : enum { RD, WR };
  status_t : enum { OK, INTEGRITY };
  txst_t   : enum { T_NONE, T_FAB, T_STEERED, T_WAIT, T_DRAM, T_DONE, T_LOST };
  tree_t   : enum { TB_IDLE, TB_RMW, TB_FILL };

  -- DRAM cell: data line or bitmap line, with what its MAC binds
  cell_t : record
    written : boolean;
    val     : val_t;
    key     : key_t;
    gen     : gen_t;
    ver     : ver_t;
    nonce   : boot_t;
    word    : word_t;
  end;

  tx_rec : record
    st      : txst_t;
    op      : op_t;
    line    : line_t;
    key     : key_t;
    val     : val_t;
    ctxq    : boolean;   -- ctx on its way to the slice
    ctx     : boolean;   -- ctx arrived
    gen     : gen_t;
    ver     : ver_t;
    nonce   : boot_t;
    exp_st  : status_t;
    exp_val : val_t;
  end;

  way_rec : record
    valid   : boolean;
    filling : boolean;
    key     : key_t;
    word    : word_t;
    dirty   : boolean;
  end;

  dreq_rec : record
    write : boolean;
    bl    : boolean;   -- the bitmap line, else a data line
    line  : line_t;
    cell  : cell_t;
    tree  : boolean;
    tx    : tx_t;
  end;

  drsp_rec : record
    cell : cell_t;
    tree : boolean;
    tx   : tx_t;
  end;

  breq_rec : record
    write : boolean;
    word  : word_t;
    way   : way_t;
  end;

  bfill_rec : record
    word : word_t;
    way  : way_t;
  end;

  ref_rec : record
    val : val_t;
    key : key_t;
    gen : gen_t;
  end;

var
  tx      : array [tx_t] of tx_rec;
  ref     : array [line_t] of ref_rec;      -- last accepted write of each line since the last reset
  lver    : array [line_t] of ver_t;        -- data counters (leaf counters, kept exact)
  bver    : ver_t;                          -- counter of the bitmap line
  keygen  : array [key_t] of gen_t;
  rekey   : key_t;                          -- undefined while no rekey is held
  rekeys  : 0..MAXREKEY;
  resets  : 0..MAXRESET;
  boot    : boot_t;
  evicts  : 0..MAXEVICT;

  way     : array [way_t] of way_rec;
  bq      : array [0..BQ-1] of breq_rec;
  bcount  : 0..BQ;
  bfill   : array [0..BQ-1] of bfill_rec;
  fcount  : 0..BQ;

  tstate  : tree_t;
  tword   : word_t;
  tway    : way_t;

  mem     : array [line_t] of cell_t;
  bmem    : cell_t;
  dq      : array [0..DQ-1] of dreq_rec;
  dcount  : 0..DQ;
  dr      : array [0..DR-1] of drsp_rec;
  rcount  : 0..DR;

  -- highest counter used with each nonce, for the keystream and pad uniqueness check
  used    : array [line_t] of array [boot_t] of ver_t;
  usedb   : array [boot_t] of ver_t;

-- FUNCTIONS
function nonce_of(b : boot_t) : boot_t;
begin
  if USE_NONCE then
    return b;
  else
    return 0;
  endif;
end;

function all_ones() : word_t;
var w : word_t;
begin
  for l : line_t do
    w[l] := true;
  endfor;
  return w;
end;

function way_hit(k : key_t) : 0..NWAY;
begin
  for w : way_t do
    if way[w].valid & (!KEYED_TAGS | way[w].key = k) then
      return w;
    endif;
  endfor;
  return NWAY;
end;

function fill_pending(k : key_t) : boolean;
begin
  return exists w : way_t do way[w].filling & (!KEYED_TAGS | way[w].key = k) endexists;
end;

function free_way() : 0..NWAY;
begin
  for w : way_t do
    if !way[w].valid & !way[w].filling then
      return w;
    endif;
  endfor;
  return NWAY;
end;

-- Same-line requests ahead of t in the slice that have not sent their DRAM request or bitmap update.
function blocked(t : tx_t) : boolean;
begin
  return exists u : tx_t do
    u < t & tx[u].st = T_WAIT & tx[u].line = tx[t].line &
    (tx[u].op = WR | (tx[t].op = WR & WRITE_AFTER_READ_ORDER))
  endexists;
end;

procedure drop_tx(t : tx_t; st : txst_t);
begin
  undefine tx[t];
  tx[t].st := st;
  tx[t].ctxq := false;
  tx[t].ctx := false;
end;

procedure answer(t : tx_t; s : status_t; v : val_t);
begin
  assert tx[t].st = T_WAIT | tx[t].st = T_DRAM "answer to a request that is not open";
  if s != tx[t].exp_st then
    error "wrong status";
  endif;
  if s = OK & v != tx[t].exp_val then
    error "read returned other data than the last write";
  endif;
  if tx[t].ctx then
    drop_tx(t, T_DONE);
  else
    tx[t].st := T_DONE;
  endif;
end;

procedure dram_push(write : boolean; l : line_t; c : cell_t; t : tx_t);
begin
  assert dcount < DQ "DRAM request without credit";
  dq[dcount].write := write;
  dq[dcount].bl := false;
  dq[dcount].line := l;
  if write then
    dq[dcount].cell := c;
  endif;
  dq[dcount].tree := false;
  dq[dcount].tx := t;
  dcount := dcount + 1;
end;

procedure dram_push_bitmap(write : boolean; c : cell_t);
begin
  assert dcount < DQ "DRAM request without credit";
  dq[dcount].write := write;
  dq[dcount].bl := true;
  if write then
    dq[dcount].cell := c;
  endif;
  dq[dcount].tree := true;
  dcount := dcount + 1;
end;

procedure bitmap_write(w : word_t);
var c : cell_t;
begin
  assert bver > usedb[nonce_of(boot)] "bitmap line pad block used twice";
  usedb[nonce_of(boot)] := bver;
  undefine c;
  c.written := true;
  c.word := w;
  c.ver := bver;
  c.nonce := nonce_of(boot);
  dram_push_bitmap(true, c);
end;

function same_addr(a : dreq_rec; b : dreq_rec) : boolean;
begin
  if a.bl | b.bl then
    return a.bl = b.bl;
  endif;
  return a.line = b.line;
end;

function cell_verifies(c : cell_t; v : ver_t) : boolean;
begin
  if !c.written then
    return false;
  endif;
  return c.ver = v & c.nonce = nonce_of(boot);
end;

function all_quiet() : boolean;
begin
  return (forall t : tx_t do tx[t].st = T_DONE | tx[t].st = T_LOST endforall) &
         !(exists t : tx_t do tx[t].ctxq endexists) &
         dcount = 0 & rcount = 0 & bcount = 0 & fcount = 0 & tstate = TB_IDLE & isundefined(rekey);
end;

-- START
startstate
begin
  for t : tx_t do
    drop_tx(t, T_NONE);
  endfor;
  for l : line_t do
    undefine ref[l];
    ref[l].val := 0;
    lver[l] := 0;
    for b : boot_t do
      used[l][b] := 0;
    endfor;
  endfor;
  for b : boot_t do
    usedb[b] := 0;
  endfor;
  bver := 0;
  for k : key_t do
    keygen[k] := 0;
  endfor;
  undefine rekey;
  rekeys := 0;
  resets := 0;
  boot := 0;
  evicts := 0;
  for w : way_t do
    undefine way[w];
    way[w].valid := false;
    way[w].filling := false;
  endfor;
  undefine bq;
  bcount := 0;
  undefine bfill;
  fcount := 0;
  tstate := TB_IDLE;
  undefine tword;
  undefine tway;
  for l : line_t do
    undefine mem[l];
    mem[l].written := false;
  endfor;
  undefine bmem;
  bmem.written := false;
  undefine dq;
  dcount := 0;
  undefine dr;
  rcount := 0;
end;

-- FABRIC
ruleset op : op_t; l : line_t; k : key_t; v : val_t do
  rule "fabric request"
    exists t : tx_t do tx[t].st = T_NONE endexists &
    (op = WR | v = 0)
  ==>
  var t : tx_t;
      found : boolean;
  begin
    found := false;
    for u : tx_t do
      if tx[u].st = T_NONE & !found then
        t := u;
        found := true;
      endif;
    endfor;
    tx[t].st := T_FAB;
    tx[t].op := op;
    tx[t].line := l;
    tx[t].key := k;
    if op = WR then
      tx[t].val := v;
    endif;
  end;
endruleset;

-- STEERING
-- Key, version and the expected answer are fixed here, in fabric order.
ruleset t : tx_t do
  rule "steer"
    tx[t].st = T_FAB &
    !(exists u : tx_t do u < t & tx[u].st = T_FAB endexists)
  ==>
  begin
    alias r : tx[t] do
      r.gen := keygen[r.key];
      r.nonce := nonce_of(boot);
      if r.op = WR then
        lver[r.line] := lver[r.line] + 1;
        r.ver := lver[r.line];
        r.exp_st := OK;
        r.exp_val := 0;
        ref[r.line].val := r.val;
        ref[r.line].key := r.key;
        ref[r.line].gen := r.gen;
      else
        r.ver := lver[r.line];
        if ref[r.line].val = 0 then
          r.exp_st := OK;
          r.exp_val := 0;
        elsif ref[r.line].key = r.key & ref[r.line].gen = r.gen then
          r.exp_st := OK;
          r.exp_val := ref[r.line].val;
        else
          r.exp_st := INTEGRITY;
        endif;
      endif;
      r.st := T_STEERED;
      r.ctxq := true;
    endalias;
  end;
endruleset;

-- SLICE
ruleset t : tx_t do
  rule "slice takes header"
    tx[t].st = T_STEERED &
    !(exists u : tx_t do u < t & tx[u].st = T_STEERED endexists)
  ==>
  begin
    tx[t].st := T_WAIT;
  end;

  rule "slice takes ctx"
    tx[t].ctxq &
    !(exists u : tx_t do u < t & tx[u].ctxq endexists) &
    tx[t].st != T_STEERED
  ==>
  begin
    tx[t].ctxq := false;
    if tx[t].st = T_DONE then
      drop_tx(t, T_DONE);
    else
      tx[t].ctx := true;
    endif;
  end;

  rule "bitmap miss"
    tx[t].st = T_WAIT &
    way_hit(tx[t].key) = NWAY &
    !fill_pending(tx[t].key) &
    free_way() != NWAY &
    bcount < BQ
  ==>
  var w : way_t;
  begin
    w := free_way();
    way[w].filling := true;
    if KEYED_TAGS then
      way[w].key := tx[t].key;
    endif;
    bq[bcount].write := false;
    bq[bcount].way := w;
    bcount := bcount + 1;
  end;

  rule "write sent"
    tx[t].st = T_WAIT & tx[t].op = WR & tx[t].ctx &
    way_hit(tx[t].key) != NWAY &
    !blocked(t) &
    (tx[t].val = 0 | dcount < DQ)
  ==>
  var w : way_t;
      c : cell_t;
  begin
    alias r : tx[t] do
      assert r.gen = keygen[r.key] "write with a retired key after its rekey";
      w := way_hit(r.key);
      way[w].word[r.line] := (r.val = 0);
      way[w].dirty := true;
      if r.val != 0 then
        assert r.ver > used[r.line][r.nonce] "counter block used twice (keystream and pad reuse)";
        used[r.line][r.nonce] := r.ver;
        undefine c;
        c.written := true;
        c.val := r.val;
        c.key := r.key;
        c.gen := r.gen;
        c.ver := r.ver;
        c.nonce := r.nonce;
        dram_push(true, r.line, c, t);
      endif;
      answer(t, OK, 0);
    endalias;
  end;

  rule "read sent"
    tx[t].st = T_WAIT & tx[t].op = RD &
    way_hit(tx[t].key) != NWAY &
    !blocked(t) &
    dcount < DQ
  ==>
  var c : cell_t;
  begin
    if way[way_hit(tx[t].key)].word[tx[t].line] then
      answer(t, OK, 0);
    else
      undefine c;
      dram_push(false, tx[t].line, c, t);
      tx[t].st := T_DRAM;
    endif;
  end;
endruleset;

ruleset w : way_t do
  rule "bitmap evict"
    way[w].valid & evicts < MAXEVICT & (!way[w].dirty | bcount < BQ)
  ==>
  begin
    if way[w].dirty then
      bq[bcount].write := true;
      bq[bcount].word := way[w].word;
      bcount := bcount + 1;
    endif;
    undefine way[w];
    way[w].valid := false;
    way[w].filling := false;
    evicts := evicts + 1;
  end;
endruleset;

rule "bitmap fill arrives"
  fcount > 0
==>
begin
  alias w : way[bfill[0].way] do
    assert w.filling "fill for a way that asked for none";
    w.filling := false;
    w.valid := true;
    w.word := bfill[0].word;
    w.dirty := false;
  endalias;
  for i : 0..BQ-2 do
    bfill[i] := bfill[i+1];
  endfor;
  undefine bfill[BQ-1];
  fcount := fcount - 1;
end;

-- TREE SEQUENCER, BITMAP LINES
-- A counter of zero means never written, so the line reads as all ones without DRAM.
rule "tree takes bitmap request"
  tstate = TB_IDLE & bcount > 0 & dcount < DQ & fcount < BQ
==>
var c : cell_t;
begin
  undefine c;
  if bq[0].write then
    if bver = 0 then
      bver := bver + 1;
      bitmap_write(bq[0].word);
    else
      tword := bq[0].word;
      tstate := TB_RMW;
      dram_push_bitmap(false, c);
    endif;
  else
    if bver = 0 then
      bfill[fcount].word := all_ones();
      bfill[fcount].way := bq[0].way;
      fcount := fcount + 1;
    else
      tway := bq[0].way;
      tstate := TB_FILL;
      dram_push_bitmap(false, c);
    endif;
  endif;
  for i : 0..BQ-2 do
    bq[i] := bq[i+1];
  endfor;
  undefine bq[BQ-1];
  bcount := bcount - 1;
end;

-- DRAM PARTNER
-- Requests to different lines complete in any order, those to one line in order.
ruleset i : 0..DQ-1 do
  rule "dram serves"
    i < dcount &
    !(exists j : 0..DQ-1 do j < i & same_addr(dq[j], dq[i]) endexists) &
    (dq[i].write | rcount < DR)
  ==>
  begin
    if dq[i].write & dq[i].bl then
      bmem := dq[i].cell;
    elsif dq[i].write then
      mem[dq[i].line] := dq[i].cell;
    else
      if dq[i].bl then
        dr[rcount].cell := bmem;
      else
        dr[rcount].cell := mem[dq[i].line];
      endif;
      dr[rcount].tree := dq[i].tree;
      if !dq[i].tree then
        dr[rcount].tx := dq[i].tx;
      endif;
      rcount := rcount + 1;
    endif;
    for j : 0..DQ-2 do
      if j >= i then
        dq[j] := dq[j+1];
      endif;
    endfor;
    undefine dq[DQ-1];
    dcount := dcount - 1;
  end;
endruleset;

procedure remove_rsp(j : 0..DR-1);
begin
  for k : 0..DR-2 do
    if k >= j then
      dr[k] := dr[k+1];
    endif;
  endfor;
  undefine dr[DR-1];
  rcount := rcount - 1;
end;

ruleset j : 0..DR-1 do
  rule "dram response to slice"
    j < rcount & !dr[j].tree & (tx[dr[j].tx].st != T_DRAM | tx[dr[j].tx].ctx)
  ==>
  var t : tx_t;
      c : cell_t;
  begin
    t := dr[j].tx;
    c := dr[j].cell;
    if tx[t].st != T_DRAM then
      error "DRAM response for a slice tag with no read open";
    endif;
    if cell_verifies(c, tx[t].ver) & c.key = tx[t].key & c.gen = tx[t].gen then
      answer(t, OK, c.val);
    else
      answer(t, INTEGRITY, 0);
    endif;
    remove_rsp(j);
  end;

  rule "dram response to tree"
    j < rcount & dr[j].tree & dcount < DQ & fcount < BQ
  ==>
  var c : cell_t;
  begin
    c := dr[j].cell;
    if tstate = TB_IDLE then
      error "DRAM response for the tree with no read open";
    endif;
    if !cell_verifies(c, bver) then
      error "bitmap line failed its MAC";
    endif;
    if tstate = TB_RMW then
      bver := bver + 1;
      bitmap_write(tword);
      undefine tword;
    else
      bfill[fcount].word := c.word;
      bfill[fcount].way := tway;
      fcount := fcount + 1;
      undefine tway;
    endif;
    tstate := TB_IDLE;
    remove_rsp(j);
  end;
endruleset;

-- REKEY
-- The swap waits until no write that read the old key is between steering and its DRAM request.
-- Requests keep flowing, so those steered during the hold read the old key and hold the swap.
ruleset k : key_t do
  rule "rekey starts"
    rekeys < MAXREKEY & isundefined(rekey)
  ==>
  begin
    rekey := k;
  end;
endruleset;

rule "rekey swaps key"
  !isundefined(rekey) &
  !(exists t : tx_t do
      (tx[t].st = T_STEERED | tx[t].st = T_WAIT) & tx[t].op = WR & tx[t].key = rekey
    endexists)
==>
begin
  keygen[rekey] := keygen[rekey] + 1;
  rekeys := rekeys + 1;
  undefine rekey;
end;

-- RESET
-- rst_n alone. Firmware loads the same keys and a new boot nonce. The partner discards every
-- request and response of the old generation except writes it already accepted.
rule "rst_n"
  resets < MAXRESET
==>
var k : 0..DQ;
begin
  resets := resets + 1;
  boot := boot + 1;
  for t : tx_t do
    if tx[t].st != T_NONE & tx[t].st != T_DONE & tx[t].st != T_LOST then
      drop_tx(t, T_LOST);
    elsif tx[t].st = T_DONE then
      drop_tx(t, T_DONE);
    endif;
  endfor;
  for l : line_t do
    undefine ref[l];
    ref[l].val := 0;
    lver[l] := 0;
  endfor;
  bver := 0;
  undefine rekey;
  for w : way_t do
    undefine way[w];
    way[w].valid := false;
    way[w].filling := false;
  endfor;
  undefine bq;
  bcount := 0;
  undefine bfill;
  fcount := 0;
  tstate := TB_IDLE;
  undefine tword;
  undefine tway;
  undefine dr;
  rcount := 0;
  k := 0;
  for i : 0..DQ-1 do
    if i < dcount & dq[i].write then
      dq[k] := dq[i];
      k := k + 1;
    endif;
  endfor;
  for i : 0..DQ-1 do
    if i >= k then
      undefine dq[i];
    endif;
  endfor;
  dcount := k;
end;

-- END OF RUN
rule "quiet"
  all_quiet()
==>
begin
end;

invariant "one page has one bitmap entry"
  KEYED_TAGS | !(exists w : way_t do exists v : way_t do
    w != v & (way[w].valid | way[w].filling) & (way[v].valid | way[v].filling) endexists endexists);
