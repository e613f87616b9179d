// Chugach-TDEC block. The sample stream enters through ingest and frame into
// the sample buffer; the sequencer runs each window through the matched filter,
// the Doppler lanes, peak, track, score and cancel, and the report unit sends
// the results. Each lane's clock is opened only while it has work.
// TDEC_LANES sets LANES' default, so that a bench can build the block at
// another lane count; synthesis sets LANES itself.
`ifndef TDEC_LANES
`define TDEC_LANES 8
`endif

module tdec_top #(
  parameter int LANES = `TDEC_LANES
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axis_aclk,
  input  logic [15:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  input  logic        trst_n
);

  // clocks, resets and test
  logic                core_clk;
  logic                sample_clk;
  logic                core_rst_n;
  logic                sample_rst_n;
  logic                test_mode;
  logic                scan_en;
  logic                scan_chain_in;
  logic                scan_chain_out;
  logic                mbist_request;

  // ingest to frame
  logic                beat_valid;
  logic [15:0]         beat_data;
  logic                beat_user;
  logic                beat_last;
  logic                beat_gap;
  logic                beat_ready;

  // frame, configuration and codebook
  logic                cfg_valid;
  logic [15:0]         cfg_data;
  logic                cfg_last;
  logic                flush;
  logic                in_valid;
  logic [9:0]          in_addr;
  logic [63:0]         in_data;
  logic [3:0]          in_mask;
  logic                window_ready;
  logic                window_complete;
  logic [11:0]         window_base;
  logic                window_take;
  logic                spill_known;
  logic                spill_continued;
  logic                framing_valid;
  logic [11:0]         framing_count;
  logic                framing_ready;
  logic [15:0]         samples_dropped;
  logic                settings_load;
  logic [23:0]         threshold;
  logic [3:0]          metric_shift;
  logic [15:0]         dphi;
  logic [2:0]          gain;
  logic [LANES-1:0]    phasor_we;
  logic [2:0]          phasor_addr;
  logic [4:0]          phasor_data;
  logic                phasor_commit;
  logic                cb_we;
  logic                cb_re;
  logic [9:0]          cb_index;
  logic [15:0]         cb_wdata;
  logic                cb_rvalid;
  logic [15:0]         cb_rdata;
  logic                readback_valid;
  logic [11:0]         readback_addr;
  logic [3:0]          readback_op;
  logic [15:0]         readback_data;
  logic                readback_ready;

  // matched filter and broadcast
  logic                pass_start;
  logic                pass_id;
  logic [11:0]         base;
  logic                mf_done;
  logic                mf_rd_valid;
  logic [9:0]          mf_rd_addr;
  logic                mf_rd_ready;
  logic                mf_rd_data_valid;
  logic [63:0]         mf_rd_data;
  logic                replay_start;
  logic [10:0]         replay_pos;
  logic                bc_valid;
  logic                bc_replay;
  logic                bc_pass;
  logic [3:0]          bc_pulse;
  logic [6:0]          bc_bin;
  logic [103:0]        bc_sum;
  logic [71:0]         bc_half;

  // lanes
  logic [LANES-1:0]    lane_enable;
  logic [LANES-1:0]    lane_exclude;
  logic [LANES-1:0]    lane_select;
  logic [LANES*24-1:0] lane_peak_value;
  logic [LANES*7-1:0]  lane_peak_bin;
  logic [LANES:0]      chain_valid;
  logic [19*LANES+18:0] chain_data;
  logic [18:0]         chain_real_q;
  logic [37:0]         chain_word;
  logic [LANES:0]      lane_scan;
  logic [LANES-1:0]    lane_bist_fail;
  logic                lanes_pass;
  logic                lanes_track;
  logic                exclude_active;
  logic [3:0]          exclude_lane;
  logic [6:0]          exclude_bin;

  // peak
  logic                peak_start;
  logic                peak_done;
  logic [3:0]          peak_lane;
  logic                lane_move;
  logic [4:0]          lane_move_by;
  logic [9:0]          image_at;
  logic [15:0]         image_window;
  logic [6:0]          peak_bin;
  logic [23:0]         peak_value;
  logic                peak_detected;
  logic [4:0]          select_offset;

  // track, score and cancel
  logic                track_start;
  logic                track_done;
  logic [127:0]        soft_values;
  logic                half_turn;
  logic [15:0]         theta_f;
  logic [18:0]         delta_c;
  logic [15:0]         pulse_phase;
  logic                phase_advance;
  logic [7:0]          table_index;
  logic [7:0]          table_cosine;
  logic [17:0]         sine_product;
  logic [7:0]          amplitude;
  logic                score_start;
  logic                score_done;
  logic                score_rd_valid;
  logic [7:0]          score_rd_addr;
  logic                score_rd_half;
  logic                score_rd_ready;
  logic                score_rd_data_valid;
  logic [31:0]         score_rd_data;
  logic [9:0]          best_index;
  logic [15:0]         best_code;
  logic [11:0]         best_value;
  logic                best_sign;
  logic                best_half_turn;
  logic [11:0]         second_value;
  logic                cancel_start;
  logic                cancel_done;
  logic                continued;
  logic                cancel_rd_valid;
  logic [9:0]          cancel_rd_addr;
  logic                cancel_rd_ready;
  logic                cancel_rd_data_valid;
  logic [63:0]         cancel_rd_data;
  logic                cancel_wr_valid;
  logic [9:0]          cancel_wr_addr;
  logic [63:0]         cancel_wr_data;
  logic [3:0]          cancel_wr_mask;
  logic                cancel_wr_ready;

  // report
  logic                packet_valid;
  logic [63:0]         packet_data;
  logic                packet_last;
  logic                packet_ready;
  logic [15:0]         reports_dropped;

  // memory test
  logic                seq_idle;
  logic                mbist_start;
  logic                mbist_busy;
  logic                mbist_hold;
  logic                mbist_done;
  logic [LANES+4:0]    mbist_fail;
  logic [LANES+4:0]    macro_fail;
  logic                bist_en;
  logic                bist_men;
  logic                bist_wen;
  logic                bist_ren;
  logic [7:0]          bist_addr;
  logic                bist_data;
  logic                bist_compare;
  logic                bist_expect;
  logic                bist_clear;
  logic [3:0]          sbuf_bist_fail;
  logic                cbook_bist_fail;

  // clocks, resets and TAP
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
    .scan_chain_out (scan_chain_out),
    .mbist_request  (mbist_request),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  // sample stream
  tdec_ingest u_ingest (
    .s_axis_aclk   (sample_clk),
    .sample_rst_n  (sample_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_user     (beat_user),
    .beat_last     (beat_last),
    .beat_gap      (beat_gap),
    .beat_ready    (beat_ready)
  );

  tdec_frame u_frame (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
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
    .window_complete (window_complete),
    .window_base     (window_base),
    .window_take     (window_take),
    .spill_known     (spill_known),
    .spill_continued (spill_continued),
    .framing_valid   (framing_valid),
    .framing_count   (framing_count),
    .framing_ready   (framing_ready),
    .mbist_busy      (mbist_hold),
    .samples_dropped (samples_dropped)
  );

  // registers
  tdec_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .flush           (flush),
    .settings_load   (settings_load),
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
    .readback_ready  (readback_ready),
    .samples_dropped (samples_dropped),
    .reports_dropped (reports_dropped)
  );

  // sample buffer
  tdec_sbuf u_sbuf (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .mbist_busy           (mbist_busy),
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
    .cancel_wr_valid      (cancel_wr_valid),
    .cancel_wr_addr       (cancel_wr_addr),
    .cancel_wr_data       (cancel_wr_data),
    .cancel_wr_mask       (cancel_wr_mask),
    .cancel_wr_ready      (cancel_wr_ready),
    .bist_en              (bist_en),
    .bist_men             (bist_men),
    .bist_wen             (bist_wen),
    .bist_ren             (bist_ren),
    .bist_addr            (bist_addr),
    .bist_data            (bist_data),
    .bist_compare         (bist_compare),
    .bist_expect          (bist_expect),
    .bist_clear           (bist_clear),
    .bist_fail            (sbuf_bist_fail)
  );

  // codebook
  tdec_cbook u_cbook (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .mbist_busy    (mbist_busy),
    .cfg_we        (cb_we),
    .cfg_re        (cb_re),
    .cfg_index     (cb_index),
    .cfg_data      (cb_wdata),
    .cfg_rvalid    (cb_rvalid),
    .cfg_rdata     (cb_rdata),
    .rd_valid      (score_rd_valid),
    .rd_addr       (score_rd_addr),
    .rd_half       (score_rd_half),
    .rd_ready      (score_rd_ready),
    .rd_data_valid (score_rd_data_valid),
    .rd_data       (score_rd_data),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_compare  (bist_compare),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear),
    .bist_fail     (cbook_bist_fail)
  );

  // matched filter
  tdec_mf u_mf (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .pass_start      (pass_start),
    .pass_id         (pass_id),
    .base            (base),
    .spill_known     (spill_known),
    .spill_continued (spill_continued),
    .replay_start    (replay_start),
    .replay_pos      (replay_pos),
    .busy            (),
    .done            (mf_done),
    .rd_valid        (mf_rd_valid),
    .rd_addr         (mf_rd_addr),
    .rd_ready        (mf_rd_ready),
    .rd_data_valid   (mf_rd_data_valid),
    .rd_data         (mf_rd_data),
    .bc_valid        (bc_valid),
    .bc_replay       (bc_replay),
    .bc_pass         (bc_pass),
    .bc_pulse        (bc_pulse),
    .bc_bin          (bc_bin),
    .bc_sum          (bc_sum),
    .bc_half         (bc_half)
  );

  // Doppler lanes
  // The tracking chain enters lane 0 and leaves the last lane for the tracker.
  assign chain_valid[0]   = 1'b0;
  assign chain_data[18:0] = 19'd0;
  assign lane_scan[0]     = scan_chain_in;

  for (genvar h = 0; h < LANES; h++) begin : gen_lane
    // clock enable
    // In track, lanes from the selected one to the end of the chain run. A
    // phasor write or commit needs only its own cycle, since the lane writes
    // the pending or shadow registers on the edge that the gate passes at the
    // end of that cycle.
    assign lane_select[h]  = lanes_track && (peak_lane == 4'(h));
    assign lane_enable[h]  = lanes_pass
                          || (lanes_track && (peak_lane <= 4'(h)))
                          || mbist_busy
                          || phasor_we[h]
                          || phasor_commit;
    // Pass 2 leaves out bins around pass 1's tag in the lanes within one lane of
    // its lane or of an image of it, by distance: lanes k apart are images when
    // image_at[k] is set (the tracker's, for the decode's DPHI).
    logic [3:0] exclude_distance;

    assign exclude_distance = (exclude_lane > 4'(h)) ? (exclude_lane - 4'(h)) : (4'(h) - exclude_lane);
    assign lane_exclude[h]  = exclude_active && image_window[exclude_distance];

    tdec_lane u_lane (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .lane_offset     (5'(2 * h - (LANES - 1))),
      .clock_enable    (lane_enable[h]),
      .bc_valid        (bc_valid),
      .bc_replay       (bc_replay),
      .bc_pass         (bc_pass),
      .bc_pulse        (bc_pulse),
      .bc_bin          (bc_bin),
      .bc_sum          (bc_sum),
      .metric_shift    (metric_shift),
      .phasor_we       (phasor_we[h]),
      .phasor_addr     (phasor_addr),
      .phasor_data     (phasor_data),
      .phasor_commit   (phasor_commit),
      .phasor_load     (settings_load),
      .exclude         (lane_exclude[h]),
      .exclude_bin     (exclude_bin),
      .peak_value      (lane_peak_value[24*h +: 24]),
      .peak_bin        (lane_peak_bin[7*h +: 7]),
      .track_select    (lane_select[h]),
      .chain_in_valid  (chain_valid[h]),
      .chain_in        (chain_data[19*h +: 19]),
      .chain_out_valid (chain_valid[h+1]),
      .chain_out       (chain_data[19*(h+1) +: 19]),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .bist_fail       (lane_bist_fail[h]),
      .scan_in         (lane_scan[h]),
      .scan_en         (scan_en),
      .test_mode       (test_mode),
      .scan_out        (lane_scan[h+1])
    );
  end

  assign scan_chain_out = lane_scan[LANES];

  // chain word for the tracker
  // The last lane gives the real part one cycle ahead of the imaginary part
  // and valid; the real part is kept here.
  always_ff @(posedge core_clk) begin
    chain_real_q <= chain_data[19*LANES +: 19];
  end

  assign chain_word = {chain_data[19*LANES +: 19], chain_real_q};

  // best lane
  tdec_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .start      (peak_start),
    .lane_value (lane_peak_value),
    .lane_bin   (lane_peak_bin),
    .threshold  (threshold),
    .move       (lane_move),
    .move_by    (lane_move_by),
    .done       (peak_done),
    .best_lane  (peak_lane),
    .best_bin   (peak_bin),
    .best_value (peak_value),
    .detected   (peak_detected)
  );

  // distances k at which pass 2 leaves out bins: 0 and 1, and within one of an image
  always_comb begin
    image_window = 16'd0;
    for (int k = 0; k < 16; k++) begin
      image_window[k] = (k <= 1)
                     || ((k >= 1) && (k - 1 < 10) && image_at[(k >= 1) ? (k - 1) : 0])
                     || ((k < 10) && image_at[(k < 10) ? k : 0])
                     || ((k + 1 < 10) && image_at[(k + 1 < 10) ? (k + 1) : 0]);
    end
  end

  // phase tracker
  tdec_track #(
    .LANES (LANES)
  ) u_track (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (track_start),
    .bin          (peak_bin),
    .lane_offset  (select_offset),
    .dphi         (dphi),
    .gain         (gain),
    .replay_start (replay_start),
    .replay_pos   (replay_pos),
    .replay_done  (mf_done),
    .bc_valid     (bc_valid),
    .bc_sum       (bc_sum),
    .bc_half      (bc_half),
    .chain_valid  (chain_valid[LANES]),
    .chain_data   (chain_word),
    .done         (track_done),
    .soft_values  (soft_values),
    .half_turn    (half_turn),
    .theta_f      (theta_f),
    .delta_c      (delta_c),
    .phase        (),
    .phase_head   (pulse_phase),
    .phase_advance (phase_advance),
    .amplitude    (amplitude),
    .lane_move    (lane_move),
    .lane_move_by (lane_move_by),
    .image_at     (image_at),
    .shared_index (table_index),
    .shared_cosine (table_cosine),
    .shared_product(sine_product)
  );

  // codebook scorer
  tdec_score u_score (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .start          (score_start),
    .soft_values    (soft_values),
    .half_turn      (half_turn),
    .rd_valid       (score_rd_valid),
    .rd_addr        (score_rd_addr),
    .rd_half        (score_rd_half),
    .rd_ready       (score_rd_ready),
    .rd_data_valid  (score_rd_data_valid),
    .rd_data        (score_rd_data),
    .done           (score_done),
    .best_index     (best_index),
    .best_code      (best_code),
    .best_value     (best_value),
    .best_sign      (best_sign),
    .best_half_turn (best_half_turn),
    .second_value   (second_value),
    .second_index   ()
  );

  // canceller
  tdec_cancel u_cancel (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (cancel_start),
    .base          (base),
    .bin           (peak_bin),
    .continued     (continued),
    .lane_offset   (select_offset),
    .dphi          (dphi),
    .theta_f       (theta_f),
    .delta_c       (delta_c),
    .half_turn     (best_half_turn),
    .sign          (best_sign),
    .code          (best_code),
    .pulse_phase   (pulse_phase),
    .phase_advance (phase_advance),
    .amplitude     (amplitude),
    .rd_valid      (cancel_rd_valid),
    .rd_addr       (cancel_rd_addr),
    .rd_ready      (cancel_rd_ready),
    .rd_data_valid (cancel_rd_data_valid),
    .rd_data       (cancel_rd_data),
    .wr_valid      (cancel_wr_valid),
    .wr_addr       (cancel_wr_addr),
    .wr_data       (cancel_wr_data),
    .wr_mask       (cancel_wr_mask),
    .wr_ready      (cancel_wr_ready),
    .done          (cancel_done),
    .table_index   (table_index),
    .table_cosine  (table_cosine),
    .sine_product  (sine_product)
  );

  // decode sequence
  tdec_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .window_ready       (window_ready),
    .window_complete    (window_complete),
    .window_base        (window_base),
    .window_take        (window_take),
    .settings_load      (settings_load),
    .spill_known        (spill_known),
    .spill_continued    (spill_continued),
    .pass_start         (pass_start),
    .pass_id            (pass_id),
    .base               (base),
    .mf_done            (mf_done),
    .lanes_pass         (lanes_pass),
    .lanes_track        (lanes_track),
    .exclude_active     (exclude_active),
    .exclude_lane       (exclude_lane),
    .exclude_bin        (exclude_bin),
    .peak_start         (peak_start),
    .peak_done          (peak_done),
    .peak_lane          (peak_lane),
    .peak_bin           (peak_bin),
    .peak_value         (peak_value),
    .peak_detected      (peak_detected),
    .select_offset      (select_offset),
    .track_start        (track_start),
    .track_done         (track_done),
    .track_theta_f      (theta_f),
    .track_amplitude    (amplitude),
    .score_start        (score_start),
    .score_done         (score_done),
    .score_index        (best_index),
    .score_sign         (best_sign),
    .score_half_turn    (best_half_turn),
    .score_best_value   (best_value),
    .score_second_value (second_value),
    .cancel_start       (cancel_start),
    .continued          (continued),
    .cancel_done        (cancel_done),
    .packet_valid       (packet_valid),
    .packet_data        (packet_data),
    .packet_last        (packet_last),
    .packet_ready       (packet_ready),
    .reports_dropped    (reports_dropped),
    .samples_dropped    (samples_dropped),
    .mbist_request      (mbist_request),
    .mbist_busy         (mbist_busy),
    .mbist_start        (mbist_start),
    .mbist_hold         (mbist_hold),
    .seq_idle           (seq_idle)
  );

  // report stream
  tdec_report u_report (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .packet_valid    (packet_valid),
    .packet_data     (packet_data),
    .packet_last     (packet_last),
    .packet_ready    (packet_ready),
    .framing_valid   (framing_valid),
    .framing_count   (framing_count),
    .framing_ready   (framing_ready),
    .readback_valid  (readback_valid),
    .readback_addr   (readback_addr),
    .readback_op     (readback_op),
    .readback_data   (readback_data),
    .readback_ready  (readback_ready),
    .reports_dropped (reports_dropped),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tready   (m_axis_tready)
  );

  // memory test
  // Fail bits: 0 to 3 sample buffer, 4 codebook, 5 + h lane h.
  assign macro_fail = {lane_bist_fail, cbook_bist_fail, sbuf_bist_fail};

  tdec_mbist #(
    .LANES (LANES)
  ) u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .start        (mbist_start),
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

endmodule
