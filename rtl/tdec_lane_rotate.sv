// Lane sum y = sum of w_j S_j, one part a cycle through eight multipliers.
// The real parts Sr feed four multipliers and the imaginary parts Si the other
// four; the weights swap between the cycles:
//   real part: sum(wr Sr) + sum(-wi Si), imaginary part: sum(wi Sr) + sum(wr Si).
// The 24 Booth rows and one constant row are reduced to carry-save form in the
// first cycle. The carry-propagate add is left to the caller's next stage, which
// takes lane_sum from the carry-save register.
module tdec_lane_rotate (
  input  logic               clk,
  input  logic [95:0]        segment_sums,
  input  logic [39:0]        phasors,
  input  logic               real_part,
  output logic signed [18:0] lane_sum
);

  // -2^12 (1 + 4 + 8) for the three rows of each product, modulo 2^19
  localparam logic [18:0] BIAS = 19'(-(8 * 13 * 4096));

  logic [11:0] operand [8];
  logic [4:0]  weight [8];
  logic [56:0] booth_rows [8];
  logic [7:0]  top_negative;
  logic [3:0]  top_count;
  logic [18:0] rows [25];
  logic [18:0] sum;
  logic [18:0] carry;
  logic [18:0] sum_q;
  logic [18:0] carry_q;

  // multipliers 0-3 take Sr_j, 4-7 take Si_j
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      operand[j]     = segment_sums[24*j +: 12];
      operand[4 + j] = segment_sums[24*j + 12 +: 12];
      weight[j]      = real_part ? phasors[10*j +: 5] : phasors[10*j + 5 +: 5];
      weight[4 + j]  = real_part ? phasors[10*j + 5 +: 5] : phasors[10*j +: 5];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_multiplier
    // a genvar in an expression on a port confuses Icarus
    localparam bit IMAGINARY = (m >= 4);

    tdec_lane_booth u_booth (
      .operand      (operand[m]),
      .weight       (weight[m]),
      .negate       (IMAGINARY && real_part),
      .rows         (booth_rows[m]),
      .top_negative (top_negative[m])
    );
  end

  // the top rows' +1 corrections, counted into the constant row
  always_comb begin
    top_count = '0;
    for (int m = 0; m < 8; m++) begin
      top_count = top_count + 4'(top_negative[m]);
    end
  end

  // rows of equal alignment side by side
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int m = 0; m < 8; m++) begin
        rows[8*k + m] = booth_rows[m][19*k +: 19];
      end
    end
    rows[24] = BIAS | (19'(top_count) << 4);
  end

  tdec_lane_compress #(
    .ROWS  (25),
    .WIDTH (19)
  ) u_compress (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  always_ff @(posedge clk) begin
    sum_q   <= sum;
    carry_q <= carry;
  end

  // carry-propagate add
  assign lane_sum = sum_q + carry_q;

endmodule
