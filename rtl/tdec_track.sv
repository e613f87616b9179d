// Phase tracker. It replays the 16 pulse positions d + 128k through the matched filter,
// accumulates the segment-to-segment products of each broadcast (coarse frequency) and
// turns each pulse's y from the tracking chain into angle and magnitude (fine frequency
// from squared pulse-to-pulse steps, less the lane's own step). A decision-directed loop
// over the stored pulses then gives each pulse's polarity, soft value and phase; one
// multiplier serves both the coarse products and the loop. The canceller reads the
// per-pulse phases in order at the head of the pulse store, turning it a pulse at a time,
// and uses the trigonometric table and the multiplier while the tracker is idle.
// A lane whose centre lies a nonzero multiple of fs/16 from a tag's sees the tag too.
// Beside the coarse products a second multiplier accumulates the 8-sample step between
// the halves of segments 0 to 2. After done the tracker turns the 16-sample steps and
// the 8-sample step into the sample step. When that lies near a nonzero multiple of
// fs/16 from the lane's it searches the lanes for the one nearest the tag's frequency
// and moves the tag there: the lane, the coarse and fine residuals, the amplitude's K
// and the phases.
module tdec_track #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [6:0]   bin,
  input  logic [4:0]   lane_offset,
  input  logic [15:0]  dphi,
  input  logic [2:0]   gain,
  output logic         replay_start,
  output logic [10:0]  replay_pos,
  input  logic         replay_done,
  input  logic         bc_valid,
  input  logic [103:0] bc_sum,
  input  logic [71:0]  bc_half,
  input  logic         chain_valid,
  input  logic [37:0]  chain_data,
  output logic         done,
  output logic [127:0] soft_values,
  output logic         half_turn,
  output logic [15:0]  theta_f,
  output logic [18:0]  delta_c,
  output logic [255:0] phase,
  output logic [15:0]  phase_head,
  input  logic         phase_advance,
  output logic [7:0]   amplitude,
  output logic         lane_move,
  output logic [4:0]   lane_move_by,
  output logic [9:0]   image_at,
  input  logic [7:0]   shared_index,
  output logic [7:0]   shared_cosine,
  output logic [17:0]  shared_product
);

  localparam logic [1:0] JOB_PULSE  = 2'd0;
  localparam logic [1:0] JOB_FINE   = 2'd1;
  localparam logic [1:0] JOB_COARSE = 2'd2;
  localparam logic [1:0] JOB_ALIAS  = 2'd3;

  // control
  logic        active;
  logic [6:0]  bin_held;
  logic [4:0]  replays_issued;
  logic [3:0]  replay_pulse;
  logic [4:0]  sums_taken;
  logic [4:0]  chain_taken;
  logic [4:0]  pulses_done;
  logic        take_sums;
  logic        take_chain;

  // segment products
  logic signed [8:0]  segment_re [4];
  logic signed [8:0]  segment_im [4];
  logic               pair_busy;
  logic [3:0]         pair_step;
  logic [1:0]         pair_segment;
  logic               pair_a_imaginary;
  logic               pair_b_imaginary;
  logic               factor_pair;
  logic               factor_imaginary;
  logic               factor_subtract;
  logic               product_pair;
  logic               product_imaginary;
  logic               product_subtract;
  logic signed [8:0]  factor_a;
  logic signed [8:0]  factor_b;
  logic signed [17:0] product;
  logic signed [22:0] coarse_re;
  logic signed [22:0] coarse_im;
  logic signed [22:0] coarse_operand;
  logic signed [22:0] coarse_sum;
  logic               pairs_finished;

  // half-segment products
  logic signed [7:0]  first_re [3];
  logic signed [7:0]  first_im [3];
  logic signed [7:0]  last_re [3];
  logic signed [7:0]  last_im [3];
  logic signed [7:0]  half_factor_a;
  logic signed [7:0]  half_factor_b;
  logic signed [15:0] half_product;
  logic signed [22:0] half_re;
  logic signed [22:0] half_im;
  logic signed [22:0] half_operand;
  logic signed [22:0] half_sum;

  // CORDIC jobs
  logic               chain_held;
  logic [37:0]        y_held;
  logic               cordic_start;
  logic               cordic_busy;
  logic               cordic_done;
  logic [1:0]         cordic_job;
  logic [1:0]         next_job;
  logic signed [27:0] cordic_x;
  logic signed [27:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic [27:0]        cordic_magnitude;
  logic               fine_started;
  logic               fine_finished;
  logic               coarse_started;
  logic               coarse_finished;
  logic               turn_ready;
  logic               alias_start;
  logic signed [27:0] alias_x;
  logic signed [27:0] alias_y;
  logic               alias_refresh;
  logic               alias_refreshing;
  logic [15:0]        alias_phase;
  logic               alias_apply;
  logic [18:0]        alias_delta_c;
  logic [15:0]        alias_theta_step;

  // per-pulse store: alpha, and r_k as {scale, mantissa}, later {b_k = -1, s_k}
  logic [15:0]        ring_alpha [16];
  logic [9:0]         ring_value [16];
  logic               pulse_in;
  logic               alpha_shift;
  logic               value_shift;
  logic [15:0]        alpha_tail;
  logic [9:0]         value_tail;
  logic [13:0]        pulse_magnitude;
  logic [2:0]         pulse_scale;
  logic [6:0]         pulse_mantissa;
  logic [17:0]        magnitude_sum;

  // fine estimate
  logic [15:0]        pulse_step;
  logic [7:0]         fine_index;
  logic               fine_add;
  logic signed [11:0] fine_re;
  logic signed [11:0] fine_im;
  logic [7:0]         table_index;
  logic signed [7:0]  table_cos;
  logic signed [7:0]  table_sin;

  // lane step and coarse estimate
  logic [16:0]        offset_product;
  logic [4:0]         offset_bits;
  logic               offset_take;
  logic [16:0]        offset_addend;
  logic [15:0]        lane_step;
  logic [15:0]        coarse_residual;
  logic [15:0]        turn_difference;

  // loop
  logic               loop_active;
  logic [4:0]         loop_count;
  logic [2:0]         soft_shift;
  logic [4:0]         offset_size;
  logic [8:0]         amplitude_gain;
  logic [9:0]         gain_bits;
  logic [17:0]        amplitude_product;
  logic [18:0]        amplitude_sum;
  logic [15:0]        theta_sum;
  logic [15:0]        phi;
  logic               l1_valid;
  logic               l1_first;
  logic [15:0]        l1_beta;
  logic [6:0]         l1_mantissa;
  logic [2:0]         l1_shift;
  logic [15:0]        phi_now;
  logic [15:0]        error;
  logic [15:0]        error_used;
  logic [15:0]        phi_step;
  logic [15:0]        l2_error;
  logic               l2_flip;
  logic [6:0]         l2_scaled;
  logic [15:0]        loop_rounded;
  logic               l3_flip;
  logic               l4_flip;
  logic signed [7:0]  soft_magnitude;
  logic signed [7:0]  pulse_soft;

  assign take_sums  = active && bc_valid && (sums_taken != 5'd16);
  assign take_chain = active && chain_valid && (chain_taken != 5'd16);

  // replay requests, one after each matched-filter done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active         <= 1'b0;
      bin_held       <= 7'd0;
      replays_issued <= 5'd0;
      replay_start   <= 1'b0;
      replay_pulse   <= 4'd0;
    end else begin
      replay_start <= 1'b0;
      if (start) begin
        active         <= 1'b1;
        bin_held       <= bin;
        replays_issued <= 5'd1;
        replay_start   <= 1'b1;
        replay_pulse   <= 4'd0;
      end else if (active && replay_done && (replays_issued != 5'd16)) begin
        replays_issued <= replays_issued + 5'd1;
        replay_start   <= 1'b1;
        replay_pulse   <= replays_issued[3:0];
      end else if (done) begin
        active <= 1'b0;
      end
    end
  end

  // a replay's position, with the bin held from the start
  assign replay_pos = {replay_pulse, bin_held};

  // broadcast capture: S' = S >>> 4 of each part; for j = 0..2 the halves U' = U >>> 3
  // and V' = (S - U) >>> 3, U over the segment's first 8 samples and S - U over its
  // last 8. |U| and |S - U| are at most 1,016, so 8 bits hold U' and V'.
  always_ff @(posedge clk) begin
    if (take_sums) begin
      for (int j = 0; j < 4; j++) begin
        segment_re[j] <= bc_sum[26*j+4 +: 9];
        segment_im[j] <= bc_sum[26*j+17 +: 9];
      end
      for (int j = 0; j < 3; j++) begin
        logic [12:0] rest_re;
        logic [12:0] rest_im;
        rest_re     = bc_sum[26*j +: 13] - 13'(signed'(bc_half[24*j +: 12]));
        rest_im     = bc_sum[26*j+13 +: 13] - 13'(signed'(bc_half[24*j+12 +: 12]));
        first_re[j] <= bc_half[24*j+3 +: 8];
        first_im[j] <= bc_half[24*j+15 +: 8];
        last_re[j]  <= rest_re[10:3];
        last_im[j]  <= rest_im[10:3];
      end
    end
  end

  // Twelve products a pulse, S'_j+1 conj(S'_j) for j = 0..2. They read the capture for
  // 12 cycles, fewer than the matched filter's shortest replay, so the next broadcast finds it free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_taken   <= 5'd0;
      pair_busy    <= 1'b0;
      pair_step    <= 4'd0;
      factor_pair  <= 1'b0;
      product_pair <= 1'b0;
    end else begin
      factor_pair  <= pair_busy;
      product_pair <= factor_pair;
      if (start) begin
        sums_taken <= 5'd0;
        pair_busy  <= 1'b0;
      end else if (take_sums) begin
        sums_taken <= sums_taken + 5'd1;
        pair_busy  <= 1'b1;
        pair_step  <= 4'd0;
      end else if (pair_busy) begin
        pair_step <= pair_step + 4'd1;
        if (pair_step == 4'd11) begin
          pair_busy <= 1'b0;
        end
      end
    end
  end

  assign pairs_finished = (sums_taken == 5'd16) && !pair_busy && !factor_pair && !product_pair;

  // step 4j + 0..3: re.re and im.im into re, im.re and -re.im into im
  assign pair_segment     = pair_step[3:2];
  assign pair_a_imaginary = pair_step[1] ^ pair_step[0];
  assign pair_b_imaginary = pair_step[0];

  // Shared multiplier: segment products, then the loop's soft values. In the loop the
  // factors are the L3 stage: r_k >> u and COS[idx(e')]. Once the tracker is done, the
  // canceller's A SIN[i] for the index it gives the table.
  always_ff @(posedge clk) begin
    if (loop_active) begin
      factor_a <= {2'b00, l2_scaled};
      factor_b <= {table_cos[7], table_cos};
    end else if (active) begin
      factor_a <= pair_a_imaginary ? segment_im[pair_segment + 2'd1] : segment_re[pair_segment + 2'd1];
      factor_b <= pair_b_imaginary ? segment_im[pair_segment] : segment_re[pair_segment];
    end else begin
      factor_a <= {1'b0, amplitude};
      factor_b <= {table_sin[7], table_sin};
    end
    factor_imaginary  <= pair_step[1];
    factor_subtract   <= (pair_step[1:0] == 2'd3);
    product           <= factor_a * factor_b;
    product_imaginary <= factor_imaginary;
    product_subtract  <= factor_subtract;
  end

  // Half-segment multiplier, in step with the coarse products: step 4j + 0..3 takes
  // V'_j and U'_j as the coarse products take S'_j+1 and S'_j, so C8, the sum of
  // V'_j conj(U'_j), accumulates with the same parts and signs.
  always_ff @(posedge clk) begin
    half_factor_a <= pair_a_imaginary ? last_im[pair_segment] : last_re[pair_segment];
    half_factor_b <= pair_b_imaginary ? first_im[pair_segment] : first_re[pair_segment];
    half_product  <= half_factor_a * half_factor_b;
  end

  // coarse accumulation, 23 bits a part, one part a cycle
  assign coarse_operand = product_imaginary ? coarse_im : coarse_re;
  assign coarse_sum     = coarse_operand + (23'(product) ^ {23{product_subtract}}) + {22'd0, product_subtract};

  always_ff @(posedge clk) begin
    if (start) begin
      coarse_re <= 23'sd0;
      coarse_im <= 23'sd0;
    end else if (product_pair && product_imaginary) begin
      coarse_im <= coarse_sum;
    end else if (product_pair) begin
      coarse_re <= coarse_sum;
    end
  end

  // C8 accumulation, 23 bits a part
  assign half_operand = product_imaginary ? half_im : half_re;
  assign half_sum     = half_operand + (23'(half_product) ^ {23{product_subtract}}) + {22'd0, product_subtract};

  always_ff @(posedge clk) begin
    if (start) begin
      half_re <= 23'sd0;
      half_im <= 23'sd0;
    end else if (product_pair && product_imaginary) begin
      half_im <= half_sum;
    end else if (product_pair) begin
      half_re <= half_sum;
    end
  end

  // chain count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_taken <= 5'd0;
    end else if (start) begin
      chain_taken <= 5'd0;
    end else if (take_chain) begin
      chain_taken <= chain_taken + 5'd1;
    end
  end

  // chain register at the far end of the tracking chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_held <= 1'b0;
    end else begin
      chain_held <= take_chain;
    end
  end

  always_ff @(posedge clk) begin
    y_held <= chain_data;
  end

  // CORDIC scheduling: pulses, then the fine and the coarse estimate. Pulses arrive a
  // replay apart, longer than a CORDIC run, and the estimates start after the last pulse,
  // so a pulse always finds the CORDIC free.
  always_comb begin
    cordic_start = 1'b0;
    next_job     = JOB_PULSE;
    cordic_x     = 28'(signed'(y_held[18:0]));
    cordic_y     = 28'(signed'(y_held[37:19]));
    if (chain_held) begin
      cordic_start = 1'b1;
    end else if (!cordic_busy && active) begin
      if ((pulses_done == 5'd16) && !fine_add && !fine_started) begin
        cordic_start = 1'b1;
        next_job     = JOB_FINE;
        cordic_x     = 28'(fine_re);
        cordic_y     = 28'(fine_im);
      end else if (fine_finished && pairs_finished && !coarse_started) begin
        cordic_start = 1'b1;
        next_job     = JOB_COARSE;
        cordic_x     = 28'(coarse_re);
        cordic_y     = 28'(coarse_im);
      end
    end else if (alias_start) begin
      cordic_start = 1'b1;
      next_job     = JOB_ALIAS;
      cordic_x     = alias_x;
      cordic_y     = alias_y;
    end
  end

  // Every vector's parts fit in 23 bits signed (the coarse sum; a pulse's y has 19, F 12),
  // so after the negation |v| <= 2^22.5, and the truncated iterations keep |x| and |y|
  // below 1.6468 |v| + 40 < 2^24: a 25-bit state holds every value of the 28-bit one.
  tdec_cordic #(
    .WIDTH (25)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .busy      (cordic_busy),
    .done      (cordic_done),
    .angle     (cordic_angle),
    .magnitude (cordic_magnitude)
  );

  assign pulse_magnitude = cordic_magnitude[19:6];

  // Stored r_k. The loop needs only r_k >> u, where u = scale_of(max r) is at least
  // e_k = scale_of(r_k), so r_k >> u = (r_k >> e_k) >> (u - e_k) and the seven bits
  // of r_k >> e_k, with e_k, give it exactly.
  assign pulse_scale    = scale_of(pulse_magnitude);
  assign pulse_mantissa = 7'(pulse_magnitude >> pulse_scale);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_job      <= JOB_PULSE;
      pulses_done     <= 5'd0;
      fine_started    <= 1'b0;
      fine_finished   <= 1'b0;
      coarse_started  <= 1'b0;
      coarse_finished <= 1'b0;
      turn_ready      <= 1'b0;
      fine_add        <= 1'b0;
    end else begin
      fine_add   <= 1'b0;
      turn_ready <= 1'b0;
      if (start) begin
        pulses_done     <= 5'd0;
        fine_started    <= 1'b0;
        fine_finished   <= 1'b0;
        coarse_started  <= 1'b0;
        coarse_finished <= 1'b0;
      end else begin
        if (cordic_start) begin
          cordic_job <= next_job;
          if (next_job == JOB_FINE) begin
            fine_started <= 1'b1;
          end
          if (next_job == JOB_COARSE) begin
            coarse_started <= 1'b1;
          end
        end
        if (cordic_done && (cordic_job == JOB_PULSE)) begin
          pulses_done <= pulses_done + 5'd1;
          fine_add    <= (pulses_done != 5'd0);
        end
        if (cordic_done && (cordic_job == JOB_FINE)) begin
          fine_finished <= 1'b1;
        end
        if (cordic_done && (cordic_job == JOB_COARSE)) begin
          turn_ready <= 1'b1;
        end
        if (turn_ready) begin
          coarse_finished <= 1'b1;
        end
      end
    end
  end

  // Magnitude statistics; 16 values of 14 bits sum to less than 2^18. The soft-value
  // shift u = scale_of(max r_k) is the largest e_k, since scale_of never falls as r grows.
  always_ff @(posedge clk) begin
    if (start) begin
      magnitude_sum <= 18'd0;
      soft_shift    <= 3'd0;
    end else if (pulse_in) begin
      magnitude_sum <= magnitude_sum + 18'(pulse_magnitude);
      if (pulse_scale > soft_shift) begin
        soft_shift <= pulse_scale;
      end
    end
  end

  // amplitude gain K[|o|]
  assign offset_size = lane_offset[4] ? -lane_offset : lane_offset;

  always_comb begin
    case (offset_size)
      5'd0:    amplitude_gain = 9'd171;
      5'd1:    amplitude_gain = 9'd172;
      5'd2:    amplitude_gain = 9'd175;
      5'd3:    amplitude_gain = 9'd181;
      5'd4:    amplitude_gain = 9'd189;
      5'd5:    amplitude_gain = 9'd200;
      5'd6:    amplitude_gain = 9'd215;
      5'd7:    amplitude_gain = 9'd235;
      5'd8:    amplitude_gain = 9'd261;
      default: amplitude_gain = 9'd296;
    endcase
  end

  // Sum of r_k times K by shift and add, one bit of K a cycle from the lowest during the
  // fine estimate. Each step adds and halves, so the 9 steps leave the product >> 9; the
  // bits shifted out are final and never needed. The marker bit above K counts the steps.
  assign amplitude_sum = {1'b0, amplitude_product} + (gain_bits[0] ? {1'b0, magnitude_sum} : 19'd0);

  always_ff @(posedge clk) begin
    if (start) begin
      gain_bits <= 10'd0;
    end else if ((cordic_start && (next_job == JOB_FINE)) || alias_refresh) begin
      gain_bits         <= {1'b1, amplitude_gain};
      amplitude_product <= 18'd0;
    end else if (gain_bits[9:1] != 9'd0) begin
      gain_bits         <= gain_bits >> 1;
      amplitude_product <= amplitude_sum[18:1];
    end
  end

  // Lane step L = 64 o DPHI; the coarse estimate needs o DPHI modulo 8192, and the
  // alias step the lane's centre, o DPHI / 2 modulo 65,536. The product
  // is formed a bit of o a cycle, sign bit first, in the five cycles after start; the
  // first pulse's CORDIC result, its first use, comes a replay and a CORDIC run later.
  assign offset_take   = (lane_offset & offset_bits) != 5'd0;
  assign offset_addend = (offset_take ? {1'b0, dphi} : 17'd0) ^ {17{offset_bits[4]}};

  always_ff @(posedge clk) begin
    if (start) begin
      offset_bits <= 5'b10000;
    end else if (offset_bits != 5'd0) begin
      offset_bits <= offset_bits >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      offset_product <= 17'd0;
    end else if (offset_bits != 5'd0) begin
      offset_product <= {offset_product[15:0], 1'b0} + offset_addend + {16'd0, offset_bits[4]};
    end
  end

  assign lane_step = {offset_product[9:0], 6'd0};

  // fine estimate: F = sum of (COS, SIN) at idx(2 (alpha_k+1 - alpha_k - L))
  assign pulse_step = cordic_angle - ring_alpha[15] - lane_step;

  always_ff @(posedge clk) begin
    if (cordic_done && (cordic_job == JOB_PULSE)) begin
      fine_index <= 8'((({pulse_step[14:0], 1'b0}) + 16'd128) >> 8);
    end
  end

  // the canceller's index once the tracker is done
  always_comb begin
    if (loop_active) begin
      table_index = loop_rounded[15:8];
    end else if (active) begin
      table_index = fine_index;
    end else begin
      table_index = shared_index;
    end
  end

  tdec_trig_rom u_table (
    .index  (table_index),
    .cosine (table_cos),
    .sine   (table_sin)
  );

  always_ff @(posedge clk) begin
    if (start) begin
      fine_re <= 12'sd0;
      fine_im <= 12'sd0;
    end else if (fine_add) begin
      fine_re <= fine_re + 12'(table_cos);
      fine_im <= fine_im + 12'(table_sin);
    end
  end

  assign shared_cosine  = table_cos;
  assign shared_product = product;

  // theta_f = wrap(angle of F) >>> 1; a move adds the change of the coarse residual
  always_ff @(posedge clk) begin
    if (cordic_done && (cordic_job == JOB_FINE)) begin
      theta_f <= {cordic_angle[15], cordic_angle[15:1]};
    end else if (alias_apply) begin
      theta_f <= theta_f + alias_theta_step;
    end
  end

  // delta_c = 8 wrap(theta_c - 8 o DPHI); m_c = 1 when |wrap(delta_c - theta_f)| > 16384
  assign coarse_residual = cordic_angle - {offset_product[12:0], 3'd0};
  assign turn_difference = delta_c[15:0] - theta_f;

  always_ff @(posedge clk) begin
    if (cordic_done && (cordic_job == JOB_COARSE)) begin
      delta_c <= {coarse_residual, 3'd0};
    end else if (alias_apply) begin
      delta_c <= alias_delta_c;
    end
    if (turn_ready) begin
      half_turn <= (signed'(turn_difference) > 16'sd16384) || (signed'(turn_difference) < -16'sd16384);
    end
  end

  // amplitude, once the product is in
  always_ff @(posedge clk) begin
    if ((cordic_done && (cordic_job == JOB_FINE))
        || (alias_refreshing && (gain_bits[9:1] == 9'd0))) begin
      amplitude <= (amplitude_product[17:15] != 3'd0) ? 8'd255 : amplitude_product[14:7];
    end
  end

  // Loop sequencing. The alphas turn once, 16 shifts. The values turn 20 times, since
  // each pulse passes through four stages, which puts every result back at its own pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_active <= 1'b0;
      loop_count  <= 5'd0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        loop_active <= 1'b0;
      end else if (cordic_done && (cordic_job == JOB_FINE)) begin
        loop_active <= 1'b1;
        loop_count  <= 5'd0;
      end else if (loop_active) begin
        loop_count <= loop_count + 5'd1;
        if (loop_count == 5'd19) begin
          loop_active <= 1'b0;
        end
      end
      if (active && !done && fine_finished && !loop_active && coarse_finished) begin
        done <= 1'b1;
      end
    end
  end

  // L0: beta_k = alpha_k - k (theta_f + L)
  always_ff @(posedge clk) begin
    if (cordic_done && (cordic_job == JOB_FINE)) begin
      theta_sum <= 16'd0;
    end else if (loop_active) begin
      theta_sum <= theta_sum + theta_f + lane_step;
    end
    l1_valid     <= loop_active && (loop_count < 5'd16);
    l1_first     <= (loop_count == 5'd0);
    l1_beta      <= ring_alpha[0] - theta_sum;
    l1_mantissa  <= ring_value[0][6:0];
    l1_shift     <= soft_shift - ring_value[0][9:7];
  end

  // L1: decision and phase update; e' is e with bit 15 taken from bit 14
  assign phi_now    = l1_first ? l1_beta : phi;
  assign error      = l1_beta - phi_now;
  assign error_used = {error[14], error[14:0]};
  assign phi_step   = 16'(signed'(error_used) >>> gain);

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      phi <= phi_now + phi_step;
    end
    l2_error  <= error_used;
    l2_flip   <= error[15] ^ error[14];
    l2_scaled <= l1_mantissa >> l1_shift;
  end

  // L2: COS[idx(e')]
  assign loop_rounded = l2_error + 16'd128;

  always_ff @(posedge clk) begin
    l3_flip <= l2_flip;
  end

  // L3: product in the shared multiplier
  always_ff @(posedge clk) begin
    l4_flip <= l3_flip;
  end

  // L4: s_k
  assign soft_magnitude = product[14:7];
  assign pulse_soft     = l4_flip ? -soft_magnitude : soft_magnitude;

  // Pulse store. After the loop the canceller turns it once more, 16 steps, so that it
  // ends in order again.
  assign pulse_in    = cordic_done && (cordic_job == JOB_PULSE);
  assign alpha_shift = (loop_active && (loop_count < 5'd16)) || pulse_in || phase_advance;
  assign value_shift = loop_active || pulse_in || phase_advance;
  assign alpha_tail  = pulse_in ? cordic_angle : ring_alpha[0];

  always_comb begin
    if (loop_active) begin
      value_tail = {1'b0, l4_flip, pulse_soft};
    end else if (pulse_in) begin
      value_tail = {pulse_scale, pulse_mantissa};
    end else begin
      value_tail = ring_value[0];
    end
  end

  always_ff @(posedge clk) begin
    if (alpha_shift) begin
      for (int k = 0; k < 15; k++) begin
        ring_alpha[k] <= ring_alpha[k+1];
      end
      ring_alpha[15] <= alpha_tail;
    end
    if (value_shift) begin
      for (int k = 0; k < 15; k++) begin
        ring_value[k] <= ring_value[k+1];
      end
      ring_value[15] <= value_tail;
    end
  end

  // results: P_k = alpha_k + 32768 [b_k = -1]
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      soft_values[8*k +: 8] = ring_value[k][7:0];
      phase[16*k +: 16]     = {ring_alpha[k][15] ^ ring_value[k][8], ring_alpha[k][14:0]};
    end
  end

  assign phase_head = phase[15:0] - alias_phase;

  // Alias. The product of segments 2 and 3 accumulates beside the coarse sum C as C3,
  // and C - C3 holds the 16-sample steps of segments 0 to 2. After the coarse job the
  // CORDIC turns C - C3 (theta_16) and then C8 (theta_8), the 8-sample step between
  // the halves of segments 0 to 2. The sample step is wrap(theta_8) >>> 3, within
  // +-fs/16. Less the lane's centre o DPHI / 2 and less the 16-sample step's residual
  // a sample, r = wrap(theta_16 - 8 o DPHI) >>> 4, it is a multiple n of fs/16
  // (4,096) and a miss g. With n not 0, |g| <= 768 and |r| within a spacing, the
  // lanes are searched, one a cycle, from the lane toward the tag's frequency,
  // delta_c + n 2^19 in units of 1/128 a sample, for the lane nearest it. The tag
  // moves there when that is another lane and the tag lies
  // within half a spacing of its centre: the peak moves its lane, a cycle later the
  // amplitude's product runs again with the new lane's K, delta_c becomes the
  // residual in the new lane, theta_f changes by as much, and the phases turn back
  // by the phase of y in the old lane less that in the new one.
  localparam logic signed [5:0] OFFSET_LIMIT = 6'(LANES - 1);
  // largest miss that the step takes: a replay off the tag's first sample biases
  // the 8-sample step
  localparam logic [11:0]       ALIAS_GUARD  = 12'd768;

  logic [1:0]         factor_segment;
  logic [1:0]         product_segment;
  logic signed [22:0] short_re;
  logic signed [22:0] short_im;
  logic signed [22:0] short_operand;
  logic signed [22:0] short_sum;
  logic [3:0]         step;
  logic [15:0]        distance_q;
  logic               residual_ok_q;
  logic               move_q;
  logic [15:0]        shift_q;
  logic [15:0]        long_angle;
  logic [15:0]        sample_step;
  logic [15:0]        long_residual;
  logic [11:0]        sample_residual;
  logic [11:0]        residual_size;
  logic [15:0]        distance;
  logic [15:0]        distance_biased;
  logic [3:0]         turns_now;
  logic [11:0]        miss;
  logic [11:0]        miss_size;
  logic               near_alias;
  logic [3:0]         turns;
  logic signed [20:0] target_now;
  logic signed [20:0] residual;
  logic signed [22:0] residual_twice;
  logic signed [22:0] spacing;
  logic               above_half;
  logic               below_half;
  logic               direction_down;
  logic signed [4:0]  moved;
  logic signed [4:0]  moved_next;
  logic signed [5:0]  offset_next;
  logic               move_ok;
  logic signed [20:0] shift_total;
  logic [26:0]        shift_weighted;
  logic [15:0]        alias_base;
  logic [15:0]        coarse_sixteenths;
  logic [15:0]        theta_change;
  logic [3:0]         image_distance;
  logic [19:0]        image_step;
  logic [11:0]        image_near;
  logic [11:0]        image_size;

  always_ff @(posedge clk) begin
    factor_segment  <= pair_segment;
    product_segment <= factor_segment;
  end

  assign short_operand = product_imaginary ? short_im : short_re;
  assign short_sum     = short_operand + (23'(product) ^ {23{product_subtract}}) + {22'd0, product_subtract};

  always_ff @(posedge clk) begin
    if (start) begin
      short_re <= 23'sd0;
      short_im <= 23'sd0;
    end else if (product_pair && (product_segment == 2'd2) && product_imaginary) begin
      short_im <= short_sum;
    end else if (product_pair && (product_segment == 2'd2)) begin
      short_re <= short_sum;
    end
  end

  // Images: lanes k apart (k = 1 .. LANES - 1) whose centres lie within half a
  // spacing of a nonzero multiple of fs/16, k DPHI at least 2,048 and within
  // DPHI / 2 of a multiple of 4,096; one k a cycle after start. The held DPHI
  // changes only between decodes, so each track writes the bits it already has.
  assign image_near = image_step[11:0];
  assign image_size = image_near[11] ? (12'd0 - image_near) : image_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      image_at       <= 10'd0;
      image_distance <= 4'd0;
      image_step     <= 20'd0;
    end else if (start) begin
      image_distance <= 4'd1;
      image_step     <= {4'd0, dphi};
    end else if ((image_distance != 4'd0) && (image_distance < 4'(LANES))) begin
      image_at[image_distance] <= (image_step >= 20'd2048) && ({4'd0, image_size} <= {1'b0, dphi[15:1]});
      image_distance           <= image_distance + 4'd1;
      image_step               <= image_step + {4'd0, dphi};
    end
  end

  // step 0 idle, 1 long job waiting, 2 long job running, 3 half job waiting,
  // 4 half job running, 5 multiple and miss, 6 search, 7 decision, 8 move; the
  // CORDIC is free once the tracker is done
  assign alias_start = !cordic_busy && ((step == 4'd1) || (step == 4'd3));
  assign alias_x     = (step == 4'd1) ? 28'(coarse_re - short_re) : 28'(half_re);
  assign alias_y     = (step == 4'd1) ? 28'(coarse_im - short_im) : 28'(half_im);

  // at the half job's end the distance z = wrap(w - o DPHI / 2 - r), w the sample
  // step; a cycle later its multiple n = wrap(z + 2,048) >>> 12 of 4,096 and its
  // miss g = wrap(z - 4,096 n), -2,048 to 2,047
  assign sample_step     = {{3{cordic_angle[15]}}, cordic_angle[15:3]};
  assign long_residual   = long_angle - {offset_product[12:0], 3'd0};
  assign sample_residual = long_residual[15:4];
  assign residual_size   = sample_residual[11] ? (12'd0 - sample_residual) : sample_residual;
  assign distance        = sample_step - offset_product[16:1] - {{4{sample_residual[11]}}, sample_residual};
  assign distance_biased = distance_q + 16'd2048;
  assign turns_now       = distance_biased[15:12];
  assign miss            = distance_biased[11:0] - 12'd2048;
  assign miss_size       = miss[11] ? (12'd0 - miss) : miss;
  assign near_alias      = (turns_now != 4'd0) && (miss_size <= ALIAS_GUARD) && residual_ok_q;

  // The search works in sixteenths of a step a sample: the tag's frequency from the
  // lane's centre is delta_c / 8 + 65,536 n, and a lane is 16 DPHI. A lane is taken
  // while the residual is more than half a spacing off toward it.
  assign coarse_sixteenths = delta_c[18:3];
  assign target_now     = 21'(signed'(coarse_sixteenths)) + 21'(signed'({turns_now, 16'd0}));
  assign spacing        = 23'({dphi, 4'd0});
  assign residual_twice = 23'(residual) <<< 1;
  assign above_half     = residual_twice > spacing;
  assign below_half     = residual_twice < -spacing;
  assign moved_next     = direction_down ? (moved - 5'sd1) : (moved + 5'sd1);
  assign offset_next    = 6'(signed'(lane_offset)) + 6'(2 * moved_next);

  // decision: another lane, the tag within half a spacing of its centre, and the
  // residual within delta_c's 19 bits
  assign move_ok = (moved != 5'sd0) && !above_half && !below_half
                && (residual >= -21'sd32768) && (residual < 21'sd32768);

  // phase of y in the old lane less that in the new: Q[n] plus 30.5 times the change
  // of the residual a sample, (61 (delta_c / 8 - residual)) >>> 5
  assign shift_total    = 21'(signed'(coarse_sixteenths)) - residual;
  assign shift_weighted = (27'(shift_total) <<< 6) - (27'(shift_total) <<< 2) + 27'(shift_total);

  always_comb begin
    case (turns)
      4'd8:    alias_base = 16'd16384;
      4'd9:    alias_base = 16'd48685;
      4'd10:   alias_base = 16'd14939;
      4'd11:   alias_base = 16'd46080;
      4'd12:   alias_base = 16'd11152;
      4'd13:   alias_base = 16'd41393;
      4'd14:   alias_base = 16'd5862;
      4'd15:   alias_base = 16'd35731;
      4'd1:    alias_base = 16'd29805;
      4'd2:    alias_base = 16'd59674;
      4'd3:    alias_base = 16'd24143;
      4'd4:    alias_base = 16'd54384;
      4'd5:    alias_base = 16'd19456;
      4'd6:    alias_base = 16'd50597;
      4'd7:    alias_base = 16'd16851;
      default: alias_base = 16'd0;
    endcase
  end

  assign alias_apply      = (step == 4'd7) && move_ok;
  assign alias_delta_c    = {residual[15:0], 3'd0};
  assign theta_change     = 16'(residual) - coarse_sixteenths;
  assign alias_theta_step = {theta_change[12:0], 3'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step             <= 4'd0;
      distance_q       <= 16'd0;
      residual_ok_q    <= 1'b0;
      move_q           <= 1'b0;
      shift_q          <= 16'd0;
      lane_move        <= 1'b0;
      lane_move_by     <= 5'd0;
      alias_refresh    <= 1'b0;
      alias_refreshing <= 1'b0;
      alias_phase      <= 16'd0;
      long_angle       <= 16'd0;
      turns            <= 4'd0;
      residual         <= 21'sd0;
      direction_down   <= 1'b0;
      moved            <= 5'sd0;
    end else begin
      lane_move     <= 1'b0;
      alias_refresh <= lane_move;
      if (alias_refresh) begin
        alias_refreshing <= 1'b1;
      end else if (alias_refreshing && (gain_bits[9:1] == 9'd0)) begin
        alias_refreshing <= 1'b0;
      end
      if (start) begin
        step             <= 4'd0;
        alias_refreshing <= 1'b0;
        alias_phase      <= 16'd0;
      end else if (turn_ready) begin
        step <= 4'd1;
      end else if (cordic_start && (next_job == JOB_ALIAS)) begin
        step <= step + 4'd1;
      end else if (cordic_done && (cordic_job == JOB_ALIAS) && (step == 4'd2)) begin
        long_angle <= cordic_angle;
        step       <= 4'd3;
      end else if (cordic_done && (cordic_job == JOB_ALIAS) && (step == 4'd4)) begin
        distance_q    <= distance;
        residual_ok_q <= ({4'd0, residual_size} <= dphi);
        step          <= 4'd5;
      end else if (step == 4'd5) begin
        turns          <= turns_now;
        residual       <= target_now;
        direction_down <= !(target_now > 21'sd0);
        moved          <= 5'sd0;
        step           <= near_alias ? 4'd6 : 4'd0;
      end else if (step == 4'd6) begin
        if ((direction_down ? below_half : above_half)
            && (offset_next <= OFFSET_LIMIT) && (offset_next >= -OFFSET_LIMIT)) begin
          moved    <= moved_next;
          residual <= direction_down ? (residual + 21'(spacing)) : (residual - 21'(spacing));
        end else begin
          step <= 4'd7;
        end
      end else if (step == 4'd7) begin
        move_q  <= move_ok;
        shift_q <= shift_weighted[20:5];
        step    <= 4'd8;
      end else if (step == 4'd8) begin
        step <= 4'd0;
        if (move_q) begin
          lane_move    <= 1'b1;
          lane_move_by <= 5'(moved);
          alias_phase  <= alias_base + shift_q;
        end
      end
    end
  end

  // u = max(0, bitlength(value) - 7)
  function automatic logic [2:0] scale_of(input logic [13:0] value);
    if (value[13]) begin
      scale_of = 3'd7;
    end else if (value[12]) begin
      scale_of = 3'd6;
    end else if (value[11]) begin
      scale_of = 3'd5;
    end else if (value[10]) begin
      scale_of = 3'd4;
    end else if (value[9]) begin
      scale_of = 3'd3;
    end else if (value[8]) begin
      scale_of = 3'd2;
    end else if (value[7]) begin
      scale_of = 3'd1;
    end else begin
      scale_of = 3'd0;
    end
  endfunction

endmodule
