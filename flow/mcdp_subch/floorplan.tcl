source flow/mcdp_subch/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_netlist $::env(NETLIST)

# OUTLINE
# The final partition holds about 17,200 um2 of cells and taps (runs/038),
# and the die may take at most 28,300 um2, which gives 62 % of the core.
# The width stays 96.336 um (223 steps of 0.432 um, which is 8 sites and 9
# M5 tracks), because the top's row of partitions is built on it. The die
# height is a whole number of rows and of M5 tracks (0.048 um), which meet
# every 2.16 um: 293.76 um, or 1,088 rows, the tallest such height within
# the area. The core keeps 4 rows and 8 sites clear of its edges.
set die_width 96.336
set die_height 293.76
set core_margin_x 0.432
set core_margin_y 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# TAPS
# Taps every 25 um of row, staggered between rows, keep each cell within
# the kit's 30 um of a tap on both of its wells; the ends of rows get one too.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
source flow/mcdp_subch/pdn.tcl

# PINS
# North edge, west to east: scheduler port, requests and configuration,
# then the write and read buses bit by bit over the rest, with fclk in the
# middle of the edge. The M5 pins reach 1.2 um into the die, so that about
# 18 M6 tracks of the top cross each of them. South edge: DFI write and
# read data bit by bit, dclk in the middle, the dclk scan chain entering in
# the west and leaving in the east towards the next partition of the
# channel.
set north [concat \
  [port_names {^sch_}] \
  [port_names {^req_}] [port_names {^credit_return$}] [port_names {^cfg_}] [port_names {^in_reset$}] \
  [port_names {^frst_n$}] [port_names {^scan_en$}] [port_names {^scan_in\[0\]$}] [port_names {^scan_out\[0\]$}] \
  [port_names {^bank[01]_req_}] [port_names {^wr_valid$}] [port_names {^wr_tag}] \
  [port_names {^rd_req}] [port_names {^rd_grant$}] [port_names {^rd_valid$}] [port_names {^rd_port$}] \
  [port_names {^rd_slot}] [port_names {^rd_error$}]]
set buses [interleave [port_names {^wr_data\[}] [port_names {^rd_data\[}]]
set middle [expr {([llength $north] + [llength $buses]) / 2 - [llength $north]}]
set north [concat $north [linsert $buses $middle fclk]]
edge_pins north $north 0.2 [expr {$die_width - 0.2}] {M3 M5} {M5 1.2}

set south [concat \
  [port_names {^scan_in\[1\]$}] [port_names {^drst_n$}] \
  [port_names {^dfi_wrdata_en$}] [port_names {^dfi_rddata_valid$}]]
set buses [interleave [port_names {^dfi_wrdata\[}] [port_names {^dfi_rddata\[}]]
set middle [expr {([llength $south] + [llength $buses]) / 2 - [llength $south]}]
set south [concat $south [linsert $buses $middle dclk] [port_names {^scan_out\[1\]$}]]
edge_pins south $south 0.2 [expr {$die_width - 0.2}] {M3 M5}

# SCAN FLOPS
swap_scan_flops scan_en
global_connect

save_stage floorplan
