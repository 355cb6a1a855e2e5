// ============================================================================
// tbu_pri.sv: page-request queue and page-request port
// ============================================================================

module tbu_pri
  import tbu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        page_req_valid,
  input  page_req_t   page_req,
  output logic        pri_valid,
  input  logic        pri_ready,
  output logic [63:0] pri_data
);

  // Queue word, without the generation
  typedef struct packed {
    logic                spare;
    logic                write;
    logic [VPN_W-1:0]    vpn;
    logic [CTX_W-1:0]    ctx;
    logic [STREAM_W-1:0] stream;
  } queue_word_t;

  // ---- Enqueue ----------------------------------------------------------------
  logic [4:0]                    write_ptr_q;
  logic [STREAMS-1:0][GEN_W-1:0] gen_q;
  queue_word_t                   write_word;

  always_comb begin
    write_word        = '0;
    write_word.write  = page_req.write;
    write_word.vpn    = page_req.vpn;
    write_word.ctx    = page_req.ctx;
    write_word.stream = page_req.stream;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
    end else if (page_req_valid) begin
      write_ptr_q <= write_ptr_q + 5'd1;
    end
  end

  // One request a stream is outstanding, so one generation a stream is enough
  always_ff @(posedge clk) begin
    if (page_req_valid) begin
      gen_q[page_req.stream] <= page_req.gen;
    end
  end

  // ---- Dequeue ----------------------------------------------------------------
  // The register file answers one cycle after the read; its output holds until
  // the next read, so the read stage waits there for the port register.
  logic [4:0]   read_ptr_q;
  logic         read_valid_q;
  logic         read_issue;
  logic         out_free;
  logic [45:0]  read_data;
  // verilator lint_off UNUSEDSIGNAL
  queue_word_t  read_word;
  // verilator lint_on UNUSEDSIGNAL

  assign out_free   = !pri_valid || pri_ready;
  assign read_issue = write_ptr_q != read_ptr_q && (!read_valid_q || !pri_valid);
  assign read_word  = read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr_q   <= '0;
      read_valid_q <= 1'b0;
    end else begin
      if (read_issue) begin
        read_ptr_q   <= read_ptr_q + 5'd1;
        read_valid_q <= 1'b1;
      end else if (out_free) begin
        read_valid_q <= 1'b0;
      end
    end
  end

  tbu_regfile_32x46 u_queue (
    .clk       (clk),
    .rd_enable (read_issue),
    .rd_addr   (read_ptr_q),
    .rd_data   (read_data),
    .wr_enable (page_req_valid),
    .wr_addr   (write_ptr_q),
    .wr_data   (write_word)
  );

  // ---- Port register --------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pri_valid <= 1'b0;
      pri_data  <= '0;
    end else if (read_valid_q && out_free) begin
      pri_valid <= 1'b1;
      pri_data  <= {15'd0, read_word.write, gen_q[read_word.stream], read_word.stream,
                    read_word.ctx, read_word.vpn};
    end else if (pri_ready) begin
      pri_valid <= 1'b0;
    end
  end

  // ---- Checks -----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n && page_req_valid) begin
      assert (write_ptr_q + 5'd1 != read_ptr_q)
        else $error("pri: page-request queue overflow");
    end
  end

endmodule
