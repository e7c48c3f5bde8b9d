source flow/mcdp_subch/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_netlist $::env(NETLIST)

# OUTLINE
# Synthesis gives 13,956 um2 and the scan flops add 1,747. The clock trees,
# port buffers, scan enable tree, hold buffers and repair add about 1,300
# more, so the final layout holds about 17,000 um2, and 60 % utilization
# asks for a core of 28,330 um2. The width stays 96.336 um (223 steps of
# 0.432 um, which is 8 sites and 9 M5 tracks), because the top's row of
# partitions is built on it, so the core is 95.472 um wide and at least
# 296.8 um high. The die height is a whole number of rows and of M5 tracks
# (0.048 um), which meet every 2.16 um: 300.24 um, or 1,112 rows. The core
# keeps 4 rows and 8 sites clear of its edges.
set die_width 96.336
set die_height 300.24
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
# middle of the edge. South edge: DFI write and read data bit by bit, dclk
# in the middle, the dclk scan chain entering in the west and leaving in the
# east towards the next partition of the channel.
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
edge_pins north $north 0.2 [expr {$die_width - 0.2}] {M3 M5}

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
