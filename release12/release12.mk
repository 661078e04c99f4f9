# ------------------------------------------------------------------------------
# release12.mk    release 1.2 as a full run of the patched sources
# ------------------------------------------------------------------------------

REL12          := build/release12
REL12_SRC      := $(REL12)/src
REL12_PATCHES  := eco/eco1_rtl.patch eco/eco1_tb.patch eco/eco1_model.patch eco/eco1_cases.patch \
                  release12/builder_rtl.patch release12/builder_tb.patch \
                  release12/builder_segments_rtl.patch release12/builder_segments_tb.patch \
                  release12/planner_rtl.patch release12/planner_tb.patch \
                  release12/keystream_rtl.patch release12/keystream_tb.patch \
                  release12/commands_rtl.patch release12/commands_tb.patch release12/interval_tb.patch
REL12_RTL      := $(patsubst rtl/%,$(CURDIR)/$(REL12_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
REL12_WORK     := $(CURDIR)/build/flow_release12
REL12_RESULTS  := $(REL12_WORK)/results/asap7/tls_record_engine/base
REL12_CONFIG   := signoff/tls_record_engine_release12.toml

.PHONY: release12-source release12-final release12-place release12-check-placed release12-early \
        release12-signoff release12-bench release12-model-test

# ------------------------------------------------------------------------------
# Patched copy of the released sources
# ------------------------------------------------------------------------------

$(STAMPS)/release12_source.md5: rtl/*.sv tb/*.sv model/*.py tests/cases/* $(REL12_PATCHES) FORCE
	$(content_stamp)

release12-source: $(REL12_SRC)/.patched

$(REL12_SRC)/.patched: $(STAMPS)/release12_source.md5
	rm -rf $(REL12_SRC) && mkdir -p $(REL12_SRC)
	cp -r rtl tb model $(REL12_SRC)/
	mkdir -p $(REL12_SRC)/tests && cp -r tests/cases $(REL12_SRC)/tests/
	@for patch in $(REL12_PATCHES); do \
	    echo "patch $$patch"; \
	    patch -d $(REL12_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Flow of the patched copy
# ------------------------------------------------------------------------------

# The release's flow in a work folder of its own, on the patched RTL. The die
# and core are release 1.1's, so that the outline, pins and supply pins stay
# where chip integration has them. The flags and the builder's mends add 1.9%
# to the synthesized area, which the fixed core takes as utilization (53.1%,
# listed in signoff/pending).
REL12_DIE  := 0 0 235.495 158.338
REL12_CORE := 2 2 233.495 156.338
REL12_FLOW  = $(MAKE) --no-print-directory FLOW_WORK=$(REL12_WORK) FLOW_RTL='$(REL12_RTL)' \
                  VERILOG_FILES='$(REL12_RTL)' CORE_UTILIZATION= DIE_AREA='$(REL12_DIE)' CORE_AREA='$(REL12_CORE)' \
                  CHECK_KEY=tls_record_engine_release12.check_placed_design TLS_LEAF_REACH=80

release12-place: release12-source
	$(REL12_FLOW) place

release12-final: release12-source
	$(REL12_FLOW) final

release12-check-placed: release12-place
	$(REL12_FLOW) check-placed

release12-early: release12-place
	$(REL12_FLOW) early CONFIG=$(REL12_CONFIG)

# ------------------------------------------------------------------------------
# Views and checks of the final database
# ------------------------------------------------------------------------------

REL12_POINTERS = CONFIG=$(REL12_CONFIG) VIEWS=build/views_release12 SIGNOFF_OUT=build/signoff/tls_record_engine_release12 \
                 REPORTS=build/reports_release12 SCAN_WORK=build/scan_release12 XCHECK_WORK=build/xcheck_release12

release12-signoff: release12-source
	$(REL12_FLOW) signoff-design $(REL12_POINTERS)

# ------------------------------------------------------------------------------
# Bench, coverage and mutants of the patched copy
# ------------------------------------------------------------------------------

release12-model-test: release12-source
	$(MAKE) -C $(REL12_SRC)/model test

release12-bench: release12-source
	signoff run $(REL12_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/release12_bench

# The bench's tests of the mends must fail on the RTL without them
release12-faults: release12-source
	tests/release12/faults_before_mend.sh $(REL12_SRC) $(REL12)/faults_before_mend

# The steps of release12-signoff one at a time, for a first run whose views
# are not yet committed
.PHONY: release12-views release12-checks

release12-views: release12-source
	$(REL12_FLOW) views $(REL12_POINTERS)

release12-checks: release12-source
	@status=0; \
	for step in scan-shift xcheck slvt-share check-final clock-report views-check; do \
	    echo "== $$step"; \
	    $(REL12_FLOW) $$step $(REL12_POINTERS) || { echo "FAIL $$step"; status=1; }; \
	done; \
	exit $$status
