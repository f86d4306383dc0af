module port_link (
  input  logic       pclk,
  input  logic       rst_n,

  input  logic       pipe_link_up,
  input  logic       cfg_link_enable,
  input  logic       core_in_reset,

  // tunnel epoch copy from the core side
  input  logic       epoch_update,
  input  logic [2:0] epoch_update_data,
  output logic       epoch_known,
  output logic       epoch_valid,
  output logic [1:0] epoch,

  // receiver
  input  logic       beat_seen,
  input  logic       beat_init,
  input  logic [1:0] beat_epoch,
  input  logic       init_seen,
  input  logic       init_ack,
  input  logic       init_epoch_valid,
  output logic       echo,

  // transmitter
  input  logic       init_sent,
  input  logic       init_sent_ack,
  output logic       init_due,
  output logic       init_send_tr,
  output logic       init_send_ack,

  output logic [1:0] link_state,
  output logic       link_up
);

  localparam logic [1:0] STATE_DOWN = 2'd0;
  localparam logic [1:0] STATE_INIT = 2'd1;
  localparam logic [1:0] STATE_UP   = 2'd2;

  // due a few cycles early so that ready low cycles still keep the 16-cycle spacing
  localparam int INIT_DUE = 12;

  logic pin_up;

  always_ff @(posedge pclk) begin
    pin_up <= pipe_link_up;
  end

  // epoch copy; a core reset invalidates it until the core side sends the new value
  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset) begin
      epoch_known <= 1'b0;
      epoch_valid <= 1'b0;
      epoch <= 2'd0;
    end else if (epoch_update) begin
      epoch_known <= 1'b1;
      epoch_valid <= epoch_update_data[2];
      epoch <= epoch_update_data[1:0];
    end
  end

  // echo of the current epoch since it last changed
  logic echo_beat;
  logic epoch_change;

  assign echo_beat = beat_seen && epoch_known && epoch_valid && beat_epoch == epoch
                     && (!beat_init || init_epoch_valid);
  assign epoch_change = epoch_update && epoch_update_data != {epoch_valid, epoch};

  always_ff @(posedge pclk) begin
    if (!rst_n || core_in_reset || epoch_change) begin
      echo <= 1'b0;
    end else if (echo_beat) begin
      echo <= 1'b1;
    end
  end

  // link state
  logic       allow;
  logic       init_received;
  logic       peer_ack;
  logic       sent_ack;
  logic [3:0] init_timer;

  assign allow = pin_up && cfg_link_enable && !core_in_reset && epoch_known;

  always_ff @(posedge pclk) begin
    if (!rst_n || !allow) begin
      link_state <= STATE_DOWN;
    end else begin
      case (link_state)
        STATE_DOWN: begin
          link_state <= STATE_INIT;
        end
        STATE_INIT: begin
          if (peer_ack && sent_ack) begin
            link_state <= STATE_UP;
          end
        end
        STATE_UP: begin
          if (init_seen && !init_ack) begin
            link_state <= STATE_INIT;
          end
        end
        default: begin
          link_state <= STATE_DOWN;
        end
      endcase
    end
  end

  assign link_up = link_state == STATE_UP;

  // handshake flags of the current init phase
  always_ff @(posedge pclk) begin
    if (!rst_n || link_state != STATE_INIT) begin
      init_received <= 1'b0;
      peer_ack <= 1'b0;
      sent_ack <= 1'b0;
    end else begin
      if (init_seen) begin
        init_received <= 1'b1;
      end
      if (init_seen && init_ack) begin
        peer_ack <= 1'b1;
      end
      if (init_sent && init_sent_ack) begin
        sent_ack <= 1'b1;
      end
    end
  end

  // an init beat at least every 16 cycles, and one at once when the ack flag first rises
  always_ff @(posedge pclk) begin
    if (!rst_n || link_state != STATE_INIT || init_sent) begin
      init_timer <= 4'd0;
    end else if (init_timer != 4'(INIT_DUE)) begin
      init_timer <= init_timer + 4'd1;
    end
  end

  assign init_due = link_state == STATE_INIT && (init_timer == 4'(INIT_DUE) || (init_received && !sent_ack));
  assign init_send_tr = !epoch_valid;
  assign init_send_ack = init_received;

endmodule
