module credit_return
  import fte_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [1:0]                        epoch,
  input  logic                              epoch_valid,
  input  logic                              flush,
  input  logic [PORTS-1:0]                  link_up,

  // heads of this engine's reorder buffer
  input  logic [PAIRS-1:0][SEQ_W-1:0]       head,
  input  logic [PAIRS-1:0]                  head_changed,

  // next sequence of a pair for its tail
  output logic [3:0]                        tail_pair,
  input  logic [SEQ_W-1:0]                  tail_value,

  // offers to the ports
  output logic [PORTS-1:0]                  crd_tx_valid,
  input  logic [PORTS-1:0]                  crd_tx_ready,
  output logic [PORTS-1:0]                  crd_tx_tail,
  output logic [PORTS-1:0][3:0]             crd_tx_pair,
  output logic [PORTS-1:0][SEQ_W-1:0]       crd_tx_head,

  // events from the ports
  input  logic [PORTS-1:0]                  crd_rx_valid,
  output logic [PORTS-1:0]                  crd_rx_ready,
  input  logic [PORTS-1:0][1:0]             crd_rx_kind,
  input  logic [PORTS-1:0][3:0]             crd_rx_pair,
  input  logic [PORTS-1:0][SEQ_W-1:0]       crd_rx_value,
  input  logic [PORTS-1:0][1:0]             crd_rx_epoch,
  input  logic [PORTS-1:0]                  crd_rx_echo,
  input  logic [PORTS-1:0]                  crd_rx_answer,

  // decoded events
  output logic                              peer_head_valid,
  output logic [3:0]                        peer_head_pair,
  output logic [SEQ_W-1:0]                  peer_head_value,
  output logic                              peer_tail_valid,
  output logic [3:0]                        peer_tail_pair,
  output logic [SEQ_W-1:0]                  peer_tail_value,
  output logic                              link_event_valid,
  output logic [1:0]                        link_event_kind,
  output logic [1:0]                        link_event_port,
  output logic [1:0]                        link_event_epoch,
  output logic                              link_event_echo,
  output logic                              link_event_answer
);

  localparam logic [1:0] KIND_HEAD = 2'd0;
  localparam logic [1:0] KIND_TAIL = 2'd1;

  // event intake: one port is ready per cycle, in round-robin order among those with an event
  logic [1:0]       event_last;
  logic [PORTS-1:0] event_next;
  logic [1:0]       event_next_index;
  logic [1:0]       event_candidate;

  always_comb begin
    event_next = '0;
    event_next_index = event_last;
    event_candidate = event_last;
    for (int k = PORTS; k >= 1; k--) begin
      event_candidate = event_last + 2'(k);
      if (crd_rx_valid[event_candidate]) begin
        event_next = '0;
        event_next[event_candidate] = 1'b1;
        event_next_index = event_candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_rx_ready <= '0;
      event_last <= 2'd0;
    end else begin
      crd_rx_ready <= event_next;
      event_last <= event_next_index;
    end
  end

  // event register
  logic             event_valid;
  logic [1:0]       event_kind;
  logic [1:0]       event_port;
  logic [3:0]       event_pair;
  logic [SEQ_W-1:0] event_value;
  logic [1:0]       event_epoch;
  logic             event_echo;
  logic             event_answer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= (crd_rx_valid & crd_rx_ready) != '0;
    end
  end

  // crd_rx_ready is one-hot at event_last, so that is the port taken
  always_ff @(posedge clk) begin
    event_port <= event_last;
  end

  always_ff @(posedge clk) begin
    event_kind <= '0;
    event_pair <= '0;
    event_value <= '0;
    event_epoch <= '0;
    event_echo <= 1'b0;
    event_answer <= 1'b0;
    for (int q = 0; q < PORTS; q++) begin
      if (crd_rx_ready[q]) begin
        event_kind <= crd_rx_kind[q];
        event_pair <= crd_rx_pair[q];
        event_value <= crd_rx_value[q];
        event_epoch <= crd_rx_epoch[q];
        event_echo <= crd_rx_echo[q];
        event_answer <= crd_rx_answer[q];
      end
    end
  end

  // heads and tails count only in the current epoch
  logic current;

  assign current = epoch_valid & (event_epoch == epoch) & ~flush;

  assign peer_head_valid = event_valid & (event_kind == KIND_HEAD) & current;
  assign peer_head_pair = event_pair;
  assign peer_head_value = event_value;
  assign peer_tail_valid = event_valid & (event_kind == KIND_TAIL) & current;
  assign peer_tail_pair = event_pair;
  assign peer_tail_value = event_value;
  assign link_event_valid = event_valid;
  assign link_event_kind = event_kind;
  assign link_event_port = event_port;
  assign link_event_epoch = event_epoch;
  assign link_event_echo = event_echo;
  assign link_event_answer = event_answer;

  // tails are owed to every pair after a link-down event on any port
  logic [PORTS-1:0] link_up_last;
  logic             link_down;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up_last <= '0;
    end else begin
      link_up_last <= link_up;
    end
  end

  assign link_down = (link_up_last & ~link_up) != '0;

  // offers go to one port per cycle, so each port is offered a head or a tail every fourth cycle
  logic [1:0]                  slot;
  logic [PORTS-1:0][PAIRS-1:0] changed;
  logic [PAIRS-1:0]            tail_owed;
  logic [PORTS-1:0][4:0]       refresh;
  logic [PORTS-1:0][3:0]       offer_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  logic       slot_open;
  logic [15:0] slot_changed;
  logic [3:0]  slot_last;

  assign slot_open = link_up[slot] & epoch_valid & ~flush & (~crd_tx_valid[slot] | crd_tx_ready[slot]);
  assign slot_changed = changed[slot];
  assign slot_last = offer_last[slot];

  // lowest owed tail
  logic [3:0] tail_choice;

  always_comb begin
    tail_choice = 4'd0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (tail_owed[p]) begin
        tail_choice = p[3:0];
      end
    end
  end

  // changed heads in round-robin order after the last one offered on this port
  logic [PAIRS-1:0] changed_above;
  logic [PAIRS-1:0] changed_upper;
  logic [3:0]       upper_choice;
  logic [3:0]       lowest_choice;
  logic [3:0]       changed_choice;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      changed_above[p] = p[3:0] > slot_last;
    end
    changed_upper = slot_changed & changed_above;
    upper_choice = 4'd0;
    lowest_choice = 4'd0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (changed_upper[p]) begin
        upper_choice = p[3:0];
      end
      if (slot_changed[p]) begin
        lowest_choice = p[3:0];
      end
    end
    changed_choice = (changed_upper != '0) ? upper_choice : lowest_choice;
  end

  // owed tails first, then changed heads, then a refresh of the head and the tail of each pair in
  // turn, which repairs an update lost on the link
  logic       offer_owed;
  logic       offer_changed;
  logic       offer_refresh;
  logic       offer_tail;
  logic [3:0] offer_pair;
  logic [4:0] slot_refresh;

  assign slot_refresh = refresh[slot];
  assign offer_owed = tail_owed != '0;
  assign offer_changed = slot_changed != '0;
  assign offer_refresh = ~offer_owed & ~offer_changed;
  assign offer_tail = offer_owed | (offer_refresh & slot_refresh[0]);

  always_comb begin
    if (offer_owed) begin
      offer_pair = tail_choice;
    end else if (offer_changed) begin
      offer_pair = changed_choice;
    end else begin
      offer_pair = slot_refresh[4:1];
    end
  end

  // offer stage, the value is read one cycle later
  logic       stage_valid;
  logic [1:0] stage_port;
  logic       stage_tail;
  logic [3:0] stage_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_port <= 2'd0;
      stage_tail <= 1'b0;
      stage_pair <= 4'd0;
    end else begin
      stage_valid <= slot_open;
      stage_port <= slot;
      stage_tail <= offer_tail;
      stage_pair <= offer_pair;
    end
  end

  // flags are cleared from the offer stage, one cycle after the choice
  logic stage_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_changed <= 1'b0;
    end else begin
      stage_changed <= slot_open & ~offer_owed & offer_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= '0;
      tail_owed <= '0;
      refresh <= '0;
      offer_last <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        for (int p = 0; p < PAIRS; p++) begin
          if (head_changed[p]) begin
            changed[q][p] <= 1'b1;
          end else if (stage_valid & ~stage_tail & (stage_port == q[1:0]) & (stage_pair == p[3:0])) begin
            changed[q][p] <= 1'b0;
          end
        end
      end
      for (int p = 0; p < PAIRS; p++) begin
        if (flush) begin
          tail_owed[p] <= 1'b0;
        end else if (link_down) begin
          tail_owed[p] <= 1'b1;
        end else if (slot_open & offer_owed & (tail_choice == p[3:0])) begin
          tail_owed[p] <= 1'b0;
        end
      end
      if (stage_changed) begin
        offer_last[stage_port] <= stage_pair;
      end
      if (slot_open & offer_refresh) begin
        refresh[slot] <= slot_refresh + 5'd1;
      end
    end
  end

  // epoch change
  // the port stamps an offer with the epoch of the cycle before it takes it. an epoch change
  // withdraws every held offer at the next edge and drops the value read in its cycle, which still
  // comes from the old pair state, so that no value leaves under a later epoch
  logic [2:0] epoch_last;
  logic       epoch_change;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_last <= 3'd0;
    end else begin
      epoch_last <= {epoch_valid, epoch};
    end
  end

  assign epoch_change = {epoch_valid, epoch} != epoch_last;

  // port registers hold an offer until the port takes it
  assign tail_pair = stage_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crd_tx_valid <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        if (epoch_change | flush) begin
          crd_tx_valid[q] <= 1'b0;
        end else if (stage_valid & (stage_port == q[1:0])) begin
          crd_tx_valid[q] <= 1'b1;
        end else if (crd_tx_ready[q]) begin
          crd_tx_valid[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < PORTS; q++) begin
      if (stage_valid & (stage_port == q[1:0])) begin
        crd_tx_tail[q] <= stage_tail;
        crd_tx_pair[q] <= stage_pair;
        crd_tx_head[q] <= stage_tail ? tail_value : head[stage_pair];
      end
    end
  end

endmodule
