034: first whole sign-off of the top
====================================

We ran the whole sign-off of the top on the routed, extracted and merged
layout of runs/031 (240-row band, flow of commit 4982865, the partition of
runs/030 with the GDS that its sign-off judged), with the configuration of
commit 03716ca, at 8 cores. A first attempt ended after 9 minutes when the
machine ran out of memory beside a flat timing session; the run recorded
here started at 23:51 and had not ended when this record was written at
03:00 on 25 December: the timing audit of the shift mode at SS was still
running after 75 minutes (and still at 03:38, after nearly two hours),
and the checks behind it (routing, clocks, sdc,
constrained, exceptions, levels, goals, faults) had reported nothing.

Verdict
-------

There is no verdict. Of the 25 checks that reported, 12 passed, 9 failed,
one is open on the pending list (mutants) and three had nothing to judge.

=============  ==========================================================================
Check          Result
=============  ==========================================================================
lock           pass
size           pass (cells inside the partitions are not counted)
structure      pass (one unread input allowed, ``ahb_htrans[0]``)
design         pass
bench          pass, 19 items
coverage       pass
gatesim        pass, 24 items
grid           pass
power          pass (each partition counts with the 44.04 mW of its own run)
placement      pass
corners        pass
macros         pass
mutants        open, 25 of 30 (pending)
crossings      fail, ``fclk_rst_n`` reaches the gate enables
equiv          fail, the partitions' twelve scan inputs
rtl            fail, the same twelve pins, 130 registers undecided
lvs            fail, 367 shorts and one open
drc            fail, 629 spacing markers on M4 to M7 and V4 to V6
ir             fail, 10.9% VDD and 13.0% VSS
electrical     fail, slew on 59 pins at SS
parasitics     fail, the open net
slack          fail, setup -185.2 ps at SS, hold -32.4 ps at FF
frozen         nothing to judge
rebuilt        nothing to judge
antenna        nothing to judge (no antenna rules in the kit)
=============  ==========================================================================

What failed, by cause
---------------------

- Routing. The 5,453 router violations of runs/031 show as 367 shorts and
  one open net in the sign-off's trace, and as 629 spacing markers in the
  DRC deck's 656 windows (M4 to M7 and V4 to V6), at the partitions' north
  edges and around the bus stages. The open net leaves partial parasitics.
- Timing. Setup at SS misses by 185.2 ps over 1,205 endpoints, from the
  write bus stages to partition 0's ``wr_data`` pins (runs/031). Hold at FF
  misses by 32.4 ps over 1,819 endpoints between the read bus stages. The
  clock checks of our own on the final layout read fclk insertion 785.9 ps
  and skew 177.8 ps at SS, against 650 and 120 (60 within the top).
- Slew. 59 pins exceed 0.32 ns at SS, worst 2.47 ns on scan enable pins of
  the read bus stages; we have not read the cause yet.
- Supply. Static IR drop is 10.9% on VDD and 13.0% on VSS at the write bank
  register files in the north row, against 2.0%. The bumps now cover the
  whole die (scripts/bumps.py), so the files' own feed through M5 and M6 in
  the taller strip is the next thing to read.
- Reset crossing. ``fclk_rst_n`` reaches the regional clock gates' enables
  through the force added in commit c0f01c6, and through them the 3,477 flops
  behind the gates. The force must come from the reset synchronizer's
  output, an RTL change for the next layout.
- Equivalence. The twelve partition scan inputs that the top's chain segments
  now drive differ from the synthesized netlist and the RTL. The
  configuration's scan entry takes top ports only: a run of the equiv check
  alone with the partitions' pins named there stopped with "matches no port
  of the final netlist". So this stays open as a tool item, and our own
  proof (``equivalence-top``, which ties those pins as the RTL does) and the
  scan shift through all twelve chains stand in. The RTL comparison also left
  130 registers undecided, which fails.
- Mutants stay at 25 of 30 (verification notes).

Every failed item is on the pending list with its figure. The checks that
had not reported are not judged here. Memory limited this run: the sign-off
process itself held 21 GB, and a flat timing session of 16 to 19 GB beside
it was ended twice by the kernel to keep it alive.
