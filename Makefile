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

.PHONY: scan-check four-state check-cases top-check

# floorplan targets of the routed top
top-check: $(TOP_BUILD)/timing_eco/final.def
	$(FLOW_PYTHON) scripts/check_top_floorplan.py --def $(TOP_BUILD)/timing_eco/final.def --slice-lef $(SLICE_VIEWS)/tmu_slice.lef

# the stitched netlist of a placed database
$(CHECKS)/%/place.v: build/%/place.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DB=$< NETLIST_OUT=$@ openroad -threads 1 -no_init -no_splash -exit -log $(@D)/write_netlist.log scripts/write_netlist.tcl

scan-check: $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	$(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_slice --out $(CHECKS)/scan_shift/tmu_slice $(SLICE_CHECK_NETLIST)
	$(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_top --out $(CHECKS)/scan_shift/tmu_top $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST)

four-state: $(SLICE_BUILD)/synth.v $(TOP_BUILD)/synth.v $(SLICE_CHECK_NETLIST) $(TOP_CHECK_NETLIST)
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --rtl $(SLICE_JSON) --out $(CHECKS)/four_state/slice_rtl
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --rtl $(TOP_JSON) --out $(CHECKS)/four_state/top_rtl
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --state $(COMM_STATE) --out $(CHECKS)/four_state/slice_synth $(SLICE_BUILD)/synth.v
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --state $(COMM_STATE) --out $(CHECKS)/four_state/top_synth $(TOP_BUILD)/synth.v $(SLICE_BUILD)/synth.v
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_slice --state $(COMM_STATE) --out $(CHECKS)/four_state/slice $(SLICE_CHECK_NETLIST)
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --state $(COMM_STATE) --out $(CHECKS)/four_state/top $(TOP_CHECK_NETLIST) $(SLICE_CHECK_NETLIST)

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
	for fault in widen-channel shorten-band turn-slice move-pin; do \
		$(FLOW_PYTHON) tests/cases/top_floorplan_faults.py $$fault $(TOP_BUILD)/timing_eco/final.def $(CHECKS)/cases/top_$$fault.def || exit 1; \
		if $(FLOW_PYTHON) scripts/check_top_floorplan.py --def $(CHECKS)/cases/top_$$fault.def \
			--slice-lef $(SLICE_VIEWS)/tmu_slice.lef > $(CHECKS)/cases/top_$$fault.log; then exit 1; fi; \
	done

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

# every level from its sources to GDS, the whole sign-off of each level, then
# the project's own checks on the final netlists; then the late change: the
# ECO slice on the frozen slice, the ECO top on the frozen top, the whole
# sign-off of both, flat timing of the changed subsystem and the scan shift
# and four-state simulations of its netlists. Each step runs, and the target
# fails if any of them failed.
SLICE_FINAL_NETLIST := build/signoff/tmu_slice/layout/final.v
TOP_FINAL_NETLIST := build/signoff/tmu_top/layout/final.v
ECO_SLICE_FINAL_NETLIST := build/signoff/tmu_slice_eco/layout/final.v
ECO_TOP_FINAL_NETLIST := build/signoff/tmu_top_eco/layout/final.v

.PHONY: signoff signoff-frozen signoff-eco handoff
signoff:
	@status=0; \
	$(MAKE) signoff-frozen || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

signoff-frozen:
	$(MAKE) slice-final slice-views top-final top-timing-eco
	@status=0; \
	signoff run signoff/tmu_slice.toml --record -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/tmu_top.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) flat || status=1; \
	$(MAKE) four-state scan-check SLICE_CHECK_NETLIST=$(SLICE_FINAL_NETLIST) TOP_CHECK_NETLIST=$(TOP_FINAL_NETLIST) || status=1; \
	$(MAKE) slice-check top-check || status=1; \
	exit $$status

signoff-eco:
	$(MAKE) eco-sources eco-slice
	@status=0; \
	signoff run signoff/tmu_slice_eco.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) eco-top || status=1; \
	signoff run signoff/tmu_top_eco.toml --record -j $(SIGNOFF_CORES) || status=1; \
	$(MAKE) flat FLAT_SLICE_RUN=build/signoff/tmu_slice_eco FLAT_TOP_RUN=build/signoff/tmu_top_eco \
		FLAT_OUT=build/flat/eco || status=1; \
	$(MAKE) eco-scan-shift eco-four-state ECO_CHECK_NETLIST=$(ECO_SLICE_FINAL_NETLIST) || status=1; \
	$(FLOW_PYTHON) scripts/scan_shift/scan_shift.py --top tmu_top --out $(ECO_CHECKS)/scan_shift/tmu_top \
		$(ECO_TOP_FINAL_NETLIST) $(ECO_SLICE_FINAL_NETLIST) || status=1; \
	$(FLOW_PYTHON) scripts/four_state/four_state.py --top tmu_top --state $(COMM_STATE) \
		--out $(ECO_CHECKS)/four_state/tmu_top $(ECO_TOP_FINAL_NETLIST) $(ECO_SLICE_FINAL_NETLIST) || status=1; \
	exit $$status

# hand-off views of the changed subsystem: the ECO slice's views, and the ECO
# top's layout with the netlist and parasitics of its whole sign-off run
HANDOFF := build/handoff
ECO_TOP_SIGNOFF := build/signoff/tmu_top_eco
handoff: eco-slice eco-top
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
