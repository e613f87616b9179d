`timescale 1ns/1ps

// Reset review: rst_n with the TAP in SCAN and tck stopped in Shift-DR (+case=scan_stop),
// against the same traffic with the TAP idle (+case=idle). Report words are printed and
// checked against the interface's values; the four-state checks of tb_fourstate run from
// the fourth clk edge of the second reset. After rst_n, test mode and scan enable must be 0.
// +case=notrst: trst_n never low and tck stopped, so tdo and tdo_en, which only the TAP's
// own reset sets, are counted apart.
module tb_rv1_top;

  localparam int LANES = 8;
  localparam real CLK_PERIOD_NS = 7.299;
  localparam real SAMPLE_PERIOD_NS = 58.82;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RESET_SAMPLE_CYCLES = 8;
  localparam int CHECK_FROM_EDGE = 4;
  localparam int TAIL_CYCLES = 3000;
  localparam int PRINT_LIMIT = 20;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DEC0001;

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

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  always #(SAMPLE_PERIOD_NS / 2.0) s_axis_aclk = ~s_axis_aclk;
  bit tck_run = 1'b1;
  always #(TCK_PERIOD_NS / 2.0) if (tck_run || tck) tck = ~tck;

  // read-back of ID and of THRESH_LO at reset, then of THRESH_LO after the write, then a
  // framing-error word for the 40 beats; +stall puts the first two in front
  function automatic logic [63:0] expected_word(input int index);
    case (index)
      0:       return 64'h5000005200007d08;
      1:       return 64'h5000000200004000;
      2:       return 64'h5000005200007d08;
      3:       return 64'h5000000200001234;
      default: return 64'h4000000000000028;
    endcase
  endfunction

  // checks
  string  test_case;
  bit     checking = 1'b0;
  int     unknowns = 0;
  int     tap_pin_unknowns = 0;
  int     wrong_words = 0;
  int     samples = 0;
  int     words = 0;
  longint edges = 0;

  task automatic known(input logic [63:0] value, input int width, input string name);
    logic [63:0] mask;
    mask = (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= PRINT_LIMIT) begin
        $display("[%0t] UNKNOWN %s = %b", $time, name, value[31:0]);
      end
    end
  endtask

  // sampled half a cycle after each clk edge
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      // top outputs
      known(m_axis_tvalid, 1, "m_axis_tvalid");
      known(m_axis_tlast, 1, "m_axis_tlast");
      if (test_case == "notrst") begin
        if ($isunknown({tdo, tdo_en})) tap_pin_unknowns++;
      end else begin
        known(tdo, 1, "tdo");
        known(tdo_en, 1, "tdo_en");
      end
      if (m_axis_tvalid === 1'b1) begin
        known(m_axis_tdata, 64, "m_axis_tdata with m_axis_tvalid");
      end
      // clocks, resets and test
      known(dut.core_clk, 1, "core_clk");
      known(dut.sample_clk, 1, "sample_clk");
      known(dut.core_rst_n, 1, "core_rst_n");
      known(dut.sample_rst_n, 1, "sample_rst_n");
      known(dut.test_mode, 1, "test_mode");
      known(dut.scan_en, 1, "scan_en");
      // stream and configuration
      known(dut.beat_valid, 1, "beat_valid");
      known(dut.beat_ready, 1, "beat_ready");
      known(dut.cfg_valid, 1, "cfg_valid");
      known(dut.flush, 1, "flush");
      known(dut.in_valid, 1, "in_valid");
      known(dut.window_ready, 1, "window_ready");
      known(dut.window_take, 1, "window_take");
      known(dut.spill_known, 1, "spill_known");
      known(dut.framing_valid, 1, "framing_valid");
      known(dut.framing_ready, 1, "framing_ready");
      known(dut.settings_load, 1, "settings_load");
      known(dut.phasor_we, LANES, "phasor_we");
      known(dut.phasor_commit, 1, "phasor_commit");
      known(dut.cb_we, 1, "cb_we");
      known(dut.cb_re, 1, "cb_re");
      known(dut.cb_rvalid, 1, "cb_rvalid");
      known(dut.readback_valid, 1, "readback_valid");
      known(dut.readback_ready, 1, "readback_ready");
      // decode units
      known(dut.pass_start, 1, "pass_start");
      known(dut.mf_done, 1, "mf_done");
      known(dut.mf_rd_valid, 1, "mf_rd_valid");
      known(dut.mf_rd_ready, 1, "mf_rd_ready");
      known(dut.mf_rd_data_valid, 1, "mf_rd_data_valid");
      known(dut.replay_start, 1, "replay_start");
      known(dut.bc_valid, 1, "bc_valid");
      known(dut.lane_enable, LANES, "lane_enable");
      known(dut.lane_select, LANES, "lane_select");
      known(dut.chain_valid, LANES + 1, "chain_valid");
      known(dut.lanes_pass, 1, "lanes_pass");
      known(dut.lanes_track, 1, "lanes_track");
      known(dut.peak_start, 1, "peak_start");
      known(dut.peak_done, 1, "peak_done");
      known(dut.track_start, 1, "track_start");
      known(dut.track_done, 1, "track_done");
      known(dut.score_start, 1, "score_start");
      known(dut.score_done, 1, "score_done");
      known(dut.score_rd_valid, 1, "score_rd_valid");
      known(dut.score_rd_ready, 1, "score_rd_ready");
      known(dut.score_rd_data_valid, 1, "score_rd_data_valid");
      known(dut.cancel_start, 1, "cancel_start");
      known(dut.cancel_done, 1, "cancel_done");
      known(dut.cancel_rd_valid, 1, "cancel_rd_valid");
      known(dut.cancel_rd_ready, 1, "cancel_rd_ready");
      known(dut.cancel_rd_data_valid, 1, "cancel_rd_data_valid");
      known(dut.cancel_wr_valid, 1, "cancel_wr_valid");
      known(dut.cancel_wr_ready, 1, "cancel_wr_ready");
      known(dut.packet_valid, 1, "packet_valid");
      known(dut.packet_ready, 1, "packet_ready");
      known(dut.seq_idle, 1, "seq_idle");
      // memory test
      known(dut.mbist_request, 1, "mbist_request");
      known(dut.mbist_start, 1, "mbist_start");
      known(dut.mbist_busy, 1, "mbist_busy");
      known(dut.mbist_done, 1, "mbist_done");
      known(dut.mbist_fail, LANES + 5, "mbist_fail");
      known({dut.bist_en, dut.bist_men, dut.bist_wen, dut.bist_ren, dut.bist_compare, dut.bist_clear}, 6,
            "bist_en, bist_men, bist_wen, bist_ren, bist_compare, bist_clear");
    end
  end

  // lanes: gated clock, pipeline valids, chain and memory-test flag
  for (genvar h = 0; h < LANES; h++) begin : g_lane
    always @(negedge clk) begin
      if (checking) begin
        known(dut.gen_lane[h].u_lane.lane_clk, 1, $sformatf("lane %0d lane_clk", h));
        known(dut.gen_lane[h].u_lane.broadcast_valid_q, 1, $sformatf("lane %0d broadcast_valid_q", h));
        known(dut.gen_lane[h].u_lane.stage_q, 6, $sformatf("lane %0d stage_q", h));
        known(dut.gen_lane[h].u_lane.chain_out_valid, 1, $sformatf("lane %0d chain_out_valid", h));
        known(dut.gen_lane[h].u_lane.bist_fail, 1, $sformatf("lane %0d bist_fail", h));
      end
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      logic [63:0] expected;
      expected = expected_word($test$plusargs("stall") ? words : words + 2);
      if (m_axis_tdata !== expected) begin
        wrong_words++;
        $display("[%0t] report word %016h, expected %016h", $time, m_axis_tdata, expected);
      end else begin
        $display("[%0t] report word %016h", $time, m_axis_tdata);
      end
      words++;
    end
  end

  // TAP scan from Run-Test/Idle, bit 0 first
  task automatic tap_clock(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD_NS / 2.0 - 2.0);
    out = tdo;
    @(posedge tck);
  endtask

  task automatic tap_scan_dr(input int length, output logic [31:0] data_out);
    logic out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, 1'b0, out);
      data_out[i] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // one beat on the sample stream
  task automatic beat(input logic user, input logic last, input logic [15:0] data);
    @(negedge s_axis_aclk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tdata  = data;
    @(negedge s_axis_aclk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  initial begin
    logic [31:0] idcode;
    logic        unused;
    if (!$value$plusargs("case=%s", test_case)) test_case = "idle";
    // both resets, then the TAP's own sequence; +case=notrst: trst_n never low and tck never runs
    if (test_case == "notrst") begin
      tck_run = 1'b0;
    end else begin
      rst_n = 1'b0;
      trst_n = 1'b0;
      repeat (RESET_SAMPLE_CYCLES) @(negedge s_axis_aclk);
      rst_n = 1'b1;
      trst_n = 1'b1;
      repeat (4) @(negedge s_axis_aclk);
      tap_clock(1'b0, 1'b0, unused);
    end
    if (test_case == "scan_stop") begin
      // SCAN, then Shift-DR, and tck stopped low after a falling edge in Shift-DR
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b1, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b1, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
      tap_clock(1'b0, 1'b0, unused);
    end
    if (test_case != "notrst") begin
      @(negedge tck);
      tck_run = 1'b0;
    end
    #1;
    $display("tb_rv1_top: case %s, before rst_n: instruction %h test_mode %b scan_en %b", test_case,
             dut.u_dft.u_tap.instruction, dut.test_mode, dut.scan_en);
    // rst_n alone, 8 sample clocks (more than the minimum), tck stopped
    @(negedge s_axis_aclk);
    rst_n = 1'b0;
    repeat (CHECK_FROM_EDGE) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_SAMPLE_CYCLES) @(negedge s_axis_aclk);
    rst_n = 1'b1;
    repeat (4) @(negedge s_axis_aclk);
    $display("tb_rv1_top: case %s, after rst_n: instruction %h test_mode %b scan_en %b core_rst_n %b", test_case,
             dut.u_dft.u_tap.instruction, dut.test_mode, dut.scan_en, dut.core_rst_n);
    if (dut.test_mode !== 1'b0 || dut.scan_en !== 1'b0) begin
      $display("after rst_n: test_mode %b and scan_en %b, expected 0", dut.test_mode, dut.scan_en);
      unknowns++;
    end

    // +stall: two read-backs held in the report FIFO together, then the bench's own traffic
    if ($test$plusargs("stall")) begin
      @(negedge clk);
      m_axis_tready = 1'b0;
      beat(1'b1, 1'b1, {4'd2, 12'h005});
      beat(1'b1, 1'b1, {4'd2, 12'h000});
      repeat (200) @(negedge clk);
      m_axis_tready = 1'b1;
      repeat (20) @(negedge clk);
    end

    // READ of ID, WRITE of THRESH_LO, READ of THRESH_LO with the sink stalled
    beat(1'b1, 1'b1, {4'd2, 12'h005});
    beat(1'b1, 1'b0, {4'd1, 12'h000});
    beat(1'b1, 1'b1, 16'h1234);
    @(negedge clk);
    m_axis_tready = 1'b0;
    beat(1'b1, 1'b1, {4'd2, 12'h000});
    repeat (200) @(negedge clk);
    m_axis_tready = 1'b1;

    // a short window ended by a flush: a framing-error word
    for (int i = 0; i < 40; i++) begin
      beat(1'b0, 1'b0, 16'(i * 37));
    end
    beat(1'b1, 1'b1, {4'd5, 12'h000});

    repeat (TAIL_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("tb_fourstate: %0d samples of %0d lanes' and the top's controls, %0d report words, %0d unknown",
             samples, LANES, words, unknowns);
    if (test_case == "notrst") begin
      $display("tb_rv1_top: tdo or tdo_en unknown in %0d samples (trst_n never low)", tap_pin_unknowns);
    end
    if (words != ($test$plusargs("stall") ? 5 : 3)) begin
      $display("expected %0d report words: read-backs and a framing error", $test$plusargs("stall") ? 5 : 3);
      unknowns++;
    end
    if (wrong_words != 0) begin
      $display("%0d report words differ from the interface's values", wrong_words);
      unknowns++;
    end
    if (unknowns == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
