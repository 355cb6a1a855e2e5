// ============================================================================
// ICGx1_ASAP7_75t_R.v: simulation model of the kit's clock gating cell
// ============================================================================

// Latch open while CLK is low, as the cell's own function; used only where
// the kit's cell model cannot be read by the simulator.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  /* verilator lint_off LATCH */
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & enable_latch;

endmodule
