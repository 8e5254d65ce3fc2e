# Lobelia-MCS build

SHELL := /bin/bash
export TMPDIR := /tmp

LEVELS := mcs_lane mcs_surface lobelia_mcs

.PHONY: all model cases unit test bench mutants early ci signoff clean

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

# Sign-off function checks of every level
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff-bench/$$level || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only mutants --out build/signoff-mutants/$$level || exit 1; \
	done

include flow/flow.mk
