// March C- memory test of every macro at once, one access a cycle, with a solid
// background. The wrappers compare A_DOUT in the cycle after the read edge, so
// compare and expect trail the read by one register. The last read's flag sets
// 2 edges after the read edge in a 256x32 wrapper and 3 in a 256x64 one. The
// settle phase of 3 cycles puts done 5 edges after the read edge, 2 clk cycles
// after the last flag that can change: done and each flag cross to tck through
// their own synchroniser within one clk period, so every flag reaches the tck
// side before done. A request waits for an idle
// sequencer. The fail flags are cleared for two cycles, so that a lane clock gate
// that opens a cycle late still sees the clear.
module tdec_mbist #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             seq_idle,
  output logic             busy,
  output logic             done,
  output logic [LANES+4:0] fail,
  input  logic [LANES+4:0] bist_fail,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [7:0]       bist_addr,
  output logic             bist_data,
  output logic             bist_compare,
  output logic             bist_expect,
  output logic             bist_clear
);

  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] CLEAR  = 3'd1;
  localparam logic [2:0] QUIET  = 3'd2;
  localparam logic [2:0] ENTER  = 3'd3;
  localparam logic [2:0] RUN    = 3'd4;
  localparam logic [2:0] LEAVE  = 3'd5;
  localparam logic [2:0] EXIT   = 3'd6;
  localparam logic [2:0] SETTLE = 3'd7;

  logic [2:0] phase;
  logic       pending;
  logic [2:0] element;
  logic       second;
  logic       descending;
  logic       single;
  logic       write;
  logic       address_last;
  logic       element_last;
  logic [1:0] settle;

  // elements 0-5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending   = (element == 3'd3) || (element == 3'd4);
  assign single       = (element == 3'd0) || (element == 3'd5);
  assign write        = (element == 3'd0) || second;
  assign address_last = descending ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign element_last = (element == 3'd5);

  assign bist_men  = (phase == RUN);
  assign bist_wen  = bist_men && write;
  assign bist_ren  = bist_men && !write;
  assign bist_data = element[0] ? second : (element[1] || element[2]) && !second;
  assign fail      = bist_fail;

  // request waits for an idle sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (phase == IDLE && pending && seq_idle) begin
      pending <= 1'b0;
    end else if (phase == IDLE && start) begin
      pending <= 1'b1;
    end
  end

  // phase sequence; the enables are low a cycle either side of each bist_en change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE:    phase <= (pending && seq_idle) ? CLEAR : IDLE;
        CLEAR:   phase <= QUIET;
        QUIET:   phase <= ENTER;
        ENTER:   phase <= RUN;
        RUN:     phase <= (element_last && address_last) ? LEAVE : RUN;
        LEAVE:   phase <= SETTLE;
        SETTLE:  phase <= (settle == 2'd2) ? EXIT : SETTLE;
        default: phase <= IDLE;
      endcase
    end
  end

  // settle cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
    end else begin
      settle <= (phase == SETTLE) ? settle + 2'd1 : 2'd0;
    end
  end

  // march position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element   <= 3'd0;
      second    <= 1'b0;
      bist_addr <= 8'd0;
    end else if (phase == ENTER) begin
      element   <= 3'd0;
      second    <= 1'b0;
      bist_addr <= 8'd0;
    end else if (phase == RUN) begin
      if (!single && !second) begin
        second <= 1'b1;
      end else if (!address_last) begin
        second    <= 1'b0;
        bist_addr <= descending ? bist_addr - 8'd1 : bist_addr + 8'd1;
      end else begin
        second    <= 1'b0;
        element   <= element + 3'd1;
        bist_addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
      end
    end
  end

  // macro enable and status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en    <= 1'b0;
      bist_clear <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
    end else begin
      bist_en    <= (phase == QUIET) || (phase == ENTER) || (phase == RUN);
      bist_clear <= ((phase == IDLE) && pending && seq_idle) || (phase == CLEAR);
      busy       <= (phase == IDLE) ? (pending && seq_idle) : (phase != EXIT);
      if (phase == IDLE && start) begin
        done <= 1'b0;
      end else if (phase == EXIT) begin
        done <= 1'b1;
      end
    end
  end

  // comparison one cycle after the read edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare <= 1'b0;
      bist_expect  <= 1'b0;
    end else begin
      bist_compare <= bist_ren;
      bist_expect  <= bist_data;
    end
  end

endmodule
