# scan shift and four-state reset checks, simulated with poppy
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
SIMULATION_RUN ?= poppy sim
CHECK_SEED ?= 1
LANES ?= 4
CHECK_TIME_LIMIT ?= 3600

CHECKS := $(BUILD)/checks
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
MACRO_MODELS := $(wildcard sim/*.sv)

# rtl lists: the synthesis lists where they exist, else every file, packages first
RTL_PACKAGES := rtl/common/cabac_pkg.sv $(filter-out rtl/common/cabac_pkg.sv,$(wildcard rtl/*/*_pkg.sv))
ALL_PARTITION_RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(wildcard rtl/common/*.sv rtl/partition/*.sv))
ALL_CLUSTER_RTL := $(filter-out $(RTL_PACKAGES),$(wildcard rtl/cluster/*.sv))
CHECK_PARTITION_RTL := $(if $(wildcard rtl/cabac_partition.f),$(shell cat rtl/cabac_partition.f),$(ALL_PARTITION_RTL))
CHECK_CLUSTER_RTL := $(if $(wildcard rtl/cabac_cluster.f),$(shell cat rtl/cabac_cluster.f),$(ALL_CLUSTER_RTL))
CHECK_CLUSTER_RTL := $(CHECK_PARTITION_RTL) $(filter-out $(CHECK_PARTITION_RTL),$(CHECK_CLUSTER_RTL))

# netlists and the placement logs that give the expected chain lengths
PARTITION_NETLIST ?= $(BUILD)/cabac_partition/pnr/3_place.v
PARTITION_PLACE_LOG ?= $(BUILD)/cabac_partition/pnr/3_place.log
CLUSTER_NETLIST ?= $(BUILD)/cabac_cluster/pnr/3_place.v
CLUSTER_PLACE_LOG ?= $(BUILD)/cabac_cluster/pnr/3_place.log
CLUSTER_PARTITION_NETLIST ?= $(PARTITION_NETLIST)

# "scan: chain K holds N flops" to N0,N1,...; the last report of a chain stands
chain_lengths = $(shell awk 'match($$0, /scan: chain [0-9]+ holds [0-9]+ flops/) { split(substr($$0, RSTART, RLENGTH), word, " "); length_of[word[3]] = word[5]; if (word[3] + 1 > count) count = word[3] + 1 } END { for (k = 0; k < count; k++) printf "%s%s", (k ? "," : ""), length_of[k] }' $(1))

.PHONY: scan-check-partition scan-check-cluster xcheck-partition xcheck-cluster

$(CHECKS)/vt_cells.v: tests/scan/cells/vt_variants.py $(CELL_MODELS)
	@mkdir -p $(dir $@)
	python3 tests/scan/cells/vt_variants.py $@ $(CELL_MODELS)

# scan shift on a placed netlist, rst_n held low
$(CHECKS)/scan_partition.f: $(PARTITION_NETLIST) $(CHECKS)/vt_cells.v FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' tests/scan/scan_shift_tb.sv $(PARTITION_NETLIST) $(MACRO_MODELS) > $@
	@printf -- '-v %s\n' $(CELL_MODELS) $(CHECKS)/vt_cells.v >> $@

scan-check-partition: $(CHECKS)/scan_partition.f
	@test -n "$(call chain_lengths,$(PARTITION_PLACE_LOG))" || (echo "no chain lengths in $(PARTITION_PLACE_LOG)"; exit 1)
	timeout $(CHECK_TIME_LIMIT) $(SIMULATION_RUN) -f $< --top tb --seed $(CHECK_SEED) -nospecify -GCLUSTER=0 \
		+chain_lengths=$(call chain_lengths,$(PARTITION_PLACE_LOG)) > $(CHECKS)/scan_partition.log 2>&1 \
		|| (tail -30 $(CHECKS)/scan_partition.log; exit 1)
	@grep "^scan:" $(CHECKS)/scan_partition.log

# the partitions are hardened macros of the cluster, simulated from their own netlist
CLUSTER_CHAIN_LENGTHS ?= $(call chain_lengths,$(CLUSTER_PLACE_LOG))

$(CHECKS)/scan_cluster.f: $(CLUSTER_NETLIST) $(CLUSTER_PARTITION_NETLIST) $(CHECKS)/vt_cells.v FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' tests/scan/scan_shift_tb.sv $(CLUSTER_NETLIST) $(CLUSTER_PARTITION_NETLIST) $(MACRO_MODELS) > $@
	@printf -- '-v %s\n' $(CELL_MODELS) $(CHECKS)/vt_cells.v >> $@

scan-check-cluster: $(CHECKS)/scan_cluster.f
	@test -n "$(CLUSTER_CHAIN_LENGTHS)" || (echo "no chain lengths in $(CLUSTER_PLACE_LOG)"; exit 1)
	timeout $(CHECK_TIME_LIMIT) $(SIMULATION_RUN) -f $< --top tb --seed $(CHECK_SEED) -nospecify -GCLUSTER=1 \
		+chain_lengths=$(CLUSTER_CHAIN_LENGTHS) > $(CHECKS)/scan_cluster.log 2>&1 \
		|| (tail -30 $(CHECKS)/scan_cluster.log; exit 1)
	@grep "^scan:" $(CHECKS)/scan_cluster.log

# four-state reset check on the rtl
$(CHECKS)/xcheck_partition.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(CHECK_PARTITION_RTL) $(filter-out $(CHECK_PARTITION_RTL),$(MACRO_MODELS)) tests/xcheck/reset_x_tb.sv > $@

$(CHECKS)/xcheck_cluster.f: FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(CHECK_CLUSTER_RTL) $(filter-out $(CHECK_CLUSTER_RTL),$(MACRO_MODELS)) tests/xcheck/reset_x_tb.sv > $@

xcheck-partition: $(CHECKS)/xcheck_partition.f
	$(SIMULATION_RUN) --timescale 1ns/100fs -f $< --top tb --seed $(CHECK_SEED) -GCLUSTER=0 -GLANES=$(LANES) \
		> $(CHECKS)/xcheck_partition.log 2>&1 || (cat $(CHECKS)/xcheck_partition.log; exit 1)
	@grep "^xcheck:" $(CHECKS)/xcheck_partition.log

xcheck-cluster: $(CHECKS)/xcheck_cluster.f
	$(SIMULATION_RUN) --timescale 1ns/100fs -f $< --top tb --seed $(CHECK_SEED) -GCLUSTER=1 \
		> $(CHECKS)/xcheck_cluster.log 2>&1 || (cat $(CHECKS)/xcheck_cluster.log; exit 1)
	@grep "^xcheck:" $(CHECKS)/xcheck_cluster.log

FORCE:
