// Sample buffer: four 256x64 macros holding the 4,096-sample store, word w in
// macro w[9:8]. Every ingest word is written in the cycle that it is presented,
// from the frame's sample register, ahead of every other request, so it is
// never lost. The other requests then share each macro in the order canceller
// write, matched-filter read, canceller read, one a cycle. One read is taken a
// cycle over all macros, the matched filter's first, so both readers share one
// read pipeline. Read data is registered beside each macro and again after the
// macro select, so that the long wires to the matched filter and the canceller
// get a cycle of their own. A word is presented three cycles after its request
// is taken.
module tdec_sbuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_busy,

  // ingest writes
  input  logic        in_valid,
  input  logic [9:0]  in_addr,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_mask,

  // matched-filter reads
  input  logic        mf_rd_valid,
  input  logic [9:0]  mf_rd_addr,
  output logic        mf_rd_ready,
  output logic        mf_rd_data_valid,
  output logic [63:0] mf_rd_data,

  // canceller reads and writes
  input  logic        cancel_rd_valid,
  input  logic [9:0]  cancel_rd_addr,
  output logic        cancel_rd_ready,
  output logic        cancel_rd_data_valid,
  output logic [63:0] cancel_rd_data,
  input  logic        cancel_wr_valid,
  input  logic [9:0]  cancel_wr_addr,
  input  logic [63:0] cancel_wr_data,
  input  logic [3:0]  cancel_wr_mask,
  output logic        cancel_wr_ready,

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
  output logic [3:0]  bist_fail
);

  logic [3:0]  ingest_macro;
  logic [3:0]  cancel_wr_macro;
  logic [3:0]  mf_macro;
  logic [3:0]  cancel_rd_macro;
  logic [3:0]  cancel_wr_here;
  logic [3:0]  mf_here;
  logic [3:0]  cancel_rd_here;
  logic        read_1;
  logic        read_2;
  logic        mf_read_1;
  logic        mf_read_2;
  logic [1:0]  read_macro_1;
  logic        ingest_write;
  logic [3:0]  ingest_request;
  logic [63:0] write_data;
  logic [3:0]  write_mask;
  logic [1:0]  read_macro_2;
  logic [63:0] read_data [4];
  logic [63:0] read_word;

  // requests and grants by macro; the ingest word has its macro first
  // A canceller write waits for a cycle without an ingest write, on any macro,
  // so that all macros share one write-data select.
  assign ingest_write = in_valid && !mbist_busy;
  assign write_data   = ingest_write ? in_data : cancel_wr_data;
  assign write_mask   = ingest_write ? in_mask : cancel_wr_mask;

  for (genvar m = 0; m < 4; m++) begin : gen_grant
    assign ingest_request[m]  = in_valid && (in_addr[9:8] == 2'(m));
    assign ingest_macro[m]    = ingest_request[m] && !mbist_busy;
    assign cancel_wr_macro[m] = cancel_wr_valid && (cancel_wr_addr[9:8] == 2'(m));
    assign mf_macro[m]        = mf_rd_valid && (mf_rd_addr[9:8] == 2'(m));
    assign cancel_rd_macro[m] = cancel_rd_valid && (cancel_rd_addr[9:8] == 2'(m));

    assign cancel_wr_here[m] = !mbist_busy && !ingest_write && cancel_wr_macro[m];
    // The matched filter never reads while the memory test holds the block, so
    // its grant leaves mbist_busy out, and the macro enable below keeps it.
    assign mf_here[m]        = !ingest_request[m] && !cancel_wr_macro[m] && mf_macro[m];
    assign cancel_rd_here[m] = !mbist_busy && !ingest_macro[m] && !cancel_wr_macro[m] && !mf_rd_ready
                            && cancel_rd_macro[m];
  end

  assign cancel_wr_ready = |cancel_wr_here;
  assign mf_rd_ready     = |mf_here;
  assign cancel_rd_ready = |cancel_rd_here;

  // macros
  for (genvar m = 0; m < 4; m++) begin : gen_mem
    logic        men;
    logic        wen;
    logic        ren;
    logic [7:0]  addr;
    logic [63:0] bm;

    assign men = !mbist_busy && (ingest_macro[m] || cancel_wr_here[m] || mf_here[m] || cancel_rd_here[m]);
    assign wen = ingest_macro[m] || cancel_wr_here[m];
    assign ren = mf_here[m] || cancel_rd_here[m];

    always_comb begin
      addr = in_addr[7:0];
      if (cancel_wr_here[m]) begin
        addr = cancel_wr_addr[7:0];
      end else if (mf_here[m]) begin
        addr = mf_rd_addr[7:0];
      end else if (cancel_rd_here[m]) begin
        addr = cancel_rd_addr[7:0];
      end
    end

    assign bm = {{16{write_mask[3]}}, {16{write_mask[2]}}, {16{write_mask[1]}}, {16{write_mask[0]}}};

    tdec_sram_256x64 u_mem (
      .clk          (clk),
      .rst_n        (rst_n),
      .men          (men),
      .wen          (wen),
      .ren          (ren),
      .addr         (addr),
      .din          (write_data),
      .bm           (bm),
      .dout         (read_data[m]),
      .bist_en      (bist_en),
      .bist_men     (bist_men),
      .bist_wen     (bist_wen),
      .bist_ren     (bist_ren),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_compare (bist_compare),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1               <= 1'b0;
      read_2               <= 1'b0;
      mf_read_1            <= 1'b0;
      mf_read_2            <= 1'b0;
      mf_rd_data_valid     <= 1'b0;
      cancel_rd_data_valid <= 1'b0;
      read_macro_1         <= 2'd0;
      read_macro_2         <= 2'd0;
    end else begin
      read_1               <= mf_rd_ready || cancel_rd_ready;
      read_2               <= read_1;
      mf_read_1            <= mf_rd_ready;
      mf_read_2            <= mf_read_1;
      mf_rd_data_valid     <= read_2 && mf_read_2;
      cancel_rd_data_valid <= read_2 && !mf_read_2;
      read_macro_1         <= mf_rd_ready ? mf_rd_addr[9:8] : cancel_rd_addr[9:8];
      read_macro_2         <= read_macro_1;
    end
  end

  // word registered after the select, for either reader
  always_ff @(posedge clk) begin
    read_word <= read_data[read_macro_2];
  end

  assign mf_rd_data     = read_word;
  assign cancel_rd_data = read_word;

endmodule
