# Release 1.1: the functional change of release 1.0, built from a patched copy of its sources
# RELEASE=1.0 builds the frozen release from rtl/ and tb/ as they are.

ECO_PATCH := eco/txg-1.1.patch
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src

# Apply the patch to a copy while the makefiles are read, so that every target sees the copy
# The copy is remade only when the patch or a source changes in content.
ECO_APPLIED := $(shell bash eco/apply.sh $(ECO_PATCH) $(ECO_SRC))
ifneq ($(ECO_APPLIED),ok)
$(error $(ECO_APPLIED))
endif

# Sources, builds and sign-off configuration of the change
DESIGN_JSON := eco/design.json
RTL_FILES := $(sort $(wildcard $(ECO_SRC)/rtl/*.v))
SYNTH_DIR := $(ECO_DIR)/synth
NETLIST := $(ECO_DIR)/synth/txg.v
LAYOUT_DIR := $(ECO_DIR)/layout
EQUIV_DIR := $(ECO_DIR)/equiv
HANDOFF_DIR := $(ECO_DIR)/handoff
BENCH_OUT := $(ECO_DIR)/bench
LATENCY_OUT := $(ECO_DIR)/latency
SIGNOFF_CONFIG := signoff/txg_eco.toml
SIGNOFF_OUT := $(ECO_DIR)/signoff
CHECK_ROOT := $(ECO_DIR)/checks
SIGNOFF_START := frozen-start

# Global placement packs release 1.1's logic to 65% rather than 60%
# At 60% the splitter's held entries spread west over slice 1's last macro, and the wires
# back to the centre overflowed M6, the only layer across the macro (runs/eco-1.1.rst).
PLACE_DENSITY := 0.65

# The clock tree stage splits each leaf whose registers stand on both sides of a macro
# At 0.65 two leaves ran round slice 1's last macro and broke the clock-pin slew limit at
# TT in run signoff-1.1 (runs/signoff-1.1.rst).
CLOCK_LEAF_SPLIT := 1

# The clock tree stage feeds each branch's clock gates from a buffer of their own, and each
# clock gate far from its driver from a second buffer of the driver's kind beside it
# Two gates far from their branch buffers broke the clock-pin slew limit at TT in run
# eco-csp (runs/eco-1.1.rst).
CLOCK_GATE_FEED := 1

# Release 1.0's pin stage, which sign-off's frozen check compares the change with
# It holds the die, the core, the ports and their pin shapes, which later stages keep.
FROZEN_DEF := build/layout/3_pins.def

.PHONY: frozen-start
frozen-start: $(FROZEN_DEF)

# The pin stage writes its DEF beside its database.
$(FROZEN_DEF): FORCE
	$(MAKE) --no-print-directory RELEASE=1.0 DESIGN_JSON=design.json BENCH_OUT=build/bench build/layout/3_pins.odb
