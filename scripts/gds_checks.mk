.PHONY: check-gds-tree check-gds-tree-selftest

# the SRAM masters and the layer map as the flow's settings name them
GDS_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LAYER_MAP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
GDS_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
GDS_MASTERS = $(shell sed -n 's/^set macro_masters {\(.*\)}$$/\1/p' flow/corr/settings.tcl) \
	$(shell sed -n 's/^set dump_master //p' flow/brachium/settings.tcl)
SRAM_GDS = $(foreach master,$(sort $(GDS_MASTERS)),$(GDS_KIT)/sg13g2_sram/gds/$(master).gds)
GDS_TREE = $(BUILD)/checks/gds_tree
GDS_TREE_THREADS = 3

# every SRAM master in both levels' GDS, and the partition in the top's,
# against its own GDS. The GDS files are not prerequisites, so the check never
# starts the flow, and a missing file fails it.
check-gds-tree:
	@mkdir -p $(GDS_TREE)
	@test -n "$(SRAM_GDS)" || { echo "no SRAM masters in the flow settings"; exit 1; }
	-python3 scripts/gds_tree.py --threads $(GDS_TREE_THREADS) $(CORR)/final.gds $(SRAM_GDS) \
		> $(GDS_TREE)/corr.log 2>&1
	-python3 scripts/gds_tree.py --threads $(GDS_TREE_THREADS) $(TOP_LEVEL_BUILD)/final.gds $(SRAM_GDS) $(CORR)/final.gds \
		> $(GDS_TREE)/$(TOP_LEVEL).log 2>&1
	@for level in corr $(TOP_LEVEL); do \
		echo "$$level: $$(tail -n 1 $(GDS_TREE)/$$level.log)"; \
	done | tee $(GDS_TREE)/summary.txt
	@grep -hE '^RM_|^corr ' $(GDS_TREE)/corr.log $(GDS_TREE)/$(TOP_LEVEL).log || true
	@test $$(grep -c 'gds tree: .* PASS$$' $(GDS_TREE)/summary.txt) -eq 2

# three macros merged from a small DEF: the merge must pass, while a merge
# by cell name, a sub-cell swapped between two macros and a missing file fail
GDS_SELFTEST = $(GDS_TREE)/selftest
GDS_SELFTEST_MASTERS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
GDS_SELFTEST_GDS = $(foreach master,$(GDS_SELFTEST_MASTERS),$(GDS_KIT)/sg13g2_sram/gds/$(master).gds)
GDS_SELFTEST_LEFS = $(GDS_TECH_LEF) $(foreach master,$(GDS_SELFTEST_MASTERS),$(GDS_KIT)/sg13g2_sram/lef/$(master).lef)
GDS_TREE_RUN = python3 scripts/gds_tree.py --threads $(GDS_TREE_THREADS)

check-gds-tree-selftest:
	@rm -rf $(GDS_SELFTEST) && mkdir -p $(GDS_SELFTEST)
	@klayout -zz -rd def_file=tests/cases/gds_tree/srams.def -rd out_file=$(GDS_SELFTEST)/merged.gds \
		-rd lefs="$(GDS_SELFTEST_LEFS)" -rd gds_files="$(GDS_SELFTEST_GDS)" -rd map_file=$(GDS_LAYER_MAP) \
		-r flow/common/stream.py > $(GDS_SELFTEST)/stream.log 2>&1 || { cat $(GDS_SELFTEST)/stream.log; exit 1; }
	@grep '^stream:' $(GDS_SELFTEST)/stream.log
	@$(GDS_TREE_RUN) $(GDS_SELFTEST)/merged.gds $(GDS_SELFTEST_GDS) > $(GDS_SELFTEST)/merged.log 2>&1; \
		test $$? -eq 0 || { cat $(GDS_SELFTEST)/merged.log; echo "the check failed the merge"; exit 1; }
	@tail -n 1 $(GDS_SELFTEST)/merged.log

	@python3 scripts/gds_faults.py join $(GDS_SELFTEST)/joined.gds $(GDS_SELFTEST_GDS)
	@$(GDS_TREE_RUN) $(GDS_SELFTEST)/joined.gds $(GDS_SELFTEST_GDS) > $(GDS_SELFTEST)/joined.log 2>&1; \
		test $$? -eq 1 || { cat $(GDS_SELFTEST)/joined.log; echo "the check passed a merge by cell name"; exit 1; }
	@tail -n 1 $(GDS_SELFTEST)/joined.log
	@grep -q '^RM_IHPSG13_1P_512x64_c2_bm_bist .* differences 0 .*PASS$$' $(GDS_SELFTEST)/joined.log
	@grep -q '^RM_IHPSG13_1P_512x32_c2_bm_bist .* FAIL$$' $(GDS_SELFTEST)/joined.log

	@python3 scripts/gds_faults.py swap $(GDS_SELFTEST)/merged.gds $(GDS_SELFTEST)/swapped.gds \
		RM_IHPSG13_1P_COLCTRL2 RM_IHPSG13_1P_COLCTRL2__RM_IHPSG13_1P_512x32_c2_bm_bist
	@$(GDS_TREE_RUN) $(GDS_SELFTEST)/swapped.gds $(GDS_SELFTEST_GDS) > $(GDS_SELFTEST)/swapped.log 2>&1; \
		test $$? -eq 1 || { cat $(GDS_SELFTEST)/swapped.log; echo "the check passed a swapped sub-cell"; exit 1; }
	@tail -n 1 $(GDS_SELFTEST)/swapped.log
	@grep -q '^RM_IHPSG13_1P_512x64_c2_bm_bist .* FAIL$$' $(GDS_SELFTEST)/swapped.log
	@grep -q '^RM_IHPSG13_1P_512x32_c2_bm_bist .* FAIL$$' $(GDS_SELFTEST)/swapped.log

	@$(GDS_TREE_RUN) $(GDS_SELFTEST)/merged.gds $(GDS_SELFTEST)/absent.gds > $(GDS_SELFTEST)/absent.log 2>&1; \
		test $$? -eq 2 || { cat $(GDS_SELFTEST)/absent.log; echo "the check ran without its source"; exit 1; }
	@echo "check-gds-tree-selftest: the merge passed, the merge by name, the swap and the missing file failed"

# the top's GDS against the stricter antenna deck; one core, about 25 minutes
.PHONY: antenna-strict antenna-strict-selftest
antenna-strict:
	scripts/antenna/strict_antenna.sh $(TOP_LEVEL_BUILD)/final.gds brachium $(BUILD)/checks/antenna_strict

# a gate under a long Metal1 wire with no diode must fail the check
antenna-strict-selftest:
	@mkdir -p $(BUILD)/checks/antenna_strict_selftest
	@python3 scripts/antenna/long_wire.py $(BUILD)/checks/antenna_strict_selftest/long_wire.gds
	@scripts/antenna/strict_antenna.sh $(BUILD)/checks/antenna_strict_selftest/long_wire.gds long_wire \
		$(BUILD)/checks/antenna_strict_selftest > $(BUILD)/checks/antenna_strict_selftest/check.log 2>&1; \
		test $$? -eq 1 || { cat $(BUILD)/checks/antenna_strict_selftest/check.log; echo "the check passed a long wire"; exit 1; }
	@cat $(BUILD)/checks/antenna_strict_selftest/check.log
	@grep -q '^strict antenna: [1-9][0-9]* markers' $(BUILD)/checks/antenna_strict_selftest/check.log
	@echo "antenna-strict-selftest: the long wire failed, as it must"
