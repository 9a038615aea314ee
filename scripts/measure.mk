MEASURE := $(BUILD)/measure
MEASURE_CORNERS := slow typical fast
measure_kit = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# netlists and parasitics
# The flat timing's choice of sign-off run holds here too. Without a current run, each level's
# final DEF is extracted into this folder, so the flat timing's own files stay untouched.
MEASURE_PARTITION_NETLIST := $(FLAT_PARTITION_NETLIST)
MEASURE_ENGINE_NETLIST := $(FLAT_ENGINE_NETLIST)
measure_partition_spef = $(if $(flat_partition_run),$(flat_partition_run)/parasitics/$(call measure_kit,$(1)).spef,$(MEASURE)/extract/$(PARTITION).spef)
measure_engine_spef = $(if $(flat_engine_run),$(flat_engine_run)/parasitics/$(call measure_kit,$(1)).spef,$(MEASURE)/extract/$(ENGINE).spef)
measure_libs = $(call kit_libs,$(call measure_kit,$(1))) $(FLAT_MACRO_LIBS)

$(MEASURE)/extract/$(PARTITION).spef: $(FLAT_PARTITION_DEF) scripts/flat_extract.tcl
	mkdir -p $(dir $@)
	EXTRACT_LEFS="$(FLAT_PARTITION_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    openroad -no_init -threads $(THREADS) -exit scripts/flat_extract.tcl > $(MEASURE)/extract/$(PARTITION).log 2>&1

$(MEASURE)/extract/$(ENGINE).spef: $(FLAT_ENGINE_DEF) scripts/flat_extract.tcl
	mkdir -p $(dir $@)
	EXTRACT_LEFS="$(FLAT_ENGINE_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    openroad -no_init -threads $(THREADS) -exit scripts/flat_extract.tcl > $(MEASURE)/extract/$(ENGINE).log 2>&1

# clock tree over both levels, one corner a session
PARTITION_INSTANCES := u_partition0 u_partition1 u_partition2 u_partition3
clock_tree_flat = CORNER=$(1) REPORT=$(2) TOP=$(ENGINE) PARTITIONS="$(PARTITION_INSTANCES)" LIBS="$(call measure_libs,$(1))" \
    TOP_NETLIST=$(3) TOP_SPEF=$(call measure_engine_spef,$(1)) PARTITION_NETLIST=$(MEASURE_PARTITION_NETLIST) PARTITION_SPEF=$(4) \
    $(PNR) scripts/clock_tree.tcl
clock_tree_alone = CORNER=$(1) REPORT=$(2) TOP=$(PARTITION) PARTITIONS= LIBS="$(call measure_libs,$(1))" \
    TOP_NETLIST=$(MEASURE_PARTITION_NETLIST) TOP_SPEF=$(call measure_partition_spef,$(1)) $(PNR) scripts/clock_tree.tcl

# A session reruns when its inputs change or another run's files are chosen.
define clock-tree-session
$(MEASURE)/clock_tree/flat_$(1).sha256: private HASHED = $(call measure_engine_spef,$(1)) $(call measure_partition_spef,$(1))
$(MEASURE)/clock_tree/flat_$(1).sha256: $(MEASURE_ENGINE_NETLIST) $(MEASURE_PARTITION_NETLIST) $(call measure_engine_spef,$(1)) \
    $(call measure_partition_spef,$(1)) $(call measure_libs,$(1)) constraints/$(ENGINE)_func.sdc scripts/clock_tree.tcl FORCE
	$$(hash-inputs)
$(MEASURE)/clock_tree/flat_$(1).rpt: $(MEASURE)/clock_tree/flat_$(1).sha256
	$(call clock_tree_flat,$(1),$$@,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,$(1))) > $$(basename $$@).log 2>&1 \
	    || { grep -h 'clock_tree:\|^Error' $$(basename $$@).log; exit 1; }

$(MEASURE)/clock_tree/partition_$(1).sha256: private HASHED = $(call measure_partition_spef,$(1))
$(MEASURE)/clock_tree/partition_$(1).sha256: $(MEASURE_PARTITION_NETLIST) $(call measure_partition_spef,$(1)) \
    $(call measure_libs,$(1)) constraints/$(PARTITION)_func.sdc scripts/clock_tree.tcl FORCE
	$$(hash-inputs)
$(MEASURE)/clock_tree/partition_$(1).rpt: $(MEASURE)/clock_tree/partition_$(1).sha256
	$(call clock_tree_alone,$(1),$$@) > $$(basename $$@).log 2>&1 || { grep -h 'clock_tree:\|^Error' $$(basename $$@).log; exit 1; }

$(MEASURE)/clock_tree_$(1).rpt: $(MEASURE)/clock_tree/flat_$(1).rpt $(MEASURE)/clock_tree/partition_$(1).rpt
	{ cat $$<; echo; cat $$(word 2,$$^); } > $$@
endef
$(foreach corner,$(MEASURE_CORNERS),$(eval $(call clock-tree-session,$(corner))))

.PHONY: clock-tree clock-tree-negative
clock-tree: $(foreach corner,$(MEASURE_CORNERS),$(MEASURE)/clock_tree_$(corner).rpt)
	@cat $^

# worst slack at each port group, setup at the slow corner and hold at the fast one
# The ports are timed by OpenSTA, as sign-off and the flat timing are. The router's timer takes
# the early arrival at an output delay's reference pin for setup and the late one for hold, which
# read every output group about 47 ps worse than sign-off's timer does.
PORT_SLACK_SESSIONS := func_slow func_fast shift_slow shift_fast capture_slow capture_fast
port_slack = MODE=$(1) CORNER=$(2) REPORT=$(3) TOP=$(ENGINE) PARTITIONS="$(PARTITION_INSTANCES)" LIBS="$(call measure_libs,$(2))" \
    TOP_NETLIST=$(4) TOP_SPEF=$(call measure_engine_spef,$(2)) PARTITION_NETLIST=$(MEASURE_PARTITION_NETLIST) PARTITION_SPEF=$(5) \
    sta -no_init -no_splash -threads $(THREADS) -exit scripts/port_slack.tcl

define port-slack-session
$(MEASURE)/port_slack/$(1)_$(2).sha256: private HASHED = $(call measure_engine_spef,$(2)) $(call measure_partition_spef,$(2))
$(MEASURE)/port_slack/$(1)_$(2).sha256: $(MEASURE_ENGINE_NETLIST) $(MEASURE_PARTITION_NETLIST) $(call measure_engine_spef,$(2)) \
    $(call measure_partition_spef,$(2)) $(call measure_libs,$(2)) constraints/$(ENGINE)_$(1).sdc scripts/port_slack.tcl flow/test_clock_gates.tcl FORCE
	$$(hash-inputs)
$(MEASURE)/port_slack/$(1)_$(2).rpt: $(MEASURE)/port_slack/$(1)_$(2).sha256
	$(call port_slack,$(1),$(2),$$@,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,$(2))) > $$(basename $$@).log 2>&1 \
	    || { grep -h 'port_slack:\|^Error' $$(basename $$@).log; exit 1; }
endef
$(foreach session,$(PORT_SLACK_SESSIONS),$(eval $(call port-slack-session,$(word 1,$(subst _, ,$(session))),$(word 2,$(subst _, ,$(session))))))

$(MEASURE)/port_slack.rpt: $(foreach session,$(PORT_SLACK_SESSIONS),$(MEASURE)/port_slack/$(session).rpt)
	for part in $^; do cat $$part; echo; done > $@

.PHONY: port-slack port-slack-negative
port-slack: $(MEASURE)/port_slack.rpt
	@cat $<

# port budget table of the partition
PORT_TABLE_RUN ?= flat_timing_11
PORT_TABLE = scripts/port_table.py --def $(FLAT_PARTITION_DEF) --groups scripts/port_table.toml \
    --sdc constraints/$(PARTITION)_MODE.sdc --slack $(MEASURE)/port_slack.rpt --run $(PORT_TABLE_RUN)

.PHONY: port-table port-table-negative
port-table: $(MEASURE)/port_slack.rpt $(FLAT_PARTITION_DEF) scripts/port_table.py scripts/port_table.toml
	$(PORT_TABLE) --limits signoff/$(PARTITION).toml --out doc/port_budgets.rst

# The limits give the broadcasts 300 ps where the constraints give 270.
port-table-negative: $(MEASURE)/port_slack.rpt $(FLAT_PARTITION_DEF)
	mkdir -p $(MEASURE)-negative
	sed 's/input_ns = \[0.015, 0.270\]/input_ns = [0.015, 0.300]/' signoff/$(PARTITION).toml > $(MEASURE)-negative/limits.toml
	! cmp -s signoff/$(PARTITION).toml $(MEASURE)-negative/limits.toml
	$(call expect-fail,$(PORT_TABLE) --limits $(MEASURE)-negative/limits.toml --out $(MEASURE)-negative/port_budgets.rst,$(MEASURE)-negative/port_table.log,in the constraints and)

# negative cases of the measurements
# u_partition3 loses its clock pin, so none of its registers is a sink, then the partition's
# parasitics are missing, then the macro clocks are held to 1 ps of slew, the scan enable to a
# 100 ps window, and the gated groups to 0.1 ps from the mean.
clock-tree-negative: $(MEASURE_ENGINE_NETLIST) $(MEASURE_PARTITION_NETLIST) $(call measure_engine_spef,slow) $(call measure_partition_spef,slow)
	mkdir -p $(MEASURE)-negative
	sed -f tests/cases/measure_partition_clock_open.sed $(MEASURE_ENGINE_NETLIST) > $(MEASURE)-negative/$(ENGINE)_clock_open.v
	! cmp -s $(MEASURE_ENGINE_NETLIST) $(MEASURE)-negative/$(ENGINE)_clock_open.v
	$(call expect-fail,$(call clock_tree_flat,slow,$(MEASURE)-negative/clock_open.rpt,$(MEASURE)-negative/$(ENGINE)_clock_open.v,$(call measure_partition_spef,slow)),$(MEASURE)-negative/clock_open.log,clk reaches no sink in the group u_partition3 registers)
	$(call expect-fail,$(call clock_tree_flat,slow,$(MEASURE)-negative/no_parasitics.rpt,$(MEASURE_ENGINE_NETLIST),$(MEASURE)-negative/absent.spef),$(MEASURE)-negative/no_parasitics.log,FAIL$(comma) missing $(MEASURE)-negative/absent.spef)
	$(call expect-fail,MACRO_CLOCK_SLEW_PS=1 $(call clock_tree_flat,slow,$(MEASURE)-negative/macro_slew.rpt,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,slow)),$(MEASURE)-negative/macro_slew.log,ps of slew$(comma) above 1 ps)
	$(call expect-fail,SCAN_EN_SETTLE_PS=100 $(call clock_tree_flat,slow,$(MEASURE)-negative/scan_enable.rpt,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,slow)),$(MEASURE)-negative/scan_enable.log,after it changes$(comma) above 100 ps)
	$(call expect-fail,TOP_SKEW_PS=1 $(call clock_tree_flat,slow,$(MEASURE)-negative/top_skew.rpt,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,slow)),$(MEASURE)-negative/top_skew.log,the top registers spread over)
	$(call expect-fail,TOP_SLEW_PS=1 $(call clock_tree_flat,slow,$(MEASURE)-negative/top_slew.rpt,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,slow)),$(MEASURE)-negative/top_slew.log,ps of slew$(comma) above 1 ps)
	$(call expect-fail,PARTITION_OFFSET_PS=0.1 $(call clock_tree_flat,slow,$(MEASURE)-negative/copy_offset.rpt,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,slow)),$(MEASURE)-negative/copy_offset.log,u_partition0 registers arrive)
	$(call expect-fail,GATED_OFFSET_PS=0.1 $(call clock_tree_flat,slow,$(MEASURE)-negative/gated_offset.rpt,$(MEASURE_ENGINE_NETLIST),$(call measure_partition_spef,slow)),$(MEASURE)-negative/gated_offset.log,off the ungated mean of .*$(comma) outside)

# u_partition3 is missing from the top's netlist, and then the partition's parasitics keep only
# their first 1,000 nets.
port-slack-negative: $(MEASURE_ENGINE_NETLIST) $(MEASURE_PARTITION_NETLIST) $(call measure_engine_spef,slow) $(call measure_partition_spef,slow)
	mkdir -p $(MEASURE)-negative
	sed -f tests/cases/measure_partition_missing.sed $(MEASURE_ENGINE_NETLIST) > $(MEASURE)-negative/$(ENGINE)_missing.v
	! cmp -s $(MEASURE_ENGINE_NETLIST) $(MEASURE)-negative/$(ENGINE)_missing.v
	$(call expect-fail,$(call port_slack,func,slow,$(MEASURE)-negative/missing.rpt,$(MEASURE)-negative/$(ENGINE)_missing.v,$(call measure_partition_spef,slow)),$(MEASURE)-negative/missing.log,u_partition3 is not linked)
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(call measure_partition_spef,slow) > $(MEASURE)-negative/$(PARTITION)_cut.spef
	$(call expect-fail,$(call port_slack,func,slow,$(MEASURE)-negative/cut.rpt,$(MEASURE_ENGINE_NETLIST),$(MEASURE)-negative/$(PARTITION)_cut.spef),$(MEASURE)-negative/cut.log,loaded nets have no parasitics)

# layer shares of the top's buses and places of its stations
# The DEF is read as it stands and never made from here, because its rule would run the top's flow
# again. The script fails on a DEF that is missing.
BUS_LAYERS_DEF ?= $(E)/final/final.def
BUS_LAYERS = scripts/bus_layers.py $(BUS_LAYERS_DEF) --buses

.PHONY: bus-layers bus-layers-negative
bus-layers: scripts/bus_layers.py scripts/bus_layers.toml
	mkdir -p $(MEASURE)
	$(BUS_LAYERS) scripts/bus_layers.toml > $(MEASURE)/bus_layers.new || { cat $(MEASURE)/bus_layers.new; exit 1; }
	mv $(MEASURE)/bus_layers.new $(MEASURE)/bus_layers.rpt
	@cat $(MEASURE)/bus_layers.rpt

# the partition's feedthrough and stations, in its own coordinates
.PHONY: bus-layers-partition
bus-layers-partition: scripts/bus_layers.py scripts/bus_layers_partition.toml
	mkdir -p $(MEASURE)
	scripts/bus_layers.py $(P)/final/final.def --buses scripts/bus_layers_partition.toml > $(MEASURE)/bus_layers_partition.new || { cat $(MEASURE)/bus_layers_partition.new; exit 1; }
	mv $(MEASURE)/bus_layers_partition.new $(MEASURE)/bus_layers_partition.rpt
	@cat $(MEASURE)/bus_layers_partition.rpt

# A fifth copy matches nothing, and the west copies' feedthrough outputs are open, so they have no wire.
bus-layers-negative: scripts/bus_layers.py
	mkdir -p $(MEASURE)-negative
	$(call expect-fail,$(BUS_LAYERS) tests/cases/bus_layers_unmatched.toml,$(MEASURE)-negative/bus_layers_unmatched.log,pattern u_partition4/probe_out.* matches no net)
	sed 's/u_partition4/u_partition0/' tests/cases/bus_layers_unmatched.toml > $(MEASURE)-negative/bus_layers_open.toml
	! cmp -s tests/cases/bus_layers_unmatched.toml $(MEASURE)-negative/bus_layers_open.toml
	$(call expect-fail,$(BUS_LAYERS) $(MEASURE)-negative/bus_layers_open.toml,$(MEASURE)-negative/bus_layers_open.log,bus west_feedthrough: its 257 nets have no routed wire)

# power by class
# Each level's sign-off run summed by class; the top counts its partitions with their own run.
.PHONY: power-classes power-classes-negative
power-classes:
	mkdir -p $(MEASURE)
	scripts/power_classes.py $(SIGNOFF_PARTITION) > $(MEASURE)/power_classes_partition.rst
	scripts/power_classes.py $(SIGNOFF_ENGINE) --partition-run $(SIGNOFF_PARTITION) > $(MEASURE)/power_classes_engine.rst
	cat $(MEASURE)/power_classes_partition.rst $(MEASURE)/power_classes_engine.rst

# The case's classes sum to 6.8 mW, and its run claims 9.5.
power-classes-negative:
	mkdir -p $(MEASURE)
	$(call expect-fail,scripts/power_classes.py tests/cases/power_mismatch,$(MEASURE)/power_mismatch.log,the run reports 9.500 mW)
