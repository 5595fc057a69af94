TOP_LAYOUT = flow/brachium/settings.tcl flow/brachium/clock_root.tcl flow/common/liberty.tcl

# The partition's views and GDS are hashed with a stage's inputs but never
# made from here: the partition's own targets build them, and a top target
# must not start the partition's flow.
PARTITION_VIEWS = $(CORR)/corr.lef $(CORR)/corr_slow.lib $(CORR)/corr_fast.lib

define hash_with_partition
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) $(1) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: floorplan-brachium place-brachium check-floorplan check-floorplan-brachium check-floorplan-corr
.PHONY: check-floorplan-selftest

# floorplan, scan swap, clock root and power grid
floorplan-brachium: $(TOP)/floorplan.odb

$(TOP)/floorplan.inputs: $(TOP)/synth.v $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/floorplan.tcl \
		flow/brachium/pdn.tcl FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.inputs
	$(PNR) flow/brachium/floorplan.tcl 2>&1 | tee $(TOP)/floorplan.log

# placement, with the scan chains stitched after a first global placement
place-brachium: $(TOP)/place.odb $(TOP)/place.png

$(TOP)/place.inputs: $(TOP)/floorplan.odb $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/place.tcl \
		flow/brachium/report.tcl FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS))

$(TOP)/place.odb: $(TOP)/place.inputs
	$(PNR) flow/brachium/place.tcl 2>&1 | tee $(TOP)/place.log

$(TOP)/place.png: $(TOP)/place.odb flow/brachium/image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/brachium/image.tcl 2>&1 | tee $(TOP)/image.log

# floorplan and scan targets of each placed level. The ECO top has no place
# stage, so its final layout is judged, with its own scan map.
check-floorplan: check-floorplan-brachium check-floorplan-corr

FLOORPLAN_TOP = $(if $(filter brachium,$(TOP_LEVEL)),$(TOP)/place.odb)
FLOORPLAN_INPUTS = $(if $(FLOORPLAN_TOP),,CHECK_DEF=$(TOP_LEVEL_BUILD)/final.def CHECK_SCAN_MAP=$(TOP_LEVEL_BUILD)/scan_map.tsv)

check-floorplan-brachium: $(FLOORPLAN_TOP)
	CHECK_LEVEL=brachium $(FLOORPLAN_INPUTS) openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
		| tee $(TOP_LEVEL_BUILD)/check_floorplan.log | grep -E '^(PASS|FAIL|brachium:)'

check-floorplan-corr: $(CORR)/place.odb
	CHECK_LEVEL=corr openroad -no_init -exit scripts/check_floorplan.tcl 2>&1 \
		| tee $(CORR)/check_floorplan.log | grep -E '^(PASS|FAIL|corr:)'

# The checker must fail on a settings file with a wide channel and a turned
# partition, on the placed top with that partition turned, on it with a
# chain ending on a synchronizer, and on the routed partition with a wire
# above its signal layers. Each run's exit status is kept, so a checker that
# can't run fails this target too.
SELFTEST = $(TOP)/selftest

check-floorplan-selftest: $(TOP)/place.odb
	@mkdir -p $(SELFTEST)
	@CHECK_LEVEL=brachium CHECK_SETTINGS=tests/cases/floorplan/wide_channel.tcl \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(SELFTEST)/settings.log 2>&1; \
		test $$? -eq 1 || { echo "the checker passed a wide channel"; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SELFTEST)/settings.log
	@grep -q '^FAIL settings .*channel 60' $(SELFTEST)/settings.log
	@grep -q '^FAIL settings .*u_corr1 north east R90' $(SELFTEST)/settings.log
	@sed -E -f tests/cases/floorplan/rotated_partition.sed $(TOP)/place.def > $(SELFTEST)/rotated.def
	@! cmp -s $(TOP)/place.def $(SELFTEST)/rotated.def
	@CHECK_LEVEL=brachium CHECK_DEF=$(SELFTEST)/rotated.def \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(SELFTEST)/layout.log 2>&1; \
		test $$? -eq 1 || { echo "the checker passed a turned partition"; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SELFTEST)/layout.log
	@grep -q '^FAIL macros .*u_corr1 R270, not MY' $(SELFTEST)/layout.log
	@sed -E -f tests/cases/floorplan/synchronizer_end.sed $(TOP)/place.def > $(SELFTEST)/synchronizer.def
	@! cmp -s $(TOP)/place.def $(SELFTEST)/synchronizer.def
	@CHECK_LEVEL=brachium CHECK_DEF=$(SELFTEST)/synchronizer.def \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(SELFTEST)/synchronizer.log 2>&1; \
		test $$? -eq 1 || { echo "the checker passed a chain ending on a synchronizer"; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SELFTEST)/synchronizer.log
	@grep -q '^FAIL scan .*ends on the synchronizer stage' $(SELFTEST)/synchronizer.log
	@sed -E -f tests/cases/floorplan/high_wire.sed $(CORR)/final.def > $(SELFTEST)/high_wire.def
	@! cmp -s $(CORR)/final.def $(SELFTEST)/high_wire.def
	@CHECK_LEVEL=corr CHECK_DEF=$(SELFTEST)/high_wire.def \
		openroad -no_init -exit scripts/check_floorplan.tcl > $(SELFTEST)/high_wire.log 2>&1; \
		test $$? -eq 1 || { echo "the checker passed a wire above the partition's layers"; exit 1; }
	@grep -E '^(PASS|FAIL)' $(SELFTEST)/high_wire.log
	@grep -q '^FAIL layers .*out_valid routed on TopMetal1' $(SELFTEST)/high_wire.log
	@! grep -q 'could not run' $(SELFTEST)/settings.log $(SELFTEST)/layout.log $(SELFTEST)/synchronizer.log \
		$(SELFTEST)/high_wire.log
	@echo "check-floorplan-selftest: the four bad cases failed, as they must"
