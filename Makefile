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
include tools/handoff.mk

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

# HAND-OFF TIMING
# A fresh timer session for each mode and corner reads the hand-off set and
# the kit's Liberty alone. A session that stops early prints no slack line and
# fails the table. The count of unconstrained endpoints is kept beside the
# slacks, since an endpoint that no clock reaches is left out of them.
STA ?= sta
HANDOFF_TIMING_DIR := $(HANDOFF_WORK)/timing

.PHONY: handoff-timing
handoff-timing: handoff
	@mkdir -p $(HANDOFF_TIMING_DIR)
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			$(STA) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sta.tcl \
			> $(HANDOFF_TIMING_DIR)/$${mode}_$$corner.log 2>&1 & \
	done; done; wait
	@failed=0; table=$(HANDOFF_TIMING_DIR)/slacks.txt; \
	printf '%-6s %-6s %10s %10s %13s\n' mode corner "setup ps" "hold ps" unconstrained > $$table; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		log=$(HANDOFF_TIMING_DIR)/$${mode}_$$corner.log; \
		untimed=$$(sed -n 's/^Warning: There are \([0-9]*\) unconstrained endpoints\.$$/\1/p' $$log); \
		line=$$(grep -h '^slacks ' $$log) \
			&& printf '%s %13s\n' "$${line#slacks }" "$${untimed:-0}" >> $$table \
			|| { echo "handoff-timing: no slacks in $$log" >&2; failed=1; }; \
	done; done; \
	cat $$table; exit $$failed

clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_ROOT) $(LAYOUT_DIR) $(VIEWS_DIR) $(CHECKS_DIR) \
		$(HANDOFF_DIR) $(HANDOFF_WORK)
