# THE LOW-POWER 900 MHZ GRADE (RELEASE 1.3)
# The 900 MHz grade with a clock gate on each SRAM port. The grade's rules run
# again with a source copy of its own (the 1.1 patches and the gating patch),
# its own settings, configuration, hand-off folder and committed views.
GRADE900LP_DIR := $(BUILD_DIR)/grade900lp
GRADE900LP_HANDOFF := $(BUILD_DIR)/handoff-1.3
GRADE900LP_CONFIG := signoff/moberly_rmc_900lp.toml
grade900lp_make = $(MAKE) --no-print-directory GRADE900_DIR=$(GRADE900LP_DIR) \
	GRADE900_PATCHES="eco/rtl.patch eco/sram_clock_gating.patch eco/bench.patch" \
	GRADE900_NEW_RTL=rtl/rmc_ram_clock_gates.sv GRADE900_SETTINGS=flow/grade900lp.tcl \
	FLOW_GRADE_INPUTS=flow/grade900.tcl \
	GRADE900_HANDOFF=$(GRADE900LP_HANDOFF) GRADE900_CONFIG=$(GRADE900LP_CONFIG) \
	GRADE900_LAYOUT_CHECK=$(BUILD_DIR)/signoff/layout_check_900lp GRADE900_COMMITTED_VIEWS=views/1.3 \
	GRADE900_PICTURE=doc/layout_1_3.png GRADE900_GATED_CHECKS=check-sram-clocks

GRADE900LP_TARGETS := sources synth place layout views checks check-floorplan check-meeting equivalence \
	handoff layout-check update-views picture enable-duty check-sram-clocks checks-broken
.PHONY: $(addprefix grade900lp-,$(GRADE900LP_TARGETS))
$(addprefix grade900lp-,$(GRADE900LP_TARGETS)): grade900lp-%:
	$(grade900lp_make) grade900-$*

# POWER PROFILES
# Sign-off's power and IR checks on a configuration whose limits are swapped,
# each run with its own output folder:
# grade900lp-power-profile: release 1.2's layout in the low-power grade's
#   window (1.2's configuration with the low-power grade's limits).
# grade900lp-power-whole-run: 1.2 and 1.3 over the whole workload run (1.3's
#   configuration with its limits less the window).
POWER_PROFILE_DIR := $(GRADE900LP_DIR)/profile

# $(call power_run,NAME,CONFIGURATION,LIMITS)
define power_run
	@mkdir -p $(POWER_PROFILE_DIR)
	sed 's|^include = ".*"$$|include = "$(3)"|' $(2) > $(POWER_PROFILE_DIR)/$(1).toml
	grep -q '^include = "$(3)"$$' $(POWER_PROFILE_DIR)/$(1).toml
	signoff run $(POWER_PROFILE_DIR)/$(1).toml --only power,ir -j 4 --out $(POWER_PROFILE_DIR)/$(1)
endef

# $(call whole_run_power,NAME,CONFIGURATION,LIMITS)
# The window taken out of a copy of LIMITS, then power_run on that copy.
define whole_run_power
	@mkdir -p $(POWER_PROFILE_DIR)
	sed '/^from_ns = /d; /^to_ns = /d' $(3) > $(POWER_PROFILE_DIR)/whole_run.limits.toml
	! grep -qE '^(from|to)_ns = ' $(POWER_PROFILE_DIR)/whole_run.limits.toml
	$(call power_run,$(1),$(2),$(POWER_PROFILE_DIR)/whole_run.limits.toml)
endef

.PHONY: grade900lp-power-profile grade900lp-power-whole-run
grade900lp-power-profile:
	$(call power_run,window_1_2,signoff/moberly_rmc_900.toml,signoff/moberly_rmc_900lp.limits.toml)

grade900lp-power-whole-run:
	$(call whole_run_power,whole_run_1_2,signoff/moberly_rmc_900.toml,signoff/moberly_rmc_900lp.limits.toml)
	$(call power_run,whole_run_1_3,signoff/moberly_rmc_900lp.toml,$(POWER_PROFILE_DIR)/whole_run.limits.toml)
