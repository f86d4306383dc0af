module port_csr (
  // register side
  input  logic        reg_clk,
  input  logic        reg_rst_n,    // synchronized, active low
  input  logic        csr_req,
  output logic        csr_ack,
  input  logic        csr_write,
  input  logic [3:0]  csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] csr_rdata,

  // pclk side
  input  logic        pclk,
  input  logic        pclk_rst_n,   // synchronized, active low
  output logic        cfg_link_enable,
  output logic [11:0] cfg_replay_timeout,
  input  logic [1:0]  stat_link_state,
  input  logic        ev_crc_error,
  input  logic        ev_nak_sent,
  input  logic        ev_replay,
  input  logic        ev_cell_sent
);

  localparam logic [3:0] ADDR_CTRL           = 4'h0;
  localparam logic [3:0] ADDR_REPLAY_TIMEOUT = 4'h1;
  localparam logic [3:0] ADDR_STATUS         = 4'h2;
  localparam logic [3:0] ADDR_CRC_ERRORS     = 4'h3;
  localparam logic [3:0] ADDR_NAKS_SENT      = 4'h4;
  localparam logic [3:0] ADDR_REPLAYS        = 4'h5;
  localparam logic [3:0] ADDR_CELLS_SENT     = 4'h6;

  localparam logic        DEFAULT_LINK_ENABLE    = 1'b1;
  localparam logic [11:0] DEFAULT_REPLAY_TIMEOUT = 12'h100;

  // Each side holds its ready flag low after reset until the other side has seen it, stopped
  // and cleared its toggle, and that toggle has crossed back. reg_clk is a quarter of pclk, so
  // the pclk side waits 40 cycles and clears its toggle only after 24, when the register side
  // has stopped sampling it.
  localparam logic [3:0] REG_HOLD_CYCLES   = 4'd8;
  localparam logic [3:0] REG_CLEAR_CYCLES  = 4'd3;
  localparam logic [5:0] PCLK_HOLD_CYCLES  = 6'd40;
  localparam logic [5:0] PCLK_CLEAR_CYCLES = 6'd24;

  // register side reset handshake
  logic [3:0] reg_hold;
  logic       reg_ready;
  logic       reg_run;
  logic       reg_clear;
  logic       pclk_ready_reg;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_hold  <= '0;
      reg_ready <= 1'b0;
      reg_run   <= 1'b0;
    end else begin
      if (reg_hold != REG_HOLD_CYCLES) begin
        reg_hold <= reg_hold + 4'd1;
      end
      reg_ready <= reg_hold == REG_HOLD_CYCLES;
      reg_run   <= reg_ready & pclk_ready_reg;
    end
  end

  assign reg_clear = !reg_run && reg_hold >= REG_CLEAR_CYCLES;

  // request decode
  logic pclk_register;
  logic counter_register;
  logic config_register;
  logic needs_transfer;

  assign config_register  = csr_addr == ADDR_CTRL || csr_addr == ADDR_REPLAY_TIMEOUT;
  assign counter_register = csr_addr >= ADDR_CRC_ERRORS && csr_addr <= ADDR_CELLS_SENT;
  assign pclk_register    = csr_addr == ADDR_STATUS || counter_register;
  assign needs_transfer   = csr_write ? config_register || counter_register : pclk_register;

  // register side control
  logic        ctrl_link_enable;
  logic [11:0] ctrl_replay_timeout;
  logic        config_stale;
  logic        busy;
  logic        busy_access;
  logic        request_toggle;
  logic        request_read;
  logic        request_clear;
  logic [2:0]  request_addr;
  logic        request_link_enable;
  logic [11:0] request_replay_timeout;
  logic        acknowledge_reg;
  logic [31:0] read_hold;
  logic        start_push;
  logic        take_request;
  logic        next_link_enable;
  logic [11:0] next_replay_timeout;
  logic [31:0] local_read_data;

  assign start_push   = !busy && reg_run && config_stale;
  assign take_request = !busy && !start_push && reg_ready && csr_req && !csr_ack;

  assign next_link_enable    = csr_write && csr_addr == ADDR_CTRL ? csr_wdata[0] : ctrl_link_enable;
  assign next_replay_timeout = csr_write && csr_addr == ADDR_REPLAY_TIMEOUT ? csr_wdata[11:0] : ctrl_replay_timeout;

  always_comb begin
    case (csr_addr)
      ADDR_CTRL:           local_read_data = {31'd0, ctrl_link_enable};
      ADDR_REPLAY_TIMEOUT: local_read_data = {20'd0, ctrl_replay_timeout};
      default:             local_read_data = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ctrl_link_enable    <= DEFAULT_LINK_ENABLE;
      ctrl_replay_timeout <= DEFAULT_REPLAY_TIMEOUT;
    end else if (take_request) begin
      ctrl_link_enable    <= next_link_enable;
      ctrl_replay_timeout <= next_replay_timeout;
    end
  end

  // the configuration is sent again whenever the pclk side comes back into service
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n || !reg_run) begin
      config_stale <= 1'b1;
    end else if (start_push || take_request && needs_transfer) begin
      config_stale <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      busy        <= 1'b0;
      busy_access <= 1'b0;
      csr_ack     <= 1'b0;
      csr_rdata   <= '0;
    end else begin
      csr_ack   <= 1'b0;
      csr_rdata <= '0;
      if (start_push) begin
        busy        <= 1'b1;
        busy_access <= 1'b0;
      end else if (take_request) begin
        if (reg_run && needs_transfer) begin
          busy        <= 1'b1;
          busy_access <= 1'b1;
        end else begin
          csr_ack   <= 1'b1;
          csr_rdata <= csr_write ? '0 : local_read_data;
        end
      end else if (busy && acknowledge_reg == request_toggle) begin
        busy      <= 1'b0;
        csr_ack   <= busy_access;
        csr_rdata <= busy_access && request_read ? read_hold : '0;
      end else if (busy && !reg_run) begin
        // the pclk side went into reset: the access completes as if to a register in reset
        busy      <= 1'b0;
        csr_ack   <= busy_access;
      end
    end
  end

  // request held stable from its toggle until the next one
  always_ff @(posedge reg_clk) begin
    if (reg_clear) begin
      request_toggle <= 1'b0;
    end else if (start_push || take_request && reg_run && needs_transfer) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start_push) begin
      request_read           <= 1'b0;
      request_clear          <= 1'b0;
      request_link_enable    <= ctrl_link_enable;
      request_replay_timeout <= ctrl_replay_timeout;
    end else if (take_request && reg_run && needs_transfer) begin
      request_read           <= !csr_write;
      request_clear          <= csr_write && counter_register;
      request_addr           <= csr_addr[2:0];
      request_link_enable    <= next_link_enable;
      request_replay_timeout <= next_replay_timeout;
    end
  end

  // pclk side reset handshake
  logic [5:0] pclk_hold;
  logic       pclk_ready;
  logic       pclk_run;
  logic       pclk_clear;
  logic       reg_ready_pclk;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pclk_hold  <= '0;
      pclk_ready <= 1'b0;
      pclk_run   <= 1'b0;
    end else begin
      if (pclk_hold != PCLK_HOLD_CYCLES) begin
        pclk_hold <= pclk_hold + 6'd1;
      end
      pclk_ready <= pclk_hold == PCLK_HOLD_CYCLES;
      pclk_run   <= pclk_ready & reg_ready_pclk;
    end
  end

  assign pclk_clear = !pclk_run && pclk_hold >= PCLK_CLEAR_CYCLES;

  // request service
  logic request_pclk;
  logic acknowledge_toggle;
  logic serve;
  logic clear_crc_errors;
  logic clear_naks_sent;
  logic clear_replays;
  logic clear_cells_sent;

  assign serve            = pclk_run && request_pclk != acknowledge_toggle;
  assign clear_crc_errors = serve && request_clear && request_addr == ADDR_CRC_ERRORS[2:0];
  assign clear_naks_sent  = serve && request_clear && request_addr == ADDR_NAKS_SENT[2:0];
  assign clear_replays    = serve && request_clear && request_addr == ADDR_REPLAYS[2:0];
  assign clear_cells_sent = serve && request_clear && request_addr == ADDR_CELLS_SENT[2:0];

  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      acknowledge_toggle <= 1'b0;
    end else if (serve) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  // the link stays disabled after a pclk reset until the register side sends its values
  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      cfg_link_enable    <= 1'b0;
      cfg_replay_timeout <= DEFAULT_REPLAY_TIMEOUT;
    end else if (serve) begin
      cfg_link_enable    <= request_link_enable;
      cfg_replay_timeout <= request_replay_timeout;
    end
  end

  // counters; a clear in the cycle of an event wins
  logic [15:0] crc_errors;
  logic [15:0] naks_sent;
  logic [15:0] replays;
  logic [31:0] cells_sent;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      crc_errors <= '0;
      naks_sent  <= '0;
      replays    <= '0;
      cells_sent <= '0;
    end else begin
      if (clear_crc_errors) begin
        crc_errors <= '0;
      end else if (ev_crc_error && crc_errors != '1) begin
        crc_errors <= crc_errors + 16'd1;
      end

      if (clear_naks_sent) begin
        naks_sent <= '0;
      end else if (ev_nak_sent && naks_sent != '1) begin
        naks_sent <= naks_sent + 16'd1;
      end

      if (clear_replays) begin
        replays <= '0;
      end else if (ev_replay && replays != '1) begin
        replays <= replays + 16'd1;
      end

      if (clear_cells_sent) begin
        cells_sent <= '0;
      end else if (ev_cell_sent) begin
        cells_sent <= cells_sent + 32'd1;
      end
    end
  end

  // read capture, held until the next request
  always_ff @(posedge pclk) begin
    if (serve && request_read) begin
      case (request_addr)
        ADDR_STATUS[2:0]:     read_hold <= {30'd0, stat_link_state};
        ADDR_CRC_ERRORS[2:0]: read_hold <= {16'd0, crc_errors};
        ADDR_NAKS_SENT[2:0]:  read_hold <= {16'd0, naks_sent};
        ADDR_REPLAYS[2:0]:    read_hold <= {16'd0, replays};
        ADDR_CELLS_SENT[2:0]: read_hold <= cells_sent;
        default:              read_hold <= '0;
      endcase
    end
  end

  // crossings
  sync_2ff u_pclk_ready_sync (
    .clk (reg_clk),
    .d   (pclk_ready),
    .q   (pclk_ready_reg)
  );

  sync_2ff u_reg_ready_sync (
    .clk (pclk),
    .d   (reg_ready),
    .q   (reg_ready_pclk)
  );

  sync_2ff u_request_sync (
    .clk (pclk),
    .d   (request_toggle),
    .q   (request_pclk)
  );

  sync_2ff u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_reg)
  );

endmodule
