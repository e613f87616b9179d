# Chugach-TDEC sign-off, level tdec_lane
include = "signoff/tdec_lane.limits.toml"
design = "designs/tdec_lane.json"

# The ECO reads this level's extraction of the routed database (stage = "routed").
[vars]
stage = "final"

[files]
synth = "build/tdec_lane/synth.v"
odb = "build/tdec_lane/$stage.odb"
gds = "build/tdec_lane/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/tdec_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/tdec_lane.shift.sdc"]

# Tile ports are budgeted against half the core period in func, with the
# rest left for the top level's wire and registers; shift mode times the
# scan ports at the test clock. Each output drives 0.5 pF, the top's net
# behind it (the tile's SDC).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 500

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 500

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Peak load (statement of work, Physical requirements): both passes back to
# back on a window of overlapping tags, with all lanes live. The window is the
# first decode of case peak at 7.299 ns, from its LOAD to its return to IDLE;
# `make power-window` measures it on the RTL and fails if these times differ.
[power]
workload = "test=peak"
from_ns = 181990
to_ns = 266729

# The levels' drops add, so the budget is shared: this tile 0.4% and the top
# level 1.2%, within the specification's 1.6% at peak-load power. A goal holds
# the share, because the locked limits already set ir_drop_pct.
[[goal]]
figure = "ir_drop_pct"
max = 0.4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# The tile at its own ports: what the block's sequencer never shows there (the
# peak's clear by position 0 alone, a shut clock gate, the memory-test flag on
# a mismatch and across a reset, no bank read in pulse 0, a replay or idle).
# It counts for coverage and mutants, but not at a release.
# The tile carries the segment sums at 12 bits a part (revision B): samples
# are clipped to -127..127, so a segment of at most 16 pair terms lies in
# -2,032..2,032, and bit 12 of each 13-bit part on the broadcast equals its
# bit 11. The block's broadcast keeps 13 bits, which its tracker reads.
[[allow]]
what = "unread_input"
names = ["bc_sum[12]", "bc_sum[25]", "bc_sum[38]", "bc_sum[51]", "bc_sum[64]", "bc_sum[77]", "bc_sum[90]", "bc_sum[103]"]
reason = "bit 12 of each segment sum is its sign extension: every sum lies in -2,032..2,032 (specification, Pass), and the tile takes 12 bits a part"

[[extra_bench]]
top = "tdec_lane_port_tb"
files = ["tb/tdec_lane_port_tb.sv"]
plusargs = ["+test=ports"]

[[coverage.exclude]]
module = "tdec_lane_phasor_table"
text = ["5'd23:", "5'd24:", "5'd26:", "5'd28:", "5'd30:", "5'd0:", "5'd2:", "5'd4:", "5'd6:", "5'd8:", "5'd9:", "default: phasors"]
reason = "lane offsets that LANES = 8 never ties: the even offsets and -9 and 9 serve LANES 7, 9 and 10"

[[coverage.exclude]]
module = "tdec_lane_bank"
text = ["assign new_value = total[24]"]
reason = "16 metrics of at most 522,242 sum to at most 8,355,872, so the 24-bit saturation is never reached"

[[coverage.exclude]]
module = "tdec_sram_256x32"
text = ["end else if (compare_q"]
reason = "with a fault-free macro the block's bench never mismatches, and it alone binds at a release; the tile's port bench drives the fail path by a wrong expectation, the memory-test unit bench by a stuck-bit macro model"

[[crossing]]
scheme = "static"
from = ["lane_offset"]
reason = "each lane's offset is tied to a constant at the top level and never switches"
