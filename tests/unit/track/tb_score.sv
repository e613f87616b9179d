// Scorer bench: a codebook stand-in answers two cycles after each granted read;
// the scorer reads every word twice
`timescale 1ns / 1ps

module tb_score;

  localparam int RECORD    = 258;
  localparam int MAX_CASES = 200;

  logic         clk = 1'b0;
  logic         rst_n;
  logic         start;
  logic [127:0] soft_values;
  logic         half_turn;
  logic         rd_valid;
  logic [7:0]   rd_addr;
  logic         rd_half;
  logic         rd_ready;
  logic         rd_data_valid;
  logic [31:0]  rd_data;
  logic         done;
  logic [9:0]   best_index;
  logic [15:0]  best_code;
  logic [11:0]  best_value;
  logic         best_sign;
  logic         best_half_turn;
  logic [11:0]  second_value;
  logic [9:0]   second_index;

  logic [255:0] vectors [RECORD * MAX_CASES];
  int           base;
  int           ready_percent;
  int           cycle;
  int           expected_addr;
  int           errors;
  logic         granted;
  logic [7:0]   granted_addr;
  logic         granted_half;
  logic [63:0]  granted_word;

  tdec_score dut (.*);

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // codebook port: ready at random, data two cycles after the grant
  always @(posedge clk) begin
    rd_ready      <= ($urandom_range(0, 99) < ready_percent);
    granted       <= rd_valid && rd_ready;
    granted_addr  <= rd_addr;
    granted_half  <= rd_half;
    rd_data_valid <= granted;
    granted_word  =  vectors[base + 1 + int'(granted_addr)][63:0];
    rd_data       <= granted ? (granted_half ? granted_word[63:32] : granted_word[31:0]) : $urandom;
    if (rd_valid && rd_ready) begin
      if (int'(rd_addr) != expected_addr / 2 || rd_half != expected_addr[0]) begin
        $display("ERROR read %0d half %0d, expected %0d half %0d", rd_addr, rd_half, expected_addr / 2,
                 expected_addr % 2);
        errors <= errors + 1;
      end
      expected_addr <= expected_addr + 1;
    end
  end

  initial begin
    string   path;
    int      cases;
    int      failures;
    int      longest;
    int      started;
    logic [255:0] expected;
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
    base     = 0;
    rst_n    = 1'b0;
    start    = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    for (int c = 0; c < cases; c++) begin
      base          = c * RECORD;
      expected_addr = 0;
      soft_values <= vectors[base][127:0];
      half_turn   <= vectors[base][128];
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
      expected = vectors[base + 257];
      if (best_index !== expected[9:0] || best_code !== expected[25:10] || best_value !== expected[37:26]
          || best_sign !== expected[38] || best_half_turn !== expected[39] || second_value !== expected[51:40]
          || second_index !== expected[61:52] || expected_addr != 512) begin
        failures++;
        if (failures <= 5) begin
          $display("FAIL case %0d", c);
          $display("  best %0d code %h value %0d sign %0d m %0d second %0d value %0d", best_index, best_code,
                   best_value, best_sign, best_half_turn, second_index, second_value);
          $display("  expected %0d code %h value %0d sign %0d m %0d second %0d value %0d", expected[9:0],
                   expected[25:10], expected[37:26], expected[38], expected[39], expected[61:52], expected[51:40]);
        end
      end
      @(posedge clk);
      repeat ($urandom_range(0, 5)) @(posedge clk);
    end
    $display("score: %0d cases, ready %0d%%, %0d failed, %0d protocol errors, longest %0d cycles", cases,
             ready_percent, failures, errors, longest);
    if (failures == 0 && errors == 0) begin
      $display("PASS tdec_score");
    end else begin
      $display("FAIL tdec_score");
    end
    $finish;
  end

endmodule
