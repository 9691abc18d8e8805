// Pin-level stimulus that tells mutant 29 from the RTL, printed as one line per cycle
module mutant29_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_SWAPS = 12'h050;
  localparam logic [11:0] ADDR_MISSES = 12'h058;

  // slot 5, tag 15 and tag 0
  localparam logic [8:0] FLOW_LAST = 9'd485;
  localparam logic [8:0] FLOW_FIRST = 9'd5;

  // clocks and resets, ctl_clk divided from clk with aligned rising edges
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  initial begin
    forever begin
      #0.625;
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #0.625;
      clk = 1'b0;
    end
  end

  // ports, indexed by type
  logic [3:0] in_valid = '0;
  logic [3:0] in_ready;
  logic [3:0][8:0] in_flow = '0;
  logic [3:0][31:0] in_field = '0;
  logic [3:0] out_valid;
  logic [3:0][8:0] out_flow;
  logic [3:0][31:0] out_field;

  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b1;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b1;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  logic [15:0] scan_out;

  evs dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .net_in_valid   (in_valid[0]),
    .net_in_ready   (in_ready[0]),
    .net_in_flow    (in_flow[0]),
    .net_in_field   (in_field[0]),
    .app_in_valid   (in_valid[1]),
    .app_in_ready   (in_ready[1]),
    .app_in_flow    (in_flow[1]),
    .app_in_field   (in_field[1]),
    .tmr_in_valid   (in_valid[2]),
    .tmr_in_ready   (in_ready[2]),
    .tmr_in_flow    (in_flow[2]),
    .tmr_in_field   (in_field[2]),
    .fbk_in_valid   (in_valid[3]),
    .fbk_in_ready   (in_ready[3]),
    .fbk_in_flow    (in_flow[3]),
    .fbk_in_field   (in_field[3]),
    .net_out_valid  (out_valid[0]),
    .net_out_flow   (out_flow[0]),
    .net_out_field  (out_field[0]),
    .app_out_valid  (out_valid[1]),
    .app_out_flow   (out_flow[1]),
    .app_out_field  (out_field[1]),
    .tmr_out_valid  (out_valid[2]),
    .tmr_out_flow   (out_flow[2]),
    .tmr_out_field  (out_field[2]),
    .fbk_out_valid  (out_valid[3]),
    .fbk_out_flow   (out_flow[3]),
    .fbk_out_field  (out_field[3]),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Every output is printed at each falling edge of clk, where the bench also
  // drives the inputs, so two runs can be compared line by line. cycle counts
  // the rising edges of clk so far.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    string line;

    line = $sformatf("cycle %0d ready %b", cycle, in_ready);
    for (int t = 0; t < 4; t++) begin
      if (out_valid[t] === 1'b1) begin
        line = {line, $sformatf(" issue %0d flow %0d field %h", t, out_flow[t], out_field[t])};
      end else if (out_valid[t] !== 1'b0) begin
        line = {line, $sformatf(" issue %0d valid %b", t, out_valid[t])};
      end
    end
    line = {line, $sformatf(" axi %b%b%b%b%b", s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
                             s_axil_rvalid)};
    if (s_axil_rvalid !== 1'b0) begin
      line = {line, $sformatf(" rdata %h", s_axil_rdata)};
    end
    $display("%s", line);
  end

  // One event on a port, held until a falling edge sees ready.
  task automatic send(input int t, input logic [8:0] flow, input logic [31:0] field);
    @(negedge clk);
    in_valid[t] = 1'b1;
    in_flow[t] = flow;
    in_field[t] = field;
    while (in_ready[t] !== 1'b1) @(negedge clk);
    $display("send port %0d flow %0d field %h at cycle %0d", t, flow, field, cycle);
    @(negedge clk);
    in_valid[t] = 1'b0;
  endtask

  // A register read. ctl_clk is low at a falling edge of clk that comes just
  // before one of its rising edges.
  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge clk);
    while (ctl_clk !== 1'b0) @(negedge clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    do @(negedge clk); while (!(ctl_clk === 1'b0 && s_axil_arready === 1'b1));
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    while (!(ctl_clk === 1'b0 && s_axil_rvalid === 1'b1)) @(negedge clk);
    data = s_axil_rdata;
  endtask

  task automatic report();
    logic [31:0] value;

    register_read(ADDR_STATUS, value);
    $display("STATUS resident %0d waiting %0d", value[5:0], value[25:16]);
    register_read(ADDR_SWAPS, value);
    $display("SWAPS %0d", value);
    register_read(ADDR_MISSES, value);
    $display("MISSES %0d", value);
  endtask

  initial begin
    // both resets, then the 64-cycle sweep
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    while (in_ready !== 4'hF) @(negedge clk);

    // Flow 485 fills slot 5 through the miss path and issues. The network
    // head registers keep its flow, slot and tag from then on.
    send(0, FLOW_LAST, 32'h0485_0001);
    repeat (60) @(negedge clk);

    // Flow 5 of the same slot waits, and the idle flow 485 gives it the slot.
    send(1, FLOW_FIRST, 32'h0005_0001);
    repeat (80) @(negedge clk);
    report();

    // A second event for flow 5, which the RTL holds resident.
    send(1, FLOW_FIRST, 32'h0005_0002);
    repeat (80) @(negedge clk);
    report();

    $display("END cycle %0d", cycle);
    $finish;
  end

endmodule
