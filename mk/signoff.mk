# Whole sign-off of release 1.2: both levels rebuilt to GDS, the top fixed in metal, the
# sign-off command on the partition and on the fixed top, then the project's own scripts.
# Every step runs even after a failure; the target fails at the end if any step failed.
# Hand-off views are gathered under build/handoff.

.PHONY: signoff handoff handoff-folder

# The top of release 1.2 is the release 1.1 top with the metal fix of the ECO stage. These
# settings point the top's own scripts at it and put their results under build/fix, so that
# those of release 1.1 stay as they are.
SIGNOFF_TOP_DIR ?= $(BUILD)/fix/top
SIGNOFF_OWN_DIR ?= $(BUILD)/fix
signoff_top = TOP_ROUTED_DIR=$(SIGNOFF_TOP_DIR) TOP_CHAINS=$(SIGNOFF_TOP_DIR)/final.chains.txt \
  TOP_USED_SPARES=$(SIGNOFF_TOP_DIR)/used_spares.txt IR_TOP_REPORT=$(BUILD)/signoff/ess_top_fix/report.json \
  FLAT_DIR=$(SIGNOFF_OWN_DIR)/flat SLEW_DIR=$(SIGNOFF_OWN_DIR)/clock_slew CHECKS_DIR=$(SIGNOFF_OWN_DIR)/checks \
  PINS_REFERENCE_DIR=$(BUILD)

# The release 1.1 top is built for the fix to start from, and its abstract is the reference
# for the fixed top's pins. The fixed top's sign-off reads the patched sources and their
# synthesis.
signoff: partition-views top-final top-abstract fix-sources fix-synth fix-top
	@bash scripts/signoff_steps.sh $(signoff_top)

HANDOFF := $(BUILD)/handoff

# Both levels are built to their final layouts first, the top with its fix. Where they stand
# already and must not be remade, HANDOFF_BUILD= with SIGNOFF_TOP_DIR and PARTITION_VIEWS at
# paths that no rule makes takes them as they are:
#   make handoff HANDOFF_BUILD= SIGNOFF_TOP_DIR=$(CURDIR)/build/fix/top PARTITION_VIEWS=$(CURDIR)/build/partition/views
HANDOFF_BUILD ?= partition-views top-final fix-top

handoff: $(HANDOFF_BUILD)
	@$(MAKE) --no-print-directory handoff-folder $(signoff_top)

# What changed since release 1.1, written into the folder
define handoff_manifest
Hand-off of Bugaboo-ESS, release 1.2

Release 1.2 is release 1.1 with one functional fix of ess_top, made in the metal layers alone
from the top's spare cells. The AHB-Lite slave gains ACCESS_ERROR (STATUS bit 3), a sticky
bit that every transfer answered with a two-cycle ERROR sets. A CTRL write with CLEAR_ERROR
(bit 2) at 1 clears it, and reads leave it alone.

ess_partition is unchanged. Its files and the budget files are those of release 1.1.

ess_top keeps the base layers of release 1.1, every cell in its place, the ports, pins and
outline. Changed are the metal layers of ess_top.gds, the netlist ess_top.v, in which spare
cells now carry the fix, the parasitics ess_top.spef and the SS, TT and FF models written
from them. The spare flop that holds ACCESS_ERROR is threaded into the top's clk_fabric scan
chain, which is one flop longer. The abstract ess_top.lef has every pin where release 1.1
put it, and the constraint files are those of release 1.1.

The flat timing in flat/ was run again with the fixed top.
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
	  [ ! -f $(TOP_ROUTED_DIR)/layers.txt ] || \
	    echo "GDS layers of ess_top with changed shapes: $$(sed -n 's/^layers changed [0-9]*: //p' $(TOP_ROUTED_DIR)/layers.txt)"; \
	  echo "Built from commit $$(git describe --always --dirty 2>/dev/null || echo unknown)"; } > $(HANDOFF)/MANIFEST.txt
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@cat $(HANDOFF)/SHA256SUMS
