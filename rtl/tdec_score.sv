// Codebook scorer. It reads each of the 256 codebook words twice, in order, and
// scores the half word that each read returns: slots 0 and 1, then slots 2 and
// 3. A codeword is correlated with the soft polarities through its even and odd
// partial sums (corr_0 = E + O, corr_1 = E - O). Three pipeline stages give the
// sums, each codeword's value, half turn and sign, and the merge of the pair
// into the running best and second best.
// Since max(|E + O|, |E - O|) = |E| + |O| and |E + O| >= |E - O| exactly when E O >= 0,
// the value, half turn and sign follow from |E|, |O| and their signs.
// Among equal values a codeword whose half turn is the preferred one comes
// first, then the lowest index: c goes before its twin c ^ 0xAAAA or c ^ 0x5555,
// whose value is the same with the other half turn.
module tdec_score (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [127:0] soft_values,
  input  logic         half_turn,
  output logic         rd_valid,
  output logic [7:0]   rd_addr,
  output logic         rd_half,
  input  logic         rd_ready,
  input  logic         rd_data_valid,
  input  logic [31:0]  rd_data,
  output logic         done,
  output logic [9:0]   best_index,
  output logic [15:0]  best_code,
  output logic [11:0]  best_value,
  output logic         best_sign,
  output logic         best_half_turn,
  output logic [11:0]  second_value,
  output logic [9:0]   second_index
);

  // A candidate's key is {valid, v, m_i == m_c}; an empty place has key 0 and
  // loses to every codeword.
  typedef struct packed {
    logic [13:0] key;
    logic        half;
    logic        sign;
    logic [15:0] code;
  } candidate_t;

  // reads
  logic        reading;
  logic        read_half;
  logic [31:0] pair_data;
  logic [8:0]  pairs_merged;
  logic        merging;

  // A: even and odd sums, each plus 1024
  logic [7:0]  biased [16];
  logic [11:0] even_sum [2];
  logic [11:0] odd_sum [2];
  logic        a_valid;
  logic [11:0] a_even [2];
  logic [11:0] a_odd [2];
  logic [15:0] a_code [2];

  // B: each codeword's value, half turn and sign
  logic signed [11:0] even [2];
  logic signed [11:0] odd [2];
  logic        even_negative [2];
  logic        even_positive [2];
  logic        odd_negative [2];
  logic        odd_positive [2];
  logic        same_sign [2];
  logic        opposite_sign [2];
  logic [10:0] even_size [2];
  logic [10:0] odd_size [2];
  candidate_t  pair_candidate [2];
  logic [13:0] pair_key [2];
  logic        b_valid;
  candidate_t  b_candidate [2];
  logic [13:0] b_key [2];

  // C: the pair in order, merged with the running top two
  logic        pair_swap;
  candidate_t  pair_first;
  candidate_t  pair_second;
  logic        first_from_second;
  candidate_t  run_first;
  logic [13:0] second_key;
  logic [9:0]  first_index;
  logic [9:0]  second_index_held;

  // codebook reads in address order, each word twice; a refused read is repeated
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading   <= 1'b0;
      read_half <= 1'b0;
      rd_addr   <= 8'd0;
    end else begin
      if (start) begin
        reading   <= 1'b1;
        read_half <= 1'b0;
        rd_addr   <= 8'd0;
      end else if (reading && rd_ready) begin
        read_half <= !read_half;
        if (read_half) begin
          rd_addr <= rd_addr + 8'd1;
          if (rd_addr == 8'd255) begin
            reading <= 1'b0;
          end
        end
      end
    end
  end

  assign rd_valid  = reading;
  assign rd_half   = read_half;
  assign pair_data = rd_data;

  // A: term c_k s_k is s_k or ~s_k = -s_k - 1, so each zero bit adds one back;
  // flipping bit 7 makes every term s_k + 128 or -s_k - 1 + 128, unsigned
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      biased[k] = soft_values[8*k +: 8] ^ 8'h80;
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      even_sum[q] = 12'd0;
      odd_sum[q]  = 12'd0;
      for (int k = 0; k < 16; k += 2) begin
        even_sum[q] = even_sum[q] + {4'd0, biased[k] ^ {8{~pair_data[16*q+k]}}} + {11'd0, ~pair_data[16*q+k]};
        odd_sum[q]  = odd_sum[q] + {4'd0, biased[k+1] ^ {8{~pair_data[16*q+k+1]}}} + {11'd0, ~pair_data[16*q+k+1]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= rd_data_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      a_even[q] <= even_sum[q];
      a_odd[q]  <= odd_sum[q];
      a_code[q] <= pair_data[16*q +: 16];
    end
  end

  // B: E and O with the bias of 1024 removed; |E| and |O| are at most 1024.
  // m_i = m_c unless the other correlation is strictly larger; corr_m is then
  // E + O with E and O not of opposite signs, or E - O with E and -O not of opposite signs
  // Icarus writes and reads no field of an array element: whole elements only
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      candidate_t candidate;
      even[q]          = a_even[q] - 12'd1024;
      odd[q]           = a_odd[q] - 12'd1024;
      even_negative[q] = even[q][11];
      even_positive[q] = !even[q][11] && (even[q] != 12'sd0);
      odd_negative[q]  = odd[q][11];
      odd_positive[q]  = !odd[q][11] && (odd[q] != 12'sd0);
      even_size[q]     = 11'(even[q][11] ? -even[q] : even[q]);
      odd_size[q]      = 11'(odd[q][11] ? -odd[q] : odd[q]);
      same_sign[q]     = (even_negative[q] && odd_negative[q]) || (even_positive[q] && odd_positive[q]);
      opposite_sign[q] = (even_negative[q] && odd_positive[q]) || (even_positive[q] && odd_negative[q]);
      candidate.code = a_code[q];
      if (half_turn ? same_sign[q] : !opposite_sign[q]) begin
        candidate.half = 1'b0;
        candidate.sign = even_negative[q] || odd_negative[q];
      end else begin
        candidate.half = 1'b1;
        candidate.sign = even_negative[q] || odd_positive[q];
      end
      candidate.key  = {1'b1, {1'b0, even_size[q]} + {1'b0, odd_size[q]}, candidate.half == half_turn};
      pair_candidate[q] = candidate;
      pair_key[q]       = candidate.key;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && !start;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      b_candidate[q] <= pair_candidate[q];
      b_key[q]       <= pair_key[q];
    end
  end

  // C: the higher slot goes first only on a strictly larger key, then the
  // pair is merged into the running top two (lower indices win equal keys)
  assign pair_swap         = b_key[1] > b_key[0];
  assign pair_first        = pair_swap ? b_candidate[1] : b_candidate[0];
  assign pair_second       = pair_swap ? b_candidate[0] : b_candidate[1];
  assign first_from_second = pair_second.key > run_first.key;
  assign merging           = b_valid && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pairs_merged <= 9'd0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        pairs_merged <= 9'd0;
      end else if (merging) begin
        pairs_merged <= pairs_merged + 9'd1;
        done         <= (pairs_merged == 9'd511);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_first.key <= 14'd0;
      second_key    <= 14'd0;
    end else if (merging) begin
      if (pair_first.key > run_first.key) begin
        run_first   <= pair_first;
        first_index <= {pairs_merged, pair_swap};
        if (first_from_second) begin
          second_key        <= pair_second.key;
          second_index_held <= {pairs_merged, !pair_swap};
        end else begin
          second_key        <= run_first.key;
          second_index_held <= first_index;
        end
      end else if (pair_first.key > second_key) begin
        second_key        <= pair_first.key;
        second_index_held <= {pairs_merged, pair_swap};
      end
    end
  end

  assign best_index     = first_index;
  assign best_code      = run_first.code;
  assign best_value     = run_first.key[12:1];
  assign best_sign      = run_first.sign;
  assign best_half_turn = run_first.half;
  assign second_value   = second_key[12:1];
  assign second_index   = second_index_held;

endmodule
