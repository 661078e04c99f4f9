# ------------------------------------------------------------------------------
# backend.mk    ORFS settings from the clock tree to the GDS
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

export TLS_FLOW_DIR = $(FLOW_DIR)

# A BUFx12 tree under a BUFx24 root. The SRAM clock pins are held out of the
# tree builder and hung on the register tree afterwards.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_ARGS    = -sink_clustering_enable -repair_clock_nets \
                     -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L

# The SDC already holds 8 ps of hold uncertainty. In run R9 the hold slack
# after extraction fell below the global-route estimate by 5 ps or more at 5%
# of the 16,107 endpoints under 40 ps, and by 13 ps or more at 1%. A margin
# of 20 ps gave every SI link between flops on one leaf (about 16 ps of slack
# at FF) a buffer.
export HOLD_SLACK_MARGIN      = 12
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Chains in the order of the clock tree's leaves (flow/scan_reorder.tcl). The
# placement's own order stays in SCAN_CHAINS_FILE.
export SCAN_CHAINS_CTS_FILE   = $(RESULTS_DIR)/scan_chains_cts.txt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# A BUFx2 at each hold miss that the resizer left, routed incrementally.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_hold.tcl

# ------------------------------------------------------------------------------
# Route ECO
# ------------------------------------------------------------------------------

# Sourced by the fill step on the detailed-routed design, before the fillers.
# It repairs on the extracted wires, places only new and resized cells and
# routes again from the kept global routes (flow/route_eco.tcl).
# Its margins are in that file, so that a change to them reruns only the ECO.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/route_eco.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/upper_layers.tcl
