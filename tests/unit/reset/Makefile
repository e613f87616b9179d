# Reset tests of the whole block (Verilator), from a random start state
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/reset
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL    := $(shell cd $(ROOT) && python3 -c "import json; print(' '.join(json.load(open('designs/tdec_top.json'))['files']))")
CELLS  := $(ROOT)/tests/unit/top/sg13g2_slgcp_1.sv $(ROOT)/tests/unit/top/sg13g2_mux2_2.sv
MACROS := $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CASE   := $(ROOT)/tests/cases/restart.stim.hex $(ROOT)/tests/cases/restart.expect.hex

# every register, with or without reset, starts at a random value
VERILATOR := verilator --binary --timing -j 2 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
             --x-assign unique --x-initial unique
RANDOM    = +verilator+rand+reset+2 +verilator+seed+$(1)

# run-seed; every run starts from random register and memory contents of its seed
RUNS := rst-1 rst-2 rst-3 trst-1 both-1 both-2 both-3 mbist_rst-1 mbist_trst-1 mbist_both-1 edge3-1

# listed misses (tests/unit/README.rst): none with ECO 1's RTL
MISSES :=

.PHONY: all ci mutants $(RUNS)
all: $(RUNS)

$(BUILD)/obj/tb_reset: tb_reset.sv $(CELLS) $(addprefix $(ROOT)/,$(RTL))
	mkdir -p $(BUILD)/obj
	$(VERILATOR) --top-module tb_reset -Mdir $(BUILD)/obj -o tb_reset $^ $(MACROS) > $(BUILD)/compile.log 2>&1 \
	  || (tail -40 $(BUILD)/compile.log; false)

# a run passes when it prints BENCH PASS and no BENCH FAIL
define reset_run
$(1): $(BUILD)/obj/tb_reset $(CASE)
	cd $(ROOT) && $(BUILD)/obj/tb_reset +run=$(word 1,$(subst -, ,$(1))) +seed=$(word 2,$(subst -, ,$(1))) \
	  $$(call RANDOM,$(word 2,$(subst -, ,$(1)))) > $(BUILD)/$(1).log 2>&1; \
	  grep -E "ERROR|^run |sweep|compared" $(BUILD)/$(1).log | head -8; \
	  grep -qx "BENCH PASS" $(BUILD)/$(1).log && ! grep -q "BENCH FAIL" $(BUILD)/$(1).log \
	  && echo "reset $(1): PASS" || (echo "reset $(1): FAIL"; false)
endef

$(foreach run,$(RUNS),$(eval $(call reset_run,$(run))))

# each check seen to fail on a changed copy of the RTL or a wrong expectation
mutants:
	./mutants.sh $(BUILD)

# CI: every run passes but the listed misses, and each listed miss still fails;
# a miss that starts to pass, or any other failure, fails the target
ci: $(BUILD)/obj/tb_reset
	@status=0; for run in $(RUNS); do \
	  if $(MAKE) --no-print-directory $$run > $(BUILD)/$$run.make.log 2>&1; then got=PASS; else got=FAIL; fi; \
	  case " $(MISSES) " in *" $$run "*) want=FAIL ;; *) want=PASS ;; esac; \
	  if [ $$got = $$want ]; then echo "reset $$run: $$got as expected$$([ $$want = FAIL ] && echo ', a listed miss')"; \
	  else echo "reset $$run: $$got, expected $$want"; status=1; fi; \
	done; exit $$status
