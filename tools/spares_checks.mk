# SPARE STAGE ON CUT SPINE CHANNELS
# Release 2.0 laid out up to scan stitching with 1.08 um y halos, under which
# the tap stage cuts away the rows between stacked SRAM pairs. The floorplan
# log must show the cut channels, and the spare stage must then stop with the
# line that names the first spine island without a row.
SPARES_BROKEN_DIR ?= $(COMPACT_DIR)/spares_broken
SPARES_BROKEN_HALO ?= 1.08
SPARES_BROKEN_SETTINGS := $(SPARES_BROKEN_DIR)/halo_settings.tcl
SPARES_BROKEN_NETLIST := $(COMPACT_DIR)/synth/moberly_rmc.v
spares_broken_cut = ^tap cut: spine gap 37\.920 to 41\.040 um keeps 0 of the 3 rows
spares_broken_line = ^Error: spare_cells\.tcl, [0-9]+ spare island 1_spine: no row holds its point 35\.856 39\.480 um in the spine gap$$
spares_broken_make = $(MAKE) --no-print-directory LAYOUT_DIR=$(SPARES_BROKEN_DIR) \
	LAYOUT_NETLIST=$(SPARES_BROKEN_NETLIST) LAYOUT_SDC=$(GRADE900_CONSTRAINTS)/func.sdc \
	CONSTRAINTS_DIR=$(GRADE900_CONSTRAINTS) LAYOUT_THREADS=4 FLOW_GRADE=$(SPARES_BROKEN_SETTINGS) \
	FLOW_GRADE_INPUTS="$(COMPACT_SETTINGS) $(COMPACT_SETTING_INPUTS)"

.PHONY: compact-spares-broken
compact-spares-broken:
	@test -f $(SPARES_BROKEN_NETLIST) || { echo "spare stage check: no netlist $(SPARES_BROKEN_NETLIST)" >&2; exit 1; }
	@mkdir -p $(SPARES_BROKEN_DIR)/logs
	@printf 'source %s\nset macro_halo_y %s\n' $(COMPACT_SETTINGS) $(SPARES_BROKEN_HALO) > $(SPARES_BROKEN_SETTINGS)
	$(spares_broken_make) $(SPARES_BROKEN_DIR)/5_scan_stitch.odb
	@grep -qE '$(spares_broken_cut)' $(SPARES_BROKEN_DIR)/logs/1_floorplan.log || { \
		echo "spare stage check: the floorplan kept the channel over lane 3 (see $(SPARES_BROKEN_DIR)/logs/1_floorplan.log)"; \
		exit 1; }
	@rm -f $(SPARES_BROKEN_DIR)/5_spares.odb $(SPARES_BROKEN_DIR)/5_spares.odb.inputs $(SPARES_BROKEN_DIR)/logs/5_spares.log
	@log=$(SPARES_BROKEN_DIR)/logs/5_spares.log; \
	if $(spares_broken_make) $(SPARES_BROKEN_DIR)/5_spares.odb > $(SPARES_BROKEN_DIR)/make.log 2>&1; then \
		echo "spare stage PASSED the layout with cut channels (see $$log)"; exit 1; \
	elif ! grep -qE '$(spares_broken_line)' $$log; then \
		echo "spare stage failed without the expected line (see $$log and $(SPARES_BROKEN_DIR)/make.log)"; exit 1; \
	else \
		echo "spare stage fails on cut channels: $$(grep -E '$(spares_broken_line)' $$log)"; \
	fi
