010: tracker depth and cell count
=================================

The first synthesis of each level at full size came out far above the
estimate of 37,000 cells per partition and 28,000 at the top. We synthesized
the partition at three tracker depths with the flow's script (slow corner,
4 threads, RTL of commit b970057) and took the top's count from the same RTL
with the partitions as black boxes.

=============================  ========  ========  ========
``TRACKER_DEPTH``              16        40        48
=============================  ========  ========  ========
partition cells                78,412    91,895    99,673
partition registers            19,552    23,953    25,401
eight partitions and the top   694,765   802,629   864,853
sustained rate, plan's bound   41%       100%      100%
=============================  ========  ========  ========

The top has 67,469 cells at depth 40 and changes by a few hundred cells with
the depth (credit counters only).

Where the cells go in the partition (depth 40, earlier trial of the same
units): return buffer 31,400, landing buffer 15,800, tracker 15,100, decoder
8,400, request crossing 7,900, encoder 4,100. The buffers are 16 and 8 lines
of 512 bits in flops, and ASAP7 has no enable flop, so each stored bit also
costs a multiplexer. Inferring clock gates for the storage in synthesis saved
only 5,100 cells (82,482 against 87,617), so we left it out.

Depth 16 comes nearest the estimate of 325,000 cells but is still 2.1 times
over it, and it holds each subchannel to 16 lines in 110 ns, which is 41% of
the DFI peak. The workload's goal of 95% needs at least 37 entries at 110 ns
of loaded latency. We keep the planned depth of 40.

A workload run at depth 48 (same RTL, bench of commit b970057, Verilator) gave
``rate_pct`` 90.6 against 82.6 at depth 40, with a measured loaded latency of
122 ns against the bench's target of 110 ns. The rate is not yet limited by
the depth alone (see the verification notes), so the depth stays at 40 until
the bench holds its latency target.
