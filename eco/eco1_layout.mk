# ECO 1 (resets): the metal-only layout change on the block's final database,
# from the checkout's root:
#   make -f eco/eco1_layout.mk eco1-layout
# It builds build/eco1/tdec_top/final.odb, final.v, final.def and final.gds
# (and synth.v, the synthesis as the ECO's sign-off reads it)
# from build/tdec_top/final.odb, the tile's views (build/tdec_lane/views) and the patched RTL's
# synthesis (build/eco1/synth/tdec_top/synth.v). The frozen design's stages are
# not rebuilt here: build/tdec_top/final.odb must exist (make route-top).
# A stage is redone when the content of one of its inputs changes, as in the
# Makefile (flow/scripts/stamp.py).
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ECO1_BUILD ?= $(abspath build)
FLOW_CORES ?= 3
PYTHON     ?= python3
FLOW_HOME  ?= /opt/orfs/flow
PDK_ROOT   ?= /opt/pdk
export FLOW_HOME PDK_ROOT

ROOT  := $(CURDIR)
B     := $(ECO1_BUILD)
E     := $(B)/eco1/tdec_top
STAMP := $(PYTHON) flow/scripts/stamp.py

KIT_LIB  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
WIDE     := RM_IHPSG13_1P_256x64_c2_bm_bist
RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
TOP_SLOW_LIBS = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)/$(WIDE)_slow_1p08V_125C.lib \
  $(B)/tdec_lane/views/tdec_lane.slow.lib

# the flow's GDS stage for the ECO's database, in a work folder of its own
# (variant eco1), with the configuration of the block
ECO1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile TDEC_ROOT=$(ROOT) TDEC_BUILD=$(B) \
  NUM_CORES=$(FLOW_CORES) DESIGN_CONFIG=$(ROOT)/flow/tdec_top/config.mk WORK_HOME=$(E)/orfs FLOW_VARIANT=eco1
ECO1_RESULTS = $(E)/orfs/results/ihp-sg13g2/tdec_top/eco1
ECO1_LOGS    = $(E)/orfs/logs/ihp-sg13g2/tdec_top/eco1

.PHONY: eco1-layout eco1-synth eco1-map FORCE
eco1-layout: $(E)/synth.v $(E)/final.odb $(E)/final.v $(E)/final.gds

# the patched RTL (eco/apply.sh) and its synthesis, by the Makefile's own
# synthesis target with the patched files (as trial E2Y1)
$(E)/src.stamp: FORCE
	@$(STAMP) $@ eco/apply.sh eco/eco1_reset.patch eco/eco1_reset_bench.patch eco/eco1_dft_bench.patch \
	  designs/tdec_top.json $(wildcard rtl/*.sv)

$(B)/eco1/tdec_top.json: $(E)/src.stamp
	eco/apply.sh $(B)/eco1/src

eco1-synth: $(B)/eco1/tdec_top.json
	@$(MAKE) --no-print-directory synth-top BUILD=$(B)/eco1/synth \
	  TOP_RTL="$$($(PYTHON) -c "import json; print(' '.join(json.load(open('$(B)/eco1/tdec_top.json'))['files']))")"

$(B)/eco1/synth/tdec_top/synth.v: eco1-synth ;

# the synthesis as sign-off reads it (files.synth): release 1.3's name for the
# gate that takes the scan chain's end into the tdo register, so that
# [[inserted]] holds test mode on the same gate in both netlists
# (eco1_names.py; the last lane's scan output is lane_scan[LANES])
LANES ?= 8
$(E)/synth.v: $(B)/eco1/synth/tdec_top/synth.v eco/eco1_names.py
	@mkdir -p $(@D)
	$(PYTHON) eco/eco1_names.py $< $@.tmp --name _54461_ --chain-end '\lane_scan[$(LANES)] '
	@mv $@.tmp $@

# what the change must make, by function and register name (eco1_map.py)
eco1-map: $(E)/eco1_map.tcl
$(E)/map.stamp: $(B)/eco1/synth/tdec_top/synth.v FORCE
	@$(STAMP) $@ eco/eco1_map.py $(B)/eco1/synth/tdec_top/synth.v $(B)/tdec_top/final.v

$(E)/eco1_map.tcl: $(E)/map.stamp
	@mkdir -p $(@D)
	$(PYTHON) eco/eco1_map.py $(B)/eco1/synth/tdec_top/synth.v $(B)/tdec_top/final.v $@.tmp
	@mv $@.tmp $@

# the change on the spares, its routing, the database, netlist and DEF
$(E)/layout.stamp: $(E)/eco1_map.tcl FORCE
	@$(STAMP) $@ --value 'TDEC_ECO1_FANOUT=$(TDEC_ECO1_FANOUT) TDEC_ECO1_MAX_SLEW_NS=$(TDEC_ECO1_MAX_SLEW_NS)' \
	  $(E)/eco1_map.tcl $(B)/tdec_top/final.odb eco/eco1_layout.tcl flow/scripts/fastroute_top.tcl flow/scripts/set_rc.tcl \
	  flow/sdc/tdec_top.func.sdc flow/sdc/tdec_top.impl.sdc $(B)/tdec_lane/views/tdec_lane.slow.lib

$(E)/final.odb: $(E)/layout.stamp
	@echo "ECO 1 layout of tdec_top"
	@rm -f $@ $(E)/final.v $(E)/final.def $(E)/final.gds
	@TDEC_ROOT=$(ROOT) TDEC_ODB_IN=$(B)/tdec_top/final.odb TDEC_ECO1_MAP=$(E)/eco1_map.tcl TDEC_ECO1_DIR=$(E) \
	  TDEC_SDC=flow/sdc/tdec_top.impl.sdc SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" FASTROUTE_TCL=flow/scripts/fastroute_top.tcl \
	  RCX_RULES=$(RCX_RULES) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  TDEC_ECO1_FANOUT=$(TDEC_ECO1_FANOUT) TDEC_ECO1_MAX_SLEW_NS=$(TDEC_ECO1_MAX_SLEW_NS) \
	  openroad -exit -no_init -threads $(FLOW_CORES) eco/eco1_layout.tcl > $(E)/eco1_layout.log 2>&1 \
	  || { tail -30 $(E)/eco1_layout.log; rm -f $@; exit 1; }
	@grep -E "^(control_rst_n|u_dft|check|spares used|slew|routing)" $(E)/eco1_layout.rpt

# its netlist and DEF, as the flow writes them, and its slews on the flow's
# extraction
$(E)/final.def: $(E)/final.odb eco/eco1_outputs.tcl
	@rm -f $@ $(E)/final.v
	@TDEC_ROOT=$(ROOT) TDEC_ECO1_DIR=$(E) TDEC_SDC=flow/sdc/tdec_top.impl.sdc SLOW_LIB_FILES="$(TOP_SLOW_LIBS)" \
	  RCX_RULES=$(RCX_RULES) openroad -exit -no_init -threads $(FLOW_CORES) eco/eco1_outputs.tcl > $(E)/eco1_outputs.log 2>&1 \
	  || { tail -30 $(E)/eco1_outputs.log; rm -f $@; exit 1; }
	@grep "^slew" $(E)/eco1_outputs.rpt

$(E)/final.v: $(E)/final.def ;

# The GDS as the block's: the flow's GDS stage (ORFS do-gds: the DEF merged
# with the cells', the SRAM's and the tile's GDS by KLayout), then the metal
# fill of flow/scripts/fill.py. The flow's stages before it (fill cells, final
# report) change nothing that the DEF holds, so the DEF that the ECO script
# writes takes the final report's place. Activ fill, a base layer, is release
# 1.3's: fill.py keeps Activ fill off every instance box in the top cell, vias
# among them, so it would move with the new vias (trial EL9: 5 shapes);
# eco1_activ.py copies the frozen block's Activ fill instead.
$(E)/gds.stamp: $(E)/final.def FORCE
	@$(STAMP) $@ $(E)/final.def flow/scripts/fill.py eco/eco1_activ.py flow/tdec_top/config.mk \
	  $(B)/tdec_lane/views/tdec_lane.gds $(B)/tdec_lane/views/tdec_lane.lef $(B)/tdec_top/final.gds

$(E)/final.gds: $(E)/gds.stamp
	@echo "GDS and fill of the ECO 1 layout"
	@rm -rf $(E)/orfs && mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	@cp $(E)/final.def $(ECO1_RESULTS)/6_final.def
	@$(ECO1_ORFS) do-gds > $(E)/gds.log 2>&1 || { tail -30 $(E)/gds.log; exit 1; }
	@$(PYTHON) flow/scripts/fill.py $(ECO1_RESULTS)/6_final.gds $(E)/metal_fill.gds --no-activ --report $(E)/fill.rpt \
	  > $(E)/fill.log 2>&1 || { tail -20 $(E)/fill.log; exit 1; }
	@$(PYTHON) eco/eco1_activ.py $(E)/metal_fill.gds $(B)/tdec_top/final.gds $@.tmp > $(E)/activ.log 2>&1 \
	  || { tail -20 $(E)/activ.log; exit 1; }
	@rm -f $(E)/metal_fill.gds
	@mv $@.tmp $@
	@cat $(E)/fill.rpt $(E)/activ.log

FORCE:

# a picture of the changed nets' wires around the change (eco1_picture.py),
# into $(E)/eco1_wires.png; BOX in um
ECO1_PICTURE_BOX ?= 0 1000 300 1260
ECO1_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(WIDE).lef $(B)/tdec_lane/views/tdec_lane.lef
.PHONY: eco1-picture
eco1-picture: $(E)/final.def
	klayout -zz -r eco/eco1_picture.py -rd deffile=$(E)/final.def -rd nets=$(E)/eco1_nets.txt \
	  -rd lefs="$(ECO1_LEFS)" -rd box="$(ECO1_PICTURE_BOX)" -rd png=$(E)/eco1_wires.png
