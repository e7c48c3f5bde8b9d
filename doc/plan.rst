=================
Banksia-MCDP plan
=================

Banksia-MCDP is the subchannel splitter and data path of a DDR5 memory
controller in ASAP7. It serves four RDIMM channels at DDR5-5600, each of two
independent 40-bit subchannels (32 data and 8 check bits on x4 devices), so the
block drives eight subchannels. Two mesh ports bring 64-byte requests at up to
one line per ``fclk`` cycle each. The top hashes the requests over the
subchannels, keeps write lines until the scheduler calls them and returns read
lines in order per ID. Each subchannel has a hardened partition
(``mcdp_subch``, placed eight times as ``u_subch0`` to ``u_subch7``), which
tracks requests, protects each 32-byte half-line with a Reed-Solomon code and
moves one half-line per DFI cycle.

The ports, registers and request outcomes are specified in the Banksia-MCDP
interface. This plan covers the design behind them, its floorplan and clocking,
and the budgets that the layout must meet. Floorplan figures marked as planned
rest on a first guess of 0.14 um2 per cell and are derived again from the
first synthesis. Figures that rest on the SRAMs' typical-only timing view are
estimates.

Design
======

Data flow
---------

A request enters at a mesh port stage, is hashed to a subchannel and gets, on
the way out of the port stage, what it will need downstream: a write slot or a
reorder slot of its port and a credit of its subchannel. A write line goes
into the write bank of its port at once. The request then goes to the
subchannel's merge queue, which takes one request from each port per cycle,
port 0 first, and feeds the partition one request per cycle.

Write path:

- The partition takes the request over its request crossing into ``dclk``,
  allocates a tracker entry and notices the request to the scheduler when the
  same-line rules allow it.
- On the write call, the partition sends a bank request back into ``fclk``.
  The write call arbiter grants it, the write bank reads the line, and the
  line travels on its half's write bus to the partition's landing buffer,
  tagged with the call.
- The landing buffer is read on the ``dclk`` side at the call's due edge. The
  line is encoded as two RS(40,32) codewords, regrouped into DFI beats and
  driven 14 ``dclk`` cycles after the call. A line that has not landed by then
  is replaced by the poison pattern.

Read path:

- On the read call, the partition records the call in its read order queue.
  DFI read data returns in call order and is regrouped into symbols, decoded
  and corrected.
- The two halves of a full read are paired into a line, which goes into the
  16-line return buffer. The buffer crosses into ``fclk``, and the read return
  arbiter moves one line per cycle from each half's read bus into the reorder
  bank of the line's port.
- The reorder bank releases lines in order per ID to the mesh response port.

Flow control is by credits and slot counts, so no bus between the top and a
partition needs back-pressure. A subchannel's 72 credits cover its 40 tracker
entries and the requests waiting in front of them in its request crossing,
which has a place for each credit (see Throughput). The credit loop therefore
does not add to the tracker's lifetime. A port may have 32 reads outstanding
at one subchannel. The return buffer is guarded by ``rd_permit`` toward the
scheduler.

Units
-----

==========================  ===========  ========  ==================================================
Unit                        Level        Clock     Contents
==========================  ===========  ========  ==================================================
Mesh port stage (2)         top          ``fclk``  Skid register, hash, allocation, sector and disable
                                                   handling
Merge queue (8)             top          ``fclk``  4 entries, one per subchannel
Write bank (2)              top          ``fclk``  8 SRAMs of 64x64, free-slot list of 64 lines
Write call arbiter          top          ``fclk``  One grant per bank and per write bus each cycle,
                                                   oldest call first
Write and read buses        top          ``fclk``  One of each per half of the row, 512 bits, a
                                                   register stage every two partitions
Read return arbiter         top          ``fclk``  One line per reorder bank and per read bus each
                                                   cycle
Reorder bank (2)            top          ``fclk``  8 SRAMs of 128x64, per-ID order lists, response
                                                   queue
Scheduler port registers    top          ``dclk``  One stage each way per subchannel, west edge
AHB-Lite slave              top          ``fclk``  Top registers and access to the partitions,
                                                   ungated
Gate controller             top          ``fclk``  Twelve registered gate enables, ungated
Reset synchronizers         top          all       ``fclk`` and one per channel
Request crossing            partition    both      72-entry Gray-pointer FIFO and credit return
Tracker                     partition    ``dclk``  40 entries, same-line dependency vectors, notice
                                                   and call logic, spacing check
Call crossing               partition    both      Write calls into ``fclk`` for the bank requests
Landing buffer              partition    both      Lines by tag, written on ``fclk``, read on
                                                   ``dclk`` with a deadline check
RS encoder and decoder      partition    ``dclk``  RS(40,32) over GF(2^8), one half-line per cycle
Pairing and return buffer   partition    both      16 lines, written on ``dclk``, read on ``fclk``
Error counters              partition    both      Status and counters behind ``cfg_*``
==========================  ===========  ========  ==================================================

Clocks, resets and modes
========================

Clocks
------

=================  =========  =========================  =====================================
Clock              Period     Source                     Feeds
=================  =========  =========================  =====================================
``fclk``           666.6 ps   Chip clock spine, at the   The top and the ``fclk`` side of each
                              north-east corner          partition, through twelve gates
``dclk0`` to       1428.5 ps  Channel PHY, on the south  Partitions 2c and 2c+1 and the
``dclk3``                     edge under its partitions  channel's scheduler port registers
Scan clock         10 ns      The same pins in shift     All scanned registers
=================  =========  =========================  =====================================

The five clocks are asynchronous to each other. All crossings between
``fclk`` and ``dclk`` lie inside a partition (request, call, landing, return,
credit and register crossings). The top has none except its reset
synchronizers. Multi-bit crossings use Gray-coded pointers or a synchronized
flag over stable data, with two synchronizer stages.

Resets
------

Each domain has an input that is asserted asynchronously and released
synchronously. The inputs reach nothing but reset synchronizers of two
asynchronous-clear flip-flops, whose second flip-flop is their output, as the
sign-off's reset crossing scheme requires. The logic uses synchronous resets,
because no ASAP7 scan flop has an asynchronous reset.

- The top synchronizes ``fclk_rst_n`` into ``fclk`` (``frst_n``). Each
  channel has a ``dclk<c>`` synchronizer that is cleared by ``dclk<c>_rst_n``
  or by ``fclk_rst_n`` (``drst_n``), and an ``fclk`` synchronizer cleared by
  ``dclk<c>_rst_n`` alone, whose output forces the gates.
- Each of the twelve regional gates has a synchronizer of its own, cleared by
  ``fclk_rst_n`` and placed by the gate, whose output holds the gate open. So
  the registers behind every gate, and the partitions' own synchronizers, are
  clocked from the second edge of a block reset at the latest, also from a
  start with unknown enables.
- A partition gets ``frst_n`` from the ``fclk`` synchronizer and ``drst_n``
  from its channel's synchronizer. Each side also synchronizes the other
  side's reset, so either reset holds both sides of each crossing, and
  ``in_reset`` reports both.
- While any reset is asserted, while a partition reports ``in_reset`` or
  waits for its cleanup, and for 8 cycles after the last of these, the gate
  controller forces all twelve gate enables on, so the synchronous resets
  behind the gates see clock edges.

A synchronizer's output falls with its input, but the registers behind it
are only sure to take the reset at the second edge, and a simulation that
starts with the reset low clears the synchronizers at the first edge, where
the input's fall is not seen. The interface gives the edges at which each
output holds its reset value, the minimum reset lengths and the release
figures, with the path behind each (Banksia-MCDP interface, Resets). The
minimum lengths and the release figures are those confirmed on the RTL at
its freeze. The RTL has no register of reset pipeline behind the
synchronizers, which this plan had counted, so the first AHB-Lite transfer
may come at the fourth ``fclk`` edge after ``fclk_rst_n`` rises instead of
the fifth.

Modes
-----

The block has two modes, with one constraint file each per level:

- ``func``: the functional clocks, ``scan_en`` = 0.
- ``shift``: the 10 ns scan clock on all five clock pins, ``scan_en`` = 1, all
  reset inputs at 1, and the regional gates open through their test enables.

Scan
====

The top has twelve chains and each partition two. A chain stays in one clock
domain and does not end on a synchronizer's first stage. The reset
synchronizers' asynchronous-clear flops and the SRAMs are not scanned. Chains
are stitched by location after the first global placement, and both levels
shift at 100 MHz.

=============  ============  ==============================================================
Chain          Clock         Segments in shift order
=============  ============  ==============================================================
0 to 7 (s)     ``fclk``      One eighth of the top's ``fclk`` registers, then partition s
                             chain 0
8 to 11 (8+c)  ``dclk<c>``   The channel's scheduler port registers, then chain 1 of
                             partitions 2c and 2c+1
=============  ============  ==============================================================

In the RTL, ``scan_in[s]`` feeds ``u_subch<s>.scan_in[0]`` and ``scan_out[s]``
is ``u_subch<s>.scan_out[0]``. ``scan_in[8+c]`` feeds
``u_subch<2c>.scan_in[1]``, whose ``scan_out[1]`` feeds
``u_subch<2c+1>.scan_in[1]``, and ``scan_out[8+c]`` is
``u_subch<2c+1>.scan_out[1]``. The partition RTL drives ``scan_out`` with 0,
and the stitching step inserts the top segments in front of the partition
chains. Chain lengths are recorded from the first stitched layout.

Floorplan
=========

Outline
-------

Utilization is 62% at both levels. The top's utilization counts its cells and
SRAMs over its core, which is the block core less the partition footprints.

========================  ==============================================  ==============
Item                      Derivation                                      Result
========================  ==============================================  ==============
Partition cells           37,000 x 0.14 um2                               5,180 um2
Partition footprint       5,180 / 0.62                                    8,355 um2
Top cells                 (28,000 + 25,000) x 0.14 um2                    7,420 um2
SRAMs                     16 x 8.36 x 28.0 + 16 x 8.36 x 33.6             8,240 um2
Top core                  (7,420 + 8,240) / 0.62                          25,260 um2
Block core                8 x 8,355 + 25,260                              92,100 um2
Block core at 2.4:1       sqrt(92,100 x 2.4) by 92,100 / 470              470 x 196 um
========================  ==============================================  ==============

The top's figure adds about 25,000 port buffers, bus registers and repeaters,
which the design review found missing from the first estimate (Banksia-MCDP
design review, DR-11). Without them the north strip would come out at
33.7 um, no taller than the SRAMs. All figures in this section are planned.

Rows and strips
---------------

The partitions sit in one row along the south edge. Partition sizes, channels
and strips are snapped to the placement site (0.054 x 0.27 um) and to the M3
and M5 pitches.

=========================  ==========================================  ====================
Item                       Size                                        Note
=========================  ==========================================  ====================
Partition                  56.16 x 149.04 um (552 rows)                8,370 um2, 61.9%
Channel                    3.024 um wide, seven of them
South strip                2.16 um (8 rows)
North strip                44.82 um (166 rows)
Block core width           8 x 56.16 + 7 x 3.024 = 470.45 um
Block core height          2.16 + 149.04 + 44.82 = 196.02 um           Top at 62.0%
=========================  ==========================================  ====================

The die adds the flow's edge margin to this core.

The south strip holds one buffer per DFI pin, under the partition's DFI pins. A
partition has 642 DFI pins, and with BUFx4 cells (0.378 um wide) they fill
4.1 rows of the 59.2 um partition pitch, or 6.6 rows at 62%, so the strip has
8 rows.

Each micron added to the channels takes 7/8 um from the width of each
partition. At fixed core size the partitions then grow taller by 2.3 um, and
the north strip loses 2.3 um.

North strip
-----------

The 32 SRAMs stand in one row flush with the north core edge, ordered RB0,
WB0, WB1, RB1 from west to east, so that both write banks sit at the centre.
Each pair of SRAMs faces a shared logic column, one placed MY and one R0, so
that both pin edges face the column. From west to east the strip holds:

- a 6 um column at the west edge for the scheduler port registers, which
  keeps M4 free at the edge for the ``sch`` pins,
- sixteen SRAM pairs with 11.56 um logic columns, which hold the SRAMs'
  address and data registers and the bank logic,
- a 12 um centre column for the AHB-Lite slave, the gate controller and the
  arbiters, between WB0 and WB1.

Below the SRAMs, 11.22 um (41 rows) runs the full width. It holds the merge
queues (about 1,500 registers), the bus register stages (about 4,200, one
stage per bus at the quarter points and one on each reorder bank feed) and the
eight partition gates. The four group gates stand in the logic column at the
centre of their groups. The registers need about 3,400 um2 at 62% of the
5,280 um2 band.

Pins
----

Pins stand on the routing layers that run across their edge. A pin slot is
one pin per two tracks, the router's usual minimum spacing. The ASAP7 pitches
are 0.036 um on M1 to M3, 0.048 um on M4 and M5 and 0.064 um on M6 and M7.

================  =====  ==================================  =======  ================  =====
Edge              Pins   What                                Layers   Slots             Used
================  =====  ==================================  =======  ================  =====
Block north       2,269  Mesh 2,164, AHB-Lite 86, scan 17,   M5, M7   4,900 + 3,675     26%
                         ``fclk``, ``fclk_rst_n``
Block west        440    Scheduler, 8 x 55                   M4, M6   466 + 350         54%
Block south       5,152  DFI 8 x 642, clocks, resets, scan   M3, M5   8 x (780 + 585)   47%
Partition north   1,236  ``fclk`` side 1,181, scheduler 55   M3, M5   780 + 585         91%
Partition south   646    DFI 642, ``dclk``, ``drst_n``,      M3, M5   780 + 585         47%
                         scan chain 1
================  =====  ==================================  =======  ================  =====

The SRAMs block M1 to M4 along the north edge, so the block's north pins use
M5 and M7. The mesh pins of each port lie over its two banks (226 um), the
AHB-Lite pins over the centre column and ``fclk`` at the north-east corner.
The ``sch`` pins stay within the north strip on the west edge. Each
``dclk<c>`` pin and its reset pin lie on the south edge at the channel between
partitions 2c and 2c+1.

The partition's north edge is the tightest figure of the floorplan. Its two
512-bit data buses alone take 1,024 of the 1,365 slots. If the first
placement shows pins that the router cannot reach, the scheduler pins move to
the south edge (which leaves 1,181 north and 701 south) before any other
change.

Cuts across the row
-------------------

The top's east-west wiring runs on M6, in the strip and over the partitions,
which use M1 to M5 only. A vertical cut across the core offers 3,063 M6 tracks.
We keep 10% of them for the M6 straps and add the 233 M4 tracks below the
SRAMs, which gives about 2,990 tracks.

Each bank exchanges lines with both halves of the row, so the reorder traffic
of the far half and the write bank outputs cross the centre.

=====================================  ====================  ======================
Wires                                  Centre cut            Cut between partitions
                                                             1 and 2
=====================================  ====================  ======================
Write bus, outward                     521                   521
Write bank output to the bus muxes     512                   0
Read bus, inward                       522                   522
Reorder bank feed, outward             522                   522
Requests to the merge queues           96                    96
Scheduler wiring                       220 (4 x 55)          330 (6 x 55)
Arbitration (bank and return           72                    36
requests and grants)
Register access                        72                    70
Credit return and ``in_reset``         16                    4
Total                                  2,553 (85%)           2,101 (70%)
=====================================  ====================  ======================

Near the centre the buses fill the northern 120 um of the partitions on M6.
The first placement at full size records the congestion map and bus slew
against these figures. If the centre does not route, the next step after
moving the scheduler wiring is to interleave the SRAMs of WB0 and WB1, so that
each write bus slice leaves from the logic column of its SRAM pair. That
halves the write wiring at the centre (about 520 wires fewer).

Channels
--------

Wires over the partitions are repeated in the channels. One row (0.27 um)
spans 4.2 M6 tracks, or 3.8 signal tracks after the straps, so a repeater
column holds up to 3.8 repeaters per row. With BUFx6f cells (0.54 um) and a
tap cell (0.108 um) in each row, that needs 2.16 um of row, which fills a
3.024 um channel to 71% and leaves room for the via stacks. The requirements
allow up to 10 um.

Clock distribution
==================

Wire and cell figures in this section and the next are estimates from the slow
library (SS, 0.63 V) and the platform's per-micron wire RC. A repeated M6 wire
with BUFx6f every 59 um takes about 0.75 ps/um, and a trunk of BUFx12f every
150 um about 0.45 ps/um. A register's clock-to-output with its driver takes
about 150 ps and its setup about 30 ps. The first clock tree replaces them
with measured figures.

fclk trunk and gates
--------------------

A trunk built by our script runs from the corner pin west along the north
strip to a balance point and splits into a balanced tree to twelve gates, one
above each partition's ``fclk`` pin and one at the centre of each SRAM group.
It uses non-default width and spacing on M6 and M7. The tree builder builds
only below the gates. The partition trees are identical, and the top's group
trees are matched to the partitions' insertion.

=====================================  ======
Insertion budget, slow corner          ps
=====================================  ======
Corner pin to the gate clock pins      330
Gate and stub to the partition pin     40
Partition tree                         220
Margin                                 60
Total                                  650
=====================================  ======

The farthest gate (above partition 0) is about 490 um of trunk from the
corner, so 330 ps allows 0.67 ps/um against the 0.45 ps/um estimated.

The twelve gate clock pins arrive within 30 ps of each other, and each region
below a gate has at most 60 ps of skew. Two registers in different regions
then differ by at most 30 + 60 = 90 ps, which leaves 30 ps of the 120 ps
block-wide limit for stub mismatch.

Ungated branch and gate enables
-------------------------------

The gate controller and the AHB-Lite slave hang on a separate ungated branch,
delayed to between 530 and 580 ps so that they stay within the top's 60 ps
skew and the AHB-Lite port registers sit at the mean arrival. An enable
launched at up to 580 ps must reach its gate before the gate's next edge at
330 + 666.6 = 996.6 ps, less 20 ps of uncertainty and the gate's setup. This
leaves 396.6 ps less setup for the register, its driver and at most 230 um of
wire from the centre column to the farthest gate (150 + 173 ps), about 70 ps
before setup. The enable drivers are therefore LVT.

The SRAM clock pins may be clocked up to 40 ps early to cover their 50 ps hold
requirement, within the top's skew limit. These SRAM figures are estimates.

dclk
----

Each ``dclk<c>`` pin lies on the south edge between partitions 2c and 2c+1.
A partition's ``dclk`` pin is at the middle of its south edge, so both
partitions of a channel get equal 30 um stubs. A third branch runs to the
channel's scheduler port registers in the west column, about 585 um for
channel 3, or about 265 ps of trunk. The tree builder balances that branch
with the two partition trees within 60 ps, delaying the partition stubs as
needed, and the longest insertion stays well inside 650 ps.

Power
=====

The static IR drop of 3% per rail is shared as 2.5% in the top and 0.5% in a
partition, because the two drops add and a partition reads about 0.35%. The
SRAMs count 2 mW each (64 mW for 32) at full rate; the sign-off's power run
takes each file's power from its Liberty, which is more, so a grid that
meets 2.5% with that figure meets the plan. The top's feed points cover the
whole die, the north strip included, as the chip's grid above would.

- Top: M8 and M9 carry power only, in a mesh over the whole die. Straps on M7
  and M6 reach down to the partitions' M5 straps and to M5 straps over the
  SRAMs, whose supply pins are M4 stripes.
- Partition: M1 and M2 rails, M3 and M5 straps, supply pins on M5.

Port budgets
============

The requirements give input and output delays at the block ports, measured
against the mean clock arrival at the port registers (Banksia-MCDP
requirements, Targets). What is left inside the block is the period less the
outside delay and the setup uncertainty.

=========  ==============  ============  ===========  ===============================
Ports      Clock           Outside (ps)  Inside (ps)  Where it ends
=========  ==============  ============  ===========  ===============================
Mesh       ``fclk``        267           379.6        Top port registers under the pins
AHB-Lite   ``fclk``        367           279.6        AHB-Lite slave, centre column
DFI        ``dclk<c>``     643           745.5        Partition DFI registers
Scheduler  ``dclk<c>``     714           674.5        Top registers, west column
=========  ==============  ============  ===========  ===============================

The mesh, AHB-Lite and scheduler budgets end in top registers close to the
pins, so none of them reaches a partition in the same cycle. A partition pin
faces either a top register one cycle away or, for DFI, a block port through a
buffer. Its budget follows from the top's share of the path:

- On the DFI pins the top adds one buffer and at most 5 um of wire (60 ps).
  The partition sees 703 ps outside and keeps 685.5 ps, from which it also
  covers the 30 ps by which a port register may arrive after its mean.
- Every ``fclk`` pin has its register at the pin and the top takes the rest
  of the cycle, since the top's side of these wires runs 300 to 460 um from
  the partition to the pair stages, the arbiters and the AHB-Lite slave.
  Outputs give the partition 150 ps from its clock pin. Inputs give it
  188.6 ps, because the minimum input delay of 0 puts two or three hold
  buffers on each input. ``wr_valid`` and ``wr_tag`` pass the landing tag
  compare before their register and keep 290 ps.
- The scheduler pins face the west-column registers, up to 470 um away
  (353 ps), with the 60 ps balance of the channel's clock branches.

=====================  ============  ==============  ================  ================
Partition pins         Input delay   Output delay    Partition share   Partition share
                       (ps)          (ps)            on inputs (ps)    on outputs (ps)
=====================  ============  ==============  ================  ================
DFI                    703           703             685.5             685.5
``fclk`` pins          458           496.6           188.6             150
``wr_valid``,          356.6                         290
``wr_tag``
Scheduler              563           443             825.5             945.5
=====================  ============  ==============  ================  ================

An input delay is the skew allowance, the top register's clock-to-output and
the wire. An output delay is the wire, the top register's setup and the skew
allowance. The derivation of each figure is in the constraints notes
(Partition).

Write window
============

The scheduler calls a write 14 ``dclk`` edges (20.0 ns) before the PHY samples
the first half-line. The table follows a call at edge k through the block in
the worst case. A crossing into ``fclk`` counts one extra ``fclk`` cycle for
metastability.

================================================  =============  =======  ========
Step                                              Cycles         ns       Ends at
================================================  =============  =======  ========
Scheduler port register samples the call (k)                              0
Partition call register (k+1)                     1 ``dclk``     1.43     1.43
Tag lookup, spacing check, call crossing write    1 ``dclk``     1.43     2.86
(k+2)
Call crossing into ``fclk``, ``bank_req``         4 ``fclk``     2.67     5.52
register
Wire to the arbiter register                      1 ``fclk``     0.67     6.19
Arbitration wait, worst case                      8 ``fclk``     5.33     11.52
SRAM read into the register beside the SRAM       2 ``fclk``     1.33     12.86
Bus register stage and landing write              2 ``fclk``     1.33     14.19
Landed flag stable before the first               edge k+11               15.71
synchronizer stage
Second synchronizer stage                         edge k+12               17.14
Line or poison, encoded, into the DFI register    edge k+13               18.57
PHY samples the first half                        edge k+14               20.00
================================================  =============  =======  ========

The line must land 1.52 ns before edge k+11, less the flag's clock-to-output
and setup (about 0.15 ns), which leaves 1.37 ns, or two ``fclk`` cycles. The
window holds on three conditions:

- The arbiter grants within 8 ``fclk`` cycles of the request reaching its
  register. The spacing rule keeps a subchannel's calls to one bank 4 ``dclk``
  (8.6 ``fclk``) cycles apart at the port, but the call crossing takes 2 to 4
  ``fclk`` cycles, so they can reach the arbiter 6.6 cycles apart and a
  second call can arrive while the first still waits. The bound must hold in
  that case too. It is checked by a deadline assertion and a directed worst
  case, not assumed.
- The encoder ends in the DFI output register and takes the landing entry no
  earlier than edge k+12, alongside the second synchronizer stage. An encoder
  with more than two register stages would move the landing deadline a
  ``dclk`` cycle earlier and use up the margin.
- The second half of a full line lands with the first and is encoded in the
  next cycle, for edge k+15.

Throughput
==========

A partition moves one half-line per ``dclk`` cycle, so it moves at most one
line every 2 cycles, 350 M lines/s. Eight partitions give 2.8 G lines/s
against 3.0 G lines/s at the two mesh ports, so DFI is the limit when both
ports are busy.

The sustained rate of a partition is the lesser of that peak and
``TRACKER_DEPTH`` over the loaded latency, the lifetime of a tracker entry
from allocation to release. At 110 ns the peak needs 350 M/s x 110 ns = 38.5
entries. The planned 40 entries sustain the peak up to 114 ns, and the
accepted range of 16 to 48 entries gives 42% to 100% of peak at 110 ns.

So 95% of peak needs every tracker at 36.6 of its 40 entries on average, and
the ports must keep them that full. The two ports accept at most 2 lines per
``fclk`` cycle against the 1.87 that the subchannels move at peak, which
leaves the ports 11% of their cycles to stall in. A port that waits for one
subchannel also holds its requests to all the others.

Credits
-------

A subchannel has 72 credits. At full rate about 4 of them are on their way
between allocation and the tracker and back, 40 sit in a full tracker, and
the rest let requests wait in the request crossing in front of it. That
queue absorbs the uneven spread of the hash. With 48 credits only about 4
requests could wait, and the ports stalled on credits in 7% and 19% of their
cycles (runs/041).

The request crossing has a place for each credit, 72 in all
(``TRACKER_DEPTH`` + ``REQ_FIFO_DEPTH``, with ``REQ_FIFO_DEPTH`` = 32). No
bound by the clock rates holds the credits in fewer places:

- A credit is held from allocation until its tracker entry is released, so
  with the tracker full at most 72 - 40 = 32 requests are in the crossing.
- While the tracker has room, its ``dclk`` side takes one request per
  ``dclk`` cycle, and the merge queue sends up to one per ``fclk`` cycle. The
  fill then depends on how soon the credits come back. With short entry
  lifetimes, credits released during a burst are spent again at once, and
  the crossing can fill past the 72 x (1 - r) + 3 that one burst from idle
  leaves, where r is the ratio of the ``dclk`` and ``fclk`` frequencies and
  3 the synchronizer's delay in ``dclk`` cycles.
- The interface states no least read latency and lets the scheduler call a
  notice at the next edge, so entry lifetimes have no floor. With both ports
  sending to one subchannel, calls at the next edge and read data 8 edges
  after the call, the crossing reached 49 requests at 700 MHz and 51 at
  570 MHz in simulation.

So ``dclk`` needs no least rate for the crossing. The 24 places above 48 cost
1,085 registers and 536 um2 of synthesized cells, 3.8% of the partition.

An assertion in the crossing judges every write at its own ``fclk`` edge, from
the write and read counts of both sides, and fails on a write into a full
crossing. The burst run, with every request on one subchannel, reaches 42 of
72.

Reorder slots
-------------

Each port has 128 reorder slots. At 95% a port reads 0.89 G lines/s, so the
mean read lifetime from allocation to release must stay under 144 ns. The
tracker holds a read for its 110 ns. The merge queue, both crossings, the
wait in front of a full tracker, the return buffer, the read bus and the
release share the rest. With 72 credits a read lives 139 ns on average in
the workload run and a port's slots run out now and then. The wait in front
of a full tracker counts here too, so more credits gain little.

Other stages carry the peak with room:

- Each half's write bus and read bus carry one line per ``fclk`` cycle
  (1.5 G lines/s) for four partitions (1.4 G lines/s), which loads them to 93%.
- Each reorder bank takes one line per ``fclk`` cycle. A line for the far
  bank is refused for a cycle where it would land together with a near line,
  which in the workload run delays about one line in six by a cycle.
- With two reads to one write, about 13 reads per port are in flight at a
  subchannel at peak, under the cap of 32.

Stated limits
-------------

- The spacing rule allows one subchannel one write call per 4 ``dclk``
  cycles from one bank, half its peak (175 M lines/s). A write-only stream on
  one port could reach 8 x 175 M = 1.4 G lines/s, 93% of the port, only with
  every subchannel busy all the time. Its 64 write slots are spread at random
  over the eight subchannels, and one that holds none of them idles, so the
  stream holds at 84% of the port.
- A read holds its reorder slot from acceptance to release, about 125 ns
  at full rate. A read-only stream on both ports at DFI peak (1.4 G lines/s
  a port) would need about 175 slots per port, so the 128 slots hold it
  near 73% of DFI peak. The testbench measures 68.9% of DFI peak in the
  read-only phase of its run ``write_only``, with 48 credits (commit
  f7aea05) and with 72 (runs/041).

Figures
-------

The workload run offers a request every ``fclk`` cycle at both ports, two
reads to one write on random lines. Its scheduler calls each request so that
the loaded latency is 110 ns, takes the next eligible request instead of
waiting on the spacing rule, and its PHY returns read data after a fixed
latency. It prints ``FIGURE rate_pct``, the DFI data cycles used over the
eight subchannels as a percentage of peak, and the measured loaded latency.
The scheduler books each DFI cycle of a subchannel for one half-line at most,
so a subchannel's reads and writes never share a cycle. ``rate_pct`` adds the
write and read cycles, and a cycle that carried both would count twice.
The burst run offers 64 back-to-back requests at each port from idle, on
random lines, and prints ``FIGURE mesh_peak_pct``, the accepted lines per
offered cycle. ``make bench-rates`` repeats the workload and write-only runs
with monitors of tracker occupancy and of port stalls by cause.

===================  ==========  ====================================  ======================
Figure               Goal        Measured                              Run, commit
===================  ==========  ====================================  ======================
``rate_pct``         95          92.3 to 94.6, mean 93.5               runs/048
``mesh_peak_pct``    100         100                                   runs/046, 801bd9f
``write_only_pct``   93 (limit)  84.2                                  runs/046, 801bd9f
``read_only_pct``    73 (limit)  69                                    runs/046, 801bd9f
===================  ==========  ====================================  ======================

``rate_pct`` is given over seeds 1 to 8 of the bench in the project's
simulator and in the sign-off's (``make bench-seeds``), the other figures
at seed 1 in the sign-off's bench. The rate misses its goal because the
reorder slots run out. runs/041 records the fixes that were tried and what
each would cost.

RTL freeze
==========

We froze the RTL at commit 6548f4e. It changed after the freeze for the
repairs of runs/040, runs/041, runs/044 and runs/046, each with the bench
phases that show it, and the README gives this state's coverage and
mutants. At the freeze we confirmed the reset figures against it and set the
three that the interface had left open (Banksia-MCDP interface, Minimum
lengths and release).

Coverage over all runs of the bench, as the verification notes record it
(Mutants and coverage):

=======================  =========  =========  ====================================
Figure                   Partition  Top        Runs
=======================  =========  =========  ====================================
Lines                    99.48%     99.76%     ``h1/cov_subch4``, ``h1/cov_top4``
Branches                 98.89%     99.47%     ``h1/cov_subch4``, ``h1/cov_top4``
Mutants caught, all      27 of 30   25 of 30   ``h1/mut_subch5``, ``mut_top6``
Mutants caught, control  19 of 20   18 of 20   ``h1/mut_subch5``, ``mut_top6``
=======================  =========  =========  ====================================

The coverage and partition mutant runs used the RTL of the working tree over
commit c5d6cf0, before commits 1b2cbc3 and c0f01c6 changed it. We ran the
sign-off command's coverage check again on the frozen RTL (``cov_subch`` and
``cov_top``, 187 s and 208 s on two cores). It gives 99.48% of lines and
98.89% of branches in the partition, and 99.77% and 99.49% in the top, with
the same points uncovered. The top's mutants ran on the frozen RTL with the
bench of commit a312053 (``mut_top6``). They stay below their bar of 26 of
30, on the pending list.

From the freeze on, a change to the RTL needs a reason from a report, a review
or a failing test, and is recorded in runs/ with that reason. The known open
items that may call for one are:

- Review finding V-1 (Banksia-MCDP design review). A write call that breaks
  the spacing rule was refused when the partition's call crossing was full,
  where the interface serves and counts it. The crossing now reports room
  per bank, and a call that finds its bank's queue full is served and enters
  the queue later (runs/040).
- The top's routing. The write and read bus stages crowd the strip above the
  channels between partitions 2 and 3 and between partitions 4 and 5, and
  the west write stages stand about 250 um from partition 0, whose pins
  they drive (runs/031).
- The regional clock gates' enables were forced on by ``fclk_rst_n``
  through a combinational term, which the sign-off's reset crossing check
  refuses, as it refuses the same term in the synchronizers that drive the
  partitions' ``frst_n`` and ``drst_n`` (runs/034, runs/035). A first force
  through flip-flops only (commits 4d48bd0 to b942e49) was taken back,
  because from a random start with the reset already low the partition's
  bench and gatesim runs failed at the second edge (runs/035). The
  synchronizers now drive the logic from their last flip-flop alone, each
  gate has one of its own, and the checks judge the reset state from the
  edges that the interface gives (runs/040).

.. include:: plan/ecc.rst

.. include:: plan/partition.rst

.. include:: plan/top.rst

.. include:: plan/trunk.rst

.. include:: plan/protocol.rst
