// Scan shift through every chain of the gate netlist
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;

  // clocks, resets, scan
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ctl_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional ports, held idle
  logic net_in_valid = 1'b0;
  logic app_in_valid = 1'b0;
  logic tmr_in_valid = 1'b0;
  logic fbk_in_valid = 1'b0;
  logic [8:0] net_in_flow = '0;
  logic [8:0] app_in_flow = '0;
  logic [8:0] tmr_in_flow = '0;
  logic [8:0] fbk_in_flow = '0;
  logic [31:0] net_in_field = '0;
  logic [31:0] app_in_field = '0;
  logic [31:0] tmr_in_field = '0;
  logic [31:0] fbk_in_field = '0;
  logic net_in_ready;
  logic app_in_ready;
  logic tmr_in_ready;
  logic fbk_in_ready;
  logic net_out_valid;
  logic app_out_valid;
  logic tmr_out_valid;
  logic fbk_out_valid;
  logic [8:0] net_out_flow;
  logic [8:0] app_out_flow;
  logic [8:0] tmr_out_flow;
  logic [8:0] fbk_out_flow;
  logic [31:0] net_out_field;
  logic [31:0] app_out_field;
  logic [31:0] tmr_out_field;
  logic [31:0] fbk_out_field;
  logic s_axil_awvalid = 1'b0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b0;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic [11:0] s_axil_araddr = '0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [1:0] s_axil_bresp;
  logic [1:0] s_axil_rresp;
  logic [31:0] s_axil_rdata;

  evs dut (.*);

  // Both clocks shift at 10 ns, rising together as the shift SDC times them.
  always #5 clk = ~clk;
  always #5 ctl_clk = ~ctl_clk;

  // Chain lengths and inversions come from the chain trace, one plusarg each.
  int length [CHAINS];
  bit invert [CHAINS];
  bit sent [CHAINS][$];
  int checked [CHAINS];
  int wrong [CHAINS];
  int cycles;

  // pseudo-random stream per chain
  function automatic bit stream_bit(int chain, int cycle);
    int unsigned value = (chain + 1) * 32'h9E37_79B9 ^ cycle * 32'h85EB_CA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B_3C6D;
    return value[16];
  endfunction

  initial begin
    int longest;
    int failed;
    longest = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), invert[i]) || length[i] < 1) begin
        $display("scan_shift: chain %0d has no length", i);
        $display("scan_shift: FAIL (1 failed)");
        $fatal(1);
      end
      longest = length[i] > longest ? length[i] : longest;
    end

    // Drive and sample on the falling edge, half a period from every capture.
    repeat (longest + PATTERN_BITS) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycles >= length[i] && checked[i] < PATTERN_BITS) begin
          if (scan_out[i] !== (sent[i][cycles - length[i]] ^ invert[i])) begin
            wrong[i]++;
          end
          checked[i]++;
        end
        sent[i].push_back(stream_bit(i, cycles));
        scan_in[i] = sent[i][cycles];
      end
      cycles++;
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("scan_shift: chain %2d  %5d flops  %2d of %2d bits wrong  %s", i, length[i], wrong[i], checked[i],
               wrong[i] == 0 && checked[i] == PATTERN_BITS ? "PASS" : "FAIL");
      failed += wrong[i] != 0 || checked[i] != PATTERN_BITS;
    end
    if (failed) begin
      $display("scan_shift: FAIL (%0d failed)", failed);
      $fatal(1);
    end
    $display("scan_shift: PASS (0 failed)");
    $finish;
  end

endmodule
