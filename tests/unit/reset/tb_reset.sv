`timescale 1ns/1ps

// Resets of tdec_top from the interface specification's reset table: rst_n and
// trst_n alone and together, at their minimum lengths, from a random start, in
// traffic, during a decode, in every clk cycle of a sample-FIFO transfer and of
// the memory test's request and acknowledge, with an access in the first cycle
// after each reset ends. Report words after a reset are compared with the
// reference model's words of tests/cases/restart.
module tb_reset;

  localparam int LANES = 8;

  // Clocks and reset lengths
  localparam real CLK_PERIOD_NS = 7.299;
  localparam real CLK_HIGH_NS = 3.649;
  localparam real CLK_LOW_NS = 3.650;
  localparam real SAMPLE_PERIOD_NS = 58.82;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real RST_MIN_NS = 4.0 * SAMPLE_PERIOD_NS;
  localparam real TRST_MIN_NS = TCK_PERIOD_NS;
  localparam int SAMPLE_RECOVERY = 3;
  localparam int REPORT_RECOVERY = 3;

  // Stimulus and report words
  localparam int STIM_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 64;
  localparam int ENTRY_VALID = 18;
  localparam int ENTRY_USER = 17;
  localparam int ENTRY_LAST = 16;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] TYPE_READBACK = 4'd5;
  localparam logic [11:0] ADDR_THRESH_LO = 12'h000;
  localparam logic [11:0] ADDR_METRIC_SHIFT = 12'h002;
  localparam logic [11:0] ADDR_TRACK_GAIN = 12'h004;
  localparam logic [11:0] ADDR_PROBE = 12'h005;
  localparam logic [11:0] ADDR_LANE3_PHASORS = 12'h118;
  localparam logic [15:0] THRESH_LO_RESET = 16'h4000;
  localparam logic [15:0] TRACK_GAIN_RESET = 16'h0002;
  localparam logic [15:0] ID_VALUE = 16'h7D00 + 16'(LANES);

  // TAP
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DEC0001;
  localparam int STATUS_BITS = LANES + 7;

  // Limits
  localparam int DECODE_WAIT_CLOCKS = 3000;
  localparam int SETTLE_LIMIT_TCK = 4000;
  localparam int ERROR_PRINT_LIMIT = 30;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        s_axis_aclk = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        trst_n = 1'b1;

  tdec_top #(
    .LANES (LANES)
  ) dut (
    .*
  );

  // Run settings
  string run_name = "rst";
  int seed = 1;
  bit wrong_expect = 1'b0;
  int report_recovery = REPORT_RECOVERY;
  real clk_offset_ns;
  real sample_offset_ns;
  real tck_offset_ns;

  // Errors
  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT) begin
      $display("[%0t] ERROR %s", $time, message);
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  // Clocks, each from its own random phase
  initial begin
    wait (clk_offset_ns > 0.0);
    #(clk_offset_ns);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_NS);
      clk = 1'b0;
      #(CLK_LOW_NS);
    end
  end

  initial begin
    wait (sample_offset_ns > 0.0);
    #(sample_offset_ns);
    forever begin
      s_axis_aclk = 1'b1;
      #(SAMPLE_PERIOD_NS / 2.0);
      s_axis_aclk = 1'b0;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    wait (tck_offset_ns > 0.0);
    #(tck_offset_ns);
    forever begin
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  // Case files
  logic [23:0] stim [0:STIM_DEPTH-1];
  logic [64:0] expected [0:EXPECT_DEPTH-1];
  int stim_count;
  int expect_count;

  initial begin
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("seed=%d", seed));
    wrong_expect = $test$plusargs("wrong_expect");
    void'($value$plusargs("report_recovery=%d", report_recovery));
    for (int i = 0; i < STIM_DEPTH; i++) begin
      stim[i] = '0;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expected[i] = '0;
    end
    $readmemh("tests/cases/restart.stim.hex", stim);
    $readmemh("tests/cases/restart.expect.hex", expected);
    stim_count = int'(stim[0]);
    expect_count = int'(expected[0]);
    if (stim_count < 1 || stim_count >= STIM_DEPTH || expect_count < 1 || expect_count >= EXPECT_DEPTH) begin
      $display("ERROR case files: %0d stimulus lines, %0d words", stim_count, expect_count);
      $display("BENCH FAIL");
      $finish;
    end
    // a wrong expectation, to see the comparison fail
    if (wrong_expect) begin
      expected[expect_count][0] = !expected[expect_count][0];
    end
    void'($urandom(seed));
    clk_offset_ns = 0.5 + real'($urandom_range(6000)) / 1000.0;
    sample_offset_ns = 0.5 + real'($urandom_range(50000)) / 1000.0;
    tck_offset_ns = 0.5 + real'($urandom_range(45000)) / 1000.0;
    $display("run %s seed %0d: clock phases %0.3f %0.3f %0.3f ns, case restart %0d lines %0d words",
             run_name, seed, clk_offset_ns, sample_offset_ns, tck_offset_ns, stim_count, expect_count);
  end

  // Reset history
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = -1.0;
  realtime trst_rise_time = -1.0;
  int core_resets = 0;
  int tap_resets = 0;

  always @(posedge trst_n) begin
    tap_resets++;
  end

  // A sample edge is taken by the port if it comes more than 3 sample clocks after release
  function automatic bit sample_edge_open(input realtime edge_time);
    return rst_n && core_resets > 0 && edge_time - rst_rise_time > SAMPLE_RECOVERY * SAMPLE_PERIOD_NS;
  endfunction

  // Sample stream driver. Beats change 1 ns after a rising edge. While rst_n is low and
  // within 3 sample clocks of release, probes read ID: none may be taken. The 3rd edge
  // after release carries a probe only in the run edge3. The first edge that the port
  // must take starts the plan set for after the reset.
  typedef enum {PLAN_IDLE, PLAN_CASE, PLAN_READ, PLAN_STREAM} plan_t;
  plan_t after_reset = PLAN_IDLE;
  plan_t plan = PLAN_IDLE;
  int case_line = 0;
  bit case_done = 1'b0;
  int probes_sent = 0;
  logic [23:0] extra_beats [$];
  realtime first_open_edge = 0.0;

  function automatic logic [23:0] read_entry(input logic [11:0] address);
    return (24'd1 << ENTRY_VALID) | (24'd1 << ENTRY_USER) | (24'd1 << ENTRY_LAST) | {8'd0, OP_READ, address};
  endfunction

  function automatic logic [23:0] config_entry(input logic [15:0] data, input bit last);
    return (24'd1 << ENTRY_VALID) | (24'd1 << ENTRY_USER) | (24'(last) << ENTRY_LAST) | {8'd0, data};
  endfunction

  task automatic drive(input logic [23:0] entry);
    s_axis_tvalid = entry[ENTRY_VALID];
    s_axis_tuser = entry[ENTRY_USER];
    s_axis_tlast = entry[ENTRY_LAST];
    s_axis_tdata = entry[15:0];
  endtask

  bit in_window_after_release = 1'b0;
  int edges_after_release = 0;

  always @(posedge s_axis_aclk or negedge rst_n) begin
    if (!rst_n) begin
      edges_after_release <= 0;
    end else begin
      edges_after_release <= edges_after_release + 1;
    end
  end

  initial begin
    wait (sample_offset_ns > 0.0);
    forever begin
      realtime next_edge;
      @(posedge s_axis_aclk);
      #1;
      next_edge = $realtime - 1.0 + SAMPLE_PERIOD_NS;
      if (debug && (!rst_n || in_window_after_release)) begin
        $display("[%0t] debug: driver rst_n %b window %b edges %0d open %b plan %s line %0d", $time, rst_n,
                 in_window_after_release, edges_after_release, sample_edge_open(next_edge), plan.name(), case_line);
      end
      if (!rst_n || core_resets == 0) begin
        // in reset, or before the first one
        plan = PLAN_IDLE;
        in_window_after_release = 1'b1;
        drive(core_resets > 0 ? read_entry(ADDR_PROBE) : 24'd0);
        probes_sent += (core_resets > 0);
      end else if (in_window_after_release && !sample_edge_open(next_edge)) begin
        // the coming edge is edges_after_release + 1 after release
        if (edges_after_release + 1 < SAMPLE_RECOVERY || run_name == "edge3") begin
          drive(read_entry(ADDR_PROBE));
          probes_sent++;
        end else begin
          drive(24'd0);
        end
      end else begin
        if (in_window_after_release) begin
          in_window_after_release = 1'b0;
          plan = after_reset;
          first_open_edge = next_edge;
          if (plan == PLAN_CASE) begin
            case_line = 1;
            case_done = 1'b0;
          end
        end
        if (extra_beats.size() > 0) begin
          drive(extra_beats.pop_front());
        end else begin
          case (plan)
            PLAN_CASE: begin
              drive(stim[case_line]);
              case_line++;
              if (case_line > stim_count) begin
                case_done = 1'b1;
                plan = PLAN_IDLE;
              end
            end
            PLAN_READ: begin
              drive(read_entry(ADDR_THRESH_LO));
              plan = PLAN_IDLE;
            end
            PLAN_STREAM: begin
              drive(read_entry(ADDR_TRACK_GAIN));
            end
            default: begin
              drive(24'd0);
            end
          endcase
        end
      end
    end
  end

  // Report sink: ready most cycles, changed on the falling edge
  always @(negedge clk) begin
    m_axis_tready = ($urandom_range(7) != 0);
  end

  // Report checks
  logic [64:0] expect_queue [$];
  bit stream_reads_allowed = 1'b0;
  int words_taken = 0;
  int stream_reads = 0;
  int reset_edges = 0;
  int release_edges = 0;
  bit core_started = 1'b0;

  function automatic logic [64:0] readback(input logic [11:0] address, input logic [15:0] data);
    return {1'b1, TYPE_READBACK, 12'd0, address, OP_READ, 16'd0, data};
  endfunction

  task automatic word_taken(input logic [64:0] word);
    words_taken++;
    if (word[63:60] == TYPE_READBACK && word[35:32] == OP_READ && word[47:36] == ADDR_PROBE) begin
      fail($sformatf("a probe beat sent in reset or within %0d sample clocks of release was taken (%017h)",
                     SAMPLE_RECOVERY, word));
    end else if (word[63:60] == TYPE_READBACK && word[35:32] == OP_READ && word[47:36] == ADDR_TRACK_GAIN) begin
      stream_reads++;
      check(stream_reads_allowed, $sformatf("TRACK_GAIN read back after the reset that should have cleared it (%017h)", word));
      check(word == readback(ADDR_TRACK_GAIN, TRACK_GAIN_RESET), $sformatf("TRACK_GAIN read back as %017h", word));
    end else if (expect_queue.size() == 0) begin
      fail($sformatf("word %017h, none expected", word));
    end else begin
      logic [64:0] want;
      want = expect_queue.pop_front();
      check(word == want, $sformatf("word %017h, expected %017h", word, want));
    end
  endtask

  // a read-back of a beat sent before the reset must not come out after it
  always @(posedge rst_n) begin
    stream_reads_allowed = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      // no word from the first clk edge of the reset to 3 cycles after release
      reset_edges++;
      release_edges = 0;
      if (core_resets > 0 && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid %b at clk edge %0d of the reset", m_axis_tvalid, reset_edges));
      end
    end else if (core_resets > 0) begin
      if (reset_edges > 0) begin
        release_edges++;
        if (release_edges <= report_recovery && m_axis_tvalid !== 1'b0) begin
          fail($sformatf("m_axis_tvalid %b at clk edge %0d after release", m_axis_tvalid, release_edges));
        end
        if (release_edges == report_recovery) begin
          core_started = 1'b1;
          reset_edges = 0;
        end
      end
      if (core_started) begin
        if (m_axis_tvalid && m_axis_tready) begin
          word_taken({m_axis_tlast, m_axis_tdata});
        end
      end
    end
  end

  // TAP checks: tdo_en low while trst_n is low
  always @(posedge tck or negedge tck) begin
    if (!trst_n) begin
      #1;
      if (!trst_n && tdo_en !== 1'b0) begin
        fail($sformatf("tdo_en %b while trst_n is low", tdo_en));
      end
    end
  end

  // TAP access: tms and tdi change on the falling edge, tdo is taken on the rising edge
  task automatic tap_step(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic out;
    repeat (count) tap_step(1'b0, 1'b0, out);
  endtask

  // Run-Test/Idle to Run-Test/Idle through one scan, first bit at bit 0
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    if (instruction) begin
      tap_step(1'b1, 1'b0, out);
    end
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 4, {60'd0, code}, captured);
  endtask

  task automatic tap_status(output logic [STATUS_BITS-1:0] status);
    logic [63:0] captured;
    tap_scan(1'b0, STATUS_BITS, 64'd0, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  // IDCODE from the first tck edge after trst_n rises: that edge takes Test-Logic-Reset
  // to Run-Test/Idle with tms low, and the DR scan follows.
  task automatic tap_idcode_after_trst(input string when);
    logic [63:0] value;
    logic out;
    value = '0;
    wait (trst_n);
    @(posedge tck);
    out = tdo;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, out);
      value[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    check(value[31:0] === IDCODE_VALUE, $sformatf("IDCODE %h in the first tck cycle after trst_n %s", value[31:0], when));
  endtask

  // Resets at their minimum lengths
  // The times are set before the pin moves, so that the stream driver never sees
  // the pin and an old time together.
  task automatic pulse_rst(input real length = RST_MIN_NS);
    rst_fall_time = $realtime;
    core_resets++;
    rst_n = 1'b0;
    #(length);
    rst_rise_time = $realtime;
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst(input real length = TRST_MIN_NS);
    tms = 1'b0;
    trst_n = 1'b0;
    #(length);
    trst_rise_time = $realtime;
    trst_n = 1'b1;
  endtask

  // Episode bookkeeping: words missing when a reset ends a complete episode
  task automatic begin_episode(input plan_t next_plan, input string label);
    if (expect_queue.size() != 0) begin
      fail($sformatf("%s: %0d expected words not received before the reset", label, expect_queue.size()));
    end
    expect_queue.delete();
    extra_beats.delete();
    after_reset = next_plan;
    if (next_plan == PLAN_CASE) begin
      case_done = 1'b0;
      for (int i = 1; i <= expect_count; i++) begin
        expect_queue.push_back(expected[i]);
      end
    end else if (next_plan == PLAN_READ) begin
      expect_queue.push_back(readback(ADDR_THRESH_LO, THRESH_LO_RESET));
    end
  endtask

  // words of the case's window packet: those after its read-backs
  function automatic int packet_words();
    int count;
    count = 0;
    for (int i = 1; i <= expect_count; i++) begin
      if (expected[i][63:60] != TYPE_READBACK) begin
        count++;
      end
    end
    return count;
  endfunction

  // the words of a case that ran to its end
  task automatic wait_case(input string label);
    int clocks;
    wait (case_done);
    clocks = 0;
    while (expect_queue.size() > 0 && clocks < DECODE_WAIT_CLOCKS * 20) begin
      @(posedge clk);
      clocks++;
    end
    check(expect_queue.size() == 0, $sformatf("%s: %0d of %0d words missing", label, expect_queue.size(), expect_count));
    expect_queue.delete();
    $display("[%0t] %s: %0d words compared with the model", $time, label, expect_count);
  endtask

  // Settings other than their reset values, written while a decode runs, so that the
  // next decode detects nothing unless the reset restores them
  task automatic dirty_settings();
    extra_beats.push_back(config_entry({OP_WRITE, ADDR_THRESH_LO}, 1'b0));
    extra_beats.push_back(config_entry(16'hFFFF, 1'b0));
    extra_beats.push_back(config_entry(16'h00FF, 1'b1));
    extra_beats.push_back(config_entry({OP_WRITE, ADDR_LANE3_PHASORS}, 1'b0));
    for (int i = 0; i < 8; i++) begin
      extra_beats.push_back(config_entry(16'd0, i == 7));
    end
    extra_beats.push_back(config_entry({OP_WRITE, ADDR_METRIC_SHIFT}, 1'b0));
    extra_beats.push_back(config_entry(16'd15, 1'b1));
  endtask

  // the case up to a line of its decode, then the reset
  task automatic wait_case_line(input int line);
    wait (plan == PLAN_CASE && case_line >= line);
  endtask

  // Reset kinds
  typedef enum {KIND_RST, KIND_TRST, KIND_BOTH} kind_t;

  task automatic apply_reset(input kind_t kind, input string when);
    // a random phase against every clock
    #(real'($urandom_range(999)) / 1000.0);
    case (kind)
      KIND_RST: pulse_rst();
      KIND_TRST: begin
        pulse_trst();
        tap_idcode_after_trst(when);
      end
      default: begin
        fork
          pulse_rst();
          begin
            pulse_trst();
            tap_idcode_after_trst(when);
          end
        join
      end
    endcase
  endtask

  // Sample-FIFO transfer: READ beats on every sample clock, and the reset in each clk
  // cycle from the rising sample edge that writes a beat into the FIFO to the core's
  // beat register; afterwards only the first beat's read-back may come out.
  task automatic fifo_sweep(input kind_t kind);
    for (int k = 0; k < 10; k++) begin
      stream_reads_allowed = 1'b1;
      plan = PLAN_STREAM;
      repeat (6 + k % 3) @(posedge s_axis_aclk);
      #(real'(k) * CLK_PERIOD_NS + real'($urandom_range(999)) / 1000.0);
      begin_episode(PLAN_READ, $sformatf("FIFO sweep step %0d", k));
      apply_reset(kind, $sformatf("in FIFO sweep step %0d", k));
      wait (plan == PLAN_IDLE && !in_window_after_release);
      repeat (40) @(posedge clk);
      wait_words($sformatf("FIFO sweep step %0d", k));
    end
    $display("[%0t] FIFO sweep: %0d resets, %0d stream reads seen", $time, 10, stream_reads);
  endtask

  task automatic wait_words(input string label);
    int clocks;
    clocks = 0;
    while (expect_queue.size() > 0 && clocks < DECODE_WAIT_CLOCKS) begin
      @(posedge clk);
      clocks++;
    end
    check(expect_queue.size() == 0, $sformatf("%s: %0d expected words missing", label, expect_queue.size()));
  endtask

  // A full case after a reset of this kind, then a reset in its decode, then a full case
  task automatic traffic(input kind_t kind, input string label);
    begin_episode(PLAN_CASE, label);
    apply_reset(kind, label);
    // decode interrupted 200 sample clocks after the window's last sample, with
    // settings changed while it runs
    wait_case_line(stim_count - 1700 + 20);
    dirty_settings();
    wait_case_line(stim_count - 1700 + 200);
    // the words before the window's packet have come; the packet is abandoned
    check(expect_queue.size() == packet_words(), $sformatf("%s: %0d words before the decode missing", label,
                                                         expect_queue.size() - packet_words()));
    expect_queue.delete();
    begin_episode(PLAN_CASE, {label, ", reset in the decode"});
    apply_reset(kind, {label, " in the decode"});
    wait_case({label, ", after a reset in the decode"});
  endtask

  // trst_n alone in traffic: the case runs on undisturbed while the TAP is reset
  task automatic trst_in_traffic();
    int lines [4] = '{10, 700, 2500, 0};
    lines[3] = stim_count - 1700 + 150;
    begin_episode(PLAN_CASE, "trst_n in traffic");
    pulse_rst();
    for (int i = 0; i < 4; i++) begin
      logic out;
      wait_case_line(lines[i]);
      // into Shift-DR with BYPASS, so that the reset meets tdo_en high
      tap_instruction(IR_BYPASS);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
      tap_step(1'b0, 1'b1, out);
      #(real'($urandom_range(50000)) / 1000.0);
      pulse_trst();
      tap_idcode_after_trst($sformatf("at case line %0d", lines[i]));
    end
    wait_case("case with trst_n pulses in it");
  endtask

  // Memory-test handshake: the reset in each clk cycle from the request's rise in tck to
  // the acknowledge's fall, 40 steps of one clk period
  int tests_started = 0;
  int tests_finished = 0;
  int tests_aborted = 0;
  int tests_since_release = 0;
  bit finished_since_rst = 1'b0;

  always @(posedge dut.mbist_busy) begin
    tests_started++;
    tests_since_release++;
  end

  // rst_n drops a request that is still in its handshake: no test starts after release
  // until a new request
  always @(posedge rst_n) begin
    tests_since_release = 0;
  end

  // a test finishes when done rises; one that busy leaves in reset is stopped
  always @(posedge dut.mbist_done) begin
    if (rst_n) begin
      tests_finished++;
      finished_since_rst = 1'b1;
    end
  end

  always @(negedge dut.mbist_busy) begin
    if (!rst_n) begin
      tests_aborted++;
    end
  end

  always @(negedge rst_n) begin
    finished_since_rst = 1'b0;
  end

  task automatic handshake_settle(input string label);
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 20 && cycles < SETTLE_LIMIT_TCK) begin
      @(posedge tck);
      cycles++;
      if (dut.mbist_busy || dut.u_dft.request_tck || dut.u_dft.request_core || dut.u_dft.acknowledge_tck) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    check(quiet >= 20, $sformatf("%s: the request, acknowledge or test still active after %0d tck cycles", label, cycles));
  endtask

  task automatic request_test();
    logic [63:0] captured;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 1, 64'd1, captured);
  endtask

  task automatic read_status(input string label);
    logic [STATUS_BITS-1:0] status;
    tap_instruction(IR_MBIST_STATUS);
    tap_status(status);
    check(status[0] == 1'b0 && status[1] == finished_since_rst && status[STATUS_BITS-1:2] == '0,
          $sformatf("%s: status %b, expected done %0d, not busy, no fail", label, status, finished_since_rst));
  endtask

  int restarted = 0;

  task automatic handshake_sweep(input kind_t kind);
    tests_started = 0;
    tests_finished = 0;
    tests_aborted = 0;
    for (int m = 0; m < 40; m++) begin
      string label;
      int started_at_reset;
      int finished_at_reset;
      label = $sformatf("handshake step %0d (%0.1f ns)", m, real'(m) * CLK_PERIOD_NS);
      begin_episode(PLAN_IDLE, label);
      tap_instruction(IR_MBIST_CTRL);
      fork
        begin
          logic [63:0] captured;
          tap_scan(1'b0, 1, 64'd1, captured);
        end
        begin
          @(posedge dut.u_dft.request_tck);
          #(real'(m) * CLK_PERIOD_NS + 0.5 + real'($urandom_range(999)) / 1000.0);
          started_at_reset = tests_started;
          finished_at_reset = tests_finished;
          apply_reset(kind, label);
        end
      join
      handshake_settle(label);
      // trst_n does not stop a test that has started
      if (kind == KIND_TRST) begin
        check(tests_finished == tests_started, $sformatf("%s: %0d tests started, %0d finished", label,
                                                         tests_started, tests_finished));
      end else begin
        restarted += tests_since_release;
        check(tests_since_release == 0, $sformatf("%s: %0d tests started after rst_n by a request made before it",
                                                  label, tests_since_release));
      end
      read_status({label, ", after the reset"});
      // the handshake works again
      started_at_reset = tests_started;
      request_test();
      handshake_settle({label, ", new request"});
      check(tests_started == started_at_reset + 1 && tests_finished + tests_aborted == tests_started,
            $sformatf("%s: a new request after the reset started %0d tests", label, tests_started - started_at_reset));
      read_status({label, ", new request"});
    end
    // with no request in flight: trst_n leaves the status readable, rst_n clears it
    begin_episode(PLAN_IDLE, "after the sweep");
    apply_reset(kind, "after the sweep, with the status done");
    handshake_settle("after the sweep");
    read_status(kind == KIND_TRST ? "trst_n after a finished test" : "rst_n after a finished test");
    check(kind != KIND_TRST || finished_since_rst, "trst_n after a finished test: done expected");
    $display("[%0t] handshake sweep: %0d tests started, %0d finished, %0d stopped by rst_n, %0d started by a request held across rst_n",
             $time, tests_started, tests_finished, tests_aborted, restarted);
  endtask

  // Runs
  initial begin
    wait (clk_offset_ns > 0.0 && sample_offset_ns > 0.0 && tck_offset_ns > 0.0);
    #(real'($urandom_range(20000)) / 1000.0);
    case (run_name)
      "rst": begin
        // rst_n alone from the random start; the TAP leaves reset by tms high
        traffic(KIND_RST, "rst_n alone from a random start");
        fifo_sweep(KIND_RST);
        begin_episode(PLAN_CASE, "after the FIFO sweep");
        pulse_rst();
        wait_case("rst_n alone after the FIFO sweep");
      end
      "edge3": begin
        begin_episode(PLAN_CASE, "edge3");
        pulse_rst();
        wait_case("beat on the 3rd sample edge after release");
      end
      "trst": begin
        // trst_n alone from the random start, then in traffic once rst_n has acted
        pulse_trst();
        tap_idcode_after_trst("alone from a random start");
        trst_in_traffic();
      end
      "both": begin
        traffic(KIND_BOTH, "both resets from a random start");
        fifo_sweep(KIND_BOTH);
        begin_episode(PLAN_CASE, "after the FIFO sweep");
        apply_reset(KIND_BOTH, "with rst_n after the FIFO sweep");
        wait_case("both resets after the FIFO sweep");
      end
      "mbist_rst", "mbist_trst", "mbist_both": begin
        kind_t kind;
        kind = (run_name == "mbist_rst") ? KIND_RST : (run_name == "mbist_trst") ? KIND_TRST : KIND_BOTH;
        begin_episode(PLAN_IDLE, "start");
        apply_reset(KIND_BOTH, "at the start");
        repeat (20) @(posedge clk);
        handshake_sweep(kind);
        // the decode after memory tests, with the codebook loaded again
        begin_episode(PLAN_CASE, "after the handshake sweep");
        apply_reset(KIND_BOTH, "after the handshake sweep");
        wait_case("case after the handshake sweep");
      end
      default: begin
        fail($sformatf("unknown run %s", run_name));
      end
    endcase
    repeat (100) @(posedge clk);
    check(expect_queue.size() == 0, $sformatf("%0d expected words not received", expect_queue.size()));
    $display("run %s: %0d checks, %0d errors, %0d words taken, %0d probes sent, %0d rst_n and %0d trst_n pulses, %0d memory tests started",
             run_name, checks, errors, words_taken, probes_sent, core_resets, tap_resets, tests_started);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Trace of the beats into the core and the read-back queue (+debug)
  bit debug = 1'b0;
  initial debug = $test$plusargs("debug");

  always @(posedge clk) begin
    if (debug && dut.u_ingest.beat_valid && dut.u_ingest.beat_ready && dut.u_ingest.beat_user) begin
      $display("[%0t] debug: config beat %h last %b", $time, dut.u_ingest.beat_data, dut.u_ingest.beat_last);
    end
    if (debug && dut.u_cfg.read_request) begin
      $display("[%0t] debug: read request %h push %b", $time, dut.u_cfg.header_addr, dut.u_cfg.push);
    end
  end

  always @(dut.mbist_busy or dut.u_dft.request_tck or dut.u_dft.request_core) begin
    if (debug) begin
      $display("[%0t] debug: memory test busy %b, request %b in tck, %b in clk", $time, dut.mbist_busy,
               dut.u_dft.request_tck, dut.u_dft.request_core);
    end
  end

  always @(rst_n or trst_n or dut.core_rst_n or dut.sample_rst_n or dut.test_mode) begin
    if (debug) begin
      $display("[%0t] debug: rst_n %b trst_n %b core_rst_n %b sample_rst_n %b test_mode %b", $time, rst_n, trst_n,
               dut.core_rst_n, dut.sample_rst_n, dut.test_mode);
    end
  end

  // Watchdog
  initial begin
    #(20ms);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
