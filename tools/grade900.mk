# THE 900 MHZ GRADE
# Release 1.1's function, synthesized and laid out again at 1.111 ns on the
# same die and pins. Its source copy, synthesis and layout live under
# build/grade900, apart from those of 1.0 and 1.1. A grade derived from it
# runs these rules with its own folder, patches, settings, configuration and
# committed views given on make's command line.
GRADE900_DIR := $(BUILD_DIR)/grade900
GRADE900_SOURCES := $(GRADE900_DIR)/sources.done
GRADE900_NEW_RTL :=
GRADE900_RTL := $(addprefix $(GRADE900_DIR)/,$(RTL) $(GRADE900_NEW_RTL))
GRADE900_SYNTH := $(GRADE900_DIR)/synth/moberly_rmc.v
GRADE900_LAYOUT := $(GRADE900_DIR)/layout
GRADE900_CONSTRAINTS := constraints/grade900
GRADE900_SETTINGS := flow/grade900.tcl
GRADE900_PATCHES := eco/rtl.patch eco/bench.patch
GRADE900_SYNTH_SDC := $(GRADE900_CONSTRAINTS)/func.sdc
# The bench's clk period in ns in the grade's own runs.
GRADE900_PERIOD := 1.111

# SOURCE COPY
# The 1.1 patches on a copy of rtl/ and tb/ of the grade's own. Synthesis
# finds the RTL and constraints beside its script, so both are copied along.
$(GRADE900_SOURCES): $(RTL) $(ECO1_BENCH) $(GRADE900_PATCHES) $(wildcard constraints/*.sdc $(GRADE900_CONSTRAINTS)/*.sdc) \
		tools/synth.tcl
	rm -rf $(GRADE900_DIR)/rtl $(GRADE900_DIR)/tb $(GRADE900_DIR)/constraints $(GRADE900_DIR)/tools
	mkdir -p $(GRADE900_DIR)/tools
	cp -r rtl tb constraints $(GRADE900_DIR)/
	cp tools/synth.tcl $(GRADE900_DIR)/tools/
	for patch in $(GRADE900_PATCHES); do \
		patch -d $(GRADE900_DIR) -p1 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(GRADE900_RTL): $(GRADE900_SOURCES) ;

# SYNTHESIS AT 1.111 NS
grade900_synth_inputs = $(GRADE900_RTL) $(addprefix $(GRADE900_DIR)/,$(wildcard constraints/*.sdc $(GRADE900_CONSTRAINTS)/*.sdc)) \
	$(GRADE900_DIR)/tools/synth.tcl $(SYNTH_LIBERTY) $(SDC_HELPER)

$(GRADE900_SYNTH): $(GRADE900_SOURCES) $(SYNTH_LIBERTY) $(SDC_HELPER)
	@$(STAGE) -o $@ -l $(GRADE900_DIR)/synth/synth.log $(addprefix -i ,$(grade900_synth_inputs)) \
		-s "$(shell gatesyn --version) SYNTH_SDC=$(GRADE900_SYNTH_SDC)" \
		-- env SYNTH_SDC=$(GRADE900_SYNTH_SDC) gatesyn $(GRADE900_DIR)/tools/synth.tcl $(abspath $(GRADE900_DIR)/synth) \
		$(SYNTH_FLAVORS)
	@grep -h 'FLOW-040' $(GRADE900_DIR)/synth/synth.log
	@if grep -E "SDC-002.*couldn't read|no path is timed" $(GRADE900_DIR)/synth/synth.log; then \
		echo "grade900-synth: the constraints were not read" >&2; rm -f $@; exit 1; fi
	@sed -n '2,5p' $(GRADE900_DIR)/synth/reports/results.txt

# LAYOUT, VIEWS, HAND-OFF AND CHECKS
# The 1.0 rules run again with the grade's netlist, constraints, settings and
# folders.
GRADE900_VIEWS := $(GRADE900_DIR)/views
GRADE900_HANDOFF := $(BUILD_DIR)/handoff-1.2
GRADE900_CONFIG := signoff/moberly_rmc_900.toml
GRADE900_LAYOUT_CHECK := $(BUILD_DIR)/signoff/layout_check_900
GRADE900_COMMITTED_VIEWS := views/1.2
GRADE900_PICTURE := doc/layout_1_2.png
grade900_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(GRADE900_LAYOUT) LAYOUT_NETLIST=$(GRADE900_SYNTH) \
	LAYOUT_SDC=$(GRADE900_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(GRADE900_CONSTRAINTS) FLOW_GRADE=$(GRADE900_SETTINGS) \
	VIEWS_DIR=$(GRADE900_VIEWS) HANDOFF_DIR=$(GRADE900_HANDOFF) HANDOFF_WORK=$(GRADE900_DIR)/handoff_work \
	VIEW_TIMING_DIR=$(GRADE900_DIR)/view_timing CHECKS_DIR=$(GRADE900_DIR)/checks RESET_RTL_DIR=$(GRADE900_DIR)/rtl \
	LAYOUT_CHECK_DIR=$(GRADE900_LAYOUT_CHECK) SIGNOFF_CONFIG=$(GRADE900_CONFIG)

.PHONY: grade900-sources grade900-synth grade900-place grade900-layout grade900-views grade900-checks
.PHONY: grade900-check-floorplan grade900-equivalence grade900-handoff grade900-update-views grade900-layout-check
grade900-sources: $(GRADE900_SOURCES)
grade900-synth: $(GRADE900_SYNTH)

grade900-place: $(GRADE900_SYNTH)
	$(grade900_make) place

grade900-layout: $(GRADE900_SYNTH)
	$(grade900_make) layout

.PHONY: grade900-goal
grade900-goal: $(GRADE900_SYNTH)
	$(grade900_make) $(GOAL)

grade900-views: grade900-layout
	$(grade900_make) views

grade900-check-floorplan: grade900-place
	$(grade900_make) check-floorplan

# The placed netlist against the grade's RTL, with its own synthesis hints.
grade900_equivalence = $(GRADE900_DIR)/equivalence/place
grade900-equivalence: grade900-place
	@$(STAGE) -o $(grade900_equivalence)/proved -l $(grade900_equivalence)/run.log \
		$(addprefix -i ,$(GRADE900_LAYOUT)/place.v $(GRADE900_DIR)/synth/stages/hints.lec $(GRADE900_RTL) \
			tools/eqcheck/run.sh $(EQUIVALENCE_LIBERTY)) \
		-s "$(shell eqcheck --version)" \
		-- env EQCHECK_RTL_DIR=$(GRADE900_DIR)/rtl tools/eqcheck/run.sh $(grade900_equivalence) \
			$(GRADE900_LAYOUT)/place.v $(GRADE900_DIR)/synth/stages $(EQUIVALENCE_LIBERTY)
	@tail -n 2 $(grade900_equivalence)/run.log

grade900-handoff: grade900-layout
	$(grade900_make) handoff-timing view-timing

# Sign-off's timing, electrical and clock checks of the grade, between layouts.
grade900-layout-check: grade900-layout
	$(grade900_make) layout-check

# CLEAR AGAINST SET AT THE GRADE'S PERIOD
# The saturation run with the monitor of release 1.1, on the grade's copy at
# 1.111 ns. At this period cfg_clk is no whole number of clk periods, so the
# testbench's placement of a clear against a set is checked here again.
GRADE900_MEETING_LOG := $(GRADE900_DIR)/checks/meeting/simulation.log

.PHONY: grade900-check-meeting
grade900-check-meeting: $(GRADE900_SOURCES)
	$(call meeting_check,$@,$(GRADE900_MEETING_LOG),$(GRADE900_DIR),$(GRADE900_RTL),$(GRADE900_PERIOD))

# The floorplan and scan check on the routed DEF, the meeting check and the
# checks that only a grade with gated SRAM clocks names, then the own checks
# of release 1.0 on the grade's layout.
GRADE900_GATED_CHECKS :=
grade900-checks:
	@status=0; \
	$(call check_step,grade900-check-floorplan,$(GRADE900_DIR)/check-floorplan.log,\
		$(grade900_make) check-floorplan PLACED_DEF=$(GRADE900_LAYOUT)/final.def) \
	$(call check_step,grade900-check-meeting,$(GRADE900_DIR)/check-meeting.log,\
		$(MAKE) --no-print-directory grade900-check-meeting) \
	$(foreach check,$(GRADE900_GATED_CHECKS),mkdir -p $(GRADE900_DIR)/checks; \
		$(call check_step,grade900-$(check),$(GRADE900_DIR)/checks/$(check).log,\
		$(MAKE) --no-print-directory grade900-$(check))) \
	$(grade900_make) checks || status=1; \
	exit $$status

# The own checks of release 1.0 alone on the grade's layout.
.PHONY: grade900-own-checks
grade900-own-checks:
	$(grade900_make) checks

# Every check on an input with a known fault, in the grade's checks folder.
.PHONY: grade900-checks-broken
grade900-checks-broken:
	$(grade900_make) checks-broken

# The committed views (1.2), held to the grade's layout by sign-off.
grade900-update-views: grade900-views
	mkdir -p $(GRADE900_COMMITTED_VIEWS)
	cp $(addprefix $(GRADE900_VIEWS)/,moberly_rmc.lef moberly_rmc_ss.lib moberly_rmc_ff.lib) $(GRADE900_COMMITTED_VIEWS)/

# The grade's picture for the integration notes is committed, so it is made
# only on request.
.PHONY: grade900-picture
grade900-picture: $(GRADE900_LAYOUT)/final.def flow/picture.tcl flow/settings.tcl
	$(call draw_picture,$<,$(GRADE900_PICTURE),360,$(GRADE900_LAYOUT)/logs/doc_picture.log)

# PROFILES
# Setup paths of a routed layout timed with the 900 MHz constraints at SS,
# by class (run 19: PROFILE_LAYOUT=build/eco1/layout, release 1.1).
PROFILE_LAYOUT ?= build/eco1/layout
PROFILE_DIR ?= $(GRADE900_DIR)/profile
PROFILE_NAME ?= release_1_1
PROFILE_DB ?= $(PROFILE_LAYOUT)/final.odb
PROFILE_SDC ?= constraints/grade900/func.sdc
PROFILE_CLOCKS ?= propagated
.PHONY: grade900-profile
grade900-profile:
	@mkdir -p $(PROFILE_DIR)
	env RESULTS_DIR=$(PROFILE_LAYOUT) PROFILE_DB=$(PROFILE_DB) PROFILE_SDC=$(PROFILE_SDC) PROFILE_CLOCKS=$(PROFILE_CLOCKS) FLOW_GRADE=$(GRADE900_SETTINGS) \
		PROFILE_FILE=$(PROFILE_DIR)/$(PROFILE_NAME).tsv \
		$(LAYPNR) -exit scripts/profile_paths.tcl > $(PROFILE_DIR)/paths.log 2>&1 \
		|| { tail -n 20 $(PROFILE_DIR)/paths.log; exit 1; }
	python3 scripts/profile_classes.py $(PROFILE_DIR)/$(PROFILE_NAME).tsv

# SRAM ENABLE DUTY
# The workload run on the RTL of a grade's source copy (GRADE900_DIR) with a
# monitor bound into each SRAM wrapper: the share of the power window's
# cycles in which each port's enable is high. The summary reads the log.
DUTY_DIR ?= $(GRADE900_DIR)/enable_duty
.PHONY: grade900-enable-duty
grade900-enable-duty: $(GRADE900_SOURCES)
	$(call simulate,$(DUTY_DIR)/simulation.log,BENCH PASS,--top moberly_rmc_tb $(GRADE900_RTL) tb/models/*.sv \
		$(addprefix $(GRADE900_DIR)/tb/,rmc_ref_model.sv rmc_stimulus.sv moberly_rmc_tb.sv) \
		scripts/sram_enable_duty.sv +test=workload +period_ns=$(GRADE900_PERIOD))
	python3 scripts/enable_duty.py $(DUTY_DIR)/simulation.log

# SRAM CLOCK EDGES
# The workload run on the RTL and on the routed netlist of a grade whose SRAM
# clocks are gated, with a monitor bound into each macro. It counts each
# port's gated rising edges and fails on an edge in a cycle whose port enable
# and scan_en are both low. The rule needs the PASS line of every macro in
# both runs.
SRAM_CLOCKS_DIR ?= $(GRADE900_DIR)/sram_clocks
SRAM_CLOCKS_RTL_DIR ?= $(GRADE900_DIR)/rtl
SRAM_CLOCKS_NETLIST ?= $(GRADE900_LAYOUT)/final.v
SRAM_CLOCKS_MONITOR := scripts/sram_clock_edges.sv
sram_clocks_rtl = $(addprefix $(SRAM_CLOCKS_RTL_DIR)/,$(notdir $(GRADE900_RTL)))
sram_clocks_bench = $(addprefix $(GRADE900_DIR)/tb/,rmc_ref_model.sv rmc_stimulus.sv moberly_rmc_tb.sv)

$(SRAM_CLOCKS_DIR)/cells.v: scripts/check_cell_models.py
	python3 scripts/check_cell_models.py $@

.PHONY: grade900-check-sram-clocks
grade900-check-sram-clocks: $(SRAM_CLOCKS_DIR)/cells.v
	$(call require_files,$@,$(sram_clocks_rtl) $(sram_clocks_bench) $(SRAM_CLOCKS_NETLIST))
	@echo "$@: RTL in $(SRAM_CLOCKS_RTL_DIR)"
	$(call simulate,$(SRAM_CLOCKS_DIR)/rtl.log,BENCH PASS,--top moberly_rmc_tb $(sram_clocks_rtl) tb/models/*.sv \
		$(sram_clocks_bench) $(SRAM_CLOCKS_MONITOR) +test=workload +period_ns=$(GRADE900_PERIOD))
	@echo "$@: $(SRAM_CLOCKS_NETLIST)"
	$(call simulate,$(SRAM_CLOCKS_DIR)/netlist.log,BENCH PASS,--top moberly_rmc_tb -nospecify \
		$(SRAM_CLOCKS_DIR)/cells.v $(SRAM_MODEL) $(SRAM_CLOCKS_NETLIST) $(sram_clocks_bench) \
		$(SRAM_CLOCKS_MONITOR) +test=workload +period_ns=$(GRADE900_PERIOD))
	@for log in $(SRAM_CLOCKS_DIR)/rtl.log $(SRAM_CLOCKS_DIR)/netlist.log; do \
		count=$$(grep -c '^SRAM CLOCK PASS ' $$log); \
		if [ "$$count" -ne $(SRAM_COUNT) ]; then \
			echo "$@: $$count of $(SRAM_COUNT) SRAMs passed the edge monitor in $$log" >&2; exit 1; fi; \
	done

# HOLD PATHS
# The worst hold paths of a routed layout at SS and FF, from and to the cells
# that HOLD_FROM and HOLD_TO match, with their clock arrivals (run 40:
# HOLD_FROM='g_lane[1].u_lane.u_ram_*.u_macro').
HOLD_LAYOUT ?= $(GRADE900_LAYOUT)
HOLD_SDC ?= $(GRADE900_CONSTRAINTS)/func.sdc
HOLD_FROM ?=
HOLD_TO ?=
HOLD_NAME ?= hold_paths
.PHONY: grade900-hold-paths
grade900-hold-paths:
	@mkdir -p $(PROFILE_DIR)
	env RESULTS_DIR=$(HOLD_LAYOUT) HOLD_SDC=$(HOLD_SDC) HOLD_FROM='$(HOLD_FROM)' HOLD_TO='$(HOLD_TO)' \
		HOLD_FILE=$(PROFILE_DIR)/$(HOLD_NAME).txt FLOW_GRADE=$(GRADE900_SETTINGS) NUM_CORES=4 \
		$(LAYPNR) -exit scripts/hold_paths.tcl > $(PROFILE_DIR)/$(HOLD_NAME).log 2>&1 \
		|| { tail -n 20 $(PROFILE_DIR)/$(HOLD_NAME).log; exit 1; }
	cat $(PROFILE_DIR)/$(HOLD_NAME).txt
