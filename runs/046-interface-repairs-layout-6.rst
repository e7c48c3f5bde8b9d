046: interface repairs at both levels and layout 6
===================================================

Simulation of the top against the interface found five defects, and a
review of the constraints and the CI gate found three weak checks. One
more defect (late write lines after a spacing breach, runs/044) and one
bench fault came up while they were mended. Each defect has a bench phase
that failed before its repair and passes after it. Both levels were then
laid out again from synthesis: the partition of this state, and layout 6
of the top. The commit messages give each repair's story; this record
keeps the runs.

Repairs
-------

==================================  ==========================================  ===========================================
Defect                              Repair                                      Bench phase (failure before the repair)
==================================  ==========================================  ===========================================
Request crossing overfilled at      The crossing has a place for each of the    burst, crossing phase: "write ... noticed
legal clocks (48 places, 72         72 credits (``REQ_FIFO_DEPTH`` 32), and     before 33 older requests of its port",
credits)                            its check judges every write against the    "notice of tag 20 ... matches no accepted
                                    true counts of both sides; the 570 MHz      request"
                                    floor of the crossing is gone
Two ports' requests to one line     Each queued request marks the other         collide, port stage order: "write #984
left the port stages out of         port's older requests to its line, and a    port 1 ... noticed while the older read
acceptance order                    head waits while a mark is set              #983 port 0 ... is not"
Port 1 waited without bound         The ports take the last credits of a        disable, port wait: "port 1: read 1 of 4
behind port 0                       subchannel in turn (bound in the            ... not noticed 1000 cycles after it was
                                    interface, Requests)                        offered"
Subchannel registers read old       The top holds every partition access for    ahb, register reads after an idle period:
values after an idle period         21 wait states, until a copy asked for      "subchannel 6 CALL_ERR_COUNT reads
                                    after the address phase is in the mirror    00000000 ... expected 1"
``subch_drained`` rose with a       ``subch_busy`` counts the requests for      disable, drained: "STATUS 00000010 shows
request still in a port stage       the subchannel in both port stages          subchannel 4 drained ... while read
                                                                                #6275 ... waits in port 0's stage"
Late write lines went on after a    A deferred call enters its queue only at    arbiter, after a breach: "87 of the 87
spacing breach (runs/044)           an edge without a write call                write lines called more than 120 edges
                                                                                after the last breaching call ... were
                                                                                poisoned"
==================================  ==========================================  ===========================================

The weak checks: the flow gate now excuses a fault only by a row of its
own stage and item, up to the row's figure (runs/045); the landed lines
into the encoder have their own bound of 1,198.5 ps, for the one-edge read
(the plan's Constraints); each channel reset is bounded to 666.6 ps toward
its ``fclk`` synchronizer.

The bench's reference model gave a read's progress to a twin read of the
same line from before a write to it, and reported two correct responses as
swapped data. A scratch random run with six shared lines and subchannels
held in turn showed it at two seeds of twelve; the DUT was right in each.
Twins must now have seen the same number of the line's write notices.

The bench's simulator did not compile the coverage build of the bench any
more once the new phases grew the initial process: it split the process
between the power-on fork's join counter and its use
(``__Vfork_1__sync was not declared``). The power-on releases now follow
one another without a fork. Two AHB-Lite paths were shortened for the
layout: ``CTRL`` and ``HASH`` reach the units from their registers only, and
the address check of the response is decoded in front of its pin
registers.

Function
--------

All on commit 0d6561c or later (``signoff run signoff/mcdp.toml --only
bench,coverage``):

==============================  =====================  =====================
Figure                          598844c                this state
==============================  =====================  =====================
bench, top                      19 of 19               19 of 19
coverage, top                   pass                   4 of 4 (2 of 1,070
                                                       points left out)
``rate_pct``                    93.8                   93.7
loaded latency                  110.7 ns               110.9 ns
write-only / read-only          84.2 / 68.9%           84.2 / 69%
==============================  =====================  =====================

The workload's rate moved by 0.1 with the port turns of the credit repair;
the project's simulator (``make bench-rates``) read 92.9 before and 92.5
after on seed 1, and 93.09 against 93.28 over seeds 1 to 8.

Partition
---------

Synthesis gave 87,599 cells with 25,175 registers and 14,656.7 um2 (87,378,
24,087 and 14,118.8 um2 at 598844c). The crossing's 24 new places hold
1,085 of the new registers. The layout keeps the outline of runs/039:

==============================  =====================  =====================
Figure (flow, final)            598844c (layout 4)     this state
==============================  =====================  =====================
fclk setup, SS                  +5.6 ps                +6.8 ps
dclk setup, SS                  +152.7 ps              +127.6 ps
hold, FF                        +9.2 ps                +8.7 ps fclk,
                                                       +10.8 ps dclk
router violations               0                      0
utilization (own script)        63.1%                  64.6% (miss)
fclk insertion, SS              189.4 ps               191.9 ps
skew, SS                        38.1 / 44.5 ps         38.0 / 47.2 ps
SLVT share                      3.2%                   4.9%
scan shift, both chains         pass                   pass
==============================  =====================  =====================

Top
---

Layout 6 is the top's flow on this RTL with the partition above, from
synthesis through the ECO stage, extraction and GDS, at 8 threads. The same
flow on commit 598844c gave layout 4's figures again on this machine.

==============================  =====================  =====================
Figure (flow, final)            layout 4               layout 6
==============================  =====================  =====================
fclk setup, SS                  -74.2 ps, 29           -104.3 ps, 86
dclk setup, SS                  +108.0 ps              +107.6 ps
hold, SS / FF                   +18.8 / +2.2 ps        +1.9 / +1.6 ps
router violations               3,679                  4,093
utilization (own script)        37.3%                  40.4%
SLVT share                      23.4%                  22.2%
clock target, clock stage       588.9 ps               652.0 ps
==============================  =====================  =====================

The clock stage brings every region's mean arrival to the latest region's
(``clock_match.rpt``). On layout 6 that was partition 7's gate at 652.0 ps
against 588.9 ps on layout 4, and every region followed. The placer had put
that merge queue's valid and three count registers at x = 399 to 493 um,
330 um west of partition 7, toward the OR of every queue's busy flag into
the groups' gate conditions; the gate stands at the middle of its sinks, so
its tree was rooted 150 um from the partition's clock pin. At the final
stage the fclk regions arrive at 667 to 725 ps (597 to 631 ps on layout 4),
and the misses are the write bus into partitions 0 and 1 (-104.3 ps), the
gates' enables (-102.6 ps at subchannel gate 7), the call arbiter into the
write banks' register files (-58.9 ps), the AHB-Lite ports and the mesh
ports' response ready.

Three changes were tried and not kept:

- All of each merge queue's registers in a region over its partition: the
  clock stage read -4,573.7 ps at SS, from the request stages' pushes into
  queue entries 300 um away.
- Only the valid and count registers there: partition 7's region came to
  604.3 ps, but group gate 0's tree came out at 697.8 ps (598.2 ps on
  layout 6), and the clock stage read -151.7 ps against layout 6's
  -113.4 ps.

- Layout 6's placement, with each partition gate's registers that lay
  outside the partition's column moved into it before the trees: the
  regions of partitions 6 and 7 still came at 690.5 and 683.2 ps before
  matching, and the target rose to 690.5 ps (stopped at the clock stage).
  The tree builder balances a partition's region against the partition's
  own 190 ps insertion from its view, which may set the region's arrival
  more than the registers' spread does; this was not traced.

The one-target clock scheme follows the latest of twelve regions, so any
region that placement stretches moves the whole top. Building each region
to its own arrival, with the budgets that the ports and the gates' enables
then need, has not been tried.

Sign-off
--------

The partition's whole run on this state (``-j 3 --record``, 99 minutes)
ended SIGNOFF PASS with 27 checks: setup +11.2 ps and hold +8.4 ps,
44.53 mW, IR drop 0.34% and 0.39%, mutants 26 of 30 (control 18 of 20),
coverage 99.8% of lines and 99.7% of branches. Its figures are recorded in
runs/signoff.csv. A first start stopped in coverage: the bench's simulator
did not compile the coverage build (see above), and the run was stopped and
started again after the bench's change.

On layout 6 the top's checks ran with ``--only``:

==============================  ===================================================
Check                           Result
==============================  ===================================================
lock, size, design, structure,  pass
crossings, placement, equiv,
rtl, grid, macros, power
levels                          pass (the partition's whole run above)
power                           776 mW at the workload, each partition at its own
                                run's 44.53 mW
ir                              open: 8.16% VDD, 8.30% VSS at the partitions' nodes
routing                         open: one open net (net236199 on M1), 565 shorts;
                                rules not judged (session killed for memory)
lvs                             fail: the same open net (not listed then, listed now)
                                and 77 shorts, one joining VDD, VSS and two signal nets
bench, coverage, mutants (CI)   19 of 19, 4 of 4, 22 of 30 (open; 24 before);
                                24 of 30 with the bench of 26b5a00
==============================  ===================================================

The first run of these was ended by the kernel for memory (12.3 GB in the
sign-off's own process beside the partition's run). A run of ir alone then
read 2.60% and 2.71% at the top's own cells with the partitions drawing no
current and 419 mW for the block, since it found no sign-off run of the
partition (that run's results were outside ``build/signoff``); with the
partition's run linked there, the block came to 776 mW and the partitions'
nodes set the drop.

Not run
-------

The top's whole sign-off run (about six hours) did not fit this session;
gatesim, drc and the timing checks of the top were not run on layout 6.
