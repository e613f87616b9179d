// IEEE 1149.1 test access port with a 4-bit instruction register. The data
// registers share one 32-bit shift register, selected by where tdi enters it.
// Outputs to pins and to the core (tdo, scan enable, test clock enable) come
// from falling-edge registers, so they are steady around every rising edge.
module tdec_tap #(
  parameter int LANES = 8
) (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             control_rst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  output logic             tdo_en,
  output logic             test_mode,
  output logic             scan_en,
  output logic             test_clock_enable,
  input  logic             scan_chain_out,
  output logic             mbist_request,
  input  logic             mbist_acknowledge,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic [LANES+4:0] mbist_fail
);

  localparam int STATUS_WIDTH = LANES + 7;

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] SCAN         = 4'b0010;
  localparam logic [3:0] MBIST_CTRL   = 4'b0011;
  localparam logic [3:0] MBIST_STATUS = 4'b0100;

  localparam logic [31:0] IDCODE_VALUE    = 32'h1DEC0001;
  localparam logic [3:0]  CAPTURE_PATTERN = 4'b0001;

  // state encoding
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] UPDATE_IR        = 4'hD;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:0] data_capture;
  logic [31:0] data_shifted;
  logic        select_idcode;
  logic        select_status;
  logic        select_single;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction shift
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction_shift <= CAPTURE_PATTERN;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= CAPTURE_PATTERN;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // instruction update, on the falling edge as IEEE 1149.1 requires
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Test mode, scan enable, the test clock enable and the memory-test request
  // reach the core, so the core's reset clears them too (control_rst_n).
  // Each has 0 as its next state when rst_n rises, unless SCAN or a request
  // is loaded in that tck cycle.
  always_ff @(negedge tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      test_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      test_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      test_mode <= (instruction_shift == SCAN);
    end
  end

  // data register selection
  assign select_idcode = (instruction == IDCODE);
  assign select_status = (instruction == MBIST_STATUS);
  assign select_single = !select_idcode && !select_status;

  // capture values
  always_comb begin
    data_capture = '0;
    if (select_idcode) begin
      data_capture = IDCODE_VALUE;
    end
    if (select_status) begin
      data_capture[STATUS_WIDTH-1:0] = {mbist_fail, mbist_done, mbist_busy};
    end
  end

  // tdi enters at the selected register's last bit
  always_comb begin
    data_shifted = {tdi, data_shift[31:1]};
    if (select_status) begin
      data_shifted[STATUS_WIDTH-1] = tdi;
    end
    if (select_single) begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // memory test request, held until acknowledged
  always_ff @(posedge tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      mbist_request <= 1'b0;
    end else if (mbist_acknowledge) begin
      mbist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL && data_shift[0]) begin
      mbist_request <= 1'b1;
    end
  end

  // pin controls on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo               <= 1'b0;
      tdo_en            <= 1'b0;
    end else begin
      if (state == SHIFT_IR) begin
        tdo <= instruction_shift[0];
      end else if (test_mode) begin
        tdo <= scan_chain_out;
      end else begin
        tdo <= data_shift[0];
      end
      tdo_en            <= (state == SHIFT_IR) || (state == SHIFT_DR);
    end
  end

  // core controls on the falling edge
  always_ff @(negedge tck or negedge control_rst_n) begin
    if (!control_rst_n) begin
      scan_en           <= 1'b0;
      test_clock_enable <= 1'b0;
    end else begin
      scan_en           <= test_mode && (state == SHIFT_DR);
      test_clock_enable <= test_mode && ((state == SHIFT_DR) || (state == CAPTURE_DR));
    end
  end

endmodule
