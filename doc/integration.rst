==============================
Banksia-MCDP integration notes
==============================

The block (``mcdp``) is the DDR5 subchannel splitter and data path of a
memory controller, in ASAP7. It serves four RDIMM channels, eight subchannels
in all, each through a hardened partition (``mcdp_subch``, placed as
``u_subch0`` to ``u_subch7``) with its DFI pins on the south edge. The two
mesh ports and AHB-Lite come in on the north edge and the scheduler ports on
the west edge. The chip places three copies. Each copy is one hard macro with
its own supply mesh on M8 and M9, and every copy is identical, so one set of
views serves all three.

The block is **not signed off**. The partition's whole sign-off run on this
state passed. The top's whole run of layout 10, delivered here, passed 25
checks, slack, clocks' items, electrical, drc, lvs and gatesim among them,
with ir, goals and mutants open (Sign-off below). What the chip can rely
on, and what is still open, is listed here with the run that gave each
figure.

Unless another source is named, the figures come from ``make views`` on the
final databases of layout 10 (runs/048, commit 032b16e), the top's layout of
this state, and of the partition built on the same RTL (commit 530a660).
Its RTL carries the reset scheme of runs/040, the 72 credits per subchannel
of runs/041 and the interface repairs of runs/044 and runs/046, among them
a request crossing with a place for each credit. The outline, the pins and
the chains follow from the floorplan and scan scripts, and will move when
those change. The views are then built again by ``make views`` and the
figures read from them as described below.

Outline and placement
=====================

``flow/mcdp/floorplan.tcl`` derives the outline from the partition's
abstract and the synthesized netlist. The core is as wide as the row of
eight partitions and seven 3.024 um channels. Its height is the 2.16 um
south strip, the partition's height and the north strip. The north strip is
100.44 um, the register files' 33.6 um and a band of 240 rows below them,
which is the only height tried whose global route left no edge short of
tracks. The revised plan's outline of 266,000 um2 at 2.4:1 did not route, so
the block is 1.99:1 (runs/039). Layouts 6 to 10 and their partition keep
this outline and these pins (runs/046, runs/047). Soft blockages over the
channels between partitions keep all cells but buffers out of them. The die adds 0.432 um at the sides and
1.08 um at the bottom and top (Banksia-MCDP plan, Top floorplan).

=========================  ===========================  ======================
Item                       Layout 10                    Source
=========================  ===========================  ======================
Block outline              792.720 x 398.520 um         ``mcdp.lef``
                           (315,913 um2, 1.99:1)
Core box                   (0.432, 1.08) to             README, runs/039
                           (792.288, 397.44) um
Partition outline          96.336 x 293.760 um          ``mcdp_subch.lef``
Partition core box         (0.432, 1.08) to             README, runs/039
                           (95.904, 292.68) um
=========================  ===========================  ======================

The block has no halo of its own. Its pins lie on the die edge, 0.4 um deep,
and are reached from outside on their own layer. The edges named below are
those of the block placed upright (R0).

Pins
====

The pin places are set by the floorplan script from the design's data flow:
the mesh pins of each port over its two banks, AHB-Lite and scan at the
centre of the north edge, the scheduler pins on the west edge within the
north strip, and each DFI pin straight under the partition pin of the same
name (Banksia-MCDP plan, Top floorplan). ``scripts/lef_pins.py`` reads them
back from the abstract into ``build/mcdp/views/mcdp_pins.txt``, from which
this table is taken. Spans are along the edge, in um from the die's origin.

=========  =====================================  ======  ========  ====================
Edge       Interface                              Layers  Pins      Span (um)
=========  =====================================  ======  ========  ====================
North      ``mesh0_``                             M5, M7  1,082     x 0.6 to 384.4
North      ``ahb_``                               M5, M7  86        x 384.5 to 404.4
North      ``fclk_rst_n``, ``scan_en``,           M5, M7  18        x 404.3 to 408.3
           ``scan_in[7:0]``, ``scan_out[7:0]``
North      ``mesh1_``                             M5, M7  1,082     x 408.5 to 789.5
North      ``fclk``                               M7      1         x 791.0
South      ``dfi<s>_``, under partition s         M3, M5  8 x 642   x 1.0 to 791.9
South      ``dclk<c>``, ``dclk<c>_rst_n``,        M5      4 x 4     in the channel
           ``scan_in[8+c]``, ``scan_out[8+c]``                      between partitions
                                                                    2c and 2c+1
West       ``sch0_`` to ``sch7_``, 55 each,       M4      440       y 297.1 to 397.3
           upwards from ``sch0_``
East       none
=========  =====================================  ======  ========  ====================

Pins keep one free track between them and clear the supply straps of their
layer (Banksia-MCDP plan, Top floorplan). The abstract holds 7,861 signal
pins and the two supply pins.

The clock and reset pins, at their centres:

=================  ======  ======  ==================
Pin                Edge    Layer   x, y (um)
=================  ======  ======  ==================
``fclk``           north   M7      790.992, 398.320
``fclk_rst_n``     north   M5      404.316, 398.320
``scan_en``        north   M7      404.560, 398.320
``dclk0``          south   M5      98.700, 0.200
``dclk0_rst_n``    south   M5      97.980, 0.200
``dclk1``          south   M5      297.372, 0.200
``dclk1_rst_n``    south   M5      296.604, 0.200
``dclk2``          south   M5      496.188, 0.200
``dclk2_rst_n``    south   M5      495.468, 0.200
``dclk3``          south   M5      694.812, 0.200
``dclk3_rst_n``    south   M5      694.044, 0.200
=================  ======  ======  ==================

Blockages and layers
====================

The block uses every metal layer of the kit over its whole outline. M1 to
M7 carry its cells and wires (the partitions use M1 to M5, the top up to
M7), and M8 and M9 its supply mesh, which covers the die. No layer is left free
for chip wiring over the block. Only the kit's Pad layer above M9 is
unused, and the chip reaches the supply straps from there (Power below).

The abstract (``mcdp.lef``) keeps each layer's shapes within 5 um of the
edges, where the chip's router must find the pins and the space beside
them, and closes every layer, M1 to M9 and the threshold implants, inside
that band. Nothing of the chip may be placed or routed over the block.

The partition's abstract (``mcdp_subch.lef``) is read only to rebuild the
top. It closes M1 to M5 and the threshold implants over the whole die but
for the pins, so that the top routes only above M5 over a partition. Its
north edge has 625 pins on M3 and 624 on M5, the M5 pins 1.2 um deep so
that about 18 of the top's M6 tracks cross each, and its south edge has 323
pins on each of M3 and M5, 0.4 um deep.

Clocks
======

=================  =========  ============================  =======================================
Clock              Period     Pin                           Feeds
=================  =========  ============================  =======================================
``fclk``           666.6 ps   north-east corner, M7         the top and the ``fclk`` side of every
                                                            partition, through twelve regional gates
``dclk0`` to       1428.5 ps  south edge, in the channel    partitions 2c and 2c+1 and the channel's
``dclk3``                     between partitions 2c and     scheduler port registers
                              2c+1, M5
Scan clock         10 ns      the same five pins in shift   every scanned register
=================  =========  ============================  =======================================

The five clocks are asynchronous to each other. Every crossing between
``fclk`` and a ``dclk`` lies inside a partition, apart from the reset
synchronizers (Banksia-MCDP plan, Clocks). The chip needs no timing between
them.

A ``dclk<c>`` needs no least rate while requests are outstanding, because a
subchannel's request crossing has a place for each of its 72 credits
(Banksia-MCDP interface, Clocks, resets and scan). A slower ``dclk<c>``
lowers the rate of its two subchannels.

Inside the block ``fclk`` runs on a trunk from the corner pin to the twelve
regional gates and on trees below them. The insertion that the chip's timer
reads is in the Liberty views as the clock tree path of each clock pin. The
port budgets count from the mean arrival of each clock at the block's own
registers, and ``mcdp_clock_arrival.txt`` gives that mean. The chip's
registers at the other end of a port must be clocked at that arrival, or the
difference comes out of the outside share of the port's budget. The Liberty
views count from the block's clock pins, so their port checks and delays
hold the insertion. At SS, for example, ``mesh0_req_valid`` must hold for
503 ps after the edge at the ``fclk`` pin, and ``mesh0_rsp_data[5]``
changes up to 792 ps after it, at the smallest slew and load of their
tables (layout 10).

=========  ======  ==================  ===============  ===========
Clock      Corner  Clock tree path     Mean arrival at  Reference
                   (ps, rising, at     registers (ps)   register
                   0 slew)
=========  ======  ==================  ===============  ===========
``fclk``   SS      552.8 to 644.8      595.0            reorder bank 0
``fclk``   TT      423.7 to 487.4      452.6            reorder bank 0
``fclk``   FF      351.2 to 404.8      376.5            reorder bank 0
``dclk0``  SS      239.3 to 286.6      252.0            scheduler
                                                        port 0
``dclk3``  SS      359.5 to 413.7      388.9            scheduler
                                                        port 7
=========  ======  ==================  ===============  ===========

The mean arrival covers the top's registers, since the partitions are timed
by their views at the top. The reference register of each clock is named in
the constraint views. The ``dclk1`` and ``dclk2`` figures at every corner
are in ``mcdp_clock_arrival.txt`` and the Liberty views.

Every ``fclk`` sink of the top is built to one target, the ungated branch
included, which has no early window of its own. The clock stage brings
every region's mean arrival to that of the latest region. On layouts 9
and 10 this was partition 7's region at 605.3 ps, against 644.0 ps on
layouts 7 and 8, 652.0 ps on layout 6 and 588.9 ps on layout 4 (runs/046,
runs/047). From the clock stage's estimates to the extracted routes the
trunk and the regions' trees grew more than the ungated branch's, so the
ungated registers arrive up to 67 ps ahead of the latest regions at SS
(runs/048).

The top's clock check (``make check-clock-top``) on layout 10 (runs/048)
reads the same in ``func`` and ``shift``. At SS, with derates, ``fclk``
insertion is 687.0 ps against 650 ps, and skew 88.6 ps block-wide against
120 ps and 85.6 ps in the top against 60 ps. The ungated branch's
registers arrive at 619.5 to 650.5 ps. ``dclk`` reaches 433.9 ps of
insertion (``dclk3``) and 55.9 ps of skew, against 650 ps and 60 ps. The
twelve gates arrive within 20.7 ps of each other, against 30 ps. At FF
every figure meets its limit. The check measures neither the typical
corner nor clock slew.

================================  ==========  ==========  ===========
Figure (clock check, layout 10)   SS (ps)     FF (ps)     Limit (ps)
================================  ==========  ==========  ===========
``fclk`` insertion                687.0       429.5       650
``fclk`` skew, block              88.6        48.0        120
``fclk`` skew, top                85.6        47.3        60
Spread of the twelve gates        20.7        12.3        30
``dclk`` insertion (``dclk3``)    433.9       308.7       650
``dclk`` skew                     55.9        46.8        60
================================  ==========  ==========  ===========

The clock stage moves each gate's enable logic, its last enable registers
and the reset synchronizer beside the gate included, next to the gate
before the trees are built (runs/047). On layout 6 the enables of
subchannel gate 7 and group gate 0 had missed setup by 102.6 and 83.2 ps
over 200 um of buffers; no gate's enable has missed since layout 8.

Resets
======

Each clock domain has a reset input, low active, asserted asynchronously
and released synchronously inside the block. All five clocks must run while
a reset is applied, and no port accepts a transfer while the logic behind it
is in reset.

A reset input reaches nothing but synchronizers of two flip-flops, which it
clears asynchronously and whose second flip-flop drives the logic
(runs/040):

- ``fclk_rst_n`` clears the block synchronizer, the twelve synchronizers
  that hold the regional gates open, one beside each gate, and, through an
  AND with ``dclk<c>_rst_n``, the four channel synchronizers.
- ``dclk<c>_rst_n`` clears its channel synchronizer and the channel's
  synchronizer in ``fclk``.

The figures below are those of the Banksia-MCDP interface (Resets) at
commit 29fdba6, whose RTL layouts 7 and 8 keep. The sign-off's crossings
check passed this scheme at the partition, in its whole run on this state,
and at the top, in its whole run on layout 7 (Sign-off below). The
chip must take these figures from the interface of the delivered commit.

Edges are counted for each clock from the fall of the reset input, edge 1
being the clock's first rising edge after the fall. Each output holds its
reset value from the edge that loads it, so a register that samples it is
sure of that value from the next edge on.

=============================  ===============================================  ====================  ====================
Reset                          Outputs                                          Loaded by             Sampled from
=============================  ===============================================  ====================  ====================
``fclk_rst_n``                 ``mesh<p>_req_ready`` 0, ``mesh<p>_rsp_valid``   ``fclk`` edge 2       ``fclk`` edge 3
                               0, ``ahb_hreadyout`` 1 with an OKAY response
                               (transfers ignored)
``fclk_rst_n`` or              ``sch<s>_ntc_valid`` 0, ``sch<s>_rd_permit`` 0   ``dclk<c>`` edge 2    ``dclk<c>`` edge 3
``dclk<c>_rst_n``              and ``sch<s>_flush_req`` 1, for s = 2c and 2c+1
``fclk_rst_n`` or              ``dfi<s>_wrdata_en`` 0, for s = 2c and 2c+1      ``dclk<c>`` edge 3    ``dclk<c>`` edge 4
``dclk<c>_rst_n``
``dclk<c>_rst_n``              ``mesh<p>_req_ready`` 0 on both ports            ``fclk`` edge 11      ``fclk`` edge 12
=============================  ===============================================  ====================  ====================

The values hold until the release figures below. Each minimum length holds
the input low across two edges of every clock whose synchronizers it
clears, and each worst case allows one edge for metastability at every
synchronizer on its path.

=============================  ===========================================
Item                           Figure
=============================  ===========================================
``fclk_rst_n`` low             at least 2 ``dclk`` periods (2.86 ns), or
                               4.3 ``fclk`` periods
``dclk<c>_rst_n`` low          at least 3 ``dclk<c>`` periods (4.29 ns),
                               or 6.4 ``fclk`` periods
First AHB-Lite transfer        address phase at the fourth ``fclk`` edge
                               after ``fclk_rst_n`` rises
``req_ready`` after            at most 11 ``fclk`` and 7 ``dclk`` cycles
``fclk_rst_n`` rises           (17.34 ns)
Cleanup after a channel        ``ERR.cleanup_done`` at most 27 ``fclk``
reset                          cycles (18.0 ns) after ``dclk<c>_rst_n``
                               falls
``req_ready`` after            at most 15.72 ns
``dclk<c>_rst_n`` rises
=============================  ===========================================

``fclk_rst_n`` resets the whole block, the partitions on both sides
included. ``dclk<c>_rst_n`` resets partitions 2c and 2c+1 and the channel's
scheduler port registers, and the top cleans up those subchannels while the
others keep working (Banksia-MCDP interface, Effect of each reset).

Modes and scan
==============

The block has two modes, with one constraint file each:

- ``func``: the functional clocks on the five clock pins and ``scan_en``
  at 0.
- ``shift``: the 10 ns scan clock on all five clock pins, ``scan_en`` at 1
  and every reset input held at 1.

To enter shift, the tester holds the resets released and raises
``scan_en``, which selects the scan path in every register and opens the
twelve regional gates through their test enables, so that every register
sees the scan clock. There is no capture mode of its own. Capture runs with
``scan_en`` at 0, under the ``func`` constraints. The chip must hold
``scan_en`` at 0 in functional operation.

The top has twelve chains. Chains 0 to 7 shift on ``fclk`` through one
segment of the top's registers and then partition s's ``fclk`` chain.
Chains 8 to 11 shift on ``dclk<c>`` through the channel's scheduler port
registers and then the ``dclk`` chains of partitions 2c and 2c+1. Each chain
stays in one clock domain, and every scan flop inverts in shift, so a
segment of odd length ends on an inverter and every chain passes its data
through uninverted. The lengths come from the chains as stitched
(``mcdp_scan_chains.txt``).

=======  ===========  ========  ========  ==========  ======
Chain    Clock        In        Out       Top flops   Length
=======  ===========  ========  ========  ==========  ======
0        ``fclk``     north     north     2,444       11,226
1        ``fclk``     north     north     3,087       11,869
2        ``fclk``     north     north     2,498       11,280
3        ``fclk``     north     north     2,628       11,410
4        ``fclk``     north     north     3,452       12,234
5        ``fclk``     north     north     2,887       11,669
6        ``fclk``     north     north     3,648       12,430
7        ``fclk``     north     north     2,482       11,264
8 to 11  ``dclk<c>``  south     south     110         32,896
=======  ===========  ========  ========  ==========  ======

A partition's ``fclk`` chain holds 8,782 flops and its ``dclk`` chain
16,393, as the partition's own scan check counts them (runs/046). Its scan
shift passed both chains on the partition's final netlist. The top's scan
shift simulation (``make check-scan-top``), run on layout 10's final
netlists (runs/048), passed all twelve chains with 256 bits compared on
each.

Port budgets
============

Each port's outside delay counts from the mean clock arrival of its clock at
the block's registers (Clocks above), for the maximum and the minimum alike.
The budgets are the specification's (Banksia-MCDP requirements, Targets).
What is left inside is the period less the outside delay and the setup
uncertainty.

==================  =============  ============  ============  ===========
Ports               Clock          Outside,      Outside,      Inside
                                   max (ps)      min (ps)      (ps)
==================  =============  ============  ============  ===========
``mesh0_``,         ``fclk``       267           0             379.6
``mesh1_``
``ahb_``            ``fclk``       367           0             279.6
``sch<s>_``         ``dclk<s/2>``  714           0             674.5
``dfi<s>_``         ``dclk<s/2>``  643           0             745.5
``scan_in``,        chain's clock  133           0             setup not
``scan_out``,                                                  timed
``func``
``scan_in``,        chain's clock  3000          0             6,980 or
``scan_out``,                                                  6,960
``shift``
==================  =============  ============  ============  ===========

The budgets assume outside the block:

- every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
  5 fF,
- the chip's register at the other end is clocked at the block's mean
  arrival,
- an input may change at the mean clock edge (a minimum of 0), because the
  block holds its inputs on its own side, and an output changes no earlier
  than that edge, so a capturing register outside needs its hold from its
  own wire,
- the outside share carries the chip's own margins, since the block's side
  is timed with 20 ps of setup uncertainty on ``fclk`` and 40 ps on
  ``dclk``, 8 ps of hold uncertainty and 5% on-chip variation on cells and
  wires.

In ``func`` the scan ports carry no data. The block removes their setup
checks within each chain's clock, because ``scan_en`` is held at 0 and no
register samples a scan input, and keeps their hold checks. The reset inputs
have no outside delay. Each is bounded from its pin toward every
synchronizer that it clears by one period of that synchronizer's clock,
with its hold check removed. ``fclk_rst_n`` has 666.6 ps toward the
``fclk`` registers and 1428.5 ps toward the ``dclk`` clocks, because it also
clears the channel synchronizers. Each ``dclk<c>_rst_n`` has 1428.5 ps
toward ``dclk<c>`` and 666.6 ps toward ``fclk``, where it clears the
channel's synchronizer in ``fclk``. The reasons for both exceptions are in
the Banksia-MCDP plan (Constraints) and beside them in the constraint
files.

Power
=====

The supply pins are the M9 straps of the block's mesh. The chip feeds them
from above, through the Pad layer, at points like those that the IR drop
figures assume.

=========================  =============================================  ==========================
Item                       Figure                                         Source
=========================  =============================================  ==========================
Supply pins                ``VDD`` and ``VSS``, 132 M9 straps each,       ``mcdp_pins.txt``,
                           2.0 um wide at a 6.0 um pitch, the first       ``mcdp.lef``
                           ``VSS`` centred at x = 2.432 um and the first
                           ``VDD`` at 5.432 um, from y = 1.071 to
                           397.449 um
Grid, top layers           M8 and M9 mesh of 2.0 um straps at 6.0 um,     ``flow/mcdp/pdn.tcl``
                           with M7 pairs of 0.544 um at 19.98 um and M6
                           pairs of 0.288 um at 10.8 um down to the
                           partitions' M5 straps
Feed points assumed        a bump every 50 um on each rail, ``VSS``       ``signoff/mcdp.toml``,
                           offset by 25 um in both directions, each a     ``scripts/bumps.py``
                           16 um pad that feeds every M9 strap of its
                           rail under it at four points 4 um apart. On
                           the 398.52 um die the ``VDD`` points span
                           x = 23.4 to 779.4 um and y = 19 to 381 um,
                           and the ``VSS`` points x = 2.4 to 752.4 um
                           and y = 2 to 394 um.
Power at the workload,     776 mW for the block, each partition at its    power check on layout 6
top                        own run's 44.53 mW                             (``--only power,ir,levels``)
Power at the workload,     44.53 mW for each partition                    power check of the
partition                                                                 partition's whole run
                                                                          on this state
Static drop, top           8.16% on ``VDD`` (57.1 mV) and 8.30% on        ir check on layout 6
                           ``VSS`` (58.1 mV) at the partitions' nodes;    (``--only
                           against 2.5%                                   power,ir,levels``)
Static drop, top, without  2.60% on ``VDD`` (18.2 mV) and 2.71% on        ir check on layout 6
the partitions' currents   ``VSS`` (19.0 mV) at the top's own cells by    (``--only
                           the north edge, the register files 1.69% and   routing,ir``)
                           2.23%
Static drop, partition     0.34% on ``VDD`` and 0.39% on ``VSS``,         ir check of the
                           against 0.5%                                   partition's whole run
                                                                          on this state
=========================  =============================================  ==========================

The specification shares 3% per rail as 2.5% at the top and 0.5% in a
partition (Banksia-MCDP design review, DR-16). The partition meets its
share on this state, fed at its M5 supply pins. The top misses its share
on layout 6. Its ir check reads 8.16% on ``VDD`` and 8.30% on ``VSS`` at
the partitions' centres, where the drop map puts each partition's whole
current on one node (8.14% and 8.28% on layout 4, runs/039). A first run
that did not find the partition's sign-off run left the partitions without
current; the top's own cells then read 2.60% on ``VDD`` at a hold buffer
near (424.2, 395.0) um and 2.71% on ``VSS`` at a clock buffer near
(472.9, 394.7) um, both by the north edge. The top's own cells were not
read separately in the run with the partitions' currents. The present limits no
longer add 2 mW to each register file's Liberty power, while the plan
counts 2 mW for a file (Banksia-MCDP plan, Power). The feed points include
the bumps whose pads reach over the die's edges. Feed points further apart than
these would raise the drop.

Views
=====

``make views`` builds every view below into ``build/mcdp/views`` and
``build/mcdp_subch/views`` from the final databases of the flow, the top's
ECO stage included, and rebuilds any stage that is out of date first. On
layout 6's databases it ran in 165 s at two threads, each session under
3.4 GB, and rebuilt no stage. The partition's timing views and abstract
were already built by its flow, so that run wrote only the partition's
hand-off files and the top's views. Nothing it builds is committed.

==============================  ==========================================================
File (the partition's are       Content and use
``mcdp_subch*``)
==============================  ==========================================================
``mcdp.gds``                    Merged layout, top cell ``mcdp``, with the partition's
                                own layout and the kit's cells. The register files
                                (``fakeregfile_64x64`` and ``fakeregfile_128x64``) are
                                empty cells, since the kit has no layout for them. Their
                                footprint is that of the kit's LEF.
``mcdp.lef``                    Abstract for placement and routing: outline, pins and
                                obstructions (Blockages and layers above).
``mcdp_slow.lib``,              Timing view at SS, TT and FF, each written with only its
``mcdp_typ.lib``,               corner loaded, from the ``func`` constraints without the
``mcdp_fast.lib``               input driving cell, and with the final layout's
                                parasitics. No view is written for ``shift``.
``mcdp.v``                      Final netlist without fill, decap and tap cells, for
                                simulation and timing. ``u_subch0`` to ``u_subch7`` are
                                instances of ``mcdp_subch`` (``mcdp_subch.v``).
``mcdp_physical.v``             Final netlist with every cell and its ``VDD`` and
                                ``VSS`` connections, for LVS and power.
``mcdp_slow.spef``,             Parasitics of the final layout at each corner. The kit's
``mcdp_typ.spef``,              extraction rules hold one model, so the three are one
``mcdp_fast.spef``              extraction.
``mcdp_func.sdc``,              The committed constraints of each mode as the sign-off
``mcdp_shift.sdc``              reads them, with the register from which each clock's
                                port budgets count named in place of the sign-off's
                                procedure that finds it.
``mcdp_clock_arrival.txt``      Mean arrival of each clock at the registers, per corner.
``mcdp_scan_chains.txt``        Chains, ports, clocks and lengths through both levels.
``mcdp_pins.txt``               Outline, supply straps and pins by edge, layer and
                                interface, read from the abstract.
==============================  ==========================================================

The scan chain and pin tables are the top's only. The partition's folder
also holds the copies of its constraints from which its timing views were
written (``views_slow.sdc`` and the like).

Use:

- Place and route the chip with ``mcdp.lef`` and stream in ``mcdp.gds``.
  The register files' cells stay empty in the merged GDS, so DRC and LVS of
  the chip need them from wherever the chip takes its memories, or treat
  them as black boxes.
- Time the chip with the Liberty views. A view leaves out the block's
  exceptions that are given with ``-to``, which makes it tighter than the
  block. These are the removed setup checks to ``scan_out`` in ``func`` and
  the bounds of ``fclk_rst_n`` toward the ``dclk`` clocks and of each
  ``dclk<c>_rst_n`` toward its ``dclk<c>``, which the chip's constraints
  should set as the block's do. Each view's
  ``minimum_period`` arc covers the paths between the block's own
  registers. At SS it reads 770.9 ps on ``fclk`` against 666.6 ps, which is
  the 104.3 ps miss of the write bus into partitions 0 and 1 (runs/046),
  and at most 1318.7 ps on the ``dclk`` clocks (``dclk2``) against
  1428.5 ps.
- For timing through both levels, read ``mcdp.v`` with each corner's SPEF
  and each partition instance's netlist and SPEF (``read_spef -path
  u_subch<s>``), as ``make flat-timing`` does, with ``mcdp_func.sdc`` or
  ``mcdp_shift.sdc``. The register files have a typical view only, which
  the constraints derate by 10%.
- The constraint views read without the sign-off's own procedures. They are
  Tcl, with loops and one procedure, as the committed files are, and we have
  read them only in the layout tool's timer. Their reference registers are
  chosen with SS, TT and FF loaded, and the sign-off chooses them one corner
  at a time, so a budget may move by a fraction of a picosecond. In a
  comparison at commit 775d90d on build 19's final layouts, the views gave
  the worst setup and hold slacks of the committed files at SS and FF to
  within 0.2 ps (the partition's ``dclk`` hold at SS), and exactly for the
  top's ``fclk``, ``dclk0`` and ``dclk3``. The comparison was not repeated
  on layout 6.
- The partition's views serve a rebuild of the top or timing through both
  levels. Its constraints carry the budgets that the top derives for a
  partition's pins (Banksia-MCDP plan, Constraints). The outside delays are
  458 ps on the ``fclk`` inputs, 356.6 ps on the landing tag, 496.6 ps on
  the ``fclk`` outputs, 563 and 443 ps on the scheduler pins and 703 ps on
  DFI.

Sign-off
========

==============  =========================  ==============  ========================================
Level           Run                        Layout          Result
==============  =========================  ==============  ========================================
``mcdp_subch``  whole run on this state    the partition   SIGNOFF PASS with 27 checks, setup
                                           of this state   +11.2 ps, hold +8.4 ps, 44.53 mW,
                                           (runs.csv row   IR drop 0.34% and 0.39%, mutants 26
                                           072, commit     of 30 (control 18 of 20)
                                           530a660)
``mcdp_subch``  runs/038, commit 5653c84   build 15, at    SIGNOFF PASS with 27 checks, setup
                                           the outline     +5.1 ps, hold +9.4 ps, 44.04 mW
                                           of build 19
``mcdp``        whole run on layout 7      layout 7        22 checks passed, among them lvs, drc,
                (``--record -j 4``,        (runs/047,      electrical, parasitics, gatesim,
                pending list of commit     commit          crossings and equiv; slack failed on
                71dcf26)                   3c098d1)        one output port (-1.8 ps), setup
                                                           -51.2 ps and hold -1.5 ps open; ir,
                                                           mutants (24 of 30), clocks and goals
                                                           open; routing and levels passed;
                                                           SIGNOFF FAIL, 24 checks passed
``mcdp``        whole run on layout 10     layout 10       25 checks passed, among them slack
                (``--record -j 4``,        (runs/048 and   (setup +0.4 ps, hold +0.1 ps), clocks'
                commit c05744d)            runs/049)       items, lvs, drc, routing, gatesim and
                                                           equiv; clocks failed on two pending
                                                           rows with nothing left under them; ir,
                                                           goals and mutants (24 of 30, no extra
                                                           bench yet) open; SIGNOFF FAIL
``mcdp``        slack, electrical, lvs     layout 9        electrical, lvs and parasitics passed;
                and parasitics on layout   (runs/047,      setup -1.3 ps over 5 endpoints and
                9                          commit          hold at FF -3.4 ps on one
                                           e1892fb)
``mcdp``        runs/038, build of commit  build 17        SIGNOFF FAIL with 19 checks passed,
                c828e4c, pending list of                   slack, clocks and electrical failed,
                commit 9efebf4                             and mutants, crossings, routing, ir,
                                                           drc, lvs and goals open on the
                                                           pending list
==============  =========================  ==============  ========================================

The top's whole run on layout 7 began at 11:24 with the pending list of
commit 71dcf26. Lock, size, structure, design, placement, grid, crossings,
equiv, coverage, rtl, macros, power, electrical, parasitics, bench,
corners, gatesim, lvs, drc, exceptions, constrained and sdc passed. The
slack check failed on the output ports alone, at ``ahb_hresp`` by 1.8 ps,
which no pending row named; setup at SS (-51.2 ps over 32 endpoints) and
hold at FF (-1.5 ps over 2) stood open on their rows. Ir read 8.16% and
8.30% at the partitions' nodes, mutants 24 of 30, and the clocks check
port skew 38.3 ps against 33.3 ps and clock slew at TT 61.1 ps against
60 ps on 10 pins, all open on their rows. Routing and levels passed, goals
stood open on the workload rate (93.7 against 95) and the die area, and
the run recorded its figures (775.92 mW at the workload) and ended SIGNOFF
FAIL with 24 checks passed, at 15:25.

Layout 9 keeps layout 7's RTL, constraints, partition and register file
abstract, and adds the ECO stage's sizing and the channel blockages. Its
slack and electrical checks read setup at SS -1.3 ps over five endpoints
(``ahb_hwdata`` into the AHB-Lite slave's pin registers) and hold at FF
-3.4 ps on one (``ahb_haddr[10]`` into ``u_ahb.is_part_q``), and lvs and
parasitics passed on it (runs/047). Layout 10 is layout 9's routes through
the ECO stage with 3 ps of setup margin in its repair and padding and a 3%
cap (runs/048). Its slack check passed all 39 items, with setup +0.4 ps at
SS and hold +0.1 ps at FF, and its electrical check 13 of 13.

A first whole run of layout 10 was ended by the kernel for memory after 17
checks (runs/048). The second, on commit c05744d from 02:53 to 07:20 with
nothing heavy beside it for its first hour (runs/049), passed lock, size,
design, structure, grid, crossings, equiv, placement, rtl, bench (19 of
19), macros, coverage, power (769.81 mW), electrical, parasitics, slack
(39 of 39, setup +0.37 ps, hold +0.06 ps), corners, gatesim, drc, lvs,
exceptions, constrained, sdc, routing and levels. Every item of the clocks
check passed, clock slew at TT at 55.2 ps against 60 ps and the port
registers within 18.8 ps of their mean against 33.3 ps, and the check
failed only on its two pending rows, which had nothing left under them and
are removed. Ir read 8.16% and 8.30% as before, mutants 24 of 30 with the
configuration of that commit (no extra bench), and goals the rate and the
die area, all open on their rows; SIGNOFF FAIL with 25 checks passed. The
run recorded its figures in ``runs/signoff.csv``.

The top's earlier whole run, on build 17 of runs/038, failed on an older
floorplan and RTL (setup at SS -17.8 ps, hold at FF -10.6 ps, one pin's
slew and the clock slew at TT).

The partition of this state is 96.336 x 293.76 um at 64.6% utilization,
against 61 to 63% (``signoff/pending``). The flow reads ``fclk`` setup at SS
+6.8 ps, ``dclk`` +127.6 ps, hold at FF +8.7 ps on ``fclk`` and +10.8 ps on
``dclk``, and no router violation (runs/046). Its whole sign-off run on
this state, at three jobs, passed all 27 checks that apply in 99 minutes.
The mutants check caught 26 of 30 (86.7%, against at least 85%), with
survivors in the landing buffer's reserve, the reset block and the
tracker's held release. The run recorded its figures, so the record check
compared none. The utilization is the project's own measurement, which
the sign-off does not judge.

The flow's own checks on layout 10 read ``fclk`` setup at SS +0.2 ps,
``dclk`` +82.2 ps (``dclk3``), hold +17.6 ps at SS and +1.3 ps at FF, and
no router violation, with the constraints read again after extraction
(runs/049; +0.5, +24.3 and +3.0 ps when read before it, runs/048). The scan shift passes
through all twelve chains (Modes and scan above).

Open items and limits
=====================

The misses of both levels (``signoff/pending``):

- Static IR drop, as under Power.
- The clock trees on layout 10: ``fclk`` insertion 687.0 ps at SS against
  650 ps, and the top's skew 85.6 ps at SS against 60 ps; FF meets every
  limit (Clocks above). Balancing the trees again on the routes met both
  in trials, but left the port inputs 0.6 to 6.1 ps short of setup
  and up to 2.1 ps short of hold at sign-off (runs/049).
- Flat timing across the hierarchy on layout 10: ``fclk`` setup at SS
  -11.3 ps at ``ahb_hresp`` and ``dclk3`` hold at FF -4.0 ps on two
  ``sch7_call_tag`` inputs (runs/048).
- The outline: 315,913 um2 against 266,000 um2 and 1.99:1 against 2.3 to
  2.5:1 (runs/039). The top's utilization is 38.0% against 61 to 63% on
  layout 10 (runs/048).
- The partition's utilization is 64.6% against 61 to 63%, since its
  request crossing holds all 72 credits at the outline of runs/039
  (runs/046).
- The top's mutants check catches 27 of 30 against 26 (control 17 of 20)
  since the reset timing bench joined it as an extra bench; at a release,
  which counts ``mcdp_tb`` alone, it catches 24 of 30 (runs/049). The
  partition's whole run on this state caught 26 of 30, which meets its
  limit (Sign-off above).

The design's stated limits and the bench's figures against them:

- The workload gives ``rate_pct`` 92.3 to 94.6 over seeds 1 to 8 (mean
  93.5) against the goal of 95, with the reorder slots the limit (runs/048).
- The spacing rule limits a write-only stream on one port to 93% of the
  port (Banksia-MCDP plan, Throughput). The bench measures 84.2%, since the
  64 write slots leave some subchannels idle (runs/041).
- The 128 reorder slots hold a read-only stream on both ports near 73% of
  the DFI peak (Banksia-MCDP plan, Throughput). The bench measures 68.9%
  (runs/042, commit 8149f3e).
- Review finding V-1 is fixed in the RTL (runs/040). A write call that
  finds the partition's call crossing full is served, as the interface
  says. The run that shows it (``+test=late +chopped_writes=24``) stays
  outside the bench's twelve runs.

Figures that rest on the register files' typical-only view are estimates.
These are the top's timing at SS and FF, which takes the typical view with
a 10% derate, and the power and IR drop of build 17, which took each file
at 8.2 mW.
