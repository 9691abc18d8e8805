// Control outputs known after reset, in four-state simulation of the RTL or a netlist
module xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 128;

  // clocks, resets, scan
  logic clk;
  logic ctl_clk;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // functional inputs, idle and known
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
  logic s_axil_awvalid = 1'b0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_bready = 1'b1;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_rready = 1'b1;
  logic [11:0] s_axil_awaddr = '0;
  logic [11:0] s_axil_araddr = '0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;

  // outputs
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
  logic s_axil_awready;
  logic s_axil_wready;
  logic s_axil_bvalid;
  logic s_axil_arready;
  logic s_axil_rvalid;
  logic [1:0] s_axil_bresp;
  logic [1:0] s_axil_rresp;
  logic [31:0] s_axil_rdata;

  evs dut (.*);

  // ctl_clk is clk divided by two, rising edges together
  initial begin
    forever begin
      clk = 1'b1;
      ctl_clk = 1'b1;
      #0.625 clk = 1'b0;
      #0.625 clk = 1'b1;
      #0.625 clk = 1'b0;
      ctl_clk = 1'b0;
      #0.625;
    end
  end

  localparam int CONTROLS = 17;
  string names [CONTROLS] = '{
    "net_in_ready", "app_in_ready", "tmr_in_ready", "fbk_in_ready",
    "net_out_valid", "app_out_valid", "tmr_out_valid", "fbk_out_valid",
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]"};
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    int failed;
    logic sample [CONTROLS];

    // both resets together, then released on a falling clk edge
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;

    // every falling clk edge after the release, through the counts sweep
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      sample = '{net_in_ready, app_in_ready, tmr_in_ready, fbk_in_ready,
                 net_out_valid, app_out_valid, tmr_out_valid, fbk_out_valid,
                 s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp[1], s_axil_bresp[0],
                 s_axil_arready, s_axil_rvalid, s_axil_rresp[1], s_axil_rresp[0]};
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(sample[i])) begin
          if (unknown[i] == 0) begin
            first_unknown[i] = cycle;
          end
          unknown[i]++;
        end
      end
    end

    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] == 0) begin
        $display("xcheck: %s known in all %0d cycles after reset  PASS", names[i], CHECK_CYCLES);
      end else begin
        $display("xcheck: %s unknown in %0d of %0d cycles, first at cycle %0d  FAIL", names[i], unknown[i],
                 CHECK_CYCLES, first_unknown[i]);
        failed++;
      end
    end
    if (failed) begin
      $display("xcheck: FAIL (%0d failed)", failed);
      $fatal(1);
    end
    $display("xcheck: PASS (0 failed)");
    $finish;
  end

endmodule
