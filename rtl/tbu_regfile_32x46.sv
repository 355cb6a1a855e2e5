// ============================================================================
// tbu_regfile_32x46.sv: two-port 32x46 register file wrapper
// ============================================================================

// A read of the word being written in the same cycle returns the old word.
module tbu_regfile_32x46 (
  input  logic        clk,
  input  logic        rd_enable,
  input  logic [4:0]  rd_addr,
  output logic [45:0] rd_data,
  input  logic        wr_enable,
  input  logic [4:0]  wr_addr,
  input  logic [45:0] wr_data
);

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .ren_in    (rd_enable),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wclk      (clk),
    .wen_in    (wr_enable),
    .waddr_in  (wr_addr),
    .wmask_in  ({46{1'b1}}),
    .wdata_in  (wr_data)
  );

endmodule
