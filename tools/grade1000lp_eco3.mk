# THE MARKER ADMISSION ECO (RELEASE 2.2)
# Release 2.1's RTL with the marker admission patch, and its bench with the
# back-to-back markers. The layout is an ECO on 2.1's final database: new
# cells beside the bin_ready register, placed into fill, then the repair of
# release 1.1 with every 2.1 cell held. Only the source copy, synthesis and
# the checks that read the RTL use the grade's rules.
ECO3_DIR := $(BUILD_DIR)/grade1000lp_eco3
ECO3_LAYOUT := $(ECO3_DIR)/layout
ECO3_BASE := $(FAST_LAYOUT)
ECO3_HANDOFF := $(BUILD_DIR)/handoff-2.2
ECO3_CONFIG := signoff/moberly_rmc_1000lp_eco3.toml
ECO3_LIMITS := signoff/moberly_rmc_1000lp_eco3.limits.toml
ECO3_SETTINGS := flow/grade1000lp_eco3.tcl
ECO3_SETTING_INPUTS := $(FAST_SETTING_INPUTS) $(FAST_SETTINGS)
ECO3_PATCHES := $(FAST_PATCHES) eco/marker_admission.patch eco/marker_admission_bench.patch
ECO3_CONSTRAINTS := constraints/grade1000
eco3_make = $(MAKE) --no-print-directory GRADE900_DIR=$(ECO3_DIR) GRADE900_PATCHES="$(ECO3_PATCHES)" \
	GRADE900_NEW_RTL=rtl/rmc_ram_clock_gates.sv GRADE900_SETTINGS=$(ECO3_SETTINGS) \
	GRADE900_CONSTRAINTS=$(ECO3_CONSTRAINTS) GRADE900_SYNTH_SDC=$(ECO3_CONSTRAINTS)/func.sdc \
	GRADE900_PERIOD=$(FAST_PERIOD) FLOW_GRADE_INPUTS="$(ECO3_SETTING_INPUTS)" GRADE900_CONFIG=$(ECO3_CONFIG)

ECO3_TARGETS := sources synth check-meeting check-sram-clocks
.PHONY: $(addprefix eco3-,$(ECO3_TARGETS))
$(addprefix eco3-,$(ECO3_TARGETS)): eco3-%:
	$(eco3_make) grade900-$*

# ECO STAGES
# The netlist change on 2.1's final database, then the repair. Each stage
# reruns only when the content of its inputs changes. A make of the layout
# rules for the ECO's folder (below) leaves these files as they stand.
ifneq ($(LAYOUT_DIR),$(ECO3_LAYOUT))
eco3_env = RESULTS_DIR=$(ECO3_LAYOUT) FLOW_GRADE=$(ECO3_SETTINGS) CONSTRAINTS_DIR=$(ECO3_CONSTRAINTS) \
	SDC_FILE=$(ECO3_CONSTRAINTS)/func.sdc NUM_CORES=$(LAYOUT_THREADS) ECO_BASE_DIR=$(ECO3_BASE)
eco3_flow_settings = flow/settings.tcl $(ECO3_SETTING_INPUTS) $(ECO3_SETTINGS)
eco3_patch_inputs = $(ECO3_BASE)/final.odb flow/eco3_marker.tcl flow/eco_placement.tcl flow/read_design.tcl \
	flow/checks.tcl $(eco3_flow_settings)
eco3_repair_inputs = $(ECO3_LAYOUT)/1_patch.odb $(ECO3_LAYOUT)/reports/eco3_patch.rpt flow/eco_repair.tcl \
	flow/eco_placement.tcl flow/extraction.tcl flow/read_design.tcl flow/checks.tcl \
	$(ECO3_CONSTRAINTS)/func.sdc constraints/functional.sdc constraints/boundary.sdc $(SDC_HELPER) \
	$(eco3_flow_settings)

$(ECO3_LAYOUT)/1_patch.odb: $(eco3_patch_inputs)
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco3_patch_inputs)) -s "$(eco3_env)" \
		-l $(ECO3_LAYOUT)/logs/1_patch.log -- env $(eco3_env) $(LAYPNR) -exit flow/eco3_marker.tcl
	@head -n 2 $(ECO3_LAYOUT)/reports/eco3_patch.rpt

$(ECO3_LAYOUT)/reports/eco3_patch.rpt: $(ECO3_LAYOUT)/1_patch.odb ;

$(ECO3_LAYOUT)/final.odb: $(eco3_repair_inputs)
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco3_repair_inputs)) -s "$(eco3_env)" \
		-l $(ECO3_LAYOUT)/logs/final.log -- env $(eco3_env) $(LAYPNR) -exit flow/eco_repair.tcl
	@if grep -E '$(layout_unmatched)' $(ECO3_LAYOUT)/logs/final.log; then \
		echo "eco3: a constraint matches nothing" >&2; exit 1; fi
	@grep -v '^changed' $(ECO3_LAYOUT)/reports/eco3_repair.rpt

$(ECO3_LAYOUT)/final.def $(ECO3_LAYOUT)/final.v $(ECO3_LAYOUT)/final.spef: $(ECO3_LAYOUT)/final.odb ;

# The ECO adds no flop and uses no spare, so the chains and the spare list
# are the base's.
$(ECO3_LAYOUT)/scan_chains.txt $(ECO3_LAYOUT)/spare_cells.txt: $(ECO3_LAYOUT)/%: $(ECO3_BASE)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_LAYOUT)/final.gds: $(ECO3_LAYOUT)/final.def flow/stream_gds.py
	scripts/stage.sh -o $@ -i $< -i flow/stream_gds.py $(addprefix -i ,$(gds_lefs) $(gds_cells)) \
		-l $(ECO3_LAYOUT)/logs/stream.log \
		-- $(KLAYOUT) -zz -r flow/stream_gds.py $(gds_settings) -rd def_file=$< -rd gds_file=$@

.PHONY: eco3-files
eco3-files: $(addprefix $(ECO3_LAYOUT)/,final.def final.v final.gds scan_chains.txt spare_cells.txt)
endif

# The base is release 2.1's layout, rebuilt by its own rules first, and the
# synthesis of the patched RTL is the reference for equivalence.
.PHONY: eco3-layout
eco3-layout:
	$(MAKE) --no-print-directory fast-layout
	$(MAKE) --no-print-directory eco3-synth
	$(MAKE) --no-print-directory eco3-files

# VIEWS, HAND-OFF AND LAYOUT CHECKS
# The 1.0 rules with the ECO's folders. The ECO's final files, chains and
# spare list are made above, never by the layout rules.
eco3_layout_make = $(MAKE) --no-print-directory \
	$(addprefix -o $(ECO3_LAYOUT)/,final.odb final.def final.v final.spef final.gds scan_chains.txt spare_cells.txt) \
	LAYOUT_DIR=$(ECO3_LAYOUT) LAYOUT_NETLIST=$(ECO3_DIR)/synth/moberly_rmc.v \
	LAYOUT_SDC=$(ECO3_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(ECO3_CONSTRAINTS) FLOW_GRADE=$(ECO3_SETTINGS) \
	FLOW_GRADE_INPUTS="$(ECO3_SETTING_INPUTS)" \
	VIEWS_DIR=$(ECO3_DIR)/views HANDOFF_DIR=$(ECO3_HANDOFF) HANDOFF_WORK=$(ECO3_DIR)/handoff_work \
	VIEW_TIMING_DIR=$(ECO3_DIR)/view_timing CHECKS_DIR=$(ECO3_DIR)/checks RESET_RTL_DIR=$(ECO3_DIR)/rtl \
	CLOCK_DBS=$(ECO3_LAYOUT)/final.odb LAYOUT_CHECK_DIR=$(BUILD_DIR)/signoff/layout_check_1000lp_eco3 \
	SIGNOFF_CONFIG=$(ECO3_CONFIG) HANDOFF_SPARES=1 GRADE900_GATED_CHECKS=check-sram-clocks

.PHONY: eco3-views eco3-handoff eco3-layout-check eco3-update-views
eco3-views: eco3-layout
	$(eco3_layout_make) views

eco3-handoff: eco3-views
	$(eco3_layout_make) handoff-timing view-timing

eco3-layout-check: eco3-layout
	$(eco3_layout_make) layout-check

eco3-update-views: eco3-views
	mkdir -p views/2.2
	cp $(addprefix $(ECO3_DIR)/views/,moberly_rmc.lef moberly_rmc_ss.lib moberly_rmc_ff.lib) views/2.2/

.PHONY: handoff-2.2
handoff-2.2: eco3-handoff

# EQUIVALENCE
# A netlist of the ECO against the patched RTL, with the hints of its
# synthesis: the routed one by default, the change on 2.1's placed database
# in CI.
ECO3_NETLIST ?= $(ECO3_LAYOUT)/final.v
ECO3_RTL := $(addprefix $(ECO3_DIR)/,$(RTL) rtl/rmc_ram_clock_gates.sv)
ECO3_EQUIVALENCE_DIR ?= $(ECO3_DIR)/equivalence/final
.PHONY: eco3-equivalence
eco3-equivalence:
	$(eco3_make) grade900-synth
	@$(STAGE) -o $(ECO3_EQUIVALENCE_DIR)/proved -l $(ECO3_EQUIVALENCE_DIR)/run.log \
		$(addprefix -i ,$(ECO3_NETLIST) $(ECO3_DIR)/synth/stages/hints.lec $(ECO3_RTL) tools/eqcheck/run.sh \
			$(EQUIVALENCE_LIBERTY)) \
		-s "$(shell eqcheck --version)" \
		-- env EQCHECK_RTL_DIR=$(ECO3_DIR)/rtl tools/eqcheck/run.sh $(ECO3_EQUIVALENCE_DIR) \
			$(ECO3_NETLIST) $(ECO3_DIR)/synth/stages $(EQUIVALENCE_LIBERTY)
	@tail -n 2 $(ECO3_EQUIVALENCE_DIR)/run.log

# CHANGE ON THE PLACED BASE
# The same netlist change on 2.1's placed database, which CI builds: its
# netlist for equivalence, its database for the census.
ECO3_PLACED := $(ECO3_DIR)/placed_patch
.PHONY: eco3-patch-placed eco3-equivalence-placed eco3-census-placed eco3-census
eco3-patch-placed:
	@mkdir -p $(ECO3_PLACED)/logs
	cp $(FAST_LAYOUT)/spare_cells.txt $(FAST_LAYOUT)/scan_chains.txt $(ECO3_PLACED)/
	env $(eco3_env) RESULTS_DIR=$(ECO3_PLACED) ECO_BASE_DB=$(FAST_LAYOUT)/6_detail_place.odb \
		$(LAYPNR) -exit flow/eco3_marker.tcl > $(ECO3_PLACED)/logs/1_patch.log 2>&1 \
		|| { tail -n 5 $(ECO3_PLACED)/logs/1_patch.log; exit 1; }
	@head -n 2 $(ECO3_PLACED)/reports/eco3_patch.rpt

eco3-equivalence-placed:
	$(MAKE) --no-print-directory eco3-equivalence ECO3_NETLIST=$(ECO3_PLACED)/1_patch.v \
		ECO3_EQUIVALENCE_DIR=$(ECO3_DIR)/equivalence/placed_patch

# CENSUS
# Every spare of 2.1 held as in 2.1, on the ECO's layout or on the change of
# the placed base.
eco3_census_targets := eco3-census eco3-census-placed
eco3-census: spares_census_env = RESULTS_DIR=$(ECO3_LAYOUT) FLOW_GRADE=$(ECO3_SETTINGS) NUM_CORES=4
eco3-census-placed: spares_census_env = RESULTS_DIR=$(ECO3_PLACED) FLOW_GRADE=$(ECO3_SETTINGS) NUM_CORES=4
$(eco3_census_targets): SPARES_CENSUS_DIR = $(ECO3_DIR)/census

eco3-census:
	$(call spares_census,$(ECO3_LAYOUT)/final.odb,$(ECO3_DIR)/census/final.log)

eco3-census-placed:
	$(call spares_census,$(ECO3_PLACED)/1_patch.odb,$(ECO3_DIR)/census/placed_patch.log)

# FLOORPLAN CHECK
# 2.1's targets on the ECO's routed DEF, with the pin order of 2.1's
# committed abstract.
eco3_floorplan_env = RESULTS_DIR=$(ECO3_LAYOUT) SYNTH_NETLIST_FILES=$(ECO3_DIR)/synth/moberly_rmc.v \
	SDC_FILE=$(ECO3_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(ECO3_CONSTRAINTS) NUM_CORES=2 \
	FLOW_GRADE=$(ECO3_SETTINGS) FLOORPLAN_TARGETS=fast PIN_ORDER_REFERENCE=views/2.1/moberly_rmc.lef

.PHONY: eco3-check-floorplan
eco3-check-floorplan:
	$(call require_files,$@,$(ECO3_LAYOUT)/final.def $(ECO3_DIR)/synth/moberly_rmc.v)
	env $(eco3_floorplan_env) PLACED_DEF=$(ECO3_LAYOUT)/final.def $(LAYPNR) -exit scripts/check_floorplan.tcl

# The deposit run of release 1.5, the crossings at a moving phase of 2.1 and
# the abstract against 2.1's, on the ECO's own copy and views.
.PHONY: eco3-check-saturated eco3-check-phases eco3-check-lef
eco3-check-saturated:
	$(MAKE) --no-print-directory eco2-check-saturated ECO2_DIR=$(ECO3_DIR) ECO2_PERIOD=$(FAST_PERIOD) \
		ECO2_PATCHES="$(ECO3_PATCHES)"

eco3-check-phases:
	$(eco3_make) grade900-sources
	$(MAKE) --no-print-directory fast-check-phases FAST_PHASES_SOURCES=$(ECO3_DIR) \
		FAST_PHASES_DIR=$(ECO3_DIR)/checks/phases

eco3-check-lef:
	python3 scripts/compare_lef.py views/2.1/moberly_rmc.lef $(ECO3_DIR)/views/moberly_rmc.lef

# ALL OWN CHECKS
# The floorplan check on the routed DEF, the meeting check, the saturated
# counters, the SRAM clock edges, the census, the crossings at a moving
# phase and the abstract, then the scan shift, four-state reset, SLVT share
# and clock checks of release 1.0 on the ECO's layout. Every part runs, and
# the target fails if any does.
.PHONY: eco3-checks
eco3-checks:
	@status=0; mkdir -p $(ECO3_DIR)/checks; \
	$(call check_step,eco3-check-floorplan,$(ECO3_DIR)/checks/check-floorplan.log,\
		$(MAKE) --no-print-directory eco3-check-floorplan) \
	$(call check_step,eco3-check-meeting,$(ECO3_DIR)/checks/check-meeting.log,\
		$(MAKE) --no-print-directory eco3-check-meeting) \
	$(call check_step,eco3-check-saturated,$(ECO3_DIR)/checks/check-saturated.log,\
		$(MAKE) --no-print-directory eco3-check-saturated) \
	$(call check_step,eco3-check-sram-clocks,$(ECO3_DIR)/checks/check-sram-clocks.log,\
		$(eco3_make) grade900-check-sram-clocks SRAM_CLOCKS_NETLIST=$(ECO3_LAYOUT)/final.v) \
	$(call check_step,eco3-census,$(ECO3_DIR)/checks/census.log,$(MAKE) --no-print-directory eco3-census) \
	$(call check_step,eco3-check-phases,$(ECO3_DIR)/checks/check-phases.log,\
		$(MAKE) --no-print-directory eco3-check-phases) \
	$(call check_step,eco3-check-lef,$(ECO3_DIR)/checks/check-lef.log,$(MAKE) --no-print-directory eco3-check-lef) \
	$(eco3_layout_make) checks || status=1; \
	exit $$status

# PICTURE
# The ECO's cells (magenta) and the nets that they touch (yellow) on the
# routed layout. The picture is committed, so it is made only on request.
ECO3_PICTURE := doc/layout_2_2_eco.png
.PHONY: eco3-picture
eco3-picture: $(ECO3_LAYOUT)/final.def scripts/picture_islands.tcl
	env RESULTS_DIR=$(ECO3_LAYOUT) FLOW_GRADE=$(ECO3_SETTINGS) PICTURE_DEF=$(ECO3_LAYOUT)/final.def \
		PICTURE_FILE=$(ECO3_PICTURE) PICTURE_WIDTH=700 PICTURE_CELLS=$(ECO3_LAYOUT)/eco_cells.txt \
		PICTURE_NETS=$(ECO3_LAYOUT)/eco_nets.txt QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash \
		-exit scripts/picture_islands.tcl > $(ECO3_LAYOUT)/logs/picture.log 2>&1 \
		|| { tail -n 3 $(ECO3_LAYOUT)/logs/picture.log; exit 1; }
	@grep '^picture: ' $(ECO3_LAYOUT)/logs/picture.log

# WHOLE-RUN POWER
.PHONY: eco3-power-whole-run
eco3-power-whole-run: POWER_PROFILE_DIR := $(ECO3_DIR)/profile
eco3-power-whole-run:
	$(call whole_run_power,whole_run_2_2,$(ECO3_CONFIG),$(ECO3_LIMITS))
