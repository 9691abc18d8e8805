// Access control of one 256x64 backlog macro, one per type and bank. It
// serves one access per cycle, in the order miss-path write, enqueue write,
// refill read, miss-path read, swap read, and keeps the macro's inputs and
// its read data in registers beside it. A swap read that has waited
// SWAP_PATIENCE cycles moves up behind the miss-path write. Read data returns
// two cycles after the grant, either to a head register or to the miss
// path's merge.
module evs_backlog
  import evs_pkg::*;
#(
  localparam int LOCAL_W = SLOT_W - 1,
  localparam int SWAP_PATIENCE = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // B-step hooks
  input  logic               refill_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]         skid_occupancy,
  /* verilator lint_on UNUSEDSIGNAL */

  // oldest event of this type's ingress port
  input  logic [ROW_W-1:0]   port_row,
  input  logic [FIELD_W-1:0] port_field,

  // write of the port's event, an enqueue or the miss path's merge
  input  logic               write_valid,
  input  logic               write_miss,
  input  logic               write_keep_low,
  output logic               write_grant,

  // miss-path read of the port's row
  input  logic               miss_read,
  output logic               miss_read_ready,

  // refill read
  input  logic               refill_valid,
  input  logic [LOCAL_W-1:0] refill_slot,
  input  logic [ROW_W-1:0]   refill_row,
  output logic               refill_grant,

  // swap read
  input  logic               swap_valid,
  input  logic [LOCAL_W-1:0] swap_slot,
  input  logic [ROW_W-1:0]   swap_row,
  output logic               swap_grant,

  // read returns
  output logic               return_write,
  output logic [LOCAL_W-1:0] return_slot,
  output logic [FIELD_W-1:0] return_field,
  output logic               refill_done,
  output logic               swap_done
);

  typedef enum logic [1:0] {
    READ_NONE,
    READ_REFILL,
    READ_MISS,
    READ_SWAP
  } read_kind_t;

  logic write_first;
  logic swap_wait_done;
  logic swap_first;
  logic [2:0] swap_wait_q;
  logic grant_miss;
  logic any_grant;
  read_kind_t read_kind;

  logic ce_q;
  logic we_q;
  logic [ROW_W-1:0] addr_q;
  logic [WORD_W-1:0] wdata_q;
  logic [WORD_W-1:0] rdata;

  read_kind_t kind_issued_q;
  read_kind_t kind_macro_q;
  read_kind_t kind_return_q;
  logic [LOCAL_W-1:0] slot_issued_q;
  logic [LOCAL_W-1:0] slot_macro_q;
  logic [FIELD_W-1:0] capture_q;

  // swap read age
  // Writes and refills can keep a macro busy in every cycle, and a slot stays
  // locked until its swap read is served, so the read gets priority after
  // SWAP_PATIENCE cycles of waiting. Only miss-path writes still pass it, and
  // no new miss-path event enters meanwhile, so it waits a few cycles more.
  always_ff @(posedge clk) begin
    if (!rst_n || !swap_valid || swap_grant) begin
      swap_wait_q <= '0;
    end else if (!swap_wait_done) begin
      swap_wait_q <= swap_wait_q + 3'd1;
    end
  end

  assign swap_wait_done = swap_wait_q == 3'(SWAP_PATIENCE - 1);
  assign swap_first = swap_valid && swap_wait_done;

  // arbitration
  // The miss-path write always wins. An enqueue write wins over a refill
  // read unless the refill-first hook is driven high.
  assign write_first = write_miss || !refill_first;
  assign write_grant = write_valid && (write_miss || (!swap_first && (write_first || !refill_valid)));
  assign refill_grant = refill_valid && !(write_valid && write_first) && !swap_first;
  assign miss_read_ready = !refill_valid && !swap_first;
  assign grant_miss = miss_read && !refill_valid && !write_valid;
  assign swap_grant = swap_valid && !write_miss && (swap_wait_done || (!write_valid && !refill_valid && !miss_read));
  assign any_grant = write_grant || refill_grant || grant_miss || swap_grant;

  always_comb begin
    if (refill_grant) begin
      read_kind = READ_REFILL;
    end else if (grant_miss) begin
      read_kind = READ_MISS;
    end else if (swap_grant) begin
      read_kind = READ_SWAP;
    end else begin
      read_kind = READ_NONE;
    end
  end

  // macro input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= any_grant;
      we_q <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant || grant_miss) begin
      addr_q <= port_row;
    end else if (refill_grant) begin
      addr_q <= refill_row;
    end else if (swap_grant) begin
      addr_q <= swap_row;
    end
  end

  // Position 1 always takes the port's field. Position 0 takes it too,
  // except where the miss path keeps the row's old head from its read.
  always_ff @(posedge clk) begin
    if (write_grant) begin
      wdata_q[63:32] <= port_field;
      wdata_q[31:0] <= write_keep_low ? capture_q : port_field;
    end
  end

  evs_sram_sp u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .ce          (ce_q),
    .we          (we_q),
    .addr        (addr_q),
    .wdata       (wdata_q),
    .rdata       (rdata)
  );

  // read tracking
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_issued_q <= READ_NONE;
      kind_macro_q <= READ_NONE;
      kind_return_q <= READ_NONE;
    end else begin
      kind_issued_q <= read_kind;
      kind_macro_q <= kind_issued_q;
      kind_return_q <= kind_macro_q;
    end
  end

  always_ff @(posedge clk) begin
    slot_issued_q <= swap_grant ? swap_slot : refill_slot;
    slot_macro_q <= slot_issued_q;
    if (kind_macro_q != READ_NONE) begin
      return_slot <= slot_macro_q;
    end
  end

  // read capture, position 1 for a refill and position 0 otherwise
  always_ff @(posedge clk) begin
    if (kind_macro_q != READ_NONE) begin
      capture_q <= (kind_macro_q == READ_REFILL) ? rdata[63:32] : rdata[31:0];
    end
  end

  // returns
  assign refill_done = kind_return_q == READ_REFILL;
  assign swap_done = kind_return_q == READ_SWAP;
  assign return_write = refill_done || swap_done;
  assign return_field = capture_q;

endmodule
