// Segment sum of pair-sum taps weighted by the chips (bit set: +1, clear: -1).
// Each 9-bit signed tap enters as an unsigned number with its sign bit inverted
// (and all bits inverted for a -1 chip); the offsets this leaves are one constant.
// A chip in FLIPS has its weight negated while flip is set. FLIPS holds pairs
// of chips with opposite weights, so the count of -1 chips and the offset stay.
// A carry-save tree reduces the taps and the offset to two rows. The two rows
// are registered, and one adder sums them in the next cycle, so sum is the
// segment sum of the taps one cycle before. The sum is modulo 2^WIDTH: 13 bits
// hold a segment's 8 chips, 12 bits the 4 chips of a half segment.
module tdec_mf_segment #(
  parameter int         CHIPS = 8,
  parameter int         WIDTH = 13,
  parameter logic [7:0] SIGNS = 8'hFF,
  parameter logic [7:0] FLIPS = 8'h00
) (
  input  logic               clk,
  input  logic [9*CHIPS-1:0] taps,
  input  logic               flip,
  output logic [WIDTH-1:0]   sum
);

  logic [WIDTH-1:0] rows [CHIPS + 1];
  logic [WIDTH-1:0] sum_row;
  logic [WIDTH-1:0] carry_row;
  logic [WIDTH-1:0] sum_row_q;
  logic [WIDTH-1:0] carry_row_q;

  function automatic logic [WIDTH-1:0] offset();
    int total;
    total = -256 * CHIPS;
    for (int c = 0; c < CHIPS; c++) begin
      if (!SIGNS[c]) begin
        total += 1;
      end
    end
    return WIDTH'(total);
  endfunction

  always_comb begin
    for (int c = 0; c < CHIPS; c++) begin
      logic [8:0] tap;
      logic       negative;
      tap      = taps[9*c +: 9];
      negative = !SIGNS[c] ^ (FLIPS[c] && flip);
      rows[c]  = WIDTH'({!tap[8], tap[7:0]} ^ {9{negative}});
    end
    rows[CHIPS] = offset();
  end

  tdec_lane_compress #(
    .ROWS  (CHIPS + 1),
    .WIDTH (WIDTH)
  ) u_compress (
    .rows  (rows),
    .sum   (sum_row),
    .carry (carry_row)
  );

  always_ff @(posedge clk) begin
    sum_row_q   <= sum_row;
    carry_row_q <= carry_row;
  end

  assign sum = sum_row_q + carry_row_q;

endmodule
