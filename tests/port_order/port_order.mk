BENCH_ORDER := $(BUILD)/bench_order
BENCH_ORDER_FAULT := tests/port_order/faults/mcdp_top_mesh_port.sv
BENCH_ORDER_FILES := $(filter-out rtl/$(notdir $(BENCH_ORDER_FAULT)),$(BENCH_X_FILES)) $(BENCH_ORDER_FAULT)

.PHONY: bench-order-case

# The collide run with the mesh port whose head does not wait for the other
# port's older request to its line. Every port stage case fails there; the
# raised mismatch limit lets the run reach the cases that fill a stage.
bench-order-case:
	@mkdir -p $(BENCH_ORDER)
	! $(call simulate_bench,mcdp_tb,$(BENCH_ORDER_FILES),+test=collide +period_ns=0.6666 +mismatch_limit=40,$(BENCH_ORDER)/case.log)
	@grep -q 'BENCH FAIL' $(BENCH_ORDER)/case.log && grep -q \
	  'read at the read cap of port 0 with its stage filled behind it: write .* noticed while the older read' $(BENCH_ORDER)/case.log
	@echo 'bench-order-case: the fault was caught'
