# Transmit gather translator build

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Tools, platform, layout stages and models
include tools/tools.mk
include flow/platform.mk
include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk
include checks/checks.mk
include model/model.mk

SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/txg.toml
SIGNOFF_OUT ?= build/signoff

# Design description and bench folder that the scripts read
DESIGN_JSON ?= design.json
BENCH_OUT ?= build/bench
LATENCY_OUT ?= build/latency
export DESIGN_JSON BENCH_OUT LATENCY_OUT
MUTANTS ?= mutants
# Extra options of the whole run: SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: help ci bench bench-directed line-rate-latency workload-plan function equiv-placed early signoff signoff-function power-sources check-fails

help:
	@echo "make ci         what CI runs: function checks, layout through placement, equivalence, early sign-off, floorplan check"
	@echo "make bench      the testbench runs on the RTL"
	@echo "make bench-directed  the directed runs that stand outside sign-off's bench"
	@echo "make line-rate-latency  the longest latencies that keep line rate in the short-packet cases (outside CI)"
	@echo "make workload-plan    the workload on the specification's mix, queues in turn and at random, seeds 1 to 40 (outside CI)"
	@echo "make synth      synthesis into build/synth"
	@echo "make layout     floorplan, macros, pins, power grid, placement and scan into build/layout"
	@echo "make equiv      equivalence of the last netlist with the RTL"
	@echo "make early      early sign-off of the placed layout"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make layout-final  clock tree, routing, ECO and GDS into build/layout"
	@echo "make own-checks    the project's own checks (scan shift, unknown outputs, SLVT share, grid tracks, GDS layers, outline, clock tree)"
	@echo "make handoff    the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, grid track share) into build/handoff"
	@echo "make signoff    the whole sign-off run, then the own checks (SIGNOFF_FLAGS=--record renews runs/signoff.csv)"

# Function checks of the sign-off command
# The configuration names the M7 platform's extraction rules, so the platform comes first.
function: $(PLATFORM_DIR)/files.tcl
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage$(if $(MUTANTS),$(comma)$(MUTANTS)) --out $(SIGNOFF_OUT)/function

comma := ,

# Testbench in both simulators
bench:
	bash checks/sim_bench.sh

# Directed runs outside sign-off's bench, in both simulators
bench-directed:
	BENCH_RANDOM_START=0 bash checks/sim_bench.sh +test=review12 +test=review13

# Longest ATS plus host latency that keeps line rate in each case of the short-packet run
line-rate-latency:
	bash checks/line_rate_latency.sh

# Workload on the specification's mix, with the queues in turn and drawn at random
workload-plan:
	bash checks/workload_plan.sh

# Equivalence of the placed netlist with the RTL
equiv-placed:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LAYOUT_DIR)/5_place.v

# Early sign-off of the placed design
early: $(LAYOUT_DIR)/5_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/5_place.def --out $(SIGNOFF_OUT)/early

# Supply sources for the static IR check
# The grid script writes the strap ends; the committed copy is what sign-off reads.
power-sources: $(LAYOUT_DIR)/4_pdn.odb
	@cmp -s $(LAYOUT_DIR)/power_sources.toml signoff/txg.sources.toml || { cp $(LAYOUT_DIR)/power_sources.toml signoff/txg.sources.toml; echo "power sources: signoff/txg.sources.toml updated, commit it"; }

# Continuous integration
ci:
	bash checks/ci.sh

# Whole sign-off
# The sign-off command judges the final layout, then the project's own checks cover the targets
# that it does not measure. Note that make runs a recipe line that names $(MAKE) even under -n,
# so the own checks are called through a variable, or make -n would start the whole run.
OWN_CHECKS_FINAL = $(MAKE) own-checks CHECK_STAGE=final
signoff: layout-final
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/txg; status=$$?; \
	$(OWN_CHECKS_FINAL) || status=1; exit $$status
