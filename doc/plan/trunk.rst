============
Clock trunk
============

The top's ``fclk`` enters at the north-east corner and reaches the twelve
regional gates over a trunk that our own script builds in the clock stage
(``flow/mcdp/trunk.tcl``, run by ``flow/mcdp/clock.tcl``). The tree builder
then builds only below the gates, on the ungated branch and on the four
``dclk<c>`` trees. Every site is derived from the placed design, so the
trunk follows the floorplan when the strip or the RTL change.

Trunk
=====

The trunk is a chain from the corner pin to a balance point and a balanced
tree from there to the gates:

- A buffer stands at the pin, because the port's driver in the constraints
  is a ``BUFx4``.
- The trunk runs down the east edge to the trunk row and west along it.
  The trunk row is the middle row of the band between the partitions' north
  edge and the register files' south edge.
- The balance point is the middle of the gates' span. The gates are split
  by x into halves and quarters, and each tap stands at the middle of its
  cluster's span on the trunk row.
- Each quarter tap drives its three gates (two partitions and one group)
  directly. Its height is the row that evens out its wire to the three gate
  clock pins, which puts it just above the partitions.
- Repeaters are spread evenly along every leg, at most 150 um apart.

All trunk cells are ``BUFx12f`` in SLVT, 12 on the current floorplan. The
gates are found as the clock gates on the ``fclk`` port's net, and the other
loads of that net form the ungated branch. The branch leaves the trunk
through a buffer of its own at the quarter tap nearest to its registers.
Tapped there rather than at the balance point, it needs about 160 ps less
delay in buffers, whose delay shrinks more from the slow to the fast corner
than that of the trees' wires. That took the top's skew at the fast corner
from 57 to 46 ps.

The trunk's nets have a non-default rule on M6 and M7: 0.16 um wide at
0.072 um spacing. The kit's width table allows only 0.032 um or 0.16 um and
more on these layers, and 0.072 um is its spacing for wide wires. Against
the default width the wide wires took the gates from about 500 ps to 300 ps
at the slow corner in our trials, and dropping the buffers beside the gates saved
another 18 ps. Trunk cells and nets are kept from the tree builder and the
repairs.

Trees below the gates
=====================

The tree builder builds the ungated branch first with a 15 ps skew bound,
then the twelve gated trees and the four ``dclk<c>`` trees with the
partition's 40 ps. Three steps then match the trees, each by delay
buffers, chosen one at a time so that the mean arrival at the slow corner
comes nearest its target:

- Each group tree spreads over about 50 ps, most of the top's 60 ps of skew.
  Its branches three levels below the gate are brought to the latest
  branch's mean. A tighter bound in the tree builder (25 or 30 ps) narrowed
  the trees too, but made them 30 to 55 ps later, which every other region
  must then follow.
- The top's registers behind each gate are brought to the mean of the
  latest gate, RB0, whose registers span most of the row. Behind a
  partition's gate these are the merge queue's registers, which the tree
  builder has already matched to the partition's insertion from its view.
  This is the matching of the group trees to the partitions that the plan
  asks for, done the other way round: RB0 is later than the partitions by
  25 to 40 ps, so the partitions' gates get the delay.
- The ungated branch is delayed to the same mean within 12 ps, so that
  every fclk sink of the top has one target and no branch runs early
  (Banksia-MCDP architecture, Revision after the first full pass). Its
  delay buffers stand below the root buffer of its tree, where one step is
  coarse: with 3 ps of tolerance no buffer came within it and the branch
  stayed 41 ps early (runs/039).
- Each ``dclk<c>`` tree brings its scheduler port registers about 30 ps
  after the latest register inside the partitions. Each partition's
  ``dclk`` pin gets delay buffers until the middle of its range inside
  meets the mean of the channel's top registers.

Measurements
============

``scripts/top_clock.tcl`` measures the trees at one corner and mode a
session, on the clock stage's layout and wire estimates, and fails where a
figure passes its limit. ``make check-clock-top`` runs it at the slow and fast
corners in both modes, and ``make check-clock-top-case`` sets the insertion
limit to 300 ps and must see exactly that figure fail. The registers inside
a partition are counted from its view: its pin's arrival plus the minimum and
maximum insertion of its Liberty tables. Insertion is the latest late
arrival, derates included. Skew is the spread of the late arrivals, or of
the early ones if that is wider. The gap between the late and the early
arrival at one pin is the derates' margin, which the timing checks hold.

The timer passes no edge through a clock gate whose test enable is held at
1, so in ``shift`` the script lifts the case on ``scan_en``. Every gate is
open in ``shift``, and the clock network is the same in both modes, so the
two modes read the same arrivals.

The figures below are from ``make clock-top`` and ``make check-clock-top``,
run in a build folder of their own on the placed top of the current RTL with
its scan chains stitched (north strip 66.15 um). The clock stage took 2
minutes on 4 threads and left 148,239 cells. The wires are placement
estimates.

=================================  ===========  ===========  ==================
Figure (ps)                        slow         fast         Limit
=================================  ===========  ===========  ==================
``fclk`` insertion                 604.7        407.2        650
``fclk`` skew, block               77.2         67.9         120
``fclk`` skew, top                 41.8         45.7         60
Gate spread                        1.6          1.3          30
Ungated branch                     562.9-570.1  365.3-376.6  530-580 (slow)
``dclk`` insertion, worst channel  371.6        250.2        650
``dclk`` skew, worst channel       32.0         27.2         60
=================================  ===========  ===========  ==================

Both modes read the same figures, and all pass. The ``dclk`` figures per
channel, from ``dclk0`` to ``dclk3``, are 304.9, 317.4, 350.8 and 371.6 ps of
insertion at the slow corner and 29.9 to 32.0 ps of skew.

Arrival of the rising edge at each gate's clock pin in ps, west to east.
The partitions' gates stand above their ``fclk`` pins and the groups' gates
at the groups' centres (the floorplan's sites; since build 17 of runs/038
the clock stage moves them, see Routed layout). The gate above ``u_subch2`` and those of WB0 and
``u_subch3`` share their tap with the ungated branch, which makes them
1 ps later.

=============  ==========  ===========  ==========  ===========
Gate of        Slow, late  Slow, early  Fast, late  Fast, early
=============  ==========  ===========  ==========  ===========
``u_subch0``   279.8       247.5        185.7       164.7
RB0            280.0       247.7        185.9       164.9
``u_subch1``   279.9       247.7        185.9       164.9
``u_subch2``   281.0       248.5        186.6       165.4
WB0            280.9       248.4        186.5       165.4
``u_subch3``   280.9       248.4        186.5       165.4
``u_subch4``   279.4       247.3        185.3       164.4
WB1            279.8       247.6        185.7       164.7
``u_subch5``   279.7       247.6        185.7       164.7
``u_subch6``   279.6       247.5        185.6       164.7
RB1            279.6       247.4        185.6       164.6
``u_subch7``   279.6       247.5        185.6       164.7
=============  ==========  ===========  ==========  ===========

Routed layout
=============

On the routed and extracted top the trunk's last legs, from each quarter
tap to its three gates, keep the default width: the gates of the
partitions stand on the partitions' north edges, where a wide wire found
no room, and on build 7 of runs/035 the global route led the leg to the
gates above ``u_subch2`` and ``u_subch3`` 508 um round over partition 2,
which made them 125 and 150 ps late. The route stage also keeps the clock
nets that reach no register on M6 and M7 (runs/036).

Since build 17 of runs/038 the clock stage moves each of the twelve gates
along its row, before the trunk is built, to the middle in x of its sinks'
box (a partition's clock pin counts at the pin), since the tree builder
roots each gate's tree there: group gate 0 had stood at x = 103 um with
registers from 11 to 611 um, and its tree's chain ran 160 um east before
its first branch. The gates then stand at x = 122 (``u_subch0``), 191
(``u_subch1``), 224 (``u_subch2``), 305 (RB0), 316 (``u_subch3``), 350 (WB0),
427 (``u_subch4``), 469 (``u_subch5``), 501 (RB1), 541 (WB1), 548
(``u_subch6``) and 578 um (``u_subch7``), on the same rows as before.

Arrival of the rising edge at each gate's clock pin in ps, west to east,
on layout 1 of runs/039 (commit 933c28c; ``make check-clock-top``, final
layout with its extracted wires, derates included). The ``shift`` mode
reads the same arrivals as ``func``.

=============  ==========  ===========  ==========  ===========
Gate of        Slow, late  Slow, early  Fast, late  Fast, early
=============  ==========  ===========  ==========  ===========
``u_subch0``   273.7       242.7        170.1       151.1
``u_subch1``   270.6       240.1        167.1       148.7
``u_subch2``   273.7       242.7        170.1       151.1
``u_subch3``   281.4       249.5        175.4       155.8
RB0            283.8       251.4        178.0       157.8
WB0            285.0       252.3        179.1       158.7
``u_subch4``   302.1       267.3        198.9       176.1
``u_subch5``   301.1       266.5        197.9       175.3
RB1            292.3       258.9        189.1       167.8
``u_subch6``   295.7       261.6        193.5       171.4
WB1            288.8       255.8        186.6       165.5
``u_subch7``   295.4       261.4        193.2       171.1
=============  ==========  ===========  ==========  ===========

The gates spread over 31.5 ps at the slow corner and 31.7 ps at the fast
one, against 30 ps (15.7 ps on build 17): ``u_subch4`` and ``u_subch5``
are the latest. With every top sink built to one target, the other figures
meet their limits at both corners and in both modes: ``fclk`` insertion
644.1 ps at the slow corner and 423.4 ps at the fast one (limit 650),
skew 60.3 and 59.7 ps block-wide (120) and 59.6 and 59.7 ps within the
top (60), ``dclk`` skew 47.0 ps (60). The ungated branch's registers
arrive at 610.4 to 643.6 ps at the slow corner, the latest of the top's
sinks, and the AHB-Lite ports, whose budgets count from a port register's
early arrival (528.2 ps at ``g_read_bus[1].u_read_bus.pair_data[465]``),
then miss by up to 67.8 ps in the flow's timing (runs/039).

Enable path
===========

A gate's enable is launched by its last enable register at the ungated
branch's arrival and captured at the gate's clock pin one period later.
The registers stand in two halves near x = 200 and 600 um. At the slow
corner on layout 1 of runs/039, for ``u_subch4``'s gate:

==============================================  ==========
Item                                            ps
==============================================  ==========
Capture: gate's clock pin, early, plus period   933.8
Clock uncertainty                               -20.0
Reconvergence pessimism                         +20.8
The gate's setup time (``ICGx1``)               -71.1
Launch: enable register's clock pin             -621.2
Left for clock to output, logic and wire        242.3
Used (62.6 ps clock to output, 159.7 ps path)   222.2
Slack                                           +20.1
==============================================  ==========

The flow's extracted timing at the slow corner (one corner in the
session) gives these slacks at the twelve gates' enables:

=============  ========  =============  ========
Gate of        ps        Gate of        ps
=============  ========  =============  ========
``u_subch0``   +30.7     ``u_subch4``   +20.1
``u_subch1``   +16.0     ``u_subch5``   +20.0
``u_subch2``   +79.4     ``u_subch6``   +30.0
``u_subch3``   +48.5     ``u_subch7``   +21.6
RB0            -18.6     WB1            +37.6
WB0            +31.9     RB1            +9.5
=============  ========  =============  ========

RB0's enable misses by 18.6 ps; the sign-off's timing has not judged this
layout.

Open points
===========

- The figures of the Measurements section rest on placement estimates;
  those of the routed layout are above. The delay buffers that match the
  trees are chosen on estimated wires and are not chosen again on the
  routed ones. On build 17 the region of ``u_subch4``'s gate was not
  matched at all (565.1 ps against the target of 613.3 ps): no delay buffer
  at the gate's output came within the tolerance (runs/038).
- ``fclk`` setup fails after the trees and their repair, by 148 ps at the
  slow corner over about 3,200 endpoints, against 104 ps and 294 endpoints
  with ideal clocks after placement. A third of them are the mesh ports'
  ``rsp_ready`` inputs into the reorder banks. Their input delays count from
  the mean arrival (577 ps), but setup takes the capturing register's early
  arrival, 506 ps for a register whose late arrival is 581 ps. At this
  insertion the derates and early slews open about 75 ps between the two. Most of the rest
  run within and between the reorder banks and from partitions 0 and 4 into
  the read buses. The reset paths from ``fclk_rst_n`` miss their 666.6 ps
  bound by up to 94 ps, which no clock changes. Hold is met at both corners
  after 10,100 hold buffers.
