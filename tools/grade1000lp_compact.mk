# THE 1 GHZ GRADE OF THE COMPACT DERIVATIVE (RELEASE 2.1)
# Release 2.0's RTL and bench, synthesized afresh at 1.000 ns and laid out on
# 2.0's die, pins and grid: a source copy and folder of its own, its own
# constraints, settings, configuration, hand-off folder and committed views,
# and detailed placement reading the spare stage's database.
FAST_DIR := $(BUILD_DIR)/grade1000lp_compact
FAST_LAYOUT := $(FAST_DIR)/layout
FAST_HANDOFF := $(BUILD_DIR)/handoff-2.1
FAST_CONFIG := signoff/moberly_rmc_1000lp_compact.toml
FAST_LIMITS := signoff/moberly_rmc_1000lp_compact.limits.toml
FAST_SETTINGS := flow/grade1000lp_compact.tcl
FAST_SETTING_INPUTS := $(COMPACT_SETTING_INPUTS) $(COMPACT_SETTINGS)
FAST_PATCHES := $(ECO2_PATCHES)
FAST_PERIOD := 1.0
fast_make = $(MAKE) --no-print-directory GRADE900_DIR=$(FAST_DIR) GRADE900_PATCHES="$(FAST_PATCHES)" \
	GRADE900_NEW_RTL=rtl/rmc_ram_clock_gates.sv GRADE900_SETTINGS=$(FAST_SETTINGS) \
	GRADE900_CONSTRAINTS=constraints/grade1000 GRADE900_SYNTH_SDC=constraints/grade1000/func.sdc \
	GRADE900_PERIOD=$(FAST_PERIOD) FLOW_GRADE_INPUTS="$(FAST_SETTING_INPUTS)" \
	DETAIL_PLACE_INPUT=$(FAST_LAYOUT)/5_spares.odb HANDOFF_SPARES=1 \
	GRADE900_HANDOFF=$(FAST_HANDOFF) GRADE900_CONFIG=$(FAST_CONFIG) \
	GRADE900_LAYOUT_CHECK=$(BUILD_DIR)/signoff/layout_check_1000lp_compact GRADE900_COMMITTED_VIEWS=views/2.1 \
	GRADE900_PICTURE=doc/layout_2_1.png GRADE900_GATED_CHECKS=check-sram-clocks

FAST_TARGETS := sources synth place layout views check-meeting equivalence \
	handoff layout-check update-views picture check-sram-clocks checks-broken enable-duty
.PHONY: $(addprefix fast-,$(FAST_TARGETS))
$(addprefix fast-,$(FAST_TARGETS)): fast-%:
	$(fast_make) grade900-$*

# One layout file by name (GOAL), for runs judged at placement or global
# route before the rest is made.
.PHONY: fast-goal
fast-goal:
	$(fast_make) grade900-goal GOAL=$(GOAL)

# PROFILE
# Setup endpoints at SS by path class at 1.000 ns, on a layout given by
# PROFILE_LAYOUT and PROFILE_DB (a placed database is timed on placement
# estimates), named PROFILE_NAME in the grade's profile folder.
.PHONY: fast-profile fast-hold-paths
fast-profile:
	$(fast_make) grade900-profile PROFILE_SDC=constraints/grade1000/func.sdc

fast-hold-paths:
	$(fast_make) grade900-hold-paths

# CENSUS
# The spare census of release 1.4 on the grade's placed, tree and final
# databases, or on its placed DEF alone.
fast_census_targets := fast-census fast-census-placed
$(fast_census_targets): spares_census_env = RESULTS_DIR=$(FAST_LAYOUT) FLOW_GRADE=$(FAST_SETTINGS) NUM_CORES=4
$(fast_census_targets): SPARES_CENSUS_DIR = $(FAST_DIR)/census

.PHONY: $(fast_census_targets)
fast-census:
	$(call spares_census,$(FAST_LAYOUT)/6_detail_place.odb,$(FAST_DIR)/census/detail_place.log)
	$(call spares_census,$(FAST_LAYOUT)/7_cts.odb,$(FAST_DIR)/census/cts.log)
	$(call spares_census,$(FAST_LAYOUT)/final.odb,$(FAST_DIR)/census/final.log)

fast-census-placed:
	$(call spares_census,$(FAST_LAYOUT)/place.def,$(FAST_DIR)/census/place.log)

# SATURATED COUNTERS
# The deposit run of release 1.5 on the grade's source copy at 1.000 ns.
.PHONY: fast-check-saturated
fast-check-saturated:
	$(MAKE) --no-print-directory eco2-check-saturated ECO2_DIR=$(FAST_DIR) ECO2_PERIOD=$(FAST_PERIOD) \
		ECO2_PATCHES="$(FAST_PATCHES)"

# WHOLE-RUN POWER
.PHONY: fast-power-whole-run
fast-power-whole-run: POWER_PROFILE_DIR := $(FAST_DIR)/profile
fast-power-whole-run:
	$(call whole_run_power,whole_run_2_1,$(FAST_CONFIG),$(FAST_LIMITS))

.PHONY: handoff-2.1
handoff-2.1: fast-handoff
