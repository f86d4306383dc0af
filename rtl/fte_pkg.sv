package fte_pkg;

  localparam int FIFO_DEPTH   = 4;   // cdc fifo entries, 3 to 6
  localparam int PORTS        = 4;
  localparam int PAIRS        = 16;
  localparam int SEQ_W        = 12;
  localparam int PAIR_WINDOW  = 8;   // reorder slots per pair
  localparam int BEAT_W       = 128;
  localparam int CELL_W       = 512;
  localparam int ENTRY_W      = 256;
  localparam int TAG_W        = 27;
  localparam int REPLAY_CELLS = 51;  // 255 of 256 replay beats
  localparam int PORT_CHAINS  = 3;
  localparam int TOP_CHAINS   = 14;

  // cdc pointer coding
  function automatic logic [2:0] gray_from_binary(logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] binary_from_gray(logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // at most one bit differs
  function automatic logic gray_step(logic [2:0] value, logic [2:0] previous);
    logic [2:0] change;
    change = value ^ previous;
    return (change & (change - 3'd1)) == 3'd0;
  endfunction

endpackage
