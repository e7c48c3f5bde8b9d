=============
Constraints
=============

Each level has one constraint file per mode, in picoseconds and femtofarads
as the ASAP7 libraries are:

==============  ====================================  ====================================
Level           ``func``                              ``shift``
==============  ====================================  ====================================
Top             ``constraints/mcdp_func.sdc``         ``constraints/mcdp_shift.sdc``
Partition       ``constraints/mcdp_subch_func.sdc``   ``constraints/mcdp_subch_shift.sdc``
==============  ====================================  ====================================

The files are arranged by clock and interface. They are read by synthesis, by
the layout flow and by sign-off alike. The port budgets are set through
sign-off's helper (``at_mean_arrival``), so that after the clock tree they count
from the mean clock arrival at the registers. The top times each partition
through its Liberty view, so no top constraint names a partition pin.

Clocks and margins
==================

SDC clock names equal the port names.

=====================  ==============  ===========  ============  ============
Clock                  ``func`` (ps)   ``shift``    Setup         Hold
                                       (ps)         uncertainty   uncertainty
                                                    (ps)          (ps)
=====================  ==============  ===========  ============  ============
``fclk``               666.6           10000        20            8
``dclk0`` to           1428.5          10000        40            8
``dclk3`` (top)
``dclk`` (partition)   1428.5          10000        40            8
=====================  ==============  ===========  ============  ============

Cell and net delays take 5% on-chip variation early and late. The register
files have a typical view only, so their own delays take 10% at the top.
Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives
5 fF. The flow writes the partition's timing views from a copy of its file
without the driving cell, which would otherwise be counted into every arc.

Port budgets
============

Top
---

The top's budgets are the requirements' (Banksia-MCDP requirements, Targets).

=========================  ===============  ==========  ===========
Ports                      Clock            Delay (ps)  Inside (ps)
=========================  ===============  ==========  ===========
``mesh0_``, ``mesh1_``     ``fclk``         267         379.6
``ahb_``                   ``fclk``         367         279.6
``sch<s>_``                ``dclk<s/2>``    714         674.5
``dfi<s>_``                ``dclk<s/2>``    643         745.5
=========================  ===============  ==========  ===========

The delays are given for inputs and outputs alike, with a minimum of 0.

Partition
---------

A partition pin faces either a top register one cycle away or, for DFI, a
block port through one buffer.

The ``fclk`` wires run 300 to 400 um over the top, to the bus registers and
the arbiters, so the top needs most of the cycle on them. Every ``fclk`` pin
therefore has its register at the pin. The partition keeps what that
register needs and the top gets the rest of the cycle, 666.6 ps less the
20 ps of setup uncertainty and the partition's share.

=====================  =========================================  =======  =========  ==========
Group                  Pins                                       Share    Input      Output
                                                                  (ps)     (ps)       (ps)
=====================  =========================================  =======  =========  ==========
``fclk`` inputs        ``req_``, ``wr_data``, ``cfg_sel``,         188.6    458        --
                       ``cfg_write``, ``cfg_addr``,
                       ``cfg_wdata``, ``bank0_req_grant``,
                       ``bank1_req_grant``, ``rd_grant``,
                       ``frst_n``
Landing tag            ``wr_valid``, ``wr_tag``                   290      356.6      --
``fclk`` outputs       ``credit_return``, ``in_reset``,           150      --         496.6
                       ``cfg_rdata``, ``rd_valid`` and its
                       line, ``bank0_req_``, ``bank1_req_``
                       (valid, slot, tag), ``rd_req``,
                       ``rd_req_port``
=====================  =========================================  =======  =========  ==========

The shares are built from the slow corner's figures on the layout of run
013, derates included. Budgets count from the late mean arrival of the
clock, but the capture register or reference is timed with the early
derate, which costs about 25 ps at a tree of 190 ps (21 ps on an output,
net of reconvergence).

=====================================================  ==========  ==========
Item                                                   Output      Input
                                                       (ps)        (ps)
=====================================================  ==========  ==========
Port register, clock to ``QN`` (``SDFHx1`` or           65 to 80    --
``SDFHx4``, LVT)
Inverter behind ``QN`` (the scan flops have no ``Q``)   10 to 15    --
Port buffer and its wires (``BUFx4f`` LVT on            25 to 30    42
outputs, ``BUFx4`` RVT on inputs)
Hold delay, two or three buffers (below)               --          60 to 103
Register setup                                         --          13 to 30
Clock derates at the capture register                  21          25
Register clock after the mean                          up to 7     --
Share                                                  150         188.6
=====================================================  ==========  ==========

The 584 output registers stand within 12.4 um of the north edge and give
99 to 122 ps from clock pin to output pin. The worst input is a write data
bit with three hold buffers (42 + 103 + 13 + 25 = 183 ps).

An input's minimum delay is 0, as the specification's budget allows. At the
fast corner the pin then changes at the clock's early mean, while the
register's clock comes up to 20 ps later with late derate, and the 8 ps of
hold uncertainty and about 8 ps of hold time follow. The input needs about
35 ps from pin to register there, and the flow keeps 10 ps of hold in hand.
The port buffer gives 17 ps, so every input path holds two or three hold
buffers, which take 60 to 103 ps at the slow corner. The repair leaves the
inputs 14 to 25 ps of hold at the fast corner, about one buffer more than
the 10 ps it aims for. The landing valid and tag pass the tag compare and
the place select (five gates, about 150 ps) before their register, which
needs 290 ps in all. A register at the pin there would cost the write
window an ``fclk`` cycle.

The top's side of each path, with the plan's prices (top register 150 ps
from clock to output, setup 30 ps, 120 ps of skew, 0.75 ps/um of repeated
M6):

- An output leaves 496.6 ps: 300 ps of wire (400 um), 30 ps of setup and
  120 ps of skew, with 46.6 ps to spare.
- An input leaves 458 ps: 120 ps of skew, 150 ps from the top register and
  188 ps of wire, which is 250 um. With the register measured in the slow
  library (112 ps with its driver) the wire can be 300 um. A longer input
  wire needs a register stage in the top or a smaller skew allowance.
- The landing tag leaves 356.6 ps, about 115 um of wire at the plan's prices.

The scheduler and DFI pins keep the top's share as before:

- an input delay is the skew allowance, the top register's clock-to-output
  (150 ps) and the wire,
- an output delay is the wire, the top register's setup (30 ps) and the skew
  allowance,
- the wire is priced at 0.75 ps/um, repeated, on M6.

======================  ==================================  ==========  =====  =====  ======  =======
Group                   Pins                                Clock       Skew   Wire   Input   Output
                                                                        (ps)   (ps)   (ps)    (ps)
======================  ==================================  ==========  =====  =====  ======  =======
Scheduler               ``sch_``, ``drst_n``                ``dclk``    60     353    563     443
DFI                     ``dfi_``                            ``dclk``    --     --     703     703
======================  ==================================  ==========  =====  =====  ======  =======

The scheduler wires are 470 um from the registers at the west edge. On DFI
the top adds one buffer and at most 5 um of wire, 60 ps over the top's
643 ps.

We checked the allowances against the slow libraries (SS, 0.63 V, 100 C,
RVT). A ``DFFHQNx1`` gives 65 ps from clock to output into a ``BUFx4``, a
``BUFx4`` gives 47 ps into 5 fF, and a ``BUFx4`` driving 100 um of M6
(18 fF) gives 67 ps plus 10 ps of wire, so 0.75 ps/um holds for a repeated M6
wire and 60 ps covers the DFI buffer with its 5% derate. The allowances are
therefore upper bounds; the top's own timing through the views decides.

Scan ports
----------

Chains 0 to 7 of the top and chain 0 of a partition shift on ``fclk``, the
others on the ``dclk`` of their channel. In ``func`` the scan ports carry no
data. They keep an outside delay of 133 ps (a fifth of the ``fclk`` period) on
their chain's clock so that they stay constrained and their hold is checked;
sign-off refuses a budget of 0 there. At the top their setup checks are
removed in ``func`` (see Exceptions). In ``shift`` the tester takes 3000 ps
(30% of the shift period) on each side. The functional ports keep their
functional budgets in ``shift``.

Modes
=====

Case analysis sets the mode:

======================================  ==========  ==========  ==========================================
Port                                    ``func``    ``shift``   Reason
======================================  ==========  ==========  ==========================================
``scan_en``                             0           1           Selects the scan path; in ``shift`` it
                                                                also opens the twelve regional gates
                                                                through their test enables
``fclk_rst_n``, ``dclk<c>_rst_n``       free        1           The tester holds the resets released
(top), ``frst_n``, ``drst_n``                                   while the chains shift
(partition)
======================================  ==========  ==========  ==========================================

In ``func`` the resets are timed as asynchronous inputs (below), so neither
the resets nor ``scan_en`` keep one value in every mode.

Exceptions
==========

There are no clock groups and no full false paths, because either would
remove the bound on a crossing. The only false paths are the hold checks
named here and the setup checks of the top's scan ports in ``func``. Each
exception in the files has its reason written beside it.

Scan ports at the top
---------------------

In ``func`` the top removes the setup checks from every ``scan_in`` port and
to every ``scan_out`` port, in both cases within one clock. The paths are
false in that mode: ``scan_en`` is held at 0 by case analysis, so every scan
flop, in the top and in the partitions, takes its functional input and no
register samples a scan input, and nothing outside the block samples a chain
output. The partitions' views cannot show this, because their scan inputs
have setup arcs whatever ``scan_en`` is. The first placement at full size
timed these paths across the row and missed them by up to 59 ps. An assertion
in the top checks that ``scan_en`` stays 0 outside reset in every functional
run of the testbench. The hold checks stay, so the ports stay constrained, and
``shift`` times the paths at the scan clock.

Resets at the top
-----------------

``fclk_rst_n`` and ``dclk<c>_rst_n`` assert asynchronously and are released
by the top's reset synchronizers (``u_reset``). Each has an input delay of 0 on
the clock it is synchronized to, given without the clock's latency, so that
the whole path belongs to the block. Sign-off's early run still notes that
they are timed by their bounds alone, since the bounds cover every path from
them. Each is bounded by ``set_max_delay -ignore_clock_latency`` toward
every synchronizer that it clears to one period of that synchronizer's
clock, so that its assertion reaches the synchronizer within that cycle:

- ``fclk_rst_n`` to 666.6 ps toward ``fclk`` registers (the block
  synchronizer and the twelve gate synchronizers),
- ``fclk_rst_n`` to 1428.5 ps toward ``dclk0`` to ``dclk3``, because it also
  clears the four channel synchronizers, whose outputs are the partitions'
  ``drst_n`` and the resets of the scheduler port registers,
- ``dclk<c>_rst_n`` to 1428.5 ps toward ``dclk<c>`` (its channel
  synchronizer, ``u_reset.g_channel[c].u_dclk_sync``),
- ``dclk<c>_rst_n`` to 666.6 ps toward ``fclk`` (the channel's synchronizer
  in ``fclk``, ``u_reset.g_channel[c].u_fclk_view``).

The second bound is what the interface's minimum length of ``fclk_rst_n``
(2 ``dclk`` periods) already assumes. Under the single 666.6 ps bound, the
first placement at full size missed the ``drst_n`` pins of the far partitions
by up to 84 ps.

The last bound is what the interface's edge counts for a channel reset
assume. The channel synchronizer in ``fclk`` forces the gates on, and with
metastability the partitions report the reset by ``fclk`` edge 8 (5.34 ns),
while after a reset of the minimum length ``drst_n`` rises 5.72 ns after the
fall at the earliest. That leaves 0.38 ns, less than the 0.76 ns by which a
``dclk`` period exceeds an ``fclk`` period, so a reset that took a ``dclk``
period to reach the ``fclk`` view could be reported after the release. In
the file the ``fclk`` bound of each reset is the one without ``-to``, so
that the block's Liberty view, which leaves out the exceptions given with
``-to``, keeps the tighter bound.

Their hold (removal) checks are removed. The constraints are written in
``func`` only, because the resets are constant in ``shift``.

Crossings in the partition
--------------------------

All crossings between ``fclk`` and ``dclk`` lie inside the partition. Every
path between the two clocks starts at one of the registers in this table, and
each group has one ``set_max_delay -ignore_clock_latency`` and one
``set_false_path -hold`` from those registers to the other clock.

=======================  ==========  ================================================  ========
Group                    To          Source registers                                  Bound
                                                                                       (ps)
=======================  ==========  ================================================  ========
Synchronizer inputs      ``dclk``    ``u_reset.f_wait``, ``u_reset.f_rst_n``,          666.6
                                     ``u_req_cdc.write_gray``,
                                     ``u_call_cdc.land_gray``,
                                     ``u_landing.land_toggle``,
                                     ``u_return_buf.freed_gray``,
                                     ``u_errors.clear_toggle``,
                                     ``u_errors.snapshot_ack``
Synchronizer inputs      ``fclk``    ``u_reset.d_rst_n``,                              666.6
                                     ``u_req_cdc.credit_gray``,
                                     ``u_call_cdc.write_gray``,
                                     ``u_return_buf.meta_write_gray``,
                                     ``u_errors.snapshot_toggle``,
                                     ``u_errors.clear_done``
Qualified words          ``dclk``    ``u_req_cdc.entry``,                              1428.5
                                     ``u_errors.clear_err_sent``,
                                     ``u_errors.clear_count_sent``
Landed lines             ``dclk``    ``u_landing.place_data``                          1198.5
Qualified words          ``fclk``    ``u_call_cdc.entry``,                             666.6
                                     ``u_return_buf.meta``,
                                     ``u_return_buf.data``,
                                     ``u_errors.snapshot``,
                                     ``u_errors.snapshot_clear_done``
=======================  ==========  ================================================  ========

The reasons:

- A synchronizer input (a Gray-coded pointer or count, a handshake toggle or
  the reset handshake) changes at most one bit per source edge. It is bounded
  to one ``fclk`` period, the shorter of the two, so that two successive codes
  cannot reach the first stage out of order.
- A qualified word (a FIFO entry, a clear mask, the status snapshot) is
  written no later than the edge at which its pointer or toggle moves. The
  destination takes it into a register only at the edge after the pointer
  has passed both synchronizer stages, which is two destination edges after
  the first stage took it: the tracker's request register by the pop, the
  error bits and counters by the clear, the bank request registers, the
  return registers (two or three edges) and the register mirror. One
  destination period bounds it with a full period to spare.
- A landed line is read one ``dclk`` edge after the first stage took its
  toggle (below), so its bound is one period less what the timer leaves out.
- Hold does not apply to any of them, since the destination samples them
  asynchronously and the synchronizers or the handshakes cover metastability.

Sign-off checks the same crossings structurally (signoff/mcdp_subch.toml,
``[[crossing]]``): the pointers, toggles and reset handshake as synchronisers,
the words as qualified. The top lists only its two reset inputs, with the
scheme reset. The names follow the synthesized netlist; a change of the
crossing RTL must be checked against it again, because a path between the
clocks that none of these registers starts leaves the paths timed as
synchronous and fails.

Landed lines
------------

The write path reads a place before it checks that the place has landed
(Partition, Write path). The one-hot select ``read_select`` is registered
at edge E, and the encoder's output register takes the line through the
16-way select and the encoder at E+1. The landed check after E+1 uses the
toggle that the second stage took at E+1, which the first stage took at E.
A line whose toggle the first stage took at E must therefore be stable at
the encoder's output register one ``dclk`` period later. A line that is
still changing there is encoded with correct check symbols from two writes
and is not poisoned.

The line and its toggle are loaded at one ``fclk`` edge, and every path
from the places ends at the encoder's output register. Both latencies cancel
between the line and its toggle, since both leave through the partition's
``fclk`` tree and both arrive through its ``dclk`` tree, so the few hundred
ps of insertion (211.3 ps ``dclk`` and 187.8 ps ``fclk`` at SS on the layout
of run 005) need no allowance. What remains is the spread within each tree,
the uncertainty that the timer does not apply to a path delay, and the time
after E at which a toggle can still be taken as its new value:

==================================================  ========  ===========================================
Item                                                ps        Basis
==================================================  ========  ===========================================
``dclk`` period                                     1428.5
``dclk`` setup uncertainty                          -40       The timer leaves it out of a path delay
``fclk`` skew, the line's register against its      -60       The partition's clock limit (41 to
toggle's                                                      42.7 ps at SS on the layouts of runs
                                                              005 and 013, 42.0 ps on this state's
                                                              clock tree)
``dclk`` skew, the first stage against the          -60       The partition's clock limit (40.8 to
encoder's output register                                     45 ps on the same layouts, 40.8 ps on
                                                              this state's clock tree)
Capture window of the first stage after E           -70       Hold constraint of ``DFFHQNx1`` RVT at SS,
                                                              69.2 ps at most (``SDFHx1`` 52.4 ps)
Bound                                               1198.5
==================================================  ========  ===========================================

The toggle's own path is taken as 0. A longer one moves E later and gives
the line more time, so the toggle needs no bound of its own beyond the
666.6 ps that keeps its flips in order. A first stage that resolves late
only delays the second stage's value, which is the synchronizer's failure
rate and not a matter of this bound.

Checking the landing one stage later, with the toggle the first stage took
at E-1, would give the lines the two edges of the other words. It would move
the deadline for the first stage from edge k+11 (15.71 ns) to k+10
(14.29 ns), while in the worst phase the toggle reaches it at 14.86 ns
(Partition, Write path). A line in time would then be poisoned, so we keep
the RTL and bound the lines instead.

Checks run
==========

``signoff run --early`` passes the lock, placement (taps), constrained,
exceptions and sdc checks at both levels (SIGNOFF PARTIAL): on the
partition's placed layout, and on the top placed from the current RTL with
the partition's views (``build/mcdp_trial``). The top's run notes that the
scan inputs of its own flops have no driver yet, because its chain segments
are not stitched, and that its reset inputs are timed by their bounds alone.
With the landed lines' own bound, the partition's early run passes the same
checks again on its placed layout (23 exceptions, 4,628 excepted endpoints).
The top's early run has not been repeated with the channel resets' bound
toward ``fclk``.

We also read the partition's files in the layout tool's timer, both modes
on its synthesized netlist at SS without wires, and ``func`` on its placed
layout and its clock stage with the placement's wire estimates and on its
routed layout with extracted parasitics. Every name in the crossing groups
matches registers, and every path between ``fclk`` and ``dclk`` falls under
one of the five groups. Every path from the places ends at the encoder's
output register (320 endpoints). The smallest slack of each group, in ps:

=====================  ========  ======  ============  =======  ========  =======  =======
Group                  To        Bound   Synthesized,  Placed,  Clock     Routed,  Routed,
                                         SS            SS       stage,    SS       FF
                                                                SS
=====================  ========  ======  ============  =======  ========  =======  =======
Synchronizer inputs    ``dclk``  666.6   520.8         422.0    412.5     468.0    554.8
Synchronizer inputs    ``fclk``  666.6   469.4         217.8    259.8     429.2    543.9
Qualified words        ``dclk``  1428.5  1034.6        862.1    877.6     1004.8   1226.6
Landed lines           ``dclk``  1198.5  269.8         210.3    19.4      369.7    773.5
Qualified words        ``fclk``  666.6   200.4         189.2    154.2     264.3    438.3
=====================  ========  ======  ============  =======  ========  =======  =======

Under the former bound of 1428.5 ps the landed lines had 499.8 ps on the
synthesized netlist. Their worst path runs from a place on the ``fclk``
side through the select and the encoder: 936.0 ps when placed, 1133.9 ps
after the clock stage's repair and 780.8 ps after the route stage's repair.
The lines were the partition's closest path delay at the clock stage. We
have not traced the swing between the stages.

Flat timing
-----------

``make flat-timing`` times the whole chip in one timer session per corner
and mode (``scripts/flat_timing.tcl``). The top's netlist comes with its
parasitics, and each of the eight partition instances with the partition's
final netlist and extracted parasitics, read into the instance with
``read_spef -path``. Each report (``build/mcdp/checks/flat_<corner>_<mode>.rpt``,
worst paths beside it in ``.paths``) gives, for every path group, the worst
setup and hold slack, the total negative slack and the failing endpoints, the
worst path between two levels among the group's 1000 worst endpoints, and the
nets without parasitics by level. The check fails on a negative slack, a
timed net without parasitics, a missing input, a cell without a timing view
and a report line that it cannot read. ``make flat-timing-case`` leaves the
parasitics out of ``u_subch3``, and the check must fail on exactly that
instance.

The top's files default to its finish stage (``final.v``, ``final.spef``).
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` name others, with ``%`` in the
latter standing for the corner.

The top's files are read as they are, with ``clock_tree_built`` set, so the
port budgets count from the mean arrival over every register of the chip,
the partitions' included. They leave out the partitions' crossings, which
would then be timed as synchronous paths. In the first run at SS in ``func``
those failed by up to 1543.8 ps (into ``dclk0``) and 405.5 ps (into
``fclk``). The script therefore runs the partition's file on each instance
and keeps only its exceptions (Crossings in the partition), with ``dclk``
taken as the clock that reaches the instance's pin. Clocks, derates, modes
and budgets come from the top's file. In ``shift`` the case on ``scan_en`` is
lifted, as in the top's clock check, because the regional gates would
otherwise stop the clock.

Two kinds of net may lack parasitics: a net without loads, which has no
wire, and a net whose driver has no clocked arrival (a tie cell, or the scan
enable tree, held in ``func`` and without a budget in ``shift``), which times
no path. A net that crosses a partition pin takes its parasitics from both
files, so it is counted with the partitions of its loads that lack them, or
else with its driver's level.

OpenROAD 26Q2 drops the parasitics of the nets that cross a partition pin
when it links the hierarchy (``link_design -hier``), and a flat link leaves
no instance for ``-path``; a two-level test case showed both. OpenSTA joins
the top's net and the partition's port net at the pin when the top's file
is read first; a session took 16 to 18 GB and 21 to 30 minutes at two
threads. Since runs/036 the layout tool's timer runs the script (named in
``tools/tools.mk``): on the routed top it gave the same annotation counts
as OpenSTA (2,110 unloaded nets in each partition instance, none partly
annotated), and a session takes about two minutes and 5.4 GB. The figures
below are OpenSTA's.

We ran it on the top's clock stage (``clock.v`` with ``clock_slow.spef`` and
``clock_fast.spef``, wire estimates from placement, the two files being
identical) and the partition's final files (``final.v``, ``final.spef``, one
extraction that serves both corners). These are estimates, not the top's
routed parasitics. Worst slack in ps, the ``dclk`` columns taking the worst of
the four channels:

============  ===========  ==========  ===========  ==========  ============  ========
Corner,       ``fclk``     ``fclk``    ``dclk``     ``dclk``    Bounds        Result
mode          setup        hold        setup        hold        (path delay)
============  ===========  ==========  ===========  ==========  ============  ========
SS ``func``   5.1          17.7        150.4        29.7        -8.8          fails
SS ``shift``  6082.2       2.0         5376.5       29.7        161.5         passes
FF ``func``   136.3        4.2         401.8        2.1         327.4         passes
FF ``shift``  6526.6       3.8         6169.6       2.1         412.6         see below
============  ===========  ==========  ===========  ==========  ============  ========

The FF ``shift`` session wrote its whole report with no failure, then
stopped on a script error because the script was changed while it ran, so
make counted it as failed. It has not been run again.

The bad case ran once (SS ``func``, 30 minutes). The check failed on 102,215
timed nets of ``u_subch3`` and also on the slack that the missing wires move
(``fclk`` setup -6.9 ps and hold -29.6 ps) and on the reset bound above. It
also counted one net of ``u_subch2``, the scan chain into ``u_subch3``,
because a net then went to every partition it touched. Since then such a net
goes to the partitions of its loads without parasitics, and the case allows
the slack failures; neither change has run on the chip.

The one failure is the reset bound from ``dclk3_rst_n`` to ``u_subch7``'s
``u_reset.d_rst_n`` register: 1405.6 ps against the 1428.5 ps bound less
31.7 ps of setup. The path reaches the partition's input buffer at
1132.4 ps, through a chain of buffers and the reset gating in the top.

- A path between levels is the worst of its group only for ``dclk3`` setup
  at SS in ``func`` (150.4 ps, from ``u_subch7``'s tracker to the top's
  scheduler port register). The closest one into ``fclk`` runs from the top's
  ``fclk`` reset synchronizer to ``u_subch6``'s ``u_reset.f_wait``
  (38.9 ps), and at FF the closest hold between levels is 11.8 ps, from
  ``u_subch1``'s call crossing to the top's call arbiter.
- The clock stage's estimates have no parasitics on 2,479 buffer outputs
  (968 of them named for the scan enable tree) and 2,083 tie cells, all
  without a clocked arrival, and on 16 nets without loads. Each partition
  instance has 2,110 driven nets without loads, the unused carries of its
  full adders, and one partly annotated net, at its ``scan_en`` pin.
- ``fclk`` hold at SS is 2.0 ps in ``shift`` against 17.7 ps in ``func`` on
  the same input (``mesh1_req_valid``). We have not traced it. A likely cause
  is that in ``shift`` the gated registers have no arrival while the budgets
  are set, which moves the mean arrival that the input delay counts from.
