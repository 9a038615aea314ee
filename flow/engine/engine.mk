ENGINE := engine
E := $(BUILD)/$(ENGINE)
ENGINE_SDC := constraints/$(ENGINE)_func.sdc
ENGINE_MODE_SDC := $(foreach mode,func shift capture,constraints/$(ENGINE)_$(mode).sdc)
ENGINE_FLOW := flow/engine
ENGINE_RTL := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
    $(wildcard rtl/spine_*.sv) rtl/$(PARTITION).sv rtl/$(ENGINE).sv

# partition views
# The top reads the partition by its abstract and slow timing view. A trial floorplan can name
# others on the command line.
export PARTITION_LEF ?= $(P)/abstract/$(PARTITION).lef
export PARTITION_LIB ?= $(P)/abstract/$(PARTITION)_slow.lib
export PARTITION_FAST_LIB ?= $(P)/abstract/$(PARTITION)_fast.lib
PARTITION_GDS ?= $(P)/final/final.gds

# The partition's views and GDS are taken as they stand and never made from here, because their
# rules would run the partition's own flow. Their checksums join the hashed inputs instead, so a
# new view still redoes the top.
partition_views = $(shell sha256sum $(PARTITION_LEF) $(PARTITION_LIB) $(PARTITION_FAST_LIB) | cut -c1-64)
partition_gds = $(shell sha256sum $(PARTITION_GDS) | cut -c1-64)

# The reset synchronizers need the flop with asynchronous clear.
$(E)/synth/netlist.v: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
engine_layout := $(E)/floorplan/floorplan.odb $(E)/pdn/pdn.odb $(E)/place/place.odb $(E)/cts/cts.odb \
    $(E)/groute/groute.odb $(E)/route/route.odb $(E)/trim/trim.odb $(E)/final/final.def $(foreach mode,func shift capture,$(E)/timing/$(mode)/summary.rpt)
engine_views := $(engine_layout) $(E)/place/engine_placed.png $(E)/final/engine_final.png $(E)/final/final.gds
$(E)/synth/netlist.v $(engine_views): export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
$(E)/synth/netlist.v $(engine_views): export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(engine_layout): export DESIGN := $(ENGINE)
$(engine_layout): export BUILD_DIR := $(E)
$(engine_layout): export SDC_FILE := $(ENGINE_SDC)

.PHONY: engine engine-synth engine-floorplan engine-pdn engine-place engine-cts engine-groute engine-route \
    engine-trim engine-finish engine-gds engine-timing engine-picture engine-signoff clean-engine
engine: engine-gds engine-timing
engine-synth: $(E)/synth/netlist.v
engine-floorplan: $(E)/floorplan/floorplan.odb
engine-pdn: $(E)/pdn/pdn.odb
engine-place: $(E)/place/place.odb
engine-cts: $(E)/cts/cts.odb
engine-groute: $(E)/groute/groute.odb
engine-route: $(E)/route/route.odb
engine-trim: $(E)/trim/trim.odb
engine-finish: $(E)/final/final.def
engine-gds: $(E)/final/final.gds
engine-timing: $(foreach mode,func shift capture,$(E)/timing/$(mode)/summary.rpt)
engine-picture: $(E)/place/engine_placed.png $(E)/final/engine_final.png $(E)/final/engine_spares.png $(E)/final/engine_clock_tree.png

$(E)/synth/inputs.sha256: private HASHED = $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE)) $(FLAVOURS) $(SYNTH_EFFORT) $(partition_views)
$(E)/synth/inputs.sha256: $(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) FORCE
	$(hash-inputs)
$(E)/synth/netlist.v: $(E)/synth/inputs.sha256
	$(call run-synth,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(E)/synth,\
	    blackbox $(PARTITION) block_libs $(PARTITION_LIB) block_lefs $(PARTITION_LEF))

$(E)/floorplan/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(partition_views)
$(E)/floorplan/inputs.sha256: $(E)/synth/netlist.v $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/bands.tcl $(ENGINE_FLOW)/floorplan.tcl \
    $(PARTITION_FLOW)/scan.tcl FORCE
	$(hash-inputs)
$(E)/floorplan/floorplan.odb: $(E)/floorplan/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/floorplan.tcl,$(E)/floorplan)

$(E)/pdn/inputs.sha256: $(E)/floorplan/floorplan.odb $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/pdn.tcl FORCE
	$(hash-inputs)
$(E)/pdn/pdn.odb: $(E)/pdn/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/pdn.tcl,$(E)/pdn)

$(E)/place/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS) $(partition_views)
$(E)/place/inputs.sha256: $(E)/pdn/pdn.odb $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/bands.tcl $(ENGINE_FLOW)/place.tcl \
    $(PARTITION_FLOW)/scan.tcl flow/spare_cells.tcl FORCE
	$(hash-inputs)
$(E)/place/place.odb: $(E)/place/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/place.tcl,$(E)/place)

$(E)/cts/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS) $(partition_views)
$(E)/cts/inputs.sha256: $(E)/place/place.odb $(ENGINE_MODE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/cts.tcl $(TREE_SCRIPTS) \
    $(ENGINE_FLOW)/clock_trunk.tcl $(ENGINE_FLOW)/clock_calibration.tcl FORCE
	$(hash-inputs)
$(E)/cts/cts.odb: $(E)/cts/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/cts.tcl,$(E)/cts)

$(E)/groute/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS) $(partition_views)
$(E)/groute/inputs.sha256: $(E)/cts/cts.odb $(ENGINE_MODE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/groute.tcl $(TREE_SCRIPTS) \
    $(ENGINE_FLOW)/clock_calibration.tcl $(FLOW_HOOKS) FORCE
	$(hash-inputs)
$(E)/groute/groute.odb: $(E)/groute/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/groute.tcl,$(E)/groute)

# detailed routing only after a global route without overflow
$(E)/route/inputs.sha256: $(E)/groute/groute.odb $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/route.tcl $(FLOW_HOOKS) FORCE
	$(hash-inputs)
$(E)/route/route.odb: $(E)/route/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/route.tcl,$(E)/route)

# gated groups trimmed on the extracted routes
$(E)/trim/inputs.sha256: $(E)/route/route.odb $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/clock_trim.tcl \
    $(ENGINE_FLOW)/clock_calibration.tcl $(TREE_SCRIPTS) $(FLOW_HOOKS) FORCE
	$(hash-inputs)
$(E)/trim/trim.odb: $(E)/trim/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/clock_trim.tcl,$(E)/trim)

# fill, database, DEF, netlist and parasitics
$(E)/final/inputs.sha256: $(E)/trim/trim.odb $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/finish.tcl FORCE
	$(hash-inputs)
$(E)/final/final.def: $(E)/final/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/finish.tcl,$(E)/final)

# layout merged with the partition's and the kit's cells
ENGINE_GDS_LEFS = $(abspath $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(PARTITION_LEF))
$(E)/final/gds.sha256: private HASHED = $(partition_views) $(partition_gds)
$(E)/final/gds.sha256: $(E)/final/final.def $(ENGINE_FLOW)/gds.py FORCE
	$(hash-inputs)
$(E)/final/final.gds: $(E)/final/gds.sha256
	$(PYTHON) $(ENGINE_FLOW)/gds.py --top $(ENGINE) --technology $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --def $(E)/final/final.def --lef $(ENGINE_GDS_LEFS) --cells $(CELL_GDS) --blocks $(PARTITION_GDS) \
	    --out $@ > $(E)/final/gds.log 2>&1

# timing on extracted wires, one mode a session
$(E)/timing/%/inputs.sha256: private HASHED = $(partition_views)
$(E)/timing/%/inputs.sha256: $(E)/final/final.def constraints/$(ENGINE)_%.sdc $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/timing.tcl FORCE
	$(hash-inputs)
$(E)/timing/%/summary.rpt: $(E)/timing/%/inputs.sha256
	MODE=$* $(PNR) $(ENGINE_FLOW)/timing.tcl > $(E)/timing/$*/timing.log 2>&1

# sign-off of the top
engine-signoff: $(E)/final/final.gds
	signoff run signoff/$(ENGINE).toml -j $(THREADS) --out $(BUILD)/signoff-engine $(SIGNOFF_ARGS)

# layout picture
$(E)/place/engine_placed.png: $(E)/place/place.odb $(ENGINE_FLOW)/picture.tcl
	DEF=$(E)/place/place.def PICTURE=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(ENGINE_FLOW)/picture.tcl > $(E)/place/picture.log 2>&1

# the routed top with its supply grid
$(E)/final/engine_final.png: $(E)/final/final.def $(ENGINE_FLOW)/picture.tcl
	DEF=$(E)/final/final.def PICTURE=$@ PICTURE_WIDTH=800 SHOW_SUPPLY=1 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(ENGINE_FLOW)/picture.tcl > $(E)/final/picture.log 2>&1

# the routed top's cells and spare groups
$(E)/final/engine_spares.png: $(E)/final/final.def flow/picture.py
	$(PYTHON) flow/picture.py --def $< --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_LEF) --width 800 --out $@ \
	    > $(E)/final/spares_picture.log 2>&1

# the routed top with the wires of clk's trunk, down to the taps' outputs
$(E)/final/clock_trunk.nets: $(E)/final/final.def
	sed -n 's/^ *- \(clk_\(root\|hub\|u_partition[0-9]\|delay_[0-9]*\|spine\|band_[a-z]*\|strip_feed\|[a-z]*_south\|[a-z]*_north\|tap_[a-z_0-9]*\)_out\) .*/\1/p; s/^ *- \(clk_delay_net_[0-9]*\|clk_spine_input\) .*/\1/p' $< > $@
	test -s $@

$(E)/final/engine_clock_tree.png: $(E)/final/final.def $(E)/final/clock_trunk.nets flow/picture.py
	$(PYTHON) flow/picture.py --def $< --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PARTITION_LEF) --width 800 \
	    --nets $(E)/final/clock_trunk.nets --mark '^(clk_(root|hub|u_partition|delay|spine|band|strip_feed|tap|[a-z]+_south|[a-z]+_north)\S* |\S+ ICG)' --marked-only \
	    --out $@ > $(E)/final/clock_picture.log 2>&1

clean-engine:
	rm -rf $(E)
