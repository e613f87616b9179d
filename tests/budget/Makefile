# The block's longest known decode (case budget, tests/cases/README.rst) on the
# locked testbench, at the core clock and at the lowest clock ratio that the
# integration notes allow. Each run must pass and print decode_cycles of
# at most 12,000 (statement of work, Function). Target spill runs the cases
# spill_short and spill_late at both clocks, and target straddle the cases
# straddle_settings, straddle_phasor and idle_phasor; each run must pass.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../..)
BUILD ?= $(ROOT)/build/budget
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL    := $(shell cd $(ROOT) && python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))")
CELLS  := $(ROOT)/tests/unit/top/sg13g2_slgcp_1.sv $(ROOT)/tests/unit/top/sg13g2_mux2_2.sv
MACROS := $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
VERILATOR := verilator --binary --timing -j 2 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style

# core clock periods in ns: 137 MHz, and 5.85 times the 58.82 ns sample clock
PERIODS := 7.299 10.055
LIMIT   := 12000

.PHONY: all spill straddle alias twin random-start $(PERIODS)
all: $(PERIODS)

$(BUILD)/obj/tdec_tb: $(ROOT)/tb/tdec_tb.sv $(CELLS) $(addprefix $(ROOT)/,$(RTL))
	mkdir -p $(BUILD)/obj
	$(VERILATOR) --top-module tdec_tb -Mdir $(BUILD)/obj -o tdec_tb $^ $(MACROS) > $(BUILD)/compile.log 2>&1 \
	  || (tail -40 $(BUILD)/compile.log; false)

$(PERIODS): %: $(BUILD)/obj/tdec_tb $(ROOT)/tests/cases/budget.stim.hex $(ROOT)/tests/cases/budget.expect.hex
	cd $(ROOT) && $(BUILD)/obj/tdec_tb +test=budget +period_ns=$@ > $(BUILD)/budget_$@.log 2>&1 || true
	@cycles=$$(sed -n 's/^FIGURE decode_cycles \([0-9]*\)$$/\1/p' $(BUILD)/budget_$@.log | tail -1); \
	  if grep -q "BENCH PASS" $(BUILD)/budget_$@.log && ! grep -q "BENCH FAIL" $(BUILD)/budget_$@.log \
	    && [ -n "$$cycles" ] && [ "$$cycles" -le $(LIMIT) ]; then \
	    echo "budget at $@ ns: PASS, decode_cycles $$cycles of $(LIMIT)"; \
	  else \
	    tail -5 $(BUILD)/budget_$@.log; echo "budget at $@ ns: FAIL, decode_cycles '$$cycles' of $(LIMIT)"; false; \
	  fi

# continuation into a discarded window, and spill samples that come late
SPILL_CASES := spill_short spill_late
SPILL_RUNS  := $(foreach c,$(SPILL_CASES),$(addprefix $(c)@,$(PERIODS)))
spill: $(SPILL_RUNS)

# WRITE packets of settings and of phasors across a window's last sample, and
# phasor packets that end while every lane's clock is gated
STRADDLE_CASES := straddle_settings straddle_phasor idle_phasor
STRADDLE_RUNS  := $(foreach c,$(STRADDLE_CASES),$(addprefix $(c)@,$(PERIODS)))
straddle: $(STRADDLE_RUNS)

# Tags whose codeword's twin, c ^ 0xAAAA or c ^ 0x5555, lies in the codebook
# below or above it (the specification's Score): case twin on the locked
# testbench at 137 MHz and at 10.054 ns, within the lowest clock ratio of 5.85
# (58.82 / 5.85 = 10.0547 ns); each run must pass.
TWIN_PERIODS := 7.299 10.054
TWIN_RUNS    := $(addprefix twin@,$(TWIN_PERIODS))
twin: $(TWIN_RUNS)

.PHONY: $(SPILL_RUNS) $(STRADDLE_RUNS) $(TWIN_RUNS)
$(SPILL_RUNS) $(STRADDLE_RUNS) $(TWIN_RUNS): %: $(BUILD)/obj/tdec_tb
	@case=$(word 1,$(subst @, ,$@)); period=$(word 2,$(subst @, ,$@)); log=$(BUILD)/$${case}_$${period}.log; \
	  (cd $(ROOT) && $(BUILD)/obj/tdec_tb +test=$$case +period_ns=$$period > $$log 2>&1) || true; \
	  if grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$case at $$period ns: PASS"; \
	  else \
	    tail -5 $$log; echo "$$case at $$period ns: FAIL"; false; \
	  fi

# Lanes fs/16 apart (statement of work, Function; the specification's Track):
# cases alias_10, alias_9 and alias_9_weak at reset settings, alias_10_505,
# alias_10_509, alias_10_520, alias_8_600 and alias_8_605 at other lane
# spacings, and alias_overlap_a to alias_overlap_d (320 windows of a strong
# tag in an outer lane overlapped by a weaker one) and alias_overlap_moved
# (26 such windows in which the rule before the guard moved the tag) on the
# locked testbench,
# built with TDEC_LANES at the case's lane count, at both clocks; each run must
# pass.
ALIAS_CASES := alias_10@10 alias_9@9 alias_9_weak@9 alias_10_505@10 alias_10_509@10 alias_10_520@10 \
               alias_8_600@8 alias_8_605@8 alias_overlap_a@10 alias_overlap_b@10 \
               alias_overlap_c@10 alias_overlap_d@10 alias_overlap_moved@10
ALIAS_RUNS  := $(foreach c,$(ALIAS_CASES),$(addprefix $(c)@,$(PERIODS)))
alias: $(ALIAS_RUNS)

# Tags next to an image lane with a weaker tag overlapping each pulse (the
# specification's Track, Alias): cases alias_image_a to alias_image_h (960
# windows at LANES 10, reset settings) and alias_image_8_600 (120 windows at
# LANES 8, DPHI 600), at both clocks; each run must pass.
IMAGE_CASES := $(addsuffix @10,$(addprefix alias_image_,a b c d e f g h)) alias_image_8_600@8
IMAGE_RUNS  := $(foreach c,$(IMAGE_CASES),$(addprefix $(c)@,$(PERIODS)))
.PHONY: alias-image
alias-image: $(IMAGE_RUNS)

$(BUILD)/obj_lanes_%/tdec_tb: $(ROOT)/tb/tdec_tb.sv $(CELLS) $(addprefix $(ROOT)/,$(RTL))
	mkdir -p $(BUILD)/obj_lanes_$*
	$(VERILATOR) +define+TDEC_LANES=$* --top-module tdec_tb -Mdir $(BUILD)/obj_lanes_$* -o tdec_tb $^ $(MACROS) \
	  > $(BUILD)/compile_lanes_$*.log 2>&1 || (tail -40 $(BUILD)/compile_lanes_$*.log; false)

.PHONY: $(ALIAS_RUNS) $(IMAGE_RUNS)
.SECONDEXPANSION:
$(ALIAS_RUNS) $(IMAGE_RUNS): %: $(BUILD)/obj_lanes_$$(word 2,$$(subst @, ,$$*))/tdec_tb
	@case=$(word 1,$(subst @, ,$@)); lanes=$(word 2,$(subst @, ,$@)); period=$(word 3,$(subst @, ,$@)); \
	  log=$(BUILD)/$${case}_$${period}.log; \
	  (cd $(ROOT) && $(BUILD)/obj_lanes_$${lanes}/tdec_tb +test=$$case +period_ns=$$period > $$log 2>&1) || true; \
	  if grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$case at LANES $$lanes, $$period ns: PASS"; \
	  else \
	    tail -5 $$log; echo "$$case at LANES $$lanes, $$period ns: FAIL"; false; \
	  fi

# Test clean on the locked testbench from random power-up states: the RTL built
# with every register and memory at a random start (--x-initial unique) and
# each run reseeded, seeds 1 to 60, at 137 MHz; each run must pass. A core
# reset that is already low at the start gives the tiles no falling edge, so
# their registers behind closed gates must reset at a clock edge.
START_SEEDS := $(shell seq 1 60)
START_RUNS  := $(addprefix start@,$(START_SEEDS))
random-start: $(START_RUNS)

$(BUILD)/obj_start/tdec_tb: $(ROOT)/tb/tdec_tb.sv $(CELLS) $(addprefix $(ROOT)/,$(RTL))
	mkdir -p $(BUILD)/obj_start
	$(VERILATOR) --x-initial unique --x-assign unique --top-module tdec_tb -Mdir $(BUILD)/obj_start -o tdec_tb \
	  $^ $(MACROS) > $(BUILD)/compile_start.log 2>&1 || (tail -40 $(BUILD)/compile_start.log; false)

.PHONY: $(START_RUNS)
$(START_RUNS): start@%: $(BUILD)/obj_start/tdec_tb
	@log=$(BUILD)/start_$*.log; \
	  (cd $(ROOT) && $(BUILD)/obj_start/tdec_tb +test=clean +period_ns=7.299 +verilator+rand+reset+2 \
	    +verilator+seed+$* > $$log 2>&1) || true; \
	  if grep -q "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "clean from random start, seed $*: PASS"; \
	  else \
	    tail -3 $$log; echo "clean from random start, seed $*: FAIL"; false; \
	  fi
