TOP_THREADS := 8
TOP_OPENROAD = openroad -threads $(TOP_THREADS) -no_init -no_splash -exit
TOP_SETTINGS = $(TOP_THREADS) $(shell openroad -version)
TOP_SDC = constraints/tmu_top_func.sdc /opt/signoff/sdc.tcl

# the slice's hand-off views and layout; either can be pointed at another copy
TOP_SLICE_VIEWS ?= $(SLICE_BUILD)/views
TOP_SLICE_GDS ?= $(SLICE_BUILD)/final.gds
TOP_VIEWS = $(TOP_SLICE_VIEWS)/tmu_slice.lef $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/tmu_slice_$(corner).lib)
TOP_RUN = TOP_BUILD=$(TOP_BUILD) SLICE_VIEWS=$(TOP_SLICE_VIEWS) SLICE_GDS=$(TOP_SLICE_GDS) $(TOP_OPENROAD)
TOP_SLICE_CLOCK = $(TOP_BUILD)/slice_clock.txt $(TOP_BUILD)/slice_ports.txt

.PHONY: top-floorplan top-place top-cts top-route top-balance top-final

$(eval $(call flow_hash,$(TOP_BUILD)/floorplan.hash,$(TOP_BUILD)/synth.v $(TOP_VIEWS) \
	flow/tmu_top/floorplan.tcl flow/tmu_top/libraries.tcl,$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/place.hash,$(TOP_BUILD)/floorplan.odb $(TOP_VIEWS) \
	flow/tmu_top/place.tcl flow/spares.tcl flow/tmu_top/libraries.tcl $(TOP_SDC),$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/slice_clock.hash,$(TOP_VIEWS) $(TOP_SLICE_VIEWS)/tmu_slice.v \
	$(TOP_SLICE_VIEWS)/tmu_slice.spef flow/tmu_top/slice_clock.tcl flow/tmu_top/libraries.tcl,$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/cts.hash,$(TOP_BUILD)/place.odb $(TOP_SLICE_CLOCK) $(TOP_VIEWS) \
	flow/tmu_top/cts.tcl flow/tmu_top/libraries.tcl $(TOP_SDC),$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/route.hash,$(TOP_BUILD)/cts.odb $(TOP_SLICE_CLOCK) $(TOP_VIEWS) \
	flow/tmu_top/route.tcl flow/tmu_top/libraries.tcl flow/route_lock.tcl $(TOP_SDC),$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/balance.hash,$(TOP_BUILD)/route.odb $(TOP_SLICE_CLOCK) $(TOP_VIEWS) \
	flow/tmu_top/balance.tcl flow/tmu_top/libraries.tcl flow/route_lock.tcl flow/tmu_slice/pin_edges.tcl \
	flow/tmu_top/wires.tcl $(TOP_SDC),$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_BUILD)/final.hash,$(TOP_BUILD)/balance.odb $(TOP_VIEWS) $(TOP_SLICE_GDS) \
	flow/tmu_top/finish.tcl flow/tmu_top/libraries.tcl,$$(TOP_SETTINGS) $$(shell klayout -v)))

# floorplan, power grid and scan flops
top-floorplan: $(TOP_BUILD)/floorplan.odb
$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/floorplan.hash
	$(TOP_RUN) -log $(TOP_BUILD)/floorplan.log flow/tmu_top/floorplan.tcl || { rm -f $@; exit 1; }

# placement, scan chains and repair
top-place: $(TOP_BUILD)/place.odb
$(TOP_BUILD)/place.odb: $(TOP_BUILD)/place.hash
	$(TOP_RUN) -log $(TOP_BUILD)/place.log flow/tmu_top/place.tcl || { rm -f $@; exit 1; }

# the slice's mean register arrival and its port registers' arrivals from its
# views, after placement so that it never runs beside another top stage
$(TOP_BUILD)/slice_ports.txt: $(TOP_BUILD)/slice_clock.txt
$(TOP_BUILD)/slice_clock.txt: $(TOP_BUILD)/slice_clock.hash | $(TOP_BUILD)/place.odb
	$(TOP_RUN) -log $(TOP_BUILD)/slice_clock.log flow/tmu_top/slice_clock.tcl || { rm -f $@ $(TOP_BUILD)/slice_ports.txt; exit 1; }

# clock tree and timing repair
top-cts: $(TOP_BUILD)/cts.odb
$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/cts.hash
	$(TOP_RUN) -log $(TOP_BUILD)/cts.log flow/tmu_top/cts.tcl || { rm -f $@; exit 1; }

# global and detailed routing, fill
top-route: $(TOP_BUILD)/route.odb
$(TOP_BUILD)/route.odb: $(TOP_BUILD)/route.hash
	$(TOP_RUN) -log $(TOP_BUILD)/route.log flow/tmu_top/route.tcl || { rm -f $@; exit 1; }

# clock balance on the routed clock, two rounds, each on the last one's
# extraction; the second holds the slice ports to 30 ps (FLW 59)
top-balance: $(TOP_BUILD)/balance.odb
$(TOP_BUILD)/balance.odb: $(TOP_BUILD)/balance.hash
	BALANCE_INPUT=route BALANCE_OUTPUT=balance_1 BALANCE_FINAL=0 $(TOP_RUN) -log $(TOP_BUILD)/balance_1.log \
		flow/tmu_top/balance.tcl || { rm -f $@; exit 1; }
	BALANCE_INPUT=balance_1 BALANCE_OUTPUT=balance $(TOP_RUN) -log $(TOP_BUILD)/balance.log \
		flow/tmu_top/balance.tcl || { rm -f $@; exit 1; }

# final database, DEF and GDS
top-final: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def: $(TOP_BUILD)/final.gds
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.hash
	$(TOP_RUN) -log $(TOP_BUILD)/finish.log flow/tmu_top/finish.tcl || { rm -f $@; exit 1; }

# timing ECO on the finished top
# The route stage repairs hold at global route, and the routed top can still
# miss by a few ps: the top built on the threshold-voltage slice missed hold
# by 0.9 ps at FF on one input port path (res_ready, run of commit 3544123).
# The late change's top script (eco/top_eco.tcl) serves as the stage, on the
# slice's own views: it extracts the finished top, and only where timing or a
# limit is missed gives each failing register pin a delay cell and routes the
# touched nets again, every other cell and wire kept; with nothing to repair it
# writes the finished database again unchanged.
TOP_ECO := $(TOP_BUILD)/timing_eco
TOP_ECO_RUN = ECO_FROZEN_TOP=$(TOP_BUILD)/final.odb ECO_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	ECO_SLICE_GDS=$(TOP_SLICE_GDS) ECO_TOP_BUILD=$(TOP_ECO) TOP_BUILD=$(TOP_BUILD) $(TOP_OPENROAD)

.PHONY: top-timing-eco

$(eval $(call flow_hash,$(TOP_ECO)/parasitics.hash,$(TOP_BUILD)/final.odb eco/top_eco.tcl,$$(TOP_SETTINGS)))
$(eval $(call flow_hash,$(TOP_ECO)/eco.hash,$(TOP_BUILD)/final.odb $(TOP_VIEWS) $(TOP_SLICE_GDS) \
	eco/top_eco.tcl flow/tmu_top/libraries.tcl flow/tmu_slice/pin_edges.tcl flow/route_lock.tcl \
	flow/tmu_top/wires.tcl $(TOP_SDC),$$(TOP_SETTINGS)))

$(TOP_ECO)/frozen.spef: $(TOP_ECO)/parasitics.hash
	ECO_TOP_STEP=parasitics $(TOP_ECO_RUN) -log $(TOP_ECO)/parasitics.log eco/top_eco.tcl || { rm -f $@; exit 1; }

top-timing-eco: $(TOP_ECO)/final.gds
$(TOP_ECO)/final.odb $(TOP_ECO)/final.def: $(TOP_ECO)/final.gds
$(TOP_ECO)/final.gds: $(TOP_ECO)/eco.hash $(TOP_ECO)/frozen.spef
	$(TOP_ECO_RUN) -log $(TOP_ECO)/eco.log eco/top_eco.tcl || { rm -f $@; exit 1; }
