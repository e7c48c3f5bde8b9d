011 to 013: port registers at the pins and a taller core
=========================================================

The top's placement showed the partition's ``fclk`` outputs 290 to 320 ps
after the partition's clock pin, of which about 170 ps is clock insertion.
With 300 to 400 um of wire on the top's side, that left the top too little
of the cycle. The old budgets gave the partition 443.6 ps on its bus outputs
and 308.6 ps on its arbitration outputs, so the placer had no reason to put
the output registers near their pins: ``rd_data[100]`` left its register
291 ps after the register's clock, through 100 um of buffered wire. At the
same time the final layout filled 69.4% of a core sized for 62%.

We moved every ``fclk`` port to a register at the pin and gave the top the
rest of the cycle (Constraints, Partition), and grew the core to 95.472 x
298.08 um for 60% (Subchannel partition, Outline). All three runs are
``make final-subch`` at 8 threads, on the RTL of 325bdfa with the request
crossing's write held inside its 48 entries.

Run 011 set 150 ps for the partition on inputs and outputs alike
(496.6 ps outside). It missed on 864 endpoints:

.. code-block:: text

   fclk     slow        -43.0     -14376.7        864
   rd_data[26]: SDFHx2 QN 106.0 (9.9 fF, 3 loads), INVx1 20.8, BUFx4 48.0   -48.9
   wr_data[500]: hold BUFx2 30.1, hold BUFx2 28.6, BUFx4 39.8, hold BUFx4 41.1  -34.5

The inputs need hold delay, since their minimum input delay is 0, and two or
three hold buffers take 60 to 100 ps at the slow corner. The outputs lost
48 ps in the ``BUFx4`` RVT port buffer and more where the register stood
away from its pin.

Run 012 gave the inputs 188.6 ps (458 ps outside, the arbitration inputs'
figure, which already held a register at the pin) and buffered the outputs
with ``BUFx4f`` LVT. The inputs passed; 212 outputs still missed, by up to
24 ps, because the return buffer's output registers stood up to 50 um from
their pins, pulled by their 16-way data, enable feedback and scan nets:

.. code-block:: text

   fclk     slow        -20.8      -1301.4        212
   rd_data[394]: SDFHx4 QN 67.0, INVx6 14.3, INVx8 16.0, INVx3 14.6, BUFx4f 15.8, BUFx4f 23.5  -23.9

Run 013 weights the nets between each ``fclk`` port and its register eight
times in placement. The 584 output registers now stand within 12.4 um of
the north edge and give 99 to 122 ps from their clock pin to the output
pin (``rd_data[371]``: 64.6 + 10.0 + 25.7 + 1.7 ps). The worst path is an
input with three hold buffers, at 5.5 ps.

==================================  ===========  ========  ========  ========
Final layout, slow corner           before       011       012       013
                                    (old
                                    budgets)
==================================  ===========  ========  ========  ========
``fclk`` output delay (ps)          203, 338     496.6     496.6     496.6
``fclk`` input delay (ps)           323, 458     496.6     458       458
``fclk`` WNS (ps)                   27.6         -43.0     -20.8     5.5
``fclk`` TNS (ps)                   0            -14,377   -1,301    0
``dclk`` WNS (ps)                   118.9        111.6     88.7      178.2
Hold, fast, ``fclk``/``dclk`` (ps)  6.3 / 8.0    3.6 /     8.9 /     9.3 /
                                                 11.3      12.4      12.4
Clock pin to ``rd_data`` pin (ps)   474          --        --        297
Insertion at that register (ps)     183          --        --        195
Design area (um2)                   17,006       17,309    17,373    17,321
Utilization, final                  69.4%        --        --        60.9%
Utilization, placed                 68.4%        --        --        59.5%
==================================  ===========  ========  ========  ========

Run 013 also passes the project's checks in its own build folder:
``check-subch`` (fclk insertion 197 ps against 220, skew 41 ps fclk and
45 ps dclk at the slow corner, utilization 60.9%, SLVT 10.2%, both scan
chains shift), ``check-floorplan`` (59.5%, PASS) and ``equivalence-subch``
(equivalent). The SLVT share rose from 2.5% to 10.2% because repair
swapped thresholds on the port paths.

Still open: the landing valid and tag pass the tag compare ahead of their
register, so the top gets only 356.6 ps on them; the inputs keep 14 to
25 ps of hold at the fast corner, about one buffer more than the flow aims
for, which costs their setup about 30 ps; and an input wire over 300 um on
the top's side does not fit the 458 ps that the partition leaves.
