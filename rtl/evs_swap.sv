// Swap control holds the flows that are not resident. Their events go
// through the miss path, which reads the flow's counts and backlog row,
// merges the new event into position 0 or 1 and writes both back, and marks
// the flow pending in its slot's list. One swap at a time brings the first
// pending flow of a list, in departure order, into an empty slot or one whose
// resident flow is idle. After the clk reset the counts macro is swept to zero.
module evs_swap
  import evs_pkg::*;
#(
  localparam int LOCAL_W = SLOT_W - 1
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,
  input  logic [WAIT_W-1:0]               wait_limit,

  // ingress heads
  input  logic [TYPES-1:0]                miss_request,
  input  logic [TYPES-1:0][FLOW_W-1:0]    head_flow,
  input  logic [TYPES-1:0][SLOT_W-1:0]    head_slot,
  input  logic [TYPES-1:0][TAG_W-1:0]     head_tag,
  output logic [TYPES-1:0]                miss_start,
  output logic [TYPES-1:0]                miss_full,
  output logic [TYPES-1:0]                miss_done,

  // backlog macros, per bank and type
  input  logic [1:0][TYPES-1:0]           miss_read_ready,
  output logic [1:0][TYPES-1:0]           miss_read,
  output logic [1:0][TYPES-1:0]           miss_write,
  output logic                            miss_keep_low,
  output logic [1:0][TYPES-1:0]           swap_read,
  output logic [LOCAL_W-1:0]              swap_read_slot,
  output logic [ROW_W-1:0]                swap_read_row,
  input  logic [1:0][TYPES-1:0]           swap_grant,
  input  logic [1:0][TYPES-1:0]           swap_done,

  // slot control
  input  logic [SLOTS-1:0]                slot_valid,
  input  logic [SLOTS-1:0][TAG_W-1:0]     slot_tag,
  input  logic [SLOTS-1:0]                slot_idle,
  output logic [SLOTS-1:0]                swap_hold,
  output logic [SLOT_W-1:0]               swap_slot,
  output logic                            swap_start,
  output logic                            swap_commit,
  output logic [TAG_W-1:0]                swap_tag,
  output logic [TYPES-1:0][1:0]           swap_count,
  output logic [SLOTS-1:0]                drain_age,

  // status and event pulses
  output logic                            sweep,
  output logic [5:0]                      status_resident,
  output logic [9:0]                      status_waiting,
  output logic [WAIT_W-1:0]               status_max_wait,
  output logic                            swap_event,
  output logic                            miss_event
);

  localparam int FPS = FLOWS_PER_SLOT;
  localparam int GROUPS = (SLOTS + 3) / 4;
  localparam int SUPER_GROUPS = (GROUPS + 3) / 4;
  localparam int LONG_SLOTS = FLOWS % SLOTS;

  typedef enum logic [2:0] {
    SWAP_IDLE,
    SWAP_WAIT,
    SWAP_SEARCH,
    SWAP_COUNTS,
    SWAP_READ
  } swap_state_t;

  // miss path stages
  typedef struct packed {
    logic              valid;
    logic [1:0]        kind;
    logic [FLOW_W-1:0] flow;
    logic [SLOT_W-1:0] slot;
    logic [TAG_W-1:0]  tag;
  } miss_stage_t;

  miss_stage_t read_stage_q;
  miss_stage_t macro_stage_q;
  miss_stage_t merge_stage_q;
  logic write_stage_valid_q;
  logic [FLOW_W-1:0] write_stage_flow_q;
  logic [SLOT_W-1:0] write_stage_slot_q;

  logic [TYPES-1:0] flow_busy;
  logic [TYPES-1:0] eligible;
  logic [TYPES-1:0] entry;
  logic entry_valid;
  logic [1:0] entry_type;
  logic counts_claimed;

  logic [5:0] lane_offset;
  logic [1:0] held;
  logic merge_accept;
  logic pending_new;

  // counts macro
  logic read_enable_q;
  logic [COUNT_ROW_W-1:0] read_addr_q;
  logic read_macro_q;
  logic [WORD_W-1:0] read_data;
  logic [WORD_W-1:0] counts_q;
  logic write_enable_q;
  logic [COUNT_ROW_W-1:0] write_addr_q;
  logic [WORD_W-1:0] write_data_q;
  logic [WORD_W-1:0] write_mask_q;
  logic counts_write_clk;
  logic counts_capture_clk;

  // sweep
  logic [COUNT_ROW_W-1:0] sweep_row_q;

  // lists
  logic [SLOTS-1:0][FPS-1:0][TAG_W-1:0] list_q;
  logic [SLOTS-1:0][FPS-1:0] pending_q;
  logic [SLOTS-1:0] pending_any;
  logic [SLOTS-1:0] list_enable;
  logic [SLOTS-1:0] list_clk;

  // swap engine
  swap_state_t state_q;
  logic [SLOT_W-1:0] swap_slot_q;
  logic [SLOT_W-1:0] candidate_slot_q;
  logic candidate_valid_q;
  logic [SLOTS-1:0] candidate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOTS-1:0] candidate_pick;
  /* verilator lint_on UNUSEDSIGNAL */
  logic candidate_pick_valid;
  logic [SLOT_W-1:0] candidate_pick_index;
  logic miss_of_slot;
  logic [FPS-1:0][TAG_W-1:0] list_row_q;
  logic [FPS-1:0] pending_row_q;
  logic [TAG_W:0] length_q;
  logic [TAG_W-1:0] found_tag;
  logic [TAG_W-1:0] found_index;
  logic [TAG_W-1:0] swap_tag_q;
  logic [TAG_W-1:0] swap_index_q;
  logic [FLOW_W-1:0] swap_flow_q;
  logic counts_op;
  logic [2:0] counts_pipe_q;
  logic counts_ready_q;
  logic [7:0] swap_lane_q;
  logic [TYPES-1:0] read_request_q;
  logic [TYPES-1:0] read_wait_q;
  logic [TYPES-1:0] returned;

  // ages
  logic [SLOTS-1:0][WAIT_W-1:0] age_q;
  logic [SLOTS-1:0] age_clk;
  logic [GROUPS-1:0][WAIT_W-1:0] group_max_q;
  logic [SUPER_GROUPS-1:0][WAIT_W-1:0] super_max_q;

  // status
  logic [5:0] resident_q;
  logic [9:0] waiting_q;
  logic waiting_up_q;
  logic waiting_down_q;

  // miss entry
  // A flow enters the miss path only when no stage holds it, so that its
  // counts read always follows its own last counts write.
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      flow_busy[t] = (read_stage_q.valid && read_stage_q.flow == head_flow[t])
                  || (macro_stage_q.valid && macro_stage_q.flow == head_flow[t])
                  || (merge_stage_q.valid && merge_stage_q.flow == head_flow[t])
                  || (write_stage_valid_q && write_stage_flow_q == head_flow[t]);
    end
  end

  assign counts_claimed = sweep || state_q == SWAP_COUNTS;

  for (genvar t = 0; t < TYPES; t++) begin : g_eligible
    assign eligible[t] = miss_request[t] && !flow_busy[t] && !counts_claimed
                      && miss_read_ready[head_flow[t][0]][t];
  end

  evs_rr_arbiter #(
    .N (TYPES)
  ) u_entry_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (eligible),
    .advance     (1'b1),
    .grant       (entry),
    .grant_valid (entry_valid),
    .grant_index (entry_type)
  );

  assign miss_start = entry;

  for (genvar b = 0; b < 2; b++) begin : g_miss_bank
    for (genvar t = 0; t < TYPES; t++) begin : g_miss_type
      assign miss_read[b][t] = entry[t] && head_flow[t][0] == 1'(b);
      assign miss_write[b][t] = miss_done[t] && merge_stage_q.flow[0] == 1'(b);
    end
  end

  // miss path stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_q.valid <= 1'b0;
      macro_stage_q.valid <= 1'b0;
      merge_stage_q.valid <= 1'b0;
      write_stage_valid_q <= 1'b0;
    end else begin
      read_stage_q.valid <= entry_valid;
      macro_stage_q.valid <= read_stage_q.valid;
      merge_stage_q.valid <= macro_stage_q.valid;
      write_stage_valid_q <= merge_accept;
    end
  end

  always_ff @(posedge clk) begin
    read_stage_q.kind <= entry_type;
    read_stage_q.flow <= head_flow[entry_type];
    read_stage_q.slot <= head_slot[entry_type];
    read_stage_q.tag <= head_tag[entry_type];
    macro_stage_q.kind <= read_stage_q.kind;
    macro_stage_q.flow <= read_stage_q.flow;
    macro_stage_q.slot <= read_stage_q.slot;
    macro_stage_q.tag <= read_stage_q.tag;
    merge_stage_q.kind <= macro_stage_q.kind;
    merge_stage_q.flow <= macro_stage_q.flow;
    merge_stage_q.slot <= macro_stage_q.slot;
    merge_stage_q.tag <= macro_stage_q.tag;
    write_stage_flow_q <= merge_stage_q.flow;
    write_stage_slot_q <= merge_stage_q.slot;
  end

  // merge, two count bits per type in the flow's byte lane
  assign lane_offset = {merge_stage_q.flow[2:0], merge_stage_q.kind, 1'b0};
  assign held = counts_q[lane_offset +: 2];
  assign merge_accept = merge_stage_q.valid && held != 2'd2;
  assign miss_keep_low = held == 2'd1;
  assign pending_new = merge_accept && !pending_q[merge_stage_q.slot][merge_stage_q.tag];

  for (genvar t = 0; t < TYPES; t++) begin : g_outcome
    assign miss_full[t] = merge_stage_q.valid && merge_stage_q.kind == 2'(t) && held == 2'd2;
    assign miss_done[t] = merge_accept && merge_stage_q.kind == 2'(t);
  end

  assign miss_event = merge_accept;

  // counts macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_macro_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= entry_valid || counts_op;
      read_macro_q <= read_enable_q;
      write_enable_q <= sweep || merge_accept || counts_op;
    end
  end

  always_ff @(posedge clk) begin
    if (counts_op) begin
      read_addr_q <= swap_flow_q[FLOW_W-1:3];
    end else if (entry_valid) begin
      read_addr_q <= head_flow[entry_type][FLOW_W-1:3];
    end
  end

  // counts write registers
  evs_clock_gate u_counts_write_gate (
    .clk         (clk),
    .enable      (sweep || merge_accept || counts_op),
    .test_enable (test_enable),
    .gated_clk   (counts_write_clk)
  );

  // The swap clears the whole byte lane of the flow it brings in, in the
  // same cycle as it reads the lane, since the read returns the old row. The
  // gate opens only for the sweep, a merge or that clear, so the last branch
  // needs no condition of its own.
  always_ff @(posedge counts_write_clk) begin
    if (sweep) begin
      write_addr_q <= sweep_row_q;
      write_data_q <= '0;
      write_mask_q <= '1;
    end else if (merge_accept) begin
      write_addr_q <= merge_stage_q.flow[FLOW_W-1:3];
      write_data_q <= WORD_W'(held + 2'd1) << lane_offset;
      write_mask_q <= WORD_W'(2'b11) << lane_offset;
    end else begin
      write_addr_q <= swap_flow_q[FLOW_W-1:3];
      write_data_q <= '0;
      write_mask_q <= WORD_W'(8'hFF) << {swap_flow_q[2:0], 3'd0};
    end
  end

  evs_sram_tp u_counts (
    .clk          (clk),
    .test_enable  (test_enable),
    .read_enable  (read_enable_q),
    .read_addr    (read_addr_q),
    .read_data    (read_data),
    .write_enable (write_enable_q),
    .write_addr   (write_addr_q),
    .write_data   (write_data_q),
    .write_mask   (write_mask_q)
  );

  // counts capture
  evs_clock_gate u_counts_capture_gate (
    .clk         (clk),
    .enable      (read_macro_q),
    .test_enable (test_enable),
    .gated_clk   (counts_capture_clk)
  );

  always_ff @(posedge counts_capture_clk) begin
    counts_q <= read_data;
  end

  // sweep after the clk reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= 1'b1;
      sweep_row_q <= '0;
    end else if (sweep) begin
      sweep_row_q <= sweep_row_q + COUNT_ROW_W'(1);
      if (sweep_row_q == '1) begin
        sweep <= 1'b0;
      end
    end
  end

  // list clock of each slot
  // A slot's list and pending bits change only at reset, at a swap commit of
  // the slot and when the miss path marks one of its flows pending, so their
  // clock runs only then.
  for (genvar s = 0; s < SLOTS; s++) begin : g_list_gate
    assign list_enable[s] = !rst_n
                         || (swap_commit && swap_slot_q == SLOT_W'(s))
                         || (merge_accept && merge_stage_q.slot == SLOT_W'(s));

    evs_clock_gate u_list_gate (
      .clk         (clk),
      .enable      (list_enable[s]),
      .test_enable (test_enable),
      .gated_clk   (list_clk[s])
    );
  end

  // pending bits
  for (genvar s = 0; s < SLOTS; s++) begin : g_pending
    assign pending_any[s] = pending_q[s] != '0;

    for (genvar e = 0; e < FPS; e++) begin : g_flow
      always_ff @(posedge list_clk[s]) begin
        if (!rst_n) begin
          pending_q[s][e] <= 1'b0;
        end else if (swap_commit && swap_slot_q == SLOT_W'(s) && swap_tag_q == TAG_W'(e)) begin
          pending_q[s][e] <= 1'b0;
        end else if (merge_accept && merge_stage_q.slot == SLOT_W'(s) && merge_stage_q.tag == TAG_W'(e)) begin
          pending_q[s][e] <= 1'b1;
        end
      end
    end
  end

  // departure-ordered lists
  // At reset every slot is empty and its list holds all its flows in tag
  // order. The flow brought in leaves the list, and the flow that left goes
  // to its end. Entries past the list's length are stale and never chosen.
  for (genvar s = 0; s < SLOTS; s++) begin : g_list
    localparam int SLOT_FLOWS = (LONG_SLOTS == 0 || s < LONG_SLOTS) ? FPS : FPS - 1;

    always_ff @(posedge list_clk[s]) begin
      if (!rst_n) begin
        for (int e = 0; e < FPS; e++) begin
          list_q[s][e] <= TAG_W'(e);
        end
      end else if (swap_commit && swap_slot_q == SLOT_W'(s)) begin
        for (int e = 0; e < FPS; e++) begin
          if (TAG_W'(e) >= swap_index_q) begin
            if (slot_valid[s] && e == SLOT_FLOWS - 2) begin
              list_q[s][e] <= slot_tag[s];
            end else if (e < FPS - 1) begin
              list_q[s][e] <= list_q[s][e + 1];
            end
          end
        end
      end
    end
  end

  // first pending flow in the list of the slot being swapped, searched in
  // the cycle after the slot's list and pending bits are registered
  always_ff @(posedge clk) begin
    if (state_q == SWAP_WAIT) begin
      logic long_slot;

      long_slot = (LONG_SLOTS == 0) || (int'(swap_slot_q) < LONG_SLOTS);
      list_row_q <= list_q[swap_slot_q];
      pending_row_q <= pending_q[swap_slot_q];
      length_q <= (TAG_W + 1)'(long_slot ? FPS : FPS - 1) - (TAG_W + 1)'(slot_valid[swap_slot_q]);
    end
  end

  always_comb begin
    found_tag = '0;
    found_index = '0;
    for (int e = FPS - 1; e >= 0; e--) begin
      if ((TAG_W + 1)'(e) < length_q && pending_row_q[list_row_q[e]]) begin
        found_tag = list_row_q[e];
        found_index = TAG_W'(e);
      end
    end
  end

  // swap candidates, an empty slot or an idle resident flow, with a flow
  // waiting in the list
  assign candidate = pending_any & (~slot_valid | slot_idle);

  evs_rr_arbiter #(
    .N (SLOTS)
  ) u_candidate_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (candidate),
    .advance     (state_q == SWAP_IDLE),
    .grant       (candidate_pick),
    .grant_valid (candidate_pick_valid),
    .grant_index (candidate_pick_index)
  );

  // A swap starts only in a cycle in which no enqueue commits to its slot,
  // so lookups of the registered candidate's slot are held in that cycle.
  assign swap_start = state_q == SWAP_IDLE && candidate_valid_q && candidate[candidate_slot_q];

  always_comb begin
    swap_hold = '0;
    if (state_q == SWAP_IDLE && candidate_valid_q) begin
      swap_hold[candidate_slot_q] = 1'b1;
    end
  end

  // It then waits for the miss path to hold no flow of its slot.
  assign miss_of_slot = (read_stage_q.valid && read_stage_q.slot == swap_slot_q)
                     || (macro_stage_q.valid && macro_stage_q.slot == swap_slot_q)
                     || (merge_stage_q.valid && merge_stage_q.slot == swap_slot_q)
                     || (write_stage_valid_q && write_stage_slot_q == swap_slot_q);

  // The counts read comes with a lane clear, which needs the write port, so
  // it waits for a cycle in which the merge stage does not write.
  assign counts_op = state_q == SWAP_COUNTS && !merge_stage_q.valid;

  for (genvar t = 0; t < TYPES; t++) begin : g_returned
    assign returned[t] = swap_done[swap_slot_q[0]][t];
  end

  assign swap_commit = state_q == SWAP_READ && counts_ready_q && (read_wait_q & ~returned) == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= SWAP_IDLE;
      swap_slot_q <= '0;
      candidate_valid_q <= 1'b0;
      candidate_slot_q <= '0;
      read_request_q <= '0;
      read_wait_q <= '0;
      counts_pipe_q <= '0;
      counts_ready_q <= 1'b0;
    end else begin
      counts_pipe_q <= {counts_pipe_q[1:0], counts_op};
      if (counts_pipe_q[2]) begin
        counts_ready_q <= 1'b1;
      end

      for (int t = 0; t < TYPES; t++) begin
        if (swap_grant[swap_slot_q[0]][t]) begin
          read_request_q[t] <= 1'b0;
        end
        if (returned[t]) begin
          read_wait_q[t] <= 1'b0;
        end
      end

      case (state_q)
        SWAP_IDLE: begin
          candidate_valid_q <= candidate_pick_valid;
          candidate_slot_q <= candidate_pick_index;
          if (swap_start) begin
            state_q <= SWAP_WAIT;
            swap_slot_q <= candidate_slot_q;
          end
        end
        SWAP_WAIT: begin
          if (!miss_of_slot) begin
            state_q <= SWAP_SEARCH;
          end
        end
        SWAP_SEARCH: begin
          state_q <= SWAP_COUNTS;
          read_request_q <= '1;
          read_wait_q <= '1;
          counts_ready_q <= 1'b0;
        end
        SWAP_COUNTS: begin
          if (counts_op) begin
            state_q <= SWAP_READ;
          end
        end
        default: begin
          if (swap_commit) begin
            state_q <= SWAP_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SWAP_SEARCH) begin
      swap_tag_q <= found_tag;
      swap_index_q <= found_index;
      swap_flow_q <= FLOW_W'(int'(found_tag) * SLOTS + int'(swap_slot_q));
    end
    if (counts_pipe_q[2]) begin
      swap_lane_q <= counts_q[{swap_flow_q[2:0], 3'd0} +: 8];
    end
  end

  assign swap_slot = (state_q == SWAP_IDLE) ? candidate_slot_q : swap_slot_q;
  assign swap_tag = swap_tag_q;

  for (genvar t = 0; t < TYPES; t++) begin : g_swap_count
    assign swap_count[t] = swap_lane_q[2 * t +: 2];
  end

  // swap reads, one row in each type's macro of the slot's bank
  for (genvar b = 0; b < 2; b++) begin : g_swap_bank
    for (genvar t = 0; t < TYPES; t++) begin : g_swap_type
      assign swap_read[b][t] = (state_q == SWAP_COUNTS || state_q == SWAP_READ)
                            && read_request_q[t] && swap_slot_q[0] == 1'(b);
    end
  end

  assign swap_read_slot = swap_slot_q[SLOT_W-1:1];
  assign swap_read_row = swap_flow_q[FLOW_W-1:1];
  assign swap_event = swap_commit;

  // wait ages
  // An age counts only while its slot has a pending flow, so its clock runs
  // only then. The last pending bit of a slot is cleared by a swap commit of
  // that slot, which clears the age in the same cycle, so a stopped age is
  // always zero.
  for (genvar s = 0; s < SLOTS; s++) begin : g_age
    evs_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (!rst_n || pending_any[s]),
      .test_enable (test_enable),
      .gated_clk   (age_clk[s])
    );

    always_ff @(posedge age_clk[s]) begin
      if (!rst_n || !pending_any[s] || (swap_commit && swap_slot_q == SLOT_W'(s))) begin
        age_q[s] <= '0;
      end else if (age_q[s] != '1) begin
        age_q[s] <= age_q[s] + WAIT_W'(1);
      end
    end

    // A saturated age stands for every longer wait, so it exceeds any limit,
    // 0xFFFF included.
    assign drain_age[s] = wait_limit != '0 && (age_q[s] > wait_limit || age_q[s] == '1);
  end

  // longest wait, as a tree of comparisons registered after every two
  // levels: groups of four slots, groups of four groups, then the rest
  function automatic logic [WAIT_W-1:0] larger(logic [WAIT_W-1:0] a, logic [WAIT_W-1:0] b);
    return (a > b) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [WAIT_W-1:0] age [4];

      for (int k = 0; k < 4; k++) begin
        age[k] = (4 * g + k < SLOTS) ? age_q[4 * g + k] : '0;
      end
      group_max_q[g] <= larger(larger(age[0], age[1]), larger(age[2], age[3]));
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < SUPER_GROUPS; h++) begin
      logic [WAIT_W-1:0] age [4];

      for (int k = 0; k < 4; k++) begin
        age[k] = (4 * h + k < GROUPS) ? group_max_q[4 * h + k] : '0;
      end
      super_max_q[h] <= larger(larger(age[0], age[1]), larger(age[2], age[3]));
    end
  end

  always_ff @(posedge clk) begin
    logic [WAIT_W-1:0] age [4];

    for (int k = 0; k < 4; k++) begin
      age[k] = (k < SUPER_GROUPS) ? super_max_q[k] : '0;
    end
    status_max_wait <= larger(larger(age[0], age[1]), larger(age[2], age[3]));
  end

  // resident slots and waiting flows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_q <= '0;
      waiting_q <= '0;
      waiting_up_q <= 1'b0;
      waiting_down_q <= 1'b0;
    end else begin
      if (swap_commit && !slot_valid[swap_slot_q]) begin
        resident_q <= resident_q + 6'd1;
      end
      waiting_up_q <= pending_new;
      waiting_down_q <= swap_commit;
      waiting_q <= waiting_q + 10'(waiting_up_q) - 10'(waiting_down_q);
    end
  end

  assign status_resident = resident_q;
  assign status_waiting = waiting_q;

endmodule
