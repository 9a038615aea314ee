EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL_S := 1800
EQUIV_RUN := python3 tools/equiv.py --threads $(THREADS) --wall $(EQUIV_WALL_S) --hold scan_en=0 --remove-port scan_out
EQUIV_BROKEN := tests/cases/equiv_inverted_valid.sed

# partition against its RTL, macros compared at their pins
PARTITION_NETLIST := $(P)/place/place.v
partition_equiv = --top $(PARTITION) --rtl $(PARTITION_RTL) --lib $(SLOW_LIBS) $(MACRO_LIBS) --clock clk

# top against its RTL, partitions as black boxes
# Two clocks need control_rule off, so glitches and crossings are left to
# the sign-off crossing check.
ENGINE_NETLIST := $(E)/place/place.v
engine_equiv = --top $(ENGINE) --rtl $(ENGINE_RTL) --lib $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib \
    --blackbox $(PARTITION) --clock clk reg_clk --control-rule off

.PHONY: equiv-partition equiv-partition-negative equiv-engine equiv-engine-negative

equiv-partition: $(P)/place/place.odb
	$(EQUIV_RUN) $(partition_equiv) --netlist $(PARTITION_NETLIST) --out $(EQUIV_DIR)/$(PARTITION)

equiv-engine: $(E)/place/place.odb
	$(EQUIV_RUN) $(engine_equiv) --netlist $(ENGINE_NETLIST) --out $(EQUIV_DIR)/$(ENGINE)

# negative runs
# The buffer of the valid output becomes an inverter. The check must find
# the difference, and fails if the edit matched nothing.
equiv-partition-negative: $(P)/place/place.odb $(EQUIV_BROKEN)
	mkdir -p $(EQUIV_DIR)
	sed -f $(EQUIV_BROKEN) $(PARTITION_NETLIST) > $(EQUIV_DIR)/$(PARTITION)_broken.v
	! cmp -s $(PARTITION_NETLIST) $(EQUIV_DIR)/$(PARTITION)_broken.v
	$(EQUIV_RUN) $(partition_equiv) --netlist $(EQUIV_DIR)/$(PARTITION)_broken.v \
	    --out $(EQUIV_DIR)/$(PARTITION)_broken --expect-different

equiv-engine-negative: $(E)/place/place.odb $(EQUIV_BROKEN)
	mkdir -p $(EQUIV_DIR)
	sed -f $(EQUIV_BROKEN) $(ENGINE_NETLIST) > $(EQUIV_DIR)/$(ENGINE)_broken.v
	! cmp -s $(ENGINE_NETLIST) $(EQUIV_DIR)/$(ENGINE)_broken.v
	$(EQUIV_RUN) $(engine_equiv) --netlist $(EQUIV_DIR)/$(ENGINE)_broken.v \
	    --out $(EQUIV_DIR)/$(ENGINE)_broken --expect-different

# the ECO's cone
# The 1.0 top's synthesis against that of the patched RTL. The points found different must be
# those that eco/cone.txt lists, and comparing the 1.0 netlist with itself must find none.
ECO_CONE_DIR := $(BUILD)/eco/cone
eco_cone = --top $(ENGINE) --rtl rtl/$(PARTITION).sv $(1) --lib $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib \
    --blackbox $(PARTITION) --clock clk reg_clk --control-rule off

.PHONY: eco-cone eco-cone-negative
eco-cone: $(E)/synth/netlist.v $(ECO)/synth/netlist.v
	$(EQUIV_RUN) $(call eco_cone,$(E)/synth/netlist.v) --netlist $(ECO)/synth/netlist.v --out $(ECO_CONE_DIR) \
	    --expect-different --points $(ECO_CONE_DIR)/points.txt
	diff eco/cone.txt $(ECO_CONE_DIR)/points.txt

eco-cone-negative: $(E)/synth/netlist.v
	$(call expect-fail,$(EQUIV_RUN) $(call eco_cone,$(E)/synth/netlist.v) --netlist $(E)/synth/netlist.v \
	    --out $(ECO_CONE_DIR)_negative --expect-different --points $(ECO_CONE_DIR)_negative/points.txt,$(ECO_CONE_DIR)_negative.log,was not found different)
