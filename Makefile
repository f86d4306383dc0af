# Tombolo-FTE build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

# content, not dates, decides what is rebuilt under the kept build folder
CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py)

include flow/Makefile

.PHONY: all ci ci-function ci-flow unit vectors model bench mutants depth-sweep early-port early-top x-check scan-shift

all: ci

# reference model and its vectors
unit:
	$(PYTHON) -m unittest discover -s model

vectors:
	$(PYTHON) model/gen_vectors.py

# protocol models, outside CI
model:
	$(MAKE) -C murphi

# design, lock, bench and coverage checks
bench:
	signoff run signoff/fte_top.toml --only lock,design,bench,coverage --out build/signoff/bench_top
	signoff run signoff/fte_port.toml --only lock,design,bench --out build/signoff/bench_port

mutants:
	signoff run signoff/fte_top.toml --only mutants -j 4 --out build/signoff/mutants_top

depth-sweep:
	bash scripts/depth_sweep.sh

# no control output unknown after reset, four-state
x-check:
	bash scripts/x_check.sh

# a pattern through every scan chain of both placed levels
scan-shift: build/flow/fte_port/3_place.odb build/flow/fte_top/3_place.odb
	bash scripts/scan_shift.sh

# constraints and taps before routing
EARLY_PORT_DB ?= 3_place.odb
early-port: build/flow/fte_port/$(EARLY_PORT_DB)
	signoff run signoff/fte_port.toml --early build/flow/fte_port/$(EARLY_PORT_DB) --out build/signoff/early_port

early-top: build/flow/fte_top/1_2_yosys.v
	signoff run signoff/fte_top.toml --early build/flow/fte_top/1_2_yosys.v --out build/signoff/early_top

# CI: function checks beside the partition's flow through placement
ci-function: unit bench mutants

ci-flow:
	$(MAKE) flow-ci
	$(MAKE) early-port EARLY_PORT_DB=3_3_place_gp.odb
	$(MAKE) early-top

ci:
	$(MAKE) -j 2 ci-function ci-flow
