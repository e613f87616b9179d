// Canceller bench: a behavioural sample store with masked writes and refused accesses
`timescale 1ns / 1ps

module tb_cancel;

  localparam int RECORD    = 2050;
  localparam int MAX_CASES = 100;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         start;
  logic [11:0]  base;
  logic [6:0]   bin;
  logic         continued;
  logic [4:0]   lane_offset;
  logic [15:0]  dphi;
  logic [15:0]  theta_f;
  logic [18:0]  delta_c;
  logic         half_turn;
  logic         sign;
  logic [15:0]  code;
  logic [255:0] phase;
  logic [15:0]  pulse_phase;
  logic         phase_advance;
  int           advances;
  logic [7:0]   table_index;
  logic [7:0]   table_cosine;
  logic [7:0]   table_sine;
  logic [8:0]   sine_weight;
  logic [8:0]   sine_factor;
  logic [17:0]  sine_product;
  logic [7:0]   amplitude;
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
  logic         done;

  logic [255:0] vectors [RECORD * MAX_CASES];
  logic [63:0]  store [1024];
  int           reads [1024];
  int           writes [1024];
  int           ready_percent;
  int           cycle;
  int           errors;
  logic         read_random;
  logic         conflict_random;
  logic         granted;
  logic [63:0]  granted_data;
  logic         granted_2;
  logic [63:0]  granted_data_2;

  tdec_cancel dut (.*);

  // the tracker's table, and its multiplier with registered factors and product
  tdec_trig_rom u_table (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always @(posedge clk) begin
    sine_weight  <= {1'b0, amplitude};
    sine_factor  <= {table_sine[7], table_sine};
    sine_product <= 18'(signed'(sine_weight) * signed'(sine_factor));
  end

  // the tracker's pulse store as the canceller sees it: the next pulse's phase, turned
  // on by phase_advance
  assign pulse_phase = phase[16*(advances % 16) +: 16];

  always @(posedge clk) begin
    if (phase_advance) begin
      advances <= advances + 1;
    end
  end

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // A write takes the port first; a read in the same cycle is sometimes refused, as on one macro.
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

  initial begin
    string path;
    int    cases;
    int    failures;
    int    longest;
    int    started;
    int    wrong;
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
    failures = 0;
    longest  = 0;
    errors   = 0;
    cycle    = 0;
    rst_n    = 1'b0;
    start    = 1'b0;
    advances = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      int b;
      b = c * RECORD;
      for (int w = 0; w < 1024; w++) begin
        store[w]  = vectors[b + 2 + w][63:0];
        reads[w]  = 0;
        writes[w] = 0;
      end
      base        <= vectors[b][11:0];
      bin         <= vectors[b][18:12];
      continued   <= vectors[b][19];
      lane_offset <= vectors[b][24:20];
      dphi        <= vectors[b][40:25];
      theta_f     <= vectors[b][56:41];
      half_turn   <= vectors[b][57];
      sign        <= vectors[b][58];
      code        <= vectors[b][74:59];
      amplitude   <= vectors[b][82:75];
      delta_c     <= vectors[b][101:83];
      phase       <= vectors[b + 1];
      advances    <= 0;
      start       <= 1'b1;
      @(posedge clk);
      start   <= 1'b0;
      started = cycle;
      fork
        begin
          wait (done === 1'b1);
        end
        begin
          repeat (5000) @(posedge clk);
          $display("ERROR case %0d: no done", c);
          $finish;
        end
      join_any
      disable fork;
      if (cycle - started > longest) begin
        longest = cycle - started;
      end
      @(posedge clk);
      if (advances != 16) begin
        $display("ERROR case %0d: the pulse store turned %0d times, expected 16", c, advances);
        errors <= errors + 1;
      end
      wrong = 0;
      for (int w = 0; w < 1024; w++) begin
        if (store[w] !== vectors[b + 1026 + w][63:0]) begin
          wrong++;
          if (wrong <= 3 && failures < 3) begin
            $display("  case %0d word %0d: %h expected %h", c, w, store[w], vectors[b + 1026 + w][63:0]);
          end
        end
      end
      if (wrong != 0) begin
        failures++;
        $display("FAIL case %0d: %0d words differ", c, wrong);
      end
      repeat ($urandom_range(0, 5)) @(posedge clk);
    end
    $display("cancel: %0d cases, ready %0d%%, %0d failed, %0d protocol errors, longest %0d cycles", cases,
             ready_percent, failures, errors, longest);
    if (failures == 0 && errors == 0) begin
      $display("PASS tdec_cancel");
    end else begin
      $display("FAIL tdec_cancel");
    end
    $finish;
  end

endmodule
