// ============================================================================
// tbu_miss_verdict.sv: merge or allocation verdict for missed completions
// ============================================================================

module tbu_miss_verdict
  import tbu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ---- Completions ------------------------------------------------------------
  input  logic [LANES-1:0]                      comp_valid,
  input  comp_t [LANES-1:0]                     comp,

  // ---- Miss table -------------------------------------------------------------
  input  logic [MISS_ENTRIES-1:0]               entry_free,
  input  logic [MISS_ENTRIES-1:0]               entry_open,
  input  logic [MISS_ENTRIES-1:0][CTX_W-1:0]    entry_ctx,
  input  logic [MISS_ENTRIES-1:0][VPN_W-1:0]    entry_vpn,
  input  logic [MISS_ENTRIES-1:0][STREAM_W-1:0] entry_stream,

  // ---- Allocation, taken at the verdict edge, one lane an entry --------------
  output logic [MISS_ENTRIES-1:0]               alloc_open,
  output logic [MISS_ENTRIES-1:0]               alloc,
  output logic [MISS_ENTRIES-1:0][LANES-1:0]    alloc_lane,

  // ---- Verdicts ---------------------------------------------------------------
  output logic [LANES-1:0]                      verdict_valid,
  output verdict_t [LANES-1:0]                  verdict
);

  localparam int ORDER_W = $clog2(LANES + 1);

  // ---- Misses -----------------------------------------------------------------
  logic [LANES-1:0] miss;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      miss[lane] = comp_valid[lane] & ~comp[lane].hit;
    end
  end

  // ---- Open entries with the lane's page --------------------------------------
  logic [LANES-1:0][MISS_ENTRIES-1:0] match;
  logic [LANES-1:0]                   merge;
  logic [LANES-1:0][MISS_W-1:0]       merge_index;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      merge_index[lane] = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        match[lane][e] = entry_open[e]
                       & (entry_ctx[e] == comp[lane].ctx)
                       & (entry_vpn[e] == comp[lane].vpn);
        if (match[lane][e]) begin
          merge_index[lane] = merge_index[lane] | MISS_W'(e);
        end
      end
      merge[lane] = |match[lane];
    end
  end

  // ---- Lanes that share a page ------------------------------------------------
  // The lowest missing lane of a page decides for the page; the lanes above it
  // follow its verdict.
  logic [LANES-1:0][LANES-1:0] same_page;
  logic [LANES-1:0][LANES-1:0] leader;
  logic [LANES-1:0]            follower;
  logic [LANES-1:0]            want;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        same_page[lane][other] = (other < lane)
                               & miss[other]
                               & (comp[other].ctx == comp[lane].ctx)
                               & (comp[other].vpn == comp[lane].vpn);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        leader[lane][other] = same_page[lane][other];
        for (int lower = 0; lower < other; lower++) begin
          leader[lane][other] = leader[lane][other] & ~same_page[lane][lower];
        end
      end
      follower[lane] = |same_page[lane];
      want[lane]     = miss[lane] & ~merge[lane] & ~follower[lane];
    end
  end

  // ---- Saturating count --------------------------------------------------------
  // Thermometer of the set bits, bit k = at least k of them, built as a tree;
  // only counts up to the stream limit and the lane count matter.
  localparam int LIMIT = (MISS_PER_STREAM > LANES) ? MISS_PER_STREAM : LANES;

  function automatic logic [LIMIT:0] count_at_least(input logic [MISS_ENTRIES-1:0] bits);
    logic [MISS_ENTRIES-1:0][LIMIT:0] node;
    logic [LIMIT:0]                   merged;

    for (int e = 0; e < MISS_ENTRIES; e++) begin
      node[e] = {{(LIMIT - 1){1'b0}}, bits[e], 1'b1};
    end
    for (int width = 1; width < MISS_ENTRIES; width = width * 2) begin
      for (int e = 0; e + width < MISS_ENTRIES; e = e + 2 * width) begin
        for (int k = 0; k <= LIMIT; k++) begin
          merged[k] = 1'b0;
          for (int i = 0; i <= k; i++) begin
            merged[k] = merged[k] | (node[e][i] & node[e + width][k - i]);
          end
        end
        node[e] = merged;
      end
    end
    return node[0];
  endfunction

  // ---- Stream limit -----------------------------------------------------------
  // Lower lanes that want an entry for the same stream count against the limit
  // whether or not they get one; a lane refused for room or for a free entry
  // leaves every later lane of its stream refused too, so the count is exact.
  logic [LANES-1:0][LIMIT:0]     held;
  logic [LANES-1:0][ORDER_W-1:0] ahead;
  logic [LANES-1:0]              room;
  logic [LANES-1:0]              eligible;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [MISS_ENTRIES-1:0] owned;

      for (int e = 0; e < MISS_ENTRIES; e++) begin
        owned[e] = ~entry_free[e] & (entry_stream[e] == comp[lane].stream);
      end
      held[lane] = count_at_least(owned);
      ahead[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        if (want[other] && comp[other].stream == comp[lane].stream) begin
          ahead[lane] = ahead[lane] + 1'b1;
        end
      end
      room[lane] = 1'b0;
      for (int count = 0; count < MISS_PER_STREAM; count++) begin
        if (ahead[lane] == ORDER_W'(count)) begin
          room[lane] = ~held[lane][MISS_PER_STREAM - count];
        end
      end
      eligible[lane] = want[lane] & room[lane];
    end
  end

  // ---- Free entries in index order --------------------------------------------
  // below[e][k]: at least k free entries below entry e
  logic [MISS_ENTRIES-1:0][LIMIT:0]        below;
  logic [MISS_ENTRIES-1:0][LANES-1:0]      rank_is;
  logic [LIMIT:0]                          free_count;
  logic [LANES-1:0][MISS_W-1:0]            free_index;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      below[e] = count_at_least(entry_free & MISS_ENTRIES'((1 << e) - 1));
      for (int order = 0; order < LANES; order++) begin
        rank_is[e][order] = entry_free[e] & below[e][order] & ~below[e][order + 1];
      end
    end
    free_count = count_at_least(entry_free);
    for (int order = 0; order < LANES; order++) begin
      free_index[order] = '0;
      for (int e = 0; e < MISS_ENTRIES; e++) begin
        if (rank_is[e][order]) begin
          free_index[order] = free_index[order] | MISS_W'(e);
        end
      end
    end
  end

  // ---- Allocation -------------------------------------------------------------
  // The n-th eligible lane takes the n-th free entry.
  logic [LANES-1:0][ORDER_W-1:0] order_of;
  logic [LANES-1:0]              allocated;
  logic [LANES-1:0][MISS_W-1:0]  alloc_index;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      order_of[lane] = '0;
      for (int other = 0; other < lane; other++) begin
        if (eligible[other]) begin
          order_of[lane] = order_of[lane] + 1'b1;
        end
      end
      allocated[lane]   = 1'b0;
      alloc_index[lane] = '0;
      for (int order = 0; order < LANES; order++) begin
        if (order_of[lane] == ORDER_W'(order)) begin
          allocated[lane]   = eligible[lane] & free_count[order + 1];
          alloc_index[lane] = free_index[order];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        alloc_lane[e][lane] = 1'b0;
        for (int order = 0; order < LANES; order++) begin
          if (order_of[lane] == ORDER_W'(order)) begin
            alloc_lane[e][lane] = eligible[lane] & rank_is[e][order];
          end
        end
      end
      alloc[e] = |alloc_lane[e];
    end
  end

  // Entries that a lane could take, known early
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      alloc_open[e] = entry_free[e] & ~below[e][LANES] & (|miss);
    end
  end

  // ---- Verdict register -------------------------------------------------------
  logic [LANES-1:0]             accept;
  logic [LANES-1:0][MISS_W-1:0] index;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      accept[lane] = merge[lane] | allocated[lane];
      index[lane]  = merge[lane] ? merge_index[lane] : alloc_index[lane];
      for (int other = 0; other < LANES; other++) begin
        if (!merge[lane] && leader[lane][other]) begin
          accept[lane] = allocated[other];
          index[lane]  = alloc_index[other];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= '0;
      verdict       <= '0;
    end else begin
      verdict_valid <= miss;
      for (int lane = 0; lane < LANES; lane++) begin
        if (miss[lane]) begin
          verdict[lane].stream <= comp[lane].stream;
          verdict[lane].slot   <= comp[lane].slot;
          verdict[lane].accept <= accept[lane];
          verdict[lane].index  <= index[lane];
        end
      end
    end
  end

endmodule
