TOP_THREADS := 8
TOP_OPENROAD = openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_SETTINGS = $(TOP_THREADS) $(shell openroad -version)
TOP_SDC = constraints/tmu_top_func.sdc /opt/signoff/sdc.tcl

# the slice's hand-off views and layout; either can be pointed at another copy
TOP_SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_SLICE_GDS ?= $(SLICE_BUILD)/final.gds
TOP_VIEWS = $(TOP_SLICE_VIEWS)/tmu_slice.lef $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/tmu_slice_$(corner).lib)
TOP_RUN = TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_GDS) $(TOP_OPENROAD)

.PHONY: top-floorplan top-place top-cts top-route top-final

$(eval $(call flow_hash,$(TOP_BUILD)/floorplan.hash,$(TOP_BUILD)/synth.v $(TOP_VIEWS) \
	flow/tmu_top/floorplan.tcl flow/tmu_top/libraries.tcl,$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/place.hash,$(TOP_BUILD)/floorplan.odb $(TOP_VIEWS) \
	flow/tmu_top/place.tcl flow/tmu_top/libraries.tcl $(TOP_SDC),$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/slice_clock.hash,$(TOP_VIEWS) $(TOP_SLICE_VIEWS)/tmu_slice.v \
	$(TOP_SLICE_VIEWS)/tmu_slice.spef flow/tmu_top/slice_clock.tcl flow/tmu_top/libraries.tcl,$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/cts.hash,$(TOP_BUILD)/place.odb $(TOP_BUILD)/slice_clock.txt $(TOP_VIEWS) \
	flow/tmu_top/cts.tcl flow/tmu_top/libraries.tcl $(TOP_SDC),$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/route.hash,$(TOP_BUILD)/cts.odb $(TOP_BUILD)/slice_clock.txt $(TOP_VIEWS) \
	flow/tmu_top/route.tcl flow/tmu_top/libraries.tcl $(TOP_SDC),$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/final.hash,$(TOP_BUILD)/route.odb $(TOP_VIEWS) $(TOP_SLICE_GDS) \
	flow/tmu_top/finish.tcl flow/tmu_top/libraries.tcl,$$(TOP_SETTINGS) $$(shell klayout -v)))

# floorplan, power grid and scan flops
top-floorplan: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(TOP_RUN) -log $(TOP_BUILD)/floorplan.log flow/tmu_top/floorplan.tcl || { rm -f $@; exit 1; }

# placement, scan chains and repair
top-place: $(TOP_BUILD)/place.odb
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash
	$(TOP_RUN) -log $(TOP_BUILD)/place.log flow/tmu_top/place.tcl || { rm -f $@; exit 1; }

# the slice's mean register arrival from its views
$(TOP_BUILD)/slice_clock.txt: $(TOP_BUILD)/slice_clock.hash
	$(TOP_RUN) -log $(TOP_BUILD)/slice_clock.log flow/tmu_top/slice_clock.tcl || { rm -f $@; exit 1; }

# clock tree and timing repair
top-cts: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(TOP_RUN) -log $(TOP_BUILD)/cts.log flow/tmu_top/cts.tcl || { rm -f $@; exit 1; }

# global and detailed routing, fill
top-route: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash
	$(TOP_RUN) -log $(TOP_BUILD)/route.log flow/tmu_top/route.tcl || { rm -f $@; exit 1; }

# final database, DEF and GDS
top-final: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.hash
	$(TOP_RUN) -log $(TOP_BUILD)/finish.log flow/tmu_top/finish.tcl || { rm -f $@; exit 1; }
