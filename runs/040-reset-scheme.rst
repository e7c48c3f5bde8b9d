040: reset scheme through flip-flops only, and write calls served with a full crossing
======================================================================================

The top's whole sign-off run of runs/038 left the crossings check open on
``fclk_rst_n`` (item ``mcdp:crossings:reset/fclk_rst_n``, review finding
DR-17), and review finding V-1 was open since the RTL freeze. This record
covers the cause of the failure that made runs/035 take its flip-flop-only
synchronizers back, the reset scheme that replaces the combinational term,
the specification of the reset state, and the fix of V-1. Everything here
ran on the RTL, on synthesized netlists and in the reset checks; no layout
was built, so the crossings check itself has not judged the new RTL.

From the sign-off report of build 17 (runs/038):

.. code-block:: text

   OPEN  crossings    2 of 3 items passed, 1566 s
         fail reset/fclk_rst_n: fclk_rst_n reaches g_group_gate[0].u_gate.u_icg.ENA, which is
         no flip-flop, fclk_rst_n reaches g_group_gate[1].u_gate.u_icg.ENA, which is no
         flip-flop, ... and 3384 more

Why the flip-flop-only chains failed in runs/035
------------------------------------------------

We extracted commit 428e3e0 (build 4 of runs/035) into a build folder and
ran the partition's bench there (``--only bench``). It failed as recorded,
in ``reset_f`` with ``+verilator+rand+reset+2 +verilator+seed+7``. A probe
added to that copy printed the reset path around the first edges:

.. code-block:: text

   PROBE 0.001 rstin=0 frst_n=1 gsync1=01 genable=1110 ssync2=00 senable2=0 s2.f_rst_n=0 chk=0 grant=0
   PROBE 0.334 rstin=0 frst_n=0 gsync1=00 genable=1111 ssync2=00 senable2=1 s2.f_rst_n=1 chk=1 grant=1
   MISMATCH at 1.000 ns: port 0: rsp_valid is 1 during the block reset
   [1000] %Error: mcdp_subch_call_cdc.sv:272: ... bank 1 grant without a bank request

Both gates in question were open at the first edge (their own synchronizers
started at 0), so a chain behind a closed gate was not the cause in this
run. The cause was the top's block synchronizer: its flops start random,
and a simulation whose reset is low from time zero shows them no falling
edge, so ``frst_n`` stayed at its random 1 until the first ``fclk`` edge
cleared the stages. At that edge the top and partition 2's reset register
ran once out of reset from random state. Partition 2's checks had armed on
the random 0 of its reset register before the edge, and at the second edge
they judged the call arbiter's random grant. The bench's own check of
``rsp_valid`` judged the second edge too. Build 5's gatesim failure in
runs/035 (a mesh port ready at 1 ns), as that record reads it, is the same
loss of one edge behind a gate whose synchronizer started at 1 and whose
enable register at 0, which is the case of DR-8; we did not run it again.

So no flop-only scheme can show the reset state at the second edge from
such a start, and silicon cannot promise it either, because the
synchronizer's output may fall too close to the first edge for the
registers behind it. The fix is to state the edge from which the reset
state holds, to arm the checks only once the reset has acted, and to keep
every gate open from the second edge whatever the start.

RTL
---

- ``mcdp_reset_sync``: the output is the second flip-flop alone. Its stages
  keep the asynchronous clear, so the reset still asserts at once in
  silicon and releases on the second edge, as before (commit 2c0a461).
- Each of the twelve regional gates has such a synchronizer of its own,
  cleared by ``fclk_rst_n``, whose output ORs into the gate's enable. This
  is the structure of build 3 of runs/035, which the crossings check
  accepted at the gates; one synchronizer shared by the gates had missed
  setup to the far gate by 144.6 ps in builds 1 and 2.
- The partition's checks arm only after their reset has been low at two
  edges in a row (commit 7abb318). From any start the reset register is low
  from the second edge on until the release, so two low samples in a row
  can only come from the real reset. These are assertions only; the
  partition's netlist is byte for byte that of commit 3eca07d.

Crossings
---------

The crossings check's ``reset`` scheme requires the raw reset to reach
nothing but ``synchroniser`` chains: one foreign signal into each first
stage, every stage but the last feeding only the next flip-flop, gated only
by design.json's resets, static signals or those listed in ``gated_by``
(``signoff help logic``, crossings). In the new RTL:

- ``fclk_rst_n`` reaches only the clear pins of the block synchronizer and
  the twelve gate synchronizers, and, through an AND with ``dclk<c>_rst_n``
  (two design.json resets), the clear pins of the four channel
  synchronizers.
- ``dclk<c>_rst_n`` reaches only that AND and the clear pins of the
  channel's ``fclk`` synchronizer.
- Every first stage takes a constant 1 and feeds only the second stage. The
  second stage drives the logic, the gates' enables and the partitions'
  ``frst_n`` and ``drst_n`` pins. The synthesized top has 42 asynchronous
  clear flops: 18 before (the block, four channel and four ``fclk`` view
  synchronizers) and 24 for the gates.

The top's configuration lists both inputs under the reset scheme already.
No synchronizer was renamed: the SDCs name only the ports and the
partition's ``u_reset`` registers, which did not change, so no file in
``constraints/`` or ``signoff/`` was touched. The check needs a layout and
was not run. The pending row ``mcdp:crossings:reset/fclk_rst_n`` stays
until a run judges it.

Specification
-------------

The interface (Resets) now lists the synchronizers, the edges at which each
output holds its reset value and may be checked, and the basis of the
minimum lengths in edges of each clock (commit 2096a08). The plan (Clocks,
resets and modes; Clock gates) follows it. The release figures did not
change, because the synchronizers release as before, and the release run
below measures the same figures as at the freeze.

Tests
-----

``make reset-x`` gains ``+reset=start``, every reset low from time zero, and
all three runs now check the reset values during the reset at the
interface's edges. ``make reset-timing`` checks that every gate enable is 1
just after the assertion, the mesh ports' reset values by ``fclk`` edge 2
and ready low by edge 11 of a channel reset (commit 7371afc). Both ran again
on commit 9889505 with the same results.

=======================================  ==========================================  ======================================
Check                                    Result                                      Bad input, seen to fail
=======================================  ==========================================  ======================================
``make reset-x``, block, all, start      RESET-X PASS; 2, 10 and 57 reset state      scheduler port without its
                                         checks                                      ``flush_req`` reset (start)
``make reset-x-case``                    fault caught                                (existing case)
``make reset-timing``                    RESET-TIMING PASS; mesh ports in reset at   gates without their own
                                         edge 1 of 32 minimum block resets, ready    synchronizers; a mesh port that keeps
                                         low at edge 9 of every idle channel reset,  ready in reset; ``in_reset`` taken
                                         6 to 8 with the gates open                  three edges late (edge 12)
=======================================  ==========================================  ======================================

Release figures of ``make reset-timing`` on this RTL, as in the interface:
``req_ready`` 12.999 to 13.956 ns after a minimum block reset and 13.067 to
13.692 ns after a minimum channel reset, ``in_reset`` at the sixth edge of a
channel reset behind a closed gate (3.371 to 3.996 ns), cleanup 19 edges
after the report.

Benches, ``signoff run ... --only bench``, each with its own ``--out`` under
the build folder:

===========================  =================  =================  =================  =================
Configuration                428e3e0            7abb318            4bf279b            9889505
===========================  =================  =================  =================  =================
``mcdp_subch`` (16 items)    15 of 16           16 of 16           16 of 16           16 of 16
                             (``reset_f``)
``mcdp`` (19 items)          not run            19 of 19           19 of 19           19 of 19
===========================  =================  =================  =================  =================

The figures stayed at ``bench_rate_pct`` 84.9, loaded latency 110.5 ns,
``mesh_peak_pct`` 100 and ``write_only_pct`` 84.2 in every passing run.

Gate level: ``poppy sim`` with ``--two-state=random:N`` (and the starts 0
and 1) over the whole DUT, on the synthesized top with the partitions' RTL,
and on the top's RTL with partitions 2 and 3 as the synthesized partition,
both of commit 9889505 with the bench of commit 862bf92. All eight partitions
as netlists took 7.3 GB and was stopped, beyond this machine's share. The
scripts that ran them stay in the build folder.

==================================  ===========================================  ==========================
Netlist                             Runs                                         Result
==================================  ===========================================  ==========================
top, synthesized (78,139 cells)     ``reset_f``, ``reset_d``; random 1 to 3,     10 of 10 BENCH PASS
                                    all 0, all 1
partitions 2 and 3, synthesized     ``reset_f``, ``reset_d``; random 1 to 3,     10 of 10 BENCH PASS
(87,378 cells each)                 all 0, all 1
both                                ``late +chopped_writes=24``, random 1        2 of 2 BENCH PASS
top, with the bench and partition   ``reset_f``; random 1 to 3, all 0, all 1     3 of 5 fail, as runs/035:
RTL of commit 2c0a461                                                            ``rsp_valid`` at the
                                                                                 second edge, the flush
                                                                                 request, the DFI enable
==================================  ===========================================  ==========================

The last row is the bad case of this check: the bench and the partition's
checks as they judged before this record fail from random starts at gate
level as they did in runs/035.

Before commit 862bf92 the top's runs from random starts 2 and 4 failed at
``dclk`` edge 3 of the power-on reset (``dfi_wrdata_en is 1 during a
reset``): the partition's ``dclk`` side passes ``drst_n`` through its own
reset register, so the write enable holds 0 from edge 4, which the
interface gives. The bench's DFI check now starts there.

Bench edits
-----------

Only checks that failed on the new RTL were changed, each to the edge that
the interface gives: the mesh ports' reset check from the third ``fclk``
edge (``mcdp_tb_mesh.sv``), the flush request counted in edges rather than
in periods, since ``dclk2`` and ``dclk3`` give their first edge more than a
period after time zero (``mcdp_tb_scheduler.sv``), and the DFI write enable
from the fourth ``dclk`` edge (``mcdp_tb_phy.sv``), in commits 7abb318 and
862bf92. Nothing else in ``tb/`` changed; the new reset runs of the bench
are written from the interface elsewhere.

V-1: write calls with a full crossing
-------------------------------------

The refused calls of ``+test=late +chopped_writes=24`` came from the
tracker's single ready for both banks: each sequence sends its writes to the
two banks in turn, and a call was refused while the other bank's queue was
full. Each queue now reports its own room. A call that finds its own queue
full, which needs a scheduler that calls one bank far faster than the
spacing rule, is still served: it takes no landing place, so its DFI edges
carry the poison pattern, and its tracker entry is marked deferred. The
lowest deferred entry is chosen one edge ahead and pushed once its queue had
room for two calls at the edge before, ahead of that edge's call, which is
deferred in turn. Its bank request still takes the line from the top and
frees the slot there. A release that comes while the entry is deferred is
held and counted at the push, so up to four releases can fall on one edge,
which the credit count now takes. The interface (Spacing rule) and the plan
(Write path) say so.

The first form (commit 4bf279b) chose the entry in the same edge from the
queues' room and pushed it only at edges without a call or an extra release.
That put the call decode, the pointers' compare and the choice's 40-entry
chain in front of the credit count: the synthesis estimate read -10.7 ps on
``dclk`` there, and -135.1 ps after a first change of the choice, where the
freeze's partition has no ``dclk`` path among its 20 worst. The final form
(commit 9889505) reads +23.8 ps at its worst ``dclk`` endpoint; the worst
path of the partition stays the ``fclk`` landing select from ``wr_tag``
(-56.4 ps, -59.9 ps at the freeze), all in the synthesis estimate.

==================================================  ==========================  ===========================
Run                                                 2096a08 (before)            4bf279b and 9889505
==================================================  ==========================  ===========================
``+test=late +chopped_writes=24``                   BENCH FAIL, watchdog at     BENCH PASS at 6 us (no call
                                                    12 us                       deferred on 4bf279b)
probe: the chopped phase with every write on        not run                     BENCH PASS with 14, 24 and
bank 0                                                                          40 writes; 8, 28 and 56
                                                                                calls deferred in each
                                                                                subchannel, all pushed
                                                                                later, 0 to 56 releases
                                                                                held
==================================================  ==========================  ===========================

The probe is a copy of the bench and of the tracker with counters, outside
the repository. The run stays outside the bench's twelve runs, which its
owner keeps, and is run as ``+test=late +chopped_writes=24``; no run of the
list reaches a full queue, so the deferred path is covered by no listed run.

Synthesis
---------

``make synth-subch synth-top`` at one thread. The top takes the partition's
views of the existing build (``build/mcdp_subch/views`` copied from the
main build folder, since no partition layout was built here); its netlist
does not depend on the partition's RTL.

=====================  ==============  ================  ================  ================
Level                  3eca07d         7371afc (resets)  4bf279b (V-1)     9889505 (V-1)
=====================  ==============  ================  ================  ================
Partition cells        86,367          86,367            91,596            87,378 (+1,011)
Partition registers    23,965          23,965            24,045            24,087 (+122)
Partition area (um2)   13,979.5        13,979.5          14,168.6          14,118.8 (+1.0%)
Top cells              77,751          78,139 (+388)     78,139            78,139
Top registers          23,526          23,550 (+24)      23,550            23,550
=====================  ==============  ================  ================  ================

Both synthesized netlists of commit 9889505 were proved equal to their RTL
with the project's equivalence script, pointed at the synthesized netlist
instead of the final one and with no scan port removed (partition 21.8 s,
top 14.0 s with the partitions as boxes).

The reset change adds no partition cell. V-1 adds 1,011 cells and 122
registers to the partition (the deferred, held and chosen flags, the two
room registers). In commit 4bf279b about 4,400 of its cells were the landing
buffer's load multiplexers mapped anew (an AO32 and an inverter per bit in
place of an OAI22, the logic unchanged); the final form maps them as at the
freeze. At 1.0% more cell area the partition's 60.9% utilization of runs/013
would become about 61.5%, within its 62% outline; no layout was built to
confirm it.

Not run, open
-------------

- The crossings check, and every layout check: no layout was built.
- The timing of the twelve gate synchronizers and of ``frst_n`` from the
  block synchronizer's flop to the far partitions; build 3 of runs/035 had
  the same gate synchronizers.
- The whole gate-level list of twelve runs, and the partitions' netlist in
  all eight places at once.
- Mutants at either level, and coverage at the top. The partition's coverage
  (``--only coverage`` on commit 9889505) passes at 99.03% of lines and
  98.63% of branches (99.48% and 98.89% at the freeze); the two new points
  left uncovered are the tracker's deferral of a call and the hold of its
  release, which no listed run reaches. Mutant 1 of the top's draw named
  ``push_ready``, which no longer exists.
- ``signoff/pending`` was not edited: the crossings row and the mutants row's
  reason (a full call crossing refused by the RTL) need a new run to be
  judged.
