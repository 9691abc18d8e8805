// Event counters of the scheduler, read by the register block. The increment
// pulses and the clear are registered here first, because they come from all
// over the strip, and each counter then sits behind its own clock gate, which
// opens for an increment, a clear or reset.
module evs_counters (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             clear,
  input  logic [3:0]       accept,
  input  logic [3:0]       issue,
  input  logic [3:0]       stall,
  input  logic             swap,
  input  logic [7:0]       refill,
  input  logic             miss,
  output logic [3:0][31:0] accepted,
  output logic [3:0][31:0] issued,
  output logic [3:0][31:0] stalled,
  output logic [31:0]      swaps,
  output logic [31:0]      refills,
  output logic [31:0]      misses
);

  localparam int COUNTERS = 15;

  logic [COUNTERS-1:0] increment;
  logic [COUNTERS-1:0] increment_q;
  logic clear_q;
  logic clearing;
  logic [COUNTERS-1:0] gate_enable;
  logic [COUNTERS-1:0] gated_clk;
  logic [COUNTERS-1:0][31:0] count;
  logic [7:0] refill_q;
  logic [3:0] refill_amount;

  // pulse registers
  assign increment = {miss, refill != '0, swap, stall, issue, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= '0;
      refill_q <= '0;
      clear_q <= 1'b0;
    end else begin
      increment_q <= increment;
      refill_q <= refill;
      clear_q <= clear;
    end
  end

  // Up to eight macros return a refill in one cycle.
  always_comb begin
    refill_amount = '0;
    for (int i = 0; i < 8; i++) begin
      refill_amount = refill_amount + 4'(refill_q[i]);
    end
  end

  // counters
  assign clearing = !rst_n || clear_q;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign gate_enable[i] = clearing || increment_q[i];

    evs_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[i]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk[i])
    );

    // The gate holds the count, so the flops only choose zero or plus one.
    always_ff @(posedge gated_clk[i]) begin
      if (clearing) begin
        count[i] <= '0;
      end else if (i == 13) begin
        count[i] <= count[i] + 32'(refill_amount);
      end else begin
        count[i] <= count[i] + 32'd1;
      end
    end
  end

  // outputs
  for (genvar t = 0; t < 4; t++) begin : g_type
    assign accepted[t] = count[t];
    assign issued[t] = count[4 + t];
    assign stalled[t] = count[8 + t];
  end

  assign swaps = count[12];
  assign refills = count[13];
  assign misses = count[14];

endmodule
