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
