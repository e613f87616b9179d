# Chugach-TDEC sign-off, level tdec_top
include = "signoff/tdec_top.limits.toml"
design = "designs/tdec_top.json"
# The block has eight tiles and 45,000 cells: every tool gets three times the time.
patience = 3

# The ECO reads this level's extraction of the routed database (stage = "routed").
[vars]
stage = "final"

[files]
synth = "build/tdec_top/synth.v"
odb = "build/tdec_top/$stage.odb"
gds = "build/tdec_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tdec_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tdec_top.shift.sdc"]

# Drivers and loads of every port: a buffer of drive 4 and 10 fF, the chip's
# own wiring to the block. The stream budgets hold in shift mode as well.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axis_t*"
modes = ["shift"]
input_ns = [0.0, 24.0]

[[timing.port]]
name = "m_axis_t*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "tdec_lane"
lef = "build/tdec_lane/views/tdec_lane.lef"
gds = "build/tdec_lane/views/tdec_lane.gds"
lib = { slow = "build/tdec_lane/views/tdec_lane.slow.lib", typical = "build/tdec_lane/views/tdec_lane.typical.lib", fast = "build/tdec_lane/views/tdec_lane.fast.lib" }

# Peak load (statement of work, Physical requirements): both passes back to
# back on a window of overlapping tags, with all lanes live. The window is the
# first decode of case peak at 7.299 ns, from its LOAD to its return to IDLE;
# `make power-window` measures it on the RTL and fails if these times differ.
[power]
workload = "test=peak"
from_ns = 181990
to_ns = 266729

# The levels' drops add, so the budget is shared: this level 1.2% and each
# tile 0.4%, within the specification's 1.6% at peak-load power. A goal holds
# the share, because the locked limits already set ir_drop_pct.
[[goal]]
figure = "ir_drop_pct"
max = 1.2

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "the scan chain's lockup latch, where it passes from the clk root to the s_axis_aclk root; open while the clk root's clock is low"

# Functional mode: scan enable at 0, and test mode at 0 where it selects the
# chain's end into the TAP's tdo register. _40800_ is the synthesised
# netlist's a21oi_1 whose A1 is test_mode and whose A2 is
# the chain's end: lane 7's scan_out in the synthesised netlist, the buffer
# scan_chain_end in the layout (flow/scripts/scan_stitch.tcl). test_mode is a
# register, so the hold is on the gate's pin. make tdo-cone proves the
# register's D equal with the chain's end in place of lane 7's scan_out, and
# the scan simulation runs the chain through it.
[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0, "_40800_/A1" = 0 }
ports = ["tdo"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; in SCAN the chain runs from tdi through the tiles, as in the RTL, and then through the block's own flops to tdo"

# Crossings. The memory test's request and status cross between clk and tck
# as levels held for many cycles, each through two flops.
[[crossing]]
scheme = "synchroniser"
from = ["cbook_bist_fail", "gen_lane[*].u_lane.bist_fail", "mbist_busy", "mbist_done", "u_dft.g_fail[*].u_sync_fail.data_in", "u_dft.request_core", "u_dft.request_tck"]
reason = "memory-test request, busy, done and fail levels between clk and tck, two-flop synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.wr_gray"]
reason = "Gray-coded pointers of the sample FIFO between s_axis_aclk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.entry"]
reason = "FIFO words, read only once the synchronised write pointer shows them written"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "trst_n"]
reason = "in test mode the core and sample resets are held inactive after their synchronisers, trst_n stays high while the chains shift, and rst_n stays high while they shift, since rst_n low ends test mode (control_rst_n)"

# rst_n, with trst_n, clears the TAP's tck registers through control_rst_n
# (u_dft: trst_n and rst_n): test mode, the memory-test request, scan enable
# and the test clock enable. Their next state is 0 whenever rst_n can rise,
# since each is ANDed with test mode or set only in an Update-IR or Update-DR,
# which the specification keeps apart from the release (interface, Resets and
# Where requests meet). The reset bench's rst and mbist_rst runs cover the
# release.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["test_mode", "u_dft.request_tck", "scan_en", "u_dft.test_clock_enable"]
reason = "rst_n reaches the asynchronous clears of test mode, the memory-test request, scan enable and the test clock enable through control_rst_n; their next state is 0 whenever rst_n can rise, so the release is no race"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
reason = "core and sample resets assert at once and release through u_dft's reset synchronisers (the sample side's of three stages); through control_rst_n, rst_n also clears the tck side's two-flop synchronisers of acknowledge, busy, done and the fail flags"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP's reset is asynchronous to every clock by IEEE 1149.1 and resets the TAP's own registers directly, and with rst_n (control_rst_n) the tck side's synchronisers"

# In func, scan_en is held at 0, so the scan paths (the lockup latch, the scan
# inputs) are no crossings; shift mode has tck alone. tdi stays asynchronous in
# func by its set_max_delay to the first scan flop's scan input.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["tdi"]
reason = "tdi is timed against tck at the TAP's registers; its only other load is the first scan flop's scan input, which scan_en, held at 0 in func, deselects"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[63]"]
reason = "report types run from 1 to 5, so the top bit of the type field (63:60) is always 0"
