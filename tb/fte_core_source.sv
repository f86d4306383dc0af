module fte_core_source
  import fte_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         valid,
  input  logic         ready,
  output logic [511:0] data,
  output logic [3:0]   pair,
  output logic         first,
  output logic         last,
  output logic [5:0]   bytes,
  input  logic [15:0]  credit
);

  // knobs set by the testbench
  int stream = 0;
  bit enable = 0;
  logic [15:0] pair_mask = 16'hffff;
  int min_cells = 1;
  int max_cells = 16;
  int long_pair = -1;
  int long_min_cells = 9;
  int long_max_cells = 16;
  int offer_percent = 100;
  int budget = -1;
  int stall_limit = 3000;

  // state
  int credits [PAIRS];
  int next_number [PAIRS];
  int cells_left [PAIRS];
  int offer_length;
  int sent_total = 0;
  int reset_age = 0;
  int held_cycles = 0;
  int errors = 0;
  bit was_in_reset = 0;

  function automatic void fail(string message);
    errors++;
    if (errors < 10)
      $display("ERROR %0t source %0d: %s", $time, stream, message);
  endfunction

  function automatic void restart();
    for (int p = 0; p < PAIRS; p++) begin
      credits[p] = PAIR_WINDOW;
      cells_left[p] = 0;
    end
  endfunction

  function automatic bit busy();
    if (valid)
      return 1;
    for (int p = 0; p < PAIRS; p++)
      if (cells_left[p] > 0)
        return 1;
    return 0;
  endfunction

  function automatic bit credits_full();
    for (int p = 0; p < PAIRS; p++)
      if (credits[p] != PAIR_WINDOW)
        return 0;
    return 1;
  endfunction

  function automatic void make_offer(int p);
    int length;
    pair <= 4'(p);
    data <= cell_payload(stream, p, next_number[p]);
    if (cells_left[p] == 0) begin
      if (p == long_pair)
        length = long_min_cells + int'($urandom_range(long_max_cells - long_min_cells));
      else
        length = min_cells + int'($urandom_range(max_cells - min_cells));
      offer_length = length;
      first <= 1'b1;
    end else begin
      offer_length = cells_left[p];
      first <= 1'b0;
    end
    last <= offer_length == 1;
    bytes <= offer_length == 1 ? 6'($urandom_range(63)) : 6'd63;
    valid <= 1'b1;
  endfunction

  initial begin
    restart();
    for (int p = 0; p < PAIRS; p++)
      next_number[p] = 0;
    valid = 1'b0;
    data = '0;
    pair = '0;
    first = 1'b0;
    last = 1'b0;
    bytes = '0;
  end

  always @(posedge clk) begin
    bit taken;
    int p;
    int candidates [PAIRS];
    int count;
    bit released;

    taken = valid && ready;
    p = int'(pair);

    released = 0;
    if (!rst_n) begin
      reset_age++;
      was_in_reset = 1;
    end else begin
      released = was_in_reset;
      was_in_reset = 0;
      reset_age = 0;
    end

    if (taken) begin
      // the reset synchronizer may take a few cycles to assert
      if (reset_age > 3)
        fail($sformatf("cell of pair %0d taken while rst_core_n is low", p));
      credits[p]--;
      if (credits[p] < 0)
        fail($sformatf("pair %0d taken without credit", p));
      next_number[p]++;
      cells_left[p] = offer_length - 1;
      sent_total++;
      if (budget > 0 && first)
        budget--;
    end

    if (reset_age > 3 && credit != 0)
      fail("tlp_in_credit pulses while rst_core_n is low");

    if (released)
      restart();

    if (rst_n && !released) begin
      for (int i = 0; i < PAIRS; i++) begin
        if (credit[i]) begin
          credits[i]++;
          if (credits[i] > PAIR_WINDOW)
            fail($sformatf("pair %0d credit count %0d above the window", i, credits[i]));
        end
      end
    end

    if (!rst_n) begin
      if (taken)
        valid <= 1'b0;
    end else if (valid && !taken && !released) begin
      held_cycles++;
      if (held_cycles == stall_limit)
        fail($sformatf("cell of pair %0d with credit held for %0d cycles", p, stall_limit));
    end else begin
      held_cycles = 0;
      valid <= 1'b0;
      count = 0;
      for (int i = 0; i < PAIRS; i++) begin
        if (credits[i] > 0 && (cells_left[i] > 0 || (pair_mask[i] && enable && budget != 0))) begin
          candidates[count] = i;
          count++;
        end
      end
      if (count > 0 && int'($urandom_range(99)) < offer_percent)
        make_offer(candidates[$urandom_range(count - 1)]);
    end
  end

endmodule
