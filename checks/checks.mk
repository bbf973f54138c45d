# Own checks: the targets that the sign-off command does not measure

CHECK_STAGE ?= final
LAYOUT_DIR ?= build/layout
PLATFORM_DIR ?= build/platform
PNR ?= $(ROUTER)
PYTHON_EXE ?= python3
CHECK_ROOT ?= build/checks
CHECK_OUT = $(CHECK_ROOT)/$(CHECK_STAGE)
CHECK_DB = $(LAYOUT_DIR)/$(CHECK_STAGE).odb
CHECK_CASES := tests/cases/own_checks
LAYER_MAP ?= $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
GRID_HANDOFF = $(HANDOFF_DIR)/grid_tracks.txt
LAYOUT_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) bash checks/layout_check.sh
OWN_CHECKS := scan-shift xcheck slvt-share grid-tracks gds-layers outline clock-tree route-rules

.PHONY: own-checks own-checks-fails $(addprefix check-,$(OWN_CHECKS))

# Run every check on one stage, all of them even after a failure
own-checks:
	@mkdir -p $(CHECK_OUT)
	@echo "own checks: stage $(CHECK_STAGE) in $(LAYOUT_DIR)"
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "own checks: $$check"; \
		if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-$$check CHECK_STAGE=$(CHECK_STAGE); then result=PASS; \
		else result=FAIL; failed="$$failed $$check"; fi; \
		printf '%-12s %s\n' $$check $$result >> $(CHECK_OUT)/summary.new; \
	done; \
	mv $(CHECK_OUT)/summary.new $(CHECK_OUT)/summary.txt; \
	echo "own checks: results for $(CHECK_STAGE)"; sed 's/^/  /' $(CHECK_OUT)/summary.txt; \
	if [ -n "$$failed" ]; then echo "own checks: failed:$$failed"; exit 1; fi; \
	echo "own checks: all passed"

# Shift a pattern through every scan chain of the netlist
check-scan-shift:
	PNR='$(PNR)' LAYOUT_DIR=$(LAYOUT_DIR) bash checks/scan_shift.sh $(CHECK_STAGE)

# Look for unknown control outputs after reset in the RTL
check-xcheck:
	bash checks/xcheck.sh

# Count SLVT cells
check-slvt-share:
	@CHECK_LAYOUT=$(CHECK_DB) $(LAYOUT_CHECK) slvt_share $(CHECK_OUT)/slvt_share.log $(PNR) checks/slvt_share.tcl

# Measure the grid's track share, and hand the final table off
check-grid-tracks:
	@CHECK_LAYOUT=$(CHECK_DB) GRID_TABLE=$(CHECK_OUT)/grid_tracks.txt \
		$(LAYOUT_CHECK) grid_tracks $(CHECK_OUT)/grid_tracks.log $(PNR) checks/grid_tracks.tcl; status=$$?; \
	if [ "$(CHECK_STAGE)" = final ] && [ -f $(CHECK_OUT)/grid_tracks.txt ]; then \
		mkdir -p $(dir $(GRID_HANDOFF)); cp $(CHECK_OUT)/grid_tracks.txt $(GRID_HANDOFF); \
		echo "grid tracks: hand-off table $(GRID_HANDOFF)"; fi; \
	exit $$status

# Look for removed layers in the GDS
check-gds-layers:
	@$(LAYOUT_CHECK) gds_layers $(CHECK_OUT)/gds_layers.log $(PYTHON_EXE) checks/gds_layers.py $(LAYOUT_DIR)/$(CHECK_STAGE).gds $(LAYER_MAP)

# Check the outline and the starting utilization of the floorplan
check-outline:
	@CHECK_LAYOUT=$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_CHECK) outline $(CHECK_OUT)/outline.log $(PNR) checks/outline.tcl

# Report clock skew and insertion delay
check-clock-tree:
	@CHECK_LAYOUT=$(CHECK_DB) $(LAYOUT_CHECK) clock_tree $(CHECK_OUT)/clock_tree.log $(PNR) checks/clock_tree.tcl

# Check the routed wires against the technology's rules
check-route-rules:
	@CHECK_LAYOUT=$(CHECK_DB) $(LAYOUT_CHECK) route_rules $(CHECK_OUT)/route_rules.log $(PNR) checks/route_rules.tcl

# See every check fail on its bad input
# The scan chain file states chain 3 one flip-flop short with the wrong polarity; the
# block stand-in leaves its payload valid without a reset; the small layouts have a square
# outline, mostly SLVT cells, a wide M5 strap, an M8 shape, a long clock branch and two
# overlapping wires. The pending list given to the outline check with the layout's own
# floorplan names another starting utilization than the layout's, which is a bad input
# only while that figure misses its target, as it does on this RTL.
own-checks-fails:
	@mkdir -p build/checks/cases
	@failed=""; \
	expect_fail() { name=$$1; item=$$2; shift 2; "$$@" > build/checks/cases/$$name.log 2>&1; \
		grep -E '^FAIL ' build/checks/cases/$$name.log | head -n 3; \
		if grep -q "^FAIL $$item " build/checks/cases/$$name.log; then \
		echo "own checks: $$name failed on its bad input at $$item, as it must"; \
		else echo "own checks: $$name did not fail at $$item"; failed="$$failed $$name"; fi; }; \
	expect_fail scan-shift scan_chain_3 env PNR='$(PNR)' LAYOUT_DIR=$(LAYOUT_DIR) bash checks/scan_shift.sh $(CHECK_STAGE) $(CHECK_CASES)/scan_chains_short.txt; \
	expect_fail xcheck xcheck_tx_tvalid bash checks/xcheck.sh $(CHECK_CASES)/xcheck_unreset_txg.v; \
	expect_fail slvt-share slvt_share env CHECK_LAYOUT=$(CHECK_CASES)/bad_block.def $(LAYOUT_CHECK) slvt_share build/checks/cases/slvt_share.tool.log $(PNR) checks/slvt_share.tcl; \
	expect_fail grid-tracks grid_M5 env CHECK_LAYOUT=$(CHECK_CASES)/bad_block.def GRID_TABLE=build/checks/cases/grid_tracks.txt \
		$(LAYOUT_CHECK) grid_tracks build/checks/cases/grid_tracks.tool.log $(PNR) checks/grid_tracks.tcl; \
	expect_fail gds-layers gds_no_M8 $(PYTHON_EXE) checks/gds_layers.py $(CHECK_CASES)/m8_strap.gds.txt $(LAYER_MAP); \
	expect_fail outline outline_aspect env CHECK_LAYOUT=$(CHECK_CASES)/bad_block.def $(LAYOUT_CHECK) outline build/checks/cases/outline.tool.log $(PNR) checks/outline.tcl; \
	expect_fail outline-listed start_utilization env CHECK_LAYOUT=$(LAYOUT_DIR)/1_floorplan.odb PENDING_FILE=tests/cases/pending_moved \
		$(LAYOUT_CHECK) outline build/checks/cases/outline_listed.tool.log $(PNR) checks/outline.tcl; \
	expect_fail clock-tree clock_skew_clk env CHECK_LAYOUT=$(CHECK_CASES)/long_clock_branch.def CHECK_SDC=$(CHECK_CASES)/long_clock_branch.sdc CHECK_CLOCKS=clk \
		$(LAYOUT_CHECK) clock_tree build/checks/cases/clock_tree.tool.log $(PNR) checks/clock_tree.tcl; \
	expect_fail route-rules route_rules env CHECK_LAYOUT=$(CHECK_CASES)/shorted_wires.def \
		$(LAYOUT_CHECK) route_rules build/checks/cases/route_rules.tool.log $(PNR) checks/route_rules.tcl; \
	if [ -n "$$failed" ]; then echo "own checks: passed a bad input:$$failed"; exit 1; fi; \
	echo "own checks: every check failed on its bad input"
