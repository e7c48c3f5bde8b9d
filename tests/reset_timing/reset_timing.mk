# RESET RELEASE TIMING
RESET_TIMING := $(BUILD)/reset_timing
RESET_TIMING_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(wildcard rtl/models/fakeregfile_*.v)
RESET_TIMING_BENCH := tests/reset_x/clock_gate_cell.sv tests/reset_timing/reset_timing_tb.sv

.PHONY: reset-timing

reset-timing:
	@mkdir -p $(RESET_TIMING)
	$(call simulate,reset_timing_tb,$(RESET_TIMING_RTL) $(RESET_TIMING_BENCH),,$(RESET_TIMING)/reset_timing.log)
	@grep '^FIGURE' $(RESET_TIMING)/reset_timing.log
	@grep -qx 'RESET-TIMING PASS' $(RESET_TIMING)/reset_timing.log
