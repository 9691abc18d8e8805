module evs
  import evs_pkg::*;
(
  // clocks and resets
  input  logic        clk,
  input  logic        ctl_clk,
  input  logic        rst_n,
  input  logic        ctl_rst_n,

  // network ingress
  input  logic        net_in_valid,
  output logic        net_in_ready,
  input  logic [8:0]  net_in_flow,
  input  logic [31:0] net_in_field,

  // application ingress
  input  logic        app_in_valid,
  output logic        app_in_ready,
  input  logic [8:0]  app_in_flow,
  input  logic [31:0] app_in_field,

  // timer ingress
  input  logic        tmr_in_valid,
  output logic        tmr_in_ready,
  input  logic [8:0]  tmr_in_flow,
  input  logic [31:0] tmr_in_field,

  // processor feedback ingress
  input  logic        fbk_in_valid,
  output logic        fbk_in_ready,
  input  logic [8:0]  fbk_in_flow,
  input  logic [31:0] fbk_in_field,

  // issue ports
  output logic        net_out_valid,
  output logic [8:0]  net_out_flow,
  output logic [31:0] net_out_field,
  output logic        app_out_valid,
  output logic [8:0]  app_out_flow,
  output logic [31:0] app_out_field,
  output logic        tmr_out_valid,
  output logic [8:0]  tmr_out_flow,
  output logic [31:0] tmr_out_field,
  output logic        fbk_out_valid,
  output logic [8:0]  fbk_out_flow,
  output logic [31:0] fbk_out_field,

  // register port
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // the body is filled in with the units

endmodule
