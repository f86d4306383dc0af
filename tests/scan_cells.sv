// The Liberty gives no function for the clock gate, so yosys leaves it out of the cell models.
// The enable latch is open while CLK is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module TAPCELL_ASAP7_75t_L;
endmodule
