# Flat timing and clock figures of the whole design

SHELL := /bin/bash
BUILD_DIR ?= build
FLAT_DIR = $(BUILD_DIR)/flat
FLAT_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLAT_THREADS ?= 3
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

.PHONY: flat-timing clock-figures flat-selftest

# Run a script in OpenSTA: $(call flat_run,SCRIPT,MODE,CORNER,FOLDER)
define flat_run
	mkdir -p $(4)
	set -o pipefail; FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) BUILD_DIR=$(BUILD_DIR) \
	  sta -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPTS)/$(1).tcl 2>&1 | tee $(4)/$(1).log
endef

# Timing in both modes at both corners
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing-%:
	$(call flat_run,flat_timing,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_DIR)/$(subst -,_,$*))

# Clock figures at both corners
clock-figures: $(foreach corner,$(FLAT_CORNERS),clock-figures-$(corner))

clock-figures-%:
	$(call flat_run,clock_figures,func,$*,$(FLAT_DIR)/clock_$*)

# Run a script on a broken input and require it to fail with a given message:
# $(call flat_must_fail,NAME,SCRIPT,SETTINGS,MESSAGE)
define flat_must_fail
	@echo "flat-selftest: $(1): $(2) with $(3)"
	@mkdir -p $(FLAT_DIR)/selftest/$(1)
	@set -o pipefail; if FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT=$(FLAT_DIR)/selftest/$(1) BUILD_DIR=$(BUILD_DIR) $(3) \
	    sta -no_splash -threads $(FLAT_THREADS) -exit $(FLAT_SCRIPTS)/$(2).tcl 2>&1 | tee $(FLAT_DIR)/selftest/$(1)/$(2).log; then \
	  echo "flat-selftest: FAIL: $(1): $(2) passed on a broken input"; exit 1; fi
	@if ! grep -q -e '$(4)' $(FLAT_DIR)/selftest/$(1)/$(2).log; then \
	  if grep -q -e 'missing file' $(FLAT_DIR)/selftest/$(1)/$(2).log; then \
	    echo "flat-selftest: FAIL: $(1) can't run, since input files are missing"; \
	  else \
	    echo "flat-selftest: FAIL: $(1): $(2) failed, but not with '$(4)'"; fi; \
	  exit 1; fi
	@echo "flat-selftest: $(1): failed as it should"
endef

# Each script must fail once on a missing SPEF or netlist and once on a limit it can't meet
flat-selftest:
	$(call flat_must_fail,timing_missing_spef,flat_timing,FLAT_LANE_SPEF=$(FLAT_DIR)/selftest/absent.spef,missing file: $(FLAT_DIR)/selftest/absent.spef)
	$(call flat_must_fail,clock_missing_netlist,clock_figures,FLAT_SURFACE_NETLIST=$(FLAT_DIR)/selftest/absent.v,missing file: $(FLAT_DIR)/selftest/absent.v)
	$(call flat_must_fail,timing_tight_budget,flat_timing,FLAT_INPUT_MAX_PS=-10000,check u_lane0 input latest .* FAIL)
	$(call flat_must_fail,clock_tight_taps,clock_figures,CLOCK_TAP_SPREAD_PS=-1,check tap arrival spread .* FAIL)
	@echo "flat-selftest: pass"
