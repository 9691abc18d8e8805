// Reset synchronizer, two flops, assertion and release both synchronous
module evs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  // The first stage may go metastable, so it feeds the second stage and
  // nothing else, and no scan chain may end on it.
  logic rst_n_first_stage;

  always_ff @(posedge clk) begin
    rst_n_first_stage <= rst_n_async;
    rst_n_sync <= rst_n_first_stage;
  end

endmodule
