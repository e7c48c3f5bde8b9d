038: top decap fill, hold pins, gate sites, whole sign-off runs
===============================================================

Build 13 of runs/037 (the layout at the start of this record) had never
had a whole sign-off run at the top: the whole run of build 9 had not ended
within its session. This record covers the fill change that lets the top's
sign-off run its steps side by side (build 15), the partition's whole run,
hold padding at the pins (build 16), the regional gates' sites (build 17),
and the top's whole runs of builds 15 and 17. All builds ran at 8
threads from the same placement (the placement stage did not change): RTL
of the freeze (commit c0f01c6), partition of runs/030 (its views and final
database unchanged, checked by their SHA-256).

Fill and the database's size (build 15, commit a2078cf)
-------------------------------------------------------

The finish stage filled the top's gaps with plain fillers only (two sites
and one site wide). Build 9's DEF (the sign-off's copy) held 1,922,667
fill and tap cells against 173,395 others; build 13's final database took
875 MB, and the sign-off's own copy of build 9, read back from the DEF, 660
MB. The
sign-off sizes each OpenROAD step's memory from that database and runs
steps side by side only while they fit; on build 9 it ran them one at a
time, and the timing audit of ``func`` at SS alone took 2 h 43 min while
power waited.

Decap cells (DECAPx10 down to DECAPx1, each threshold) now fill the gaps
first and plain fillers the rest; the partition keeps plain fillers, so
its layout is unchanged. Trial on build 13's ECO database, then build 15:

==============================  ===============  ===============
Figure                          plain fillers    decaps first
==============================  ===============  ===============
fill cells                      1,922,667 (a)    356,520
final database (flow)           875 MB           529 MB
database read from the DEF      660 MB (b)       325 MB (c)
router's check (violations)     5,823            5,823
fclk setup at SS (flow)         -29.1 ps, 97     -29.3 ps, 102
fclk hold at FF (flow)          -5.7 ps, 17      -5.6 ps, 17
==============================  ===============  ===============

(a) with taps, on build 9. (b) the sign-off's export of build 9. (c) the trial's DEF
read back in a fresh session; the sign-off's export of build 15 took
316.5 MB.

The router's checker counts the same violations with the decap cells'
M1 obstructions in place, so they were placed after routing, in the finish
stage. Build 15 reran every top stage (the finish stage's script is an
input of all of them); why its timing differs from build 13's by 0.2 ps
was not traced. The ASAP7 decap cells have no Liberty view, so power and
IR drop count no leakage for them. Equivalence of the final netlist
(decap cells are dropped as physical, as fillers were), the scan shift
through all twelve chains and the flow gate pass on build 15. Flat timing
now takes decap cells as physical only (its check for cells without a
timing view would otherwise fail on them).

With the smaller database the top's whole run ran two OpenROAD steps side
by side (the timing sessions of ``func`` at TT and FF at 04:34).

Whole sign-off runs
-------------------

The partition's whole run (``signoff run signoff/mcdp_subch.toml``, 03:52 to
04:30, 37 min 45 s, in build 15's folder) gave SIGNOFF PASS: 27 checks
passed; frozen, macros, antenna, rebuilt, levels, goals and faults had
nothing to judge. Figures: power 44.043 mW, setup slack +5.1 ps, hold +9.4
ps, 97,736 timed endpoints, ``bench_rate_pct`` 84.9. The top's power and
levels checks find this report by the partition GDS's digest.

The top's whole run of build 15 (``signoff run signoff/mcdp.toml --record``,
all 15 cores) began at 04:30 with the pending list of commit 5653c84, which
adds the row for the top's goal ``bench_rate_pct`` (84.9 against 95), a
check that had never reported on the top, and merges the seven drc rule
rows into one, since the rules and counts of the markers move with each
layout and the windows drawn. With the smaller database it ran two OpenROAD
steps side by side (the timing sessions of ``func`` at TT and FF). At 04:39
the kernel ended its main process for memory (exit 137): it held 14.7 GB,
beside two proofs of the mutant check in Yosys at 10.4 GB each and two
timing sessions at 4.3 and 4.9 GB; the command's memory estimate (read in
its source) sizes its own process and the OpenROAD steps, not the Yosys
proofs. No run of the project's own was active then (a
probe script had ended at 04:38:46). Reported before the end: lock, size,
structure, design, placement, bench, coverage, grid, equiv and gatesim
pass; crossings open.

The run was started again at 04:43 on build 17, with ``-j 3`` (at most
three tool runs at once) and ``--out`` beside the partition's report. Build
17's partition GDS had been written again by its GDS step, which stamps
the date: 1,494 bytes differed from the GDS that the partition's run had
judged, all in the records' dates. That GDS was copied back from build 15's
folder (the same DEF) and the top's GDS merged again from it, so that the
top's run reads the partition GDS that the partition's run passed. The
pending list was that of commit 9efebf4, which drops the two hold rows at
FF, since the flow's extracted timing of build 17 reads hold met at FF.

Reported by 08:45 (run of build 17):

=============  ==============================================================
Check          Result
=============  ==============================================================
passed         lock, size, structure, design, placement, equiv, grid, bench,
               coverage, power (each partition at its own 44.04 mW), macros,
               parasitics, corners, rtl, gatesim
electrical     fail: one pin over 0.32 ns in every mode and corner,
               ``remap207136/A`` at 0.359 ns at SS, a NOR2x2 at (265, 374 um)
               that a BUFx16f at (434, 373 um) drives over 170 um of M5
slack          fail: hold at FF -10.6 ps over 97 endpoints in both modes, not
               on the pending list; setup at SS -17.8 ps over 121 endpoints
               (-0.78 ns in all, ``ahb_hwdata[12]`` into
               ``u_ahb.hwdata_q[12]``), on it
lvs            open: 398 shorts
ir             open: 6.74% VDD (47.2 mV) and 6.47% VSS (45.3 mV), at
               partition 0's node
crossings      open: ``fclk_rst_n`` at the gates' enables and the partitions'
               reset pins
routing        open: 6,095 violations by the sign-off's own router check
               (the finish stage's check 5,694), on M4 at the register files'
               pins and on M6, M7 and V6 at the partitions' north edges
mutants        open: 25 of 30 caught (83.3% against 85%)
drc            open, in 656 of 3,280 windows: 1 M2.S.6, 2 M4.AUX.3, 106
               M4.S.2, 2 M4.W.3, 30 M5.S.2, 116 M6.S.2, 100 M7.S.2, 6 V4, 11 V5
               and 194 V6 cut spacing markers, at the partitions' north edges
               and the bus stages
no judgement   rebuilt, frozen, antenna (nothing to judge)
=============  ==============================================================

The timing audit of ``func`` at SS ran from 05:24 to 08:19 (2 h 55 min)
and that of ``shift`` began at once after it. In the run of build 9 sdc,
exceptions, constrained and clocks reported only after both audits, and
levels, goals, faults and record had not reported by then.


Reported after the second audit (run of build 17, ended 10:57; "not listed" means not on the
pending list of commit 9efebf4, with which the run began; every item is on the list now):

=============  ==============================================================
Check          Result
=============  ==============================================================
exceptions     pass: 3 of 3 items passed, 22454 s
clocks         fail: 29 of 34 items passed, 22455 s; not listed:
               slew/func/TT: 61.053 ps (at most 60),
               g_write_bus[0].u_write_bus.stage_data[406]$_DFF_P_/CLK; 8 of
               23526 pins over; not listed: slew/shift/TT: 61.053 ps (at most
               60), g_write_bus[0].u_write_bus.stage_data[406]$_DFF_P_/CLK; 8
               of 23526 pins over; listed: port_skew/func/SS/fclk: 0.04274 ns
               (at most 0.03333), u_ahb.hwdata_q[30]$_DFF_P_/CLK at 0.5741,
               mean 0.6168; 111 of 2460 port registers over; listed:
               port_skew/func/TT/fclk: 0.037133 ns (at most 0.03333),
               g_port[0].u_mesh_port.in_addr[11]$_DFF_P_/CLK at 0.526, mean
               0.4888; 21 of 2460 port registers over; listed:
               port_skew/func/FF/fclk: 0.038955 ns (at most 0.03333),
               g_port[0].u_mesh_port.in_addr[11]$_DFF_P_/CLK at 0.4605, mean
               0.4216; 21 of 2460 port registers over
constrained    pass: 19 of 19 items passed, 22456 s
sdc            pass: 24 of 24 items passed, 22462 s
levels         pass: 1 of 1 items passed, 0 s
goals          open: 1 of 2 items passed, 0 s; listed: bench_rate_pct: 84.9
               (at least 95)
faults         no judgement: no [[fault]] is listed for this run
record         no judgement: 17 figures were written to runs/signoff.csv, not
               compared
=============  ==============================================================

Verdict: ``SIGNOFF FAIL mcdp (not signed off): 19 passed; failed: slack, clocks, electrical; open: mutants, crossings, routing, ir, drc, lvs, goals; not applicable: frozen, antenna, rebuilt, faults, record``.

Hold at FF, sign-off against flow
---------------------------------

The sign-off's worst hold path on build 17 runs from
``g_read_bus[1].u_read_bus.middle_data[378]`` to ``entry_data[378]``, both on
group gate 3's tree: -10.6 ps, with the clock at the launching register at
384.4 ps and at the capturing one at 484.1 ps (CRPR -38.3 ps). The flow's
extracted timing of the same path reads +11.3 ps, the clocks at 355.1 and
430.7 ps (CRPR -33.0 ps); reading its SPEF once for each corner gave the
same. Compared net by net (probe scripts, not in the flow):

- The trunk's nets, 0.160 um wide on M6 under the trunk's non-default rule:
  for ``fclk_trunk_repeater1_net`` (126 um of M6) the flow's SPEF has 475
  ohm and 32.8 fF, the sign-off's 1,682 ohm and 18.8 fF, as for a wire of
  the default width. The GDS holds the wire at 0.160 um. The trunk's stages
  come out 4 to 8 ps longer each in the sign-off at FF.
- ``clknet_2_0_0__030632_``, a tree net of the default width on the
  capturing side: equal totals in both (2,261 and 2,278 ohm, 39.9 and 39.7
  fF, in 54 and 24 resistor segments), yet its stage takes 67.2 ps in the
  flow and 85.0 ps in the sign-off at FF. Why was not traced.

The trunk is common to both registers, so its part largely cancels in the
reconvergence pessimism; the second difference sets this path. With the
sign-off's own SPEF files of build 17 (SS and FF, one a corner) read into
the flow's timer on build 17's final database, setup at SS read -19.5 ps
over 27 endpoints and hold at FF -16.0 ps over 149 endpoints (probe script):
the difference lies mostly in the parasitics; with the sign-off's files the
flow's timer reads hold 5.4 ps and setup 1.7 ps worse than the sign-off
does, which was not traced. The flow's
hold padding therefore works on a view of the clock that the sign-off does
not share; the two hold rows are back on the pending list with the
sign-off's figures. The slew pin is on it too.

Regional gate sites (build 17, commit c828e4c)
----------------------------------------------

On build 15's clock stage, group gate 0's registers came at 654.7 ps at
SS on the estimates, the target of every region; group gate 3's, which
mirror them, at 569.1 ps. A walk of group gate 0's tree right after the
tree builder (probe script, not in the flow):

================================  ==============  ===========  =======
Net (level)                       driver (um)     arrival      sinks
================================  ==============  ===========  =======
gate output                       (103, 387)      347.9 ps     7,556
root buffer                       (104, 388)      372.5 ps     7,556
level 1                           (198, 364)      415.1 ps     7,556
level 2                           (265, 321)      460.6 ps     7,556
level 3 (west)                    (182, 338)      505.8 ps     5,306
level 4                           (127, 372)      553.4 ps     4,325
================================  ==============  ===========  =======

The tree builder roots a tree at the middle of its sinks' box: the
registers span x = 11 to 611 um and the gate stands at 103 um, so the
chain ran 160 um east before its first branch and most of the tree came
back west. Group gate 3's tree branched at its second level.

Probes on the same placement, each the clock stage cut after the tree
builder:

======================================================  ==================
Probe                                                   group gate 0 (SS)
======================================================  ==================
as built                                                654.7 ps
return arbiter's 76 registers taken off (measurement)   590.1 ps
37 registers in the channels on a leg of trunk          648.7 ps (leg
repeaters (not kept)                                    894 ps)
near and far registers split, a buffer at the gate      716 ps near, 802
and legs beyond 250 um (build trial, not kept)          ps far
gates moved to the middle of their sinks' box           581.9 ps
======================================================  ==================

The split trial put a second buffer behind each gate and a long wire on
its output; its trees came later than the whole tree had, and every region
was delayed to 805 ps. The flow now moves each of the twelve gates along
its row to the middle in x of its sinks' box, a partition's clock pin
counting at the pin, before the trunk is built. On build 17's clock stage
the regions came before matching at 520.1 to 613.3 ps (subch gate 7 the
latest, group gate 0 at 581.9 ps), and the gates at 268.2 to 298.3 ps
(302 to 309 ps on build 15).

Subch gate 4's region (565.1 ps) was not matched to the target of 613.3
ps: no delay buffer at the gate's output came within the tolerance. It is
open; it does not set the skew (the ungated branch is earlier).

Hold at the pins (build 16, commit 8004721)
-------------------------------------------

The ECO's hold padding stops at its cap of buffers (RSZ-0060; 1,996
buffers and 305 resizes for 61 endpoints). On build 15, 17 read data
registers of reorder bank 0 behind ``mesh0_rsp_ready`` still missed hold at
FF (-5.6 ps at worst), each with 32.8 ps or more of setup slack (probe
script on the finish stage's extracted timing). The ECO now gives each
endpoint that still misses hold a BUFx2 at its pin while its setup slack
exceeds 20 ps: one round padded the 17, and the finish stage read hold at
FF +3.2 ps with setup unchanged. The router's violations rose from 5,823
to 5,984 with the new cells beside the register files' pins.

Slew at the pin (trial, not kept)
---------------------------------

The flow's own timer reads the sign-off's slew pin the same way on build
17's extracted wires (0.360 ns at ``remap207136/A``; 0.359 ns with the
sign-off's parasitics), but no stage checks slew after routing. A trial of
the ECO stage repaired the nets whose pins miss the limit there (one net,
the rest held) with ``repair_design -slew_margin 10``: the slew fell to
58.7 ps, but the repair made the driver a BUFx2 (a BUFx16f before) and
strung six BUFx2 behind it, on a register file's write data path, and fclk
setup at SS went to -226.3 ps (build 18, not kept). A repair there has to
weigh timing too.

The ECO stage now gives each pin over the limit on the extracted wires one
BUFx12f halfway between its driver and it (build 19, commit 4153b35, from
build 17's routes): ``remap207136/A`` at 94.4 ps, no pin over the limit in
the flow's timer, fclk setup at SS -21.1 ps over 30 endpoints, dclk3 -25.6
ps, hold at FF +4.9 ps, and 5,885 router violations, the ECO's incremental
routing moving them by about 200 as in builds 16 and 18. Equivalence (15.5
s), the scan shift and the flow gate pass on build 19. Build 19 is the
layout of this state; the sign-off's whole run is of build 17.

Builds
------

=====  ========  ============  ==========  ============  ===========  =========
Build  Commit    fclk setup    TNS (ns)    dclk setup    fclk hold    router
                 SS (ps, ep)               SS (ps)       FF (ps)      violations
=====  ========  ============  ==========  ============  ===========  =========
13     b2c1fc1   -29.1, 97     -0.87       +80.0         -5.7         5,823
15     a2078cf   -29.3, 102    -0.89       +79.0         -5.6         5,823
16     8004721   -29.3, 100    -0.89       +78.6         +3.2         5,984
17     c828e4c   -21.1, 28     -0.20       -24.9         +4.9         5,694
19     4153b35   -21.1, 30     -0.19       -25.6         +4.9         5,885
=====  ========  ============  ==========  ============  ===========  =========

Figures from the finish stage's extracted timing. Build 17's misses: a
partition 7 output into ``u_sched_port7.ntc_addr[21]`` (dclk3, -24.9 ps),
``u_ahb.haddr_q[5]`` to the ``ahb_hresp`` output (-21.1 ps), the call
arbiter's ``req_valid[14]`` to ``grant_line[14]`` (-20.2 ps) and the write
bus into partition 3 (-17.8 ps).

Own checks on build 17 (``make check-top``):

==========================  ==============  ==============  ==========
Figure                      build 13        build 17        limit
==========================  ==============  ==============  ==========
fclk insertion, SS          740.1 ps        694.6 ps        650
fclk skew, SS               184.9 ps        118.5 ps        120 / 60
fclk insertion, FF          485.9 ps        443.4 ps        650
fclk skew, FF               133.1 ps        80.2 ps         120 / 60
gate spread, SS             14.8 ps         15.7 ps         30
ungated branch, SS          555.2-613.9 ps  576.1-639.0 ps  530-580
dclk skew, SS               61.0 ps         61.1 ps         60
utilization                 38.7%           37.4%           55-62%
SLVT share                  20.6%           24.3%           35%
cells                       173,712         168,502
==========================  ==============  ==============  ==========

The skew within the top (60 ps) is still missed: its earliest registers
are the ungated branch's, whose own spread grew to 62.9 ps (the AHB-Lite
registers span x = 82 to 694 um), and its latest are at the matched
target. Equivalence of build 17's final netlist with the RTL (15.3 s),
the scan shift through all twelve chains and the flow gate pass, and each
of their bad cases fails as it should (the cut chain, the swapped inverter
and the flow gate's case).

Flat timing of build 17 (``make flat-timing``, both netlists and the flow's
own extracted parasitics): at SS in ``func`` fclk -20.5 ps over 32
endpoints and dclk3 -24.4 ps over one, the reset paths' bound met (+156.5
ps); at SS in ``shift`` met; at FF hold met in both modes (fclk +4.9 ps,
dclk0 +1.0 ps). It reads the flow's parasitics, so it shares the flow's
view of hold (section Hold at FF, sign-off against flow).

Not run: CI on builds 16, 17 and 19; the sign-off and flat timing on builds 16 and 19; the own clock checks on build 19, whose clock stage is build 17's.
