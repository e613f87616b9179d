// Doppler lane tile. Each broadcast position passes through the lane in two
// cycles, real part then imaginary part: rotation by the lane's phasors, the
// carry-propagate add with rounding, squaring and the sum of squares. The metric is accumulated into the bank at the
// position's bin; the bank port runs read, read, write, write for each pair of
// positions. The lane keeps the peak of the last pulse and, when selected in
// track, puts its lane sum on the tracking chain.
module tdec_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [4:0]   lane_offset,
  input  logic         clock_enable,
  input  logic         bc_valid,
  input  logic         bc_replay,
  input  logic         bc_pass,
  input  logic [3:0]   bc_pulse,
  input  logic [6:0]   bc_bin,
  input  logic [103:0] bc_sum,
  input  logic [3:0]   metric_shift,
  input  logic         phasor_we,
  input  logic [2:0]   phasor_addr,
  input  logic [4:0]   phasor_data,
  input  logic         phasor_commit,
  input  logic         phasor_load,
  input  logic         exclude,
  input  logic [6:0]   exclude_bin,
  output logic [23:0]  peak_value,
  output logic [6:0]   peak_bin,
  input  logic         track_select,
  input  logic         chain_in_valid,
  input  logic [18:0]  chain_in,
  output logic         chain_out_valid,
  output logic [18:0]  chain_out,
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [7:0]   bist_addr,
  input  logic         bist_data,
  input  logic         bist_compare,
  input  logic         bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail,
  input  logic         scan_in,
  input  logic         scan_en,
  input  logic         test_mode,
  output logic         scan_out
);

  typedef struct packed {
    logic       replay;
    logic       pass;
    logic [6:0] bin;
    logic       first;
    logic       last;
  } position_tag;

  logic              lane_clk;
  logic [7:0]        pending_clk;
  logic              shadow_clk;
  logic              in_use_clk;
  logic              stage_1_clk;
  logic              stage_3_clk;
  logic              broadcast_valid_q;
  position_tag       broadcast_tag_q;
  logic [95:0]       broadcast_sum_q;
  logic [3:0]   metric_shift_q;
  logic              peak_clear;
  logic [5:1]        stage_q;
  position_tag       tag_2_q;
  position_tag       tag_4_q;
  logic [39:0]       grid;
  logic [4:0]        pending_q [8];
  logic [4:0]        shadow_q [8];
  logic [4:0]        in_use_q [8];
  logic [39:0]       phasors;
  logic signed [18:0] lane_sum;
  logic [18:0]       metric;
  logic              read_odd;
  logic              read_even;
  logic              write_odd;
  logic              write_even;
  logic [6:0]        bin_offset;
  logic              excluded;
  logic              candidate_q;
  logic              chain_real;
  logic              chain_imag;
  logic [18:0]       chain_part_q;

  // scan chains are stitched by the flow
  assign scan_out = 1'b0;

  // Every gate of the tile whose registers have an asynchronous reset is open
  // while rst_n is low, so those registers also take the reset at a clock
  // edge. A reset that is already low when the simulation starts gives no
  // falling edge, and a register behind a closed gate would keep its start
  // value.
  tdec_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // broadcast at the inner edge
  // The sums and tags are taken every cycle. The matched filter loads its
  // broadcast only as it emits, at least two cycles apart, and its pass bit only
  // at a pass start, which the sequencer issues no sooner than DRAIN cycles after
  // the matched filter's done. So the broadcast registers hold a position for
  // stages 0 and 1, which covers both parts of it.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcast_valid_q <= 1'b0;
    end else begin
      broadcast_valid_q <= bc_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    broadcast_tag_q.replay <= bc_replay;
    broadcast_tag_q.pass   <= bc_pass;
    broadcast_tag_q.bin    <= bc_bin;
    broadcast_tag_q.first  <= (bc_pulse == 4'd0);
    broadcast_tag_q.last   <= (bc_pulse == 4'd15);
    metric_shift_q         <= metric_shift;
  end

  // segment sums, 12 bits a part
  // The matched filter clips every sample part to -127..127 before its delay
  // line, and a segment sum adds at most 16 parts with weights of +-1, so each
  // part of bc_sum lies in -2,032..2,032 and its bit 12 repeats bit 11.
  always_ff @(posedge lane_clk) begin
    for (int k = 0; k < 8; k++) begin
      broadcast_sum_q[12*k +: 12] <= bc_sum[13*k +: 12];
    end
  end

  assign peak_clear = broadcast_valid_q && !broadcast_tag_q.replay && broadcast_tag_q.first && (broadcast_tag_q.bin == 7'd0);

  // position pipeline
  // stage_q[k] marks the real part of a position k cycles after the broadcast
  // register; its imaginary part follows a cycle later with the same tag.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '0;
    end else begin
      stage_q <= {stage_q[4:1], broadcast_valid_q};
    end
  end

  // tags, taken once a position
  // Positions come at least two cycles apart, so each tag register holds its
  // position for two stages: broadcast_tag_q for stages 0 and 1, tag_2_q for
  // 2 and 3, tag_4_q for 4 and 5. The registers taken once a position are
  // clocked through gates that open at stage 1 and at stage 3.
  tdec_clock_gate u_stage_1_clock_gate (
    .clk         (lane_clk),
    .enable      (stage_q[1]),
    .test_enable (scan_en),
    .gated_clk   (stage_1_clk)
  );

  tdec_clock_gate u_stage_3_clock_gate (
    .clk         (lane_clk),
    .enable      (stage_q[3]),
    .test_enable (scan_en),
    .gated_clk   (stage_3_clk)
  );

  always_ff @(posedge stage_1_clk) begin
    tag_2_q <= broadcast_tag_q;
  end

  always_ff @(posedge stage_3_clk) begin
    tag_4_q <= tag_2_q;
  end

  // phasors
  // Pending, shadow and in-use registers reset to zero and hold the difference
  // (XOR) from the grid value of this lane, so reset needs no data from
  // lane_offset. A phasor beat goes into its pending register; the end of its
  // packet (phasor_commit) copies all eight into the shadow registers, and a
  // decode's start (phasor_load) copies the shadows into use.
  tdec_lane_phasor_table u_grid (
    .lane_offset (lane_offset),
    .phasors     (grid)
  );

  // The phasor registers change only at configuration writes, commits and
  // loads, and in reset, so their enables are clock gates in place of a
  // multiplexer at each flop.
  for (genvar i = 0; i < 8; i++) begin : g_pending
    tdec_clock_gate u_clock_gate (
      .clk         (lane_clk),
      .enable      ((phasor_we && (phasor_addr == 3'(i))) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (pending_clk[i])
    );

    always_ff @(posedge pending_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        pending_q[i] <= 5'd0;
      end else begin
        pending_q[i] <= phasor_data ^ grid[5*i +: 5];
      end
    end
  end

  tdec_clock_gate u_shadow_clock_gate (
    .clk         (lane_clk),
    .enable      (phasor_commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        shadow_q[i] <= 5'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        shadow_q[i] <= pending_q[i];
      end
    end
  end

  tdec_clock_gate u_in_use_clock_gate (
    .clk         (lane_clk),
    .enable      (phasor_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_use_clk)
  );

  always_ff @(posedge in_use_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        in_use_q[i] <= 5'd0;
      end
    end else begin
      for (int i = 0; i < 8; i++) begin
        in_use_q[i] <= shadow_q[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      phasors[5*i +: 5] = in_use_q[i] ^ grid[5*i +: 5];
    end
  end

  // rotate and sum, real part in the broadcast cycle
  tdec_lane_rotate u_rotate (
    .clk          (lane_clk),
    .segment_sums (broadcast_sum_q),
    .phasors      (phasors),
    .real_part    (broadcast_valid_q),
    .lane_sum     (lane_sum)
  );

  // metric, rounded from stage 1, squared from stage 2 and loaded as the
  // second square is summed
  tdec_lane_metric u_metric (
    .clk         (lane_clk),
    .metric_clk  (stage_3_clk),
    .lane_sum    (lane_sum),
    .shift       (metric_shift_q),
    .real_square (stage_q[2]),
    .metric      (metric)
  );

  // bank schedule
  // Reads and writes drive the macro in the cycle they come. A position's metric
  // is ready at stage 4 and held for stages 4 and 5. Odd positions write at
  // stage 4 and even ones at stage 5, each two cycles after its read, so a pair
  // runs read, read, write, write.
  assign read_odd   = stage_q[2] && tag_2_q.bin[0] && !tag_2_q.replay && !tag_2_q.first;
  assign read_even  = stage_q[3] && !tag_2_q.bin[0] && !tag_2_q.replay && !tag_2_q.first;
  assign write_odd  = stage_q[4] && tag_4_q.bin[0] && !tag_4_q.replay;
  assign write_even = stage_q[5] && !tag_4_q.bin[0] && !tag_4_q.replay;

  // exclusion window around exclude_bin, modulo 128
  // The candidate flag is taken with tag_4_q, so that the exclusion inputs end
  // at a register. The sequencer holds exclude and exclude_bin over a pass and
  // its drain.
  assign bin_offset = tag_2_q.bin - exclude_bin;
  assign excluded   = exclude && ((bin_offset == 7'd0) || (bin_offset == 7'd1) || (bin_offset == 7'd127));

  always_ff @(posedge stage_3_clk) begin
    candidate_q <= tag_2_q.last && !excluded;
  end

  tdec_lane_bank u_bank (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .read         (read_odd || read_even),
    .write        (write_odd || write_even),
    .address      ((read_odd || read_even) ? {tag_2_q.pass, tag_2_q.bin} : {tag_4_q.pass, tag_4_q.bin}),
    .candidate    (candidate_q),
    .peak_clear   (peak_clear),
    .metric       (metric),
    .peak_value   (peak_value),
    .peak_bin     (peak_bin),
    .test_mode    (test_mode),
    .test_enable  (scan_en),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // tracking chain
  // The chain carries one part a cycle. The selected lane puts on it the real
  // part of a replayed position, then the imaginary part with valid; the other
  // lanes pass it on. The top keeps the real part for the tracker.
  assign chain_real = track_select && stage_q[1] && broadcast_tag_q.replay;
  assign chain_imag = track_select && stage_q[2] && tag_2_q.replay;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
    end else if (chain_real) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= chain_imag || chain_in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (chain_real || chain_imag) begin
      chain_part_q <= lane_sum;
    end else begin
      chain_part_q <= chain_in;
    end
  end

  assign chain_out = chain_part_q;

endmodule
