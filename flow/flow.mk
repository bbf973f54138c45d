# Layout flow: floorplan, macros, pins, power grid, placement and scan

LAYOUT_DIR ?= build/layout
PLATFORM_DIR ?= build/platform
NETLIST ?= build/synth/txg.v
FLOW_SDC ?= constraints/txg_flow.sdc
RTL_FILES ?= rtl/*.v

# Target density of global placement
# At 0.60, release 1.0's setting, the splitter's held entries of release 1.1 spread west over
# slice 1's last macro, and the wires back to the centre overflowed M6, the only layer across
# the macro (runs/eco-1.1.rst). Release 1.1.2's 7% more cells overflowed it again at 0.65 and
# 0.68; at 0.70 the centre's logic stays east of slice 1 (runs/signoff-1.1.2.rst).
PLACE_DENSITY ?= 0.70

# Split clock leaves at macros in the clock tree stage
# A leaf whose registers stand on both sides of a macro gets a second buffer. At a density of
# 0.65 two leaves ran round slice 1's last macro and broke the clock-pin slew limit at TT in
# run signoff-1.1 (runs/signoff-1.1.rst). Release 1.0 was built with 0.
CLOCK_LEAF_SPLIT ?= 1

# Feed clock gates from buffers of their own in the clock tree stage
# Each clock gate far from its driver also gets a second buffer of the driver's kind beside
# it. Two gates far from their branch buffers broke the clock-pin slew limit at TT in run
# eco-csp (runs/eco-1.1.rst). Release 1.0 was built with 0.
CLOCK_GATE_FEED ?= 1

# Straighten the clock trunk, and feed late port leaves one stage higher, in the clock tree stage
# The builder ran the trunk to slice 2 east, west and east again, and its long segments,
# routed with detours, clocked slice 2's completion input registers 48 ps after the mean at
# SS and 59 ps at FF in sign-off, against the port budget of 47.15 ps (run signoff-1.1.2b;
# runs/port-skew-1.1.2.rst). Release 1.1.2's layout of that run was built with 0.
CLOCK_TRUNK_STRAIGHTEN ?= 1

LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) \
	FLOW_SDC=$(FLOW_SDC) RTL_FILES='$(RTL_FILES)' PLACE_DENSITY=$(PLACE_DENSITY) \
	CLOCK_LEAF_SPLIT=$(CLOCK_LEAF_SPLIT)

# Inputs of each stage
LAYOUT_COMMON = flow/flow.mk flow/lib.tcl flow/txg/setup.tcl $(PLATFORM_DIR)/files.tcl $(FLOW_SDC)
FLOORPLAN_INPUTS = $(LAYOUT_COMMON) flow/txg/floorplan.tcl $(NETLIST)
MACROS_INPUTS = $(LAYOUT_COMMON) flow/txg/macros.tcl $(LAYOUT_DIR)/1_floorplan.odb
PINS_INPUTS = $(LAYOUT_COMMON) flow/txg/pins.tcl $(wildcard flow/txg/pins_*.txt) $(LAYOUT_DIR)/2_macros.odb
PDN_INPUTS = $(LAYOUT_COMMON) flow/txg/pdn.tcl $(LAYOUT_DIR)/3_pins.odb
PLACE_INPUTS = $(LAYOUT_COMMON) flow/txg/place.tcl flow/txg/scan_swap.tcl flow/txg/scan_stitch.tcl \
	$(wildcard $(RTL_FILES)) $(LAYOUT_DIR)/4_pdn.odb

.PHONY: layout layout-floorplan layout-macros layout-pins layout-pdn layout-place \
	layout-check layout-check-fails layout-picture layout-force

layout: layout-place
layout-floorplan: $(LAYOUT_DIR)/1_floorplan.odb
layout-macros: $(LAYOUT_DIR)/2_macros.odb
layout-pins: $(LAYOUT_DIR)/3_pins.odb
layout-pdn: $(LAYOUT_DIR)/4_pdn.odb
layout-place: $(LAYOUT_DIR)/5_place.odb

# Hash a stage's inputs and the command into its stamp
# The stamp is rewritten only when the hash changes, so a stage is redone when the
# content of its inputs changes, not their dates.
define layout_stamp
$(LAYOUT_DIR)/$(1).inputs: $(2) layout-force
	@mkdir -p $$(@D)
	@{ echo '$$(PNR) $$(LAYOUT_ENV)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "layout: inputs of $(1) changed"; fi
endef

$(eval $(call layout_stamp,1_floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call layout_stamp,2_macros,$(MACROS_INPUTS)))
$(eval $(call layout_stamp,3_pins,$(PINS_INPUTS)))
$(eval $(call layout_stamp,4_pdn,$(PDN_INPUTS)))
$(eval $(call layout_stamp,5_place,$(PLACE_INPUTS)))

layout-force:

# Run each stage in the router and keep its log
$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.inputs
	$(LAYOUT_ENV) $(PNR) flow/txg/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1 || { tail -20 $(LAYOUT_DIR)/1_floorplan.log; exit 1; }
	@grep '^layout:' $(LAYOUT_DIR)/1_floorplan.log

$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/2_macros.inputs
	$(LAYOUT_ENV) $(PNR) flow/txg/macros.tcl > $(LAYOUT_DIR)/2_macros.log 2>&1 || { tail -20 $(LAYOUT_DIR)/2_macros.log; exit 1; }
	@grep '^layout:' $(LAYOUT_DIR)/2_macros.log

$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/3_pins.inputs
	$(LAYOUT_ENV) $(PNR) flow/txg/pins.tcl > $(LAYOUT_DIR)/3_pins.log 2>&1 || { tail -20 $(LAYOUT_DIR)/3_pins.log; exit 1; }
	@grep '^layout:' $(LAYOUT_DIR)/3_pins.log

$(LAYOUT_DIR)/4_pdn.odb: $(LAYOUT_DIR)/4_pdn.inputs
	$(LAYOUT_ENV) $(PNR) flow/txg/pdn.tcl > $(LAYOUT_DIR)/4_pdn.log 2>&1 || { tail -20 $(LAYOUT_DIR)/4_pdn.log; exit 1; }
	@grep '^layout:' $(LAYOUT_DIR)/4_pdn.log

$(LAYOUT_DIR)/5_place.odb: $(LAYOUT_DIR)/5_place.inputs
	$(LAYOUT_ENV) $(PNR) flow/txg/place.tcl > $(LAYOUT_DIR)/5_place.log 2>&1 || { tail -20 $(LAYOUT_DIR)/5_place.log; exit 1; }
	@grep '^layout:\|^worst slack\|^tns' $(LAYOUT_DIR)/5_place.log

# The placement stage writes its DEF beside its database
$(LAYOUT_DIR)/5_place.def: $(LAYOUT_DIR)/5_place.odb ;

# Hold the placed design to the floorplan and scan targets
layout-check: $(LAYOUT_DIR)/5_place.odb
	$(LAYOUT_ENV) CHECK_STAGE=5_place $(PNR) checks/floorplan_check.tcl
	python3 checks/pin_doc.py

# Draw the placed design, then halve the picture so that it stays small
layout-picture: $(LAYOUT_DIR)/5_place.odb
	@mkdir -p doc/figures
	$(LAYOUT_ENV) PICTURE_STAGE=5_place PICTURE=$(LAYOUT_DIR)/5_place.png $(LAYOUT_VIEW) flow/txg/picture.tcl
	$(PYTHON_EXE) flow/shrink_picture.py $(LAYOUT_DIR)/5_place.png doc/figures/placed.png

# See the check fail on pin files that put slice 0's completion bytes over slice 1, on pin
# files that swap desc_valid and desc_ready, and on a pending list whose start_utilization
# row names another figure than the layout's (a bad input only while the starting
# utilization misses its target, as it does on this RTL)
layout-check-fails: $(LAYOUT_DIR)/5_place.odb
	@for case in floorplan_check_pins pins_swapped; do \
		if $(LAYOUT_ENV) CHECK_STAGE=5_place PIN_DIR=tests/cases/$$case $(PNR) checks/floorplan_check.tcl | grep '^FAIL'; then \
			echo "layout: the floorplan check failed on the pin files of $$case, as it must"; \
		else echo "layout: the floorplan check passed the pin files of $$case"; exit 1; fi; \
	done
	@if $(LAYOUT_ENV) CHECK_STAGE=5_place PENDING_FILE=tests/cases/pending_moved $(PNR) checks/floorplan_check.tcl | grep '^FAIL utilization'; then \
		echo "layout: the floorplan check failed on a pending row that names another figure, as it must"; \
	else echo "layout: the floorplan check took a pending row that names another figure"; exit 1; fi
	@if python3 checks/pin_doc.py tests/cases/pins_swapped | grep '^FAIL'; then \
		echo "layout: the pin table check failed on the swapped pin files, as it must"; \
	else echo "layout: the pin table check passed the swapped pin files"; exit 1; fi
