# FLOORPLAN CHECK OF THE COMPACT DERIVATIVE (RELEASE 2.0)
# The floorplan check with the compact targets, and the pin order along each
# edge held to 1.5's abstract, which sign-off keeps equal to 1.5's final
# layout. 1.5's final DEF can be given as the reference instead.
COMPACT_DIR ?= $(BUILD_DIR)/grade900lp_compact
COMPACT_LAYOUT ?= $(COMPACT_DIR)/layout
COMPACT_PLACED_DEF ?= $(COMPACT_LAYOUT)/place.def
COMPACT_SETTINGS ?= flow/grade900lp_compact.tcl
COMPACT_PIN_ORDER ?= views/1.5/moberly_rmc.lef
COMPACT_BROKEN_DIR ?= $(COMPACT_DIR)/floorplan_broken
compact_floorplan_env = RESULTS_DIR=$(COMPACT_LAYOUT) SYNTH_NETLIST_FILES=$(COMPACT_DIR)/synth/moberly_rmc.v \
	SDC_FILE=$(GRADE900_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(GRADE900_CONSTRAINTS) NUM_CORES=2 \
	FLOW_GRADE=$(COMPACT_SETTINGS) FLOORPLAN_TARGETS=compact PIN_ORDER_REFERENCE=$(COMPACT_PIN_ORDER)

# BROKEN COPIES
# Each copy of the placed DEF carries one fault, and the check must fail on
# it with the line that names the fault: init_word[0] and init_word[63]
# swapped, the west SRAM of lane 1 moved up by 2.16 um, and
# bin_picture_end moved to the east edge. Each edit must hit its target
# exactly once, or no copy is made.
compact_swap_pins = awk -v first='init_word[0]' -v second='init_word[63]' \
	'FNR == 1 { pass++ }; /^PINS / { pins = 1 }; /^END PINS/ { pins = 0 }; pins && $$1 == "-" { pin = $$2 }; \
	pins && /\+ (PLACED|FIXED) \(/ && (pin == first || pin == second) { \
		if (pass == 1) { place[pin] = $$0; found++ } else { $$0 = place[pin == first ? second : first] } }; \
	pass == 2 { print }; END { exit found != 2 }'

compact_move_sram = awk -v master=fakeregfile_128x64 '/^UNITS DISTANCE MICRONS/ { units = $$4 }; \
	$$1 == "-" && $$3 == master && $$2 ~ /lane[^0-9]*1[^0-9].*ram_low/ && /\+ (PLACED|FIXED) \(/ { \
		for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 2) += 2.16 * units; moved++; break } }; \
	{ print }; END { exit moved != 1 }'

compact_pin_east = awk -v name=bin_picture_end '/^DIEAREA/ { die_x = $$7 }; /^PINS / { pins = 1 }; \
	/^END PINS/ { pins = 0 }; pins && $$1 == "-" { pin = $$2 }; \
	pins && pin == name && /\+ (PLACED|FIXED) \(/ { $$4 = die_x - $$4; moved++ }; \
	{ print }; END { exit moved != 1 }'

compact_broken_runs = \
	"swapped_pins|^FAIL  pin order on the west edge: .* is init_word\[63\] where the reference has init_word\[0\]$$" \
	"moved_sram|^FAIL  lane 1 SRAMs at " \
	"east_pin|^FAIL  pin order on the east edge: 1 pins, 0 in the reference, .* is bin_picture_end where the reference has no pin$$"

.PHONY: compact-check-floorplan-broken
compact-check-floorplan-broken:
	@mkdir -p $(COMPACT_BROKEN_DIR)
	@test -f $(COMPACT_PLACED_DEF) || { echo "floorplan check: no placed DEF $(COMPACT_PLACED_DEF)" >&2; exit 1; }
	@failed=0; \
	for run in $(compact_broken_runs); do \
		fault=$${run%%|*}; expected=$${run#*|}; broken=$(COMPACT_BROKEN_DIR)/$$fault.def; \
		log=$(COMPACT_BROKEN_DIR)/$$fault.log; \
		case $$fault in \
			swapped_pins) $(compact_swap_pins) $(COMPACT_PLACED_DEF) $(COMPACT_PLACED_DEF) ;; \
			moved_sram) $(compact_move_sram) $(COMPACT_PLACED_DEF) ;; \
			east_pin) $(compact_pin_east) $(COMPACT_PLACED_DEF) ;; \
		esac > $$broken || { echo "floorplan check: no broken copy for $$fault"; failed=1; continue; }; \
		if env $(compact_floorplan_env) PLACED_DEF=$$broken $(LAYPNR) -exit scripts/check_floorplan.tcl > $$log 2>&1; then \
			echo "floorplan check PASSED the layout with $$fault (see $$log)"; failed=1; \
		elif ! grep -qE "$$expected" $$log; then \
			echo "floorplan check failed on $$fault without '$$expected' (see $$log)"; failed=1; \
		else \
			echo "floorplan check fails on $$fault: $$(grep -E "$$expected" $$log)"; \
		fi; \
	done; \
	exit $$failed
