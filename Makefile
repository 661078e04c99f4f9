# ------------------------------------------------------------------------------
# Makefile    build, test and sign-off targets of the record engine
# ------------------------------------------------------------------------------

SHELL      := /bin/bash
CONFIG     := signoff/tls_record_engine.toml
THREADS    ?= 8

.PHONY: all test ci units model-test model bench mutant-proof early check-placed clean

all: place

# ------------------------------------------------------------------------------
# Tests
# ------------------------------------------------------------------------------

UNIT_MAKEFILES := $(sort $(wildcard tests/units/Makefile.*))

units:
	@set -e; for fragment in $(UNIT_MAKEFILES); do \
	    target=test-$${fragment##*.}; \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory -f $$fragment $$target; \
	done

model-test:
	$(MAKE) -C model test

model:
	$(MAKE) -C model model

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/bench

# Mutant 5 of the sign-off draw against builder_lanes under the planner's beat
# limits: the mutant must be proved equal and a control change found different.
mutant-proof:
	python3 tests/mutants/prove_lanes_fill.py --work build/mutant_proof

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(THREADS) --out build/signoff/early

# Each database goes with the chain file of its own stage: the clock tree step
# writes the reordered chains beside the placement's.
CHECK_KEY ?= tls_record_engine.check_placed_design
CHECK_RUN  = CHECK_RESULTS=$(FLOW_RESULTS) CHECK_LOGS=$(FLOW_LOGS) CHECK_KEY=$(CHECK_KEY)

check-placed: place
	$(CHECK_RUN) CHECK_ODB=$(PLACED_ODB) CHECK_CHAINS=$(PLACED_CHAINS) \
	    openroad -exit -no_init scripts/check_placed_design.tcl

test: units model-test bench mutant-proof release12-model-test eco1-rule-on-release release12-faults release12-bench

ci: test release12-place release12-check-placed release12-early

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include eco/eco.mk
include release12/release12.mk

# ------------------------------------------------------------------------------
# Checks of the final design that the sign-off command does not make
# ------------------------------------------------------------------------------

# Scan chains as stitched after global placement, and as reordered by clock
# leaf in the clock tree step. Kept here, not in flow/flow.mk, whose content
# is part of the synthesis stamp.
PLACED_CHAINS := $(FLOW_RESULTS)/scan_chains.txt
CTS_CHAINS    := $(FLOW_RESULTS)/scan_chains_cts.txt
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/tls_record_engine/base

# The route ECO's scratch route and its wire check are inputs of the ECO stage.
$(STAMPS)/eco.md5: flow/route_eco_scratch.tcl flow/route_eco_scratch.py scripts/route_eco_check.py

NETLIST  ?= $(FLOW_RESULTS)/6_final.v
CHAINS   ?= $(CTS_CHAINS)
REPORTS  := build/reports
SIGNOFF_OUT := build/signoff/tls_record_engine

.PHONY: scan-shift xcheck xcheck-rtl slvt-share clock-report check-final signoff eco-footprint-test eco-scratch-test

SCAN_WORK   ?= build/scan
XCHECK_WORK ?= build/xcheck

scan-shift:
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --work $(SCAN_WORK)

xcheck:
	python3 tests/xcheck/run_xcheck.py --out $(XCHECK_WORK) $(NETLIST)

xcheck-rtl:
	python3 tests/xcheck/run_xcheck.py --out build/xcheck --rtl

slvt-share:
	python3 scripts/check_slvt_share.py $(NETLIST)

# Insertion delay, skew and clock slew in each mode at both corners, on the
# parasitics that the sign-off run extracted, else on the flow's own.
clock-report:
	@mkdir -p $(REPORTS)
	@set -e; for pair in slow:SS fast:FF; do \
	    corner=$${pair%%:*}; \
	    for mode in func shift; do \
	        spef=$(SIGNOFF_OUT)/parasitics/$${pair##*:}.spef; \
	        if [ ! -f "$$spef" ]; then spef=$(FLOW_RESULTS)/6_final.spef; fi; \
	        CLOCK_DB=$(FINAL_ODB) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_SPEF=$$spef \
	        CLOCK_SDC=constraints/tls_record_engine.$$mode.sdc \
	        CLOCK_REPORT=$(REPORTS)/clock_tree_$${mode}_$$corner.txt \
	            openroad -exit -no_init scripts/clock_tree_report.tcl > $(REPORTS)/clock_tree_$${mode}_$$corner.log 2>&1; \
	        tail -1 $(REPORTS)/clock_tree_$${mode}_$$corner.log; \
	    done; \
	done

# The route ECO's footprint check, on a flavour swap (must pass) and on an
# outline change (must fail), on the detailed-routed database.
ECO_TEST_DB ?= $(DROUTED_ODB)

eco-footprint-test:
	@mkdir -p build/eco_test
	cd build/eco_test && ECO_TEST_DB=$(abspath $(ECO_TEST_DB)) \
	    openroad -exit -no_init $(CURDIR)/tests/eco/check_footprints_test.tcl

# The route ECO's scratch route and its wire check on the flow's small example
# block (gcd, routed here with two threads, about five minutes): four new
# buffers are routed and copied back, and the check must pass on the result
# and fail when the database before the change is given as the result.
ECO_SCRATCH_WORK := $(CURDIR)/build/eco_scratch_test
ECO_SCRATCH_GCD  := $(ECO_SCRATCH_WORK)/flow/results/asap7/gcd/base
ECO_SCRATCH_ENV  := P=$(FLOW_HOME)/platforms/asap7; \
    export TECH_LEF=$$P/lef/asap7_tech_1x_201209.lef SC_LEF=$$P/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    ADDITIONAL_LEFS= MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
    FASTROUTE_TCL=$$P/fastroute.tcl NUM_CORES=2 \
    RESULTS_DIR=$(ECO_SCRATCH_WORK) REPORTS_DIR=$(ECO_SCRATCH_WORK) ECO_TEST_DB=$(ECO_SCRATCH_GCD)/5_2_route.odb

eco-scratch-test:
	@mkdir -p $(ECO_SCRATCH_WORK)
	@if [ ! -f $(ECO_SCRATCH_GCD)/5_2_route.odb ]; then \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	        WORK_HOME=$(ECO_SCRATCH_WORK)/flow NUM_CORES=2 route > $(ECO_SCRATCH_WORK)/gcd.log 2>&1 \
	        || { echo "FAIL: the example block did not route (see $(ECO_SCRATCH_WORK)/gcd.log)"; exit 1; }; \
	fi
	@$(ECO_SCRATCH_ENV); cd $(ECO_SCRATCH_WORK) && \
	    openroad -exit -no_init $(CURDIR)/tests/eco/scratch_route_test.tcl > harness.log 2>&1 \
	    || { tail -3 harness.log; echo "FAIL: scratch route"; exit 1; }
	@cd $(ECO_SCRATCH_WORK) && openroad -python -exit $(CURDIR)/scripts/route_eco_check.py \
	    $(ECO_SCRATCH_GCD)/5_2_route.odb eco_out.odb 5_3_route_eco_scratch.odb 5_3_route_eco_scratch.routed \
	    > check_good.log 2>&1 || { tail -1 check_good.log; echo "FAIL: the wire check failed on the ECO's result"; exit 1; }
	@tail -1 $(ECO_SCRATCH_WORK)/check_good.log
	@cd $(ECO_SCRATCH_WORK) && if openroad -python -exit $(CURDIR)/scripts/route_eco_check.py \
	    $(ECO_SCRATCH_GCD)/5_2_route.odb $(ECO_SCRATCH_GCD)/5_2_route.odb 5_3_route_eco_scratch.odb \
	    5_3_route_eco_scratch.routed > check_bad.log 2>&1; then \
	    echo "FAIL: the wire check passed the database before the change"; exit 1; fi
	@tail -1 $(ECO_SCRATCH_WORK)/check_bad.log
	@echo "PASS eco-scratch-test"

# Utilization, outline, macros, pins and chains of the final database
check-final:
	$(CHECK_RUN) CHECK_ODB=$(FINAL_ODB) CHECK_CHAINS=$(CTS_CHAINS) \
	    openroad -exit -no_init scripts/check_placed_design.tcl

# From a clean checkout to GDS, then every check of one design: views, the
# sign-off command and the project's own checks. Each step runs even when an
# earlier one fails, and the target fails at the end if any did. The views are
# built ahead of the sign-off run, which compares them with the committed ones.
# make signoff does this for release 1.2, make signoff-release11 for release
# 1.1 from rtl/ as released.
# SIGNOFF_FLAGS=--record writes the run's row into runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff-design signoff-release11

signoff-design: final
	@status=0; \
	echo "== views"; \
	$(MAKE) --no-print-directory views || { echo "FAIL views"; status=1; }; \
	signoff run $(CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for step in scan-shift xcheck slvt-share check-final clock-report views-check; do \
	    echo "== $$step"; \
	    $(MAKE) --no-print-directory $$step || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status

signoff: release12-signoff

signoff-release11: signoff-design

# ------------------------------------------------------------------------------
# Documentation
# ------------------------------------------------------------------------------

# Pin, supply, wire length and chain tables of the integration notes, from one
# run's final database, chain file and sign-off report. The target names no
# prerequisites, so pointed at another run it never rebuilds that run.
INTEGRATION_RESULTS ?= $(FLOW_RESULTS)
INTEGRATION_SIGNOFF ?= $(SIGNOFF_OUT)
INTEGRATION_TABLES  := build/integration_tables.rst

.PHONY: integration-tables

integration-tables:
	@rm -f $(INTEGRATION_TABLES)
	TABLES_ODB=$(INTEGRATION_RESULTS)/6_final.odb TABLES_CHAINS=$(INTEGRATION_RESULTS)/scan_chains_cts.txt \
	TABLES_REPORT=$(INTEGRATION_SIGNOFF)/report.json TABLES_OUT=$(INTEGRATION_TABLES) \
	    openroad -exit -no_init -no_splash -threads 1 scripts/integration_tables.tcl

clean:
	rm -rf build/*
