# The power window of both levels' sign-off configurations: one decode of case
# peak at the signed-off period, from its LOAD to its return to IDLE, measured
# on the RTL with the locked testbench and a bound monitor (decode_times.sv).
# check.py compares the window with the [power] tables of both levels.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/power_window
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL    := $(shell cd $(ROOT) && python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))")
CELLS  := $(ROOT)/tests/unit/top/sg13g2_slgcp_1.sv $(ROOT)/tests/unit/top/sg13g2_mux2_2.sv
MACROS := $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR := verilator --binary --timing -j 2 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style
TOMLS ?= $(ROOT)/signoff/tdec_top.toml $(ROOT)/signoff/tdec_lane.toml

.PHONY: all
all: $(BUILD)/peak.log
	python3 check.py --log $< $(TOMLS)

$(BUILD)/obj/tdec_tb: $(ROOT)/tb/tdec_tb.sv decode_times.sv $(CELLS) $(addprefix $(ROOT)/,$(RTL))
	mkdir -p $(BUILD)/obj
	$(VERILATOR) --top-module tdec_tb -Mdir $(BUILD)/obj -o tdec_tb $^ $(MACROS) > $(BUILD)/compile.log 2>&1 \
	  || (tail -40 $(BUILD)/compile.log; false)

$(BUILD)/peak.log: $(BUILD)/obj/tdec_tb $(ROOT)/tests/cases/peak.stim.hex $(ROOT)/tests/cases/peak.expect.hex
	cd $(ROOT) && $(BUILD)/obj/tdec_tb +test=peak +period_ns=7.299 > $@.tmp 2>&1
	grep -q "BENCH PASS" $@.tmp && ! grep -q "BENCH FAIL" $@.tmp
	mv $@.tmp $@
