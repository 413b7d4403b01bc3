# Snapshot move latency and the same-context bin rate, timed at the macros'
# pins by the function benches with their probes bound in. The sign-off
# command's bench runs leave the probes out, because a bench there may not reach
# inside the design.
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
LATENCY := $(BUILD)/latency
LATENCY_SEED ?= 1
LATENCY_TIME_LIMIT ?= 1800
LATENCY_THREADS ?= 4
LATENCY_PARTITION_NETLIST ?= $(BUILD)/cabac_partition/pnr/6_final.v
LATENCY_CLUSTER_NETLIST ?= $(BUILD)/cabac_cluster/pnr/6_final.v
LATENCY_CLUSTER_TEST ?= ring
LATENCY_OPTIONS ?=

LATENCY_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LATENCY_CELLS := $(wildcard $(LATENCY_KIT)/asap7sc7p5t_*.v) $(LATENCY_KIT)/empty.v
LATENCY_MACROS := $(wildcard sim/*.sv)
LATENCY_PACKAGES := model/cabac_model_pkg.sv tb/cabac_stimulus_pkg.sv tb/cabac_check_pkg.sv tb/cabac_link_pkg.sv
LATENCY_PARTITION_BENCH := $(LATENCY_PACKAGES) tb/cabac_partition_tb.sv tb/bin_queue_probe.sv
LATENCY_CLUSTER_BENCH := $(LATENCY_PACKAGES) tb/cabac_row_tag_monitor.sv tb/cabac_cluster_tb.sv tb/snapshot_probe.sv
LATENCY_RUN = timeout $(LATENCY_TIME_LIMIT) $(SIMULATION_RUN) --seed $(LATENCY_SEED) --threads $(LATENCY_THREADS) \
	--build-threads $(LATENCY_THREADS)

.PHONY: latency latency-rtl latency-netlist

# file lists: rtl, or the final netlists with the kit's cell models
$(LATENCY)/rtl_partition.f: rtl/cabac_partition.f FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(shell cat rtl/cabac_partition.f) $(LATENCY_MACROS) $(LATENCY_PARTITION_BENCH) > $@

$(LATENCY)/rtl_cluster.f: rtl/cabac_cluster.f FORCE
	@mkdir -p $(dir $@)
	@printf '%s\n' $(shell cat rtl/cabac_cluster.f) $(LATENCY_MACROS) $(LATENCY_CLUSTER_BENCH) > $@

$(LATENCY)/vt_cells.v: tests/scan/cells/vt_variants.py $(LATENCY_CELLS)
	@mkdir -p $(dir $@)
	python3 tests/scan/cells/vt_variants.py $@ $(LATENCY_CELLS)

$(LATENCY)/netlist_partition.f: $(LATENCY_PARTITION_NETLIST) $(LATENCY)/vt_cells.v FORCE
	@printf '%s\n' rtl/common/cabac_pkg.sv $(LATENCY_PARTITION_BENCH) $(LATENCY_PARTITION_NETLIST) $(LATENCY_MACROS) > $@
	@printf -- '-v %s\n' $(LATENCY_CELLS) $(LATENCY)/vt_cells.v >> $@

$(LATENCY)/netlist_cluster.f: $(LATENCY_CLUSTER_NETLIST) $(LATENCY_PARTITION_NETLIST) $(LATENCY)/vt_cells.v FORCE
	@printf '%s\n' rtl/common/cabac_pkg.sv $(LATENCY_CLUSTER_BENCH) $(LATENCY_CLUSTER_NETLIST) $(LATENCY_PARTITION_NETLIST) \
		$(LATENCY_MACROS) > $@
	@printf -- '-v %s\n' $(LATENCY_CELLS) $(LATENCY)/vt_cells.v >> $@

# one bench run with its probes: file list, top, test, log, more options
define latency_run
	$(LATENCY_RUN) -f $(1) --top $(2) +test=$(3) +latency $(LATENCY_OPTIONS) $(5) > $(4) 2>&1 || (tail -30 $(4); exit 1)
	@grep -q "^BENCH PASS" $(4) || (grep "BENCH FAIL" $(4) | head -20; exit 1)
	@grep -E "^(forwarding|snapshot latency):" $(4)
endef

# the partition's stall run ends in the directed same-context run
latency-rtl: $(LATENCY)/rtl_partition.f $(LATENCY)/rtl_cluster.f
	$(call latency_run,$(LATENCY)/rtl_partition.f,cabac_partition_tb,stall,$(LATENCY)/rtl_partition.log)
	$(call latency_run,$(LATENCY)/rtl_cluster.f,cabac_cluster_tb,$(LATENCY_CLUSTER_TEST),$(LATENCY)/rtl_cluster.log)

latency-netlist: $(LATENCY)/netlist_partition.f $(LATENCY)/netlist_cluster.f
	$(call latency_run,$(LATENCY)/netlist_partition.f,cabac_partition_tb,stall,$(LATENCY)/netlist_partition.log,-nospecify)
	$(call latency_run,$(LATENCY)/netlist_cluster.f,cabac_cluster_tb,$(LATENCY_CLUSTER_TEST),$(LATENCY)/netlist_cluster.log,-nospecify)

latency: latency-rtl latency-netlist

FORCE:

# The row tag registers on a final cluster netlist: the row_tags run of the cluster bench,
# whose monitor reads the registers through the register port and follows the snapshots at
# the cluster's pins. The check must fail on a netlist without the registers
# (ROW_TAG_BAD_NETLIST), and with the bench's own verdict, not a build error.
ROW_TAG_SOURCES ?= .
ROW_TAG_CLUSTER_NETLIST ?= $(BUILD)/cabac_cluster/pnr/6_final.v
ROW_TAG_PARTITION_NETLIST ?= $(LATENCY_PARTITION_NETLIST)
ROW_TAG_BAD_NETLIST ?= $(BUILD)/cabac_cluster/untagged/synth/synth.v
ROW_TAG_BENCH = $(addprefix $(ROW_TAG_SOURCES)/,model/cabac_model_pkg.sv tb/cabac_stimulus_pkg.sv tb/cabac_check_pkg.sv \
	tb/cabac_link_pkg.sv tb/cabac_row_tag_monitor.sv tb/cabac_cluster_tb.sv)

.PHONY: row-tags-netlist

# a file list for each cluster netlist: the one to check and the one that must fail
$(LATENCY)/row_tags_%.f: $(LATENCY)/vt_cells.v FORCE
	@printf '%s\n' rtl/common/cabac_pkg.sv $(ROW_TAG_BENCH) $(ROW_TAG_$*_NETLIST) $(ROW_TAG_PARTITION_NETLIST) \
		$(LATENCY_MACROS) > $@
	@printf -- '-v %s\n' $(LATENCY_CELLS) $(LATENCY)/vt_cells.v >> $@

row-tags-netlist: $(LATENCY)/row_tags_CLUSTER.f $(LATENCY)/row_tags_BAD.f
	$(LATENCY_RUN) -f $(LATENCY)/row_tags_CLUSTER.f --top cabac_cluster_tb +test=row_tags -nospecify \
		> $(LATENCY)/row_tags.log 2>&1 || (tail -30 $(LATENCY)/row_tags.log; exit 1)
	@grep -q "^BENCH PASS" $(LATENCY)/row_tags.log || (grep "BENCH FAIL" $(LATENCY)/row_tags.log | head -20; exit 1)
	@echo "row tags: $(ROW_TAG_CLUSTER_NETLIST) reads as the interface specifies"
	@test -s $(ROW_TAG_BAD_NETLIST) || (echo "row tags: no netlist without the registers at $(ROW_TAG_BAD_NETLIST)"; exit 1)
	@if $(LATENCY_RUN) -f $(LATENCY)/row_tags_BAD.f --top cabac_cluster_tb +test=row_tags -nospecify \
		> $(LATENCY)/row_tags_bad.log 2>&1 && grep -q "^BENCH PASS" $(LATENCY)/row_tags_bad.log; then \
		echo "row tag check passed a netlist without the registers"; exit 1; fi
	@grep -q "^BENCH FAIL: cycle .*ROW_TAG" $(LATENCY)/row_tags_bad.log \
		|| (echo "row tags: the run without the registers stopped before the bench judged them"; tail -20 $(LATENCY)/row_tags_bad.log; exit 1)
	@echo "row tags: $(ROW_TAG_BAD_NETLIST), without the registers, fails: $$(grep -m1 -E 'BENCH FAIL|ROW_TAG|Error' $(LATENCY)/row_tags_bad.log | cut -c1-160)"
