# Tombolo-FTE build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

.PHONY: all ci model unit vectors bench mutants depth-sweep docs

all: ci

# reference model and its vectors
unit:
	$(PYTHON) -m unittest discover -s model

vectors:
	$(PYTHON) model/gen_vectors.py

# protocol models, outside CI
model:
	bash scripts/run_models.sh

# bench, design and lock checks
bench:
	signoff run signoff/fte_top.toml --only lock,design,bench --out build/signoff/bench_top
	signoff run signoff/fte_port.toml --only lock,design,bench --out build/signoff/bench_port

mutants:
	signoff run signoff/fte_top.toml --only mutants -j $(THREADS) --out build/signoff/mutants_top

depth-sweep:
	bash scripts/depth_sweep.sh
