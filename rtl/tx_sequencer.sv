module tx_sequencer
  import fte_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cell_valid,
  input  logic [3:0]             cell_pair,
  output logic                   cell_offer,
  input  logic                   cell_take,
  output logic [SEQ_W-1:0]       cell_seq,

  input  logic                   epoch_valid,
  input  logic                   flush,

  input  logic                   head_valid,
  input  logic [3:0]             head_pair,
  input  logic [SEQ_W-1:0]       head_value,

  input  logic [3:0]             tail_pair,
  output logic [SEQ_W-1:0]       tail_value,

  output logic [PAIRS-1:0]       tlp_in_credit
);

  // pair state
  logic [PAIRS-1:0][SEQ_W-1:0] next_seq;
  logic [PAIRS-1:0][SEQ_W-1:0] peer_head;
  logic [PAIRS-1:0][3:0]       credit;
  logic [PAIRS-1:0][3:0]       pending;
  logic [PAIRS-1:0]            has_credit;

  // credit check and stamp
  logic accept;

  assign cell_offer = cell_valid & has_credit[cell_pair] & epoch_valid & ~flush;
  assign accept = cell_take;
  assign cell_seq = next_seq[cell_pair];
  assign tail_value = next_seq[tail_pair];

  // head updates: read, compare, apply
  logic             read_valid;
  logic [3:0]       read_pair;
  logic [SEQ_W-1:0] read_value;
  logic [SEQ_W-1:0] read_peer_head;
  logic [SEQ_W-1:0] read_next_seq;
  logic             apply_valid;
  logic [3:0]       apply_pair;
  logic [SEQ_W-1:0] apply_value;
  logic [3:0]       apply_count;

  // A head still in the apply stage has not reached peer_head yet, so both earlier stages take
  // it from there.
  logic             forward_read;
  logic             forward_compare;

  assign forward_read = apply_valid & (apply_pair == head_pair);
  assign forward_compare = apply_valid & (apply_pair == read_pair);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= head_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= head_pair;
    read_value <= head_value;
    read_peer_head <= forward_read ? apply_value : peer_head[head_pair];
    read_next_seq <= next_seq[head_pair];
  end

  logic [SEQ_W-1:0] base;
  logic [SEQ_W-1:0] advance;
  logic [SEQ_W-1:0] outstanding;
  logic             forward_ok;

  assign base = forward_compare ? apply_value : read_peer_head;
  assign advance = read_value - base;
  assign outstanding = read_next_seq - base;
  assign forward_ok = (advance != '0) & (advance <= outstanding);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_valid <= 1'b0;
    end else begin
      apply_valid <= read_valid & forward_ok & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    apply_pair <= read_pair;
    apply_value <= read_value;
    apply_count <= advance[3:0];
  end

  // counters per pair
  logic [PAIRS-1:0]      take;
  logic [PAIRS-1:0]      pulse;
  logic [PAIRS-1:0]      applied;
  logic [PAIRS-1:0][3:0] credit_next;
  logic [PAIRS-1:0][3:0] pending_next;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      take[p] = accept & (cell_pair == p[3:0]);
      pulse[p] = pending[p] != 4'd0;
      applied[p] = apply_valid & (apply_pair == p[3:0]);
      credit_next[p] = credit[p] + {3'b0, pulse[p]} - {3'b0, take[p]};
      pending_next[p] = pending[p] - {3'b0, pulse[p]} + (applied[p] ? apply_count : 4'd0);

      // a peer reset returns every outstanding cell as credit pulses
      if (flush) begin
        pending_next[p] = 4'(PAIR_WINDOW) - credit_next[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_seq <= '0;
      peer_head <= '0;
      credit <= {PAIRS{4'(PAIR_WINDOW)}};
      has_credit <= '1;
      pending <= '0;
      tlp_in_credit <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (flush) begin
          next_seq[p] <= '0;
          peer_head[p] <= '0;
        end else begin
          if (take[p]) begin
            next_seq[p] <= next_seq[p] + 1'b1;
          end
          if (applied[p]) begin
            peer_head[p] <= apply_value;
          end
        end
      end
      credit <= credit_next;
      pending <= pending_next;
      tlp_in_credit <= pulse;
      for (int p = 0; p < PAIRS; p++) begin
        has_credit[p] <= credit_next[p] != 4'd0;
      end
    end
  end

endmodule
