ENGINE := engine
E := $(BUILD)/$(ENGINE)
ENGINE_SDC := constraints/$(ENGINE)_func.sdc
ENGINE_FLOW := flow/engine
ENGINE_RTL := rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_256x128.sv \
    $(wildcard rtl/spine_*.sv) rtl/$(PARTITION).sv rtl/$(ENGINE).sv

# partition views
# The top reads the partition by its abstract and slow timing view. A trial floorplan can name
# others on the command line.
export PARTITION_LEF ?= $(P)/abstract/$(PARTITION).lef
export PARTITION_LIB ?= $(P)/abstract/$(PARTITION)_slow.lib

# The reset synchronizers need the flop with asynchronous clear.
$(E)/synth/netlist.v: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
engine_layout := $(E)/floorplan/floorplan.odb $(E)/pdn/pdn.odb $(E)/place/place.odb
engine_views := $(engine_layout) $(E)/place/engine_placed.png
$(E)/synth/netlist.v $(engine_views): export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
$(E)/synth/netlist.v $(engine_views): export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(engine_layout): export DESIGN := $(ENGINE)
$(engine_layout): export BUILD_DIR := $(E)
$(engine_layout): export SDC_FILE := $(ENGINE_SDC)

.PHONY: engine engine-synth engine-floorplan engine-pdn engine-place engine-picture clean-engine
engine: engine-place
engine-synth: $(E)/synth/netlist.v
engine-floorplan: $(E)/floorplan/floorplan.odb
engine-pdn: $(E)/pdn/pdn.odb
engine-place: $(E)/place/place.odb
engine-picture: $(E)/place/engine_placed.png

$(E)/synth/inputs.sha256: private HASHED = $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE)) $(FLAVOURS)
$(E)/synth/inputs.sha256: $(ENGINE_RTL) $(ENGINE_SDC) $(SYNTH_SCRIPT) $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(hash-inputs)
$(E)/synth/netlist.v: $(E)/synth/inputs.sha256
	$(call run-synth,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(E)/synth,\
	    blackbox $(PARTITION) block_libs $(PARTITION_LIB) block_lefs $(PARTITION_LEF))

$(E)/floorplan/inputs.sha256: private HASHED = $(DONT_USE_CELLS)
$(E)/floorplan/inputs.sha256: $(E)/synth/netlist.v $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/bands.tcl $(ENGINE_FLOW)/floorplan.tcl \
    $(PARTITION_FLOW)/scan.tcl $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(hash-inputs)
$(E)/floorplan/floorplan.odb: $(E)/floorplan/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/floorplan.tcl,$(E)/floorplan)

$(E)/pdn/inputs.sha256: $(E)/floorplan/floorplan.odb $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/pdn.tcl FORCE
	$(hash-inputs)
$(E)/pdn/pdn.odb: $(E)/pdn/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/pdn.tcl,$(E)/pdn)

$(E)/place/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS)
$(E)/place/inputs.sha256: $(E)/pdn/pdn.odb $(ENGINE_SDC) $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/bands.tcl $(ENGINE_FLOW)/place.tcl \
    $(PARTITION_FLOW)/scan.tcl $(PARTITION_LEF) $(PARTITION_LIB) FORCE
	$(hash-inputs)
$(E)/place/place.odb: $(E)/place/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/place.tcl,$(E)/place)

# layout picture
$(E)/place/engine_placed.png: $(E)/place/place.odb $(ENGINE_FLOW)/picture.tcl
	DEF=$(E)/place/place.def PICTURE=$@ PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit $(ENGINE_FLOW)/picture.tcl > $(E)/place/picture.log 2>&1

clean-engine:
	rm -rf $(E)
