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

.PHONY: scan-check-partition scan-check-cluster xcheck-partition xcheck-cluster bist-check-cluster

$(CHECKS)/vt_cells.v $(CHECKS)/bist/vt_cells.v: tests/scan/cells/vt_variants.py $(CELL_MODELS)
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

# memory test of all 40 macros through the register port, on the final netlists
BIST_CLUSTER_NETLIST ?= $(BUILD)/cabac_cluster/pnr/6_final.v
BIST_PARTITION_NETLIST ?= $(BUILD)/cabac_partition/pnr/6_final.v
BIST_THREADS ?= 4
BIST_CHECKS := $(CHECKS)/bist
BIST_RUN = timeout $(CHECK_TIME_LIMIT) $(SIMULATION_RUN) -f $(BIST_CHECKS)/cluster.f --top tb --seed $(CHECK_SEED) \
	-nospecify --threads $(BIST_THREADS) --build-threads $(BIST_THREADS)

# one stuck-at cell a run, as partition:macro:model:instance:bit:value
# Every macro kind is hit once, in both fail registers and in the last bit of
# BIST_FAIL_LOW. The expected fail bit is given apart from the aim, so a bit
# read from the wrong place fails the run.
BIST_FAULTS ?= 5:4:fakeram7_256x32:u_sub_buffer.g_half[1]:17:1 \
	0:0:fakeram7_64x28:u_snapshot_unit.u_outgoing:0:1 \
	3:1:fakeram7_64x28:u_snapshot_unit.u_incoming:27:0 \
	6:2:fakeregfile_128x64:u_bin_queue:63:1 \
	7:3:fakeram7_256x32:u_sub_buffer.g_half[0]:31:0

bist_field = $(word $(2),$(subst :, ,$(1)))
bist_stuck = +stuck_macro=$(call bist_field,$(1),3) \
	'+stuck_instance=g_partition[$(call bist_field,$(1),1)].u_partition.$(call bist_field,$(1),4)' \
	+stuck_bit=$(call bist_field,$(1),5) +stuck_value=$(call bist_field,$(1),6)
bist_log = $(BIST_CHECKS)/fault_$(call bist_field,$(1),1)_$(call bist_field,$(1),2)$(2).log

define bist_fault_run
	$(BIST_RUN) $(call bist_stuck,$(1)) +fail_partition=$(call bist_field,$(1),1) +fail_macro=$(call bist_field,$(1),2) \
		> $(call bist_log,$(1)) 2>&1 || (tail -30 $(call bist_log,$(1)); exit 1)
	@grep "^bist:" $(call bist_log,$(1)) | grep -v " pass$$"

endef

$(BIST_CHECKS)/cluster.f: $(BIST_CLUSTER_NETLIST) $(BIST_PARTITION_NETLIST) $(BIST_CHECKS)/vt_cells.v FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' tests/bist/cluster_bist_tb.sv $(BIST_CLUSTER_NETLIST) $(BIST_PARTITION_NETLIST) $(MACRO_MODELS) > $@
	@printf -- '-v %s\n' $(CELL_MODELS) $(BIST_CHECKS)/vt_cells.v >> $@

bist-check-cluster: BAD_FAULT = $(firstword $(BIST_FAULTS))
bist-check-cluster: $(BIST_CHECKS)/cluster.f
	$(BIST_RUN) > $(BIST_CHECKS)/pass.log 2>&1 || (tail -30 $(BIST_CHECKS)/pass.log; exit 1)
	@grep "^bist:" $(BIST_CHECKS)/pass.log
	$(foreach fault,$(BIST_FAULTS),$(call bist_fault_run,$(fault)))
	@# the check must fail on a bad input: the pass run on a faulty model
	@if $(BIST_RUN) $(call bist_stuck,$(BAD_FAULT)) > $(call bist_log,$(BAD_FAULT),_as_pass) 2>&1; then \
		echo "bist check passed a stuck-at cell"; exit 1; fi
	@grep -E "^bist: (partition [0-9]+ macro [0-9]+ fail|[0-9]+ failures)" $(call bist_log,$(BAD_FAULT),_as_pass)
	@grep -q "^bist: partition $(call bist_field,$(BAD_FAULT),1) macro $(call bist_field,$(BAD_FAULT),2) fail$$" \
		$(call bist_log,$(BAD_FAULT),_as_pass)

FORCE:
