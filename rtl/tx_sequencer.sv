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
  // A take reaches the pair state a cycle after the spray decides it: the take decision comes
  // from the partitions' FIFO levels across the die, so the counters register only the take
  // (seq_taken, credit_taken_q) and add it in the next cycle. next_seq and has_credit are the
  // same in every cycle as with the take applied at its own edge: next_seq is the stored base
  // plus the registered take, and has_credit selects, by the registered take, one of two flags
  // kept for both outcomes (run record top_route_9, class 1).
  logic [PAIRS-1:0][SEQ_W-1:0] next_seq;
  logic [PAIRS-1:0][SEQ_W-1:0] seq_base;
  logic [PAIRS-1:0]            seq_taken;
  logic [PAIRS-1:0][SEQ_W-1:0] peer_head;
  logic [PAIRS-1:0][3:0]       credit_base;
  logic [PAIRS-1:0]            credit_taken_q;
  logic [PAIRS-1:0][3:0]       pending;
  logic [PAIRS-1:0]            credit_left;
  logic [PAIRS-1:0]            credit_left_taken;
  logic [PAIRS-1:0]            has_credit;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      next_seq[p] = seq_base[p] + {{(SEQ_W - 1){1'b0}}, seq_taken[p]};
      has_credit[p] = credit_taken_q[p] ? credit_left_taken[p] : credit_left[p];
    end
  end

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
  logic [3:0]       read_next_seq;
  logic             apply_valid;
  logic [3:0]       apply_pair;
  logic [SEQ_W-1:0] apply_value;
  logic [3:0]       apply_count;

  // a head still in the apply stage has not reached peer_head yet, so both earlier stages take
  // it from there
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
    read_next_seq <= next_seq[head_pair][3:0];
  end

  // both bases are tried at once and the forward picks one. the outstanding count is at most 8,
  // so an advance above 15 never passes
  logic [SEQ_W-1:0] advance_read;
  logic [SEQ_W-1:0] advance_forward;
  logic [3:0]       outstanding_read;
  logic [3:0]       outstanding_forward;
  logic             ok_read;
  logic             ok_forward;
  logic             forward_ok;
  logic [3:0]       advance;

  assign advance_read = read_value - read_peer_head;
  assign advance_forward = read_value - apply_value;
  assign outstanding_read = read_next_seq - read_peer_head[3:0];
  assign outstanding_forward = read_next_seq - apply_value[3:0];
  assign ok_read = (advance_read[SEQ_W-1:4] == '0) & (advance_read[3:0] != 4'd0)
                 & (advance_read[3:0] <= outstanding_read);
  assign ok_forward = (advance_forward[SEQ_W-1:4] == '0) & (advance_forward[3:0] != 4'd0)
                    & (advance_forward[3:0] <= outstanding_forward);
  assign forward_ok = forward_compare ? ok_forward : ok_read;
  assign advance = forward_compare ? advance_forward[3:0] : advance_read[3:0];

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
    apply_count <= advance;
  end

  // counters per pair. credit is the stored base less the registered take; credit_kept is the
  // credit after this cycle's pulse and before this cycle's take, which the next cycle's
  // registered take subtracts
  logic [PAIRS-1:0]      take;
  logic [PAIRS-1:0]      pulse;
  logic [PAIRS-1:0]      applied;
  logic [PAIRS-1:0][3:0] credit;
  logic [PAIRS-1:0][3:0] credit_kept;
  logic [PAIRS-1:0][3:0] pending_next;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      take[p] = accept & (cell_pair == p[3:0]);
      pulse[p] = pending[p] != 4'd0;
      applied[p] = apply_valid & (apply_pair == p[3:0]);
      credit[p] = credit_base[p] - {3'b0, credit_taken_q[p]};
      credit_kept[p] = credit[p] + {3'b0, pulse[p]};
      pending_next[p] = pending[p] - {3'b0, pulse[p]} + (applied[p] ? apply_count : 4'd0);

      // a peer reset returns every outstanding cell as credit pulses; no cell is taken then
      if (flush) begin
        pending_next[p] = 4'(PAIR_WINDOW) - credit_kept[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_base <= '0;
      seq_taken <= '0;
      peer_head <= '0;
      credit_base <= {PAIRS{4'(PAIR_WINDOW)}};
      credit_taken_q <= '0;
      credit_left <= {PAIRS{1'(PAIR_WINDOW != 0)}};
      credit_left_taken <= {PAIRS{1'(PAIR_WINDOW != 1)}};
      pending <= '0;
      tlp_in_credit <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (flush) begin
          seq_base[p] <= '0;
          seq_taken[p] <= 1'b0;
          peer_head[p] <= '0;
        end else begin
          seq_base[p] <= next_seq[p];
          seq_taken[p] <= take[p];
          if (applied[p]) begin
            peer_head[p] <= apply_value;
          end
        end
        // has_credit in the next cycle is credit_kept != 0 without a take in this cycle, and
        // credit_kept - 1 != 0 with one
        credit_left[p] <= credit_kept[p] != 4'd0;
        credit_left_taken[p] <= credit_kept[p] != 4'd1;
      end
      credit_base <= credit_kept;
      credit_taken_q <= take;
      pending <= pending_next;
      tlp_in_credit <= pulse;
    end
  end

endmodule
