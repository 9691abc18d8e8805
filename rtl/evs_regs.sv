// AXI4-Lite register block on ctl_clk. A request is registered at its
// handshake, and one cycle later a write lands with its response while a read
// is muxed into the data register, so a read and a write accepted in the same
// cycle return the old value. Counters and status are sampled straight from
// their clk-domain registers, because ctl_clk is clk divided by two with
// aligned rising edges.
module evs_regs
  import evs_pkg::*;
(
  input  logic             ctl_clk,
  input  logic             ctl_rst_n,
  input  logic             test_enable,
  input  logic             clk_in_reset,

  // register port, low address bits and upper data lanes unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  output logic [1:0]       s_axil_bresp,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  input  logic [11:0]      s_axil_araddr,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  output logic [3:0]       cfg_enable,
  output logic [15:0]      cfg_latency,
  output logic [15:0]      cfg_wait_limit,
  output logic             cfg_counter_clear,

  // status and counters, clk domain
  input  logic [5:0]       status_resident,
  input  logic             status_sweep,
  input  logic [9:0]       status_waiting,
  input  logic [15:0]      status_max_wait,
  input  logic             status_reserved,
  input  logic [3:0][31:0] accepted,
  input  logic [3:0][31:0] issued,
  input  logic [3:0][31:0] stalled,
  input  logic [31:0]      swaps,
  input  logic [31:0]      refills,
  input  logic [31:0]      misses
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_LATENCY = 10'h002;
  localparam logic [9:0] ADDR_WAIT_LIMIT = 10'h003;
  localparam logic [9:0] ADDR_STATUS = 10'h004;
  localparam logic [9:0] ADDR_MAX_WAIT = 10'h005;
  localparam logic [9:0] ADDR_ACCEPTED = 10'h008;
  localparam logic [9:0] ADDR_ISSUED = 10'h00C;
  localparam logic [9:0] ADDR_STALL = 10'h010;
  localparam logic [9:0] ADDR_SWAPS = 10'h014;
  localparam logic [9:0] ADDR_REFILLS = 10'h015;
  localparam logic [9:0] ADDR_MISSES = 10'h016;

  localparam logic [31:0] ID_VALUE = {16'h4556, 8'h01, 8'(SLOTS)};
  localparam logic [15:0] LATENCY_RESET = {TYPES{LAT_RESET}};

  logic write_ready;
  logic write_handshake;
  logic write_pending;
  logic write_busy;
  logic [9:0] write_addr;
  logic [15:0] write_data;
  logic [1:0] write_strobe;

  logic read_ready;
  logic read_handshake;
  logic read_pending;
  logic status_pending;
  logic read_busy;
  logic [9:0] read_addr;
  logic [31:0] read_value;

  logic ctrl_write;
  logic latency_write;
  logic wait_limit_write;
  logic ctrl_gate_enable;
  logic latency_gate_enable;
  logic wait_limit_gate_enable;
  logic ctrl_clk;
  logic latency_clk;
  logic wait_limit_clk;

  // write channel
  assign write_handshake = write_ready && s_axil_awvalid && s_axil_wvalid;
  assign write_busy = write_pending || (s_axil_bvalid && !s_axil_bready);

  // Both ready signals rise together for one cycle once address and data are
  // both offered, so the two channels are always taken in the same cycle. A
  // request taken at the edge where ctl_rst_n takes hold is dropped, and so is
  // its response.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      write_ready <= 1'b0;
      write_pending <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid && s_axil_wvalid && !write_ready && !write_busy && !clk_in_reset;
      write_pending <= write_handshake;
      s_axil_bvalid <= write_pending || (s_axil_bvalid && !s_axil_bready);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (write_handshake) begin
      write_addr <= s_axil_awaddr[11:2];
      write_data <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  assign s_axil_awready = write_ready;
  assign s_axil_wready = write_ready;
  assign s_axil_bresp = 2'b00;

  // configuration registers
  assign ctrl_write = write_pending && write_addr == ADDR_CTRL;
  assign latency_write = write_pending && write_addr == ADDR_LATENCY;
  assign wait_limit_write = write_pending && write_addr == ADDR_WAIT_LIMIT;

  assign ctrl_gate_enable = !ctl_rst_n || (ctrl_write && write_strobe[0]);
  assign latency_gate_enable = !ctl_rst_n || (latency_write && |write_strobe[1:0]);
  assign wait_limit_gate_enable = !ctl_rst_n || (wait_limit_write && |write_strobe[1:0]);

  evs_clock_gate u_ctrl_gate (
    .clk         (ctl_clk),
    .enable      (ctrl_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (ctrl_clk)
  );

  evs_clock_gate u_latency_gate (
    .clk         (ctl_clk),
    .enable      (latency_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (latency_clk)
  );

  evs_clock_gate u_wait_limit_gate (
    .clk         (ctl_clk),
    .enable      (wait_limit_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (wait_limit_clk)
  );

  // The gates hold these registers, so the flops only see reset or a write.
  always_ff @(posedge ctrl_clk) begin
    if (!ctl_rst_n) begin
      cfg_enable <= 4'hF;
    end else begin
      cfg_enable <= write_data[3:0];
    end
  end

  always_ff @(posedge latency_clk) begin
    if (!ctl_rst_n) begin
      cfg_latency <= LATENCY_RESET;
    end else begin
      if (write_strobe[0]) begin
        cfg_latency[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        cfg_latency[15:8] <= write_data[15:8];
      end
    end
  end

  always_ff @(posedge wait_limit_clk) begin
    if (!ctl_rst_n) begin
      cfg_wait_limit <= WAIT_LIMIT_RESET;
    end else begin
      if (write_strobe[0]) begin
        cfg_wait_limit[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        cfg_wait_limit[15:8] <= write_data[15:8];
      end
    end
  end

  // counter clear, one ctl_clk cycle
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      cfg_counter_clear <= 1'b0;
    end else begin
      cfg_counter_clear <= ctrl_write && write_strobe[1] && write_data[8];
    end
  end

  // read channel
  assign read_handshake = read_ready && s_axil_arvalid;
  assign read_busy = read_pending || (s_axil_rvalid && !s_axil_rready);

  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      read_ready <= 1'b0;
      read_pending <= 1'b0;
      s_axil_rvalid <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid && !read_ready && !read_busy && !clk_in_reset;
      read_pending <= read_handshake;
      s_axil_rvalid <= read_pending || (s_axil_rvalid && !s_axil_rready);
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (read_handshake) begin
      read_addr <= s_axil_araddr[11:2];
    end
  end

  // A STATUS read has its own pending register, an ECO hook that gives the
  // B-step's flag the cycle in which the read is captured.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      status_pending <= 1'b0;
    end else begin
      status_pending <= read_handshake && s_axil_araddr[11:2] == ADDR_STATUS;
    end
  end

  assign s_axil_arready = read_ready;
  assign s_axil_rresp = 2'b00;

  // read mux
  always_comb begin
    case (read_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {28'd0, cfg_enable};
      ADDR_LATENCY: read_value = {16'd0, cfg_latency};
      ADDR_WAIT_LIMIT: read_value = {16'd0, cfg_wait_limit};
      ADDR_STATUS: read_value = {status_reserved && status_pending, 5'd0, status_waiting, 9'd0, status_sweep, status_resident};
      ADDR_MAX_WAIT: read_value = {16'd0, status_max_wait};
      ADDR_ACCEPTED + 10'd0: read_value = accepted[0];
      ADDR_ACCEPTED + 10'd1: read_value = accepted[1];
      ADDR_ACCEPTED + 10'd2: read_value = accepted[2];
      ADDR_ACCEPTED + 10'd3: read_value = accepted[3];
      ADDR_ISSUED + 10'd0: read_value = issued[0];
      ADDR_ISSUED + 10'd1: read_value = issued[1];
      ADDR_ISSUED + 10'd2: read_value = issued[2];
      ADDR_ISSUED + 10'd3: read_value = issued[3];
      ADDR_STALL + 10'd0: read_value = stalled[0];
      ADDR_STALL + 10'd1: read_value = stalled[1];
      ADDR_STALL + 10'd2: read_value = stalled[2];
      ADDR_STALL + 10'd3: read_value = stalled[3];
      ADDR_SWAPS: read_value = swaps;
      ADDR_REFILLS: read_value = refills;
      ADDR_MISSES: read_value = misses;
      default: read_value = 32'd0;
    endcase
  end

  // The counter and status inputs reach this register from clk flops in one
  // clk period, so keep this mux flat.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_rst_n) begin
      s_axil_rdata <= 32'd0;
    end else if (read_pending) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
