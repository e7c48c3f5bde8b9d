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
block port through one buffer. The budget of each group is the top's share of
that path, which the plan's port budgets section derives from the floorplan:

- an input delay is the skew allowance, the top register's clock-to-output
  (150 ps) and the wire,
- an output delay is the wire, the top register's setup (30 ps) and the skew
  allowance,
- the wire is priced at 0.75 ps/um, repeated, on M6.

======================  ==================================  ==========  =====  =====  ======  =======
Group                   Pins                                Clock       Skew   Wire   Input   Output
                                                                        (ps)   (ps)   (ps)    (ps)
======================  ==================================  ==========  =====  =====  ======  =======
``fclk`` buses          ``req_``, ``wr_``, ``cfg_``,        ``fclk``    120    53     323     203
                        ``rd_valid`` and its line,
                        ``credit_return``, ``in_reset``
``fclk`` arbitration    ``bank0_req_``, ``bank1_req_``,     ``fclk``    120    188    458     338
                        ``rd_req``, ``rd_req_port``,
                        ``rd_grant``, ``frst_n``
Scheduler               ``sch_``, ``drst_n``                ``dclk``    60     353    563     443
DFI                     ``dfi_``                            ``dclk``    --     --     703     703
======================  ==================================  ==========  =====  =====  ======  =======

The wires are 70 um from a bus register, 250 um from the arbiters and the reset
synchronizer at the centre, and 470 um from the scheduler registers at the west
edge. On DFI the top adds one buffer and at most 5 um of wire, 60 ps over the
top's 643 ps.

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
their chain's clock so that their paths stay timed; sign-off refuses a budget
of 0 there. In ``shift`` the tester takes 3000 ps (30% of the shift period) on
each side. The functional ports keep their functional budgets in ``shift``.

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

There are no false paths beyond the hold checks named here and no clock
groups, because a clock group or a full false path would remove the bound on a
crossing. Each exception in the files has its reason written beside it.

Resets at the top
-----------------

``fclk_rst_n`` and ``dclk<c>_rst_n`` assert asynchronously and are released
by the top's reset synchronizers (``u_reset``). They have no input delay. Each
is bounded by ``set_max_delay -ignore_clock_latency`` to one period of the
clock it is synchronized to (666.6 ps for ``fclk_rst_n``, 1428.5 ps for
``dclk<c>_rst_n``), so that its assertion reaches every synchronizer within
that cycle. Their hold (removal) checks are removed. The constraints are
written in ``func`` only, because the resets are constant in ``shift``.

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
                                     ``u_landing.place_data``,
                                     ``u_errors.clear_err_sent``,
                                     ``u_errors.clear_count_sent``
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
- A qualified word (a FIFO entry, a landed line, a clear mask, the status
  snapshot) is written no later than the edge at which its pointer or toggle
  moves. The destination uses it only after the pointer has passed both
  synchronizer stages, which is at least two destination edges after it
  reached the first one. One destination period bounds it with a full period
  to spare.
- Hold does not apply to any of them, since the destination samples them
  asynchronously and the synchronizers or the handshakes cover metastability.

Sign-off checks the same crossings structurally (signoff/mcdp_subch.toml,
``[[crossing]]``): the pointers, toggles and reset handshake as synchronisers,
the words as qualified. The top lists only its two reset inputs, with the
scheme reset. The names follow the synthesized netlist; a change of the
crossing RTL must be checked against it again, because a path between the
clocks that none of these registers starts leaves the paths timed as
synchronous and fails.

Checks run
==========

``signoff run --early`` passes the lock, placement (taps), constrained,
exceptions and sdc checks at both levels (SIGNOFF PARTIAL): on the
partition's placed layout, and on the top placed from the current RTL with
the partition's views (``build/mcdp_trial``). The top's run notes that the
scan inputs of its own flops have no driver yet, because its chain segments
are not stitched, and that its reset inputs are timed by their bounds alone.

We also read the partition's file in OpenSTA on its synthesized netlist:
every path between ``fclk`` and ``dclk`` falls under one of the four groups.
Before placement the tightest into ``fclk`` has 210 ps to spare (the status
snapshot into its mirror) and the tightest into ``dclk`` 502 ps (the reset
handshake); the landed lines reach the encoder's output register with
512 ps to spare.
