# Smoke test of the whole block (Verilator)
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/top
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

RTL_DIR ?= $(ROOT)/rtl
RTL    := $(wildcard $(RTL_DIR)/*.sv)
CELLS  := sg13g2_slgcp_1.sv sg13g2_mux2_2.sv
MACROS := $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

VERILATOR := verilator --binary --timing -j 2 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style

.PHONY: smoke
smoke: $(BUILD)/smoke/Vtb_top_smoke
	$< | tee $(BUILD)/smoke.log
	grep -q "^SMOKE PASS" $(BUILD)/smoke.log

$(BUILD)/smoke/Vtb_top_smoke: tb_top_smoke.sv $(CELLS) $(RTL)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module tb_top_smoke -Mdir $(BUILD)/smoke $^ $(MACROS) > $(BUILD)/smoke.compile.log 2>&1 \
	  || (tail -40 $(BUILD)/smoke.compile.log; false)

# Memory-test requests against a running test, a completing window and a
# FLUSH header (tb_mbist_race.sv): at the lowest clock ratio of the
# integration notes (clk 10.054 ns, s_axis_aclk 58.82 ns) and at 137 MHz with
# a 17.0 MHz sample clock. RTL_DIR selects another copy of the RTL.
RACE_CLOCKS := 10054 7299
RACE_RUNS   := $(addprefix race-,$(RACE_CLOCKS))
.PHONY: race $(RACE_RUNS)
race: $(RACE_RUNS)

$(BUILD)/race/Vtb_mbist_race: tb_mbist_race.sv $(CELLS) $(RTL)
	mkdir -p $(BUILD)/race
	$(VERILATOR) --top-module tb_mbist_race -Mdir $(BUILD)/race $^ $(MACROS) > $(BUILD)/race.compile.log 2>&1 \
	  || (tail -40 $(BUILD)/race.compile.log; false)

$(RACE_RUNS): race-%: $(BUILD)/race/Vtb_mbist_race
	$< +clk_ps=$* +sample_ps=58820 > $(BUILD)/race_$*.log 2>&1 || true
	@awk '/^CASE .*FAIL$$/ && n++ < 30' $(BUILD)/race_$*.log
	@for g in busy window flush held; do \
	  echo "race at clk $* ps, $$g: $$(grep -c "^CASE $$g" $(BUILD)/race_$*.log) cases, $$(grep "^CASE $$g" $(BUILD)/race_$*.log | grep -c 'FAIL$$') failed"; \
	done
	@grep -E "^([0-9]+ checks|RACE)" $(BUILD)/race_$*.log || echo "race at clk $* ps: no summary line"
	@grep -q "^RACE PASS" $(BUILD)/race_$*.log
