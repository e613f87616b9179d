// Best lane peak after a pass, compared with the detection threshold.
// The lanes are visited one a cycle: the selected lane's peak is registered,
// then compared with the best so far, so a later lane wins only when strictly
// larger. The threshold compare takes one more cycle before done. The tracker
// may move the best lane by move_by lanes, to the lane of the tag's frequency
// when the peak found it at an alias n fs/16 away.
module tdec_peak #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  input  logic [LANES*24-1:0]   lane_value,
  input  logic [LANES*7-1:0]    lane_bin,
  input  logic [23:0]           threshold,
  input  logic                  move,
  input  logic [4:0]            move_by,
  output logic                  done,
  output logic [3:0]            best_lane,
  output logic [6:0]            best_bin,
  output logic [23:0]           best_value,
  output logic                  detected
);

  localparam int INDEX_WIDTH = $clog2(LANES);

  logic [23:0] value_of [LANES];
  logic [6:0]  bin_of [LANES];
  logic [INDEX_WIDTH-1:0] index;
  logic [LANES-1:0] visit;
  logic        scanning;
  logic        candidate_valid;
  logic        candidate_first;
  logic        candidate_final;
  logic [3:0]  candidate_lane;
  logic [6:0]  candidate_bin;
  logic [23:0] candidate_value;
  logic        compare_pending;

  // lane fields
  for (genvar h = 0; h < LANES; h++) begin : gen_unpack
    assign value_of[h] = lane_value[24*h +: 24];
    assign bin_of[h]   = lane_bin[7*h +: 7];
  end

  // visit lanes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index    <= '0;
      scanning <= 1'b0;
    end else if (start) begin
      index    <= '0;
      scanning <= 1'b1;
    end else if (scanning) begin
      index    <= index + 1'b1;
      scanning <= (index != INDEX_WIDTH'(LANES - 1));
    end
  end

  // register the visited lane
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_first <= 1'b0;
      candidate_final <= 1'b0;
      candidate_lane  <= 4'd0;
    end else begin
      candidate_valid <= scanning;
      candidate_first <= (index == '0);
      candidate_final <= (index == INDEX_WIDTH'(LANES - 1));
      candidate_lane  <= 4'(index);
    end
  end

  // The visited lane one-hot, registered beside the index: the lane fields
  // come from tiles all over the die, and a select decoded from the index
  // would take half the period before the wide multiplexer begins.
  // While scanning, visit[h] is 1 exactly when index is h.
  always_ff @(posedge clk) begin
    if (start) begin
      visit <= LANES'(1);
    end else if (scanning) begin
      visit <= {visit[LANES-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (scanning) begin
      logic [23:0] value;
      logic [6:0]  bin;
      value = '0;
      bin   = '0;
      for (int h = 0; h < LANES; h++) begin
        value |= {24{visit[h]}} & value_of[h];
        bin   |= {7{visit[h]}} & bin_of[h];
      end
      candidate_value <= value;
      candidate_bin   <= bin;
    end
  end

  // keep the best, lowest lane among equals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_lane <= 4'd0;
      best_bin  <= 7'd0;
    end else if (candidate_valid && (candidate_first || candidate_value > best_value)) begin
      best_lane <= candidate_lane;
      best_bin  <= candidate_bin;
    end else if (move) begin
      best_lane <= best_lane + move_by[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_valid && (candidate_first || candidate_value > best_value)) begin
      best_value <= candidate_value;
    end
  end

  // threshold and done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      done            <= 1'b0;
      detected        <= 1'b0;
    end else begin
      compare_pending <= candidate_valid && candidate_final;
      done            <= compare_pending;
      if (compare_pending) begin
        detected <= (best_value >= threshold);
      end
    end
  end

endmodule
