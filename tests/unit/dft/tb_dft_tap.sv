// Unit testbench of tdec_dft: TAP, test clock, scan path, resets and the memory test handshake
`timescale 1ns/1ps

module tb_dft_tap;

  localparam int LANES        = 8;
  localparam int STATUS_WIDTH = LANES + 7;
  localparam real TCK_HALF    = 25.0;
  localparam real CLK_HALF    = 3.6495;
  localparam real SAMPLE_HALF = 29.41;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] SCAN         = 4'b0010;
  localparam logic [3:0] MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;
  localparam logic [3:0] BYPASS       = 4'b1111;

  // reference state encoding, as IEEE 1149.1 names the states
  localparam logic [3:0] EXIT2_DR = 4'h0, EXIT1_DR = 4'h1, SHIFT_DR = 4'h2, PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR = 4'h4, UPDATE_DR = 4'h5, CAPTURE_DR = 4'h6, SELECT_DR = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8, EXIT1_IR = 4'h9, SHIFT_IR = 4'hA, PAUSE_IR = 4'hB;
  localparam logic [3:0] IDLE = 4'hC, UPDATE_IR = 4'hD, CAPTURE_IR = 4'hE, RESET = 4'hF;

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
  logic scan_chain_out;
  logic mbist_request;
  logic mbist_busy = 1'b0;
  logic mbist_done = 1'b0;
  logic [LANES+4:0] mbist_fail = '0;

  int checks = 0;
  int failures = 0;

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
    .scan_chain_out (scan_chain_out),
    .mbist_request  (mbist_request),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(SAMPLE_HALF) s_axis_aclk = ~s_axis_aclk;

  // small scan chain: five core flops, then three sample flops
  logic [7:0] capture_value = 8'h00;
  logic [4:0] core_chain;
  logic [2:0] sample_chain;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_chain <= '0;
    end else if (scan_en) begin
      core_chain <= {core_chain[3:0], scan_chain_in};
    end else begin
      core_chain <= capture_value[4:0];
    end
  end

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      sample_chain <= '0;
    end else if (scan_en) begin
      sample_chain <= {sample_chain[1:0], core_chain[4]};
    end else begin
      sample_chain <= capture_value[7:5];
    end
  end

  assign scan_chain_out = sample_chain[2];

  // edge counters
  int core_edges = 0;
  int sample_edges = 0;
  int request_pulses = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge sample_clk) sample_edges++;
  always @(posedge core_clk) if (mbist_request === 1'b1) request_pulses++;

  // outputs change only on the falling edge of tck
  int early_changes = 0;
  always @(tdo or tdo_en or scan_en) begin
    if (trst_n && tck !== 1'b0) early_changes++;
  end

  // reference TAP
  logic [3:0] ref_state = RESET;
  logic [3:0] ref_ir_shift = 4'b0001;
  logic [3:0] ref_instruction = IDCODE;
  bit         ref_test_mode = 1'b0;
  int         pulse_misses = 0;
  int         control_misses = 0;
  int         test_steps = 0;

  function automatic logic [3:0] next_state(input logic [3:0] state, input logic tms_value);
    case (state)
      RESET:      return tms_value ? RESET : IDLE;
      IDLE:       return tms_value ? SELECT_DR : IDLE;
      SELECT_DR:  return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:   return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:   return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:   return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  return tms_value ? SELECT_DR : IDLE;
      SELECT_IR:  return tms_value ? RESET : CAPTURE_IR;
      CAPTURE_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:   return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:   return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:   return tms_value ? UPDATE_IR : SHIFT_IR;
      default:    return tms_value ? SELECT_DR : IDLE;
    endcase
  endfunction

  task automatic check(input bit condition, input string name);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL %s at %0t ns", name, $time);
    end
  endtask

  // one tck cycle; tdo is sampled just before the rising edge
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    logic [3:0] state_before;
    bit         test_before;
    int         core_before;
    int         sample_before;
    int         expected;
    tms = tms_value;
    tdi = tdi_value;
    core_before = core_edges;
    sample_before = sample_edges;
    test_before = ref_test_mode;
    #(TCK_HALF);
    tdo_value = tdo;
    state_before = ref_state;
    tck = 1'b1;
    ref_state = next_state(ref_state, tms_value);
    if (state_before == CAPTURE_IR) ref_ir_shift = 4'b0001;
    if (state_before == SHIFT_IR) ref_ir_shift = {tdi_value, ref_ir_shift[3:1]};
    #(TCK_HALF);
    tck = 1'b0;
    if (ref_state == RESET) ref_instruction = IDCODE;
    if (ref_state == UPDATE_IR) ref_instruction = ref_ir_shift;
    ref_test_mode = (ref_instruction == SCAN) && (ref_test_mode || ref_state == UPDATE_IR);
    #1;
    // test clock pulses and controls against the reference
    if (test_before && ref_instruction == SCAN) begin
      expected = (state_before == CAPTURE_DR || state_before == SHIFT_DR) ? 1 : 0;
      if (core_edges - core_before != expected || sample_edges - sample_before != expected) begin
        pulse_misses++;
        $display("MISS pulses in state %h: core %0d sample %0d, expected %0d", state_before,
                 core_edges - core_before, sample_edges - sample_before, expected);
      end
      test_steps++;
    end
    if (test_mode !== ref_test_mode ||
        scan_en !== (ref_test_mode && ref_state == SHIFT_DR) ||
        tdo_en !== (ref_state == SHIFT_IR || ref_state == SHIFT_DR)) begin
      control_misses++;
      $display("MISS controls in state %h: test_mode %b scan_en %b tdo_en %b", ref_state,
               test_mode, scan_en, tdo_en);
    end
  endtask

  task automatic reset_by_tms();
    logic unused;
    repeat (5) step(1'b1, 1'b0, unused);
  endtask

  // from Run-Test/Idle, load an instruction; returns the captured bits
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    logic unused;
    logic bit_value;
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      step(bit_index == 3, value[bit_index], bit_value);
      captured[bit_index] = bit_value;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle, scan a data register of the given length
  task automatic shift_dr(input logic [63:0] value, input int length, output logic [63:0] captured);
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

  task automatic load(input logic [3:0] value);
    logic [3:0] unused;
    shift_ir(value, unused);
  endtask

  // walk to a state from Test-Logic-Reset by a fixed TMS path
  task automatic walk_to(input logic [3:0] target);
    logic unused;
    int guard = 0;
    while (ref_state != target && guard < 20) begin
      case (ref_state)
        RESET:      step(1'b0, 1'b0, unused);
        IDLE:       step(1'b1, 1'b0, unused);
        SELECT_DR:  step(target == SELECT_IR || target[3], 1'b0, unused);
        CAPTURE_DR: step(target == SHIFT_DR ? 1'b0 : 1'b1, 1'b0, unused);
        EXIT1_DR:   step(target == UPDATE_DR ? 1'b1 : 1'b0, 1'b0, unused);
        PAUSE_DR:   step(1'b1, 1'b0, unused);
        SELECT_IR:  step(1'b0, 1'b0, unused);
        CAPTURE_IR: step(target == SHIFT_IR ? 1'b0 : 1'b1, 1'b0, unused);
        EXIT1_IR:   step(target == UPDATE_IR ? 1'b1 : 1'b0, 1'b0, unused);
        PAUSE_IR:   step(1'b1, 1'b0, unused);
        default:    step(1'b1, 1'b0, unused);
      endcase
      guard++;
    end
  endtask

  logic [63:0] captured;
  logic [3:0]  captured_ir;
  logic [31:0] random_word;
  logic        unused_bit;
  int          edges_before;
  int          pulses_before;

  initial begin
    // power-up with trst_n and rst_n low
    #(1);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(100);
    check(core_rst_n === 1'b0 && sample_rst_n === 1'b0, "resets asserted while rst_n low");
    trst_n = 1'b1;
    #(40);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    check(core_rst_n === 1'b0, "core reset held after one edge");
    @(posedge clk);
    #0.1;
    check(core_rst_n === 1'b1, "core reset released after two edges");
    @(posedge s_axis_aclk);
    @(posedge s_axis_aclk);
    #0.1;
    check(sample_rst_n === 1'b1, "sample reset released after two edges");
    check(test_mode === 1'b0 && scan_en === 1'b0, "functional mode after reset");

    // core clock follows clk in functional mode
    edges_before = core_edges;
    #(1000);
    check(core_edges - edges_before >= 136 && core_edges - edges_before <= 138, "core_clk carries clk");

    // IDCODE after trst_n
    walk_to(IDLE);
    shift_dr(64'h0, 32, captured);
    check(captured[31:0] == 32'h1DEC0001, "IDCODE after trst_n");
    $display("IDCODE read 0x%08h", captured[31:0]);

    // instruction capture pattern
    shift_ir(BYPASS, captured_ir);
    check(captured_ir == 4'b0001, "instruction capture pattern 0001");

    // BYPASS: one bit, captures 0
    random_word = 32'h9E37_79B9;
    shift_dr({32'h0, random_word}, 33, captured);
    check(captured[0] == 1'b0 && captured[32:1] == random_word, "BYPASS delays tdi by one bit");

    // every other code has a one-bit register that captures 0
    for (int code = 0; code < 16; code++) begin
      if (code == IDCODE || code == SCAN || code == MBIST_STATUS) continue;
      load(code[3:0]);
      random_word = $urandom();
      shift_dr({32'h0, random_word}, 33, captured);
      check(captured[0] == 1'b0 && captured[32:1] == random_word, $sformatf("one-bit register for code %04b", code[3:0]));
    end

    // TMS reset from every state, with a non-IDCODE instruction loaded
    for (int target = 0; target < 16; target++) begin
      load(BYPASS);
      reset_by_tms();
      walk_to(target[3:0]);
      check(dut.u_tap.state == target[3:0], $sformatf("reach state %h", target));
      reset_by_tms();
      check(dut.u_tap.state == RESET && dut.u_tap.instruction == IDCODE, $sformatf("five TMS-high cycles reset from state %h", target));
    end
    walk_to(IDLE);
    shift_dr(64'h0, 32, captured);
    check(captured[31:0] == 32'h1DEC0001, "IDCODE after TMS reset");

    // trst_n in the middle of a scan
    load(BYPASS);
    walk_to(SHIFT_DR);
    trst_n = 1'b0;
    #(10);
    check(dut.u_tap.state == RESET && dut.u_tap.instruction == IDCODE && tdo_en === 1'b0, "trst_n resets the TAP asynchronously");
    trst_n = 1'b1;
    ref_state = RESET;
    ref_instruction = IDCODE;
    #(TCK_HALF);

    // memory test status, LSB first
    walk_to(IDLE);
    load(MBIST_STATUS);
    @(posedge clk);
    mbist_busy = 1'b1;
    mbist_done = 1'b0;
    mbist_fail = 13'h0A5A;
    #(200);
    shift_dr(64'h0, STATUS_WIDTH, captured);
    check(captured[STATUS_WIDTH-1:0] == {13'h0A5A, 1'b0, 1'b1}, "MBIST_STATUS busy and fail");
    @(posedge clk);
    mbist_busy = 1'b0;
    mbist_done = 1'b1;
    mbist_fail = 13'h1001;
    #(200);
    shift_dr({64{1'b1}}, STATUS_WIDTH + 8, captured);
    check(captured[STATUS_WIDTH-1:0] == {13'h1001, 1'b1, 1'b0}, "MBIST_STATUS done and fail");
    check(captured[STATUS_WIDTH+7:STATUS_WIDTH] == 8'hFF, "MBIST_STATUS length 15 bits");

    // memory test request: one clk pulse for a 1, none for a 0
    load(MBIST_CTRL);
    pulses_before = request_pulses;
    shift_dr(64'h0, 1, captured);
    repeat (8) step(1'b0, 1'b0, unused_bit);
    check(request_pulses == pulses_before, "MBIST_CTRL with 0 requests nothing");
    shift_dr(64'h1, 1, captured);
    repeat (8) step(1'b0, 1'b0, unused_bit);
    check(request_pulses == pulses_before + 1, "MBIST_CTRL with 1 gives one request pulse");
    check(dut.request_tck === 1'b0 && dut.acknowledge_tck === 1'b0 && dut.request_core === 1'b0, "request handshake returns to zero");
    shift_dr(64'h1, 1, captured);
    repeat (8) step(1'b0, 1'b0, unused_bit);
    check(request_pulses == pulses_before + 2, "second request gives a second pulse");

    // SCAN: test mode, and rst_n low ends it at once; the instruction stays SCAN
    load(SCAN);
    check(test_mode === 1'b1, "SCAN sets test_mode");
    rst_n = 1'b0;
    #(10);
    check(test_mode === 1'b0 && core_rst_n === 1'b0 && sample_rst_n === 1'b0 && dut.u_tap.instruction == SCAN,
          "rst_n low in test mode ends test mode and asserts both resets");
    ref_test_mode = 1'b0;
    edges_before = core_edges;
    #(500);
    check(core_edges - edges_before >= 68 && core_edges - edges_before <= 69, "core_clk carries clk while rst_n ends test mode");
    rst_n = 1'b1;
    #(500);
    check(test_mode === 1'b0 && core_rst_n === 1'b1 && sample_rst_n === 1'b1, "functional mode after rst_n, SCAN still the instruction");

    // SCAN again: resets held inactive, chain through tdo
    load(SCAN);
    check(test_mode === 1'b1, "SCAN sets test_mode again");
    check(core_rst_n === 1'b1 && sample_rst_n === 1'b1, "resets held inactive in test mode");
    edges_before = core_edges;
    #(500);
    check(core_edges == edges_before, "no core clock edges in Run-Test/Idle in test mode");
    capture_value = 8'b1011_0010;
    shift_dr(64'h0000_0000_0000_00C5, 16, captured);
    check(captured[7:0] == {capture_value[0], capture_value[1], capture_value[2], capture_value[3],
                            capture_value[4], capture_value[5], capture_value[6], capture_value[7]},
          "SCAN captures the chain once and shifts it out");
    check(captured[15:8] == 8'hC5, "SCAN chain delays tdi by its length");
    check({sample_chain, core_chain} == {8'h00}, "chain holds the last eight tdi bits");
    capture_value = 8'b0110_1101;
    shift_dr(64'h0000_0000_0000_0035, 8, captured);
    check(captured[7:0] == 8'b1011_0110, "SCAN captures a second pattern");
    check({sample_chain, core_chain} == 8'hAC, "chain loaded from tdi, first bit deepest");

    // random walk over the DR side in test mode
    for (int index = 0; index < 600; index++) begin
      logic tms_value;
      tms_value = $urandom_range(0, 3) == 0;
      if (ref_state == SELECT_DR) tms_value = 1'b0;
      if (ref_state == UPDATE_DR) tms_value = 1'b0;
      step(tms_value, $urandom_range(0, 1), unused_bit);
    end
    rst_n = 1'b1;

    // free random walk, also through IR scans and resets
    for (int index = 0; index < 4000; index++) begin
      step($urandom_range(0, 2) == 0, $urandom_range(0, 1), unused_bit);
      if ($urandom_range(0, 30) == 0 && ref_state == IDLE) begin
        load(SCAN);
      end
    end
    $display("test clock checked on %0d tck cycles in test mode", test_steps);
    check(pulse_misses == 0, "test clock pulses once in Capture-DR and Shift-DR, never elsewhere");
    check(control_misses == 0, "test_mode, scan_en and tdo_en follow the TAP state");
    check(early_changes == 0, "tdo, tdo_en and scan_en change only on the falling edge");

    // leaving SCAN gives clk back
    reset_by_tms();
    check(test_mode === 1'b0, "Test-Logic-Reset leaves test mode");
    edges_before = core_edges;
    #(1000);
    check(core_edges - edges_before >= 136 && core_edges - edges_before <= 138, "core_clk carries clk again");

    $display("tb_dft_tap: %0d checks, %0d failed", checks, failures);
    if (failures != 0) begin
      $fatal(1, "tb_dft_tap FAILED");
    end
    $display("tb_dft_tap PASSED");
    $finish;
  end

endmodule
