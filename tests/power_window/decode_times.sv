// Bound into tdec_seq for the run that measures the power window: prints the
// time of each decode's LOAD and of its return to IDLE from PACKET, in ns of
// the run. The bind names the states, so the sequencer's encoding may change.
`timescale 1ns/1ps
module decode_times (
  input logic clk,
  input logic rst_n,
  input logic load,
  input logic packet,
  input logic idle
);
  logic was_packet = 1'b0;
  logic was_load = 1'b0;
  always @(posedge clk) begin
    if (rst_n) begin
      if (load && !was_load) begin
        $display("DECODE_LOAD_NS %0.3f", $realtime);
      end
      if (idle && was_packet) begin
        $display("DECODE_IDLE_NS %0.3f", $realtime);
      end
    end
    was_load   <= load;
    was_packet <= packet;
  end
endmodule

bind tdec_seq decode_times u_decode_times (
  .clk    (clk),
  .rst_n  (rst_n),
  .load   (state == LOAD),
  .packet (state == PACKET),
  .idle   (state == IDLE)
);
