// ============================================================================
// scan_shift_tb.sv: shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 16;
  localparam realtime PERIOD = 10ns;
  localparam int      STAGGER = 16;

  // ---- Block in shift mode --------------------------------------------------
  logic                clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  logic         desc_ready, axi_arvalid, axi_rready, ptw_req_valid, ptw_rsp_ready, pri_valid;
  logic [3:0]   out_valid;
  logic [287:0] out_data;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid, axi_arcache;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize, axi_arprot;
  logic [1:0]   axi_arburst;
  logic [63:0]  ptw_req_data, pri_data;

  tbu dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (128'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_data      (out_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b1),
    .axi_araddr    (axi_araddr),
    .axi_arid      (axi_arid),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (128'd0),
    .axi_rid       (4'd0),
    .axi_rresp     (2'd0),
    .axi_rlast     (1'b1),
    .ptw_req_valid (ptw_req_valid),
    .ptw_req_ready (1'b1),
    .ptw_req_data  (ptw_req_data),
    .ptw_rsp_valid (1'b0),
    .ptw_rsp_ready (ptw_rsp_ready),
    .ptw_rsp_data  (64'd0),
    .pri_valid     (pri_valid),
    .pri_ready     (1'b1),
    .pri_data      (pri_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ---- Lengths and run size -------------------------------------------------
  int length [CHAINS];
  int limit;
  int segment;
  int cycles;

  // ---- Patterns ---------------------------------------------------------------
  // Each segment flushes the chain for the longest length accepted, then
  // sends a marker at a time that differs by chain, so that crossed chains
  // show as wrong lengths. Segment 0 holds a walking one, segment 1 a walking
  // zero and segment 2 random bits.
  bit   stimulus [CHAINS][];
  logic response [CHAINS][];

  function automatic bit pattern(int chain, int cycle, ref bit [31:0] state);
    int marker = limit + STAGGER * chain;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    if (cycle < segment) begin
      return cycle == marker;
    end else if (cycle < 2 * segment) begin
      return cycle - segment != marker;
    end
    return state[0];
  endfunction

  // First cycle after the marker at which the output leaves its flushed value
  function automatic int arrival(int chain, int start);
    int marker = start + limit + STAGGER * chain;
    for (int cycle = marker + 1; cycle < start + segment; cycle++) begin
      if (response[chain][cycle] !== response[chain][marker]) begin
        return cycle - marker;
      end
    end
    return -1;
  endfunction

  // ---- Run ----------------------------------------------------------------------
  int failures = 0;

  task automatic fail(string text);
    failures++;
    $display("FAIL  %s", text);
  endtask

  function automatic string delay(int cycles);
    return (cycles < 0) ? "never arrives" : $sformatf("arrives after %0d cycles", cycles);
  endfunction

  initial begin
    automatic bit [31:0] state;
    automatic int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift_tb: no +length_%0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = longest + 64;
    end
    segment = 2 * limit + STAGGER * CHAINS;
    cycles  = 3 * segment + limit;

    for (int chain = 0; chain < CHAINS; chain++) begin
      stimulus[chain] = new[cycles];
      response[chain] = new[cycles];
      state = 32'h9e37_79b9 ^ chain;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        stimulus[chain][cycle] = pattern(chain, cycle, state);
      end
    end

    // Sample before the new bit goes in; the data of cycle n is captured at
    // the next rising edge and leaves the chain L edges later
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end

    // ---- Checks -----------------------------------------------------------------
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int   one     = arrival(chain, 0);
      automatic int   zero    = arrival(chain, segment);
      automatic int   size    = length[chain];
      automatic logic flushed = response[chain][limit + STAGGER * chain];
      automatic int   wrong   = 0;
      automatic int   first   = -1;

      if (one != size) begin
        fail($sformatf("chain %0d: walking one %s, the chain has %0d flops", chain, delay(one), size));
      end
      if (zero != size) begin
        fail($sformatf("chain %0d: walking zero %s, the chain has %0d flops", chain, delay(zero), size));
      end
      if (flushed !== 1'(size % 2)) begin
        fail($sformatf("chain %0d: zeros leave as %b after %0d flops, expected %0d",
                       chain, flushed, size, size % 2));
      end

      for (int cycle = size; cycle < cycles; cycle++) begin
        if (response[chain][cycle] !== (stimulus[chain][cycle - size] ^ 1'(size % 2))) begin
          wrong++;
          if (first < 0) first = cycle;
        end
      end
      if (wrong) begin
        fail($sformatf("chain %0d: %0d of %0d bits wrong, the first at cycle %0d (%b)",
                       chain, wrong, cycles - size, first, response[chain][first]));
      end else begin
        $display("pass  chain %0d: %0d flops, %0d bits back %s", chain, size, cycles - size,
                 (size % 2) ? "inverted" : "true");
      end
    end

    if (failures) begin
      $error("scan_shift_tb: %0d failures", failures);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS  %0d chains, %0d cycles", CHAINS, cycles);
    end
    $finish;
  end

endmodule
