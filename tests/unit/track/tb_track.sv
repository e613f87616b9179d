// Tracker bench: a matched-filter and tracking-chain stand-in replays each case's pulses.
// With +extra, each case also gets a 17th broadcast (with a matched-filter done) and a
// 17th chain word after the 16th, before the tracker's done; by the specification
// (Unit interfaces, Tracker) it takes only the first 16 of each, so its results and its
// 16 replay requests stay those of the case. After the done it waits for the alias
// step and checks the lane move, theta_f, delta_c, the amplitude and the phases at
// the head against the reference model's. Build with LANES as in the cases' header.
// Prints BENCH PASS or BENCH FAIL last.
`timescale 1ns / 1ps

module tb_track #(
  parameter int LANES = 8
);

  localparam int RECORD    = 36;
  localparam int MAX_CASES = 2000;
  // the alias step ends within 2 CORDIC runs, LANES search cycles and the
  // amplitude's 9 steps after the done
  localparam int ALIAS_WAIT = 120;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         start;
  logic [6:0]   bin;
  logic [4:0]   lane_offset;
  logic [15:0]  dphi;
  logic [2:0]   gain;
  logic         replay_start;
  logic [10:0]  replay_pos;
  logic         replay_done;
  logic         bc_valid;
  logic [103:0] bc_sum;
  logic [71:0]  bc_half;
  logic         chain_valid;
  logic [37:0]  chain_data;
  logic         done;
  logic [127:0] soft_values;
  logic         half_turn;
  logic [15:0]  theta_f;
  logic [18:0]  delta_c;
  logic [255:0] phase;
  logic [15:0]  phase_head;
  logic         phase_advance;
  logic [7:0]   shared_index;
  logic [7:0]   shared_cosine;
  logic [17:0]  shared_product;
  logic [17:0]  expected_product;
  logic [7:0]   reference_cosine;
  logic [7:0]   reference_sine;
  logic [7:0]   amplitude;
  logic         lane_move;
  logic [4:0]   lane_move_by;
  logic [9:0]   image_at;

  logic [255:0] vectors [RECORD * MAX_CASES];

  tdec_track #(
    .LANES (LANES)
  ) dut (.*);

  // the table the canceller reads through the idle tracker
  tdec_trig_rom u_reference (
    .index  (shared_index),
    .cosine (reference_cosine),
    .sine   (reference_sine)
  );

  always #5 clk = ~clk;

  // stand-in state
  int          cycle;
  int          base;
  int          chain_latency;
  int          broadcast_at;
  int          done_at;
  int          chain_at [16];
  int          extra;
  int          extra_at;
  int          extra_chain_at;
  logic        extra_bc_given;
  logic        extra_chain_given;
  logic [3:0]  replay_pulse;
  int          replays_seen;
  int          errors;
  int          moves_seen;
  logic [4:0]  moved_by;
  logic [15:0] correction;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // matched filter: one broadcast 17 to 26 cycles after each replay request, done 0 to 2 cycles later
  always @(posedge clk) begin
    bc_valid    <= 1'b0;
    replay_done <= 1'b0;
    chain_valid <= 1'b0;
    bc_sum      <= 104'({$urandom, $urandom, $urandom, $urandom});
    bc_half     <= 72'({$urandom, $urandom, $urandom});
    chain_data  <= 38'({$urandom, $urandom});
    if (replay_start) begin
      if (replay_pos != {replays_seen[3:0], vectors[base][6:0]} || broadcast_at >= 0) begin
        $display("ERROR replay %0d at position %0d", replays_seen, replay_pos);
        errors <= errors + 1;
      end
      replay_pulse <= replay_pos[10:7];
      replays_seen <= replays_seen + 1;
      broadcast_at <= cycle + $urandom_range(17, 26);
    end
    if (cycle == broadcast_at) begin
      int delay;
      delay                  = $urandom_range(0, 2);
      bc_valid               <= 1'b1;
      bc_sum                 <= vectors[base + 1 + int'(replay_pulse)][103:0];
      bc_half                <= vectors[base + 1 + int'(replay_pulse)][175:104];
      replay_done            <= (delay == 0);
      done_at                <= cycle + delay;
      chain_at[replay_pulse] <= cycle + chain_latency;
      broadcast_at           <= -1;
      if (extra != 0 && replay_pulse == 4'd15) begin
        extra_at       <= cycle + $urandom_range(1, 12);
        extra_chain_at <= cycle + chain_latency + $urandom_range(1, 8);
      end
    end
    // the 17th broadcast, with random sums, and the 17th chain word
    if (cycle == extra_at) begin
      bc_valid       <= 1'b1;
      replay_done    <= 1'b1;
      extra_bc_given <= 1'b1;
    end
    if (cycle == extra_chain_at) begin
      chain_valid       <= 1'b1;
      extra_chain_given <= 1'b1;
    end
    if (cycle == done_at && cycle != broadcast_at) begin
      replay_done <= 1'b1;
    end
    for (int k = 0; k < 16; k++) begin
      if (cycle == chain_at[k]) begin
        chain_valid <= 1'b1;
        chain_data  <= vectors[base + 17 + k][37:0];
      end
    end
  end

  // lane moves: as the block's peak moves its lane, the offset follows on the same edge,
  // so the amplitude's product runs again with the new lane's K
  always @(posedge clk) begin
    if (start) begin
      moves_seen <= 0;
    end else if (lane_move) begin
      moves_seen  <= moves_seen + 1;
      moved_by    <= lane_move_by;
      lane_offset <= lane_offset + 5'(2 * lane_move_by);
    end
  end

  initial begin
    string path;
    int    cases;
    int    failures;
    int    longest;
    int    started;
    int    moves;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases");
    end
    extra = $test$plusargs("extra") ? 1 : 0;
    $readmemh(path, vectors, 0, RECORD * cases - 1);
    failures     = 0;
    moves        = 0;
    longest      = 0;
    errors       = 0;
    cycle        = 0;
    broadcast_at = -1;
    done_at      = -1;
    extra_at       = -1;
    extra_chain_at = -1;
    extra_bc_given    = 1'b0;
    extra_chain_given = 1'b0;
    base         = 0;
    for (int k = 0; k < 16; k++) begin
      chain_at[k] = -1;
    end
    rst_n         = 1'b0;
    start         = 1'b0;
    phase_advance = 1'b0;
    shared_index  = 8'd0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      base          = c * RECORD;
      chain_latency = int'(vectors[base][38:31]);
      if (int'(vectors[base][42:39]) != LANES) begin
        $display("ERROR case %0d: made for LANES %0d, bench built with LANES %0d", c, vectors[base][42:39], LANES);
        $display("BENCH FAIL");
        $finish;
      end
      replays_seen  = 0;
      extra_bc_given    = 1'b0;
      extra_chain_given = 1'b0;
      for (int k = 0; k < 16; k++) begin
        chain_at[k] = -1;
      end
      bin         <= vectors[base][6:0];
      lane_offset <= vectors[base][11:7];
      dphi        <= vectors[base][27:12];
      gain        <= vectors[base][30:28];
      start       <= 1'b1;
      @(posedge clk);
      start   <= 1'b0;
      bin     <= 7'($urandom);
      started = cycle;
      fork
        begin
          wait (done === 1'b1);
        end
        begin
          repeat (3000) @(posedge clk);
          if (extra != 0) begin
            $display("ERROR case %0d: no done in 3,000 cycles after the start (17th broadcast given %b, 17th chain word %b)",
                     c, extra_bc_given, extra_chain_given);
          end else begin
            $display("ERROR case %0d: no done in 3,000 cycles after the start", c);
          end
          $display("FAIL tdec_track");
          $display("BENCH FAIL");
          $finish;
        end
      join_any
      disable fork;
      if (cycle - started > longest) begin
        longest = cycle - started;
      end
      if (extra != 0 && !(extra_bc_given && extra_chain_given)) begin
        // the done came before the 17th broadcast or chain word: the case does not test them
        $display("ERROR case %0d: done before the 17th broadcast (given %b) and chain word (given %b)", c,
                 extra_bc_given, extra_chain_given);
        errors <= errors + 1;
      end
      if (soft_values !== vectors[base + 33][127:0] || phase !== vectors[base + 34]
          || half_turn !== vectors[base + 35][0] || theta_f !== vectors[base + 35][16:1]
          || amplitude !== vectors[base + 35][24:17] || delta_c !== vectors[base + 35][43:25]
          || replays_seen != 16) begin
        failures++;
        if (failures <= 5) begin
          $display("FAIL case %0d", c);
          if (replays_seen != 16) begin
            $display("  %0d replays asked, expected 16", replays_seen);
          end
          $display("  soft      %h expected %h", soft_values, vectors[base + 33][127:0]);
          $display("  phase     %h expected %h", phase, vectors[base + 34]);
          $display("  half_turn %0d theta_f %h amplitude %0d delta_c %h expected %0d %h %0d %h", half_turn, theta_f,
                   amplitude, delta_c, vectors[base + 35][0], vectors[base + 35][16:1], vectors[base + 35][24:17],
                   vectors[base + 35][43:25]);
        end
      end
      // the alias step: the model's lane move, residuals, amplitude and phase correction
      repeat (ALIAS_WAIT) @(posedge clk);
      correction = vectors[base + 35][107:92];
      if (theta_f !== vectors[base + 35][59:44] || amplitude !== vectors[base + 35][67:60]
          || delta_c !== vectors[base + 35][86:68]
          || moves_seen != ((vectors[base + 35][91:87] != 5'd0) ? 1 : 0)
          || (moves_seen != 0 && moved_by !== vectors[base + 35][91:87])) begin
        failures++;
        if (failures <= 5) begin
          $display("FAIL case %0d after the alias step", c);
          $display("  moves %0d by %0d, theta_f %h amplitude %0d delta_c %h expected by %0d, %h %0d %h", moves_seen,
                   $signed(moved_by), theta_f, amplitude, delta_c, $signed(vectors[base + 35][91:87]),
                   vectors[base + 35][59:44], vectors[base + 35][67:60], vectors[base + 35][86:68]);
        end
      end
      if (vectors[base + 35][91:87] != 5'd0) begin
        moves++;
      end
      // the canceller's reading: each phase at the head in turn, less the correction, and
      // the store in order after 16 turns (driven and read at the falling edge), and the
      // shared table, once the tracker is idle
      repeat ($urandom_range(1, 3)) @(posedge clk);
      for (int k = 0; k < 16; k++) begin
        @(negedge clk);
        if (phase_head !== 16'(vectors[base + 34][16*k +: 16] - correction)) begin
          errors <= errors + 1;
          $display("ERROR case %0d: phase_head %h after %0d turns, expected %h", c, phase_head, k,
                   16'(vectors[base + 34][16*k +: 16] - correction));
        end
        // the index has been held for two edges: A SIN[i] is in the product register
        expected_product = 18'(signed'({1'b0, amplitude}) * signed'({reference_sine[7], reference_sine}));
        if (shared_cosine !== reference_cosine || (k != 0 && shared_product !== expected_product)) begin
          errors <= errors + 1;
          $display("ERROR case %0d: shared table at index %0d gives %h, product %h, expected %h %h", c, shared_index,
                   shared_cosine, shared_product, reference_cosine, expected_product);
        end
        phase_advance = 1'b1;
        shared_index  = 8'($urandom);
        @(negedge clk);
        phase_advance = 1'b0;
        repeat ($urandom_range(0, 2)) @(negedge clk);
      end
      @(negedge clk);
      if (soft_values !== vectors[base + 33][127:0] || phase !== vectors[base + 34]) begin
        errors <= errors + 1;
        $display("ERROR case %0d: pulse store out of order after 16 turns", c);
      end
      @(posedge clk);
      repeat ($urandom_range(0, 5)) @(posedge clk);
    end
    if (extra != 0) begin
      $display("track at LANES %0d, a 17th broadcast and chain word in each case: %0d cases (%0d with a lane move), %0d failed, %0d protocol errors, longest %0d cycles",
               LANES, cases, moves, failures, errors, longest);
    end else begin
      $display("track at LANES %0d: %0d cases (%0d with a lane move), %0d failed, %0d protocol errors, longest %0d cycles",
               LANES, cases, moves, failures, errors, longest);
    end
    if (failures == 0 && errors == 0) begin
      $display("PASS tdec_track");
      $display("BENCH PASS");
    end else begin
      $display("FAIL tdec_track");
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
