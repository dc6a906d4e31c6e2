SIMULATOR := poppy

# SIMULATION OF THE OWN CHECKS
# simulate TOP, SOURCES, LIBRARIES, DEFINES, PLUSARGS: four states, RTL or netlist
simulate = $(SIMULATOR) sim --threads 2 $(addprefix -D,$(4)) $(2) $(addprefix -v ,$(3)) --top $(1) $(5)

# Netlists run with the kit's cell models, without their timing.
simulate_netlist = $(SIMULATOR) sim --threads 4 -nospecify $(addprefix -D,$(4)) $(2) $(addprefix -v ,$(3)) --top $(1) $(5)

# activity FILE, SCOPE, FROM_PS: SAIF from FROM_PS to the end of the run
activity = --activity $(1) --activity-scope $(2) --activity-from $(3)

# LAYOUT SESSIONS OF THE OWN CHECKS
CHECK_LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads 2 -no_init

# CLOCK-GATE RULES
# The gate bench wraps the testbench and repeats every run of the design file
# on RTL. Release 1.2 sets the bench folder, design file and defines for its
# patched tree.
.PHONY: check-gates check-gates-spoiled mutant-proof mutant-proof-spoiled
GATE_BENCH_DIR := tb
GATE_DESIGN := designs/txpc.json
GATE_DEFINES :=
GATE_BENCH = $(GATE_BENCH_DIR)/txpc_tb.sv $(GATE_BENCH_DIR)/txpc_gate_tb.sv
GATE_RUNS = python3 -c "import json; print('\\n'.join(json.load(open('$(GATE_DESIGN)'))['bench']['plusargs']))"
GATE_MUTANTS := gate_interp_reset:txpc_activity gate_nco_reset:txpc_activity gate_eval_pending:txpc_activity \
  cordic_reset_inverted:txpc_cordic nco_busy_high:txpc_nco

# gate_runs RTL_DIR, LOG_DIR: fails when any run fails
gate_runs = mkdir -p $(2); status=0; runs=0; \
  while read -r args; do \
    runs=$$((runs + 1)); \
    log=$(2)/$$(echo $$args | tr -d + | tr ' ' ,).log; \
    if $(call simulate,txpc_gate_tb,-I$(GATE_BENCH_DIR) $(patsubst rtl/%,$(1)/%,$(RTL_SOURCES)) $(CHECK_MACROS) $(GATE_BENCH),$(CHECK_CELLS),$(GATE_DEFINES),$$args) \
        > $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
      echo "PASS $$args: $$(grep '^gated edges' $$log)"; \
    else \
      echo "FAIL $$args: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $$log)"; status=1; \
    fi; \
  done < <($(GATE_RUNS)); \
  if [ $$runs -eq 0 ]; then echo "FAIL no runs read from $(GATE_DESIGN)"; status=1; fi; \
  test $$status -eq 0

# The cell models are named in the Makefile after this file is read, so they
# are made from the recipe.
check-gates:
	@$(MAKE) --no-print-directory $(CHECK_CELLS)
	$(call gate_runs,rtl,$(CK)/gates) 2>&1 | tee $(CK)/gates.log

# Each spoiled copy of the RTL holds one mutant that changes no port. The
# copies also lose the RTL's own assertion, as the mutant check reads them,
# so that only the gate bench can catch the mutant.
check-gates-spoiled:
	@$(MAKE) --no-print-directory $(CHECK_CELLS)
	for mutant in $(GATE_MUTANTS); do \
	  name=$${mutant%%:*}; module=$${mutant##*:}; copy=$(CK)/gates_spoiled/$$name; \
	  rm -rf $$copy; mkdir -p $$copy/rtl; cp $(RTL_SOURCES) $$copy/rtl/; \
	  sed -f tests/cases/$$name.sed rtl/$$module.sv > $$copy/rtl/$$module.sv; \
	  sed -i '/assert (/,/\$$error/d' $$copy/rtl/txpc.sv; \
	  if cmp -s rtl/$$module.sv $$copy/rtl/$$module.sv; then echo "FAIL $$name changes nothing"; exit 1; fi; \
	  echo "mutant $$name in $$module"; \
	  if ( $(call gate_runs,$$copy/rtl,$$copy) ) > $$copy.log 2>&1; then \
	    echo "check-gates passed the spoiled RTL $$name"; exit 1; fi; \
	  grep '^FAIL' $$copy.log; \
	done

# MUTANT PROOF
# The rotator's surviving mutant is proved equal to the RTL. The spoiled
# mutation clears bit 15 instead of 13, which changes the clamp.
mutant_proof = PROOF_DIR=$(1) PROOF_TOP=txpc_rotator PROOF_SOURCE=rtl/txpc_rotator.sv \
  PROOF_SOURCES="rtl/txpc_booth_recode.sv rtl/txpc_booth_rows.sv rtl/txpc_csa_tree.sv" PROOF_MUTATION=$(2) \
  PROOF_LIBS="$(SYNTH_LIBS)" PROOF_CLOCKS=clk PROOF_THREADS=4 PROOF_WALL_S=600 tools/mutant_proof.sh

mutant-proof:
	@mkdir -p $(CK)
	$(call mutant_proof,$(CK)/mutant_proof,tests/cases/rotator_bit13.sed) 2>&1 | tee $(CK)/mutant_proof.log

mutant-proof-spoiled:
	@mkdir -p $(CK)
	$(call expect_failure,$(call mutant_proof,$(CK)/mutant_proof_spoiled,tests/cases/rotator_bit15.sed),$(CK)/mutant_proof_spoiled.log,mutant-proof)

# DELAY MODEL OF THE FLAT TIMING CHECK
FLAT_TIMER_SETUP := tools/flat_timing_model.tcl
