module tunnel_epoch
  import fte_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             event_valid,
  input  logic [1:0]       event_kind,
  input  logic [1:0]       event_port,
  input  logic [1:0]       event_epoch,
  input  logic             event_echo,
  input  logic             event_answer,

  output logic [1:0]       epoch,
  output logic             epoch_valid,
  output logic             epoch_echoed,
  output logic [PORTS-1:0] link_echo,
  output logic             flush,
  output logic             peer_reset
);

  localparam logic [1:0] KIND_RESET = 2'd2;
  localparam logic [1:0] KIND_OFFER = 2'd3;

  // a request that the peer sent before its ports took the epoch arrives within a one-way latency
  // and two crossings of the first echo, which 127 cycles cover up to about 95 ns
  localparam logic [6:0] SETTLE = 7'd127;

  logic reset_request;
  logic offer;
  logic echo_event;
  logic adopt;
  logic advance;
  logic settled;
  logic [6:0] settle_count;

  assign reset_request = event_valid & (event_kind == KIND_RESET);
  assign offer = event_valid & (event_kind == KIND_OFFER);

  // the port's link has carried the current epoch since it was set
  assign echo_event = (reset_request | offer) & epoch_valid & event_echo & (event_epoch == epoch);

  // without an epoch only an answer of the current init phase counts, so that a stale init of an
  // earlier phase is ignored
  assign adopt = offer & ~epoch_valid & event_answer;

  // with an epoch a request is a new reset of the peer when its link has carried the current
  // epoch, because on the in-order link every earlier request arrived before that beat. the echo
  // is kept here as well as in the port, because a pclk reset of the port loses its own. once some
  // link has carried the epoch for SETTLE cycles a request on any link is new, which keeps the peer
  // from waiting for ever when the links that carried the epoch go down
  assign settled = settle_count == SETTLE;
  assign advance = reset_request & (epoch_valid ? (link_echo[event_port] | echo_event | settled) : event_answer);

  always_ff @(posedge clk) begin
    if (!rst_n || adopt || advance) begin
      settle_count <= 7'd0;
    end else if (epoch_echoed && !settled) begin
      settle_count <= settle_count + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 2'd0;
      epoch_valid <= 1'b0;
      link_echo <= '0;
      flush <= 1'b0;
      peer_reset <= 1'b0;
    end else begin
      if (adopt) begin
        epoch <= event_epoch;
      end else if (advance) begin
        epoch <= epoch + 2'd1;
      end
      if (adopt | advance) begin
        epoch_valid <= 1'b1;
        link_echo <= '0;
      end else if (echo_event) begin
        link_echo[event_port] <= 1'b1;
      end
      flush <= advance & epoch_valid;
      peer_reset <= advance;
    end
  end

  assign epoch_echoed = link_echo != '0;

endmodule
