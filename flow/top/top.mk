# Top level: synthesis with the partitions as black boxes, and the layout through placement.
# The main Makefile includes this file after tools/tools.mk.

TOP := ess_top
TOP_DIR := $(BUILD)/top
TOP_LOGS := $(TOP_DIR)/logs
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_SDC := constraints/$(TOP)_func.sdc constraints/$(TOP)_crossings.sdc
TOP_FLOW := $(wildcard flow/common/*.tcl) flow/top/setup.tcl

# The partition's abstract and timing views, as the partition flow hands them over. With
# PARTITION_VIEWS=$(TOP_DIR)/provisional the top takes a provisional set made from the
# planned outline and the port list instead, and needs no partition layout.
PARTITION_VIEWS ?= $(PART_VIEWS)
PARTITION_LEF ?= $(PARTITION_VIEWS)/ess_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/ess_partition_ss.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/ess_partition_ff.lib

.PHONY: top-views top-synth top-floorplan top-place top-congestion top-picture top-early top-clean

top: top-place
top-views: $(PARTITION_LEF)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/4_scan.odb
top-place: $(TOP_DIR)/7_place.odb

$(TOP_DIR)/provisional/ess_partition.lef $(TOP_DIR)/provisional/ess_partition_ss.lib $(TOP_DIR)/provisional/ess_partition_ff.lib &: flow/top/provisional_partition.tcl
	tclsh flow/top/provisional_partition.tcl $(TOP_DIR)/provisional

$(TOP_NETLIST): $(RTL) $(TOP_SDC) tools/synth_top.tcl $(PARTITION_LIB_SLOW)
	@mkdir -p $(@D) $(TOP_LOGS)
	$(call synthesize_top,$(@D),$(PARTITION_LIB_SLOW),$(TOP_SDC)) > $(TOP_LOGS)/synth.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/synth.log; exit 1)
	@grep -h "FLOW-040" $(TOP_LOGS)/synth.log

# Each stage reads the database of the one before and writes its own. The scan flops are
# swapped by the partition's own step, which needs only the functional constraints.
top_layout = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
  THREADS=$(THREADS) FLOW_DIR=flow FLOW_SDC="$(2)" FLOW_HOOKS=$(FLOW_HOOKS) NETLIST=$(TOP_NETLIST) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
  $(layout_run) flow/$(1).tcl > $(TOP_LOGS)/$(notdir $(1)).log 2>&1 \
  || (tail -20 $(TOP_LOGS)/$(notdir $(1)).log; exit 1)

$(TOP_DIR)/1_floorplan.odb: $(TOP_NETLIST) $(PARTITION_LEF) flow/top/floorplan.tcl $(TOP_FLOW)
	@mkdir -p $(TOP_LOGS)
	$(call top_layout,top/floorplan,$(TOP_SDC))
	@grep -h "^floorplan: die" $(TOP_LOGS)/floorplan.log

$(TOP_DIR)/2_grid.odb: $(TOP_DIR)/1_floorplan.odb flow/top/grid.tcl $(TOP_FLOW)
	$(call top_layout,top/grid,$(TOP_SDC))

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/2_grid.odb flow/top/pins.tcl $(TOP_FLOW)
	$(call top_layout,top/pins,$(TOP_SDC))

$(TOP_DIR)/4_scan.odb: $(TOP_DIR)/3_pins.odb flow/partition/scan_swap.tcl $(TOP_FLOW)
	$(call top_layout,partition/scan_swap,constraints/$(TOP)_func.sdc)

$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/4_scan.odb flow/top/global_place.tcl $(TOP_FLOW)
	$(call top_layout,top/global_place,$(TOP_SDC))

$(TOP_DIR)/6_stitch.odb: $(TOP_DIR)/5_global_place.odb flow/top/stitch.tcl $(TOP_FLOW)
	$(call top_layout,top/stitch,$(TOP_SDC))

$(TOP_DIR)/7_place.odb: $(TOP_DIR)/6_stitch.odb flow/top/place.tcl $(TOP_FLOW)
	$(call top_layout,top/place,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/7_place.summary.txt $(TOP_DIR)/reports/7_place.units.txt

top-congestion: $(TOP_DIR)/7_place.odb flow/top/congestion.tcl
	$(call top_layout,top/congestion,$(TOP_SDC))
	@grep -h "GRT-0096\|overflow" $(TOP_LOGS)/congestion.log | tail -12

top-picture: $(TOP_DIR)/7_place.odb flow/top/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(PARTITION_LEF) PICTURE_DEF=$(TOP_DIR)/7_place.def \
	  PICTURE=$(TOP_DIR)/$(TOP)_placed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1
	@echo $(TOP_DIR)/$(TOP)_placed.png

top-early: $(TOP_DIR)/7_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_DIR)/7_place.def

top-clean:
	rm -rf $(TOP_DIR)

$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/7_place.odb flow/top/cts.tcl $(TOP_FLOW)
	$(call top_layout,top/cts,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/8_cts.summary.txt $(TOP_DIR)/reports/8_cts.clock.txt
