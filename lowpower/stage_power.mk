# STAGE POWER
# Power of one layout stage of the build in B (STAGE cts, global_route or
# final) on the workload run that sign-off's power check measures. The
# bench, its plusargs and the constraints come from the build's design file,
# as they do for sign-off, and the netlist is written from the stage's own
# database. The wire estimates of cts and global_route price the clock
# wires higher than extraction does, so compare ideas at one stage only.
.PHONY: stage-power stage-power-spoiled
STAGE ?= final
STAGE_POWER_DIR ?= $(B)/stage_power_$(STAGE)
STAGE_POWER_DESIGN ?= $(firstword $(wildcard designs/$(notdir $(B)).json) $(CHECK_DESIGN))
STAGE_POWER_SCOPE := power_window_tb.bench.dut
STAGE_POWER_SPEF ?= $(if $(filter final,$(STAGE)),$(B)/final.spef)

# bench_field FIELD: one list of the design file's bench, quoted for the shell
bench_field = $(shell python3 -c "import json, shlex; \
  print(' '.join(shlex.quote(item) for item in json.load(open('$(STAGE_POWER_DESIGN)'))['bench'].get('$(1)', [])))")
STAGE_POWER_BENCH = $(call bench_field,files)
STAGE_POWER_INCLUDES = $(addprefix -I,$(call bench_field,inc))
STAGE_POWER_DEFINES = $(call bench_field,defines)
STAGE_POWER_SDC = $(shell python3 -c "import json; print(json.load(open('$(STAGE_POWER_DESIGN)'))['flow']['sdc'][0])")
STAGE_POWER_ARGS = $(shell python3 -c "import json; \
  print(next(args for args in json.load(open('$(STAGE_POWER_DESIGN)'))['bench']['plusargs'] if '+test=workload' in args.split()))")

# stage_power_session FOLDER, STEP: a layout session on the stage's database
stage_power_session = BUILD_DIR=$(B) SDC_FILE=$(STAGE_POWER_SDC) STAGE_POWER_STAGE=$(STAGE) STAGE_POWER_DIR=$(1) \
  STAGE_POWER_SPEF=$(STAGE_POWER_SPEF) STAGE_POWER_STEP=$(2) STAGE_POWER_SCOPE=$(subst .,/,$(STAGE_POWER_SCOPE)) $(CHECK_LAYOUT) lowpower/stage_power.tcl

# stage_power_run FOLDER, PLUSARGS: the workload on the stage's netlist, without cell delays
stage_power_run = $(call simulate_netlist,power_window_tb,$(1)/netlist.v $(1)/cells.v $(CHECK_MACROS) \
  $(STAGE_POWER_INCLUDES) $(STAGE_POWER_BENCH) scripts/power_window_tb.sv,,$(STAGE_POWER_DEFINES),$(2))

stage-power:
	@start=$$(date +%s); \
	case "$(STAGE)" in cts|global_route|final) ;; *) echo "FAIL STAGE $(STAGE) is none of cts, global_route, final"; exit 1;; esac; \
	for file in $(B)/$(STAGE).odb $(STAGE_POWER_SPEF) $(STAGE_POWER_DESIGN); do \
	  test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done; \
	for file in $(STAGE_POWER_BENCH) $(STAGE_POWER_SDC); do \
	  test -s $$file || { echo "FAIL $$file of $(STAGE_POWER_DESIGN) is missing"; exit 1; }; done; \
	mkdir -p $(STAGE_POWER_DIR); \
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $(STAGE_POWER_DIR)/cells.v; \
	$(call stage_power_session,$(STAGE_POWER_DIR),netlist) > $(STAGE_POWER_DIR)/netlist.log 2>&1 \
	  || { tail -20 $(STAGE_POWER_DIR)/netlist.log; echo "FAIL no netlist written from $(B)/$(STAGE).odb"; exit 1; }; \
	$(call stage_power_run,$(STAGE_POWER_DIR),$(STAGE_POWER_ARGS)) > $(STAGE_POWER_DIR)/windows.log 2>&1 \
	  || { tail -20 $(STAGE_POWER_DIR)/windows.log; echo "FAIL the workload run failed on the $(STAGE) netlist"; exit 1; }; \
	grep -q '^BENCH PASS' $(STAGE_POWER_DIR)/windows.log && ! grep -q 'BENCH FAIL' $(STAGE_POWER_DIR)/windows.log \
	  || { echo "FAIL the workload run does not pass on the $(STAGE) netlist"; exit 1; }; \
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name {print $$3}' $(STAGE_POWER_DIR)/windows.log; }; \
	load_start=$$(figure load_start_ns); load_end=$$(figure load_end_ns); \
	test -n "$$load_start" -a -n "$$load_end" || { echo "FAIL the workload run printed no load window"; exit 1; }; \
	echo "load window $$load_start to $$load_end ns"; \
	load_from=$$(awk "BEGIN {print int($$load_start * 1000)}"); \
	$(call stage_power_run,$(STAGE_POWER_DIR),$(STAGE_POWER_ARGS) +stop_ns=$$load_end \
	  $(call activity,$(STAGE_POWER_DIR)/load.saif,$(STAGE_POWER_SCOPE),$$load_from)) > $(STAGE_POWER_DIR)/load.log 2>&1 \
	  || { tail -20 $(STAGE_POWER_DIR)/load.log; echo "FAIL the activity run failed on the $(STAGE) netlist"; exit 1; }; \
	grep -q '^window ends at' $(STAGE_POWER_DIR)/load.log && test -s $(STAGE_POWER_DIR)/load.saif \
	  || { echo "FAIL the activity run did not reach the end of the load window"; exit 1; }; \
	$(call stage_power_session,$(STAGE_POWER_DIR),power) > $(STAGE_POWER_DIR)/power.log 2>&1 \
	  || { grep -E '^(FIGURE|FAIL)' $(STAGE_POWER_DIR)/power.log; tail -5 $(STAGE_POWER_DIR)/power.log; exit 1; }; \
	grep -E '^FIGURE' $(STAGE_POWER_DIR)/power.log | tee $(STAGE_POWER_DIR)/figures.txt; \
	echo "FIGURE stage_power_seconds $$(( $$(date +%s) - start ))" | tee -a $(STAGE_POWER_DIR)/figures.txt

# The spoiled activity file names the bench's instance of the block wrongly,
# so no pin of the stage takes activity from it. It is made from the load
# window of a finished stage-power run in the same folder.
STAGE_POWER_SPOILED := $(STAGE_POWER_DIR)/spoiled

stage-power-spoiled:
	@test -s $(STAGE_POWER_DIR)/load.saif || { echo "FAIL $(STAGE_POWER_DIR)/load.saif is missing, so run stage-power first"; exit 1; }
	@mkdir -p $(STAGE_POWER_SPOILED)
	sed -f tests/cases/stage_power_scope.sed $(STAGE_POWER_DIR)/load.saif > $(STAGE_POWER_SPOILED)/load.saif
	@if cmp -s $(STAGE_POWER_DIR)/load.saif $(STAGE_POWER_SPOILED)/load.saif; then echo "FAIL the spoil changed nothing"; exit 1; fi
	$(call expect_failure,$(call stage_power_session,$(STAGE_POWER_SPOILED),power),$(STAGE_POWER_SPOILED).log,stage-power)
	@grep -q '^FAIL no pin of $(STAGE) took activity' $(STAGE_POWER_SPOILED).log \
	  || { echo "FAIL the spoiled run did not fail on its activity"; exit 1; }
