# Metal-only trial on a copy of each level's final database: one spare wired in, the changed
# nets routed again, then the new database, DEF, netlist, parasitics and GDS in build/eco,
# beside a copy of the start DEF for the frozen check. The start is each level's final
# database. A folder that no rule makes, such as a copy of another build, is taken as it
# stands, and so are views given by such a path:
#   make eco-trial-top ECO_TOP_START=$PWD/build/top ECO_PARTITION_VIEWS=$PWD/build/partition/views \
#     ECO_PARTITION_GDS=$PWD/build/partition/final.gds

ECO_DIR := $(BUILD)/eco
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_PARTITION_START ?= $(BUILD)/partition
ECO_TOP_START ?= $(BUILD)/top
ECO_PARTITION_VIEWS ?= $(BUILD)/partition/views
ECO_PARTITION_GDS ?= $(BUILD)/partition/final.gds

eco_flow := flow/eco/metal_trial.tcl $(wildcard flow/common/*.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl)
eco_partition_sdc := $(SETTINGS_SDC) constraints/ess_partition_func.sdc
eco_top_sdc := $(SETTINGS_SDC) constraints/ess_top_func.sdc constraints/ess_top_crossings.sdc
eco_top_scan_enable_sdc := constraints/ess_top_scan_enable.sdc
eco_partition_lef = $(ECO_PARTITION_VIEWS)/ess_partition.lef
eco_partition_libs = $(ECO_PARTITION_VIEWS)/ess_partition_ss.lib $(ECO_PARTITION_VIEWS)/ess_partition_ff.lib

.PHONY: eco-trial-partition eco-trial-top

eco-trial-partition: $(ECO_DIR)/partition/final.gds
eco-trial-top: $(ECO_DIR)/top/final.gds

# Content stamps, as for the layout stages
$(ECO_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)"; \
	  sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The trial reads its islands as island lines of the spare list (name, box and domain), while the
# islands themselves stand in the outline's settings, so its list is the level's spare list with
# those lines added.
$(ECO_DIR)/%/spares.txt: flow/%/spares.txt $(OUTLINE_SETTINGS) scripts/grade_settings.py
	@mkdir -p $(@D)
	{ cat $<; python3 scripts/grade_settings.py $(OUTLINE_SETTINGS) --list $*_islands --group 6 --prefix island; } \
	  > $@ || (rm -f $@; exit 1)

# $(call eco_trial,LEVEL,START,SETUP,SDC[,SETTINGS])
eco_trial = mkdir -p $(ECO_DIR)/$(1)/reports && cp $(2)/final.def $(ECO_DIR)/$(1)/start.def && \
  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_DIR)/$(1) REPORTS_DIR=$(ECO_DIR)/$(1)/reports \
  THREADS=$(THREADS) FLOW_DIR=flow FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SDC="$(4)" ECO_START=$(2) ECO_SETUP=$(3) \
  ECO_SPARES=$(ECO_DIR)/$(1)/spares.txt $(5) \
  $(layout_run) flow/eco/metal_trial.tcl > $(ECO_DIR)/$(1)/trial.log 2>&1 \
  || (rm -f $@; tail -20 $(ECO_DIR)/$(1)/trial.log; exit 1)

# Partition
$(ECO_STAMPS)/partition.sha: $(addprefix $(ECO_PARTITION_START)/,final.odb final.def final.spef) \
                             $(ECO_DIR)/partition/spares.txt $(eco_partition_sdc) $(eco_flow)
$(ECO_DIR)/partition/final.odb: $(ECO_STAMPS)/partition.sha
	$(call eco_trial,partition,$(ECO_PARTITION_START),flow/common/setup.tcl,$(eco_partition_sdc),FLOW_SCAN_ENABLE_SDC=$(PART_SCAN_ENABLE_SDC))
	@cat $(ECO_DIR)/partition/reports/trial.summary.txt

$(ECO_STAMPS)/partition_stream.sha: $(ECO_DIR)/partition/final.odb flow/common/stream.py
$(ECO_DIR)/partition/final.gds: $(ECO_STAMPS)/partition_stream.sha
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(ECO_DIR)/partition/final.def \
	  -rd gds_file=$@ > $(ECO_DIR)/partition/stream.log 2>&1 \
	  || (rm -f $@; tail -20 $(ECO_DIR)/partition/stream.log; exit 1)
	@tail -1 $(ECO_DIR)/partition/stream.log

# Top, with the partition's abstract, timing models and GDS
$(ECO_STAMPS)/top.sha: $(addprefix $(ECO_TOP_START)/,final.odb final.def final.spef) $(eco_partition_lef) \
                       $(eco_partition_libs) $(ECO_DIR)/top/spares.txt flow/top/setup.tcl $(eco_top_sdc) \
                       $(eco_top_scan_enable_sdc) $(eco_flow)
$(ECO_DIR)/top/final.odb: $(ECO_STAMPS)/top.sha
	$(call eco_trial,top,$(ECO_TOP_START),flow/top/setup.tcl,$(eco_top_sdc),FLOW_SCAN_ENABLE_SDC=$(eco_top_scan_enable_sdc) \
	  PARTITION_LEF=$(eco_partition_lef) PARTITION_LIB_SLOW=$(word 1,$(eco_partition_libs)) \
	  PARTITION_LIB_FAST=$(word 2,$(eco_partition_libs)))
	@cat $(ECO_DIR)/top/reports/trial.summary.txt

$(ECO_STAMPS)/top_stream.sha: $(ECO_DIR)/top/final.odb $(eco_partition_lef) $(ECO_PARTITION_GDS) flow/common/stream.py
$(ECO_DIR)/top/final.gds: $(ECO_STAMPS)/top_stream.sha
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(ECO_DIR)/top/final.def \
	  -rd partition_lef=$(eco_partition_lef) -rd partition_gds=$(ECO_PARTITION_GDS) -rd gds_file=$@ \
	  > $(ECO_DIR)/top/stream.log 2>&1 || (rm -f $@; tail -20 $(ECO_DIR)/top/stream.log; exit 1)
	@tail -1 $(ECO_DIR)/top/stream.log

