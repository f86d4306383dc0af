FLOW_HOME ?= /opt/orfs/flow
FLOW_DIR := build/flow
FLOW_THREADS ?= 8

# the platform sets DONT_USE_CELLS, so the list goes on make's command line
# DFFHQx4 has no scan twin, and the scan swap maps only DFFHQN
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# partition views read by the top
TOP_PORT_VIEWS ?= $(FLOW_DIR)/fte_port

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	$(if $(filter fte_top,$(1)),PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS))) \
	WORK_HOME=$(abspath $(FLOW_DIR))/$(1) \
	RESULTS_DIR=$(abspath $(FLOW_DIR))/$(1) \
	LOG_DIR=$(abspath $(FLOW_DIR))/$(1)/logs \
	REPORTS_DIR=$(abspath $(FLOW_DIR))/$(1)/reports \
	OBJECTS_DIR=$(abspath $(FLOW_DIR))/$(1)/objects \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

# a flow stage: level, script, log name, extra settings
stage = $(call orfs,$(1)) run RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) $(4) \
	&& scripts/flow_log_check.sh $(FLOW_DIR)/$(1)/logs/$(3).log

FLOW_SCRIPTS := flow/scripts/load.tcl

# keep every stage's database
.PRECIOUS: $(FLOW_DIR)/%.odb $(FLOW_DIR)/%.v
.SECONDARY:

# synthesis
# The partition's synthesis depends only on the sources of its own hierarchy,
# so that a change to a top-only unit does not rebuild it. Its read list
# (flow/fte_port/config.mk) still names every source, and the units outside
# its hierarchy are parsed but not elaborated.
PORT_RTL := rtl/fte_pkg.sv rtl/fte_port.sv $(wildcard rtl/port_*.sv rtl/crc*.sv rtl/lib/*.sv)
TOP_RTL := $(wildcard rtl/*.sv rtl/lib/*.sv)
$(FLOW_DIR)/fte_port/1_2_yosys.v: flow/fte_port/config.mk $(PORT_RTL)
	$(call orfs,fte_port) $(abspath $@)
$(FLOW_DIR)/fte_top/1_2_yosys.v: flow/fte_top/config.mk $(TOP_RTL)
	$(call orfs,fte_top) $(abspath $@)

# partition
$(FLOW_DIR)/fte_port/2_1_floorplan.odb: $(FLOW_DIR)/fte_port/1_2_yosys.v flow/scripts/floorplan_port.tcl flow/fte_port/pins.tcl flow/fte_port/pin_positions.tcl flow/fte_port/pin_positions_added.tcl $(FLOW_SCRIPTS)
	$(call stage,fte_port,flow/scripts/floorplan_port.tcl,floorplan_port)

$(FLOW_DIR)/fte_port/2_3_pdn.odb: $(FLOW_DIR)/fte_port/2_2_scan_swap.odb flow/scripts/pdn_port.tcl
	$(call stage,fte_port,flow/scripts/pdn_port.tcl,pdn_port)

# pins are placed again after the first placement
$(FLOW_DIR)/fte_port/3_1_place_gp_skip_io.odb: flow/fte_port/pin_positions.tcl

# top
$(FLOW_DIR)/fte_top/2_1_floorplan.odb: $(FLOW_DIR)/fte_top/1_2_yosys.v flow/scripts/floorplan_top.tcl flow/fte_top/pins.tcl $(FLOW_SCRIPTS) \
		$(TOP_PORT_VIEWS)/fte_port.lef $(TOP_PORT_VIEWS)/fte_port_slow.lib $(TOP_PORT_VIEWS)/fte_port_fast.lib
	$(call stage,fte_top,flow/scripts/floorplan_top.tcl,floorplan_top)

$(FLOW_DIR)/fte_top/2_3_pdn.odb: $(FLOW_DIR)/fte_top/2_2_scan_swap.odb flow/scripts/pdn_top.tcl
	$(call stage,fte_top,flow/scripts/pdn_top.tcl,pdn_top)

# stages of both levels
$(FLOW_DIR)/%/2_2_scan_swap.odb: $(FLOW_DIR)/%/2_1_floorplan.odb flow/scripts/scan_swap.tcl
	$(call stage,$*,flow/scripts/scan_swap.tcl,scan_swap)

$(FLOW_DIR)/%/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/%/2_3_pdn.odb flow/scripts/place_skip_io.tcl
	$(call stage,$*,flow/scripts/place_skip_io.tcl,place_skip_io)

$(FLOW_DIR)/%/3_2_scan_stitch.odb: $(FLOW_DIR)/%/3_1_place_gp_skip_io.odb flow/scripts/scan_stitch.tcl
	$(call stage,$*,flow/scripts/scan_stitch.tcl,scan_stitch)

$(FLOW_DIR)/%/3_3_place_gp.odb: $(FLOW_DIR)/%/3_2_scan_stitch.odb flow/scripts/place_global.tcl
	$(call stage,$*,flow/scripts/place_global.tcl,place_global)

$(FLOW_DIR)/%/3_place.odb: $(FLOW_DIR)/%/3_3_place_gp.odb flow/scripts/place.tcl flow/scripts/level_split.tcl
	$(call stage,$*,flow/scripts/place.tcl,place)

# mode checks, then the floorplan check
CHECK_DB ?= 3_place.odb
check = $(foreach mode,func shift flow,$(call stage,$(1),flow/scripts/check_constraints.tcl,check_constraints_$(mode),CHECK_DB=$(CHECK_DB) CHECK_MODE=$(mode)) &&) \
	$(call stage,$(1),scripts/check_floorplan.tcl,check_floorplan,CHECK_DB=$(CHECK_DB))

.PHONY: flow-synth-port flow-floorplan-port flow-place-port flow-check-port
flow-synth-port: $(FLOW_DIR)/fte_port/1_2_yosys.v
flow-floorplan-port: $(FLOW_DIR)/fte_port/2_3_pdn.odb
flow-place-port: $(FLOW_DIR)/fte_port/3_place.odb
flow-check-port: $(FLOW_DIR)/fte_port/$(CHECK_DB)
	$(call check,fte_port)

.PHONY: flow-synth-top flow-floorplan-top flow-place-top flow-check-top
flow-synth-top: $(FLOW_DIR)/fte_top/1_2_yosys.v
flow-floorplan-top: $(FLOW_DIR)/fte_top/2_3_pdn.odb
flow-place-top: $(FLOW_DIR)/fte_top/3_place.odb
flow-check-top: $(FLOW_DIR)/fte_top/$(CHECK_DB)
	$(call check,fte_top)

# ci: partition to global placement
.PHONY: flow-ci
flow-ci: $(FLOW_DIR)/fte_port/3_3_place_gp.odb
	$(MAKE) -f flow/Makefile flow-check-port CHECK_DB=3_3_place_gp.odb

# placement to GDS
CTS_COMMON := MIN_CLK_ROUTING_LAYER=M4 \
	CTS_BUF_LIST="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" CTS_ROOT_BUF=BUFx16f_ASAP7_75t_L SRAM_CLOCK_BUFFER=BUFx4_ASAP7_75t_L SRAM_CLOCK_BUFFER_DELAY=20 \
	CTS_CLUSTER_DIAMETER=20 HOLD_SLACK_MARGIN=5
# txc_level launch registers clocked early
CLOCK_EARLY_fte_port := CLOCK_EARLY_REGISTERS=u_tx_fifo.g_pointer_sync*.u_read_gray_sync.q* CLOCK_EARLY_BUFFER=BUFx4f_ASAP7_75t_L
# Thread counts are pinned per level, whatever FLOW_THREADS says, so that the
# routed results do not depend on the caller.
# The partition's clock trees stay on M4 and M5 with a buffer every 20 um,
# because a tree net that crosses a replay macro detours round its ends.
# Its clock gates are copied once their registers span 30 um, since at 40 a
# placement gave two replay prefetch gates one copy fewer and their leaves
# missed sign-off's clock slew limit and hold at FF (run record port_route_5).
ROUTE_fte_port := $(CTS_COMMON) NUM_CORES=8 $(CLOCK_EARLY_fte_port) GRT_ALLOW_CONGESTION=1 SETUP_SLACK_MARGIN=10 CTS_BUF_DISTANCE=20 ICG_CLONE_SPAN=30 ICG_CLONE_MIN=8 CTS_MACRO_CLUSTER_SIZE=4 CTS_MACRO_CLUSTER_DIAMETER=84 SRAM_MASTER=fakeram_256x64 ROUTING_LAYER_ADJUSTMENT=0.25 DETAILED_ROUTE_END_ITERATION=64
# The top takes fourteen threads because its detailed route took 2 h 56 min
# on twelve (run record top_route_4).
# Its trees span 540 um, and buffers every 20 um gave 730 ps of insertion delay
# at SS (run record top_route_1), so they use M5 to M7 with a buffer every
# 80 um.
# Setup is repaired to a 40 ps margin, and slew and capacitance to 25% and 20%
# below their limits, because the routed result came out 50 to 80 ps worse in
# setup than the global route and its slews up to 41% higher (run record
# top_route_4).
# Hold is repaired at global route to a 10 ps margin, since with the
# partition's 5 ps the routed result missed hold at FF by up to 12.6 ps (run
# record top_route_4).
# core_clk takes a trunk of its own (flow/scripts/clock_trunk.tcl) down to taps
# no wider than 60 um, with a buffer at least every 100 um, because a BUFx16f
# that drives two such edges on M6 reaches about 60 ps of slew at SS at their
# ends on the tree stage's M5 estimate, under the 80 ps clock limit at global
# route. Each tap drives the builder's local trees through a BUFx12f, the
# faster of the two at the few femtofarads of a tap.
ROUTE_fte_top := $(CTS_COMMON) NUM_CORES=14 SETUP_SLACK_MARGIN=40 REPAIR_SLEW_MARGIN=25 REPAIR_CAP_MARGIN=20 CTS_BUF_DISTANCE=80 CTS_CLUSTER_SIZE=10 ICG_CLONE_SPAN=40 ICG_CLONE_MIN=8 \
	CLOCK_MUX_BUFFERED="u_core_clock_mux.u_mux u_reg_clock_mux.u_mux" \
	CLOCK_BALANCE_CLOCKS=core_clk CLOCK_BALANCE_WINDOW=60 CLOCK_BALANCE_BUFFER=BUFx2_ASAP7_75t_L CTS_MACRO_CLUSTER_SIZE=20 CTS_MACRO_CLUSTER_DIAMETER=40 SRAM_MASTER=fakeregfile_128x64 MIN_CLK_ROUTING_LAYER=M5 ROUTING_LAYER_ADJUSTMENT=0.15 DETAILED_ROUTE_END_ITERATION=64 \
	GRT_ALLOW_CONGESTION=1 CLOCK_SLEW_LIMIT=80 CLOCK_SLEW_BUFFER=BUFx12f_ASAP7_75t_L HOLD_SLACK_MARGIN=10 \
	CORE_CLK_TRUNK=1 CORE_CLK_TAP_SPAN=60 CORE_CLK_TRUNK_SEGMENT=100 CORE_CLK_TRUNK_BUFFER=BUFx16f_ASAP7_75t_L CORE_CLK_TAP_BUFFER=BUFx12f_ASAP7_75t_L

$(FLOW_DIR)/%/4_1_cts.odb: $(FLOW_DIR)/%/3_place.odb flow/scripts/cts.tcl flow/scripts/clock_trunk.tcl flow/scripts/report_stage.tcl
	$(call stage,$*,flow/scripts/cts.tcl,cts,$(ROUTE_$*))

$(FLOW_DIR)/%/4_cts.odb: $(FLOW_DIR)/%/4_1_cts.odb flow/scripts/cts_repair.tcl flow/scripts/clock_early.tcl
	$(call stage,$*,flow/scripts/cts_repair.tcl,cts_repair,$(ROUTE_$*))

$(FLOW_DIR)/%/5_1_grt_func.odb: $(FLOW_DIR)/%/4_cts.odb flow/scripts/global_route.tcl flow/scripts/layer_adjustments.tcl flow/scripts/grt_repair_tail.tcl flow/scripts/hold_buffers.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_slew.tcl
	$(call stage,$*,flow/scripts/global_route.tcl,global_route,$(ROUTE_$*))

# The top's global route is split in two so that a change to the setup and
# hold repair does not redo the clock slew repair and balance rounds, which
# take most of an hour.
$(FLOW_DIR)/fte_top/5_1_0_grt_clock.odb: $(FLOW_DIR)/fte_top/4_cts.odb flow/scripts/global_route.tcl flow/scripts/layer_adjustments.tcl flow/scripts/clock_balance.tcl flow/scripts/clock_slew.tcl
	$(call stage,fte_top,flow/scripts/global_route.tcl,global_route,$(ROUTE_fte_top) GRT_CLOCK_DB=5_1_0_grt_clock.odb)

$(FLOW_DIR)/fte_top/5_1_grt_func.odb: $(FLOW_DIR)/fte_top/5_1_0_grt_clock.odb flow/scripts/grt_repair.tcl flow/scripts/layer_adjustments.tcl flow/scripts/grt_repair_tail.tcl flow/scripts/hold_buffers.tcl
	$(call stage,fte_top,flow/scripts/grt_repair.tcl,grt_repair,$(ROUTE_fte_top) GRT_CLOCK_DB=5_1_0_grt_clock.odb)

# shift-mode hold repair
$(FLOW_DIR)/%/5_1_grt.odb: $(FLOW_DIR)/%/5_1_grt_func.odb flow/scripts/grt_shift_hold.tcl flow/scripts/layer_adjustments.tcl flow/scripts/hold_buffers.tcl
	$(call stage,$*,flow/scripts/grt_shift_hold.tcl,grt_shift_hold,$(ROUTE_$*))

# detailed route
ROUTE_SOURCE_fte_port := 5_1_grt.odb
ROUTE_SOURCE_fte_top := 5_1_grt.odb
.SECONDEXPANSION:
$(FLOW_DIR)/%/5_2_route.odb: $(FLOW_DIR)/%/$$(ROUTE_SOURCE_$$*) flow/scripts/detail_route.tcl
	$(call stage,$*,flow/scripts/detail_route.tcl,detail_route,$(ROUTE_$*) ROUTE_SOURCE=$(ROUTE_SOURCE_$*))

# repair on extracted parasitics and a second route
# kept out of the chain because its result failed sign-off's routing and DRC
# checks (run record port_route_3)
.PHONY: flow-eco-port
flow-eco-port: $(FLOW_DIR)/fte_port/5_3_eco.odb
$(FLOW_DIR)/fte_port/5_3_eco.odb: $(FLOW_DIR)/fte_port/5_2_route.odb flow/scripts/eco.tcl flow/scripts/hold_buffers.tcl
	$(call stage,fte_port,flow/scripts/eco.tcl,eco,$(ROUTE_fte_port) ECO_HOLD_MARGIN=10 ECO_LAYER_ADJUSTMENT=0.22)

# slew repair by faster flavor, every wire kept
$(FLOW_DIR)/%/5_3_eco_vt.odb: $(FLOW_DIR)/%/5_2_route.odb flow/scripts/eco_vt.tcl
	$(call stage,$*,flow/scripts/eco_vt.tcl,eco_vt_extract,$(ROUTE_$*) ECO_VT_STEP=extract)
	$(call stage,$*,flow/scripts/eco_vt.tcl,eco_vt,$(ROUTE_$*) ECO_VT_STEP=swap)

# setup repair by faster flavor
$(FLOW_DIR)/%/5_4_eco_setup.odb: $(FLOW_DIR)/%/5_3_eco_vt.odb flow/scripts/eco_setup.tcl
	$(call stage,$*,flow/scripts/eco_setup.tcl,eco_setup,$(ROUTE_$*))

# hold repair by slower flavor
# shift-mode misses are listed and checked in sessions of that mode, and the
# swap is timed in the flow's
$(FLOW_DIR)/%/5_5_eco_hold.odb: $(FLOW_DIR)/%/5_4_eco_setup.odb flow/scripts/eco_hold.tcl
	$(call stage,$*,flow/scripts/eco_hold.tcl,eco_hold_list,$(ROUTE_$*) ECO_HOLD_STEP=list)
	$(call stage,$*,flow/scripts/eco_hold.tcl,eco_hold,$(ROUTE_$*) ECO_HOLD_STEP=swap)
	$(call stage,$*,flow/scripts/eco_hold.tcl,eco_hold_report,$(ROUTE_$*) ECO_HOLD_STEP=report)

# buffer repair on the routed level
# Every wire is taken off and the level is routed again whole from its global
# route (ECO_ROUTE_ALL_WIRES), because routing only the touched nets did not
# converge at the top (run records top_route_9 and top_route_10) and stopped on
# DRT-1231 in the partition (run record port_route_9e).
# The top's hold margin of 4 ps comes on top of the constraints' 8 ps
# uncertainty, since a margin of 8 ps added 1,382 buffers, about 1.3% of
# standard-cell area (run record top_route_8). Its setup margin of 30 ps
# covers what flat timing over both routed levels reads worse than timing on
# the partition's views (run record top_route_11).
# At the top, each logic gate with over 90 ps of output slew on the worst path
# into an endpoint within the setup margin first gets a buffer beside it
# (flow/scripts/setup_isolate.tcl), because the resizer's rebuffering fails on
# routed parasitics.
ECO_ROUTE_fte_top := ECO_ROUTE_HOLD_MARGIN=4 ECO_ROUTE_SETUP_MARGIN=30 ECO_ROUTE_SLEW_MARGIN=25 ECO_ROUTE_ALL_WIRES=1 ECO_ROUTE_HIDE_PIPE=1 \
	ECO_ROUTE_ABSTRACTS=$(abspath $(FLOW_DIR))/fte_port/fte_port.lef ECO_SLEW_REPEATER_BUFFER=BUFx6f_ASAP7_75t_L \
	ECO_SETUP_ISOLATE_BUFFER=BUFx12f_ASAP7_75t_L ECO_SETUP_ISOLATE_SLEW=90
# The partition repairs to 10 ps of setup, 3 ps of hold and 10% of slew ahead
# of the route, since its whole route moved setup by 8.2 ps and hold at FF by
# 1.6 ps (run record port_route_9e).
ECO_ROUTE_fte_port := ECO_ROUTE_HOLD_MARGIN=3 ECO_ROUTE_SETUP_MARGIN=10 ECO_ROUTE_SLEW_MARGIN=10 ECO_ROUTE_ALL_WIRES=1 ECO_SLEW_REPEATER_BUFFER=BUFx6f_ASAP7_75t_L
ECO_ROUTE_INPUTS_fte_top := $(FLOW_DIR)/fte_port/fte_port.lef
ECO_ROUTE_INPUTS_fte_port :=
$(FLOW_DIR)/%/5_6_eco_route.odb: $(FLOW_DIR)/%/5_5_eco_hold.odb flow/scripts/eco_route.tcl flow/scripts/eco_edits.tcl \
		flow/scripts/slew_repeaters.tcl flow/scripts/setup_isolate.tcl flow/scripts/layer_adjustments.tcl flow/scripts/hold_buffers.tcl $$(ECO_ROUTE_INPUTS_$$*)
	$(call stage,$*,flow/scripts/eco_route.tcl,eco_route_edit,$(ROUTE_$*) ECO_ROUTE_STEP=edit $(ECO_ROUTE_$*))
	$(call stage,$*,flow/scripts/eco_route.tcl,eco_route_shift,$(ROUTE_$*) ECO_ROUTE_STEP=shift $(ECO_ROUTE_$*))
	$(call stage,$*,flow/scripts/eco_route.tcl,eco_route_abstract,$(ROUTE_$*) ECO_ROUTE_STEP=abstract $(ECO_ROUTE_$*))
	$(call stage,$*,flow/scripts/eco_route.tcl,eco_route,$(ROUTE_$*) ECO_ROUTE_STEP=route $(ECO_ROUTE_$*))

# flavor repair after the routed ECO
# The whole route of the ECO stage moves setup by about 20 ps (run record
# port_route_9e), so the three flavor stages run again on its database and
# the parasitics that it extracted, which stay valid since a flavor keeps the
# cell's layout. ECO_POST_SETUP_MARGIN covers the difference between the
# flow's extraction and sign-off's.
ECO_POST := ECO_SPEF=5_6_eco_route.spef ECO_REPORT_PREFIX=post_
ECO_POST_SETUP_MARGIN_fte_port := 5
ECO_POST_SETUP_MARGIN_fte_top := 10
$(FLOW_DIR)/%/5_7_eco_flavor.odb: $(FLOW_DIR)/%/5_6_eco_route.odb flow/scripts/eco_vt.tcl flow/scripts/eco_setup.tcl flow/scripts/eco_hold.tcl
	$(call stage,$*,flow/scripts/eco_vt.tcl,eco_post_vt,$(ROUTE_$*) $(ECO_POST) ECO_VT_STEP=swap ECO_VT_SLEW_MARGIN=3 ECO_VT_SOURCE=5_6_eco_route.odb ECO_VT_RESULT=5_7_eco_vt.odb)
	$(call stage,$*,flow/scripts/eco_setup.tcl,eco_post_setup,$(ROUTE_$*) $(ECO_POST) ECO_SETUP_MARGIN=$(ECO_POST_SETUP_MARGIN_$*) ECO_SETUP_SOURCE=5_7_eco_vt.odb ECO_SETUP_RESULT=5_7_eco_setup.odb)
	$(call stage,$*,flow/scripts/eco_hold.tcl,eco_post_hold_list,$(ROUTE_$*) $(ECO_POST) ECO_HOLD_STEP=list ECO_HOLD_SOURCE=5_7_eco_setup.odb ECO_HOLD_RESULT=5_7_eco_flavor.odb)
	$(call stage,$*,flow/scripts/eco_hold.tcl,eco_post_hold,$(ROUTE_$*) $(ECO_POST) ECO_HOLD_STEP=swap ECO_HOLD_SOURCE=5_7_eco_setup.odb ECO_HOLD_RESULT=5_7_eco_flavor.odb)
	$(call stage,$*,flow/scripts/eco_hold.tcl,eco_post_hold_report,$(ROUTE_$*) $(ECO_POST) ECO_HOLD_STEP=report ECO_HOLD_SOURCE=5_7_eco_setup.odb ECO_HOLD_RESULT=5_7_eco_flavor.odb)

FINAL_SOURCE_fte_port := 5_7_eco_flavor.odb
FINAL_SOURCE_fte_top := 5_7_eco_flavor.odb
$(FLOW_DIR)/%/6_final.odb: $(FLOW_DIR)/%/$$(FINAL_SOURCE_$$*) flow/scripts/final.tcl
	$(call stage,$*,flow/scripts/final.tcl,final,$(ROUTE_$*) FINAL_SOURCE=$(FINAL_SOURCE_$*))

$(FLOW_DIR)/%/6_final.def $(FLOW_DIR)/%/6_final.v: $(FLOW_DIR)/%/6_final.odb ;

$(FLOW_DIR)/%/6_final.gds: $(FLOW_DIR)/%/6_final.def
	$(call orfs,$*) do-gds

# routed partition views, one corner per session
$(FLOW_DIR)/fte_port/fte_port_%.lib: $(FLOW_DIR)/fte_port/6_final.odb flow/scripts/write_views.tcl
	$(call stage,fte_port,flow/scripts/write_views.tcl,write_views_routed_$*,VIEW_CORNER=$* VIEW_SOURCE=6_final.odb VIEW_SPEF=6_final.spef VIEW_DIR=$(abspath $(FLOW_DIR))/fte_port)

$(FLOW_DIR)/fte_port/fte_port.lef: $(FLOW_DIR)/fte_port/fte_port_slow.lib ;

# early partition views
# These come from the partition's global route with placement parasitics, so
# that the top's stages up to its detailed route can run while the partition
# is routed: make TOP_PORT_VIEWS=build/flow/fte_port_early
# build/flow/fte_top/5_2_route.odb. The top's ECO stages then read the routed
# views (the ECO stage gives the partition instances the routed abstract) and
# are made with -o build/flow/fte_top/5_2_route.odb, so that the routed views
# do not send make back to the top's floorplan. The partition's abstract has
# an obstruction over the whole die on each layer that its power grid or its
# macros occupy (M1 to M5), so the early LEF and the routed one are alike.
$(FLOW_DIR)/fte_port_early/fte_port_%.lib: $(FLOW_DIR)/fte_port/5_1_grt.odb flow/scripts/write_views.tcl
	$(call stage,fte_port,flow/scripts/write_views.tcl,write_views_early_$*,VIEW_CORNER=$* VIEW_SOURCE=5_1_grt.odb VIEW_DIR=$(abspath $(FLOW_DIR))/fte_port_early)

$(FLOW_DIR)/fte_port_early/fte_port.lef: $(FLOW_DIR)/fte_port_early/fte_port_slow.lib ;

.PHONY: flow-views-early-port
flow-views-early-port: $(foreach corner,slow typical fast,$(FLOW_DIR)/fte_port_early/fte_port_$(corner).lib)

.PHONY: flow-views-routed-port
flow-views-routed-port: $(foreach corner,slow typical fast,$(FLOW_DIR)/fte_port/fte_port_$(corner).lib)

.PHONY: flow-cts-port flow-grt-port flow-route-port flow-final-port flow-cts-top flow-grt-top flow-route-top flow-final-top
flow-cts-port: $(FLOW_DIR)/fte_port/4_cts.odb
flow-grt-port: $(FLOW_DIR)/fte_port/5_1_grt.odb
flow-route-port: $(FLOW_DIR)/fte_port/5_2_route.odb
flow-final-port: $(FLOW_DIR)/fte_port/6_final.odb $(FLOW_DIR)/fte_port/6_final.gds
flow-cts-top: $(FLOW_DIR)/fte_top/4_cts.odb
flow-grt-top: $(FLOW_DIR)/fte_top/5_1_grt_func.odb
flow-route-top: $(FLOW_DIR)/fte_top/5_2_route.odb
flow-final-top: $(FLOW_DIR)/fte_top/6_final.odb $(FLOW_DIR)/fte_top/6_final.gds
