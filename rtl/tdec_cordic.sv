// Vectoring CORDIC with one iteration a cycle and a signed state of WIDTH bits, 28 by
// default. A vector with negative x is negated first and its angle starts at a half
// turn. Fourteen iterations then turn the vector onto the x axis, so the result is a
// 16-bit binary angle and the magnitude with the CORDIC gain of 1.6468. done follows
// start by 15 cycles. A narrower state gives the same results when every vector's
// parts fit in WIDTH - 3 bits signed.
module tdec_cordic #(
  parameter int WIDTH = 28
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [27:0] x_in,
  input  logic signed [27:0] y_in,
  output logic               busy,
  output logic               done,
  output logic [15:0]        angle,
  output logic [27:0]        magnitude
);

  logic signed [WIDTH-1:0] x;
  logic signed [WIDTH-1:0] y;
  logic [15:0]        z;
  logic [3:0]         step;
  logic [3:0]         x_step;
  logic [3:0]         y_step;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [15:0]        step_angle;
  logic               turn;

  // each shifter has its own copy of the step, to keep its select fanout low
  assign x_shifted = x >>> x_step;
  assign y_shifted = y >>> y_step;

  // arctangent of 2^-step; the default is step 13
  always_comb begin
    case (step)
      4'd0:    step_angle = 16'd8192;
      4'd1:    step_angle = 16'd4836;
      4'd2:    step_angle = 16'd2555;
      4'd3:    step_angle = 16'd1297;
      4'd4:    step_angle = 16'd651;
      4'd5:    step_angle = 16'd326;
      4'd6:    step_angle = 16'd163;
      4'd7:    step_angle = 16'd81;
      4'd8:    step_angle = 16'd41;
      4'd9:    step_angle = 16'd20;
      4'd10:   step_angle = 16'd10;
      4'd11:   step_angle = 16'd5;
      4'd12:   step_angle = 16'd3;
      default: step_angle = 16'd1;
    endcase
  end

  // iteration control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy   <= 1'b0;
      done   <= 1'b0;
      step   <= 4'd0;
      x_step <= 4'd0;
      y_step <= 4'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy   <= 1'b1;
        step   <= 4'd0;
        x_step <= 4'd0;
        y_step <= 4'd0;
      end else if (busy) begin
        step   <= step + 4'd1;
        x_step <= x_step + 4'd1;
        y_step <= y_step + 4'd1;
        if (step == 4'd13) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // rotation: with y >= 0 add y_shifted to x, subtract x_shifted from y and add the angle;
  // with y < 0 the opposite, each by one adder with its operand inverted
  assign turn = y[WIDTH-1];

  always_ff @(posedge clk) begin
    if (start) begin
      if (x_in < 0) begin
        x <= WIDTH'(-x_in);
        y <= WIDTH'(-y_in);
        z <= 16'd32768;
      end else begin
        x <= WIDTH'(x_in);
        y <= WIDTH'(y_in);
        z <= 16'd0;
      end
    end else if (busy) begin
      x <= x + (y_shifted ^ {WIDTH{turn}}) + WIDTH'(turn);
      y <= y + (x_shifted ^ {WIDTH{!turn}}) + WIDTH'(!turn);
      z <= z + (step_angle ^ {16{turn}}) + 16'(turn);
    end
  end

  assign angle     = z;
  assign magnitude = 28'(x);

endmodule
