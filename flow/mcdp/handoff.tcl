set macro_libs(typ) [list $::env(SUBCH_LIB_TYP)]
foreach regfile {fakeregfile_64x64 fakeregfile_128x64} {
  lappend macro_libs(typ) $::env(PLATFORM_DIR)/lib/NLDM/$regfile.lib
}
source flow/mcdp/setup.tcl
source flow/lib/handoff.tcl
