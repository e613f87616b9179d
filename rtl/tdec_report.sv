// Report FIFO and stream master. A window's packet from the sequencer is taken
// whole, and framing-error and read-back words wait while it is open. The FIFO
// holds eight words, the last in the output register that drives m_axis_*, and
// a word offered while eight are held is dropped and counted.
module tdec_report (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        packet_valid,
  input  logic [63:0] packet_data,
  input  logic        packet_last,
  output logic        packet_ready,

  input  logic        framing_valid,
  input  logic [11:0] framing_count,
  output logic        framing_ready,

  input  logic        readback_valid,
  input  logic [11:0] readback_addr,
  input  logic [3:0]  readback_op,
  input  logic [15:0] readback_data,
  output logic        readback_ready,

  output logic [15:0] reports_dropped,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int STORED = 7;

  logic        packet_open;
  logic        write_valid;
  logic [63:0] write_data;
  logic        write_last;
  logic        full;
  logic        push;
  logic        pop;
  logic [2:0]  write_pointer;
  logic [STORED-1:0] read_select;
  logic [2:0]  stored_count;
  logic [64:0] entry [STORED];
  logic [64:0] head_word;

  // choose the word
  assign framing_ready  = !packet_open && framing_valid;
  assign readback_ready = !packet_open && !framing_valid && readback_valid;
  assign packet_ready   = packet_open || (!framing_valid && !readback_valid);

  always_comb begin
    write_valid = 1'b0;
    write_data  = packet_data;
    write_last  = packet_last;
    if (framing_ready) begin
      write_valid = 1'b1;
      write_data  = {4'd4, 48'd0, framing_count};
      write_last  = 1'b1;
    end else if (readback_ready) begin
      write_valid = 1'b1;
      write_data  = {4'd5, 12'd0, readback_addr, readback_op, 16'd0, readback_data};
      write_last  = 1'b1;
    end else if (packet_ready && packet_valid) begin
      write_valid = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (packet_ready && packet_valid) begin
      packet_open <= !packet_last;
    end
  end

  // occupancy, output register included
  assign full = (4'(stored_count) + 4'(m_axis_tvalid)) == 4'd8;
  assign push = write_valid && !full;
  assign pop  = (stored_count != 3'd0) && (!m_axis_tvalid || m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_select   <= STORED'(1);
      stored_count  <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(STORED - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_select <= {read_select[STORED-2:0], read_select[STORED-1]};
      end
      if (push && !pop) begin
        stored_count <= stored_count + 3'd1;
      end else if (pop && !push) begin
        stored_count <= stored_count - 3'd1;
      end
    end
  end

  // Each entry has its own clock gate in place of an enable multiplexer.
  for (genvar e = 0; e < STORED; e++) begin : gen_entry
    logic        entry_clk;
    logic [64:0] stored_word;

    tdec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= {write_last, write_data};
    end

    assign entry[e] = stored_word;
  end

  // The head entry is chosen by a one-hot read pointer, an AND-OR of seven
  // words in place of a multiplexer tree decoded from a binary pointer.
  always_comb begin
    head_word = '0;
    for (int e = 0; e < STORED; e++) begin
      head_word |= {65{read_select[e]}} & entry[e];
    end
  end

  // drop count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reports_dropped <= 16'd0;
    end else if (write_valid && full && (reports_dropped != 16'hFFFF)) begin
      reports_dropped <= reports_dropped + 16'd1;
    end
  end

  // output register at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= head_word[64];
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= head_word[63:0];
    end
  end

endmodule
