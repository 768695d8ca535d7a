HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff

handoff_name = $(HANDOFF_DIR)/moberly_rmc
handoff_sdc = $(foreach mode,$(HANDOFF_MODES),$(handoff_name)_$(mode).sdc)
handoff_files = $(handoff_name).gds $(handoff_name).lef $(handoff_name).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(handoff_name)_$(corner).spef $(handoff_name)_$(corner).lib) \
	$(handoff_sdc) $(handoff_name)_scan_chains.txt $(if $(HANDOFF_SPARES),$(handoff_name)_spare_cells.txt) \
	$(if $(HANDOFF_ECO),$(addprefix $(handoff_name)_,spares_used.txt spares_left.txt masks.txt))
handoff_manifest = $(HANDOFF_DIR)/manifest.txt

# LAYOUT AND VIEWS
# Copied under plain names from the layout and view stages, which make
# rebuilds only where their inputs changed.
define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

$(handoff_name).gds: $(LAYOUT_DIR)/final.gds
	$(handoff_copy)

$(handoff_name).v: $(LAYOUT_DIR)/final.v
	$(handoff_copy)

$(handoff_name)_scan_chains.txt: $(LAYOUT_DIR)/scan_chains.txt
	$(handoff_copy)

# A layout with spare cells adds their list: instance, cell, island,
# location, orientation and clock.
$(handoff_name)_spare_cells.txt: $(LAYOUT_DIR)/spare_cells.txt
	$(handoff_copy)

# A metal-only ECO adds the spares it used and those it left, and the masks
# that differ from its base.
$(handoff_name)_spares_used.txt: $(LAYOUT_DIR)/eco_spares.txt
	$(handoff_copy)

$(handoff_name)_spares_left.txt: $(LAYOUT_DIR)/spares_left.txt
	$(handoff_copy)

$(handoff_name)_masks.txt: $(LAYOUT_DIR)/masks.txt
	$(handoff_copy)

$(handoff_name).lef: $(VIEWS_DIR)/moberly_rmc.lef
	$(handoff_copy)

$(handoff_name)_%.spef: $(VIEWS_DIR)/moberly_rmc_%.spef
	$(handoff_copy)

$(handoff_name)_%.lib: $(VIEWS_DIR)/moberly_rmc_%.lib
	$(handoff_copy)

# CONSTRAINTS
# The router reads each mode's SDC at SS as sign-off does, and writes it back
# with every port delay, pin and clock by name. The stage output stays in the
# work folder with its input hash, and the set gets a copy.
handoff_env = RESULTS_DIR=$(LAYOUT_DIR) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_WORK=$(HANDOFF_WORK) \
	CONSTRAINTS_DIR=$(CONSTRAINTS_DIR)
handoff_inputs = $(LAYOUT_DIR)/final.odb constraints/functional.sdc constraints/shift.sdc constraints/boundary.sdc \
	$(SDC_HELPER) flow/handoff_sdc.tcl $(layout_common)
handoff_sdc_corner = ss
handoff_mode = $(word 1,$(subst _, ,$*))
handoff_corner = $(word 2,$(subst _, ,$*))

# A written SDC that still sources a file or calls a procedure cannot be read
# by the chip team, so the stage fails and its output is removed.
handoff_outside = ^[[:space:]]*(source|proc)[[:space:]]|/opt/signoff|clock_arrival|mean_arrival

$(HANDOFF_WORK)/sdc/moberly_rmc_%.sdc: $(CONSTRAINTS_DIR)/%.sdc $(handoff_inputs)
	scripts/stage.sh -o $@ $(foreach file,$< $(handoff_inputs),-i $(file)) \
		-l $(HANDOFF_WORK)/logs/sdc_$*.log \
		-- env $(handoff_env) HANDOFF_MODE=$* HANDOFF_CORNER=$(handoff_sdc_corner) HANDOFF_SDC_OUT=$@ \
		$(LAYPNR) -exit flow/handoff_sdc.tcl
	@if grep -E '$(layout_unmatched)' $(HANDOFF_WORK)/logs/sdc_$*.log; then \
		echo "handoff: a constraint of $* matches nothing" >&2; rm -f $@; exit 1; fi
	@if grep -n -E '$(handoff_outside)' $@; then \
		echo "handoff: $@ needs a file or procedure from outside" >&2; rm -f $@; exit 1; fi

$(handoff_name)_%.sdc: $(HANDOFF_WORK)/sdc/moberly_rmc_%.sdc
	$(handoff_copy)

# Kept, or make would delete them as intermediate files and rerun the stage.
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc/moberly_rmc_$(mode).sdc)

# SDC CHECK
# Every endpoint's slack is reported twice for each mode and corner: with the
# committed SDC and with the written one. At SS, where the written SDC was
# made, both reports must be the same to the femtosecond. At FF the reference
# pins differ, since the committed SDC picks the register nearest the mean
# arrival at FF, so the differences are only counted. Slacks are given as
# committed/written.
handoff_reports = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(foreach source,committed written,$(HANDOFF_WORK)/reports/$(mode)_$(corner)_$(source).rpt)))
handoff_check = $(HANDOFF_WORK)/sdc_check.txt

$(HANDOFF_WORK)/reports/%_committed.rpt: $(CONSTRAINTS_DIR)/func.sdc $(CONSTRAINTS_DIR)/shift.sdc $(handoff_inputs)
	scripts/stage.sh -o $@ $(foreach file,$(CONSTRAINTS_DIR)/$(handoff_mode).sdc $(handoff_inputs),-i $(file)) \
		-l $(@:.rpt=.log) \
		-- env $(handoff_env) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
		HANDOFF_REPORT=$@ $(LAYPNR) -exit flow/handoff_sdc.tcl

$(HANDOFF_WORK)/reports/%_written.rpt: $(handoff_sdc) $(handoff_inputs)
	scripts/stage.sh -o $@ $(foreach file,$(handoff_name)_$(handoff_mode).sdc $(handoff_inputs),-i $(file)) \
		-l $(@:.rpt=.log) \
		-- env $(handoff_env) HANDOFF_MODE=$(handoff_mode) HANDOFF_CORNER=$(handoff_corner) \
		HANDOFF_SDC_IN=$(handoff_name)_$(handoff_mode).sdc HANDOFF_REPORT=$@ \
		$(LAYPNR) -exit flow/handoff_sdc.tcl
	@if grep -E '$(layout_unmatched)' $(@:.rpt=.log); then \
		echo "handoff: a name in the written SDC matches nothing" >&2; rm -f $@; exit 1; fi

$(handoff_check): $(handoff_reports)
	@rm -f $@
	@failed=0; { \
	printf '%-6s %-6s %9s %7s %18s %18s\n' mode corner endpoints differ "setup ps" "hold ps"; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
		committed=$(HANDOFF_WORK)/reports/$${mode}_$${corner}_committed.rpt; \
		written=$(HANDOFF_WORK)/reports/$${mode}_$${corner}_written.rpt; \
		total=$$(grep -c -E '\((MET|VIOLATED)\)$$' $$committed || true); \
		changed=$$(diff $$committed $$written | grep -c -E '^<.*\((MET|VIOLATED)\)$$' || true); \
		setup=$$(sed -n 's/^worst slack max //p' $$committed $$written | paste -s -d/); \
		hold=$$(sed -n 's/^worst slack min //p' $$committed $$written | paste -s -d/); \
		printf '%-6s %-6s %9s %7s %18s %18s\n' $$mode $$corner $$total $$changed $$setup $$hold; \
		if [ "$$total" -eq 0 ]; then echo "handoff: no endpoint in $$committed" >&2; failed=1; fi; \
		if [ $$corner = $(handoff_sdc_corner) ] && ! cmp -s $$committed $$written; then \
			echo "handoff: the written $$mode SDC times differently at SS" >&2; failed=1; fi; \
	done; done; } > $@.new; \
	cat $@.new; \
	if [ $$failed -eq 0 ]; then mv $@.new $@; fi; \
	exit $$failed

# SET
# The manifest is written on every call, so that it always names the commit
# of the working tree that last built the set.
$(handoff_manifest): $(handoff_files) $(handoff_check) scripts/handoff_manifest.sh FORCE
	scripts/handoff_manifest.sh $@ $(handoff_files)

.PHONY: handoff
handoff: $(handoff_manifest)
	@cat $(handoff_manifest)
