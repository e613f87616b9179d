// Unit testbench of the memory test: tdec_dft, tdec_mbist and 5 + LANES macro wrappers, driven through the TAP.
// With TILE_BANK defined, each lane's macro is a tile's bank (tdec_lane_bank) on a clock that a gate passes
// while mbist_busy is 1, as the lane tile's clock during a test.
`timescale 1ns/1ps

module tb_dft_mbist;

  localparam int LANES        = 8;
  localparam int MACROS       = LANES + 5;
  localparam int STATUS_WIDTH = LANES + 7;
  localparam real TCK_HALF    = 25.0;
  localparam real CLK_HALF    = 3.6495;
  localparam real SAMPLE_HALF = 29.41;
  // Each fail flag and done cross to tck through their own two-flop synchroniser, each path bounded by one
  // clk period (7.299 ns, without clock latency). A flag must be up this many clk cycles before done: one
  // for the bound, one for the launch clocks' latency difference and the synchronisers' aperture.
  localparam int FLAG_LEAD = 2;

  localparam logic [3:0] MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;

  logic clk = 1'b0;
  logic s_axis_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
  logic seq_idle = 1'b1;

  logic core_clk;
  logic sample_clk;
  logic core_rst_n;
  logic sample_rst_n;
  logic tdo;
  logic tdo_en;
  logic test_mode;
  logic scan_en;
  logic scan_chain_in;
  logic mbist_request;
  logic mbist_busy;
  logic mbist_done;
  logic [MACROS-1:0] mbist_fail;
  logic [MACROS-1:0] macro_fail;

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [7:0] bist_addr;
  logic       bist_data;
  logic       bist_compare;
  logic       bist_expect;
  logic       bist_clear;

  int checks = 0;
  int failures = 0;

  always #(CLK_HALF) clk = ~clk;
  always #(SAMPLE_HALF) s_axis_aclk = ~s_axis_aclk;

  tdec_dft #(
    .LANES (LANES)
  ) u_dft (
    .clk            (clk),
    .s_axis_aclk    (s_axis_aclk),
    .rst_n          (rst_n),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .trst_n         (trst_n),
    .core_clk       (core_clk),
    .sample_clk     (sample_clk),
    .core_rst_n     (core_rst_n),
    .sample_rst_n   (sample_rst_n),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_chain_in  (scan_chain_in),
    .scan_chain_out (1'b0),
    .mbist_request  (mbist_request),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  tdec_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (mbist_request),
    .seq_idle     (seq_idle),
    .busy         (mbist_busy),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .bist_fail    (macro_fail),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear)
  );

  // functional ports: random traffic, held off one cycle after mbist_busy rises
  logic              traffic = 1'b0;
  logic [MACROS-1:0] men;
  logic [MACROS-1:0] wen;
  logic [MACROS-1:0] ren;
  logic [7:0]        addr [MACROS];
  logic [63:0]       din [MACROS];

  for (genvar index = 0; index < MACROS; index++) begin : g_port
    always_ff @(posedge core_clk) begin
      men[index]  <= traffic && !mbist_busy && ($urandom_range(0, 3) != 0);
      wen[index]  <= $urandom_range(0, 1);
      ren[index]  <= $urandom_range(0, 1);
      addr[index] <= $urandom_range(0, 255);
      din[index]  <= {$urandom(), $urandom()};
    end
  end

  // sample buffer 0..3, codebook 4, lane banks 5 + h
  for (genvar index = 0; index < 4; index++) begin : g_buffer
    tdec_sram_256x64 u_buffer (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .men          (men[index]),
      .wen          (wen[index]),
      .ren          (ren[index]),
      .addr         (addr[index]),
      .din          (din[index]),
      .bm           ({64{1'b1}}),
      .dout         (),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (macro_fail[index])
    );
  end

  tdec_sram_256x64 u_codebook (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .men          (men[4]),
    .wen          (wen[4]),
    .ren          (ren[4]),
    .addr         (addr[4]),
    .din          (din[4]),
    .bm           ({64{1'b1}}),
    .dout         (),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (macro_fail[4])
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
`ifdef TILE_BANK
    logic lane_clk;

    tdec_clock_gate u_clock_gate (
      .clk         (core_clk),
      .enable      (mbist_busy),
      .test_enable (1'b0),
      .gated_clk   (lane_clk)
    );

    tdec_lane_bank u_bank (
      .clk          (lane_clk),
      .rst_n        (core_rst_n),
      .read         (1'b0),
      .write        (1'b0),
      .address      (8'd0),
      .candidate    (1'b0),
      .peak_clear   (1'b0),
      .metric       (19'd0),
      .peak_value   (),
      .peak_bin     (),
      .test_mode    (1'b0),
      .test_enable  (1'b0),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (macro_fail[5+lane])
    );
`else
    tdec_sram_256x32 u_bank (
      .clk          (core_clk),
      .rst_n        (core_rst_n),
      .men          (men[5+lane]),
      .wen          (wen[5+lane]),
      .ren          (ren[5+lane]),
      .addr         (addr[5+lane]),
      .din          (din[5+lane][31:0]),
      .dout         (),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (macro_fail[5+lane])
    );
`endif
  end

  // protocol monitor, on the values of each cycle
  logic previous_en = 1'b0;
  logic previous_quiet = 1'b1;
  logic previous_ren = 1'b0;
  logic previous_data = 1'b0;
  logic previous_done = 1'b0;
  int   quiet_misses = 0;
  int   compare_misses = 0;
  int   reads = 0;
  int   writes = 0;
  int   compares = 0;
  int   clears = 0;
  int   runs = 0;
  int   busy_cycles = 0;
  int   cycle = 0;
  int   request_cycle = 0;
  int   done_cycle = 0;
  logic [MACROS-1:0] fail_at_done = '0;
  logic [MACROS-1:0] previous_fail = '0;
  int   fail_rise_cycle [MACROS];
  int   lead_misses = 0;
  int   late_rises = 0;
  int   least_lead = -1;
  bit   monitor_on = 1'b0;

  // reference March C- access: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0
  task automatic march_access(input int index, output logic write, output logic [7:0] address, output logic data);
    int element;
    int offset;
    if (index < 256) begin
      write = 1'b1;
      address = index;
      data = 1'b0;
    end else if (index < 2304) begin
      element = (index - 256) / 512 + 1;
      offset = (index - 256) % 512;
      write = offset % 2;
      address = (element >= 3) ? 255 - offset / 2 : offset / 2;
      data = (element % 2 == 1) ? write : !write;
    end else begin
      write = 1'b0;
      address = index - 2304;
      data = 1'b0;
    end
  endtask

  int access_index = 0;
  int sequence_misses = 0;

  always @(posedge core_clk) begin
    logic quiet;
    logic expected_write;
    logic [7:0] expected_address;
    logic expected_data;
    cycle++;
    if (bist_en && !previous_en) access_index = 0;
    if (monitor_on && bist_men) begin
      march_access(access_index, expected_write, expected_address, expected_data);
      if (bist_wen != expected_write || bist_ren == expected_write || bist_addr != expected_address || bist_data != expected_data) begin
        sequence_misses++;
      end
      access_index++;
    end
    quiet = !bist_men && (men == '0);
    if (monitor_on) begin
      if (bist_en != previous_en && !(previous_quiet && quiet)) begin
        quiet_misses++;
        $display("MISS enables not low around the bist_en change at %0t", $time);
      end
      if (bist_compare != previous_ren || (bist_compare && bist_expect != previous_data)) begin
        compare_misses++;
      end
      if (bist_men && bist_wen) writes++;
      if (bist_men && bist_ren) reads++;
      if (bist_men && bist_wen && bist_ren) compare_misses++;
      if (bist_compare) compares++;
      if (bist_clear) clears++;
      if (bist_en && !previous_en) runs++;
      if (mbist_busy) busy_cycles++;
      if (mbist_request) request_cycle = cycle;
      for (int index = 0; index < MACROS; index++) begin
        if (mbist_fail[index] && !previous_fail[index]) begin
          fail_rise_cycle[index] = cycle;
          if (previous_done) begin
            late_rises++;
            $display("MISS fail bit %0d rises at %0t ps, after done", index, $time);
          end
        end
      end
      if (mbist_done && !previous_done) begin
        done_cycle = cycle;
        fail_at_done = mbist_fail;
        for (int index = 0; index < MACROS; index++) begin
          if (mbist_fail[index]) begin
            if (least_lead < 0 || cycle - fail_rise_cycle[index] < least_lead) begin
              least_lead = cycle - fail_rise_cycle[index];
            end
            if (cycle - fail_rise_cycle[index] < FLAG_LEAD) begin
              lead_misses++;
              $display("MISS fail bit %0d up %0d clk cycles before done at %0t ps, %0d required", index,
                       cycle - fail_rise_cycle[index], $time, FLAG_LEAD);
            end
          end
        end
      end
    end
    previous_fail = mbist_fail;
    previous_en = bist_en;
    previous_quiet = quiet;
    previous_ren = bist_men && bist_ren;
    previous_data = bist_data;
    previous_done = mbist_done;
  end

  task automatic check(input bit condition, input string name);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t ps", name, $time);
    end
  endtask

  // TAP driver
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  task automatic load(input logic [3:0] value);
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, value[bit_index], unused);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_dr(input logic [31:0] value, input int length, output logic [31:0] captured);
    logic unused;
    logic bit_value;
    captured = '0;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      step(bit_index == length - 1, value[bit_index], bit_value);
      captured[bit_index] = bit_value;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic reset_tap();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic read_status(output logic busy, output logic done, output logic [MACROS-1:0] fail);
    logic [31:0] captured;
    shift_dr('0, STATUS_WIDTH, captured);
    {fail, done, busy} = captured[STATUS_WIDTH-1:0];
  endtask

  task automatic request();
    logic [31:0] unused;
    load(MBIST_CTRL);
    shift_dr(32'h1, 1, unused);
    load(MBIST_STATUS);
  endtask

  // poll MBIST_STATUS until done
  task automatic wait_done(output logic [MACROS-1:0] fail, output int polls);
    logic busy;
    logic done;
    polls = 0;
    done = 1'b0;
    while (!done && polls < 200) begin
      read_status(busy, done, fail);
      polls++;
    end
  endtask

  logic [MACROS-1:0] expect_fail = '0;
  logic [MACROS-1:0] expect_fail_repeat;
  logic [MACROS-1:0] fail;
  logic              busy;
  logic              done;
  int                polls;
  int                busy_first;

  initial begin
    void'($value$plusargs("expect_fail=%h", expect_fail));
    expect_fail_repeat = expect_fail;
    void'($value$plusargs("expect_fail_repeat=%h", expect_fail_repeat));

    // resets
    #(1);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(300);
    trst_n = 1'b1;
    rst_n = 1'b1;
    #(100);
    monitor_on = 1'b1;
    traffic = 1'b1;
    reset_tap();

    // status before any test
    load(MBIST_STATUS);
    read_status(busy, done, fail);
    check(!busy && !done && fail == '0, "status idle after reset");

    // a request waits while a decode runs
    seq_idle = 1'b0;
    request();
    read_status(busy, done, fail);
    check(!busy && !done && runs == 0, "request waits for an idle sequencer");
    #(2000);
    check(runs == 0 && !mbist_busy, "no test while a decode runs");
    seq_idle = 1'b1;

    // first run; trst_n and a second request in mid-run change nothing
    #(3000);
    check(mbist_busy === 1'b1, "test runs once the sequencer is idle");
    trst_n = 1'b0;
    #(60);
    trst_n = 1'b1;
    reset_tap();
    check(mbist_busy === 1'b1, "trst_n does not stop the test");
    request();
    wait_done(fail, polls);
    check(polls < 200, "first run completes");
    check(fail == expect_fail, $sformatf("first run fail vector %04h, expected %04h", fail, expect_fail));
    $display("first run: fail %04h after %0d status reads", fail, polls);
    check(fail_at_done == fail, $sformatf("first run fail vector %04h as done rises", fail_at_done));
    busy_first = busy_cycles;
    $display("FIGURE mbist_busy_cycles %0d", busy_cycles);
    check(busy_cycles == 2568, "March C- takes 2,568 busy cycles");
    check(reads == 5 * 256 && writes == 5 * 256 && compares == reads, "March C-: 1,280 reads, 1,280 writes, a compare for each read");
    check(clears == 2 && runs == 1, "one run, flags cleared for two cycles before it");
    #(3000);
    check(runs == 1 && !mbist_busy, "request in mid-run ignored");
    read_status(busy, done, fail);
    check(!busy && done && fail == expect_fail, "done and fail sticky");

    // second run clears the flags first
    request();
    wait_done(fail, polls);
    $display("FIGURE mbist_request_to_done_cycles %0d", done_cycle - request_cycle);
    check(runs == 2 && busy_cycles == 2 * busy_first, "second run");
    check(fail == expect_fail_repeat, $sformatf("second run fail vector %04h, expected %04h", fail, expect_fail_repeat));
    $display("second run: fail %04h", fail);
    check(fail_at_done == fail, $sformatf("second run fail vector %04h as done rises", fail_at_done));

    check(quiet_misses == 0, "men and bist_men low a cycle either side of each bist_en change");
    check(compare_misses == 0, "compare one cycle after each read, with the read's background");
    check(sequence_misses == 0, "every access in March C- order");
    check(lead_misses == 0, $sformatf("every fail flag up at least %0d clk cycles before done", FLAG_LEAD));
    check(late_rises == 0, "no fail flag rises after done");
    if (least_lead >= 0) begin
      $display("FIGURE mbist_fail_lead_cycles %0d", least_lead);
    end

    $display("tb_dft_mbist: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $fatal(1, "tb_dft_mbist FAILED");
    end
    $display("tb_dft_mbist PASSED");
    $finish;
  end

endmodule
