BUILD ?= build
IR_HIER := $(BUILD)/cabac_cluster/pnr
IR_SCALE ?= 1.25
IR_SUPPLY_V = 0.63
IR_LIMIT_PCT ?= 3.0
IR_JOBS ?= 4
CIRCUIT_RUN ?= ngspice -b

# the partition's power and its memories' share come from its sign-off run, unless both are given
PARTITION_REPORT ?= $(BUILD)/signoff/cabac_partition/report.json
IR_PARTITION_MW ?=
IR_MACRO_MW ?=
ir_power = $(if $(IR_PARTITION_MW),$(IR_PARTITION_MW) $(IR_MACRO_MW),$(shell python3 flow/cabac_cluster/ir_hier.py power $(PARTITION_REPORT)))
ir_partition_mw = $(word 1,$(ir_power))
ir_macro_mw = $(word 2,$(ir_power))

.PHONY: ir-hier

$(IR_HIER)/ir_hier.inputs: STAMP_SETTINGS = IR_SCALE=$(IR_SCALE) IR_LIMIT_PCT=$(IR_LIMIT_PCT) power=$(ir_power)
$(IR_HIER)/ir_hier.inputs: signoff/cabac_partition.limits.toml $(wildcard $(PARTITION_REPORT)) FORCE
	$(stamp)

# top: the cluster's grid from its bumps, each partition one sink over its pins
$(IR_HIER)/ir_hier_top.log: $(IR_HIER)/5_route.odb $(IR_HIER)/ir_hier.inputs flow/cabac_cluster/ir_hier_top.tcl \
		flow/cabac_cluster/bumps.tcl flow/cabac_cluster/ir_hier.py
	@test -n "$(ir_macro_mw)" || { echo "ir-hier: no partition power, see $(PARTITION_REPORT)"; exit 1; }
	$(CLUSTER_LAYOUT) THREADS=$(IR_JOBS) TOP_DB=$(abspath $<) IR_SCALE=$(IR_SCALE) PARTITION_POWER_MW=$(ir_partition_mw) \
		$(LAYOUT_RUN) flow/cabac_cluster/ir_hier_top.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	python3 flow/cabac_cluster/ir_hier.py top $(IR_HIER) $(IR_JOBS) $(CIRCUIT_RUN) >> $@.tmp || (tail -5 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^ir_hier:\|top:" $@

# partition: its own grid and currents, fed at the crossings of each placement
$(IR_HIER)/ir_hier_partition.log: $(BUILD)/cabac_partition/pnr/5_route.odb $(IR_HIER)/ir_hier_top.log \
		flow/cabac_cluster/ir_hier_partition.tcl
	$(PARTITION_LAYOUT) OUT_DIR=$(abspath $(IR_HIER)) THREADS=$(IR_JOBS) PARTITION_DB=$(abspath $<) IR_SCALE=$(IR_SCALE) \
		PARTITION_POWER_MW=$(ir_partition_mw) MACRO_POWER_MW=$(ir_macro_mw) \
		POWER_TABLE=$(abspath $(dir $(PARTITION_REPORT))power/instances.tsv) \
		MACRO_MW="$$(sed -n 's/^macro_mw\.\([A-Za-z0-9_]*\) = \(.*\)/\1 \2/p' signoff/cabac_partition.limits.toml)" \
		$(LAYOUT_RUN) flow/cabac_cluster/ir_hier_partition.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^ir_hier: [ic]" $@

# totals against the sum of both shares; the maps are drawn whatever the verdict
$(IR_HIER)/ir_hier.txt: $(IR_HIER)/ir_hier_partition.log flow/ir_map.py
	python3 flow/cabac_cluster/ir_hier.py partitions $(IR_HIER) $(IR_SUPPLY_V) $(IR_LIMIT_PCT) $(IR_JOBS) $(CIRCUIT_RUN) \
		> $@.tmp; status=$$?; \
	size=$$(sed -n 's/.*outline:.*die \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' $(IR_HIER)/2_floorplan.log); \
	for rail in VDD VSS; do python3 flow/ir_map.py $(IR_HIER)/ir_hier_$$rail.voltage.csv $$rail $(IR_SUPPLY_V) $$size \
		$(IR_HIER)/ir_hier_$$rail.png - >> $@.tmp || status=1; done; \
	grep -v "agree within" $@.tmp; \
	if [ $$status -ne 0 ]; then mv $@.tmp $(IR_HIER)/ir_hier_failed.txt; exit 1; fi; mv $@.tmp $@

ir-hier: $(IR_HIER)/ir_hier.txt
