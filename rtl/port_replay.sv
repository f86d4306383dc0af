module port_replay
  import fte_pkg::*;
(
  input  logic              pclk,
  input  logic              rst_n,
  input  logic              scan_en,

  // the ring is held empty while the link is not up
  input  logic              link_up,
  input  logic [11:0]       cfg_replay_timeout,

  // transmitter
  output logic [SEQ_W-1:0]  tx_seq,
  output logic              window_full,
  output logic              replay_busy,
  input  logic              cell_started,
  input  logic              cell_active,
  input  logic              replay_cell,
  input  logic              ring_write,
  input  logic              ring_first,
  input  logic [BEAT_W-1:0] ring_data,
  output logic              replay_valid,
  output logic              replay_first,
  output logic [BEAT_W-1:0] replay_data,
  output logic [15:0]       replay_crc,
  input  logic              replay_pop,

  // acknowledgements from the receiver
  input  logic              ack_in_valid,
  input  logic              ack_in_nak,
  input  logic [SEQ_W-1:0]  ack_in_seq,

  // replay memory, two macros side by side
  output logic              sram_enable,
  output logic              sram_write,
  output logic [7:0]        sram_address,
  output logic [BEAT_W-1:0] sram_write_data,
  input  logic [BEAT_W-1:0] sram_read_data,

  output logic              ev_replay
);

  localparam int LAST_SLOT = REPLAY_CELLS - 1;
  localparam int LAST_BASE = 5 * (REPLAY_CELLS - 1);
  localparam int LAST_ADDRESS = 5 * REPLAY_CELLS - 1;
  localparam int PREFETCH = 4;

  logic             clear;

  assign clear = !rst_n || !link_up;

  // ring pointers

  logic [SEQ_W-1:0] next_seq;
  logic [5:0]       next_slot;
  logic [7:0]       next_base;
  logic [7:0]       write_pointer;
  logic [5:0]       count;
  logic [SEQ_W-1:0] acked_seq;

  assign tx_seq = next_seq;
  assign window_full = count == 6'(REPLAY_CELLS);

  // acknowledgement processing
  // a one-entry hold register (the newest wins, a nak sticks) feeds a three-cycle update of
  // distance, window check and pointers. only one acknowledgement is in flight at a time, so the
  // count can only have grown between the check and the update

  logic             hold_valid;
  logic             hold_nak;
  logic [SEQ_W-1:0] hold_seq;
  logic             hold_move;
  logic             check_valid;
  logic             check_nak;
  logic [SEQ_W-1:0] check_seq;
  logic [SEQ_W-1:0] check_diff;
  logic             update_valid;
  logic             update_nak;
  logic             update_progress;
  logic             update_all;
  logic [SEQ_W-1:0] update_seq;
  logic [5:0]       update_freed;
  logic             progress;
  logic             nak_replay;

  assign hold_move = hold_valid && !check_valid && !update_valid;
  assign progress = update_valid && update_progress;
  assign nak_replay = update_valid && update_nak && count != 6'd0 && !(update_progress && update_all);

  always_ff @(posedge pclk) begin
    if (clear) begin
      hold_valid <= 1'b0;
      hold_nak <= 1'b0;
      check_valid <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      if (ack_in_valid) begin
        hold_valid <= 1'b1;
        hold_nak <= ack_in_nak || (hold_nak && hold_valid && !hold_move);
      end else if (hold_move) begin
        hold_valid <= 1'b0;
        hold_nak <= 1'b0;
      end
      check_valid <= hold_move;
      update_valid <= check_valid;
    end
  end

  always_ff @(posedge pclk) begin
    if (ack_in_valid) begin
      hold_seq <= ack_in_seq;
    end
    if (hold_move) begin
      check_seq <= hold_seq;
      check_nak <= hold_nak;
      check_diff <= hold_seq - acked_seq;
    end
    if (check_valid) begin
      update_seq <= check_seq;
      update_nak <= check_nak;
      update_progress <= check_diff[11:6] == 6'd0 && check_diff[5:0] != 6'd0 && check_diff[5:0] <= count;
      update_all <= check_diff[5:0] == count;
      update_freed <= check_diff[5:0];
    end
  end

  // replay timer, held while a replay runs

  logic [11:0] timer;
  logic        timeout;
  logic        replay_request;
  logic        replay_start;
  logic        setup_slot;
  logic        setup_base;
  logic        reading;

  assign timeout = count != 6'd0 && !replay_busy && timer >= cfg_replay_timeout;

  always_ff @(posedge pclk) begin
    if (clear || progress || count == 6'd0 || replay_busy) begin
      timer <= 12'd0;
    end else if (!timeout) begin
      timer <= timer + 12'd1;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear) begin
      next_seq <= '0;
      next_slot <= 6'd0;
      next_base <= 8'd0;
      count <= 6'd0;
      acked_seq <= '1;
    end else begin
      if (cell_started) begin
        next_seq <= next_seq + 1'b1;
        next_slot <= next_slot == 6'(LAST_SLOT) ? 6'd0 : next_slot + 6'd1;
        next_base <= next_base == 8'(LAST_BASE) ? 8'd0 : next_base + 8'd5;
      end
      count <= count - (progress ? update_freed : 6'd0) + 6'(cell_started);
      if (progress) begin
        acked_seq <= update_seq;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (ring_write) begin
      write_pointer <= ring_first ? next_base + 8'd1 : write_pointer + 8'd1;
    end
  end

  // replay control
  // a restart waits until the transmitter has finished the replayed cell in hand

  logic [6:0]  start_slot_raw;
  logic [5:0]  start_slot;
  logic [5:0]  start_cells;
  logic [7:0]  read_address;
  logic [2:0]  read_beat;
  logic [5:0]  read_cells;
  logic        read_issue;
  logic        issue1;
  logic        issue2;
  logic        first1;
  logic        first2;
  logic [2:0]  fifo_count;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;

  assign replay_start = replay_request && !cell_active && !replay_cell && !setup_slot && !setup_base;
  assign start_slot_raw = {1'b0, next_slot} - {1'b0, count};

  always_ff @(posedge pclk) begin
    if (clear) begin
      replay_request <= 1'b0;
      setup_slot <= 1'b0;
      setup_base <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (nak_replay || timeout) begin
        replay_request <= 1'b1;
      end else if (replay_start) begin
        replay_request <= 1'b0;
      end
      setup_slot <= replay_start;
      setup_base <= setup_slot;
      if (replay_start) begin
        reading <= 1'b0;
      end else if (setup_base) begin
        reading <= start_cells != 6'd0;
      end else if (read_issue && read_beat == 3'd4 && read_cells == 6'd1) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ev_replay <= 1'b0;
    end else begin
      ev_replay <= replay_start && !clear;
    end
  end

  always_ff @(posedge pclk) begin
    if (replay_start) begin
      start_slot <= start_slot_raw[6] ? 6'(start_slot_raw + 7'(REPLAY_CELLS)) : start_slot_raw[5:0];
      start_cells <= count;
    end
    if (setup_slot) begin
      read_address <= {start_slot, 2'b00} + {2'b00, start_slot};
      read_beat <= 3'd0;
      read_cells <= start_cells;
    end else if (read_issue) begin
      read_address <= read_address == 8'(LAST_ADDRESS) ? 8'd0 : read_address + 8'd1;
      read_beat <= read_beat == 3'd4 ? 3'd0 : read_beat + 3'd1;
      if (read_beat == 3'd4) begin
        read_cells <= read_cells - 6'd1;
      end
    end
  end

  // prefetch fifo, whose credit counts the reads still in the memory pipeline
  assign read_issue = reading && !setup_base && !cell_active
                      && fifo_count + 3'(issue1) + 3'(issue2) < 3'(PREFETCH);

  logic [BEAT_W-1:0]               fifo_data [PREFETCH];
  logic [15:0]                     fifo_crc [PREFETCH];
  logic                            fifo_first [PREFETCH];
  logic [15:0]                     read_crc;
  logic                            flush;
  logic                            fifo_push;

  assign flush = clear || replay_start;
  assign fifo_push = issue2;

  crc16_step #(.DATA_W(42), .ZERO_W(31)) u_crc_replay (
    .crc_in  (16'hFFFF),
    .data    (sram_read_data[127:86]),
    .crc_out (read_crc)
  );

  always_ff @(posedge pclk) begin
    if (flush) begin
      issue1 <= 1'b0;
      issue2 <= 1'b0;
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
    end else begin
      issue1 <= read_issue;
      issue2 <= issue1;
      if (fifo_push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (replay_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    first1 <= read_beat == 3'd0;
    first2 <= first1;
  end

  // prefetch storage, one clock gate per entry
  for (genvar i = 0; i < PREFETCH; i++) begin : g_prefetch
    logic              clk_entry;
    logic [BEAT_W-1:0] data;
    logic [15:0]       crc;
    logic              first;

    clock_gate u_gate (
      .clk         (pclk),
      .enable      (fifo_push && fifo_write[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= sram_read_data;
      crc <= read_crc;
      first <= first2;
    end

    assign fifo_data[i] = data;
    assign fifo_crc[i] = crc;
    assign fifo_first[i] = first;
  end

  // head flags are registered, so that the launch logic does not wait for the read multiplexer
  logic [2:0] read_next;
  logic [2:0] write_next;
  logic       head_valid;
  logic       head_first;

  assign read_next = fifo_read + 3'(replay_pop);
  assign write_next = fifo_write + 3'(fifo_push);

  always_ff @(posedge pclk) begin
    if (flush) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= write_next != read_next;
    end
    if (fifo_push && fifo_write == read_next) begin
      head_first <= first2;
    end else begin
      head_first <= fifo_first[read_next[1:0]];
    end
  end

  // a pending restart keeps the transmitter from starting another replayed cell
  assign fifo_count = fifo_write - fifo_read;
  assign replay_first = head_first;
  assign replay_data = fifo_data[fifo_read[1:0]];
  assign replay_crc = fifo_crc[fifo_read[1:0]];
  assign replay_valid = head_valid && !(replay_first && replay_request);
  assign replay_busy = replay_request || setup_slot || setup_base || reading || issue1 || issue2
                       || fifo_count != 3'd0;

  // memory input registers, placed beside the macros
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_enable <= ring_write || read_issue;
      sram_write <= ring_write;
    end
  end

  // write data is taken every cycle, because only the enable and write pins need to hold
  always_ff @(posedge pclk) begin
    sram_write_data <= ring_data;
    if (ring_write) begin
      sram_address <= ring_first ? next_base : write_pointer;
    end else if (read_issue) begin
      sram_address <= read_address;
    end
  end

endmodule
