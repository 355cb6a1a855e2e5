// ============================================================================
// tbu_regfile_64x64.sv: two-port 64x64 register file wrapper
// ============================================================================

// A read of the word being written in the same cycle returns the old word.
module tbu_regfile_64x64 (
  input  logic        clk,
  input  logic        rd_enable,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_enable,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_mask,
  input  logic [63:0] wr_data
);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (rd_enable),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_enable),
    .waddr_in  (wr_addr),
    .wmask_in  (wr_mask),
    .wdata_in  (wr_data)
  );

endmodule
