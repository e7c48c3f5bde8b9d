# RESET RELEASE TIMING
RESET_TIMING := $(BUILD)/reset_timing
RESET_TIMING_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(wildcard rtl/models/fakeregfile_*.v)
RESET_TIMING_BENCH := tests/reset_x/clock_gate_cell.sv tests/reset_timing/reset_timing_tb.sv
RESET_TIMING_FAULT := tests/reset_timing/faults/mcdp_top_gate_ctrl.sv
RESET_TIMING_CASE_RTL := $(filter-out rtl/$(notdir $(RESET_TIMING_FAULT)),$(RESET_TIMING_RTL)) $(RESET_TIMING_FAULT)

.PHONY: reset-timing reset-timing-case

reset-timing:
	@mkdir -p $(RESET_TIMING)
	$(call simulate,reset_timing_tb,$(RESET_TIMING_RTL) $(RESET_TIMING_BENCH),,$(RESET_TIMING)/reset_timing.log)
	@grep '^FIGURE' $(RESET_TIMING)/reset_timing.log
	@grep -qx 'BENCH PASS' $(RESET_TIMING)/reset_timing.log

# The case swaps in the gate controller that ignores bit 1 of partition 5's
# tail, whose gate then closes for one cycle inside the tail.
reset-timing-case:
	@mkdir -p $(RESET_TIMING)
	! $(call simulate,reset_timing_tb,$(RESET_TIMING_CASE_RTL) $(RESET_TIMING_BENCH),,$(RESET_TIMING)/case.log)
	@grep -qx 'BENCH FAIL' $(RESET_TIMING)/case.log && grep -q 'partition gate enables 11011111 at edge' $(RESET_TIMING)/case.log
	@echo 'reset-timing-case: the fault was caught'
