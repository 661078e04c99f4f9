# ------------------------------------------------------------------------------
# config.mk    ORFS settings of the record engine on ASAP7
# ------------------------------------------------------------------------------

FLOW_DIR    := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export PLATFORM        = asap7
export DESIGN_NAME     = tls_record_engine
export DESIGN_NICKNAME = tls_record_engine

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export SDC_FILE            = $(PROJECT_DIR)/constraints/tls_record_engine.flow.sdc
export TLS_SDC_FILE        = $(SDC_FILE)
export TLS_FUNC_SDC        = $(PROJECT_DIR)/constraints/tls_record_engine.func.sdc

export ABC_CLOCK_PERIOD_IN_PS = 1000
export CORNER                 = WC
export ASAP7_USE_VT           = LVT SLVT

# No adder map and no generic ABC pass, for faster logic at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA      ?= 0

# Hierarchical synthesis only for the cell count of each unit (make synth-count).
export SYNTH_HIERARCHICAL      ?= 0
export SYNTH_MINIMUM_KEEP_SIZE ?= 0

# The platform overwrites this list, so flow.mk passes it on make's command line
# as well. DFFHQx4 has no scan twin.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# ------------------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Core of (synthesized cell area + SRAM area) / 0.52, long side west to east.
export CORE_UTILIZATION  = 52
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 2

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_insert.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER     = M1
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export GPL_TIMING_DRIVEN     = 1
export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS_FILE      = $(RESULTS_DIR)/scan_chains.txt

# ------------------------------------------------------------------------------
# Repair margins
# ------------------------------------------------------------------------------

# Run R7 met setup at global route with nothing to spare and missed it by
# 12.7 ps after extraction (GHASH digit loop); its worst slews grew by up to
# 7% from global route to extraction. Both are repaired with a margin at every
# stage, and the route ECO repairs what is left on the extracted wires.
export SETUP_SLACK_MARGIN = 15
export SLEW_MARGIN        = 10
export CAP_MARGIN         = 10

# ------------------------------------------------------------------------------
# Clock tree, routing and reports
# ------------------------------------------------------------------------------

# Kept in a file of their own, so that a change there reruns the flow from the
# clock tree, not from synthesis.
include $(FLOW_DIR)/backend.mk
