`timescale 1ns/1ps

// Fail flags against done in the block's RTL: tb_mbist (+run=pass) with each
// flag's rise and done's rise counted in clk edges through the hierarchy. Each
// flag and done cross to tck through their own two-flop synchroniser, each
// path bounded by one clk period without clock latency; a flag must therefore
// be up FLAG_LEAD clk cycles before done: one for the bound, one for the
// launch clocks' latency difference and the synchronisers' aperture. A flag
// that rises while done is 1 fails. RTL only: the netlists keep no such names.
module tb_mbist_lead;

  localparam int MACROS = 13;
  localparam int FLAG_LEAD = 2;

  tb_mbist u_tb ();

  int          edges = 0;
  int          rise_edge [MACROS];
  logic [MACROS-1:0] previous_fail = '0;
  logic        previous_done = 1'b0;
  int          dones = 0;
  int          lead_misses = 0;
  int          late_rises = 0;
  int          least_lead = -1;

  // counted once the core's reset has released, on the values before each edge
  always @(posedge u_tb.dut.core_clk) begin
    if (u_tb.dut.core_rst_n === 1'b1) begin
      edges++;
      for (int index = 0; index < MACROS; index++) begin
        if (u_tb.dut.macro_fail[index] === 1'b1 && previous_fail[index] !== 1'b1) begin
          rise_edge[index] = edges;
          if (previous_done === 1'b1) begin
            late_rises++;
            $display("tb_mbist_lead: MISS fail bit %0d rises at %0t, after done", index, $time);
          end
        end
      end
      if (u_tb.dut.mbist_done === 1'b1 && previous_done !== 1'b1) begin
        dones++;
        for (int index = 0; index < MACROS; index++) begin
          if (u_tb.dut.macro_fail[index] === 1'b1) begin
            $display("tb_mbist_lead: fail bit %0d up %0d clk cycles before done", index, edges - rise_edge[index]);
            if (least_lead < 0 || edges - rise_edge[index] < least_lead) begin
              least_lead = edges - rise_edge[index];
            end
            if (edges - rise_edge[index] < FLAG_LEAD) begin
              lead_misses++;
            end
          end
        end
      end
      previous_fail = u_tb.dut.macro_fail;
      previous_done = u_tb.dut.mbist_done;
    end
  end

  final begin
    if (least_lead >= 0) begin
      $display("FIGURE mbist_fail_lead_cycles %0d", least_lead);
    end
    if (dones == 1 && lead_misses == 0 && late_rises == 0) begin
      $display("tb_mbist_lead PASSED: every fail flag up at least %0d clk cycles before done", FLAG_LEAD);
    end else begin
      $display("tb_mbist_lead FAILED: %0d done rises, %0d flags less than %0d clk cycles before done, %0d after it",
               dones, lead_misses, FLAG_LEAD, late_rises);
    end
  end

endmodule
