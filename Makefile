SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all synth floorplan pdn scan place stitch detail report timing cts-trial picture \
        check-floorplan check-floorplan-spoiled early ci-flow clean FORCE

DESIGN := txpc
BUILD_DIR ?= build/$(DESIGN)
B := $(BUILD_DIR)
THREADS := 8
export BUILD_DIR FLOW_HOME

include tools/tools.mk

RTL_SOURCES ?= $(filter rtl/txpc_pkg.sv,$(wildcard rtl/*.sv)) $(filter-out rtl/txpc_pkg.sv rtl/txpc_column.sv,$(wildcard rtl/*.sv))
SDC_FILE ?= constraints/txpc_func.sdc
export SDC_FILE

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

FLOW_COMMON := flow/settings.tcl flow/libraries.tcl tools/tools.mk Makefile $(SDC_FILE)

# SYNTHESIS
$(B)/synth.sum: $(RTL_SOURCES) tools/synth.tcl $(SDC_FILE) Makefile FORCE
	$(call stamp,$(RTL_SOURCES) tools/synth.tcl $(SDC_FILE),$(SYNTH_LIBS) $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE))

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
detail_place_INPUTS := $(B)/scan_stitch.odb
LAYOUT_STAGES := floorplan pdn scan_swap place scan_stitch detail_place

define layout_stage
$(B)/$(1).sum: $$($(1)_INPUTS) flow/$(1).tcl $(FLOW_COMMON) FORCE
	$$(call stamp,$$($(1)_INPUTS) flow/$(1).tcl $(FLOW_COMMON),$(THREADS))

$(B)/$(1).odb: $(B)/$(1).sum
	@mkdir -p $(B)/logs
	start=$$$$(date +%s); \
	$$(LAYOUT) flow/$(1).tcl > $(B)/logs/$(1).log 2>&1 || { tail -30 $(B)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$$$(( $$$$(date +%s) - start )) s" >> $(B)/stage_times.txt
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

synth: $(B)/synth.v
floorplan: $(B)/floorplan.odb
pdn: $(B)/pdn.odb
scan: $(B)/scan_swap.odb
place: $(B)/place.odb
stitch: $(B)/scan_stitch.odb
detail: $(B)/detail_place.odb

# REPORTS
$(B)/report.sum: $(B)/detail_place.odb flow/report.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(B)/detail_place.odb flow/report.tcl $(FLOW_COMMON),)

$(B)/placed_timing.rpt: $(B)/report.sum
	$(LAYOUT) flow/report.tcl > $(B)/logs/report.log 2>&1 || { tail -30 $(B)/logs/report.log; exit 1; }
	@if grep -E '$(UNMATCHED_PATTERN)' $(B)/logs/report.log; then \
	  echo "constraints name objects that do not exist"; rm -f $@; exit 1; fi

report timing: $(B)/placed_timing.rpt
	@sed -n '/^WNS/,/^TNS/p' $<

cts-trial: $(B)/detail_place.odb
	$(LAYOUT) flow/cts_trial.tcl 2>&1 | tee $(B)/logs/cts_trial.log

# CHECKS
check-floorplan: $(B)/placed.def
	openroad -no_init -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(B)/logs/check_floorplan.log

# The spoiled case turns one bank and moves one north pin, and must fail.
check-floorplan-spoiled: $(B)/placed.def
	if CHECK_SPOIL=tests/cases/floorplan_spoiled.tcl openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    > $(B)/logs/check_floorplan_spoiled.log 2>&1; then \
	  echo "check_floorplan passed a spoiled floorplan"; exit 1; \
	else grep FAIL $(B)/logs/check_floorplan_spoiled.log; fi

$(B)/placed.def: $(B)/detail_place.odb
	cp $(B)/detail_place.def $@

early: $(B)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(B)/placed.def

picture: doc/txpc_placed.png
doc/txpc_placed.png: $(B)/placed.def flow/picture.py
	python3 flow/picture.py
	test -s $@

ci-flow: $(B)/placed_timing.rpt $(B)/placed.def
	$(MAKE) check-floorplan check-floorplan-spoiled
	@cat $(B)/stage_times.txt

clean:
	rm -rf $(B)

FORCE:
