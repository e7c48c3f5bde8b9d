FLOW_HOME ?= /opt/orfs/flow
BUILD := build
RUN := /usr/bin/time -f '%e s %M kB'
SIGNOFF := signoff
OPENROAD := openroad

.DEFAULT_GOAL := all

include tools/tools.mk
-include model/model.mk
include tests/reset_x/reset_x.mk
include tests/reset_x/bench_x.mk
include tests/port_order/port_order.mk
include tests/reset_timing/reset_timing.mk

.DELETE_ON_ERROR:
.PHONY: all synth-subch synth-top floorplan-subch place-subch floorplan-top place-top route-top final-top \
  views-subch views picture-subch picture-top check-subch early lint bench bench-rates bench-seeds signoff check-floorplan check-floorplan-case clean FORCE

# Both levels through routing, extraction, views and GDS.
all: final-subch final-top

# SOURCES
PACKAGES := $(sort $(wildcard rtl/*_pkg.sv))
WRAPPERS := $(wildcard rtl/mcdp_sync.sv rtl/mcdp_reset_sync.sv rtl/mcdp_clock_gate.sv)
SUBCH_RTL := $(PACKAGES) $(WRAPPERS) \
  $(filter-out $(PACKAGES),$(sort $(wildcard rtl/mcdp_rs_*.sv rtl/mcdp_gf*.sv rtl/mcdp_subch_*.sv))) \
  rtl/mcdp_subch.sv
TOP_RTL := $(PACKAGES) $(WRAPPERS) $(wildcard rtl/mcdp_sram_*.sv) \
  $(sort $(wildcard rtl/mcdp_top_*.sv)) rtl/mcdp_subch.sv rtl/mcdp.sv
ALL_RTL := $(PACKAGES) $(WRAPPERS) $(filter-out $(PACKAGES) $(WRAPPERS),$(sort $(wildcard rtl/*.sv)))
SRAM_MODELS := $(wildcard rtl/models/fakeregfile_*.v)
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(BUILD)/macros/fakeregfile_128x64.lef

SUBCH_SDC ?= constraints/mcdp_subch_func.sdc
SUBCH_SDCS := constraints/mcdp_subch_func.sdc constraints/mcdp_subch_shift.sdc
TOP_SDC ?= constraints/mcdp_func.sdc

SUBCH := $(BUILD)/mcdp_subch
TOP := $(BUILD)/mcdp

# CONTENT STAMPS
# A stage runs again when the content of one of its inputs changes, not its
# date: its stamp lists the inputs' checksums and is rewritten only when
# these differ.
define write_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth-subch: $(SUBCH)/synth/mcdp_subch.v
synth-top: $(TOP)/synth/mcdp.v

$(SUBCH)/synth.stamp: FORCE $(SUBCH_RTL) $(SUBCH_SDC) tools/synth.tcl
	$(write_stamp)

$(SUBCH)/synth/mcdp_subch.v: $(SUBCH)/synth.stamp
	$(call synthesize,mcdp_subch,$(SUBCH_RTL),$(SUBCH_SDC),$(@D),,,,)

$(TOP)/synth.stamp: FORCE $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SUBCH)/views/mcdp_subch_slow.lib $(SUBCH)/views/mcdp_subch.lef \
    | $(SRAM_LEFS)
	$(write_stamp)

$(TOP)/synth/mcdp.v: $(TOP)/synth.stamp
	$(call synthesize,mcdp,$(TOP_RTL),$(TOP_SDC),$(@D),mcdp_subch,$(SUBCH)/views/mcdp_subch_slow.lib,$(SRAM_LIBS),\
	  $(SUBCH)/views/mcdp_subch.lef $(SRAM_LEFS))

# PARTITION LAYOUT
# The picture and hand-off scripts are no input of a stage.
FLOW_LIB := $(filter-out flow/lib/picture.tcl flow/lib/handoff.tcl,$(sort $(wildcard flow/lib/*.tcl)))
SUBCH_SETUP := flow/mcdp_subch/setup.tcl $(SUBCH_SDC) $(FLOW_LIB)
SUBCH_ENV := SDC_FUNC=$(SUBCH_SDC)

floorplan-subch: $(SUBCH)/floorplan.def
place-subch: $(SUBCH)/placed.def

$(SUBCH)/floorplan.stamp: FORCE $(SUBCH)/synth/mcdp_subch.v $(SUBCH_SETUP) \
    flow/mcdp_subch/floorplan.tcl flow/mcdp_subch/pdn.tcl
	$(write_stamp)

$(SUBCH)/floorplan.def: $(SUBCH)/floorplan.stamp
	$(call layout,mcdp_subch,floorplan,$(SUBCH_ENV) NETLIST=$(SUBCH)/synth/mcdp_subch.v)

$(SUBCH)/placed.stamp: FORCE $(SUBCH)/floorplan.def $(SUBCH_SETUP) flow/mcdp_subch/place.tcl
	$(write_stamp)

$(SUBCH)/placed.def: $(SUBCH)/placed.stamp
	$(call layout,mcdp_subch,place,$(SUBCH_ENV))

$(SUBCH)/clock.stamp: FORCE $(SUBCH)/placed.def $(SUBCH_SETUP) flow/mcdp_subch/clock.tcl
	$(write_stamp)

$(SUBCH)/clock.def: $(SUBCH)/clock.stamp
	$(call layout,mcdp_subch,clock,$(SUBCH_ENV))

$(SUBCH)/routed.stamp: FORCE $(SUBCH)/clock.def $(SUBCH_SETUP) flow/mcdp_subch/route.tcl
	$(write_stamp)

$(SUBCH)/routed.def: $(SUBCH)/routed.stamp
	$(call layout,mcdp_subch,route,$(SUBCH_ENV))

# The final database is filled and checked from the routed one, or from the
# ECO on it once there is one.
SUBCH_LAST_ROUTE := $(if $(wildcard flow/mcdp_subch/eco.tcl),eco,routed)

$(SUBCH)/eco.stamp: FORCE $(SUBCH)/routed.def $(SUBCH_SETUP) $(wildcard flow/mcdp_subch/eco.tcl)
	$(write_stamp)

$(SUBCH)/eco.def: $(SUBCH)/eco.stamp
	$(call layout,mcdp_subch,eco,$(SUBCH_ENV))

$(SUBCH)/final.stamp: FORCE $(SUBCH)/$(SUBCH_LAST_ROUTE).def $(SUBCH_SETUP) flow/mcdp_subch/finish.tcl
	$(write_stamp)

$(SUBCH)/final.def: $(SUBCH)/final.stamp
	$(call layout,mcdp_subch,finish,$(SUBCH_ENV) FINISH_FROM=$(SUBCH_LAST_ROUTE))

$(SUBCH)/final.spef $(SUBCH)/final.v: $(SUBCH)/final.def

# GDS
# The kit's cells are merged in as instances, with the platform's layer map.
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SUBCH)/final.gds: $(SUBCH)/final.def flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd def=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" > $(SUBCH)/gds.log 2>&1 || { tail -5 $(SUBCH)/gds.log; exit 1; }

# PARTITION VIEWS
# The top is laid out with the partition's abstract and its timing at each
# corner, written from the final database with its extracted parasitics,
# one corner a session.
SUBCH_VIEW_STAGE := final
SUBCH_VIEWS := $(SUBCH)/views/mcdp_subch.lef $(SUBCH)/views/mcdp_subch_slow.lib \
  $(SUBCH)/views/mcdp_subch_fast.lib $(SUBCH)/views/mcdp_subch_typ.lib

views-subch: $(SUBCH_VIEWS)

$(SUBCH)/views.stamp: FORCE $(SUBCH)/$(SUBCH_VIEW_STAGE).def $(SUBCH)/$(SUBCH_VIEW_STAGE).spef \
    $(SUBCH_SETUP) flow/mcdp_subch/views.tcl
	$(write_stamp)

$(SUBCH)/views/mcdp_subch_%.lib: $(SUBCH)/views.stamp
	$(call layout,mcdp_subch,views,$(SUBCH_ENV) VIEW_STAGE=$(SUBCH_VIEW_STAGE) CORNERS=$*,views_$*)

$(SUBCH)/views/mcdp_subch.lef: $(SUBCH)/views/mcdp_subch_slow.lib

# REGISTER FILE ABSTRACT
# A run-time copy of the kit's fakeregfile_128x64 abstract, with its M4
# supply stripes ended clear of its pins (scripts/regfile_lef.py).
$(BUILD)/macros/fakeregfile_128x64.lef: $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef scripts/regfile_lef.py
	@mkdir -p $(@D)
	python3 scripts/regfile_lef.py $< $@

# TOP LAYOUT
TOP_SETUP := $(wildcard flow/mcdp/setup.tcl) $(TOP_SDC) $(FLOW_LIB) $(SRAM_LEFS)
TOP_ENV := SDC_FUNC=$(TOP_SDC) SUBCH_LEF=$(SUBCH)/views/mcdp_subch.lef \
  SUBCH_LIB_SLOW=$(SUBCH)/views/mcdp_subch_slow.lib SUBCH_LIB_FAST=$(SUBCH)/views/mcdp_subch_fast.lib \
  REGFILE_LEFS='$(SRAM_LEFS)'

floorplan-top: $(TOP)/floorplan.def
place-top: $(TOP)/placed.def

$(TOP)/floorplan.stamp: FORCE $(TOP)/synth/mcdp.v $(TOP_SETUP) \
    $(wildcard flow/mcdp/floorplan.tcl flow/mcdp/pdn.tcl) $(SUBCH_VIEWS)
	$(write_stamp)

$(TOP)/floorplan.def: $(TOP)/floorplan.stamp
	$(call layout,mcdp,floorplan,$(TOP_ENV) NETLIST=$(TOP)/synth/mcdp.v)

$(TOP)/placed.stamp: FORCE $(TOP)/floorplan.def $(TOP_SETUP) $(wildcard flow/mcdp/place.tcl)
	$(write_stamp)

$(TOP)/placed.def: $(TOP)/placed.stamp
	$(call layout,mcdp,place,$(TOP_ENV))

# The top's clock stage and its checks are in their own include.
-include flow/mcdp/clock.mk

$(TOP)/routed.stamp: FORCE $(TOP)/clock.def $(TOP_SETUP) flow/mcdp/route.tcl
	$(write_stamp)

$(TOP)/routed.def: $(TOP)/routed.stamp
	$(call layout,mcdp,route,$(TOP_ENV))

TOP_LAST_ROUTE := $(if $(wildcard flow/mcdp/eco.tcl),eco,routed)

$(TOP)/eco.stamp: FORCE $(TOP)/routed.def $(TOP_SETUP) $(wildcard flow/mcdp/eco.tcl)
	$(write_stamp)

$(TOP)/eco.def: $(TOP)/eco.stamp
	$(call layout,mcdp,eco,$(TOP_ENV))

$(TOP)/final.stamp: FORCE $(TOP)/$(TOP_LAST_ROUTE).def $(TOP_SETUP) flow/mcdp/finish.tcl
	$(write_stamp)

$(TOP)/final.def: $(TOP)/final.stamp
	$(call layout,mcdp,finish,$(TOP_ENV) FINISH_FROM=$(TOP_LAST_ROUTE))

$(TOP)/final.spef $(TOP)/final.v: $(TOP)/final.def

# The partitions come in as their own GDS; the register files have no
# layout in the kit and stay empty cells.
$(TOP)/final.gds: $(TOP)/final.def $(SUBCH)/final.gds flow/lib/gds.py
	klayout -zz -r flow/lib/gds.py -rd def=$< -rd out=$@ -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(CELL_LEFS) $(SUBCH)/views/mcdp_subch.lef $(SRAM_LEFS)" -rd cells="$(CELL_GDS)" \
	  -rd blocks="$(SUBCH)/final.gds" -rd empty="fakeregfile_64x64 fakeregfile_128x64" \
	  > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }

route-top: $(TOP)/routed.def
final-top: $(TOP)/final.gds

# HAND-OFF VIEWS
# Both levels as the chip takes them, from the final databases: the merged
# GDS, the abstract, a timing view per corner, the netlist with and without
# the physical-only cells, the parasitics of each corner and the constraints
# of both modes. The kit's extraction rules hold one model, so the finish
# stage's one extraction serves every corner and each corner's SPEF is a
# link to it, as is the GDS.
VIEW_CORNERS := slow typ fast
VIEW_MODES := func shift

# $(call handoff_views,FOLDER,DESIGN)
handoff_views = $(addprefix $(1)/views/$(2),.gds .lef .v _physical.v _clock_arrival.txt \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: $(call handoff_views,$(SUBCH),mcdp_subch) $(call handoff_views,$(TOP),mcdp) \
  $(TOP)/views/mcdp_scan_chains.txt $(TOP)/views/mcdp_pins.txt

$(SUBCH)/views/mcdp_subch.gds: $(SUBCH)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@

$(SUBCH)/views/mcdp_subch_%.spef: $(SUBCH)/final.spef
	@mkdir -p $(@D)
	ln -f $< $@

$(TOP)/views/mcdp.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	ln -f $< $@

$(TOP)/views/mcdp_%.spef: $(TOP)/final.spef
	@mkdir -p $(@D)
	ln -f $< $@

# The constraints of each mode are read on the final layout with every
# corner loaded and written with the port budgets' reference registers
# named; the func session also writes the netlists and the clocks' mean
# arrival.
$(SUBCH)/handoff.stamp: FORCE $(SUBCH)/final.def $(SUBCH)/final.spef $(SUBCH_SETUP) $(SUBCH_SDCS) \
    flow/mcdp_subch/handoff.tcl flow/lib/handoff.tcl
	$(write_stamp)

$(SUBCH)/views/mcdp_subch_%.sdc: $(SUBCH)/handoff.stamp
	$(call layout,mcdp_subch,handoff,$(SUBCH_ENV) MODE=$* CORNERS='$(VIEW_CORNERS)',handoff_$*)

$(SUBCH)/views/mcdp_subch.v $(SUBCH)/views/mcdp_subch_physical.v $(SUBCH)/views/mcdp_subch_clock_arrival.txt: \
  $(SUBCH)/views/mcdp_subch_func.sdc

# The top's timing views and abstract, one corner a session as the
# partition's; the typical corner also needs the partition's typical view.
TOP_VIEW_ENV := $(TOP_ENV) SUBCH_LIB_TYP=$(SUBCH)/views/mcdp_subch_typ.lib

$(TOP)/views.stamp: FORCE $(TOP)/final.def $(TOP)/final.spef $(TOP_SETUP) $(SUBCH_VIEWS) flow/mcdp/views.tcl
	$(write_stamp)

$(TOP)/views/mcdp_%.lib: $(TOP)/views.stamp
	$(call layout,mcdp,views,$(TOP_VIEW_ENV) CORNERS=$*,views_$*)

$(TOP)/views/mcdp.lef: $(TOP)/views/mcdp_slow.lib

$(TOP)/handoff.stamp: FORCE $(TOP)/final.def $(TOP)/final.spef $(TOP_SETUP) $(SUBCH_VIEWS) \
    constraints/mcdp_func.sdc constraints/mcdp_shift.sdc flow/mcdp/handoff.tcl flow/lib/handoff.tcl
	$(write_stamp)

$(TOP)/views/mcdp_%.sdc: $(TOP)/handoff.stamp
	$(call layout,mcdp,handoff,$(TOP_VIEW_ENV) MODE=$* CORNERS='$(VIEW_CORNERS)',handoff_$*)

$(TOP)/views/mcdp.v $(TOP)/views/mcdp_physical.v $(TOP)/views/mcdp_clock_arrival.txt: $(TOP)/views/mcdp_func.sdc

# Each chain through both levels, as the top's scan shift counts it.
$(TOP)/views/mcdp_scan_chains.txt: $(TOP)/scan_chains.txt $(SUBCH)/scan_chains.txt
	@mkdir -p $(@D)
	awk 'FNR == NR && $$1 == "chain" {part[$$2] = $$6; next} \
	  FNR == 1 {print "chain  clock  scan_in       scan_out      top_flops  partition_flops  length"} \
	  $$1 == "chain" {inside = $$2 < 8 ? part[0] : 2 * part[1]; \
	    printf "%-6s %-6s %-13s %-13s %9d %16d %7d\n", $$2, $$4, $$8, "scan_out[" $$2 "]", $$6, inside, $$6 + inside}' \
	  $(SUBCH)/scan_chains.txt $(TOP)/scan_chains.txt > $@

# Outline and pins by edge, layer and interface, read from the abstract.
$(TOP)/views/mcdp_pins.txt: $(TOP)/views/mcdp.lef scripts/lef_pins.py
	python3 scripts/lef_pins.py $< > $@

# PICTURES
picture-subch: $(SUBCH)/placed.png

$(SUBCH)/placed.png: $(SUBCH)/placed.def flow/lib/picture.tcl
	DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(SUBCH)/picture.log 2>&1

# The top's routes on M5 to M7, without the supply mesh.
picture-top: $(TOP)/final.png

$(TOP)/final.png: $(TOP)/final.def flow/lib/picture.tcl
	DEF=$< PICTURE=$@ HIDE_SUPPLY=1 WIDTH=800 MACRO_LEFS="$(SUBCH)/views/mcdp_subch.lef $(SRAM_LEFS)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/lib/picture.tcl > $(TOP)/picture.log 2>&1

# MEASUREMENTS
# Targets that the sign-off command does not judge, measured on the final
# layout; each check fails where a figure is over its limit. fclk has the
# partition's 220 ps of the insertion budget, and each clock 60 ps of skew.
CHECK_CORNERS := slow fast typ
CHECK_MODES := func shift
CLOCK_LIMITS := fclk insertion 220 fclk skew 60 dclk skew 60
CLOCK_REPORTS := $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(SUBCH)/checks/clock_$(corner)_$(mode).rpt))
UTILIZATION_MIN := 61
UTILIZATION_MAX := 63
SLVT_MAX := 35
SITE_AREA := 0.01458

check-subch: $(CLOCK_REPORTS) $(SUBCH)/checks/layout.rpt $(SUBCH)/checks/scan.rpt

$(SUBCH)/checks/clock_%.rpt: $(SUBCH)/final.def $(SUBCH)/final.spef scripts/clock_tree.tcl $(SUBCH_SDCS)
	@mkdir -p $(@D)
	CORNER=$(word 1,$(subst _, ,$*)) MODE=$(word 2,$(subst _, ,$*)) DEF=$< SPEF=$(SUBCH)/final.spef \
	  SDC=constraints/mcdp_subch_$(word 2,$(subst _, ,$*)).sdc REPORT=$@ LIMITS='$(CLOCK_LIMITS)' \
	  $(OPENROAD) -no_init -exit scripts/clock_tree.tcl > $(@:.rpt=.log) 2>&1 || { tail -8 $(@:.rpt=.log); exit 1; }

$(SUBCH)/checks/layout.rpt: $(SUBCH)/final.def scripts/layout_figures.py signoff/pending
	@mkdir -p $(@D)
	python3 scripts/layout_figures.py --def $< --lef $(CELL_LEFS) --site-area $(SITE_AREA) \
	  --min-utilization $(UTILIZATION_MIN) --max-utilization $(UTILIZATION_MAX) --max-slvt $(SLVT_MAX) \
	  --pending signoff/pending --item subch-utilization \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

# The top's utilization counts its cells and register files over the core
# less the partitions' footprints, which have no rows.
check-top: $(TOP)/checks/layout.rpt check-clock-top

$(TOP)/checks/layout.rpt: $(TOP)/final.def scripts/layout_figures.py
	@mkdir -p $(@D)
	python3 scripts/layout_figures.py --def $< --lef $(CELL_LEFS) $(SUBCH)/views/mcdp_subch.lef $(SRAM_LEFS) \
	  --site-area $(SITE_AREA) --macro fakeregfile_64x64 --macro fakeregfile_128x64 \
	  --min-utilization $(UTILIZATION_MIN) --max-utilization $(UTILIZATION_MAX) --max-slvt $(SLVT_MAX) \
	  > $@.log 2>&1 || { cat $@.log; exit 1; }
	mv $@.log $@

# FLAT TIMING
# The whole chip in one timer at each corner and mode: the top's netlist and
# parasitics with every partition instance's from the partition's final
# files. The top's files default to its finish stage; % in FLAT_TOP_SPEF
# stands for the corner, for stages that extract each corner on its own.
# OpenROAD joins no parasitics across a partition pin; the timer that runs
# it (FLAT_STA) is named in the tools include.
FLAT_THREADS ?= 2
FLAT_TOP_NETLIST ?= $(TOP)/final.v
FLAT_TOP_SPEF ?= $(TOP)/final.spef
FLAT_INSTANCES := u_subch0 u_subch1 u_subch2 u_subch3 u_subch4 u_subch5 u_subch6 u_subch7
FLAT_REPORTS := $(foreach corner,slow fast,$(foreach mode,func shift,$(TOP)/checks/flat_$(corner)_$(mode).rpt))
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(sort $(subst %,slow,$(FLAT_TOP_SPEF)) $(subst %,fast,$(FLAT_TOP_SPEF))) \
  $(SUBCH)/final.v $(SUBCH)/final.spef scripts/flat_timing.tcl constraints/mcdp_func.sdc constraints/mcdp_shift.sdc \
  constraints/mcdp_subch_func.sdc constraints/mcdp_subch_shift.sdc

# $(call flat_timing,CORNER,MODE,INSTANCES,REPORT)
flat_timing = CORNER=$(1) MODE=$(2) TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(subst %,$(1),$(FLAT_TOP_SPEF)) \
  PARTITION_NETLIST=$(SUBCH)/final.v PARTITION_SPEF=$(SUBCH)/final.spef SDC=constraints/mcdp_$(2).sdc \
  PARTITION_SDC=constraints/mcdp_subch_$(2).sdc INSTANCES='$(3)' REPORT=$(4) THREADS=$(FLAT_THREADS) \
  $(RUN) -o $(4:.rpt=.time) $(FLAT_STA) -no_init -exit scripts/flat_timing.tcl

flat-timing: $(FLAT_REPORTS)

$(TOP)/checks/flat_%.rpt: $(FLAT_INPUTS)
	@mkdir -p $(@D)
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_INSTANCES),$@) > $(@:.rpt=.log) 2>&1 \
	  || { grep '^flat_timing:' $(@:.rpt=.log) || tail -8 $(@:.rpt=.log); exit 1; }

# The case leaves the partition's parasitics out of u_subch3; the parasitics
# check must fail on exactly that instance. The slack moves with the missing
# wires, so slack failures may come with it.
flat-timing-case: $(FLAT_INPUTS)
	@mkdir -p $(BUILD)/ci
	$(call flat_timing,slow,func,$(filter-out u_subch3,$(FLAT_INSTANCES)),$(BUILD)/ci/flat_case.rpt) \
	  > $(BUILD)/ci/flat_case.log 2>&1; \
	  status=$$?; grep '^flat_timing:' $(BUILD)/ci/flat_case.log; \
	  test $$status -eq 1 && test $$(grep -c '^flat_timing: .* without full parasitics' $(BUILD)/ci/flat_case.log) -eq 1 && \
	  grep -q '^flat_timing: u_subch3 has [0-9]* timed nets without full parasitics' $(BUILD)/ci/flat_case.log

# SCAN SHIFT
# The cells' models come from their typical Liberty, every threshold; cells
# without a function there (fill, taps) get empty modules.
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_211120.lib.gz))
# The clock gate's Liberty has no function, so it has a model of our own.
CELL_OWN_MODELS := tests/reset_x/clock_gate_cell.sv
CELL_MODELS := $(BUILD)/cells/cells.v $(BUILD)/cells/physical.v $(CELL_OWN_MODELS)

$(BUILD)/cells/cells.v: $(TYPICAL_LIBS)
	@mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' > $(@D)/cells.log 2>&1

$(BUILD)/cells/physical.v: $(BUILD)/cells/cells.v $(CELL_OWN_MODELS) $(CELL_LEFS)
	sed -n 's/^module \([^ (]*\).*/\1/p' $< $(CELL_OWN_MODELS) | sort -u > $(@D)/modeled.txt
	awk '$$1 == "MACRO" {print $$2}' $(CELL_LEFS) | sort -u | comm -23 - $(@D)/modeled.txt \
	  | awk '{print "module " $$1 ";\nendmodule"}' > $@

$(SUBCH)/scan_chains.txt: $(SUBCH)/placed.def

$(SUBCH)/checks/scan.rpt: $(SUBCH)/final.v $(SUBCH)/scan_chains.txt scripts/scan_shift_tb.sv $(CELL_MODELS)
	@mkdir -p $(@D)
	$(call simulate,scan_shift_tb,$(CELL_MODELS) $(SUBCH)/final.v scripts/scan_shift_tb.sv,\
	  $(shell awk '$$1 == "chain" {print "+length" $$2 "=" $$6}' $(SUBCH)/scan_chains.txt),$@.log)
	mv $@.log $@

# TOP SCAN SHIFT
# Every chain runs through the top's final netlist, hold cells of the ECO
# included, and on through the partitions' final netlists, so its length is
# the segment's and the partitions' chains.
TOP_SCAN_MODELS := $(CELL_MODELS) $(SUBCH)/final.v $(SRAM_MODELS)
top_scan_lengths = $(shell awk 'FNR == NR && $$1 == "chain" {part[$$2] = $$6; next} \
  $$1 == "chain" {print "+length" $$2 "=" $$6 + ($$2 < 8 ? part[0] : 2 * part[1])}' \
  $(SUBCH)/scan_chains.txt $(TOP)/scan_chains.txt)

check-scan-top: $(TOP)/checks/scan.rpt

$(TOP)/scan_chains.txt: $(TOP)/placed.def

$(TOP)/checks/scan.rpt: $(TOP)/final.v $(TOP)/scan_chains.txt $(SUBCH)/scan_chains.txt scripts/scan_shift_top_tb.sv \
    $(TOP_SCAN_MODELS)
	@mkdir -p $(@D)
	$(call simulate,scan_shift_top_tb,$(TOP_SCAN_MODELS) $(TOP)/final.v scripts/scan_shift_top_tb.sv,\
	  $(top_scan_lengths),$@.log)
	mv $@.log $@

# The case ties the scan input of chain 3's first flop to 0; the shift must
# fail on that chain.
check-scan-top-case: $(TOP)/final.v $(TOP)/scan_chains.txt $(SUBCH)/scan_chains.txt $(TOP_SCAN_MODELS) scripts/cut_chain.py
	@mkdir -p $(BUILD)/ci
	python3 scripts/cut_chain.py --netlist $(TOP)/final.v --chains $(TOP)/scan_chains.txt --chain 3 \
	  --out $(BUILD)/ci/scan_case.v
	! $(call simulate,scan_shift_top_tb,$(TOP_SCAN_MODELS) $(BUILD)/ci/scan_case.v scripts/scan_shift_top_tb.sv,\
	  $(top_scan_lengths),$(BUILD)/ci/scan_case.log)
	grep -q '^scan: chain 3 bit' $(BUILD)/ci/scan_case.log
	@echo 'check-scan-top-case: the cut chain was caught'

# CHECKS
# The top is judged placed once its flow places it, else as synthesized.
TOP_EARLY := $(if $(wildcard flow/mcdp/place.tcl),$(TOP)/placed.def,$(TOP)/synth/mcdp.v)

early: $(SUBCH)/placed.def $(TOP_EARLY)
	$(SIGNOFF) run signoff/mcdp_subch.toml --early $(SUBCH)/placed.def --out $(BUILD)/signoff/mcdp_subch.early
	$(SIGNOFF) run signoff/mcdp.toml --early $(TOP_EARLY) --out $(BUILD)/signoff/mcdp.early

check-floorplan: $(SUBCH)/placed.def
	python3 scripts/check_floorplan.py --level partition --def $(SUBCH)/placed.def \
	  --setup flow/mcdp_subch/setup.tcl

# The case holds a few faults of each kind; the check must find them.
check-floorplan-case:
	! python3 scripts/check_floorplan.py --level partition --def tests/cases/floorplan_faults.def \
	  --setup tests/cases/floorplan_faults_setup.tcl

check-floorplan-top: $(TOP)/placed.def
	python3 scripts/check_floorplan.py --level top --def $(TOP)/placed.def --setup flow/mcdp/setup.tcl \
	  $(foreach lef,$(CELL_LEFS) $(SUBCH)/views/mcdp_subch.lef $(SRAM_LEFS),--lef $(lef))

# FLOW GATE
# The flow's own reports of both levels; signoff/pending excuses an item.
FLOW_GATE_REPORTS := $(SUBCH)/final.def $(TOP)/final.def

flow-gate: $(FLOW_GATE_REPORTS)
	python3 scripts/flow_gate.py --pending signoff/pending --messages tools/log_faults.txt \
	  --level mcdp_subch:$(SUBCH):placed,clock,routed,final --level mcdp:$(TOP):placed,clock,routed,final

# The bad case holds a fault of each kind that the reports list, and its
# rows excuse one. The top case matches the figures of its rows and passes.
# Each variant changes one report or row of the top case and must fail on
# that item alone, the verdict in its folder.
FLOW_GATE_CASE := tests/cases/flow_gate
FLOW_GATE_VARIANTS := top_unrouted top_router_unread top_setup top_endpoints top_rule top_violations top_wildcard

flow-gate-case:
	@rm -rf $(BUILD)/ci/flow_gate && mkdir -p $(BUILD)/ci/flow_gate
	python3 scripts/flow_gate.py --pending $(FLOW_GATE_CASE)/bad/pending --messages tools/log_faults.txt \
	  --level mcdp_subch:$(FLOW_GATE_CASE)/bad:placed,routed > $(BUILD)/ci/flow_gate/bad.log; \
	  status=$$?; cat $(BUILD)/ci/flow_gate/bad.log; \
	  test $$status -eq 1 && grep -qx 'flow gate: FAIL, 8 failed, 1 pending' $(BUILD)/ci/flow_gate/bad.log
	@for case in top $(FLOW_GATE_VARIANTS); do \
	  folder=$(BUILD)/ci/flow_gate/$$case; mkdir -p $$folder; \
	  cp $(FLOW_GATE_CASE)/top/* $$folder/ && cp $(FLOW_GATE_CASE)/$$case/* $$folder/ || exit 1; \
	  python3 scripts/flow_gate.py --pending $$folder/pending --messages tools/log_faults.txt \
	    --level mcdp:$$folder:final > $$folder.log; status=$$?; \
	  echo "=== $$case"; cat $$folder.log; \
	  grep -qxF "$$(cat $$folder/verdict)" $$folder.log || { echo "$$case: expected $$(cat $$folder/verdict)"; exit 1; }; \
	  case "$$(cat $$folder/verdict)" in *PASS*) expected=0 ;; *) expected=1 ;; esac; \
	  test $$status -eq $$expected || { echo "$$case: exit $$status"; exit 1; }; \
	done

# EQUIVALENCE
# The final netlists of both levels, scan chains stitched, against their RTL
# with the scan enable held low; the top with the partitions as black boxes.
# The top's chains end in the partitions' scan inputs, which the copy of its
# netlist takes from the top's scan inputs as the RTL does, because the
# partition does not read them while its scan enable is low.
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(foreach group,AO OA SIMPLE,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))

SUBCH_CLOCKS := fclk dclk
SUBCH_RESETS := frst_n drst_n
TOP_CLOCKS := fclk dclk0 dclk1 dclk2 dclk3
TOP_RESETS := fclk_rst_n dclk0_rst_n dclk1_rst_n dclk2_rst_n dclk3_rst_n

equivalence-subch: $(SUBCH)/final.def
	$(call prove,$(BUILD)/equivalence/mcdp_subch,mcdp_subch,$(SUBCH)/final.v,$(SUBCH)/synth/stages,$(SUBCH_CLOCKS),$(SUBCH_RESETS),,$(SLOW_LIBS),scan_out,$(SUBCH_RTL))

TOP_PROVED := $(TOP)/final.v
top_scan_ends = $(shell awk '$$1 == "chain" {print $$10 "=" $$8}' $(TOP)/scan_chains.txt)

equivalence-top: $(TOP)/final.def $(TOP)/scan_chains.txt
	$(call prove,$(BUILD)/equivalence/mcdp,mcdp,$(TOP_PROVED),$(TOP)/synth/stages,$(TOP_CLOCKS),$(TOP_RESETS),mcdp_subch,$(SLOW_LIBS) $(SRAM_LIBS),,$(TOP_RTL),$(top_scan_ends))

# The case makes the inverter before mesh0_req_ready a buffer; the proof must
# find the difference there. The port's register is reset, so the difference
# shows right after reset. A register without reset may power up as its
# complement, and on such a port (ahb_hrdata[5]) the search ran over 30 minutes.
equivalence-top-case: $(TOP)/final.def $(TOP)/scan_chains.txt scripts/swap_inverter.py
	@mkdir -p $(BUILD)/ci
	python3 scripts/swap_inverter.py --netlist $(TOP_PROVED) --port mesh0_req_ready --out $(BUILD)/ci/equivalence_case.v
	$(call prove,$(BUILD)/equivalence/mcdp_case,mcdp,$(BUILD)/ci/equivalence_case.v,$(TOP)/synth/stages,$(TOP_CLOCKS),$(TOP_RESETS),mcdp_subch,$(SLOW_LIBS) $(SRAM_LIBS),,$(TOP_RTL),$(top_scan_ends)) \
	  > $(BUILD)/ci/equivalence_case.log; \
	  status=$$?; cat $(BUILD)/ci/equivalence_case.log; \
	  test $$status -eq 1 && grep -qE '^equivalence mcdp: differs at (.* )?mesh0_req_ready( |$$)' $(BUILD)/ci/equivalence_case.log
	@echo 'equivalence-top-case: the swapped inverter was caught'

# The whole design at once; the clock gate cell is declared by its ports.
lint:
	mkdir -p $(BUILD)/lint
	printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(BUILD)/lint/cells.v
	$(call lint,mcdp,$(ALL_RTL),$(BUILD)/lint/cells.v $(SRAM_MODELS))

bench:
	$(SIGNOFF) run signoff/mcdp.toml --only bench

# THROUGHPUT MONITOR
# The workload and write-only runs with the monitors of
# tb/mcdp_tb_rate_monitor.sv bound into the block. The sign-off's runs leave
# that file out, because its bench may not look inside the block. The
# write-only run has no measuring window of its own, so the monitor's window
# matches the bench's (500 ns after the traffic starts, for 1,500 ns).
BENCH_FILES := tb/mcdp_ref.sv tb/mcdp_tb_env.sv tb/mcdp_tb_clock.sv tb/mcdp_tb_mesh.sv tb/mcdp_tb_scheduler.sv \
  tb/mcdp_tb_phy.sv tb/mcdp_tb_ahb.sv tb/mcdp_tb.sv
RATE_FILES := --timescale 1ns/1ps $(ALL_RTL) $(SRAM_MODELS) tests/reset_x/clock_gate_cell.sv $(BENCH_FILES) \
  tb/mcdp_tb_rate_monitor.sv

bench-rates:
	mkdir -p $(BUILD)/rates
	$(call simulate,mcdp_tb,$(RATE_FILES),+test=workload +period_ns=0.6666,$(BUILD)/rates/workload.log)
	$(call simulate,mcdp_tb,$(RATE_FILES),+test=write_only +period_ns=0.6666 +rate_from_ns=800 +rate_to_ns=1900,\
	  $(BUILD)/rates/write_only.log)
	for run in workload write_only; do \
	  grep -q '^BENCH PASS' $(BUILD)/rates/$$run.log && ! grep -q 'BENCH FAIL' $(BUILD)/rates/$$run.log \
	    || { echo "$$run: no BENCH PASS"; exit 1; }; \
	  test $$(grep -c '^RATE' $(BUILD)/rates/$$run.log) -ge 34 || { echo "$$run: monitor lines missing"; exit 1; }; \
	done
	grep -h -E '^(FIGURE|RATE)' $(BUILD)/rates/workload.log $(BUILD)/rates/write_only.log

# WORKLOAD OVER SEEDS
# The workload at seeds 1 to 8, in the project's simulator and in Verilator
# built as the sign-off's bench builds it; bench_seeds.py checks that every
# run passed and prints rate_pct by seed with its range and mean.
SEEDS := 1 2 3 4 5 6 7 8
BENCH_SEEDS := $(BUILD)/seeds
$(BENCH_SEEDS)/simulator_%.log: $(BENCH_X_FILES)
	@mkdir -p $(@D)
	$(call simulate_bench,mcdp_tb,$(BENCH_X_FILES),+test=workload +seed=$* $(BENCH_X_PLUSARGS),$@)

$(BENCH_SEEDS)/verilator/Vmcdp_tb: $(BENCH_X_FILES)
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module mcdp_tb \
	  -j 4 -Mdir $(@D) $(BENCH_X_FILES) > $(BENCH_SEEDS)/verilator.log 2>&1 || { tail -20 $(BENCH_SEEDS)/verilator.log; exit 1; }

$(BENCH_SEEDS)/verilator_%.log: $(BENCH_SEEDS)/verilator/Vmcdp_tb
	$< +test=workload +seed=$* $(BENCH_X_PLUSARGS) > $@ 2>&1 || { tail -20 $@; exit 1; }

bench-seeds: $(foreach seed,$(SEEDS),$(BENCH_SEEDS)/simulator_$(seed).log $(BENCH_SEEDS)/verilator_$(seed).log)
	python3 scripts/bench_seeds.py $^

# Each step runs even where one before it fails, and the target fails at
# the end if one did.
signoff: $(SUBCH)/final.gds $(TOP)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/mcdp_subch.toml || status=1; \
	$(MAKE) check-subch || status=1; \
	$(SIGNOFF) run signoff/mcdp.toml || status=1; \
	$(MAKE) -k check-top || status=1; \
	$(MAKE) -k flat-timing || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*

FORCE:

# CONTINUOUS INTEGRATION
# Each step is a target of its own; scripts/ci.sh runs them all and counts.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
# check-floorplan-top is left out while its rules for the top's pins differ
# from the top's floorplan, and check-top while the top misses its
# utilization and clock targets (signoff/pending).
CI_STEPS := ci-function-subch ci-function-top reset-x reset-x-case bench-x bench-x-case bench-order-case reset-timing reset-timing-case \
  final-subch check-subch check-floorplan final-top check-scan-top check-scan-top-case flow-gate flow-gate-case early \
  check-floorplan-case equivalence-subch equivalence-top equivalence-top-case

.PHONY: check-top check-scan-top check-scan-top-case flat-timing flat-timing-case ci final-subch check-floorplan-top flow-gate flow-gate-case equivalence-subch equivalence-top equivalence-top-case $(CI_STEPS)

ci:
	scripts/ci.sh $(CI_STEPS)

final-subch: $(SUBCH)/final.def $(SUBCH_VIEWS)

ci-function-subch:
	$(SIGNOFF) run signoff/mcdp_subch.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/mcdp_subch

ci-function-top:
	$(SIGNOFF) run signoff/mcdp.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/mcdp
