module port_credit_fifo #(
  parameter int WIDTH = 19,
  parameter int DEPTH = 4
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,    // synchronized, active low
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_run,      // both sides out of reset and cleared
  input  logic [WIDTH-1:0] wr_data,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,    // synchronized, active low
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  import fte_pkg::gray_from_binary;

  localparam int SLOT_W = $clog2(DEPTH);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(DEPTH - 1);

  // both clocks run near the same rate, so the reset handshake timing of the cell fifos applies
  localparam logic [3:0] HOLD_CYCLES  = 4'd15;
  localparam logic [3:0] CLEAR_CYCLES = 4'd6;

  logic [WIDTH-1:0] entry_data [DEPTH];

  // write side reset handshake
  logic [3:0] write_hold;
  logic       write_side_ready;
  logic       write_run;
  logic       write_clear;
  logic       read_side_ready_wr;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      write_hold       <= '0;
      write_side_ready <= 1'b0;
      write_run        <= 1'b0;
    end else begin
      if (write_hold != HOLD_CYCLES) begin
        write_hold <= write_hold + 4'd1;
      end
      write_side_ready <= write_hold == HOLD_CYCLES;
      write_run        <= write_side_ready & read_side_ready_wr;
    end
  end

  assign write_clear = !write_run && write_hold >= CLEAR_CYCLES;
  assign wr_run = write_run;

  // write pointer
  logic [2:0]        write_count;
  logic [2:0]        write_gray;
  logic [2:0]        full_gray;
  logic [SLOT_W-1:0] write_slot;
  logic [2:0]        read_gray_wr;
  logic              write_accept;
  logic [2:0]        write_count_next;

  assign wr_ready         = write_run && read_gray_wr != full_gray;
  assign write_accept     = wr_valid && wr_ready;
  assign write_count_next = write_count + 3'd1;

  always_ff @(posedge wr_clk) begin
    if (write_clear) begin
      write_count <= '0;
      write_gray  <= '0;
      full_gray   <= gray_from_binary(3'(-DEPTH));
      write_slot  <= '0;
    end else if (write_accept) begin
      write_count <= write_count_next;
      write_gray  <= gray_from_binary(write_count_next);
      full_gray   <= gray_from_binary(write_count_next - 3'(DEPTH));
      write_slot  <= write_slot == LAST_SLOT ? '0 : write_slot + 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (write_accept && write_slot == SLOT_W'(slot)) begin
        entry_data[slot] <= wr_data;
      end
    end
  end

  // read side reset handshake
  logic [3:0] read_hold;
  logic       read_side_ready;
  logic       read_run;
  logic       read_clear;
  logic       write_side_ready_rd;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      read_hold       <= '0;
      read_side_ready <= 1'b0;
      read_run        <= 1'b0;
    end else begin
      if (read_hold != HOLD_CYCLES) begin
        read_hold <= read_hold + 4'd1;
      end
      read_side_ready <= read_hold == HOLD_CYCLES;
      read_run        <= read_side_ready & write_side_ready_rd;
    end
  end

  assign read_clear = !read_run && read_hold >= CLEAR_CYCLES;

  // read pointer
  logic [2:0]        read_count;
  logic [2:0]        read_gray;
  logic [SLOT_W-1:0] read_slot;
  logic [2:0]        write_gray_rd;
  logic [2:0]        read_count_next;

  assign read_count_next = read_count + 3'd1;
  assign rd_valid        = read_run && read_gray != write_gray_rd;
  assign rd_data         = entry_data[read_slot];

  always_ff @(posedge rd_clk) begin
    if (read_clear) begin
      read_count <= '0;
      read_gray  <= '0;
      read_slot  <= '0;
    end else if (rd_valid && rd_ready) begin
      read_count <= read_count_next;
      read_gray  <= gray_from_binary(read_count_next);
      read_slot  <= read_slot == LAST_SLOT ? '0 : read_slot + 1'b1;
    end
  end

  // crossings
  sync_2ff u_read_side_ready_sync (
    .clk (wr_clk),
    .d   (read_side_ready),
    .q   (read_side_ready_wr)
  );

  sync_2ff u_write_side_ready_sync (
    .clk (rd_clk),
    .d   (write_side_ready),
    .q   (write_side_ready_rd)
  );

  for (genvar i = 0; i < 3; i++) begin : g_pointer_sync
    sync_2ff u_write_gray_sync (
      .clk (rd_clk),
      .d   (write_gray[i]),
      .q   (write_gray_rd[i])
    );

    sync_2ff u_read_gray_sync (
      .clk (wr_clk),
      .d   (read_gray[i]),
      .q   (read_gray_wr[i])
    );
  end

endmodule
