# Four-state, proof and coverage checks of the RTL
# Include from the top Makefile, or run alone with make -f tests/verify.mk.
# Paths are relative to the repository root.

VERIFY_MAKEFILE := $(lastword $(MAKEFILE_LIST))

BUILD_DIR ?= build
VERIFY_DIR = $(BUILD_DIR)/verify

# Threads of the coverage build and runs
VERIFY_JOBS ?= 3

.PHONY: xprop xprop-selftest formal formal-selftest coverage verify

# Power-up with every register at X, then a register write and a one-step run
xprop:
	bash tests/xprop/run.sh --build $(VERIFY_DIR)/xprop

# Bad inputs that the four-state check must fail on
xprop-selftest:
	bash tests/xprop/run.sh --selftest --build $(VERIFY_DIR)/xprop-selftest

# Proof that the lane configuration paths may take two cycles (the top's SDC)
formal:
	bash tests/formal/run.sh --build $(VERIFY_DIR)/formal

# Register files with known faults, on which the proof must fail
formal-selftest:
	bash tests/formal/run.sh --selftest --build $(VERIFY_DIR)/formal-selftest

# Line, branch and toggle coverage of rtl/*.v with the top bench
coverage:
	bash tests/coverage/run.sh --build $(VERIFY_DIR)/coverage --jobs $(VERIFY_JOBS)

# Run them one after another, so that the coverage threads never share the machine with the rest
verify:
	$(MAKE) -f $(VERIFY_MAKEFILE) -j1 BUILD_DIR=$(BUILD_DIR) VERIFY_JOBS=$(VERIFY_JOBS) xprop xprop-selftest formal formal-selftest coverage
