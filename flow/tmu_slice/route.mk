# The stages from the clock tree on run one at a time, with nothing beside
# them but the early syntheses, so they take 12 of the machine's 15 cores.
ROUTE_THREADS := 12
ROUTE_OPENROAD = openroad -threads $(ROUTE_THREADS) -no_init -no_splash -exit
ROUTE_SETTINGS = $(ROUTE_THREADS) $(shell openroad -version)
ROUTE_SDC = constraints/tmu_slice_func.sdc /opt/signoff/sdc.tcl
SLICE_VIEWS := $(SLICE_BUILD)/views

.PHONY: slice-cts slice-route slice-eco slice-vt slice-final slice-views

$(eval $(call flow_hash,$(SLICE_BUILD)/cts.hash,$(SLICE_BUILD)/place.odb \
	flow/tmu_slice/cts.tcl $(ROUTE_SDC),$$(ROUTE_SETTINGS)))
$(eval $(call flow_hash,$(SLICE_BUILD)/route.hash,$(SLICE_BUILD)/cts.odb \
	flow/tmu_slice/route.tcl $(ROUTE_SDC),$$(ROUTE_SETTINGS)))
$(eval $(call flow_hash,$(SLICE_BUILD)/timing_eco.hash,$(SLICE_BUILD)/route.odb \
	flow/tmu_slice/eco.tcl flow/tmu_slice/guides.tcl $(ROUTE_SDC),$$(ROUTE_SETTINGS)))
$(eval $(call flow_hash,$(SLICE_BUILD)/eco.hash,$(SLICE_BUILD)/timing_eco.odb $(SLICE_BUILD)/timing_eco.spef \
	flow/tmu_slice/eco_slew.tcl flow/tmu_slice/guides.tcl flow/tmu_slice/pin_edges.tcl $(ROUTE_SDC),$$(ROUTE_SETTINGS)))
$(eval $(call flow_hash,$(SLICE_BUILD)/vt.hash,$(SLICE_BUILD)/eco.odb $(SLICE_BUILD)/eco.spef \
	flow/tmu_slice/vt_swap.tcl flow/tmu_slice/vt_apply.tcl flow/tmu_slice/vt_shapes.tcl $(ROUTE_SDC),$$(ROUTE_SETTINGS)))
SLICE_FINISH_DB ?= $(SLICE_BUILD)/vt.odb
$(eval $(call flow_hash,$(SLICE_BUILD)/final.hash,$(SLICE_FINISH_DB) \
	flow/tmu_slice/finish.tcl,$$(ROUTE_SETTINGS) $$(shell klayout -v)))
$(eval $(call flow_hash,$(SLICE_BUILD)/views.hash,$(SLICE_BUILD)/final.odb \
	flow/tmu_slice/views.tcl $(ROUTE_SDC),$$(ROUTE_SETTINGS)))

# clock tree and timing repair
slice-cts: $(SLICE_BUILD)/cts.odb
$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/cts.hash
	$(ROUTE_OPENROAD) -log $(SLICE_BUILD)/cts.log flow/tmu_slice/cts.tcl || { rm -f $@; exit 1; }

# global and detailed routing, fill
slice-route: $(SLICE_BUILD)/route.odb
$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/route.hash
	$(ROUTE_OPENROAD) -log $(SLICE_BUILD)/route.log flow/tmu_slice/route.tcl || { rm -f $@; exit 1; }

# timing repair on the routed database
slice-eco: $(SLICE_BUILD)/eco.odb
$(SLICE_BUILD)/timing_eco.spef: $(SLICE_BUILD)/timing_eco.odb
$(SLICE_BUILD)/timing_eco.odb: $(SLICE_BUILD)/timing_eco.hash
	$(ROUTE_OPENROAD) -log $(SLICE_BUILD)/eco.log flow/tmu_slice/eco.tcl || { rm -f $@; exit 1; }

# slew and hold repair on the timing repair's extracted wires, in up to three
# sessions of their own, each on the one before
SLEW_SESSION = SLEW_INPUT=$(SLICE_BUILD)/$(1) SLEW_OUTPUT=$(SLICE_BUILD)/eco $(ROUTE_OPENROAD) \
	-log $(SLICE_BUILD)/$(2).log flow/tmu_slice/eco_slew.tcl || { rm -f $@; exit 1; }
$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/eco.hash
	rm -f $@ $(SLICE_BUILD)/eco.spef
	$(call SLEW_SESSION,timing_eco,eco_slew)
	$(call SLEW_SESSION,eco,eco_slew_2)
	$(call SLEW_SESSION,eco,eco_slew_3)

# faster threshold voltages on the worst paths, on the ECO's extraction; no
# wire changes
slice-vt: $(SLICE_BUILD)/vt.odb
$(SLICE_BUILD)/eco.spef: $(SLICE_BUILD)/eco.odb
$(SLICE_BUILD)/vt.odb: $(SLICE_BUILD)/vt.hash
	rm -f $@ $(SLICE_BUILD)/vt_swaps.txt
	$(ROUTE_OPENROAD) -log $(SLICE_BUILD)/vt.log flow/tmu_slice/vt_swap.tcl
	$(ROUTE_OPENROAD) -log $(SLICE_BUILD)/vt_apply.log flow/tmu_slice/vt_apply.tcl || { rm -f $@; exit 1; }

# final database, DEF and GDS
slice-final: $(SLICE_BUILD)/final.gds
$(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.def: $(SLICE_BUILD)/final.gds
$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.hash
	FINISH_DB=$(SLICE_FINISH_DB) $(ROUTE_OPENROAD) -log $(SLICE_BUILD)/finish.log flow/tmu_slice/finish.tcl || { rm -f $@; exit 1; }

# hand-off views, each timing view in a session of its own
slice-views: $(foreach corner,ss tt ff,$(SLICE_VIEWS)/tmu_slice_$(corner).lib) \
	$(SLICE_VIEWS)/tmu_slice.lef $(SLICE_VIEWS)/tmu_slice.v $(SLICE_VIEWS)/tmu_slice.sdc
$(SLICE_VIEWS)/tmu_slice.lef $(SLICE_VIEWS)/tmu_slice.v $(SLICE_VIEWS)/tmu_slice.sdc: $(SLICE_VIEWS)/tmu_slice.spef
$(SLICE_VIEWS)/tmu_slice.spef: $(SLICE_BUILD)/views.hash
	mkdir -p $(SLICE_VIEWS)
	VIEW=abstract $(ROUTE_OPENROAD) -log $(SLICE_VIEWS)/abstract.log flow/tmu_slice/views.tcl || { rm -f $@; exit 1; }
$(SLICE_VIEWS)/tmu_slice_%.lib: $(SLICE_VIEWS)/tmu_slice.spef
	VIEW=$* $(ROUTE_OPENROAD) -log $(SLICE_VIEWS)/$*.log flow/tmu_slice/views.tcl || { rm -f $@; exit 1; }

# one view session at a time, since each takes the flow's threads
$(SLICE_VIEWS)/tmu_slice_tt.lib: | $(SLICE_VIEWS)/tmu_slice_ss.lib
$(SLICE_VIEWS)/tmu_slice_ff.lib: | $(SLICE_VIEWS)/tmu_slice_tt.lib
