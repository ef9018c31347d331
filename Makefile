# Bugaboo-ESS build: synthesis and layout of the partition, and the hooks for the other levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD := build
OPENROAD ?= openroad

include tools/tools.mk

# Targets that other parts of the build add in mk/NAME.mk: sim (testbenches), model (protocol
# models), top (top-level flow), docs (documents), signoff (every level)
-include $(sort $(wildcard mk/*.mk))

.PHONY: help sim model top docs signoff partition partition-synth partition-floorplan \
        partition-place partition-cts partition-global-route partition-picture \
        partition-congestion partition-early partition-clean

help:
	@echo "partition-synth         synthesis of ess_partition"
	@echo "partition-floorplan     outline, SRAMs, grid, pins and scan flops"
	@echo "partition               placement with stitched scan chains (partition-place)"
	@echo "partition-cts           clock tree, chain reorder and the repair behind them"
	@echo "partition-global-route  global route and the repair on its wires"
	@echo "partition-picture       picture of the placed partition"
	@echo "partition-congestion    global route and its overflow on the placed partition"
	@echo "partition-early         sign-off's early check on the placed partition"
	@echo "sim model top docs signoff: from mk/"

# ---------------------------------------------------------------------------
# Partition

PART := ess_partition
PART_DIR := $(BUILD)/partition
PART_LOGS := $(PART_DIR)/logs
PART_STAMPS := $(PART_DIR)/stamps
PART_NETLIST := $(PART_DIR)/synth/$(PART).v
PART_SDC := constraints/$(PART)_func.sdc
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common/setup.tcl flow/common/reports.tcl $(wildcard $(FLOW_HOOKS)/*.tcl)

# Set CORE_WIDTH to freeze the outline; left empty, the floorplan sizes it from the netlist.
CORE_WIDTH ?=

partition: partition-place
partition-synth: $(PART_NETLIST)
partition-floorplan: $(PART_DIR)/4_scan.odb
partition-place: $(PART_DIR)/7_place.odb
partition-cts: $(PART_DIR)/8_cts.odb
partition-global-route: $(PART_DIR)/9_global_route.odb

# Content stamps. A stage depends on its stamp alone, which holds the checksums of the
# stage's inputs and the settings it runs with, and is rewritten only when these change.
# So a stage is redone when the content of what it reads changes, never for a date.
part_settings := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) CORE_WIDTH=$(CORE_WIDTH)

.PHONY: FORCE
$(PART_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(part_settings)"; sha256sum $(filter-out FORCE,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(PART_STAMPS)/synth.sha: $(RTL) $(PART_SDC) tools/synth.tcl
$(PART_NETLIST): $(PART_STAMPS)/synth.sha
	@mkdir -p $(@D) $(PART_LOGS)
	$(call synthesize,$(PART),$(PART_SDC),$(@D)) > $(PART_LOGS)/synth.log 2>&1 \
	  || (rm -f $@; tail -20 $(PART_LOGS)/synth.log; exit 1)
	@grep -h "FLOW-040" $(PART_LOGS)/synth.log

# Each stage reads the database of the one before and writes its own, so make restarts
# from the first stage whose inputs changed. A stage that fails leaves no output behind.
part_layout = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PART_DIR) REPORTS_DIR=$(PART_DIR)/reports \
  THREADS=$(THREADS) FLOW_DIR=flow FLOW_SDC=$(PART_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
  NETLIST=$(PART_NETLIST) DESIGN=$(PART) CORE_WIDTH=$(CORE_WIDTH) \
  $(layout_run) flow/partition/$(1).tcl > $(PART_LOGS)/$(1).log 2>&1 \
  || (rm -f $@; tail -20 $(PART_LOGS)/$(1).log; exit 1)

$(PART_STAMPS)/floorplan.sha: $(PART_NETLIST) flow/partition/floorplan.tcl $(FLOW_COMMON)
$(PART_DIR)/1_floorplan.odb: $(PART_STAMPS)/floorplan.sha
	@mkdir -p $(PART_LOGS)
	$(call part_layout,floorplan)

$(PART_STAMPS)/grid.sha: $(PART_DIR)/1_floorplan.odb flow/partition/grid.tcl $(FLOW_COMMON)
$(PART_DIR)/2_grid.odb: $(PART_STAMPS)/grid.sha
	$(call part_layout,grid)

$(PART_STAMPS)/pins.sha: $(PART_DIR)/2_grid.odb flow/partition/pins.tcl $(FLOW_COMMON)
$(PART_DIR)/3_pins.odb: $(PART_STAMPS)/pins.sha
	$(call part_layout,pins)

$(PART_STAMPS)/scan_swap.sha: $(PART_DIR)/3_pins.odb flow/partition/scan_swap.tcl $(FLOW_COMMON)
$(PART_DIR)/4_scan.odb: $(PART_STAMPS)/scan_swap.sha
	$(call part_layout,scan_swap)

$(PART_STAMPS)/global_place.sha: $(PART_DIR)/4_scan.odb flow/partition/global_place.tcl $(FLOW_COMMON)
$(PART_DIR)/5_global_place.odb: $(PART_STAMPS)/global_place.sha
	$(call part_layout,global_place)

$(PART_STAMPS)/stitch.sha: $(PART_DIR)/5_global_place.odb flow/partition/stitch.tcl \
                           flow/partition/scan_chains.tcl $(FLOW_COMMON)
$(PART_DIR)/6_stitch.odb: $(PART_STAMPS)/stitch.sha
	$(call part_layout,stitch)

$(PART_STAMPS)/place.sha: $(PART_DIR)/6_stitch.odb flow/partition/place.tcl flow/partition/pipeline_paths.tcl \
                          $(FLOW_COMMON)
$(PART_DIR)/7_place.odb: $(PART_STAMPS)/place.sha
	$(call part_layout,place)
	@cat $(PART_DIR)/reports/7_place.summary.txt $(PART_DIR)/reports/7_place.pipeline.txt

$(PART_STAMPS)/cts.sha: $(PART_DIR)/7_place.odb flow/partition/cts.tcl flow/partition/pipeline_paths.tcl \
                        flow/partition/scan_chains.tcl $(FLOW_COMMON)
$(PART_DIR)/8_cts.odb: $(PART_STAMPS)/cts.sha
	$(call part_layout,cts)
	@cat $(PART_DIR)/reports/8_cts.summary.txt $(PART_DIR)/reports/8_cts.pipeline.txt

$(PART_STAMPS)/global_route.sha: $(PART_DIR)/8_cts.odb flow/partition/global_route.tcl \
                                 flow/partition/pipeline_paths.tcl $(FLOW_COMMON)
$(PART_DIR)/9_global_route.odb: $(PART_STAMPS)/global_route.sha
	$(call part_layout,global_route)
	@cat $(PART_DIR)/reports/9_global_route.summary.txt $(PART_DIR)/reports/9_global_route.pipeline.txt

partition-congestion: $(PART_DIR)/7_place.odb flow/partition/congestion.tcl
	$(call part_layout,congestion)

partition-picture: $(PART_DIR)/7_place.odb flow/common/picture.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(PART_DIR)/7_place.def PICTURE=$(PART_DIR)/$(PART)_placed.png \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl > $(PART_LOGS)/picture.log 2>&1
	@echo $(PART_DIR)/$(PART)_placed.png

partition-early: $(PART_DIR)/7_place.odb
	signoff run signoff/$(PART).toml --early $(PART_DIR)/7_place.def

partition-clean:
	rm -rf $(PART_DIR)
