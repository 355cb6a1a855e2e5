// ============================================================================
// tbu_tlb_bank.sv: two-way IOTLB bank with fill and clearing
// ============================================================================

module tbu_tlb_bank
  import tbu_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  // ---- Lookup ------------------------------------------------------------------
  input  logic      lookup_valid,
  // VPN bits 1 and 0 follow from the bank and are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  lookup_t   lookup,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic      lookup_ready,
  output logic      res_valid,
  output bank_res_t res,

  // ---- Fill --------------------------------------------------------------------
  input  logic      fill_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  fill_t     fill,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic      fill_ready,

  // ---- Clearing ----------------------------------------------------------------
  input  logic      scrub_start,
  output logic      scrub_busy
);

  // ---- Way word ----------------------------------------------------------------
  typedef struct packed {
    logic [2:0]        spare;
    logic              valid;
    logic [CTX_W-1:0]  ctx;
    logic [VPN_W-11:0] tag;
    perm_t             perm;
    logic [PPN_W-1:0]  ppn;
  } way_word_t;

  // ---- Sequencer ---------------------------------------------------------------
  // Each fill holds the macros for three cycles (read, compare, write) and the
  // clearing for 256. The wait states give lookup_ready its cycle of notice.
  typedef enum logic [2:0] {
    IDLE,
    FILL_WAIT,
    FILL_READ,
    FILL_COMPARE,
    FILL_WRITE,
    CLEAR_WAIT,
    CLEAR
  } state_t;

  state_t     state;
  state_t     state_next;
  logic       clear_pending;
  logic       clear_pending_next;
  logic [7:0] clear_set;
  logic [7:0] clear_set_next;
  logic       fill_take;

  assign fill_take = fill_valid & fill_ready;

  always_comb begin
    state_next = state;
    unique case (state)
      IDLE: begin
        if (fill_take) begin
          state_next = FILL_WAIT;
        end else if (scrub_start) begin
          state_next = CLEAR_WAIT;
        end
      end
      FILL_WAIT: begin
        state_next = FILL_READ;
      end
      FILL_READ: begin
        state_next = FILL_COMPARE;
      end
      FILL_COMPARE: begin
        state_next = FILL_WRITE;
      end
      FILL_WRITE: begin
        if (fill_take) begin
          state_next = FILL_WAIT;
        end else if (scrub_start || clear_pending) begin
          state_next = CLEAR_WAIT;
        end else begin
          state_next = IDLE;
        end
      end
      CLEAR_WAIT: begin
        state_next = CLEAR;
      end
      CLEAR: begin
        if (&clear_set) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = CLEAR_WAIT;
      end
    endcase
  end

  // A clearing asked for during a fill starts when the fill has written. A
  // request during a clearing is dropped, because no fill can land meanwhile.
  logic fill_next;

  assign fill_next = (state_next == FILL_WAIT) || (state_next == FILL_READ)
                  || (state_next == FILL_COMPARE) || (state_next == FILL_WRITE);
  assign clear_pending_next = (clear_pending | scrub_start) & fill_next;
  assign clear_set_next = (state == CLEAR) ? clear_set + 8'd1 : clear_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= CLEAR_WAIT;
      clear_pending <= 1'b0;
      clear_set     <= '0;
      scrub_busy    <= 1'b1;
      lookup_ready  <= 1'b0;
      fill_ready    <= 1'b0;
    end else begin
      state         <= state_next;
      clear_pending <= clear_pending_next;
      clear_set     <= clear_set_next;
      scrub_busy    <= (state_next == CLEAR_WAIT) || (state_next == CLEAR) || clear_pending_next;
      lookup_ready  <= !((state_next == FILL_WAIT) || (state_next == FILL_READ)
                      || (state_next == FILL_COMPARE) || (state_next == CLEAR_WAIT)
                      || ((state_next == CLEAR) && !(&clear_set_next)));
      fill_ready    <= ((state_next == IDLE) || (state_next == FILL_WRITE)) && !clear_pending_next;
    end
  end

  // ---- Fill request ------------------------------------------------------------
  fill_t fill_held;
  logic  fill_clk;

  tbu_clock_gate u_fill_gate (
    .clk       (clk),
    .enable    (fill_take),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_held <= fill;
  end

  // ---- Lookup copy (edge 4) ----------------------------------------------------
  logic              lookup_held_valid;
  logic [CTX_W-1:0]  lookup_held_ctx;
  logic [VPN_W-11:0] lookup_held_tag;
  logic [7:0]        lookup_held_set;
  logic              lookup_clk;

  tbu_clock_gate u_lookup_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_held_ctx <= lookup.ctx;
    lookup_held_tag <= lookup.vpn[VPN_W-1:10];
    lookup_held_set <= set_of(lookup.vpn);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_held_valid <= 1'b0;
    end else begin
      lookup_held_valid <= lookup_valid;
    end
  end

  // ---- Way macros --------------------------------------------------------------
  logic             fill_way;
  logic [7:0]       macro_addr;
  logic             macro_write;
  logic [1:0]       macro_enable;
  way_word_t        fill_word;
  way_word_t        write_word;
  // Spare bits are never read
  /* verilator lint_off UNUSEDSIGNAL */
  way_word_t [1:0]  read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    fill_word       = '0;
    fill_word.valid = 1'b1;
    fill_word.ctx   = fill_held.ctx;
    fill_word.tag   = fill_held.vpn[VPN_W-1:10];
    fill_word.perm  = fill_held.perm;
    fill_word.ppn   = fill_held.ppn;
  end

  always_comb begin
    unique case (state)
      CLEAR: begin
        macro_addr = clear_set;
      end
      FILL_READ, FILL_WRITE: begin
        macro_addr = set_of(fill_held.vpn);
      end
      default: begin
        macro_addr = set_of(lookup.vpn);
      end
    endcase
  end

  assign macro_write = (state == FILL_WRITE) || (state == CLEAR);
  assign write_word  = (state == CLEAR) ? '0 : fill_word;

  for (genvar way = 0; way < 2; way++) begin : g_way
    assign macro_enable[way] = lookup_valid || (state == FILL_READ) || (state == CLEAR)
                             || ((state == FILL_WRITE) && (fill_way == 1'(way)));

    tbu_sram_256x64 u_way (
      .clk     (clk),
      .enable  (macro_enable[way]),
      .write   (macro_write),
      .addr    (macro_addr),
      .wr_data (write_word),
      .rd_data (read_word[way])
    );
  end

  // ---- Tag compare (edge 5) ----------------------------------------------------
  // Lookups and fills never compare in one cycle, so they share the comparators.
  logic              fill_compare;
  logic [CTX_W-1:0]  key_ctx;
  logic [VPN_W-11:0] key_tag;
  logic [7:0]        key_set;
  logic [1:0]        match;

  assign fill_compare = state == FILL_COMPARE;
  assign key_ctx = fill_compare ? fill_held.ctx : lookup_held_ctx;
  assign key_tag = fill_compare ? fill_held.vpn[VPN_W-1:10] : lookup_held_tag;
  assign key_set = fill_compare ? set_of(fill_held.vpn) : lookup_held_set;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      match[w] = read_word[w].valid && (read_word[w].ctx == key_ctx) && (read_word[w].tag == key_tag);
    end
  end

  // ---- Bank result register ----------------------------------------------------
  bank_res_t res_next;
  logic      res_clk;

  assign res_next.hit  = |match;
  assign res_next.perm = match[0] ? read_word[0].perm : read_word[1].perm;
  assign res_next.ppn  = match[0] ? read_word[0].ppn : read_word[1].ppn;

  tbu_clock_gate u_res_gate (
    .clk       (clk),
    .enable    (lookup_held_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (res_clk)
  );

  always_ff @(posedge res_clk) begin
    if (!rst_n) begin
      res <= '0;
    end else begin
      res <= res_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= lookup_held_valid;
    end
  end

  // ---- Replacement -------------------------------------------------------------
  // The LRU bit of a set names the way the next fill replaces.
  logic [SETS-1:0] lru;
  logic            lru_write;
  logic            lru_value;
  logic            fill_way_next;

  always_comb begin
    if (match[0]) begin
      fill_way_next = 1'b0;
    end else if (match[1]) begin
      fill_way_next = 1'b1;
    end else if (!read_word[0].valid) begin
      fill_way_next = 1'b0;
    end else if (!read_word[1].valid) begin
      fill_way_next = 1'b1;
    end else begin
      fill_way_next = lru[key_set];
    end
  end

  assign lru_write = fill_compare || (lookup_held_valid && |match);
  assign lru_value = fill_compare ? !fill_way_next : match[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lru      <= '0;
      fill_way <= 1'b0;
    end else begin
      if (lru_write) begin
        lru[key_set] <= lru_value;
      end
      if (fill_compare) begin
        fill_way <= fill_way_next;
      end
    end
  end

  // ---- Checks ------------------------------------------------------------------
  logic macro_reserved;

  assign macro_reserved = (state == FILL_READ) || (state == FILL_COMPARE)
                       || (state == FILL_WRITE) || (state == CLEAR);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(lookup_valid && macro_reserved))
    else $error("tbu_tlb_bank: lookup in a macro cycle of a fill or clearing");

  // A result comes two edges after its lookup, and a reset edge at either of
  // the two cancels it. The rule holds at every edge, in reset too, once
  // rst_n is known two edges back.
  assert property (@(posedge clk) !$isunknown({$past(rst_n, 2), $past(rst_n, 1)})
                   |-> res_valid == ($past(rst_n, 2) && $past(rst_n, 1) && $past(lookup_valid, 2)))
    else $error("tbu_tlb_bank: result not two edges after its lookup, or after a reset edge");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(fill_compare && lookup_held_valid))
    else $error("tbu_tlb_bank: lookup compare in a fill compare cycle");

endmodule
