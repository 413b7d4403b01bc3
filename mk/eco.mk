# outside the build since the row tags entered the sources; it runs at commit 0cd47f9 (tag release-1.2)
# release 1.1: the snapshot row tag registers, as an ECO on the released routed cluster
ECO ?= $(BUILD)/cabac_cluster_eco
ECO_SOURCES := rtl tb model designs
ECO_PATCH := eco/row_tags.patch

.PHONY: eco-source eco-synth eco-route eco-gds

# patched copy of the sources
$(ECO)/source.inputs: $(ECO_PATCH) $(shell find $(ECO_SOURCES) -type f) FORCE
	$(stamp)

$(ECO)/src/patched: $(ECO)/source.inputs
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src
	cp -r $(ECO_SOURCES) $(ECO)/src/
	patch -s -p1 -d $(ECO)/src < $(ECO_PATCH)
	sed 's|^|$(abspath $(ECO)/src)/|' $(ECO)/src/rtl/cabac_cluster.f > $(ECO)/src/cabac_cluster.f
	@# the marker carries the sources' stamp, so the stages after it see their content
	@cp $< $@

eco-source: $(ECO)/src/patched

# the rest of the ECO is release 1.1's alone: a speed grade builds from the patched sources
# and reads the ECO's routed cluster as its frozen start, both made without GRADE
ifeq ($(GRADE),)
# the patched cluster, synthesized as the release's was, for the equivalence check
$(ECO)/synth.inputs: $(ECO)/src/patched constraints/cabac_cluster.func.sdc constraints/cabac_cluster_common.sdc \
		tools/synth.tcl $(VIEWS)/cabac_partition_slow.lib FORCE
	$(stamp)

$(ECO)/synth/synth.v: $(ECO)/synth.inputs
	@mkdir -p $(dir $@)
	SYNTH_TOP=cabac_cluster SYNTH_FILES=$(abspath $(ECO)/src/cabac_cluster.f) SYNTH_SDC=constraints/cabac_cluster.func.sdc \
		SYNTH_OUT=$(dir $@) SYNTH_LIBS=$(abspath $(VIEWS)/cabac_partition_slow.lib) SYNTH_BLACKBOXES=cabac_partition \
		$(SYNTHESIS_RUN) > $(dir $@)synth.log 2>&1 || (tail -20 $(dir $@)synth.log; exit 1)
	@$(SYNTHESIS_SUMMARY) $(dir $@)synth.log

eco-synth: $(ECO)/synth/synth.v

# the ECO on the released routed cluster, then its GDS with the released partitions
ECO_LAYOUT = $(CLUSTER_LAYOUT) OUT_DIR=$(abspath $(ECO)/pnr) FLOW_DIR=$(abspath flow) \
	ECO_START=$(abspath $(CLUSTER)/pnr/6_final.odb) \
	CHAIN_LENGTHS="$$(sed -n 's/^scan: chain [0-9]* holds \([0-9]*\) flops/\1/p' $(CLUSTER)/pnr/3_place.log)"

$(ECO)/route.inputs: $(CLUSTER)/pnr/6_final.odb $(CLUSTER)/pnr/3_place.odb eco/row_tags.tcl flow/setup.tcl $(CLUSTER_SDC) FORCE
	$(stamp)

$(ECO)/pnr/6_final.odb: $(ECO)/route.inputs
	@mkdir -p $(dir $@)
	$(ECO_LAYOUT) $(LAYOUT_RUN) eco/row_tags.tcl > $(dir $@)6_eco.log 2>&1 || (tail -20 $(dir $@)6_eco.log; exit 1)
	@grep -h "^row_tags:" $(dir $@)6_eco.log
	@# the ECO keeps the release's outline, which the IR maps read from the floorplan log
	@grep -h "outline:" $(CLUSTER)/pnr/2_floorplan.log > $(dir $@)2_floorplan.log

$(ECO)/pnr/6_final.gds: $(ECO)/pnr/6_final.odb $(PARTITION)/pnr/6_final.gds flow/gds.tcl
	$(ECO_LAYOUT) EXTRA_GDS=$(abspath $(PARTITION)/pnr/6_final.gds) $(LAYOUT_RUN) flow/gds.tcl \
		> $(dir $@)6_gds.log 2>&1 || (tail -20 $(dir $@)6_gds.log; exit 1)

eco-route: $(ECO)/pnr/6_final.odb
eco-gds: $(ECO)/pnr/6_final.gds

# the patched design's description for the sign-off command, its paths on the copy
$(ECO)/design.json: $(ECO)/src/patched
	python3 -c 'import json, sys; \
		design = json.load(open(sys.argv[1])); \
		copy = lambda path: sys.argv[2] + "/" + path; \
		design["files"] = [copy(line.strip()) for line in open(sys.argv[2] + "/rtl/cabac_cluster.f") if line.strip()]; \
		design["bench"]["files"] = [copy(path) for path in design["bench"]["files"]]; \
		design["model"] = copy(design["model"]); \
		json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO)/src/designs/cabac_cluster.json $(ECO)/src $@

eco-design: $(ECO)/design.json

# sign-off of the ECO's cluster, and the project's own checks on its netlist and layout
ECO_NETLISTS = CLUSTER_NETLIST=$(ECO)/pnr/6_final.v CLUSTER_PARTITION_NETLIST=$(PARTITION)/pnr/6_final.v \
	PARTITION_NETLIST=$(PARTITION)/pnr/6_final.v BIST_CLUSTER_NETLIST=$(ECO)/pnr/6_final.v \
	LATENCY_CLUSTER_NETLIST=$(ECO)/pnr/6_final.v CHECKS=$(BUILD)/checks_eco LATENCY=$(BUILD)/latency_eco
ECO_CHAIN_LENGTHS = $(call chain_lengths,$(ECO)/pnr/6_eco.log)

signoff-cluster-eco: gds views eco-gds eco-synth eco-design
	signoff run signoff/cabac_cluster_eco.toml -j $(THREADS) -D build=$(BUILD) $(SIGNOFF_FLAGS) \
		--out $(BUILD)/signoff/cabac_cluster_eco

own-checks-eco: eco-scan-bist eco-xcheck eco-flat eco-floorplan eco-ir

eco-scan-bist: gds views eco-gds
	$(MAKE) scan-check-cluster bist-check-cluster latency-netlist row-tags-netlist $(ECO_NETLISTS) \
		CLUSTER_CHAIN_LENGTHS="$(ECO_CHAIN_LENGTHS)"

eco-xcheck: eco-source
	$(MAKE) xcheck-cluster CHECKS=$(BUILD)/checks_eco CHECK_CLUSTER_RTL="$$(tr '\n' ' ' < $(ECO)/src/cabac_cluster.f)"

eco-flat: gds eco-gds
	$(MAKE) flat-timing FLAT_CLUSTER=$(ECO) FLAT=$(BUILD)/checks_eco/flat

eco-floorplan: views eco-gds
	$(call FLOORPLAN_CHECK,$(ECO)/pnr/6_final.def,cabac_cluster) > $(ECO)/pnr/floorplan_check.log 2>&1 \
		|| (grep -E "^FAIL|Error" $(ECO)/pnr/floorplan_check.log; exit 1)
	@grep "floorplan:" $(ECO)/pnr/floorplan_check.log

# the exact IR run reads the power table of the ECO's sign-off run
eco-ir: gds eco-gds
	$(MAKE) ir-exact IR_EXACT=$(ECO)/pnr cluster_run=$(BUILD)/signoff/cabac_cluster_eco IR_EXACT_RAILS=1


# the hand-off views of the ECO's cluster, beside the release's partition views
handoff-eco:
	$(MAKE) handoff handoff_cluster=$(ECO) HANDOFF=$(BUILD)/handoff_eco

# CI: the patched design's function checks
bench-cluster-eco: eco-design
	signoff run signoff/cabac_cluster_eco.toml --only lock,design,bench --out $(BUILD)/signoff/function_cluster_eco
ci: bench-cluster-eco

eco-clean:
	rm -rf $(ECO) $(BUILD)/checks_eco $(BUILD)/latency_eco $(BUILD)/signoff/cabac_cluster_eco $(BUILD)/handoff_eco
clean: eco-clean

.PHONY: eco-scan-bist eco-xcheck eco-flat eco-floorplan eco-ir signoff-cluster-eco own-checks-eco bench-cluster-eco handoff-eco eco-clean eco-design
endif
