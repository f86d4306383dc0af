module fte_peer
  import fte_tb_pkg::*;
(
  input  logic         pclk0,
  input  logic         pclk1,
  input  logic         pclk2,
  input  logic         pclk3,
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         scan_clk,
  input  logic         rst_pclk0_n,
  input  logic         rst_pclk1_n,
  input  logic         rst_pclk2_n,
  input  logic         rst_pclk3_n,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [13:0]  scan_in,
  output logic [13:0]  scan_out,

  output logic [127:0] pipe0_tx_data,
  output logic         pipe0_tx_valid,
  output logic         pipe0_tx_start,
  input  logic         pipe0_tx_ready,
  input  logic [127:0] pipe0_rx_data,
  input  logic         pipe0_rx_valid,
  input  logic         pipe0_rx_start,
  input  logic         pipe0_link_up,
  output logic [127:0] pipe1_tx_data,
  output logic         pipe1_tx_valid,
  output logic         pipe1_tx_start,
  input  logic         pipe1_tx_ready,
  input  logic [127:0] pipe1_rx_data,
  input  logic         pipe1_rx_valid,
  input  logic         pipe1_rx_start,
  input  logic         pipe1_link_up,
  output logic [127:0] pipe2_tx_data,
  output logic         pipe2_tx_valid,
  output logic         pipe2_tx_start,
  input  logic         pipe2_tx_ready,
  input  logic [127:0] pipe2_rx_data,
  input  logic         pipe2_rx_valid,
  input  logic         pipe2_rx_start,
  input  logic         pipe2_link_up,
  output logic [127:0] pipe3_tx_data,
  output logic         pipe3_tx_valid,
  output logic         pipe3_tx_start,
  input  logic         pipe3_tx_ready,
  input  logic [127:0] pipe3_rx_data,
  input  logic         pipe3_rx_valid,
  input  logic         pipe3_rx_start,
  input  logic         pipe3_link_up,

  input  logic         tlp_in_valid,
  output logic         tlp_in_ready,
  input  logic [511:0] tlp_in_data,
  input  logic [3:0]   tlp_in_pair,
  input  logic         tlp_in_first,
  input  logic         tlp_in_last,
  input  logic [5:0]   tlp_in_bytes,
  output logic [15:0]  tlp_in_credit,
  output logic         tlp_out_valid,
  input  logic         tlp_out_ready,
  output logic [511:0] tlp_out_data,
  output logic [3:0]   tlp_out_pair,
  output logic         tlp_out_first,
  output logic         tlp_out_last,
  output logic [5:0]   tlp_out_bytes,
  output logic         tlp_out_lost,

  input  logic         csr_req,
  output logic         csr_ack,
  input  logic         csr_write,
  input  logic [11:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic [31:0]  csr_rdata
);

  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_UP = 2'd2;
  localparam int QUEUE_CELLS = 4;
  localparam int INIT_INTERVAL_DEFAULT = 8;
  localparam int ID_HOLD = 255;

  // knobs set by the testbench
  int stale_head_percent = 0;
  int ahead_head_percent = 0;
  int head_pair_only = -1;
  int hdr_delay = 0;
  bit heads_in_tails = 0;
  int replay_bound = 0;
  int lose_cells [PAIRS];
  int refresh_interval = 24;
  int init_interval = INIT_INTERVAL_DEFAULT;
  int next_cell_port = -1;
  bit trace = 0;

  // pipe side
  logic [127:0] tx_data [PORTS];
  logic         tx_valid [PORTS];
  logic         tx_start [PORTS];
  logic [127:0] rx_data [PORTS];
  logic         rx_valid [PORTS];
  logic         rx_start [PORTS];
  logic         tx_ready [PORTS];
  logic         link_up_pin [PORTS];
  logic         rst_pclk_pin_n [PORTS];

  assign pipe0_tx_data = tx_data[0];
  assign pipe0_tx_valid = tx_valid[0];
  assign pipe0_tx_start = tx_start[0];
  assign pipe1_tx_data = tx_data[1];
  assign pipe1_tx_valid = tx_valid[1];
  assign pipe1_tx_start = tx_start[1];
  assign pipe2_tx_data = tx_data[2];
  assign pipe2_tx_valid = tx_valid[2];
  assign pipe2_tx_start = tx_start[2];
  assign pipe3_tx_data = tx_data[3];
  assign pipe3_tx_valid = tx_valid[3];
  assign pipe3_tx_start = tx_start[3];

  assign rx_data[0] = pipe0_rx_data;
  assign rx_data[1] = pipe1_rx_data;
  assign rx_data[2] = pipe2_rx_data;
  assign rx_data[3] = pipe3_rx_data;
  assign rx_valid[0] = pipe0_rx_valid;
  assign rx_valid[1] = pipe1_rx_valid;
  assign rx_valid[2] = pipe2_rx_valid;
  assign rx_valid[3] = pipe3_rx_valid;
  assign rx_start[0] = pipe0_rx_start;
  assign rx_start[1] = pipe1_rx_start;
  assign rx_start[2] = pipe2_rx_start;
  assign rx_start[3] = pipe3_rx_start;
  assign tx_ready[0] = pipe0_tx_ready;
  assign tx_ready[1] = pipe1_tx_ready;
  assign tx_ready[2] = pipe2_tx_ready;
  assign tx_ready[3] = pipe3_tx_ready;
  assign link_up_pin[0] = pipe0_link_up;
  assign link_up_pin[1] = pipe1_link_up;
  assign link_up_pin[2] = pipe2_link_up;
  assign link_up_pin[3] = pipe3_link_up;
  assign rst_pclk_pin_n[0] = rst_pclk0_n;
  assign rst_pclk_pin_n[1] = rst_pclk1_n;
  assign rst_pclk_pin_n[2] = rst_pclk2_n;
  assign rst_pclk_pin_n[3] = rst_pclk3_n;

  assign scan_out = '0;

  // link state per port
  logic [1:0]  link_state [PORTS];
  bit          my_id [PORTS];
  bit          peer_id [PORTS];
  bit          init_received [PORTS];
  bit          init_ack_received [PORTS];
  bit          init_ack_sent [PORTS];
  bit          init_now [PORTS];
  bit          reply_due [PORTS];
  bit          id_carried [PORTS];
  bit          id_echoed [PORTS];
  int          id_first_cycle [PORTS];
  int          init_timer [PORTS];
  bit          ready_previous [PORTS];
  bit          pclk_resetting [PORTS];

  int          port_count [PORTS];
  int          core_count;

  // transmit and replay per port
  logic [11:0] tx_next [PORTS];
  logic [11:0] tx_oldest [PORTS];
  bit          replaying [PORTS];
  logic [11:0] replay_pointer [PORTS];
  int          replay_timer [PORTS];
  cell_t       ring [PORTS][64];
  cell_t       port_queue [PORTS][$];
  logic [127:0] unit_beat [PORTS][5];
  int          unit_length [PORTS];
  int          unit_position [PORTS];
  int          idle_timer [PORTS];

  // receive per port
  logic [11:0] rx_expected [PORTS];
  bit          rx_accepted_any [PORTS];
  bit          ack_pending [PORTS];
  bit          nak_pending [PORTS];
  bit          nak_sent [PORTS];
  bit          nak_open [PORTS];
  int          nak_cycle [PORTS];
  logic [127:0] rx_header [PORTS];
  logic [511:0] rx_cell [PORTS];
  int          rx_count [PORTS];
  bit          rx_in_cell [PORTS];

  // port counters and testbench statistics
  int crc_errors [PORTS];
  int naks_sent [PORTS];
  int replays [PORTS];
  int cells_sent [PORTS];
  int cells_accepted [PORTS];
  int naks_received [PORTS];
  int link_down_events [PORTS];

  // engine state on core_clk
  logic [1:0]  epoch;
  bit          epoch_valid;
  bit          core_in_reset;
  logic [11:0] next_seq [PAIRS];
  logic [11:0] peer_head [PAIRS];
  int          credit_owed [PAIRS];
  bit          rob_valid [PAIRS][PAIR_WINDOW];
  cell_t       rob_cell [PAIRS][PAIR_WINDOW];
  logic [11:0] rob_head [PAIRS];
  logic [11:0] rob_tail [PAIRS];
  bit          rob_tail_valid [PAIRS];
  int          gap_timer [PAIRS];
  bit          lost_mark [PAIRS];
  bit          head_changed [PAIRS];
  int          refresh_pair;
  int          tail_refresh_pair;
  bit          refresh_tail_next;
  int          changed_pointer;
  int          release_pointer;
  logic [15:0] tail_pending;
  bit          out_full;
  int          lost_count;
  int          dropped_count;
  int          tunnel_resets;
  int          errors;

  logic        in_ready_base;
  logic [15:0] in_credit_ok;
  assign tlp_in_ready = in_ready_base && in_credit_ok[tlp_in_pair];

  // registers
  logic [3:0]  spray_enable;
  logic [15:0] reorder_timeout;
  bit          link_enable [PORTS];
  logic [11:0] replay_timeout [PORTS];
  int          csr_wait;
  bit          csr_done;

  // tunnel epoch rules. The engine's epoch and link echo bits, each port's copy, echo, epoch_wait and
  // reset hold, and the engine's decisions on link events are kept in this group, so that the
  // protocol can be replaced here alone.
  localparam int COPY_CYCLES = 4;
  localparam int EVENT_CYCLES = 4;
  localparam int SETTLE = 127;

  // the engine's epoch reaches each port after COPY_CYCLES of its pclk
  typedef struct {
    bit         valid;
    logic [1:0] epoch;
    bit         echoed;
    int         due;
  } copy_t;
  copy_t       copy_queue [PORTS][$];
  bit          epoch_known [PORTS];
  bit          copy_valid [PORTS];
  logic [1:0]  copy_epoch [PORTS];
  bit          copy_echoed [PORTS];
  bit          copy_changed [PORTS];
  bit          epoch_wait [PORTS];
  bit          echo [PORTS];
  bit          echo_rose [PORTS];
  bit          event_raised [PORTS];
  bit          asked [PORTS];
  int          hold_count [PORTS];

  // links that have carried the engine's epoch since it was set, and the core cycle of each one's
  // first such beat
  bit          link_echo [PORTS];
  int          link_echo_cycle [PORTS];

  // link events reach the engine after EVENT_CYCLES of core_clk
  typedef struct {
    int         port;
    bit         request;
    logic [1:0] epoch;
    bit         echo;
    bit         answer;
    int         due;
  } event_t;
  event_t      event_queue [$];

  function automatic bit epoch_echoed();
    for (int k = 0; k < PORTS; k++)
      if (link_echo[k])
        return 1;
    return 0;
  endfunction

  function automatic void epoch_send_copy(int k);
    copy_t entry;
    entry.valid = epoch_valid;
    entry.epoch = epoch;
    entry.echoed = epoch_echoed();
    entry.due = port_count[k] + COPY_CYCLES;
    copy_queue[k].push_back(entry);
  endfunction

  function automatic void epoch_publish();
    for (int k = 0; k < PORTS; k++)
      epoch_send_copy(k);
  endfunction

  function automatic void epoch_take_copy(int k);
    copy_changed[k] = 0;
    while (copy_queue[k].size() > 0 && copy_queue[k][0].due <= port_count[k]) begin
      if (!epoch_known[k] || copy_queue[k][0].valid != copy_valid[k] || copy_queue[k][0].epoch != copy_epoch[k]) begin
        echo[k] = 0;
        epoch_wait[k] = 0;
        copy_changed[k] = 1;
      end
      copy_valid[k] = copy_queue[k][0].valid;
      copy_epoch[k] = copy_queue[k][0].epoch;
      copy_echoed[k] = copy_queue[k][0].echoed;
      epoch_known[k] = 1;
      void'(copy_queue[k].pop_front());
    end
  endfunction

  // a port in its pclk reset loses its copy and its events in flight, and gets the copy again after
  // it. The engine keeps the link's echo bit.
  function automatic void epoch_port_reset(int k);
    event_t kept [$];
    copy_queue[k].delete();
    epoch_known[k] = 0;
    copy_valid[k] = 0;
    copy_epoch[k] = '0;
    copy_echoed[k] = 0;
    epoch_wait[k] = 0;
    echo[k] = 0;
    asked[k] = 0;
    foreach (event_queue[i])
      if (event_queue[i].port != k)
        kept.push_back(event_queue[i]);
    event_queue = kept;
  endfunction

  function automatic void epoch_port_release(int k);
    if (!core_in_reset)
      epoch_send_copy(k);
  endfunction

  function automatic void epoch_clear_echo();
    for (int k = 0; k < PORTS; k++)
      link_echo[k] = 0;
  endfunction

  function automatic void epoch_core_reset();
    epoch = '0;
    epoch_valid = 0;
    epoch_clear_echo();
    for (int k = 0; k < PORTS; k++) begin
      copy_queue[k].delete();
      epoch_known[k] = 0;
      copy_valid[k] = 0;
      copy_epoch[k] = '0;
      copy_echoed[k] = 0;
      epoch_wait[k] = 0;
      echo[k] = 0;
    end
    event_queue.delete();
  endfunction

  // The link is held in DOWN until a copy has arrived, and for ID_HOLD cycles after the port's pclk
  // reset or the engine's core reset, so that every beat that the peer sent to the earlier life has
  // arrived before this side's first INIT. A change of the copy takes an UP link down.
  function automatic bit epoch_port_down(int k);
    if (!rst_pclk_pin_n[k] || core_in_reset)
      hold_count[k] = 0;
    else if (hold_count[k] < ID_HOLD)
      hold_count[k]++;
    return !epoch_known[k] || hold_count[k] < ID_HOLD || (link_state[k] == LINK_UP && copy_changed[k]);
  endfunction

  function automatic void epoch_link_down(int k);
    asked[k] = 0;
  endfunction

  // UP only once the link has carried the copy's epoch
  function automatic bit epoch_port_ready(int k);
    return copy_valid[k] && !epoch_wait[k] && echo[k];
  endfunction

  // the offer is withheld from a peer that asks for a reset while another link has carried the
  // epoch and this one has not, because the request on that link can replace it
  function automatic logic [127:0] epoch_init_fields(int k, logic [127:0] beat);
    beat[123:122] = copy_epoch[k];
    beat[121] = !copy_valid[k] && !epoch_wait[k];
    beat[119] = copy_valid[k] && !epoch_wait[k] && (echo[k] || !copy_echoed[k] || !asked[k]);
    return beat;
  endfunction

  // echo: a valid beat of the copy's epoch, an INIT only when it offers that epoch
  function automatic void epoch_beat_received(int k, logic [127:0] beat);
    echo_rose[k] = 0;
    event_raised[k] = 0;
    if (copy_valid[k] && !epoch_wait[k] && !echo[k] && beat[123:122] == copy_epoch[k] &&
        (beat_kind(beat) != KIND_INIT || beat[119])) begin
      echo[k] = 1;
      echo_rose[k] = 1;
    end
  endfunction

  function automatic void epoch_init_seen(int k, logic [127:0] beat);
    asked[k] = beat[121];
  endfunction

  function automatic void epoch_raise(int k, bit request, logic [1:0] beat_epoch, bit answer);
    event_t entry;
    entry.port = k;
    entry.request = request;
    entry.epoch = request ? copy_epoch[k] : beat_epoch;
    entry.echo = echo[k] && copy_valid[k] && (request || beat_epoch == copy_epoch[k]);
    entry.answer = answer;
    entry.due = core_count + EVENT_CYCLES;
    event_queue.push_back(entry);
    event_raised[k] = 1;
    if (request && entry.echo) begin
      echo[k] = 0;
      epoch_wait[k] = 1;
    end
  endfunction

  // an INIT received in INIT, or one that restarts an UP link
  function automatic void epoch_init_events(int k, logic [127:0] beat, bit answer);
    if (beat[121])
      epoch_raise(k, 1, beat[123:122], answer);
    if (beat[119])
      epoch_raise(k, 0, beat[123:122], answer);
  endfunction

  // a rising echo on a beat that gave no event is reported on its own
  function automatic void epoch_beat_done(int k);
    if (echo_rose[k] && !event_raised[k])
      epoch_raise(k, 0, copy_epoch[k], 0);
    echo_rose[k] = 0;
  endfunction

  // a request on a link that has not carried the epoch is a new reset once another link has carried
  // it for SETTLE cycles, because every request that the peer sent before it took the epoch has
  // arrived by then
  function automatic bit epoch_settled(int k);
    for (int i = 0; i < PORTS; i++)
      if (i != k && link_echo[i] && core_count - link_echo_cycle[i] >= SETTLE)
        return 1;
    return 0;
  endfunction

  function automatic void epoch_change(logic [1:0] next);
    epoch = next;
    epoch_valid = 1;
    epoch_clear_echo();
    epoch_publish();
  endfunction

  function automatic void epoch_engine_event(event_t entry);
    bit echo_event;
    bit first;
    echo_event = epoch_valid && entry.echo && entry.epoch == epoch;
    if (trace)
      $display("%0t peer engine event link %0d %s epoch %0d echo %0d answer %0d | epoch %0d valid %0d echo %b%b%b%b",
               $time, entry.port, entry.request ? "request" : "offer", entry.epoch, entry.echo, entry.answer, epoch,
               epoch_valid, link_echo[3], link_echo[2], link_echo[1], link_echo[0]);
    // with no valid epoch, an INIT that answers no phase of ours may be a stale one and is ignored
    if (!epoch_valid) begin
      if (entry.answer && entry.request) begin
        tunnel_resets++;
        epoch_change(epoch + 2'd1);
      end else if (entry.answer) begin
        epoch_change(entry.epoch);
      end
    end else if (entry.request && (link_echo[entry.port] || echo_event || epoch_settled(entry.port))) begin
      peer_reset_counted();
      tunnel_resets++;
      epoch_change(epoch + 2'd1);
    end else if (echo_event && !link_echo[entry.port]) begin
      first = !epoch_echoed();
      link_echo[entry.port] = 1;
      link_echo_cycle[entry.port] = core_count;
      if (first)
        epoch_publish();
    end
  endfunction

  // the first cycle after the core reset sends the invalid epoch to every port
  function automatic void epoch_core_cycle(bit reset_ended);
    if (reset_ended)
      epoch_publish();
    while (event_queue.size() > 0 && event_queue[0].due <= core_count)
      epoch_engine_event(event_queue.pop_front());
  endfunction

  function automatic logic [11:0] distance(logic [11:0] later, logic [11:0] earlier);
    return later - earlier;
  endfunction

  function automatic bit port_open(int k);
    return link_state[k] == LINK_UP && spray_enable[k] && !core_in_reset && epoch_valid && link_echo[k];
  endfunction

  // engine events

  function automatic void clear_pair_state();
    for (int p = 0; p < PAIRS; p++) begin
      next_seq[p] = '0;
      peer_head[p] = '0;
      rob_head[p] = '0;
      rob_tail[p] = '0;
      rob_tail_valid[p] = 0;
      gap_timer[p] = 0;
      lost_mark[p] = 0;
      head_changed[p] = 1;
      for (int s = 0; s < PAIR_WINDOW; s++)
        rob_valid[p][s] = 0;
    end
  endfunction

  function automatic void peer_reset_counted();
    for (int p = 0; p < PAIRS; p++)
      credit_owed[p] += int'(distance(next_seq[p], peer_head[p]));
    clear_pair_state();
  endfunction

  function automatic void link_down_event(int k);
    link_down_events[k]++;
    tx_oldest[k] = tx_next[k];
    replaying[k] = 0;
    unit_length[k] = 0;
    unit_position[k] = 0;
    rx_in_cell[k] = 0;
    tail_pending = '1;
  endfunction

  // a 1-bit id may come back only when no answer to its last use can still be on the link
  function automatic bit id_ready(int k);
    return id_echoed[k] || !id_carried[k] || port_count[k] - id_first_cycle[k] >= ID_HOLD;
  endfunction

  function automatic void enter_init(int k);
    link_state[k] = LINK_INIT;
    if (id_echoed[k])
      my_id[k] = !my_id[k];
    id_echoed[k] = 0;
    id_carried[k] = 0;
    init_received[k] = 0;
    init_ack_received[k] = 0;
    init_ack_sent[k] = 0;
    init_now[k] = 0;
    reply_due[k] = 0;
    init_timer[k] = 0;
  endfunction

  function automatic void receive_init(int k, logic [127:0] beat);
    logic tr;
    logic ack;
    logic offered;
    logic [1:0] offered_epoch;
    logic id;
    logic their_echo;
    logic up;
    bit raise;
    bit answer;
    tr = beat[121];
    ack = beat[120];
    offered = beat[119];
    id = beat[118];
    their_echo = beat[117];
    up = beat[116];
    offered_epoch = beat[123:122];
    if (trace)
      $display("%0t peer link %0d INIT tr %0d ack %0d ev %0d id %0d echo %0d up %0d epoch %0d | state %0d my %0d peer %0d",
               $time, k, tr, ack, offered, id, their_echo, up, offered_epoch, link_state[k], my_id[k], peer_id[k]);

    if (ack && their_echo == my_id[k])
      id_echoed[k] = 1;
    epoch_init_seen(k, beat);

    raise = 0;
    answer = 0;
    if (link_state[k] == LINK_UP) begin
      if (id != peer_id[k] || !ack) begin
        link_down_event(k);
        enter_init(k);
        init_received[k] = 1;
        peer_id[k] = id;
        init_now[k] = 1;
        raise = 1;
      end else if (!up) begin
        reply_due[k] = 1;
      end
    end else if (link_state[k] == LINK_INIT) begin
      if (!init_received[k] || id != peer_id[k]) begin
        peer_id[k] = id;
        init_ack_sent[k] = 0;
        init_now[k] = 1;
      end
      init_received[k] = 1;
      answer = ack && their_echo == my_id[k];
      if (answer)
        init_ack_received[k] = 1;
      raise = 1;
    end

    if (raise)
      epoch_init_events(k, beat, answer);
  endfunction

  function automatic void apply_head(logic [3:0] pair, logic [11:0] head, logic [1:0] beat_epoch);
    logic [11:0] step;
    if (beat_epoch == epoch && epoch_valid && !core_in_reset) begin
      step = distance(head, peer_head[pair]);
      if (step != 0 && step <= distance(next_seq[pair], peer_head[pair])) begin
        credit_owed[pair] += int'(step);
        peer_head[pair] = head;
      end else if (step > distance(next_seq[pair], peer_head[pair]) && step < 12'd2048) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t peer: head %0d of pair %0d is ahead of the next sequence %0d", $time, head, pair,
                   next_seq[pair]);
      end
    end
  endfunction

  function automatic void apply_tail(logic [3:0] pair, logic [11:0] tail, logic [1:0] beat_epoch);
    logic [11:0] step;
    if (beat_epoch == epoch && epoch_valid && !core_in_reset) begin
      step = distance(tail, rob_head[pair]);
      if (step != 0 && step < 12'd2048 &&
          (!rob_tail_valid[pair] || (distance(tail, rob_tail[pair]) != 0 && distance(tail, rob_tail[pair]) < 12'd2048))) begin
        rob_tail[pair] = tail;
        rob_tail_valid[pair] = 1;
      end
    end
  endfunction

  function automatic void apply_ack(int k, logic nak, logic [11:0] seq);
    logic [11:0] window;
    window = distance(tx_next[k], tx_oldest[k]);

    // the two ends are up in different exchanges
    if (distance(seq + 12'd1, tx_oldest[k]) > window) begin
      errors++;
      if (errors < 10)
        $display("ERROR %0t peer link %0d: %s of link sequence %0d, but only %0d to %0d are unacknowledged", $time, k,
                 nak ? "NAK" : "ACK", seq, tx_oldest[k], tx_next[k] - 12'd1);
    end

    if (distance(seq, tx_oldest[k]) < window) begin
      tx_oldest[k] = seq + 12'd1;
      replay_timer[k] = 0;
      if (replaying[k] && distance(replay_pointer[k], tx_oldest[k]) > distance(tx_next[k], tx_oldest[k]))
        replay_pointer[k] = tx_oldest[k];
    end
    if (tx_oldest[k] == tx_next[k])
      replaying[k] = 0;
    if (nak) begin
      naks_received[k]++;
      if (tx_oldest[k] != tx_next[k]) begin
        replaying[k] = 1;
        replay_pointer[k] = tx_oldest[k];
        replays[k]++;
        replay_timer[k] = 0;
      end
    end
  endfunction

  function automatic void reorder_write(cell_t entry);
    logic [11:0] offset;
    logic [2:0] slot;
    offset = distance(entry.seq, rob_head[entry.pair]);
    slot = entry.seq[2:0];
    if (core_in_reset || !epoch_valid || entry.epoch != epoch || offset >= 12'(PAIR_WINDOW) ||
        rob_valid[entry.pair][slot]) begin
      if (trace)
        $display("%0t peer drops pair %0d seq %0d epoch %0d (head %0d, slot %0d)", $time, entry.pair, entry.seq,
                 entry.epoch, rob_head[entry.pair], rob_valid[entry.pair][slot]);
      dropped_count++;
    end else begin
      rob_valid[entry.pair][slot] = 1;
      rob_cell[entry.pair][slot] = entry;
    end
  endfunction

  function automatic void piggyback_in(int k, logic [127:0] beat);
    if (beat[53])
      apply_ack(k, beat[52], beat[51:40]);
    if (beat[39])
      apply_head(beat[38:35], beat[34:23], beat[123:122]);
  endfunction

  function automatic void receive_cell(int k);
    cell_t entry;
    logic [11:0] seq;
    logic good;
    logic [11:0] offset;
    seq = rx_header[k][121:110];
    good = crc32_cell(rx_header[k][127:86], rx_cell[k]) == rx_header[k][85:54];
    offset = distance(seq, rx_expected[k]);
    if (nak_open[k] && offset == 0) begin
      nak_open[k] = 0;
      if (replay_bound > 0 && port_count[k] - nak_cycle[k] > replay_bound) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t peer link %0d: the replay after a NAK came %0d cycles later", $time, k,
                   port_count[k] - nak_cycle[k]);
      end
    end
    if (!good)
      crc_errors[k]++;
    if (!good && offset == 0)
      dropped_count++;
    if (trace && !good)
      $display("%0t peer link %0d crc error on seq %0d (expected %0d)", $time, k, seq, rx_expected[k]);

    if (good && offset == 0) begin
      rx_expected[k] = rx_expected[k] + 12'd1;
      rx_accepted_any[k] = 1;
      ack_pending[k] = 1;
      nak_sent[k] = 0;
      cells_accepted[k]++;
      entry.epoch = rx_header[k][123:122];
      entry.pair = rx_header[k][109:106];
      entry.seq = rx_header[k][105:94];
      entry.first = rx_header[k][93];
      entry.last = rx_header[k][92];
      entry.bytes = rx_header[k][91:86];
      entry.data = rx_cell[k];
      reorder_write(entry);
    end else if (!good || offset < 12'd2048) begin
      if (!nak_sent[k]) begin
        nak_pending[k] = 1;
        nak_sent[k] = 1;
      end
    end else begin
      ack_pending[k] = 1;
    end
  endfunction

  function automatic void receive_beat(int k, logic [127:0] beat, logic start);
    logic crc_ok;
    if (start) begin
      if (rx_in_cell[k]) begin
        crc_errors[k]++;
        rx_in_cell[k] = 0;
        if (link_state[k] == LINK_UP && !nak_sent[k]) begin
          nak_pending[k] = 1;
          nak_sent[k] = 1;
        end
      end
      crc_ok = beat_crc16_ok(beat);
      if (crc_ok)
        epoch_beat_received(k, beat);
      case (beat_kind(beat))
        KIND_INIT: begin
          if (crc_ok)
            receive_init(k, beat);
          else
            crc_errors[k]++;
        end
        KIND_CELL: begin
          if (link_state[k] == LINK_UP) begin
            rx_header[k] = beat;
            rx_count[k] = 0;
            rx_in_cell[k] = 1;
            if (crc_ok)
              piggyback_in(k, beat);
          end
        end
        KIND_HDR, KIND_TAIL: begin
          if (!crc_ok) begin
            crc_errors[k]++;
          end else if (link_state[k] == LINK_UP) begin
            piggyback_in(k, beat);
            if (beat_kind(beat) == KIND_TAIL)
              apply_tail(beat[109:106], beat[105:94], beat[123:122]);
          end
        end
        default: begin
          crc_errors[k]++;
        end
      endcase
      epoch_beat_done(k);
    end else if (rx_in_cell[k]) begin
      rx_cell[k][128*rx_count[k] +: 128] = beat;
      rx_count[k]++;
      if (rx_count[k] == 4) begin
        rx_in_cell[k] = 0;
        if (link_state[k] == LINK_UP)
          receive_cell(k);
      end
    end
  endfunction

  // transmit units

  function automatic void offer_head(output logic valid, output logic [3:0] pair, output logic [11:0] value);
    int chosen;
    chosen = -1;
    for (int i = 0; i < PAIRS; i++) begin
      if (chosen < 0 && head_changed[(changed_pointer + i) % PAIRS])
        chosen = (changed_pointer + i) % PAIRS;
    end
    if (head_pair_only >= 0) begin
      chosen = head_pair_only;
      head_changed[chosen] = 0;
    end else if (chosen >= 0) begin
      head_changed[chosen] = 0;
      changed_pointer = (chosen + 1) % PAIRS;
    end else begin
      chosen = refresh_pair;
      refresh_pair = (refresh_pair + 1) % PAIRS;
    end
    valid = epoch_valid && !core_in_reset;
    pair = 4'(chosen);
    value = rob_head[chosen];
    if (stale_head_percent > 0 && int'($urandom_range(99)) < stale_head_percent)
      value = value - 12'($urandom_range(6));
    else if (ahead_head_percent > 0 && int'($urandom_range(99)) < ahead_head_percent)
      value = value + ($urandom_range(1) == 0 ? 12'd17 + 12'($urandom_range(2)) : 12'd9 + 12'($urandom_range(31)));
  endfunction

  function automatic logic [127:0] finish_header(int k, logic [127:0] beat);
    logic ack_valid;
    logic nak;
    logic head_valid;
    logic [3:0] head_pair;
    logic [11:0] head_value;
    ack_valid = 0;
    nak = 0;
    if (nak_pending[k]) begin
      ack_valid = 1;
      nak = 1;
      naks_sent[k]++;
      nak_open[k] = 1;
      nak_cycle[k] = port_count[k];
    end else begin
      ack_valid = 1;
    end
    nak_pending[k] = 0;
    ack_pending[k] = 0;
    // heads can be carried by TAIL beats alone, which then leave in place of HDR beats
    if (heads_in_tails && beat_kind(beat) != KIND_TAIL) begin
      head_valid = 0;
      head_pair = '0;
      head_value = '0;
    end else begin
      offer_head(head_valid, head_pair, head_value);
    end
    idle_timer[k] = 0;
    return fill_piggyback(beat, ack_valid, nak, rx_expected[k] - 12'd1, head_valid, head_pair, head_value);
  endfunction

  function automatic void load_cell_unit(int k, cell_t entry, logic [11:0] link_seq);
    logic [127:0] beat;
    beat = cell_header(entry.epoch, link_seq, entry.pair, entry.seq, entry.first, entry.last, entry.bytes, entry.data);
    unit_beat[k][0] = finish_header(k, beat);
    for (int i = 0; i < 4; i++)
      unit_beat[k][i + 1] = entry.data[128*i +: 128];
    unit_length[k] = 5;
    unit_position[k] = 0;
  endfunction

  function automatic void load_single_unit(int k, logic [127:0] beat);
    unit_beat[k][0] = finish_header(k, beat);
    unit_length[k] = 1;
    unit_position[k] = 0;
  endfunction

  function automatic void load_init_unit(int k);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = KIND_INIT;
    beat = epoch_init_fields(k, beat);
    beat[120] = link_state[k] == LINK_UP || init_received[k];
    beat[118] = my_id[k];
    beat[117] = peer_id[k];
    beat[116] = link_state[k] == LINK_UP;
    unit_beat[k][0] = seal_header(beat);
    unit_length[k] = 1;
    unit_position[k] = 0;
    if (trace)
      $display("%0t peer link %0d sends INIT tr %0d ack %0d ev %0d id %0d echo %0d up %0d epoch %0d", $time, k,
               beat[121], beat[120], beat[119], beat[118], beat[117], beat[116], beat[123:122]);
    if (link_state[k] == LINK_INIT && init_received[k])
      init_ack_sent[k] = 1;
    if (!id_carried[k])
      id_first_cycle[k] = port_count[k];
    id_carried[k] = 1;
    init_now[k] = 0;
    reply_due[k] = 0;
    init_timer[k] = init_interval;
  endfunction

  function automatic bit any_head_changed();
    for (int p = 0; p < PAIRS; p++)
      if (head_changed[p])
        return 1;
    return 0;
  endfunction

  function automatic void choose_unit(int k);
    logic [127:0] beat;
    cell_t entry;
    bit found;
    int pair;

    unit_length[k] = 0;
    unit_position[k] = 0;
    beat = '0;

    if (link_state[k] == LINK_INIT) begin
      if (init_timer[k] == 0 || init_now[k])
        load_init_unit(k);
      return;
    end
    if (link_state[k] == LINK_UP && reply_due[k]) begin
      load_init_unit(k);
      return;
    end
    if (link_state[k] != LINK_UP || !epoch_valid || core_in_reset)
      return;

    if (replaying[k]) begin
      entry = ring[k][replay_pointer[k][5:0]];
      load_cell_unit(k, entry, replay_pointer[k]);
      replay_pointer[k] = replay_pointer[k] + 12'd1;
      if (replay_pointer[k] == tx_next[k])
        replaying[k] = 0;
      return;
    end

    if (epoch_valid && !core_in_reset && tail_pending != 0) begin
      pair = 0;
      while (!tail_pending[pair])
        pair++;
      tail_pending[pair] = 0;
      beat[127:124] = KIND_TAIL;
      beat[123:122] = epoch;
      beat[109:106] = 4'(pair);
      beat[105:94] = next_seq[pair];
      load_single_unit(k, beat);
      return;
    end

    found = 0;
    while (!found && port_queue[k].size() > 0 && distance(tx_next[k], tx_oldest[k]) < 12'(REPLAY_CELLS)) begin
      entry = port_queue[k].pop_front();
      if (epoch_valid && entry.epoch == epoch)
        found = 1;
    end
    if (found) begin
      ring[k][tx_next[k][5:0]] = entry;
      load_cell_unit(k, entry, tx_next[k]);
      tx_next[k] = tx_next[k] + 12'd1;
      cells_sent[k]++;
      return;
    end

    if (heads_in_tails) begin
      if (ack_pending[k] || nak_pending[k] || idle_timer[k] >= 8) begin
        beat[127:124] = KIND_TAIL;
        beat[123:122] = epoch;
        beat[109:106] = 4'(tail_refresh_pair);
        beat[105:94] = next_seq[tail_refresh_pair];
        tail_refresh_pair = (tail_refresh_pair + 1) % PAIRS;
        load_single_unit(k, beat);
      end
      return;
    end

    if (hdr_delay > 0 && idle_timer[k] < hdr_delay)
      return;

    // idle refresh alternates a head in an HDR beat and a tail in a TAIL beat
    if (!ack_pending[k] && !nak_pending[k] && !any_head_changed() && idle_timer[k] >= refresh_interval &&
        refresh_tail_next) begin
      refresh_tail_next = 0;
      beat[127:124] = KIND_TAIL;
      beat[123:122] = epoch;
      beat[109:106] = 4'(tail_refresh_pair);
      beat[105:94] = next_seq[tail_refresh_pair];
      tail_refresh_pair = (tail_refresh_pair + 1) % PAIRS;
      load_single_unit(k, beat);
    end else if (ack_pending[k] || nak_pending[k] || any_head_changed() || idle_timer[k] >= refresh_interval) begin
      if (idle_timer[k] >= refresh_interval)
        refresh_tail_next = 1;
      beat[127:124] = KIND_HDR;
      beat[123:122] = epoch;
      load_single_unit(k, beat);
    end
  endfunction

  // one pclk cycle of port k

  function automatic void port_cycle(int k);
    logic allowed;
    bit down;
    logic [127:0] beat;
    logic start;

    allowed = ready_previous[k];
    ready_previous[k] = tx_ready[k];
    port_count[k]++;
    epoch_take_copy(k);
    down = !link_up_pin[k] || !rst_pclk_pin_n[k] || !link_enable[k] || core_in_reset || epoch_port_down(k);

    // the port's pclk reset loses its phase ids and its epoch copy
    if (!rst_pclk_pin_n[k]) begin
      port_queue[k].delete();
      crc_errors[k] = 0;
      naks_sent[k] = 0;
      replays[k] = 0;
      cells_sent[k] = 0;
      replay_timeout[k] = 12'h100;
      my_id[k] = 0;
      peer_id[k] = 0;
      id_carried[k] = 0;
      id_echoed[k] = 0;
      epoch_port_reset(k);
      pclk_resetting[k] = 1;
    end else if (pclk_resetting[k]) begin
      pclk_resetting[k] = 0;
      epoch_port_release(k);
    end

    if (down) begin
      if (link_state[k] == LINK_UP)
        link_down_event(k);
      link_state[k] = LINK_DOWN;
      unit_length[k] = 0;
      unit_position[k] = 0;
      rx_in_cell[k] = 0;
    end else if (link_state[k] == LINK_DOWN && id_ready(k)) begin
      enter_init(k);
    end
    if (link_state[k] == LINK_DOWN)
      epoch_link_down(k);

    if (link_state[k] != LINK_DOWN && rx_valid[k])
      receive_beat(k, rx_data[k], rx_start[k]);

    if (link_state[k] == LINK_INIT && init_ack_received[k] && init_ack_sent[k] && epoch_port_ready(k) &&
        !core_in_reset) begin
      link_state[k] = LINK_UP;
      tx_next[k] = '0;
      tx_oldest[k] = '0;
      replaying[k] = 0;
      replay_timer[k] = 0;
      rx_expected[k] = '0;
      rx_accepted_any[k] = 0;
      ack_pending[k] = 0;
      nak_pending[k] = 0;
      nak_sent[k] = 0;
      nak_open[k] = 0;
      unit_length[k] = 0;
      unit_position[k] = 0;
    end

    if (link_state[k] == LINK_INIT && init_timer[k] > 0)
      init_timer[k]--;
    idle_timer[k]++;

    if (link_state[k] == LINK_UP && tx_next[k] != tx_oldest[k]) begin
      replay_timer[k]++;
      if (replay_timer[k] >= int'(replay_timeout[k])) begin
        replaying[k] = 1;
        replay_pointer[k] = tx_oldest[k];
        replays[k]++;
        replay_timer[k] = 0;
      end
    end else begin
      replay_timer[k] = 0;
    end

    beat = '0;
    start = 0;
    if (allowed && link_state[k] != LINK_DOWN) begin
      if (unit_position[k] >= unit_length[k])
        choose_unit(k);
      if (unit_position[k] < unit_length[k]) begin
        beat = unit_beat[k][unit_position[k]];
        start = unit_position[k] == 0;
        unit_position[k]++;
        tx_valid[k] <= 1'b1;
      end else begin
        tx_valid[k] <= 1'b0;
      end
    end else begin
      tx_valid[k] <= 1'b0;
    end
    tx_data[k] <= beat;
    tx_start[k] <= start;
  endfunction

  // one core_clk cycle

  function automatic int lowest_queue();
    int chosen;
    chosen = -1;
    for (int k = 0; k < PORTS; k++) begin
      if (port_open(k) && port_queue[k].size() < QUEUE_CELLS)
        if (chosen < 0 || port_queue[k].size() < port_queue[chosen].size())
          chosen = k;
    end
    return chosen;
  endfunction

  function automatic void core_reset();
    core_in_reset = 1;
    epoch_core_reset();
    clear_pair_state();
    for (int p = 0; p < PAIRS; p++) begin
      credit_owed[p] = 0;
      head_changed[p] = 0;
    end
    for (int k = 0; k < PORTS; k++)
      port_queue[k].delete();
    tail_pending = '0;
    out_full = 0;
    release_pointer = 0;
  endfunction

  function automatic void reorder_timeout_check();
    bit waiting;
    int oldest;
    logic [11:0] offset;
    logic [11:0] target;
    for (int p = 0; p < PAIRS; p++) begin
      waiting = 0;
      oldest = -1;
      if (!rob_valid[p][rob_head[p][2:0]]) begin
        for (int d = PAIR_WINDOW - 1; d >= 1; d--) begin
          if (rob_valid[p][3'(rob_head[p] + 12'(d))]) begin
            oldest = d;
            waiting = 1;
          end
        end
      end
      offset = distance(rob_tail[p], rob_head[p]);
      if (offset == 0 || offset >= 12'd2048)
        rob_tail_valid[p] = 0;
      if (!rob_valid[p][rob_head[p][2:0]] && rob_tail_valid[p])
        waiting = 1;
      if (!waiting) begin
        gap_timer[p] = 0;
      end else begin
        gap_timer[p]++;
        if (gap_timer[p] >= int'(reorder_timeout)) begin
          if (oldest > 0)
            target = rob_head[p] + 12'(oldest);
          else
            target = rob_tail[p];
          if (trace)
            $display("%0t peer pair %0d skips from %0d to %0d (tail %0d)", $time, p, rob_head[p], target, rob_tail[p]);
          lost_count += int'(distance(target, rob_head[p]));
          rob_head[p] = target;
          lost_mark[p] = 1;
          head_changed[p] = 1;
          gap_timer[p] = 0;
        end
      end
    end
  endfunction

  function automatic void core_cycle();
    cell_t entry;
    int port;
    int pair;
    logic [15:0] pulses;
    logic [15:0] credit_ok;
    bit open;
    bit reset_ended;

    core_count++;
    if (!rst_core_n) begin
      core_reset();
      tlp_out_valid <= 1'b0;
      tlp_out_lost <= 1'b0;
      tlp_in_credit <= '0;
      in_ready_base <= 1'b0;
      in_credit_ok <= '0;
      return;
    end
    reset_ended = core_in_reset;
    core_in_reset = 0;
    epoch_core_cycle(reset_ended);

    if (tlp_in_valid && tlp_in_ready) begin
      entry.epoch = epoch;
      entry.pair = tlp_in_pair;
      entry.seq = next_seq[tlp_in_pair];
      entry.first = tlp_in_first;
      entry.last = tlp_in_last;
      entry.bytes = tlp_in_bytes;
      entry.data = tlp_in_data;
      next_seq[tlp_in_pair] = next_seq[tlp_in_pair] + 12'd1;
      port = lowest_queue();
      if (port < 0)
        port = 0;
      // a cell held for one port whatever its link state, sent as soon as that link is UP
      if (next_cell_port >= 0) begin
        port = next_cell_port;
        next_cell_port = -1;
      end
      // a lost cell, as if it had been held in a port that was reset
      if (lose_cells[tlp_in_pair] > 0)
        lose_cells[tlp_in_pair]--;
      else
        port_queue[port].push_back(entry);
    end

    if (out_full && tlp_out_ready)
      out_full = 0;
    if (!out_full) begin
      for (int i = 0; i < PAIRS && !out_full; i++) begin
        pair = (release_pointer + i) % PAIRS;
        if (rob_valid[pair][rob_head[pair][2:0]]) begin
          entry = rob_cell[pair][rob_head[pair][2:0]];
          rob_valid[pair][rob_head[pair][2:0]] = 0;
          rob_head[pair] = rob_head[pair] + 12'd1;
          head_changed[pair] = 1;
          gap_timer[pair] = 0;
          tlp_out_data <= entry.data;
          tlp_out_pair <= entry.pair;
          tlp_out_first <= entry.first;
          tlp_out_last <= entry.last;
          tlp_out_bytes <= entry.bytes;
          tlp_out_lost <= lost_mark[pair];
          lost_mark[pair] = 0;
          out_full = 1;
          release_pointer = (pair + 1) % PAIRS;
        end
      end
    end
    tlp_out_valid <= out_full;

    reorder_timeout_check();

    for (int p = 0; p < PAIRS; p++) begin
      pulses[p] = credit_owed[p] > 0;
      if (credit_owed[p] > 0)
        credit_owed[p]--;
      credit_ok[p] = distance(next_seq[p], peer_head[p]) < 12'(PAIR_WINDOW);
    end
    tlp_in_credit <= pulses;
    in_credit_ok <= credit_ok;
    open = lowest_queue() >= 0;
    in_ready_base <= epoch_valid && open;
  endfunction

  // register port

  function automatic int saturate(int value, int limit);
    return value > limit ? limit : value;
  endfunction

  function automatic logic [31:0] csr_read_value(logic [11:0] address);
    int k;
    logic [31:0] value;
    value = '0;
    k = int'(address[11:8]) - 1;
    if (address[11:8] == 4'd0) begin
      case (address[7:0])
        8'h00: value = 32'h4654_4531;
        8'h01: value = {28'd0, spray_enable};
        8'h02: value = {16'd0, reorder_timeout};
        8'h03: begin
          for (int i = 0; i < PORTS; i++)
            value[i] = link_state[i] == LINK_UP;
          value[5:4] = epoch;
          value[6] = epoch_valid;
        end
        8'h04: value = 32'(lost_count);
        8'h05: value = 32'(dropped_count);
        8'h06: value = 32'(saturate(tunnel_resets, 16'hffff));
        default: value = '0;
      endcase
    end else if (k < PORTS) begin
      case (address[7:0])
        8'h00: value = {31'd0, link_enable[k]};
        8'h01: value = {20'd0, replay_timeout[k]};
        8'h02: value = {30'd0, link_state[k]};
        8'h03: value = 32'(saturate(crc_errors[k], 16'hffff));
        8'h04: value = 32'(saturate(naks_sent[k], 16'hffff));
        8'h05: value = 32'(saturate(replays[k], 16'hffff));
        8'h06: value = 32'(cells_sent[k]);
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  function automatic void csr_write_value(logic [11:0] address, logic [31:0] value);
    int k;
    k = int'(address[11:8]) - 1;
    if (address[11:8] == 4'd0) begin
      case (address[7:0])
        8'h01: spray_enable = value[3:0];
        8'h02: reorder_timeout = value[15:0];
        8'h04: lost_count = 0;
        8'h05: dropped_count = 0;
        8'h06: tunnel_resets = 0;
        default: ;
      endcase
    end else if (k < PORTS) begin
      case (address[7:0])
        8'h00: link_enable[k] = value[0];
        8'h01: replay_timeout[k] = value[11:0];
        8'h03: crc_errors[k] = 0;
        8'h04: naks_sent[k] = 0;
        8'h05: replays[k] = 0;
        8'h06: cells_sent[k] = 0;
        default: ;
      endcase
    end
  endfunction

  function automatic void csr_defaults();
    spray_enable = 4'hf;
    reorder_timeout = 16'h0200;
    for (int k = 0; k < PORTS; k++) begin
      link_enable[k] = 1;
      replay_timeout[k] = 12'h100;
    end
  endfunction

  function automatic void csr_cycle();
    if (!rst_reg_n) begin
      csr_defaults();
      csr_wait = 0;
      csr_done = 0;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else if (csr_done) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
      if (!csr_req)
        csr_done = 0;
    end else if (csr_req) begin
      csr_wait++;
      if (csr_wait == 3) begin
        csr_ack <= 1'b1;
        csr_rdata <= csr_write ? 32'd0 : csr_read_value(csr_addr);
        if (csr_write)
          csr_write_value(csr_addr, csr_wdata);
        csr_done = 1;
        csr_wait = 0;
      end
    end
  endfunction

  initial begin
    if ($test$plusargs("trace"))
      trace = 1;
    if ($value$plusargs("init_interval=%d", init_interval))
      ;
    refresh_pair = 0;
    tail_refresh_pair = 0;
    refresh_tail_next = 0;
    core_count = 0;
    changed_pointer = 0;
    lost_count = 0;
    dropped_count = 0;
    tunnel_resets = 0;
    errors = 0;
    for (int p = 0; p < PAIRS; p++)
      lose_cells[p] = 0;
    for (int k = 0; k < PORTS; k++) begin
      cells_accepted[k] = 0;
      naks_received[k] = 0;
      link_down_events[k] = 0;
      crc_errors[k] = 0;
      naks_sent[k] = 0;
      replays[k] = 0;
      cells_sent[k] = 0;
      rx_in_cell[k] = 0;
      replaying[k] = 0;
      replay_timer[k] = 0;
      ack_pending[k] = 0;
      nak_pending[k] = 0;
      nak_sent[k] = 0;
      nak_open[k] = 0;
      nak_cycle[k] = 0;
      rx_expected[k] = '0;
      rx_count[k] = 0;
      my_id[k] = 0;
      peer_id[k] = 0;
      id_carried[k] = 0;
      id_echoed[k] = 0;
      id_first_cycle[k] = 0;
      port_count[k] = 0;
      pclk_resetting[k] = 0;
    end
    csr_defaults();
    core_reset();
    for (int k = 0; k < PORTS; k++) begin
      link_state[k] = LINK_DOWN;
      tx_valid[k] = 1'b0;
      tx_start[k] = 1'b0;
      tx_data[k] = '0;
      ready_previous[k] = 1'b0;
      unit_length[k] = 0;
      unit_position[k] = 0;
      tx_next[k] = '0;
      tx_oldest[k] = '0;
      idle_timer[k] = 0;
    end
    csr_ack = 1'b0;
    csr_rdata = '0;
    tlp_out_valid = 1'b0;
    tlp_out_lost = 1'b0;
    tlp_in_credit = '0;
    in_ready_base = 1'b0;
    in_credit_ok = '0;
    tlp_out_data = '0;
    tlp_out_pair = '0;
    tlp_out_first = 1'b0;
    tlp_out_last = 1'b0;
    tlp_out_bytes = '0;
  end

  always @(posedge pclk0)
    port_cycle(0);

  always @(posedge pclk1)
    port_cycle(1);

  always @(posedge pclk2)
    port_cycle(2);

  always @(posedge pclk3)
    port_cycle(3);

  always @(posedge core_clk)
    core_cycle();

  always @(posedge reg_clk)
    csr_cycle();

endmodule
