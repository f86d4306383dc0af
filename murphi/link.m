-- link protocol between two engines: engine 0 sends the cells of one pair,
-- engine 1 reorders them and returns acks and heads. pair sequences do not
-- wrap within a session (the 12-bit field cannot alias at link latency),
-- link sequences do. inc, bound, owed, took, mutual, engaged and tainted
-- are checker-only fields. the epoch copies (COPY_LAG) and the events (EVENT_LAG) cross at
-- once with 0, and at any later time with 1.
-- OLD_EPOCH: 1 checks the epoch rules as they were before the engine's
-- link echo, the reset hold and the withheld offer were added.

const
  LINKS: 2;
  LSEQ_M: 4;
  RWIN: 2;
  PSEQ_M: 8;
  PWIN: 2;
  CELLS: 2;
  CHAN: 2;
  CHAN_BACK: 1;
  EPOCHS: 4;
  INCS: 4;
  IDS: 2;
  CORE_RESETS: 1;
  RESET_LAST: 0;
  RESET_EACH: 0;
  LINK_DOWNS: 0;
  LINK_FAILS: 0;
  PCLK_RESETS: 0;
  PCLK_FIRST: 0;
  FAULTS: 0;
  COPY_LAG: 0;
  EVENT_LAG: 0;
  OLD_EPOCH: 0;
  TX: 0;
  RX: 1;

type
  engine_t: 0..1;
  link_t: scalarset(LINKS);
  lseq_t: 0..LSEQ_M-1;
  pseq_t: 0..PSEQ_M-1;
  count_t: 0..RWIN;
  epoch_t: 0..EPOCHS-1;
  inc_t: 0..INCS-1;
  id_t: 0..IDS-1;
  slot_t: 0..PWIN-1;
  ring_t: 0..RWIN-1;
  fill_t: 0..CHAN;
  index_t: 0..CHAN-1;

  cell_t: record
    pseq: pseq_t;
    epoch: epoch_t;
    inc: inc_t;
  end;

  kind_t: enum { CELL, HDR, INIT, TAIL };

  beat_t: record
    kind: kind_t;
    bad: boolean;
    epoch: epoch_t;
    lseq: lseq_t;
    cell: cell_t;
    value: pseq_t;
    tr: boolean;
    ack: boolean;
    ev: boolean;
    id: id_t;
    echo: id_t;
    up: boolean;
    old: boolean;
    ackv: boolean;
    nak: boolean;
    ackseq: lseq_t;
    headv: boolean;
    head: pseq_t;
  end;

  chan_t: record
    fill: fill_t;
    beat: array[index_t] of beat_t;
  end;

  state_t: enum { LINK_DOWN, LINK_INIT, LINK_UP };

  port_t: record
    state: state_t;
    my_id: id_t;
    id_sent: boolean;
    id_seen: boolean;
    id_aged: boolean;
    peer_id: id_t;
    init_rx: boolean;
    init_ack_rx: boolean;
    init_ack_sent: boolean;
    reply: boolean;
    hold: boolean;
    lost: boolean;
    heard: 0..IDS;
    failed: boolean;
    fifo_valid: boolean;
    fifo: cell_t;
    tx_seq: lseq_t;
    una: lseq_t;
    unacked: count_t;
    ring: array[ring_t] of cell_t;
    replay: boolean;
    replay_off: count_t;
    expect: lseq_t;
    nak_sent: boolean;
    ack_pend: boolean;
    nak_pend: boolean;
    known: boolean;
    cvalid: boolean;
    cepoch: epoch_t;
    cechoed: boolean;
    echo: boolean;
    wait: boolean;
    asked: boolean;
    ev_pend: boolean;
    ev_req: boolean;
    ev_epoch: epoch_t;
    ev_echo: boolean;
    ev_answer: boolean;
    ev_old: boolean;
  end;

  engine_rec: record
    epoch: epoch_t;
    ev: boolean;
    echo: array[link_t] of boolean;
    next_seq: pseq_t;
    peer_head: pseq_t;
    inc: inc_t;
    tail_pend: boolean;
    head: pseq_t;
    tail: pseq_t;
    slot_valid: array[slot_t] of boolean;
    slot: array[slot_t] of cell_t;
    bound_valid: boolean;
    bound: inc_t;
    settle: boolean;
    engaged: boolean;
    tainted: boolean;
    owed: boolean;
    took: boolean;
    mutual: boolean;
  end;

var
  eng: array[engine_t] of engine_rec;
  port: array[engine_t] of array[link_t] of port_t;
  chan: array[engine_t] of array[link_t] of chan_t;
  core_resets: 0..CORE_RESETS;
  resets_of: array[engine_t] of 0..CORE_RESETS;
  link_downs: 0..LINK_DOWNS;
  link_fails: 0..LINK_FAILS;
  pclk_resets: 0..PCLK_RESETS;
  faults: 0..FAULTS;

-- modular helpers

function pdiff(a: pseq_t; b: pseq_t): pseq_t;
begin
  return (a + PSEQ_M - b) % PSEQ_M;
end;

function ldiff(a: lseq_t; b: lseq_t): lseq_t;
begin
  return (a + LSEQ_M - b) % LSEQ_M;
end;

function after(a: pseq_t; b: pseq_t): boolean;
begin
  return pdiff(a, b) > 0 & pdiff(a, b) < PSEQ_M / 2;
end;

-- channels

function room(e: engine_t; k: link_t): boolean;
begin
  return chan[e][k].fill < (e = TX ? CHAN : CHAN_BACK);
end;

procedure push(e: engine_t; k: link_t; b: beat_t);
begin
  assert room(e, k) "push to a full channel";
  chan[e][k].beat[chan[e][k].fill] := b;
  chan[e][k].fill := chan[e][k].fill + 1;
end;

procedure remove(e: engine_t; k: link_t; i: index_t);
begin
  for j: index_t do
    if j >= i & j + 1 < chan[e][k].fill then
      chan[e][k].beat[j] := chan[e][k].beat[j + 1];
    endif;
  endfor;
  chan[e][k].fill := chan[e][k].fill - 1;
  undefine chan[e][k].beat[chan[e][k].fill];
end;

procedure flush(e: engine_t; k: link_t);
begin
  chan[e][k].fill := 0;
  undefine chan[e][k].beat;
end;

function blank(kind: kind_t; epoch: epoch_t): beat_t;
var b: beat_t;
begin
  undefine b;
  b.kind := kind;
  b.bad := false;
  b.epoch := epoch;
  b.ackv := false;
  b.headv := false;
  return b;
end;

-- port state

procedure empty_ring(e: engine_t; k: link_t);
begin
  port[e][k].unacked := 0;
  port[e][k].replay := false;
  undefine port[e][k].replay_off;
  undefine port[e][k].ring;
  if e = TX then
    if eng[e].next_seq != eng[e].peer_head then
      eng[e].tail_pend := true;
    endif;
  endif;
end;

procedure next_id(e: engine_t; k: link_t);
begin
  alias p: port[e][k] do
    if p.id_seen then
      p.my_id := (p.my_id + 1) % IDS;
      p.lost := false;
      p.id_sent := false;
      p.id_seen := false;
      p.id_aged := false;
    endif;
  endalias;
end;

procedure start_phase(e: engine_t; k: link_t; s: state_t);
begin
  alias p: port[e][k] do
    p.state := s;
    undefine p.reply;
    p.init_rx := false;
    undefine p.peer_id;
    p.init_ack_rx := false;
    p.init_ack_sent := false;
    undefine p.tx_seq;
    undefine p.una;
    undefine p.expect;
    undefine p.nak_sent;
    p.ack_pend := false;
    p.nak_pend := false;
  endalias;
  empty_ring(e, k);
end;

-- phase id

function id_ready(e: engine_t; k: link_t): boolean;
begin
  alias p: port[e][k] do
    return p.id_seen | !p.id_sent | p.id_aged;
  endalias;
end;

-- a port leaves down once it holds a copy of the epoch, its engine's
-- reset hold has expired and its phase id is ready. one that must wait
-- stays in down until the rule "leave down"

function new_rules(): boolean;
begin
  return OLD_EPOCH = 0;
end;

function leave_ready(e: engine_t; k: link_t): boolean;
begin
  return port[e][k].known & !eng[e].settle & !port[e][k].hold & !port[e][k].failed & id_ready(e, k);
end;

procedure go_down(e: engine_t; k: link_t);
begin
  start_phase(e, k, LINK_DOWN);
  port[e][k].asked := false;
  if leave_ready(e, k) then
    next_id(e, k);
    start_phase(e, k, LINK_INIT);
  endif;
end;

procedure go_up(e: engine_t; k: link_t);
begin
  alias p: port[e][k] do
    p.state := LINK_UP;
    p.reply := false;
    undefine p.init_rx;
    undefine p.init_ack_rx;
    undefine p.init_ack_sent;
    p.tx_seq := 0;
    p.una := 0;
    p.expect := 0;
    p.nak_sent := false;
  endalias;
end;

-- engine pair state and epoch

function echoed(e: engine_t): boolean;
begin
  if new_rules() then
    for k: link_t do
      if eng[e].echo[k] then
        return true;
      endif;
    endfor;
  endif;
  return false;
end;

-- the engine sprays cells only to an up port whose link has carried its
-- epoch. engaged marks an engine that has had such a port since its pair
-- state was last cleared

function usable(e: engine_t; k: link_t): boolean;
begin
  return port[e][k].state = LINK_UP & (!new_rules() | eng[e].echo[k]);
end;

procedure note_engaged(e: engine_t);
begin
  for k: link_t do
    if usable(e, k) then
      eng[e].engaged := true;
    endif;
  endfor;
end;

procedure set_epoch(e: engine_t; v: epoch_t);
begin
  eng[e].epoch := v;
  eng[e].ev := true;
  for k: link_t do
    eng[e].echo[k] := false;
  endfor;
end;

-- checker only: a request is old when its engine has taken an epoch since
-- it was sent, or had one when a port with a lagging copy sent it. taking
-- an epoch marks every request on the links and in the far engine's
-- waiting events

procedure mark_requests_old(e: engine_t);
begin
  for k: link_t do
    for i: index_t do
      if i < chan[e][k].fill then
        if chan[e][k].beat[i].kind = INIT & chan[e][k].beat[i].tr then
          chan[e][k].beat[i].old := true;
        endif;
      endif;
    endfor;
    if port[1 - e][k].ev_pend then
      if port[1 - e][k].ev_req then
        port[1 - e][k].ev_old := true;
      endif;
    endif;
  endfor;
end;

procedure clear_pairs(e: engine_t);
begin
  alias n: eng[e] do
    n.engaged := false;
    n.tainted := false;
    if e = TX then
      n.next_seq := 0;
      n.peer_head := 0;
      n.tail_pend := false;
      n.inc := (n.inc + 1) % INCS;
    else
      n.head := 0;
      n.tail := 0;
      for s: slot_t do
        n.slot_valid[s] := false;
      endfor;
      undefine n.slot;
      n.bound_valid := false;
      undefine n.bound;
    endif;
  endalias;
end;

-- the port's copy of the epoch, sent through the epoch fifo. it may lag
-- the engine by any time and takes its newest value when it arrives

function copy_current(e: engine_t; k: link_t): boolean;
begin
  alias p: port[e][k]; n: eng[e] do
    if !p.known then
      return false;
    endif;
    return p.cvalid = n.ev & p.cepoch = n.epoch & p.cechoed = echoed(e);
  endalias;
end;

function up_ready(e: engine_t; k: link_t): boolean;
begin
  alias p: port[e][k] do
    return p.cvalid & !p.wait & (p.echo | !new_rules());
  endalias;
end;

-- an offer is withheld while the peer asks for a reset, this link has not
-- carried the epoch and another link has, because that link can carry the
-- request that replaces it

function offer_ready(e: engine_t; k: link_t): boolean;
begin
  alias p: port[e][k] do
    if !p.cvalid | p.wait then
      return false;
    endif;
    return !new_rules() | p.echo | !p.cechoed | !p.asked;
  endalias;
end;

procedure clear_event(e: engine_t; k: link_t);
begin
  port[e][k].ev_pend := false;
  undefine port[e][k].ev_req;
  undefine port[e][k].ev_epoch;
  undefine port[e][k].ev_echo;
  undefine port[e][k].ev_answer;
  undefine port[e][k].ev_old;
end;

procedure take_copy(e: engine_t; k: link_t);
var changed: boolean;
begin
  alias p: port[e][k]; n: eng[e] do
    changed := false;
    if p.known then
      changed := p.cvalid != n.ev | p.cepoch != n.epoch;
    endif;
    p.known := true;
    p.cvalid := n.ev;
    p.cepoch := n.epoch;
    p.cechoed := echoed(e);
    if changed then
      p.echo := false;
      p.wait := false;
      if new_rules() & p.state = LINK_UP then
        go_down(e, k);
      endif;
    endif;
  endalias;
end;

procedure copies_at_once(e: engine_t);
begin
  if COPY_LAG = 0 then
    for k: link_t do
      if !copy_current(e, k) then
        take_copy(e, k);
      endif;
    endfor;
  endif;
end;

function old_request(e: engine_t): boolean;
begin
  for k: link_t do
    for i: index_t do
      if i < chan[1 - e][k].fill then
        if chan[1 - e][k].beat[i].kind = INIT & chan[1 - e][k].beat[i].tr then
          if chan[1 - e][k].beat[i].old then
            return true;
          endif;
        endif;
      endif;
    endfor;
    if port[e][k].ev_pend then
      if port[e][k].ev_req then
        if port[e][k].ev_old then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- the settle time is not timed. it passes once some link echo bit is set
-- and no old request is on a link or waits as an event, the one being
-- decided included. a request is old when the peer has taken an epoch
-- since it sent the request, or already held one while the copy of the
-- sending port lagged. SETTLE covers that, and the reset hold makes it
-- pass before the first request of the peer's next reset arrives

function settled(e: engine_t): boolean;
begin
  return echoed(e) & !old_request(e);
end;

-- the engine's decision on an init event of one port. the checks compare
-- with the peer's state: a count must follow a reset of the peer, and an
-- adopted epoch must be the one that the peer holds

procedure decide(e: engine_t; k: link_t);
var count: boolean;
begin
  alias p: port[e][k]; n: eng[e]; f: eng[1 - e] do
    if n.ev & new_rules() & p.ev_echo & p.ev_epoch = n.epoch then
      n.echo[k] := true;
      note_engaged(e);
    endif;
    if p.ev_req then
      if !n.ev then
        if p.ev_answer then
          mark_requests_old(e);
          set_epoch(e, (n.epoch + 1) % EPOCHS);
          assert !f.ev | (f.mutual & f.epoch = n.epoch) "a fresh engine met a peer that holds another epoch";
          n.owed := false;
          n.mutual := true;
        endif;
      else
        if new_rules() then
          count := n.echo[k] | settled(e);
        else
          count := p.ev_echo & p.ev_epoch = n.epoch;
        endif;
        if count then
          assert n.owed "a reset of the peer was counted twice";
          assert !f.took "the peer adopted the epoch that this count replaces";
          set_epoch(e, (n.epoch + 1) % EPOCHS);
          clear_pairs(e);
          n.owed := false;
        endif;
      endif;
    elsif !n.ev & p.ev_answer then
      assert !f.ev | f.epoch = p.ev_epoch "the engine adopted an epoch that the peer has replaced";
      assert !f.tainted "the engine adopted an epoch whose pair state the peer kept across its reset";
      n.owed := !(f.ev & f.epoch = p.ev_epoch);
      mark_requests_old(e);
      set_epoch(e, p.ev_epoch);
      n.took := true;
    endif;
    clear_event(e, k);
  endalias;
  copies_at_once(e);
end;

-- events to the engine, through the event fifo. a newer event replaces a
-- waiting one, except one that carries the echo of the port's present
-- copy. one whose epoch the copy no longer holds gives way, so that it
-- cannot hold back the report of the echo at the new epoch (C19)

function event_held(e: engine_t; k: link_t): boolean;
begin
  alias p: port[e][k] do
    if !p.ev_pend | !p.known then
      return false;
    endif;
    if !p.ev_echo | !p.cvalid then
      return false;
    endif;
    return p.ev_epoch = p.cepoch;
  endalias;
end;

procedure post_event(e: engine_t; k: link_t; req: boolean; v: epoch_t; echo: boolean; answer: boolean; old: boolean);
begin
  alias p: port[e][k] do
    if event_held(e, k) then
      return;
    endif;
    p.ev_pend := true;
    p.ev_req := req;
    p.ev_epoch := v;
    p.ev_echo := echo;
    p.ev_answer := answer;
    if req then
      p.ev_old := old;
    else
      undefine p.ev_old;
    endif;
  endalias;
  if EVENT_LAG = 0 then
    decide(e, k);
  endif;
end;

function echo_beat(e: engine_t; k: link_t; b: beat_t): boolean;
begin
  alias p: port[e][k] do
    if b.bad | !p.known then
      return false;
    endif;
    if !p.cvalid | p.wait then
      return false;
    endif;
    return b.epoch = p.cepoch & (b.kind != INIT | b.ev);
  endalias;
end;

procedure init_event(e: engine_t; k: link_t; b: beat_t; answer: boolean);
begin
  alias p: port[e][k] do
    if b.tr then
      post_event(e, k, true, p.cepoch, p.echo, answer, b.old);
      if p.cvalid & p.echo then
        p.wait := true;
        p.echo := false;
      endif;
    elsif b.ev then
      post_event(e, k, false, b.epoch, new_rules() & (p.echo | echo_beat(e, k, b)) & p.cvalid & b.epoch = p.cepoch, answer, false);
    endif;
  endalias;
end;

procedure note_echo(e: engine_t; k: link_t; b: beat_t);
var reported: boolean;
begin
  alias p: port[e][k] do
    if echo_beat(e, k, b) & !p.echo then
      p.echo := true;
      reported := event_held(e, k);
      if new_rules() & !reported then
        post_event(e, k, false, p.cepoch, true, false, false);
      endif;
    endif;
  endalias;
end;

-- receive side

procedure take_piggyback(e: engine_t; k: link_t; b: beat_t);
var d: lseq_t;
var freed: count_t;
begin
  alias p: port[e][k]; n: eng[e] do
    if b.ackv then
      d := ldiff(b.ackseq, p.una);
      if d < p.unacked then
        freed := d + 1;
        for i: ring_t do
          if i < freed then
            undefine p.ring[(p.una + i) % RWIN];
          endif;
        endfor;
        p.una := (p.una + freed) % LSEQ_M;
        p.unacked := p.unacked - freed;
        if p.replay then
          if p.replay_off > freed then
            p.replay_off := p.replay_off - freed;
          else
            p.replay_off := 0;
          endif;
        endif;
      elsif !b.nak then
        assert d >= LSEQ_M / 2 "ack of a cell never sent";
      endif;
      if b.nak & p.unacked > 0 then
        p.replay := true;
        p.replay_off := 0;
      endif;
      if p.unacked = 0 | (p.replay & p.replay_off = p.unacked) then
        p.replay := false;
        undefine p.replay_off;
      endif;
    endif;

    if e = TX & b.headv & n.ev & b.epoch = n.epoch then
      if pdiff(b.head, n.peer_head) > 0 & pdiff(b.head, n.peer_head) <= pdiff(n.next_seq, n.peer_head) then
        n.peer_head := b.head;
      endif;
      if n.peer_head = n.next_seq then
        n.tail_pend := false;
      endif;
    endif;
  endalias;
end;

procedure release();
begin
  alias n: eng[RX] do
    while n.slot_valid[n.head % PWIN] do
      alias c: n.slot[n.head % PWIN] do
        assert c.pseq = n.head "cell released out of order";
        assert n.bound_valid & c.inc = n.bound "released cell was not sent in this session";
        n.slot_valid[n.head % PWIN] := false;
        undefine c;
      endalias;
      n.head := (n.head + 1) % PSEQ_M;
    endwhile;
  endalias;
end;

procedure write_reorder(e: engine_t; b: beat_t);
var s: slot_t;
begin
  alias n: eng[e] do
    assert e = RX "cell at the sending engine";
    s := b.cell.pseq % PWIN;
    if n.ev & b.epoch = n.epoch & pdiff(b.cell.pseq, n.head) < PWIN & !n.slot_valid[s] then
      if n.bound_valid then
        assert b.cell.inc = n.bound "cell of another sender session accepted";
      else
        n.bound_valid := true;
        n.bound := b.cell.inc;
      endif;
      n.slot_valid[s] := true;
      n.slot[s] := b.cell;
      release();
    endif;
  endalias;
end;

procedure take_tail(e: engine_t; b: beat_t);
begin
  alias n: eng[e] do
    if n.ev & b.epoch = n.epoch & after(b.value, n.head) then
      if !after(n.tail, n.head) | after(b.value, n.tail) then
        n.tail := b.value;
      endif;
    endif;
  endalias;
end;

procedure receive(e: engine_t; k: link_t; b: beat_t);
var d: lseq_t;
var answer: boolean;
var seen: boolean;
begin
  alias p: port[e][k] do
    seen := !b.bad & b.kind = INIT & b.ack & p.id_sent & b.echo = p.my_id;
    switch p.state
    case LINK_DOWN:
      if seen then
        p.id_seen := true;
      endif;
      if !b.bad & b.kind = INIT & b.ack then
        if p.hold then
          p.heard := b.echo;
        endif;
        if p.lost then
          p.my_id := b.echo;
        endif;
      endif;

    case LINK_INIT:
      if !b.bad & b.kind = INIT then
        if seen then
          p.id_seen := true;
        endif;
        if !p.init_rx | p.peer_id != b.id then
          p.init_rx := true;
          p.peer_id := b.id;
          p.init_ack_sent := false;
        endif;
        answer := b.ack & b.echo = p.my_id;
        if answer then
          p.init_ack_rx := true;
        endif;
        p.asked := b.tr;
        if b.tr | b.ev then
          init_event(e, k, b, answer);
        endif;
      endif;

    case LINK_UP:
      switch b.kind
      -- an init without ack also restarts the link, because a peer that
      -- was reset may have kept the id of its last phase
      case INIT:
        p.asked := b.tr;
        if b.id != p.peer_id | !b.ack then
          if p.id_seen then
            next_id(e, k);
          elsif seen then
            p.id_seen := true;
          endif;
          start_phase(e, k, LINK_INIT);
          p.init_rx := true;
          p.peer_id := b.id;
          if b.tr | b.ev then
            init_event(e, k, b, false);
          endif;
        else
          if seen then
            p.id_seen := true;
          endif;
          if !b.up then
            p.reply := true;
          endif;
        endif;

      case CELL:
        if b.bad then
          if !p.nak_sent then
            p.nak_pend := true;
            p.nak_sent := true;
          endif;
        else
          d := ldiff(b.lseq, p.expect);
          if d = 0 then
            p.expect := (p.expect + 1) % LSEQ_M;
            p.ack_pend := true;
            p.nak_pend := false;
            p.nak_sent := false;
            write_reorder(e, b);
          elsif d < LSEQ_M / 2 then
            if !p.nak_sent then
              p.nak_pend := true;
              p.nak_sent := true;
            endif;
          else
            p.ack_pend := true;
          endif;
          take_piggyback(e, k, b);
        endif;

      case HDR:
        if !b.bad then
          take_piggyback(e, k, b);
        endif;

      case TAIL:
        if !b.bad then
          take_piggyback(e, k, b);
          take_tail(e, b);
        endif;
      endswitch;
    endswitch;

    note_echo(e, k, b);
    if p.state = LINK_INIT then
      if p.init_ack_rx & p.init_ack_sent & up_ready(e, k) then
        go_up(e, k);
        note_engaged(e);
      endif;
    endif;
  endalias;
end;

-- transmit side

-- a head or tail leaves only while the port's copy is the engine's epoch,
-- because it is stamped with the engine's epoch at the offer

function offer_current(e: engine_t; k: link_t): boolean;
begin
  alias p: port[e][k] do
    return eng[e].ev & p.cvalid & p.cepoch = eng[e].epoch;
  endalias;
end;

procedure add_piggyback(e: engine_t; k: link_t; var b: beat_t);
begin
  alias p: port[e][k] do
    if p.ack_pend | p.nak_pend then
      b.ackv := true;
      b.nak := p.nak_pend;
      b.ackseq := (p.expect + LSEQ_M - 1) % LSEQ_M;
      p.ack_pend := false;
      p.nak_pend := false;
    endif;
    if e = RX & offer_current(e, k) then
      b.headv := true;
      b.head := eng[e].head;
    endif;
  endalias;
end;

function cell_ready(e: engine_t; k: link_t): boolean;
begin
  return port[e][k].replay | (port[e][k].fifo_valid & port[e][k].unacked < RWIN);
end;

function cell_beat(c: cell_t; lseq: lseq_t): beat_t;
var b: beat_t;
begin
  b := blank(CELL, c.epoch);
  b.lseq := lseq;
  b.cell := c;
  return b;
end;

-- the id hold is not timed. it may expire only while no answer that
-- echoes the current id can still arrive: no init with that id on the
-- link, no such answer on the way back, and no peer port that holds the
-- id and will answer it. ID_HOLD must cover that time, counted from the
-- last init that carried the id

function hold_quiet(e: engine_t; k: link_t): boolean;
begin
  alias p: port[e][k]; q: port[1 - e][k] do
    for i: index_t do
      if i < chan[e][k].fill then
        if chan[e][k].beat[i].kind = INIT & chan[e][k].beat[i].id = p.my_id then
          return false;
        endif;
      endif;
      if i < chan[1 - e][k].fill then
        if chan[1 - e][k].beat[i].kind = INIT & chan[1 - e][k].beat[i].ack then
          if chan[1 - e][k].beat[i].echo = p.my_id then
            return false;
          endif;
        endif;
      endif;
    endfor;
    if q.state = LINK_INIT then
      if q.init_rx & q.peer_id = p.my_id then
        return false;
      endif;
    endif;
    if q.state = LINK_UP then
      if q.reply & q.peer_id = p.my_id then
        return false;
      endif;
    endif;
    return true;
  endalias;
end;

-- the reset hold after a pclk reset is not timed. it may expire only once
-- every beat that the port sent before its reset has arrived, and every
-- INIT with ack = 1 on the way back echoes the far port's current peer id,
-- which the port has heard since its reset if the far port answers at all.
-- ID_HOLD covers that while it exceeds a round trip plus the INIT period

function answers_heard(e: engine_t; k: link_t): boolean;
var answering: boolean;
begin
  alias p: port[e][k]; q: port[1 - e][k] do
    answering := (q.state = LINK_INIT & q.init_rx) | (q.state = LINK_UP & q.reply);
    for i: index_t do
      if i < chan[1 - e][k].fill then
        if chan[1 - e][k].beat[i].kind = INIT & chan[1 - e][k].beat[i].ack then
          if !answering then
            return false;
          endif;
          if chan[1 - e][k].beat[i].echo != q.peer_id then
            return false;
          endif;
        endif;
      endif;
    endfor;
    if answering then
      return p.heard = q.peer_id;
    endif;
    return true;
  endalias;
end;

ruleset e: engine_t; k: link_t do

  rule "send cell"
    port[e][k].state = LINK_UP & !port[e][k].replay & port[e][k].fifo_valid &
    port[e][k].fifo.epoch = port[e][k].cepoch & port[e][k].unacked < RWIN & room(e, k)
  ==>
  var b: beat_t;
  begin
    alias p: port[e][k] do
      b := cell_beat(p.fifo, p.tx_seq);
      add_piggyback(e, k, b);
      push(e, k, b);
      p.ring[p.tx_seq % RWIN] := p.fifo;
      p.tx_seq := (p.tx_seq + 1) % LSEQ_M;
      p.unacked := p.unacked + 1;
      p.fifo_valid := false;
      undefine p.fifo;
    endalias;
  end;

  rule "drop cell of another epoch"
    port[e][k].state = LINK_UP & port[e][k].fifo_valid & port[e][k].fifo.epoch != port[e][k].cepoch
  ==>
  begin
    port[e][k].fifo_valid := false;
    undefine port[e][k].fifo;
  end;

  rule "replay cell"
    port[e][k].state = LINK_UP & port[e][k].replay & room(e, k)
  ==>
  var b: beat_t;
  begin
    alias p: port[e][k] do
      b := cell_beat(p.ring[(p.una + p.replay_off) % RWIN], (p.una + p.replay_off) % LSEQ_M);
      add_piggyback(e, k, b);
      push(e, k, b);
      p.replay_off := p.replay_off + 1;
      if p.replay_off = p.unacked then
        p.replay := false;
        undefine p.replay_off;
      endif;
    endalias;
  end;

  rule "replay timeout"
    port[e][k].state = LINK_UP & port[e][k].unacked > 0 & !port[e][k].replay &
    chan[e][k].fill = 0 & chan[1 - e][k].fill = 0 &
    !port[1 - e][k].ack_pend & !port[1 - e][k].nak_pend
  ==>
  begin
    port[e][k].replay := true;
    port[e][k].replay_off := 0;
  end;

  rule "send header only"
    port[e][k].state = LINK_UP & !cell_ready(e, k) & room(e, k) &
    (port[e][k].ack_pend | port[e][k].nak_pend | (e = RX & CELLS > 0 & offer_current(e, k) & chan[e][k].fill = 0))
  ==>
  var b: beat_t;
  begin
    b := blank(HDR, port[e][k].cepoch);
    add_piggyback(e, k, b);
    push(e, k, b);
  end;

  rule "send tail"
    e = TX & port[e][k].state = LINK_UP & eng[e].tail_pend & offer_current(e, k) & chan[e][k].fill = 0
  ==>
  var b: beat_t;
  begin
    b := blank(TAIL, port[e][k].cepoch);
    b.value := eng[e].next_seq;
    add_piggyback(e, k, b);
    push(e, k, b);
  end;

  rule "id hold expires"
    port[e][k].state = LINK_DOWN & port[e][k].id_sent & !port[e][k].id_seen &
    !port[e][k].id_aged & hold_quiet(e, k)
  ==>
  begin
    port[e][k].id_aged := true;
  end;

  rule "leave down"
    port[e][k].state = LINK_DOWN & leave_ready(e, k)
  ==>
  begin
    next_id(e, k);
    start_phase(e, k, LINK_INIT);
  end;

  rule "send init"
    port[e][k].state = LINK_INIT & chan[e][k].fill = 0
  ==>
  var b: beat_t;
  begin
    alias p: port[e][k] do
      b := blank(INIT, p.cepoch);
      b.tr := !p.cvalid & !p.wait;
      if b.tr then
        b.old := eng[e].ev;
      endif;
      b.ack := p.init_rx;
      b.ev := offer_ready(e, k);
      b.id := p.my_id;
      b.up := false;
      if p.init_rx then
        b.echo := p.peer_id;
      endif;
      push(e, k, b);
      p.id_aged := false;
      p.id_sent := true;
      if p.init_rx then
        p.init_ack_sent := true;
      endif;
      if p.init_ack_rx & p.init_ack_sent & up_ready(e, k) then
        go_up(e, k);
        note_engaged(e);
      endif;
    endalias;
  end;

  rule "enter up"
    port[e][k].state = LINK_INIT & port[e][k].init_ack_rx & port[e][k].init_ack_sent & up_ready(e, k)
  ==>
  begin
    go_up(e, k);
    note_engaged(e);
  end;

  rule "send init reply"
    port[e][k].state = LINK_UP & port[e][k].reply & room(e, k)
  ==>
  var b: beat_t;
  begin
    alias p: port[e][k] do
      b := blank(INIT, p.cepoch);
      b.tr := !p.cvalid & !p.wait;
      if b.tr then
        b.old := eng[e].ev;
      endif;
      b.ack := true;
      b.ev := offer_ready(e, k);
      b.id := p.my_id;
      b.echo := p.peer_id;
      b.up := true;
      push(e, k, b);
      p.id_aged := false;
      p.id_sent := true;
      p.reply := false;
    endalias;
  end;

  rule "receive"
    chan[1 - e][k].fill > 0
  ==>
  var b: beat_t;
  begin
    b := chan[1 - e][k].beat[0];
    remove(1 - e, k, 0);
    receive(e, k, b);
  end;

  rule "stamp cell"
    e = TX & usable(e, k) & !port[e][k].fifo_valid &
    eng[e].next_seq < CELLS & pdiff(eng[e].next_seq, eng[e].peer_head) < PWIN
  ==>
  begin
    alias n: eng[e]; p: port[e][k] do
      p.fifo_valid := true;
      p.fifo.pseq := n.next_seq;
      p.fifo.epoch := n.epoch;
      p.fifo.inc := n.inc;
      n.next_seq := n.next_seq + 1;
    endalias;
  end;

  rule "epoch copy arrives"
    !copy_current(e, k)
  ==>
  begin
    take_copy(e, k);
  end;

  rule "engine takes event"
    port[e][k].ev_pend
  ==>
  begin
    decide(e, k);
  end;

  -- a reset of one port's pclk side: the port loses its copy, echo, wait,
  -- event and ids and goes down for the reset hold. the far port keeps
  -- its state, and the beats on the link in both directions arrive

  rule "pclk reset"
    pclk_resets < PCLK_RESETS & e >= PCLK_FIRST & !port[e][k].failed
  ==>
  begin
    alias p: port[e][k] do
      pclk_resets := pclk_resets + 1;
      p.fifo_valid := false;
      undefine p.fifo;
      p.known := false;
      undefine p.cvalid;
      undefine p.cepoch;
      undefine p.cechoed;
      p.echo := false;
      p.wait := false;
      clear_event(e, k);
      p.my_id := 0;
      p.id_sent := true;
      p.id_seen := true;
      p.id_aged := false;
      p.reply := false;
      p.hold := true;
      p.lost := true;
      p.heard := IDS;
      go_down(e, k);
    endalias;
    copies_at_once(e);
  end;

  rule "pclk reset hold expires"
    port[e][k].hold & chan[e][k].fill = 0 & answers_heard(e, k)
  ==>
  begin
    port[e][k].hold := false;
    port[e][k].heard := IDS;
  end;

  rule "lose beat"
    chan[e][k].fill > 0 & faults < FAULTS
  ==>
  begin
    faults := faults + 1;
    remove(e, k, 0);
  end;

  rule "receive corrupted cell"
    chan[1 - e][k].fill > 0 & chan[1 - e][k].beat[0].kind = CELL & faults < FAULTS
  ==>
  var b: beat_t;
  begin
    faults := faults + 1;
    b := blank(CELL, 0);
    b.bad := true;
    remove(1 - e, k, 0);
    receive(e, k, b);
  end;

endruleset;

-- reorder release and timeout


-- the timeout is taken to be longer than any replay, so it fires only
-- once no copy of a skipped cell is left in a port or on a link

function in_flight(s: pseq_t): boolean;
begin
  for k: link_t do
    alias p: port[TX][k]; c: chan[TX][k] do
      if p.fifo_valid then
        if p.fifo.pseq = s & p.fifo.epoch = eng[RX].epoch then
          return true;
        endif;
      endif;
      for i: ring_t do
        if i < p.unacked then
          if p.ring[(p.una + i) % RWIN].pseq = s & p.ring[(p.una + i) % RWIN].epoch = eng[RX].epoch then
            return true;
          endif;
        endif;
      endfor;
      for i: index_t do
        if i < c.fill then
          if c.beat[i].kind = CELL then
            if c.beat[i].cell.pseq = s & c.beat[i].epoch = eng[RX].epoch then
              return true;
            endif;
          endif;
        endif;
      endfor;
    endalias;
  endfor;
  return false;
end;

function skip_target(): pseq_t;
begin
  alias n: eng[RX] do
    for d: slot_t do
      if d > 0 & n.slot_valid[(n.head + d) % PWIN] then
        return (n.head + d) % PSEQ_M;
      endif;
    endfor;
    if after(n.tail, n.head) then
      return n.tail;
    endif;
    return n.head;
  endalias;
end;

function gap_lost(): boolean;
var s: pseq_t;
begin
  alias n: eng[RX] do
    if n.slot_valid[n.head % PWIN] | skip_target() = n.head then
      return false;
    endif;
    s := n.head;
    while s != skip_target() do
      if in_flight(s) then
        return false;
      endif;
      s := (s + 1) % PSEQ_M;
    endwhile;
    return true;
  endalias;
end;

rule "reorder timeout"
  eng[RX].ev & gap_lost()
==>
begin
  eng[RX].head := skip_target();
  release();
end;

-- events

function crossings_quiet(): boolean;
begin
  for g: engine_t do
    for k: link_t do
      if chan[g][k].fill > 0 | port[g][k].ev_pend | !copy_current(g, k) then
        return false;
      endif;
    endfor;
  endfor;
  return true;
end;

ruleset e: engine_t do
  rule "core reset"
    core_resets < CORE_RESETS & e <= RESET_LAST &
    (RESET_EACH = 0 | (resets_of[e] = 0 & (e = 0 | resets_of[0] > 0)))
  ==>
  begin
    core_resets := core_resets + 1;
    resets_of[e] := resets_of[e] + 1;
    eng[e].epoch := 0;
    eng[e].ev := false;
    for k: link_t do
      eng[e].echo[k] := false;
    endfor;
    eng[e].settle := new_rules();
    eng[e].owed := false;
    eng[e].took := false;
    eng[e].mutual := false;
    eng[1 - e].owed := true;
    if eng[1 - e].engaged then
      eng[1 - e].tainted := true;
    endif;
    clear_pairs(e);
    for k: link_t do
      alias p: port[e][k] do
        p.fifo_valid := false;
        undefine p.fifo;
        p.known := false;
        undefine p.cvalid;
        undefine p.cepoch;
        undefine p.cechoed;
        p.echo := false;
        p.wait := false;
        clear_event(e, k);
        go_down(e, k);
      endalias;
    endfor;
    copies_at_once(e);
  end;

  -- the reset hold is not timed. it may expire only once every beat sent
  -- in either direction before the reset, or before the events and epoch
  -- copies that such beats cause had crossed, has arrived. the hold must
  -- cover a link latency and those crossings

  rule "reset hold expires"
    eng[e].settle & crossings_quiet()
  ==>
  begin
    eng[e].settle := false;
  end;
endruleset;

ruleset k: link_t do
  -- the link drops and retrains at once: every beat on it is lost, and
  -- a port that has not yet sent an init is taken as still down
  rule "link down"
    link_downs < LINK_DOWNS & !port[0][k].failed
  ==>
  begin
    link_downs := link_downs + 1;
    for e: engine_t do
      flush(e, k);
      go_down(e, k);
    endfor;
  end;

  -- the link goes down for good, as with the PHY down or CTRL.enable 0
  rule "link fails"
    link_fails < LINK_FAILS & !port[0][k].failed
  ==>
  begin
    link_fails := link_fails + 1;
    for e: engine_t do
      port[e][k].failed := true;
      flush(e, k);
      go_down(e, k);
    endfor;
  end;
endruleset;

startstate
begin
  core_resets := 0;
  for e: engine_t do
    resets_of[e] := 0;
  endfor;
  link_downs := 0;
  link_fails := 0;
  pclk_resets := 0;
  faults := 0;
  for e: engine_t do
    undefine eng[e];
    eng[e].epoch := 0;
    eng[e].ev := true;
    for k: link_t do
      eng[e].echo[k] := true;
    endfor;
    if e = TX then
      eng[e].inc := INCS - 1;
    endif;
    clear_pairs(e);
    eng[e].tail_pend := false;
    eng[e].settle := false;
    eng[e].owed := false;
    eng[e].took := false;
    eng[e].mutual := false;
    for k: link_t do
      undefine port[e][k];
      port[e][k].known := true;
      port[e][k].cvalid := true;
      port[e][k].cepoch := 0;
      port[e][k].cechoed := new_rules();
      port[e][k].echo := true;
      port[e][k].wait := false;
      port[e][k].asked := false;
      clear_event(e, k);
      port[e][k].fifo_valid := false;
      port[e][k].unacked := 0;
      port[e][k].replay := false;
      port[e][k].ack_pend := false;
      port[e][k].nak_pend := false;
      port[e][k].my_id := 0;
      port[e][k].id_sent := true;
      port[e][k].id_seen := true;
      port[e][k].id_aged := false;
      port[e][k].peer_id := 0;
      port[e][k].reply := false;
      port[e][k].hold := false;
      port[e][k].lost := false;
      port[e][k].heard := IDS;
      port[e][k].failed := false;
      go_up(e, k);
      flush(e, k);
    endfor;
    note_engaged(e);
  endfor;
end;

invariant "port up without an epoch"
  forall e: engine_t do forall k: link_t do
    port[e][k].state = LINK_UP -> (eng[e].ev & port[e][k].known & port[e][k].cvalid)
  endforall endforall;

invariant "port up on a link that has not carried its epoch"
  forall e: engine_t do forall k: link_t do
    (new_rules() & port[e][k].state = LINK_UP) -> port[e][k].echo
  endforall endforall;


liveness "traffic completes"
  eng[TX].ev & eng[RX].ev & eng[TX].epoch = eng[RX].epoch &
  eng[TX].next_seq = CELLS & eng[TX].peer_head = CELLS & eng[RX].head = CELLS &
  forall e: engine_t do forall k: link_t do
    !port[e][k].wait
  endforall endforall;
