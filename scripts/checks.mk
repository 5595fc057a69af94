# the project's own checks of targets that sign-off does not measure
-include scripts/timing_checks.mk
-include scripts/sim_checks.mk
-include tools/sim.mk

.PHONY: check-macro-paths check-macro-paths-selftest

# no functional macro address, data or read-capture path through BIST logic,
# on the latest netlist of each level
MACRO_PATHS_CORR = $(lastword $(wildcard $(CORR)/synth.v $(CORR)/final.v))
MACRO_PATHS_TOP = $(lastword $(TOP_LEVEL_BUILD)/synth.v $(wildcard $(TOP_LEVEL_BUILD)/final.v))

check-macro-paths: $(CORR)/synth.v $(TOP)/synth.v
	@mkdir -p $(BUILD)/checks
	CHECK_LEVEL=corr CHECK_NETLIST=$(MACRO_PATHS_CORR) openroad -no_init -exit scripts/macro_paths.tcl \
		> $(BUILD)/checks/macro_paths_corr.log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/checks/macro_paths_corr.log | tail -3; test $$status -eq 0
	CHECK_LEVEL=brachium CHECK_NETLIST=$(MACRO_PATHS_TOP) CHECK_EXTRA_LEF=$(CORR)/corr.lef openroad -no_init -exit scripts/macro_paths.tcl \
		> $(BUILD)/checks/macro_paths_$(TOP_LEVEL).log 2>&1; status=$$?; grep -E '^(PASS|FAIL)' $(BUILD)/checks/macro_paths_$(TOP_LEVEL).log | tail -3; test $$status -eq 0

# the check must fail on a BIST mux in front of an address pin and on logic
# between read data and its capture flop
check-macro-paths-selftest:
	@mkdir -p $(BUILD)/checks
	@CHECK_LEVEL=corr CHECK_NETLIST=tests/cases/macro_paths/bist_mux.v openroad -no_init -exit scripts/macro_paths.tcl \
		> $(BUILD)/checks/macro_paths_selftest.log 2>&1; test $$? -eq 1 || { echo "the check passed a BIST mux"; exit 1; }
	@grep -q '^FAIL u_macro/A_ADDR\[0\] is reached from the BIST register bist_addr_reg' $(BUILD)/checks/macro_paths_selftest.log
	@grep -q '^FAIL u_macro/A_DOUT\[0\] meets logic at read_gate/A' $(BUILD)/checks/macro_paths_selftest.log
	@echo "check-macro-paths-selftest: the bad case failed, as it must"

# hold buffers of each routed level by chain end: a figure for runs/, not a
# check
.PHONY: hold-census
hold-census: $(CORR)/final.def $(TOP_LEVEL_BUILD)/final.def
	@mkdir -p $(BUILD)/checks
	CENSUS_LEVEL=corr CENSUS_DEF=$(CORR)/final.def CENSUS_OUT=$(BUILD)/checks/hold_census_corr.txt \
		$(CHECK_OPENROAD) scripts/hold_census.tcl > $(BUILD)/checks/hold_census_corr.log 2>&1 \
		|| { tail -3 $(BUILD)/checks/hold_census_corr.log; exit 1; }
	CENSUS_LEVEL=brachium CENSUS_DEF=$(TOP_LEVEL_BUILD)/final.def CENSUS_CORR_LEF=$(CORR)/corr.lef \
		CENSUS_OUT=$(BUILD)/checks/hold_census_$(TOP_LEVEL).txt \
		$(CHECK_OPENROAD) scripts/hold_census.tcl > $(BUILD)/checks/hold_census_$(TOP_LEVEL).log 2>&1 \
		|| { tail -3 $(BUILD)/checks/hold_census_$(TOP_LEVEL).log; exit 1; }
	@cat $(BUILD)/checks/hold_census_corr.txt $(BUILD)/checks/hold_census_$(TOP_LEVEL).txt

# hold slack of the routed partition under each parasitic estimate of the
# flow against sign-off's extraction at the fast corner, which sets the
# repairs' margins
.PHONY: parasitic-gap hold-causes
parasitic-gap: $(CORR)/final.odb
	@mkdir -p $(BUILD)/checks
	GAP_LEVEL=corr GAP_ODB=$(CORR)/final.odb GAP_SPEF=$(wildcard $(BUILD)/signoff/corr/parasitics/fast_*.spef) \
		GAP_OUT=$(BUILD)/checks/parasitic_gap_corr.txt $(PNR) scripts/parasitic_gap.tcl \
		> $(BUILD)/checks/parasitic_gap_corr.log 2>&1 || { tail -3 $(BUILD)/checks/parasitic_gap_corr.log; exit 1; }
	@cat $(BUILD)/checks/parasitic_gap_corr.txt

# the partition's hold chains at register D pins, by cause
hold-causes: hold-census
	CAUSES_DEF=$(CORR)/final.def CAUSES_SPEF=$(wildcard $(BUILD)/signoff/corr/parasitics/fast_*.spef) \
		CAUSES_CHAINS=$(BUILD)/checks/hold_census_corr.tsv CAUSES_MARGIN=0.065 CAUSES_OUT=$(BUILD)/checks/hold_causes_corr.txt \
		$(CHECK_OPENROAD) scripts/hold_causes.tcl > $(BUILD)/checks/hold_causes_corr.log 2>&1 \
		|| { tail -3 $(BUILD)/checks/hold_causes_corr.log; exit 1; }
	@cat $(BUILD)/checks/hold_causes_corr.txt

# worst enable slack of each partition clock gate, setup at slow and hold at
# fast at each grade, on sign-off's extraction of the routed partition: a
# figure for runs/, not a check
GATE_CORNERS = slow fast
.PHONY: gate-enables
gate-enables: $(CORR)/final.def
	@mkdir -p $(BUILD)/checks
	@for corner in $(GATE_CORNERS); do for grade in $(GRADES); do \
		spef=$$(ls $(BUILD)/signoff/corr/parasitics/$${corner}_*.spef) || exit 1; \
		GATES_DEF=$(CORR)/final.def GATES_SPEF=$$spef GATES_CORNER=$$corner GATES_GRADE=$$grade \
			GATES_OUT=$(BUILD)/checks/gate_enables_$${corner}_$$grade.txt \
			$(CHECK_OPENROAD) scripts/gates/gate_enables.tcl > $(BUILD)/checks/gate_enables_$${corner}_$$grade.log 2>&1 \
			|| { tail -3 $(BUILD)/checks/gate_enables_$${corner}_$$grade.log; exit 1; }; \
		cat $(BUILD)/checks/gate_enables_$${corner}_$$grade.txt; \
	done; done
