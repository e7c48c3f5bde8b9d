read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(MACRO_LEFS)]} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# Cells and the upper layers only; the rails would hide the placement. At
# the top the supply mesh would also hide the routes over the partitions.
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend options -display_option [list "Layers/$layer" false]
}
if {[info exists ::env(HIDE_SUPPLY)]} {
  lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
}
save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 400}] {*}$options $::env(PICTURE)
