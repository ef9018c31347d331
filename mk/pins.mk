# Pin shapes of both levels' abstracts against those of a reference release

# Read before the Makefile's first target, so the default goal is put back at the end
pins_default_goal := $(.DEFAULT_GOAL)

# The reference is a build folder (partition/views, top/views), a hand-off folder of the
# release or a folder of abstracts, for example:
#   make pins-compare PINS_REFERENCE_DIR=/path/to/release/build
# The default is the abstracts of release 1.2 in reference/release-1.2, around which the chip
# is built, and for the square outline its abstracts of release 1.6, whose pins it keeps from
# release 1.7 on. A level whose abstract is the reference itself is not compared.
PINS_REFERENCE_DIR ?= $(if $(filter tall,$(OUTLINE)),reference/release-1.2,reference/release-1.6-$(OUTLINE))
PINS_PARTITION_LEF ?= $(PART_VIEWS)/ess_partition.lef
PINS_TOP_LEF ?= $(TOP_VIEWS)/ess_top.lef

# $(call pins_reference,MACRO,LEVEL): the macro's abstract in the reference folder
pins_reference = $(or $(firstword $(wildcard $(PINS_REFERENCE_DIR)/$(2)/views/$(1).lef \
  $(PINS_REFERENCE_DIR)/$(1)/$(1).lef $(PINS_REFERENCE_DIR)/$(1).lef)),$(PINS_REFERENCE_DIR)/$(2)/views/$(1).lef)

# $(call pins_compare,MACRO,LEVEL,LEF)
pins_compare = if [ "$(abspath $(call pins_reference,$(1),$(2)))" != "$(abspath $(3))" ]; then \
    python3 scripts/compare_pins.py --macro $(1) $(call pins_reference,$(1),$(2)) $(3); \
  elif [ -f $(3) ]; then echo "$(1): $(3) is the reference itself, not compared"; \
  else echo "$(1): $(3) is missing"; false; fi

.PHONY: pins-compare

pins-compare:
	@[ -n "$(PINS_REFERENCE_DIR)" ] || { echo "pins-compare: the $(OUTLINE) outline has no earlier abstract to keep," \
	  "so nothing is compared; give a reference folder as PINS_REFERENCE_DIR"; exit 1; }
	@[ -d "$(PINS_REFERENCE_DIR)" ] || { echo "pins-compare: $(PINS_REFERENCE_DIR) is missing"; exit 1; }
	@status=0; \
	$(call pins_compare,ess_partition,partition,$(PINS_PARTITION_LEF)) || status=1; \
	$(call pins_compare,ess_top,top,$(PINS_TOP_LEF)) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(pins_default_goal)
