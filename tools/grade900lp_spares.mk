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
	GRADE900_PICTURE=doc/layout_1_4.png

SPARES_TARGETS := sources synth place layout views checks check-floorplan check-meeting equivalence \
	handoff layout-check update-views picture
.PHONY: $(addprefix spares-,$(SPARES_TARGETS))
$(addprefix spares-,$(SPARES_TARGETS)): spares-%:
	$(spares_make) grade900-$*
