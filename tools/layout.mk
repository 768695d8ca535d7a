LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/moberly_rmc.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
LAYPNR ?= laypnr
OPENROAD ?= openroad

layout_env = RESULTS_DIR=$(LAYOUT_DIR) SYNTH_NETLIST_FILES=$(LAYOUT_NETLIST) \
	SDC_FILE=$(LAYOUT_SDC) NUM_CORES=$(LAYOUT_THREADS)
layout_common = flow/settings.tcl flow/read_design.tcl flow/checks.tcl
layout_timing = flow/timing_setup.tcl $(LAYOUT_SDC) constraints/boundary.sdc $(SDC_HELPER)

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

$(LAYOUT_DIR)/6_detail_place.odb: $(LAYOUT_DIR)/5_scan_stitch.odb flow/detail_place.tcl \
		flow/report_place.tcl $(layout_timing) $(layout_common)
	$(call layout_stage,$@,flow/detail_place.tcl,$< flow/report_place.tcl $(layout_timing))
	$(call layout_sdc_check,$@)

$(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/6_detail_place.odb ;

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl flow/settings.tcl
	env $(layout_env) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/picture.tcl \
		> $(LAYOUT_DIR)/logs/picture.log 2>&1

# TARGETS
.PHONY: floorplan global-place place layout-picture check-floorplan
floorplan: $(LAYOUT_DIR)/3_scan_swap.odb
global-place: $(LAYOUT_DIR)/5_scan_stitch.odb
place: $(LAYOUT_DIR)/place.def $(LAYOUT_DIR)/place.v
layout-picture: $(LAYOUT_DIR)/place.png

check-floorplan: $(LAYOUT_DIR)/place.def $(LAYOUT_NETLIST) scripts/check_floorplan.tcl
	env $(layout_env) $(LAYPNR) -exit scripts/check_floorplan.tcl
