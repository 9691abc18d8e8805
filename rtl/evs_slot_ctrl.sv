// Slot control keeps the state of every slot and commits all of its updates
// in one place: enqueues looked up from the ingress heads, pops from the four
// grants, refill requests and returns, and the steps of a swap. Each cycle a
// slot that is not in flight offers one type to the grant arbiters, and the
// grant, the pop and the countdown load settle in that same cycle.
module evs_slot_ctrl
  import evs_pkg::*;
#(
  localparam int BANK_SLOTS = SLOTS / 2,
  localparam int LOCAL_W = SLOT_W - 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [TYPES-1:0][LAT_W-1:0]         latency,

  // ingress heads
  input  logic [TYPES-1:0]                    head_valid,
  input  logic [TYPES-1:0][SLOTS-1:0]         head_select,
  input  logic [TYPES-1:0][TAG_W-1:0]         head_tag,
  input  logic [TYPES-1:0]                    head_in_miss,
  input  logic [TYPES-1:0]                    head_full,
  output logic [TYPES-1:0]                    take,
  output logic [TYPES-1:0]                    head_resident,
  output logic [TYPES-1:0]                    miss_request,
  output logic [TYPES-1:0]                    stall,

  // enqueue into a head or into position 1 of the backlog row
  output logic [TYPES-1:0]                    head_write,
  output logic [TYPES-1:0]                    write_request,
  input  logic [TYPES-1:0]                    write_grant,

  // registered grants
  output logic [TYPES-1:0]                    issue_valid,
  output logic [TYPES-1:0][SLOT_W-1:0]        issue_slot,

  // refills, per bank and type
  output logic [1:0][TYPES-1:0]               refill_valid,
  output logic [1:0][TYPES-1:0][LOCAL_W-1:0]  refill_slot,
  output logic [1:0][TYPES-1:0][ROW_W-1:0]    refill_row,
  input  logic [1:0][TYPES-1:0]               refill_grant,
  input  logic [1:0][TYPES-1:0]               refill_done,
  input  logic [1:0][TYPES-1:0][LOCAL_W-1:0]  refill_done_slot,

  // swap control
  output logic [SLOTS-1:0]                    slot_valid,
  output logic [SLOTS-1:0][TAG_W-1:0]         slot_tag,
  output logic [SLOTS-1:0]                    slot_idle,
  input  logic [SLOT_W-1:0]                   swap_slot,
  input  logic [SLOTS-1:0]                    swap_hold,
  input  logic                                swap_start,
  input  logic                                swap_commit,
  input  logic [TAG_W-1:0]                    swap_tag,
  input  logic [TYPES-1:0][1:0]               swap_count,
  input  logic [SLOTS-1:0]                    drain_age
);

  // slot state
  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0][TAG_W-1:0] tag_q;
  logic [SLOTS-1:0][TYPES-1:0][1:0] count_q;
  logic [SLOTS-1:0][TYPES-1:0] refill_q;
  logic [SLOTS-1:0][TYPES-1:0] refill_read_q;
  logic [SLOTS-1:0][LAT_W-1:0] countdown_q;
  logic [SLOTS-1:0][1:0] pointer_q;
  logic [SLOTS-1:0] swapping_q;
  logic [SLOTS-1:0] draining_q;

  // lookup results per port
  logic [TYPES-1:0] resident;
  logic [TYPES-1:0] drain_full;

  // grants
  logic [TYPES-1:0][SLOTS-1:0] offer;
  logic [TYPES-1:0][SLOTS-1:0] grant;
  logic [TYPES-1:0] grant_valid;
  logic [TYPES-1:0][SLOT_W-1:0] grant_index;

  // refill selection
  logic [1:0][TYPES-1:0][BANK_SLOTS-1:0] refill_candidate;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][TYPES-1:0][BANK_SLOTS-1:0] refill_pick;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][TYPES-1:0] refill_pick_valid;
  logic [1:0][TYPES-1:0][LOCAL_W-1:0] refill_pick_index;
  logic [1:0][TYPES-1:0] refill_load;

  // countdown load per type, latency 0 and 1 both give no mask
  logic [TYPES-1:0][LAT_W-1:0] countdown_load;

  for (genvar t = 0; t < TYPES; t++) begin : g_countdown_load
    assign countdown_load[t] = (latency[t] > LAT_W'(1)) ? latency[t] - LAT_W'(1) : '0;
  end

  // lookup of each ingress head, slot state chosen by the one-hot select
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      logic [TAG_W-1:0] tag;
      logic [1:0] held;
      logic slot_valid_here;
      logic blocked;
      logic draining;
      logic refill_waiting;
      logic active;
      logic open;

      tag = '0;
      held = '0;
      slot_valid_here = 1'b0;
      blocked = 1'b0;
      draining = 1'b0;
      refill_waiting = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (head_select[t][s]) begin
          tag = tag | tag_q[s];
          held = held | count_q[s][t];
          slot_valid_here = slot_valid_here | valid_q[s];
          blocked = blocked | swapping_q[s] | swap_hold[s];
          draining = draining | draining_q[s];
          refill_waiting = refill_waiting | (refill_q[s][t] && !refill_read_q[s][t]);
        end
      end

      active = head_valid[t] && !head_in_miss[t];
      resident[t] = slot_valid_here && tag == head_tag[t];

      // A resident flow takes no event while its slot swaps or drains, or
      // while a refill of this type waits for its read, since the refill
      // reads the row position that an enqueue would write. Once the macro
      // has granted the read, a later write cannot pass it.
      open = active && !blocked && resident[t] && !draining && !refill_waiting;
      head_write[t] = open && held == 2'd0;
      write_request[t] = open && held == 2'd1;

      miss_request[t] = active && !blocked && !resident[t] && !head_full[t];
      stall[t] = active && (resident[t] ? held == 2'd2 : head_full[t]);
      drain_full[t] = active && !resident[t] && head_full[t] && slot_valid_here;
    end
  end

  assign take = head_write | (write_request & write_grant);
  assign head_resident = head_valid & resident;

  // offers
  for (genvar s = 0; s < SLOTS; s++) begin : g_offer
    logic [TYPES-1:0] head_ready;
    logic can_offer;
    logic [1:0] offer_type;

    for (genvar t = 0; t < TYPES; t++) begin : g_type
      assign head_ready[t] = count_q[s][t] != 2'd0 && !refill_q[s][t];
    end

    assign can_offer = valid_q[s] && countdown_q[s] == '0 && !swapping_q[s] && head_ready != '0;

    // first type with a head at or after the pointer
    always_comb begin
      offer_type = pointer_q[s];
      for (int k = TYPES - 1; k >= 0; k--) begin
        if (head_ready[2'(pointer_q[s] + 2'(k))]) begin
          offer_type = 2'(pointer_q[s] + 2'(k));
        end
      end
    end

    for (genvar t = 0; t < TYPES; t++) begin : g_request
      assign offer[t][s] = can_offer && offer_type == 2'(t);
    end

    assign slot_idle[s] = valid_q[s] && countdown_q[s] == '0 && count_q[s] == '0;
  end

  // grant arbiters
  for (genvar t = 0; t < TYPES; t++) begin : g_type_arbiter
    evs_rr_arbiter #(
      .N (SLOTS)
    ) u_arbiter (
      .clk         (clk),
      .rst_n       (rst_n),
      .request     (offer[t]),
      .advance     (1'b1),
      .grant       (grant[t]),
      .grant_valid (grant_valid[t]),
      .grant_index (grant_index[t])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= grant_index;
  end

  // refill selection, one request register per bank and type
  for (genvar b = 0; b < 2; b++) begin : g_refill_bank
    for (genvar t = 0; t < TYPES; t++) begin : g_refill_type
      logic [SLOT_W-1:0] picked;

      // A slot waits for its refill read unless its request is already in
      // the register or its read has been granted.
      for (genvar j = 0; j < BANK_SLOTS; j++) begin : g_candidate
        assign refill_candidate[b][t][j] = refill_q[2 * j + b][t] && !refill_read_q[2 * j + b][t]
                                        && !(refill_valid[b][t] && refill_slot[b][t] == LOCAL_W'(j));
      end

      assign refill_load[b][t] = !refill_valid[b][t] || refill_grant[b][t];

      evs_rr_arbiter #(
        .N (BANK_SLOTS)
      ) u_refill_arbiter (
        .clk         (clk),
        .rst_n       (rst_n),
        .request     (refill_candidate[b][t]),
        .advance     (refill_load[b][t]),
        .grant       (refill_pick[b][t]),
        .grant_valid (refill_pick_valid[b][t]),
        .grant_index (refill_pick_index[b][t])
      );

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          refill_valid[b][t] <= 1'b0;
        end else if (refill_load[b][t]) begin
          refill_valid[b][t] <= refill_pick_valid[b][t];
        end
      end

      assign picked = {refill_pick_index[b][t], 1'(b)};

      always_ff @(posedge clk) begin
        if (refill_load[b][t]) begin
          refill_slot[b][t] <= refill_pick_index[b][t];
          refill_row[b][t] <= ROW_W'((int'(tag_q[picked]) * SLOTS + int'(picked)) >> 1);
        end
      end
    end
  end

  // slot updates
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [TYPES-1:0] pop;
    logic [TYPES-1:0] enqueue;
    logic [TYPES-1:0] enqueue_position;
    logic [TYPES-1:0] returned;
    logic [TYPES-1:0] read;
    logic this_swap;
    logic drain_request;

    for (genvar t = 0; t < TYPES; t++) begin : g_type
      assign pop[t] = grant[t][s];
      assign enqueue[t] = take[t] && head_select[t][s];
      assign enqueue_position[t] = enqueue[t] && write_request[t];
      assign returned[t] = refill_done[s % 2][t] && refill_done_slot[s % 2][t] == LOCAL_W'(s / 2);
      assign read[t] = refill_grant[s % 2][t] && refill_slot[s % 2][t] == LOCAL_W'(s / 2);
    end

    assign this_swap = swap_slot == SLOT_W'(s);

    always_comb begin
      drain_request = drain_age[s];
      for (int t = 0; t < TYPES; t++) begin
        if (drain_full[t] && head_select[t][s]) begin
          drain_request = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[s] <= 1'b0;
        tag_q[s] <= '0;
        count_q[s] <= '0;
        refill_q[s] <= '0;
        refill_read_q[s] <= '0;
        countdown_q[s] <= '0;
        pointer_q[s] <= '0;
        swapping_q[s] <= 1'b0;
        draining_q[s] <= 1'b0;
      end else if (swap_commit && this_swap) begin
        valid_q[s] <= 1'b1;
        tag_q[s] <= swap_tag;
        count_q[s] <= swap_count;
        refill_q[s] <= '0;
        refill_read_q[s] <= '0;
        swapping_q[s] <= 1'b0;
        draining_q[s] <= 1'b0;
      end else begin
        // counts, refills and countdown
        for (int t = 0; t < TYPES; t++) begin
          // A pop that meets an enqueue into position 1 leaves the new event
          // in the row, so it needs a refill just like a pop from two.
          count_q[s][t] <= count_q[s][t] - 2'(pop[t]) + 2'(enqueue[t]);
          if (pop[t] && (count_q[s][t] == 2'd2 || enqueue_position[t])) begin
            refill_q[s][t] <= 1'b1;
          end else if (returned[t]) begin
            refill_q[s][t] <= 1'b0;
          end
          if (returned[t]) begin
            refill_read_q[s][t] <= 1'b0;
          end else if (read[t]) begin
            refill_read_q[s][t] <= 1'b1;
          end
        end

        if (pop != '0) begin
          for (int t = 0; t < TYPES; t++) begin
            if (pop[t]) begin
              countdown_q[s] <= countdown_load[t];
              pointer_q[s] <= 2'(t + 1);
            end
          end
        end else if (countdown_q[s] != '0) begin
          countdown_q[s] <= countdown_q[s] - LAT_W'(1);
        end

        // swap and drain
        if (swap_start && this_swap) begin
          swapping_q[s] <= 1'b1;
        end
        if (drain_request && valid_q[s] && !swapping_q[s]) begin
          draining_q[s] <= 1'b1;
        end
      end
    end
  end

  assign slot_valid = valid_q;
  assign slot_tag = tag_q;

endmodule
