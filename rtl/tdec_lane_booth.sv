// Radix-4 Booth rows of one 12 x 5 signed product, aligned in 19-bit columns.
// The weight gives three digits in -2..2; the top one is in -1..1, so its row
// is +-S alone. Rows 0 and 1 are +-S or +-2S as 13 bits, row 2 is +-S as 12
// bits, each with its sign bit inverted, which leaves -2^12, -2^14 and -2^15
// for the caller's constant. A negative row is inverted here and needs +1 at
// its first column: the first two are placed in the free low columns of the
// third row, the third is returned as top_negative. Row k is rows[19*k +: 19].
module tdec_lane_booth (
  input  logic [11:0] operand,
  input  logic [4:0]  weight,
  input  logic        negate,
  output logic [56:0] rows,
  output logic        top_negative
);

  logic [12:0] wide;
  logic [5:0]  extended;
  logic [2:0]  negative;

  assign wide     = {operand[11], operand};
  assign extended = {weight[4], weight};

  always_comb begin
    logic        top_one;
    logic [11:0] top_row;

    // rows 0 and 1: digits in -2..2
    for (int k = 0; k < 2; k++) begin
      logic        high;
      logic        middle;
      logic        low;
      logic        one;
      logic        two;
      logic [12:0] row;
      high        = extended[2*k + 1];
      middle      = extended[2*k];
      low         = (k == 0) ? 1'b0 : extended[2*k - 1];
      one         = middle ^ low;
      two         = (high && !middle && !low) || (!high && middle && low);
      negative[k] = high ^ negate;
      row[0]      = (one && wide[0]) ^ negative[k];
      for (int i = 1; i < 13; i++) begin
        row[i] = ((one && wide[i]) || (two && wide[i-1])) ^ negative[k];
      end
      row[12] = !row[12];
      rows[19*k +: 19] = 19'(row) << (2*k);
    end

    // row 2: digit weight[3] - weight[4]
    top_one     = weight[3] ^ weight[4];
    negative[2] = weight[4] ^ negate;
    for (int i = 0; i < 12; i++) begin
      top_row[i] = (top_one && operand[i]) ^ negative[2];
    end
    top_row[11] = !top_row[11];
    rows[38 +: 19] = 19'(top_row) << 4;
    rows[38]       = negative[0];
    rows[40]       = negative[1];
    top_negative   = negative[2];
  end

endmodule
