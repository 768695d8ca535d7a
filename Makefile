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

# SIGN-OFF
# Rebuilds every result from the committed files, then runs the sign-off
# command and the project's own checks. Both always run, and the target fails
# if either does.
SIGNOFF_DIR := $(BUILD_DIR)/signoff/moberly_rmc
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: layout
	status=0; \
	signoff run signoff/moberly_rmc.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_ROOT) $(LAYOUT_DIR)
