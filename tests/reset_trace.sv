// ============================================================================
// reset_trace.sv: reset path of every IOTLB bank, edge by edge
// ============================================================================

// A second top beside tbu_tb, for the RTL only (make reset-trace). At each
// rising edge it prints the values sampled there: rst_n, the reset port
// register, the crossbar's reset copy, and for each bank its reset copy (r),
// the crossbar's lookup_valid (lv), the bank's lookup copy (h), res_valid
// (rv), the two way macros' enables (en) and the sequencer state (s: 0 idle,
// 5 clear wait, 6 clear). Lines start four edges before a reset and end
// eight edges after the crossbar leaves it.

`timescale 1ns/1ps

module reset_trace;

  string ring[$];
  int    after = 0;

`define RESET_TRACE_BANK(b) \
  $sformatf(" | b%0d r%b lv%b h%b rv%b en%b s%0d", b, \
            tbu_tb.dut.g_bank[b].u_tlb_bank.rst_n, \
            tbu_tb.dut.g_bank[b].u_tlb_bank.lookup_valid, \
            tbu_tb.dut.g_bank[b].u_tlb_bank.lookup_held_valid, \
            tbu_tb.dut.g_bank[b].u_tlb_bank.res_valid, \
            tbu_tb.dut.g_bank[b].u_tlb_bank.macro_enable, \
            tbu_tb.dut.g_bank[b].u_tlb_bank.state)

  always @(posedge tbu_tb.clk) begin
    string line;
    line = $sformatf("TRACE %0d rst_n%b port%b xbar%b", tbu_tb.cycle, tbu_tb.rst_n,
                     tbu_tb.dut.u_reset.rst_port_n, tbu_tb.dut.rst_xbar_n);
    line = {line, `RESET_TRACE_BANK(0), `RESET_TRACE_BANK(1), `RESET_TRACE_BANK(2), `RESET_TRACE_BANK(3)};
    line = {line, $sformatf(" | desc_ready%b out_valid%b", tbu_tb.desc_ready, tbu_tb.out_valid)};
    if (tbu_tb.armed && (tbu_tb.rst_n !== 1'b1 || tbu_tb.dut.rst_xbar_n !== 1'b1)) begin
      while (ring.size() != 0) $display("%s", ring.pop_front());
      $display("%s", line);
      after = 8;
    end else if (after > 0) begin
      $display("%s", line);
      after--;
    end else begin
      ring.push_back(line);
      if (ring.size() > 4) void'(ring.pop_front());
    end
  end

`undef RESET_TRACE_BANK

endmodule
