// Reset synchroniser: asynchronous assert, release after STAGES edges; held off in test mode
module tdec_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic last_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // third stage
  if (STAGES > 2) begin : g_third_stage
    logic stage3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3 <= 1'b0;
      end else begin
        stage3 <= stage2;
      end
    end

    assign last_stage = stage3;
  end else begin : g_two_stages
    assign last_stage = stage2;
  end

  assign rst_n_out = last_stage | test_mode;

endmodule
