=====================
Subchannel partition
=====================

The partition (``mcdp_subch``) serves one DDR5 subchannel. Its ``fclk`` side
takes requests, sends bank requests for write lines, lands those lines and
hands read lines back to the top. Its ``dclk`` side tracks the requests,
talks to the scheduler and drives and reads DFI. The ports are those of the
Banksia-MCDP interface. Below, edge k is the top port's ``dclk`` edge at which
the scheduler's call is sampled, and "accept" is the partition edge at which a
call takes effect.

Units
=====

==========================  ======  =================================================================
Unit                        Clock   Contents
==========================  ======  =================================================================
``mcdp_subch_reset``        both    reset handshake between the two sides
``mcdp_subch_req_cdc``      both    request crossing FIFO and credit return
``mcdp_subch_tracker``      dclk    entries, same-line holds, notices, call checks, flush
``mcdp_subch_call_cdc``     both    write call crossing, bank requests, landing order
``mcdp_subch_landing``      both    landing places, written in fclk, read in dclk
``mcdp_subch_write_path``   dclk    write timing, encoder, poison, DFI write registers
``mcdp_subch_read_path``    dclk    read order FIFO, decoder, pairing
``mcdp_subch_return_buf``   both    return buffer, line reservation, ``rd_permit``
``mcdp_subch_errors``       both    counters and sticky bits in dclk, register mirror in fclk
==========================  ======  =================================================================

The RS encoder and decoder are instances of ``mcdp_rs_enc`` and
``mcdp_rs_dec``. The partition reads their latencies (``ENC_LATENCY`` and
``DEC_LATENCY`` of the RS package) and aligns its own pipelines to them.

Sizes
=====

=====================================  =========================  ====================================
Item                                   Size                       Reason
=====================================  =========================  ====================================
tracker                                40 entries                 ``TRACKER_DEPTH``
request crossing FIFO                  72 entries                 one per credit
write call crossing                    2 x 8 calls                one queue per bank
landing places                         8 lines                    6 needed under the spacing rule
read order FIFO                        64 reads                   each holds a tracker entry (40)
return buffer, data                    16 lines                   ``RETURN_DEPTH``
return buffer, line records            64 records                 two ports of 32 reads
=====================================  =========================  ====================================

The request crossing FIFO has ``TRACKER_DEPTH`` + ``REQ_FIFO_DEPTH`` = 72
places, one for each credit that the top hands out. The top may send one
request per ``fclk`` cycle while the tracker takes at most one per ``dclk``
cycle, and credits that come back during a burst are spent again, so with the
tracker far from full the FIFO can fill to nearly all the credits (plan,
Throughput). A simulation assertion checks every write against the read count
of that instant. It is a Gray pointer FIFO over 144 pointer values, which are
sent as the middle 144 codes of an 8-bit reflected Gray code (offset 56), so
that the wrap is a one-bit change too. The write pointer can name 256 counts,
of which 144 are used, so a write is also held to an index inside the 72
entries; no count reachable from reset is refused.

Outline
=======

The eight copies stand side by side in the top's south row, so the
partition's width sets the row and stays 96.336 um (223 steps of 0.432 um,
which is 8 sites and 9 M5 tracks). The height follows from the final
layout's utilization, which we size for 60%, under the specification's 62%.
Placement then lands inside the floorplan check's window of 55 to 68%.

==================================  ========================================  ===================
Item                                Derivation                                Result
==================================  ========================================  ===================
Synthesized cells                   86,497 cells at depth 40                  13,956 um2
Scan flops                          23,965 flops, 0.073 um2 more each         1,747 um2
Trees, port, hold and repair        final layout less the scan netlist        about 1,300 um2
buffers
Final cells and taps                                                          about 17,000 um2
Core at 60%                         17,000 / 0.60                             28,330 um2
Core width                          96.336 - 2 x 0.432                        95.472 um
Core height, least                  28,330 / 95.472                           296.8 um
Die height                          core and 2 x 1.08 um, up to a multiple    300.24 um
                                    of 2.16 um (8 rows, 45 M5 tracks)         (1,112 rows)
Core                                                                          95.472 x 298.08 um
==================================  ========================================  ===================

The die is 96.336 x 300.24 um. The pins stay on their edges: the ``fclk``
side and the scheduler on the north edge, DFI and ``dclk`` on the south
edge. On the layout of run 013 the cells and taps fill 60.9% of the core
after routing and 59.5% after placement.

Every ``fclk`` port has its register at the pin. The nets between a port and
its register weigh eight times as much as others in placement, which holds
the port registers in the northern rows, and the outputs are buffered with
LVT cells (Constraints, Partition).

Requests and credits
====================

- A request on ``req_*`` is registered at the port and written into the FIFO
  at the next ``fclk`` edge. The write pointer crosses into ``dclk`` through a
  two-flop synchronizer.
- The tracker takes the FIFO head into a head register and allocates it to
  the lowest free tag in the next cycle, at most one request per cycle.
- Every release of a tracker entry (up to three per cycle: a write, a write
  cut short by a DFI overlap and a read) adds to a pending count. A Gray
  count steps once per ``dclk`` cycle while that count is non-zero. The
  ``fclk`` side gives one ``credit_return`` pulse per step. It runs faster
  than the count can step, so it never falls behind by more than two.

Tracker
=======

- An entry holds valid, noticed, called, write, port, slot, line address,
  sector and a dependency vector (bit j of entry i: i waits for j).
- At allocation the new entry's line address is compared with every entry. A
  read depends on every pending write to its line, and a write on every
  pending request to its line. An entry released in the same cycle is not
  counted.
- A release clears the entry's column in every vector.
- An entry is eligible when it is valid, not noticed and its vector is zero.
  The lowest eligible tag is noticed, one per cycle, from a registered
  ``sch_ntc_*``. No notice goes out while ``sch_flush_req`` or the registered
  ``sch_flush_ack`` is 1.

Calls
=====

The call is registered at the pin at edge k+1 and accepted at edge k+2.

- A call is ignored and counted as a bad call when its tag is not allocated,
  not noticed or already called, or when it arrives during a flush.
- A write call is a spacing breach when the last write call to the same bank
  was accepted less than 4 edges before. A write call one edge after a
  full-line write call is also counted as a breach, because their DFI cycles
  overlap. In that case the new line's first half takes the shared cycle and
  the older line's second half is dropped. Both calls are served.
- A read call that was not allowed by ``rd_permit`` is counted. It still gets
  a return line if no allowed call can need that line.

Write path
==========

A write call reserves the lowest free landing place, pushes ``{slot, tag,
place}`` into its bank's queue of the write call crossing and starts a delay
line. Each bank has its own queue of 8 calls, with its own Gray pointers, and
its head drives ``bank0_req_*`` or ``bank1_req_*``, so a call never waits
behind a call to the other bank. A grant on ``bank<b>_req_grant`` is
registered at the pin and pops the head one edge later. The top leaves at
least three cycles between two grants of one bank. Under the spacing rule a
queue holds at most four calls.

A queue fills only when the scheduler calls one bank much faster than the rule
allows. A write call that finds its bank's queue full is still served. It gets
no landing place, so its DFI edges carry the poison pattern, and its tracker
entry is marked deferred. The deferred entry must still enter its queue, so
that its bank request takes the line to the top and frees the slot there. The
tracker chooses the lowest deferred entry one edge ahead and pushes it at an
edge without a write call, once its queue had room for two calls at the edge
before. A call with room therefore always gets its own edge's push. Whether
the edge has a write call is decoded from the call pins a cycle ahead, so the
push decision is made from registers alone and stays off the releases. The
entry keeps its tag until it is pushed. A release that comes while it is
deferred is held and counted at the push, so up to four releases can fall on
one edge, which the credit count takes (runs/040).

Lines of one bank arrive in the order of its calls, but lines of the two
banks interleave in grant order. The ``fclk`` side keeps the oldest unlanded
call of each bank in a head register, and ``wr_tag`` is compared with both
heads at the pin. A head takes part only once its bank request has been
granted, and not in the cycle after its line was taken. The matching head
gives the landing place, which is registered with the line. Two heads hold
one tag only after a late line or a deferred call whose tag was reused. The
head that was granted then takes the line, or the older call (by a call
counter kept in each entry) if both were. Which heads take part is registered
a cycle ahead, so the pin's path is the tag compare and one gate. A landing
flips the place's toggle, which is synchronized into ``dclk``.

=========  ==========================================================================
Edge       Step
=========  ==========================================================================
k          call at the top's scheduler port
k+1        call register at the partition pin
k+2        accept: landing place reserved, call written into the crossing
k+2..k+10  delay line, 9 stages
k+11       first half selected from the landing place, data into the encoder
k+12       encoder output register, landed check, poison chosen
k+13       DFI write register (``dfi_wrdata_en`` = 1)
k+14       the PHY samples the first half
k+15       the PHY samples the second half of a full line
=========  ==========================================================================

A burst-chopped line sends its one half at k+14. The entry is released as the
last half is loaded into the DFI register.

Deadline check. The toggle's synchronizer output seen after edge k+12 was
sampled at edge k+11, which is one ``dclk`` cycle before the data was taken
into the encoder. A place whose toggle has not flipped by then is replaced by
``POISON_BEATS``, and the decision of the first half also holds for the second.
The place is read one edge after its toggle reached the first stage, so the
paths from the places into the encoder have a bound of their own
(Constraints, Landed lines).
The late line still lands later, in its own place, which stays reserved until
it has. This drops the late line without shifting any later write. A write
call that found no free place is poisoned the same way, and its line is
dropped on landing. Each poisoned line sets ``ERR`` bit 0 and counts once in
``LATE_COUNT``.

The top's share of the window follows from these edges. The crossing's
pointer is written at k+2. After at most three ``fclk`` edges, or four when
the first synchronizer flop resolves late, ``bank<b>_req_valid`` stands at the
partition pin, 5.5 ns after edge k in the worst phase. The place must be
written one ``fclk`` cycle after ``wr_valid`` is sampled, and before edge
k+11 (15.7 ns). So ``wr_valid`` must be sampled by the partition at most 14
``fclk`` edges after the edge that loads ``bank<b>_req_valid``.

========================================================  ==========  =====
Step                                                      fclk        ns
========================================================  ==========  =====
call at the top port to the crossing's pointer write      2 ``dclk``  2.86
pointer write to the bank request output register, worst  4           2.67
bank request output register to the arbiter               1           0.67
arbitration wait, call at its bank's head                 up to 8     5.33
SRAM read into the read data register                     2           1.33
write bus stage and the partition's ``wr_*`` register     2           1.33
place written and toggle flipped                          1           0.67
total to the toggle                                                   14.86
deadline: first toggle synchronizer flop at edge k+11                 15.71
========================================================  ==========  =====

A call at its bank's head therefore leaves 0.85 ns, of which 1 ``fclk`` cycle
(0.67 ns) is the plan's margin on the top's share. The bank requests are
registered at the arbiter's inputs, in the arbiter's request register of the
third row, and the arbiter keeps its age order from that register, so the
top's share has no other register. With a second input register the share
would grow to 19 ``fclk`` and the margin would shrink to 0.19 ns. The arbitration wait of a
call queued behind its own bank's previous call is not bounded by 8 edges:
the top's plan (write call arbiter, wait bound) gives up to 11 decisions from
its cycle model, with one legal but extreme pattern that misses the deadline
by about 0.6 ns and poisons the line.

After a breach
--------------

We bound how long a breach keeps legal write calls late. A legal call is late
only while calls left by the breach fill its bank's queue or wait ahead of it
there, or hold landing places, which both banks share. So the bound is the
time the block needs to drain them.

- A breach leaves at most 8 calls in a bank's queue and at most 40 deferred
  entries, one per tracker entry. At most R = 48 calls of one bank therefore
  wait ahead of later calls.
- Under the spacing rule at most two of any four edges carry a write call,
  one for each bank. Once its queue has room, the lowest deferred entry
  waits at most two edges for an edge without one. Every deferred entry
  holds its tracker entry and its slot in the top's write bank until it is
  pushed.
- The top grants one bank of a partition at most every fourth ``fclk`` cycle
  (P = 4), and one ``dclk`` edge is r = 2.14 ``fclk`` cycles at 700 MHz.
  Legal calls and deferred entries can refill the queue at 0.75 calls per
  edge, so the top keeps granting the bank at r/P = 0.54 calls per edge.
- The scheduler may add one legal call to the bank every fourth edge.

The waiting calls therefore drain by at least r/P - 1/4 = 0.29 calls per
edge, and the last late line of a legal call comes at most
R / (r/P - 1/4) = 168 edges after the last breaching call, which the
Banksia-MCDP interface rounds to 170 (Spacing rule).

The bound rests on the top's grant rate. Grants to other partitions on the
same write bank stretch P (the top's plan, write call arbiter, wait bound),
and the bound grows quickly with it:

==================  ===============================
P (``fclk``)        Bound (edges after the breach)
==================  ===============================
4                   168
5                   269
6                   448
7                   855
8.57 or more        none
==================  ===============================

From P = 8.57 on the top drains a bank no faster than the scheduler may call
it, so legal calls alone queue up and miss their edges.

Read path
=========

A read call pushes ``{tag, sector, port, slot, has_data}`` into the read order
FIFO. DFI read data is registered at the pin and decoded in call order: a full
read takes half 0 and then half 1 from two valid cycles, a chopped read takes
its one half. Data during a flush, and data that no call expects, is dropped.
At the decoder output a half 0 is held. The line is then formed with the
halves that were not asked for set to 0, and ``rd_error`` is the OR of the
uncorrectable flags of its halves. The line enters the return buffer
``DEC_LATENCY`` + 1 edges after its last half was sampled, and the entry is
released at that edge.

Return buffer and read permit
=============================

Lines enter the buffer in ``dclk``. A line with data takes one of the 16 data
lines, and every line takes one of the 64 records (port, slot, error, has
data). The record pointer crosses into ``fclk``, and the data read pointer
crosses back to count the lines freed.

On the ``fclk`` side, ``rd_req`` and ``rd_req_port`` describe the oldest
record not yet granted. The head line is loaded into the output registers in
every cycle that it exists. ``rd_grant`` arrives late in the cycle, so it is
registered at the pin and only that register steers the pop. A grant sampled
at edge g sets ``rd_valid`` for the cycle after edge g+1, advances the pointers
at g+1 and makes ``rd_req`` describe the next record from edge g+1. The top
grants one partition at most every fourth cycle. A line without data is
returned with ``rd_error`` = 1 and ``rd_data`` = 0.

Lines reserved (R) are the read calls given a data line whose line has not
left the buffer yet. A call reaches the reservation 4 edges after the
``rd_permit`` register edge that allowed it: the top's port register, the
scheduler's edge k, the top's call register and the partition's call register.
The rule is as follows:

- ``rd_permit`` is loaded with 1 when ``sch_flush_req`` is 0 and
  R + r + p <= 15. Here r is 1 if a data line is reserved at this edge, and p
  is the number of ones among the last three ``rd_permit`` values, which are
  the calls that may still be on their way. Since the permit register takes
  ``sch_flush_req`` as it was before the edge, the permit rises one edge after
  ``flush_req`` falls and the two are never 1 together at the pins.
- An allowed call always gets a data line.
- A call that was not allowed gets a data line only if R + p < 16, and
  otherwise a record without data.

While ``rd_permit`` stays 1, R never exceeds 12 at the reservation. R counts a
freed line up to four ``fclk`` and three ``dclk`` edges late (synchronizer and
register), which only holds ``rd_permit`` low a little longer. ``STATUS``
shows R, saturated at 15.

Errors and status
=================

The counters and sticky bits live on the ``dclk`` side, so they count while
the partition's ``fclk`` gate is closed. At most one event per counter
arrives per cycle. A snapshot of all registers (81 bits) is copied into
``fclk`` by a toggle handshake. The ``fclk`` side loads each copy into its
mirror and acknowledges it, and the ``dclk`` side takes the next copy once the
acknowledge has passed its synchronizer. The access on ``cfg_*`` is registered
at the pins, and ``cfg_rdata`` follows the mirror from two cycles after
``cfg_sel``. The copy runs only while the partition's gate is open. It lags
the ``dclk`` side by up to 4 ``dclk`` and 8 ``fclk`` cycles, about 17 ``fclk``
cycles, after a change there, so the top keeps the gate open for 31 cycles
after the last credit and read have come back. The last release reaches the
tracker count one ``dclk`` cycle after it happens, and the last freed return
line reaches R up to 5 ``dclk`` cycles after the partition has taken its
grant.

A change of the ``dclk`` side while the gate is closed (a bad call on an idle
subchannel, or the end of a flush on a subchannel that gets no request)
reaches the mirror only after the gate has opened again, and the first copy
to arrive then was taken before the gate closed. The top therefore holds
every register access for a fixed count, long enough for a copy asked for
after the address phase to reach the mirror. We derive the count at the
``dclk`` of 570 MHz, the slowest for which the interface states the read's lag (1.754 ns, 2.63 ``fclk``
periods). The ``fclk`` edges are numbered from the one that ends the address
phase (edge 1), and each synchronizer counts two stages and one edge for
metastability.

- The gate enable is registered at edge 2, so the partition's first ``fclk``
  edge is edge 3. ``cfg_sel`` rises at edge 3 and is taken at the pins at
  edge 4.
- The last copy taken before edge 1 reaches the mirror by edge 5, whether the
  gate was open (its toggle is sampled from edge 2 on) or closed (the toggle
  is stable and is sampled at edges 3 and 4). The acknowledge sent with it
  asks for a copy taken after edge 1.
- The acknowledge passes the ``dclk`` synchronizer, and the copy is taken at
  the fourth ``dclk`` edge after it, at most 4 ``dclk`` periods (10.53
  ``fclk`` periods) after edge 5.
- The copy's toggle passes the ``fclk`` synchronizer, and the mirror takes the
  copy at the fourth ``fclk`` edge after it, by edge 19.
- ``cfg_rdata`` takes the mirror at edge 20, the top's word register at
  edge 21 and ``hrdata`` at edge 22. The access completes at edge 23, 22
  cycles after its address phase, with 21 wait states.

The mirror at edge 19 holds a copy taken at a ``dclk`` edge after edge 1, and
at least two ``fclk`` edges before the mirror loaded it, so before edge 17.
The bound holds down to a ``dclk`` of 545 MHz, where the four ``dclk``
periods reach 11 ``fclk`` periods.

Register writes are collected in ``fclk`` and sent to ``dclk`` as one clear
request at a time. The read mux applies a pending clear at once, and copies
taken before ``dclk`` applied a clear are dropped. An event in the few cycles
between a write and its application in ``dclk`` is cleared with it. A write's
clear request leaves at edge 7 of its access, is applied in ``dclk`` before
edge 18, and its done toggle is back in ``fclk`` by edge 20. The handshake
therefore never waits across a closed gate, and a read that follows the
write never has its copy dropped.

Resets
======

``frst_n`` and ``drst_n`` come from the top's reset synchronizers. Each side
takes the other's reset through a two-flop synchronizer:

- ``frst_n`` low puts the ``fclk`` side in reset and raises a wait flag, which
  puts the ``dclk`` side in reset. The flag clears once ``fclk`` has seen the
  ``dclk`` side in reset.
- ``drst_n`` low, or the wait flag, puts the ``dclk`` side in reset. The
  ``dclk`` side leaves reset only after it has seen the ``fclk`` side in reset,
  plus two cycles, so that its synchronizers hold the cleared ``fclk``
  pointers.
- The ``fclk`` side stays in reset while the ``dclk`` side is, plus its
  synchronizer delay. ``in_reset`` is the ``fclk`` side's reset register.

==================================  ===========================================================
Item                                Value
==================================  ===========================================================
minimum ``frst_n`` low              1 ``fclk`` cycle
minimum ``drst_n`` low              1 ``dclk`` cycle
``in_reset`` rise after ``frst_n``  1 ``fclk`` edge
``in_reset`` rise after ``drst_n``  at most 1 ``dclk`` and 3 ``fclk`` edges
``in_reset`` fall after release     at most 9 ``dclk`` and 6 ``fclk`` edges (about 26 ``fclk``)
==================================  ===========================================================

The handshake holds both sides until it completes, however short the pulse.
It needs the partition's ``fclk`` to run from the reset until ``in_reset`` has
fallen, which the gate controller must ensure. ``sch_flush_req`` is 1 from the
``dclk`` reset until ``sch_flush_ack`` has been seen at 1, also an acknowledge
left over from before the reset, and notices wait until ``sch_flush_ack`` has
been seen at 0 (Banksia-MCDP plan, Protocol models).

The simulation checks in the partition's modules start only after their
side's first reset, so that a simulation from a random or all-ones start
raises none before the reset has acted.
