LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/moberly_rmc.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
VIEWS_DIR ?= build/views
CONSTRAINTS_DIR ?= constraints
FLOW_GRADE ?=
FLOW_GRADE_INPUTS ?=
LAYOUT_CHECK_DIR ?= build/signoff/layout_check
SIGNOFF_CONFIG ?= signoff/moberly_rmc.toml

# A grade's settings file and constraints folder join the environment only
# when it names them, so the stages of release 1.0 keep their settings. The
# settings files that a grade's file sources are inputs of every stage too.
layout_env = RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) NUM_CORES=$(LAYOUT_THREADS) \
	$(if $(FLOW_GRADE),FLOW_GRADE=$(FLOW_GRADE) CONSTRAINTS_DIR=$(CONSTRAINTS_DIR))
layout_common = flow/settings.tcl flow/read_design.tcl flow/checks.tcl $(FLOW_GRADE) $(FLOW_GRADE_INPUTS)
layout_timing = flow/timing_setup.tcl $(LAYOUT_SDC) constraints/functional.sdc constraints/boundary.sdc $(SDC_HELPER)
layout_report = flow/report_stage.tcl flow/clock_network.tcl

# The router's timer only warns when an SDC object matches nothing (ports,
# pins, instances, clocks, nets, library cells, empty exception lists), so
# the stage logs are searched for those messages.
layout_unmatched = STA-(0349|0351|0354|0361|0363|0366|0440|047[0-9])

# $(call layout_stage,OUTPUT,SCRIPT,OTHER INPUTS)
define layout_stage
	scripts/stage.sh -o $(1) $(foreach file,$(2) $(3) $(layout_common),-i $(file)) \
		-s "$(layout_env)" -l $(LAYOUT_DIR)/logs/$(notdir $(basename $(1))).log \
		-- env $(layout_env) $(LAYPNR) -exit $(2)
endef

define layout_sdc_check
	@if grep -E '$(layout_unmatched)' $(LAYOUT_DIR)/logs/$(notdir $(basename $(1))).log; then \
		echo "layout: a constraint matches nothing" >&2; exit 1; fi
endef

# STAGES
$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/macro_placement.tcl flow/pin_placement.tcl \
		$(LAYOUT_NETLIST) $(layout_common)
	$(call layout_stage,$@,flow/floorplan.tcl,flow/macro_placement.tcl flow/pin_placement.tcl $(LAYOUT_NETLIST))

$(LAYOUT_DIR)/2_power_grid.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/power_grid.tcl $(layout_common)
	$(call layout_stage,$@,flow/power_grid.tcl,$<)

$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/2_power_grid.odb flow/scan_swap.tcl $(layout_common)
	$(call layout_stage,$@,flow/scan_swap.tcl,$<)

$(LAYOUT_DIR)/4_global_place.odb: $(LAYOUT_DIR)/3_scan_swap.odb flow/global_place.tcl \
		$(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/global_place.tcl,$< $(layout_timing))
	$(call layout_sdc_check,$@)

$(LAYOUT_DIR)/5_scan_stitch.odb: $(LAYOUT_DIR)/4_global_place.odb flow/scan_stitch.tcl \
		$(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/scan_stitch.tcl,$< $(layout_timing))
	$(call layout_sdc_check,$@)

# Spare cells join only a grade whose settings place them. Its detailed
# placement then reads the spare stage's database (DETAIL_PLACE_INPUT, and
# detail_place_input in its settings).
DETAIL_PLACE_INPUT ?= $(LAYOUT_DIR)/5_scan_stitch.odb

$(LAYOUT_DIR)/5_spares.odb: $(LAYOUT_DIR)/5_scan_stitch.odb flow/spare_cells.tcl $(layout_common)
	$(call layout_stage,$@,flow/spare_cells.tcl,$<)

$(LAYOUT_DIR)/spare_cells.txt: $(LAYOUT_DIR)/5_spares.odb ;

$(LAYOUT_DIR)/6_detail_place.odb: $(DETAIL_PLACE_INPUT) flow/detail_place.tcl \
		$(layout_report) $(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/detail_place.tcl,$< $(layout_report) $(layout_timing))
	$(call layout_sdc_check,$@)

$(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/6_detail_place.odb ;

$(LAYOUT_DIR)/7_cts.odb: $(LAYOUT_DIR)/6_detail_place.odb flow/clock_tree.tcl \
		$(layout_report) $(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/clock_tree.tcl,$< $(layout_report) $(layout_timing))
	$(call layout_sdc_check,$@)

$(LAYOUT_DIR)/8_global_route.odb: $(LAYOUT_DIR)/7_cts.odb flow/global_route.tcl \
		$(layout_report) $(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/global_route.tcl,$< $(layout_report) $(layout_timing))
	$(call layout_sdc_check,$@)

$(LAYOUT_DIR)/9_detail_route.odb: $(LAYOUT_DIR)/8_global_route.odb flow/detail_route.tcl \
		$(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/detail_route.tcl,$< $(layout_timing))
	$(call layout_sdc_check,$@)

# The ECO stage times the routed wires at sign-off's extraction, repairs what
# misses the flow's margins and routes the changes. The mode report times
# both modes at SS and FF before and after it.
$(LAYOUT_DIR)/10_eco.odb: $(LAYOUT_DIR)/9_detail_route.odb flow/eco.tcl flow/extraction.tcl \
		$(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/eco.tcl,$< flow/extraction.tcl $(layout_timing))
	$(call layout_sdc_check,$@)
	@grep -v '^added\|^resized' $(LAYOUT_DIR)/reports/eco.rpt

eco_mode_inputs = $(LAYOUT_DIR)/9_detail_route.odb $(LAYOUT_DIR)/10_eco.odb flow/mode_timing.tcl flow/extraction.tcl \
	$(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc constraints/functional.sdc constraints/shift.sdc \
	constraints/boundary.sdc $(SDC_HELPER) $(layout_common)
eco_mode_sessions = $(foreach db,9_detail_route 10_eco,$(foreach mode,func shift,\
	env $(layout_env) MODE_DB=$(LAYOUT_DIR)/$(db).odb MODE_SDC=$(CONSTRAINTS_DIR)/$(mode).sdc \
	MODE_REPORT=$(LAYOUT_DIR)/reports/mode_$(db)_$(mode).rpt $(LAYPNR) -exit flow/mode_timing.tcl \
	&& cat $(LAYOUT_DIR)/reports/mode_$(db)_$(mode).rpt >> $(LAYOUT_DIR)/reports/eco_modes.part &&))

$(LAYOUT_DIR)/reports/eco_modes.rpt: $(eco_mode_inputs)
	rm -f $(LAYOUT_DIR)/reports/eco_modes.part
	scripts/stage.sh -o $@ $(addprefix -i ,$(eco_mode_inputs)) -s "$(layout_env)" \
		-l $(LAYOUT_DIR)/logs/eco_modes.log \
		-- sh -c '$(eco_mode_sessions) mv $(LAYOUT_DIR)/reports/eco_modes.part $@'
	@cat $@

$(LAYOUT_DIR)/final.odb: $(LAYOUT_DIR)/10_eco.odb flow/finish.tcl \
		$(layout_report) $(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/finish.tcl,$< $(layout_report) $(layout_timing))
	$(call layout_sdc_check,$@)

$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v: $(LAYOUT_DIR)/final.odb ;

# GDS
# The kit's cells are merged by name into the routed DEF. The SRAM macro has
# no layout and stays an empty cell, which sign-off reads as a black box.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
gds_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
gds_cells = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
gds_settings = -rd technology_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lef_files=$(gds_lefs)' \
	-rd 'cell_gds_files=$(gds_cells)' -rd black_boxes=fakeregfile_128x64

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/stream_gds.py
	scripts/stage.sh -o $@ -i $< -i flow/stream_gds.py $(addprefix -i ,$(gds_lefs) $(gds_cells)) \
		-l $(LAYOUT_DIR)/logs/stream.log \
		-- $(KLAYOUT) -zz -r flow/stream_gds.py $(gds_settings) -rd def_file=$< -rd gds_file=$@

# PICTURES
# $(call draw_picture,DEF,PNG,WIDTH,LOG)
define draw_picture
	env $(layout_env) PICTURE_DEF=$(1) PICTURE_FILE=$(2) PICTURE_WIDTH=$(3) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl > $(4) 2>&1
endef

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl flow/settings.tcl
	$(call draw_picture,$<,$@,1200,$(LAYOUT_DIR)/logs/picture.log)

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/settings.tcl
	$(call draw_picture,$<,$@,800,$(LAYOUT_DIR)/logs/final_picture.log)

# The picture of the 1.0 layout in the release notes is committed, so it is
# made only on request. The README shows the newest release's picture.
.PHONY: readme-picture
readme-picture: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/settings.tcl
	$(call draw_picture,$<,doc/layout.png,360,$(LAYOUT_DIR)/logs/readme_picture.log)

# VIEWS
# Each corner's timing view is written in a session of its own, from the SDC
# without its set_driving_cell lines, which would add the port driver's delay
# to every arc of the model. The constraints folder is copied whole, since a
# mode's SDC sources the shared files beside it.
views_constraints = $(VIEWS_DIR)/constraints
views_sdc = $(views_constraints)/$(patsubst constraints/%,%,$(LAYOUT_SDC))
views_boundary = $(views_constraints)/boundary.sdc
views_inputs = $(views_sdc) $(views_boundary) $(views_constraints)/functional.sdc $(SDC_HELPER) flow/views.tcl \
	$(layout_common)

$(views_sdc): $(LAYOUT_SDC) constraints/functional.sdc constraints/boundary.sdc
	rm -rf $(views_constraints)
	mkdir -p $(views_constraints)
	cp -r constraints/. $(views_constraints)/
	grep -v '^set_driving_cell' constraints/boundary.sdc > $(views_boundary)
	grep -q '^set_driving_cell' constraints/boundary.sdc
	! grep -q 'set_driving_cell' $(views_boundary)

$(views_boundary) $(views_constraints)/functional.sdc: $(views_sdc) ;

views_written = $(VIEWS_DIR)/written
views_env = $(layout_env) VIEWS_DIR=$(views_written) VIEW_SDC=$(views_sdc)

$(views_written)/moberly_rmc_%.lib: $(LAYOUT_DIR)/final.odb $(views_inputs)
	scripts/stage.sh -o $@ $(foreach file,$< $(views_inputs),-i $(file)) \
		-s "$(views_env) VIEW_CORNER=$*" -l $(VIEWS_DIR)/logs/$*.log \
		-- env $(views_env) VIEW_CORNER=$* $(LAYPNR) -exit flow/views.tcl

$(views_written)/moberly_rmc.lef $(views_written)/moberly_rmc_ss.spef: $(views_written)/moberly_rmc_ss.lib ;
$(views_written)/moberly_rmc_ff.spef: $(views_written)/moberly_rmc_ff.lib ;

# The router puts its own name on the first line of each view. The delivered
# views name the rule that made them there instead.
views_note = Generated by make views from the routed layout (flow/views.tcl). Do not edit.

$(VIEWS_DIR)/moberly_rmc_%.lib: $(views_written)/moberly_rmc_%.lib
	sed '1s|^/\* generated-by: .* \*/$$|/* $(views_note) */|' $< > $@
	head -n 1 $@ | grep -q 'make views'

$(VIEWS_DIR)/moberly_rmc.lef: $(views_written)/moberly_rmc.lef
	sed '1s|^# generated-by: .*$$|# $(views_note)|' $< > $@
	head -n 1 $@ | grep -q 'make views'

$(VIEWS_DIR)/moberly_rmc_%.spef: $(views_written)/moberly_rmc_%.spef
	cp $< $@

# The LEF and the Liberty views are committed in views/, and sign-off holds
# them equal to the ones built from the layout that it signs off. After a
# layout change, this target copies the new ones there.
.PHONY: update-views
update-views: $(addprefix $(VIEWS_DIR)/,moberly_rmc.lef moberly_rmc_ss.lib moberly_rmc_ff.lib)
	mkdir -p views
	cp $^ views/

# TARGETS
.PHONY: floorplan global-place place layout-picture check-floorplan
.PHONY: cts route eco final views layout layout-check
floorplan: $(LAYOUT_DIR)/3_scan_swap.odb
global-place: $(LAYOUT_DIR)/5_scan_stitch.odb
place: $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v
layout-picture: $(LAYOUT_DIR)/place.png
cts: $(LAYOUT_DIR)/7_cts.odb
route: $(LAYOUT_DIR)/9_detail_route.odb
eco: $(LAYOUT_DIR)/10_eco.odb $(LAYOUT_DIR)/reports/eco_modes.rpt
final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds
views: $(addprefix $(VIEWS_DIR)/,moberly_rmc_ss.lib moberly_rmc_ff.lib moberly_rmc.lef moberly_rmc_ss.spef moberly_rmc_ff.spef)
layout: eco final views $(LAYOUT_DIR)/final.png

check-floorplan: $(LAYOUT_DIR)/place.def $(LAYOUT_NETLIST) scripts/check_floorplan.tcl
	env $(layout_env) $(LAYPNR) -exit scripts/check_floorplan.tcl

# Sign-off's timing, electrical and clock checks on the routed DEF, between
# layouts. The whole run is `make signoff`.
layout-check: $(LAYOUT_DIR)/final.def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(LAYOUT_CHECK_DIR)
