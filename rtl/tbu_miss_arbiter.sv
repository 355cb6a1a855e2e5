// ============================================================================
// tbu_miss_arbiter.sv: round-robin pick over miss-table entries
// ============================================================================

module tbu_miss_arbiter
  import tbu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [MISS_ENTRIES-1:0] request,
  input  logic                    advance,
  output logic                    grant_valid,
  output logic [MISS_ENTRIES-1:0] grant,
  output logic [MISS_W-1:0]       grant_index
);

  // Entries above the last grant go first
  logic [MISS_ENTRIES-1:0] masked_request;
  logic [MISS_ENTRIES-1:0] masked_first;
  logic [MISS_ENTRIES-1:0] request_first;
  logic [MISS_ENTRIES-1:0] priority_mask;

  assign masked_request = request & priority_mask;
  assign grant_valid    = |request;

  // Lowest request of each vector, without a carry chain
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      masked_first[e]  = masked_request[e];
      request_first[e] = request[e];
      for (int lower = 0; lower < e; lower++) begin
        masked_first[e]  = masked_first[e] & ~masked_request[lower];
        request_first[e] = request_first[e] & ~request[lower];
      end
    end
  end

  assign grant = (|masked_request) ? masked_first : request_first;

  always_comb begin
    grant_index = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (grant[e]) begin
        grant_index = grant_index | MISS_W'(e);
      end
    end
  end

  // Pointer update
  logic [MISS_ENTRIES-1:0] above_grant;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      above_grant[e] = 1'b0;
      for (int lower = 0; lower < e; lower++) begin
        above_grant[e] = above_grant[e] | grant[lower];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (advance && grant_valid) begin
      priority_mask <= above_grant;
    end
  end

endmodule
