module port_rx
  import fte_pkg::*;
(
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               link_up,

  // pipe receive
  input  logic [BEAT_W-1:0]  pipe_rx_data,
  input  logic               pipe_rx_valid,
  input  logic               pipe_rx_start,

  // receive fifo write side
  output logic               fifo_write,
  output logic [ENTRY_W-1:0] fifo_data,
  output logic [TAG_W-1:0]   fifo_tag,

  // acknowledgement to send
  output logic               ack_pending,
  output logic               nak_pending,
  output logic [SEQ_W-1:0]   ack_seq,
  input  logic               ack_taken,

  // acknowledgement received
  output logic               ack_in_valid,
  output logic               ack_in_nak,
  output logic [SEQ_W-1:0]   ack_in_seq,

  // valid header beats, for the link state and the epoch echo
  output logic               beat_seen,
  output logic               beat_init,
  output logic [1:0]         beat_epoch,
  output logic               init_seen,
  output logic               init_tr,
  output logic               init_ack,
  output logic               init_epoch_valid,
  output logic               init_id,
  output logic               init_echo,
  output logic               init_up,
  input  logic               epoch_valid,
  input  logic [1:0]         epoch,
  input  logic               event_echo,
  input  logic               echo_event,
  input  logic               init_event,
  input  logic               init_answer,

  // events to the core, {kind, pair, value, epoch, echo, answer}
  output logic               event_valid,
  output logic [21:0]        event_data,
  input  logic               event_ready,

  output logic               ev_crc_error
);

  localparam logic [3:0] TYPE_CELL = 4'd0;
  localparam logic [3:0] TYPE_INIT = 4'd2;
  localparam logic [3:0] TYPE_TAIL = 4'd3;

  localparam logic [1:0] KIND_HEAD  = 2'd0;
  localparam logic [1:0] KIND_TAIL  = 2'd1;
  localparam logic [1:0] KIND_RESET = 2'd2;
  localparam logic [1:0] KIND_OFFER = 2'd3;

  // input registers
  logic [BEAT_W-1:0] in_data;
  logic              in_valid;
  logic              in_start;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= pipe_rx_valid;
      in_start <= pipe_rx_start;
    end
  end

  always_ff @(posedge pclk) begin
    in_data <= pipe_rx_data;
  end

  // header checks in the cycle the beat is held

  logic        in_header;
  logic        in_data_beat;
  logic [15:0] in_crc16;
  logic        in_crc16_ok;
  logic [31:0] header_crc32;
  logic [31:0] beat_crc32;
  logic        in_cell;
  logic [1:0]  cell_beat;
  logic        cell_write;
  logic        cell_abort;
  logic        cell_end;
  logic [31:0] crc_state;

  assign in_header = in_valid && in_start;
  assign in_data_beat = in_valid && !in_start && in_cell;
  assign in_crc16_ok = in_crc16 == in_data[22:7];
  assign cell_abort = in_header && in_cell;

  crc16_step #(.DATA_W(73)) u_crc16 (
    .crc_in  (16'hFFFF),
    .data    ({in_data[127:86], in_data[53:23]}),
    .crc_out (in_crc16)
  );

  crc32_step #(.DATA_W(42)) u_crc_header (
    .crc_in  (32'hFFFF_FFFF),
    .data    (in_data[127:86]),
    .crc_out (header_crc32)
  );

  crc32_step #(.DATA_W(BEAT_W)) u_crc_beat (
    .crc_in  (crc_state),
    .data    (in_data),
    .crc_out (beat_crc32)
  );

  always_ff @(posedge pclk) begin
    if (in_header) begin
      crc_state <= header_crc32;
    end else if (in_data_beat) begin
      crc_state <= beat_crc32;
    end
  end

  // header register

  logic [127:23]    header;
  logic             header_new;
  logic             header_crc16_ok;
  logic [3:0]       header_type;
  logic [SEQ_W-1:0] header_seq;
  logic             header_single;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      header_new <= 1'b0;
    end else begin
      header_new <= in_header;
    end
  end

  logic clk_header;

  clock_gate u_gate_header (
    .clk         (pclk),
    .enable      (in_header),
    .test_enable (scan_en),
    .gated_clk   (clk_header)
  );

  always_ff @(posedge clk_header) begin
    header <= in_data[127:23];
    header_crc16_ok <= in_crc16_ok;
  end

  assign header_type = header[127:124];
  assign header_seq = header[121:110];
  assign header_single = header_type != TYPE_CELL;

  // cell framing
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      in_cell <= 1'b0;
      cell_beat <= 2'd0;
      cell_end <= 1'b0;
    end else begin
      if (in_header) begin
        in_cell <= in_data[127:124] == TYPE_CELL;
        cell_beat <= 2'd0;
      end else if (in_data_beat) begin
        in_cell <= cell_beat != 2'd3;
        cell_beat <= cell_beat + 2'd1;
      end
      cell_end <= in_data_beat && cell_beat == 2'd3;
    end
  end

  // sequence check, one cycle after the header so that the previous cell's verdict has
  // already moved the expected sequence

  logic [SEQ_W-1:0] expected;
  logic [SEQ_W-1:0] seq_distance;
  logic             seq_match;
  logic             seq_after;
  logic             cell_crc_ok;
  logic             cell_crc16_ok;
  logic             accept;
  logic             nak_block;
  logic             verdict_nak;
  logic             verdict_ack;

  assign seq_distance = header_seq - expected;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cell_write <= 1'b0;
    end else if (header_new) begin
      cell_write <= !header_single && link_up && header_seq == expected;
    end
  end

  always_ff @(posedge pclk) begin
    if (header_new) begin
      seq_match <= header_seq == expected;
      seq_after <= header_seq != expected && !seq_distance[SEQ_W-1];
      cell_crc16_ok <= header_crc16_ok;
    end
  end

  // verdict in the cycle after the last data beat
  // a cell is accepted only if cell_write stored its entries. a cell whose header arrived before
  // the link went up is not written, so it must not be acknowledged either, and replay delivers it
  assign cell_crc_ok = crc_state == header[85:54];
  assign accept = cell_end && link_up && cell_write && cell_crc_ok;
  assign verdict_nak = cell_end && link_up && (!cell_crc_ok || seq_after);
  assign verdict_ack = cell_end && link_up && !verdict_nak && !seq_match;

  always_ff @(posedge pclk) begin
    if (!rst_n || !link_up) begin
      expected <= '0;
      ack_seq <= '1;
      ack_pending <= 1'b0;
      nak_pending <= 1'b0;
      nak_block <= 1'b0;
    end else begin
      if (accept) begin
        expected <= expected + 1'b1;
        ack_seq <= expected;
      end
      if (accept || verdict_ack) begin
        ack_pending <= 1'b1;
      end else if (ack_taken) begin
        ack_pending <= 1'b0;
      end
      if (verdict_nak && !nak_block) begin
        nak_pending <= 1'b1;
      end else if (ack_taken || accept) begin
        nak_pending <= 1'b0;
      end
      if (accept) begin
        nak_block <= 1'b0;
      end else if (verdict_nak) begin
        nak_block <= 1'b1;
      end
    end
  end

  // receive fifo entries: entry 0 when data beat 1 is held, entry 1 with the verdict

  logic [BEAT_W-1:0] entry_low;
  logic [BEAT_W-1:0] entry_high;

  logic clk_entry_low;
  logic clk_entry_high;

  clock_gate u_gate_entry_low (
    .clk         (pclk),
    .enable      (in_data_beat && !cell_beat[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_entry_low)
  );

  clock_gate u_gate_entry_high (
    .clk         (pclk),
    .enable      (in_data_beat && cell_beat[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_entry_high)
  );

  always_ff @(posedge clk_entry_low) begin
    entry_low <= in_data;
  end

  always_ff @(posedge clk_entry_high) begin
    entry_high <= in_data;
  end

  assign fifo_data = {entry_high, entry_low};

  // a cell cut short by a new unit still closes its entry 0, as a failed cell
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      fifo_write <= 1'b0;
    end else begin
      fifo_write <= cell_write && ((in_data_beat && cell_beat == 2'd1) || cell_end
                    || (cell_abort && cell_beat[1]));
    end
  end

  always_ff @(posedge pclk) begin
    if (in_data_beat && cell_beat == 2'd1) begin
      fifo_tag <= {1'b0, header[123:122], header[109:86]};
    end else if (cell_end || cell_abort) begin
      fifo_tag <= {1'b1, 25'd0, cell_end && cell_crc_ok};
    end
  end

  // piggyback fields and single-beat units
  logic header_good;
  logic single_bad;

  assign header_good = header_new && header_crc16_ok;
  assign single_bad = header_new && !header_crc16_ok && header_single;

  assign ack_in_valid = header_good && link_up && header_type != TYPE_INIT && header[53];
  assign ack_in_nak = header[52];
  assign ack_in_seq = header[51:40];

  assign beat_seen = header_good;
  assign beat_init = header_type == TYPE_INIT;
  assign beat_epoch = header[123:122];
  assign init_seen = header_good && header_type == TYPE_INIT;
  assign init_tr = header[121];
  assign init_ack = header[120];
  assign init_epoch_valid = header[119];
  assign init_id = header[118];
  assign init_echo = header[117];
  assign init_up = header[116];

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      ev_crc_error <= 1'b0;
    end else begin
      ev_crc_error <= single_bad || (cell_end && (!cell_crc_ok || !cell_crc16_ok));
    end
  end

  // event registers
  // a reset request, an offer and a tail wait for the fifo, and a newer head replaces a waiting one
  logic        reset_event;
  logic [21:0] reset_data;
  logic        tail_event;
  logic [21:0] tail_data;
  logic        head_event;
  logic [21:0] head_data;
  logic        take_reset;
  logic        take_tail;
  logic        take_head;
  logic        new_reset;
  logic        new_tail;
  logic        new_head;

  assign new_reset = init_event || echo_event;
  assign new_tail = header_good && link_up && header_type == TYPE_TAIL;
  assign new_head = header_good && link_up && header_type != TYPE_INIT && header[39];

  assign event_valid = reset_event || tail_event || head_event;
  assign take_reset = event_ready && reset_event;
  assign take_tail = event_ready && !reset_event && tail_event;
  assign take_head = event_ready && !reset_event && !tail_event && head_event;

  always_comb begin
    if (reset_event) begin
      event_data = reset_data;
    end else if (tail_event) begin
      event_data = tail_data;
    end else begin
      event_data = head_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      reset_event <= 1'b0;
      tail_event <= 1'b0;
      head_event <= 1'b0;
    end else begin
      reset_event <= new_reset || (reset_event && !take_reset);
      tail_event <= new_tail || (tail_event && !take_tail);
      head_event <= new_head || (head_event && !take_head);
    end
  end

  // a reset request carries this port's epoch copy, an offer the peer's epoch, and an echo alone
  // the copy. an event with the echo of the present copy is kept until it is taken, because the
  // core counts a request only over a link whose echo it has taken, and a newer init would lose
  // it. once the copy has changed the event gives way, so that it cannot hold back the report of
  // the echo at the new epoch, which the core needs before it counts the next request here
  logic echo_held;

  assign echo_held = reset_event && !take_reset && reset_data[1] && epoch_valid && reset_data[3:2] == epoch;

  always_ff @(posedge pclk) begin
    if (new_reset && !echo_held) begin
      if (!init_event) begin
        reset_data <= {KIND_OFFER, 16'd0, epoch, 1'b1, 1'b0};
      end else if (init_tr) begin
        reset_data <= {KIND_RESET, 16'd0, epoch, event_echo, init_answer};
      end else begin
        reset_data <= {KIND_OFFER, 16'd0, header[123:122], event_echo, init_answer};
      end
    end
    if (new_tail) begin
      tail_data <= {KIND_TAIL, header[109:94], header[123:122], 2'b00};
    end
    if (new_head) begin
      head_data <= {KIND_HEAD, header[38:23], header[123:122], 2'b00};
    end
  end

endmodule
