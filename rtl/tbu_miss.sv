// ============================================================================
// tbu_miss.sv: miss table, walk cache, leaf reads and walker link
// ============================================================================

module tbu_miss
  import tbu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ---- Completions and verdicts -------------------------------------------------
  input  logic [LANES-1:0]                   comp_valid,
  input  comp_t [LANES-1:0]                  comp,
  output logic [LANES-1:0]                   verdict_valid,
  output verdict_t [LANES-1:0]               verdict,

  // ---- Outcomes to the tracker --------------------------------------------------
  output logic                               done_valid,
  output done_t                              done,
  input  logic [TRACK_BANKS-1:0]             replay_valid,
  input  logic [TRACK_BANKS-1:0][MISS_W-1:0] replay_index,
  output outcome_t [TRACK_BANKS-1:0]         replay_outcome,
  output logic                               retry_allowed,

  // ---- IOTLB fills --------------------------------------------------------------
  output logic [BANKS-1:0]                   fill_valid,
  output fill_t [BANKS-1:0]                  fill,
  input  logic [BANKS-1:0]                   fill_ready,

  // ---- Clearing and idle --------------------------------------------------------
  input  logic                               scrub_start,
  output logic                               scrub_busy,
  output logic                               idle,

  // ---- AXI4 read port -----------------------------------------------------------
  output logic                               axi_arvalid,
  input  logic                               axi_arready,
  output logic [39:0]                        axi_araddr,
  output logic [3:0]                         axi_arid,
  output logic [7:0]                         axi_arlen,
  output logic [2:0]                         axi_arsize,
  output logic [1:0]                         axi_arburst,
  output logic [3:0]                         axi_arcache,
  output logic [2:0]                         axi_arprot,
  input  logic                               axi_rvalid,
  output logic                               axi_rready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]                       axi_rdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]                         axi_rid,
  input  logic [1:0]                         axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                               axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // ---- Walker link --------------------------------------------------------------
  output logic                               ptw_req_valid,
  input  logic                               ptw_req_ready,
  output logic [63:0]                        ptw_req_data,
  input  logic                               ptw_rsp_valid,
  output logic                               ptw_rsp_ready,
  input  logic [63:0]                        ptw_rsp_data
);

  localparam int WAITER_W = $clog2(STREAMS * SLOTS + 1);

  // ---- Entry states -------------------------------------------------------------
  typedef enum logic [3:0] {
    ENTRY_FREE,
    ENTRY_LOOKUP,
    ENTRY_SEARCH,
    ENTRY_LEAF,
    ENTRY_WALK,
    ENTRY_FILL,
    ENTRY_FILLING,
    ENTRY_ANNOUNCE,
    ENTRY_ENDED
  } entry_state_t;

  // ---- Local words --------------------------------------------------------------
  typedef struct packed {
    logic [1:0]       status;
    perm_t            perm;
    logic [PPN_W-1:0] ppn;
  } walk_result_t;

  typedef struct packed {
    logic [11:0]      spare;
    logic             valid;
    logic [CTX_W-1:0] ctx;
    logic [14:0]      vpn_tag;
    logic [PPN_W-1:0] pointer;
  } walk_word_t;

  typedef struct packed {
    logic [19:0]       spare;
    logic [MISS_W-1:0] id;
    logic [CTX_W-1:0]  ctx;
    logic [VPN_W-1:0]  vpn;
  } walk_request_t;

  typedef struct packed {
    logic [PPN_W-1:0]  table_pointer;
    logic [PPN_W-1:0]  ppn;
    logic              write;
    logic              read;
    logic [1:0]        status;
    logic [MISS_W-1:0] id;
  } walk_response_t;

  typedef struct packed {
    logic [PPN_W-1:0] ppn;
    logic             write;
    logic             read;
    logic             valid;
  } leaf_t;

  // ---- Miss table ---------------------------------------------------------------
  entry_state_t [MISS_ENTRIES-1:0]        entry_state;
  logic [MISS_ENTRIES-1:0][CTX_W-1:0]     entry_ctx;
  logic [MISS_ENTRIES-1:0][VPN_W-1:0]     entry_vpn;
  logic [MISS_ENTRIES-1:0][STREAM_W-1:0]  entry_stream;
  walk_result_t [MISS_ENTRIES-1:0]        entry_result;
  logic [MISS_ENTRIES-1:0]                entry_free;
  logic [MISS_ENTRIES-1:0]                entry_ended;
  logic [MISS_ENTRIES-1:0]                entry_open;

  logic [MISS_ENTRIES-1:0]                alloc_open;
  logic [MISS_ENTRIES-1:0]                alloc;
  logic [MISS_ENTRIES-1:0][LANES-1:0]     alloc_lane;

  // ---- Quiet period -------------------------------------------------------------
  logic                            quiet;
  logic [$clog2(QUIET_CYCLES)-1:0] quiet_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet       <= 1'b1;
      quiet_count <= '0;
    end else if (quiet) begin
      quiet_count <= quiet_count + 1'b1;
      if (quiet_count == $bits(quiet_count)'(QUIET_CYCLES - 1)) begin
        quiet <= 1'b0;
      end
    end
  end

  // ---- Verdicts -----------------------------------------------------------------
  tbu_miss_verdict #(
    .LANES (LANES)
  ) u_verdict (
    .clk           (clk),
    .rst_n         (rst_n),
    .comp_valid    (comp_valid),
    .comp          (comp),
    .entry_free    (entry_free),
    .entry_open    (entry_open),
    .entry_ctx     (entry_ctx),
    .entry_vpn     (entry_vpn),
    .entry_stream  (entry_stream),
    .alloc_open    (alloc_open),
    .alloc         (alloc),
    .alloc_lane    (alloc_lane),
    .verdict_valid (verdict_valid),
    .verdict       (verdict)
  );

  // ---- Walk-cache clearing ------------------------------------------------------
  logic [7:0] scrub_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scrub_busy <= 1'b1;
      scrub_set  <= '0;
    end else if (scrub_start) begin
      scrub_busy <= 1'b1;
      scrub_set  <= '0;
    end else if (scrub_busy) begin
      scrub_set <= scrub_set + 1'b1;
      if (scrub_set == 8'hff) begin
        scrub_busy <= 1'b0;
      end
    end
  end

  // ---- Walk-cache lookup pick ---------------------------------------------------
  logic [MISS_ENTRIES-1:0] lookup_request;
  logic [MISS_ENTRIES-1:0] lookup_grant;
  logic [MISS_W-1:0]       lookup_grant_index;
  logic                    lookup_grant_valid;
  logic                    lookup_free;
  logic                    lookup_issue;
  logic                    lookup_take;
  logic                    walk_fill_valid;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      lookup_request[e] = (entry_state[e] == ENTRY_LOOKUP);
    end
  end

  // Entries wait through the quiet period and the clearing
  assign lookup_take = lookup_grant_valid & lookup_free & ~quiet & ~scrub_busy;

  tbu_miss_arbiter u_lookup_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (lookup_request),
    .advance     (lookup_take),
    .grant_valid (lookup_grant_valid),
    .grant       (lookup_grant),
    .grant_index (lookup_grant_index)
  );

  logic [CTX_W-1:0] lookup_pick_ctx;
  logic [VPN_W-1:0] lookup_pick_vpn;

  always_comb begin
    lookup_pick_ctx = '0;
    lookup_pick_vpn = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (lookup_grant[e]) begin
        lookup_pick_ctx = lookup_pick_ctx | entry_ctx[e];
        lookup_pick_vpn = lookup_pick_vpn | entry_vpn[e];
      end
    end
  end

  // ---- Lookup register, drives the way address ---------------------------------
  // Clearing and walk-cache fills take the ways first; a waiting lookup holds.
  logic              lookup_valid;
  logic [MISS_W-1:0] lookup_index;
  logic [CTX_W-1:0]  lookup_ctx;
  logic [VPN_W-1:0]  lookup_vpn;

  assign lookup_issue = lookup_valid & ~scrub_busy & ~walk_fill_valid;
  assign lookup_free  = ~lookup_valid | lookup_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else if (lookup_free) begin
      lookup_valid <= lookup_take;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_take) begin
      lookup_index <= lookup_grant_index;
      lookup_ctx   <= lookup_pick_ctx;
      lookup_vpn   <= lookup_pick_vpn;
    end
  end

  // ---- Compare register, the ways' output is valid ------------------------------
  logic              compare_valid;
  logic [MISS_W-1:0] compare_index;
  logic [CTX_W-1:0]  compare_ctx;
  logic [VPN_W-1:0]  compare_vpn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_issue) begin
      compare_index <= lookup_index;
      compare_ctx   <= lookup_ctx;
      compare_vpn   <= lookup_vpn;
    end
  end

  // ---- Walk-cache ways ----------------------------------------------------------
  logic [SETS-1:0]   walk_lru;
  logic [7:0]        walk_fill_set;
  walk_word_t        walk_fill_word;
  logic              walk_fill_write;
  logic              walk_fill_way;

  logic [1:0]        way_enable;
  logic [1:0]        way_write;
  logic [7:0]        way_addr;
  logic [63:0]       way_wr_data;
  logic [1:0][63:0]  way_rd_data;

  // The LRU bit names the way to replace
  assign walk_fill_write = walk_fill_valid & ~scrub_busy;
  assign walk_fill_way   = walk_lru[walk_fill_set];

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_write[way]  = scrub_busy | (walk_fill_write & (walk_fill_way == way[0]));
      way_enable[way] = way_write[way] | lookup_issue;
    end
    if (scrub_busy) begin
      way_addr = scrub_set;
    end else if (walk_fill_valid) begin
      way_addr = walk_fill_set;
    end else begin
      way_addr = lookup_vpn[16:9];
    end
    way_wr_data = scrub_busy ? '0 : walk_fill_word;
  end

  for (genvar way = 0; way < 2; way++) begin : g_walk_way
    tbu_sram_256x64 u_walk_way (
      .clk     (clk),
      .enable  (way_enable[way]),
      .write   (way_write[way]),
      .addr    (way_addr),
      .wr_data (way_wr_data),
      .rd_data (way_rd_data[way])
    );
  end

  // ---- Tag compare --------------------------------------------------------------
  // Both ways can hold one tag after two walks of one table; way 0 is taken.
  walk_word_t [1:0] way_word;
  logic [1:0]       way_hit;
  logic             compare_hit;
  logic [PPN_W-1:0] compare_pointer;
  logic             leaf_send;
  logic             walk_send;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      way_word[way] = way_rd_data[way];
      way_hit[way]  = way_word[way].valid
                    & (way_word[way].ctx == compare_ctx)
                    & (way_word[way].vpn_tag == compare_vpn[31:17]);
    end
    compare_hit     = |way_hit;
    compare_pointer = way_hit[0] ? way_word[0].pointer : way_word[1].pointer;
  end

  // A result that finds its port register still full goes back to the pick
  assign leaf_send = compare_valid & compare_hit & (~axi_arvalid | axi_arready);
  assign walk_send = compare_valid & ~compare_hit & (~ptw_req_valid | ptw_req_ready);

  // LRU update, one a cycle. A hit that meets a fill leaves the bit to the
  // fill, which costs at most one replacement choice.
  logic       lru_write;
  logic [7:0] lru_set;
  logic       lru_value;

  always_comb begin
    lru_write = walk_fill_write | (compare_valid & compare_hit);
    if (walk_fill_write) begin
      lru_set   = walk_fill_set;
      lru_value = ~walk_fill_way;
    end else begin
      lru_set   = compare_vpn[16:9];
      lru_value = way_hit[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_lru <= '0;
    end else if (lru_write) begin
      walk_lru[lru_set] <= lru_value;
    end
  end

  // ---- AXI read address port register -------------------------------------------
  assign axi_arlen   = 8'd0;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'd1;
  assign axi_arcache = 4'd2;
  assign axi_arprot  = 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      axi_araddr  <= '0;
      axi_arid    <= '0;
    end else if (leaf_send) begin
      axi_arvalid <= 1'b1;
      axi_araddr  <= {compare_pointer, compare_vpn[8:1], 4'b0000};
      axi_arid    <= compare_index;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  // ---- Walk request port register -----------------------------------------------
  walk_request_t walk_request;

  assign walk_request.spare = '0;
  assign walk_request.id    = compare_index;
  assign walk_request.ctx   = compare_ctx;
  assign walk_request.vpn   = compare_vpn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ptw_req_valid <= 1'b0;
      ptw_req_data  <= '0;
    end else if (walk_send) begin
      ptw_req_valid <= 1'b1;
      ptw_req_data  <= walk_request;
    end else if (ptw_req_ready) begin
      ptw_req_valid <= 1'b0;
    end
  end

  // ---- Response port registers --------------------------------------------------
  // Responses in the quiet period are taken and dropped here
  logic           leaf_valid;
  logic [3:0]     leaf_id;
  logic           leaf_error;
  leaf_t          leaf_even;
  leaf_t          leaf_odd;
  logic           walk_response_valid;
  walk_response_t walk_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready          <= 1'b0;
      ptw_rsp_ready       <= 1'b0;
      leaf_valid          <= 1'b0;
      walk_response_valid <= 1'b0;
    end else begin
      axi_rready          <= 1'b1;
      ptw_rsp_ready       <= 1'b1;
      leaf_valid          <= axi_rvalid & axi_rready & ~quiet;
      walk_response_valid <= ptw_rsp_valid & ptw_rsp_ready & ~quiet;
    end
  end

  always_ff @(posedge clk) begin
    leaf_id       <= axi_rid;
    leaf_error    <= |axi_rresp;
    leaf_even     <= {axi_rdata[39:12], axi_rdata[2:0]};
    leaf_odd      <= {axi_rdata[103:76], axi_rdata[66:64]};
    walk_response <= ptw_rsp_data;
  end

  // ---- Leaf outcome -------------------------------------------------------------
  // A response whose entry is not waiting for it is dropped
  logic         leaf_take;
  leaf_t        leaf;
  walk_result_t leaf_result;

  always_comb begin
    leaf_take          = leaf_valid & (entry_state[leaf_id] == ENTRY_LEAF);
    leaf               = entry_vpn[leaf_id][0] ? leaf_odd : leaf_even;
    leaf_result.perm   = '{write: leaf.write, read: leaf.read};
    leaf_result.ppn    = leaf.ppn;
    if (leaf_error) begin
      leaf_result.status = WALK_ABORT;
    end else if (leaf.valid) begin
      leaf_result.status = WALK_OK;
    end else begin
      leaf_result.status = WALK_FAULT;
    end
  end

  // ---- Walk outcome -------------------------------------------------------------
  logic         walk_take;
  walk_result_t walk_result;

  always_comb begin
    walk_take        = walk_response_valid & (entry_state[walk_response.id] == ENTRY_WALK);
    walk_result.perm = '{write: walk_response.write, read: walk_response.read};
    walk_result.ppn  = walk_response.ppn;
    if (walk_response.status == WALK_OK || walk_response.status == WALK_FAULT) begin
      walk_result.status = walk_response.status;
    end else begin
      walk_result.status = WALK_ABORT;
    end
  end

  // ---- Walk-cache fill register -------------------------------------------------
  // Drained in the next cycle, so a fill never waits; clearing drops it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_fill_valid <= 1'b0;
    end else begin
      walk_fill_valid <= walk_take & (walk_result.status == WALK_OK);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_take) begin
      walk_fill_set          <= entry_vpn[walk_response.id][16:9];
      walk_fill_word.spare   <= '0;
      walk_fill_word.valid   <= 1'b1;
      walk_fill_word.ctx     <= entry_ctx[walk_response.id];
      walk_fill_word.vpn_tag <= entry_vpn[walk_response.id][31:17];
      walk_fill_word.pointer <= walk_response.table_pointer;
    end
  end

  // ---- IOTLB fill pick ----------------------------------------------------------
  logic [MISS_ENTRIES-1:0] fill_request;
  logic [MISS_ENTRIES-1:0] fill_grant;
  logic [MISS_W-1:0]       fill_grant_index;
  logic                    fill_grant_valid;
  fill_t                   fill_pick;
  logic [MISS_W-1:0]       fill_entry [BANKS];

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      fill_request[e] = (entry_state[e] == ENTRY_FILL) & ~fill_valid[bank_of(entry_vpn[e])];
    end
  end

  tbu_miss_arbiter u_fill_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fill_request),
    .advance     (1'b1),
    .grant_valid (fill_grant_valid),
    .grant       (fill_grant),
    .grant_index (fill_grant_index)
  );

  always_comb begin
    fill_pick = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (fill_grant[e]) begin
        fill_pick.ctx  = fill_pick.ctx | entry_ctx[e];
        fill_pick.vpn  = fill_pick.vpn | entry_vpn[e];
        fill_pick.perm = fill_pick.perm | entry_result[e].perm;
        fill_pick.ppn  = fill_pick.ppn | entry_result[e].ppn;
      end
    end
  end

  // ---- IOTLB fill port registers ------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fill
    logic load;

    assign load = fill_grant_valid & (bank_of(fill_pick.vpn) == 2'(bank));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid[bank] <= 1'b0;
        fill[bank]       <= '0;
        fill_entry[bank] <= '0;
      end else if (load) begin
        fill_valid[bank] <= 1'b1;
        fill[bank]       <= fill_pick;
        fill_entry[bank] <= fill_grant_index;
      end else if (fill_ready[bank]) begin
        fill_valid[bank] <= 1'b0;
      end
    end
  end

  // ---- Done pick ----------------------------------------------------------------
  logic [MISS_ENTRIES-1:0] announce_request;
  logic [MISS_ENTRIES-1:0] announce_grant;
  logic [MISS_W-1:0]       announce_grant_index;
  logic                    announce_grant_valid;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      announce_request[e] = (entry_state[e] == ENTRY_ANNOUNCE);
    end
  end

  tbu_miss_arbiter u_done_pick (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (announce_request),
    .advance     (1'b1),
    .grant_valid (announce_grant_valid),
    .grant       (announce_grant),
    .grant_index (announce_grant_index)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done       <= '0;
    end else begin
      done_valid <= announce_grant_valid;
      if (announce_grant_valid) begin
        done.index <= announce_grant_index;
      end
    end
  end

  // ---- Entries ------------------------------------------------------------------
  // A miss must not merge into the entry announced in the same cycle: the
  // tracker would move its element to WAIT at the done edge and miss the done.
  logic [MISS_ENTRIES-1:0][WAITER_W-1:0] entry_count;
  logic [MISS_ENTRIES-1:0][2:0]          entry_added;
  logic [MISS_ENTRIES-1:0][2:0]          entry_replayed;
  logic [MISS_ENTRIES-1:0]               entry_filled;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry
    entry_state_t        state;
    entry_state_t        state_next;
    logic [WAITER_W-1:0] count;
    logic [WAITER_W-1:0] count_next;
    logic [CTX_W-1:0]    ctx;
    logic [VPN_W-1:0]    vpn;
    logic [STREAM_W-1:0] stream;
    logic [CTX_W-1:0]    alloc_ctx;
    logic [VPN_W-1:0]    alloc_vpn;
    logic [STREAM_W-1:0] alloc_stream;
    walk_result_t        result;
    logic                leaf_write;
    logic                walk_write;
    logic                identity_clk;
    logic                result_clk;

    assign entry_state[e]  = state;
    assign entry_ctx[e]    = ctx;
    assign entry_vpn[e]    = vpn;
    assign entry_stream[e] = stream;
    assign entry_result[e] = result;
    assign entry_count[e]  = count;
    assign entry_free[e]   = (state == ENTRY_FREE);
    assign entry_ended[e]  = (state == ENTRY_ENDED);
    assign entry_open[e]   = ~entry_free[e] & ~entry_ended[e] & ~announce_grant[e];

    assign leaf_write = leaf_take & (leaf_id == MISS_W'(e));
    assign walk_write = walk_take & (walk_response.id == MISS_W'(e));

    // Waiters accepted at the last verdict edge, and waiters replayed now
    always_comb begin
      entry_added[e]    = '0;
      entry_replayed[e] = '0;
      entry_filled[e]   = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (verdict_valid[lane] && verdict[lane].accept && verdict[lane].index == MISS_W'(e)) begin
          entry_added[e] = entry_added[e] + 1'b1;
        end
      end
      for (int bank = 0; bank < TRACK_BANKS; bank++) begin
        if (replay_valid[bank] && replay_index[bank] == MISS_W'(e)) begin
          entry_replayed[e] = entry_replayed[e] + 1'b1;
        end
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        if (fill_valid[bank] && fill_ready[bank] && fill_entry[bank] == MISS_W'(e)) begin
          entry_filled[e] = 1'b1;
        end
      end
    end

    assign count_next = count + WAITER_W'(entry_added[e]) - WAITER_W'(entry_replayed[e]);

    // Next state
    always_comb begin
      state_next = state;
      case (state)
        ENTRY_FREE: begin
          if (alloc[e]) begin
            state_next = ENTRY_LOOKUP;
          end
        end
        ENTRY_LOOKUP: begin
          if (lookup_grant[e] && lookup_take) begin
            state_next = ENTRY_SEARCH;
          end
        end
        ENTRY_SEARCH: begin
          if (compare_valid && compare_index == MISS_W'(e)) begin
            if (leaf_send) begin
              state_next = ENTRY_LEAF;
            end else if (walk_send) begin
              state_next = ENTRY_WALK;
            end else begin
              state_next = ENTRY_LOOKUP;
            end
          end
        end
        ENTRY_LEAF: begin
          if (leaf_write) begin
            state_next = (leaf_result.status == WALK_OK) ? ENTRY_FILL : ENTRY_ANNOUNCE;
          end
        end
        ENTRY_WALK: begin
          if (walk_write) begin
            state_next = (walk_result.status == WALK_OK) ? ENTRY_FILL : ENTRY_ANNOUNCE;
          end
        end
        ENTRY_FILL: begin
          if (fill_grant[e]) begin
            state_next = ENTRY_FILLING;
          end
        end
        ENTRY_FILLING: begin
          if (entry_filled[e]) begin
            state_next = ENTRY_ANNOUNCE;
          end
        end
        ENTRY_ANNOUNCE: begin
          if (announce_grant[e]) begin
            state_next = ENTRY_ENDED;
          end
        end
        ENTRY_ENDED: begin
          if (count_next == '0) begin
            state_next = ENTRY_FREE;
          end
        end
        default: begin
          state_next = ENTRY_FREE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state <= ENTRY_FREE;
        count <= '0;
      end else begin
        state <= state_next;
        count <= count_next;
      end
    end

    // Identity, written at allocation. The gate opens for every free entry
    // that a lane could take, because the allocation itself comes too late for
    // the gate's setup; an entry that stays free holds no meaning.
    tbu_clock_gate u_identity_gate (
      .clk       (clk),
      .enable    (alloc_open[e]),
      .scan_en   (scan_en),
      .gated_clk (identity_clk)
    );

    always_comb begin
      alloc_ctx    = '0;
      alloc_vpn    = '0;
      alloc_stream = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (alloc_lane[e][lane]) begin
          alloc_ctx    = alloc_ctx | comp[lane].ctx;
          alloc_vpn    = alloc_vpn | comp[lane].vpn;
          alloc_stream = alloc_stream | comp[lane].stream;
        end
      end
    end

    always_ff @(posedge identity_clk) begin
      ctx    <= alloc_ctx;
      vpn    <= alloc_vpn;
      stream <= alloc_stream;
    end

    // Outcome, written by the leaf read or the walk
    tbu_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (leaf_write | walk_write),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= leaf_write ? leaf_result : walk_result;
    end
  end

  // ---- Outcome read by the tracker ----------------------------------------------
  // Only an ended entry drives the mux, so an entry never written reads as zero.
  always_comb begin
    for (int bank = 0; bank < TRACK_BANKS; bank++) begin
      replay_outcome[bank] = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (entry_ended[e] && replay_index[bank] == MISS_W'(e)) begin
          replay_outcome[bank].status = entry_result[e].status;
          replay_outcome[bank].perm   = entry_result[e].perm;
          replay_outcome[bank].ppn    = entry_result[e].ppn;
          replay_outcome[bank].ctx    = entry_ctx[e];
          replay_outcome[bank].vpn    = entry_vpn[e];
        end
      end
    end
  end

  // ---- Status registers ---------------------------------------------------------
  // A miss on the completion port counts as work, so that idle never reads high
  // while a completion passes from the xbar into the table.
  logic miss_arriving;

  always_comb begin
    miss_arriving = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      miss_arriving = miss_arriving | (comp_valid[lane] & ~comp[lane].hit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_allowed <= 1'b0;
      idle          <= 1'b0;
    end else begin
      retry_allowed <= |entry_free;
      idle          <= (&entry_free) & ~miss_arriving & ~axi_arvalid & ~ptw_req_valid;
    end
  end

  // ---- Checks -------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(announce_grant))
        else $error("miss: two entries announced in one cycle");
      for (int bank = 0; bank < TRACK_BANKS; bank++) begin
        if (replay_valid[bank]) begin
          assert (entry_state[replay_index[bank]] == ENTRY_ENDED)
            else $error("miss: replay of entry %0d, which has not ended", replay_index[bank]);
        end
      end
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        assert (entry_count[e] + WAITER_W'(entry_added[e]) >= WAITER_W'(entry_replayed[e]))
          else $error("miss: waiter count of entry %0d underflows", e);
      end
    end
  end

endmodule
