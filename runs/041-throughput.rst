041: workload throughput, stalls by cause and the subchannel credits
====================================================================

The workload run gave ``rate_pct`` 84.9 against the goal of 95 on the frozen
RTL (design review, DR-21). We measured where the ports stall before
changing anything, tried three fixes, and kept one RTL change: each
subchannel now has 72 credits instead of 48. The workload run gives 93.8,
still below the goal, and the reorder slots are now what stalls the ports.

Measurement
-----------

``tb/mcdp_tb_rate_monitor.sv`` binds small monitors into the tracker, the
request crossing, the mesh port stage, the allocation, the reorder banks and
the return arbiter. It is compiled only by ``make bench-rates`` and never by
the sign-off's bench, which may not look inside the block. It counts over
the bench's 2 us measuring window (and over 800 to 1,900 ns in the
write-only run, which has no window of its own):

- tracker occupancy per subchannel, mean and share of ``dclk`` edges full,
- each port's cycles with ``req_valid`` high and ``req_ready`` low, put down
  to one cause: write slots, or for a full queue the first missing resource
  of its oldest request (reorder slot, credit, merge queue room, read cap),
  or none (queue room, the ready rule counting the queue before the cycle's
  take),
- credits left per subchannel and cycles with none,
- reorder slots in use, and by Little's law the mean read lifetime from
  allocation to release,
- read bus cycles in which a request was refused only for the far bank's
  write edge (DR-22).

The tracker means agree with the bench's own figures from ``STATUS`` within
0.2 entry, and the accepted counts with its ``ports accepted`` line.

Frozen RTL, sign-off's simulator (Verilator), seed 1, commit 9592136:

================================  ============  ============
Figure                            port 0        port 1
================================  ============  ============
accepted of 3,023 cycles          2,541 (84%)   2,239 (74%)
ready low, credits                217           561
ready low, queue room             250           221
ready low, reorder slots          15            0
ready low, write slots            0             2
ready low, read cap, merge queue  0             0
head waiting on credits           439           779
reorder slots in use, mean        111.1         97.5
read lifetime                     130.0 ns      131.9 ns
================================  ============  ============

The trackers held 30.8 to 34.4 of 40 entries on average and were full in
4.5% (subchannel 5) to 22.7% (subchannel 7) of the edges. Every subchannel
ran out of credits at times (14 to 271 cycles), with 8.9 to 13.9 of 48 left
on average. The read cap and the merge queues never stalled a port.

Cause
-----

The two ports can accept 2 lines per ``fclk`` cycle against 1.87 that the
eight subchannels can move, so 95% leaves the ports 11% of stalled cycles.
They stalled in 16% and 26%. Nearly all of it is credits, and a port that
waits for a credit of one subchannel holds its requests to all others, so
the other trackers drain. Of the 48 credits about 4 were on average neither
left nor in the tracker, on their way between allocation and the tracker and
back. That leaves about 4 requests to wait in front of a full tracker and
absorb the random spread of the hash. The request crossing has 48 places, so 40 of its places go unused
whenever the tracker is nearly full.

The write-only run (84.2%) stalls on write slots alone (263 of 1,650 cycles).
The spacing rule lets each subchannel take one write per 4 ``dclk`` cycles
from one bank, so at 1.4 G lines/s each subchannel would be busy all the
time. With 64 write slots spread at random over eight subchannels, a
subchannel that holds none of them idles, and the stream settles where the
slots run out. No change below reaches it: the slots are the bank's 64 lines.

Attempts
--------

Each attempt was run with the team's simulator (``make bench-rates``), seeds
1 to 6 (``+seed=N``), and its top synthesized with the partitions as black
boxes. The frozen RTL gives a mean of 85.7 there (84.9 in the sign-off's
simulator at seed 1).

1. Requests may pass older ones in the port queue. The queue kept its
   entries in order of acceptance and took the oldest whose subchannel had
   room, never past an older request of its subchannel or an older read of
   its ID. With port 0 first, queues of 8, 12 and 16 gave 90.5, 90.7 and
   92.5. With 16, turns between the ports at a subchannel's last credit gave
   92.7, and also preferring subchannels with 6 credits to spare gave 93.4.
   The top grew from 77,751 to 83,079 cells with 8 and to 92,999 with 16,
   against the top's limit of 84,000, and the choice among the entries
   lengthens the allocation path, which we did not time. Not kept.
2. More credits than places behind them. The top hands out 24 credits more
   than the tracker and the crossing's own 8 places (see Fill of the request
   crossing). +8, +16, +24 and +32 gave 91.4, 92.9, 93.6 and 93.8. Kept at
   +24. The top grows by 358 cells (a wider counter per subchannel) and the
   partition not at all.
3. Both, with a queue of 8, turns and the preference: 94.1 with 16 more
   credits and 94.4 with 24 more. The queue's 5,300 cells buy 0.8 points.
   Not kept.

A tracker of 48 entries on the frozen RTL gave 92.4 over seeds 1 to 3, with
the loaded latency up to 115 ns, because a port waiting on one full
subchannel still starves the others. It costs about 7,800 cells per
partition (runs/010), which the partition's fixed outline has no room for.
Not kept.

Fill of the request crossing
----------------------------

A credit is held from allocation until the tracker entry is released. The
crossing therefore holds at most the subchannel's credits less the entries
in the tracker and on the way. With the tracker full, 72 credits leave at
most 32 requests for its 48 places. With the tracker filling, its ``dclk``
side takes one request per ``dclk`` cycle, while the merge queue sends at
most one per ``fclk`` cycle. A burst of all 72 credits into an idle
subchannel then leaves about 72 x (1 - 0.667 / 1.4285) + 3 = 41 requests in
the crossing at its end, the 3 being the synchronizer's delay in ``dclk``
cycles. That bound rests on ``dclk`` running at 570 MHz or faster while
requests are outstanding (72 x (1 - r) + 3 <= 48 for r = 0.38 of ``fclk``),
which the interface now states. A stopped ``dclk`` with fewer than 24 tracker entries
in use would let the crossing overflow.

A new assertion in ``mcdp_subch_req_cdc`` (simulation only) checks the fill
at every ``fclk`` edge outside resets. The monitor reports the most that
each crossing held (team's simulator, seed 1): 42 in the burst run (all
requests to subchannel 0), 30 in the workload run, and no more than 30 in
any other run of the twelve.
With 104 credits (+56) the burst run fails on the assertion ("request
crossing holds 49 entries, beyond its 48 places").

Result
------

Sign-off's simulator, seed 1:

====================================  ================  ================
Figure                                48 credits        72 credits
====================================  ================  ================
``rate_pct``                          84.9              93.8
loaded latency                        110.5 ns          110.7 ns
accepted, port 0 / port 1             84.1% / 74.1%     87.5% / 87.1%
ready low on credits                  217 / 561         0 / 0
ready low on reorder slots            15 / 0            114 / 121
ready low on write slots              0 / 2             63 / 120
ready low, queue room                 250 / 221         200 / 148
tracker mean entries                  30.8 to 34.4      34.4 to 37.7
tracker full                          4.5% to 22.7%     7.2% to 34.2%
reorder slots in use, mean            111.1 / 97.5      121.9 / 120.1
read lifetime                         130.0 / 131.9 ns  138.6 / 139.1 ns
read bus refusals (DR-22)             279 / 207         315 / 287
``write_only_pct``                    84.2              84.2
``mesh_peak_pct``                     100               100
====================================  ================  ================

The ports no longer run out of credits. What stalls them now is the reorder
slots: a read holds its slot 139 ns, against the plan's 144 ns at 95%, and
the slots of a port ran out in 29 and 49 cycles of the window. The extra
credits add the wait in front of a full tracker to that lifetime, which is
why more than 24 gains little. The read bus refusals delay about one line in
six by a cycle, well under a nanosecond of the lifetime, so DR-22's queues
would not move this figure and were not built.

Synthesis (slow corner, 3 threads; the top with the partition's timing views
of the last layout build):

==============================  ================  ================
Level                           48 credits        72 credits
==============================  ================  ================
``mcdp_subch`` cells            86,367            86,367
``mcdp_subch`` cell area        13,979.5 um2      13,979.5 um2
``mcdp`` cells (black boxes)    77,751            78,109
``mcdp`` area with macros       157,486.8 um2     157,535.7 um2
==============================  ================  ================

The partition's netlist is unchanged, so its layout and views stand.

The bench's read-only phase of ``write_only`` (commit 9e87716) was run on a
copy that joins the bench and RTL of commit 821a30c with the three RTL files
of this change: ``read_only_pct`` 68.9 as with 48 credits, ``rate_pct``
93.8, ``write_only_pct`` 84.2, and the same eleven of twelve runs passing
(``disable`` as below).

What failed or was not checked
------------------------------

- The bench's ``disable`` run fails at seed 1 in the sign-off's simulator at
  both levels: a write to subchannel 3, accepted in the same cycle as the
  ``CTRL`` write that enabled it again, is sent on (the interface allows
  either outcome within two cycles), while the bench counted it as dropped
  ("notice of tag 0 ... matches no accepted request"). The bench classifies
  a request by ``CTRL`` as it stood when its own AHB-Lite write returned, a
  cycle or more after the data phase. The frozen RTL fails the same way at
  ``+seed=5``. With the bench marking the changing enables as either outcome
  for the whole AHB-Lite write (a local copy, not committed), all twelve runs
  pass with 72 credits, and ``disable`` passes at seeds 1 to 6. The run
  stays on the pending list until the bench carries that fix.
- The goal of 95 is missed: 93.8 at seed 1. The write-only stream is at
  84.2% against the stated 93%.
- The top's layout was not rebuilt. Its timing and routing with the wider
  credit counters are unchecked, and the synthesized slacks above are before
  any repair. Coverage and mutants were not run.
