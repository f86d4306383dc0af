CHECKS_DIR ?= build/checks
CHECK_LEVELS := fte_port fte_top
CHECK_NAMES := flat_timing clock_tree cell_mix hold_share floorplan shift_unselected tool_rows

.PHONY: checks checks-flat-timing checks-clock-tree checks-cell-mix checks-hold-share checks-floorplan checks-shift-unselected \
	checks-tool-rows checks-faults

run_flat_timing = CHECK_OUT=$(CHECKS_DIR) bash scripts/flat_checks.sh flat_timing

run_clock_tree = CHECK_OUT=$(CHECKS_DIR) bash scripts/flat_checks.sh clock_tree

# a session that stops before its verdict still leaves a FAIL line
run_cell_mix = mkdir -p $(CHECKS_DIR) && \
	(CELL_MIX_DATABASES="$(foreach level,$(CHECK_LEVELS),$(level)=$(FLOW_DIR)/$(level)/6_final.odb)" FLOW_HOME=$(FLOW_HOME) \
	openroad -no_init -no_splash -threads 1 -exit scripts/cell_mix.tcl 2>&1 || true) | grep -v '^\[INFO' > $(CHECKS_DIR)/cell_mix.txt; \
	grep -q '^\(PASS\|FAIL\) cell_mix' $(CHECKS_DIR)/cell_mix.txt || echo "FAIL cell_mix: openroad gave no verdict" >> $(CHECKS_DIR)/cell_mix.txt; \
	cat $(CHECKS_DIR)/cell_mix.txt; tail -n1 $(CHECKS_DIR)/cell_mix.txt | grep -q '^PASS cell_mix$$'

run_hold_share = mkdir -p $(CHECKS_DIR) && bash scripts/hold_share.sh | tee $(CHECKS_DIR)/hold_share.txt

# the proof behind the top's shift-mode hold exceptions, on the routed netlist;
# a session that stops before its verdict still leaves a FAIL line
shift_unselected = FLOW_HOME=$(FLOW_HOME) bash scripts/shift_unselected.sh
run_shift_unselected = mkdir -p $(CHECKS_DIR) && ($(shift_unselected) || true) > $(CHECKS_DIR)/shift_unselected.txt; \
	grep -q '^\(PASS\|FAIL\) shift_unselected' $(CHECKS_DIR)/shift_unselected.txt || \
	echo "FAIL shift_unselected: sta gave no verdict" >> $(CHECKS_DIR)/shift_unselected.txt; \
	cat $(CHECKS_DIR)/shift_unselected.txt; tail -n1 $(CHECKS_DIR)/shift_unselected.txt | grep -q '^PASS shift_unselected$$'

# the floorplan check on each level's routed database, with utilization judged
# on the placed one
floorplan_level = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	RUN_LOG_NAME_STEM=floorplan_$(1) CHECK_DB=6_final.odb PLACED_DB=3_place.odb NUM_CORES=4 LOG_DIR=$(abspath $(CHECKS_DIR)) \
	$(FLOORPLAN_ARGS) > /dev/null 2>&1
run_floorplan = mkdir -p $(CHECKS_DIR) && misses="" && \
	$(foreach level,$(CHECK_LEVELS),rm -f $(CHECKS_DIR)/floorplan_$(level).log; \
	if ! $(call floorplan_level,$(level)); then \
	  reason=$$(sed -n 's/^FAIL: //p' $(CHECKS_DIR)/floorplan_$(level).log 2>/dev/null | paste -sd ';' -); \
	  misses="$$misses, $(level) $${reason:-not measured, see $(CHECKS_DIR)/floorplan_$(level).log}"; \
	fi; \
	grep -sv '^\[INFO' $(CHECKS_DIR)/floorplan_$(level).log | sed 's/^/$(level): /; s/^\($(level): \)$(level): /\1/';) \
	if [ -n "$$misses" ]; then echo "FAIL floorplan: $${misses:2}"; else echo "PASS floorplan"; fi | tee $(CHECKS_DIR)/floorplan.txt; \
	[ -z "$$misses" ]

# every endpoint that misses under a 'tool:' row of the pending list, from
# each level's last full sign-off run
run_tool_rows = mkdir -p $(CHECKS_DIR) && $(PYTHON) scripts/tool_rows.py --pending signoff/pending --runs $(SIGNOFF_OUT) \
	--out $(CHECKS_DIR)/tool_rows.txt

checks-flat-timing:
	@$(run_flat_timing)

checks-clock-tree:
	@$(run_clock_tree)

checks-cell-mix:
	@$(run_cell_mix)

checks-hold-share:
	@set -o pipefail; $(run_hold_share)

checks-floorplan:
	@$(run_floorplan)

checks-shift-unselected:
	@$(run_shift_unselected)

checks-tool-rows:
	@$(run_tool_rows)

# every check runs, whatever the one before it gave
checks:
	@set -o pipefail; failed=0; \
	($(run_flat_timing)) || failed=1; \
	($(run_clock_tree)) || failed=1; \
	($(run_cell_mix)) || failed=1; \
	($(run_hold_share)) || failed=1; \
	($(run_floorplan)) || failed=1; \
	($(run_shift_unselected)) || failed=1; \
	($(run_tool_rows)) || failed=1; \
	echo; tail -qn1 $(foreach name,$(CHECK_NAMES),$(CHECKS_DIR)/$(name).txt); \
	exit $$failed

# Each check is run on a bad input and must fail for the reason that input
# sets. The flat checks need the routed netlists and parasitics of both levels.
FAULTS_DIR := $(CHECKS_DIR)/faults
fault = out=$$($(3) 2>&1); status=$$?; \
	if [ $$status -ne 0 ] && echo "$$out" | grep -q '^FAIL $(1): .*$(4)'; then \
	  echo "$(1) fails on $(2)"; \
	else \
	  echo "$$out" | tail -5; echo "FAIL checks-faults: $(1) did not fail on $(2)"; exit 1; \
	fi

checks-faults:
	@mkdir -p $(FAULTS_DIR)
	@$(call fault,hold_share,a share over the limit,HOLD_SHARE_REPORTS=case=tests/cases/hold_buffers_over.txt bash scripts/hold_share.sh,9.00% of standard-cell area)
	@$(call fault,hold_share,a report without its scan class,HOLD_SHARE_REPORTS=case=tests/cases/hold_buffers_no_scan.txt bash scripts/hold_share.sh,not understood)
	@$(call fault,cell_mix,a layout of mostly SLVT cells,CELL_MIX_DATABASES=case=tests/cases/cell_mix_slvt.def FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -threads 1 -exit scripts/cell_mix.tcl,case SLVT 60.0%)
	@$(call fault,cell_mix,a missing database,CELL_MIX_DATABASES=case=$(FAULTS_DIR)/none.odb \
		openroad -no_init -no_splash -threads 1 -exit scripts/cell_mix.tcl,case not measured)
	@$(call fault,flat_timing,missing parasitics,FLAT_TOP_SPEF=$(FAULTS_DIR)/none.spef FLAT_CORNERS=SS FLAT_MODES=func \
		CHECK_OUT=$(FAULTS_DIR) bash scripts/flat_checks.sh flat_timing,not measured)
	@$(call fault,flat_timing,2 ns of setup uncertainty,FLAT_TOP_SDC=tests/cases/flat_timing_uncertainty.sdc FLAT_CORNERS=SS FLAT_MODES=func \
		CHECK_OUT=$(FAULTS_DIR) bash scripts/flat_checks.sh flat_timing,func SS: setup slack -)
	@$(call fault,flat_timing,a partition clock that the top lacks,FLAT_PORT_SDC=tests/cases/flat_timing_port_clock.sdc FLAT_CORNERS=SS FLAT_MODES=func \
		CHECK_OUT=$(FAULTS_DIR) bash scripts/flat_checks.sh flat_timing,does not map)
	@sed -f tests/cases/flat_timing_no_scan_out.sed flow/fte_top/func.sdc > $(FAULTS_DIR)/flat_timing_no_scan_out.sdc
	@$(call fault,flat_timing,scan outputs without a budget,FLAT_TOP_SDC=$(FAULTS_DIR)/flat_timing_no_scan_out.sdc FLAT_CORNERS=SS FLAT_MODES=func \
		CHECK_OUT=$(FAULTS_DIR) bash scripts/flat_checks.sh flat_timing,func SS: 14 unconstrained endpoints)
	@$(call fault,clock_tree,a 5 ps clock-path slew limit,FLAT_TOP_SDC=tests/cases/clock_tree_slew.sdc FLAT_CORNERS=TT FLAT_MODES=func \
		CHECK_OUT=$(FAULTS_DIR) bash scripts/flat_checks.sh clock_tree,over the 5 ps slew limit)
	@$(call fault,clock_tree,a 5 ps window for the macros' early clock pins,CLOCK_MACRO_LEAD=5 FLAT_CORNERS=SS FLAT_MODES=func \
		CHECK_OUT=$(FAULTS_DIR) bash scripts/flat_checks.sh clock_tree,macro clock pins more than 5 ps ahead)
	@$(call fault,shift_unselected,scan input pins in the list of unselected data pins,SHIFT_DESIGNS=fte_top SHIFT_SDC=tests/cases/shift_unselected_si.sdc \
		bash scripts/shift_unselected.sh,4 listed pins are not proved)
	@awk -f tests/cases/tie_scan_enable.awk $(FLOW_DIR)/fte_top/6_final.v > $(FAULTS_DIR)/shift_unselected_tied.v
	@$(call fault,shift_unselected,a scan flop with its SE pin tied high,SHIFT_DESIGNS=fte_top SHIFT_NETLIST=$(FAULTS_DIR)/shift_unselected_tied.v \
		bash scripts/shift_unselected.sh,1 listed pins are not proved)
	@$(call fault,floorplan,a utilization target of 50%,$(MAKE) --no-print-directory checks-floorplan CHECKS_DIR=$(FAULTS_DIR) \
		CHECK_LEVELS=fte_port FLOORPLAN_ARGS=CORE_UTILIZATION_TARGET=50,at placement is not within 1.5 points of 50%)
	@$(call fault,floorplan,a missing placed database,$(MAKE) --no-print-directory checks-floorplan CHECKS_DIR=$(FAULTS_DIR) \
		CHECK_LEVELS=fte_port FLOORPLAN_ARGS=PLACED_DB=none.odb,utilization at placement not measured)
	@$(call fault,tool_rows,a scan-input hold miss under a 'tool:' row,$(PYTHON) scripts/tool_rows.py --pending tests/cases/tool_rows/pending \
		--runs tests/cases/tool_rows --out $(FAULTS_DIR)/tool_rows.txt,hold/func/FF: 1 off the pclk ports)
	@$(call fault,tool_rows,a missing sign-off run,$(PYTHON) scripts/tool_rows.py --pending tests/cases/tool_rows/pending \
		--runs $(FAULTS_DIR)/none --out $(FAULTS_DIR)/tool_rows.txt,not measured)
	@echo "PASS checks-faults"
