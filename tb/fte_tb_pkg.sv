package fte_tb_pkg;

  localparam logic [3:0] KIND_CELL = 4'd0;
  localparam logic [3:0] KIND_HDR = 4'd1;
  localparam logic [3:0] KIND_INIT = 4'd2;
  localparam logic [3:0] KIND_TAIL = 4'd3;

  localparam int PAIRS = 16;
  localparam int PORTS = 4;
  localparam int PAIR_WINDOW = 8;
  localparam int REPLAY_CELLS = 51;

  localparam logic [7:0] CELL_MARK = 8'hc5;

  typedef struct packed {
    logic [1:0] epoch;
    logic [3:0] pair;
    logic [11:0] seq;
    logic first;
    logic last;
    logic [5:0] bytes;
    logic [511:0] data;
  } cell_t;

  // crc, one message bit per step, most significant first

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [127:0] value, int width);
    logic feedback;
    for (int position = width - 1; position >= 0; position--) begin
      feedback = value[position] ^ crc[31];
      crc = {crc[30:0], 1'b0};
      if (feedback)
        crc = crc ^ 32'h04c1_1db7;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_step(logic [15:0] crc, logic [63:0] value, int width);
    logic feedback;
    for (int position = width - 1; position >= 0; position--) begin
      feedback = value[position] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [31:0] crc32_cell(logic [41:0] fixed, logic [511:0] cell_data);
    logic [31:0] crc;
    crc = crc32_step(32'hffff_ffff, {86'd0, fixed}, 42);
    for (int beat = 0; beat < 4; beat++)
      crc = crc32_step(crc, cell_data[128*beat +: 128], 128);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_fields(logic [41:0] fixed, logic [30:0] piggyback);
    logic [15:0] crc;
    crc = crc16_step(16'hffff, {22'd0, fixed}, 42);
    crc = crc16_step(crc, {33'd0, piggyback}, 31);
    return crc;
  endfunction

  // header beat fields

  function automatic logic [3:0] beat_kind(logic [127:0] beat);
    return beat[127:124];
  endfunction

  function automatic logic beat_crc16_ok(logic [127:0] beat);
    return crc16_fields(beat[127:86], beat[53:23]) == beat[22:7];
  endfunction

  function automatic logic [127:0] seal_header(logic [127:0] beat);
    beat[22:7] = crc16_fields(beat[127:86], beat[53:23]);
    beat[6:0] = 7'd0;
    return beat;
  endfunction

  function automatic logic [127:0] cell_header(logic [1:0] epoch, logic [11:0] link_seq, logic [3:0] pair,
                                               logic [11:0] pair_seq, logic first, logic last,
                                               logic [5:0] bytes, logic [511:0] cell_data);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = KIND_CELL;
    beat[123:122] = epoch;
    beat[121:110] = link_seq;
    beat[109:106] = pair;
    beat[105:94] = pair_seq;
    beat[93] = first;
    beat[92] = last;
    beat[91:86] = bytes;
    beat[85:54] = crc32_cell(beat[127:86], cell_data);
    return beat;
  endfunction

  function automatic logic [127:0] fill_piggyback(logic [127:0] beat, logic ack_valid, logic nak,
                                                  logic [11:0] ack_seq, logic head_valid,
                                                  logic [3:0] head_pair, logic [11:0] head_value);
    beat[53] = ack_valid;
    beat[52] = nak;
    beat[51:40] = ack_seq;
    beat[39] = head_valid;
    beat[38:35] = head_pair;
    beat[34:23] = head_value;
    return seal_header(beat);
  endfunction

  // cell payload

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value ^ (value >> 31);
    value = value * 64'h7fb5_d329_728e_a185;
    value = value ^ (value >> 27);
    value = value * 64'h81da_def4_bc2d_d44d;
    value = value ^ (value >> 33);
    return value;
  endfunction

  // word 0 carries a mark, the stream, the pair and the cell number, so every cell identifies itself
  function automatic logic [511:0] cell_payload(int stream, int pair, int number);
    logic [511:0] cell_data;
    logic [63:0] state;
    cell_data[31:0] = {CELL_MARK, 2'(stream), 2'd0, 4'(pair), 16'(number)};
    cell_data[63:32] = 32'(number);
    state = {32'(stream * 16 + pair), 32'(number)};
    for (int word = 1; word < 8; word++) begin
      state = mix64(state + 64'h9e37_79b9_7f4a_7c15);
      cell_data[64*word +: 64] = state;
    end
    return cell_data;
  endfunction

endpackage
