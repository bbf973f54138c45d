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

# Release 1.0's pin stage, which sign-off's frozen check compares the change with
# It holds the die, the core, the ports and their pin shapes, which later stages keep.
FROZEN_DEF := build/layout/3_pins.def

.PHONY: frozen-start
frozen-start: $(FROZEN_DEF)

# The pin stage writes its DEF beside its database.
$(FROZEN_DEF): FORCE
	$(MAKE) --no-print-directory RELEASE=1.0 DESIGN_JSON=design.json BENCH_OUT=build/bench build/layout/3_pins.odb
