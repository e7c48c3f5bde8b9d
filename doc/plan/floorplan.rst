===================
Top floorplan
===================

The top's floorplan is built by ``flow/mcdp/floorplan.tcl`` from the top's
synthesized netlist and the partition's abstract. Every size below is
derived in the script from what it reads: the partition's outline from its
LEF, the cell and SRAM areas from the netlist, the pin places from the
partition's pins. The figures are those of the run described under First
placement.

Outline
=======

The core is as wide as the row of eight partitions with their seven channels.
Its height would give the top 62% utilization, counting the top's cells and
SRAMs over the core less the partition footprints, but the north strip must
also hold the register files and, below them, a band of rows for the top's
logic and the buses' repeaters, and that band sets the height.

==========================  ===================================================  ================
Item                        Derivation                                           Result
==========================  ===================================================  ================
Partition                   abstract of the final partition                      96.336 x 300.240 um
Top cells                   synthesized cells, flops as scan flops, one          14,224 um2
                            ``BUFx4`` per port bit
SRAMs                       16 x 8.36 x 28.0 + 16 x 8.36 x 33.6                   8,240 um2
Core width                  8 x 96.336 + 7 x 3.024                               791.856 um
North strip at 62%          (top cells + SRAMs) / 0.62 / core width              about 46 um
North strip, routable       33.6 (SRAMs) + 240 rows, whole rows, core top on     100.44 um
                            the M4 grid
Core height                 2.16 + 300.240 + 100.44                              402.840 um
Die                         core and 0.432 um / 1.08 um margins                  792.720 x 405.000 um
Aspect                                                                           1.96 : 1
Top utilization, final      cells and SRAMs over the core less the partitions    36.6%
==========================  ===================================================  ================

The band under the register files was 41 rows at first. Global routing then
overflowed on a fifth of the die, and the cells crowded the middle of the
band. 160 rows, with a site of padding on each side of every cell and a
placement density of 0.50, still left 5,770 gcell edges short of tracks
after the clock stage, and the detailed route ended near 650,000 violations.
The write and read bus stages gather over the channels between partitions 2
and 3 and between 4 and 5. With 240 rows and routability-driven placement the
global route has no edge short of tracks and the detailed route leaves 5,453
violations at register file pins and partition edges (runs/031). So routing,
not utilization, sets the strip, and the outline is 1.96:1 instead of the
plan's 2.4:1. Figures of this section come from the routed run of runs/031
(commit 4982865).

Strips and channels
===================

- The south strip is 8 rows (2.16 um) under the partitions. It holds one
  buffer for each DFI pin, straight under the partition's pin. The top row is
  the partitions' halo, so 7 rows are free.
- Channels are 3.024 um (7 x 0.432 um), which keeps every partition on the
  site and M5 track grid. Rows keep 4 sites from each partition, so a channel
  row is 2.592 um long. The tap command puts a tap at both ends of every row,
  which covers the channels; the script adds one to any row left without.
  The remaining 2.38 um of each row hold the repeaters of the wires over the
  partitions.
- The north strip holds the SRAMs flush with the north core edge and, below
  them, 240 rows for the merge queues, the bus stages, the partition gates
  and the trunk.
  The 128x64 files touch the core edge with their M4 pins on the M4 tracks;
  the 28 um files stand 16 nm lower, on the same tracks.

North strip
===========

From west to east the strip holds a 6 um column for the scheduler port
registers, the eight pairs of RB0 and WB0, a 12 um centre column for the
AHB-Lite slave, the gate controller and the arbiters, and the eight pairs of
WB1 and RB1. The pairs of each half are spread evenly over it, 48.4 um apart.
Each pair faces an 11.56 um logic column: the western file is mirrored (MY),
so that its pins face east, and the eastern one is upright (R0). Files of a
group go in index order from west to east.

Regional gates
==============

The twelve gates are found by what their outputs clock: a partition's
``fclk`` pin or the files of one group. A partition's gate stands 1.35 um
above the partition, over its ``fclk`` pin. A group's gate stands at the
group's centre, between its second and third pairs, at mid-height of the
SRAMs. Each is fixed on the first free sites of its row, under a soft
2.16 x 1.08 um keep-out for the trunk's last buffer. After placement the
clock stage moves each gate along its row to the middle in x of its sinks'
box, where the tree builder roots its tree (trunk plan, Routed layout;
runs/038); the sites below are the floorplan's.

=========================  ===============================  ==========
Gates                      x (um)                           y (um)
=========================  ===============================  ==========
RB0, WB0, WB1, RB1         103.2, 296.6, 502.1, 695.6       387.1
``u_subch0`` to            48.6 + 99.36 s                   304.8
``u_subch7``
=========================  ===============================  ==========

Pins
====

=================  ======================================================  ==========
Edge               Pins                                                    Layers
=================  ======================================================  ==========
North, west half   ``mesh0_rsp_data`` over RB0 with the response           M5, M7
                   handshake in its middle, ``mesh0_req_data`` over WB0,
                   then the request's control pins
North, centre      AHB-Lite, ``fclk_rst_n``, ``scan_en``, scan chains 0    M5, M7
                   to 7, over the centre column (24 um)
North, east half   ``mesh1_`` request control, ``mesh1_req_data`` over     M5, M7
                   WB1, ``mesh1_rsp_data`` over RB1 with the response
                   handshake in its middle
North-east corner  ``fclk``                                                M7
West               ``sch0_`` to ``sch7_`` (440), upwards from the top of    M4
                   the partitions over the strip
South              ``dfi<s>_`` straight under partition s's pin of the     M3, M5 (as
                   same name                                               the pin)
South, channels    ``dclk<c>``, ``dclk<c>_rst_n`` and scan chain 8+c in    M5
                   the channel between partitions 2c and 2c+1
=================  ======================================================  ==========

Pins keep one free track between them and clear the supply straps of their
layer. The SRAMs block M1 to M4 under the north edge, so the north pins use
M5 and M7 only.

Power grid
==========

The top's grid (``flow/mcdp/pdn.tcl``) runs from the M1 and M2 rails to a
power-only mesh on M8 and M9, whose straps are the block's supply pins.

=======  ==================  ===========  ========  =====================================
Layer    Use                 Width (um)   Pitch     Note
=======  ==================  ===========  ========  =====================================
M1, M2   rails               0.018        row
M5       strap pairs         0.12         5.328     15 to a partition pitch, one pair in
                                                    the middle of each channel
M6       strap pairs         0.288        10.8      cross the partitions' M5 straps
M7       strap pairs         0.544        19.98     4 to a partition pitch
M8, M9   mesh                1.6          10.0      power only
=======  ==================  ===========  ========  =====================================

The partitions' M5 straps are their supply pins; a grid of the partition
instances adds the M5 to M6 vias where the top's M6 straps cross them. Each
SRAM has its own M5 straps (pairs every 2.88 um), which take its M4 supply
stripes up to the top's M6 straps. The vias between M6 and M7, and between
M8 and M9, use a wider cut pitch (0.078 um and 0.114 um) to keep pdngen's
arrays within the kit's cut spacing. ``check_power_grid`` finds every shape
of VDD and VSS connected.

For sign-off the supply enters at bumps 50 um apart on each rail, VSS offset
by 25 um in both directions from VDD. Each bump feeds its nearest M9 strap at
three points, 6 um apart, under its pad (signoff/mcdp.toml, ``[power]``).
The points lie within 760 x 300 um, so they stay on the straps as long as the
core origin and the M9 pitch are kept.

Placement and routing
=====================

The placement studies and their figures are in runs/020, the first routing
attempts in runs/021. At commit 1b2cbc3 the top places with fclk at -0.4 ps
at the slow corner (ideal clocks, placement parasitics). The congestion
pictures of ``flow/mcdp/congestion.tcl`` read less M6 capacity than the
router counts (runs/020), so congestion is judged by the router's own
summary.

Open points
===========

- Global routing still overflows in the strip, and routing does not close
  yet (runs/021).
- The pin rules of the floorplan check (``check-floorplan-top``) do not
  match the top's pins yet, so the check runs only at the partition.
