037: top setup on the global routes, threshold-voltage ECO, group trees
=======================================================================

Build 9 of runs/036 (the layout at the start of this record) missed fclk
setup at SS by 232.7 ps over 1,947 endpoints in the flow's extracted
timing, and dclk2 and dclk3 by 82.8 and 292.5 ps. This record covers the
cause, the fixes and builds 10 to 13, each built at 8 threads from the
placement of build 9 (the placement stage did not change): RTL of the
freeze (commit c0f01c6), partition of runs/030 (its views unchanged). Build
13 is the flow of commit b2c1fc1 and the layout of this state. A whole
sign-off run of build 9 ran beside these builds (section at the end).

Cause
-----

Read on build 9's stage reports (flow timer, fclk at SS):

=========================================  ============  =========
Stage                                      WNS (ps)      endpoints
=========================================  ============  =========
clock stage, placement estimates           -62.6         436
global routes, no repair                   -257.9        2,914
final, extracted                           -232.7        1,947
=========================================  ============  =========

The clock stage's repair buffered long wires on the placement estimates
with chains of small buffers; on the routes they were several times
slower. Example from the sign-off's setup report of build 9: partition
7's ``sch_ntc_addr[14]`` left the partition at 815.6 ps and reached
``u_sched_port7.ntc_addr[14]`` at the west edge 1,215 ps later, through 17
buffers (BUFx2 to BUFx4, slews up to 113 ps); the AHB-Lite path from
``state_r`` to ``cfg_wdata[18]`` spent 515 ps in eight BUFx2 and BUFx3
repeaters at slews of 65 to 98 ps. No repair ran on the global routes: in
runs/021 one had read overflow detours as wire (475,004 buffers), and since
runs/031 the route stage had left the clock stage's repairs standing.

Setup repair on the global routes (build 10, commit acb6b16)
------------------------------------------------------------

With the 240-row band no gcell edge is short of tracks, so the route stage
now repairs setup on the global routes (``repair_timing -setup
-setup_margin 10``; trees, scan enable tree and port buffers held) and
routes the design globally once more. The repair resized 44,370 cells
(27,853 up, 11,761 in threshold voltage), rebuilt 222 cones and added
0.4% of area, in 26 s. fclk on the global routes went from -257.9 ps
(2,914 endpoints) to -53.2 ps (418), and every dclk met.

A first trial routed only the changed nets again (``global_route
-start_incremental`` and ``-end_incremental`` around the detailed
placement): 414 nets were routed again, the global route then counted
105,147 tracks over 115% (7,439 before the repair) and the router left
133,196 violations after nine rounds and stopped. The full global route
after the repair counts 7,707 tracks over 115%, about what it counted
before, and the router ends as before.

Hold on the global routes (build 11, not kept)
----------------------------------------------

On build 10, five hold buffers of the clock stage (120 ps at SS) stood on
the stem of ``mesh1_rsp_ready`` ahead of the reorder bank's read data
registers, on the worst path (-72.1 ps). Build 11 moved hold repair from
the clock stage to the route stage, after the setup repair, where the
setup that a hold buffer costs is read on the routes. It came out worse:
-86.8 ps over 729 endpoints on the global routes (build 10: -53.2, 418),
-58.7 ps over 812 endpoints extracted, and the ECO's hold padding stopped
at its 1% cap (2,144 buffers) with -6.4 ps left at FF. The change was
taken back.

Threshold-voltage ECO (build 12, commit 032eb17)
-------------------------------------------------

The ECO stage now repairs setup once more on the extracted wires before
the hold padding, by threshold voltage alone (``repair_timing -setup
-sequence vt_swap -match_cell_footprint``): a cell of the same footprint
keeps its pins, so its wires stay, and the stage no longer routes again
the nets of such cells. On build 10's route (build 12 reproduced it
exactly) setup before the ECO read -69.6 ps over 395 endpoints; three
swaps took it to -51.3 ps, and the hold padding after
them kept that. Final: -51.8 ps over 457 endpoints (TNS -5.8 ns).

Trees below the gates at 80 ps of slew (build 13, commit b2c1fc1)
------------------------------------------------------------------

After the repairs most misses were input ports whose registers sit early
in the clock (the AHB-Lite inputs into the ungated branch, the mesh
response ready into the reorder banks): their budgets count from the
mean arrival of the registers, which the region matching sets to the
latest group tree. Group gate 0's tree is that tree: it clocks 7,556
registers from x = 10 to 611 um (its gate stands at x = 103 um, the centre
of register file group RB0), and its latest registers are the return
arbiter's, placed in the channel between partitions 3 and 4, about 290 um
east of the gate and 160 um south of the strip. Trials of the tree builder's bounds on the
trees below the gates, each a clock stage on build 9's placement (4
threads; the ungated branch unchanged at 50 ps and a 15 ps skew bound):

========================  ===================  =======================
Trees below the gates     Target (ps, SS)      fclk at the clock stage
========================  ===================  =======================
50 ps slew, 40 ps skew    671.3                -62.6 ps, 436
80 ps slew, 40 ps skew    654.7                -34.9 ps, 180
50 ps slew, 80 ps skew    665.2                -46.5 ps, 124
120 ps slew, 40 ps skew   687.1                -99.7 ps, 543
========================  ===================  =======================

The flow takes 80 ps for all trees below the gates and the dclk trees, in
one call of the tree builder. On build 13's routed top the own clock check
then read dclk skew 61.0 ps at SS against 60. A trial that built the dclk
trees at 50 ps in a call of their own (build 14) moved group gate 0's tree
to 713.8 ps (from 654.7) and the clock stage's fclk setup to -117.4 ps over
592 endpoints (-81.5 ps over 950 on the global routes after the repair),
and was stopped in detailed routing; why the split changed
group gate 0's tree was not read. Build 13's setting stands, with the dclk
skew miss listed.

On the routed top the ECO's hold padding then left a read data register
of reorder bank 0 behind ``mesh0_rsp_ready`` 6.1 ps short at FF after
spending its 1% of buffers (1,996; 3,991 at 2%, with the same miss left),
and the tool ended the stage at the cap (RSZ-0060). Other read data
registers behind the same input miss setup at SS (-20.9 ps in the flow's
timer); that register meets it by 33.0 ps, and why the padding found no
buffer for it has not been read. The stage now reports the stop and goes
on.

==========  ===========  =============  ==========  ========  ========  ======
Build       fclk WNS     endpoints      TNS (ns)    dclk      fclk FF   router
==========  ===========  =============  ==========  ========  ========  ======
9           -232.7       1,947          -58.7       -292.5    +4.5      4,513
10          -72.1        468            -7.1        met       +4.1      5,533
12          -51.8        457            -5.8        met       +4.0      5,482
13          -29.1        97             -0.87       met       -5.7      5,823
==========  ===========  =============  ==========  ========  ========  ======

(flow timer, extracted: fclk setup at SS, worst dclk setup at SS, fclk
hold at FF; router = violations left by detailed routing after the ECO.)

Build 13's 5,823 router violations (finish stage's report, read by place
and nets): 3,503 on M4 in the strip, 2,091 of them between a signal wire
and a supply net, along the register files' pin edges (for example a
corner spacing marker at x = 24.78 um between ``_029605_`` and ``VDD``,
repeated every 1.15 um up the file); 575 on M2 in the strip; and 1,140 on
M6, M7 and V6 at the partitions' north edges (y = 290 to 303.5 um).

Channels (trial, not kept)
--------------------------

Build 9's placement held 4,844 cells in the seven 3 um channels between
the partitions, 663 of them registers (369 of the AHB-Lite slave), up to
290 um south of the strip. Soft placement blockages over the channels
(trial on build 9's floorplan) left 109 cells there and no register:
placement fclk -14.0 ps (8 endpoints, against -20.7 and 46), the global
route 6,695 tracks over 115% (6,179), the clock stage target 644.9 ps
(654.7 without), but on the global routes after the repair -50.9 ps over
33 endpoints (build 13: -34.4 ps over 215) and hold at FF -41.9 ps over
1,784 endpoints. It was not taken into the flow.

Own checks on build 13
----------------------

``make check-top`` on the final layout: utilization 38.7% (fails its 55 to
62% window), SLVT 20.6% (limit 35%; 10.0% on build 9, the repairs on the
global routes and in the ECO swap cells to SLVT), 173,712 cells. Clock at SS
in both modes: ``fclk`` insertion 740.1 ps (650), skew 184.9 ps (120 block,
60 top), gate spread 14.8 ps (30), ungated branch 555.2 to 613.9 ps (530 to
580), ``dclk`` insertion 409.1 ps and skew 61.0 ps (650, 60); at FF
insertion 485.9 ps, skew 133.1 ps, gate spread 15.2 ps, ``dclk`` 293.4 and
43.3 ps. Failing: insertion, both skews, the ungated window and ``dclk``
skew at SS; skew at FF.

``make flat-timing`` (layout tool's timer, each partition instance with its
own parasitics):

==========  ================================================================
Session     Result
==========  ================================================================
SS func     fclk setup -21.3 ps (48 endpoints, -0.48 ns), ``ahb_haddr[6]``
            into ``u_ahb.haddr_q[6]``; every dclk met (worst dclk3
            +81.3 ps); the reset path bound from ``fclk_rst_n`` met
            (+45.5 ps, -115.7 on build 9); hold met
SS shift    met
FF func     fclk hold -2.9 ps (11 endpoints), ``mesh0_rsp_ready`` into
            reorder bank 0's read data registers; setup met
FF shift    as FF func
==========  ================================================================

Scan shift through the twelve chains of the final netlist passes, and its
case (a broken chain) fails as it should. The final netlist is proved equal
to the RTL (eqcheck, 20 s), and the case run differs at
``mesh0_req_ready`` as it should. The flow gate read one item that the
list did not hold: hold at SS on the route stage's global routes, -4.6 ps
after the setup repair there, which the ECO pads (+14.4 ps in the finish
stage's extracted timing). It stands on the list as a flow item
(``flow/mcdp/slack/hold/func/SS``). The gate's case run fails as it should.

Sign-off of build 13 (chosen checks)
------------------------------------

``--only slack,electrical,parasitics`` on build 13 (39 minutes, beside the
whole run below): parasitics pass. Slack: setup at SS -27.0 ps over 51 of
56,829 endpoints (-0.54 ns in all), worst ``ahb_haddr[8]`` into
``u_ahb.haddr_q[8]``, whose input delay counts from a register at 691 ps
while the capturing register's clock arrives at 507 ps (early, derated);
setup met at TT and FF; hold met at SS and TT; hold at FF -4.9 ps over 16
endpoints in both modes, ``mesh0_rsp_ready`` into reorder bank 0's read
data registers (``g_sram[7].u_sram.rdata[24]``). Electrical: no pin over
the slew limit at any corner; the run failed only the two pending rows for
slew at SS, which nothing fails under now, and which were removed.

Whole sign-off run of build 9
-----------------------------

A whole run of the top started at 19:44 on build 9 of runs/036 (the
layout, configuration and pending list of commit e32b9a3), with ``-j 10``
and alone among sign-off runs until build 13's chosen checks. The sign-off
lets large OpenROAD steps run side by side only while its own estimate of
their memory fits (22 bytes a byte of database for each step, 60 for its
own process): for the top that is one step at a time, so the timing audit
of ``func`` at SS began at 20:57 and that of ``shift`` waits for it.
Reported by 22:15:

=============  ==============================================================
Check          Result
=============  ==============================================================
passed         lock, size, structure, design, bench, coverage, placement,
               equiv, gatesim, rtl, grid, macros, parasitics, corners
mutants        open, 25 of 30 (83.3% against 85%; pending)
lvs            open, 278 shorts at the router's violations
crossings      open, ``fclk_rst_n`` at the gates' enables and the
               partitions' reset pins (3,387 pins in all)
electrical     open, one pin over the slew limit at SS in both modes
               (``load_slew174002/A``, 0.356 ns)
slack          open, setup at SS -258.9 ps over 1,504 endpoints; hold at FF
               -7.3 ps over 126 endpoints in both modes
drc            open, in 656 of 3,280 windows: 40 M4, 20 M5, 52 M6 and 80 M7
               spacing markers, 2 V4, 7 V5 and 146 V6 cut spacing markers,
               at the partitions' north edges and the bus stages
no judgement   frozen, rebuilt, antenna (nothing to judge)
=============  ==============================================================

Later, power passed and ir was open: 4.46% on VDD (31.2 mV at
``hold158089``, 424.4 and 402.6 um) and 4.81% on VSS (33.7 mV, 521.8 and
401.8 um), at the 1,184 and 980 points of the supply sources. This run
counted no power for the partitions: the sign-off takes a hardened
block's power from its own earlier report on the same GDS, found beside
the run's folder or in the project's ``build/signoff``, and neither held
one for this partition's GDS (the partition's whole run of runs/036 had
written its report to a folder that was deleted for disk space at the
start of this session). Its power and ir figures therefore leave out the
eight partitions' 44.0 mW each, and its levels check will find no report
for the partition. The figures of runs/036 (6.74% and 6.47%, each
partition at 44.0 mW) stand for build 9.

The timing audit of ``func`` at SS took 2 h 43 min (20:57 to 23:40), and
that of ``shift`` began at about 23:58, after power and ir. At 02:41 the
checks that wait for the audits had reported, the first time on the top:
sdc and exceptions pass; constrained fails only on its pending row for
``ahb_htrans[0]``, which it no longer lists (the row became a flow item,
since the flow's timer still lists it); clocks fails on port skew, 110.9 ps
at SS (80.3 at TT, 63.1 at FF) against 33.3 ps, on 91 of 2,460 port
registers, the AHB-Lite registers of the ungated branch (``u_ahb.hrdata[6]``
at 568.4 ps against a mean of 679.4 ps). This check asks the port
registers to sit at the mean arrival, as the plan asks of the ungated
branch; it is now on the pending list. Routing, levels, goals, faults and
record were still to come.

A second run of chosen checks on build 13 (``--only routing,power,ir,lvs``)
was ended by the kernel after 19 minutes, when memory ran out beside the
whole run (its own process held 14.5 GB; the whole run's 22 GB). Build 13's
routing, lvs, power and ir have no sign-off figures; its router leaves
5,823 violations by the finish stage's own check.

IR map of build 9 (read)
------------------------

The voltage and current files of build 9's ir check (runs/036) were read
again. Each partition appears as one node, at its centre on M1, carrying
its 44.0 mW; its LEF's supply pins are M5 straps over its whole height.
The largest branch currents of the VDD map, 7.7 to 8.2 mA, are the M6 to
M7 vias at y = 155.5 um near the partitions' centres, through which that
current enters. The eight partition nodes are the worst points (6.6 to
6.7%); the top's own cells read at worst 31.2 mV on VDD (4.46%, at the
north core edge, 424.4 and 402.6 um) and 33.7 mV on VSS (4.81%, 521.8 and
401.8 um), both over the 2.0% limit as well. Why build 1 of runs/035 read
its partitions under 0.8% was not read.
