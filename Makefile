# orinoco-qrd

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/orinoco_qrd.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci model-test vectors vectors-check unit bench check-rtl check-early signoff clean

all: bench

# reference model and its vectors
model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_vectors.py

# unit tests of the RTL blocks
unit:
	bash tb_unit/run_datapath.sh
	bash tb_unit/run_factor.sh
	bash tb_unit/run_front.sh
	bash tb_unit/run_back.sh

# top-level testbench, all runs
bench:
	bash tb/run_bench.sh

# sign-off checks that need only the sources
check-rtl:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/rtl

include flow/flow.mk

# what CI runs on every landing
ci: model-test unit check-rtl place check-floorplan check-early

clean:
	rm -rf build/*
