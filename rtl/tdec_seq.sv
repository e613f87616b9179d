// Decode sequencer. Each waiting window runs through pass 1, peak, track,
// score, cancel, pass 2 with the exclusion, peak, track and score, and its
// report packet is then written in consecutive cycles. Pass 1's detection is
// kept here, while pass 2's is read from the units, which hold their results.
// A memory-test request waits until no decode runs and no window completes or
// waits. From the cycle after the test is chosen until it ends, mbist_hold is
// 1: framing drops every beat, and a further request is ignored.
module tdec_seq #(
  parameter int LANES = 8,
  // cycles from the last broadcast of a pass to the lanes' final peaks
  parameter int DRAIN = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // window and settings
  input  logic        window_ready,
  input  logic        window_complete,
  input  logic [11:0] window_base,
  output logic        window_take,
  output logic        settings_load,
  input  logic        spill_known,
  input  logic        spill_continued,

  // matched filter
  output logic        pass_start,
  output logic        pass_id,
  output logic [11:0] base,
  input  logic        mf_done,

  // lanes
  output logic        lanes_pass,
  output logic        lanes_track,
  output logic        exclude_active,
  output logic [3:0]  exclude_lane,
  output logic [6:0]  exclude_bin,

  // peak
  output logic        peak_start,
  input  logic        peak_done,
  input  logic [3:0]  peak_lane,
  input  logic [6:0]  peak_bin,
  input  logic [23:0] peak_value,
  input  logic        peak_detected,
  output logic [4:0]  select_offset,

  // track
  output logic        track_start,
  input  logic        track_done,
  input  logic [15:0] track_theta_f,
  input  logic [7:0]  track_amplitude,

  // score
  output logic        score_start,
  input  logic        score_done,
  input  logic [9:0]  score_index,
  input  logic        score_sign,
  input  logic        score_half_turn,
  input  logic [11:0] score_best_value,
  input  logic [11:0] score_second_value,

  // cancel
  output logic        cancel_start,
  output logic        continued,
  input  logic        cancel_done,

  // report
  output logic        packet_valid,
  output logic [63:0] packet_data,
  output logic        packet_last,
  input  logic        packet_ready,
  input  logic [15:0] reports_dropped,
  input  logic [15:0] samples_dropped,

  // memory test
  input  logic        mbist_request,
  input  logic        mbist_busy,
  output logic        mbist_start,
  output logic        mbist_hold,
  output logic        seq_idle
);

  typedef enum logic [4:0] {
    IDLE,
    PREPARE,
    LOAD,
    PASS_START,
    PASS,
    DRAIN_WAIT,
    PEAK_START,
    PEAK,
    TRACK_START,
    TRACK,
    SCORE_START,
    SCORE,
    CANCEL_START,
    CANCEL,
    PACKET,
    MBIST_START,
    MBIST_ENTER,
    MBIST_WAIT
  } state_t;

  // packet words in order; a pass without detection is skipped
  typedef enum logic [2:0] {
    WORD_A1,
    WORD_B1,
    WORD_A2,
    WORD_B2,
    WORD_END
  } word_t;

  state_t      state;
  word_t       word;
  logic [4:0]  drain_count;
  logic        mbist_pending;
  logic [7:0]  window_number;
  logic [5:0]  base_block;
  logic        detected_1;
  logic        detected_2;

  // pass 1 detection
  logic [3:0]  lane_1;
  logic [6:0]  bin_1;
  logic [23:0] metric_1;
  logic [9:0]  index_1;
  logic        sign_1;
  logic        half_turn_1;
  logic [11:0] best_1;
  logic [11:0] second_1;
  logic [7:0]  amplitude_1;
  logic [15:0] step_1;

  logic [15:0] step_live;
  logic [1:0]  detections;
  logic        packet_taken;

  assign step_live    = track_theta_f + {score_half_turn, 15'd0};
  assign packet_taken = packet_valid && packet_ready;

  // decode state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      drain_count <= 5'd0;
    end else begin
      case (state)
        IDLE: begin
          if (window_ready && !mbist_busy) begin
            state <= PREPARE;
          end else if ((mbist_pending || mbist_request) && !window_complete) begin
            state <= MBIST_START;
          end
        end
        PREPARE: begin
          state <= LOAD;
        end
        LOAD: begin
          state <= PASS_START;
        end
        PASS_START: begin
          state <= PASS;
        end
        PASS: begin
          if (mf_done) begin
            state       <= DRAIN_WAIT;
            drain_count <= 5'(DRAIN - 1);
          end
        end
        DRAIN_WAIT: begin
          // the continuation decision is made before pass 1 reads its spill
          if (drain_count != 5'd0) begin
            drain_count <= drain_count - 5'd1;
          end else if (spill_known) begin
            state <= PEAK_START;
          end
        end
        PEAK_START: begin
          state <= PEAK;
        end
        PEAK: begin
          if (peak_done && peak_detected) begin
            state <= TRACK_START;
          end else if (peak_done) begin
            state <= PACKET;
          end
        end
        TRACK_START: begin
          state <= TRACK;
        end
        TRACK: begin
          if (track_done) begin
            state <= SCORE_START;
          end
        end
        SCORE_START: begin
          state <= SCORE;
        end
        SCORE: begin
          if (score_done && pass_id) begin
            state <= PACKET;
          end else if (score_done) begin
            state <= CANCEL_START;
          end
        end
        CANCEL_START: begin
          state <= CANCEL;
        end
        CANCEL: begin
          if (cancel_done) begin
            state <= PASS_START;
          end
        end
        PACKET: begin
          if (packet_taken && packet_last) begin
            state <= IDLE;
          end
        end
        MBIST_START: begin
          state <= MBIST_ENTER;
        end
        MBIST_ENTER: begin
          if (mbist_busy) begin
            state <= MBIST_WAIT;
          end
        end
        MBIST_WAIT: begin
          if (!mbist_busy) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // strobes and levels
  assign window_take   = (state == LOAD);
  assign settings_load = (state == LOAD);
  assign pass_start    = (state == PASS_START);
  assign peak_start    = (state == PEAK_START);
  assign track_start   = (state == TRACK_START);
  assign score_start   = (state == SCORE_START);
  assign cancel_start  = (state == CANCEL_START);
  assign mbist_start   = (state == MBIST_START);
  assign packet_valid  = (state == PACKET);
  assign mbist_hold    = (state == MBIST_START) || (state == MBIST_ENTER) || mbist_busy;
  assign seq_idle      = (state == IDLE) || (state == MBIST_START) || (state == MBIST_ENTER)
                      || (state == MBIST_WAIT);
  assign lanes_track   = (state == TRACK_START) || (state == TRACK);
  assign lanes_pass    = (state == PREPARE) || (state == LOAD) || (state == PASS_START)
                      || (state == PASS) || (state == DRAIN_WAIT);

  // memory-test request; one made while a test is chosen or runs is ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_pending <= 1'b0;
    end else if (state == MBIST_START) begin
      mbist_pending <= 1'b0;
    end else if (mbist_request && !mbist_hold) begin
      mbist_pending <= 1'b1;
    end
  end

  // window and pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_id    <= 1'b0;
      continued  <= 1'b0;
      detected_1 <= 1'b0;
      detected_2 <= 1'b0;
    end else begin
      if (state == LOAD) begin
        pass_id    <= 1'b0;
        detected_1 <= 1'b0;
        detected_2 <= 1'b0;
      end
      if (state == CANCEL && cancel_done) begin
        pass_id <= 1'b1;
      end
      if (state == DRAIN_WAIT && !pass_id) begin
        continued <= spill_continued;
      end
      if (state == PEAK && peak_done && peak_detected) begin
        if (pass_id) begin
          detected_2 <= 1'b1;
        end else begin
          detected_1 <= 1'b1;
        end
      end
    end
  end

  // Framing starts every window 2,048 or 64 samples past the previous one,
  // from 0, so a window base is a multiple of 64 and bits 5:0 are not kept.
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      base_block <= window_base[11:6];
    end
  end

  assign base = {base_block, 6'd0};

  // selected lane as an offset
  assign select_offset = 5'(2 * peak_lane) - 5'(LANES - 1);

  // exclusion around pass 1's tag
  assign exclude_active = pass_id;
  assign exclude_lane   = lane_1;
  assign exclude_bin    = bin_1;

  // keep pass 1's detection
  always_ff @(posedge clk) begin
    if (state == SCORE && score_done && !pass_id) begin
      lane_1      <= peak_lane;
      bin_1       <= peak_bin;
      metric_1    <= peak_value;
      index_1     <= score_index;
      sign_1      <= score_sign;
      half_turn_1 <= score_half_turn;
      best_1      <= score_best_value;
      second_1    <= score_second_value;
      amplitude_1 <= track_amplitude;
      step_1      <= step_live;
    end
  end

  // packet word order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= WORD_A1;
    end else if (state != PACKET && detected_1) begin
      word <= WORD_A1;
    end else if (state != PACKET) begin
      word <= WORD_END;
    end else if (packet_taken) begin
      if (word == WORD_A1) begin
        word <= WORD_B1;
      end else if (word == WORD_B1 && detected_2) begin
        word <= WORD_A2;
      end else if (word == WORD_A2) begin
        word <= WORD_B2;
      end else begin
        word <= WORD_END;
      end
    end
  end

  // window number
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_number <= 8'd0;
    end else if (packet_taken && packet_last) begin
      window_number <= window_number + 8'd1;
    end
  end

  // packet words
  assign detections  = {detected_2, detected_1 && !detected_2};
  assign packet_last = (word == WORD_END);

  always_comb begin
    case (word)
      WORD_A1: packet_data = {4'd1, window_number, 1'b0, lane_1, bin_1, index_1, sign_1,
                              half_turn_1, best_1, second_1, 4'd0};
      WORD_B1: packet_data = {4'd2, window_number, 1'b0, 3'd0, metric_1, amplitude_1, step_1};
      WORD_A2: packet_data = {4'd1, window_number, 1'b1, peak_lane, peak_bin, score_index,
                              score_sign, score_half_turn, score_best_value,
                              score_second_value, 4'd0};
      WORD_B2: packet_data = {4'd2, window_number, 1'b1, 3'd0, peak_value, track_amplitude,
                              step_live};
      default: packet_data = {4'd3, window_number, continued, detections, 17'd0,
                              reports_dropped, samples_dropped};
    endcase
  end

endmodule
