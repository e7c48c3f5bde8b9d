source flow/mcdp/setup.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

read_netlist $::env(NETLIST)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  expr {[$master getWidth] * double([$master getHeight]) / $::dbu / $::dbu}
}

# MEASURED AREAS
# Top cells count as they will stand after the scan swap, with a buffer on
# every port bit.
set partition [$db findMaster mcdp_subch]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set partition_height [expr {[$partition getHeight] / double($dbu)}]
set cell_area 0.0
set regfile_area 0.0
set regfile_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L)$} [$master getName] -> edge size vt]} {
    set master [$db findMaster SDF${edge}x${size}_ASAP7_75t_${vt}]
  }
  if {[$master getName] in $regfiles} {
    set regfile_area [expr {$regfile_area + [master_area $master]}]
    set regfile_height [expr {max($regfile_height, [$master getHeight] / double($dbu))}]
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set port_bits [llength [$block getBTerms]]
set cell_area [expr {$cell_area + $port_bits * [master_area [$db findMaster BUFx4_ASAP7_75t_R]]}]

# OUTLINE
# The core is as wide as the row of partitions with their channels. Its
# height gives the top 62 % utilization over the core less the partition
# footprints, and the north strip is what is left above the partitions and
# the south strip. The channel (7 x 0.432 um) keeps every partition on the
# site and M5 track grid.
set utilization 0.62
set channel 3.024
set south_strip 2.16
set row 0.27
set core_margin_x 0.432
set core_margin_y 1.08
set core_width [expr {8 * $partition_width + 7 * $channel}]
set core_area [expr {8 * $partition_width * $partition_height + ($cell_area + $regfile_area) / $utilization}]
set rows [expr {int(round($core_area / $core_width / $row))}]

# The strip must hold the register files and, below them, a band of rows
# for the merge queues, the bus stages, the partition gates and the buses'
# repeaters. With 41 rows (11.07 um) a fifth of the die overflowed in global
# routing (runs/020). With 160 rows (43.2 um) the detailed route still left
# hundreds of thousands of violations over the whole strip; 240 rows
# (64.8 um) with routability-driven placement route globally without
# overflow (runs/031).
set band_rows 240
set rows [expr {max($rows, int(ceil(($south_strip + $partition_height + $regfile_height) / $row) + $band_rows))}]

# The 128x64 files are flush with the north core edge, with their M4 pins
# on the M4 tracks (every 0.048 um from 0.012): that needs the core top on
# a multiple of 0.048 um, which one row count in eight gives.
while {fmod(round(($core_margin_y + $rows * $row) * 1000), 48) != 0} {
  incr rows
}
set core_height [expr {$rows * $row}]
set north_strip [expr {$core_height - $south_strip - $partition_height}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
set top_utilization [expr {($cell_area + $regfile_area) / ($core_width * $core_height - 8 * $partition_width * $partition_height)}]
puts [format "floorplan: partition %.3f x %.3f um, top cells %.0f um2, register files %.0f um2" \
  $partition_width $partition_height $cell_area $regfile_area]
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), core %.3f x %.3f um, north strip %.3f um, top utilization %.1f %%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $north_strip [expr {100 * $top_utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARTITIONS
# One row on the south edge, west to east in index order, above the strip
# that holds the DFI port buffers.
set partition_y [expr {$core_margin_y + $south_strip}]
for {set s 0} {$s < 8} {incr s} {
  set x [expr {$core_margin_x + $s * ($partition_width + $channel)}]
  place_macro -macro_name u_subch$s -location [list $x $partition_y] -orientation R0
}
set strip_y [expr {$partition_y + $partition_height}]

# CHANNELS
# Only buffers go into the channels between partitions. Placed freely, up
# to 490 cells of the AHB-Lite slave stood in the channels, some 200 um
# south of the strip, and with them layout 8's worst paths (runs/047).
for {set s 0} {$s < 7} {incr s} {
  set x [expr {$core_margin_x + ($s + 1) * $partition_width + $s * $channel}]
  create_blockage -soft -region [list $x $partition_y [expr {$x + $channel}] $strip_y]
}

# REGISTER FILES
# One row along the north core edge, RB0, WB0, WB1 and RB1 from west to
# east, so that both write banks sit at the centre. Each group of eight is
# four pairs; a pair faces a logic column, its western file mirrored (pins
# east) and its eastern one upright (pins west). A 6 um column at the west
# edge keeps the scheduler port registers by their pins, and a 12 um column
# at the centre holds the AHB-Lite slave, the gate controller and the
# arbiters. The eight pairs of each half are spread evenly over the rest.
set column 11.56
set west_column 6.0
set centre_column 12.0
set half [expr {($core_width - $west_column - $centre_column) / 2}]
set slot [expr {$half / 8}]
set core_top [expr {$core_margin_y + $core_height}]
set regfile_pattern(RB0) {^g_port\[0\]\.u_reorder_bank\.}
set regfile_pattern(WB0) {^g_port\[0\]\.u_write_bank\.}
set regfile_pattern(WB1) {^g_port\[1\]\.u_write_bank\.}
set regfile_pattern(RB1) {^g_port\[1\]\.u_reorder_bank\.}
foreach group {RB0 WB0 WB1 RB1} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $regfiles && [regexp $regfile_pattern($group) [string map {\\ ""} [$inst getName]]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != 8} {
    error "floorplan: group $group has [llength $names] register files, not 8"
  }
  set index [lsearch {RB0 WB0 WB1 RB1} $group]
  set group_start [expr {$core_margin_x + $west_column + ($index / 2) * ($half + $centre_column) + ($index % 2) * 4 * $slot}]
  set group_centre [expr {$group_start + 2 * $slot}]
  foreach name [lsort -dictionary $names] position {0 1 2 3 4 5 6 7} {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set pair_centre [expr {$group_start + ($position / 2 + 0.5) * $slot}]
    if {$position % 2 == 0} {
      set x [expr {$pair_centre - $column / 2 - $width}]
      set orientation MY
    } else {
      set x [expr {$pair_centre + $column / 2}]
      set orientation R0
    }
    set x [expr {floor($x / 0.054) * 0.054}]
    set y [expr {floor(($core_top - [$master getHeight] / double($dbu)) / 0.048 + 1e-6) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
  set gate_site($group) [list $group_centre [expr {$core_top - $regfile_height / 2}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ROWS AND TAPS
# Rows keep four sites and one row clear of every macro. Each row also gets
# a tap at both ends, which covers the channels; a row that still has none
# gets one at its middle.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.216 -halo_width_y 0.27
set tap [$db findMaster TAPCELL_ASAP7_75t_R]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set added 0
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
      }
    }
  }
  if {!$found} {
    set step [[$row_object getSite] getWidth]
    set inst [odb::dbInst_create $block $tap row_tap_$added]
    $inst setOrient [$row_object getOrient]
    $inst setLocation [expr {[$box xMin] + ([$box dx] / $step / 2) * $step}] [$box yMin]
    $inst setPlacementStatus LOCKED
    incr added
  }
}
puts "floorplan: $added taps added in short rows"

# REGIONAL GATES
# Each partition's gate stands above its fclk pin, each group's gate at the
# group's centre. A gate is known by what its output clocks: a partition's
# fclk pin or a group's register files. It is fixed on the first free sites
# of its row, under a soft keep-out that holds the placer off the site, so
# that the trunk's last buffer finds room beside it.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    lappend fixed [$inst getBBox]
  }
}
for {set s 0} {$s < 8} {incr s} {
  set box [[[$block findInst u_subch$s] findITerm fclk] getBBox]
  set gate_site(u_subch$s) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$strip_y + 1.35}]]
}
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set site ""
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    set name [string map {\\ ""} [[$load getInst] getName]]
    if {[regexp {^u_subch[0-7]$} $name]} {
      set site $name
    }
    foreach group {RB0 WB0 WB1 RB1} {
      if {[regexp $regfile_pattern($group) $name] && [[[$load getInst] getMaster] isBlock]} {
        set site $group
      }
    }
  }
  if {$site eq ""} {
    continue
  }
  lassign $gate_site($site) x y
  set width [[$inst getMaster] getWidth]
  set y_row [expr {round(round(($y - $row / 2) / $row) * $row * $dbu)}]
  set x_site [expr {round(($x - $width / 2.0 / $dbu) / 0.054) * round(0.054 * $dbu)}]
  foreach row_object [$block getRows] {
    set box [$row_object getBBox]
    if {[$box yMin] == $y_row && [$box xMin] <= $x_site && [$box xMax] > $x_site} {
      $inst setOrient [$row_object getOrient]
      break
    }
  }
  set free 0
  while {!$free} {
    set free 1
    foreach box $fixed {
      if {[$box yMin] == $y_row && [$box xMin] < $x_site + $width && [$box xMax] > $x_site} {
        set free 0
        set x_site [$box xMax]
        break
      }
    }
  }
  $inst setLocation $x_site $y_row
  $inst setPlacementStatus FIRM
  create_blockage -soft -region [list [expr {$x - 1.08}] [expr {$y - 0.54}] [expr {$x + 1.08}] [expr {$y + 0.54}]]
  puts [format "floorplan: gate %s of %s at %.3f %.3f" [$inst getName] $site $x $y]
  incr gates
}
if {$gates != 12} {
  error "floorplan: $gates regional gates found, not 12"
}

# POWER GRID
source flow/mcdp/pdn.tcl

# PINS
# North edge: mesh0 over RB0 and WB0 (response data over RB0, request data
# over WB0), then the AHB-Lite, reset and fclk scan pins at the centre,
# mesh1 over WB1 and RB1 in mirror order, and fclk at the north-east
# corner. Data buses go in bit order, west to east.
# The response handshake stands in the middle of its data, since rsp_ready
# loads the response registers of every register file of the bank below.
set centre [expr {$die_width / 2}]
set rsp0 [port_names {^mesh0_rsp_data\[}]
set rsp1 [port_names {^mesh1_rsp_data\[}]
set half_rsp [expr {[llength $rsp0] / 2}]
set mesh0 [concat [lrange $rsp0 0 [expr {$half_rsp - 1}]] [port_names {^mesh0_rsp_(valid|ready|id|error)}] \
  [lrange $rsp0 $half_rsp end] [port_names {^mesh0_req_data\[}] \
  [port_names {^mesh0_req_(valid|ready|write|id|addr|sector)}]]
set middle [concat [port_names {^ahb_}] [port_names {^fclk_rst_n$}] [port_names {^scan_en$}] \
  [port_names {^scan_(in|out)\[[0-7]\]$}]]
set mesh1 [concat [port_names {^mesh1_req_(valid|ready|write|id|addr|sector)}] \
  [port_names {^mesh1_req_data\[}] [lrange $rsp1 0 [expr {$half_rsp - 1}]] \
  [port_names {^mesh1_rsp_(valid|ready|id|error)}] [lrange $rsp1 $half_rsp end]]
edge_pins north $mesh0 $core_margin_x [expr {$centre - 12}] {M5 M7}
edge_pins north $middle [expr {$centre - 12}] [expr {$centre + 12}] {M5 M7}
edge_pins north $mesh1 [expr {$centre + 12}] [expr {$die_width - 3}] {M5 M7}
edge_pins north fclk [expr {$die_width - 3}] [expr {$die_width - 0.5}] {M7}

# West edge: the scheduler ports within the north strip, sch0 lowest, on
# M4 tracks (every 0.048 um from 0.012) with one free track between pins.
set names {}
for {set s 0} {$s < 8} {incr s} {
  set names [concat $names [port_names "^sch${s}_"]]
}
set pitch [expr {($core_top - $strip_y) / [llength $names]}]
for {set i 0} {$i < [llength $names]} {incr i} {
  set y [expr {0.012 + round(($strip_y + ($i + 0.5) * $pitch - 0.012) / 0.048) * 0.048}]
  place_pin -pin_name [lindex $names $i] -layer M4 -location [list 0.2 $y] -pin_size {0.4 0.024}
}

# South edge: each DFI port straight under its partition pin, on the same
# layer, so that its buffer in the south strip sits on a straight wire. The
# channel between partitions 2c and 2c+1 takes dclk<c>, its reset and its
# scan chain ends.
for {set s 0} {$s < 8} {incr s} {
  foreach iterm [[$block findInst u_subch$s] getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match dfi_* $pin_name]} {
      continue
    }
    set box [$iterm getBBox]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    place_pin -pin_name dfi${s}_[string range $pin_name 4 end] -layer [[$shape getTechLayer] getName] \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] 0.2] \
      -pin_size [list [expr {[$box dx] / double($dbu)}] 0.4]
  }
}
for {set c 0} {$c < 4} {incr c} {
  set x [expr {$core_margin_x + (2 * $c + 1) * ($partition_width + $channel) - $channel}]
  set chain [expr {8 + $c}]
  edge_pins south [list "scan_in\[$chain\]" dclk${c}_rst_n dclk$c "scan_out\[$chain\]"] $x [expr {$x + $channel}] {M5}
}

# SCAN FLOPS
swap_scan_flops scan_en
global_connect

save_stage floorplan
