module reorder_release
  import fte_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        flush,
  input  logic [15:0]                 timeout,

  // reorder state
  input  logic [PAIRS-1:0]            releasable,
  input  logic [PAIRS-1:0][7:0]       slot_valid,
  input  logic [PAIRS-1:0][SEQ_W-1:0] head,
  input  logic [PAIRS-1:0][SEQ_W-1:0] tail,
  input  logic [PAIRS-1:0]            tail_live,
  input  logic [PAIRS-1:0]            write_busy,

  // release and skip
  input  logic                        issue_ready,
  output logic                        release_valid,
  output logic [3:0]                  release_pair,
  output logic                        skip_valid,
  output logic [3:0]                  skip_pair,
  output logic [SEQ_W-1:0]            skip_head,
  output logic                        skip_spend,

  // macro read ports
  output logic [7:0]                  ram_read_enable,
  output logic [7:0][6:0]             ram_read_address,

  // read in flight, to rx_egress
  output logic                        read_valid,
  output logic [3:0]                  read_pair,
  output logic                        read_lost,
  output logic [6:0]                  info_address,

  output logic [11:0]                 lost_count
);

  // round robin over the releasable pairs, starting after the last one released
  logic [3:0]       last;
  logic [PAIRS-1:0] above;
  logic [PAIRS-1:0] upper;
  logic [PAIRS-1:0] upper_first;
  logic [PAIRS-1:0] any_first;
  logic [PAIRS-1:0] choice;
  logic [3:0]       choice_index;
  logic [2:0]       choice_slot;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      above[p] = p[3:0] > last;
    end
  end

  assign upper = releasable & above;

  always_comb begin
    logic seen_upper;
    logic seen_any;

    seen_upper = 1'b0;
    seen_any = 1'b0;
    for (int p = 0; p < PAIRS; p++) begin
      upper_first[p] = upper[p] & ~seen_upper;
      any_first[p] = releasable[p] & ~seen_any;
      seen_upper = seen_upper | upper[p];
      seen_any = seen_any | releasable[p];
    end
  end

  assign choice = (upper != '0) ? upper_first : any_first;

  always_comb begin
    choice_index = 4'd0;
    choice_slot = 3'd0;
    for (int p = 0; p < PAIRS; p++) begin
      choice_index = choice_index | ({4{choice[p]}} & p[3:0]);
      choice_slot = choice_slot | ({3{choice[p]}} & head[p][2:0]);
    end
  end

  assign release_valid = (releasable != '0) & issue_ready & ~flush;
  assign release_pair = choice_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 4'(PAIRS - 1);
    end else if (release_valid) begin
      last <= choice_index;
    end
  end

  // macro inputs come straight from these registers, which drive nothing else, so that the
  // macros' hold time is met at the register next to the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read_enable <= '0;
    end else begin
      ram_read_enable <= {8{release_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      ram_read_address[m] <= {choice_index, choice_slot};
    end
  end

  // the first cell released after a skip is marked
  logic [PAIRS-1:0] lost_mark;
  logic             choice_lost;

  assign choice_lost = (choice & lost_mark) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_pair <= choice_index;
    read_lost <= choice_lost;
    info_address <= {choice_index, choice_slot};
  end

  // gap timers, counting the cycles a pair has waited at its gap
  // the count is compared with the timeout in use, so that a value written during a wait applies
  // to that wait
  logic commit;

  logic [PAIRS-1:0]       waiting;
  logic [PAIRS-1:0][15:0] waited;
  logic [PAIRS-1:0]       expired;

  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      waiting[p] = ~releasable[p] & ((slot_valid[p] != 8'd0) | tail_live[p]);
      expired[p] = waiting[p] & (waited[p] >= timeout);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      waited <= '0;
    end else begin
      for (int p = 0; p < PAIRS; p++) begin
        if (!waiting[p] || (commit && (skip_pair == p[3:0]))) begin
          waited[p] <= 16'd0;
        end else if (!expired[p]) begin
          waited[p] <= waited[p] + 16'd1;
        end
      end
    end
  end

  // skip: pick an expired pair, find its target, then commit unless the pair changed meanwhile
  logic             pick_valid;
  logic [3:0]       pick_pair;
  logic             pick_any;

  assign pick_any = expired != '0;

  always_comb begin
    pick_pair = 4'd0;
    for (int p = PAIRS - 1; p >= 0; p--) begin
      if (expired[p]) begin
        pick_pair = p[3:0];
      end
    end
  end

  typedef enum logic [1:0] {
    SKIP_IDLE,
    SKIP_SAMPLE,
    SKIP_TARGET,
    SKIP_COMMIT
  } skip_state_t;

  skip_state_t      skip_state;
  logic [7:0]       sample_row;
  logic [SEQ_W-1:0] sample_head;
  logic [SEQ_W-1:0] sample_tail;
  logic             sample_tail_live;
  logic             sample_dirty;
  logic [SEQ_W-1:0] target;
  logic             target_spend;
  logic             target_move;

  // a write or a release of the pair during the skip makes the sample stale
  logic touched;

  assign pick_valid = skip_state != SKIP_IDLE;
  assign touched = pick_valid & (write_busy[skip_pair] | (release_valid & (release_pair == skip_pair)));

  // the oldest present cell after the head
  logic [7:0] rotated;
  logic [2:0] offset;
  logic       present;

  always_comb begin
    rotated = 8'd0;
    for (int k = 0; k < 8; k++) begin
      rotated[k] = sample_row[3'(k) + sample_head[2:0]];
    end
    offset = 3'd0;
    present = 1'b0;
    for (int k = 7; k >= 1; k--) begin
      if (rotated[k]) begin
        offset = 3'(k);
        present = 1'b1;
      end
    end
  end

  logic [SEQ_W-1:0] tail_ahead;
  logic             tail_after_head;

  assign tail_ahead = sample_tail - sample_head;
  assign tail_after_head = sample_tail_live & (tail_ahead != '0) & ~tail_ahead[SEQ_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      skip_state <= SKIP_IDLE;
      sample_dirty <= 1'b0;
    end else begin
      case (skip_state)
        SKIP_IDLE: begin
          if (pick_any) begin
            skip_state <= SKIP_SAMPLE;
          end
        end
        SKIP_SAMPLE: begin
          skip_state <= SKIP_TARGET;
        end
        SKIP_TARGET: begin
          skip_state <= SKIP_COMMIT;
        end
        default: begin
          skip_state <= SKIP_IDLE;
        end
      endcase
      if (skip_state == SKIP_IDLE) begin
        sample_dirty <= 1'b0;
      end else if (touched) begin
        sample_dirty <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skip_state == SKIP_IDLE) begin
      skip_pair <= pick_pair;
    end
    if (skip_state == SKIP_SAMPLE) begin
      sample_row <= slot_valid[skip_pair];
      sample_head <= head[skip_pair];
      sample_tail <= tail[skip_pair];
      sample_tail_live <= tail_live[skip_pair];
    end
    if (skip_state == SKIP_TARGET) begin
      if (present) begin
        target <= sample_head + SEQ_W'(offset);
      end else begin
        target <= sample_tail;
      end
      target_move <= ~rotated[0] & (present | tail_after_head);
      target_spend <= (sample_tail_live & ~tail_after_head)
                    | (~rotated[0] & tail_after_head & (~present | (tail_ahead <= SEQ_W'(offset))));
    end
  end

  // commit, counting the skipped sequence numbers
  assign commit = (skip_state == SKIP_COMMIT) & ~sample_dirty & ~touched & ~flush;
  assign skip_valid = commit & target_move;
  assign skip_head = target;
  assign skip_spend = commit & target_spend;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      lost_count <= 12'd0;
      lost_mark <= '0;
    end else begin
      lost_count <= skip_valid ? target - sample_head : 12'd0;
      for (int p = 0; p < PAIRS; p++) begin
        if (skip_valid & (skip_pair == p[3:0])) begin
          lost_mark[p] <= 1'b1;
        end else if (release_valid & choice[p]) begin
          lost_mark[p] <= 1'b0;
        end
      end
    end
  end

endmodule
