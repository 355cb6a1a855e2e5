// ============================================================================
// tbu.sv: gather translation unit, top level
// ============================================================================

module tbu
  import tbu_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // ---- Descriptor stream, west --------------------------------------------
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // ---- Translated output, east ----------------------------------------------
  output logic [3:0]   out_valid,
  input  logic         out_ready,
  output logic [287:0] out_data,

  // ---- AXI4 read port, east ---------------------------------------------------
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // ---- Walker link, north ---------------------------------------------------------
  output logic         ptw_req_valid,
  input  logic         ptw_req_ready,
  output logic [63:0]  ptw_req_data,
  input  logic         ptw_rsp_valid,
  output logic         ptw_rsp_ready,
  input  logic [63:0]  ptw_rsp_data,

  // ---- Page requests, north -----------------------------------------------------------
  output logic         pri_valid,
  input  logic         pri_ready,
  output logic [63:0]  pri_data,

  // ---- Scan, south ------------------------------------------------------------------------
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---- Size check ----------------------------------------------------------------------
  // Lane i carries only tracker slots with slot mod 4 = i; another LANES needs
  // completion queues in front of the tracker banks, which are not built.
  if (LANES != 4) begin : g_lanes_unsupported
    $fatal(1, "tbu: LANES = %0d is not supported, only 4", LANES);
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---- Reset distribution ------------------------------------------------------------------
  logic rst_ingress_n;
  logic rst_expander_n;
  logic rst_xbar_n;
  logic [BANKS-1:0] rst_bank_n;
  logic rst_miss_n;
  logic rst_tracker_n;
  logic rst_pri_n;

  tbu_reset u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_ingress_n    (rst_ingress_n),
    .rst_expander_n   (rst_expander_n),
    .rst_xbar_n       (rst_xbar_n),
    .rst_bank_n       (rst_bank_n),
    .rst_miss_n       (rst_miss_n),
    .rst_tracker_n    (rst_tracker_n),
    .rst_pri_n        (rst_pri_n)
  );

  // ---- Unit interconnect ---------------------------------------------------------------------
  logic                 desc_push_valid;
  desc_t                desc_push;
  logic [STREAMS-1:0]   slot_free;

  logic                 resolve_valid;
  resolve_t             resolve;
  logic [STREAMS*GEN_W-1:0] stream_gen;

  logic                 inval_hold;
  logic                 inval_requeue;
  logic                 inval_record;
  logic                 inval_record_done;
  logic                 scrub_start;
  logic [BANKS-1:0]     bank_scrub_busy;
  logic                 walk_scrub_busy;

  logic                 xbar_idle;
  logic                 miss_idle;
  logic                 tracker_idle;

  logic [LANES-1:0]     alloc_valid;
  alloc_t [LANES-1:0]   alloc;

  logic [TRACK_BANKS-1:0] reissue_valid;
  entry_t [TRACK_BANKS-1:0] reissue;
  logic [TRACK_BANKS-1:0] reissue_ready;
  logic                 retry_allowed;

  logic [LANES-1:0]     lane_valid;
  lane_req_t [LANES-1:0] lane_req;
  logic [LANES-1:0]     lane_ready;

  logic [BANKS-1:0]     lookup_valid;
  lookup_t [BANKS-1:0]  lookup;
  logic [BANKS-1:0]     lookup_ready;
  logic [BANKS-1:0]     bank_res_valid;
  bank_res_t [BANKS-1:0] bank_res;

  logic [LANES-1:0]     comp_valid;
  comp_t [LANES-1:0]    comp;
  logic [LANES-1:0]     replay_hold;

  logic [LANES-1:0]     verdict_valid;
  verdict_t [LANES-1:0] verdict;
  logic                 done_valid;
  done_t                done;
  logic [TRACK_BANKS-1:0] replay_valid;
  logic [TRACK_BANKS-1:0][MISS_W-1:0] replay_index;
  outcome_t [TRACK_BANKS-1:0] replay_outcome;

  logic [BANKS-1:0]     fill_valid;
  fill_t [BANKS-1:0]    fill;
  logic [BANKS-1:0]     fill_ready;

  logic [STREAMS-1:0]   released;

  logic                 page_req_valid;
  page_req_t            page_req;

  // ---- Ingress ----------------------------------------------------------------------------------
  tbu_ingress u_ingress (
    .clk                (clk),
    .rst_n              (rst_ingress_n),
    .desc_valid         (desc_valid),
    .desc_ready         (desc_ready),
    .desc_data          (desc_data),
    .desc_push_valid    (desc_push_valid),
    .desc_push          (desc_push),
    .slot_free          (slot_free),
    .resolve_valid      (resolve_valid),
    .resolve            (resolve),
    .stream_gen         (stream_gen),
    .inval_hold         (inval_hold),
    .inval_requeue      (inval_requeue),
    .inval_record       (inval_record),
    .inval_record_done  (inval_record_done),
    .scrub_start        (scrub_start),
    .bank_scrub_busy    (bank_scrub_busy),
    .walk_scrub_busy    (walk_scrub_busy),
    .xbar_idle          (xbar_idle),
    .miss_idle          (miss_idle),
    .tracker_idle       (tracker_idle)
  );

  // ---- Expander ---------------------------------------------------------------------------------
  tbu_expander #(
    .LANES (LANES)
  ) u_expander (
    .clk                (clk),
    .rst_n              (rst_expander_n),
    .scan_en            (scan_en),
    .desc_push_valid    (desc_push_valid),
    .desc_push          (desc_push),
    .slot_free          (slot_free),
    .inval_hold         (inval_hold),
    .released           (released),
    .alloc_valid        (alloc_valid),
    .alloc              (alloc),
    .reissue_valid      (reissue_valid),
    .reissue            (reissue),
    .reissue_ready      (reissue_ready),
    .lane_valid         (lane_valid),
    .lane_req           (lane_req),
    .lane_ready         (lane_ready)
  );

  // ---- Crossbar -----------------------------------------------------------------------------------
  tbu_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk                (clk),
    .rst_n              (rst_xbar_n),
    .scan_en            (scan_en),
    .lane_valid         (lane_valid),
    .lane_req           (lane_req),
    .lane_ready         (lane_ready),
    .lookup_valid       (lookup_valid),
    .lookup             (lookup),
    .lookup_ready       (lookup_ready),
    .bank_res_valid     (bank_res_valid),
    .bank_res           (bank_res),
    .replay_hold        (replay_hold),
    .comp_valid         (comp_valid),
    .comp               (comp),
    .idle               (xbar_idle)
  );

  // ---- IOTLB banks ----------------------------------------------------------------------------------
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    tbu_tlb_bank u_tlb_bank (
      .clk              (clk),
      .rst_n            (rst_bank_n[bank]),
      .scan_en          (scan_en),
      .lookup_valid     (lookup_valid[bank]),
      .lookup           (lookup[bank]),
      .lookup_ready     (lookup_ready[bank]),
      .res_valid        (bank_res_valid[bank]),
      .res              (bank_res[bank]),
      .fill_valid       (fill_valid[bank]),
      .fill             (fill[bank]),
      .fill_ready       (fill_ready[bank]),
      .scrub_start      (scrub_start),
      .scrub_busy       (bank_scrub_busy[bank])
    );
  end

  // ---- Miss handling ------------------------------------------------------------------------------------
  tbu_miss #(
    .LANES (LANES)
  ) u_miss (
    .clk                (clk),
    .rst_n              (rst_miss_n),
    .scan_en            (scan_en),
    .comp_valid         (comp_valid),
    .comp               (comp),
    .verdict_valid      (verdict_valid),
    .verdict            (verdict),
    .done_valid         (done_valid),
    .done               (done),
    .replay_valid       (replay_valid),
    .replay_index       (replay_index),
    .replay_outcome     (replay_outcome),
    .retry_allowed      (retry_allowed),
    .fill_valid         (fill_valid),
    .fill               (fill),
    .fill_ready         (fill_ready),
    .scrub_start        (scrub_start),
    .scrub_busy         (walk_scrub_busy),
    .idle               (miss_idle),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_araddr         (axi_araddr),
    .axi_arid           (axi_arid),
    .axi_arlen          (axi_arlen),
    .axi_arsize         (axi_arsize),
    .axi_arburst        (axi_arburst),
    .axi_arcache        (axi_arcache),
    .axi_arprot         (axi_arprot),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_rdata          (axi_rdata),
    .axi_rid            (axi_rid),
    .axi_rresp          (axi_rresp),
    .axi_rlast          (axi_rlast),
    .ptw_req_valid      (ptw_req_valid),
    .ptw_req_ready      (ptw_req_ready),
    .ptw_req_data       (ptw_req_data),
    .ptw_rsp_valid      (ptw_rsp_valid),
    .ptw_rsp_ready      (ptw_rsp_ready),
    .ptw_rsp_data       (ptw_rsp_data)
  );

  // ---- Reorder tracker ----------------------------------------------------------------------------------
  tbu_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_tracker_n),
    .scan_en            (scan_en),
    .alloc_valid        (alloc_valid),
    .alloc              (alloc),
    .comp_valid         (comp_valid),
    .comp               (comp),
    .replay_hold        (replay_hold),
    .verdict_valid      (verdict_valid),
    .verdict            (verdict),
    .done_valid         (done_valid),
    .done               (done),
    .replay_valid       (replay_valid),
    .replay_index       (replay_index),
    .replay_outcome     (replay_outcome),
    .retry_allowed      (retry_allowed),
    .reissue_valid      (reissue_valid),
    .reissue            (reissue),
    .reissue_ready      (reissue_ready),
    .released           (released),
    .resolve_valid      (resolve_valid),
    .resolve            (resolve),
    .stream_gen         (stream_gen),
    .page_req_valid     (page_req_valid),
    .page_req           (page_req),
    .inval_hold         (inval_hold),
    .inval_requeue      (inval_requeue),
    .inval_record       (inval_record),
    .inval_record_done  (inval_record_done),
    .idle               (tracker_idle),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data)
  );

  // ---- Page-request queue ------------------------------------------------------------------------------------
  tbu_pri u_pri (
    .clk                (clk),
    .rst_n              (rst_pri_n),
    .page_req_valid     (page_req_valid),
    .page_req           (page_req),
    .pri_valid          (pri_valid),
    .pri_ready          (pri_ready),
    .pri_data           (pri_data)
  );

endmodule
