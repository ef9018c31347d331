# Top level: synthesis with the partitions as black boxes, and the layout from floorplan to
# the merged GDS. The main Makefile includes this file after tools/tools.mk.

TOP := ess_top
TOP_DIR := $(BUILD)/top
TOP_LOGS := $(TOP_DIR)/logs
TOP_STAMPS := $(TOP_DIR)/stamps
TOP_NETLIST := $(TOP_DIR)/synth/$(TOP).v
TOP_SDC := $(SETTINGS_SDC) constraints/$(TOP)_func.sdc constraints/$(TOP)_crossings.sdc
TOP_SCAN_ENABLE_SDC := constraints/$(TOP)_scan_enable.sdc
# The abstract whose pins the tall top keeps: release 1.2's, around which the chip is built.
# Left empty, as for the square outline, the pin placer places them afresh.
TOP_PIN_REFERENCE ?= $(if $(filter tall,$(OUTLINE)),reference/release-1.2/ess_top.lef,reference/release-1.6-$(OUTLINE)/ess_top.lef)

# The spare procedures are read only from the spare stage on, so the stages before it do
# not depend on them.
TOP_FLOW := $(filter-out $(SPARE_FLOW),$(wildcard flow/common/*.tcl)) flow/top/setup.tcl $(OUTLINE_SETTINGS) \
  $(wildcard $(FLOW_HOOKS)/*.tcl) \
  $(TOP_PIN_REFERENCE) $(TOP_SDC) $(TOP_SCAN_ENABLE_SDC)


# The partition's abstract and timing views, as the partition flow hands them over. With
# PARTITION_VIEWS=$(TOP_DIR)/provisional the top takes a provisional set made from the
# planned outline and the port list instead, and needs no partition layout. A path that no
# rule makes, such as $(CURDIR)/build/partition/views, takes the partition's views as they
# stand, without remaking the partition first.
PARTITION_VIEWS ?= $(PART_VIEWS)
PARTITION_LEF ?= $(PARTITION_VIEWS)/ess_partition.lef
PARTITION_LIB_SLOW ?= $(PARTITION_VIEWS)/ess_partition_ss.lib
PARTITION_LIB_FAST ?= $(PARTITION_VIEWS)/ess_partition_ff.lib
PARTITION_GDS ?= $(PART_DIR)/final.gds

# Planning views: the partition's SS and FF models that the top is synthesized,
# floorplanned and globally placed against, kept in the repository. The top's pins are
# placed from that first placement, and a top planned against the models of a rebuilt
# partition had 397 of its 431 signal pins elsewhere. From the spare stage on, the top is
# timed against the partition's views as handed over. make top-planning-views renews the
# copies from PARTITION_VIEWS, and so moves the top's pins; PLAN_LAYOUT names the layout
# that the views were written from.
PLANNING_VIEWS := flow/top/planning
# The square top has no earlier pins to keep and is planned against its own partition's views.
PARTITION_PLAN_LIB_SLOW ?= $(if $(filter tall,$(OUTLINE)),$(PLANNING_VIEWS)/ess_partition_ss.lib,$(PARTITION_LIB_SLOW))
PARTITION_PLAN_LIB_FAST ?= $(if $(filter tall,$(OUTLINE)),$(PLANNING_VIEWS)/ess_partition_ff.lib,$(PARTITION_LIB_FAST))
top_planning = PARTITION_LIB_SLOW=$(PARTITION_PLAN_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_PLAN_LIB_FAST)
# The partition views that a stage times against, among the inputs of its stamp: the planning
# views up to global placement, the partition's own from the spare stage on
top_planning_views = $(PARTITION_PLAN_LIB_SLOW) $(PARTITION_PLAN_LIB_FAST)
top_stage_views = $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST)

.PHONY: top-planning-views top-views top-synth top-floorplan top-place top-cts top-global-route top-route top-final top-gds \
        top-congestion top-picture top-routed-picture top-early top-clean

top: top-place
top-views: $(PARTITION_LEF)
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_DIR)/4_scan.odb
top-place: $(TOP_DIR)/7_place.odb
top-cts: $(TOP_DIR)/8_cts.odb
top-global-route: $(TOP_DIR)/9_global_route.odb
top-route: $(TOP_DIR)/10_route.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.spef
top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/provisional/ess_partition.lef $(TOP_DIR)/provisional/ess_partition_ss.lib $(TOP_DIR)/provisional/ess_partition_ff.lib &: flow/top/provisional_partition.tcl
	tclsh flow/top/provisional_partition.tcl $(TOP_DIR)/provisional

# Content stamps, as for the partition: a stage depends on its stamp alone, which holds the
# checksums of its inputs and the settings it runs with, and changes only when these do.
# Inputs count by content under their path in the checkout, however they were named.
top_settings := PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

$(TOP_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(top_settings)"; sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

top-planning-views:
	@[ -n "$(PLAN_LAYOUT)" ] || { echo "top-planning-views: name the partition's layout, as PLAN_LAYOUT='commit ...'"; exit 1; }
	@mkdir -p $(PLANNING_VIEWS)
	for corner in ss ff; do \
	  { echo "/* Planning view of ess_partition for the top, written by make partition-views from the routed partition of $(PLAN_LAYOUT) and copied by make top-planning-views without its writer's comments */"; \
	    grep -v '^ */\*.*\*/ *$$' $(PARTITION_VIEWS)/ess_partition_$$corner.lib; } > $(PLANNING_VIEWS)/ess_partition_$$corner.lib || exit 1; \
	done

$(TOP_STAMPS)/synth.sha: $(RTL) $(TOP_SDC) tools/synth_top.tcl $(PARTITION_PLAN_LIB_SLOW)
$(TOP_NETLIST): $(TOP_STAMPS)/synth.sha
	@mkdir -p $(@D) $(TOP_LOGS)
	$(call synthesize_top,$(@D),$(PARTITION_PLAN_LIB_SLOW),$(TOP_SDC)) > $(TOP_LOGS)/synth.log 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_LOGS)/synth.log; exit 1)
	@$(call synthesis_summary,$(TOP_LOGS)/synth.log) || (rm -f $@; exit 1)

# Each stage reads the database of the one before and writes its own, and a stage that
# fails leaves no output behind. The scan flops are swapped by the partition's own step,
# which needs only the functional constraints.
# $(call top_layout,SCRIPT,SDC[,SETTINGS])
top_layout = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(TOP_DIR)/reports \
  THREADS=$(THREADS) FLOW_DIR=flow FLOW_GRADE=$(GRADE) FLOW_OUTLINE=$(OUTLINE) FLOW_SDC="$(2)" \
  FLOW_SCAN_ENABLE_SDC=$(TOP_SCAN_ENABLE_SDC) FLOW_HOOKS=$(FLOW_HOOKS) NETLIST=$(TOP_NETLIST) TOP_PIN_REFERENCE=$(TOP_PIN_REFERENCE) \
  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) $(3) \
  $(layout_run) flow/$(1).tcl > $(TOP_LOGS)/$(notdir $(1)).log 2>&1 \
  || (rm -f $@; tail -20 $(TOP_LOGS)/$(notdir $(1)).log; exit 1)

$(TOP_STAMPS)/floorplan.sha: $(TOP_NETLIST) $(PARTITION_LEF) $(PARTITION_PLAN_LIB_SLOW) $(PARTITION_PLAN_LIB_FAST) \
                             $(TOP_SDC) $(TOP_SCAN_ENABLE_SDC) flow/top/floorplan.tcl $(TOP_FLOW)
$(TOP_DIR)/1_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	@mkdir -p $(TOP_LOGS)
	$(call top_layout,top/floorplan,$(TOP_SDC),$(top_planning))
	@grep -h "^floorplan: die" $(TOP_LOGS)/floorplan.log

$(TOP_STAMPS)/grid.sha: $(TOP_DIR)/1_floorplan.odb flow/top/grid.tcl $(top_planning_views) $(TOP_FLOW)
$(TOP_DIR)/2_grid.odb: $(TOP_STAMPS)/grid.sha
	$(call top_layout,top/grid,$(TOP_SDC),$(top_planning))

$(TOP_STAMPS)/pins.sha: $(TOP_DIR)/2_grid.odb flow/top/pins.tcl $(top_planning_views) $(TOP_FLOW)
$(TOP_DIR)/3_pins.odb: $(TOP_STAMPS)/pins.sha
	$(call top_layout,top/pins,$(TOP_SDC),$(top_planning))

$(TOP_STAMPS)/scan_swap.sha: $(TOP_DIR)/3_pins.odb flow/partition/scan_swap.tcl $(top_planning_views) $(TOP_FLOW)
$(TOP_DIR)/4_scan.odb: $(TOP_STAMPS)/scan_swap.sha
	$(call top_layout,partition/scan_swap,$(SETTINGS_SDC) constraints/$(TOP)_func.sdc,$(top_planning))

$(TOP_STAMPS)/global_place.sha: $(TOP_DIR)/4_scan.odb flow/top/global_place.tcl $(top_planning_views) $(TOP_FLOW)
$(TOP_DIR)/5_global_place.odb: $(TOP_STAMPS)/global_place.sha
	$(call top_layout,top/global_place,$(TOP_SDC),$(top_planning))

# The first stage timed against the partition's views as handed over
$(TOP_STAMPS)/spares.sha: $(TOP_DIR)/5_global_place.odb $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) flow/top/spares.tcl \
                          flow/top/spares.txt $(SPARE_FLOW) $(TOP_FLOW)
$(TOP_DIR)/5_spares.odb: $(TOP_STAMPS)/spares.sha
	$(call top_layout,top/spares,$(TOP_SDC))

$(TOP_STAMPS)/stitch.sha: $(TOP_DIR)/5_spares.odb $(top_stage_views) flow/top/stitch.tcl flow/top/scan_chains.tcl $(TOP_FLOW)
$(TOP_DIR)/6_stitch.odb: $(TOP_STAMPS)/stitch.sha
	$(call top_layout,top/stitch,$(TOP_SDC))

$(TOP_STAMPS)/place.sha: $(TOP_DIR)/6_stitch.odb $(top_stage_views) flow/top/place.tcl $(SPARE_FLOW) $(TOP_FLOW)
$(TOP_DIR)/7_place.odb: $(TOP_STAMPS)/place.sha
	$(call top_layout,top/place,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/7_place.summary.txt $(TOP_DIR)/reports/7_place.units.txt

$(TOP_STAMPS)/cts.sha: $(TOP_DIR)/7_place.odb $(top_stage_views) flow/top/cts.tcl flow/top/scan_chains.tcl $(SPARE_FLOW) $(TOP_FLOW)
$(TOP_DIR)/8_cts.odb: $(TOP_STAMPS)/cts.sha
	$(call top_layout,top/cts,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/8_cts.summary.txt $(TOP_DIR)/reports/8_cts.clock.txt

$(TOP_STAMPS)/global_route.sha: $(TOP_DIR)/8_cts.odb $(top_stage_views) flow/top/global_route.tcl $(SPARE_FLOW) $(TOP_FLOW)
$(TOP_DIR)/9_global_route.odb: $(TOP_STAMPS)/global_route.sha
	$(call top_layout,top/global_route,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/9_global_route.summary.txt

$(TOP_STAMPS)/route.sha: $(TOP_DIR)/9_global_route.odb $(top_stage_views) flow/top/route.tcl flow/top/clock_trims.txt \
                         $(SPARE_FLOW) $(TOP_FLOW)
$(TOP_DIR)/10_route.odb: $(TOP_STAMPS)/route.sha
	$(call top_layout,top/route,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/10_route.summary.txt

# Fill, then the final database, DEF, netlist and parasitics
$(TOP_STAMPS)/final.sha: $(TOP_DIR)/10_route.odb $(top_stage_views) flow/top/final.tcl $(SPARE_FLOW) $(TOP_FLOW)
$(TOP_DIR)/final.odb: $(TOP_STAMPS)/final.sha
	$(call top_layout,top/final,$(TOP_SDC))
	@cat $(TOP_DIR)/reports/final.summary.txt

# Parasitics of the final DEF, with the kit's via resistances (flow/extraction/extract.tcl)
$(TOP_DIR)/final.def $(TOP_DIR)/final.v: $(TOP_DIR)/final.odb ;
$(TOP_STAMPS)/extract.sha: $(TOP_DIR)/final.def $(PARTITION_LEF) flow/extraction/extract.tcl
$(TOP_DIR)/final.spef: $(TOP_STAMPS)/extract.sha
	$(call extract_spef,$(TOP),$(TOP_DIR),$(PARTITION_LEF),$(TOP_LOGS))

# GDS with the kit's cells and the partition's own GDS as instances; the SRAM inside the
# partition has none and stays an empty cell.
$(TOP_STAMPS)/stream.sha: $(TOP_DIR)/final.odb $(PARTITION_LEF) $(PARTITION_GDS) flow/common/stream.py
$(TOP_DIR)/final.gds: $(TOP_STAMPS)/stream.sha
	PLATFORM_DIR=$(PLATFORM_DIR) $(KLAYOUT) -zz -r flow/common/stream.py -rd def_file=$(TOP_DIR)/final.def \
	  -rd partition_lef=$(PARTITION_LEF) -rd partition_gds=$(PARTITION_GDS) -rd gds_file=$@ \
	  > $(TOP_LOGS)/stream.log 2>&1 || (rm -f $@; tail -20 $(TOP_LOGS)/stream.log; exit 1)
	@tail -1 $(TOP_LOGS)/stream.log

top-congestion: $(TOP_DIR)/7_place.odb flow/top/congestion.tcl
	$(call top_layout,top/congestion,$(TOP_SDC))
	@grep -h "GRT-0096\|overflow" $(TOP_LOGS)/congestion.log | tail -12

# Pictures of the placed and of the routed top; the routed one also small for the run record
top_picture = PLATFORM_DIR=$(PLATFORM_DIR) PARTITION_LEF=$(PARTITION_LEF) PICTURE_DEF=$(1) PICTURE=$(2) \
  PICTURE_WIDTH=$(3) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/top/picture.tcl > $(TOP_LOGS)/picture.log 2>&1

top-picture: $(TOP_DIR)/7_place.odb flow/top/picture.tcl
	$(call top_picture,$(TOP_DIR)/7_place.def,$(TOP_DIR)/$(TOP)_placed.png)
	@echo $(TOP_DIR)/$(TOP)_placed.png

top-routed-picture: $(TOP_DIR)/final.odb flow/top/picture.tcl
	$(call top_picture,$(TOP_DIR)/final.def,$(TOP_DIR)/$(TOP)_routed.png)
	$(call top_picture,$(TOP_DIR)/final.def,$(TOP_DIR)/$(TOP)_routed_small.png,300)
	@echo $(TOP_DIR)/$(TOP)_routed.png $(TOP_DIR)/$(TOP)_routed_small.png

top-early: $(TOP_DIR)/7_place.odb
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(TOP_DIR)/7_place.def

top-clean:
	rm -rf $(TOP_DIR)

# ---------------------------------------------------------------------------
# Hand-off views of the routed top: abstract, a timing model per corner and the constraints
# they were written from, with the partitions as their own models

# The routed top that the views are made from, and their folder beside it. The top's own
# scripts read its layout from TOP_ROUTED_DIR as well. Release 1.2 sets it to the top fixed in
# metal (build/fix/top), so its views do not overwrite those of build/top. A path that no rule
# makes, such as $(CURDIR)/build/top, takes the routed top as it stands, without remaking it
# first, as PARTITION_VIEWS does for the partition's views.
TOP_ROUTED_DIR ?= $(TOP_DIR)
TOP_VIEWS ?= $(TOP_ROUTED_DIR)/views
TOP_VIEW_STAMPS := $(TOP_VIEWS)/stamps
TOP_VIEW_LOGS := $(TOP_VIEWS)/logs
PARTITION_LIB_TYPICAL ?= $(PARTITION_VIEWS)/ess_partition_tt.lib

.PHONY: top-handoff-views top-abstract top-model-compare

top-handoff-views: $(TOP_VIEWS)/$(TOP).lef $(TOP_VIEWS)/$(TOP).sdc \
                   $(TOP_VIEWS)/$(TOP)_ss.lib $(TOP_VIEWS)/$(TOP)_tt.lib $(TOP_VIEWS)/$(TOP)_ff.lib
	@ls $^

top-abstract: $(TOP_VIEWS)/$(TOP).lef

$(TOP_VIEW_STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@{ echo "$(top_settings)"; sha256sum $(patsubst $(CURDIR)/%,%,$(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# $(call top_view,SCRIPT,SETTINGS[,LOG_SUFFIX])
top_view = PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_ROUTED_DIR) REPORTS_DIR=$(TOP_VIEWS)/reports \
  THREADS=$(THREADS) FLOW_DIR=flow FLOW_HOOKS=$(FLOW_HOOKS) $(2) \
  $(layout_run) flow/top/$(1).tcl > $(TOP_VIEW_LOGS)/$(1)$(3).log 2>&1 \
  || (rm -f $@; tail -20 $(TOP_VIEW_LOGS)/$(1)$(3).log; exit 1)

# The models are written from the functional constraints and the scan-enable file, so that
# scan_en has its arcs, without their driving cells, since the chip gives its own.
$(TOP_VIEW_STAMPS)/sdc.sha: $(TOP_SDC) $(TOP_SCAN_ENABLE_SDC)
$(TOP_VIEWS)/$(TOP).sdc: $(TOP_VIEW_STAMPS)/sdc.sha
	grep -hv '^set_driving_cell' $(TOP_SDC) $(TOP_SCAN_ENABLE_SDC) > $@

# The abstract is held to the routed DEF: every pin as placed, the supply stripes and the
# obstructions.
$(TOP_VIEW_STAMPS)/abstract.sha: $(TOP_ROUTED_DIR)/final.odb $(TOP_ROUTED_DIR)/final.def flow/top/abstract.tcl \
                                 scripts/check_abstract.py $(FLOW_COMMON)
$(TOP_VIEWS)/$(TOP).lef: $(TOP_VIEW_STAMPS)/abstract.sha
	@mkdir -p $(TOP_VIEW_LOGS)
	$(call top_view,abstract,VIEW=$@)
	python3 scripts/check_abstract.py --lef $@ --def $(TOP_ROUTED_DIR)/final.def --macro $(TOP) \
	  --signal-layers M5 M7 --edges north south --supply VDD VSS --supply-layer M9 || (rm -f $@; exit 1)

# One corner a session, each with the partition's model of the same corner
top_view_partition_ss = $(PARTITION_LIB_SLOW)
top_view_partition_tt = $(PARTITION_LIB_TYPICAL)
top_view_partition_ff = $(PARTITION_LIB_FAST)
$(foreach corner,ss tt ff,$(eval $(TOP_VIEW_STAMPS)/model_$(corner).sha: $(TOP_ROUTED_DIR)/final.odb \
  $(TOP_ROUTED_DIR)/final.spef $(top_view_partition_$(corner)) $(TOP_VIEWS)/$(TOP).sdc flow/top/timing_model.tcl \
  $(FLOW_COMMON)))
$(TOP_VIEWS)/$(TOP)_%.lib: $(TOP_VIEW_STAMPS)/model_%.sha
	@mkdir -p $(TOP_VIEW_LOGS)
	$(call top_view,timing_model,FLOW_CORNERS=$(view_corner_$*) FLOW_SDC=$(TOP_VIEWS)/$(TOP).sdc \
	  PARTITION_LIB=$(top_view_partition_$*) VIEW=$@,_$*)

# The SS model against the routed top timed flat at SS, at every payload, FEC and AHB pin,
# with a few of each in the table (hwdata[2] for the CLEAR_ERROR path of release 1.2). The FF
# model, which the chip reads hold from, is held to the top timed flat at FF by its early
# figures alone, and the FF session also gives the least delays from pin to pin and the
# clocks' least insertion delays, which the model holds as arcs of their own.
TOP_MODEL_PORTS := payload_valid payload_data[0] payload_data[127] payload_ready fec_ready fec_valid \
                   fec_data[0] fec_data[127] hsel haddr[2] hwdata[2] hwdata[31] hreadyout hrdata[0]
top_port_arcs_ff := PORT_ARC_TSV=$(TOP_VIEWS)/port_arcs_ff.tsv
top_model_options_ss := --corner SS --figures all
top_model_options_ff := --corner FF --figures min --arcs $(TOP_VIEWS)/port_arcs_ff.tsv

top-model-compare: $(TOP_VIEWS)/model_compare_ss.tsv $(TOP_VIEWS)/model_compare_ff.tsv
	@grep -h "^largest difference" $(TOP_VIEWS)/model_compare_ss.txt $(TOP_VIEWS)/model_compare_ff.txt

# Each corner alone in its session, on the same netlists and parasitics
$(foreach corner,ss ff,$(eval $(TOP_VIEW_STAMPS)/port_timing_$(corner).sha: $(TOP_ROUTED_DIR)/final.odb \
  $(TOP_ROUTED_DIR)/final.v $(TOP_ROUTED_DIR)/final.spef $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
  $(TOP_VIEWS)/$(TOP).sdc scripts/top_port_timing.tcl flow/common/checks.tcl))
$(TOP_VIEWS)/port_timing_%.tsv: $(TOP_VIEW_STAMPS)/port_timing_%.sha
	@mkdir -p $(TOP_VIEW_LOGS)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) PORT_CORNER=$(view_corner_$*) PORT_SDC=$(TOP_VIEWS)/$(TOP).sdc \
	  TOP_NETLIST=$(TOP_ROUTED_DIR)/final.v TOP_SPEF=$(TOP_ROUTED_DIR)/final.spef \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) PORT_TSV=$@ $(top_port_arcs_$*) \
	  $(layout_run) scripts/top_port_timing.tcl > $(TOP_VIEW_LOGS)/port_timing_$*.log 2>&1 \
	  || (rm -f $@ $(TOP_VIEWS)/port_arcs_$*.tsv; tail -20 $(TOP_VIEW_LOGS)/port_timing_$*.log; exit 1)
$(TOP_VIEWS)/port_arcs_ff.tsv: $(TOP_VIEWS)/port_timing_ff.tsv ;

$(TOP_VIEW_STAMPS)/compare_ss.sha: $(TOP_VIEWS)/$(TOP)_ss.lib $(TOP_VIEWS)/port_timing_ss.tsv $(TOP_VIEWS)/$(TOP).sdc \
  scripts/compare_top_model.py
$(TOP_VIEW_STAMPS)/compare_ff.sha: $(TOP_VIEWS)/$(TOP)_ff.lib $(TOP_VIEWS)/port_timing_ff.tsv $(TOP_VIEWS)/port_arcs_ff.tsv \
  $(TOP_VIEWS)/$(TOP).sdc scripts/compare_top_model.py
$(TOP_VIEWS)/model_compare_%.tsv: $(TOP_VIEW_STAMPS)/compare_%.sha
	python3 scripts/compare_top_model.py --lib $(TOP_VIEWS)/$(TOP)_$*.lib --timing $(TOP_VIEWS)/port_timing_$*.tsv \
	  $(top_model_options_$*) --sdc $(TOP_VIEWS)/$(TOP).sdc --ports $(foreach port,$(TOP_MODEL_PORTS),'$(port)') \
	  --out $@ > $(TOP_VIEWS)/model_compare_$*.txt; \
	  status=$$?; cat $(TOP_VIEWS)/model_compare_$*.txt; [ $$status -eq 0 ] || { rm -f $@; exit 1; }
