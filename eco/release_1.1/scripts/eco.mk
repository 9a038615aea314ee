# release 1.1: the LATENCY register as a functional ECO on the routed 1.0 top
ECO_NAME := engine_latency
ECO := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/latency_tb.patch

# patched copy of the sources
# rtl/, tb/, model/ and tests/ stay as released in 1.0, so the 1.0 databases still rebuild from them.
eco_sources := $(wildcard rtl/*.sv tb/*.sv model/*.py) tests/latency/latency_tb.sv
$(ECO_SRC)/inputs.sha256: $(eco_sources) $(ECO_PATCHES) FORCE
	$(hash-inputs)
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/latency $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ENGINE_RTL))
$(ECO_RTL): $(ECO_SRC)/patched

# synthesis of the patched RTL, with the 1.0 top's script and settings
$(ECO)/synth/inputs.sha256: private HASHED = $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE)) $(FLAVOURS) $(partition_views)
$(ECO)/synth/inputs.sha256: $(ECO_SRC)/patched $(ENGINE_SDC) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(dir $@)
	@{ sha256sum $(ECO_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT); echo '$(strip $(HASHED))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(ECO)/synth/netlist.v: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
$(ECO)/synth/netlist.v: export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
$(ECO)/synth/netlist.v: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(ECO)/synth/netlist.v: $(ECO)/synth/inputs.sha256
	$(call run-synth,$(ENGINE),$(ECO_RTL),$(ENGINE_SDC),$(ECO)/synth,\
	    blackbox $(PARTITION) block_libs $(PARTITION_LIB) block_lefs $(PARTITION_LEF))

.PHONY: eco-source eco-synth
eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO)/synth/netlist.v

# the ECO on the routed 1.0 top
# Only the patch's cells are placed, in the fill beside the register block, and only the nets
# that they touch are routed again. The partition is not touched.
ECO_START := $(E)/final/final.odb
$(ECO_START): $(E)/final/final.def
eco_layout := $(ECO)/final/final.def $(ECO)/timing/func/summary.rpt $(ECO)/timing/shift/summary.rpt
$(eco_layout) $(ECO)/final/final.gds $(ECO)/final/engine_latency_eco.png: export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
$(eco_layout) $(ECO)/final/final.gds $(ECO)/final/engine_latency_eco.png: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(eco_layout): export DESIGN := $(ENGINE)
$(eco_layout): export BUILD_DIR := $(ECO)
$(eco_layout): export SDC_FILE := $(ENGINE_SDC)
$(eco_layout): export ECO_START := $(ECO_START)

$(ECO)/final/inputs.sha256: private HASHED = $(partition_views)
$(ECO)/final/inputs.sha256: $(ECO_START) $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/eco.tcl FORCE
	$(hash-inputs)
$(ECO)/final/final.def: $(ECO)/final/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/eco.tcl,$(ECO)/final)
$(ECO)/final/final.odb $(ECO)/final/final.v $(ECO)/final/final.spef: $(ECO)/final/final.def

$(ECO)/final/gds.sha256: private HASHED = $(partition_views) $(partition_gds)
$(ECO)/final/gds.sha256: $(ECO)/final/final.def $(ENGINE_FLOW)/gds.py FORCE
	$(hash-inputs)
$(ECO)/final/final.gds: $(ECO)/final/gds.sha256
	$(PYTHON) $(ENGINE_FLOW)/gds.py --top $(ENGINE) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --def $(ECO)/final/final.def --lef $(ENGINE_GDS_LEFS) --cells $(CELL_GDS) --blocks $(PARTITION_GDS) \
	    --out $@ > $(ECO)/final/gds.log 2>&1

$(ECO)/timing/%/inputs.sha256: private HASHED = $(partition_views)
$(ECO)/timing/%/inputs.sha256: $(ECO)/final/final.def constraints/$(ENGINE)_%.sdc $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/timing.tcl FORCE
	$(hash-inputs)
$(ECO)/timing/%/summary.rpt: $(ECO)/timing/%/inputs.sha256
	MODE=$* $(PNR) $(ENGINE_FLOW)/timing.tcl > $(ECO)/timing/$*/timing.log 2>&1

# the patch's cells (orange) and wires (yellow) over the register block (light blue)
$(ECO)/final/engine_latency_eco.png: $(ECO)/final/final.def $(ENGINE_FLOW)/eco_picture.py
	$(PYTHON) $(ENGINE_FLOW)/eco_picture.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEF) \
	    --cells 'eco_latency_.*' --nets 'eco_latency_.*' --out $@ > $(ECO)/final/eco_picture.log 2>&1

.PHONY: eco-layout eco-gds eco-timing eco-picture
eco-picture: $(ECO)/final/engine_latency_eco.png
eco-layout: $(ECO)/final/final.def
eco-gds: $(ECO)/final/final.gds
eco-timing: $(ECO)/timing/func/summary.rpt $(ECO)/timing/shift/summary.rpt

# sign-off of the ECO top; SIGNOFF_ARGS=--record renews its rows in runs/signoff.csv
.PHONY: eco-signoff eco-checks eco-scan eco-xcheck eco-bench-sim latency-register-negative
eco-signoff: $(ECO)/synth/netlist.v $(ECO)/final/final.gds $(ECO_SRC)/patched
	signoff run signoff/$(ECO_NAME).toml -j $(THREADS) --out $(BUILD)/signoff-$(ECO_NAME) $(SIGNOFF_ARGS)

# the project's own checks on the ECO top
# The 1.0 checks run again with the ECO top's layout, sign-off run and sources in place of the
# 1.0 top's, each in folders of its own.
ECO_CHECK_VARS := FLAT_ENGINE_DEF=$(ECO)/final/final.def SIGNOFF_ENGINE=$(BUILD)/signoff-$(ECO_NAME) \
    FLAT=$(BUILD)/flat-$(ECO_NAME) MEASURE=$(BUILD)/measure-$(ECO_NAME) LATENCY_TOP_NETLIST=$(ECO)/final/final.v \
    LATENCY_ARGS="--testbench $(ECO_SRC)/tests/latency/latency_tb.sv --register" \
    BUMP_DEF=$(ECO)/final/final.def BUMP_CONFIG=signoff/$(ECO_NAME).toml
eco-checks: $(ECO)/final/final.def $(ECO_SRC)/patched
	$(MAKE) $(ECO_CHECK_VARS) flat-timing latency-netlist ir-sum bump-sources clock-tree port-slack
	$(MAKE) eco-scan eco-xcheck eco-bench-sim
	scripts/slvt_share.py $(ECO)/final/final.def --max-percent $(SLVT_MAX_PERCENT)

# The 1.0 top's final netlist reads 0 at 0x0006.
latency-register-negative: $(ECO_SRC)/patched $(E)/final/final.def $(P)/final/final.def
	mkdir -p $(BUILD)/eco/negative
	$(call expect-fail,$(LATENCY_NETLIST) --testbench $(ECO_SRC)/tests/latency/latency_tb.sv --register $(E)/final/final.v \
	    --block $(PARTITION)=$(P)/final/final.v --out $(BUILD)/eco/negative/latency,$(BUILD)/eco/negative/latency.log,the LATENCY register read 0)

# scan shift through every chain of the ECO top's final netlist and the partition's
eco-scan: $(ECO)/final/final.def $(P)/final/final.def
	scripts/scan_shift_sim $(ECO)/final/final.v --top $(ENGINE) --block $(PARTITION)=$(P)/final/final.v \
	    --macros $(MACRO_MODELS) --exempt $(RESET_SYNCHRONIZERS) --expect $(PARTITION_CHAINS) \
	    --define SCAN_TOP_ENGINE=1 --out $(BUILD)/scan/$(ECO_NAME)

ECO_XCHECK_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(XCHECK_RTL))
eco-xcheck: $(ECO_SRC)/patched
	scripts/xcheck --rtl $(ECO_XCHECK_RTL) --macros $(MACRO_MODELS) --out $(BUILD)/xcheck/$(ECO_NAME)

eco-bench-sim: $(ECO_SRC)/patched
	scripts/bench_sim --design designs/$(ECO_NAME).json --macros $(MACRO_MODELS) --out $(BUILD)/bench-sim-$(ECO_NAME)

# the 1.0 layouts
# The base flow still builds release 1.0 from the unchanged sources. eco/base_1_0.sha256 holds
# the checksums of both final DEFs as built at v1.0.
.PHONY: base-unchanged base-unchanged-negative
base-unchanged: $(P)/final/final.def $(E)/final/final.def
	sha256sum --check --strict eco/base_1_0.sha256

# The ECO top's DEF stands in for the 1.0 top's.
base-unchanged-negative: $(ECO)/final/final.def
	mkdir -p $(BUILD)/eco/negative
	sed 's| $(E)/final/final.def$$| $(ECO)/final/final.def|' eco/base_1_0.sha256 > $(BUILD)/eco/negative/base.sha256
	! cmp -s eco/base_1_0.sha256 $(BUILD)/eco/negative/base.sha256
	$(call expect-fail,sha256sum --check --strict $(BUILD)/eco/negative/base.sha256,$(BUILD)/eco/negative/base.log,final.def: FAILED)
