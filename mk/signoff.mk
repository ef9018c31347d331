# Whole sign-off: both levels rebuilt to GDS, the sign-off command on each, then the
# project's own scripts. Every step runs even after a failure; the target fails at the end
# if any step failed. Hand-off views are gathered under build/handoff.

.PHONY: signoff handoff

signoff: partition-views top-final
	@bash scripts/signoff_steps.sh

HANDOFF := $(BUILD)/handoff

handoff: partition-views top-final
	@mkdir -p $(HANDOFF)/ess_partition $(HANDOFF)/ess_top
	cp $(PART_DIR)/final.gds $(PART_DIR)/final.v $(PART_DIR)/final.spef $(PART_VIEWS)/ess_partition.lef \
	  $(PART_VIEWS)/ess_partition.sdc $(PART_VIEWS)/ess_partition_ss.lib $(PART_VIEWS)/ess_partition_tt.lib \
	  $(PART_VIEWS)/ess_partition_ff.lib constraints/ess_partition_func.sdc constraints/ess_partition_shift.sdc \
	  $(HANDOFF)/ess_partition/
	cp $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef constraints/ess_top_func.sdc \
	  constraints/ess_top_shift.sdc constraints/ess_top_crossings.sdc $(HANDOFF)/ess_top/
	@ls -R $(HANDOFF)
