# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M9 straps are the block's supply pins, under the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# RAILS
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# STRAPS
# M5 pairs come every 5.328 um, fifteen to a partition pitch, so that each
# 3 um channel holds one pair at its middle for its taps and repeaters.
# M6 and M7 carry the current down to the partitions' M5 straps and to the
# register files; M8 and M9 are the power-only mesh.
set m5_offset [expr {fmod($partition_width + ($channel - 0.84) / 2, 5.328)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.6 -pitch 5.328 -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.288 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 19.98 -offset 4.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0

# VIAS
# Wider cut pitches on V6 and V8 keep pdngen's via arrays within the kit's
# cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their M5 straps are their supply pins; the top's M6 straps cross them.
define_pdn_grid -name partitions -macro -cells mcdp_subch -grid_over_boundary
add_pdn_connect -grid partitions -layers {M5 M6}

# REGISTER FILES
# Their supply pins are M4 stripes across the whole file. M5 straps over
# each file join them to the top's M6 straps.
define_pdn_grid -name regfiles -macro -cells $regfiles -grid_over_boundary
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.6
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen
