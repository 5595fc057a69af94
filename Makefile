SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

BUILD = build
CORR = $(BUILD)/corr
TOP = $(BUILD)/brachium

# The top level that the own checks, the maps, the case runs and the
# hand-off judge. Sign-off runs of it are named after it at each grade.
TOP_LEVEL = brachium
TOP_LEVEL_BUILD = $(BUILD)/$(TOP_LEVEL)

include tools/tools.mk

CORR_RTL = $(sort $(wildcard rtl/common/*.v rtl/corr/*.v))
TOP_RTL = $(sort $(wildcard rtl/common/*.v rtl/top/*.v)) rtl/corr/corr.v
CORR_SDC = constraints/corr/func.sdc constraints/corr/core_ports.sdc constraints/grades.tcl constraints/mean_arrival.tcl
TOP_SDC = constraints/brachium/func.sdc constraints/brachium/shift.sdc constraints/brachium/ports.sdc constraints/grades.tcl constraints/mean_arrival.tcl
CORR_SETTINGS = flow/corr/settings.tcl flow/common/liberty.tcl tools/tools.mk

export BUILD_DIR = $(CORR)

.PHONY: all synth-corr synth-brachium floorplan-corr place-corr lanes ci-flow picture-corr clean FORCE

all: place-corr

# A stage runs again when the content of its inputs changes. Its .inputs file
# holds their hashes and is rewritten only when these differ, so dates in
# build/ count for nothing but that file.
define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
synth-corr: $(CORR)/synth.v
synth-brachium: $(TOP)/synth.v

$(CORR)/synth.inputs: $(CORR_RTL) $(CORR_SDC) tools/synth.tcl flow/common/liberty.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(CORR)/synth.v: $(CORR)/synth.inputs
	printf '%s\n' $(CORR_RTL) > $(CORR)/rtl.f
	$(call synthesize,corr,corr,$(CORR)/rtl.f,$(CORR)) 2>&1 | tee $(CORR)/synth.log

$(TOP)/synth.inputs: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl flow/common/liberty.tcl tools/test_enable.py tools/tools.mk FORCE
	$(hash_inputs)

# the equivalence check holds the scan controls low
TOP_HELD_INPUTS = scan_en: 0, test_mode: 0

$(TOP)/synth.v: $(TOP)/synth.inputs
	printf '%s\n' $(TOP_RTL) > $(TOP)/rtl.f
	$(call synthesize,brachium,brachium,$(TOP)/rtl.f,$(TOP),blackbox corr clock_gate sg13g2_slgcp_1 \
		clocks "core_clk fab_clk scan_clk" resets "core_rst_n fab_rst_n" \
		constants "$(TOP_HELD_INPUTS)") 2>&1 | tee $(TOP)/synth.log
	$(CONNECT_TEST_ENABLE) $(TOP)/synth.v test_mode

# partition sizing: the count at two and at three lanes, by a parameter
# given to synthesis alone
lanes: $(BUILD)/corr_lanes2/synth.v $(BUILD)/corr_lanes3/synth.v
	@for count in 2 3; do cat $(BUILD)/corr_lanes$$count/synth_counts.rpt; echo; done | tee $(BUILD)/lanes.rpt

$(BUILD)/corr_lanes%/synth.inputs: $(CORR_RTL) $(CORR_SDC) tools/synth.tcl flow/common/liberty.tcl tools/tools.mk FORCE
	$(hash_inputs)

$(BUILD)/corr_lanes%/synth.v: $(BUILD)/corr_lanes%/synth.inputs
	printf '%s\n' $(CORR_RTL) > $(@D)/rtl.f
	$(call synthesize,corr,corr,$(@D)/rtl.f,$(@D),lanes $*) 2>&1 | tee $(@D)/synth.log

# floorplan, scan swap and power grid
floorplan-corr: $(CORR)/pdn.odb

$(CORR)/floorplan.inputs: $(CORR)/synth.v $(CORR_SDC) $(CORR_SETTINGS) flow/corr/floorplan.tcl FORCE
	$(hash_inputs)

$(CORR)/floorplan.odb: $(CORR)/floorplan.inputs
	$(PNR) flow/corr/floorplan.tcl 2>&1 | tee $(CORR)/floorplan.log

$(CORR)/scan.inputs: $(CORR)/floorplan.odb $(CORR_SETTINGS) flow/corr/scan_swap.tcl FORCE
	$(hash_inputs)

$(CORR)/scan.odb: $(CORR)/scan.inputs
	$(PNR) flow/corr/scan_swap.tcl 2>&1 | tee $(CORR)/scan.log

$(CORR)/pdn.inputs: $(CORR)/scan.odb $(CORR_SETTINGS) flow/corr/pdn.tcl FORCE
	$(hash_inputs)

$(CORR)/pdn.odb: $(CORR)/pdn.inputs
	$(PNR) flow/corr/pdn.tcl 2>&1 | tee $(CORR)/pdn.log

# placement: global placement and scan stitching, then repair and detailed
# placement
$(CORR)/global.inputs: $(CORR)/pdn.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/place.tcl FORCE
	$(hash_inputs)

$(CORR)/global.odb: $(CORR)/global.inputs
	PLACE_STOP=global $(PNR) flow/corr/place.tcl 2>&1 | tee $(CORR)/global.log

$(CORR)/place.inputs: $(CORR)/pdn.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/place.tcl FORCE
	$(hash_inputs)

$(CORR)/place.odb: $(CORR)/place.inputs
	$(PNR) flow/corr/place.tcl 2>&1 | tee $(CORR)/place.log

place-corr: $(CORR)/place_report.txt $(CORR)/place.png

# reports fail on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or an unconnected supply
$(CORR)/%_report.inputs: $(CORR)/%.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/report.tcl FORCE
	$(hash_inputs)

$(CORR)/%_report.txt: $(CORR)/%_report.inputs
	REPORT_STAGE=$* $(PNR) flow/corr/report.tcl 2>&1 | tee $(CORR)/$*_report.log

picture-corr: $(CORR)/place.png

$(CORR)/place.png: $(CORR)/place.odb flow/corr/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/corr/picture.tcl 2>&1 | tee $(CORR)/picture.log

# equivalence of a stage's netlist with the RTL
$(CORR)/%_equiv.inputs: $(CORR)/%.odb $(CORR)/synth.v tools/equiv.sh FORCE
	$(hash_inputs)

$(CORR)/%_equiv.txt: $(CORR)/%_equiv.inputs
	$(EQUIV) $(CORR)/equiv $(CORR)/$*.v 2>&1 | tee $(CORR)/$*_equiv.log
	cp $(CORR)/$*_equiv.log $@

# what CI runs: the partition through global placement with its checks, then
# the equivalence of that netlist with the RTL
ci-flow: $(CORR)/global_report.txt $(CORR)/global_equiv.txt

clean::
	rm -rf $(CORR) $(TOP) $(BUILD)/corr_lanes2 $(BUILD)/corr_lanes3 $(BUILD)/lanes.rpt

# speed grades, each signed off on the same layout; the 120 MHz runs keep the
# level's own name, the others add the grade (corr-140)
GRADES = 120 140
signoff_run = $(if $(filter-out 120,$(2)),$(1)-$(2),$(1))
SIGNOFF_LEVELS = $(foreach level,corr brachium,$(foreach grade,$(GRADES),$(call signoff_run,$(level),$(grade))))

# the top level that the release's own checks and hand-off judge
SIGNOFF_TOP = brachium

# the RTL that synthesis reads for each top level; the simulator reads the
# level's design file, which names the same files with the partition's
TOP_LEVEL_RTL = $(or $(RTL.$(TOP_LEVEL)),$(error no RTL is named for the top level $(TOP_LEVEL)))
RTL.brachium = $(TOP_RTL)

# both levels from their sources to GDS, the sign-off command on each at
# every grade, then the project's own checks and the hand-off on the top;
# every step runs, and the target fails if any
# did. A check whose figures differ by grade runs every grade itself
# (check-flat-timing), so each name appears once here.
OWN_CHECKS = check-floorplan check-macro-paths check-insertion check-flat-timing \
	check-ir-split check-scan-shift check-xprop check-clock-groups check-idle-power \
	check-gds-tree check-reset-race antenna-strict

# SIGNOFF_FLAGS=--release for a release run, which compares its figures with
# runs/signoff.csv; --record renews that file in a run of its own
SIGNOFF_FLAGS =

# The hand-off selftest prints the FAIL lines of its bad case, so its output
# goes to stderr and only its verdict to the status.
.PHONY: signoff checks
signoff:
	-$(MAKE) gds-corr views-corr-final
	-$(MAKE) -k -j$(SIGNOFF_JOBS) $(foreach grade,$(GRADES),signoff-$(call signoff_run,corr,$(grade)))
	-$(MAKE) gds-brachium
	-$(MAKE) -k -j$(SIGNOFF_JOBS) $(foreach grade,$(GRADES),signoff-$(call signoff_run,brachium,$(grade)))
	-$(MAKE) idle-power-runs TOP_LEVEL=$(SIGNOFF_TOP)
	-$(MAKE) ir-case-runs TOP_LEVEL=$(SIGNOFF_TOP)
	-$(MAKE) -k checks TOP_LEVEL=$(SIGNOFF_TOP)
	-$(MAKE) handoff TOP_LEVEL=$(SIGNOFF_TOP) && echo "PASS handoff" >> $(BUILD)/checks/status.txt \
		|| echo "FAIL handoff" >> $(BUILD)/checks/status.txt
	-for grade in $(GRADES); do \
		$(MAKE) handoff-sdc-selftest-$$grade TOP_LEVEL=$(SIGNOFF_TOP) >&2 && echo "PASS handoff-sdc-selftest-$$grade" \
			|| echo "FAIL handoff-sdc-selftest-$$grade"; \
	done >> $(BUILD)/checks/status.txt
	python3 scripts/signoff_status.py $(BUILD) $(SIGNOFF_LEVELS)

# one sign-off run, the grades of a level side by side; runs that record
# all write runs/signoff.csv, so they go one at a time
SIGNOFF_JOBS = $(if $(filter --record,$(SIGNOFF_FLAGS)),1,$(words $(GRADES)))

.PHONY: $(addprefix signoff-,$(SIGNOFF_LEVELS))
$(addprefix signoff-,$(SIGNOFF_LEVELS)): signoff-%:
	signoff run signoff/$*.toml --out $(BUILD)/signoff/$* $(SIGNOFF_FLAGS)

checks:
	@mkdir -p $(BUILD)/checks
	-for check in $(OWN_CHECKS); do \
		$(MAKE) $$check && echo "PASS $$check" || echo "FAIL $$check"; \
	done | tee $(BUILD)/checks/status.txt.new
	@mv $(BUILD)/checks/status.txt.new $(BUILD)/checks/status.txt

# small copies of the layout pictures for runs/ and the README
RUNS_PICTURES = $(wildcard $(CORR)/place.png $(CORR)/final.png $(TOP)/place.png $(TOP)/final.png)

.PHONY: runs-pictures
runs-pictures:
	@for picture in $(RUNS_PICTURES); do \
		level=$$(basename $$(dirname $$picture)); \
		convert $$picture -resize 800x -colors 64 runs/$${level}_$$(basename $$picture); \
		echo "runs/$${level}_$$(basename $$picture)"; \
	done

# the project's tests, as CI runs them
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants
CHECK_SELFTESTS = check-macro-paths-selftest check-clock-groups check-clock-groups-selftest power-split-selftest \
	check-reset-race-selftest

.PHONY: test
test:
	SIGNOFF_FUNCTION=$(SIGNOFF_FUNCTION) CHECK_SELFTESTS="$(CHECK_SELFTESTS)" scripts/run_tests.sh

FORCE:

-include flow/brachium/rules.mk
-include flow/corr/backend.mk
-include flow/brachium/backend.mk
-include scripts/checks.mk
-include scripts/gds_checks.mk
-include scripts/maps.mk
-include scripts/handoff.mk
-include scripts/power.mk
