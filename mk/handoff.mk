BUILD ?= build
HANDOFF := $(BUILD)/handoff$(grade)
HANDOFF_RUNS := $(HANDOFF)/timing
HANDOFF_THREADS ?= 4
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typical fast
handoff_partition := $(PARTITION)
handoff_cluster := $(CLUSTER)
handoff_views := $(handoff_partition)/views
handoff_level_cabac_partition = $(handoff_partition)
handoff_level_cabac_cluster = $(handoff_cluster)

# the constraints of each level, a grade's where it has its own
handoff_sdcs_cabac_partition = $(PARTITION_FUNC_SDC) constraints/cabac_partition.shift.sdc \
	constraints/cabac_partition_common.sdc $(GRADE_SDC)
handoff_sdcs_cabac_cluster = $(CLUSTER_FUNC_SDC) $(if $(GRADE),constraints/cabac_cluster$(grade).shift.sdc,constraints/cabac_cluster.shift.sdc) \
	$(CLUSTER_COMMON_SDC) $(GRADE_SDC)
handoff_mode_sdc = $(filter %.$(2).sdc,$(handoff_sdcs_$(1)))

# the final database of each level, and the log of the stage that wrote it with its netlist and SPEF
HANDOFF_STAGE ?= 6_final
HANDOFF_STAGE_LOG ?= 6_eco.log

# the exact IR run's table per placement, its maps per rail at 1.25 times peak, and its log,
# at the specification's load and at the conservative memory power; the maps come with the table
IR_EXACT_TABLE ?= $(handoff_cluster)/pnr/ir_exact.txt
IR_EXACT_MAPS ?= $(handoff_cluster)/pnr/ir_exact_VDD.png $(handoff_cluster)/pnr/ir_exact_VSS.png
IR_EXACT_LOG ?= $(handoff_cluster)/pnr/ir_exact.log
$(IR_EXACT_MAPS): $(IR_EXACT_TABLE)
IR_CONSERVATIVE_TABLE ?= $(handoff_cluster)/pnr/ir_exact_conservative.txt
IR_CONSERVATIVE_MAPS ?= $(handoff_cluster)/pnr/ir_exact_conservative_VDD.png \
	$(handoff_cluster)/pnr/ir_exact_conservative_VSS.png
IR_CONSERVATIVE_LOG ?= $(handoff_cluster)/pnr/ir_exact_conservative.log
$(IR_CONSERVATIVE_MAPS): $(IR_CONSERVATIVE_TABLE)

.PHONY: handoff

# latency and resolved constraints of each routed level, one mode and corner a session;
# the stem is MODE.CORNER
handoff_mode = $(word 1,$(subst ., ,$*))
handoff_corner = $(word 2,$(subst ., ,$*))

$(HANDOFF_RUNS)/cabac_partition.%.rpt $(HANDOFF_RUNS)/cabac_partition.%.sdc: $(handoff_partition)/pnr/$(HANDOFF_STAGE).odb \
		$(handoff_partition)/pnr/6_final.spef flow/handoff.tcl flow/setup.tcl $(handoff_sdcs_cabac_partition)
	@mkdir -p $(HANDOFF_RUNS)
	BLOCK=cabac_partition OUT_DIR=$(abspath $(handoff_partition)/pnr) HANDOFF_STAGE=$(HANDOFF_STAGE) THREADS=$(HANDOFF_THREADS) \
		SDC=$(abspath $(call handoff_mode_sdc,cabac_partition,$(handoff_mode))) CORNERS=$(handoff_corner) HANDOFF_MODE=$(handoff_mode) \
		HANDOFF_REPORT=$(abspath $(HANDOFF_RUNS)/cabac_partition.$*.rpt) HANDOFF_SDC=$(abspath $(HANDOFF_RUNS)/cabac_partition.$*.sdc) \
		$(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_RUNS)/cabac_partition.$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_RUNS)/cabac_partition.$*.log; exit 1)

# the cluster reads each partition by its view of the same corner; the slow session
# also writes the cluster's abstract
$(HANDOFF_RUNS)/cabac_cluster.%.rpt $(HANDOFF_RUNS)/cabac_cluster.%.sdc: $(handoff_cluster)/pnr/$(HANDOFF_STAGE).odb \
		$(handoff_cluster)/pnr/6_final.spef $(handoff_views)/cabac_partition.lef \
		$(foreach corner,$(HANDOFF_CORNERS),$(handoff_views)/cabac_partition_$(corner).lib) \
		flow/handoff.tcl flow/setup.tcl $(handoff_sdcs_cabac_cluster)
	@mkdir -p $(HANDOFF_RUNS)
	BLOCK=cabac_cluster OUT_DIR=$(abspath $(handoff_cluster)/pnr) HANDOFF_STAGE=$(HANDOFF_STAGE) THREADS=$(HANDOFF_THREADS) \
		SDC=$(abspath $(call handoff_mode_sdc,cabac_cluster,$(handoff_mode))) CORNERS=$(handoff_corner) HANDOFF_MODE=$(handoff_mode) \
		EXTRA_LEFS=$(abspath $(handoff_views)/cabac_partition.lef) \
		EXTRA_LIBS="$(handoff_corner) $(abspath $(handoff_views)/cabac_partition_$(handoff_corner).lib)" \
		$(if $(filter func.slow,$*),HANDOFF_LEF=$(abspath $(HANDOFF_RUNS)/cabac_cluster.lef)) \
		HANDOFF_REPORT=$(abspath $(HANDOFF_RUNS)/cabac_cluster.$*.rpt) HANDOFF_SDC=$(abspath $(HANDOFF_RUNS)/cabac_cluster.$*.sdc) \
		$(LAYOUT_RUN) flow/handoff.tcl > $(HANDOFF_RUNS)/cabac_cluster.$*.log 2>&1 \
		|| (tail -20 $(HANDOFF_RUNS)/cabac_cluster.$*.log; exit 1)

$(HANDOFF_RUNS)/cabac_cluster.lef: $(HANDOFF_RUNS)/cabac_cluster.func.slow.rpt

HANDOFF_SESSIONS := $(foreach level,cabac_partition cabac_cluster,$(foreach mode,$(HANDOFF_MODES),\
	$(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))

# destination, source and the log of the run that wrote it
handoff_files = \
	--file cabac_cluster/cabac_cluster.gds $(handoff_cluster)/pnr/6_final.gds $(handoff_cluster)/pnr/6_gds.log \
	--file cabac_cluster/cabac_cluster.lef $(HANDOFF_RUNS)/cabac_cluster.lef $(HANDOFF_RUNS)/cabac_cluster.func.slow.log \
	--file cabac_partition/cabac_partition.gds $(handoff_partition)/pnr/6_final.gds $(handoff_partition)/pnr/6_gds.log \
	--file cabac_partition/cabac_partition.lef $(handoff_views)/cabac_partition.lef $(handoff_views)/views_slow.log \
	$(foreach corner,$(HANDOFF_CORNERS),--file cabac_partition/cabac_partition_$(corner).lib \
		$(handoff_views)/cabac_partition_$(corner).lib $(handoff_views)/views_$(corner).log) \
	$(foreach level,cabac_partition cabac_cluster, \
		--file $(level)/$(level).v $(handoff_level_$(level))/pnr/6_final.v $(handoff_level_$(level))/pnr/$(HANDOFF_STAGE_LOG) \
		--file $(level)/$(level).spef $(handoff_level_$(level))/pnr/6_final.spef \
			$(handoff_level_$(level))/pnr/$(HANDOFF_STAGE_LOG) \
		$(foreach sdc,$(handoff_sdcs_$(level)),\
			--file $(level)/sdc/$(notdir $(sdc)) $(sdc) committed)) \
	$(foreach session,$(HANDOFF_SESSIONS), \
		--file $(firstword $(subst ., ,$(session)))/sdc/resolved/$(session).sdc $(HANDOFF_RUNS)/$(session).sdc \
			$(HANDOFF_RUNS)/$(session).log \
		--file $(firstword $(subst ., ,$(session)))/clock/$(session).rpt $(HANDOFF_RUNS)/$(session).rpt \
			$(HANDOFF_RUNS)/$(session).log) \
	$(foreach file,$(IR_EXACT_TABLE) $(IR_EXACT_MAPS),--file cabac_cluster/ir/$(notdir $(file)) $(file) $(IR_EXACT_LOG)) \
	$(foreach file,$(IR_CONSERVATIVE_TABLE) $(IR_CONSERVATIVE_MAPS),--file cabac_cluster/ir/$(notdir $(file)) $(file) \
		$(IR_CONSERVATIVE_LOG))

# the views of the final build in one folder with their manifest; outside CI
handoff: $(handoff_cluster)/pnr/6_final.gds $(handoff_partition)/pnr/6_final.gds \
		$(handoff_views)/cabac_partition.lef $(foreach corner,$(HANDOFF_CORNERS),$(handoff_views)/cabac_partition_$(corner).lib) \
		$(foreach level,cabac_partition cabac_cluster,$(handoff_level_$(level))/pnr/6_final.v \
			$(handoff_level_$(level))/pnr/6_final.spef) \
		$(foreach session,$(HANDOFF_SESSIONS),$(HANDOFF_RUNS)/$(session).rpt) $(HANDOFF_RUNS)/cabac_cluster.lef \
		$(IR_EXACT_TABLE) $(IR_EXACT_MAPS) $(IR_CONSERVATIVE_TABLE) $(IR_CONSERVATIVE_MAPS) flow/handoff.py
	python3 flow/handoff.py --out $(HANDOFF) --merged $(handoff_cluster)/pnr/6_final.gds cabac_cluster cabac_partition 8 \
		--note "cabac_cluster/ir/ir_exact.txt and its maps take the specification's peak load, each memory at its assumed power" \
		--note "cabac_cluster/ir/ir_exact_conservative.txt and its maps take each memory at its Liberty plus assumed power" \
		$(handoff_files)
