// Ingress port of one event type. Events go from the pins straight into a
// four-entry skid, and the flow is split into slot and tag on the way in, so
// that slot control can look the oldest entry up in the cycle after it lands.
// The oldest entry stays in place until slot control or the miss path takes
// it, and is offered again in every cycle until then.
module evs_ingress
  import evs_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,
  input  logic               enable,
  input  logic               sweep,

  // port
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [FLOW_W-1:0]  in_flow,
  input  logic [FIELD_W-1:0] in_field,

  // oldest entry
  output logic               head_valid,
  output logic [FLOW_W-1:0]  head_flow,
  output logic [FIELD_W-1:0] head_field,
  output logic [SLOT_W-1:0]  head_slot,
  output logic [SLOTS-1:0]   head_select,
  output logic [TAG_W-1:0]   head_tag,
  output logic               head_in_miss,
  output logic               head_full,

  // outcome of the oldest entry
  input  logic               take,
  input  logic               miss_start,
  input  logic               miss_full,
  input  logic               resident,

  output logic [2:0]         occupancy,
  output logic               accepted
);

  localparam int ENTRIES = 4;

  logic push;
  logic [SLOT_W-1:0] in_slot;
  logic [TAG_W-1:0] in_tag;

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] count;
  logic [2:0] count_next;

  logic [FLOW_W-1:0] entry_flow [ENTRIES];
  logic [FIELD_W-1:0] entry_field [ENTRIES];
  logic [SLOT_W-1:0] entry_slot [ENTRIES];
  logic [TAG_W-1:0] entry_tag [ENTRIES];

  assign push = in_valid && in_ready;

  // flow decode
  if ((SLOTS & (SLOTS - 1)) == 0) begin : g_decode_slice
    assign in_slot = in_flow[SLOT_W-1:0];
    assign in_tag = TAG_W'(in_flow >> SLOT_W);
  end else begin : g_decode_divide
    // The tag is the number of whole multiples of SLOTS below the flow,
    // found by comparing with constants rather than by a divider.
    always_comb begin
      in_tag = '0;
      for (int k = 1; k < FLOWS_PER_SLOT; k++) begin
        if (in_flow >= FLOW_W'(k * SLOTS)) begin
          in_tag = TAG_W'(k);
        end
      end
    end

    assign in_slot = SLOT_W'(in_flow - FLOW_W'(int'(in_tag) * SLOTS));
  end

  // skid entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;
    logic [FLOW_W-1:0] flow_q;
    logic [FIELD_W-1:0] field_q;
    logic [SLOT_W-1:0] slot_q;
    logic [TAG_W-1:0] tag_q;

    evs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 2'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      flow_q <= in_flow;
      field_q <= in_field;
      slot_q <= in_slot;
      tag_q <= in_tag;
    end

    assign entry_flow[i] = flow_q;
    assign entry_field[i] = field_q;
    assign entry_slot[i] = slot_q;
    assign entry_tag[i] = tag_q;
  end

  // pointers and ready
  assign count_next = count + 3'(push) - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (take) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count_next;
      in_ready <= enable && !sweep && count_next != 3'(ENTRIES);
      accepted <= push;
    end
  end

  // oldest entry
  // Flow, slot and tag of the oldest entry are kept in their own registers,
  // loaded ahead from the next entry or the pins, so that the lookup starts
  // from flops rather than from the entry mux. The slot is kept one-hot as
  // well, to select slot state without a decoder.
  logic [1:0] next_pointer;
  logic [SLOT_W-1:0] next_slot;

  assign next_pointer = read_pointer + 2'd1;
  assign next_slot = (take && count > 3'd1) ? entry_slot[next_pointer] : in_slot;

  always_ff @(posedge clk) begin
    if (take && count > 3'd1) begin
      head_flow <= entry_flow[next_pointer];
      head_tag <= entry_tag[next_pointer];
    end else if (push && (count == '0 || (take && count == 3'd1))) begin
      head_flow <= in_flow;
      head_tag <= in_tag;
    end
    if ((take && count > 3'd1) || (push && (count == '0 || (take && count == 3'd1)))) begin
      head_slot <= next_slot;
      for (int s = 0; s < SLOTS; s++) begin
        head_select[s] <= next_slot == SLOT_W'(s);
      end
    end
  end

  assign head_valid = count != '0;
  assign head_field = entry_field[read_pointer];
  assign occupancy = count;

  // A flow found full by the miss path stays full until it is brought into
  // its slot, so the head waits without retrying until then. Once resident,
  // the flow can leave again, and the head must then retry the miss path.
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      head_in_miss <= 1'b0;
      head_full <= 1'b0;
    end else if (miss_full) begin
      head_in_miss <= 1'b0;
      head_full <= 1'b1;
    end else if (miss_start) begin
      head_in_miss <= 1'b1;
    end else if (resident) begin
      head_full <= 1'b0;
    end
  end

endmodule
