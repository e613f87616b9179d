// Clock roots, reset synchronisers and the test access port. In test mode,
// which Update-IR with SCAN sets, both clock roots carry tck through a gate
// that opens only in Capture-DR and Shift-DR, and the synchronised resets are
// held inactive. rst_n low ends test mode in any TAP state.
// Memory test requests and status cross between tck and clk by a four-phase
// handshake and two-flop synchronisers.
module tdec_dft #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             s_axis_aclk,
  input  logic             rst_n,
  input  logic             tck,
  input  logic             tms,
  input  logic             tdi,
  input  logic             trst_n,
  output logic             core_clk,
  output logic             sample_clk,
  output logic             core_rst_n,
  output logic             sample_rst_n,
  output logic             tdo,
  output logic             tdo_en,
  output logic             test_mode,
  output logic             scan_en,
  output logic             scan_chain_in,
  input  logic             scan_chain_out,
  output logic             mbist_request,
  input  logic             mbist_busy,
  input  logic             mbist_done,
  input  logic [LANES+4:0] mbist_fail
);

  logic             control_rst_n;
  logic             test_clock_enable;
  logic             test_clk;
  logic             request_tck;
  logic             request_core;
  logic             request_previous;
  logic             acknowledge_tck;
  logic             busy_tck;
  logic             done_tck;
  logic [LANES+4:0] fail_tck;

  // The core's reset also clears what the TAP sends to the core and what it
  // reads back from it, so that rst_n acts in any TAP state and the first
  // status read after it shows the cleared core.
  assign control_rst_n = trst_n && rst_n;

  // test access port
  tdec_tap #(
    .LANES (LANES)
  ) u_tap (
    .tck               (tck),
    .trst_n            (trst_n),
    .control_rst_n     (control_rst_n),
    .tms               (tms),
    .tdi               (tdi),
    .tdo               (tdo),
    .tdo_en            (tdo_en),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_clock_enable (test_clock_enable),
    .scan_chain_out    (scan_chain_out),
    .mbist_request     (request_tck),
    .mbist_acknowledge (acknowledge_tck),
    .mbist_busy        (busy_tck),
    .mbist_done        (done_tck),
    .mbist_fail        (fail_tck)
  );

  // test clock
  tdec_clock_gate u_test_clock_gate (
    .clk         (tck),
    .enable      (test_clock_enable),
    .test_enable (1'b0),
    .gated_clk   (test_clk)
  );

  // clock roots
  tdec_clock_mux u_core_clock_mux (
    .clk_functional (clk),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (core_clk)
  );

  tdec_clock_mux u_sample_clock_mux (
    .clk_functional (s_axis_aclk),
    .clk_test       (test_clk),
    .select_test    (test_mode),
    .clk_out        (sample_clk)
  );

  // reset synchronisers
  tdec_reset_sync u_sync_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // A third stage on the sample side, so that no beat within 3 sample clocks
  // of release is taken.
  tdec_reset_sync #(
    .STAGES (3)
  ) u_sync_sample_reset (
    .clk       (sample_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (sample_rst_n)
  );

  // scan chain entry
  assign scan_chain_in = tdi;

  // memory test request into clk
  tdec_sync u_sync_request (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .data_in  (request_tck),
    .data_out (request_core)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_previous <= 1'b0;
    end else begin
      request_previous <= request_core;
    end
  end

  assign mbist_request = request_core && !request_previous;

  // acknowledge and status into tck
  tdec_sync u_sync_acknowledge (
    .clk      (tck),
    .rst_n    (control_rst_n),
    .data_in  (request_core),
    .data_out (acknowledge_tck)
  );

  tdec_sync u_sync_busy (
    .clk      (tck),
    .rst_n    (control_rst_n),
    .data_in  (mbist_busy),
    .data_out (busy_tck)
  );

  tdec_sync u_sync_done (
    .clk      (tck),
    .rst_n    (control_rst_n),
    .data_in  (mbist_done),
    .data_out (done_tck)
  );

  for (genvar index = 0; index < LANES + 5; index++) begin : g_fail
    tdec_sync u_sync_fail (
      .clk      (tck),
      .rst_n    (control_rst_n),
      .data_in  (mbist_fail[index]),
      .data_out (fail_tck[index])
    );
  end

endmodule
