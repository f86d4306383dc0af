module fte_core_sink (
  input  logic clk,
  input  logic rst_n,
  input  logic valid,
  output logic ready
);

  int name = 0;
  int ready_percent = 100;
  int reset_age = 0;
  int errors = 0;

  initial ready = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_age++;
    else
      reset_age = 0;
    if (valid && reset_age > 3) begin
      errors++;
      if (errors < 10)
        $display("ERROR %0t sink %0d: tlp_out_valid high while rst_core_n is low", $time, name);
    end
    ready <= rst_n && int'($urandom_range(99)) < ready_percent;
  end

endmodule
