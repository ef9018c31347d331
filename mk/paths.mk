# The worst setup paths of a stage database of both levels, grouped by path class:
#   make path-classes GRADE=1200 PATH_STAGE=7_place
# It reads the databases as they stand and remakes none of them. PATH_LEVELS=partition takes
# the partition alone, for an outline whose top is not placed yet.
PATH_STAGE ?= 7_place
PATH_COUNT ?= 50
PATH_LEVELS ?= partition top
PATHS_DIR ?= $(BUILD)/paths/$(PATH_STAGE)
paths_title = grade $(GRADE), $(OUTLINE) outline, $(PATH_STAGE)
paths_databases = $(if $(filter partition,$(PATH_LEVELS)),$(PART_DIR)/$(PATH_STAGE).odb) \
  $(if $(filter top,$(PATH_LEVELS)),$(TOP_DIR)/$(PATH_STAGE).odb)

.PHONY: path-classes

path-classes: scripts/worst_paths.tcl scripts/path_classes.py
	@[ -n "$(strip $(paths_databases))" ] && [ -z "$(filter-out partition top,$(PATH_LEVELS))" ] || \
	  { echo "path classes: PATH_LEVELS '$(PATH_LEVELS)' names no level, or one that is not partition or top"; exit 1; }
	@for file in $(paths_databases); do \
	  [ -f $$file ] || { echo "path classes: $$file is missing"; exit 1; }; done
	@mkdir -p $(PATHS_DIR)
	@rm -f $(PATHS_DIR)/classes.txt
	$(if $(filter partition,$(PATH_LEVELS)),$(paths_partition))
	$(if $(filter top,$(PATH_LEVELS)),$(paths_top))
	@cat $(PATHS_DIR)/classes.txt

define paths_partition
PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(PART_DIR) REPORTS_DIR=$(PATHS_DIR) THREADS=$(THREADS) FLOW_DIR=flow \
	  FLOW_SDC="$(PART_SDC)" FLOW_SCAN_ENABLE_SDC=$(PART_SCAN_ENABLE_SDC) FLOW_HOOKS=$(FLOW_HOOKS) WORST_LEVEL=common WORST_STAGE=$(PATH_STAGE) \
	  WORST_COUNT=$(PATH_COUNT) WORST_TSV=$(PATHS_DIR)/partition.tsv \
	  $(layout_run) scripts/worst_paths.tcl > $(PATHS_DIR)/partition.log 2>&1 || (tail -5 $(PATHS_DIR)/partition.log; exit 1)
	python3 scripts/path_classes.py $(PATHS_DIR)/partition.tsv --title "ess_partition, $(paths_title)" \
	  >> $(PATHS_DIR)/classes.txt
endef

define paths_top
PLATFORM_DIR=$(PLATFORM_DIR) RESULTS_DIR=$(TOP_DIR) REPORTS_DIR=$(PATHS_DIR) THREADS=$(THREADS) FLOW_DIR=flow \
	  FLOW_GRADE=$(GRADE) FLOW_SDC="$(TOP_SDC)" FLOW_SCAN_ENABLE_SDC=$(TOP_SCAN_ENABLE_SDC) FLOW_HOOKS=$(FLOW_HOOKS) \
	  PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB_SLOW=$(PARTITION_LIB_SLOW) PARTITION_LIB_FAST=$(PARTITION_LIB_FAST) \
	  WORST_LEVEL=top WORST_STAGE=$(PATH_STAGE) WORST_COUNT=$(PATH_COUNT) WORST_TSV=$(PATHS_DIR)/top.tsv \
	  $(layout_run) scripts/worst_paths.tcl > $(PATHS_DIR)/top.log 2>&1 || (tail -5 $(PATHS_DIR)/top.log; exit 1)
	python3 scripts/path_classes.py $(PATHS_DIR)/top.tsv --title "ess_top, $(paths_title)" >> $(PATHS_DIR)/classes.txt
endef
