035: top supply, clock gate reset, scan enable and port buffers
================================================================

The whole sign-off of the top (runs/034) failed the reset crossing, static
IR drop, slew and the partitions' scan inputs in equiv and rtl. This record
covers the fixes and the seven top layouts that judged them. Each layout was
built in a build folder of its own from the one before (partition
unchanged: its DEF is that of runs/030), at 8 threads, and judged by the
flow's own reports, our own measurements and sign-off runs of chosen checks
(``--only``, each with its own ``--out``). None of these is a whole run.

==========  ==========  ==================================================
Layout      Commit      Change
==========  ==========  ==================================================
build 1     4d48bd0     shared gate reset synchronizer; supply of 14dc987
build 2     48ddc65     scan enable tree by bisection, kept from repair
build 3     eb95d04     per-gate synchronizers (c9a7623); port buffers
                        kept; slew margin 20%
build 4     e3057cd     flop-only synchronizers for the partitions too
                        (428e3e0); fanout 12; port buffer guard
build 5     b942e49     partitions' synchronizers as before
build 6     0bcf1c1     meant as the RTL of the freeze, but restored from
                        a later tree: the shared gate synchronizer of
                        4d48bd0 (as builds 1 and 2); flow as build 5
build 7     995b418     RTL of the freeze (c0f01c6); flow as build 5
==========  ==========  ==================================================

Partition scan inputs (equiv, rtl)
----------------------------------

Sign-off 1.6d still refuses partition pins in the scan entry's ``ports``
("matches no port of the final netlist"), but takes them in ``hold``. With
the twelve partition scan inputs held at 0 beside ``scan_en``, equiv passed
(6 of 6) and rtl passed (7 of 7, the 130 registers that runs/034 left
undecided now decided) on the layout of runs/031, and equiv again on
builds 2, 3 and 5. In functional mode a partition's scan input reaches no
register. The two ``tool:`` rows and the registers row left the pending
list (commit fe29ab7).

Reset of the regional clock gates (crossings)
---------------------------------------------

runs/034: ``fclk_rst_n`` reached the twelve gates' enables through
``enable || !fclk_rst_n``. Steps:

- build 1 and 2: one synchronizer for the gates (``u_gate_sync``). The
  check still found ``fclk_rst_n`` at the gates' enables, through the
  synchronizer's combinational term (``stage && rst_n_in``), and the shared
  output missed setup to the far gate by 144.6 ps at SS (sign-off slack on
  build 2: launch on the ungated branch at 622 ps, the gate's clock pin at
  294 ps, 13 buffers across the strip).
- build 3: a two-stage synchronizer for each gate whose output is its last
  stage alone. The gates' items left the crossings check; what remained
  (3,375 items) was ``fclk_rst_n`` reaching the partitions' ``frst_n`` and
  ``drst_n`` pins through the same combinational term of the top's
  synchronizers.
- build 4: those synchronizers flop-only too (``mcdp_top_reset_sync``,
  commit 428e3e0). The partition's whole sign-off run on it failed its bench
  run ``reset_f`` from a random start ("bank 1 grant without a bank request"
  in ``u_subch2.u_call_cdc``): with the reset input low from time zero the
  simulator sees no falling edge, so the flops kept their random value and
  the partition ran a cycle out of reset. Silicon clears them by level.
- build 5: the partitions' ``frst_n`` and ``drst_n`` keep the combinational
  term (commit b942e49); the gates keep their flop-only synchronizers.
  Bench 19 of 19 at the top and 16 of 16 in the partition's whole run, but
  that run then failed gatesim, every run from seed 3 on the synthesized
  netlist: "port 0: ready is 1 while the block reset is asserted" at 1 ns.
  From a random start with the reset low, the gates' synchronizers stay at
  their random value until the first fclk edge, so the mesh port's gate
  opens a cycle late and its ready register keeps its random value.
- build 6 (commit 0bcf1c1) was to return to the RTL of the freeze, but
  the files were restored from a tree that still held the shared gate
  synchronizer of build 1. Its sign-off crossings check failed on the
  gates' enables again, and flat timing read its output to the far gate as
  the worst fclk path (-180.1 ps at SS).
- build 7: the RTL of the freeze (commit 995b418). A force through
  flip-flops only cannot be told from a late one in such a simulation, and
  the combinational term is what the crossings check refuses; the crossing
  stays open, stated for the gates and the partitions' reset pins.

Supply (ir)
-----------

The sign-off's drop map of runs/034 put the worst points on the register
files (10 mW each in its power run, from their Liberty, against the 2 mW
that the specification counts) and in the top 50 um of the strip. Reading
the resistor currents of ``ir/VDD.current.csv`` near the write bank files:
each file's 14 mA came from an M7 strap up to 10 um away (pitch 19.98 um)
along the top's two M6 straps over the file, 4 to 5 mA on 5 to 6 um
segments, 20 to 32 mV there alone; M7 held 17 mV, M8 and M9 about 9 mV
each.

Changes (commit 14dc987): each register file has a grid of its own up to
M7 (M6 every 5.4 um, two M7 pairs over its 8.36 um, fed from M8), which
takes the place of the top's M6 and M7 over the file; M8 and M9 straps are
2 um wide (the deck's maximum) at a 6 um pitch; each bump is a 16 um pad
that feeds the M9 straps of its rail under it at four points
(``scripts/bumps.py``, 1,184 VDD and 980 VSS points).

Sign-off ``--only ir`` on build 1: VDD 4.13% (28.9 mV), VSS 4.45%
(31.1 mV), against 10.9% and 13.0%. The worst points are now cells in the
top rows of the strip (y 401 um), 26 um from the last VDD bump row and
51 um from the last VSS row; no segment holds more than 5 mV, so the rest
is spread over the M8 and M9 mesh to the bumps. The partitions' feed points
read under 0.8%. Not rerun on later builds (same grid).

Scan enable slew (electrical)
-----------------------------

runs/034 failed slew on 59 pins, up to 2.47 ns on scan enable pins. Read on
build 1: 48 slew violators in the flow's timer, all on the scan enable
tree, up to 1.45 ns at SS. The tree's level-0 groups took 24 loads in
placed order along 2.7 um bands and spanned up to 593 x 42 um (803 um of
wire). The functional SDC holds ``scan_en`` at 0, so repair saw those nets
as constant: slew repair left them alone and timing repair took out buffers
on them. Changes: groups by bisection of the loads across their longer side,
slew repair with the case lifted in the placement and clock stages, the
tree kept from timing repair between them (48ddc65), then a 20% slew margin
(eb95d04) and twelve loads a buffer (88c2e04). Sign-off electrical: build 2
19 pins over at SS (worst 0.357 ns), build 3 39 pins (0.393 ns), build 5
(see below).

Port buffers (electrical)
-------------------------

Build 2's sign-off found ``mesh0_req_valid`` and ``mesh0_rsp_ready``
meeting logic with no buffer: timing repair had moved loads onto the port
nets ahead of their buffers. Keeping the buffers from repair (build 3) left
``mesh0_rsp_ready``. Since build 4 the flow gives such a port a buffer of
its own after each repair and keeps port nets and their buffers from later
repair (5 buffers added after placement repair, none after the clock stage
on build 4).

Tried and not kept: a 1.5 um placement blockage along every register file's
pin edge, for the 1,600 M4 spacing markers that the router leaves at the
128x64 files' pins (one pin on every M4 track): 1,639 markers with it,
1,626 without, and fclk setup -285.6 ps.

Layouts
-------

Flow's own extracted timing (finish stage) and router check:

==========================  =========  =========  =========  =========  =========  =========  =========  =========
Figure                      runs/031   build 1    build 2    build 3    build 4    build 5    build 6    build 7
==========================  =========  =========  =========  =========  =========  =========  =========  =========
fclk setup, SS (ps)         -194.3     -156.9     -155.4     -188.9     -258.0     -86.1      -180.4     -208.9
fclk failing endpoints      1,895      1,205      1,771      1,741      n/r        199        1,898      1,158
fclk TNS, SS (ps)           -44,567    -61,395    -61,000    -41,643    n/r        -3,340     -60,485    -34,902
dclk setup, SS (ps)         -201.1     -114.8     -121.2     -112.1     -204.9     -95.7      -22.2      -201.2
fclk hold, FF (ps)          -20.9      -7.2       -7.8       -23.5      -20.1      -36.2      -22.3      -135.2
Router violations (finish)  5,367      6,372      6,445      6,244      6,200      5,386      6,005      5,704
==========================  =========  =========  =========  =========  =========  =========  =========  =========

n/r: not read. The figures move by tens of picoseconds between builds whose
changes touch few cells: the write bus stages to partition 0 and the read
bus paths from it set the worst setup in every build (the stages stand
about 250 um from the partition, runs/031), and the router's violations
rest where they did in runs/031 (M4 at the 128x64 register files' pins,
M6, M7 and V6 at the partitions' north edges).

Build 7 is the layout of this state, with the RTL of the freeze. Its hold
misses at SS too, by 142.1 ps over 312 endpoints: scan inputs of the merge
queues fed by the read bus registers, whose clock trees came out about
140 ps apart. Own checks on it (``make check-top``): utilization 36.3%,
SLVT 11.7%, 168,873 cells. Clock at SS: fclk insertion 915.0 ps, skew
340.8 ps, the twelve gate arrivals spread by 153.9 ps (12.3 ps on build 6,
whose trunk script and settings are the same), ungated branch 574.2 to
640.6 ps, dclk insertion 447.6 ps, skew 45.5 ps; at FF skew 242.0 ps, gate
spread 149.1 ps. The cause of the spread has not been read; it explains the
hold misses.

Build 6 (the shared gate synchronizer) for comparison. Own checks on it: utilization 35.6%
(fails 55 to 62), SLVT 11.4%, 163,128 cells. Clock at SS in both modes:
fclk insertion 737.5 ps (650), skew 122.9 ps, all of it within the top
(120 block, 60 top), gate spread 12.3 ps, ungated branch 614.6 to 670.7 ps
(530 to 580), dclk insertion 473.6 ps, skew 43.8 ps. At FF: fclk insertion
475.6 ps, skew 88.3 ps (fails the top's 60), dclk skew 39.6 ps. Scan shift
through all twelve chains passes (8,233 to 32,644 flops) and so does its
bad case; the final netlist is proved equal to the RTL (``make
equivalence-top``, 211 s) and its bad case is caught; the flow gate passes
with 17 pending items.

Build 5 (for comparison): utilization 36.8%, SLVT 23.7%, fclk insertion
744.9 ps, skew 147.4 ps (106.3 ps within the top), ungated branch 638.6 to
714.0 ps, dclk skew 64.9 ps at SS.

Sign-off runs of chosen checks
------------------------------

======================  ===============================  ===============================  ===============================
Check                   build 2 (48ddc65)                build 3 (eb95d04)                build 6 (0bcf1c1)
======================  ===============================  ===============================  ===============================
equiv, rtl              pass, pass                       pass, not run                    pass, not run
crossings               gates' enables, partitions'      partitions' reset pins           gates' enables, partitions'
                        reset pins                       (3,375 items)                    reset pins
setup, SS               -144.6 ps (gate synchronizer)    -170.1 ps, 1,100 endpoints       -167.5 ps (gate synchronizer),
                                                                                          1,350 endpoints
hold, FF                -25.5 ps, 872 endpoints          -21.2 ps, 1,041 endpoints        -28.0 ps, 594 endpoints
hold, SS and TT         pass                             -10.5 and -11.0 ps               -15.1 ps (4), -14.8 ps (11)
slew                    19 pins at SS (0.357 ns)         39 pins at SS (0.393 ns), 7 TT,  9 pins at SS (0.367 ns), 3 TT
                                                         5 FF
port buffers            2 ports                          mesh0_rsp_ready                  pass
parasitics              pass                             3 nets                           pass
lvs                     462 shorts, no open              not run                          not run
placement, grid,        pass                             not run                          not run
macros, structure
======================  ===============================  ===============================  ===============================

Build 7 has had no sign-off run; the checks above that its RTL and flow
share with build 6 (equiv, crossings through the combinational term, port
buffers) are expected alike, which no run of it shows.

Flat timing
-----------

``make flat-timing`` (OpenSTA, both levels' final netlists and extracted
parasitics, the partitions with ``-path``), SS in func, 18 GB and 21 to 30
minutes a session:

- build 2: fclk setup -157.9 ps (1,770 endpoints, write bus stage to
  ``u_subch0``'s landing register), dclk3 -120.8 ps (1), hold met, reset
  bounds met (+26.7 ps); shift mode at SS: setup met, hold -20.5 ps (21,
  ``mesh1_req_valid`` into the write bank's slot list).
- build 3: fclk setup -191.6 ps (1,433), hold -3.7 ps (2), dclk2
  -111.0 ps, dclk3 -84.0 ps.
- build 6: fclk setup -180.1 ps (1,615; the gate synchronizer to the far
  gate), hold -18.3 ps (14), dclk3 -21.5 ps (1), reset bound from
  ``fclk_rst_n`` into ``u_subch0`` -45.3 ps (5).

The FF sessions were ended by the kernel beside other runs, or stopped to
leave room; build 7 has no flat run.
