044: deferred write calls after a spacing breach
=================================================

A long spacing breach on one bank left every later write line of the
subchannel poisoned, under legal calls, to the end of the run. A write call
that finds its bank's call queue full is poisoned and its tracker entry waits
as deferred. The lowest deferred entry took the queue's one push per edge
ahead of that edge's write call, which was then deferred in turn. With both
banks called legally every second edge, the entry chosen two edges after a
deferral always met the next call, so the chain never broke, with both
queues empty and all places free.

Cause
-----

The tracker let the deferred push win over a call that had room. The choice
and the room were taken from the edge before (the room with one place to
spare), which keeps the call decode and the pointer compare off the releases,
so the push could not look at the call of its own edge.

Two faults of the crossing's landing match showed once the chain broke and
calls went on. A deferred call's tag is released when it enters its queue,
and the scheduler may call the same tag on the other bank at once, so both
landing heads hold it:

- A taken head stayed set for a cycle, and the other bank's line with the
  same tag, one ``fclk`` cycle later, matched it again ("write line arrived
  without a granted bank request").
- The younger head's mask was registered a cycle after a head load. A line in
  that cycle selected both places, the right line later toggled its place
  back, and the place never showed landed again. Two places were lost this
  way, and legal calls then found no place.
- With the top slow on bank 0, the younger call's line came first and the
  older head, not yet granted, took it.

The old tracker hit the same assertions in 5 of 18 breach cases.

Fix
---

- Tracker: the deferred entry enters only at an edge without a write call.
  The write bit of the call is decoded at the call pins a cycle ahead
  (``call_write_q``), so the push decision is still made from registers.
- Call crossing: a head matches only once its bank request has been granted,
  and not in the cycle after its take. Whether it is granted, and the mask of
  the younger of two granted heads with one tag, are registered from the next
  cycle's head state, so the pin's path keeps the tag compare and one gate.
  At most one head can then match, so the tie-break between two matching
  heads was removed and an assertion reports such a line.

The bound on late legal calls (168 edges at the top's full rate) is derived
in the partition plan, Write path, After a breach.

Results
-------

The breach bench is a partition-level testbench outside the repository. It
calls bank 0 at every edge but bank 1's for the breach length, then both
banks legally two edges apart, with a top model that grants each bank every
P ``fclk`` cycles.

=========================================  ==================  ========
Breach bench, 200 edges, P = 4             Before              After
=========================================  ==================  ========
Last late legal call (edges after breach)  1,487 (end of run)  101
Late lines, bank 0 / bank 1                492 / 380           144 / 15
Deferred calls                             771                 29
Breach cases with an assertion failure     5 of 18             0 of 88
=========================================  ==================  ========

==================================  ================  ===============
Partition synthesis (estimate)      Before (598844c)  After (77fa519)
==================================  ================  ===============
Area (um2)                          14,119            14,113
Cells                               87,378            87,064
Worst slack, fclk (ps)              -56.4             -54.4
Worst slack, dclk (ps)              +23.8             +13.5
Call pins to ``call_write_q`` (ps)                    +384.6
==================================  ================  ===============

The worst ``fclk`` path is ``wr_tag`` to ``land_select`` in both. A first
form that decoded the younger head's mask from the head registers in the
same cycle put an extra gate on it (-100.8 ps) and was replaced. The worst
``dclk`` path runs from ``defer_pick`` through the release count to the
credit count (+111.5 ps before). Its logic gained only the AND with
``call_write_q``, which itself reaches the credit count at +246.4 ps, and the
loss comes from a 56-load gate that synthesis left slow on a path it saw as
met. The estimate moved by tens of picoseconds between runs of nearly the
same RTL (+50.8 ps with the tie-break still in), so only the layout's timing
can tell.

The testbench's twelve runs pass under the simulator, with the same line
as before from ``late`` ("28 lines poisoned after 40 spacing breaches"). The
sign-off bench group passes at both levels (19 of 19 items for the block, 16
of 16 for the partition), with the same rate figures as before. The
partition's coverage check passes: 839 of 841 lines and 296 of 297 branches.
The two lines left are the mask of the younger of two granted heads with one
tag, which the verification notes now list, and ``mcdp_subch_reset`` line 55
was covered in this run.

Not checked
-----------

- Layout, timing after repair, equivalence and mutants were not run.
- The bound assumes the top grants the bank every fourth ``fclk`` cycle.
  Grants to other partitions stretch that, and no run measured it with the
  real arbiter.
- Two granted heads with one tag, granted in the reverse order of their
  calls within the few cycles before the first line lands, still give the
  first line to the older call. No run reached that case.
- With deferred entries of both banks, the lowest entry blocks the others
  while its own queue is full. A breach on both banks at every second edge
  recovered within the single-bank bound (at most 334 edges at P = 7), but
  that case is not derived.
