// CORDIC bench: tdec_cordic at its own ports against the specification (Track,
// CORDIC; Unit interfaces, CORDIC). It checks the result of each run against the
// iteration computed here, the handshake (busy in the 14 cycles after a start,
// done in the 15th alone, results held until the next start), a start in each
// cycle of a run in flight, its last step included, and a reset in each cycle of a
// run in flight. Inputs change just after a rising edge; outputs are read at the
// falling edge. Prints BENCH PASS or BENCH FAIL last.
`timescale 1ns / 1ps

module tb_cordic;

  logic               clk = 1'b0;
  logic               rst_n;
  logic               start;
  logic signed [27:0] x_in;
  logic signed [27:0] y_in;
  logic               busy;
  logic               done;
  logic [15:0]        angle;
  logic [27:0]        magnitude;

  tdec_cordic dut (.*);

  always #5 clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic error(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s", text);
    end
  endtask

  // the specification's iteration, 28 bits signed, the angle modulo 65,536
  function automatic logic [43:0] reference(input logic signed [27:0] x0, input logic signed [27:0] y0);
    int                 step_angle [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    logic signed [27:0] x;
    logic signed [27:0] y;
    logic signed [27:0] x_next;
    logic [15:0]        z;
    if (x0 < 0) begin
      x = -x0;
      y = -y0;
      z = 16'd32768;
    end else begin
      x = x0;
      y = y0;
      z = 16'd0;
    end
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y      = y - (x >>> i);
        z      = z + 16'(step_angle[i]);
      end else begin
        x_next = x - (y >>> i);
        y      = y + (x >>> i);
        z      = z - 16'(step_angle[i]);
      end
      x = x_next;
    end
    return {z, x};
  endfunction

  // one cycle: inputs set after the rising edge, outputs read at the falling edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
    start = 1'b0;
    x_in  = 28'($urandom);
    y_in  = 28'($urandom);
    @(negedge clk);
  endtask

  task automatic give_start(input logic signed [27:0] x, input logic signed [27:0] y);
    @(posedge clk);
    #1;
    start = 1'b1;
    x_in  = x;
    y_in  = y;
    @(negedge clk);
  endtask

  function automatic logic signed [27:0] operand(input int kind);
    case (kind % 4)
      0:       return 28'(signed'(19'($urandom)));
      1:       return 28'(signed'(23'($urandom)));
      2:       return 28'(signed'(12'($urandom)));
      default: return 28'(signed'(25'($urandom)));
    endcase
  endfunction

  // A run whose start is followed by a second start "restart" cycles later (1 to
  // 15; 0 for none). Cycle 0 is the start's cycle. The run cut short gives no
  // done; the last start's done comes 15 cycles after it with its own result.
  task automatic run(input string name, input logic signed [27:0] xa, input logic signed [27:0] ya,
                     input int restart, input logic signed [27:0] xb, input logic signed [27:0] yb);
    logic [43:0] expect_a;
    logic [43:0] expect_b;
    int          last;
    int          finish;
    expect_a = reference(xa, ya);
    expect_b = reference(xb, yb);
    last     = (restart > 0) ? restart : 0;
    finish   = last + 15;
    give_start(xa, ya);
    for (int t = 1; t <= finish + 4; t++) begin
      if (t == restart) begin
        give_start(xb, yb);
      end else begin
        next_cycle();
      end
      checks++;
      // a start in the cycle of the first run's done (restart 15) leaves that done
      if (restart == 15 && t == 15) begin
        if (done !== 1'b1 || busy !== 1'b0 || {angle, magnitude} !== expect_a) begin
          error($sformatf("%s: cycle 15: done %b busy %b angle %h magnitude %h, expected done 1 busy 0 %h %h",
                          name, done, busy, angle, magnitude, expect_a[43:28], expect_a[27:0]));
        end
      end else if (t < finish) begin
        if (done !== 1'b0) begin
          if (restart > 0 && t > restart) begin
            error($sformatf("%s: done in cycle %0d after a start in cycle %0d of a run in flight (its step %0d), expected only in cycle %0d",
                            name, t, restart, restart - 1, finish));
          end else begin
            error($sformatf("%s: done in cycle %0d after the start, expected only in cycle %0d", name, t, finish));
          end
        end
        if (busy !== 1'b1) begin
          error($sformatf("%s: busy %b in cycle %0d, expected 1 until cycle %0d", name, busy, t, finish - 1));
        end
      end else if (t == finish) begin
        if (done !== 1'b1 || busy !== 1'b0) begin
          error($sformatf("%s: done %b busy %b in cycle %0d, expected done 1 busy 0", name, done, busy, t));
        end
      end else if (done !== 1'b0 || busy !== 1'b0) begin
        error($sformatf("%s: done %b busy %b in cycle %0d, expected both 0 after the done in cycle %0d",
                        name, done, busy, t, finish));
      end
      if (t >= finish && {angle, magnitude} !== ((restart > 0) ? expect_b : expect_a)) begin
        error($sformatf("%s: cycle %0d: angle %h magnitude %h, expected %h %h", name, t, angle, magnitude,
                        ((restart > 0) ? expect_b[43:28] : expect_a[43:28]),
                        ((restart > 0) ? expect_b[27:0] : expect_a[27:0])));
      end
    end
  endtask

  // A reset that falls in cycle "cut" of a run in flight (1 to 15), 2 ns after the
  // falling edge, and lasts "cycles" cycles: busy and done are 0 from 1 ns after it
  // falls, and no done comes in the 30 cycles after release; then a run is whole.
  task automatic reset_in_flight(input int cut, input int cycles);
    string name;
    name = $sformatf("reset in cycle %0d of a run", cut);
    give_start(operand(cut), operand(cut + 1));
    for (int t = 1; t < cut; t++) begin
      next_cycle();
    end
    @(posedge clk);
    #1;
    start = 1'b0;
    x_in  = 28'($urandom);
    @(negedge clk);
    #2;
    rst_n = 1'b0;
    #1;
    checks++;
    if (busy !== 1'b0 || done !== 1'b0) begin
      error($sformatf("%s: busy %b done %b as the reset falls, expected 0", name, busy, done));
    end
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      checks++;
      if (busy !== 1'b0 || done !== 1'b0) begin
        error($sformatf("%s: busy %b done %b in reset cycle %0d, expected 0", name, busy, done, t + 1));
      end
    end
    #2;
    rst_n = 1'b1;
    for (int t = 0; t < 30; t++) begin
      next_cycle();
      checks++;
      if (busy !== 1'b0 || done !== 1'b0) begin
        error($sformatf("%s: busy %b done %b in cycle %0d after release with no start, expected 0",
                        name, busy, done, t + 1));
      end
    end
    run({name, ", then a run"}, operand(cut + 2), operand(cut + 3), 0, 28'sd0, 28'sd0);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    start = 1'b0;
    x_in  = 28'sd0;
    y_in  = 28'sd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) next_cycle();
    checks++;
    if (busy !== 1'b0 || done !== 1'b0) begin
      error($sformatf("after reset: busy %b done %b, expected 0", busy, done));
    end

    // the axes, the quadrants and the ends of the range
    run("x 1000", 28'sd1000, 28'sd0, 0, 0, 0);
    run("y 1000", 28'sd0, 28'sd1000, 0, 0, 0);
    run("x -1000", -28'sd1000, 28'sd0, 0, 0, 0);
    run("y -1000", 28'sd0, -28'sd1000, 0, 0, 0);
    run("x -1000, y -1", -28'sd1000, -28'sd1, 0, 0, 0);
    run("zero", 28'sd0, 28'sd0, 0, 0, 0);
    run("19-bit corners", -28'sd262144, -28'sd262144, 0, 0, 0);
    run("23-bit corners", 28'sd4194303, -28'sd4194304, 0, 0, 0);
    // random vectors of the tracker's widths (19, 23 and 12 bits) and 25 bits
    for (int i = 0; i < 200; i++) begin
      run($sformatf("random %0d", i), operand(i), operand(i + 1), 0, 0, 0);
      repeat ($urandom_range(0, 2)) next_cycle();
    end
    // a second start in each cycle of a run in flight: cycle 14 is its last step
    // (step 13), cycle 15 the cycle of its done
    for (int restart = 1; restart <= 15; restart++) begin
      for (int i = 0; i < 4; i++) begin
        run($sformatf("start in cycle %0d of a run", restart), operand(i), operand(i + 1), restart,
            operand(i + 2), operand(i + 3));
      end
    end
    // a reset in each cycle of a run in flight, 1 to 3 cycles long
    for (int cut = 1; cut <= 15; cut++) begin
      reset_in_flight(cut, 1 + cut % 3);
    end

    $display("cordic: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR watchdog: the bench did not end in 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
