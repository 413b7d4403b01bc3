.DEFAULT_GOAL := all
BUILD ?= build
THREADS ?= 8
LANES ?= 2
export FLOW_HOME ?= /opt/orfs/flow

# a speed grade: GRADE=1100 builds the 1.1 GHz grade beside the 995 MHz release from the
# same sources; its folders, constraints and configurations carry its name
GRADE ?=
grade := $(if $(GRADE),_$(GRADE))
PARTITION := $(BUILD)/cabac_partition$(grade)
CLUSTER := $(BUILD)/cabac_cluster$(grade)
VIEWS := $(PARTITION)/views
GRADE_SDC := $(if $(GRADE),constraints/cabac_grade_$(GRADE).sdc)
PARTITION_FUNC_SDC := constraints/cabac_partition$(grade).func.sdc
CLUSTER_FUNC_SDC := constraints/cabac_cluster$(grade).func.sdc
CLUSTER_COMMON_SDC := constraints/cabac_cluster$(grade)_common.sdc

include tools/tools.mk
-include tools/checks.mk
-include tools/latency.mk
-include mk/model.mk
-include mk/ir.mk
-include mk/handoff.mk

PARTITION_FILES := $(shell cat rtl/cabac_partition.f)
CLUSTER_FILES := $(shell cat rtl/cabac_cluster.f)
CLUSTER_LIST := rtl/cabac_cluster.f
CLUSTER_SOURCES := $(CLUSTER_FILES) rtl/cabac_cluster.f

.PHONY: all synth floorplan place views cluster-synth cluster-floorplan cluster-place ir-grid \
	pictures floorplan-check floorplan-check-partition floorplan-check-cluster flat-timing equiv early \
	bench bench-partition bench-cluster ci signoff signoff-partition signoff-cluster own-checks eco cluster-eco \
	bump-sources bumps-check mutant-proofs own-checks-layout grade-designs grade-designs-check grade-function \
	grades-function clean FORCE
all: place cluster-place

# content stamps: a stage is redone when the content of its inputs changes; each call
# writes a file of its own, so that two makes on one build folder do not race
define stamp
	@mkdir -p $(dir $@)
	@new=$@.new.$$$$; cat $(filter-out FORCE,$^) | sha256sum > $$new; echo "$(STAMP_SETTINGS)" | sha256sum >> $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

LAYOUT_SCRIPTS = flow/setup.tcl flow/floorplan.tcl flow/scan.tcl
PARTITION_SDC = $(PARTITION_FUNC_SDC) constraints/cabac_partition_common.sdc $(GRADE_SDC)
CLUSTER_SDC = $(CLUSTER_FUNC_SDC) $(CLUSTER_COMMON_SDC) $(GRADE_SDC)

# partition: synthesis, with the enabled registers behind clock gates (the die-area
# goal: runs/die-area-1.rst)
PARTITION_CLOCK_GATING := 1
$(PARTITION)/synth.inputs: private STAMP_SETTINGS = LANES=$(LANES) CLOCK_GATING=$(PARTITION_CLOCK_GATING)
$(PARTITION)/synth.inputs: $(PARTITION_FILES) rtl/cabac_partition.f $(PARTITION_SDC) tools/synth.tcl FORCE
	$(stamp)

$(PARTITION)/synth/synth.v: $(PARTITION)/synth.inputs
	@mkdir -p $(dir $@)
	SYNTH_TOP=cabac_partition SYNTH_FILES=rtl/cabac_partition.f SYNTH_SDC=$(PARTITION_FUNC_SDC) \
		SYNTH_OUT=$(dir $@) SYNTH_PARAMETERS="LANES=$(LANES)" SYNTH_CLOCK_GATING=$(PARTITION_CLOCK_GATING) \
		$(SYNTHESIS_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	@$(SYNTHESIS_SUMMARY) $(dir $@)synth.log

# partition: floorplan, grid, scan swap, placement, chains
PARTITION_LAYOUT = BLOCK=cabac_partition OUT_DIR=$(abspath $(PARTITION)/pnr) THREADS=$(THREADS) \
	SDC=$(abspath $(PARTITION_FUNC_SDC)) PLACE_DENSITY=0.62 SCAN_CHAINS=8 TOP_LAYER=M6 \
	$(if $(GRADE),PARTITION_CORE="$(RELEASE_PARTITION_CORE)")
# a grade keeps the 995 MHz partition's core, as its floorplan log gives it, and the
# 995 MHz cluster's pins, name by name, from its routed DEF
RELEASE_FLOORPLAN_LOG := $(BUILD)/cabac_partition/pnr/2_floorplan.log
RELEASE_PARTITION_CORE = $(shell sed -n 's/^outline: cells .* core \([0-9.]*\) x \([0-9.]*\) um$$/\1 \2/p' \
	$(RELEASE_FLOORPLAN_LOG) | tail -1)
RELEASE_PIN_DEF := $(BUILD)/cabac_cluster/pnr/6_final.def

$(PARTITION)/floorplan.inputs: $(PARTITION)/synth/synth.v $(LAYOUT_SCRIPTS) $(PARTITION_SDC) flow/cabac_partition/floorplan.tcl \
		flow/cabac_partition/pdn.tcl $(if $(GRADE),$(RELEASE_FLOORPLAN_LOG)) FORCE
	$(stamp)

$(PARTITION)/pnr/2_floorplan.odb: $(PARTITION)/floorplan.inputs
	@mkdir -p $(dir $@)
	$(if $(GRADE),@test -n "$(RELEASE_PARTITION_CORE)" || (echo "no core in $(RELEASE_FLOORPLAN_LOG)"; exit 1))
	$(PARTITION_LAYOUT) NETLIST=$(abspath $(PARTITION)/synth/synth.v) $(LAYOUT_RUN) flow/floorplan.tcl \
		> $(dir $@)2_floorplan.log 2>&1 || (tail -20 $(dir $@)2_floorplan.log; exit 1)
	@grep -h "outline:" $(dir $@)2_floorplan.log

$(PARTITION)/place.inputs: $(PARTITION)/pnr/2_floorplan.odb $(LAYOUT_SCRIPTS) $(PARTITION_SDC) flow/place.tcl FORCE
	$(stamp)

$(PARTITION)/pnr/3_place.odb: $(PARTITION)/place.inputs
	$(PARTITION_LAYOUT) $(LAYOUT_RUN) flow/place.tcl > $(dir $@)3_place.log 2>&1 || (tail -20 $(dir $@)3_place.log; exit 1)
	@cat $(dir $@)3_place_wns.rpt $(dir $@)3_place_tns.rpt

# partition: clock tree, then routing
$(PARTITION)/cts.inputs: $(PARTITION)/pnr/3_place.odb flow/cts.tcl $(LAYOUT_SCRIPTS) $(PARTITION_SDC) FORCE
	$(stamp)

$(PARTITION)/pnr/4_cts.odb: $(PARTITION)/cts.inputs
	$(PARTITION_LAYOUT) CTS_MAX_SKEW=30 $(LAYOUT_RUN) flow/cts.tcl > $(dir $@)4_cts.log 2>&1 || (tail -20 $(dir $@)4_cts.log; exit 1)
	@cat $(dir $@)4_cts_wns.rpt

$(PARTITION)/route.inputs: $(PARTITION)/pnr/4_cts.odb flow/route.tcl FORCE
	$(stamp)

$(PARTITION)/pnr/5_route.odb: $(PARTITION)/route.inputs
	$(PARTITION_LAYOUT) $(LAYOUT_RUN) flow/route.tcl > $(dir $@)5_route.log 2>&1 || (tail -20 $(dir $@)5_route.log; exit 1)
	@cat $(dir $@)5_route_wns.rpt

# partition: repair on the extracted wires of the routed database, touched nets rerouted
ECO_MARGINS = ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=5
$(PARTITION)/eco.inputs: private STAMP_SETTINGS = $(ECO_MARGINS)
$(PARTITION)/eco.inputs: $(PARTITION)/pnr/5_route.odb flow/eco.tcl FORCE
	$(stamp)

$(PARTITION)/pnr/6_final.odb: $(PARTITION)/eco.inputs
	$(PARTITION_LAYOUT) $(ECO_MARGINS) $(LAYOUT_RUN) flow/eco.tcl > $(dir $@)6_eco.log 2>&1 || (tail -20 $(dir $@)6_eco.log; exit 1)
	@grep -h "^eco:" $(dir $@)6_eco.log

$(PARTITION)/pnr/6_final.gds: $(PARTITION)/pnr/6_final.odb flow/gds.tcl
	$(PARTITION_LAYOUT) $(LAYOUT_RUN) flow/gds.tcl > $(dir $@)6_gds.log 2>&1 || (tail -20 $(dir $@)6_gds.log; exit 1)

cts: $(PARTITION)/pnr/4_cts.odb
route: $(PARTITION)/pnr/5_route.odb
eco: $(PARTITION)/pnr/6_final.odb
gds: $(PARTITION)/pnr/6_final.gds

# partition: abstract and timing views of the routed partition, one corner a session,
# from constraints without the input drivers
$(VIEWS)/cabac_partition_%.lib: $(PARTITION)/pnr/6_final.odb flow/views.tcl $(PARTITION_SDC)
	@mkdir -p $(dir $@)
	$(PARTITION_LAYOUT) CORNERS=$* VIEW_STAGE=6_final SPEF=$(abspath $(PARTITION)/pnr/6_final.spef) \
		VIEW_DIR=$(abspath $(VIEWS)) TIMING_VIEW=1 \
		$(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/views_$*.log 2>&1 || (tail -20 $(VIEWS)/views_$*.log; exit 1)
$(VIEWS)/cabac_partition.lef: $(VIEWS)/cabac_partition_slow.lib

views: $(VIEWS)/cabac_partition.lef $(VIEWS)/cabac_partition_typical.lib $(VIEWS)/cabac_partition_fast.lib

# cluster: synthesis around the hardened partition
$(CLUSTER)/synth.inputs: $(CLUSTER_SOURCES) $(CLUSTER_SDC) tools/synth.tcl $(VIEWS)/cabac_partition_slow.lib FORCE
	$(stamp)

$(CLUSTER)/synth/synth.v: $(CLUSTER)/synth.inputs
	@mkdir -p $(dir $@)
	SYNTH_TOP=cabac_cluster SYNTH_FILES=$(CLUSTER_LIST) SYNTH_SDC=$(CLUSTER_FUNC_SDC) \
		SYNTH_OUT=$(dir $@) SYNTH_LIBS=$(abspath $(VIEWS)/cabac_partition_slow.lib) SYNTH_BLACKBOXES=cabac_partition \
		$(SYNTHESIS_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	@$(SYNTHESIS_SUMMARY) $(dir $@)synth.log

CLUSTER_LAYOUT = BLOCK=cabac_cluster OUT_DIR=$(abspath $(CLUSTER)/pnr) THREADS=$(THREADS) \
	SDC=$(abspath $(CLUSTER_FUNC_SDC)) PLACE_DENSITY=0.55 SCAN_CHAINS=17 TOP_LAYER=M7 \
	EXTRA_LEFS=$(abspath $(VIEWS)/cabac_partition.lef) \
	EXTRA_LIBS="slow $(abspath $(VIEWS)/cabac_partition_slow.lib) fast $(abspath $(VIEWS)/cabac_partition_fast.lib)" \
	PARTITION_CHAIN_LENGTHS="$$(sed -n 's/^scan: chain [0-9]* holds \([0-9]*\) flops/\1/p' $(PARTITION)/pnr/3_place.log)"

$(CLUSTER)/floorplan.inputs: $(CLUSTER)/synth/synth.v $(VIEWS)/cabac_partition.lef $(VIEWS)/cabac_partition_fast.lib \
		$(LAYOUT_SCRIPTS) $(CLUSTER_SDC) \
		flow/cabac_cluster/floorplan.tcl flow/cabac_cluster/pdn.tcl $(if $(GRADE),$(RELEASE_PIN_DEF) flow/cabac_cluster/release_pins.tcl) FORCE
	$(stamp)

$(CLUSTER)/pnr/2_floorplan.odb: $(CLUSTER)/floorplan.inputs
	@mkdir -p $(dir $@)
	$(CLUSTER_LAYOUT) NETLIST=$(abspath $(CLUSTER)/synth/synth.v) $(LAYOUT_RUN) flow/floorplan.tcl \
		> $(dir $@)2_floorplan.log 2>&1 || (tail -20 $(dir $@)2_floorplan.log; exit 1)
	@grep -h "outline:" $(dir $@)2_floorplan.log
	$(if $(GRADE),$(CLUSTER_LAYOUT) PIN_DEF=$(abspath $(RELEASE_PIN_DEF)) $(LAYOUT_RUN) flow/cabac_cluster/release_pins.tcl \
		> $(dir $@)2_release_pins.log 2>&1 || (tail -20 $(dir $@)2_release_pins.log; exit 1))
	$(if $(GRADE),@grep -h "^release_pins:" $(dir $@)2_release_pins.log)

# grid-only run: each partition a current sink at its pins, fed from the cluster's bumps
PEAK_PARTITION_MW ?= 20
$(CLUSTER)/pnr/ir_grid.txt: $(CLUSTER)/pnr/2_floorplan.odb flow/cabac_cluster/ir_grid.tcl flow/cabac_cluster/bumps.tcl flow/ir_map.py
	$(CLUSTER_LAYOUT) IR_SCALE=1.25 PARTITION_POWER_MW=$(PEAK_PARTITION_MW) $(LAYOUT_RUN) flow/cabac_cluster/ir_grid.tcl \
		> $(CLUSTER)/pnr/ir_grid.log 2>&1 || (tail -20 $(CLUSTER)/pnr/ir_grid.log; exit 1)
	set -e; size=$$(sed -n 's/.*outline:.*die \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' $(CLUSTER)/pnr/2_floorplan.log); \
	for rail in VDD VSS; do python3 flow/ir_map.py $(CLUSTER)/pnr/ir_grid_$$rail.voltage.csv $$rail 0.63 $$size \
		$(CLUSTER)/pnr/ir_grid_$$rail.png $(CLUSTER)/pnr/ir_grid_blocks.txt; done > $@
	@cat $@

$(CLUSTER)/place.inputs: $(CLUSTER)/pnr/2_floorplan.odb $(PARTITION)/pnr/3_place.odb $(LAYOUT_SCRIPTS) $(CLUSTER_SDC) \
		flow/place.tcl FORCE
	$(stamp)

$(CLUSTER)/pnr/3_place.odb: $(CLUSTER)/place.inputs
	$(CLUSTER_LAYOUT) $(LAYOUT_RUN) flow/place.tcl > $(dir $@)3_place.log 2>&1 || (tail -20 $(dir $@)3_place.log; exit 1)
	@cat $(dir $@)3_place_wns.rpt $(dir $@)3_place_tns.rpt

# cluster: clock tree, routing and GDS on the placed partitions' abstracts
$(CLUSTER)/cts.inputs: $(CLUSTER)/pnr/3_place.odb flow/cts.tcl $(LAYOUT_SCRIPTS) $(CLUSTER_SDC) FORCE
	$(stamp)

$(CLUSTER)/pnr/4_cts.odb: $(CLUSTER)/cts.inputs
	$(CLUSTER_LAYOUT) CTS_MAX_SKEW=40 $(LAYOUT_RUN) flow/cts.tcl > $(dir $@)4_cts.log 2>&1 || (tail -20 $(dir $@)4_cts.log; exit 1)
	@cat $(dir $@)4_cts_wns.rpt

$(CLUSTER)/route.inputs: $(CLUSTER)/pnr/4_cts.odb flow/route.tcl FORCE
	$(stamp)

$(CLUSTER)/pnr/5_route.odb: $(CLUSTER)/route.inputs
	$(CLUSTER_LAYOUT) $(LAYOUT_RUN) flow/route.tcl > $(dir $@)5_route.log 2>&1 || (tail -20 $(dir $@)5_route.log; exit 1)
	@cat $(dir $@)5_route_wns.rpt

$(CLUSTER)/eco.inputs: private STAMP_SETTINGS = $(ECO_MARGINS)
$(CLUSTER)/eco.inputs: $(CLUSTER)/pnr/5_route.odb flow/eco.tcl FORCE
	$(stamp)

$(CLUSTER)/pnr/6_final.odb: $(CLUSTER)/eco.inputs
	$(CLUSTER_LAYOUT) $(ECO_MARGINS) $(LAYOUT_RUN) flow/eco.tcl > $(dir $@)6_eco.log 2>&1 || (tail -20 $(dir $@)6_eco.log; exit 1)
	@grep -h "^eco:" $(dir $@)6_eco.log

$(CLUSTER)/pnr/6_final.gds: $(CLUSTER)/pnr/6_final.odb $(PARTITION)/pnr/6_final.gds flow/gds.tcl
	$(CLUSTER_LAYOUT) EXTRA_GDS=$(abspath $(PARTITION)/pnr/6_final.gds) $(LAYOUT_RUN) flow/gds.tcl \
		> $(dir $@)6_gds.log 2>&1 || (tail -20 $(dir $@)6_gds.log; exit 1)

cluster-cts: $(CLUSTER)/pnr/4_cts.odb
cluster-route: $(CLUSTER)/pnr/5_route.odb
cluster-eco: $(CLUSTER)/pnr/6_final.odb
cluster-gds: $(CLUSTER)/pnr/6_final.gds

synth: $(PARTITION)/synth/synth.v
floorplan: $(PARTITION)/pnr/2_floorplan.odb
place: $(PARTITION)/pnr/3_place.odb
cluster-synth: $(CLUSTER)/synth/synth.v
cluster-floorplan: $(CLUSTER)/pnr/2_floorplan.odb
cluster-place: $(CLUSTER)/pnr/3_place.odb
ir-grid: $(CLUSTER)/pnr/ir_grid.txt

# the sign-off command's power sources: the M9 straps of each rail under its bumps, for
# the die in the cluster's floorplan log; the file is committed
# the sign-off command's power sources under the bumps of the 995 MHz cluster's die, which
# the grade keeps; bumps-check fails where the committed file is not what the die as
# floorplanned gives
BUMP_FLOORPLAN_LOG := $(BUILD)/cabac_cluster/pnr/2_floorplan.log
BUMP_DIE = $(shell sed -n 's/^outline: partitions .* die \([0-9.]*\) x \([0-9.]*\) um$$/\1 \2/p' \
	$(BUMP_FLOORPLAN_LOG) | tail -1)
BUMP_SOURCES = tclsh flow/cabac_cluster/bump_sources.tcl $(BUMP_DIE) 29.62 32.32 5.4
bump-sources: $(BUMP_FLOORPLAN_LOG)
	$(BUMP_SOURCES) > signoff/cabac_cluster.bumps.toml
bumps-check: $(BUMP_FLOORPLAN_LOG) flow/cabac_cluster/bump_sources.tcl flow/cabac_cluster/bumps.tcl
	@test -n "$(BUMP_DIE)" || (echo "bumps: no die in $(BUMP_FLOORPLAN_LOG)"; exit 1)
	@$(BUMP_SOURCES) > $(BUILD)/bumps.toml
	@cmp -s $(BUILD)/bumps.toml signoff/cabac_cluster.bumps.toml \
		|| (echo "bumps: signoff/cabac_cluster.bumps.toml is not that of the die $(BUMP_DIE) um (make bump-sources)"; exit 1)
	@echo "bumps: signoff/cabac_cluster.bumps.toml is that of the die $(BUMP_DIE) um"

# pictures of the placed levels
$(PARTITION)/pnr/3_place.png: PICTURE_RESOLUTION = 0.15
$(CLUSTER)/pnr/3_place.png: PICTURE_RESOLUTION = 0.5
%/3_place.png: %/3_place.odb flow/picture.tcl
	DEF=$*/3_place.def PICTURE=$@ PICTURE_LAYERS="M5 M6" PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		EXTRA_LEFS=$(abspath $(VIEWS)/cabac_partition.lef) $(PICTURE_RUN) flow/picture.tcl > $*/picture.log 2>&1
$(CLUSTER)/pnr/6_final.png: $(CLUSTER)/pnr/6_final.odb flow/picture.tcl
	DEF=$(CLUSTER)/pnr/6_final.def PICTURE=$@ PICTURE_LAYERS="M4 M5 M6 M7" PICTURE_RESOLUTION=0.5 \
		EXTRA_LEFS=$(abspath $(VIEWS)/cabac_partition.lef) $(PICTURE_RUN) flow/picture.tcl > $(CLUSTER)/pnr/picture_final.log 2>&1
pictures: $(PARTITION)/pnr/3_place.png $(CLUSTER)/pnr/3_place.png $(CLUSTER)/pnr/6_final.png

FORCE:

clean:
	rm -rf $(BUILD)/cabac_partition $(BUILD)/cabac_cluster $(BUILD)/checks $(BUILD)/signoff $(BUILD)/model

# checks of the placed levels: constraints, macros, supplies, floorplan and scan targets
PLACED_CHECK = FLOW_LOG=$(abspath $(1)/pnr/3_place.log) $(LAYOUT_RUN) checks/placed.tcl > $(1)/pnr/placed_check.log 2>&1 \
	|| (grep -E "^FAIL|Error" $(1)/pnr/placed_check.log; exit 1)
FLOORPLAN_CHECK = BLOCK=$(2) DEF=$(abspath $(1)) $(if $(filter cabac_cluster,$(2)),EXTRA_LEFS=$(abspath $(VIEWS)/cabac_partition.lef)) \
	PARTITION_CHAIN_LENGTHS="$$(sed -n 's/^scan: chain [0-9]* holds \([0-9]*\) flops/\1/p' $(PARTITION)/pnr/3_place.log)" \
	$(PICTURE_RUN) checks/floorplan.tcl
floorplan-check-partition: $(PARTITION)/pnr/3_place.odb
	$(PARTITION_LAYOUT) $(call PLACED_CHECK,$(PARTITION))
	@grep "placed:" $(PARTITION)/pnr/placed_check.log
	$(call FLOORPLAN_CHECK,$(PARTITION)/pnr/3_place.def,cabac_partition) > $(PARTITION)/pnr/floorplan_check.log 2>&1 \
		|| (grep -E "^FAIL|Error" $(PARTITION)/pnr/floorplan_check.log; exit 1)
	@grep "floorplan:" $(PARTITION)/pnr/floorplan_check.log
	@# the check must fail on a bad input: the bin queue turned to face the west edge
	sed '/ fakeregfile_128x64 /s/ FN ;/ N ;/' $(PARTITION)/pnr/3_place.def > $(PARTITION)/pnr/turned_macro.def
	@if $(call FLOORPLAN_CHECK,$(PARTITION)/pnr/turned_macro.def,cabac_partition) > $(PARTITION)/pnr/floorplan_bad.log 2>&1; then \
		echo "floorplan check passed a turned macro"; exit 1; fi
	@grep "^FAIL: macro" $(PARTITION)/pnr/floorplan_bad.log

floorplan-check-cluster: $(CLUSTER)/pnr/3_place.odb
	$(CLUSTER_LAYOUT) $(call PLACED_CHECK,$(CLUSTER))
	@grep "placed:" $(CLUSTER)/pnr/placed_check.log
	$(call FLOORPLAN_CHECK,$(CLUSTER)/pnr/3_place.def,cabac_cluster) > $(CLUSTER)/pnr/floorplan_check.log 2>&1 \
		|| (grep -E "^FAIL|Error" $(CLUSTER)/pnr/floorplan_check.log; exit 1)
	@grep "floorplan:" $(CLUSTER)/pnr/floorplan_check.log

floorplan-check: floorplan-check-partition floorplan-check-cluster

# equivalence of the placed partition with its RTL, scan held off
equiv: $(PARTITION)/pnr/3_place.odb
	HINTS=$(PARTITION)/synth/stages tools/equiv.sh cabac_partition rtl/cabac_partition.f \
		$(PARTITION)/pnr/3_place.v $(BUILD)/equiv/cabac_partition$(grade) LANES=$(LANES)

# setup and hold across the hierarchy, flat, one corner a session
FLAT ?= $(BUILD)/checks$(grade)/flat
FLAT_CLUSTER ?= $(CLUSTER)
flat-timing: $(FLAT_CLUSTER)/pnr/6_final.odb $(PARTITION)/pnr/6_final.odb checks/flat_timing.tcl
	@mkdir -p $(FLAT)
	set -e; for corner in slow fast; do \
		CORNER=$$corner OUT_DIR=$(abspath $(FLAT)) SDC=$(abspath $(CLUSTER_FUNC_SDC)) \
		PARTITION_NETLIST=$(abspath $(PARTITION)/pnr/6_final.v) PARTITION_SPEF=$(abspath $(PARTITION)/pnr/6_final.spef) \
		CLUSTER_NETLIST=$(abspath $(FLAT_CLUSTER)/pnr/6_final.v) CLUSTER_SPEF=$(abspath $(FLAT_CLUSTER)/pnr/6_final.spef) \
		sta -no_splash -exit checks/flat_timing.tcl > $(FLAT)/flat_$$corner.log 2>&1 \
		|| (tail -5 $(FLAT)/flat_$$corner.log; exit 1); \
		grep "^flat" $(FLAT)/flat_$$corner.log; done

# the cluster synthesized around the partition as a black box, with no view of it yet:
# its early check needs no routed partition
$(CLUSTER)/synth_early/synth.v: $(CLUSTER_SOURCES) $(CLUSTER_SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	SYNTH_TOP=cabac_cluster SYNTH_FILES=$(CLUSTER_LIST) SYNTH_SDC=$(CLUSTER_FUNC_SDC) \
		SYNTH_OUT=$(dir $@) SYNTH_BLACKBOXES=cabac_partition \
		$(SYNTHESIS_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)

# the cluster without the row tag registers, from a copy of the RTL with the patch's RTL
# hunks taken back; the row tag check must fail on it, and a synthesis netlist is enough
# for that. The bench hunks are left out, since the bench has changed since the patch
UNTAGGED := $(CLUSTER)/untagged
$(UNTAGGED)/source.inputs: eco/row_tags.patch $(shell find rtl -type f) FORCE
	$(stamp)

$(UNTAGGED)/src/cabac_cluster.f: $(UNTAGGED)/source.inputs
	rm -rf $(UNTAGGED)/src
	mkdir -p $(UNTAGGED)/src
	cp -r rtl $(UNTAGGED)/src/
	awk '/^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' eco/row_tags.patch > $(UNTAGGED)/rtl.patch
	patch -R -s -p1 -d $(UNTAGGED)/src < $(UNTAGGED)/rtl.patch
	sed 's|^|$(abspath $(UNTAGGED)/src)/|' $(UNTAGGED)/src/rtl/cabac_cluster.f > $@

$(UNTAGGED)/synth/synth.v: $(UNTAGGED)/src/cabac_cluster.f $(CLUSTER_SDC) tools/synth.tcl
	@mkdir -p $(dir $@)
	SYNTH_TOP=cabac_cluster SYNTH_FILES=$(abspath $<) SYNTH_SDC=$(CLUSTER_FUNC_SDC) \
		SYNTH_OUT=$(dir $@) SYNTH_BLACKBOXES=cabac_partition \
		$(SYNTHESIS_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)

# the sign-off command's early checks of both levels: constraints and taps before routing
early: $(PARTITION)/pnr/3_place.odb $(CLUSTER)/synth_early/synth.v
	signoff run signoff/cabac_partition$(grade).toml --early $(PARTITION)/pnr/3_place.def \
		--out $(BUILD)/signoff/early_partition$(grade)
	signoff run signoff/cabac_cluster$(grade).toml --early $(CLUSTER)/synth_early/synth.v \
		--out $(BUILD)/signoff/early_cluster$(grade)

# the sign-off command's function checks, coverage since RTL freeze; one target a level,
# so that make runs them beside the flow
bench-partition:
	signoff run signoff/cabac_partition.toml --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/function_partition
bench-cluster:
	signoff run signoff/cabac_cluster.toml --only lock,design,bench,coverage,mutants \
		--out $(BUILD)/signoff/function_cluster
bench: bench-partition bench-cluster

# a grade's design descriptions are committed with their generator, designs/grade.py, which
# reads the period from the grade's constraints; the check fails where a committed one is
# not what the generator writes, and is seen to fail on a description with another period
GRADES := 1100
grade-designs:
	python3 designs/grade.py $(GRADE) designs
grade-designs-check:
	@mkdir -p $(BUILD)/grade_designs
	python3 designs/grade.py $(GRADE) $(BUILD)/grade_designs
	set -e; for level in cabac_partition cabac_cluster; do \
		cmp designs/$${level}_$(GRADE).json $(BUILD)/grade_designs/$${level}_$(GRADE).json \
		|| (echo "designs/$${level}_$(GRADE).json is not what designs/grade.py writes"; exit 1); \
		sed 's/"period_ns": 0\./"period_ns": 9./' designs/$${level}_$(GRADE).json > $(BUILD)/grade_designs/bad.json; \
		if cmp -s $(BUILD)/grade_designs/bad.json $(BUILD)/grade_designs/$${level}_$(GRADE).json; then \
		echo "grade design check passed a description with another period"; exit 1; fi; done

# the grade's lock and design checks, for CI
grade-function: grade-designs-check
	signoff run signoff/cabac_partition$(grade).toml --only lock,design --out $(BUILD)/signoff/function_partition$(grade)
	signoff run signoff/cabac_cluster$(grade).toml --only lock,design --out $(BUILD)/signoff/function_cluster$(grade)
grades-function:
	set -e; for grade in $(GRADES); do $(MAKE) GRADE=$$grade grade-function; done

# CI: function checks, the partition through global placement and its equivalence, the early
# checks, four-state reset and the floorplan and scan targets, and each grade's lock and
# design checks; routing and the cluster's layout stay in make signoff
ci: bench-cluster bench-partition place equiv floorplan-check-partition early xcheck-partition xcheck-cluster \
	grades-function

# every level from synthesis to GDS through the ECO stage, then the sign-off command on each
# level with its figures recorded, and the project's own checks on the final netlists and
# layouts; outside CI. RELEASE=1 applies the release bars to every configuration, and the
# sign-off command then records nothing
SIGNOFF_FLAGS ?= $(if $(RELEASE),--release,--record)
FINAL_NETLISTS = PARTITION_NETLIST=$(PARTITION)/pnr/6_final.v CLUSTER_NETLIST=$(CLUSTER)/pnr/6_final.v \
	CLUSTER_PARTITION_NETLIST=$(PARTITION)/pnr/6_final.v
signoff-partition: gds views
	signoff run signoff/cabac_partition$(grade).toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/cabac_partition$(grade)
signoff-cluster: gds views cluster-gds bumps-check
	signoff run signoff/cabac_cluster$(grade).toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/cabac_cluster$(grade)
# a grade's checks keep folders of their own, and read its logs, netlists and sources
GRADE_CHECKS = $(if $(GRADE),CHECKS=$(BUILD)/checks$(grade) LATENCY=$(BUILD)/latency$(grade) \
	PARTITION_PLACE_LOG=$(PARTITION)/pnr/3_place.log CLUSTER_PLACE_LOG=$(CLUSTER)/pnr/3_place.log \
	BIST_CLUSTER_NETLIST=$(CLUSTER)/pnr/6_final.v BIST_PARTITION_NETLIST=$(PARTITION)/pnr/6_final.v \
	LATENCY_CLUSTER_NETLIST=$(CLUSTER)/pnr/6_final.v LATENCY_PARTITION_NETLIST=$(PARTITION)/pnr/6_final.v)
own-checks: own-checks-layout ir-exact
own-checks-layout: gds views cluster-gds $(UNTAGGED)/synth/synth.v
	$(MAKE) scan-check-partition scan-check-cluster bist-check-cluster latency-netlist row-tags-netlist $(FINAL_NETLISTS) \
		ROW_TAG_CLUSTER_NETLIST=$(CLUSTER)/pnr/6_final.v ROW_TAG_BAD_NETLIST=$(UNTAGGED)/synth/synth.v $(GRADE_CHECKS)
	$(MAKE) xcheck-partition xcheck-cluster flat-timing floorplan-check ir-grid equiv $(GRADE_CHECKS)

# the proofs of the mutant survivors
PROOF_THREADS ?= 3
mutant-proofs:
	BUILD=$(BUILD) EQUIV_THREADS=$(PROOF_THREADS) tests/mutants/prove.sh

# in phases: a cluster's levels check reads the partition's report, and the exact IR runs
# read the power tables of the sign-off runs; the runs of a phase go side by side, and
# every phase runs even when an earlier one failed
SIGNOFF_JOBS ?= 2
ifeq ($(GRADE),)
signoff:
	$(MAKE) gds views cluster-gds
	status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-partition mutant-proofs || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-cluster || status=1; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) own-checks || status=1; \
	exit $$status
else
# a grade: the 995 MHz cluster routed first, the frozen start of the grade's cluster and the
# source of its partition's core, then the grade's levels; the layout checks go beside the
# partition's sign-off, and the exact IR run follows the cluster's, whose power table it reads
signoff:
	$(MAKE) GRADE= cluster-eco
	$(MAKE) gds views cluster-gds
	status=0; \
	$(MAKE) -k -j$(SIGNOFF_JOBS) signoff-partition own-checks-layout || status=1; \
	$(MAKE) -k signoff-cluster || status=1; \
	$(MAKE) -k ir-exact || status=1; \
	exit $$status
endif
