047: register file abstract, clock-stage moves, channel blockages, layouts 7 to 9
=================================================================================

Layout 6 of runs/046 left 4,093 router violations and missed fclk setup by
104.3 ps. The causes found were mended in the flow, and the top was laid
out again as layouts 7 to 9. The RTL, the constraints and the partition are
those of runs/046; only the top's flow changed. All layouts ran at 8
threads.

Register file abstract
----------------------

3,709 of layout 6's 4,093 violations lay within 0.1 um of the pins of the
reorder banks' ``fakeregfile_128x64`` files, and 6 at the write banks'
``fakeregfile_64x64``. The kit's abstract of the 128x64 file runs its M4
supply stripes to 0.048 um of the pin edge, beside pins that are 0.024 um
squares at that edge, while its M4 obstruction starts at 0.1 um. Every wire
that reaches such a pin then breaks M4 end-of-line and corner spacing to a
stripe. The 64x64 file ends its stripes at 0.096 um.

``scripts/regfile_lef.py`` writes a run-time copy of the 128x64 abstract
with its stripes ended 0.096 um inside both edges, and the layout, the clock
check and the sign-off's ``[[macro]]`` entry read it. To judge the abstract
alone, layout 6's clock-stage DEF was read again with each abstract (its
placement, trees and kept cells unchanged) and routed by the route stage:

==============================  ================  ================
Route stage from layout 6's     kit abstract      new abstract
clock stage
==============================  ================  ================
router violations, first pass   20,932            18,142
router violations, end          3,378             0
fclk setup on global routes     -135.6 ps         -130.2 ps
==============================  ================  ================

The kit abstract's run gave 3,378 against layout 6's 3,324, since the DEF
did not carry every setting of the database; the new abstract's run is
compared with it.

Enable cones and port registers
-------------------------------

A clock gate's enable is checked at the gate's own clock pin, about 420 ps
ahead of the registers that drive it. On layout 6 the enables of subchannel
gate 7 and group gate 0 ran 200 um from those registers over buffer chains
and missed by 102.6 and 83.2 ps. The clock stage now moves each enable's
cone (its registers, the reset synchronizer ahead of them and the logic
between) to its gate before the trees are built, and takes the buffers on
it out.

The AHB-Lite ports leave 367 ps of the period to the outside. On the first
trials below, up to 490 cells of the AHB-Lite slave stood in the channel
between partitions 3 and 4, its data registers up to 114 um from their
pins, and its input registers missed setup (up to 46 ps) and hold (up to
33 ps at FF) at once, so hold padding could not take them. The clock stage
now moves each register that an AHB-Lite input reaches through buffers
alone, and each that drives an output that way, to the cell at its pin.

Delay cells at a tree's root
----------------------------

On trial C the ungated registers came at 490 to 994 ps against 606 ps
matched. The matching had put a BUFx2 at the ungated tree's root, which
gave 123 ps with 135 ps of slew, and the clock stage's slew repair then
strung eleven BUFx2 along that clock net. The matching now takes no delay
cell whose output slew passes 80 ps at SS, and the delay cells' output nets
are kept from repair.

Trials
------

Trials A to E ran on commit 1b5823f with the clock-stage changes of the
table in the working tree; F is commit 3c098d1. The new abstract changes
the placer's routing estimate slightly, so every
trial from the floorplan on has a placement other than layout 6's (A to F
share one, but for C).

=====  ============================================  ===========  ===========  ===========  ==============
Trial  Change                                        clock stage  global       final fclk   final hold at
                                                     fclk, SS     routes,      setup, SS    FF; router
                                                                  repaired
=====  ============================================  ===========  ===========  ===========  ==============
A      new abstract                                  -30.0 ps     -86.6 ps     stopped      stopped at the
                                                                                            second router
                                                                                            pass
B      A and enable cones                            -48.6 ps     -62.8 ps     -46.2 ps     -11.4 ps (31
                                                                                            inputs); 0
C      B and soft blockages over the channels        -385.5 ps    stopped      stopped      stopped
D      B, slew limit at the roots, hold cap 2%       -69.3 ps     -100.0 ps    -48.8 ps     -24.8 ps (cap
                                                                                            reached); 0
E      D and AHB-Lite port registers (ungated root   -46.2 ps     -68.4 ps     stopped      stopped
       at 50 ps)
F      E with the ungated root at 80 ps (layout 7)   -72.5 ps     -86.0 ps     -62.0 ps     +0.5 ps; 0
=====  ============================================  ===========  ===========  ===========  ==============

Trial A was stopped at the router's second pass (181,533 violations), which
was a misreading: B routed the same placement to zero. On C the soft
blockages kept the AHB-Lite cells out of the channels, but with the delay
cell above the ungated registers came 400 ps late, and ``dclk3_rst_n``
missed its 666.6 ps bound by 96 ps over a chain of small buffers in the
channel; with the slew limit in place they gave layout 9 (below). On F no
delay cell met the 50 ps limit at the ungated root, which stayed 54 ps
early; it was stopped once F had routed.

Layout 7
--------

==============================  ==================  ==================
Figure (flow, final)            layout 6            layout 7
==============================  ==================  ==================
router violations               4,093               0
fclk setup, SS                  -104.3 ps, 86       -62.0 ps, 39
dclk setup, SS                  +107.6 ps           +49.8 ps (dclk3)
hold, SS / FF                   +1.9 / +1.6 ps      +15.4 / +0.5 ps
clock target, clock stage       652.0 ps            644.0 ps
==============================  ==================  ==================

The fclk misses of layout 7 are all but one in the AHB-Lite slave: the
combinational ``ahb_hresp`` and ``ahb_hreadyout`` (-62.0 and -36.4 ps), the
``hrdata`` registers to their pins (-34.2 ps), the address decode into
``bad_q`` and ``is_part_q`` (-48.8 ps) and the partitions' register words
into ``part_rdata`` (-32.4 ps); the other is a call arbiter grant
(-11.1 ps).

Layout 8
--------

Layout 8 is layout 7's routes through the ECO stage with two changes: its
setup repair may resize cells as well as swap their threshold voltage, and
its hold padding aims 4 ps beyond zero. The padding stopped at its cap of
2% of the cells, the resized cells were placed again and 11,864 nets were
routed again, with no router violation.

==============================  ==================  ==================
Figure (flow, final)            layout 7            layout 8
==============================  ==================  ==================
fclk setup, SS                  -62.0 ps, 39        -43.3 ps, 45
dclk setup, SS                  +49.8 ps            +50.0 ps
hold, SS / FF                   +15.4 / +0.5 ps     +26.3 / +2.4 ps
router violations               0                   0
==============================  ==================  ==================

The sign-off's slack and electrical checks on layout 8 (``--only
slack,electrical``, 19 minutes) read setup at SS -44.7 ps over 36
endpoints (worst ``ahb_haddr[11]`` into ``u_ahb.bad_q``), hold at FF
-1.0 ps over 5 endpoints (``mesh0_rsp_ready`` into reorder bank 0's read
data registers), the output ports met, and electrical passed. Layout 7's
whole run had read -51.2 ps, -1.5 ps and -1.8 ps at ``ahb_hresp``.

Flat timing across the hierarchy (``make flat-timing``) on layout 8 reads
fclk setup at -39.4 ps over 44 endpoints at SS in ``func``, and hold at FF
short by 1.5 ps on two ``dclk3`` endpoints (``sch6_call_tag[3]`` into
``u_sched_port6.part_call_tag[3]``) in both modes; ``shift`` at SS meets
every check.

Layout 9
--------

On layout 8 most of the remaining misses ran through cells of the
AHB-Lite slave that the placer had put deep in the channels between
partitions: the partition word register ``part_rdata[82]`` stood at
y = 98.6 um in the channel between partitions 1 and 2, 200 um south of the
strip, behind 14 buffers from the slave's decode. Layout 9 adds soft
blockages over the channels in the floorplan, so that only buffers go
there, and is otherwise layout 8's flow. The placement changed with them,
and the clock target came down from 644.0 to 605.3 ps.

==============================  ==================  ==================
Figure (flow, final)            layout 8            layout 9
==============================  ==================  ==================
fclk setup, SS                  -43.3 ps, 45        -0.4 ps, 2
dclk setup, SS                  +50.0 ps            +82.0 ps
hold, SS / FF                   +26.3 / +2.4 ps     +14.9 / 0.0 ps
router violations               0                   0
clock target, clock stage       644.0 ps            605.3 ps
utilization (own script)        38.7%               37.8%
SLVT share                      25.2%               21.8%
==============================  ==================  ==================

The two misses are ``mesh1_rsp_ready`` into reorder bank 1's skid
registers. The ECO stage's hold padding stopped at its cap of 2% of the
cells. The clock check reads at SS ``fclk`` insertion 687.0 ps against 650,
the top's skew 85.5 ps against 60, block skew 88.6 ps, the gates' spread
20.7 ps and ``dclk`` 433.9 ps with 55.8 ps of skew; at FF every limit is
met (429.4 ps of insertion, 47.3 ps of top skew). The scan shift passes
all twelve chains. Flat timing reads ``fclk`` setup -1.3 ps on one endpoint
at SS in ``func``, and ``dclk3`` hold -6.2 ps on three scheduler port
inputs at FF in both modes.

The sign-off's slack and electrical checks on layout 9 (``--only
slack,electrical``, 21 minutes) read setup at SS -1.3 ps over 5 endpoints
(-3.8 ps in all, ``ahb_hwdata[19]`` into ``u_ahb.hwdata_q[19]``) and hold
at FF -3.4 ps on one endpoint (``ahb_haddr[10]`` into ``u_ahb.is_part_q``);
the output ports and electrical passed.

Sign-off
--------

The top's whole run on layout 6 (``--record -j 3``) began at 10:19 and was
stopped after 62 minutes, once layout 7 had routed. By then lock, size,
structure, design, equiv, placement, crossings, grid, rtl, corners, bench,
power, macros, coverage and gatesim had passed; electrical failed on its
stale pending row (no pin over the slew limit any more), parasitics on the
open net ``net236199``, and slack on hold at FF (-5.4 ps over 9 endpoints,
``u_reset.pending[7]`` into ``g_merge[7].u_merge_queue.req_valid``, where
the flow read +1.6 ps); setup at SS read -106.7 ps over 176 endpoints; ir
read 8.16% and 8.30% as before, and lvs the same open net and 77 shorts.

The whole run on layout 7 (``--record -j 4``, pending list of commit
71dcf26) began at 11:24 and ended at 15:25. Its two timing audits at SS
ran side by side from about 12:02 and took about three hours each.

=============  ==============================================================
Check          Result on layout 7
=============  ==============================================================
passed         lock, size, structure, design, placement, grid, crossings,
               equiv, coverage, rtl, macros, power, electrical, parasitics,
               bench (19 of 19), corners, gatesim, lvs, drc, exceptions,
               constrained, sdc
slack          fail: the output ports at SS, -1.8 ps at ``ahb_hresp`` from
               ``u_ahb.hready_q``, on no pending row; open: setup at SS
               -51.2 ps over 32 endpoints (``ahb_haddr[11]`` into
               ``u_ahb.bad_q``), hold at FF -1.5 ps over 2
               (``ahb_haddr[7]`` into ``u_ahb.haddr_q[7]``)
ir             open: 8.16% and 8.30% at the partitions' nodes
mutants        open: 24 of 30 caught
clocks         open: port skew 38.3 ps against 33.3 ps on 28 of 2,455 port
               registers at SS, clock slew at TT 61.1 ps against 60 ps on
               10 of 23,608 pins
routing        pass (6 of 6 items); levels pass
goals          open: ``bench_rate_pct`` 93.7 against 95, die area 315,913
               against 266,000 um2
record         18 figures written to runs/signoff.csv (power 775.92 mW,
               setup -51.2 ps, hold -1.5 ps)
verdict        SIGNOFF FAIL: 24 checks passed; failed: slack; open:
               mutants, ir, clocks, goals
=============  ==============================================================

At about 13:20 the disk filled with the trials' build copies. A trial's
ECO stage failed to write its parasitics then, and one DRC window of the
whole run was started in that minute; the space was freed at once, and
the drc check passed all of its items. While the run went on, ``make
flat-timing`` in the shared build folder ran the ECO and finish stages
again after the ECO stage's commit, so that the folder held layout 8's
database; the run works from copies of the DEF and database that it made
at its start, and the GDS that it reads was not written again.

Two runs of the routing, lvs, parasitics, power, ir and levels checks on
layout 9 were ended by the kernel for memory (15.5 GB in the command's
own process, beside the whole run's 20 GB); their own scores had been
raised so that the whole run would be spared. Started again once the
whole run had ended (``--only routing,lvs,parasitics -j 4``), lvs and
parasitics passed on layout 9 in 26 minutes; its routing check, which
took four hours on layout 7, was still running when this record was
written. Power, ir and levels have not judged layout 9.
