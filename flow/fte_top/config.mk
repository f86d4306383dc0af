export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR ?= $(PROJECT_DIR)/build/flow

export PLATFORM = asap7
export DESIGN_NAME = fte_top
export DESIGN_NICKNAME = fte_top

# sources, with the partition as a hard macro
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/fte_pkg.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                        $(filter-out $(PROJECT_DIR)/rtl/fte_pkg.sv, $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/fte_top/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = fte_port

# reorder buffer macros and the partition's views
export PORT_VIEWS = $(FLOW_DIR)/fte_port
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_VIEWS)/fte_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The partition's replay macro is named in the shared sources, so synthesis of
# the top needs its cell too, although no copy of it is placed here.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners of the own stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/fte_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PORT_VIEWS)/fte_port_fast.lib

# floorplan
export TOP_CHANNEL = 8.0
export TOP_PIPE_STRIP = 4.32
export TOP_LOGIC_STRIP = 100
export REORDER_CHANNEL = 8.0
export MACRO_HALO = 1.08
# the core grid's distance from a partition, two rows inside MACRO_HALO, so
# that the rail of the row beside a partition reaches the M5 straps
export TOP_PDN_HALO = 0.54
# the core grid's M5 strap pitch, and the width that a VDD and a VSS strap
# take together (0.12 + 0.072 + 0.12 um), read by the floorplan and the grid
export TOP_M5_PITCH = 2.7
export TOP_M5_PAIR_WIDTH = 0.312
export TOP_PARTITION_PDN_PITCH = 2.7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan, the top's own chains; the others pass straight to the partitions
export SCAN_CHAINS = core_clk reg_clk

# placement
export PLACE_DENSITY = 0.35
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*

# clock tree: the partitions' clock pins that hang on the top's trees, and
# those that a root multiplexer drives alone
export BLOCK_MASTER = fte_port
export BLOCK_CLOCK_PINS = core_clk reg_clk
export BLOCK_BUFFERED_PINS = pclk
export BLOCK_VIEW = $(PORT_VIEWS)/fte_port_slow.lib
export BLOCK_WIRE_DELAY = 0.5

# layout of the hardened partition for the merge; the reorder macros have no
# layout in the kit
export ADDITIONAL_GDS = $(FLOW_DIR)/fte_port/6_final.gds
export GDS_ALLOW_EMPTY = fake.*

# hold at the input ports (flow/scripts/hold_buffers.tcl, repair_port_hold):
# 25 ps beyond the stages' 10 ps repair margin, for the early arrival of the
# register that places the budgets (20 ps at SS in top_route_9's sign-off)
export PORT_HOLD_MARGIN = 35
export PORT_HOLD_BUFFER = BUFx2_ASAP7_75t_R
export PORT_HOLD_PORTS = tlp_*
export PORT_HOLD_SETUP_FLOOR = 100

# shift-mode sessions time the registers behind clock gates, as sign-off
# does (flow/scripts/load.tcl, icg_timed_copy)
export SHIFT_ICG_TIMED = 1

# Netlist edits of the routed-database ECO (flow/scripts/eco_edits.tcl, each
# with its cause there): the scan clock's leg to the core_clk root
# multiplexer, register clock nets whose sinks span over 100 um, and the reset
# synchronizer's stages. The edit that took the hold buffers off the pclk
# chains' scan inputs (ECO_PORT_HOLD_REMOVAL) is not asked for: the flow's
# constraints leave those inputs' functional hold to flat timing, and
# top_route_11 has no such buffer (the edit found none on chains 2, 5, 8 and 11).
export ECO_SCAN_CLOCK_DIRECT = u_core_clock_mux.u_mux/B1
export ECO_SCAN_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export ECO_CLOCK_SPLIT_SPAN = 100
export ECO_JOIN_SYNCHRONIZERS = u_core_reset
