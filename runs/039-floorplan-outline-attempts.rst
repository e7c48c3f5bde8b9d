039: floorplans at the revised outline
======================================

The revised plan (Banksia-MCDP architecture, Revision after the first full
pass) asks for a partition of at most 28,300 um2 and a top of at most
266,000 um2 at 2.4:1, with a north strip of about 36 um that holds the 32
register files and the top's logic, and utilization of 61 to 63% at both
levels. The partition met its outline at once. For the top we built three
floorplans at or near the outline, judged each at global route after
placement, and then went back to the 100 um strip of runs/031 with the
new partition. Every top run used the same synthesized netlist and the
partition of the first row below, at 7 or 8 threads, each in a build
folder of its own.

Partition
---------

The die is 96.336 x 293.76 um (28,299.7 um2), 1,088 rows, 6.48 um lower
than before; the width stays, since the top's row of partitions is built
on it. The north M5 pins reach 1.2 um into the die so that about 18 of the
top's M6 tracks cross each one, and keep a free track to the straps (at
0.4 um of margin the longer pins drew 48 spacing faults against the
straps). The abstract now closes every layer the partition uses over the
whole die but for the pins: with its shapes alone it left gaps on M2 to
M5 that the top's router counted as room.

=======================  =========================  =========================
Figure                   RTL of 3eca07d             RTL of 6bb480b (V-1 fix)
=======================  =========================  =========================
Die                      96.336 x 293.76 um         96.336 x 293.76 um
fclk WNS at SS           +9.4 ps                    +5.6 ps
dclk WNS at SS           +146.4 ps                  +152.7 ps
Router violations        0                          0
Utilization (own)        62.0% (flow)               63.1% (limit 61 to 63)
=======================  =========================  =========================

The fix of review finding V-1 (runs/040) adds 1,011 cells and 1.0% of
area, which takes the utilization 0.1 point over its range; the die cannot
grow within the area goal.

Top: where the strip's wires go
-------------------------------

On the placed layouts, between 3,160 and 5,139 nets cross each vertical
cut of the core at x = 150 to 650 um (first attempt; 2,300 to 5,261 on
build 19's placement). A 36 um strip offers about 64 horizontal tracks a
micron on M2, M4 and M6 (27.8, 20.8 and 15.6), about 2,300 in all, and
the files take M2 and M4 wherever they stand. The M6 band over the
partitions adds about 4,300 tracks, which a wire reaches only by an M7
drop. The register files (8.36 x 28.0 and 8.36 x 33.6 um, 210 pins on
one edge at a 0.096 um pitch on M4) block M1 to M4.

Attempts
--------

The commits of attempts 1 to 3 stand on the branch ``floorplan-attempts``;
4a, 4b, 5 and the 160-row run were changes on top of them, made in their
build folders only, and the 240-row run is the flow of main at commit
0d5bddf with the partition of commit cbe1043.

==========  ========  =========================  ========  =================  =================  ============================
Attempt     Commit    Die (um)                   Strip     Placed fclk WNS    Global route:      Worst tile
                                                 (um)      at SS (ends)       die over, edges
                                                                              short of tracks
==========  ========  =========================  ========  =================  =================  ============================
1           8b62b26   792.72 x 333.72 (2.38:1,   35.64     -380.2 ps (962)    23%, 257,108       931% at (492.5, 314.6)
                      264,547 um2)
2           f21f591   792.72 x 333.72            35.64     -576.1 ps (3,406)  25%, 303,023       730% at (483.4, 293.0)
3           d27dd18   792.72 x 353.16 (2.24:1,   55.08     -442.8 ps (2,725)  27%, 345,808       1,002% at (263.3, 294.1)
                      279,957 um2)
3, closed   d27dd18   792.72 x 353.16            55.08     -549.2 ps (1,417)  30%, 365,916       854% at (263.3, 294.1)
abstract
4a          (below)   792.72 x 353.16            55.08     not repaired       77%, 1,170,223     914% at (263.3, 294.1)
4b          (below)   792.72 x 368.28 (2.15:1)   70.20     -631.8 ps (1,122)  82%, 594,153       861% at (329.5, 361.4)
5           (below)   792.72 x 400.68 (1.98:1)   102.60    -201.3 ps (559)    15%, 2,958         249% at (523.3, 294.1)
160 rows    (below)   792.72 x 376.92 (2.10:1)   78.84     -151.0 ps          15%, 2,169         174% at (483.4, 291.8)
240 rows    0d5bddf   792.72 x 398.52 (1.99:1,   100.44    -25.3 ps (1)       none short         none
                      315,913 um2)
==========  ========  =========================  ========  =================  =================  ============================

- Attempt 1: the files upright in slots of 15.984 um (three M5 strap
  pitches), each slot a 7.624 um logic column and then its file, so that
  every file's pins face a column of its own; RB0, WB0, a free centre
  slot, WB1 and RB1 from west to east, the reorder banks over the middle
  of their half's two pairs. M7 straps at the slot pitch power the
  columns. The scheduler's 440 pins take M2, M4 and M6 on the west edge of
  the 36 um strip. Placement density 0.75.
- Attempt 2: the files turned by 90 degrees (8.36 um tall, pins on the
  south edge on M5 tracks), the reorder banks in a row at the north edge,
  a 4.32 um band, the write banks in a second row, and a band for the bus
  stages and the rest, so that M2 and M4 stay free over most of the
  strip's height.
- Attempt 3: the outline from 62% of the top's final cell area rather
  than its synthesized area (build 19's final cells are 1.65 times its
  scan netlist), which gives a 55 um strip; the reorder banks' band at
  16.2 um; each pair's write stage and read pair register in a region
  over its pair, the read bus's middle stages at the centre and its entry
  stages under the far bank. Closing the partition's abstract (the row
  below) took the fake room over the partitions away and raised the
  shortage.
- 4a and 4b: attempt 3 with a soft blockage that keeps the global placer's
  logic out of the channels, at 62% and at 50% utilization. With the
  logic held in the strip, its lower layers overflowed over 77% and 82% of
  the die.
- 5: attempt 3 (turned files, regions for the stages) in a 102.6 um
  strip, with the placement settings of runs/031 (a site of padding on
  each side, density 0.50).
- 160 and 240 rows: the floorplan of runs/031 (upright files in facing
  pairs over a band of 160 or 240 rows) with the new partition.

In attempt 3, closed abstract, the global route's demand by layer was:

=======  =========  =========  ==========
Layer    Usage      Overflow   Direction
=======  =========  =========  ==========
M2       94.8%      301,056    horizontal
M3       62.0%      76,671     vertical
M4       93.5%      262,847    horizontal
M5       49.9%      60,423     vertical
M6       52.6%      474,548    horizontal
M7       20.9%      73,701     vertical
=======  =========  =========  ==========

Cause
-----

The strip's horizontal layers set its height. The top's logic needs
about 21,000 um2 once placed and repaired, which a 36 um strip holds only
at 75% or more, and its local wiring at that density fills M2 and M4
(over 93%) before the east-west buses come. The M6 band over the
partitions has the tracks that the plan counts on, but a wire reaches it
only by an M7 drop past the partitions' pins, and the shortage gathers
there (the worst tiles at y = 291 to 294 um). Turning the files, regions
for the bus stages and 62% of the final area did not change the order of
the shortage; only a band of 160 to 240 rows under the files took it
below 1%. At the height of runs/031, the turned files and the stage
regions still left 2,958 edges short at the partitions' north edges,
where the regions gather each pair's 2,048 stage wires into 32 um. So the outline stays at 1.99:1 with the 100 um strip, which is
the best of the nine and the only one whose global route has no edge
short of tracks, and the die-area goal, the aspect and the top's
utilization stand as misses in the pending list with these figures.

Not tried: routing on M8 or M9 (the limits give the top M7 for signals),
a second row of partitions, and moving the scheduler wiring to the south
band (DR-11).

Layout 1
--------

Layout 1 is the top of commit 933c28c through routing, ECO and GDS: the
240-row floorplan on the partition above (RTL of 6bb480b), the regional
trees and the ungated branch built to one target (583.9 to 598.0 ps at the
clock stage, target 588.9 ps, the ungated branch raised from 515.4 to
595.9 ps by one delay buffer), and the gates' enable registers in two
regions near x = 200 and 600 um.

================================  ==============  ==============
Figure                            build 19        layout 1
                                  (runs/038)
================================  ==============  ==============
Die (um)                          792.72 x 405.0  792.72 x 398.52
fclk WNS at SS, flow (ps)         -21.1 (30)      -74.2 (29)
dclk WNS at SS, flow (ps)         -25.6           +108.0
fclk hold at FF, flow (ps)        +4.9            +2.2
Router violations                 5,885           3,679
  at the register files' pins     3,142           3,178
  at the partitions' north edges  2,353           423
Utilization (own)                 37.4%           37.3%
fclk insertion, SS / FF (ps)      694.6 / 443.4   644.1 / 423.4
fclk skew, block (ps)             118.5           60.3
fclk skew, top (ps)               118.5           59.6
Gate spread (ps)                  15.7            31.5
dclk skew (ps)                    61.1            47.0
================================  ==============  ==============

The closed abstract and the longer pins took the faults within 3.5 um of
the partitions' north edges from 2,353 (shorts and spacing on M6 and M7,
V6 cuts) to 423; the files' M4 pins keep about 3,200, as before. In a session with the slow corner
alone, the worst fclk ends are the AHB-Lite outputs (``ahb_hresp``
-67.8 ps) and the mesh ports' entries from ``u_ahb`` (-43.1 ps): the
ungated branch now arrives at 610 to 644 ps on the extracted wires, about
90 ps after the early arrival of the register that the port budgets count
from (528.2 ps), where the clock stage's estimate had it matched. The
clock figures are our own script's on the final layout (both modes, SS
and FF); the typical corner and the clock pins' slew are not measured by
it.

Layout 2 of commit cbc7913 put each pair's write stage and read pair
register in a region the width of its pair, in the band under the files,
and the read bus's middle and entry stages in regions by the centre and
the far bank. Its placement stopped in detailed placement, 30,393 sites
short: the regions cover most of the band, and the detailed placer keeps
other cells out of a region. The regions were taken out again.

Layout 3 of commit 2915724 gave the clock stage BUFx12f and BUFx16f as
delay buffers too, for finer steps on the ungated branch. It chose the
same BUFx3 there, the regions' matching changed, and the ECO stage's hold
padding met 820 endpoints at FF, reached its buffer cap and stopped on an
endpoint with no instance. The delay buffers went back, the ECO stage now
skips such an endpoint, and layout 4 of commit f9a1bca reproduced layout 1
in every figure above (fclk -74.2 ps over 29 endpoints, 3,679 router
violations, hold at FF +2.2 ps). It is the top's layout of this state.

Layout 5 (a trial on layout 4, not kept) matched the ungated branch 20 ps
under the regions' target, to bring the AHB-Lite registers back to the
port registers' mean: the clock stage put it at 562.7 ps instead of
595.9 ps, but the extracted fclk setup came out at -88.7 ps over 47
endpoints (mesh ports' entries from ``u_ahb`` -63.3 ps, ``ahb_hresp``
-62.3 ps), against -74.2 ps over 29 on layout 4, with 3,526 router
violations.

The sign-off's crossings check (``--only crossings``, 173 s) on layout 4
passed all its items but the pending row of ``fclk_rst_n``, which it now
asks to remove: the reset scheme of runs/040 reaches only flip-flop
synchronizers at the top as well.

.. code-block:: text

   FAIL  crossings    3 of 4 items passed, 173 s
         fail pending/reset/fclk_rst_n: nothing fails under the pending row
         mcdp:crossings:reset/fclk_rst_n: remove the row

Partition sign-off
------------------

The partition of commit f9a1bca (the outline above, RTL with the fix of
V-1) had its whole sign-off run at -j 3 (87 minutes, 12.8 GB for the
command's own process):

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 420 s
   PASS  crossings    6 of 6 items passed, 942 s
   PASS  slack        30 of 30 items passed, 1500 s
   PASS  bench        16 of 16 items passed, 2529 s
   PASS  ir           2 of 2 items passed, 3777 s
   FAIL  mutants      1 of 2 items passed, 5010 s
         fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
   FAIL  record       16 of 19 items passed, 0 s
         fail die_area_um2: 28300, recorded as 28924 (within 578)
   SIGNOFF FAIL mcdp_subch (not signed off): 26 passed; failed: mutants, record

Its figures: setup +10.0 ps and hold +9.5 ps, power 44.44 mW, IR drop
0.36% (VDD) and 0.37% (VSS) against 0.5%, die 28,300 um2. Five of the
eight survivors lie in the tracker's deferred call and held release, which
the fix of V-1 added and which no run of the bench's twelve reaches; two in
the partition's reset block and one in the landing buffer's reserve. The
run was made without ``--record``, so ``runs/signoff.csv`` keeps the old
outline's figures. A first start of this run was ended by the kernel for
memory after 452 s, beside two simulator builds and two clock checks.

Top IR drop
-----------

The sign-off's ir check (``--only ir``, about 31 minutes at -j 1) on
layout 4, split by source from its voltage files:

==========================  ==============  ==============  ==========================
Worst drop                  VDD             VSS             Where
==========================  ==============  ==============  ==========================
Partition node              8.14%           8.28%           each partition's centre
Top's own cells             3.03%           3.02% (4.04%)   channel 4/5, y = 147 um
                                                            (VSS first run: north edge)
Register files              1.78%           2.04% (3.26%)   north strip
==========================  ==============  ==============  ==========================

The drop map gives each partition one terminal on one M1 node at its centre
(``u_subch0 VDD M1 48.834 150.12`` in ``VDD.voltage.csv``), which takes the
partition's whole current (44.4 mW) through the top's grid, while the
partition's own run reads 0.36%. The first run had VSS bumps from y = 50 to
350 um only, so the north strip's cells read 4.04% on VSS at (472.7,
395.3) um; the feed points now include the pads that reach over the die's
edges (bracketed figures: first run). The channels' cells remain at 3.0%:
each channel has one M5 strap pair, fed from the M6 straps over the
partitions, for cells up to 150 um from the strip. The limit is 2.5%.
