-- reorder pipeline of the top, one rule firing per core cycle, against an
-- asynchronous peer that sends cells over two ports and takes heads back.
-- ser is a checker-only count mod 2*SEQ_M; the hardware sees ser % SEQ_M.

const
  PAIRS: 2;
  PORTS: 2;
  WIN: 2;
  SEQ_M: 6;
  SER_M: 12;
  SKID: 2;
  LOSSES: 0;
  OTHER_CELLS: 2;

type
  pair_t: 0..PAIRS-1;
  port_t: 0..PORTS-1;
  seq_t: 0..SEQ_M-1;
  ser_t: 0..SER_M-1;
  slot_t: 0..WIN-1;
  fill_t: 0..SKID;
  gap_t: 0..PORTS;

  cell_t: record
    pair: pair_t;
    ser: ser_t;
  end;

  cell_reg_t: record
    valid: boolean;
    cell: cell_t;
  end;

  head_reg_t: record
    valid: boolean;
    pair: pair_t;
    ser: ser_t;
  end;

  ser_reg_t: record
    valid: boolean;
    ser: ser_t;
  end;

var
  -- peer engine
  next_ser: array[pair_t] of ser_t;
  peer_ser: array[pair_t] of ser_t;
  on_link: array[port_t] of cell_reg_t;
  head_on_link: array[port_t] of head_reg_t;
  tail_due: boolean;
  losses: 0..LOSSES;
  other_sent: 0..OTHER_CELLS;

  -- rx_merge
  merge: array[port_t] of cell_reg_t;
  spacing: array[port_t] of gap_t;
  write_next: port_t;

  -- reorder buffer and release
  valid: array[pair_t] of array[slot_t] of boolean;
  sram: array[pair_t] of array[slot_t] of cell_t;
  head: array[pair_t] of ser_t;
  tail_valid: array[pair_t] of boolean;
  tail: array[pair_t] of ser_t;
  tail_in: array[pair_t] of ser_reg_t;
  release_next: pair_t;
  read_valid: boolean;
  skid_fill: fill_t;

  -- credit_return
  changed: array[pair_t] of boolean;
  offer_next: port_t;

function seq(s: ser_t): seq_t;
begin
  return s % SEQ_M;
end;

function sdiff(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ_M - b) % SEQ_M;
end;

function gdiff(a: ser_t; b: ser_t): ser_t;
begin
  return (a + SER_M - b) % SER_M;
end;

function after(a: seq_t; b: seq_t): boolean;
begin
  return sdiff(a, b) > 0 & sdiff(a, b) < SEQ_M / 2;
end;

-- peer engine

-- a cell or head is delivered or lost before its pair moves on by
-- SEQ_M - WIN, which the 12-bit field gives at any real latency
function recent(p: pair_t): boolean;
begin
  for l: port_t do
    if head_on_link[l].valid then
      if head_on_link[l].pair = p & gdiff(next_ser[p], head_on_link[l].ser) >= SEQ_M - WIN - 1 then
        return false;
      endif;
    endif;
    if on_link[l].valid then
      if on_link[l].cell.pair = p & gdiff(next_ser[p], on_link[l].cell.ser) >= SEQ_M - WIN - 1 then
        return false;
      endif;
    endif;
    if merge[l].valid then
      if merge[l].cell.pair = p & gdiff(next_ser[p], merge[l].cell.ser) >= SEQ_M - WIN - 1 then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

ruleset p: pair_t; l: port_t do
  rule "peer sends cell"
    sdiff(seq(next_ser[p]), seq(peer_ser[p])) < WIN & !on_link[l].valid & recent(p) &
    (p = 0 | other_sent < OTHER_CELLS)
  ==>
  begin
    if p != 0 then
      other_sent := other_sent + 1;
    endif;
    on_link[l].valid := true;
    on_link[l].cell.pair := p;
    on_link[l].cell.ser := next_ser[p];
    next_ser[p] := (next_ser[p] + 1) % SER_M;
  end;
endruleset;

ruleset l: port_t do
  -- a port completes at most one cell every PORTS core cycles
  rule "port delivers cell"
    on_link[l].valid & spacing[l] = 0
  ==>
  begin
    assert !merge[l].valid "rx_merge stalled a port";
    merge[l] := on_link[l];
    spacing[l] := PORTS;
    on_link[l].valid := false;
    undefine on_link[l].cell;
  end;

  rule "cell lost on link"
    on_link[l].valid & losses < LOSSES
  ==>
  begin
    losses := losses + 1;
    on_link[l].valid := false;
    undefine on_link[l].cell;
    tail_due := true;
  end;

  rule "peer takes head"
    head_on_link[l].valid
  ==>
  var h: seq_t;
  var ph: seq_t;
  begin
    alias m: head_on_link[l]; p: head_on_link[l].pair do
      h := seq(m.ser);
      ph := seq(peer_ser[p]);
      if sdiff(h, ph) > 0 & sdiff(h, ph) <= sdiff(seq(next_ser[p]), ph) then
        assert gdiff(m.ser, peer_ser[p]) <= WIN "late head applied";
        peer_ser[p] := m.ser;
      endif;
      m.valid := false;
      undefine m.pair;
      undefine m.ser;
    endalias;
  end;
endruleset;

rule "peer sends tails"
  tail_due
==>
begin
  tail_due := false;
  for p: pair_t do
    if next_ser[p] != peer_ser[p] then
      tail_in[p].valid := true;
      tail_in[p].ser := next_ser[p];
    endif;
  endfor;
end;

-- core cycle

function oldest(v: array[slot_t] of boolean; h: ser_t): ser_t;
begin
  for d: slot_t do
    if d > 0 & v[(h + d) % WIN] then
      return (h + d) % SER_M;
    endif;
  endfor;
  error "no cell present";
end;

ruleset ready: boolean; expire0: boolean; expire1: boolean do
  rule "core cycle"
  var
    old_valid: array[pair_t] of array[slot_t] of boolean;
    old_head: array[pair_t] of ser_t;
    old_read_valid: boolean;
    old_fill: fill_t;
    release_pair: pair_t;
    releasing: boolean;
    write_port: port_t;
    writing: boolean;
    c: cell_t;
    s: slot_t;
    expire: boolean;
    chosen: boolean;
  begin
    old_valid := valid;
    old_head := head;
    old_read_valid := read_valid;
    old_fill := skid_fill;

    -- credit_return hands a head that changed in an earlier cycle to a
    -- ready port; a head that changes in this cycle keeps its flag, so the
    -- set wins over the clear. the refresh of unchanged heads is left out,
    -- because no head is lost here
    chosen := false;
    for p: pair_t do
      if !chosen & changed[p] then
        for i: port_t do
          if !chosen & !head_on_link[(offer_next + i) % PORTS].valid then
            chosen := true;
            changed[p] := false;
            alias m: head_on_link[(offer_next + i) % PORTS] do
              m.valid := true;
              m.pair := p;
              m.ser := old_head[p];
            endalias;
            offer_next := (offer_next + i + 1) % PORTS;
          endif;
        endfor;
      endif;
    endfor;

    -- output stage, the cells themselves are checked at the read
    if ready & skid_fill > 0 then
      skid_fill := skid_fill - 1;
    endif;

    if old_read_valid then
      assert skid_fill < SKID "skid buffer overflow";
      skid_fill := skid_fill + 1;
      read_valid := false;
    endif;

    -- choose and read, head update visible to the next cycle's choice
    releasing := false;
    if old_fill + (old_read_valid ? 1 : 0) < SKID then
      for i: pair_t do
        if !releasing & old_valid[(release_next + i) % PAIRS][old_head[(release_next + i) % PAIRS] % WIN] then
          releasing := true;
          release_pair := (release_next + i) % PAIRS;
        endif;
      endfor;
    endif;
    if releasing then
      alias p: release_pair do
        s := old_head[p] % WIN;
        c := sram[p][s];
        assert c.pair = p & c.ser = old_head[p] "released cell is not the head cell";
        valid[p][s] := false;
        undefine sram[p][s];
        head[p] := (old_head[p] + 1) % SER_M;
        changed[p] := true;
        read_valid := true;
        release_next := (p + 1) % PAIRS;
      endalias;
    endif;

    -- rx_merge write, round robin over the port registers
    writing := false;
    for i: port_t do
      if !writing & merge[(write_next + i) % PORTS].valid then
        writing := true;
        write_port := (write_next + i) % PORTS;
      endif;
    endfor;
    if writing then
      c := merge[write_port].cell;
      s := c.ser % WIN;
      if sdiff(seq(c.ser), seq(old_head[c.pair])) < WIN & !old_valid[c.pair][s] then
        assert !(releasing & release_pair = c.pair & old_head[c.pair] % WIN = s) "write to the slot being read";
        valid[c.pair][s] := true;
        sram[c.pair][s] := c;
      endif;
      merge[write_port].valid := false;
      undefine merge[write_port].cell;
      write_next := (write_port + 1) % PORTS;
    endif;

    -- reorder timeout; the skip waits a cycle while a cell of the pair is
    -- being written, because that cell may lie inside the skipped range
    for p: pair_t do
      expire := (p = 0 ? expire0 : expire1) & !(writing & c.pair = p);
      if expire & !old_valid[p][old_head[p] % WIN] &
         ((exists d: slot_t do old_valid[p][d] endexists) | tail_valid[p]) then
        if exists d: slot_t do old_valid[p][d] endexists then
          head[p] := oldest(old_valid[p], old_head[p]);
        else
          head[p] := tail[p];
        endif;
        changed[p] := true;
      endif;
    endfor;

    -- tails; a tail is dropped once the head reaches it, because a stale
    -- tail would look ahead of the head again after half the sequence space
    for p: pair_t do
      if tail_valid[p] & !after(seq(tail[p]), seq(head[p])) then
        tail_valid[p] := false;
        undefine tail[p];
      endif;
      if tail_in[p].valid then
        if after(seq(tail_in[p].ser), seq(head[p])) then
          if !tail_valid[p] then
            tail_valid[p] := true;
            tail[p] := tail_in[p].ser;
          elsif after(seq(tail_in[p].ser), seq(tail[p])) then
            tail[p] := tail_in[p].ser;
          endif;
        endif;
        tail_in[p].valid := false;
        undefine tail_in[p].ser;
      endif;
    endfor;

    for l: port_t do
      if spacing[l] > 0 then
        spacing[l] := spacing[l] - 1;
      endif;
    endfor;
  end;
endruleset;

startstate
begin
  for p: pair_t do
    next_ser[p] := 0;
    peer_ser[p] := 0;
    head[p] := 0;
    tail_valid[p] := false;
    undefine tail[p];
    tail_in[p].valid := false;
    undefine tail_in[p].ser;
    changed[p] := false;
    for s: slot_t do
      valid[p][s] := false;
    endfor;
  endfor;
  undefine sram;
  for l: port_t do
    on_link[l].valid := false;
    undefine on_link[l].cell;
    head_on_link[l].valid := false;
    undefine head_on_link[l].pair;
    undefine head_on_link[l].ser;
    merge[l].valid := false;
    undefine merge[l].cell;
    spacing[l] := 0;
  endfor;
  tail_due := false;
  losses := 0;
  other_sent := 0;
  write_next := 0;
  release_next := 0;
  offer_next := 0;
  read_valid := false;
  skid_fill := 0;
end;

invariant "valid slot outside the window"
  forall p: pair_t do forall s: slot_t do
    valid[p][s] -> (sram[p][s].pair = p & sram[p][s].ser % WIN = s & gdiff(sram[p][s].ser, head[p]) < WIN)
  endforall endforall;

invariant "more cells outstanding than credits"
  forall p: pair_t do
    gdiff(next_ser[p], peer_ser[p]) <= WIN & gdiff(head[p], peer_ser[p]) <= WIN & gdiff(next_ser[p], head[p]) <= WIN
  endforall;

liveness "every pair drains"
  forall p: pair_t do
    head[p] = next_ser[p] & peer_ser[p] = next_ser[p]
  endforall;
