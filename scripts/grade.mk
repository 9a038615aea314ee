# Read-only timing of the signed-off layouts at another core period (scripts/grade_probe.tcl).
# make grade-probe GRADE_PERIOD=800 [GRADE_PARTITION_RUN=... GRADE_ENGINE_RUN=...]
# The runs are sign-off output folders; by default this build's own.
GRADE_PERIOD ?= 800
GRADE_PARTITION_RUN ?= $(SIGNOFF_PARTITION)
GRADE_ENGINE_RUN ?= $(SIGNOFF_ENGINE)
GRADE_PARTITION_LIB ?= $(P)/abstract/$(PARTITION)_slow.lib
GRADE := $(BUILD)/grade-$(GRADE_PERIOD)
GRADE_MODES ?= func

define grade-session
$(GRADE)/$(1)_$(2)/units.rpt: scripts/grade_probe.tcl constraints/$(if $(filter partition,$(1)),$(PARTITION),$(ENGINE))_$(2).sdc FORCE
	mkdir -p $(GRADE)
	LEVEL=$(1) MODE=$(2) PERIOD_PS=$(GRADE_PERIOD) OUT=$(GRADE)/$(1)_$(2) \
	    CORNER_LIBS="$(call kit_libs,SS)" MACRO_LIBS="$(FLAT_MACRO_LIBS)" \
	    NETLIST=$(if $(filter partition,$(1)),$(GRADE_PARTITION_RUN),$(GRADE_ENGINE_RUN))/layout/final.v \
	    SPEF=$(if $(filter partition,$(1)),$(GRADE_PARTITION_RUN),$(GRADE_ENGINE_RUN))/parasitics/SS.spef \
	    PARTITION_NETLIST=$(GRADE_PARTITION_RUN)/layout/final.v PARTITION_SPEF=$(GRADE_PARTITION_RUN)/parasitics/SS.spef \
	    PARTITION_LIB=$(GRADE_PARTITION_LIB) \
	    sta -no_init -no_splash -threads $(THREADS) -exit scripts/grade_probe.tcl > $(GRADE)/$(1)_$(2).log 2>&1 \
	    || { grep -h 'grade_probe:\|^Error' $(GRADE)/$(1)_$(2).log; exit 1; }
endef
$(foreach level,partition top flat,$(foreach mode,$(GRADE_MODES),$(eval $(call grade-session,$(level),$(mode)))))

.PHONY: grade-probe
grade-probe: $(foreach level,partition top flat,$(foreach mode,$(GRADE_MODES),$(GRADE)/$(level)_$(mode)/units.rpt))
	@for report in $^; do head -1 $$report; done
