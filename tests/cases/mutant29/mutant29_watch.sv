// Swap commits, in a run of the locked bench on the RTL, at which mutant 29 would load another value
module mutant29_watch;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOT = 5;
  localparam int TAG = 15;

  // At a swap commit of slot s the pending bits of s are clocked, and a bit
  // other than the incoming flow's loads only where the merge stage accepts
  // its flow. The mutant drops that accept, and the stage's slot and tag are
  // loaded in every cycle, valid or not.
  longint commits = 0;
  longint unaccepted_on_slot = 0;
  longint loads_anywhere = 0;
  longint loads_here = 0;
  bit reached [32][16];

  always @(posedge evs_tb.dut.u_swap.clk) begin
    logic [4:0] slot;
    logic [3:0] tag;
    logic [4:0] merge_slot;
    logic [3:0] merge_tag;

    slot = evs_tb.dut.u_swap.swap_slot_q;
    tag = evs_tb.dut.u_swap.swap_tag_q;
    merge_slot = evs_tb.dut.u_swap.merge_stage_q.slot;
    merge_tag = evs_tb.dut.u_swap.merge_stage_q.tag;

    if (evs_tb.dut.u_swap.rst_n === 1'b1 && evs_tb.dut.u_swap.swap_commit === 1'b1) begin
      commits++;
      if (evs_tb.dut.u_swap.merge_accept === 1'b0 && merge_slot == slot && merge_tag != tag) begin
        unaccepted_on_slot++;
        if (evs_tb.dut.u_swap.pending_q[slot][merge_tag] === 1'b0) begin
          loads_anywhere++;
          reached[slot][merge_tag] = 1'b1;
          if (slot == 5'(SLOT) && merge_tag == 4'(TAG)) loads_here++;
        end
      end
    end
  end

  final begin
    int bits;
    string flows;

    bits = 0;
    flows = "";
    foreach (reached[s, e]) begin
      if (reached[s][e]) begin
        bits++;
        flows = {flows, $sformatf(" %0d", e * 32 + s)};
      end
    end
    $display("WATCH swap commits %0d", commits);
    $display("WATCH with the merge stage on the slot and not accepting %0d", unaccepted_on_slot);
    $display("WATCH of those on a flow not pending %0d", loads_anywhere);
    $display("WATCH pending bits reached %0d", bits);
    $display("WATCH loads of pending_q[%0d][%0d] %0d", SLOT, TAG, loads_here);
    $display("FLOWS%s", flows);
  end

endmodule
