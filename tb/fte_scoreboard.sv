module fte_scoreboard
  import fte_tb_pkg::*;
(
  input  logic         source_clk,
  input  logic         source_valid,
  input  logic         source_ready,
  input  logic [511:0] source_data,
  input  logic [3:0]   source_pair,
  input  logic         source_first,
  input  logic         source_last,
  input  logic [5:0]   source_bytes,
  input  logic         sink_clk,
  input  logic         sink_valid,
  input  logic         sink_ready,
  input  logic [511:0] sink_data,
  input  logic [3:0]   sink_pair,
  input  logic         sink_first,
  input  logic         sink_last,
  input  logic [5:0]   sink_bytes,
  input  logic         sink_lost
);

  localparam int HISTORY = 4096;

  // knobs set by the testbench
  int stream = 0;
  bit loss_open = 0;
  bit lost_flag_check = 1;

  logic [7:0] framing [PAIRS][HISTORY];
  int sent [PAIRS];
  int last_seen [PAIRS];
  int loss_limit [PAIRS];
  int delivered [PAIRS];
  int delivered_total = 0;
  int missing_total = 0;
  int lost_flags = 0;
  int errors = 0;

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      sent[p] = 0;
      last_seen[p] = -1;
      loss_limit[p] = 0;
      delivered[p] = 0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors < 10)
      $display("ERROR %0t scoreboard %0d: %s", $time, stream, message);
  endfunction

  function automatic void open_loss();
    loss_open = 1;
  endfunction

  // cells sent up to now may be missing; later ones must all arrive
  function automatic void close_loss();
    loss_open = 0;
    for (int p = 0; p < PAIRS; p++)
      loss_limit[p] = sent[p];
  endfunction

  function automatic bit drained();
    if (loss_open)
      return 0;
    for (int p = 0; p < PAIRS; p++)
      if (last_seen[p] != sent[p] - 1 && sent[p] > loss_limit[p])
        return 0;
    return 1;
  endfunction

  function automatic int outstanding();
    int total;
    total = 0;
    for (int p = 0; p < PAIRS; p++)
      total += sent[p] - 1 - last_seen[p];
    return total;
  endfunction

  function automatic void final_check();
    for (int p = 0; p < PAIRS; p++)
      if (last_seen[p] != sent[p] - 1 && sent[p] > loss_limit[p])
        fail($sformatf("pair %0d: %0d cells sent, last delivered %0d", p, sent[p], last_seen[p]));
  endfunction

  always @(posedge source_clk) begin
    int p;
    int number;
    if (source_valid && source_ready) begin
      p = int'(source_pair);
      number = int'(source_data[63:32]);
      if (source_data[31:24] != CELL_MARK || int'(source_data[19:16]) != p || number != sent[p])
        fail($sformatf("source cell of pair %0d out of order (number %0d, expected %0d)", p, number, sent[p]));
      framing[p][number % HISTORY] = {source_first, source_last, source_bytes};
      sent[p]++;
    end
  end

  always @(posedge sink_clk) begin
    int p;
    int number;
    int gap;
    logic [511:0] expected;
    if (sink_valid && sink_ready) begin
      p = int'(sink_pair);
      number = int'(sink_data[63:32]);
      if (sink_data[31:24] != CELL_MARK || int'(sink_data[23:22]) != stream) begin
        fail($sformatf("cell with a bad mark on pair %0d: %h", p, sink_data[63:0]));
      end else if (int'(sink_data[19:16]) != p) begin
        fail($sformatf("cell of pair %0d delivered on pair %0d", int'(sink_data[19:16]), p));
      end else if (number >= sent[p]) begin
        fail($sformatf("pair %0d: cell %0d delivered but never sent", p, number));
      end else if (number <= last_seen[p]) begin
        fail($sformatf("pair %0d: cell %0d delivered after cell %0d (duplicate or reorder)", p, number, last_seen[p]));
      end else begin
        expected = cell_payload(stream, p, number);
        if (sink_data != expected)
          fail($sformatf("pair %0d cell %0d: data mismatch", p, number));
        if ({sink_first, sink_last, sink_bytes} != framing[p][number % HISTORY])
          fail($sformatf("pair %0d cell %0d: framing first/last/bytes %b/%b/%0d, sent %b/%b/%0d", p, number,
                         sink_first, sink_last, sink_bytes, framing[p][number % HISTORY][7],
                         framing[p][number % HISTORY][6], framing[p][number % HISTORY][5:0]));
        gap = number - last_seen[p] - 1;
        if (gap > 0) begin
          missing_total += gap;
          if (!loss_open && number - 1 >= loss_limit[p])
            fail($sformatf("pair %0d: cells %0d to %0d lost", p, last_seen[p] + 1, number - 1));
          if (lost_flag_check && !sink_lost)
            fail($sformatf("pair %0d cell %0d: tlp_out_lost low after %0d missing cells", p, number, gap));
        end else if (lost_flag_check && sink_lost) begin
          fail($sformatf("pair %0d cell %0d: tlp_out_lost high with no missing cell", p, number));
        end
        if (sink_lost)
          lost_flags++;
        last_seen[p] = number;
        delivered[p]++;
        delivered_total++;
      end
    end
  end

endmodule
