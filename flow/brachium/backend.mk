.PHONY: cts-brachium groute-brachium route-brachium eco-brachium gds-brachium

# clock tree and the repairs behind it
cts-brachium: $(TOP)/cts.odb

$(TOP)/cts.inputs: $(TOP)/place.odb $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/cts.tcl FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS))

$(TOP)/cts.odb $(TOP)/cts.def &: $(TOP)/cts.inputs
	$(PNR) flow/brachium/cts.tcl 2>&1 | tee $(TOP)/cts.log

# global route alone, to judge congestion and timing before detailed routing
groute-brachium: $(TOP)/groute.odb

$(TOP)/groute.inputs: $(TOP)/cts.odb $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/route.tcl FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS))

$(TOP)/groute.odb $(TOP)/groute.def &: $(TOP)/groute.inputs
	ROUTE_STOP=global $(PNR) flow/brachium/route.tcl 2>&1 | tee $(TOP)/groute.log

# antenna diodes, global and detailed route
route-brachium: $(TOP)/route.odb

$(TOP)/route.inputs: $(TOP)/cts.odb $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/route.tcl FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS))

$(TOP)/route.odb $(TOP)/route.def &: $(TOP)/route.inputs
	$(PNR) flow/brachium/route.tcl 2>&1 | tee $(TOP)/route.log

# hold on the extracted routed layout, by buffers and an incremental route
eco-brachium: $(TOP)/eco.odb

$(TOP)/eco.inputs: $(TOP)/route.odb $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/eco.tcl FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS))

$(TOP)/eco.odb $(TOP)/eco.def &: $(TOP)/eco.inputs
	$(PNR) flow/brachium/eco.tcl 2>&1 | tee $(TOP)/eco.log

# fill, final timing and the GDS with the partition's own merged in
gds-brachium: $(TOP)/final.gds $(TOP)/final.png

$(TOP)/final.inputs: $(TOP)/eco.odb $(TOP_SDC) $(TOP_LAYOUT) flow/brachium/finish.tcl \
		flow/common/stream.py FORCE
	$(call hash_with_partition,$(PARTITION_VIEWS) $(CORR)/final.gds)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.gds &: $(TOP)/final.inputs
	$(PNR) flow/brachium/finish.tcl 2>&1 | tee $(TOP)/final.log

$(TOP)/final.png: $(TOP)/final.def flow/brachium/image.tcl
	IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/brachium/image.tcl 2>&1 \
		| tee $(TOP)/image_final.log
