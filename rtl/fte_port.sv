module fte_port
  import fte_pkg::*;
(
  input  logic               pclk,
  input  logic               core_clk,
  input  logic               reg_clk,
  input  logic               rst_pclk_n,
  input  logic               rst_core_n,
  input  logic               rst_reg_n,

  // scan
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]         scan_out,

  // pipe
  output logic [BEAT_W-1:0]  pipe_tx_data,
  output logic               pipe_tx_valid,
  output logic               pipe_tx_start,
  input  logic               pipe_tx_ready,
  input  logic [BEAT_W-1:0]  pipe_rx_data,
  input  logic               pipe_rx_valid,
  input  logic               pipe_rx_start,
  input  logic               pipe_link_up,

  // cells from the core
  input  logic               txc_valid,
  input  logic [ENTRY_W-1:0] txc_data,
  input  logic [TAG_W-1:0]   txc_tag,
  output logic [2:0]         txc_level,
  output logic               txc_ready,

  // cells to the core
  output logic               rxc_valid,
  output logic [ENTRY_W-1:0] rxc_data,
  output logic [TAG_W-1:0]   rxc_tag,

  // pair heads, tails and tunnel events
  input  logic               crd_tx_valid,
  output logic               crd_tx_ready,
  input  logic               crd_tx_tail,
  input  logic [3:0]         crd_tx_pair,
  input  logic [SEQ_W-1:0]   crd_tx_head,
  output logic               crd_rx_valid,
  input  logic               crd_rx_ready,
  output logic [1:0]         crd_rx_kind,
  output logic [3:0]         crd_rx_pair,
  output logic [SEQ_W-1:0]   crd_rx_value,
  output logic [1:0]         crd_rx_epoch,
  output logic               crd_rx_echo,
  output logic               crd_rx_answer,
  input  logic [1:0]         crd_epoch,
  input  logic               crd_epoch_valid,
  input  logic               crd_epoch_echoed,
  output logic               link_up_core,

  // registers
  input  logic               csr_req,
  output logic               csr_ack,
  input  logic               csr_write,
  input  logic [3:0]         csr_addr,
  input  logic [31:0]        csr_wdata,
  output logic [31:0]        csr_rdata
);

  // chains are stitched after placement
  assign scan_out = 3'b000;

  // resets

  logic pclk_rst_n;
  logic core_rst_n;
  logic reg_rst_n;

  sync_reset u_pclk_reset (
    .clk       (pclk),
    .rst_in_n  (rst_pclk_n),
    .test_mode (1'b0),
    .rst_n     (pclk_rst_n)
  );

  sync_reset u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (rst_core_n),
    .test_mode (1'b0),
    .rst_n     (core_rst_n)
  );

  sync_reset u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (rst_reg_n),
    .test_mode (1'b0),
    .rst_n     (reg_rst_n)
  );

  // core reset seen from pclk, so that a core reset re-initializes the link
  logic core_run_pclk;

  sync_2ff u_core_reset_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_run_pclk)
  );

  // transmit fifo

  logic               tx_fifo_valid;
  logic [ENTRY_W-1:0] tx_fifo_data;
  logic [TAG_W-1:0]   tx_fifo_tag;
  logic               tx_fifo_pop;

  port_tx_fifo u_tx_fifo (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .txc_valid  (txc_valid),
    .txc_data   (txc_data),
    .txc_tag    (txc_tag),
    .txc_level  (txc_level),
    .txc_ready  (txc_ready),
    .pclk       (pclk),
    .pclk_rst_n (pclk_rst_n),
    .scan_en    (scan_en),
    .rd_valid   (tx_fifo_valid),
    .rd_data    (tx_fifo_data),
    .rd_tag     (tx_fifo_tag),
    .rd_pop     (tx_fifo_pop)
  );

  // receive fifo

  logic               rx_fifo_write;
  logic [ENTRY_W-1:0] rx_fifo_data;
  logic [TAG_W-1:0]   rx_fifo_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               rx_fifo_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  port_rx_fifo u_rx_fifo (
    .pclk        (pclk),
    .pclk_rst_n  (pclk_rst_n),
    .wr_valid    (rx_fifo_write),
    .wr_data     (rx_fifo_data),
    .wr_tag      (rx_fifo_tag),
    .wr_overflow (rx_fifo_overflow),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .rxc_valid   (rxc_valid),
    .rxc_data    (rxc_data),
    .rxc_tag     (rxc_tag)
  );

  // head and tail requests, core to pclk, {tail, epoch, pair, value}
  // a holding register keeps crd_tx_ready on a flop, low while either side of the fifo is in reset.
  // the request takes crd_epoch of the cycle before the transfer, the epoch in which the top read
  // the value, because the top withdraws its offers only one edge after an epoch change. a request
  // taken as the pclk side enters reset is dropped, so that no head or tail from before a link-down
  // event leaves ahead of the tails that the event makes owed

  logic        request_hold_valid;
  logic        request_hold_next;
  logic [18:0] request_hold;
  logic        request_push_ready;
  logic        request_run;
  logic        request_valid;
  logic [18:0] request_data;
  logic        request_pop;
  logic [1:0]  request_epoch;

  always_comb begin
    if (crd_tx_valid && crd_tx_ready) begin
      request_hold_next = 1'b1;
    end else if (request_push_ready || !request_run) begin
      request_hold_next = 1'b0;
    end else begin
      request_hold_next = request_hold_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_hold_valid <= 1'b0;
      crd_tx_ready <= 1'b0;
    end else begin
      request_hold_valid <= request_hold_next;
      crd_tx_ready <= !request_hold_next && request_push_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    request_epoch <= crd_epoch;
  end

  always_ff @(posedge core_clk) begin
    if (crd_tx_valid && crd_tx_ready) begin
      request_hold <= {crd_tx_tail, request_epoch, crd_tx_pair, crd_tx_head};
    end
  end

  port_credit_fifo #(.WIDTH(19), .DEPTH(4)) u_head_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (request_hold_valid),
    .wr_ready (request_push_ready),
    .wr_run   (request_run),
    .wr_data  (request_hold),
    .rd_clk   (pclk),
    .rd_rst_n (pclk_rst_n),
    .rd_valid (request_valid),
    .rd_ready (request_pop),
    .rd_data  (request_data)
  );

  // events, pclk to core, {kind, pair, value, epoch, echo, answer}

  logic        event_valid;
  logic        event_ready;
  logic [21:0] event_data;
  logic        event_out_valid;
  logic        event_out_ready;
  logic [21:0] event_out_data;

  port_credit_fifo #(.WIDTH(22), .DEPTH(4)) u_event_fifo (
    .wr_clk   (pclk),
    .wr_rst_n (pclk_rst_n),
    .wr_valid (event_valid),
    .wr_ready (event_ready),
    .wr_run   (),
    .wr_data  (event_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_rst_n),
    .rd_valid (event_out_valid),
    .rd_ready (event_out_ready),
    .rd_data  (event_out_data)
  );

  // output register, so that crd_rx comes from flops
  logic [21:0] event_hold;

  assign event_out_ready = !crd_rx_valid || crd_rx_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crd_rx_valid <= 1'b0;
    end else if (event_out_ready) begin
      crd_rx_valid <= event_out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (event_out_ready && event_out_valid) begin
      event_hold <= event_out_data;
    end
  end

  assign crd_rx_kind = event_hold[21:20];
  assign crd_rx_pair = event_hold[19:16];
  assign crd_rx_value = event_hold[15:4];
  assign crd_rx_epoch = event_hold[3:2];
  assign crd_rx_echo = event_hold[1];
  assign crd_rx_answer = event_hold[0];

  // epoch copy
  // the core side sends {epoch_echoed, epoch_valid, epoch} whenever it changes, and again each time
  // the fifo has refused a write, which covers a pclk reset

  logic [3:0] epoch_core;
  logic [3:0] epoch_sent;
  logic       epoch_sent_ok;
  logic       epoch_push;
  logic       epoch_push_ready;
  logic       epoch_update;
  logic [3:0] epoch_update_data;

  assign epoch_push = !epoch_sent_ok || epoch_core != epoch_sent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      epoch_core <= 4'd0;
      epoch_sent_ok <= 1'b0;
    end else begin
      epoch_core <= {crd_epoch_echoed, crd_epoch_valid, crd_epoch};
      epoch_sent_ok <= epoch_push_ready && (epoch_sent_ok || epoch_push);
    end
  end

  always_ff @(posedge core_clk) begin
    if (epoch_push && epoch_push_ready) begin
      epoch_sent <= epoch_core;
    end
  end

  port_credit_fifo #(.WIDTH(4), .DEPTH(4)) u_epoch_fifo (
    .wr_clk   (core_clk),
    .wr_rst_n (core_rst_n),
    .wr_valid (epoch_push),
    .wr_ready (epoch_push_ready),
    .wr_run   (),
    .wr_data  (epoch_core),
    .rd_clk   (pclk),
    .rd_rst_n (pclk_rst_n),
    .rd_valid (epoch_update),
    .rd_ready (1'b1),
    .rd_data  (epoch_update_data)
  );

  // registers

  logic        cfg_link_enable;
  logic [11:0] cfg_replay_timeout;
  logic [1:0]  link_state;
  logic        ev_crc_error;
  logic        ev_nak_sent;
  logic        ev_replay;
  logic        ev_cell_sent;

  port_csr u_csr (
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .csr_req            (csr_req),
    .csr_ack            (csr_ack),
    .csr_write          (csr_write),
    .csr_addr           (csr_addr),
    .csr_wdata          (csr_wdata),
    .csr_rdata          (csr_rdata),
    .pclk               (pclk),
    .pclk_rst_n         (pclk_rst_n),
    .cfg_link_enable    (cfg_link_enable),
    .cfg_replay_timeout (cfg_replay_timeout),
    .stat_link_state    (link_state),
    .ev_crc_error       (ev_crc_error),
    .ev_nak_sent        (ev_nak_sent),
    .ev_replay          (ev_replay),
    .ev_cell_sent       (ev_cell_sent)
  );

  // link state

  logic       link_up;
  logic       epoch_known;
  logic       epoch_valid;
  logic [1:0] epoch;
  logic       event_echo;
  logic       echo_event;
  logic       init_event;
  logic       init_answer;
  logic       init_due;
  logic       init_send_tr;
  logic       init_send_epoch_valid;
  logic       init_send_ack;
  logic       init_send_id;
  logic       init_send_echo;
  logic       init_send_up;
  logic       init_sent;
  logic       beat_seen;
  logic       beat_init;
  logic [1:0] beat_epoch;
  logic       init_seen;
  logic       init_tr;
  logic       init_ack;
  logic       init_epoch_valid;
  logic       init_id;
  logic       init_echo;
  logic       init_up;

  port_link u_link (
    .pclk                  (pclk),
    .rst_n                 (pclk_rst_n),
    .pipe_link_up          (pipe_link_up),
    .cfg_link_enable       (cfg_link_enable),
    .core_in_reset         (!core_run_pclk),
    .epoch_update          (epoch_update),
    .epoch_update_data     (epoch_update_data),
    .epoch_known           (epoch_known),
    .epoch_valid           (epoch_valid),
    .epoch                 (epoch),
    .beat_seen             (beat_seen),
    .beat_init             (beat_init),
    .beat_epoch            (beat_epoch),
    .init_seen             (init_seen),
    .init_tr               (init_tr),
    .init_ack              (init_ack),
    .init_epoch_valid      (init_epoch_valid),
    .init_id               (init_id),
    .init_echo             (init_echo),
    .init_up               (init_up),
    .event_echo            (event_echo),
    .echo_event            (echo_event),
    .init_event            (init_event),
    .init_answer           (init_answer),
    .init_sent             (init_sent),
    .init_due              (init_due),
    .init_send_tr          (init_send_tr),
    .init_send_epoch_valid (init_send_epoch_valid),
    .init_send_ack         (init_send_ack),
    .init_send_id          (init_send_id),
    .init_send_echo        (init_send_echo),
    .init_send_up          (init_send_up),
    .link_state            (link_state),
    .link_up               (link_up)
  );

  // The state decode is registered in pclk, so that the synchronizer's
  // first stage samples a flop and never a decode of two state bits.
  logic link_up_pclk;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      link_up_pclk <= 1'b0;
    end else begin
      link_up_pclk <= link_up;
    end
  end

  sync_2ff u_link_up_sync (
    .clk (core_clk),
    .d   (link_up_pclk),
    .q   (link_up_core)
  );

  // receiver

  logic             ack_pending;
  logic             nak_pending;
  logic [SEQ_W-1:0] ack_seq;
  logic             ack_taken;
  logic             ack_in_valid;
  logic             ack_in_nak;
  logic [SEQ_W-1:0] ack_in_seq;

  port_rx u_rx (
    .scan_en          (scan_en),
    .pclk             (pclk),
    .rst_n            (pclk_rst_n),
    .link_up          (link_up),
    .pipe_rx_data     (pipe_rx_data),
    .pipe_rx_valid    (pipe_rx_valid),
    .pipe_rx_start    (pipe_rx_start),
    .fifo_write       (rx_fifo_write),
    .fifo_data        (rx_fifo_data),
    .fifo_tag         (rx_fifo_tag),
    .ack_pending      (ack_pending),
    .nak_pending      (nak_pending),
    .ack_seq          (ack_seq),
    .ack_taken        (ack_taken),
    .ack_in_valid     (ack_in_valid),
    .ack_in_nak       (ack_in_nak),
    .ack_in_seq       (ack_in_seq),
    .beat_seen        (beat_seen),
    .beat_init        (beat_init),
    .beat_epoch       (beat_epoch),
    .init_seen        (init_seen),
    .init_tr          (init_tr),
    .init_ack         (init_ack),
    .init_epoch_valid (init_epoch_valid),
    .init_id          (init_id),
    .init_echo        (init_echo),
    .init_up          (init_up),
    .epoch_valid      (epoch_valid),
    .epoch            (epoch),
    .event_echo       (event_echo),
    .echo_event       (echo_event),
    .init_event       (init_event),
    .init_answer      (init_answer),
    .event_valid      (event_valid),
    .event_data       (event_data),
    .event_ready      (event_ready),
    .ev_crc_error     (ev_crc_error)
  );

  // replay ring

  logic [SEQ_W-1:0]  tx_seq;
  logic              window_full;
  logic              replay_busy;
  logic              cell_started;
  logic              cell_active;
  logic              replay_cell;
  logic              ring_write;
  logic              ring_first;
  logic [BEAT_W-1:0] ring_data;
  logic              replay_valid;
  logic              replay_first;
  logic [BEAT_W-1:0] replay_data;
  logic [15:0]       replay_crc;
  logic              replay_pop;
  logic              sram_enable;
  logic              sram_write;
  logic [7:0]        sram_address;
  logic [BEAT_W-1:0] sram_write_data;
  logic [BEAT_W-1:0] sram_read_data;

  port_replay u_replay (
    .scan_en            (scan_en),
    .pclk               (pclk),
    .rst_n              (pclk_rst_n),
    .link_up            (link_up),
    .cfg_replay_timeout (cfg_replay_timeout),
    .tx_seq             (tx_seq),
    .window_full        (window_full),
    .replay_busy        (replay_busy),
    .cell_started       (cell_started),
    .cell_active        (cell_active),
    .replay_cell        (replay_cell),
    .ring_write         (ring_write),
    .ring_first         (ring_first),
    .ring_data          (ring_data),
    .replay_valid       (replay_valid),
    .replay_first       (replay_first),
    .replay_data        (replay_data),
    .replay_crc         (replay_crc),
    .replay_pop         (replay_pop),
    .ack_in_valid       (ack_in_valid),
    .ack_in_nak         (ack_in_nak),
    .ack_in_seq         (ack_in_seq),
    .sram_enable        (sram_enable),
    .sram_write         (sram_write),
    .sram_address       (sram_address),
    .sram_write_data    (sram_write_data),
    .sram_read_data     (sram_read_data),
    .ev_replay          (ev_replay)
  );

  sram_1rw_256x64 u_replay_ram0 (
    .clk        (pclk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  sram_1rw_256x64 u_replay_ram1 (
    .clk        (pclk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // transmitter

  port_tx u_tx (
    .scan_en          (scan_en),
    .pclk             (pclk),
    .rst_n            (pclk_rst_n),
    .fifo_valid       (tx_fifo_valid),
    .fifo_data        (tx_fifo_data),
    .fifo_tag         (tx_fifo_tag),
    .fifo_pop         (tx_fifo_pop),
    .request_valid    (request_valid),
    .request_data     (request_data),
    .request_pop      (request_pop),
    .epoch_known      (epoch_known),
    .epoch            (epoch),
    .link_up          (link_up),
    .init_due         (init_due),
    .init_tr          (init_send_tr),
    .init_epoch_valid (init_send_epoch_valid),
    .init_ack         (init_send_ack),
    .init_id          (init_send_id),
    .init_echo        (init_send_echo),
    .init_up          (init_send_up),
    .init_sent        (init_sent),
    .ack_pending      (ack_pending),
    .nak_pending      (nak_pending),
    .ack_seq          (ack_seq),
    .ack_taken        (ack_taken),
    .tx_seq           (tx_seq),
    .window_full      (window_full),
    .replay_busy      (replay_busy),
    .replay_valid     (replay_valid),
    .replay_first     (replay_first),
    .replay_data      (replay_data),
    .replay_crc       (replay_crc),
    .replay_pop       (replay_pop),
    .replay_cell      (replay_cell),
    .cell_started     (cell_started),
    .cell_active      (cell_active),
    .ring_write       (ring_write),
    .ring_first       (ring_first),
    .ring_data        (ring_data),
    .ev_cell_sent     (ev_cell_sent),
    .ev_nak_sent      (ev_nak_sent),
    .pipe_tx_data     (pipe_tx_data),
    .pipe_tx_valid    (pipe_tx_valid),
    .pipe_tx_start    (pipe_tx_start),
    .pipe_tx_ready    (pipe_tx_ready)
  );

endmodule
