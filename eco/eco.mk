# RELEASE 1.2
# STATUS[4] OUTPUT_STALL is added by a metal-only change on release 1.1's
# routed block. The RTL, bench, model and case changes are patches, applied
# to a copy of the tree, so that the files of 1.1 still build 1.1.
.PHONY: eco-tree eco-synth eco-start eco-plan eco eco-gds
ECO_DIR := build/eco
ECO_TREE := $(ECO_DIR)/tree
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE_DIRS := rtl tb model tests sim
ECO_TREE_FILES := $(shell find $(ECO_TREE_DIRS) -type f ! -name '*.pyc' ! -path '*/__pycache__/*' | sort)
ECO_RTL_SOURCES := $(patsubst rtl/%,$(ECO_TREE)/rtl/%,$(RTL_SOURCES))
EB := build/$(DESIGN)_eco

# The rules below are left out of the sub-make that synthesizes the patched
# RTL into the same folder.
ifneq ($(B),$(EB))

# PATCHED TREE
$(ECO_DIR)/tree.sum: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_TREE_FILES),)

$(ECO_DIR)/tree.done: $(ECO_DIR)/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r $(ECO_TREE_DIRS) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE) -p1 --forward --no-backup-if-mismatch -s < $$patch || { echo "FAIL $$patch"; exit 1; }; \
	done
	! find $(ECO_TREE) -name '*.rej' -o -name '*.orig' | grep .
	touch $@

eco-tree: $(ECO_DIR)/tree.done

# RESYNTHESIS
# The patched RTL is synthesized with the script of 1.1. Sign-off proves the
# changed layout equal to this netlist.
$(EB)/synth.v: $(ECO_DIR)/tree.done FORCE
	$(MAKE) --no-print-directory synth BUILD_DIR=$(EB) RTL_SOURCES="$(ECO_RTL_SOURCES)"

eco-synth: $(EB)/synth.v

# START
# The change starts from release 1.1's routed block, as make rebuilds it, and
# only when its netlist is the one handed off with 1.1.
ECO_START_SUM = $(shell sed -n 's/^``final\.v`` *\([0-9a-f]\{64\}\)$$/\1/p' doc/release_1.1.rst)

$(EB)/start.ok: $(B)/final.v $(B)/final.odb doc/release_1.1.rst
	@mkdir -p $(@D)
	@test -n "$(ECO_START_SUM)" || { echo "FAIL no final.v sum in doc/release_1.1.rst"; exit 1; }
	@sum=$$(sha256sum $(B)/final.v | cut -d' ' -f1); \
	if [ "$$sum" != "$(ECO_START_SUM)" ]; then \
	  echo "FAIL $(B)/final.v is $$sum, release 1.1 is $(ECO_START_SUM)"; exit 1; fi
	@echo "PASS start is release 1.1 (final.v $(ECO_START_SUM))"
	@touch $@

eco-start: $(EB)/start.ok

# PLAN
# Nets are found by what they compute from the registers and ports named in
# the plan, and spares from the spare list by their distance to those nets.
ECO_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))

$(EB)/eco_plan.tcl: $(EB)/start.ok $(ECO_DIR)/tree.done flow/eco_plan.py $(B)/final.def $(B)/views/$(DESIGN)_spares.csv
	python3 flow/eco_plan.py --netlist $(B)/final.v --def $(B)/final.def --spares $(B)/views/$(DESIGN)_spares.csv \
	  --liberty $(ECO_LIBS) --revision-rtl $(ECO_TREE)/rtl/txpc_apb_regs.sv --plan $@ --record $(EB)/eco_plan.txt

eco-plan: $(EB)/eco_plan.tcl

# CHANGE ON THE ROUTED DATABASE
$(EB)/eco.sum: $(EB)/eco_plan.tcl $(B)/final.odb flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(EB)/eco_plan.tcl $(B)/final.odb flow/eco.tcl $(FLOW_COMMON),$(THREADS))

$(EB)/fill.odb: $(EB)/eco.sum
	@mkdir -p $(EB)/logs
	start=$$(date +%s); \
	BUILD_DIR=$(EB) ECO_START=$(B)/final.odb ECO_PLAN=$(EB)/eco_plan.tcl $(LAYOUT) flow/eco.tcl \
	  > $(EB)/logs/eco.log 2>&1 || { tail -30 $(EB)/logs/eco.log; exit 1; }; \
	echo "eco $$(( $$(date +%s) - start )) s" >> $(EB)/stage_times.txt

# The final stage of 1.1 writes the netlist, DEF, parasitics and reports.
$(EB)/final.odb: $(EB)/fill.odb flow/final.tcl
	start=$$(date +%s); \
	BUILD_DIR=$(EB) $(LAYOUT) flow/final.tcl > $(EB)/logs/final.log 2>&1 || { tail -30 $(EB)/logs/final.log; exit 1; }; \
	echo "final $$(( $$(date +%s) - start )) s" >> $(EB)/stage_times.txt

$(EB)/final.def $(EB)/final.v $(EB)/final.spef: $(EB)/final.odb

$(EB)/eco_timing.txt: $(EB)/final.odb flow/eco_timing.tcl
	BUILD_DIR=$(EB) ECO_PLAN=$(EB)/eco_plan.tcl $(LAYOUT) flow/eco_timing.tcl \
	  > $(EB)/logs/eco_timing.log 2>&1 || { tail -30 $(EB)/logs/eco_timing.log; exit 1; }

# Every net whose pins or wires differ from 1.1, with its layers, and the
# masks that the change touches.
$(EB)/eco_layers.txt: $(EB)/final.odb flow/eco_report.py
	python3 flow/eco_report.py $(B)/final.def $(EB)/final.def --out $@

eco: $(EB)/final.odb $(EB)/eco_timing.txt $(EB)/eco_layers.txt
	@cat $(EB)/eco_plan.txt $(EB)/final.figures $(EB)/eco_timing.txt
	@sed -n '2,8p' $(EB)/eco_layers.txt

$(EB)/final.gds: $(EB)/final.odb flow/gds.py
	klayout -zz -rd def_file=$(EB)/final.def -rd gds_file=$@ -rd top=$(DESIGN) -r flow/gds.py \
	  > $(EB)/logs/gds.log 2>&1 || { tail -30 $(EB)/logs/gds.log; exit 1; }

eco-gds: $(EB)/final.gds

# PIN CAPACITANCE
# Every pin of the changed block's views stays within 0.1 fF of release
# 1.1's committed views. The spoiled view gives out_ready 9.9 fF.
.PHONY: eco-pin-caps eco-pin-caps-spoiled
ECO_VIEW_CORNERS := SS TT FF

eco-pin-caps: $(foreach corner,$(ECO_VIEW_CORNERS),$(EB)/views/$(DESIGN)_$(corner).lib)
	python3 scripts/check_pin_caps.py --before $(foreach corner,$(ECO_VIEW_CORNERS),views/$(DESIGN)_$(corner).lib) \
	  --after $^

eco-pin-caps-spoiled: $(EB)/views/$(DESIGN)_SS.lib
	@mkdir -p $(CK)/eco
	sed '/pin("out_ready")/,/capacitance/ s/capacitance : .*;/capacitance : 9.9;/' $< > $(CK)/eco/spoiled_SS.lib
	$(call expect_failure,python3 scripts/check_pin_caps.py --before views/$(DESIGN)_SS.lib --after $(CK)/eco/spoiled_SS.lib,$(CK)/eco/pin_caps_spoiled.log,eco-pin-caps)

# PICTURE
# Spares used by the change in red on the grid of spare groups, and the
# wires of every changed net in blue.
.PHONY: eco-picture
eco-picture: doc/$(DESIGN)_eco.png
doc/$(DESIGN)_eco.png: $(EB)/eco_layers.txt flow/eco_picture.py
	QT_QPA_PLATFORM=offscreen python3 flow/eco_picture.py $(EB)/final.def $(EB)/eco_layers.txt $(EB)/eco_plan.tcl $@

include tools/eco_checks.mk
include eco/signoff.mk

endif
