# Tools of the flow. The Makefile uses only the variables and calls defined here, so a
# change of tools stays in this folder.

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

THREADS ?= 8

# Synthesis of one level: $(call synthesize,TOP,SDC,OUT_DIR) writes OUT_DIR/TOP.v and its reports
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH) tools/synth.tcl $(1) $(2) $(3)

# One layout script in a batch session
layout_run = $(PNR) -exit

# Steps that this tool takes in its own words
FLOW_HOOKS := tools/hooks

# Synthesis of the top with the partitions as black boxes:
# $(call synthesize_top,OUT_DIR,PARTITION_SLOW_LIB,SDC_FILES) writes OUT_DIR/ess_top.v
synthesize_top = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) $(SYNTH) tools/synth_top.tcl $(1) $(2) $(3)

# The same synthesis of another copy of the sources, which reads SOURCE_DIR/rtl:
# $(call synthesize_top_from,SOURCE_DIR,OUT_DIR,PARTITION_SLOW_LIB,SDC_FILES). The script
# reads rtl/ from the folder it runs in, so it runs in SOURCE_DIR with every other path made
# absolute.
synthesize_top_from = env -C $(1) PLATFORM_DIR=$(abspath $(PLATFORM_DIR)) THREADS=$(THREADS) \
  $(SYNTH) $(CURDIR)/tools/synth_top.tcl $(abspath $(2)) $(abspath $(3)) $(abspath $(4))

# Synthesis summary from its log (cells, registers, area and the estimated slack)
synthesis_summary = grep -h "FLOW-040" $(1)
