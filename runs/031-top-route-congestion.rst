031: top routing and the strip band
===================================

The top did not route (runs/021). We took the flow of commit c0f01c6 (clock
stage of runs/029, 160-row band) through global and detailed routing again,
this time without the repair on the global routes, and read where the router
crowds. Then we tried routability-driven placement on the same band and on a
240-row band. Each run had a build folder of its own, at 8 threads for
routing and 4 for placement.

Where the strip crowds
----------------------

Global routing after the clock stage left 5,770 gcell edges short of tracks
(worst 322% at 323.8, 301.0 um). The congested tiles form two columns through
the whole strip, x 270 to 340 um and x 450 to 550 um, and a row along the
partitions' north edges. In the placed layout the bus stages sit there:

==============================  =========  ===========  ===========
Registers                       Count      Mean x (um)  Partitions
==============================  =========  ===========  ===========
West write bus, pair 0 stage    512        332.8        0 and 1
West write bus, pair 1 stage    512        342.1        2 and 3
East write bus, pair 0 stage    512        515.8        4 and 5
East write bus, pair 1 stage    512        530.1        6 and 7
West read bus, pair registers   1,024      254.2        0 to 3
East read bus, pair registers   1,024      593.5        4 to 7
==============================  =========  ===========  ===========

Each write stage takes its line from both write banks, whose files span the
row, and drives two partitions' pins, so the placer puts it between the
banks' middle and its pair. The stages of partitions 0 and 1 thus stand more
than 230 um east of their pair, and their 512-bit nets cross the column of
the next pair. Detailed routing stopped after three rounds with 645,983
violations (998,821, 491,257, 800,790 on the way), the router resting
because every net met others in more places than rounds can part. The
violations cover the whole strip, 1,000 to 5,000 in each 20 x 16 um bin and
over 5,000 in the two columns, and almost none over the partitions.

The timing on the global routes read fclk -362.7 ps over 8,726 endpoints,
close to the -448.8 ps of runs/021. We no longer repair there (below), so
the 475,004 buffers of runs/021 do not recur.

Routability-driven placement and a taller band
-----------------------------------------------

The placer can swell the cells where its own global route crowds. We turned
that on with the 160-row band, and then with 240 rows under the register
files, which adds 21.6 um to the die.

=====================================  ===========  ===========  ===========
Run                                    160 rows     160 rows,    240 rows,
                                                    routability  routability
=====================================  ===========  ===========  ===========
Die (um)                               792.72 x     792.72 x     792.72 x
                                       383.40       383.40       405.00
Aspect                                 2.07:1       2.07:1       1.96:1
Placed fclk WNS, SS (ps)               +21.5        -129.6       -75.8
Placed gcell edges short of tracks     6,635        2,036        0
Clock stage fclk WNS, SS (ps)          +1.3         -165.6       -20.1
Clock stage hold, FF                   met          met          met
Gcell edges short after clock stage    5,770        1,459        0
Worst global route tile                322%         213%         132%
fclk WNS on global routes, SS (ps)     -362.7       -382.0       -278.0
Detailed route violations, last round  645,983 (3)  298,933 (6)  5,453 (4)
Extracted fclk WNS, SS (ps)            none         none         -194.3
Extracted hold, FF (ps)                none         none         -20.9
=====================================  ===========  ===========  ===========

Slack is at the slow corner; placed slack uses placement estimates with
ideal clocks, the others the built trees. With 160 rows the swelling cut the
shortage by two thirds, but the detailed route still ended near 300,000
violations. With 240 rows the global route has no edge short of tracks, and
8% of the die (the partitions' north edges around x 263 um) asks for up to
132% of what detailed routing can fill.

The rounds run in brackets. With 240 rows the router went from 58,219
violations after its first round to 5,453 after four, and then stopped: the
violations left sit at pins, obstructions and supply wires that it cannot
move. They lie in two places, the register files' pins in the north row
(M4 spacing and end-of-line rules, 1,542 M4 spacing faults in all) and the
partitions' north edges (shorts on M6 and M7 over the pins). Extraction of
the 240-row layout, which keeps its result despite the shorts, reads fclk
-194.3 ps over 1,895 endpoints and dclk3 -201.1 ps at SS, and hold -20.9 ps
over 1,053 endpoints at FF.

We take the 240-row band and routability-driven placement into the flow.
The top's utilization falls further from its target of 62% (25.7% as the
floorplan plans it), and the aspect from 2.07:1 to 1.96:1, against the
plan's 2.4:1. Routing, not utilization, sets the strip.

The route stage repairs nothing on the global routes now. Over an
overflowing global route the repair reads the detours as wire and buffers
most nets. The clock stage's repairs stand, and the timing left after
routing is for the extracted layout and an ECO stage.

What the global-route timing shows
----------------------------------

With 240 rows the worst fclk paths run from the west write bus stages to
partition 0's ``wr_data`` pins, about 250 um away through seven buffers
(550 ps of wire and buffer delay). The stage's clock arrives at 933 ps on the
global routes, while on the clock stage's placement estimates no fclk
register was later than 704.8 ps (the 240-row run) or 632.7 ps (runs/029).
So the group trees come out some 230 to 300 ps later on routed wire than on
placement estimates, and the write stages stand too far from the partitions
they feed. Both remain open. The trees of the 240-row run also miss their
own targets at the clock stage (fclk from 472.8 to 704.8 ps against at most
650 ps and the ungated window of 530 to 580 ps), since the tree matching was
tuned on the 160-row strip.

A timing ECO on the routed 240-row layout
------------------------------------------

We tried the router's repair on extracted parasitics (three rounds, hold
margin 2 ps) on the routed database. Its repair of limits put 11,850 buffers
into 9,032 nets and its hold repair 1,678 buffers, and the route of those
changes left up to 136,479 violations before it settled. The round it kept
reads setup -250.4 ps and hold -16.7 ps, against -201.3 ps and -21.0 ps
before it, with 4,414 router violations. It trades 49 ps of setup for 4 ps
of hold, so the flow has no ECO stage yet; the final layout is the routed
one.

Runs
----

The 160-row runs started from the clock stage of runs/029; the second and
third placed anew. Placement and the clock stage of both routability runs
ran at 4 threads, routing and the finish at 8. A rebuild with ``make
final-top`` at the flow's default of 8 threads, from commit 6643418, gave the
same figures at every stage (placed fclk -75.8 ps, clock stage -20.1 ps,
5,453 router violations, extracted fclk -194.3 ps), so these runs do not
depend on the thread count.
