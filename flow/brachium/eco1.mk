# ECO eco1 on release 1.5's routed top: the released sources stay as they
# are, and the patches in eco/ are applied to a copy of the files they touch
ECO1 = $(BUILD)/brachium-eco1
ECO1_SOURCES = $(BUILD)/eco1
ECO1_PATCHES = eco/ahb_slave.patch eco/bench.patch
ECO1_PATCHED = $(ECO1_SOURCES)/rtl/top/ahb_slave.v $(ECO1_SOURCES)/tb/brachium_tb.sv
ECO1_RTL = $(filter-out rtl/top/ahb_slave.v,$(TOP_RTL)) $(ECO1_SOURCES)/rtl/top/ahb_slave.v

.PHONY: eco1-sources synth-brachium-eco1

eco1-sources: $(ECO1_PATCHED)

$(ECO1_SOURCES)/sources.inputs: $(ECO1_PATCHES) rtl/top/ahb_slave.v tb/brachium_tb.sv FORCE
	$(hash_inputs)

$(ECO1_PATCHED) &: $(ECO1_SOURCES)/sources.inputs
	rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb
	mkdir -p $(ECO1_SOURCES)/rtl/top $(ECO1_SOURCES)/tb
	cp rtl/top/ahb_slave.v $(ECO1_SOURCES)/rtl/top/
	cp tb/brachium_tb.sv $(ECO1_SOURCES)/tb/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCES) < $$patch || exit 1; done

# the patched RTL synthesized as the top is, the reference netlist of the
# ECO
synth-brachium-eco1: $(ECO1)/synth.v

$(ECO1)/synth.inputs: $(ECO1_RTL) $(TOP_SDC) tools/synth.tcl flow/common/liberty.tcl tools/test_enable.py tools/tools.mk FORCE
	$(hash_inputs)

$(ECO1)/synth.v: $(ECO1)/synth.inputs
	printf '%s\n' $(ECO1_RTL) > $(ECO1)/rtl.f
	$(call synthesize,brachium,brachium,$(ECO1)/rtl.f,$(ECO1),blackbox corr clock_gate sg13g2_slgcp_1 \
		clocks "core_clk fab_clk scan_clk" resets "core_rst_n fab_rst_n" \
		constants "$(TOP_HELD_INPUTS)") 2>&1 | tee $(ECO1)/synth.log
	$(CONNECT_TEST_ENABLE) $(ECO1)/synth.v test_mode
