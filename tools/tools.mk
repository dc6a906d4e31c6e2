SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# SYNTHESIS
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTHESIS = $(SYNTHESIS_TOOL) $(SYNTH_SCRIPT)

# LAYOUT
# Every stage gets the pinned thread count, so reruns place alike.
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -no_init

# Warnings of the report stage for constraints that match nothing
UNMATCHED_PATTERN := \[WARNING STA-[0-9]+\] .* not found|\[WARNING STA-0471\]

# EQUIVALENCE
# The script writes the reference from the RTL, takes the scan outputs off a
# copy of the netlist and proves it with the stages of synthesis as hints.
EQUIVALENCE = tools/equiv.sh

# The two modules that release 1.5 changes, each proved against release
# 1.3's at its ports from reset, with the rest of the trees compared as text
UNIT_EQUIVALENCE = tools/lp_unit_equiv.sh

# COLUMN
COLUMN_SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth_column.tcl

# VERSIONS
TOOL_VERSIONS = for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) poppy eqcheck; do \
  printf '%-10s %s\n' $$tool "$$($$tool --version 2>&1 | tail -1)"; done
