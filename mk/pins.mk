# Pin shapes of both levels' abstracts against those of a reference release

# Read before the Makefile's first target, so the default goal is put back at the end
pins_default_goal := $(.DEFAULT_GOAL)

# The reference is a build folder (partition/views, top/views) or a hand-off folder of the
# release, for example:
#   make pins-compare PINS_REFERENCE_DIR=/path/to/release/build
PINS_REFERENCE_DIR ?=
PINS_PARTITION_LEF ?= $(PART_VIEWS)/ess_partition.lef
PINS_TOP_LEF ?= $(TOP_VIEWS)/ess_top.lef

# $(call pins_reference,MACRO,LEVEL): the macro's abstract in the reference folder
pins_reference = $(or $(firstword $(wildcard $(PINS_REFERENCE_DIR)/$(2)/views/$(1).lef \
  $(PINS_REFERENCE_DIR)/$(1)/$(1).lef $(PINS_REFERENCE_DIR)/$(1).lef)),$(PINS_REFERENCE_DIR)/$(2)/views/$(1).lef)

.PHONY: pins-compare

pins-compare:
	@[ -n "$(PINS_REFERENCE_DIR)" ] || { echo "pins-compare: no reference, give PINS_REFERENCE_DIR"; exit 1; }
	@[ -d "$(PINS_REFERENCE_DIR)" ] || { echo "pins-compare: $(PINS_REFERENCE_DIR) is missing"; exit 1; }
	@status=0; \
	python3 scripts/compare_pins.py --macro ess_partition $(call pins_reference,ess_partition,partition) \
	  $(PINS_PARTITION_LEF) || status=1; \
	python3 scripts/compare_pins.py --macro ess_top $(call pins_reference,ess_top,top) $(PINS_TOP_LEF) || status=1; \
	exit $$status

.DEFAULT_GOAL := $(pins_default_goal)
