set platform $::env(PLATFORM_DIR)
set block_dir $::env(BLOCK_DIR)
set_thread_count $::env(THREADS)

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $macro_lefs {
  read_lef $lef
}

# CORNERS
# Slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C; typical
# (TT) serves the timing views only. Timing views are written with one
# corner loaded (CORNERS), since with both the fast view takes the slow
# clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
array set process {slow SS fast FF typ TT}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_$process($corner)_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_$process($corner)_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_$process($corner)_nldm_211120.lib.gz
    }
  }
  foreach lib $macro_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# CELL CHOICE
# As in synthesis: no flop without a scan twin, no SLVT flop, no latch, and
# no fractional size, whose pins are hard to reach.
set_dont_use {
  DFFHQx4_* DFFLQx4_*
  DHLx* DLLx*
  *x1p*_ASAP7* *xp*_ASAP7*
  DFF*_SL SDF*_SL
}
