// Issue stage. In the cycle after a grant the flow id is rebuilt from the
// slot and its resident tag while the head banks read the field; in the next
// cycle the bank of the slot's parity is chosen and everything is registered
// at the ports.
module evs_issue
  import evs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // registered grants
  input  logic [TYPES-1:0]                 grant_valid,
  input  logic [TYPES-1:0][SLOT_W-1:0]     grant_slot,
  input  logic [SLOTS-1:0][TAG_W-1:0]      slot_tag,

  // first mux stage of each bank
  input  logic [1:0][TYPES-1:0][FIELD_W-1:0] bank_field,

  // issue ports
  output logic [TYPES-1:0]                 out_valid,
  output logic [TYPES-1:0][FLOW_W-1:0]     out_flow,
  output logic [TYPES-1:0][FIELD_W-1:0]    out_field
);

  logic [TYPES-1:0] stage_valid;
  logic [TYPES-1:0] stage_odd;
  logic [TYPES-1:0][FLOW_W-1:0] stage_flow;

  // flow id
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TYPES; t++) begin
      stage_odd[t] <= grant_slot[t][0];
      stage_flow[t] <= FLOW_W'(int'(slot_tag[grant_slot[t]]) * SLOTS + int'(grant_slot[t]));
    end
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      out_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TYPES; t++) begin
      out_flow[t] <= stage_flow[t];
      out_field[t] <= bank_field[stage_odd[t]][t];
    end
  end

endmodule
