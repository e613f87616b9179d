`timescale 1ns/1ps

// Chugach-TDEC testbench: replays one case of tests/cases and checks every report word
module tdec_tb;

  // Case files
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 14;

  // Clocks
  localparam real SAMPLE_PERIOD_NS = 58.82;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real CLK_OFFSET_NS = 1.3;
  localparam real SAMPLE_OFFSET_NS = 5.17;
  localparam real TCK_OFFSET_NS = 11.9;

  // Stimulus entry bits
  localparam int ENTRY_RESET = 20;
  localparam int ENTRY_MBIST = 19;
  localparam int ENTRY_VALID = 18;
  localparam int ENTRY_USER = 17;
  localparam int ENTRY_LAST = 16;

  // Stream framing
  localparam int WINDOW = 2048;
  localparam logic [3:0] OP_FLUSH = 4'd5;

  // Report words
  localparam logic [3:0] TYPE_WINDOW_END = 4'd3;
  localparam logic [3:0] TYPE_READBACK = 4'd5;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [11:0] ADDR_SAMPLES_DROPPED = 12'h006;
  localparam logic [11:0] ADDR_REPORTS_DROPPED = 12'h007;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0110;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [3:0] IR_SCAN = 4'b0010;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DEC0001;
  localparam int MBIST_POLL_LIMIT = 50;
  localparam int MBIST_DONE_READS = 12;
  localparam int TAP_PAUSE_CYCLES = 3;

  // SCAN at the end of the clean run (doc/dft.rst, Scan through the TAP). The
  // capture edge (the rising tck edge that leaves Capture-DR, scan_en 0) is a
  // functional edge of both clock roots in every netlist; the steps that check
  // the block's function under the test clock use capture edges alone, one per
  // pass Select-DR, Capture-DR, Exit1-DR, Update-DR. A read of the ID register,
  // sampled at the first capture edge, is offered at m_axis after a fixed
  // number of capture edges, whatever TAP states lie between them.
  localparam logic [11:0] ADDR_ID = 12'h005;
  localparam logic [64:0] SCAN_READBACK = {1'b1, 4'd5, 12'd0, ADDR_ID, OP_READ, 16'd0, 16'h7D08};
  localparam int SCAN_READBACK_EDGES = 8;
  localparam int SCAN_CAPTURE_LIMIT = 64;
  localparam int SCAN_HOLD_CAPTURES = 4;
  localparam real SCAN_BEAT_HOLD_NS = 10.0;
  // then a stream on capture edges: a sample that ends a (short) window, an
  // idle edge, which the ingest marks as a gap, a read of the ID register, a
  // flush and more reads; the words that m_axis gives at the test clock's edges
  localparam logic [64:0] SCAN_FRAMING_ONE = {1'b1, 4'd4, 48'd0, 12'd1};
  localparam int SCAN_STREAM_READS = 8;
  localparam int SCAN_STREAM_CAPTURES = 40;
  // Shift-DR edges: one DR scan longer than the block's segment of the chain
  // (5,625 flops from lane 7's scan_out to scan_chain_end, doc/dft.rst) and
  // than the tiles' chains (8 x 527). A scan-inserted block unloads its capture
  // at tdo; where the block's registers have no chain (the RTL, the synthesised
  // block) the same edges are functional with every clock gate open, which a
  // stream with one beat a shift edge then checks.
  localparam int SCAN_CHAIN_SHIFTS = 6144;
  localparam int SCAN_CHAIN_TAIL = 256;
  localparam int SCAN_PORT_BITS = 66;
  localparam int SCAN_TILES = 8;
  localparam int SCAN_SHIFT_BEATS = 60;

  // Run length
  localparam int DRAIN_CYCLES = 40000;
  localparam int QUIET_CYCLES = 3000;
  localparam int THROTTLE_LEAD = 64;
  localparam real WATCHDOG_MARGIN_NS = 1500000.0;
  localparam int ERROR_PRINT_LIMIT = 20;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axis_aclk = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b1;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic tdo_en;
  logic trst_n = 1'b1;

  tdec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_aclk   (s_axis_aclk),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .tdo_en        (tdo_en),
    .trst_n        (trst_n)
  );

  // Run settings
  string test_name = "clean";
  real clk_period_ns = 0.0;
  real clk_high_ns = 0.0;
  real clk_low_ns = 0.0;
  bit subsequence = 1'b0;
  bit masked_counters = 1'b0;
  bit throttled = 1'b0;
  bit pulsed = 1'b0;
  bit scan_ready_low = 1'b0;

  // Case contents
  logic [23:0] stim [0:STIM_DEPTH-1];
  logic [64:0] expected [0:EXPECT_DEPTH-1];
  int stim_count = 0;
  int expect_count = 0;
  int last_reset_line = 0;
  int throttle_end_line = 0;
  bit loaded = 1'b0;

  // Progress
  int stim_line = 0;
  bit stim_done = 1'b0;
  bit tap_done = 1'b0;
  bit compare_enabled = 1'b0;
  int mbist_marks = 0;
  bit scan_active = 1'b0;
  int errors = 0;
  longint core_cycles = 0;

  // Report stream
  int expect_index = 0;
  int taken_words = 0;
  int ignored_words = 0;
  int missing_words = 0;
  int reports_seen = 0;
  int reports_missing_before = 0;
  bit reports_observed = 1'b0;
  int samples_seen = 0;
  int reset_edges = 0;
  int release_edges = 0;
  bit core_started = 1'b0;
  bit held_valid = 1'b0;
  logic [64:0] held_word = '0;

  // Errors
  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  // Core clock
  initial begin
    longint period_ps;
    wait (loaded);
    period_ps = longint'(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = real'(period_ps / 2) / 1000.0;
    clk_low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    #(CLK_OFFSET_NS);
    forever begin
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
      #(clk_low_ns);
    end
  end

  // Sample clock
  initial begin
    #(SAMPLE_OFFSET_NS);
    forever begin
      s_axis_aclk = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0);
      s_axis_aclk = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  // TAP clock
  initial begin
    #(TCK_OFFSET_NS);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // Case files
  initial begin
    string stim_path;
    string expect_path;
    bit packet_open;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.299;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "clean";
    end
    subsequence = (test_name == "backpressure");
    throttled = (test_name == "backpressure");
    pulsed = (test_name == "peak");
    masked_counters = (test_name == "backpressure") || (test_name == "mbist");
    stim_path = {"tests/cases/", test_name, ".stim.hex"};
    expect_path = {"tests/cases/", test_name, ".expect.hex"};
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = '0;
    end
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expected);
    stim_count = int'(stim[0]);
    expect_count = int'(expected[0]);
    if (stim_count < 1 || stim_count >= STIM_DEPTH) begin
      fail($sformatf("%s: count %0d out of range", stim_path, stim_count));
      finish_run();
    end
    if (expect_count >= EXPECT_DEPTH) begin
      fail($sformatf("%s: count %0d out of range", expect_path, expect_count));
      finish_run();
    end
    last_reset_line = 0;
    throttle_end_line = stim_count;
    packet_open = 1'b0;
    for (int i = 1; i <= stim_count; i++) begin
      if (stim[i][ENTRY_RESET]) begin
        last_reset_line = i;
      end
      if (stim[i][ENTRY_VALID] && stim[i][ENTRY_USER]) begin
        if (!packet_open && stim[i][15:0] == {OP_READ, ADDR_REPORTS_DROPPED}) begin
          throttle_end_line = i - THROTTLE_LEAD;
        end
        packet_open = !stim[i][ENTRY_LAST];
      end
    end
    $display("test %s: %0d sample clocks, %0d report words, clk %0.3f ns",
             test_name, stim_count, expect_count, clk_period_ns);
    loaded = 1'b1;
  end

  // Stimulus on the sample clock, changed on the falling edge
  initial begin
    wait (loaded);
    // The reset falls 1 ns in, before the first clock edge, so that every
    // register with an asynchronous reset sees its edge from any start state.
    #1;
    rst_n = 1'b0;
    repeat (8) @(negedge s_axis_aclk);
    rst_n = 1'b1;
    compare_enabled = (last_reset_line == 0);
    repeat (8) @(negedge s_axis_aclk);
    for (int i = 1; i <= stim_count; i++) begin
      @(negedge s_axis_aclk);
      stim_line = i;
      rst_n = !stim[i][ENTRY_RESET];
      s_axis_tvalid = stim[i][ENTRY_VALID];
      s_axis_tuser = stim[i][ENTRY_USER];
      s_axis_tlast = stim[i][ENTRY_LAST];
      s_axis_tdata = stim[i][15:0];
      if (stim[i][ENTRY_MBIST]) begin
        mbist_marks++;
      end
      if (i == last_reset_line + 1 && last_reset_line != 0) begin
        compare_enabled = 1'b1;
      end
    end
    @(negedge s_axis_aclk);
    rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    stim_done = 1'b1;
  end

  // Watchdog
  initial begin
    wait (loaded);
    #(real'(stim_count + 16) * SAMPLE_PERIOD_NS + WATCHDOG_MARGIN_NS);
    fail($sformatf("watchdog: run not finished at line %0d of %0d, %0d of %0d words",
                   stim_line, stim_count, expect_index, expect_count));
    finish_run();
  end

  // Core cycle count
  always @(posedge clk) begin
    core_cycles++;
  end

  // Window mirror for the decode-time figure: good windows and when their last sample came
  int mirror_count = 0;
  bit mirror_long = 1'b0;
  bit mirror_mbist = 1'b0;
  bit mirror_packet = 1'b0;
  int mirror_recovery = 0;
  int mirror_window = 0;
  longint candidate_cycles [$];
  int candidate_window [$];
  longint decode_cycles_max = 0;
  int decode_windows = 0;

  always @(posedge s_axis_aclk) begin
    if (!rst_n) begin
      mirror_count = 0;
      mirror_long = 1'b0;
      mirror_mbist = 1'b0;
      mirror_packet = 1'b0;
      mirror_recovery = 3;
      mirror_window = 0;
      candidate_cycles.delete();
      candidate_window.delete();
    end else if (mirror_recovery > 0) begin
      // Beats are ignored for 3 sample clocks after a reset
      mirror_recovery--;
    end else begin
      // A memory test drops the partial window and every beat up to the next window's end
      if (stim_line > 0 && stim[stim_line][ENTRY_MBIST]) begin
        mirror_count = 0;
        mirror_long = 1'b0;
        mirror_mbist = 1'b1;
      end
      if (s_axis_tvalid && mirror_mbist) begin
        if (!s_axis_tuser && s_axis_tlast) begin
          mirror_mbist = 1'b0;
        end
      end else if (s_axis_tvalid && s_axis_tuser) begin
        if (!mirror_packet && s_axis_tdata[15:12] == OP_FLUSH) begin
          mirror_count = 0;
          mirror_long = 1'b0;
        end
        mirror_packet = !s_axis_tlast;
      end else if (s_axis_tvalid && mirror_long) begin
        if (s_axis_tlast) begin
          mirror_long = 1'b0;
        end
      end else if (s_axis_tvalid) begin
        mirror_count++;
        if (s_axis_tlast) begin
          if (mirror_count == WINDOW) begin
            candidate_cycles.push_back(core_cycles);
            candidate_window.push_back(mirror_window);
            mirror_window = (mirror_window + 1) % 256;
          end
          mirror_count = 0;
        end else if (mirror_count == WINDOW) begin
          mirror_long = 1'b1;
          mirror_count = 0;
        end
      end
    end
  end

  task automatic window_end_taken(input logic [7:0] number);
    longint cycles;
    if (candidate_cycles.size() == 0) begin
      $display("[%0t] note: window %0d ended with no window seen to end", $time, number);
    end else if (candidate_window[0] != int'(number)) begin
      $display("[%0t] note: window %0d ended, window %0d expected; not timed",
               $time, number, candidate_window[0]);
      void'(candidate_cycles.pop_front());
      void'(candidate_window.pop_front());
    end else begin
      cycles = core_cycles - candidate_cycles.pop_front();
      void'(candidate_window.pop_front());
      decode_windows++;
      if (cycles > decode_cycles_max) begin
        decode_cycles_max = cycles;
      end
    end
  endtask

  // Sink readiness, changed on the falling edge. Under back-pressure the sink stalls at
  // random until the first word, then holds off until shortly before the case's last
  // read of REPORTS_DROPPED, which then counts every word dropped.
  int ready_pulse = 0;
  always @(negedge clk) begin
    if (scan_ready_low) begin
      m_axis_tready = 1'b0;
    end else if (throttled && stim_line < throttle_end_line) begin
      m_axis_tready = (taken_words == 0) ? 1'($urandom_range(1)) : 1'b0;
    end else if (pulsed && !stim_done) begin
      if (ready_pulse > 0) begin
        ready_pulse--;
        m_axis_tready = 1'b0;
      end else if ($urandom_range(63) == 0) begin
        ready_pulse = int'($urandom_range(3));
        m_axis_tready = 1'b0;
      end else begin
        m_axis_tready = 1'b1;
      end
    end else begin
      m_axis_tready = 1'b1;
    end
  end

  // Report stream checks
  function automatic logic [64:0] compare_mask(input logic [64:0] word);
    logic [64:0] mask;
    mask = '1;
    if (masked_counters && word[63:60] == TYPE_WINDOW_END) begin
      mask[31:0] = '0;
    end
    if (masked_counters && word[63:60] == TYPE_READBACK && word[35:32] == OP_READ
        && (word[47:36] == ADDR_SAMPLES_DROPPED || word[47:36] == ADDR_REPORTS_DROPPED)) begin
      mask[15:0] = '0;
    end
    return mask;
  endfunction

  function automatic bit word_matches(input logic [64:0] got, input logic [64:0] want);
    logic [64:0] mask;
    mask = compare_mask(want);
    return ((got ^ want) & mask) == '0;
  endfunction

  // SAMPLES_DROPPED carried by a received word
  task automatic observe_samples(input logic [64:0] got);
    int samples;
    samples = -1;
    if (got[63:60] == TYPE_WINDOW_END) begin
      samples = int'(got[15:0]);
    end else if (got[63:60] == TYPE_READBACK && got[35:32] == OP_READ && got[47:36] == ADDR_SAMPLES_DROPPED) begin
      samples = int'(got[15:0]);
    end
    if (samples >= 0) begin
      if (samples < samples_seen) begin
        fail($sformatf("SAMPLES_DROPPED fell from %0d to %0d", samples_seen, samples));
      end
      samples_seen = samples;
    end
  endtask

  // REPORTS_DROPPED carried by a received word, against the expected words missing before it
  task automatic observe_reports(input logic [64:0] got);
    int reports;
    reports = -1;
    if (got[63:60] == TYPE_WINDOW_END) begin
      reports = int'(got[31:16]);
    end else if (got[63:60] == TYPE_READBACK && got[35:32] == OP_READ && got[47:36] == ADDR_REPORTS_DROPPED) begin
      reports = int'(got[15:0]);
    end
    if (reports >= 0) begin
      if (reports < reports_seen) begin
        fail($sformatf("REPORTS_DROPPED fell from %0d to %0d", reports_seen, reports));
      end
      // Words after this one in the stream were not yet offered when it was formed
      if (reports > missing_words) begin
        fail($sformatf("REPORTS_DROPPED %0d, but %0d words missing so far", reports, missing_words));
      end
      reports_seen = reports;
      reports_missing_before = missing_words;
      reports_observed = 1'b1;
    end
  endtask

  task automatic word_taken(input logic [64:0] got);
    int found;
    taken_words++;
    if (!compare_enabled) begin
      ignored_words++;
      return;
    end
    if (got[63:60] == TYPE_WINDOW_END) begin
      window_end_taken(got[59:52]);
    end
    if (masked_counters) begin
      observe_samples(got);
    end
    if (subsequence) begin
      found = -1;
      for (int k = expect_index; k < expect_count && found < 0; k++) begin
        if (word_matches(got, expected[k + 1])) begin
          found = k;
        end
      end
      if (found < 0) begin
        fail($sformatf("word %0d: got %017h, matches no expected word from %0d on",
                       taken_words, got, expect_index));
        return;
      end
      missing_words += found - expect_index;
      expect_index = found + 1;
    end else begin
      if (expect_index >= expect_count) begin
        fail($sformatf("word %0d: got %017h, beyond the %0d expected", taken_words, got, expect_count));
        return;
      end
      if (!word_matches(got, expected[expect_index + 1])) begin
        fail($sformatf("word %0d (expected index %0d): got %017h, expected %017h",
                       taken_words, expect_index, got, expected[expect_index + 1]));
      end
      expect_index++;
    end
    if (masked_counters) begin
      observe_reports(got);
    end
  endtask

  always @(posedge clk) begin
    // In SCAN the report port runs on the test clock, and the SCAN steps check it there
    if (scan_active) begin
      held_valid = 1'b0;
    // Reset: no word offered from the first edge of the reset until 3 cycles after release
    end else if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      held_valid = 1'b0;
      if (reset_edges > 1 && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid not 0 in reset");
      end
    end else begin
      if (reset_edges > 0) begin
        release_edges++;
        if (release_edges <= 3 && m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid not 0 within 3 cycles of reset release");
        end
        if (release_edges > 3) begin
          core_started = 1'b1;
          reset_edges = 0;
        end
      end
      if (core_started && $isunknown({m_axis_tvalid, m_axis_tlast})) begin
        fail("m_axis_tvalid or m_axis_tlast unknown");
      end

      // A word offered stays offered and unchanged until taken
      if (core_started && held_valid) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid withdrawn before the word was taken");
        end else if ({m_axis_tlast, m_axis_tdata} !== held_word) begin
          fail($sformatf("offered word changed from %017h to %017h before it was taken",
                         held_word, {m_axis_tlast, m_axis_tdata}));
        end
      end
      held_valid = m_axis_tvalid && !m_axis_tready;
      held_word = {m_axis_tlast, m_axis_tdata};

      if (core_started && m_axis_tvalid && m_axis_tready) begin
        word_taken({m_axis_tlast, m_axis_tdata});
      end
    end
  end

  // TAP state, for the tdo_en check
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic mode);
    case (state)
      TEST_LOGIC_RESET: return mode ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return mode ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return mode ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return mode ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return mode ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return mode ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return mode ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return mode ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return mode ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return mode ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return mode ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return mode ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return mode ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return mode ? UPDATE_IR : SHIFT_IR;
      default:          return mode ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  tap_state_t tap_state = TEST_LOGIC_RESET;
  bit tap_known = 1'b0;
  logic tdo_en_early = 1'b0;

  // tdo_en changes on the falling edge; sampled just ahead of the rising one
  always @(negedge tck) begin
    #(TCK_PERIOD_NS / 2.0 - 2.0);
    tdo_en_early = tdo_en;
  end

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TEST_LOGIC_RESET;
      tap_known <= 1'b1;
    end else begin
      if (tap_known && tdo_en_early !== (tap_state == SHIFT_DR || tap_state == SHIFT_IR)) begin
        fail($sformatf("tdo_en %b in TAP state %s", tdo_en_early, tap_state.name()));
      end
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // TAP access: tms and tdi change on the falling edge, tdo is read just ahead of the rising one
  task automatic tap_clock(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD_NS / 2.0 - 2.0);
    out = tdo;
    @(posedge tck);
  endtask

  task automatic tap_idle(input int cycles);
    logic out;
    for (int i = 0; i < cycles; i++) begin
      tap_clock(1'b0, 1'b0, out);
    end
  endtask

  task automatic tap_reset_by_tms();
    logic out;
    for (int i = 0; i < 5; i++) begin
      tap_clock(1'b1, 1'b0, out);
    end
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic tap_reset_by_trst();
    @(negedge tck);
    tms = 1'b1;
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    tap_idle(1);
  endtask

  // Run-Test/Idle to Run-Test/Idle through one IR or DR scan, first bit in and out at bit 0.
  // With pause_at in range, the scan leaves Shift after that bit, waits in Pause and comes back
  // through Exit2, none of which may shift.
  task automatic tap_scan_paused(input bit instruction, input int length,
                                 input logic [63:0] data_in, input int pause_at,
                                 output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, out);
    if (instruction) begin
      tap_clock(1'b1, 1'b0, out);
    end
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1 || i == pause_at, data_in[i], out);
      data_out[i] = out;
      if (i == pause_at && i != length - 1) begin
        for (int k = 0; k < TAP_PAUSE_CYCLES; k++) begin
          tap_clock(1'b0, 1'b0, out);
        end
        tap_clock(1'b1, 1'b0, out);
        tap_clock(1'b0, 1'b0, out);
      end
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    tap_scan_paused(instruction, length, data_in, -1, data_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'b0, code}, captured);
    // IEEE 1149.1 fixes the two low bits of the IR capture at 01
    if (captured[1:0] !== 2'b01) begin
      fail($sformatf("IR capture %b, low bits not 01", captured[3:0]));
    end
  endtask

  task automatic tap_check_idcode(input string when, input int pause_at = -1);
    logic [63:0] value;
    tap_scan_paused(1'b0, 32, 64'h0, pause_at, value);
    if (value[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE_VALUE));
    end
  endtask

  task automatic tap_check_bypass(input string when, input int pause_at = -1);
    logic [63:0] pattern;
    logic [63:0] value;
    pattern = 64'h0000_0000_0000_B5A3;
    tap_scan_paused(1'b0, 17, pattern, pause_at, value);
    if (value[16:0] !== {pattern[15:0], 1'b0}) begin
      fail($sformatf("bypass %s: shifted out %h for %h", when, value[16:0], pattern[15:0]));
    end
  endtask

  task automatic tap_mbist();
    logic [63:0] status;
    bit done;
    int polls;
    tap_instruction(IR_MBIST_CTRL);
    wait (mbist_marks > 0);
    tap_scan(1'b0, 1, 64'h1, status);
    $display("[%0t] MBIST requested at sample line %0d", $time, stim_line);
    tap_idle(20);
    tap_instruction(IR_MBIST_STATUS);
    tap_scan(1'b0, 32, 64'h0, status);
    if (status[1:0] == 2'b00) begin
      fail($sformatf("MBIST neither busy nor done after the request: status %h", status[31:0]));
    end

    // A TAP reset does not stop a test that has started
    tap_reset_by_trst();
    tap_check_idcode("after trst_n during MBIST");
    tap_instruction(IR_MBIST_STATUS);
    done = 1'b0;
    polls = 0;
    while (!done && polls < MBIST_POLL_LIMIT) begin
      tap_idle(8);
      tap_scan(1'b0, 32, 64'h0, status);
      done = status[1];
      polls++;
    end
    $display("[%0t] MBIST status %h after %0d polls", $time, status[31:0], polls);
    if (!done) begin
      fail("MBIST not done");
    end else begin
      if (status[0] !== 1'b0) begin
        fail("MBIST busy together with done");
      end
      // The fail flags come out after busy and done, then the zeros shifted in
      if (status[31:2] !== '0) begin
        fail($sformatf("MBIST fail flags %b", status[31:2]));
      end
      // Done and the flags hold: read them again at other times against clk
      for (int k = 0; k < MBIST_DONE_READS; k++) begin
        tap_idle(k + 1);
        tap_scan(1'b0, 32, 64'h0, status);
        if (status[31:0] !== 32'h0000_0002) begin
          fail($sformatf("MBIST status %h in read %0d after done, expected 00000002",
                         status[31:0], k + 1));
        end
      end
    end
  endtask

  // In SCAN the report port runs on the test clock, so its words are taken at
  // the falling tck edge before each rising edge that the gate passes (Capture-DR
  // and Shift-DR); the clk-edge monitor stands aside (scan_active).
  bit scan_stream = 1'b0;
  logic [64:0] scan_words [$];

  always @(negedge tck) begin
    if (scan_stream && (tap_state == CAPTURE_DR || tap_state == SHIFT_DR)
        && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      scan_words.push_back({m_axis_tlast, m_axis_tdata});
    end
  end

  // One capture edge, from Run-Test/Idle back to Run-Test/Idle: Select-DR,
  // Capture-DR, Exit1-DR, then Pause-DR for `pause` cycles and Exit2-DR if
  // `pause` is not 0, Update-DR, and `idle` cycles in Run-Test/Idle. Only the
  // edge that leaves Capture-DR reaches the core, with scan_en at 0. A beat is
  // on the stream pins from the falling tck edge in Capture-DR until
  // SCAN_BEAT_HOLD_NS after the capture edge, so only a sample root clocked by
  // that rising edge takes it.
  task automatic scan_capture(input logic valid, input logic user, input logic last,
                              input logic [15:0] data, input int pause, input int idle);
    logic out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    @(negedge tck);
    tms = 1'b1;
    tdi = 1'b0;
    s_axis_tvalid = valid;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    @(posedge tck);
    #(SCAN_BEAT_HOLD_NS);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tdata = '0;
    if (pause > 0) begin
      for (int k = 0; k < pause; k++) begin
        tap_clock(1'b0, 1'b0, out);
      end
      tap_clock(1'b1, 1'b0, out);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int k = 0; k < idle; k++) begin
      tap_clock(1'b0, 1'b0, out);
    end
  endtask

  // The stream on capture edges, with both clock roots on the test clock: the
  // sample FIFO's entries reach the core back to back, and the gap marker must
  // stay with its own entry (a gap taken as a sample would leave a partial
  // window for the flush to report). The words are the read-back held from the
  // first step, a framing error of 1 sample, and a read-back for each read.
  task automatic tap_scan_stream();
    bit stream_ok;
    scan_words.delete();
    scan_stream = 1'b1;
    scan_ready_low = 1'b0;
    scan_capture(1'b1, 1'b0, 1'b1, 16'h1234, 0, 0);
    scan_capture(1'b0, 1'b0, 1'b0, 16'h0000, 0, 0);
    scan_capture(1'b1, 1'b1, 1'b1, {OP_READ, ADDR_ID}, 0, 0);
    scan_capture(1'b0, 1'b0, 1'b0, 16'h0000, 0, 0);
    scan_capture(1'b1, 1'b1, 1'b1, {OP_FLUSH, 12'h000}, 0, 0);
    for (int i = 0; i < SCAN_STREAM_READS; i++) begin
      scan_capture(1'b0, 1'b0, 1'b0, 16'h0000, 0, 0);
      scan_capture(1'b1, 1'b1, 1'b1, {OP_READ, ADDR_ID}, 0, 0);
    end
    for (int i = 0; i < SCAN_STREAM_CAPTURES; i++) begin
      scan_capture(1'b0, 1'b0, 1'b0, 16'h0000, 0, 0);
    end
    scan_stream = 1'b0;
    stream_ok = (scan_words.size() == SCAN_STREAM_READS + 3);
    for (int k = 0; k < scan_words.size() && stream_ok; k++) begin
      stream_ok = (scan_words[k] === ((k == 1) ? SCAN_FRAMING_ONE : SCAN_READBACK));
    end
    if (!stream_ok) begin
      fail($sformatf("SCAN stream: the %0d words taken at capture edges are not the %0d expected: the read-back, a framing error of 1 sample, %0d read-backs",
                     scan_words.size(), SCAN_STREAM_READS + 3, SCAN_STREAM_READS + 1));
      foreach (scan_words[k]) begin
        $display("[%0t] SCAN stream word %0d: %017h", $time, k, scan_words[k]);
      end
    end else begin
      $display("[%0t] SCAN stream: %0d words in order at capture edges", $time, scan_words.size());
    end
  endtask

  // Shift-DR in the RTL and the synthesised netlist, which have no chain: the
  // same stream with one beat a shift edge. scan_en opens every clock gate, so
  // each report FIFO entry is written at every edge; a word popped at the edge
  // after its push must still be the one written at its push, in whichever
  // entry it lies. The words are a framing error of 1 sample and a read-back
  // for each read.
  task automatic scan_beat(input logic valid, input logic user, input logic last, input logic [15:0] data);
    @(negedge tck);
    tms = 1'b0;
    tdi = 1'b0;
    s_axis_tvalid = valid;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tdata = data;
    @(posedge tck);
  endtask

  task automatic tap_scan_shift_stream();
    logic out;
    bit stream_ok;
    scan_words.delete();
    scan_stream = 1'b1;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    scan_beat(1'b1, 1'b0, 1'b1, 16'h1234);
    scan_beat(1'b0, 1'b0, 1'b0, 16'h0000);
    scan_beat(1'b1, 1'b1, 1'b1, {OP_READ, ADDR_ID});
    scan_beat(1'b0, 1'b0, 1'b0, 16'h0000);
    scan_beat(1'b1, 1'b1, 1'b1, {OP_FLUSH, 12'h000});
    for (int i = 0; i < SCAN_STREAM_READS; i++) begin
      scan_beat(1'b0, 1'b0, 1'b0, 16'h0000);
      scan_beat(1'b1, 1'b1, 1'b1, {OP_READ, ADDR_ID});
    end
    for (int i = 0; i < SCAN_SHIFT_BEATS; i++) begin
      scan_beat(1'b0, 1'b0, 1'b0, 16'h0000);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    scan_stream = 1'b0;
    stream_ok = (scan_words.size() == SCAN_STREAM_READS + 2);
    for (int k = 0; k < scan_words.size() && stream_ok; k++) begin
      stream_ok = (scan_words[k] === ((k == 0) ? SCAN_FRAMING_ONE : SCAN_READBACK));
    end
    if (!stream_ok) begin
      fail($sformatf("SCAN shift stream (no chain): the %0d words taken at the test clock are not the %0d expected: a framing error of 1 sample, %0d read-backs",
                     scan_words.size(), SCAN_STREAM_READS + 2, SCAN_STREAM_READS + 1));
      foreach (scan_words[k]) begin
        $display("[%0t] SCAN shift stream word %0d: %017h", $time, k, scan_words[k]);
      end
    end else begin
      $display("[%0t] SCAN shift stream (no chain): %0d words in order, one beat a shift edge", $time, scan_words.size());
    end
  endtask

  // Shift-DR edges: one DR scan of SCAN_CHAIN_SHIFTS bits, with a pseudo-random
  // pattern at tdi. At each shift the bench records tdi, tdo and the report
  // port's 66 register outputs ({tvalid, tlast, tdata}), just ahead of the
  // rising edge. After the capture edge the port holds the last read-back with
  // tvalid 0, in every netlist. Then:
  // - The port changes while nothing is pushed: the block's registers form a
  //   chain (a scan-inserted block with the tiles' RTL). Each Shift-DR edge
  //   moves it one place on both roots, so every port bit that carries a 1
  //   reappears at tdo a fixed number of shifts later, different for each bit
  //   (the port's registers lie on the clk root, tdo's source on the
  //   s_axis_aclk root), and the segment, filled from lane 7's scan_out, which
  //   the tile's RTL ties low, empties before the tail.
  // - The port holds: the block's registers have no chain (the RTL, the
  //   synthesised block, or the block's RTL with the tiles' netlists). tdo is
  //   lane 7's scan_out: 0 throughout with the tiles' RTL, or tdi after the
  //   tiles' chains, SCAN_TILES equal segments, with the tiles' netlists. The
  //   shift edges are functional with every clock gate open, and the stream
  //   with one beat a shift edge must give its words.
  // A netlist that meets neither fails.
  logic [SCAN_CHAIN_SHIFTS-1:0] chain_tdi;
  logic [SCAN_CHAIN_SHIFTS-1:0] chain_tdo;
  logic [SCAN_CHAIN_SHIFTS-1:0] chain_port [SCAN_PORT_BITS];

  function automatic string port_bit_name(input int i);
    if (i < 64) begin
      return $sformatf("m_axis_tdata[%0d]", i);
    end
    return (i == 64) ? "m_axis_tlast" : "m_axis_tvalid";
  endfunction

  // shifts from tdi to tdo: the first delay at which tdo repeats tdi over the
  // rest of the scan, at least SCAN_CHAIN_TAIL bits; -1 if none
  function automatic int scan_tdi_delay();
    logic [SCAN_CHAIN_SHIFTS-1:0] mask;
    for (int d = 1; d <= SCAN_CHAIN_SHIFTS - SCAN_CHAIN_TAIL; d++) begin
      if (chain_tdo[d] !== chain_tdi[0]) begin
        continue;
      end
      mask = {SCAN_CHAIN_SHIFTS{1'b1}} >> d;
      if ((((chain_tdo >> d) ^ chain_tdi) & mask) == '0) begin
        return d;
      end
    end
    return -1;
  endfunction

  task automatic scan_chain_check();
    logic [SCAN_CHAIN_SHIFTS-1:0] mask;
    int delay [SCAN_PORT_BITS];
    int last_one;
    int located;
    int delay_min;
    int delay_max;
    bit ok;
    ok = 1'b1;
    last_one = -1;
    for (int k = 0; k < SCAN_CHAIN_SHIFTS; k++) begin
      if (chain_tdo[k]) begin
        last_one = k;
      end
    end
    if (last_one >= SCAN_CHAIN_SHIFTS - SCAN_CHAIN_TAIL) begin
      fail($sformatf("SCAN chain: tdo 1 at shift %0d of %0d; the block's segment does not empty within %0d shifts",
                     last_one, SCAN_CHAIN_SHIFTS, SCAN_CHAIN_SHIFTS - SCAN_CHAIN_TAIL));
      ok = 1'b0;
    end
    located = 0;
    delay_min = SCAN_CHAIN_SHIFTS;
    delay_max = -1;
    for (int i = 0; i < SCAN_PORT_BITS; i++) begin
      delay[i] = -1;
      if (chain_port[i] == '0) begin
        continue;
      end
      for (int d = 0; d < SCAN_CHAIN_SHIFTS && delay[i] < 0; d++) begin
        if (chain_port[i][0] !== chain_tdo[d]) begin
          continue;
        end
        mask = {SCAN_CHAIN_SHIFTS{1'b1}} >> d;
        if ((((chain_tdo >> d) ^ chain_port[i]) & mask) == '0 && (chain_port[i] & mask) != '0) begin
          delay[i] = d;
        end
      end
      if (delay[i] < 0) begin
        fail($sformatf("SCAN chain: %s carries a 1 but never reappears at tdo a fixed number of shifts later",
                       port_bit_name(i)));
        ok = 1'b0;
      end else begin
        located++;
        if (delay[i] < delay_min) begin
          delay_min = delay[i];
        end
        if (delay[i] > delay_max) begin
          delay_max = delay[i];
        end
        for (int j = 0; j < i; j++) begin
          if (delay[j] == delay[i]) begin
            fail($sformatf("SCAN chain: %s and %s both reappear at tdo %0d shifts later",
                           port_bit_name(j), port_bit_name(i), delay[i]));
            ok = 1'b0;
          end
        end
      end
    end
    if (located == 0) begin
      fail("SCAN chain: no port bit reappears at tdo");
      ok = 1'b0;
    end
    if (ok) begin
      $display("[%0t] SCAN chain: %0d shift edges; %0d port bits reappear at tdo %0d to %0d shifts later; tdo last 1 at shift %0d",
               $time, SCAN_CHAIN_SHIFTS, located, delay_min, delay_max, last_one);
    end
  endtask

  task automatic tap_scan_shift();
    logic out;
    logic [15:0] lfsr;
    logic [SCAN_PORT_BITS-1:0] port;
    logic [SCAN_PORT_BITS-1:0] captured;
    int changed_at;
    int tdi_delay;
    lfsr = 16'hACE1;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int k = 0; k < SCAN_CHAIN_SHIFTS; k++) begin
      @(negedge tck);
      tms = (k == SCAN_CHAIN_SHIFTS - 1);
      tdi = lfsr[0];
      chain_tdi[k] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      #(TCK_PERIOD_NS / 2.0 - 2.0);
      chain_tdo[k] = tdo;
      port = {m_axis_tvalid, m_axis_tlast, m_axis_tdata};
      for (int i = 0; i < SCAN_PORT_BITS; i++) begin
        chain_port[i][k] = port[i];
      end
      @(posedge tck);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < SCAN_PORT_BITS; i++) begin
      captured[i] = chain_port[i][0];
    end
    if (captured !== {1'b0, SCAN_READBACK}) begin
      fail($sformatf("SCAN: the report port after the capture edge is %017h with tvalid %b, expected the last read-back %017h with tvalid 0",
                     captured[64:0], captured[65], SCAN_READBACK));
    end
    changed_at = -1;
    for (int i = 0; i < SCAN_PORT_BITS; i++) begin
      for (int k = 0; k < SCAN_CHAIN_SHIFTS; k++) begin
        if (chain_port[i][k] !== captured[i] && (changed_at < 0 || k < changed_at)) begin
          changed_at = k;
        end
      end
    end
    if (changed_at >= 0) begin
      scan_chain_check();
    end else begin
      tdi_delay = scan_tdi_delay();
      if (chain_tdo == '0) begin
        $display("[%0t] SCAN shift: the report port held and tdo stayed 0 over %0d shift edges (no chain)",
                 $time, SCAN_CHAIN_SHIFTS);
      end else if (tdi_delay > 0 && tdi_delay % SCAN_TILES == 0) begin
        $display("[%0t] SCAN shift: the report port held; tdo repeats tdi %0d shifts later, %0d tiles of %0d",
                 $time, tdi_delay, SCAN_TILES, tdi_delay / SCAN_TILES);
      end else begin
        fail($sformatf("SCAN shift: the report port held over %0d shift edges, but tdo is neither 0 nor tdi through %0d equal tile chains (delay %0d)",
                       SCAN_CHAIN_SHIFTS, SCAN_TILES, tdi_delay));
      end
      tap_scan_shift_stream();
    end
  endtask

  // SCAN through the TAP: the test clock reaches both clock roots in Capture-DR
  // and Shift-DR, and only there. The read of the ID register is offered after
  // SCAN_READBACK_EDGES capture edges, with TAP states between them that must
  // pass no edge (Exit1-DR, Pause-DR, Exit2-DR, Update-DR, Run-Test/Idle,
  // Select-DR), and held while the bench holds the port not ready. Leaving
  // SCAN needs rst_n before the block is used again, so this comes last in the
  // run.
  task automatic tap_scan_readback();
    int edges;
    int offered_at;
    bit held;
    scan_ready_low = 1'b1;
    repeat (4) @(posedge clk);
    if (m_axis_tvalid !== 1'b0) begin
      fail("SCAN: a word offered before the scan; not tested");
      return;
    end
    scan_active = 1'b1;
    tap_instruction(IR_SCAN);
    scan_capture(1'b1, 1'b1, 1'b1, {OP_READ, ADDR_ID}, 0, 1);
    edges = 1;
    offered_at = (m_axis_tvalid === 1'b1) ? 1 : 0;
    while (offered_at == 0 && edges < SCAN_CAPTURE_LIMIT) begin
      scan_capture(1'b0, 1'b0, 1'b0, 16'h0000, (edges % 3 == 1) ? TAP_PAUSE_CYCLES : 0, edges % 4);
      edges++;
      if (m_axis_tvalid === 1'b1) begin
        offered_at = edges;
      end
    end
    if (offered_at == 0) begin
      fail($sformatf("SCAN: no word offered after %0d capture edges of the test clock", edges));
    end else begin
      held = 1'b1;
      for (int k = 0; k < SCAN_HOLD_CAPTURES; k++) begin
        if (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== SCAN_READBACK) begin
          held = 1'b0;
        end
        scan_capture(1'b0, 1'b0, 1'b0, 16'h0000, (k % 2 == 0) ? TAP_PAUSE_CYCLES : 0, 1);
      end
      if (offered_at != SCAN_READBACK_EDGES) begin
        fail($sformatf("SCAN: a word offered after %0d capture edges, expected %0d: an edge outside Capture-DR, or one missing there",
                       offered_at, SCAN_READBACK_EDGES));
      end else if (!held || m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tdata} !== SCAN_READBACK) begin
        fail($sformatf("SCAN: word %017h with tvalid %b after %0d more capture edges, expected the ID read-back %017h held",
                       {m_axis_tlast, m_axis_tdata}, m_axis_tvalid, SCAN_HOLD_CAPTURES, SCAN_READBACK));
      end else begin
        $display("[%0t] SCAN: ID read-back offered after %0d capture edges of the test clock, held through %0d more",
                 $time, offered_at, SCAN_HOLD_CAPTURES);
      end
    end
    tap_scan_stream();
    tap_scan_shift();
  endtask

  initial begin
    wait (loaded);
    tms = 1'b1;
    // as for rst_n: a falling edge 1 ns in, seen from any start state
    #1;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tap_idle(1);

    // IDCODE after trst_n, BYPASS, an unused code, then IDCODE after a TMS reset
    tap_check_idcode("after trst_n");
    tap_instruction(IR_BYPASS);
    tap_check_bypass("instruction 1111");
    tap_check_bypass("with a pause after bit 6", 6);
    tap_instruction(IR_IDCODE);
    tap_check_idcode("instruction 0001");
    tap_check_idcode("with a pause after bit 12", 12);
    tap_instruction(IR_UNUSED);
    tap_check_bypass("unused instruction");
    tap_reset_by_tms();
    tap_check_idcode("after a TMS reset");

    if (test_name == "mbist") begin
      tap_mbist();
    end else if (test_name == "reset") begin
      // rst_n leaves the TAP alone: BYPASS stays selected across the core resets
      tap_instruction(IR_BYPASS);
      if (stim_line < last_reset_line) begin
        wait (stim_line > last_reset_line + 8 || stim_done);
        tap_check_bypass("across rst_n");
      end
      tap_reset_by_trst();
      tap_check_idcode("after trst_n in traffic");
    end
    tap_idle(2);
    tap_done = 1'b1;
  end

  // End of run
  initial begin
    longint drain_start;
    wait (loaded);
    wait (stim_done);
    drain_start = core_cycles;
    while (core_cycles - drain_start < longint'(DRAIN_CYCLES) && !(expect_index >= expect_count && tap_done)) begin
      @(posedge clk);
    end
    repeat (QUIET_CYCLES) @(posedge clk);
    if (!tap_done) begin
      fail("TAP sequence not finished");
    end
    if (subsequence) begin
      missing_words += expect_count - expect_index;
      $display("%0d words taken, %0d expected words missing", taken_words, missing_words);
      if (missing_words == 0) begin
        fail("no report word was dropped; the run does not reach the FIFO's limit");
      end
    end else if (expect_index < expect_count) begin
      fail($sformatf("%0d of %0d expected words received", expect_index, expect_count));
    end
    if (subsequence && !reports_observed) begin
      fail("no word carried REPORTS_DROPPED");
    end
    if (reports_observed) begin
      if (reports_seen != reports_missing_before || missing_words != reports_missing_before) begin
        fail($sformatf("REPORTS_DROPPED %0d at its last report, %0d words missing before it, %0d in all",
                       reports_seen, reports_missing_before, missing_words));
      end
    end
    if (test_name == "mbist" && samples_seen == 0) begin
      fail("SAMPLES_DROPPED stayed 0 through the memory test");
    end
    if (ignored_words > 0) begin
      $display("%0d words before the last reset release not compared", ignored_words);
    end
    if (decode_windows > 0 && !throttled) begin
      $display("FIGURE decode_cycles %0d", decode_cycles_max);
    end
    if (test_name == "clean") begin
      tap_scan_readback();
    end
    finish_run();
  end

endmodule
