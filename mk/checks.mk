# Own checks of the placed partition and the top, beside the sign-off command

# This file is read before the Makefile's first target, so the default goal is put back at
# its end.
checks_default_goal := $(.DEFAULT_GOAL)

# Sign-off configurations and design file of the grade and outline: those of the tall outline
# at 900 MHz, with _GRADE added for another grade and _OUTLINE for another outline (which is
# built at 900 MHz alone). This file is read first of mk/, so the others use them too.
signoff_suffix := $(if $(filter-out tall,$(OUTLINE)),_$(OUTLINE),$(if $(filter-out 900,$(GRADE)),_$(GRADE)))
PART_SIGNOFF := ess_partition$(signoff_suffix)
TOP_SIGNOFF := ess_top$(signoff_suffix)
DESIGN_FILE := design$(signoff_suffix).json

CHECKS_DIR := $(BUILD)/checks
CHECK_PART_DIR := $(BUILD)/partition
CHECK_PART_DEF := $(CHECK_PART_DIR)/7_place.def
CHECK_PART_NETLIST := $(CHECK_PART_DIR)/7_place.v
CHECK_PART_CHAINS := $(CHECK_PART_DIR)/6_stitch.chains.txt
CHECK_PART_STAGES := $(CHECK_PART_DIR)/synth/stages

# Top views, as the top flow leaves them
TOP_PLACED_DEF ?= $(BUILD)/top/7_place.def
TOP_PLACED_NETLIST ?= $(BUILD)/top/7_place.v
TOP_PLACED_CHAINS ?= $(BUILD)/top/6_stitch.chains.txt
TOP_PARTITION_LEF ?= $(PARTITION_LEF)

# Routed views of both levels, with the chains as the clock tree stages left them. The top's
# come from TOP_ROUTED_DIR, which the top flow sets to its own folder.
TOP_ROUTED_NETLIST ?= $(TOP_ROUTED_DIR)/final.v
TOP_ROUTED_CHAINS ?= $(TOP_ROUTED_DIR)/8_cts.chains.txt
PART_ROUTED_NETLIST ?= $(CHECK_PART_DIR)/final.v
PART_ROUTED_CHAINS ?= $(CHECK_PART_DIR)/8_cts.chains.txt

# A metal fix of the top in a folder of its own (release 1.2 made one), checked as
#   make TOP_ROUTED_DIR=DIR TOP_CHAINS=DIR/final.chains.txt TOP_USED_SPARES=DIR/used_spares.txt \
#     spare-check check-floorplan-top scan-sim-top
# TOP_CHAINS then replaces the chain list of every top check, and TOP_USED_SPARES names the
# spares that the fix wired in (none if empty). A fix has no placed stage, so the floorplan
# and scan check reads the final DEF of any routed folder but the flow's own.
TOP_CHAINS ?=
TOP_USED_SPARES ?=
top_own_layout = $(filter $(abspath $(TOP_DIR)),$(abspath $(TOP_ROUTED_DIR)))
top_floorplan_def = $(if $(top_own_layout),$(TOP_PLACED_DEF),$(TOP_ROUTED_DIR)/final.def)
top_floorplan_chains = $(or $(TOP_CHAINS),$(if $(top_own_layout),$(TOP_PLACED_CHAINS),$(TOP_ROUTED_CHAINS)))
top_used_spares = $(if $(TOP_USED_SPARES),--used-spares $(TOP_USED_SPARES))
top_check_netlist = $(if $(top_own_layout),$(TOP_PLACED_NETLIST),$(TOP_ROUTED_NETLIST))

# The early check takes the placed top. For a quicker check of the constraints alone:
#   make top-early-check TOP_EARLY_BUILD=top-synth TOP_EARLY_VIEW=build/top/synth/ess_top.v
TOP_EARLY_BUILD ?= top-place
TOP_EARLY_VIEW ?= $(TOP_PLACED_DEF)

.PHONY: check-floorplan check-floorplan-top check-flow-logs check-vt check-vt-top check-vt-signoff scan-sim scan-sim-top \
        xcheck xcheck-top-netlist equiv top-early-check flow-fault ir-share frame-check reset-structure checks ci

check-floorplan: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/check_floorplan.py partition --outline $(OUTLINE_SETTINGS) --def $(CHECK_PART_DEF) \
	  --chains $(CHECK_PART_CHAINS)

check-floorplan-top:
	python3 scripts/check_floorplan.py top --outline $(OUTLINE_SETTINGS) --def $(top_floorplan_def) \
	  --chains $(top_floorplan_chains) --lef $(TOP_PARTITION_LEF) $(top_used_spares)

check-flow-logs: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/check_flow_logs.py --logs $(CHECK_PART_DIR)/logs

check-vt: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/check_vt.py $(CHECK_PART_NETLIST)

check-vt-top:
	python3 scripts/check_vt.py $(top_check_netlist)

# The SLVT share of both levels as signed off: the routed layouts that the sign-off
# configurations of the grade and outline read
check-vt-signoff:
	python3 scripts/check_vt.py --signoff signoff/$(PART_SIGNOFF).toml --signoff signoff/$(TOP_SIGNOFF).toml

scan-sim: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/scan_sim.py --netlist $(CHECK_PART_NETLIST) --chains $(CHECK_PART_CHAINS) \
	  --out $(CHECKS_DIR)/scan_sim

scan-sim-top:
	python3 scripts/scan_sim.py --level top --netlist $(TOP_ROUTED_NETLIST) \
	  --chains $(or $(TOP_CHAINS),$(TOP_ROUTED_CHAINS)) $(top_used_spares) \
	  --partition-netlist $(PART_ROUTED_NETLIST) --partition-chains $(PART_ROUTED_CHAINS) \
	  --out $(CHECKS_DIR)/scan_sim_top

# The grade's settings, then the outline's where the constraints read them
settings_options = --grade $(GRADE_SDC) $(if $(OUTLINE_SDC),--outline $(OUTLINE_SDC))

xcheck: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/xcheck.py partition rtl $(settings_options) --out $(CHECKS_DIR)/xcheck
	python3 scripts/xcheck.py top rtl $(settings_options) --out $(CHECKS_DIR)/xcheck
	python3 scripts/xcheck.py partition netlist $(settings_options) --netlist $(CHECK_PART_NETLIST) \
	  --out $(CHECKS_DIR)/xcheck

xcheck-top-netlist:
	python3 scripts/xcheck.py top netlist $(settings_options) --netlist $(top_check_netlist) \
	  --partition-netlist $(CHECK_PART_NETLIST) --out $(CHECKS_DIR)/xcheck

equiv: $(CHECK_PART_DIR)/7_place.odb
	tools/equiv.sh $(CHECK_PART_NETLIST) $(CHECK_PART_STAGES) $(CHECKS_DIR)/equiv

top-early-check:
	$(MAKE) $(TOP_EARLY_BUILD)
	@[ -f $(TOP_EARLY_VIEW) ] || { echo "top not built: $(TOP_EARLY_VIEW) is missing"; exit 1; }
	signoff run signoff/$(TOP_SIGNOFF).toml --early $(TOP_EARLY_VIEW)

# Static IR drop of both levels against their shares, from the sign-off reports of the grade and
# outline, which the sign-off command keeps in build/signoff under the configuration's name
IR_PARTITION_REPORT ?= build/signoff/$(PART_SIGNOFF)/report.json
IR_TOP_REPORT ?= build/signoff/$(TOP_SIGNOFF)/report.json

ir-share:
	python3 scripts/check_ir_share.py --partition $(IR_PARTITION_REPORT) --top $(IR_TOP_REPORT)

# The place stage on a deliberately broken copy of its input, which it must refuse:
# make flow-fault FAULT=NAME writes the copy, the stage's database and its log to
# build/flowchecks/NAME. FAULT=none runs the stage on an unbroken copy.
FLOWCHECKS_DIR := $(BUILD)/flowchecks
FAULT ?= none
fault_dir = $(FLOWCHECKS_DIR)/$(FAULT)
# A misspelt port, and a port left out of the output delays. The copy holds the settings of
# the grade and outline as the constraints read them, and the functional constraints, in one file.
fault_sdc_unmatched_constraint := s/{status_idle}/{status_idel}/
fault_sdc_unconstrained_endpoint := /{status_idle} /d
# Faults in the database: the rest
fault_db = $(if $(fault_sdc_$(FAULT)),none,$(FAULT))

flow-fault: $(CHECK_PART_DIR)/6_stitch.odb
	rm -rf $(fault_dir) && mkdir -p $(fault_dir)
	sed -e '$(fault_sdc_$(FAULT))' $(PART_SDC) > $(fault_dir)/func.sdc
	SOURCE_DB=$< FAULT_DB=$(fault_dir)/6_stitch.odb FAULT=$(fault_db) \
	  $(layout_run) tests/flow_fault.tcl > $(fault_dir)/fault.log 2>&1 || (tail -5 $(fault_dir)/fault.log; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(fault_dir) REPORTS_DIR=$(fault_dir)/reports THREADS=$(THREADS) \
	  FLOW_DIR=flow FLOW_SDC=$(fault_dir)/func.sdc FLOW_SCAN_ENABLE_SDC=$(PART_SCAN_ENABLE_SDC) FLOW_HOOKS=$(FLOW_HOOKS) DESIGN=$(PART) \
	  $(layout_run) flow/partition/place.tcl > $(fault_dir)/place.log 2>&1 || (grep -h "^Error" $(fault_dir)/place.log; exit 1)
	@grep -h "^check:" $(fault_dir)/place.log

# The top's RTL inside the frame-check wrapper: every testbench run of the grade's design file
# at its own seed and three more (FRAME_SEEDS), the dispatcher's frame slot against all eight
# partitions' frames. The check is one of the RTL and testbench, which the outlines share, so
# for the square outline it only shows that its design file has the RTL, testbench and runs of
# design.json, whose run covers it, and simulates nothing.
FRAME_SEEDS ?= 21,22,23
frame-check:
	SIM_THREADS=1 python3 scripts/frame_check.py --design $(DESIGN_FILE) --seeds $(FRAME_SEEDS) \
	  --out $(CHECKS_DIR)/frame_check --jobs $(THREADS) $(if $(filter-out tall,$(OUTLINE)),--covered-by design.json)

# Registers that read an asynchronously asserted reset, against the listed reset registers
reset-structure:
	python3 scripts/check_reset_structure.py --out $(CHECKS_DIR)/reset_structure.txt

checks: check-floorplan check-flow-logs check-vt scan-sim xcheck equiv

ci:
	bash .ci/run

.DEFAULT_GOAL := $(checks_default_goal)
