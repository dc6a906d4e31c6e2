# OWN CHECKS ON THE PATCHED TREE
.PHONY: eco-check-reset-rtl eco-check-gates eco-check-gates-spoiled eco-mutants eco-mutants-spoiled eco-stall-sweep \
  eco-stall-sweep-spoiled eco-stall-monitor-spoiled eco-apb-reset-held eco-apb-reset-held-spoiled
ECO_CK := $(CK)/eco
ECO_DESIGN_FILE := designs/$(DESIGN)_eco.json
ECO_BENCH := $(ECO_TREE)/tb/txpc_tb.sv
ECO_DEFINES := TXPC_CASES='"$(ECO_TREE)/tests/cases"'

# RESET, FOUR STATES
eco-check-reset-rtl: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	@mkdir -p $(ECO_CK)
	$(call simulate,reset_check_tb,$(ECO_RTL_SOURCES) $(RESET_SOURCES),$(CHECK_CELLS)) 2>&1 | tee $(ECO_CK)/reset_rtl.log

# CLOCK-GATE RULES
eco-check-gates: GATE_BENCH_DIR := $(ECO_TREE)/tb
eco-check-gates: GATE_DESIGN := $(ECO_DESIGN_FILE)
eco-check-gates: GATE_DEFINES := $(ECO_DEFINES)
eco-check-gates: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	@mkdir -p $(ECO_CK)
	$(call gate_runs,$(ECO_TREE)/rtl,$(ECO_CK)/gates) 2>&1 | tee $(ECO_CK)/gates.log

# The spoiled copies of check-gates-spoiled, made from the patched tree and
# run with its bench and design file
eco-check-gates-spoiled: GATE_BENCH_DIR := $(ECO_TREE)/tb
eco-check-gates-spoiled: GATE_DESIGN := $(ECO_DESIGN_FILE)
eco-check-gates-spoiled: GATE_DEFINES := $(ECO_DEFINES)
eco-check-gates-spoiled: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	for mutant in $(GATE_MUTANTS); do \
	  name=$${mutant%%:*}; module=$${mutant##*:}; copy=$(ECO_CK)/gates_spoiled/$$name; \
	  rm -rf $$copy; mkdir -p $$copy/rtl; cp $(ECO_RTL_SOURCES) $$copy/rtl/; \
	  sed -f tests/cases/$$name.sed $(ECO_TREE)/rtl/$$module.sv > $$copy/rtl/$$module.sv; \
	  sed -i '/assert (/,/\$$error/d' $$copy/rtl/txpc.sv; \
	  if cmp -s $(ECO_TREE)/rtl/$$module.sv $$copy/rtl/$$module.sv; then echo "FAIL $$name changes nothing"; exit 1; fi; \
	  echo "mutant $$name in $$module"; \
	  if ( $(call gate_runs,$$copy/rtl,$$copy) ) > $$copy.log 2>&1; then \
	    echo "eco-check-gates passed the spoiled RTL $$name"; exit 1; fi; \
	  grep '^FAIL' $$copy.log; \
	done

# MUTANTS OF THE NEW LOGIC
# NAME:MODULE, with eco/mutants/NAME.sed applied to the patched module
ECO_MUTANTS := stall_set_and:txpc_core_regs stall_ready_polarity:txpc_core_regs stall_hold_dropped:txpc_core_regs \
  clear_bit:txpc_core_regs clear_on_read:txpc_core_regs read_without_access:txpc_core_regs read_bit:txpc_core_regs \
  reset_value:txpc_core_regs valid_tied:txpc revision:txpc_apb_regs
ECO_MUTANT_TESTS := output_stall registers core_reset apb_reset

# eco_runs TESTS: the runs of the design file with these tests, in this order
eco_runs = python3 -c "import json, sys; runs = json.load(open('$(ECO_DESIGN_FILE)'))['bench']['plusargs']; \
  print('\\n'.join(run for test in sys.argv[1:] for run in runs if run.split()[0] == '+test=' + test))" $(1)

# eco_bench RTL_DIR, BENCH, PLUSARGS, LOG: fails unless the run passes
eco_bench = $(call simulate,txpc_tb,-I$(ECO_TREE)/tb $(patsubst rtl/%,$(1)/%,$(RTL_SOURCES)) $(CHECK_MACROS) $(2),$(CHECK_CELLS),$(ECO_DEFINES),$(3)) \
  > $(4) 2>&1 && grep -q '^BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4)

# A mutant that no run catches is proved against the patched module, as
# mutant-proof does. A proof that fails or cannot run leaves it a survivor.
eco_mutant_proof = others=$$(for file in $(ECO_RTL_SOURCES); do [ $$file = $(ECO_TREE)/rtl/$$module.sv ] || echo $$file; done); \
  case $$module in txpc_apb_regs) clocks=pclk;; txpc) clocks="clk pclk";; *) clocks=clk;; esac; \
  PROOF_DIR=$$copy/proof PROOF_TOP=$$module PROOF_SOURCE=$(ECO_TREE)/rtl/$$module.sv PROOF_SOURCES="$$others" \
  PROOF_MUTATION=eco/mutants/$$name.sed PROOF_LIBS="$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" PROOF_CLOCKS="$$clocks" \
  PROOF_THREADS=4 PROOF_WALL_S=600 tools/mutant_proof.sh > $$copy/proof.log 2>&1

# eco_mutant_check WORK_DIR, BENCH, TESTS: one PASS or FAIL line a mutant
eco_mutant_check = mkdir -p $(1); \
  for file in eco/mutants/*.sed; do \
    name=$$(basename $$file .sed); \
    if ! echo " $(ECO_MUTANTS) " | grep -q " $$name:"; then echo "FAIL $$file is not in ECO_MUTANTS"; exit 1; fi; \
  done; \
  runs=$$($(call eco_runs,$(3))); \
  if [ -z "$$runs" ]; then echo "FAIL no runs of $(3) in $(ECO_DESIGN_FILE)"; exit 1; fi; \
  while read -r args; do \
    log=$(1)/unmutated.$$(echo $$args | tr -d + | tr ' ' ,).log; \
    if ! ( $(call eco_bench,$(ECO_TREE)/rtl,$(2),$$args,$$log) ); then \
      echo "FAIL $$args fails with no mutant: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $$log)"; exit 1; fi; \
  done <<< "$$runs"; \
  caught=0; proved=0; survivors=""; \
  for mutant in $(ECO_MUTANTS); do \
    name=$${mutant%%:*}; module=$${mutant\#\#*:}; copy=$(1)/$$name; \
    rm -rf $$copy; mkdir -p $$copy/rtl; cp $(ECO_RTL_SOURCES) $$copy/rtl/; \
    sed -f eco/mutants/$$name.sed $(ECO_TREE)/rtl/$$module.sv > $$copy/rtl/$$module.sv; \
    if cmp -s $(ECO_TREE)/rtl/$$module.sv $$copy/rtl/$$module.sv; then echo "FAIL $$name changes nothing"; exit 1; fi; \
    by=""; \
    while read -r args; do \
      log=$$copy/$$(echo $$args | tr -d + | tr ' ' ,).log; \
      if ! ( $(call eco_bench,$$copy/rtl,$(2),$$args,$$log) ); then \
        by="$$args: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $$log)"; break; fi; \
    done <<< "$$runs"; \
    if [ -n "$$by" ]; then \
      caught=$$((caught + 1)); echo "PASS $$name caught by $$by"; \
    elif ( $(eco_mutant_proof) ); then \
      proved=$$((proved + 1)); echo "PASS $$name survives every run and is proved equal to $$module"; \
    else \
      survivors="$$survivors $$name"; \
      verdict=$$(grep -h 'Verdict' $$copy/proof.log | tail -1 | sed 's/.*Verdict: //' | cut -d: -f1); \
      echo "FAIL $$name survives every run, and $$(tail -1 $$copy/proof.log | sed 's/^FAIL //') ($${verdict:-no verdict})"; \
    fi; \
  done; \
  echo "mutants of the new logic: $$caught caught, $$proved proved equivalent, $$(echo $$survivors | wc -w) survived, of $(words $(ECO_MUTANTS))"; \
  if [ -n "$$survivors" ]; then echo "FAIL survivors:$$survivors"; exit 1; fi

eco-mutants: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	@mkdir -p $(ECO_CK)
	( $(call eco_mutant_check,$(ECO_CK)/mutants,$(ECO_BENCH),$(ECO_MUTANT_TESTS)) ) 2>&1 | tee $(ECO_CK)/mutants.log

# The spoiled bench judges bit 4 of no STATUS read, neither in its monitor
# nor in the read after a reset, and the run output_stall is left out, so
# mutants of the new logic survive.
ECO_SPOILED := $(ECO_CK)/mutants_spoiled

eco-mutants-spoiled: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	rm -rf $(ECO_SPOILED)
	mkdir -p $(ECO_SPOILED)
	sed -e 's/judge_output_stall(stall_events,/if (0) judge_output_stall(stall_events,/' \
	  -e "s/else if (data\[4\] !== 1'b0) fail/else if (0) fail/" $(ECO_BENCH) > $(ECO_SPOILED)/txpc_tb.sv
	if [ $$(diff $(ECO_BENCH) $(ECO_SPOILED)/txpc_tb.sv | grep -c '^>') -ne 2 ]; then \
	  echo "FAIL the spoiled bench does not differ from the bench in two lines"; exit 1; fi
	$(call expect_failure,( $(call eco_mutant_check,$(ECO_SPOILED),$(ECO_SPOILED)/txpc_tb.sv,registers core_reset apb_reset) ),$(ECO_SPOILED).log,eco-mutants)

# CAPTURE EDGE OF A STATUS READ
# The sweep of output_stall checks the capture edge against +capture_edge, 8
# unless given.
ECO_DESIGN_STALL_RUN = $(shell python3 -c "import json; print(next(run for run in json.load(open('$(ECO_DESIGN_FILE)'))['bench']['plusargs'] if run.split()[0] == '+test=output_stall'))")
ECO_STALL_RUN = $(ECO_DESIGN_STALL_RUN)

# eco_stall_run RTL_DIR, PLUSARGS, LOG: a FAIL line unless the run passes
eco_stall_run = if ( $(call eco_bench,$(1),$(ECO_BENCH),$(ECO_STALL_RUN) $(2),$(3)) ); then \
    echo "PASS $(ECO_STALL_RUN) $(2): $$(grep '^stall sweep: reads' $(3))"; \
  else echo "FAIL $(ECO_STALL_RUN) $(2): $$(grep -m 1 'BENCH FAIL' $(3))"; exit 1; fi

eco-stall-sweep: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	@mkdir -p $(ECO_CK)
	$(call eco_stall_run,$(ECO_TREE)/rtl,,$(ECO_CK)/stall_sweep.log)

# The expected edge moved one edge later must fail the sweep's own check.
# The simulator keeps the first of two equal plusargs, so the spoiled run
# leaves out the design file's own +capture_edge.
ECO_SPOILED_EDGE ?= 9
ECO_SPOILED_MESSAGE ?= reads are taken at edge 8, expected edge 9 or 10

eco-stall-sweep-spoiled: ECO_STALL_RUN = $(filter-out +capture_edge=%,$(ECO_DESIGN_STALL_RUN))
eco-stall-sweep-spoiled: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	@mkdir -p $(ECO_CK)
	$(call expect_failure,( $(call eco_stall_run,$(ECO_TREE)/rtl,+capture_edge=$(ECO_SPOILED_EDGE),$(ECO_CK)/stall_sweep_spoiled.log) ),$(ECO_CK)/stall_sweep_spoiled.out,eco-stall-sweep)
	grep '$(ECO_SPOILED_MESSAGE)' $(ECO_CK)/stall_sweep_spoiled.log

# A request that crosses one more register takes every command one clk edge
# late. The monitor must fail on a read that returns a stall it may not.
ECO_LATE := $(ECO_CK)/capture_late

eco-stall-monitor-spoiled: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	rm -rf $(ECO_LATE)
	mkdir -p $(ECO_LATE)/rtl
	cp $(ECO_RTL_SOURCES) $(ECO_LATE)/rtl/
	sed -e 's/\.d  (request),/.d  (request_late),/' \
	  -e 's/^\(    txpc_sync_bit u_request_sync (\)/    logic request_late;\n    always_ff @(posedge clk) request_late <= request;\n\n\1/' \
	  $(ECO_TREE)/rtl/txpc_cmd_handshake.sv > $(ECO_LATE)/rtl/txpc_cmd_handshake.sv
	grep -q 'request_late <= request' $(ECO_LATE)/rtl/txpc_cmd_handshake.sv
	$(call expect_failure,( $(call eco_stall_run,$(ECO_LATE)/rtl,,$(ECO_LATE)/output_stall.log) ),$(ECO_LATE).out,eco-stall-sweep)
	grep 'OUTPUT_STALL is set with no stall' $(ECO_LATE)/output_stall.log

# APB RESET UNDER A HELD ACCESS
# The requester keeps its access through the reset, which must then be
# served again after the release and complete exactly once.
ECO_HELD_BENCH := scripts/apb_reset_held_tb.sv

# eco_held_run RTL_DIR, LOG: a FAIL line unless the run passes
eco_held_run = if $(call simulate,apb_reset_held_tb,$(patsubst rtl/%,$(1)/%,$(RTL_SOURCES)) $(1)/txpc_column.sv $(CHECK_MACROS) $(ECO_HELD_BENCH),$(CHECK_CELLS)) \
    > $(2) 2>&1 && grep -q '^BENCH PASS' $(2) && ! grep -q 'BENCH FAIL' $(2); then \
    echo "PASS apb_reset_held_tb: $$(grep -c '^case' $(2)) cases"; \
  else echo "FAIL apb_reset_held_tb: $$(grep -m 1 'BENCH FAIL' $(2))"; exit 1; fi

eco-apb-reset-held: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	@mkdir -p $(ECO_CK)
	$(call eco_held_run,$(ECO_TREE)/rtl,$(ECO_CK)/apb_reset_held.log)

# The completer has no penable input, so the spoiled copy starts a transfer
# only where psel was low at the edge before, which is where penable is low
# for a requester that sets up every access. The held access must hang.
ECO_HELD_SPOILED := $(ECO_CK)/apb_reset_held_spoiled

eco-apb-reset-held-spoiled: $(ECO_DIR)/tree.done $(CHECK_CELLS)
	rm -rf $(ECO_HELD_SPOILED)
	mkdir -p $(ECO_HELD_SPOILED)/rtl
	cp $(ECO_RTL_SOURCES) $(ECO_TREE)/rtl/txpc_column.sv $(ECO_HELD_SPOILED)/rtl/
	sed -f tests/cases/apb_restart_needs_idle_penable.sed $(ECO_TREE)/rtl/txpc_apb_regs.sv > $(ECO_HELD_SPOILED)/rtl/txpc_apb_regs.sv
	if cmp -s $(ECO_TREE)/rtl/txpc_apb_regs.sv $(ECO_HELD_SPOILED)/rtl/txpc_apb_regs.sv; then \
	  echo "FAIL apb_restart_needs_idle_penable changes nothing"; exit 1; fi
	$(call expect_failure,( $(call eco_held_run,$(ECO_HELD_SPOILED)/rtl,$(ECO_HELD_SPOILED)/run.log) ),$(ECO_HELD_SPOILED).out,eco-apb-reset-held)
	grep -m 1 'hung' $(ECO_HELD_SPOILED)/run.log
