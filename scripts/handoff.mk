HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
HANDOFF_LEVELS ?= fte_port fte_top
HANDOFF_THREADS ?= 2
VIEWS_CHECK_DIR ?= $(CHECKS_DIR)/views
RUN ?=

.PHONY: handoff handoff-fte_port handoff-fte_top handoff-check handoff-faults

# The views come from the routed results as they stand. No flow file is a
# prerequisite here, since make would otherwise rebuild a level whose sources
# look newer than its database.
handoff_require = for name in $(2); do \
	  if [ ! -s $(FLOW_DIR)/$(1)/$$name ]; then echo "handoff: $(FLOW_DIR)/$(1)/$$name is missing" >&2; exit 1; fi; \
	done

# a session of the level's flow settings, logged beside the others
handoff_session = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) \
	LOG_DIR=$(abspath $(HANDOFF_LOGS)) NUM_CORES=$(HANDOFF_THREADS) $(4) > /dev/null \
	&& scripts/flow_log_check.sh $(HANDOFF_LOGS)/$(3).log

# The top's flow reads no typical corner, so its list is given here as the
# partition's config gives it: the kit's TT cells, the reorder macro and the
# partition's typical view.
HANDOFF_LIBRARIES_fte_top := TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $$(PORT_VIEWS)/fte_port_typical.lib'

handoff_sdc = $(call handoff_session,$(1),scripts/handoff_sdc.tcl,sdc_$(1)_$(2), \
	HANDOFF_DATABASE=$(abspath $(FLOW_DIR))/$(1)/6_final.odb HANDOFF_SPEF=$(abspath $(FLOW_DIR))/$(1)/6_final.spef \
	HANDOFF_SDC=$(abspath flow/$(1)/$(2).sdc) HANDOFF_OUT=$(abspath $(HANDOFF_DIR))/$(1)/$(1)_$(2).sdc $(HANDOFF_LIBRARIES_$(1)))

# each corner of the timing model in its own session; the slow one also
# writes the abstract
handoff_model = $(call handoff_session,fte_port,flow/scripts/write_views.tcl,views_fte_port_$(1), \
	VIEW_CORNER=$(1) VIEW_SOURCE=6_final.odb VIEW_SPEF=6_final.spef VIEW_DIR=$(abspath $(HANDOFF_DIR))/fte_port)

handoff-fte_port:
	@$(call handoff_require,fte_port,6_final.odb 6_final.gds 6_final.v 6_final.spef)
	rm -rf $(HANDOFF_DIR)/fte_port
	mkdir -p $(HANDOFF_DIR)/fte_port $(HANDOFF_LOGS)
	cp $(FLOW_DIR)/fte_port/6_final.gds $(HANDOFF_DIR)/fte_port/fte_port.gds
	cp $(FLOW_DIR)/fte_port/6_final.v $(HANDOFF_DIR)/fte_port/fte_port.v
	cp $(FLOW_DIR)/fte_port/6_final.spef $(HANDOFF_DIR)/fte_port/fte_port.spef
	$(foreach corner,slow typical fast,$(call handoff_model,$(corner)) && ) true
	$(foreach mode,func shift,$(call handoff_sdc,fte_port,$(mode)) && ) true

# The top's layout is merged with the partition's at its GDS stage, and its
# netlist keeps the partitions as cells.
handoff-fte_top:
	@$(call handoff_require,fte_top,6_final.odb 6_final.gds 6_final.v 6_final.spef)
	rm -rf $(HANDOFF_DIR)/fte_top
	mkdir -p $(HANDOFF_DIR)/fte_top $(HANDOFF_LOGS)
	$(PYTHON) scripts/handoff_gds.py $(FLOW_DIR)/fte_top/6_final.gds fte_top fte_port 4
	@partitions=$$(grep -c '^ *fte_port ' $(FLOW_DIR)/fte_top/6_final.v); \
	if [ "$$partitions" != 4 ]; then echo "handoff: the top's netlist has $$partitions fte_port instances, not 4" >&2; exit 1; fi
	cp $(FLOW_DIR)/fte_top/6_final.gds $(HANDOFF_DIR)/fte_top/fte_top.gds
	cp $(FLOW_DIR)/fte_top/6_final.v $(HANDOFF_DIR)/fte_top/fte_top.v
	cp $(FLOW_DIR)/fte_top/6_final.spef $(HANDOFF_DIR)/fte_top/fte_top.spef
	$(foreach mode,func shift,$(call handoff_sdc,fte_top,$(mode)) && ) true

# RUN names the run of every level; RUN_fte_port or RUN_fte_top overrides it
handoff: $(addprefix handoff-,$(HANDOFF_LEVELS))
	FLOW_DIR=$(FLOW_DIR) $(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) \
		$(foreach level,$(HANDOFF_LEVELS),$(level)=$(or $(RUN_$(level)),$(RUN)))

# own checks of the views

# the routed partition's timing at one corner, into a folder
views_liberty_session = $(call orfs,fte_port) run RUN_SCRIPT=$(abspath scripts/views_check_liberty.tcl) \
	RUN_LOG_NAME_STEM=liberty_$(1) LOG_DIR=$(abspath $(2)) NUM_CORES=1 VIEWS_CORNER=$(1) \
	VIEWS_DATABASE=$(abspath $(FLOW_DIR))/fte_port/6_final.odb VIEWS_SPEF=$(abspath $(HANDOFF_DIR))/fte_port/fte_port.spef \
	VIEWS_SDC=$(abspath flow/fte_port/func.sdc) VIEWS_TABLE=$(abspath $(2))/liberty_$(1).txt > /dev/null 2>&1

# VIEWS_LIBERTY_slow and so on replace a corner's view, VIEWS_CORNERS the corners
VIEWS_CORNERS ?= slow typical fast
corner_label = $(patsubst slow,SS,$(patsubst typical,TT,$(patsubst fast,FF,$(1))))
run_views_liberty = mkdir -p $(VIEWS_CHECK_DIR) && \
	for corner in $(VIEWS_CORNERS); do \
	  while [ "$$(jobs -rp | wc -l)" -ge $(HANDOFF_THREADS) ]; do wait -n; done; \
	  rm -f $(VIEWS_CHECK_DIR)/liberty_$$corner.txt; \
	  $(call views_liberty_session,$$corner,$(VIEWS_CHECK_DIR)) & \
	done; wait; \
	$(PYTHON) scripts/views_check_liberty.py $(foreach corner,$(VIEWS_CORNERS),$(call corner_label,$(corner))=$(or \
		$(VIEWS_LIBERTY_$(corner)),$(HANDOFF_DIR)/fte_port/fte_port_$(corner).lib)=$(VIEWS_CHECK_DIR)/liberty_$(corner).txt) \
	| tee $(VIEWS_CHECK_DIR)/views_liberty.txt

VIEWS_LEF ?= $(HANDOFF_DIR)/fte_port/fte_port.lef
PIN_POSITION_FILES := flow/fte_port/pin_positions.tcl flow/fte_port/pin_positions_added.tcl
run_views_lef = mkdir -p $(VIEWS_CHECK_DIR) && \
	$(PYTHON) scripts/views_check_lef.py $(VIEWS_LEF) fte_port $(PIN_POSITION_FILES) | tee $(VIEWS_CHECK_DIR)/views_lef.txt

VIEWS_TOP_SDC_func ?= $(HANDOFF_DIR)/fte_top/fte_top_func.sdc
VIEWS_TOP_SDC_shift ?= $(HANDOFF_DIR)/fte_top/fte_top_shift.sdc
VIEWS_TOP_NETLIST ?= $(HANDOFF_DIR)/fte_top/fte_top.v
run_views_sdc = mkdir -p $(VIEWS_CHECK_DIR) && failed=0 && \
	$(foreach mode,func shift,$(PYTHON) scripts/views_check_sdc.py $(mode) $(VIEWS_TOP_SDC_$(mode)) $(VIEWS_TOP_NETLIST) \
		fte_top signoff/fte_top.limits.toml | tee $(VIEWS_CHECK_DIR)/views_sdc_$(mode).txt || failed=1;) \
	[ $$failed = 0 ]

# Every check runs, whatever the one before it gave. The Liberty and LEF
# checks are the partition's, the SDC check the top's.
VIEWS_CHECKS_fte_port := liberty lef
VIEWS_CHECKS_fte_top := sdc
handoff-check:
	@set -o pipefail; failed=0; \
	$(foreach check,$(foreach level,$(HANDOFF_LEVELS),$(VIEWS_CHECKS_$(level))),($(run_views_$(check))) || failed=1;) \
	echo; cat $(foreach check,$(foreach level,$(HANDOFF_LEVELS),$(VIEWS_CHECKS_$(level))),$(VIEWS_CHECK_DIR)/views_$(check)*.txt) \
		| grep '^\(PASS\|FAIL\) '; \
	exit $$failed

# Each view check is run on a bad input and must fail for the reason that
# input sets, as in checks-faults. The Liberty faults share one session of
# the routed partition at SS.
VIEWS_FAULTS_DIR := $(VIEWS_CHECK_DIR)/faults
views_table := $(VIEWS_FAULTS_DIR)/liberty_slow.txt
views_compare = $(PYTHON) scripts/views_check_liberty.py SS=$(1)=$(or $(2),$(views_table))
handoff-faults:
	@mkdir -p $(VIEWS_FAULTS_DIR)
	@rm -f $(views_table); $(call views_liberty_session,slow,$(VIEWS_FAULTS_DIR)) || true
	@$(call fault,views_liberty,the fast view in place of the slow one,$(call views_compare,$(HANDOFF_DIR)/fte_port/fte_port_fast.lib),SS setup)
	@awk -f tests/cases/views_liberty_setup.awk $(HANDOFF_DIR)/fte_port/fte_port_slow.lib > $(VIEWS_FAULTS_DIR)/views_liberty_setup.lib
	@$(call fault,views_liberty,one setup arc 20 ps short,$(call views_compare,$(VIEWS_FAULTS_DIR)/views_liberty_setup.lib),SS setup -20.00 ps .pipe_tx_ready rise)
	@head -n 100 $(views_table) > $(VIEWS_FAULTS_DIR)/liberty_stopped.txt
	@$(call fault,views_liberty,a session that stopped early,$(call views_compare,$(HANDOFF_DIR)/fte_port/fte_port_slow.lib,$(VIEWS_FAULTS_DIR)/liberty_stopped.txt),SS not measured)
	@$(call fault,views_liberty,a missing view,$(call views_compare,$(VIEWS_FAULTS_DIR)/none.lib),SS not measured)
	@awk -f tests/cases/views_lef_moved_pin.awk $(HANDOFF_DIR)/fte_port/fte_port.lef > $(VIEWS_FAULTS_DIR)/views_lef_moved_pin.lef
	@$(call fault,views_lef,a pin moved by one track,$(PYTHON) scripts/views_check_lef.py $(VIEWS_FAULTS_DIR)/views_lef_moved_pin.lef \
		fte_port $(PIN_POSITION_FILES),pipe_tx_valid is at)
	@$(call fault,views_lef,a missing abstract,$(PYTHON) scripts/views_check_lef.py $(VIEWS_FAULTS_DIR)/none.lef \
		fte_port $(PIN_POSITION_FILES),not measured)
	@sed -f tests/cases/views_sdc_clock.sed $(VIEWS_TOP_SDC_func) > $(VIEWS_FAULTS_DIR)/views_sdc_clock.sdc
	@$(call fault,views_sdc,constraints without reg_clk,$(PYTHON) scripts/views_check_sdc.py func \
		$(VIEWS_FAULTS_DIR)/views_sdc_clock.sdc $(VIEWS_TOP_NETLIST) fte_top signoff/fte_top.limits.toml,no clock on port reg_clk)
	@sed -f tests/cases/views_sdc_budget.sed $(VIEWS_TOP_SDC_func) > $(VIEWS_FAULTS_DIR)/views_sdc_budget.sdc
	@$(call fault,views_sdc,a core stream input under its budget,$(PYTHON) scripts/views_check_sdc.py func \
		$(VIEWS_FAULTS_DIR)/views_sdc_budget.sdc $(VIEWS_TOP_NETLIST) fte_top signoff/fte_top.limits.toml,tlp_in_data\[7\] has 400.0 ps)
	@echo "PASS handoff-faults"
