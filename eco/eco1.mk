# ECO 1 (resets): the patched RTL and benches, in a copy under the build folder.
# The checkout's rtl/ and benches stay frozen. From the checkout's root:
#   make -f eco/eco1.mk eco1-unit-reset eco1-unit-dft eco1-review
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ECO1_BUILD ?= $(abspath build)
ECO1_SRC   := $(ECO1_BUILD)/eco1/src

.PHONY: eco1-src eco1-unit-reset eco1-unit-reset-seeds eco1-unit-dft eco1-review eco1-reset-mutants

# the reset bench's runs and seeds beyond its CI runs (trial E2U2's 76 runs)
ECO1_SEED_RUNS := $(foreach r,rst edge3 both trst,$(addprefix $(r)-,$(shell seq 1 16))) \
                  $(foreach r,mbist_rst mbist_trst mbist_both,$(addprefix $(r)-,$(shell seq 1 4)))

eco1-src:
	eco/apply.sh $(ECO1_SRC)

# every run of the reset bench with no listed miss
eco1-unit-reset: eco1-src
	$(MAKE) -C $(ECO1_SRC)/tests/unit/reset ci BUILD=$(ECO1_BUILD)/eco1/unit/reset

# the 76 runs: rst, edge3, both and trst with seeds 1 to 16, the three
# memory-test runs with seeds 1 to 4; every run must pass
eco1-unit-reset-seeds: eco1-src
	$(MAKE) -C $(ECO1_SRC)/tests/unit/reset all -k BUILD=$(ECO1_BUILD)/eco1/unit/reset_seeds \
	  RUNS="$(ECO1_SEED_RUNS)" MISSES=

eco1-unit-dft: eco1-src
	$(MAKE) -C $(ECO1_SRC)/tests/unit/dft BUILD=$(ECO1_BUILD)/eco1/unit/dft

# the review's directed cases, on the copy and on the frozen RTL
eco1-review: eco1-src
	tests/cases/eco1_review/run.sh $(ECO1_SRC) $(ECO1_BUILD)/eco1/review

# 6 to 15 minutes on one thread
eco1-reset-mutants: eco1-src
	cd $(ECO1_SRC) && tests/unit/reset/mutants.sh $(ECO1_BUILD)/eco1/unit/reset
