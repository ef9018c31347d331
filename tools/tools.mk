# Tools of the flow. The Makefile uses only the variables and calls defined here, so a
# change of tools stays in this folder.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 8

# Synthesis of one level: $(call synthesize,TOP,SDC_FILES,OUT_DIR) writes OUT_DIR/TOP.v and its reports
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# One layout script in a batch session
layout_run = $(PNR) -exit

# Steps that this tool takes in its own words
FLOW_HOOKS := tools/hooks

# Synthesis of the top with the partitions as black boxes:
# $(call synthesize_top,OUT_DIR,PARTITION_SLOW_LIB,SDC_FILES) writes OUT_DIR/ess_top.v
synthesize_top = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH) tools/synth_top.tcl $(1) $(2) $(3)

# Synthesis summary from its log (cells, registers, area and the estimated slack). A
# constraint that synthesis could not apply is only a warning there (SDC-002), so it fails
# the step here.
synthesis_summary = grep -h "FLOW-040" $(1) && ! grep -h "SDC-002" $(1)

# Equivalence checker's run of a mutant against the RTL from reset, given a job file
mutant_equiv_first = python3 tools/mutant_eqcheck.py
