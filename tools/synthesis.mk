# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/moberly_rmc.v
SYNTH_FLAVORS ?= LVT
export SYNTH_THREADS ?= 4

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_LIBERTY := $(NLDM)/fakeregfile_128x64.lib
SYNTH_LIBERTY := $(foreach flavor,$(SYNTH_FLAVORS),\
	$(sort $(wildcard $(NLDM)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))) $(MACRO_LIBERTY)
SYNTH_INPUTS := $(RTL) $(FUNC_SDC) $(SDC_HELPER) tools/synth.tcl $(SYNTH_LIBERTY)

$(SYNTH_NETLIST): FORCE
	@$(STAGE) -o $@ -l $(SYNTH_DIR)/synth.log $(addprefix -i ,$(SYNTH_INPUTS)) \
		-s "$(shell gatesyn --version)" \
		-- gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_FLAVORS)
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@if grep -E "SDC-002.*couldn't read|no path is timed" $(SYNTH_DIR)/synth.log; then \
		echo "synth: the constraints were not read" >&2; rm -f $@; exit 1; fi
	@sed -n '2,5p' $(SYNTH_DIR)/reports/results.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# The netlist to prove is the synthesized one unless NETLIST names a later
# one, such as the placed netlist of the layout. Each gets its own folder.
NETLIST ?= $(SYNTH_NETLIST)
EQUIVALENCE_ROOT := $(BUILD_DIR)/equivalence
EQUIVALENCE_DIR := $(EQUIVALENCE_ROOT)/$(basename $(notdir $(NETLIST)))
EQUIVALENCE_LIBERTY := $(foreach flavor,LVT SLVT,\
	$(sort $(wildcard $(NLDM)/asap7sc7p5t_*_$(flavor)_SS_nldm_2*.lib*))) $(MACRO_LIBERTY)

.PHONY: equivalence eqcheck
equivalence: $(NETLIST)
	@$(STAGE) -o $(EQUIVALENCE_DIR)/proved -l $(EQUIVALENCE_DIR)/run.log \
		$(addprefix -i ,$(NETLIST) $(SYNTH_DIR)/stages/hints.lec $(RTL) tools/eqcheck/run.sh $(EQUIVALENCE_LIBERTY)) \
		-s "$(shell eqcheck --version)" \
		-- tools/eqcheck/run.sh $(EQUIVALENCE_DIR) $(NETLIST) $(SYNTH_DIR)/stages $(EQUIVALENCE_LIBERTY)
	@tail -n 2 $(EQUIVALENCE_DIR)/run.log

eqcheck: equivalence
