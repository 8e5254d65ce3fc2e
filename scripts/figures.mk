# Scan shift and level figures

FIGURES_SCRIPTS := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD_DIR ?= build
FIGURE_LEVELS := mcs_lane mcs_surface lobelia_mcs

SCAN_SHIFT_TARGETS := $(addprefix scan-shift-,$(FIGURE_LEVELS))
FIGURES_TARGETS := $(addprefix figures-,$(FIGURE_LEVELS))

.PHONY: $(SCAN_SHIFT_TARGETS) scan-shift-selftest $(FIGURES_TARGETS) figures-selftest

# Shift patterns through every chain of a level's latest netlist
$(SCAN_SHIFT_TARGETS): scan-shift-%:
	python3 $(FIGURES_SCRIPTS)/scan_shift.py $* --build $(BUILD_DIR) --out $(BUILD_DIR)/scan/$*

# Break chains in copies of the lane netlist and show that each copy fails
scan-shift-selftest:
	python3 $(FIGURES_SCRIPTS)/scan_shift.py mcs_lane --selftest --build $(BUILD_DIR) --out $(BUILD_DIR)/scan/selftest

# Report a level's figures from its latest database and hold them to the limits
$(FIGURES_TARGETS): figures-%:
	openroad -python -no_splash -exit -threads 2 $(FIGURES_SCRIPTS)/level_figures.py $* \
	  --build $(BUILD_DIR) --out $(BUILD_DIR)/figures/$*

figures-selftest:
	openroad -python -no_splash -exit -threads 2 $(FIGURES_SCRIPTS)/level_figures.py mcs_lane --selftest --build $(BUILD_DIR)

# Routed length of the top's H-tree nets by layer, held to M6 and M7
HTREE_DIR := $(BUILD_DIR)/clock/htree
.PHONY: htree-layers htree-layers-selftest
htree-layers:
	mkdir -p $(HTREE_DIR)
	set -o pipefail; HTREE_ODB=$(BUILD_DIR)/lobelia_mcs/results/asap7/lobelia_mcs/base/6_final.odb \
	  HTREE_OUT=$(HTREE_DIR)/htree_layers.txt \
	  openroad -no_splash -no_init -threads 1 -exit $(FIGURES_SCRIPTS)/htree_layers.tcl 2>&1 | tee $(HTREE_DIR)/htree_layers.log

# Require the report to fail on the lane's database, which has no H-tree
htree-layers-selftest:
	mkdir -p $(HTREE_DIR)/selftest
	if HTREE_ODB=$(BUILD_DIR)/mcs_lane/results/asap7/mcs_lane/base/6_final.odb HTREE_OUT=$(HTREE_DIR)/selftest/htree_layers.txt \
	    openroad -no_splash -no_init -threads 1 -exit $(FIGURES_SCRIPTS)/htree_layers.tcl > $(HTREE_DIR)/selftest/htree_layers.log 2>&1; then \
	  echo "htree-layers-selftest: FAIL, the report passed on a database without an H-tree"; exit 1; fi
	grep -q 'no htree_\* net' $(HTREE_DIR)/selftest/htree_layers.log
	echo "htree-layers-selftest: PASS, the report fails on the lane's database"

# Static drop of the top with each partition's current spread over the top's via stacks on its pins
# The partitions draw the power of their own sign-off runs, and the top's cells that of its run.
IR_BLOCKS = $(shell python3 -c 'import json; print(" ".join("%s=%.6g" % (level, json.load(open("$(BUILD_DIR)/signoff/%s/report.json" % level))["figures"]["power_mw"] / 1000) for level in ("mcs_lane", "mcs_surface")))')
IR_NETS := VDD VSS

.PHONY: ir-spread
ir-spread: $(addprefix ir-spread-,$(IR_NETS))

ir-spread-%:
	mkdir -p $(BUILD_DIR)/ir/$*
	set -o pipefail; PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 IR_NET=$* \
	  IR_ODB=$(BUILD_DIR)/lobelia_mcs/results/asap7/lobelia_mcs/base/6_final.odb \
	  IR_POWER=$(BUILD_DIR)/signoff/lobelia_mcs/power/instances.tsv \
	  IR_SOURCES=$(PROJECT_DIR)/signoff/lobelia_mcs.power.toml IR_BLOCKS="$(IR_BLOCKS)" IR_OUT=$(BUILD_DIR)/ir/$* \
	  openroad -no_splash -no_init -threads 2 -exit $(FIGURES_SCRIPTS)/ir_spread.tcl 2>&1 | tee $(BUILD_DIR)/ir/$*/ir_spread.log

# Picture of the top's merged GDS, with the partitions' contents
PYTHON_EXE ?= python3
.PHONY: top-picture
top-picture:
	$(PYTHON_EXE) $(FIGURES_SCRIPTS)/gds_picture.py \
	  $(BUILD_DIR)/lobelia_mcs/results/asap7/lobelia_mcs/base/6_final.gds $(BUILD_DIR)/lobelia_mcs/final_gds.png 1200
