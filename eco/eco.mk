ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_SIGNOFF ?= $(ECO_BUILD)/signoff

ECO_PATCHES := eco/bucket_index.patch eco/bench_model.patch eco/bench_tests.patch eco/bench_runs.patch \
	eco/reference_model.patch eco/model_cases.patch
ECO_INPUTS = design.json $(wildcard rtl/*.sv tb/*.sv model/*.py model/*.m model/*.sh model/*.mk designs/*.json \
	tests/cases/*.txt) $(ECO_PATCHES) eco/eco.mk eco/retarget_design.py

.PHONY: eco-sources eco-function eco-cases eco-inputs

# checksum of every input, rewritten only when one of them changes content
$(ECO_BUILD)/inputs.sha256: eco-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# patched copy of the frozen sources, with design files that name the copy
$(ECO_SRC)/patched: $(ECO_BUILD)/inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases
	cp -r rtl tb model designs design.json $(ECO_SRC)/
	cp tests/cases/*.txt $(ECO_SRC)/tests/cases/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	for json in design.json designs/tmu_slice.json; do \
		python3 eco/retarget_design.py $(ECO_SRC) $(ECO_SRC)/$$json || exit 1; \
	done
	touch $@

eco-sources: $(ECO_SRC)/patched

# the function checks of both ECO levels, as the frozen levels run them in CI
eco-function: eco-sources
	signoff run signoff/tmu_top_eco.toml -D eco_src=$(ECO_SRC) --only $(FUNCTION_CHECKS) \
		--out $(ECO_SIGNOFF)/tmu_top_eco.function -j $(SIGNOFF_CORES)
	signoff run signoff/tmu_slice_eco.toml -D eco_src=$(ECO_SRC) --only $(FUNCTION_CHECKS) \
		--out $(ECO_SIGNOFF)/tmu_slice_eco.function -j $(SIGNOFF_CORES)

# the reference model's cases on the patched model
eco-cases: eco-sources
	python3 $(ECO_SRC)/model/run_cases.py

# synthesis of the patched slice, with the frozen flow's settings
ECO_SLICE := $(ECO_BUILD)/tmu_slice
ECO_SLICE_FILES = $(call flow_files,$(ECO_SRC)/designs/tmu_slice.json)
ECO_THREADS := 4

.PHONY: eco-slice-synth eco-slice

$(ECO_SLICE)/synth.hash: $(ECO_SRC)/patched flow/synth.tcl flow/tmu_slice/config.mk \
	constraints/tmu_slice_func.sdc flow-force
	@mkdir -p $(@D)
	@{ echo '$(FLOW_SYNTH_SETTINGS)'; sha256sum $(filter-out flow-force,$^) $(ECO_SRC)/designs/tmu_slice.json \
		$(ECO_SLICE_FILES); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

eco-slice-synth: $(ECO_SLICE)/synth.v
$(ECO_SLICE)/synth.v: $(ECO_SLICE)/synth.hash
	rm -rf $(ECO_SLICE)/orfs
	$(FLOW_ORFS) NUM_CORES=$(ECO_THREADS) DESIGN_CONFIG=flow/tmu_slice/config.mk WORK_HOME=$(ECO_SLICE)/orfs \
		DESIGN_FILES='$(ECO_SLICE_FILES)' $(call flow_results,$(ECO_SLICE),tmu_slice)/1_2_yosys.v
	cp $(call flow_reports,$(ECO_SLICE),tmu_slice)/synth_stat.txt $(ECO_SLICE)/synth_stat.txt
	cp $(call flow_results,$(ECO_SLICE),tmu_slice)/1_2_yosys.v $@

# the late change on the frozen routed slice, with its hand-off views
ECO_FROZEN_SLICE ?= build/tmu_slice/final.odb
ECO_FROZEN_SPEF ?= build/tmu_slice/views/tmu_slice.spef
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_OPENROAD = openroad -threads $(ECO_THREADS) -no_init -no_splash -exit
ECO_SETTINGS = $(ECO_THREADS) $(shell openroad -version) $(shell klayout -v)

$(eval $(call flow_hash,$(ECO_SLICE)/eco.hash,$(ECO_FROZEN_SLICE) $(ECO_FROZEN_SPEF) eco/slice_eco.tcl \
	flow/tmu_slice/pin_edges.tcl flow/route_lock.tcl $(ROUTE_SDC),$$(ECO_SETTINGS)))

# the synthesized patched slice is what sign-off proves the ECO netlist against
eco-slice: $(ECO_SLICE)/synth.v $(ECO_SLICE)/final.gds $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/tmu_slice_$(corner).lib)
$(ECO_SLICE)/final.odb $(ECO_SLICE)/final.def $(ECO_SLICE_VIEWS)/tmu_slice.spef $(ECO_SLICE_VIEWS)/tmu_slice.v \
	$(ECO_SLICE_VIEWS)/tmu_slice.sdc: $(ECO_SLICE)/final.gds
$(ECO_SLICE)/final.gds: $(ECO_SLICE)/eco.hash
	mkdir -p $(ECO_SLICE_VIEWS)
	ECO_FROZEN_SLICE=$(ECO_FROZEN_SLICE) ECO_FROZEN_SPEF=$(ECO_FROZEN_SPEF) $(ECO_OPENROAD) -log $(ECO_SLICE)/eco.log eco/slice_eco.tcl || { rm -f $@; exit 1; }
$(ECO_SLICE_VIEWS)/tmu_slice_%.lib: $(ECO_SLICE)/final.gds
	ECO_VIEW=$* $(ECO_OPENROAD) -log $(ECO_SLICE_VIEWS)/$*.log eco/slice_eco.tcl || { rm -f $@; exit 1; }

# one view session at a time, as for the frozen slice
$(ECO_SLICE_VIEWS)/tmu_slice_tt.lib: | $(ECO_SLICE_VIEWS)/tmu_slice_ss.lib
$(ECO_SLICE_VIEWS)/tmu_slice_ff.lib: | $(ECO_SLICE_VIEWS)/tmu_slice_tt.lib

# scan shift through every chain and the four-state reset check of an ECO
# slice netlist ($1), as commands that set status on a failure
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_CHECK_NETLIST ?= $(ECO_SLICE_VIEWS)/tmu_slice.v

define eco_scan_shift
$(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_slice --spare-flops $(SLICE_SPARE_FLOPS) \
	--out $(ECO_CHECKS)/scan_shift $(1) || status=1;
endef

define eco_four_state
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --rtl $(ECO_SRC)/designs/tmu_slice.json \
	--out $(ECO_CHECKS)/four_state/rtl || status=1; \
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --state $(COMM_STATE) \
	--out $(ECO_CHECKS)/four_state/netlist $(1) || status=1;
endef

.PHONY: eco-scan-shift eco-four-state

eco-scan-shift: $(ECO_CHECK_NETLIST)
	@status=0; $(call eco_scan_shift,$(ECO_CHECK_NETLIST)) exit $$status

eco-four-state: $(ECO_CHECK_NETLIST) $(ECO_SRC)/patched
	@status=0; $(call eco_four_state,$(ECO_CHECK_NETLIST)) exit $$status

# the top assembled again from the ECO slice's views on the frozen routed top
ECO_TOP ?= $(ECO_BUILD)/tmu_top
ECO_FROZEN_TOP ?= $(TOP_BUILD)/timing_eco/final.odb
ECO_TOP_SLICE_VIEWS ?= $(ECO_SLICE_VIEWS)
ECO_TOP_SLICE_GDS ?= $(ECO_SLICE)/final.gds
ECO_TOP_VIEWS = $(ECO_TOP_SLICE_VIEWS)/tmu_slice.lef $(foreach corner,ss ff,$(ECO_TOP_SLICE_VIEWS)/tmu_slice_$(corner).lib)
ECO_TOP_RUN = ECO_FROZEN_TOP=$(ECO_FROZEN_TOP) ECO_SLICE_VIEWS=$(ECO_TOP_SLICE_VIEWS) \
	ECO_SLICE_GDS=$(ECO_TOP_SLICE_GDS) ECO_TOP_BUILD=$(ECO_TOP) $(ECO_OPENROAD)

.PHONY: eco-top eco-top-cases

# the slice ECO writes its abstract with its database
$(ECO_SLICE_VIEWS)/tmu_slice.lef: $(ECO_SLICE)/final.gds

$(eval $(call flow_hash,$(ECO_TOP)/parasitics.hash,$(ECO_FROZEN_TOP) eco/top_eco.tcl,$$(ECO_SETTINGS)))
$(eval $(call flow_hash,$(ECO_TOP)/eco.hash,$(ECO_FROZEN_TOP) $(ECO_TOP_VIEWS) $(ECO_TOP_SLICE_GDS) \
	eco/top_eco.tcl flow/tmu_top/libraries.tcl flow/tmu_slice/pin_edges.tcl flow/route_lock.tcl \
	flow/tmu_top/wires.tcl $(TOP_SDC),$$(ECO_SETTINGS)))

# extraction of the frozen top, in a session that writes no database
$(ECO_TOP)/frozen.spef: $(ECO_TOP)/parasitics.hash
	ECO_TOP_STEP=parasitics $(ECO_TOP_RUN) -log $(ECO_TOP)/parasitics.log eco/top_eco.tcl || { rm -f $@; exit 1; }

eco-top: $(ECO_TOP)/final.gds
$(ECO_TOP)/final.odb $(ECO_TOP)/final.def: $(ECO_TOP)/final.gds
$(ECO_TOP)/final.gds: $(ECO_TOP)/eco.hash $(ECO_TOP)/frozen.spef
	$(ECO_TOP_RUN) -log $(ECO_TOP)/eco.log eco/top_eco.tcl || { rm -f $@; exit 1; }

# the slice LEF check fails on an abstract with one pin moved, renamed or a
# wider outline
ECO_TOP_CASES := $(ECO_TOP)/cases
eco-top-cases: $(ECO_FROZEN_TOP) $(ECO_TOP_VIEWS)
	@for fault in move-pin rename-pin widen-outline; do \
		views=$(ECO_TOP_CASES)/$$fault; \
		mkdir -p $$views; \
		$(FLOW_PYTHON) tests/cases/slice_lef_faults.py $$fault $(ECO_TOP_SLICE_VIEWS)/tmu_slice.lef $$views/tmu_slice.lef || exit 1; \
		for corner in ss tt ff; do ln -sf $(abspath $(ECO_TOP_SLICE_VIEWS))/tmu_slice_$$corner.lib $$views/; done; \
		if ECO_FROZEN_TOP=$(ECO_FROZEN_TOP) ECO_SLICE_VIEWS=$$views ECO_SLICE_GDS=$(ECO_TOP_SLICE_GDS) \
			ECO_TOP_BUILD=$$views $(ECO_OPENROAD) -log $$views/eco.log eco/top_eco.tcl > /dev/null 2>&1; then \
			echo "$$fault: the ECO passed a faulty slice LEF"; exit 1; \
		fi; \
		grep -q 'FLW-0123' $$views/eco.log || { echo "$$fault: failed without the LEF check, see $$views/eco.log"; exit 1; }; \
		echo "$$fault: $$(grep -m 1 'FLW-0122' $$views/eco.log)"; \
	done
