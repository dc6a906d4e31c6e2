# POWER BREAKDOWN
# Groups, units and quiet registers of one run of sign-off's power check,
# read from its folder, the block's routed netlist and the TT Liberty files.
# The caller names the folder, and the targets only read the block's files,
# so that they never start a layout run.
.PHONY: power-breakdown power-breakdown-spoiled
POWER_SIGNOFF_DIR ?=
POWER_BREAKDOWN_DIR ?= $(B)/power_breakdown
POWER_NETLIST ?= $(B)/final.v
POWER_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*))) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
POWER_SIGNOFF_FILES := power/instances.tsv activity/activity.tcl parasitics/TT.spef report.json

# power_breakdown FOLDER, OUTPUT: OUTPUT.txt is the report and OUTPUT.csv its tables
power_breakdown = python3 scripts/power_breakdown.py --signoff $(1) --netlist $(POWER_NETLIST) --liberty $(POWER_LIBS) \
  --report $(2).txt --csv $(2).csv

define power_need
	@test -n "$(POWER_SIGNOFF_DIR)" || { echo "FAIL POWER_SIGNOFF_DIR names no sign-off folder"; exit 1; }
	@for file in $(POWER_NETLIST) $(addprefix $(POWER_SIGNOFF_DIR)/,$(POWER_SIGNOFF_FILES)); do \
	  test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	@mkdir -p $(1)
endef

power-breakdown:
	$(call power_need,$(POWER_BREAKDOWN_DIR))
	$(call power_breakdown,$(POWER_SIGNOFF_DIR),$(POWER_BREAKDOWN_DIR)/breakdown) 2>&1 | tee $(POWER_BREAKDOWN_DIR)/breakdown.log

# The spoiled folder has lost the power row of the FIR's root clock gate.
POWER_SPOILED_DIR := $(POWER_BREAKDOWN_DIR)/spoiled

power-breakdown-spoiled:
	$(call power_need,$(POWER_SPOILED_DIR)/power)
	sed -f tests/cases/power_row_dropped.sed $(POWER_SIGNOFF_DIR)/power/instances.tsv > $(POWER_SPOILED_DIR)/power/instances.tsv
	for file in $(filter-out power/instances.tsv,$(POWER_SIGNOFF_FILES)); do \
	  mkdir -p $(POWER_SPOILED_DIR)/$$(dirname $$file); ln -sfn $(abspath $(POWER_SIGNOFF_DIR))/$$file $(POWER_SPOILED_DIR)/$$file; done
	$(call expect_failure,$(call power_breakdown,$(POWER_SPOILED_DIR),$(POWER_SPOILED_DIR)/breakdown),$(POWER_SPOILED_DIR).log,power-breakdown)
	@grep -q '^FAIL u_gate_fir.u_icg of the netlist has no power row' $(POWER_SPOILED_DIR).log \
	  || { echo "FAIL the spoiled run did not miss the dropped row"; exit 1; }
