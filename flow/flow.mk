# ------------------------------------------------------------------------------
# flow.mk    synthesis, floorplan and placement through ORFS
# ------------------------------------------------------------------------------

FLOW_WORK     ?= $(CURDIR)/build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/tls_record_engine/base
FLOW_THREADS  ?= $(if $(THREADS),$(THREADS),8)

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_ASAP7*

# Filler cells only. The platform adds decap cells, whose first-metal shapes,
# placed after detailed routing, shorted 1,899 routed wires in run R6. The
# platform appends to FILL_CELLS, so this too goes on the command line.
FLOW_FILL := FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(FLOW_WORK) \
           NUM_CORES=$(FLOW_THREADS) \
           DONT_USE_CELLS='$(FLOW_DONT_USE)' \
           FILL_CELLS='$(FLOW_FILL)'

SYNTH_ODB     := $(FLOW_RESULTS)/1_synth.odb
FLOORPLAN_ODB := $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB    := $(FLOW_RESULTS)/3_place.odb
CTS_ODB       := $(FLOW_RESULTS)/4_cts.odb
DROUTED_ODB   := $(FLOW_RESULTS)/5_2_route.odb
ROUTED_ODB    := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB     := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/6_final.gds

FLOW_RTL      := $(sort $(wildcard rtl/*.sv))
FLOW_SDC      := constraints/tls_record_engine.flow.sdc constraints/tls_record_engine.func.sdc

.PHONY: synth floorplan place cts route eco final views views-check views-check-fault synth-count

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# ORFS tracks its own inputs but not the hooks or this configuration. Each stage
# depends on a stamp of the content of its own inputs, which is rewritten only
# when that content changes, so an edit that changes nothing reruns nothing.
STAMPS := $(FLOW_WORK)/stamps

define content_stamp
	@mkdir -p $(STAMPS)
	@cat $(filter-out FORCE,$^) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE

$(STAMPS)/synth.md5: $(FLOW_RTL) $(FLOW_SDC) flow/config.mk flow/flow.mk FORCE
	$(content_stamp)

$(STAMPS)/floorplan.md5: flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan_insert.tcl FORCE
	$(content_stamp)

$(STAMPS)/place.md5: flow/scan_stitch.tcl FORCE
	$(content_stamp)

# A variant of the flow may give the tree's leaves a shorter far-sink reach
# (flow/clock_leaves.tcl); the setting is part of the tree stage's stamp.
TLS_LEAF_REACH ?=
export TLS_LEAF_REACH

$(STAMPS)/cts.md5: flow/backend.mk flow/pre_cts.tcl flow/clock_leaves.tcl flow/scan_heads.tcl flow/clock_balance.tcl flow/sram_clocks.tcl flow/scan_reorder.tcl \
                   flow/post_cts.tcl FORCE
	@mkdir -p $(STAMPS)
	@{ cat $(filter-out FORCE,$^); echo 'TLS_LEAF_REACH=$(TLS_LEAF_REACH)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/route.md5: flow/backend.mk flow/grt_hold.tcl FORCE
	$(content_stamp)

$(STAMPS)/eco.md5: flow/route_eco.tcl FORCE
	$(content_stamp)

$(STAMPS)/final.md5: flow/backend.mk flow/upper_layers.tcl FORCE
	$(content_stamp)

synth: $(SYNTH_ODB)

$(SYNTH_ODB): $(STAMPS)/synth.md5
	$(ORFS) clean_synth
	$(ORFS) synth

floorplan: $(FLOORPLAN_ODB)

$(FLOORPLAN_ODB): $(SYNTH_ODB) $(STAMPS)/floorplan.md5
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

place: $(PLACED_ODB)

$(PLACED_ODB): $(FLOORPLAN_ODB) $(STAMPS)/place.md5
	$(ORFS) clean_place
	$(ORFS) place

cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_ODB) $(STAMPS)/cts.md5
	$(ORFS) clean_cts
	$(ORFS) do-cts

# Global and detailed routing. The fill step, whose PRE_FILLCELL_TCL hook is
# the route ECO, is a stage of its own, so that a change to the ECO reruns only
# the ECO, not the detailed router's hour and a half.
route: $(DROUTED_ODB)

$(DROUTED_ODB): $(CTS_ODB) $(STAMPS)/route.md5
	$(ORFS) clean_route
	$(ORFS) do-5_1_grt
	$(ORFS) do-5_2_route

eco: $(ROUTED_ODB)

$(ROUTED_ODB): $(DROUTED_ODB) $(STAMPS)/eco.md5
	rm -f $(FLOW_RESULTS)/5_3_fillcell.odb $(ROUTED_ODB) $(FLOW_RESULTS)/5_route.sdc
	$(ORFS) do-5_3_fillcell
	$(ORFS) do-5_route do-5_route.sdc

final: $(FINAL_GDS)

$(FINAL_ODB) $(FINAL_GDS) &: $(ROUTED_ODB) $(STAMPS)/final.md5
	$(ORFS) clean_finish
	$(ORFS) do-finish
	$(ORFS) do-gds

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Every view is built from the final database in sessions of its own, and none
# of them writes a database. ASAP7 has one set of extraction rules, so both
# corners read the flow's own extraction. Sign-off's per-corner files were
# byte for byte the same past their header in run R9. The Liberty views of the
# shift mode carry the mode in their names, those of the functional mode do not.
VIEWS         := build/views
VIEWS_SPEF_SS ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_SPEF_FF ?= $(FLOW_RESULTS)/6_final.spef
VIEWS_THREADS ?= 4
VIEW_STEP      = openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit flow/views.tcl

# Runs one step with its environment, logs it and notes its wall time.
define view_step
	@start=$$(date +%s); \
	env VIEWS_ODB=$(FINAL_ODB) VIEWS_SPEF_SS=$(VIEWS_SPEF_SS) VIEWS_SPEF_FF=$(VIEWS_SPEF_FF) $(2) \
	    $(VIEW_STEP) > $(VIEWS)/logs/$(1).log 2>&1 || { echo "FAIL views: $(1), see $(VIEWS)/logs/$(1).log"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS)/times.txt
endef

views:
	@for file in $(FINAL_ODB) $(FINAL_GDS) $(VIEWS_SPEF_SS) $(VIEWS_SPEF_FF); do \
	    test -f $$file || { echo "FAIL views: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	cp $(FINAL_GDS) $(VIEWS)/tls_record_engine.gds
	cp $(VIEWS_SPEF_SS) $(VIEWS)/tls_record_engine_ss.spef
	cp $(VIEWS_SPEF_FF) $(VIEWS)/tls_record_engine_ff.spef
	$(call view_step,abstract,VIEWS_STEP=abstract VIEWS_OUT=$(VIEWS)/tls_record_engine.lef)
	$(call view_step,netlist,VIEWS_STEP=netlist VIEWS_OUT=$(VIEWS)/tls_record_engine)
	$(call view_step,sdc_func,VIEWS_STEP=constraints VIEWS_MODE=func \
	    VIEWS_SDC=constraints/tls_record_engine.func.sdc VIEWS_OUT=$(VIEWS)/tls_record_engine_func.sdc)
	$(call view_step,sdc_shift,VIEWS_STEP=constraints VIEWS_MODE=shift \
	    VIEWS_SDC=constraints/tls_record_engine.shift.sdc VIEWS_OUT=$(VIEWS)/tls_record_engine_shift.sdc)
	$(call view_step,liberty_ss,VIEWS_STEP=liberty VIEWS_MODE=func VIEWS_CORNER=SS \
	    VIEWS_SDC=$(VIEWS)/tls_record_engine_func.sdc VIEWS_OUT=$(VIEWS)/tls_record_engine_ss.lib)
	$(call view_step,liberty_ff,VIEWS_STEP=liberty VIEWS_MODE=func VIEWS_CORNER=FF \
	    VIEWS_SDC=$(VIEWS)/tls_record_engine_func.sdc VIEWS_OUT=$(VIEWS)/tls_record_engine_ff.lib)
	$(call view_step,liberty_shift_ss,VIEWS_STEP=liberty VIEWS_MODE=shift VIEWS_CORNER=SS \
	    VIEWS_SDC=$(VIEWS)/tls_record_engine_shift.sdc VIEWS_OUT=$(VIEWS)/tls_record_engine_shift_ss.lib)
	$(call view_step,liberty_shift_ff,VIEWS_STEP=liberty VIEWS_MODE=shift VIEWS_CORNER=FF \
	    VIEWS_SDC=$(VIEWS)/tls_record_engine_shift.sdc VIEWS_OUT=$(VIEWS)/tls_record_engine_shift_ff.lib)
	@ls -l $(VIEWS)

# Each Liberty view inside a wrapper against the flat design, port by port,
# at both corners and with its own mode's SDC. A view may differ by 5 ps at
# most. Both modes are checked even when the first fails.
VIEWS_CHECK_THREADS ?= 2
VIEWS_CHECK = python3 scripts/views_check.py --odb $(FINAL_ODB) --mode $(1) --sdc $(VIEWS)/tls_record_engine_$(1).sdc \
                  --spef-ss $(VIEWS_SPEF_SS) --spef-ff $(VIEWS_SPEF_FF) --threads $(VIEWS_CHECK_THREADS)

views-check:
	@status=0; \
	$(call VIEWS_CHECK,func) --lib-ss $(VIEWS)/tls_record_engine_ss.lib --lib-ff $(VIEWS)/tls_record_engine_ff.lib \
	    --work $(VIEWS)/check/func || status=1; \
	$(call VIEWS_CHECK,shift) --lib-ss $(VIEWS)/tls_record_engine_shift_ss.lib \
	    --lib-ff $(VIEWS)/tls_record_engine_shift_ff.lib --work $(VIEWS)/check/shift || status=1; \
	exit $$status

# The check on a bad input: the writer's own models, with the SDC's driving
# cells counted into every arc. The check must fail on them with ports over
# the limit (status 1), not because it cannot run (status 2). The mode is func
# unless VIEWS_FAULT_MODE=shift is given.
VIEWS_FAULT      := build/views_fault
VIEWS_FAULT_MODE ?= func

views-check-fault:
	@rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	@for corner in SS FF; do \
	    lower=$$(echo $$corner | tr A-Z a-z); \
	    env FAULT_CORNER=$$corner FAULT_ODB=$(FINAL_ODB) FAULT_SDC=$(VIEWS)/tls_record_engine_$(VIEWS_FAULT_MODE).sdc \
	        FAULT_SPEF=$$([ $$corner = SS ] && echo $(VIEWS_SPEF_SS) || echo $(VIEWS_SPEF_FF)) \
	        FAULT_OUT=$(VIEWS_FAULT)/writer_$$lower.lib \
	        openroad -no_splash -no_init -threads $(VIEWS_THREADS) -exit tests/views/writer_model.tcl \
	        > $(VIEWS_FAULT)/writer_$$lower.log 2>&1 || { echo "FAIL views-check-fault: no model at $$corner"; exit 1; }; \
	done
	@$(call VIEWS_CHECK,$(VIEWS_FAULT_MODE)) --lib-ss $(VIEWS_FAULT)/writer_ss.lib --lib-ff $(VIEWS_FAULT)/writer_ff.lib \
	    --work $(VIEWS_FAULT)/check; status=$$?; \
	if [ $$status -eq 1 ]; then \
	    echo "PASS views-check-fault: the check failed on the writer's own $(VIEWS_FAULT_MODE) models"; \
	else \
	    echo "FAIL views-check-fault: the check gave exit status $$status, not 1, on the writer's own $(VIEWS_FAULT_MODE) models"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------------------
# Cell count by unit
# ------------------------------------------------------------------------------

# A hierarchical synthesis in a variant of its own, only for counting.
synth-count: $(FLOW_RTL) $(FLOW_SDC) flow/config.mk
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 clean_synth
	$(ORFS) FLOW_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 synth
	python3 scripts/unit_cells.py $(FLOW_WORK)/results/asap7/tls_record_engine/hier/1_2_yosys.v
