HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_NEGATIVE := $(BUILD)/handoff-negative
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift capture

HANDOFF_RELEASE := 1.6.1
HANDOFF_TOP := $(E)
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(call handoff_views,$(1)))
corner_kit = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# libraries of each level
HANDOFF_LEFS_$(PARTITION) := $(TECH_LEF) $(CELL_LEFS) $(PARTITION_MACRO_LEFS)
HANDOFF_LEFS_$(ENGINE) := $(TECH_LEF) $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(HANDOFF)/$(PARTITION)/$(PARTITION).lef
handoff_libs_$(PARTITION) = $(call kit_libs,$(call corner_kit,$(1))) $(PARTITION_MACRO_LIBS)
handoff_libs_$(ENGINE) = $(call kit_libs,$(call corner_kit,$(1))) $(LIB_DIR)/fakeram_256x128.lib $(HANDOFF)/$(PARTITION)/$(PARTITION)_$(1).lib

# $(call handoff-env,TARGETS,LEVEL): libraries for a session on the level's views
define handoff-env
$(1): export HANDOFF_LEFS = $(HANDOFF_LEFS_$(2))
$(1): export SLOW_VIEW_LIBS = $(call handoff_libs_$(2),slow)
$(1): export TYPICAL_VIEW_LIBS = $(call handoff_libs_$(2),typical)
$(1): export FAST_VIEW_LIBS = $(call handoff_libs_$(2),fast)
endef

# layouts as built
# Both levels' final layouts and the partition's views are taken as they stand and never made
# from here, because their rules would run each level's flow. Each file gets a stamp of its
# checksum instead, so that only a changed file redoes what is made from it.
handoff_taken = $(HANDOFF_WORK)/taken/$(1)/$(notdir $(2)).sha256
define handoff-take
$(call handoff_taken,$(1),$(2)): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(foreach file,$(addprefix $(P)/final/final.,gds v def odb) $(P)/abstract/$(PARTITION).lef \
    $(foreach corner,$(HANDOFF_CORNERS),$(P)/abstract/$(PARTITION)_$(corner).lib),$(eval $(call handoff-take,$(PARTITION),$(file))))
$(foreach file,$(addprefix $(HANDOFF_TOP)/final/final.,gds v def odb spef),$(eval $(call handoff-take,$(ENGINE),$(file))))

# copies
define handoff-copy
$(HANDOFF)/$(1)/$(3): $(call handoff_taken,$(1),$(2))
	@mkdir -p $$(dir $$@)
	cp $(2) $$@
endef
$(eval $(call handoff-copy,$(PARTITION),$(P)/final/final.gds,$(PARTITION).gds))
$(eval $(call handoff-copy,$(PARTITION),$(P)/final/final.v,$(PARTITION).v))
$(eval $(call handoff-copy,$(PARTITION),$(P)/abstract/$(PARTITION).lef,$(PARTITION).lef))
$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff-copy,$(PARTITION),$(P)/abstract/$(PARTITION)_$(corner).lib,$(PARTITION)_$(corner).lib)))
$(eval $(call handoff-copy,$(ENGINE),$(HANDOFF_TOP)/final/final.gds,$(ENGINE).gds))
$(eval $(call handoff-copy,$(ENGINE),$(HANDOFF_TOP)/final/final.v,$(ENGINE).v))

# timing views of the top, one corner a session
# The partition's views were written so by its own flow, from an SDC without set_driving_cell.
$(HANDOFF_WORK)/$(ENGINE)/views.sdc: $(ENGINE_SDC)
	@mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

$(HANDOFF_WORK)/$(ENGINE)/views_%/inputs.sha256: private HASHED = $(call handoff_libs_$(ENGINE),$*) $(HANDOFF_LEFS_$(ENGINE))
$(HANDOFF_WORK)/$(ENGINE)/views_%/inputs.sha256: $(HANDOFF_WORK)/$(ENGINE)/views.sdc $(call handoff_taken,$(ENGINE),$(HANDOFF_TOP)/final/final.odb) \
    $(call handoff_taken,$(ENGINE),$(HANDOFF_TOP)/final/final.spef) $(HANDOFF)/$(PARTITION)/$(PARTITION)_%.lib $(HANDOFF)/$(PARTITION)/$(PARTITION).lef \
    $(ENGINE_FLOW)/settings.tcl $(ENGINE_FLOW)/views.tcl FORCE
	$(hash-inputs)

$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export DESIGN := $(ENGINE)
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export BUILD_DIR := $(HANDOFF_TOP)
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export CORNER = $*
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export TYPICAL_LIBS := $(call kit_libs,TT)
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export PARTITION_LIB = $(HANDOFF)/$(PARTITION)/$(PARTITION)_$*.lib
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export PARTITION_LEF := $(HANDOFF)/$(PARTITION)/$(PARTITION).lef
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export VIEW_SDC := $(HANDOFF_WORK)/$(ENGINE)/views.sdc
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: export VIEW_DIR := $(HANDOFF)/$(ENGINE)
$(HANDOFF)/$(ENGINE)/$(ENGINE)_%.lib: $(HANDOFF_WORK)/$(ENGINE)/views_%/inputs.sha256
	$(call run-pnr,$(ENGINE_FLOW)/views.tcl,$(HANDOFF_WORK)/$(ENGINE)/views_$*)
$(HANDOFF)/$(ENGINE)/$(ENGINE).lef: $(HANDOFF)/$(ENGINE)/$(ENGINE)_slow.lib

# parasitics of each corner
# The kit has one set of extraction rules, and sign-off times every corner with it, so each
# corner's file carries that nominal extraction. A scaled file would be a guess at the kit's
# RC spread. OpenROAD extracts, because the router's own extraction of the top came out a
# third smaller than sign-off's, whereas OpenROAD's equals it.
define handoff-extract
$(HANDOFF_WORK)/$(1)/extract/inputs.sha256: private HASHED = $(HANDOFF_CORNERS) $(HANDOFF_LEFS_$(1))
$(HANDOFF_WORK)/$(1)/extract/inputs.sha256: $(call handoff_taken,$(1),$(2)/final/final.def) $(filter $(HANDOFF)/%,$(HANDOFF_LEFS_$(1))) \
    scripts/handoff_extract.tcl FORCE
	$$(hash-inputs)

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) &: $(HANDOFF_WORK)/$(1)/extract/inputs.sha256
	@mkdir -p $(HANDOFF)/$(1)
	EXTRACT_LEFS="$(HANDOFF_LEFS_$(1))" EXTRACT_DEF=$(2)/final/final.def SPEF_CORNERS="$(HANDOFF_CORNERS)" \
	    SPEF_PREFIX=$(HANDOFF)/$(1)/$(1) openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_extract.tcl \
	    > $(HANDOFF_WORK)/$(1)/extract/extract.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)/extract/extract.log; exit 1; }
endef
$(eval $(call handoff-extract,$(PARTITION),$(P)))
$(eval $(call handoff-extract,$(ENGINE),$(HANDOFF_TOP)))

# constraints of each mode, resolved on the final layout
define handoff-sdc
$(HANDOFF_WORK)/$(1)/sdc_%/inputs.sha256: private HASHED = $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner)))
$(HANDOFF_WORK)/$(1)/sdc_%/inputs.sha256: constraints/$(1)_%.sdc $(call handoff_taken,$(1),$(2)/final/final.odb) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
    $(filter $(HANDOFF)/%,$(HANDOFF_LEFS_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_libs_$(1),$(corner)))) \
    scripts/handoff_sdc.tcl FORCE
	$$(hash-inputs)

$(call handoff-env,$(HANDOFF)/$(1)/$(1)_%.sdc,$(1))
$(HANDOFF)/$(1)/$(1)_%.sdc: export LAYOUT := $(2)/final/final.odb
$(HANDOFF)/$(1)/$(1)_%.sdc: export SPEF_PREFIX := $(HANDOFF)/$(1)/$(1)
$(HANDOFF)/$(1)/$(1)_%.sdc: export MODE = $$*
$(HANDOFF)/$(1)/$(1)_%.sdc: export MODE_SDC = constraints/$(1)_$$*.sdc
$(HANDOFF)/$(1)/$(1)_%.sdc: export OUT_SDC = $$@
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_WORK)/$(1)/sdc_%/inputs.sha256
	$$(call run-pnr,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)/sdc_$$*)
endef
$(eval $(call handoff-sdc,$(PARTITION),$(P)))
$(eval $(call handoff-sdc,$(ENGINE),$(HANDOFF_TOP)))

# The stamps of pattern rules are kept, or make would delete them and redo their stages.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(ENGINE)/views_$(corner)/inputs.sha256) \
    $(foreach level,$(PARTITION) $(ENGINE),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(level)/sdc_$(mode)/inputs.sha256))

# read-back, one session a level
# The top reads the partition's own hand-off views for its four copies.
define handoff-readback
$(call handoff-env,$(HANDOFF_WORK)/$(1)/readback/summary.rpt,$(1))
$(HANDOFF_WORK)/$(1)/readback/summary.rpt: export LEVEL := $(1)
$(HANDOFF_WORK)/$(1)/readback/summary.rpt: export BLOCK := $(2)
$(HANDOFF_WORK)/$(1)/readback/summary.rpt: export READBACK_DIR := $(HANDOFF)/$(1)
$(HANDOFF_WORK)/$(1)/readback/summary.rpt: export OUT := $(HANDOFF_WORK)/$(1)/readback
$(HANDOFF_WORK)/$(1)/readback/summary.rpt: $(call handoff_files,$(1)) $(if $(2),$(call handoff_files,$(2))) scripts/handoff_readback.tcl
	$$(call run-pnr,scripts/handoff_readback.tcl,$(HANDOFF_WORK)/$(1)/readback) \
	    || { grep -h -e 'handoff_readback:' -e '^Error' $(HANDOFF_WORK)/$(1)/readback/handoff_readback.log; exit 1; }
endef
$(eval $(call handoff-readback,$(PARTITION),))
$(eval $(call handoff-readback,$(ENGINE),$(PARTITION)))
handoff_readbacks := $(foreach level,$(PARTITION) $(ENGINE),$(HANDOFF_WORK)/$(level)/readback/summary.rpt)

# manifest
$(HANDOFF)/MANIFEST: $(call handoff_files,$(PARTITION)) $(call handoff_files,$(ENGINE)) scripts/handoff_manifest.py FORCE
	$(PYTHON) scripts/handoff_manifest.py --root $(HANDOFF) --out $@ --release $(HANDOFF_RELEASE) \
	    --level $(PARTITION) $(call handoff_views,$(PARTITION)) --level $(ENGINE) $(call handoff_views,$(ENGINE))

.PHONY: handoff handoff-negative
handoff: $(HANDOFF)/MANIFEST $(handoff_readbacks)
	@for summary in $(handoff_readbacks); do echo "$$summary"; sed 's/^/  /' $$summary; done
	@head -3 $(HANDOFF)/MANIFEST

# damaged views
# Each case links the partition's good views into a scratch folder and damages one of them.
# The read-back must fail on each, with the message given.
HANDOFF_NEGATIVE_CASES := spef_net_removed sdc_missing_port sdc_sourced

# the hundredth net of the fast corner's parasitics is left out
negative_file_spef_net_removed := $(PARTITION)_fast.spef
negative_damage_spef_net_removed = awk '/^\*D_NET/ { nets++ } nets != 100' $(1) > $(2)
negative_text_spef_net_removed := 1 loaded nets have no parasitics at the fast corner

# the output delay of psum_valid names a port that the partition does not have
negative_file_sdc_missing_port := $(PARTITION)_func.sdc
negative_damage_sdc_missing_port = sed 's/get_ports {psum_valid}/get_ports {psum_ready}/' $(1) > $(2)
negative_text_sdc_missing_port := SDC func names an object that does not exist: .*psum_ready

# the committed constraints, which source the sign-off installation's own procedures
negative_file_sdc_sourced := $(PARTITION)_func.sdc
negative_damage_sdc_sourced = cp $(PARTITION_SDC) $(2)
negative_text_sdc_sourced := does not stand alone

handoff_negative_targets := $(addprefix handoff-negative-,$(HANDOFF_NEGATIVE_CASES))
.PHONY: $(handoff_negative_targets)
handoff-negative: $(handoff_negative_targets)

$(eval $(call handoff-env,$(handoff_negative_targets),$(PARTITION)))
$(handoff_negative_targets): export LEVEL := $(PARTITION)
$(handoff_negative_targets): export BLOCK :=
$(handoff_negative_targets): export READBACK_DIR = $(HANDOFF_NEGATIVE)/$*/$(PARTITION)
$(handoff_negative_targets): export OUT = $(HANDOFF_NEGATIVE)/$*
$(handoff_negative_targets): handoff-negative-%: $(call handoff_files,$(PARTITION)) scripts/handoff_readback.tcl
	rm -rf $(HANDOFF_NEGATIVE)/$* && mkdir -p $(HANDOFF_NEGATIVE)/$*
	cp -rs $(abspath $(HANDOFF)/$(PARTITION)) $(HANDOFF_NEGATIVE)/$*/
	rm $(HANDOFF_NEGATIVE)/$*/$(PARTITION)/$(negative_file_$*)
	$(call negative_damage_$*,$(HANDOFF)/$(PARTITION)/$(negative_file_$*),$(HANDOFF_NEGATIVE)/$*/$(PARTITION)/$(negative_file_$*))
	! cmp -s $(HANDOFF)/$(PARTITION)/$(negative_file_$*) $(HANDOFF_NEGATIVE)/$*/$(PARTITION)/$(negative_file_$*)
	$(call run-pnr,scripts/handoff_readback.tcl,$(HANDOFF_NEGATIVE)/$*); status=$$?; \
	    grep -h 'handoff_readback:' $(HANDOFF_NEGATIVE)/$*/handoff_readback.log; \
	    test $$status -ne 0 && grep -q '$(negative_text_$*)' $(HANDOFF_NEGATIVE)/$*/handoff_readback.log
