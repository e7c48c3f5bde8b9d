020: top strip height and congestion
====================================

The top's first placement on the RTL of commit 26771b4 (partition views of
the same commit) missed fclk by 154.9 ps over 1,241 endpoints, and global
routing overflowed on a fifth of the die. The north strip then had 41 rows
under the register files (46.71 um in all). We placed the same netlist with
taller bands under the register files and a lower placement density, each in
a build folder of its own at 3 or 4 threads, with the flow's floorplan and
place scripts otherwise unchanged.

=====================  =========  ==========  ==========  ==========
Band under the files   41 rows    120 rows    200 rows    120 rows
=====================  =========  ==========  ==========  ==========
density                0.70       0.60        0.55        0.60
scan chains            open       open        open        stitched
die (um)               792.7 x    792.7 x     792.7 x     792.7 x
                       310.0      329.4       351.0       329.4
aspect                 2.56:1     2.41:1      2.26:1      2.41:1
fclk WNS (ps)          -154.9     -117.4      -146.5      -103.9
fclk TNS (ns)          -40.5      -3.1        -5.9        -5.2
failing endpoints      1,241      136         355         294
overflow, die share    20%        18%         14%         18%
worst overflow         814%       527%        303%        520%
=====================  =========  ==========  ==========  ==========

Slack is at the slow corner with ideal clocks and placement parasitics; the
overflow figures are the router's own summary at the end of the place step.
We took 120 rows (the die at 2.41:1, as the plan's outline asks) with scan
stitching as the flow's floorplan (commit dcf411e). 200 rows relieve the
routing further but lengthen the paths from the strip to the partitions.

What crowds
-----------

In the router's own global route of the 120-row layout, the horizontal layers
overflow and the vertical ones do not:

=======  ===========  ==========  ===========
Layer    Direction    Usage       Overflow
=======  ===========  ==========  ===========
M2       horizontal   54.9%       212,684
M4       horizontal   57.8%       207,589
M6       horizontal   18.7%       216,371
M7       vertical     5.1%        5,506
=======  ===========  ==========  ===========

The congested tiles lie in the strip over the write banks (x 150 to 350 um and
550 to 700 um) and just above the partitions' north edges. The nets in them
are mostly chains of repeaters that bring the four partitions' 512-bit read
outputs of a half to one collect register, and the write bus register that
drives four partitions from one place. The plan places register stages every
two partitions, which the RTL of this commit does not have yet.

The congestion pictures of ``flow/mcdp/congestion.tcl`` overstate M6 use over
the partitions: OpenROAD reading the placed DEF counts 3.84 M of M6 resource
where the place step's router counts 6.52 M, so the even 60% over the
partitions in the earlier pictures is capacity that one reader leaves out,
not wire. Without the supply wires the router counts 7.15 M, so the grid takes
9% of M6. We judge congestion by the router's own figures from now on.

Second round
------------

With the register stages per partition pair (commit ee723c4), the response
handshake pins over their banks (commit d2e8ae2) and the partitions at
their new height (300.24 um, from the partition's working floorplan of the
same hour), the 120-row band placed with fclk at -49.0 ps over 9 endpoints
and global routing at 15% of the die, 73,966 gcell edges short of tracks,
worst 497%. The cells stood at 55 to 85% density over the middle 550 um of
the band and left its outer 100 um empty. A band of 160 rows with a site
of padding on each side of every cell and density 0.50 spread them:

=====================  ==========  ==========
Band, density          120, 0.60   160, 0.50
=====================  ==========  ==========
padding                none        1 site
fclk WNS (ps)          -49.0       -53.6
failing endpoints      9           3
overflow, die share    15%         14%
gcell edges short      73,966      5,095
tracks short, mean     3.6         1.8
worst overflow         497%        282%
=====================  ==========  ==========

The flow takes 160 rows, padding and density 0.50. The die grows to about
2.1:1, away from the plan's 2.4:1; routing decides the strip's height.
