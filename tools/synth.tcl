set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $::env(THREADS)

# LIBRARIES
# SS corner only. The sequential library comes first, because it sets the
# time unit (ps). LVT and RVT come ahead of SLVT.
set libs {}
foreach vt {LVT RVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%_SS_nldm_220122 AO_%_SS_nldm_211120 OA_%_SS_nldm_211120 SIMPLE_%_SS_nldm_211120} {
    lappend libs $lib_dir/asap7sc7p5t_[string map [list % $vt] $group].lib.gz
  }
}
foreach lib $libs {
  read_liberty $lib
}

# Hardened partitions, then macros, last.
foreach lib [concat $::env(SYNTH_BLOCK_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# LAYOUT ESTIMATE
# Wires of the kit's layers, and the outlines of cells, partitions and SRAMs.
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# CELL CHOICE
# Every flop must have a scan twin for the swap after the floorplan:
# DFFHQNx1-3 become SDFHx1-3, DFFLQNx1-3 become SDFLx1-3. The Q-output
# flops have none. Scan flops and clock gates are placed by the flow only,
# latches are not used, and the fractional sizes crowd pin access.
# SLVT flops are barred to keep the SLVT share and clock power down.
set_dont_use {
  DFFHQx4_* DFFLQx4_*
  SDF*
  ICG*
  DHLx* DLLx*
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_SL
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# DESIGN RULES
# Keep every register of the RTL with its polarity, so that the RTL
# check and the equivalence check match register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# RTL
set boxes {}
foreach box $::env(SYNTH_BLACKBOX) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
# The partition keeps its buffers (return buffer, landing buffer) in flops.
set_memory_limit 32768
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# The inner stages guide the equivalence check and leave the netlist as it is.
synthesize -effort medium -stages $out/stages
write_netlist $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_design_area

# Cells by threshold voltage; the target is SLVT on at most 35 % of cells.
array set count {L 0 R 0 SL 0}
set report [open $out/cells.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s*(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> cells vt]} {
    incr count($vt) $cells
  }
}
close $report
set total [expr {$count(L) + $count(R) + $count(SL)}]
set report [open $out/vt.rpt w]
foreach vt {L R SL} {
  puts $report [format "%-4s %8d %6.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
}
close $report
