// Round-robin arbiter. The grant is combinational so that it can close a
// one-cycle loop with its requesters; the search starts after the last
// granted position, which is kept as a mask of the positions above it.
module evs_rr_arbiter #(
  parameter int N = 32,
  localparam int INDEX_W = (N > 1) ? $clog2(N) : 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [N-1:0]       request,
  input  logic               advance,
  output logic [N-1:0]       grant,
  output logic               grant_valid,
  output logic [INDEX_W-1:0] grant_index
);

  logic [N-1:0] above_q;
  logic [N-1:0] request_above;
  logic [N-1:0] first_above;
  logic [N-1:0] first_any;

  // lowest set bit, by a prefix OR of log2(N) levels
  function automatic logic [N-1:0] lowest(logic [N-1:0] bits);
    logic [N-1:0] below;

    below = bits;
    for (int distance = 1; distance < N; distance = distance * 2) begin
      below = below | (below << distance);
    end
    return bits & ~(below << 1);
  endfunction

  assign request_above = request & above_q;
  assign first_above = lowest(request_above);
  assign first_any = lowest(request);

  assign grant = (request_above != '0) ? first_above : first_any;
  assign grant_valid = request != '0;

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_W'(i);
      end
    end
  end

  // positions above the last grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '0;
    end else if (advance && grant_valid) begin
      above_q <= ~((grant << 1) - N'(1));
    end
  end

endmodule
