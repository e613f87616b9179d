// Configuration packets and registers. A packet's header gives the op and the
// first address; WRITE and CB_WRITE data beats go to consecutive addresses,
// READ and CB_READ become read-back words and FLUSH a one-cycle pulse. A
// WRITE packet's beats go into pending registers, which its last beat commits
// into the shadow registers all together (phasor_commit); settings_load copies
// the shadows into use. Phasor writes are passed to the lanes, which keep their
// own pending and shadow copies and commit them on the same pulse. Read-back
// words wait in a two-entry queue for the report unit.
module tdec_cfg #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // configuration beats
  input  logic             cfg_valid,
  input  logic [15:0]      cfg_data,
  input  logic             cfg_last,
  output logic             flush,

  // held settings
  input  logic             settings_load,
  output logic [23:0]      threshold,
  output logic [3:0]       metric_shift,
  output logic [15:0]      dphi,
  output logic [2:0]       gain,

  // phasor writes
  output logic [LANES-1:0] phasor_we,
  output logic [2:0]       phasor_addr,
  output logic [4:0]       phasor_data,
  output logic             phasor_commit,

  // codebook
  output logic             cb_we,
  output logic             cb_re,
  output logic [9:0]       cb_index,
  output logic [15:0]      cb_wdata,
  input  logic             cb_rvalid,
  input  logic [15:0]      cb_rdata,

  // read-back words
  output logic             readback_valid,
  output logic [11:0]      readback_addr,
  output logic [3:0]       readback_op,
  output logic [15:0]      readback_data,
  input  logic             readback_ready,

  // counters
  input  logic [15:0]      samples_dropped,
  input  logic [15:0]      reports_dropped
);

  localparam logic [3:0]  OP_WRITE    = 4'd1;
  localparam logic [3:0]  OP_READ     = 4'd2;
  localparam logic [3:0]  OP_CB_WRITE = 4'd3;
  localparam logic [3:0]  OP_CB_READ  = 4'd4;
  localparam logic [3:0]  OP_FLUSH    = 4'd5;
  localparam logic [15:0] ID_VALUE    = 16'h7D00 | 16'(LANES);

  logic        in_packet;
  logic        packet_write;
  logic        packet_cb_write;
  logic [11:0] addr;
  logic        header;
  logic [3:0]  header_op;
  logic [11:0] header_addr;
  logic        reg_write;
  logic        cb_write;
  logic        read_request;
  logic        cb_read_request;
  logic [15:0] read_value;

  logic        write_end_q;

  logic [15:0] thresh_lo_pending;
  logic [7:0]  thresh_hi_pending;
  logic [3:0]  metric_shift_pending;
  logic [15:0] dphi_pending;
  logic [2:0]  gain_pending;

  logic [15:0] thresh_lo_shadow;
  logic [7:0]  thresh_hi_shadow;
  logic [3:0]  metric_shift_shadow;
  logic [15:0] dphi_shadow;
  logic [2:0]  gain_shadow;

  logic [1:0]  entry_valid;
  logic [1:0]  entry_filled;
  logic [1:0]  entry_cb;
  logic [11:0] entry_addr [2];
  logic [15:0] entry_data [2];
  logic        head;
  logic        pop;
  logic        push;
  logic        push_slot;
  logic        fill_slot;
  logic        fill;

  // packet decode
  assign header          = cfg_valid && !in_packet;
  assign header_op       = cfg_data[15:12];
  assign header_addr     = cfg_data[11:0];
  assign reg_write       = cfg_valid && in_packet && packet_write;
  assign cb_write        = cfg_valid && in_packet && packet_cb_write;
  assign read_request    = header && (header_op == OP_READ);
  assign cb_read_request = header && (header_op == OP_CB_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet       <= 1'b0;
      packet_write    <= 1'b0;
      packet_cb_write <= 1'b0;
      addr            <= 12'd0;
    end else begin
      if (cfg_valid) begin
        in_packet <= !cfg_last;
      end
      if (header) begin
        packet_write    <= (header_op == OP_WRITE);
        packet_cb_write <= (header_op == OP_CB_WRITE);
        addr            <= header_addr;
      end else if (reg_write || cb_write) begin
        addr <= addr + 12'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= header && (header_op == OP_FLUSH);
    end
  end

  // pending registers, written beat by beat
  // Between packets they equal the shadow registers: a WRITE packet's beats
  // change them, and its end copies them into the shadows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_lo_pending    <= 16'h4000;
      thresh_hi_pending    <= 8'h00;
      metric_shift_pending <= 4'd8;
      dphi_pending         <= 16'd512;
      gain_pending         <= 3'd2;
    end else if (reg_write) begin
      case (addr)
        12'h000: thresh_lo_pending    <= cfg_data;
        12'h001: thresh_hi_pending    <= cfg_data[7:0];
        12'h002: metric_shift_pending <= cfg_data[3:0];
        12'h003: dphi_pending         <= cfg_data;
        12'h004: gain_pending         <= cfg_data[2:0];
        default: ;
      endcase
    end
  end

  // commit at a WRITE packet's end
  // phasor_commit comes two cycles after the packet's last data beat: the
  // lanes write a phasor beat into their pending registers a cycle after the
  // beat (phasor_we is registered). A window's decode starts (settings_load)
  // at least five cycles after the last beat before the window's last sample,
  // and no beat after that sample is taken until settings_load. So a packet
  // that ends before the last sample is committed before the decode starts,
  // and one that ends after it, at least three cycles after.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_end_q   <= 1'b0;
      phasor_commit <= 1'b0;
    end else begin
      write_end_q   <= reg_write && cfg_last;
      phasor_commit <= write_end_q;
    end
  end

  // shadow registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_lo_shadow    <= 16'h4000;
      thresh_hi_shadow    <= 8'h00;
      metric_shift_shadow <= 4'd8;
      dphi_shadow         <= 16'd512;
      gain_shadow         <= 3'd2;
    end else if (phasor_commit) begin
      thresh_lo_shadow    <= thresh_lo_pending;
      thresh_hi_shadow    <= thresh_hi_pending;
      metric_shift_shadow <= metric_shift_pending;
      dphi_shadow         <= dphi_pending;
      gain_shadow         <= gain_pending;
    end
  end

  // held copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold    <= 24'h004000;
      metric_shift <= 4'd8;
      dphi         <= 16'd512;
      gain         <= 3'd2;
    end else if (settings_load) begin
      threshold    <= {thresh_hi_shadow, thresh_lo_shadow};
      metric_shift <= metric_shift_shadow;
      dphi         <= dphi_shadow;
      gain         <= gain_shadow;
    end
  end

  // phasor writes, 0x100 + 8h + 2j + q
  for (genvar h = 0; h < LANES; h++) begin : gen_phasor_we
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phasor_we[h] <= 1'b0;
      end else begin
        phasor_we[h] <= reg_write && (addr[11:8] == 4'h1) && (addr[7:3] == 5'(h));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write) begin
      phasor_addr <= addr[2:0];
      phasor_data <= cfg_data[4:0];
    end
  end

  // codebook access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cb_we <= 1'b0;
      cb_re <= 1'b0;
    end else begin
      cb_we <= cb_write;
      cb_re <= cb_read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (cb_write) begin
      cb_index <= addr[9:0];
      cb_wdata <= cfg_data;
    end else if (cb_read_request) begin
      cb_index <= header_addr[9:0];
    end
  end

  // register read at the header
  // A READ header comes between packets, where the pending registers hold
  // the shadow value, also in the two cycles before a commit lands.
  always_comb begin
    case (header_addr)
      12'h000: read_value = thresh_lo_pending;
      12'h001: read_value = {8'd0, thresh_hi_pending};
      12'h002: read_value = {12'd0, metric_shift_pending};
      12'h003: read_value = dphi_pending;
      12'h004: read_value = {13'd0, gain_pending};
      12'h005: read_value = ID_VALUE;
      12'h006: read_value = samples_dropped;
      12'h007: read_value = reports_dropped;
      default: read_value = 16'd0;
    endcase
  end

  // read-back queue; a codebook read fills its entry two cycles after the request
  assign pop       = readback_valid && readback_ready;
  assign push      = (read_request || cb_read_request) && !(entry_valid[0] && entry_valid[1] && !pop);
  always_comb begin
    push_slot = head;
    if (entry_valid[head] && !entry_valid[!head]) begin
      push_slot = !head;
    end
  end
  assign fill_slot = (entry_valid[head] && !entry_filled[head]) ? head : !head;
  assign fill      = cb_rvalid && entry_valid[fill_slot] && !entry_filled[fill_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid  <= 2'b00;
      entry_filled <= 2'b00;
      entry_cb     <= 2'b00;
      head         <= 1'b0;
    end else begin
      if (pop) begin
        entry_valid[head] <= 1'b0;
        head              <= !head;
      end
      if (fill) begin
        entry_filled[fill_slot] <= 1'b1;
      end
      if (push) begin
        entry_valid[push_slot]  <= 1'b1;
        entry_filled[push_slot] <= read_request;
        entry_cb[push_slot]     <= cb_read_request;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (push && (push_slot == 1'(e))) begin
        entry_addr[e] <= header_addr;
        entry_data[e] <= read_value;
      end else if (fill && (fill_slot == 1'(e))) begin
        entry_data[e] <= cb_rdata;
      end
    end
  end

  assign readback_valid = entry_valid[head] && entry_filled[head];
  assign readback_addr  = entry_addr[head];
  assign readback_op    = entry_cb[head] ? OP_CB_READ : OP_READ;
  assign readback_data  = entry_data[head];

endmodule
