// Unit testbench of the stream chain from the pins to the sample buffer and codebook
`timescale 1ns/1ps

module tb_stream;

  localparam real CLK_HALF    = 3.6495;
  localparam real SAMPLE_HALF = 29.41;
  localparam int  WINDOWS     = 12;
  localparam int  WINDOW      = 2048;
  localparam int  SPILL       = 61;

  logic        clk = 1'b0;
  logic        s_axis_aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tlast = 1'b0;

  logic        beat_valid;
  logic [15:0] beat_data;
  logic        beat_user;
  logic        beat_last;
  logic        beat_gap;
  logic        beat_ready;
  logic        cfg_valid;
  logic [15:0] cfg_data;
  logic        cfg_last;
  logic        flush;
  logic        in_valid;
  logic [9:0]  in_addr;
  logic [63:0] in_data;
  logic [3:0]  in_mask;
  logic        window_ready;
  logic [11:0] window_base;
  logic        window_take = 1'b0;
  logic        spill_known;
  logic        spill_continued;
  logic        framing_valid;
  logic [11:0] framing_count;
  logic [15:0] samples_dropped;
  logic [23:0] threshold;
  logic [3:0]  metric_shift;
  logic [15:0] dphi;
  logic [2:0]  gain;
  logic [7:0]  phasor_we;
  logic [2:0]  phasor_addr;
  logic [4:0]  phasor_data;
  logic        phasor_commit;
  logic        cb_we;
  logic        cb_re;
  logic [9:0]  cb_index;
  logic [15:0] cb_wdata;
  logic        cb_rvalid;
  logic [15:0] cb_rdata;
  logic        readback_valid;
  logic [11:0] readback_addr;
  logic [3:0]  readback_op;
  logic [15:0] readback_data;
  logic        mf_rd_valid = 1'b0;
  logic [9:0]  mf_rd_addr = '0;
  logic        mf_rd_ready;
  logic        mf_rd_data_valid;
  logic [63:0] mf_rd_data;
  logic        cancel_rd_valid = 1'b0;
  logic [9:0]  cancel_rd_addr = '0;
  logic        cancel_rd_ready;
  logic        cancel_rd_data_valid;
  logic [63:0] cancel_rd_data;
  logic        cancel_wr_ready;
  logic        score_rd_ready;
  logic        score_rd_data_valid;
  logic [31:0] score_rd_data;
  logic [3:0]  sbuf_fail;
  logic        cbook_fail;

  tdec_ingest u_ingest (
    .s_axis_aclk   (s_axis_aclk),
    .sample_rst_n  (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_gap      (beat_gap),
    .beat_ready    (beat_ready)
  );

  tdec_frame u_frame (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_user       (beat_user),
    .beat_last       (beat_last),
    .beat_gap        (beat_gap),
    .beat_ready      (beat_ready),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .flush           (flush),
    .in_valid        (in_valid),
    .in_addr         (in_addr),
    .in_data         (in_data),
    .in_mask         (in_mask),
    .window_ready    (window_ready),
    .window_base     (window_base),
    .window_take     (window_take),
    .spill_known     (spill_known),
    .spill_continued (spill_continued),
    .framing_valid   (framing_valid),
    .framing_count   (framing_count),
    .framing_ready   (framing_valid),
    .mbist_busy      (1'b0),
    .samples_dropped (samples_dropped)
  );

  tdec_cfg #(
    .LANES (8)
  ) u_cfg (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .flush           (flush),
    .settings_load   (window_take),
    .threshold       (threshold),
    .metric_shift    (metric_shift),
    .dphi            (dphi),
    .gain            (gain),
    .phasor_we       (phasor_we),
    .phasor_addr     (phasor_addr),
    .phasor_data     (phasor_data),
    .phasor_commit   (phasor_commit),
    .cb_we           (cb_we),
    .cb_re           (cb_re),
    .cb_index        (cb_index),
    .cb_wdata        (cb_wdata),
    .cb_rvalid       (cb_rvalid),
    .cb_rdata        (cb_rdata),
    .readback_valid  (readback_valid),
    .readback_addr   (readback_addr),
    .readback_op     (readback_op),
    .readback_data   (readback_data),
    .readback_ready  (readback_valid),
    .samples_dropped (samples_dropped),
    .reports_dropped (16'd0)
  );

  tdec_cbook u_cbook (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_busy    (1'b0),
    .cfg_we        (cb_we),
    .cfg_re        (cb_re),
    .cfg_index     (cb_index),
    .cfg_data      (cb_wdata),
    .cfg_rvalid    (cb_rvalid),
    .cfg_rdata     (cb_rdata),
    .rd_valid      (1'b0),
    .rd_addr       (8'd0),
    .rd_half       (1'b0),
    .rd_ready      (score_rd_ready),
    .rd_data_valid (score_rd_data_valid),
    .rd_data       (score_rd_data),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_compare  (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (cbook_fail)
  );

  tdec_sbuf u_sbuf (
    .clk                  (clk),
    .rst_n                (rst_n),
    .mbist_busy           (1'b0),
    .in_valid             (in_valid),
    .in_addr              (in_addr),
    .in_data              (in_data),
    .in_mask              (in_mask),
    .mf_rd_valid          (mf_rd_valid),
    .mf_rd_addr           (mf_rd_addr),
    .mf_rd_ready          (mf_rd_ready),
    .mf_rd_data_valid     (mf_rd_data_valid),
    .mf_rd_data           (mf_rd_data),
    .cancel_rd_valid      (cancel_rd_valid),
    .cancel_rd_addr       (cancel_rd_addr),
    .cancel_rd_ready      (cancel_rd_ready),
    .cancel_rd_data_valid (cancel_rd_data_valid),
    .cancel_rd_data       (cancel_rd_data),
    .cancel_wr_valid      (1'b0),
    .cancel_wr_addr       (10'd0),
    .cancel_wr_data       (64'd0),
    .cancel_wr_mask       (4'd0),
    .cancel_wr_ready      (cancel_wr_ready),
    .bist_en              (1'b0),
    .bist_men             (1'b0),
    .bist_wen             (1'b0),
    .bist_ren             (1'b0),
    .bist_addr            (8'd0),
    .bist_data            (1'b0),
    .bist_compare         (1'b0),
    .bist_expect          (1'b0),
    .bist_clear           (1'b0),
    .bist_fail            (sbuf_fail)
  );

  initial forever begin
    #(CLK_HALF) clk = ~clk;
  end

  initial forever begin
    #(SAMPLE_HALF) s_axis_aclk = ~s_axis_aclk;
  end

  int seed;
  int errors = 0;

  // samples sent, in order; window w holds samples 2048 w onwards
  logic [15:0] sent [$];
  bit          exp_continued [$];
  logic [31:0] exp_readback [$];
  int          readbacks = 0;
  int          framing_words = 0;

  // stream: windows back to back, each followed by a continuation, a gap or a flush
  task automatic stream_beat(input bit user, input bit last, input logic [15:0] data);
    @(posedge s_axis_aclk);
    s_axis_tvalid <= 1'b1;
    s_axis_tuser  <= user;
    s_axis_tlast  <= last;
    s_axis_tdata  <= data;
    if (!user) begin
      sent.push_back(data);
    end
  endtask

  task automatic stream_idle();
    @(posedge s_axis_aclk);
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic send_stream();
    automatic int follow = 0;
    automatic int gap_at = -1;
    automatic logic [9:0] index;
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < WINDOW; i++) begin
        if (w > 0 && follow == 1 && i == gap_at) begin
          stream_idle();
        end
        // codebook write and read-back inside the window
        if (i == 700) begin
          index = 10'($urandom);
          stream_beat(1'b1, 1'b0, {4'd3, 2'd0, index});
          stream_beat(1'b1, 1'b1, 16'(w * 1000 + 7));
          stream_beat(1'b1, 1'b1, {4'd4, 2'd0, index});
          exp_readback.push_back({2'd0, index, 4'd4, 16'(w * 1000 + 7)});
        end
        stream_beat(1'b0, i == WINDOW - 1, 16'($urandom));
      end
      follow = $urandom_range(2);
      gap_at = $urandom_range(SPILL - 1);
      exp_continued.push_back(follow == 0 && w != WINDOWS - 1);
      if (follow == 2) begin
        stream_beat(1'b1, 1'b1, 16'h5000);
      end
    end
    // a short window ends the stream
    for (int i = 0; i < 10; i++) begin
      stream_beat(1'b0, i == 9, 16'($urandom));
    end
    stream_idle();
  endtask

  // sequencer and matched filter: take each window, read the spill as soon as it is known, then the window
  int  windows_checked = 0;
  bit  mf_taken = 1'b0;

  always @(posedge clk) begin
    mf_taken = mf_rd_valid && mf_rd_ready;
  end

  logic [9:0]  read_word [$];
  int          read_sample [$];
  int          read_count;

  always @(posedge clk) begin
    if (mf_rd_valid && mf_rd_ready) begin
      read_word.push_back(mf_rd_addr);
    end
    if (mf_rd_data_valid) begin
      automatic int first = read_sample.pop_front();
      automatic int count = read_sample.pop_front();
      for (int q = 0; q < count; q++) begin
        if (mf_rd_data[16*q+:16] !== sent[first + q]) begin
          $display("FAIL sample %0d read %h, sent %h", first + q, mf_rd_data[16*q+:16], sent[first + q]);
          errors = errors + 1;
        end
      end
      read_count = read_count + 1;
    end
  end

  // the spill is read from its last word, the one written at the decision
  task automatic read_words(input int base, input int first_sample, input int from, input int words,
                            input int samples, input bit backwards);
    for (int step = 0; step < words; step++) begin
      automatic int k = backwards ? words - 1 - step : step;
      mf_rd_valid = 1'b1;
      mf_rd_addr  = 10'((base / 4 + from + k) % 1024);
      read_sample.push_back(first_sample + 4 * (from + k));
      read_sample.push_back((samples - 4 * k >= 4) ? 4 : samples - 4 * k);
      @(negedge clk);
      while (!mf_taken) begin
        @(negedge clk);
      end
    end
    mf_rd_valid = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (window_ready) begin
        automatic int base = window_base;
        automatic int number = windows_checked;
        if (base != (number * WINDOW) % 4096) begin
          $display("FAIL window %0d base %0d", number, base);
          errors = errors + 1;
        end
        window_take = 1'b1;
        @(negedge clk);
        window_take = 1'b0;
        while (!spill_known) begin
          @(negedge clk);
        end
        if (spill_continued !== exp_continued[number]) begin
          $display("FAIL window %0d continued %b", number, spill_continued);
          errors = errors + 1;
        end
        if (spill_continued) begin
          read_words(base, number * WINDOW, WINDOW / 4, 16, SPILL, 1'b1);
        end
        read_words(base, number * WINDOW, 0, WINDOW / 4, WINDOW, 1'b0);
        windows_checked = windows_checked + 1;
      end
    end
  end

  // canceller reads keep the buffer busy, so ingest words are held
  always @(negedge clk) begin
    cancel_rd_valid = ($urandom_range(1) == 0);
    cancel_rd_addr  = 10'($urandom);
  end

  // report side takes every word at once
  always @(posedge clk) begin
    if (readback_valid) begin
      automatic logic [31:0] want = (exp_readback.size() != 0) ? exp_readback.pop_front() : 32'hFFFFFFFF;
      if ({readback_addr, readback_op, readback_data} !== want) begin
        $display("FAIL read-back %h %h %h, expected %h", readback_addr, readback_op, readback_data, want);
        errors = errors + 1;
      end
      readbacks = readbacks + 1;
    end
    if (framing_valid) begin
      if (framing_count != 12'd10) begin
        $display("FAIL framing count %0d", framing_count);
        errors = errors + 1;
      end
      framing_words = framing_words + 1;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_count = 0;
    repeat (5) @(posedge s_axis_aclk);
    rst_n = 1'b1;
    repeat (3) @(posedge s_axis_aclk);
    send_stream();
    repeat (100) @(posedge s_axis_aclk);
    if (windows_checked != WINDOWS || readbacks != WINDOWS || framing_words != 1 || exp_readback.size() != 0) begin
      $display("FAIL windows %0d, read-backs %0d, framing words %0d", windows_checked, readbacks, framing_words);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS tb_stream: %0d windows and spills read back, %0d words", windows_checked, read_count);
    end else begin
      $display("FAIL tb_stream: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_stream: watchdog");
    $finish;
  end

endmodule
