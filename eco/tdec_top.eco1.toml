# Chugach-TDEC sign-off, level tdec_top after ECO 1 (resets): the metal-only
# change on release 1.3's final database (eco/README.rst). The locked limits
# are the block's. The design is the patched RTL (eco/apply.sh writes its
# description), files.synth its synthesis with release 1.3's name for the
# tdo register's input gate (eco/eco1_names.py), and the layout the ECO's
# (make -f eco/eco1_layout.mk eco1-layout).
include = "signoff/tdec_top.limits.toml"
design = "build/eco1/tdec_top.json"
# The block has eight tiles and 45,000 cells: every tool gets three times the time.
patience = 3

[files]
synth = "build/eco1/tdec_top/synth.v"
odb = "build/eco1/tdec_top/final.odb"
gds = "build/eco1/tdec_top/final.gds"

# The ECO against release 1.3's final database: no port, pin, outline or
# placed cell changes, the base layers stay as they are, and so does the clock
# tree but for one sink. The logic and the netlist change (the patched RTL),
# and so do the wires of the nets that the ECO touched. The spares that the
# ECO uses (groups 6 and 8: a NAND2, two inverters and four NOR2 for
# control_rst_n, and a flop) keep their places and masters and change only
# their connections, which placement and base_layers do not count; an
# exception that matches no change fails, so only the flop is listed.
[frozen]
start = "build/tdec_top/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_g06_flop"]
reason = "the spare flop spare_g06_flop is the sample side's third reset stage (ECO 1), clocked as the second stage from the sample clock's tree; it is a new sink of that tree and moves no tree cell"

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

[power]
workload = "test=peak"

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
# chain's end into the TAP's tdo register. _54461_ is release 1.3's a21oi_1
# whose A1 is test_mode (through a buffer) and whose A2 is the chain's end
# (the buffer scan_chain_end in the layout); the ECO keeps it. The patched
# RTL's synthesis names its gates anew; eco/eco1_names.py gives its gate of
# the same function (A1 test mode, A2 the last lane's scan output) the name
# _54461_, so that the hold takes the same gate in both netlists.
[[inserted]]
hold = { "sg13g2_sdf*/SCE" = 0, "_54461_/A1" = 0 }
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

# rst_n, with trst_n, clears four tck registers of the TAP through
# control_rst_n (a NAND2 and an inverting gate): test mode, the memory-test
# request, scan enable and the test clock enable. Their next state is 0
# whenever rst_n can rise, since each is ANDed with test mode or set only in
# an Update-IR or Update-DR, which the specification keeps apart from the
# release (interface, Resets and Where requests meet). The reset bench's rst
# and mbist_rst runs cover the release.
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
