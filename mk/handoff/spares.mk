# Spare lists, routed DEFs and power notes of both levels for the hand-off folder

spares_handoff_default_goal := $(.DEFAULT_GOAL)

SPARES_VIEWS := $(HANDOFF_VIEWS)/spares
spares_partition := $(SPARES_VIEWS)/ess_partition
spares_top := $(SPARES_VIEWS)/ess_top
spares_summary := $(SPARES_VIEWS)/reports/spares_summary.txt

# Sign-off reports of the build's two configurations, as the sign-off command keeps them
POWER_SIGNOFF_DIR ?= build/signoff
POWER_PARTITION_REPORT ?= $(POWER_SIGNOFF_DIR)/$(PART_SIGNOFF)
POWER_TOP_REPORT ?= $(POWER_SIGNOFF_DIR)/$(TOP_SIGNOFF)

# Spares that a metal fix wired in, one list a level; the top follows TOP_USED_SPARES
SPARES_PARTITION_USED ?=
SPARES_TOP_USED ?= $(TOP_USED_SPARES)
spares_used = $(if $(1),--used-spares $(1))

.PHONY: handoff-spares

# The routed layouts are read as they stand, so no layout is remade from here. Every step
# runs even after a failure, and the target fails at the end if any did.
handoff-spares:
	@rm -rf $(SPARES_VIEWS)
	@mkdir -p $(spares_partition) $(spares_top) $(dir $(spares_summary))
	@status=0; \
	cp $(HANDOFF_PARTITION_DIR)/final.def $(spares_partition)/ess_partition.def || status=1; \
	cp $(HANDOFF_TOP_DIR)/final.def $(spares_top)/ess_top.def || status=1; \
	\
	python3 scripts/spare_list.py write partition --def $(spares_partition)/ess_partition.def \
	  --outline $(OUTLINE_SETTINGS) $(call spares_used,$(SPARES_PARTITION_USED)) \
	  --out $(spares_partition)/ess_partition_spares.tsv || status=1; \
	python3 scripts/spare_list.py write top --def $(spares_top)/ess_top.def --outline $(OUTLINE_SETTINGS) \
	  --lef $(HANDOFF_PARTITION_VIEWS)/ess_partition.lef $(call spares_used,$(SPARES_TOP_USED)) \
	  --out $(spares_top)/ess_top_spares.tsv || status=1; \
	\
	python3 scripts/spare_list.py check partition --list $(spares_partition)/ess_partition_spares.tsv \
	  --def $(spares_partition)/ess_partition.def --netlist $(HANDOFF_PARTITION_DIR)/final.v \
	  --chains $(HANDOFF_PARTITION_DIR)/8_cts.chains.txt --outline $(OUTLINE_SETTINGS) \
	  $(call spares_used,$(SPARES_PARTITION_USED)) --summary $(spares_summary) || status=1; \
	python3 scripts/spare_list.py check top --list $(spares_top)/ess_top_spares.tsv \
	  --def $(spares_top)/ess_top.def --netlist $(HANDOFF_TOP_DIR)/final.v \
	  --chains $(or $(TOP_CHAINS),$(HANDOFF_TOP_DIR)/8_cts.chains.txt) --outline $(OUTLINE_SETTINGS) \
	  --lef $(HANDOFF_PARTITION_VIEWS)/ess_partition.lef $(call spares_used,$(SPARES_TOP_USED)) \
	  --summary $(spares_summary) --append || status=1; \
	\
	python3 scripts/power_note.py --level ess_partition --configuration $(PART_SIGNOFF) \
	  --report $(POWER_PARTITION_REPORT) --def $(spares_partition)/ess_partition.def \
	  --lef $(HANDOFF_PARTITION_VIEWS)/ess_partition.lef --out $(spares_partition)/ess_partition_power.txt || status=1; \
	python3 scripts/power_note.py --level ess_top --configuration $(TOP_SIGNOFF) \
	  --report $(POWER_TOP_REPORT) --partition-report $(POWER_PARTITION_REPORT) --def $(spares_top)/ess_top.def \
	  --lef $(HANDOFF_TOP_VIEWS)/ess_top.lef --out $(spares_top)/ess_top_power.txt || status=1; \
	\
	[ $$status = 0 ] || echo "handoff-spares: a step failed, see above"; \
	exit $$status

.DEFAULT_GOAL := $(spares_handoff_default_goal)
