// Equivalence of tx_sequencer with its form before the take was registered (run record
// top_route_10), by k-induction in scripts/seq_equiv.sh. Both copies take the same inputs, start
// in reset and are compared from the fourth cycle on: the four outputs, and as the induction's
// invariant every register of the earlier form against its value in the new one (next_seq as the
// stored base plus the registered take, credit as the base less it), with the two flags of
// has_credit against the stored base.
module seq_equiv
  import fte_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                cell_valid,
  input logic [3:0]          cell_pair,
  input logic                cell_take,
  input logic                epoch_valid,
  input logic                flush,
  input logic                head_valid,
  input logic [3:0]          head_pair,
  input logic [SEQ_W-1:0]    head_value,
  input logic [3:0]          tail_pair
);
  logic a_offer, b_offer;
  logic [SEQ_W-1:0] a_seq, b_seq, a_tail, b_tail;
  logic [PAIRS-1:0] a_credit, b_credit;

  tx_sequencer_before u_a (.clk, .rst_n, .cell_valid, .cell_pair, .cell_offer(a_offer), .cell_take,
    .cell_seq(a_seq), .epoch_valid, .flush, .head_valid, .head_pair, .head_value, .tail_pair,
    .tail_value(a_tail), .tlp_in_credit(a_credit));
  tx_sequencer u_b (.clk, .rst_n, .cell_valid, .cell_pair, .cell_offer(b_offer), .cell_take,
    .cell_seq(b_seq), .epoch_valid, .flush, .head_valid, .head_pair, .head_value, .tail_pair,
    .tail_value(b_tail), .tlp_in_credit(b_credit));

  logic [PAIRS-1:0] b_left, b_left_taken, a_has;
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      b_left[p] = u_b.credit_base[p] != 4'd0;
      b_left_taken[p] = u_b.credit_base[p] != 4'd1;
      a_has[p] = u_a.credit[p] != 4'd0;
    end
  end

  // both start in reset; after two cycles every register of both has been written
  logic [1:0] age = 2'd0;
  always_ff @(posedge clk) begin
    if (age != 2'd3) age <= age + 2'd1;
  end
  always_comb begin
    if (age == 2'd0) assume (!rst_n);
    if (age == 2'd3) begin
      assert (a_offer == b_offer);
      assert (a_seq == b_seq);
      assert (a_tail == b_tail);
      assert (a_credit == b_credit);
      assert (u_a.next_seq == u_b.next_seq);
      assert (u_a.credit == u_b.credit);
      assert (u_a.has_credit == u_b.has_credit);
      assert (u_a.pending == u_b.pending);
      assert (u_a.peer_head == u_b.peer_head);
      assert (u_a.read_valid == u_b.read_valid);
      assert (u_a.read_pair == u_b.read_pair);
      assert (u_a.read_value == u_b.read_value);
      assert (u_a.read_peer_head == u_b.read_peer_head);
      assert (u_a.read_next_seq == u_b.read_next_seq);
      assert (u_a.apply_valid == u_b.apply_valid);
      assert (u_a.apply_pair == u_b.apply_pair);
      assert (u_a.apply_value == u_b.apply_value);
      assert (u_a.apply_count == u_b.apply_count);
      assert (u_b.credit_left == b_left);
      assert (u_b.credit_left_taken == b_left_taken);
      assert (u_a.has_credit == a_has);
    end
  end
endmodule
