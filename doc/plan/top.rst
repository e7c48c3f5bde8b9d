=========
Top level
=========

The top (``mcdp``) takes requests from the two mesh ports, hashes each to a
subchannel, gives it what it needs downstream and hands it to the
subchannel's merge queue. Write lines wait in the write bank of their port
until the partition asks for them. Read lines come back on the read buses
into the reorder bank of their port and leave it in order. Everything runs on
``fclk`` behind the twelve regional gates, except the scheduler port
registers on ``dclk<c>``, and the AHB-Lite slave, the gate controller and the
reset logic, which sit on the ungated branch.

Below, "edge t" is an ``fclk`` edge and a register "at edge t" is loaded
there. Latencies count register stages, not wire.

Units
=====

===========================  ==================  ====================================================
Module                       Instances           Contents
===========================  ==================  ====================================================
``mcdp_top_mesh_port``       one per port        ready register, request register, hash, 4-entry
                                                 request queue with the subchannel's enable and
                                                 the order against the other port
``mcdp_top_hash``            in each port stage  XOR fold of the line address
``mcdp_top_alloc``           one                 allocation for both ports, credits, read counts,
                                                 merge queue model, dispatch registers
``mcdp_top_request_stage``   one per half        request bus register stage
``mcdp_top_merge_queue``     one per subchannel  3 entries, partition request registers
``mcdp_top_write_bank``      one per port        8 SRAMs of 64x64, write registers, slot table
``mcdp_top_slot_list``       in each bank        free slots, two offered ahead
``mcdp_top_call_arbiter``    one                 bank request registers, age order, grants
``mcdp_top_write_bus``       one per half        bank select and a register stage per pair of
                                                 partitions
``mcdp_top_return_arbiter``  one                 read request registers, round robin per half
``mcdp_top_read_bus``        one per half        collect registers, one per pair of partitions
                                                 for the line, and far stage
``mcdp_top_reorder_bank``    one per port        8 SRAMs of 128x64, free-slot list, slot table with
                                                 order per ID, release, response and skid registers
``mcdp_top_sched_port``      one per subchannel  ``dclk`` register stage each way
``mcdp_top_ahb``             one                 AHB-Lite slave, top registers, ``cfg_*``
``mcdp_top_gate_ctrl``       one                 twelve enable registers
``mcdp_top_reset``           one                 reset synchronizers, partition reset tracking,
                                                 cleanup timing
``mcdp_clock_gate``          twelve              integrated clock gate wrapper
``mcdp_sram_wb``             16                  write bank SRAM with read data register
``mcdp_sram_rb``             16                  reorder bank SRAM with response and skid data registers
===========================  ==================  ====================================================

Request path
============

Each port has a registered ``req_ready``. Because ready is set a cycle ahead,
it assumes that a transfer happens in the current cycle and that nothing
leaves the queue. It is set when the port is enabled, no partition is in
reset or cleanup, the write bank offers two free slots, and the queue, the
request register and a new request all fit in the queue's four entries. With
one pop per cycle the queue holds one entry, so ready stays high under full
load.

==========  =====================================================================
Edge        Step
==========  =====================================================================
t           Transfer. The request register takes the header and the write slot
            offered at that moment. The write bank registers the data, with one
            write enable per SRAM (the SRAMs of a half that is not written stay
            off).
t+1         The SRAMs write the line. The header enters the request queue with
            its subchannel, hashed from the request register, and that
            subchannel's enable bit from ``CTRL``.
t+2         Allocation takes the queue head, at the earliest. It loads the
            dispatch register, the reorder link register and the write slot
            result register.
t+3         The request stage of the subchannel's half takes the request, with a
            push flag per subchannel.
t+4         The merge queue takes it, port 0's request first within a cycle.
t+5         The merge queue loads the partition's ``req_*`` registers. The
            partition registers them at t+6.
==========  =====================================================================

A write line is written into its slot one edge after the transfer, before
anything is known about the request. A write that is later dropped (sector 00
or a disabled subchannel) gives its slot back at allocation.

Allocation
----------

Allocation decides for both ports in one unit, so that the shared counters
stay exact. A head is taken when:

- a write has a credit of its subchannel and room in the merge queue,
- a read has, in addition, a reorder slot of its port and fewer than 32 reads
  of its port outstanding at the subchannel,
- a read with sector 00 or to a disabled subchannel has a reorder slot, which
  is linked as complete with an error and no data,
- a write with sector 00 or to a disabled subchannel needs nothing and is
  dropped,

and no partition is in reset or cleanup. Each of these sets its sticky bit in
``ERR``. Sector 00 is checked first, so a read with sector 00 to a disabled
subchannel counts as an illegal sector. Whether the subchannel is disabled
was recorded when the request entered the queue, one edge after its transfer,
so a request that waits at the head while ``CTRL`` changes keeps the outcome
that the interface gives for its acceptance.
A head also waits while the other port's queue holds an older request to its
line (see below).

The port that holds the turn goes first. The other port keeps one credit and
one merge queue entry spare whenever the first port's head is a normal request
to the same subchannel, so the two decisions do not wait on each other. The
turn starts at port 0. It passes to the other port in each cycle in which both
heads are normal requests to one subchannel, that subchannel has a credit but
not two credits and two merge queue entries, and the port without the turn has
everything else it needs. The ports therefore take the last credits of a
subchannel in turn, and a head that waits only for a credit gets one of the
next two that come back. The turn is a register, so it adds one input to the
spare condition, and its update runs beside the take, not after it.

The counters take each cycle's allocations one edge late, and the flags add
those allocations back in:

- Credits start at 72 (``CREDIT_COUNT``, ``TRACKER_DEPTH`` + ``REQ_FIFO_DEPTH``)
  per subchannel, drop at allocation and come back by
  ``credit_return``, registered once.
- Read counts rise at allocation and drop when the line is collected from the
  partition.
- The merge queue model follows the queue's fill two cycles ahead. A queue
  gets its entries two edges after allocation and sends one entry per cycle
  while it holds any, so its fill is known exactly. One more entry always
  fits, and two fit while the fill two cycles ahead is below 3.
- The reorder bank offers a free slot a cycle ahead, and allocation takes it
  with the read (see Reorder bank).

Across ports the partition sees requests in the order in which they leave
allocation, port 0 first within a cycle. For one line this is also the order
of acceptance. When a request enters its queue, its line address is compared
with the other port's queue and request register, and the entry records which
of the other port's entries are older requests to that line (port 0's request
of the same cycle counts as older). These bits clear one edge after the other
port pops those entries, from a register of the pops, and a head is held while
any is set. Age is a total order over both queues, so the oldest request never
waits on this rule and the hold cannot lock up. The comparison sits beside the
hash, a cycle ahead of the queue, so allocation sees only one more registered
bit per head, and the take drives nothing new but the pop register. A younger
request therefore leaves at the earliest two cycles after the older one. Ready
still counts only queue room, and a port goes on accepting behind a held head
until its four places are taken.

Read cap
~~~~~~~~

The cap of reads per port and subchannel was planned at 16 to bound the read
return backlog into an 8-line return buffer (Banksia-MCDP design review, DR-2).
The backlog is now bounded by the 16-line return buffer and ``rd_permit``: a
permitted read call always finds a data line, and any other call gets one only
if it is free. So the cap no longer protects the return path, and it bounds
only the partition's line records. We raised it to 32 because at 16 it was
what stalled the ports. In the workload run the cap held a port head in 35%
of the cycles, while no credit, merge queue or reorder slot ever did, and the
ports took 64% of the offered requests.

With a cap of 32 the return path stays safe:

- Data lines are bounded by ``rd_permit`` at 16 per partition, whatever the
  cap.
- A partition holds at most 2 x 32 = 64 line records (one per read that has
  left the tracker and not yet been collected), and its record ring has 64.
- The read order FIFO holds only called reads, each of which holds a tracker
  entry, so 40 bound it. Its 64 places are the next power of two.
- Each reorder bank still takes at most one line per cycle, as the return
  arbiter grants them.

The read count is 6 bits wide.

With the cap at 32 and the reorder slots released per ID (see Reorder bank),
the workload run gives ``rate_pct`` 82.6 against the goal of 95. What holds the
ports now is credits. A port head that waits for a credit of a full
subchannel holds every request behind it, and port 1 waited longer because it
then left a credit spare for port 0. In the 2 us window port 0 stalled on
credits in 15% of the cycles and port 1 in 31%, while the trackers held 33.3
of 40 entries on average. Of a subchannel's 48 credits, about 5 are on their
way between allocation and the tracker or back, so only about 3 requests can
queue ahead of a full tracker. In trial runs with more credits (and a request
crossing sized to match) the rate rose to 89.7 with 56 and 90.8 with 64,
where the reorder slots began to stall the ports instead (about 123 of 128
in use). The top now hands out 72, and the request crossing has a place for
each (plan, Throughput). That took ``rate_pct`` from 84.9 to 93.8 and left the
reorder slots as the ports' only large stall (runs/041).

The run's loaded latency is 116 ns rather than 110, because the bench's
scheduler calls on average 4.4 edges (writes) and 6.3 edges (reads) later
than its target in that run. The block's own share of a tracker entry's life is at or below the
bench's estimate: 1 edge from allocation to notice, 3 edges of registers
between notice and call, and 13 (write) or 16 (read) edges from the call to
the release, all in partition edges. At 116 ns even full trackers give at
most 40 / (0.35 x 116) = 98% of peak.

Merge queues
------------

Each queue has three entries with one-hot write and read pointers. It takes
up to two entries per cycle and sends its head to the partition whenever it
holds one, since the credits guarantee room in the request crossing. While its
partition is in reset or waiting for cleanup it still pops, but drops the
request (``req_valid`` stays 0). Three entries are enough for the random
traffic of the burst run: port 1 stalls only on the third cycle in which both
ports pick the same subchannel before its queue has drained.

Write path
==========

Write bank
----------

Each write bank holds 64 lines in eight 64x64 SRAMs, SRAM i holding bits
64i+63 to 64i of the line. Write masks are tied high. The slot table keeps a
free list with two slots offered ahead, so that ready, set a cycle early, can
count on a slot. A slot is in use from its transfer until its line is read for
a call, or until allocation drops the write. For the cleanup the table also
keeps, per slot, whether it holds a line and the channel of that line.

The list searches a held flag per slot, which is set when the slot enters an
offer and cleared at its release. Searching the flags in use instead needs
decoders of the two offered slots and the taken slot in front of the search,
and at full size the reorder bank's list missed the cycle that way by 36 ps.

Write call arbiter
------------------

Each partition shows one call head per write bank (``bank0_req_*`` and
``bank1_req_*``), so a call never waits behind a call to the other bank. The
arbiter registers the sixteen heads and grants from those registers. Each
cycle it grants:

- the oldest present call, and
- with it, the oldest present call of the one class that uses the other write
  bank and the other half's write bus.

A class is one bank's calls from one half. So at most one line leaves each
bank and at most one enters each write bus per cycle, and two lines for one
partition never share a cycle. A 16x16 age matrix gives the order in which
the heads became present, with ties broken by line index (two per partition,
bank 0 first). Partitions in reset or cleanup are not granted.

The partition registers the grant and pops the head one edge later, and the
new head reaches the request register one edge after that. The old head is
therefore masked for three cycles after its grant, and one bank of a
partition is granted at most every fourth cycle. This keeps the interface
rule of at least three cycles between such grants.

The partition pins are up to 350 um from the arbiter, so the bank requests go
into the request registers and nowhere else. The age matrix is kept from the
request registers too. A head that is present in the request register for the
first cycle is younger than every head that was present before, so the grant
ranks the new heads by line index only where no older head is active, and the
matrix takes the new heads at the next edge. This gives the same grants as an
age matrix loaded a cycle ahead from the pins, without the extra cycle that a
second input register would cost the write window. The tags of the granted
lines are taken from the grant register, like the slot, because the request
register still holds the granted head in that cycle.

==========  =====================================================================
Edge        Step
==========  =====================================================================
b           The partition's ``bank<b>_req`` output register holds the call.
b+1         The arbiter's request register holds it.
b+2         Grant register, at the earliest. The granted slot goes straight from
            the request register to the SRAM address pins.
b+3         The SRAM reads the line. The partition registers the grant.
b+4         The SRAM read data register holds the line, and the slot is free.
            The partition pops the head.
b+5         The write bus stage of the destination half holds it, with its tag
            and a valid per partition.
b+6         The partition registers ``wr_*``.
==========  =====================================================================

From the request register to the partition's register this is 5 edges without
waiting (1 for the grant, 2 for the SRAM read and 2 for the bus). Lines reach
a partition in grant order, which differs from its call order across the two
banks, so the partition finds the landing place by ``wr_tag``.

Wait bound
~~~~~~~~~~

We count the wait of a call in grant decisions. A call that enters the request
register at edge b+1 and waits w decisions sets the grant register at edge
b+2+w.

A call present in the request register is granted within 7 waiting
decisions. Every decision in which it waits grants the oldest present call,
which is older than it. All older calls were present when it arrived, because
a head that appears later is younger, and a granted call never comes back. Let
the call be in class C and let D be the class that shares neither its bank nor
its bus. A decision whose oldest call is in C or D grants the oldest present
call of C, which is an older call of C or the call itself, and C holds at most
three older calls. A decision whose oldest call is in one of the two other
classes grants the oldest call of each of them while both hold older calls,
and each of them holds at most four. So at most 3 + 4 = 7 decisions pass
before the call is granted, and the grant register is set at most 8 edges
after the call entered the request register. An assertion in the arbiter
checks this on every call.

A call can also wait behind the previous call to its own bank, because the
new head is shown only three cycles after the grant. The spacing rule allows
two calls to one bank from one partition as close as 7 ``fclk`` edges at the
arbiter (4 ``dclk`` are 8.57 ``fclk``, and the crossing takes 2 to 4 ``fclk``).
We measured the wait from the edge at which a call could first have been
present, with a cycle model of the arbiter and the crossing, fed by all eight
partitions calling both banks at the spacing limit:

================================================================  ======================  ===========================
Arrival phases                                                    Worst wait (decisions)  Least deadline slack (fclk)
================================================================  ======================  ===========================
Exhaustive grid (3.1 million cases), no late synchronizer         8                       1.65
Same grid, every other call of every line resolved one edge late  11                      -0.92
Same grid, as above with alternate lines in opposite phase        10                      0.07
Random search with local climbing                                 10                      0.43
================================================================  ======================  ===========================

The grid covers the bank 0 call offset of partitions 1 to 7 within the
4-``dclk`` period, the bank 1 offset (1, 2 or 3 ``dclk`` after bank 0), and
21 sets of channel phases in sevenths of an ``fclk`` cycle. The deadline slack
is taken at the ``dclk`` edge k+11, where the partition's toggle synchronizer
must see the landed line.

So the bound of 7 decisions holds for a call at its bank's head, but a call
queued behind its own bank's previous call can wait up to 11 decisions in the
model, and in the second row it misses its deadline by 0.92 ``fclk`` and is
poisoned. This pattern needs every partition at its peak write rate and a
late synchronizer on alternate calls. The write window is not proved for
queued calls.

Write buses
-----------

Each half has one write bus, fed by either write bank through a 2-to-1
select. The select feeds one register stage for each pair of partitions,
which drives only that pair's ``wr_tag`` and ``wr_data``, so the placer can
put each stage on the way to its pair. The registered ``wr_valid`` is one per
partition.
The stages are loaded at the same edge as the single stage of the first
placement, so the write path keeps its latency (see the write window). At
full size that single stage drove its line across four partitions, about
400 um, and missed the cycle by 88 ps.

Read return path
================

Return arbiter
--------------

The return arbiter registers ``rd_req`` and ``rd_req_port``. In each half it
grants round robin one partition per cycle. The partition registers
``rd_grant`` at its pin and pops the line one edge later, and its next request
reaches the arbiter's register one edge after that, so a granted partition is
masked for three cycles and granted at most every fourth cycle. A partition
forms at most one full line per two ``dclk`` cycles (4.3 ``fclk``), so the
mask costs no throughput. A line reaches the reorder bank of its own half four
edges after the grant and the other half's bank six edges after it. A grant
into the near bank is therefore refused where a far grant of two cycles before
already takes that bank's write edge. The arbiter keeps a copy of its grant
register for these masks, because the grant register itself drives the
partitions' pins across the row. So each half's read bus carries one line
per cycle and each reorder bank takes one.

==========  =====================================================================
Edge        Step
==========  =====================================================================
g           Grant register (``rd_grant``).
g+1         The partition registers the grant.
g+2         The partition's read output registers hold the line.
g+3         The collect register of the granted partition's pair takes the
            line, and the collect register of the half its slot and flags.
            Only the granted partition is taken, so a read output left
            standing behind a closed gate is never taken twice. The read count
            drops one edge later.
g+4         Near bank: the SRAMs write the line. Far bank: the middle stage
            takes it. Both take the OR of the two pair registers, since a
            pair register holds zeros unless it took a line.
g+5         Far bank: the entry stage at the far bank takes the line. Near
            bank: the slot is marked done.
g+6         Far bank: the SRAMs write the line. The slot is marked done at
            g+7.
==========  =====================================================================

A far line crosses the whole row, from the pair registers at one end to the
bank at the other, about 650 um since the reorder banks stand at the ends of
the row. With one far stage, two placements at full size put that stage in
the crowded centre of the strip and missed by 31 and 71 ps, so far lines have
a middle stage and an entry stage and take one edge more than near lines.

Reorder bank
------------

Each reorder bank holds 128 lines in eight 128x64 SRAMs. A free-slot list
(the write bank's, with 128 slots) offers the lowest free slot a cycle ahead,
and allocation takes it with the read. The take is registered at the bank
before the list sees it, because allocation sits at the centre of the row. In
the cycle after a take the bank offers the list's second slot, which the list
moves to the front at the next edge. Per slot the bank keeps the ID, the
channel, the flags in use, done, error and zero (complete without data), and
for the order per ID the flags selected and waiting and a pointer to the next
read of the same ID. A slot is marked done one edge after its line is
written, at once when allocation completes it with an error, and by the
cleanup after a channel reset.

When a read is linked, its ID is compared with every slot in use that is not
yet selected and has no next read. The match, if any, is the last read of
that ID ahead of it: the new slot waits, and the match points to it. A slot
may be selected when it is done and not waiting. One edge after a slot is
selected, the slot it points to stops waiting, which also covers a link made
at the edge of the selection. The selection is registered one-hot for this,
so that the pointer is read without a decoder in front of the wake. Since
everything after selection keeps its order, this gives the order per ID that
the interface asks for, also across subchannels. Reads of different IDs leave
in any order.

The release pipeline has these stages:

- Select: the lowest slot that may be selected, found one-hot in two levels,
  goes into a queue of two places while the queue is not full. The queue
  keeps ``rsp_ready`` off the selection, which reaches every slot.
- Read: when the read stage is free, the queue's head slot is registered,
  also one-hot, and the SRAMs read it. The SRAM output holds the line as the
  data stage. The slot's ID, error and zero flags are selected into the data
  stage with the one-hot slot, because the select over 128 slots takes a
  cycle of its own. A slot in the read stage is done and stays in use until
  its line has left the data stage, so these no longer change.
- Response: the SRAM read data registers take the line (or 0 for a slot
  without data) and are ``mesh<p>_rsp_data`` directly, beside registers for
  ``rsp_valid``, ``rsp_id`` and ``rsp_error``. A skid register of one line
  stands beside them.

We first released slots in allocation order, which keeps the order per ID
with a pointer and a count in place of the free list. In the workload run that
held done slots behind older reads of other IDs. With the read cap at 32 and
48 credits, the reorder banks held 99 to 117 slots on average, of which 8 to
11 were done and waiting only for an older slot. Order per ID cut that to
about 2.5 and raised ``rate_pct`` from 78.3 to 82.6.

The response registers hold while ``rsp_valid`` is 1 and ``rsp_ready`` is 0.
The SRAM output moves on whenever the skid register is empty: into the
response registers when they are free, and into the skid register when they
hold a response that was not taken. The skid register is emptied into the
response registers first. So ``rsp_ready`` only reaches the load enables of
the response registers and the skid register's full flag, and the read stage,
the queue and the SRAM read enables work from registers alone. Each SRAM
wrapper keeps its own copy of the full flag for its 64 bits, and its own copy
of ``rsp_valid``, so that ``rsp_ready`` reaches its 64 load enables through
one gate. The ``rsp_ready`` pins stand at the centre of the north edge, up to
370 um from the response registers, and this path is the tightest of the
port budgets. Without
back-pressure a line goes from the SRAM output straight to the response
registers, so the latency is as before and one line leaves per cycle, also
for one ID. A slot is released one edge after its line leaves the data stage,
and the free-slot list can offer it one edge later. Because a line waiting
for ``rsp_ready`` now sits in the skid register, its slot is released earlier,
which raised ``rate_pct`` in the workload run from 82.6 to 85.2.

Scheduler port registers
========================

Each subchannel has one ``dclk<s/2>`` register stage on each ``sch<s>_``
signal, both ways, reset by the channel's ``dclk`` reset. ``flush_req`` resets
to 1 and ``ntc_valid``, ``rd_permit``, ``call_valid`` and ``flush_ack`` to 0.
The DFI ports connect to the partitions directly.

Registers
=========

Every AHB-Lite input is registered at the pins with no logic in front of it.
The 279.6 ps that the port budget leaves inside the block, less the early
capture of the ungated branch, did not hold the address decode and its hold
buffers (130 ps short after the clock stage). The slave's state registers
(transfer state, ``hreadyout``, ``hresp``, the latched index and direction,
the top registers, ``ERR`` and the write data of a partition access) are
therefore kept one edge behind, and the values that the protocol sees are
formed from them and the pin registers after the edge. ``hreadyout`` and
``hresp`` come from registers through this logic, never from an input, and
every response comes at the same edge as before. ``ERR`` registers its events
once so that they meet the clear in step.

Accesses are 32 bits wide (``hsize`` = 010) and aligned. Any other size,
alignment or address gets the two-cycle ERROR response. Every top register
access takes one wait state: the address phase loads the state and the access
completes at the next edge. A partition access opens the partition's gate and
loads the access registers at the AHB-Lite pins at the edge after the address
phase. At the next edge the partition's own copy of them, which stands beside
the partition, takes the access and raises ``cfg_sel`` for one cycle. One
register cannot reach all eight partitions across the row in a cycle, which
the first placement at full size showed (60 ps short). The partition registers
the access at its pins and loads ``cfg_rdata`` from its register copy at
every edge from two edges after ``cfg_sel`` on. A register beside the
partition takes the word one edge later, and ``hrdata`` takes it from there
at the next edge, for the same reason (118 ps short). Only the accessed
partition's word register is loaded, the others hold zeros, so ``hrdata``
takes the OR of the eight.

The copy is refreshed only while the partition's gate is open, so the slave
waits a fixed count until it holds a snapshot taken after the address phase.
Counting the edge that ends the address phase as edge 1, the copy is current
by edge 19 at the slowest ``dclk`` (subchannel partition, Errors and status).
``hrdata`` takes the word at edge 22, and ``hreadyout`` rises for edge 23, so
the access completes 22 cycles after its address phase with 21 wait states.
Writes take as long. A fixed count needs no completion signal from the
partition, so its ports stay as they are. Writes to read-only registers are
ignored with an OKAY response.

=================  =========  =======  ===========================  ============================================
Address            Register   Bits     Field                        Access, reset
=================  =========  =======  ===========================  ============================================
0x000              ID         31:0                                  RO, 0x4D434450
0x004              CTRL       1:0      ``port_enable``              RW, 11
..                 ..         15:8     ``subch_enable``             RW, 0xFF
0x008              HASH       11:0     ``fold``                     RW, 0xFFF
0x00C              STATUS     7:0      ``subch_drained``            RO: disabled, credits returned, nothing
                                                                    waiting in a port stage, no read line left
                                                                    in the partition
..                 ..         15:8     ``subch_reset``              RO: in reset or waiting for cleanup
..                 ..         17:16    ``port_drained``             RO: disabled, port stage, write lines,
                                                                    reorder slots and response all empty
0x010              ERR        0, 1     ``illegal_sector[p]``        W1C
..                 ..         2, 3     ``write_disabled[p]``        W1C
..                 ..         4, 5     ``read_disabled[p]``         W1C
..                 ..         15:8     ``cleanup_done[s]``          W1C
0x100 + 0x20 s     SUBCH s    4 i      partition register i         i = 0 to 5, see the partition
=================  =========  =======  ===========================  ============================================

Clock gates
===========

Each gate is an integrated clock gate whose test enable is ``scan_en``, so all
gates are open in shift. The enables are registered in the gate controller on
the ungated branch. An enable register loaded at edge t opens the gate for
edge t+1. The block reset also opens every gate directly, so that the gated
registers take the reset before the enable registers have been reset. Each
gate has a reset synchronizer of its own beside it, cleared by ``fclk_rst_n``,
and an OR at the gate's enable pin takes the synchronizer's last flip-flop. A
reset input may reach an enable only through such flip-flops, and ``frst_n``
reaches the far gates only through its whole load, which missed them by 115 ps
after the clock stage (a shared synchronizer for the gates missed the far gate
by 144.6 ps, runs/035). The synchronizers clear with the input and release
with ``frst_n``, which is harmless: the enable registers have been reset to 1
by then, and ``force_on`` holds them until 8 cycles after ``frst_n`` is
released. From a start with unknown enables a gate may miss the first edge of
a block reset, and it is open from the second.

===========================  ================================================================
Gate                         Units behind it
===========================  ================================================================
RB0                          mesh port stage 0, reorder bank 0, west read bus, return arbiter,
                             west request stage
WB0                          write bank 0, allocation, call arbiter, west write bus
WB1                          write bank 1, east write bus
RB1                          mesh port stage 1, reorder bank 1, east read bus, east request
                             stage
partition s                  merge queue s and the partition's ``fclk`` side
ungated                      AHB-Lite slave, gate controller, reset tracking and cleanup timer
===========================  ================================================================

Force
   On while the block reset is applied, while a channel reset is seen in
   ``fclk``, while a partition reports ``in_reset`` or waits for cleanup,
   during the cleanup, and for 8 cycles after the last of these. The
   partitions' share (``in_reset``, pending and cleanup) reaches the force
   through a register beside the gate controller, so it starts and ends an
   edge late. The channel reset has forced the gates on before a partition
   can report it, so no gap opens. Every enable is on while force is on.

Group gates (RB0, WB0, WB1, RB1)
   On while either port is enabled, a port stage holds a request or has ready
   set, a write bank holds a line, a reorder bank holds a slot or a response,
   a reorder slot is taken, a subchannel has a credit or a read
   outstanding, or a merge queue is not empty, and for 4 cycles after. The
   four group gates share this condition because each of their units carries
   traffic of both ports and of every subchannel of its half: the request
   stages and buses of a half serve both ports, the arbiters both banks, and
   a write bank is written one edge after a transfer that cannot be known a
   cycle ahead. So a port stage sits behind a gate that is open while its port
   is enabled, and a disabled port's gate closes only when both ports are
   disabled and drained. A reorder bank reports through registers that it
   holds a slot or a response and that a slot is taken, because the bank is
   far from the gate controller (49 ps short at full size while the taken
   flag was not registered). The taken flag's register also takes
   allocation's take, so the flag still rises at the edge of the take and
   only falls an edge later. The taken slot covers the start and the tail
   the end.

Partition s
   On while a request for subchannel s waits in a port queue, s has a credit
   out (from the allocation edge, which is two edges before the merge queue
   takes the request, until the last ``credit_return`` is counted), a read of
   either port is outstanding (until its line is collected), or an AHB-Lite
   access to its registers is pending. Each line on a bus, grant and credit
   return is therefore covered. The gate stays on for 31 cycles after the
   last of these and after force, because
   the partition's register copy in ``fclk`` follows its ``dclk`` side late.
   The last tracker release and the last freed return line reach the copy up
   to about 27 cycles after the credit or read count that closes the gate
   (subchannel partition, Errors and status). A disabled subchannel's gate
   closes once it has drained.

Resets and cleanup
==================

Synchronizers
-------------

- ``fclk_rst_n`` goes through a two-stage reset synchronizer into ``fclk``.
  Its output is the top's synchronous reset and every partition's ``frst_n``.
  Each reset synchronizer's output is also cleared by its input directly,
  through an AND, as the flops' clear does. A simulation that starts with the
  input low sees no falling edge, and would otherwise hold the output at its
  start value until the first clock edge.
- Each channel has a ``dclk<c>`` reset synchronizer, cleared by
  ``dclk<c>_rst_n`` or ``fclk_rst_n``. Its output is the ``drst_n`` of
  partitions 2c and 2c+1 and the reset of their scheduler port registers.
- Each channel reset also goes through an ``fclk`` reset synchronizer and a
  two-flop synchronizer, and only forces the gates. The second stage keeps
  the asynchronous assertion away from the force register. This path takes
  ``dclk<c>_rst_n`` alone, since the block reset forces the gates through
  ``frst_n``.

Channel reset cleanup
---------------------

The reset logic registers each partition's ``in_reset`` at the pins, and no
logic uses the pin before that register, because the pins lie up to 400 um
from the reset logic. A second register follows the first to find the rise.
At a block reset both start at 1, so a block reset causes no cleanup. When a
partition's ``in_reset`` rises, both partitions of its channel are marked
pending, and:

1. Allocation stops and both ports hold ``req_ready`` low. Requests that were
   already allocated to the channel go on to its merge queues, which drop
   them, and the arbiters stop granting the two partitions. The call arbiter
   registers the mask once more, beside its age order, so it stops one edge
   after the return arbiter. A call granted in that cycle is lost with the
   partition, and its write slot is already free when the cleanup comes.
2. A settle counter runs 16 cycles, restarted by any further rise. Lines,
   grants and credit returns that were on their way when the partition entered
   reset land in that time.
3. The cleanup pulse, for all pending subchannels at once, restores their
   credits to 72, clears their read counts, frees the write slots that hold
   their lines and marks their reorder slots that are not done as done with an
   error and no data. These leave in order with the other slots. ``ERR``
   records ``cleanup_done`` for each.
4. Ports take requests again once no partition is in reset or pending.

A read whose line reached the read bus before the reset keeps its data, as the
interface allows.

Minimum lengths
---------------

The top's own logic needs the following. The partition adds its own
synchronizer paths, so the interface's lengths are the larger figures.

=========================================  ==============================================================
Item                                       Value
=========================================  ==============================================================
``fclk_rst_n`` low                         1 ``fclk`` period. The synchronizer asserts at once and
                                           releases two edges after the input, which gives the enable
                                           registers one edge and the gated registers two.
``dclk<c>_rst_n`` low                      1 ``dclk`` period for the scheduler port registers. The
                                           cleanup works for any length that the partition reports.
First AHB-Lite address phase               Fourth ``fclk`` edge after ``fclk_rst_n`` rises (the
                                           third, unless the release is close to an edge).
``req_ready`` after ``fclk_rst_n`` rises   Three edges after the last partition has dropped
                                           ``in_reset``. The write slot offers are ready two edges
                                           after the release.
Cleanup after a channel reset              18 ``fclk`` edges after the pin register takes the last
                                           ``in_reset`` rise. Ports are ready three edges after the
                                           cleanup, or after ``in_reset`` falls if that is later.
Gate enables forced on                     8 ``fclk`` cycles after the last block or channel reset,
                                           9 after the last cleanup or pending partition.
=========================================  ==============================================================

SRAM wrappers and models
========================

Both wrappers put the macro's two clocks on the group's gated ``fclk`` and tie
the write mask high. The macro samples ``ren``, ``wen``, the addresses and the
write data at edge e, and the read data register loads the macro output at
edge e+1, so read data is used from edge e+2. The write bank wrapper loads its
read data register every cycle, since the macro holds its output between
reads. The reorder bank wrapper has a load enable and a clear on that
register, because the register is the response data: it holds while the
response waits and loads 0 for a slot completed without data. The wrapper
forms the load enable itself from ``rsp_ready``. Its skid register takes the
macro output, or 0, while it is empty, and the read data register takes the
skid register first when it is full.

The models in ``rtl/models`` have the pins of the macros' Liberty and LEF
views. A read at the rising edge of ``rclk`` with ``ren_in`` returns the
contents from before a write at the same edge, and ``rdata_out`` holds between
reads.
