`timescale 1ns/1ps

// Memory-test requests of the whole block against a running test and against
// a window that completes (interface specification, Where requests meet;
// design for test). Each case starts from a reset, with the codebook as the
// reset and earlier tests leave it; the windows hold zeros. tck runs only
// while the bench scans, so that Update-DR falls at any time.
//
//   busy    a request, then a second Update-DR at an offset from the first:
//           back to back during the handshake, in steps of 100 cycles over the
//           test, in steps of 2 cycles around its end, and after it. Before
//           done: one test, done 2,568 to 2,592 cycles after the first
//           Update-DR and no test after it. After done: a second test. Within
//           5 cycles of done either. One case polls MBIST_STATUS until busy
//           is 1 first, as a host does.
//   window  windows A, B and C of 2,048 samples on consecutive sample
//           clocks, no decode running, and Update-DR moved in steps of 5 ns
//           from 60 ns before to 180 ns after the edge that takes A's last
//           sample, and at 1,000, 100, 3 and 2 sample clocks before it and 4,
//           5, 100 and 1,000 after it.
//   flush   a partial window of 22 samples, three idle sample clocks and a
//           FLUSH header, no decode running, and Update-DR moved in steps of
//           1 ns from 60 ns before to 160 ns after the edge that takes the
//           header, and at 2.5 and 2 sample clocks before it and 2, 5, 100 and
//           1,000 after it. Once the test is done, one sample with tlast ends
//           the drop. A header taken before the hold gives a framing-error
//           word of 22 samples and SAMPLES_DROPPED reads 1; a header dropped
//           gives no word and 2. The sweep must meet the hold's rise in each
//           clk cycle from 3 before the header's cycle to 3 after it.
//   held    a request during window A's decode, and window B's last sample
//           moved across the end of that decode, in whole sample clocks and
//           thirds of one (the sample clock's phase). The sample period is set
//           from a calibration case, A alone, so that B can complete as A's
//           decode ends: this ratio is below the integration notes' lowest,
//           since at that ratio a decode of a window of zeros ends long
//           before the next window completes. Only a few beats wait in the
//           sample FIFO.
//
// In every window and held case: one test of 2,568 cycles, no framing-error
// word, and no window lost without a count. With N windows sent, P window-end
// words and U = N - P, SAMPLES_DROPPED (read back at the end) D must satisfy
// 2,048 * (U - 1) < D <= 2,048 * U: each window not decoded has at least its
// last sample dropped and counted. MBIST_STATUS reads done 1, busy 0 and no
// fail at the end. In every case of every group the matched filter and the
// canceller request no access to the sample buffer while the memory test
// holds it (mbist_busy). The run ends with RACE PASS or RACE FAIL.
module tb_mbist_race;

  localparam int LANES = 8;
  localparam real TCK_NS = 50.0;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b0011;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b0100;
  localparam int STATUS_BITS = LANES + 7;
  localparam int TEST_CYCLES = 2568;
  localparam int WINDOW = 2048;

  int  clk_ps = 10054;
  int  sample_ps = 58820;
  real clk_ns = 10.054;
  real sample_ns = 58.82;
  real clk_extra = 0.0;
  real sample_extra = 0.0;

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

  // a clock's next half period is stretched once by its extra time
  always begin
    #(clk_ns / 2.0 + clk_extra);
    clk_extra = 0.0;
    clk = !clk;
  end
  always begin
    #(sample_ns / 2.0 + sample_extra);
    sample_extra = 0.0;
    s_axis_aclk = !s_axis_aclk;
  end

  tdec_top #(
    .LANES (LANES)
  ) dut (
    .*
  );

  // monitors: report words, and the test's busy and done
  longint cycle = 0;
  logic [63:0] words [$];
  longint      word_cycles [$];
  real         word_ns [$];
  longint      busy_rises [$];
  longint      busy_falls [$];
  longint      done_rises [$];
  longint      hold_rises [$];
  longint      header_cycles [$];
  logic        busy_q = 1'b0;
  logic        done_q = 1'b0;
  logic        hold_q = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    busy_q <= dut.mbist_busy;
    done_q <= dut.mbist_done;
    hold_q <= dut.mbist_hold;
    if (dut.mbist_busy && !busy_q) busy_rises.push_back(cycle);
    if (!dut.mbist_busy && busy_q) busy_falls.push_back(cycle);
    if (dut.mbist_done && !done_q) done_rises.push_back(cycle);
    if (dut.mbist_hold && !hold_q) hold_rises.push_back(cycle);
    // a FLUSH header at framing, taken or dropped
    if (dut.u_frame.beat_taken && dut.u_frame.beat_user && dut.u_frame.beat_data == 16'h5000) begin
      header_cycles.push_back(cycle);
    end
    if (m_axis_tvalid && m_axis_tready) begin
      words.push_back(m_axis_tdata);
      word_cycles.push_back(cycle);
      word_ns.push_back($realtime);
    end
  end

  int checks = 0;
  int errors = 0;
  int case_errors = 0;
  string case_name;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      $display("FAIL %s: %s", case_name, what);
      errors++;
      case_errors++;
    end
  endtask

  // sample buffer requests while the memory test holds it
  // The matched filter's grant leaves mbist_busy out: a read then would be
  // granted, and its word would not come from the macro.
  int busy_requests = 0;
  int case_requests = 0;

  always @(posedge clk) begin
    if (dut.u_sbuf.mbist_busy && (dut.u_sbuf.mf_rd_valid || dut.u_sbuf.cancel_rd_valid
                                  || dut.u_sbuf.cancel_wr_valid)) begin
      busy_requests++;
      case_requests++;
      if (busy_requests <= 10) begin
        $display("FAIL %s: sample buffer request while mbist_busy at cycle %0d (mf_rd_valid %b, cancel_rd_valid %b, cancel_wr_valid %b)",
                 case_name, cycle, dut.u_sbuf.mf_rd_valid, dut.u_sbuf.cancel_rd_valid, dut.u_sbuf.cancel_wr_valid);
      end
    end
  end

  task automatic check_buffer();
    check(case_requests == 0, $sformatf("%0d sample buffer requests while mbist_busy", case_requests));
  endtask

  // sample stream: a beat on a falling edge, taken on the next rising edge
  real last_taken_ns;

  task automatic beat(input logic [15:0] data, input logic user, input logic last);
    @(negedge s_axis_aclk);
    s_axis_tdata  <= data;
    s_axis_tvalid <= 1'b1;
    s_axis_tuser  <= user;
    s_axis_tlast  <= last;
    last_taken_ns = $realtime + sample_ns / 2.0;
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge s_axis_aclk);
      s_axis_tvalid <= 1'b0;
      s_axis_tuser  <= 1'b0;
      s_axis_tlast  <= 1'b0;
    end
  endtask

  task automatic samples(input int count, input bit last);
    for (int n = 0; n < count; n++) begin
      beat(16'h0000, 1'b0, last && n == count - 1);
    end
  endtask

  // TAP, with tck driven here: tms and tdi change while tck is low, tdo is
  // taken on the rising edge
  real last_rise_ns;

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_NS / 2.0);
    tck = 1'b1;
    tdo_value = tdo;
    last_rise_ns = $realtime;
    #(TCK_NS / 2.0);
    tck = 1'b0;
  endtask

  task automatic tck_idle(input int count);
    logic unused;
    repeat (count) tap_step(1'b0, 1'b0, unused);
  endtask

  // Run-Test/Idle until the time given, then tck held low until it
  task automatic tck_until(input real time_ns);
    while ($realtime + TCK_NS <= time_ns) tck_idle(1);
    if (time_ns > $realtime) #(time_ns - $realtime);
  endtask

  task automatic tap_instruction(input logic [3:0] value);
    logic unused;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < 4; i++) tap_step(i == 3, value[i], unused);
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // the last rising edge leaves Update-DR; update_ns is its time
  real    update_ns;
  longint update_cycle;

  task automatic tap_data(input logic [31:0] value, input int length, output logic [31:0] captured);
    logic unused;
    logic bit_value;
    captured = '0;
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, value[i], bit_value);
      captured[i] = bit_value;
    end
    tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
    update_ns    = last_rise_ns;
    update_cycle = cycle;
  endtask

  // an MBIST_CTRL Update-DR with 1 on the rising edge at time_ns (5.5 tck
  // periods after the scan starts), then the handshake's tck cycles
  task automatic request_at(input real time_ns);
    logic [31:0] unused;
    tck_until(time_ns - 5.5 * TCK_NS);
    tap_data(32'd1, 1, unused);
  endtask

  task automatic start_case(input string name, input real sample_shift_ns);
    logic unused;
    case_name     = name;
    case_errors   = 0;
    case_requests = 0;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    #(2.0 * sample_ns);
    sample_extra = sample_shift_ns;
    #(4.0 * sample_ns);
    rst_n  = 1'b1;
    trst_n = 1'b1;
    tap_step(1'b0, 1'b0, unused);
    tap_instruction(IR_MBIST_CTRL);
    idle(8);
    words.delete();
    word_cycles.delete();
    word_ns.delete();
    busy_rises.delete();
    busy_falls.delete();
    done_rises.delete();
    hold_rises.delete();
    header_cycles.delete();
  endtask

  function automatic int count_type(input logic [3:0] kind);
    int count = 0;
    foreach (words[i]) if (words[i][63:60] == kind) count++;
    return count;
  endfunction

  // window-end words in order of window number, from 0
  function automatic bit numbers_in_order();
    int next = 0;
    foreach (words[i]) begin
      if (words[i][63:60] == 4'd3) begin
        if (int'(words[i][59:52]) != next) return 1'b0;
        next++;
      end
    end
    return 1'b1;
  endfunction

  // SAMPLES_DROPPED through a read-back, and MBIST_STATUS; -1 if no read-back
  task automatic read_dropped(output int dropped);
    beat({4'd2, 12'h006}, 1'b1, 1'b1);
    idle(40);
    dropped = -1;
    foreach (words[i]) begin
      if (words[i][63:60] == 4'd5 && words[i][47:36] == 12'h006) dropped = int'(words[i][15:0]);
    end
  endtask

  task automatic check_status();
    logic [31:0] status;
    tap_instruction(IR_MBIST_STATUS);
    tap_data(32'd0, STATUS_BITS, status);
    check(status[1:0] == 2'b10, $sformatf("MBIST_STATUS done 1 and busy 0 at the end (read %b)", status[1:0]));
    check(status[STATUS_BITS-1:2] == '0, "no fail flag");
  endtask

  // the checks of a window or held case
  // window is the one whose race the case moves: 0 for A, 1 for B
  task automatic check_windows(input int sent, input int window);
    string outcome;
    int    ends;
    int dropped;
    int packets;
    int lost;
    idle(1);
    repeat (20000) @(posedge clk);
    read_dropped(dropped);
    packets = count_type(4'd3);
    lost = sent - packets;
    check(dropped >= 0, "SAMPLES_DROPPED read back");
    check(busy_rises.size() == 1, $sformatf("one test (%0d)", busy_rises.size()));
    if (busy_rises.size() >= 1 && busy_falls.size() >= 1) begin
      check(busy_falls[0] - busy_rises[0] == TEST_CYCLES,
            $sformatf("test of %0d cycles (%0d)", TEST_CYCLES, busy_falls[0] - busy_rises[0]));
    end
    check(count_type(4'd4) == 0, "no framing-error word");
    check(numbers_in_order(), "window numbers in order");
    check(lost >= 0 && dropped > WINDOW * (lost - 1) && dropped <= WINDOW * lost,
          $sformatf("%0d windows sent, %0d decoded, SAMPLES_DROPPED %0d: each window not decoded has a dropped sample",
                    sent, packets, dropped));
    check_status();
    // that window decoded before the test: its window-end word came first
    ends = 0;
    outcome = $sformatf("%s not decoded", window == 0 ? "A" : "B");
    foreach (words[i]) begin
      if (words[i][63:60] == 4'd3) begin
        if (ends == window && busy_rises.size() > 0 && word_cycles[i] < busy_rises[0]) begin
          outcome = $sformatf("%s decoded before the test", window == 0 ? "A" : "B");
        end
        ends++;
      end
    end
    check_buffer();
    $display("CASE %s: %s, tests %0d, windows %0d decoded of %0d, SAMPLES_DROPPED %0d, %s",
             case_name, outcome, busy_rises.size(), packets, sent, dropped,
             case_errors == 0 ? "pass" : "FAIL");
  endtask

  // busy: a request, a second Update-DR offset cycles after the first
  task automatic busy_case(input int offset, input bit poll);
    logic [31:0] status;
    real    first_ns;
    longint first_cycle;
    longint done_cycle;
    longint second_cycle;
    int     expected;
    if (poll) begin
      start_case($sformatf("busy offset %0d after polling", offset), 0.0);
    end else begin
      start_case($sformatf("busy offset %0d", offset), 0.0);
    end
    request_at($realtime + 6.0 * TCK_NS);
    first_ns    = update_ns;
    first_cycle = update_cycle;
    if (poll) begin
      tap_instruction(IR_MBIST_STATUS);
      status = '0;
      while (!status[0]) tap_data(32'd0, STATUS_BITS, status);
      tap_instruction(IR_MBIST_CTRL);
    end
    request_at(first_ns + real'(offset) * clk_ns);
    second_cycle = update_cycle;
    tck_idle(10);
    repeat (3 * TEST_CYCLES + 200) @(posedge clk);
    check(done_rises.size() >= 1, "done rose");
    done_cycle = done_rises.size() >= 1 ? done_rises[0] : 0;
    check(done_cycle - first_cycle >= TEST_CYCLES && done_cycle - first_cycle <= TEST_CYCLES + 24,
          $sformatf("done %0d cycles after the first Update-DR", done_cycle - first_cycle));
    // the second request before done is ignored; one after done is a new one
    if (second_cycle + 5 < done_cycle) begin
      expected = 1;
    end else if (second_cycle > done_cycle + 5) begin
      expected = 2;
    end else begin
      expected = busy_rises.size() == 2 ? 2 : 1;
    end
    check(busy_rises.size() == expected,
          $sformatf("%0d test(s) expected, %0d seen", expected, busy_rises.size()));
    if (expected == 2 && done_rises.size() == 2) begin
      check(done_rises[1] - second_cycle >= TEST_CYCLES && done_rises[1] - second_cycle <= TEST_CYCLES + 24,
            "second test's done after its own request");
    end
    foreach (busy_rises[i]) begin
      if (i < busy_falls.size()) check(busy_falls[i] - busy_rises[i] == TEST_CYCLES, "test length");
    end
    check_status();
    check_buffer();
    $display("CASE %s: second Update-DR at done %0d cycles, tests %0d, done %0d cycles after the first request, %s",
             case_name, second_cycle - done_cycle, busy_rises.size(), done_cycle - first_cycle,
             case_errors == 0 ? "pass" : "FAIL");
  endtask

  // window: Update-DR at offset_ns from the rising edge that takes A's last sample
  task automatic window_case(input real offset_ns);
    real last_ns;
    start_case($sformatf("window offset %0.1f ns", offset_ns), 0.0);
    idle(1);
    // the stream's rising edges are sample_ns apart from here on
    last_ns = $realtime + sample_ns / 2.0 + real'(WINDOW) * sample_ns;
    fork
      begin
        samples(WINDOW, 1'b1);
        samples(WINDOW, 1'b1);
        samples(WINDOW, 1'b1);
      end
      begin
        request_at(last_ns + offset_ns);
        tck_idle(10);
      end
    join
    check_windows(3, 0);
  endtask

  // flush: Update-DR at offset_ns from the rising edge that takes the FLUSH
  // header; relations counts the cases by the hold's rise against the
  // header's cycle
  localparam int PARTIAL = 22;
  int relations [int];

  task automatic flush_case(input real offset_ns);
    real         header_ns;
    logic [31:0] status;
    int          scans;
    int          dropped;
    int          framing;
    int          count;
    int          relation;
    string       outcome;
    start_case($sformatf("flush offset %0.1f ns", offset_ns), 0.0);
    idle(1);
    header_ns = $realtime + sample_ns / 2.0 + real'(PARTIAL + 4) * sample_ns;
    fork
      begin
        samples(PARTIAL, 1'b0);
        idle(3);
        beat({4'd5, 12'h000}, 1'b1, 1'b1);
        idle(1);
      end
      begin
        request_at(header_ns + offset_ns);
        tck_idle(10);
      end
    join

    // MBIST_STATUS until done, then the sample that ends the drop
    tap_instruction(IR_MBIST_STATUS);
    status = '0;
    scans  = 0;
    while (!status[1] && scans < 400) begin
      tap_data(32'd0, STATUS_BITS, status);
      scans++;
    end
    check(status[1], "done within 400 MBIST_STATUS scans");
    samples(1, 1'b1);
    idle(1);
    read_dropped(dropped);

    framing = count_type(4'd4);
    count   = -1;
    foreach (words[i]) if (words[i][63:60] == 4'd4) count = int'(words[i][11:0]);
    check(dropped >= 0, "SAMPLES_DROPPED read back");
    check(header_cycles.size() == 1, $sformatf("the header reached framing once (%0d)", header_cycles.size()));
    check(hold_rises.size() == 1, $sformatf("the hold rose once (%0d)", hold_rises.size()));
    check(busy_rises.size() == 1, $sformatf("one test (%0d)", busy_rises.size()));
    if (busy_rises.size() >= 1 && busy_falls.size() >= 1) begin
      check(busy_falls[0] - busy_rises[0] == TEST_CYCLES,
            $sformatf("test of %0d cycles (%0d)", TEST_CYCLES, busy_falls[0] - busy_rises[0]));
    end
    check(count_type(4'd3) == 0, "no window-end word");
    // a header taken acts: its word and only the last sample dropped; a
    // header dropped is counted with that sample
    check((framing == 1 && count == PARTIAL && dropped == 1) || (framing == 0 && dropped == 2),
          $sformatf("framing-error words %0d (count %0d), SAMPLES_DROPPED %0d: a word of %0d and 1, or no word and 2",
                    framing, count, dropped, PARTIAL));
    relation = 0;
    if (header_cycles.size() >= 1 && hold_rises.size() >= 1) begin
      relation = int'(hold_rises[0] - header_cycles[0]);
      check((relation >= 1) == (framing == 1), $sformatf("word %0d with the hold rise %0d cycles from the header",
                                               framing, relation));
      if (relations.exists(relation)) relations[relation]++;
      else relations[relation] = 1;
    end
    check_status();
    if (framing == 1) begin
      outcome = $sformatf("header taken, framing-error word %0d", count);
    end else begin
      outcome = "header dropped, no framing-error word";
    end
    check_buffer();
    $display("CASE %s: hold rise %0d cycles from the header, %s, tests %0d, SAMPLES_DROPPED %0d, %s",
             case_name, relation, outcome, busy_rises.size(), dropped,
             case_errors == 0 ? "pass" : "FAIL");
  endtask

  // calibration: A alone, no request; the time from its last sample to its
  // window-end word
  real decode_ns;

  task automatic calibrate();
    real last_ns;
    start_case("calibration", 0.0);
    samples(WINDOW, 1'b1);
    last_ns = last_taken_ns;
    idle(1);
    fork
      begin
        wait (count_type(4'd3) == 1);
      end
      begin
        repeat (40000) @(posedge clk);
      end
    join_any
    disable fork;
    check(count_type(4'd3) == 1, "calibration window decoded");
    decode_ns = word_ns.size() > 0 ? word_ns[word_ns.size() - 1] - last_ns : 0.0;
    $display("calibration: window-end word %0.1f ns after the last sample", decode_ns);
  endtask

  // held: a request during A's decode; B's 2,048th sample delay sample clocks
  // after its 2,047th
  task automatic held_case(input int delay, input int phase);
    real last_ns;
    start_case($sformatf("held delay %0d phase %0d/3", delay, phase), sample_ns * real'(phase) / 3.0);
    fork
      begin
        samples(WINDOW, 1'b1);
        last_ns = last_taken_ns;
        samples(WINDOW - 1, 1'b0);
        idle(delay);
        samples(1, 1'b1);
        samples(WINDOW, 1'b1);
      end
      begin
        tck_until($realtime + real'(WINDOW + 8) * sample_ns);
        request_at(last_ns + decode_ns / 2.0);
        tck_idle(10);
      end
    join
    check_windows(3, 1);
  endtask

  string group = "all";
  real   coarse [8] = '{-1000.0, -100.0, -3.0, -2.0, 4.0, 5.0, 100.0, 1000.0};
  real   flush_far [6] = '{-2.5, -2.0, 2.0, 5.0, 100.0, 1000.0};

  initial begin
    void'($value$plusargs("clk_ps=%d", clk_ps));
    void'($value$plusargs("sample_ps=%d", sample_ps));
    void'($value$plusargs("group=%s", group));
    clk_ns    = real'(clk_ps) / 1000.0;
    sample_ns = real'(sample_ps) / 1000.0;
    // the resets fall in each case's start, after time 0, so that the
    // asynchronous resets see an edge
    #10;
    $display("clk %0.3f ns, s_axis_aclk %0.3f ns, tck %0.1f ns, group %s", clk_ns, sample_ns, TCK_NS, group);

    if (group == "all" || group == "busy") begin
      for (int k = 6; k <= 12; k += 2) busy_case(int'(real'(k) * TCK_NS / clk_ns), 1'b0);
      for (int offset = 100; offset <= 2500; offset += 100) busy_case(offset, 1'b0);
      for (int offset = 2550; offset <= 2600; offset += 2) busy_case(offset, 1'b0);
      busy_case(2700, 1'b0);
      busy_case(4000, 1'b0);
      busy_case(1000, 1'b1);
    end
    if (group == "all" || group == "window") begin
      for (real offset = -60.0; offset <= 180.0; offset += 5.0) window_case(offset);
      foreach (coarse[i]) window_case(coarse[i] * sample_ns);
    end
    if (group == "all" || group == "flush") begin
      for (int offset = -60; offset <= 160; offset++) flush_case(real'(offset));
      foreach (flush_far[i]) flush_case(flush_far[i] * sample_ns);
      case_name = "flush sweep";
      foreach (relations[r]) $display("flush: hold rise %0d cycles from the header in %0d cases", r, relations[r]);
      for (int r = -3; r <= 3; r++) begin
        check(relations.exists(r), $sformatf("a case with the hold rise %0d cycles from the header", r));
      end
    end
    if (group == "all" || group == "held") begin
      calibrate();
      // the sample period is set so that B's 2,048th sample on consecutive
      // clocks comes 12 sample clocks before the calibrated window-end word
      sample_ns = decode_ns / real'(WINDOW + 12);
      $display("held: s_axis_aclk %0.3f ns", sample_ns);
      for (int delay = 0; delay <= 20; delay++) begin
        for (int phase = 0; phase < 3; phase++) held_case(delay, phase);
      end
    end

    case_name = "all groups";
    check(busy_requests == 0, $sformatf("%0d sample buffer requests while mbist_busy in the run", busy_requests));
    $display("%0d sample buffer requests while mbist_busy", busy_requests);
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0) begin
      $display("RACE PASS");
    end else begin
      $display("RACE FAIL");
    end
    $finish;
  end

  // +debug prints the request path and the beats at framing
  bit debug = 1'b0;
  initial void'($value$plusargs("debug=%d", debug));
  always @(dut.u_dft.request_tck or dut.u_dft.request_core or dut.mbist_busy or dut.core_rst_n or rst_n or dut.u_dft.u_tap.state) begin
    if (debug) $display("[%0t] request_tck %b request_core %b busy %b core_rst_n %b rst_n %b tap %0d seq %0d",
                        $realtime, dut.u_dft.request_tck, dut.u_dft.request_core, dut.mbist_busy, dut.core_rst_n,
                        rst_n, dut.u_dft.u_tap.state, dut.u_seq.state);
  end
  always @(posedge clk) begin
    if (debug && dut.u_frame.beat_taken) begin
      $display("[%0t] cycle %0d beat at framing: user %b last %b gap %b data %h, hold %b", $realtime, cycle,
               dut.u_frame.beat_user, dut.u_frame.beat_last, dut.u_frame.beat_gap, dut.u_frame.beat_data,
               dut.u_frame.mbist_busy);
    end
  end

  // watchdog
  initial begin
    #(2.0e9);
    $display("FAIL watchdog");
    $display("RACE FAIL");
    $finish;
  end

endmodule
