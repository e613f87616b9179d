// Lane metric: each part rounded to 10 bits and squared, then the two squares summed
// and loaded into the metric register in the imaginary part's square cycle.
// The part is shifted by s - 1 first, so the rounding add works on 11 bits; its
// magnitude, limited to 511, is the squarer's operand.
module tdec_lane_metric (
  input  logic               clk,
  input  logic               metric_clk,
  input  logic signed [18:0] lane_sum,
  input  logic [3:0]         shift,
  input  logic               real_square,
  output logic [18:0]        metric
);

  logic [3:0]         pre_shift;
  logic signed [18:0] truncated;
  logic               fits;
  logic [10:0]        folded;
  logic               increment;
  logic [11:0]        incremented;
  logic [10:0]        absolute;
  logic [8:0]         magnitude;
  logic [8:0]         magnitude_q;
  logic [18:0]        total;
  logic [16:0]        real_square_q;

  // round half up: (y >>> (s - 1) + 1) >>> 1, or y itself for s = 0
  assign pre_shift = (shift == 4'd0) ? 4'd0 : shift - 4'd1;
  assign truncated = lane_sum >>> pre_shift;
  assign fits      = (truncated[18:10] == {9{truncated[10]}});

  // magnitude of the rounded part
  // A negative t is folded to ~t = -t - 1, so that |(t + 1) >> 1| becomes
  // (~t + 1) >> 1 and |t| becomes ~t + 1: one increment serves both the
  // rounding and the negation.
  assign folded      = truncated[10] ? ~truncated[10:0] : truncated[10:0];
  assign increment   = (shift != 4'd0) || truncated[10];
  assign incremented = {1'b0, folded} + 12'(increment);
  assign absolute    = (shift == 4'd0) ? incremented[10:0] : incremented[11:1];

  // magnitude limited to 511
  always_comb begin
    if (!fits || (absolute > 11'd511)) begin
      magnitude = 9'd511;
    end else begin
      magnitude = absolute[8:0];
    end
  end

  // square one part a cycle: diagonal terms and doubled cross terms, with the
  // real part's square added in when the imaginary part is squared
  always_comb begin
    total = real_square ? 19'd0 : {1'b0, real_square_q[16:1], 1'b0, real_square_q[0]};
    for (int i = 0; i < 9; i++) begin
      total = total + (19'(magnitude_q[i]) << (2*i));
      for (int j = i + 1; j < 9; j++) begin
        total = total + (19'(magnitude_q[i] && magnitude_q[j]) << (i + j + 1));
      end
    end
  end

  // real part's square
  // It is at most 511^2 = 261,121 < 2^18, and bit 1 of a square is always zero
  // (x^2 mod 4 is 0 or 1), so 17 bits hold it. The register is loaded every
  // cycle; only its value after a real part's cycle is used.
  always_ff @(posedge clk) begin
    magnitude_q   <= magnitude;
    real_square_q <= {total[17:2], total[0]};
  end

  // sum of squares, held for the bank's write
  // metric_clk ticks only in the imaginary part's square cycle.
  always_ff @(posedge metric_clk) begin
    metric <= total;
  end

endmodule
