EQUIV_DIR := $(BUILD)/equiv
EQUIV_WALL_S := 1800
EQUIV_RUN := python3 tools/equiv.py --threads $(THREADS) --wall $(EQUIV_WALL_S) --hold scan_en=0 --remove-port scan_out
EQUIV_BROKEN := tests/cases/equiv_inverted_valid.sed

# partition against its RTL, macros compared at their pins
PARTITION_NETLIST := $(P)/place/place.v
partition_equiv = --spares --top $(PARTITION) --rtl $(PARTITION_RTL) --lib $(SLOW_LIBS) $(MACRO_LIBS) --clock clk

# top against its RTL, partitions as black boxes
# Two clocks need control_rule off, so glitches and crossings are left to
# the sign-off crossing check.
ENGINE_NETLIST := $(E)/place/place.v
engine_equiv = --spares --top $(ENGINE) --rtl $(ENGINE_RTL) --lib $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib \
    --blackbox $(PARTITION) --clock clk reg_clk --control-rule off

.PHONY: equiv-partition equiv-partition-negative equiv-engine equiv-engine-negative equiv-engine-final \
    equiv-engine-final-negative equiv-partition-final equiv-partition-final-negative equiv-copies-negative

equiv-partition: $(P)/place/place.odb
	$(EQUIV_RUN) $(partition_equiv) --netlist $(PARTITION_NETLIST) --out $(EQUIV_DIR)/$(PARTITION)

equiv-engine: $(E)/place/place.odb
	$(EQUIV_RUN) $(engine_equiv) --netlist $(ENGINE_NETLIST) --out $(EQUIV_DIR)/$(ENGINE)

# the routed partition's netlist, as the hand-off ships it
PARTITION_FINAL_NETLIST := $(P)/final/final.v
equiv-partition-final: $(P)/final/final.def
	$(EQUIV_RUN) $(partition_equiv) --netlist $(PARTITION_FINAL_NETLIST) --out $(EQUIV_DIR)/$(PARTITION)_final

# the routed top's netlist, as the hand-off ships it
# The layout copies the top's wide clock gates, which are folded back onto the RTL's gates first.
ENGINE_FINAL_NETLIST := $(E)/final/final.v
equiv-engine-final: $(E)/final/final.def
	$(EQUIV_RUN) $(engine_equiv) --merge-gate-copies --netlist $(ENGINE_FINAL_NETLIST) --out $(EQUIV_DIR)/$(ENGINE)_final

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

equiv-engine-final-negative: $(E)/final/final.def $(EQUIV_BROKEN)
	mkdir -p $(EQUIV_DIR)
	sed -f $(EQUIV_BROKEN) $(ENGINE_FINAL_NETLIST) > $(EQUIV_DIR)/$(ENGINE)_final_broken.v
	! cmp -s $(ENGINE_FINAL_NETLIST) $(EQUIV_DIR)/$(ENGINE)_final_broken.v
	$(EQUIV_RUN) $(engine_equiv) --merge-gate-copies --netlist $(EQUIV_DIR)/$(ENGINE)_final_broken.v \
	    --out $(EQUIV_DIR)/$(ENGINE)_final_broken --expect-different

equiv-partition-final-negative: $(P)/final/final.def $(EQUIV_BROKEN)
	mkdir -p $(EQUIV_DIR)
	sed -f $(EQUIV_BROKEN) $(PARTITION_FINAL_NETLIST) > $(EQUIV_DIR)/$(PARTITION)_final_broken.v
	! cmp -s $(PARTITION_FINAL_NETLIST) $(EQUIV_DIR)/$(PARTITION)_final_broken.v
	$(EQUIV_RUN) $(partition_equiv) --netlist $(EQUIV_DIR)/$(PARTITION)_final_broken.v \
	    --out $(EQUIV_DIR)/$(PARTITION)_final_broken --expect-different

# One copy of the word register's gate takes scan_en for its enable, and the fold must refuse it.
EQUIV_COPY_BROKEN := tests/cases/equiv_copy_enable.sed
equiv-copies-negative: $(E)/final/final.def $(EQUIV_COPY_BROKEN)
	mkdir -p $(EQUIV_DIR)
	sed -f $(EQUIV_COPY_BROKEN) $(ENGINE_FINAL_NETLIST) > $(EQUIV_DIR)/$(ENGINE)_copy_broken.v
	! cmp -s $(ENGINE_FINAL_NETLIST) $(EQUIV_DIR)/$(ENGINE)_copy_broken.v
	$(call expect-fail,$(EQUIV_RUN) $(engine_equiv) --merge-gate-copies --netlist $(EQUIV_DIR)/$(ENGINE)_copy_broken.v \
	    --out $(EQUIV_DIR)/$(ENGINE)_copy_broken,$(EQUIV_DIR)/$(ENGINE)_copy_broken.log,is no copy of)

# the routed ECO top against the patched RTL
engine_equiv_eco = --top $(ENGINE) --rtl $(ECO_RTL) --lib $(SLOW_LIBS) $(LIB_DIR)/fakeram_256x128.lib \
    --blackbox $(PARTITION) --clock clk reg_clk --control-rule off

.PHONY: equiv-eco equiv-eco-negative
equiv-eco: $(ECO)/final/final.def $(ECO_SRC)/patched
	$(EQUIV_RUN) $(engine_equiv_eco) --merge-gate-copies --spares --patch-registers $(ECO)/final/patch_registers.txt \
	    --netlist $(ECO)/final/final.v --out $(EQUIV_DIR)/$(ECO_NAME)

# The routed base top, which lacks the flag, must differ from the patched RTL.
equiv-eco-negative: $(E)/final/final.def $(ECO_SRC)/patched
	$(EQUIV_RUN) $(engine_equiv_eco) --merge-gate-copies --spares --netlist $(E)/final/final.v \
	    --out $(EQUIV_DIR)/$(ECO_NAME)_base --expect-different
