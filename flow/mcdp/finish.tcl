source flow/mcdp/setup.tcl
source flow/lib/report.tcl
source flow/lib/finish.tcl

finish_layout
