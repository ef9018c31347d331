# Bugaboo-ESS build: synthesis and layout of the partition, and the hooks for the other levels

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Speed grade: 900 (clk_core at 900 MHz) or 1200 (1.2 GHz). Its settings file comes first in
# every set of constraints, and each grade builds in a folder of its own.
GRADE ?= 900
GRADE_SDC := constraints/grade_$(GRADE).sdc
ifeq ($(wildcard $(GRADE_SDC)),)
$(error GRADE=$(GRADE) has no settings file $(GRADE_SDC))
endif

# Outline: tall (the product's, by default) or square (a derivative at 900 MHz). Its
# settings file gives the floorplan figures of both levels, which every layout stage reads.
# The square's settings also hold its own partition budget set, so they join its
# constraints after the grade's. Each outline builds in a folder of its own.
OUTLINE ?= tall
OUTLINE_SETTINGS := constraints/outline_$(OUTLINE).sdc
ifeq ($(wildcard $(OUTLINE_SETTINGS)),)
$(error OUTLINE=$(OUTLINE) has no settings file $(OUTLINE_SETTINGS))
endif
ifneq ($(OUTLINE)$(GRADE),square900)
ifneq ($(OUTLINE),tall)
$(error OUTLINE=$(OUTLINE) is built at GRADE=900 only, not at GRADE=$(GRADE))
endif
endif
export OUTLINE_SETTINGS
OUTLINE_SDC := $(if $(filter-out tall,$(OUTLINE)),$(OUTLINE_SETTINGS))
SETTINGS_SDC := $(strip $(GRADE_SDC) $(OUTLINE_SDC))

BUILD := build$(if $(filter-out 900,$(GRADE)),/$(GRADE))$(if $(filter-out tall,$(OUTLINE)),/$(OUTLINE))
OPENROAD ?= openroad

include tools/tools.mk

# Targets that other parts of the build add in mk/NAME.mk: sim (testbenches), model (protocol
# models), top (top-level flow), docs (documents), signoff (every level)
-include $(sort $(wildcard mk/*.mk))

# make without a target lists the targets, whatever the included files define first
.DEFAULT_GOAL := help

.PHONY: help sim model top docs signoff partition partition-synth partition-floorplan \
        partition-place partition-cts partition-global-route partition-route partition-final \
        partition-views partition-picture partition-routed-picture partition-congestion partition-read-wires \
        partition-early partition-clean

help:
	@echo "partition-synth           synthesis of ess_partition"
	@echo "partition-floorplan       outline, SRAMs, grid, pins and scan flops"
	@echo "partition                 placement with spare-cell islands and stitched scan chains (partition-place)"
	@echo "partition-cts             clock tree, chain reorder and the repair behind them"
	@echo "partition-global-route    global route and the repair on its wires"
	@echo "partition-route           detailed route and the repair on its extracted wires"
	@echo "partition-final           fill, final database, DEF, netlist, parasitics and GDS"
	@echo "partition-views           hand-off: GDS, netlist, SPEF, SDC, abstract and SS, TT, FF models"
	@echo "partition-picture         picture of the placed partition"
	@echo "partition-routed-picture  pictures of the routed partition, full size and small"
	@echo "partition-congestion      global route and its overflow on the placed partition"
	@echo "partition-read-wires      SRAM read wires of a stage (READ_WIRE_STAGE, 7_place by default)"
	@echo "partition-early           sign-off's early check on the placed partition"
	@echo "top-final                 top from RTL to its merged GDS"
	@echo "top-planning-views        the partition models that the top is planned against, renewed (moves the top's pins)"
	@echo "top-handoff-views         abstract of the routed top and its SS, TT and FF models"
	@echo "top-model-compare         the top's SS and FF models against the routed top timed flat"
	@echo "flat-timing               both levels timed flat, every partition port in all eight places"
	@echo "clock-slew                slew at every clock-tree pin of both levels against the limit"
	@echo "top-abstract              abstract of the routed top alone"
	@echo "pins-compare              both levels' abstracts against those of release 1.2 (reference/release-1.2)"
	@echo "frame-check               every testbench run in a wrapper that follows the frame slot inside the top"
	@echo "signoff                   release 1.8: the tall outline at 900 and 1200 and the square at 900, each built to GDS in its own folder, the sign-off command on both levels, the own checks"
	@echo "handoff                   the stand-alone hand-off of release 1.8 in build/handoff: grade-900, grade-1200 and square-900, each with its views, checks and guide, a manifest and SHA256SUMS"
	@echo "handoff-constraints       stand-alone constraints of both levels, every case and corner, held to the checkout's"
	@echo "handoff-models            functional and shift models of both levels, held to the routed levels port by port"
	@echo "handoff-scan              scan descriptions of both levels and the scan shift test driven from them"
	@echo "handoff-spares            spare lists, routed DEFs and power notes of both levels"
	@echo "partition-shift-models    the partition's shift models at SS, TT and FF"
	@echo "table-latency-proof       the table read-latency rule proved on the spine and partitions (make mutant-equiv rests on it)"
	@echo "path-classes              the worst setup paths of a stage of both levels by path class (PATH_STAGE)"
	@echo "GRADE=900|1200            speed grade of every other target (build folder build or build/1200)"
	@echo "OUTLINE=tall|square       outline of every other target; square at GRADE=900 only (build/square)"
	@echo "sim model top docs: from mk/"

# ---------------------------------------------------------------------------
# Partition

PART := ess_partition
PART_DIR := $(BUILD)/partition
PART_LOGS := $(PART_DIR)/logs
PART_STAMPS := $(PART_DIR)/stamps
PART_VIEWS := $(PART_DIR)/views
PART_NETLIST := $(PART_DIR)/synth/$(PART).v
PART_SDC := $(SETTINGS_SDC) constraints/$(PART)_func.sdc
PART_SCAN_ENABLE_SDC := constraints/$(PART)_scan_enable.sdc
RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common/setup.tcl flow/common/reports.tcl flow/common/checks.tcl $(OUTLINE_SETTINGS) $(PART_SDC) $(PART_SCAN_ENABLE_SDC) \
  $(wildcard $(FLOW_HOOKS)/*.tcl)
KLAYOUT ?= klayout

# Procedures of the spare-cell islands, read from the spare stage on
SPARE_FLOW := flow/common/spares.tcl

partition: partition-place
partition-synth: $(PART_NETLIST)
partition-floorplan: $(PART_DIR)/4_scan.odb
partition-place: $(PART_DIR)/7_place.odb
partition-cts: $(PART_DIR)/8_cts.odb
partition-global-route: $(PART_DIR)/9_global_route.odb
partition-route: $(PART_DIR)/10_route.odb
partition-final: $(PART_DIR)/final.odb $(PART_DIR)/final.gds $(PART_DIR)/final.spef
partition-views: $(PART_DIR)/final.gds $(PART_VIEWS)/$(PART).lef $(PART_VIEWS)/$(PART).sdc \
                 $(PART_VIEWS)/$(PART)_ss.lib $(PART_VIEWS)/$(PART)_tt.lib $(PART_VIEWS)/$(PART)_ff.lib
	@ls $^ $(PART_DIR)/final.v $(PART_DIR)/final.spef

# Content stamps. A stage depends on its stamp alone, which holds the checksums of the
# stage's inputs and the settings it runs with, and is rewritten only when these change.
# So a stage is redone when the content of what it reads changes, never for a date. Note
# that make -n runs no stamp recipe and so lists every stage.
part_settings := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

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
	@$(call synthesis_summary,$(PART_LOGS)/synth.log) || (rm -f $@; exit 1)

# Each stage reads the database of the one before and writes its own, so make restarts
# from the first stage whose inputs changed. A stage that fails leaves no output behind.
# $(call part_layout,SCRIPT[,SETTINGS[,LOG_SUFFIX]])
# $(call extract_spef,DESIGN,DIR,LEFS,LOGS)
extract_spef = PLATFORM_DIR=$(PLATFORM_DIR) DESIGN=$(1) EXTRACT_DEF=$(2)/final.def EXTRACT_LEFS="$(3)" \
  EXTRACT_SPEF=$@.new $(OPENROAD) -no_splash -threads 1 -exit flow/extraction/extract.tcl > $(4)/extract.log 2>&1 \
  && mv $@.new $@ || (rm -f $@.new $@; tail -20 $(4)/extract.log; exit 1)

part_layout = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PART_DIR) REPORTS_DIR=$(PART_DIR)/reports \
  THREADS=$(THREADS) FLOW_DIR=flow FLOW_SDC="$(PART_SDC)" FLOW_SCAN_ENABLE_SDC=$(PART_SCAN_ENABLE_SDC) \
  FLOW_HOOKS=$(FLOW_HOOKS) NETLIST=$(PART_NETLIST) DESIGN=$(PART) $(2) \
  $(layout_run) flow/partition/$(1).tcl > $(PART_LOGS)/$(1)$(3).log 2>&1 \
  || (rm -f $@; tail -20 $(PART_LOGS)/$(1)$(3).log; exit 1)

$(PART_STAMPS)/floorplan.sha: $(PART_NETLIST) $(PART_SDC) flow/partition/floorplan.tcl $(FLOW_COMMON)
$(PART_DIR)/1_floorplan.odb: $(PART_STAMPS)/floorplan.sha
	@mkdir -p $(PART_LOGS)
	$(call part_layout,floorplan)

$(PART_STAMPS)/grid.sha: $(PART_DIR)/1_floorplan.odb flow/partition/grid.tcl $(FLOW_COMMON)
$(PART_DIR)/2_grid.odb: $(PART_STAMPS)/grid.sha
	$(call part_layout,grid)

# The partition's pins. Its layout at 900 MHz is that of releases 1.1 to 1.3, whose pins the
# pin placer put where the release 1.2 abstract has them; a layout of another grade, from
# another netlist, takes them from that abstract (reference/release-1.2).
PARTITION_PIN_REFERENCE ?= $(if $(filter-out 900,$(GRADE)),reference/release-1.2/ess_partition.lef)

$(PART_STAMPS)/pins.sha: $(PART_DIR)/2_grid.odb flow/partition/pins.tcl $(PARTITION_PIN_REFERENCE) $(FLOW_COMMON)
$(PART_DIR)/3_pins.odb: $(PART_STAMPS)/pins.sha
	$(call part_layout,pins,PARTITION_PIN_REFERENCE=$(PARTITION_PIN_REFERENCE))

$(PART_STAMPS)/scan_swap.sha: $(PART_DIR)/3_pins.odb flow/partition/scan_swap.tcl $(FLOW_COMMON)
$(PART_DIR)/4_scan.odb: $(PART_STAMPS)/scan_swap.sha
	$(call part_layout,scan_swap)

$(PART_STAMPS)/global_place.sha: $(PART_DIR)/4_scan.odb flow/partition/global_place.tcl $(FLOW_COMMON)
$(PART_DIR)/5_global_place.odb: $(PART_STAMPS)/global_place.sha
	$(call part_layout,global_place)

$(PART_STAMPS)/spares.sha: $(PART_DIR)/5_global_place.odb flow/partition/spares.tcl flow/partition/spares.txt \
                           $(SPARE_FLOW) $(FLOW_COMMON)
$(PART_DIR)/5_spares.odb: $(PART_STAMPS)/spares.sha
	$(call part_layout,spares)

$(PART_STAMPS)/stitch.sha: $(PART_DIR)/5_spares.odb flow/partition/stitch.tcl \
                           flow/partition/scan_chains.tcl $(FLOW_COMMON)
$(PART_DIR)/6_stitch.odb: $(PART_STAMPS)/stitch.sha
	$(call part_layout,stitch)

$(PART_STAMPS)/place.sha: $(PART_DIR)/6_stitch.odb flow/partition/place.tcl flow/partition/pipeline_paths.tcl \
                          $(SPARE_FLOW) $(FLOW_COMMON)
$(PART_DIR)/7_place.odb: $(PART_STAMPS)/place.sha
	$(call part_layout,place)
	@cat $(PART_DIR)/reports/7_place.summary.txt $(PART_DIR)/reports/7_place.pipeline.txt

$(PART_STAMPS)/cts.sha: $(PART_DIR)/7_place.odb flow/partition/cts.tcl flow/partition/pipeline_paths.tcl \
                        flow/partition/scan_chains.tcl $(SPARE_FLOW) $(FLOW_COMMON)
$(PART_DIR)/8_cts.odb: $(PART_STAMPS)/cts.sha
	$(call part_layout,cts)
	@cat $(PART_DIR)/reports/8_cts.summary.txt $(PART_DIR)/reports/8_cts.pipeline.txt

$(PART_STAMPS)/global_route.sha: $(PART_DIR)/8_cts.odb flow/partition/global_route.tcl \
                                 flow/partition/pipeline_paths.tcl $(SPARE_FLOW) $(FLOW_COMMON)
$(PART_DIR)/9_global_route.odb: $(PART_STAMPS)/global_route.sha
	$(call part_layout,global_route)
	@cat $(PART_DIR)/reports/9_global_route.summary.txt $(PART_DIR)/reports/9_global_route.pipeline.txt

$(PART_STAMPS)/route.sha: $(PART_DIR)/9_global_route.odb flow/partition/route.tcl \
                          flow/partition/pipeline_paths.tcl $(SPARE_FLOW) $(FLOW_COMMON)
$(PART_DIR)/10_route.odb: $(PART_STAMPS)/route.sha
	$(call part_layout,route)
	@cat $(PART_DIR)/reports/10_route.summary.txt $(PART_DIR)/reports/10_route.pipeline.txt

# Fill, then the final database, DEF, netlist and parasitics
$(PART_STAMPS)/final.sha: $(PART_DIR)/10_route.odb flow/partition/final.tcl flow/partition/pipeline_paths.tcl \
                          $(SPARE_FLOW) $(FLOW_COMMON)
$(PART_DIR)/final.odb: $(PART_STAMPS)/final.sha
	$(call part_layout,final)
	@cat $(PART_DIR)/reports/final.summary.txt

# Parasitics of the final DEF, with the kit's via resistances (flow/extraction/extract.tcl)
$(PART_DIR)/final.def $(PART_DIR)/final.v: $(PART_DIR)/final.odb ;
$(PART_STAMPS)/extract.sha: $(PART_DIR)/final.def flow/extraction/extract.tcl
$(PART_DIR)/final.spef: $(PART_STAMPS)/extract.sha
	$(call extract_spef,$(PART),$(PART_DIR),,$(PART_LOGS))

# GDS with the cells as instances of the kit's layouts; the SRAM has none and stays empty.
$(PART_STAMPS)/stream.sha: $(PART_DIR)/final.odb flow/common/stream.py
$(PART_DIR)/final.gds: $(PART_STAMPS)/stream.sha
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/stream.py \
	  -rd def_file=$(PART_DIR)/final.def -rd gds_file=$@ > $(PART_LOGS)/stream.log 2>&1 \
	  || (rm -f $@; tail -20 $(PART_LOGS)/stream.log; exit 1)

# Hand-off views. Each corner's timing model comes from a session with that corner alone,
# and from the constraints without their driving cells, since the top gives its own.
$(PART_VIEWS)/$(PART).sdc: $(PART_SDC)
	@mkdir -p $(@D)
	grep -hv '^set_driving_cell' $^ > $@

$(PART_STAMPS)/abstract.sha: $(PART_DIR)/final.odb flow/partition/abstract.tcl $(FLOW_COMMON)
$(PART_VIEWS)/$(PART).lef: $(PART_STAMPS)/abstract.sha
	@mkdir -p $(@D)
	$(call part_layout,abstract,VIEW=$@)

view_corner_ss := slow
view_corner_tt := typical
view_corner_ff := fast
$(PART_STAMPS)/model_ss.sha $(PART_STAMPS)/model_tt.sha $(PART_STAMPS)/model_ff.sha: \
  $(PART_DIR)/final.odb $(PART_DIR)/final.spef $(PART_VIEWS)/$(PART).sdc flow/partition/timing_model.tcl $(FLOW_COMMON)
$(PART_VIEWS)/$(PART)_%.lib: $(PART_STAMPS)/model_%.sha
	$(call part_layout,timing_model,FLOW_CORNERS=$(view_corner_$*) FLOW_SDC=$(PART_VIEWS)/$(PART).sdc VIEW=$@,_$*)

# Shift models, from the shift mode alone, which holds scan_en at 1; the top's shift
# sessions link them
$(PART_VIEWS)/$(PART)_shift.sdc: $(SETTINGS_SDC) constraints/$(PART)_shift.sdc
	@mkdir -p $(@D)
	grep -hv '^set_driving_cell' $^ > $@

$(foreach corner,ss tt ff,$(eval $(PART_STAMPS)/model_shift_$(corner).sha: $(PART_DIR)/final.odb \
  $(PART_DIR)/final.spef $(PART_VIEWS)/$(PART)_shift.sdc flow/partition/timing_model.tcl $(FLOW_COMMON)))
$(PART_VIEWS)/$(PART)_shift_%.lib: $(PART_STAMPS)/model_shift_%.sha
	$(call part_layout,timing_model,FLOW_CORNERS=$(view_corner_$*) FLOW_SDC=$(PART_VIEWS)/$(PART)_shift.sdc \
	  FLOW_SCAN_ENABLE_SDC=none VIEW=$@,_shift_$*)

partition-shift-models: $(PART_VIEWS)/$(PART)_shift_ss.lib $(PART_VIEWS)/$(PART)_shift_tt.lib $(PART_VIEWS)/$(PART)_shift_ff.lib
	@ls $^

partition-congestion: $(PART_DIR)/7_place.odb flow/partition/congestion.tcl
	$(call part_layout,congestion)

# Read wires of a stage (READ_WIRE_STAGE, the placement by default): SRAM read pins to their
# loads and to the lane word registers
READ_WIRE_STAGE ?= 7_place
partition-read-wires: $(PART_DIR)/$(READ_WIRE_STAGE).odb flow/partition/read_wires.tcl
	$(call part_layout,read_wires,READ_WIRE_STAGE=$(READ_WIRE_STAGE),_$(READ_WIRE_STAGE))

# Pictures of the placed and of the routed partition, the latter also small for the README
part_picture = PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_DEF=$(1) PICTURE=$(2) PICTURE_WIDTH=$(3) \
  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/common/picture.tcl > $(PART_LOGS)/picture.log 2>&1

partition-picture: $(PART_DIR)/7_place.odb flow/common/picture.tcl
	$(call part_picture,$(PART_DIR)/7_place.def,$(PART_DIR)/$(PART)_placed.png)
	@echo $(PART_DIR)/$(PART)_placed.png

partition-routed-picture: $(PART_DIR)/final.odb flow/common/picture.tcl
	$(call part_picture,$(PART_DIR)/final.def,$(PART_DIR)/$(PART)_routed.png)
	$(call part_picture,$(PART_DIR)/final.def,$(PART_DIR)/$(PART)_routed_small.png,600)
	@echo $(PART_DIR)/$(PART)_routed.png $(PART_DIR)/$(PART)_routed_small.png

partition-early: $(PART_DIR)/7_place.odb
	signoff run signoff/$(PART_SIGNOFF).toml --early $(PART_DIR)/7_place.def

partition-clean:
	rm -rf $(PART_DIR)

# ---------------------------------------------------------------------------
# Top, after the partition's names that its rules use

include flow/top/top.mk

# ---------------------------------------------------------------------------
# Views of the stand-alone hand-off, after the top's names. Each part (mk/handoff/*.mk)
# writes its files under HANDOFF_VIEWS/PART, in the folder layout of the hand-off
# (ess_partition/, ess_top/) and its comparison reports in HANDOFF_VIEWS/PART/reports. The
# routed layouts they read come from the build by default; any other path names layouts as
# they stand, which no rule remakes.
HANDOFF_PARTITION_DIR ?= $(PART_DIR)
HANDOFF_PARTITION_VIEWS ?= $(PART_VIEWS)
HANDOFF_TOP_DIR ?= $(TOP_ROUTED_DIR)
HANDOFF_TOP_VIEWS ?= $(TOP_VIEWS)
HANDOFF_VIEWS ?= $(BUILD)/handoff_views

include $(sort $(wildcard mk/handoff/*.mk))
