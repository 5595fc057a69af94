CHECKS = $(BUILD)/checks
CHECK_STA = sta -no_init -no_splash -exit -threads 1
CHECK_OPENROAD = openroad -no_init -no_splash -exit -threads 1
CHECK_JOBS = 4

.PHONY: check-insertion check-flat-timing check-ir-split
.PHONY: check-insertion-selftest check-flat-timing-selftest check-ir-split-selftest

# A level's layout at a grade is that grade's sign-off run once it has
# written its report and netlist. Before that it is the latest stage of the
# flow, whose wires are estimated from placement. A grade left out means
# 120 MHz.
signed_off = $(and $(wildcard $(BUILD)/signoff/$(1)/report.json),$(wildcard $(BUILD)/signoff/$(1)/layout/final.v))
flow_layout = $(firstword $(foreach stage,final route cts place,$(wildcard $(BUILD)/$(1)/$(stage).def)))
grade_run = $(call signoff_run,$(1),$(or $(2),120))

# $(call layout_netlist,LEVEL,GRADE), $(call layout_spef,LEVEL,CORNER,GRADE)
layout_netlist = $(if $(call signed_off,$(call grade_run,$(1),$(2))),$(BUILD)/signoff/$(call grade_run,$(1),$(2))/layout/final.v,$(patsubst %.def,%.v,$(call flow_layout,$(1))))
layout_spef = $(if $(call signed_off,$(call grade_run,$(1),$(3))),$(firstword $(wildcard $(BUILD)/signoff/$(call grade_run,$(1),$(3))/parasitics/$(2)*.spef)),$(CHECKS)/parasitics/$(1).spef)
estimated_spefs = $(sort $(foreach level,corr $(TOP_LEVEL),$(foreach grade,$(GRADES),\
	$(if $(call signed_off,$(call grade_run,$(level),$(grade))),,$(CHECKS)/parasitics/$(level).spef))))

# $(call layout_inputs,CORNER,GRADE)
layout_inputs = CHECK_CORR_NETLIST=$(call layout_netlist,corr,$(2)) CHECK_TOP_NETLIST=$(call layout_netlist,$(TOP_LEVEL),$(2)) \
	CHECK_CORR_SPEF=$(call layout_spef,corr,$(1),$(2)) CHECK_TOP_SPEF=$(call layout_spef,$(TOP_LEVEL),$(1),$(2)) \
	CHECK_CORR_LIB=$(CORR)/corr_$(1).lib

# The flow's files are never prerequisites here, so that a check can't start
# a layout run. The estimates are cheap and made afresh each time. Every top
# level is timed with the top's constraints.
$(CHECKS)/parasitics/%.spef: FORCE
	@mkdir -p $(@D)
	@CHECK_STEP=parasitics CHECK_LEVEL=$(if $(filter corr,$*),corr,brachium) CHECK_DEF=$(call flow_layout,$*) CHECK_SPEF=$@ \
		CHECK_CORR_LEF=$(CORR)/corr.lef CHECK_CORR_LIB=$(CORR)/corr_slow.lib \
		$(CHECK_OPENROAD) scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || { grep -E '^(FAIL|flat_timing)' $(@D)/$*.log; exit 1; }

# clock insertion at the slow corner: the partition alone, the top with the
# partition's view, and both levels flat
INSERTION_LEVELS = corr brachium flat

check-insertion: $(estimated_spefs)
	@mkdir -p $(CHECKS)/insertion
	@for level in $(INSERTION_LEVELS); do \
		CHECK_LEVEL=$$level CHECK_LATENCIES=$(CHECKS)/insertion/$$level.tsv $(call layout_inputs,slow) \
			$(CHECK_STA) scripts/insertion_delay.tcl > $(CHECKS)/insertion/$$level.log 2>&1; \
		grep -E '^(inputs|PASS|FAIL|NOTE|insertion_delay)' $(CHECKS)/insertion/$$level.log \
			|| echo "FAIL $$level: no result in $(CHECKS)/insertion/$$level.log"; \
	done | tee $(CHECKS)/insertion.rpt
	@test $$(grep -c '^insertion_delay .*: all checks passed' $(CHECKS)/insertion.rpt) -eq $(words $(INSERTION_LEVELS))

# The judge must fail on a latency file whose flat sink lies past the limit,
# and the measurement on a partition clock that arrives late at its pin.
check-insertion-selftest: $(estimated_spefs)
	@mkdir -p $(CHECKS)/selftest
	@CHECK_LEVEL=flat CHECK_JUDGE_ONLY=1 CHECK_LATENCIES=tests/cases/insertion_delay/late_sink.tsv \
		$(CHECK_STA) scripts/insertion_delay.tcl > $(CHECKS)/selftest/insertion_file.log 2>&1; \
		test $$? -eq 1 || { echo "the insertion check passed a sink past the limit"; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE)' $(CHECKS)/selftest/insertion_file.log
	@grep -q '^FAIL flat:core_clk:u_corr2 .*latest 5.230 ns' $(CHECKS)/selftest/insertion_file.log
	@CHECK_LEVEL=corr CHECK_LATENCIES=$(CHECKS)/selftest/late_clock.tsv \
		CHECK_EXTRA_SDC=tests/cases/insertion_delay/late_clock.sdc $(call layout_inputs,slow) \
		$(CHECK_STA) scripts/insertion_delay.tcl > $(CHECKS)/selftest/insertion_sdc.log 2>&1; \
		test $$? -eq 1 || { echo "the insertion check passed a late partition clock"; exit 1; }
	@grep -E '^(inputs|PASS|FAIL|NOTE)' $(CHECKS)/selftest/insertion_sdc.log
	@grep -q '^FAIL corr:core_clk .* sinks, latest' $(CHECKS)/selftest/insertion_sdc.log
	@! grep -q 'could not run' $(CHECKS)/selftest/insertion_file.log $(CHECKS)/selftest/insertion_sdc.log
	@echo "check-insertion-selftest: both bad cases failed, as they must"

# flat timing of every mode at the slow and the fast corner, at every grade
FLAT_MODES = func mbist shift
FLAT_CORNERS = slow fast
FLAT_SCENES = $(foreach grade,$(GRADES),$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(grade)_$(mode)_$(corner))))

FLAT_LOGS = $(foreach scene,$(FLAT_SCENES),$(CHECKS)/flat_timing/$(scene).log)

# full reports of every scene for the hand-off
FLAT_REPORTS = $(BUILD)/handoff/timing

# each scene keeps its log whatever its verdict, which the summary reads
scene_grade = $(word 1,$(subst _, ,$(1)))
scene_mode = $(word 2,$(subst _, ,$(1)))
scene_corner = $(word 3,$(subst _, ,$(1)))

$(CHECKS)/flat_timing/%.log: FORCE
	@mkdir -p $(@D)
	@rm -f $(FLAT_REPORTS)/brachium_$*_*.rpt
	@CHECK_GRADE=$(call scene_grade,$*) CHECK_MODE=$(call scene_mode,$*) CHECK_CORNER=$(call scene_corner,$*) \
		$(call layout_inputs,$(call scene_corner,$*),$(call scene_grade,$*)) \
		CHECK_PATHS=$(@D)/$*_paths.rpt CHECK_REPORTS=$(FLAT_REPORTS) $(CHECK_STA) scripts/flat_timing.tcl > $@ 2>&1 || true

check-flat-timing: $(estimated_spefs)
	@$(MAKE) --no-print-directory -j$(CHECK_JOBS) $(FLAT_LOGS)
	@for scene in $(FLAT_SCENES); do \
		grep -E '^(inputs|PASS|FAIL|NOTE|flat_timing)' $(CHECKS)/flat_timing/$$scene.log \
			|| echo "FAIL $$scene: no result in $(CHECKS)/flat_timing/$$scene.log"; \
	done > $(CHECKS)/flat_timing.rpt.new
	@for grade in $(GRADES); do \
		echo "scenes at $$grade MHz: $$(grep -c "^flat_timing $$grade MHz .*: all checks passed" $(CHECKS)/flat_timing.rpt.new)" \
			"of $(words $(foreach mode,$(FLAT_MODES),$(FLAT_CORNERS))) passed"; \
	done >> $(CHECKS)/flat_timing.rpt.new
	@mv $(CHECKS)/flat_timing.rpt.new $(CHECKS)/flat_timing.rpt
	@cat $(CHECKS)/flat_timing.rpt
	@test $$(grep -c '^flat_timing .*: all checks passed' $(CHECKS)/flat_timing.rpt) -eq $(words $(FLAT_SCENES))

# A 4.5 ns setup uncertainty on the core clock leaves no path its time, so
# flat timing must fail in func at the slow corner, at the grade that the
# layout meets. A session without a grade, or with one that the grade table
# lacks, must fail before it times anything.
check-flat-timing-selftest: $(estimated_spefs)
	@mkdir -p $(CHECKS)/selftest
	@CHECK_GRADE=120 CHECK_MODE=func CHECK_CORNER=slow CHECK_EXTRA_SDC=tests/cases/flat_timing/tight_clock.sdc \
		$(call layout_inputs,slow,120) $(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/selftest/flat_timing.log 2>&1; \
		test $$? -eq 1 || { echo "flat timing passed a clock that no path meets"; exit 1; }
	@grep -E '^(inputs|PASS|FAIL|NOTE)' $(CHECKS)/selftest/flat_timing.log | grep -v '^PASS port'
	@grep -q '^FAIL setup .*WNS -' $(CHECKS)/selftest/flat_timing.log
	@grep -q '^FAIL port .*setup slack -' $(CHECKS)/selftest/flat_timing.log
	@! grep -q 'could not run' $(CHECKS)/selftest/flat_timing.log
	@for grade in "" 150; do \
		CHECK_GRADE=$$grade CHECK_MODE=func CHECK_CORNER=slow $(call layout_inputs,slow,120) \
			$(CHECK_STA) scripts/flat_timing.tcl > $(CHECKS)/selftest/flat_timing_grade$$grade.log 2>&1; \
		test $$? -eq 1 || { echo "flat timing ran with the grade '$$grade'"; exit 1; }; \
		grep '^FAIL' $(CHECKS)/selftest/flat_timing_grade$$grade.log; \
		grep -q '^FAIL inputs .*could not run: .*grade' $(CHECKS)/selftest/flat_timing_grade$$grade.log || exit 1; \
	done
	@echo "check-flat-timing-selftest: the bad cases failed, as they must"

# static IR drop of each level at both grades, in the workload and in the
# cases that ir-case-runs makes, against its share, and the levels' sum
IR_LEVELS = $(foreach grade,$(GRADES),$(call signoff_run,corr,$(grade)) $(call signoff_run,$(TOP_LEVEL),$(grade)))
IR_CASES = mbist calib
ir_runs = $(foreach level,$(1),$(level) $(addprefix $(level)_,$(IR_CASES)))
IR_REPORTS = $(foreach run,$(call ir_runs,$(IR_LEVELS)),$(run)=$(BUILD)/signoff/$(run)/report.json)

check-ir-split:
	@mkdir -p $(CHECKS)
	@python3 scripts/ir_split.py --top-level $(TOP_LEVEL) $(IR_REPORTS) | tee $(CHECKS)/ir_split.rpt

# each bad case swaps one report of a passing set, whose reports are of the
# release top's levels
IR_CASE_FILES = tests/cases/ir_split
IR_GOOD = $(foreach run,$(call ir_runs,corr brachium corr-140 brachium-140),$(run)=$(IR_CASE_FILES)/$(run).json)
ir_swap = $(filter-out $(1)=%,$(IR_GOOD)) $(1)=$(2)

check-ir-split-selftest:
	@mkdir -p $(CHECKS)/selftest
	@python3 scripts/ir_split.py $(IR_GOOD) > $(CHECKS)/selftest/ir_good.log 2>&1 \
		|| { cat $(CHECKS)/selftest/ir_good.log; echo "the IR split failed the passing set"; exit 1; }
	@python3 scripts/ir_split.py $(call ir_swap,corr,$(IR_CASE_FILES)/partition_over.json) \
		> $(CHECKS)/selftest/ir_over.log 2>&1; \
		test $$? -eq 1 || { echo "the IR split passed a partition over its share"; exit 1; }
	@grep '^FAIL' $(CHECKS)/selftest/ir_over.log
	@grep -q '^FAIL corr  *VDD 2.000% against 1.5%' $(CHECKS)/selftest/ir_over.log
	@python3 scripts/ir_split.py $(call ir_swap,corr,$(IR_CASE_FILES)/no_figure.json) \
		> $(CHECKS)/selftest/ir_unread.log 2>&1; \
		test $$? -eq 1 || { echo "the IR split passed a report without its figure"; exit 1; }
	@grep '^FAIL' $(CHECKS)/selftest/ir_unread.log
	@grep -q '^FAIL corr  *could not run: .*no static IR drop of VDD' $(CHECKS)/selftest/ir_unread.log
	@python3 scripts/ir_split.py $(call ir_swap,corr-140_mbist,$(IR_CASE_FILES)/missing.json) \
		> $(CHECKS)/selftest/ir_missing.log 2>&1; \
		test $$? -eq 1 || { echo "the IR split passed a missing case report"; exit 1; }
	@grep '^FAIL' $(CHECKS)/selftest/ir_missing.log
	@grep -q '^FAIL corr-140_mbist  *could not run: .*No such file' $(CHECKS)/selftest/ir_missing.log
	@python3 scripts/ir_split.py $(call ir_swap,brachium-140_calib,$(IR_CASE_FILES)/brachium-140_calib_slow.json) \
		> $(CHECKS)/selftest/ir_slow.log 2>&1; \
		test $$? -eq 1 || { echo "the IR split passed a case run at the other grade's period"; exit 1; }
	@grep '^FAIL' $(CHECKS)/selftest/ir_slow.log
	@grep -q "^FAIL brachium-140_calib  *could not run: .*at 8.333 ns, not the grade's 7.143 ns" $(CHECKS)/selftest/ir_slow.log
	@echo "check-ir-split-selftest: the passing set passed and the four bad cases failed, as they must"
