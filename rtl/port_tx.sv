module port_tx
  import fte_pkg::*;
(
  input  logic               pclk,
  input  logic               rst_n,
  input  logic               scan_en,

  // transmit fifo read side
  input  logic               fifo_valid,
  input  logic [ENTRY_W-1:0] fifo_data,
  input  logic [TAG_W-1:0]   fifo_tag,
  output logic               fifo_pop,

  // head and tail requests, {tail, epoch, pair, value}
  input  logic               request_valid,
  input  logic [18:0]        request_data,
  output logic               request_pop,

  // tunnel epoch copy
  input  logic               epoch_known,
  input  logic [1:0]         epoch,

  // link control
  input  logic               link_up,
  input  logic               init_due,
  input  logic               init_tr,
  input  logic               init_epoch_valid,
  input  logic               init_ack,
  input  logic               init_id,
  input  logic               init_echo,
  input  logic               init_up,
  output logic               init_sent,

  // piggyback acknowledgement
  input  logic               ack_pending,
  input  logic               nak_pending,
  input  logic [SEQ_W-1:0]   ack_seq,
  output logic               ack_taken,

  // replay ring
  input  logic [SEQ_W-1:0]   tx_seq,
  input  logic               window_full,
  input  logic               replay_busy,
  input  logic               replay_valid,
  input  logic               replay_first,
  input  logic [BEAT_W-1:0]  replay_data,
  input  logic [15:0]        replay_crc,
  output logic               replay_pop,
  output logic               replay_cell,
  output logic               cell_started,
  output logic               cell_active,
  output logic               ring_write,
  output logic               ring_first,
  output logic [BEAT_W-1:0]  ring_data,

  // counter events
  output logic               ev_cell_sent,
  output logic               ev_nak_sent,

  // pipe transmit
  output logic [BEAT_W-1:0]  pipe_tx_data,
  output logic               pipe_tx_valid,
  output logic               pipe_tx_start,
  input  logic               pipe_tx_ready
);

  localparam logic [3:0] TYPE_CELL = 4'd0;
  localparam logic [3:0] TYPE_HDR  = 4'd1;
  localparam logic [3:0] TYPE_INIT = 4'd2;
  localparam logic [3:0] TYPE_TAIL = 4'd3;

  // tails are spaced so that the far side can forward each one before the next arrives
  localparam int TAIL_GAP = 8;

  // ready is registered before use, as the two-cycle notice allows
  logic ready_q;

  always_ff @(posedge pclk) begin
    ready_q <= pipe_tx_ready;
  end

  // staging buffers

  logic [ENTRY_W-1:0]     stage_low [2];
  logic [ENTRY_W-1:0]     stage_high [2];
  logic [25:0]            stage_tag [2];
  logic [1:0][31:0]       stage_crc32;
  logic [1:0][15:0]       stage_crc16;
  logic [1:0]             low_busy;
  logic [1:0]             high_busy;
  logic [1:0]             cell_ready;
  logic                   write_buffer;
  logic                   expect_high;
  logic                   drop_high;
  logic                   launch_buffer;
  logic                   crc_pending;

  logic entry_high;
  logic entry_epoch_ok;
  logic store_low;
  logic store_high;
  logic discard_entry;

  assign entry_high = fifo_tag[TAG_W-1];
  assign entry_epoch_ok = fifo_tag[25:24] == epoch;

  always_comb begin
    store_low = 1'b0;
    store_high = 1'b0;
    discard_entry = 1'b0;
    if (fifo_valid && epoch_known) begin
      if (!entry_high) begin
        if (!entry_epoch_ok) begin
          discard_entry = 1'b1;
        end else if ((!low_busy[write_buffer] || expect_high) && !crc_pending) begin
          store_low = 1'b1;
        end
      end else begin
        if (drop_high || !expect_high) begin
          discard_entry = 1'b1;
        end else if (!high_busy[write_buffer] && !crc_pending) begin
          store_high = 1'b1;
        end
      end
    end
  end

  assign fifo_pop = store_low | store_high | discard_entry;

  // crc-32 of the data beats
  // the low beat of an entry enters the crc as the entry is stored and the high beat in the next
  // cycle, so entries are stored at most every second cycle. the header terms are added when the
  // cell is complete
  logic               crc_last;
  logic               crc_target;
  logic [BEAT_W-1:0]  crc_high_beat;
  logic [31:0]        crc_state;
  logic               crc_done;
  logic [BEAT_W-1:0]  crc_beat_data;
  logic [31:0]        crc_step_in;
  logic [31:0]        crc_step_out;
  logic [41:0]        crc_header;
  logic [31:0]        crc_header32;
  logic [15:0]        crc_header16;

  assign crc_done = crc_pending && crc_last;
  assign crc_beat_data = crc_pending ? crc_high_beat : fifo_data[BEAT_W-1:0];
  assign crc_step_in = store_low ? 32'd0 : crc_state;

  // link sequence is left zero here and added at launch
  assign crc_header = {TYPE_CELL, stage_tag[crc_target][25:24], 12'd0, stage_tag[crc_target][23:0]};

  crc32_step #(.DATA_W(BEAT_W)) u_crc_beat (
    .crc_in  (crc_step_in),
    .data    (crc_beat_data),
    .crc_out (crc_step_out)
  );

  crc32_step #(.DATA_W(42), .ZERO_W(CELL_W)) u_crc_header32 (
    .crc_in  (32'hFFFF_FFFF),
    .data    (crc_header),
    .crc_out (crc_header32)
  );

  crc16_step #(.DATA_W(42), .ZERO_W(31)) u_crc_header16 (
    .crc_in  (16'hFFFF),
    .data    (crc_header),
    .crc_out (crc_header16)
  );

  // launch state

  logic              unit_active;
  logic              unit_new;
  logic [1:0]        unit_beat;
  logic              adv;
  logic              boundary;
  logic              new_epoch_ok;
  logic              new_drop;
  logic              pick_init;
  logic              pick_replay;
  logic              pick_tail;
  logic              pick_new;
  logic              pick_hdr;
  logic              start_unit;
  logic              cell_start;
  logic              send_data;
  logic              send_last;
  logic              launch;
  logic              launch_header;
  logic              abort_unit;

  // head and tail registers
  logic              head_valid;
  logic [1:0]        head_epoch;
  logic [3:0]        head_pair;
  logic [SEQ_W-1:0]  head_value;
  logic              tail_valid;
  logic [1:0]        tail_epoch;
  logic [3:0]        tail_pair;
  logic [SEQ_W-1:0]  tail_value;
  logic [2:0]        tail_wait;
  logic              head_send;
  logic              tail_send;
  logic              head_taken;
  logic              tail_taken;

  assign adv = ready_q;
  assign boundary = !unit_active;
  assign head_send = head_valid && head_epoch == epoch && epoch_known;
  assign tail_send = tail_valid && tail_epoch == epoch && epoch_known && tail_wait == 3'd0;

  assign new_epoch_ok = stage_tag[launch_buffer][25:24] == epoch && epoch_known;
  assign new_drop = cell_ready[launch_buffer] && !new_epoch_ok && boundary;

  // an init beat goes first, in init and as a reply while up
  assign pick_init = init_due;
  assign pick_replay = link_up && !pick_init && replay_valid && replay_first;
  assign pick_tail = link_up && !pick_init && !pick_replay && tail_send;
  assign pick_new = link_up && !pick_init && !pick_replay && !pick_tail && !replay_busy && !window_full
                    && cell_ready[launch_buffer] && new_epoch_ok;
  assign pick_hdr = link_up && !pick_init && !pick_replay && !pick_tail && !pick_new
                    && (ack_pending || nak_pending || head_send);

  // a unit cut off by the link leaving UP sends no further beat, not even in the cycle it is aborted
  assign start_unit = boundary && (pick_init || pick_replay || pick_tail || pick_new || pick_hdr);
  assign send_data = unit_active && link_up && (unit_new || replay_valid);
  assign send_last = send_data && unit_beat == 2'd3;
  assign launch = adv && (start_unit || send_data);
  assign launch_header = adv && start_unit;
  assign abort_unit = unit_active && !link_up;

  // header fields

  logic [30:0]       piggy;
  logic [15:0]       piggy_crc;
  logic [31:0]       seq_crc32;
  logic [15:0]       seq_crc16;
  logic [41:0]       init_header;
  logic [41:0]       tail_header;
  logic [41:0]       hdr_header;
  logic [15:0]       init_crc;
  logic [15:0]       tail_crc;
  logic [15:0]       hdr_crc;
  logic [73:0]       header_fixed;
  logic [15:0]       header_crc_fixed;
  logic [15:0]       header_crc;
  logic [BEAT_W-1:0] header_beat;
  logic [CELL_W-1:0] launch_cell;
  logic [BEAT_W-1:0] data_beat;
  logic [BEAT_W-1:0] beat;
  logic              piggy_ack;
  logic              piggy_nak;
  logic              piggy_head;

  // init beats carry no piggyback fields
  assign piggy_ack = link_up && !init_due;
  assign piggy_nak = link_up && !init_due && nak_pending;
  assign piggy_head = link_up && !init_due && head_send;
  assign piggy = {piggy_ack, piggy_nak, piggy_ack ? ack_seq : 12'd0,
                  piggy_head, piggy_head ? {head_pair, head_value} : 16'd0};

  crc16_step #(.DATA_W(31)) u_crc_piggy (
    .crc_in  (16'd0),
    .data    (piggy),
    .crc_out (piggy_crc)
  );

  crc32_step #(.DATA_W(SEQ_W), .ZERO_W(24 + CELL_W)) u_crc_seq32 (
    .crc_in  (32'd0),
    .data    (tx_seq),
    .crc_out (seq_crc32)
  );

  crc16_step #(.DATA_W(SEQ_W), .ZERO_W(24 + 31)) u_crc_seq16 (
    .crc_in  (16'd0),
    .data    (tx_seq),
    .crc_out (seq_crc16)
  );

  assign init_header = {TYPE_INIT, epoch, init_tr, init_ack, init_epoch_valid, init_id, init_echo, init_up, 30'd0};
  assign tail_header = {TYPE_TAIL, epoch, 12'd0, tail_pair, tail_value, 8'd0};
  assign hdr_header = {TYPE_HDR, epoch, 36'd0};

  crc16_step #(.DATA_W(42), .ZERO_W(31)) u_crc_init (
    .crc_in  (16'hFFFF),
    .data    (init_header),
    .crc_out (init_crc)
  );

  crc16_step #(.DATA_W(42), .ZERO_W(31)) u_crc_tail (
    .crc_in  (16'hFFFF),
    .data    (tail_header),
    .crc_out (tail_crc)
  );

  crc16_step #(.DATA_W(42), .ZERO_W(31)) u_crc_hdr (
    .crc_in  (16'hFFFF),
    .data    (hdr_header),
    .crc_out (hdr_crc)
  );

  // fixed part of the header: bits [127:54] and their crc-16 term
  always_comb begin
    if (pick_init) begin
      header_fixed = {init_header, 32'd0};
      header_crc_fixed = init_crc;
    end else if (pick_replay) begin
      header_fixed = replay_data[127:54];
      header_crc_fixed = replay_crc;
    end else if (pick_tail) begin
      header_fixed = {tail_header, 32'd0};
      header_crc_fixed = tail_crc;
    end else if (pick_new) begin
      header_fixed = {TYPE_CELL, stage_tag[launch_buffer][25:24], tx_seq, stage_tag[launch_buffer][23:0],
                      stage_crc32[launch_buffer] ^ seq_crc32};
      header_crc_fixed = stage_crc16[launch_buffer] ^ seq_crc16;
    end else begin
      header_fixed = {hdr_header, 32'd0};
      header_crc_fixed = hdr_crc;
    end
  end

  assign header_crc = header_crc_fixed ^ piggy_crc;
  assign header_beat = {header_fixed, piggy, header_crc, 7'd0};
  assign launch_cell = {stage_high[launch_buffer], stage_low[launch_buffer]};
  assign data_beat = unit_new ? launch_cell[unit_beat*BEAT_W +: BEAT_W] : replay_data;
  assign beat = boundary ? header_beat : data_beat;

  // pipe output registers
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      pipe_tx_valid <= 1'b0;
      pipe_tx_start <= 1'b0;
    end else begin
      pipe_tx_valid <= launch;
      pipe_tx_start <= launch_header;
    end
  end

  always_ff @(posedge pclk) begin
    pipe_tx_data <= beat;
  end

  // unit sequencing
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      unit_active <= 1'b0;
      unit_new <= 1'b0;
      unit_beat <= 2'd0;
    end else if (abort_unit) begin
      unit_active <= 1'b0;
    end else if (launch_header) begin
      unit_active <= pick_replay || pick_new;
      unit_new <= pick_new;
      unit_beat <= 2'd0;
    end else if (adv && send_data) begin
      unit_active <= !send_last;
      unit_beat <= unit_beat + 2'd1;
    end
  end

  // replay ring and replay fifo
  assign cell_start = launch_header && pick_new;

  // counters and ring pointers follow one cycle later, which the five-beat cell allows
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      cell_started <= 1'b0;
      ev_cell_sent <= 1'b0;
      ev_nak_sent <= 1'b0;
    end else begin
      cell_started <= cell_start;
      ev_cell_sent <= cell_start;
      ev_nak_sent <= launch_header && piggy_nak;
    end
  end
  assign cell_active = unit_active && unit_new;
  assign replay_cell = unit_active && !unit_new;
  assign ring_write = launch && (boundary ? pick_new : unit_new);
  assign ring_first = boundary;
  assign ring_data = boundary ? {header_fixed, 54'd0} : data_beat;
  assign replay_pop = adv && (boundary ? pick_replay : (unit_active && !unit_new && replay_valid));

  // link and receiver handshakes
  assign init_sent = launch_header && pick_init;
  assign ack_taken = launch_header && !pick_init;
  assign head_taken = launch_header && piggy_head;
  assign tail_taken = launch_header && pick_tail;

  // staging buffer state, cleared while the epoch is unknown because cells staged before a core
  // reset belong to an old epoch
  always_ff @(posedge pclk) begin
    if (!rst_n || !epoch_known) begin
      low_busy <= 2'b00;
      high_busy <= 2'b00;
      cell_ready <= 2'b00;
      write_buffer <= 1'b0;
      expect_high <= 1'b0;
      drop_high <= 1'b0;
      crc_pending <= 1'b0;
      launch_buffer <= 1'b0;
    end else begin
      // fill
      if (discard_entry) begin
        drop_high <= !entry_high;
      end
      // an entry 0 while entry 1 is awaited replaces the cell that lost its second entry
      if (store_low) begin
        low_busy[write_buffer] <= 1'b1;
        expect_high <= 1'b1;
        drop_high <= 1'b0;
      end
      if (store_high) begin
        high_busy[write_buffer] <= 1'b1;
        expect_high <= 1'b0;
        write_buffer <= !write_buffer;
      end
      crc_pending <= store_low || store_high;
      if (crc_done) begin
        cell_ready[crc_target] <= 1'b1;
      end

      // launch
      // after beat 1 the low half may already hold the next cell
      if (new_drop || (abort_unit && unit_new)) begin
        cell_ready[launch_buffer] <= 1'b0;
        if (new_drop || !unit_beat[1]) begin
          low_busy[launch_buffer] <= 1'b0;
        end
        high_busy[launch_buffer] <= 1'b0;
        launch_buffer <= !launch_buffer;
      end else begin
        if (cell_start) begin
          cell_ready[launch_buffer] <= 1'b0;
        end
        if (adv && send_data && unit_new && unit_beat == 2'd1) begin
          low_busy[launch_buffer] <= 1'b0;
        end
        if (adv && send_last && unit_new) begin
          high_busy[launch_buffer] <= 1'b0;
          launch_buffer <= !launch_buffer;
        end
      end
    end
  end

  // staging storage, one clock gate per half buffer
  for (genvar b = 0; b < 2; b++) begin : g_stage
    logic               clk_low;
    logic               clk_high;
    logic [ENTRY_W-1:0] low_data;
    logic [ENTRY_W-1:0] high_data;
    logic [25:0]        tag;

    clock_gate u_gate_low (
      .clk         (pclk),
      .enable      (store_low && write_buffer == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (clk_low)
    );

    clock_gate u_gate_high (
      .clk         (pclk),
      .enable      (store_high && write_buffer == 1'(b)),
      .test_enable (scan_en),
      .gated_clk   (clk_high)
    );

    always_ff @(posedge clk_low) begin
      low_data <= fifo_data;
      tag <= fifo_tag[25:0];
    end

    always_ff @(posedge clk_high) begin
      high_data <= fifo_data;
    end

    assign stage_low[b] = low_data;
    assign stage_high[b] = high_data;
    assign stage_tag[b] = tag;
  end

  logic clk_crc_beat;

  clock_gate u_gate_crc_beat (
    .clk         (pclk),
    .enable      (store_low || store_high),
    .test_enable (scan_en),
    .gated_clk   (clk_crc_beat)
  );

  always_ff @(posedge clk_crc_beat) begin
    crc_high_beat <= fifo_data[ENTRY_W-1:BEAT_W];
  end

  always_ff @(posedge pclk) begin
    if (store_low || store_high || crc_pending) begin
      crc_state <= crc_step_out;
    end
    if (store_low || store_high) begin
      crc_last <= store_high;
      crc_target <= write_buffer;
    end
    if (crc_done) begin
      stage_crc32[crc_target] <= crc_step_out ^ crc_header32;
      stage_crc16[crc_target] <= crc_header16;
    end
  end

  // head and tail requests
  // the newest head offer replaces the held one, and a tail waits until the last one has left
  logic request_tail;

  assign request_tail = request_data[18];
  assign request_pop = request_valid && (!request_tail || !tail_valid);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      tail_wait <= 3'd0;
    end else begin
      if (request_pop && !request_tail) begin
        head_valid <= 1'b1;
      end else if (head_taken || (head_valid && epoch_known && head_epoch != epoch)) begin
        head_valid <= 1'b0;
      end
      if (request_pop && request_tail) begin
        tail_valid <= 1'b1;
      end else if (tail_taken || (tail_valid && epoch_known && tail_epoch != epoch)) begin
        tail_valid <= 1'b0;
      end
      if (tail_taken) begin
        tail_wait <= 3'(TAIL_GAP - 1);
      end else if (tail_wait != 3'd0) begin
        tail_wait <= tail_wait - 3'd1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (request_pop && !request_tail) begin
      head_epoch <= request_data[17:16];
      head_pair <= request_data[15:12];
      head_value <= request_data[11:0];
    end
    if (request_pop && request_tail) begin
      tail_epoch <= request_data[17:16];
      tail_pair <= request_data[15:12];
      tail_value <= request_data[11:0];
    end
  end

endmodule
