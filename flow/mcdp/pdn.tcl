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
# M8 and M9 (0.4 ohm a square in the sign-off's extraction, as thin as M7)
# are as wide as the kit allows (2 um) at a 6 um pitch: a third of each
# layer for each rail, twice the 1.6 um straps at 10 um of runs/034, where
# they held 1.3% of the drop between them.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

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
# Their supply pins are M4 stripes across the whole file. Each file draws
# about 14 mA in the sign-off's power run, from an 8.36 um wide footprint;
# fed from the top's M6 and M7 (10.8 and 19.98 um pitches) that current ran
# up to 10 um along M6 and M7 straps and dropped 50 mV there (runs/034). So
# each file has a grid of its own up to M7, which takes the place of the
# top's straps on those layers over it: M5 straps on the pins, M6 every
# 5.4 um and two M7 pairs, fed from the M8 straps above.
define_pdn_grid -name regfiles -macro -cells $regfiles -grid_over_boundary
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.6 -pitch 2.88 -offset 0.6
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.288 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.544 -pitch 4.18 -offset 0.8
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen
