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

The core is as wide as the row of eight partitions with their seven
channels. The revised plan asks for 62% utilization of the top (its cells
and SRAMs over the core less the partition footprints), at most
266,000 um2 of die and 2.4:1. At that outline the north strip would be
about 36 um, and it does not route: the strip's horizontal layers run out
before the buses are added (runs/039, nine floorplans judged at global
route). The strip is therefore set by routing, with a band of 240 rows
under the register files, the only height tried whose global route leaves
no gcell edge short of tracks.

==========================  ===================================================  ===================
Item                        Derivation                                           Result
==========================  ===================================================  ===================
Partition                   17,200 um2 of final cells at 62% within 28,300 um2;  96.336 x 293.760 um
                            width kept for the row, height in 2.16 um steps
Top cells                   synthesized cells, flops as scan flops, one          14,229 um2
                            ``BUFx4`` per port bit
SRAMs                       16 x 8.36 x 28.0 + 16 x 8.36 x 33.6                  8,240 um2
Core width                  8 x 96.336 + 7 x 3.024                               791.856 um
North strip, routable       33.6 (SRAMs) + 240 rows, whole rows, core top on     100.44 um
                            the M4 grid
Core height                 2.16 + 293.76 + 100.44                               396.360 um
Die                         core and 0.432 um / 1.08 um margins                  792.720 x 398.520 um
                                                                                 (315,913 um2)
Aspect                                                                           1.99 : 1
Top utilization, final      cells and SRAMs over the core less the partitions    37.3% (layout 1)
==========================  ===================================================  ===================

Figures of the final layout are those of layout 1 of runs/039 (commit
933c28c). The die-area goal, the aspect and the utilization stand as misses
in ``signoff/pending``.

Cut demand
==========

Between 2,700 and 5,500 nets cross each vertical cut of the placed top at
x = 150 to 650 um (layout 1: 3,674 at 150 um, 4,461 at 200, 5,228 at 300,
3,338 at the centre, 5,451 at 500, 2,673 at 596). About 2,100 of them at the
centre are the four 512-bit buses that cross it whichever way the banks are
placed: each write bank to the other half's write bus, and each read bus's
far stages to the other half's reorder bank. The tracks that can carry
them are:

====================================  ==========  =====================
Where                                 Layers      Tracks across a cut
====================================  ==========  =====================
Strip band under the files (66.8 um)  M2, M4, M6  about 4,300
Strip beside a file (33.6 um)         M6          about 490
Over the partitions (293.76 um)       M6          about 4,300
====================================  ==========  =====================

M2, M4 and M6 give 27.8, 20.8 and 15.6 tracks a micron; the supply straps
take about 7% of M6. The files block M1 to M4, and the partitions M1 to M5,
so the M6 band over the partitions is reached only by an M7 drop. With a
36 um strip the band under the files is about 2 um high, the lower layers
in the strip reach 94% of their tracks in global routing, and the shortage
gathers where the wires drop to M6 at the partitions' north edges
(runs/039).

Partition pins
==============

Each partition has 1,249 pins on its north edge (625 on M3, 624 on M5)
and 646 on its south edge. Its abstract closes M1 to M5 over the whole
die but for the pins, so the top reaches an M3 pin from the strip above it
and an M5 pin from M6 or M7. The M5 pins are 1.2 um deep, which about 18
M6 tracks cross; the top's M6 straps are offset to keep a pair out of that
band. Over a partition's 96.3 um about 1,370 M7 tracks remain between the
straps, against its 624 M5 pins, and 2,676 M3 tracks meet the 625 M3 pins
from the strip. On layout 1 the faults within 3.5 um of the north edges
fell from 2,353 (build 19, porous abstract and 0.4 um pins) to 423.

Register file pins
==================

A file has 210 pins (212 for the 128-word file) on one edge, on M4 at a
0.096 um pitch over about 20 um, and blocks M1 to M4. Each pin leaves on
M4 and turns to M3 or M5 in the column in front of it: 210 pins need about
4.3 um of M3 and M5 tracks (27.8 and 20.8 a micron), so a column of
11.56 um shared by two facing files leaves each about 5.8 um. In the kept
floorplan the files of a pair face each other across that column; turned
files whose pins face logic alone (runs/039, attempts 2, 3 and 5) did not
route at any height tried. About 3,200 router faults remain at the files'
M4 pins, most of them spacing to the files' own supply stripes, which end
0.072 um from the pins in line with them.

Bus stages
==========

The placer places the bus stages. On layout 1 of runs/039 the write
stages of pairs 0 and 3 stood 180 and 110 um from their pairs' middles,
towards the write banks, as in runs/031. Regions of 32 um over the pairs'
middles gathered each pair's 2,048 stage wires at the partitions' edges
(runs/039, fifth attempt), and regions the width of each pair, which cover
the band under the files, left the detailed placer 30,393 sites short,
since it keeps other cells out of a region. Placing the stages over their
pairs stays open. The gates' last enable registers stand in two regions
near x = 200 and 600 um (Banksia-MCDP design review, DR-19).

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
RB0, WB0, WB1, RB1         103.2, 296.6, 502.1, 695.6       380.6
``u_subch0`` to            48.6 + 99.36 s                   298.4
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
M6       strap pairs         0.288        10.8      cross the partitions' M5 straps,
                                                    a pair kept off their pins' band
M7       strap pairs         0.544        19.98     4 to a partition pitch
M8, M9   mesh                2.0          6.0       power only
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
attempts in runs/021 and runs/031, the floorplans at the revised outline in
runs/039. Congestion is judged by the router's own summary after placement;
the pictures of ``flow/mcdp/congestion.tcl`` show it by layer.

Open points
===========

- The die area, aspect and utilization of the revised plan (runs/039,
  ``signoff/pending``).
- About 3,200 router faults at the register files' M4 pins and about 400
  at the partitions' north edges (runs/039, layout 1).
- The bus stages of the end pairs stand 110 to 180 um from their pairs.
- The pin rules of the floorplan check (``check-floorplan-top``) do not
  match the top's pins yet, so the check runs only at the partition in CI.
