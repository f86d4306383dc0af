export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export PLATFORM = asap7
export DESIGN_NAME = fte_port
export DESIGN_NICKNAME = fte_port

# sources
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/fte_pkg.sv \
                        $(sort $(wildcard $(PROJECT_DIR)/rtl/lib/*.sv)) \
                        $(filter-out $(PROJECT_DIR)/rtl/fte_pkg.sv, $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/fte_port/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# replay buffer macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# corners of the own stages
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# pins frozen where the routed top expects them (scripts/freeze_pins.py)
export PIN_POSITIONS = $(PROJECT_DIR)/flow/fte_port/pin_positions.tcl
export PIN_POSITIONS_ADDED = $(PROJECT_DIR)/flow/fte_port/pin_positions_added.tcl
export CORE_UTILIZATION_TARGET = 56
export CORE_ASPECT_RATIO = 1.5
export PLACE_GROWTH = 1.01
export REPLAY_CHANNEL = 8.0
export MACRO_HALO = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# scan, one chain for each clock tree in scan_in order
export SCAN_CHAINS = pclk core_clk reg_clk

# placement
export PLACE_DENSITY = 0.62
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQN*
# the transmit FIFO's core-side control beside txc_level and its other pins
# (flow/scripts/place.tcl), just right of the replay macros' shadow: every
# horizontal net between the logic under the macros and the right half passes
# the corridor below them, and with the cluster centred under the macros
# (x 32 um) global route overflowed at the corridor's end (x 40.5 um)
export PIN_CLUSTER_PORTS = txc_level*
export PIN_CLUSTER_REGISTERS = u_tx_fifo.write_* u_tx_fifo.full_gray* u_tx_fifo.txc_ready* \
                               u_tx_fifo.level_table* u_tx_fifo.g_pointer_sync*.u_read_gray_sync.*
export PIN_CLUSTER_TARGET = 48 8
export LEVEL_SPLIT_REGISTERS = u_tx_fifo.g_pointer_sync*.u_read_gray_sync.q*
export LEVEL_SPLIT_BUFFER = BUFx2_ASAP7_75t_SL
