# Lobelia-MCS build

SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := mcs_lane mcs_surface lobelia_mcs

.PHONY: all model cases unit test function early signoff ci ci-flow clean

all: test

# Reference model and vectors
model:
	python3 model/test_model.py

cases:
	python3 model/gen_cases.py

# Unit tests of the partitions and the top
unit:
	bash tests/surface/run.sh
	bash tests/lane/run.sh
	bash tests/top/run.sh

test: model unit

# Sign-off function checks of one level: lock, design, bench and mutants
FUNCTION_CORES ?= 3

function-%:
	signoff run signoff/$*.toml -j $(FUNCTION_CORES) --only lock,design,bench,mutants --out build/signoff-function/$*

function: $(addprefix function-,$(LEVELS))

# Early sign-off of each level: constraints, exceptions and taps
LANE_PLACED := build/mcs_lane/results/asap7/mcs_lane/base/3_place.odb
SURFACE_SYNTH := build/mcs_surface/results/asap7/mcs_surface/base/1_2_yosys.v
TOP_SYNTH := build/lobelia_mcs/results/asap7/lobelia_mcs/base/1_2_yosys.v

early: lane-place surface-synth top-synth
	signoff run signoff/mcs_lane.toml --early $(LANE_PLACED) --out build/signoff-early/mcs_lane
	signoff run signoff/mcs_surface.toml --early $(SURFACE_SYNTH) --out build/signoff-early/mcs_surface
	signoff run signoff/lobelia_mcs.toml --early $(TOP_SYNTH) --out build/signoff-early/lobelia_mcs

# Full sign-off of every level from the RTL
# The lane and the surface build side by side, and each partition's sign-off runs while the top
# builds. The top's sign-off waits for both, since its levels check reads their reports. The
# project's own checks of the routed levels follow. Every step runs, and the target fails at the
# end if any of them failed. The levels run with -k, so that a level whose build fails leaves the
# others' builds and sign-offs going.
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 4
TOP_SIGNOFF_CORES ?= 10
SIGNOFF_STATUS := build/signoff-status
SIGNOFF_STEPS := "$(MAKE) scan-shift-mcs_lane scan-shift-mcs_surface scan-shift-lobelia_mcs" \
  "$(MAKE) figures-mcs_lane figures-mcs_surface figures-lobelia_mcs" \
  "$(MAKE) -k flat-timing clock-figures" \
  "$(MAKE) htree-layers" \
  "$(MAKE) ir-spread"

.PHONY: signoff-levels signoff-mcs_lane signoff-mcs_surface signoff-lobelia_mcs

signoff:
	rm -rf $(SIGNOFF_STATUS)
	mkdir -p $(SIGNOFF_STATUS)
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-levels; echo $$? > $(SIGNOFF_STATUS)/layouts
	failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $$step || { echo "== failed: $$step"; failed=1; }; \
	done; \
	for level in layouts $(LEVELS); do \
	  status=$$(cat $(SIGNOFF_STATUS)/$$level 2>/dev/null || echo missing); \
	  echo "== $$level: exit status $$status"; \
	  [ "$$status" = 0 ] || failed=1; \
	done; \
	exit $$failed

signoff-levels: signoff-lobelia_mcs

# Run one level's sign-off and keep its exit status, so that the other levels go on
signoff-mcs_lane: lane-views
signoff-mcs_surface: surface-views
signoff-lobelia_mcs: top-final check-power-sources signoff-mcs_lane signoff-mcs_surface
signoff-mcs_lane signoff-mcs_surface signoff-lobelia_mcs: signoff-%:
	mkdir -p $(SIGNOFF_STATUS)
	signoff run signoff/$*.toml -j $(if $(filter lobelia_mcs,$*),$(TOP_SIGNOFF_CORES),$(SIGNOFF_CORES)); \
	  echo $$? > $(SIGNOFF_STATUS)/$*

# Continuous integration
# The three function runs take three cores each and the flow six, side by side.
# The stock flow is not safe under parallel make, so its steps run one at a time.
ci: test verify
	$(MAKE) -j 4 function-mcs_lane function-mcs_surface function-lobelia_mcs ci-flow

ci-flow:
	$(MAKE) -j1 NUM_CORES=6 early
	python3 scripts/check_floorplan.py --selftest mcs_lane
	python3 scripts/liberty_icg.py --selftest

include flow/flow.mk
include tests/verify.mk
include scripts/figures.mk
include scripts/flat.mk
include scripts/handoff.mk
