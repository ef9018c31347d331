# Stand-alone constraints of both levels, one file a timing case and corner, each held to
# the checkout's constraints by a session that reads only the hand-off folder and the kit

.PHONY: handoff-constraints handoff-constraints-reports handoff-constraints-files

HANDOFF_CONSTRAINTS := $(HANDOFF_VIEWS)/constraints
HANDOFF_TIMER ?= sta -no_splash -exit
HANDOFF_JOBS ?= 4

# The folder that the stand-alone sessions read. By default it is put together here as the
# hand-off will hold it. Naming the hand-off folder itself checks that instead, and then no
# rule writes into it.
handoff_assembled := $(HANDOFF_CONSTRAINTS)/folder
HANDOFF_FOLDER ?= $(handoff_assembled)

handoff_build := $(if $(filter square,$(OUTLINE)),square-900,grade-$(GRADE))
handoff_levels := ess_partition ess_top
handoff_cases := func shift scan_enable
handoff_corners := ss tt ff
handoff_logs := $(HANDOFF_CONSTRAINTS)/logs
handoff_sessions := $(HANDOFF_CONSTRAINTS)/sessions
handoff_reports_dir := $(HANDOFF_CONSTRAINTS)/reports

# Sign-off keeps every configuration's reports under build/signoff, whatever the build folder.
SIGNOFF_REPORTS_DIR ?= build/signoff
SIGNOFF_PARTITION_CONFIG ?= $(PART_SIGNOFF)
SIGNOFF_TOP_CONFIG ?= $(TOP_SIGNOFF)

# The top's port delays count from the registers that sign-off's session counted them from,
# at the case's mode (the scan_enable case at func) and the corner, read from the constraints
# as sign-off applied them. The partition's match sign-off's choice as they stand.
handoff_reference_mode_func := func
handoff_reference_mode_shift := shift
handoff_reference_mode_scan_enable := func
handoff_reference_dir := $(HANDOFF_CONSTRAINTS)/reference
handoff_reference = $(if $(filter ess_top,$(1)),$(handoff_reference_dir)/$(1)_$(2)_$(3).tsv)
handoff_reference_sdc = $(SIGNOFF_REPORTS_DIR)/$(SIGNOFF_TOP_CONFIG)/timing/$(handoff_reference_mode_$(1))/$(call uppercase_corner,$(2))/effective.sdc
uppercase_corner = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))

# Constraint lists of the checkout, settings first
handoff_sdc_ess_partition_func := $(SETTINGS_SDC) constraints/ess_partition_func.sdc
handoff_sdc_ess_partition_shift := $(SETTINGS_SDC) constraints/ess_partition_shift.sdc
handoff_sdc_ess_partition_scan_enable := $(SETTINGS_SDC) constraints/ess_partition_func.sdc $(PART_SCAN_ENABLE_SDC)
handoff_sdc_ess_top_func := $(SETTINGS_SDC) constraints/ess_top_func.sdc constraints/ess_top_crossings.sdc
handoff_sdc_ess_top_shift := $(SETTINGS_SDC) constraints/ess_top_shift.sdc constraints/ess_top_crossings.sdc
handoff_sdc_ess_top_scan_enable := $(SETTINGS_SDC) constraints/ess_top_func.sdc constraints/ess_top_crossings.sdc \
  $(TOP_SCAN_ENABLE_SDC)

# Kit and SRAM views of a corner. The SRAM has a typical view only, which the constraints derate.
handoff_kit = $(foreach flavour,LVT SLVT,$(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(flavour)_$(1)_nldm_2*.lib*))) \
  $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
handoff_kit_ss := $(call handoff_kit,SS)
handoff_kit_tt := $(call handoff_kit,TT)
handoff_kit_ff := $(call handoff_kit,FF)

# Files of a session, from the routed layout and its views (SIDE layout) or from the
# hand-off folder (SIDE folder). A session of the top links the partition's shift model in
# the shift case and its functional model otherwise. $(call handoff_netlist,LEVEL,CASE,CORNER,SIDE)
handoff_layout_ess_partition := $(HANDOFF_PARTITION_DIR)
handoff_layout_ess_top := $(HANDOFF_TOP_DIR)
handoff_netlist = $(if $(filter folder,$(4)),$(HANDOFF_FOLDER)/$(1)/$(1).v,$(handoff_layout_$(1))/final.v)
handoff_spef = $(if $(filter folder,$(4)),$(HANDOFF_FOLDER)/$(1)/$(1).spef,$(handoff_layout_$(1))/final.spef)
handoff_model = $(if $(filter ess_top,$(1)),$(if $(filter folder,$(4)),$(HANDOFF_FOLDER)/ess_partition,$(HANDOFF_PARTITION_VIEWS))/ess_partition$(if $(filter shift,$(2)),_shift)_$(3).lib)
handoff_inputs = $(call handoff_netlist,$(1),$(2),$(3),$(4)) $(call handoff_spef,$(1),$(2),$(3),$(4)) \
  $(call handoff_model,$(1),$(2),$(3),$(4))

# $(call handoff_session,LEVEL,CASE,CORNER,SIDE,SDC_FILES,SCRIPT,SETTINGS)
handoff_session = HANDOFF_LEVEL=$(1) HANDOFF_LIBERTY="$(handoff_kit_$(3)) $(abspath $(call handoff_model,$(1),$(2),$(3),$(4)))" \
  HANDOFF_NETLIST=$(abspath $(call handoff_netlist,$(1),$(2),$(3),$(4))) \
  HANDOFF_SPEF=$(abspath $(call handoff_spef,$(1),$(2),$(3),$(4))) HANDOFF_SDC="$(5)" $(7) $(HANDOFF_TIMER) $(6)

# A session that reads a stand-alone file runs in an empty folder of its own.
# $(call handoff_alone,NAME,LEVEL,CASE,CORNER,SIDE,SDC_FILE,TSV)
handoff_alone = rm -rf $(HANDOFF_CONSTRAINTS)/empty/$(1) && mkdir -p $(HANDOFF_CONSTRAINTS)/empty/$(1) \
  && cd $(HANDOFF_CONSTRAINTS)/empty/$(1) && $(call handoff_session,$(2),$(3),$(4),$(5),$(abspath $(6)),\
  $(CURDIR)/scripts/handoff_timing.tcl,HANDOFF_SOURCE=folder HANDOFF_TSV=$(abspath $(7))) \
  > $(abspath $(handoff_logs)/$(1).log) 2>&1

# The generated file of a level, case and corner, and what the generator writes into its header
handoff_file = $(HANDOFF_CONSTRAINTS)/$(1)/constraints/$(1)_$(2)_$(3).sdc
handoff_header = HANDOFF_BUILD=$(handoff_build) HANDOFF_CASE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC_OUT=$(handoff_file).new \
  $(if $(filter ess_top,$(1)),HANDOFF_MODEL=$(notdir $(call handoff_model,$(1),$(2),$(3),layout)) \
  HANDOFF_REFERENCE=$(call handoff_reference,$(1),$(2),$(3)))

# The top's reference registers of a case and corner, from sign-off's constraints
$(foreach case,$(handoff_cases),$(foreach corner,$(handoff_corners),$(eval \
$(handoff_reference_dir)/ess_top_$(case)_$(corner).tsv: $(call handoff_reference_sdc,$(case),$(corner)) \
  scripts/signoff_reference.py)))
$(handoff_reference_dir)/%.tsv:
	@mkdir -p $(@D)
	python3 scripts/signoff_reference.py $< --out $@.new && mv $@.new $@

# $(call handoff_rules,LEVEL,CASE,CORNER)
define handoff_rules
handoff_outputs += $(handoff_file)
handoff_reports += $(handoff_reports_dir)/compare_$(1)_$(2)_$(3).tsv

# The generator, then a read of its file in a fresh session, which fails on any warning
$(handoff_file): $(call handoff_inputs,$(1),$(2),$(3),layout) $(call handoff_reference,$(1),$(2),$(3)) \
  $(handoff_sdc_$(1)_$(2)) scripts/handoff_constraints.tcl scripts/handoff_timing.tcl scripts/timing_session.tcl
	@mkdir -p $$(@D) $(handoff_logs) $(handoff_sessions)
	@echo "stand-alone constraints: $(1) $(2) $(3)"
	@$(call handoff_session,$(1),$(2),$(3),layout,$(handoff_sdc_$(1)_$(2)),scripts/handoff_constraints.tcl,$(handoff_header)) \
	  > $(handoff_logs)/generate_$(1)_$(2)_$(3).log 2>&1 \
	  || (rm -f $$@.new; tail -5 $(handoff_logs)/generate_$(1)_$(2)_$(3).log; exit 1)
	@($(call handoff_alone,reread_$(1)_$(2)_$(3),$(1),$(2),$(3),layout,$(handoff_file).new,$(handoff_sessions)/reread_$(1)_$(2)_$(3).tsv)) \
	  || (rm -f $$@.new; tail -5 $(handoff_logs)/reread_$(1)_$(2)_$(3).log; exit 1)
	@mv $$@.new $$@

# The checkout's constraints on the routed layout
$(handoff_sessions)/checkout_$(1)_$(2)_$(3).tsv: $(call handoff_inputs,$(1),$(2),$(3),layout) \
  $(call handoff_reference,$(1),$(2),$(3)) $(handoff_sdc_$(1)_$(2)) scripts/handoff_timing.tcl scripts/timing_session.tcl
	@mkdir -p $$(@D) $(handoff_logs)
	@echo "checkout session: $(1) $(2) $(3)"
	@$(call handoff_session,$(1),$(2),$(3),layout,$(handoff_sdc_$(1)_$(2)),scripts/handoff_timing.tcl,HANDOFF_SOURCE=checkout HANDOFF_TSV=$$@ \
	  $(if $(filter ess_top,$(1)),HANDOFF_REFERENCE=$(call handoff_reference,$(1),$(2),$(3)))) \
	  > $(handoff_logs)/checkout_$(1)_$(2)_$(3).log 2>&1 \
	  || (rm -f $$@; tail -5 $(handoff_logs)/checkout_$(1)_$(2)_$(3).log; exit 1)

# The folder alone: its netlist, SPEF, stand-alone file and partition model, and the kit
$(handoff_sessions)/folder_$(1)_$(2)_$(3).tsv: $(call handoff_inputs,$(1),$(2),$(3),folder) \
  $(HANDOFF_FOLDER)/$(1)/constraints/$(1)_$(2)_$(3).sdc scripts/handoff_timing.tcl
	@mkdir -p $$(@D) $(handoff_logs)
	@echo "folder session: $(1) $(2) $(3)"
	@($(call handoff_alone,folder_$(1)_$(2)_$(3),$(1),$(2),$(3),folder,$(HANDOFF_FOLDER)/$(1)/constraints/$(1)_$(2)_$(3).sdc,$(handoff_sessions)/folder_$(1)_$(2)_$(3).tsv)) \
	  || (rm -f $$@; tail -5 $(handoff_logs)/folder_$(1)_$(2)_$(3).log; exit 1)

$(handoff_reports_dir)/compare_$(1)_$(2)_$(3).tsv: $(handoff_sessions)/checkout_$(1)_$(2)_$(3).tsv \
  $(handoff_sessions)/folder_$(1)_$(2)_$(3).tsv scripts/compare_handoff_timing.py
	@mkdir -p $$(@D)
	@python3 scripts/compare_handoff_timing.py compare --level $(1) --case $(2) --corner $(3) \
	  --checkout $$(word 1,$$^) --folder $$(word 2,$$^) --out $$@.new && mv $$@.new $$@
endef

$(foreach level,$(handoff_levels),$(foreach case,$(handoff_cases),$(foreach corner,$(handoff_corners),\
  $(eval $(call handoff_rules,$(level),$(case),$(corner))))))

# The assembled folder, with the layouts named as the hand-off names them
ifeq ($(HANDOFF_FOLDER),$(handoff_assembled))
$(handoff_assembled)/ess_partition/ess_partition.%: $(HANDOFF_PARTITION_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(handoff_assembled)/ess_partition/ess_partition_%.lib: $(HANDOFF_PARTITION_VIEWS)/ess_partition_%.lib
	@mkdir -p $(@D)
	cp $< $@
$(handoff_assembled)/ess_top/ess_top.%: $(HANDOFF_TOP_DIR)/final.%
	@mkdir -p $(@D)
	cp $< $@
$(handoff_assembled)/%.sdc: $(HANDOFF_CONSTRAINTS)/%.sdc
	@mkdir -p $(@D)
	cp $< $@
endif

$(handoff_reports_dir)/constraints_summary.txt: $(handoff_reports) scripts/compare_handoff_timing.py
	python3 scripts/compare_handoff_timing.py summary --build $(handoff_build) --out $@.new $(handoff_reports) \
	  && mv $@.new $@

handoff-constraints-reports: $(handoff_outputs) $(handoff_reports_dir)/constraints_summary.txt

# At most four sessions side by side, each on one thread
handoff-constraints:
	$(MAKE) -j$(HANDOFF_JOBS) handoff-constraints-reports

# The files alone, for a folder that is put together before its sessions run
handoff-constraints-files:
	$(MAKE) -j$(HANDOFF_JOBS) $(handoff_outputs)
