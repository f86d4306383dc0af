module rx_merge
  import fte_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic [PORTS-1:0]              rxc_valid,
  input  logic [PORTS-1:0][ENTRY_W-1:0] rxc_data,
  input  logic [PORTS-1:0][TAG_W-1:0]   rxc_tag,

  output logic                          cell_valid,
  output logic [CELL_W-1:0]             cell_data,
  output logic [1:0]                    cell_epoch,
  output logic [3:0]                    cell_pair,
  output logic [SEQ_W-1:0]              cell_seq,
  output logic                          cell_first,
  output logic                          cell_last,
  output logic [5:0]                    cell_bytes,

  output logic [2:0]                    drop_count
);

  // epoch, pair, sequence, first, last, bytes
  localparam int INFO_W = 26;

  logic [PORTS-1:0] lower_strobe;
  logic [PORTS-1:0] upper_strobe;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      lower_strobe[q] = rxc_valid[q] & ~rxc_tag[q][26];
      upper_strobe[q] = rxc_valid[q] & rxc_tag[q][26];
    end
  end

  // first entry of each port
  logic [PORTS-1:0]              lower_valid;
  logic [PORTS-1:0][ENTRY_W-1:0] lower_data;
  logic [PORTS-1:0][INFO_W-1:0]  lower_info;

  for (genvar q = 0; q < PORTS; q++) begin : g_lower
    logic               clk_lower;
    logic [ENTRY_W-1:0] data;
    logic [INFO_W-1:0]  info;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (lower_strobe[q]),
      .test_enable (scan_en),
      .gated_clk   (clk_lower)
    );

    always_ff @(posedge clk_lower) begin
      data <= rxc_data[q];
      info <= rxc_tag[q][25:0];
    end

    assign lower_data[q] = data;
    assign lower_info[q] = info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_valid <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        lower_valid[q] <= lower_strobe[q] | (lower_valid[q] & ~upper_strobe[q]);
      end
    end
  end

  // a cell completes with a good second entry
  logic [PORTS-1:0] complete;
  logic [PORTS-1:0] failed;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      complete[q] = upper_strobe[q] & lower_valid[q] & rxc_tag[q][0];
      failed[q] = upper_strobe[q] & lower_valid[q] & ~rxc_tag[q][0];
    end
  end

  // one complete cell per port waits for the write port
  logic [PORTS-1:0]              stored_valid;
  logic [PORTS-1:0][CELL_W-1:0]  stored_data;
  logic [PORTS-1:0][INFO_W-1:0]  stored_info;
  logic [PORTS-1:0]              grant;
  logic [PORTS-1:0]              stored_hold;
  logic [PORTS-1:0]              overflow;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      stored_hold[q] = stored_valid[q] & ~grant[q];
      overflow[q] = stored_hold[q] & complete[q];
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : g_stored
    logic              clk_stored;
    logic [CELL_W-1:0] data;
    logic [INFO_W-1:0] info;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (~stored_hold[q]),
      .test_enable (scan_en),
      .gated_clk   (clk_stored)
    );

    always_ff @(posedge clk_stored) begin
      data <= {rxc_data[q], lower_data[q]};
      info <= lower_info[q];
    end

    assign stored_data[q] = data;
    assign stored_info[q] = info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_valid <= '0;
    end else begin
      stored_valid <= stored_hold | complete;
    end
  end

  // round robin over the ports, starting after the last grant
  logic [1:0] last_grant;

  logic [1:0] candidate;

  always_comb begin
    grant = '0;
    candidate = last_grant;
    for (int k = PORTS; k >= 1; k--) begin
      candidate = last_grant + 2'(k);
      if (stored_valid[candidate]) begin
        grant = '0;
        grant[candidate] = 1'b1;
      end
    end
  end

  logic [1:0] grant_index;

  always_comb begin
    grant_index = 2'd0;
    for (int q = 0; q < PORTS; q++) begin
      if (grant[q]) begin
        grant_index = q[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'(PORTS - 1);
    end else if (stored_valid != '0) begin
      last_grant <= grant_index;
    end
  end

  // output register
  logic [CELL_W-1:0] selected_data;
  logic [INFO_W-1:0] selected_info;

  always_comb begin
    selected_data = '0;
    selected_info = '0;
    for (int q = 0; q < PORTS; q++) begin
      selected_data = selected_data | ({CELL_W{grant[q]}} & stored_data[q]);
      selected_info = selected_info | ({INFO_W{grant[q]}} & stored_info[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= stored_valid != '0;
    end
  end

  always_ff @(posedge clk) begin
    cell_data <= selected_data;
    {cell_epoch, cell_pair, cell_seq, cell_first, cell_last, cell_bytes} <= selected_info;
  end

  // cells that failed their check or found the port's buffer still full
  logic [PORTS-1:0] dropped;

  always_comb begin
    dropped = failed | overflow;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= 3'({2'b0, dropped[0]} + {2'b0, dropped[1]} + {2'b0, dropped[2]} + {2'b0, dropped[3]});
    end
  end

endmodule
