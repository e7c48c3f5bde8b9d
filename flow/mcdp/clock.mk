# TOP CLOCK TREE
# The fclk trunk to the regional gates, the trees below them and the dclk
# trees, from the placed top.
.PHONY: clock-top check-clock-top check-clock-top-case

clock-top: $(TOP)/clock.def

$(TOP)/clock.stamp: FORCE $(TOP)/placed.def $(TOP_SETUP) flow/mcdp/clock.tcl flow/mcdp/trunk.tcl
	$(write_stamp)

$(TOP)/clock.def: $(TOP)/clock.stamp
	$(call layout,mcdp,clock,$(TOP_ENV))

$(TOP)/clock.v $(TOP)/clock_slow.spef $(TOP)/clock_fast.spef: $(TOP)/clock.def

# TOP CLOCK MEASUREMENTS
# Each corner and mode in a session of its own, on the final layout and its
# extracted wires, or with TOP_CLOCK_STAGE=clock on the clock stage's layout
# and wire estimates. Every top sink is built to one target arrival, which
# the top's skew limit holds.
TOP_CLOCK_STAGE ?= final
top_clock_spef = $(if $(filter final,$(TOP_CLOCK_STAGE)),$(TOP)/final.spef,$(TOP)/clock_$(1).spef)
TOP_CLOCK_LIMITS := fclk_insertion max 650 fclk_skew max 120 fclk_top_skew max 60 gate_spread max 30 \
  dclk_insertion max 650 dclk_skew max 60
TOP_CLOCK_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(TOP)/checks/clock_$(corner)_$(mode).rpt))

# $(call top_clock,CORNER,MODE,LIMITS,REPORT)
top_clock = CORNER=$(1) MODE=$(2) DEF=$(TOP)/$(TOP_CLOCK_STAGE).def SPEF=$(call top_clock_spef,$(1)) SDC=constraints/mcdp_$(2).sdc \
  $(TOP_ENV) SUBCH_LIB=$(SUBCH)/views/mcdp_subch_$(1).lib REPORT=$(4) LIMITS='$(3)' \
  $(OPENROAD) -no_init -exit scripts/top_clock.tcl

check-clock-top: $(TOP_CLOCK_REPORTS)

$(TOP)/checks/clock_%.rpt: $(TOP)/$(TOP_CLOCK_STAGE).def $(call top_clock_spef,slow) scripts/top_clock.tcl flow/mcdp/trunk.tcl \
    constraints/mcdp_func.sdc constraints/mcdp_shift.sdc $(SUBCH_VIEWS)
	@mkdir -p $(@D)
	$(call top_clock,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),\
	  $(TOP_CLOCK_LIMITS),$@) > $(@:.rpt=.log) 2>&1 \
	  || { tail -8 $(@:.rpt=.log); exit 1; }

# The case sets the insertion limit far under the measured figure; the check
# must fail on exactly that figure.
check-clock-top-case: $(TOP)/$(TOP_CLOCK_STAGE).def $(call top_clock_spef,slow)
	@mkdir -p $(BUILD)/ci
	$(call top_clock,slow,func,fclk_insertion max 300,$(BUILD)/ci/clock_top_case.rpt) > $(BUILD)/ci/clock_top_case.log 2>&1; \
	  status=$$?; grep '^top_clock:' $(BUILD)/ci/clock_top_case.log; \
	  test $$status -eq 1 && test $$(grep -c '^top_clock:' $(BUILD)/ci/clock_top_case.log) -eq 1 && \
	  grep -q '^top_clock: fclk_insertion .* against max 300 ps' $(BUILD)/ci/clock_top_case.log
