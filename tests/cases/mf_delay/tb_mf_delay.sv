// Matched filter against its form before the segment-sum register. Both take
// the same random stimulus: pass and replay starts (refused ones too), spill
// waits, read refusals, test_enable and resets in mid-pass. The broadcast and
// done of tdec_mf must equal the reference's one cycle earlier, and busy,
// rd_valid and rd_addr must equal the reference's in the same cycle.
// The reference has no half sums; the lane unit bench checks bc_half.
`timescale 1ns/1ps
module tb_mf_delay;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         pass_start = 1'b0;
  logic         pass_id = 1'b0;
  logic [11:0]  base = '0;
  logic         spill_known = 1'b0;
  logic         spill_continued = 1'b0;
  logic         replay_start = 1'b0;
  logic [10:0]  replay_pos = '0;
  logic         rd_ready = 1'b1;
  logic         rd_data_valid;
  logic [63:0]  rd_data;

  // outputs of the reference (r_) and the design (d_)
  logic         r_busy, d_busy;
  logic         r_done, d_done;
  logic         r_rd_valid, d_rd_valid;
  logic [9:0]   r_rd_addr, d_rd_addr;
  logic         r_bc_valid, d_bc_valid;
  logic         r_bc_replay, d_bc_replay;
  logic         r_bc_pass, d_bc_pass;
  logic [3:0]   r_bc_pulse, d_bc_pulse;
  logic [6:0]   r_bc_bin, d_bc_bin;
  logic [103:0] r_bc_sum, d_bc_sum;

  always #5 clk = !clk;

  tdec_mf_reference u_reference (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .pass_start      (pass_start),
    .pass_id         (pass_id),
    .base            (base),
    .spill_known     (spill_known),
    .spill_continued (spill_continued),
    .replay_start    (replay_start),
    .replay_pos      (replay_pos),
    .busy            (r_busy),
    .done            (r_done),
    .rd_valid        (r_rd_valid),
    .rd_addr         (r_rd_addr),
    .rd_ready        (rd_ready),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .bc_valid        (r_bc_valid),
    .bc_replay       (r_bc_replay),
    .bc_pass         (r_bc_pass),
    .bc_pulse        (r_bc_pulse),
    .bc_bin          (r_bc_bin),
    .bc_sum          (r_bc_sum)
  );

  tdec_mf u_design (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .pass_start      (pass_start),
    .pass_id         (pass_id),
    .base            (base),
    .spill_known     (spill_known),
    .spill_continued (spill_continued),
    .replay_start    (replay_start),
    .replay_pos      (replay_pos),
    .busy            (d_busy),
    .done            (d_done),
    .rd_valid        (d_rd_valid),
    .rd_addr         (d_rd_addr),
    .rd_ready        (rd_ready),
    .rd_data_valid   (rd_data_valid),
    .rd_data         (rd_data),
    .bc_valid        (d_bc_valid),
    .bc_replay       (d_bc_replay),
    .bc_pass         (d_bc_pass),
    .bc_pulse        (d_bc_pulse),
    .bc_bin          (d_bc_bin),
    .bc_sum          (d_bc_sum),
    .bc_half         ()
  );

  // sample store, answering the reference's reads three cycles after the grant
  logic [63:0] store [1024];
  logic [2:0]  granted_q = '0;
  logic [9:0]  granted_address_q [3];

  always @(posedge clk) begin
    granted_q[0]         <= r_rd_valid && rd_ready;
    granted_address_q[0] <= r_rd_addr;
    granted_q[1]         <= granted_q[0];
    granted_address_q[1] <= granted_address_q[0];
    granted_q[2]         <= granted_q[1];
    granted_address_q[2] <= granted_address_q[1];
  end

  assign rd_data_valid = granted_q[2];
  assign rd_data       = granted_q[2] ? store[granted_address_q[2]] : 64'hX;

  // counts
  int cycles = 0;
  int compared = 0;
  int broadcasts = 0;
  int pass_broadcasts = 0;
  int replay_broadcasts = 0;
  int dones = 0;
  int passes = 0;
  int replays = 0;
  int refused = 0;
  int back_to_back = 0;
  int both_starts = 0;
  int spill_wait_cycles = 0;
  int read_refusals = 0;
  int resets = 0;
  int busy_resets = 0;
  int test_cycles = 0;
  int held_over_reset = 0;
  int cut_broadcasts = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH cycle %0d: %s", cycles, message);
    end
  endtask

  // comparison, in the middle of each cycle
  logic         previous_valid = 1'b0;
  logic         p_done, p_bc_valid, p_bc_replay, p_bc_pass;
  logic [3:0]   p_bc_pulse;
  logic [6:0]   p_bc_bin;
  logic [103:0] p_bc_sum;
  bit           after_reset = 1'b0;
  bit           in_reset = 1'b1;

  always @(negedge clk) begin
    cycles++;
    if (d_busy !== r_busy) fail($sformatf("busy %b, reference %b", d_busy, r_busy));
    if (d_rd_valid !== r_rd_valid) fail($sformatf("rd_valid %b, reference %b", d_rd_valid, r_rd_valid));
    if (d_rd_addr !== r_rd_addr) fail($sformatf("rd_addr %h, reference %h", d_rd_addr, r_rd_addr));
    if (!rst_n) begin
      // the reference loaded a broadcast on the edge before the reset, and the
      // design, a cycle behind, never loads it
      if (!in_reset && previous_valid
          && {r_bc_replay, r_bc_pulse, r_bc_bin, r_bc_sum} !== {p_bc_replay, p_bc_pulse, p_bc_bin, p_bc_sum}) begin
        after_reset = 1'b1;
        cut_broadcasts++;
      end
      if (d_bc_valid !== 1'b0 || d_done !== 1'b0) fail("bc_valid or done set in reset");
    end else if (previous_valid) begin
      compared++;
      if (d_bc_valid !== p_bc_valid) fail($sformatf("bc_valid %b, reference a cycle before %b", d_bc_valid, p_bc_valid));
      if (d_done !== p_done) fail($sformatf("done %b, reference a cycle before %b", d_done, p_done));
      if (d_bc_valid === 1'b1) begin
        after_reset = 1'b0;
        broadcasts++;
        if (d_bc_replay) replay_broadcasts++;
        else pass_broadcasts++;
      end
      if (d_done === 1'b1) dones++;
    end
    // bc_pass has no reset, nor has the flop before it
    if (previous_valid && d_bc_pass !== p_bc_pass) fail($sformatf("bc_pass %b, reference a cycle before %b", d_bc_pass, p_bc_pass));
    // A reset drops a broadcast still in the design's pipeline, so the tag and
    // sums may then differ up to the next broadcast, while bc_valid is low.
    if (previous_valid && rst_n) begin
      if ({d_bc_replay, d_bc_pulse, d_bc_bin, d_bc_sum} !== {p_bc_replay, p_bc_pulse, p_bc_bin, p_bc_sum}) begin
        if (after_reset && d_bc_valid !== 1'b1) begin
          held_over_reset++;
        end else begin
          fail($sformatf("broadcast %b %h %h %h, reference a cycle before %b %h %h %h",
                         d_bc_replay, d_bc_pulse, d_bc_bin, d_bc_sum, p_bc_replay, p_bc_pulse, p_bc_bin, p_bc_sum));
        end
      end
    end
    previous_valid = 1'b1;
    in_reset       = !rst_n;
    p_done         = r_done;
    p_bc_valid     = r_bc_valid;
    p_bc_replay    = r_bc_replay;
    p_bc_pass      = r_bc_pass;
    p_bc_pulse     = r_bc_pulse;
    p_bc_bin       = r_bc_bin;
    p_bc_sum       = r_bc_sum;
  end

  // stimulus, 1 ns after each rising edge
  int  seed = 1;
  int  length = 200000;
  int  refuse_percent = 0;
  int  spill_at = 0;
  int  reset_left = 0;
  int  hold_start = 0;
  bit  busy_before = 1'b0;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", length)) length = 200000;
    void'($urandom(seed));
    for (int w = 0; w < 1024; w++) begin
      store[w] = {$urandom, $urandom};
    end
    for (int k = 0; k < 64; k++) begin
      store[$urandom_range(1023)][16 * $urandom_range(3) +: 16] = 16'h8080;
    end

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    while (cycles < length) begin
      @(posedge clk);
      #1;
      pass_start   = 1'b0;
      replay_start = 1'b0;
      test_enable  = 1'b0;

      // read refusals, a new rate now and then
      if ($urandom_range(4999) == 0) begin
        case ($urandom_range(3))
          0: refuse_percent = 0;
          1: refuse_percent = 10;
          2: refuse_percent = 50;
          3: refuse_percent = 90;
        endcase
      end
      rd_ready = ($urandom_range(99) >= refuse_percent);
      if (!rd_ready) read_refusals++;

      // spill decision, late in some passes
      if (spill_at > 0) begin
        spill_at--;
        if (spill_at == 0) begin
          spill_known     = 1'b1;
          spill_continued = $urandom_range(1);
        end
      end
      if (!spill_known && r_busy && u_reference.pass_mode_q) spill_wait_cycles++;

      // resets: asserted at a random point of the cycle, released after the edge
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) rst_n = 1'b1;
      end else if ($urandom_range(r_busy ? 19999 : 59999) == 0) begin
        resets++;
        if (r_busy) busy_resets++;
        reset_left = $urandom_range(1, 4);
        #($urandom_range(0, 3));
        rst_n = 1'b0;
      end

      // test_enable opens the delay line's column gates
      if ($urandom_range(1999) == 0) begin
        test_enable = 1'b1;
        test_cycles++;
      end

      // starts
      if (hold_start > 0) begin
        hold_start--;
        pass_start = 1'b1;
      end else if (!r_busy && busy_before && $urandom_range(1)) begin
        back_to_back++;
        if ($urandom_range(15) == 0) begin
          pass_start = 1'b1;
        end else begin
          replay_start = 1'b1;
        end
      end else if (!r_busy && $urandom_range(39) == 0) begin
        if ($urandom_range(15) == 0) begin
          pass_start = 1'b1;
          if ($urandom_range(3) == 0) hold_start = $urandom_range(1, 6000);
        end else begin
          replay_start = 1'b1;
        end
        if ($urandom_range(15) == 0) begin
          pass_start   = 1'b1;
          replay_start = 1'b1;
          both_starts++;
        end
      end else if (r_busy && $urandom_range(299) == 0) begin
        pass_start   = $urandom_range(1);
        replay_start = !pass_start;
        refused++;
      end
      if (pass_start || replay_start) begin
        pass_id    = $urandom_range(1);
        base       = 12'($urandom);
        replay_pos = 11'($urandom);
      end
      if (pass_start && !r_busy) begin
        passes++;
        if ($urandom_range(1)) begin
          spill_known = 1'b0;
          spill_at    = $urandom_range(1, 6000);
        end
      end
      if (replay_start && !pass_start && !r_busy) replays++;
      busy_before = r_busy;
    end

    $display("cycles %0d, compared %0d, broadcasts %0d (pass %0d, replay %0d), done %0d",
             cycles, compared, broadcasts, pass_broadcasts, replay_broadcasts, dones);
    $display("passes %0d, replays %0d, refused starts %0d, back-to-back starts %0d, pass and replay together %0d",
             passes, replays, refused, back_to_back, both_starts);
    $display("spill-wait cycles %0d, read refusals %0d, resets %0d (%0d while busy), test_enable cycles %0d",
             spill_wait_cycles, read_refusals, resets, busy_resets, test_cycles);
    $display("broadcasts cut by a reset %0d, tag and sum cycles held over a reset %0d", cut_broadcasts, held_over_reset);
    if (errors == 0 && broadcasts > 0 && dones > 0) begin
      $display("MF_DELAY PASS");
    end else begin
      $display("MF_DELAY FAIL, %0d mismatches", errors);
    end
    $finish;
  end

endmodule
