# views for chip integration, built afresh from the final databases of both
# levels and from the sign-off run's parasitics
HANDOFF = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff_work
HANDOFF_JOBS = 4
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func mbist shift
HANDOFF_RC_CORNERS = slow fast
HANDOFF_LEVELS = corr brachium
HANDOFF_GRADES = $(GRADES)

# The top's views keep the cell's name whichever top level they are built
# from, so the integrator's references stay as they are.
handoff_source = $(if $(filter brachium,$(1)),$(TOP_LEVEL),$(1))

# The merged GDS must keep each SRAM's own layout. The check that proves it
# runs first; left empty, the manifest says the GDS tree went unchecked.
HANDOFF_GDS_CHECK = check-gds-tree

# sign-off extracts one RC model and scales its capacitance per corner
signoff_rc_name = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

HANDOFF_FILES = \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/gds/$(level).gds $(HANDOFF)/lef/$(level).lef) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(level)_$(corner).lib)) \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/netlist/$(level).v) $(HANDOFF)/netlist/brachium_flat.v \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF)/spef/$(level)_$(corner).spef)) \
	$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),\
		$(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF)/sdc/$(level)_$(grade)_$(mode)_$(corner).sdc))))

HANDOFF_LINKS = $(foreach corner,$(HANDOFF_RC_CORNERS),$(HANDOFF_WORK)/link_$(corner).log)

# run a session into its log, and show the log's end if it fails
define logged
$(1) > $(2) 2>&1 || { tail -n 25 $(2); exit 1; }
endef

.PHONY: handoff handoff-files handoff-sdc-selftest $(addprefix handoff-sdc-selftest-,$(HANDOFF_GRADES))

# Nothing of the flow is a prerequisite, so that the hand-off can't start a
# layout run; a missing database fails the copy or the session instead.
# Flat timing that fails still leaves its reports and the manifest, which
# records the verdicts, and then fails the hand-off.
handoff: $(HANDOFF_GDS_CHECK)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-files
	$(MAKE) --no-print-directory bist-map scan-map
	$(MAKE) --no-print-directory check-flat-timing FLAT_REPORTS=$(HANDOFF)/timing \
		|| touch $(HANDOFF_WORK)/flat_timing.failed
	python3 scripts/handoff/manifest.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --build $(BUILD) \
		--flat-summary $(CHECKS)/flat_timing.rpt --gds-check "$(HANDOFF_GDS_CHECK)" --top-level $(TOP_LEVEL) \
		--runs $(foreach grade,$(HANDOFF_GRADES),$(foreach level,$(HANDOFF_LEVELS),$(grade):$(level):$(call signoff_run,$(call handoff_source,$(level)),$(grade))))
	@echo "handoff: $(HANDOFF)/MANIFEST.tsv"
	@test ! -e $(HANDOFF_WORK)/flat_timing.failed || { echo "handoff: flat timing failed ($(CHECKS)/flat_timing.rpt)"; exit 1; }

handoff-files: $(HANDOFF_FILES) $(HANDOFF_LINKS)

# layout
$(HANDOFF)/gds/%.gds:
	@mkdir -p $(@D)
	cp $(BUILD)/$(call handoff_source,$*)/final.gds $@

$(HANDOFF)/lef/corr.lef:
	@mkdir -p $(@D)
	cp $(CORR)/corr.lef $@

$(HANDOFF)/lef/brachium.lef: $(HANDOFF)/lib/brachium_slow.lib
	cp $(HANDOFF_WORK)/views/brachium.lef $@

# timing models, one corner a session
$(HANDOFF)/lib/brachium_%.lib:
	@mkdir -p $(@D) $(HANDOFF_WORK)/views
	@$(call logged,VIEW_CORNER=$* VIEW_DIR=$(HANDOFF_WORK)/views VIEW_BUILD=$(TOP_LEVEL_BUILD) \
		$(PNR) flow/brachium/views.tcl,$(HANDOFF_WORK)/views_$*.log)
	python3 scripts/handoff/liberty_note.py --level brachium --layout $(TOP_LEVEL) --corner $* \
		$(HANDOFF_WORK)/views/brachium_$*.lib $@

$(HANDOFF)/lib/corr_%.lib:
	@mkdir -p $(@D)
	python3 scripts/handoff/liberty_note.py --level corr --corner $* $(CORR)/corr_$*.lib $@

# netlists without fill, and both levels in one file
$(HANDOFF)/netlist/brachium_flat.v: $(HANDOFF)/netlist/corr.v $(HANDOFF)/netlist/brachium.v
	cat $^ > $@

$(HANDOFF)/netlist/%.v:
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@$(call logged,NETLIST_LEVEL=$* NETLIST_ODB=$(BUILD)/$(call handoff_source,$*)/final.odb NETLIST_OUT=$@ \
		$(PNR) scripts/handoff/netlist.tcl,$(HANDOFF_WORK)/netlist_$*.log)

# sign-off's parasitics, named for a flat read
handoff_level = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF)/spef/%.spef:
	@mkdir -p $(@D)
	cp $(BUILD)/signoff/$(call handoff_source,$(call handoff_level,$*))/parasitics/$(call signoff_rc_name,$(call handoff_corner,$*)).spef $@

# constraints with the port budgets' reference registers written out, a copy
# for each grade, mode and corner: each takes the registers that that grade's
# sign-off run resolved at that corner, checks them against the mean clock
# arrival of a session of that corner alone on its handed-off parasitics,
# and is read back in a session of its own
handoff_grade = $(word 2,$(subst _, ,$(1)))
handoff_mode = $(word 3,$(subst _, ,$(1)))
handoff_sdc_corner = $(word 4,$(subst _, ,$(1)))
handoff_signoff_run = $(BUILD)/signoff/$(call signoff_run,$(call handoff_source,$(call handoff_level,$(1))),$(call handoff_grade,$(1)))
handoff_sdc_session = SDC_LEVEL=$(call handoff_level,$(1)) SDC_GRADE=$(call handoff_grade,$(1)) \
	SDC_MODE=$(call handoff_mode,$(1)) SDC_CORNER=$(call handoff_sdc_corner,$(1)) SDC_OUT=$(HANDOFF_WORK)/$(1).sdc \
	SDC_ODB=$(BUILD)/$(call handoff_source,$(call handoff_level,$(1)))/final.odb SDC_CORR_VIEWS=$(CORR) SDC_SPEF_DIR=$(HANDOFF)/spef \
	SDC_SIGNOFF_SDC=$(call handoff_signoff_run,$(1))/timing/$(call handoff_mode,$(1))/$(call signoff_rc_name,$(call handoff_sdc_corner,$(1)))/effective.sdc
$(foreach level,$(HANDOFF_LEVELS),$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_RC_CORNERS),$(foreach mode,$(HANDOFF_MODES),$(eval \
	$(HANDOFF)/sdc/$(level)_$(grade)_$(mode)_$(corner).sdc: $(HANDOFF)/spef/$(level)_$(corner).spef)))))

$(HANDOFF)/sdc/%.sdc:
	@mkdir -p $(@D) $(HANDOFF_WORK)
	@$(call logged,$(call handoff_sdc_session,$*) SDC_STEP=resolve $(PNR) scripts/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)
	@$(call logged,$(call handoff_sdc_session,$*) SDC_STEP=verify $(PNR) scripts/handoff/sdc.tcl,$(HANDOFF_WORK)/sdc_$*_verify.log)
	@grep -h '^PASS' $(HANDOFF_WORK)/sdc_$*.log $(HANDOFF_WORK)/sdc_$*_verify.log
	cp $(HANDOFF_WORK)/$*.sdc $@

# The check of sign-off's registers must fail on registers far from the mean
# clock arrival: the top's func copy of each grade at the slow corner, with
# sign-off's constraints replaced by a planted file that names such
# registers. It reads the hand-off's parasitics, so it runs after the build.
handoff-sdc-selftest: $(addprefix handoff-sdc-selftest-,$(HANDOFF_GRADES))

$(addprefix handoff-sdc-selftest-,$(HANDOFF_GRADES)): handoff-sdc-selftest-%:
	@mkdir -p $(HANDOFF_WORK)/selftest
	@! $(call handoff_sdc_session,brachium_$*_func_slow) SDC_OUT=$(HANDOFF_WORK)/selftest/brachium_$*_func_slow.sdc \
		SDC_SIGNOFF_SDC=tests/cases/handoff/other_registers.sdc \
		SDC_STEP=resolve $(PNR) scripts/handoff/sdc.tcl > $(HANDOFF_WORK)/selftest/sdc_$*.log 2>&1
	@grep -h '^FAIL' $(HANDOFF_WORK)/selftest/sdc_$*.log
	@grep -qE '^FAIL sdc brachium $* func slow: (core_clk: sign-off.s register u_clk_ctrl.g_part.3..run_count.0|fab_clk: sign-off.s register u_ahb_slave.hresp).* over the tolerance' \
		$(HANDOFF_WORK)/selftest/sdc_$*.log
	@echo "PASS handoff-sdc-selftest-$*: a planted register outside the tolerance fails the copy at $* MHz"

# the flat netlist links with the kit's views alone and takes the parasitics
$(HANDOFF_WORK)/link_%.log: $(HANDOFF)/netlist/brachium_flat.v $(HANDOFF)/spef/corr_%.spef $(HANDOFF)/spef/brachium_%.spef
	@$(call logged,LINK_NETLIST=$< LINK_CORNER=$* LINK_SPEF_DIR=$(HANDOFF)/spef \
		$(CHECK_STA) scripts/handoff/link.tcl,$@.new)
	@grep -E '^(PASS|FAIL)' $@.new
	@mv $@.new $@
