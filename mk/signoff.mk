# Whole sign-off of release 1.4: each speed grade in GRADES rebuilt to GDS in its own build
# folder, the sign-off command on its partition and top, then the project's own scripts at that
# grade. Every step runs even after a failure; the target fails at the end if any step failed.
# Hand-off views of every grade are gathered under build/handoff.

.PHONY: signoff handoff handoff-folder handoff-grade

GRADES ?= 900 1200

# Both targets start from the 900 MHz grade and set GRADE for each grade themselves.
grades_from_900 = [ "$(GRADE)" = 900 ] || { echo "make $@ covers the grades in GRADES ($(GRADES)); run it without GRADE"; exit 1; }

# The sign-off configurations name build/ and build/GRADE, so BUILD stays as the grade sets it.
signoff:
	@$(grades_from_900)
	@[ "$(origin BUILD)" != "command line" ] || { echo "make signoff builds where the sign-off configurations read, so it takes no BUILD"; exit 1; }
	@bash scripts/signoff_steps.sh $(GRADES)

HANDOFF := $(BUILD)/handoff

# Build folder of a grade, by the Makefile's rule, under the 900 MHz grade's BUILD
grade_build = $(BUILD)$(if $(filter-out 900,$(1)),/$(1))

# Each grade is built to its final layouts first. Where they stand already and must not be
# remade, HANDOFF_AS_BUILT=1 takes every grade's partition views and routed top as they are,
# by paths that no rule makes. That holds for a relative BUILD, as the grades set it; an
# absolute one names the rules' own targets, which are then remade where out of date.
#   make handoff HANDOFF_AS_BUILT=1
HANDOFF_AS_BUILT ?=
handoff_build = $(if $(HANDOFF_AS_BUILT),,partition-views top-final)
handoff_as_built = $(if $(HANDOFF_AS_BUILT),PARTITION_VIEWS=$(abspath $(call grade_build,$(1)))/partition/views \
  TOP_ROUTED_DIR=$(abspath $(call grade_build,$(1)))/top)

# $(call handoff_one,GRADE): one grade's layouts and its folder, in a make of that grade
define handoff_one
	$(MAKE) --no-print-directory GRADE=$(1) BUILD=$(call grade_build,$(1)) HANDOFF=$(HANDOFF)/grade-$(1) \
	  $(call handoff_as_built,$(1)) handoff-grade

endef

handoff: export manifest = $(handoff_manifest)
handoff:
	@$(grades_from_900)
	rm -rf $(HANDOFF)
	$(foreach grade,$(GRADES),$(call handoff_one,$(grade)))

# Manifest and checksums of the whole folder
	{ printf '%s\n' "$$manifest"; echo; \
	  echo "Built from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; } > $(HANDOFF)/MANIFEST.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS

# One grade: its layouts, then its folder
handoff-grade: $(handoff_build)
	@$(MAKE) --no-print-directory handoff-folder

# What changed since release 1.3, written into the folder
define handoff_manifest
Hand-off of Bugaboo-ESS, release 1.4

Release 1.4 adds the speed grade 1200, with clk_core at 1.2 GHz, beside the 900 MHz grade of
release 1.3. Both grades are built from the same RTL and scripts, in the same outlines and
with the same pins, so a chip built around the abstracts of release 1.2 takes either. Each
grade has its own folder, grade-900 and grade-1200, and each holds ess_partition, ess_top,
budget and flat as the hand-off of release 1.3 did.

The constraint files of both grades now begin with the grade's settings file (grade_900.sdc
or grade_1200.sdc), which sets the core period, its uncertainty and the outside and port
budgets as Tcl variables. The other constraint files read these variables and must be read
after it. Every folder holds its grade's settings file. With grade_900.sdc the constraints of
the 900 MHz grade are those of release 1.3.

grade-900 holds the 900 MHz grade. Its layouts, netlists, parasitics and models are those of
release 1.3 byte for byte; only its constraint files changed, to read the grade's settings.

grade-1200 is new: both levels' layouts, netlists, parasitics and SS, TT and FF models at
1.2 GHz, the grade's partition budget and its flat timing in all eight places. The pins of
both abstracts are those of release 1.2. Its outside
budgets at the payload and FEC pins are smaller than those of the 900 MHz grade, and its
timing models differ, so the chip's own shares follow the grade it takes.
endef

# The folder of the grade that GRADE names, from the routed top that TOP_ROUTED_DIR names
handoff-folder: top-handoff-views flat-timing
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ess_partition $(HANDOFF)/ess_top $(HANDOFF)/budget $(HANDOFF)/flat

# Partition
	cp $(PART_DIR)/final.gds $(HANDOFF)/ess_partition/ess_partition.gds
	cp $(PART_DIR)/final.v $(HANDOFF)/ess_partition/ess_partition.v
	cp $(PART_DIR)/final.spef $(HANDOFF)/ess_partition/ess_partition.spef
	cp $(PART_VIEWS)/ess_partition.lef $(PART_VIEWS)/ess_partition.sdc $(PART_VIEWS)/ess_partition_ss.lib \
	  $(PART_VIEWS)/ess_partition_tt.lib $(PART_VIEWS)/ess_partition_ff.lib $(GRADE_SDC) constraints/ess_partition_func.sdc \
	  constraints/ess_partition_shift.sdc $(HANDOFF)/ess_partition/

# Top
	cp $(TOP_ROUTED_DIR)/final.gds $(HANDOFF)/ess_top/ess_top.gds
	cp $(TOP_ROUTED_DIR)/final.v $(HANDOFF)/ess_top/ess_top.v
	cp $(TOP_ROUTED_DIR)/final.spef $(HANDOFF)/ess_top/ess_top.spef
	cp $(TOP_VIEWS)/ess_top.lef $(TOP_VIEWS)/ess_top.sdc $(TOP_VIEWS)/ess_top_ss.lib $(TOP_VIEWS)/ess_top_tt.lib \
	  $(TOP_VIEWS)/ess_top_ff.lib $(GRADE_SDC) constraints/ess_top_func.sdc constraints/ess_top_shift.sdc \
	  constraints/ess_top_crossings.sdc constraints/ess_top_scan_enable.sdc $(HANDOFF)/ess_top/

# Frozen partition budget of the grade: its constraints and the sign-off's port entries
	cp $(GRADE_SDC) constraints/ess_partition_func.sdc constraints/ess_partition_shift.sdc $(HANDOFF)/budget/
	{ echo "# Port budget of ess_partition: the [[timing.port]] entries of signoff/$(PART_SIGNOFF).toml, copied by make handoff"; \
	  awk '/^\[\[timing\.port\]\]/ { keep = 1 } /^\[/ && !/^\[\[timing\.port\]\]/ { keep = 0 } keep' \
	  signoff/$(PART_SIGNOFF).toml; } > $(HANDOFF)/budget/ess_partition_ports.toml

# Flat timing of every port in every place, as the flat run wrote it
	cp $(flat_sessions:%=$(FLAT_DIR)/%.tsv) $(patsubst %,$(FLAT_DIR)/%.clock.tsv,$(filter %_flat,$(flat_sessions))) \
	  $(FLAT_DIR)/flat_timing.tsv $(FLAT_DIR)/summary.txt $(HANDOFF)/flat/

