# RELEASE 1.4, COMPACT DERIVATIVE
# Release 1.3's RTL at 888.9 ps in an outline of 181.44 x 90.72 um. Every
# stage, view and check of 1.1 runs in a sub-make with the derivative's
# folders, and its floorplan script and settings replace or follow 1.1's
# through compact/run.tcl.
.PHONY: compact-synth compact-layout compact-column-layout compact-views compact-update-views
COMPACT := compact
CPB := build/$(DESIGN)_$(COMPACT)
CPC := build/$(COLUMN)_$(COMPACT)
COMPACT_CK := build/checks_$(COMPACT)
COMPACT_DESIGN_FILE := designs/$(DESIGN)_$(COMPACT).json

# The rules below are left out of the derivative's own sub-makes.
ifneq ($(B),$(CPB))

# SUB-MAKE
# The RTL is the speed grade's tree. Bench runs take the bench's defaults
# at 888.9 ps, as in release 1.2.2. A copy's clock insertion is held to
# 270 ps, so that the column's trunk with its late derate (1.05 x 76 ps)
# stays within 350 ps, and flat timing holds the column's virtual-clock
# latencies to the measured mean arrival within 1 ps.
COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(CPB) RTL_SOURCES="$(GRADE_RTL_SOURCES)" \
  COLUMN_DIR=$(CPC) COLUMN_BUILD_DIR=$(CPC) COLUMN_BLOCK_DIR=$(CPB) COLUMN_SOURCES="$(GRADE_COLUMN_SOURCES)" \
  COLUMN_SDC=constraints/$(COLUMN)_$(COMPACT)_func.sdc COLUMN_CONSTRAINTS=constraints/$(COLUMN)_$(COMPACT) \
  CK=$(COMPACT_CK) CHECK_DESIGN=$(COMPACT_DESIGN_FILE) CHECK_BENCH=$(GRADE_TREE)/tb/txpc_tb.sv \
  CHECK_BENCH_CASES=$(GRADE_TREE)/tests/cases \
  ECO_DIR=$(GRADE_DIR) ECO_PATCHES="$(GRADE_PATCHES)" ECO_DESIGN_FILE=$(COMPACT_DESIGN_FILE) \
  CLOCK_INSERTION_PS=270 FLAT_ARRIVAL_TOLERANCE_PS=1.0 REVISION_VALUE=0102 REVISION_MOVED=FEFD EARLY_LEVELS="$(COMPACT_SIGNOFF_LEVELS)" \
  FLOW_WRAPPER=compact/run.tcl FLOW_OVERLAY=$(COMPACT_SETTINGS) STAGE_SCRIPT_floorplan=$(COMPACT_FLOORPLAN) \
  COLUMN_FLOW_OVERLAY=compact/column_settings.tcl

COMPACT_SETTINGS ?= compact/settings.tcl

COMPACT_FLOORPLAN ?= compact/floorplan.tcl

compact-synth: grade-tree
	@$(COMPACT_MAKE) synth

compact-layout: grade-tree
	@$(COMPACT_MAKE) layout

compact-column-layout: grade-tree
	@$(COMPACT_MAKE) column-synth column-layout

compact-views: grade-tree
	@$(COMPACT_MAKE) views

# Placement and global route, where floorplan ideas are judged
.PHONY: compact-global-route
compact-global-route: grade-tree
	@$(COMPACT_MAKE) $(CPB)/global_route.odb

COMPACT_SIGNOFF_LEVELS := $(DESIGN)_$(COMPACT) $(COLUMN)_$(COMPACT)

# PICTURE
.PHONY: compact-picture
compact-picture: doc/$(DESIGN)_$(COMPACT)_layout.png
doc/$(DESIGN)_$(COMPACT)_layout.png: $(CPB)/final.def flow/picture.py
	BUILD_DIR=$(CPB) QT_QPA_PLATFORM=offscreen python3 flow/picture.py $(CPB)/final.def $@

# BUMPS OF THE COLUMN
# The sign-off feed points under the chip's bumps, with the bump arrays
# centred on the shorter column
.PHONY: compact-column-bumps
compact-column-bumps: $(CPC)/pdn.def compact/column_bumps.py flow/column_bumps.py
	python3 compact/column_bumps.py $(CPC)/pdn.def signoff/$(COLUMN)_$(COMPACT).toml

# OWN CHECKS OF THE DERIVATIVE
include compact/checks.mk

compact-%: grade-tree
	@$(COMPACT_MAKE) $*

endif
