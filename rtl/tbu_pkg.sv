// ============================================================================
// tbu_pkg.sv: sizes, field layouts and unit interface types
// ============================================================================

package tbu_pkg;

  // ---- Sizes -----------------------------------------------------------------
  localparam int STREAMS      = 16;
  localparam int SLOTS        = 16;
  localparam int BANKS        = 4;
  localparam int TRACK_BANKS  = 4;
  localparam int SETS         = 256;
  localparam int MISS_ENTRIES = 16;
  localparam int MISS_PER_STREAM = 4;
  localparam int QUIET_CYCLES = 4096;

  localparam int IOVA_W  = 44;
  localparam int VPN_W   = 32;
  localparam int PPN_W   = 28;
  localparam int PA_W    = 40;
  localparam int CTX_W   = 8;
  localparam int GEN_W   = 4;
  localparam int TAG_W   = 8;
  localparam int LEN_W   = 7;
  localparam int COUNT_W = 16;
  localparam int STRIDE_W = 32;
  localparam int STREAM_W = 4;
  localparam int SLOT_W  = 4;
  localparam int MISS_W  = 4;

  // ---- Descriptor port packets -------------------------------------------------
  localparam logic [1:0] PKT_DESC    = 2'd0;
  localparam logic [1:0] PKT_CONTEXT = 2'd1;
  localparam logic [1:0] PKT_RESOLVE = 2'd2;
  localparam logic [1:0] PKT_INVAL   = 2'd3;

  // ---- Output lane status --------------------------------------------------------
  localparam logic [1:0] ST_OK     = 2'd0;
  localparam logic [1:0] ST_FAULT  = 2'd1;
  localparam logic [1:0] ST_ABORT  = 2'd2;
  localparam logic [1:0] ST_INVAL  = 2'd3;

  // ---- Walk outcome ----------------------------------------------------------------
  localparam logic [1:0] WALK_OK    = 2'd0;
  localparam logic [1:0] WALK_FAULT = 2'd1;
  localparam logic [1:0] WALK_ABORT = 2'd2;

  // ---- Permissions -------------------------------------------------------------------
  typedef struct packed {
    logic write;
    logic read;
  } perm_t;

  // Bank hash and IOTLB set index, shared by xbar, tlb_bank, miss and the model
  function automatic logic [1:0] bank_of(input logic [VPN_W-1:0] vpn);
    bank_of = vpn[1:0] ^ vpn[11:10];
  endfunction

  function automatic logic [7:0] set_of(input logic [VPN_W-1:0] vpn);
    set_of = vpn[9:2];
  endfunction

  // ---- Ingress to expander: one decoded descriptor ----------------------------------
  typedef struct packed {
    logic [STREAM_W-1:0]   stream;
    logic [IOVA_W-1:0]     base;
    logic [IOVA_W-1:0]     stride1;
    logic [IOVA_W-1:0]     stride2;
    logic [IOVA_W-1:0]     stride3;
    logic [IOVA_W-1:0]     stride4;
    logic [COUNT_W-1:0]    count;
    logic [2:0]            size_log2;
    logic [TAG_W-1:0]      tag;
    logic [CTX_W-1:0]      ctx;
    logic                  write;
  } desc_t;

  // ---- Ingress to tracker: page-request resolution ------------------------------------
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [GEN_W-1:0]    gen;
    logic [VPN_W-1:0]    vpn;
    logic                success;
  } resolve_t;

  // ---- Expander to tracker: entry allocation, one a lane -----------------------------
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [SLOT_W-1:0]   slot;
    logic                write;
  } alloc_t;

  // ---- Tracker to expander: reissue of one entry, one a tracker bank -----------------
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [SLOT_W-1:0]   slot;
  } entry_t;

  // ---- Metadata macro word (tracker entry, written at allocation) ---------------------
  typedef struct packed {
    logic [63-VPN_W-CTX_W-1:0] spare;
    logic [CTX_W-1:0]          ctx;
    logic [VPN_W-1:0]          vpn;
    logic                      write;
  } meta_t;

  // ---- Expander to xbar: one lookup request a lane ------------------------------------
  // A reissue carries only stream, slot, ctx, vpn and write; its side fields are
  // already in the results macro.
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [SLOT_W-1:0]   slot;
    logic [CTX_W-1:0]    ctx;
    logic [VPN_W-1:0]    vpn;
    logic                write;
    logic                reissue;
    logic [11:0]         offset;
    logic [LEN_W-1:0]    len;
    logic                last;
    logic                more;
    logic [TAG_W-1:0]    tag;
  } lane_req_t;

  // ---- Xbar to tlb_bank: lookup -------------------------------------------------------
  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [VPN_W-1:0] vpn;
  } lookup_t;

  // ---- Tlb_bank to xbar: lookup result, two cycles after the request --------------------
  typedef struct packed {
    logic             hit;
    perm_t            perm;
    logic [PPN_W-1:0] ppn;
  } bank_res_t;

  // ---- Xbar to tracker and miss: completion, one a lane ------------------------------
  // hit is set only when the page was found and allows the element's access.
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [SLOT_W-1:0]   slot;
    logic                hit;
    logic [PPN_W-1:0]    ppn;
    logic [CTX_W-1:0]    ctx;
    logic [VPN_W-1:0]    vpn;
    logic                write;
    logic                reissue;
    logic [11:0]         offset;
    logic [LEN_W-1:0]    len;
    logic                last;
    logic                more;
    logic [TAG_W-1:0]    tag;
  } comp_t;

  // ---- Miss to tracker: verdict on a missed completion, one a lane ---------------------
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [SLOT_W-1:0]   slot;
    logic                accept;
    logic [MISS_W-1:0]   index;
  } verdict_t;

  // ---- Miss to tracker: a miss-table entry has its outcome -----------------------------
  typedef struct packed {
    logic [MISS_W-1:0] index;
  } done_t;

  // ---- Miss to tracker: outcome of one miss-table entry, read by index -----------------
  typedef struct packed {
    logic [1:0]       status;
    perm_t            perm;
    logic [PPN_W-1:0] ppn;
    logic [CTX_W-1:0] ctx;
    logic [VPN_W-1:0] vpn;
  } outcome_t;

  // ---- Miss to tlb_bank: IOTLB fill ----------------------------------------------------
  typedef struct packed {
    logic [CTX_W-1:0] ctx;
    logic [VPN_W-1:0] vpn;
    perm_t            perm;
    logic [PPN_W-1:0] ppn;
  } fill_t;

  // ---- Tracker to pri: page request --------------------------------------------------
  typedef struct packed {
    logic [STREAM_W-1:0] stream;
    logic [CTX_W-1:0]    ctx;
    logic [VPN_W-1:0]    vpn;
    logic                write;
    logic [GEN_W-1:0]    gen;
  } page_req_t;

  // ---- Results macro word (tracker entry) --------------------------------------------
  typedef struct packed {
    logic [63-59:0]   spare;
    logic [PPN_W-1:0] ppn;
    logic [1:0]       status;
    logic [11:0]      offset;
    logic [LEN_W-1:0] len;
    logic             last;
    logic             more;
    logic [TAG_W-1:0] tag;
  } result_t;

  // ---- Output lane, 72 bits ------------------------------------------------------------
  typedef struct packed {
    logic [8:0]          reserved;
    logic [LEN_W-1:0]    len;
    logic                more;
    logic                last;
    logic [1:0]          status;
    logic [TAG_W-1:0]    tag;
    logic [STREAM_W-1:0] stream;
    logic [PA_W-1:0]     pa;
  } out_lane_t;

endpackage
