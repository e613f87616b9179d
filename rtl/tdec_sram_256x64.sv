// Sample-buffer or codebook macro with its read-data register and memory-test comparator
module tdec_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout,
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

  logic [63:0] macro_dout;
  logic        compare_q;
  logic        expect_q;
  logic [7:0]  byte_miss;

  // A_CLK and A_BIST_CLK share one leaf net, since the Liberty times A_DOUT from A_CLK only
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read-data register beside the macro; the macro holds its output between reads
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

  // Compare in two steps: the read-data register is reduced a byte at a time
  // into registers, since a 64-bit compare tree across the macro's width does
  // not fit in one cycle. The flag therefore sets two cycles after bist_compare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q <= 1'b0;
      expect_q  <= 1'b0;
    end else begin
      compare_q <= bist_compare;
      expect_q  <= bist_expect;
    end
  end

  // byte misses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_miss <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        byte_miss[i] <= compare_q && (expect_q ? !(&dout[8*i +: 8]) : (|dout[8*i +: 8]));
      end
    end
  end

  // sticky flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (|byte_miss) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
