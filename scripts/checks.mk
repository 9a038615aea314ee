SLVT_MAX_PERCENT := 32
comma := ,
MACRO_MODELS := $(wildcard macros/*.sv)
RESET_SYNCHRONIZERS := 'u_core_reset.*' 'u_port_reset.*'
PARTITION_CHAINS := 0=u_partition0:0 1=u_partition0:1 2=u_partition1:0 3=u_partition1:1 \
    4=u_partition2:0 5=u_partition2:1 6=u_partition3:0 7=u_partition3:1

# $(call expect-fail,COMMAND,LOG,TEXT): passes when COMMAND fails and prints TEXT
define expect-fail
$(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -ne 0 && grep -q '$(3)' $(2)
endef

.PHONY: slvt-partition slvt-engine slvt-final slvt-negative scan-partition scan-engine scan-partition-negative \
    scan-engine-negative scan-final xcheck xcheck-negative

# SLVT share
slvt-partition: $(P)/place/place.odb
	scripts/slvt_share.py $(P)/place/place.def --max-percent $(SLVT_MAX_PERCENT)

slvt-engine: $(E)/place/place.odb
	scripts/slvt_share.py $(E)/place/place.def --max-percent $(SLVT_MAX_PERCENT)

# on the final layouts, for make signoff
slvt-final: $(P)/final/final.def $(E)/final/final.def
	scripts/slvt_share.py $(P)/final/final.def --max-percent $(SLVT_MAX_PERCENT)
	scripts/slvt_share.py $(E)/final/final.def --max-percent $(SLVT_MAX_PERCENT)

slvt-negative:
	mkdir -p $(BUILD)/slvt
	$(call expect-fail,scripts/slvt_share.py tests/cases/slvt_over_limit.def --max-percent $(SLVT_MAX_PERCENT),$(BUILD)/slvt/over_limit.log,SLVT 2 of 5 = 40.00%)
	$(call expect-fail,scripts/slvt_share.py tests/cases/slvt_short_components.def --max-percent $(SLVT_MAX_PERCENT),$(BUILD)/slvt/short_components.log,declares 9)

# partition abstract as released
# The partition's layout may change, but its outline, pins and obstructions
# must stay those of release 1.2, which the top's floorplan is built around.
ABSTRACT_LISTING := scripts/partition_abstract.txt
ABSTRACT_CHECK := $(BUILD)/abstract-check

.PHONY: abstract-unchanged abstract-unchanged-negative abstract-listing-negative
abstract-unchanged: $(P)/abstract/$(PARTITION).lef
	scripts/abstract_listing.py $< --compare $(ABSTRACT_LISTING)

# cfg_addr[0] moves one M4 track north
abstract-unchanged-negative: $(P)/abstract/$(PARTITION).lef
	mkdir -p $(ABSTRACT_CHECK)
	sed '/^  PIN cfg_addr\[0\]$$/,/^  END cfg_addr\[0\]$$/s/RECT  0 61.488 0.084 61.512 ;/RECT  0 61.536 0.084 61.56 ;/' \
	    $< > $(ABSTRACT_CHECK)/pin_moved.lef
	! cmp -s $< $(ABSTRACT_CHECK)/pin_moved.lef
	$(call expect-fail,scripts/abstract_listing.py $(ABSTRACT_CHECK)/pin_moved.lef --compare $(ABSTRACT_LISTING),$(ABSTRACT_CHECK)/pin_moved.log,differs from $(ABSTRACT_LISTING) in 2 lines)
	grep -q '+ pin cfg_addr\[0\] M4 0 61.536 0.084 61.56' $(ABSTRACT_CHECK)/pin_moved.log

# Needs no build, so CI runs it: a listing with one obstruction cut short, and
# an abstract with a pin statement that the script does not read.
abstract-listing-negative:
	mkdir -p $(ABSTRACT_CHECK)
	$(call expect-fail,scripts/abstract_listing.py --listing tests/cases/abstract_obs_short.txt --compare $(ABSTRACT_LISTING),$(ABSTRACT_CHECK)/obs_short.log,differs from $(ABSTRACT_LISTING) in 2 lines)
	$(call expect-fail,scripts/abstract_listing.py tests/cases/abstract_unparsed.lef,$(ABSTRACT_CHECK)/unparsed.log,abstract_unparsed.lef:15: unparsed line in PIN clk)

# scan shift
scan-partition: $(P)/place/place.odb
	scripts/scan_shift_sim $(P)/place/place.v --top $(PARTITION) --macros $(MACRO_MODELS) --out $(BUILD)/scan/$(PARTITION)

scan-engine: $(E)/place/place.odb $(P)/place/place.odb
	scripts/scan_shift_sim $(E)/place/place.v --top $(ENGINE) --block $(PARTITION)=$(P)/place/place.v \
	    --macros $(MACRO_MODELS) --exempt $(RESET_SYNCHRONIZERS) --expect $(PARTITION_CHAINS) \
	    --define SCAN_TOP_ENGINE=1 --out $(BUILD)/scan/$(ENGINE)

# the routed netlists, with the top's copied clock gates
scan-final: $(E)/final/final.def $(P)/final/final.def
	scripts/scan_shift_sim $(P)/final/final.v --top $(PARTITION) --macros $(MACRO_MODELS) --out $(BUILD)/scan/$(PARTITION)_final
	scripts/scan_shift_sim $(E)/final/final.v --top $(ENGINE) --block $(PARTITION)=$(P)/final/final.v \
	    --macros $(MACRO_MODELS) --exempt $(RESET_SYNCHRONIZERS) --expect $(PARTITION_CHAINS) \
	    --define SCAN_TOP_ENGINE=1 --out $(BUILD)/scan/$(ENGINE)_final

# One flop of the valid output loses its scan enable, which only the shift
# shows, and the same flop loses its scan input, which breaks the stitching.
# The configuration clock gate loses its test enable, so its flops hold in shift.
scan-partition-negative: $(P)/place/place.odb
	mkdir -p $(BUILD)/scan
	for case in scan_enable_cut scan_chain_cut scan_gate_test_enable_cut; do \
	    sed -f tests/cases/$$case.sed $(P)/place/place.v > $(BUILD)/scan/$(PARTITION)_$$case.v; \
	    ! cmp -s $(P)/place/place.v $(BUILD)/scan/$(PARTITION)_$$case.v || exit 1; \
	done
	$(call expect-fail,scripts/scan_shift_sim $(BUILD)/scan/$(PARTITION)_scan_enable_cut.v --top $(PARTITION) \
	    --macros $(MACRO_MODELS) --out $(BUILD)/scan/$(PARTITION)_scan_enable_cut,$(BUILD)/scan/$(PARTITION)_scan_enable_cut.log,errors$(comma) the stitching has)
	$(call expect-fail,scripts/scan_shift_sim $(BUILD)/scan/$(PARTITION)_scan_chain_cut.v --top $(PARTITION) \
	    --macros $(MACRO_MODELS) --out $(BUILD)/scan/$(PARTITION)_scan_chain_cut,$(BUILD)/scan/$(PARTITION)_scan_chain_cut.log,reaches nothing)
	$(call expect-fail,scripts/scan_shift_sim $(BUILD)/scan/$(PARTITION)_scan_gate_test_enable_cut.v --top $(PARTITION) \
	    --macros $(MACRO_MODELS) --out $(BUILD)/scan/$(PARTITION)_scan_gate_test_enable_cut,$(BUILD)/scan/$(PARTITION)_scan_gate_test_enable_cut.log,shifts -1 flops (inverting x))

scan-engine-negative: $(E)/place/place.odb $(P)/place/place.odb
	mkdir -p $(BUILD)/scan
	sed -f tests/cases/scan_enable_cut.sed $(E)/place/place.v > $(BUILD)/scan/$(ENGINE)_scan_enable_cut.v
	! cmp -s $(E)/place/place.v $(BUILD)/scan/$(ENGINE)_scan_enable_cut.v
	$(call expect-fail,scripts/scan_shift_sim $(BUILD)/scan/$(ENGINE)_scan_enable_cut.v --top $(ENGINE) \
	    --block $(PARTITION)=$(P)/place/place.v --macros $(MACRO_MODELS) --exempt $(RESET_SYNCHRONIZERS) \
	    --define SCAN_TOP_ENGINE=1 --out $(BUILD)/scan/$(ENGINE)_scan_enable_cut,$(BUILD)/scan/$(ENGINE)_scan_enable_cut.log,errors$(comma) the stitching has)

# control outputs after reset, and registers after power-up
XCHECK_RTL = $(sort $(ENGINE_RTL) $(PARTITION_RTL))

xcheck: $(XCHECK_RTL)
	scripts/xcheck --rtl $(XCHECK_RTL) --macros $(MACRO_MODELS) --out $(BUILD)/xcheck/$(ENGINE)

# The ring count loses its reset, so coef_tready stays unknown. The port's
# request loses its reg_rst_n gate, and the core, which leaves reset before the
# port does, takes whatever the request flop holds. After power-up that is an
# unknown request, and in the leftover run a write of 0x3ff to DELAY[0].
xcheck-negative: $(XCHECK_RTL)
	rm -rf $(BUILD)/xcheck/broken && mkdir -p $(BUILD)/xcheck/broken/rtl
	cp $(XCHECK_RTL) $(BUILD)/xcheck/broken/rtl/
	sed -i -f tests/cases/xcheck_unreset_ring.sed $(BUILD)/xcheck/broken/rtl/spine_coef_stream.sv
	! cmp -s rtl/spine_coef_stream.sv $(BUILD)/xcheck/broken/rtl/spine_coef_stream.sv
	$(call expect-fail,scripts/xcheck --rtl $(addprefix $(BUILD)/xcheck/broken/,$(XCHECK_RTL)) --macros $(MACRO_MODELS) \
	    --out $(BUILD)/xcheck/broken,$(BUILD)/xcheck/broken.log,coef_tready unknown in)
	rm -rf $(BUILD)/xcheck/ungated && mkdir -p $(BUILD)/xcheck/ungated/rtl
	cp $(XCHECK_RTL) $(BUILD)/xcheck/ungated/rtl/
	sed -i -f tests/cases/xcheck_port_request_ungated.sed $(BUILD)/xcheck/ungated/rtl/spine_register_port.sv
	! cmp -s rtl/spine_register_port.sv $(BUILD)/xcheck/ungated/rtl/spine_register_port.sv
	$(call expect-fail,scripts/xcheck --rtl $(addprefix $(BUILD)/xcheck/ungated/,$(XCHECK_RTL)) --macros $(MACRO_MODELS) \
	    --out $(BUILD)/xcheck/ungated,$(BUILD)/xcheck/ungated.log,leftover read of DELAY\[0\] (0x0100) is 000003ff)
	grep -q 'power-up request into the core unknown at' $(BUILD)/xcheck/ungated.log

# The register port's first read after a register-port reset, at the ports of engine: after
# power-up and after a reset at each phase of a read, falling at a falling edge of reg_clk and
# 1 ns before a rising edge, with test_mode low and high (tests/register/port_reset_tb.sv), in
# four states and from 64 drawn start states of engine in two.
PORT_RESET_STARTS := 64
PORT_RESET_SIM = scripts/bench_sim --rtl $(1) --macros $(MACRO_MODELS) --bench tests/register/port_reset_tb.sv \
    --top port_reset_tb --pass-line 'PORTRESET PASS' --tests '' \
    --random-starts $(PORT_RESET_STARTS) --random-start-module engine --out $(2)

.PHONY: register-port-reset register-port-reset-negative
register-port-reset: $(XCHECK_RTL)
	$(call PORT_RESET_SIM,$(XCHECK_RTL),$(BUILD)/register-port-reset/clean)

# The acknowledge synchronizer's output loses its reset, so it can hold a 1 into the first edge
# that may take a request, and the read raised for that edge starts one edge late: with test_mode
# low after a reset that falls while the core's acknowledge is still up at the next reg_clk edge,
# with test_mode high after a one-edge reset while it is up, and at power-up from some start
# states. The four-state run must fail in both modes, and a drawn start state after power-up.
PORT_RESET_UNRESET := $(BUILD)/register-port-reset/unreset
register-port-reset-negative: $(XCHECK_RTL)
	rm -rf $(PORT_RESET_UNRESET) && mkdir -p $(PORT_RESET_UNRESET)/rtl
	cp $(XCHECK_RTL) $(PORT_RESET_UNRESET)/rtl/
	sed -i -f tests/cases/sync_2ff_q_unreset.sed $(PORT_RESET_UNRESET)/rtl/sync_2ff.sv
	! cmp -s rtl/sync_2ff.sv $(PORT_RESET_UNRESET)/rtl/sync_2ff.sv
	$(call expect-fail,$(call PORT_RESET_SIM,$(addprefix $(PORT_RESET_UNRESET)/,$(XCHECK_RTL)),\
	    $(PORT_RESET_UNRESET)),$(PORT_RESET_UNRESET).log,test_mode 0$(comma) reset of 4 edges falling 1 ns before edge s + 1: reg_ack rose 4 edges after)
	grep -q 'test_mode 0, reset of 4 edges falling 1 ns before edge s + 1: reg_ack rose 4 edges after' $(PORT_RESET_UNRESET)/run.log
	grep -q 'test_mode 1, reset of 1 edge falling 5 ns before edge s + 4: reg_ack rose 4 edges after' $(PORT_RESET_UNRESET)/run.log
	grep -A5 'start state [0-9]*: exit 0$(comma) FAIL' $(PORT_RESET_UNRESET).log | \
	    grep -q 'after power-up: reg_ack rose 4 edges after'

# the bench in the four-state simulator, with the RTL's assertions on
HANDSHAKE_RTL := rtl/clock_gate.sv rtl/sync_2ff.sv rtl/spine_register_file.sv rtl/spine_register_port.sv
HANDSHAKE_SIM = scripts/bench_sim --rtl $(HANDSHAKE_RTL) --bench tests/assertions/handshake_tb.sv --top handshake_tb \
    --pass-line 'HANDSHAKE END' --tests case=$(1) --out $(BUILD)/assertions/$(1)

.PHONY: bench-sim bench-sim-negative
bench-sim:
	scripts/bench_sim --macros $(MACRO_MODELS) --out $(BUILD)/bench-sim

# the workload's sustained window for power, at the period of the grade and of release 1.5
.PHONY: power-window
power-window:
	scripts/bench_sim --macros $(MACRO_MODELS) --checks tests/power/probe_window.sv \
	    --tests "test=workload period_ns=0.800" "test=workload period_ns=0.941" --out $(BUILD)/power-window
	grep -H '^WINDOW' $(BUILD)/power-window/*.log

# the partition's own bench, for orders of coefficient operations that the spine never sends
.PHONY: bench-sim-partition
bench-sim-partition:
	scripts/bench_sim --design designs/cluster_partition.json --macros $(MACRO_MODELS) \
	    --bench tb/partition_tb_pkg.sv tb/partition_tb.sv --top partition_tb --checks \
	    --tests test=spine_order test=stage_order test=stage_random --out $(BUILD)/bench-sim-partition

# The register crossing's assertions fire on fields that change while the far side takes them.
bench-sim-negative:
	mkdir -p $(BUILD)/assertions
	$(call HANDSHAKE_SIM,none)
	$(call expect-fail,$(call HANDSHAKE_SIM,request),$(BUILD)/assertions/request.log,request fields changed while the synchronized request was up)
	$(call expect-fail,$(call HANDSHAKE_SIM,read),$(BUILD)/assertions/read.log,core read data changed while the port took them)

# starting utilization of the partition
# The floorplan stage counts the netlist's cells with scan flops, taps, feedthrough buffers and
# macros over the core, which is the specification's measure.
STARTING_UTILIZATION_MAX := 56.0
.PHONY: starting-utilization starting-utilization-negative
starting-utilization: $(P)/floorplan/floorplan.odb
	scripts/starting_utilization.py $(P)/floorplan/utilization.rpt --max-percent $(STARTING_UTILIZATION_MAX)

starting-utilization-negative:
	mkdir -p $(BUILD)/utilization
	$(call expect-fail,scripts/starting_utilization.py tests/cases/utilization_over.rpt --max-percent $(STARTING_UTILIZATION_MAX),$(BUILD)/utilization/over.log,56.8% is above 56.0%)
	printf 'core 94.014 x 93.960 um\n' > $(BUILD)/utilization/cut.rpt
	$(call expect-fail,scripts/starting_utilization.py $(BUILD)/utilization/cut.rpt --max-percent $(STARTING_UTILIZATION_MAX),$(BUILD)/utilization/cut.log,has 0 utilization lines)

# floorplan targets
FLOORPLAN_LEFS := $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef,--lef $(lef))
FLOORPLAN_CHECK := scripts/check_floorplan.py --targets scripts/floorplan_targets.toml $(FLOORPLAN_LEFS)

.PHONY: floorplan-partition floorplan-partition-negative floorplan-engine floorplan-engine-negative

floorplan-partition: $(P)/place/place.odb
	$(FLOORPLAN_CHECK) --level $(PARTITION) --def $(P)/place/place.def --settings $(PARTITION_FLOW)/settings.tcl

# The first delay-line macro is turned upside down and one feedthrough output
# moves to the inner edge: the check must fail on both.
floorplan-partition-negative: $(P)/place/place.odb
	mkdir -p $(BUILD)/floorplan
	sed -e '0,/fakeram_256x64 + \(PLACED\|FIXED\) ( \([0-9]*\) \([0-9]*\) ) N/s//fakeram_256x64 + \1 ( \2 \3 ) FS/' \
	    -e '/- probe_out\[0\] + NET/,/;/s/( \([0-9]*\) \([0-9]*\) ) \([NSEW]\)/( 0 \2 ) \3/' \
	    $(P)/place/place.def > $(BUILD)/floorplan/$(PARTITION)_broken.def
	! cmp -s $(P)/place/place.def $(BUILD)/floorplan/$(PARTITION)_broken.def
	$(call expect-fail,$(FLOORPLAN_CHECK) --level $(PARTITION) --def $(BUILD)/floorplan/$(PARTITION)_broken.def,$(BUILD)/floorplan/broken.log,FAIL  macro_orient)
	grep -q 'FAIL  pin_edge/probe_out' $(BUILD)/floorplan/broken.log

floorplan-engine: $(E)/place/place.odb
	$(FLOORPLAN_CHECK) --lef $(PARTITION_LEF) --level $(ENGINE) --def $(E)/place/place.def

# Table 0 is turned half round and the north-east partition moves north to
# leave an 11 um channel: the check must fail on both.
floorplan-engine-negative: $(E)/place/place.odb
	mkdir -p $(BUILD)/floorplan
	sed -f tests/cases/floorplan_engine_moved.sed $(E)/place/place.def > $(BUILD)/floorplan/$(ENGINE)_broken.def
	! cmp -s $(E)/place/place.def $(BUILD)/floorplan/$(ENGINE)_broken.def
	$(call expect-fail,$(FLOORPLAN_CHECK) --lef $(PARTITION_LEF) --level $(ENGINE) --def $(BUILD)/floorplan/$(ENGINE)_broken.def,$(BUILD)/floorplan/$(ENGINE)_broken.log,FAIL  channel/east_channel: 11.016 um)
	grep -q 'FAIL  macro_orient/gen_table\[0\]' $(BUILD)/floorplan/$(ENGINE)_broken.log

# placement gate
# The placed partition must have no constraint that matches nothing, no
# unconstrained endpoint, no illegal macro and no unconnected supply pin.
PLACEMENT_GATE = CHECK_DB=$(1) CHECK_SDC=$(2) $(PNR) flow/check_placed.tcl

.PHONY: gate-partition gate-partition-negative

gate-partition: $(P)/place/place.odb
	mkdir -p $(BUILD)/gate
	$(call PLACEMENT_GATE,$(P)/place/place.odb,$(PARTITION_SDC)) > $(BUILD)/gate/$(PARTITION).log 2>&1; status=$$?; \
	    grep -E '^(constraints|unconstrained|macros|unconnected|placement gate)' $(BUILD)/gate/$(PARTITION).log; exit $$status

gate-partition-negative: $(P)/place/place.odb
	mkdir -p $(BUILD)/gate
	for case in sdc_unmatched sdc_unconstrained; do \
	    sed -f tests/cases/$$case.sed $(PARTITION_SDC) > $(BUILD)/gate/$$case.sdc; \
	    ! cmp -s $(PARTITION_SDC) $(BUILD)/gate/$$case.sdc || exit 1; \
	done
	$(call expect-fail,$(call PLACEMENT_GATE,$(P)/place/place.odb,$(BUILD)/gate/sdc_unmatched.sdc),$(BUILD)/gate/sdc_unmatched.log,constraints matching nothing: [1-9])
	$(call expect-fail,$(call PLACEMENT_GATE,$(P)/place/place.odb,$(BUILD)/gate/sdc_unconstrained.sdc),$(BUILD)/gate/sdc_unconstrained.log,unconstrained endpoints: [1-9])

# top synthesis for the early check in CI
# The partition stands as a black box with no views, so the top can be
# judged without building the partition to its views first.
.PHONY: engine-synth-blackbox ci
engine-synth-blackbox: export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
engine-synth-blackbox: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
engine-synth-blackbox: SYNTH_DONT_USE := $(filter-out DFFASRHQN*,$(SYNTH_DONT_USE))
engine-synth-blackbox:
	$(call run-synth,$(ENGINE),$(ENGINE_RTL),$(ENGINE_SDC),$(BUILD)/ci/engine-synth,blackbox $(PARTITION))

ci:
	scripts/ci.sh

# spare cells of each level
SPARE_ARGS = --kinds flow/spare_cells.tcl --lef $(CELL_LEFS)
# spare nets are held to these layers, so that a metal-only ECO can reach them
ECO_LAYERS := M1 M2 M3 V1 V2
SPARE_LAYERS = --layers $(ECO_LAYERS) --tech-lef $(TECH_LEF)
spare_distance = $(shell sed -n 's/^set spare_distance //p' flow/$(1)/settings.tcl)

.PHONY: spare-cells spare-partition spare-engine spare-negative spare-layers-negative spare-placed
spare-cells: spare-partition spare-engine

# the placed partition for CI, which has no wiring to check
spare-placed: $(P)/place/place.odb
	scripts/spare_cells.py $(P)/place/place.def $(SPARE_ARGS) --distance $(call spare_distance,partition)

spare-partition: $(P)/final/final.def
	scripts/spare_cells.py $< $(SPARE_ARGS) $(SPARE_LAYERS) --distance $(call spare_distance,partition)

spare-engine: $(E)/final/final.def
	scripts/spare_cells.py $< $(SPARE_ARGS) $(SPARE_LAYERS) --distance $(call spare_distance,engine)

# One spare NAND2 input loses its tie, and the check must name it.
spare-negative: $(P)/place/place.odb
	mkdir -p $(BUILD)/spare
	awk '/^ *- spare_0_low / { inside = 1 } inside { sub(/ \( spare_0_nand2x1_0 A \)/, "") } inside && /;|\+ ROUTED/ { inside = 0 } { print }' \
	    $(P)/place/place.def > $(BUILD)/spare/untied.def
	! cmp -s $(P)/place/place.def $(BUILD)/spare/untied.def
	$(call expect-fail,scripts/spare_cells.py $(BUILD)/spare/untied.def $(SPARE_ARGS) --distance $(call spare_distance,partition),$(BUILD)/spare/untied.log,spare_0_nand2x1_0/A is)

# One M3 wire of a spare tie net moves to M4, and the check must name the net and the layer.
spare-layers-negative: $(P)/final/final.def
	mkdir -p $(BUILD)/spare
	awk '/^ *- spare_0_low / { inside = 1 } inside && !moved && /NEW M3 \( .* \) \(/ { sub(/NEW M3/, "NEW M4"); moved = 1 } inside && /;/ { inside = 0 } { print }' \
	    $< > $(BUILD)/spare/lifted.def
	! cmp -s $< $(BUILD)/spare/lifted.def
	$(call expect-fail,scripts/spare_cells.py $(BUILD)/spare/lifted.def $(SPARE_ARGS) $(SPARE_LAYERS) --distance $(call spare_distance,partition),$(BUILD)/spare/lifted.log,spare_0_low is routed on M4)

# No net may share its driver's name: the parasitics would then name the net's inner nodes like
# the cell's pins, and sign-off's timer drops them.
.PHONY: net-names net-names-negative
net-names: $(P)/final/final.def $(E)/final/final.def
	scripts/net_names.py $(P)/final/final.def
	scripts/net_names.py $(E)/final/final.def

# The tie net of the first spare group takes its cell's name, and the check must name it.
net-names-negative: $(P)/final/final.def
	mkdir -p $(BUILD)/net-names
	awk '/^NETS / { inside = 1 } inside && /^ *- spare_0_low / { sub(/- spare_0_low /, "- spare_0_tielox1_0 ") } { print }' \
	    $(P)/final/final.def > $(BUILD)/net-names/shared.def
	! cmp -s $(P)/final/final.def $(BUILD)/net-names/shared.def
	$(call expect-fail,scripts/net_names.py $(BUILD)/net-names/shared.def,$(BUILD)/net-names/shared.log,the net spare_0_tielox1_0 has the name of a cell)
