002: first route of the partition
=================================

The tree of run 001 (SLVT) was routed on M2 to M5 and filled. Global routing
had no overflow, and the fullest layers stood at 41% (M3) and 41% (M5).
Detailed routing ended with no violation after seven iterations, and the
router's check on the filled layout found none. Setup met with room at the
slow corner after extraction, but hold at the fast corner kept only 3.4 ps:

.. code-block:: text

   clock    corner     whs_ps    failing
   fclk     fast          3.4          0
   dclk     fast          8.0          0

The repair at global routing had aimed at 6 ps, which extraction reduced by
about 3 ps. Flat timing at the top reads hold inside a partition 4 to 6 ps
worse than the partition alone, so 3.4 ps is not enough.

The same run showed 536 output ports without a buffer (``RSZ-9982``, 300 ps of
slew on ``credit_return``), and sign-off wants a buffer on every digital port.

Fixes:

- the route stage repairs hold with a 10 ps margin;
- placement buffers every port after the scan chains are stitched, so that
  the scan ports get their buffers too (1,819 buffers).

=========================  =========  =========
Final layout               run 002    run 003
=========================  =========  =========
fclk setup WNS, slow (ps)  37.5       37.1
dclk setup WNS, slow (ps)  74.6       69.9
fclk hold WNS, fast (ps)   3.4        7.2
dclk hold WNS, fast (ps)   8.0        10.1
router violations          0          0
cell area (um2)            16,346     16,473
utilization                67%        67%
=========================  =========  =========

The RTL of the fclk write-call interface changed between the two runs (one
bank request port per write bank), so their cell counts differ by more than
the buffers.
