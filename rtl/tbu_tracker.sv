// ============================================================================
// tbu_tracker.sv: reorder tracker, entry states and results macros
// ============================================================================

module tbu_tracker
  import tbu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ---- Expander and xbar ----------------------------------------------------
  input  logic [LANES-1:0]                   alloc_valid,
  input  alloc_t [LANES-1:0]                 alloc,
  input  logic [LANES-1:0]                   comp_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  comp_t [LANES-1:0]                  comp,
  // verilator lint_on UNUSEDSIGNAL
  output logic [LANES-1:0]                   replay_hold,

  // ---- Miss unit ------------------------------------------------------------
  input  logic [LANES-1:0]                   verdict_valid,
  input  verdict_t [LANES-1:0]               verdict,
  input  logic                               done_valid,
  input  done_t                              done,
  output logic [TRACK_BANKS-1:0]             replay_valid,
  output logic [TRACK_BANKS-1:0][MISS_W-1:0] replay_index,
  input  outcome_t [TRACK_BANKS-1:0]         replay_outcome,
  input  logic                               retry_allowed,

  // ---- Reissue and release --------------------------------------------------
  output logic [TRACK_BANKS-1:0]             reissue_valid,
  output entry_t [TRACK_BANKS-1:0]           reissue,
  input  logic [TRACK_BANKS-1:0]             reissue_ready,
  output logic [STREAMS-1:0]                 released,

  // ---- Page requests --------------------------------------------------------
  input  logic                               resolve_valid,
  input  resolve_t                           resolve,
  input  logic [STREAMS*GEN_W-1:0]           stream_gen,
  output logic                               page_req_valid,
  output page_req_t                          page_req,

  // ---- Invalidate -----------------------------------------------------------
  input  logic                               inval_hold,
  input  logic                               inval_requeue,
  input  logic                               inval_record,
  output logic                               inval_record_done,
  output logic                               idle,

  // ---- Output port ----------------------------------------------------------
  output logic [3:0]                         out_valid,
  input  logic                               out_ready,
  output logic [287:0]                       out_data
);

  // ---- Entry states -----------------------------------------------------------
  // Only DONE has bit 3 set, REPLAY and FAULT differ in bit 0 alone, and
  // RETRY and FAULT in bit 1 alone.
  localparam logic [3:0] ENTRY_FREE   = 4'd0;
  localparam logic [3:0] ENTRY_PEND   = 4'd1;
  localparam logic [3:0] ENTRY_MISS   = 4'd2;
  localparam logic [3:0] ENTRY_WAIT   = 4'd3;
  localparam logic [3:0] ENTRY_REPLAY = 4'd4;
  localparam logic [3:0] ENTRY_FAULT  = 4'd5;
  localparam logic [3:0] ENTRY_FAILED = 4'd6;
  localparam logic [3:0] ENTRY_RETRY  = 4'd7;
  localparam logic [3:0] ENTRY_DONE   = 4'd8;

  // Results macro word {stream, slot[3:2]}
  localparam int ROWS   = SLOTS / TRACK_BANKS;
  localparam int WORD_W = STREAM_W + SLOT_W - 2;
  localparam int WORDS  = STREAMS * ROWS;

  // Masked writes
  localparam result_t PPN_STATUS_MASK = '{ppn: '1, status: '1, default: '0};

  // ---- Pick helpers -------------------------------------------------------------
  function automatic logic [15:0] lowest16(input logic [15:0] request);
    logic [15:0] below;
    below = request << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    lowest16 = request & ~below;
  endfunction

  function automatic logic [1:0] first_row(input logic [ROWS-1:0] request);
    first_row = 2'd0;
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (request[row]) begin
        first_row = 2'(row);
      end
    end
  endfunction

  // Round robin, starting after the last pick
  function automatic logic [15:0] pick16(input logic [15:0] request, input logic [3:0] last);
    logic [15:0] above;
    for (int i = 0; i < 16; i++) begin
      above[i] = 4'(i) > last;
    end
    if (|(request & above)) begin
      pick16 = lowest16(request & above);
    end else begin
      pick16 = lowest16(request);
    end
  endfunction

  function automatic logic [3:0] encode16(input logic [15:0] onehot);
    encode16 = '0;
    for (int i = 0; i < 16; i++) begin
      encode16 = encode16 | (onehot[i] ? 4'(i) : 4'd0);
    end
  endfunction

  // ---- Addressed events by tracker bank -------------------------------------------
  logic [TRACK_BANKS-1:0][WORDS-1:0] alloc_hit;
  logic [TRACK_BANKS-1:0][WORDS-1:0] comp_hit;
  logic [TRACK_BANKS-1:0][WORDS-1:0] verdict_hit;
  logic [TRACK_BANKS-1:0][WORDS-1:0] reissue_hit;
  logic [TRACK_BANKS-1:0][3:0]       comp_state;
  logic [TRACK_BANKS-1:0][3:0]       verdict_state;

  logic [TRACK_BANKS-1:0]               offer_valid_q;
  logic [TRACK_BANKS-1:0][WORD_W-1:0]   offer_word_q;
  logic [TRACK_BANKS-1:0]               offer_taken;

  for (genvar b = 0; b < TRACK_BANKS; b++) begin : g_events
    assign alloc_hit[b]   = alloc_valid[b] ? WORDS'(1) << {alloc[b].stream, alloc[b].slot[SLOT_W-1:2]} : '0;
    assign comp_hit[b]    = comp_valid[b] ? WORDS'(1) << {comp[b].stream, comp[b].slot[SLOT_W-1:2]} : '0;
    assign verdict_hit[b] = verdict_valid[b] ? WORDS'(1) << {verdict[b].stream, verdict[b].slot[SLOT_W-1:2]} : '0;
    assign reissue_hit[b] = offer_taken[b] ? WORDS'(1) << offer_word_q[b] : '0;

    assign comp_state[b] = comp[b].hit ? ENTRY_DONE : ENTRY_MISS;

    // An accept into a miss entry that ends in the same cycle goes straight to REPLAY
    always_comb begin
      if (!verdict[b].accept) begin
        verdict_state[b] = ENTRY_RETRY;
      end else if (done_valid && done.index == verdict[b].index) begin
        verdict_state[b] = ENTRY_REPLAY;
      end else begin
        verdict_state[b] = ENTRY_WAIT;
      end
    end
  end

  // ---- Writeback register ------------------------------------------------------------
  // One REPLAY or FAULT entry is chosen at a time and written back when its
  // lane has no completion.
  logic                 writeback_valid_q;
  logic [STREAM_W-1:0]  writeback_stream_q;
  logic [SLOT_W-1:0]    writeback_slot_q;
  logic                 writeback_fault_q;
  logic [MISS_W-1:0]    writeback_index_q;
  logic                 writeback_write_q;
  logic [1:0]           writeback_bank;
  logic                 fire;
  logic                 finish;
  logic [3:0]           writeback_state;
  logic                 same_page;

  assign writeback_bank  = writeback_slot_q[1:0];
  assign writeback_state = finish ? ENTRY_DONE : ENTRY_FAILED;

  // ---- Resolution match ---------------------------------------------------------------
  logic [STREAMS-1:0]            outstanding_valid_q;
  logic [STREAMS-1:0][VPN_W-1:0] outstanding_vpn_q;
  logic [STREAMS-1:0][CTX_W-1:0] outstanding_ctx_q;
  logic [STREAMS-1:0][GEN_W-1:0] outstanding_gen_q;
  logic [STREAM_W-1:0]           lookup_stream;
  logic                          resolve_match;
  logic [STREAMS-1:0]            resolve_hit;

  // Replays wait out a resolution, so one read of the requests serves both
  assign lookup_stream = resolve_valid ? resolve.stream : writeback_stream_q;
  assign resolve_match = resolve_valid
                      && outstanding_valid_q[lookup_stream]
                      && outstanding_vpn_q[lookup_stream] == resolve.vpn
                      && outstanding_gen_q[lookup_stream] == resolve.gen;

  always_comb begin
    resolve_hit = '0;
    resolve_hit[resolve.stream] = resolve_match;
  end

  // ---- Entry state array --------------------------------------------------------------
  logic [STREAMS-1:0][SLOTS-1:0]              entry_done;
  logic [STREAMS-1:0][SLOTS-1:0]              entry_busy;
  logic [STREAMS-1:0][SLOTS-1:0]              entry_release;
  logic [STREAMS-1:0][SLOTS-1:0][3:0]         entry_state;
  logic [STREAMS-1:0][SLOTS-1:0]              writeback_candidate;
  logic [STREAMS-1:0][SLOTS-1:0]              entry_fault;
  logic [STREAMS-1:0][SLOTS-1:0][MISS_W-1:0]  entry_index;
  logic [STREAMS-1:0][SLOTS-1:0]              entry_write;
  logic [TRACK_BANKS-1:0][STREAMS-1:0][ROWS-1:0] retry_candidate;

  for (genvar s = 0; s < STREAMS; s++) begin : g_stream
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int BANK = slot % TRACK_BANKS;
      localparam int ROW  = slot / TRACK_BANKS;
      localparam int WORD = s * ROWS + ROW;

      logic              alloc_here;
      logic              comp_here;
      logic              verdict_here;
      logic              writeback_here;
      logic              reissue_here;
      logic              addressed;
      logic [3:0]        addressed_state;
      logic [3:0]        state_q;
      logic [3:0]        state_d;
      logic [MISS_W-1:0] index_q;
      logic [MISS_W-1:0] index_d;
      logic              write_q;

      assign alloc_here     = alloc_hit[BANK][WORD];
      assign comp_here      = comp_hit[BANK][WORD];
      assign verdict_here   = verdict_hit[BANK][WORD];
      assign writeback_here = fire && writeback_stream_q == STREAM_W'(s) && writeback_slot_q == SLOT_W'(slot);
      assign reissue_here   = reissue_hit[BANK][WORD];

      // Addressed events find an entry only in the state they leave, and at
      // most one comes a cycle. A release adds nothing, because FREE is zero.
      assign addressed       = alloc_here || comp_here || verdict_here || writeback_here
                            || reissue_here || entry_release[s][slot];
      assign addressed_state = ({4{alloc_here || reissue_here}} & ENTRY_PEND)
                             | ({4{comp_here}} & comp_state[BANK])
                             | ({4{verdict_here}} & verdict_state[BANK])
                             | ({4{writeback_here}} & writeback_state);

      always_comb begin
        if (addressed) begin
          state_d = addressed_state;
        end else if (state_q == ENTRY_WAIT && done_valid && done.index == index_q) begin
          state_d = ENTRY_REPLAY;
        end else if (state_q == ENTRY_FAILED && resolve_hit[s]) begin
          state_d = (resolve.success || !index_q[0]) ? ENTRY_RETRY : ENTRY_FAULT;
        end else if (state_q == ENTRY_DONE && inval_requeue) begin
          state_d = ENTRY_RETRY;
        end else begin
          state_d = state_q;
        end
      end

      // The index field holds the miss entry in WAIT and REPLAY, and same_page in FAILED
      always_comb begin
        index_d = index_q;
        if (verdict_here) begin
          index_d = verdict[BANK].index;
        end else if (writeback_here) begin
          index_d[0] = same_page;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          state_q <= ENTRY_FREE;
        end else begin
          state_q <= state_d;
        end
      end

      // Index and access kind are read only in the states that wrote them
      always_ff @(posedge clk) begin
        index_q <= index_d;
      end

      always_ff @(posedge clk) begin
        if (alloc_here) begin
          write_q <= alloc[BANK].write;
        end
      end

      assign entry_done[s][slot]                = state_q[3];
      assign entry_busy[s][slot]                = state_q inside {ENTRY_PEND, ENTRY_MISS, ENTRY_WAIT,
                                                                  ENTRY_REPLAY, ENTRY_FAULT};
      assign entry_state[s][slot]               = state_q;
      assign writeback_candidate[s][slot]       = state_q[3:1] == ENTRY_REPLAY[3:1];
      assign entry_fault[s][slot]               = state_q[0];
      assign entry_index[s][slot]               = index_q;
      assign entry_write[s][slot]               = write_q;
      assign retry_candidate[BANK][s][ROW]      = state_q == ENTRY_RETRY;
    end
  end

  // ---- Writeback pick -----------------------------------------------------------------
  // Round robin over streams, then the lowest slot of the stream
  logic [STREAMS-1:0] writeback_streams;
  logic [STREAMS-1:0] writeback_stream_pick;
  logic [SLOTS-1:0]   writeback_slots;
  logic [SLOTS-1:0]   writeback_slot_pick;
  logic [SLOTS-1:0]   pick_fault;
  logic [SLOTS-1:0]   pick_write;
  logic [SLOTS-1:0][MISS_W-1:0] pick_index;
  logic               writeback_load;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      writeback_streams[s] = |writeback_candidate[s];
    end
    writeback_stream_pick = pick16(writeback_streams, writeback_stream_q);
    writeback_slots       = '0;
    pick_fault            = '0;
    pick_write            = '0;
    pick_index            = '0;
    for (int s = 0; s < STREAMS; s++) begin
      writeback_slots = writeback_slots | (writeback_stream_pick[s] ? writeback_candidate[s] : '0);
      pick_fault      = pick_fault | (writeback_stream_pick[s] ? entry_fault[s] : '0);
      pick_write      = pick_write | (writeback_stream_pick[s] ? entry_write[s] : '0);
      pick_index      = pick_index | (writeback_stream_pick[s] ? entry_index[s] : '0);
    end
    writeback_slot_pick = lowest16(writeback_slots);
  end

  assign writeback_load = !writeback_valid_q && |writeback_streams;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid_q  <= 1'b0;
      writeback_stream_q <= '0;
      writeback_slot_q   <= '0;
      writeback_fault_q  <= 1'b0;
      writeback_index_q  <= '0;
      writeback_write_q  <= 1'b0;
    end else if (writeback_load) begin
      writeback_valid_q  <= 1'b1;
      writeback_stream_q <= encode16(writeback_stream_pick);
      writeback_slot_q   <= encode16(writeback_slot_pick);
      writeback_fault_q  <= |(writeback_slot_pick & pick_fault);
      writeback_write_q  <= |(writeback_slot_pick & pick_write);
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (writeback_slot_pick[slot]) begin
          writeback_index_q <= pick_index[slot];
        end
      end
    end else if (fire) begin
      writeback_valid_q  <= 1'b0;
    end
  end

  // ---- Writeback -----------------------------------------------------------------------
  outcome_t outcome;
  logic     permitted;
  logic     replay_ok;
  logic     replay_abort;

  // A replay also waits out any resolution
  assign fire = writeback_valid_q
             && !comp_valid[writeback_bank]
             && !(resolve_valid && !writeback_fault_q);

  assign outcome      = replay_outcome[writeback_bank];
  assign permitted    = writeback_write_q ? outcome.perm.write : outcome.perm.read;
  assign replay_ok    = outcome.status == WALK_OK && permitted;
  assign replay_abort = outcome.status == WALK_ABORT;
  assign finish       = writeback_fault_q || replay_ok || replay_abort;

  for (genvar b = 0; b < TRACK_BANKS; b++) begin : g_replay
    assign replay_valid[b] = fire && !writeback_fault_q && writeback_bank == 2'(b);
    assign replay_index[b] = writeback_index_q;
  end

  // Lane hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_hold <= '0;
    end else begin
      for (int b = 0; b < TRACK_BANKS; b++) begin
        replay_hold[b] <= 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
          for (int row = 0; row < ROWS; row++) begin
            if (writeback_candidate[s][row * TRACK_BANKS + b]) begin
              replay_hold[b] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // ---- Page requests ------------------------------------------------------------------
  // A stream without a request raises one from this failure
  logic                          raise;
  logic [STREAMS-1:0][GEN_W-1:0] gen_by_stream;

  assign gen_by_stream = stream_gen;
  assign same_page     = !outstanding_valid_q[lookup_stream]
                      || (outstanding_vpn_q[lookup_stream] == outcome.vpn
                          && outstanding_ctx_q[lookup_stream] == outcome.ctx);
  assign raise         = fire && !finish && !outstanding_valid_q[lookup_stream];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_valid_q <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (raise && writeback_stream_q == STREAM_W'(s)) begin
          outstanding_valid_q[s] <= 1'b1;
        end else if (resolve_hit[s]) begin
          outstanding_valid_q[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (raise && writeback_stream_q == STREAM_W'(s)) begin
        outstanding_vpn_q[s] <= outcome.vpn;
        outstanding_ctx_q[s] <= outcome.ctx;
        outstanding_gen_q[s] <= gen_by_stream[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_req_valid <= 1'b0;
      page_req       <= '0;
    end else begin
      page_req_valid <= raise;
      if (raise) begin
        page_req.stream <= writeback_stream_q;
        page_req.ctx    <= outcome.ctx;
        page_req.vpn    <= outcome.vpn;
        page_req.write  <= writeback_write_q;
        page_req.gen    <= gen_by_stream[writeback_stream_q];
      end
    end
  end

  // ---- Reissue offers -------------------------------------------------------------------
  // One RETRY entry a bank, round robin over streams, then the lowest row.
  // The round robin starts after the stream whose miss the miss table last
  // took in this bank, not after the last offer: several reissues race for
  // each freed miss-table entry and all but one are rejected, so moving on
  // at every offer would serve a few streams again and again.
  for (genvar b = 0; b < TRACK_BANKS; b++) begin : g_offer
    logic [STREAMS-1:0]  streams;
    logic [STREAMS-1:0]  stream_pick;
    logic [ROWS-1:0]     rows;
    logic                load;
    logic                accepted;
    logic [STREAM_W-1:0] served_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        served_q <= '0;
      end else if (accepted) begin
        served_q <= verdict[b].stream;
      end
    end

    always_comb begin
      for (int s = 0; s < STREAMS; s++) begin
        streams[s] = |retry_candidate[b][s];
      end
      stream_pick = pick16(streams, served_q);
      rows        = '0;
      for (int s = 0; s < STREAMS; s++) begin
        rows = rows | (stream_pick[s] ? retry_candidate[b][s] : '0);
      end
    end

    // An accept moves the round robin on, so an offer picked before it is
    // given up and picked again
    assign accepted = verdict_valid[b] && verdict[b].accept;
    assign load     = !offer_valid_q[b] && |streams && !accepted;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offer_valid_q[b] <= 1'b0;
        offer_word_q[b]  <= '0;
      end else if (load) begin
        offer_valid_q[b] <= 1'b1;
        offer_word_q[b]  <= {encode16(stream_pick), first_row(rows)};
      end else if (offer_taken[b] || accepted) begin
        offer_valid_q[b] <= 1'b0;
      end
    end

    // Withdrawn at once when the miss table fills or an invalidate starts
    assign reissue_valid[b]  = offer_valid_q[b] && retry_allowed && !inval_hold;
    assign reissue[b].stream = offer_word_q[b][WORD_W-1:2];
    assign reissue[b].slot   = {offer_word_q[b][1:0], 2'(b)};
    assign offer_taken[b]    = reissue_valid[b] && reissue_ready[b];
  end

  // ---- Idle -------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= !(|entry_busy);
    end
  end

  // ---- Results macros -----------------------------------------------------------------------
  logic [TRACK_BANKS-1:0]              results_read;
  logic [TRACK_BANKS-1:0][WORD_W-1:0]  results_addr;
  logic [TRACK_BANKS-1:0][63:0]        results_data;
  logic [TRACK_BANKS-1:0]              comp_write;
  logic [TRACK_BANKS-1:0]              writeback_write;
  result_t                             writeback_data;

  always_comb begin
    writeback_data     = '0;
    writeback_data.ppn = (!writeback_fault_q && replay_ok) ? outcome.ppn : '0;
    if (writeback_fault_q) begin
      writeback_data.status = ST_FAULT;
    end else if (replay_ok) begin
      writeback_data.status = ST_OK;
    end else begin
      writeback_data.status = ST_ABORT;
    end
  end

  for (genvar b = 0; b < TRACK_BANKS; b++) begin : g_results
    result_t           comp_word;
    result_t           write_data;
    result_t           write_mask;
    logic [WORD_W-1:0] write_addr;

    // A reissue that misses again has nothing to write
    assign comp_write[b]      = comp_valid[b] && (!comp[b].reissue || comp[b].hit);
    assign writeback_write[b] = fire && finish && writeback_bank == 2'(b);

    always_comb begin
      comp_word        = '0;
      comp_word.ppn    = comp[b].ppn;
      comp_word.status = ST_OK;
      comp_word.offset = comp[b].offset;
      comp_word.len    = comp[b].len;
      comp_word.last   = comp[b].last;
      comp_word.more   = comp[b].more;
      comp_word.tag    = comp[b].tag;
    end

    assign write_data = comp_valid[b] ? comp_word : writeback_data;
    assign write_mask = (comp_valid[b] && !comp[b].reissue) ? '1 : PPN_STATUS_MASK;
    assign write_addr = comp_valid[b] ? {comp[b].stream, comp[b].slot[SLOT_W-1:2]}
                                      : {writeback_stream_q, writeback_slot_q[SLOT_W-1:2]};

    tbu_regfile_64x64 u_results (
      .clk       (clk),
      .rd_enable (results_read[b]),
      .rd_addr   (results_addr[b]),
      .rd_data   (results_data[b]),
      .wr_enable (comp_write[b] || writeback_write[b]),
      .wr_addr   (write_addr),
      .wr_mask   (write_mask),
      .wr_data   (write_data)
    );
  end

  // ---- Release and output ---------------------------------------------------------------------
  tbu_tracker_release u_release (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .entry_done         (entry_done),
    .entry_release      (entry_release),
    .released           (released),
    .results_read       (results_read),
    .results_addr       (results_addr),
    .results_data       (results_data),
    .inval_record       (inval_record),
    .inval_record_done  (inval_record_done),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data)
  );

  // ---- Checks -----------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(replay_valid))
        else $error("tracker: two replays in one cycle");
      assert (!(raise && resolve_valid))
        else $error("tracker: page request raised in a resolution cycle");
      if (fire) begin
        assert (entry_state[writeback_stream_q][writeback_slot_q] == (writeback_fault_q ? ENTRY_FAULT : ENTRY_REPLAY))
          else $error("tracker: writeback of an entry not in REPLAY or FAULT");
      end
      for (int b = 0; b < TRACK_BANKS; b++) begin
        assert (!(comp_write[b] && writeback_write[b]))
          else $error("tracker: two writes to results macro %0d", b);
        if (alloc_valid[b]) begin
          assert (alloc[b].slot[1:0] == 2'(b))
            else $error("tracker: allocation off its lane %0d", b);
          assert (entry_state[alloc[b].stream][alloc[b].slot] == ENTRY_FREE)
            else $error("tracker: allocation of an entry not FREE, lane %0d", b);
        end
        if (comp_valid[b]) begin
          assert (comp[b].slot[1:0] == 2'(b))
            else $error("tracker: completion off its lane %0d", b);
          assert (entry_state[comp[b].stream][comp[b].slot] == ENTRY_PEND)
            else $error("tracker: completion for an entry not in PEND, lane %0d", b);
        end
        if (verdict_valid[b]) begin
          assert (verdict[b].slot[1:0] == 2'(b))
            else $error("tracker: verdict off its lane %0d", b);
          assert (entry_state[verdict[b].stream][verdict[b].slot] == ENTRY_MISS)
            else $error("tracker: verdict for an entry not in MISS, lane %0d", b);
        end
        if (replay_valid[b]) begin
          assert (entry_state[writeback_stream_q][writeback_slot_q] == ENTRY_REPLAY)
            else $error("tracker: replay for an entry not in REPLAY, bank %0d", b);
        end
      end
    end
  end

endmodule
