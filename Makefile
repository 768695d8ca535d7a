BUILD_DIR := build
STAGE := scripts/stage.sh

RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC := constraints/func.sdc constraints/functional.sdc constraints/boundary.sdc
SHIFT_SDC := constraints/shift.sdc constraints/boundary.sdc
SDC_HELPER := /opt/signoff/sdc.tcl

.PHONY: all clean FORCE
all: synth equivalence

include tools/synthesis.mk
include tools/layout.mk
include tools/checks.mk
include tools/handoff.mk
include tools/eco1.mk
include tools/grade900.mk
include tools/grade900lp.mk
include tools/grade900lp_spares.mk
include tools/grade900lp_eco2.mk
include tools/grade900lp_compact.mk
include tools/compact_checks.mk
include tools/spares_checks.mk
include tools/grade1000lp_compact.mk
include tools/fast_checks.mk
include tools/grade1000lp_eco3.mk
include tools/grade1000lp_eco4.mk

# SIGN-OFF
# Rebuilds release 1.0, the saturation ECO on top of it, the 900 MHz grade,
# its low-power grade, the spare-cell base, the restart ECO on it, the
# compact derivative, its 1 GHz grade and the marker admission and reset
# entry ECOs on that from the committed files, then runs the sign-off command
# on the ten configurations, at most three side by side, the project's own
# checks on the ten layouts with the census of the spares, the digest check
# of the released layouts and the drop-in check of the four grades' LEFs.
# SIGNOFF_CONFIGS narrows the sign-off runs to some configurations; the own
# checks always run in full. Every part always runs, and the target fails if
# any does.
# Each sign-off run's output is kept in build/signoff/NAME.log and its
# reports in SIGNOFF_OUT/NAME.
SIGNOFF_OUT ?= $(BUILD_DIR)/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
SIGNOFF_CHAIN_1 := moberly_rmc moberly_rmc_eco1 moberly_rmc_900lp_compact moberly_rmc_1000lp_eco4
SIGNOFF_CHAIN_2 := moberly_rmc_900 moberly_rmc_900lp moberly_rmc_1000lp_eco3
SIGNOFF_CHAIN_3 := moberly_rmc_900lp_spares moberly_rmc_900lp_eco2 moberly_rmc_1000lp_compact
SIGNOFF_CONFIGS ?= $(SIGNOFF_CHAIN_1) $(SIGNOFF_CHAIN_2) $(SIGNOFF_CHAIN_3)

# $(call signoff_run,CONFIGURATION NAME)
signoff_run = { signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(1) \
	> $(BUILD_DIR)/signoff/$(1).log 2>&1 || touch $(BUILD_DIR)/signoff/$(1).failed; \
	tail -n 1 $(BUILD_DIR)/signoff/$(1).log; }

# $(call signoff_chain,CONFIGURATION NAMES), the chosen ones one after another
signoff_chain = { true; $(foreach name,$(filter $(SIGNOFF_CONFIGS),$(1)),$(call signoff_run,$(name));) }

.PHONY: signoff
signoff: layout eco1-views grade900-views grade900lp-views spares-views eco2-views eco2-synth compact-views fast-views \
		eco3-views eco4-views
	mkdir -p $(BUILD_DIR)/signoff
	rm -f $(BUILD_DIR)/signoff/*.failed
	$(call signoff_chain,$(SIGNOFF_CHAIN_1)) & \
	$(call signoff_chain,$(SIGNOFF_CHAIN_2)) & \
	$(call signoff_chain,$(SIGNOFF_CHAIN_3)) & \
	wait
	status=0; \
	for name in $(SIGNOFF_CONFIGS); do \
		grep -q '^SIGNOFF PASS' $(BUILD_DIR)/signoff/$$name.log || status=1; \
		if [ -e $(BUILD_DIR)/signoff/$$name.failed ]; then status=1; fi; \
	done; \
	$(MAKE) checks || status=1; \
	$(MAKE) eco1-checks || status=1; \
	$(MAKE) grade900-checks || status=1; \
	$(MAKE) grade900lp-checks || status=1; \
	$(MAKE) spares-checks || status=1; \
	$(MAKE) spares-census || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) fast-checks || status=1; \
	$(MAKE) eco3-checks || status=1; \
	$(MAKE) eco4-checks || status=1; \
	$(MAKE) --no-print-directory check-digests || status=1; \
	$(MAKE) --no-print-directory check-lef || status=1; \
	exit $$status

# RELEASED LAYOUTS
# The rebuilt netlists, DEFs, SPEFs and GDS of the released layouts must have the
# digests of their release runs, so that a setting added for a later grade
# cannot move them unnoticed.
.PHONY: check-digests
check-digests:
	python3 scripts/check_digests.py runs/release_digests.txt

# DROP-IN LEF
# The four grades' abstracts against the committed 1.1 one: size, signal and
# supply pins, pin shapes, layers and obstructions.
.PHONY: check-lef
check-lef:
	status=0; \
	for grade in grade900 grade900lp grade900lp_spares grade900lp_eco2; do \
		python3 scripts/compare_lef.py views/1.1/moberly_rmc.lef $(BUILD_DIR)/$$grade/views/moberly_rmc.lef || status=1; \
	done; \
	exit $$status

# RELEASE
# Only a commit is released, so a working tree with changes to tracked files
# stops the target. Every result is removed and rebuilt, the hand-off sets of
# 1.0 to 2.3 are gathered and timed, and the sign-off runs with its release
# bars beside the own checks (SIGNOFF_CONFIGS as above). The faults check
# copies the project with its build folder once for each fault, four at a
# time, so the release
# keeps the sign-off reports (15 GB for the eight configurations in run 45) out of
# the checkout, in RELEASE_SIGNOFF_OUT.
RELEASE_SIGNOFF_OUT ?= $(abspath ..)/$(notdir $(CURDIR))-signoff
.PHONY: release
release:
	@if [ -n "$$(git status --porcelain --untracked-files=no)" ]; then \
		echo "release: the working tree differs from its commit" >&2; exit 1; fi
	$(MAKE) clean
	$(MAKE) layout
	$(MAKE) handoff-timing view-timing
	$(MAKE) eco1-handoff
	$(MAKE) grade900-handoff
	$(MAKE) grade900lp-handoff
	$(MAKE) spares-handoff
	$(MAKE) eco2-handoff
	$(MAKE) compact-handoff
	$(MAKE) fast-handoff
	$(MAKE) eco3-handoff
	$(MAKE) eco4-handoff
	$(MAKE) signoff SIGNOFF_FLAGS="--release $(SIGNOFF_FLAGS)" SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT)

# HAND-OFF SETS
# One target for each release: 1.0 in build/handoff, 1.1 in
# build/handoff-1.1, 1.2, the 900 MHz grade, in build/handoff-1.2 and 1.3,
# its low-power grade, in build/handoff-1.3, 1.4, the spare-cell base, in
# build/handoff-1.4, 1.5, the restart ECO on it, in build/handoff-1.5, and
# 2.0, the compact derivative, in build/handoff-2.0, 2.1, its 1 GHz grade,
# in build/handoff-2.1, 2.2, the marker admission ECO on 2.1, in
# build/handoff-2.2, and 2.3, the reset entry ECO on 2.2, in
# build/handoff-2.3 (the last four rules are with their grades').
# Each is gathered, timed in fresh sessions and its views compared with flat
# timing.
.PHONY: handoff-1.0 handoff-1.1 handoff-1.2 handoff-1.3 handoff-1.4 handoff-1.5
handoff-1.0: handoff-timing view-timing
handoff-1.1: eco1-handoff
handoff-1.2: grade900-handoff
handoff-1.3: grade900lp-handoff
handoff-1.4: spares-handoff
handoff-1.5: eco2-handoff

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

# VIEW TIMING
# The Liberty views against flat timing of the routed netlist, port by port
# at both corners, and the clock insertion of the routed netlist. They read
# the layout and views as they find them and never build one.
VIEW_TIMING_DIR ?= $(BUILD_DIR)/view_timing
VIEW_TIMING_THREADS ?= 4
view_timing_inputs = $(LAYOUT_DIR)/final.v $(foreach corner,ss ff,$(VIEWS_DIR)/moberly_rmc_$(corner).lib \
	$(VIEWS_DIR)/moberly_rmc_$(corner).spef)
view_timing_env = RESULTS_DIR=$(LAYOUT_DIR) VIEWS_DIR=$(VIEWS_DIR) COMPARE_DIR=$(VIEW_TIMING_DIR) \
	CONSTRAINTS_DIR=$(CONSTRAINTS_DIR)
view_timing_sta = $(STA) -no_init -no_splash -threads $(VIEW_TIMING_THREADS) -exit scripts/compare_views.tcl

# $(call view_timing_session,SIDE,CORNER,LOG,OTHER SETTINGS)
define view_timing_session
	env $(view_timing_env) COMPARE_SIDE=$(1) COMPARE_CORNER=$(2) $(4) $(view_timing_sta) > $(3) 2>&1 \
		|| { tail -n 20 $(3); echo "view-timing: $(1) $(2) failed, see $(3)" >&2; exit 1; }
endef

.PHONY: view-timing clock-insertion
view-timing:
	@for file in $(view_timing_inputs); do \
		if [ ! -f "$$file" ]; then echo "view-timing: $$file is missing" >&2; exit 1; fi; \
	done
	@rm -f $(addprefix $(VIEW_TIMING_DIR)/,flat_ss.txt flat_ff.txt view_ss.txt view_ff.txt budget_ss.txt budget_ff.txt differences.txt)
	@mkdir -p $(VIEW_TIMING_DIR)/logs
	@for corner in ss ff; do for side in flat view budget; do \
		$(call view_timing_session,$$side,$$corner,$(VIEW_TIMING_DIR)/logs/$${side}_$$corner.log); \
	done; done
	@env $(view_timing_env) COMPARE_SIDE=table $(view_timing_sta)

clock-insertion:
	@mkdir -p $(VIEW_TIMING_DIR)/logs
	@for mode in func shift; do for corner in ss ff; do \
		log=$(VIEW_TIMING_DIR)/logs/insertion_$${mode}_$$corner.log; \
		$(call view_timing_session,insertion,$$corner,$$log,COMPARE_MODE=$$mode); \
		grep '^insertion' $$log || { echo "clock-insertion: no result in $$log" >&2; exit 1; }; \
	done; done

clean:
	rm -rf $(SYNTH_DIR) $(EQUIVALENCE_ROOT) $(LAYOUT_DIR) $(VIEWS_DIR) $(CHECKS_DIR) \
		$(HANDOFF_DIR) $(HANDOFF_WORK) $(VIEW_TIMING_DIR) $(ECO1_DIR) $(ECO1_HANDOFF) $(GRADE900_DIR) $(GRADE900_HANDOFF) \
		$(GRADE900LP_DIR) $(GRADE900LP_HANDOFF) $(SPARES_DIR) $(SPARES_HANDOFF) $(COMPACT_DIR) $(COMPACT_HANDOFF) \
		$(FAST_DIR) $(FAST_HANDOFF) $(ECO3_DIR) $(ECO3_HANDOFF) $(ECO4_DIR) $(ECO4_HANDOFF)
