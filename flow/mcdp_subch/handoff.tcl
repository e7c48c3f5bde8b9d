source flow/mcdp_subch/setup.tcl
source flow/lib/handoff.tcl
