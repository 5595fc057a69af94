# ECO eco1 on release 1.5's routed top: the released sources stay as they
# are, and the patches in eco/ are applied to a copy of the files they touch
ECO1 = $(BUILD)/brachium-eco1
ECO1_SOURCES = $(BUILD)/eco1
ECO1_PATCHES = eco/ahb_slave.patch eco/bench.patch eco/gating_bench.patch
ECO1_PATCHED = $(ECO1_SOURCES)/rtl/top/ahb_slave.v $(ECO1_SOURCES)/tb/brachium_tb.sv \
	$(ECO1_SOURCES)/tests/brachium_gating_tb.sv
ECO1_RTL = $(filter-out rtl/top/ahb_slave.v,$(TOP_RTL)) $(ECO1_SOURCES)/rtl/top/ahb_slave.v

.PHONY: eco1-sources synth-brachium-eco1

eco1-sources: $(ECO1_PATCHED)

$(ECO1_SOURCES)/sources.inputs: $(ECO1_PATCHES) rtl/top/ahb_slave.v tb/brachium_tb.sv tests/brachium_gating_tb.sv FORCE
	$(hash_inputs)

$(ECO1_PATCHED) &: $(ECO1_SOURCES)/sources.inputs
	rm -rf $(ECO1_SOURCES)/rtl $(ECO1_SOURCES)/tb $(ECO1_SOURCES)/tests
	mkdir -p $(ECO1_SOURCES)/rtl/top $(ECO1_SOURCES)/tb $(ECO1_SOURCES)/tests
	cp rtl/top/ahb_slave.v $(ECO1_SOURCES)/rtl/top/
	cp tb/brachium_tb.sv $(ECO1_SOURCES)/tb/
	cp tests/brachium_gating_tb.sv $(ECO1_SOURCES)/tests/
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

# the ECO stage on the routed top, then fill, GDS and final reports
.PHONY: eco1-brachium gds-brachium-eco1

eco1-brachium: $(ECO1)/eco1.odb

$(ECO1)/eco1.inputs: $(TOP)/final.odb $(TOP)/final.spef $(ECO1)/synth.v $(TOP_SDC) $(TOP_LAYOUT) \
		flow/brachium/eco1.tcl FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS))

$(ECO1)/eco1.odb $(ECO1)/eco1.def &: $(ECO1)/eco1.inputs
	$(PNR) flow/brachium/eco1.tcl 2>&1 | tee $(ECO1)/eco1.log

gds-brachium-eco1: $(ECO1)/final.gds $(ECO1)/final.png

$(ECO1)/final.inputs: $(ECO1)/eco1.odb $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/eco1_finish.tcl \
		flow/common/stream.py FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS) $(CORR)/final.gds)

$(ECO1)/final.odb $(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.gds &: $(ECO1)/final.inputs
	$(PNR) flow/brachium/eco1_finish.tcl 2>&1 | tee $(ECO1)/final.log

$(ECO1)/final.png: $(ECO1)/final.def flow/brachium/eco1_image.tcl
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/brachium/eco1_image.tcl 2>&1 | tee $(ECO1)/image.log
