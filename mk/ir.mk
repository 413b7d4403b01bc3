BUILD ?= build
IR_SCALE ?= 1.25
IR_SUPPLY_V = 0.63
IR_LIMIT_PCT ?= 3.0
IR_JOBS ?= 4
CIRCUIT_RUN ?= ngspice -b

# exact run: the top's routed grid and eight copies of the partition's, solved flat per rail,
# each level at the instance powers of its own workload run
IR_EXACT := $(CLUSTER)/pnr
IR_EXACT_RAILS ?= 2
SIGNOFF_RUNS ?= $(BUILD)/signoff
partition_run := $(SIGNOFF_RUNS)/cabac_partition$(grade)
cluster_run := $(SIGNOFF_RUNS)/cabac_cluster$(grade)
partition_limits := signoff/cabac_partition$(grade).limits.toml
cluster_limits := signoff/cabac_cluster$(grade).limits.toml

# one run per memory basis, by file stem: ir_exact takes each memory at its assumed power
# alone, which is the specification's peak load; ir_exact_conservative adds the memory's
# Liberty power to it, as the sign-off command's own power and IR figures do
ir_exact_stems := ir_exact ir_exact_conservative
ir_basis_ir_exact := spec
ir_basis_ir_exact_conservative := conservative

.PHONY: ir-exact

$(ir_exact_stems:%=$(IR_EXACT)/%/ir_exact.inputs): private STAMP_SETTINGS = IR_SCALE=$(IR_SCALE) IR_SUPPLY_V=$(IR_SUPPLY_V)
$(ir_exact_stems:%=$(IR_EXACT)/%/ir_exact.inputs): $(IR_EXACT)/%/ir_exact.inputs: \
		$(partition_run)/power/instances.tsv $(partition_run)/report.json \
		$(cluster_run)/power/instances.tsv $(cluster_run)/report.json \
		$(partition_limits) $(cluster_limits) FORCE
	$(stamp)

# power lists, with the composition of each level beside them
$(ir_exact_stems:%=$(IR_EXACT)/%/partition.power): $(IR_EXACT)/%/partition.power: $(IR_EXACT)/%/ir_exact.inputs \
		flow/cabac_cluster/ir_exact.py
	python3 flow/cabac_cluster/ir_exact.py powers $(ir_basis_$*) $(partition_run)/power/instances.tsv \
		$(partition_run)/report.json $(partition_limits) $(IR_SCALE) $@.tmp > $@.log || (cat $@.log; exit 1)
	@cat $@.log
	@mv $@.tmp $@

$(ir_exact_stems:%=$(IR_EXACT)/%/top.power): $(IR_EXACT)/%/top.power: $(IR_EXACT)/%/ir_exact.inputs \
		flow/cabac_cluster/ir_exact.py
	python3 flow/cabac_cluster/ir_exact.py powers $(ir_basis_$*) $(cluster_run)/power/instances.tsv \
		$(cluster_run)/report.json $(cluster_limits) $(IR_SCALE) $@.tmp \
		cabac_partition $(partition_run)/power/instances.tsv $(partition_run)/report.json \
		$(partition_limits) > $@.log || (cat $@.log; exit 1)
	@cat $@.log
	@mv $@.tmp $@

# supply decks of each level, written by the router
$(ir_exact_stems:%=$(IR_EXACT)/%_partition.log): $(IR_EXACT)/%_partition.log: $(PARTITION)/pnr/6_final.odb \
		$(IR_EXACT)/%/partition.power flow/cabac_cluster/ir_exact_partition.tcl flow/cabac_cluster/ir_exact_powers.tcl
	$(PARTITION_LAYOUT) THREADS=$(IR_JOBS) PARTITION_DB=$(abspath $<) POWER_LIST=$(abspath $(IR_EXACT)/$*/partition.power) \
		IR_DIR=$(abspath $(IR_EXACT)) IR_NAME=$* IR_SUPPLY_V=$(IR_SUPPLY_V) \
		$(LAYOUT_RUN) flow/cabac_cluster/ir_exact_partition.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^ir_exact:" $@

$(ir_exact_stems:%=$(IR_EXACT)/%_top.log): $(IR_EXACT)/%_top.log: $(IR_EXACT)/6_final.odb $(IR_EXACT)/%/top.power \
		flow/cabac_cluster/ir_exact_top.tcl flow/cabac_cluster/ir_exact_powers.tcl flow/cabac_cluster/bumps.tcl
	$(CLUSTER_LAYOUT) THREADS=$(IR_JOBS) TOP_DB=$(abspath $<) POWER_LIST=$(abspath $(IR_EXACT)/$*/top.power) \
		IR_DIR=$(abspath $(IR_EXACT)) IR_NAME=$* IR_SUPPLY_V=$(IR_SUPPLY_V) \
		$(LAYOUT_RUN) flow/cabac_cluster/ir_exact_top.tcl > $@.tmp 2>&1 || (tail -20 $@.tmp; exit 1)
	@mv $@.tmp $@
	@grep -h "^ir_exact:" $@

# the flat solves, then the maps whatever the verdict; a failed run leaves no table
$(ir_exact_stems:%=$(IR_EXACT)/%.txt): $(IR_EXACT)/%.txt: $(IR_EXACT)/%_top.log $(IR_EXACT)/%_partition.log \
		flow/cabac_cluster/ir_exact.py flow/ir_map.py
	@rm -f $@ $(IR_EXACT)/$*_failed.txt $(foreach rail,VDD VSS,$(IR_EXACT)/$*_$(rail).voltage.csv $(IR_EXACT)/$*_$(rail).png)
	cat $(IR_EXACT)/$*/partition.power.log $(IR_EXACT)/$*/top.power.log > $(IR_EXACT)/$*.log; \
	python3 flow/cabac_cluster/ir_exact.py solve $(ir_basis_$*) $(IR_EXACT) $* $(IR_SUPPLY_V) $(IR_LIMIT_PCT) $(IR_SCALE) \
		$(IR_EXACT_RAILS) $@.tmp $(CIRCUIT_RUN) >> $(IR_EXACT)/$*.log 2>&1; status=$$?; \
	size=$$(sed -n 's/.*outline:.*die \([0-9.]*\) x \([0-9.]*\) um.*/\1 \2/p' $(IR_EXACT)/2_floorplan.log); \
	test -n "$$size" || status=1; \
	for rail in VDD VSS; do test -f $(IR_EXACT)/$*_$$rail.voltage.csv || continue; \
		python3 flow/ir_map.py $(IR_EXACT)/$*_$$rail.voltage.csv $$rail $(IR_SUPPLY_V) $$size \
		$(IR_EXACT)/$*_$$rail.png - >> $(IR_EXACT)/$*.log 2>&1 || status=1; done; \
	if [ -f $@.tmp ]; then cat $@.tmp; else tail -3 $(IR_EXACT)/$*.log; status=1; fi; \
	if [ $$status -ne 0 ]; then test -f $@.tmp && mv $@.tmp $(IR_EXACT)/$*_failed.txt; exit 1; fi; \
	mv $@.tmp $@

# the specification's load first, as the main result
ir-exact: $(ir_exact_stems:%=$(IR_EXACT)/%.txt)
