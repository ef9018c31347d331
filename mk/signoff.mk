# Whole sign-off and hand-off of release 1.5, every build in its own folder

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
  TOP_ROUTED_DIR=$(abspath $(call build_folder,$(1),$(2)))/top)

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

# What changed since release 1.4, written into the folder
define handoff_manifest
Hand-off of Bugaboo-ESS, release 1.5

Release 1.5 adds the square outline, a derivative of the 900 MHz design for a chip whose
shaper slot is about as wide as tall. It keeps the RTL, the cells, the port names, the
clocks, every cycle count and every limit of the 900 MHz grade but the outline's own area
targets. Both levels are floorplanned again, so both have new abstracts with new pins, and a
chip built around the tall abstracts cannot take them. The square outline is built at
900 MHz only, and its folder is square-900.

The tall outline stays the product's first. Its folders, grade-900 and grade-1200, hold the
layouts, netlists, parasitics, models and constraint files of release 1.4.

square-900 holds ess_partition, ess_top, budget and flat as the grade folders do. Its
constraint files begin with the grade's settings file (grade_900.sdc) and then the
outline's (outline_square.sdc), which holds the outline's own partition port budget set as
Tcl variables. The other constraint files read both and must be read after them. The
square's timing models differ from the tall outline's, so the chip's own budgets follow the
outline it takes. The partition is signed off as ess_partition_square, whose port entries
budget/ess_partition_ports.toml holds, and the top as ess_top_square.
endef

# The folder of the build that GRADE and OUTLINE name, from the routed top that TOP_ROUTED_DIR names
handoff-folder: top-handoff-views flat-timing
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ess_partition $(HANDOFF)/ess_top $(HANDOFF)/budget $(HANDOFF)/flat

# Partition
	cp $(PART_DIR)/final.gds $(HANDOFF)/ess_partition/ess_partition.gds
	cp $(PART_DIR)/final.v $(HANDOFF)/ess_partition/ess_partition.v
	cp $(PART_DIR)/final.spef $(HANDOFF)/ess_partition/ess_partition.spef
	cp $(PART_VIEWS)/ess_partition.lef $(PART_VIEWS)/ess_partition.sdc $(PART_VIEWS)/ess_partition_ss.lib \
	  $(PART_VIEWS)/ess_partition_tt.lib $(PART_VIEWS)/ess_partition_ff.lib $(SETTINGS_SDC) constraints/ess_partition_func.sdc \
	  constraints/ess_partition_shift.sdc $(HANDOFF)/ess_partition/

# Top
	cp $(TOP_ROUTED_DIR)/final.gds $(HANDOFF)/ess_top/ess_top.gds
	cp $(TOP_ROUTED_DIR)/final.v $(HANDOFF)/ess_top/ess_top.v
	cp $(TOP_ROUTED_DIR)/final.spef $(HANDOFF)/ess_top/ess_top.spef
	cp $(TOP_VIEWS)/ess_top.lef $(TOP_VIEWS)/ess_top.sdc $(TOP_VIEWS)/ess_top_ss.lib $(TOP_VIEWS)/ess_top_tt.lib \
	  $(TOP_VIEWS)/ess_top_ff.lib $(SETTINGS_SDC) constraints/ess_top_func.sdc constraints/ess_top_shift.sdc \
	  constraints/ess_top_crossings.sdc constraints/ess_top_scan_enable.sdc $(HANDOFF)/ess_top/

# Frozen partition budget of the build: its constraints and the sign-off's port entries
	cp $(SETTINGS_SDC) constraints/ess_partition_func.sdc constraints/ess_partition_shift.sdc $(HANDOFF)/budget/
	{ echo "# Port budget of ess_partition: the [[timing.port]] entries of signoff/$(PART_SIGNOFF).toml, copied by make handoff"; \
	  awk '/^\[\[timing\.port\]\]/ { keep = 1 } /^\[/ && !/^\[\[timing\.port\]\]/ { keep = 0 } keep' \
	  signoff/$(PART_SIGNOFF).toml; } > $(HANDOFF)/budget/ess_partition_ports.toml

# Flat timing of every port in every place, as the flat run wrote it
	cp $(flat_sessions:%=$(FLAT_DIR)/%.tsv) $(patsubst %,$(FLAT_DIR)/%.clock.tsv,$(filter %_flat,$(flat_sessions))) \
	  $(FLAT_DIR)/flat_timing.tsv $(FLAT_DIR)/summary.txt $(HANDOFF)/flat/

