021: first routing of the top
=============================

We took the top through the clock stage and into routing twice, each run in a
build folder of its own at 6 or 8 threads.

Run A used the 120-row band (placement of run 024, RTL of commit ee723c4,
partitions 300.24 um tall). The clock stage left fclk at -174.1 ps over 136
endpoints. Global routing went on over its overflow (15% of the die, 79,700
gcell edges short of tracks), and three rounds of detailed routing ended with
1,169,915 violations, mostly end-of-line keep-outs, spacing and shorts on M2,
M4 and M6 where the global route had overflowed:

.. code-block:: text

   Viol/Layer      M2     M3     M4     M5     M6     M7
   eolKeepOut   63156  24567  58962  33802  42422  10427
   EOL          31685  10140  20599  10648  14686   4846
   Metal Sp.     9429   8366   7292   7023  10594   4243

Extraction then refused the layout (RCX-0577, 115,907 faults, nets touching
other nets), so the finish stage wrote no parasitics.

Run B used the flow of commit 1b2cbc3 (160-row band, padding, density 0.50,
partition of run 013). Placed fclk was -0.4 ps on one endpoint and the clock
stage left -113.3 ps over 491 endpoints with hold met (11,833 hold buffers).
Global routing after the clock stage left 1,042 gcell edges short of tracks,
worst 220%. Timing on the global routes, though, read fclk at -448.8 ps over
10,486 endpoints, and the repair that follows found 170,024 nets too long and
inserted 475,004 buffers in 25 minutes, after which hold read -3,991 ps on a
scan input. We stopped the run there. A separate session that loaded the
same clock database, routed it globally and timed that scan input found
+23.4 ps of hold, so the figures come from the repair on the routed estimate,
not from the layout itself. We have not found the cause yet.

Open, in this order: the post-clock setup paths (AHB-Lite inputs on the
ungated branch, the reset synchronizer into the gate enables, the mesh
response ready fan-out), the route stage's repair on the global routes, and
then detailed routing with the strip of run B.
