# Unit tests of the test structure: TAP, scan clocking and memory test
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/dft
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

IVERILOG := iverilog -g2012 -DFUNCTIONAL
RTL      := $(addprefix $(ROOT)/rtl/, tdec_dft.sv tdec_tap.sv tdec_clock_gate.sv tdec_clock_mux.sv tdec_reset_sync.sv tdec_sync.sv)
MEMORY   := $(addprefix $(ROOT)/rtl/, tdec_mbist.sv tdec_sram_256x32.sv tdec_sram_256x64.sv)
TILE_BANK := $(ROOT)/rtl/tdec_lane_bank.sv
CELL_MODELS  := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v
MACRO_MODELS := $(SRAMS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
STUCK_MODELS := sram_stuck_cell.sv macro_256x32_stuck.sv macro_256x64_stuck.sv
CORE_MODEL   := $(SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# stuck cells: lane 3's bank (fail bit 8) and sample buffer macro 2 (fail bit 2)
STUCK_BANK   := '+stuck_macro=tb_dft_mbist.g_bank[3].u_bank.u_macro' +stuck_runs=1 +expect_fail=0100 +expect_fail_repeat=0000
STUCK_BUFFER := '+stuck_macro=tb_dft_mbist.g_buffer[2].u_buffer.u_macro' +stuck_value=0 +stuck_bit=41 +expect_fail=0004
# the last read only (read 1,280, word 255, expects 0): its flag is up as done rises
LAST_READ    := '+stuck_macro=tb_dft_mbist.g_buffer[2].u_buffer.u_macro' +stuck_address=255 +stuck_bit=41 +stuck_read=1280 \
  +expect_fail=0004
# the last read only, on each other wrapper kind: the codebook (256x64, fail bit 4), lane 3's bank wrapper
# (256x32, fail bit 8) and lane 3's tile bank on its gated clock (build mbist_tile_stuck). Every run requires
# each fail flag up 2 clk cycles before done (tb_dft_mbist.sv, FLAG_LEAD).
LAST_READ_CODEBOOK := '+stuck_macro=tb_dft_mbist.u_codebook.u_macro' +stuck_address=255 +stuck_bit=50 +stuck_read=1280 \
  +expect_fail=0010
LAST_READ_BANK     := '+stuck_macro=tb_dft_mbist.g_bank[3].u_bank.u_macro' +stuck_address=255 +stuck_bit=7 +stuck_read=1280 \
  +expect_fail=0100
LAST_READ_TILE     := '+stuck_macro=tb_dft_mbist.g_bank[3].u_bank.u_bank.u_macro' +stuck_address=255 +stuck_bit=7 \
  +stuck_read=1280 +expect_fail=0100

.PHONY: all tap mbist mbist_stuck_bank mbist_stuck_buffer mbist_last_read mbist_last_read_codebook \
  mbist_last_read_bank mbist_tile mbist_last_read_tile
all: tap mbist mbist_stuck_bank mbist_stuck_buffer mbist_last_read mbist_last_read_codebook mbist_last_read_bank \
  mbist_tile mbist_last_read_tile

$(BUILD):
	mkdir -p $@

$(BUILD)/tap.vvp: tb_dft_tap.sv $(RTL) | $(BUILD)
	$(IVERILOG) -s tb_dft_tap -o $@ $^ $(CELL_MODELS) > $(BUILD)/tap.compile.log 2>&1 || (cat $(BUILD)/tap.compile.log; false)

$(BUILD)/mbist.vvp: tb_dft_mbist.sv $(RTL) $(MEMORY) | $(BUILD)
	$(IVERILOG) -s tb_dft_mbist -o $@ $^ $(CELL_MODELS) $(MACRO_MODELS) $(CORE_MODEL) > $(BUILD)/mbist.compile.log 2>&1 || (cat $(BUILD)/mbist.compile.log; false)

$(BUILD)/mbist_stuck.vvp: tb_dft_mbist.sv $(RTL) $(MEMORY) $(STUCK_MODELS) | $(BUILD)
	$(IVERILOG) -s tb_dft_mbist -o $@ $^ $(CELL_MODELS) $(CORE_MODEL) > $(BUILD)/mbist_stuck.compile.log 2>&1 || (cat $(BUILD)/mbist_stuck.compile.log; false)

$(BUILD)/mbist_tile.vvp: tb_dft_mbist.sv $(RTL) $(MEMORY) $(TILE_BANK) | $(BUILD)
	$(IVERILOG) -DTILE_BANK -s tb_dft_mbist -o $@ $^ $(CELL_MODELS) $(MACRO_MODELS) $(CORE_MODEL) > $(BUILD)/mbist_tile.compile.log 2>&1 || (cat $(BUILD)/mbist_tile.compile.log; false)

$(BUILD)/mbist_tile_stuck.vvp: tb_dft_mbist.sv $(RTL) $(MEMORY) $(TILE_BANK) $(STUCK_MODELS) | $(BUILD)
	$(IVERILOG) -DTILE_BANK -s tb_dft_mbist -o $@ $^ $(CELL_MODELS) $(CORE_MODEL) > $(BUILD)/mbist_tile_stuck.compile.log 2>&1 || (cat $(BUILD)/mbist_tile_stuck.compile.log; false)

tap: $(BUILD)/tap.vvp
	vvp -n $< | tee $(BUILD)/tap.log

mbist: $(BUILD)/mbist.vvp
	vvp -n $< | tee $(BUILD)/mbist.log

mbist_stuck_bank: $(BUILD)/mbist_stuck.vvp
	vvp -n $< $(STUCK_BANK) | tee $(BUILD)/mbist_stuck_bank.log

mbist_stuck_buffer: $(BUILD)/mbist_stuck.vvp
	vvp -n $< $(STUCK_BUFFER) | tee $(BUILD)/mbist_stuck_buffer.log

mbist_last_read: $(BUILD)/mbist_stuck.vvp
	vvp -n $< $(LAST_READ) | tee $(BUILD)/mbist_last_read.log

mbist_last_read_codebook: $(BUILD)/mbist_stuck.vvp
	vvp -n $< $(LAST_READ_CODEBOOK) | tee $(BUILD)/mbist_last_read_codebook.log

mbist_last_read_bank: $(BUILD)/mbist_stuck.vvp
	vvp -n $< $(LAST_READ_BANK) | tee $(BUILD)/mbist_last_read_bank.log

mbist_tile: $(BUILD)/mbist_tile.vvp
	vvp -n $< | tee $(BUILD)/mbist_tile.log

mbist_last_read_tile: $(BUILD)/mbist_tile_stuck.vvp
	vvp -n $< $(LAST_READ_TILE) | tee $(BUILD)/mbist_last_read_tile.log
