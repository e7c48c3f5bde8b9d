030: whole sign-off of the partition passes
===========================================

We ran ``signoff run signoff/mcdp_subch.toml -j 4 --record`` at commit
1b2cbc3, in a clean work tree whose build folder held the partition built
from that commit (the layout of run 013: fclk +5.5 ps, dclk +178.2 ps, hold
+9.3 ps at FF, 0 router violations). The bench reaches the partition through
the top's RTL and testbench of the same commit. The run took 67 minutes.
A first attempt at 6 jobs was stopped by the kernel's memory limit while
other builds ran, and was not counted.

.. code-block:: text

   SIGNOFF PASS mcdp_subch: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

===================  ==================
Figure               Value
===================  ==================
setup slack          +5.1 ps
hold slack           +9.4 ps
synthesized cells    86,367
cell area            17,208 um2
die area             28,924 um2
power, workload      44.0 mW
timed endpoints      97,736
exceptions           19 (4,628 ends)
===================  ==================

The figures went to runs/signoff.csv, unchanged from run 014 on the same
layout. signoff/pending holds no partition row.
