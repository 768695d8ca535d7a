BUILD_DIR := build
STAGE := scripts/stage.sh

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc constraints/boundary.sdc
SHIFT_SDC := constraints/shift.sdc constraints/boundary.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: all clean FORCE
all: synth equivalence

include tools/synthesis.mk
include tools/layout.mk
include tools/checks.mk

clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_ROOT) $(LAYOUT_DIR)
