# ECO 1 (resets): the tests on gate-level netlists of the block and of the tile.
# Every target takes NETLIST_TOP and NETLIST_LANE; the defaults are the ECO's
# final netlist of the block and the tile's final netlist, which the ECO does
# not change. From the checkout's root, for example:
#   make -f eco/eco1_tests.mk eco1-net-tests
#   make -f eco/eco1_tests.mk eco1-net-reset NETLIST_TOP=... NETLIST_LANE=...
# The benches come from a copy with ECO 1's patches (eco/apply.sh), made again
# only when a patch or a bench changes, so that the netlist models are not
# rebuilt for nothing. THREADS (default 2) for the builds; each run takes one.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

ECO1_BUILD   ?= $(abspath build)
NETLIST_TOP  ?= $(ECO1_BUILD)/eco1/tdec_top/final.v
NETLIST_LANE ?= $(ECO1_BUILD)/tdec_lane/final.v
THREADS      ?= 2
# reset-bench runs side by side (each takes one thread)
RESET_JOBS   ?= 1
# the folder of the results, one a netlist pair
ECO1_NET     ?= $(ECO1_BUILD)/eco1/net

ECO1_NET_SRC := $(ECO1_BUILD)/eco1/net_src/src
ECO1_INPUTS  := eco/apply.sh $(wildcard eco/*.patch) $(wildcard tests/unit/reset/* tests/fourstate/* tests/mbist/* \
                tests/scan/* tests/unit/dft/* tests/cases/restart.*) $(wildcard rtl/*.sv) designs/tdec_top.json

# the reset bench's runs and seeds beyond its CI runs (trial E2U2's 76 runs)
SEEDS_16 := $(shell seq 1 16)
SEEDS_4  := $(shell seq 1 4)
ECO1_SEED_RUNS := $(foreach r,rst edge3 both trst,$(addprefix $(r)-,$(SEEDS_16))) \
                  $(foreach r,mbist_rst mbist_trst mbist_both,$(addprefix $(r)-,$(SEEDS_4)))

.PHONY: eco1-net-src eco1-net-reset eco1-net-reset-seeds eco1-net-reset-frozen eco1-net-scan eco1-net-mbist \
  eco1-net-fourstate eco1-net-tests

$(ECO1_NET_SRC).stamp: $(ECO1_INPUTS)
	eco/apply.sh $(ECO1_NET_SRC)
	touch $@

eco1-net-src: $(ECO1_NET_SRC).stamp

# the ECO's reset bench, every run of its CI with no listed miss: the ECO's
# bench lists none (MISSES is empty), so its target all, which fails when any
# run fails, runs them, RESET_JOBS at a time
eco1-net-reset: $(ECO1_NET_SRC).stamp
	THREADS=$(THREADS) eco/netlist_reset.sh $(ECO1_NET_SRC) $(NETLIST_TOP) $(NETLIST_LANE) $(ECO1_NET)/reset all -k -j$(RESET_JOBS) MISSES=

# the ECO's reset bench, 76 runs: rst, edge3, both and trst with seeds 1 to 16,
# the three memory-test runs with seeds 1 to 4; every run must pass
eco1-net-reset-seeds: $(ECO1_NET_SRC).stamp
	THREADS=$(THREADS) eco/netlist_reset.sh $(ECO1_NET_SRC) $(NETLIST_TOP) $(NETLIST_LANE) $(ECO1_NET)/reset all -k -j$(RESET_JOBS) \
	  RUNS="$(ECO1_SEED_RUNS)" MISSES=

# the frozen reset bench (the checkout's, with its three listed misses); on the
# frozen design's netlists it passes only if exactly the listed misses fail
eco1-net-reset-frozen:
	THREADS=$(THREADS) eco/netlist_reset.sh . $(NETLIST_TOP) $(NETLIST_LANE) $(ECO1_NET)/reset_frozen ci

# scan shift and capture through every chain: the Makefile's scan-sim as it is,
# into this folder
eco1-net-scan:
	$(MAKE) --no-print-directory scan-sim BUILD=$(ECO1_NET) FLOW_CORES=$(THREADS) \
	  NETLIST_TOP=$(abspath $(NETLIST_TOP)) NETLIST_LANE=$(abspath $(NETLIST_LANE))

# the memory test on all 13 macros, with the copy's script, whose RTL reference
# for the drop count is the patched RTL
eco1-net-mbist: $(ECO1_NET_SRC).stamp
	OUT=$(ECO1_NET)/mbist THREADS=$(THREADS) $(ECO1_NET_SRC)/tests/mbist/run.sh \
	  $(abspath $(NETLIST_TOP)) $(abspath $(NETLIST_LANE))

# the four-state check on the netlists, with its failing copy
eco1-net-fourstate: $(ECO1_NET_SRC).stamp
	eco/netlist_fourstate.sh $(ECO1_NET_SRC) $(NETLIST_TOP) $(NETLIST_LANE) $(ECO1_NET)/fourstate

# all of them, one after the other; every one runs, and the target fails if one fails
eco1-net-tests: $(ECO1_NET_SRC).stamp
	@status=0; for target in eco1-net-reset eco1-net-scan eco1-net-mbist eco1-net-fourstate; do \
	  if $(MAKE) --no-print-directory -f eco/eco1_tests.mk $$target NETLIST_TOP=$(NETLIST_TOP) \
	    NETLIST_LANE=$(NETLIST_LANE) ECO1_NET=$(ECO1_NET) THREADS=$(THREADS) RESET_JOBS=$(RESET_JOBS); then echo "PASS $$target"; \
	  else echo "FAIL $$target"; status=1; fi; \
	done; exit $$status
