# Clock-tree slew of both routed levels against the clock-path limit of their constraints,
# at every corner and in every mode

SLEW_DIR ?= $(BUILD)/clock_slew
SLEW_PART_ODB ?= $(BUILD)/partition/final.odb
SLEW_PART_SPEF ?= $(BUILD)/partition/final.spef
SLEW_TOP_ODB ?= $(TOP_ROUTED_DIR)/final.odb
SLEW_TOP_SPEF ?= $(TOP_ROUTED_DIR)/final.spef
SLEW_PARTITION_VIEWS ?= $(PART_VIEWS)
# CLOCK_SLEW_LIMIT (ps) replaces the constraints' limit, to see the check fail on a tighter one.
CLOCK_SLEW_LIMIT ?=

slew_levels := ess_partition ess_top
slew_sessions := $(foreach level,$(slew_levels),$(foreach mode,func shift,$(foreach corner,slow typical fast,$(level)_$(mode)_$(corner))))
slew_inputs = $(SLEW_PART_ODB) $(SLEW_PART_SPEF) $(SLEW_TOP_ODB) $(SLEW_TOP_SPEF) \
  $(foreach corner,ss tt ff,$(SLEW_PARTITION_VIEWS)/ess_partition_$(corner).lib) \
  $(SETTINGS_SDC) $(filter-out constraints/grade_% constraints/outline_%,$(wildcard constraints/*.sdc)) scripts/clock_slew.tcl

.PHONY: clock-slew

# Inputs count under their path in the checkout, however they were named
$(SLEW_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(slew_inputs); do [ -f $$file ] || { echo "clock slew: $$file is missing"; exit 1; }; done
	@sha256sum $(patsubst $(CURDIR)/%,%,$(slew_inputs)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The session's level, mode and corner are the words of its name
slew_level = $(if $(filter ess_top_%,$(1)),ess_top,ess_partition)
slew_mode = $(word 1,$(subst _, ,$(patsubst $(call slew_level,$(1))_%,%,$(1))))
slew_corner = $(word 2,$(subst _, ,$(patsubst $(call slew_level,$(1))_%,%,$(1))))
slew_view_slow := ss
slew_view_typical := tt
slew_view_fast := ff
slew_top = SLEW_ODB=$(SLEW_TOP_ODB) SLEW_SPEF=$(SLEW_TOP_SPEF) \
  SLEW_SDC="$(SETTINGS_SDC) constraints/ess_top_$(call slew_mode,$(1)).sdc constraints/ess_top_crossings.sdc" \
  SLEW_PARTITION_LIB=$(SLEW_PARTITION_VIEWS)/ess_partition_$(slew_view_$(call slew_corner,$(1))).lib
slew_partition = SLEW_ODB=$(SLEW_PART_ODB) SLEW_SPEF=$(SLEW_PART_SPEF) \
  SLEW_SDC="$(SETTINGS_SDC) constraints/ess_partition_$(call slew_mode,$(1)).sdc"

$(SLEW_DIR)/%.tsv: $(SLEW_DIR)/inputs.sha
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) SLEW_LEVEL=$(call slew_level,$*) SLEW_MODE=$(call slew_mode,$*) \
	  SLEW_CORNER=$(call slew_corner,$*) SLEW_TSV=$@ \
	  $(if $(filter ess_top,$(call slew_level,$*)),$(call slew_top,$*),$(call slew_partition,$*)) \
	  $(layout_run) scripts/clock_slew.tcl > $(SLEW_DIR)/$*.log 2>&1 || (rm -f $@; tail -5 $(SLEW_DIR)/$*.log; exit 1)

clock-slew: $(slew_sessions:%=$(SLEW_DIR)/%.tsv) scripts/check_clock_slew.py scripts/grade_settings.py
	python3 scripts/check_clock_slew.py --expect $(words $(slew_sessions)) --out $(SLEW_DIR)/clock_slew.txt $(settings_options) \
	  $(if $(CLOCK_SLEW_LIMIT),--limit-ps $(CLOCK_SLEW_LIMIT)) $(slew_sessions:%=$(SLEW_DIR)/%.tsv)
