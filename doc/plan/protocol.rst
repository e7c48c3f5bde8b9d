=================
Protocol models
=================

The order of requests is a main job of the block, so we checked its protocol
with two Murphi models before the tracker RTL is trusted. Both run with rumur
(``make model``), outside CI. The message model (``model/mcdp_messages.m``)
follows every request from the mesh port to its response, through the top,
one partition, the scheduler, the PHY and the memory. The tracker model
(``model/mcdp_tracker.m``) steps the partition's ``dclk`` side edge by edge,
with its registers, its tables and only the stalls and bypasses that the
Banksia-MCDP interface states. Both are at the smallest size at which requests
collide.

Message model
=============

Each rule of the message model is one message or one event. A message that
its receiver does not expect in its present state stops the run with an
error. The model has these sizes:

==========================  ========  ========
Item                        Model     Design
==========================  ========  ========
Mesh ports                  2         2
Subchannels                 1         8
Tracker entries             2         40
Request crossing            1         72
Credits                     3         72
Merge queue                 2         3
Write slots per port        1         64
Reorder slots per port      2         128
Reads per port (cap)        2         32
Return buffer lines         1         16
Lines, IDs                  2, 2      2^34, 2^8
Requests per run            3         any
Resets per run              2         any
Enable changes per run      1         any
==========================  ========  ========

Lines and IDs are scalarsets, so the checker reduces the states by symmetry.
Every write carries its own value (its number in the run), and the memory
starts at 0.

The messages are: mesh request, accept (port stage), request (merge queue to
the request crossing), allocation, notice, call, bank request and grant, write
line, DFI write, DFI read data, return line, response, credit return, the
flush request and acknowledge, the subchannel enable change, channel reset
assertion, cleanup and release, and block reset. The scheduler is the
environment. It keeps one command per noticed tag and may call any command it
holds at any time, a read only while the read permit holds. The PHY answers
read calls in call order and the memory executes every call that the
scheduler makes, also one that the partition ignores.

The model checks:

- Ownership. A credit, a write slot and a reorder slot each have at most one
  holder, and each returns: outside a reset the credits, the write slots and
  the per-port read counts match the requests that hold them. The scheduler
  holds exactly the noticed tags. Every call names a noticed tag. The return
  buffer never holds more lines than its places.
- Data. A DFI write carries the data of the line that the scheduler's call
  names, and so does a DFI read. A response without ``rsp_error`` carries the
  last write to its line in allocation order. After a reset, the reference
  contents are what the memory holds, because writes that had not reached DFI
  are lost.
- Order. A response leaves its reorder slot only when no older read of the
  same port and ID is waiting. An error response of a disabled subchannel
  keeps its place in that order.
- Deadlock. From every reachable state the block can reach a state with
  nothing outstanding, no reset and no flush (a liveness property of rumur).
  We give the checker a ghost rule that ends all further resets, so that every
  state has a twin from which the path must get there without a reset.
  In a finite model this means that, under fair scheduling, every request
  completes, also after resets, the flush handshake and a disable.

Eight cover properties show that the cases we meant to reach are reached:
two reads of one line noticed together, a read held behind a write, a write
held behind a read, a cleanup that completes a waiting read with an error, a
reset while the scheduler holds a tag, a read burst dropped in the flush, a
read call held back by the permit and the error response of a disabled
subchannel.

Tracker model
=============

One rule is one ``dclk`` edge. The inputs at the edge are a new request at the
request crossing (read or write, one of two lines), the scheduler's call of a
held tag, the release of a called write (its last half on DFI) and the
removal of a line from the return buffer by the ``fclk`` side. The model
contains the tracker table with its dependency vectors, the notice register,
the top's register stages for notices, calls and ``rd_permit``, the partition's
call input register, a read path with a fixed PHY latency and the return
buffer.

==========================  ========  ========
Item                        Model     Design
==========================  ========  ========
Tracker entries             3         40
Return buffer lines         2         16
PHY latency                 2 edges   fixed by the bench
Lines                       2         2^34
Requests per run            5         any
==========================  ========  ========

The model checks that a noticed entry has no older pending entry of its line
unless both are reads, that every wait bit names an older pending entry of the
same line, that the scheduler holds only noticed, uncalled tags (so every
entry is noticed exactly once), that only a noticed and called entry is
released (so exactly once), that the return buffer never overflows, and that
from every state the tracker can drain. Covers show two reads of one line
noticed together, an allocation that waits on a pending entry, and a full
return buffer.

Results
=======

The figures below are from one ``make model`` run on this machine, with two
verifier threads. Times are wall time of the verifier. Each run must end
within five minutes, or ``make model`` fails.

===================  ===========  ===========  ======  ========  ========
Run                  States       Rules fired  Time    Memory    Result
===================  ===========  ===========  ======  ========  ========
``mcdp_messages``    2,985,548    13,729,061   141 s   270 MB    pass
``mcdp_tracker``     317,270      1,203,977    50 s    24 MB     pass
===================  ===========  ===========  ======  ========  ========

``make model`` also runs six variants, each of which undoes one rule of the
specification. Each must stop on the property that its rule protects. In the
same run all six did.

=====================  ==========================================  ========  ======
Variant                Stops on                                    States    Trace
=====================  ==========================================  ========  ======
``messages_noflush``   every call names a noticed tag              17,665    7
``messages_ack_any``   scheduler holds exactly the noticed tags    370,354   14
``messages_ack_low``   every request completes (liveness)          1,011     13
``messages_crossing``  request crossing overflow                   3,069     6
``tracker_release``    a wait bit names an older entry             11,976    11
``tracker_permit``     return buffer overflow                      49,209    13
=====================  ==========================================  ========  ======

The two verifier threads race to the first error, so the states explored and
the trace found by a failing variant change from run to run. The passing
runs explore the same states every time. The traces described below are from
earlier runs of the same variants.

Counterexamples
===============

Each counterexample is kept as a variant in ``model/model.mk`` and becomes a
directed case of the testbench. The cases are planned in the runs named below.

Scheduler keeps its tags across a reset
---------------------------------------

Without the flush handshake (``messages_noflush``), a read of line 1 is
allocated as tag 0 and noticed, a channel reset clears the tracker, and the
scheduler then calls tag 0, which the partition no longer has. In a further
run of this variant with the two tag properties taken out, the model stopped
on the read data of that call, which arrives after the reset when the
partition has no read call outstanding. With the handshake the model passes.

Test: ``reset_f`` and ``reset_d``, with the bench's scheduler holding noticed,
uncalled tags of both kinds at the reset. The bench checks that it gets
``flush_req`` and that no DFI write after the reset carries another line's
data.

Second reset before flush_ack falls
-----------------------------------

If the partition lowers ``flush_req`` on ``flush_ack`` and notices at once
(``messages_ack_any``), this trace breaks the handshake: reset, flush,
``flush_req`` falls, tag 0 is noticed, a second reset comes before the
scheduler has lowered ``flush_ack``, and the partition takes the old
acknowledge and lowers ``flush_req`` again. The scheduler never saw the second
request and keeps tag 0.

The rule "the block takes a new ``flush_ack`` only after it has seen it at 0"
(``messages_ack_low``) does not help. After the same second reset the block
waits for ``flush_ack`` to fall and the scheduler waits for ``flush_req`` to
fall, so both wait for ever.

The model passes with this rule: the block lowers ``flush_req`` when it sees
``flush_ack`` at 1, and it sends no notice until both are 0. Between the two
resets no notice can reach the scheduler, so an old acknowledge covers it.

Test: ``reset_d``, with the bench's scheduler slow to lower ``flush_ack`` and a
second channel reset in that window. The run must end with every request
answered and no call of an old tag.

Request crossing overflow
-------------------------

Credits cover the tracker and the request crossing together. They do not stop
the crossing from filling while the tracker still has free entries, because
the merge queue writes one request per ``fclk`` cycle and the ``dclk`` side
allocates at most one per ``dclk`` cycle (0.47 per ``fclk`` cycle). In the
model (``messages_crossing``) two requests reach a one-place crossing before
the tracker allocates. By the same rates, about 15 back-to-back requests to
one subchannel would fill the design's 8-entry crossing, while its 48 credits
still allow more.

The model passes with a full flag. The partition reports that its crossing is
almost full, early enough for the requests already on the wire and in the
register stages, and the merge queue holds while it is set. This adds one
partition output and one merge queue stall to the interface.

The design took another way. Its crossing has a place for each of the 72
credits, so it cannot overfill at any clock rate and needs no flag (plan,
Throughput). The model keeps its flag, and in the design an assertion that
judges every write into the crossing stands in every run.

Test: ``burst`` with ``HASH.fold`` = 0, so that every line goes to
subchannel 0, both ports at full rate, and the assertion on every write into
the crossing (42 of 72 at most).

Allocation beside a release
---------------------------

If a new entry's dependency vector is taken from the entries that are pending
before the edge (``tracker_release``), an entry released at the same edge is
written into it. In the trace a write of line 1 is called and a read of line 1
waits on it. At the edge where the write's last half leaves, a second read of
line 1 is allocated with a wait bit for the freed tag. That bit clears only
when the tag is used and released again. If a younger write to line 1 took
the tag, it would wait on the read and the read on it, and the tracker would
deadlock.

The model passes when allocation masks the entries released at the same edge.

Test: ``collide``, a write, then two reads of its line timed so that the
second read reaches the tracker at the write's release edge, followed by a
write to the same line.

Read permit counting
--------------------

``rd_permit`` reaches the scheduler through two registers and a read call
reaches the tracker through two more. If the partition counts only the lines
already reserved and its own last two permit outputs (``tracker_permit``),
three read calls within four edges overflow a two-line return buffer. The model
passes when the partition treats each of its permit outputs of the last three
edges as a call that may be on its way.

Test: ``return``, with the bench's scheduler making a read call at every edge
on which it sees ``rd_permit`` at 1, and an assertion that no return buffer
overflows.

Decisions for the specification
===============================

The models needed these rules, and the Banksia-MCDP interface must state them.
The first two change what the interface says now.

- The partition reports a full request crossing, and the merge queue holds
  while it is reported. Credits still cover the tracker and the crossing.
- The block lowers ``flush_req`` when it sees ``flush_ack`` at 1, and sends no
  notice until both are 0. The rule that a new ``flush_ack`` is taken only
  after it was seen at 0 is removed, because it deadlocks.
- ``rd_permit`` is 1 only while the reserved lines (read calls from the call
  input register on, and lines in the return buffer) plus one for each of the
  partition's permit outputs of the last three edges stay below 16.
- At allocation, the dependency vector leaves out entries released at the same
  edge. A released tag can be allocated again from the next edge.
- Only one notice per edge, the lowest eligible tag. An entry allocated at an
  edge can be noticed from the next edge, and one whose last wait bit clears at
  an edge likewise.
- The merge queue sends nothing to a partition in reset. The channel reset
  cleanup also empties that subchannel's merge queue: its reads complete with
  an error and its write slots are freed like those of the partition.
- Both ports hold ready low while a partition reports ``in_reset`` and until
  its cleanup is complete.
- A channel reset is held until no write line is left on the write bus for
  the partition. The partition drops write lines while it is in reset.
- Read data that arrives during the flush, or with no read call outstanding,
  is dropped.
- A read to a disabled subchannel takes a reorder slot of its port, and waits
  for one like any read, but no credit and no read count. A write to it takes
  nothing and is dropped.
- A port's read count at a subchannel falls when the line is written into its
  reorder slot.
- A block reset ends every outstanding request without a response. The mesh
  side must be reset with the block.
- After a reset, a line that had a write outstanding holds either its old data
  or the lost write's data. The model moves whole lines, so a write cut between
  its two halves is not covered (see below).

What the models leave out
=========================

- One subchannel. Traffic of other subchannels, the hash, the write and read
  buses' sharing between partitions, the call arbiter and its wait bound
  (DR-4) are not modelled. Neither are the clock gates (DR-5, DR-9, R2-3): a
  closed gate would show as a deadlock only if it closed with work left.
- Sector masks, halves and burst chop. Lines move whole. Sector 00 takes the
  disabled subchannel's path in the design and is not modelled separately.
- Timing in the message model. Notices, calls and messages are atomic, and
  the message model has no write deadline, so late lines and poison (DR-6,
  R2-5) and the spacing rule (DR-10) are left to the testbench. The permit's
  register stages are in the tracker model only.
- Bad calls by the scheduler. The call port carries no write bit, so a call of
  an unknown tag still reaches the memory as a read or a write. A stray read
  call outside a flush shifts the pairing of later read data until the next
  flush. The models assume a scheduler that never makes such a call, and the
  block only counts it.
- RS coding, AHB-Lite and the status registers.
- The sizes. Bounded runs (three requests, two resets) reach every collision
  of two requests and a third that we know of, but not every long sequence.
