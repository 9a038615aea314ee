THREADS ?= 4
BUILD := build

include tools/tools.mk

# kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
FLAVOURS := RVT LVT SLVT
kit_libs = $(foreach vt,$(FLAVOURS),\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export SLOW_LIBS := $(call kit_libs,SS)
export FAST_LIBS := $(call kit_libs,FF)
export MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_128x64.lib
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# cells kept out
# DFFHQx4 has no scan twin, and scan flops, latches and clock gates are put
# in by hand. Synthesis therefore maps every flop to DFFHQN, but for the
# reset synchronizer's flops with clear.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DHL* DLL*
SYNTH_DONT_USE := $(filter-out ICG*,$(DONT_USE_CELLS)) SDF*

.PHONY: all partition partition-synth partition-floorplan partition-pdn partition-place partition-cts \
    partition-groute partition-route partition-gds partition-views partition-timing partition-signoff early clean-partition FORCE
all: partition

# stage inputs by content
# A stage runs again only when the hash of its inputs changes, so new file
# dates alone (a fresh checkout) redo nothing.
define hash-inputs
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(HASHED))'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# partition
PARTITION := cluster_partition
P := $(BUILD)/$(PARTITION)
PARTITION_SDC := constraints/$(PARTITION)_func.sdc
PARTITION_FLOW := flow/partition
PARTITION_RTL := rtl/$(PARTITION).sv $(wildcard rtl/partition_*.sv) rtl/clock_gate.sv rtl/sram_256x64.sv rtl/regfile_128x64.sv
partition_layout := $(P)/floorplan/floorplan.odb $(P)/pdn/pdn.odb $(P)/place/place.odb $(P)/cts/cts.odb \
    $(P)/groute/groute.odb $(P)/route/route.odb

$(partition_layout): export DESIGN := $(PARTITION)
$(partition_layout): export BUILD_DIR := $(P)
$(partition_layout): export SDC_FILE := $(PARTITION_SDC)

partition: partition-place
partition-synth: $(P)/synth/netlist.v
partition-floorplan: $(P)/floorplan/floorplan.odb
partition-pdn: $(P)/pdn/pdn.odb
partition-place: $(P)/place/place.odb
partition-cts: $(P)/cts/cts.odb
partition-groute: $(P)/groute/groute.odb
partition-route: $(P)/route/route.odb

$(P)/synth/inputs.sha256: private HASHED = $(SYNTH_DONT_USE) $(FLAVOURS)
$(P)/synth/inputs.sha256: $(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) FORCE
	$(hash-inputs)
$(P)/synth/netlist.v: $(P)/synth/inputs.sha256
	$(call run-synth,$(PARTITION),$(PARTITION_RTL),$(PARTITION_SDC),$(P)/synth)

$(P)/floorplan/inputs.sha256: private HASHED = $(DONT_USE_CELLS)
$(P)/floorplan/inputs.sha256: $(P)/synth/netlist.v $(PARTITION_SDC) $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/floorplan.tcl FORCE
	$(hash-inputs)
$(P)/floorplan/floorplan.odb: $(P)/floorplan/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/floorplan.tcl,$(P)/floorplan)

$(P)/pdn/inputs.sha256: $(P)/floorplan/floorplan.odb $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/pdn.tcl FORCE
	$(hash-inputs)
$(P)/pdn/pdn.odb: $(P)/pdn/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/pdn.tcl,$(P)/pdn)

$(P)/place/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS)
$(P)/place/inputs.sha256: $(P)/pdn/pdn.odb $(PARTITION_SDC) $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/scan.tcl $(PARTITION_FLOW)/place.tcl FORCE
	$(hash-inputs)
$(P)/place/place.odb: $(P)/place/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/place.tcl,$(P)/place)

$(P)/cts/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS)
$(P)/cts/inputs.sha256: $(P)/place/place.odb $(PARTITION_SDC) $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/cts.tcl FORCE
	$(hash-inputs)
$(P)/cts/cts.odb: $(P)/cts/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/cts.tcl,$(P)/cts)

$(P)/groute/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS)
$(P)/groute/inputs.sha256: $(P)/cts/cts.odb $(PARTITION_SDC) $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/groute.tcl FORCE
	$(hash-inputs)
$(P)/groute/groute.odb: $(P)/groute/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/groute.tcl,$(P)/groute)

# detailed routing only after a global route without overflow
$(P)/route/inputs.sha256: $(P)/groute/groute.odb $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/route.tcl FORCE
	$(hash-inputs)
$(P)/route/route.odb: $(P)/route/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/route.tcl,$(P)/route)

# constraint and tap checks on the placed partition
early: $(P)/place/place.odb
	signoff run signoff/$(PARTITION).toml --early $(P)/place/place.def --out $(BUILD)/flow-early

clean-partition:
	rm -rf $(P)

# top level
-include flow/engine/engine.mk

# equivalence and own checks
include tools/equiv.mk
include scripts/checks.mk
