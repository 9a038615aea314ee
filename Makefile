THREADS ?= 8
BUILD := build

include tools/tools.mk

# kit
# A bare environment gets the install that the sign-off command also falls back on.
export FLOW_HOME ?= /opt/orfs/flow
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
    partition-groute partition-route partition-gds partition-views partition-picture partition-timing partition-signoff early clean-partition FORCE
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
    $(P)/groute/groute.odb $(P)/route/route.odb $(P)/final/final.odb
partition_modes := func shift capture
PARTITION_MODE_SDC := $(foreach mode,$(partition_modes),constraints/$(PARTITION)_$(mode).sdc)
TREE_SCRIPTS := flow/gated_branches.tcl flow/scenes.tcl flow/test_clock_gates.tcl
partition_timing := $(foreach mode,$(partition_modes),$(foreach corner,slow fast,$(P)/timing/$(mode)_$(corner)/summary.rpt))
partition_views := $(foreach corner,slow typical fast,$(P)/abstract/$(PARTITION)_$(corner).lib)

# The partition's own libraries and settings are set on each of its targets,
# so that a top-level target that reaches them passes none of its own down.
PARTITION_MACRO_LIBS := $(MACRO_LIBS)
PARTITION_MACRO_LEFS := $(MACRO_LEFS)
PARTITION_SYNTH_DONT_USE := $(SYNTH_DONT_USE)
$(P)/synth/inputs.sha256 $(P)/synth/netlist.v: SYNTH_DONT_USE := $(PARTITION_SYNTH_DONT_USE)
$(P)/synth/netlist.v $(partition_layout) $(partition_timing) $(partition_views): export MACRO_LIBS := $(PARTITION_MACRO_LIBS)
$(P)/synth/netlist.v $(partition_layout) $(partition_timing) $(partition_views): export MACRO_LEFS := $(PARTITION_MACRO_LEFS)
$(partition_layout): export DESIGN := $(PARTITION)
$(partition_layout): export BUILD_DIR := $(P)
$(partition_layout): export SDC_FILE := $(PARTITION_SDC)
$(partition_timing) $(partition_views): export DESIGN := $(PARTITION)
$(partition_timing) $(partition_views): export BUILD_DIR := $(P)
$(partition_timing) $(partition_views): export TYPICAL_LIBS := $(call kit_libs,TT)

partition: partition-gds partition-timing partition-views partition-picture
partition-synth: $(P)/synth/netlist.v
partition-floorplan: $(P)/floorplan/floorplan.odb
partition-pdn: $(P)/pdn/pdn.odb
partition-place: $(P)/place/place.odb
partition-cts: $(P)/cts/cts.odb
partition-groute: $(P)/groute/groute.odb
partition-route: $(P)/route/route.odb
partition-gds: $(P)/final/final.gds
partition-timing: $(partition_timing)
partition-views: $(partition_views) $(P)/abstract/$(PARTITION).lef
partition-picture: $(P)/final/partition_final.png

$(P)/synth/inputs.sha256: private HASHED = $(SYNTH_DONT_USE) $(FLAVOURS) $(SYNTH_EFFORT)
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
$(P)/place/inputs.sha256: $(P)/pdn/pdn.odb $(PARTITION_SDC) $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/scan.tcl $(PARTITION_FLOW)/place.tcl \
    flow/spare_cells.tcl FORCE
	$(hash-inputs)
$(P)/place/place.odb: $(P)/place/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/place.tcl,$(P)/place)

$(P)/cts/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(CTS_ARGS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS)
$(P)/cts/inputs.sha256: $(P)/place/place.odb $(PARTITION_MODE_SDC) $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/cts.tcl $(TREE_SCRIPTS) FORCE
	$(hash-inputs)
$(P)/cts/cts.odb: $(P)/cts/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/cts.tcl,$(P)/cts)

$(P)/groute/inputs.sha256: private HASHED = $(DONT_USE_CELLS) $(REPAIR_DESIGN_ARGS) $(REPAIR_TIMING_ARGS)
$(P)/groute/inputs.sha256: $(P)/cts/cts.odb $(PARTITION_MODE_SDC) $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/groute.tcl $(TREE_SCRIPTS) $(FLOW_HOOKS) FORCE
	$(hash-inputs)
$(P)/groute/groute.odb: $(P)/groute/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/groute.tcl,$(P)/groute)

# detailed routing, reached only when the global route closed without overflow
$(P)/route/inputs.sha256: $(P)/groute/groute.odb $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/route.tcl $(FLOW_HOOKS) FORCE
	$(hash-inputs)
$(P)/route/route.odb: $(P)/route/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/route.tcl,$(P)/route)

$(P)/final/inputs.sha256: $(P)/route/route.odb $(PARTITION_FLOW)/settings.tcl $(PARTITION_FLOW)/finish.tcl FORCE
	$(hash-inputs)
$(P)/final/final.odb: $(P)/final/inputs.sha256
	$(call run-pnr,$(PARTITION_FLOW)/finish.tcl,$(P)/final)
$(P)/final/final.def $(P)/final/final.v $(P)/final/final.spef: $(P)/final/final.odb

# GDS merge
# The kit's fake memories have no layout and stay as empty cells, which
# sign-off takes as black boxes.
PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
$(P)/final/gds.sha256: private HASHED = $(CELL_GDS) $(GDS_ALLOW_EMPTY)
$(P)/final/gds.sha256: $(P)/final/final.def $(PARTITION_FLOW)/stream.py FORCE
	$(hash-inputs)
$(P)/final/final.gds: $(P)/final/gds.sha256
	$(PYTHON) $(PARTITION_FLOW)/stream.py --def $(P)/final/final.def --top $(PARTITION) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(PARTITION_MACRO_LEFS) \
	    --gds $(CELL_GDS) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(P)/final/stream.log 2>&1

# layout picture: macros, cells, feedthrough buffers, spare groups and signal pins
$(P)/final/partition_final.png: $(P)/final/final.def flow/picture.py
	$(PYTHON) flow/picture.py --def $< --lef $(CELL_LEFS) $(PARTITION_MACRO_LEFS) --width 700 --out $@ > $(P)/final/picture.log 2>&1

# timing after extraction, one mode and corner a session
$(P)/timing/func_%/summary.rpt: export MODE := func
$(P)/timing/shift_%/summary.rpt: export MODE := shift
$(P)/timing/capture_%/summary.rpt: export MODE := capture
$(P)/timing/%_slow/summary.rpt: export CORNER := slow
$(P)/timing/%_fast/summary.rpt: export CORNER := fast
$(P)/timing/%/summary.rpt: export MODE_SDC = constraints/$(PARTITION)_$(MODE).sdc
$(P)/timing/%/summary.rpt: $(P)/final/final.odb $(PARTITION_FLOW)/timing.tcl $(PARTITION_MODE_SDC)
	$(call run-pnr,$(PARTITION_FLOW)/timing.tcl,$(P)/timing/$*)

# views for the top, one corner a session
# The views' SDC drops set_driving_cell, which the timing model would count
# into every arc, and the case analysis, so that the one model of a corner
# holds the scan paths for the top's shift mode as well.
$(P)/abstract/views.sdc: $(PARTITION_SDC)
	@mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

$(P)/abstract/$(PARTITION)_%.lib: export CORNER = $*
$(P)/abstract/$(PARTITION)_%.lib: export VIEW_SDC = $(P)/abstract/views.sdc
$(P)/abstract/$(PARTITION)_%.lib: $(P)/final/final.odb $(P)/abstract/views.sdc $(PARTITION_FLOW)/views.tcl
	$(call run-pnr,$(PARTITION_FLOW)/views.tcl,$(P)/abstract/$*)
$(P)/abstract/$(PARTITION).lef: $(P)/abstract/$(PARTITION)_slow.lib

# whole sign-off of the partition; SIGNOFF_ARGS=--record renews runs/signoff.csv
partition-signoff: $(P)/final/final.gds
	signoff run signoff/$(PARTITION).toml -j $(THREADS) --out $(BUILD)/signoff-partition $(SIGNOFF_ARGS)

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
include scripts/flat.mk
include scripts/release.mk
include scripts/measure.mk
include scripts/handoff.mk
include scripts/grade.mk
