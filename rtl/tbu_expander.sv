// ============================================================================
// tbu_expander.sv: descriptor slots, stream pick and lane requests
// ============================================================================

module tbu_expander
  import tbu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ---- Ingress -------------------------------------------------------------
  input  logic                     desc_push_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  desc_t                    desc_push,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [STREAMS-1:0]       slot_free,
  input  logic                     inval_hold,

  // ---- Tracker -------------------------------------------------------------
  input  logic [STREAMS-1:0]       released,
  output logic [LANES-1:0]         alloc_valid,
  output alloc_t [LANES-1:0]       alloc,
  input  logic [TRACK_BANKS-1:0]   reissue_valid,
  input  entry_t [TRACK_BANKS-1:0] reissue,
  output logic [TRACK_BANKS-1:0]   reissue_ready,

  // ---- Crossbar ------------------------------------------------------------
  output logic [LANES-1:0]         lane_valid,
  output lane_req_t [LANES-1:0]    lane_req,
  input  logic [LANES-1:0]         lane_ready
);

  // ---- Slot contents -------------------------------------------------------
  // Fixed for the life of the descriptor
  typedef struct packed {
    logic [STRIDE_W-1:0] stride;
    logic [2:0]          size_log2;
    logic [TAG_W-1:0]    tag;
    logic [CTX_W-1:0]    ctx;
    logic                write;
  } slot_desc_t;

  // Next element and whether its first part is already out
  typedef struct packed {
    logic [IOVA_W-1:0]  iova;
    logic [COUNT_W-1:0] remaining;
    logic               split;
  } slot_progress_t;

  // ==========================================================================
  // Descriptor slots
  // ==========================================================================

  logic [STREAMS-1:0][1:0] slot_valid;
  logic [STREAMS-1:0]      slot_head;
  slot_desc_t              slot_desc     [STREAMS][2];
  slot_progress_t          slot_progress [STREAMS][2];

  slot_desc_t              push_desc;
  slot_progress_t          push_progress;
  slot_progress_t          writeback;

  logic [STREAMS-1:0]      push_here;
  logic [STREAMS-1:0]      push_slot;
  logic [STREAMS-1:0]      picked;
  logic [STREAMS-1:0][1:0] slot_load;
  logic [STREAMS-1:0][1:0] slot_update;
  logic [STREAMS-1:0]      retire;
  logic [STREAMS-1:0][1:0] slot_valid_next;

  // Picked stream and its staged oldest descriptor
  logic                    pick_valid;
  logic [STREAM_W-1:0]     pick_stream;
  slot_desc_t              stage_desc;
  slot_progress_t          stage_progress;
  logic [SLOT_W-1:0]       stage_tail;
  logic [SLOT_W:0]         stage_count;

  logic                    finished;

  assign push_desc.stride    = desc_push.stride1[STRIDE_W-1:0];
  assign push_desc.size_log2 = desc_push.size_log2;
  assign push_desc.tag       = desc_push.tag;
  assign push_desc.ctx       = desc_push.ctx;
  assign push_desc.write     = desc_push.write;

  assign push_progress.iova      = desc_push.base;
  assign push_progress.remaining = desc_push.count;
  assign push_progress.split     = 1'b0;

  // A push fills the head slot of an empty stream, else the other one. The
  // picked stream writes its head slot back every cycle it is picked.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      push_here[s] = desc_push_valid && (desc_push.stream == STREAM_W'(s));
      push_slot[s] = slot_valid[s][slot_head[s]] ? !slot_head[s] : slot_head[s];
      picked[s]    = pick_valid && (pick_stream == STREAM_W'(s));
      retire[s]    = picked[s] && finished;
      for (int k = 0; k < 2; k++) begin
        slot_load[s][k]       = push_here[s] && (push_slot[s] == 1'(k));
        slot_update[s][k]     = picked[s] && (slot_head[s] == 1'(k));
        slot_valid_next[s][k] = (slot_valid[s][k] && !(slot_update[s][k] && finished))
                                || slot_load[s][k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_head  <= '0;
      slot_free  <= '1;
    end else begin
      slot_valid <= slot_valid_next;
      slot_head  <= slot_head ^ retire;
      for (int s = 0; s < STREAMS; s++) begin
        slot_free[s] <= !(slot_valid_next[s][0] && slot_valid_next[s][1]);
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar k = 0; k < 2; k++) begin : g_slot
      logic           desc_clock;
      logic           progress_clock;
      slot_desc_t     descriptor;
      slot_progress_t progress;

      tbu_clock_gate u_desc_gate (
        .clk       (clk),
        .enable    (slot_load[s][k]),
        .scan_en   (scan_en),
        .gated_clk (desc_clock)
      );

      tbu_clock_gate u_progress_gate (
        .clk       (clk),
        .enable    (slot_load[s][k] || slot_update[s][k]),
        .scan_en   (scan_en),
        .gated_clk (progress_clock)
      );

      always_ff @(posedge desc_clock) begin
        descriptor <= push_desc;
      end

      always_ff @(posedge progress_clock) begin
        if (slot_load[s][k]) begin
          progress <= push_progress;
        end else begin
          progress <= writeback;
        end
      end

      assign slot_desc[s][k]     = descriptor;
      assign slot_progress[s][k] = progress;
    end
  end

  // ==========================================================================
  // Entry accounting
  // ==========================================================================

  logic [STREAMS-1:0][SLOT_W:0]   entry_count;
  logic [STREAMS-1:0][SLOT_W-1:0] tail;
  logic [STREAMS-1:0][SLOT_W:0]   entry_count_released;
  logic [LANES-1:0]               made;
  logic [2:0]                     made_count;

  always_comb begin
    made_count = '0;
    for (int j = 0; j < LANES; j++) begin
      made_count = made_count + 3'(made[j]);
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      entry_count_released[s] = entry_count[s] - (SLOT_W+1)'(released[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_count <= '0;
      tail        <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (picked[s]) begin
          entry_count[s] <= entry_count_released[s] + (SLOT_W+1)'(made_count);
          tail[s]        <= tail[s] + SLOT_W'(made_count);
        end else begin
          entry_count[s] <= entry_count_released[s];
        end
      end
    end
  end

  // ==========================================================================
  // Stream pick
  // ==========================================================================

  logic [STREAMS-1:0]  head_valid;
  logic [STREAMS-1:0]  pick_request;
  logic [STREAMS-1:0]  pick_after;
  logic [STREAMS-1:0]  pick_onehot;
  logic [STREAM_W-1:0] pick_next;
  logic                pick_from_push;

  function automatic logic [STREAMS-1:0] first_set(input logic [STREAMS-1:0] bits);
    logic [STREAMS-1:0] below;
    below[0] = 1'b0;
    for (int q = 1; q < STREAMS; q++) begin
      below[q] = below[q-1] | bits[q-1];
    end
    first_set = bits & ~below;
  endfunction

  // Streams with a descriptor, or one arriving now, and a free entry. The
  // stream in the pick register is left out, because its slot and count are
  // written back only at the end of this cycle.
  always_comb begin
    for (int q = 0; q < STREAMS; q++) begin
      head_valid[q]   = slot_valid[q][slot_head[q]];
      pick_request[q] = !inval_hold
                        && (head_valid[q] || push_here[q])
                        && !entry_count[q][SLOT_W]
                        && !(pick_valid && (pick_stream == STREAM_W'(q)));
      pick_after[q]   = pick_request[q] && (STREAM_W'(q) > pick_stream);
    end
  end

  // Round robin from the stream after the last pick
  assign pick_onehot = (|pick_after) ? first_set(pick_after) : first_set(pick_request);

  always_comb begin
    pick_next      = '0;
    pick_from_push = 1'b0;
    for (int q = 0; q < STREAMS; q++) begin
      if (pick_onehot[q]) begin
        pick_next = pick_next | STREAM_W'(q);
      end
      pick_from_push = pick_from_push | (pick_onehot[q] && !head_valid[q]);
    end
  end

  // pick_stream keeps the last pick for the round robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid  <= 1'b0;
      pick_stream <= '0;
    end else begin
      pick_valid <= |pick_onehot;
      if (|pick_onehot) begin
        pick_stream <= pick_next;
      end
    end
  end

  // ---- Staged oldest descriptor --------------------------------------------
  slot_desc_t        desc_pick;
  slot_progress_t    progress_pick;
  logic [SLOT_W-1:0] tail_pick;
  logic [SLOT_W:0]   count_pick;

  always_comb begin
    desc_pick     = pick_from_push ? push_desc : '0;
    progress_pick = pick_from_push ? push_progress : '0;
    tail_pick     = '0;
    count_pick    = '0;
    for (int q = 0; q < STREAMS; q++) begin
      if (pick_onehot[q] && head_valid[q]) begin
        desc_pick     = desc_pick | slot_desc[q][slot_head[q]];
        progress_pick = progress_pick | slot_progress[q][slot_head[q]];
      end
      if (pick_onehot[q]) begin
        tail_pick  = tail_pick | tail[q];
        count_pick = count_pick | entry_count_released[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_desc     <= desc_pick;
    stage_progress <= progress_pick;
    stage_tail     <= tail_pick;
    stage_count    <= count_pick;
  end

  // ==========================================================================
  // Reissue
  // ==========================================================================

  // A reissue is taken only in a cycle whose lane_ready lets its lane load,
  // and that load is left empty. The metadata arrives one cycle later and the
  // reissue goes out then, whatever lane_ready says: it uses the load given up
  // in the cycle before, so the lane queue cannot overflow.
  logic [LANES-1:0]   reissue_take;
  logic [LANES-1:0]   reissue_pending;
  entry_t [LANES-1:0] reissue_entry;
  logic [LANES-1:0]   lane_free;

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      reissue_ready[b] = lane_ready[b] && !reissue_pending[b] && !inval_hold;
      reissue_take[b]  = reissue_valid[b] && reissue_ready[b];
      lane_free[b]     = lane_ready[b] && !reissue_pending[b] && !reissue_take[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reissue_pending <= '0;
    end else begin
      reissue_pending <= reissue_take;
    end
  end

  always_ff @(posedge clk) begin
    reissue_entry <= reissue;
  end

  // ==========================================================================
  // Expansion
  // ==========================================================================

  logic [LANES-1:0]              room;
  logic [LANES-1:0][VPN_W-1:0]   made_vpn;
  logic [LANES-1:0][11:0]        made_offset;
  logic [LANES-1:0][LEN_W-1:0]   made_len;
  logic [LANES-1:0]              made_more;
  logic [LANES-1:0]              made_last;

  // Translation j takes slot tail + j on lane (tail + j) mod 4
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      room[j] = pick_valid
                && (stage_count < (SLOT_W+1)'(SLOTS - j))
                && lane_free[2'(stage_tail[1:0] + 2'(j))];
    end
  end

  tbu_expander_batch #(
    .LANES (LANES)
  ) u_batch (
    .iova           (stage_progress.iova),
    .remaining      (stage_progress.remaining),
    .split          (stage_progress.split),
    .stride         (stage_desc.stride),
    .size_log2      (stage_desc.size_log2),
    .room           (room),
    .made           (made),
    .vpn            (made_vpn),
    .offset         (made_offset),
    .len            (made_len),
    .more           (made_more),
    .last           (made_last),
    .next_iova      (writeback.iova),
    .next_remaining (writeback.remaining),
    .next_split     (writeback.split),
    .finished       (finished)
  );

  // ==========================================================================
  // Lanes and metadata
  // ==========================================================================

  for (genvar b = 0; b < LANES; b++) begin : g_meta
    logic [1:0]        position;
    logic              new_valid;
    logic [SLOT_W-1:0] new_slot;
    lane_req_t         new_req;
    lane_req_t         reissued_req;
    meta_t             meta_write;
    /* verilator lint_off UNUSEDSIGNAL */
    meta_t             meta_read;
    /* verilator lint_on UNUSEDSIGNAL */

    assign position  = 2'(b) - stage_tail[1:0];
    assign new_valid = made[position];
    assign new_slot  = stage_tail + SLOT_W'(position);

    always_comb begin
      new_req        = '0;
      new_req.stream = pick_stream;
      new_req.slot   = new_slot;
      new_req.ctx    = stage_desc.ctx;
      new_req.vpn    = made_vpn[position];
      new_req.write  = stage_desc.write;
      new_req.offset = made_offset[position];
      new_req.len    = made_len[position];
      new_req.last   = made_last[position];
      new_req.more   = made_more[position];
      new_req.tag    = stage_desc.tag;

      reissued_req         = '0;
      reissued_req.stream  = reissue_entry[b].stream;
      reissued_req.slot    = reissue_entry[b].slot;
      reissued_req.ctx     = meta_read.ctx;
      reissued_req.vpn     = meta_read.vpn;
      reissued_req.write   = meta_read.write;
      reissued_req.reissue = 1'b1;

      meta_write       = '0;
      meta_write.ctx   = stage_desc.ctx;
      meta_write.vpn   = made_vpn[position];
      meta_write.write = stage_desc.write;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[b]  <= 1'b0;
        alloc_valid[b] <= 1'b0;
      end else begin
        lane_valid[b]  <= reissue_pending[b] || new_valid;
        alloc_valid[b] <= new_valid;
      end
    end

    always_ff @(posedge clk) begin
      lane_req[b]     <= reissue_pending[b] ? reissued_req : new_req;
      alloc[b].stream <= pick_stream;
      alloc[b].slot   <= new_slot;
      alloc[b].write  <= stage_desc.write;
    end

    tbu_regfile_64x64 u_meta (
      .clk       (clk),
      .rd_enable (reissue_take[b]),
      .rd_addr   ({reissue[b].stream, reissue[b].slot[SLOT_W-1:2]}),
      .rd_data   (meta_read),
      .wr_enable (new_valid),
      .wr_addr   ({pick_stream, new_slot[SLOT_W-1:2]}),
      .wr_mask   ({64{1'b1}}),
      .wr_data   (meta_write)
    );

    // ---- Checks ------------------------------------------------------------
    a_reissue_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      reissue_valid[b] |-> (reissue[b].slot[1:0] == 2'(b)));

    a_lane_one_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(reissue_pending[b] && new_valid));
  end

  // ---- Checks --------------------------------------------------------------
  a_push_slot_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    desc_push_valid |-> slot_free[desc_push.stream]);

  for (genvar s = 0; s < STREAMS; s++) begin : g_check
    a_count_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      entry_count[s] <= (SLOT_W+1)'(SLOTS));

    a_release_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      released[s] |-> (entry_count[s] != '0));

    a_head_oldest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      slot_valid[s][!slot_head[s]] |-> slot_valid[s][slot_head[s]]);
  end

endmodule
