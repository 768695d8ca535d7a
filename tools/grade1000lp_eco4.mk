# THE RESET ENTRY ECO (RELEASE 2.3)
# Release 2.2's RTL with the handshake outputs cleared one edge ahead of the
# core reset, and its bench with resets at several phases of clk. The layout
# is an ECO on 2.2's final database: a falling-edge synchronizer stage and
# one gate beside each of the three registers, placed into fill, then the
# repair of release 1.1 with every 2.2 cell held. Only the source copy,
# synthesis and the checks that read the RTL use the grade's rules.
ECO4_DIR := $(BUILD_DIR)/grade1000lp_eco4
ECO4_LAYOUT := $(ECO4_DIR)/layout
ECO4_BASE := $(ECO3_LAYOUT)
ECO4_HANDOFF := $(BUILD_DIR)/handoff-2.3
ECO4_CONFIG := signoff/moberly_rmc_1000lp_eco4.toml
ECO4_LIMITS := signoff/moberly_rmc_1000lp_eco4.limits.toml
ECO4_SETTINGS := flow/grade1000lp_eco4.tcl
ECO4_SETTING_INPUTS := $(FAST_SETTING_INPUTS) $(FAST_SETTINGS)
ECO4_PATCHES := $(ECO3_PATCHES) eco/reset_readies.patch eco/reset_readies_bench.patch
ECO4_CONSTRAINTS := constraints/grade1000
eco4_make = $(MAKE) --no-print-directory GRADE900_DIR=$(ECO4_DIR) GRADE900_PATCHES="$(ECO4_PATCHES)" \
	GRADE900_NEW_RTL=rtl/rmc_ram_clock_gates.sv GRADE900_SETTINGS=$(ECO4_SETTINGS) \
	GRADE900_CONSTRAINTS=$(ECO4_CONSTRAINTS) GRADE900_SYNTH_SDC=$(ECO4_CONSTRAINTS)/func.sdc \
	GRADE900_PERIOD=$(FAST_PERIOD) FLOW_GRADE_INPUTS="$(ECO4_SETTING_INPUTS)" GRADE900_CONFIG=$(ECO4_CONFIG)

ECO4_TARGETS := sources synth check-meeting check-sram-clocks
.PHONY: $(addprefix eco4-,$(ECO4_TARGETS))
$(addprefix eco4-,$(ECO4_TARGETS)): eco4-%:
	$(eco4_make) grade900-$*

# ECO STAGES
# The netlist change on 2.2's final database, then the repair. Each stage
# reruns only when the content of its inputs changes. A make of the layout
# rules for the ECO's folder (below) leaves these files as they stand.
ifneq ($(LAYOUT_DIR),$(ECO4_LAYOUT))
eco4_env = RESULTS_DIR=$(ECO4_LAYOUT) FLOW_GRADE=$(ECO4_SETTINGS) CONSTRAINTS_DIR=$(ECO4_CONSTRAINTS) \
	SDC_FILE=$(ECO4_CONSTRAINTS)/func.sdc NUM_CORES=$(LAYOUT_THREADS) ECO_BASE_DIR=$(ECO4_BASE)
eco4_flow_settings = flow/settings.tcl $(ECO4_SETTING_INPUTS) $(ECO4_SETTINGS)
eco4_patch_inputs = $(ECO4_BASE)/final.odb flow/eco4_reset_readies.tcl flow/eco_placement.tcl flow/read_design.tcl \
	flow/checks.tcl $(eco4_flow_settings)
eco4_repair_inputs = $(ECO4_LAYOUT)/1_patch.odb $(ECO4_LAYOUT)/reports/eco4_patch.rpt flow/eco_repair.tcl \
	flow/eco_placement.tcl flow/extraction.tcl flow/read_design.tcl flow/checks.tcl \
	$(ECO4_CONSTRAINTS)/func.sdc constraints/functional.sdc constraints/boundary.sdc $(SDC_HELPER) \
	$(eco4_flow_settings)

$(ECO4_LAYOUT)/1_patch.odb: $(eco4_patch_inputs)
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco4_patch_inputs)) -s "$(eco4_env)" \
		-l $(ECO4_LAYOUT)/logs/1_patch.log -- env $(eco4_env) $(LAYPNR) -exit flow/eco4_reset_readies.tcl
	@head -n 2 $(ECO4_LAYOUT)/reports/eco4_patch.rpt

$(ECO4_LAYOUT)/reports/eco4_patch.rpt: $(ECO4_LAYOUT)/1_patch.odb ;

$(ECO4_LAYOUT)/final.odb: $(eco4_repair_inputs)
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco4_repair_inputs)) -s "$(eco4_env)" \
		-l $(ECO4_LAYOUT)/logs/final.log -- env $(eco4_env) $(LAYPNR) -exit flow/eco_repair.tcl
	@if grep -E '$(layout_unmatched)' $(ECO4_LAYOUT)/logs/final.log; then \
		echo "eco4: a constraint matches nothing" >&2; exit 1; fi
	@grep -v '^changed' $(ECO4_LAYOUT)/reports/eco4_repair.rpt

$(ECO4_LAYOUT)/final.def $(ECO4_LAYOUT)/final.v $(ECO4_LAYOUT)/final.spef: $(ECO4_LAYOUT)/final.odb ;

# The ECO's one flop is a lock-up stage inside chain 7 and it uses no spare,
# so the chain list and the spare list are the base's.
$(ECO4_LAYOUT)/scan_chains.txt $(ECO4_LAYOUT)/spare_cells.txt: $(ECO4_LAYOUT)/%: $(ECO4_BASE)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO4_LAYOUT)/final.gds: $(ECO4_LAYOUT)/final.def flow/stream_gds.py
	scripts/stage.sh -o $@ -i $< -i flow/stream_gds.py $(addprefix -i ,$(gds_lefs) $(gds_cells)) \
		-l $(ECO4_LAYOUT)/logs/stream.log \
		-- $(KLAYOUT) -zz -r flow/stream_gds.py $(gds_settings) -rd def_file=$< -rd gds_file=$@

.PHONY: eco4-files
eco4-files: $(addprefix $(ECO4_LAYOUT)/,final.def final.v final.gds scan_chains.txt spare_cells.txt)
endif

# The base is release 2.2's layout, rebuilt by its own rules first, and the
# synthesis of the patched RTL is the reference for equivalence.
.PHONY: eco4-layout
eco4-layout:
	$(MAKE) --no-print-directory eco3-layout
	$(MAKE) --no-print-directory eco4-synth
	$(MAKE) --no-print-directory eco4-files

# VIEWS, HAND-OFF AND LAYOUT CHECKS
# The 1.0 rules with the ECO's folders. The ECO's final files, chains and
# spare list are made above, never by the layout rules.
eco4_layout_make = $(MAKE) --no-print-directory \
	$(addprefix -o $(ECO4_LAYOUT)/,final.odb final.def final.v final.spef final.gds scan_chains.txt spare_cells.txt) \
	LAYOUT_DIR=$(ECO4_LAYOUT) LAYOUT_NETLIST=$(ECO4_DIR)/synth/moberly_rmc.v \
	LAYOUT_SDC=$(ECO4_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(ECO4_CONSTRAINTS) FLOW_GRADE=$(ECO4_SETTINGS) \
	FLOW_GRADE_INPUTS="$(ECO4_SETTING_INPUTS)" \
	VIEWS_DIR=$(ECO4_DIR)/views HANDOFF_DIR=$(ECO4_HANDOFF) HANDOFF_WORK=$(ECO4_DIR)/handoff_work \
	VIEW_TIMING_DIR=$(ECO4_DIR)/view_timing CHECKS_DIR=$(ECO4_DIR)/checks RESET_RTL_DIR=$(ECO4_DIR)/rtl \
	CLOCK_DBS=$(ECO4_LAYOUT)/final.odb LAYOUT_CHECK_DIR=$(BUILD_DIR)/signoff/layout_check_1000lp_eco4 \
	SIGNOFF_CONFIG=$(ECO4_CONFIG) HANDOFF_SPARES=1 GRADE900_GATED_CHECKS=check-sram-clocks

.PHONY: eco4-views eco4-handoff eco4-layout-check eco4-update-views
eco4-views: eco4-layout
	$(eco4_layout_make) views

eco4-handoff: eco4-views
	$(eco4_layout_make) handoff-timing view-timing

eco4-layout-check: eco4-layout
	$(eco4_layout_make) layout-check

eco4-update-views: eco4-views
	mkdir -p views/2.3
	cp $(addprefix $(ECO4_DIR)/views/,moberly_rmc.lef moberly_rmc_ss.lib moberly_rmc_ff.lib) views/2.3/

.PHONY: handoff-2.3
handoff-2.3: eco4-handoff

# EQUIVALENCE
# A netlist of the ECO against the patched RTL, with the hints of its
# synthesis: the routed one by default, the change on 2.2's placed database
# in CI.
ECO4_NETLIST ?= $(ECO4_LAYOUT)/final.v
ECO4_RTL := $(addprefix $(ECO4_DIR)/,$(RTL) rtl/rmc_ram_clock_gates.sv)
ECO4_EQUIVALENCE_DIR ?= $(ECO4_DIR)/equivalence/final
.PHONY: eco4-equivalence
eco4-equivalence:
	$(eco4_make) grade900-synth
	@$(STAGE) -o $(ECO4_EQUIVALENCE_DIR)/proved -l $(ECO4_EQUIVALENCE_DIR)/run.log \
		$(addprefix -i ,$(ECO4_NETLIST) $(ECO4_DIR)/synth/stages/hints.lec $(ECO4_RTL) tools/eqcheck/run.sh \
			$(EQUIVALENCE_LIBERTY)) \
		-s "$(shell eqcheck --version)" \
		-- env EQCHECK_RTL_DIR=$(ECO4_DIR)/rtl tools/eqcheck/run.sh $(ECO4_EQUIVALENCE_DIR) \
			$(ECO4_NETLIST) $(ECO4_DIR)/synth/stages $(EQUIVALENCE_LIBERTY)
	@tail -n 2 $(ECO4_EQUIVALENCE_DIR)/run.log

# CHANGE ON THE PLACED BASE
# The same netlist change on 2.2's placed database, which CI builds: its
# netlist for equivalence, its database for the census.
ECO4_PLACED := $(ECO4_DIR)/placed_patch
.PHONY: eco4-patch-placed eco4-equivalence-placed eco4-census-placed eco4-census
eco4-patch-placed:
	@mkdir -p $(ECO4_PLACED)/logs
	cp $(ECO3_PLACED)/spare_cells.txt $(ECO3_PLACED)/scan_chains.txt $(ECO4_PLACED)/
	env $(eco4_env) RESULTS_DIR=$(ECO4_PLACED) ECO_BASE_DB=$(ECO3_PLACED)/1_patch.odb \
		$(LAYPNR) -exit flow/eco4_reset_readies.tcl > $(ECO4_PLACED)/logs/1_patch.log 2>&1 \
		|| { tail -n 5 $(ECO4_PLACED)/logs/1_patch.log; exit 1; }
	@head -n 2 $(ECO4_PLACED)/reports/eco4_patch.rpt

eco4-equivalence-placed:
	$(MAKE) --no-print-directory eco4-equivalence ECO4_NETLIST=$(ECO4_PLACED)/1_patch.v \
		ECO4_EQUIVALENCE_DIR=$(ECO4_DIR)/equivalence/placed_patch

# CENSUS
# Every spare of 2.1 held as in 2.1, on the ECO's layout or on the change of
# the placed base.
eco4_census_targets := eco4-census eco4-census-placed
eco4-census: spares_census_env = RESULTS_DIR=$(ECO4_LAYOUT) FLOW_GRADE=$(ECO4_SETTINGS) NUM_CORES=4
eco4-census-placed: spares_census_env = RESULTS_DIR=$(ECO4_PLACED) FLOW_GRADE=$(ECO4_SETTINGS) NUM_CORES=4
$(eco4_census_targets): SPARES_CENSUS_DIR = $(ECO4_DIR)/census

eco4-census:
	$(call spares_census,$(ECO4_LAYOUT)/final.odb,$(ECO4_DIR)/census/final.log)

eco4-census-placed:
	$(call spares_census,$(ECO4_PLACED)/1_patch.odb,$(ECO4_DIR)/census/placed_patch.log)

# FLOORPLAN CHECK
# 2.1's targets on the ECO's routed DEF, with the pin order of 2.2's
# committed abstract.
eco4_floorplan_env = RESULTS_DIR=$(ECO4_LAYOUT) SYNTH_NETLIST_FILES=$(ECO4_DIR)/synth/moberly_rmc.v \
	SDC_FILE=$(ECO4_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(ECO4_CONSTRAINTS) NUM_CORES=2 \
	FLOW_GRADE=$(ECO4_SETTINGS) FLOORPLAN_TARGETS=fast PIN_ORDER_REFERENCE=views/2.2/moberly_rmc.lef

.PHONY: eco4-check-floorplan
eco4-check-floorplan:
	$(call require_files,$@,$(ECO4_LAYOUT)/final.def $(ECO4_DIR)/synth/moberly_rmc.v)
	env $(eco4_floorplan_env) PLACED_DEF=$(ECO4_LAYOUT)/final.def $(LAYPNR) -exit scripts/check_floorplan.tcl

# The deposit run of release 1.5, the crossings at a moving phase of 2.1 and
# the abstract against 2.2's, on the ECO's own copy and views.
.PHONY: eco4-check-saturated eco4-check-phases eco4-check-lef
eco4-check-saturated:
	$(MAKE) --no-print-directory eco2-check-saturated ECO2_DIR=$(ECO4_DIR) ECO2_PERIOD=$(FAST_PERIOD) \
		ECO2_PATCHES="$(ECO4_PATCHES)"

eco4-check-phases:
	$(eco4_make) grade900-sources
	$(MAKE) --no-print-directory fast-check-phases FAST_PHASES_SOURCES=$(ECO4_DIR) \
		FAST_PHASES_DIR=$(ECO4_DIR)/checks/phases

eco4-check-lef:
	python3 scripts/compare_lef.py views/2.2/moberly_rmc.lef $(ECO4_DIR)/views/moberly_rmc.lef

# ALL OWN CHECKS
# The floorplan check on the routed DEF, the meeting check, the saturated
# counters, the SRAM clock edges, the census, the crossings at a moving
# phase and the abstract, then the scan shift, four-state reset, SLVT share
# and clock checks of release 1.0 on the ECO's layout. Every part runs, and
# the target fails if any does.
.PHONY: eco4-checks
eco4-checks:
	@status=0; mkdir -p $(ECO4_DIR)/checks; \
	$(call check_step,eco4-check-floorplan,$(ECO4_DIR)/checks/check-floorplan.log,\
		$(MAKE) --no-print-directory eco4-check-floorplan) \
	$(call check_step,eco4-check-meeting,$(ECO4_DIR)/checks/check-meeting.log,\
		$(MAKE) --no-print-directory eco4-check-meeting) \
	$(call check_step,eco4-check-saturated,$(ECO4_DIR)/checks/check-saturated.log,\
		$(MAKE) --no-print-directory eco4-check-saturated) \
	$(call check_step,eco4-check-sram-clocks,$(ECO4_DIR)/checks/check-sram-clocks.log,\
		$(eco4_make) grade900-check-sram-clocks SRAM_CLOCKS_NETLIST=$(ECO4_LAYOUT)/final.v) \
	$(call check_step,eco4-census,$(ECO4_DIR)/checks/census.log,$(MAKE) --no-print-directory eco4-census) \
	$(call check_step,eco4-check-phases,$(ECO4_DIR)/checks/check-phases.log,\
		$(MAKE) --no-print-directory eco4-check-phases) \
	$(call check_step,eco4-check-lef,$(ECO4_DIR)/checks/check-lef.log,$(MAKE) --no-print-directory eco4-check-lef) \
	$(eco4_layout_make) checks || status=1; \
	exit $$status

# PICTURE
# The ECO's cells (magenta) and the nets that they touch (yellow) on the
# routed layout. The picture is committed, so it is made only on request.
ECO4_PICTURE := doc/layout_2_3_eco.png
.PHONY: eco4-picture
eco4-picture: $(ECO4_LAYOUT)/final.def scripts/picture_islands.tcl
	env RESULTS_DIR=$(ECO4_LAYOUT) FLOW_GRADE=$(ECO4_SETTINGS) PICTURE_DEF=$(ECO4_LAYOUT)/final.def \
		PICTURE_FILE=$(ECO4_PICTURE) PICTURE_WIDTH=700 PICTURE_CELLS=$(ECO4_LAYOUT)/eco_cells.txt \
		PICTURE_NETS=$(ECO4_LAYOUT)/eco_nets.txt QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash \
		-exit scripts/picture_islands.tcl > $(ECO4_LAYOUT)/logs/picture.log 2>&1 \
		|| { tail -n 3 $(ECO4_LAYOUT)/logs/picture.log; exit 1; }
	@grep '^picture: ' $(ECO4_LAYOUT)/logs/picture.log

# WHOLE-RUN POWER
.PHONY: eco4-power-whole-run
eco4-power-whole-run: POWER_PROFILE_DIR := $(ECO4_DIR)/profile
eco4-power-whole-run:
	$(call whole_run_power,whole_run_2_3,$(ECO4_CONFIG),$(ECO4_LIMITS))
