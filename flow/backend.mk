# Layout back end: clock tree, routing, ECO and GDS

# Constraints of the back end
# The functional file holds scan_en low. With scan_en free, repair spent its passes on the
# scan enable tree; the ECO stage lifts the case analysis for slew and capacitance alone, and
# the scan flip-flops' SI hold checks stay timed with scan_en low.
BACKEND_SDC ?= constraints/txg_func.sdc
BACKEND_ENV = LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SDC=$(BACKEND_SDC) CLOCK_LEAF_SPLIT=$(CLOCK_LEAF_SPLIT) \
	CLOCK_GATE_FEED=$(CLOCK_GATE_FEED) CLOCK_TRUNK_STRAIGHTEN=$(CLOCK_TRUNK_STRAIGHTEN)

# Cores of the detailed router
# The router runs eight threads, pinned to eight cores so that it shares the machine evenly.
ROUTE_CPUS ?= 0-7
ROUTE_TIME_LIMIT ?= 5400

# Inputs of each stage
BACKEND_COMMON = flow/backend.mk $(ROUTER_HOOKS) flow/lib.tcl flow/txg/setup.tcl flow/txg/repair.tcl $(PLATFORM_DIR)/files.tcl $(BACKEND_SDC)
CTS_INPUTS = $(BACKEND_COMMON) flow/txg/cts.tcl flow/txg/cts_hold.tcl flow/txg/port_clocks.tcl $(LAYOUT_DIR)/5_place.odb
ROUTE_INPUTS = $(BACKEND_COMMON) flow/txg/route.tcl $(LAYOUT_DIR)/6_cts.odb
ECO_INPUTS = $(BACKEND_COMMON) flow/txg/eco.tcl flow/txg/eco_limits.tcl $(LAYOUT_DIR)/7_route.odb
GDS_INPUTS = flow/backend.mk flow/txg/gds.py $(PLATFORM_DIR)/files.tcl $(LAYOUT_DIR)/8_eco.odb

.PHONY: layout-cts layout-route layout-eco layout-gds layout-final routed-picture

layout-cts: $(LAYOUT_DIR)/6_cts.odb
layout-route: $(LAYOUT_DIR)/7_route.odb
layout-eco: $(LAYOUT_DIR)/8_eco.odb
layout-gds: $(LAYOUT_DIR)/final.gds
layout-final: layout-gds

$(eval $(call layout_stamp,6_cts,$(CTS_INPUTS)))
$(eval $(call layout_stamp,7_route,$(ROUTE_INPUTS)))
$(eval $(call layout_stamp,8_eco,$(ECO_INPUTS)))
$(eval $(call layout_stamp,9_gds,$(GDS_INPUTS)))

# Build the clock tree and repair timing at both corners
$(LAYOUT_DIR)/6_cts.odb: $(LAYOUT_DIR)/6_cts.inputs
	$(BACKEND_ENV) $(PNR) flow/txg/cts.tcl > $(LAYOUT_DIR)/6_cts.log 2>&1 || { tail -20 $(LAYOUT_DIR)/6_cts.log; exit 1; }
	@grep '^layout:.*corner\|^layout: branch' $(LAYOUT_DIR)/6_cts.log

# Route on eight pinned cores; writes final.odb, final.def and final.v too
$(LAYOUT_DIR)/7_route.odb: $(LAYOUT_DIR)/7_route.inputs
	$(BACKEND_ENV) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) taskset -c $(ROUTE_CPUS) $(PNR) flow/txg/route.tcl \
		> $(LAYOUT_DIR)/7_route.log 2>&1 || { tail -20 $(LAYOUT_DIR)/7_route.log; exit 1; }
	@grep '^layout:' $(LAYOUT_DIR)/7_route.log

# Mend the last timing and routing violations on the routed database
$(LAYOUT_DIR)/8_eco.odb: $(LAYOUT_DIR)/8_eco.inputs
	$(BACKEND_ENV) ROUTE_TIME_LIMIT=$(ROUTE_TIME_LIMIT) taskset -c $(ROUTE_CPUS) $(PNR) flow/txg/eco.tcl \
		> $(LAYOUT_DIR)/8_eco.log 2>&1 || { tail -20 $(LAYOUT_DIR)/8_eco.log; exit 1; }
	@grep '^layout:' $(LAYOUT_DIR)/8_eco.log

# Merge the cells' layouts into the routed design
$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/9_gds.inputs
	LAYOUT_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/txg/gds.py \
		> $(LAYOUT_DIR)/9_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/9_gds.log; exit 1; }
	@grep '^gds:' $(LAYOUT_DIR)/9_gds.log

# Draw the routed design, then halve the picture so that it stays small
routed-picture: $(LAYOUT_DIR)/8_eco.odb
	@mkdir -p doc/figures
	$(BACKEND_ENV) PICTURE=$(LAYOUT_DIR)/final.png $(LAYOUT_VIEW) flow/txg/picture_routed.tcl
	$(PYTHON_EXE) flow/shrink_picture.py $(LAYOUT_DIR)/final.png doc/figures/routed.png
