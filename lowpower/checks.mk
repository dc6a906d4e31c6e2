.PHONY: lp-design-sources lp-design-sources-spoiled lp-pin-order lp-pin-order-spoiled lp-abstract-spoiled \
        lp-pin-caps lp-pin-caps-spoiled lp-check-floorplan lp-check-floorplan-spoiled lp-check-density lp-check-density-spoiled \
        lp-check-spares lp-check-spares-spoiled lp-handoff

LP_VIEWS := $(LPB)/views
LP_COMMITTED_VIEWS ?= views/$(LP)
LP_RELEASE_VIEWS := views/$(COMPACT)

# SUB-MAKE OF THE CHECKS
# As for 1.4, the checks take the revision's synthesis, placement, routed
# block and views as they are (-o), so that a check never starts a layout
# run, and a missing file fails.
LP_BUILT := $(addprefix $(LPB)/,synth.v detail_place.odb final.odb final.gds) $(addprefix $(LP_VIEWS)/,$(VIEW_FILES))
LP_CHECK_MAKE = $(LP_MAKE) $(addprefix -o ,$(LP_BUILT)) INTEGRATION_DIR=$(LP_CK)/integration

LP_BLOCK_CHECKS := $(COMPACT_BLOCK_CHECKS)
LP_COLUMN_CHECKS := $(COMPACT_COLUMN_CHECKS)
LP_RTL_CHECKS := $(COMPACT_RTL_CHECKS)
LP_RTL_SPOILED := $(COMPACT_RTL_SPOILED)

$(addprefix lp-,$(LP_BLOCK_CHECKS) $(LP_COLUMN_CHECKS) check-clock-spoiled): lp-%: lp-tree
	@$(LP_CHECK_MAKE) $*

# The RTL checks map rtl/NAME.sv into their copies, so RTL_SOURCES goes back
# to rtl/, as for 1.4.
$(addprefix lp-,$(LP_RTL_CHECKS) $(LP_RTL_SPOILED)): lp-%: lp-tree
	@$(LP_CHECK_MAKE) RTL_SOURCES="$(RTL_SOURCES)" $*

# COMMITTED VIEWS
# views/compact_lp/ holds them, and sign-off finds them equal to the ones
# just built ([[rebuilt]] in signoff/txpc_compact_lp.toml).
lp-update-views: lp-views
	@mkdir -p $(LP_COMMITTED_VIEWS)
	cp $(addprefix $(LP_VIEWS)/,$(VIEW_FILES)) $(LP_COMMITTED_VIEWS)/

# DESIGN FILES
# Sign-off reads the sources from the design files, so both must list the
# sources that the sub-make synthesizes, in the same order. The spoiled copy
# of the block's file has lost its last source.
LP_COLUMN_DESIGN_FILE := designs/$(COLUMN)_$(LP).json
lp_design_sources = python3 -c "import json, sys; listed = json.load(open(sys.argv[1]))['files']; wanted = sys.argv[2:]; \
  print('PASS' if listed == wanted else 'FAIL', sys.argv[1], 'lists', len(listed), 'sources, the sub-make reads', len(wanted)); \
  [print('  not in the design file:', name) for name in wanted if name not in listed]; \
  [print('  not read by the sub-make:', name) for name in listed if name not in wanted]; \
  sys.exit(listed != wanted)" $(1) $(2)

lp-design-sources:
	@status=0; \
	$(call lp_design_sources,$(LP_DESIGN_FILE),$(LP_RTL_SOURCES)) || status=1; \
	$(call lp_design_sources,$(LP_COLUMN_DESIGN_FILE),$(LP_RTL_SOURCES) $(filter-out $(LP_RTL_SOURCES),$(LP_COLUMN_SOURCES))) || status=1; \
	exit $$status

lp-design-sources-spoiled:
	@mkdir -p $(LP_CK)
	python3 -c "import json, sys; design = json.load(open(sys.argv[1])); design['files'].pop(); \
	  json.dump(design, open(sys.argv[2], 'w'), indent=2)" $(LP_DESIGN_FILE) $(LP_CK)/design_spoiled.json
	$(call expect_failure,$(call lp_design_sources,$(LP_CK)/design_spoiled.json,$(LP_RTL_SOURCES)),$(LP_CK)/design_spoiled.log,lp-design-sources)

# PINS OF RELEASE 1.4
# The revision drops into 1.4's place in the column, so its pin file must
# equal 1.4's byte for byte, and its abstract 1.4's in size, in every pin
# and in the obstructions of the routing layers. Obstructions of other
# layers follow the cells' threshold mix and are only listed. 1.1's rule
# for names, order, edges, layers and directions is kept as well.
LP_ROUTING_LAYERS := M1 M2 M3 M4 M5 M6 M7
lp_abstract = python3 lowpower/check_abstract.py --reference $(LP_RELEASE_VIEWS)/$(DESIGN).lef --lef $(1) \
  --routing-layers $(LP_ROUTING_LAYERS)
lp_pin_file = if cmp -s $(1) $(LP_RELEASE_VIEWS)/$(DESIGN)_pins.csv; then \
    echo "PASS $(DESIGN)_pins.csv of the revision equals $(LP_RELEASE_VIEWS)/$(DESIGN)_pins.csv"; \
  else echo "FAIL $(DESIGN)_pins.csv of the revision differs from $(LP_RELEASE_VIEWS)/$(DESIGN)_pins.csv"; \
    diff $(LP_RELEASE_VIEWS)/$(DESIGN)_pins.csv $(1) 2>&1 | head -10 || true; false; fi
lp_pin_order = status=0; \
  $(call compact_pin_order,$(1)) || status=1; \
  $(call lp_pin_file,$(1)/$(DESIGN)_pins.csv) || status=1; \
  $(call lp_abstract,$(1)/$(DESIGN).lef) || status=1; \
  exit $$status

lp-pin-order:
	@$(call compact_need,$(addprefix $(LP_VIEWS)/,$(COMPACT_EQUAL_VIEWS)))
	@mkdir -p $(LP_CK)
	@($(call lp_pin_order,$(LP_VIEWS))) 2>&1 | tee $(LP_CK)/pin_order.log

# 1.4's spoiled pin files and abstracts must fail here as well.
lp-pin-order-spoiled:
	@$(call compact_need,$(addprefix $(LP_VIEWS)/,$(COMPACT_EQUAL_VIEWS)))
	@mkdir -p $(LP_CK)/pins_spoiled
	for spoil in $(COMPACT_PIN_SPOILS); do \
	  python3 compact/cases/pins_spoiled.py $$spoil $(LP_VIEWS)/$(DESIGN)_pins.csv $(LP_VIEWS)/$(DESIGN).lef \
	    $(LP_CK)/pins_spoiled/$$spoil; \
	  $(call expect_failure,($(call lp_pin_order,$(LP_CK)/pins_spoiled/$$spoil)),$(LP_CK)/pins_spoiled/$$spoil.log,lp-pin-order $$spoil); \
	done

# Spoiled copies of 1.4's abstract must each fail on their own rule: the
# outline one site wider, in_valid 48 nm north, and the M5 obstruction 0.5 um
# short of the east edge. A fourth copy without the SLVTN obstruction must
# pass with a note.
LP_ABSTRACT_SPOILS := size pin routing_obs
LP_ABSTRACT_RULE_size := SIZE
LP_ABSTRACT_RULE_pin := PIN in_valid
LP_ABSTRACT_RULE_routing_obs := OBS M5

lp-abstract-spoiled:
	@mkdir -p $(LP_CK)/abstract_spoiled
	for spoil in $(LP_ABSTRACT_SPOILS) other_obs; do \
	  python3 lowpower/cases/abstract_spoiled.py $$spoil $(LP_RELEASE_VIEWS)/$(DESIGN).lef \
	    $(LP_CK)/abstract_spoiled/$$spoil.lef; \
	done
	$(foreach spoil,$(LP_ABSTRACT_SPOILS),\
	  $(call expect_failure,$(call lp_abstract,$(LP_CK)/abstract_spoiled/$(spoil).lef),$(LP_CK)/abstract_spoiled/$(spoil).log,lp-abstract $(spoil)); \
	  grep -q '^FAIL $(LP_ABSTRACT_RULE_$(spoil))' $(LP_CK)/abstract_spoiled/$(spoil).log \
	    || { echo "FAIL the $(spoil) spoil was not caught by the $(LP_ABSTRACT_RULE_$(spoil)) rule"; exit 1; };)
	$(call lp_abstract,$(LP_CK)/abstract_spoiled/other_obs.lef) > $(LP_CK)/abstract_spoiled/other_obs.log 2>&1 \
	  || { echo "FAIL an abstract that differs only outside the routing layers failed"; exit 1; }
	grep '^NOTE OBS SLVTN' $(LP_CK)/abstract_spoiled/other_obs.log

# PIN CAPACITANCE
# 1.4's rule and spoil on the revision's views
LP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LP_VIEWS)/$(DESIGN)_$(corner).lib)

lp-pin-caps:
	@$(call compact_need,$(LP_LIBS))
	$(call grade_pin_caps,$(LP_LIBS))

lp-pin-caps-spoiled:
	@$(call compact_need,$(LP_LIBS))
	@mkdir -p $(LP_CK)
	sed '/pin("s_scan_in\[3\]")/,/capacitance/ s/capacitance : .*;/capacitance : 9.9;/' $(LP_VIEWS)/$(DESIGN)_SS.lib \
	  > $(LP_CK)/spoiled_SS.lib
	$(call expect_failure,$(call grade_pin_caps,$(LP_CK)/spoiled_SS.lib),$(LP_CK)/pin_caps_spoiled.log,lp-pin-caps)

# FLOORPLAN
# 1.4's check and rules, with the revision's settings read after 1.4's
lp_floorplan_rules = BUILD_DIR=$(LPB) FLOW_SCRIPT=compact/check_floorplan.tcl FLOW_OVERLAY=$(LP_SETTINGS) \
  COLUMN_FLOW_OVERLAY= openroad -no_init -no_splash -exit compact/run.tcl

lp-check-floorplan: lp-tree
	@$(LP_CHECK_MAKE) check-floorplan
	@mkdir -p $(LP_CK)
	$(lp_floorplan_rules) 2>&1 | tee $(LP_CK)/floorplan_rules.log

lp-check-floorplan-spoiled: lp-tree
	@$(LP_CHECK_MAKE) check-floorplan-spoiled
	@mkdir -p $(LP_CK)
	$(call expect_failure,CHECK_SPOIL=compact/cases/floorplan_spoiled.tcl $(lp_floorplan_rules),$(LP_CK)/floorplan_rules_spoiled.log,lp-check-floorplan)
	grep -q '^FAIL outline ' $(LP_CK)/floorplan_rules_spoiled.log
	grep -q '^FAIL store ' $(LP_CK)/floorplan_rules_spoiled.log

# DENSITY AFTER REPAIR
# 1.4's bars at global route
lp_density = python3 compact/check_density.py $(LPB)/global_route.def $(addprefix --bar ,$(COMPACT_DENSITY_BARS))

lp-check-density:
	@$(call compact_need,$(LPB)/global_route.def)
	@mkdir -p $(LP_CK)
	$(lp_density) 2>&1 | tee $(LP_CK)/density.log

lp-check-density-spoiled:
	@$(call compact_need,$(LPB)/global_route.def)
	@mkdir -p $(LP_CK)
	$(call expect_failure,$(lp_density) --lower 10,$(LP_CK)/density_spoiled.log,lp-check-density)

# SPARE CELLS WITHIN REACH
# 1.4's reach for each kind, with the revision's settings read last
lp_spares = python3 scripts/check_spares.py $(LPB)/final.def --settings flow/settings.tcl --settings $(COMPACT_SETTINGS) \
  --settings $(LP_SETTINGS) $(addprefix --kind-reach ,$(COMPACT_SPARE_REACH))

lp-check-spares:
	@$(call compact_need,$(LPB)/final.def)
	@mkdir -p $(LP_CK)
	$(lp_spares) 2>&1 | tee $(LP_CK)/spares.log

lp-check-spares-spoiled:
	@$(call compact_need,$(LPB)/final.def)
	@mkdir -p $(LP_CK)
	$(call expect_failure,$(lp_spares) --drop-group 18,$(LP_CK)/spares_spoiled.log,lp-check-spares)
	@grep -q '^FAIL BUFx2_ASAP7_75t_R is .* over $(patsubst BUFx2=%,%,$(filter BUFx2=%,$(COMPACT_SPARE_REACH))) um' \
	  $(LP_CK)/spares_spoiled.log || { echo "FAIL BUFx2 was not held to its own reach"; exit 1; }

# SIGN-OFF OF RELEASE 1.5
# Layout of both levels, the sign-off command on both, and every own check
# of 1.4 on the revision, with 1.4's pins as its rule.
LP_SIGNOFF_BUILDS := lp-layout lp-column-layout
LP_SIGNOFF_CHECKS := $(addprefix lp-,$(LP_RTL_CHECKS) $(LP_BLOCK_CHECKS) check-spares check-floorplan \
  $(LP_COLUMN_CHECKS)) lp-design-sources lp-design-sources-spoiled lp-pin-order lp-pin-caps lp-check-density lp-pin-order-spoiled lp-abstract-spoiled \
  lp-pin-caps-spoiled lp-check-density-spoiled lp-check-clock-spoiled lp-check-floorplan-spoiled lp-check-spares-spoiled \
  $(addprefix lp-,$(LP_RTL_SPOILED)) lp-power-breakdown lp-power-breakdown-spoiled lp-equiv \
  lp-equiv-units lp-equiv-units-spoiled lp-skid-reads lp-skid-reads-spoiled

# SKID READS AGAINST THE GATE
# lp-equiv-units proves the skid buffer with its clock gate held open. Every
# run of the design file checks that no read is in flight at a clk edge that
# the gate holds. The spoiled copy drops the occupancy from the skid
# buffer's busy flag, so that the gate closes behind a read.
.PHONY: lp-skid-reads lp-skid-reads-spoiled
LP_SKID_BENCH := lowpower/proof/txpc_skid_read_tb.sv
LP_SKID_RUNS = python3 -c "import json; print('\\n'.join(json.load(open('$(LP_DESIGN_FILE)'))['bench']['plusargs']))"

# skid_runs RTL_DIR, LOG_DIR: fails when any run fails
skid_runs = mkdir -p $(2); status=0; runs=0; \
  while read -r args; do \
    runs=$$((runs + 1)); \
    log=$(2)/$$(echo $$args | tr -d + | tr ' ' ,).log; \
    if $(call simulate,txpc_skid_read_tb,-I$(LP_TREE)/tb $(patsubst rtl/%,$(1)/%,$(RTL_SOURCES)) $(CHECK_MACROS) \
        $(LP_TREE)/tb/txpc_tb.sv $(LP_SKID_BENCH),$(CHECK_CELLS),TXPC_CASES='"$(LP_TREE)/tests/cases"',$$args) \
        > $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
      echo "PASS $$args: $$(grep '^skid edges' $$log)"; \
    else \
      echo "FAIL $$args: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $$log)"; status=1; \
    fi; \
  done < <($(LP_SKID_RUNS)); \
  if [ $$runs -eq 0 ]; then echo "FAIL no runs read from $(LP_DESIGN_FILE)"; status=1; fi; \
  test $$status -eq 0

lp-skid-reads: lp-tree
	@$(MAKE) --no-print-directory $(CHECK_CELLS)
	$(call skid_runs,$(LP_TREE)/rtl,$(LP_CK)/skid_reads) 2>&1 | tee $(LP_CK)/skid_reads.log

lp-skid-reads-spoiled: lp-tree
	@$(MAKE) --no-print-directory $(CHECK_CELLS)
	rm -rf $(LP_CK)/skid_reads_spoiled
	mkdir -p $(LP_CK)/skid_reads_spoiled
	cp -r $(LP_TREE)/rtl $(LP_CK)/skid_reads_spoiled/
	sed -i -f lowpower/cases/skid_busy_short.sed $(LP_CK)/skid_reads_spoiled/rtl/txpc_output_buffer.sv
	if cmp -s $(LP_TREE)/rtl/txpc_output_buffer.sv $(LP_CK)/skid_reads_spoiled/rtl/txpc_output_buffer.sv; then \
	  echo "FAIL lowpower/cases/skid_busy_short.sed changes nothing"; exit 1; fi
	if ( $(call skid_runs,$(LP_CK)/skid_reads_spoiled/rtl,$(LP_CK)/skid_reads_spoiled) ) > $(LP_CK)/skid_reads_spoiled.log 2>&1; then \
	  echo "lp-skid-reads passed the spoiled RTL"; exit 1; fi
	grep -h 'skid gate held' $(LP_CK)/skid_reads_spoiled/*.log | head -3 | grep . \
	  || { echo "FAIL no run of the spoiled RTL saw the gate hold a read"; exit 1; }

# HAND-OFF OF 1.5
# As for 1.4, and only with SIGNOFF PASS at both levels of the revision.
lp-handoff: lp-tree
	@$(LP_MAKE) handoff HANDOFF_LEVELS="$(LP_SIGNOFF_LEVELS)" SIGNOFF_CHECKS="$(LP_SIGNOFF_CHECKS)"
