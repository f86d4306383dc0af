# Tombolo-FTE build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

# content, not dates, decides what is rebuilt under the kept build folder
CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py)

include flow/Makefile
include scripts/checks.mk

.PHONY: all ci ci-function ci-flow unit vectors model bench mutants depth-sweep early-port early-top x-check scan-shift \
	scan-shift-final layouts signoff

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

# the same on both routed levels, with the netlists that the final stage writes
# without fill and taps
scan-shift-final: $(FLOW_DIR)/fte_port/6_final.odb $(FLOW_DIR)/fte_top/6_final.odb
	PORT_DATABASE=$(FLOW_DIR)/fte_port/6_final.odb PORT_NETLIST=$(FLOW_DIR)/fte_port/6_final.v \
	TOP_DATABASE=$(FLOW_DIR)/fte_top/6_final.odb TOP_NETLIST=$(FLOW_DIR)/fte_top/6_final.v bash scripts/scan_shift.sh

# both levels to GDS, with the partition's routed views
layouts: flow-final-port flow-views-routed-port flow-final-top

# The sign-off command on each level, then the project's own checks. Every
# step runs whatever the one before it gave; a miss listed in signoff/pending
# leaves the command's verdict OPEN, which passes here.
signoff: layouts
	@failed=0; \
	signoff run signoff/fte_port.toml --out build/signoff/fte_port || failed=1; \
	signoff run signoff/fte_top.toml --out build/signoff/fte_top || failed=1; \
	$(MAKE) --no-print-directory checks || failed=1; \
	$(MAKE) --no-print-directory x-check || failed=1; \
	$(MAKE) --no-print-directory scan-shift-final || failed=1; \
	exit $$failed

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
