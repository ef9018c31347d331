# Release 1.2: the sources with the patches of eco/ applied, and their synthesis

FIX_SRC := $(BUILD)/fix/src
FIX_SYNTH := $(BUILD)/fix/synth
FIX_STAMPS := $(BUILD)/fix/stamps
FIX_LOGS := $(BUILD)/fix/logs

# Applied in this order. Another list, such as a patch of one's own outside eco/, can be
# given on the command line.
FIX_PATCHES ?= eco/access_error_rtl.patch eco/access_error_tb.patch

.PHONY: fix-sources fix-synth

fix-sources: $(FIX_SRC)/design.json
fix-synth: $(FIX_SYNTH)/ess_top.v

# Content stamps, as for the other stages. The first line holds the settings, and the patch
# list counts in its order.
# $(call fix_stamp,SETTINGS,FILES)
fix_stamp = mkdir -p $(@D) && { echo "$(1)"; sha256sum $(2); } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Patched copy of rtl/, tb/ and design.json
fix_inputs := design.json $(shell find rtl tb -type f | sort)

# The copy's design.json names the copy's RTL and testbench. Data, specification and model
# stay those of the checkout.
define fix_design_paths
import json, sys

root = sys.argv[1]
kept = {"data", "spec", "model"}

def move(value, key=None):
    if key in kept:
        return value
    if isinstance(value, dict):
        return {name: move(item, name) for name, item in value.items()}
    if isinstance(value, list):
        return [move(item, key) for item in value]
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb"):
        return f"{root}/{value}"
    return value

with open(f"{root}/design.json") as source:
    design = json.load(source)
with open(f"{root}/design.json.new", "w") as target:
    json.dump(move(design), target, indent=2)
    target.write("\n")
endef
export fix_design_paths

$(FIX_STAMPS)/sources.sha: $(fix_inputs) $(wildcard $(FIX_PATCHES)) mk/fix.mk FORCE
	@$(call fix_stamp,FIX_PATCHES=$(FIX_PATCHES),$(filter-out FORCE,$^))

# A patch that is missing, does not apply exactly or was applied already leaves no copy behind.
# --forward turns a patch that looks reversed into a failure, where --batch alone would apply
# it backwards.
$(FIX_SRC)/design.json: $(FIX_STAMPS)/sources.sha
	@rm -rf $(FIX_SRC)
	@missing="$(filter-out $(wildcard $(FIX_PATCHES)),$(FIX_PATCHES))"; \
	if [ -n "$$missing" ]; then echo "fix-sources: no patch $$missing"; exit 1; fi
	@mkdir -p $(FIX_SRC) && cp -R rtl tb design.json $(FIX_SRC)/ || { rm -rf $(FIX_SRC); exit 1; }
	@for patch in $(abspath $(FIX_PATCHES)); do \
	  echo "patch $$patch"; \
	  patch -d $(FIX_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -i $$patch \
	    || { echo "fix-sources: $$patch does not apply"; rm -rf $(FIX_SRC); exit 1; }; \
	done
	@python3 -c "$$fix_design_paths" $(FIX_SRC) && mv $@.new $@ || { rm -rf $(FIX_SRC); exit 1; }

# Patched synthesis, the reference of the fixed top's equivalence. The script and constraints
# are those of the release 1.1 top, but the partition is timed by its views as handed over in
# place of the planning views. A path that no rule makes, such as
# PARTITION_VIEWS=$(CURDIR)/build/partition/views, takes the views as they stand.
fix_partition_lib := $(or $(PARTITION_VIEWS),$(BUILD)/partition/views)/ess_partition_ss.lib
fix_top_sdc := constraints/ess_top_func.sdc constraints/ess_top_crossings.sdc

# The patched RTL counts by its content, which the copy's design.json does not show
$(FIX_STAMPS)/synth.sha: $(FIX_SRC)/design.json $(fix_top_sdc) tools/synth_top.tcl $(fix_partition_lib) FORCE
	@$(call fix_stamp,PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS),$(FIX_SRC)/rtl/*.sv \
	  $(patsubst $(CURDIR)/%,%,$(filter-out FORCE $(FIX_SRC)/design.json,$^)))

$(FIX_SYNTH)/ess_top.v: $(FIX_STAMPS)/synth.sha
	@mkdir -p $(@D) $(FIX_LOGS)
	$(call synthesize_top_from,$(FIX_SRC),$(@D),$(fix_partition_lib),$(fix_top_sdc)) > $(FIX_LOGS)/synth.log 2>&1 \
	  || (rm -f $@; tail -20 $(FIX_LOGS)/synth.log; exit 1)
	@$(call synthesis_summary,$(FIX_LOGS)/synth.log)
