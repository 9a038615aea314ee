SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
PNR := laypnr -threads $(THREADS) -exit
SIM := poppy sim
EQUIV := eqcheck

# synthesis: $(call run-synth,TOP,RTL,SDC,OUT,MORE WORDS)
# At 800 ps the wider carry networks cost area, so each level is built at high effort from four
# seeds and the smallest netlist that meets the clock by the estimate is kept.
SYNTH_EFFORT := effort high tries 4
define run-synth
mkdir -p $(4)
$(SYNTH) $(SYNTH_SCRIPT) top $(1) rtl "$(2)" sdc $(3) out $(4) threads $(THREADS) dont_use "$(SYNTH_DONT_USE)" $(SYNTH_EFFORT) $(5) > $(4)/synth.log 2>&1
endef

# layout stage: $(call run-pnr,SCRIPT,OUT)
define run-pnr
mkdir -p $(2)
$(PNR) $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1
endef

# repair options of laypnr's own
# Nets of ports under case analysis (scan_en) are buffered like any other.
export REPAIR_DESIGN_ARGS := -case_ports
export REPAIR_TIMING_ARGS :=

# clock tree options of laypnr's own
# The skew limit is a setting of each level's flow, since the tree builder
# spends skew on setup slack unless -max_skew bounds it.
export CTS_ARGS :=

# procedures of laypnr's own that the layout scripts call where they are defined
export FLOW_HOOKS := $(abspath tools/hooks.tcl)
