# Spare islands of both levels against their spare lists and the islands of the outline's settings

# Read before the Makefile's first target, so the default goal is put back at the end
spares_default_goal := $(.DEFAULT_GOAL)

# Final layouts of both levels, and the partition after its clock tree, where the stitch has
# run again and a lost tie would show before routing. Each level takes its chains as the
# clock tree stage left them. The top follows TOP_ROUTED_DIR, TOP_CHAINS and TOP_USED_SPARES
# as the top's other checks do (mk/checks.mk).
SPARE_PART_DIR ?= $(BUILD)/partition
SPARE_TOP_DIR ?= $(TOP_ROUTED_DIR)
SPARE_PARTITION_LEF ?= $(SPARE_PART_DIR)/views/ess_partition.lef

spare_check = python3 scripts/check_spares.py $(1) --outline $(OUTLINE_SETTINGS) --def $(2).def --netlist $(2).v \
  --chains $(3) $(4)

.PHONY: spare-check

spare-check:
	@status=0; \
	echo "== partition after the clock tree"; \
	$(call spare_check,partition,$(SPARE_PART_DIR)/8_cts,$(SPARE_PART_DIR)/8_cts.chains.txt) || status=1; \
	echo "== partition"; \
	$(call spare_check,partition,$(SPARE_PART_DIR)/final,$(SPARE_PART_DIR)/8_cts.chains.txt) || status=1; \
	echo "== top"; \
	$(call spare_check,top,$(SPARE_TOP_DIR)/final,$(or $(TOP_CHAINS),$(SPARE_TOP_DIR)/8_cts.chains.txt),\
	  --lef $(SPARE_PARTITION_LEF) $(top_used_spares)) || status=1; \
	exit $$status


# Pictures of both final layouts with their islands drawn over the cells, without wiring
.PHONY: spares-pictures
spares-pictures:
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/spares_picture.py -rd def_file=$(SPARE_PART_DIR)/final.def \
	  -rd outline=$(OUTLINE_SETTINGS) -rd level=partition -rd picture=$(SPARE_PART_DIR)/ess_partition_spares.png \
	  -rd width=700
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/spares_picture.py -rd def_file=$(SPARE_TOP_DIR)/final.def \
	  -rd outline=$(OUTLINE_SETTINGS) -rd level=top -rd partition_lef=$(SPARE_PARTITION_LEF) \
	  -rd picture=$(SPARE_TOP_DIR)/ess_top_spares.png -rd width=400

.DEFAULT_GOAL := $(spares_default_goal)
