045: flow gate rows by stage and figure
=======================================

The flow gate took a row of ``signoff/pending`` by its key alone. The
sign-off's ``mcdp:routing:*`` excused an unrouted net and an unread router
report, ``mcdp:slack:setup/func/SS`` excused setup at every stage with no
bound, and the top's constrained row excused every endpoint that might
become unconstrained later. Made-up final reports of the top with one
unrouted net, an unread router report, -412 ps of fclk setup at SS and two
new unconstrained endpoints passed the gate with four items pending.

Fix
---

A fault of the gate is now excused only by a row
``flow/LEVEL/STAGE/CHECK/ITEM`` whose reason begins with the figure, and
only up to it. Slack items name their clock. The router's violations are
counted by layer and type from the router check's own report, and the row
lists those rules. The sign-off's rows no longer excuse anything in the
gate. To find today's figures at every stage, both levels were rebuilt from
synthesis to the finish stage at two threads on commit 598844c, whose RTL,
constraints and flow scripts are those of layout 4 (commit f9a1bca). The
rebuild gave layout 4's figures again:

.. code-block:: text

   clock    corner     wns_ps       tns_ps    failing
   fclk     slow        -74.2       -620.3         29
   dclk3    slow        108.0          0.0          0

Items of the gate
-----------------

==========  =========================================  =====================  =====================
Level       Item                                       Stage                  Figure
==========  =========================================  =====================  =====================
mcdp        fclk setup at SS                           placed                 -123.5 ps (86)
mcdp        fclk setup at SS                           clock                  -51.7 ps (56)
mcdp        fclk setup at SS                           routed                 -92.2 ps (233)
mcdp        fclk setup at SS                           final                  -74.2 ps (29)
mcdp        fclk hold at SS                            routed                 -19.2 ps (8)
mcdp        fclk hold at FF                            routed                 -32.6 ps (1,176)
mcdp        dclk3 hold at FF                           routed                 -3.1 ps (12)
mcdp        router violations                          routed                 4,472 in 47 rules
mcdp        router violations                          final                  3,679 in 34 rules
mcdp        unconstrained endpoint ``ahb_htrans[0]``   clock, routed, final   1
mcdp_subch  fclk setup at SS                           clock                  -6.3 ps (1)
mcdp_subch  fclk setup at SS                           routed                 -0.2 ps (1)
==========  =========================================  =====================  =====================

Endpoint counts are in parentheses. The routed stage's timing is that of
the global routes after the route stage's repair, and the ECO stage pads
its hold. The router stopped after its third round at 4,472 violations.
The finish stage's check counts 1,614 M4 Metal Spacing, 477 M4
Lef58EolKeepOut, 459 M4 Lef58SpacingEndOfLine and 312 M4 Short, and 30
rules more. No net is unrouted at either level. The top's final hold is
+2.2 ps at FF and +18.8 ps at SS. The partition's final stage has no item
(fclk +5.6 ps, dclk +152.7 ps, hold +9.2 ps at FF, no router violation).

Result
------

======================================================  ====================  ====================
Run                                                     Earlier gate and      This gate and
                                                        rows                  rows
======================================================  ====================  ====================
This rebuild, both levels, four stages                  PASS, 14 pending      PASS, 14 pending
Its final top reports with the four faults of the       PASS, 4 pending       FAIL, 4 failed
finding
``make flow-gate-case``                                 7 failed, 2 pending   all cases as expected
======================================================  ====================  ====================

The four faults were put into a copy of this rebuild's final reports of
the top (one unrouted net, ``drc unparsed``, -412.0 ps of fclk setup at SS,
two more unconstrained endpoints). The earlier gate excused all four by
``mcdp:routing:*``, ``mcdp:slack:setup/func/SS`` and the stageless
constrained row. This gate fails on each, and names the wildcard that it
did not take. With the earlier rows this gate rejects the three stageless
rows of its own and fails 17 items on the rebuild. In ``make
flow-gate-case`` the bad case fails on 8 items with 1 pending, the top case
passes, and each of its seven variants fails on its one item alone.

Not checked: the whole CI and the sign-off on this rebuild. Only the
sign-off's lock check ran, at both levels, and read ``signoff/pending``
without error. The rule lists follow each layout's violations, so a new
layout will need its rows rewritten from the gate's ``figure now`` lines.
