# The worst setup paths of a stage database of both levels, grouped by path class:
#   make path-classes GRADE=1200 PATH_STAGE=7_place
# It reads the databases as they stand and remakes none of them.
PATH_STAGE ?= 7_place
PATH_COUNT ?= 50
PATHS_DIR = $(BUILD)/paths/$(PATH_STAGE)

.PHONY: path-classes

path-classes: scripts/worst_paths.tcl scripts/path_classes.py
	@for file in $(PART_DIR)/$(PATH_STAGE).odb $(TOP_DIR)/$(PATH_STAGE).odb; do \
	  [ -f $$file ] || { echo "path classes: $$file is missing"; exit 1; }; done
	@mkdir -p $(PATHS_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PART_DIR) REPORTS_DIR=$(PATHS_DIR) THREADS=$(THREADS) FLOW_DIR=flow \
	  FLOW_SDC="$(PART_SDC)" FLOW_HOOKS=$(FLOW_HOOKS) WORST_LEVEL=common WORST_STAGE=$(PATH_STAGE) \
	  WORST_COUNT=$(PATH_COUNT) WORST_TSV=$(PATHS_DIR)/partition.tsv \
	  $(layout_run) scripts/worst_paths.tcl > $(PATHS_DIR)/partition.log 2>&1 || (tail -5 $(PATHS_DIR)/partition.log; exit 1)
	PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(PATHS_DIR) THREADS=$(THREADS) FLOW_DIR=flow \
	  FLOW_GRADE=$(GRADE) FLOW_SDC="$(TOP_SDC)" FLOW_SCAN_ENABLE_SDC=$(TOP_SCAN_ENABLE_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
	  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
	  WORST_LEVEL=top WORST_STAGE=$(PATH_STAGE) WORST_COUNT=$(PATH_COUNT) WORST_TSV=$(PATHS_DIR)/top.tsv \
	  $(layout_run) scripts/worst_paths.tcl > $(PATHS_DIR)/top.log 2>&1 || (tail -5 $(PATHS_DIR)/top.log; exit 1)
	python3 scripts/path_classes.py $(PATHS_DIR)/partition.tsv --title "ess_partition, grade $(GRADE), $(PATH_STAGE)" \
	  > $(PATHS_DIR)/classes.txt
	python3 scripts/path_classes.py $(PATHS_DIR)/top.tsv --title "ess_top, grade $(GRADE), $(PATH_STAGE)" \
	  >> $(PATHS_DIR)/classes.txt
	@cat $(PATHS_DIR)/classes.txt
