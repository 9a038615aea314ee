RELEASE := $(BUILD)/release
RELEASE_PENDING := $(wildcard tb/pending signoff/pending)
RELEASE_SIGNOFF_STEPS := partition-signoff engine-signoff

# release steps
# Every step runs, whatever the ones before it gave, but for a step whose needs have
# failed: it is not run and counts as failed.
define release_steps
# step                        needs                  command
partition                     -                      $(MAKE) partition
abstract-unchanged            partition              $(MAKE) abstract-unchanged
abstract-unchanged-negative   partition              $(MAKE) abstract-unchanged-negative
partition-signoff             partition              $(MAKE) partition-signoff
engine                        partition              $(MAKE) engine
engine-signoff                engine                 $(MAKE) engine-signoff

flat-timing                   engine                 $(MAKE) flat-timing
latency-netlist               engine                 $(MAKE) latency-netlist
ir-sum                        -                      $(MAKE) ir-sum
bump-sources                  engine                 $(MAKE) bump-sources
clock-tree                    engine                 $(MAKE) clock-tree
port-slack                    engine                 $(MAKE) port-slack
power-classes                 -                      $(MAKE) power-classes

slvt-final                    engine                 $(MAKE) slvt-final
scan-partition                partition              $(MAKE) scan-partition
scan-engine                   engine                 $(MAKE) scan-engine
scan-final                    engine                 $(MAKE) scan-final
xcheck                        -                      $(MAKE) xcheck
register-port-reset           -                      $(MAKE) register-port-reset
bench-sim                     -                      $(MAKE) bench-sim
bench-sim-partition           -                      $(MAKE) bench-sim-partition
floorplan-partition           partition              $(MAKE) floorplan-partition
starting-utilization          partition              $(MAKE) starting-utilization
starting-utilization-negative -                      $(MAKE) starting-utilization-negative
floorplan-engine              engine                 $(MAKE) floorplan-engine
equiv-partition-final         partition              $(MAKE) equiv-partition-final
equiv-engine-final            engine                 $(MAKE) equiv-engine-final
equiv-copies-negative         engine                 $(MAKE) equiv-copies-negative
spare-cells                   engine                 $(MAKE) spare-cells
spare-negative                partition              $(MAKE) spare-negative
spare-layers-negative         partition              $(MAKE) spare-layers-negative
net-names                     engine                 $(MAKE) net-names
net-names-negative            partition              $(MAKE) net-names-negative

handoff                       engine                 $(MAKE) handoff
endef

.PHONY: signoff
signoff: export RELEASE_STEPS = $(release_steps)
signoff:
	scripts/release_steps.py --pending $(RELEASE_PENDING) --signoff $(RELEASE_SIGNOFF_STEPS) --out $(RELEASE)

# verdict on stand-in steps
# The row clock-tree/skew stands for an own check, and the row layout:timing for one that
# only the sign-off command judges.
RELEASE_NEGATIVE := $(BUILD)/release-negative
RELEASE_NEGATIVE_RUN := scripts/release_steps.py --pending $(RELEASE_NEGATIVE)/pending --signoff layout-signoff

define release_negative_unlisted
layout           -        false
layout-signoff   layout   echo SIGNOFF PASS
clock-tree       layout   true
scan             -        true
endef

define release_negative_stale
layout           -        true
layout-signoff   layout   echo SIGNOFF PASS
clock-tree       layout   true
scan             -        true
endef

define release_negative_open
layout           -        true
layout-signoff   layout   echo SIGNOFF OPEN
clock-tree       layout   false
scan             -        true
endef

.PHONY: signoff-negative signoff-negative-unlisted signoff-negative-stale signoff-negative-open
signoff-negative: signoff-negative-unlisted signoff-negative-stale signoff-negative-open

$(RELEASE_NEGATIVE)/pending: scripts/release.mk
	mkdir -p $(dir $@)
	printf '%s\n' 'clock-tree/skew  stand-in row' 'layout:timing  stand-in row' > $@

# An unlisted failure fails the release, and the steps after it still run.
signoff-negative-unlisted: export RELEASE_STEPS = $(release_negative_unlisted)
signoff-negative-unlisted: $(RELEASE_NEGATIVE)/pending
	$(call expect-fail,$(RELEASE_NEGATIVE_RUN) --out $(RELEASE_NEGATIVE)/unlisted,$(RELEASE_NEGATIVE)/unlisted.log,^failed: layout$(comma) layout-signoff$$)
	grep -q '^scan  *PASS' $(RELEASE_NEGATIVE)/unlisted.log

signoff-negative-stale: export RELEASE_STEPS = $(release_negative_stale)
signoff-negative-stale: $(RELEASE_NEGATIVE)/pending
	$(call expect-fail,$(RELEASE_NEGATIVE_RUN) --out $(RELEASE_NEGATIVE)/stale,$(RELEASE_NEGATIVE)/stale.log,passed$(comma) yet listed as clock-tree/skew)

signoff-negative-open: export RELEASE_STEPS = $(release_negative_open)
signoff-negative-open: $(RELEASE_NEGATIVE)/pending
	$(RELEASE_NEGATIVE_RUN) --out $(RELEASE_NEGATIVE)/open
	tail -n 1 $(RELEASE_NEGATIVE)/open/verdicts.txt | grep -qx 'RELEASE OPEN'
