// ============================================================================
// reset_x_tb.sv: control outputs known through and after reset
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // rst_n is low at the shortest reset of interface section 10, three rising
  // edges; the units take it from the third
  localparam realtime PERIOD = 1.176ns;
  localparam int      RESET_EDGES = 3;
  localparam int      FIRST_CHECKED = 3;
  localparam int      AFTER_EDGES = 400;

  // ---- Block with every input held --------------------------------------------
  logic clk   = 1'b0;
  logic rst_n = 1'b1;
  logic ready = 1'b1;

  logic         desc_ready, axi_arvalid, axi_rready, ptw_req_valid, ptw_rsp_ready, pri_valid;
  logic [3:0]   out_valid;
  logic [287:0] out_data;
  logic [39:0]  axi_araddr;
  logic [3:0]   axi_arid, axi_arcache;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize, axi_arprot;
  logic [1:0]   axi_arburst;
  logic [63:0]  ptw_req_data, pri_data;
  logic [15:0]  scan_out;

  tbu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .desc_valid    (1'b0),
    .desc_ready    (desc_ready),
    .desc_data     (128'd0),
    .out_valid     (out_valid),
    .out_ready     (ready),
    .out_data      (out_data),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (ready),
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
    .ptw_req_ready (ready),
    .ptw_req_data  (ptw_req_data),
    .ptw_rsp_valid (1'b0),
    .ptw_rsp_ready (ptw_rsp_ready),
    .ptw_rsp_data  (64'd0),
    .pri_valid     (pri_valid),
    .pri_ready     (ready),
    .pri_data      (pri_data),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ---- Control outputs ----------------------------------------------------------
  localparam int OUTPUTS = 7;
  localparam string NAMES [OUTPUTS] = '{"desc_ready", "out_valid", "axi_arvalid", "axi_rready",
                                        "ptw_req_valid", "ptw_rsp_ready", "pri_valid"};

  function automatic logic [3:0] control(int index);
    case (index)
      0:       return {3'b000, desc_ready};
      1:       return out_valid;
      2:       return {3'b000, axi_arvalid};
      3:       return {3'b000, axi_rready};
      4:       return {3'b000, ptw_req_valid};
      5:       return {3'b000, ptw_rsp_ready};
      default: return {3'b000, pri_valid};
    endcase
  endfunction

  // ---- Checker ------------------------------------------------------------------
  // Edges count from the fall of rst_n. Each output is sampled twice a cycle,
  // at the falling edge and a quarter period before the next rising edge.
  int  edges = 0;
  bit  checking = 1'b0;
  int  unknown [OUTPUTS];
  int  unknown_at_start = 0;
  int  first_unknown [OUTPUTS];
  int  rise_edge [OUTPUTS];

  always @(posedge clk) edges++;

  task automatic sample();
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control(index))) begin
        if (unknown[index] == 0) first_unknown[index] = edges;
        unknown[index]++;
      end else if (rise_edge[index] < 0 && control(index) != 0 && edges > RESET_EDGES) begin
        rise_edge[index] = edges;
      end
    end
  endtask

  // The check means little unless the outputs start unknown
  always @(negedge clk) begin
    if (edges == 1) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        unknown_at_start += $isunknown(control(index));
      end
    end
  end

  always @(negedge clk) begin
    if (checking) begin
      sample();
      #(PERIOD / 4);
      sample();
    end
  end

  // ---- Reset sequence -------------------------------------------------------------
  initial begin
    automatic int failures = 0;

    foreach (rise_edge[index]) rise_edge[index] = -1;

    // Ready inputs held high clear an unreset valid register through its
    // handshake, so the check also runs with them held low
    if ($test$plusargs("ready=0")) ready = 1'b0;

    // The block starts from its unknown state, and rst_n falls before the
    // first rising edge
    #(PERIOD / 4) rst_n = 1'b0;
    wait (edges == FIRST_CHECKED);
    checking = 1'b1;
    wait (edges == RESET_EDGES);
    #(PERIOD / 4) rst_n = 1'b1;
    wait (edges == RESET_EDGES + AFTER_EDGES);
    @(negedge clk);
    checking = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        failures++;
        $display("FAIL  %s unknown in %0d samples, the first after edge %0d (rst_n rises after edge %0d)",
                 NAMES[index], unknown[index], first_unknown[index], RESET_EDGES);
      end else if (rise_edge[index] >= 0) begin
        $display("pass  %s known from edge %0d, first high after edge %0d",
                 NAMES[index], FIRST_CHECKED, rise_edge[index]);
      end else begin
        $display("pass  %s known from edge %0d, low throughout", NAMES[index], FIRST_CHECKED);
      end
    end

    if (unknown_at_start == 0) begin
      failures++;
      $display("FAIL  no control output is unknown after edge 1, so the start state was not unknown");
    end else begin
      $display("pass  %0d of %0d control outputs unknown after edge 1", unknown_at_start, OUTPUTS);
    end

    if (failures) begin
      $error("reset_x_tb: %0d failures", failures);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS  edges %0d to %0d after the fall of rst_n, ready inputs at %b",
               FIRST_CHECKED, RESET_EDGES + AFTER_EDGES, ready);
    end
    $finish;
  end

endmodule
