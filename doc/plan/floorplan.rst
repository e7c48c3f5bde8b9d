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
Its height is chosen so that the top reaches 62% utilization, counting the
top's cells and SRAMs over the core less the partition footprints, unless the
north strip would then be too low for the SRAMs.

==========================  ===================================================  ================
Item                        Derivation                                           Result
==========================  ===================================================  ================
Partition                   abstract of the placed partition                     96.336 x 258.930 um
Top cells                   synthesized cells, flops as scan flops, one          9,291 um2
                            ``BUFx4`` per port bit
SRAMs                       16 x 8.36 x 28.0 + 16 x 8.36 x 33.6                   8,240 um2
Core width                  8 x 96.336 + 7 x 3.024                               791.856 um
Core height at 62%          (8 x 96.336 x 258.930 + 17,531 / 0.62) / 791.856     287.7 um
North strip at 62%          287.7 - 258.930 - 2.16                               26.6 um
North strip, least          33.6 (SRAMs) + 41 rows, whole rows, core top on      46.71 um
                            the M4 grid
Core height                 2.16 + 258.930 + 46.71                               307.800 um
Die                         core and 0.432 um / 1.08 um margins                  792.720 x 309.960 um
Aspect                                                                           2.56 : 1
Top utilization             17,531 / (791.856 x 307.800 - 8 x 24,944)            39.7%
==========================  ===================================================  ================

At the measured sizes the least strip binds, so the top reaches only 39.7%
after synthesis (50.1% once placed, with port, repair and tie buffers and the
scan enable tree). The partition came out three times the planned area, and its shape
(2.7 times taller than wide) makes the row 792 um wide. The strip cannot be
lower than the SRAMs and the band of rows below them, so 62% at the top would
need a narrower row, which means taller partitions and an outline far from
2.4:1. We keep the strip at its least height and report the utilization as
it comes.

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
  them, 41 rows for the merge queues, the bus stages and the partition gates.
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
2.16 x 1.08 um keep-out for the trunk's last buffer.

=========================  ===============================  ==========
Gates                      x (um)                           y (um)
=========================  ===============================  ==========
RB0, WB0, WB1, RB1         103.2, 296.6, 502.1, 695.6       292.1
``u_subch0`` to            48.6 + 99.36 s                   263.5
``u_subch7``
=========================  ===============================  ==========

Pins
====

=================  ======================================================  ==========
Edge               Pins                                                    Layers
=================  ======================================================  ==========
North, west half   ``mesh0_rsp_data`` over RB0, ``mesh0_req_data`` over    M5, M7
                   WB0, then the port's control pins
North, centre      AHB-Lite, ``fclk_rst_n``, ``scan_en``, scan chains 0    M5, M7
                   to 7, over the centre column (24 um)
North, east half   ``mesh1_`` control, ``mesh1_req_data`` over WB1,         M5, M7
                   ``mesh1_rsp_data`` over RB1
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

First placement
===============

We placed the top with ``flow/mcdp/place.tcl`` on the current RTL,
synthesized with the placed partition's slow view, in a build folder of its
own (its DEF, reports and pictures are kept in ``build/mcdp_trial``). The
place step buffers every port, places at a density of 0.70, builds the scan
enable tree (632 buffers in 3 levels), repairs electrical limits and setup,
and then global-routes to measure congestion.

Timing at the slow corner, placement parasitics, ideal clocks:

=========  ==========  ============  =========
Clock      WNS (ps)    TNS (ns)      Failing
=========  ==========  ============  =========
fclk       -169.4      -30.4         812
dclk0      273.0       0             0
dclk1      272.7       0             0
dclk2      137.5       0             0
dclk3      71.3        0             0
=========  ==========  ============  =========

The worst ``fclk`` paths run from partition 0's ``bank0_req_valid`` to the
call arbiter at the centre, about 350 um of repeated wire (300 ps), and then
through the arbiter's age comparison before its register. The plan priced the
arbitration wire at 250 um, which held for the planned 470 um row; at 792 um
the arbiter needs its bank requests registered at its inputs, or the
arbitration budget must grow. The reset bounds are met (233 ps to spare on
``fclk_rst_n``). Threshold mix: 24.6% LVT, 57.2% RVT, 18.2% SLVT.

Global routing does not close. 19% of the die asks for more than detailed
routing can fill, up to 738% near (420.7, 283.9) um, in the SRAM row between
the write banks. The place step's routing puts 23% of the wire on M6 and 18%
on M7. A second global route of the same layout in OpenROAD, with one round
of rip-up (``flow/mcdp/congestion.tcl``), gives:

=======  ===========  ==========  =========
Layer    Direction    Usage       Overflow
=======  ===========  ==========  =========
M2       horizontal   69.3%       280,166
M3       vertical     45.2%       7,944
M4       horizontal   71.3%       256,772
M5       vertical     43.0%       11,260
M6       horizontal   37.1%       306,203
M7       vertical     8.4%        24,406
=======  ===========  ==========  =========

Its congestion maps, one a layer (M4, M6, M7), show where:

- M6 is full over the whole north strip and over the northern 40 to 120 um
  of partitions 1 to 6. The east-west buses take the partitions' northern
  band, as the plan expected, and need more of it.
- M4 and M2 are full throughout the strip, where the SRAMs block them over a
  third of its width.
- Vertical capacity is left: M7 carries 8%. The overflow on the vertical
  layers sits over the partitions' north edges, where about 1,240 wires per
  partition come down to their pins.

The map also shows M6 at about 60% over the partitions' southern part, where
the top routes little; we have not found the cause.

So the plan's risk stands: the east-west wires of each half do not fit on
the horizontal layers that the strip and the partitions' northern band offer.
A strip 4.3 um taller (41 rows under the SRAMs instead of about 24) moved the
worst ``fclk`` slack before timing repair from -461.8 to -346.1 ps but left
the congested share at 20 to 21%. The plan's next steps stand: move the
scheduler wiring to the partitions' south edge and the south band, then
interleave the SRAMs of WB0 and WB1.

Open points
===========

- The top's chain segments are not stitched yet, so 14,461 scan inputs of the
  top's flops have no driver.
- Global routing overflows, as above; detailed routing was not tried.
- The clock trunk to the twelve gates is not built; all timing above is
  with ideal clocks.
