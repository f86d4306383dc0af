module top_csr
  import fte_pkg::*;
(
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   csr_req,
  output logic                   csr_ack,
  input  logic                   csr_write,
  input  logic [11:0]            csr_addr,
  input  logic [31:0]            csr_wdata,
  output logic [31:0]            csr_rdata,

  output logic [PORTS-1:0]       port_csr_req,
  output logic                   port_csr_write,
  output logic [3:0]             port_csr_addr,
  output logic [31:0]            port_csr_wdata,
  input  logic [PORTS-1:0]       port_csr_ack,
  input  logic [PORTS-1:0][31:0] port_csr_rdata,

  input  logic                   core_clk,
  input  logic                   core_rst_n,

  output logic [PORTS-1:0]       cfg_spray_enable,
  output logic [15:0]            cfg_reorder_timeout,

  input  logic [PORTS-1:0]       stat_link_up,
  input  logic [1:0]             stat_epoch,
  input  logic                   stat_epoch_valid,
  input  logic [11:0]            ev_lost,
  input  logic [2:0]             ev_dropped_merge,
  input  logic                   ev_dropped_write,
  input  logic                   ev_tunnel_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4654_4531;
  localparam logic [3:0]  CTRL_RESET = 4'hF;
  localparam logic [15:0] TIMEOUT_RESET = 16'h0200;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_TIMEOUT = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_LOST = 8'h04;
  localparam logic [7:0] ADDR_DROPPED = 8'h05;
  localparam logic [7:0] ADDR_TUNNEL_RESETS = 8'h06;

  // register port pins
  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;

  always_ff @(posedge reg_clk) begin
    req_q <= csr_req;
    write_q <= csr_write;
    addr_q <= csr_addr;
    wdata_q <= csr_wdata;
  end

  // access decode
  logic       top_block;
  logic       port_block;
  logic [1:0] port_index;
  logic       core_register;
  logic [3:0] block;

  assign block = addr_q[11:8];
  assign top_block = block == 4'd0;
  assign port_block = (block >= 4'd1) & (block <= 4'(PORTS)) & (addr_q[7:4] == 4'd0);
  assign port_index = 2'(block - 4'd1);
  assign core_register = top_block & (addr_q[7:0] >= ADDR_STATUS) & (addr_q[7:0] <= ADDR_TUNNEL_RESETS);

  // access sequence
  typedef enum logic [1:0] {
    IDLE,
    PORT,
    CORE,
    RELEASE
  } state_t;

  state_t      state;
  logic [3:0]  ctrl;
  logic [15:0] timeout;
  logic [31:0] local_data;

  always_comb begin
    case (addr_q[7:0])
      ADDR_ID: local_data = ID_VALUE;
      ADDR_CTRL: local_data = {28'b0, ctrl};
      ADDR_TIMEOUT: local_data = {16'b0, timeout};
      default: local_data = 32'b0;
    endcase
  end

  // status and counter requests into core_clk, four-phase
  logic        core_req;
  logic        core_clear;
  logic [1:0]  core_select;
  logic        core_ack_sync;
  logic        core_ack;
  logic [31:0] core_resp;
  logic        core_idle;

  assign core_idle = ~core_req & ~core_ack_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      csr_ack <= 1'b0;
      csr_rdata <= 32'b0;
      port_csr_req <= '0;
      core_req <= 1'b0;
      ctrl <= CTRL_RESET;
      timeout <= TIMEOUT_RESET;
    end else begin
      csr_ack <= 1'b0;
      csr_rdata <= 32'b0;
      case (state)
        IDLE: begin
          if (req_q) begin
            if (port_block) begin
              port_csr_req[port_index] <= 1'b1;
              state <= PORT;
            end else if (core_register) begin
              if (core_idle) begin
                core_req <= 1'b1;
                state <= CORE;
              end
            end else begin
              if (write_q & top_block & (addr_q[7:0] == ADDR_CTRL)) begin
                ctrl <= wdata_q[3:0];
              end
              if (write_q & top_block & (addr_q[7:0] == ADDR_TIMEOUT)) begin
                timeout <= wdata_q[15:0];
              end
              csr_ack <= 1'b1;
              csr_rdata <= (write_q | ~top_block) ? 32'b0 : local_data;
              state <= RELEASE;
            end
          end
        end
        PORT: begin
          if ((port_csr_ack & port_csr_req) != '0) begin
            port_csr_req <= '0;
            csr_ack <= 1'b1;
            csr_rdata <= write_q ? 32'b0 : port_csr_rdata[port_index];
            state <= RELEASE;
          end
        end
        CORE: begin
          if (core_ack_sync) begin
            core_req <= 1'b0;
            csr_ack <= 1'b1;
            csr_rdata <= write_q ? 32'b0 : core_resp;
            state <= RELEASE;
          end
        end
        RELEASE: begin
          if (!req_q) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields stay stable from the rise of core_req to the fall of core_ack
  always_ff @(posedge reg_clk) begin
    if (state == IDLE) begin
      core_clear <= write_q & (addr_q[7:0] != ADDR_STATUS);
      case (addr_q[7:0])
        ADDR_LOST: core_select <= 2'd1;
        ADDR_DROPPED: core_select <= 2'd2;
        ADDR_TUNNEL_RESETS: core_select <= 2'd3;
        default: core_select <= 2'd0;
      endcase
      port_csr_write <= write_q;
      port_csr_addr <= addr_q[3:0];
      port_csr_wdata <= wdata_q;
    end
  end

  sync_2ff u_core_ack_sync (
    .clk (reg_clk),
    .d   (core_ack),
    .q   (core_ack_sync)
  );

  // configuration into core_clk, resent whenever the previous transfer is acknowledged
  logic        config_toggle;
  logic        config_ack_sync;
  logic [3:0]  config_ctrl;
  logic [15:0] config_timeout;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      config_toggle <= 1'b0;
      config_ctrl <= CTRL_RESET;
      config_timeout <= TIMEOUT_RESET;
    end else if (config_ack_sync == config_toggle) begin
      config_toggle <= ~config_toggle;
      config_ctrl <= ctrl;
      config_timeout <= timeout;
    end
  end

  logic config_toggle_sync;
  logic config_ack;

  sync_2ff u_config_sync (
    .clk (core_clk),
    .d   (config_toggle),
    .q   (config_toggle_sync)
  );

  sync_2ff u_config_ack_sync (
    .clk (reg_clk),
    .d   (config_ack),
    .q   (config_ack_sync)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      cfg_spray_enable <= CTRL_RESET;
      cfg_reorder_timeout <= TIMEOUT_RESET;
    end else if (config_toggle_sync != config_ack) begin
      config_ack <= config_toggle_sync;
      cfg_spray_enable <= config_ctrl;
      cfg_reorder_timeout <= config_timeout;
    end
  end

  // core side of the status and counter requests
  logic core_req_sync;

  sync_2ff u_core_req_sync (
    .clk (core_clk),
    .d   (core_req),
    .q   (core_req_sync)
  );

  logic        serve;
  logic [31:0] status_value;
  logic [31:0] lost_count;
  logic [31:0] dropped_count;
  logic [15:0] tunnel_reset_count;

  assign serve = core_req_sync & ~core_ack;

  always_ff @(posedge core_clk) begin
    status_value <= {25'b0, stat_epoch_valid, stat_epoch, stat_link_up};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
      core_resp <= 32'b0;
    end else begin
      if (serve) begin
        core_ack <= 1'b1;
        case (core_select)
          2'd0: core_resp <= status_value;
          2'd1: core_resp <= lost_count;
          2'd2: core_resp <= dropped_count;
          default: core_resp <= {16'b0, tunnel_reset_count};
        endcase
      end else if (!core_req_sync) begin
        core_ack <= 1'b0;
      end
    end
  end

  // counters, increments registered first
  logic [11:0] lost_step;
  logic [2:0]  dropped_step;
  logic        tunnel_reset_step;
  logic        clear_lost;
  logic        clear_dropped;
  logic        clear_tunnel_resets;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lost_step <= 12'd0;
      dropped_step <= 3'd0;
      tunnel_reset_step <= 1'b0;
    end else begin
      lost_step <= ev_lost;
      dropped_step <= ev_dropped_merge + {2'b0, ev_dropped_write};
      tunnel_reset_step <= ev_tunnel_reset;
    end
  end

  assign clear_lost = serve & core_clear & (core_select == 2'd1);
  assign clear_dropped = serve & core_clear & (core_select == 2'd2);
  assign clear_tunnel_resets = serve & core_clear & (core_select == 2'd3);

  // the 32-bit counters add into their low 12 bits and carry into the high 20 bits one cycle
  // later, to keep the adder short. a read adds a carry still in flight
  logic [12:0] lost_low_sum;
  logic [12:0] dropped_low_sum;
  logic [16:0] tunnel_reset_sum;
  logic [11:0] lost_low;
  logic [19:0] lost_high;
  logic        lost_carry;
  logic        lost_full;
  logic [11:0] dropped_low;
  logic [19:0] dropped_high;
  logic        dropped_carry;
  logic        dropped_full;

  assign lost_low_sum = {1'b0, lost_low} + {1'b0, lost_step};
  assign dropped_low_sum = {1'b0, dropped_low} + {10'b0, dropped_step};
  assign tunnel_reset_sum = {1'b0, tunnel_reset_count} + {16'b0, tunnel_reset_step};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_lost) begin
      lost_low <= 12'd0;
      lost_high <= 20'd0;
      lost_carry <= 1'b0;
      lost_full <= 1'b0;
    end else if (!lost_full) begin
      lost_low <= lost_low_sum[11:0];
      lost_carry <= lost_low_sum[12];
      lost_high <= lost_high + {19'b0, lost_carry};
      lost_full <= lost_carry & (lost_high == 20'hF_FFFF);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_dropped) begin
      dropped_low <= 12'd0;
      dropped_high <= 20'd0;
      dropped_carry <= 1'b0;
      dropped_full <= 1'b0;
    end else if (!dropped_full) begin
      dropped_low <= dropped_low_sum[11:0];
      dropped_carry <= dropped_low_sum[12];
      dropped_high <= dropped_high + {19'b0, dropped_carry};
      dropped_full <= dropped_carry & (dropped_high == 20'hF_FFFF);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear_tunnel_resets) begin
      tunnel_reset_count <= 16'd0;
    end else if (!tunnel_reset_sum[16]) begin
      tunnel_reset_count <= tunnel_reset_sum[15:0];
    end
  end

  logic [20:0] lost_high_read;
  logic [20:0] dropped_high_read;

  assign lost_high_read = {1'b0, lost_high} + {20'b0, lost_carry};
  assign dropped_high_read = {1'b0, dropped_high} + {20'b0, dropped_carry};
  assign lost_count = (lost_full | lost_high_read[20]) ? 32'hFFFF_FFFF : {lost_high_read[19:0], lost_low};
  assign dropped_count = (dropped_full | dropped_high_read[20]) ? 32'hFFFF_FFFF : {dropped_high_read[19:0], dropped_low};

endmodule
