# FLOORPLAN CHECK OF THE 1 GHZ GRADE (RELEASE 2.1)
# The floorplan check with 2.1's targets, which are 2.0's outline, rows,
# halos, macro places, pin sides and layers with 2.1's own starting
# utilization. The pin order is held to 2.0's abstract. The check reads the
# DEF as it finds it (PLACED_DEF, the placed one by default) and builds none.
FAST_PIN_ORDER ?= views/2.0/moberly_rmc.lef
FAST_FLOORPLAN_CONSTRAINTS ?= constraints/grade1000
FAST_BROKEN_DIR ?= $(FAST_DIR)/floorplan_broken
fast_floorplan_env = RESULTS_DIR=$(FAST_LAYOUT) SYNTH_NETLIST_FILES=$(FAST_DIR)/synth/moberly_rmc.v \
	SDC_FILE=$(FAST_FLOORPLAN_CONSTRAINTS)/func.sdc CONSTRAINTS_DIR=$(FAST_FLOORPLAN_CONSTRAINTS) NUM_CORES=2 \
	FLOW_GRADE=$(FAST_SETTINGS) FLOORPLAN_TARGETS=fast PIN_ORDER_REFERENCE=$(FAST_PIN_ORDER)

.PHONY: fast-check-floorplan fast-check-floorplan-broken
fast-check-floorplan: PLACED_DEF ?= $(FAST_LAYOUT)/place.def
fast-check-floorplan:
	$(call require_files,$@,$(PLACED_DEF) $(FAST_DIR)/synth/moberly_rmc.v)
	env $(fast_floorplan_env) PLACED_DEF=$(PLACED_DEF) $(LAYPNR) -exit scripts/check_floorplan.tcl

# The three broken copies of 2.0's rule, made from 2.1's placed DEF and
# judged with 2.1's targets.
fast-check-floorplan-broken:
	$(MAKE) --no-print-directory compact-check-floorplan-broken COMPACT_PLACED_DEF=$(FAST_LAYOUT)/place.def \
		COMPACT_BROKEN_DIR=$(FAST_BROKEN_DIR) compact_floorplan_env="$(fast_floorplan_env)"

# CROSSINGS AT A MOVING PHASE
# At 1.000 ns cfg_clk is exactly ten clk periods, so the sign-off bench sees
# cfg_clk at one phase of clk. These runs take the register, reset and
# meeting cases at a clk period whose half is whole in picoseconds, under the
# bench's 1 ps precision, and which does not divide 10 ns. At 1.002 ns the
# phase steps back 20 ps on every cfg_clk cycle and takes 501 values. A
# period that gives fewer than 100 phases stops the target.
# Keep the step small: at 1.006 ns (60 ps a cycle) the register case's reads
# placed alike fall on different take edges in all four of its tries.
FAST_PHASE_PERIOD ?= 1.002
FAST_PHASE_COUNT := 100
FAST_PHASES_SOURCES ?= $(FAST_DIR)
FAST_PHASES_DIR ?= $(FAST_DIR)/checks/phases
fast_phases_rtl = $(addprefix $(FAST_PHASES_SOURCES)/,$(RTL) rtl/rmc_ram_clock_gates.sv)
fast_phases_bench = $(addprefix $(FAST_PHASES_SOURCES)/tb/,rmc_ref_model.sv rmc_stimulus.sv moberly_rmc_tb.sv)

.PHONY: fast-check-phases
fast-check-phases:
	$(fast_make) grade900-sources
	@awk -v period=$(FAST_PHASE_PERIOD) 'BEGIN { half = int(period * 500 + 0.5); \
		if (half < 1 || (period * 500 - half) ^ 2 > 1e-12) { \
			print "$@: half of $(FAST_PHASE_PERIOD) ns is no whole number of ps" > "/dev/stderr"; exit 1 }; \
		divisor = 2 * half; remainder = 10000 % divisor; \
		while (remainder > 0) { next_remainder = divisor % remainder; divisor = remainder; remainder = next_remainder }; \
		phases = 2 * half / divisor; print "$@: phases of cfg_clk against clk: " phases; \
		if (phases < $(FAST_PHASE_COUNT)) { \
			print "$@: fewer than $(FAST_PHASE_COUNT) phases at $(FAST_PHASE_PERIOD) ns" > "/dev/stderr"; exit 1 } }'
	$(call require_files,$@,$(fast_phases_rtl) $(fast_phases_bench))
	@echo "$@: $(FAST_PHASES_SOURCES) at $(FAST_PHASE_PERIOD) ns"
	$(call simulate,$(FAST_PHASES_DIR)/registers.log,BENCH PASS,--top moberly_rmc_tb $(fast_phases_rtl) tb/models/*.sv \
		$(fast_phases_bench) +test=registers +period_ns=$(FAST_PHASE_PERIOD))
	$(call simulate,$(FAST_PHASES_DIR)/resets.log,BENCH PASS,--top moberly_rmc_tb $(fast_phases_rtl) tb/models/*.sv \
		$(fast_phases_bench) +test=resets +period_ns=$(FAST_PHASE_PERIOD))
	$(call meeting_check,$@,$(FAST_PHASES_DIR)/meeting.log,$(FAST_PHASES_SOURCES),$(fast_phases_rtl),$(FAST_PHASE_PERIOD))
	@for run in registers resets meeting; do \
		grep -q '^clk period $(FAST_PHASE_PERIOD)' $(FAST_PHASES_DIR)/$$run.log \
			|| { echo "$@: the $$run run did not take $(FAST_PHASE_PERIOD) ns, see $(FAST_PHASES_DIR)/$$run.log" >&2; exit 1; }; \
	done

# DROP-IN ABSTRACT
# The built LEF against 2.0's committed one: size, signal and supply pins
# and obstructions.
FAST_LEF ?= $(FAST_DIR)/views/moberly_rmc.lef
FAST_LEF_REFERENCE ?= views/2.0/moberly_rmc.lef

.PHONY: fast-check-lef
fast-check-lef:
	python3 scripts/compare_lef.py $(FAST_LEF_REFERENCE) $(FAST_LEF)

# ALL OWN CHECKS
# The floorplan check on the routed DEF, the meeting check at 1.000 ns, the
# saturated counters, the SRAM clock edges, the census, the crossings at a
# moving phase and the abstract, then the scan shift, four-state reset, SLVT
# share and clock checks of release 1.0 on 2.1's layout. Every part runs,
# and the target fails if any does.
.PHONY: fast-checks
fast-checks:
	@status=0; mkdir -p $(FAST_DIR)/checks; \
	$(call check_step,fast-check-floorplan,$(FAST_DIR)/checks/check-floorplan.log,\
		$(MAKE) --no-print-directory fast-check-floorplan PLACED_DEF=$(FAST_LAYOUT)/final.def) \
	$(call check_step,fast-check-meeting,$(FAST_DIR)/checks/check-meeting.log,\
		$(MAKE) --no-print-directory fast-check-meeting) \
	$(call check_step,fast-check-saturated,$(FAST_DIR)/checks/check-saturated.log,\
		$(MAKE) --no-print-directory fast-check-saturated) \
	$(call check_step,fast-check-sram-clocks,$(FAST_DIR)/checks/check-sram-clocks.log,\
		$(MAKE) --no-print-directory fast-check-sram-clocks) \
	$(call check_step,fast-census,$(FAST_DIR)/checks/census.log,$(MAKE) --no-print-directory fast-census) \
	$(call check_step,fast-check-phases,$(FAST_DIR)/checks/check-phases.log,\
		$(MAKE) --no-print-directory fast-check-phases) \
	$(call check_step,fast-check-lef,$(FAST_DIR)/checks/check-lef.log,$(MAKE) --no-print-directory fast-check-lef) \
	$(fast_make) grade900-own-checks || status=1; \
	exit $$status
