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

The block is **not signed off**. The partition passed its whole sign-off run
and the top did not (Sign-off below). What the chip can rely on, and what is
still open, is listed here with the run that gave each figure.

Unless another source is named, the figures come from ``make views`` at
commit 775d90d on the final databases of build 19 (runs/038, commit 4153b35),
the layout of this state. The outline, the pins and the chains follow from
the floorplan and scan scripts, and will move when those change. The views
are then built again by ``make views`` and the figures read from them as
described below.

Outline and placement
=====================

``flow/mcdp/floorplan.tcl`` derives the outline from the partition's
abstract and the synthesized netlist. The core is as wide as the row of
eight partitions and seven 3.024 um channels. Its height is the 2.16 um
south strip, the partition's height and the north strip, which holds the
register files and the band of rows below them that routing needs. The die
adds 0.432 um at the sides and 1.08 um at the bottom and top (Banksia-MCDP
plan, Top floorplan).

=========================  ===========================  ======================
Item                       Build 19                     Source
=========================  ===========================  ======================
Block outline              792.720 x 405.000 um         ``mcdp.lef``
Core box                   (0.432, 1.08) to             README, runs/031
                           (792.288, 403.92) um
Partition outline          96.336 x 300.240 um          ``mcdp_subch.lef``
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
West       ``sch0_`` to ``sch7_``, 55 each,       M4      440       y 303.6 to 403.8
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
``fclk``           north   M7      790.992, 404.800
``fclk_rst_n``     north   M5      404.316, 404.800
``scan_en``        north   M7      404.560, 404.800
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

Inside the block ``fclk`` runs on a trunk from the corner pin to the twelve
regional gates and on trees below them. The insertion that the chip's timer
reads is in the Liberty views as the clock tree path of each clock pin. The
port budgets count from the mean arrival of each clock at the block's own
registers, and ``mcdp_clock_arrival.txt`` gives that mean. The chip's
registers at the other end of a port must be clocked at that arrival, or the
difference comes out of the outside share of the port's budget. The Liberty
views count from the block's clock pins, so their port checks and delays
hold the insertion. At SS, for example, ``mesh0_req_valid`` must hold for
506 ps after the edge at the ``fclk`` pin, and ``mesh0_rsp_data[5]``
changes 768 ps after it, at the smallest slew and load of their tables.

=========  ======  ==================  ===============  ===========
Clock      Corner  Clock tree path     Mean arrival at  Reference
                   (ps, at 0 slew)     registers (ps)   register
=========  ======  ==================  ===============  ===========
``fclk``   SS      528.2 to 652.4      614.0            read bus 0
``fclk``   TT      405.8 to 498.6      465.4            read bus 0
``fclk``   FF      337.1 to 418.0      385.9            read bus 0
``dclk0``  SS      262.6 to 287.9      280.4            scheduler
                                                        port 0
``dclk3``  SS      353.8 to 402.0      389.3            scheduler
                                                        port 7
=========  ======  ==================  ===============  ===========

The mean arrival covers the top's registers, since the partitions are timed
by their views at the top. The reference register of each clock is named in
the constraint views. The ``dclk1`` and ``dclk2`` figures at every corner
are in ``mcdp_clock_arrival.txt`` and the Liberty views.

The clock trees miss their own targets. The ``func`` reports of the top's
clock check (``make check-clock-top``), run on build 19 at commit 775d90d,
read ``fclk`` insertion 694.6 ps at SS with derates, against 650 ps, and skew
118.5 ps, against 120 ps block-wide and 60 ps in the top. The ungated
branch lies at 576.1 to 639.0 ps, against its window of 530 to 580 ps, and
``dclk`` reaches 422.8 ps of insertion and 61.1 ps of skew, against 650 ps
and 60 ps. The twelve gates arrive within 15.8 ps of each other (limit
30 ps). At FF the ``fclk`` insertion is 443.4 ps, with 80.1 ps of skew
(78.7 ps in the top), and ``dclk`` 304.7 ps with 47.5 ps. Build 17 read the
same to 0.1 ps (runs/038), since build 19 keeps its clock stage.

Resets
======

Each clock domain has a reset input, low active, asserted asynchronously
and released synchronously inside the block. All five clocks must run while
a reset is applied, and no port accepts a transfer while the logic behind it
is in reset.

The figures below are those that the Banksia-MCDP interface (Minimum lengths
and release) gives at commit 3eca07d, which the Banksia-MCDP plan (Resets)
names as the minimum lengths confirmed at the RTL freeze. The sign-off's
crossings check still refuses the reset synchronizers' combinational term
(``signoff/pending``), so the reset scheme may change, and the chip must
take these figures from the interface of the delivered commit.

=============================  ===========================================
Item                           Figure
=============================  ===========================================
``fclk_rst_n`` low             at least 2 ``dclk`` periods (2.86 ns)
``dclk<c>_rst_n`` low          at least 3 ``dclk<c>`` periods (4.29 ns)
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
0        ``fclk``     north     north     782         8,480
1        ``fclk``     north     north     3,942       11,640
2        ``fclk``     north     north     3,273       10,971
3        ``fclk``     north     north     2,900       10,598
4        ``fclk``     north     north     3,727       11,425
5        ``fclk``     north     north     3,502       11,200
6        ``fclk``     north     north     4,347       12,045
7        ``fclk``     north     north     595         8,293
8 to 11  ``dclk<c>``  south     south     110         32,644
=======  ===========  ========  ========  ==========  ======

A partition's ``fclk`` chain holds 7,698 flops and its ``dclk`` chain
16,267. The scan shift simulation passed all twelve chains on build 19's
final netlists (runs/038).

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
have no outside delay. Each is bounded from its pin by one period of the
clock that it is synchronized to, with its hold check removed.
``fclk_rst_n`` has 666.6 ps toward the ``fclk`` registers and 1428.5 ps
toward the ``dclk`` clocks, because it also clears the channel
synchronizers, and each ``dclk<c>_rst_n`` has 1428.5 ps. The reasons for
both exceptions are in the Banksia-MCDP plan (Constraints) and beside them
in the constraint files.

Power
=====

The supply pins are the M9 straps of the block's mesh. The chip feeds them
from above, through the Pad layer, at points like those that the IR drop
figures assume.

=========================  =============================================  ==========================
Item                       Figure                                         Source
=========================  =============================================  ==========================
Supply pins                ``VDD`` and ``VSS``, 132 M9 straps each,       ``mcdp_pins.txt``
                           2.0 um wide at a 6.0 um pitch, the first
                           ``VSS`` centred at x = 2.432 um and the first
                           ``VDD`` at 5.432 um, from y = 1.071 to
                           403.929 um
Grid, top layers           M8 and M9 mesh of 2.0 um straps at 6.0 um,     ``flow/mcdp/pdn.tcl``
                           with M7 pairs of 0.544 um at 19.98 um and M6
                           pairs of 0.288 um at 10.8 um down to the
                           partitions' M5 straps
Feed points assumed        a bump every 50 um on each rail, ``VSS``       ``signoff/mcdp.toml``,
                           offset by 25 um in both directions, each a     ``scripts/bumps.py``
                           16 um pad that feeds every M9 strap of its
                           rail under it at four points 4 um apart
Power at the workload      836.7 mW for the block, each partition at      runs/signoff.csv, whole
                           44.04 mW and each register file at its         run of build 17
                           Liberty's 8.2 mW                               (runs/038)
Static drop, top           6.74% on ``VDD`` (47.2 mV) and 6.47% on        whole run of build 17
                           ``VSS`` (45.3 mV), against 2.0%                (runs/038)
Static drop, partition     0.32%, against 1.0%                            runs/014
=========================  =============================================  ==========================

The specification shares 3% per rail between the levels. The top's figure
misses its share. Its worst point is the centre of partition 0, where the
sign-off's drop map puts each partition's whole current on one node, and
the top's own cells read at worst 4.46% on ``VDD`` and 4.81% on ``VSS`` in
a run that counted no partition power (build 9, runs/036). Feed points
further apart than these would raise the drop.

Views
=====

``make views`` builds every view below into ``build/mcdp/views`` and
``build/mcdp_subch/views`` from the final databases of the flow, the top's
ECO stage included, and rebuilds any stage that is out of date first. On
build 19's databases, with no view built yet, it ran in 126 s, two sessions
of two threads at a time, each session under 3.5 GB. A second call rebuilt
nothing. Nothing it builds is committed.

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
                                helper that finds it.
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
  the bound of ``fclk_rst_n`` toward the ``dclk`` clocks, which the chip's
  constraints should set as the block's do. Each view's
  ``minimum_period`` arc shows the block's setup miss (686.7 ps on ``fclk``
  and 1454.1 ps on ``dclk3`` at SS, against 666.6 ps and 1428.5 ps).
- For timing through both levels, read ``mcdp.v`` with each corner's SPEF
  and each partition instance's netlist and SPEF (``read_spef -path
  u_subch<s>``), as ``make flat-timing`` does, with ``mcdp_func.sdc`` or
  ``mcdp_shift.sdc``. The register files have a typical view only, which
  the constraints derate by 10%.
- The constraint views need no helper of the sign-off. They are Tcl, with
  loops and one procedure, as the committed files are, and we have read
  them only in the layout tool's timer. Their reference registers are
  chosen with SS, TT and FF loaded, and the sign-off chooses them one corner
  at a time, so a budget may move by a fraction of a picosecond. In a
  comparison at commit 775d90d on build 19's final layouts, the views gave
  the worst setup and hold slacks of the committed files at SS and FF to
  within 0.2 ps (the partition's ``dclk`` hold at SS), and exactly for the
  top's ``fclk``, ``dclk0`` and ``dclk3``.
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
``mcdp_subch``  runs/038, commit 5653c84   build 15, the   SIGNOFF PASS with 27 checks, setup
                                           partition of    +5.1 ps, hold +9.4 ps, 44.04 mW
                                           build 19
``mcdp``        runs/038, build of commit  build 17        SIGNOFF FAIL with 19 checks passed,
                c828e4c, pending list of                   slack, clocks and electrical failed,
                commit 9efebf4                             and mutants, crossings, routing, ir,
                                                           drc, lvs and goals open on the
                                                           pending list
==============  =========================  ==============  ========================================

The top's run passed lock, size, structure, design, placement, equiv, grid,
bench, coverage, power, macros, parasitics, corners, rtl, gatesim,
exceptions, constrained, sdc and levels. It failed setup at SS by 17.8 ps
over 121 endpoints, hold at FF by 10.6 ps over 97 endpoints, one pin's slew
(0.359 ns against 0.32 ns) and the clock slew at TT (61.1 ps against 60 ps
on 8 pins). Each miss now stands in ``signoff/pending``, and its figures are
in runs/signoff.csv and README.

Build 19 is build 17 with a buffer on that slew pin (ECO stage, commit
4153b35). The sign-off has not judged it. The flow's own checks on it read
``fclk`` setup at SS -21.1 ps over 30 endpoints, ``dclk3`` -25.6 ps, hold
at FF +4.9 ps and 5,885 router violations, and its equivalence with the RTL,
the scan shift through all twelve chains and the flow gate pass (runs/038).

Open items and limits
=====================

The misses of the top's sign-off (``signoff/pending``):

- Setup at SS and hold at FF, as above. The setup misses are mostly the
  AHB-Lite ports into and out of the ungated branch, whose registers lie
  about 55 ps before the mean arrival.
- The port registers' clock arrival lies up to 42.7 ps from its mean at
  SS, against 33.3 ps (111 of 2,460 port registers).
- Routing leaves 5,885 violations on build 19, at the 128x64 register
  files' pins and the partitions' north edges, which the sign-off reads as
  398 LVS shorts and spacing markers (build 17). The SPEF views were
  extracted with these faults allowed.
- Static IR drop, as under Power.
- ``fclk_rst_n`` reaches the regional gates' enables and the partitions'
  reset pins through the reset synchronizers' combinational term, which the
  crossings check refuses.
- The clock targets, as under Clocks, and the top's utilization of 37.4%
  against 62% (build 17). Routing sets the north strip, so the outline is
  1.96:1 instead of about 2.4:1 (runs/031).
- 25 of 30 mutants caught at the top, against 26.

The design's stated limits and the bench's figures against them:

- The workload gives ``rate_pct`` 84.9 against the goal of 95 (bench,
  commit fb1daaa).
- A write-only stream on one port is limited by the spacing rule to about
  93% of the port (Banksia-MCDP plan, Throughput). The bench measures 84.2%
  (commit fb1daaa).
- A read-only stream on one port was planned at most 78% of the port by the
  read cap of 16 (Banksia-MCDP plan, Throughput). The cap is now 32
  (Banksia-MCDP plan, Top level), so the port's 128 reorder slots bound the
  stream instead. No bench run measures a read-only stream.
- Review finding V-1: a write call that breaks the spacing rule is refused
  when the partition's call crossing is full, where the interface serves
  and counts it (Banksia-MCDP design review).

Figures that rest on the register files' typical-only view are estimates.
These are the top's timing at SS and FF, which takes the typical view with
a 10% derate, and the power and IR drop, which take each file at its
Liberty's 8.2 mW against the 2 mW that the specification counts.
