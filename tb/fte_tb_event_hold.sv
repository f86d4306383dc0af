`timescale 1ns / 1ps

// core_reset with the event path of port 1 held, which no input at the pins gives at 1 GHz. The
// core side still takes each of its turns at port 1 as a transfer, so it receives repeats of the
// head or tail in the port's output register, which the late-head and epoch rules ignore.
module fte_tb_event_hold;

  fte_tb bench ();

  always @(bench.hold_port1_events) begin
    if (bench.hold_port1_events)
      force bench.dut.u_port1.crd_rx_ready = 1'b0;
    else
      release bench.dut.u_port1.crd_rx_ready;
  end

endmodule
