source flow/mcdp/setup.tcl
source flow/lib/report.tcl
source flow/lib/finish.tcl

# The top's routing still leaves shorts where its global route overflows
# (runs/031), and extraction refuses such a layout (runs/021). It keeps its
# result here so that the timing can be read; the router check and the
# sign-off run count the shorts.
set extraction_options {-allow_connection_faults}
finish_layout
