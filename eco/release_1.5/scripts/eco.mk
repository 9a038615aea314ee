# release 1.5: the saturation flag as a metal-only ECO on the routed base top
ECO_NAME := engine_eco
ECO := $(BUILD)/$(ECO_NAME)
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_PATCH_CELLS := eco/saturation.tcl
ECO_TAP_FUNCTIONS := eco/taps.toml
ECO_MAX_REROUTED := 40
ECO_LAYERS := M1 M2 M3 V1 V2

# patched copy of the sources
# rtl/, tb/ and model/ stay as the base, so that make still rebuilds the base databases.
eco_sources := $(wildcard rtl/*.sv tb/*.sv model/*.py)
$(ECO_SRC)/inputs.sha256: $(eco_sources) $(ECO_PATCHES) FORCE
	$(hash-inputs)
$(ECO_SRC)/patched: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	touch $@

ECO_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(ENGINE_RTL))
$(ECO_RTL): $(ECO_SRC)/patched

# synthesis of the patched RTL with the base top's script and settings, for sign-off's equiv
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

.PHONY: eco-source eco-synth eco-taps eco-taps-negative
eco-source: $(ECO_SRC)/patched
eco-synth: $(ECO)/synth/netlist.v
eco-taps: $(ECO)/taps/taps.txt

# A function that no net of the base has must stop the search.
eco-taps-negative: $(E)/final/final.def
	mkdir -p $(BUILD)/eco/negative
	$(call expect-fail,python3 scripts/eco_taps.py --netlist $(E)/final/final.v --liberty $(SLOW_LIBS) \
	    --taps tests/cases/eco_taps_absent.toml --def $(E)/final/final.def --lef $(TECH_LEF) --layers $(ECO_LAYERS) \
	    --out $(BUILD)/eco/negative/taps.txt,$(BUILD)/eco/negative/taps.log,no net has the function of limit_q)

# taps of the base, found by their function in the routed base netlist
$(ECO)/taps/taps.txt: $(E)/final/final.def $(ECO_TAP_FUNCTIONS) scripts/eco_taps.py scripts/eco_diff.py
	mkdir -p $(dir $@)
	python3 scripts/eco_taps.py --netlist $(E)/final/final.v --liberty $(SLOW_LIBS) --taps $(ECO_TAP_FUNCTIONS) \
	    --def $(E)/final/final.def --lef $(TECH_LEF) --layers $(ECO_LAYERS) --out $@ > $(ECO)/taps/taps.log 2>&1 \
	    || { cat $(ECO)/taps/taps.log; exit 1; }

# the ECO on the routed base top
# Spare cells are reconnected and the touched nets routed again. No cell is added, removed,
# moved or resized, and the partition is not touched.
ECO_START := $(E)/final/final.odb
eco_layout := $(ECO)/final/final.def $(foreach mode,func shift capture,$(ECO)/timing/$(mode)/summary.rpt)
$(eco_layout) $(ECO)/final/final.gds: export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
$(eco_layout) $(ECO)/final/final.gds: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(eco_layout): export DESIGN := $(ENGINE)
$(eco_layout): export BUILD_DIR := $(ECO)
$(eco_layout): export SDC_FILE := $(ENGINE_SDC)
$(eco_layout): export ECO_START := $(ECO_START)
$(eco_layout): export ECO_TAPS := $(ECO)/taps/taps.txt
$(eco_layout): export ECO_PATCH := $(ECO_PATCH_CELLS)

$(ECO)/final/inputs.sha256: private HASHED = $(partition_views)
$(ECO)/final/inputs.sha256: $(E)/final/final.def $(ECO)/taps/taps.txt $(ECO_PATCH_CELLS) $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl \
    $(ENGINE_FLOW)/eco.tcl $(ENGINE_FLOW)/eco_route.tcl $(ENGINE_FLOW)/eco_finish.tcl flow/spare_cells.tcl scripts/eco_route.py FORCE
	$(hash-inputs)
$(ECO)/final/final.def: $(ECO)/final/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/eco.tcl,$(ECO)/final)
	python3 scripts/eco_route.py scratch $(ECO)/final/patched.def --touched $(ECO)/final/touched.txt --lef $(TECH_LEF) \
	    --out $(ECO)/final/scratch.def > $(ECO)/final/scratch.log 2>&1
	ECO_SCRATCH=$(ECO)/final/scratch.def ECO_SCRATCH_ROUTED=$(ECO)/final/scratch_routed.def \
	    $(PNR) $(ENGINE_FLOW)/eco_route.tcl > $(ECO)/final/eco_route.log 2>&1
	python3 scripts/eco_route.py splice $(ECO)/final/patched.def --routed $(ECO)/final/scratch_routed.def \
	    --touched $(ECO)/final/touched.txt --out $@.new > $(ECO)/final/splice.log 2>&1
	mv $@.new $@
	$(call run-pnr,$(ENGINE_FLOW)/eco_finish.tcl,$(ECO)/final)
$(ECO)/final/final.odb $(ECO)/final/final.v $(ECO)/final/final.spef $(ECO)/final/used_spares.txt: $(ECO)/final/final.def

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
$(ECO)/timing/%/summary.rpt: $(ECO)/timing/%/inputs.sha256 $(ENGINE_FLOW)/eco_timing.tcl
	MODE=$* $(PNR) $(ENGINE_FLOW)/timing.tcl > $(ECO)/timing/$*/timing.log 2>&1
	MODE=$* $(PNR) $(ENGINE_FLOW)/eco_timing.tcl > $(ECO)/timing/$*/eco_timing.log 2>&1

# the changed nets' wires (white) among the cells and spare groups of the east band and register block
ECO_PICTURE_AREA := 112 80 162 200
$(ECO)/final/engine_eco.png: $(ECO)/final/final.def flow/picture.py
	$(PYTHON) flow/picture.py --def $< --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_LEF) --nets $(ECO)/final/touched.txt \
	    --area $(ECO_PICTURE_AREA) --width 500 --out $@ > $(ECO)/final/picture.log 2>&1

.PHONY: eco-layout eco-gds eco-timing eco-picture eco-diff eco-diff-negative
eco-layout: $(ECO)/final/final.def
eco-gds: $(ECO)/final/final.gds
eco-timing: $(foreach mode,func shift capture,$(ECO)/timing/$(mode)/summary.rpt)
eco-picture: $(ECO)/final/engine_eco.png

# the ECO top against its start: cells, pins, grid and outline equal, wires changed only on
# the layers that the plan frees, no clock net touched
ECO_DIFF = python3 scripts/eco_diff.py --lef $(TECH_LEF) --layers $(ECO_LAYERS) --max-rerouted $(ECO_MAX_REROUTED)
eco-diff: $(ECO)/final/final.def
	$(ECO_DIFF) $(E)/final/final.def $(ECO)/final/final.def --out $(ECO)/final/diff.rpt

# One wire of the ECO top moves from M2 to M4, a held layer.
eco-diff-negative: $(ECO)/final/final.def
	mkdir -p $(BUILD)/eco/negative
	awk '!done && /^ *- eco_/ { inside = 1 } inside && /ROUTED M2 / { sub(/ROUTED M2 /, "ROUTED M4 "); done = 1; inside = 0 } { print }' \
	    $(ECO)/final/final.def > $(BUILD)/eco/negative/held_layer.def
	! cmp -s $(ECO)/final/final.def $(BUILD)/eco/negative/held_layer.def
	$(call expect-fail,$(ECO_DIFF) $(E)/final/final.def $(BUILD)/eco/negative/held_layer.def --out $(BUILD)/eco/negative/diff.rpt,\
	    $(BUILD)/eco/negative/diff.log,changed on held layers M4)

# sign-off of the ECO top; SIGNOFF_ARGS=--record renews its rows in runs/signoff.csv
.PHONY: eco-signoff eco-checks eco-scan eco-xcheck eco-bench-sim saturation-register-negative
eco-signoff: $(ECO)/synth/netlist.v $(ECO)/final/final.gds $(ECO_SRC)/patched
	signoff run signoff/$(ECO_NAME).toml -j $(THREADS) --out $(BUILD)/signoff-$(ECO_NAME) $(SIGNOFF_ARGS)

# the project's own checks on the ECO top, which is the top that ships
# The base checks run again with the ECO top's layout, sign-off run and sources in place of the
# base top's, each in folders of its own.
ECO_CHECK_VARS := FLAT_ENGINE_DEF=$(ECO)/final/final.def SIGNOFF_ENGINE=$(BUILD)/signoff-$(ECO_NAME) \
    FLAT=$(BUILD)/flat-$(ECO_NAME) MEASURE=$(BUILD)/measure-$(ECO_NAME) LATENCY_TOP_NETLIST=$(ECO)/final/final.v \
    IR_ENGINE_SOURCES=$(BUILD)/signoff-$(ECO_NAME)/report.json \
    BUMP_DEF=$(ECO)/final/final.def
eco-checks: $(ECO)/final/final.def $(ECO_SRC)/patched
	$(MAKE) $(ECO_CHECK_VARS) flat-timing latency-netlist ir-sum bump-sources clock-tree port-slack power-classes
	$(MAKE) eco-scan eco-xcheck eco-bench-sim equiv-eco equiv-eco-negative eco-diff eco-diff-negative spare-eco
	scripts/slvt_share.py $(ECO)/final/final.def --max-percent $(SLVT_MAX_PERCENT)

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
