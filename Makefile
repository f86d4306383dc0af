# Tombolo-FTE build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

include flow/Makefile

.PHONY: all ci ci-function ci-flow unit vectors model bench mutants depth-sweep early-port early-top

all: ci

# reference model and its vectors
unit:
	$(PYTHON) -m unittest discover -s model

vectors:
	$(PYTHON) model/gen_vectors.py

# protocol models, outside CI
model:
	$(MAKE) -C murphi

# design, lock and bench checks of both levels
bench:
	signoff run signoff/fte_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/fte_port.toml --only lock,design,bench --out build/signoff/bench_port

mutants:
	signoff run signoff/fte_top.toml --only mutants -j 4 --out build/signoff/mutants_top

depth-sweep:
	bash scripts/depth_sweep.sh

# constraints and taps before routing
early-port: build/flow/fte_port/3_place.odb
	signoff run signoff/fte_port.toml --early build/flow/fte_port/3_place.odb --out build/signoff/early_port

early-top: build/flow/fte_top/1_2_yosys.v
	signoff run signoff/fte_top.toml --early build/flow/fte_top/1_2_yosys.v --out build/signoff/early_top

# CI: function checks beside the partition's flow through placement
ci-function: unit bench mutants

ci-flow: flow-check-port early-port early-top

ci:
	$(MAKE) -j 2 ci-function ci-flow
