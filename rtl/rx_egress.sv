module rx_egress
  import fte_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              read_valid,
  input  logic [3:0]        read_pair,
  input  logic              read_first,
  input  logic              read_last,
  input  logic [5:0]        read_bytes,
  input  logic              read_lost,
  input  logic [CELL_W-1:0] ram_data,
  output logic              issue_ready,

  output logic              tlp_out_valid,
  input  logic              tlp_out_ready,
  output logic [CELL_W-1:0] tlp_out_data,
  output logic [3:0]        tlp_out_pair,
  output logic              tlp_out_first,
  output logic              tlp_out_last,
  output logic [5:0]        tlp_out_bytes,
  output logic              tlp_out_lost
);

  localparam int INFO_W = 13;
  localparam int SKID = 3;

  // read data stage, aligned with the macro outputs
  logic              data_valid;
  logic [INFO_W-1:0] data_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_info <= {read_pair, read_first, read_last, read_bytes, read_lost};
  end

  // skid entries behind the output register
  logic [CELL_W-1:0] skid_data [SKID];
  logic [INFO_W-1:0] skid_info [SKID];
  logic [1:0]        write_ptr;
  logic [1:0]        read_ptr;
  logic [1:0]        skid_count;
  logic              skid_empty;
  logic              out_load;
  logic              push;
  logic              pop;

  assign skid_empty = skid_count == 2'd0;
  assign out_load = ~tlp_out_valid | tlp_out_ready;
  assign push = data_valid & ~(out_load & skid_empty);
  assign pop = out_load & ~skid_empty;

  for (genvar k = 0; k < SKID; k++) begin : g_skid
    logic              clk_entry;
    logic [CELL_W-1:0] data;
    logic [INFO_W-1:0] info;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (data_valid & (write_ptr == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      data <= ram_data;
      info <= data_info;
    end

    assign skid_data[k] = data;
    assign skid_info[k] = info;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
      skid_count <= 2'd0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == 2'(SKID - 1)) ? 2'd0 : write_ptr + 2'd1;
      end
      if (pop) begin
        read_ptr <= (read_ptr == 2'(SKID - 1)) ? 2'd0 : read_ptr + 2'd1;
      end
      skid_count <= skid_count + {1'b0, push} - {1'b0, pop};
    end
  end

  // output register
  logic [CELL_W-1:0] next_data;
  logic [INFO_W-1:0] next_info;

  assign next_data = skid_empty ? ram_data : skid_data[read_ptr];
  assign next_info = skid_empty ? data_info : skid_info[read_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tlp_out_valid <= 1'b0;
    end else if (out_load) begin
      tlp_out_valid <= ~skid_empty | data_valid;
    end
  end

  logic clk_out;

  clock_gate u_gate_out (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (clk_out)
  );

  always_ff @(posedge clk_out) begin
    tlp_out_data <= next_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {tlp_out_pair, tlp_out_first, tlp_out_last, tlp_out_bytes, tlp_out_lost} <= '0;
    end else if (out_load) begin
      {tlp_out_pair, tlp_out_first, tlp_out_last, tlp_out_bytes, tlp_out_lost} <= next_info;
    end
  end

  // room for a read issued now, counting the two reads already in flight
  logic [2:0] committed;

  assign committed = {2'b0, tlp_out_valid} + {1'b0, skid_count} + {2'b0, read_valid} + {2'b0, data_valid};
  assign issue_ready = committed <= 3'(SKID);

endmodule
