# OWN CHECKS, ONE A TARGET
# Each runs one own check on the final folder as it stands, with no stage in
# front of it, so that a planted copy is judged as it was built and a missing
# file fails the check. FINAL_NAME=eco_final takes the ECO stage's folder.
.PHONY: own-check-cells own-check-vt own-check-floorplan own-check-clock-tree own-check-clock-edge own-check-scan own-check-power own-check-reset own-check-top

own-check-cells:
	$(call CHECK_CELLS,$(FINAL_ODB),$(OUT)/$(FINAL_NAME)_check.cells.rpt)

own-check-vt:
	$(call CHECK_VT,$(FINAL_ODB),$(OUT)/$(FINAL_NAME)_check.vt.rpt)

own-check-floorplan:
	CHECK_INPUT=$(FINAL_ODB) CHECK_CHAINS=1 CHECK_LEGAL=1 $(OPENROAD) flow/check_floorplan.tcl

own-check-clock-tree:
	CHECK_SPEF=$(OUT)/$(FINAL_NAME)/$(TOP).spef $(call CHECK_CLOCK_TREE,$(FINAL_ODB),$(OUT)/$(FINAL_NAME)_check.clock.rpt)

# Setup and hold with the clock ports driven from a BUFx4 to an ideal edge,
# and clk's insertion and skew at an ideal edge, which sign-off does not time
own-check-clock-edge:
	sh flow/check_clock_edge.sh $(FINAL_ODB) $(OUT)/$(FINAL_NAME)/$(TOP).spef

own-check-scan:
	@mkdir -p $(TMPDIR)
	flow/gatesim/scan_shift.sh $(FINAL_ODB) $(OUT)/scan_chains.rpt

own-check-power:
	@mkdir -p $(TMPDIR)
	flow/gatesim/power_ratio.sh --hold-read $(FINAL_ODB) $(OUT)/$(FINAL_NAME)/$(TOP).spef

own-check-reset:
	@mkdir -p $(TMPDIR)
	bash tests/reset_x/run.sh

# The one-slice top on the built views against flat timing of the block
own-check-top:
	sh tests/top/run.sh
