# The hand-off folder's timing held to sign-off's own reports, level by level, mode and corner

.PHONY: handoff-signoff-compare handoff-signoff-compare-reports

# Sign-off's reports and configurations: SIGNOFF_REPORTS_DIR, SIGNOFF_PARTITION_CONFIG and
# SIGNOFF_TOP_CONFIG (mk/handoff/constraints.mk, whose rules read them first)
SIGNOFF_COMPARE := $(HANDOFF_VIEWS)/signoff_compare
SIGNOFF_COMPARE_JOBS ?= $(HANDOFF_JOBS)

signoff_compare_config_ess_partition = $(SIGNOFF_PARTITION_CONFIG)
signoff_compare_config_ess_top = $(SIGNOFF_TOP_CONFIG)
signoff_compare_modes := func shift
signoff_compare_corners := SS TT FF
signoff_compare_folder_SS := ss
signoff_compare_folder_TT := tt
signoff_compare_folder_FF := ff
signoff_compare_sessions := $(SIGNOFF_COMPARE)/sessions
signoff_compare_logs := $(SIGNOFF_COMPARE)/logs
signoff_compare_reports_dir := $(SIGNOFF_COMPARE)/reports
signoff_compare_summary := $(signoff_compare_reports_dir)/signoff_summary.txt

# $(call signoff_compare_timing,LEVEL,MODE,CORNER): sign-off's timing folder
signoff_compare_timing = $(SIGNOFF_REPORTS_DIR)/$(signoff_compare_config_$(1))/timing/$(2)/$(3)

# The compare step exits 1 on a miss after writing its report, and 2 when it cannot read its
# inputs. A miss keeps its report, so that the summary lists every miss and then fails.
# $(call signoff_compare_keep,COMMAND)
signoff_compare_keep = $(1) --out $@.new; status=$$?; \
  if [ $$status -le 1 ]; then mv $@.new $@; else rm -f $@.new; exit 1; fi

# $(call signoff_compare_rules,LEVEL,MODE,CORNER)
define signoff_compare_rules
signoff_compare_reports += $(signoff_compare_reports_dir)/signoff_$(1)_$(2)_$(3).tsv

# Sign-off's two paths on the folder, in an empty folder as the stand-alone sessions run
$(signoff_compare_sessions)/$(1)_$(2)_$(3)_setup.tsv $(signoff_compare_sessions)/$(1)_$(2)_$(3)_hold.tsv &: \
  $(call handoff_inputs,$(1),$(2),$(signoff_compare_folder_$(3)),folder) \
  $(HANDOFF_FOLDER)/$(1)/constraints/$(1)_$(2)_$(signoff_compare_folder_$(3)).sdc \
  $(call signoff_compare_timing,$(1),$(2),$(3))/setup.rpt $(call signoff_compare_timing,$(1),$(2),$(3))/hold.rpt \
  scripts/signoff_paths.tcl
	@mkdir -p $(signoff_compare_sessions) $(signoff_compare_logs)
	@echo "sign-off paths on the folder: $(1) $(2) $(3)"
	@rm -rf $(SIGNOFF_COMPARE)/empty/$(1)_$(2)_$(3) && mkdir -p $(SIGNOFF_COMPARE)/empty/$(1)_$(2)_$(3) \
	  && cd $(SIGNOFF_COMPARE)/empty/$(1)_$(2)_$(3) \
	  && $(call handoff_session,$(1),$(2),$(signoff_compare_folder_$(3)),folder,\
	  $(abspath $(HANDOFF_FOLDER)/$(1)/constraints/$(1)_$(2)_$(signoff_compare_folder_$(3)).sdc),\
	  $(CURDIR)/scripts/signoff_paths.tcl,SIGNOFF_MODE=$(2) SIGNOFF_CORNER=$(3) \
	  SIGNOFF_TIMING=$(abspath $(call signoff_compare_timing,$(1),$(2),$(3))) \
	  SIGNOFF_PATHS_PREFIX=$(abspath $(signoff_compare_sessions)/$(1)_$(2)_$(3))) \
	  > $(abspath $(signoff_compare_logs)/$(1)_$(2)_$(3).log) 2>&1 \
	  || (rm -f $(signoff_compare_sessions)/$(1)_$(2)_$(3)_*.tsv; \
	      tail -5 $(signoff_compare_logs)/$(1)_$(2)_$(3).log; exit 1)

$(signoff_compare_reports_dir)/signoff_$(1)_$(2)_$(3).tsv: $(signoff_compare_sessions)/$(1)_$(2)_$(3)_setup.tsv \
  $(signoff_compare_sessions)/$(1)_$(2)_$(3)_hold.tsv $(call signoff_compare_timing,$(1),$(2),$(3))/sta.tsv \
  scripts/compare_signoff_timing.py
	@mkdir -p $$(@D)
	@$$(call signoff_compare_keep,python3 scripts/compare_signoff_timing.py compare --level $(1) --mode $(2) \
	  --corner $(3) --signoff $(call signoff_compare_timing,$(1),$(2),$(3)) --setup $$(word 1,$$^) --hold $$(word 2,$$^))
endef

$(foreach level,ess_partition ess_top,$(foreach mode,$(signoff_compare_modes),$(foreach corner,$(signoff_compare_corners),\
  $(eval $(call signoff_compare_rules,$(level),$(mode),$(corner))))))

# The folder ships one SPEF a level, so sign-off's must be one for every corner, and the same.
# $(call signoff_compare_spef,LEVEL)
define signoff_compare_spef
signoff_compare_spef_reports += $(signoff_compare_reports_dir)/spef_$(1).txt

$(signoff_compare_reports_dir)/spef_$(1).txt: $(HANDOFF_FOLDER)/$(1)/$(1).spef \
  $(foreach corner,SS TT FF,$(SIGNOFF_REPORTS_DIR)/$(signoff_compare_config_$(1))/parasitics/$(corner).spef) \
  scripts/compare_signoff_timing.py
	@mkdir -p $$(@D)
	@$$(call signoff_compare_keep,python3 scripts/compare_signoff_timing.py spef --level $(1) \
	  --configuration $(signoff_compare_config_$(1)) --folder-spef $$< \
	  --parasitics $(SIGNOFF_REPORTS_DIR)/$(signoff_compare_config_$(1))/parasitics)
endef

$(foreach level,ess_partition ess_top,$(eval $(call signoff_compare_spef,$(level))))

# Listed misses, each with its cause, as LEVEL:MODE:REASON in quotes, none at present. (Up
# to release 1.6 the partition's shift mode would have been one: its constraints held scan_en
# at the port, which reached the clock gates' test enables, and OpenSTA passes no clock edge
# through the kit's gate with its test enable held at 1. In release 1.7 the tall top's func
# setup at SS read +1.21 ps more in the folder than at sign-off, since the checkout's session
# picked another reference register than sign-off's; the top's files now count from
# sign-off's own, mk/handoff/constraints.mk.) A build lists its own as
# signoff_compare_known_OUTLINEGRADE.
SIGNOFF_COMPARE_KNOWN ?= $(signoff_compare_known_$(OUTLINE)$(GRADE))

# The summary is written on every run and fails on any miss that a kept report holds and
# that is not listed, and on a listed miss that matches.
handoff-signoff-compare-reports: $(signoff_compare_reports) $(signoff_compare_spef_reports)
	python3 scripts/compare_signoff_timing.py summary --build $(handoff_build) --out $(signoff_compare_summary) \
	  --spef $(signoff_compare_spef_reports) $(if $(SIGNOFF_COMPARE_KNOWN),--known $(SIGNOFF_COMPARE_KNOWN)) \
	  -- $(signoff_compare_reports)

# At most SIGNOFF_COMPARE_JOBS sessions side by side (HANDOFF_JOBS by default), each on one thread
handoff-signoff-compare:
	$(MAKE) --no-print-directory -j$(SIGNOFF_COMPARE_JOBS) handoff-signoff-compare-reports
