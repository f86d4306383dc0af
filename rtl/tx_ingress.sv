module tx_ingress
  import fte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              tlp_in_valid,
  output logic              tlp_in_ready,
  input  logic [CELL_W-1:0] tlp_in_data,
  input  logic [3:0]        tlp_in_pair,
  input  logic              tlp_in_first,
  input  logic              tlp_in_last,
  input  logic [5:0]        tlp_in_bytes,

  input  logic              port_available,

  output logic              cell_valid,
  output logic [CELL_W-1:0] cell_data,
  output logic [3:0]        cell_pair,
  output logic              cell_first,
  output logic              cell_last,
  output logic [5:0]        cell_bytes,
  input  logic              cell_pop
);

  localparam int INFO_W = 12;

  // pin registers, loaded every cycle
  logic              pin_valid;
  logic [CELL_W-1:0] pin_data;
  logic [INFO_W-1:0] pin_info;

  always_ff @(posedge clk) begin
    pin_valid <= tlp_in_valid;
    pin_data <= tlp_in_data;
    pin_info <= {tlp_in_pair, tlp_in_first, tlp_in_last, tlp_in_bytes};
  end

  // ready as driven in the previous cycle qualifies the pin register
  logic ready_q;
  logic ready_last;
  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_last <= 1'b0;
    end else begin
      ready_last <= ready_q;
    end
  end

  assign held = pin_valid & ready_last;

  // two-entry skid buffer behind the pin register
  logic [CELL_W-1:0] buffer_data [2];
  logic [INFO_W-1:0] buffer_info [2];
  logic              write_ptr;
  logic              read_ptr;
  logic [1:0]        count;
  logic [1:0]        next_count;
  logic              from_buffer;
  logic              bypass;

  assign bypass = ~from_buffer & held & cell_pop;

  // an entry is written whenever the pin register holds a cell, and kept only without bypass
  for (genvar k = 0; k < 2; k++) begin : g_buffer
    logic              clk_entry;
    logic [CELL_W-1:0] data;
    logic [INFO_W-1:0] info;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (held & (write_ptr == 1'(k))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= pin_data;
      info <= pin_info;
    end

    assign buffer_data[k] = data;
    assign buffer_info[k] = info;
  end

  logic push;
  logic pop_buffer;

  assign push = held & ~bypass;
  assign pop_buffer = cell_pop & from_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (pop_buffer) begin
        read_ptr <= ~read_ptr;
      end
      count <= next_count;
    end
  end

  // head of the queue, with its pair kept in a register of its own for the credit lookup
  logic [7:0]        head_info;
  logic [3:0]        buffer_pair;
  logic              next_read_ptr;

  assign next_read_ptr = pop_buffer ? ~read_ptr : read_ptr;
  assign next_count = count + {1'b0, push} - {1'b0, pop_buffer};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      from_buffer <= 1'b0;
    end else begin
      from_buffer <= next_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (held & (write_ptr == next_read_ptr)) begin
      buffer_pair <= pin_info[11:8];
    end else begin
      buffer_pair <= buffer_info[next_read_ptr][11:8];
    end
  end

  assign cell_valid = from_buffer | held;
  assign cell_data = from_buffer ? buffer_data[read_ptr] : pin_data;
  assign head_info = from_buffer ? buffer_info[read_ptr][7:0] : pin_info[7:0];
  assign cell_pair = from_buffer ? buffer_pair : pin_info[11:8];
  assign cell_first = head_info[7];
  assign cell_last = head_info[6];
  assign cell_bytes = head_info[5:0];

  // ready is registered, so a cell can still arrive in the pin register and another in the
  // cycle after ready falls. it is raised only when both would find room
  logic [2:0] committed;

  assign committed = {1'b0, count} + {2'b0, held} + {2'b0, ready_q} - {2'b0, cell_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= port_available & (committed <= 3'd1);
    end
  end

  assign tlp_in_ready = ready_q;

endmodule
