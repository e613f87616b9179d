# tdec_lane, one Doppler lane with its bank, hardened once for every lane of tdec_top.
# The project's Makefile sets TDEC_ROOT and TDEC_BUILD.
export TDEC_ROOT TDEC_BUILD

export DESIGN_NAME     = tdec_lane
export DESIGN_NICKNAME = tdec_lane
export PLATFORM        = ihp-sg13g2

TDEC_LEVEL  = $(TDEC_BUILD)/tdec_lane
SRAM        = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
BANK        = RM_IHPSG13_1P_256x32_c2_bm_bist
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib

# synthesis: the project's own netlist
export SYNTH_NETLIST_FILES = $(TDEC_LEVEL)/synth.v
# The flow repairs with scan enable free (tdec_lane.impl.sdc); sign-off's
# functional mode holds it at 0 (tdec_lane.func.sdc, which impl.sdc reads).
export SDC_FILE            = $(TDEC_ROOT)/flow/sdc/tdec_lane.impl.sdc
export TDEC_SDC            = $(SDC_FILE)
export ADDITIONAL_LEFS     = $(SRAM)/lef/$(BANK).lef

# corners: slow for setup and hold, fast for hold; the bank's views in both
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM)/lib/$(BANK)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM)/lib/$(BANK)_fast_1p32V_m55C.lib
export TYP_LIB_FILES  = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM)/lib/$(BANK)_typ_1p20V_25C.lib
export LIB_FILES      = $(TYP_LIB_FILES)
export ADDITIONAL_GDS = $(SRAM)/gds/$(BANK).gds

# floorplan: die, bank and pins from flow/floorplan.py
include $(TDEC_LEVEL)/floorplan/floorplan.mk
export TDEC_FLOORPLAN      = $(TDEC_LEVEL)/floorplan
export MACRO_PLACEMENT_TCL = $(TDEC_FLOORPLAN)/macros.tcl
export IO_CONSTRAINTS      = $(TDEC_FLOORPLAN)/pins.tcl
export MACRO_PLACE_HALO    = 20 20
export TDEC_HALO           = 20
export TAPCELL_TCL         = $(TDEC_ROOT)/flow/scripts/tapcell.tcl
export MAKE_TRACKS         = $(TDEC_ROOT)/flow/scripts/make_tracks.tcl
export FASTROUTE_TCL       = $(TDEC_ROOT)/flow/scripts/fastroute.tcl
export REMOVE_ABC_BUFFERS  = 1
# wire RC of the estimates, fitted to sign-off's extraction (runs/records/rc.rst)
export LAYER_PARASITICS_FILE = $(TDEC_ROOT)/flow/scripts/set_rc.tcl

# scan flops before the grid: every register of the tile becomes a scan flop
export POST_FLOORPLAN_TCL = $(TDEC_ROOT)/flow/scripts/scan_replace.tcl
export TDEC_SCAN_ENABLE   = scan_en

# scan chain after global placement, in order of location, from scan_in to scan_out
export POST_GLOBAL_PLACE_TCL = $(TDEC_ROOT)/flow/scripts/scan_stitch.tcl
export TDEC_SCAN_START       = scan_in
export TDEC_SCAN_END         = scan_out
export TDEC_SCAN_DOMAINS     = clk

# power grid: Metal5 straps over the logic and across the bank, which are the tile's supply pins
export PDN_TCL = $(TDEC_ROOT)/flow/scripts/pdn_lane.tcl

# placement: timing-driven placement stays off with scan flops on this kit
export PLACE_DENSITY     = 0.70
export GPL_TIMING_DRIVEN = 0

# clock tree: the kit's fanout limit of 8 binds the tree
export CTS_CLUSTER_SIZE        = 8
export CTS_BUF_DISTANCE        = 100
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(TDEC_ROOT)/flow/scripts/post_cts.tcl
export HOLD_SLACK_MARGIN       = 0.05
# 0.2 ns: the calibrated estimate's gap to sign-off after routing (runs/records/rc.rst)
export SETUP_SLACK_MARGIN      = 0.2

# antenna diodes at the input pins and the SRAM's input pins: placed with the
# rows, connected before global route (pin_diodes.tcl)
export POST_TAPCELL_TCL     = $(TDEC_ROOT)/flow/scripts/pin_diodes.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TDEC_ROOT)/flow/scripts/pin_diodes.tcl

# decap in free sites ahead of the router, 5% of the standard-cell area
export PRE_DETAIL_ROUTE_TCL = $(TDEC_ROOT)/flow/scripts/decap.tcl
export TDEC_DECAP_SHARE     = 0.05

# Global routing repairs nothing: its parasitics read about 0.6 ns worse than
# extraction, and its repair strung buf_1 chains into critical paths. The
# routed database is repaired by the ECO stage on extracted parasitics.
export SKIP_INCREMENTAL_REPAIR = 1
# repair_design keeps margin for routed wire capacitance at macro outputs
export CAP_MARGIN  = 20
export SLEW_MARGIN = 20

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
