014: whole sign-off run on the layout of run 013
================================================

``signoff run signoff/mcdp_subch.toml -D build_dir=... -j 6 --record`` ran
on the layout of run 013 (RTL of 325bdfa with the request crossing's write
guard, the ``cfg_wdata`` allowance and the new port budgets). A first
attempt at 8 cores was ended by the kernel's out-of-memory killer after
9 minutes, while other sessions on the machine built their own benches, so
the run was repeated at 6 cores in a fresh folder.

The items of the last whole run are closed:

- ``rtl``: the request crossing's write is held to an index inside the 48
  entries, which is what synthesis did already.
- ``structure``: ``cfg_wdata`` bits 31 to 6 are listed under ``[[allow]]``
  with their reason.
- ``slack``: every ``fclk`` port has its register at the pin. All 30 items
  pass in both modes at SS, TT and FF.
- The partition's own utilization items: 60.9% final, 59.5% placed.

Every check passed or had nothing to judge (24 passed) in 57.6 minutes. The
verdict was still ``SIGNOFF FAIL``, on three items only: the pending rows of
``gatesim``, ``rtl:registers`` and ``record`` had nothing left failing under
them. The bench now passes on both netlists from every start, the RTL proof
covers all registers, and ``--record`` wrote ``runs/signoff.csv``. The three
rows are removed from the pending list; no run has been made since.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 102 s
   PASS  equiv        5 of 5 items passed, 737 s
   PASS  slack        30 of 30 items passed, 1121 s
   PASS  bench        16 of 16 items passed, 2189 s
   PASS  power        4 of 4 items passed, 2877 s
   FAIL  rtl          6 of 7 items passed, 2985 s
           fail pending/registers: nothing fails under the pending row mcdp_subch:rtl:registers: remove the row
   FAIL  gatesim      24 of 25 items passed, 3132 s
           fail pending/*: nothing fails under the pending row mcdp_subch:gatesim:*: remove the row
   PASS  clocks       16 of 16 items passed, 3273 s
   SIGNOFF FAIL mcdp_subch (not signed off): 24 passed; failed: gatesim, rtl, record

Slack read by sign-off, worst of each kind:

=======  ===========  ===========  ==========  ===========
Corner   Setup (ps)   Output       Hold (ps)   Output
                      setup (ps)               hold (ps)
=======  ===========  ===========  ==========  ===========
SS       5.1          29.7         27.0        75.9
TT       67.7         66.9         16.5        50.7
FF       96.5         88.3         9.4         36.0
=======  ===========  ===========  ==========  ===========

The worst setup path is the write data input ``wr_data[475]`` with three hold
buffers, the worst hold path a scan input among the ``rd_data`` registers.
The shift mode reads the same figures, since the functional ports keep
their budgets and the scan paths are timed in both modes.

==============================  ==========  ==========
Figure                          runs 004,   run 014
                                005
==============================  ==========  ==========
``fclk`` setup, SS (ps)         -114.4      5.1
Hold, FF (ps)                   1.7         9.4
Power, workload (mW)            42.8        44.0
Static IR drop                  0.38%       0.32%
Die (um)                        96.336 x    96.336 x
                                258.93      300.24
Utilization, final              67%         60.9%
==============================  ==========  ==========
