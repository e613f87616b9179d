// Matched-filter delay line of pair sums. A pair sum is x[j] + x[j+1] of one
// part, so a chip's two samples are one tap. The pairs lie in eight columns,
// one for each byte of the buffer word, so each part has four columns by
// j mod 4. A column shifts only when its byte enters: one column a cycle in a
// pass, all eight for a word in a replay. No register therefore has a
// multiplexer in front of it, and each column has its own clock gate. The
// taps select a part and the columns by the byte that enters next, through
// select registers that step with byte_index. For the half segments it also
// gives chip 3 of segments 0 to 2 by itself (half_taps), and a flip for their
// chips 1 and 2 (half_flip).
// The taps are registered: taps_q takes the taps of the line's next state
// (columns, selects and flips as they will be after the clock edge), so taps
// and half_taps are the taps of the present state, as a line without that
// register gives, and each tap starts from a register of its own by the
// segment trees. A chip set in FLIPS has its tap negated (all bits inverted)
// in that register while its segment's flip is set, so that a segment fed
// such taps takes no flip of its own. With FLIPS zero the taps are as read.
module tdec_mf_line #(
  parameter logic [30:0] FLIPS = 31'h0
) (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         shift_byte,
  input  logic         shift_word,
  input  logic         load_word,
  input  logic [2:0]   byte_index,
  input  logic [63:0]  word,
  output logic [278:0] taps,
  output logic [3:0]   flip,
  output logic [26:0]  half_taps,
  output logic [2:0]   half_flip
);

  localparam int ROWS   = 16;
  localparam int GROUPS = 16;

  logic signed [7:0] part [8];
  logic signed [7:0] previous_q [2];
  logic signed [8:0] pair [8];
  logic signed [8:0] entry [8][ROWS];
  logic [7:0]        column_enable;
  logic signed [8:0] low [ROWS];
  logic signed [8:0] high [ROWS];
  logic [3:0]        select [GROUPS];
  logic [GROUPS-1:0] flip_group;
  logic signed [8:0] above [8][ROWS];
  logic [7:0]        column_shift;
  logic [3:0]        select_next [GROUPS];
  logic [GROUPS-1:0] flip_next;
  logic [278:0]      taps_next;
  logic [26:0]       half_taps_next;
  logic [278:0]      taps_q;
  logic [26:0]       half_taps_q;

  // pair sums of the word's parts
  // previous_q holds the parts of the previous word's last sample.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      part[b] = word[8*b +: 8];
    end
    pair[0] = 9'(part[0]) + 9'(previous_q[0]);
    pair[1] = 9'(part[1]) + 9'(previous_q[1]);
    for (int b = 2; b < 8; b++) begin
      pair[b] = 9'(part[b]) + 9'(part[b-2]);
    end
  end

  always_ff @(posedge clk) begin
    if (shift_word || (shift_byte && (byte_index == 3'd6))) begin
      previous_q[0] <= part[6];
    end
    if (shift_word || (shift_byte && (byte_index == 3'd7))) begin
      previous_q[1] <= part[7];
    end
  end

  // columns, newest pair in row 0
  for (genvar b = 0; b < 8; b++) begin : gen_column
    logic              column_clk;
    logic signed [8:0] entry_q [ROWS];

    assign column_enable[b] = shift_word || (shift_byte && (byte_index == 3'(b)));
    // the column shifts when its gate opens: its byte enters, or test_enable
    assign column_shift[b]  = column_enable[b] || test_enable;

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_enable[b]),
      .test_enable (test_enable),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      entry_q[0] <= pair[b];
      for (int r = 1; r < ROWS; r++) begin
        entry_q[r] <= entry_q[r-1];
      end
    end

    // one row at a time; Icarus takes no whole-array assignment
    for (genvar r = 0; r < ROWS; r++) begin : gen_row
      assign entry[b][r] = entry_q[r];
      // the entry that a shift brings into the row
      if (r == 0) begin : g_first
        assign above[b][r] = pair[b];
      end else begin : g_next
        assign above[b][r] = entry_q[r-1];
      end
    end
  end

  // tap selects
  // Position n is taken while the byte of sample n + 62 enters, so the newest
  // pair of the part, j = n + 60, lies in column e = byte_index - 2 (mod 8) of
  // the sample before it. The even chips 2k read column e at row 15 - k, and
  // the odd chips 2k - 1 column e xor 4 (j = n + 58) at the same row. Those two
  // columns are the low and high pair of the part, {0, e[1:0]} and
  // {1, e[1:0]}, so each row needs a 4:1 select of each, and flip = e[2].
  // Each row has its own copy of the select: a one-hot ring of e[1:0] and the
  // flip, loaded with byte_index (e = 6) and stepped with it. The rows'
  // multiplexers then take register outputs with no decode, and each select
  // bit drives one row's 18 bits. Rows 15, 11, 7 and 3 read their flip for the
  // segments, rows 14, 13, 10, 9, 6 and 5 for the half segments; synthesis
  // keeps the flip copies that are read and drops the rest.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_select
    logic [3:0] select_q;
    logic       flip_q;

    always_comb begin
      if (load_word) begin
        select_next[g] = 4'b0100;
        flip_next[g]   = 1'b1;
      end else if (shift_byte) begin
        select_next[g] = {select_q[2:0], select_q[3]};
        flip_next[g]   = flip_q ^ select_q[3];
      end else begin
        select_next[g] = select_q;
        flip_next[g]   = flip_q;
      end
    end

    always_ff @(posedge clk) begin
      select_q <= select_next[g];
      flip_q   <= flip_next[g];
    end

    assign select[g]     = select_q;
    assign flip_group[g] = flip_q;
  end

  // segment s's flip from the copy of its first row; the half segment's from
  // that of its second row, which chips 1 and 2 read
  for (genvar s = 0; s < 4; s++) begin : gen_flip
    assign flip[s] = flip_group[15 - 4*s];
  end

  for (genvar s = 0; s < 3; s++) begin : gen_half_flip
    assign half_flip[s] = flip_group[14 - 4*s];
  end

  // low and high pair of each row in the next state, from the row's own select
  // The next entry of a column is the one above it when the column shifts and
  // its own when it holds, so the row's one-hot select splits into a shift and
  // a hold term for each column, and each pair is an AND-OR of eight terms of
  // present entries. A column's shift then drives two terms a row.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      low[r]  = '0;
      high[r] = '0;
      for (int b = 0; b < 8; b++) begin
        logic take_shift;
        logic take_hold;
        take_shift = select_next[r][b % 4] && column_shift[b];
        take_hold  = select_next[r][b % 4] && !column_shift[b];
        if (b < 4) begin
          low[r]  = low[r] | (above[b][r] & {9{take_shift}}) | (entry[b][r] & {9{take_hold}});
        end else begin
          high[r] = high[r] | (above[b][r] & {9{take_shift}}) | (entry[b][r] & {9{take_hold}});
        end
      end
    end
  end

  // taps
  // The even chip reads the high pair when flip is set. Chips 2k and 2k - 1 of
  // one segment take the low and high values as they are; their weighted sum
  // is the same under a flip when their chips are equal, and changes sign when
  // they differ, which the segment applies. A chip whose partner lies in
  // another segment (c mod 8 = 0 or 7) takes its own column, by the flip of
  // the row that it reads.
  always_comb begin
    for (int c = 0; c < 31; c++) begin
      if (c % 2 == 0) begin
        if (c % 8 == 0) begin
          taps_next[9*c +: 9] = flip_next[15 - c/2] ? high[15 - c/2] : low[15 - c/2];
        end else begin
          taps_next[9*c +: 9] = low[15 - c/2];
        end
      end else begin
        if (c % 8 == 7) begin
          taps_next[9*c +: 9] = flip_next[14 - c/2] ? low[14 - c/2] : high[14 - c/2];
        end else begin
          taps_next[9*c +: 9] = high[14 - c/2];
        end
      end
      // a flipped chip's negation, by its segment's flip copy (row 15 - 4s)
      if (FLIPS[c]) begin
        taps_next[9*c +: 9] = taps_next[9*c +: 9] ^ {9{flip_next[15 - 4*(c/8)]}};
      end
    end
  end

  // half taps
  // Chip 3 of segment s (c = 8s + 3) and chip 4, its partner across the half
  // boundary, read row 13 - 4s. The half segment needs chip 3 alone, so it
  // takes the high pair, or the low one under a flip, by that row's own flip
  // copy; the segment's taps and flips carry no extra select.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      half_taps_next[9*s +: 9] = flip_next[13 - 4*s] ? low[13 - 4*s] : high[13 - 4*s];
    end
  end

  // the tap register, clocked every cycle
  always_ff @(posedge clk) begin
    taps_q      <= taps_next;
    half_taps_q <= half_taps_next;
  end

  assign taps      = taps_q;
  assign half_taps = half_taps_q;

endmodule
