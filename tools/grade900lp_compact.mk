# THE COMPACT DERIVATIVE (RELEASE 2.0)
# Release 1.5's RTL and bench, synthesized afresh and laid out on a smaller
# die with the grade's rules: a source copy and folder of its own, its own
# settings, configuration, hand-off folder and committed views, and detailed
# placement reading the spare stage's database.
COMPACT_DIR := $(BUILD_DIR)/grade900lp_compact
COMPACT_LAYOUT := $(COMPACT_DIR)/layout
COMPACT_HANDOFF := $(BUILD_DIR)/handoff-2.0
COMPACT_CONFIG := signoff/moberly_rmc_900lp_compact.toml
COMPACT_SETTINGS := flow/grade900lp_compact.tcl
COMPACT_SETTING_INPUTS := flow/grade900.tcl flow/grade900lp.tcl flow/grade900lp_spares.tcl flow/clock_places.tcl \
	flow/row_end_straps.tcl
compact_make = $(MAKE) --no-print-directory GRADE900_DIR=$(COMPACT_DIR) GRADE900_PATCHES="$(ECO2_PATCHES)" \
	GRADE900_NEW_RTL=rtl/rmc_ram_clock_gates.sv GRADE900_SETTINGS=$(COMPACT_SETTINGS) \
	FLOW_GRADE_INPUTS="$(COMPACT_SETTING_INPUTS)" \
	DETAIL_PLACE_INPUT=$(COMPACT_LAYOUT)/5_spares.odb HANDOFF_SPARES=1 \
	GRADE900_HANDOFF=$(COMPACT_HANDOFF) GRADE900_CONFIG=$(COMPACT_CONFIG) \
	GRADE900_LAYOUT_CHECK=$(BUILD_DIR)/signoff/layout_check_900lp_compact GRADE900_COMMITTED_VIEWS=views/2.0 \
	GRADE900_PICTURE=doc/layout_2_0.png GRADE900_GATED_CHECKS=check-sram-clocks

# The floorplan check holds 2.0 to its own outline and to the pin order of
# release 1.5's abstract, which sign-off holds equal to 1.5's final layout.
COMPACT_PIN_ORDER := views/1.5/moberly_rmc.lef
compact_floorplan = FLOORPLAN_TARGETS=compact PIN_ORDER_REFERENCE=$(COMPACT_PIN_ORDER)

COMPACT_TARGETS := sources synth place layout views check-meeting equivalence \
	handoff layout-check update-views picture check-sram-clocks checks-broken
.PHONY: $(addprefix compact-,$(COMPACT_TARGETS))
$(addprefix compact-,$(COMPACT_TARGETS)): compact-%:
	$(compact_make) grade900-$*

.PHONY: compact-check-floorplan
compact-check-floorplan:
	$(compact_make) $(compact_floorplan) grade900-check-floorplan

# One layout file by name (GOAL), for runs judged at placement or global
# route before the rest is made.
.PHONY: compact-goal
compact-goal:
	$(compact_make) grade900-goal GOAL=$(GOAL)

# CENSUS
# The spare census of release 1.4, by its own rule, on the derivative's
# placed, tree and final databases, or on its placed DEF alone.
compact_census_targets := compact-census compact-census-placed
$(compact_census_targets): spares_census_env = RESULTS_DIR=$(COMPACT_LAYOUT) FLOW_GRADE=$(COMPACT_SETTINGS) NUM_CORES=4
$(compact_census_targets): SPARES_CENSUS_DIR = $(COMPACT_DIR)/census

.PHONY: $(compact_census_targets)
compact-census:
	$(call spares_census,$(COMPACT_LAYOUT)/6_detail_place.odb,$(COMPACT_DIR)/census/detail_place.log)
	$(call spares_census,$(COMPACT_LAYOUT)/7_cts.odb,$(COMPACT_DIR)/census/cts.log)
	$(call spares_census,$(COMPACT_LAYOUT)/final.odb,$(COMPACT_DIR)/census/final.log)

compact-census-placed:
	$(call spares_census,$(COMPACT_LAYOUT)/place.def,$(COMPACT_DIR)/census/place.log)

# SATURATED COUNTERS
# The deposit run of release 1.5 on the derivative's source copy.
.PHONY: compact-check-saturated
compact-check-saturated:
	$(MAKE) --no-print-directory eco2-check-saturated ECO2_DIR=$(COMPACT_DIR)

# WHOLE-RUN POWER
.PHONY: compact-power-whole-run
compact-power-whole-run: POWER_PROFILE_DIR := $(COMPACT_DIR)/profile
compact-power-whole-run:
	$(call whole_run_power,whole_run_2_0,$(COMPACT_CONFIG),signoff/moberly_rmc_900lp_compact.limits.toml)

.PHONY: handoff-2.0
handoff-2.0: compact-handoff

# OWN CHECKS
# The floorplan check with 2.0's targets on the routed DEF, the meeting
# check, the saturated counters, the SRAM clock edges on the patched RTL and
# the routed netlist, the census, then the scan shift, four-state reset,
# SLVT share and clock checks of release 1.0 on 2.0's layout.
.PHONY: compact-checks
compact-checks:
	@status=0; mkdir -p $(COMPACT_DIR)/checks; \
	$(call check_step,compact-check-floorplan,$(COMPACT_DIR)/check-floorplan.log,\
		$(MAKE) --no-print-directory compact-check-floorplan PLACED_DEF=$(COMPACT_LAYOUT)/final.def) \
	$(call check_step,compact-check-meeting,$(COMPACT_DIR)/check-meeting.log,\
		$(MAKE) --no-print-directory compact-check-meeting) \
	$(call check_step,compact-check-saturated,$(COMPACT_DIR)/checks/check-saturated.log,\
		$(MAKE) --no-print-directory compact-check-saturated) \
	$(call check_step,compact-check-sram-clocks,$(COMPACT_DIR)/checks/check-sram-clocks.log,\
		$(MAKE) --no-print-directory compact-check-sram-clocks) \
	$(call check_step,compact-census,$(COMPACT_DIR)/checks/census.log,$(MAKE) --no-print-directory compact-census) \
	$(compact_make) grade900-own-checks || status=1; \
	exit $$status
