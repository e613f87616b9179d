# Unit tests of the lane tile and the matched filter (Verilator)
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/lane
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# the simulations are short, so the C++ is built without optimisation
VERILATOR := verilator --binary --timing -j 2 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
             -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

LANE_RTL := $(addprefix $(ROOT)/rtl/, tdec_lane.sv tdec_lane_rotate.sv tdec_lane_booth.sv tdec_lane_compress.sv \
              tdec_lane_metric.sv tdec_lane_bank.sv tdec_lane_phasor_table.sv tdec_sram_256x32.sv tdec_clock_gate.sv)
lane_FILES := tdec_lane_tb.sv sg13g2_slgcp_1.sv $(LANE_RTL)
lane_MODELS := $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
mf_FILES := tdec_mf_tb.sv sg13g2_slgcp_1.sv $(addprefix $(ROOT)/rtl/, tdec_mf.sv tdec_mf_line.sv tdec_mf_segment.sv tdec_lane_compress.sv tdec_clock_gate.sv)
mf_MODELS :=

.PHONY: all lane mf mutants
all: lane mf

define unit_test
$(BUILD)/$(1)/tdec_$(1)_tb: $$($(1)_FILES)
	mkdir -p $(BUILD)/$(1)
	$(VERILATOR) --top-module tdec_$(1)_tb -Mdir $(BUILD)/$(1) -o tdec_$(1)_tb $$^ $$($(1)_MODELS) \
	  > $(BUILD)/$(1)/compile.log 2>&1 || (tail -40 $(BUILD)/$(1)/compile.log; false)

# a run passes when it prints PASS and no FAIL
$(1): $(BUILD)/$(1)/tdec_$(1)_tb
	$$< | tee $(BUILD)/$(1)/run.log | grep -v "^- "
	grep -qx PASS $(BUILD)/$(1)/run.log && ! grep -qx FAIL $(BUILD)/$(1)/run.log
endef

$(foreach test,lane mf,$(eval $(call unit_test,$(test))))

# each mutant of mutants.sh must make the lane bench fail
mutants:
	./mutants.sh $(BUILD)
