# clock tree, routing, fill and the GDS of the partition; each stage keeps
# its database and DEF
.PHONY: cts-corr route-corr eco-corr gds-corr views-corr-final

cts-corr: $(CORR)/cts.odb

$(CORR)/cts.inputs: $(CORR)/place.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/cts.tcl flow/corr/macro_clock.tcl FORCE
	$(hash_inputs)

$(CORR)/cts.odb $(CORR)/cts.def &: $(CORR)/cts.inputs
	$(PNR) flow/corr/cts.tcl 2>&1 | tee $(CORR)/cts.log

route-corr: $(CORR)/route.odb

$(CORR)/route.inputs: $(CORR)/cts.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/route.tcl FORCE
	$(hash_inputs)

$(CORR)/route.odb $(CORR)/route.def &: $(CORR)/route.inputs
	$(PNR) flow/corr/route.tcl 2>&1 | tee $(CORR)/route.log

# hold on the extracted routed layout, by buffers and an incremental route
eco-corr: $(CORR)/eco.odb

$(CORR)/eco.inputs: $(CORR)/route.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/eco.tcl FORCE
	$(hash_inputs)

$(CORR)/eco.odb $(CORR)/eco.def &: $(CORR)/eco.inputs
	$(PNR) flow/corr/eco.tcl 2>&1 | tee $(CORR)/eco.log

gds-corr: $(CORR)/final.gds $(CORR)/final.png

$(CORR)/final.inputs: $(CORR)/eco.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/finish.tcl flow/corr/macro_clock.tcl flow/common/stream.py FORCE
	$(hash_inputs)

$(CORR)/final.odb $(CORR)/final.def $(CORR)/final.gds &: $(CORR)/final.inputs
	$(PNR) flow/corr/finish.tcl 2>&1 | tee $(CORR)/final.log

$(CORR)/final.png: $(CORR)/final.def flow/corr/picture.tcl
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/corr/picture.tcl 2>&1 | tee $(CORR)/picture_final.log

# views of the routed partition for the top, one corner a session; the
# partition has no other views
VIEW_CORNERS = slow typ fast
views-corr-final: $(foreach corner,$(VIEW_CORNERS),$(CORR)/views_final_$(corner).log)

$(CORR)/views_final.inputs: $(CORR)/final.odb $(CORR_SDC) $(CORR_SETTINGS) flow/corr/views.tcl FORCE
	$(hash_inputs)

$(CORR)/views_final_%.log: $(CORR)/views_final.inputs
	VIEW_STAGE=final VIEW_CORNER=$* $(PNR) flow/corr/views.tcl 2>&1 | tee $@
