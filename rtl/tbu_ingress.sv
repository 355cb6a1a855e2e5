// ============================================================================
// tbu_ingress.sv: descriptor port, context table and invalidate sequencer
// ============================================================================

module tbu_ingress
  import tbu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // ---- Descriptor port -----------------------------------------------------
  input  logic                     desc_valid,
  output logic                     desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]             desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // ---- Expander ------------------------------------------------------------
  output logic                     desc_push_valid,
  output desc_t                    desc_push,
  input  logic [STREAMS-1:0]       slot_free,

  // ---- Tracker -------------------------------------------------------------
  output logic                     resolve_valid,
  output resolve_t                 resolve,
  output logic [STREAMS*GEN_W-1:0] stream_gen,

  // ---- Invalidate and clearing ---------------------------------------------
  output logic                     inval_hold,
  output logic                     inval_requeue,
  output logic                     inval_record,
  input  logic                     inval_record_done,
  output logic                     scrub_start,
  input  logic [BANKS-1:0]         bank_scrub_busy,
  input  logic                     walk_scrub_busy,
  input  logic                     xbar_idle,
  input  logic                     miss_idle,
  input  logic                     tracker_idle
);

  // ---- Packet bodies -------------------------------------------------------
  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [2:0]          size_log2;
    logic [COUNT_W-1:0]  count;
    logic [STRIDE_W-1:0] stride;
    logic [IOVA_W-1:0]   base;
  } desc_body_t;

  typedef struct packed {
    logic [GEN_W-1:0] gen;
    logic             write;
    logic [CTX_W-1:0] ctx;
  } context_t;

  typedef struct packed {
    logic [GEN_W-1:0] gen;
    logic             success;
    logic [VPN_W-1:0] vpn;
  } resolve_body_t;

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic                          port_valid;
  logic [1:0]                    port_kind;
  logic [STREAM_W-1:0]           port_stream;
  logic [$bits(desc_body_t)-1:0] port_body;
  logic                          port_take;
  logic                          port_consumed;

  assign port_take = desc_valid && desc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (port_take) begin
      port_valid <= 1'b1;
    end else if (port_consumed) begin
      port_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (port_take) begin
      port_kind   <= desc_data[127:126];
      port_stream <= desc_data[125:122];
      port_body   <= desc_data[$bits(desc_body_t)-1:0];
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  desc_body_t          port_desc;
  context_t            port_context;
  resolve_body_t       port_resolve;
  logic                port_drop;
  logic                port_is_desc;
  logic                port_waits;
  logic [STRIDE_W+1:0] stride_triple;

  assign port_desc    = desc_body_t'(port_body);
  assign port_context = context_t'(port_body[$bits(context_t)-1:0]);
  assign port_resolve = resolve_body_t'(port_body[$bits(resolve_body_t)-1:0]);

  assign port_drop    = (port_desc.count == '0) || (port_desc.size_log2 == 3'd7);
  assign port_is_desc = port_valid && (port_kind == PKT_DESC);

  // A descriptor waits for a free slot of its stream, other packets go at once
  assign port_waits      = port_is_desc && !port_drop && !slot_free[port_stream];
  assign port_consumed   = port_valid && !port_waits;
  assign desc_push_valid = port_is_desc && !port_drop && slot_free[port_stream];

  // ---- Context table -------------------------------------------------------
  context_t context_table [STREAMS];

  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst_n) begin
        context_table[s] <= '0;
      end else if (port_valid && (port_kind == PKT_CONTEXT) && (port_stream == STREAM_W'(s))) begin
        context_table[s] <= port_context;
      end
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      stream_gen[s*GEN_W +: GEN_W] = context_table[s].gen;
    end
  end

  // ---- Descriptor push -----------------------------------------------------
  assign stride_triple = {2'b00, port_desc.stride} + {1'b0, port_desc.stride, 1'b0};

  assign desc_push.stream    = port_stream;
  assign desc_push.base      = port_desc.base;
  assign desc_push.stride1   = IOVA_W'(port_desc.stride);
  assign desc_push.stride2   = IOVA_W'({port_desc.stride, 1'b0});
  assign desc_push.stride3   = IOVA_W'(stride_triple);
  assign desc_push.stride4   = IOVA_W'({port_desc.stride, 2'b00});
  assign desc_push.count     = port_desc.count;
  assign desc_push.size_log2 = port_desc.size_log2;
  assign desc_push.tag       = port_desc.tag;
  assign desc_push.ctx       = context_table[port_stream].ctx;
  assign desc_push.write     = context_table[port_stream].write;

  // ---- Resolution ----------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolve_valid <= 1'b0;
    end else begin
      resolve_valid <= port_valid && (port_kind == PKT_RESOLVE);
    end
  end

  always_ff @(posedge clk) begin
    resolve.stream  <= port_stream;
    resolve.gen     <= port_resolve.gen;
    resolve.vpn     <= port_resolve.vpn;
    resolve.success <= port_resolve.success;
  end

  // ==========================================================================
  // Invalidate sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    INVAL_IDLE,
    INVAL_DRAIN,
    INVAL_REQUEUE,
    INVAL_SCRUB,
    INVAL_CLEAR,
    INVAL_RECORD
  } inval_state_t;

  inval_state_t inval_state;
  inval_state_t inval_state_next;
  logic [2:0]   inval_wait;
  logic         scrub_busy;
  logic         all_idle;

  assign scrub_busy = (|bank_scrub_busy) || walk_scrub_busy;
  assign all_idle   = xbar_idle && miss_idle && tracker_idle;

  // The idle outputs are trusted four cycles after the hold rises, and
  // scrub_busy two cycles after scrub_start, to cover their own latency.
  always_comb begin
    inval_state_next = inval_state;
    case (inval_state)
      INVAL_IDLE: begin
        if (port_valid && (port_kind == PKT_INVAL)) begin
          inval_state_next = INVAL_DRAIN;
        end
      end
      INVAL_DRAIN: begin
        if ((inval_wait == 3'd4) && all_idle) begin
          inval_state_next = INVAL_REQUEUE;
        end
      end
      INVAL_REQUEUE: begin
        inval_state_next = INVAL_SCRUB;
      end
      INVAL_SCRUB: begin
        inval_state_next = INVAL_CLEAR;
      end
      INVAL_CLEAR: begin
        if ((inval_wait == 3'd2) && !scrub_busy) begin
          inval_state_next = INVAL_RECORD;
        end
      end
      INVAL_RECORD: begin
        if (inval_record_done) begin
          inval_state_next = INVAL_IDLE;
        end
      end
      default: begin
        inval_state_next = INVAL_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inval_state   <= INVAL_IDLE;
      inval_wait    <= '0;
      inval_hold    <= 1'b0;
      inval_requeue <= 1'b0;
      scrub_start   <= 1'b0;
      inval_record  <= 1'b0;
    end else begin
      inval_state   <= inval_state_next;
      inval_hold    <= (inval_state_next != INVAL_IDLE);
      inval_requeue <= (inval_state_next == INVAL_REQUEUE);
      scrub_start   <= (inval_state_next == INVAL_SCRUB);
      inval_record  <= (inval_state_next == INVAL_RECORD);

      if (inval_state_next != inval_state) begin
        inval_wait <= '0;
      end else if ((inval_state == INVAL_DRAIN) && (inval_wait != 3'd4)) begin
        inval_wait <= inval_wait + 3'd1;
      end else if ((inval_state == INVAL_CLEAR) && (inval_wait != 3'd2)) begin
        inval_wait <= inval_wait + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Ready
  // ==========================================================================

  // desc_ready is a register, so the port register must be known to be free
  // one cycle ahead. A packet arriving now leaves in the next cycle unless it
  // is an invalidate, or a descriptor whose stream has no free slot or is
  // pushed to in this cycle. The second slot of such a stream cannot be seen
  // here, so the port takes a one-cycle pause.
  /* verilator lint_off UNUSEDSIGNAL */
  desc_body_t          incoming_desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]          incoming_kind;
  logic [STREAM_W-1:0] incoming_stream;
  logic                incoming_drop;
  logic                incoming_after_push;
  logic                incoming_slot_sure;
  logic                incoming_leaves;
  logic                port_free_next;

  assign incoming_desc   = desc_body_t'(desc_data[$bits(desc_body_t)-1:0]);
  assign incoming_kind   = desc_data[127:126];
  assign incoming_stream = desc_data[125:122];
  assign incoming_drop   = (incoming_desc.count == '0) || (incoming_desc.size_log2 == 3'd7);

  assign incoming_after_push = desc_push_valid && (desc_push.stream == incoming_stream);
  assign incoming_slot_sure  = slot_free[incoming_stream] && !incoming_after_push;

  always_comb begin
    case (incoming_kind)
      PKT_CONTEXT: incoming_leaves = 1'b1;
      PKT_RESOLVE: incoming_leaves = 1'b1;
      PKT_DESC:    incoming_leaves = incoming_drop || incoming_slot_sure;
      default:     incoming_leaves = 1'b0;
    endcase
  end

  assign port_free_next = port_take ? incoming_leaves : (!port_valid || port_consumed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= port_free_next && !scrub_busy && (inval_state_next == INVAL_IDLE);
    end
  end

  // ---- Checks --------------------------------------------------------------
  a_port_no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    port_take |-> (!port_valid || port_consumed));

  a_inval_from_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (port_valid && (port_kind == PKT_INVAL)) |-> (inval_state == INVAL_IDLE));

endmodule
