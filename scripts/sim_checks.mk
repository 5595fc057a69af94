CHECKS = $(BUILD)/checks
CHECK_CELLS = $(CHECKS)/cells/sg13g2_cells.v
# the cells' Liberty that sign-off reads (flow/common/liberty.tcl)
CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-scan-shift check-scan-shift-selftest check-xprop check-xprop-selftest
.PHONY: check-idle-power check-idle-power-selftest idle-power-runs ir-case-runs
.PHONY: check-clock-groups check-clock-groups-selftest

# functional cell models from Liberty; the clock gates are written by hand
$(CHECK_CELLS): $(CELL_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@"

# scan shift through every chain of each netlist the flow and sign-off have
# written
check-scan-shift: $(CHECK_CELLS)
	@mkdir -p $(CHECKS)
	python3 scripts/scan_shift/scan_shift.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) \
		--build $(BUILD) --top-level $(TOP_LEVEL) --out $(CHECKS)/scan_shift 2>&1 | tee $(CHECKS)/scan_shift.log

# one link tied low in the latest partition netlist
SCAN_SELFTEST = $(CHECKS)/scan_shift_selftest

check-scan-shift-selftest: $(CHECK_CELLS)
	@rm -rf $(SCAN_SELFTEST) && mkdir -p $(SCAN_SELFTEST)
	@netlist=$$(ls $(foreach stage,final route cts place,$(CORR)/$(stage).v) 2>/dev/null | head -n 1); \
		test -n "$$netlist" || { echo "no partition netlist"; exit 1; }; \
		sed -f tests/cases/scan_shift/broken_link.sed $$netlist > $(SCAN_SELFTEST)/broken.v; \
		! cmp -s $$netlist $(SCAN_SELFTEST)/broken.v || { echo "the edit changed nothing in $$netlist"; exit 1; }
	@python3 scripts/scan_shift/scan_shift.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) --build $(BUILD) \
		--out $(SCAN_SELFTEST) --corr $(SCAN_SELFTEST)/broken.v > $(SCAN_SELFTEST)/check.log 2>&1; \
		test $$? -eq 1 || { cat $(SCAN_SELFTEST)/check.log; echo "the check passed a broken chain"; exit 1; }
	@grep -E '^  chain [0-9]' $(SCAN_SELFTEST)/check.log
	@test $$(grep -c '^  chain [0-2] map [0-9]* seen none .*FAIL$$' $(SCAN_SELFTEST)/check.log) -eq 1
	@test $$(grep -c '^  chain [0-2] .*PASS$$' $(SCAN_SELFTEST)/check.log) -eq 2
	@echo "check-scan-shift-selftest: the broken chain failed and the others passed"

# no control or data output unknown after reset, on the RTL and the
# synthesized netlists. The ECO top's routed netlist holds gates that
# synthesis never made, so it is simulated as well.
XPROP_ROUTED = $(if $(filter brachium,$(TOP_LEVEL)),,--routed)

check-xprop: $(CHECK_CELLS) $(TOP_LEVEL_RTL)
	@mkdir -p $(CHECKS)
	python3 scripts/xcheck/xcheck.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) \
		--build $(BUILD) --top-level $(TOP_LEVEL) $(XPROP_ROUTED) --out $(CHECKS)/xprop 2>&1 | tee $(CHECKS)/xprop.log

# in_ready without its reset
XPROP_SELFTEST = $(CHECKS)/xprop_selftest

check-xprop-selftest: $(CHECK_CELLS)
	@rm -rf $(XPROP_SELFTEST) && mkdir -p $(XPROP_SELFTEST)
	@sed -f tests/cases/xcheck/in_ready_without_reset.sed rtl/top/in_stage.v > $(XPROP_SELFTEST)/in_stage.v
	@! cmp -s rtl/top/in_stage.v $(XPROP_SELFTEST)/in_stage.v || { echo "the edit changed nothing"; exit 1; }
	@python3 scripts/xcheck/xcheck.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) --build $(BUILD) \
		--out $(XPROP_SELFTEST) --rtl-only --replace rtl/top/in_stage.v=$(XPROP_SELFTEST)/in_stage.v \
		> $(XPROP_SELFTEST)/check.log 2>&1; \
		test $$? -eq 1 || { cat $(XPROP_SELFTEST)/check.log; echo "the check passed an unknown in_ready"; exit 1; }
	@grep -E '^  (in_ready|res_valid) ' $(XPROP_SELFTEST)/check.log
	@grep -q '^  in_ready samples [0-9]* unknown [1-9][0-9]* .*FAIL$$' $(XPROP_SELFTEST)/check.log
	@grep -q '^  res_valid samples [0-9]* unknown 0 PASS$$' $(XPROP_SELFTEST)/check.log
	@echo "check-xprop-selftest: the unknown in_ready failed"

# each clock group's gate open exactly in its windows, on both benches
check-clock-groups: $(CHECK_CELLS) $(TOP_LEVEL_RTL)
	@mkdir -p $(CHECKS)
	python3 scripts/clock_groups/clock_groups.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) \
		--top-level $(TOP_LEVEL) --out $(CHECKS)/clock_groups --report $(CHECKS)/clock_groups.rpt

# one workload run for each bad case: the output register's window an edge
# longer, operand lane 0's an edge shorter, the hold gate's enable held high,
# and the host return's capture flag held at 1 (a mutant that the locked
# bench does not see)
GROUPS_SELFTEST = $(CHECKS)/clock_groups_selftest

check-clock-groups-selftest: $(CHECK_CELLS)
	@rm -rf $(GROUPS_SELFTEST) && mkdir -p $(GROUPS_SELFTEST)
	@sed -f tests/cases/clock_groups/hold_enable_high.sed rtl/corr/bin_capture.v > $(GROUPS_SELFTEST)/bin_capture.v
	@! cmp -s rtl/corr/bin_capture.v $(GROUPS_SELFTEST)/bin_capture.v || { echo "the edit changed nothing"; exit 1; }
	@sed -f tests/cases/clock_groups/read_captured_high.sed rtl/corr/coef_store.v > $(GROUPS_SELFTEST)/coef_store.v
	@test $$(diff rtl/corr/coef_store.v $(GROUPS_SELFTEST)/coef_store.v | grep -c '^>') -eq 4 \
		|| { echo "the edit of coef_store.v did not take"; exit 1; }
	@for case in widen narrow held captured; do \
		case $$case in \
			widen) more="--plusarg +group_widen=output"; group=output ;; \
			narrow) more="--plusarg +group_narrow=operand0"; group=operand0 ;; \
			held) more="--replace rtl/corr/bin_capture.v=$(GROUPS_SELFTEST)/bin_capture.v"; group=hold ;; \
			captured) more="--replace rtl/corr/coef_store.v=$(GROUPS_SELFTEST)/coef_store.v"; group=host ;; \
		esac; \
		python3 scripts/clock_groups/clock_groups.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) --runs workload \
			--out $(GROUPS_SELFTEST)/$$case --report $(GROUPS_SELFTEST)/$$case.rpt $$more \
			> $(GROUPS_SELFTEST)/$$case.log 2>&1; \
		test $$? -eq 1 || { cat $(GROUPS_SELFTEST)/$$case.log; echo "the check passed the $$case case"; exit 1; }; \
		grep -E "^  $$group +expected " $(GROUPS_SELFTEST)/$$case.log; \
		grep -q "^  $$group .* FAIL$$" $(GROUPS_SELFTEST)/$$case.log || { echo "$$group did not fail in the $$case case"; exit 1; }; \
		grep -q "^GROUP MISMATCH corr0 $$group at " $(GROUPS_SELFTEST)/$$case/workload/sim.log \
			|| { echo "the probe named no $$group mismatch in the $$case case"; exit 1; }; \
		test $$(grep -cE "^  [a-z0-9]+ +expected .* PASS$$" $(GROUPS_SELFTEST)/$$case.log) -eq 16 \
			|| { echo "another group failed in the $$case case"; exit 1; }; \
		grep -q "^  workload FAIL$$" $(GROUPS_SELFTEST)/$$case.log || { echo "the $$case run did not fail"; exit 1; }; \
	done
	@echo "check-clock-groups-selftest: the longer output window, the shorter operand window, the held hold gate and the held host capture flag failed"

# standard-cell power at idle against full load at each grade, from the
# sign-off power runs
check-idle-power:
	@mkdir -p $(CHECKS)
	python3 scripts/idle_power.py --reports $(BUILD)/signoff --top-level $(TOP_LEVEL) 2>&1 | tee $(CHECKS)/idle_power.log

# the idle runs, and full-load runs where no whole run has power; one at a
# time, after the levels' own runs, and never beside another sign-off run of
# this folder
idle-power-runs: $(TOP_LEVEL_RTL)
	@mkdir -p $(CHECKS)
	python3 scripts/idle_power.py --reports $(BUILD)/signoff --top-level $(TOP_LEVEL) --run 2>&1 | tee $(CHECKS)/idle_power.log

# power and IR drop of every level in at-speed MBIST and in calibration, after
# the levels' own runs; the two grades run side by side, each level's cases
# one at a time and the partition's ahead of the top's
IR_CASE_JOBS = 2
IR_CASE_CORES = 2

# IR_CASE_RUNS="corr_mbist brachium_calib" makes those case runs alone
IR_CASE_ONLY = $(if $(IR_CASE_RUNS),--runs $(IR_CASE_RUNS))

ir-case-runs: $(CHECK_CELLS) $(TOP_LEVEL_RTL)
	@mkdir -p $(CHECKS)
	python3 scripts/ir_cases.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) --reports $(BUILD)/signoff \
		--top-level $(TOP_LEVEL) --jobs $(IR_CASE_JOBS) --cores $(IR_CASE_CORES) $(IR_CASE_ONLY) 2>&1 | tee $(CHECKS)/ir_cases.log

# reports with idle at 20% of full load at 120 MHz and 10% at 140 MHz, then
# the same with the 140 MHz partition's idle run at the 120 MHz period
IDLE_SELFTEST = $(CHECKS)/idle_power_selftest

check-idle-power-selftest:
	@mkdir -p $(CHECKS)
	@python3 scripts/idle_power.py --reports tests/cases/idle_power > $(CHECKS)/idle_power_selftest.log 2>&1; \
		test $$? -eq 1 || { cat $(CHECKS)/idle_power_selftest.log; echo "the check passed a 20% ratio"; exit 1; }
	@cat $(CHECKS)/idle_power_selftest.log
	@grep -q '^chip .* 20\.0% *FAIL$$' $(CHECKS)/idle_power_selftest.log
	@grep -q '^chip-140 .* 10\.0% *PASS$$' $(CHECKS)/idle_power_selftest.log
	@rm -rf $(IDLE_SELFTEST) && mkdir -p $(IDLE_SELFTEST)
	@cp -r tests/cases/idle_power/*/ $(IDLE_SELFTEST)/
	@cp tests/cases/idle_power/corr-140_idle_slow.json $(IDLE_SELFTEST)/corr-140_idle/report.json
	@python3 scripts/idle_power.py --reports $(IDLE_SELFTEST) > $(IDLE_SELFTEST)/check.log 2>&1; \
		test $$? -eq 1 || { cat $(IDLE_SELFTEST)/check.log; echo "the check passed an idle run at the other grade's period"; exit 1; }
	@grep '^could not measure' $(IDLE_SELFTEST)/check.log
	@grep -q "^could not measure corr-140: .* ran core_clk at 8.333 ns, not the grade's 7.143 ns" $(IDLE_SELFTEST)/check.log
	@echo "check-idle-power-selftest: the 20% ratio and the idle run at the wrong period failed"

# the reset bench on the synthesized top, whose flip-flops take the old or the
# new D at random when D changed less than 50 ps before the edge
.PHONY: check-reset-race check-reset-race-selftest

check-reset-race: $(CHECK_CELLS) $(TOP)/synth.v
	@mkdir -p $(CHECKS)
	python3 scripts/reset_race/reset_race.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) --netlist $(TOP)/synth.v \
		--out $(CHECKS)/reset_race 2>&1 | tee $(CHECKS)/reset_race.log

# the fabric half of the host bridge as release 1.7 has it, synthesized in a
# folder of its own: the old command runs again after a fabric reset, a dump
# read ends wrongly or CAL_RESTART is lost after a core reset, and every race
# trial still sees a random resolution
RACE_SELFTEST = $(CHECKS)/reset_race_selftest
RACE_CASE = tests/cases/reset_race/host_bridge_fab.v

check-reset-race-selftest: $(CHECK_CELLS)
	@rm -rf $(RACE_SELFTEST) && mkdir -p $(RACE_SELFTEST)
	@$(MAKE) --no-print-directory synth-brachium TOP=$(RACE_SELFTEST)/synth \
		TOP_RTL="$(filter-out rtl/top/host_bridge_fab.v,$(TOP_RTL)) $(RACE_CASE)" > $(RACE_SELFTEST)/synth.log 2>&1 \
		|| { tail -n 20 $(RACE_SELFTEST)/synth.log; echo "the case did not synthesize"; exit 1; }
	@python3 scripts/reset_race/reset_race.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) \
		--netlist $(RACE_SELFTEST)/synth/synth.v --out $(RACE_SELFTEST)/check \
		--runs fab_race core_race > $(RACE_SELFTEST)/check.log 2>&1; \
		test $$? -eq 1 || { cat $(RACE_SELFTEST)/check.log; echo "the check passed release 1.7's host bridge"; exit 1; }
	@grep -E '^(fab|core)_race .*ns:|race trials|edge a \+ 1 in|OKAY with 0x|ERROR without|CAL_RESTART read 0 in' \
		$(RACE_SELFTEST)/check.log
	@! grep -qE 'could not run|NO RACE MODEL|no model|no random resolution' $(RACE_SELFTEST)/check.log
	@test $$(grep -c '^  \([0-9][0-9]*\) race trials, \1 with a random resolution$$' $(RACE_SELFTEST)/check.log) -eq 4
	@test $$(grep -c '^  GRID_STEP acted again after a fabric reset at edge a + 1 in [1-9][0-9]* of' \
		$(RACE_SELFTEST)/check.log) -eq 2 || { echo "the old command did not run again"; exit 1; }
	@test $$(grep -cE '^  (OKAY with 0x00000001|ERROR without exactly one .*|CAL_RESTART read 0) in [1-9][0-9]* of' \
		$(RACE_SELFTEST)/check.log) -ge 2 || { echo "no dump read or CAL_RESTART went wrong"; exit 1; }
	@echo "check-reset-race-selftest: release 1.7's host bridge ran the old command again after a fabric reset and failed a dump read or CAL_RESTART after a core reset"
