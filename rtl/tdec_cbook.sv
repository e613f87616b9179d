// Codebook: 1,024 codewords of 16 bits in one 256x64 macro, codeword i in word
// i[9:2] at slot i[1:0]. A configuration write takes the port in the cycle it
// arrives, a configuration read comes next and scorer reads last. Read data is
// registered beside the macro and returned to configuration two cycles after
// the request. The scorer asks for one half of a word, slots 0 and 1 or slots
// 2 and 3, and gets it a cycle later, registered again beside the scorer,
// whose first stage is a long adder.
module tdec_cbook (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_busy,

  // configuration
  input  logic        cfg_we,
  input  logic        cfg_re,
  input  logic [9:0]  cfg_index,
  input  logic [15:0] cfg_data,
  output logic        cfg_rvalid,
  output logic [15:0] cfg_rdata,

  // scorer
  input  logic        rd_valid,
  input  logic [7:0]  rd_addr,
  input  logic        rd_half,
  output logic        rd_ready,
  output logic        rd_data_valid,
  output logic [31:0] rd_data,

  // memory test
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

  logic        cfg_access;
  logic        cfg_read;
  logic        men;
  logic [7:0]  addr;
  logic [3:0]  slot_mask;
  logic [63:0] bm;
  logic [63:0] read_data;
  logic        cfg_read_1;
  logic        score_read_1;
  logic        score_read_2;
  logic [1:0]  slot_1;
  logic [1:0]  slot_2;
  logic        half_1;
  logic        half_2;

  // port order
  assign cfg_access = (cfg_we || cfg_re) && !mbist_busy;
  assign cfg_read   = cfg_re && !cfg_we && !mbist_busy;
  assign rd_ready   = rd_valid && !cfg_we && !cfg_re && !mbist_busy;
  assign men        = cfg_access || rd_ready;
  assign addr       = (cfg_we || cfg_re) ? cfg_index[9:2] : rd_addr;
  assign slot_mask  = 4'b0001 << cfg_index[1:0];
  assign bm         = {{16{slot_mask[3]}}, {16{slot_mask[2]}}, {16{slot_mask[1]}}, {16{slot_mask[0]}}};

  tdec_sram_256x64 u_mem (
    .clk          (clk),
    .rst_n        (rst_n),
    .men          (men),
    .wen          (cfg_we),
    .ren          (!cfg_we),
    .addr         (addr),
    .din          ({4{cfg_data}}),
    .bm           (bm),
    .dout         (read_data),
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

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_read_1    <= 1'b0;
      score_read_1  <= 1'b0;
      score_read_2  <= 1'b0;
      cfg_rvalid    <= 1'b0;
      rd_data_valid <= 1'b0;
      slot_1        <= 2'd0;
      slot_2        <= 2'd0;
      half_1        <= 1'b0;
      half_2        <= 1'b0;
    end else begin
      cfg_read_1    <= cfg_read;
      score_read_1  <= rd_ready;
      score_read_2  <= score_read_1;
      cfg_rvalid    <= cfg_read_1;
      rd_data_valid <= score_read_2;
      slot_1        <= cfg_index[1:0];
      slot_2        <= slot_1;
      half_1        <= rd_half;
      half_2        <= half_1;
    end
  end

  // the scorer's half word
  always_ff @(posedge clk) begin
    rd_data <= half_2 ? read_data[63:32] : read_data[31:0];
  end

  assign cfg_rdata = read_data[16*slot_2+:16];

endmodule
