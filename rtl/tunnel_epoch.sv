module tunnel_epoch
  import fte_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       event_valid,
  input  logic [1:0] event_kind,
  input  logic [1:0] event_port,
  input  logic [1:0] event_epoch,

  output logic [1:0] epoch,
  output logic       epoch_valid,
  output logic       flush,
  output logic       peer_reset
);

  localparam logic [1:0] KIND_RESET = 2'd2;
  localparam logic [1:0] KIND_OFFER = 2'd3;

  // The port's own echo flag follows its copy of the epoch, which arrives several cycles after a
  // change, so a reset request in that window can still carry the old flag. The echo is kept
  // here instead, per link, and cleared in the cycle that the epoch changes.
  logic [PORTS-1:0] echo;
  logic             reset_request;
  logic             offer;
  logic             current;
  logic             adopt;
  logic             advance;

  assign reset_request = event_valid & (event_kind == KIND_RESET);
  assign offer = event_valid & (event_kind == KIND_OFFER);
  assign current = event_valid & (event_kind != KIND_RESET) & epoch_valid & (event_epoch == epoch);

  // an offer is taken only while no epoch is held
  assign adopt = offer & ~epoch_valid;

  // a reset request advances the epoch when fresh, or when its link has carried the current epoch
  assign advance = reset_request & (~epoch_valid | echo[event_port]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch <= 2'd0;
      epoch_valid <= 1'b0;
      flush <= 1'b0;
      peer_reset <= 1'b0;
      echo <= '0;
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
      for (int q = 0; q < PORTS; q++) begin
        if (adopt | advance) begin
          echo[q] <= adopt & (event_port == q[1:0]);
        end else if (current & (event_port == q[1:0])) begin
          echo[q] <= 1'b1;
        end
      end
    end
  end

endmodule
