`timescale 1ns / 1ps

module fte_tb;
  import fte_tb_pkg::*;

  // shortest reset pulse of every domain: 4 own periods and 4 periods of the slowest far clock
  localparam realtime RESET_MIN = 20.0ns;
  // pclk cycles that a port stays in DOWN after its pclk reset or its engine's core reset
  localparam int RESET_HOLD = 255;
  localparam int WORKLOAD_WARMUP = 2500;
  localparam int WORKLOAD_WINDOW = 5000;

  // clocks
  realtime period_ns = 1.0;
  logic pclk0 = 1'b0;
  logic pclk1 = 1'b0;
  logic pclk2 = 1'b0;
  logic pclk3 = 1'b0;
  logic core_clk = 1'b0;
  logic peer_core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  // resets and static inputs
  logic [3:0]  dut_rst_pclk_n = '0;
  logic        dut_rst_core_n = 1'b0;
  logic        dut_rst_reg_n = 1'b0;
  logic [3:0]  peer_rst_pclk_n = '0;
  logic        peer_rst_core_n = 1'b0;
  logic        peer_rst_reg_n = 1'b0;
  logic [3:0]  link_up = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] dut_scan_out;
  logic [13:0] peer_scan_out;

  // pipe nets on both sides of each phy
  logic [127:0] dut_tx_data [PORTS];
  logic         dut_tx_valid [PORTS];
  logic         dut_tx_start [PORTS];
  logic         dut_tx_ready [PORTS];
  logic [127:0] dut_rx_data [PORTS];
  logic         dut_rx_valid [PORTS];
  logic         dut_rx_start [PORTS];
  logic [127:0] peer_tx_data [PORTS];
  logic         peer_tx_valid [PORTS];
  logic         peer_tx_start [PORTS];
  logic         peer_tx_ready [PORTS];
  logic [127:0] peer_rx_data [PORTS];
  logic         peer_rx_valid [PORTS];
  logic         peer_rx_start [PORTS];

  // core streams
  logic         dut_in_valid;
  logic         dut_in_ready;
  logic [511:0] dut_in_data;
  logic [3:0]   dut_in_pair;
  logic         dut_in_first;
  logic         dut_in_last;
  logic [5:0]   dut_in_bytes;
  logic [15:0]  dut_in_credit;
  logic         dut_out_valid;
  logic         dut_out_ready;
  logic [511:0] dut_out_data;
  logic [3:0]   dut_out_pair;
  logic         dut_out_first;
  logic         dut_out_last;
  logic [5:0]   dut_out_bytes;
  logic         dut_out_lost;
  logic         peer_in_valid;
  logic         peer_in_ready;
  logic [511:0] peer_in_data;
  logic [3:0]   peer_in_pair;
  logic         peer_in_first;
  logic         peer_in_last;
  logic [5:0]   peer_in_bytes;
  logic [15:0]  peer_in_credit;
  logic         peer_out_valid;
  logic         peer_out_ready;
  logic [511:0] peer_out_data;
  logic [3:0]   peer_out_pair;
  logic         peer_out_first;
  logic         peer_out_last;
  logic [5:0]   peer_out_bytes;
  logic         peer_out_lost;

  // register ports
  logic         dut_csr_req = 1'b0;
  logic         dut_csr_ack;
  logic         dut_csr_write = 1'b0;
  logic [11:0]  dut_csr_addr = '0;
  logic [31:0]  dut_csr_wdata = '0;
  logic [31:0]  dut_csr_rdata;
  logic         peer_csr_req = 1'b0;
  logic         peer_csr_ack;
  logic         peer_csr_write = 1'b0;
  logic [11:0]  peer_csr_addr = '0;
  logic [31:0]  peer_csr_wdata = '0;
  logic [31:0]  peer_csr_rdata;

  // clock generation, pclk0 and core_clk at the stated period, the others within 1 %. Functional
  // clocks stop high while the scan clock drives the dut, so a clock root left on its functional
  // input holds its domain still.
  bit functional_clocks_stopped = 0;
  bit scan_phase = 0;
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
  end
  initial begin
    #0.11;
    forever #(period_ns / 2.0) if (!functional_clocks_stopped || !pclk0) pclk0 = ~pclk0;
  end
  initial begin
    #0.37;
    forever #(period_ns * 1.004 / 2.0) if (!functional_clocks_stopped || !pclk1) pclk1 = ~pclk1;
  end
  initial begin
    #0.23;
    forever #(period_ns * 0.997 / 2.0) if (!functional_clocks_stopped || !pclk2) pclk2 = ~pclk2;
  end
  initial begin
    #0.61;
    forever #(period_ns * 1.006 / 2.0) if (!functional_clocks_stopped || !pclk3) pclk3 = ~pclk3;
  end
  initial begin
    #0.05;
    forever #(period_ns / 2.0) if (!functional_clocks_stopped || !core_clk) core_clk = ~core_clk;
  end
  initial begin
    #0.29;
    forever #(period_ns * 1.002 / 2.0) if (!functional_clocks_stopped || !peer_core_clk) peer_core_clk = ~peer_core_clk;
  end
  initial begin
    #0.7;
    forever #2.0 if (!functional_clocks_stopped || !reg_clk) reg_clk = ~reg_clk;
  end
  initial begin
    forever #5.0 scan_clk = ~scan_clk;
  end

  // engines
  fte_top dut (
    .pclk0(pclk0),
    .pclk1(pclk1),
    .pclk2(pclk2),
    .pclk3(pclk3),
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .rst_pclk0_n(dut_rst_pclk_n[0]),
    .rst_pclk1_n(dut_rst_pclk_n[1]),
    .rst_pclk2_n(dut_rst_pclk_n[2]),
    .rst_pclk3_n(dut_rst_pclk_n[3]),
    .rst_core_n(dut_rst_core_n),
    .rst_reg_n(dut_rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(dut_scan_out),
    .pipe0_tx_data(dut_tx_data[0]),
    .pipe0_tx_valid(dut_tx_valid[0]),
    .pipe0_tx_start(dut_tx_start[0]),
    .pipe0_tx_ready(dut_tx_ready[0] || scan_phase),
    .pipe0_rx_data(dut_rx_data[0]),
    .pipe0_rx_valid(dut_rx_valid[0] && !scan_phase),
    .pipe0_rx_start(dut_rx_start[0]),
    .pipe0_link_up(link_up[0]),
    .pipe1_tx_data(dut_tx_data[1]),
    .pipe1_tx_valid(dut_tx_valid[1]),
    .pipe1_tx_start(dut_tx_start[1]),
    .pipe1_tx_ready(dut_tx_ready[1] || scan_phase),
    .pipe1_rx_data(dut_rx_data[1]),
    .pipe1_rx_valid(dut_rx_valid[1] && !scan_phase),
    .pipe1_rx_start(dut_rx_start[1]),
    .pipe1_link_up(link_up[1]),
    .pipe2_tx_data(dut_tx_data[2]),
    .pipe2_tx_valid(dut_tx_valid[2]),
    .pipe2_tx_start(dut_tx_start[2]),
    .pipe2_tx_ready(dut_tx_ready[2] || scan_phase),
    .pipe2_rx_data(dut_rx_data[2]),
    .pipe2_rx_valid(dut_rx_valid[2] && !scan_phase),
    .pipe2_rx_start(dut_rx_start[2]),
    .pipe2_link_up(link_up[2]),
    .pipe3_tx_data(dut_tx_data[3]),
    .pipe3_tx_valid(dut_tx_valid[3]),
    .pipe3_tx_start(dut_tx_start[3]),
    .pipe3_tx_ready(dut_tx_ready[3] || scan_phase),
    .pipe3_rx_data(dut_rx_data[3]),
    .pipe3_rx_valid(dut_rx_valid[3] && !scan_phase),
    .pipe3_rx_start(dut_rx_start[3]),
    .pipe3_link_up(link_up[3]),
    .tlp_in_valid(dut_in_valid),
    .tlp_in_ready(dut_in_ready),
    .tlp_in_data(dut_in_data),
    .tlp_in_pair(dut_in_pair),
    .tlp_in_first(dut_in_first),
    .tlp_in_last(dut_in_last),
    .tlp_in_bytes(dut_in_bytes),
    .tlp_in_credit(dut_in_credit),
    .tlp_out_valid(dut_out_valid),
    .tlp_out_ready(dut_out_ready),
    .tlp_out_data(dut_out_data),
    .tlp_out_pair(dut_out_pair),
    .tlp_out_first(dut_out_first),
    .tlp_out_last(dut_out_last),
    .tlp_out_bytes(dut_out_bytes),
    .tlp_out_lost(dut_out_lost),
    .csr_req(dut_csr_req),
    .csr_ack(dut_csr_ack),
    .csr_write(dut_csr_write),
    .csr_addr(dut_csr_addr),
    .csr_wdata(dut_csr_wdata),
    .csr_rdata(dut_csr_rdata)
  );

  fte_peer peer (
    .pclk0(pclk0),
    .pclk1(pclk1),
    .pclk2(pclk2),
    .pclk3(pclk3),
    .core_clk(peer_core_clk),
    .reg_clk(reg_clk),
    .scan_clk(scan_clk),
    .rst_pclk0_n(peer_rst_pclk_n[0]),
    .rst_pclk1_n(peer_rst_pclk_n[1]),
    .rst_pclk2_n(peer_rst_pclk_n[2]),
    .rst_pclk3_n(peer_rst_pclk_n[3]),
    .rst_core_n(peer_rst_core_n),
    .rst_reg_n(peer_rst_reg_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(peer_scan_out),
    .pipe0_tx_data(peer_tx_data[0]),
    .pipe0_tx_valid(peer_tx_valid[0]),
    .pipe0_tx_start(peer_tx_start[0]),
    .pipe0_tx_ready(peer_tx_ready[0]),
    .pipe0_rx_data(peer_rx_data[0]),
    .pipe0_rx_valid(peer_rx_valid[0]),
    .pipe0_rx_start(peer_rx_start[0]),
    .pipe0_link_up(link_up[0]),
    .pipe1_tx_data(peer_tx_data[1]),
    .pipe1_tx_valid(peer_tx_valid[1]),
    .pipe1_tx_start(peer_tx_start[1]),
    .pipe1_tx_ready(peer_tx_ready[1]),
    .pipe1_rx_data(peer_rx_data[1]),
    .pipe1_rx_valid(peer_rx_valid[1]),
    .pipe1_rx_start(peer_rx_start[1]),
    .pipe1_link_up(link_up[1]),
    .pipe2_tx_data(peer_tx_data[2]),
    .pipe2_tx_valid(peer_tx_valid[2]),
    .pipe2_tx_start(peer_tx_start[2]),
    .pipe2_tx_ready(peer_tx_ready[2]),
    .pipe2_rx_data(peer_rx_data[2]),
    .pipe2_rx_valid(peer_rx_valid[2]),
    .pipe2_rx_start(peer_rx_start[2]),
    .pipe2_link_up(link_up[2]),
    .pipe3_tx_data(peer_tx_data[3]),
    .pipe3_tx_valid(peer_tx_valid[3]),
    .pipe3_tx_start(peer_tx_start[3]),
    .pipe3_tx_ready(peer_tx_ready[3]),
    .pipe3_rx_data(peer_rx_data[3]),
    .pipe3_rx_valid(peer_rx_valid[3]),
    .pipe3_rx_start(peer_rx_start[3]),
    .pipe3_link_up(link_up[3]),
    .tlp_in_valid(peer_in_valid),
    .tlp_in_ready(peer_in_ready),
    .tlp_in_data(peer_in_data),
    .tlp_in_pair(peer_in_pair),
    .tlp_in_first(peer_in_first),
    .tlp_in_last(peer_in_last),
    .tlp_in_bytes(peer_in_bytes),
    .tlp_in_credit(peer_in_credit),
    .tlp_out_valid(peer_out_valid),
    .tlp_out_ready(peer_out_ready),
    .tlp_out_data(peer_out_data),
    .tlp_out_pair(peer_out_pair),
    .tlp_out_first(peer_out_first),
    .tlp_out_last(peer_out_last),
    .tlp_out_bytes(peer_out_bytes),
    .tlp_out_lost(peer_out_lost),
    .csr_req(peer_csr_req),
    .csr_ack(peer_csr_ack),
    .csr_write(peer_csr_write),
    .csr_addr(peer_csr_addr),
    .csr_wdata(peer_csr_wdata),
    .csr_rdata(peer_csr_rdata)
  );

  // phy and channel of each link
  fte_phy phy0 (
    .clk(pclk0),
    .near_tx_data(dut_tx_data[0]), .near_tx_valid(dut_tx_valid[0]), .near_tx_start(dut_tx_start[0]),
    .near_tx_ready(dut_tx_ready[0]),
    .near_rx_data(dut_rx_data[0]), .near_rx_valid(dut_rx_valid[0]), .near_rx_start(dut_rx_start[0]),
    .far_tx_data(peer_tx_data[0]), .far_tx_valid(peer_tx_valid[0]), .far_tx_start(peer_tx_start[0]),
    .far_tx_ready(peer_tx_ready[0]),
    .far_rx_data(peer_rx_data[0]), .far_rx_valid(peer_rx_valid[0]), .far_rx_start(peer_rx_start[0])
  );
  fte_phy phy1 (
    .clk(pclk1),
    .near_tx_data(dut_tx_data[1]), .near_tx_valid(dut_tx_valid[1]), .near_tx_start(dut_tx_start[1]),
    .near_tx_ready(dut_tx_ready[1]),
    .near_rx_data(dut_rx_data[1]), .near_rx_valid(dut_rx_valid[1]), .near_rx_start(dut_rx_start[1]),
    .far_tx_data(peer_tx_data[1]), .far_tx_valid(peer_tx_valid[1]), .far_tx_start(peer_tx_start[1]),
    .far_tx_ready(peer_tx_ready[1]),
    .far_rx_data(peer_rx_data[1]), .far_rx_valid(peer_rx_valid[1]), .far_rx_start(peer_rx_start[1])
  );
  fte_phy phy2 (
    .clk(pclk2),
    .near_tx_data(dut_tx_data[2]), .near_tx_valid(dut_tx_valid[2]), .near_tx_start(dut_tx_start[2]),
    .near_tx_ready(dut_tx_ready[2]),
    .near_rx_data(dut_rx_data[2]), .near_rx_valid(dut_rx_valid[2]), .near_rx_start(dut_rx_start[2]),
    .far_tx_data(peer_tx_data[2]), .far_tx_valid(peer_tx_valid[2]), .far_tx_start(peer_tx_start[2]),
    .far_tx_ready(peer_tx_ready[2]),
    .far_rx_data(peer_rx_data[2]), .far_rx_valid(peer_rx_valid[2]), .far_rx_start(peer_rx_start[2])
  );
  fte_phy phy3 (
    .clk(pclk3),
    .near_tx_data(dut_tx_data[3]), .near_tx_valid(dut_tx_valid[3]), .near_tx_start(dut_tx_start[3]),
    .near_tx_ready(dut_tx_ready[3]),
    .near_rx_data(dut_rx_data[3]), .near_rx_valid(dut_rx_valid[3]), .near_rx_start(dut_rx_start[3]),
    .far_tx_data(peer_tx_data[3]), .far_tx_valid(peer_tx_valid[3]), .far_tx_start(peer_tx_start[3]),
    .far_tx_ready(peer_tx_ready[3]),
    .far_rx_data(peer_rx_data[3]), .far_rx_valid(peer_rx_valid[3]), .far_rx_start(peer_rx_start[3])
  );

  // core side of both engines
  fte_core_source source_dut (
    .clk(core_clk), .rst_n(dut_rst_core_n),
    .valid(dut_in_valid), .ready(dut_in_ready), .data(dut_in_data), .pair(dut_in_pair),
    .first(dut_in_first), .last(dut_in_last), .bytes(dut_in_bytes), .credit(dut_in_credit)
  );
  fte_core_source source_peer (
    .clk(peer_core_clk), .rst_n(peer_rst_core_n),
    .valid(peer_in_valid), .ready(peer_in_ready), .data(peer_in_data), .pair(peer_in_pair),
    .first(peer_in_first), .last(peer_in_last), .bytes(peer_in_bytes), .credit(peer_in_credit)
  );
  fte_core_sink sink_dut (
    .clk(core_clk), .rst_n(dut_rst_core_n), .valid(dut_out_valid), .ready(dut_out_ready)
  );
  fte_core_sink sink_peer (
    .clk(peer_core_clk), .rst_n(peer_rst_core_n), .valid(peer_out_valid), .ready(peer_out_ready)
  );

  // cells into the dut come out of the peer, and the other way round
  fte_scoreboard outbound (
    .source_clk(core_clk), .source_valid(dut_in_valid), .source_ready(dut_in_ready),
    .source_data(dut_in_data), .source_pair(dut_in_pair), .source_first(dut_in_first),
    .source_last(dut_in_last), .source_bytes(dut_in_bytes),
    .sink_clk(peer_core_clk), .sink_valid(peer_out_valid), .sink_ready(peer_out_ready),
    .sink_data(peer_out_data), .sink_pair(peer_out_pair), .sink_first(peer_out_first),
    .sink_last(peer_out_last), .sink_bytes(peer_out_bytes), .sink_lost(peer_out_lost)
  );
  fte_scoreboard inbound (
    .source_clk(peer_core_clk), .source_valid(peer_in_valid), .source_ready(peer_in_ready),
    .source_data(peer_in_data), .source_pair(peer_in_pair), .source_first(peer_in_first),
    .source_last(peer_in_last), .source_bytes(peer_in_bytes),
    .sink_clk(core_clk), .sink_valid(dut_out_valid), .sink_ready(dut_out_ready),
    .sink_data(dut_out_data), .sink_pair(dut_out_pair), .sink_first(dut_out_first),
    .sink_last(dut_out_last), .sink_bytes(dut_out_bytes), .sink_lost(dut_out_lost)
  );


  // error accounting
  int errors = 0;
  string test_name = "workload";
  int seed = 1;
  int min_figure = 0;

  function automatic void fail(string message);
    errors++;
    if (errors < 20)
      $display("ERROR %0t %s: %s", $time, test_name, message);
  endfunction

  function automatic int total_errors();
    return errors + peer.errors + phy0.errors + phy1.errors + phy2.errors + phy3.errors + source_dut.errors +
           source_peer.errors + sink_dut.errors + sink_peer.errors + outbound.errors + inbound.errors;
  endfunction

  // register port
  int csr_reset_age = 0;
  realtime csr_ack_time = 0;
  realtime csr_request_time = 0;
  bit csr_armed = 0;

  always @(posedge reg_clk) begin
    if (!dut_rst_reg_n)
      csr_reset_age++;
    else
      csr_reset_age = 0;
    if (csr_armed && dut_csr_ack && !dut_csr_req)
      fail("csr_ack without csr_req");
    if (csr_armed && dut_csr_ack && csr_reset_age > 3)
      fail("csr_ack while rst_reg_n is low");
    if (csr_armed && !dut_csr_ack && dut_csr_rdata != 0)
      fail($sformatf("csr_rdata %h while csr_ack is low", dut_csr_rdata));
  end

  // init beats at the dut's pins
  int dut_inits [PORTS];
  int dut_headers [PORTS];
  bit dut_phase [PORTS];
  bit dut_phase_seen [PORTS];
  realtime dut_phase_start [PORTS];
  bit dut_answered [PORTS];
  int stale_answers [PORTS];
  int aliased_answers [PORTS];

  // From power-up until the first reset has passed each port's reset
  // synchronizer, the transmit registers hold their power-up state, so the
  // pins are judged from the end of the first reset, as in format_monitor.
  function automatic void init_monitor(int k);
    logic [127:0] beat;
    if (!csr_armed)
      return;
    if (dut_tx_valid[k] === 1'b1 && dut_tx_start[k] && beat_kind(dut_tx_data[k]) == KIND_INIT) begin
      beat = dut_tx_data[k];
      if (beat[115:54] != 0 || (beat[121] && beat[119]) || (beat[116] && !beat[120]))
        fail($sformatf("port %0d sent an INIT with flags tr %0d ack %0d ev %0d up %0d and bits [115:54] %h", k,
                       beat[121], beat[120], beat[119], beat[116], beat[115:54]));
      if (!dut_phase_seen[k] || beat[118] != dut_phase[k]) begin
        dut_phase_start[k] = $realtime;
        dut_answered[k] = 0;
      end
      dut_phase[k] = beat[118];
      dut_phase_seen[k] = 1;
      dut_inits[k]++;
    end
    if (dut_tx_valid[k] === 1'b1 && dut_tx_start[k] && beat_kind(dut_tx_data[k]) != KIND_INIT)
      dut_headers[k]++;
    if (dut_tx_valid[k] === 1'b1 && dut_tx_start[k] && beat_kind(dut_tx_data[k]) != KIND_INIT && dut_phase_seen[k] &&
        !dut_answered[k])
      fail($sformatf("port %0d sent a beat of type %0d before the peer answered its INIT phase", k,
                     beat_kind(dut_tx_data[k])));
    if (dut_rx_valid[k] === 1'b1 && dut_rx_start[k] && beat_kind(dut_rx_data[k]) == KIND_INIT &&
        beat_crc16_ok(dut_rx_data[k])) begin
      beat = dut_rx_data[k];
      // a true answer to the current phase needs a round trip after its first INIT
      if (beat[120] && beat[119] && dut_phase_seen[k] && beat[117] != dut_phase[k])
        stale_answers[k]++;
      if (beat[120] && beat[119] && dut_phase_seen[k] && beat[117] == dut_phase[k] &&
          $realtime < dut_phase_start[k] + 60.0ns)
        aliased_answers[k]++;
      if (beat[120] && beat[117] == dut_phase[k])
        dut_answered[k] = 1;
    end
  endfunction

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      dut_inits[k] = 0;
      dut_headers[k] = 0;
      dut_phase_seen[k] = 0;
      stale_answers[k] = 0;
      aliased_answers[k] = 0;
    end
  end

  // header and cell format at the dut's transmit pins
  int           tx_cycle [PORTS];
  int           tail_cycle [PORTS];
  int           cell_beats [PORTS];
  logic [127:0] cell_header [PORTS];
  logic [511:0] cell_data [PORTS];
  int           bad_headers [PORTS];
  int           scan_headers [PORTS];
  bit           unit_unknown [PORTS];
  logic [11:0]  last_link_seq [PORTS];
  bit           replay_seen [PORTS];
  bit           tail_watch [PORTS];
  int           tail_watch_count [PORTS];
  logic [15:0]  tail_watch_pairs [PORTS];
  int           dut_cells [PORTS];

  initial begin
    for (int k = 0; k < PORTS; k++) begin
      dut_cells[k] = 0;
      scan_headers[k] = 0;
      tx_cycle[k] = 0;
      tail_cycle[k] = -100;
      cell_beats[k] = 0;
      bad_headers[k] = 0;
      unit_unknown[k] = 0;
      tail_watch[k] = 0;
      last_link_seq[k] = '0;
      replay_seen[k] = 0;
    end
  end

  function automatic void format_monitor(int k);
    logic [127:0] beat;
    tx_cycle[k]++;
    // the dut's own cycles on scan_clk are not counted here, nor is a unit it began on them
    if (scan_phase) begin
      tail_cycle[k] = tx_cycle[k] - 100;
      unit_unknown[k] = 1;
    end
    if (!csr_armed || dut_tx_valid[k] !== 1'b1)
      return;
    beat = dut_tx_data[k];
    if (dut_tx_start[k]) begin
      // only a link-down event, after which an INIT comes first, may end a cell early
      if (cell_beats[k] > 0 && beat_kind(beat) != KIND_INIT)
        fail($sformatf("port %0d cut cell %0d short after %0d data beats with a unit of type %0d", k,
                       cell_header[k][121:110], 4 - cell_beats[k], beat_kind(beat)));
      cell_beats[k] = 0;
      unit_unknown[k] = 0;
      if (!beat_crc16_ok(beat) || beat[6:0] != 0) begin
        bad_headers[k]++;
        if (bad_headers[k] < 4)
          fail($sformatf("port %0d sent a header beat of type %0d with a bad CRC-16: %h", k, beat_kind(beat), beat));
      end
      if (beat_kind(beat) != KIND_INIT && !beat[53])
        fail($sformatf("port %0d sent a header beat of type %0d without ACK valid", k, beat_kind(beat)));
      if (beat_kind(beat) == KIND_TAIL) begin
        if (tx_cycle[k] - tail_cycle[k] < 8)
          fail($sformatf("port %0d sent TAIL beats %0d cycles apart", k, tx_cycle[k] - tail_cycle[k]));
        tail_cycle[k] = tx_cycle[k];
        if (tail_watch[k] && tail_watch_count[k] < PAIRS) begin
          tail_watch_pairs[k][beat[109:106]] = 1'b1;
          tail_watch_count[k]++;
        end
      end
      if (beat_kind(beat) == KIND_CELL) begin
        dut_cells[k]++;
        cell_header[k] = beat;
        cell_beats[k] = 4;
        if (beat[121:110] != last_link_seq[k] + 12'd1)
          replay_seen[k] = 1;
        last_link_seq[k] = beat[121:110];
      end
    end else if (cell_beats[k] > 0) begin
      cell_data[k][128 * (4 - cell_beats[k]) +: 128] = beat;
      cell_beats[k]--;
      if (cell_beats[k] == 0 && crc32_cell(cell_header[k][127:86], cell_data[k]) != cell_header[k][85:54])
        fail($sformatf("port %0d sent cell %0d with a bad CRC-32", k, cell_header[k][121:110]));
    end else if (!unit_unknown[k]) begin
      fail($sformatf("port %0d sent a beat without pipe_tx_start outside a cell", k));
    end
  endfunction

  // a cell header in the cycle right after the answer that completes the port's INIT phase, at the
  // dut's receive pins
  bit behind_watch [PORTS] = '{0, 0, 0, 0};
  bit behind_answer [PORTS] = '{0, 0, 0, 0};
  bit behind_seen [PORTS] = '{0, 0, 0, 0};

  function automatic void behind_monitor(int k);
    logic [127:0] beat;
    bit answer;
    beat = dut_rx_data[k];
    answer = 0;
    if (behind_watch[k] && dut_rx_valid[k] === 1'b1 && dut_rx_start[k]) begin
      if (beat_kind(beat) == KIND_CELL && beat[121:110] == 12'd0 && behind_answer[k])
        behind_seen[k] = 1;
      answer = beat_kind(beat) == KIND_INIT && beat_crc16_ok(beat) && beat[120] && beat[117] == dut_phase[k];
    end
    behind_answer[k] = answer;
  endfunction

  // beats of a port whose link has been taken down. Until the link is enabled again no INIT may
  // lack ack or up, because only an UP port sends in that time, and from quiet_from on no beat leaves.
  bit      down_watch [PORTS] = '{0, 0, 0, 0};
  bit      down_failed [PORTS] = '{0, 0, 0, 0};
  realtime down_quiet_from [PORTS];
  int      down_inits [PORTS] = '{0, 0, 0, 0};

  function automatic void down_monitor(int k);
    logic [127:0] beat;
    if (!down_watch[k] || dut_tx_valid[k] !== 1'b1)
      return;
    beat = dut_tx_data[k];
    if (dut_tx_start[k] && beat_kind(beat) == KIND_INIT && (!beat[120] || !beat[116])) begin
      down_inits[k]++;
      if (!down_failed[k])
        fail($sformatf("port %0d sent an INIT with ack %0d, up %0d, id %0d and echo %0d after its link was taken down",
                       k, beat[120], beat[116], beat[118], beat[117]));
      down_failed[k] = 1;
    end else if ($realtime > down_quiet_from[k] && !down_failed[k]) begin
      fail($sformatf("port %0d sent a beat of type %0d %.1f ns after its link must be DOWN", k,
                     dut_tx_start[k] ? beat_kind(beat) : 4'hf, $realtime - down_quiet_from[k]));
      down_failed[k] = 1;
    end
  endfunction

  // Heads, tails and cells sent under the epoch that a counted peer reset began. A tail is the
  // pair's next sequence, so it cannot exceed the cells of the pair taken at tlp_in since the reset,
  // and a head cannot exceed the cells of the pair that the peer has taken since then.
  bit          flush_watch = 0;
  logic [1:0]  flush_epoch = '0;
  int          flush_dut_sent [PAIRS];
  int          flush_peer_sent [PAIRS];
  int          flush_tails = 0;
  int          flush_heads = 0;
  int          flush_cells = 0;
  int          flush_failures = 0;

  function automatic void flush_arm(logic [1:0] epoch);
    flush_epoch = epoch;
    for (int p = 0; p < PAIRS; p++) begin
      flush_dut_sent[p] = outbound.sent[p];
      flush_peer_sent[p] = inbound.sent[p];
    end
    flush_tails = 0;
    flush_heads = 0;
    flush_cells = 0;
    flush_failures = 0;
    flush_watch = 1;
  endfunction

  function automatic void flush_fail(string message);
    flush_failures++;
    if (flush_failures <= 4)
      fail(message);
  endfunction

  function automatic void flush_monitor(int k);
    logic [127:0] beat;
    int pair;
    int value;
    beat = dut_tx_data[k];
    if (!flush_watch || dut_tx_valid[k] !== 1'b1 || !dut_tx_start[k] || beat_kind(beat) == KIND_INIT ||
        beat[123:122] != flush_epoch)
      return;
    pair = int'(beat[109:106]);
    value = int'(beat[105:94]);
    if (beat_kind(beat) == KIND_TAIL) begin
      flush_tails++;
      if (value > outbound.sent[pair] - flush_dut_sent[pair])
        flush_fail($sformatf("port %0d sent TAIL pair %0d value %0d in epoch %0d, with %0d cells of the pair taken since the peer's reset",
                             k, pair, value, flush_epoch, outbound.sent[pair] - flush_dut_sent[pair]));
    end
    if (beat_kind(beat) == KIND_CELL) begin
      flush_cells++;
      if (value >= outbound.sent[pair] - flush_dut_sent[pair])
        flush_fail($sformatf("port %0d sent cell pair %0d sequence %0d in epoch %0d, with %0d cells of the pair taken since the peer's reset",
                             k, pair, value, flush_epoch, outbound.sent[pair] - flush_dut_sent[pair]));
    end
    if (beat[39]) begin
      pair = int'(beat[38:35]);
      value = int'(beat[34:23]);
      flush_heads++;
      if (value > inbound.sent[pair] - flush_peer_sent[pair])
        flush_fail($sformatf("port %0d sent head pair %0d value %0d in epoch %0d, with %0d cells of the pair taken by the peer since its reset",
                             k, pair, value, flush_epoch, inbound.sent[pair] - flush_peer_sent[pair]));
    end
  endfunction

  // the first answer with an epoch offer at the dut's receive pins
  bit offer_watch = 0;
  bit offer_seen = 0;

  function automatic void offer_monitor(int k);
    logic [127:0] beat;
    beat = dut_rx_data[k];
    if (offer_watch && dut_rx_valid[k] === 1'b1 && dut_rx_start[k] && beat_kind(beat) == KIND_INIT &&
        beat_crc16_ok(beat) && beat[120] && beat[119] && beat[117] == dut_phase[k])
      offer_seen = 1;
  endfunction

  // Offers of a given epoch that reach port hold_port from the end of a core reset until the port's
  // first INIT, while the reset hold keeps its link in DOWN
  int      hold_port = -1;
  logic [1:0] hold_epoch;
  realtime hold_start;
  realtime hold_end;
  int      hold_offers;

  function automatic void hold_arm(int k, logic [1:0] epoch);
    hold_epoch = epoch;
    hold_start = $realtime;
    hold_offers = 0;
    hold_port = k;
  endfunction

  function automatic void hold_monitor(int k);
    logic [127:0] beat;
    if (k != hold_port)
      return;
    beat = dut_rx_data[k];
    if (dut_rx_valid[k] === 1'b1 && dut_rx_start[k] && beat_kind(beat) == KIND_INIT && beat_crc16_ok(beat) &&
        beat[119] && beat[123:122] == hold_epoch)
      hold_offers++;
    if (dut_tx_valid[k] === 1'b1 && dut_tx_start[k] && beat_kind(dut_tx_data[k]) == KIND_INIT) begin
      hold_end = $realtime;
      hold_port = -1;
    end
  endfunction

  // cells of each pair released at tlp_out, and cell headers of each pair at the dut's receive pins
  int      released [PAIRS];
  realtime release_time [PAIRS];
  int      arrivals [PAIRS];
  realtime arrival_time [PAIRS];

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      released[p] = 0;
      arrivals[p] = 0;
    end
  end

  always @(posedge core_clk) begin
    if (dut_out_valid === 1'b1 && dut_out_ready) begin
      released[dut_out_pair]++;
      release_time[dut_out_pair] = $realtime;
    end
  end

  function automatic void arrival_monitor(int k);
    logic [127:0] beat;
    beat = dut_rx_data[k];
    if (dut_rx_valid[k] === 1'b1 && dut_rx_start[k] && beat_kind(beat) == KIND_CELL && beat_crc16_ok(beat)) begin
      arrivals[beat[109:106]]++;
      arrival_time[beat[109:106]] = $realtime;
    end
  endfunction

  // cell headers of each epoch at the dut's transmit pins
  int epoch_cells [PORTS][4];

  initial begin
    for (int k = 0; k < PORTS; k++)
      for (int e = 0; e < 4; e++)
        epoch_cells[k][e] = 0;
  end

  function automatic void epoch_cell_monitor(int k);
    if (dut_tx_valid[k] === 1'b1 && dut_tx_start[k] && beat_kind(dut_tx_data[k]) == KIND_CELL)
      epoch_cells[k][dut_tx_data[k][123:122]]++;
  endfunction

  // pclk cycles from the rise of rst_pclkN_n to the port's first INIT, and that INIT's tr flag
  bit hold_watch [PORTS] = '{0, 0, 0, 0};
  int hold_cycles [PORTS] = '{0, 0, 0, 0};
  bit hold_request [PORTS] = '{0, 0, 0, 0};

  function automatic void pclk_hold_monitor(int k);
    if (!hold_watch[k] || !dut_rst_pclk_n[k])
      return;
    hold_cycles[k]++;
    if (dut_tx_valid[k] === 1'b1 && dut_tx_start[k] && beat_kind(dut_tx_data[k]) == KIND_INIT) begin
      hold_watch[k] = 0;
      hold_request[k] = dut_tx_data[k][121];
    end
  endfunction

  // the first tunnel reset request of the peer at the dut's receive pins
  bit request_watch = 0;
  bit request_seen = 0;

  function automatic void request_monitor(int k);
    logic [127:0] beat;
    beat = dut_rx_data[k];
    if (request_watch && dut_rx_valid[k] === 1'b1 && dut_rx_start[k] && beat_kind(beat) == KIND_INIT &&
        beat_crc16_ok(beat) && beat[121])
      request_seen = 1;
  endfunction

  // no beat leaves a port whose pclk domain is in reset
  int pclk_reset_age [PORTS] = '{0, 0, 0, 0};

  function automatic void reset_monitor(int k);
    if (dut_rst_pclk_n[k])
      pclk_reset_age[k] = 0;
    else
      pclk_reset_age[k]++;
    // the reset synchronizer and the output register take up to three cycles
    if (csr_armed && pclk_reset_age[k] > 3 && dut_tx_valid[k] === 1'b1)
      fail($sformatf("port %0d sent a beat while rst_pclk%0d_n is low", k, k));
  endfunction

  always @(posedge pclk0) begin
    reset_monitor(0);
    init_monitor(0);
    format_monitor(0);
    behind_monitor(0);
    down_monitor(0);
    flush_monitor(0);
    arrival_monitor(0);
    offer_monitor(0);
    hold_monitor(0);
    epoch_cell_monitor(0);
    pclk_hold_monitor(0);
    request_monitor(0);
  end
  always @(posedge pclk1) begin
    reset_monitor(1);
    init_monitor(1);
    format_monitor(1);
    behind_monitor(1);
    down_monitor(1);
    flush_monitor(1);
    arrival_monitor(1);
    offer_monitor(1);
    hold_monitor(1);
    epoch_cell_monitor(1);
    pclk_hold_monitor(1);
    request_monitor(1);
  end
  always @(posedge pclk2) begin
    reset_monitor(2);
    init_monitor(2);
    format_monitor(2);
    behind_monitor(2);
    down_monitor(2);
    flush_monitor(2);
    arrival_monitor(2);
    offer_monitor(2);
    hold_monitor(2);
    epoch_cell_monitor(2);
    pclk_hold_monitor(2);
    request_monitor(2);
  end
  always @(posedge pclk3) begin
    reset_monitor(3);
    init_monitor(3);
    format_monitor(3);
    behind_monitor(3);
    down_monitor(3);
    flush_monitor(3);
    arrival_monitor(3);
    offer_monitor(3);
    hold_monitor(3);
    epoch_cell_monitor(3);
    pclk_hold_monitor(3);
    request_monitor(3);
  end

  // a core's credit count never runs ahead of the far end's releases, in runs without resets or loss
  bit credit_bound = 0;
  bit [PAIRS-1:0] credit_ahead [2] = '{'0, '0};

  function automatic void check_credit_bound(int side, int p, int credits, int in_flight);
    if (credit_bound && !credit_ahead[side][p] && credits + in_flight > PAIR_WINDOW) begin
      credit_ahead[side][p] = 1;
      if (side == 0)
        fail($sformatf("dut pair %0d holds %0d credits with %0d cells not yet released at the peer", p, credits,
                       in_flight));
      else
        fail($sformatf("peer pair %0d holds %0d credits with %0d cells not yet released at the dut", p, credits,
                       in_flight));
    end
  endfunction

  always @(negedge core_clk)
    for (int p = 0; p < PAIRS; p++)
      check_credit_bound(0, p, source_dut.credits[p], outbound.sent[p] - 1 - outbound.last_seen[p]);

  always @(negedge peer_core_clk)
    for (int p = 0; p < PAIRS; p++)
      check_credit_bound(1, p, source_peer.credits[p], inbound.sent[p] - 1 - inbound.last_seen[p]);

  task automatic csr_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] result);
    int waited;
    // inputs change shortly after the edge, as from a register
    @(posedge reg_clk);
    #0.1;
    csr_request_time = $realtime;
    dut_csr_req = 1'b1;
    dut_csr_write = write;
    dut_csr_addr = address;
    dut_csr_wdata = value;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!dut_csr_ack && waited < 2000);
    if (!dut_csr_ack)
      fail($sformatf("no csr_ack for %s of %h", write ? "write" : "read", address));
    result = dut_csr_rdata;
    csr_ack_time = $realtime;
    #0.1;
    dut_csr_req = 1'b0;
    dut_csr_write = 1'b0;
  endtask

  task automatic csr_read(input logic [11:0] address, output logic [31:0] result);
    csr_access(0, address, '0, result);
  endtask

  task automatic csr_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    csr_access(1, address, value, ignored);
  endtask

  task automatic csr_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    csr_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
  endtask

  function automatic logic [11:0] port_register(int k, int index);
    return 12'((k + 1) * 256 + index);
  endfunction

  task automatic port_counters(input int index, output int values [PORTS]);
    logic [31:0] value;
    for (int k = 0; k < PORTS; k++) begin
      csr_read(port_register(k, index), value);
      values[k] = int'(value);
    end
  endtask

  function automatic int sum4(int values [PORTS]);
    return values[0] + values[1] + values[2] + values[3];
  endfunction

  // the first INIT that port k sends after it had sent count of them
  task automatic wait_dut_init(int k, int count);
    int waited;
    waited = 0;
    while (dut_inits[k] == count && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("port %0d sent no INIT within 2000 cycles", k));
  endtask

  // timing helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // link control
  task automatic wait_links(input logic [3:0] mask, input int limit);
    logic [31:0] status;
    bit done;
    int waited;
    done = 0;
    waited = 0;
    while (!done && waited < limit) begin
      csr_read(12'h003, status);
      done = (status[3:0] & mask) == mask && status[6] && peer.epoch_valid && status[5:4] == peer.epoch;
      for (int k = 0; k < PORTS; k++)
        if (mask[k] && peer.link_state[k] != 2'd2)
          done = 0;
      if (!done) begin
        core_cycles(20);
        waited += 20 + 8;
      end
    end
    if (!done)
      fail($sformatf("links %b not up with a common epoch (status %h, peer epoch %0d valid %0d)", mask, status,
                     peer.epoch, peer.epoch_valid));
  endtask

  task automatic dense_ready(int value);
    phy0.dense_ready = value;
    phy1.dense_ready = value;
    phy2.dense_ready = value;
    phy3.dense_ready = value;
  endtask

  task automatic line_errors(int corrupt, int drop_beat, int drop_unit);
    for (int d = 0; d < 2; d++) begin
      phy0.corrupt_per_10k[d] = corrupt;
      phy1.corrupt_per_10k[d] = corrupt;
      phy2.corrupt_per_10k[d] = corrupt;
      phy3.corrupt_per_10k[d] = corrupt;
      phy0.drop_beat_per_10k[d] = drop_beat;
      phy1.drop_beat_per_10k[d] = drop_beat;
      phy2.drop_beat_per_10k[d] = drop_beat;
      phy3.drop_beat_per_10k[d] = drop_beat;
      phy0.drop_unit_per_10k[d] = drop_unit;
      phy1.drop_unit_per_10k[d] = drop_unit;
      phy2.drop_unit_per_10k[d] = drop_unit;
      phy3.drop_unit_per_10k[d] = drop_unit;
    end
  endtask

  task automatic head_errors(int pair, int percent);
    for (int d = 0; d < 2; d++) begin
      phy0.head_pair[d] = pair;
      phy1.head_pair[d] = pair;
      phy2.head_pair[d] = pair;
      phy3.head_pair[d] = pair;
      phy0.head_percent[d] = percent;
      phy1.head_percent[d] = percent;
      phy2.head_percent[d] = percent;
      phy3.head_percent[d] = percent;
    end
  endtask

  task automatic tail_errors(int on);
    for (int d = 0; d < 2; d++) begin
      phy0.corrupt_tails[d] = on;
      phy1.corrupt_tails[d] = on;
      phy2.corrupt_tails[d] = on;
      phy3.corrupt_tails[d] = on;
    end
  endtask

  function automatic int corrupted_tails(int d);
    return phy0.corrupted_tails[d] + phy1.corrupted_tails[d] + phy2.corrupted_tails[d] + phy3.corrupted_tails[d];
  endfunction

  function automatic int corrupted_heads();
    int total;
    total = 0;
    for (int d = 0; d < 2; d++)
      total += phy0.corrupted_heads[d] + phy1.corrupted_heads[d] + phy2.corrupted_heads[d] + phy3.corrupted_heads[d];
    return total;
  endfunction

  function automatic int peer_sum(string name);
    int total;
    total = 0;
    for (int k = 0; k < PORTS; k++) begin
      case (name)
        "naks_sent": total += peer.naks_sent[k];
        "crc_errors": total += peer.crc_errors[k];
        "replays": total += peer.replays[k];
        "naks_received": total += peer.naks_received[k];
        default: total += peer.cells_accepted[k];
      endcase
    end
    return total;
  endfunction

  // traffic control
  task automatic traffic(bit on, logic [15:0] dut_pairs = 16'hffff, logic [15:0] peer_pairs = 16'hffff);
    source_dut.pair_mask = dut_pairs;
    source_peer.pair_mask = peer_pairs;
    source_dut.enable = on && dut_pairs != 0;
    source_peer.enable = on && peer_pairs != 0;
  endtask

  task automatic tlp_lengths(int shortest, int longest);
    source_dut.min_cells = shortest;
    source_dut.max_cells = longest;
    source_peer.min_cells = shortest;
    source_peer.max_cells = longest;
  endtask

  task automatic open_loss(bit flagged);
    outbound.lost_flag_check = flagged;
    inbound.lost_flag_check = flagged;
    outbound.open_loss();
    inbound.open_loss();
  endtask

  task automatic close_loss();
    outbound.close_loss();
    inbound.close_loss();
  endtask

  task automatic drain(int limit);
    int waited;
    traffic(0, source_dut.pair_mask, source_peer.pair_mask);
    waited = 0;
    while (waited < limit && (source_dut.busy() || source_peer.busy() || !outbound.drained() || !inbound.drained())) begin
      core_cycles(10);
      waited += 10;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain: %0d cells outbound and %0d inbound outstanding",
                     outbound.outstanding(), inbound.outstanding()));
    waited = 0;
    while (waited < limit && (!source_dut.credits_full() || !source_peer.credits_full())) begin
      core_cycles(10);
      waited += 10;
    end
    if (!source_dut.credits_full())
      fail("core credit counts not back to the full window after the drain");
    if (!source_peer.credits_full())
      fail("peer credit counts not back to the full window after the drain");
  endtask

  task automatic wait_sent(int count, int limit);
    int target;
    int waited;
    target = source_dut.sent_total + source_peer.sent_total + count;
    waited = 0;
    while (waited < limit && source_dut.sent_total + source_peer.sent_total < target) begin
      core_cycles(10);
      waited += 10;
    end
    if (waited >= limit)
      fail($sformatf("traffic stalled (%0d of %0d cells sent)", count - (target - source_dut.sent_total -
                     source_peer.sent_total), count));
  endtask

  // resets
  task automatic pulse_pclk_reset(int k, realtime width);
    dut_rst_pclk_n[k] = 1'b0;
    #(width);
    dut_rst_pclk_n[k] = 1'b1;
  endtask

  task automatic pulse_core_reset(realtime width);
    dut_rst_core_n = 1'b0;
    #(width);
    dut_rst_core_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(realtime width);
    dut_rst_reg_n = 1'b0;
    #(width);
    dut_rst_reg_n = 1'b1;
  endtask

  task automatic check_defaults();
    csr_expect(12'h000, 32'h4654_4531, "ID");
    csr_expect(12'h001, 32'h0000_000f, "CTRL");
    csr_expect(12'h002, 32'h0000_0200, "REORDER_TIMEOUT");
    for (int k = 0; k < PORTS; k++) begin
      csr_expect(port_register(k, 0), 32'h0000_0001, $sformatf("port %0d CTRL", k));
      csr_expect(port_register(k, 1), 32'h0000_0100, $sformatf("port %0d REPLAY_TIMEOUT", k));
    end
  endtask

  // a register read issued in the first reg_clk cycle after the reset pin rises
  task automatic read_after_rise(input int which, input logic [11:0] address, output logic [31:0] value);
    case (which)
      0: @(posedge dut_rst_pclk_n[0]);
      1: @(posedge dut_rst_pclk_n[1]);
      2: @(posedge dut_rst_pclk_n[2]);
      3: @(posedge dut_rst_pclk_n[3]);
      4: @(posedge dut_rst_core_n);
      default: @(posedge dut_rst_reg_n);
    endcase
    csr_read(address, value);
  endtask

  // the core offers a cell in the first core_clk cycle after the reset pin rises
  task automatic check_offer_after_rise();
    @(posedge core_clk);
    @(negedge core_clk);
    if (!dut_in_valid && source_dut.enable)
      fail("no cell offered in the first core cycle after the reset");
  endtask

  task automatic bring_up();
    dut_rst_pclk_n = '0;
    dut_rst_core_n = 1'b0;
    dut_rst_reg_n = 1'b0;
    peer_rst_pclk_n = '0;
    peer_rst_core_n = 1'b0;
    peer_rst_reg_n = 1'b0;
    link_up = '0;
    #(RESET_MIN);
    // min_reset leaves the power-up state with every reset at its minimum length, all released together
    if (test_name != "min_reset")
      #3.3;
    dut_rst_reg_n = 1'b1;
    peer_rst_reg_n = 1'b1;
    if (test_name != "min_reset")
      #2.1;
    dut_rst_core_n = 1'b1;
    peer_rst_core_n = 1'b1;
    if (test_name != "min_reset")
      #1.7;
    dut_rst_pclk_n = '1;
    peer_rst_pclk_n = '1;
    #5.0;
    link_up = '1;
    csr_armed = 1;
    phy0.armed = 1;
    phy1.armed = 1;
    phy2.armed = 1;
    phy3.armed = 1;
    wait_links(4'hf, 4000);
  endtask

  // crc functions against the project's vectors
  logic [635:0] crc_vectors [651];
  logic [267:0] header_vectors [112];

  task automatic check_crc_vectors();
    logic [127:0] beat;
    int failures;
    failures = 0;
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    $readmemh("tests/cases/header_vectors.hex", header_vectors);
    for (int i = 0; i < 651; i++) begin
      if (crc32_cell(crc_vectors[i][633:592], crc_vectors[i][559:48]) !== crc_vectors[i][47:16] ||
          crc16_fields(crc_vectors[i][633:592], crc_vectors[i][590:560]) !== crc_vectors[i][15:0])
        failures++;
    end
    for (int i = 0; i < 112; i++) begin
      beat = '0;
      beat[127:124] = header_vectors[i][267:264];
      beat[123:122] = header_vectors[i][261:260];
      beat[121:110] = header_vectors[i][259:248];
      beat[109:106] = header_vectors[i][247:244];
      beat[105:94] = header_vectors[i][243:232];
      beat[93] = header_vectors[i][228];
      beat[92] = header_vectors[i][224];
      beat[91:86] = header_vectors[i][221:216];
      beat[85:54] = header_vectors[i][215:184];
      beat = fill_piggyback(beat, header_vectors[i][180], header_vectors[i][176], header_vectors[i][175:164],
                            header_vectors[i][160], header_vectors[i][159:156], header_vectors[i][155:144]);
      if (beat !== header_vectors[i][127:0] || beat_crc16_ok(header_vectors[i][127:0]) !== 1'b1)
        failures++;
    end
    if ($isunknown(crc_vectors[650]) || $isunknown(header_vectors[111]))
      fail("CRC or header vectors not read");
    if (failures != 0)
      fail($sformatf("%0d CRC or header vectors do not match", failures));
  endtask

  // sustained workload
  task automatic test_workload();
    int outbound_start;
    int inbound_start;
    int outbound_cells;
    int inbound_cells;
    int figure;
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(WORKLOAD_WARMUP);
    outbound_start = outbound.delivered_total;
    inbound_start = inbound.delivered_total;
    core_cycles(WORKLOAD_WINDOW);
    outbound_cells = outbound.delivered_total - outbound_start;
    inbound_cells = inbound.delivered_total - inbound_start;
    figure = (outbound_cells < inbound_cells ? outbound_cells : inbound_cells) * 1000 / WORKLOAD_WINDOW;
    $display("workload: %0d cells out, %0d cells in over %0d core cycles", outbound_cells, inbound_cells,
             WORKLOAD_WINDOW);
    $display("FIGURE cells_per_kcycle %0d", figure);
    if (figure < min_figure)
      fail($sformatf("cell rate %0d per kcycle below %0d", figure, min_figure));
    drain(20000);
  endtask

  task automatic set_blackout(int k, int on);
    case (k)
      0: phy0.blackout[1] = on;
      1: phy1.blackout[1] = on;
      2: phy2.blackout[1] = on;
      default: phy3.blackout[1] = on;
    endcase
  endtask

  // line errors, replay on nak and timeout, piggyback errors on one pair
  task automatic test_errors();
    int accepted;
    int replays_before [PORTS];
    int replays_after [PORTS];
    int values [PORTS];
    int heads;
    int crc;
    int naks;
    int dropped;
    int headers;
    int waited;
    int events;
    source_dut.stall_limit = 6000;
    source_peer.stall_limit = 6000;
    sink_dut.ready_percent = 90;
    sink_peer.ready_percent = 90;
    // repeated replays of one cell may outlast the default reorder timeout
    csr_write(12'h002, 32'd16000);
    peer.reorder_timeout = 16'd16000;
    tlp_lengths(1, 16);
    traffic(1);
    line_errors(20, 4, 8);
    core_cycles(4000);
    line_errors(0, 0, 0);
    core_cycles(500);

    // acknowledgements toward the dut lost on port 1: the dut must replay on its timeout
    port_counters(5, replays_before);
    phy1.blackout[1] = 1;
    core_cycles(900);
    phy1.blackout[1] = 0;
    port_counters(5, replays_after);
    core_cycles(300);
    csr_write(12'h002, 32'h200);
    peer.reorder_timeout = 16'h200;
    if (replays_after[1] - replays_before[1] < 2)
      fail($sformatf("port 1 REPLAYS rose by %0d during 900 cycles without acknowledgement",
                     replays_after[1] - replays_before[1]));
    drain(20000);

    port_counters(3, values);
    crc = sum4(values);
    port_counters(4, values);
    naks = sum4(values);
    if (crc == 0)
      fail("CRC_ERRORS stayed zero under line errors");
    if (naks == 0)
      fail("NAKS_SENT stayed zero under line errors");
    if (peer_sum("replays") == 0)
      fail("the dut's naks started no replay at the peer");
    $display("errors: dut crc errors %0d naks %0d, peer crc errors %0d naks %0d replays %0d", crc, naks,
             peer_sum("crc_errors"), peer_sum("naks_sent"), peer_sum("replays"));

    // a NAK during a long replay on each link. One cell fails while the acknowledgements are lost,
    // so the port replays its full window on timeout, and the second cell of that replay fails too.
    csr_write(12'h002, 32'd16000);
    peer.reorder_timeout = 16'd16000;
    tlp_lengths(1, 16);
    traffic(1);
    for (int k = 0; k < PORTS; k++) begin
      naks = peer.naks_sent[k];
      case (k)
        0: phy0.corrupt_next_cells[0] = 1;
        1: phy1.corrupt_next_cells[0] = 1;
        2: phy2.corrupt_next_cells[0] = 1;
        default: phy3.corrupt_next_cells[0] = 1;
      endcase
      set_blackout(k, 1);
      core_cycles(200);
      set_blackout(k, 0);
      case (k)
        0: phy0.corrupt_replayed[0] = 1;
        1: phy1.corrupt_replayed[0] = 1;
        2: phy2.corrupt_replayed[0] = 1;
        default: phy3.corrupt_replayed[0] = 1;
      endcase
      core_cycles(800);
      if (peer.naks_sent[k] - naks < 2)
        fail($sformatf("link %0d: %0d NAKs for a failed cell and a failed replay", k, peer.naks_sent[k] - naks));
      phy0.corrupt_replayed[0] = -1;
      phy1.corrupt_replayed[0] = -1;
      phy2.corrupt_replayed[0] = -1;
      phy3.corrupt_replayed[0] = -1;
    end
    drain(20000);
    csr_write(12'h002, 32'h200);
    peer.reorder_timeout = 16'h200;

    // each link drops in the middle of a replay on timeout. The ring is emptied, and the port must
    // then send whole units only.
    csr_write(12'h002, 32'd64);
    peer.reorder_timeout = 16'd64;
    tlp_lengths(1, 16);
    traffic(1);
    for (int k = 0; k < PORTS; k++) begin
      open_loss(1);
      set_blackout(k, 1);
      replay_seen[k] = 0;
      waited = 0;
      while (!replay_seen[k] && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("port %0d started no replay without acknowledgements", k));
      core_cycles(7 + 5 * k);
      link_up[k] = 1'b0;
      set_blackout(k, 0);
      core_cycles(30);
      link_up[k] = 1'b1;
      wait_links(4'hf, 6000);
      core_cycles(600);
      close_loss();

      // cells still queued for the port are sent once it is up again, and it takes new ones
      accepted = peer.cells_accepted[k];
      core_cycles(300);
      if (peer.cells_accepted[k] == accepted)
        fail($sformatf("link %0d carried no cell in 300 cycles of traffic after a link drop during a replay", k));
    end
    drain(20000);
    csr_write(12'h002, 32'h200);
    peer.reorder_timeout = 16'h200;

    // one pair alone with its head updates corrupted in both directions
    sink_dut.ready_percent = 100;
    sink_peer.ready_percent = 100;
    heads = corrupted_heads();
    head_errors(5, 60);
    tlp_lengths(8, 16);
    traffic(1, 16'h0020, 16'h0020);
    wait_sent(200, 60000);

    // then replays of cells whose pair sequence has bit 8 set, so every header bit passes the
    // CRC-16 of the replayed header
    csr_write(12'h002, 32'd16000);
    peer.reorder_timeout = 16'd16000;
    phy0.corrupt_cells_only[0] = 1;
    phy1.corrupt_cells_only[0] = 1;
    phy2.corrupt_cells_only[0] = 1;
    phy3.corrupt_cells_only[0] = 1;
    phy0.corrupt_per_10k[0] = 300;
    phy1.corrupt_per_10k[0] = 300;
    phy2.corrupt_per_10k[0] = 300;
    phy3.corrupt_per_10k[0] = 300;
    wait_sent(400, 60000);
    line_errors(0, 0, 0);
    phy0.corrupt_cells_only[0] = 0;
    phy1.corrupt_cells_only[0] = 0;
    phy2.corrupt_cells_only[0] = 0;
    phy3.corrupt_cells_only[0] = 0;
    drain(20000);
    csr_write(12'h002, 32'h200);
    peer.reorder_timeout = 16'h200;
    head_errors(-1, 0);
    if (corrupted_heads() - heads < 20)
      fail($sformatf("only %0d head updates of pair 5 corrupted", corrupted_heads() - heads));

    // NAKs that also acknowledge cells. The peer holds its ACK-only beats for 12 cycles, so a NAK
    // often frees cells before it starts the replay, which must follow at once.
    csr_write(12'h002, 32'd16000);
    peer.reorder_timeout = 16'd16000;
    peer.hdr_delay = 12;
    peer.replay_bound = 200;
    tlp_lengths(1, 16);
    traffic(1, 16'hffff, 16'h0000);
    phy0.corrupt_cells_only[0] = 1;
    phy1.corrupt_cells_only[0] = 1;
    phy2.corrupt_cells_only[0] = 1;
    phy3.corrupt_cells_only[0] = 1;
    phy0.corrupt_per_10k[0] = 100;
    phy1.corrupt_per_10k[0] = 100;
    phy2.corrupt_per_10k[0] = 100;
    phy3.corrupt_per_10k[0] = 100;
    naks = peer_sum("naks_sent");
    core_cycles(2000);
    line_errors(0, 0, 0);
    phy0.corrupt_cells_only[0] = 0;
    phy1.corrupt_cells_only[0] = 0;
    phy2.corrupt_cells_only[0] = 0;
    phy3.corrupt_cells_only[0] = 0;
    drain(20000);
    peer.hdr_delay = 0;
    peer.replay_bound = 0;
    csr_write(12'h002, 32'h200);
    peer.reorder_timeout = 16'h200;
    if (peer_sum("naks_sent") - naks < 10)
      fail($sformatf("only %0d NAKs with delayed acknowledgements", peer_sum("naks_sent") - naks));

    // lost final INIT of a handshake, from each end in turn. That end disables and enables link 2,
    // and every INIT with ack = 1 that it sends is lost, so it goes UP and the other end stays in
    // INIT until a reply sent from UP completes its phase.
    tlp_lengths(1, 16);
    traffic(1);
    for (int d = 0; d < 2; d++) begin
      open_loss(1);
      if (d == 0)
        csr_write(port_register(2, 0), 0);
      else
        peer.link_enable[2] = 0;
      core_cycles(100);
      dropped = phy2.dropped_init_acks[d];
      events = peer.link_down_events[2];
      phy2.drop_init_acks[d] = 1;
      if (d == 0)
        csr_write(port_register(2, 0), 1);
      else
        peer.link_enable[2] = 1;
      waited = 0;
      while (d == 0 && waited < 4000 && peer.link_down_events[2] == events) begin
        core_cycles(1);
        waited++;
      end
      headers = dut_headers[2];
      while (waited < 4000 && (d == 0 ? dut_headers[2] == headers : peer.link_state[2] != 2'd2)) begin
        core_cycles(1);
        waited++;
      end
      phy2.drop_init_acks[d] = 0;
      if (waited >= 4000)
        fail($sformatf("the %s end of link 2 did not go UP without its last INIT", d == 0 ? "dut" : "peer"));
      if (phy2.dropped_init_acks[d] == dropped)
        fail("no INIT with ack = 1 was lost on link 2");
      wait_links(4'hf, 4000);
      core_cycles(800);
      close_loss();
    end
    drain(20000);

    replies_at_link_down();
  endtask

  // INIT replies waiting behind a cell while port 1's link is taken down. Every INIT with ack = 1
  // that port 1 sends is lost, so the port goes UP while the peer stays in INIT and sends a copy of
  // its finished handshake every 16 cycles, each answered by one INIT from UP. The dut's cells all go
  // to port 1, whose replays keep it busy. The link is taken down by a write of CTRL.enable = 0, at
  // eight delays over the copy period after a copy has arrived in the middle of a cell, and then by
  // pipe_link_up, 1 to 5 cycles after such a copy.
  task automatic replies_at_link_down();
    int headers;
    int waited;
    int hits;
    bit by_register;
    bit found;
    logic [127:0] beat;
    peer.init_interval = 16;
    csr_write(12'h001, 32'h2);
    tlp_lengths(1, 16);
    traffic(1, 16'hffff, 16'h0000);
    open_loss(1);
    csr_write(port_register(1, 0), 0);
    core_cycles(100);
    phy1.drop_init_acks[0] = 1;
    hits = 0;
    for (int attempt = 0; attempt < 13; attempt++) begin
      by_register = attempt < 8;
      // The peer, still in INIT, holds its periodic INITs until none is left on the link, and port 1
      // is then enabled. It sends its new id in an INIT with ack = 0, which the peer answers. An
      // INIT of the peer that came first would make every INIT of the port's phase carry ack = 1,
      // and all are lost.
      if (by_register || attempt == 8) begin
        peer.init_interval = 100000;
        core_cycles(60);
        csr_write(port_register(1, 0), 1);
      end else begin
        link_up[1] = 1'b1;
      end
      headers = dut_headers[1];
      waited = 0;
      while (waited < 1000 && (dut_headers[1] == headers || peer.link_state[1] != 2'd1)) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 1000)
        fail("port 1 did not go UP with its INIT acknowledgements lost");
      peer.init_interval = 16;
      peer.init_timer[1] = 16;
      found = 0;
      waited = 0;
      while (!found && waited < 2000) begin
        @(posedge pclk1);
        waited++;
        beat = dut_rx_data[1];
        found = dut_rx_valid[1] === 1'b1 && dut_rx_start[1] && beat_kind(beat) == KIND_INIT && beat_crc16_ok(beat) &&
                beat[120] && !beat[116] && cell_beats[1] >= 2;
      end
      if (!found)
        fail("no copy of the peer's INIT reached port 1 during a cell");

      down_quiet_from[1] = $realtime + 1.0ms;
      down_failed[1] = 0;
      down_watch[1] = 1;
      if (by_register) begin
        #(2.0ns * attempt);
        csr_write(port_register(1, 0), 0);
        // 10 reg_clk cycles for the value to arrive, 6 pclk cycles for the state and the pins
        down_quiet_from[1] = csr_ack_time + 46.0ns;
      end else begin
        repeat (attempt - 7) @(posedge pclk1);
        #0.2;
        link_up[1] = 1'b0;
        down_quiet_from[1] = $realtime + 6.0ns;
      end
      core_cycles(60);
      down_watch[1] = 0;
      if (down_failed[1])
        hits++;
    end
    phy1.drop_init_acks[0] = 0;
    link_up[1] = 1'b1;
    wait_links(4'hf, 6000);
    core_cycles(300);
    close_loss();
    peer.init_interval = 8;
    csr_write(12'h001, 32'hf);
    $display("link taken down with replies waiting: %0d of 13 attempts sent a beat after leaving UP", hits);
    drain(20000);
  endtask

  // Link k drops just after its handshake and again before the new phase has sent an INIT. The
  // peer has echoed the old id and no INIT has carried the new one, so each time the port leaves
  // DOWN at once, whatever the age of its last INIT.
  task automatic quick_restart(int k);
    int count;
    int waited;
    open_loss(1);
    link_up[k] = 1'b0;
    core_cycles(50);
    count = dut_headers[k];
    link_up[k] = 1'b1;
    waited = 0;
    while (dut_headers[k] == count && waited < 4000) begin
      core_cycles(1);
      waited++;
    end
    if (waited >= 4000)
      fail($sformatf("port %0d sent no header beat after link %0d came up", k, k));
    for (int step = 0; step < 2; step++) begin
      link_up[k] = 1'b0;
      core_cycles(20);
      count = dut_inits[k];
      link_up[k] = 1'b1;
      waited = 0;
      while (dut_inits[k] == count && waited < 1000 && (step == 1 || waited < 4)) begin
        core_cycles(1);
        waited++;
      end
      if (step == 1 && waited > 40)
        fail($sformatf("port %0d sent its first INIT %0d cycles after link %0d came up again", k, waited, k));
    end
    wait_links(4'hf, 6000);
    core_cycles(600);
    close_loss();
  endtask

  // The reset hold after a pclk reset, to the cycle. The far port restarts its link as the reset
  // ends and sends an INIT in every cycle, so the port answers as soon as it leaves DOWN. The
  // synchronized reset ends 2 or 3 cycles after the pin, so the first INIT leaves between
  // RESET_HOLD + 2 and RESET_HOLD + 3 cycles after the rise, plus the answer's turnaround.
  localparam int ANSWER_TURNAROUND = 6;

  task automatic reset_hold_length();
    peer.init_interval = 1;
    for (int k = 0; k < PORTS; k++) begin
      open_loss(1);
      link_up[k] = 1'b0;
      dut_rst_pclk_n[k] = 1'b0;
      #(RESET_MIN);
      hold_cycles[k] = 0;
      hold_watch[k] = 1;
      dut_rst_pclk_n[k] = 1'b1;
      link_up[k] = 1'b1;
      wait_links(4'hf, 4000);
      $display("reset hold of port %0d: first INIT %0d pclk cycles after rst_pclk%0d_n rose", k, hold_cycles[k], k);
      if (hold_watch[k]) begin
        fail($sformatf("port %0d sent no INIT after its pclk reset", k));
        hold_watch[k] = 0;
      end else if (hold_cycles[k] < RESET_HOLD + 2 || hold_cycles[k] > RESET_HOLD + 3 + ANSWER_TURNAROUND)
        fail($sformatf("port %0d sent its first INIT %0d pclk cycles after its pclk reset, outside %0d to %0d", k,
                       hold_cycles[k], RESET_HOLD + 2, RESET_HOLD + 3 + ANSWER_TURNAROUND));
      core_cycles(300);
      close_loss();
    end
    peer.init_interval = 8;
  endtask

  // The same after a core reset, on all four ports at once. The port sees the end of the reset
  // through the core side's synchronizer and then its own, 2 or 3 cycles each, so the first INIT
  // leaves between RESET_HOLD + 2 and RESET_HOLD + 6 cycles after the rise, plus the turnaround.
  task automatic core_reset_hold_length();
    peer.init_interval = 1;
    open_loss(0);
    link_up = '0;
    dut_rst_core_n = 1'b0;
    #(RESET_MIN);
    for (int k = 0; k < PORTS; k++) begin
      hold_cycles[k] = 0;
      hold_watch[k] = 1;
    end
    dut_rst_core_n = 1'b1;
    link_up = '1;
    wait_links(4'hf, 6000);
    csr_write(12'h002, 32'd64);
    for (int k = 0; k < PORTS; k++) begin
      $display("reset hold of port %0d: first INIT %0d pclk cycles after rst_core_n rose", k, hold_cycles[k]);
      if (hold_watch[k]) begin
        fail($sformatf("port %0d sent no INIT after the core reset", k));
        hold_watch[k] = 0;
      end else if (hold_cycles[k] < RESET_HOLD + 2 || hold_cycles[k] > RESET_HOLD + 6 + ANSWER_TURNAROUND)
        fail($sformatf("port %0d sent its first INIT %0d pclk cycles after the core reset, outside %0d to %0d", k,
                       hold_cycles[k], RESET_HOLD + 2, RESET_HOLD + 6 + ANSWER_TURNAROUND));
      else if (!hold_request[k])
        fail($sformatf("port %0d sent its first INIT after the core reset without tr", k));
    end
    peer.init_interval = 8;
    core_cycles(500);
    close_loss();
  endtask

  // A core reset while ports wait in epoch_wait. The peer's core is reset, and this engine's core
  // is reset the given number of cycles after the peer's first tunnel reset request has reached a
  // port, so that the ports which passed the request wait for an epoch change that the reset
  // cancels. The reset must end the wait, and every port's first INIT after it must request a
  // tunnel reset. All links stay up, so each port leaves DOWN long before an answer can arrive.
  task automatic core_reset_in_epoch_wait(int delay);
    string name;
    int waited;
    name = $sformatf("a core reset %0d cycles after the peer's first reset request", delay);
    open_loss(0);
    request_seen = 0;
    request_watch = 1;
    peer_rst_core_n = 1'b0;
    #(RESET_MIN);
    peer_rst_core_n = 1'b1;
    waited = 0;
    while (!request_seen && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    request_watch = 0;
    if (!request_seen)
      fail($sformatf("%s: no request arrived", name));
    core_cycles(delay);
    fork
      pulse_core_reset(RESET_MIN);
      begin
        @(posedge dut_rst_core_n);
        for (int k = 0; k < PORTS; k++) begin
          hold_cycles[k] = 0;
          hold_watch[k] = 1;
        end
      end
    join
    wait_links(4'hf, 6000);
    for (int k = 0; k < PORTS; k++) begin
      if (hold_watch[k]) begin
        fail($sformatf("%s: port %0d sent no INIT", name, k));
        hold_watch[k] = 0;
      end else if (!hold_request[k])
        fail($sformatf("%s: port %0d sent its first INIT after the reset without tr", name, k));
    end
    epoch_outcome(name);
  endtask

  // A core reset while the far port still answers the port's phase, with a pclk reset of the port
  // just before it or none. Link 1 alone is up and restarts, and the dut's beats are lost from its
  // first INIT of phase id 1 on, so the peer's port stays in INIT answering id 1 with an offer of
  // its epoch. After a pclk reset the port must start its next phase with id 0, so that those
  // answers are not taken as its own. Without one, the answers already passed to the core before
  // the reset must not reach the fresh engine after it. Either way the peer must count the reset.
  task automatic answers_across_reset(bit pclk_first, int answered_cycles);
    int count;
    int advances;
    string name;
    name = pclk_first ? "a pclk reset and a core reset while the peer answers id 1" :
                        $sformatf("a core reset %0d cycles into the peer's answers to id 1", answered_cycles);
    open_loss(0);
    tlp_lengths(1, 16);
    traffic(1);
    link_up = 4'b0010;
    core_cycles(100);
    for (int attempt = 0; attempt < 3 && phy1.blackout[0] == 0; attempt++) begin
      link_up[1] = 1'b0;
      core_cycles(50);
      count = dut_inits[1];
      link_up[1] = 1'b1;
      wait_dut_init(1, count);
      if (dut_phase[1])
        phy1.blackout[0] = 1;
      else
        wait_links(4'h2, 4000);
    end
    if (phy1.blackout[0] == 0)
      fail($sformatf("%s: port 1 began no phase with id 1", name));
    core_cycles(answered_cycles);
    if (peer.link_state[1] != 2'd1 || !peer.init_ack_sent[1])
      fail($sformatf("%s: peer port 1 is not answering port 1's phase", name));
    advances = peer.tunnel_resets;
    if (pclk_first)
      pulse_pclk_reset(1, RESET_MIN);
    pulse_core_reset(RESET_MIN);
    phy1.blackout[0] = 0;
    epoch_outcome(name, 4'h2);
    if (peer.tunnel_resets - advances != 1)
      fail($sformatf("%s: peer advanced its epoch %0d times", name, peer.tunnel_resets - advances));
    link_up = '1;
    wait_links(4'hf, 4000);
  endtask

  // each pclk reset alone in traffic, then each during a single-pair burst on that port alone
  task automatic test_pclk_reset();
    logic [31:0] value;
    logic [31:0] lost;
    int cells_at_rise;
    int outbound_missing;
    int inbound_missing;
    int tails [2];
    csr_write(12'h002, 32'd64);
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(600);
    for (int k = 0; k < PORTS; k++) begin
      open_loss(1);
      csr_read(port_register(k, 6), value);
      if (value == 0)
        fail($sformatf("port %0d CELLS_SENT reads 0 in traffic", k));
      fork
        pulse_pclk_reset(k, RESET_MIN + 13.0ns * k);
        read_after_rise(k, port_register(k, 6), value);
        begin
          case (k)
            0: @(posedge dut_rst_pclk_n[0]);
            1: @(posedge dut_rst_pclk_n[1]);
            2: @(posedge dut_rst_pclk_n[2]);
            default: @(posedge dut_rst_pclk_n[3]);
          endcase
          // port k takes no cell before its link is up again, so every cell offered from now on
          // must arrive
          outbound.close_loss();
          cells_at_rise = dut_cells[k];
          check_offer_after_rise();
        end
      join
      if (value != 0 && dut_cells[k] == cells_at_rise)
        fail($sformatf("port %0d CELLS_SENT read in the first cycle after its pclk reset gives %0d", k, value));
      csr_read(port_register(k, 2), value);
      if (value > 2)
        fail($sformatf("port %0d STATUS %h after its pclk reset", k, value));
      csr_expect(port_register(k, 0), 32'd1, "port CTRL after its pclk reset");
      wait_links(4'hf, 4000);
      core_cycles(500);
      close_loss();
      core_cycles(100);
    end
    reset_hold_length();
    for (int k = 0; k < PORTS; k++)
      quick_restart(k);
    drain(20000);

    for (int k = 0; k < PORTS; k++) begin
      csr_write(12'h001, 32'(1 << k));
      peer.spray_enable = 4'(1 << k);
      tlp_lengths(16, 16);
      traffic(1, 16'(1 << (k + 3)), 16'(1 << (k + 3)));
      wait_sent(40, 4000);
      open_loss(1);
      pulse_pclk_reset(k, RESET_MIN);
      wait_links(4'hf, 4000);
      core_cycles(600);
      close_loss();
      wait_sent(64, 8000);
      drain(20000);
    end

    // lost tails repaired by the refresh. The last cells of one pair are lost in a pclk reset, no
    // later cell follows, and every TAIL beat is corrupted until well after the owed tails are
    // sent, so only a refreshed tail lets the reorder timeout skip and return the credits.
    csr_write(12'h001, 32'h2);
    peer.spray_enable = 4'h2;
    tlp_lengths(8, 8);
    source_dut.budget = 1;
    source_peer.budget = 1;
    outbound_missing = outbound.missing_total;
    inbound_missing = inbound.missing_total;
    tails[0] = corrupted_tails(0);
    tails[1] = corrupted_tails(1);
    traffic(1, 16'h0002, 16'h0002);
    wait_sent(16, 4000);
    open_loss(1);
    tail_errors(1);
    pulse_pclk_reset(1, RESET_MIN);
    wait_links(4'hf, 4000);
    core_cycles(1500);
    tail_errors(0);
    close_loss();
    drain(20000);
    source_dut.budget = 1;
    source_peer.budget = 1;
    traffic(1, 16'h0002, 16'h0002);
    wait_sent(16, 4000);
    drain(20000);
    $display("tail refresh: %0d and %0d TAIL beats corrupted, %0d and %0d cells lost", corrupted_tails(0) - tails[0],
             corrupted_tails(1) - tails[1], outbound.missing_total - outbound_missing,
             inbound.missing_total - inbound_missing);
    if (corrupted_tails(0) == tails[0] || corrupted_tails(1) == tails[1])
      fail("no TAIL beat corrupted after the pclk reset");
    if (outbound.missing_total == outbound_missing || inbound.missing_total == inbound_missing)
      fail("the pclk reset lost no cell of the last burst, so the tail refresh went unchecked");
    source_dut.budget = -1;
    source_peer.budget = -1;
    csr_write(12'h001, 32'hf);
    peer.spray_enable = 4'hf;

    csr_read(12'h004, lost);
    if (int'(lost) != inbound.missing_total)
      fail($sformatf("LOST reads %0d, %0d cells missing at the core", lost, inbound.missing_total));
    if (peer.lost_count != outbound.missing_total)
      fail($sformatf("peer skipped %0d cells, %0d missing", peer.lost_count, outbound.missing_total));
    if (inbound.missing_total == 0 || outbound.missing_total == 0)
      fail("pclk resets lost no cell, so the reorder timeout went unchecked");
    $display("pclk resets: %0d cells lost inbound, %0d outbound", inbound.missing_total, outbound.missing_total);

    cell_behind_init();
    answers_across_reset(1, 200);
    answers_across_reset(0, 200);
    answers_across_reset(0, 236);
  endtask

  // A cell right behind the INIT that completes port k's handshake. The peer restarts link k with
  // one cell held for it, so it sends the cell as soon as it is UP, and the header reaches port k in
  // the cycle after the answer. The cell must be released in order, or else be left unacknowledged
  // and replayed, and the pair's next cell must follow with no skip.
  task automatic cell_behind_init();
    logic [31:0] lost;
    logic [31:0] dropped;
    int pair;
    int start;
    int waited;
    int attempts;
    // the default timeout, because a cell that the port leaves unacknowledged waits for a replay
    csr_write(12'h002, 32'h200);
    tlp_lengths(1, 1);
    csr_read(12'h004, lost);
    csr_read(12'h005, dropped);
    for (int k = 0; k < PORTS; k++) begin
      pair = 4 + k;
      attempts = 0;
      behind_seen[k] = 0;
      // a PHY idle cycle between the two beats spoils an attempt
      while (!behind_seen[k] && attempts < 4) begin
        attempts++;
        peer.link_enable[k] = 0;
        core_cycles(200);
        peer.next_cell_port = k;
        source_peer.budget = 1;
        start = source_peer.sent_total;
        traffic(1, 16'h0000, 16'(1 << pair));
        waited = 0;
        while (source_peer.sent_total == start && waited < 2000) begin
          core_cycles(1);
          waited++;
        end
        if (waited >= 2000)
          fail($sformatf("peer took no cell of pair %0d for link %0d", pair, k));
        behind_watch[k] = 1;
        peer.link_enable[k] = 1;
        wait_links(4'hf, 6000);
        core_cycles(100);
        behind_watch[k] = 0;
      end
      if (!behind_seen[k])
        fail($sformatf("no cell reached port %0d in the cycle after the answer that completes its handshake, %0d attempts",
                       k, attempts));
      source_peer.budget = 1;
      start = source_peer.sent_total;
      traffic(1, 16'h0000, 16'(1 << pair));
      waited = 0;
      while (source_peer.sent_total == start && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      drain(20000);
      $display("cell behind the last INIT: port %0d, %0d attempts, %0d cells of pair %0d released", k, attempts,
               released[pair], pair);
    end
    source_peer.budget = -1;
    tlp_lengths(1, 16);
    csr_expect(12'h004, lost, "LOST after cells right behind the last INIT of a handshake");
    csr_expect(12'h005, dropped, "DROPPED after cells right behind the last INIT of a handshake");
  endtask

  task automatic link_latencies(int latency0, int latency1, int latency2, int latency3);
    phy0.latency = latency0;
    phy1.latency = latency1;
    phy2.latency = latency2;
    phy3.latency = latency3;
  endtask

  // A peer core reset counted while this engine's links are UP and offering tails. The links differ
  // in latency, so some are still UP when the new epoch reaches their ports. No tail, head or cell
  // sent under the new epoch may carry a value of the old one.
  task automatic stale_offers(realtime width, int warmup);
    logic [31:0] status;
    logic [31:0] earlier;
    logic [31:0] value;
    link_latencies(5, 12, 20, 30);
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(warmup);
    csr_read(12'h003, status);
    csr_read(12'h006, earlier);
    open_loss(0);
    flush_arm(status[5:4] + 2'd1);
    peer_rst_core_n = 1'b0;
    #(width);
    peer_rst_core_n = 1'b1;
    wait_links(4'hf, 8000);
    cells_on_up_ports($sformatf("peer core reset of %.0f ns", width));
    core_cycles(500);
    flush_watch = 0;
    close_loss();
    csr_read(12'h003, value);
    if (value[5:4] != status[5:4] + 2'd1)
      fail($sformatf("epoch %0d after a peer core reset at epoch %0d", value[5:4], status[5:4]));
    csr_read(12'h006, value);
    if (value - earlier != 1)
      fail($sformatf("TUNNEL_RESETS rose by %0d for one peer core reset", value - earlier));
    $display("peer core reset of %.0f ns: %0d tails, %0d heads and %0d cells sent in epoch %0d", width, flush_tails,
             flush_heads, flush_cells, flush_epoch);
    if (flush_tails == 0 || flush_heads == 0)
      fail($sformatf("%0d tails and %0d heads sent in the new epoch, so stale offers went unchecked", flush_tails,
                     flush_heads));
  endtask

  // After an epoch change every port whose link is UP must be given cells of the new epoch, with
  // traffic on every pair. The engine sprays only to a port whose link has carried the epoch, so a
  // port that goes UP without that echo, or keeps an old copy, would carry no cell for the session.
  task automatic cells_on_up_ports(string name);
    logic [31:0] status;
    logic [1:0]  epoch;
    logic [3:0]  idle;
    int          cells_before [PORTS];
    int          waited;
    csr_read(12'h003, status);
    epoch = status[5:4];
    for (int k = 0; k < PORTS; k++)
      cells_before[k] = epoch_cells[k][epoch];
    idle = status[6] ? status[3:0] : 4'h0;
    waited = 0;
    while (idle != 0 && waited < 2000) begin
      core_cycles(10);
      waited += 10;
      for (int k = 0; k < PORTS; k++)
        if (epoch_cells[k][epoch] > cells_before[k])
          idle[k] = 0;
    end
    for (int k = 0; k < PORTS; k++)
      if (idle[k])
        fail($sformatf("%s: port %0d is UP at epoch %0d and was given no cell in %0d cycles", name, k, epoch, waited));
  endtask

  // After the resets of an epoch case both engines must hold one valid epoch, and traffic on every
  // pair must then flow with no loss and with all credit back. A case that fails leaves the engines
  // apart, so both cores are then reset together to start the next case from a common epoch.
  task automatic epoch_outcome(string name, logic [3:0] links = 4'hf);
    int errors_before;
    logic [31:0] status;
    errors_before = total_errors();
    wait_links(links, 2500);
    core_cycles(200);
    wait_links(links, 100);
    csr_read(12'h003, status);
    $display("%s: epoch %0d and peer epoch %0d, %0d tunnel resets counted by the peer", name, status[5:4], peer.epoch,
             peer.tunnel_resets);
    if (total_errors() == errors_before) begin
      close_loss();
      tlp_lengths(1, 16);
      traffic(1);
      cells_on_up_ports(name);
      wait_sent(200, 3000);
      drain(6000);
    end
    if (total_errors() != errors_before) begin
      fail($sformatf("%s: the engines did not meet again", name));
      traffic(0);
      open_loss(0);
      link_up = '1;
      fork
        pulse_core_reset(RESET_MIN);
        begin
          peer_rst_core_n = 1'b0;
          #(RESET_MIN);
          peer_rst_core_n = 1'b1;
        end
      join
      wait_links(4'hf, 6000);
      core_cycles(300);
      close_loss();
    end
  endtask

  // A pclk reset of one port of one engine, 27 ns, during a core reset of the other, 116 ns, both
  // from the same instant. The reset port's link is the fastest, so it is the first to pass the
  // other engine's tunnel reset request.
  task automatic port_reset_in_core_reset(bit dut_port);
    link_latencies(30, 20, 12, 5);
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(200);
    open_loss(0);
    fork
      begin
        if (dut_port) begin
          pulse_pclk_reset(3, 27.0ns);
        end else begin
          peer_rst_pclk_n[3] = 1'b0;
          #27.0ns;
          peer_rst_pclk_n[3] = 1'b1;
        end
      end
      begin
        if (dut_port) begin
          peer_rst_core_n = 1'b0;
          #116.0ns;
          peer_rst_core_n = 1'b1;
        end else begin
          pulse_core_reset(116.0ns);
        end
      end
    join
    epoch_outcome(dut_port ? "port 3 reset during the peer's core reset" : "peer port 3 reset during the core reset");
  endtask

  // the peer's beats on links 0 to 2 are lost
  task automatic blackout_lower(int on);
    phy0.blackout[1] = on;
    phy1.blackout[1] = on;
    phy2.blackout[1] = on;
  endtask

  // Two core resets of the peer, the second 60 ns after the peer has adopted the epoch that this
  // engine offers after counting the first. Links 0 to 2 lose the peer's beats from the adoption
  // until the second reset, so when its requests arrive only link 3, the slowest, has carried the
  // new epoch, and the other ports' copies have just changed.
  task automatic peer_core_reset_twice();
    realtime first;
    int waited;
    link_latencies(5, 8, 12, 30);
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(200);
    open_loss(0);
    peer_rst_core_n = 1'b0;
    #(RESET_MIN);
    peer_rst_core_n = 1'b1;
    first = $realtime;
    waited = 0;
    while (!peer.epoch_valid && waited < 2000) begin
      @(posedge peer_core_clk);
      waited++;
    end
    blackout_lower(1);
    #60.0ns;
    peer_rst_core_n = 1'b0;
    #10.0ns;
    blackout_lower(0);
    #(RESET_MIN - 10.0ns);
    peer_rst_core_n = 1'b1;
    epoch_outcome($sformatf("two peer core resets %.0f ns apart", $realtime - first - RESET_MIN));
  endtask

  // A core reset of this engine, and a core reset of the peer 100 ns after the peer's first answer,
  // which offers its advanced epoch, has reached this engine. Links 0 to 2 lose the peer's beats
  // from that answer until the peer's reset, so only link 3, the slowest, has carried the adopted
  // epoch.
  task automatic peer_reset_after_adoption();
    int waited;
    link_latencies(5, 8, 12, 30);
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(200);
    open_loss(0);
    pulse_core_reset(RESET_MIN);
    offer_seen = 0;
    offer_watch = 1;
    waited = 0;
    while (!offer_seen && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    offer_watch = 0;
    blackout_lower(1);
    #100.0ns;
    peer_rst_core_n = 1'b0;
    #10.0ns;
    blackout_lower(0);
    #(RESET_MIN - 10.0ns);
    peer_rst_core_n = 1'b1;
    epoch_outcome("a peer core reset soon after this engine adopted the epoch of its own reset");
  endtask

  // A peer core reset counted while links 1 to 3 are down, so that only link 0 carries the new
  // epoch. Link 0 then goes down for good, and the peer's core is reset again before links 1 to 3
  // come up. Their ports have not carried the epoch and withhold their offers, so the dut counts
  // the requests on them only once link 0's echo has stood for the settle time.
  task automatic peer_reset_after_echo_link_lost();
    logic [31:0] earlier;
    logic [31:0] value;
    int errors_before;
    tlp_lengths(1, 16);
    traffic(1);
    csr_read(12'h006, earlier);
    open_loss(0);
    link_up = 4'b0001;
    core_cycles(100);
    peer_rst_core_n = 1'b0;
    #(RESET_MIN);
    peer_rst_core_n = 1'b1;
    wait_links(4'h1, 4000);
    core_cycles(200);
    link_up[0] = 1'b0;
    core_cycles(100);
    peer_rst_core_n = 1'b0;
    #(RESET_MIN);
    peer_rst_core_n = 1'b1;
    link_up[3:1] = 3'b111;
    errors_before = total_errors();
    epoch_outcome("a peer core reset after the only link that carried the epoch was lost", 4'he);
    csr_read(12'h006, value);
    if (total_errors() == errors_before && value - earlier != 2)
      fail($sformatf("TUNNEL_RESETS rose by %0d for two peer core resets", value - earlier));
    link_up = '1;
    wait_links(4'hf, 4000);
  endtask

  // Two peer core resets in which only link 1 can carry the epoch between them. Links 2 and 3 stay
  // down, and the peer's beats on link 0 are lost from its adoption until its second reset. Port 1
  // must be given cells once it is UP, which needs its link echo bit, and both engines must meet
  // again after the second reset.
  //
  // A request of the peer's first life that waits at port 1 as an event must give way once the
  // port's epoch copy has moved on, or it holds back the report of the echo at the new epoch and
  // port 1 goes UP without its link echo bit. No input at the pins keeps the request waiting that
  // long at 1 GHz, because the event crossing frees a slot within a few cycles and a request goes
  // first, while the wait must last a link round trip and two epoch crossings. This bench does
  // not reach inside the dut, so hold_port1_events only marks the window in which
  // fte_tb_event_hold, a separate top outside the sign-off runs, forces crd_rx_ready of u_port1
  // low to hold the event path.
  bit hold_port1_events = 0;

  task automatic peer_resets_over_link_1();
    string name;
    logic [31:0] status;
    logic [1:0] counted;
    bit up;
    int waited;
    name = "two peer core resets with only link 1 carrying the epoch between them";
    link_latencies(8, 8, 8, 8);
    tlp_lengths(1, 16);
    traffic(1);
    open_loss(0);
    link_up = 4'b0011;
    core_cycles(300);
    csr_read(12'h003, status);
    counted = status[5:4] + 2'd1;

    // first reset
    hold_port1_events = 1;
    core_cycles(100);
    peer_rst_core_n = 1'b0;
    #(RESET_MIN);
    peer_rst_core_n = 1'b1;
    waited = 0;
    while (!peer.epoch_valid && waited < 2000) begin
      @(posedge peer_core_clk);
      waited++;
    end
    phy0.blackout[1] = 1;

    // port 1 up at the counted epoch
    up = 0;
    waited = 0;
    while (!up && waited < 3000) begin
      csr_read(12'h003, status);
      up = status[1] && status[6] && status[5:4] == counted && peer.link_state[1] == 2'd2 && peer.epoch == counted;
      core_cycles(10);
      waited += 18;
    end
    hold_port1_events = 0;
    if (!up)
      fail($sformatf("%s: port 1 did not come UP at epoch %0d (status %h, peer epoch %0d)", name, counted, status,
                     peer.epoch));

    // cells to port 1 need its link echo bit
    cells_on_up_ports($sformatf("%s, after the first", name));

    // second reset, link 0 back during it
    peer_rst_core_n = 1'b0;
    #10.0ns;
    phy0.blackout[1] = 0;
    #(RESET_MIN - 10.0ns);
    peer_rst_core_n = 1'b1;
    epoch_outcome(name, 4'b0011);
    link_up = '1;
    wait_links(4'hf, 6000);
  endtask

  // core resets with cells in flight, and with link 3 down
  task automatic test_core_reset();
    logic [31:0] value;
    realtime rise_time;
    logic [31:0] earlier;
    int advances;
    logic [1:0] stale_epoch;
    bit aliased;
    int errors_before;
    int count;
    int waited;
    bit kept_id;
    int held;
    csr_write(12'h002, 32'd64);
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(800);

    // dut core reset with cells in flight both ways
    advances = peer.tunnel_resets;
    open_loss(0);
    fork
      pulse_core_reset(RESET_MIN);
      read_after_rise(4, 12'h003, value);
      begin
        @(posedge dut_rst_core_n);
        rise_time = $realtime;
        outbound.close_loss();
        check_offer_after_rise();
      end
    join
    // no link can be up and no epoch valid before an INIT round trip over the phys
    $display("core reset: STATUS %h acknowledged %.1f ns after the reset", value, csr_ack_time - rise_time);
    if (csr_ack_time - rise_time > 60.0ns)
      fail($sformatf("STATUS read in the first cycle after the core reset acknowledged %.1f ns later, too late to judge",
                     csr_ack_time - rise_time));
    else if (value[6] || value[3:0] != 0)
      fail($sformatf("STATUS read in the first cycle after the core reset gives %h", value));
    wait_links(4'hf, 6000);
    csr_write(12'h002, 32'd64);
    cells_on_up_ports("core reset in traffic");
    core_cycles(500);
    close_loss();
    core_cycles(100);
    if (peer.tunnel_resets - advances != 1)
      fail($sformatf("peer advanced its epoch %0d times for one core reset", peer.tunnel_resets - advances));
    core_reset_hold_length();

    // stale offers across a core reset, on each link in turn. The link restarts, and the core is
    // reset as soon as the peer has answered the new phase, so the peer's offers of the old epoch are
    // still on the wire. They must reach the port while the reset hold keeps it in DOWN, before its
    // first INIT, and the dut must then adopt the advanced epoch, not the stale one.
    for (int j = 0; j < PORTS; j++) begin
      open_loss(0);
      link_up[j] = 1'b0;
      core_cycles(100);
      advances = peer.tunnel_resets;
      stale_epoch = peer.epoch;
      link_up[j] = 1'b1;
      waited = 0;
      while (!(peer.link_state[j] == 2'd1 && peer.init_ack_sent[j] && peer.copy_valid[j]) && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("peer port %0d never answered after link %0d came up", j, j));
      pulse_core_reset(RESET_MIN);
      hold_arm(j, stale_epoch);
      wait_links(4'hf, 6000);
      csr_write(12'h002, 32'd64);
      cells_on_up_ports($sformatf("core reset against a stale offer on link %0d", j));
      core_cycles(400);
      close_loss();
      core_cycles(100);
      if (peer.tunnel_resets - advances != 1 || peer.epoch == stale_epoch)
        fail($sformatf("peer advanced its epoch %0d times (now %0d) for a core reset against a stale offer on link %0d",
                       peer.tunnel_resets - advances, peer.epoch, j));
      $display("core reset at link %0d: %0d offers of epoch %0d reached port %0d in the %.1f ns before its first INIT",
               j, hold_offers, stale_epoch, j, hold_end - hold_start);
      if (hold_port >= 0) begin
        fail($sformatf("port %0d sent no INIT after its core reset", j));
        hold_port = -1;
      end else if (hold_end - hold_start < RESET_HOLD * period_ns * 0.99)
        fail($sformatf("port %0d sent an INIT %.1f ns after its core reset, within the reset hold", j,
                       hold_end - hold_start));
      if (hold_offers == 0)
        fail($sformatf("no stale offer reached port %0d during the reset hold after its core reset", j));

      // the same with the reset just after the port has received the peer's answer, so the
      // answers of the old epoch have already crossed into the core side
      open_loss(0);
      link_up[j] = 1'b0;
      core_cycles(100);
      advances = peer.tunnel_resets;
      stale_epoch = peer.epoch;
      link_up[j] = 1'b1;
      waited = 0;
      while (!(dut_phase_seen[j] && dut_answered[j]) && waited < 2000) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 2000)
        fail($sformatf("port %0d received no answer after link %0d came up", j, j));
      pulse_core_reset(RESET_MIN);
      wait_links(4'hf, 6000);
      csr_write(12'h002, 32'd64);
      cells_on_up_ports($sformatf("core reset after an answer on link %0d", j));
      core_cycles(400);
      close_loss();
      core_cycles(100);
      if (peer.tunnel_resets - advances != 1 || peer.epoch == stale_epoch)
        fail($sformatf("peer advanced its epoch %0d times (now %0d) for a core reset after an answer on link %0d",
                       peer.tunnel_resets - advances, peer.epoch, j));
    end

    // dut core reset while link 3 is down, link 3 up later
    open_loss(0);
    link_up[3] = 1'b0;
    core_cycles(300);
    advances = peer.tunnel_resets;
    pulse_core_reset(RESET_MIN);
    wait_links(4'h7, 6000);
    csr_write(12'h002, 32'd64);
    core_cycles(1200);
    link_up[3] = 1'b1;
    wait_links(4'hf, 6000);
    cells_on_up_ports("core reset with link 3 down");
    core_cycles(800);
    close_loss();
    wait_sent(500, 8000);
    if (peer.tunnel_resets - advances != 1)
      fail($sformatf("peer advanced its epoch %0d times for a core reset with link 3 down",
                     peer.tunnel_resets - advances));

    // peer core reset while link 3 is down. The dut advances its epoch exactly once, although the
    // peer repeats its tunnel reset request in every cycle until it has an epoch.
    peer.init_interval = 1;
    csr_read(12'h006, earlier);
    open_loss(0);
    link_up[3] = 1'b0;
    core_cycles(300);
    peer_rst_core_n = 1'b0;
    #(RESET_MIN);
    peer_rst_core_n = 1'b1;
    wait_links(4'h7, 6000);
    core_cycles(1200);
    link_up[3] = 1'b1;
    wait_links(4'hf, 6000);
    cells_on_up_ports("peer core reset with link 3 down");
    core_cycles(800);
    close_loss();
    wait_sent(500, 8000);
    csr_read(12'h006, value);
    peer.init_interval = 8;
    if (value - earlier != 1)
      fail($sformatf("TUNNEL_RESETS rose by %0d for one peer core reset", value - earlier));
    drain(30000);

    // four peer core resets while link 0 is down bring the epoch back to that of the head update
    // port 0 held when its link dropped. The head belongs to a session that has since ended, so
    // the peer must never receive it.
    traffic(1);
    core_cycles(300);
    csr_read(12'h006, earlier);
    open_loss(0);
    link_up[0] = 1'b0;
    core_cycles(100);
    for (int i = 0; i < 4; i++) begin
      peer_rst_core_n = 1'b0;
      #(RESET_MIN);
      peer_rst_core_n = 1'b1;
      wait_links(4'he, 6000);
      cells_on_up_ports($sformatf("peer core reset %0d of 4 with link 0 down", i + 1));
      core_cycles(300);
    end
    link_up[0] = 1'b1;
    wait_links(4'hf, 6000);
    core_cycles(800);
    close_loss();
    wait_sent(300, 8000);
    csr_read(12'h006, value);
    if (value - earlier != 4)
      fail($sformatf("TUNNEL_RESETS rose by %0d for four peer core resets", value - earlier));
    drain(30000);

    // phase id reuse across two core resets. While link 3 initializes, the core is reset twice, the
    // second time as soon as port 3 starts the phase that the first reset began. Port 3 is then back
    // at its earlier phase id while the peer's answers to that phase, which offer the epoch that the
    // peer has since left, are still on the wire. Placed last because a wrong adoption never recovers.
    open_loss(0);
    traffic(1);
    errors_before = total_errors();
    aliased = 0;
    for (int offset = 0; offset < 4 && !aliased && total_errors() == errors_before; offset++) begin
      link_up[3] = 1'b0;
      core_cycles(100);
      advances = peer.tunnel_resets;
      count = dut_inits[3];
      link_up[3] = 1'b1;
      wait_dut_init(3, count);
      core_cycles(10 + 4 * offset);
      pulse_core_reset(RESET_MIN);
      count = dut_inits[3];
      wait_dut_init(3, count);
      pulse_core_reset(RESET_MIN);
      wait_links(4'hf, 6000);
      if (peer.tunnel_resets - advances < 1 || peer.tunnel_resets - advances > 2)
        fail($sformatf("peer advanced its epoch %0d times for two core resets", peer.tunnel_resets - advances));
      aliased = aliased_answers[3] != 0;
    end
    $display("core resets: %0d stale and %0d aliased answers reached port 3", stale_answers[3], aliased_answers[3]);
    if (total_errors() == errors_before) begin
      csr_write(12'h002, 32'd64);
      core_cycles(800);
      close_loss();
      wait_sent(500, 8000);
      drain(30000);
    end else begin
      traffic(0);
      close_loss();
    end

    // kept phase id with an answer held on the link. Link 3 drops before the peer has echoed port
    // 3's id, so the port keeps that id once the hold has run out. In the next phase the peer's
    // answers to the id are held on the link, and the core is reset just after the port's first
    // INIT. The port must stay in DOWN until the held answer has arrived and then take a new id.
    // Taking the answer adopts the epoch that the peer leaves on the reset request, and the two
    // engines never meet again. Links 0 to 2 stay down so that no other link offers the new epoch.
    traffic(1);
    open_loss(0);
    link_up = '0;
    core_cycles(300);
    count = dut_inits[3];
    link_up[3] = 1'b1;
    wait_dut_init(3, count);
    kept_id = dut_phase[3];
    core_cycles(10);
    link_up[3] = 1'b0;
    core_cycles(400);

    advances = peer.tunnel_resets;
    held = phy3.held_answers[1];
    phy3.hold_answers[1] = 1;
    count = dut_inits[3];
    link_up[3] = 1'b1;
    wait_dut_init(3, count);
    if (dut_phase[3] != kept_id)
      fail("port 3 took a new phase id although the peer never echoed the last one");
    core_cycles(10);
    pulse_core_reset(RESET_MIN);
    count = dut_inits[3];
    repeat (100) @(posedge pclk3);
    if (phy3.held_answers[1] == held)
      fail("no peer answer to port 3 was held on link 3");
    if (dut_inits[3] != count)
      fail("port 3 left DOWN after its core reset while an answer to its phase id was still on the link");
    phy3.hold_answers[1] = 0;
    wait_links(4'h8, 6000);
    if (dut_phase[3] == kept_id)
      fail("port 3 kept its phase id after the peer had echoed it");
    link_up = '1;
    wait_links(4'hf, 6000);
    if (peer.tunnel_resets - advances != 1)
      fail($sformatf("peer advanced its epoch %0d times for a core reset against a held answer",
                     peer.tunnel_resets - advances));
    $display("kept phase id: %0d answers held on link 3, epoch %0d after the core reset",
             phy3.held_answers[1] - held, peer.epoch);
    csr_write(12'h002, 32'd64);
    core_cycles(800);
    close_loss();
    wait_sent(500, 8000);
    drain(30000);

    // two counted peer resets, each after 2.5 us of traffic in its epoch
    stale_offers(300.0ns, 2500);
    stale_offers(2000.0ns, 1500);
    wait_sent(500, 8000);
    drain(30000);

    port_reset_in_core_reset(1);
    port_reset_in_core_reset(0);
    peer_core_reset_twice();
    peer_reset_after_adoption();
    link_latencies(32, 32, 32, 32);
    peer_reset_after_echo_link_lost();
    core_reset_in_epoch_wait(3);
    peer_resets_over_link_1();
  endtask

  // register reset in traffic, defaults in force, accesses right after
  task automatic test_reg_reset();
    logic [31:0] value;
    int cells [PORTS];
    tlp_lengths(1, 16);
    traffic(1);
    csr_write(12'h001, 32'h3);
    csr_write(12'h002, 32'h40);
    csr_write(port_register(1, 1), 32'h80);
    csr_expect(12'h001, 32'h3, "CTRL");
    csr_expect(12'h002, 32'h40, "REORDER_TIMEOUT");
    csr_expect(port_register(1, 1), 32'h80, "port 1 REPLAY_TIMEOUT");
    core_cycles(600);

    // a request held through the reset is answered only after it
    fork
      pulse_reg_reset(RESET_MIN);
      begin
        #20.0ns;
        csr_read(12'h000, value);
        if (value != 32'h4654_4531)
          fail($sformatf("ID read across a register reset gives %h", value));
      end
    join
    check_defaults();
    csr_write(port_register(2, 6), 0);
    csr_write(port_register(3, 6), 0);
    core_cycles(600);
    port_counters(6, cells);
    if (cells[2] == 0 || cells[3] == 0)
      fail("spray enable default not in force after the register reset");

    fork
      pulse_reg_reset(RESET_MIN + 7.0ns);
      read_after_rise(5, 12'h001, value);
      begin
        @(posedge dut_rst_reg_n);
        check_offer_after_rise();
      end
    join
    if (value != 32'hf)
      fail($sformatf("CTRL read right after a register reset gives %h", value));
    check_defaults();
    core_cycles(600);
    drain(20000);
  endtask

  // minimum resets from a random state, alone, together, and swept across a crossing
  task automatic random_state();
    open_loss(0);
    tlp_lengths(1, 16);
    traffic(1, 16'($urandom), 16'($urandom));
    csr_write(12'h001, 32'(1 + $urandom_range(14)));
    csr_write(12'h002, 32'(32 + $urandom_range(900)));
    for (int k = 0; k < PORTS; k++) begin
      csr_write(port_register(k, 1), 32'(64 + $urandom_range(4000)));
      if ($urandom_range(3) == 0)
        csr_write(port_register(k, 0), 0);
    end
    core_cycles(1000);
  endtask

  // a single-cell TLP each way after a reset, both of which must arrive
  task automatic cell_through(logic [15:0] dut_pairs, logic [15:0] peer_pairs, string after);
    int waited;
    close_loss();
    source_dut.budget = 1;
    source_peer.budget = 1;
    traffic(1, dut_pairs, peer_pairs);
    core_cycles(20);
    waited = 20;
    while (waited < 3000 && (source_dut.busy() || source_peer.busy() || !outbound.drained() || !inbound.drained())) begin
      core_cycles(10);
      waited += 10;
    end
    if (waited >= 3000)
      fail($sformatf("a cell offered after %s did not arrive (%0d outbound and %0d inbound outstanding)", after,
                     outbound.outstanding(), inbound.outstanding()));
  endtask

  task automatic test_min_reset();
    logic [31:0] value;
    logic [31:0] expected;
    realtime reset_rise_time;
    realtime write_ack_time;
    int start;
    int count;
    int cells [PORTS];
    bit seen;

    // the peer sends INIT beats near the longest allowed interval
    peer.init_interval = 14;

    // every reset together from a random state
    random_state();
    dut_rst_pclk_n = '0;
    dut_rst_core_n = 1'b0;
    dut_rst_reg_n = 1'b0;
    #(RESET_MIN);
    dut_rst_pclk_n = '1;
    dut_rst_core_n = 1'b1;
    dut_rst_reg_n = 1'b1;
    check_defaults();
    traffic(1);
    wait_links(4'hf, 6000);
    csr_write(12'h002, 32'd64);
    cells_on_up_ports("every reset together");
    core_cycles(500);
    close_loss();
    core_cycles(100);

    // each reset alone
    for (int which = 0; which < 6; which++) begin
      open_loss(0);
      fork
        case (which)
          4: pulse_core_reset(RESET_MIN);
          5: pulse_reg_reset(RESET_MIN);
          default: pulse_pclk_reset(which, RESET_MIN);
        endcase
        read_after_rise(which, which < 4 ? port_register(which, 0) : 12'h000, value);
      join
      if (value != (which < 4 ? 32'd1 : 32'h4654_4531))
        fail($sformatf("register read right after reset %0d gives %h", which, value));
      wait_links(4'hf, 6000);
      csr_write(12'h002, 32'd64);
      core_cycles(500);
      close_loss();
      core_cycles(100);
    end
    drain(20000);

    // pclk0 reset, then a core reset, swept over the transmit crossing of one cell, which leaves
    // the top's pins about 9 core cycles after it was taken and frees its entry 3 cycles later
    csr_write(12'h001, 32'h1);
    peer.spray_enable = 4'h1;
    tlp_lengths(1, 1);
    for (int offset = 0; offset < 12; offset++) begin
      open_loss(1);
      source_dut.budget = 1;
      traffic(1, 16'h0001, 16'h0000);
      start = source_dut.sent_total;
      while (source_dut.sent_total == start)
        @(posedge core_clk);
      core_cycles(offset);
      pulse_pclk_reset(0, RESET_MIN);
      wait_links(4'hf, 6000);
      cell_through(16'h0001, 16'h0002, $sformatf("a pclk0 reset %0d cycles into a transmit crossing", offset));
    end
    for (int offset = 0; offset < 12; offset++) begin
      open_loss(0);
      source_dut.budget = 1;
      traffic(1, 16'h0001, 16'h0000);
      start = source_dut.sent_total;
      while (source_dut.sent_total == start)
        @(posedge core_clk);
      core_cycles(offset);
      pulse_core_reset(RESET_MIN);
      wait_links(4'hf, 6000);
      cell_through(16'h0001, 16'h0002, $sformatf("a core reset %0d cycles into a transmit crossing", offset));
    end

    // the same two resets over the receive crossing, which delivers a cell at tlp_out about 18 core
    // cycles after its first beat
    for (int offset = 0; offset < 18; offset++) begin
      open_loss(0);
      source_peer.budget = 1;
      traffic(1, 16'h0000, 16'h0002);
      seen = 0;
      while (!seen) begin
        @(posedge core_clk);
        seen = dut_rx_valid[0] && dut_rx_start[0] && beat_kind(dut_rx_data[0]) == KIND_CELL;
      end
      core_cycles(offset);
      pulse_core_reset(RESET_MIN);
      wait_links(4'hf, 6000);
      csr_write(12'h001, 32'h1);
      csr_write(12'h002, 32'd64);
      cell_through(16'h0001, 16'h0002, $sformatf("a core reset %0d cycles into a receive crossing", offset));
    end
    for (int offset = 0; offset < 18; offset++) begin
      open_loss(1);
      source_peer.budget = 1;
      traffic(1, 16'h0000, 16'h0002);
      seen = 0;
      while (!seen) begin
        @(posedge core_clk);
        seen = dut_rx_valid[0] && dut_rx_start[0] && beat_kind(dut_rx_data[0]) == KIND_CELL;
      end
      core_cycles(offset);
      pulse_pclk_reset(0, RESET_MIN);
      wait_links(4'hf, 6000);
      cell_through(16'h0001, 16'h0002, $sformatf("a pclk0 reset %0d cycles into a receive crossing", offset));
    end

    // pclk0 reset swept over the epoch's way after a core reset: the peer's answer crosses from
    // port 0 into core_clk as an event, and the adopted epoch crosses back into every port
    for (int offset = 0; offset < 16; offset++) begin
      open_loss(0);
      count = dut_inits[0];
      pulse_core_reset(RESET_MIN);
      wait_dut_init(0, count);
      seen = 0;
      while (!seen) begin
        @(posedge pclk0);
        seen = dut_rx_valid[0] && dut_rx_start[0] && beat_kind(dut_rx_data[0]) == KIND_INIT &&
               dut_rx_data[0][120] && dut_rx_data[0][117] == dut_phase[0];
      end
      core_cycles(offset);
      pulse_pclk_reset(0, RESET_MIN);
      wait_links(4'hf, 6000);
      cell_through(16'h0001, 16'h0002, $sformatf("a pclk0 reset %0d cycles after the answer to a core reset", offset));
    end
    source_dut.budget = -1;
    source_peer.budget = -1;
    csr_write(12'h001, 32'hf);
    peer.spray_enable = 4'hf;
    tlp_lengths(1, 16);
    traffic(1);

    // register reset swept over a register write, pclk0 reset over a counter read
    for (int offset = 0; offset < 6; offset++) begin
      fork
        csr_write(port_register(0, 1), 32'h0c0 + 32'(offset));
        begin
          @(posedge dut_csr_req);
          reg_cycles(offset);
          pulse_reg_reset(RESET_MIN);
          reset_rise_time = $realtime;
        end
      join
      write_ack_time = csr_ack_time;
      csr_read(port_register(0, 1), value);
      if (value != (write_ack_time > reset_rise_time ? 32'h0c0 + 32'(offset) : 32'h100))
        fail($sformatf("REPLAY_TIMEOUT %h after a write met a register reset %0d cycles in", value, offset));
    end
    csr_write(12'h002, 32'd64);
    for (int offset = 0; offset < 6; offset++) begin
      open_loss(1);
      fork
        csr_read(port_register(0, 6), value);
        begin
          @(posedge dut_csr_req);
          reg_cycles(offset);
          pulse_pclk_reset(0, RESET_MIN);
          reset_rise_time = $realtime;
        end
      join
      if (csr_ack_time > reset_rise_time && value > 16)
        fail($sformatf("CELLS_SENT %0d read across a pclk reset %0d cycles in", value, offset));
      wait_links(4'hf, 6000);
      core_cycles(300);
      close_loss();
    end

    // core reset swept over a read of STATUS, which is served after the reset with the cleared
    // state when it was not served before. A link takes an INIT round trip to come up again.
    for (int offset = 0; offset < 8; offset++) begin
      open_loss(0);
      fork
        csr_read(12'h003, value);
        begin
          @(posedge dut_csr_req);
          reg_cycles(offset);
          pulse_core_reset(RESET_MIN);
          reset_rise_time = $realtime;
        end
      join
      if (csr_ack_time > reset_rise_time + 4.0ns && (value[6] || value[3:0] != 0))
        fail($sformatf("STATUS %h read across a core reset %0d cycles in", value, offset));
      wait_links(4'hf, 6000);
      csr_write(12'h002, 32'd64);
      core_cycles(300);
      close_loss();
    end

    // register reset swept over a read of STATUS, which is held through the reset and served after it
    core_cycles(300);
    csr_read(12'h003, expected);
    for (int offset = 0; offset < 8; offset++) begin
      fork
        csr_read(12'h003, value);
        begin
          @(posedge dut_csr_req);
          reg_cycles(offset);
          pulse_reg_reset(RESET_MIN);
        end
      join
      if (value != expected)
        fail($sformatf("STATUS %h read across a register reset %0d cycles in, %h before", value, offset, expected));
    end

    // register reset swept over the transfer of a spray enable into core_clk. Every port must take
    // cells again under the default.
    for (int offset = 0; offset < 11; offset++) begin
      csr_write(12'h001, 32'h1);
      reg_cycles(offset);
      pulse_reg_reset(RESET_MIN);
      reg_cycles(20);
      for (int k = 0; k < PORTS; k++)
        cells[k] = dut_cells[k];
      core_cycles(300);
      for (int k = 1; k < PORTS; k++)
        if (dut_cells[k] == cells[k])
          fail($sformatf("port %0d took no cell after a register reset %0d cycles after a spray enable write", k,
                         offset));
    end
    csr_write(12'h002, 32'd64);

    // pclk0 reset swept over a write that disables link 0. The register side sends the value again
    // after the reset, and the link must stay in DOWN without an INIT until it is enabled again.
    for (int offset = 0; offset < 8; offset++) begin
      open_loss(1);
      fork
        csr_write(port_register(0, 0), 32'd0);
        begin
          @(posedge dut_csr_req);
          reg_cycles(offset);
          pulse_pclk_reset(0, RESET_MIN);
          count = dut_inits[0];
        end
      join
      core_cycles(200);
      if (dut_inits[0] != count)
        fail($sformatf("port 0 sent %0d INIT beats after a pclk reset %0d cycles into a write of link enable 0",
                       dut_inits[0] - count, offset));
      csr_read(port_register(0, 2), value);
      if (value != 0)
        fail($sformatf("port 0 STATUS %h after a pclk reset %0d cycles into a write of link enable 0", value, offset));
      csr_write(port_register(0, 0), 32'd1);
      wait_links(4'hf, 6000);
      core_cycles(200);
      close_loss();
    end
    wait_sent(400, 8000);
    drain(20000);
  endtask

  // every register
  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] first;
    int values [PORTS];
    int accepted [PORTS];
    int events;

    check_defaults();
    csr_expect(12'h003, {25'd0, 1'b1, peer.epoch, 4'hf}, "STATUS");
    csr_expect(12'h004, 0, "LOST");
    csr_expect(12'h005, 0, "DROPPED");
    csr_read(12'h006, value);
    if (value > 1)
      fail($sformatf("TUNNEL_RESETS reads %0d after the first epoch", value));
    for (int k = 0; k < PORTS; k++) begin
      csr_expect(port_register(k, 2), 32'd2, $sformatf("port %0d STATUS", k));
      for (int index = 3; index < 7; index++)
        csr_expect(port_register(k, index), 0, $sformatf("port %0d counter %0d", k, index));
    end

    // read and write, and each link enabled again. The peer sends an INIT in every cycle of INIT,
    // so trailing copies of its handshake reach the dut after it is UP and must not restart the link.
    peer.init_interval = 1;
    csr_write(12'h001, 32'hffff_fff5);
    csr_expect(12'h001, 32'h5, "CTRL written");
    csr_write(12'h001, 32'hf);
    csr_write(12'h002, 32'habcd_1234);
    csr_expect(12'h002, 32'h1234, "REORDER_TIMEOUT written");
    csr_write(12'h002, 32'h200);
    for (int k = 0; k < PORTS; k++) begin
      csr_write(port_register(k, 1), 32'hffff_f000 | 32'(k * 16 + 64));
      csr_expect(port_register(k, 1), 32'(k * 16 + 64), $sformatf("port %0d REPLAY_TIMEOUT written", k));
      csr_write(port_register(k, 1), 32'h100);
      csr_write(port_register(k, 0), 32'hffff_fffe);
      csr_expect(port_register(k, 0), 0, $sformatf("port %0d CTRL written", k));
      core_cycles(100);
      csr_expect(port_register(k, 2), 0, $sformatf("port %0d STATUS with the link disabled", k));
      events = peer.link_down_events[k];
      csr_write(port_register(k, 0), 32'h1);
      wait_links(4'hf, 6000);
      core_cycles(300);
      if (peer.link_down_events[k] == events)
        fail($sformatf("link %0d enabled again without an INIT exchange", k));
      if (peer.link_down_events[k] - events > 1)
        fail($sformatf("link %0d went down %0d times for one enable", k, peer.link_down_events[k] - events));
    end
    peer.init_interval = 8;

    // read-only registers ignore writes
    csr_write(12'h000, 32'h0);
    csr_expect(12'h000, 32'h4654_4531, "ID after a write");
    csr_write(12'h003, 32'h0);
    csr_expect(12'h003, {25'd0, 1'b1, peer.epoch, 4'hf}, "STATUS after a write");
    csr_write(port_register(2, 2), 32'h0);
    csr_expect(port_register(2, 2), 32'd2, "port 2 STATUS after a write");

    // blocks without registers
    for (int block = 5; block < 16; block++) begin
      csr_write(12'(block * 256 + block), 32'hffff_ffff);
      csr_expect(12'(block * 256 + block), 0, $sformatf("block %0d", block));
      csr_expect(12'(block * 256), 0, $sformatf("block %0d", block));
    end
    csr_expect(12'h001, 32'hf, "CTRL after writes to empty blocks");

    // counters from a known number of corrupted cells
    for (int k = 0; k < PORTS; k++)
      accepted[k] = peer.cells_accepted[k];
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(300);
    for (int i = 0; i < 3; i++) begin
      phy2.corrupt_next_cells[1] = 1;
      phy1.corrupt_next_cells[0] = 1;
      core_cycles(400);
    end
    drain(20000);
    csr_expect(port_register(2, 3), 32'd3, "port 2 CRC_ERRORS after three corrupted cells");
    csr_read(port_register(2, 4), value);
    if (int'(value) != peer.naks_received[2] || value == 0)
      fail($sformatf("port 2 NAKS_SENT %0d, the peer received %0d", value, peer.naks_received[2]));
    csr_read(port_register(1, 5), value);
    if (int'(value) < 1 || int'(value) > peer.naks_sent[1])
      fail($sformatf("port 1 REPLAYS %0d after %0d naks from the peer", value, peer.naks_sent[1]));
    port_counters(6, values);
    for (int k = 0; k < PORTS; k++)
      if (values[k] != peer.cells_accepted[k] - accepted[k])
        fail($sformatf("port %0d CELLS_SENT %0d, the peer accepted %0d", k, values[k],
                       peer.cells_accepted[k] - accepted[k]));
    if (sum4(values) != source_dut.sent_total)
      fail($sformatf("CELLS_SENT add up to %0d, the core sent %0d", sum4(values), source_dut.sent_total));
    csr_expect(12'h005, 32'd3, "DROPPED after three cells failed their CRC-32");

    // write to clear
    for (int index = 3; index < 7; index++) begin
      csr_write(port_register(2, index), 32'hffff_ffff);
      csr_expect(port_register(2, index), 0, $sformatf("port 2 counter %0d after a write", index));
    end
    csr_write(12'h005, 32'h1);
    csr_expect(12'h005, 0, "DROPPED after a write");

    // clearing a counter while it counts: the write wins and counting goes on
    traffic(1);
    core_cycles(400);
    for (int offset = 0; offset < 6; offset++) begin
      csr_read(port_register(0, 6), first);
      reg_cycles(offset);
      csr_write(port_register(0, 6), 0);
      csr_read(port_register(0, 6), value);
      if (value >= first || value > 60)
        fail($sformatf("CELLS_SENT %0d right after clearing it at %0d", value, first));
    end
    drain(20000);
    csr_expect(12'h004, 0, "LOST after error-free traffic");

    exact_counters();
    scan_clock();

    timeout_during_wait(9, 5251, 114, 703);
    timeout_during_wait(10, 581, 1918, 20);
    timeout_during_wait(11, 16'hffff, 5, 278);
  endtask

  // REORDER_TIMEOUT written while pair p waits at a gap. The peer loses the first of two cells and
  // sends the second, and the new value is written delay cycles after the second cell's header has
  // reached the dut. A lowered value that the wait has passed must skip within 10 reg_clk cycles of
  // the write's acknowledgement, and a raised one counts from the start of the wait, which is no
  // earlier than the lost cell's transfer at the peer. The wait begins within RELEASE_MARGIN of the
  // second cell's arrival, and that cell leaves tlp_out within RELEASE_MARGIN of the skip. The pair
  // then carries more traffic and drains with its credits back and no other cell skipped.
  localparam realtime RELEASE_MARGIN = 20.0ns;

  task automatic timeout_during_wait(int p, int old_value, int new_value, int delay);
    logic [31:0] lost;
    realtime taken;
    realtime arrived;
    realtime earliest;
    realtime latest;
    int start;
    int count;
    int waited;
    csr_write(12'h002, 32'(old_value));
    csr_read(12'h004, lost);
    open_loss(1);
    tlp_lengths(1, 1);
    peer.lose_cells[p] = 1;
    source_peer.budget = 2;
    start = source_peer.sent_total;
    count = arrivals[p];
    traffic(1, 16'h0000, 16'(1 << p));
    waited = 0;
    while (source_peer.sent_total == start && waited < 2000) begin
      @(posedge peer_core_clk);
      waited++;
    end
    taken = $realtime;
    waited = 0;
    while (arrivals[p] == count && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("the second cell of pair %0d never reached the dut", p));
    arrived = arrival_time[p];
    count = released[p];
    while ($realtime < arrived + 1.0ns * delay)
      @(posedge core_clk);
    if (released[p] != count)
      fail($sformatf("pair %0d skipped %.0f ns into its wait, before REORDER_TIMEOUT %0d was replaced by %0d",
                     p, release_time[p] - arrived, old_value, new_value));
    csr_write(12'h002, 32'(new_value));
    if (new_value < old_value) begin
      earliest = csr_request_time;
      latest = csr_ack_time + 40.0ns + RELEASE_MARGIN;
    end else begin
      earliest = taken + 1.0ns * new_value;
      latest = arrived + 1.0ns * new_value + 2.0 * RELEASE_MARGIN;
    end
    while (released[p] == count && $realtime < latest + 100.0ns)
      @(posedge core_clk);
    if (released[p] == count)
      fail($sformatf("pair %0d did not skip within %.0f ns of its wait, REORDER_TIMEOUT %0d written %0d cycles into it as %0d",
                     p, latest - arrived, old_value, delay, new_value));
    else if (release_time[p] < earliest || release_time[p] > latest)
      fail($sformatf("pair %0d skipped %.0f ns into its wait, REORDER_TIMEOUT %0d written %0d cycles into it as %0d (acknowledged at %.0f ns), expected from %.0f to %.0f ns",
                     p, release_time[p] - arrived, old_value, delay, new_value, csr_ack_time - arrived, earliest - arrived,
                     latest - arrived));
    else
      $display("reorder timeout %0d written as %0d after %0d cycles: pair %0d skipped %.0f ns after its cell arrived",
               old_value, new_value, delay, p, release_time[p] - arrived);
    // the default is in use before traffic resumes, since a timeout of a few cycles skips cells
    // that are only reordered across the links
    csr_write(12'h002, 32'h200);
    reg_cycles(10);
    close_loss();
    source_peer.budget = -1;
    tlp_lengths(1, 16);
    wait_sent(16, 2000);
    drain(20000);
    csr_expect(12'h004, lost + 1, $sformatf("LOST after one cell of pair %0d skipped", p));
  endtask

  function automatic int corrupt_pending();
    int total;
    total = 0;
    for (int d = 0; d < 2; d++)
      total += phy0.corrupt_next_cells[d] + phy1.corrupt_next_cells[d] + phy2.corrupt_next_cells[d] +
               phy3.corrupt_next_cells[d];
    return total;
  endfunction

  // one corrupted cell in each direction of every link per round, so every port counts past 16
  task automatic corrupt_rounds(int rounds);
    int waited;
    for (int round = 0; round < rounds; round++) begin
      phy0.corrupt_next_cells = '{1, 1};
      phy1.corrupt_next_cells = '{1, 1};
      phy2.corrupt_next_cells = '{1, 1};
      phy3.corrupt_next_cells = '{1, 1};
      waited = 0;
      while (waited < 3000 && corrupt_pending() != 0) begin
        core_cycles(10);
        waited += 10;
      end
      if (waited >= 3000)
        fail("a link carried no cell to corrupt");
      core_cycles(150);
    end
  endtask

  // the phy models skip the advance notice check and the beats while the dut leaves the scan clock
  task automatic phy_armed(bit on);
    phy0.armed = on;
    phy1.armed = on;
    phy2.armed = on;
    phy3.armed = on;
  endtask

  // register access timed on scan_clk while test_mode selects it at every clock root
  task automatic scan_csr_read(input logic [11:0] address, output logic [31:0] result);
    int waited;
    @(posedge scan_clk);
    #0.1;
    dut_csr_req = 1'b1;
    dut_csr_write = 1'b0;
    dut_csr_addr = address;
    waited = 0;
    do begin
      @(posedge scan_clk);
      waited++;
    end while (!dut_csr_ack && waited < 200);
    if (!dut_csr_ack)
      fail($sformatf("no csr_ack on scan_clk for a read of %h", address));
    result = dut_csr_rdata;
    #0.1;
    dut_csr_req = 1'b0;
  endtask

  always @(posedge scan_clk) begin
    if (test_mode)
      for (int k = 0; k < PORTS; k++)
        if (dut_tx_valid[k] === 1'b1 && dut_tx_start[k] && beat_crc16_ok(dut_tx_data[k]))
          scan_headers[k]++;
  end

  // functional clocks stopped, test_mode high and scan_en low: the dut runs on scan_clk alone. A phy
  // model stopped with its clock holds pipe_tx_ready as it was, so ready is held high meanwhile.
  task automatic scan_clock();
    logic [31:0] value;
    core_cycles(50);
    scan_phase = 1;
    phy_armed(0);
    functional_clocks_stopped = 1;
    #20.0ns;
    @(negedge scan_clk);
    test_mode = 1'b1;
    for (int k = 0; k < PORTS; k++)
      scan_headers[k] = 0;
    scan_csr_read(12'h000, value);
    if (value != 32'h4654_4531)
      fail($sformatf("ID read on scan_clk gives %h", value));
    scan_csr_read(12'h003, value);
    if (value != {25'd0, 1'b1, peer.epoch, 4'hf})
      fail($sformatf("STATUS read on scan_clk gives %h", value));
    for (int k = 0; k < PORTS; k++) begin
      scan_csr_read(port_register(k, 2), value);
      if (value != 32'd2)
        fail($sformatf("port %0d STATUS read on scan_clk gives %h", k, value));
    end
    repeat (100) @(posedge scan_clk);
    // an idle UP link carries the refresh of every head, about one HDR beat in three cycles
    for (int k = 0; k < PORTS; k++)
      if (scan_headers[k] < 10)
        fail($sformatf("port %0d sent %0d header beats in 100 scan_clk cycles", k, scan_headers[k]));
    $display("scan clock: header beats %0d %0d %0d %0d", scan_headers[0], scan_headers[1], scan_headers[2],
             scan_headers[3]);
    @(negedge scan_clk);
    test_mode = 1'b0;
    #20.0ns;
    functional_clocks_stopped = 0;
    core_cycles(20);
    scan_phase = 0;
    // the phy models give their advance notice again before they check it
    core_cycles(3);
    phy_armed(1);
    csr_expect(12'h003, {25'd0, 1'b1, peer.epoch, 4'hf}, "STATUS after the scan clock");
    traffic(1);
    core_cycles(500);
    drain(20000);
  endtask

  task automatic exact_counters();
    int waited;
    int values [PORTS];
    int naks [PORTS];
    int replays [PORTS];
    int accepted [PORTS];
    int cells;

    for (int k = 0; k < PORTS; k++) begin
      for (int index = 3; index < 7; index++)
        csr_write(port_register(k, index), 32'h1);
      naks[k] = peer.naks_received[k];
      replays[k] = peer.naks_sent[k];
      accepted[k] = peer.cells_accepted[k];
    end
    csr_write(12'h005, 32'h1);
    cells = source_dut.sent_total;
    tlp_lengths(1, 16);
    traffic(1);
    corrupt_rounds(18);
    drain(20000);
    for (int k = 0; k < PORTS; k++) begin
      csr_expect(port_register(k, 3), 32'd18, $sformatf("port %0d CRC_ERRORS after 18 corrupted cells", k));
      csr_expect(port_register(k, 4), 32'(peer.naks_received[k] - naks[k]), $sformatf("port %0d NAKS_SENT", k));
      csr_expect(port_register(k, 5), 32'(peer.naks_sent[k] - replays[k]),
                 $sformatf("port %0d REPLAYS after the peer's NAKs", k));
      csr_expect(port_register(k, 6), 32'(peer.cells_accepted[k] - accepted[k]), $sformatf("port %0d CELLS_SENT", k));
    end
    port_counters(6, values);
    if (sum4(values) != source_dut.sent_total - cells)
      fail($sformatf("CELLS_SENT add up to %0d, the core sent %0d", sum4(values), source_dut.sent_total - cells));
    csr_expect(12'h005, 32'd72, "DROPPED after 72 received cells failed their CRC-32");

    // each counter of each port clears alone and counts again from zero
    for (int k = 0; k < PORTS; k++) begin
      for (int index = 3; index < 7; index++) begin
        csr_write(port_register(k, index), 32'h0);
        csr_expect(port_register(k, index), 0, $sformatf("port %0d counter %0d after a clear", k, index));
      end
      naks[k] = peer.naks_received[k];
      replays[k] = peer.naks_sent[k];
    end
    traffic(1);
    corrupt_rounds(2);
    drain(20000);
    for (int k = 0; k < PORTS; k++) begin
      csr_expect(port_register(k, 3), 32'd2, $sformatf("port %0d CRC_ERRORS after a clear and 2 corrupted cells", k));
      csr_expect(port_register(k, 4), 32'(peer.naks_received[k] - naks[k]), $sformatf("port %0d NAKS_SENT", k));
      csr_expect(port_register(k, 5), 32'(peer.naks_sent[k] - replays[k]), $sformatf("port %0d REPLAYS", k));
    end

    // HDR and TAIL beats with a CRC-16 error on idle links, each dropped and counted once
    for (int k = 0; k < PORTS; k++)
      csr_write(port_register(k, 3), 32'h0);
    phy0.corrupt_next_singles[1] = 3;
    phy1.corrupt_next_singles[1] = 3;
    phy2.corrupt_next_singles[1] = 3;
    phy3.corrupt_next_singles[1] = 3;
    waited = 0;
    while (waited < 3000 && phy0.corrupt_next_singles[1] + phy1.corrupt_next_singles[1] +
           phy2.corrupt_next_singles[1] + phy3.corrupt_next_singles[1] != 0) begin
      core_cycles(10);
      waited += 10;
    end
    if (waited >= 3000)
      fail("an idle link carried no header-only beat to corrupt");
    core_cycles(100);
    for (int k = 0; k < PORTS; k++)
      csr_expect(port_register(k, 3), 32'd3, $sformatf("port %0d CRC_ERRORS after 3 corrupted header-only beats", k));
  endtask

  // long one-way tlps of one pair, long tlps beside short ones
  task automatic test_long_tlp();
    int others_start;
    int others;
    tlp_lengths(16, 16);
    source_dut.budget = 12;
    traffic(1, 16'h0080, 16'h0000);
    wait_sent(192, 20000);
    drain(20000);
    source_peer.budget = 12;
    traffic(1, 16'h0000, 16'h0200);
    wait_sent(192, 20000);
    drain(20000);
    source_dut.budget = -1;
    source_peer.budget = -1;

    tlp_lengths(1, 4);
    source_dut.long_pair = 0;
    source_peer.long_pair = 0;
    traffic(1);
    core_cycles(1000);
    others_start = outbound.delivered_total - outbound.delivered[0] + inbound.delivered_total - inbound.delivered[0];
    core_cycles(3000);
    others = outbound.delivered_total - outbound.delivered[0] + inbound.delivered_total - inbound.delivered[0] -
             others_start;
    $display("long tlps: other pairs %0d cells per kcycle in both directions, pair 0 %0d and %0d cells",
             others / 6, outbound.delivered[0], inbound.delivered[0]);
    if (others / 6 < 500)
      fail($sformatf("pairs beside a pair of long tlps move only %0d cells per kcycle", others / 6));
    if (outbound.delivered[0] < 100 || inbound.delivered[0] < 100)
      fail("pair 0 made little progress with long tlps");
    drain(20000);
    source_dut.long_pair = -1;
    source_peer.long_pair = -1;
  endtask

  // stale head updates over other ports
  task automatic test_stale_heads();
    credit_bound = 1;
    peer.stale_head_percent = 40;
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(2000);
    traffic(1, 16'h0100, 16'h0100);
    tlp_lengths(16, 16);
    wait_sent(400, 20000);
    drain(20000);
    peer.stale_head_percent = 0;

    // heads ahead of the next sequence are never applied, also right after a head of the same pair
    peer.ahead_head_percent = 40;
    peer.head_pair_only = 8;
    traffic(1, 16'h0100, 16'h0100);
    wait_sent(300, 20000);
    peer.head_pair_only = -1;
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(1500);
    drain(20000);
    peer.ahead_head_percent = 0;

    // each link alone, with the peer's heads carried only by TAIL beats
    peer.heads_in_tails = 1;
    for (int k = 0; k < PORTS; k++) begin
      link_up = 4'(1 << k);
      wait_links(4'(1 << k), 6000);
      tlp_lengths(1, 16);
      traffic(1, 16'hffff, 16'h0000);
      wait_sent(150, 6000);
      drain(20000);
    end
    peer.heads_in_tails = 0;
    link_up = '1;
    wait_links(4'hf, 6000);
    credit_bound = 0;
  endtask

  // every pair loses cells at the peer, once with a later cell present and once as its last cell
  task automatic lost_every_pair();
    logic [31:0] lost;
    logic [31:0] dropped;
    int missing;
    int start;
    int waited;
    csr_read(12'h004, lost);
    csr_read(12'h005, dropped);
    missing = inbound.missing_total;
    tlp_lengths(1, 1);
    for (int later = 0; later < 2; later++) begin
      open_loss(1);
      for (int p = 0; p < PAIRS; p++) begin
        peer.lose_cells[p] = 1;
        source_peer.budget = 1 + later;
        start = source_peer.sent_total;
        traffic(1, 16'h0000, 16'(1 << p));
        waited = 0;
        while (source_peer.sent_total < start + 1 + later && waited < 2000) begin
          core_cycles(1);
          waited++;
        end
        if (waited >= 2000)
          fail($sformatf("peer took no cell of pair %0d", p));
      end
      traffic(0, 16'h0000, 16'h0000);
      source_peer.budget = -1;
      core_cycles(2000);
      close_loss();

      // each round must be recovered on its own, the last cell of a pair by its tail alone
      csr_expect(12'h004, lost + 32'(16 * (later + 1)), $sformatf("LOST after %0d lost cells of every pair", later + 1));
      if (!source_peer.credits_full())
        fail($sformatf("peer credits not back after %0d lost cells of every pair", later + 1));
    end
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(300);
    drain(20000);
    csr_expect(12'h004, lost + 32'd32, "LOST after two lost cells of every pair");
    csr_expect(12'h005, dropped, "DROPPED after lost cells");
    if (inbound.missing_total - missing != 32)
      fail($sformatf("%0d cells missing at the core after two lost cells of every pair", inbound.missing_total - missing));
  endtask

  // each link alone carries the traffic both ways, its heads and tails, and a reset of its port
  task automatic test_ports_alone();
    csr_write(12'h002, 32'd64);
    peer.reorder_timeout = 16'd64;
    for (int k = 0; k < PORTS; k++) begin
      open_loss(1);
      link_up = 4'(1 << k);
      wait_links(4'(1 << k), 6000);
      tlp_lengths(1, 16);
      traffic(1);
      core_cycles(800);
      close_loss();
      core_cycles(700);
      open_loss(1);
      pulse_pclk_reset(k, RESET_MIN);
      tail_watch_count[k] = 0;
      tail_watch_pairs[k] = '0;
      tail_watch[k] = 1;
      wait_links(4'(1 << k), 6000);
      core_cycles(600);
      close_loss();
      // the owed tails come first, one for each pair
      tail_watch[k] = 0;
      if (tail_watch_count[k] != PAIRS || tail_watch_pairs[k] != 16'hffff)
        fail($sformatf("port %0d, alone up after its pclk reset, sent pairs %h in its first %0d TAIL beats", k,
                       tail_watch_pairs[k], tail_watch_count[k]));
      core_cycles(400);
      drain(20000);
      if (k == 3)
        lost_every_pair();
    end
    link_up = '1;
    wait_links(4'hf, 6000);
    traffic(1);
    core_cycles(500);
    drain(20000);
  endtask

  // dense idle patterns on pipe_tx_ready
  task automatic test_dense_ready();
    int naks;
    dense_ready(1);
    naks = peer_sum("naks_sent");
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(4000);
    drain(20000);
    dense_ready(0);
    if (peer_sum("naks_sent") != naks || peer_sum("crc_errors") != 0)
      fail($sformatf("peer saw %0d crc errors and sent %0d naks under dense idles", peer_sum("crc_errors"),
                     peer_sum("naks_sent") - naks));
  endtask

  // error-free traffic at the installed fifo depth
  task automatic test_clean();
    int values [PORTS];
    logic [31:0] value;
    tlp_lengths(1, 16);
    traffic(1);
    core_cycles(4000);
    drain(20000);
    if (peer_sum("naks_sent") != 0 || peer_sum("crc_errors") != 0 || peer_sum("replays") != 0)
      fail($sformatf("peer sent %0d naks, saw %0d crc errors and replayed %0d times", peer_sum("naks_sent"),
                     peer_sum("crc_errors"), peer_sum("replays")));
    for (int index = 3; index < 6; index++) begin
      port_counters(index, values);
      if (sum4(values) != 0)
        fail($sformatf("port counter %0d adds up to %0d in error-free traffic", index, sum4(values)));
    end
    port_counters(6, values);
    for (int k = 0; k < PORTS; k++)
      if (values[k] != peer.cells_accepted[k])
        fail($sformatf("port %0d CELLS_SENT %0d, the peer accepted %0d", k, values[k], peer.cells_accepted[k]));
    csr_expect(12'h004, 0, "LOST");
    csr_expect(12'h005, 0, "DROPPED");
    for (int k = 0; k < PORTS; k++)
      if (peer.link_down_events[k] != 0)
        fail($sformatf("link %0d went down %0d times in error-free traffic", k, peer.link_down_events[k]));
    $display("clean: %0d cells out, %0d in", outbound.delivered_total, inbound.delivered_total);
  endtask

  // watchdog
  initial begin
    #400us;
    $display("ERROR watchdog expired in %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("min_figure=%d", min_figure))
      ;
    void'($urandom(seed));
    source_dut.stream = 0;
    source_peer.stream = 1;
    outbound.stream = 0;
    inbound.stream = 1;
    sink_dut.name = 0;
    sink_peer.name = 1;
    phy0.port = 0;
    phy1.port = 1;
    phy2.port = 2;
    phy3.port = 3;
    check_crc_vectors();
    bring_up();

    case (test_name)
      "workload": test_workload();
      "errors": test_errors();
      "pclk_reset": test_pclk_reset();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "min_reset": test_min_reset();
      "registers": test_registers();
      "long_tlp": test_long_tlp();
      "stale_heads": test_stale_heads();
      "dense_ready": test_dense_ready();
      "clean": test_clean();
      "ports_alone": test_ports_alone();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    outbound.final_check();
    inbound.final_check();
    csr_expect(12'h000, 32'h4654_4531, "ID at the end");
    $display("%s: %0d cells out, %0d in, %0d errors, %0t", test_name, outbound.delivered_total,
             inbound.delivered_total, total_errors(), $time);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
