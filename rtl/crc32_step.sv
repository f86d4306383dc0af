module crc32_step #(
  parameter int DATA_W = 128,
  parameter int ZERO_W = 0
) (
  input  logic [31:0]       crc_in,
  input  logic [DATA_W-1:0] data,
  output logic [31:0]       crc_out
);

  localparam int IN_W = 32 + DATA_W;
  localparam logic [31:0] POLY = 32'h04C11DB7;

  // reference register, message most significant bit first, then ZERO_W zero bits
  function automatic logic [31:0] serial(logic [31:0] crc, logic [DATA_W-1:0] message);
    logic [31:0] state;
    state = crc;
    for (int i = DATA_W - 1; i >= 0; i--) begin
      state = {state[30:0], 1'b0} ^ (POLY & {32{state[31] ^ message[i]}});
    end
    for (int i = 0; i < ZERO_W; i++) begin
      state = {state[30:0], 1'b0} ^ (POLY & {32{state[31]}});
    end
    return state;
  endfunction

  // row i, bits [i*IN_W +: IN_W], holds the inputs that feed output bit i
  function automatic logic [32*IN_W-1:0] matrix();
    logic [32*IN_W-1:0] rows;
    logic [IN_W-1:0]    unit;
    logic [31:0]        column;
    rows = '0;
    for (int j = 0; j < IN_W; j++) begin
      unit = '0;
      unit[j] = 1'b1;
      column = serial(unit[IN_W-1:DATA_W], unit[DATA_W-1:0]);
      for (int i = 0; i < 32; i++) begin
        rows[i*IN_W+j] = column[i];
      end
    end
    return rows;
  endfunction

  localparam logic [32*IN_W-1:0] ROWS = matrix();

  for (genvar i = 0; i < 32; i++) begin : g_bit
    assign crc_out[i] = ^({crc_in, data} & ROWS[i*IN_W +: IN_W]);
  end

endmodule
