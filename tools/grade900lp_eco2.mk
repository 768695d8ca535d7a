# THE STALL COUNTER RESTART ECO (RELEASE 1.5)
# Release 1.4's RTL with the restart patch, and its bench with the counters'
# tests. The layout is a metal-only ECO on 1.4's final database, so only the
# source copy, synthesis and the meeting and SRAM clock checks use the
# grade's rules.
ECO2_DIR := $(BUILD_DIR)/grade900lp_eco2
ECO2_LAYOUT := $(ECO2_DIR)/layout
ECO2_BASE := $(SPARES_LAYOUT)
ECO2_HANDOFF := $(BUILD_DIR)/handoff-1.5
ECO2_CONFIG := signoff/moberly_rmc_900lp_eco2.toml
# The bench's clk period in ns in the saturated run.
ECO2_PERIOD := 1.111
ECO2_PATCHES := eco/rtl.patch eco/sram_clock_gating.patch eco/bench.patch eco/stall_restart.patch \
	eco/stall_restart_bench.patch
eco2_make = $(MAKE) --no-print-directory GRADE900_DIR=$(ECO2_DIR) GRADE900_PATCHES="$(ECO2_PATCHES)" \
	GRADE900_NEW_RTL=rtl/rmc_ram_clock_gates.sv GRADE900_SETTINGS=flow/grade900lp_eco2.tcl \
	FLOW_GRADE_INPUTS="flow/grade900.tcl flow/grade900lp.tcl flow/grade900lp_spares.tcl" \
	GRADE900_CONFIG=$(ECO2_CONFIG)

ECO2_TARGETS := sources synth check-meeting check-sram-clocks
.PHONY: $(addprefix eco2-,$(ECO2_TARGETS))
$(addprefix eco2-,$(ECO2_TARGETS)): eco2-%:
	$(eco2_make) grade900-$*

# ECO STAGES
# The edit on the base's final database, the new wiring routed with every
# other net held, spliced into the edited DEF and read back. Each stage
# reruns only when the content of its inputs changes. A make of the layout
# rules for the ECO's folder (below) leaves these files as they stand.
ifneq ($(LAYOUT_DIR),$(ECO2_LAYOUT))
ECO2_SETTINGS := flow/settings.tcl flow/grade900.tcl flow/grade900lp.tcl flow/grade900lp_spares.tcl \
	flow/grade900lp_eco2.tcl
eco2_env = RESULTS_DIR=$(ECO2_LAYOUT) FLOW_GRADE=flow/grade900lp_eco2.tcl CONSTRAINTS_DIR=$(GRADE900_CONSTRAINTS) \
	SDC_FILE=$(GRADE900_CONSTRAINTS)/func.sdc NUM_CORES=$(LAYOUT_THREADS) ECO_BASE_DIR=$(ECO2_BASE)

# $(call eco2_stage,OUTPUT,SCRIPT,OTHER INPUTS)
define eco2_stage
	scripts/stage.sh -o $(1) $(foreach file,$(2) $(3) $(ECO2_SETTINGS),-i $(file)) -s "$(eco2_env)" \
		-l $(ECO2_LAYOUT)/logs/$(notdir $(basename $(1))).log -- env $(eco2_env) $(LAYPNR) -exit $(2)
endef

eco2_edit_inputs = $(ECO2_BASE)/final.odb $(ECO2_BASE)/spare_cells.txt flow/read_design.tcl flow/checks.tcl
$(ECO2_LAYOUT)/1_edit.def: flow/eco2_restart.tcl $(eco2_edit_inputs) $(ECO2_SETTINGS)
	$(call eco2_stage,$@,flow/eco2_restart.tcl,$(eco2_edit_inputs))
	@cat $(ECO2_LAYOUT)/reports/eco_taps.rpt
	@tail -n 1 $(ECO2_LAYOUT)/logs/1_edit.log

eco2_edit_outputs = $(addprefix $(ECO2_LAYOUT)/,eco_nets.txt eco_spares.txt eco_dont_touch.txt 1_edit.v 1_edit.odb)
$(eco2_edit_outputs): $(ECO2_LAYOUT)/1_edit.def ;

$(ECO2_LAYOUT)/2_route.def: flow/eco_route.tcl $(ECO2_LAYOUT)/1_edit.def $(ECO2_LAYOUT)/eco_nets.txt $(ECO2_SETTINGS)
	$(call eco2_stage,$@,flow/eco_route.tcl,$(ECO2_LAYOUT)/1_edit.def $(ECO2_LAYOUT)/eco_nets.txt)
	@grep -E 'eco route|Number of violations|Total wire length =' $(ECO2_LAYOUT)/logs/2_route.log | tail -n 3

eco2_splice_inputs = $(ECO2_BASE)/final.def $(ECO2_LAYOUT)/1_edit.def $(ECO2_LAYOUT)/2_route.def \
	$(ECO2_LAYOUT)/eco_nets.txt
$(ECO2_LAYOUT)/3_spliced.def: scripts/splice_def.py $(eco2_splice_inputs)
	scripts/stage.sh -o $@ $(addprefix -i ,$^) -l $(ECO2_LAYOUT)/logs/3_spliced.log \
		-- python3 scripts/splice_def.py $(eco2_splice_inputs) $@
	@cat $(ECO2_LAYOUT)/logs/3_spliced.log

$(ECO2_LAYOUT)/10_eco.odb: flow/eco2_import.tcl $(ECO2_LAYOUT)/3_spliced.def $(ECO2_LAYOUT)/eco_dont_touch.txt \
		$(ECO2_SETTINGS)
	$(call eco2_stage,$@,flow/eco2_import.tcl,$(ECO2_LAYOUT)/3_spliced.def $(ECO2_LAYOUT)/eco_dont_touch.txt)

eco2_finish_inputs = $(ECO2_LAYOUT)/10_eco.odb flow/read_design.tcl flow/checks.tcl $(layout_report) \
	flow/timing_setup.tcl $(GRADE900_CONSTRAINTS)/func.sdc constraints/functional.sdc constraints/boundary.sdc \
	$(SDC_HELPER)
$(ECO2_LAYOUT)/final.odb: flow/eco2_finish.tcl $(eco2_finish_inputs) $(ECO2_SETTINGS)
	$(call eco2_stage,$@,flow/eco2_finish.tcl,$(eco2_finish_inputs))
	@if grep -E '$(layout_unmatched)' $(ECO2_LAYOUT)/logs/final.log; then \
		echo "eco2: a constraint matches nothing" >&2; exit 1; fi
	@sed -n '/worst setup slack/p; /worst hold slack/p' $(ECO2_LAYOUT)/reports/final_summary.rpt

$(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/final.spef: $(ECO2_LAYOUT)/final.odb ;

# The chains and the spare list are the base's.
$(ECO2_LAYOUT)/scan_chains.txt $(ECO2_LAYOUT)/spare_cells.txt: $(ECO2_LAYOUT)/%: $(ECO2_BASE)/%
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def flow/stream_gds.py
	scripts/stage.sh -o $@ -i $< -i flow/stream_gds.py $(addprefix -i ,$(gds_lefs) $(gds_cells)) \
		-l $(ECO2_LAYOUT)/logs/stream.log \
		-- $(KLAYOUT) -zz -r flow/stream_gds.py $(gds_settings) -rd def_file=$< -rd gds_file=$@

# CHANGED MASKS
# The base's and the ECO's GDS layer by layer. Only M1 to M4 and V1 to V3
# may differ.
ECO2_MASKS := M1,M2,M3,M4,V1,V2,V3
$(ECO2_LAYOUT)/masks.txt: $(ECO2_BASE)/final.gds $(ECO2_LAYOUT)/final.gds scripts/compare_gds_layers.py
	$(PYTHON_EXE) scripts/compare_gds_layers.py --allowed $(ECO2_MASKS) $(ECO2_BASE)/final.gds \
		$(ECO2_LAYOUT)/final.gds > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The spares that the ECO left, in the base list's form.
$(ECO2_LAYOUT)/spares_left.txt: $(ECO2_LAYOUT)/spare_cells.txt $(ECO2_LAYOUT)/eco_spares.txt
	awk 'NR == FNR { if (FNR > 1) used[$$1] = 1; next } !($$1 in used)' $(ECO2_LAYOUT)/eco_spares.txt \
		$(ECO2_LAYOUT)/spare_cells.txt > $@

.PHONY: eco2-files
eco2-files: $(addprefix $(ECO2_LAYOUT)/,final.def final.v final.gds scan_chains.txt spare_cells.txt \
	spares_left.txt masks.txt)
endif

# The base is release 1.4's layout, rebuilt by its own rules first.
.PHONY: eco2-layout
eco2-layout:
	$(MAKE) --no-print-directory spares-layout
	$(MAKE) --no-print-directory eco2-files

# VIEWS, HAND-OFF AND LAYOUT CHECKS
# The 1.0 rules with the ECO's folders. The ECO's final database, chains and
# spare list are made above, never by the layout rules, so make takes them
# as they stand.
eco2_layout_make = $(MAKE) --no-print-directory $(addprefix -o $(ECO2_LAYOUT)/,final.odb scan_chains.txt spare_cells.txt) \
	LAYOUT_DIR=$(ECO2_LAYOUT) \
	LAYOUT_NETLIST=$(ECO2_DIR)/synth/moberly_rmc.v LAYOUT_SDC=$(GRADE900_CONSTRAINTS)/func.sdc \
	CONSTRAINTS_DIR=$(GRADE900_CONSTRAINTS) FLOW_GRADE=flow/grade900lp_eco2.tcl \
	FLOW_GRADE_INPUTS="flow/grade900.tcl flow/grade900lp.tcl flow/grade900lp_spares.tcl" \
	VIEWS_DIR=$(ECO2_DIR)/views HANDOFF_DIR=$(ECO2_HANDOFF) HANDOFF_WORK=$(ECO2_DIR)/handoff_work \
	VIEW_TIMING_DIR=$(ECO2_DIR)/view_timing CHECKS_DIR=$(ECO2_DIR)/checks RESET_RTL_DIR=$(ECO2_DIR)/rtl \
	CLOCK_DBS=$(ECO2_LAYOUT)/final.odb LAYOUT_CHECK_DIR=$(BUILD_DIR)/signoff/layout_check_900lp_eco2 \
	SIGNOFF_CONFIG=$(ECO2_CONFIG) HANDOFF_SPARES=1 HANDOFF_ECO=1 GRADE900_GATED_CHECKS=check-sram-clocks

.PHONY: eco2-views eco2-handoff eco2-layout-check eco2-update-views eco2-picture
eco2-views: eco2-layout
	$(eco2_layout_make) views

eco2-handoff: eco2-views
	$(eco2_layout_make) handoff-timing view-timing

eco2-layout-check: eco2-layout
	$(eco2_layout_make) layout-check

eco2-update-views: eco2-views
	mkdir -p views/1.5
	cp $(addprefix $(ECO2_DIR)/views/,moberly_rmc.lef moberly_rmc_ss.lib moberly_rmc_ff.lib) views/1.5/

# EQUIVALENCE
# A netlist of the ECO against the patched RTL, with the hints of its
# synthesis: the routed one by default, the edit of the placed base in CI.
ECO2_NETLIST ?= $(ECO2_LAYOUT)/final.v
ECO2_RTL := $(addprefix $(ECO2_DIR)/,$(RTL) rtl/rmc_ram_clock_gates.sv)
ECO2_EQUIVALENCE_DIR ?= $(ECO2_DIR)/equivalence/final
.PHONY: eco2-equivalence
eco2-equivalence:
	$(eco2_make) grade900-synth
	@$(STAGE) -o $(ECO2_EQUIVALENCE_DIR)/proved -l $(ECO2_EQUIVALENCE_DIR)/run.log \
		$(addprefix -i ,$(ECO2_NETLIST) $(ECO2_DIR)/synth/stages/hints.lec $(ECO2_RTL) tools/eqcheck/run.sh \
			$(EQUIVALENCE_LIBERTY)) \
		-s "$(shell eqcheck --version)" \
		-- env EQCHECK_RTL_DIR=$(ECO2_DIR)/rtl tools/eqcheck/run.sh $(ECO2_EQUIVALENCE_DIR) \
			$(ECO2_NETLIST) $(ECO2_DIR)/synth/stages $(EQUIVALENCE_LIBERTY)
	@tail -n 2 $(ECO2_EQUIVALENCE_DIR)/run.log

# EDIT OF THE PLACED BASE
# The same edit on the spare-cell base's placed database, which CI builds:
# its netlist for equivalence and the scan shift, its database for the census.
ECO2_PLACED := $(ECO2_DIR)/placed_edit
.PHONY: eco2-edit-placed eco2-equivalence-placed eco2-scan-placed eco2-census-placed
eco2-edit-placed:
	@mkdir -p $(ECO2_PLACED)/logs
	cp $(SPARES_LAYOUT)/spare_cells.txt $(SPARES_LAYOUT)/scan_chains.txt $(ECO2_PLACED)/
	env $(eco2_env) RESULTS_DIR=$(ECO2_PLACED) ECO_BASE_DB=$(SPARES_LAYOUT)/6_detail_place.odb \
		$(LAYPNR) -exit flow/eco2_restart.tcl > $(ECO2_PLACED)/logs/1_edit.log 2>&1 \
		|| { tail -n 5 $(ECO2_PLACED)/logs/1_edit.log; exit 1; }
	@cat $(ECO2_PLACED)/reports/eco_taps.rpt
	@tail -n 1 $(ECO2_PLACED)/logs/1_edit.log

eco2-equivalence-placed:
	$(MAKE) --no-print-directory eco2-equivalence ECO2_NETLIST=$(ECO2_PLACED)/1_edit.v \
		ECO2_EQUIVALENCE_DIR=$(ECO2_DIR)/equivalence/placed_edit

eco2-scan-placed:
	$(eco2_layout_make) check-scan SCAN_NETLIST=$(ECO2_PLACED)/1_edit.v SCAN_CHAINS=$(ECO2_PLACED)/scan_chains.txt

# CENSUS
# The spares of the ECO's layout: those in its list held to the rules of a
# used spare, every other one as in 1.4.
# $(call eco2_census,RESULTS FOLDER,LAYOUT FILE,LOG)
define eco2_census
	@echo "census: $(2) with $(1)/eco_spares.txt"
	@env RESULTS_DIR=$(1) FLOW_GRADE=flow/grade900lp_eco2.tcl NUM_CORES=4 SPARE_LAYOUT=$(2) \
		SPARE_USED=$(1)/eco_spares.txt $(LAYPNR) -exit scripts/check_spares.tcl > $(3) 2>&1; \
	grep -E '^(ok|FAIL|info)  ' $(3); \
	grep -q '^census: PASS$$' $(3) || { tail -n 5 $(3); echo "census failed on $(2), see $(3)" >&2; exit 1; }
endef

.PHONY: eco2-census
eco2-census:
	$(call eco2_census,$(ECO2_LAYOUT),$(ECO2_LAYOUT)/final.odb,$(ECO2_DIR)/census.log)

eco2-census-placed:
	$(call eco2_census,$(ECO2_PLACED),$(ECO2_PLACED)/1_edit.odb,$(ECO2_PLACED)/census.log)

# SATURATED COUNTERS
# The edge run with the deposit module bound in, on the patched RTL only:
# saturation takes 2^32 - 1 cycles, so the bench loads STALL_EGRESS near it
# by name, which no netlist and no sign-off bench run can do.
ECO2_SATURATED_LOG := $(ECO2_DIR)/checks/saturated/simulation.log
eco2_saturated_bench = $(addprefix $(ECO2_DIR)/tb/,rmc_ref_model.sv rmc_stimulus.sv moberly_rmc_tb.sv)

.PHONY: eco2-check-saturated
eco2-check-saturated:
	$(eco2_make) grade900-sources
	$(call simulate,$(ECO2_SATURATED_LOG),BENCH PASS,--top moberly_rmc_tb $(ECO2_RTL) tb/models/*.sv \
		$(eco2_saturated_bench) $(ECO2_DIR)/tb/stall_deposit.sv +test=stall_edges +stall_deposit +period_ns=$(ECO2_PERIOD))
	@grep '^saturated counter cases run on a deposit' $(ECO2_SATURATED_LOG) \
		|| { echo "$@: the saturated cases did not run, see $(ECO2_SATURATED_LOG)" >&2; exit 1; }

# OWN CHECKS
# The meeting check of the grade, the saturated counters on the patched RTL,
# the SRAM clock edges on the patched RTL and the ECO's netlist, the census,
# then the scan shift, four-state reset, SLVT share and clock checks of
# release 1.0 on the ECO's layout.
.PHONY: eco2-checks
eco2-checks:
	@status=0; mkdir -p $(ECO2_DIR)/checks; \
	$(call check_step,eco2-check-meeting,$(ECO2_DIR)/check-meeting.log,\
		$(MAKE) --no-print-directory eco2-check-meeting) \
	$(call check_step,eco2-check-saturated,$(ECO2_DIR)/checks/check-saturated.log,\
		$(MAKE) --no-print-directory eco2-check-saturated) \
	$(call check_step,eco2-check-sram-clocks,$(ECO2_DIR)/checks/check-sram-clocks.log,\
		$(MAKE) --no-print-directory eco2-check-sram-clocks) \
	$(call check_step,eco2-census,$(ECO2_DIR)/checks/census.log,$(MAKE) --no-print-directory eco2-census) \
	$(eco2_layout_make) checks || status=1; \
	exit $$status

# PICTURE
# The ECO's nets (yellow) beside the spares that they use (magenta) on the
# routed layout. The picture is committed, so it is made only on request.
ECO2_PICTURE := doc/layout_1_5_eco.png
.PHONY: eco2-picture
eco2-picture: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/eco_spares.txt $(ECO2_LAYOUT)/eco_nets.txt \
		scripts/picture_islands.tcl
	env RESULTS_DIR=$(ECO2_LAYOUT) FLOW_GRADE=flow/grade900lp_eco2.tcl PICTURE_DEF=$(ECO2_LAYOUT)/final.def \
		PICTURE_FILE=$(ECO2_PICTURE) PICTURE_WIDTH=700 PICTURE_CELLS=$(ECO2_LAYOUT)/eco_spares.txt \
		PICTURE_NETS=$(ECO2_LAYOUT)/eco_nets.txt QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash \
		-exit scripts/picture_islands.tcl > $(ECO2_LAYOUT)/logs/picture.log 2>&1 \
		|| { tail -n 3 $(ECO2_LAYOUT)/logs/picture.log; exit 1; }
	@grep '^picture: ' $(ECO2_LAYOUT)/logs/picture.log

# BROKEN INPUTS
# The edit must stop when a net it would reroute has wiring above the ECO's
# layers (here with M4 taken out of them), the splice when a held net
# differs from the base (one via dropped from the edited DEF), and the
# saturated run when the deposit module is left out.
ECO2_BROKEN := $(ECO2_DIR)/broken
.PHONY: eco2-checks-broken
eco2-checks-broken:
	@mkdir -p $(ECO2_BROKEN)/edit/logs $(ECO2_BROKEN)/edit/reports
	@printf 'source flow/grade900lp_eco2.tcl\nset eco_metal_layers {M1 M2 M3}\n' > $(ECO2_BROKEN)/layers.tcl
	@failed=0; \
	if env $(eco2_env) RESULTS_DIR=$(ECO2_BROKEN)/edit FLOW_GRADE=$(ECO2_BROKEN)/layers.tcl $(LAYPNR) \
			-exit flow/eco2_restart.tcl > $(ECO2_BROKEN)/edit/edit.log 2>&1; then \
		echo "eco2: the edit passed with M4 held"; failed=1; \
	elif line=$$(grep -E 'eco: (no (true|inverted) net of .* lies on M1, M2, M3 alone|.* has wiring on .*M4)' \
			$(ECO2_BROKEN)/edit/edit.log); then \
		echo "eco2: the edit stops with M4 held: $$line"; \
	else echo "eco2: the edit failed without its layer message, see $(ECO2_BROKEN)/edit/edit.log"; failed=1; fi; \
	awk 'BEGIN { done = 0 } /^NETS / { nets = 1 } nets && !done && / VIA[0-9]+ *;?$$/ && !/restart_/ \
		{ sub(/ VIA[0-9]+/, ""); done = 1 } { print }' $(ECO2_LAYOUT)/1_edit.def > $(ECO2_BROKEN)/held.def; \
	if python3 scripts/splice_def.py $(ECO2_BASE)/final.def $(ECO2_BROKEN)/held.def $(ECO2_LAYOUT)/2_route.def \
			$(ECO2_LAYOUT)/eco_nets.txt $(ECO2_BROKEN)/spliced.def > $(ECO2_BROKEN)/splice.log 2>&1; then \
		echo "eco2: the splice passed a changed held net"; failed=1; \
	elif line=$$(grep -E 'held nets differ from the base' $(ECO2_BROKEN)/splice.log); then \
		echo "eco2: the splice stops: $$line"; \
	else echo "eco2: the splice failed without its message, see $(ECO2_BROKEN)/splice.log"; failed=1; fi; \
	if $(poppy_sim) --top moberly_rmc_tb $(ECO2_RTL) tb/models/*.sv $(eco2_saturated_bench) \
			+test=stall_edges +stall_deposit +period_ns=$(ECO2_PERIOD) > $(ECO2_BROKEN)/saturated.log 2>&1 \
			&& grep -q '^BENCH PASS$$' $(ECO2_BROKEN)/saturated.log; then \
		echo "eco2: the saturated cases passed without the deposit"; failed=1; \
	elif line=$$(grep -m 1 'saturated counter read with the cause clear' $(ECO2_BROKEN)/saturated.log); then \
		echo "eco2: the saturated cases fail without the deposit: $$line"; \
	else echo "eco2: the saturated run failed without its message, see $(ECO2_BROKEN)/saturated.log"; failed=1; fi; \
	exit $$failed

# WHOLE-RUN POWER
# Sign-off's power and IR checks of 1.5 over the whole workload run, with the
# window taken out of a copy of its limits.
ECO2_PROFILE_DIR := $(ECO2_DIR)/profile

.PHONY: eco2-power-whole-run
eco2-power-whole-run: POWER_PROFILE_DIR := $(ECO2_PROFILE_DIR)
eco2-power-whole-run:
	$(call whole_run_power,whole_run_1_5,$(ECO2_CONFIG),signoff/moberly_rmc_900lp_eco2.limits.toml)
