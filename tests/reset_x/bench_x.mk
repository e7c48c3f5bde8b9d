# RESET RUNS OF THE TESTBENCH IN FOUR STATES
# reset_f and reset_d of mcdp_tb, with every register of the block unknown
# at the start, and again from random contents of the top and partitions.
# The bench's own check of unknown control outputs is active there.
BENCH_X := $(BUILD)/bench_x
BENCH_X_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mcdp.json'))['files']))")
BENCH_X_FILES := tests/reset_x/clock_gate_cell.sv $(wildcard rtl/models/fakeregfile_*.v) $(BENCH_X_RTL) \
  $(shell python3 -c "import json; print(' '.join(json.load(open('designs/mcdp.json'))['bench']['files']))")
BENCH_X_FAULT := tests/reset_x/faults/mcdp_top_mesh_port.sv
BENCH_X_PLUSARGS := +period_ns=0.6666

.PHONY: bench-x bench-x-case

bench-x:
	@mkdir -p $(BENCH_X)
	$(call simulate_bench,mcdp_tb,$(BENCH_X_FILES),+test=reset_f $(BENCH_X_PLUSARGS),$(BENCH_X)/reset_f.log)
	$(call simulate_bench,mcdp_tb,$(BENCH_X_FILES),+test=reset_d $(BENCH_X_PLUSARGS),$(BENCH_X)/reset_d.log)
	$(call simulate_bench,mcdp_tb,$(BENCH_X_FILES),+test=reset_f $(BENCH_X_PLUSARGS),$(BENCH_X)/reset_f_random.log,mcdp,3)
	$(call simulate_bench,mcdp_tb,$(BENCH_X_FILES),+test=reset_d $(BENCH_X_PLUSARGS),$(BENCH_X)/reset_d_random.log,mcdp,5)
	@for run in reset_f reset_d reset_f_random reset_d_random; do \
	  grep -qx 'BENCH PASS' $(BENCH_X)/$$run.log || { echo "bench-x: $$run failed"; exit 1; }; done
	@echo 'bench-x: four runs pass'

# The case swaps in the mesh port whose queue pointers have no reset, which
# the bench must report as an unknown control output.
bench-x-case:
	@mkdir -p $(BENCH_X)
	! $(call simulate_bench,mcdp_tb,$(filter-out rtl/$(notdir $(BENCH_X_FAULT)),$(BENCH_X_FILES)) $(BENCH_X_FAULT),\
	  +test=reset_f $(BENCH_X_PLUSARGS),$(BENCH_X)/case.log)
	@grep -q 'BENCH FAIL' $(BENCH_X)/case.log && grep -q 'mesh or AHB control output is unknown' $(BENCH_X)/case.log
	@echo 'bench-x-case: the fault was caught'
