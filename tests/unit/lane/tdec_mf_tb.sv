// Unit testbench of tdec_mf against segment sums and half sums computed directly
// A behavioural sample store answers word reads three cycles after they are
// taken, with random refusals in some runs. Passes check every position's sums,
// its order and the pair timing; replays check single positions at every
// alignment, the spill rules and the cycle counts.
module tdec_mf_tb;

  localparam logic [30:0] CODE = 31'h167C6EA1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         pass_start = 1'b0;
  logic         pass_id = 1'b0;
  logic [11:0]  base = '0;
  logic         spill_known = 1'b0;
  logic         spill_continued = 1'b0;
  logic         replay_start = 1'b0;
  logic [10:0]  replay_pos = '0;
  logic         busy;
  logic         done;
  logic         rd_valid;
  logic [9:0]   rd_addr;
  logic         rd_ready = 1'b1;
  logic         rd_data_valid;
  logic [63:0]  rd_data;
  logic         bc_valid;
  logic         bc_replay;
  logic         bc_pass;
  logic [3:0]   bc_pulse;
  logic [6:0]   bc_bin;
  logic [103:0] bc_sum;
  logic [71:0]  bc_half;

  logic [63:0]  store [1024];
  logic [2:0]   granted_q = '0;
  logic [9:0]   granted_address_q [3];
  int           refuse_percent = 0;
  int           cycle = 0;
  int           checks = 0;
  int           errors = 0;
  int           half_checks = 0;

  always #5 clk = !clk;

  tdec_mf u_mf (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .pass_start      (pass_start),
    .pass_id         (pass_id),
    .base            (base),
    .spill_known     (spill_known),
    .spill_continued (spill_continued),
    .replay_start    (replay_start),
    .replay_pos      (replay_pos),
    .busy            (busy),
    .done            (done),
    .rd_valid        (rd_valid),
    .rd_addr         (rd_addr),
    .rd_ready        (rd_ready),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .bc_valid        (bc_valid),
    .bc_replay       (bc_replay),
    .bc_pass         (bc_pass),
    .bc_pulse        (bc_pulse),
    .bc_bin          (bc_bin),
    .bc_sum          (bc_sum),
    .bc_half         (bc_half)
  );

  // sample store: data three cycles after the read is taken
  always @(posedge clk) begin
    cycle++;
    granted_q[0] <= rd_valid && rd_ready;
    granted_address_q[0] <= rd_addr;
    granted_q[1] <= granted_q[0];
    granted_address_q[1] <= granted_address_q[0];
    granted_q[2] <= granted_q[1];
    granted_address_q[2] <= granted_address_q[1];
  end

  assign rd_data_valid = granted_q[2];
  assign rd_data       = granted_q[2] ? store[granted_address_q[2]] : 64'hX;

  always @(negedge clk) begin
    rd_ready <= ($urandom_range(99) >= refuse_percent);
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0d: %s", cycle, message);
      end
    end
  endtask

  // part p (0 I, 1 Q) of window sample i as the line sees it
  function automatic int window_part(input int i, input int p);
    int address = (int'(base) + i) % 4096;
    logic [15:0] sample = store[address / 4][16 * (address % 4) +: 16];
    int value = int'($signed(p == 0 ? sample[15:8] : sample[7:0]));
    if (i >= 2048 && !spill_continued) begin
      return 0;
    end
    return (value < -127) ? -127 : value;
  endfunction

  function automatic logic [103:0] expected_sums(input int n);
    logic [103:0] sums = '0;
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 2; p++) begin
        int total = 0;
        int last = (j == 3) ? 61 : 16 * j + 15;
        for (int k = 16 * j; k <= last; k++) begin
          int chip = CODE[k / 2] ? 1 : -1;
          total += chip * window_part(n + k, p);
        end
        sums[26 * j + 13 * p +: 13] = 13'(total);
      end
    end
    return sums;
  endfunction

  // half sums: the first 8 samples of segments 0 to 2, the segment's chip weights
  function automatic logic [71:0] expected_half(input int n);
    logic [71:0] sums = '0;
    for (int j = 0; j < 3; j++) begin
      for (int p = 0; p < 2; p++) begin
        int total = 0;
        for (int k = 16 * j; k <= 16 * j + 7; k++) begin
          int chip = CODE[k / 2] ? 1 : -1;
          total += chip * window_part(n + k, p);
        end
        sums[24 * j + 12 * p +: 12] = 12'(total);
      end
    end
    return sums;
  endfunction

  task automatic fill_store();
    for (int w = 0; w < 1024; w++) begin
      store[w] = {$urandom, $urandom};
    end
    // some extremes, clipped on entry
    for (int k = 0; k < 64; k++) begin
      store[$urandom_range(1023)][16 * $urandom_range(3) +: 16] = 16'h8080;
      store[$urandom_range(1023)][16 * $urandom_range(3) +: 16] = 16'h7F7F;
    end
  endtask

  // broadcasts of the running operation
  int           seen_count;
  int           seen_position [$];
  int           seen_cycle [$];
  logic [103:0] seen_sums [$];
  logic [71:0]  seen_half [$];
  bit           seen_replay [$];
  bit           seen_pass [$];
  int           done_count;
  int           done_cycle;
  logic [103:0] held_sums;
  logic [71:0]  held_half;
  bit           held_check = 1'b0;

  always @(posedge clk) begin
    if (held_check) begin
      check(bc_sum == held_sums && bc_half == held_half, "broadcast sums held for two cycles");
    end
    held_check = 1'b0;
    if (bc_valid === 1'b1) begin
      seen_position.push_back(128 * int'(bc_pulse) + int'(bc_bin));
      seen_cycle.push_back(cycle);
      seen_sums.push_back(bc_sum);
      seen_half.push_back(bc_half);
      seen_replay.push_back(bc_replay);
      seen_pass.push_back(bc_pass);
      held_sums = bc_sum;
      held_half = bc_half;
      held_check = 1'b1;
    end
    if (done === 1'b1) begin
      done_count++;
      done_cycle = cycle;
    end
  end

  task automatic clear_seen();
    seen_position.delete();
    seen_cycle.delete();
    seen_sums.delete();
    seen_half.delete();
    seen_replay.delete();
    seen_pass.delete();
    done_count = 0;
  endtask

  // one pass; the continuation decision comes spill_delay cycles after the start
  task automatic run_pass(input int window_base, input bit id, input bit continued, input int spill_delay, input string label);
    int start_cycle;
    int mismatches = 0;
    int pair_faults = 0;
    clear_seen();
    @(negedge clk);
    base = 12'(window_base);
    pass_id = id;
    spill_known = 1'b0;
    spill_continued = continued;
    pass_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    pass_start = 1'b0;
    fork
      begin
        repeat (spill_delay) @(negedge clk);
        spill_known = 1'b1;
      end
      begin
        while (done_count == 0 && cycle - start_cycle < 20000) begin
          @(negedge clk);
        end
      end
    join
    repeat (3) @(negedge clk);
    check(seen_position.size() == 2048, $sformatf("%s: %0d positions broadcast", label, seen_position.size()));
    for (int n = 0; n < seen_position.size(); n++) begin
      if (seen_position[n] != n || seen_replay[n] || seen_pass[n] != id || seen_sums[n] != expected_sums(n)
          || seen_half[n] != expected_half(n)) begin
        mismatches++;
        if (mismatches <= 3) begin
          $display("  %s: broadcast %0d is position %0d, sums %h, half sums %h, expected %h %h", label, n,
                   seen_position[n], seen_sums[n], seen_half[n], expected_sums(n), expected_half(n));
        end
      end
      half_checks++;
      if (n % 2 == 1 && seen_cycle[n] - seen_cycle[n-1] != 2) begin
        pair_faults++;
      end
      if (n % 2 == 0 && n > 0 && seen_cycle[n] - seen_cycle[n-2] < 4) begin
        pair_faults++;
      end
    end
    check(mismatches == 0, $sformatf("%s: %0d broadcasts wrong", label, mismatches));
    check(pair_faults == 0, $sformatf("%s: %0d pair timing faults", label, pair_faults));
    check(done_count == 1 && done_cycle == seen_cycle[seen_cycle.size() - 1] + 1, $sformatf("%s: done", label));
    check(!busy, $sformatf("%s: idle after done", label));
    $display("  %s: %0d cycles from start to done", label, done_cycle - start_cycle);
  endtask

  task automatic run_replay(input int position, output int cycles);
    int start_cycle;
    clear_seen();
    @(negedge clk);
    replay_pos = 11'(position);
    replay_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    replay_start = 1'b0;
    while (done_count == 0 && cycle - start_cycle < 200) begin
      @(negedge clk);
    end
    cycles = done_cycle - start_cycle;
    check(seen_position.size() == 1 && seen_position[0] == position && seen_replay[0]
          && seen_sums[0] == expected_sums(position) && seen_half[0] == expected_half(position),
          $sformatf("replay of position %0d: %0d broadcasts", position, seen_position.size()));
    half_checks++;
    check(done_count == 1 && done_cycle == seen_cycle[0] + 1, $sformatf("replay of position %0d: done", position));
  endtask

  initial begin
    int cycles;
    int most = 0;
    fill_store();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run_pass(1024, 1'b0, 1'b1, 10, "pass, continued, store always ready");
    run_pass(4092, 1'b1, 1'b0, 10, "pass wrapping the store, spill zero");
    run_pass(2048, 1'b0, 1'b1, 4300, "pass waiting for the spill decision");
    run_pass(3000, 1'b1, 1'b0, 4300, "pass waiting for a zero spill");
    refuse_percent = 30;
    run_pass(512, 1'b0, 1'b1, 3000, "pass with refused reads");
    refuse_percent = 0;

    // replays at every alignment, at both ends and in the spill
    base = 12'd3072;
    spill_continued = 1'b1;
    for (int k = 0; k < 40; k++) begin
      int position;
      position = (k < 8) ? k : (k < 16) ? 2040 + k - 8 : $urandom_range(2047);
      run_replay(position, cycles);
      most = (cycles > most) ? cycles : most;
    end
    $display("  replays: at most %0d cycles from start to done", most);
    spill_continued = 1'b0;
    refuse_percent = 30;
    for (int k = 0; k < 20; k++) begin
      run_replay(1980 + k * 3, cycles);
    end
    refuse_percent = 0;

    $display("tdec_mf_tb: %0d checks, %0d errors; half sums compared at %0d broadcasts", checks, errors, half_checks);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
