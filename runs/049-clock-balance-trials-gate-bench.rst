049: clock trees balanced on the routes (trials), gate checks as extra bench
===========================================================================

The reset timing bench now checks the twelve regional clock gates and runs
in the sign-off's mutants check, which then meets its bar. Trials of an ECO
step that balances the ``fclk`` trees on the extracted routes met the top's
clock targets but left the sign-off's slack check 0.6 to 6.1 ps short at
the port inputs, and were not adopted: layout 10 (runs/048) stays the top's
layout. The whole sign-off run of layout 10 is below. RTL, constraints and
partition are those of runs/046.

Gate checks as extra bench
--------------------------

Three survivors of the top's mutants draw change only clock-gate enables:
the force's tail count (19), partition 3's tail count (25) and write bank
0's gate term (28). The interface gained a Clock gates section (when each
gate is needed, its tail, and the gates at resets), and the reset timing
bench now checks the twelve enables against it. It runs as an extra bench
of the top's sign-off. The mutants check simulates a flattened top in which
only the gating cells and the register files keep their names, so the
bench reads the enables through a module bound to the gating cell and
everything else at the ports and through AHB-Lite; it no longer reads
``frst_n``, ``in_reset``, ``hold`` or the force directly.
``make reset-timing-case`` runs it on a gate controller whose partition 5
ignores bit 1 of its tail, and fails as required (193 failed checks).

``--only bench,coverage,mutants -j 4`` on commit b9198bb: bench 19 of 19,
coverage 99.892% of lines and 99.842% of branches, mutants 27 of 30 (bar
26) and 17 of 20 in control logic (bar 14), with 19, 25 and 28 caught by
the reset timing run and 8, 17 and 21 left. ``--only mutants`` on commit
b2dfba9, with the pending row ``mcdp:mutants:all`` removed: 2 of 2 items.
The proofs of equivalence for survivors did not run in either, since the
kernel ended them for memory beside the whole run below. At a release only
``mcdp_tb`` counts, which catches 24 of 30.

Survivor 17 (bit 0 of subchannel 6's ``call_order`` reset to 1) was also
read again: the order is only compared as the difference of the two bank
heads' orders (``next_order[1] - next_order[0]``), which a constant offset
of every order leaves unchanged, so the mutant looks equivalent rather than
unreached. No proof of it has run.

Clock trees on the routes (trials)
----------------------------------

The clock stage sizes the trees below the twelve gates for 80 ps of slew at
SS and delays every region to the latest region's mean arrival with delay
buffers after its gate, all on estimated wires. On layout 10's extracted
routes the regions' means no longer match (scratch timing session on
layout 10's final database and SPEF, SS):

=============================  =========  =========  ==============
Region (gate)                  Registers  Mean (ps)  Delay buffers
=============================  =========  =========  ==============
partition 2                    190        664.5      3 (54.5 ps)
partition 1                    190        660.6      4
partition 0                    190        657.6      2
group 1                        3,308      648.7      5
group 0                        7,564      639.8      2
group 3                        7,488      622.3      5
partition 7                    190        625.6      0
ungated branch                 925        631.3      6
=============================  =========  =========  ==============

The latest register, ``g_merge[2].u_merge_queue.req_addr[33]`` at 687.0 ps,
sits behind partition 2's gate, after its three delay buffers and two
BUFx4f of the tree at 68 and 72 ps of slew.

The trial step ran in the ECO stage on the extracted routes, ahead of its
setup and hold repairs. It upsized ``fclk`` tree buffers whose loads saw
over 60 ps of slew or whose registers came more than 22 ps after their
region's mean, then took out of each region the delay buffers whose sum
brought its mean nearest the earliest mean that every region can reach
(partition 7's, 625.6 ps). The layout tool's buffer removal refused 7 of
the first 15 buffers (RSZ-0097) whatever their hold flags, so the step
moved each buffer's loads to its input net, deleted it and let the router
wire the changed nets again. Each trial took about four minutes from layout
10's routes to the final database. By the top's clock check at SS in
``func``:

======================================================  =========  ========  =============
Trial                                                   Insertion  Top skew  ``dclk`` skew
======================================================  =========  ========  =============
layout 10                                               687.0      85.6      55.9
delay buffers out (15, one of them the ungated branch)  656.2      54.8      55.9
as above, then every clock buffer over 60 ps upsized    653.7      51.0      68.9
fclk buffers over 50 ps upsized, then buffers out       658.3      65.0      55.9
A: fclk buffers over 60 ps or 22 ps late, then out      648.1      46.3      56.0
B: A with the ungated branch's buffers kept             650.6      48.6      55.9
C: B with four late ungated leaf buffers upsized        648.5      46.4      55.9
======================================================  =========  ========  =============

Upsizing every buffer over 50 ps sped up early branches as much as late
ones and widened group 3's spread to 65 ps, and upsizing the ``dclk`` trees
moved their skew past 60 ps. At FF every trial met every limit (A: 420.5
ps insertion, 47.8 ps top skew).

The sign-off's slack check (``--only slack -j 2``) on the trials:

- A (commit c9e0746, not landed): setup at SS -6.1 ps over 20 endpoints,
  all AHB-Lite inputs (``ahb_hwdata[11]`` worst), hold +0.5 ps, outputs
  +56 ps (``ahb_hresp``). The ungated branch had lost a 15.4 ps buffer,
  which moved its input registers earlier than the mean of all registers
  moved.
- B: setup at SS -3.1 ps over 11 endpoints (``mesh0_rsp_ready`` into
  reorder bank 0's read data, whose group 0 moved 16.7 ps while the mean
  moved about 10, and ``ahb_haddr[9]`` -3.0 ps), hold at FF -1.75 ps on
  ``ahb_haddr[10]`` into ``u_ahb.bad_q``, outputs +41 ps.
- C (commit 84e536c, not landed): setup at SS -0.6 ps over 3 endpoints
  (``ahb_haddr[9]`` into ``u_ahb.haddr_q[9]``), hold at FF -2.1 ps on
  ``ahb_haddr[10]`` into ``u_ahb.bad_q``; the ``mesh0_rsp_ready`` paths
  passed.

Every move of the regions moves the mean from which the port budgets count,
and the port input paths into the moved regions and the AHB-Lite inputs
have only a few ps between setup at SS and hold at FF. The flow's timing
read the same paths 3 to 6 ps better than the sign-off: the sign-off's
extraction gave the ungated branch 6.4 ps less delay at
``u_ahb.hwdata_q[11]``. The flow also reads the AHB-Lite outputs about 50
ps worse than the sign-off (A: -8.4 ps in the ECO stage's repair against
+56 ps), since its output budgets count from the reference register's early
arrival, so the setup repair stopped on ``ahb_hresp`` with other endpoints
left. None of the trials was adopted, and the top's clock targets stay open
(``top-clock``).

The window of these inputs is set less by the trees' balance than by the
derates on the clock paths that the reference register and the port
register do not share: in trial A's path at sign-off the reference
register's late arrival was 622.2 ps and the port register's early
arrival 529.2 ps, of which about 60 ps is the 5% derate on two paths of
some 600 ps that share only the trunk. A shorter insertion, or port
registers whose clock shares more of the reference register's path,
would widen the window for any balance; neither was tried.

Final timing read after extraction
----------------------------------

The finish stage reads its constraints with the routed database, before
extraction, so the register from which the port budgets count is chosen on
timing without wires. On trial A that register came 12 ps after the SS
mean, and the finish stage read -13.7 ps of setup over 253 endpoints where,
with the constraints read again after extraction, it read -0.7 ps on one.
The finish stage now reads the constraints again after extraction and
writes its reports anew. Layout 10's final database is unchanged (same
DEF); its reports moved nearer the sign-off's slack check:

==========================  ==============  ==============  ==========
Figure, layout 10           Before          After           Sign-off
==========================  ==============  ==============  ==========
fclk setup, SS              +0.5 ps         +0.2 ps         +0.4 ps
fclk hold, SS               +24.3 ps        +17.6 ps
fclk hold, FF               +3.0 ps         +1.3 ps         +0.1 ps
dclk setup, SS (dclk3)      +82.2 ps        +82.2 ps
==========================  ==============  ==============  ==========

The flow gate passes on them with the same nine pending rows.

Whole sign-off run of layout 10
-------------------------------

The whole run (``--record -j 4``) ran on commit c05744d from 02:53 to
07:20. Its configuration had no extra bench yet and still listed
``mcdp:mutants:all``. The trials and checks above ran beside it with their
out-of-memory score raised, and the kernel ended one trial's ECO stage
while the run's equivalence proofs held 21 GB; the run itself went on.

::

  PASS  equiv        6 of 6 items passed, 1346 s
  PASS  slack        39 of 39 items passed, 2296 s
  PASS  gatesim      24 of 24 items passed, 3027 s
  OPEN  ir           0 of 2 items passed, 3502 s
        fail drop/VDD: 8.1587 % (at most 2.5), 57.1 mV at u_subch0 (48.834, 150.12)
  OPEN  mutants      1 of 2 items passed, 9117 s
        fail all: 80 % (at least 85), 24 of 30 caught
  PASS  drc          3 of 3 items passed, 14620 s
  PASS  lvs          7 of 7 items passed, 14855 s
  FAIL  clocks       34 of 36 items passed, 15355 s
        fail pending/port_skew/*: nothing fails under the pending row mcdp:clocks:port_skew/*: remove the row
        fail pending/slew/*: nothing fails under the pending row mcdp:clocks:slew/*: remove the row
  PASS  routing      6 of 6 items passed, 16016 s
  SIGNOFF FAIL mcdp (not signed off): 25 passed; failed: clocks; open: mutants, ir, goals

==============================  ===================  ===================
Figure                          layout 7 (runs/047)  layout 10
==============================  ===================  ===================
setup, SS                       -51.2 ps             +0.37 ps
hold, FF                        -1.5 ps              +0.06 ps
clock slew, TT                  61.1 ps              55.2 ps
port skew, fclk, worst corner   38.3 ps              18.8 ps (FF)
power at the workload           775.92 mW            769.81 mW
wire length                     3.664 m              3.384 m
checks passed                   24                   25
==============================  ===================  ===================

The two clocks rows are removed, so on the present configuration, with the
extra bench (``make ci-function-top`` at commit f282e9e: mutants 27 of 30,
control 17 of 20), only ir and goals stay open on their rows. The run's
figures are in ``runs/signoff.csv``.

Not run
-------

No whole sign-off run has run on the present configuration (extra bench,
rows removed). The full CI was not run from a clean clone on these
commits. A clean clone at commit ab408ba, with an empty HOME, ran
``final-subch`` (167 s), ``final-top`` (1,219 s) and ``flow-gate``: all
passed, layout 10's final DEF came out identical, and the flow gate read
fclk setup +0.2 ps at SS and hold +1.3 ps at FF with nine pending rows. Its function step for the top, ``reset-timing``,
``reset-timing-case`` and the flow gate ran in the work tree on them; the
top's equivalence proof ran on trial A only, and layout 10's final
database is unchanged (same DEF).
