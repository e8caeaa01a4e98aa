FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

SIGNOFF_CORES ?= 8

include flow/flow.mk
include flow/tmu_top/top.mk
include model/model.mk
include eco/eco.mk

.PHONY: ci ci-flow function function-top function-slice function-top-ci function-slice-ci early cases

# the test command of continuous integration
# The bench runs of both levels and the flow to placement go side by side, at
# 4, 3 and 8 threads, which is the machine's 15 cores.
ci:
	$(MAKE) --no-print-directory -j 4 function-top-ci function-slice-ci ci-flow cases

ci-flow: slice-place slice-check early

function: function-top function-slice

FUNCTION_CHECKS := lock,design,bench,mutants,coverage
function-top function-top-ci:
	signoff run signoff/tmu_top.toml --only $(FUNCTION_CHECKS) --out build/signoff/tmu_top.function \
		-j $(if $(findstring -ci,$@),4,$(SIGNOFF_CORES))
function-slice function-slice-ci:
	signoff run signoff/tmu_slice.toml --only $(FUNCTION_CHECKS) --out build/signoff/tmu_slice.function \
		-j $(if $(findstring -ci,$@),3,$(SIGNOFF_CORES))

early: slice-place top-synth
	signoff run signoff/tmu_slice.toml --early build/tmu_slice/place.odb --out build/signoff/tmu_slice.early -j $(SIGNOFF_CORES)
	signoff run signoff/tmu_top.toml --early build/tmu_top/synth.v --out build/signoff/tmu_top.early -j $(SIGNOFF_CORES)

cases:
	python3 model/run_cases.py
	bash tests/cases/run_inputs.sh
	openroad -threads 1 -no_init -no_splash -exit tests/cases/vt_shapes.tcl | grep '^VT SHAPES PASS'

# proofs that the top's surviving mutants change no port; the observable
# variant of each proof must fail, and any verdict other than the expected one
# (an error, a time-out, an undecided proof) fails the target
MUTANT_PROOFS := build/mutant_proofs
MUTANT_PROOF_NAMES := header_block port_reset read_posted posted_mask

.PHONY: mutant-proofs
mutant-proofs:
	@mkdir -p $(MUTANT_PROOFS)
	@status=0; for proof in $(MUTANT_PROOF_NAMES); do \
		for task in equivalent observable; do \
			run=$(MUTANT_PROOFS)/$${proof}_$$task; \
			if [ $$task = equivalent ]; then expected=PASS; else expected=FAIL; fi; \
			sby -f -d $$run tests/cases/mutant_proofs/$$proof.sby $$task > $$run.log 2>&1; \
			verdict=$$(cut -d ' ' -f 1 $$run/status 2>/dev/null); \
			echo "$$proof $$task: $${verdict:-ERROR}, expected $$expected ($$run.log)"; \
			[ "$$verdict" = "$$expected" ] || status=1; \
		done; \
	done; exit $$status

# the project's own checks of the netlists
CHECKS := build/checks
SLICE_CHECK_NETLIST ?= $(CHECKS)/tmu_slice/place.v
TOP_CHECK_NETLIST ?= $(CHECKS)/tmu_top/place.v
COMM_STATE := 'u_comm_state\.g_comm'

.PHONY: scan-check four-state check-cases top-check spare-tables

# floorplan targets, spares and SLVT share of the final layouts
.PHONY: slice-final-check eco-slice-check eco-top-check
top-check: $(TOP_BUILD)/timing_eco/final.def
	$(FLOW_PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/timing_eco/final.def --slice-lef $(SLICE_VIEWS)/tmu_slice.lef

slice-final-check: $(SLICE_BUILD)/final.def
	$(FLOW_PYTHON) scripts/check_floorplan.py --final $(SLICE_BUILD)/final.def

eco-slice-check: $(ECO_SLICE)/final.def
	$(FLOW_PYTHON) scripts/check_floorplan.py --final $(ECO_SLICE)/final.def

# tables of spare islands in doc/integration.rst, from the hand-off layouts;
# SPARE_SOURCE names the run in each table's note
SPARE_LEFS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_SOURCE ?= the run at $(shell git rev-parse --short HEAD)
spare-tables: $(ECO_SLICE)/final.def $(ECO_TOP)/final.def
	$(FLOW_PYTHON) scripts/spare_table.py --title "Slice islands (slice master, R0)" \
		--source "$(SPARE_SOURCE), tmu_slice_eco" --lef $(SPARE_LEFS) -- $(ECO_SLICE)/final.def > doc/spares_slice.rst
	$(FLOW_PYTHON) scripts/spare_table.py --title "Spine islands (top)" \
		--source "$(SPARE_SOURCE), tmu_top_eco" --lef $(SPARE_LEFS) -- $(ECO_TOP)/final.def > doc/spares_spine.rst

eco-top-check: $(ECO_TOP)/final.def $(ECO_SLICE_VIEWS)/tmu_slice.lef
	$(FLOW_PYTHON) scripts/check_top_floorplan.py --def $(ECO_TOP)/final.def --slice-lef $(ECO_SLICE_VIEWS)/tmu_slice.lef

# the stitched netlist of a placed database
$(CHECKS)/%/place.v: build/%/place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -threads 1 -no_init -no_splash -exit -log $(@D)/write_netlist.log scripts/write_netlist.tcl

# spare flops, all off the chains: two in each of 32 islands of a slice and 24 of the spine
SLICE_SPARE_FLOPS := 64
TOP_SPARE_FLOPS := 304

# scan shift and four-state simulations of a slice netlist ($1) and a top
# netlist ($2), as commands that set status on a failure, so that every
# simulation runs
define scan_shift
$(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_slice --spare-flops $(SLICE_SPARE_FLOPS) \
	--out $(CHECKS)/scan_shift/tmu_slice $(1) || status=1; \
$(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_top --spare-flops $(TOP_SPARE_FLOPS) \
	--out $(CHECKS)/scan_shift/tmu_top $(2) $(1) || status=1;
endef

define four_state
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --rtl $(SLICE_JSON) --out $(CHECKS)/four_state/slice_rtl || status=1; \
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --rtl $(TOP_JSON) --out $(CHECKS)/four_state/top_rtl || status=1; \
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --state $(COMM_STATE) --out $(CHECKS)/four_state/slice_synth \
	$(SLICE_BUILD)/synth.v || status=1; \
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --state $(COMM_STATE) --out $(CHECKS)/four_state/top_synth \
	$(TOP_BUILD)/synth.v $(SLICE_BUILD)/synth.v || status=1; \
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --state $(COMM_STATE) --out $(CHECKS)/four_state/slice $(1) || status=1; \
$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --state $(COMM_STATE) --out $(CHECKS)/four_state/top $(2) $(1) || status=1;
endef

scan-check: $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@status=0; $(call scan_shift,$(SLICE_CHECK_NETLIST),$(TOP_CHECK_NETLIST)) exit $$status

four-state: $(SLICE_BUILD)/synth.v $(TOP_BUILD)/synth.v $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	@status=0; $(call four_state,$(SLICE_CHECK_NETLIST),$(TOP_CHECK_NETLIST)) exit $$status

# each check fails on a netlist with one fault
check-cases: $(CHECKS)/tmu_slice/place.v $(SLICE_BUILD)/synth.v
	$(FLOW_PYTHON) tests/cases/netlist_faults.py scan-cut --top tmu_slice --chain 1 $(CHECKS)/tmu_slice/place.v $(CHECKS)/cases/scan_cut.v
	if $(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_slice --out $(CHECKS)/cases/scan_cut $(CHECKS)/cases/scan_cut.v > $(CHECKS)/cases/scan_cut.log; then exit 1; fi
	grep -q '^chain 1: broken, .*SI is not connected' $(CHECKS)/cases/scan_cut.log
	$(FLOW_PYTHON) tests/cases/netlist_faults.py scan-falling --top tmu_slice --chain 3 $(CHECKS)/tmu_slice/place.v $(CHECKS)/cases/scan_falling.v
	if $(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_slice --out $(CHECKS)/cases/scan_falling $(CHECKS)/cases/scan_falling.v > $(CHECKS)/cases/scan_falling.log; then exit 1; fi
	grep -q '^chain 3: .*traced as [0-9]* cycles .*shifted as' $(CHECKS)/cases/scan_falling.log
	$(FLOW_PYTHON) tests/cases/netlist_faults.py no-reset --top tmu_slice --port res_valid $(SLICE_BUILD)/synth.v $(CHECKS)/cases/no_reset.v
	if $(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --out $(CHECKS)/cases/no_reset $(CHECKS)/cases/no_reset.v > $(CHECKS)/cases/no_reset.log; then exit 1; fi
	grep -q '^UNKNOWN res_valid' $(CHECKS)/cases/no_reset.log
	$(FLOW_PYTHON) tests/cases/netlist_faults.py closed-gate --top tmu_slice $(SLICE_BUILD)/synth.v $(CHECKS)/cases/closed_gate.v
	if $(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --state $(COMM_STATE) --out $(CHECKS)/cases/closed_gate $(CHECKS)/cases/closed_gate.v > $(CHECKS)/cases/closed_gate.log; then exit 1; fi
	grep -q '^STATE [1-9][0-9]* of' $(CHECKS)/cases/closed_gate.log
	$(FLOW_PYTHON) tests/cases/spare_faults.py e1_3 $(SLICE_BUILD)/place.def $(CHECKS)/cases/spare_island.def
	if $(FLOW_PYTHON) scripts/check_floorplan.py --floorplan $(SLICE_BUILD)/floorplan.def \
		--placed $(CHECKS)/cases/spare_island.def --settings $(SLICE_BUILD)/place_settings.txt > $(CHECKS)/cases/spare_island.log; then exit 1; fi
	grep -q '^FAIL spare regions: .*east field 23 (expected 24)' $(CHECKS)/cases/spare_island.log
	if $(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_slice --spare-flops 65 --out $(CHECKS)/cases/spare_flops \
		$(CHECKS)/tmu_slice/place.v > $(CHECKS)/cases/spare_flops.log; then exit 1; fi
	grep -q '^64 spare flops in the netlist, 65 expected' $(CHECKS)/cases/spare_flops.log
	for fault in widen-channel shorten-band turn-slice move-pin; do \
		$(FLOW_PYTHON) tests/cases/top_floorplan_faults.py $$fault $(TOP_BUILD)/timing_eco/final.def $(CHECKS)/cases/top_$$fault.def || exit 1; \
		if $(FLOW_PYTHON) scripts/check_top_floorplan.py --def $(CHECKS)/cases/top_$$fault.def \
			--slice-lef $(SLICE_VIEWS)/tmu_slice.lef > $(CHECKS)/cases/top_$$fault.log; then exit 1; fi; \
	done

# the slice interface check fails on the top's tree with one slice port
# register read 80 ps late, and with the slice's mean read 35 ps late
INTERFACE_CASES := $(CHECKS)/cases/interfaces

.PHONY: interface-cases
interface-cases: $(TOP_BUILD)/cts.odb $(TOP_SLICE_CLOCK)
	for fault in late-register late-mean; do \
		$(FLOW_PYTHON) tests/cases/slice_clock_faults.py $$fault $(TOP_BUILD) $(INTERFACE_CASES)/$$fault || exit 1; \
	done
	INTERFACE_CASES=$(INTERFACE_CASES) $(TOP_RUN) -log $(INTERFACE_CASES)/cases.log tests/cases/slice_interfaces.tcl > /dev/null 2>&1; \
		status=$$?; grep '^INTERFACE CASE' $(INTERFACE_CASES)/cases.log; exit $$status

# flat timing of both levels from their sign-off runs, one session a mode and corner
FLAT_SLICE_RUN ?= build/signoff/tmu_slice
FLAT_TOP_RUN ?= build/signoff/tmu_top
FLAT_OUT ?= build/flat
export FLAT_SLICE_RUN FLAT_TOP_RUN FLAT_OUT

.PHONY: flat flat-synth
flat:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.summary $(FLAT_OUT)/summary.txt
	@status=0; for corner in SS FF; do for mode in func shift; do \
		log=$(FLAT_OUT)/$$mode.$$corner.log; \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner sta -threads 2 -no_init -no_splash -exit \
			scripts/flat_timing.tcl > $$log 2>&1 || status=1; \
		grep -h -e '^FLAT ' -e "^$$mode $$corner " $$log || echo "FLAT FAIL $$mode $$corner: no verdict, see $$log"; \
	done; done; \
	cat $(FLAT_OUT)/*.summary > $(FLAT_OUT)/summary.txt 2>/dev/null; exit $$status

# a trial of the script on the synthesized netlists, which never passes
flat-synth: slice-synth top-synth
	$(MAKE) flat FLAT_NO_SPEF=1 FLAT_OUT=build/flat/synth \
		FLAT_SLICE_NETLIST=build/tmu_slice/synth.v FLAT_TOP_NETLIST=build/tmu_top/synth.v

# whole sign-off
# Every level from its sources to GDS, the whole run of each configuration
# with --record, and the project's own checks on the final netlists and on
# each slice's TT extraction, for the frozen design and for the late change.
# make signoff runs them as one graph with -k and 5 jobs (or the -j given to
# make), so that a failed step stops only the steps that need it, and the
# target fails at the end. A step leaves its stamp in build/signoff only when
# it ends with status 0; removing build/signoff/*.done runs the sign-off steps
# again on the same databases.
#
# The stages keep their thread counts, since their results repeat only at a
# fixed count. Each whole run takes the cores left beside it, and its time
# goes with them (76 to 220 core-minutes in release 1.0). Schedule in hours
# of release 1.1's run (one make signoff at c697720), by file times:
#   0:00  slice synthesis to its final database, 8 threads, 19 GB in
#         routing; the top and the patched slice are synthesized beside it
#   2:51  slice whole run, 3 cores, to 3:23, beside the slice's views (to
#         2:54) and the late change's slice stage, 4 threads, 18 GB in
#         detailed route, which routes only with 20 GB free (it waited twice)
#   2:55  top flow to its timing ECO, 8 threads, 17 GB in detailed route,
#         to 3:34, then the top's whole run, 8 cores, to 4:10
#   4:04  ECO slice done, its views and the ECO top to 4:08, its whole run
#         to 4:18; flat timing of the frozen design to 4:29
#   4:18  ECO top whole run, 12 cores, to 4:57; flat timing of the changed
#         subsystem to 5:11, its scan shift and four-state to 5:16 (status 0)
SIGNOFF_JOBS ?= 5
SIGNOFF_RUNS := build/signoff
SLICE_FINAL_NETLIST := $(SIGNOFF_RUNS)/tmu_slice/layout/final.v
TOP_FINAL_NETLIST := $(SIGNOFF_RUNS)/tmu_top/layout/final.v
ECO_SLICE_FINAL_NETLIST := $(SIGNOFF_RUNS)/tmu_slice_eco/layout/final.v
ECO_TOP_FINAL_NETLIST := $(SIGNOFF_RUNS)/tmu_top_eco/layout/final.v

.PHONY: signoff signoff-frozen signoff-eco handoff
signoff:
	$(MAKE) --no-print-directory $(if $(filter -j%,$(MAKEFLAGS)),,-j $(SIGNOFF_JOBS)) -k signoff-eco signoff-frozen

signoff-frozen: $(SIGNOFF_RUNS)/tmu_slice.done $(SIGNOFF_RUNS)/tmu_top.done $(SIGNOFF_RUNS)/flat.done \
	$(SIGNOFF_RUNS)/four_state.done $(SIGNOFF_RUNS)/scan_shift.done $(SIGNOFF_RUNS)/clock_slew.done \
	slice-check slice-final-check top-check

signoff-eco: $(SIGNOFF_RUNS)/tmu_slice_eco.done $(SIGNOFF_RUNS)/tmu_top_eco.done $(SIGNOFF_RUNS)/flat_eco.done \
	$(SIGNOFF_RUNS)/eco_slice_checks.done $(SIGNOFF_RUNS)/eco_top_checks.done $(SIGNOFF_RUNS)/clock_slew_eco.done \
	eco-slice-check eco-top-check

# what a whole run reads besides its configuration and databases
SIGNOFF_SOURCES = $(wildcard rtl/*.sv tb/*.sv models/*.v constraints/*.sdc) design.json designs/tmu_slice.json \
	signoff/pending
ECO_SIGNOFF_SOURCES = $(ECO_SRC)/patched $(wildcard models/*.v constraints/*.sdc) signoff/pending

# whole runs
$(SIGNOFF_RUNS)/tmu_slice.done: signoff/tmu_slice.toml signoff/tmu_slice.limits.toml $(SIGNOFF_SOURCES) \
		$(SLICE_BUILD)/synth.v $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds
	signoff run signoff/tmu_slice.toml --record -j 3
	touch $@

# the top's run reads the slice's report (power, drc, levels)
$(SIGNOFF_RUNS)/tmu_top.done: signoff/tmu_top.toml signoff/tmu_top.limits.toml $(SIGNOFF_SOURCES) \
		$(TOP_BUILD)/synth.v $(TOP_ECO)/final.odb $(TOP_ECO)/final.gds $(TOP_VIEWS) $(SLICE_BUILD)/final.gds \
		$(SIGNOFF_RUNS)/tmu_slice.done
	signoff run signoff/tmu_top.toml --record -j 8
	touch $@

$(SIGNOFF_RUNS)/tmu_slice_eco.done: signoff/tmu_slice_eco.toml signoff/tmu_slice.limits.toml $(ECO_SIGNOFF_SOURCES) \
		$(ECO_SLICE)/synth.v $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.gds $(SLICE_BUILD)/final.odb
	signoff run signoff/tmu_slice_eco.toml --record -j 11
	touch $@

$(SIGNOFF_RUNS)/tmu_top_eco.done: signoff/tmu_top_eco.toml signoff/tmu_top.limits.toml $(ECO_SIGNOFF_SOURCES) \
		$(TOP_BUILD)/synth.v $(TOP_ECO)/final.def $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds \
		$(ECO_SLICE_VIEWS)/tmu_slice.lef $(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/tmu_slice_$(corner).lib) \
		$(ECO_SLICE)/final.gds $(SIGNOFF_RUNS)/tmu_slice_eco.done
	signoff run signoff/tmu_top_eco.toml --record -j 12
	touch $@

# flat timing
FLAT_INPUTS = scripts/flat_timing.tcl constraints/tmu_top_func.sdc constraints/tmu_top_shift.sdc

$(SIGNOFF_RUNS)/flat.done: $(SIGNOFF_RUNS)/tmu_slice.done $(SIGNOFF_RUNS)/tmu_top.done $(FLAT_INPUTS)
	$(MAKE) --no-print-directory flat
	touch $@

$(SIGNOFF_RUNS)/flat_eco.done: $(SIGNOFF_RUNS)/tmu_slice_eco.done $(SIGNOFF_RUNS)/tmu_top_eco.done $(FLAT_INPUTS)
	$(MAKE) --no-print-directory flat FLAT_SLICE_RUN=$(SIGNOFF_RUNS)/tmu_slice_eco FLAT_TOP_RUN=$(SIGNOFF_RUNS)/tmu_top_eco \
		FLAT_OUT=build/flat/eco
	touch $@

# scan shift and four-state simulations of the final netlists
$(SIGNOFF_RUNS)/scan_shift.done: $(SIGNOFF_RUNS)/tmu_slice.done $(SIGNOFF_RUNS)/tmu_top.done
	@status=0; $(call scan_shift,$(SLICE_FINAL_NETLIST),$(TOP_FINAL_NETLIST)) exit $$status
	touch $@

$(SIGNOFF_RUNS)/four_state.done: $(SLICE_BUILD)/synth.v $(TOP_BUILD)/synth.v $(SIGNOFF_RUNS)/tmu_slice.done \
		$(SIGNOFF_RUNS)/tmu_top.done
	@status=0; $(call four_state,$(SLICE_FINAL_NETLIST),$(TOP_FINAL_NETLIST)) exit $$status
	touch $@

# clock pin slew of every register and bank of a slice at TT, on its whole
# run's extraction; sign-off's own clocks check covers the registers only
CLOCK_SLEW = ARRIVAL_CORNER=TT openroad -threads 1 -no_init -no_splash -exit scripts/clock_arrival.tcl

$(SIGNOFF_RUNS)/clock_slew.done: $(SIGNOFF_RUNS)/tmu_slice.done scripts/clock_arrival.tcl
	@mkdir -p $(CHECKS)/clock_arrival
	ARRIVAL_DB=$(SLICE_BUILD)/final.odb ARRIVAL_SPEF=$(SIGNOFF_RUNS)/tmu_slice/parasitics/TT.spef \
		ARRIVAL_OUT=$(CHECKS)/clock_arrival/TT.txt $(CLOCK_SLEW) > $(CHECKS)/clock_arrival/TT.log 2>&1; \
		status=$$?; grep '^ARRIVAL ' $(CHECKS)/clock_arrival/TT.log; exit $$status
	touch $@

$(SIGNOFF_RUNS)/clock_slew_eco.done: $(SIGNOFF_RUNS)/tmu_slice_eco.done scripts/clock_arrival.tcl
	@mkdir -p $(ECO_CHECKS)/clock_arrival
	ARRIVAL_DB=$(ECO_SLICE)/final.odb ARRIVAL_SPEF=$(SIGNOFF_RUNS)/tmu_slice_eco/parasitics/TT.spef \
		ARRIVAL_OUT=$(ECO_CHECKS)/clock_arrival/TT.txt $(CLOCK_SLEW) > $(ECO_CHECKS)/clock_arrival/TT.log 2>&1; \
		status=$$?; grep '^ARRIVAL ' $(ECO_CHECKS)/clock_arrival/TT.log; exit $$status
	touch $@

# the clock slew check fails on the frozen slice's TT extraction with 20 fF
# more at one bank's write clock pin
CLOCK_SLEW_DB ?= $(SLICE_BUILD)/final.odb
CLOCK_SLEW_SPEF ?= $(SIGNOFF_RUNS)/tmu_slice/parasitics/TT.spef
BANK_CLOCK_PIN := u_bank_set.g_queue_bank[0].u_posted.u_macro/wclk

.PHONY: clock-slew-case
clock-slew-case: $(CLOCK_SLEW_DB) $(CLOCK_SLEW_SPEF)
	@mkdir -p $(CHECKS)/cases
	$(FLOW_PYTHON) tests/cases/spef_load.py --pin '$(BANK_CLOCK_PIN)' --farads 20e-15 $(CLOCK_SLEW_SPEF) \
		$(CHECKS)/cases/bank_clock.spef
	if ARRIVAL_DB=$(CLOCK_SLEW_DB) ARRIVAL_SPEF=$(CHECKS)/cases/bank_clock.spef ARRIVAL_OUT=$(CHECKS)/cases/bank_clock.txt \
		$(CLOCK_SLEW) > $(CHECKS)/cases/bank_clock.log 2>&1; then exit 1; fi
	grep -F ' ps $(BANK_CLOCK_PIN)' $(CHECKS)/cases/bank_clock.log | grep '^ARRIVAL OVER'
	grep '^ARRIVAL FAIL' $(CHECKS)/cases/bank_clock.log

$(SIGNOFF_RUNS)/eco_slice_checks.done: $(SIGNOFF_RUNS)/tmu_slice_eco.done $(ECO_SRC)/patched
	@status=0; $(call eco_scan_shift,$(ECO_SLICE_FINAL_NETLIST)) \
	$(call eco_four_state,$(ECO_SLICE_FINAL_NETLIST)) exit $$status
	touch $@

$(SIGNOFF_RUNS)/eco_top_checks.done: $(SIGNOFF_RUNS)/tmu_slice_eco.done $(SIGNOFF_RUNS)/tmu_top_eco.done
	@status=0; \
	$(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_top --spare-flops $(TOP_SPARE_FLOPS) \
		--out $(ECO_CHECKS)/scan_shift/tmu_top \
		$(ECO_TOP_FINAL_NETLIST) $(ECO_SLICE_FINAL_NETLIST) || status=1; \
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --state $(COMM_STATE) \
		--out $(ECO_CHECKS)/four_state/tmu_top $(ECO_TOP_FINAL_NETLIST) $(ECO_SLICE_FINAL_NETLIST) || status=1; \
	exit $$status
	touch $@

# hand-off views of the changed subsystem: the ECO slice's views, and the ECO
# top's layout with the netlist and parasitics of its whole sign-off run
HANDOFF := build/handoff
ECO_TOP_SIGNOFF := $(SIGNOFF_RUNS)/tmu_top_eco
handoff: $(SIGNOFF_RUNS)/tmu_top_eco.done $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS)/tmu_slice.lef \
		$(foreach corner,ss tt ff,$(ECO_SLICE_VIEWS)/tmu_slice_$(corner).lib) $(ECO_SLICE_VIEWS)/tmu_slice.v \
		$(ECO_SLICE_VIEWS)/tmu_slice.spef $(ECO_SLICE_VIEWS)/tmu_slice.sdc $(ECO_TOP)/final.gds
	$(FLOW_PYTHON) scripts/check_run_inputs.py $(ECO_TOP_SIGNOFF)/report.json $(ECO_TOP)/final.odb $(ECO_TOP)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/tmu_slice $(HANDOFF)/tmu_top
	cp $(ECO_SLICE)/final.gds $(HANDOFF)/tmu_slice/tmu_slice.gds
	cp $(ECO_SLICE_VIEWS)/tmu_slice.lef $(ECO_SLICE_VIEWS)/tmu_slice_ss.lib $(ECO_SLICE_VIEWS)/tmu_slice_tt.lib \
		$(ECO_SLICE_VIEWS)/tmu_slice_ff.lib $(ECO_SLICE_VIEWS)/tmu_slice.v $(ECO_SLICE_VIEWS)/tmu_slice.spef \
		$(ECO_SLICE_VIEWS)/tmu_slice.sdc $(HANDOFF)/tmu_slice/
	cp $(ECO_TOP)/final.gds $(HANDOFF)/tmu_top/tmu_top.gds
	cp $(ECO_TOP_SIGNOFF)/layout/final.v $(HANDOFF)/tmu_top/tmu_top.v
	for corner in SS TT FF; do \
		cp $(ECO_TOP_SIGNOFF)/parasitics/$$corner.spef $(HANDOFF)/tmu_top/tmu_top_$$corner.spef || exit 1; \
	done
	cp constraints/tmu_top_func.sdc constraints/tmu_top_shift.sdc constraints/tmu_top_slice.sdc $(HANDOFF)/tmu_top/
