// ============================================================================
// tbu_xbar.sv: lane queues, bank grant and completion return
// ============================================================================

module tbu_xbar
  import tbu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ---- Lane requests -----------------------------------------------------------
  input  logic [LANES-1:0]      lane_valid,
  input  lane_req_t [LANES-1:0] lane_req,
  output logic [LANES-1:0]      lane_ready,

  // ---- Bank lookups ------------------------------------------------------------
  output logic [BANKS-1:0]      lookup_valid,
  output lookup_t [BANKS-1:0]   lookup,
  input  logic [BANKS-1:0]      lookup_ready,
  input  logic [BANKS-1:0]      bank_res_valid,
  input  bank_res_t [BANKS-1:0] bank_res,

  // ---- Completions -------------------------------------------------------------
  input  logic [LANES-1:0]      replay_hold,
  output logic [LANES-1:0]      comp_valid,
  output comp_t [LANES-1:0]     comp,
  output logic                  idle
);

  // ---- Lane queues -------------------------------------------------------------
  logic [LANES-1:0]            first_valid;
  lookup_t [LANES-1:0]         first_key;
  logic [LANES-1:0][BANKS-1:0] first_bank;
  logic [LANES-1:0]            second_valid;
  lookup_t [LANES-1:0]         second_key;
  logic [LANES-1:0][BANKS-1:0] second_bank;
  logic [LANES-1:0]            first_grant;
  logic [LANES-1:0]            second_grant;
  lane_req_t [LANES-1:0]       taken;
  logic [LANES-1:0]            queue_empty;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue
    tbu_xbar_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .push_valid   (lane_valid[lane]),
      .push         (lane_req[lane]),
      .ready        (lane_ready[lane]),
      .first_valid  (first_valid[lane]),
      .first_key    (first_key[lane]),
      .first_bank   (first_bank[lane]),
      .second_valid (second_valid[lane]),
      .second_key   (second_key[lane]),
      .second_bank  (second_bank[lane]),
      .take_first   (first_grant[lane]),
      .take_second  (second_grant[lane]),
      .taken        (taken[lane]),
      .empty        (queue_empty[lane])
    );
  end

  // ---- Lane priority -----------------------------------------------------------
  // ahead[m][l]: lane m is served before lane l in this cycle
  logic [LANES-1:0]            top_lane;
  logic [LANES-1:0][LANES-1:0] ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      top_lane <= LANES'(1);
    end else begin
      top_lane <= {top_lane[LANES-2:0], top_lane[LANES-1]};
    end
  end

  always_comb begin
    ahead = '0;
    for (int t = 0; t < LANES; t++) begin
      for (int m = 0; m < LANES; m++) begin
        for (int l = 0; l < LANES; l++) begin
          if ((m - t + LANES) % LANES < (l - t + LANES) % LANES) begin
            ahead[m][l] = ahead[m][l] | top_lane[t];
          end
        end
      end
    end
  end

  // ---- Page compares -----------------------------------------------------------
  logic [LANES-1:0][LANES-1:0] first_same;
  logic [LANES-1:0][LANES-1:0] second_same;
  logic [LANES-1:0][LANES-1:0] cross_same;

  // cross_same[l][m]: second entry of lane l wants the page of the first of m
  always_comb begin
    first_same  = '0;
    second_same = '0;
    cross_same  = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int m = 0; m < LANES; m++) begin
        if (m < l) begin
          first_same[l][m]  = first_key[l] == first_key[m];
          second_same[l][m] = second_key[l] == second_key[m];
          first_same[m][l]  = first_same[l][m];
          second_same[m][l] = second_same[l][m];
        end
        if (m != l) begin
          cross_same[l][m] = second_key[l] == first_key[m];
        end
      end
    end
  end

  // ---- Grant -------------------------------------------------------------------
  // Round one gives each bank to the first entry of the leading lane that
  // wants it, and first entries of the same page join that lookup. Round two
  // offers banks no first entry asked for to the second entries of lanes
  // still without a grant. This loop closes in one cycle through the queue
  // order, so it stays two levels of arbitration deep.
  logic [LANES-1:0][BANKS-1:0] first_request;
  logic [LANES-1:0][BANKS-1:0] second_request;
  logic [LANES-1:0][BANKS-1:0] first_win;
  logic [LANES-1:0][BANKS-1:0] second_win;
  logic [BANKS-1:0]            bank_taken;
  logic [LANES-1:0]            first_issue;
  logic [LANES-1:0]            first_merge;
  logic [LANES-1:0]            second_issue;
  logic [LANES-1:0]            second_merge;
  logic [LANES-1:0]            first_live;
  logic [LANES-1:0]            second_live;

  assign first_live  = first_valid & ~replay_hold;
  assign second_live = second_valid & ~replay_hold;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_request[l]  = first_bank[l] & lookup_ready & {BANKS{first_live[l]}};
      second_request[l] = second_bank[l] & lookup_ready & {BANKS{second_live[l]}};
    end
  end

  // Round one
  always_comb begin
    bank_taken = '0;
    for (int l = 0; l < LANES; l++) begin
      bank_taken = bank_taken | first_request[l];
      first_win[l] = first_request[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          first_win[l] = first_win[l] & ~(first_request[m] & {BANKS{ahead[m][l]}});
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      first_issue[l] = |first_win[l];
    end
    for (int l = 0; l < LANES; l++) begin
      first_merge[l] = first_live[l] & ~first_issue[l] & |(first_issue & first_same[l]);
    end
  end

  assign first_grant = first_issue | first_merge;

  // Round two
  logic [LANES-1:0][BANKS-1:0] second_open;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      second_open[l] = second_request[l] & ~bank_taken & {BANKS{~first_grant[l]}};
    end
    for (int l = 0; l < LANES; l++) begin
      second_win[l] = second_open[l];
      for (int m = 0; m < LANES; m++) begin
        if (m != l) begin
          second_win[l] = second_win[l] & ~(second_open[m] & {BANKS{ahead[m][l]}});
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      second_issue[l] = |second_win[l];
    end
    for (int l = 0; l < LANES; l++) begin
      second_merge[l] = second_live[l] & ~first_grant[l]
                      & (|(first_issue & cross_same[l]) | |(second_issue & second_same[l]));
    end
  end

  assign second_grant = second_issue | second_merge;

  // ---- Granted entry of each lane ------------------------------------------------
  logic [LANES-1:0]            lane_grant;
  lookup_t [LANES-1:0]         granted_key;
  logic [LANES-1:0][BANKS-1:0] granted_bank;

  assign lane_grant = first_grant | second_grant;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      granted_key[l]  = first_grant[l] ? first_key[l] : second_key[l];
      granted_bank[l] = first_grant[l] ? first_bank[l] : second_bank[l];
    end
  end

  // ---- Bank request register (edge 3) ----------------------------------------------
  logic [BANKS-1:0] bank_issue;
  lookup_t [BANKS-1:0] lookup_next;

  always_comb begin
    bank_issue  = '0;
    lookup_next = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        bank_issue[b]  = bank_issue[b] | first_win[l][b] | second_win[l][b];
        lookup_next[b] = lookup_next[b] | (granted_key[l] & {$bits(lookup_t){first_win[l][b] | second_win[l][b]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
    end else begin
      lookup_valid <= bank_issue;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_lookup
    logic    lookup_clk;
    lookup_t request;

    tbu_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_issue[bank] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (lookup_clk)
    );

    always_ff @(posedge lookup_clk) begin
      if (!rst_n) begin
        request <= '0;
      end else begin
        request <= lookup_next[bank];
      end
    end

    assign lookup[bank] = request;
  end

  // ---- Lane pipelines (edges 3 to 6) ------------------------------------------------
  // Each granted entry waits beside its bank lookup and takes the result of
  // that bank two edges later, merged entries included.
  logic [LANES-1:0] lookup_stage_valid;
  logic [LANES-1:0] read_stage_valid;
  logic [LANES-1:0] result_stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_stage_valid <= '0;
      read_stage_valid   <= '0;
      result_stage_valid <= '0;
      comp_valid         <= '0;
    end else begin
      lookup_stage_valid <= lane_grant;
      read_stage_valid   <= lookup_stage_valid;
      result_stage_valid <= read_stage_valid;
      comp_valid         <= result_stage_valid;
    end
  end

  logic [LANES-1:0][BANKS-1:0] result_bank_of_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pipe
    logic             lookup_clk;
    logic             read_clk;
    logic             result_clk;
    logic             comp_clk;
    lane_req_t        lookup_entry;
    lane_req_t        read_entry;
    lane_req_t        result_entry;
    logic [BANKS-1:0] lookup_bank;
    logic [BANKS-1:0] read_bank;
    logic [BANKS-1:0] result_bank;
    bank_res_t        result;
    comp_t            comp_next;
    comp_t            completion;

    // Stage clock gates
    tbu_clock_gate u_lookup_gate (
      .clk       (clk),
      .enable    (lane_grant[lane]),
      .scan_en   (scan_en),
      .gated_clk (lookup_clk)
    );

    tbu_clock_gate u_read_gate (
      .clk       (clk),
      .enable    (lookup_stage_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    tbu_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (read_stage_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    tbu_clock_gate u_comp_gate (
      .clk       (clk),
      .enable    (result_stage_valid[lane] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (comp_clk)
    );

    // Entry stages
    always_ff @(posedge lookup_clk) begin
      lookup_entry <= taken[lane];
      lookup_bank  <= granted_bank[lane];
    end

    always_ff @(posedge read_clk) begin
      read_entry <= lookup_entry;
      read_bank  <= lookup_bank;
    end

    always_ff @(posedge result_clk) begin
      result_entry <= read_entry;
      result_bank  <= read_bank;
    end

    assign result_bank_of_lane[lane] = result_bank;

    // Result of the lookup bank
    always_comb begin
      result = '0;
      for (int b = 0; b < BANKS; b++) begin
        result = result | (bank_res[b] & {$bits(bank_res_t){result_bank[b]}});
      end
    end

    // Completion register (edge 6)
    always_comb begin
      comp_next.stream  = result_entry.stream;
      comp_next.slot    = result_entry.slot;
      comp_next.hit     = result.hit & (result_entry.write ? result.perm.write : result.perm.read);
      comp_next.ppn     = result.ppn;
      comp_next.ctx     = result_entry.ctx;
      comp_next.vpn     = result_entry.vpn;
      comp_next.write   = result_entry.write;
      comp_next.reissue = result_entry.reissue;
      comp_next.offset  = result_entry.offset;
      comp_next.len     = result_entry.len;
      comp_next.last    = result_entry.last;
      comp_next.more    = result_entry.more;
      comp_next.tag     = result_entry.tag;
    end

    always_ff @(posedge comp_clk) begin
      if (!rst_n) begin
        completion <= '0;
      end else begin
        completion <= comp_next;
      end
    end

    assign comp[lane] = completion;
  end

  // ---- Idle --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= ~|lane_valid & (&queue_empty) & ~|lookup_stage_valid & ~|read_stage_valid
            & ~|result_stage_valid & ~|comp_valid;
    end
  end

  // ---- Checks ------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_check
    logic [LANES-1:0] issuers;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        issuers[l] = first_win[l][bank] | second_win[l][bank];
      end
    end

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0(issuers))
      else $error("tbu_xbar: two lookups granted on bank %0d", bank);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) lookup_valid[bank] |-> $past(lookup_ready[bank]))
      else $error("tbu_xbar: lookup loaded on bank %0d while it was not ready", bank);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) replay_hold[lane] |-> !lane_grant[lane])
      else $error("tbu_xbar: grant on lane %0d under replay hold", lane);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                     result_stage_valid[lane] |-> |(result_bank_of_lane[lane] & bank_res_valid))
      else $error("tbu_xbar: no bank result for lane %0d", lane);
  end

endmodule
