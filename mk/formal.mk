# Property proofs on the RTL with SymbiYosys: the table read-latency rule that the bridge
# mutant's equivalence assumes (formal/table_latency.sby, runs/table-latency-proof.rst)

# Read before the Makefile's first target, so the default goal is put back at the end
formal_default_goal := $(.DEFAULT_GOAL)

FORMAL_DIR ?= build/formal
FORMAL_JOBS ?= 4
FORMAL_TIMEOUT ?= 3600

TABLE_LATENCY_DIR := $(FORMAL_DIR)/table_latency
TABLE_LATENCY_STAMP := $(TABLE_LATENCY_DIR)/proved.stamp
TABLE_LATENCY_INPUTS := $(wildcard formal/*.sby formal/*.f formal/*.sv formal/*.v rtl/*.sv) tb/models/ICGx1_ASAP7_75t_L.sv \
  scripts/table_latency_proof.py

.PHONY: table-latency-proof

table-latency-proof: $(TABLE_LATENCY_STAMP)
	@cat $(TABLE_LATENCY_DIR)/summary.txt

# The stamp is left only by a run in which every task gave its expected result
$(TABLE_LATENCY_STAMP): $(TABLE_LATENCY_INPUTS)
	@rm -f $@
	python3 scripts/table_latency_proof.py --out $(TABLE_LATENCY_DIR) --jobs $(FORMAL_JOBS) --timeout $(FORMAL_TIMEOUT)
	touch $@

.DEFAULT_GOAL := $(formal_default_goal)
