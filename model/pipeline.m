-- SIZE
const
  NB      : 2;    -- line buffer entries (64)
  NP      : 1;    -- pad slots (24)
  WIN     : 1;    -- host_req credits, and the free window ahead of the allocation pointer (8)
  HCRED   : 1;    -- host_rsp credits (8)
  DCRED   : 5;    -- mem_req beats, a write takes 4 and a read 1 (8)
  NDQ     : 2;    -- requests held by the DRAM partner
  ZQ      : 1;    -- known-zero answers waiting for host_rsp (4)
  NLQ     : 1;    -- lines between keystream and DRAM request (4)
  BLOCKS  : 1;    -- cycles of AES work a line (8)
  TAIL    : 1;    -- cycles from a write's last block to its DRAM request (5)
  NLINE   : 3;    -- lines 0 and 1 in page 0, line 2 in page 1
  NPAGE   : 2;    -- both pages share the one bitmap set of the model

type
  ent_t   : 0..NB-1;
  line_t  : 0..NLINE-1;
  page_t  : 0..NPAGE-1;
  set_t   : 0..0;
  bit_t   : 0..1;
  word_t  : array [bit_t] of boolean;        -- true: line known zero
  req_t   : enum { R_NONE, R_READ, R_WRITE, R_ZERO };
  ev_t    : enum { EV_NONE, EV_CTX, EV_FILL, EV_SERVE0, EV_SERVE1, EV_DELIVER, EV_CREDIT };
  kind_t  : enum { K_NORMAL, K_ZREAD, K_ZWRITE };
  est_t   : enum { E_FREE, E_ARRIVED, E_LOOKUP, E_DECIDED, E_CRYPTO, E_LINE, E_DRAM, E_RETURN };
  cs_t    : enum { CS_IDLE, CS_BLOCKS, CS_RESPOND };
  cst_t   : enum { C_DECIDE, C_WRITEBACK, C_FILL, C_WAIT };

  entry_rec : record
    st     : est_t;
    write  : boolean;
    zero   : boolean;
    line   : line_t;
    kind   : kind_t;
    exp_kz : boolean;        -- known zero, from the writes accepted before this read
  end;

  set_rec : record
    valid : boolean;
    page  : page_t;
    word  : word_t;
    dirty : boolean;
  end;

  lq_rec : record
    ent   : ent_t;
    timer : 0..TAIL;
  end;

  dq_rec : record
    write : boolean;
    line  : line_t;
    ent   : ent_t;
  end;

var
  entry    : array [ent_t] of entry_rec;
  alloc    : ent_t;
  lookup   : ent_t;
  crypto   : ent_t;
  topcred  : 0..WIN;         -- the top's host_req credits
  withheld : 0..WIN;         -- credits the slice owes the top
  ctx_wait : 0..NB;          -- requests whose ctx has not arrived
  ctx_have : 0..NB;          -- ctx arrived and not consumed
  ref      : array [line_t] of boolean;   -- known zero after every accepted write

  -- bitmap cache, one way, two sets
  macro    : array [set_t] of set_rec;
  b_valid  : boolean;
  b_ent    : ent_t;
  b_snap   : set_rec;
  c_valid  : boolean;
  c_ent    : ent_t;
  c_snap   : set_rec;
  c_state  : cst_t;
  c_changed : boolean;
  last_valid : boolean;
  last_set : set_t;
  last     : set_rec;
  write_pending : boolean;
  fill_page : page_t;        -- undefined while no fill is open at the top
  backing  : array [line_t] of boolean;

  -- crypto sequencer and lines in flight
  cs       : cs_t;
  cs_timer : 0..BLOCKS;
  cs_zero  : boolean;        -- the acknowledgement waiting is an all-zero write's
  pads     : 0..NP;
  dcred    : 0..DCRED;
  lq       : array [0..NLQ-1] of lq_rec;
  lqn      : 0..NLQ;
  zq       : 0..ZQ;
  hcred    : 0..HCRED;

  -- DRAM partner and read return
  dq       : array [0..NDQ-1] of dq_rec;
  dqn      : 0..NDQ;
  rsp      : array [0..NB-1] of ent_t;
  rspn     : 0..NB;
  rr       : array [0..NB-1] of ent_t;
  rrn      : 0..NB;

-- FUNCTIONS
function page_of(l : line_t) : page_t;
begin
  if l <= 1 then
    return 0;
  else
    return 1;
  endif;
end;

function bit_of(l : line_t) : bit_t;
begin
  if l = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function set_of(p : page_t) : set_t;
begin
  return 0;
end;

function next(e : ent_t) : ent_t;
begin
  if e = NB-1 then
    return 0;
  else
    return e + 1;
  endif;
end;

function ahead(k : 0..NB-1) : ent_t;
var i : ent_t;
begin
  i := alloc;
  for j : 0..NB-1 do
    if j < k then
      i := next(i);
    endif;
  endfor;
  return i;
end;

-- True when entry u was accepted before entry e, both busy. The oldest possible entry is the
-- one the allocation pointer will take next.
function older(u : ent_t; e : ent_t) : boolean;
var i : ent_t;
begin
  i := alloc;
  for k : 0..NB-1 do
    if i = e then
      return false;
    endif;
    if i = u then
      return true;
    endif;
    i := next(i);
  endfor;
  return false;
end;

procedure free_entry(e : ent_t);
begin
  assert entry[e].st != E_FREE "entry freed twice";
  undefine entry[e];
  entry[e].st := E_FREE;
end;

procedure dram_push(write : boolean; e : ent_t);
begin
  assert dqn < NDQ "DRAM request beyond the partner's depth";
  dq[dqn].write := write;
  dq[dqn].line := entry[e].line;
  dq[dqn].ent := e;
  dqn := dqn + 1;
end;

procedure clear_set(var s : set_rec);
begin
  undefine s;
  s.valid := false;
end;

function holds_pad(e : ent_t) : boolean;
begin
  switch entry[e].st
  case E_LINE, E_DRAM, E_RETURN:
    return true;
  case E_CRYPTO:
    return entry[e].kind = K_NORMAL;
  else
    return false;
  endswitch;
end;

function pad_count() : 0..NB;
var n : 0..NB;
begin
  n := 0;
  for e : ent_t do
    if holds_pad(e) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function drained() : boolean;
begin
  return (forall e : ent_t do entry[e].st = E_FREE endforall) &
         pads = 0 & zq = 0 & lqn = 0 & dqn = 0 & rspn = 0 & rrn = 0 & !b_valid & !c_valid & cs = CS_IDLE;
end;

-- START
startstate
begin
  for e : ent_t do
    undefine entry[e];
    entry[e].st := E_FREE;
  endfor;
  alloc := 0;
  lookup := 0;
  crypto := 0;
  topcred := WIN;
  withheld := 0;
  ctx_wait := 0;
  ctx_have := 0;
  for l : line_t do
    ref[l] := true;
    backing[l] := true;
  endfor;
  for s : set_t do
    clear_set(macro[s]);
  endfor;
  b_valid := false;
  undefine b_ent;
  clear_set(b_snap);
  c_valid := false;
  undefine c_ent;
  clear_set(c_snap);
  c_state := C_DECIDE;
  c_changed := false;
  last_valid := false;
  undefine last_set;
  clear_set(last);
  write_pending := false;
  undefine fill_page;
  cs := CS_IDLE;
  cs_timer := 0;
  cs_zero := false;
  pads := 0;
  dcred := DCRED;
  undefine lq;
  lqn := 0;
  zq := 0;
  hcred := HCRED;
  undefine dq;
  dqn := 0;
  undefine rsp;
  rspn := 0;
  undefine rr;
  rrn := 0;
end;

-- ONE CLOCK CYCLE
ruleset req : req_t; line : line_t; ev : ev_t do
  rule "cycle"
    (req = R_NONE -> line = 0) &
    (req != R_NONE -> topcred > 0)
  ==>
  var fill_now : boolean;
      granted  : boolean;
      e        : ent_t;
      need     : 0..4;
      view     : set_rec;
      hit      : boolean;
      kind     : kind_t;
      complete : boolean;
      fire     : boolean;
      new_last : set_rec;
      wrote    : boolean;
      i        : 0..NDQ-1;
  begin
    -- ENVIRONMENT
    fill_now := false;
    switch ev
    case EV_CTX:
      if ctx_wait > 0 then
        ctx_wait := ctx_wait - 1;
        ctx_have := ctx_have + 1;
      endif;
    case EV_FILL:
      fill_now := !isundefined(fill_page);
    case EV_SERVE0, EV_SERVE1:
      if ev = EV_SERVE0 then
        i := 0;
      else
        i := 1;
      endif;
      -- same-line order kept, other lines in any order
      if i < dqn & !(exists j : 0..NDQ-1 do j < i & dq[j].line = dq[i].line endexists) then
        if dq[i].write then
          dcred := dcred + 4;
        else
          dcred := dcred + 1;
          rsp[rspn] := dq[i].ent;
          rspn := rspn + 1;
        endif;
        for j : 0..NDQ-2 do
          if j >= i then
            dq[j] := dq[j+1];
          endif;
        endfor;
        undefine dq[NDQ-1];
        dqn := dqn - 1;
      endif;
    case EV_DELIVER:
      if rspn > 0 then
        e := rsp[0];
        if entry[e].st != E_DRAM then
          error "DRAM response for an entry with no read open";
        endif;
        entry[e].st := E_RETURN;
        rr[rrn] := e;
        rrn := rrn + 1;
        for j : 0..NB-2 do
          if j + 1 < rspn then
            rsp[j] := rsp[j+1];
          else
            undefine rsp[j];
          endif;
        endfor;
        undefine rsp[NB-1];
        rspn := rspn - 1;
      endif;
    case EV_CREDIT:
      if hcred < HCRED then
        hcred := hcred + 1;
      endif;
    else
    endswitch;

    -- HOST RESPONSES
    -- Read data first, then known-zero answers, then the sequencer's acknowledgements.
    granted := false;
    if hcred > 0 then
      if rrn > 0 then
        e := rr[0];
        free_entry(e);
        assert pads > 0 "pad released twice";
        pads := pads - 1;
        for j : 0..NB-2 do
          if j + 1 < rrn then
            rr[j] := rr[j+1];
          else
            undefine rr[j];
          endif;
        endfor;
        undefine rr[NB-1];
        rrn := rrn - 1;
        hcred := hcred - 1;
      elsif zq > 0 then
        zq := zq - 1;
        hcred := hcred - 1;
      elsif cs = CS_RESPOND then
        granted := true;
        hcred := hcred - 1;
      endif;
    endif;

    -- LINES IN FLIGHT
    -- Lines leave for DRAM in sequencer order.
    for j : 0..NLQ-1 do
      if j < lqn & lq[j].timer > 0 then
        lq[j].timer := lq[j].timer - 1;
      endif;
    endfor;
    if lqn > 0 then
      if lq[0].timer = 0 then
        e := lq[0].ent;
        if entry[e].write then
          dram_push(true, e);
          free_entry(e);
          pads := pads - 1;
        else
          assert !(exists u : ent_t do
                     entry[u].st != E_FREE & older(u, e) & entry[u].write & entry[u].line = entry[e].line &
                     (entry[u].st = E_ARRIVED | entry[u].st = E_LOOKUP | entry[u].kind = K_NORMAL)
                   endexists) "read sent to DRAM ahead of a same-line write";
          dram_push(false, e);
          entry[e].st := E_DRAM;
        endif;
        for j : 0..NLQ-1 do
          if j + 1 < lqn then
            lq[j] := lq[j+1];
          endif;
        endfor;
        undefine lq[NLQ-1];
        lqn := lqn - 1;
      endif;
    endif;

    -- CRYPTO SEQUENCER
    switch cs
    case CS_IDLE:
      e := crypto;
      if entry[e].st = E_DECIDED & ctx_have > 0 then
        switch entry[e].kind
        case K_ZREAD:
          ctx_have := ctx_have - 1;
          free_entry(e);
          crypto := next(crypto);
        case K_ZWRITE:
          ctx_have := ctx_have - 1;
          entry[e].st := E_CRYPTO;
          cs_zero := true;
          cs := CS_RESPOND;
        case K_NORMAL:
          if entry[e].write then
            need := 4;
          else
            need := 1;
          endif;
          -- keystream work waits for a pad slot, DRAM credits and a line record
          if pads < NP & dcred >= need & lqn < NLQ then
            ctx_have := ctx_have - 1;
            pads := pads + 1;
            dcred := dcred - need;
            entry[e].st := E_CRYPTO;
            cs := CS_BLOCKS;
            cs_timer := BLOCKS;
          endif;
        endswitch;
      endif;
    case CS_BLOCKS:
      cs_timer := cs_timer - 1;
      if cs_timer = 0 then
        e := crypto;
        entry[e].st := E_LINE;
        lq[lqn].ent := e;
        if entry[e].write then
          lq[lqn].timer := TAIL;
          cs := CS_RESPOND;
        else
          lq[lqn].timer := 1;
          cs := CS_IDLE;
          crypto := next(crypto);
        endif;
        lqn := lqn + 1;
      endif;
    case CS_RESPOND:
      if granted then
        e := crypto;
        if cs_zero then
          free_entry(e);
        endif;
        cs_zero := false;
        cs := CS_IDLE;
        crypto := next(crypto);
      endif;
    endswitch;

    -- BITMAP CACHE
    -- Stage C decides on its view of the set, which is the last written set when the indices
    -- match, because the macro write of the lookup before it may not have been in its read.
    wrote := write_pending;
    if write_pending then
      macro[last_set] := last;
    endif;
    write_pending := false;
    complete := false;
    if c_valid then
      e := c_ent;
      if last_valid & last_set = set_of(page_of(entry[e].line)) then
        view := last;
      else
        view := c_snap;
      endif;
      hit := view.valid & view.page = page_of(entry[e].line);
      switch c_state
      case C_DECIDE:
        if hit then
          if !entry[e].write then
            if view.word[bit_of(entry[e].line)] then
              kind := K_ZREAD;
            else
              kind := K_NORMAL;
            endif;
            assert (kind = K_ZREAD) = entry[e].exp_kz "known-zero decision differs from the writes before the read";
          elsif entry[e].zero then
            kind := K_ZWRITE;
          else
            kind := K_NORMAL;
          endif;
          if kind != K_ZREAD | zq < ZQ then
            complete := true;
            new_last := view;
            if entry[e].write then
              new_last.word[bit_of(entry[e].line)] := entry[e].zero;
              if view.word[bit_of(entry[e].line)] != entry[e].zero then
                new_last.dirty := true;
              endif;
            endif;
            write_pending := c_changed | (new_last.word[bit_of(entry[e].line)] != view.word[bit_of(entry[e].line)]);
            last_valid := true;
            last_set := set_of(page_of(entry[e].line));
            last := new_last;
            entry[e].kind := kind;
            entry[e].st := E_DECIDED;
            if kind = K_ZREAD then
              zq := zq + 1;
            endif;
          endif;
        else
          if view.valid & view.dirty then
            c_state := C_WRITEBACK;
          else
            c_state := C_FILL;
          endif;
        endif;
      case C_WRITEBACK:
        for l : line_t do
          if page_of(l) = view.page then
            backing[l] := view.word[bit_of(l)];
          endif;
        endfor;
        last_valid := true;
        last_set := set_of(page_of(entry[e].line));
        last := view;
        clear_set(last);
        c_state := C_FILL;
        c_changed := true;
      case C_FILL:
        fill_page := page_of(entry[e].line);
        c_state := C_WAIT;
      case C_WAIT:
        if fill_now then
          last_valid := true;
          last_set := set_of(page_of(entry[e].line));
          undefine last;
          last.valid := true;
          last.page := fill_page;
          for l : line_t do
            if page_of(l) = fill_page then
              last.word[bit_of(l)] := backing[l];
            endif;
          endfor;
          last.dirty := false;
          undefine fill_page;
          c_state := C_DECIDE;
          c_changed := true;
        endif;
      endswitch;
    endif;

    fire := !wrote & !b_valid & (!c_valid | complete) & entry[lookup].st = E_ARRIVED;
    if b_valid then
      c_valid := true;
      c_ent := b_ent;
      c_snap := b_snap;
      c_state := C_DECIDE;
      c_changed := false;
    elsif complete then
      c_valid := false;
      undefine c_ent;
      clear_set(c_snap);
      c_changed := false;
    endif;
    b_valid := fire;
    if fire then
      b_ent := lookup;
      -- the macro's word is only used while nothing has been forwarded yet
      if last_valid then
        clear_set(b_snap);
      else
        b_snap := macro[set_of(page_of(entry[lookup].line))];
      endif;
      entry[lookup].st := E_LOOKUP;
      lookup := next(lookup);
    else
      undefine b_ent;
      clear_set(b_snap);
    endif;

    -- INTAKE
    if req != R_NONE then
      e := alloc;
      assert entry[e].st = E_FREE "request beat found its entry busy";
      entry[e].st := E_ARRIVED;
      entry[e].write := (req != R_READ);
      entry[e].zero := (req = R_ZERO);
      entry[e].line := line;
      if req = R_READ then
        entry[e].exp_kz := ref[line];
      else
        ref[line] := (req = R_ZERO);
      endif;
      alloc := next(alloc);
      topcred := topcred - 1;
      withheld := withheld + 1;
      ctx_wait := ctx_wait + 1;
    endif;

    -- CREDIT RETURN
    -- A credit goes back only while the window of entries ahead of the allocation pointer is free.
    if withheld > 0 & (forall k : 0..WIN-1 do entry[ahead(k)].st = E_FREE endforall) then
      withheld := withheld - 1;
      topcred := topcred + 1;
    endif;
  end;
endruleset;

invariant "pads within the store"
  pads <= NP;

invariant "pad count matches the lines that hold one"
  pads = pad_count();

invariant "host_req credits conserved"
  topcred + withheld = WIN;

liveness "slice drains"
  drained();
