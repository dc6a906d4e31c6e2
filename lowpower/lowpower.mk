# RELEASE 1.5, LOW-POWER REVISION OF THE COMPACT DERIVATIVE
# A drop-in for release 1.4 with the same function, outline, floorplan, pins
# and column frame. Its RTL is 1.3's tree with lowpower/rtl.patch on top, and
# its synthesis script and the settings read after the derivative's are its
# own, so its sub-make is 1.4's with the revision's folders and files given
# after 1.4's, where the later assignment wins.
.PHONY: lp-synth lp-layout lp-column-layout lp-views lp-update-views lp-global-route
LP := compact_lp
LPB := build/$(DESIGN)_$(LP)
LPC := build/$(COLUMN)_$(LP)
LP_CK := build/checks_$(LP)
LP_DESIGN_FILE := designs/$(DESIGN)_$(LP).json
LP_SIGNOFF_LEVELS := $(DESIGN)_$(LP) $(COLUMN)_$(LP)

# The rules below are left out of the revision's own sub-makes.
ifneq ($(B),$(LPB))

# PATCHED TREE
# The tree rule of release 1.2, in its own folder and with one patch more
# than the speed grade's
LP_DIR := build/lowpower
LP_TREE := $(LP_DIR)/tree
LP_PATCHES := $(GRADE_PATCHES) lowpower/rtl.patch

.PHONY: lp-tree
lp-tree:
	@$(MAKE) --no-print-directory ECO_DIR=$(LP_DIR) ECO_PATCHES="$(LP_PATCHES)" $(LP_DIR)/tree.done

# SOURCES
# designs/txpc_compact_lp.json and designs/txpc_column_compact_lp.json list
# the same files, so a change here is made there too.
LP_RTL_SOURCES ?= $(patsubst rtl/%,$(LP_TREE)/rtl/%,$(RTL_SOURCES))
LP_COLUMN_SOURCES ?= $(patsubst rtl/%,$(LP_TREE)/rtl/%,$(COLUMN_SOURCES))

LP_SETTINGS ?= lowpower/settings.tcl
LP_SYNTH_SCRIPT ?= tools/synth_power.tcl

# SUB-MAKE
LP_MAKE = $(COMPACT_MAKE) BUILD_DIR=$(LPB) RTL_SOURCES="$(LP_RTL_SOURCES)" \
  COLUMN_DIR=$(LPC) COLUMN_BUILD_DIR=$(LPC) COLUMN_BLOCK_DIR=$(LPB) COLUMN_SOURCES="$(LP_COLUMN_SOURCES)" \
  COLUMN_SDC=constraints/$(COLUMN)_$(LP)_func.sdc COLUMN_CONSTRAINTS=constraints/$(COLUMN)_$(LP) \
  CK=$(LP_CK) CHECK_DESIGN=$(LP_DESIGN_FILE) ECO_DESIGN_FILE=$(LP_DESIGN_FILE) EARLY_LEVELS="$(LP_SIGNOFF_LEVELS)" \
  SYNTH_SCRIPT=$(LP_SYNTH_SCRIPT) FLOW_OVERLAY=$(LP_SETTINGS) \
  CHECK_BENCH=$(LP_TREE)/tb/txpc_tb.sv CHECK_BENCH_CASES=$(LP_TREE)/tests/cases ECO_DIR=$(LP_DIR) ECO_PATCHES="$(LP_PATCHES)"

lp-synth: lp-tree
	@$(LP_MAKE) synth

lp-layout: lp-tree
	@$(LP_MAKE) layout

lp-column-layout: lp-tree
	@$(LP_MAKE) column-synth column-layout

lp-views: lp-tree
	@$(LP_MAKE) views

# Placement and global route, where the revision's settings are judged
lp-global-route: lp-tree
	@$(LP_MAKE) $(LPB)/global_route.odb

# PICTURES
.PHONY: lp-picture lp-congestion-map
lp-picture: doc/$(DESIGN)_$(LP)_layout.png
doc/$(DESIGN)_$(LP)_layout.png: $(LPB)/final.def flow/picture.py
	BUILD_DIR=$(LPB) QT_QPA_PLATFORM=offscreen python3 flow/picture.py $(LPB)/final.def $@

# The map is named after the build folder, doc/txpc_compact_lp_congestion.png.
lp-congestion-map:
	@$(MAKE) --no-print-directory congestion-map B=$(LPB)

# BUMPS OF THE COLUMN
# The column's frame and grid are 1.4's, so its feed points are written by
# 1.4's script into the revision's configuration.
.PHONY: lp-column-bumps
lp-column-bumps: $(LPC)/pdn.def compact/column_bumps.py flow/column_bumps.py
	python3 compact/column_bumps.py $(LPC)/pdn.def signoff/$(COLUMN)_$(LP).toml
	sed -i 's/(make compact-column-bumps)/(make lp-column-bumps)/' signoff/$(COLUMN)_$(LP).toml

# EQUIVALENCE WITH RELEASE 1.3
# The revision's placed netlist is proved against 1.3's tree, the RTL that
# lowpower/rtl.patch changes, as lp-equiv proves it against its own tree.
.PHONY: lp-equiv-grade
lp-equiv-grade: lp-tree grade-tree
	@test -s $(LPB)/detail_place.v || { echo "FAIL $(LPB)/detail_place.v is missing"; exit 1; }
	EQUIV_DIR=$(LPB)/equiv_grade EQUIV_TOP=$(DESIGN) EQUIV_NETLIST=$(LPB)/detail_place.v \
	EQUIV_STAGES=$(LPB)/synth_stages EQUIV_SOURCES="$(GRADE_RTL_SOURCES)" EQUIV_LIBS="$(EQUIV_LIBS)" \
	EQUIV_BOXES="$(EQUIV_MACROS)" EQUIV_REMOVE_PORTS=n_scan_out EQUIV_CLOCKS="clk pclk" \
	EQUIV_CONSTANTS="s_scan_en=0" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(EQUIVALENCE)

# UNIT EQUIVALENCE WITH RELEASE 1.3
# The two modules that lowpower/rtl.patch changes are synthesized from the
# patched tree and proved, from reset and at their ports, against their own
# RTL and then against 1.3's. The two trees must differ in these files alone.
# The skid buffer is proved behind its clock gate with the gate held open.
# With the gate free, a read can wait any number of cycles for its next
# edge, and the proof found no relation for the read word in 776 s (two
# clocks, the gate, and unset registers coupled all tried). The spoiled
# copy loads both read registers one stage early, and each module's proof
# against 1.3 must then end with a difference.
.PHONY: lp-equiv-units lp-equiv-units-spoiled
LP_UNITS_DIR ?= $(LP_CK)/equiv_units
LP_UNITS := txpc_input_buffer:txpc_input_buffer:clk txpc_output_buffer:txpc_output_buffer_gated:clk:skid_enable=1
LP_UNIT_MODULES := $(foreach unit,$(LP_UNITS),$(word 1,$(subst :, ,$(unit))))
LP_UNIT_TOPS := $(foreach unit,$(LP_UNITS),$(word 2,$(subst :, ,$(unit))))
LP_UNITS_RUN = UNIT_EQUIV_REFERENCE_TREE=$(GRADE_TREE) UNIT_EQUIV_UNITS="$(LP_UNITS)" \
  UNIT_EQUIV_SOURCES="rtl/txpc_pkg.sv rtl/txpc_sram_256x64.sv rtl/txpc_clock_gate.sv" \
  UNIT_EQUIV_WRAPPER_DIR=lowpower/proof UNIT_EQUIV_RESET=rst_n UNIT_EQUIV_RESET_CYCLES=4 \
  UNIT_EQUIV_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" UNIT_EQUIV_BOXES="$(EQUIV_MACROS)" \
  UNIT_EQUIV_THREADS=$(EQUIV_THREADS) UNIT_EQUIV_WALL_S=$(EQUIV_WALL_S) $(UNIT_EQUIVALENCE)

lp-equiv-units: lp-tree grade-tree
	@mkdir -p $(LP_UNITS_DIR)
	UNIT_EQUIV_DIR=$(LP_UNITS_DIR)/proof UNIT_EQUIV_TREE=$(LP_TREE) $(LP_UNITS_RUN) 2>&1 | tee $(LP_UNITS_DIR)/proof.log

LP_UNITS_SPOILED := $(LP_UNITS_DIR)/spoiled

lp-equiv-units-spoiled: lp-tree grade-tree
	rm -rf $(LP_UNITS_SPOILED)
	mkdir -p $(LP_UNITS_SPOILED)
	cp -r $(LP_TREE) $(LP_UNITS_SPOILED)/tree
	for module in $(LP_UNIT_MODULES); do \
	  sed -f lowpower/cases/read_enable_early.sed $(LP_TREE)/rtl/$$module.sv > $(LP_UNITS_SPOILED)/tree/rtl/$$module.sv; \
	  if cmp -s $(LP_TREE)/rtl/$$module.sv $(LP_UNITS_SPOILED)/tree/rtl/$$module.sv; then \
	    echo "FAIL lowpower/cases/read_enable_early.sed changes nothing in $$module"; exit 1; fi; \
	done
	$(call expect_failure,UNIT_EQUIV_DIR=$(LP_UNITS_SPOILED)/proof UNIT_EQUIV_TREE=$(LP_UNITS_SPOILED)/tree $(LP_UNITS_RUN),$(LP_UNITS_SPOILED).log,lp-equiv-units)
	for module in $(LP_UNIT_TOPS); do \
	  grep -q "^$$module netlist against the patched RTL: equal " $(LP_UNITS_SPOILED).log \
	    || { echo "FAIL the spoiled $$module is not proved against its own RTL"; exit 1; }; \
	  grep "^$$module netlist against the reference RTL: different " $(LP_UNITS_SPOILED).log \
	    || { echo "FAIL the spoiled $$module gave no difference against 1.3"; exit 1; }; \
	done

# POWER BREAKDOWN
# Groups, units and quiet registers of the block's sign-off run, as make
# signoff leaves its folder
.PHONY: lp-power-breakdown lp-power-breakdown-spoiled
LP_POWER_DIR := build/signoff/$(DESIGN)_$(LP)

lp-power-breakdown lp-power-breakdown-spoiled: lp-%:
	@$(MAKE) --no-print-directory $* B=$(LPB) POWER_SIGNOFF_DIR=$(LP_POWER_DIR)

# OWN CHECKS OF THE REVISION
include lowpower/checks.mk

lp-%: lp-tree
	@$(LP_MAKE) $*

endif
