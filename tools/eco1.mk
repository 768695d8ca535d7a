# ECO 1: THE SATURATION REGISTER ON RELEASE 1.0
# The RTL and testbench changes are patches in eco/, applied to a copy under
# build/eco1, so that rtl/ and tb/ keep release 1.0. The copy is resynthesized
# as the reference for equivalence, and the netlist change itself is a script
# on the 1.0 routed and filled database.
ECO1_DIR := $(BUILD_DIR)/eco1
ECO1_LAYOUT := $(ECO1_DIR)/layout
ECO1_SYNTH := $(ECO1_DIR)/synth/moberly_rmc.v
ECO1_PATCHES := eco/rtl.patch eco/bench.patch
ECO1_BENCH := $(sort $(wildcard tb/*.sv))
ECO1_RTL := $(addprefix $(ECO1_DIR)/,$(RTL))
ECO1_SOURCES := $(ECO1_DIR)/sources.done

# PATCHED COPY
# Synthesis finds the RTL and constraints beside its script, so the script
# and the constraints are copied along.
$(ECO1_SOURCES): $(RTL) $(ECO1_BENCH) $(ECO1_PATCHES) constraints/func.sdc constraints/functional.sdc \
		constraints/boundary.sdc tools/synth.tcl
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/tb $(ECO1_DIR)/constraints $(ECO1_DIR)/tools
	mkdir -p $(ECO1_DIR)/tools
	cp -r rtl tb constraints $(ECO1_DIR)/
	cp tools/synth.tcl $(ECO1_DIR)/tools/
	patch -d $(ECO1_DIR) -p1 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(ECO1_DIR) -p1 --no-backup-if-mismatch < eco/bench.patch
	touch $@

$(ECO1_RTL): $(ECO1_SOURCES) ;

# REFERENCE NETLIST
$(ECO1_SYNTH): $(ECO1_SOURCES) $(SYNTH_LIBERTY) $(SDC_HELPER)
	@$(STAGE) -o $@ -l $(ECO1_DIR)/synth/synth.log \
		$(addprefix -i ,$(ECO1_RTL) $(ECO1_DIR)/constraints/func.sdc $(ECO1_DIR)/constraints/functional.sdc \
			$(ECO1_DIR)/constraints/boundary.sdc \
			$(ECO1_DIR)/tools/synth.tcl $(SYNTH_LIBERTY) $(SDC_HELPER)) \
		-s "$(shell gatesyn --version)" \
		-- gatesyn $(ECO1_DIR)/tools/synth.tcl $(abspath $(ECO1_DIR)/synth) $(SYNTH_FLAVORS)
	@sed -n '2,5p' $(ECO1_DIR)/synth/reports/results.txt

# NETLIST CHANGE AND TIMING REPAIR
eco1_env = RESULTS_DIR=$(ECO1_LAYOUT) NUM_CORES=$(LAYOUT_THREADS) \
	START_DB=$(LAYOUT_DIR)/final.odb START_CHAINS=$(LAYOUT_DIR)/scan_chains.txt
eco1_patch_inputs = $(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/scan_chains.txt flow/eco1_saturation.tcl \
	flow/eco_placement.tcl $(layout_common)
eco1_repair_inputs = $(ECO1_LAYOUT)/1_patch.odb $(ECO1_LAYOUT)/reports/eco1_patch.rpt flow/eco_repair.tcl \
	flow/eco_placement.tcl flow/extraction.tcl $(layout_timing) $(layout_common)

# The inner make of the views and checks below takes the ECO's layout as its
# own and must not see these rules.
ifneq ($(LAYOUT_DIR),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/1_patch.odb: $(eco1_patch_inputs)
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco1_patch_inputs)) -s "$(eco1_env)" \
		-l $(ECO1_LAYOUT)/logs/1_patch.log -- env $(eco1_env) $(LAYPNR) -exit flow/eco1_saturation.tcl
	@head -n 2 $(ECO1_LAYOUT)/reports/eco1_patch.rpt

$(ECO1_LAYOUT)/scan_chains.txt $(ECO1_LAYOUT)/reports/eco1_patch.rpt: $(ECO1_LAYOUT)/1_patch.odb ;

$(ECO1_LAYOUT)/final.odb: $(eco1_repair_inputs)
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco1_repair_inputs)) -s "$(eco1_env)" \
		-l $(ECO1_LAYOUT)/logs/final.log -- env $(eco1_env) $(LAYPNR) -exit flow/eco_repair.tcl
	@if grep -E '$(layout_unmatched)' $(ECO1_LAYOUT)/logs/final.log; then \
		echo "eco1: a constraint matches nothing" >&2; exit 1; fi
	@grep -v '^changed' $(ECO1_LAYOUT)/reports/eco1_repair.rpt

$(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v $(ECO1_LAYOUT)/final.spef: $(ECO1_LAYOUT)/final.odb ;

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def flow/stream_gds.py
	scripts/stage.sh -o $@ -i $< -i flow/stream_gds.py $(addprefix -i ,$(gds_lefs) $(gds_cells)) \
		-l $(ECO1_LAYOUT)/logs/stream.log \
		-- $(KLAYOUT) -zz -r flow/stream_gds.py $(gds_settings) -rd def_file=$< -rd gds_file=$@

endif

# Both modes at SS and FF on the 1.0 layout, after the netlist change and
# after the repair, each in a session of its own.
eco1_mode_dbs = $(LAYOUT_DIR)/final.odb $(ECO1_LAYOUT)/1_patch.odb $(ECO1_LAYOUT)/final.odb
eco1_mode_inputs = $(eco1_mode_dbs) flow/mode_timing.tcl flow/extraction.tcl \
	constraints/func.sdc constraints/functional.sdc constraints/shift.sdc constraints/boundary.sdc $(SDC_HELPER) \
	$(layout_common)
eco1_mode_report = $(ECO1_LAYOUT)/reports/eco1_modes.rpt

$(eco1_mode_report): $(eco1_mode_inputs)
	rm -f $@.part
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco1_mode_inputs)) -s "$(eco1_env)" \
		-l $(ECO1_LAYOUT)/logs/modes.log \
		-- sh -c '$(foreach db,$(eco1_mode_dbs),$(foreach mode,func shift,\
		env $(eco1_env) MODE_DB=$(db) MODE_SDC=constraints/$(mode).sdc \
		MODE_REPORT=$@.session $(LAYPNR) -exit flow/mode_timing.tcl \
		&& sed "s|^|$(patsubst $(BUILD_DIR)/%,%,$(dir $(db)))|" $@.session >> $@.part &&)) mv $@.part $@'
	@cat $@

# LAYOUT PICTURE
ifneq ($(LAYOUT_DIR),$(ECO1_LAYOUT))
$(ECO1_LAYOUT)/final.png: $(ECO1_LAYOUT)/final.def flow/picture.tcl flow/settings.tcl
	$(call draw_picture,$<,$@,800,$(ECO1_LAYOUT)/logs/final_picture.log)
endif

# FLOORPLAN AND SCAN CHAINS OF THE ECO
.PHONY: eco1-sources eco1-synth eco1-layout eco1-check-floorplan
eco1-sources: $(ECO1_SOURCES)
eco1-synth: $(ECO1_SYNTH)
eco1-check-floorplan: $(ECO1_LAYOUT)/final.def $(LAYOUT_NETLIST) scripts/check_floorplan.tcl
	env $(layout_env) PLACED_DEF=$(ECO1_LAYOUT)/final.def $(LAYPNR) -exit scripts/check_floorplan.tcl

eco1-layout: $(ECO1_SYNTH) $(addprefix $(ECO1_LAYOUT)/,final.def final.v final.gds final.png scan_chains.txt) \
	$(eco1_mode_report)

# VIEWS, HAND-OFF AND CHECKS OF RELEASE 1.1
# The 1.0 rules run again on the ECO's layout. Its final files come from the
# rules above, so the inner make takes them as they are.
ECO1_VIEWS := $(ECO1_DIR)/views
ECO1_HANDOFF := $(BUILD_DIR)/handoff-1.1
eco1_outputs = $(addprefix $(ECO1_LAYOUT)/,final.odb final.def final.v final.gds final.spef scan_chains.txt)
eco1_make = $(MAKE) --no-print-directory $(addprefix -o ,$(eco1_outputs)) LAYOUT_DIR=$(ECO1_LAYOUT) \
	VIEWS_DIR=$(ECO1_VIEWS) HANDOFF_DIR=$(ECO1_HANDOFF) HANDOFF_WORK=$(ECO1_DIR)/handoff_work \
	VIEW_TIMING_DIR=$(ECO1_DIR)/view_timing CHECKS_DIR=$(ECO1_DIR)/checks RESET_RTL_DIR=$(ECO1_DIR)/rtl \
	CLOCK_DBS=$(ECO1_LAYOUT)/final.odb

# CLEAR AGAINST SET
# The saturation run on the patched RTL with a monitor bound into the
# register block. At each edge where a SATURATION clear is taken while the
# same bit's set flag is high, it prints a MEETING line and asserts that the
# bit is set after that edge. The sign-off bench cannot name internal
# signals, so this runs beside it. Both bits must meet once at least.
ECO1_MEETING_LOG := $(ECO1_DIR)/checks/meeting/simulation.log

# $(call meeting_check,NAME,LOG,SOURCE COPY,RTL,PERIOD NS)
define meeting_check
	$(call simulate,$(2),BENCH PASS,--top moberly_rmc_tb $(4) tb/models/*.sv \
		$(addprefix $(3)/tb/,rmc_ref_model.sv rmc_stimulus.sv moberly_rmc_tb.sv saturation_meeting.sv) \
		+test=saturation +period_ns=$(5))
	@for index in 0 1; do \
		grep "^MEETING bit $$index " $(2) \
			|| { echo "$(1): bit $$index met no set, see $(2)" >&2; exit 1; }; \
	done
endef

.PHONY: eco1-check-meeting
eco1-check-meeting: $(ECO1_SOURCES)
	$(call meeting_check,$@,$(ECO1_MEETING_LOG),$(ECO1_DIR),$(ECO1_RTL),1.25)

.PHONY: eco1-views eco1-handoff eco1-checks eco1-update-views
eco1-views: eco1-layout
	$(eco1_make) views

eco1-handoff: eco1-layout
	$(eco1_make) handoff-timing view-timing

eco1-checks:
	@status=0; \
	$(call check_step,eco1-check-floorplan,$(ECO1_DIR)/check-floorplan.log,$(MAKE) --no-print-directory eco1-check-floorplan) \
	$(call check_step,eco1-check-meeting,$(ECO1_DIR)/check-meeting.log,$(MAKE) --no-print-directory eco1-check-meeting) \
	$(eco1_make) checks || status=1; \
	exit $$status

# The committed 1.1 views, held to the ECO's layout by sign-off.
eco1-update-views: eco1-views
	mkdir -p views/1.1
	cp $(addprefix $(ECO1_VIEWS)/,moberly_rmc.lef moberly_rmc_ss.lib moberly_rmc_ff.lib) views/1.1/
