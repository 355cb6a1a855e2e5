// ============================================================================
// tbu_reset.sv: reset port register and pipelined distribution
// ============================================================================

module tbu_reset
  import tbu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             rst_ingress_n,
  output logic             rst_expander_n,
  output logic             rst_xbar_n,
  output logic [BANKS-1:0] rst_bank_n,
  output logic             rst_miss_n,
  output logic             rst_tracker_n,
  output logic             rst_pri_n
);

  // Port register
  logic rst_port_n;

  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
  end

  // Second stage, one copy a unit
  always_ff @(posedge clk) begin
    rst_ingress_n  <= rst_port_n;
    rst_expander_n <= rst_port_n;
    rst_xbar_n     <= rst_port_n;
    rst_bank_n     <= {BANKS{rst_port_n}};
    rst_miss_n     <= rst_port_n;
    rst_tracker_n  <= rst_port_n;
    rst_pri_n      <= rst_port_n;
  end

endmodule
