`timescale 1ns/1ps

// Port bench of the lane tile: the tile as dut, driven and read at its ports only.
// It checks what the block's sequencer never shows at the tile's ports:
//   - the running peak is cleared at position 0 of a pass (pulse 0, bin 0) and
//     by no other position of pulse 0, and not by a replayed position 0;
//   - a shut clock gate (clock_enable low) hides broadcasts from the bank and the peak;
//   - the memory-test flag sets on a mismatch of either expectation, and clears;
//   - a compare pending when the reset comes is dropped by the reset;
//   - the bank port reads nothing in pulse 0, in a replay or while idle: with the
//     comparator held on and the macro's output at zeros, no read may disturb it.
// Inputs change on the falling edge of clk. The run passes when every check holds.
module tdec_lane_port_tb;

  localparam real WATCHDOG_NS = 200000.0;
  localparam int SETTLE_CYCLES = 12;
  localparam int RESET_CYCLES = 4;
  localparam logic [7:0] BIST_WORD = 8'd200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         clock_enable = 1'b0;
  logic         bc_valid = 1'b0;
  logic         bc_replay = 1'b0;
  logic         bc_pass = 1'b0;
  logic [3:0]   bc_pulse = '0;
  logic [6:0]   bc_bin = '0;
  logic [103:0] bc_sum = '0;
  logic [3:0]   metric_shift = 4'd8;
  logic         bist_en = 1'b0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_data = 1'b0;
  logic         bist_compare = 1'b0;
  logic         bist_expect = 1'b0;
  logic         bist_clear = 1'b0;
  logic [23:0]  peak_value;
  logic [6:0]   peak_bin;
  logic         chain_out_valid;
  logic [37:0]  chain_out;
  logic         bist_fail;
  logic         scan_out;

  real period_ns = 7.299;
  int checks = 0;
  int errors = 0;

  tdec_lane dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_offset     (5'h19),
    .clock_enable    (clock_enable),
    .bc_valid        (bc_valid),
    .bc_replay       (bc_replay),
    .bc_pass         (bc_pass),
    .bc_pulse        (bc_pulse),
    .bc_bin          (bc_bin),
    .bc_sum          (bc_sum),
    .metric_shift    (metric_shift),
    .phasor_we       (1'b0),
    .phasor_addr     (3'd0),
    .phasor_data     (5'd0),
    .phasor_load     (1'b0),
    .exclude         (1'b0),
    .exclude_bin     (7'd0),
    .peak_value      (peak_value),
    .peak_bin        (peak_bin),
    .track_select    (1'b0),
    .chain_in_valid  (1'b0),
    .chain_in        (38'd0),
    .chain_out_valid (chain_out_valid),
    .chain_out       (chain_out),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_compare    (bist_compare),
    .bist_expect     (bist_expect),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail),
    .scan_in         (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_out        (scan_out)
  );

  // clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.299;
    end
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // segment sums as the matched filter gives them: up to 2,032 a part
  function automatic logic [103:0] random_sums();
    logic [103:0] sums;
    for (int k = 0; k < 8; k++) begin
      sums[13*k +: 13] = 13'($urandom_range(4064) - 2032);
    end
    return sums;
  endfunction

  // one position, held for two cycles as the matched filter holds it
  task automatic broadcast(input bit replay, input int position);
    @(negedge clk);
    bc_valid  = 1'b1;
    bc_replay = replay;
    bc_pass   = 1'b0;
    bc_pulse  = 4'(position / 128);
    bc_bin    = 7'(position % 128);
    bc_sum    = random_sums();
    @(negedge clk);
    bc_valid  = 1'b0;
  endtask

  // positions first..last of pass 0, then the pipeline drains
  task automatic positions(input int first, input int last);
    for (int position = first; position <= last; position++) begin
      broadcast(1'b0, position);
    end
    cycles(SETTLE_CYCLES);
  endtask

  // one access of the memory-test port, then the port idles
  task automatic bist_access(input bit write, input logic [7:0] address, input logic data);
    @(negedge clk);
    bist_men  = 1'b1;
    bist_wen  = write;
    bist_ren  = !write;
    bist_addr = address;
    bist_data = data;
    @(negedge clk);
    bist_men  = 1'b0;
    bist_wen  = 1'b0;
    bist_ren  = 1'b0;
  endtask

  // compare the last read for one cycle against an expectation
  task automatic bist_compare_once(input logic expectation);
    @(negedge clk);
    bist_compare = 1'b1;
    bist_expect  = expectation;
    @(negedge clk);
    bist_compare = 1'b0;
    bist_expect  = 1'b0;
    cycles(2);
  endtask

  task automatic bist_clear_flag();
    @(negedge clk);
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    cycles(1);
  endtask

  // watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("[%0t] ERROR watchdog: run not finished", $time);
    $display("BENCH FAIL");
    $error("watchdog");
    $finish;
  end

  initial begin
    logic [23:0] held_value;
    logic [6:0]  held_bin;

    // reset falls 1 ns in, before the first clock edge
    #1;
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    clock_enable = 1'b1;
    cycles(2);
    check(peak_value == 24'd0 && peak_bin == 7'd0 && bist_fail == 1'b0, "peak or memory-test flag not 0 after reset");

    // 1. the peak: set by pulse 15, held through the other positions of pulse 0
    positions(10, 13);
    positions(1920 + 10, 1920 + 13);
    held_value = peak_value;
    held_bin = peak_bin;
    check(held_value != 24'd0 && held_bin >= 7'd10 && held_bin <= 7'd13,
          $sformatf("no peak from pulse 15: %0d at bin %0d", held_value, held_bin));
    positions(1, 9);
    check(peak_value == held_value && peak_bin == held_bin,
          $sformatf("peak %0d at bin %0d after positions 1 to 9 of pulse 0, expected %0d at bin %0d kept",
                    peak_value, peak_bin, held_value, held_bin));
    broadcast(1'b1, 0);
    cycles(SETTLE_CYCLES);
    check(peak_value == held_value && peak_bin == held_bin,
          $sformatf("peak %0d at bin %0d after a replay of position 0, expected %0d at bin %0d kept",
                    peak_value, peak_bin, held_value, held_bin));
    broadcast(1'b0, 0);
    cycles(SETTLE_CYCLES);
    check(peak_value == 24'd0 && peak_bin == 7'd0,
          $sformatf("peak %0d at bin %0d after position 0 of a pass, expected cleared", peak_value, peak_bin));

    // 2. a shut clock gate: pulse 15 is not seen
    clock_enable = 1'b0;
    cycles(2);
    positions(1920 + 20, 1920 + 23);
    clock_enable = 1'b1;
    cycles(2);
    check(peak_value == 24'd0 && peak_bin == 7'd0,
          $sformatf("peak %0d at bin %0d after pulse 15 with the clock gate shut, expected 0", peak_value, peak_bin));

    // 3. the memory-test flag: each expectation against the other pattern
    @(negedge clk);
    bist_en = 1'b1;
    bist_access(1'b1, BIST_WORD, 1'b0);
    bist_access(1'b0, BIST_WORD, 1'b0);
    bist_compare_once(1'b0);
    check(bist_fail == 1'b0, "memory-test flag set by zeros read where zeros were expected");
    bist_compare_once(1'b1);
    check(bist_fail == 1'b1, "memory-test flag not set by zeros read where ones were expected");
    bist_clear_flag();
    check(bist_fail == 1'b0, "memory-test flag not cleared");
    bist_access(1'b1, BIST_WORD + 8'd1, 1'b1);
    bist_access(1'b0, BIST_WORD + 8'd1, 1'b0);
    bist_compare_once(1'b1);
    check(bist_fail == 1'b0, "memory-test flag set by ones read where ones were expected");
    bist_compare_once(1'b0);
    check(bist_fail == 1'b1, "memory-test flag not set by ones read where zeros were expected");
    bist_clear_flag();
    check(bist_fail == 1'b0, "memory-test flag not cleared");

    // 4. a compare pending when the reset comes is dropped: the comparator's
    // byte registers reset to 'not all zeros', so a compare kept through the
    // reset would set the flag at the first edge after release
    @(negedge clk);
    bist_compare = 1'b1;
    bist_expect = 1'b0;
    cycles(1);
    rst_n = 1'b0;
    cycles(RESET_CYCLES);
    rst_n = 1'b1;
    bist_compare = 1'b0;
    cycles(3);
    check(bist_fail == 1'b0, "memory-test flag set after the reset by a compare that the reset should drop");

    // 5. no bank read in pulse 0, in a replay or while idle. The bank words of
    // bins 30 to 33 hold metrics from an earlier pulse 0; the macro's output is
    // left at zeros by a read of the memory-test port; the comparator then
    // expects zeros in every cycle.
    positions(30, 33);
    @(negedge clk);
    bist_access(1'b1, BIST_WORD, 1'b0);
    bist_access(1'b0, BIST_WORD, 1'b0);
    @(negedge clk);
    bist_en = 1'b0;
    cycles(1);
    bist_compare = 1'b1;
    bist_expect = 1'b0;
    cycles(4);
    check(bist_fail == 1'b0, "memory-test flag set while the bank idles");
    positions(30, 33);
    check(bist_fail == 1'b0, "memory-test flag set: the bank port read in pulse 0");
    for (int k = 1; k < 16; k++) begin
      broadcast(1'b1, 128 * k + 31);
      cycles(4);
    end
    cycles(SETTLE_CYCLES);
    check(bist_fail == 1'b0, "memory-test flag set: the bank port read in a replay");
    @(negedge clk);
    bist_compare = 1'b0;
    cycles(2);

    $display("tdec_lane_port_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
