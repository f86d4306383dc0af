module reorder_buffer
  import fte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [1:0]                  epoch,
  input  logic                        epoch_valid,
  input  logic                        flush,

  // cells from rx_merge
  input  logic                        cell_valid,
  input  logic [CELL_W-1:0]           cell_data,
  input  logic [1:0]                  cell_epoch,
  input  logic [3:0]                  cell_pair,
  input  logic [SEQ_W-1:0]            cell_seq,
  input  logic                        cell_first,
  input  logic                        cell_last,
  input  logic [5:0]                  cell_bytes,
  output logic                        cell_dropped,

  // macro write ports
  output logic [7:0]                  ram_write_enable,
  output logic [7:0][6:0]             ram_write_address,
  output logic [7:0][63:0]            ram_write_data,

  // release and skip
  input  logic                        release_valid,
  input  logic [3:0]                  release_pair,
  input  logic                        skip_valid,
  input  logic [3:0]                  skip_pair,
  input  logic [SEQ_W-1:0]            skip_head,
  input  logic                        skip_spend,

  // tails from the peer
  input  logic                        tail_valid,
  input  logic [3:0]                  tail_pair,
  input  logic [SEQ_W-1:0]            tail_value,

  // state seen by release, timeout and credit return
  output logic [PAIRS-1:0]            releasable,
  output logic [PAIRS-1:0][7:0]       slot_valid,
  output logic [PAIRS-1:0][SEQ_W-1:0] head,
  output logic [PAIRS-1:0][SEQ_W-1:0] tail,
  output logic [PAIRS-1:0]            tail_live,
  output logic [PAIRS-1:0]            write_busy,
  output logic [PAIRS-1:0]            head_changed,

  // cell framing read with the slot address
  input  logic [6:0]                  info_address,
  output logic                        info_first,
  output logic                        info_last,
  output logic [5:0]                  info_bytes
);

  logic [PAIRS-1:0][7:0] valid;
  logic [127:0][7:0]     info;

  // write check against the state at the start of the cycle
  logic             set_valid;
  logic [3:0]       set_pair;
  logic [2:0]       set_slot;
  logic [SEQ_W-1:0] window_offset;
  logic             in_window;
  logic             slot_free;
  logic             epoch_ok;
  logic             write_ok;

  assign window_offset = cell_seq - head[cell_pair];
  assign in_window = window_offset < SEQ_W'(PAIR_WINDOW);
  assign slot_free = ~valid[cell_pair][cell_seq[2:0]] & ~(set_valid & (set_pair == cell_pair) & (set_slot == cell_seq[2:0]));
  assign epoch_ok = epoch_valid & (cell_epoch == epoch);
  assign write_ok = cell_valid & in_window & slot_free & epoch_ok & ~flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_dropped <= 1'b0;
    end else begin
      cell_dropped <= cell_valid & ~write_ok;
    end
  end

  // macro inputs come straight from these registers, which drive nothing else, so that the
  // macros' hold time is met at the register next to the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_enable <= '0;
    end else begin
      ram_write_enable <= {8{write_ok}};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      ram_write_address[m] <= {cell_pair, cell_seq[2:0]};
      ram_write_data[m] <= cell_data[64*m +: 64];
    end
  end

  // the valid bit is set one cycle after the check, with the framing
  logic [7:0] set_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_valid <= 1'b0;
    end else begin
      set_valid <= write_ok;
    end
  end

  always_ff @(posedge clk) begin
    set_pair <= cell_pair;
    set_slot <= cell_seq[2:0];
    set_info <= {cell_first, cell_last, cell_bytes};
  end

  // one clock gate per slot of framing
  for (genvar slot = 0; slot < 128; slot++) begin : g_info
    logic       clk_slot;
    logic [7:0] framing;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (set_valid & ({set_pair, set_slot} == 7'(slot))),
      .test_enable (scan_en),
      .gated_clk   (clk_slot)
    );

    always_ff @(posedge clk_slot) begin
      framing <= set_info;
    end

    assign info[slot] = framing;
  end

  assign {info_first, info_last, info_bytes} = info[info_address];

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      write_busy[p] = (cell_valid & (cell_pair == p[3:0])) | (set_valid & (set_pair == p[3:0]));
    end
  end

  // valid bits and heads
  logic [PAIRS-1:0][7:0] row_next;
  logic [PAIRS-1:0]      released;
  logic [PAIRS-1:0]      skipped;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      released[p] = release_valid & (release_pair == p[3:0]);
      skipped[p] = skip_valid & (skip_pair == p[3:0]);
      row_next[p] = valid[p];
      if (set_valid & (set_pair == p[3:0])) begin
        row_next[p][set_slot] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      valid <= '0;
      head <= '0;
      head_changed <= '1;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        valid[p] <= row_next[p];
        if (released[p]) begin
          valid[p][head[p][2:0]] <= 1'b0;
          head[p] <= head[p] + 1'b1;
        end else if (skipped[p]) begin
          head[p] <= skip_head;
        end
      end
      head_changed <= released | skipped;
    end
  end

  assign slot_valid = valid;

  // the releasable flag is registered, so it is computed for the head that the next cycle will
  // hold. a released pair looks one slot ahead, which lets it be chosen again at once. a skipped
  // pair shows nothing for one cycle
  logic [PAIRS-1:0][7:0] row_ahead;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      row_ahead[p] = {row_next[p][0], row_next[p][7:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      releasable <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (skipped[p]) begin
          releasable[p] <= 1'b0;
        end else if (released[p]) begin
          releasable[p] <= row_ahead[p][head[p][2:0]];
        end else begin
          releasable[p] <= row_next[p][head[p][2:0]];
        end
      end
    end
  end

  // tails: sample, compare, store
  logic             tail_check;
  logic [3:0]       tail_check_pair;
  logic [SEQ_W-1:0] tail_check_value;
  logic [SEQ_W-1:0] tail_check_head;
  logic [SEQ_W-1:0] tail_check_tail;
  logic             tail_check_live;
  logic             tail_store;
  logic [3:0]       tail_store_pair;
  logic [SEQ_W-1:0] tail_store_value;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail_check <= 1'b0;
    end else begin
      tail_check <= tail_valid;
    end
  end

  always_ff @(posedge clk) begin
    tail_check_pair <= tail_pair;
    tail_check_value <= tail_value;
    tail_check_head <= head[tail_pair];
    tail_check_tail <= tail[tail_pair];
    tail_check_live <= tail_live[tail_pair];
  end

  // a tail stored in this cycle is newer than the one sampled
  logic             tail_forward;
  logic [SEQ_W-1:0] tail_base;
  logic             tail_base_live;
  logic [SEQ_W-1:0] ahead_of_head;
  logic [SEQ_W-1:0] ahead_of_tail;
  logic             tail_ok;

  assign tail_forward = tail_store & (tail_store_pair == tail_check_pair);
  assign tail_base = tail_forward ? tail_store_value : tail_check_tail;
  assign tail_base_live = tail_forward | tail_check_live;
  assign ahead_of_head = tail_check_value - tail_check_head;
  assign ahead_of_tail = tail_check_value - tail_base;
  assign tail_ok = (ahead_of_head != '0) & ~ahead_of_head[SEQ_W-1]
                 & (~tail_base_live | ((ahead_of_tail != '0) & ~ahead_of_tail[SEQ_W-1]));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail_store <= 1'b0;
    end else begin
      tail_store <= tail_check & tail_ok;
    end
  end

  always_ff @(posedge clk) begin
    tail_store_pair <= tail_check_pair;
    tail_store_value <= tail_check_value;
  end

  // a tail is spent once the head reaches it
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      tail <= '0;
      tail_live <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (tail_store & (tail_store_pair == p[3:0])) begin
          tail[p] <= tail_store_value;
          tail_live[p] <= 1'b1;
        end else if ((skip_spend & (skip_pair == p[3:0])) | (head[p] == tail[p])) begin
          tail_live[p] <= 1'b0;
        end
      end
    end
  end

endmodule
