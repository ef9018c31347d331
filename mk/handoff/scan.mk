# Scan descriptions of both levels, traced through the routed netlists, and the shift test
# that runs from them

handoff_scan := $(HANDOFF_VIEWS)/scan
handoff_scan_partition := $(handoff_scan)/ess_partition/ess_partition_scan.txt
handoff_scan_top := $(handoff_scan)/ess_top/ess_top_scan.txt
handoff_scan_work := $(handoff_scan)/work

# Chain lists as the clock tree stage left them, which the trace must equal
HANDOFF_PARTITION_CHAINS ?= $(HANDOFF_PARTITION_DIR)/8_cts.chains.txt
HANDOFF_TOP_CHAINS ?= $(HANDOFF_TOP_DIR)/8_cts.chains.txt
SCAN_SIM_THREADS ?= 4

.PHONY: handoff-scan

# The layouts are read as they stand, so none of them is a prerequisite that the flow's rules
# could remake.
handoff-scan:
	rm -rf $(handoff_scan)
	@mkdir -p $(dir $(handoff_scan_partition)) $(dir $(handoff_scan_top)) $(handoff_scan)/reports $(handoff_scan_work)
	python3 scripts/scan_description.py partition --netlist $(HANDOFF_PARTITION_DIR)/final.v \
	  --chains $(HANDOFF_PARTITION_CHAINS) --out $(handoff_scan_partition)
	python3 scripts/scan_description.py top --netlist $(HANDOFF_TOP_DIR)/final.v --chains $(HANDOFF_TOP_CHAINS) \
	  --partition-netlist $(HANDOFF_PARTITION_DIR)/final.v --partition-description $(handoff_scan_partition) \
	  --out $(handoff_scan_top)
	SIM_THREADS=$(SCAN_SIM_THREADS) python3 scripts/scan_sim.py --level partition \
	  --netlist $(HANDOFF_PARTITION_DIR)/final.v --description $(handoff_scan_partition) \
	  --out $(handoff_scan_work)/partition --report $(handoff_scan_work)/ess_partition.txt
	SIM_THREADS=$(SCAN_SIM_THREADS) python3 scripts/scan_sim.py --level top --netlist $(HANDOFF_TOP_DIR)/final.v \
	  --description $(handoff_scan_top) --partition-netlist $(HANDOFF_PARTITION_DIR)/final.v \
	  --partition-description $(handoff_scan_partition) \
	  --out $(handoff_scan_work)/top --report $(handoff_scan_work)/ess_top.txt
	{ echo "# Scan chains and shift test of both levels of GRADE=$(GRADE) OUTLINE=$(OUTLINE), joined by" \
	  "mk/handoff/scan.mk from the reports of scripts/scan_sim.py"; echo; \
	  tail -n +3 $(handoff_scan_work)/ess_partition.txt; echo; tail -n +3 $(handoff_scan_work)/ess_top.txt; \
	} > $(handoff_scan)/reports/scan_summary.txt
	@grep -h "^ess_" $(handoff_scan)/reports/scan_summary.txt
