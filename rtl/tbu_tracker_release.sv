// ============================================================================
// tbu_tracker_release.sv: in-order release, output skid and port register
// ============================================================================

module tbu_tracker_release
  import tbu_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // ---- Entry states -----------------------------------------------------------
  input  logic [STREAMS-1:0][SLOTS-1:0]                entry_done,
  output logic [STREAMS-1:0][SLOTS-1:0]                entry_release,
  output logic [STREAMS-1:0]                           released,

  // ---- Results macro read ports -----------------------------------------------
  output logic [TRACK_BANKS-1:0]                       results_read,
  output logic [TRACK_BANKS-1:0][STREAM_W+SLOT_W-3:0]  results_addr,
  input  logic [TRACK_BANKS-1:0][63:0]                 results_data,

  // ---- Invalidate record ------------------------------------------------------
  input  logic                                         inval_record,
  output logic                                         inval_record_done,

  // ---- Output port ------------------------------------------------------------
  output logic [3:0]                                   out_valid,
  input  logic                                         out_ready,
  output logic [287:0]                                 out_data
);

  // ---- Pick helpers -----------------------------------------------------------
  function automatic logic [STREAMS-1:0] lowest_stream(input logic [STREAMS-1:0] request);
    logic [STREAMS-1:0] below;
    below = request << 1;
    for (int step = 1; step < STREAMS; step = step * 2) begin
      below = below | (below << step);
    end
    lowest_stream = request & ~below;
  endfunction

  // Round robin, starting after the last pick
  function automatic logic [STREAMS-1:0] pick_stream(input logic [STREAMS-1:0] request,
                                                     input logic [STREAM_W-1:0] last);
    logic [STREAMS-1:0] above;
    for (int i = 0; i < STREAMS; i++) begin
      above[i] = STREAM_W'(i) > last;
    end
    if (|(request & above)) begin
      pick_stream = lowest_stream(request & above);
    end else begin
      pick_stream = lowest_stream(request);
    end
  endfunction

  function automatic logic [STREAM_W-1:0] encode_stream(input logic [STREAMS-1:0] onehot);
    encode_stream = '0;
    for (int i = 0; i < STREAMS; i++) begin
      encode_stream = encode_stream | (onehot[i] ? STREAM_W'(i) : '0);
    end
  endfunction

  // ---- Output pipeline occupancy --------------------------------------------------
  // Picks are gated from a register, so out_ready never reaches the head loop.
  // No pick is made while the port register, the skid and the read stage are
  // all full. The read stage then holds, because the macros keep their output.
  logic [3:0]  read_valid_q;
  logic [3:0]  read_valid_d;
  logic        read_record_q;
  logic [3:0]  skid_valid_q;
  logic [3:0]  skid_valid_d;
  logic [3:0]  out_valid_q;
  logic [3:0]  out_valid_d;
  logic        record_sent_q;
  logic        room_q;
  logic        read_any;
  logic        skid_any;
  logic        out_any;
  logic        out_free;
  logic        read_hold;
  logic        skid_take;
  logic        record_insert;
  logic        pick_enable;

  assign read_any      = |read_valid_q;
  assign skid_any      = |skid_valid_q;
  assign out_any       = |out_valid_q;
  assign out_free      = !out_any || out_ready;
  assign read_hold     = read_any && skid_any && !out_free;
  assign skid_take     = skid_any ? out_free : !out_free;
  assign record_insert = inval_record && !record_sent_q && room_q;
  assign pick_enable   = room_q && !inval_record;

  // ---- Head check and release pick --------------------------------------------------
  logic [STREAMS-1:0][SLOT_W-1:0]          head_q;
  logic [STREAMS-1:0]                      head_done;
  logic [TRACK_BANKS-1:0][STREAMS-1:0]     head_ready;
  logic [TRACK_BANKS-1:0][STREAMS-1:0]     grant;
  logic [TRACK_BANKS-1:0][STREAM_W-1:0]    grant_stream;
  logic [TRACK_BANKS-1:0][STREAM_W-1:0]    last_q;
  logic [STREAMS-1:0]                      picked;

  for (genvar s = 0; s < STREAMS; s++) begin : g_head
    assign head_done[s] = entry_done[s][head_q[s]];

    for (genvar b = 0; b < TRACK_BANKS; b++) begin : g_bank
      assign head_ready[b][s] = pick_enable && head_done[s] && head_q[s][1:0] == 2'(b);
    end

    always_comb begin
      picked[s] = 1'b0;
      for (int b = 0; b < TRACK_BANKS; b++) begin
        picked[s] = picked[s] | grant[b][s];
      end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      assign entry_release[s][slot] = picked[s] && head_q[s] == SLOT_W'(slot);
    end
  end

  for (genvar b = 0; b < TRACK_BANKS; b++) begin : g_pick
    logic [1:0] row;

    assign grant[b]        = pick_stream(head_ready[b], last_q[b]);
    assign grant_stream[b] = encode_stream(grant[b]);

    always_comb begin
      row = '0;
      for (int s = 0; s < STREAMS; s++) begin
        row = row | (grant[b][s] ? head_q[s][SLOT_W-1:2] : '0);
      end
    end

    assign results_read[b] = |grant[b];
    assign results_addr[b] = {grant_stream[b], row};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_q[b] <= '0;
      end else if (results_read[b]) begin
        last_q[b] <= grant_stream[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q   <= '0;
      released <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        head_q[s] <= head_q[s] + SLOT_W'(picked[s]);
      end
      released <= picked;
    end
  end

  // ---- Read stage ---------------------------------------------------------------------
  logic [3:0][STREAM_W-1:0] read_stream_q;
  out_lane_t [3:0]          read_lane;

  assign read_valid_d = read_hold ? read_valid_q : (results_read | {3'b000, record_insert});
  assign skid_valid_d = skid_take ? read_valid_q : skid_valid_q;
  assign out_valid_d  = !out_free ? out_valid_q : (skid_any ? skid_valid_q : read_valid_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= '0;
      read_record_q <= 1'b0;
      skid_valid_q  <= '0;
      out_valid_q   <= '0;
      room_q        <= 1'b1;
    end else begin
      read_valid_q  <= read_valid_d;
      skid_valid_q  <= skid_valid_d;
      out_valid_q   <= out_valid_d;
      room_q        <= !(|read_valid_d && |skid_valid_d && |out_valid_d);
      if (!read_hold) begin
        read_record_q <= record_insert;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < TRACK_BANKS; b++) begin
      if (results_read[b]) begin
        read_stream_q[b] <= grant_stream[b];
      end
    end
  end

  // Lane assembly
  for (genvar k = 0; k < 4; k++) begin : g_assemble
    // verilator lint_off UNUSEDSIGNAL
    result_t word;
    // verilator lint_on UNUSEDSIGNAL

    assign word = results_data[k];

    always_comb begin
      read_lane[k]          = '0;
      read_lane[k].pa       = (word.status == ST_OK) ? {word.ppn, word.offset} : '0;
      read_lane[k].stream   = read_stream_q[k];
      read_lane[k].tag      = word.tag;
      read_lane[k].status   = word.status;
      read_lane[k].last     = word.last;
      read_lane[k].more     = word.more;
      read_lane[k].len      = word.len;
      if (k == 0 && read_record_q) begin
        read_lane[k]        = '0;
        read_lane[k].status = ST_INVAL;
      end
    end
  end

  // ---- Skid and port register ------------------------------------------------------------
  out_lane_t [3:0] skid_lane;
  out_lane_t [3:0] out_lane;

  // One clock gate a lane for the skid and for the port register
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic      skid_load;
    logic      out_load;
    logic      skid_clk;
    logic      out_clk;
    out_lane_t skid_lane_q;
    out_lane_t out_lane_q;

    assign skid_load = skid_take && read_valid_q[k];
    assign out_load  = out_free && (skid_any ? skid_valid_q[k] : read_valid_q[k]);

    tbu_clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_load),
      .scan_en   (scan_en),
      .gated_clk (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_lane_q <= read_lane[k];
    end

    // Reset through the gate so that out_data is never unknown
    tbu_clock_gate u_out_gate (
      .clk       (clk),
      .enable    (out_load || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      if (!rst_n) begin
        out_lane_q <= '0;
      end else begin
        out_lane_q <= skid_any ? skid_lane[k] : read_lane[k];
      end
    end

    assign skid_lane[k] = skid_lane_q;
    assign out_lane[k]  = out_lane_q;
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_lane;

  // ---- Invalidate record -------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_sent_q     <= 1'b0;
      inval_record_done <= 1'b0;
    end else begin
      if (!inval_record) begin
        record_sent_q <= 1'b0;
      end else if (record_insert) begin
        record_sent_q <= 1'b1;
      end
      inval_record_done <= out_valid_q[0] && out_ready && out_lane[0].status == ST_INVAL;
    end
  end

  // ---- Checks --------------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < TRACK_BANKS; b++) begin
        assert ($onehot0(grant[b]))
          else $error("tracker: two reads of results macro %0d", b);
      end
      assert (!(read_hold && (|results_read || record_insert)))
        else $error("tracker: pick while the read stage holds");
    end
  end

endmodule
