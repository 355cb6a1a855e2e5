// ============================================================================
// tbu_xbar_queue.sv: four-entry lane queue with out-of-order take
// ============================================================================

// Entries stay in the slot they were written to and only the age order of the
// slots moves, which keeps the wide entry registers out of the grant loop.
module tbu_xbar_queue
  import tbu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             push_valid,
  input  lane_req_t        push,
  output logic             ready,

  output logic             first_valid,
  output lookup_t          first_key,
  output logic [BANKS-1:0] first_bank,
  output logic             second_valid,
  output lookup_t          second_key,
  output logic [BANKS-1:0] second_bank,
  input  logic             take_first,
  input  logic             take_second,
  output lane_req_t        taken,
  output logic             empty
);

  // ---- Age order --------------------------------------------------------------
  // Position 0 is the oldest entry; each position holds a one-hot slot mask, or
  // zero when it is empty.
  logic [3:0][3:0] order;
  logic [3:0][3:0] order_next;
  logic [4:0][3:0] appended;
  logic [3:0]      held;
  logic [4:0]      held_before;
  logic [3:0]      used;
  logic [3:0]      free_slot;

  always_comb begin
    used = '0;
    for (int p = 0; p < 4; p++) begin
      held[p] = |order[p];
      used = used | order[p];
    end
  end

  assign held_before = {held, 1'b1};
  assign free_slot = ~used & (used + 4'd1);
  assign empty = ~held[0];

  // ---- Slots ------------------------------------------------------------------
  lane_req_t        slot_entry [4];
  logic [BANKS-1:0] slot_bank  [4];
  logic [BANKS-1:0] push_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      push_bank[b] = bank_of(push.vpn) == 2'(b);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_slot
    logic             slot_clk;
    lane_req_t        entry;
    logic [BANKS-1:0] bank;

    tbu_clock_gate u_gate (
      .clk       (clk),
      .enable    (push_valid & free_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      entry <= push;
      bank  <= push_bank;
    end

    assign slot_entry[i] = entry;
    assign slot_bank[i]  = bank;
  end

  // ---- Two oldest entries -----------------------------------------------------
  // A push into an empty queue is the first candidate in its own cycle, and a
  // push behind one held entry the second.
  lookup_t          push_key;
  lookup_t          first_held_key;
  lookup_t          second_held_key;
  logic [BANKS-1:0] first_held_bank;
  logic [BANKS-1:0] second_held_bank;

  assign push_key = {push.ctx, push.vpn};

  always_comb begin
    first_held_key   = '0;
    second_held_key  = '0;
    first_held_bank  = '0;
    second_held_bank = '0;
    for (int i = 0; i < 4; i++) begin
      first_held_key   = first_held_key | ({slot_entry[i].ctx, slot_entry[i].vpn} & {$bits(lookup_t){order[0][i]}});
      second_held_key  = second_held_key | ({slot_entry[i].ctx, slot_entry[i].vpn} & {$bits(lookup_t){order[1][i]}});
      first_held_bank  = first_held_bank | (slot_bank[i] & {BANKS{order[0][i]}});
      second_held_bank = second_held_bank | (slot_bank[i] & {BANKS{order[1][i]}});
    end
  end

  assign first_valid  = held[0] | push_valid;
  assign first_key    = held[0] ? first_held_key : push_key;
  assign first_bank   = held[0] ? first_held_bank : push_bank;
  assign second_valid = held[1] | (held[0] & push_valid);
  assign second_key   = held[1] ? second_held_key : push_key;
  assign second_bank  = held[1] ? second_held_bank : push_bank;

  // ---- Taken entry ------------------------------------------------------------
  // One wide select after the grant, rather than two before it
  logic [3:0] taken_slot;
  logic       taken_push;

  assign taken_slot = (order[0] & {4{take_first}}) | (order[1] & {4{take_second}});
  assign taken_push = (take_first & ~held[0]) | (take_second & ~held[1]);

  always_comb begin
    taken = push & {$bits(lane_req_t){taken_push}};
    for (int i = 0; i < 4; i++) begin
      taken = taken | (slot_entry[i] & {$bits(lane_req_t){taken_slot[i]}});
    end
  end

  // ---- Order update -----------------------------------------------------------
  always_comb begin
    appended[4] = '0;
    for (int p = 0; p < 4; p++) begin
      appended[p] = order[p];
      if (push_valid && held_before[p] && !held[p]) begin
        appended[p] = free_slot;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (take_first || (take_second && p >= 1)) begin
        order_next[p] = appended[p + 1];
      end else begin
        order_next[p] = appended[p];
      end
    end
  end

  // Ready covers the push in flight and the one it allows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order <= '0;
      ready <= 1'b0;
    end else begin
      order <= order_next;
      ready <= ~|order_next[2];
    end
  end

  // ---- Checks -----------------------------------------------------------------
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) push_valid |-> !held[3])
    else $error("tbu_xbar_queue: push into a full queue");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(take_first && take_second))
    else $error("tbu_xbar_queue: two entries taken in one cycle");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_first |-> first_valid)
    else $error("tbu_xbar_queue: first entry taken while absent");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take_second |-> second_valid)
    else $error("tbu_xbar_queue: second entry taken while absent");

endmodule
