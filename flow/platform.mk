# M7 platform rule

PLATFORM_DIR ?= build/platform

# Build the cut platform from the installed kit
$(PLATFORM_DIR)/files.tcl: flow/platform.tcl
	tclsh flow/platform.tcl $(PLATFORM_DIR)

.PHONY: platform
platform: $(PLATFORM_DIR)/files.tcl

# The setup script writes the extraction rules with the rest of the platform
$(PLATFORM_DIR)/rcx_patterns.rules: $(PLATFORM_DIR)/files.tcl ;
