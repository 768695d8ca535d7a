CHECKS_DIR := $(BUILD_DIR)/checks
CHECK_THREADS ?= 4
POPPY ?= poppy

# INPUTS
# The checks judge the layout outputs as they find them and never build one.
# The routed netlist and DEF replace the placed ones once they exist.
SCAN_NETLIST ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.v) $(LAYOUT_DIR)/place.v)
SCAN_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
RESET_RTL_DIR ?= rtl
RESET_NETLIST ?= $(SCAN_NETLIST)
RESET_MONITOR := scripts/sram_reset_x.sv
SRAM_COUNT := 9
VT_DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/place.def)
CLOCK_DBS ?= $(LAYOUT_DIR)/7_cts.odb $(LAYOUT_DIR)/final.odb
CLOCK_MODES := func shift
CLOCK_CORNERS := ss ff

CHECK_NAMES := check-scan check-reset-x check-vt check-clocks
CELL_MODELS := $(CHECKS_DIR)/cells.v
SRAM_MODEL := tb/models/fakeregfile_128x64.sv
poppy_sim = $(POPPY) sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --seed 1

# $(call require_files,CHECK,FILES)
define require_files
	@for file in $(2); do \
		if [ ! -f "$$file" ]; then echo "$(1): $$file is missing" >&2; exit 1; fi; \
	done
endef

# $(call simulate,LOG,PASS LINE,SIMULATOR ARGUMENTS)
# A run passes only if the simulator exits 0 and the testbench printed its
# pass line, so a run cut short counts as a failure.
define simulate
	@mkdir -p $(dir $(1))
	@status=0; $(poppy_sim) $(3) > $(1) 2>&1 || status=$$?; \
	grep -v '^ *Time:' $(1) | tail -n 24; \
	if [ $$status -ne 0 ] || ! grep -q '^$(2)$$' $(1); then \
		echo "simulation failed (exit $$status), see $(1)" >&2; exit 1; fi
endef

# $(call check_step,NAME,LOG,COMMAND)
# One check of a group: its output goes to LOG, a PASS or FAIL line to the
# terminal, and a failure sets the group's status.
check_step = $(3) > $(2) 2>&1 && echo "$(1) PASS" || { echo "$(1) FAIL (see $(2))"; status=1; };

$(CELL_MODELS): scripts/check_cell_models.py
	python3 scripts/check_cell_models.py $@

.PHONY: checks checks-broken $(CHECK_NAMES)

# SCAN SHIFT
check-scan: $(CELL_MODELS)
	$(call require_files,$@,$(SCAN_NETLIST) $(SCAN_CHAINS))
	@echo "check-scan: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	$(call simulate,$(CHECKS_DIR)/scan/simulation.log,SCAN PASS,\
		--top scan_shift_tb -nospecify $(CELL_MODELS) $(SRAM_MODEL) $(SCAN_NETLIST) \
		tb/scan_shift_tb.sv +chains=$(SCAN_CHAINS))

# RESET FROM UNKNOWN STATE
check-reset-x: $(CELL_MODELS)
	$(call require_files,$@,$(RESET_NETLIST))
	@echo "check-reset-x: RTL in $(RESET_RTL_DIR)"
	$(call simulate,$(CHECKS_DIR)/reset_x/rtl.log,RESET X PASS,\
		--top reset_x_tb $(sort $(wildcard $(RESET_RTL_DIR)/*.sv)) tb/models/*.sv tb/reset_x_tb.sv $(RESET_MONITOR))
	@echo "check-reset-x: $(RESET_NETLIST)"
	$(call simulate,$(CHECKS_DIR)/reset_x/netlist.log,RESET X PASS,\
		--top reset_x_tb -nospecify $(CELL_MODELS) $(SRAM_MODEL) $(RESET_NETLIST) tb/reset_x_tb.sv $(RESET_MONITOR))
	@for log in $(CHECKS_DIR)/reset_x/rtl.log $(CHECKS_DIR)/reset_x/netlist.log; do \
		count=$$(grep -c '^SRAM X PASS ' $$log); \
		if [ "$$count" -ne $(SRAM_COUNT) ]; then \
			echo "check-reset-x: $$count of $(SRAM_COUNT) SRAMs passed the monitor in $$log" >&2; exit 1; fi; \
	done

# THRESHOLD FLAVORS
check-vt:
	$(call require_files,$@,$(VT_DEF))
	python3 scripts/check_vt.py $(VT_DEF)

# CLOCK TREE
# One router session per database, mode and corner. Parasitics are read from
# the SPEF beside a database when the layout wrote one, else estimated.
check-clocks:
	@mkdir -p $(CHECKS_DIR)/clocks
	@failed=0; \
	for database in $(CLOCK_DBS); do \
		if [ ! -f "$$database" ]; then echo "check-clocks: $$database is missing"; failed=1; continue; fi; \
		spef="$${database%.odb}.spef"; [ -f "$$spef" ] || spef=""; \
		for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
			log=$(CHECKS_DIR)/clocks/$$(basename $$database .odb)_$${mode}_$$corner.log; \
			env CHECK_DB=$$database CHECK_SPEF=$$spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
				CONSTRAINTS_DIR=$(CONSTRAINTS_DIR) NUM_CORES=$(CHECK_THREADS) $(LAYPNR) -exit scripts/check_clocks.tcl \
				> $$log 2>&1 || failed=1; \
			grep -E '^(clocks|insertion|sram lead worst|port registers|FAIL)' $$log \
				|| { echo "check-clocks: no result in $$log"; failed=1; }; \
			grep -q "^clocks: $$mode $$corner pass$$" $$log || failed=1; \
		done; done; \
	done; \
	exit $$failed

# ALL CHECKS
checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for check in $(CHECK_NAMES); do \
		if $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.log 2>&1; then \
			echo "$$check PASS"; \
		else \
			echo "$$check FAIL (see $(CHECKS_DIR)/$$check.log)"; failed=1; \
		fi; \
	done; \
	exit $$failed

# BROKEN INPUTS
# Every check is run once on an input with a known fault, in a checks folder
# of its own, and must fail on it with its own failure line: a scan chain
# that skips one flop, the egress without its core reset, an unknown SRAM
# read enable, a third of the cells made SLVT, and the placed database before
# its tree. A grade with gated SRAM clocks adds its edge check on an RTL copy
# whose sums macro has both gate enables tied high.
BROKEN_DIR := $(CHECKS_DIR)/broken
broken_gates = $(filter check-sram-clocks,$(GRADE900_GATED_CHECKS))
broken_gates_run = "SRAM CLOCK FAIL|grade900-check-sram-clocks SRAM_CLOCKS_RTL_DIR=$(BROKEN_DIR)/gates_rtl \
	SRAM_CLOCKS_DIR=$(BROKEN_DIR)/sram_clocks"

checks-broken:
	@mkdir -p $(BROKEN_DIR)
	python3 scripts/check_faults.py chain $(SCAN_NETLIST) $(SCAN_CHAINS) $(BROKEN_DIR)/netlist.v
	python3 scripts/check_faults.py reset $(RESET_RTL_DIR) $(BROKEN_DIR)/rtl
	python3 scripts/check_faults.py sram-enable $(RESET_RTL_DIR) $(BROKEN_DIR)/sram_rtl
	python3 scripts/check_faults.py slvt $(VT_DEF) $(BROKEN_DIR)/cells.def
	$(if $(broken_gates),python3 scripts/check_faults.py sram-gates $(RESET_RTL_DIR) $(BROKEN_DIR)/gates_rtl)
	@failed=0; index=0; \
	for run in "SCAN FAIL|check-scan SCAN_NETLIST=$(BROKEN_DIR)/netlist.v" \
	           "RESET X FAIL|check-reset-x RESET_RTL_DIR=$(BROKEN_DIR)/rtl" \
	           "SRAM X FAIL|check-reset-x RESET_RTL_DIR=$(BROKEN_DIR)/sram_rtl" \
	           "vt: FAIL|check-vt VT_DEF=$(BROKEN_DIR)/cells.def" \
	           "FAIL|check-clocks CLOCK_DBS=$(LAYOUT_DIR)/6_detail_place.odb" \
	           $(if $(broken_gates),$(broken_gates_run)); do \
		expected=$${run%%|*}; run=$${run#*|}; name=$${run%% *}; index=$$((index + 1)); \
		log=$(BROKEN_DIR)/$$index-$$name.log; \
		if $(MAKE) --no-print-directory $$run CHECKS_DIR=$(BROKEN_DIR)/checks-$$index > $$log 2>&1; then \
			echo "$$name PASSED a broken input (see $$log)"; failed=1; \
		elif ! grep -q "$$expected" $$log $(BROKEN_DIR)/checks-$$index/*/*.log 2>/dev/null; then \
			echo "$$name failed without '$$expected' (see $$log)"; failed=1; \
		else \
			echo "$$name fails on its broken input with '$$expected'"; \
		fi; \
	done; \
	exit $$failed
