# Whole sign-off: both levels rebuilt to GDS, the sign-off command on each, then the
# project's own scripts. Every step runs even after a failure; the target fails at the end
# if any step failed. Hand-off views are gathered under build/handoff.

.PHONY: signoff handoff

signoff: partition-views top-final
	@bash scripts/signoff_steps.sh

HANDOFF := $(BUILD)/handoff

# Both levels are built to their final layouts first. Where they stand already and must not
# be remade, HANDOFF_BUILD= with TOP_ROUTED_DIR and PARTITION_VIEWS at paths that no rule
# makes takes them as they are:
#   make handoff HANDOFF_BUILD= TOP_ROUTED_DIR=$(CURDIR)/build/top PARTITION_VIEWS=$(CURDIR)/build/partition/views
HANDOFF_BUILD ?= partition-views top-final

handoff: $(HANDOFF_BUILD) top-handoff-views flat-timing
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/ess_partition $(HANDOFF)/ess_top $(HANDOFF)/budget $(HANDOFF)/flat

# Partition
	cp $(PART_DIR)/final.gds $(HANDOFF)/ess_partition/ess_partition.gds
	cp $(PART_DIR)/final.v $(HANDOFF)/ess_partition/ess_partition.v
	cp $(PART_DIR)/final.spef $(HANDOFF)/ess_partition/ess_partition.spef
	cp $(PART_VIEWS)/ess_partition.lef $(PART_VIEWS)/ess_partition.sdc $(PART_VIEWS)/ess_partition_ss.lib \
	  $(PART_VIEWS)/ess_partition_tt.lib $(PART_VIEWS)/ess_partition_ff.lib constraints/ess_partition_func.sdc \
	  constraints/ess_partition_shift.sdc $(HANDOFF)/ess_partition/

# Top
	cp $(TOP_ROUTED_DIR)/final.gds $(HANDOFF)/ess_top/ess_top.gds
	cp $(TOP_ROUTED_DIR)/final.v $(HANDOFF)/ess_top/ess_top.v
	cp $(TOP_ROUTED_DIR)/final.spef $(HANDOFF)/ess_top/ess_top.spef
	cp $(TOP_VIEWS)/ess_top.lef $(TOP_VIEWS)/ess_top.sdc $(TOP_VIEWS)/ess_top_ss.lib $(TOP_VIEWS)/ess_top_tt.lib \
	  $(TOP_VIEWS)/ess_top_ff.lib constraints/ess_top_func.sdc constraints/ess_top_shift.sdc \
	  constraints/ess_top_crossings.sdc constraints/ess_top_scan_enable.sdc $(HANDOFF)/ess_top/

# Frozen partition budget: its constraints and the sign-off's port entries
	cp constraints/ess_partition_func.sdc constraints/ess_partition_shift.sdc $(HANDOFF)/budget/
	{ echo "# Port budget of ess_partition: the [[timing.port]] entries of signoff/ess_partition.toml, copied by make handoff"; \
	  awk '/^\[\[timing\.port\]\]/ { keep = 1 } /^\[/ && !/^\[\[timing\.port\]\]/ { keep = 0 } keep' \
	  signoff/ess_partition.toml; } > $(HANDOFF)/budget/ess_partition_ports.toml

# Flat timing of every port in every place, as the flat run wrote it
	cp $(flat_sessions:%=$(FLAT_DIR)/%.tsv) $(patsubst %,$(FLAT_DIR)/%.clock.tsv,$(filter %_flat,$(flat_sessions))) \
	  $(FLAT_DIR)/flat_timing.tsv $(FLAT_DIR)/summary.txt $(HANDOFF)/flat/

	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS
