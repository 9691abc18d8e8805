// Self-checking top-level testbench of the event scheduler
module evs_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import evs_pkg::*;

  localparam logic [31:0] ID_VALUE = {16'h4556, 8'h01, 8'(SLOTS)};

  // bounds from the specification
  localparam longint DRAIN_BOUND = 256;
  localparam int IDLE_BOUND = 6;
  localparam longint FILL_CYCLES = 17;
  localparam longint EFFECT_DELAY = 4;
  localparam longint SWEEP = 64;

  // Edges from a reset pin to its domain's outputs: two or three synchronizer
  // cycles and the output register, counted in clk edges for ctl_clk too.
  localparam longint CLK_RESET_DELAY = 3;
  localparam longint CTL_RESET_DELAY = 6;

  // a register response, reset and sweep included
  localparam longint RESPONSE_BOUND = 200;

  // two or three cycles of synchronizer, the 64-cycle sweep, the ready register
  localparam longint READY_BOUND = 72;

  // A grant reaches the issue pins a few cycles after it is made, so a latency
  // change is checked with the shorter of the two masks for this many cycles.
  localparam longint GRANT_TO_ISSUE = 6;

  // Seen at the pins, a stall or a wait starts only once the flow's earlier
  // events have passed the miss path, which the bounds below allow for.
  localparam longint MISS_PATH = 16;

  // A counter is read from a value no more than 4 cycles old, and counts an
  // issue a few cycles after the pins show it.
  localparam longint COUNT_LAG = 8;

  localparam longint NEVER = 64'h0fff_ffff_ffff_ffff;

  // register offsets
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_LATENCY = 12'h008;
  localparam logic [11:0] ADDR_WAIT_LIMIT = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_MAX_WAIT = 12'h014;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h020;
  localparam logic [11:0] ADDR_ISSUED = 12'h030;
  localparam logic [11:0] ADDR_STALL = 12'h040;
  localparam logic [11:0] ADDR_SWAPS = 12'h050;
  localparam logic [11:0] ADDR_REFILLS = 12'h054;
  localparam logic [11:0] ADDR_MISSES = 12'h058;

  // clocks and resets
  // Initialized at declaration, so that no edge is seen at time zero
  real period_ns;
  logic clk = 1'b0;
  logic ctl_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;

  // ingress and issue, indexed by type
  logic [3:0] in_valid;
  logic [3:0] in_ready;
  logic [3:0][8:0] in_flow;
  logic [3:0][31:0] in_field;
  logic [3:0] out_valid;
  logic [3:0][8:0] out_flow;
  logic [3:0][31:0] out_field;

  // register port
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // scan, held off
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  evs dut (
    .clk            (clk),
    .ctl_clk        (ctl_clk),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .net_in_valid   (in_valid[T_NET]),
    .net_in_ready   (in_ready[T_NET]),
    .net_in_flow    (in_flow[T_NET]),
    .net_in_field   (in_field[T_NET]),
    .app_in_valid   (in_valid[T_APP]),
    .app_in_ready   (in_ready[T_APP]),
    .app_in_flow    (in_flow[T_APP]),
    .app_in_field   (in_field[T_APP]),
    .tmr_in_valid   (in_valid[T_TMR]),
    .tmr_in_ready   (in_ready[T_TMR]),
    .tmr_in_flow    (in_flow[T_TMR]),
    .tmr_in_field   (in_field[T_TMR]),
    .fbk_in_valid   (in_valid[T_FBK]),
    .fbk_in_ready   (in_ready[T_FBK]),
    .fbk_in_flow    (in_flow[T_FBK]),
    .fbk_in_field   (in_field[T_FBK]),
    .net_out_valid  (out_valid[T_NET]),
    .net_out_flow   (out_flow[T_NET]),
    .net_out_field  (out_field[T_NET]),
    .app_out_valid  (out_valid[T_APP]),
    .app_out_flow   (out_flow[T_APP]),
    .app_out_field  (out_field[T_APP]),
    .tmr_out_valid  (out_valid[T_TMR]),
    .tmr_out_flow   (out_flow[T_TMR]),
    .tmr_out_field  (out_field[T_TMR]),
    .fbk_out_valid  (out_valid[T_FBK]),
    .fbk_out_flow   (out_flow[T_FBK]),
    .fbk_out_field  (out_field[T_FBK]),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string test_name;
  int seed;
  int errors = 0;
  longint cycle = 0;
  longint max_cycles;
  longint last_progress;

  // Everything that touches the pins runs in one process at the falling edge of
  // clk, so the bench never races the design. cycle is the number of the clk
  // rising edge that comes next, and "seen at edge n" means sampled there.

  // reset windows, in clk edges (first edge after the pin changed)
  longint rst_fall;
  longint rst_rise;
  longint ctl_rst_fall;
  longint ctl_rst_rise;
  logic rst_request;
  logic ctl_rst_request;
  longint ready_back;

  // scoreboard
  logic [31:0] held_field [TYPES][FLOWS][$];
  longint held_edge [TYPES][FLOWS][$];
  int held_total;
  longint accepted [TYPES];
  longint issued [TYPES];
  longint last_transfer [TYPES];
  longint last_issue [TYPES][FLOWS];
  longint slot_free_from [SLOTS];
  bit slot_touched [SLOTS];
  int peak;
  longint issues_total;

  // transfers and issues of a directed test, in the order seen
  typedef struct packed {
    int port;
    int flow;
    longint clock_edge;
    logic [31:0] field;
  } seen_event_t;

  bit recording;
  seen_event_t transfer_record [$];
  seen_event_t issue_record [$];

  // latency in force for the slot mask
  int latency_old [TYPES];
  int latency_new [TYPES];
  longint latency_from;
  longint latency_until;

  // enables as checked at the ingress
  longint ready_low_from [TYPES];
  bit disable_waits_response [TYPES];

  // register mirror
  logic [31:0] ctrl_value;
  logic [31:0] latency_value;
  logic [31:0] wait_limit_value;

  // ingress stimulus
  logic [8:0] send_flow [TYPES][$];
  longint send_at [TYPES][$];
  bit presenting [TYPES];
  int generator [TYPES];
  int generated [TYPES];
  int offer_percent;
  bit seeded;
  int pool [$];
  int rotation [TYPES][$];
  int field_serial;
  logic [31:0] field_key;

  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RESIDENT = 1;
  localparam int TRAFFIC_MISS = 2;
  localparam int TRAFFIC_POOL = 3;
  localparam int TRAFFIC_ROTATION = 4;

  // register port requests
  bit write_wanted;
  bit read_wanted;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [11:0] read_address;
  longint write_from;
  longint read_from;
  bit write_waits_response;
  bit read_waits_response;
  bit write_done;
  bit write_taken;
  bit read_taken;
  bit read_done;
  logic [31:0] read_data;
  logic [31:0] read_expect;
  logic [31:0] read_expect_mask;
  longint write_accept_edge;
  longint read_accept_edge;
  bit hold_rready;
  bit hold_bready;

  // response channels as last seen, for the AXI hold rules
  bit read_stalled;
  bit write_stalled;
  logic [31:0] stalled_rdata;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      ctl_clk = !ctl_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // bench state at time zero
  initial begin
    max_cycles = 40000;
    last_progress = 0;
    rst_request = 1'b1;
    ctl_rst_request = 1'b1;
    rst_fall = 1;
    rst_rise = NEVER;
    ctl_rst_fall = 1;
    ctl_rst_rise = NEVER;
    ready_back = 0;
    held_total = 0;
    peak = 0;
    issues_total = 0;
    offer_percent = 100;
    seeded = 1'b0;
    recording = 1'b0;
    field_serial = 0;
    hold_rready = 1'b0;
    hold_bready = 1'b0;
    read_stalled = 1'b0;
    write_stalled = 1'b0;
    stalled_rdata = '0;
    write_wanted = 1'b0;
    read_wanted = 1'b0;
    write_address = '0;
    write_data = '0;
    write_strobe = '0;
    read_address = '0;
    write_from = 0;
    read_from = 0;
    write_waits_response = 1'b0;
    read_waits_response = 1'b0;
    write_done = 1'b0;
    read_done = 1'b0;
    write_taken = 1'b0;
    read_taken = 1'b0;
    read_data = '0;
    read_expect = '0;
    read_expect_mask = '0;
    write_accept_edge = 0;
    read_accept_edge = 0;
    latency_from = NEVER;
    latency_until = NEVER;
    in_valid = '0;
    in_flow = '0;
    in_field = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    for (int t = 0; t < TYPES; t++) begin
      accepted[t] = 0;
      issued[t] = 0;
      last_transfer[t] = 0;
      presenting[t] = 1'b0;
      generator[t] = TRAFFIC_OFF;
      generated[t] = 0;
      latency_old[t] = 8;
      latency_new[t] = 8;
      ready_low_from[t] = NEVER;
      disable_waits_response[t] = 1'b0;
      for (int f = 0; f < FLOWS; f++) last_issue[t][f] = -1;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_free_from[s] = 0;
      slot_touched[s] = 1'b0;
    end
    mirror_reset();
  end

  // checks

  task automatic fail(input string message);
    errors++;
    $display("ERROR at edge %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish(0);
    end
  endtask

  function automatic int effective(input int value);
    return value < 1 ? 1 : value;
  endfunction

  // latency of type t in force for an issue seen at edge n
  function automatic int latency_at(input int t, input longint n);
    if (n < latency_from) return effective(latency_old[t]);
    if (n > latency_until) return effective(latency_new[t]);
    return effective(latency_old[t] < latency_new[t] ? latency_old[t] : latency_new[t]);
  endfunction

  // The domain is surely in reset from these windows on, and surely still
  // in it (or sweeping) until their end; outside them either may hold.
  function automatic bit clk_in_reset(input longint n);
    return n >= rst_fall + CLK_RESET_DELAY && n <= rst_rise + 1;
  endfunction

  function automatic bit clk_sweeping(input longint n);
    return n >= rst_fall + CLK_RESET_DELAY && n <= rst_rise + SWEEP;
  endfunction

  function automatic bit ctl_in_reset(input longint n);
    return n >= ctl_rst_fall + CTL_RESET_DELAY && n <= ctl_rst_rise + 2;
  endfunction

  // reset values
  function automatic void mirror_reset();
    ctrl_value = 32'h0000_000F;
    latency_value = 32'h0000_8888;
    wait_limit_value = 32'h0000_0100;
  endfunction

  function automatic void latency_change(input logic [15:0] value, input longint first, input longint last);
    for (int t = 0; t < TYPES; t++) begin
      latency_old[t] = latency_at(t, cycle);
      latency_new[t] = int'(value[4*t +: 4]);
    end
    latency_from = first;
    latency_until = last;
  endfunction

  // scoreboard
  function automatic void drop_events();
    for (int t = 0; t < TYPES; t++) begin
      for (int f = 0; f < FLOWS; f++) begin
        held_field[t][f].delete();
        held_edge[t][f].delete();
      end
      accepted[t] = 0;
      issued[t] = 0;
    end
    held_total = 0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_free_from[s] = 0;
      slot_touched[s] = 1'b0;
    end
  endfunction

  function automatic void record_transfer(input int t);
    int f;
    f = int'(in_flow[t]);
    held_field[t][f].push_back(in_field[t]);
    held_edge[t][f].push_back(cycle);
    held_total++;
    accepted[t]++;
    last_transfer[t] = cycle;
    slot_touched[f % SLOTS] = 1'b1;
    if (recording) transfer_record.push_back('{t, f, cycle, in_field[t]});
  endfunction

  task automatic watch_issues();
    int count;
    int f;
    int s;
    longint latency;
    longint free_from [SLOTS];
    for (int k = 0; k < SLOTS; k++) free_from[k] = slot_free_from[k];

    count = 0;
    for (int t = 0; t < TYPES; t++) begin
      if (!out_valid[t]) continue;
      count++;
      f = int'(out_flow[t]);
      s = f % SLOTS;
      issued[t]++;
      issues_total++;
      last_issue[t][f] = cycle;
      last_progress = cycle;

      for (int u = 0; u < t; u++) begin
        if (out_valid[u] && out_flow[u] == out_flow[t])
          fail($sformatf("flow %0d issued at ports %0d and %0d in one cycle", f, u, t));
      end

      if (held_field[t][f].size() == 0) begin
        fail($sformatf("port %0d issued flow %0d field %h, which holds no accepted event", t, f, out_field[t]));
      end else begin
        if (held_field[t][f][0] !== out_field[t])
          fail($sformatf("port %0d flow %0d issued field %h, expected %h (accepted at edge %0d)",
                         t, f, out_field[t], held_field[t][f][0], held_edge[t][f][0]));
        void'(held_field[t][f].pop_front());
        void'(held_edge[t][f].pop_front());
        held_total--;
      end
      if (recording) issue_record.push_back('{t, f, cycle, out_field[t]});

      if (cycle < slot_free_from[s])
        fail($sformatf("port %0d flow %0d issued from slot %0d inside its mask, free from edge %0d",
                       t, f, s, slot_free_from[s]));
      latency = longint'(latency_at(t, cycle));
      if (cycle + latency > free_from[s]) free_from[s] = cycle + latency;
    end

    for (int k = 0; k < SLOTS; k++) slot_free_from[k] = free_from[k];
    if (count > peak) peak = count;
  endtask

  // ingress driver
  function automatic int next_flow(input int t);
    int k;
    k = generated[t];
    generated[t]++;
    case (generator[t])
      TRAFFIC_RESIDENT: return (k + 8 * t) % SLOTS;
      TRAFFIC_MISS: return (37 * k + 128 * t) % FLOWS;
      TRAFFIC_ROTATION: return rotation[t][k % rotation[t].size()];
      default: return pool[random_range(pool.size() - 1)];
    endcase
  endfunction

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic int random_range(input int top);
    return int'($urandom_range(32'(top)));
  endfunction

  function automatic logic [31:0] next_field();
    field_serial++;
    return (32'(field_serial) * 32'h9E37_79B1) ^ field_key;
  endfunction

  task automatic drive_ingress();
    for (int t = 0; t < TYPES; t++) begin
      if (!presenting[t]) begin
        if (send_flow[t].size() != 0 && send_at[t][0] <= cycle) begin
          in_flow[t] = send_flow[t].pop_front();
          void'(send_at[t].pop_front());
          in_field[t] = next_field();
          presenting[t] = 1'b1;
        end else if (send_flow[t].size() == 0 && generator[t] != TRAFFIC_OFF
                     && random_range(99) < offer_percent) begin
          in_flow[t] = 9'(next_flow(t));
          in_field[t] = next_field();
          presenting[t] = 1'b1;
        end
      end
      in_valid[t] = presenting[t];

      if (in_ready[t] && cycle >= ready_low_from[t])
        fail($sformatf("port %0d ready high while disabled (since edge %0d)", t, ready_low_from[t]));
      if (in_ready[t] && clk_sweeping(cycle))
        fail($sformatf("port %0d ready high in reset or sweep", t));

      if (presenting[t] && in_ready[t]) begin
        record_transfer(t);
        presenting[t] = 1'b0;
      end
    end
  endtask

  // register port
  function automatic logic [31:0] register_expect(input logic [11:0] address, output logic [31:0] mask);
    logic [9:0] word;
    word = address[11:2];
    mask = 32'hFFFF_FFFF;
    case (word)
      ADDR_ID[11:2]: return ID_VALUE;
      ADDR_CTRL[11:2]: begin
        mask = 32'h0000_010F;
        return ctrl_value & 32'h0000_000F;
      end
      ADDR_LATENCY[11:2]: begin
        mask = 32'h0000_FFFF;
        return latency_value;
      end
      ADDR_WAIT_LIMIT[11:2]: begin
        mask = 32'h0000_FFFF;
        return wait_limit_value;
      end
      ADDR_STATUS[11:2]: begin
        mask = 32'h8000_0000;
        return 32'h0;
      end
      default: begin
        if (word == ADDR_MAX_WAIT[11:2] || (word >= ADDR_ACCEPTED[11:2] && word <= ADDR_MISSES[11:2]))
          mask = 32'h0;
        return 32'h0;
      end
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] value;
    value = old;
    for (int b = 0; b < 4; b++) if (strobe[b]) value[8*b +: 8] = data[8*b +: 8];
    return value;
  endfunction

  task automatic apply_write();
    logic [9:0] word;
    logic [31:0] previous;
    word = write_address[11:2];
    if (word == ADDR_CTRL[11:2]) begin
      previous = ctrl_value;
      ctrl_value = merge(ctrl_value, write_data, write_strobe);
      for (int t = 0; t < TYPES; t++) begin
        if (ctrl_value[t]) begin
          ready_low_from[t] = NEVER;
          disable_waits_response[t] = 1'b0;
        end else if (previous[t]) begin
          disable_waits_response[t] = 1'b1;
        end
      end
      if (write_strobe[1] && write_data[8]) begin
        for (int t = 0; t < TYPES; t++) begin
          accepted[t] = 0;
          issued[t] = 0;
        end
      end
    end else if (word == ADDR_LATENCY[11:2]) begin
      latency_value = merge(latency_value, write_data, write_strobe);
      latency_change(latency_value[15:0], cycle + 1, NEVER);
    end else if (word == ADDR_WAIT_LIMIT[11:2]) begin
      wait_limit_value = merge(wait_limit_value, write_data, write_strobe);
    end
  endtask

  task automatic drive_register_port();
    bit ar_taken;
    bit w_taken;
    logic [31:0] mask;

    // requests taken at the last edge
    if (write_taken) begin
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      write_taken = 1'b0;
    end
    if (read_taken) begin
      s_axil_arvalid = 1'b0;
      read_taken = 1'b0;
    end

    // present new requests
    if (write_wanted && !s_axil_awvalid && !write_waits_response && cycle >= write_from) begin
      s_axil_awvalid = 1'b1;
      s_axil_wvalid = 1'b1;
      s_axil_awaddr = write_address;
      s_axil_wdata = write_data;
      s_axil_wstrb = write_strobe;
    end
    if (read_wanted && !s_axil_arvalid && !read_waits_response && cycle >= read_from) begin
      s_axil_arvalid = 1'b1;
      s_axil_araddr = read_address;
    end
    // A response that was not taken at the last edge stays, unchanged, until it
    // is taken. A ctl_clk reset may drop it, so the rule rests from the reset
    // pin's fall until the reset has ended.
    if (cycle >= ctl_rst_fall && cycle <= ctl_rst_rise + CTL_RESET_DELAY) begin
      read_stalled = 1'b0;
      write_stalled = 1'b0;
    end
    if (read_stalled && !s_axil_rvalid)
      fail("rvalid fell before the read response was taken");
    if (read_stalled && s_axil_rvalid && s_axil_rdata !== stalled_rdata)
      fail($sformatf("rdata changed from %h to %h while rvalid waited for rready", stalled_rdata, s_axil_rdata));
    if (write_stalled && !s_axil_bvalid)
      fail("bvalid fell before the write response was taken");

    s_axil_bready = !hold_bready;
    s_axil_rready = !hold_rready;
    read_stalled = s_axil_rvalid && !s_axil_rready;
    write_stalled = s_axil_bvalid && !s_axil_bready;
    stalled_rdata = s_axil_rdata;

    // protocol
    if (cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
      if (s_axil_awready !== s_axil_wready)
        fail("awready and wready differ");
      if (s_axil_bvalid && s_axil_bresp != 2'b00)
        fail($sformatf("bresp %0d", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != 2'b00)
        fail($sformatf("rresp %0d", s_axil_rresp));
    end
    if (ctl_in_reset(cycle) && (s_axil_bvalid || s_axil_rvalid))
      fail("bvalid or rvalid high while ctl_clk is in reset");
    if ((ctl_in_reset(cycle) || (cycle >= rst_fall + CLK_RESET_DELAY + 1 && cycle <= rst_rise + 1))
        && (s_axil_awready || s_axil_wready || s_axil_arready))
      fail("register port ready while a domain is in reset");

    // handshakes, the read ahead of a write taken at the same edge
    ar_taken = s_axil_arvalid && s_axil_arready;
    w_taken = s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready;
    if (ar_taken) begin
      read_expect = register_expect(s_axil_araddr, mask);
      read_expect_mask = mask;
      read_accept_edge = cycle;
      read_waits_response = 1'b1;
      read_taken = 1'b1;
      read_wanted = 1'b0;
    end
    if (w_taken) begin
      apply_write();
      write_accept_edge = cycle;
      write_waits_response = 1'b1;
      write_taken = 1'b1;
      write_wanted = 1'b0;
    end

    if (s_axil_bvalid && s_axil_bready && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
      if (!write_waits_response) begin
        fail("bvalid without a write");
      end else begin
        write_waits_response = 1'b0;
        write_done = 1'b1;
        if (latency_until == NEVER) latency_until = cycle + EFFECT_DELAY + GRANT_TO_ISSUE;
        for (int t = 0; t < TYPES; t++) begin
          if (disable_waits_response[t]) begin
            ready_low_from[t] = cycle + EFFECT_DELAY + 1;
            disable_waits_response[t] = 1'b0;
          end
        end
      end
    end
    if (s_axil_rvalid && s_axil_rready && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
      if (!read_waits_response) begin
        fail("rvalid without a read");
      end else begin
        read_waits_response = 1'b0;
        read_done = 1'b1;
        read_data = s_axil_rdata;
        if (((s_axil_rdata ^ read_expect) & read_expect_mask) != 0)
          fail($sformatf("read of %h returned %h, expected %h under mask %h",
                         read_address, s_axil_rdata, read_expect, read_expect_mask));
      end
    end
  endtask

  // resets at the pins
  task automatic drive_resets();
    if (rst_n && rst_request) begin
      rst_n = 1'b0;
      rst_fall = cycle;
      rst_rise = NEVER;
    end else if (!rst_n && !rst_request) begin
      rst_n = 1'b1;
      rst_rise = cycle;
      ready_back = 0;
    end

    if (ctl_rst_n && ctl_rst_request) begin
      ctl_rst_n = 1'b0;
      ctl_rst_fall = cycle;
      ctl_rst_rise = NEVER;

      // a response owed now is dropped
      write_wanted = 1'b0;
      read_wanted = 1'b0;
      write_waits_response = 1'b0;
      read_waits_response = 1'b0;
      write_taken = 1'b0;
      read_taken = 1'b0;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      mirror_reset();
      latency_change(latency_value[15:0], cycle, cycle + CTL_RESET_DELAY + EFFECT_DELAY + GRANT_TO_ISSUE);
      for (int t = 0; t < TYPES; t++) begin
        ready_low_from[t] = NEVER;
        disable_waits_response[t] = 1'b0;
      end
    end else if (!ctl_rst_n && !ctl_rst_request) begin
      ctl_rst_n = 1'b1;
      ctl_rst_rise = cycle;
    end
  endtask

  // One step per clk cycle. Each process draws from its own generator, so
  // this one is seeded here.
  always @(negedge clk) begin
    if (!seeded) begin
      void'($urandom(seed + 1));
      seeded = 1'b1;
    end
    cycle++;
    drive_resets();

    // the clk domain is surely in reset here: events taken before are lost
    if (cycle == rst_fall + CLK_RESET_DELAY) drop_events();

    // nothing is judged before the first reset has acted
    if (cycle >= 1 + CLK_RESET_DELAY) begin
      if ($isunknown(out_valid) || $isunknown(in_ready))
        fail($sformatf("unknown control output: out_valid %b in_ready %b", out_valid, in_ready));
      if (clk_in_reset(cycle) && out_valid != 0)
        fail($sformatf("issue valid %b while clk is in reset", out_valid));
      if (!clk_in_reset(cycle)) watch_issues();
      if (cycle > rst_rise && ready_back == 0 && (in_ready & ctrl_value[3:0]) != 0) begin
        ready_back = cycle;
        $display("ready back %0d edges after the reset pin rose", cycle - rst_rise);
      end
      if (cycle == rst_rise + READY_BOUND && ready_back == 0 && ctrl_value[3:0] != 0)
        fail($sformatf("ingress ready not back %0d edges after the reset", READY_BOUND));
      drive_ingress();
    end

    if (!ctl_clk && cycle >= ctl_rst_fall + CTL_RESET_DELAY) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid}))
        fail("unknown register port control output");
    end
    if (!ctl_clk) drive_register_port();

    if (cycle > max_cycles) begin
      fail("watchdog: run too long");
      finish();
    end
    if (held_total > 0 && cycle - last_progress > 4000) begin
      fail($sformatf("watchdog: %0d events held and none issued for 4000 cycles", held_total));
      finish();
    end
    if (held_total == 0) last_progress = cycle;
  end

  // test steps

  task automatic finish();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hF);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_done = 1'b0;
    write_wanted = 1'b1;
    wait_write();
  endtask

  task automatic wait_write();
    longint start;
    start = cycle;
    while (!write_done && cycle - start < RESPONSE_BOUND) @(posedge clk);
    if (!write_done) begin
      fail($sformatf("no response to the write of %h within %0d cycles", write_address, RESPONSE_BOUND));
      finish();
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    read_address = address;
    read_done = 1'b0;
    read_wanted = 1'b1;
    wait_read();
    data = read_data;
  endtask

  task automatic wait_read();
    longint start;
    start = cycle;
    while (!read_done && cycle - start < RESPONSE_BOUND) @(posedge clk);
    if (!read_done) begin
      fail($sformatf("no response to the read of %h within %0d cycles", read_address, RESPONSE_BOUND));
      finish();
    end
  endtask

  task automatic register_check(input logic [11:0] address, input logic [31:0] expect_value,
                                input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    register_read(address, data);
    if (((data ^ expect_value) & mask) != 0)
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expect_value, mask));
  endtask

  task automatic send(input int t, input int flow, input longint at = 0);
    send_flow[t].push_back(9'(flow));
    send_at[t].push_back(at);
  endtask

  task automatic stop_traffic();
    for (int t = 0; t < TYPES; t++) generator[t] = TRAFFIC_OFF;
  endtask

  function automatic bit ingress_quiet();
    for (int t = 0; t < TYPES; t++)
      if (presenting[t] || send_flow[t].size() != 0 || generator[t] != TRAFFIC_OFF) return 1'b0;
    return 1'b1;
  endfunction

  // every accepted event must issue; then the counters settle
  task automatic drain(input longint bound = 3000);
    longint start;
    start = cycle;
    stop_traffic();
    while (!(ingress_quiet() && held_total == 0) && cycle - start < bound) @(posedge clk);
    if (held_total != 0 || !ingress_quiet()) begin
      fail($sformatf("%0d accepted events not issued after %0d cycles", held_total, bound));
      for (int t = 0; t < TYPES; t++)
        for (int f = 0; f < FLOWS; f++)
          if (held_field[t][f].size() != 0)
            $display("  port %0d flow %0d holds %0d, oldest accepted at edge %0d",
                     t, f, held_field[t][f].size(), held_edge[t][f][0]);
    end
    cycles(16);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int t = 0; t < TYPES; t++) begin
      register_read(ADDR_ACCEPTED + 12'(4 * t), value);
      if (value != 32'(accepted[t]))
        fail($sformatf("ACCEPTED[%0d] %0d, transfers seen %0d", t, value, accepted[t]));
      register_read(ADDR_ISSUED + 12'(4 * t), value);
      if (value != 32'(issued[t]))
        fail($sformatf("ISSUED[%0d] %0d, issues seen %0d", t, value, issued[t]));
    end
  endtask

  function automatic int touched_slots();
    int count;
    count = 0;
    for (int s = 0; s < SLOTS; s++) count += slot_touched[s];
    return count;
  endfunction

  // after a drain every slot that got an event holds a flow and nothing waits
  task automatic check_settled();
    logic [31:0] value;
    register_read(ADDR_STATUS, value);
    if (value[5:0] != 6'(touched_slots()) || value[6] || value[25:16] != 0 || value[31])
      fail($sformatf("STATUS %h after drain, expected %0d resident slots and nothing waiting",
                     value, touched_slots()));
    register_check(ADDR_MAX_WAIT, 32'h0, 32'h0000_FFFF);
  endtask

  task automatic counter_read(input logic [11:0] address, output logic [31:0] value);
    register_read(address, value);
  endtask

  task automatic wait_ready(input longint bound = 200);
    longint start;
    start = cycle;
    while ((in_ready & ctrl_value[3:0]) != ctrl_value[3:0] && cycle - start < bound) @(posedge clk);
    if ((in_ready & ctrl_value[3:0]) != ctrl_value[3:0])
      fail($sformatf("ingress ready %b not back after %0d cycles", in_ready, bound));
  endtask

  task automatic start_generators(input int mode, input int percent = 100);
    offer_percent = percent;
    for (int t = 0; t < TYPES; t++) begin
      generator[t] = mode;
      generated[t] = 0;
    end
  endtask

  task automatic wait_issue(input int t, input int flow, input longint after, input longint bound,
                            output longint seen_edge);
    longint start;
    start = cycle;
    while (last_issue[t][flow] <= after && cycle - start < bound) @(posedge clk);
    seen_edge = last_issue[t][flow];
    if (seen_edge <= after) fail($sformatf("flow %0d port %0d did not issue within %0d cycles", flow, t, bound));
  endtask

  task automatic wait_accepted(input int t, input longint target, output longint seen_edge);
    while (accepted[t] < target) @(posedge clk);
    seen_edge = last_transfer[t];
  endtask

  task automatic wait_transfer(input int t, input longint after, output longint seen_edge);
    while (last_transfer[t] <= after) @(posedge clk);
    seen_edge = last_transfer[t];
  endtask

  // directed tests from the protocol models

  task automatic record_start();
    transfer_record.delete();
    issue_record.delete();
    recording = 1'b1;
  endtask

  function automatic longint transfer_edge(input int port, input int flow, input int rank);
    int seen;
    seen = 0;
    foreach (transfer_record[i]) begin
      if (transfer_record[i].port == port && transfer_record[i].flow == flow) begin
        if (seen == rank) return transfer_record[i].clock_edge;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic longint issue_edge(input int port, input int flow, input int rank);
    int seen;
    seen = 0;
    foreach (issue_record[i]) begin
      if (issue_record[i].port == port && issue_record[i].flow == flow) begin
        if (seen == rank) return issue_record[i].clock_edge;
        seen++;
      end
    end
    return -1;
  endfunction

  // Every event recorded since record_start issued exactly once, in the
  // order of its port and flow, with its own field.
  task automatic record_check(input string label);
    int rank;
    int seen;
    int transfers;
    int issues;
    bit found;
    recording = 1'b0;

    foreach (transfer_record[i]) begin
      rank = 0;
      for (int j = 0; j < i; j++) begin
        if (transfer_record[j].port == transfer_record[i].port && transfer_record[j].flow == transfer_record[i].flow)
          rank++;
      end
      seen = 0;
      found = 1'b0;
      foreach (issue_record[k]) begin
        if (!found && issue_record[k].port == transfer_record[i].port
            && issue_record[k].flow == transfer_record[i].flow) begin
          if (seen == rank) begin
            found = 1'b1;
            if (issue_record[k].field !== transfer_record[i].field)
              fail($sformatf("%s: port %0d flow %0d issued field %h at edge %0d as its event %0d, accepted with %h",
                             label, issue_record[k].port, issue_record[k].flow, issue_record[k].field,
                             issue_record[k].clock_edge, rank, transfer_record[i].field));
          end
          seen++;
        end
      end
      if (!found)
        fail($sformatf("%s: port %0d flow %0d event accepted at edge %0d never issued",
                       label, transfer_record[i].port, transfer_record[i].flow, transfer_record[i].clock_edge));
    end

    // each port and flow once, at its first issue
    foreach (issue_record[k]) begin
      found = 1'b0;
      for (int j = 0; j < k; j++) begin
        if (issue_record[j].port == issue_record[k].port && issue_record[j].flow == issue_record[k].flow)
          found = 1'b1;
      end
      if (found) continue;

      transfers = 0;
      issues = 0;
      foreach (transfer_record[i]) begin
        if (transfer_record[i].port == issue_record[k].port && transfer_record[i].flow == issue_record[k].flow)
          transfers++;
      end
      foreach (issue_record[j]) begin
        if (issue_record[j].port == issue_record[k].port && issue_record[j].flow == issue_record[k].flow)
          issues++;
      end
      if (transfers != 0 && issues > transfers)
        fail($sformatf("%s: port %0d flow %0d issued %0d times for %0d events", label,
                       issue_record[k].port, issue_record[k].flow, issues, transfers));
    end
  endtask

  // A clk reset on a quiet block, which empties every slot
  task automatic empty_slots();
    drain();
    rst_request = 1'b1;
    cycles(8);
    rst_request = 1'b0;
    wait_ready(150);
    cycles(4);
  endtask

  // tests

  task automatic test_workload();
    longint start;
    longint issues_start;
    int window;
    real rate;
    real bar;

    window = 2400;
    start_generators(TRAFFIC_RESIDENT);
    cycles(800);
    start = cycle;
    issues_start = issues_total;
    $display("FIGURE workload_start_ns %0d", longint'((real'(start) - 0.5) * period_ns));
    cycles(window);
    rate = real'(issues_total - issues_start) / real'(window);
    $display("FIGURE workload_end_ns %0d", longint'((real'(cycle) - 0.5) * period_ns));
    $display("FIGURE sustained_rate %0.2f", rate);
    bar = 0.75 * ((SLOTS / 8.0) < 4.0 ? SLOTS / 8.0 : 4.0);
    if (rate < bar) fail($sformatf("sustained rate %0.2f below %0.2f", rate, bar));
    drain();
    check_counters();
    check_settled();
  endtask

  task automatic test_latency();
    longint worst;
    int flow;
    int port;
    longint sent;
    longint seen;

    // The first event of a flow that is not resident, into its empty slot and
    // then by a swap with the idle flow that holds the slot. The specification
    // fixes this figure on every slot and type, so each measurement is
    // checked, not only the worst.
    worst = 0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < 2; k++) begin
        port = (s + k) % TYPES;
        flow = s + SLOTS * (k + s % 3);
        send(port, flow);
        wait_transfer(port, cycle, sent);
        wait_issue(port, flow, sent, 100, seen);
        if (seen - sent > worst) worst = seen - sent;
        if (seen > sent && seen - sent != FILL_CYCLES)
          fail($sformatf("%s of slot %0d: flow %0d at port %0d issued %0d cycles after its transfer, expected %0d",
                         k == 0 ? "fill" : "swap", s, flow, port, seen - sent, FILL_CYCLES));
        drain();
      end
    end
    $display("FIGURE fill_issue_cycles %0d", worst);

    worst = 0;
    for (int t = 0; t < TYPES; t++) begin
      flow = 5 + 8 * t;
      send(t, flow);
      drain();
      cycles(30);
      send(t, flow);
      wait_transfer(t, cycle, sent);
      wait_issue(t, flow, sent, 100, seen);
      $display("port %0d idle issue %0d cycles", t, seen - sent);
      if (seen - sent > worst) worst = seen - sent;
      drain();
    end
    $display("FIGURE idle_issue_cycles %0d", worst);
    if (worst > longint'(IDLE_BOUND)) fail($sformatf("idle issue takes %0d cycles, limit %0d", worst, IDLE_BOUND));
    check_counters();
  endtask

  // sub-case verdict
  task automatic case_end(input string label, input int errors_before);
    if (errors == errors_before) $display("%s: pass", label);
    else $display("%s: FAILED with %0d errors", label, errors - errors_before);
  endtask

  // Fairness within a type. Flows 0 to 31 are resident, one in each slot,
  // and every latency is 15. All four ports offer events to them until
  // every flow holds two events of each type and the ports stall. The other
  // ports then stop, and once the slots have issued everything but their
  // network events, the network port alone goes on refilling each flow as
  // it issues. About half of the slots are then out of their mask at any
  // time and offer the network type, far more than the one grant per cycle
  // can serve. Every slot must be granted within SLOTS grants of the type
  // from the moment it has an event waiting and its mask has ended.
  //
  // Seen at the pins, a slot has an event waiting once one of its flow's
  // accepted events is older than the port's fourth-newest transfer, since
  // the skid holds four events at most. After its own issue a slot is
  // masked for the latency, and its next head may take up to 6 cycles to
  // refill, for which we allow 12.
  task automatic fairness_within_type();
    localparam longint WINDOW = 1000;
    localparam longint REFILL = 12;
    localparam int MIN_JUDGED = 5;
    string label;
    int errors_before;
    longint start;
    longint last;
    longint hold;
    longint queue_edge [SLOTS][$];
    longint last_issue_edge [SLOTS];
    longint waiting_from [SLOTS];
    int judged [SLOTS];
    longint recent [$];
    longint net_issue_edges [$];
    int transfer_index;
    int issue_index;
    int others;
    int worst;
    int worst_slot;
    int f;
    int s;
    int fewest;
    int others_held;
    longint accepted_edge;
    longint raw_from;
    int raw;
    int raw_worst;
    int issues_held;
    int issues_judged;

    label = "fairness within a type, 32 slots offering the network type";
    errors_before = errors;
    register_write(ADDR_LATENCY, 32'h0000_FFFF);
    hold = longint'(effective(int'(latency_value[3:0])));
    if (hold < REFILL) hold = REFILL;

    // pile-up on every type
    start_generators(TRAFFIC_RESIDENT);
    cycles(600);

    // network events only
    for (int t = T_APP; t <= T_FBK; t++) generator[t] = TRAFFIC_OFF;
    start = cycle;
    others_held = 1;
    while (others_held != 0 && cycle - start < 2000) begin
      @(posedge clk);
      others_held = 0;
      for (int t = T_APP; t <= T_FBK; t++)
        for (int k = 0; k < SLOTS; k++) others_held += held_field[t][k].size();
    end
    if (others_held != 0) fail($sformatf("%s: %0d events of other types still held", label, others_held));

    record_start();
    start = cycle;
    for (int k = 0; k < SLOTS; k++) begin
      queue_edge[k].delete();
      foreach (held_edge[T_NET][k][i]) queue_edge[k].push_back(held_edge[T_NET][k][i]);
      last_issue_edge[k] = -1;
      waiting_from[k] = -1;
      judged[k] = 0;
    end
    cycles(int'(WINDOW));
    last = cycle;
    recording = 1'b0;
    generator[T_NET] = TRAFFIC_OFF;

    // Held events stand in for the port's newest transfers before the
    // window, which only makes the bound later.
    recent.delete();
    for (int k = 0; k < SLOTS; k++)
      foreach (queue_edge[k][i]) recent.push_back(queue_edge[k][i]);
    recent.sort();
    while (recent.size() > 4) void'(recent.pop_front());

    // replay the window edge by edge
    transfer_index = 0;
    issue_index = 0;
    worst = 0;
    worst_slot = 0;
    raw_worst = 0;
    issues_held = 0;
    issues_judged = 0;
    for (longint n = start; n <= last; n++) begin
      while (issue_index < issue_record.size() && issue_record[issue_index].clock_edge <= n) begin
        if (issue_record[issue_index].port == T_NET) begin
          f = issue_record[issue_index].flow;
          s = f % SLOTS;
          if (waiting_from[s] >= 0) begin
            others = 0;
            for (int i = net_issue_edges.size() - 1; i >= 0 && net_issue_edges[i] >= waiting_from[s]; i--) others++;
            judged[s]++;
            if (others > worst) begin
              worst = others;
              worst_slot = s;
            end
            if (others > SLOTS - 1)
              fail($sformatf("%s: slot %0d issued at edge %0d after %0d grants of other slots since edge %0d, when it already had an event waiting",
                             label, s, n, others, waiting_from[s]));
          end
          // grants of other slots since the event's transfer or the slot's last issue, for the log
          accepted_edge = (f < SLOTS && queue_edge[f].size() != 0) ? queue_edge[f].pop_front() : n;
          raw_from = (last_issue_edge[s] > accepted_edge) ? last_issue_edge[s] + 1 : accepted_edge;
          raw = 0;
          for (int i = net_issue_edges.size() - 1; i >= 0 && net_issue_edges[i] >= raw_from; i--) raw++;
          if (raw > raw_worst) raw_worst = raw;
          if (last_issue_edge[s] >= 0) begin
            issues_judged++;
            if (accepted_edge < last_issue_edge[s]) issues_held++;
          end
          last_issue_edge[s] = n;
          waiting_from[s] = -1;
          net_issue_edges.push_back(n);
        end
        issue_index++;
      end

      while (transfer_index < transfer_record.size() && transfer_record[transfer_index].clock_edge <= n) begin
        if (transfer_record[transfer_index].port == T_NET) begin
          f = transfer_record[transfer_index].flow;
          if (f < SLOTS) queue_edge[f].push_back(n);
          recent.push_back(n);
          if (recent.size() > 4) void'(recent.pop_front());
        end
        transfer_index++;
      end

      // From the issue side an event in the slot at edge n can be seen at edge n + 4.
      for (int k = 0; k < SLOTS; k++) begin
        if (waiting_from[k] >= 0 || last_issue_edge[k] < 0) continue;
        if (queue_edge[k].size() != 0 && recent.size() == 4 && queue_edge[k][0] < recent[0]) begin
          waiting_from[k] = (last_issue_edge[k] + hold > n + 4) ? last_issue_edge[k] + hold : n + 4;
        end
      end
    end

    fewest = judged[0];
    for (int k = 1; k < SLOTS; k++) if (judged[k] < fewest) fewest = judged[k];
    $display("%s: %0d network issues in %0d cycles, at most %0d grants of other slots after a transfer or an issue, at most %0d while a slot surely waited (slot %0d), at least %0d waits judged per slot",
             label, net_issue_edges.size(), last - start, raw_worst, worst, worst_slot, fewest);
    $display("%s: %0d of %0d issues were of events accepted before the slot's previous issue",
             label, issues_held, issues_judged);
    if (fewest < MIN_JUDGED)
      fail($sformatf("%s: a slot had only %0d waits to judge, the traffic did not reach every slot", label, fewest));
    if (issues_held < issues_judged * 9 / 10)
      fail($sformatf("%s: the slots ran out of events, so the test did not keep them offering", label));
    drain();
    register_write(ADDR_LATENCY, 32'h0000_8888);
    case_end(label, errors_before);
  endtask

  // Turn-taking of types within one slot. Flow 13 gets two events on each
  // type of a set at once, and at latency 8 every refill ends inside the
  // mask, so all of them wait together. After each issue the slot must issue
  // the next type in port order that still holds an event.
  task automatic types_take_turns();
    localparam int FLOW = 13;
    logic [3:0] sets [5] = '{4'b1111, 4'b0101, 4'b1011, 4'b0110, 4'b1100};
    string label;
    int errors_before;
    int held [TYPES];
    int previous;
    int expected;
    longint at;
    string order;

    label = "types take turns within a slot";
    errors_before = errors;
    send(T_NET, FLOW);
    drain();
    foreach (sets[i]) begin
      record_start();
      at = cycle + 4;
      for (int t = 0; t < TYPES; t++) begin
        held[t] = 0;
        if (!sets[i][t]) continue;
        send(t, FLOW, at);
        send(t, FLOW, at + 1);
        held[t] = 2;
      end
      drain();
      record_check($sformatf("%s, types %b", label, sets[i]));

      previous = -1;
      order = "";
      foreach (issue_record[k]) begin
        if (issue_record[k].flow != FLOW) continue;
        if (previous >= 0) begin
          expected = -1;
          for (int step = 1; step <= TYPES && expected < 0; step++)
            if (held[(previous + step) % TYPES] > 0) expected = (previous + step) % TYPES;
          if (issue_record[k].port != expected)
            fail($sformatf("%s, types %b: port %0d issued at edge %0d after port %0d, expected port %0d",
                           label, sets[i], issue_record[k].port, issue_record[k].clock_edge, previous, expected));
        end
        held[issue_record[k].port]--;
        previous = issue_record[k].port;
        order = {order, $sformatf(" %0d", previous)};
      end
      $display("%s, types %b: ports in issue order%s", label, sets[i], order);
    end
    case_end(label, errors_before);
  endtask

  task automatic test_peak();
    longint at;
    int flows [$];
    for (int t = 0; t < TYPES; t++) flows.push_back(3 + 8 * t);
    for (int t = 0; t < TYPES; t++) send(t, flows[t]);
    drain();
    cycles(20);
    at = cycle + 4;
    for (int t = 0; t < TYPES; t++) send(t, flows[t], at);
    drain();
    start_generators(TRAFFIC_RESIDENT);
    cycles(300);
    drain();
    $display("FIGURE peak_issues %0d", peak);
    if (peak < 4) fail($sformatf("peak %0d issues in a cycle, expected 4", peak));
    check_counters();

    // arbitration
    fairness_within_type();
    types_take_turns();
    check_counters();
    check_settled();
  endtask

  // Flow B, which waits behind the resident flow A, gets a network and a
  // timer event in one cycle and one cycle apart. Both must take the miss
  // path, so A is kept in flight by a 15-cycle application latency.
  task automatic two_types_in_miss_path();
    int a;
    int b;
    longint at;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    string label;
    a = 12;
    b = a + SLOTS;
    register_write(ADDR_LATENCY, 32'h0000_88F8);
    for (int apart = -1; apart <= 1; apart++) begin
      label = $sformatf("two types of one flow in the miss path, timer %0d cycles after network", apart);
      send(T_APP, a);
      drain();
      counter_read(ADDR_MISSES, misses_before);
      record_start();
      at = cycle + 4;
      send(T_APP, a, at);
      send(T_NET, b, at + 1 + ((apart < 0) ? 1 : 0));
      send(T_TMR, b, at + 1 + ((apart > 0) ? 1 : 0));
      drain();
      record_check(label);
      counter_read(ADDR_MISSES, misses_after);
      if (misses_after - misses_before != 2)
        fail($sformatf("%s: MISSES rose by %0d, expected 2", label, misses_after - misses_before));
    end
    register_write(ADDR_LATENCY, 32'h0000_8888);
  endtask

  // The second event of a flow arrives on another port around the cycle in
  // which the fill that its first event started commits. The fill commits
  // 13 edges after the first transfer, 5 edges to the swap candidate and 8
  // more to the commit.
  task automatic stale_miss_answer();
    int flow;
    longint at;
    longint commit;
    string label;
    for (int offset = -3; offset <= 3; offset++) begin
      flow = 19 + offset + SLOTS;
      label = $sformatf("stale miss answer, lookup %0d cycles from the fill commit", offset);
      record_start();
      at = cycle + 4;
      commit = at + 13;
      send(T_NET, flow, at);
      send(T_TMR, flow, commit - 1 + longint'(offset));
      drain();
      $display("%s: issues at %0d and %0d", label, issue_edge(T_NET, flow, 0) - at, issue_edge(T_TMR, flow, 0) - at);
      leave_and_return(flow, T_NET, T_TMR, label);
      record_check(label);
    end
  endtask

  task automatic test_miss();
    longint start;
    longint transfers_start;
    logic [31:0] misses_start;
    logic [31:0] misses_end;
    logic [31:0] misses;
    logic [31:0] swaps;
    int window;
    real rate;

    window = 1600;
    start_generators(TRAFFIC_MISS);
    cycles(300);
    counter_read(ADDR_MISSES, misses_start);
    start = cycle;
    transfers_start = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    cycles(window);
    rate = real'(accepted[0] + accepted[1] + accepted[2] + accepted[3] - transfers_start) / real'(window);
    counter_read(ADDR_MISSES, misses_end);
    $display("FIGURE miss_rate %0.2f", rate);
    $display("misses %0d in %0d cycles", misses_end - misses_start, cycle - start);

    // the miss path takes at most one event per cycle
    misses = misses_end - misses_start;
    if (longint'(misses) > cycle - start + 8)
      fail($sformatf("%0d misses in %0d cycles", misses, cycle - start));
    drain(6000);
    check_counters();
    counter_read(ADDR_SWAPS, swaps);
    if (swaps < SLOTS) fail($sformatf("only %0d swaps with many flows per slot", swaps));
    check_settled();

    // directed tests from the protocol models
    two_types_in_miss_path();
    empty_slots();
    stale_miss_answer();
    check_counters();
    check_settled();
  endtask

  task automatic popenq_sweep();
    int flows [TYPES];
    longint at;
    for (int spacing = 0; spacing <= 10; spacing++) begin
      for (int t = 0; t < TYPES; t++) flows[t] = 8 * t + spacing % 8;
      for (int t = 0; t < TYPES; t++) send(t, flows[t]);
      drain();
      cycles(20);
      at = cycle + 4;
      for (int t = 0; t < TYPES; t++) begin
        send(t, flows[t], at);
        send(t, flows[t], at + 1 + longint'(spacing));
      end
      drain();
    end
  endtask

  // Two back-to-back events of an idle resident flow. At gap 0 the second
  // one's lookup meets the first one's grant (DR-1).
  task automatic pop_meets_enqueue();
    int flow;
    longint at;
    longint first;
    longint second;
    for (int t = 0; t < TYPES; t++) begin
      flow = 20 + t;
      send(t, flow);
      drain();
      for (int gap = 0; gap <= 4; gap++) begin
        record_start();
        at = cycle + 4;
        send(t, flow, at);
        send(t, flow, at + 1 + longint'(gap));
        drain();
        record_check($sformatf("pop meets enqueue, port %0d gap %0d", t, gap));
        first = issue_edge(t, flow, 0);
        second = issue_edge(t, flow, 1);
        $display("pop meets enqueue: port %0d gap %0d, transfers at %0d and %0d, issues at %0d and %0d",
                 t, gap, transfer_edge(t, flow, 0) - at, transfer_edge(t, flow, 1) - at, first - at, second - at);
        if (first >= 0 && second >= 0 && second - first < longint'(latency_at(t, second)))
          fail($sformatf("pop meets enqueue, port %0d gap %0d: issues %0d cycles apart, latency %0d",
                         t, gap, second - first, latency_at(t, second)));
      end
    end
  endtask

  // A resident flow holds one network event behind an application issue,
  // and its second event is written to position 1 around the cycle in which
  // the first is granted.
  task automatic refill_after_write();
    int flow;
    longint at;
    longint grant;
    longint lead;
    flow = 24;
    send(T_NET, flow);
    drain();

    // the grant comes two edges after the transfer and then after the mask
    for (int offset = -2; offset <= 3; offset++) begin
      record_start();
      at = cycle + 4;
      grant = at + 2 + longint'(latency_at(T_APP, at));
      send(T_APP, flow, at);
      send(T_NET, flow, at + 1);
      send(T_NET, flow, grant - 1 - longint'(offset));
      drain();
      record_check($sformatf("refill after a position-1 write, offset %0d", offset));

      // issue seen 3 edges after its grant, write committed 1 edge after its transfer
      lead = (issue_edge(T_NET, flow, 0) - 3) - (transfer_edge(T_NET, flow, 1) + 1);
      $display("refill after a position-1 write: grant %0d cycles after the write, issues %0d cycles apart",
               lead, issue_edge(T_NET, flow, 1) - issue_edge(T_NET, flow, 0));
    end
  endtask

  // A resident flow pops from count 2 while a miss-path write of another
  // flow of the same bank takes the macro, and a third event follows.
  task automatic refill_behind_miss_write();
    int flow;
    int other;
    longint at;
    longint grant;
    longint miss_at;
    flow = 26;
    send(T_NET, flow);
    drain();
    for (int offset = -2; offset <= 2; offset++) begin
      other = 28 + SLOTS * (offset + 3);
      record_start();
      at = cycle + 4;
      grant = at + 2 + longint'(latency_at(T_APP, at));

      // the miss path merges and writes 4 edges after its event's transfer
      miss_at = grant - 2 + longint'(offset);
      send(T_APP, flow, at);
      send(T_NET, flow, at + 1);
      send(T_NET, flow, at + 2);
      send(T_NET, other, miss_at);
      send(T_NET, flow, (miss_at + 1 > grant + 1) ? miss_at + 1 : grant + 1);
      drain();
      record_check($sformatf("refill behind a miss-path write, offset %0d", offset));
      $display("refill behind a miss-path write: offset %0d, issues of flow %0d at %0d, %0d and %0d", offset, flow,
               issue_edge(T_NET, flow, 0) - grant, issue_edge(T_NET, flow, 1) - grant,
               issue_edge(T_NET, flow, 2) - grant);
    end
  endtask

  task automatic test_popenq();
    popenq_sweep();
    register_write(ADDR_LATENCY, 32'h0000_1010);
    popenq_sweep();
    register_write(ADDR_LATENCY, 32'h0000_8F38);
    popenq_sweep();
    check_counters();
    check_settled();

    // directed tests from the protocol models
    register_write(ADDR_LATENCY, 32'h0000_8888);
    pop_meets_enqueue();
    refill_after_write();
    refill_behind_miss_write();
    check_counters();
    check_settled();
  endtask

  // Another flow of the slot takes it over. Two more events of the flow on
  // each of its ports then take the miss path, where a count left over from
  // its stay would show as a full flow.
  task automatic leave_and_return(input int flow, input int port_a, input int port_b, input string label);
    logic [31:0] stall_a;
    logic [31:0] stall_b;
    logic [31:0] value;
    send((port_a + 1) % TYPES, flow + SLOTS);
    drain();

    counter_read(ADDR_STALL + 12'(4 * port_a), stall_a);
    counter_read(ADDR_STALL + 12'(4 * port_b), stall_b);
    send(port_a, flow);
    send(port_a, flow);
    if (port_b != port_a) begin
      send(port_b, flow);
      send(port_b, flow);
    end
    drain();
    counter_read(ADDR_STALL + 12'(4 * port_a), value);
    if (value != stall_a) fail($sformatf("%s: STALL[%0d] rose by %0d", label, port_a, value - stall_a));
    counter_read(ADDR_STALL + 12'(4 * port_b), value);
    if (value != stall_b) fail($sformatf("%s: STALL[%0d] rose by %0d", label, port_b, value - stall_b));
  endtask

  // Two events of one flow into an empty slot, the second close behind the
  // first, so that the fill meets the second one on its way in (DR-3). The
  // flow then leaves, and two more events of each of its types take the miss
  // path, where a count left behind by the fill would show as a full flow.
  //
  // In an idle block the second event waits in its skid until the fill is
  // done. A swap on slot 31 whose event leads the first one by 7 cycles (6
  // at the largest gap on one port) keeps the fill back until the second
  // event is inside the miss path.
  task automatic fill_meets_miss(input int first_slot, input bit two_types, input bit delayed);
    int flow;
    int port_a;
    int port_b;
    int other;
    longint at;
    string label;
    for (int gap = 0; gap <= 6; gap++) begin
      flow = first_slot + gap + SLOTS;
      port_a = gap % TYPES;
      port_b = two_types ? (gap + 2) % TYPES : port_a;
      other = 31 + SLOTS * (1 + (gap + int'(two_types)) % 2);
      label = $sformatf("fill meets a miss-path event, ports %0d and %0d, gap %0d", port_a, port_b, gap);
      if (delayed) label = {label, ", fill held back"};
      record_start();
      at = cycle + 10;
      if (delayed) send((port_a + 1) % TYPES, other, at - ((!two_types && gap == 6) ? 6 : 7));
      send(port_a, flow, at);
      send(port_b, flow, two_types ? at + longint'(gap) : at + 1 + longint'(gap));
      drain();
      leave_and_return(flow, port_a, port_b, label);
      record_check(label);
    end
  endtask

  // Flow A is resident and in flight while flow B of its slot waits. An
  // event of A is looked up around the cycle in which A goes idle and the
  // slot becomes a swap candidate (DR-2). Slots 0 to 9 hold flows of tag 1.
  task automatic swap_start_meets_enqueue();
    int a;
    int b;
    int later;
    longint at;
    longint seen;
    longint idle;
    longint start;
    longint b_transfer;
    longint handled;
    logic [31:0] swaps_before;
    logic [31:0] swaps_after;
    string label;

    for (int offset = -3; offset <= 5; offset++) begin
      a = offset + 3 + SLOTS;
      b = a + SLOTS;
      label = $sformatf("swap start meets an enqueue, lookup %0d cycles from the candidate", offset);
      counter_read(ADDR_SWAPS, swaps_before);
      record_start();
      at = cycle + 4;
      send(T_NET, a, at);
      send(T_APP, b, at + 1);

      // A's grant is 3 edges before its issue, and its slot idles in the
      // cycle that ends L - 1 edges after the grant
      wait_issue(T_NET, a, at, 100, seen);
      idle = seen - 3 + longint'(latency_at(T_NET, seen)) - 1;
      send(T_NET, a, idle + longint'(offset));
      drain();
      record_check(label);

      // one swap brings B in, and a second one brings A back when its event lost the race
      counter_read(ADDR_SWAPS, swaps_after);
      later = (issue_edge(T_NET, a, 1) > issue_edge(T_APP, b, 0)) ? 1 : 0;
      $display("%s: A's second event issued %0d, B's event %0d, swaps %0d", label,
               issue_edge(T_NET, a, 1) - at, issue_edge(T_APP, b, 0) - at, swaps_after - swaps_before);
      if (swaps_after - swaps_before != 32'(1 + later))
        fail($sformatf("%s: SWAPS rose by %0d, expected %0d", label, swaps_after - swaps_before, 1 + later));
    end

    // an event of A in every cycle in which the swap could start, until the age rule drains the slot
    a = 9 + SLOTS;
    b = a + SLOTS;
    label = "swap start met by every lookup";
    record_start();
    at = cycle + 4;
    send(T_NET, a, at);
    send(T_APP, b, at + 1);
    wait_transfer(T_APP, at, b_transfer);
    start = cycle;
    handled = at;
    while (last_issue[T_APP][b] <= b_transfer && cycle - start < 2000) begin
      @(posedge clk);
      if (last_issue[T_NET][a] > handled) begin
        handled = last_issue[T_NET][a];
        send(T_NET, a, handled - 3 + longint'(latency_at(T_NET, handled)) - 1);
      end
    end
    seen = last_issue[T_APP][b];
    $display("%s: waiting event issued %0d cycles after its transfer, wait limit %0d", label,
             seen - b_transfer, wait_limit_value[15:0]);
    if (seen <= b_transfer || seen - b_transfer > longint'(wait_limit_value[15:0]) + DRAIN_BOUND + MISS_PATH)
      fail($sformatf("%s: waiting event not issued within %0d cycles", label,
                     longint'(wait_limit_value[15:0]) + DRAIN_BOUND + MISS_PATH));
    drain();
    record_check(label);
  endtask

  // Every even slot but 8 holds a flow, and the network port offers each of
  // them two events on consecutive edges, in turn and in every cycle. The
  // second event of a pair is looked up no later than the first is granted,
  // so it is written into position 1 and read back by a refill: one access
  // of the network macro of bank 0 per cycle while the port takes an event
  // in every cycle. Flow 40 is then brought into slot 8, of the same bank,
  // by a fill (slot empty) or a swap (flow 8 resident and idle), and its
  // application event waits in front of other flows' events. The arriving
  // flow's row reads must not wait for the busy macro.
  task automatic swap_behind_busy_macro(input bit occupied);
    localparam int SLOT = 8;
    localparam longint WINDOW = 600;
    localparam longint BOUND = 64;

    // The arriving flow's network event holds its port until it may enter
    // the miss path, and that needs a cycle without a refill request.
    localparam longint ENTRY = 24;

    int arriving;
    int busy [$];
    int others [$];
    longint start;
    longint last;
    longint net_transfer;
    longint net_issue;
    longint app_transfer;
    longint app_issue;
    longint previous;
    longint longest_gap;
    longint gap_from;
    seen_event_t net_record [$];
    int missed_transfers;
    int unpaired;
    int net_issues;
    string label;

    arriving = SLOT + SLOTS;
    for (int s = 0; s < SLOTS; s += 2) if (s != SLOT) busy.push_back(s);
    for (int s = 1; s < SLOTS; s += 2) others.push_back(s);
    label = $sformatf("%s of slot %0d behind a busy network macro", occupied ? "swap" : "fill", SLOT);

    // residents
    empty_slots();
    foreach (busy[i]) send(T_TMR, busy[i]);
    foreach (others[i]) send(T_FBK, others[i]);
    if (occupied) send(T_TMR, SLOT);
    drain(6000);

    // traffic
    rotation[T_NET].delete();
    foreach (busy[i]) begin
      rotation[T_NET].push_back(busy[i]);
      rotation[T_NET].push_back(busy[i]);
    end
    rotation[T_APP] = others;
    offer_percent = 100;
    generated[T_NET] = 0;
    generated[T_APP] = 0;
    generator[T_NET] = TRAFFIC_ROTATION;
    generator[T_APP] = TRAFFIC_ROTATION;
    cycles(100);

    record_start();
    start = cycle;
    cycles(20);
    send(T_NET, arriving);
    cycles(10);
    send(T_APP, arriving);
    cycles(int'(WINDOW) - 30);
    last = cycle;
    recording = 1'b0;
    stop_traffic();

    net_transfer = transfer_edge(T_NET, arriving, 0);
    net_issue = issue_edge(T_NET, arriving, 0);
    app_transfer = transfer_edge(T_APP, arriving, 0);
    app_issue = issue_edge(T_APP, arriving, 0);

    // saturation, from a network transfer in every cycle and pairs of one
    // flow on consecutive edges
    net_record.delete();
    foreach (transfer_record[i]) if (transfer_record[i].port == T_NET) net_record.push_back(transfer_record[i]);
    missed_transfers = 0;
    unpaired = 0;
    previous = start;
    foreach (net_record[i]) begin
      for (longint n = previous + 1; n < net_record[i].clock_edge; n++)
        if (net_transfer < 0 || n < net_transfer || n > net_transfer + ENTRY) missed_transfers++;
      previous = net_record[i].clock_edge;
      if (net_record[i].flow == arriving || i == 0 || i == net_record.size() - 1) continue;
      if (net_transfer >= 0 && net_record[i].clock_edge >= net_transfer
          && net_record[i].clock_edge <= net_transfer + ENTRY) continue;
      if (!(net_record[i - 1].flow == net_record[i].flow && net_record[i - 1].clock_edge == net_record[i].clock_edge - 1)
          && !(net_record[i + 1].flow == net_record[i].flow && net_record[i + 1].clock_edge == net_record[i].clock_edge + 1))
        unpaired++;
    end
    missed_transfers += int'(last - previous);
    net_issues = 0;
    foreach (issue_record[i]) if (issue_record[i].port == T_NET && issue_record[i].flow != arriving) net_issues++;
    $display("%s: from edge %0d, %0d network transfers and %0d issues of the busy flows in %0d cycles, %0d cycles without a transfer, %0d events without a partner",
             label, start, net_record.size(), net_issues, last - start, missed_transfers, unpaired);
    if (missed_transfers != 0 || unpaired != 0 || net_issues < int'(WINDOW - ENTRY))
      fail($sformatf("%s: the network macro was not kept busy", label));

    // application port, from the longest run without a transfer
    previous = start;
    longest_gap = 0;
    gap_from = start;
    foreach (transfer_record[i]) begin
      if (transfer_record[i].port != T_APP) continue;
      if (transfer_record[i].clock_edge - previous > longest_gap) begin
        longest_gap = transfer_record[i].clock_edge - previous;
        gap_from = previous;
      end
      previous = transfer_record[i].clock_edge;
    end
    if (last - previous > longest_gap) begin
      longest_gap = last - previous;
      gap_from = previous;
    end

    $display("%s: network event of flow %0d at %0d, issued at %0d; application event at %0d, issued at %0d; application port without a transfer from %0d for %0d cycles",
             label, arriving, net_transfer - start, (net_issue < 0) ? -1 : net_issue - start,
             (app_transfer < 0) ? -1 : app_transfer - start, (app_issue < 0) ? -1 : app_issue - start,
             gap_from - start, longest_gap);
    if (net_transfer < 0 || net_issue < 0 || net_issue - net_transfer > BOUND)
      fail($sformatf("%s: network event of flow %0d not issued within %0d cycles of its transfer",
                     label, arriving, BOUND));
    if (app_transfer < 0 || app_issue < 0 || app_issue - app_transfer > BOUND)
      fail($sformatf("%s: application event of flow %0d not issued within %0d cycles of its transfer",
                     label, arriving, BOUND));
    if (longest_gap > BOUND)
      fail($sformatf("%s: application port took no event for %0d cycles", label, longest_gap));

    drain(6000);
    $display("%s: after the traffic, flow %0d issued at %0d and %0d", label, arriving,
             last_issue[T_NET][arriving] - start, last_issue[T_APP][arriving] - start);
  endtask

  // Flow 8 is resident and idle, and flow 40 of its slot arrives with a
  // network event while flow 8 is in flight. Flow 40's second network event
  // misses and waits to enter the miss path, behind the first one or behind
  // miss events of slot 10's waiting flows on the other ports, while the
  // swap that brings flow 40 in starts. Whether it enters before the start
  // or is looked up again and enqueued after the commit, it must issue once
  // and in order, and leave no count behind when flow 40 leaves.
  //
  // Flow 8 is granted one edge after its lookup and idles 7 edges later, so
  // the slot is the swap candidate at T + 9 and the swap starts at T + 10,
  // where T is flow 40's first transfer.
  task automatic swap_meets_held_miss(input bit crowded);
    localparam int SLOT = 8;
    localparam int OTHER_SLOT = 10;
    int arriving;
    longint at;
    longint second;
    longint crowd_at;
    longint swap_start;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    string label;

    arriving = SLOT + SLOTS;
    for (int gap = 1; gap <= 20; gap++) begin
      send(T_FBK, SLOT);
      if (crowded) send(T_FBK, OTHER_SLOT);
      drain();

      counter_read(ADDR_MISSES, misses_before);
      at = cycle + 4;
      swap_start = at + 10;
      second = at + longint'(gap);
      label = $sformatf("held miss meets the swap, second event %0d cycles from the start", second - swap_start);
      if (crowded) label = {label, ", other ports' misses"};
      record_start();
      send(T_NET, SLOT, at - 1);
      send(T_NET, arriving, at);
      send(T_NET, arriving, second);
      send(T_NET, arriving, second + 1);
      if (crowded) begin
        // the first event leaves the skid 4 edges after its transfer
        crowd_at = (second > at + 5) ? second : at + 5;
        for (int t = T_APP; t <= T_FBK; t++) begin
          send(t, OTHER_SLOT, crowd_at - 1);
          send(t, OTHER_SLOT + SLOTS * t, crowd_at);
        end
      end
      drain();
      counter_read(ADDR_MISSES, misses_after);

      // Either outcome is allowed, so the path of the second event is only printed.
      $display("%s: transfers at %0d, %0d and %0d, issues at %0d, %0d and %0d, %0d of them through the miss path",
               label, transfer_edge(T_NET, arriving, 0) - at, transfer_edge(T_NET, arriving, 1) - at,
               transfer_edge(T_NET, arriving, 2) - at, issue_edge(T_NET, arriving, 0) - at,
               issue_edge(T_NET, arriving, 1) - at, issue_edge(T_NET, arriving, 2) - at,
               misses_after - misses_before - (crowded ? 3 : 0));
      leave_and_return(arriving, T_NET, T_NET, label);
      record_check(label);
    end
  endtask

  task automatic test_swap();
    logic [31:0] swaps;
    int slot;
    int load [$];
    int a;
    int b;
    int port_a;
    int port_b;
    longint at;

    // resident flow gets an event as a waiting flow arrives (sweep of the gap)
    for (int spacing = 0; spacing <= 12; spacing++) begin
      a = (spacing % 2 == 0) ? 4 : 4 + SLOTS;
      b = (spacing % 2 == 0) ? 4 + SLOTS : 4;
      port_a = (spacing % 4 < 2) ? T_NET : T_TMR;
      port_b = (spacing % 4 < 2) ? T_APP : T_FBK;
      send(port_a, a);
      drain();
      at = cycle + 4;
      send(port_a, a, at);
      send(port_b, b, at);
      send(port_a, a, at + longint'(spacing));
      drain();
    end

    // an event of an idle resident flow as its swap starts (sweep of the gap)
    for (int spacing = 0; spacing <= 15; spacing++) begin
      a = (spacing % 2 == 0) ? 5 : 5 + SLOTS;
      b = (spacing % 2 == 0) ? 5 + SLOTS : 5;
      port_a = spacing % 4;
      port_b = (spacing + 1) % 4;
      send(port_a, a);
      drain();
      at = cycle + 4;
      send(port_b, b, at);
      send(port_a, a, at + longint'(spacing));
      drain();
    end

    // back-to-back events of a flow that is being filled (sweep of the gap)
    for (int spacing = 0; spacing <= 10; spacing++) begin
      a = 6 + SLOTS * (spacing % 3);
      b = 6 + SLOTS * ((spacing + 1) % 3);
      port_a = spacing % 4;
      send(port_a, a);
      drain();
      at = cycle + 4;
      send(port_a, b, at);
      send(port_a, b, at + 1 + longint'(spacing));
      send((port_a + 1) % 4, b, at + longint'(spacing) / 2);
      drain();
    end

    // A swap whose backlog reads wait for their macros: the resident flow goes
    // idle while the port of the incoming flow's type loads the slot's bank.
    register_write(ADDR_WAIT_LIMIT, 32'd0);
    for (int t = 0; t < TYPES; t++) begin
      for (int bank = 0; bank < 2; bank++) begin
        slot = 2 * (2 + t) + bank;
        port_a = (t + 1) % TYPES;
        load.delete();
        for (int k = bank; load.size() < 6; k += 2) if (k != slot) load.push_back(k);
        send(port_a, slot);
        foreach (load[i]) send(t, load[i]);
        drain();
        at = cycle + 4;
        for (int k = 0; k < 20; k++) send(port_a, slot, at + 6 * longint'(k));
        send(t, slot + SLOTS * (1 + bank), at + 6);
        for (int k = 0; k < 400; k++) send(t, load[k % load.size()], at + 20);
        drain();
      end
    end
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0100);

    // three flows on each of eight slots, in bursts
    pool.delete();
    for (int s = 0; s < 8; s++)
      for (int k = 0; k < 3; k++) pool.push_back(s * 3 + 1 + k * SLOTS);
    for (int burst = 0; burst < 24; burst++) begin
      if (burst == 8) register_write(ADDR_WAIT_LIMIT, 32'd24);
      if (burst == 16) register_write(ADDR_WAIT_LIMIT, 32'd0);
      start_generators(TRAFFIC_POOL, 30 + random_range(60));
      cycles(20 + random_range(50));
      stop_traffic();
      cycles(random_range(40));
    end
    drain(6000);
    check_counters();
    counter_read(ADDR_SWAPS, swaps);
    $display("swaps %0d", swaps);
    if (swaps < 40) fail($sformatf("only %0d swaps, the directed steps alone make 40", swaps));
    check_settled();

    // directed tests from the protocol models
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0100);
    empty_slots();
    fill_meets_miss(0, 1'b0, 1'b0);
    fill_meets_miss(7, 1'b1, 1'b0);
    fill_meets_miss(14, 1'b0, 1'b1);
    fill_meets_miss(21, 1'b1, 1'b1);
    swap_start_meets_enqueue();
    check_counters();
    check_settled();
    swap_meets_held_miss(1'b0);
    swap_meets_held_miss(1'b1);
    check_counters();
    check_settled();

    // a fill and a swap whose row reads meet a busy macro
    swap_behind_busy_macro(1'b0);
    swap_behind_busy_macro(1'b1);
    check_counters();
    check_settled();
  endtask

  // Flow A stays resident with an application event every L cycles while
  // flow B of its slot sends network events (DR-4). With three, the third
  // stalls the network port until the slot drains. With one, the age rule
  // drains the slot. A's events held back meanwhile take the miss path.
  task automatic drain_behind_busy(input int waiting_events, input int age_limit);
    int a;
    int b;
    longint at;
    longint latency;
    longint last;
    longint seen;
    longint bound;
    logic [31:0] misses_before;
    logic [31:0] misses_after;
    logic [31:0] stall_before;
    logic [31:0] stall_after;
    logic [31:0] stall_rise;
    string label;
    a = 3;
    b = a + SLOTS;
    label = $sformatf("drain behind a busy flow (waiting events %0d, wait limit %0d)", waiting_events, age_limit);
    register_write(ADDR_WAIT_LIMIT, 32'(age_limit));
    send(T_APP, a);
    drain();

    counter_read(ADDR_MISSES, misses_before);
    counter_read(ADDR_STALL + 12'(4 * T_NET), stall_before);
    record_start();
    at = cycle + 4;
    latency = longint'(latency_at(T_APP, at));
    for (int k = 0; k < 60; k++) send(T_APP, a, at + latency * longint'(k));
    for (int k = 0; k < waiting_events; k++) send(T_NET, b, at + 20 + longint'(k));

    // the stall or the wait ends when B's first event issues
    wait_accepted(T_NET, accepted[T_NET] + longint'(waiting_events), last);
    bound = (waiting_events > 2) ? DRAIN_BOUND + MISS_PATH + GRANT_TO_ISSUE
                                 : longint'(age_limit) + DRAIN_BOUND + MISS_PATH;
    wait_issue(T_NET, b, last, bound + 100, seen);
    if (seen > last) $display("%s: first waiting event issued %0d cycles after the last transfer", label, seen - last);
    if (seen > last && seen - last > bound)
      fail($sformatf("%s: waiting flow issued %0d cycles after its last transfer, bound %0d", label, seen - last, bound));
    drain();
    record_check(label);

    counter_read(ADDR_STALL + 12'(4 * T_NET), stall_after);
    counter_read(ADDR_MISSES, misses_after);
    stall_rise = stall_after - stall_before;
    $display("%s: STALL[net] %0d, MISSES %0d", label, stall_rise, misses_after - misses_before);
    if (waiting_events > 2 && (stall_rise == 0 || longint'(stall_rise) > DRAIN_BOUND))
      fail($sformatf("%s: STALL[net] rose by %0d, expected 1 to %0d", label, stall_rise, DRAIN_BOUND));
    if (waiting_events <= 2 && stall_rise != 0)
      fail($sformatf("%s: STALL[net] rose by %0d with no full flow", label, stall_rise));
    if (misses_after - misses_before < 32'(waiting_events + 1))
      fail($sformatf("%s: MISSES rose by %0d, so none of A's held events took the miss path", label,
                     misses_after - misses_before));
  endtask

  // edges from a reference, or -1 for an event that was not seen
  function automatic longint since(input longint seen_edge, input longint reference);
    return (seen_edge < 0) ? -1 : seen_edge - reference;
  endfunction

  // DR-16. After a clk reset the list of slot 6 is in tag order. Flow 6 is
  // resident and never idle, and flows 38, 70, 102 and 134, which are ahead
  // of flow 166 in that order, wait with two events on each type but the
  // application type, which keeps flow 6 busy. Flow 166 then becomes full
  // on the network port, and its stall drains the slot again and again. The
  // four earlier flows must come in first, in order, each within one drain
  // bound of the one before, and flow 166 after them.
  task automatic drain_behind_waiting_flows();
    localparam int SLOT = 6;
    localparam int AHEAD = 4;
    string label;
    int errors_before;
    int resident;
    int full;
    int earlier [AHEAD];
    longint first_issue [AHEAD + 1];
    longint handled;
    longint at;
    longint third;
    longint start;
    longint bound;
    longint turn;
    int previous;
    int flow;
    logic [31:0] stall_before;
    logic [31:0] stall_after;

    label = "drain with four busy waiting flows ahead of a full one (DR-16)";
    errors_before = errors;
    resident = SLOT;
    full = SLOT + (AHEAD + 1) * SLOTS;
    for (int i = 0; i < AHEAD; i++) earlier[i] = SLOT + (i + 1) * SLOTS;

    empty_slots();
    register_write(ADDR_WAIT_LIMIT, 32'd0);
    counter_read(ADDR_STALL + 12'(4 * T_NET), stall_before);
    record_start();

    // The resident flow holds two application events and gets the next one at
    // each of its issues, so it never goes idle until the stall drains it.
    send(T_APP, resident);
    send(T_APP, resident);
    wait_issue(T_APP, resident, cycle, 100, handled);
    send(T_APP, resident);
    at = cycle + 4;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < AHEAD; i++) begin
        send(T_NET, earlier[i], at);
        send(T_TMR, earlier[i], at);
        send(T_FBK, earlier[i], at);
      end
    end

    // after the earlier flows' events have passed the miss path
    for (int k = 0; k < 3; k++) send(T_NET, full, at + 80);

    while (accepted[T_NET] < 2 * AHEAD + 3 || send_flow[T_NET].size() != 0 || presenting[T_NET]) begin
      @(posedge clk);
      if (last_issue[T_APP][resident] > handled) begin
        handled = last_issue[T_APP][resident];
        send(T_APP, resident);
      end
    end
    third = last_transfer[T_NET];

    // each flow's first issue after the full flow's third transfer
    for (int i = 0; i <= AHEAD; i++) first_issue[i] = -1;
    bound = longint'(AHEAD + 1) * DRAIN_BOUND + MISS_PATH + GRANT_TO_ISSUE;
    start = cycle;
    while (first_issue[AHEAD] < 0 && cycle - start < bound + 200) begin
      @(posedge clk);
      for (int i = 0; i <= AHEAD; i++) begin
        flow = (i < AHEAD) ? earlier[i] : full;
        for (int t = 0; t < TYPES; t++)
          if (first_issue[i] < 0 && last_issue[t][flow] > third) first_issue[i] = last_issue[t][flow];
      end
    end

    $display("%s: after the full flow's third transfer, first issues of flows %0d, %0d, %0d, %0d and %0d at %0d, %0d, %0d, %0d and %0d",
             label, earlier[0], earlier[1], earlier[2], earlier[3], full,
             since(first_issue[0], third), since(first_issue[1], third), since(first_issue[2], third),
             since(first_issue[3], third), since(first_issue[AHEAD], third));
    previous = -1;
    for (int i = 0; i <= AHEAD; i++) begin
      flow = (i < AHEAD) ? earlier[i] : full;
      if (first_issue[i] < 0 && first_issue[AHEAD] >= 0) begin
        fail($sformatf("%s: flow %0d had not come in when the full flow %0d did", label, flow, full));
        continue;
      end
      if (first_issue[i] < 0) begin
        fail($sformatf("%s: flow %0d did not come in within %0d cycles of the full flow's third transfer", label,
                       flow, bound + 200));
        continue;
      end
      turn = (previous < 0) ? first_issue[i] - third : first_issue[i] - first_issue[previous];
      if (previous >= 0 && turn < 0)
        fail($sformatf("%s: flow %0d came in before flow %0d, which left the slot earlier", label,
                       flow, earlier[previous]));
      else if (turn > DRAIN_BOUND + ((previous < 0) ? MISS_PATH + GRANT_TO_ISSUE : GRANT_TO_ISSUE))
        fail($sformatf("%s: flow %0d came in %0d cycles after %s, bound %0d", label, flow, turn,
                       (previous < 0) ? "the stall began" : "the flow before", DRAIN_BOUND));
      previous = i;
    end
    if (first_issue[AHEAD] >= 0 && first_issue[AHEAD] - third > bound)
      fail($sformatf("%s: the full flow's stall lasted %0d cycles, bound %0d", label, first_issue[AHEAD] - third, bound));

    drain();
    record_check(label);
    counter_read(ADDR_STALL + 12'(4 * T_NET), stall_after);
    $display("%s: STALL[net] rose by %0d", label, stall_after - stall_before);
    if (stall_after == stall_before || longint'(stall_after - stall_before) > longint'(AHEAD + 1) * DRAIN_BOUND)
      fail($sformatf("%s: STALL[net] rose by %0d, expected 1 to %0d", label, stall_after - stall_before,
                     longint'(AHEAD + 1) * DRAIN_BOUND));
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0100);
    check_counters();
    check_settled();
    case_end(label, errors_before);
  endtask

  // A flow waits behind a resident flow that never goes idle, with the age
  // rule off, for more than 65,535 cycles, while the network port keeps ten
  // other slots issuing about one event per cycle. MAX_WAIT must follow the
  // wait up to 0xFFFF and hold there, and the network counters must count on
  // past 65,535. The age then exceeds any limit, so a limit of 0xFFFF, like
  // one of 16, must drain the slot.
  task automatic wait_past_counter_range();
    localparam int RESIDENT = 1;
    localparam int WAITING = RESIDENT + SLOTS;
    localparam longint READ_EVERY = 2000;
    localparam longint PAST = 65536;
    string label;
    int errors_before;
    longint transfer;
    longint elapsed;
    longint now;
    longint low;
    longint written;
    longint bound;
    logic [31:0] value;
    bit saturated_seen;
    bit counter_seen;

    label = "wait age and counters past 65,535";
    errors_before = errors;
    register_write(ADDR_WAIT_LIMIT, 32'd0);
    send(T_APP, RESIDENT);
    for (int s = 2; s < 12; s++) send(T_NET, s);
    drain();

    rotation[T_APP].delete();
    rotation[T_APP].push_back(RESIDENT);
    rotation[T_NET].delete();
    for (int s = 2; s < 12; s++) rotation[T_NET].push_back(s);
    offer_percent = 100;
    generated[T_APP] = 0;
    generated[T_NET] = 0;
    generator[T_APP] = TRAFFIC_ROTATION;
    generator[T_NET] = TRAFFIC_ROTATION;
    cycles(50);
    send(T_TMR, WAITING);
    wait_transfer(T_TMR, cycle, transfer);

    saturated_seen = 1'b0;
    counter_seen = 1'b0;
    while (!(saturated_seen && counter_seen && cycle - transfer > PAST + 2 * READ_EVERY)) begin
      cycles(int'(READ_EVERY));

      // the age counts from the end of the miss path and is read a few cycles late
      register_read(ADDR_MAX_WAIT, value);
      elapsed = cycle - transfer;
      low = elapsed - MISS_PATH - COUNT_LAG;
      if (low > 32'hFFFF) low = 32'hFFFF;
      if (longint'(value[15:0]) > elapsed || longint'(value[15:0]) < low)
        fail($sformatf("%s: MAX_WAIT %0d, %0d cycles after the transfer of the only waiting event, expected %0d to %0d",
                       label, value[15:0], elapsed, low, elapsed));
      if (value[15:0] == 16'hFFFF && !saturated_seen) begin
        saturated_seen = 1'b1;
        $display("%s: MAX_WAIT reads 0xFFFF %0d cycles after the transfer of the waiting event", label, elapsed);
      end

      register_read(ADDR_ISSUED + 12'(4 * T_NET), value);
      now = issued[T_NET];
      if (longint'(value) > now || longint'(value) + COUNT_LAG + 2 < now)
        fail($sformatf("%s: ISSUED[net] reads %0d with %0d issues seen", label, value, now));
      register_read(ADDR_ACCEPTED + 12'(4 * T_NET), value);
      now = accepted[T_NET];
      if (longint'(value) > now || longint'(value) + COUNT_LAG + 2 < now)
        fail($sformatf("%s: ACCEPTED[net] reads %0d with %0d transfers seen", label, value, now));
      if (longint'(value) >= PAST && !counter_seen) begin
        counter_seen = 1'b1;
        $display("%s: ACCEPTED[net] reads %0d", label, value);
      end
      if (cycle - transfer > 4 * PAST) begin
        fail($sformatf("%s: MAX_WAIT or the counters did not pass 65,535", label));
        break;
      end
    end
    if (last_issue[T_TMR][WAITING] > transfer)
      fail($sformatf("%s: the waiting flow came in at edge %0d with the age rule off", label, last_issue[T_TMR][WAITING]));

    // limits at and below the saturated age
    bound = EFFECT_DELAY + DRAIN_BOUND + MISS_PATH + GRANT_TO_ISSUE;
    register_write(ADDR_WAIT_LIMIT, 32'h0000_FFFF);
    written = cycle;
    while (last_issue[T_TMR][WAITING] <= transfer && cycle - written < bound) @(posedge clk);
    if (last_issue[T_TMR][WAITING] <= transfer) begin
      fail($sformatf("%s: wait limit 65,535 written by edge %0d, and the slot, waiting since the transfer at edge %0d, did not drain within %0d cycles",
                     label, written, transfer, bound));
      register_write(ADDR_WAIT_LIMIT, 32'd16);
      written = cycle;
      while (last_issue[T_TMR][WAITING] <= transfer && cycle - written < bound) @(posedge clk);
      if (last_issue[T_TMR][WAITING] <= transfer)
        fail($sformatf("%s: with a wait limit of 16 the slot did not drain within %0d cycles", label, bound));
    end
    $display("%s: the waiting event issued %0d cycles after the wait limit write", label,
             last_issue[T_TMR][WAITING] - written);

    stop_traffic();
    drain(6000);
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0100);
    check_counters();
    $display("%s: ACCEPTED[net] %0d and ISSUED[net] %0d at the end", label, accepted[T_NET], issued[T_NET]);
    if (issued[T_NET] < PAST) fail($sformatf("%s: only %0d network issues", label, issued[T_NET]));
    check_settled();
    case_end(label, errors_before);
  endtask

  task automatic test_drain();
    int waiting;
    longint start;
    longint third;
    longint seen;
    logic [31:0] stall;
    logic [31:0] value;
    longint age_limit;

    // the waits past 65,535 cycles
    max_cycles = 200000;

    // a full waiting flow behind a resident flow that is never idle
    register_write(ADDR_WAIT_LIMIT, 32'd0);
    send(T_APP, 0);
    drain();
    start = cycle + 4;
    for (int k = 0; k < 100; k++) send(T_APP, 0, start + 6 * longint'(k));
    for (int k = 0; k < 3; k++) send(T_NET, SLOTS, start + 100 + longint'(k));
    wait_accepted(T_NET, accepted[T_NET] + 3, third);
    wait_issue(T_NET, SLOTS, third, DRAIN_BOUND + 100, seen);
    $display("first issue of the full flow %0d cycles after its third transfer", seen - third);
    if (seen - third > DRAIN_BOUND + MISS_PATH + GRANT_TO_ISSUE)
      fail($sformatf("full-flow stall lasted about %0d cycles, bound %0d", seen - third, DRAIN_BOUND));
    drain();
    counter_read(ADDR_STALL + 12'(4 * T_NET), stall);
    $display("drain stall %0d cycles", stall);
    if (stall == 0 || longint'(stall) > DRAIN_BOUND)
      fail($sformatf("STALL[net] %0d, expected 1 to %0d", stall, DRAIN_BOUND));
    check_counters();

    // with the age rule off a single waiting event stays out while the resident flow is busy
    start = cycle + 4;
    for (int k = 0; k < 60; k++) send(T_APP, 0, start + 6 * longint'(k));
    send(T_TMR, 2 * SLOTS, start + 60);
    wait_accepted(T_TMR, accepted[T_TMR] + 1, third);
    while (send_flow[T_APP].size() != 0) @(posedge clk);
    if (last_issue[T_TMR][2 * SLOTS] > third)
      fail($sformatf("waiting flow came in at edge %0d with the age rule off and the resident flow busy",
                     last_issue[T_TMR][2 * SLOTS]));
    drain();

    // one waiting event, released by the age rule
    age_limit = 64;
    register_write(ADDR_WAIT_LIMIT, 32'(age_limit));
    start = cycle + 4;
    for (int k = 0; k < 100; k++) send(T_APP, 0, start + 6 * longint'(k));
    send(T_TMR, 2 * SLOTS, start + 100);
    wait_accepted(T_TMR, accepted[T_TMR] + 1, third);
    cycles(int'(MISS_PATH) + 8);
    register_read(ADDR_STATUS, value);
    if (value[25:16] != 1) fail($sformatf("STATUS %h, expected one waiting flow", value));

    // MAX_WAIT while the flow waits, from well after the miss path has taken it
    while (cycle - third < age_limit - 4) begin
      register_read(ADDR_MAX_WAIT, value);
      if (value[15:0] == 0 || longint'(value[15:0]) > cycle - third)
        fail($sformatf("MAX_WAIT %0d, %0d cycles after the transfer of the only waiting event",
                       value[15:0], cycle - third));
    end
    wait_issue(T_TMR, 2 * SLOTS, third, age_limit + DRAIN_BOUND + 100, seen);
    $display("waiting event issued %0d cycles after its transfer", seen - third);
    if (seen - third > age_limit + DRAIN_BOUND + MISS_PATH)
      fail($sformatf("age rule released a waiting event after %0d cycles", seen - third));
    drain();

    // MAX_WAIT of one waiting flow on each slot in turn, age rule off
    register_write(ADDR_WAIT_LIMIT, 32'd0);
    for (int s = 0; s < SLOTS; s++) begin
      waiting = s + SLOTS * (1 + s % 3);
      send(T_APP, s);
      drain();
      start = cycle + 4;
      for (int k = 0; k < 12; k++) send(T_APP, s, start + 6 * longint'(k));
      send(T_TMR, waiting, start + 6);
      wait_accepted(T_TMR, accepted[T_TMR] + 1, third);
      cycles(int'(MISS_PATH) + 8);
      register_read(ADDR_MAX_WAIT, value);
      if (value[15:0] == 0 || longint'(value[15:0]) > cycle - third)
        fail($sformatf("MAX_WAIT %0d, %0d cycles after the transfer of the only waiting event (slot %0d)",
                       value[15:0], cycle - third, s));
      drain();
    end
    check_counters();
    check_settled();

    // directed tests from the protocol models
    drain_behind_busy(3, 0);
    drain_behind_busy(1, 16);
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0100);
    check_counters();
    check_settled();

    drain_behind_waiting_flows();
    wait_past_counter_range();
  endtask

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] previous;
    longint snapshot;
    longint sent;
    longint seen;
    int flows [$];

    // identity and reset values
    register_check(ADDR_ID, ID_VALUE);
    register_check(ADDR_CTRL, 32'h0000_000F);
    register_check(ADDR_LATENCY, 32'h0000_8888);
    register_check(ADDR_WAIT_LIMIT, 32'h0000_0100);
    register_check(ADDR_STATUS, 32'h0, 32'h83FF_007F);
    register_check(ADDR_MAX_WAIT, 32'h0, 32'h0000_FFFF);
    for (int k = 0; k < 15; k++) register_check(ADDR_ACCEPTED + 12'(4 * k), 32'h0);

    // unmapped addresses read 0 and ignore writes
    register_write(12'h018, 32'hFFFF_FFFF);
    register_write(12'h05C, 32'hFFFF_FFFF);
    register_write(12'hFFC, 32'hFFFF_FFFF);
    register_check(12'h018, 32'h0);
    register_check(12'h01C, 32'h0);
    register_check(12'h05C, 32'h0);
    register_check(12'h060, 32'h0);
    register_check(12'h100, 32'h0);
    register_check(12'hFFC, 32'h0);

    // read-only registers ignore writes
    register_write(ADDR_ID, 32'h0);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    register_write(ADDR_ISSUED, 32'h1234);
    register_check(ADDR_ID, ID_VALUE);
    register_check(ADDR_ISSUED, 32'h0);
    register_check(ADDR_CTRL, 32'h0000_000F);
    register_check(ADDR_LATENCY, 32'h0000_8888);
    register_check(ADDR_WAIT_LIMIT, 32'h0000_0100);

    // read and write, the low address bits ignored
    register_write(ADDR_LATENCY, 32'h0000_1234);
    register_read(ADDR_LATENCY | 12'h2, value);
    register_write(ADDR_WAIT_LIMIT | 12'h1, 32'h0000_BEEF);
    register_read(ADDR_WAIT_LIMIT, value);
    register_write(ADDR_CTRL, 32'h0000_0005);
    register_read(ADDR_CTRL, value);
    register_write(ADDR_CTRL, 32'h0000_000F);

    // byte strobes
    register_write(ADDR_LATENCY, 32'h0000_8888);
    register_write(ADDR_LATENCY, 32'hABCD_1234, 4'b0001);
    register_check(ADDR_LATENCY, 32'h0000_8834, 32'h0000_FFFF);
    register_write(ADDR_LATENCY, 32'hABCD_5678, 4'b0010);
    register_check(ADDR_LATENCY, 32'h0000_5634, 32'h0000_FFFF);
    register_write(ADDR_WAIT_LIMIT, 32'h00FF_0000, 4'b0100);
    register_check(ADDR_WAIT_LIMIT, 32'h0000_BEEF, 32'h0000_FFFF);
    register_write(ADDR_CTRL, 32'h0000_0000, 4'b0010);
    register_check(ADDR_CTRL, 32'h0000_000F, 32'h0000_010F);
    register_write(ADDR_LATENCY, 32'h0000_8888);
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0100);

    // read and write of one register presented together
    for (int order = 0; order < 3; order++) begin
      previous = latency_value;
      write_address = ADDR_LATENCY;
      write_data = 32'h0000_2468 + 32'(order);
      write_strobe = 4'hF;
      read_address = ADDR_LATENCY;
      write_done = 1'b0;
      read_done = 1'b0;
      write_from = cycle + (order == 2 ? 4 : 0);
      read_from = cycle + (order == 1 ? 4 : 0);
      write_wanted = 1'b1;
      read_wanted = 1'b1;
      wait_write();
      wait_read();
      if (read_accept_edge == write_accept_edge && read_data[15:0] != previous[15:0])
        fail($sformatf("read with a write in one cycle returned %h, expected the old %h", read_data, previous));
      $display("read taken at edge %0d, write at edge %0d, read %h", read_accept_edge, write_accept_edge,
               read_data);
      write_from = 0;
      read_from = 0;
    end
    register_write(ADDR_LATENCY, 32'h0000_8888);

    // one event each to flows of distinct empty slots
    flows = '{3, 9 + SLOTS, 8 + 2 * SLOTS, 13, 4 + 3 * SLOTS, 5 * SLOTS - 1};
    foreach (flows[i]) begin
      send(i % TYPES, flows[i]);
      cycles(40);
    end
    drain();
    check_counters();
    register_check(ADDR_MISSES, 32'(flows.size()));
    register_check(ADDR_SWAPS, 32'(flows.size()));
    register_check(ADDR_REFILLS, 32'h0);
    for (int t = 0; t < TYPES; t++) register_check(ADDR_STALL + 12'(4 * t), 32'h0);
    register_check(ADDR_STATUS, 32'(flows.size()), 32'h83FF_007F);
    register_check(ADDR_MAX_WAIT, 32'h0, 32'h0000_FFFF);

    // one refill: two events held while the slot is masked
    register_write(ADDR_LATENCY, 32'h0000_88F8);
    send(T_APP, 3);
    wait_transfer(T_APP, cycle, sent);
    wait_issue(T_APP, 3, sent, 50, seen);
    send(T_NET, 3);
    send(T_NET, 3);
    drain();
    register_check(ADDR_REFILLS, 32'h1);
    check_counters();

    // full-flow stall: four events while the slot is masked
    send(T_APP, 3);
    wait_transfer(T_APP, cycle, sent);
    wait_issue(T_APP, 3, sent, 50, seen);
    for (int k = 0; k < 4; k++) send(T_NET, 3);
    drain();
    counter_read(ADDR_STALL + 12'(4 * T_NET), value);
    if (value == 0) fail("STALL[net] 0 after a full-flow stall");
    for (int t = 1; t < TYPES; t++) register_check(ADDR_STALL + 12'(4 * t), 32'h0);
    register_write(ADDR_LATENCY, 32'h0000_8888);
    check_counters();

    // counter clear only with byte 1 written
    register_write(ADDR_CTRL, 32'h0000_010F, 4'b0001);
    check_counters();
    register_write(ADDR_CTRL, 32'h0000_010F);
    register_check(ADDR_CTRL, 32'h0000_000F, 32'h0000_010F);
    for (int k = 0; k < 15; k++) register_check(ADDR_ACCEPTED + 12'(4 * k), 32'h0);
    check_counters();

    // disable a port while it is offered events
    start_generators(TRAFFIC_RESIDENT);
    cycles(100);
    register_write(ADDR_CTRL, 32'h0000_000B);
    cycles(120);
    register_write(ADDR_CTRL, 32'h0000_0004);
    cycles(120);
    register_write(ADDR_CTRL, 32'h0000_000F);
    cycles(100);

    // latency changes while traffic runs
    register_write(ADDR_LATENCY, 32'h0000_4321);
    cycles(150);
    register_write(ADDR_LATENCY, 32'h0000_F0F1);
    cycles(150);
    register_write(ADDR_LATENCY, 32'h0000_8888);
    cycles(100);

    // a read response held by rready low while the counter goes on counting
    for (int t = 0; t < TYPES; t++) begin
      hold_rready = 1'b1;
      read_address = ADDR_ISSUED + 12'(4 * t);
      read_done = 1'b0;
      read_wanted = 1'b1;
      sent = cycle;
      while (!(read_waits_response && s_axil_rvalid) && cycle - sent < RESPONSE_BOUND) @(posedge clk);
      snapshot = issued[t];
      cycles(20 + 10 * t);
      hold_rready = 1'b0;
      wait_read();
      if (longint'(read_data) > snapshot || longint'(read_data) + COUNT_LAG < snapshot)
        fail($sformatf("ISSUED[%0d] read %0d, while %0d issues were seen as rvalid rose", t, read_data, snapshot));
    end

    // a write response held by bready low
    hold_bready = 1'b1;
    write_address = ADDR_WAIT_LIMIT;
    write_data = 32'h0000_0100;
    write_strobe = 4'hF;
    write_done = 1'b0;
    write_wanted = 1'b1;
    sent = cycle;
    while (!(write_waits_response && s_axil_bvalid) && cycle - sent < RESPONSE_BOUND) @(posedge clk);
    cycles(20);
    hold_bready = 1'b0;
    wait_write();
    drain();
    check_counters();
    check_settled();
  endtask

  task automatic test_rst();
    logic [31:0] value;
    longint release_edge;
    longint target;

    // clk-domain reset in mid-traffic
    register_write(ADDR_LATENCY, 32'h0000_6868);
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0040);
    pool.delete();
    for (int k = 0; k < 96; k++) pool.push_back(k * 5);
    start_generators(TRAFFIC_POOL, 70);
    cycles(200);
    start_generators(TRAFFIC_RESIDENT);
    cycles(200);
    rst_request = 1'b1;
    cycles(12);
    rst_request = 1'b0;
    release_edge = cycle + 1;
    register_read(ADDR_LATENCY, value);
    $display("register read presented as the reset pin rose returned at edge %0d", cycle);
    if (value[15:0] != 16'h6868) fail($sformatf("LATENCY %h after a clk reset, expected 6868", value));
    register_read(ADDR_STATUS, value);
    if (cycle < release_edge + SWEEP - 4 && !value[6])
      fail($sformatf("STATUS %h during the sweep, sweep bit clear", value));
    wait_ready(150);
    cycles(300);
    drain(6000);
    check_counters();
    check_settled();

    // a write in flight as the clk reset starts, then the first access a few
    // ctl_clk cycles after it ends
    for (int k = 0; k < 4; k++) begin
      write_address = ADDR_WAIT_LIMIT;
      write_data = 32'h0000_0040 + 32'(k);
      write_strobe = 4'hF;
      write_done = 1'b0;
      write_wanted = 1'b1;
      cycles(k);
      rst_request = 1'b1;
      cycles(8);
      rst_request = 1'b0;
      cycles(2 * k);
      register_check(ADDR_LATENCY, 32'h0000_6868, 32'h0000_FFFF);
      wait_write();
      register_check(ADDR_WAIT_LIMIT, 32'h0000_0040 + 32'(k), 32'h0000_FFFF);
      wait_ready(150);
    end

    // a read and a write presented at each offset from 0 to 5 cycles after
    // rst_n falls, at both ctl_clk phases: none may be taken once the clk
    // domain is in reset, and each is answered
    for (int k = 0; k < 24; k++) begin
      cycles(20 + k % 2);
      if (k < 12) begin
        read_address = ADDR_LATENCY;
        read_done = 1'b0;
        read_from = cycle + 1 + k / 2;
        read_wanted = 1'b1;
      end else begin
        write_address = ADDR_WAIT_LIMIT;
        write_data = 32'h0000_0040 + 32'(k);
        write_strobe = 4'hF;
        write_done = 1'b0;
        write_from = cycle + 1 + (k - 12) / 2;
        write_wanted = 1'b1;
      end
      rst_request = 1'b1;
      cycles(10);
      rst_request = 1'b0;
      if (k < 12) wait_read();
      else wait_write();
      read_from = 0;
      write_from = 0;
      wait_ready(150);
    end
    register_check(ADDR_WAIT_LIMIT, 32'h0000_0040 + 32'd23, 32'h0000_FFFF);

    // ctl_clk-domain reset in mid-traffic, with a read response owed
    register_write(ADDR_CTRL, 32'h0000_000E);
    register_write(ADDR_LATENCY, 32'h0000_3456);
    start_generators(TRAFFIC_POOL, 70);
    generator[T_NET] = TRAFFIC_OFF;
    send(T_NET, 7);
    cycles(200);
    target = accepted[T_NET] + 1;
    hold_rready = 1'b1;
    read_address = ADDR_CTRL;
    read_done = 1'b0;
    read_wanted = 1'b1;
    while (!read_waits_response) @(posedge clk);
    cycles(6);
    ctl_rst_request = 1'b1;
    cycles(int'(CTL_RESET_DELAY + EFFECT_DELAY + 3));
    if (accepted[T_NET] < target)
      fail("network port still disabled after CTRL returned to its reset value");
    hold_rready = 1'b0;
    ctl_rst_request = 1'b0;
    register_check(ADDR_CTRL, 32'h0000_000F);
    register_check(ADDR_LATENCY, 32'h0000_8888);
    register_check(ADDR_WAIT_LIMIT, 32'h0000_0100);
    cycles(100);

    // first register access a few ctl_clk cycles after a ctl_clk reset
    for (int k = 0; k < 4; k++) begin
      register_write(ADDR_WAIT_LIMIT, 32'h0000_0055);
      ctl_rst_request = 1'b1;
      cycles(8);
      ctl_rst_request = 1'b0;
      cycles(2 * k);
      register_check(ADDR_WAIT_LIMIT, 32'h0000_0100);
    end
    cycles(100);
    drain(6000);
    check_counters();
    check_settled();
  endtask

  task automatic test_random();
    logic [31:0] value;
    int size;
    for (int phase = 0; phase < 10; phase++) begin
      pool.delete();
      case (random_range(3))
        0: size = 8;
        1: size = 40;
        2: size = 100;
        default: size = FLOWS;
      endcase
      for (int k = 0; k < size; k++) pool.push_back(random_range(FLOWS - 1));
      start_generators(TRAFFIC_POOL, 10 + random_range(90));
      cycles(50 + random_range(100));
      case (random_range(4))
        0: register_write(ADDR_LATENCY, random_word());
        1: register_write(ADDR_CTRL, {28'h0, 4'(random_word())});
        2: register_write(ADDR_WAIT_LIMIT, 32'(random_range(300)));
        3: register_write(ADDR_CTRL, 32'h0000_000F);
        default: register_read(ADDR_STATUS, value);
      endcase
      cycles(100 + random_range(200));
      if (random_range(3) == 0) begin
        register_write(ADDR_CTRL, 32'h0000_000F);
        drain(6000);
        check_counters();
      end
    end
    register_write(ADDR_CTRL, 32'h0000_000F);
    register_write(ADDR_WAIT_LIMIT, 32'h0000_0100);
    drain(8000);
    check_counters();
    check_settled();
  endtask

  // run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    field_key = random_word();

    // both resets from time zero
    repeat (16) @(posedge clk);
    rst_request = 1'b0;
    ctl_rst_request = 1'b0;
    wait_ready(150);
    cycles(4);

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "peak": test_peak();
      "miss": test_miss();
      "popenq": test_popenq();
      "swap": test_swap();
      "drain": test_drain();
      "regs": test_regs();
      "rst": test_rst();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish();
  end

endmodule
