SYNTHESIS_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# SYNTHESIS
SYNTHESIS = $(SYNTHESIS_TOOL) tools/synth.tcl

# LAYOUT
# Every stage gets the pinned thread count, so reruns place alike.
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -no_init

# Warnings of the report stage for constraints that match nothing
UNMATCHED_PATTERN := \[WARNING STA-[0-9]+\] .* not found|\[WARNING STA-0471\]
