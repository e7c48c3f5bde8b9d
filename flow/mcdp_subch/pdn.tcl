# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's M6 straps land on the M5 straps, which are the supply pins.
define_pdn_grid -name partition -voltage_domains CORE -pins M5

# RAILS
add_pdn_stripe -grid partition -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid partition -layer M2 -width 0.018 -followpins

# STRAPS
# Each supply has an M5 strap every 5.4 um, so no rail runs more than
# 2.7 um to a via stack. The M3 straps join the rails between them.
add_pdn_stripe -grid partition -layer M3 -width 0.09 -spacing 0.27 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid partition -layer M5 -width 0.12 -spacing 0.6 -pitch 5.4 -offset 1.35

# VIAS
add_pdn_connect -grid partition -layers {M1 M2}
add_pdn_connect -grid partition -layers {M2 M3}
add_pdn_connect -grid partition -layers {M2 M5}

pdngen
