SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place stitch spares detail report timing cts-trial picture \
        check-floorplan check-floorplan-spoiled early ci-flow clean FORCE \
        netlist equiv column-synth ci versions

DESIGN := txpc
BUILD_DIR ?= build/$(DESIGN)
B := $(BUILD_DIR)
THREADS := 8
export BUILD_DIR FLOW_HOME

include tools/tools.mk

RTL_SOURCES ?= $(filter rtl/txpc_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/txpc_pkg.sv rtl/txpc_column.sv,$(wildcard rtl/*.sv))
SDC_FILE ?= constraints/txpc_func.sdc
export SDC_FILE
# Mode files are CONSTRAINTS_func.sdc and CONSTRAINTS_shift.sdc.
CONSTRAINTS ?= constraints/$(DESIGN)

# SYNTHESIS SETTINGS
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS := RVT LVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The SLVT sequential library is read only for the root clock gates, which the
# RTL instantiates in SLVT. Every other SLVT cell is barred.
SYNTH_MACRO_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
# Flops without a scan twin, latches and the spare gate strengths stay out,
# so that every flop can be swapped after the floorplan.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *_ASAP7_75t_SL
SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_R

all: ci-flow

# CONTENT STAMPS
# A stage reruns only when the sum over its inputs changes. The stamp file
# keeps its date when the sum is the same, so make leaves the stage alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The Makefile itself is left out of the sums: the settings that a stage
# reads are in flow/, and the thread count is summed with each stage.
FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/tools.mk $(SDC_FILE) $(FLOW_OVERLAY) $(FLOW_WRAPPER)

# DERIVATIVES
# A derivative can replace a stage's script (STAGE_SCRIPT_stage) and add its
# own settings after 1.1's (FLOW_OVERLAY), which its wrapper script reads
# whenever a script sources flow/settings.tcl. run_tcl SESSION, SCRIPT.
FLOW_OVERLAY ?=
COLUMN_FLOW_OVERLAY ?=
FLOW_WRAPPER ?=
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(1).tcl)
run_tcl = $(if $(FLOW_WRAPPER),FLOW_SCRIPT=$(2) FLOW_OVERLAY=$(FLOW_OVERLAY) COLUMN_FLOW_OVERLAY=$(COLUMN_FLOW_OVERLAY) $(1) $(FLOW_WRAPPER),$(1) $(2))

# SYNTHESIS
$(B)/synth.sum: $(RTL_SOURCES) $(SYNTH_SCRIPT) $(SDC_FILE) Makefile FORCE
	$(call stamp,$(RTL_SOURCES) $(SYNTH_SCRIPT) $(SDC_FILE),$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE))

$(B)/synth.v: $(B)/synth.sum
	@mkdir -p $(B)/logs
	@test -n "$(RTL_SOURCES)" || { echo "no RTL sources"; exit 1; }
	start=$$(date +%s); \
	SYNTH_OUT_DIR=$(B) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_SDC=$(SDC_FILE) \
	SYNTH_SOURCES="$(RTL_SOURCES)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE="$(SYNTH_CLOCK_GATE)" \
	$(SYNTHESIS) > $(B)/logs/synth.log 2>&1 || { tail -30 $(B)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" >> $(B)/stage_times.txt

# LAYOUT STAGES
floorplan_INPUTS := $(B)/synth.v
pdn_INPUTS := $(B)/floorplan.odb
scan_swap_INPUTS := $(B)/pdn.odb
place_INPUTS := $(B)/scan_swap.odb
scan_stitch_INPUTS := $(B)/place.odb
spares_INPUTS := $(B)/scan_stitch.odb
detail_place_INPUTS := $(B)/spares.odb
LAYOUT_STAGES := floorplan pdn scan_swap place scan_stitch spares detail_place

define layout_stage
$(B)/$(1).sum: $$($(1)_INPUTS) $(call stage_script,$(1)) $(FLOW_COMMON) FORCE
	$$(call stamp,$$($(1)_INPUTS) $(call stage_script,$(1)) $(FLOW_COMMON),$(THREADS))

$(B)/$(1).odb: $(B)/$(1).sum
	@mkdir -p $(B)/logs
	start=$$$$(date +%s); \
	$$(call run_tcl,$$(LAYOUT),$(call stage_script,$(1))) > $(B)/logs/$(1).log 2>&1 || { tail -30 $(B)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(B)/stage_times.txt
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
scan: $(B)/scan_swap.odb
place: $(B)/place.odb
stitch: $(B)/scan_stitch.odb
spares: $(B)/spares.odb
detail: $(B)/detail_place.odb

# REPORTS
$(B)/report.sum: $(B)/detail_place.odb flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(B)/detail_place.odb flow/report.tcl $(FLOW_COMMON),)

$(B)/placed_timing.rpt: $(B)/report.sum
	$(call run_tcl,$(LAYOUT),flow/report.tcl) > $(B)/logs/report.log 2>&1 || { tail -30 $(B)/logs/report.log; exit 1; }
	@if grep -E '$(UNMATCHED_PATTERN)' $(B)/logs/report.log; then \
	  echo "constraints name objects that do not exist"; rm -f $@; exit 1; fi

report timing: $(B)/placed_timing.rpt
	@sed -n '/^WNS/,/^TNS/p' $<

cts-trial: $(B)/detail_place.odb
	$(LAYOUT) flow/cts_trial.tcl 2>&1 | tee $(B)/logs/cts_trial.log

# CHECKS
check-floorplan: $(B)/placed.def
	$(call run_tcl,openroad -no_init -no_splash -exit,scripts/check_floorplan.tcl) 2>&1 | tee $(B)/logs/check_floorplan.log

# The spoiled case turns one bank and moves one north pin, and must fail.
check-floorplan-spoiled: $(B)/placed.def
	if CHECK_SPOIL=tests/cases/floorplan_spoiled.tcl $(call run_tcl,openroad -no_init -no_splash -exit,scripts/check_floorplan.tcl) \
	    > $(B)/logs/check_floorplan_spoiled.log 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else grep FAIL $(B)/logs/check_floorplan_spoiled.log; fi

$(B)/placed.def: $(B)/detail_place.odb
	cp $(B)/detail_place.def $@

picture: doc/txpc_layout.png
doc/txpc_layout.png: $(B)/final.def flow/picture.py
	QT_QPA_PLATFORM=offscreen python3 flow/picture.py $(B)/final.def $@

ci-flow: $(B)/placed_timing.rpt $(B)/placed.def
	$(MAKE) check-floorplan check-floorplan-spoiled
	@cat $(B)/stage_times.txt

# EQUIVALENCE
# The netlist of the last placed stage is proved against the RTL, with the
# SRAMs as black boxes and scan held off.
EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_128x64.lib
EQUIV_MACROS := fakeram_256x64 fakeram7_128x64
EQUIV_THREADS := 4
EQUIV_WALL_S := 1200

$(B)/detail_place.v: $(B)/detail_place.odb scripts/write_netlist.tcl
	$(call run_tcl,$(LAYOUT),scripts/write_netlist.tcl) > $(B)/logs/write_netlist.log 2>&1 || { tail -30 $(B)/logs/write_netlist.log; exit 1; }
	test -s $@

netlist: $(B)/detail_place.v

equiv: $(B)/detail_place.v $(B)/synth.v
	EQUIV_DIR=$(B)/equiv EQUIV_TOP=$(DESIGN) EQUIV_NETLIST=$(B)/detail_place.v \
	EQUIV_STAGES=$(B)/synth_stages EQUIV_SOURCES="$(RTL_SOURCES)" EQUIV_LIBS="$(EQUIV_LIBS)" \
	EQUIV_BOXES="$(EQUIV_MACROS)" EQUIV_REMOVE_PORTS=n_scan_out EQUIV_CLOCKS="clk pclk" \
	EQUIV_CONSTANTS="s_scan_en=0" EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	$(EQUIVALENCE)

# COLUMN
# The column is a frame around four hardened copies, so txpc stays a black box.
COLUMN := txpc_column
COLUMN_DIR ?= build/$(COLUMN)
COLUMN_SOURCES := rtl/txpc_pkg.sv rtl/txpc.sv rtl/txpc_column.sv
COLUMN_SDC ?= constraints/txpc_column_func.sdc
COLUMN_CONSTRAINTS ?= constraints/$(COLUMN)

$(COLUMN_DIR)/synth.v: $(COLUMN_SOURCES) $(COLUMN_SDC) tools/synth_column.tcl tools/tools.mk
	@mkdir -p $(@D)/logs
	SYNTH_OUT_DIR=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(COLUMN) SYNTH_BLACKBOX=$(DESIGN) \
	SYNTH_SDC=$(COLUMN_SDC) SYNTH_SOURCES="$(COLUMN_SOURCES)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(COLUMN_SYNTHESIS) > $(@D)/logs/synth.log 2>&1 || { tail -30 $(@D)/logs/synth.log; exit 1; }

column-synth: $(COLUMN_DIR)/synth.v

# CI
CI_DIR := build/ci

# Both levels are judged even when the first fails.
EARLY_LEVELS ?= $(DESIGN) $(COLUMN)
early: $(B)/placed.def $(COLUMN_DIR)/synth.v
	status=0; \
	signoff run signoff/$(word 1,$(EARLY_LEVELS)).toml --early $(B)/placed.def --out $(CI_DIR)/early_$(word 1,$(EARLY_LEVELS)) || status=1; \
	signoff run signoff/$(word 2,$(EARLY_LEVELS)).toml --early $(COLUMN_DIR)/synth.v --out $(CI_DIR)/early_$(word 2,$(EARLY_LEVELS)) || status=1; \
	exit $$status

ci:
	@CI_DIR=$(CI_DIR) MAKE="$(MAKE)" bash scripts/ci.sh

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(B)

FORCE:

# CLOCK TREE, ROUTING AND HAND-OFF
.PHONY: cts route fill final gds views layout
cts_INPUTS := $(B)/detail_place.odb flow/corners.tcl flow/figures.tcl
global_route_INPUTS := $(B)/cts.odb flow/corners.tcl flow/figures.tcl
detail_route_INPUTS := $(B)/global_route.odb flow/corners.tcl flow/figures.tcl
fill_INPUTS := $(B)/detail_route.odb flow/corners.tcl flow/figures.tcl
final_INPUTS := $(B)/fill.odb flow/corners.tcl flow/figures.tcl
ROUTE_STAGES := cts global_route detail_route fill final
$(foreach stage,$(ROUTE_STAGES),$(eval $(call layout_stage,$(stage))))

cts: $(B)/cts.odb
route: $(B)/detail_route.odb
fill: $(B)/fill.odb
final: $(B)/final.odb

$(B)/final.gds: $(B)/final.odb flow/gds.py
	start=$$(date +%s); \
	klayout -zz -rd def_file=$(B)/final.def -rd gds_file=$@ -rd top=$(DESIGN) -r flow/gds.py \
	  > $(B)/logs/gds.log 2>&1 || { tail -30 $(B)/logs/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" >> $(B)/stage_times.txt

gds: $(B)/final.gds

# Each corner's views come from a session of their own. The LEF is written
# with the slow one.
VIEW_CORNERS := SS TT FF
VIEW_TIMER_SETUP := tools/views_timer.tcl
define view_corner
$(B)/views/$(DESIGN)_$(1).lib: $(B)/final.odb flow/views.tcl $(VIEW_TIMER_SETUP) $(FLOW_COMMON)
	@mkdir -p $(B)/views $(B)/logs
	VIEW_CORNER=$(1) VIEW_TIMER_SETUP=$(VIEW_TIMER_SETUP) $$(call run_tcl,$$(LAYOUT),flow/views.tcl) \
	  > $(B)/logs/views_$(1).log 2>&1 || { tail -30 $(B)/logs/views_$(1).log; exit 1; }
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(corner))))
$(B)/views/$(DESIGN).lef: $(B)/views/$(DESIGN)_SS.lib

VIEW_FILES := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(DESIGN)_pins.csv $(DESIGN)_spares.csv \
  $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
views: $(addprefix $(B)/views/,$(VIEW_FILES))

# The spare list is written again from the routed block, so that a
# metal-only change reads the final places.
$(B)/views/$(DESIGN)_spares.csv: $(B)/final.def flow/spare_list.py
	@mkdir -p $(@D)
	python3 flow/spare_list.py $< $@

# COMMITTED VIEWS
# views/ holds the small views of the signed-off layout, and sign-off finds
# them equal to the ones just built ([[rebuilt]] in signoff/txpc.toml). GDS,
# netlist and parasitics are not committed.
.PHONY: update-views
update-views: views
	cp $(addprefix $(B)/views/,$(VIEW_FILES)) views/

layout: gds views
	@for stage in $(ROUTE_STAGES); do echo "[$$stage]"; cat $(B)/$$stage.figures; done | tee $(B)/figures.txt

# OWN CHECKS
# Each check prints its FIGURE lines and a PASS or FAIL line against the
# specification's limit, and each spoiled variant must fail.
include tools/checks.mk

.PHONY: checks checks-spoiled check-reset check-reset-rtl check-reset-synth check-reset-final \
        check-reset-spoiled check-scan check-scan-spoiled check-slvt check-slvt-spoiled \
        check-clock check-clock-spoiled check-power check-power-spoiled check-views check-views-spoiled \
        check-lef check-lef-spoiled check-spares check-spares-spoiled check-revision-metal check-revision-metal-spoiled

CK := build/checks
CHECK_CELLS := $(CK)/cells.v
CHECK_MACROS := sim/fakeram_256x64.v sim/fakeram7_128x64.v
CHECK_SYNTH_NETLIST ?= $(B)/synth.v
CHECK_FINAL_NETLIST ?= $(B)/final.v
CHECK_FINAL_SPEF ?= $(B)/final.spef
CHECK_SCAN_DB ?= $(B)/detail_place.odb
CHECK_SLVT_DEF ?= $(B)/final.def
CHECK_CLOCK_DEF ?= $(B)/final.def
CHECK_CLOCK_SPEF ?= $(CHECK_FINAL_SPEF)
CHECK_POWER_NETLIST ?= $(CHECK_FINAL_NETLIST)
CHECK_POWER_SPEF ?= $(CHECK_FINAL_SPEF)
CHECK_POWER_DIR ?= $(CK)/power
CHECK_VIEW_DIR ?= $(B)/views

# The netlist simulations of the own checks run this bench and design file.
# Release 1.2 points them at the patched tree, whose cases lie elsewhere.
CHECK_BENCH ?= tb/txpc_tb.sv
CHECK_DESIGN ?= designs/txpc.json
CHECK_BENCH_CASES ?=
# Plusargs that every netlist run of the bench takes, such as a clock period
CHECK_BENCH_ARGS ?=
CHECK_BENCH_DEFINES = $(if $(CHECK_BENCH_CASES),TXPC_CASES='"$(CHECK_BENCH_CASES)"')

# Core period of the checks that bound the crossings by it
CHECK_PERIOD_PS ?= 888.9

# Per copy, from the plan's split of the specification's 350 ps and 80 ps
CLOCK_INSERTION_PS := 295
CLOCK_SKEW_PS := 60

checks: check-reset check-scan check-slvt check-clock check-power check-views check-lef check-spares check-handoff-sdc \
  check-gates mutant-proof check-revision-metal
checks-spoiled: check-reset-spoiled check-scan-spoiled check-slvt-spoiled check-clock-spoiled check-power-spoiled \
  check-views-spoiled check-lef-spoiled check-spares-spoiled check-handoff-sdc-spoiled \
  check-gates-spoiled mutant-proof-spoiled check-revision-metal-spoiled integration-figures-spoiled

# A spoiled run must fail, and its FAIL lines are shown.
define expect_failure
	if $(1) > $(2) 2>&1; then echo "$(3) passed a spoiled input"; exit 1; \
	else grep -E '^(FAIL|FATAL)' $(2); fi
endef

$(CHECK_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# RESET, FOUR STATES
RESET_SOURCES := $(CHECK_MACROS) scripts/reset_check_tb.sv

check-reset: check-reset-rtl check-reset-synth check-reset-final

check-reset-rtl: $(CHECK_CELLS)
	@mkdir -p $(CK)
	$(call simulate,reset_check_tb,$(RTL_SOURCES) $(RESET_SOURCES),$(CHECK_CELLS)) 2>&1 | tee $(CK)/reset_rtl.log

check-reset-synth: $(CHECK_CELLS) $(CHECK_SYNTH_NETLIST)
	@mkdir -p $(CK)
	$(call simulate_netlist,reset_check_tb,$(CHECK_SYNTH_NETLIST) $(RESET_SOURCES),$(CHECK_CELLS),GATE_NETLIST) 2>&1 | tee $(CK)/reset_synth.log

check-reset-final: $(CHECK_CELLS) $(CHECK_FINAL_NETLIST)
	@mkdir -p $(CK)
	$(call simulate_netlist,reset_check_tb,$(CHECK_FINAL_NETLIST) $(RESET_SOURCES),$(CHECK_CELLS),GATE_NETLIST) 2>&1 | tee $(CK)/reset_final.log

check-reset-spoiled: $(CHECK_CELLS)
	@mkdir -p $(CK)
	$(call expect_failure,$(call simulate,reset_check_tb,$(RTL_SOURCES) $(RESET_SOURCES),$(CHECK_CELLS),,$$(cat tests/cases/reset_skipped.args)),$(CK)/reset_spoiled.log,check-reset)

# SCAN SHIFT
# The netlist is written from the placed database with the chains walked
# for their inverters. Lengths come from the stitch record.
define scan_netlist
	@mkdir -p $(1)
	CHECK_DIR=$(1) CHECK_DB=$(CHECK_SCAN_DB) CHECK_CHAIN_RECORD=$(dir $(CHECK_SCAN_DB))scan_chains.txt CHECK_SPOIL=$(2) \
	  CHECK_NETLIST=$(1)/txpc_scan.v $(CHECK_LAYOUT) scripts/scan_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	grep '^chain' $(1)/netlist.log
endef
scan_shift = $(call simulate_netlist,scan_shift_tb,$(1)/txpc_scan.v $(CHECK_MACROS) scripts/scan_shift_tb.sv,$(CHECK_CELLS),,+chains=$(1)/chains.txt)

check-scan: $(CHECK_CELLS) $(CHECK_SCAN_DB)
	$(call scan_netlist,$(CK)/scan,)
	$(call scan_shift,$(CK)/scan) 2>&1 | tee $(CK)/scan.log

check-scan-spoiled: $(CHECK_CELLS) $(CHECK_SCAN_DB)
	$(call scan_netlist,$(CK)/scan_spoiled,tests/cases/scan_chain_spoiled.tcl)
	$(call expect_failure,$(call scan_shift,$(CK)/scan_spoiled),$(CK)/scan_spoiled.log,check-scan)

# SLVT SHARE
check-slvt: $(CHECK_SLVT_DEF)
	@mkdir -p $(CK)
	CHECK_DEF=$(CHECK_SLVT_DEF) openroad -no_init -no_splash -exit -threads 2 scripts/check_slvt.tcl 2>&1 | tee $(CK)/slvt.log

check-slvt-spoiled: $(CHECK_SLVT_DEF)
	@mkdir -p $(CK)
	$(call expect_failure,CHECK_DEF=$(CHECK_SLVT_DEF) CHECK_SPOIL=tests/cases/slvt_spoiled.tcl \
	  openroad -no_init -no_splash -exit -threads 2 scripts/check_slvt.tcl,$(CK)/slvt_spoiled.log,check-slvt)

# CLOCK INSERTION AND SKEW AT SS
CLOCK_RUN = CHECK_DEF=$(CHECK_CLOCK_DEF) CHECK_SPEF=$(CHECK_CLOCK_SPEF) CHECK_INSERTION_PS=$(CLOCK_INSERTION_PS) \
  CHECK_SKEW_PS=$(CLOCK_SKEW_PS) openroad -no_init -no_splash -exit -threads 2 scripts/check_clock_tree.tcl

check-clock: $(CHECK_CLOCK_DEF)
	@mkdir -p $(CK)
	$(CLOCK_RUN) 2>&1 | tee $(CK)/clock.log

# The spoil moves a leaf buffer, so its wires are estimated from placement.
check-clock-spoiled: CHECK_CLOCK_SPEF :=
check-clock-spoiled: $(CHECK_CLOCK_DEF)
	@mkdir -p $(CK)
	$(call expect_failure,CHECK_SPOIL=tests/cases/clock_tree_spoiled.tcl $(CLOCK_RUN),$(CK)/clock_spoiled.log,check-clock)

# IDLE AGAINST FULL-LOAD POWER
# One workload run gives the windows, and one run for each window gives its
# activity, from the window's start until the run is stopped at its end.
POWER_SOURCES = $(CHECK_MACROS) $(CHECK_CELLS) $(CHECK_BENCH) scripts/power_window_tb.sv
POWER_SCOPE := power_window_tb.bench.dut

define power_check
	@mkdir -p $(2)
	$(call simulate_netlist,power_window_tb,$(1) $(POWER_SOURCES),,$(CHECK_BENCH_DEFINES),+test=workload +figures $(CHECK_BENCH_ARGS)) > $(2)/windows.log 2>&1 \
	  || { tail -20 $(2)/windows.log; exit 1; }
	grep -q '^BENCH PASS' $(2)/windows.log || { echo "FAIL the workload run does not pass on $(1)"; exit 1; }
	figure() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name {print $$3}' $(2)/windows.log; }; \
	load_start=$$(figure load_start_ns); load_end=$$(figure load_end_ns); \
	idle_start=$$(figure idle_start_ns); idle_end=$$(figure idle_end_ns); \
	test -n "$$load_start" -a -n "$$load_end" -a -n "$$idle_start" -a -n "$$idle_end" \
	  || { echo "FAIL the workload run printed no power windows"; exit 1; }; \
	echo "load window $$load_start to $$load_end ns, idle window $$idle_start to $$idle_end ns"; \
	load_from=$$(awk "BEGIN {print int($$load_start * 1000)}"); \
	idle_from=$$(awk "BEGIN {print int($$idle_start * 1000)}"); \
	$(call simulate_netlist,power_window_tb,$(1) $(POWER_SOURCES),,$(CHECK_BENCH_DEFINES),+test=workload $(CHECK_BENCH_ARGS) +stop_ns=$$load_end \
	  $(call activity,$(2)/load.saif,$(POWER_SCOPE),$$load_from)) > $(2)/load.log 2>&1; \
	$(call simulate_netlist,power_window_tb,$(1) $(POWER_SOURCES),,$(CHECK_BENCH_DEFINES),+test=workload $(CHECK_BENCH_ARGS) +stop_ns=$$idle_end \
	  $(call activity,$(2)/idle.saif,$(POWER_SCOPE),$$idle_from)) > $(2)/idle.log 2>&1
	CHECK_NETLIST=$(1) CHECK_SPEF=$(CHECK_POWER_SPEF) CHECK_SCOPE=$(subst .,/,$(POWER_SCOPE)) \
	  CHECK_LOAD_SAIF=$(2)/load.saif CHECK_IDLE_SAIF=$(2)/idle.saif \
	  sta -no_init -no_splash -exit -threads 2 scripts/check_idle_power.tcl > $(2)/power.log 2>&1 \
	  || { grep -E '^(FIGURE|FAIL|ESTIMATE|Annotated)' $(2)/power.log; exit 1; }
	grep -E '^(FIGURE|PASS|ESTIMATE|Annotated)' $(2)/power.log
endef

check-power: $(CHECK_CELLS) $(CHECK_POWER_NETLIST)
	$(call power_check,$(CHECK_POWER_NETLIST),$(CHECK_POWER_DIR))

# The spoiled netlist holds the five root clock gates open.
$(CK)/power_spoiled/txpc_gates_open.v: $(CHECK_POWER_NETLIST) tests/cases/clock_gates_open.sed
	@mkdir -p $(@D)
	sed -f tests/cases/clock_gates_open.sed $< > $@

check-power-spoiled: $(CHECK_CELLS) $(CK)/power_spoiled/txpc_gates_open.v
	$(call expect_failure,$(MAKE) --no-print-directory check-power CHECK_POWER_NETLIST=$(CK)/power_spoiled/txpc_gates_open.v \
	  CHECK_POWER_DIR=$(CK)/power_spoiled,$(CK)/power_spoiled.log,check-power)

# LIBERTY VIEWS AGAINST FLAT TIMING
check-views:
	@mkdir -p $(CK)/views
	python3 scripts/check_views.py $(CHECK_VIEW_DIR) $(CHECK_FINAL_NETLIST) $(CHECK_FINAL_SPEF) $(CK)/views 2>&1 | tee $(CK)/views.log

# The spoiled view has 30 ps more setup on in_valid at SS.
check-views-spoiled:
	@mkdir -p $(CK)/views_spoiled
	python3 tests/cases/views_spoiled.py $(CHECK_VIEW_DIR) $(CK)/views_spoiled/lib
	$(call expect_failure,python3 scripts/check_views.py $(CK)/views_spoiled/lib $(CHECK_FINAL_NETLIST) \
	  $(CHECK_FINAL_SPEF) $(CK)/views_spoiled/work,$(CK)/views_spoiled.log,check-views)

# LEF ABSTRACT WITHIN THE OUTLINE
CHECK_LEF ?= $(CHECK_VIEW_DIR)/$(DESIGN).lef
CHECK_GDS ?= $(B)/final.gds

check-lef:
	@mkdir -p $(CK)
	python3 scripts/check_lef.py $(CHECK_LEF) $(CHECK_GDS) 2>&1 | tee $(CK)/lef.log

# The spoiled abstract moves in_valid off the west edge, leaves the south
# 0.5 um of M3 unobstructed and pushes the M7 obstruction past the south edge.
# The spoiled layout, read with the good abstract, has one M7 strap 9 nm past
# the north edge and a label past the south edge.
check-lef-spoiled:
	@mkdir -p $(CK)/lef_spoiled
	sed -f tests/cases/lef_spoiled.sed $(CHECK_LEF) > $(CK)/lef_spoiled/$(DESIGN).lef
	$(call expect_failure,python3 scripts/check_lef.py $(CK)/lef_spoiled/$(DESIGN).lef $(CHECK_GDS),$(CK)/lef_spoiled.log,check-lef)
	python3 tests/cases/gds_spoiled.py $(CHECK_GDS) $(CK)/lef_spoiled/final.gds
	$(call expect_failure,python3 scripts/check_lef.py $(CHECK_LEF) $(CK)/lef_spoiled/final.gds,$(CK)/lef_spoiled_gds.log,check-lef)
	grep -q 'GDS layer 70/0 (M7)' $(CK)/lef_spoiled_gds.log
	grep -q 'GDS layer 19/251 (M1.PIN)' $(CK)/lef_spoiled_gds.log

# SPARE CELLS WITHIN REACH
CHECK_SPARES_DEF ?= $(B)/final.def

check-spares: $(CHECK_SPARES_DEF)
	@mkdir -p $(CK)
	python3 scripts/check_spares.py $(CHECK_SPARES_DEF) 2>&1 | tee $(CK)/spares.log

# The spoiled fabric lacks group 18, which stands in open rows above the banks.
check-spares-spoiled: $(CHECK_SPARES_DEF)
	@mkdir -p $(CK)
	$(call expect_failure,python3 scripts/check_spares.py $(CHECK_SPARES_DEF) --drop-group 18,$(CK)/spares_spoiled.log,check-spares)

# REVISION AS A METAL CHANGE
# A copy of the routed netlist has every REVISION bit moved to the tie of the
# other polarity, to the bit's spare tie where the layout has one and by a
# swap of the tie's master where it has none. Every load pin that synthesis
# gave a bit must follow the move, the copy must read the new value in the
# register run, and the unchanged netlist the release value. The reference
# is not made here, so that a stale synthesis never pairs with this layout.
REVISION_VALUE := 0101
REVISION_MOVED := FEFE
REVISION_PARTNER := revision_tie_partner_
REVISION_TIES := $(shell awk '$$2 == "revision_tie_pattern" {gsub(/[{}]/, "", $$3); print $$3}' flow/settings.tcl)
REVISION_BITS := $(shell awk '$$2 == "revision_tie_count" {print $$3}' flow/settings.tcl)
REVISION_RUN := python3 -c "import json; print(next(run for run in json.load(open('$(CHECK_DESIGN)'))['bench']['plusargs'] \
  if run.split()[0] == '+test=registers'))"
CHECK_REVISION_NETLIST ?= $(CHECK_FINAL_NETLIST)
CHECK_REVISION_REFERENCE ?= $(CHECK_SYNTH_NETLIST)
CHECK_REVISION_DIR ?= $(CK)/revision

# revision_read NAME, NETLIST, VALUE: the register run expecting VALUE
define revision_read
log=$(CHECK_REVISION_DIR)/$(1).log; \
if $(call simulate_netlist,txpc_tb,$(2) $(CHECK_MACROS) $(CHECK_BENCH),$(CHECK_CELLS),$(CHECK_BENCH_DEFINES),$$run +revision=$(3)) > $$log 2>&1 \
    && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
  echo "FIGURE revision_read_$(1) 0x$(3)"; echo "PASS $(1) netlist reads 0x$(3)"; \
else \
  value=$$(grep -m 1 -o 'REVISION reads [0-9a-fxz]*' $$log | awk '{print "0x" toupper($$3)}' || true); \
  echo "FIGURE revision_read_$(1) $${value:-none}"; \
  echo "FAIL $(1) netlist: $$(grep -m 1 -E 'BENCH FAIL|[Ee]rror' $$log || tail -1 $$log)"; status=1; \
fi
endef

check-revision-metal: $(CHECK_CELLS)
	@mkdir -p $(CHECK_REVISION_DIR)
	@for file in $(CHECK_REVISION_NETLIST) $(CHECK_REVISION_REFERENCE); do \
	  test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done
	@rm -f $(CHECK_REVISION_DIR)/txpc_moved.v
	@status=0; \
	python3 scripts/revision_metal.py --netlist $(CHECK_REVISION_NETLIST) --reference $(CHECK_REVISION_REFERENCE) \
	  --cells $(CHECK_CELLS) $(CHECK_MACROS) --value $(REVISION_VALUE) --pattern '$(REVISION_TIES)' --bits $(REVISION_BITS) \
	  --partner-prefix $(REVISION_PARTNER) --out $(CHECK_REVISION_DIR)/txpc_moved.v \
	  > $(CHECK_REVISION_DIR)/move.log 2>&1 || status=1; \
	grep -E '^(FIGURE|NOTE|PASS|FAIL)' $(CHECK_REVISION_DIR)/move.log || { tail -5 $(CHECK_REVISION_DIR)/move.log; status=1; }; \
	test -s $(CHECK_REVISION_DIR)/txpc_moved.v || { echo "FAIL no moved netlist was written"; exit 1; }; \
	run=$$($(REVISION_RUN)) || { echo "FAIL no register run in $(CHECK_DESIGN)"; exit 1; }; \
	$(call revision_read,release,$(CHECK_REVISION_NETLIST),$(REVISION_VALUE)); \
	$(call revision_read,moved,$(CHECK_REVISION_DIR)/txpc_moved.v,$(REVISION_MOVED)); \
	if [ $$status = 0 ]; then echo "PASS REVISION 0x$(REVISION_VALUE) to 0x$(REVISION_MOVED) moves every load and reads back"; \
	else echo "FAIL REVISION 0x$(REVISION_VALUE) to 0x$(REVISION_MOVED) is not a clean change of the tie nets"; exit 1; fi

# The spoiled netlist gives one load pin of a revision net a tie of its own.
check-revision-metal-spoiled: $(CHECK_CELLS)
	@mkdir -p $(CK)/revision_spoiled
	python3 tests/cases/revision_split_tie.py $(CHECK_REVISION_NETLIST) $(CK)/revision_spoiled/txpc_split_tie.v '$(REVISION_TIES)'
	$(call expect_failure,$(MAKE) --no-print-directory check-revision-metal \
	  CHECK_REVISION_NETLIST=$(CK)/revision_spoiled/txpc_split_tie.v CHECK_REVISION_DIR=$(CK)/revision_spoiled,\
	  $(CK)/revision_spoiled.log,check-revision-metal)

# COLUMN CHECKS
# The column is checked flat, on its final netlist and parasitics with the
# block's in each copy. These targets only read both levels' final files,
# so that a check never starts a layout run, and a missing file fails.
.PHONY: checks-column checks-column-spoiled check-column-reset check-column-reset-spoiled \
        check-column-scan check-column-scan-spoiled check-column-clock check-column-clock-spoiled \
        column-abutment column-abutment-spoiled

CKC := $(CK)/column
COLUMN_RESET_FILES := $(B)/final.v $(COLUMN_DIR)/final.v
COLUMN_SCAN_FILES := $(B)/final.odb $(B)/final.v $(B)/scan_chains.txt $(COLUMN_DIR)/final.odb
COLUMN_CLOCK_FILES := $(B)/final.v $(B)/final.spef $(COLUMN_DIR)/final.v $(COLUMN_DIR)/final.spef

define need_files
	@mkdir -p $(CKC)
	@for file in $(1); do test -s $$file || { echo "FAIL $$file is missing"; exit 1; }; done
endef

checks-column: check-column-reset check-column-scan check-column-clock column-abutment
checks-column-spoiled: check-column-reset-spoiled check-column-scan-spoiled check-column-clock-spoiled \
  flat-timing-spoiled column-abutment-spoiled

# ABUTMENT
# Every shape of one copy that meets a shape of the next copy at their seam
# must be on the same column net. The spoiled column has copy 2 one row south.
ABUTMENT_FILES := $(B)/final.def $(COLUMN_DIR)/final.def
ABUTMENT_CHECK = openroad -python -no_splash -exit scripts/check_abutment.py

column-abutment:
	$(call need_files,$(ABUTMENT_FILES))
	$(ABUTMENT_CHECK) $(ABUTMENT_FILES) 2>&1 | grep -v '^\[INFO' | tee $(CKC)/abutment.log

column-abutment-spoiled:
	$(call need_files,$(ABUTMENT_FILES))
	@mkdir -p $(CKC)/abutment_spoiled
	python3 tests/cases/column_shifted.py $(COLUMN_DIR)/final.def $(CKC)/abutment_spoiled/final.def
	$(call expect_failure,$(ABUTMENT_CHECK) $(B)/final.def $(CKC)/abutment_spoiled/final.def,$(CKC)/abutment_spoiled.log,column-abutment)
	grep -q 'meets VSS\|meets VDD' $(CKC)/abutment_spoiled.log

# COLUMN RESET, FOUR STATES
column_reset = $(call simulate_netlist,reset_check_tb,$(1) $(B)/final.v $(RESET_SOURCES),$(CHECK_CELLS),COLUMN)

check-column-reset: $(CHECK_CELLS)
	$(call need_files,$(COLUMN_RESET_FILES))
	$(call column_reset,$(COLUMN_DIR)/final.v) 2>&1 | tee $(CKC)/reset.log

# The spoiled column leaves both reset pins of copy 3 open.
check-column-reset-spoiled: $(CHECK_CELLS)
	$(call need_files,$(COLUMN_RESET_FILES))
	sed -f tests/cases/column_reset_open.sed $(COLUMN_DIR)/final.v > $(CKC)/txpc_column_reset_open.v
	$(call expect_failure,$(call column_reset,$(CKC)/txpc_column_reset_open.v),$(CKC)/reset_spoiled.log,check-column-reset)

# COLUMN SCAN SHIFT
# The copy's chains are walked on the block's final database. The column's
# walk passes each copy as one stage and writes the netlist that is shifted.
define column_scan_netlist
	@mkdir -p $(1)/copy
	CHECK_DIR=$(1)/copy CHECK_DB=$(B)/final.odb CHECK_CHAIN_RECORD=$(B)/scan_chains.txt \
	  $(CHECK_LAYOUT) scripts/scan_netlist.tcl > $(1)/copy/netlist.log 2>&1 || { tail -20 $(1)/copy/netlist.log; exit 1; }
	CHECK_DIR=$(1) CHECK_DB=$(COLUMN_DIR)/final.odb CHECK_COPY_CHAINS=$(1)/copy/chains.txt \
	  CHECK_NETLIST=$(1)/txpc_column_scan.v CHECK_SPOIL=$(2) \
	  $(CHECK_LAYOUT) scripts/scan_netlist.tcl > $(1)/netlist.log 2>&1 || { tail -20 $(1)/netlist.log; exit 1; }
	grep '^chain' $(1)/netlist.log
endef
column_scan_shift = $(call simulate_netlist,scan_shift_tb,$(1)/txpc_column_scan.v $(B)/final.v $(CHECK_MACROS) \
  scripts/scan_shift_tb.sv,$(CHECK_CELLS),COLUMN,+chains=$(1)/chains.txt)

check-column-scan: $(CHECK_CELLS)
	$(call need_files,$(COLUMN_SCAN_FILES))
	$(call column_scan_netlist,$(CKC)/scan,)
	$(call column_scan_shift,$(CKC)/scan) 2>&1 | tee $(CKC)/scan.log

# The spoiled column crosses chains 3 and 4 between copies 1 and 2.
check-column-scan-spoiled: $(CHECK_CELLS)
	$(call need_files,$(COLUMN_SCAN_FILES))
	$(call column_scan_netlist,$(CKC)/scan_spoiled,tests/cases/column_scan_spoiled.tcl)
	$(call expect_failure,$(call column_scan_shift,$(CKC)/scan_spoiled),$(CKC)/scan_spoiled.log,check-column-scan)

# COLUMN CLOCK INSERTION AND SKEW AT SS
COLUMN_CLOCK_RUN = CHECK_COLUMN_DIR=$(COLUMN_DIR) CHECK_BLOCK_DIR=$(B) CHECK_INSERTION_PS=350 CHECK_SKEW_PS=80 CHECK_COLUMN_SDC=$(COLUMN_SDC) \
  $(CHECK_LAYOUT) scripts/check_clock_tree.tcl

check-column-clock:
	$(call need_files,$(COLUMN_CLOCK_FILES))
	$(COLUMN_CLOCK_RUN) 2>&1 | tee $(CKC)/clock.log

# The spoil sets 80 ps on the wire from the column's trunk to copy 3.
check-column-clock-spoiled:
	$(call need_files,$(COLUMN_CLOCK_FILES))
	$(call expect_failure,CHECK_SPOIL=tests/cases/column_clock_spoiled.tcl $(COLUMN_CLOCK_RUN),$(CKC)/clock_spoiled.log,check-column-clock)

# INTEGRATION FIGURES
# Clock, scan enable, reset, chain and hop figures of the routed block for
# doc/integration.rst, one timer session a corner. Like the column checks it
# only reads the block's final files, and a missing figure fails.
.PHONY: integration-figures
INTEGRATION_DIR ?= $(B)/integration
INTEGRATION_DB ?= $(B)/final.odb
INTEGRATION_SPEF ?= $(B)/final.spef
INTEGRATION_CORNERS := SS TT FF

integration-figures:
	@mkdir -p $(INTEGRATION_DIR)
	@status=0; \
	for corner in $(INTEGRATION_CORNERS); do \
	  FIGURES_CORNER=$$corner FIGURES_DB=$(INTEGRATION_DB) FIGURES_SPEF=$(INTEGRATION_SPEF) \
	    $(CHECK_LAYOUT) scripts/integration_figures.tcl > $(INTEGRATION_DIR)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL)' $(INTEGRATION_DIR)/$$corner.log || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "PASS integration figures"; else echo "FAIL integration figures"; exit 1; fi

# The spoiled case puts one leaf of the scan enable tree on the weakest
# buffer, whose transition must break the limit at SS.
.PHONY: integration-figures-spoiled
integration-figures-spoiled:
	@mkdir -p $(INTEGRATION_DIR)
	$(call expect_failure,FIGURES_CORNER=SS FIGURES_DB=$(INTEGRATION_DB) FIGURES_SPEF=$(INTEGRATION_SPEF) \
	  FIGURES_SPOIL=tests/cases/scan_enable_spoiled.tcl $(CHECK_LAYOUT) scripts/integration_figures.tcl,$(INTEGRATION_DIR)/SS_spoiled.log,integration-figures)

# COLUMN LAYOUT
# The column places four routed copies of the block and builds its frame,
# grid and clock trunks around them. Its stages read the block's views, so a
# new block layout reruns them.
.PHONY: column-layout column-floorplan column-pdn column-place column-cts column-route column-fill column-final \
        column-gds column-bumps flat-timing
COLUMN_BUILD_DIR := $(COLUMN_DIR)
CB := $(COLUMN_BUILD_DIR)
COLUMN_BLOCK_DIR ?= $(B)
export COLUMN_BUILD_DIR COLUMN_BLOCK_DIR

# The block's hand-off files are hashed, not made, so that a column run never
# starts a block run of its own.
COLUMN_BLOCK_FILES := $(addprefix $(COLUMN_BLOCK_DIR)/,views/$(DESIGN).lef views/$(DESIGN)_SS.lib \
  views/$(DESIGN)_TT.lib views/$(DESIGN)_FF.lib final.gds final.v final.spef)
$(CB)/block.sum: FORCE
	$(call stamp,$(COLUMN_BLOCK_FILES),)

COLUMN_FLOW_COMMON := flow/column_settings.tcl flow/column_libraries.tcl tools/tools.mk \
  $(COLUMN_SDC) $(CB)/block.sum $(COLUMN_FLOW_OVERLAY) $(FLOW_WRAPPER)

column_floorplan_INPUTS := $(CB)/synth.v
column_pdn_INPUTS := $(CB)/floorplan.odb
column_place_INPUTS := $(CB)/pdn.odb
column_cts_INPUTS := $(CB)/place.odb
column_route_INPUTS := $(CB)/cts.odb
column_fill_INPUTS := $(CB)/route.odb
column_final_INPUTS := $(CB)/fill.odb
COLUMN_STAGES := floorplan pdn place cts route fill final

define column_stage
$(CB)/$(1).sum: $$(column_$(1)_INPUTS) $(call stage_script,column_$(1)) $(COLUMN_FLOW_COMMON) FORCE
	$$(call stamp,$$(column_$(1)_INPUTS) $(call stage_script,column_$(1)) $(COLUMN_FLOW_COMMON),$(THREADS))

$(CB)/$(1).odb: $(CB)/$(1).sum
	@mkdir -p $(CB)/logs
	start=$$$$(date +%s); \
	$$(call run_tcl,$$(LAYOUT),$(call stage_script,column_$(1))) > $(CB)/logs/$(1).log 2>&1 || { tail -30 $(CB)/logs/$(1).log; exit 1; }; \
	echo "column_$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(CB)/stage_times.txt

column-$(1): $(CB)/$(1).odb
endef
$(foreach stage,$(COLUMN_STAGES),$(eval $(call column_stage,$(stage))))

# The copies' cells come from the block's own GDS.
$(CB)/final.gds: $(CB)/final.odb flow/column_gds.py $(CB)/block.sum
	start=$$(date +%s); \
	klayout -zz -rd def_file=$(CB)/final.def -rd gds_file=$@ -rd top=$(COLUMN) \
	  -rd copy_lef=$(COLUMN_BLOCK_DIR)/views/$(DESIGN).lef -rd copy_gds=$(COLUMN_BLOCK_DIR)/final.gds -r flow/column_gds.py \
	  > $(CB)/logs/gds.log 2>&1 || { tail -30 $(CB)/logs/gds.log; exit 1; }; \
	echo "column_gds $$(( $$(date +%s) - start )) s" >> $(CB)/stage_times.txt

column-gds: $(CB)/final.gds

column-layout: $(CB)/final.gds
	@cat $(CB)/final.figures

# The sign-off feed points lie on the M9 straps under each bump, so they are
# written again whenever the grid changes.
COLUMN_SIGNOFF_CONFIG ?= signoff/$(COLUMN).toml
column-bumps: $(CB)/pdn.odb flow/column_bumps.py
	python3 flow/column_bumps.py $(CB)/pdn.def $(COLUMN_SIGNOFF_CONFIG)

# FLAT TIMING
# One session for each mode and corner, each reading both levels' routed
# netlists and parasitics. Each session times the block alone first, holds
# every copy's internal paths to it and takes the delay model that
# FLAT_TIMER_SETUP sets up. Like the column checks, these targets only read
# the final files, so that they never start a layout run.
.PHONY: flat-timing-spoiled
FLAT_DIR := $(CB)/flat
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_FILES := $(addprefix $(COLUMN_BLOCK_DIR)/,final.v final.spef) $(addprefix $(CB)/,final.v final.spef)
FLAT_ARRIVAL_TOLERANCE_PS ?=
FLAT_RUN = FLAT_BLOCK_DIR=$(COLUMN_BLOCK_DIR) FLAT_COLUMN_DIR=$(CB) FLAT_TIMER_SETUP=$(FLAT_TIMER_SETUP) \
  FLAT_CONSTRAINTS=$(CONSTRAINTS) FLAT_COLUMN_CONSTRAINTS=$(COLUMN_CONSTRAINTS) FLAT_CORE_PERIOD_PS=$(CHECK_PERIOD_PS) \
  FLAT_ARRIVAL_TOLERANCE_PS=$(FLAT_ARRIVAL_TOLERANCE_PS) \
  $(CHECK_LAYOUT) scripts/flat_timing.tcl

flat-timing:
	$(call need_files,$(FLAT_FILES))
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_RUN) > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL)' $(FLAT_DIR)/$${mode}_$$corner.log || status=1; \
	  grep -q '^PASS' $(FLAT_DIR)/$${mode}_$$corner.log || status=1; \
	done; done; \
	if [ $$status = 0 ]; then echo "PASS flat timing"; else echo "FAIL flat timing"; exit 1; fi

# The spoiled column slows every cell of copy 2 by a late derate of 1.06.
flat-timing-spoiled:
	$(call need_files,$(FLAT_FILES))
	@mkdir -p $(FLAT_DIR)
	$(call expect_failure,FLAT_MODE=func FLAT_CORNER=SS FLAT_SPOIL=tests/cases/flat_timing_spoiled.tcl $(FLAT_RUN),$(FLAT_DIR)/spoiled.log,flat-timing)

# SIGN-OFF
# Release 1.1 is built to GDS at both levels, the change of release 1.2 is
# made on it, and the speed grade of release 1.3, the compact derivative of
# release 1.4 and its low-power revision of release 1.5 are laid out at both
# levels. The levels of 1.2 to 1.5 are judged by the sign-off command and
# then by the own checks, each step running even when an earlier one failed.
# The lists of 1.2 stand in eco/signoff.mk, those of 1.3 in grade/grade.mk,
# those of 1.4 in compact/checks.mk and those of 1.5 in lowpower/checks.mk.
# SIGNOFF_CHECKS are the own checks of 1.1, which its hand-off gathers.
.PHONY: signoff
SIGNOFF_CHECKS := check-reset check-scan check-slvt check-clock check-power check-views check-lef check-spares check-floorplan \
  flat-timing check-column-reset check-column-scan check-column-clock check-handoff-sdc check-gates mutant-proof \
  integration-figures check-revision-metal column-abutment

# The recipe does not name the MAKE variable, so that make -n only prints it.
signoff:
	@SIGNOFF_BUILDS="$(ECO_SIGNOFF_BUILDS) $(GRADE_SIGNOFF_BUILDS) $(COMPACT_SIGNOFF_BUILDS) $(LP_SIGNOFF_BUILDS)" \
	  SIGNOFF_LEVELS="$(ECO_SIGNOFF_LEVELS) $(GRADE_SIGNOFF_LEVELS) $(COMPACT_SIGNOFF_LEVELS) $(LP_SIGNOFF_LEVELS)" \
	  SIGNOFF_CHECKS="$(ECO_SIGNOFF_CHECKS) $(GRADE_SIGNOFF_CHECKS) $(COMPACT_SIGNOFF_CHECKS) $(LP_SIGNOFF_CHECKS)" \
	  SIGNOFF_GATES="$(ECO_SIGNOFF_GATES)" \
	  SIGNOFF_HANDOFF=release-handoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash scripts/signoff.sh

# Every hand-off is gathered, each only with SIGNOFF PASS at its levels.
.PHONY: release-handoff
release-handoff:
	@status=0; \
	$(MAKE) --no-print-directory eco-handoff || status=1; \
	$(MAKE) --no-print-directory grade-handoff || status=1; \
	$(MAKE) --no-print-directory compact-handoff || status=1; \
	$(MAKE) --no-print-directory lp-handoff || status=1; \
	exit $$status

# HAND-OFF
# The views, the routed netlist, parasitics, GDS, pin-order file and
# constraints of the block, gathered for the chip team with the sign-off
# reports of both levels and the results of the own checks.
.PHONY: handoff check-handoff-sdc check-handoff-sdc-spoiled
HANDOFF_DIR := $(B)/handoff
HANDOFF_LEVELS ?= $(DESIGN) $(COLUMN)
SIGNOFF_REPORT_DIR ?= build/signoff
SIGNOFF_LOG_DIR ?= build/signoff_steps

$(B)/views/$(DESIGN)_pins.csv: $(B)/final.def flow/pin_order.py
	@mkdir -p $(@D)
	python3 flow/pin_order.py $< $@
	sed -i '1i # Generated by make views from the routed block, do not edit.' $@

# HAND-OFF CONSTRAINTS
# The project's SDC counts port budgets from the mean register arrival, which
# moves with the corner, so each mode and corner gets a file of its own with
# that arrival written out as numbers.
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(B)/views/$(DESIGN)_$(mode)_$(corner).sdc))

define handoff_sdc
$(B)/views/$(DESIGN)_$(1)_$(2).sdc: $(B)/final.odb $(B)/final.spef flow/handoff_sdc.tcl flow/settings.tcl $(CONSTRAINTS)_$(1).sdc
	@mkdir -p $(B)/views $(B)/logs
	SDC_FILE=$(CONSTRAINTS)_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$$@ $$(CHECK_LAYOUT) flow/handoff_sdc.tcl \
	  > $(B)/logs/handoff_sdc_$(1)_$(2).log 2>&1 || { tail -30 $(B)/logs/handoff_sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc,$(mode),$(corner)))))

# Each hand-off file is read alone on the final netlist and parasitics, and
# compared with the project's own file, read in a session before it. The
# resets have no clock and are bounded by set_max_delay alone.
HANDOFF_UNDELAYED_PORTS := s_rst_n s_presetn n_rst_n n_presetn
handoff_sdc_session = SDC_FILE=$(CONSTRAINTS)_$(1).sdc CHECK_CORNER=$(2) CHECK_SDC=$(3) CHECK_TABLE=$(4) \
  CHECK_REFERENCE_TABLE=$(5) CHECK_NETLIST=$(CHECK_FINAL_NETLIST) CHECK_SPEF=$(CHECK_FINAL_SPEF) \
  CHECK_UNDELAYED_PORTS="$(HANDOFF_UNDELAYED_PORTS)" $(CHECK_LAYOUT) scripts/check_handoff_sdc.tcl

check-handoff-sdc: $(HANDOFF_SDC_FILES)
	@mkdir -p $(CK)/handoff_sdc
	@status=0; \
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  run=$(CK)/handoff_sdc/$${mode}_$$corner; \
	  $(call handoff_sdc_session,$$mode,$$corner,$(CONSTRAINTS)_$$mode.sdc,$$run.project.tsv,) \
	    > $$run.project.log 2>&1 || { tail -5 $$run.project.log; status=1; continue; }; \
	  $(call handoff_sdc_session,$$mode,$$corner,$(B)/views/$(DESIGN)_$${mode}_$$corner.sdc,$$run.tsv,$$run.project.tsv) \
	    > $$run.log 2>&1 || status=1; \
	  grep -E '^(FIGURE|PASS|FAIL)' $$run.log || status=1; \
	done; done; \
	if [ $$status = 0 ]; then echo "PASS hand-off constraints"; else echo "FAIL hand-off constraints"; exit 1; fi

# The spoiled file sources the sign-off helper by its path, names an APB port
# that does not exist, gives in_data 1000 ps more input delay and drops the
# reason of the reset feedthrough bounds.
HANDOFF_SPOILED := $(CK)/handoff_sdc_spoiled
check-handoff-sdc-spoiled: $(B)/views/$(DESIGN)_func_SS.sdc
	@mkdir -p $(HANDOFF_SPOILED)
	sed -f tests/cases/handoff_sdc_spoiled.sed $< > $(HANDOFF_SPOILED)/$(DESIGN)_func_SS.sdc
	$(call handoff_sdc_session,func,SS,$(CONSTRAINTS)_func.sdc,$(HANDOFF_SPOILED)/project.tsv,) \
	  > $(HANDOFF_SPOILED)/project.log 2>&1 || { tail -5 $(HANDOFF_SPOILED)/project.log; exit 1; }
	$(call expect_failure,$(call handoff_sdc_session,func,SS,$(HANDOFF_SPOILED)/$(DESIGN)_func_SS.sdc,$(HANDOFF_SPOILED)/spoiled.tsv,$(HANDOFF_SPOILED)/project.tsv),$(HANDOFF_SPOILED).log,check-handoff-sdc)

# SIGN-OFF REPORTS AND SUMS
# A hand-off needs SIGNOFF PASS at both levels, on the files that are handed
# off, and no failed step in the last make signoff. Within make signoff the
# steps so far stand in steps.txt, since closing.txt is written last.
HANDOFF_STEPS ?= $(firstword $(wildcard $(SIGNOFF_LOG_DIR)/steps.txt) $(SIGNOFF_LOG_DIR)/closing.txt)

handoff: views $(B)/views/$(DESIGN)_pins.csv $(B)/views/$(DESIGN)_spares.csv $(HANDOFF_SDC_FILES)
	rm -rf $(HANDOFF_DIR)
	python3 scripts/handoff_report.py --reports $(SIGNOFF_REPORT_DIR) --levels $(HANDOFF_LEVELS) \
	  --steps $(HANDOFF_STEPS) --checks $(SIGNOFF_CHECKS) --out $(HANDOFF_DIR)/signoff
	cp $(B)/final.gds $(B)/final.v $(B)/final.spef $(B)/views/$(DESIGN).lef $(B)/views/$(DESIGN)_*.lib \
	  $(B)/views/$(DESIGN)_pins.csv $(B)/views/$(DESIGN)_spares.csv $(HANDOFF_SDC_FILES) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && find . -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS
	@ls -R $(HANDOFF_DIR)

# RELEASE 1.2
include eco/eco.mk

# RELEASE 1.3
include grade/grade.mk

# RELEASE 1.4
include compact/compact.mk

include lowpower/breakdown.mk
include lowpower/congestion.mk
include lowpower/lowpower.mk
include lowpower/stage_power.mk
