# ECO 1 (resets): the patched RTL and benches, in a copy under the build folder.
# The checkout's rtl/ and benches stay frozen. From the checkout's root:
#   make -f eco/eco1.mk eco1-unit-reset eco1-unit-dft eco1-review
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

ECO1_BUILD ?= $(abspath build)
ECO1_SRC   := $(ECO1_BUILD)/eco1/src

.PHONY: eco1-src eco1-unit-reset eco1-unit-dft eco1-review eco1-reset-mutants

eco1-src:
	eco/apply.sh $(ECO1_SRC)

# every run of the reset bench with no listed miss
eco1-unit-reset: eco1-src
	$(MAKE) -C $(ECO1_SRC)/tests/unit/reset ci BUILD=$(ECO1_BUILD)/eco1/unit/reset

eco1-unit-dft: eco1-src
	$(MAKE) -C $(ECO1_SRC)/tests/unit/dft BUILD=$(ECO1_BUILD)/eco1/unit/dft

# the review's directed cases, on the copy and on the frozen RTL
eco1-review: eco1-src
	tests/cases/eco1_review/run.sh $(ECO1_SRC) $(ECO1_BUILD)/eco1/review

# 6 to 15 minutes on one thread
eco1-reset-mutants: eco1-src
	cd $(ECO1_SRC) && tests/unit/reset/mutants.sh $(ECO1_BUILD)/eco1/unit/reset
