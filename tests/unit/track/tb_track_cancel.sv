// Tracker and canceller bench: the canceller reads the tracker's pulse store, table and
// multiplier, wired as in the block. Each case is tracked, then cancelled from a
// behavioural sample store, and the amplitude, the tracker's results and every store
// word are compared with ref.py. The cases' half sums keep the tag in its lane (the
// reference model's alias step), as the canceller starts at the tracker's done. Prints
// BENCH PASS or BENCH FAIL last.
`timescale 1ns / 1ps

module tb_track_cancel;

  localparam int RECORD    = 2085;
  localparam int MAX_CASES = 16;

  logic         clk = 1'b0;
  logic         rst_n;

  // tracker
  logic         track_start;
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
  logic         track_done;
  logic [127:0] soft_values;
  logic         half_turn;
  logic [15:0]  theta_f;
  logic [18:0]  delta_c;
  logic [255:0] phase;
  logic [15:0]  pulse_phase;
  logic         phase_advance;
  logic [7:0]   amplitude;
  logic [7:0]   table_index;
  logic [7:0]   table_cosine;
  logic [17:0]  sine_product;

  // canceller
  logic         cancel_start;
  logic [11:0]  base;
  logic         continued;
  logic         best_half_turn;
  logic         best_sign;
  logic [15:0]  best_code;
  logic         rd_valid;
  logic [9:0]   rd_addr;
  logic         rd_ready;
  logic         rd_data_valid;
  logic [63:0]  rd_data;
  logic         wr_valid;
  logic [9:0]   wr_addr;
  logic [63:0]  wr_data;
  logic [3:0]   wr_mask;
  logic         wr_ready;
  logic         cancel_done;

  logic [255:0] vectors [RECORD * MAX_CASES];
  logic [63:0]  store [1024];
  int           reads [1024];
  int           writes [1024];
  int           ready_percent;
  int           cycle;
  int           errors;

  tdec_track u_track (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (track_start),
    .bin           (bin),
    .lane_offset   (lane_offset),
    .dphi          (dphi),
    .gain          (gain),
    .replay_start  (replay_start),
    .replay_pos    (replay_pos),
    .replay_done   (replay_done),
    .bc_valid      (bc_valid),
    .bc_sum        (bc_sum),
    .bc_half       (bc_half),
    .chain_valid   (chain_valid),
    .chain_data    (chain_data),
    .done          (track_done),
    .soft_values   (soft_values),
    .half_turn     (half_turn),
    .theta_f       (theta_f),
    .delta_c       (delta_c),
    .phase         (phase),
    .phase_head    (pulse_phase),
    .phase_advance (phase_advance),
    .amplitude     (amplitude),
    .shared_index  (table_index),
    .shared_cosine (table_cosine),
    .shared_product(sine_product)
  );

  tdec_cancel u_cancel (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (cancel_start),
    .base          (base),
    .bin           (bin),
    .continued     (continued),
    .lane_offset   (lane_offset),
    .dphi          (dphi),
    .theta_f       (theta_f),
    .delta_c       (delta_c),
    .half_turn     (best_half_turn),
    .sign          (best_sign),
    .code          (best_code),
    .pulse_phase   (pulse_phase),
    .phase_advance (phase_advance),
    .amplitude     (amplitude),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_ready      (rd_ready),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_mask       (wr_mask),
    .wr_ready      (wr_ready),
    .done          (cancel_done),
    .table_index   (table_index),
    .table_cosine  (table_cosine),
    .sine_product  (sine_product)
  );

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // matched filter and tracking chain: a broadcast 17 to 26 cycles after each replay
  // request with its done, and the chain word chain_latency cycles after the broadcast
  int          record_base;
  int          chain_latency;
  int          broadcast_at;
  int          chain_at [16];
  logic [3:0]  replay_pulse;
  int          replays_seen;

  always @(posedge clk) begin
    bc_valid    <= 1'b0;
    replay_done <= 1'b0;
    chain_valid <= 1'b0;
    bc_sum      <= 104'({$urandom, $urandom, $urandom, $urandom});
    bc_half     <= 72'({$urandom, $urandom, $urandom});
    chain_data  <= 38'({$urandom, $urandom});
    if (replay_start) begin
      replay_pulse <= replay_pos[10:7];
      replays_seen <= replays_seen + 1;
      broadcast_at <= cycle + $urandom_range(17, 26);
    end
    if (cycle == broadcast_at) begin
      bc_valid               <= 1'b1;
      bc_sum                 <= vectors[record_base + 1 + int'(replay_pulse)][103:0];
      bc_half                <= vectors[record_base + 1 + int'(replay_pulse)][175:104];
      replay_done            <= 1'b1;
      chain_at[replay_pulse] <= cycle + chain_latency;
      broadcast_at           <= -1;
    end
    for (int k = 0; k < 16; k++) begin
      if (cycle == chain_at[k]) begin
        chain_valid <= 1'b1;
        chain_data  <= vectors[record_base + 17 + k][37:0];
      end
    end
  end

  // sample store: a write takes the port first, and a read in the same cycle is
  // sometimes refused, as on one macro
  logic read_random;
  logic conflict_random;
  logic granted;
  logic granted_2;
  logic [63:0] granted_data;
  logic [63:0] granted_data_2;

  assign rd_ready = read_random && !(wr_valid && wr_ready && conflict_random);

  always @(posedge clk) begin
    read_random     <= ($urandom_range(0, 99) < ready_percent);
    conflict_random <= ($urandom_range(0, 1) == 1);
    wr_ready        <= ($urandom_range(0, 99) < ready_percent);
    granted         <= rd_valid && rd_ready;
    granted_data    <= store[rd_addr];
    granted_2       <= granted;
    granted_data_2  <= granted_data;
    rd_data_valid   <= granted_2;
    rd_data         <= granted_2 ? granted_data_2 : {$urandom, $urandom};
    if (rd_valid && rd_ready) begin
      if (writes[rd_addr] != 0 || reads[rd_addr] != 0) begin
        $display("ERROR word %0d read again", rd_addr);
        errors <= errors + 1;
      end
      reads[rd_addr] <= reads[rd_addr] + 1;
    end
    if (wr_valid && wr_ready) begin
      if (reads[wr_addr] != 1 || writes[wr_addr] != 0 || wr_mask == 4'd0) begin
        $display("ERROR word %0d written with mask %b without one read", wr_addr, wr_mask);
        errors <= errors + 1;
      end
      writes[wr_addr] <= writes[wr_addr] + 1;
      for (int q = 0; q < 4; q++) begin
        if (wr_mask[q]) begin
          store[wr_addr][16*q +: 16] <= wr_data[16*q +: 16];
        end
      end
    end
  end

  // a unit's done, or the end of the run after 5,000 cycles
  task automatic wait_done(input int c, input bit cancelling);
    fork
      begin
        if (cancelling) begin
          wait (cancel_done === 1'b1);
        end else begin
          wait (track_done === 1'b1);
        end
      end
      begin
        repeat (5000) @(posedge clk);
        $display("ERROR case %0d: no %s done in 5,000 cycles", c, cancelling ? "cancel" : "track");
        $display("BENCH FAIL");
        $finish;
      end
    join_any
    disable fork;
  endtask

  initial begin
    string path;
    int    cases;
    int    failures;
    int    wrong;
    int    b;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    if (!$value$plusargs("cases=%d", cases)) begin
      $fatal(1, "no +cases");
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    $readmemh(path, vectors, 0, RECORD * cases - 1);
    failures     = 0;
    errors       = 0;
    cycle        = 0;
    broadcast_at = -1;
    for (int k = 0; k < 16; k++) begin
      chain_at[k] = -1;
    end
    rst_n        = 1'b0;
    track_start  = 1'b0;
    cancel_start = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      b = c * RECORD;
      record_base   = b;
      chain_latency = int'(vectors[b][38:31]);
      replays_seen  = 0;
      for (int k = 0; k < 16; k++) begin
        chain_at[k] = -1;
      end
      for (int w = 0; w < 1024; w++) begin
        store[w]  = vectors[b + 37 + w][63:0];
        reads[w]  = 0;
        writes[w] = 0;
      end

      // track
      bin         <= vectors[b][6:0];
      lane_offset <= vectors[b][11:7];
      dphi        <= vectors[b][27:12];
      gain        <= vectors[b][30:28];
      track_start <= 1'b1;
      @(posedge clk);
      track_start <= 1'b0;
      wait_done(c, 1'b0);
      @(posedge clk);
      if (amplitude !== vectors[b + 35][24:17]) begin
        errors <= errors + 1;
        $display("ERROR case %0d: amplitude %0d, expected %0d", c, amplitude, vectors[b + 35][24:17]);
      end
      if (soft_values !== vectors[b + 33][127:0] || phase !== vectors[b + 34]
          || half_turn !== vectors[b + 35][0] || theta_f !== vectors[b + 35][16:1]
          || delta_c !== vectors[b + 35][43:25] || replays_seen != 16) begin
        errors <= errors + 1;
        $display("ERROR case %0d: tracker results differ from the reference", c);
      end

      // cancel with the tracker's results and the case's codeword
      base           <= vectors[b + 36][11:0];
      continued      <= vectors[b + 36][12];
      best_half_turn <= vectors[b + 36][13];
      best_sign      <= vectors[b + 36][14];
      best_code      <= vectors[b + 36][30:15];
      repeat ($urandom_range(1, 3)) @(posedge clk);
      cancel_start <= 1'b1;
      @(posedge clk);
      cancel_start <= 1'b0;
      wait_done(c, 1'b1);
      @(posedge clk);
      wrong = 0;
      for (int w = 0; w < 1024; w++) begin
        if (store[w] !== vectors[b + 1061 + w][63:0]) begin
          wrong++;
          if (wrong <= 3) begin
            $display("  case %0d word %0d: %h expected %h", c, w, store[w], vectors[b + 1061 + w][63:0]);
          end
        end
      end
      if (wrong != 0) begin
        failures++;
        $display("FAIL case %0d: amplitude %0d, %0d store words differ", c, amplitude, wrong);
      end else begin
        $display("case %0d: amplitude %0d, bin %0d, offset %0d: store as the reference", c, amplitude, bin,
                 signed'(lane_offset));
      end
      repeat ($urandom_range(0, 5)) @(posedge clk);
    end
    $display("track and cancel: %0d cases, ready %0d%%, %0d failed, %0d errors", cases, ready_percent, failures,
             errors);
    if (failures == 0 && errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
