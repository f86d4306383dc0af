# Tombolo-FTE build and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 8

# content, not dates, decides what is rebuilt under the kept build folder
CONTENT_DATES := $(shell $(PYTHON) scripts/content_dates.py)

include flow/Makefile
include scripts/checks.mk
include scripts/handoff.mk

.PHONY: all ci ci-function ci-flow unit vectors model bench mutants seq-equiv depth-sweep early-port early-top x-check event-hold event-hold-fault scan-shift \
	scan-shift-final layouts signoff

# the included files' targets come first, so the default is named
.DEFAULT_GOAL := all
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

# tx_sequencer against its form before the take was registered, and the fault
# case on which the proof must fail
seq-equiv:
	bash scripts/seq_equiv.sh
	bash scripts/seq_equiv.sh tests/cases/seq_equiv_flush_take.sed

depth-sweep:
	bash scripts/depth_sweep.sh

# core_reset with port 1's event path held (link model case C19), on the design,
# and on the waiting-event rule before its mend, where it must fail
event-hold:
	bash scripts/event_hold.sh

event-hold-fault:
	bash scripts/event_hold.sh tests/cases/event_hold_old_rule.sed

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

# The sign-off command on each level, recorded, then the project's own checks,
# the four-state check and the routed scan shift. Every step runs whatever the
# one before it gave, and a summary of their verdicts ends the run. A miss
# listed in signoff/pending leaves the command's verdict OPEN, which passes
# here, while an own check fails on its misses whether they are pending or not.
SIGNOFF_LEVELS := fte_port fte_top
SIGNOFF_OUT := build/signoff

signoff: layouts
	@mkdir -p $(SIGNOFF_OUT); failed=0; summary=$(SIGNOFF_OUT)/summary.txt; : > $$summary; \
	for level in $(SIGNOFF_LEVELS); do \
	  log=$(SIGNOFF_OUT)/$$level.log; \
	  signoff run signoff/$$level.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/$$level 2>&1 | tee $$log; \
	  status=$${PIPESTATUS[0]}; \
	  verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $$log | tail -n1); \
	  if [ $$status -ne 0 ] || [ -z "$$verdict" ]; then failed=1; fi; \
	  echo "signoff $$level: $${verdict:-no verdict (exit $$status), see $$log}" >> $$summary; \
	done; \
	rm -f $(foreach name,$(CHECK_NAMES),$(CHECKS_DIR)/$(name).txt); \
	$(MAKE) --no-print-directory checks || failed=1; \
	for name in $(CHECK_NAMES); do \
	  tail -n1 $(CHECKS_DIR)/$$name.txt 2>/dev/null || echo "FAIL $$name: no result"; \
	done >> $$summary; \
	for step in x-check event-hold scan-shift-final; do \
	  if $(MAKE) --no-print-directory $$step; then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$step" >> $$summary; \
	done; \
	echo; cat $$summary; \
	exit $$failed

# constraints and taps before routing
EARLY_PORT_DB ?= 3_place.odb
early-port: build/flow/fte_port/$(EARLY_PORT_DB)
	signoff run signoff/fte_port.toml --early build/flow/fte_port/$(EARLY_PORT_DB) --out build/signoff/early_port

early-top: build/flow/fte_top/1_2_yosys.v
	signoff run signoff/fte_top.toml --early build/flow/fte_top/1_2_yosys.v --out build/signoff/early_top

# CI: function checks beside the partition's flow through placement
ci-function: unit bench mutants seq-equiv event-hold

ci-flow:
	$(MAKE) flow-ci
	$(MAKE) early-port EARLY_PORT_DB=3_3_place_gp.odb
	$(MAKE) early-top

ci:
	$(MAKE) -j 2 ci-function ci-flow
