// Unit testbench of tdec_cfg with tdec_cbook: packets, held settings, phasor and codebook writes, read-backs
`timescale 1ns/1ps

module tb_cfg;

  localparam real CLK_HALF = 3.6495;
  localparam int  LANES    = 8;
  localparam int  PACKETS  = 3000;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             cfg_valid = 1'b0;
  logic [15:0]      cfg_data = '0;
  logic             cfg_last = 1'b0;
  logic             flush;
  logic             settings_load = 1'b0;
  logic [23:0]      threshold;
  logic [3:0]       metric_shift;
  logic [15:0]      dphi;
  logic [2:0]       gain;
  logic [LANES-1:0] phasor_we;
  logic [2:0]       phasor_addr;
  logic [4:0]       phasor_data;
  logic             phasor_commit;
  logic             cb_we;
  logic             cb_re;
  logic [9:0]       cb_index;
  logic [15:0]      cb_wdata;
  logic             cb_rvalid;
  logic [15:0]      cb_rdata;
  logic             readback_valid;
  logic [11:0]      readback_addr;
  logic [3:0]       readback_op;
  logic [15:0]      readback_data;
  logic             readback_ready;
  logic [15:0]      samples_dropped = 16'd0;
  logic [15:0]      reports_dropped = 16'd0;
  logic             rd_valid = 1'b0;
  logic [7:0]       rd_addr = '0;
  logic             rd_half = 1'b0;
  logic             rd_ready;
  logic             rd_data_valid;
  logic [31:0]      rd_data;
  logic             bist_fail;

  tdec_cfg #(
    .LANES (LANES)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_data        (cfg_data),
    .cfg_last        (cfg_last),
    .flush           (flush),
    .settings_load   (settings_load),
    .threshold       (threshold),
    .metric_shift    (metric_shift),
    .dphi            (dphi),
    .gain            (gain),
    .phasor_we       (phasor_we),
    .phasor_addr     (phasor_addr),
    .phasor_data     (phasor_data),
    .phasor_commit   (phasor_commit),
    .cb_we           (cb_we),
    .cb_re           (cb_re),
    .cb_index        (cb_index),
    .cb_wdata        (cb_wdata),
    .cb_rvalid       (cb_rvalid),
    .cb_rdata        (cb_rdata),
    .readback_valid  (readback_valid),
    .readback_addr   (readback_addr),
    .readback_op     (readback_op),
    .readback_data   (readback_data),
    .readback_ready  (readback_ready),
    .samples_dropped (samples_dropped),
    .reports_dropped (reports_dropped)
  );

  tdec_cbook u_cbook (
    .clk           (clk),
    .rst_n         (rst_n),
    .mbist_busy    (1'b0),
    .cfg_we        (cb_we),
    .cfg_re        (cb_re),
    .cfg_index     (cb_index),
    .cfg_data      (cb_wdata),
    .cfg_rvalid    (cb_rvalid),
    .cfg_rdata     (cb_rdata),
    .rd_valid      (rd_valid),
    .rd_addr       (rd_addr),
    .rd_half       (rd_half),
    .rd_ready      (rd_ready),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (8'd0),
    .bist_data     (1'b0),
    .bist_compare  (1'b0),
    .bist_expect   (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  initial forever begin
    #(CLK_HALF) clk = ~clk;
  end

  int seed;
  int errors = 0;
  int cycle = 0;

  // reference registers: a WRITE packet's beats go into pending, and its
  // last data beat commits pending into shadow two cycles later
  logic [15:0] pending [5];
  logic [15:0] shadow [5];
  int          commit_due [$];
  int          commits = 0;
  logic [15:0] held [5];
  logic [15:0] codebook [1024];
  bit          in_packet = 1'b0;
  logic [3:0]  packet_op;
  logic [11:0] packet_addr;
  int          flush_due = -1;
  int          flushes = 0;
  logic [31:0] exp_readback [$];
  logic [15:0] exp_phasor [$];
  logic [31:0] exp_score [$];
  int          score_due [$];
  int          readbacks = 0;
  int          phasor_writes = 0;
  int          score_reads = 0;
  int          report_busy = 0;
  bit          rd_taken = 1'b0;
  bit          pair = 1'b0;
  int          older_read = -100;
  int          newer_read = -100;

  assign readback_ready = readback_valid && (report_busy == 0);

  function automatic logic [15:0] reference_read(input logic [11:0] addr);
    case (addr)
      12'h000: return pending[0];
      12'h001: return pending[1];
      12'h002: return pending[2];
      12'h003: return pending[3];
      12'h004: return pending[4];
      12'h005: return 16'h7D00 | 16'(LANES);
      12'h006: return samples_dropped;
      12'h007: return reports_dropped;
      default: return 16'd0;
    endcase
  endfunction

  function automatic void reference_write(input logic [11:0] addr, input logic [15:0] data);
    case (addr)
      12'h000: pending[0] = data;
      12'h001: pending[1] = {8'd0, data[7:0]};
      12'h002: pending[2] = {12'd0, data[3:0]};
      12'h003: pending[3] = data;
      12'h004: pending[4] = {13'd0, data[2:0]};
      default: begin
        if (addr[11:8] == 4'h1 && int'(addr[7:3]) < LANES) begin
          exp_phasor.push_back({3'd0, addr[7:3], addr[2:0], data[4:0]});
        end
      end
    endcase
  endfunction

  always @(posedge clk) begin
    rd_taken = rd_valid && rd_ready;
    if (rst_n) begin
      cycle = cycle + 1;
      // outputs against the reference before this edge's updates
      if (threshold !== {held[1][7:0], held[0]} || metric_shift !== held[2][3:0] || dphi !== held[3]
          || gain !== held[4][2:0]) begin
        $display("FAIL cycle %0d: held settings %h %h %h %h", cycle, threshold, metric_shift, dphi, gain);
        errors = errors + 1;
      end
      if (flush !== (flush_due == cycle)) begin
        $display("FAIL cycle %0d: flush %b", cycle, flush);
        errors = errors + 1;
      end
      flushes = flushes + int'(flush);
      if (phasor_commit !== (commit_due.size() != 0 && commit_due[0] == cycle)) begin
        $display("FAIL cycle %0d: phasor_commit %b", cycle, phasor_commit);
        errors = errors + 1;
      end
      if (phasor_we != '0) begin
        automatic logic [15:0] want = (exp_phasor.size() != 0) ? exp_phasor.pop_front() : 16'hFFFF;
        if ($countones(phasor_we) != 1 || phasor_we != LANES'(1) << want[12:8]
            || {phasor_addr, phasor_data} !== want[7:0]) begin
          $display("FAIL cycle %0d: phasor write %b %0d %h", cycle, phasor_we, phasor_addr, phasor_data);
          errors = errors + 1;
        end
        phasor_writes = phasor_writes + 1;
      end
      if (readback_valid && readback_ready) begin
        automatic logic [31:0] want = (exp_readback.size() != 0) ? exp_readback.pop_front() : 32'hFFFFFFFF;
        if ({readback_addr, readback_op, readback_data} !== want) begin
          $display("FAIL cycle %0d: read-back %h %h %h, expected %h", cycle, readback_addr, readback_op,
                   readback_data, want);
          errors = errors + 1;
        end
        readbacks = readbacks + 1;
      end
      if (rd_taken) begin
        exp_score.push_back({codebook[{rd_addr, rd_half, 1'b1}], codebook[{rd_addr, rd_half, 1'b0}]});
        score_due.push_back(cycle + 3);
        score_reads = score_reads + 1;
      end
      if (rd_data_valid) begin
        if (score_due.size() == 0 || score_due[0] != cycle || rd_data !== exp_score[0]) begin
          $display("FAIL cycle %0d: scorer read %h", cycle, rd_data);
          errors = errors + 1;
        end
        if (score_due.size() != 0) begin
          void'(score_due.pop_front());
          void'(exp_score.pop_front());
        end
      end
      // reference updates
      if (settings_load) begin
        held = shadow;
      end
      if (commit_due.size() != 0 && commit_due[0] == cycle) begin
        void'(commit_due.pop_front());
        shadow = pending;
        commits = commits + 1;
      end
      if (cfg_valid) begin
        if (!in_packet) begin
          packet_op   = cfg_data[15:12];
          packet_addr = cfg_data[11:0];
          case (packet_op)
            4'd2: exp_readback.push_back({packet_addr, 4'd2, reference_read(packet_addr)});
            4'd4: exp_readback.push_back({packet_addr, 4'd4, codebook[packet_addr[9:0]]});
            4'd5: flush_due = cycle + 1;
            default: ;
          endcase
        end else if (packet_op == 4'd1) begin
          reference_write(packet_addr, cfg_data);
          packet_addr = packet_addr + 12'd1;
          if (cfg_last) begin
            commit_due.push_back(cycle + 2);
          end
        end else if (packet_op == 4'd3) begin
          codebook[packet_addr[9:0]] = cfg_data;
          packet_addr = packet_addr + 12'd1;
        end
        in_packet = !cfg_last;
      end
      if (report_busy > 0) begin
        report_busy <= report_busy - 1;
      end else if ($urandom_range(29) == 0) begin
        report_busy <= 1 + $urandom_range(4);
      end
    end
  end

  // scorer traffic and changing counters
  bit scoring = 1'b0;

  always @(negedge clk) begin
    if (!rd_valid || rd_taken) begin
      rd_valid = scoring && ($urandom_range(3) != 0);
      rd_addr  = 8'($urandom);
      rd_half  = 1'($urandom);
    end
    if ($urandom_range(50) == 0) begin
      samples_dropped = 16'($urandom);
      reports_dropped = 16'($urandom);
    end
    settings_load = ($urandom_range(40) == 0);
  end

  // packet stream
  task automatic beat(input logic [15:0] data, input bit last, input int idle);
    cfg_valid = 1'b1;
    cfg_data  = data;
    cfg_last  = last;
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (idle) @(negedge clk);
  endtask

  function automatic logic [11:0] pick_register();
    case ($urandom_range(5))
      0, 1:    return 12'($urandom_range(9));
      2, 3:    return 12'h100 + 12'($urandom_range(8 * (LANES + 2) - 1));
      4:       return 12'($urandom);
      default: return 12'($urandom_range(7));
    endcase
  endfunction

  task automatic send_packet(input bit pair_first);
    automatic int kind = $urandom_range(99);
    automatic int beats;
    automatic logic [3:0] op;
    automatic logic [11:0] addr;
    if (kind < 30) begin
      op    = 4'd1;
      addr  = pick_register();
      beats = 1 + $urandom_range(3);
    end else if (kind < 50) begin
      op    = 4'd2;
      addr  = pick_register();
      beats = ($urandom_range(4) == 0) ? $urandom_range(1, 2) : 0;
    end else if (kind < 70) begin
      op    = 4'd3;
      addr  = ($urandom_range(9) == 0) ? 12'h3FE : 12'($urandom_range(63));
      beats = 1 + $urandom_range(5);
    end else if (kind < 85) begin
      op    = 4'd4;
      addr  = {2'($urandom), 10'($urandom_range(63))};
      beats = ($urandom_range(4) == 0) ? 1 : 0;
    end else if (kind < 90) begin
      op    = 4'd5;
      addr  = 12'($urandom);
      beats = $urandom_range(1);
    end else begin
      op    = ($urandom_range(1) == 0) ? 4'd0 : 4'($urandom_range(6, 15));
      addr  = 12'($urandom);
      beats = $urandom_range(3);
    end
    // read-backs wait for the report unit, so a host's read requests come spaced, two at most together
    if (op == 4'd2 || op == 4'd4) begin
      while (cycle - older_read < 16) begin
        @(negedge clk);
      end
      older_read = newer_read;
      newer_read = cycle;
      beat({op, addr}, beats == 0, (beats == 0) ? (pair_first ? 0 : 12 + $urandom_range(8)) : 0);
    end else begin
      beat({op, addr}, beats == 0, (beats == 0) ? $urandom_range(3) : 0);
    end
    for (int i = 0; i < beats; i++) begin
      beat(16'($urandom), i == beats - 1, (i == beats - 1) ? 12 + $urandom_range(4) : $urandom_range(1));
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    shadow[0] = 16'h4000;
    shadow[1] = 16'h0000;
    shadow[2] = 16'd8;
    shadow[3] = 16'd512;
    shadow[4] = 16'd2;
    pending   = shadow;
    held      = shadow;
    for (int i = 0; i < 1024; i++) begin
      codebook[i] = 16'($urandom);
    end
    for (int w = 0; w < 256; w++) begin
      u_cbook.u_mem.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[w] =
        {codebook[4 * w + 3], codebook[4 * w + 2], codebook[4 * w + 1], codebook[4 * w]};
    end
    repeat (3) @(negedge clk);
    rst_n   = 1'b1;
    scoring = 1'b1;
    @(negedge clk);
    for (int p = 0; p < PACKETS; p++) begin
      pair = !pair && ($urandom_range(7) == 0);
      send_packet(pair);
    end
    repeat (40) @(negedge clk);
    scoring = 1'b0;
    repeat (10) @(negedge clk);
    if (exp_readback.size() != 0 || exp_phasor.size() != 0 || score_due.size() != 0
        || commit_due.size() != 0) begin
      $display("FAIL left over: %0d read-backs, %0d phasor writes, %0d scorer reads", exp_readback.size(),
               exp_phasor.size(), score_due.size());
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS tb_cfg: %0d packets, %0d read-backs, %0d phasor writes, %0d commits, %0d flushes, %0d scorer reads",
               PACKETS, readbacks, phasor_writes, commits, flushes, score_reads);
    end else begin
      $display("FAIL tb_cfg: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_cfg: watchdog");
    $finish;
  end

endmodule
