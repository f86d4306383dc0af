module port_link (
  input  logic       pclk,
  input  logic       rst_n,

  input  logic       pipe_link_up,
  input  logic       cfg_link_enable,
  input  logic       core_in_reset,

  // tunnel epoch copy from the core side
  input  logic       epoch_update,
  input  logic [3:0] epoch_update_data,
  output logic       epoch_known,
  output logic       epoch_valid,
  output logic [1:0] epoch,

  // valid header beats from the receiver
  input  logic       beat_seen,
  input  logic       beat_init,
  input  logic [1:0] beat_epoch,
  input  logic       init_seen,
  input  logic       init_tr,
  input  logic       init_ack,
  input  logic       init_epoch_valid,
  input  logic       init_id,
  input  logic       init_echo,
  input  logic       init_up,
  output logic       event_echo,
  output logic       echo_event,
  output logic       init_event,
  output logic       init_answer,

  // init beats to send
  input  logic       init_sent,
  output logic       init_due,
  output logic       init_send_tr,
  output logic       init_send_epoch_valid,
  output logic       init_send_ack,
  output logic       init_send_id,
  output logic       init_send_echo,
  output logic       init_send_up,

  output logic [1:0] link_state,
  output logic       link_up
);

  localparam logic [1:0] STATE_DOWN = 2'd0;
  localparam logic [1:0] STATE_INIT = 2'd1;
  localparam logic [1:0] STATE_UP   = 2'd2;

  // due a few cycles early so that ready low cycles still keep the 16-cycle spacing
  localparam int INIT_DUE = 12;

  // longest wait in DOWN for the peer to echo the current id
  localparam logic [7:0] ID_HOLD = 8'd255;

  logic pin_up;
  logic epoch_echoed;
  logic echo;

  always_ff @(posedge pclk) begin
    pin_up <= pipe_link_up;
  end

  // epoch copy, invalid from a core reset until the core side sends the new value. epoch_echoed
  // is set while some link of the engine has carried its epoch
  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset) begin
      epoch_known <= 1'b0;
      epoch_valid <= 1'b0;
      epoch_echoed <= 1'b0;
      epoch <= 2'd0;
    end else if (epoch_update) begin
      epoch_known <= 1'b1;
      epoch_echoed <= epoch_update_data[3];
      epoch_valid <= epoch_update_data[2];
      epoch <= epoch_update_data[1:0];
    end
  end

  // a reset request that the core will count (tr with the current epoch echoed) advances the
  // epoch there. until the new epoch has crossed back, the echo is held clear and init beats
  // carry neither tr nor an offer, so that the peer never adopts the epoch being replaced
  logic echo_beat;
  logic epoch_change;
  logic epoch_wait;
  logic reset_counted;

  assign echo_beat = beat_seen && epoch_known && epoch_valid && !epoch_wait && beat_epoch == epoch
                     && (!beat_init || init_epoch_valid);
  assign epoch_change = epoch_update && epoch_update_data[2:0] != {epoch_valid, epoch};
  assign reset_counted = init_event && init_tr && epoch_valid && echo;

  // the engine keeps its own echo of each link, so a rising echo is reported as an event of its
  // own unless the beat gives an init event, which then carries it
  assign echo_event = echo_beat && !echo && !init_event;
  assign event_echo = init_tr ? echo : (echo || echo_beat) && epoch_valid && beat_epoch == epoch;

  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset || epoch_change || reset_counted) begin
      echo <= 1'b0;
    end else if (echo_beat) begin
      echo <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset || epoch_change) begin
      epoch_wait <= 1'b0;
    end else if (reset_counted) begin
      epoch_wait <= 1'b1;
    end
  end

  // link state
  // each init phase takes a new id, so that an init beat of an earlier phase is told apart from a
  // peer that re-initialized
  logic       allow;
  logic       in_init;
  logic       my_id;
  logic       peer_id;
  logic       init_received;
  logic       init_ack_received;
  logic       init_ack_sent;
  logic       reply;
  logic       new_peer;
  logic       peer_restart;
  logic       go_up;
  logic [3:0] init_timer;
  logic       id_sent;
  logic       id_seen;
  logic [7:0] id_age;
  logic       id_ready;
  logic       toggle_id;
  logic       settle;
  logic       asked;

  assign allow = pin_up && cfg_link_enable && !core_in_reset && epoch_known && !settle;
  assign in_init = link_state == STATE_INIT;
  assign link_up = link_state == STATE_UP;
  assign new_peer = !init_received || peer_id != init_id;
  // an init without ack while up also starts a new phase, because a reset of this side's peer
  // loses its id and the new phase may reuse the old one
  assign peer_restart = link_up && init_seen && (init_id != peer_id || !init_ack);
  assign init_answer = in_init && init_ack && init_echo == my_id;
  // an init with neither tr nor an offer serves the handshake only and gives no event
  assign init_event = init_seen && (in_init || peer_restart) && (init_tr || init_epoch_valid);
  assign go_up = in_init && init_ack_received && init_ack_sent && epoch_valid && !epoch_wait && echo;

  // ids are one bit, so the next toggle brings back the id of the phase before last. the id
  // toggles only once the peer has echoed it, when every answer to that earlier phase has arrived
  // on the in-order link, and the port waits in DOWN until then. an id that no INIT has carried,
  // or that the peer has not echoed within ID_HOLD cycles, is kept for the next phase instead
  assign id_ready = !id_sent || id_seen || id_age == ID_HOLD;
  assign toggle_id = allow && id_seen && (link_state == STATE_DOWN || peer_restart);

  always_ff @(posedge pclk) begin
    if (!rst_n || !allow) begin
      link_state <= STATE_DOWN;
    end else begin
      case (link_state)
        STATE_DOWN: begin
          if (id_ready) begin
            link_state <= STATE_INIT;
          end
        end
        STATE_INIT: begin
          if (go_up) begin
            link_state <= STATE_UP;
          end
        end
        STATE_UP: begin
          if (peer_restart) begin
            link_state <= STATE_INIT;
          end else if (epoch_change) begin
            link_state <= STATE_DOWN;
          end
        end
        default: begin
          link_state <= STATE_DOWN;
        end
      endcase
    end
  end

  // a pclk reset loses the id of the phase that the far port may still be answering, so until the
  // first toggle the port takes the echo of every answer that it receives in DOWN as its id. the
  // toggle then picks the other one, and no answer of the earlier life matches the new phase
  logic id_lost;
  logic heard_id;

  assign heard_id = id_lost && init_seen && init_ack ? init_echo : my_id;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      id_lost <= 1'b1;
    end else if (toggle_id) begin
      id_lost <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      my_id <= 1'b0;
    end else if (toggle_id) begin
      my_id <= !heard_id;
    end else begin
      my_id <= heard_id;
    end
  end

  // current id sent, echoed by the peer, and its age from the last INIT that carried it.
  // the age restarts at every INIT, because an answer to any of them can still be on the link
  // until a round trip after it, and a port that left DOWN before then could take that answer
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      id_sent <= 1'b1;
      id_seen <= 1'b1;
      id_age <= 8'd0;
    end else if (toggle_id) begin
      id_sent <= 1'b0;
      id_seen <= 1'b0;
    end else begin
      if (init_sent) begin
        id_sent <= 1'b1;
      end
      if (init_sent || core_in_reset) begin
        id_age <= 8'd0;
      end else if (id_age != ID_HOLD) begin
        id_age <= id_age + 8'd1;
      end
      if (id_sent && init_seen && init_ack && init_echo == my_id) begin
        id_seen <= 1'b1;
      end
    end
  end

  // reset hold
  // after a reset of the port or of its engine the port stays in DOWN for ID_HOLD cycles, the age
  // counting from the end of the reset. every beat of the engine's earlier life, and every event
  // and epoch copy that it causes at either end, has then arrived, so no new reset request can
  // overtake the echo of an epoch that the earlier life held
  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset) begin
      settle <= 1'b1;
    end else if (id_age == ID_HOLD) begin
      settle <= 1'b0;
    end
  end

  // the peer asks for a tunnel reset in its last init
  always_ff @(posedge pclk) begin
    if (!rst_n || !allow || link_state == STATE_DOWN) begin
      asked <= 1'b0;
    end else if (init_seen) begin
      asked <= init_tr;
    end
  end

  // handshake flags of the current init phase
  // an init from a re-initialized peer starts the new phase as already received
  always_ff @(posedge pclk) begin
    if (!rst_n || !allow || link_state == STATE_DOWN) begin
      init_received <= 1'b0;
      init_ack_received <= 1'b0;
      init_ack_sent <= 1'b0;
    end else if (peer_restart) begin
      init_received <= 1'b1;
      init_ack_received <= 1'b0;
      init_ack_sent <= 1'b0;
    end else if (in_init && !go_up) begin
      if (init_seen) begin
        init_received <= 1'b1;
      end
      if (init_seen && init_answer) begin
        init_ack_received <= 1'b1;
      end
      if (init_seen && new_peer) begin
        init_ack_sent <= 1'b0;
      end else if (init_sent && init_received) begin
        init_ack_sent <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      peer_id <= 1'b0;
    end else if ((in_init && init_seen && new_peer) || peer_restart) begin
      peer_id <= init_id;
    end
  end

  // an init beat of this phase seen again while up means the peer has not seen this side go up.
  // a waiting reply is dropped at the edge where the link leaves UP, so that it never leaves later
  always_ff @(posedge pclk) begin
    if (!rst_n || !link_up || !allow || peer_restart) begin
      reply <= 1'b0;
    end else if (init_seen && !init_up) begin
      reply <= 1'b1;
    end else if (init_sent) begin
      reply <= 1'b0;
    end
  end

  // an init beat at least every 16 cycles, and one at once when the ack flag first rises
  always_ff @(posedge pclk) begin
    if (!rst_n || !in_init || init_sent) begin
      init_timer <= 4'd0;
    end else if (init_timer != 4'(INIT_DUE)) begin
      init_timer <= init_timer + 4'd1;
    end
  end

  assign init_due = (in_init && (init_timer == 4'(INIT_DUE) || (init_received && !init_ack_sent))) || reply;
  assign init_send_tr = !epoch_valid && !epoch_wait;
  // an offer is withheld from a peer that asks for a reset while another link has carried the epoch
  // and this one has not, because the request on that link can replace it
  assign init_send_epoch_valid = epoch_valid && !epoch_wait && (echo || !epoch_echoed || !asked);
  assign init_send_ack = link_up || init_received;
  assign init_send_id = my_id;
  assign init_send_echo = peer_id;
  assign init_send_up = link_up;

endmodule
