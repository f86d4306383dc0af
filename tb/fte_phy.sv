module fte_phy
  import fte_tb_pkg::*;
(
  input  logic         clk,
  input  logic [127:0] near_tx_data,
  input  logic         near_tx_valid,
  input  logic         near_tx_start,
  output logic         near_tx_ready,
  output logic [127:0] near_rx_data,
  output logic         near_rx_valid,
  output logic         near_rx_start,
  input  logic [127:0] far_tx_data,
  input  logic         far_tx_valid,
  input  logic         far_tx_start,
  output logic         far_tx_ready,
  output logic [127:0] far_rx_data,
  output logic         far_rx_valid,
  output logic         far_rx_start
);

  localparam int SYNC_PERIOD = 65;

  // knobs set by the testbench, direction 0 is near to far
  int port = 0;
  bit armed = 0;
  int dense_ready = 0;
  int corrupt_per_10k [2] = '{0, 0};
  int drop_beat_per_10k [2] = '{0, 0};
  int drop_unit_per_10k [2] = '{0, 0};
  int corrupt_cells_only [2] = '{0, 0};
  int corrupt_next_cells [2] = '{0, 0};
  int corrupt_next_singles [2] = '{0, 0};
  int corrupt_replayed [2] = '{-1, -1};
  int blackout [2] = '{0, 0};
  int head_pair [2] = '{-1, -1};
  int head_percent [2] = '{0, 0};
  int corrupt_tails [2] = '{0, 0};
  int drop_init_acks [2] = '{0, 0};
  int hold_answers [2] = '{0, 0};
  int latency = 32;

  // statistics
  int beats [2] = '{0, 0};
  int corrupted_units [2] = '{0, 0};
  int corrupted_cells [2] = '{0, 0};
  int corrupted_singles [2] = '{0, 0};
  int dropped_beats [2] = '{0, 0};
  int corrupted_heads [2] = '{0, 0};
  int corrupted_tails [2] = '{0, 0};
  int dropped_init_acks [2] = '{0, 0};
  int held_answers [2] = '{0, 0};
  int violations = 0;
  int errors = 0;

  // beats on the channel with the cycle in which each arrives
  typedef struct {
    logic [129:0] beat;
    longint       due;
  } flight_t;
  flight_t      line [2][$];
  longint       cycle = 0;
  logic [2:0]   ready_history [2] = '{3'b000, 3'b000};
  int           sync_count [2] = '{0, 0};
  int           dense_run [2] = '{0, 0};
  bit           dropping_unit [2] = '{0, 0};
  bit           corrupting_unit [2] = '{0, 0};
  int           unit_beats [2] = '{0, 0};
  bit           unit_is_cell [2] = '{0, 0};
  int           corrupt_target [2] = '{0, 0};
  bit           holding [2] = '{0, 0};
  logic [11:0]  newest_seq [2] = '{12'hfff, 12'hfff};
  bit           replayed [2] = '{0, 0};
  logic [129:0] held [2][$];

  initial begin
    near_tx_ready = 1'b0;
    far_tx_ready = 1'b0;
    near_rx_valid = 1'b0;
    far_rx_valid = 1'b0;
    near_rx_start = 1'b0;
    far_rx_start = 1'b0;
    near_rx_data = '0;
    far_rx_data = '0;
  end

  function automatic bit chance(int per_10k);
    return per_10k > 0 && int'($urandom_range(9999)) < per_10k;
  endfunction

  // sync header idles: one cycle in 65, or a random dense pattern
  function automatic logic next_ready(int d);
    sync_count[d]++;
    if (sync_count[d] >= SYNC_PERIOD)
      sync_count[d] = 0;
    if (dense_ready == 0)
      return sync_count[d] != 0;
    if (dense_run[d] > 0) begin
      dense_run[d]--;
      return 1'b0;
    end
    if (chance(300))
      dense_run[d] = int'($urandom_range(5));
    return !(sync_count[d] == 0 || chance(1500));
  endfunction

  // one direction's beat through the error model; returns {valid, start, data}
  function automatic logic [129:0] transport(int d, logic [127:0] data, logic start);
    logic [127:0] beat;
    int bit_index;
    beat = data;
    beats[d]++;
    if (start) begin
      unit_beats[d] = 0;
      unit_is_cell[d] = beat_kind(beat) == KIND_CELL;
      dropping_unit[d] = chance(drop_unit_per_10k[d]) || blackout[d] != 0;
      if (drop_init_acks[d] != 0 && beat_kind(beat) == KIND_INIT && beat[120]) begin
        dropping_unit[d] = 1;
        dropped_init_acks[d]++;
      end
      corrupting_unit[d] = 0;
      corrupt_target[d] = 0;
      // a cell that does not follow the newest link sequence is a replayed one
      replayed[d] = 0;
      if (unit_is_cell[d]) begin
        replayed[d] = beat[121:110] != newest_seq[d] + 12'd1;
        if (!replayed[d])
          newest_seq[d] = beat[121:110];
      end
      if (unit_is_cell[d] && replayed[d] && corrupt_replayed[d] == 0) begin
        corrupt_replayed[d] = -1;
        corrupting_unit[d] = 1;
        corrupt_target[d] = 1 + int'($urandom_range(3));
      end else if (unit_is_cell[d] && replayed[d] && corrupt_replayed[d] > 0) begin
        corrupt_replayed[d]--;
      end else if (unit_is_cell[d] && corrupt_next_cells[d] > 0) begin
        corrupt_next_cells[d]--;
        corrupting_unit[d] = 1;
        corrupt_target[d] = 1 + int'($urandom_range(3));
      end else if (corrupt_cells_only[d] == 0 || unit_is_cell[d]) begin
        corrupting_unit[d] = chance(corrupt_per_10k[d] * (unit_is_cell[d] ? 5 : 1));
        if (unit_is_cell[d])
          corrupt_target[d] = corrupt_cells_only[d] != 0 ? 1 + int'($urandom_range(3)) : int'($urandom_range(4));
      end
      if (corrupting_unit[d]) begin
        corrupted_units[d]++;
        if (unit_is_cell[d])
          corrupted_cells[d]++;
      end
      if (!dropping_unit[d] && head_pair[d] >= 0 && beat[39] && beat[38:35] == 4'(head_pair[d]) &&
          beat_kind(beat) != KIND_INIT && chance(head_percent[d] * 100)) begin
        bit_index = 23 + int'($urandom_range(11));
        beat[bit_index] = !beat[bit_index];
        corrupted_heads[d]++;
      end
      // one bit of the CRC-16 field, so the unit fails whatever its other bits are
      if (!dropping_unit[d] && !corrupting_unit[d] && corrupt_next_singles[d] > 0 &&
          (beat_kind(beat) == KIND_HDR || beat_kind(beat) == KIND_TAIL)) begin
        corrupt_next_singles[d]--;
        corrupted_singles[d]++;
        bit_index = 7 + int'($urandom_range(15));
        beat[bit_index] = !beat[bit_index];
      end
      if (!dropping_unit[d] && corrupt_tails[d] != 0 && beat_kind(beat) == KIND_TAIL) begin
        bit_index = 94 + int'($urandom_range(11));
        beat[bit_index] = !beat[bit_index];
        corrupted_tails[d]++;
      end
    end
    if (dropping_unit[d]) begin
      dropped_beats[d]++;
      unit_beats[d]++;
      return '0;
    end
    if (corrupting_unit[d] && unit_beats[d] == corrupt_target[d]) begin
      bit_index = unit_beats[d] == 0 ? 7 + int'($urandom_range(120)) : int'($urandom_range(127));
      beat[bit_index] = !beat[bit_index];
    end
    unit_beats[d]++;
    if (chance(drop_beat_per_10k[d])) begin
      dropped_beats[d]++;
      return '0;
    end
    return {1'b1, start, beat};
  endfunction

  // from the first INIT with ack = 1 while hold_answers is set, every beat waits in order and
  // leaves one per cycle once the knob is cleared, so the link keeps its order
  function automatic logic [129:0] hold(int d, logic [129:0] beat);
    if (hold_answers[d] == 0)
      holding[d] = 0;
    else if (beat[129] && beat[128] && beat_kind(beat[127:0]) == KIND_INIT && beat[120])
      holding[d] = 1;
    if (!holding[d] && held[d].size() == 0)
      return beat;
    if (beat[129]) begin
      held[d].push_back(beat);
      if (holding[d] && beat[128] && beat_kind(beat[127:0]) == KIND_INIT && beat[120])
        held_answers[d]++;
    end
    if (holding[d] || held[d].size() == 0)
      return '0;
    return held[d].pop_front();
  endfunction

  // a change of latency keeps the beats in order, so a shorter one only closes up gaps
  function automatic logic [129:0] channel(int d, logic [129:0] beat);
    logic [129:0] arrived;
    arrived = '0;
    if (line[d].size() > 0 && line[d][0].due <= cycle)
      arrived = line[d].pop_front().beat;
    if (beat[129])
      line[d].push_back('{beat, cycle + longint'(latency)});
    return arrived;
  endfunction

  always @(posedge clk) begin
    logic [129:0] near_out;
    logic [129:0] far_out;
    logic [129:0] near_in;
    logic [129:0] far_in;

    // advance notice check
    near_in = '0;
    far_in = '0;
    if (near_tx_valid === 1'b1 && armed) begin
      if (!ready_history[0][2]) begin
        violations++;
        errors++;
        if (errors < 10)
          $display("ERROR %0t port %0d: beat with valid high two cycles after pipe_tx_ready low", $time, port);
      end else begin
        near_in = transport(0, near_tx_data, near_tx_start);
      end
    end
    if (far_tx_valid === 1'b1 && armed) begin
      if (!ready_history[1][2]) begin
        errors++;
        if (errors < 10)
          $display("ERROR %0t port %0d: peer beat sent against the advance notice", $time, port);
      end else begin
        far_in = transport(1, far_tx_data, far_tx_start);
      end
    end

    near_in = hold(0, near_in);
    far_in = hold(1, far_in);

    far_out = channel(0, near_in);
    near_out = channel(1, far_in);
    cycle++;

    far_rx_valid <= far_out[129];
    far_rx_start <= far_out[128];
    far_rx_data <= far_out[127:0];
    near_rx_valid <= near_out[129];
    near_rx_start <= near_out[128];
    near_rx_data <= near_out[127:0];

    ready_history[0] = {ready_history[0][1:0], next_ready(0)};
    ready_history[1] = {ready_history[1][1:0], next_ready(1)};
    near_tx_ready <= ready_history[0][0];
    far_tx_ready <= ready_history[1][0];
  end

endmodule
