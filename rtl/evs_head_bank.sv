// Head fields of the slots of one parity, one 32-bit register per slot and
// type behind its own clock gate. A head is written by an enqueue from its
// ingress port or by a read returning from its backlog macro, and the
// registered grant of each type reads it through the first mux stage.
module evs_head_bank
  import evs_pkg::*;
#(
  localparam int BANK_SLOTS = SLOTS / 2,
  localparam int LOCAL_W = SLOT_W - 1
) (
  input  logic                             clk,
  input  logic                             test_enable,

  // enqueue from the ingress ports
  input  logic [TYPES-1:0]                 enqueue_write,
  input  logic [TYPES-1:0][LOCAL_W-1:0]    enqueue_slot,
  input  logic [TYPES-1:0][FIELD_W-1:0]    enqueue_field,

  // refill and swap returns from the backlog macros
  input  logic [TYPES-1:0]                 return_write,
  input  logic [TYPES-1:0][LOCAL_W-1:0]    return_slot,
  input  logic [TYPES-1:0][FIELD_W-1:0]    return_field,

  // first issue mux stage
  input  logic [TYPES-1:0][LOCAL_W-1:0]    issue_slot,
  output logic [TYPES-1:0][FIELD_W-1:0]    issue_field
);

  logic [FIELD_W-1:0] head [BANK_SLOTS][TYPES];

  for (genvar s = 0; s < BANK_SLOTS; s++) begin : g_slot
    for (genvar t = 0; t < TYPES; t++) begin : g_type
      logic from_enqueue;
      logic from_return;
      logic head_clk;
      logic [FIELD_W-1:0] field_q;

      assign from_enqueue = enqueue_write[t] && enqueue_slot[t] == LOCAL_W'(s);
      assign from_return = return_write[t] && return_slot[t] == LOCAL_W'(s);

      evs_clock_gate u_gate (
        .clk         (clk),
        .enable      (from_enqueue || from_return),
        .test_enable (test_enable),
        .gated_clk   (head_clk)
      );

      // An enqueue and a return never meet on one head, because a return
      // only comes while the head is empty and waiting for it.
      always_ff @(posedge head_clk) begin
        field_q <= from_enqueue ? enqueue_field[t] : return_field[t];
      end

      assign head[s][t] = field_q;
    end
  end

  // first mux stage
  always_ff @(posedge clk) begin
    for (int t = 0; t < TYPES; t++) begin
      issue_field[t] <= head[issue_slot[t]][t];
    end
  end

endmodule
