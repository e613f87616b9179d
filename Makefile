# Chugach-TDEC build. A stage is redone only when the content of one of its
# inputs changes: each stage depends on a stamp file holding the sha256 of its
# inputs, which flow/scripts/stamp.py rewrites only when that hash changes.

BUILD      ?= build
LANES      ?= 8
# the codebook at the band's top (runs/records/cb1.rst), or at its middle
CODEBOOK   ?= top
PYTHON     ?= python3
FLOW_CORES ?= 8
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# build/ is a folder of the checkout, or a link made by hand; a fresh
# checkout starts with an empty one

ROOT  := $(CURDIR)
B     := $(abspath $(BUILD))
STAMP := $(PYTHON) flow/scripts/stamp.py --build $(B)

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
LANE_RTL := $(call design_files,tdec_lane)
TOP_RTL  := $(call design_files,tdec_top)

KIT_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
BANK     := RM_IHPSG13_1P_256x32_c2_bm_bist
WIDE     := RM_IHPSG13_1P_256x64_c2_bm_bist

.PHONY: all model cases bench budget spill straddle alias alias-image random-start twin mf-delay power-window mbist-race unit-lane unit-dft mbist-lead unit-reset unit-reset-seeds reset-review unit-track fourstate synth-lane synth-top floorplan place-lane route-lane views-lane place-top \
  route-top early ir-estimate netlists mbist-sim scan-check scan-netlists scan-sim scan-sim-mutant tdo-cone signoff clean FORCE
all: place-top

# reference model and test cases
model:
	$(PYTHON) -m pytest tests/

cases:
	$(PYTHON) tests/gen_cases.py

bench:
	signoff run signoff/tdec_lane.toml --only design,bench
	signoff run signoff/tdec_top.toml --only design,bench

# unit benches: the lane tile and its matched filter; the block's resets, where
# every run passes but the listed misses (tests/unit/README.rst), which must fail
unit-lane:
	$(MAKE) -C tests/unit/lane BUILD=$(B)/unit/lane
unit-reset:
	$(MAKE) -C tests/unit/reset BUILD=$(B)/unit/reset ci
# the TAP and the memory test (Icarus): the TAP, the march on 13 macros, stuck
# cells, and a fault that only the last read finds on each wrapper kind and on
# a tile's bank; every fail flag up 2 clk cycles before done; every run passes
unit-dft:
	$(MAKE) -C tests/unit/dft BUILD=$(B)/unit/dft
# the same lead in the block's RTL, through the top's ports: a cell that only
# the last read finds in a buffer macro, the codebook and lane 3's tile bank
mbist-lead:
	OUT=$(B)/mbist_lead tests/mbist/lead.sh
# the reset bench's runs with seeds: rst, edge3, both and trst with seeds 1 to
# 16, the three memory-test runs with seeds 1 to 4; every run must pass
RESET_SEED_RUNS := $(foreach r,rst edge3 both trst,$(addprefix $(r)-,$(shell seq 1 16))) \
                   $(foreach r,mbist_rst mbist_trst mbist_both,$(addprefix $(r)-,$(shell seq 1 4)))
unit-reset-seeds:
	$(MAKE) -C tests/unit/reset all -k BUILD=$(B)/unit/reset_seeds RUNS="$(RESET_SEED_RUNS)"
# the longest known decode at the core clock and at the lowest clock ratio
# (tests/budget, design review RB-1)
budget:
	$(MAKE) -C tests/budget BUILD=$(B)/budget
# continuation into a discarded window, and late spill samples (tests/budget,
# design review RB2-1)
spill:
	$(MAKE) -C tests/budget BUILD=$(B)/budget spill
# memory-test requests against a running test, a window's last sample and a
# FLUSH header, at the lowest clock ratio and at 137 MHz (tests/unit/top,
# target race)
mbist-race:
	$(MAKE) -C tests/unit/top BUILD=$(B)/unit/top race
# WRITE packets of settings and of phasors across a window's last sample, and
# phasor packets that end while no decode runs (tests/budget, interface
# specification, Where requests meet)
straddle:
	$(MAKE) -C tests/budget BUILD=$(B)/budget straddle
# lanes fs/16 apart at LANES 10 and 9 (tests/budget, specification, Track)
alias:
	$(MAKE) -C tests/budget BUILD=$(B)/budget alias
# test clean from 60 random power-up states, RTL (tests/budget)
random-start:
	$(MAKE) -C tests/budget BUILD=$(B)/budget random-start
# tags next to an image lane with a weaker tag overlapping each pulse
# (tests/budget, specification, Track, Alias)
alias-image:
	$(MAKE) -C tests/budget BUILD=$(B)/budget alias-image
# tags whose codeword's twin lies below or above it in the codebook
# (tests/budget, specification, Score)
twin:
	$(MAKE) -C tests/budget BUILD=$(B)/budget twin
# the reset review's directed cases (design review RV1)
reset-review:
	tests/cases/reset_review/run.sh $(B)/reset_review
# the matched filter against the one before its segment-sum and tap registers:
# every bc_ output and done a cycle later, on random passes, replays and resets
# (tests/cases/mf_delay, design review RB3)
mf-delay:
	tests/cases/mf_delay/run.sh $(B)/mf_delay
# the power window of both levels' sign-off configurations: one decode of case
# peak at the signed-off period (tests/power_window)
power-window:
	$(MAKE) -C tests/power_window BUILD=$(B)/power_window
# the CORDIC and the tracker at their own ports: a start and a reset in each cycle
# of a run, a 17th broadcast and chain word (tests/unit/README.rst)
unit-track:
	$(MAKE) -C tests/unit/track BUILD=$(B)/unit/track ci

# four-state simulation of the RTL after reset (Icarus), with its failing copy
fourstate:
	OUT=$(B)/fourstate tests/fourstate/run.sh

# synthesis
# The kit's flops, clock gates and muxes are mapped at the slow corner; ABC_AREA
# selects the flow's area script, which maps for delay on this kit.
SYNTH_COMMON = SYNTH_DONT_USE="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" \
  SYNTH_DRIVER=sg13g2_buf_4 SYNTH_LOAD_FF=10 SYNTH_PERIOD_PS=7299 ABC_AREA=1 TMPDIR=/tmp
# The tile is mapped for area and then sized for the clock (trial AB2): its
# arithmetic maps to 12% less area than with the kit flow's delay mapping.
SYNTH_LANE = SYNTH_TOP=tdec_lane SYNTH_RTL="$(LANE_RTL)" ABC_SCRIPT=flow/scripts/abc_area_sized.script \
  SYNTH_LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(BANK)_slow_1p08V_125C.lib"
# The block's ABC maps with the kit's "30k" wire-load table: the kit selects a
# table by the level's area, and at 216,912 um2 of ABC's gates the block lies
# past the edge (190,512) into "50k", where the shared multiplier of the
# tracker mapped 0.65 ns slower at placement (run R27, trial T27w).
SYNTH_TOP = SYNTH_TOP=tdec_top SYNTH_RTL="$(TOP_RTL)" SYNTH_BLACKBOXES=tdec_lane SYNTH_PARAMS="LANES=$(LANES)" SYNTH_WIRE_LOAD=30k \
  SYNTH_LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(WIDE)_slow_1p08V_125C.lib $(SRAM_LIB)/$(BANK)_slow_1p08V_125C.lib"

synth-lane: $(B)/tdec_lane/synth.v
synth-top: $(B)/tdec_top/synth.v

$(B)/tdec_lane/synth.stamp: FORCE
	@$(STAMP) $@ --value '$(SYNTH_COMMON) $(SYNTH_LANE)' flow/scripts/synth.tcl flow/scripts/abc_area_sized.script designs/tdec_lane.json $(LANE_RTL)

$(B)/tdec_top/synth.stamp: FORCE
	@$(STAMP) $@ --value '$(SYNTH_COMMON) $(SYNTH_TOP)' flow/scripts/synth.tcl designs/tdec_top.json $(TOP_RTL)

$(B)/%/synth.v: $(B)/%/synth.stamp
	@mkdir -p $(@D)/synth
	@echo "synthesis of $*"
	@$(SYNTH_COMMON) $(if $(filter tdec_lane,$*),$(SYNTH_LANE),$(SYNTH_TOP)) SYNTH_OUT=$@.tmp SYNTH_REPORTS=$(@D)/synth \
	  yosys -c flow/scripts/synth.tcl > $(@D)/synth/yosys.log 2>&1 || { tail -20 $(@D)/synth/yosys.log; exit 1; }
	@mv $@.tmp $@
	@grep -E "cells$$|Chip area" $(@D)/synth/stat.txt

# floorplans, from both levels' synthesised areas
# The outline is the 1.5:1 core that 56% gives the synthesised netlist.
# OUTLINE (die width and height in um) pins a frozen one instead: at
# LANES = 8, revision B's, which 56% gives its netlist with the alias step
# from the 8-sample step, the tile's gates open in reset and the line's tap
# register, and whose band the floorplan's 71% ceiling admits (2344.32 1564.92
# before the tap register, 2321.28 1549.80 before the first two, 2287.20
# 1527.12 before the tap selects in eight groups and the tile plan's 1.28,
# release 1.4's 2440.32 1629.18). Another LANES
# takes the outline that 56% gives it. AREA_SCALE scales both levels' cell
# areas, for a trial outline of a netlist of another size.
OUTLINE ?= $(if $(filter 8,$(LANES)),2366.88 1580.04)
AREA_SCALE ?= 1
FLOORPLAN_DIE = $(if $(strip $(OUTLINE)),--die $(OUTLINE)) --area-scale $(AREA_SCALE)
FLOORPLAN_INPUTS = flow/floorplan.py $(B)/tdec_lane/synth/stat.json $(B)/tdec_top/synth/stat.json rtl/tdec_lane.sv rtl/tdec_top.sv
floorplan: $(B)/tdec_lane/floorplan/floorplan.json $(B)/tdec_top/floorplan/floorplan.json

$(B)/tdec_lane/floorplan.stamp: $(B)/tdec_lane/synth.v $(B)/tdec_top/synth.v FORCE
	@$(STAMP) $@ --value 'LANES=$(LANES) OUTLINE=$(OUTLINE) AREA_SCALE=$(AREA_SCALE)' $(FLOORPLAN_INPUTS)

$(B)/tdec_lane/floorplan/floorplan.json: $(B)/tdec_lane/floorplan.stamp
	$(PYTHON) flow/floorplan.py lane --lanes $(LANES) --stat $(B)/tdec_lane/synth/stat.json \
	  --top-stat $(B)/tdec_top/synth/stat.json --rtl rtl/tdec_lane.sv $(FLOORPLAN_DIE) --out $(@D)

$(B)/tdec_top/floorplan.stamp: $(B)/tdec_lane/floorplan/floorplan.json FORCE
	@$(STAMP) $@ --value 'LANES=$(LANES) CODEBOOK=$(CODEBOOK) OUTLINE=$(OUTLINE) AREA_SCALE=$(AREA_SCALE)' $(FLOORPLAN_INPUTS) $(B)/tdec_lane/floorplan/floorplan.json

$(B)/tdec_top/floorplan/floorplan.json: $(B)/tdec_top/floorplan.stamp
	$(PYTHON) flow/floorplan.py top --lanes $(LANES) --codebook $(CODEBOOK) --stat $(B)/tdec_top/synth/stat.json \
	  --tile $(B)/tdec_lane/floorplan/floorplan.json --rtl rtl/tdec_top.sv $(FLOORPLAN_DIE) --out $(@D)

# placement: floorplan, scan flops, grid, global and detailed placement in the
# flow; the flow keeps a database of every stage under orfs/results
# The platform pins every resize to the cell's footprint; our repair may
# change the footprint, since detailed placement follows every repair.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile TDEC_ROOT=$(ROOT) TDEC_BUILD=$(B) NUM_CORES=$(FLOW_CORES) \
  MATCH_CELL_FOOTPRINT=0 RCX_RULES=$(RCX_RULES)
ORFS_LANE = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/tdec_lane/config.mk WORK_HOME=$(B)/tdec_lane/orfs
ORFS_TOP  = $(ORFS) DESIGN_CONFIG=$(ROOT)/flow/tdec_top/config.mk WORK_HOME=$(B)/tdec_top/orfs
LANE_RESULTS = $(B)/tdec_lane/orfs/results/ihp-sg13g2/tdec_lane/base
TOP_RESULTS  = $(B)/tdec_top/orfs/results/ihp-sg13g2/tdec_top/base
FLOW_SCRIPTS  = $(sort $(wildcard flow/scripts/*.tcl))
LATE_SCRIPTS  = $(addprefix flow/scripts/,fastroute_top.tcl decap.tcl tile_diodes.tcl eco.tcl eco_full_guides.tcl trim_sizes.tcl last_mend.tcl write_views.tcl ir_estimate.tcl write_netlist.tcl flat_timing.tcl cts_test_clock.tcl post_cts_top.tcl clock_reach.tcl sample_tap.tcl pin_loads.tcl)
PLACE_SCRIPTS = $(filter-out $(LATE_SCRIPTS),$(FLOW_SCRIPTS))
ROUTE_SCRIPTS = $(addprefix flow/scripts/,fastroute.tcl fastroute_top.tcl decap.tcl tile_diodes.tcl pin_diodes.tcl)
ECO           = openroad -exit -no_init -threads $(FLOW_CORES) flow/scripts/eco.tcl
# sign-off's extraction rules, where they lie in the kit (runs/records/rc.rst)
RCX_RULES     = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLOORPLAN_FILES = floorplan.json floorplan.mk macros.tcl pins.tcl blockages.tcl
REPORT = openroad -exit -no_init flow/scripts/report_placed.tcl
VIEWS  = openroad -exit -no_init flow/scripts/write_views.tcl

place-lane: $(B)/tdec_lane/placed.odb
place-top: $(B)/tdec_top/placed.odb

$(B)/tdec_lane/place.stamp: $(B)/tdec_lane/floorplan/floorplan.json FORCE
	@$(STAMP) $@ $(B)/tdec_lane/synth.v $(addprefix $(B)/tdec_lane/floorplan/,$(FLOORPLAN_FILES)) flow/tdec_lane/config.mk \
	  flow/sdc/tdec_lane.func.sdc flow/sdc/tdec_lane.impl.sdc $(PLACE_SCRIPTS)

$(B)/tdec_lane/placed.odb: $(B)/tdec_lane/place.stamp
	@echo "placement and clock tree of tdec_lane"
	@rm -rf $(B)/tdec_lane/orfs
	@$(ORFS_LANE) cts > $(B)/tdec_lane/place.log 2>&1 || { tail -30 $(B)/tdec_lane/place.log; exit 1; }
	@cp $(LANE_RESULTS)/4_cts.odb $(B)/tdec_lane/cts.odb
	@cp $(LANE_RESULTS)/3_place.odb $@
	@TDEC_ODB=$@ TDEC_SDC=flow/sdc/tdec_lane.func.sdc \
	  SLOW_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(BANK)_slow_1p08V_125C.lib" \
	  FAST_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(BANK)_fast_1p32V_m55C.lib" \
	  $(REPORT) > $(B)/tdec_lane/placed.rpt 2>&1
	@TDEC_ODB=$(B)/tdec_lane/cts.odb TDEC_SDC=flow/sdc/tdec_lane.func.sdc TDEC_TREE_BUILT=1 \
	  SLOW_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(BANK)_slow_1p08V_125C.lib" \
	  FAST_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(BANK)_fast_1p32V_m55C.lib" \
	  $(REPORT) > $(B)/tdec_lane/cts.rpt 2>&1
	@grep -A2 -E "^== (setup|hold)" $(B)/tdec_lane/placed.rpt $(B)/tdec_lane/cts.rpt

# Routing, decap and antenna repair of the tile, from its database with the
# tree built; then the ECO on extracted parasitics, metal fill and GDS in the
# flow's variant 'eco'. The flow's later stages are removed first, so that a
# change of their scripts redoes them.
LANE_ECO = $(B)/tdec_lane/orfs/results/ihp-sg13g2/tdec_lane/eco
LANE_LIBS = SLOW_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(BANK)_slow_1p08V_125C.lib" \
  FAST_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(BANK)_fast_1p32V_m55C.lib"
route-lane: $(B)/tdec_lane/final.odb

$(B)/tdec_lane/route.stamp: $(B)/tdec_lane/placed.odb FORCE
	@$(STAMP) $@ $(B)/tdec_lane/cts.odb flow/tdec_lane/config.mk $(ROUTE_SCRIPTS)

$(B)/tdec_lane/routed.odb: $(B)/tdec_lane/route.stamp
	@echo "routing of tdec_lane"
	@rm -f $(LANE_RESULTS)/5_* $(LANE_RESULTS)/6_*
	@$(ORFS_LANE) do-route > $(B)/tdec_lane/route.log 2>&1 || { tail -30 $(B)/tdec_lane/route.log; exit 1; }
	@cp $(LANE_RESULTS)/5_route.odb $@

$(B)/tdec_lane/eco.stamp: $(B)/tdec_lane/routed.odb FORCE
	@$(STAMP) $@ $(B)/tdec_lane/routed.odb flow/scripts/eco.tcl flow/scripts/eco_full_guides.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/set_rc.tcl flow/scripts/split_fanout.tcl flow/sdc/tdec_lane.func.sdc \
	  flow/sdc/tdec_lane.impl.sdc

$(B)/tdec_lane/final.odb: $(B)/tdec_lane/eco.stamp
	@echo "ECO, fill and GDS of tdec_lane"
	@rm -rf $(LANE_ECO) && mkdir -p $(LANE_ECO)
	@signoff run signoff/tdec_lane.toml --only parasitics -D stage=routed --out $(B)/tdec_lane/eco_parasitics \
	  -j $(FLOW_CORES) > $(B)/tdec_lane/eco_parasitics.log 2>&1 || { tail -5 $(B)/tdec_lane/eco_parasitics.log; exit 1; }
	@$(LANE_LIBS) TDEC_ROOT=$(ROOT) TDEC_SPEF_DIR=$(B)/tdec_lane/eco_parasitics/parasitics TDEC_ODB_IN=$(B)/tdec_lane/routed.odb TDEC_ODB_OUT=$(LANE_ECO)/5_route.odb \
	  TDEC_SDC=flow/sdc/tdec_lane.impl.sdc TDEC_ECO_DIR=$(LANE_ECO) RCX_RULES=$(RCX_RULES) \
	  FASTROUTE_TCL=flow/scripts/fastroute.tcl TDEC_GRT_ARGS= \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $(ECO) > $(B)/tdec_lane/eco.log 2>&1 || { tail -30 $(B)/tdec_lane/eco.log; exit 1; }
	@cp $(LANE_RESULTS)/5_route.sdc $(LANE_ECO)/5_route.sdc
	@$(ORFS_LANE) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(B)/tdec_lane/final.log 2>&1 || { tail -30 $(B)/tdec_lane/final.log; exit 1; }
	@for kind in gds v sdc spef; do cp $(LANE_ECO)/6_final.$$kind $(B)/tdec_lane/final.$$kind; done
	@cp $(LANE_ECO)/6_final.odb $@
	@grep -A3 -E "^== (before|after)" $(B)/tdec_lane/eco.log

# The tile's abstract, GDS and timing views, from the routed tile with its
# extracted parasitics, one corner to a session, so that the fast view keeps
# the fast clock-to-output. The views read the implementation constraints, in
# which scan enable is free, so that the top's shift mode times it, and
# sign-off's extraction of the final tile at each corner (max RC slow, min RC
# fast), which flat timing reads too. Each view's checks and clock-to-output
# delays are tables over the edges at the tile's pins (view_tables.py).
# TILE_VIEWS=early writes the abstract and timing views from the tile's
# clock-tree database with estimated parasitics and no GDS: enough to place
# the block (CI), not to route it.
TILE_VIEWS ?= final
views-lane: $(B)/tdec_lane/views/tdec_lane.lef

VIEW_LANE = TDEC_SDC=flow/sdc/tdec_lane.impl.sdc TDEC_TREE_BUILT=1 TDEC_ROOT=$(ROOT)
VIEW_SPEF = $(B)/tdec_lane/views_parasitics/parasitics
ifeq ($(TILE_VIEWS),early)
VIEW_DB     = $(B)/tdec_lane/cts.odb
VIEW_INPUTS = $(VIEW_DB)
view_spef   =
else ifeq ($(TILE_VIEWS),final)
VIEW_DB     = $(B)/tdec_lane/final.odb
VIEW_INPUTS = $(VIEW_DB) $(B)/tdec_lane/final.gds
view_spef   = TDEC_SPEF=$(VIEW_SPEF)/$(1).spef
else
$(error TILE_VIEWS is early or final, not $(TILE_VIEWS))
endif

# the tile's clock-tree database is written with its placed database
$(B)/tdec_lane/cts.odb: $(B)/tdec_lane/placed.odb ;

$(B)/tdec_lane/views.stamp: $(VIEW_DB) FORCE
	@$(STAMP) $@ --value 'TILE_VIEWS=$(TILE_VIEWS)' $(VIEW_INPUTS) flow/scripts/write_views.tcl flow/scripts/pin_loads.tcl flow/scripts/view_tables.py flow/scripts/lef_antenna.py \
	  flow/sdc/tdec_lane.func.sdc flow/sdc/tdec_lane.impl.sdc

$(B)/tdec_lane/views/tdec_lane.lef: $(B)/tdec_lane/views.stamp
	@mkdir -p $(@D)
	@rm -f $(@D)/tdec_lane.gds $(@D)/tdec_lane.v
ifeq ($(TILE_VIEWS),final)
	@signoff run signoff/tdec_lane.toml --only parasitics --out $(B)/tdec_lane/views_parasitics -j $(FLOW_CORES) \
	  > $(@D)/parasitics.log 2>&1 || { tail -5 $(@D)/parasitics.log; exit 1; }
endif
	@# one session a corner, the three side by side (each alone as before)
	@$(VIEW_LANE) TDEC_ODB=$(VIEW_DB) TDEC_VIEW=$(@D)/tdec_lane.slow.lib TDEC_LEF=$@.tmp $(call view_spef,slow_1p08V_125C) \
	  TDEC_LIBS="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(BANK)_slow_1p08V_125C.lib" \
	  $(VIEWS) > $(@D)/slow.log 2>&1 & slow=$$!; \
	$(VIEW_LANE) TDEC_ODB=$(VIEW_DB) TDEC_VIEW=$(@D)/tdec_lane.fast.lib $(call view_spef,fast_1p32V_m40C) \
	  TDEC_LIBS="$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(BANK)_fast_1p32V_m55C.lib" \
	  $(VIEWS) > $(@D)/fast.log 2>&1 & fast=$$!; \
	$(VIEW_LANE) TDEC_ODB=$(VIEW_DB) TDEC_VIEW=$(@D)/tdec_lane.typical.lib $(call view_spef,typ_1p20V_25C) \
	  TDEC_LIBS="$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/$(BANK)_typ_1p20V_25C.lib" \
	  $(VIEWS) > $(@D)/typical.log 2>&1 & typical=$$!; \
	failed=0; \
	wait $$slow || { tail -20 $(@D)/slow.log; failed=1; }; \
	wait $$fast || { tail -20 $(@D)/fast.log; failed=1; }; \
	wait $$typical || { tail -20 $(@D)/typical.log; failed=1; }; \
	exit $$failed
	@$(PYTHON) flow/scripts/lef_antenna.py $@.tmp $@.tmp.pins $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(BANK).lef
	@mv $@.tmp.pins $(@D)/tdec_lane.pins
ifeq ($(TILE_VIEWS),final)
	@cp $(B)/tdec_lane/final.gds $(@D)/tdec_lane.gds
	@cp $(B)/tdec_lane/final.v $(@D)/tdec_lane.v
endif
	@mv $@.tmp $@

$(B)/tdec_top/place.stamp: $(B)/tdec_top/floorplan/floorplan.json $(B)/tdec_lane/views/tdec_lane.lef FORCE
	@$(STAMP) $@ $(B)/tdec_top/synth.v $(addprefix $(B)/tdec_top/floorplan/,$(FLOORPLAN_FILES) grid.tcl) \
	  $(addprefix $(B)/tdec_lane/views/tdec_lane.,lef slow.lib fast.lib typical.lib) \
	  flow/tdec_top/config.mk flow/sdc/tdec_top.func.sdc $(PLACE_SCRIPTS)

$(B)/tdec_top/placed.odb: $(B)/tdec_top/place.stamp
	@echo "placement of tdec_top"
	@rm -rf $(B)/tdec_top/orfs
	@$(ORFS_TOP) place > $(B)/tdec_top/place.log 2>&1 || { tail -30 $(B)/tdec_top/place.log; exit 1; }
	@cp $(TOP_RESULTS)/3_place.odb $@
	@TDEC_ODB=$@ TDEC_SDC=flow/sdc/tdec_top.func.sdc \
	  SLOW_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(WIDE)_slow_1p08V_125C.lib $(B)/tdec_lane/views/tdec_lane.slow.lib" \
	  FAST_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(WIDE)_fast_1p32V_m55C.lib $(B)/tdec_lane/views/tdec_lane.fast.lib" \
	  $(REPORT) > $(B)/tdec_top/placed.rpt 2>&1
	@grep -A2 -E "^== (setup|hold)" $(B)/tdec_top/placed.rpt

# Clock tree, spares, diodes at the tiles, routing, decap and antenna repair
# of the top, from its placed database; then the ECO, fill and GDS as for the
# tile.
TOP_ECO = $(B)/tdec_top/orfs/results/ihp-sg13g2/tdec_top/eco
# slew and capacitance margin of the block ECO's repair_design, in percent (eco.tcl)
TOP_ECO_REPAIR_MARGIN = 10
TOP_LIBS = SLOW_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(WIDE)_slow_1p08V_125C.lib $(B)/tdec_lane/views/tdec_lane.slow.lib" \
  FAST_LIB_FILES="$(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(WIDE)_fast_1p32V_m55C.lib $(B)/tdec_lane/views/tdec_lane.fast.lib"
route-top: $(B)/tdec_top/final.odb $(B)/tdec_top/final.gds

# The repair at global route does not buffer: its rebuffer chains can't be
# taken out of the routed block (run R9, runs/records/r9.rst). Its moves:
TOP_GRT_SEQUENCE = unbuffer,sizedown,sizeup,swap,clone,split
$(B)/tdec_top/route.stamp: $(B)/tdec_top/placed.odb FORCE
	@$(STAMP) $@ --value 'SETUP_MOVE_SEQUENCE=$(TOP_GRT_SEQUENCE)' $(B)/tdec_top/placed.odb flow/tdec_top/config.mk $(ROUTE_SCRIPTS) \
	  flow/scripts/post_cts.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/spares.tcl flow/scripts/split_fanout.tcl \
	  flow/scripts/cts_test_clock.tcl flow/scripts/post_cts_top.tcl flow/scripts/clock_reach.tcl flow/scripts/sample_tap.tcl

$(B)/tdec_top/routed.odb: $(B)/tdec_top/route.stamp
	$(if $(filter early,$(TILE_VIEWS)),$(error the block is routed only with TILE_VIEWS=final))
	@echo "clock tree and routing of tdec_top"
	@rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	@{ $(ORFS_TOP) do-cts && $(ORFS_TOP) SETUP_MOVE_SEQUENCE=$(TOP_GRT_SEQUENCE) do-route; } > $(B)/tdec_top/route.log 2>&1 || { tail -30 $(B)/tdec_top/route.log; exit 1; }
	@cp $(TOP_RESULTS)/5_route.odb $@

TOP_ECO_TRIM = TDEC_ECO_TRIM=20 TDEC_ECO_SETUP_MARGIN=0.1 TDEC_ECO_WIRE_BUFFERS=0
TOP_ECO_LAST = TDEC_ECO_LAST=1 TDEC_ECO_LAST_MACRO_CAP=0.0576 TDEC_ECO_LAST_ANTENNA_MARGIN=10 TDEC_ECO_LAST_CLOCK_SPAN=600

$(B)/tdec_top/eco.stamp: $(B)/tdec_top/routed.odb FORCE
	@$(STAMP) $@ --value 'TDEC_ECO_REPAIR_MARGIN=$(TOP_ECO_REPAIR_MARGIN) TDEC_ECO_BUFFER_PASS=0 TDEC_ECO_DONT_USE=sg13g2_buf_1 rounds=2+trim+shift-hold $(TOP_ECO_TRIM) $(TOP_ECO_LAST)' $(B)/tdec_top/routed.odb flow/scripts/eco.tcl flow/scripts/eco_full_guides.tcl flow/scripts/trim_sizes.tcl flow/scripts/last_mend.tcl flow/scripts/rebuffer_chains.tcl flow/scripts/set_rc.tcl flow/scripts/split_fanout.tcl flow/scripts/fastroute_top.tcl flow/sdc/tdec_top.func.sdc \
	  flow/sdc/tdec_top.impl.sdc flow/sdc/tdec_top.shift.sdc \
	  $(B)/tdec_lane/views/tdec_lane.gds

# The block's ECO: two functional rounds, each on sign-off's extraction of
# the round before, a trim round, then one of hold in shift mode (why: runs R7
# to R9 and trials E11, E12 in runs/README.rst). The trim round gives larger
# sizes to cells on paths within 0.1 ns of the limit, each judged on sign-off's
# extraction (flow/scripts/trim_sizes.tcl): the functional rounds judge their
# moves on a placement estimate of the nets they touch, and after the second
# they lose more than they gain. Run R24's third and fourth rounds read +0.133
# and -0.046 ns in the repair's view and -0.918 and -0.400 ns by sign-off
# after routing, from -0.232 ns after round two; trial T24a's trim round on
# round two's output read -0.095 ns after routing (run R20's fourth round:
# -0.011 ns, +0.202 ns in the repair's view, -0.015 ns after routing).
# The hold round also mends what the others leave near a limit (eco.tcl, "last
# round"; run R12, trial L1): SRAM
# outputs over 90% of their 0.064 pF limit at the slow corner, antenna ratios
# over 90% of the kit's.
# A round that changes nothing routes nothing.
# top_eco ROUND,INPUT,OUTPUT,DIR[,SETTINGS]: one round of the block's ECO;
# SETTINGS override the functional round's environment.
define top_eco
	@signoff run signoff/tdec_top.toml --only parasitics -D stage=$(basename $(notdir $(2))) --out $(B)/tdec_top/eco$(1)_parasitics \
	  -j $(FLOW_CORES) > $(B)/tdec_top/eco$(1)_parasitics.log 2>&1 || { tail -5 $(B)/tdec_top/eco$(1)_parasitics.log; exit 1; }
	@mkdir -p $(4)
	@$(TOP_LIBS) TDEC_ROOT=$(ROOT) TDEC_SPEF_DIR=$(B)/tdec_top/eco$(1)_parasitics/parasitics TDEC_ODB_IN=$(2) TDEC_ODB_OUT=$(3) \
	  TDEC_SDC=flow/sdc/tdec_top.impl.sdc TDEC_ECO_DIR=$(4) RCX_RULES=$(RCX_RULES) \
	  FASTROUTE_TCL=flow/scripts/fastroute_top.tcl TDEC_GRT_ARGS= TDEC_ECO_SPLIT_FANOUT=0 TDEC_ECO_BUFFER_PASS=0 TDEC_ECO_DONT_USE=sg13g2_buf_1 TDEC_ECO_REPAIR_MARGIN=$(TOP_ECO_REPAIR_MARGIN) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8" \
	  $(5) $(ECO) > $(B)/tdec_top/eco$(1).log 2>&1 || { tail -30 $(B)/tdec_top/eco$(1).log; exit 1; }
	@grep -A3 -E "^== (before|after)" $(B)/tdec_top/eco$(1).log
endef

$(B)/tdec_top/final.odb: $(B)/tdec_top/eco.stamp
	@echo "ECO, fill and GDS of tdec_top"
	@rm -rf $(TOP_ECO) $(foreach n,1 2 3 4 5,$(B)/tdec_top/eco$(n) $(B)/tdec_top/eco$(n).odb) && mkdir -p $(TOP_ECO)
	$(call top_eco,1,$(B)/tdec_top/routed.odb,$(B)/tdec_top/eco1.odb,$(B)/tdec_top/eco1)
	$(call top_eco,2,$(B)/tdec_top/eco1.odb,$(B)/tdec_top/eco2.odb,$(B)/tdec_top/eco2)
	$(call top_eco,3,$(B)/tdec_top/eco2.odb,$(B)/tdec_top/eco3.odb,$(B)/tdec_top/eco3,$(TOP_ECO_TRIM))
	$(call top_eco,4,$(B)/tdec_top/eco3.odb,$(TOP_ECO)/5_route.odb,$(TOP_ECO),TDEC_SDC=flow/sdc/tdec_top.shift.sdc TDEC_ECO_HOLD_ONLY=1 $(TOP_ECO_LAST))
	@cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO)/5_route.sdc
	@$(ORFS_TOP) FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	  > $(B)/tdec_top/final.log 2>&1 || { tail -30 $(B)/tdec_top/final.log; exit 1; }
	@for kind in v sdc spef; do cp $(TOP_ECO)/6_final.$$kind $(B)/tdec_top/final.$$kind; done
	@cp $(TOP_ECO)/6_final.odb $@

# Fill of the block's GDS, after the flow's GDS and before sign-off reads it:
# Activ and Metal1 to TopMetal2 fill as flat shapes in the top cell, by the
# kit's fill rules (flow/scripts/fill.py). The flow's own fill stage adds
# none on this platform, and the kit's density rules bind at the block.
$(B)/tdec_top/fill.stamp: $(B)/tdec_top/final.odb FORCE
	@$(STAMP) $@ $(TOP_ECO)/6_final.gds flow/scripts/fill.py

$(B)/tdec_top/final.gds: $(B)/tdec_top/fill.stamp
	@echo "fill of tdec_top"
	@$(PYTHON) flow/scripts/fill.py $(TOP_ECO)/6_final.gds $@.tmp --report $(B)/tdec_top/fill.rpt \
	  > $(B)/tdec_top/fill.log 2>&1 || { tail -20 $(B)/tdec_top/fill.log; exit 1; }
	@mv $@.tmp $@
	@cat $(B)/tdec_top/fill.rpt

# constraints and taps on each placed database
early: $(B)/tdec_lane/placed.odb $(B)/tdec_top/placed.odb
	signoff run signoff/tdec_lane.toml --early $(B)/tdec_lane/placed.odb
	signoff run signoff/tdec_top.toml --early $(B)/tdec_top/placed.odb

# static IR estimate of the lane with its tree and of the placed top, each tile
# drawing the lane's estimated power; no figure of it stands in doc/ now
IR_ESTIMATE = openroad -exit -no_init -threads $(FLOW_CORES) flow/scripts/ir_estimate.tcl
ir-estimate: $(B)/tdec_lane/placed.odb $(B)/tdec_top/placed.odb
	@mkdir -p $(B)/tdec_lane/ir $(B)/tdec_top/ir
	@TDEC_ODB=$(B)/tdec_lane/cts.odb TDEC_SDC=flow/sdc/tdec_lane.func.sdc TDEC_TREE_BUILT=1 TDEC_OUT=$(B)/tdec_lane/ir \
	  TDEC_LIBS="$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/$(BANK)_typ_1p20V_25C.lib" \
	  $(IR_ESTIMATE) > $(B)/tdec_lane/ir/estimate.log 2>&1 || { tail -20 $(B)/tdec_lane/ir/estimate.log; exit 1; }
	@$(PYTHON) scripts/ir_summary.py $(B)/tdec_lane/ir
	@TDEC_ODB=$(B)/tdec_top/placed.odb TDEC_SDC=flow/sdc/tdec_top.func.sdc TDEC_OUT=$(B)/tdec_top/ir \
	  TDEC_TILE_MW=$$(awk '$$1 == "cells_mw" { print $$2 }' $(B)/tdec_lane/ir/power.txt) \
	  TDEC_LIBS="$(KIT_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_LIB)/$(WIDE)_typ_1p20V_25C.lib $(B)/tdec_lane/views/tdec_lane.typical.lib" \
	  $(IR_ESTIMATE) > $(B)/tdec_top/ir/estimate.log 2>&1 || { tail -20 $(B)/tdec_top/ir/estimate.log; exit 1; }
	@$(PYTHON) scripts/ir_summary.py $(B)/tdec_top/ir

# Scan chains. scan-check walks each placed database's chain; at the top it
# runs from lane LANES-1's scan_out through the block's own flops to the buffer
# scan_chain_end, and the links name tdi into lane 0, the tiles' ports in
# series and the TAP register that scan_chain_end feeds.
SCAN_CHECK = openroad -exit -no_init scripts/checks/scan_chain.tcl
scan-check: $(B)/tdec_lane/placed.odb $(B)/tdec_lane/cts.odb $(B)/tdec_top/placed.odb
	TDEC_ODB=$(B)/tdec_lane/placed.odb TDEC_SCAN_START=scan_in TDEC_SCAN_END=scan_out TDEC_SCAN_ENABLE=scan_en \
	  TDEC_SCAN_ORDER=$(B)/tdec_lane/scan_chain.txt $(SCAN_CHECK)
	TDEC_ODB=$(B)/tdec_lane/cts.odb TDEC_SCAN_START=scan_in TDEC_SCAN_END=scan_out TDEC_SCAN_ENABLE=scan_en $(SCAN_CHECK)
	links="tdi gen_lane\\[0\\].u_lane/scan_in $$(for h in $$(seq 0 $$(($(LANES) - 2))); do \
	  printf 'gen_lane\\[%d\\].u_lane/scan_out gen_lane\\[%d\\].u_lane/scan_in ' $$h $$((h + 1)); done) \
	  scan_chain_end/X tdo?_DFF*"; \
	TDEC_ODB=$(B)/tdec_top/placed.odb TDEC_SCAN_START="gen_lane\[$$(($(LANES) - 1))\].u_lane/scan_out" \
	  TDEC_SCAN_END=scan_chain_end/A TDEC_SCAN_ENABLE=scan_en TDEC_SCAN_LINKS="$$links" \
	  TDEC_SCAN_ORDER=$(B)/tdec_top/scan_chain.txt $(SCAN_CHECK)

# The TAP's tdo register reads the chain's end (scan_chain_end) in the layout
# where it reads lane LANES-1's scan_out in the synthesised netlist; sign-off's
# equiv cannot hold test mode off, so this proves that the register's D is
# otherwise the same function (default: the placed netlist). It checks too
# that the pin which sign-off's [[inserted]] holds for test mode is test_mode's
# on the gate that takes the chain's end.
TDO_HOLD = $(shell $(PYTHON) -c "import tomllib; print(*[k for i in tomllib.load(open('signoff/tdec_top.toml', 'rb'))['inserted'] for k in i['hold'] if '*' not in k])")
tdo-cone: $(B)/tdec_top/synth.v $(if $(filter command line,$(origin NETLIST_TOP)),,$(B)/scan/tdec_top.v)
	$(PYTHON) scripts/checks/tdo_cone.py $(B)/tdec_top/synth.v $(NETLIST_TOP) $(B)/scan/tdo_cone \
	  --tile-out '\gen_lane[$(shell echo $$(($(LANES) - 1)))].u_lane/scan_out' --hold '$(TDO_HOLD)'

# Scan simulation of the whole block through the TAP. By default the netlists
# come from the tile with its tree and the placed top; NETLIST_TOP and
# NETLIST_LANE name others, such as the routed ones.
SCAN_NETLISTS = $(B)/scan/tdec_top.v $(B)/scan/tdec_lane.v
NETLIST_TOP  ?= $(B)/scan/tdec_top.v
NETLIST_LANE ?= $(B)/scan/tdec_lane.v
scan-netlists: $(SCAN_NETLISTS)

$(B)/scan/tdec_top.v: $(B)/tdec_top/placed.odb
	@mkdir -p $(@D)
	TDEC_ODB=$< TDEC_NETLIST=$@ openroad -exit -no_init tests/scan/write_netlist.tcl > $(@D)/tdec_top.netlist.log 2>&1

$(B)/scan/tdec_lane.v: $(B)/tdec_lane/cts.odb
	@mkdir -p $(@D)
	TDEC_ODB=$< TDEC_NETLIST=$@ openroad -exit -no_init tests/scan/write_netlist.tcl > $(@D)/tdec_lane.netlist.log 2>&1

scan-sim: $(if $(filter command line,$(origin NETLIST_TOP) $(origin NETLIST_LANE)),,$(SCAN_NETLISTS))
	SCAN_THREADS=$(FLOW_CORES) tests/scan/run.sh $(NETLIST_TOP) $(NETLIST_LANE) $(B)/scan/sim

# The same simulation must fail on a tile whose middle scan flop has its scan
# enable tied low.
scan-sim-mutant: $(if $(filter command line,$(origin NETLIST_TOP) $(origin NETLIST_LANE)),,$(SCAN_NETLISTS))
	@mkdir -p $(B)/scan/mutant
	$(PYTHON) tests/scan/mutate.py $(NETLIST_LANE) $(B)/scan/mutant/tdec_lane.v
	@if SCAN_THREADS=$(FLOW_CORES) tests/scan/run.sh $(NETLIST_TOP) $(B)/scan/mutant/tdec_lane.v $(B)/scan/mutant/sim; then \
	  echo "scan-sim-mutant: the simulation passed a broken chain"; exit 1; \
	else echo "scan-sim-mutant: the simulation failed, as it must"; fi

# Verilog netlists of the placed databases, and the memory test through the
# top's ports on a pair of netlists (default: the scan simulation's)
netlists: $(B)/tdec_lane/netlist/placed.v $(B)/tdec_top/netlist/placed.v

$(B)/%/netlist/placed.v: $(B)/%/placed.odb flow/scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@TDEC_ODB=$< TDEC_NETLIST=$@.tmp openroad -exit -no_init flow/scripts/write_netlist.tcl > $(@D)/placed.log 2>&1 \
	  || { tail -20 $(@D)/placed.log; exit 1; }
	@mv $@.tmp $@

mbist-sim: $(if $(filter command line,$(origin NETLIST_TOP) $(origin NETLIST_LANE)),,$(SCAN_NETLISTS))
	OUT=$(B)/mbist THREADS=$(FLOW_CORES) tests/mbist/run.sh $(NETLIST_TOP) $(NETLIST_LANE)

# the reset bench and the four-state check on a netlist pair (the final ones in
# make signoff); every reset run must pass, RESET_JOBS side by side
RESET_JOBS ?= 1
.PHONY: net-reset net-reset-seeds net-fourstate
net-reset: $(if $(filter command line,$(origin NETLIST_TOP) $(origin NETLIST_LANE)),,$(SCAN_NETLISTS))
	THREADS=$(FLOW_CORES) scripts/netlist_reset.sh . $(NETLIST_TOP) $(NETLIST_LANE) $(B)/net/reset all -k -j$(RESET_JOBS)
net-reset-seeds: $(if $(filter command line,$(origin NETLIST_TOP) $(origin NETLIST_LANE)),,$(SCAN_NETLISTS))
	THREADS=$(FLOW_CORES) scripts/netlist_reset.sh . $(NETLIST_TOP) $(NETLIST_LANE) $(B)/net/reset all -k -j$(RESET_JOBS) \
	  RUNS="$(RESET_SEED_RUNS)"
net-fourstate: $(if $(filter command line,$(origin NETLIST_TOP) $(origin NETLIST_LANE)),,$(SCAN_NETLISTS))
	scripts/netlist_fourstate.sh . $(NETLIST_TOP) $(NETLIST_LANE) $(B)/net/fourstate

# Sign-off of every level from a clean checkout to GDS, with the project's
# own checks, flat timing and the netlist simulations (scripts/signoff_all.sh)
signoff: $(B)/tdec_lane/final.odb $(B)/tdec_top/final.odb $(B)/tdec_top/final.gds
	CORES=$(FLOW_CORES) scripts/signoff_all.sh

clean:
	rm -rf $(B)/tdec_lane $(B)/tdec_top

FORCE:

# Views for chip integration from both levels' final databases, into
# $(B)/handoff (doc/integration.rst). RUN names the run in the SDCs' header.
.PHONY: handoff
handoff: $(B)/tdec_lane/final.odb $(B)/tdec_top/final.odb
	BUILD=$(B) CORES=$(FLOW_CORES) RUN="$(RUN)" scripts/handoff.sh

# Measurements for the floorplan reviews' open findings (doc/design_review.rst:
# FR-4, FR-5, FR-6, FR3-1, FR3-5, FR3-6, FR3-9, FR3-10) on the block's final
# database with sign-off's slow extraction, its placed database and the global
# route's congestion reports. It builds nothing: run it after route-top and the
# block's sign-off. It prints figures and judges none; it fails when one can't be
# measured. REVIEW_OUT moves the report out of a build folder that is read-only.
# REVIEW_CORNER=fast gives the same figures at the fast corner (hold).
REVIEW_CORNER ?= slow
ifeq ($(REVIEW_CORNER),fast)
  REVIEW_LIBS = $(KIT_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_LIB)/$(WIDE)_fast_1p32V_m55C.lib $(B)/tdec_lane/views/tdec_lane.fast.lib
  REVIEW_SPEF = fast_1p32V_m40C
  REVIEW_OUT ?= $(B)/tdec_top/review_measures.fast.rpt
else
  REVIEW_LIBS = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(WIDE)_slow_1p08V_125C.lib $(B)/tdec_lane/views/tdec_lane.slow.lib
  REVIEW_SPEF = slow_1p08V_125C
  REVIEW_OUT ?= $(B)/tdec_top/review_measures.rpt
endif
REVIEW_TOP_OUT ?= $(B)/signoff/tdec_top
.PHONY: review-measures
review-measures:
	@mkdir -p $(dir $(REVIEW_OUT))
	@TDEC_ODB=$(B)/tdec_top/final.odb TDEC_PLACED_ODB=$(B)/tdec_top/placed.odb \
	  TDEC_SPEF=$(REVIEW_TOP_OUT)/parasitics/$(REVIEW_SPEF).spef TDEC_CORNER=$(REVIEW_SPEF) TDEC_LIBS="$(REVIEW_LIBS)" \
	  TDEC_SDC=flow/sdc/tdec_top.func.sdc TDEC_FLOORPLAN=$(B)/tdec_top/floorplan/floorplan.json \
	  TDEC_CONGESTION="$(wildcard $(subst /results/,/reports/,$(TOP_RESULTS))/congestion*.rpt)" \
	  openroad -exit -no_init -threads $(FLOW_CORES) scripts/review_measures.tcl > $(REVIEW_OUT).tmp 2>&1 \
	  || { tail -5 $(REVIEW_OUT).tmp; echo "review-measures failed: $(REVIEW_OUT).tmp"; exit 1; }
	@mv $(REVIEW_OUT).tmp $(REVIEW_OUT)
	@echo "review-measures: $(REVIEW_OUT)"

# Blocked tracks in the global router's grid (scripts/grid_blockage.tcl):
# Metal5 at the TopMetal1 strap columns (design review FR3-9), Metal2 and
# Metal4 over the west strip (FR-7). GRID_ODB is a global-routed database,
# GRID_FLOORPLAN its generator's floorplan.json; the report goes to GRID_OUT.
GRID_ODB       ?= $(TOP_RESULTS)/5_1_grt.odb
GRID_FLOORPLAN ?= $(B)/tdec_top/floorplan/floorplan.json
GRID_OUT       ?= $(B)/tdec_top/grid_blockage.rpt
GRID_THREADS   ?= 3
.PHONY: grid-blockage
grid-blockage:
	@mkdir -p $(dir $(GRID_OUT))
	@TDEC_ODB=$(GRID_ODB) TDEC_FLOORPLAN=$(GRID_FLOORPLAN) TDEC_FASTROUTE=flow/scripts/fastroute_top.tcl TDEC_HALO=20 \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -exit -no_init -threads $(GRID_THREADS) scripts/grid_blockage.tcl > $(GRID_OUT).tmp 2>&1 \
	  || { tail -5 $(GRID_OUT).tmp; echo "grid-blockage failed: $(GRID_OUT).tmp"; exit 1; }
	@mv $(GRID_OUT).tmp $(GRID_OUT)
	@grep -v '^\[\(INFO\|WARNING\)' $(GRID_OUT) | sed -n '/: gcell grid /,$$p'

# The block's filled GDS against the kit's antenna deck with diodes under
# 0.16 um2 and driver diffusion joined only by a higher metal not counted
# (make signoff runs it too).
.PHONY: antenna-strict
antenna-strict:
	python3 scripts/antenna_strict.py $(B)/tdec_top/final.gds --top tdec_top --out $(B)/antenna_strict --threads $(FLOW_CORES)

# Area by unit and by kind at both levels: synthesis with the hierarchy kept,
# each unit's arithmetic, multiplexers and tables counted apart
# (scripts/area/breakdown.tcl). Not a stage of the flow.
.PHONY: area-breakdown
area-breakdown:
	@mkdir -p $(B)/area
	$(SYNTH_COMMON) $(SYNTH_LANE) SYNTH_REPORTS=$(B)/area/tdec_lane yosys -c scripts/area/breakdown.tcl > $(B)/area/tdec_lane.log 2>&1 \
	  || { tail -5 $(B)/area/tdec_lane.log; exit 1; }
	$(SYNTH_COMMON) $(SYNTH_TOP) SYNTH_REPORTS=$(B)/area/tdec_top yosys -c scripts/area/breakdown.tcl > $(B)/area/tdec_top.log 2>&1 \
	  || { tail -5 $(B)/area/tdec_top.log; exit 1; }
	$(PYTHON) scripts/area/table.py $(B)/area/tdec_lane/stat.json --top tdec_lane --depth 2 \
	  --liberty $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib > $(B)/area/tdec_lane.md
	$(PYTHON) scripts/area/table.py $(B)/area/tdec_top/stat.json --top tdec_top --depth 1 \
	  --liberty $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib > $(B)/area/tdec_top.md
	@cat $(B)/area/tdec_lane.md $(B)/area/tdec_top.md
