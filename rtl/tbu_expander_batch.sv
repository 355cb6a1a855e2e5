// ============================================================================
// tbu_expander_batch.sv: element addresses and page split of one pick
// ============================================================================

module tbu_expander_batch
  import tbu_pkg::*;
#(
  parameter int LANES = 4
) (
  // ---- Oldest descriptor of the picked stream ------------------------------
  input  logic [IOVA_W-1:0]               iova,
  input  logic [COUNT_W-1:0]              remaining,
  input  logic                            split,
  input  logic [STRIDE_W-1:0]             stride,
  input  logic [2:0]                      size_log2,

  // ---- Translations, in slot order from the tail ---------------------------
  input  logic [LANES-1:0]                room,
  output logic [LANES-1:0]                made,
  output logic [LANES-1:0][VPN_W-1:0]     vpn,
  output logic [LANES-1:0][11:0]          offset,
  output logic [LANES-1:0][LEN_W-1:0]     len,
  output logic [LANES-1:0]                more,
  output logic [LANES-1:0]                last,

  // ---- Descriptor state after the pick -------------------------------------
  output logic [IOVA_W-1:0]               next_iova,
  output logic [COUNT_W-1:0]              next_remaining,
  output logic                            next_split,
  output logic                            finished
);

  // ==========================================================================
  // Elements
  // ==========================================================================

  // Element i of the pick starts at iova + i * stride. One element more is
  // formed, because the next pick may resume there. Three strides are summed
  // here rather than kept in every slot, which saves 34 bits a slot.
  logic [LANES:0][IOVA_W-1:0] multiple;
  logic [LANES:0][IOVA_W-1:0] element;

  assign multiple[0] = '0;
  assign multiple[1] = IOVA_W'(stride);
  assign multiple[2] = IOVA_W'({stride, 1'b0});
  assign multiple[3] = IOVA_W'({2'b00, stride} + {1'b0, stride, 1'b0});
  assign multiple[4] = IOVA_W'({stride, 2'b00});

  always_comb begin
    for (int i = 0; i <= LANES; i++) begin
      element[i] = iova + multiple[i];
    end
  end

  // ---- Page crossing -------------------------------------------------------
  logic [LEN_W-1:0]                length;
  logic [5:0]                      low_mask;
  logic [LANES-1:0][11:0]          page_offset;
  logic [LANES-1:0]                crosses;
  logic [LANES-1:0][LEN_W-1:0]     first_len;
  logic [LANES-1:0][LEN_W-1:0]     second_len;
  logic [LANES-1:0][VPN_W-1:0]     next_page;

  assign length   = LEN_W'(1) << size_log2;
  assign low_mask = 6'(length - LEN_W'(1));

  // An element crosses when its offset is above 4096 - length: every offset
  // bit above the size is set and some bit below it is set.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      page_offset[i] = element[i][11:0];
      crosses[i]     = (&(page_offset[i] | {6'b0, low_mask}))
                       && (|(page_offset[i][5:0] & low_mask));
      first_len[i]   = crosses[i] ? LEN_W'(12'd0 - page_offset[i]) : length;
      second_len[i]  = page_offset[i][LEN_W-1:0] + length;
      next_page[i]   = element[i][IOVA_W-1:12] + VPN_W'(1);
    end
  end

  // ==========================================================================
  // Translation positions
  // ==========================================================================

  // The first part of element 0 is already out when split is set.
  logic [LANES-1:0]                has_first;
  logic [LANES-1:0][2:0]           start;
  logic [2:0]                      position;
  logic [LANES-1:0][LANES-1:0]     first_at;
  logic [LANES-1:0][LANES-1:0]     second_at;
  logic [LANES-1:0][LANES-1:0]     closing_at;
  logic [LANES-1:0]                present;
  logic [LANES-1:0]                final_element;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      has_first[i]     = (i != 0) || !split;
      present[i]       = remaining > COUNT_W'(i);
      final_element[i] = remaining == COUNT_W'(i + 1);
    end

    position = '0;
    for (int i = 0; i < LANES; i++) begin
      start[i] = position;
      position = position + 3'(has_first[i]) + 3'(crosses[i]);
    end

    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        first_at[j][i]   = has_first[i] && (start[i] == 3'(j));
        second_at[j][i]  = crosses[i] && ((start[i] + 3'(has_first[i])) == 3'(j));
        closing_at[j][i] = (first_at[j][i] && !crosses[i]) || second_at[j][i];
      end
    end
  end

  // ---- Fields of each translation ------------------------------------------
  logic [LANES-1:0] exists;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      exists[j] = 1'b0;
      vpn[j]    = '0;
      offset[j] = '0;
      len[j]    = '0;
      more[j]   = 1'b0;
      last[j]   = 1'b0;
      for (int i = 0; i < LANES; i++) begin
        if (first_at[j][i]) begin
          exists[j] = exists[j] | present[i];
          vpn[j]    = vpn[j] | element[i][IOVA_W-1:12];
          offset[j] = offset[j] | page_offset[i];
          len[j]    = len[j] | first_len[i];
          more[j]   = more[j] | crosses[i];
        end
        if (second_at[j][i]) begin
          exists[j] = exists[j] | present[i];
          vpn[j]    = vpn[j] | next_page[i];
          len[j]    = len[j] | second_len[i];
        end
        last[j] = last[j] | (closing_at[j][i] && final_element[i]);
      end
    end
  end

  // ---- Stop at the first translation that cannot go ------------------------
  logic going;

  always_comb begin
    going = 1'b1;
    for (int j = 0; j < LANES; j++) begin
      going   = going && room[j] && exists[j];
      made[j] = going;
    end
  end

  // ==========================================================================
  // Descriptor state after the pick
  // ==========================================================================

  logic [LANES-1:0] started;
  logic [LANES-1:0] completed;
  logic [LANES:0]   resume;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      started[i]   = (i == 0) && split;
      completed[i] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        started[i]   = started[i] | (made[j] && first_at[j][i]);
        completed[i] = completed[i] | (made[j] && closing_at[j][i]);
      end
    end

    finished   = |(made & last);
    next_split = |(started & ~completed);

    // Elements complete in order, so the first incomplete one is the resume point
    resume[0] = !completed[0];
    for (int i = 1; i < LANES; i++) begin
      resume[i] = completed[i-1] && !completed[i];
    end
    resume[LANES] = completed[LANES-1];

    next_iova      = '0;
    next_remaining = '0;
    for (int i = 0; i <= LANES; i++) begin
      if (resume[i]) begin
        next_iova      = next_iova | element[i];
        next_remaining = next_remaining | (remaining - COUNT_W'(i));
      end
    end
  end

endmodule
