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
eco_partition_sdc := constraints/ess_partition_func.sdc
eco_top_sdc := constraints/ess_top_func.sdc constraints/ess_top_crossings.sdc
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

# $(call eco_trial,LEVEL,START,SETUP,SDC[,SETTINGS])
eco_trial = mkdir -p $(ECO_DIR)/$(1)/reports && cp $(2)/final.def $(ECO_DIR)/$(1)/start.def && \
  PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(ECO_DIR)/$(1) REPORTS_DIR=$(ECO_DIR)/$(1)/reports \
  THREADS=$(THREADS) FLOW_DIR=flow FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SDC="$(4)" ECO_START=$(2) ECO_SETUP=$(3) \
  ECO_SPARES=flow/$(1)/spares.txt $(5) \
  $(layout_run) flow/eco/metal_trial.tcl > $(ECO_DIR)/$(1)/trial.log 2>&1 \
  || (rm -f $@; tail -20 $(ECO_DIR)/$(1)/trial.log; exit 1)

# Partition
$(ECO_STAMPS)/partition.sha: $(addprefix $(ECO_PARTITION_START)/,final.odb final.def final.spef) \
                             flow/partition/spares.txt $(eco_partition_sdc) $(eco_flow)
$(ECO_DIR)/partition/final.odb: $(ECO_STAMPS)/partition.sha
	$(call eco_trial,partition,$(ECO_PARTITION_START),flow/common/setup.tcl,$(eco_partition_sdc))
	@cat $(ECO_DIR)/partition/reports/trial.summary.txt

$(ECO_STAMPS)/partition_stream.sha: $(ECO_DIR)/partition/final.odb flow/common/stream.py
$(ECO_DIR)/partition/final.gds: $(ECO_STAMPS)/partition_stream.sha
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(ECO_DIR)/partition/final.def \
	  -rd gds_file=$@ > $(ECO_DIR)/partition/stream.log 2>&1 \
	  || (rm -f $@; tail -20 $(ECO_DIR)/partition/stream.log; exit 1)
	@tail -1 $(ECO_DIR)/partition/stream.log

# Top, with the partition's abstract, timing models and GDS
$(ECO_STAMPS)/top.sha: $(addprefix $(ECO_TOP_START)/,final.odb final.def final.spef) $(eco_partition_lef) \
                       $(eco_partition_libs) flow/top/spares.txt flow/top/setup.tcl $(eco_top_sdc) \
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

# ---------------------------------------------------------------------------
# Metal fix of release 1.2: the fix list of eco/ wired into the routed top of release 1.1,
# in build/fix/top, with the chain list and the list of used spares beside the layout, the
# nets whose wires changed and the GDS layers whose shapes changed

FIX_DIR := $(BUILD)/fix
FIX_TOP := $(FIX_DIR)/top
FIX_TOP_STAMPS := $(FIX_TOP)/stamps
FIX_START ?= $(BUILD)/top
FIX_LIST := eco/access_error_fix.txt
fix_top_flow := flow/eco/fix.tcl flow/eco/fix_final.tcl flow/top/setup.tcl $(wildcard flow/common/*.tcl) $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: fix-top

fix-top: $(FIX_TOP)/final.gds $(FIX_TOP)/rerouted_nets.txt $(FIX_TOP)/layers.txt

$(FIX_TOP_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)"; \
	  sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FIX_TOP_STAMPS)/fix.sha: $(addprefix $(FIX_START)/,final.odb final.def final.spef 8_cts.chains.txt) \
                           $(eco_partition_lef) $(eco_partition_libs) $(FIX_LIST) \
                           $(eco_top_sdc) $(eco_top_scan_enable_sdc) $(fix_top_flow)
fix_settings = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(FIX_TOP) REPORTS_DIR=$(FIX_TOP)/reports THREADS=$(THREADS) \
  FLOW_DIR=flow FLOW_HOOKS=$(FLOW_HOOKS) FLOW_SDC="$(eco_top_sdc)" FLOW_SCAN_ENABLE_SDC=$(eco_top_scan_enable_sdc) \
  ECO_SETUP=flow/top/setup.tcl FIX_LIST=$(FIX_LIST) PARTITION_LEF=$(eco_partition_lef) \
  PARTITION_LIB_SLOW=$(word 1,$(eco_partition_libs)) PARTITION_LIB_FAST=$(word 2,$(eco_partition_libs))

# The edit and the held route, then the route's changed nets spliced into the edit's DEF
$(FIX_TOP)/routed.def: $(FIX_TOP_STAMPS)/fix.sha
	@mkdir -p $(FIX_TOP)/reports $(FIX_TOP)/logs
	$(fix_settings) ECO_START=$(FIX_START) ECO_START_CHAINS=$(FIX_START)/8_cts.chains.txt \
	  $(layout_run) flow/eco/fix.tcl > $(FIX_TOP)/logs/fix.log 2>&1 \
	  || (rm -f $@; tail -20 $(FIX_TOP)/logs/fix.log; exit 1)
	@cat $(FIX_TOP)/reports/fix.notes.txt

$(FIX_TOP_STAMPS)/splice.sha: $(FIX_TOP)/routed.def scripts/splice_nets.py
$(FIX_TOP)/final.def: $(FIX_TOP_STAMPS)/splice.sha
	python3 scripts/splice_nets.py --edit $(FIX_TOP)/edit.def --routed $(FIX_TOP)/routed.def \
	  --nets $(FIX_TOP)/touched_nets.txt --out $@ || (rm -f $@; exit 1)

# Checks of the spliced layout, and the database, netlist and parasitics
$(FIX_TOP_STAMPS)/final.sha: $(FIX_TOP)/final.def flow/eco/fix_final.tcl $(fix_top_flow)
$(FIX_TOP)/final.odb: $(FIX_TOP_STAMPS)/final.sha
	$(fix_settings) $(layout_run) flow/eco/fix_final.tcl > $(FIX_TOP)/logs/fix_final.log 2>&1 \
	  || (rm -f $@; tail -20 $(FIX_TOP)/logs/fix_final.log; exit 1)
	@cat $(FIX_TOP)/reports/fix_final.notes.txt

$(FIX_TOP_STAMPS)/stream.sha: $(FIX_TOP)/final.odb $(eco_partition_lef) $(ECO_PARTITION_GDS) flow/common/stream.py
$(FIX_TOP)/final.gds: $(FIX_TOP_STAMPS)/stream.sha
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(FIX_TOP)/final.def \
	  -rd partition_lef=$(eco_partition_lef) -rd partition_gds=$(ECO_PARTITION_GDS) -rd gds_file=$@ \
	  > $(FIX_TOP)/logs/stream.log 2>&1 || (rm -f $@; tail -20 $(FIX_TOP)/logs/stream.log; exit 1)
	@tail -1 $(FIX_TOP)/logs/stream.log

# Every net whose wires differ from the start, as the fix touched it or as the router moved it
$(FIX_TOP_STAMPS)/rerouted.sha: $(FIX_START)/final.def $(FIX_TOP)/final.def scripts/rerouted_nets.py scripts/def_reader.py
$(FIX_TOP)/rerouted_nets.txt: $(FIX_TOP_STAMPS)/rerouted.sha
	python3 scripts/rerouted_nets.py --start $(FIX_START)/final.def --final $(FIX_TOP)/final.def \
	  --touched $(FIX_TOP)/touched_nets.txt --out $@
	@tail -3 $@

# Mask layers whose shapes changed against the start's GDS
$(FIX_TOP_STAMPS)/layers.sha: $(FIX_START)/final.gds $(FIX_TOP)/final.gds flow/common/gds_layers.py
$(FIX_TOP)/layers.txt: $(FIX_TOP_STAMPS)/layers.sha
	$(KLAYOUT) -zz -r flow/common/gds_layers.py -rd start=$(FIX_START)/final.gds -rd final=$(FIX_TOP)/final.gds -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd out=$@ > $(FIX_TOP)/logs/layers.log 2>&1 || (rm -f $@; tail -20 $(FIX_TOP)/logs/layers.log; exit 1)
	@cat $@

# Picture of the AHB corner of the fixed top: used spares in red, islands framed, the
# touched nets' wires in black
.PHONY: fix-picture
fix-picture: $(FIX_TOP)/final.def
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/eco/fix_picture.py -rd def_file=$(FIX_TOP)/final.def \
	  -rd used=$(FIX_TOP)/used_spares.txt -rd touched=$(FIX_TOP)/touched_nets.txt -rd spares=flow/top/spares.txt \
	  -rd partition_lef=$(eco_partition_lef) -rd picture=$(FIX_TOP)/ess_top_fix_ahb.png -rd width=600 \
	  > $(FIX_TOP)/logs/picture.log 2>&1 || (tail -20 $(FIX_TOP)/logs/picture.log; exit 1)
	@tail -1 $(FIX_TOP)/logs/picture.log
