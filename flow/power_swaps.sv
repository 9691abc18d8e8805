// Times of the swap commits in a testbench run of the RTL, for the window of the swap power figure
module power_swaps;
  timeunit 1ns;
  timeprecision 1ps;

  always @(posedge evs_tb.clk) begin
    if (evs_tb.dut.u_swap.swap_commit) $display("SWAP %0d ps", longint'($realtime * 1000.0));
  end

endmodule
