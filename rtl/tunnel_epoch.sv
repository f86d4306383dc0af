module tunnel_epoch (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       event_valid,
  input  logic [1:0] event_kind,
  input  logic [1:0] event_epoch,
  input  logic       event_echo,
  input  logic       event_answer,

  output logic [1:0] epoch,
  output logic       epoch_valid,
  output logic       flush,
  output logic       peer_reset
);

  localparam logic [1:0] KIND_RESET = 2'd2;
  localparam logic [1:0] KIND_OFFER = 2'd3;

  logic reset_request;
  logic offer;
  logic adopt;
  logic advance;

  assign reset_request = event_valid & (event_kind == KIND_RESET);
  assign offer = event_valid & (event_kind == KIND_OFFER);

  // without an epoch only an answer of the current init phase counts, so that a stale init of an
  // earlier phase is ignored
  assign adopt = offer & ~epoch_valid & event_answer;

  // with an epoch a request is a new reset of the peer exactly when its link has carried the
  // current epoch. the port reports its own copy, so a request against an older copy is the reset
  // already counted, and that port's copy is about to change
  assign advance = reset_request & (epoch_valid ? (event_echo & (event_epoch == epoch)) : event_answer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 2'd0;
      epoch_valid <= 1'b0;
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
      end
      flush <= advance & epoch_valid;
      peer_reset <= advance;
    end
  end

endmodule
