# tdec_top, the block: the central band's logic and SRAMs, with LANES hardened tdec_lane tiles.
# The project's Makefile sets TDEC_ROOT and TDEC_BUILD.
export TDEC_ROOT TDEC_BUILD

export DESIGN_NAME     = tdec_top
export DESIGN_NICKNAME = tdec_top
export PLATFORM        = ihp-sg13g2

TDEC_LEVEL   = $(TDEC_BUILD)/tdec_top
TILE         = $(TDEC_BUILD)/tdec_lane/views/tdec_lane
SRAM         = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
WIDE         = RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# synthesis: the project's own netlist, tdec_lane a black box
export SYNTH_NETLIST_FILES = $(TDEC_LEVEL)/synth.v
export SDC_FILE            = $(TDEC_ROOT)/flow/sdc/tdec_top.func.sdc
export TDEC_SDC            = $(SDC_FILE)
export ADDITIONAL_LEFS     = $(SRAM)/lef/$(WIDE).lef $(TILE).lef

# corners: slow for setup and hold, fast for hold; SRAM and tile views in both.
# Each tile view was written in a session of its own corner.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/$(WIDE)_slow_1p08V_125C.lib $(TILE).slow.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM)/lib/$(WIDE)_fast_1p32V_m55C.lib $(TILE).fast.lib
export TYP_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM)/lib/$(WIDE)_typ_1p20V_25C.lib $(TILE).typical.lib
export LIB_FILES      = $(TYP_LIB_FILES)
export ADDITIONAL_GDS = $(SRAM)/gds/$(WIDE).gds $(TILE).gds

# floorplan: die, tiles, SRAMs, pins and channel blockages from flow/floorplan.py
include $(TDEC_LEVEL)/floorplan/floorplan.mk
export TDEC_FLOORPLAN      = $(TDEC_LEVEL)/floorplan
export MACRO_PLACEMENT_TCL = $(TDEC_FLOORPLAN)/macros.tcl
export IO_CONSTRAINTS      = $(TDEC_FLOORPLAN)/pins.tcl
export MACRO_PLACE_HALO    = 20 20
export TDEC_HALO           = 20
export TAPCELL_TCL         = $(TDEC_ROOT)/flow/scripts/tapcell.tcl
export MAKE_TRACKS         = $(TDEC_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL       = $(TDEC_ROOT)/flow/scripts/fastroute_top.tcl
export REMOVE_ABC_BUFFERS  = 1
# wire RC of the estimates, fitted to sign-off's extraction (runs/records/rc.rst)
export LAYER_PARASITICS_FILE = $(TDEC_ROOT)/flow/scripts/set_rc.tcl

# scan flops before the grid; the TAP's registers and the synchronisers' first stages stay plain
export POST_FLOORPLAN_TCL    = $(TDEC_ROOT)/flow/scripts/scan_replace.tcl
export TDEC_SCAN_ENABLE      = scan_en
export TDEC_SCAN_KEEP        = *.stage1$$*
export TDEC_SCAN_KEEP_CLOCKS = tck

# scan chain after global placement, in order of location. The tiles stay in
# series from tdi, as in the RTL, and the block's own flops are spliced in
# after the last tile (lane 7 at LANES = 8): from its scan_out through the clk
# root's flops, a lockup latch and the s_axis_aclk root's flops to the buffer
# scan_chain_end, which takes over the TAP's tdo input. Every tile port keeps
# the RTL's connection.
export POST_GLOBAL_PLACE_TCL = $(TDEC_ROOT)/flow/scripts/scan_stitch.tcl
export TDEC_SCAN_START       = gen_lane\[7\].u_lane/scan_out
export TDEC_SCAN_END         = gen_lane\[7\].u_lane/scan_out
export TDEC_SCAN_DOMAINS     = u_dft.u_core_clock_mux.u_cell u_dft.u_sample_clock_mux.u_cell
# then each tie cell whose loads are one macro's pins goes before those pins,
# outside the halo (flow/scripts/tie_place.tcl)
export TDEC_TIE_PLACE        = 1

# power grid, with the supply pins at the north edge
export PDN_TCL      = $(TDEC_ROOT)/flow/scripts/pdn_top.tcl
export POST_PDN_TCL = $(TDEC_ROOT)/flow/scripts/supply_pins.tcl

# placement: timing-driven placement stays off with scan flops on this kit.
# Each SRAM's read registers are placed first, in the rows in front of its
# A_DOUT pins (flow/scripts/read_registers.tcl).
export PRE_GLOBAL_PLACE_TCL = $(TDEC_ROOT)/flow/scripts/read_registers.tcl
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 0

# clock tree: the kit's fanout limit of 8 binds the tree. It is built with
# test_mode free, so that the builder balances the TAP's registers, which tck
# clocks directly, against the core's, which it clocks through the test clock
# gate and the multiplexers, and clk's macros against its registers
# (flow/scripts/cts_test_clock.tcl). After it, with test_mode at 1, the sample
# root's test input is delayed to the core root's latency, and hold is
# repaired, before the functional repair (post_cts_top.tcl).
export PRE_CTS_TCL            = $(TDEC_ROOT)/flow/scripts/cts_test_clock.tcl
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TDEC_ROOT)/flow/scripts/post_cts_top.tcl
# a register's clock pin farther than this from its leaf buffer gets a buffer
# of its own near it (flow/scripts/clock_reach.tcl)
export TDEC_CLOCK_REACH       = 250
export TDEC_CLOCK_REACH_CELL  = sg13g2_buf_16
# the sample root's test input is delayed until its registers' mean arrival is
# within this of the core root's, at the slow corner (flow/scripts/sample_tap.tcl)
export TDEC_TAP_TOLERANCE     = 0.15
export HOLD_SLACK_MARGIN      = 0.05
export SETUP_SLACK_MARGIN     = 0.0

# antenna diodes at the block's input pins and its SRAMs' pins: placed with
# the rows, connected before global route (pin_diodes.tcl, from tile_diodes.tcl)
export POST_TAPCELL_TCL     = $(TDEC_ROOT)/flow/scripts/pin_diodes.tcl
# and at the tiles' pins and the gates that tiles drive (tile_diodes.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(TDEC_ROOT)/flow/scripts/tile_diodes.tcl

# decap in free sites ahead of the router, 5% of the standard-cell area
export PRE_DETAIL_ROUTE_TCL = $(TDEC_ROOT)/flow/scripts/decap.tcl
export TDEC_DECAP_SHARE     = 0.05

# Global routing repairs: its estimate sees the nets that detour round the
# SRAMs, which the placement estimate does not (trial CB1: R2's global route
# read -5.67 ns against -0.72 ns placed; runs/records/cb1.rst). The repair
# there keeps a setup margin of its own, sized from the gap between the
# global-route estimate and sign-off's extraction (+0.30 ns median at the
# block's worst endpoints, runs/records/rc.rst); tile_diodes.tcl sets it
# before the repair. The ECO stage repairs the rest on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 0
export TDEC_GRT_SETUP_MARGIN   = 0.3
# repair_design keeps margin for routed wire capacitance at macro outputs
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# routing: global routing ends without overflow (no -allow_congestion), with
# the codebook at the band's top and the horizontal layers' adjustments of
# fastroute_top.tcl (trial G2); antenna repair runs at global route and again
# after detailed routing, which runs to its end.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
