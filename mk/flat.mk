# Flat timing of the top with its eight partitions, on the extracted wires of both levels

# The top is the routed top in TOP_ROUTED_DIR. Until the top is routed, a development run
# takes a placed top without its wires:
#   make flat-timing FLAT_TOP_NETLIST=build/top/8_cts.v FLAT_TOP_SPEF=none
# Each run named by FLAT_RUN keeps its own folder, so that the runs of the first and the revised
# budget set both stand (make flat-timing OUTLINE=square FLAT_RUN=first gives build/square/flat/first).
# Without FLAT_RUN the run writes $(BUILD)/flat.
FLAT_RUN ?=
FLAT_DIR ?= $(BUILD)/flat$(if $(FLAT_RUN),/$(FLAT_RUN))
FLAT_TOP_NETLIST ?= $(TOP_ROUTED_DIR)/final.v
FLAT_TOP_SPEF ?= $(TOP_ROUTED_DIR)/final.spef
FLAT_PARTITION_NETLIST ?= $(BUILD)/partition/final.v
FLAT_PARTITION_SPEF ?= $(BUILD)/partition/final.spef

flat_sessions := $(foreach mode,func shift,$(foreach corner,slow fast,$(foreach place,flat alone,$(mode)_$(corner)_$(place))))
# The settings of the grade and outline as the constraints read them, and the constraints of
# every grade and outline
flat_constraints = $(SETTINGS_SDC) $(filter-out constraints/grade_% constraints/outline_%,$(wildcard constraints/*.sdc))
flat_inputs = $(filter-out none,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF)) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF) \
  $(PARTITION_LIB_SLOW) $(PARTITION_LIB_FAST) $(flat_constraints) scripts/flat_timing.tcl scripts/top_reference.tcl \
  scripts/timing_session.tcl scripts/port_arrivals.tcl flow/common/checks.tcl

.PHONY: flat-timing port-skew scan-enable-timing

# Sessions rerun when the content or the choice of their inputs changes, as the layout
# stages do. Inputs count under their path in the checkout, however they were named.
flat_choice = $(patsubst $(CURDIR)/%,%,$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF))

$(FLAT_DIR)/inputs.sha: FORCE
	@mkdir -p $(@D)
	@for file in $(flat_inputs); do [ -f $$file ] || { echo "flat timing: $$file is missing"; exit 1; }; done
	@{ echo "$(flat_choice)"; sha256sum $(patsubst $(CURDIR)/%,%,$(flat_inputs)); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The registers that the top's own ports count from, as the top alone picks them with the
# partitions as their views of the corner (reference_MODE_CORNER.tsv). The flat sessions
# name them to the constraints; the scan-enable session reads the scan-enable file too.
reference_sdc_func = $(SETTINGS_SDC) constraints/ess_top_func.sdc constraints/ess_top_crossings.sdc
reference_sdc_shift = $(SETTINGS_SDC) constraints/ess_top_shift.sdc constraints/ess_top_crossings.sdc
reference_sdc_scan_enable = $(reference_sdc_func) constraints/ess_top_scan_enable.sdc
reference_lib_slow = $(PARTITION_LIB_SLOW)
reference_lib_fast = $(PARTITION_LIB_FAST)
reference_corner = $(lastword $(subst _, ,$(1)))
reference_mode = $(patsubst %_$(call reference_corner,$(1)),%,$(1))

$(FLAT_DIR)/reference_%.tsv: $(FLAT_DIR)/inputs.sha
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) REFERENCE_CORNER=$(call reference_corner,$*) \
	  REFERENCE_SDC="$(reference_sdc_$(call reference_mode,$*))" PARTITION_LIB=$(reference_lib_$(call reference_corner,$*)) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) REFERENCE_TSV=$@ \
	  $(layout_run) scripts/top_reference.tcl > $(FLAT_DIR)/reference_$*.log 2>&1 \
	  || (rm -f $@; tail -5 $(FLAT_DIR)/reference_$*.log; exit 1)

# The session's mode, corner and place are the words of its name. A flat session also
# writes the clock arrivals at the partition ports beside its slack.
$(foreach session,$(filter %_flat,$(flat_sessions)),\
  $(eval $(FLAT_DIR)/$(session).tsv: $(FLAT_DIR)/reference_$(session:%_flat=%).tsv))
$(FLAT_DIR)/%.tsv: $(FLAT_DIR)/inputs.sha
	@mkdir -p $(@D)
	@rm -f $(FLAT_DIR)/$*.clock.tsv
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLAT_SETTINGS_SDC="$(SETTINGS_SDC)" \
	  FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_CONTEXT=$(word 3,$(subst _, ,$*)) \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
	  FLAT_REFERENCE=$(FLAT_DIR)/reference_$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)).tsv \
	  FLAT_TSV=$@ FLAT_CLOCK_TSV=$(FLAT_DIR)/$*.clock.tsv \
	  $(layout_run) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 || (rm -f $@; tail -5 $(FLAT_DIR)/$*.log; exit 1)

flat-timing: $(flat_sessions:%=$(FLAT_DIR)/%.tsv) scripts/flat_report.py scripts/grade_settings.py
	python3 scripts/flat_report.py --out $(FLAT_DIR) $(settings_options) \
	  --top-netlist $(patsubst $(CURDIR)/%,%,$(FLAT_TOP_NETLIST)) \
	  --top-spef $(patsubst $(CURDIR)/%,%,$(FLAT_TOP_SPEF)) \
	  $(flat_sessions:%=$(FLAT_DIR)/%.tsv)

# Clock skew between the partition port registers and the spine registers at their ports,
# in the functional mode at SS and FF. PORT_SKEW_ALLOWANCE (ps) replaces the sign-off's
# allowance, to see the check fail on a tighter one.
PORT_SKEW_ALLOWANCE ?=
port_skew_sessions := $(FLAT_DIR)/func_slow_flat $(FLAT_DIR)/func_fast_flat

port-skew: $(port_skew_sessions:%=%.tsv) scripts/check_port_skew.py scripts/grade_settings.py
	python3 scripts/check_port_skew.py --out $(FLAT_DIR)/port_skew.txt $(settings_options) \
	  $(if $(PORT_SKEW_ALLOWANCE),--allowance-ps $(PORT_SKEW_ALLOWANCE)) $(port_skew_sessions:%=%.clock.tsv)

# scan_en from the top's pin to every scan enable of both levels, flat at SS, under the scan
# protocol's two cycles, which neither sign-off mode times
$(FLAT_DIR)/scan_enable_slow.tsv: $(FLAT_DIR)/inputs.sha $(FLAT_DIR)/reference_scan_enable_slow.tsv
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) FLAT_SETTINGS_SDC="$(SETTINGS_SDC)" \
	  FLAT_MODE=func FLAT_CORNER=slow FLAT_CONTEXT=flat \
	  FLAT_EXTRA_SDC=constraints/ess_top_scan_enable.sdc FLAT_REFERENCE=$(FLAT_DIR)/reference_scan_enable_slow.tsv \
	  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) \
	  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF) FLAT_TSV=$@ \
	  $(layout_run) scripts/flat_timing.tcl > $(FLAT_DIR)/scan_enable_slow.log 2>&1 || (rm -f $@; tail -5 $(FLAT_DIR)/scan_enable_slow.log; exit 1)

scan-enable-timing: $(FLAT_DIR)/scan_enable_slow.tsv scripts/check_scan_enable.py
	python3 scripts/check_scan_enable.py $<
