// Accumulation bank: read-modify-write of one bin in two cycles, and the running peak
// one cycle behind the write. The caller's read and write drive the macro in the
// cycle they come.
module tdec_lane_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic        candidate,
  input  logic        peak_clear,
  input  logic [18:0] metric,
  output logic [23:0] peak_value,
  output logic [6:0]  peak_bin,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        read_q;
  logic [31:0] read_word;
  logic [23:0] read_data_q;
  logic [24:0] total;
  logic [23:0] new_value;
  logic        peak_found_q;
  logic        peak_clear_q;
  logic        compare_q;
  logic [23:0] compare_value_q;
  logic [6:0]  compare_bin_q;
  logic        peak_update;
  logic        peak_clk;

  // read data straight from the macro pins
  // Pulse 0 starts from zero: its positions do not read, so the read data is
  // masked as it is registered unless a read came in the cycle before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    read_data_q <= read_q ? read_word[23:0] : 24'd0;
  end

  // saturating accumulate
  assign total     = {1'b0, read_data_q} + {6'd0, metric};
  assign new_value = total[24] ? 24'hFFFFFF : total[23:0];

  tdec_sram_256x32 u_bank (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          ((read || write) && !test_mode),
    .wen          (write),
    .ren          (read),
    .addr         (address),
    .din          ({8'd0, new_value}),
    .dout         (read_word),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_wen     (bist_wen),
    .bist_ren     (bist_ren),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail)
  );

  // peak compare stage
  // The written value, its bin and the clear are registered, so the compare
  // has its own cycle after the write. Neither the peak registers nor their
  // gate's enable then lie behind the write data's buffering to the macro.
  // Clear and compare move by the same cycle and keep their order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_clear_q <= 1'b0;
      compare_q    <= 1'b0;
    end else begin
      peak_clear_q <= peak_clear;
      compare_q    <= write && candidate;
    end
  end

  always_ff @(posedge clk) begin
    compare_value_q <= new_value;
    compare_bin_q   <= address[6:0];
  end

  // running peak over the last pulse
  // The first candidate of a pass is taken whatever its value, so that all-zero
  // banks report their lowest bin that is not left out. The peak registers
  // are clocked through a gate that opens for a clear, an update or the reset.
  assign peak_update = compare_q && (!peak_found_q || compare_value_q > peak_value);

  tdec_clock_gate u_peak_clock_gate (
    .clk         (clk),
    .enable      (peak_clear_q || peak_update || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_found_q <= 1'b0;
      peak_value   <= 24'd0;
      peak_bin     <= 7'd0;
    end else if (peak_clear_q) begin
      peak_found_q <= 1'b0;
      peak_value   <= 24'd0;
      peak_bin     <= 7'd0;
    end else begin
      peak_found_q <= 1'b1;
      peak_value   <= compare_value_q;
      peak_bin     <= compare_bin_q;
    end
  end

endmodule
