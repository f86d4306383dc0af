`timescale 1ns / 1ps

module x_check_tb;

  // reset length from the specification, the same 20 ns for every domain
  localparam realtime RESET_NS = 20.0;
  localparam realtime SETTLE_NS = 12.0;
  localparam int CYCLES = 400;

  logic pclk0 = 1'b0;
  logic pclk1 = 1'b0;
  logic pclk2 = 1'b0;
  logic pclk3 = 1'b0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_clk = 1'b0;

  logic rst_pclk0_n = 1'b0;
  logic rst_pclk1_n = 1'b0;
  logic rst_pclk2_n = 1'b0;
  logic rst_pclk3_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [13:0] scan_in = '0;
  logic [13:0] scan_out;

  logic [127:0] pipe0_tx_data;
  logic         pipe0_tx_valid;
  logic         pipe0_tx_start;
  logic [127:0] pipe1_tx_data;
  logic         pipe1_tx_valid;
  logic         pipe1_tx_start;
  logic [127:0] pipe2_tx_data;
  logic         pipe2_tx_valid;
  logic         pipe2_tx_start;
  logic [127:0] pipe3_tx_data;
  logic         pipe3_tx_valid;
  logic         pipe3_tx_start;

  logic         tlp_in_ready;
  logic [15:0]  tlp_in_credit;
  logic         tlp_out_valid;
  logic [511:0] tlp_out_data;
  logic [3:0]   tlp_out_pair;
  logic         tlp_out_first;
  logic         tlp_out_last;
  logic [5:0]   tlp_out_bytes;
  logic         tlp_out_lost;

  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [11:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  // clocks at their periods, with unrelated phases
  initial begin
    #0.10;
    forever #0.5 pclk0 = ~pclk0;
  end

  initial begin
    #0.35;
    forever #0.5 pclk1 = ~pclk1;
  end

  initial begin
    #0.60;
    forever #0.5 pclk2 = ~pclk2;
  end

  initial begin
    #0.85;
    forever #0.5 pclk3 = ~pclk3;
  end

  initial begin
    #0.20;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #0.55;
    forever #2.0 reg_clk = ~reg_clk;
  end

  initial begin
    #3.0;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // links trained, PHY always ready, nothing received, core idle
  fte_top dut (
    .pclk0          (pclk0),
    .pclk1          (pclk1),
    .pclk2          (pclk2),
    .pclk3          (pclk3),
    .core_clk       (core_clk),
    .reg_clk        (reg_clk),
    .scan_clk       (scan_clk),
    .rst_pclk0_n    (rst_pclk0_n),
    .rst_pclk1_n    (rst_pclk1_n),
    .rst_pclk2_n    (rst_pclk2_n),
    .rst_pclk3_n    (rst_pclk3_n),
    .rst_core_n     (rst_core_n),
    .rst_reg_n      (rst_reg_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .pipe0_tx_data  (pipe0_tx_data),
    .pipe0_tx_valid (pipe0_tx_valid),
    .pipe0_tx_start (pipe0_tx_start),
    .pipe0_tx_ready (1'b1),
    .pipe0_rx_data  (128'd0),
    .pipe0_rx_valid (1'b0),
    .pipe0_rx_start (1'b0),
    .pipe0_link_up  (1'b1),
    .pipe1_tx_data  (pipe1_tx_data),
    .pipe1_tx_valid (pipe1_tx_valid),
    .pipe1_tx_start (pipe1_tx_start),
    .pipe1_tx_ready (1'b1),
    .pipe1_rx_data  (128'd0),
    .pipe1_rx_valid (1'b0),
    .pipe1_rx_start (1'b0),
    .pipe1_link_up  (1'b1),
    .pipe2_tx_data  (pipe2_tx_data),
    .pipe2_tx_valid (pipe2_tx_valid),
    .pipe2_tx_start (pipe2_tx_start),
    .pipe2_tx_ready (1'b1),
    .pipe2_rx_data  (128'd0),
    .pipe2_rx_valid (1'b0),
    .pipe2_rx_start (1'b0),
    .pipe2_link_up  (1'b1),
    .pipe3_tx_data  (pipe3_tx_data),
    .pipe3_tx_valid (pipe3_tx_valid),
    .pipe3_tx_start (pipe3_tx_start),
    .pipe3_tx_ready (1'b1),
    .pipe3_rx_data  (128'd0),
    .pipe3_rx_valid (1'b0),
    .pipe3_rx_start (1'b0),
    .pipe3_link_up  (1'b1),
    .tlp_in_valid   (1'b0),
    .tlp_in_ready   (tlp_in_ready),
    .tlp_in_data    (512'd0),
    .tlp_in_pair    (4'd0),
    .tlp_in_first   (1'b0),
    .tlp_in_last    (1'b0),
    .tlp_in_bytes   (6'd0),
    .tlp_in_credit  (tlp_in_credit),
    .tlp_out_valid  (tlp_out_valid),
    .tlp_out_ready  (1'b1),
    .tlp_out_data   (tlp_out_data),
    .tlp_out_pair   (tlp_out_pair),
    .tlp_out_first  (tlp_out_first),
    .tlp_out_last   (tlp_out_last),
    .tlp_out_bytes  (tlp_out_bytes),
    .tlp_out_lost   (tlp_out_lost),
    .csr_req        (csr_req),
    .csr_ack        (csr_ack),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata)
  );

  // every reset released together after its minimum length
  initial begin
    #RESET_NS;
    rst_pclk0_n = 1'b1;
    rst_pclk1_n = 1'b1;
    rst_pclk2_n = 1'b1;
    rst_pclk3_n = 1'b1;
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
  end

  logic checking = 1'b0;
  int   unknowns = 0;
  int   samples = 0;
  int   beats = 0;

  initial begin
    #(RESET_NS + SETTLE_NS);
    checking = 1'b1;
  end

  string unknown_names[$];
  int    unknown_counts[$];

  task automatic check(input string name, input logic unknown);
    int index;
    if (checking) begin
      samples++;
      if (unknown) begin
        unknowns++;
        index = -1;
        foreach (unknown_names[i]) begin
          if (unknown_names[i] == name) begin
            index = i;
          end
        end
        if (index < 0) begin
          $display("X at %0.3f ns: %s", $realtime, name);
          unknown_names.push_back(name);
          unknown_counts.push_back(1);
        end else begin
          unknown_counts[index]++;
        end
      end
    end
  endtask

  // each output is sampled at its own clock, payload only while its valid is high
  always @(posedge pclk0) begin
    check("pipe0_tx_valid", $isunknown(pipe0_tx_valid));
    check("pipe0_tx_start", $isunknown(pipe0_tx_start));
    check("pipe0_tx_data", (pipe0_tx_valid === 1'b1) && $isunknown(pipe0_tx_data));
    beats += (checking && pipe0_tx_valid === 1'b1) ? 1 : 0;
  end

  always @(posedge pclk1) begin
    check("pipe1_tx_valid", $isunknown(pipe1_tx_valid));
    check("pipe1_tx_start", $isunknown(pipe1_tx_start));
    check("pipe1_tx_data", (pipe1_tx_valid === 1'b1) && $isunknown(pipe1_tx_data));
  end

  always @(posedge pclk2) begin
    check("pipe2_tx_valid", $isunknown(pipe2_tx_valid));
    check("pipe2_tx_start", $isunknown(pipe2_tx_start));
    check("pipe2_tx_data", (pipe2_tx_valid === 1'b1) && $isunknown(pipe2_tx_data));
  end

  always @(posedge pclk3) begin
    check("pipe3_tx_valid", $isunknown(pipe3_tx_valid));
    check("pipe3_tx_start", $isunknown(pipe3_tx_start));
    check("pipe3_tx_data", (pipe3_tx_valid === 1'b1) && $isunknown(pipe3_tx_data));
  end

  always @(posedge core_clk) begin
    check("tlp_in_ready", $isunknown(tlp_in_ready));
    check("tlp_in_credit", $isunknown(tlp_in_credit));
    check("tlp_out_valid", $isunknown(tlp_out_valid));
    check("tlp_out_pair", (tlp_out_valid === 1'b1) && $isunknown(tlp_out_pair));
    check("tlp_out_first", (tlp_out_valid === 1'b1) && $isunknown(tlp_out_first));
    check("tlp_out_last", (tlp_out_valid === 1'b1) && $isunknown(tlp_out_last));
    check("tlp_out_bytes", (tlp_out_valid === 1'b1) && $isunknown(tlp_out_bytes));
    check("tlp_out_lost", (tlp_out_valid === 1'b1) && $isunknown(tlp_out_lost));
    check("scan_out", $isunknown(scan_out));
  end

  always @(posedge reg_clk) begin
    check("csr_ack", $isunknown(csr_ack));
    check("csr_rdata", (csr_ack === 1'b1) && $isunknown(csr_rdata));
  end

  // a few register reads so that csr_ack and csr_rdata are seen in use
  int acks = 0;

  task automatic read_register(input logic [11:0] address);
    int wait_cycles;
    @(posedge reg_clk);
    #0.1;
    csr_addr = address;
    csr_req = 1'b1;
    wait_cycles = 0;
    while (csr_ack !== 1'b1 && wait_cycles < 100) begin
      @(posedge reg_clk);
      wait_cycles++;
    end
    if (csr_ack === 1'b1) begin
      acks++;
    end
    #0.1;
    csr_req = 1'b0;
    @(posedge reg_clk);
  endtask

  initial begin
    #(RESET_NS + SETTLE_NS + 40.0);
    read_register(12'h000);
    read_register(12'h003);
    read_register(12'h100);
    read_register(12'h302);
  end

  initial begin
    #(RESET_NS + SETTLE_NS);
    repeat (CYCLES) begin
      @(posedge reg_clk);
    end
    $display("register reads acknowledged: %0d of 4", acks);
    $display("port 0 beats sent: %0d", beats);
    foreach (unknown_names[i]) begin
      $display("X samples of %s: %0d", unknown_names[i], unknown_counts[i]);
    end
    $display("samples: %0d, unknown: %0d", samples, unknowns);
    if (unknowns == 0 && samples > 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
