048: order check by acceptance, workload rate over seeds, ECO margins, layout 10
================================================================================

The bench's order checks are brought to the interface's rule, the workload
rate is given over seeds, and the top's ECO stage keeps setup margin while
it pads hold. The RTL, the constraints and the partition are those of
runs/046; the top's routes are those of layout 9 (runs/047). Layouts ran at
8 threads.

Order of two ports' requests to one line
----------------------------------------

The interface (Ordering) orders two ports' requests to one line by
acceptance, port 0 first within a cycle, with no condition on
``req_ready``. Three places in the bench still let the order go free when a
port held ``req_ready`` low between the two acceptances: the reference
model's ``allocation_order``, the collide run's ``count_pair`` and the
port-stage phase's ``older_request``. Since a port now holds ``req_ready``
low only while its four stage places are taken, these skipped every pair
during which a stage filled behind a waiting request.

All three now judge acceptance order in every case, and the ready history
that served the old condition is gone. The port-stage phase gained three
cases that fill stages with writes to other subchannels until ``req_ready``
falls: port 0's stage behind its read at the read cap before port 1's
write, both stages behind port 1's read at the cap and port 0's write, and
port 0's stage behind a same-cycle pair of writes. A stage that does not
fill, or a waiting request that leaves before the other port's request is
accepted, is a mismatch.

``make bench-order-case`` runs ``collide`` on a copy of the mesh port whose
queue head does not wait for the other port's older request to its line
(``assign head_blocked = 1'b0``):

::

  MISMATCH at 6845.012 ns: read at the read cap of port 0 with its stage
  filled behind it: write #1227 port 1 ... noticed while the older read
  #1223 port 0 ..., accepted 6 cycles before it (port 0 first within a
  cycle), is not
  BENCH FAIL 22 mismatches
  bench-order-case: the fault was caught

On the design the sign-off's bench passed 19 of 19 runs at the top and 16
of 16 at the partition (``--only bench``), and the partition's bench,
coverage and mutants passed on this bench (``--only
bench,coverage,mutants``, mutants 2 of 2 items). With the earlier checks,
the two filled-stage read cases of a scratch run printed "order taken as
free" and reported nothing.

Found on the way and not changed (listed in the README): a mesh port's
registered ``req_ready`` assumes a transfer in the current cycle, so with
three stage places taken and ``req_ready`` high in a cycle without a
transfer it falls for one cycle with a place free. A scratch run saw port 0
do so at 7792.887 ns. The interface (Requests) says that a port accepts
until all four places are taken, and no check judges it. The ``disable``
run still prints a note and goes on where port 0 takes no request behind a
waiting one, which does not occur on the design.

Workload rate over seeds
------------------------

``make bench-seeds`` runs the workload at seeds 1 to 8 in the project's
simulator (four states) and in Verilator built as the sign-off's bench
builds it, and ``scripts/bench_seeds.py`` checks that each run passed and
prints ``rate_pct``. It failed as it should on a copy of a log with
``BENCH FAIL`` in place of ``BENCH PASS``.

====  =========  =========
Seed  simulator  Verilator
====  =========  =========
1     92.4       93.7
2     94.3       93.2
3     94.6       93.5
4     93.0       94.4
5     92.3       92.4
6     94.3       93.6
7     93.2       94.0
8     92.3       94.0
====  =========  =========

The project's simulator reads 92.3 to 94.6 (mean 93.30), Verilator 92.4 to
94.4 (mean 93.60), both 92.3 to 94.6 with a mean of 93.45. Seed 1 in
Verilator gives the sign-off's 93.7. The documents now give the range and
the mean of 93.5 in place of one seed's figure.

ECO margins (layout 10)
-----------------------

The sign-off's slack check of layout 9 missed setup at SS by 1.3 ps on five
AHB-Lite data inputs and hold at FF by 3.4 ps on one address input, where
the flow read -0.4 and 0.0 ps. The two paths:

::

  ahb_hwdata[19] -> u_ahb.hwdata_q[19], SS, setup
    input external delay  0.3670  1.0011
    rebuffer21 BUFx3_SL   0.0216  1.0379
    hold159741 BUFx2_R    0.0279  1.0658   (four hold buffers)
    ...                           1.1741   data arrival
    u_ahb.hwdata_q[19]/CLK        1.2097   (ungated branch)
    slack                        -0.0013

  ahb_haddr[10] -> u_ahb.is_part_q, FF, hold
    launch reference clock        0.3817
    capture clock (ungated)       0.4200
    data arrival                  0.4306
    slack                        -0.0034

The input delays count from the mean arrival of the fclk registers. The
AHB-Lite registers sit on the ungated branch, which arrives about 90 ps
ahead of that mean at SS and about 40 ps behind it at FF, so these paths
need delay at FF and have little to spare at SS. The ECO stage's hold
padding had kept setup at zero in the flow's reading and stopped at its 2%
cap with ``is_part_q`` at 0.0 ps.

The ECO stage now aims its setup repair 3 ps beyond zero, its hold padding
leaves at least 3 ps of setup on each path it pads, and the cap is 3% of
the cells. Layout 10 is layout 9's routed database through that stage. The
padding ended within its cap with hold at +3.0 ps at FF against its 4 ps
aim; 6,618 cells were added (5,401 on layout
9), 1,655 resized and 193 swapped in threshold voltage, and 12,978 nets were
routed again with no router violation.

==================================  ==================  ==================
Figure                              layout 9            layout 10
==================================  ==================  ==================
fclk setup, SS, flow                -0.4 ps, 2          +0.5 ps
dclk setup, SS, flow                +82.0 ps            +82.2 ps
hold SS / FF, flow                  +14.9 / 0.0 ps      +24.3 / +3.0 ps
setup, sign-off slack check         -1.3 ps, 5          +0.4 ps
hold, sign-off slack check          -3.4 ps, 1          +0.1 ps
router violations                   0                   0
cells (own script)                  171,479             172,696
utilization                         37.8%               38.0%
SLVT share                          21.8%               21.6%
fclk insertion / top skew, SS       687.0 / 85.5 ps     687.0 / 85.6 ps
fclk insertion / top skew, FF       429.4 / 47.3 ps     429.5 / 47.3 ps
flat timing, fclk setup SS          -1.3 ps, 1          -11.3 ps, 2
flat timing, dclk3 hold FF          -6.2 ps, 3          -4.0 ps, 2
==================================  ==================  ==================

The sign-off figures of layout 10 are those of its slack check run before
the whole run (``--only slack,electrical``: setup +0.37 ps, hold +0.06 ps,
electrical 13 of 13) and agree with the whole run below. The committed flow
rebuilt layout 10 from the floorplan with a ``final.def`` identical to the
trial's. The flat timing's fclk miss is the combinational ``ahb_hresp``
output, whose output delay counts there from the mean over the partitions'
registers too; the block's own output check passes. Its dclk3 misses are
``sch7_call_tag`` inputs into ``u_sched_port7``.

One run of the clock check at FF in ``func`` on layout 10, made while
other runs loaded the machine, read 467.9 ps of insertion and 71.1 ps of
top skew; two runs after it, and the ``shift`` run beside it, read 429.5
and 47.3 ps, the same as layout 9. The odd reading was not explained.

A trial of the layout tool's own repair loop for routed designs
(``tools/README.rst``) was stopped after its first pass: its own
extraction read -389 ps at SS where the flow's reads -0.3 ps, and it had
begun to move cells.

Clock estimate against routes
-----------------------------

Measured by the top's clock script on layout 10's clock stage (estimated
wires) and its final layout, at SS in func:

==================================  ==================  ==================
Figure                              clock stage         final
==================================  ==================  ==================
fclk insertion                      622.0 ps            687.0 ps
top skew                            31.8 ps             85.6 ps
gate clock pins                     260.4 to 284.7 ps   294.6 to 315.3 ps
ungated registers                   590.9 to 603.2 ps   619.5 to 650.5 ps
merge queue registers               598.8 to 613.0 ps   622.4 to 687.0 ps
==================================  ==================  ==================

The gates' clock pins came 23 to 43 ps later than estimated, and the
groups' mean arrivals 24 to 46 ps later, while the latest merge queue
register (behind partition 2's gate) went from 613.0 to 687.0 ps and sets
both the insertion and the skew.

The routed clock nets below the trunk carry 40.2 ohm and 0.172 fF per um
of route on average (vias included), where the M5 figures of the clock
stage's estimate are 19.3 ohm and 0.172 fF; the trunk's wide M6 and M7
carry 7.8 ohm and 0.26 fF per um. A quarter of the clock route length
(17.3 of 65.6 mm) lies on M2 and M3. The layout tool prices clock nets by
the layers they will take rather than by the clock estimate's setting, so a
trial with the clock estimate set to the measured figures gave the same
clock stage as layout 10 and was stopped. A second trial (G) had the
estimates follow the kit's extraction rules from placement on: the
clock stage's target rose to 655.5 ps (605.3 ps on layout 10), setup at
the clock stage read -72.0 ps over 558 endpoints, and the ungated branch
found no delay cell within the slew limit and stayed at 533.2 ps. It was
stopped before routing. Neither trial was adopted.

Whole sign-off run of layout 10
-------------------------------

The whole run (``--record -j 4``) began at 18:22 on layout 10 with the
pending list of commit 032b16e. By 19:13 lock, size, design, structure,
placement, crossings, grid, equiv, bench (19 of 19), coverage, rtl,
parasitics, electrical, slack (39 of 39), corners, macros and power had
passed. At 19:29 the kernel ended the run's own process for memory (17.3
GB resident), while a clock-stage trial and the CI run went on beside it;
its timing audits, left running, ended at 23:40 with nobody to read them.
Routing, drc, lvs, ir, gatesim, mutants, clocks, exceptions, constrained,
sdc, levels and goals therefore never reported, and the run has no verdict.
``runs/signoff.csv`` still holds the figures of layout 7's whole run.

A run of routing, drc, lvs, ir, gatesim, clocks, levels and goals alone on
layout 10 (``-j 4``, from 23:46, nothing else running) passed gatesim (24
of 24) and lvs (7 of 7), and left ir open on its rows at 8.16% on ``VDD``
and 8.30% on ``VSS``, the same as layout 6. Routing, drc, clocks, levels
and goals were still running at 00:49.

The partition's bench, coverage and mutants checks passed with this state's
bench (``--only bench,coverage,mutants``); its whole run of runs/046
stands.
