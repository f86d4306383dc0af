module port_tx_fifo #(
  parameter int DEPTH = fte_pkg::FIFO_DEPTH
) (
  // core side
  input  logic                        core_clk,
  input  logic                        core_rst_n,    // synchronized, active low
  input  logic                        txc_valid,
  input  logic [fte_pkg::ENTRY_W-1:0] txc_data,
  input  logic [fte_pkg::TAG_W-1:0]   txc_tag,
  output logic [2:0]                  txc_level,
  output logic                        txc_ready,

  // pclk side
  input  logic                        pclk,
  input  logic                        pclk_rst_n,    // synchronized, active low
  input  logic                        scan_en,
  output logic                        rd_valid,
  output logic [fte_pkg::ENTRY_W-1:0] rd_data,
  output logic [fte_pkg::TAG_W-1:0]   rd_tag,
  input  logic                        rd_pop
);

  import fte_pkg::ENTRY_W;
  import fte_pkg::TAG_W;
  import fte_pkg::gray_from_binary;
  import fte_pkg::binary_from_gray;
  import fte_pkg::gray_step;

  localparam int SLOT_W = $clog2(DEPTH);
  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(DEPTH - 1);

  // A side that leaves reset keeps its ready flag low for HOLD_CYCLES, long enough for the
  // other side to see it, stop and clear its pointer, and for that pointer to cross back.
  // Its own pointer is cleared only CLEAR_CYCLES after reset, once the other side has stopped
  // reading it, so that a multi-bit jump of the pointer is never taken as an entry.
  localparam logic [3:0] HOLD_CYCLES  = 4'd15;
  localparam logic [3:0] CLEAR_CYCLES = 4'd6;

  // storage, written from the core side
  logic [ENTRY_W-1:0] entry_data [DEPTH];
  logic [TAG_W-1:0]   entry_tag  [DEPTH];

  // core side reset handshake
  logic [3:0] core_hold;
  logic       core_ready;
  logic       core_run;
  logic       core_clear;
  logic       pclk_ready_core;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_hold  <= '0;
      core_ready <= 1'b0;
      core_run   <= 1'b0;
    end else begin
      if (core_hold != HOLD_CYCLES) begin
        core_hold <= core_hold + 4'd1;
      end
      core_ready <= core_hold == HOLD_CYCLES;
      core_run   <= core_ready & pclk_ready_core;
    end
  end

  assign core_clear = !core_run && core_hold >= CLEAR_CYCLES;

  // write pointer
  logic [2:0]        write_count;
  logic [2:0]        write_gray;
  logic [2:0]        full_gray;
  logic [SLOT_W-1:0] write_slot;
  logic [2:0]        read_gray_core;
  logic              core_full;
  logic              core_open;
  logic              write_accept;
  logic [2:0]        write_count_next;

  // full compares Gray codes directly, to keep the row enables short
  assign core_full        = read_gray_core == full_gray;
  assign core_open        = core_run && !core_full;
  assign write_accept     = txc_valid && core_open;
  assign write_count_next = write_count + 3'd1;

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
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

  // The open row takes txc_data in every cycle, so the inputs need no staging register.
  // The row is unpublished until the write pointer passes it, so writes without txc_valid
  // are never read.
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_row
    logic               clk_row;
    logic [ENTRY_W-1:0] data;
    logic [TAG_W-1:0]   tag;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (core_open && write_slot == SLOT_W'(slot)),
      .test_enable (scan_en),
      .gated_clk   (clk_row)
    );

    always_ff @(posedge clk_row) begin
      data <= txc_data;
      tag  <= txc_tag;
    end

    assign entry_data[slot] = data;
    assign entry_tag[slot]  = tag;
  end

  // The level is the write pointer less the synchronized read pointer, so that a read reaches
  // tx_spray in the cycle after the synchronizer, and a write counts from the edge that stores
  // it. The subtraction is done a cycle early for every value that the read pointer can take:
  // each table entry is registered from the next values of core_run and the write pointer,
  // and the synchronized read pointer only selects one. txc_level is then the same in every
  // cycle as core_run ? write_count - binary_from_gray(read_gray_core) : 0, with one select
  // between the registers and the port (review P17).
  logic              core_run_next;
  logic [2:0]        write_count_hold;
  logic [7:0][2:0]   level_table;

  assign core_run_next    = core_rst_n && core_ready && pclk_ready_core;
  assign write_count_hold = core_clear ? 3'd0 : write_accept ? write_count_next : write_count;

  always_ff @(posedge core_clk) begin
    for (int read_value = 0; read_value < 8; read_value++) begin
      level_table[read_value] <= core_run_next
        ? write_count_hold - binary_from_gray(3'(read_value)) : 3'd0;
    end
  end

  assign txc_level = level_table[read_gray_core];

  assign txc_ready = core_run;

  // pclk side reset handshake
  logic [3:0] pclk_hold;
  logic       pclk_ready;
  logic       pclk_run;
  logic       pclk_clear;
  logic       core_ready_pclk;

  always_ff @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pclk_hold  <= '0;
      pclk_ready <= 1'b0;
      pclk_run   <= 1'b0;
    end else begin
      if (pclk_hold != HOLD_CYCLES) begin
        pclk_hold <= pclk_hold + 4'd1;
      end
      pclk_ready <= pclk_hold == HOLD_CYCLES;
      pclk_run   <= pclk_ready & core_ready_pclk;
    end
  end

  assign pclk_clear = !pclk_run && pclk_hold >= CLEAR_CYCLES;

  // read pointer
  logic [2:0]        read_count;
  logic [2:0]        read_gray;
  logic [2:0]        write_gray_pclk;
  logic [2:0]        read_count_next;

  assign read_count_next = read_count + 3'd1;
  assign rd_valid        = pclk_run && read_gray != write_gray_pclk;

  always_ff @(posedge pclk) begin
    if (pclk_clear) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (rd_pop && rd_valid) begin
      read_count <= read_count_next;
      read_gray  <= gray_from_binary(read_count_next);
    end
  end

  // read slot, one copy for each quarter of the entry
  // the select of the 283-bit read multiplexer reaches every bit, which one register can't drive
  // within a cycle. each copy counts on its own, so that synthesis keeps it as a register of its
  // own, and the last copy also selects the tag
  localparam int READ_COPIES = 4;
  localparam int SLICE_W = ENTRY_W / READ_COPIES;

  logic [SLOT_W-1:0] read_slot [READ_COPIES];

  for (genvar c = 0; c < READ_COPIES; c++) begin : g_read_slot
    always_ff @(posedge pclk) begin
      if (pclk_clear) begin
        read_slot[c] <= '0;
      end else if (rd_pop && rd_valid) begin
        read_slot[c] <= read_slot[c] == LAST_SLOT ? '0 : read_slot[c] + 1'b1;
      end
    end

    assign rd_data[c*SLICE_W +: SLICE_W] = entry_data[read_slot[c]][c*SLICE_W +: SLICE_W];
  end

  assign rd_tag = entry_tag[read_slot[READ_COPIES-1]];

`ifndef SYNTHESIS
  // The checks start once each side's reset has acted: a gate-level run starts
  // from random register contents, in which the run flags may already be set.
  bit core_reset_seen = 1'b0;
  bit pclk_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always @(posedge pclk) begin
    if (!pclk_rst_n) begin
      pclk_reset_seen <= 1'b1;
    end
  end

  // each published pointer moves by one gray step at most, and tx_spray never writes a full fifo
  assert property (@(posedge core_clk) disable iff (!core_run || !core_reset_seen) gray_step(write_gray, $past(write_gray)))
    else $error("transmit fifo write pointer changed more than one bit");

  assert property (@(posedge pclk) disable iff (!pclk_run || !pclk_reset_seen) gray_step(read_gray, $past(read_gray)))
    else $error("transmit fifo read pointer changed more than one bit");

  for (genvar c = 1; c < READ_COPIES; c++) begin : g_read_slot_check
    assert property (@(posedge pclk) disable iff (!pclk_reset_seen) read_slot[c] == read_slot[0])
      else $error("transmit fifo read slot copy %0d differs from the first", c);
  end

  assert property (@(posedge core_clk) disable iff (!core_run || !core_reset_seen) !(txc_valid && core_full))
    else $error("transmit fifo written while full");

  // the level table gives the level of the pointer registers in every cycle
  assert property (@(posedge core_clk) disable iff (!core_reset_seen)
                   txc_level == (core_run ? write_count - binary_from_gray(read_gray_core) : 3'd0))
    else $error("transmit fifo level differs from its pointers");
`endif

  // crossings
  sync_2ff u_pclk_ready_sync (
    .clk (core_clk),
    .d   (pclk_ready),
    .q   (pclk_ready_core)
  );

  sync_2ff u_core_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_pclk)
  );

  for (genvar i = 0; i < 3; i++) begin : g_pointer_sync
    sync_2ff u_write_gray_sync (
      .clk (pclk),
      .d   (write_gray[i]),
      .q   (write_gray_pclk[i])
    );

    sync_2ff u_read_gray_sync (
      .clk (core_clk),
      .d   (read_gray[i]),
      .q   (read_gray_core[i])
    );
  end

endmodule
