.PHONY: power-split power-split-selftest

# the partition's power by unit, by class and by candidate clock group, from
# the sign-off power runs and netlist of another build if given
POWER_SPLIT_BUILD = $(BUILD)
POWER_SPLIT = $(CHECKS)/power_split
POWER_SPLIT_CASES = --case corr=workload --case corr_calib=calibration --case corr_mbist=mbist \
	--extra corr-140 --extra corr-140_calib --extra corr-140_mbist

# 15% of the release 1.4 workload power, 32.08 mW
POWER_SPLIT_TARGET_MW = 4.81

power-split: $(CHECK_CELLS)
	@mkdir -p $(POWER_SPLIT)
	python3 scripts/power/group_activity.py --simulator "$(SIM4)" --cells $(CHECK_CELLS) \
		--build $(POWER_SPLIT_BUILD) --out $(POWER_SPLIT)/activity 2>&1 | tee $(POWER_SPLIT)/activity.log
	python3 scripts/power/power_split.py --build $(POWER_SPLIT_BUILD) $(POWER_SPLIT_CASES) \
		--activity $(POWER_SPLIT)/activity/activity.tsv --target-mw $(POWER_SPLIT_TARGET_MW) \
		--out $(POWER_SPLIT) 2>&1 | tee $(POWER_SPLIT)/power_split.log

# a total 0.02 mW above its parts and a field that is not a number must
# both fail
POWER_SPLIT_SELFTEST = $(CHECKS)/power_split_selftest

power-split-selftest:
	@rm -rf $(POWER_SPLIT_SELFTEST) && mkdir -p $(POWER_SPLIT_SELFTEST)
	@python3 scripts/power/power_split.py --build tests/cases/power_split --case corr=good \
		> $(POWER_SPLIT_SELFTEST)/good.log 2>&1 || { cat $(POWER_SPLIT_SELFTEST)/good.log; echo "the good case failed"; exit 1; }
	@grep -q '^u_bin_capture  *3  *0\.070$$' $(POWER_SPLIT_SELFTEST)/good.log
	@grep -q '^u_acc_out  *3  *0\.190$$' $(POWER_SPLIT_SELFTEST)/good.log
	@grep -q '^0 cells no rule reached' $(POWER_SPLIT_SELFTEST)/good.log
	@python3 scripts/power/power_split.py --build tests/cases/power_split --case corr_total \
		> $(POWER_SPLIT_SELFTEST)/total.log 2>&1; \
		test $$? -eq 1 || { cat $(POWER_SPLIT_SELFTEST)/total.log; echo "the script passed a wrong total"; exit 1; }
	@grep '^error: corr_total: the rows sum to 0.4800 mW, the table to 0.5000 mW$$' $(POWER_SPLIT_SELFTEST)/total.log
	@python3 scripts/power/power_split.py --build tests/cases/power_split --case corr_unparsed \
		> $(POWER_SPLIT_SELFTEST)/unparsed.log 2>&1; \
		test $$? -eq 1 || { cat $(POWER_SPLIT_SELFTEST)/unparsed.log; echo "the script passed an unreadable field"; exit 1; }
	@grep '^error: .*instances.tsv:6: a power field is not a number$$' $(POWER_SPLIT_SELFTEST)/unparsed.log
	@echo "power-split-selftest: the good case split as expected, the wrong total and the unreadable field failed"
