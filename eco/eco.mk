# ------------------------------------------------------------------------------
# eco.mk    functional ECO 1 on the released database
# ------------------------------------------------------------------------------

ECO1          := build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_PATCHES  := eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco1_model.patch eco/eco1_cases.patch
ECO1_RESULTS  := $(FLOW_WORK)/results/asap7/tls_record_engine/eco1
ECO1_LOGS     := $(FLOW_WORK)/logs/asap7/tls_record_engine/eco1
ECO1_SYNTH    := $(ECO1_RESULTS)/1_2_yosys.v
ECO1_RTL      := $(patsubst rtl/%,$(CURDIR)/$(ECO1_SRC)/rtl/%,$(FLOW_RTL))

.PHONY: eco1-source eco1-synth

# ------------------------------------------------------------------------------
# Patched copy of the released sources
# ------------------------------------------------------------------------------

$(STAMPS)/eco1_source.md5: rtl/*.sv tb/*.sv model/*.py tests/cases/* $(ECO1_PATCHES) FORCE
	$(content_stamp)

eco1-source: $(ECO1_SRC)/.patched

$(ECO1_SRC)/.patched: $(STAMPS)/eco1_source.md5
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	mkdir -p $(ECO1_SRC)/tests && cp -r tests/cases $(ECO1_SRC)/tests/
	@for patch in $(ECO1_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Synthesis of the patched copy with the release's settings
# ------------------------------------------------------------------------------

eco1-synth: $(ECO1_SYNTH)

$(ECO1_SYNTH): $(ECO1_SRC)/.patched $(STAMPS)/synth.md5
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES='$(ECO1_RTL)' clean_synth
	$(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES='$(ECO1_RTL)' synth

# ------------------------------------------------------------------------------
# Netlist of the patched copy in a form the insertion script reads
# ------------------------------------------------------------------------------

ECO1_JSON := $(ECO1)/eco1_synth.json
ECO1_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*) \
                    $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

$(ECO1_JSON): $(ECO1_SYNTH)
	yosys -q -p "$(foreach lib,$(ECO1_LIBS),read_liberty -lib $(lib);) read_verilog $<; \
	    hierarchy -top tls_record_engine; write_json $@"

# ------------------------------------------------------------------------------
# ECO on the released final database
# ------------------------------------------------------------------------------

# The released database's cones are replaced by the patched copy's, the new
# cells are placed, clocked and stitched into the chains, and the result is
# the detailed-routed database of the eco1 variant, which the route ECO of the
# fill step (flow/route_eco.tcl, unchanged) then repairs and routes again.
ECO1_ORFS      = $(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES='$(ECO1_RTL)'
ECO1_REPORTS  := $(FLOW_WORK)/reports/asap7/tls_record_engine/eco1
ECO1_START    := $(ECO1_RESULTS)/5_2_route.odb
ECO1_ROUTED   := $(ECO1_RESULTS)/5_route.odb
ECO1_FINAL    := $(ECO1_RESULTS)/6_final.odb
ECO1_GDS      := $(ECO1_RESULTS)/6_final.gds
ECO1_CHAINS   := $(ECO1_RESULTS)/scan_chains_cts.txt

.PHONY: eco1-insert eco1-route eco1 eco1-views eco1-signoff

$(STAMPS)/eco1_insert.md5: eco/eco1_insert.py FORCE
	$(content_stamp)

eco1-insert: $(ECO1_START)

$(ECO1_START): $(FINAL_ODB) $(CTS_CHAINS) $(ECO1_JSON) $(STAMPS)/eco1_insert.md5
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO1_RESULTS)/5_1_grt.sdc
	ECO1_START_ODB=$(FINAL_ODB) ECO1_NETLIST_JSON=$(ECO1_JSON) \
	ECO1_CHAINS_IN=$(CTS_CHAINS) ECO1_CHAINS_OUT=$(ECO1_CHAINS) \
	ECO1_OUT_ODB=$@ ECO1_REPORT=$(ECO1_REPORTS)/5_0_eco1_insert.rpt \
	    openroad -python -exit -threads $(FLOW_THREADS) eco/eco1_insert.py > $(ECO1_LOGS)/5_0_eco1_insert.log 2>&1 \
	    || { tail -5 $(ECO1_LOGS)/5_0_eco1_insert.log; rm -f $@; exit 1; }
	@grep "ECO 1 inserted" $(ECO1_REPORTS)/5_0_eco1_insert.rpt

eco1-route: $(ECO1_ROUTED)

$(ECO1_ROUTED): $(ECO1_START) $(STAMPS)/eco.md5
	rm -f $(ECO1_RESULTS)/5_3_fillcell.odb $@ $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) do-5_3_fillcell
	$(ECO1_ORFS) do-5_route do-5_route.sdc

eco1: $(ECO1_GDS)

$(ECO1_FINAL) $(ECO1_GDS) &: $(ECO1_ROUTED) $(STAMPS)/final.md5
	$(ECO1_ORFS) clean_finish
	$(ECO1_ORFS) do-finish
	$(ECO1_ORFS) do-gds

# ------------------------------------------------------------------------------
# Views and checks of the ECO's final database
# ------------------------------------------------------------------------------

# The release's targets, pointed at the eco1 variant. The floorplan and
# placement logs stay the release's, whose placement the ECO keeps.
ECO1_CONFIG      := signoff/tls_record_engine_eco1.toml
ECO1_VIEWS       := build/views_eco1
ECO1_SIGNOFF_OUT := build/signoff/tls_record_engine_eco1
ECO1_POINTERS     = FLOW_RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS) SIGNOFF_OUT=$(ECO1_SIGNOFF_OUT) \
                    REPORTS=build/reports_eco1 NETLIST=$(ECO1_RESULTS)/6_final.v CHAINS=$(ECO1_CHAINS) \
                    SCAN_WORK=build/scan_eco1 XCHECK_WORK=build/xcheck_eco1

eco1-views:
	$(MAKE) --no-print-directory views $(ECO1_POINTERS)

eco1-signoff: eco1
	@status=0; \
	echo "== eco1 views"; \
	$(MAKE) --no-print-directory eco1-views || { echo "FAIL eco1 views"; status=1; }; \
	signoff run $(ECO1_CONFIG) -j $(THREADS) --out $(ECO1_SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	for step in scan-shift xcheck slvt-share check-final clock-report views-check; do \
	    echo "== eco1 $$step"; \
	    $(MAKE) --no-print-directory $$step $(ECO1_POINTERS) || { echo "FAIL eco1 $$step"; status=1; }; \
	done; \
	exit $$status

# ------------------------------------------------------------------------------
# Bench, coverage and mutants of the patched copy
# ------------------------------------------------------------------------------

.PHONY: eco1-bench eco1-model-test eco1-rule-on-release

eco1-model-test: eco1-source
	$(MAKE) -C $(ECO1_SRC)/model test

# The commands run of the patched bench must fail on release 1.1's RTL
eco1-rule-on-release:
	tests/eco/rule_on_release.sh build/eco1/rule_on_release

eco1-bench: eco1-source
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/eco1_bench
