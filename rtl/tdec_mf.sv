// Segmented matched filter. A pass feeds the window's samples 0 to 2,109 into
// the delay line one part a cycle (two cycles a sample) from prefetched buffer
// words, and broadcasts position n = s - 62 while sample s enters: the I sums in
// the first cycle, the Q sums in the second. A replay loads the words that hold
// x[n..n+61] a word a cycle, feeds the last samples singly so that x[n+61] is
// the newest, and broadcasts that one position.
// The segment trees register their carry-save rows, so a segment sum comes one
// cycle after its taps. The broadcast, its tag and done follow one cycle later
// in step: every bc_ output is the one a tree without that register would give,
// one cycle later.
// Segments 0 to 2 have a second tree, over their first 4 chips (8 samples),
// with the same chip weights and registers: bc_half holds these half sums U_j,
// each part 12 bits, {im, re} for j = 0..2, broadcast with bc_sum. A flip pair
// of chips 3 and 4 straddles the half boundary, so the line gives chip 3 by
// itself (half_taps).
module tdec_mf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         pass_start,
  input  logic         pass_id,
  input  logic [11:0]  base,
  input  logic         spill_known,
  input  logic         spill_continued,
  input  logic         replay_start,
  input  logic [10:0]  replay_pos,
  output logic         busy,
  output logic         done,
  output logic         rd_valid,
  output logic [9:0]   rd_addr,
  input  logic         rd_ready,
  input  logic         rd_data_valid,
  input  logic [63:0]  rd_data,
  output logic         bc_valid,
  output logic         bc_replay,
  output logic         bc_pass,
  output logic [3:0]   bc_pulse,
  output logic [6:0]   bc_bin,
  output logic [103:0] bc_sum,
  output logic [71:0]  bc_half
);

  localparam logic [30:0] CODE        = 31'h167C6EA1;
  localparam logic [9:0]  SPILL_WORD  = 10'd512;
  localparam logic [9:0]  LAST_WORD   = 10'd527;
  localparam logic [11:0] FIRST_EMIT  = 12'd62;
  localparam logic [11:0] LAST_SAMPLE = 12'd2109;
  localparam logic [30:0] FLIPS       = flips(CODE);

  // chips 2k and 2k - 1 of one segment whose chips differ
  function automatic logic [30:0] flips(logic [30:0] code);
    logic [30:0] result;
    result = '0;
    for (int k = 1; k < 16; k++) begin
      if (((2*k) % 8 != 0) && (code[2*k] != code[2*k-1])) begin
        result[2*k]   = 1'b1;
        result[2*k-1] = 1'b1;
      end
    end
    return result;
  endfunction

  logic         start_pass;
  logic         start_replay;
  logic         pass_mode_q;
  logic         replay_mode_q;
  logic [9:0]   base_word_q;
  logic [9:0]   base_word_next;
  logic         grant;
  logic [9:0]   request_word_q;
  logic [9:0]   request_word_next;
  logic [9:0]   request_end_q;
  logic [9:0]   request_end_next;
  logic         credit_q;
  logic         credit_next;
  logic         want;
  logic [11:0]  replay_end_sample;
  logic [9:0]   arrival_word_q;
  logic         arrival_zero;
  logic [63:0]  arrival;
  logic [63:0]  current_q;
  logic [2:0]   byte_index_q;
  logic [3:0]   bytes_left_q;
  logic         word_ready_q;
  logic         word_last_q;
  logic [1:0]   partial_q;
  logic         feed;
  logic         feed_imag;
  logic [11:0]  sample_q;
  logic [10:0]  position_q;
  logic         emit;
  logic         emit_last;
  logic         emit_last_q;
  logic         emit_last_qq;
  logic         emit_q;
  logic         emit_replay_q;
  logic [10:0]  emit_position_q;
  logic         pass_id_q;
  logic [278:0] taps;
  logic [3:0]   flip;
  logic [12:0]  segment_sum [4];
  logic [12:0]  real_sum_q [4];
  logic [26:0]  half_taps;
  logic [2:0]   half_flip;
  logic [11:0]  half_sum [3];
  logic [11:0]  real_half_q [3];

  assign start_pass   = pass_start && !busy;
  assign start_replay = replay_start && !busy && !pass_start;
  assign busy         = pass_mode_q || replay_mode_q;

  // mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_mode_q   <= 1'b0;
      replay_mode_q <= 1'b0;
      emit_last_q   <= 1'b0;
      emit_last_qq  <= 1'b0;
      done          <= 1'b0;
    end else begin
      emit_last_q  <= emit_last;
      emit_last_qq <= emit_last_q;
      done         <= emit_last_qq;
      if (start_pass) begin
        pass_mode_q <= 1'b1;
      end else if (start_replay) begin
        replay_mode_q <= 1'b1;
      end else if (emit_last) begin
        pass_mode_q   <= 1'b0;
        replay_mode_q <= 1'b0;
      end
    end
  end

  // bc_pass follows the pass's start one cycle later, as the broadcasts do
  always_ff @(posedge clk) begin
    if (start_pass) begin
      pass_id_q <= pass_id;
    end
    bc_pass <= pass_id_q;
  end

  // word requests
  // A pass asks for one word per word fed, from its fourth byte on, so the next
  // word arrives three cycles after its grant as the last byte leaves, and the
  // pass stalls only at a word boundary, between position pairs. A replay asks
  // for a word every cycle.
  // Words from 512 on hold spill samples and wait for the continuation decision.
  assign grant             = rd_valid && rd_ready;
  assign replay_end_sample = {1'b0, replay_pos} + 12'd61;

  always_comb begin
    base_word_next    = base_word_q;
    request_word_next = request_word_q;
    request_end_next  = request_end_q;
    credit_next       = credit_q;
    if (grant) begin
      request_word_next = request_word_q + 10'd1;
      credit_next       = 1'b0;
    end
    if (feed && pass_mode_q && (bytes_left_q == 4'd5)) begin
      credit_next = 1'b1;
    end
    if (start_pass || start_replay) begin
      base_word_next = base[11:2];
    end
    if (start_pass) begin
      request_word_next = 10'd0;
      request_end_next  = LAST_WORD;
      credit_next       = 1'b1;
    end else if (start_replay) begin
      request_word_next = {1'b0, replay_pos[10:2]};
      request_end_next  = replay_end_sample[11:2];
      credit_next       = 1'b1;
    end
  end

  assign want = (start_pass || start_replay || (busy && !emit_last))
             && (request_word_next <= request_end_next)
             && (credit_next || replay_mode_q || start_replay)
             && ((request_word_next < SPILL_WORD) || spill_known);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      credit_q <= 1'b0;
    end else begin
      rd_valid <= want;
      credit_q <= credit_next;
    end
  end

  always_ff @(posedge clk) begin
    base_word_q    <= base_word_next;
    request_word_q <= request_word_next;
    request_end_q  <= request_end_next;
    rd_addr        <= base_word_next + request_word_next;
  end

  // arriving words: clip to -127..127, zero a spill that is not continued,
  // and order the parts I0, Q0, I1, ... from the low byte up
  assign arrival_zero = (arrival_word_q >= SPILL_WORD) && !spill_continued;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 2; p++) begin
        logic [7:0] value;
        value = rd_data[16*q + 8 - 8*p +: 8];
        if (arrival_zero) begin
          arrival[16*q + 8*p +: 8] = 8'h00;
        end else if (value == 8'h80) begin
          arrival[16*q + 8*p +: 8] = 8'h81;
        end else begin
          arrival[16*q + 8*p +: 8] = value;
        end
      end
    end
  end

  // feed
  // bytes_left_q counts the parts still to feed from current_q; an odd count is
  // a Q part. byte_index_q is the byte of current_q that enters next. A replay's full words go in whole (word_ready_q), its last partial
  // word and one more sample, whose entry broadcasts the position, go in singly.
  assign feed      = (bytes_left_q != 4'd0) && !word_ready_q;
  assign feed_imag = feed && bytes_left_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bytes_left_q <= 4'd0;
      word_ready_q <= 1'b0;
    end else if (start_pass || start_replay) begin
      bytes_left_q <= 4'd0;
      word_ready_q <= 1'b0;
    end else if (rd_data_valid && pass_mode_q) begin
      bytes_left_q <= (arrival_word_q == LAST_WORD) ? 4'd4 : 4'd8;
    end else if (rd_data_valid && replay_mode_q && (arrival_word_q == request_end_q) && (partial_q != 2'd0)) begin
      bytes_left_q <= {1'b0, partial_q, 1'b0} + 4'd2;
      word_ready_q <= 1'b0;
    end else if (rd_data_valid && replay_mode_q) begin
      word_ready_q <= 1'b1;
    end else if (word_ready_q) begin
      word_ready_q <= 1'b0;
      if (word_last_q) begin
        bytes_left_q <= 4'd2;
      end
    end else if (feed) begin
      bytes_left_q <= bytes_left_q - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_pass) begin
      arrival_word_q <= 10'd0;
    end else if (start_replay) begin
      arrival_word_q <= {1'b0, replay_pos[10:2]};
      partial_q      <= replay_end_sample[1:0] + 2'd1;
    end else if (rd_data_valid) begin
      arrival_word_q <= arrival_word_q + 10'd1;
    end
    if (rd_data_valid) begin
      current_q    <= arrival;
      word_last_q  <= (arrival_word_q == request_end_q);
      byte_index_q <= 3'd0;
    end else if (feed) begin
      byte_index_q <= byte_index_q + 3'd1;
    end
  end

  // positions
  always_ff @(posedge clk) begin
    if (start_pass) begin
      sample_q   <= 12'd0;
      position_q <= 11'd0;
    end else if (start_replay) begin
      position_q <= replay_pos;
    end else if (feed_imag && pass_mode_q) begin
      sample_q <= sample_q + 12'd1;
      if (sample_q >= FIRST_EMIT) begin
        position_q <= position_q + 11'd1;
      end
    end
  end

  assign emit      = feed_imag && (replay_mode_q ? (bytes_left_q == 4'd1) : (sample_q >= FIRST_EMIT));
  assign emit_last = feed_imag && (replay_mode_q ? (bytes_left_q == 4'd1) : (sample_q == LAST_SAMPLE));

  // delay line and segment trees
  // The line registers the taps and negates the flipped chips' taps there
  // (FLIPS), so the trees take no flips.
  tdec_mf_line #(
    .FLIPS (FLIPS)
  ) u_line (
    .clk         (clk),
    .test_enable (test_enable),
    .shift_byte  (feed),
    .shift_word  (word_ready_q),
    .load_word   (rd_data_valid),
    .byte_index  (byte_index_q),
    .word        (current_q),
    .taps        (taps),
    .flip        (flip),
    .half_taps   (half_taps),
    .half_flip   (half_flip)
  );

  for (genvar j = 0; j < 4; j++) begin : g_segment
    localparam int CHIPS = (j == 3) ? 7 : 8;
    tdec_mf_segment #(
      .CHIPS (CHIPS),
      .SIGNS (8'(CODE >> (8*j))),
      .FLIPS (8'h00)
    ) u_segment (
      .clk  (clk),
      .taps (taps[72*j +: 9*CHIPS]),
      .flip (flip[j]),
      .sum  (segment_sum[j])
    );
  end

  // half segments: chips 0 to 2 from the segment's taps, chip 3 by itself;
  // of these only the pair of chips 1 and 2 flips, in the line's taps, so
  // half_taps is never flipped
  for (genvar j = 0; j < 3; j++) begin : g_half
    tdec_mf_segment #(
      .CHIPS (4),
      .WIDTH (12),
      .SIGNS (8'(CODE >> (8*j)) & 8'h0F),
      .FLIPS (8'h00)
    ) u_half (
      .clk  (clk),
      .taps ({half_taps[9*j +: 9], taps[72*j +: 27]}),
      .flip (half_flip[j]),
      .sum  (half_sum[j])
    );
  end

  // broadcast: I sums from the first cycle of the sample, Q sums from the second,
  // each a cycle after its taps; emit and its tag wait the same cycle
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      real_sum_q[j] <= segment_sum[j];
    end
    for (int j = 0; j < 3; j++) begin
      real_half_q[j] <= half_sum[j];
    end
    emit_replay_q   <= replay_mode_q;
    emit_position_q <= position_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_q   <= 1'b0;
      bc_valid <= 1'b0;
    end else begin
      emit_q   <= emit;
      bc_valid <= emit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_q) begin
      bc_replay <= emit_replay_q;
      bc_pulse  <= emit_position_q[10:7];
      bc_bin    <= emit_position_q[6:0];
      for (int j = 0; j < 4; j++) begin
        bc_sum[26*j +: 13]      <= real_sum_q[j];
        bc_sum[26*j + 13 +: 13] <= segment_sum[j];
      end
      for (int j = 0; j < 3; j++) begin
        bc_half[24*j +: 12]      <= real_half_q[j];
        bc_half[24*j + 12 +: 12] <= half_sum[j];
      end
    end
  end

endmodule
