// Canceller. It regenerates the decoded tag, pulse by pulse, and subtracts it from the
// sample store by read-modify-write of the 16 or 17 words that hold each pulse. A phase
// generator computes a word's four corrections, a sample a cycle, while the word before
// it is read; the read data, three cycles after the grant, then meets them and the result
// waits in a two-word write queue. At most two words are between read and write, so the
// queue never overflows. The tracker's pulse store gives the per-pulse phases in order:
// pulse_phase is the next pulse's, and phase_advance moves it on, 16 times a run. The
// trigonometric table is the tracker's, which is idle while the canceller runs, and so
// is the multiplier of the sine's product.
module tdec_cancel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [11:0]  base,
  input  logic [6:0]   bin,
  input  logic         continued,
  input  logic [4:0]   lane_offset,
  input  logic [15:0]  dphi,
  input  logic [15:0]  theta_f,
  input  logic [18:0]  delta_c,
  input  logic         half_turn,
  input  logic         sign,
  input  logic [15:0]  code,
  input  logic [15:0]  pulse_phase,
  output logic         phase_advance,
  input  logic [7:0]   amplitude,
  output logic         rd_valid,
  output logic [9:0]   rd_addr,
  input  logic         rd_ready,
  input  logic         rd_data_valid,
  input  logic [63:0]  rd_data,
  output logic         wr_valid,
  output logic [9:0]   wr_addr,
  output logic [63:0]  wr_data,
  output logic [3:0]   wr_mask,
  input  logic         wr_ready,
  output logic         done,
  output logic [7:0]   table_index,
  input  logic [7:0]   table_cosine,
  input  logic [17:0]  sine_product
);

  localparam logic [31:0] CHIPS = 32'h167C6EA1;

  // control
  logic        active;
  logic [3:0]  setup_count;
  logic        kick;
  logic        producing;
  logic        read_pending;
  logic        reads_finished;
  logic [1:0]  outstanding;
  logic        read_grant;
  logic        write_grant;

  // word position
  logic [1:0]  first_slot;
  logic [9:0]  word_base;
  logic [3:0]  pulse;
  logic [4:0]  word;
  logic [4:0]  last_word;
  logic [4:0]  normal_last;
  logic [4:0]  window_last;
  logic        pulse_end;
  logic        words_end;
  logic [3:0]  start_pulse;
  logic [4:0]  start_word;
  logic        start_of_pulse;
  logic [3:0]  write_pulse;
  logic [4:0]  write_word;
  logic [4:0]  write_last;
  logic [3:0]  next_write_pulse;
  logic [4:0]  next_write_word;
  logic [6:0]  first_position;

  // phase: psi + 32768 for slot 0 of a word, in 1/2^24 turn
  logic [15:0] step_turn;
  logic [15:0] step_offset;
  logic [19:0] residual;
  logic [23:0] residual_wide;
  logic [23:0] setup_addend;
  logic        setup_subtract;
  logic [23:0] setup_sum;
  logic [23:0] w24;
  logic [23:0] pulse_offset;
  logic [23:0] pulse_init;
  logic [23:0] accumulator;
  logic        generating;
  logic [1:0]  slot;
  logic [3:0]  sample_pulse;
  logic [6:0]  sample_position;
  logic [23:0] sample_phase;
  logic        sigma_negative;
  logic [6:0]  sample_time;
  logic        sample_negative;

  // correction pipeline
  logic        q_live;
  logic [1:0]  q_slot;
  logic [7:0]  q_index;
  logic        t_live;
  logic [1:0]  t_slot;
  logic        p_live;
  logic [1:0]  p_slot;
  logic signed [7:0] cos;
  logic signed [8:0] weight;
  logic signed [16:0] product_re;
  logic signed [8:0] part_re;
  logic signed [8:0] correction_re [4];
  logic signed [8:0] correction_im [4];

  // read-to-write path
  logic [63:0] result;
  logic [1:0]  queue_count;
  logic        queue_in;
  logic        queue_out;
  logic [63:0] queue_data [2];

  assign read_grant  = rd_valid && rd_ready;
  assign write_grant = wr_valid && wr_ready;

  // pulse geometry: word j of pulse k is (base + d - d mod 4 + 128k) / 4 + j
  assign first_slot   = bin[1:0];
  assign word_base    = base[11:2] + {5'd0, bin[6:2]};
  assign normal_last  = (first_slot == 2'd3) ? 5'd16 : 5'd15;
  assign window_last  = 5'd31 - bin[6:2];
  assign last_word    = ((pulse == 4'd15) && !continued && (window_last < normal_last)) ? window_last : normal_last;

  // registered, since a word starts at least two cycles after the one before it
  always_ff @(posedge clk) begin
    pulse_end <= (word == last_word);
  end

  assign words_end = pulse_end && (pulse == 4'd15);

  // Setup. R = delta_c + wrap(theta_f + 32768 m - delta_c) is the residual step a pulse;
  // psi = 256 P_k + 128 o DPHI t + 2 R (t - 31) steps by w24 = 128 o DPHI + 2 R a sample,
  // and slot 0 of a pulse's first word, t = -(d mod 4), starts at 32768 - 62 R - (d mod 4) w24.
  // One adder builds both, a term a cycle, in pulse_offset.
  assign step_turn     = {theta_f[15] ^ half_turn, theta_f[14:0]};
  assign step_offset   = step_turn - delta_c[15:0];
  assign residual_wide = {{4{residual[19]}}, residual};

  always_comb begin
    setup_subtract = 1'b0;
    case (setup_count)
      4'd3:    setup_addend = lane_offset[0] ? {1'b0, dphi, 7'd0} : 24'd0;
      4'd4:    setup_addend = lane_offset[1] ? {dphi, 8'd0} : 24'd0;
      4'd5:    setup_addend = lane_offset[2] ? {dphi[14:0], 9'd0} : 24'd0;
      4'd6:    setup_addend = lane_offset[3] ? {dphi[13:0], 10'd0} : 24'd0;
      4'd7: begin
        setup_addend   = lane_offset[4] ? {dphi[12:0], 11'd0} : 24'd0;
        setup_subtract = 1'b1;
      end
      4'd9: begin
        setup_addend   = {residual_wide[17:0], 6'd0};
        setup_subtract = 1'b1;
      end
      4'd10:   setup_addend = 24'd32768;
      4'd11: begin
        setup_addend   = first_slot[0] ? w24 : 24'd0;
        setup_subtract = 1'b1;
      end
      4'd12: begin
        setup_addend   = first_slot[1] ? {w24[22:0], 1'b0} : 24'd0;
        setup_subtract = 1'b1;
      end
      default: setup_addend = {residual_wide[22:0], 1'b0};
    endcase
  end

  // steps 2 and 8 start from 2R
  assign setup_sum = ((setup_count == 4'd2) || (setup_count == 4'd8) ? 24'd0 : pulse_offset)
                     + (setup_addend ^ {24{setup_subtract}}) + {23'd0, setup_subtract};

  always_ff @(posedge clk) begin
    if (setup_count == 4'd1) begin
      residual <= {delta_c[18], delta_c} + {{4{step_offset[15]}}, step_offset};
    end
    if (setup_count == 4'd8) begin
      w24 <= pulse_offset;
    end
    if ((setup_count >= 4'd2) && (setup_count <= 4'd12)) begin
      pulse_offset <= setup_sum;
    end
  end

  // Start of a pulse, 256 P_k + pulse_offset. The store turns two cycles after the kick
  // and after each pulse's first word starts, so pulse_phase is that of the pulse whose
  // first word starts next; the last turn brings pulse 0 back. The turn is registered,
  // so that the sample buffer's grant does not reach the tracker's store in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_advance <= 1'b0;
    end else begin
      phase_advance <= kick || (read_grant && !words_end && pulse_end);
    end
  end

  assign pulse_init = {pulse_phase + pulse_offset[23:8], pulse_offset[7:0]};

  // sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      setup_count <= 4'd0;
      kick        <= 1'b0;
      done        <= 1'b0;
    end else begin
      done <= 1'b0;
      kick <= !start && (setup_count == 4'd13);
      if (start) begin
        active      <= 1'b1;
        setup_count <= 4'd1;
      end else if (setup_count != 4'd0) begin
        setup_count <= (setup_count == 4'd14) ? 4'd0 : setup_count + 4'd1;
      end else if (active && reads_finished && (outstanding == 2'd0)) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // The phase generator starts a word when the word before it is granted, four cycles
  // before that word may be read; word and pulse name the next word to read.
  assign start_of_pulse = kick || pulse_end;
  assign start_pulse    = kick ? 4'd0 : (pulse_end ? pulse + 4'd1 : pulse);
  assign start_word     = start_of_pulse ? 5'd0 : word + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      producing      <= 1'b0;
      read_pending   <= 1'b0;
      reads_finished <= 1'b0;
      pulse          <= 4'd0;
      word           <= 5'd0;
    end else begin
      if (start) begin
        producing      <= 1'b0;
        read_pending   <= 1'b0;
        reads_finished <= 1'b0;
      end else if (kick || (read_grant && !words_end)) begin
        producing    <= 1'b1;
        read_pending <= 1'b1;
        pulse        <= start_pulse;
        word         <= start_word;
      end else if (read_grant) begin
        read_pending   <= 1'b0;
        reads_finished <= 1'b1;
      end
    end
  end

  // slots 1 to 3 of the word in the three cycles after slot 0; slot is 0 between words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b0;
      slot       <= 2'd0;
    end else if (kick || (read_grant && !words_end)) begin
      generating <= 1'b1;
      slot       <= 2'd1;
    end else if (generating) begin
      generating <= (slot != 2'd3);
      slot       <= slot + 2'd1;
    end
  end

  assign rd_valid = read_pending && !generating && (outstanding != 2'd2);

  // words between read grant and write grant
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 2'd0;
    end else if (start) begin
      outstanding <= 2'd0;
    end else if (read_grant && !write_grant) begin
      outstanding <= outstanding + 2'd1;
    end else if (write_grant && !read_grant) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // phase of one slot a cycle
  assign sample_pulse    = generating ? pulse : start_pulse;
  assign sample_position = {generating ? word : start_word, slot};
  assign sample_phase    = (!generating && start_of_pulse) ? pulse_init : accumulator;

  always_ff @(posedge clk) begin
    if (kick || read_grant || generating) begin
      accumulator <= sample_phase + w24;
    end
  end

  // sigma_k chip[t/2] = -1 turns the weight by a half turn of the table
  assign sigma_negative  = !code[sample_pulse] ^ sign ^ (half_turn && sample_pulse[0]);
  assign sample_time     = sample_position - {5'd0, first_slot};
  assign sample_negative = sigma_negative ^ !CHIPS[sample_time[5:1]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q_live <= 1'b0;
      t_live <= 1'b0;
      p_live <= 1'b0;
    end else begin
      q_live <= (kick || (read_grant && !words_end)) || generating;
      t_live <= q_live;
      p_live <= t_live;
    end
  end

  always_ff @(posedge clk) begin
    q_slot  <= slot;
    q_index <= {sample_phase[23] ^ sample_negative, sample_phase[22:16]};
  end

  // table, the tracker's
  assign table_index = q_index;

  always_ff @(posedge clk) begin
    t_slot <= q_slot;
    cos    <= table_cosine;
  end

  // r = (A (COS, SIN) + 64) >>> 7; A SIN comes registered from the tracker's multiplier,
  // in step with part_re
  // A is held from the tracker's end, so a local copy a cycle late serves.
  always_ff @(posedge clk) begin
    weight <= {1'b0, amplitude};
  end

  assign product_re = weight * cos + 17'sd64;

  always_ff @(posedge clk) begin
    p_slot  <= t_slot;
    part_re <= 9'(product_re >>> 7);
  end

  // A word's corrections are written at the fourth to seventh edges after the grant of
  // the word before it; the first is the edge that takes that word's read data.
  always_ff @(posedge clk) begin
    if (p_live) begin
      correction_re[p_slot] <= part_re;
      correction_im[p_slot] <= 9'((signed'(sine_product) + 18'sd64) >>> 7);
    end
  end

  assign rd_addr = word_base + {1'b0, pulse, 5'd0} + {5'd0, word};

  // Words are written in the order they are read, one write a read, so the write side
  // counts pulse and word again in place of carrying each read's address and mask. The
  // address is registered, from the next pulse and word, to keep the adder out of the
  // sample buffer's grant.
  assign write_last       = ((write_pulse == 4'd15) && !continued && (window_last < normal_last)) ? window_last : normal_last;
  assign next_write_pulse = (write_word == write_last) ? write_pulse + 4'd1 : write_pulse;
  assign next_write_word  = (write_word == write_last) ? 5'd0 : write_word + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pulse <= 4'd0;
      write_word  <= 5'd0;
      wr_addr     <= 10'd0;
    end else if (start) begin
      write_pulse <= 4'd0;
      write_word  <= 5'd0;
      wr_addr     <= word_base;
    end else if (write_grant) begin
      write_pulse <= next_write_pulse;
      write_word  <= next_write_word;
      wr_addr     <= word_base + {1'b0, next_write_pulse, 5'd0} + {5'd0, next_write_word};
    end
  end

  // Samples d + 128k + t with t in 0..61; words past the window's end are never read
  // unless the window is continued.
  assign first_position = {write_word, 2'd0} - {5'd0, first_slot};
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      wr_mask[q] = (signed'(first_position) >= 7'(-q)) && (signed'(first_position) <= 7'(61 - q));
    end
  end

  // x = clamp(x - r, -128, 127)
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      result[16*q+8 +: 8] = clamp(signed'(rd_data[16*q+8 +: 8]), correction_re[q]);
      result[16*q +: 8]   = clamp(signed'(rd_data[16*q +: 8]), correction_im[q]);
    end
  end

  // Two-word write queue. A result goes into the entry at queue_in and the
  // entry at queue_out drives the write port, so a write grant moves only the
  // pointer and never the 64 bits of a word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_in    <= 1'b0;
      queue_out   <= 1'b0;
    end else if (start) begin
      queue_count <= 2'd0;
      queue_in    <= 1'b0;
      queue_out   <= 1'b0;
    end else begin
      if (rd_data_valid) begin
        queue_in <= !queue_in;
      end
      if (write_grant) begin
        queue_out <= !queue_out;
      end
      if (rd_data_valid && !write_grant) begin
        queue_count <= queue_count + 2'd1;
      end else if (write_grant && !rd_data_valid) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rd_data_valid) begin
      queue_data[queue_in] <= result;
    end
  end

  // A write waits while a read is asked, so that a word's write falls in the gap before
  // the next read rather than on it; with two words outstanding no read is asked.
  assign wr_valid = (queue_count != 2'd0) && !rd_valid;
  assign wr_data  = queue_data[queue_out];

  function automatic logic [7:0] clamp(input logic signed [7:0] sample, input logic signed [8:0] correction);
    logic signed [9:0] difference;
    difference = 10'(sample) - 10'(correction);
    if (difference > 10'sd127) begin
      clamp = 8'h7F;
    end else if (difference < -10'sd128) begin
      clamp = 8'h80;
    end else begin
      clamp = difference[7:0];
    end
  endfunction

endmodule
