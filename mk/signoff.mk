# Whole sign-off of release 1.3: both levels rebuilt to GDS, the sign-off command on the
# partition and on the top, then the project's own scripts. Every step runs even after a
# failure; the target fails at the end if any step failed. Hand-off views are gathered under
# build/handoff.

.PHONY: signoff handoff handoff-folder

signoff: partition-views top-final top-abstract
	@bash scripts/signoff_steps.sh

HANDOFF := $(BUILD)/handoff

# Both levels are built to their final layouts first. Where they stand already and must not
# be remade, HANDOFF_BUILD= with PARTITION_VIEWS at a path that no rule makes takes them as
# they are:
#   make handoff HANDOFF_BUILD= PARTITION_VIEWS=$(CURDIR)/build/partition/views
HANDOFF_BUILD ?= partition-views top-final

handoff: $(HANDOFF_BUILD)
	@$(MAKE) --no-print-directory handoff-folder

# What changed since release 1.2, written into the folder
define handoff_manifest
Hand-off of Bugaboo-ESS, release 1.3

Release 1.3 fixes the stream start of releases 1.0 to 1.2 in the RTL of ess_top and builds
a new top layout from it. The dispatcher follows the partitions' frame and dispatches each
row only in its slot, payload_ready first rises in the cycle that lets the first pair of a
stream leave at once, and the collector's hold follows every stall of the FEC output. Every
pair leaves 140 clk_core cycles after it is complete at every start phase, after a restart,
after a hold and after each reset. ACCESS_ERROR (STATUS bit 3) and CLEAR_ERROR (CTRL bit 2)
of release 1.2 are now part of the RTL.

ess_partition is unchanged. Its files and the budget files are those of releases 1.1 and
1.2, byte for byte.

ess_top is a new layout: new base and metal layers in ess_top.gds, a new netlist, parasitics
and SS, TT and FF models. Its outline and the pins of ess_top.lef are those of release 1.2,
and so are the constraint files. The scan chains are stitched again by the flow, so their
order and lengths differ from release 1.2's; the chain ports are the same.

The flat timing in flat/ was run again with the new top.
endef

# The folder, from the routed top that TOP_ROUTED_DIR names
handoff-folder: export manifest = $(handoff_manifest)
handoff-folder: top-handoff-views flat-timing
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

# Manifest and checksums
	{ printf '%s\n' "$$manifest"; echo; \
	  echo "Built from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; } > $(HANDOFF)/MANIFEST.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS
