# Unit benches of the CORDIC and the tracker at their own ports (Verilator); the
# tracker, scorer and canceller against ref.py are in run_tests.sh.
#   make cordic   tb_cordic: results, handshake, a start and a reset in each cycle of a run
#   make track    tb_track on tests/cases/track, 40 cases at LANES 8 (track.hex) and 40 at
#                 LANES 10 (track_10.hex), each as given and with a 17th broadcast and
#                 chain word in each case (+extra)
#   make joint    tb_track_cancel: the tracker and the canceller wired together, on the
#                 cases of gen_vectors.py --joint (amplitude 84 from r_k = 2,015, and 128 to 255)
#   make ci       all three (CI's unit-track step)
#   make mutants  each bench fails on a copy of the RTL with one change (mutants.sh)
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/track
CASES := $(ROOT)/tests/cases/track

# the simulations are short, so the C++ is built without optimisation
VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
             -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

CORDIC_RTL := $(ROOT)/rtl/tdec_cordic.sv
TRACK_RTL  := $(addprefix $(ROOT)/rtl/, tdec_track.sv tdec_cordic.sv tdec_trig_rom.sv)

.PHONY: ci cordic track joint mutants
ci: cordic track joint

$(BUILD)/cordic/Vtb_cordic: tb_cordic.sv $(CORDIC_RTL)
	mkdir -p $(BUILD)/cordic
	$(VERILATOR) --top-module tb_cordic -Mdir $(BUILD)/cordic $^ > $(BUILD)/cordic/compile.log 2>&1 \
	  || (tail -40 $(BUILD)/cordic/compile.log; false)

$(BUILD)/track/Vtb_track: tb_track.sv $(TRACK_RTL)
	mkdir -p $(BUILD)/track
	$(VERILATOR) --top-module tb_track -Mdir $(BUILD)/track $^ > $(BUILD)/track/compile.log 2>&1 \
	  || (tail -40 $(BUILD)/track/compile.log; false)

$(BUILD)/track_10/Vtb_track: tb_track.sv $(TRACK_RTL)
	mkdir -p $(BUILD)/track_10
	$(VERILATOR) --top-module tb_track -GLANES=10 -Mdir $(BUILD)/track_10 $^ > $(BUILD)/track_10/compile.log 2>&1 \
	  || (tail -40 $(BUILD)/track_10/compile.log; false)

# a run passes when its last line (Verilator's own lines aside) is BENCH PASS
define bench_run
	$(1) > $(2) 2>&1 || true
	grep -v "^- " $(2)
	grep -v "^- " $(2) | tail -n 1 | grep -qx "BENCH PASS"
endef

cordic: $(BUILD)/cordic/Vtb_cordic
	$(call bench_run,$< +seed=1,$(BUILD)/cordic/seed1.log)
	$(call bench_run,$< +seed=2,$(BUILD)/cordic/seed2.log)

track: $(BUILD)/track/Vtb_track $(BUILD)/track_10/Vtb_track
	$(call bench_run,$(BUILD)/track/Vtb_track +vectors=$(CASES)/track.hex +cases=$$(cat $(CASES)/counts.txt | cut -d' ' -f1),$(BUILD)/track/cases.log)
	$(call bench_run,$(BUILD)/track/Vtb_track +vectors=$(CASES)/track.hex +cases=$$(cat $(CASES)/counts.txt | cut -d' ' -f1) +extra,$(BUILD)/track/extra.log)
	$(call bench_run,$(BUILD)/track_10/Vtb_track +vectors=$(CASES)/track_10.hex +cases=$$(cat $(CASES)/counts_10.txt | cut -d' ' -f1),$(BUILD)/track_10/cases.log)
	$(call bench_run,$(BUILD)/track_10/Vtb_track +vectors=$(CASES)/track_10.hex +cases=$$(cat $(CASES)/counts_10.txt | cut -d' ' -f1) +extra,$(BUILD)/track_10/extra.log)

JOINT_RTL := $(addprefix $(ROOT)/rtl/, tdec_track.sv tdec_cordic.sv tdec_trig_rom.sv tdec_cancel.sv)

$(BUILD)/joint/Vtb_track_cancel: tb_track_cancel.sv $(JOINT_RTL)
	mkdir -p $(BUILD)/joint
	$(VERILATOR) --top-module tb_track_cancel -Mdir $(BUILD)/joint $^ > $(BUILD)/joint/compile.log 2>&1 \
	  || (tail -40 $(BUILD)/joint/compile.log; false)

$(BUILD)/joint/joint.hex: gen_vectors.py ref.py
	mkdir -p $(BUILD)/joint
	python3 gen_vectors.py $(BUILD)/joint --joint

joint: $(BUILD)/joint/Vtb_track_cancel $(BUILD)/joint/joint.hex
	$(call bench_run,$< +vectors=$(BUILD)/joint/joint.hex +cases=$$(cat $(BUILD)/joint/joint_count.txt),$(BUILD)/joint/ready.log)
	$(call bench_run,$< +vectors=$(BUILD)/joint/joint.hex +cases=$$(cat $(BUILD)/joint/joint_count.txt) +ready=60,$(BUILD)/joint/stall.log)

mutants:
	./mutants.sh $(BUILD)
