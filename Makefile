FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
THREADS ?= 8
LIB := build/lib
OUT := build/flow
TOP := fulvetta_fpe

export FLOW_HOME THREADS
export FLOW_DIR := flow
export LIB_DIR := $(LIB)
export OUT_DIR := $(OUT)
export CONSTRAINTS_DIR := constraints
# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp/fulvetta-flow
export TERM ?= xterm

OPENROAD := openroad -exit -no_init -no_splash
STAGE := flow/stage.sh
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)
COMMON := flow/common.tcl $(LIB)/approved.hash
SDC := constraints/func.sdc constraints/shift.sdc

# Banned-instance check and SLVT share after a stage: CHECK_CELLS(input,
# report), CHECK_VT(input, report)
CHECK_CELLS = CHECK_INPUT=$(1) CHECK_REPORT=$(2) $(OPENROAD) flow/check_cells.tcl
CHECK_VT = CHECK_INPUT=$(1) CHECK_REPORT=$(2) $(OPENROAD) flow/check_vt.tcl
# Global placement runs in full (two passes, timing-driven) or quick (one pass)
PLACE_EFFORT ?= full

.PHONY: all lib synth floorplan pdn place_global scan repair place image checks ci-flow check-cases rebuild clean-flow

all: gds views checks image

# APPROVED CELL LIST
lib: $(LIB)/approved.hash
$(LIB)/approved.hash: flow/approved_cells.py
	@mkdir -p $(LIB)
	$(STAGE) lib $@ flow/approved_cells.py -- python3 flow/approved_cells.py --out $(LIB)

# SYNTHESIS
synth: $(OUT)/synth.hash
$(OUT)/synth.hash: $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/fpe_clock_gate_icg.v $(LIB)/approved.hash
	@mkdir -p $(OUT)/synth $(TMPDIR)
	@test -n "$(RTL_FILES)" || { echo "synth: no sources in $(DESIGN_JSON)"; exit 1; }
	$(STAGE) synth $@ $^ -- sh -c 'DESIGN_JSON=$(DESIGN_JSON) OUT_DIR=$(OUT)/synth yosys -q -l $(OUT)/synth/synth.log -c flow/synth.tcl && $(call CHECK_CELLS,$(OUT)/synth/$(TOP).v,$(OUT)/synth/cells.rpt) && grep "Chip area" $(OUT)/synth/stat.rpt'

# FLOORPLAN, SCAN SWAP, POWER GRID
floorplan: $(OUT)/floorplan.hash
$(OUT)/floorplan.hash: $(OUT)/synth.hash $(OUT)/synth/$(TOP).v flow/floorplan.tcl $(COMMON)
	$(STAGE) floorplan $@ $(filter-out $<,$^) -- sh -c 'NETLIST=$(OUT)/synth/$(TOP).v $(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan.tcl && $(call CHECK_CELLS,$(OUT)/floorplan.odb,$(OUT)/floorplan.cells.rpt) && $(call CHECK_VT,$(OUT)/floorplan.odb,$(OUT)/floorplan.vt.rpt)'

$(OUT)/scan_swap.hash: $(OUT)/floorplan.hash flow/scan_swap.tcl $(COMMON)
	$(STAGE) scan_swap $@ $(OUT)/floorplan.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/scan_swap.log flow/scan_swap.tcl && $(call CHECK_CELLS,$(OUT)/scan_swap.odb,$(OUT)/scan_swap.cells.rpt) && $(call CHECK_VT,$(OUT)/scan_swap.odb,$(OUT)/scan_swap.vt.rpt)'

pdn: $(OUT)/pdn.hash
$(OUT)/pdn.hash: $(OUT)/scan_swap.hash flow/pdn.tcl $(COMMON)
	$(STAGE) pdn $@ $(OUT)/scan_swap.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/pdn.log flow/pdn.tcl && $(call CHECK_CELLS,$(OUT)/pdn.odb,$(OUT)/pdn.cells.rpt)'

# PLACEMENT
place_global: $(OUT)/place_global.hash
$(OUT)/place_global.hash: $(OUT)/pdn.hash flow/place_global.tcl $(SDC) $(COMMON)
	$(STAGE) place_global $@ $(OUT)/pdn.odb $(filter-out $<,$^) -- sh -c 'PLACE_EFFORT=$(PLACE_EFFORT) $(OPENROAD) -log $(OUT)/place_global.log flow/place_global.tcl && $(call CHECK_CELLS,$(OUT)/place_global.odb,$(OUT)/place_global.cells.rpt) && $(call CHECK_VT,$(OUT)/place_global.odb,$(OUT)/place_global.vt.rpt)'

scan: $(OUT)/scan_stitch.hash
$(OUT)/scan_stitch.hash: $(OUT)/place_global.hash flow/scan_stitch.tcl $(COMMON)
	$(STAGE) scan_stitch $@ $(OUT)/place_global.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/scan_stitch.log flow/scan_stitch.tcl && $(call CHECK_CELLS,$(OUT)/scan_stitch.odb,$(OUT)/scan_stitch.cells.rpt) && $(call CHECK_VT,$(OUT)/scan_stitch.odb,$(OUT)/scan_stitch.vt.rpt)'

repair: $(OUT)/repair.hash
$(OUT)/repair.hash: $(OUT)/scan_stitch.hash flow/repair.tcl flow/report_paths.tcl $(SDC) $(COMMON)
	$(STAGE) repair $@ $(OUT)/scan_stitch.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/repair.log flow/repair.tcl && $(call CHECK_CELLS,$(OUT)/repair.odb,$(OUT)/repair.cells.rpt) && $(call CHECK_VT,$(OUT)/repair.odb,$(OUT)/repair.vt.rpt)'

place: $(OUT)/place_detail.hash
$(OUT)/place_detail.hash: $(OUT)/repair.hash flow/place_detail.tcl flow/spare_cells.tcl flow/report_paths.tcl $(SDC) $(COMMON)
	$(STAGE) place_detail $@ $(OUT)/repair.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/place_detail.log flow/place_detail.tcl && $(call CHECK_CELLS,$(OUT)/place_detail.odb,$(OUT)/place_detail.cells.rpt) && $(call CHECK_VT,$(OUT)/place_detail.odb,$(OUT)/place_detail.vt.rpt)'

# LAYOUT PICTURE
image: $(OUT)/image.hash
$(OUT)/image.hash: $(OUT)/final.hash flow/layout_image.tcl
	$(STAGE) image $@ $(OUT)/final/$(TOP).odb flow/layout_image.tcl -- sh -c 'IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/layout_image.log flow/layout_image.tcl'

# CHECKS
# Constraints in both modes, the floorplan and scan targets, and the cell list
# on the latest database.
checks: $(OUT)/place_detail.hash
	CHECK_STAGE=place_detail CHECK_MODE=func $(OPENROAD) flow/check_constraints.tcl
	CHECK_STAGE=place_detail CHECK_MODE=shift $(OPENROAD) flow/check_constraints.tcl
	CHECK_INPUT=$(OUT)/place_detail.odb CHECK_CHAINS=1 CHECK_LEGAL=1 $(OPENROAD) flow/check_floorplan.tcl
	$(call CHECK_CELLS,$(OUT)/place_detail.odb,$(OUT)/place_detail.cells.rpt)
	$(call CHECK_VT,$(OUT)/place_detail.odb,$(OUT)/place_detail.vt.rpt)

# The flow through global placement and stitching, as CI runs it. Its checks
# need a placed and stitched netlist but no timing-driven placement, so CI
# places in one quick pass.
ci-flow: check-cases
	$(MAKE) PLACE_EFFORT=quick $(OUT)/scan_stitch.hash
	CHECK_STAGE=scan_stitch CHECK_MODE=func $(OPENROAD) flow/check_constraints.tcl
	CHECK_STAGE=scan_stitch CHECK_MODE=shift $(OPENROAD) flow/check_constraints.tcl
	CHECK_INPUT=$(OUT)/scan_stitch.odb CHECK_CHAINS=1 $(OPENROAD) flow/check_floorplan.tcl

# Each check must fail once on its bad input.
check-cases: $(LIB)/approved.hash $(OUT)/floorplan.hash
	@! $(call CHECK_CELLS,tests/cases/flow_banned_cell.v,/tmp/flow_banned_cell.rpt) || { echo "check_cells passed a banned cell"; exit 1; }
	@! CHECK_INPUT=tests/cases/flow_floorplan_bad.def CHECK_CHAINS=1 $(OPENROAD) flow/check_floorplan.tcl || { echo "check_floorplan passed a bad floorplan"; exit 1; }
	@! CHECK_SDC=tests/cases/flow_unmatched.sdc CHECK_STAGE=floorplan CHECK_MODE=func $(OPENROAD) flow/check_constraints.tcl || { echo "check_constraints passed a constraint that matches nothing"; exit 1; }
	@! CHECK_SDC=tests/cases/flow_unconstrained.sdc CHECK_STAGE=floorplan CHECK_MODE=func $(OPENROAD) flow/check_constraints.tcl || { echo "check_constraints passed unconstrained endpoints"; exit 1; }
	@! CHECK_INPUT=tests/cases/flow_slvt_heavy.def CHECK_REPORT=/tmp/flow_slvt_heavy.rpt $(OPENROAD) flow/check_vt.tcl || { echo "check_vt passed an SLVT share over the limit"; exit 1; }
	@! CONSTRAINTS_DIR=tests/cases CASE_MODE=flow_unmatched OUT_DIR=$(TMPDIR) $(OPENROAD) tests/cases/read_mode_range.tcl > /tmp/flow_read_mode_range.log 2>&1 || { echo "read_mode_range passed constraints without the clock ports' driving cell"; exit 1; }
	@grep -q "drives the clock ports 0 times" /tmp/flow_read_mode_range.log || { echo "read_mode_range failed for another reason, see /tmp/flow_read_mode_range.log"; exit 1; }
	@! python3 flow/trunk_layers.py tests/cases/flow_floorplan_bad.def tests/cases/flow_trunk_unrouted.tsv > /tmp/flow_trunk_unrouted.log 2>&1 || { echo "trunk_layers passed an unrouted trunk net"; exit 1; }
	@grep -q "1 unrouted" /tmp/flow_trunk_unrouted.log || { echo "trunk_layers failed for another reason, see /tmp/flow_trunk_unrouted.log"; exit 1; }
	@echo "check-cases: every check failed on its bad input"

# Every result again from the committed files
rebuild: clean-flow
	$(MAKE) all

clean-flow:
	rm -rf $(LIB) $(OUT)

# GATE-LEVEL CHECKS
# The routed database replaces the stitched one once it exists.
GATESIM_DB ?= $(OUT)/scan_stitch.odb

.PHONY: gatesim gatesim-scan gatesim-power gatesim-cases

gatesim: gatesim-scan gatesim-power

gatesim-scan: $(OUT)/scan_stitch.hash
	flow/gatesim/scan_shift.sh $(GATESIM_DB)

gatesim-power: $(OUT)/scan_stitch.hash
	flow/gatesim/power_ratio.sh --hold-read $(GATESIM_DB)

# Each gate-level check must fail once on its bad input.
gatesim-cases: $(OUT)/scan_stitch.hash
	@mkdir -p build/gatesim
	@! flow/gatesim/scan_shift.sh --defect $(GATESIM_DB) > build/gatesim/scan_defect.out 2>&1 || { echo "scan_shift passed a cut and a shortened chain"; exit 1; }
	@grep -q "^chain 3 .*FAIL" build/gatesim/scan_defect.out && grep -q "^chain 8 .*FAIL, shifts as" build/gatesim/scan_defect.out || { echo "scan_shift failed for another reason, see build/gatesim/scan_defect.out"; exit 1; }
	@! flow/gatesim/power_ratio.sh --limit 0.1 $(GATESIM_DB) > build/gatesim/power_limit.out 2>&1 || { echo "power_ratio passed a limit of 0.1%"; exit 1; }
	@grep -q "^POWER RATIO FAIL: standard-cell" build/gatesim/power_limit.out || { echo "power_ratio failed for another reason, see build/gatesim/power_limit.out"; exit 1; }
	@echo "gatesim-cases: every gate-level check failed on its bad input"

# MURPHI MODELS
# Outside CI. rumur comes from Debian's packages.
.PHONY: model-tools
model-tools:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }

model: model-tools
include model/murphi/model.mk

# PROOFS
# Outside CI (mutant 108's proof takes about 15 minutes): the scan enable's
# hold on the memories and clock gates, mutant 97 of sign-off's draw, which
# no port can show, and mutant 108 of the draw before the stash return
# changed. Each script also has a control run that must fail.
.PHONY: formal
formal:
	tests/formal/scan_memories.sh
	tests/formal/mutant97.sh
	tests/formal/mutant108.sh

# BENCH
.PHONY: bench
bench:
	bash tests/run_bench.sh
	bash tests/reset_x/run.sh

# CLOCK TREE
CHECK_CLOCK_TREE = CHECK_INPUT=$(1) CHECK_REPORT=$(2) $(OPENROAD) flow/check_clock_tree.tcl

.PHONY: cts check-cases-cts

cts: $(OUT)/cts.hash
# The insertion and skew check runs on the final layout with the other own
# checks, and on this stage's database by 'make check-clock-tree'.
$(OUT)/cts.hash: $(OUT)/place_detail.hash flow/cts.tcl flow/net_names.tcl flow/clock_trunk.tcl flow/clock_edges.tcl flow/shift_timing.tcl flow/scan_repair.tcl flow/clock_gate_split.tcl flow/clock_balance.tcl flow/scan_reorder.tcl flow/port_buffers.tcl $(SDC) $(COMMON)
	$(STAGE) cts $@ $(OUT)/place_detail.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/cts.log flow/cts.tcl && $(call CHECK_CELLS,$(OUT)/cts.odb,$(OUT)/cts.cells.rpt) && $(call CHECK_VT,$(OUT)/cts.odb,$(OUT)/cts.vt.rpt)'

.PHONY: check-clock-tree
check-clock-tree: $(OUT)/cts.hash
	$(call CHECK_CLOCK_TREE,$(OUT)/cts.odb,$(OUT)/cts.clock.rpt)

check-cases-cts: $(OUT)/cts.hash
	@! INSERTION_LIMIT_PS=1 $(call CHECK_CLOCK_TREE,$(OUT)/cts.odb,/tmp/flow_clock_limit.rpt) || { echo "check_clock_tree passed an insertion limit of 1 ps"; exit 1; }
	@grep -q "FAIL clk insertion over the limit" /tmp/flow_clock_limit.rpt || { echo "check_clock_tree failed for another reason"; exit 1; }
	@! $(call CHECK_CLOCK_TREE,$(OUT)/no_such.odb,/tmp/flow_clock_missing.rpt) || { echo "check_clock_tree passed a missing database"; exit 1; }
	@! CHECK_SPEF=$(OUT)/no_such.spef $(call CHECK_CLOCK_TREE,$(OUT)/cts.odb,/tmp/flow_clock_missing.rpt) || { echo "check_clock_tree passed a missing SPEF"; exit 1; }

# ROUTING
.PHONY: route_global route_detail route
route_global: $(OUT)/route_global.hash
$(OUT)/route_global.hash: $(OUT)/cts.hash flow/route_global.tcl flow/clock_edges.tcl flow/shift_timing.tcl flow/scan_repair.tcl flow/shift_hold.tcl $(SDC) $(COMMON)
	$(STAGE) route_global $@ $(OUT)/cts.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/route_global.log flow/route_global.tcl && $(call CHECK_CELLS,$(OUT)/route_global.odb,$(OUT)/route_global.cells.rpt) && $(call CHECK_VT,$(OUT)/route_global.odb,$(OUT)/route_global.vt.rpt)'

route: route_detail
route_detail: $(OUT)/route_detail.hash
$(OUT)/route_detail.hash: $(OUT)/route_global.hash flow/route_detail.tcl flow/clock_edges.tcl flow/shift_timing.tcl $(SDC) $(COMMON)
	$(STAGE) route_detail $@ $(OUT)/route_global.odb $(filter-out $<,$^) -- sh -c '$(OPENROAD) -log $(OUT)/route_detail.log flow/route_detail.tcl && $(call CHECK_CELLS,$(OUT)/route_detail.odb,$(OUT)/route_detail.cells.rpt) && $(call CHECK_VT,$(OUT)/route_detail.odb,$(OUT)/route_detail.vt.rpt)'

include flow/handoff.mk
include flow/own_checks.mk

# SIGN-OFF
# Every result from the committed files to GDS and the hand-off views, the
# sign-off command in full, then the project's own checks on the final
# layout. It takes hours and runs outside CI. The command's verdict is the
# sign-off; the own checks each print PASS or FAIL, and every one runs even
# when an earlier one fails.
SIGNOFF_OUT := build/signoff/full
FINAL_NAME ?= final
FINAL_ODB := $(OUT)/$(FINAL_NAME)/$(TOP).odb

# The command refuses --record with --release ("CI and releases compare
# figures with the record; write it in a run of your own", run full-11), so
# a release records first, commits the record, and then runs RELEASE=1. The
# target fails unless the verdict is SIGNOFF PASS and every own check passes.
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error RECORD=1 and RELEASE=1 in one run: signoff refuses to record in a release run; run RECORD=1, commit runs/signoff.csv, then RELEASE=1)
endif

.PHONY: signoff own-checks
signoff: gds views
	signoff run signoff/$(TOP).toml -j $(THREADS) --out $(SIGNOFF_OUT) $(if $(RECORD),--record) $(if $(RELEASE),--release) | tee build/signoff_full.log; \
	  $(MAKE) own-checks; own=$$?; \
	  tail -1 build/signoff_full.log; \
	  tail -1 build/signoff_full.log | grep -q '^SIGNOFF PASS' && test $$own -eq 0

own-checks: $(OUT)/$(FINAL_NAME).hash
	@failed=0; \
	for check in \
	  "$(call CHECK_CELLS,$(FINAL_ODB),$(OUT)/$(FINAL_NAME)_check.cells.rpt)" \
	  "$(call CHECK_VT,$(FINAL_ODB),$(OUT)/$(FINAL_NAME)_check.vt.rpt)" \
	  "CHECK_INPUT=$(FINAL_ODB) CHECK_CHAINS=1 CHECK_LEGAL=1 $(OPENROAD) flow/check_floorplan.tcl" \
	  "CHECK_SPEF=$(OUT)/$(FINAL_NAME)/$(TOP).spef $(call CHECK_CLOCK_TREE,$(FINAL_ODB),$(OUT)/$(FINAL_NAME)_check.clock.rpt)" \
	  "sh flow/check_clock_edge.sh $(FINAL_ODB) $(OUT)/$(FINAL_NAME)/$(TOP).spef" \
	  "flow/gatesim/scan_shift.sh $(FINAL_ODB) $(OUT)/scan_chains.rpt" \
	  "flow/gatesim/power_ratio.sh --hold-read $(FINAL_ODB) $(OUT)/$(FINAL_NAME)/$(TOP).spef" \
	  "bash tests/reset_x/run.sh" \
	  "sh tests/top/run.sh"; do \
	  if sh -c "$$check" > build/own_check.log 2>&1; then echo "PASS $$check"; else echo "FAIL $$check"; tail -5 build/own_check.log; failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$failed failed"; test $$failed -eq 0
