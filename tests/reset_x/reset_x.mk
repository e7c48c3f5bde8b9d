# FOUR-STATE RESET CHECK
RESET_X := $(BUILD)/reset_x
RESET_X_RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  $(wildcard rtl/models/fakeregfile_*.v)
RESET_X_BENCH := tests/reset_x/clock_gate_cell.sv tests/reset_x/reset_x_tb.sv
RESET_X_FAULT := tests/reset_x/faults/mcdp_top_mesh_port.sv

.PHONY: reset-x reset-x-case

reset-x:
	@mkdir -p $(RESET_X)
	$(call simulate,reset_x_tb,$(RESET_X_RTL) $(RESET_X_BENCH),+reset=block,$(RESET_X)/block.log)
	$(call simulate,reset_x_tb,$(RESET_X_RTL) $(RESET_X_BENCH),+reset=all,$(RESET_X)/all.log)
	$(call simulate,reset_x_tb,$(RESET_X_RTL) $(RESET_X_BENCH),+reset=start,$(RESET_X)/start.log)
	@tail -n 1 $(RESET_X)/block.log $(RESET_X)/all.log $(RESET_X)/start.log
	@grep -qx 'RESET-X PASS' $(RESET_X)/block.log && grep -qx 'RESET-X PASS' $(RESET_X)/all.log \
	  && grep -qx 'RESET-X PASS' $(RESET_X)/start.log

# The case swaps in a mesh port whose queue pointers have no reset, which the
# check must catch.
reset-x-case:
	@mkdir -p $(RESET_X)
	! $(call simulate,reset_x_tb,$(filter-out rtl/$(notdir $(RESET_X_FAULT)),$(RESET_X_RTL)) $(RESET_X_FAULT) \
	  $(RESET_X_BENCH),+reset=block,$(RESET_X)/case.log)
	@grep -qx 'RESET-X FAIL' $(RESET_X)/case.log && grep -q 'mesh0_req_ready is unknown' $(RESET_X)/case.log
	@echo 'reset-x-case: the fault was caught'
