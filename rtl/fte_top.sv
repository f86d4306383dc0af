module fte_top
  import fte_pkg::*;
(
  input  logic                  pclk0,
  input  logic                  pclk1,
  input  logic                  pclk2,
  input  logic                  pclk3,
  input  logic                  core_clk,
  input  logic                  reg_clk,
  input  logic                  scan_clk,
  input  logic                  rst_pclk0_n,
  input  logic                  rst_pclk1_n,
  input  logic                  rst_pclk2_n,
  input  logic                  rst_pclk3_n,
  input  logic                  rst_core_n,
  input  logic                  rst_reg_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_CHAINS-1:0] scan_out,

  output logic [BEAT_W-1:0]     pipe0_tx_data,
  output logic                  pipe0_tx_valid,
  output logic                  pipe0_tx_start,
  input  logic                  pipe0_tx_ready,
  input  logic [BEAT_W-1:0]     pipe0_rx_data,
  input  logic                  pipe0_rx_valid,
  input  logic                  pipe0_rx_start,
  input  logic                  pipe0_link_up,

  output logic [BEAT_W-1:0]     pipe1_tx_data,
  output logic                  pipe1_tx_valid,
  output logic                  pipe1_tx_start,
  input  logic                  pipe1_tx_ready,
  input  logic [BEAT_W-1:0]     pipe1_rx_data,
  input  logic                  pipe1_rx_valid,
  input  logic                  pipe1_rx_start,
  input  logic                  pipe1_link_up,

  output logic [BEAT_W-1:0]     pipe2_tx_data,
  output logic                  pipe2_tx_valid,
  output logic                  pipe2_tx_start,
  input  logic                  pipe2_tx_ready,
  input  logic [BEAT_W-1:0]     pipe2_rx_data,
  input  logic                  pipe2_rx_valid,
  input  logic                  pipe2_rx_start,
  input  logic                  pipe2_link_up,

  output logic [BEAT_W-1:0]     pipe3_tx_data,
  output logic                  pipe3_tx_valid,
  output logic                  pipe3_tx_start,
  input  logic                  pipe3_tx_ready,
  input  logic [BEAT_W-1:0]     pipe3_rx_data,
  input  logic                  pipe3_rx_valid,
  input  logic                  pipe3_rx_start,
  input  logic                  pipe3_link_up,

  input  logic                  tlp_in_valid,
  output logic                  tlp_in_ready,
  input  logic [CELL_W-1:0]     tlp_in_data,
  input  logic [3:0]            tlp_in_pair,
  input  logic                  tlp_in_first,
  input  logic                  tlp_in_last,
  input  logic [5:0]            tlp_in_bytes,
  output logic [PAIRS-1:0]      tlp_in_credit,

  output logic                  tlp_out_valid,
  input  logic                  tlp_out_ready,
  output logic [CELL_W-1:0]     tlp_out_data,
  output logic [3:0]            tlp_out_pair,
  output logic                  tlp_out_first,
  output logic                  tlp_out_last,
  output logic [5:0]            tlp_out_bytes,
  output logic                  tlp_out_lost,

  input  logic                  csr_req,
  output logic                  csr_ack,
  input  logic                  csr_write,
  input  logic [11:0]           csr_addr,
  input  logic [31:0]           csr_wdata,
  output logic [31:0]           csr_rdata
);

  // clock roots, scan_clk in test mode
  logic [PORTS-1:0] pclk_pin;
  logic [PORTS-1:0] pclk;
  logic             core_clock;
  logic             reg_clock;

  assign pclk_pin = {pclk3, pclk2, pclk1, pclk0};

  for (genvar q = 0; q < PORTS; q++) begin : g_pclk
    clock_mux u_mux (
      .clk_func (pclk_pin[q]),
      .clk_test (scan_clk),
      .select   (test_mode),
      .clk_out  (pclk[q])
    );
  end

  clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  clock_mux u_reg_clock_mux (
    .clk_func (reg_clk),
    .clk_test (scan_clk),
    .select   (test_mode),
    .clk_out  (reg_clock)
  );

  // resets of the top's own domains
  logic core_rst_n;
  logic reg_rst_n;

  sync_reset u_core_reset (
    .clk       (core_clock),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  sync_reset u_reg_reset (
    .clk       (reg_clock),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // top chains are stitched after placement
  assign scan_out[1:0] = 2'b00;

  // partition signals
  logic [PORTS-1:0]                rst_pclk_pin;
  logic [PORTS-1:0][2:0]           port_scan_in;
  logic [PORTS-1:0][2:0]           port_scan_out;
  logic [PORTS-1:0][BEAT_W-1:0]    pipe_tx_data;
  logic [PORTS-1:0]                pipe_tx_valid;
  logic [PORTS-1:0]                pipe_tx_start;
  logic [PORTS-1:0]                pipe_tx_ready;
  logic [PORTS-1:0][BEAT_W-1:0]    pipe_rx_data;
  logic [PORTS-1:0]                pipe_rx_valid;
  logic [PORTS-1:0]                pipe_rx_start;
  logic [PORTS-1:0]                pipe_link_up;
  logic [PORTS-1:0]                txc_valid;
  logic [PORTS-1:0][ENTRY_W-1:0]   txc_data;
  logic [PORTS-1:0][TAG_W-1:0]     txc_tag;
  logic [PORTS-1:0][2:0]           txc_level;
  logic [PORTS-1:0]                txc_ready;
  logic [PORTS-1:0]                rxc_valid;
  logic [PORTS-1:0][ENTRY_W-1:0]   rxc_data;
  logic [PORTS-1:0][TAG_W-1:0]     rxc_tag;
  logic [PORTS-1:0]                crd_tx_valid;
  logic [PORTS-1:0]                crd_tx_ready;
  logic [PORTS-1:0]                crd_tx_tail;
  logic [PORTS-1:0][3:0]           crd_tx_pair;
  logic [PORTS-1:0][SEQ_W-1:0]     crd_tx_head;
  logic [PORTS-1:0]                crd_rx_echo;
  logic [PORTS-1:0]                crd_rx_answer;
  logic [PORTS-1:0]                crd_rx_valid;
  logic [PORTS-1:0]                crd_rx_ready;
  logic [PORTS-1:0][1:0]           crd_rx_kind;
  logic [PORTS-1:0][3:0]           crd_rx_pair;
  logic [PORTS-1:0][SEQ_W-1:0]     crd_rx_value;
  logic [PORTS-1:0][1:0]           crd_rx_epoch;
  logic [PORTS-1:0]                link_up_core;
  logic [PORTS-1:0]                port_csr_req;
  logic [PORTS-1:0]                port_csr_ack;
  logic [PORTS-1:0][31:0]          port_csr_rdata;
  logic                            port_csr_write;
  logic [3:0]                      port_csr_addr;
  logic [31:0]                     port_csr_wdata;
  logic [1:0]                      epoch;
  logic                            epoch_valid;
  logic                            epoch_echoed;
  logic [PORTS-1:0]                link_echo;

  assign rst_pclk_pin = {rst_pclk3_n, rst_pclk2_n, rst_pclk1_n, rst_pclk0_n};

  assign port_scan_in[0] = scan_in[4:2];
  assign scan_out[4:2] = port_scan_out[0];
  assign pipe0_tx_data = pipe_tx_data[0];
  assign pipe0_tx_valid = pipe_tx_valid[0];
  assign pipe0_tx_start = pipe_tx_start[0];
  assign pipe_tx_ready[0] = pipe0_tx_ready;
  assign pipe_rx_data[0] = pipe0_rx_data;
  assign pipe_rx_valid[0] = pipe0_rx_valid;
  assign pipe_rx_start[0] = pipe0_rx_start;
  assign pipe_link_up[0] = pipe0_link_up;

  assign port_scan_in[1] = scan_in[7:5];
  assign scan_out[7:5] = port_scan_out[1];
  assign pipe1_tx_data = pipe_tx_data[1];
  assign pipe1_tx_valid = pipe_tx_valid[1];
  assign pipe1_tx_start = pipe_tx_start[1];
  assign pipe_tx_ready[1] = pipe1_tx_ready;
  assign pipe_rx_data[1] = pipe1_rx_data;
  assign pipe_rx_valid[1] = pipe1_rx_valid;
  assign pipe_rx_start[1] = pipe1_rx_start;
  assign pipe_link_up[1] = pipe1_link_up;

  assign port_scan_in[2] = scan_in[10:8];
  assign scan_out[10:8] = port_scan_out[2];
  assign pipe2_tx_data = pipe_tx_data[2];
  assign pipe2_tx_valid = pipe_tx_valid[2];
  assign pipe2_tx_start = pipe_tx_start[2];
  assign pipe_tx_ready[2] = pipe2_tx_ready;
  assign pipe_rx_data[2] = pipe2_rx_data;
  assign pipe_rx_valid[2] = pipe2_rx_valid;
  assign pipe_rx_start[2] = pipe2_rx_start;
  assign pipe_link_up[2] = pipe2_link_up;

  assign port_scan_in[3] = scan_in[13:11];
  assign scan_out[13:11] = port_scan_out[3];
  assign pipe3_tx_data = pipe_tx_data[3];
  assign pipe3_tx_valid = pipe_tx_valid[3];
  assign pipe3_tx_start = pipe_tx_start[3];
  assign pipe_tx_ready[3] = pipe3_tx_ready;
  assign pipe_rx_data[3] = pipe3_rx_data;
  assign pipe_rx_valid[3] = pipe3_rx_valid;
  assign pipe_rx_start[3] = pipe3_rx_start;
  assign pipe_link_up[3] = pipe3_link_up;

  fte_port u_port0 (
    .pclk            (pclk[0]),
    .core_clk        (core_clock),
    .reg_clk         (reg_clock),
    .rst_pclk_n      (rst_pclk_pin[0]),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[0]),
    .scan_out        (port_scan_out[0]),
    .pipe_tx_data    (pipe_tx_data[0]),
    .pipe_tx_valid   (pipe_tx_valid[0]),
    .pipe_tx_start   (pipe_tx_start[0]),
    .pipe_tx_ready   (pipe_tx_ready[0]),
    .pipe_rx_data    (pipe_rx_data[0]),
    .pipe_rx_valid   (pipe_rx_valid[0]),
    .pipe_rx_start   (pipe_rx_start[0]),
    .pipe_link_up    (pipe_link_up[0]),
    .txc_valid       (txc_valid[0]),
    .txc_data        (txc_data[0]),
    .txc_tag         (txc_tag[0]),
    .txc_level       (txc_level[0]),
    .txc_ready       (txc_ready[0]),
    .rxc_valid       (rxc_valid[0]),
    .rxc_data        (rxc_data[0]),
    .rxc_tag         (rxc_tag[0]),
    .crd_tx_valid    (crd_tx_valid[0]),
    .crd_tx_ready    (crd_tx_ready[0]),
    .crd_tx_tail     (crd_tx_tail[0]),
    .crd_tx_pair     (crd_tx_pair[0]),
    .crd_tx_head     (crd_tx_head[0]),
    .crd_rx_valid    (crd_rx_valid[0]),
    .crd_rx_ready    (crd_rx_ready[0]),
    .crd_rx_kind     (crd_rx_kind[0]),
    .crd_rx_pair     (crd_rx_pair[0]),
    .crd_rx_value    (crd_rx_value[0]),
    .crd_rx_epoch    (crd_rx_epoch[0]),
    .crd_rx_echo     (crd_rx_echo[0]),
    .crd_rx_answer   (crd_rx_answer[0]),
    .crd_epoch       (epoch),
    .crd_epoch_valid (epoch_valid),
    .crd_epoch_echoed (epoch_echoed),
    .link_up_core    (link_up_core[0]),
    .csr_req         (port_csr_req[0]),
    .csr_ack         (port_csr_ack[0]),
    .csr_write       (port_csr_write),
    .csr_addr        (port_csr_addr),
    .csr_wdata       (port_csr_wdata),
    .csr_rdata       (port_csr_rdata[0])
  );

  fte_port u_port1 (
    .pclk            (pclk[1]),
    .core_clk        (core_clock),
    .reg_clk         (reg_clock),
    .rst_pclk_n      (rst_pclk_pin[1]),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[1]),
    .scan_out        (port_scan_out[1]),
    .pipe_tx_data    (pipe_tx_data[1]),
    .pipe_tx_valid   (pipe_tx_valid[1]),
    .pipe_tx_start   (pipe_tx_start[1]),
    .pipe_tx_ready   (pipe_tx_ready[1]),
    .pipe_rx_data    (pipe_rx_data[1]),
    .pipe_rx_valid   (pipe_rx_valid[1]),
    .pipe_rx_start   (pipe_rx_start[1]),
    .pipe_link_up    (pipe_link_up[1]),
    .txc_valid       (txc_valid[1]),
    .txc_data        (txc_data[1]),
    .txc_tag         (txc_tag[1]),
    .txc_level       (txc_level[1]),
    .txc_ready       (txc_ready[1]),
    .rxc_valid       (rxc_valid[1]),
    .rxc_data        (rxc_data[1]),
    .rxc_tag         (rxc_tag[1]),
    .crd_tx_valid    (crd_tx_valid[1]),
    .crd_tx_ready    (crd_tx_ready[1]),
    .crd_tx_tail     (crd_tx_tail[1]),
    .crd_tx_pair     (crd_tx_pair[1]),
    .crd_tx_head     (crd_tx_head[1]),
    .crd_rx_valid    (crd_rx_valid[1]),
    .crd_rx_ready    (crd_rx_ready[1]),
    .crd_rx_kind     (crd_rx_kind[1]),
    .crd_rx_pair     (crd_rx_pair[1]),
    .crd_rx_value    (crd_rx_value[1]),
    .crd_rx_epoch    (crd_rx_epoch[1]),
    .crd_rx_echo     (crd_rx_echo[1]),
    .crd_rx_answer   (crd_rx_answer[1]),
    .crd_epoch       (epoch),
    .crd_epoch_valid (epoch_valid),
    .crd_epoch_echoed (epoch_echoed),
    .link_up_core    (link_up_core[1]),
    .csr_req         (port_csr_req[1]),
    .csr_ack         (port_csr_ack[1]),
    .csr_write       (port_csr_write),
    .csr_addr        (port_csr_addr),
    .csr_wdata       (port_csr_wdata),
    .csr_rdata       (port_csr_rdata[1])
  );

  fte_port u_port2 (
    .pclk            (pclk[2]),
    .core_clk        (core_clock),
    .reg_clk         (reg_clock),
    .rst_pclk_n      (rst_pclk_pin[2]),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[2]),
    .scan_out        (port_scan_out[2]),
    .pipe_tx_data    (pipe_tx_data[2]),
    .pipe_tx_valid   (pipe_tx_valid[2]),
    .pipe_tx_start   (pipe_tx_start[2]),
    .pipe_tx_ready   (pipe_tx_ready[2]),
    .pipe_rx_data    (pipe_rx_data[2]),
    .pipe_rx_valid   (pipe_rx_valid[2]),
    .pipe_rx_start   (pipe_rx_start[2]),
    .pipe_link_up    (pipe_link_up[2]),
    .txc_valid       (txc_valid[2]),
    .txc_data        (txc_data[2]),
    .txc_tag         (txc_tag[2]),
    .txc_level       (txc_level[2]),
    .txc_ready       (txc_ready[2]),
    .rxc_valid       (rxc_valid[2]),
    .rxc_data        (rxc_data[2]),
    .rxc_tag         (rxc_tag[2]),
    .crd_tx_valid    (crd_tx_valid[2]),
    .crd_tx_ready    (crd_tx_ready[2]),
    .crd_tx_tail     (crd_tx_tail[2]),
    .crd_tx_pair     (crd_tx_pair[2]),
    .crd_tx_head     (crd_tx_head[2]),
    .crd_rx_valid    (crd_rx_valid[2]),
    .crd_rx_ready    (crd_rx_ready[2]),
    .crd_rx_kind     (crd_rx_kind[2]),
    .crd_rx_pair     (crd_rx_pair[2]),
    .crd_rx_value    (crd_rx_value[2]),
    .crd_rx_epoch    (crd_rx_epoch[2]),
    .crd_rx_echo     (crd_rx_echo[2]),
    .crd_rx_answer   (crd_rx_answer[2]),
    .crd_epoch       (epoch),
    .crd_epoch_valid (epoch_valid),
    .crd_epoch_echoed (epoch_echoed),
    .link_up_core    (link_up_core[2]),
    .csr_req         (port_csr_req[2]),
    .csr_ack         (port_csr_ack[2]),
    .csr_write       (port_csr_write),
    .csr_addr        (port_csr_addr),
    .csr_wdata       (port_csr_wdata),
    .csr_rdata       (port_csr_rdata[2])
  );

  fte_port u_port3 (
    .pclk            (pclk[3]),
    .core_clk        (core_clock),
    .reg_clk         (reg_clock),
    .rst_pclk_n      (rst_pclk_pin[3]),
    .rst_core_n      (rst_core_n),
    .rst_reg_n       (rst_reg_n),
    .scan_en         (scan_en),
    .scan_in         (port_scan_in[3]),
    .scan_out        (port_scan_out[3]),
    .pipe_tx_data    (pipe_tx_data[3]),
    .pipe_tx_valid   (pipe_tx_valid[3]),
    .pipe_tx_start   (pipe_tx_start[3]),
    .pipe_tx_ready   (pipe_tx_ready[3]),
    .pipe_rx_data    (pipe_rx_data[3]),
    .pipe_rx_valid   (pipe_rx_valid[3]),
    .pipe_rx_start   (pipe_rx_start[3]),
    .pipe_link_up    (pipe_link_up[3]),
    .txc_valid       (txc_valid[3]),
    .txc_data        (txc_data[3]),
    .txc_tag         (txc_tag[3]),
    .txc_level       (txc_level[3]),
    .txc_ready       (txc_ready[3]),
    .rxc_valid       (rxc_valid[3]),
    .rxc_data        (rxc_data[3]),
    .rxc_tag         (rxc_tag[3]),
    .crd_tx_valid    (crd_tx_valid[3]),
    .crd_tx_ready    (crd_tx_ready[3]),
    .crd_tx_tail     (crd_tx_tail[3]),
    .crd_tx_pair     (crd_tx_pair[3]),
    .crd_tx_head     (crd_tx_head[3]),
    .crd_rx_valid    (crd_rx_valid[3]),
    .crd_rx_ready    (crd_rx_ready[3]),
    .crd_rx_kind     (crd_rx_kind[3]),
    .crd_rx_pair     (crd_rx_pair[3]),
    .crd_rx_value    (crd_rx_value[3]),
    .crd_rx_epoch    (crd_rx_epoch[3]),
    .crd_rx_echo     (crd_rx_echo[3]),
    .crd_rx_answer   (crd_rx_answer[3]),
    .crd_epoch       (epoch),
    .crd_epoch_valid (epoch_valid),
    .crd_epoch_echoed (epoch_echoed),
    .link_up_core    (link_up_core[3]),
    .csr_req         (port_csr_req[3]),
    .csr_ack         (port_csr_ack[3]),
    .csr_write       (port_csr_write),
    .csr_addr        (port_csr_addr),
    .csr_wdata       (port_csr_wdata),
    .csr_rdata       (port_csr_rdata[3])
  );

  // registers
  logic [PORTS-1:0] cfg_spray_enable;
  logic [15:0]      cfg_reorder_timeout;
  logic [11:0]      lost_count;
  logic [2:0]       merge_dropped;
  logic             write_dropped;
  logic             peer_reset;

  top_csr u_top_csr (
    .reg_clk             (reg_clock),
    .reg_rst_n           (reg_rst_n),
    .csr_req             (csr_req),
    .csr_ack             (csr_ack),
    .csr_write           (csr_write),
    .csr_addr            (csr_addr),
    .csr_wdata           (csr_wdata),
    .csr_rdata           (csr_rdata),
    .port_csr_req        (port_csr_req),
    .port_csr_write      (port_csr_write),
    .port_csr_addr       (port_csr_addr),
    .port_csr_wdata      (port_csr_wdata),
    .port_csr_ack        (port_csr_ack),
    .port_csr_rdata      (port_csr_rdata),
    .core_clk            (core_clock),
    .core_rst_n          (core_rst_n),
    .cfg_spray_enable    (cfg_spray_enable),
    .cfg_reorder_timeout (cfg_reorder_timeout),
    .stat_link_up        (link_up_core),
    .stat_epoch          (epoch),
    .stat_epoch_valid    (epoch_valid),
    .ev_lost             (lost_count),
    .ev_dropped_merge    (merge_dropped),
    .ev_dropped_write    (write_dropped),
    .ev_tunnel_reset     (peer_reset)
  );

  // tunnel epoch
  logic             flush;
  logic             link_event_valid;
  logic [1:0]       link_event_kind;
  logic [1:0]       link_event_port;
  logic [1:0]       link_event_epoch;
  logic             link_event_echo;
  logic             link_event_answer;

  tunnel_epoch u_tunnel_epoch (
    .clk          (core_clock),
    .rst_n        (core_rst_n),
    .event_valid  (link_event_valid),
    .event_kind   (link_event_kind),
    .event_port   (link_event_port),
    .event_epoch  (link_event_epoch),
    .event_echo   (link_event_echo),
    .event_answer (link_event_answer),
    .epoch        (epoch),
    .epoch_valid  (epoch_valid),
    .epoch_echoed (epoch_echoed),
    .link_echo    (link_echo),
    .flush        (flush),
    .peer_reset   (peer_reset)
  );

  // transmit path
  logic              cell_valid;
  logic [CELL_W-1:0] cell_data;
  logic [3:0]        cell_pair;
  logic              cell_first;
  logic              cell_last;
  logic [5:0]        cell_bytes;
  logic              cell_offer;
  logic              cell_take;
  logic [SEQ_W-1:0]  cell_seq;
  logic              port_available;
  logic [PORTS-1:0]  spray_enable;

  tx_ingress u_tx_ingress (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .tlp_in_valid   (tlp_in_valid),
    .tlp_in_ready   (tlp_in_ready),
    .tlp_in_data    (tlp_in_data),
    .tlp_in_pair    (tlp_in_pair),
    .tlp_in_first   (tlp_in_first),
    .tlp_in_last    (tlp_in_last),
    .tlp_in_bytes   (tlp_in_bytes),
    .port_available (port_available),
    .cell_valid     (cell_valid),
    .cell_data      (cell_data),
    .cell_pair      (cell_pair),
    .cell_first     (cell_first),
    .cell_last      (cell_last),
    .cell_bytes     (cell_bytes),
    .cell_pop       (cell_take)
  );

  logic              peer_head_valid;
  logic [3:0]        peer_head_pair;
  logic [SEQ_W-1:0]  peer_head_value;
  logic [3:0]        tail_pair;
  logic [SEQ_W-1:0]  tail_value;

  tx_sequencer u_tx_sequencer (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .cell_valid    (cell_valid),
    .cell_pair     (cell_pair),
    .cell_offer    (cell_offer),
    .cell_take     (cell_take),
    .cell_seq      (cell_seq),
    .epoch_valid   (epoch_valid),
    .flush         (flush),
    .head_valid    (peer_head_valid),
    .head_pair     (peer_head_pair),
    .head_value    (peer_head_value),
    .tail_pair     (tail_pair),
    .tail_value    (tail_value),
    .tlp_in_credit (tlp_in_credit)
  );

  // a port takes cells while its link is up, the epoch is valid and the link has carried it. a
  // port whose epoch copy lags can be up at the epoch before, and would drop the cells
  assign spray_enable = link_up_core & cfg_spray_enable & {PORTS{epoch_valid}} & link_echo;

  tx_spray u_tx_spray (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .cell_offer     (cell_offer),
    .cell_take      (cell_take),
    .cell_data      (cell_data),
    .cell_pair      (cell_pair),
    .cell_seq       (cell_seq),
    .cell_epoch     (epoch),
    .cell_first     (cell_first),
    .cell_last      (cell_last),
    .cell_bytes     (cell_bytes),
    .port_enable    (spray_enable),
    .txc_ready      (txc_ready),
    .txc_level      (txc_level),
    .txc_valid      (txc_valid),
    .txc_data       (txc_data),
    .txc_tag        (txc_tag),
    .port_available (port_available)
  );

  // receive path
  logic              merged_valid;
  logic [CELL_W-1:0] merged_data;
  logic [1:0]        merged_epoch;
  logic [3:0]        merged_pair;
  logic [SEQ_W-1:0]  merged_seq;
  logic              merged_first;
  logic              merged_last;
  logic [5:0]        merged_bytes;

  rx_merge u_rx_merge (
    .clk        (core_clock),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .rxc_valid  (rxc_valid),
    .rxc_data   (rxc_data),
    .rxc_tag    (rxc_tag),
    .cell_valid (merged_valid),
    .cell_data  (merged_data),
    .cell_epoch (merged_epoch),
    .cell_pair  (merged_pair),
    .cell_seq   (merged_seq),
    .cell_first (merged_first),
    .cell_last  (merged_last),
    .cell_bytes (merged_bytes),
    .drop_count (merge_dropped)
  );

  logic [7:0]                  ram_write_enable;
  logic [7:0][6:0]             ram_write_address;
  logic [7:0][63:0]            ram_write_data;
  logic [7:0]                  ram_read_enable;
  logic [7:0][6:0]             ram_read_address;
  logic [7:0][63:0]            ram_read_data;
  logic                        release_valid;
  logic [3:0]                  release_pair;
  logic                        skip_valid;
  logic [3:0]                  skip_pair;
  logic [SEQ_W-1:0]            skip_head;
  logic                        skip_spend;
  logic                        peer_tail_valid;
  logic [3:0]                  peer_tail_pair;
  logic [SEQ_W-1:0]            peer_tail_value;
  logic [PAIRS-1:0]            releasable;
  logic [PAIRS-1:0][7:0]       slot_valid;
  logic [PAIRS-1:0][SEQ_W-1:0] head;
  logic [PAIRS-1:0][SEQ_W-1:0] tail;
  logic [PAIRS-1:0]            tail_live;
  logic [PAIRS-1:0]            write_busy;
  logic [PAIRS-1:0]            head_changed;
  logic [6:0]                  info_address;
  logic                        info_first;
  logic                        info_last;
  logic [5:0]                  info_bytes;

  reorder_buffer u_reorder_buffer (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .epoch             (epoch),
    .epoch_valid       (epoch_valid),
    .flush             (flush),
    .cell_valid        (merged_valid),
    .cell_data         (merged_data),
    .cell_epoch        (merged_epoch),
    .cell_pair         (merged_pair),
    .cell_seq          (merged_seq),
    .cell_first        (merged_first),
    .cell_last         (merged_last),
    .cell_bytes        (merged_bytes),
    .cell_dropped      (write_dropped),
    .ram_write_enable  (ram_write_enable),
    .ram_write_address (ram_write_address),
    .ram_write_data    (ram_write_data),
    .release_valid     (release_valid),
    .release_pair      (release_pair),
    .skip_valid        (skip_valid),
    .skip_pair         (skip_pair),
    .skip_head         (skip_head),
    .skip_spend        (skip_spend),
    .tail_valid        (peer_tail_valid),
    .tail_pair         (peer_tail_pair),
    .tail_value        (peer_tail_value),
    .releasable        (releasable),
    .slot_valid        (slot_valid),
    .head              (head),
    .tail              (tail),
    .tail_live         (tail_live),
    .write_busy        (write_busy),
    .head_changed      (head_changed),
    .info_address      (info_address),
    .info_first        (info_first),
    .info_last         (info_last),
    .info_bytes        (info_bytes)
  );

  sram_2p_128x64 u_reorder_ram0 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[0]),
    .write_address (ram_write_address[0]),
    .write_data    (ram_write_data[0]),
    .read_enable   (ram_read_enable[0]),
    .read_address  (ram_read_address[0]),
    .read_data     (ram_read_data[0])
  );

  sram_2p_128x64 u_reorder_ram1 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[1]),
    .write_address (ram_write_address[1]),
    .write_data    (ram_write_data[1]),
    .read_enable   (ram_read_enable[1]),
    .read_address  (ram_read_address[1]),
    .read_data     (ram_read_data[1])
  );

  sram_2p_128x64 u_reorder_ram2 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[2]),
    .write_address (ram_write_address[2]),
    .write_data    (ram_write_data[2]),
    .read_enable   (ram_read_enable[2]),
    .read_address  (ram_read_address[2]),
    .read_data     (ram_read_data[2])
  );

  sram_2p_128x64 u_reorder_ram3 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[3]),
    .write_address (ram_write_address[3]),
    .write_data    (ram_write_data[3]),
    .read_enable   (ram_read_enable[3]),
    .read_address  (ram_read_address[3]),
    .read_data     (ram_read_data[3])
  );

  sram_2p_128x64 u_reorder_ram4 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[4]),
    .write_address (ram_write_address[4]),
    .write_data    (ram_write_data[4]),
    .read_enable   (ram_read_enable[4]),
    .read_address  (ram_read_address[4]),
    .read_data     (ram_read_data[4])
  );

  sram_2p_128x64 u_reorder_ram5 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[5]),
    .write_address (ram_write_address[5]),
    .write_data    (ram_write_data[5]),
    .read_enable   (ram_read_enable[5]),
    .read_address  (ram_read_address[5]),
    .read_data     (ram_read_data[5])
  );

  sram_2p_128x64 u_reorder_ram6 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[6]),
    .write_address (ram_write_address[6]),
    .write_data    (ram_write_data[6]),
    .read_enable   (ram_read_enable[6]),
    .read_address  (ram_read_address[6]),
    .read_data     (ram_read_data[6])
  );

  sram_2p_128x64 u_reorder_ram7 (
    .clk           (core_clock),
    .write_enable  (ram_write_enable[7]),
    .write_address (ram_write_address[7]),
    .write_data    (ram_write_data[7]),
    .read_enable   (ram_read_enable[7]),
    .read_address  (ram_read_address[7]),
    .read_data     (ram_read_data[7])
  );

  logic       issue_ready;
  logic       read_valid;
  logic [3:0] read_pair;
  logic       read_lost;

  reorder_release u_reorder_release (
    .clk              (core_clock),
    .rst_n            (core_rst_n),
    .flush            (flush),
    .timeout          (cfg_reorder_timeout),
    .releasable       (releasable),
    .slot_valid       (slot_valid),
    .head             (head),
    .tail             (tail),
    .tail_live        (tail_live),
    .write_busy       (write_busy),
    .issue_ready      (issue_ready),
    .release_valid    (release_valid),
    .release_pair     (release_pair),
    .skip_valid       (skip_valid),
    .skip_pair        (skip_pair),
    .skip_head        (skip_head),
    .skip_spend       (skip_spend),
    .ram_read_enable  (ram_read_enable),
    .ram_read_address (ram_read_address),
    .read_valid       (read_valid),
    .read_pair        (read_pair),
    .read_lost        (read_lost),
    .info_address     (info_address),
    .lost_count       (lost_count)
  );

  rx_egress u_rx_egress (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_pair     (read_pair),
    .read_first    (info_first),
    .read_last     (info_last),
    .read_bytes    (info_bytes),
    .read_lost     (read_lost),
    .ram_data      (ram_read_data),
    .issue_ready   (issue_ready),
    .tlp_out_valid (tlp_out_valid),
    .tlp_out_ready (tlp_out_ready),
    .tlp_out_data  (tlp_out_data),
    .tlp_out_pair  (tlp_out_pair),
    .tlp_out_first (tlp_out_first),
    .tlp_out_last  (tlp_out_last),
    .tlp_out_bytes (tlp_out_bytes),
    .tlp_out_lost  (tlp_out_lost)
  );

  // heads to the peer, events from it
  credit_return u_credit_return (
    .clk               (core_clock),
    .rst_n             (core_rst_n),
    .epoch             (epoch),
    .epoch_valid       (epoch_valid),
    .flush             (flush),
    .link_up           (link_up_core),
    .head              (head),
    .head_changed      (head_changed),
    .tail_pair         (tail_pair),
    .tail_value        (tail_value),
    .crd_tx_valid      (crd_tx_valid),
    .crd_tx_ready      (crd_tx_ready),
    .crd_tx_tail       (crd_tx_tail),
    .crd_tx_pair       (crd_tx_pair),
    .crd_tx_head       (crd_tx_head),
    .crd_rx_valid      (crd_rx_valid),
    .crd_rx_ready      (crd_rx_ready),
    .crd_rx_kind       (crd_rx_kind),
    .crd_rx_pair       (crd_rx_pair),
    .crd_rx_value      (crd_rx_value),
    .crd_rx_epoch      (crd_rx_epoch),
    .crd_rx_echo       (crd_rx_echo),
    .crd_rx_answer     (crd_rx_answer),
    .peer_head_valid   (peer_head_valid),
    .peer_head_pair    (peer_head_pair),
    .peer_head_value   (peer_head_value),
    .peer_tail_valid   (peer_tail_valid),
    .peer_tail_pair    (peer_tail_pair),
    .peer_tail_value   (peer_tail_value),
    .link_event_valid  (link_event_valid),
    .link_event_kind   (link_event_kind),
    .link_event_port   (link_event_port),
    .link_event_epoch  (link_event_epoch),
    .link_event_echo   (link_event_echo),
    .link_event_answer (link_event_answer)
  );

endmodule
