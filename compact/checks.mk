.PHONY: compact-update-views compact-pin-order compact-pin-order-spoiled compact-pin-caps compact-pin-caps-spoiled \
        compact-check-floorplan compact-check-floorplan-spoiled compact-check-spares compact-check-spares-spoiled compact-handoff \
        compact-check-density compact-check-density-spoiled

COMPACT_VIEWS := $(CPB)/views
COMPACT_COMMITTED_VIEWS ?= views/$(COMPACT)

# compact_need FILES: a FAIL line for the first one missing
compact_need = for file in $(1); do test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done

# SUB-MAKE OF THE CHECKS
# The checks of 1.1 and of the patched tree run in the derivative's sub-make
# and take its synthesis, placement, routed block and views as they are
# (-o), so that a check never starts a layout run, and a missing file fails.
COMPACT_BUILT := $(addprefix $(CPB)/,synth.v detail_place.odb final.odb final.gds) $(addprefix $(COMPACT_VIEWS)/,$(VIEW_FILES))
COMPACT_CHECK_MAKE = $(COMPACT_MAKE) $(addprefix -o ,$(COMPACT_BUILT)) INTEGRATION_DIR=$(COMPACT_CK)/integration

COMPACT_BLOCK_CHECKS := check-reset-synth check-reset-final check-scan check-slvt check-clock check-power check-views \
  check-lef check-handoff-sdc integration-figures check-revision-metal mutant-proof
COMPACT_COLUMN_CHECKS := flat-timing check-column-reset check-column-scan check-column-clock column-abutment
COMPACT_RTL_CHECKS := eco-check-reset-rtl eco-check-gates eco-stall-sweep eco-mutants
COMPACT_RTL_SPOILED := eco-stall-sweep-spoiled eco-stall-monitor-spoiled

$(addprefix compact-,$(COMPACT_BLOCK_CHECKS) $(COMPACT_COLUMN_CHECKS) check-clock-spoiled): compact-%: grade-tree
	@$(COMPACT_CHECK_MAKE) $*

# As for the speed grade, the RTL checks map rtl/NAME.sv into their copies,
# so RTL_SOURCES goes back to rtl/. The bench keeps its defaults at 888.9 ps,
# where a STATUS read is taken at edge 8 as in 1.2.2, and the spoiled sweep
# expects edge 9.
$(addprefix compact-,$(COMPACT_RTL_CHECKS) $(COMPACT_RTL_SPOILED)): compact-%: grade-tree
	@$(COMPACT_CHECK_MAKE) RTL_SOURCES="$(RTL_SOURCES)" $*

# COMMITTED VIEWS
# views/compact/ holds them, and sign-off finds them equal to the ones just
# built ([[rebuilt]] in signoff/txpc_compact.toml).
compact-update-views: compact-views
	@mkdir -p $(COMPACT_COMMITTED_VIEWS)
	cp $(addprefix $(COMPACT_VIEWS)/,$(VIEW_FILES)) $(COMPACT_COMMITTED_VIEWS)/

# PIN ORDER
# The outline and pin pitch are the derivative's own, so its pins are held
# to the names, order, edges, layers and directions of 1.1's pin-order file,
# and its abstract and pin file to its own committed views.
COMPACT_EQUAL_VIEWS := $(DESIGN).lef $(DESIGN)_pins.csv
compact_pin_order = python3 scripts/check_pin_order.py --reference views/$(DESIGN)_pins.csv \
  --pins $(1)/$(DESIGN)_pins.csv --lef $(1)/$(DESIGN).lef

compact-pin-order:
	@$(call compact_need,$(addprefix $(COMPACT_VIEWS)/,$(COMPACT_EQUAL_VIEWS)))
	@status=0; \
	$(call compact_pin_order,$(COMPACT_VIEWS)) || status=1; \
	for file in $(COMPACT_EQUAL_VIEWS); do \
	  if cmp -s $(COMPACT_VIEWS)/$$file $(COMPACT_COMMITTED_VIEWS)/$$file; then \
	    echo "PASS $$file of the derivative equals $(COMPACT_COMMITTED_VIEWS)/$$file"; \
	  else echo "FAIL $$file of the derivative differs from $(COMPACT_COMMITTED_VIEWS)/$$file"; \
	    diff $(COMPACT_COMMITTED_VIEWS)/$$file $(COMPACT_VIEWS)/$$file 2>&1 | head -10 || true; status=1; fi; \
	done; \
	exit $$status

# Each spoiled copy of the pin file and abstract must fail: in_data[0] and
# in_data[1] swapped, n_slot_strobe on M6, s_slot_strobe one track off its
# twin, and out_valid past the east edge.
COMPACT_PIN_SPOILS := swapped layer twin outside

compact-pin-order-spoiled:
	@$(call compact_need,$(addprefix $(COMPACT_VIEWS)/,$(COMPACT_EQUAL_VIEWS)))
	@mkdir -p $(COMPACT_CK)/pins_spoiled
	for spoil in $(COMPACT_PIN_SPOILS); do \
	  python3 compact/cases/pins_spoiled.py $$spoil $(COMPACT_VIEWS)/$(DESIGN)_pins.csv $(COMPACT_VIEWS)/$(DESIGN).lef \
	    $(COMPACT_CK)/pins_spoiled/$$spoil; \
	  $(call expect_failure,$(call compact_pin_order,$(COMPACT_CK)/pins_spoiled/$$spoil),$(COMPACT_CK)/pins_spoiled/$$spoil.log,compact-pin-order $$spoil); \
	done

# PIN CAPACITANCE
# The rule of the speed grade: each pin that an abutted copy drives within
# the 3 fF its driver is timed with, the reset feedthroughs reported only.
# The spoiled view gives s_scan_in[3] 9.9 fF.
COMPACT_LIBS := $(foreach corner,$(VIEW_CORNERS),$(COMPACT_VIEWS)/$(DESIGN)_$(corner).lib)

compact-pin-caps:
	@$(call compact_need,$(COMPACT_LIBS))
	$(call grade_pin_caps,$(COMPACT_LIBS))

compact-pin-caps-spoiled:
	@$(call compact_need,$(COMPACT_LIBS))
	@mkdir -p $(COMPACT_CK)
	sed '/pin("s_scan_in\[3\]")/,/capacitance/ s/capacitance : .*;/capacitance : 9.9;/' $(COMPACT_VIEWS)/$(DESIGN)_SS.lib \
	  > $(COMPACT_CK)/spoiled_SS.lib
	$(call expect_failure,$(call grade_pin_caps,$(COMPACT_CK)/spoiled_SS.lib),$(COMPACT_CK)/pin_caps_spoiled.log,compact-pin-caps)

# FLOORPLAN
# The check of 1.1 with the derivative's settings, whose window is 64 to 77%
# on the placed design, then the derivative's own rules: the outline, the
# store on the north edge and the placed cells over the free rows. The
# spoiled layout is one site wider and has the store one step lower.
compact_floorplan_rules = BUILD_DIR=$(CPB) FLOW_SCRIPT=compact/check_floorplan.tcl FLOW_OVERLAY=$(COMPACT_SETTINGS) \
  COLUMN_FLOW_OVERLAY= openroad -no_init -no_splash -exit compact/run.tcl

compact-check-floorplan: grade-tree
	@$(COMPACT_CHECK_MAKE) check-floorplan
	@mkdir -p $(COMPACT_CK)
	$(compact_floorplan_rules) 2>&1 | tee $(COMPACT_CK)/floorplan_rules.log

compact-check-floorplan-spoiled: grade-tree
	@$(COMPACT_CHECK_MAKE) check-floorplan-spoiled
	@mkdir -p $(COMPACT_CK)
	$(call expect_failure,CHECK_SPOIL=compact/cases/floorplan_spoiled.tcl $(compact_floorplan_rules),$(COMPACT_CK)/floorplan_rules_spoiled.log,compact-check-floorplan)
	grep -q '^FAIL outline ' $(COMPACT_CK)/floorplan_rules_spoiled.log
	grep -q '^FAIL store ' $(COMPACT_CK)/floorplan_rules_spoiled.log

# DENSITY AFTER REPAIR
# The plan's bars on the design after repair at global route: all cells
# over the free rows, each large region, each macro channel and the highest
# bin of 12 x 6. The spoiled case lowers every bar by ten points.
COMPACT_DENSITY_BARS := cells_over_free_rows=74 region_west_of_banks=76 region_above_banks=76 region_east_of_banks=76 \
  region_bank_channel_0=80 region_bank_channel_1=80 region_bank_channel_2=80 region_bank_channel_3=80 \
  region_skid_west_channel=80 peak_bin=85
compact_density = python3 compact/check_density.py $(CPB)/global_route.def $(addprefix --bar ,$(COMPACT_DENSITY_BARS))

compact-check-density:
	@$(call compact_need,$(CPB)/global_route.def)
	@mkdir -p $(COMPACT_CK)
	$(compact_density) 2>&1 | tee $(COMPACT_CK)/density.log

compact-check-density-spoiled:
	@$(call compact_need,$(CPB)/global_route.def)
	@mkdir -p $(COMPACT_CK)
	$(call expect_failure,$(compact_density) --lower 10,$(COMPACT_CK)/density_spoiled.log,compact-check-density)

# SPARE CELLS WITHIN REACH
# Each kind is held to the reach that 1.1's fabric has on its release layout,
# and the settings are 1.1's with the derivative's read after them.
COMPACT_SPARE_REACH := AOI22x1=18.73 BUFx2=18.86 DFFASRHQNx1=19.27 INVx1=18.28 NAND2x1=19.79 NOR2x1=19.37 \
  OAI22x1=19.11 TIEHIx1=18.77 TIELOx1=18.73 XOR2x1=18.51
compact_spares = python3 scripts/check_spares.py $(CPB)/final.def --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
  $(addprefix --kind-reach ,$(COMPACT_SPARE_REACH))

compact-check-spares:
	@$(call compact_need,$(CPB)/final.def)
	@mkdir -p $(COMPACT_CK)
	$(compact_spares) 2>&1 | tee $(COMPACT_CK)/spares.log

# The spoiled fabric lacks group 18, and BUFx2 must fail on its own reach.
compact-check-spares-spoiled:
	@$(call compact_need,$(CPB)/final.def)
	@mkdir -p $(COMPACT_CK)
	$(call expect_failure,$(compact_spares) --drop-group 18,$(COMPACT_CK)/spares_spoiled.log,compact-check-spares)
	@grep -q '^FAIL BUFx2_ASAP7_75t_R is .* over $(patsubst BUFx2=%,%,$(filter BUFx2=%,$(COMPACT_SPARE_REACH))) um' \
	  $(COMPACT_CK)/spares_spoiled.log || { echo "FAIL BUFx2 was not held to its own reach"; exit 1; }

# SIGN-OFF OF RELEASE 1.4
# Layout of both levels, the sign-off command on both, and every own check
# of 1.1 and of the patched tree on the derivative, with its own rules for
# pins, floorplan and spares.
COMPACT_SIGNOFF_BUILDS := compact-layout compact-column-layout
COMPACT_SIGNOFF_CHECKS := $(addprefix compact-,$(COMPACT_RTL_CHECKS) $(COMPACT_BLOCK_CHECKS) check-spares check-floorplan \
  $(COMPACT_COLUMN_CHECKS)) compact-pin-order compact-pin-caps compact-check-density compact-pin-order-spoiled \
  compact-pin-caps-spoiled compact-check-density-spoiled compact-check-clock-spoiled compact-check-floorplan-spoiled compact-check-spares-spoiled $(addprefix compact-,$(COMPACT_RTL_SPOILED))

# HAND-OFF OF 1.4
# As for 1.1, and only with SIGNOFF PASS at both levels of the derivative.
compact-handoff: grade-tree
	@$(COMPACT_MAKE) handoff HANDOFF_LEVELS="$(COMPACT_SIGNOFF_LEVELS)" SIGNOFF_CHECKS="$(COMPACT_SIGNOFF_CHECKS)"
