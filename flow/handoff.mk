# FINAL, GDS, VIEWS AND ECO
# Stages after detailed routing, included from the Makefile once the routed
# database exists.
PYTHON_EXE ?= python3
FINAL := $(OUT)/final
VIEWS := $(OUT)/views
RCX_RULES := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
ECO_EDITS ?=

# Final files of a routed database: FINAL_RUN(database, folder)
FINAL_RUN = FINAL_INPUT=$(1) FINAL_DIR=$(2) $(OPENROAD) -log $(2).log flow/final.tcl \
  && FINAL_MODE=func FINAL_DIR=$(2) $(OPENROAD) -log $(2).func_sdc.log flow/final_sdc.tcl \
  && FINAL_MODE=shift FINAL_DIR=$(2) $(OPENROAD) -log $(2).shift_sdc.log flow/final_sdc.tcl \
  && $(call CHECK_CELLS,$(2)/$(TOP).odb,$(2).cells.rpt) \
  && $(call CHECK_CELLS,$(2)/$(TOP).v,$(2).netlist_cells.rpt) \
  && $(call CHECK_VT,$(2)/$(TOP).odb,$(2).vt.rpt)
# GDS from a final folder: GDS_RUN(folder)
GDS_RUN = GDS_DEF=$(1)/$(TOP).def GDS_OUTPUT=$(1)/$(TOP).gds GDS_LOG=$(1).gds.log $(PYTHON_EXE) flow/gds.py

.PHONY: final gds views eco check-cases-handoff

# Leakage recovery on the routed database: flavour swaps chosen on the
# extraction, then applied to the routed database, with no new route.
.PHONY: leakage
leakage: $(OUT)/leakage.hash
$(OUT)/leakage.hash: $(OUT)/route_detail.hash flow/leakage.tcl flow/clock_edges.tcl flow/shift_timing.tcl flow/leakage_recovery.tcl flow/register_clock_trim.tcl flow/macro_clock_trim.tcl flow/setup_by_flavour.tcl $(RCX_RULES) $(SDC) $(COMMON)
	$(STAGE) leakage $@ $(OUT)/route_detail.odb $(filter-out $<,$^) -- sh -c 'LEAKAGE_STEP=choose $(OPENROAD) -log $(OUT)/leakage_choose.log flow/leakage.tcl && LEAKAGE_STEP=apply $(OPENROAD) -log $(OUT)/leakage_apply.log flow/leakage.tcl && $(call CHECK_CELLS,$(OUT)/leakage.odb,$(OUT)/leakage.cells.rpt) && $(call CHECK_VT,$(OUT)/leakage.odb,$(OUT)/leakage.vt.rpt)'

# The closing ECO round on the leakage stage's database and its extraction
# (flavour swaps keep every wire, so the extraction still holds): slew, setup
# and hold mended with small margins, then an incremental route of the
# touched nets, or no route where nothing changed (run eco-4).
eco: $(OUT)/eco.hash
$(OUT)/eco.hash: $(OUT)/leakage.hash flow/eco.sh flow/eco.tcl flow/eco_route.tcl flow/useful_skew.tcl flow/clock_edges.tcl flow/shift_timing.tcl flow/scan_repair.tcl flow/shift_hold.tcl $(SDC) $(COMMON) $(ECO_EDITS)
	$(STAGE) eco $@ $(OUT)/leakage.odb $(OUT)/leakage/$(TOP).spef $(filter-out $<,$^) -- sh -c 'ECO_INPUT=$(OUT)/leakage.odb ECO_SPEF=$(OUT)/leakage/$(TOP).spef ECO_EDITS=$(ECO_EDITS) ECO_OUTPUT=$(OUT)/eco.odb flow/eco.sh $(OUT)/eco.log && $(call CHECK_CELLS,$(OUT)/eco.odb,$(OUT)/eco.cells.rpt) && $(call CHECK_VT,$(OUT)/eco.odb,$(OUT)/eco.vt.rpt)'

# Setup by flavour on the ECO round's extraction, with no new route.
.PHONY: swap
swap: $(OUT)/swap.hash
$(OUT)/swap.hash: $(OUT)/eco.hash flow/setup_swap.tcl flow/clock_edges.tcl flow/shift_timing.tcl flow/net_names.tcl flow/final_clock_trim.tcl flow/setup_by_flavour.tcl $(RCX_RULES) $(SDC) $(COMMON)
	$(STAGE) swap $@ $(OUT)/eco.odb $(filter-out $<,$^) -- sh -c 'SWAP_STEP=choose $(OPENROAD) -log $(OUT)/swap_choose.log flow/setup_swap.tcl && SWAP_STEP=apply $(OPENROAD) -log $(OUT)/swap_apply.log flow/setup_swap.tcl && $(call CHECK_CELLS,$(OUT)/swap.odb,$(OUT)/swap.cells.rpt) && $(call CHECK_VT,$(OUT)/swap.odb,$(OUT)/swap.vt.rpt)'

final: $(OUT)/final.hash
$(OUT)/final.hash: $(OUT)/swap.hash flow/final.tcl flow/final_sdc.tcl flow/shift_timing.tcl $(RCX_RULES) $(SDC) $(COMMON)
	$(STAGE) final $@ $(OUT)/swap.odb $(filter-out $<,$^) -- sh -c '$(call FINAL_RUN,$(OUT)/swap.odb,$(FINAL))'

gds: $(OUT)/gds.hash
$(OUT)/gds.hash: $(OUT)/final.hash flow/gds.py
	$(STAGE) gds $@ $(FINAL)/$(TOP).def flow/gds.py -- sh -c '$(call GDS_RUN,$(FINAL))'

# The abstract and the copies from the database first; then each mode and
# corner in a session of its own, its Liberty pair (max and min library)
# written from the netlist and SPEF and then moved by the drive at the
# slice's pins; the last session checks the written views. The folder is
# cleared first, so that it holds only what these sessions write; the
# abstract, the four Liberty pairs and the four top constraints are the
# committed views.
VIEWS_RUN = VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_INPUT=$(FINAL) VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(OUT)/views_$(1)_$(2).log flow/views.tcl \
  && VIEWS_STEP=drive VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(OUT)/views_$(1)_$(2)_drive.log flow/views.tcl
views: $(OUT)/views.hash
$(OUT)/views.hash: $(OUT)/final.hash $(OUT)/gds.hash flow/views.tcl flow/shift_timing.tcl flow/slice_top.v constraints/func.sdc constraints/shift.sdc $(RCX_RULES) $(COMMON)
	$(STAGE) views $@ $(foreach name,odb v pwr.v spef gds func.sdc shift.sdc,$(FINAL)/$(TOP).$(name)) $(filter-out $(OUT)/final.hash $(OUT)/gds.hash,$^) -- sh -c 'rm -rf $(VIEWS) && VIEWS_STEP=abstract VIEWS_INPUT=$(FINAL) VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(OUT)/views_abstract.log flow/views.tcl && $(call VIEWS_RUN,func,SS) && $(call VIEWS_RUN,func,FF) && $(call VIEWS_RUN,shift,SS) && $(call VIEWS_RUN,shift,FF) && VIEWS_STEP=check VIEWS_DIR=$(VIEWS) $(OPENROAD) -log $(OUT)/views_check.log flow/views.tcl'

# Clock trunk figures of the final layout on its extraction: each trunk
# net's rule, capacitance, delays and slowest edge at SS and FF, and the
# trunk's routed length on each layer.
.PHONY: report-trunk
report-trunk: $(OUT)/final.hash
	TRUNK_DB=$(FINAL)/$(TOP).odb TRUNK_SPEF=$(FINAL)/$(TOP).spef TRUNK_CORNER=SS TRUNK_REPORT=$(OUT)/trunk_SS.tsv $(OPENROAD) flow/report_trunk.tcl
	TRUNK_DB=$(FINAL)/$(TOP).odb TRUNK_SPEF=$(FINAL)/$(TOP).spef TRUNK_CORNER=FF TRUNK_REPORT=$(OUT)/trunk_FF.tsv $(OPENROAD) flow/report_trunk.tcl
	python3 flow/trunk_layers.py $(FINAL)/$(TOP).def $(OUT)/trunk_SS.tsv

# Each check of these stages must fail once on its bad input.
CASES := $(OUT)/cases
check-cases-handoff: $(OUT)/place_detail.hash $(OUT)/final.hash $(OUT)/views.hash
	@mkdir -p $(CASES)/constraints
	@! FINAL_UNROUTED= FINAL_INPUT=$(OUT)/place_detail.odb FINAL_DIR=$(CASES)/final $(OPENROAD) -log $(CASES)/final_unrouted.log flow/final.tcl > /dev/null 2>&1 || { echo "final passed an unrouted database"; exit 1; }
	@grep -q "FLW-0102" $(CASES)/final_unrouted.log || { echo "final failed for another reason, see $(CASES)/final_unrouted.log"; exit 1; }
	@awk '/^VIAS /{print "VIAS 0 ;"; skip=1; next} /^END VIAS/{skip=0} !skip' $(FINAL)/$(TOP).def > $(CASES)/no_vias.def
	@! GDS_DEF=$(CASES)/no_vias.def GDS_OUTPUT=$(CASES)/no_vias.gds GDS_LOG=$(CASES)/no_vias.log $(PYTHON_EXE) flow/gds.py > /dev/null 2>&1 || { echo "gds passed a DEF whose vias are lost"; exit 1; }
	@grep -q "FAIL vias missing" $(CASES)/no_vias.log || { echo "gds failed for another reason, see $(CASES)/no_vias.log"; exit 1; }
	@grep -v "get_ports {clk ring_clk}" constraints/func.sdc > $(CASES)/constraints/func.sdc
	@! CONSTRAINTS_DIR=$(CASES)/constraints VIEWS_CORNER=SS VIEWS_INPUT=$(FINAL) VIEWS_DIR=$(CASES)/views $(OPENROAD) -log $(CASES)/views_driver.log flow/views.tcl > /dev/null 2>&1 || { echo "views passed func.sdc without the clock drivers"; exit 1; }
	@grep -q "FLW-0304" $(CASES)/views_driver.log || { echo "views failed for another reason, see $(CASES)/views_driver.log"; exit 1; }
	@rm -rf $(CASES)/views_1_0 && mkdir -p $(CASES)/views_1_0 && for name in $(VIEWS)/*; do ln -s "$$(realpath $$name)" $(CASES)/views_1_0/; done && rm $(CASES)/views_1_0/$(TOP)_SS_max.lib && cp tests/faults/views_1_0/$(TOP)_SS.lib $(CASES)/views_1_0/$(TOP)_SS_max.lib
	@! VIEWS_STEP=check VIEWS_DIR=$(CASES)/views_1_0 $(OPENROAD) -log $(CASES)/views_1_0.log flow/views.tcl > /dev/null 2>&1 || { echo "views check passed the 1.0 SS Liberty as the SS max library"; exit 1; }
	@grep -q "$(TOP)_SS_max.lib was not moved by the drive step" $(CASES)/views_1_0.log || { echo "views check failed for another reason, see $(CASES)/views_1_0.log"; exit 1; }
	@rm -rf $(CASES)/views_when && mkdir -p $(CASES)/views_when && for name in $(VIEWS)/*; do ln -s "$$(realpath $$name)" $(CASES)/views_when/; done && rm $(CASES)/views_when/$(TOP)_SS_min.lib
	@awk '!done && /timing_type : rising_edge;/ {sub(/timing_type.*/, "when : \"!scan_en\";", $$0); print; sub(/when.*/, "timing_type : rising_edge;", $$0); done = 1} {print}' $(VIEWS)/$(TOP)_SS_min.lib > $(CASES)/views_when/$(TOP)_SS_min.lib
	@! VIEWS_STEP=check VIEWS_DIR=$(CASES)/views_when $(OPENROAD) -log $(CASES)/views_when.log flow/views.tcl > /dev/null 2>&1 || { echo "views check passed a conditional timing group"; exit 1; }
	@grep -q "$(TOP)_SS_min.lib has conditional timing groups (1)" $(CASES)/views_when.log || { echo "views check failed for another reason, see $(CASES)/views_when.log"; exit 1; }
	@! ECO_INPUT=$(CASES)/no_such.odb $(OPENROAD) -log $(CASES)/eco_missing.log flow/eco.tcl > /dev/null 2>&1 || { echo "eco passed a missing database"; exit 1; }
	@grep -q "FLW-0401" $(CASES)/eco_missing.log || { echo "eco failed for another reason, see $(CASES)/eco_missing.log"; exit 1; }
	@! HIST_INPUT=$(FINAL)/$(TOP).odb HIST_SPEF=$(CASES)/no_such.spef $(OPENROAD) flow/clock_histogram.tcl > $(CASES)/histogram_missing.log 2>&1 || { echo "clock_histogram passed a missing SPEF"; exit 1; }
	@grep -q "clock_histogram: FAIL" $(CASES)/histogram_missing.log || { echo "clock_histogram failed for another reason, see $(CASES)/histogram_missing.log"; exit 1; }
	@echo "check-cases-handoff: every check failed on its bad input"

# The committed views come from the closing run's final folder: after a pass
# that changes the layout, this copies the built ones over them, and
# sign-off's rebuilt check compares the two on every run.
COMMITTED_VIEWS := $(TOP).lef $(foreach view,$(TOP) $(TOP)_shift,$(foreach corner,SS FF,$(view)_$(corner)_max.lib $(view)_$(corner)_min.lib $(view)_$(corner).sdc))
.PHONY: views-copy
views-copy: $(OUT)/views.hash
	@mkdir -p views
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
