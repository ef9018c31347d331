# Whole sign-off and hand-off of release 1.8, every build in its own folder

.PHONY: signoff handoff handoff-folder handoff-grade

# Builds: the tall outline at each speed grade in GRADES, any other outline in OUTLINES at
# 900 MHz alone
GRADES ?= 900 1200
OUTLINES ?= tall square
outline_grades = $(if $(filter tall,$(1)),$(GRADES),900)

# Names that signoff_steps.sh takes: GRADE in the tall outline, OUTLINE-GRADE in another
build_label = $(if $(filter tall,$(1)),$(2),$(1)-$(2))
signoff_builds = $(foreach outline,$(OUTLINES),$(foreach grade,$(call outline_grades,$(outline)),$(call build_label,$(outline),$(grade))))

# Both targets start from the default build and set GRADE and OUTLINE for each build themselves.
builds_from_default = [ "$(GRADE)" = 900 ] && [ "$(OUTLINE)" = tall ] || { echo "make $@ covers the builds \
  of GRADES ($(GRADES)) and OUTLINES ($(OUTLINES)); run it without GRADE and OUTLINE"; exit 1; }

# Each build is made to GDS, signed off at both levels and checked by the own scripts. Every
# step runs even after a failure, and the target fails at the end if any step failed. The
# sign-off configurations name build/, build/GRADE and build/OUTLINE, so BUILD stays as the
# Makefile sets it.
signoff:
	@$(builds_from_default)
	@[ "$(origin BUILD)" != "command line" ] || { echo "make signoff builds where the sign-off configurations read, so it takes no BUILD"; exit 1; }
	@bash scripts/signoff_steps.sh $(signoff_builds)

HANDOFF := $(BUILD)/handoff

# $(call build_folder,OUTLINE,GRADE): by the Makefile's rule, under the default build's BUILD
build_folder = $(BUILD)$(if $(filter-out 900,$(2)),/$(2))$(if $(filter-out tall,$(1)),/$(1))

# $(call handoff_name,OUTLINE,GRADE): grade-GRADE in the tall outline, as in release 1.4
handoff_name = $(if $(filter tall,$(1)),grade-$(2),$(1)-$(2))

# Each build is made to its final layouts first. Where they stand already and must not be
# remade, HANDOFF_AS_BUILT=1 takes every build's partition views and routed top as they are,
# by paths that no rule makes. That holds for a relative BUILD, as the Makefile sets it; an
# absolute one names the rules' own targets, which are then remade where out of date.
#   make handoff HANDOFF_AS_BUILT=1
HANDOFF_AS_BUILT ?=
handoff_build = $(if $(HANDOFF_AS_BUILT),,partition-views top-final)
handoff_as_built = $(if $(HANDOFF_AS_BUILT),PARTITION_VIEWS=$(abspath $(call build_folder,$(1),$(2)))/partition/views \
  TOP_ROUTED_DIR=$(abspath $(call build_folder,$(1),$(2)))/top \
  HANDOFF_PARTITION_DIR=$(abspath $(call build_folder,$(1),$(2)))/partition \
  HANDOFF_PARTITION_VIEWS=$(abspath $(call build_folder,$(1),$(2)))/partition/views)

# $(call handoff_one,OUTLINE,GRADE): one build's layouts and its folder, in a make of that build
define handoff_one
	$(MAKE) --no-print-directory OUTLINE=$(1) GRADE=$(2) BUILD=$(call build_folder,$(1),$(2)) \
	  HANDOFF=$(HANDOFF)/$(call handoff_name,$(1),$(2)) $(call handoff_as_built,$(1),$(2)) handoff-grade

endef

handoff: export manifest = $(handoff_manifest)
handoff:
	@$(builds_from_default)
	rm -rf $(HANDOFF)
	$(foreach outline,$(OUTLINES),$(foreach grade,$(call outline_grades,$(outline)),$(call handoff_one,$(outline),$(grade))))

# Manifest with the die of every abstract, and checksums of the whole folder
	{ printf '%s\n' "$$manifest"; echo; echo "Die of each abstract, in um:"; \
	  (cd $(HANDOFF) && for lef in */ess_*/*.lef; do \
	    awk -v lef=$$lef '$$1 == "SIZE" { print "  " lef ": " $$2 " x " $$4; found = 1; exit } END { exit !found }' $$lef \
	    || { echo "$$lef has no SIZE" >&2; exit 1; }; done) || exit 1; echo; \
	  echo "Built from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; } > $(HANDOFF)/MANIFEST.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/MANIFEST.txt $(HANDOFF)/SHA256SUMS

# One build: its layouts, then its folder
handoff-grade: $(handoff_build)
	@$(MAKE) --no-print-directory handoff-folder

# What changed since release 1.7.1, written into the folder
define handoff_manifest
Hand-off of Bugaboo-ESS, release 1.8

Release 1.8 changes the top's RTL at the AHB-Lite slave. The fabric reset from its
synchronizer is registered once more before the slave reads it, so every slave register
takes an assertion at the same clk_fabric edge; the slave enters and leaves reset one edge
later than in release 1.7.1 (see the interface specification, section "Fabric reset").
TABLE_DATA_HI is loaded at the edge that ends a table read. The three tops are laid out
again from that RTL, and the square top's clock trims are revised for its new tree. The
partitions are the layouts of release 1.7.1. The interface specification also states the
clock-ratio limit (clk_core at no less than 0.8 times clk_fabric) and settles five open
points; see the release notes.

Changed since release 1.7.1:
  */ess_top.*                         the tops laid out from the new RTL, and every view,
                                      constraint file, model and report made on them
  */flat/, */checks/                  flat timing and the reports on the new tops
endef

# Parts of the stand-alone views (mk/handoff/), each of which writes its files in the
# folder's layout and the reports that it held them to
handoff_parts := constraints models scan spares

# The folder of the build that GRADE and OUTLINE name, from the routed top that TOP_ROUTED_DIR
# names. The checkout's own constraint files stay out of it, since they source the sign-off
# command's procedures; the folder's constraint files are the stand-alone ones.
handoff-folder: top-handoff-views flat-timing
	$(MAKE) --no-print-directory handoff-constraints-files $(filter-out handoff-constraints,$(handoff_parts:%=handoff-%))
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ess_partition $(HANDOFF)/ess_top $(HANDOFF)/budget $(HANDOFF)/flat $(HANDOFF)/checks

# Layouts, netlists, parasitics and abstracts
	cp $(PART_DIR)/final.gds $(HANDOFF)/ess_partition/ess_partition.gds
	cp $(PART_DIR)/final.v $(HANDOFF)/ess_partition/ess_partition.v
	cp $(PART_DIR)/final.spef $(HANDOFF)/ess_partition/ess_partition.spef
	cp $(PART_VIEWS)/ess_partition.lef $(HANDOFF)/ess_partition/
	cp $(TOP_ROUTED_DIR)/final.gds $(HANDOFF)/ess_top/ess_top.gds
	cp $(TOP_ROUTED_DIR)/final.v $(HANDOFF)/ess_top/ess_top.v
	cp $(TOP_ROUTED_DIR)/final.spef $(HANDOFF)/ess_top/ess_top.spef
	cp $(TOP_VIEWS)/ess_top.lef $(HANDOFF)/ess_top/

# Views of each part, and its reports under checks/PART
	for part in $(handoff_parts); do \
	  for level in ess_partition ess_top; do cp -r $(HANDOFF_VIEWS)/$$part/$$level/. $(HANDOFF)/$$level/ || exit 1; done; \
	  mkdir -p $(HANDOFF)/checks/$$part; \
	done
	for part in $(filter-out constraints,$(handoff_parts)); do \
	  cp $(HANDOFF_VIEWS)/$$part/reports/* $(HANDOFF)/checks/$$part/ || exit 1; \
	done

# Frozen partition budget of the build: its settings and the sign-off's port entries
	cp $(SETTINGS_SDC) $(HANDOFF)/budget/
	{ echo "# Port budget of ess_partition: the [[timing.port]] entries of signoff/$(PART_SIGNOFF).toml, copied by make handoff"; \
	  awk '/^\[\[timing\.port\]\]/ { keep = 1 } /^\[/ && !/^\[\[timing\.port\]\]/ { keep = 0 } keep' \
	  signoff/$(PART_SIGNOFF).toml; } > $(HANDOFF)/budget/ess_partition_ports.toml

# Flat timing of every port in every place, as the flat run wrote it, with the registers that
# the top's own ports counted from
	cp $(flat_sessions:%=$(FLAT_DIR)/%.tsv) $(patsubst %,$(FLAT_DIR)/%.clock.tsv,$(filter %_flat,$(flat_sessions))) \
	  $(patsubst %_flat,$(FLAT_DIR)/reference_%.tsv,$(filter %_flat,$(flat_sessions))) \
	  $(FLAT_DIR)/flat_timing.tsv $(FLAT_DIR)/summary.txt $(HANDOFF)/flat/

# The stand-alone sessions on the folder itself, which fail the folder on any miss, and the
# guide from its reports
	rm -rf $(HANDOFF_VIEWS)/constraints/reports $(HANDOFF_VIEWS)/constraints/sessions
	$(MAKE) --no-print-directory handoff-constraints HANDOFF_FOLDER=$(abspath $(HANDOFF))
	cp $(HANDOFF_VIEWS)/constraints/reports/* $(HANDOFF)/checks/constraints/

# Sign-off's worst paths timed on the folder, and its parasitics against the folder's SPEF
	rm -rf $(HANDOFF_VIEWS)/signoff_compare
	$(MAKE) --no-print-directory handoff-signoff-compare HANDOFF_FOLDER=$(abspath $(HANDOFF))
	mkdir -p $(HANDOFF)/checks/signoff
	cp $(HANDOFF_VIEWS)/signoff_compare/reports/* $(HANDOFF)/checks/signoff/
	python3 scripts/handoff_guide.py --folder $(HANDOFF) --name $(notdir $(HANDOFF)) --grade $(GRADE) \
	  --outline $(OUTLINE) --platform $(PLATFORM_DIR) --commit $$(git describe --always --dirty 2>/dev/null || echo unknown) \
	  --out $(HANDOFF)/GUIDE.rst

# A new user's sessions on a copy of the finished folder, as its guide says; any warning fails
	JOBS=$(HANDOFF_JOBS) scripts/handoff_new_user.sh $(HANDOFF) $(PLATFORM_DIR)/lib/NLDM > $(HANDOFF_VIEWS)/new_user.txt 2>&1 \
	  || { cat $(HANDOFF_VIEWS)/new_user.txt; exit 1; }
	cp $(HANDOFF_VIEWS)/new_user.txt $(HANDOFF)/checks/new_user.txt
