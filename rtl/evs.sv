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

  localparam int LOCAL_W = SLOT_W - 1;

  // resets
  logic rst_n_sync;
  logic ctl_rst_n_sync;

  evs_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_sync)
  );

  evs_reset_sync u_ctl_reset_sync (
    .clk         (ctl_clk),
    .rst_n_async (ctl_rst_n),
    .rst_n_sync  (ctl_rst_n_sync)
  );

  // configuration, clk-domain copies beside slot control
  logic [3:0] cfg_enable;
  logic [15:0] cfg_latency;
  logic [15:0] cfg_wait_limit;
  logic cfg_counter_clear;
  logic [TYPES-1:0] enable_q;
  logic [TYPES-1:0][LAT_W-1:0] latency_q;
  logic [WAIT_W-1:0] wait_limit_q;

  always_ff @(posedge clk) begin
    enable_q <= cfg_enable;
    latency_q <= cfg_latency;
    wait_limit_q <= cfg_wait_limit;
  end

  // ports by type
  logic [TYPES-1:0] in_valid;
  logic [TYPES-1:0] in_ready;
  logic [TYPES-1:0][FLOW_W-1:0] in_flow;
  logic [TYPES-1:0][FIELD_W-1:0] in_field;
  logic [TYPES-1:0] out_valid;
  logic [TYPES-1:0][FLOW_W-1:0] out_flow;
  logic [TYPES-1:0][FIELD_W-1:0] out_field;

  assign in_valid = {fbk_in_valid, tmr_in_valid, app_in_valid, net_in_valid};
  assign in_flow = {fbk_in_flow, tmr_in_flow, app_in_flow, net_in_flow};
  assign in_field = {fbk_in_field, tmr_in_field, app_in_field, net_in_field};
  assign {fbk_in_ready, tmr_in_ready, app_in_ready, net_in_ready} = in_ready;
  assign {fbk_out_valid, tmr_out_valid, app_out_valid, net_out_valid} = out_valid;
  assign {fbk_out_flow, tmr_out_flow, app_out_flow, net_out_flow} = out_flow;
  assign {fbk_out_field, tmr_out_field, app_out_field, net_out_field} = out_field;

  // ingress
  logic sweep;
  logic [TYPES-1:0] head_valid;
  logic [TYPES-1:0][FLOW_W-1:0] head_flow;
  logic [TYPES-1:0][FIELD_W-1:0] head_field;
  logic [TYPES-1:0][SLOT_W-1:0] head_slot;
  logic [TYPES-1:0][SLOTS-1:0] head_select;
  logic [TYPES-1:0][TAG_W-1:0] head_tag;
  logic [TYPES-1:0] head_in_miss;
  logic [TYPES-1:0] head_full;
  logic [TYPES-1:0][2:0] occupancy;
  logic [TYPES-1:0] accepted_event;
  logic [TYPES-1:0] take;
  logic [TYPES-1:0] head_resident;
  logic [TYPES-1:0] miss_start;
  logic [TYPES-1:0] miss_full;
  logic [TYPES-1:0] miss_done;

  for (genvar t = 0; t < TYPES; t++) begin : g_ingress
    evs_ingress u_ingress (
      .clk          (clk),
      .rst_n        (rst_n_sync),
      .test_enable  (scan_en),
      .enable       (enable_q[t]),
      .sweep        (sweep),
      .in_valid     (in_valid[t]),
      .in_ready     (in_ready[t]),
      .in_flow      (in_flow[t]),
      .in_field     (in_field[t]),
      .head_valid   (head_valid[t]),
      .head_flow    (head_flow[t]),
      .head_field   (head_field[t]),
      .head_slot    (head_slot[t]),
      .head_select  (head_select[t]),
      .head_tag     (head_tag[t]),
      .head_in_miss (head_in_miss[t]),
      .head_full    (head_full[t]),
      .take         (take[t] || miss_done[t]),
      .miss_start   (miss_start[t]),
      .miss_full    (miss_full[t]),
      .resident     (head_resident[t]),
      .occupancy    (occupancy[t]),
      .accepted     (accepted_event[t])
    );
  end

  // slot control and grants
  logic [TYPES-1:0] miss_request;
  logic [TYPES-1:0] stall;
  logic [TYPES-1:0] head_write;
  logic [TYPES-1:0] write_request;
  logic [TYPES-1:0] write_grant;
  logic [TYPES-1:0] issue_valid;
  logic [TYPES-1:0][SLOT_W-1:0] issue_slot;
  logic [1:0][TYPES-1:0] refill_valid;
  logic [1:0][TYPES-1:0][LOCAL_W-1:0] refill_slot;
  logic [1:0][TYPES-1:0][ROW_W-1:0] refill_row;
  logic [1:0][TYPES-1:0] refill_grant;
  logic [1:0][TYPES-1:0] refill_done;
  logic [1:0][TYPES-1:0][LOCAL_W-1:0] return_slot;
  logic [1:0][TYPES-1:0] return_write;
  logic [1:0][TYPES-1:0][FIELD_W-1:0] return_field;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][TAG_W-1:0] slot_tag;
  logic [SLOTS-1:0] slot_idle;
  logic [SLOTS-1:0] swap_hold;
  logic [SLOT_W-1:0] swap_slot;
  logic swap_start;
  logic swap_commit;
  logic [TAG_W-1:0] swap_tag;
  logic [TYPES-1:0][1:0] swap_count;
  logic [SLOTS-1:0] drain_age;

  evs_slot_ctrl u_slot_ctrl (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .latency          (latency_q),
    .head_valid       (head_valid),
    .head_select      (head_select),
    .head_tag         (head_tag),
    .head_in_miss     (head_in_miss),
    .head_full        (head_full),
    .take             (take),
    .head_resident    (head_resident),
    .miss_request     (miss_request),
    .stall            (stall),
    .head_write       (head_write),
    .write_request    (write_request),
    .write_grant      (write_grant),
    .issue_valid      (issue_valid),
    .issue_slot       (issue_slot),
    .refill_valid     (refill_valid),
    .refill_slot      (refill_slot),
    .refill_row       (refill_row),
    .refill_grant     (refill_grant),
    .refill_done      (refill_done),
    .refill_done_slot (return_slot),
    .slot_valid       (slot_valid),
    .slot_tag         (slot_tag),
    .slot_idle        (slot_idle),
    .swap_hold        (swap_hold),
    .swap_slot        (swap_slot),
    .swap_start       (swap_start),
    .swap_commit      (swap_commit),
    .swap_tag         (swap_tag),
    .swap_count       (swap_count),
    .drain_age        (drain_age)
  );

  // head banks, even slots and odd slots
  logic [1:0][TYPES-1:0][FIELD_W-1:0] bank_field;

  for (genvar b = 0; b < 2; b++) begin : g_head_bank
    logic [TYPES-1:0] enqueue_write;
    logic [TYPES-1:0][LOCAL_W-1:0] enqueue_slot;
    logic [TYPES-1:0][LOCAL_W-1:0] read_slot;

    for (genvar t = 0; t < TYPES; t++) begin : g_type
      assign enqueue_write[t] = head_write[t] && head_slot[t][0] == 1'(b);
      assign enqueue_slot[t] = head_slot[t][SLOT_W-1:1];
      assign read_slot[t] = issue_slot[t][SLOT_W-1:1];
    end

    evs_head_bank u_head_bank (
      .clk           (clk),
      .test_enable   (scan_en),
      .enqueue_write (enqueue_write),
      .enqueue_slot  (enqueue_slot),
      .enqueue_field (head_field),
      .return_write  (return_write[b]),
      .return_slot   (return_slot[b]),
      .return_field  (return_field[b]),
      .issue_slot    (read_slot),
      .issue_field   (bank_field[b])
    );
  end

  // issue
  evs_issue u_issue (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .grant_valid (issue_valid),
    .grant_slot  (issue_slot),
    .slot_tag    (slot_tag),
    .bank_field  (bank_field),
    .out_valid   (out_valid),
    .out_flow    (out_flow),
    .out_field   (out_field)
  );

  // backlog macros, one per bank and type
  logic [1:0][TYPES-1:0] miss_read_ready;
  logic [1:0][TYPES-1:0] miss_read;
  logic [1:0][TYPES-1:0] miss_write;
  logic miss_keep_low;
  logic [1:0][TYPES-1:0] swap_read;
  logic [LOCAL_W-1:0] swap_read_slot;
  logic [ROW_W-1:0] swap_read_row;
  logic [1:0][TYPES-1:0] swap_grant;
  logic [1:0][TYPES-1:0] swap_done;
  logic [1:0][TYPES-1:0] bank_write_grant;

  for (genvar b = 0; b < 2; b++) begin : g_backlog_bank
    for (genvar t = 0; t < TYPES; t++) begin : g_backlog_type
      logic refill_first;
      logic enqueue_here;

      evs_tie_low u_eco_refill_tie (
        .low (refill_first)
      );

      assign enqueue_here = write_request[t] && head_slot[t][0] == 1'(b);

      evs_backlog u_backlog (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .test_enable     (scan_en),
        .refill_first    (refill_first),
        .skid_occupancy  (occupancy[t]),
        .port_row        (head_flow[t][FLOW_W-1:1]),
        .port_field      (head_field[t]),
        .write_valid     (enqueue_here || miss_write[b][t]),
        .write_miss      (miss_write[b][t]),
        .write_keep_low  (miss_keep_low),
        .write_grant     (bank_write_grant[b][t]),
        .miss_read       (miss_read[b][t]),
        .miss_read_ready (miss_read_ready[b][t]),
        .refill_valid    (refill_valid[b][t]),
        .refill_slot     (refill_slot[b][t]),
        .refill_row      (refill_row[b][t]),
        .refill_grant    (refill_grant[b][t]),
        .swap_valid      (swap_read[b][t]),
        .swap_slot       (swap_read_slot),
        .swap_row        (swap_read_row),
        .swap_grant      (swap_grant[b][t]),
        .return_write    (return_write[b][t]),
        .return_slot     (return_slot[b][t]),
        .return_field    (return_field[b][t]),
        .refill_done     (refill_done[b][t]),
        .swap_done       (swap_done[b][t])
      );
    end
  end

  for (genvar t = 0; t < TYPES; t++) begin : g_write_grant
    assign write_grant[t] = bank_write_grant[head_slot[t][0]][t];
  end

  // swap control and miss path
  logic [5:0] status_resident;
  logic [9:0] status_waiting;
  logic [WAIT_W-1:0] status_max_wait;
  logic swap_event;
  logic miss_event;

  evs_swap u_swap (
    .clk             (clk),
    .rst_n           (rst_n_sync),
    .test_enable     (scan_en),
    .wait_limit      (wait_limit_q),
    .miss_request    (miss_request),
    .head_flow       (head_flow),
    .head_slot       (head_slot),
    .head_tag        (head_tag),
    .miss_start      (miss_start),
    .miss_full       (miss_full),
    .miss_done       (miss_done),
    .miss_read_ready (miss_read_ready),
    .miss_read       (miss_read),
    .miss_write      (miss_write),
    .miss_keep_low   (miss_keep_low),
    .swap_read       (swap_read),
    .swap_read_slot  (swap_read_slot),
    .swap_read_row   (swap_read_row),
    .swap_grant      (swap_grant),
    .swap_done       (swap_done),
    .slot_valid      (slot_valid),
    .slot_tag        (slot_tag),
    .slot_idle       (slot_idle),
    .swap_hold       (swap_hold),
    .swap_slot       (swap_slot),
    .swap_start      (swap_start),
    .swap_commit     (swap_commit),
    .swap_tag        (swap_tag),
    .swap_count      (swap_count),
    .drain_age       (drain_age),
    .sweep           (sweep),
    .status_resident (status_resident),
    .status_waiting  (status_waiting),
    .status_max_wait (status_max_wait),
    .swap_event      (swap_event),
    .miss_event      (miss_event)
  );

  // counters
  logic [3:0][31:0] accepted;
  logic [3:0][31:0] issued;
  logic [3:0][31:0] stalled;
  logic [31:0] swaps;
  logic [31:0] refills;
  logic [31:0] misses;
  logic [7:0] refill_event;

  assign refill_event = refill_done;

  evs_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .test_enable (scan_en),
    .clear       (cfg_counter_clear),
    .accept      (accepted_event),
    .issue       (out_valid),
    .stall       (stall),
    .swap        (swap_event),
    .refill      (refill_event),
    .miss        (miss_event),
    .accepted    (accepted),
    .issued      (issued),
    .stalled     (stalled),
    .swaps       (swaps),
    .refills     (refills),
    .misses      (misses)
  );

  // registers
  logic status_reserved;

  evs_tie_low u_eco_status_tie (
    .low (status_reserved)
  );

  evs_regs u_regs (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (ctl_rst_n_sync),
    .test_enable       (scan_en),
    .clk_in_reset      (!rst_n_sync),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .cfg_enable        (cfg_enable),
    .cfg_latency       (cfg_latency),
    .cfg_wait_limit    (cfg_wait_limit),
    .cfg_counter_clear (cfg_counter_clear),
    .status_resident   (status_resident),
    .status_sweep      (sweep),
    .status_waiting    (status_waiting),
    .status_max_wait   (status_max_wait),
    .status_reserved   (status_reserved),
    .accepted          (accepted),
    .issued            (issued),
    .stalled           (stalled),
    .swaps             (swaps),
    .refills           (refills),
    .misses            (misses)
  );

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = '0;

endmodule
