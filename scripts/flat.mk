FLAT := $(BUILD)/flat
SIGNOFF_PARTITION ?= $(BUILD)/signoff-partition
SIGNOFF_ENGINE ?= $(BUILD)/signoff-engine
FLAT_PARTITION_DEF ?= $(P)/final/final.def
FLAT_ENGINE_DEF ?= $(E)/final/final.def
FLAT_MACRO_LIBS := $(foreach name,fakeram_256x64 fakeregfile_128x64 fakeram_256x128,$(LIB_DIR)/$(name).lib)
FLAT_MODES := func shift capture
FLAT_CORNERS := slow fast
corner_spef = $(if $(filter slow,$(1)),SS,FF).spef

$(E)/final/final.odb $(E)/final/final.v $(E)/final/final.spef: $(E)/final/final.def

# parasitics and netlist of each level
# A sign-off run is used when it timed the DEF that stands now, by the checksum in its report.
# Otherwise the level's final DEF is extracted here and timed with the flow's netlist.
signoff_current = $(if $(and $(wildcard $(1)/report.json),$(wildcard $(1)/layout/final.v),$(wildcard $(2))),$(shell \
    grep -q '"$(2)": "'"$$(sha256sum < $(2) | cut -c1-64)"'"' $(1)/report.json && echo $(1)))
flat_partition_run := $(call signoff_current,$(SIGNOFF_PARTITION),$(FLAT_PARTITION_DEF))
flat_engine_run := $(call signoff_current,$(SIGNOFF_ENGINE),$(FLAT_ENGINE_DEF))

ifneq ($(flat_partition_run),)
FLAT_PARTITION_NETLIST := $(flat_partition_run)/layout/final.v
flat_partition_spef = $(flat_partition_run)/parasitics/$(call corner_spef,$(1))
else
FLAT_PARTITION_NETLIST := $(dir $(FLAT_PARTITION_DEF))final.v
flat_partition_spef = $(FLAT)/extract/$(PARTITION).spef
endif
ifneq ($(flat_engine_run),)
FLAT_ENGINE_NETLIST := $(flat_engine_run)/layout/final.v
flat_engine_spef = $(flat_engine_run)/parasitics/$(call corner_spef,$(1))
else
FLAT_ENGINE_NETLIST := $(dir $(FLAT_ENGINE_DEF))final.v
flat_engine_spef = $(FLAT)/extract/$(ENGINE).spef
endif

# own extraction
FLAT_PARTITION_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
FLAT_ENGINE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(P)/abstract/$(PARTITION).lef

$(FLAT)/extract/$(PARTITION).spef: $(FLAT_PARTITION_DEF) scripts/flat_extract.tcl
	mkdir -p $(dir $@)
	EXTRACT_LEFS="$(FLAT_PARTITION_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    openroad -no_init -threads $(THREADS) -exit scripts/flat_extract.tcl > $(FLAT)/extract/$(PARTITION).log 2>&1

$(FLAT)/extract/$(ENGINE).spef: $(FLAT_ENGINE_DEF) scripts/flat_extract.tcl
	mkdir -p $(dir $@)
	EXTRACT_LEFS="$(FLAT_ENGINE_LEFS)" EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	    openroad -no_init -threads $(THREADS) -exit scripts/flat_extract.tcl > $(FLAT)/extract/$(ENGINE).log 2>&1

# flat timing, one mode and corner a session
define flat-session
$(FLAT)/$(1)_$(2)/summary.rpt: $(FLAT_ENGINE_NETLIST) $(FLAT_PARTITION_NETLIST) $(call flat_engine_spef,$(2)) \
    $(call flat_partition_spef,$(2)) $(FLAT_MACRO_LIBS) constraints/$(ENGINE)_$(1).sdc scripts/flat_timing.tcl flow/test_clock_gates.tcl
	mkdir -p $(FLAT)
	MODE=$(1) CORNER=$(2) TOP=$(ENGINE) OUT=$(FLAT)/$(1)_$(2) \
	    CORNER_LIBS="$(call kit_libs,$(if $(filter slow,$(2)),SS,FF))" MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	    TOP_NETLIST=$(FLAT_ENGINE_NETLIST) TOP_SPEF=$(call flat_engine_spef,$(2)) \
	    PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(call flat_partition_spef,$(2)) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2).log 2>&1 \
	    || { grep -h 'flat_timing:\|^Error' $(FLAT)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat-session,$(mode),$(corner)))))
flat_summaries := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(mode)_$(corner)/summary.rpt))

.PHONY: flat-timing flat-timing-negative latency-netlist latency-netlist-negative ir-sum ir-sum-negative

flat-timing: $(flat_summaries)
	@for summary in $^; do echo "$$summary"; grep -e '^setup' -e '^hold' -e '^flat_timing' $$summary | sed 's/^/  /'; done
	@! grep -q VIOLATED $^

# The partition's parasitics keep only their first 1,000 nets, so the copies can't be timed.
flat-timing-negative: $(FLAT_ENGINE_NETLIST) $(FLAT_PARTITION_NETLIST) $(call flat_engine_spef,slow) $(call flat_partition_spef,slow)
	mkdir -p $(FLAT)/broken
	awk '/^\*D_NET/ { nets++ } nets <= 1000' $(call flat_partition_spef,slow) > $(FLAT)/broken/$(PARTITION).spef
	$(call expect-fail,MODE=func CORNER=slow TOP=$(ENGINE) OUT=$(FLAT)/broken/func_slow \
	    CORNER_LIBS="$(call kit_libs,SS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	    TOP_NETLIST=$(FLAT_ENGINE_NETLIST) TOP_SPEF=$(call flat_engine_spef,slow) \
	    PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT)/broken/$(PARTITION).spef \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl,$(FLAT)/broken/func_slow.log,loaded nets have no parasitics)
	$(call expect-fail,MODE=func CORNER=slow TOP=$(ENGINE) OUT=$(FLAT)/broken/missing \
	    CORNER_LIBS="$(call kit_libs,SS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	    TOP_NETLIST=$(FLAT_ENGINE_NETLIST) TOP_SPEF=$(call flat_engine_spef,slow) \
	    PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT)/broken/absent.spef \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl,$(FLAT)/broken/missing.log,FAIL$(comma) missing)

# latency in netlist simulation
LATENCY_BOUND := 34
LATENCY_TOP_NETLIST ?= $(E)/final/final.v
LATENCY_PARTITION_NETLIST ?= $(P)/final/final.v
LATENCY_NETLIST = scripts/latency_netlist --top $(ENGINE) --macros $(MACRO_MODELS) --bound $(LATENCY_BOUND)

latency-netlist: $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST)
	$(LATENCY_NETLIST) $(LATENCY_TOP_NETLIST) --block $(PARTITION)=$(LATENCY_PARTITION_NETLIST) --out $(FLAT)/latency

# The port buffer of probe_valid loses its output, so no word is ever flagged.
latency-netlist-negative: $(LATENCY_TOP_NETLIST) $(LATENCY_PARTITION_NETLIST)
	mkdir -p $(FLAT)/latency_broken
	sed 's/\.Y(probe_valid))/.Y())/' $(LATENCY_TOP_NETLIST) > $(FLAT)/latency_broken/$(ENGINE).v
	! cmp -s $(LATENCY_TOP_NETLIST) $(FLAT)/latency_broken/$(ENGINE).v
	$(call expect-fail,$(LATENCY_NETLIST) $(FLAT)/latency_broken/$(ENGINE).v --block $(PARTITION)=$(LATENCY_PARTITION_NETLIST) \
	    --out $(FLAT)/latency_broken,$(FLAT)/latency_broken.log,0 words for)

# static IR drop of both levels
limit_of = $(shell sed -n 's/^ir_drop_pct *= *//p' signoff/$(1).limits.toml)
IR_TOTAL_PERCENT := 3.0
IR_PARTITION_SOURCES ?= $(SIGNOFF_PARTITION)/report.json
IR_ENGINE_SOURCES ?= $(SIGNOFF_ENGINE)/report.json
IR_SUM = scripts/ir_sum.py --total $(IR_TOTAL_PERCENT)

ir-sum:
	$(IR_SUM) --level $(PARTITION) $(call limit_of,$(PARTITION)) $(IR_PARTITION_SOURCES) \
	    --level $(ENGINE) $(call limit_of,$(ENGINE)) $(IR_ENGINE_SOURCES)

# Both levels stay within their shares but for VDD in the partition, which takes the sum over
# 3%, and a second run finds the partition's ir check not run.
ir-sum-negative:
	mkdir -p $(FLAT)/ir
	printf '%s\n' '{"checks": {"ir": {"items": [{"name": "drop/VDD", "status": "fail", "text": "1.2 % (at most 1)"},' \
	    '{"name": "drop/VSS", "status": "pass", "text": "0.4 % (at most 1)"}]}}}' > $(FLAT)/ir/$(PARTITION)_over.json
	printf '%s\n' '{"checks": {"ir": {"items": [{"name": "drop/VDD", "status": "pass", "text": "1.9 % (at most 2)"},' \
	    '{"name": "drop/VSS", "status": "pass", "text": "1.1 % (at most 2)"}]}}}' > $(FLAT)/ir/$(ENGINE).json
	printf '%s\n' '{"checks": {"ir": {"items": [{"name": "run", "status": "error", "text": "the bench does not build"}]}}}' \
	    > $(FLAT)/ir/$(PARTITION)_not_run.json
	$(call expect-fail,$(IR_SUM) --level $(PARTITION) $(call limit_of,$(PARTITION)) $(FLAT)/ir/$(PARTITION)_over.json \
	    --level $(ENGINE) $(call limit_of,$(ENGINE)) $(FLAT)/ir/$(ENGINE).json,$(FLAT)/ir/over.log,VDD drops 3.100% over all levels)
	$(call expect-fail,$(IR_SUM) --level $(PARTITION) $(call limit_of,$(PARTITION)) $(FLAT)/ir/$(PARTITION)_not_run.json \
	    --level $(ENGINE) $(call limit_of,$(ENGINE)) $(FLAT)/ir/$(ENGINE).json,$(FLAT)/ir/not_run.log,no drop for the $(PARTITION) level)

# The top's power sources in signoff/engine_common.toml must be those that scripts/bump_sources.py
# gives for the routed layout, and the script must refuse a layout whose straps miss a pad.
.PHONY: bump-sources bump-sources-negative
BUMP_DEF ?= $(E)/final/final.def
BUMP_CONFIG ?= signoff/$(ENGINE)_common.toml
bump-sources: $(BUMP_DEF)
	mkdir -p $(FLAT)/ir
	scripts/bump_sources.py $(BUMP_DEF) > $(FLAT)/ir/bump_sources.toml
	grep -e '^sources\.' -e '^# V' $(BUMP_CONFIG) | diff - $(FLAT)/ir/bump_sources.toml

bump-sources-negative:
	mkdir -p $(FLAT)/ir
	$(call expect-fail,scripts/bump_sources.py tests/cases/bumps_sparse_straps.def,$(FLAT)/ir/bumps_sparse.log,has no M9 strap under its pad)
