001: partition clock tree, LVT against SLVT buffers
===================================================

The first tree was built from the placed partition with LVT buffers
(``BUFx4f`` to ``BUFx12f``), clock wires estimated on M5 and a skew bound of
40 ps. The tree builder reported:

.. code-block:: text

   [INFO CTS-0901]  Latency 198.6 - 208.4 ps, skew 9.9 ps, largest slew at a register 50.1 ps   (fclk)
   [INFO CTS-0901]  Latency 247.6 - 254.0 ps, skew 6.4 ps, largest slew at a register 48.3 ps   (dclk)

With the 5% derates of the constraints, ``report_clock_latency`` at the slow
corner gave 175.8 to 219.3 ps for ``fclk``. The partition's share of the
insertion budget is 220 ps (Banksia-MCDP architecture plan, Clock trunk and
gating), so the estimate left under 1 ps for routing. The tree has five levels
for 7,624 registers, and the levels themselves, not the wire, make up the
latency.

We rebuilt the tree from SLVT buffers of the same sizes. The tree builder then
gave 176.5 to 185.6 ps for ``fclk`` and 211.3 to 217.6 ps for ``dclk``; the
derated latest arrival at the slow corner fell to 195.0 ps. The SLVT share
rose from 2.4% to 2.8% of the cells.

=========================  =========  =========
Slow corner, placement     LVT        SLVT
=========================  =========  =========
fclk latest arrival (ps)   219.3      195.0
fclk skew, derated (ps)    43.5       37.2
dclk latest arrival (ps)   266.9      228.5
fclk setup WNS (ps)        21.3       24.8
dclk setup WNS (ps)        101.4      110.2
=========================  =========  =========

The LVT run stopped at its report step, so its hold figures and area were not
recorded.
