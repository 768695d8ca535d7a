# THE SPARE-CELL BASE OF THE LOW-POWER GRADE (RELEASE 1.4)
# Release 1.3 laid out again with islands of spare cells. The grade's rules
# run with a source copy and folder of its own, the low-power grade's
# patches, its own settings, configuration, hand-off folder and committed
# views, and detailed placement reading the spare stage's database.
SPARES_DIR := $(BUILD_DIR)/grade900lp_spares
SPARES_LAYOUT := $(SPARES_DIR)/layout
SPARES_HANDOFF := $(BUILD_DIR)/handoff-1.4
SPARES_CONFIG := signoff/moberly_rmc_900lp_spares.toml
spares_make = $(MAKE) --no-print-directory GRADE900_DIR=$(SPARES_DIR) \
	GRADE900_PATCHES="eco/rtl.patch eco/sram_clock_gating.patch eco/bench.patch" \
	GRADE900_NEW_RTL=rtl/rmc_ram_clock_gates.sv GRADE900_SETTINGS=flow/grade900lp_spares.tcl \
	FLOW_GRADE_INPUTS="flow/grade900.tcl flow/grade900lp.tcl" \
	DETAIL_PLACE_INPUT=$(SPARES_LAYOUT)/5_spares.odb HANDOFF_SPARES=1 \
	GRADE900_HANDOFF=$(SPARES_HANDOFF) GRADE900_CONFIG=$(SPARES_CONFIG) \
	GRADE900_LAYOUT_CHECK=$(BUILD_DIR)/signoff/layout_check_900lp_spares GRADE900_COMMITTED_VIEWS=views/1.4 \
	GRADE900_PICTURE=doc/layout_1_4.png GRADE900_GATED_CHECKS=check-sram-clocks

SPARES_TARGETS := sources synth place layout views checks check-floorplan check-meeting equivalence \
	handoff layout-check update-views picture check-sram-clocks checks-broken
.PHONY: $(addprefix spares-,$(SPARES_TARGETS))
$(addprefix spares-,$(SPARES_TARGETS)): spares-%:
	$(spares_make) grade900-$*

# CENSUS
# The spares by island and cell, each in its place from the spare stage on,
# tied, unloaded, on its clock and off the chains, and every logic cell
# within the island radius. spares-census reads the placed, tree and final
# databases, spares-census-placed the placed DEF alone.
SPARES_CENSUS_DIR := $(SPARES_DIR)/census
spares_census_env = RESULTS_DIR=$(SPARES_LAYOUT) FLOW_GRADE=flow/grade900lp_spares.tcl NUM_CORES=4

# $(call spares_census,LAYOUT FILE,LOG)
define spares_census
	@mkdir -p $(SPARES_CENSUS_DIR)
	@echo "census: $(1)"
	@env $(spares_census_env) SPARE_LAYOUT=$(1) $(LAYPNR) -exit scripts/check_spares.tcl > $(2) 2>&1; \
	grep -E '^(ok|FAIL|info)  ' $(2); \
	grep -q '^census: PASS$$' $(2) || { tail -n 5 $(2); echo "census failed on $(1), see $(2)" >&2; exit 1; }
endef

.PHONY: spares-census spares-census-placed spares-census-broken
spares-census:
	$(call spares_census,$(SPARES_LAYOUT)/6_detail_place.odb,$(SPARES_CENSUS_DIR)/detail_place.log)
	$(call spares_census,$(SPARES_LAYOUT)/7_cts.odb,$(SPARES_CENSUS_DIR)/cts.log)
	$(call spares_census,$(SPARES_LAYOUT)/final.odb,$(SPARES_CENSUS_DIR)/final.log)

spares-census-placed:
	$(call spares_census,$(SPARES_LAYOUT)/place.def,$(SPARES_CENSUS_DIR)/place.log)

# The census on the placed database with one island removed and with one
# spare input left open must fail with the line that names the fault.
spares-census-broken:
	@mkdir -p $(SPARES_CENSUS_DIR)/broken
	@failed=0; \
	for run in "missing_island|FAIL  45 islands .*: 1 differ 3_2$$" \
	           "open_input|FAIL  spare inputs driven only by .* spare_3_2_nand0/A open$$"; do \
		fault=$${run%%|*}; expected=$${run#*|}; broken=$(SPARES_CENSUS_DIR)/broken/$$fault.def; \
		log=$(SPARES_CENSUS_DIR)/broken/$$fault.log; \
		env $(spares_census_env) SPARE_LAYOUT=$(SPARES_LAYOUT)/6_detail_place.odb SPARE_FAULT=$$fault \
			SPARE_FAULT_OUTPUT=$$broken $(LAYPNR) -exit scripts/spare_faults.tcl > $$log.fault 2>&1 \
			|| { echo "census: no broken layout for $$fault, see $$log.fault"; failed=1; continue; }; \
		if env $(spares_census_env) SPARE_LAYOUT=$$broken $(LAYPNR) -exit scripts/check_spares.tcl > $$log 2>&1; then \
			echo "census PASSED the layout with $$fault (see $$log)"; failed=1; \
		elif ! grep -qE "$$expected" $$log; then \
			echo "census failed on $$fault without '$$expected' (see $$log)"; failed=1; \
		else \
			echo "census fails on $$fault: $$(grep -E "$$expected" $$log)"; \
		fi; \
	done; \
	exit $$failed

# The census with a used-spare list, on copies of the final database that a
# script reconnects without routing: it must pass on a correct reconnection
# and fail on each fault added to it with the line that names the fault.
spares_used_runs := "reconnect|^census: PASS$$" \
	"unlisted_output|^FAIL  no unused spare or tie high output loaded spare_3_2_nor0/Y " \
	"listed_tied|^FAIL  used spare outputs drive a load: .* spare_3_2_nor0/Y open$$" \
	"tie_high_to_logic|^FAIL  used ties load only used spares: .* spare_3_2_tiehi0/H loads [^ ]+$$" \
	"foreign_tie|^FAIL  used spare inputs .* spare_3_2_aoi0/B from spare_3_1_tielo0/L$$" \
	"dont_touch_kept|^FAIL  dont_touch cleared .*: 1 differ spare_3_2_nand0 set$$" \
	"unknown_spare|^FAIL  used-spare list .* spare_3_2_nand9 not in the spare list$$"

.PHONY: spares-census-used-broken
spares-census-used-broken:
	@mkdir -p $(SPARES_CENSUS_DIR)/used
	@failed=0; \
	for run in $(spares_used_runs); do \
		fault=$${run%%|*}; expected=$${run#*|}; broken=$(SPARES_CENSUS_DIR)/used/$$fault.odb; \
		list=$(SPARES_CENSUS_DIR)/used/$$fault.txt; log=$(SPARES_CENSUS_DIR)/used/$$fault.log; \
		env $(spares_census_env) SPARE_LAYOUT=$(SPARES_LAYOUT)/final.odb SPARE_FAULT=$$fault \
			SPARE_FAULT_OUTPUT=$$broken SPARE_FAULT_LIST=$$list $(LAYPNR) -exit scripts/spare_faults.tcl \
			> $$log.fault 2>&1 || { echo "census: no layout for $$fault, see $$log.fault"; failed=1; continue; }; \
		status=0; \
		env $(spares_census_env) SPARE_LAYOUT=$$broken SPARE_USED=$$list $(LAYPNR) -exit scripts/check_spares.tcl \
			> $$log 2>&1 || status=$$?; \
		if ! grep -qE "$$expected" $$log; then \
			echo "census on $$fault without '$$expected' (exit $$status, see $$log)"; failed=1; \
		elif [ $$fault = reconnect ] && [ $$status -eq 0 ]; then \
			echo "census passes the correct reconnection"; \
		elif [ $$fault != reconnect ] && [ $$status -ne 0 ]; then \
			echo "census fails on $$fault: $$(grep -E "$$expected" $$log)"; \
		else \
			echo "census on $$fault exits $$status (see $$log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# WHOLE-RUN POWER
# Sign-off's power and IR checks of 1.4 over the whole workload run, as
# grade900lp-power-whole-run does for 1.2 and 1.3, with the window taken out
# of a copy of the grade's limits. The power_run rule writes into the
# profile folder of this grade.
SPARES_PROFILE_DIR := $(SPARES_DIR)/profile

.PHONY: spares-power-whole-run
spares-power-whole-run: POWER_PROFILE_DIR := $(SPARES_PROFILE_DIR)
spares-power-whole-run:
	$(call whole_run_power,whole_run_1_4,$(SPARES_CONFIG),signoff/moberly_rmc_900lp_spares.limits.toml)

# ISLAND PICTURE
# The routed 1.4 layout with every listed spare cell highlighted, drawn in
# the GUI without a window, since highlights need it. PICTURE_NETS may name
# a file of nets, one a line, to draw in a second colour. The picture is
# committed, so it is made only on request.
SPARES_ISLANDS_PICTURE ?= doc/layout_1_4_islands.png
SPARES_TRACE_DIR := $(BUILD_DIR)/spares_trace
PICTURE_NETS ?=

.PHONY: spares-picture-islands
spares-picture-islands: $(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/spare_cells.txt scripts/picture_islands.tcl \
		flow/settings.tcl
	@mkdir -p $(SPARES_TRACE_DIR)
	env RESULTS_DIR=$(SPARES_LAYOUT) FLOW_GRADE=flow/grade900lp_spares.tcl PICTURE_DEF=$< \
		PICTURE_FILE=$(SPARES_ISLANDS_PICTURE) PICTURE_WIDTH=700 PICTURE_NETS=$(PICTURE_NETS) \
		QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash -exit scripts/picture_islands.tcl \
		> $(SPARES_TRACE_DIR)/picture_islands.log 2>&1 \
		|| { tail -n 3 $(SPARES_TRACE_DIR)/picture_islands.log; exit 1; }
	@grep '^picture: ' $(SPARES_TRACE_DIR)/picture_islands.log
