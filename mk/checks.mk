# Own checks of the placed partition and the top, beside the sign-off command

# This file is read before the Makefile's first target, so the default goal is put back at
# its end.
checks_default_goal := $(.DEFAULT_GOAL)

CHECKS_DIR := $(BUILD)/checks
CHECK_PART_DIR := $(BUILD)/partition
CHECK_PART_DEF := $(CHECK_PART_DIR)/7_place.def
CHECK_PART_NETLIST := $(CHECK_PART_DIR)/7_place.v
CHECK_PART_CHAINS := $(CHECK_PART_DIR)/6_stitch.chains.txt
CHECK_PART_STAGES := $(CHECK_PART_DIR)/synth/stages

# Top views, as the top flow will leave them
TOP_PLACED_DEF ?= $(BUILD)/top/results/7_place.def
TOP_PLACED_NETLIST ?= $(BUILD)/top/results/7_place.v
TOP_CHAINS ?= $(BUILD)/top/results/6_stitch.chains.txt
TOP_PARTITION_LEF ?= $(BUILD)/partition/ess_partition.lef
TOP_NETLIST ?= $(BUILD)/top/synth.v
# What builds one of those two for the early check
TOP_EARLY_BUILD ?= top

.PHONY: check-floorplan check-floorplan-top check-flow-logs check-vt check-vt-top scan-sim \
        xcheck xcheck-top-netlist equiv top-early-check checks ci

check-floorplan: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/check_floorplan.py partition --def $(CHECK_PART_DEF) --chains $(CHECK_PART_CHAINS)

check-floorplan-top:
	python3 scripts/check_floorplan.py top --def $(TOP_PLACED_DEF) --chains $(TOP_CHAINS) --lef $(TOP_PARTITION_LEF)

check-flow-logs: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/check_flow_logs.py --logs $(CHECK_PART_DIR)/logs

check-vt: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/check_vt.py $(CHECK_PART_NETLIST)

check-vt-top:
	python3 scripts/check_vt.py $(TOP_PLACED_NETLIST)

scan-sim: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/scan_sim.py --netlist $(CHECK_PART_NETLIST) --chains $(CHECK_PART_CHAINS) \
	  --out $(CHECKS_DIR)/scan_sim

xcheck: $(CHECK_PART_DIR)/7_place.odb
	python3 scripts/xcheck.py partition rtl --out $(CHECKS_DIR)/xcheck
	python3 scripts/xcheck.py top rtl --out $(CHECKS_DIR)/xcheck
	python3 scripts/xcheck.py partition netlist --netlist $(CHECK_PART_NETLIST) --out $(CHECKS_DIR)/xcheck

xcheck-top-netlist:
	python3 scripts/xcheck.py top netlist --netlist $(TOP_PLACED_NETLIST) \
	  --partition-netlist $(CHECK_PART_NETLIST) --out $(CHECKS_DIR)/xcheck

equiv: $(CHECK_PART_DIR)/7_place.odb
	tools/equiv.sh $(CHECK_PART_NETLIST) $(CHECK_PART_STAGES) $(CHECKS_DIR)/equiv

# The top's placed DEF where it exists, else its synthesized netlist
top-early-check:
	$(MAKE) $(TOP_EARLY_BUILD)
	@if [ -f $(TOP_PLACED_DEF) ]; then view=$(TOP_PLACED_DEF); elif [ -f $(TOP_NETLIST) ]; then view=$(TOP_NETLIST); \
	  else echo "top not built: neither $(TOP_PLACED_DEF) nor $(TOP_NETLIST) exists"; exit 1; fi; \
	  echo "signoff run signoff/ess_top.toml --early $$view"; signoff run signoff/ess_top.toml --early $$view

checks: check-floorplan check-flow-logs check-vt scan-sim xcheck equiv

ci:
	bash .ci/run

.DEFAULT_GOAL := $(checks_default_goal)
