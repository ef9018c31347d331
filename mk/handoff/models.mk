# Timing models of the hand-off, functional and shift at SS, TT and FF, each held to the
# routed level timed on its shipped parasitics in its own case and corner, under three
# conditions at the ports

MODELS_DIR := $(HANDOFF_VIEWS)/models
MODELS_WORK := $(MODELS_DIR)/work
MODELS_REPORTS := $(MODELS_DIR)/reports
MODELS_CORNERS := ss tt ff
MODELS_CASES := func scan_enable shift

.PHONY: handoff-models handoff-models-all

# Single-thread sessions, four side by side unless MODELS_JOBS says otherwise, whatever -j
# the caller gives
MODELS_JOBS ?= 4
handoff-models:
	$(MAKE) --no-print-directory -j $(MODELS_JOBS) handoff-models-all

# Constraints of each case, after the build's settings, without the driving cells, since the
# models leave the input slew to the chip
models_sdc_ess_partition_func := $(SETTINGS_SDC) constraints/ess_partition_func.sdc
models_sdc_ess_partition_scan_enable := $(models_sdc_ess_partition_func) $(PART_SCAN_ENABLE_SDC)
models_sdc_ess_partition_shift := $(SETTINGS_SDC) constraints/ess_partition_shift.sdc
models_sdc_ess_top_func := $(SETTINGS_SDC) constraints/ess_top_func.sdc constraints/ess_top_crossings.sdc
models_sdc_ess_top_scan_enable := $(models_sdc_ess_top_func) $(TOP_SCAN_ENABLE_SDC)
models_sdc_ess_top_shift := $(SETTINGS_SDC) constraints/ess_top_shift.sdc constraints/ess_top_crossings.sdc

define models_sdc_rule
$(MODELS_WORK)/$(1).sdc: $(models_sdc_$(1))
	@mkdir -p $$(@D)
	{ echo "# mk/handoff/models.mk: $$^ without set_driving_cell"; grep -hv '^set_driving_cell' $$^; } > $$@
endef
$(foreach level,ess_partition ess_top,$(foreach case,$(MODELS_CASES),$(eval $(call models_sdc_rule,$(level)_$(case)))))

# The driving cells of the same constraints, which the comparison puts back
define models_driver_rule
$(MODELS_WORK)/$(1)_driver.sdc: $(models_sdc_$(1))
	@mkdir -p $$(@D)
	{ echo "# mk/handoff/models.mk: the driving cells of $$^"; grep -h '^set_driving_cell' $$^; } > $$@ \
	  || { echo "no set_driving_cell in $$^"; rm -f $$@; exit 1; }
endef
$(foreach level,ess_partition ess_top,$(foreach case,$(MODELS_CASES),$(eval $(call models_driver_rule,$(level)_$(case)))))

# The partition's models as the partition flow wrote them; the top's sign-off binds the
# functional ones, so they are copied byte for byte.
$(MODELS_DIR)/ess_partition/%.lib: $(HANDOFF_PARTITION_VIEWS)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Shift model of each corner, from the shift case with the partition's shift model linked
models_kind_func := scan_enable
models_kind_shift := shift
models_lib_func = $(1)_$(2).lib
models_lib_shift = $(1)_shift_$(2).lib

define models_top_rule
$(MODELS_DIR)/ess_top/$(call models_lib_$(1),ess_top,$(2)): $(HANDOFF_TOP_DIR)/final.odb $(HANDOFF_TOP_DIR)/final.spef \
  $(MODELS_DIR)/ess_partition/$(call models_lib_$(1),ess_partition,$(2)) $(MODELS_WORK)/ess_top_$(models_kind_$(1)).sdc \
  flow/top/timing_model.tcl flow/common/setup.tcl
	@mkdir -p $$(@D) $(MODELS_WORK)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(HANDOFF_TOP_DIR) REPORTS_DIR=$(MODELS_WORK)/reports THREADS=1 \
	  FLOW_DIR=flow FLOW_HOOKS=$(FLOW_HOOKS) FLOW_CORNERS=$(view_corner_$(2)) \
	  FLOW_SDC=$(MODELS_WORK)/ess_top_$(models_kind_$(1)).sdc \
	  PARTITION_LIB=$(MODELS_DIR)/ess_partition/$(call models_lib_$(1),ess_partition,$(2)) VIEW=$$@ \
	  $(layout_run) flow/top/timing_model.tcl > $(MODELS_WORK)/logs/ess_top_$(1)_$(2).log 2>&1 \
	  || (rm -f $$@; tail -20 $(MODELS_WORK)/logs/ess_top_$(1)_$(2).log; exit 1)
endef
$(foreach corner,$(MODELS_CORNERS),$(eval $(call models_top_rule,shift,$(corner))))

# The functional ones are those of the top's views, which make top-model-compare also holds
# to flat timing; they are written from the same constraints in the same way.
$(MODELS_DIR)/ess_top/ess_top_%.lib: $(HANDOFF_TOP_VIEWS)/ess_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Comparison of one level, case and corner, in each condition at the ports: a sharp edge at
# every input and the constraints' loads (zero_slew), the constraints' own driving cell on
# every input, clocks included (driven), and that driver with 30 fF at every output
# (driven_30fF). In each, the layout session times the routed netlist on its SPEF (the top
# with the partition's model) and writes the wrapper and its port constraints, under which
# the model session times the model alone, both with the same drivers and loads.
MODELS_CONDITIONS := zero_slew driven driven_30fF
models_driver_driven = $(MODELS_WORK)/$(1)_driver.sdc
models_driver_driven_30fF = $(MODELS_WORK)/$(1)_driver.sdc
models_load_driven_30fF := 30

models_kind_of_func := func
models_kind_of_scan_enable := func
models_kind_of_shift := shift
models_netlist_ess_partition := $(HANDOFF_PARTITION_DIR)
models_netlist_ess_top := $(HANDOFF_TOP_DIR)
models_corner_libs = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*)) \
  $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
models_comparison = $(MODELS_WORK)/$(1)_$(2)_$(3)
models_run = $(MODELS_WORK)/$(1)_$(2)_$(3)/$(4)
models_session = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=1 MODEL_LEVEL=$(1) MODEL_OUT_DIR=$(call models_run,$(1),$(2),$(3),$(4)) \
  MODEL_CONDITION=$(4) MODEL_DRIVER_SDC=$(call models_driver_$(4),$(1)_$(2)) MODEL_LOAD_FF=$(models_load_$(4)) $(5) \
  $(layout_run) scripts/model_timing.tcl > $(call models_run,$(1),$(2),$(3),$(4))/$(6).log 2>&1 \
  || (rm -f $(call models_run,$(1),$(2),$(3),$(4))/$(6).tsv; tail -20 $(call models_run,$(1),$(2),$(3),$(4))/$(6).log; exit 1)

models_upper_ss := SS
models_upper_tt := TT
models_upper_ff := FF
models_partition_lib = $(if $(filter ess_top,$(1)),$(MODELS_DIR)/ess_partition/$(call models_lib_$(models_kind_of_$(2)),ess_partition,$(3)))
models_lib = $(MODELS_DIR)/$(1)/$(call models_lib_$(models_kind_of_$(2)),$(1),$(3))

# The model session reads the kit's Liberty of the corner for the driving cell alone.
define models_condition_rule
$(call models_run,$(1),$(2),$(3),$(4))/layout.tsv: $(models_netlist_$(1))/final.v $(models_netlist_$(1))/final.spef \
  $(MODELS_WORK)/$(1)_$(2).sdc $(call models_driver_$(4),$(1)_$(2)) $(call models_partition_lib,$(1),$(2),$(3)) \
  scripts/model_timing.tcl flow/common/checks.tcl
	@mkdir -p $$(@D)
	$(call models_session,$(1),$(2),$(3),$(4),MODEL_SIDE=layout MODEL_TSV=$$@ \
	  MODEL_LIBS="$(call models_corner_libs,$(models_upper_$(3))) $(call models_partition_lib,$(1),$(2),$(3))" \
	  MODEL_NETLIST=$(models_netlist_$(1))/final.v MODEL_SPEF=$(models_netlist_$(1))/final.spef \
	  MODEL_SDC=$(MODELS_WORK)/$(1)_$(2).sdc,layout)

$(call models_run,$(1),$(2),$(3),$(4))/model.tsv: $(call models_run,$(1),$(2),$(3),$(4))/layout.tsv $(call models_lib,$(1),$(2),$(3))
	$(call models_session,$(1),$(2),$(3),$(4),MODEL_SIDE=model MODEL_TSV=$$@ \
	  MODEL_LIBS="$(call models_lib,$(1),$(2),$(3)) $(call models_corner_libs,$(models_upper_$(3)))",model)
endef

# Listed misses, CONDITION:PORT_PATTERN:BOUND_PS:REASON, each allowed up to its bound. The
# top's scan_in pins at the die's edge run up to about 100 um of wire to their first cell; a
# Liberty pin holds one lumped capacitance, so with the constraints' driver the model's input
# is slower than the layout's, where the wire's resistance shields its capacitance. Buffers at
# the pins made the models hold, but cost flat hold at the payload pins (-4.2 ps) and the
# spine's scan_in share; the chip drives these pins from the tester, at shift speed. The bound
# holds the largest figure of every build with room: 7.2 ps on the tall top at 900 MHz and
# 13.5 ps on the square top, whose pins run further to their first cells (release run of 1.7).
models_listed_reason := the pin's wire to its first cell is beyond a lumped pin capacitance
models_listed_ess_top := --listed "driven:scan_in*:16:$(models_listed_reason)" \
  --listed "driven_30fF:scan_in*:16:$(models_listed_reason)"
models_listed_ess_partition :=

define models_compare_rule
$(MODELS_REPORTS)/compare_$(1)_$(2)_$(3).tsv: $(foreach condition,$(MODELS_CONDITIONS),\
  $(call models_run,$(1),$(2),$(3),$(condition))/layout.tsv $(call models_run,$(1),$(2),$(3),$(condition))/model.tsv) \
  scripts/compare_models.py
	@mkdir -p $$(@D)
	python3 scripts/compare_models.py compare --out $$@ $(foreach condition,$(MODELS_CONDITIONS),--condition $(condition) \
	  $(call models_run,$(1),$(2),$(3),$(condition))/layout.tsv $(call models_run,$(1),$(2),$(3),$(condition))/model.tsv) \
	  $(models_listed_$(1)) \
	  --title "$(1), $(2) case, $(models_upper_$(3)): $(notdir $(call models_lib,$(1),$(2),$(3))) in a wrapper against the routed netlist on its SPEF$(if $(call models_partition_lib,$(1),$(2),$(3)), with $(notdir $(call models_partition_lib,$(1),$(2),$(3))))" \
	  > $(call models_comparison,$(1),$(2),$(3))/compare.txt; \
	  status=$$$$?; cat $(call models_comparison,$(1),$(2),$(3))/compare.txt; [ $$$$status -eq 0 ] || { rm -f $$@; exit 1; }
endef
$(foreach level,ess_partition ess_top,$(foreach case,$(MODELS_CASES),$(foreach corner,$(MODELS_CORNERS),\
  $(foreach condition,$(MODELS_CONDITIONS),$(eval $(call models_condition_rule,$(level),$(case),$(corner),$(condition))))\
  $(eval $(call models_compare_rule,$(level),$(case),$(corner))))))

MODELS_LIBS := $(foreach corner,$(MODELS_CORNERS),$(foreach level,ess_partition ess_top,\
  $(MODELS_DIR)/$(level)/$(level)_$(corner).lib $(MODELS_DIR)/$(level)/$(level)_shift_$(corner).lib))
MODELS_COMPARISONS := $(foreach level,ess_partition ess_top,$(foreach case,$(MODELS_CASES),\
  $(foreach corner,$(MODELS_CORNERS),$(MODELS_REPORTS)/compare_$(level)_$(case)_$(corner).tsv)))
models_build := GRADE=$(GRADE) OUTLINE=$(OUTLINE)

$(MODELS_REPORTS)/models_summary.txt: $(MODELS_COMPARISONS) scripts/compare_models.py
	python3 scripts/compare_models.py summary --title "timing models of the build $(models_build)" --out $@ \
	  --conditions "$(MODELS_CONDITIONS)" $(MODELS_COMPARISONS) || { rm -f $@; exit 1; }

$(MODELS_REPORTS)/model_notes.txt: $(MODELS_COMPARISONS) scripts/compare_models.py
	python3 scripts/compare_models.py notes --title "timing models of the build $(models_build)" \
	  --work $(MODELS_WORK) --reports $(MODELS_REPORTS) --conditions "$(MODELS_CONDITIONS)" --out $@ \
	  || { rm -f $@; exit 1; }

handoff-models-all: $(MODELS_LIBS) $(MODELS_REPORTS)/models_summary.txt $(MODELS_REPORTS)/model_notes.txt
	@echo "handoff-models: $(words $(MODELS_LIBS)) models and $(words $(MODELS_COMPARISONS)) comparisons in $(MODELS_DIR)"
