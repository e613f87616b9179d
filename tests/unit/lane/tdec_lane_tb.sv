// Unit testbench of tdec_lane against an inline reference
// Two lanes share the tracking chain (first -> second). Passes of random
// broadcasts check the bank words, the peaks and the exclusion; replays check
// the chain; a test-mode pass and a short memory-test sequence check the bank
// enables and the comparator.
module tdec_lane_tb;

  localparam int LANES = 2;
  localparam logic signed [4:0] OFFSET [LANES] = '{-5'sd7, 5'sd3};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clock_enable = 1'b0;
  logic         bc_valid = 1'b0;
  logic         bc_replay = 1'b0;
  logic         bc_pass = 1'b0;
  logic [3:0]   bc_pulse = '0;
  logic [6:0]   bc_bin = '0;
  logic [103:0] bc_sum = '0;
  logic [3:0]   metric_shift = 4'd8;
  logic         phasor_we [LANES];
  logic [2:0]   phasor_addr = '0;
  logic [4:0]   phasor_data = '0;
  logic         phasor_commit = 1'b0;
  logic         phasor_load = 1'b0;
  logic         exclude [LANES];
  logic [6:0]   exclude_bin = '0;
  logic [23:0]  peak_value [LANES];
  logic [6:0]   peak_bin [LANES];
  logic         track_select [LANES];
  logic         chain_valid [LANES+1];
  logic [18:0]  chain [LANES+1];
  logic         bist_en = 1'b0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [7:0]   bist_addr = '0;
  logic         bist_data = 1'b0;
  logic         bist_compare = 1'b0;
  logic         bist_expect = 1'b0;
  logic         bist_clear = 1'b0;
  logic         bist_fail [LANES];
  logic         test_mode = 1'b0;
  logic         scan_out [LANES];

  logic [4:0]   table_offset = '0;
  logic [39:0]  table_phasors;

  int checks = 0;
  int errors = 0;

  // reference state
  int pending [LANES][8];
  int shadow [LANES][8];
  int in_use [LANES][8];
  int bank [LANES][256];
  int peak_ref_value [LANES];
  int peak_ref_bin [LANES];
  bit peak_ref_found [LANES];
  logic [37:0] chain_expected [$];

  always #5 clk = !clk;

  assign chain_valid[0] = 1'b0;
  assign chain[0]       = '0;

  for (genvar h = 0; h < LANES; h++) begin : g_lane
    tdec_lane u_lane (
      .clk             (clk),
      .rst_n           (rst_n),
      .lane_offset     (OFFSET[h]),
      .clock_enable    (clock_enable),
      .bc_valid        (bc_valid),
      .bc_replay       (bc_replay),
      .bc_pass         (bc_pass),
      .bc_pulse        (bc_pulse),
      .bc_bin          (bc_bin),
      .bc_sum          (bc_sum),
      .metric_shift    (metric_shift),
      .phasor_we       (phasor_we[h]),
      .phasor_addr     (phasor_addr),
      .phasor_data     (phasor_data),
      .phasor_commit   (phasor_commit),
      .phasor_load     (phasor_load),
      .exclude         (exclude[h]),
      .exclude_bin     (exclude_bin),
      .peak_value      (peak_value[h]),
      .peak_bin        (peak_bin[h]),
      .track_select    (track_select[h]),
      .chain_in_valid  (chain_valid[h]),
      .chain_in        (chain[h]),
      .chain_out_valid (chain_valid[h+1]),
      .chain_out       (chain[h+1]),
      .bist_en         (bist_en),
      .bist_men        (bist_men),
      .bist_wen        (bist_wen),
      .bist_ren        (bist_ren),
      .bist_addr       (bist_addr),
      .bist_data       (bist_data),
      .bist_compare    (bist_compare),
      .bist_expect     (bist_expect),
      .bist_clear      (bist_clear),
      .bist_fail       (bist_fail[h]),
      .scan_in         (1'b0),
      .scan_en         (1'b0),
      .test_mode       (test_mode),
      .scan_out        (scan_out[h])
    );
  end

  tdec_lane_phasor_table u_table (
    .lane_offset (table_offset),
    .phasors     (table_phasors)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0t: %s", $time, message);
      end
    end
  endtask

  function automatic int round_half_away(input real value);
    if (value >= 0.0) begin
      return int'($floor(value + 0.5));
    end
    return -int'($floor(-value + 0.5));
  endfunction

  function automatic int grid_phasor(input int offset, input int index);
    real centre [4] = '{7.5, 23.5, 39.5, 54.5};
    real angle;
    angle = -2.0 * 3.14159265358979 * offset * centre[index / 2] / 256.0;
    if (index % 2 == 0) begin
      return round_half_away(15.0 * $cos(angle));
    end
    return round_half_away(15.0 * $sin(angle));
  endfunction

  function automatic longint wrap(input longint value, input int bits);
    longint span = longint'(1) << bits;
    longint folded = value % span;
    if (folded < 0) begin
      folded += span;
    end
    if (folded >= span / 2) begin
      folded -= span;
    end
    return folded;
  endfunction

  function automatic int part(input logic [103:0] sums, input int segment, input int imaginary);
    return int'($signed(sums[26*segment + 13*imaginary +: 13]));
  endfunction

  function automatic longint lane_y(input int lane, input logic [103:0] sums, input int imaginary);
    longint total = 0;
    for (int j = 0; j < 4; j++) begin
      int wr = in_use[lane][2*j];
      int wi = in_use[lane][2*j+1];
      if (imaginary == 0) begin
        total += wr * part(sums, j, 0) - wi * part(sums, j, 1);
      end else begin
        total += wr * part(sums, j, 1) + wi * part(sums, j, 0);
      end
    end
    return wrap(total, 19);
  endfunction

  function automatic longint quantise(input longint value, input int shift);
    longint scaled = value;
    if (shift != 0) begin
      scaled = (value + (longint'(1) << (shift - 1))) >>> shift;
    end
    if (scaled > 511) begin
      scaled = 511;
    end
    if (scaled < -511) begin
      scaled = -511;
    end
    return scaled;
  endfunction

  function automatic int lane_metric(input int lane, input logic [103:0] sums);
    longint re = quantise(lane_y(lane, sums, 0), int'(metric_shift));
    longint im = quantise(lane_y(lane, sums, 1), int'(metric_shift));
    return int'(re * re + im * im);
  endfunction

  function automatic bit left_out(input int lane, input int bin);
    int offset = (bin - int'(exclude_bin)) & 127;
    return exclude[lane] && (offset == 0 || offset == 1 || offset == 127);
  endfunction

  // segment sums as the matched filter gives them: up to 2,032 a part; a
  // negative limit puts every part at -limit or limit
  function automatic logic [103:0] random_sums(input int limit);
    logic [103:0] sums;
    for (int k = 0; k < 8; k++) begin
      int value;
      if (limit < 0) begin
        value = $urandom_range(1) ? -limit : limit;
      end else begin
        value = $urandom_range(2 * limit) - limit;
      end
      sums[13*k +: 13] = 13'(value);
    end
    return sums;
  endfunction

  // one broadcast, held for two cycles as the matched filter holds it
  task automatic broadcast(input bit replay, input int pass, input int position, input logic [103:0] sums);
    @(negedge clk);
    bc_valid  = 1'b1;
    bc_replay = replay;
    bc_pass   = pass[0];
    bc_pulse  = 4'(position / 128);
    bc_bin    = 7'(position % 128);
    bc_sum    = sums;
    @(negedge clk);
    bc_valid  = 1'b0;
  endtask

  // reference for one broadcast
  task automatic reference(input bit replay, input int pass, input int position, input logic [103:0] sums);
    int pulse = position / 128;
    int bin = position % 128;
    int address = 128 * pass + bin;
    for (int h = 0; h < LANES; h++) begin
      int metric;
      if (replay) begin
        if (track_select[h]) begin
          logic [18:0] y_real = 19'(lane_y(h, sums, 0));
          logic [18:0] y_imag = 19'(lane_y(h, sums, 1));
          chain_expected.push_back({y_imag, y_real});
        end
        continue;
      end
      metric = lane_metric(h, sums);
      if (pulse == 0 && bin == 0) begin
        peak_ref_found[h] = 1'b0;
        peak_ref_value[h] = 0;
        peak_ref_bin[h] = 0;
      end
      if (test_mode) begin
        continue;
      end
      if (pulse == 0) begin
        bank[h][address] = metric;
      end else begin
        bank[h][address] = (bank[h][address] + metric > 24'hFFFFFF) ? 24'hFFFFFF : bank[h][address] + metric;
      end
      if (pulse == 15 && !left_out(h, bin) && (!peak_ref_found[h] || bank[h][address] > peak_ref_value[h])) begin
        peak_ref_found[h] = 1'b1;
        peak_ref_value[h] = bank[h][address];
        peak_ref_bin[h] = bin;
      end
    end
  endtask

  // positions first..last in pairs two cycles apart, pairs four or more apart
  task automatic run_pass(input int pass, input int first, input int last, input int limit);
    for (int position = first; position <= last; position++) begin
      logic [103:0] sums = random_sums(limit);
      reference(1'b0, pass, position, sums);
      broadcast(1'b0, pass, position, sums);
      if (position % 2 == 1) begin
        repeat ($urandom_range(3) == 0 ? $urandom_range(4) : 0) @(negedge clk);
      end
    end
    repeat (12) @(negedge clk);
  endtask

  task automatic check_lanes(input string label);
    for (int h = 0; h < LANES; h++) begin
      int mismatches = 0;
      for (int a = 0; a < 256; a++) begin
        logic [31:0] word;
        if (h == 0) begin
          word = g_lane[0].u_lane.u_bank.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
        end else begin
          word = g_lane[1].u_lane.u_bank.u_bank.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a];
        end
        if (word !== 32'(bank[h][a])) begin
          mismatches++;
          if (mismatches <= 3) begin
            $display("  %s lane %0d word %0d: got %0d, expected %0d", label, h, a, word, bank[h][a]);
          end
        end
      end
      check(mismatches == 0, $sformatf("%s: lane %0d has %0d bank words wrong", label, h, mismatches));
      check(peak_value[h] == 24'(peak_ref_value[h]) && peak_bin[h] == 7'(peak_ref_bin[h]),
            $sformatf("%s: lane %0d peak %0d at %0d, expected %0d at %0d", label, h,
                      peak_value[h], peak_bin[h], peak_ref_value[h], peak_ref_bin[h]));
    end
  endtask

  // Segment sums whose lane sum in the first lane is exactly (re, im), with that
  // lane's phasors at (-16, 0) for segments 0 to 2 and (1, 0) for segment 3: each
  // part is -16 (S_0 + S_1 + S_2) + S_3, at most 97,536 in size here.
  function automatic logic [103:0] sums_for(input longint re, input longint im);
    logic [103:0] sums;
    longint target [2];
    target[0] = re;
    target[1] = im;
    for (int q = 0; q < 2; q++) begin
      longint coarse = -(target[q] >>> 4);
      longint fine = target[q] + 16 * coarse;
      for (int j = 0; j < 3; j++) begin
        longint share = (coarse > 2032) ? 2032 : (coarse < -2032) ? -2032 : coarse;
        sums[26*j + 13*q +: 13] = 13'(share);
        coarse -= share;
      end
      sums[26*3 + 13*q +: 13] = 13'(fine);
    end
    return sums;
  endfunction

  // Lane sums at every rounding and clamp edge of one shift s, one bin each at
  // pulse 0, so that each bank word is one metric: v and v +- 1 for
  // v = +-511 x 2^s +- 2^(s-1) and for the ties k 2^s + 2^(s-1), k = -3..2,
  // and the largest sizes that these phasors give.
  task automatic run_edges(input int shift, input int pass);
    longint values [$];
    longint centres [$];
    int position = 0;
    for (int sign = -1; sign <= 1; sign += 2) begin
      longint half = (shift == 0) ? 0 : (longint'(1) << (shift - 1));
      centres.push_back(sign * (longint'(511) << shift) - half);
      centres.push_back(sign * (longint'(511) << shift) + half);
    end
    for (int k = -3; k <= 2; k++) begin
      centres.push_back(k * (longint'(1) << shift) + ((shift == 0) ? 0 : (longint'(1) << (shift - 1))));
    end
    foreach (centres[i]) begin
      for (int d = -1; d <= 1; d++) begin
        if (centres[i] + d >= -97536 && centres[i] + d <= 97536) begin
          values.push_back(centres[i] + d);
        end
      end
    end
    values.push_back(97536);
    values.push_back(-97536);
    values.push_back(0);
    metric_shift = 4'(shift);
    foreach (values[i]) begin
      for (int j = 0; j < 2; j++) begin
        logic [103:0] sums;
        longint re = values[i];
        longint im = values[(i + j + 1) % values.size()];
        check(position < 128, "edge values fit in one pulse");
        sums = sums_for(j == 0 ? re : im, j == 0 ? im : re);
        check(lane_y(0, sums, 0) == (j == 0 ? re : im) && lane_y(0, sums, 1) == (j == 0 ? im : re),
              $sformatf("shift %0d: sums for lane sum %0d", shift, j == 0 ? re : im));
        reference(1'b0, pass, position, sums);
        broadcast(1'b0, pass, position, sums);
        if (position % 2 == 1) begin
          repeat (2) @(negedge clk);
        end
        position++;
      end
    end
    repeat (12) @(negedge clk);
    check_lanes($sformatf("rounding and clamp edges, shift %0d (%0d lane sums)", shift, position));
  endtask

  // configuration write of one pending phasor
  task automatic write_phasor(input int lane, input int address, input int value);
    @(negedge clk);
    phasor_we[lane] = 1'b1;
    phasor_addr     = 3'(address);
    phasor_data     = 5'(value);
    pending[lane][address] = value;
    @(negedge clk);
    phasor_we[lane] = 1'b0;
  endtask

  // the end of a configuration packet: pending phasors into the shadows
  task automatic commit_phasors();
    @(negedge clk);
    phasor_commit = 1'b1;
    shadow = pending;
    @(negedge clk);
    phasor_commit = 1'b0;
  endtask

  task automatic load_phasors();
    @(negedge clk);
    phasor_load = 1'b1;
    in_use = shadow;
    @(negedge clk);
    phasor_load = 1'b0;
  endtask

  // chain monitor at the second lane's output
  // The chain carries one part a cycle, the real part one cycle ahead of the
  // imaginary part and valid.
  int chain_seen = 0;
  logic [18:0] chain_real_part;
  always @(posedge clk) begin
    if (chain_valid[LANES] === 1'b1) begin
      chain_seen++;
      if (chain_expected.size() == 0) begin
        check(1'b0, "chain word without a replay");
      end else begin
        logic [37:0] expected;
        logic [37:0] word;
        expected = chain_expected.pop_front();
        word = {chain[LANES], chain_real_part};
        check(word == expected,
              $sformatf("chain word %h, expected %h", word, expected));
      end
    end
    chain_real_part <= chain[LANES];
  end

  initial begin
    for (int h = 0; h < LANES; h++) begin
      phasor_we[h] = 1'b0;
      exclude[h] = 1'b0;
      track_select[h] = 1'b0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    clock_enable = 1'b1;
    @(negedge clk);

    // grid phasors from reset
    for (int h = 0; h < LANES; h++) begin
      for (int i = 0; i < 8; i++) begin
        pending[h][i] = grid_phasor(OFFSET[h], i);
        shadow[h][i] = pending[h][i];
        in_use[h][i] = shadow[h][i];
      end
    end
    for (int offset = -9; offset <= 9; offset++) begin
      int mismatches;
      mismatches = 0;
      table_offset = 5'(offset);
      #1;
      for (int i = 0; i < 8; i++) begin
        if (int'($signed(table_phasors[5*i +: 5])) != grid_phasor(offset, i)) begin
          mismatches++;
        end
      end
      check(mismatches == 0, $sformatf("grid phasors of offset %0d", offset));
    end
    for (int h = 0; h < LANES; h++) begin
      for (int i = 0; i < 8; i++) begin
        logic [39:0] used;
        used = (h == 0) ? g_lane[0].u_lane.phasors : g_lane[1].u_lane.phasors;
        check(int'($signed(used[5*i +: 5])) == in_use[h][i], $sformatf("reset phasor %0d of lane %0d", i, h));
      end
    end

    // pass 1 with the reset grid
    metric_shift = 4'd8;
    run_pass(0, 0, 2047, 2032);
    check_lanes("pass 1, shift 8");

    // pass 2 leaving out bins around 0 in the first lane, new phasors
    for (int i = 0; i < 8; i++) begin
      write_phasor(0, i, $urandom_range(31) - 16);
    end
    write_phasor(1, 3, -16);
    commit_phasors();
    load_phasors();
    exclude[0] = 1'b1;
    exclude_bin = 7'd0;
    metric_shift = 4'd4;
    run_pass(1, 0, 2047, 2032);
    check_lanes("pass 2, shift 4, bins 127..1 left out");

    // the peak bin of a lane left out in the next pass; phasors written but
    // not committed stay out of use
    for (int i = 0; i < 8; i++) begin
      write_phasor(1, i, (i % 2) ? 0 : -16);
    end
    load_phasors();
    exclude[0] = 1'b0;
    exclude[1] = 1'b1;
    exclude_bin = 7'(peak_ref_bin[1]);
    metric_shift = 4'd0;
    run_pass(0, 0, 2047, 2032);
    check_lanes("pass 1, shift 0, peak window left out");

    // shift 15 with small sums: mostly zero metrics, lowest bin among equals
    exclude[1] = 1'b0;
    exclude[0] = 1'b1;
    exclude_bin = 7'd1;
    metric_shift = 4'd15;
    run_pass(1, 0, 2047, 300);
    check_lanes("pass 2, shift 15");

    // saturation: pulses 1 to 15 again on a full bank
    exclude[0] = 1'b0;
    metric_shift = 4'd0;
    for (int i = 0; i < 8; i++) begin
      write_phasor(0, i, 15);
      write_phasor(1, i, -16);
    end
    commit_phasors();
    load_phasors();
    run_pass(1, 0, 2047, 2032);
    run_pass(1, 128, 2047, 2032);
    run_pass(1, 128, 2047, 2032);
    check(bank[0][128] == 24'hFFFFFF, "saturation reached in the reference");
    check_lanes("saturating accumulate");

    // sums at the matched filter's limit, every part -2,032 or 2,032: the
    // widest lane sums, which the tile's 12-bit operands must still carry
    metric_shift = 4'd9;
    run_pass(0, 0, 2047, -2032);
    check_lanes("sums at the limit");

    // every rounding shift over two pulses
    for (int shift = 0; shift < 16; shift++) begin
      metric_shift = 4'(shift);
      run_pass(shift % 2, 0, 255, 2032);
      check_lanes($sformatf("shift %0d", shift));
    end

    // rounding and clamp edges at shifts 0, 1 and 15 (at 15 the clamp lies
    // beyond every lane sum, so only the ties are reached)
    for (int j = 0; j < 3; j++) begin
      write_phasor(0, 2 * j, -16);
      write_phasor(0, 2 * j + 1, 0);
    end
    write_phasor(0, 6, 1);
    write_phasor(0, 7, 0);
    commit_phasors();
    load_phasors();
    run_edges(0, 0);
    run_edges(1, 1);
    run_edges(15, 0);

    // replays: no bank access, y on the chain from the selected lane
    track_select[0] = 1'b1;
    for (int k = 0; k < 16; k++) begin
      logic [103:0] sums;
      sums = random_sums(2032);
      reference(1'b1, 0, 5 + 128 * k, sums);
      broadcast(1'b1, 0, 5 + 128 * k, sums);
      repeat ($urandom_range(20)) @(negedge clk);
    end
    track_select[0] = 1'b0;
    track_select[1] = 1'b1;
    for (int k = 0; k < 4; k++) begin
      logic [103:0] sums;
      sums = random_sums(2032);
      reference(1'b1, 1, 77 + 128 * k, sums);
      broadcast(1'b1, 1, 77 + 128 * k, sums);
      repeat (4) @(negedge clk);
    end
    // an even bin, whose bank write would come a cycle later than an odd one's
    for (int k = 12; k < 16; k++) begin
      logic [103:0] sums;
      sums = random_sums(2032);
      reference(1'b1, 1, 42 + 128 * k, sums);
      broadcast(1'b1, 1, 42 + 128 * k, sums);
      repeat (4) @(negedge clk);
    end
    repeat (12) @(negedge clk);
    track_select[1] = 1'b0;
    check(chain_seen == 24 && chain_expected.size() == 0, $sformatf("%0d chain words seen of 24", chain_seen));
    check_lanes("after replays");

    // clock gate shut: broadcasts are not seen
    clock_enable = 1'b0;
    for (int position = 0; position < 64; position++) begin
      broadcast(1'b0, 0, position, random_sums(2032));
    end
    repeat (12) @(negedge clk);
    clock_enable = 1'b1;
    @(negedge clk);
    check_lanes("clock gate shut");

    // test mode holds the bank enables off
    test_mode = 1'b1;
    run_pass(0, 0, 255, 2032);
    test_mode = 1'b0;
    check_lanes("test mode");

    // memory test port: write ones at word 9, compare ones and then zeros
    @(negedge clk);
    bist_en = 1'b1;
    @(negedge clk);
    bist_men = 1'b1;
    bist_wen = 1'b1;
    bist_addr = 8'd9;
    bist_data = 1'b1;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_ren = 1'b0;
    bist_compare = 1'b1;
    bist_expect = 1'b1;
    @(negedge clk);
    check(!bist_fail[0] && !bist_fail[1], "memory test flags after a matching read");
    bist_expect = 1'b0;
    @(negedge clk);
    bist_compare = 1'b0;
    bist_men = 1'b0;
    @(negedge clk);
    check(bist_fail[0] && bist_fail[1], "memory test flags after a mismatch");
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    bist_en = 1'b0;
    @(negedge clk);
    check(!bist_fail[0] && !bist_fail[1], "memory test flags cleared");
    check(scan_out[0] == 1'b0, "scan_out tied low");

    $display("tdec_lane_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
