`timescale 1ns/1ps

// Reset review: directed cases of tdec_dft around rst_n, selected by +case=.
// powerup  trst_n never low, tck stopped, rst_n low from time 0: unknown controls
// runt     rst_n falls in Shift-DR of SCAN at 40 phases: core_clk pulses at the switch
// update   rst_n rises at offsets -20 to +20 ns from the falling tck edge in Update-IR (SCAN)
// held     a request whose Update-DR falls while rst_n is low
// stale    tck stopped with the acknowledge synchroniser at 1, rst_n, then the next request
// status   tck stopped with done at 1, rst_n, then MBIST_STATUS at the first capture
// trst     trst_n alone (rst_n high), tck stopped in Shift-DR of SCAN with the status
//          synchronisers at 1: while trst_n is low the TAP is in Test-Logic-Reset, so test mode,
//          scan enable, the test clock and the request are off (IEEE 1149.1), and the tck
//          side's status synchronisers are cleared (control_rst_n, trst_n with rst_n)
// Each case prints RESULT lines. powerup, held, stale, status and trst also print a CHECK line
// against the specification: in and after rst_n the TAP's controls to the core are 0 (tdo_en
// is the TAP's pin and only trst_n sets it); a request made while rst_n is low is dropped; a
// later request is taken; the first status read after rst_n shows the cleared core.
module tb_rv1_dft;

  localparam int LANES = 8;
  localparam real TCK_HALF = 25.0;
  localparam real CLK_HALF = 3.6495;
  localparam real SAMPLE_HALF = 29.41;

  localparam logic [3:0] SCAN         = 4'b0010;
  localparam logic [3:0] MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;

  logic clk = 1'b0;
  logic s_axis_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b1;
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
  logic mbist_busy = 1'b0;
  logic mbist_done = 1'b0;
  logic [LANES+4:0] mbist_fail = '0;

  tdec_dft #(
    .LANES (LANES)
  ) dut (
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

  always #(CLK_HALF) clk = ~clk;
  always #(SAMPLE_HALF) s_axis_aclk = ~s_axis_aclk;

  // tck by hand, so that it can stop
  task automatic tck_cycle(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_HALF);
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic load_ir(input logic [3:0] code);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
    tck_cycle(1'b0, 1'b0);
    for (int i = 0; i < 4; i++) tck_cycle(i == 3, code[i]);
    tck_cycle(1'b1, 1'b0);
    tck_cycle(1'b0, 1'b0);
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    #(2 * TCK_HALF);
    trst_n = 1'b1;
    tck_cycle(1'b0, 1'b0);
  endtask

  int request_pulses = 0;
  always @(posedge core_clk) if (mbist_request === 1'b1) request_pulses++;

  // core_clk pulse widths
  real last_change = 0.0;
  real shortest = 1.0e9;
  bit  watching = 1'b0;
  int  runts = 0;
  always @(core_clk) begin
    if (watching && ($realtime - last_change) < 0.9 * CLK_HALF) begin
      runts++;
      if (($realtime - last_change) < shortest) shortest = $realtime - last_change;
    end
    last_change = $realtime;
  end

  int edges_out_of_reset = 0;
  real fall_time = 0.0;
  always @(posedge core_clk) begin
    #0;
    if (watching && $realtime >= fall_time && core_rst_n !== 1'b0) edges_out_of_reset++;
  end

  string test_case;
  logic [31:0] status;

  task automatic check(input string name, input bit pass);
    $display("CHECK %s %s", name, pass ? "PASS" : "FAIL");
  endtask

  initial begin
    if (!$value$plusargs("case=%s", test_case)) test_case = "powerup";

    if (test_case == "powerup") begin
      rst_n = 1'b0;
      #(300);
      $display("RESULT powerup in reset: test_mode %b scan_en %b core_clk-known %b core_rst_n %b sample_rst_n %b tdo_en %b request %b",
               test_mode, scan_en, !$isunknown(core_clk), core_rst_n, sample_rst_n, tdo_en, dut.request_tck);
      rst_n = 1'b1;
      #(300);
      $display("RESULT powerup after release: test_mode %b scan_en %b core_clk-known %b core_rst_n %b sample_rst_n %b tdo_en %b request %b",
               test_mode, scan_en, !$isunknown(core_clk), core_rst_n, sample_rst_n, tdo_en, dut.request_tck);
      check("powerup", {test_mode, scan_en, dut.test_clock_enable, dut.request_tck} === 4'b0000
            && core_clk === clk && core_rst_n === 1'b1 && sample_rst_n === 1'b1);
    end

    if (test_case == "runt") begin
      real offset;
      int seed = 7;
      for (int trial = 0; trial < 40; trial++) begin
        rst_n = 1'b1;
        tap_reset();
        load_ir(SCAN);
        tck_cycle(1'b1, 1'b0);
        tck_cycle(1'b0, 1'b0);
        tck_cycle(1'b0, 1'b0);
        // in Shift-DR: rst_n falls at a random point of the next tck cycle
        offset = $urandom(seed) % 5000 / 100.0;
        fork
          tck_cycle(1'b0, 1'b0);
          begin
            #(offset);
            fall_time = $realtime;
            watching = 1'b1;
            rst_n = 1'b0;
            #(20);
            watching = 1'b0;
          end
        join
        #(100);
      end
      $display("RESULT runt: 40 trials, %0d core_clk pulses under %0.2f ns, shortest %0.3f ns, %0d core_clk rising edges with core_rst_n not 0 after rst_n fell",
               runts, 0.9 * CLK_HALF, shortest, edges_out_of_reset);
    end

    if (test_case == "update") begin
      for (int offset = -20; offset <= 20; offset += 2) begin
        rst_n = 1'b1;
        tap_reset();
        // to Exit1-IR with SCAN shifted in
        tck_cycle(1'b1, 1'b0);
        tck_cycle(1'b1, 1'b0);
        tck_cycle(1'b0, 1'b0);
        tck_cycle(1'b0, 1'b0);
        for (int i = 0; i < 4; i++) tck_cycle(i == 3, SCAN[i]);
        rst_n = 1'b0;
        // to Update-IR; its falling edge is at the end of this cycle
        fork
          tck_cycle(1'b1, 1'b0);
          begin
            #(2 * TCK_HALF + offset);
            rst_n = 1'b1;
          end
        join
        #(50);
        $display("RESULT update: rst_n rises %0d ns from the falling edge in Update-IR: instruction %h test_mode %b core_rst_n %b",
                 offset, dut.u_tap.instruction, test_mode, core_rst_n);
        tck_cycle(1'b0, 1'b0);
      end
    end

    if (test_case == "trst") begin
      rst_n = 1'b1;
      tap_reset();
      mbist_busy = 1'b1;
      mbist_done = 1'b1;
      mbist_fail = '1;
      load_ir(SCAN);
      // Select-DR, Capture-DR, Shift-DR; then tck stops
      tck_cycle(1'b1, 1'b0);
      tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b0, 1'b0);
      $display("RESULT trst before: test_mode %b scan_en %b test_clock_enable %b request %b busy %b done %b fail %b",
               test_mode, scan_en, dut.test_clock_enable, dut.request_tck, dut.busy_tck, dut.done_tck, dut.fail_tck);
      trst_n = 1'b0;
      #(100);
      $display("RESULT trst while trst_n is low: test_mode %b scan_en %b test_clock_enable %b request %b busy %b done %b fail %b core_clk-is-clk %b",
               test_mode, scan_en, dut.test_clock_enable, dut.request_tck, dut.busy_tck, dut.done_tck, dut.fail_tck,
               core_clk === clk);
      check("trst", {test_mode, scan_en, dut.test_clock_enable, dut.request_tck} === 4'b0000
            && dut.busy_tck === 1'b0 && dut.done_tck === 1'b0 && dut.fail_tck === '0 && core_clk === clk);
      trst_n = 1'b1;
    end

    if (test_case == "held") begin
      rst_n = 1'b1;
      tap_reset();
      load_ir(MBIST_CTRL);
      #(100);
      rst_n = 1'b0;
      tck_cycle(1'b1, 1'b0);
      tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b1, 1'b1);
      tck_cycle(1'b1, 1'b0);
      tck_cycle(1'b0, 1'b0);
      repeat (4) tck_cycle(1'b0, 1'b0);
      rst_n = 1'b1;
      repeat (20) tck_cycle(1'b0, 1'b0);
      $display("RESULT held: request made in Update-DR while rst_n was low: %0d request pulses after release", request_pulses);
      check("held", request_pulses == 0);
    end

    if (test_case == "stale") begin
      rst_n = 1'b1;
      tap_reset();
      load_ir(MBIST_CTRL);
      // request: Select-DR, Capture-DR, Shift-DR (1), Exit1-DR, Update-DR
      tck_cycle(1'b1, 1'b0);
      tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b1, 1'b1);
      tck_cycle(1'b1, 1'b0);
      // E0 in Update-DR sets the request; E1 and E2 fill the acknowledge synchroniser; tck stops in Shift-DR
      tck_cycle(1'b1, 1'b0);
      tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b0, 1'b0);
      $display("RESULT stale: before rst_n, request %b acknowledge stages %b%b, %0d pulses",
               dut.request_tck, dut.u_sync_acknowledge.stage1, dut.u_sync_acknowledge.data_out, request_pulses);
      // tck stops; rst_n for 300 ns
      rst_n = 1'b0;
      #(300);
      rst_n = 1'b1;
      #(300);
      // Shift-DR now: a 1 in, Exit1-DR, Update-DR, Run-Test/Idle
      tck_cycle(1'b1, 1'b1);
      tck_cycle(1'b1, 1'b0);
      tck_cycle(1'b0, 1'b0);
      repeat (20) tck_cycle(1'b0, 1'b0);
      $display("RESULT stale: %0d pulses in all, the second request %s", request_pulses,
               request_pulses == 2 ? "taken" : "dropped");
      check("stale", request_pulses == 2);
    end

    if (test_case == "status") begin
      rst_n = 1'b1;
      tap_reset();
      load_ir(MBIST_STATUS);
      mbist_done = 1'b1;
      mbist_fail = 13'h0004;
      repeat (4) tck_cycle(1'b0, 1'b0);
      // Select-DR, then tck stops; rst_n clears done and the flags in the core
      tck_cycle(1'b1, 1'b0);
      rst_n = 1'b0;
      mbist_done = 1'b0;
      mbist_fail = '0;
      #(300);
      rst_n = 1'b1;
      #(300);
      // Capture-DR: the captured word is what Shift-DR sends out at tdo
      tck_cycle(1'b0, 1'b0);
      tck_cycle(1'b0, 1'b0);
      status = dut.u_tap.data_shift;
      $display("RESULT status: first read of MBIST_STATUS after rst_n: done %b busy %b fail %h (the core's are 0)",
               status[1], status[0], status[LANES+6:2]);
      check("status", status[LANES+6:0] === '0);
    end

    $finish;
  end

endmodule
