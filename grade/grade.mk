# RELEASE 1.3, SPEED GRADE AT 1.25 GHZ
# Release 1.2's block laid out anew at 0.8 ns in the outline and pins of 1.1.
# Its RTL is 1.2's patched tree with grade/rtl.patch on top, and every stage,
# view and check of 1.1 runs on it in a sub-make with the grade's folders,
# constraints and design files.
.PHONY: grade-tree grade-synth grade-layout grade-column-layout grade-views grade-update-views
GRADE := 1250
GRADE_DIR := build/grade
GRADE_TREE := $(GRADE_DIR)/tree
GRADE_PATCHES := $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GB := build/$(DESIGN)_$(GRADE)
GC := build/$(COLUMN)_$(GRADE)
GRADE_CK := build/checks_$(GRADE)
GRADE_DESIGN_FILE := designs/$(DESIGN)_$(GRADE).json
GRADE_RTL_SOURCES := $(patsubst rtl/%,$(GRADE_TREE)/rtl/%,$(RTL_SOURCES))
GRADE_COLUMN_SOURCES := $(patsubst rtl/%,$(GRADE_TREE)/rtl/%,$(COLUMN_SOURCES))

# The rules below are left out of the grade's own sub-makes.
ifneq ($(B),$(GB))

# PATCHED TREE
# The tree rule of release 1.2, in its own folder and with one patch more
GRADE_TREE_MAKE = $(MAKE) --no-print-directory ECO_DIR=$(GRADE_DIR) ECO_PATCHES="$(GRADE_PATCHES)"

grade-tree:
	@$(GRADE_TREE_MAKE) $(GRADE_DIR)/tree.done

# SUB-MAKE
GRADE_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GB) RTL_SOURCES="$(GRADE_RTL_SOURCES)" \
  SDC_FILE=constraints/$(DESIGN)_$(GRADE)_func.sdc CONSTRAINTS=constraints/$(DESIGN)_$(GRADE) \
  COLUMN_DIR=$(GC) COLUMN_BUILD_DIR=$(GC) COLUMN_BLOCK_DIR=$(GB) COLUMN_SOURCES="$(GRADE_COLUMN_SOURCES)" \
  COLUMN_SDC=constraints/$(COLUMN)_$(GRADE)_func.sdc COLUMN_CONSTRAINTS=constraints/$(COLUMN)_$(GRADE) \
  CK=$(GRADE_CK) CHECK_DESIGN=$(GRADE_DESIGN_FILE) CHECK_BENCH=$(GRADE_TREE)/tb/txpc_tb.sv \
  CHECK_BENCH_CASES=$(GRADE_TREE)/tests/cases CHECK_PERIOD_PS=800.0 \
  CHECK_BENCH_ARGS="+period_ns=0.8 +capture_edge=9" \
  ECO_DIR=$(GRADE_DIR) ECO_PATCHES="$(GRADE_PATCHES)" ECO_DESIGN_FILE=$(GRADE_DESIGN_FILE) \
  CLOCK_INSERTION_PS=275 REVISION_VALUE=0102 REVISION_MOVED=FEFD EARLY_LEVELS="$(GRADE_SIGNOFF_LEVELS)"

grade-synth: grade-tree
	@$(GRADE_MAKE) synth

grade-layout: grade-tree
	@$(GRADE_MAKE) layout

grade-column-layout: grade-tree
	@$(GRADE_MAKE) column-synth column-layout

grade-views: grade-tree
	@$(GRADE_MAKE) views

# COMMITTED VIEWS OF 1.3
# views/1250/ holds them, and sign-off finds them equal to the ones just
# built ([[rebuilt]] in signoff/txpc_1250.toml).
GRADE_VIEW_FILES := $(addprefix $(GB)/views/,$(VIEW_FILES))

grade-update-views: grade-views
	@mkdir -p views/$(GRADE)
	cp $(GRADE_VIEW_FILES) views/$(GRADE)/

# PICTURE
.PHONY: grade-picture
grade-picture: doc/$(DESIGN)_$(GRADE)_layout.png
doc/$(DESIGN)_$(GRADE)_layout.png: $(GB)/final.def flow/picture.py
	BUILD_DIR=$(GB) QT_QPA_PLATFORM=offscreen python3 flow/picture.py $(GB)/final.def $@

# OUTLINE AND PINS OF 1.1
# The speed grade keeps 1.1's outline, pins and pin order, so its abstract
# and pin-order file must equal the committed ones of 1.1 byte for byte.
GRADE_EQUAL_VIEWS := $(DESIGN).lef $(DESIGN)_pins.csv

grade-views-equal: grade-views
	@status=0; \
	for file in $(GRADE_EQUAL_VIEWS); do \
	  if cmp -s $(GB)/views/$$file views/$$file; then echo "PASS $$file of the speed grade equals views/$$file"; \
	  else echo "FAIL $$file of the speed grade differs from views/$$file"; diff views/$$file $(GB)/views/$$file | head -10; status=1; fi; \
	done; \
	exit $$status

# PIN CAPACITANCE
# Each input that the abutted copy drives is held to the 3 fF that the
# copy's output is timed with. The reset feedthroughs are bounded end to end
# across the column, where flat timing reads their real loads. The spoiled
# view gives s_scan_in[3] 9.9 fF.
GRADE_DRIVEN_PINS := s_apb_(psel|penable|pwrite|paddr.*|pwdata.*)|s_slot_strobe|s_time_base.*|s_scan_(in.*|en)|s_rst_n|s_presetn|n_apb_(prdata.*|pready|pslverr)
grade_pin_caps = python3 scripts/check_pin_caps.py --before $(1) --after $(1) --driven '$(GRADE_DRIVEN_PINS)' --load 3.0 \
  --timed-flat s_rst_n s_presetn

grade-pin-caps: grade-views
	$(call grade_pin_caps,$(foreach corner,$(VIEW_CORNERS),$(GB)/views/$(DESIGN)_$(corner).lib))

grade-pin-caps-spoiled: grade-views
	@mkdir -p $(GRADE_CK)
	sed '/pin("s_scan_in\[3\]")/,/capacitance/ s/capacitance : .*;/capacitance : 9.9;/' $(GB)/views/$(DESIGN)_SS.lib > $(GRADE_CK)/spoiled_SS.lib
	$(call expect_failure,$(call grade_pin_caps,$(GRADE_CK)/spoiled_SS.lib),$(GRADE_CK)/pin_caps_spoiled.log,grade-pin-caps)

# SIGN-OFF OF RELEASE 1.3
# Layout of both levels, the sign-off command on both, and every own check
# of 1.1 and of the patched tree on the speed grade, each in the sub-make.
GRADE_SIGNOFF_LEVELS := $(DESIGN)_$(GRADE) $(COLUMN)_$(GRADE)
GRADE_SIGNOFF_BUILDS := grade-layout grade-column-layout
GRADE_BLOCK_CHECKS := check-reset-synth check-reset-final check-scan check-slvt check-clock check-power check-views check-lef \
  check-spares check-floorplan check-handoff-sdc integration-figures check-revision-metal mutant-proof
GRADE_RTL_CHECKS := eco-check-reset-rtl eco-check-gates eco-stall-sweep eco-mutants
GRADE_COLUMN_CHECKS := flat-timing check-column-reset check-column-scan check-column-clock column-abutment
GRADE_SIGNOFF_CHECKS := $(addprefix grade-,$(GRADE_RTL_CHECKS) $(GRADE_BLOCK_CHECKS) $(GRADE_COLUMN_CHECKS)) \
  grade-views-equal grade-pin-caps grade-pin-caps-spoiled grade-equiv-release grade-equiv-release-spoiled \
  grade-eco-stall-sweep-spoiled grade-eco-stall-monitor-spoiled

# HAND-OFF OF 1.3
# As for 1.1, and only with SIGNOFF PASS at both levels of the speed grade.
grade-handoff: grade-tree
	@$(GRADE_MAKE) handoff HANDOFF_LEVELS="$(GRADE_SIGNOFF_LEVELS)" SIGNOFF_CHECKS="$(GRADE_SIGNOFF_CHECKS)"

# OWN CHECKS OF THE PATCHED TREE
# These checks place the RTL of a spoiled or mutated copy by mapping rtl/NAME.sv
# into the copy, so their sub-make gets RTL_SOURCES back at rtl/ (the later
# assignment wins) and finds the grade's RTL through ECO_DIR. With the grade's
# sources each run read build/grade/tree whatever copy it named. The spoiled
# sweep expects the reads one edge after the grade's edge 9.
GRADE_CHECKS := eco-check-reset-rtl eco-check-gates eco-check-gates-spoiled eco-mutants eco-mutants-spoiled \
  eco-stall-sweep eco-stall-sweep-spoiled eco-stall-monitor-spoiled
GRADE_CHECK_MAKE = $(GRADE_MAKE) RTL_SOURCES="$(RTL_SOURCES)" ECO_SPOILED_EDGE=10 \
  ECO_SPOILED_MESSAGE="reads are taken at edge 9, expected edge 10 or 11"

$(addprefix grade-,$(GRADE_CHECKS)): grade-%: grade-tree
	@$(GRADE_CHECK_MAKE) $*

# The block check of 1.1 mutates rtl/ and runs 1.1's bench, so the grade runs
# the same mutants on its own tree.
grade-check-gates-spoiled: grade-tree
	@$(GRADE_CHECK_MAKE) eco-check-gates-spoiled

# EQUIVALENCE WITH RELEASE 1.2
# The grade's RTL is proved equal to 1.2's with the reset of output_stall
# taken out of both trees, and the grade's synthesized netlist equal to the
# grade's RTL. The reset itself is left to the bench. The spoiled copy sets
# the flag while out_ready is high and must fail.
.PHONY: grade-equiv-release grade-equiv-release-spoiled
GRADE_EQUIVALENCE := tools/grade_equiv.sh
GRADE_EQUIV_RUN = GRADE_EQUIV_TOP=$(DESIGN) GRADE_EQUIV_RELEASE_RTL=$(ECO_TREE)/rtl \
  GRADE_EQUIV_FILES="$(notdir $(RTL_SOURCES))" GRADE_EQUIV_MODULE=txpc_core_regs \
  GRADE_EQUIV_EXEMPTION=grade/output_stall_unreset.sed GRADE_EQUIV_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" \
  GRADE_EQUIV_BOXES="$(EQUIV_MACROS)" GRADE_EQUIV_CLOCKS="clk pclk" GRADE_EQUIV_THREADS=$(EQUIV_THREADS) \
  GRADE_EQUIV_WALL_S=$(EQUIV_WALL_S) $(GRADE_EQUIVALENCE)

grade-equiv-release: grade-tree $(ECO_DIR)/tree.done
	@mkdir -p $(GRADE_CK)
	GRADE_EQUIV_DIR=$(GRADE_CK)/equiv_release GRADE_EQUIV_RTL=$(GRADE_TREE)/rtl \
	GRADE_EQUIV_NETLIST=$(GB)/synth.v GRADE_EQUIV_STAGES=$(GB)/synth_stages \
	GRADE_EQUIV_REMOVE_PORTS=n_scan_out GRADE_EQUIV_CONSTANTS=s_scan_en=0 \
	$(GRADE_EQUIV_RUN) 2>&1 | tee $(GRADE_CK)/equiv_release.log

GRADE_EQUIV_SPOILED := $(GRADE_CK)/equiv_release_spoiled

grade-equiv-release-spoiled: grade-tree $(ECO_DIR)/tree.done
	rm -rf $(GRADE_EQUIV_SPOILED)
	mkdir -p $(GRADE_EQUIV_SPOILED)/rtl
	cp $(GRADE_RTL_SOURCES) $(GRADE_EQUIV_SPOILED)/rtl/
	sed -f eco/mutants/stall_ready_polarity.sed $(GRADE_TREE)/rtl/txpc_core_regs.sv > $(GRADE_EQUIV_SPOILED)/rtl/txpc_core_regs.sv
	! cmp -s $(GRADE_TREE)/rtl/txpc_core_regs.sv $(GRADE_EQUIV_SPOILED)/rtl/txpc_core_regs.sv
	$(call expect_failure,GRADE_EQUIV_DIR=$(GRADE_EQUIV_SPOILED)/proof GRADE_EQUIV_RTL=$(GRADE_EQUIV_SPOILED)/rtl $(GRADE_EQUIV_RUN),$(GRADE_EQUIV_SPOILED).log,grade-equiv-release)

grade-%: grade-tree
	@$(GRADE_MAKE) $*

endif
