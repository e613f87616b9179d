`timescale 1ns/1ps

// Four-state check of tdec_top (RTL with its lanes) in Icarus: from the fourth
// clk edge of the reset on, no control output of the top and no handshake of
// the units or lanes is X or Z. After the reset the bench reads IDCODE through
// the TAP, reads and writes a register, and sends a short window that a flush
// ends, so that read-back and framing-error words leave, one with the sink
// stalled. It then writes every lane's phasors and sends one window, which is
// decoded. Each of the 20 gated clocks of the tiles and the delay line, the
// phasor, peak and column registers and the tags, candidate flag and metric
// are watched too: gated clocks and registers with a reset from the reset on,
// the others at the stages that use them and everywhere after the window's
// packet. Last, SCAN is loaded and data shifted, with random values put into
// each lane's stage and tag registers on every shift clock as the chain would
// put them there; while test_mode is 1 every bank's A_MEN must be 0. Each
// unknown is printed with its name and time; the last line says FOURSTATE PASS
// or FOURSTATE FAIL.
module tb_fourstate;

  localparam int LANES = 8;
  localparam real CLK_PERIOD_NS = 7.299;
  localparam real SAMPLE_PERIOD_NS = 58.82;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int RESET_SAMPLE_CYCLES = 8;
  localparam int CHECK_FROM_EDGE = 4;
  localparam int TAIL_CYCLES = 3000;
  localparam int PRINT_LIMIT = 20;
  localparam logic [31:0] IDCODE_VALUE = 32'h1DEC0001;
  localparam int WINDOW = 2048;
  localparam int DECODE_CYCLES = 14000;
  localparam logic [11:0] PHASOR_BASE = 12'h100;
  localparam logic [3:0] WINDOW_END = 4'd3;
  localparam logic [3:0] SCAN = 4'b0010;
  localparam int SHIFT_BITS = 200;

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
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // checks
  bit     checking = 1'b0;
  int     unknowns = 0;
  int     samples = 0;
  int     words = 0;
  int     window_ends = 0;
  bit     decoded = 1'b0;
  bit     scanning = 1'b0;
  int     men_checks = 0;
  int     men_on = 0;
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
      known(tdo, 1, "tdo");
      known(tdo_en, 1, "tdo_en");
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
        // registers behind the gated clocks
        for (int i = 0; i < 8; i++) begin
          known(dut.gen_lane[h].u_lane.pending_q[i], 5, $sformatf("lane %0d pending_q[%0d]", h, i));
          known(dut.gen_lane[h].u_lane.shadow_q[i], 5, $sformatf("lane %0d shadow_q[%0d]", h, i));
          known(dut.gen_lane[h].u_lane.in_use_q[i], 5, $sformatf("lane %0d in_use_q[%0d]", h, i));
        end
        known(dut.gen_lane[h].u_lane.u_bank.peak_found_q, 1, $sformatf("lane %0d peak_found_q", h));
        // the bank's peak registers drive the tile's ports of the same names
        known(dut.gen_lane[h].u_lane.peak_value, 24, $sformatf("lane %0d peak_value", h));
        known(dut.gen_lane[h].u_lane.peak_bin, 7, $sformatf("lane %0d peak_bin", h));
        // registers without a reset, where they are used and after the decode
        if (decoded || dut.gen_lane[h].u_lane.stage_q[2] === 1'b1 || dut.gen_lane[h].u_lane.stage_q[3] === 1'b1) begin
          known(dut.gen_lane[h].u_lane.tag_2_q, 11, $sformatf("lane %0d tag_2_q", h));
        end
        if (decoded || dut.gen_lane[h].u_lane.stage_q[4] === 1'b1 || dut.gen_lane[h].u_lane.stage_q[5] === 1'b1) begin
          known(dut.gen_lane[h].u_lane.tag_4_q, 11, $sformatf("lane %0d tag_4_q", h));
          known(dut.gen_lane[h].u_lane.candidate_q, 1, $sformatf("lane %0d candidate_q", h));
          known(dut.gen_lane[h].u_lane.metric, 19, $sformatf("lane %0d metric", h));
        end
      end
    end
  end

  // gated clocks, sampled while clk is high, when a gate passes its latched enable
  for (genvar h = 0; h < LANES; h++) begin : g_lane_clock
    always @(posedge clk) begin
      #(CLK_PERIOD_NS / 4.0);
      if (checking) begin
        known(dut.gen_lane[h].u_lane.pending_clk, 8, $sformatf("lane %0d pending_clk", h));
        known(dut.gen_lane[h].u_lane.shadow_clk, 1, $sformatf("lane %0d shadow_clk", h));
        known(dut.gen_lane[h].u_lane.in_use_clk, 1, $sformatf("lane %0d in_use_clk", h));
        known(dut.gen_lane[h].u_lane.stage_1_clk, 1, $sformatf("lane %0d stage_1_clk", h));
        known(dut.gen_lane[h].u_lane.stage_3_clk, 1, $sformatf("lane %0d stage_3_clk", h));
        known(dut.gen_lane[h].u_lane.u_bank.peak_clk, 1, $sformatf("lane %0d peak_clk", h));
      end
    end
  end

  // The delay line's columns lie in generate scopes of the RTL, which a flat
  // netlist does not have: the netlist run (scripts/netlist_fourstate.sh,
  // NETLIST) leaves these two checks out and says so.
`ifndef NETLIST
  for (genvar b = 0; b < 8; b++) begin : g_column_clock
    always @(posedge clk) begin
      #(CLK_PERIOD_NS / 4.0);
      if (checking) begin
        known(dut.u_mf.u_line.gen_column[b].column_clk, 1, $sformatf("delay line column %0d column_clk", b));
      end
    end
  end

  // delay line columns after the decode
  for (genvar b = 0; b < 8; b++) begin : g_column
    always @(negedge clk) begin
      if (checking) begin
        if (decoded) begin
          for (int r = 0; r < 16; r++) begin
            known(dut.u_mf.u_line.gen_column[b].entry_q[r], 9, $sformatf("delay line column %0d row %0d", b, r));
          end
        end
      end
    end
  end
`endif

  // bank enables in test mode
  for (genvar h = 0; h < LANES; h++) begin : g_bank_enable
    always @(negedge clk) begin
      if (scanning && dut.test_mode === 1'b1) begin
        men_checks++;
        if (dut.gen_lane[h].u_lane.u_bank.u_bank.u_macro.A_MEN !== 1'b0) begin
          men_on++;
          unknowns++;
          if (men_on <= PRINT_LIMIT) begin
            $display("[%0t] A_MEN of lane %0d's bank is %b in test mode", $time, h,
                     dut.gen_lane[h].u_lane.u_bank.u_bank.u_macro.A_MEN);
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words++;
      if (m_axis_tdata[63:60] == WINDOW_END) begin
        window_ends++;
      end
      $display("[%0t] report word %016h", $time, m_axis_tdata);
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

  // consecutive beats, one a sample clock
  task automatic stream(input logic user, input logic last, input logic [15:0] data);
    @(negedge s_axis_aclk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = user;
    s_axis_tlast  = last;
    s_axis_tdata  = data;
  endtask

  task automatic stream_idle();
    @(negedge s_axis_aclk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser  = 1'b0;
    s_axis_tlast  = 1'b0;
    s_axis_tdata  = '0;
  endtask

  // TAP instruction from Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_load(input logic [3:0] value);
    logic out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, value[i], out);
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
  endtask

  // scan stand-in: random stage and tag registers in every lane (RTL only:
  // a netlist's registers are not variables, and the netlist run leaves it out)
  task automatic scramble_lanes();
`ifndef NETLIST
    for (int h = 0; h < LANES; h++) begin
      case (h)
        0: begin dut.gen_lane[0].u_lane.stage_q = $random; dut.gen_lane[0].u_lane.tag_2_q = $random; dut.gen_lane[0].u_lane.tag_4_q = $random; end
        1: begin dut.gen_lane[1].u_lane.stage_q = $random; dut.gen_lane[1].u_lane.tag_2_q = $random; dut.gen_lane[1].u_lane.tag_4_q = $random; end
        2: begin dut.gen_lane[2].u_lane.stage_q = $random; dut.gen_lane[2].u_lane.tag_2_q = $random; dut.gen_lane[2].u_lane.tag_4_q = $random; end
        3: begin dut.gen_lane[3].u_lane.stage_q = $random; dut.gen_lane[3].u_lane.tag_2_q = $random; dut.gen_lane[3].u_lane.tag_4_q = $random; end
        4: begin dut.gen_lane[4].u_lane.stage_q = $random; dut.gen_lane[4].u_lane.tag_2_q = $random; dut.gen_lane[4].u_lane.tag_4_q = $random; end
        5: begin dut.gen_lane[5].u_lane.stage_q = $random; dut.gen_lane[5].u_lane.tag_2_q = $random; dut.gen_lane[5].u_lane.tag_4_q = $random; end
        6: begin dut.gen_lane[6].u_lane.stage_q = $random; dut.gen_lane[6].u_lane.tag_2_q = $random; dut.gen_lane[6].u_lane.tag_4_q = $random; end
        7: begin dut.gen_lane[7].u_lane.stage_q = $random; dut.gen_lane[7].u_lane.tag_2_q = $random; dut.gen_lane[7].u_lane.tag_4_q = $random; end
      endcase
    end
`endif
  endtask

  initial begin
    logic [31:0] idcode;
    logic        unused;
    // both resets from time 0; the checks start at the fourth clk edge of the reset
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (CHECK_FROM_EDGE) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_SAMPLE_CYCLES) @(negedge s_axis_aclk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) @(negedge s_axis_aclk);

    // TAP: IDCODE
    tap_clock(1'b0, 1'b0, unused);
    tap_scan_dr(32, idcode);
    if (idcode !== IDCODE_VALUE) begin
      $display("[%0t] IDCODE %08h, expected %08h", $time, idcode, IDCODE_VALUE);
      unknowns++;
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
    if (words != 3) begin
      $display("expected 3 report words: two read-backs and a framing error");
      unknowns++;
    end

    // every lane's phasors, then one window, decoded
    stream(1'b1, 1'b0, {4'd1, PHASOR_BASE});
    for (int i = 0; i < 8 * LANES; i++) begin
      stream(1'b1, i == 8 * LANES - 1, 16'((i * 7 + 3) & 5'h1F));
    end
    for (int i = 0; i < WINDOW; i++) begin
      stream(1'b0, i == WINDOW - 1, {8'($random % 20), 8'($random % 20)});
    end
    stream_idle();
    repeat (DECODE_CYCLES) @(posedge clk);
    if (window_ends != 1) begin
      $display("expected one window-end word, saw %0d", window_ends);
      unknowns++;
    end
    decoded = 1'b1;
    repeat (100) @(posedge clk);
    checking = 1'b0;

    // scan shift with the lanes' stage and tag registers scrambled
    scanning = 1'b1;
    tap_load(SCAN);
    tap_clock(1'b1, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    tap_clock(1'b0, 1'b0, unused);
    for (int i = 0; i < SHIFT_BITS; i++) begin
      scramble_lanes();
      tap_clock(1'b0, 1'($random), unused);
    end
    scanning = 1'b0;
    if (men_checks == 0) begin
      $display("test_mode never rose in the scan shift");
      unknowns++;
    end
    $display("tb_fourstate: %0d samples of %0d lanes' and the top's controls, %0d report words, %0d unknown",
             samples, LANES, words, unknowns);
    $display("tb_fourstate: %0d bank enables checked in test mode, %0d on", men_checks, men_on);
    if (unknowns == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
