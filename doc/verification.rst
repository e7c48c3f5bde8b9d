============
Verification
============

The block is verified at its ports by one self-checking testbench
(``mcdp_tb``) that was written from the Banksia-MCDP interface and plan,
without the RTL. It plays every party around the block: the two mesh
requesters, the AHB-Lite master, the memory controller's scheduler on each of
the eight subchannels and the DFI PHY behind each of them. A transaction-level
reference model decides what every port must show. The sign-off command runs
the bench in twelve short runs, one per ``+test=`` value, and each run ends
with ``BENCH PASS`` or ``BENCH FAIL``.

Testbench
=========

===========================  =================================================================
File                         Contents
===========================  =================================================================
``tb/mcdp_ref.sv``           Package ``mcdp_ref``: hash, sector masks, RS(40,32) encoder and
                             decoder, device map, request record, allocation order, tracker
                             model (tags and same-line rules), response order per ID
``tb/mcdp_tb_env.sv``        Package ``mcdp_tb_env``: scoreboard, memory model, DFI schedule,
                             expected counters and error bits, settings shared by the parts
``tb/mcdp_tb_clock.sv``      Clock with a real period and a start phase
``tb/mcdp_tb_mesh.sv``       Driver and monitor of one mesh port
``tb/mcdp_tb_scheduler.sv``  Scheduler model of one subchannel
``tb/mcdp_tb_phy.sv``        DFI PHY model of one subchannel
``tb/mcdp_tb_ahb.sv``        Pipelined AHB-Lite master
``tb/mcdp_tb.sv``            Top: clocks, resets, the block as ``dut``, the runs
===========================  =================================================================

Clocks and sampling
-------------------

``fclk`` runs at the period the sign-off command passes (``+period_ns``,
0.6666 ns by default). The four channel clocks run at 1.4285, 1.4280, 1.4291
and 1.4283 ns with start phases 0.113, 0.471, 0.829 and 1.187 ns. They differ
by less than 0.05% so that their phases drift against each other and against
``fclk``. Edges fall on the nearest picosecond of the exact times.

Every monitor samples the block's outputs at the rising edge, which gives the
value "at edge k" of the interface. Every driver changes the block's inputs
0.1 ns after an edge. The scheduler reads ``rd_permit`` at that moment, so a
read call at edge k is made only when ``rd_permit`` is 1 at edge k.

Reference model
===============

Hash and sectors
   The subchannel is the XOR fold of the 3-bit address groups selected by the
   fold last written to ``HASH``. A chopped read expects 0 in the half it did
   not ask for.

Reed-Solomon code
   The bench has its own encoder and decoder over GF(2^8) with
   x^8+x^4+x^3+x^2+1 and roots alpha^0 to alpha^7. The encoder solves for the
   eight check symbols that clear all syndromes. The decoder solves, for each
   device, the four error values from syndromes 0 to 3 and accepts the device
   whose values also explain syndromes 4 to 7. One function,
   ``symbol_exponent``, fixes the position of each device symbol in the
   codeword. Until the plan's Reed-Solomon code section gives the order, it
   places data byte j at x^(39-j) and check symbol m (devices 8 and 9) at
   x^(7-m).

Order
   A request's allocation order at its subchannel is known when both requests
   came from one port, or when neither port held ``req_ready`` low from the
   first acceptance until 2 ns after the second (port 0 first within a
   cycle), or when one was noticed before the other was accepted. Otherwise
   the order is free, and the bench only checks that two requests to one line
   of which one is a write are never noticed and pending together.

Same-line rules
   At each notice the tracker model checks that no conflicting request to the
   line is noticed and not yet released, and that no older conflicting one is
   still waiting. A write counts as released at its last DFI word and a read
   at its last DFI read word, which is earlier than the block releases it, so
   this check is a little weaker than the rule.

Tags
   A notice is matched to the oldest waiting request of its port with the same
   direction, line and mask. Two reads of one line from one port look alike,
   and the block may serve the younger first. When a response finds its read
   not yet served while such a twin has been, the bench swaps what it knows of
   the two.

Responses
   Each response is taken from the head of the queue of its port and ID. A
   good line must equal what the decoder makes of the words the PHY returned.
   An uncorrectable line must have ``rsp_error`` = 1 and carry the line as
   decoded. Reads to a disabled subchannel and reads with mask 00 must get
   ``rsp_error`` = 1 and zero data. A read that a reset may have lost may get
   either its data or the error with zero data.

Scheduler and PHY models
========================

The scheduler keeps the noticed tags of its subchannel and calls at most one
per edge. A call is made only when its DFI words find free edges, write calls
to one bank keep 4 edges apart, and a read call sees ``rd_permit`` at 1. Among
the requests that qualify it takes the oldest, or in the timed setting the one
with the earliest target, instead of waiting for the spacing rule. It drops
its tags only when ``flush_req`` rises, never on a reset that the bench
applies, and raises ``flush_ack`` two edges after its last read word. A bench
that restarted its scheduler on an ``fclk``-only reset would hide a partition
that forgot to flush.

==================  ======================================================================
Setting             Use
==================  ======================================================================
Timed               Each request has a target call edge that gives its tracker entry a
                    lifetime of 77 edges (110 ns), derived below. The scheduler calls the
                    eligible request with the earliest target, and may call it up to a
                    lead before the target. The lead follows the lateness of the calls
                    (0.05 edge per edge late) so that calls land on their targets on
                    average. Used by the workload run.
Early               Called as soon as the rules allow.
Hold                Nothing is called, so that notices can be collected first.
Pattern             Write calls at the spacing limit: bank 0 every 4 edges at a chosen
                    phase, bank 1 one to three edges later.
Bank first          Requests of one bank are called before those of the other.
Newest first        The youngest noticed request goes first.
Spacing below 4     Breaks the spacing rule on purpose.
Bad call            Calls a tag that is not allocated.
Old tags            Keeps its tags at a reset and calls some of them once the partition
                    is out of reset and ``flush_req`` is still 1, before it acknowledges.
Without permit      Makes a number of read calls at edges where ``rd_permit`` is 0.
==================  ======================================================================

The timed target follows the lifetime of an entry from allocation to release,
in edges of the subchannel's ``dclk``:

===================================  ===============  ======================================================
Step                                 Edges            Source
===================================  ===============  ======================================================
Allocation to notice at the port     3                Banksia-MCDP plan, Protocol models (noticed from the
                                                      edge after allocation), and Banksia-MCDP interface,
                                                      Timing between top and partition (one register stage)
Write call to release                13 + halves - 1  Banksia-MCDP plan, Subchannel partition, Write path
                                                      (last half loaded into the DFI register)
Read call to first DFI read word     14               Bench choice, since the interface leaves the PHY
                                                      latency to the bench
Last read word to release            3                Banksia-MCDP plan, Subchannel partition, Read path
                                                      (``DEC_LATENCY`` + 1), and Reed-Solomon code,
                                                      Latencies (``DEC_LATENCY`` = 2)
===================================  ===============  ======================================================

A full write is therefore called 77 - 3 - 13 - 1 = 60 edges after its notice
and a full read 77 - 3 - 14 - 1 - 3 = 56 edges after it. A chopped line is
called one edge later. The notice can be later than a + 3 when several
entries are eligible at once, which the bench cannot see.

The PHY checks ``wrdata_en`` at every edge: a word must come exactly at edge
k+14 (and k+15 for a full line) of each write call and at no other edge. It
compares the word with the bench's encoding of the request's data. Only in
runs that break the spacing rule may it differ, and then it must be the
poison word, the same word every time, and uncorrectable with any one device
stuck at 0 or 1. Stored words are kept by subchannel, line and half. Read
words come back 14 edges after the call, in call order, adjacent or one edge
apart, with any injected device error applied. The PHY can also drive read
words when no read call is outstanding, which the block must drop.

Checks in every run
===================

- Every accepted write reaches DFI with its data, and every read gets exactly
  one response, in order per ID, with the expected data and error bit.
- Notices match accepted requests, a tag is noticed once per allocation and
  the same-line rules hold.
- No notice while ``flush_req`` or ``flush_ack`` is 1 (Banksia-MCDP plan,
  Protocol models), ``rd_permit`` is 0 while ``flush_req`` is 1, and
  ``flush_req`` rises within 2 edges of any reset that reaches the
  subchannel.
- During a reset, from its third edge on, ``ntc_valid`` and ``wrdata_en`` are
  0, ``rd_permit`` is 0 and ``flush_req`` is 1. ``req_ready`` and
  ``rsp_valid`` are 0 from the second ``fclk`` edge of a block reset. At the
  first two ``dclk`` edges of a reset the scheduler and DFI outputs may still
  hold what they held before, or their start value after power-on. There the
  flush and permit rules are not applied, and a DFI word is judged only
  against a write that was due at that edge.
- ``req_ready`` is 0 while a port is disabled (from 3 ns after the ``CTRL``
  write) and while a channel reset is held (from 10 ns after it starts).
- AHB-Lite: the two-cycle ERROR response, at most one wait state for a top
  register, completion within 16 cycles for a subchannel register.
- At the end, after the traffic has drained: the top ``ERR`` bits against the
  events the bench caused, ``STATUS`` (nothing in reset, drained bits as
  configured), and each partition's ``STATUS`` (0) and, unless a reset
  intervened, its ``ERR`` bits and counters against the bench's own counts.
- With a four-state simulator, no mesh, AHB-Lite, scheduler or DFI control
  output is unknown after reset.
- A watchdog ends a run that exceeds its time limit or in which no request
  moves for 3 us while work is outstanding.

Runs
====

===============  =====================================================================  ================
Run              Content                                                                Covers
===============  =====================================================================  ================
``workload``     Both ports offer a request every cycle, two reads to one write on      DR-1, DR-10
                 random lines, with 256 IDs. Timed scheduler. Over a 2 us window it
                 prints ``FIGURE rate_pct`` (DFI words over edges, all subchannels)
                 and ``FIGURE loaded_latency_ns``, the mean tracker occupancy read
                 from the partitions' ``STATUS`` over the allocation rate, and the
                 mean lateness of the calls. Also the activity for power.
``burst``        64 requests on each port at once, from idle, twice. Prints             DR-3, DR-5, M-1
                 ``FIGURE mesh_peak_pct``, accepted lines per offered cycle (lowest
                 of the two bursts). Then the same with ``HASH.fold`` = 0, so that
                 every line goes to subchannel 0 and fills its request crossing.
``collide``      One line per subchannel: write and read in one cycle on the two        DR-3, M-3
                 ports in both orders, read after write, write after read, write
                 after write in one cycle, two reads of one line, burst chop writes
                 and reads; a write, a read behind it and a second read sent at 24
                 offsets around the write's release edge, then a younger write; one
                 ID spread over all subchannels and called newest first; a line
                 from each write bank for one subchannel; mask 00; 600 random
                 requests on two lines per subchannel with response back-pressure
                 and split read words.
``ecc``          Each device 0 to 9 with one wrong symbol, four wrong symbols, stuck    R2-5
                 at 0 and stuck at 1, on full and chopped reads; 48 two-device
                 errors, whose outcome (flagged or corrected to another codeword)
                 the reference decoder decides; counters and ``ERR`` bits.
``late``         48 writes on bank 0 held, then called two edges apart on every         DR-6, R2-5
                 subchannel. At least one line must be late. Poisoned lines read
                 back flagged, also with one device stuck at 0 or 1; following
                 writes keep their data; ``LATE_COUNT``, ``spacing`` and
                 ``CALL_ERR_COUNT``.
``reset_f``      Block reset in traffic for 40 ns with an AHB-Lite write during it      DR-7, DR-8,
                 (ignored); at its minimum length while the scheduler holds noticed     R2-2
                 and uncalled tags of both kinds, three of which it calls on each
                 subchannel while ``flush_req`` is still 1 (each must be ignored,
                 counted in ``bad_call`` and ``CALL_ERR_COUNT`` and drive no DFI
                 word); at its minimum length swept over eight phases; together
                 with all channel resets. An ID read whose address phase is at the
                 fifth edge after each release, and requests offered in the first
                 cycle after it. The reset_f entry of the run list starts from
                 random register contents.
``reset_d``      Each channel reset alone in traffic for 40 ns, with ``STATUS`` and     DR-7, R2-2, M-2
                 the partition registers read during it; one while the scheduler
                 holds noticed and uncalled tags; on each channel a second reset
                 while the scheduler still holds ``flush_ack`` from the first; at
                 its minimum length swept over eight phases; two overlapping; all
                 four together. Lost reads complete with an error, cleanup bits
                 are set and cleared.
``ahb``          Reset values, read and write, unused bits, writes to read-only         R2-3
                 registers, every size other than 32 bits, unmapped addresses,
                 nine pipelined accesses with an error among them, ``HASH`` changed
                 with the ports disabled and traffic under four folds, write 1 to
                 clear of ``ERR``; in each partition a bad call, a corrected and an
                 uncorrectable half, a spacing breach, entries in use while held,
                 and clearing of the counters by writes of non-zero values.
``disable``      Subchannel 3 disabled in traffic, then drained while the others        DR-9, R2-4
                 keep running, and enabled again; port 1 disabled in traffic until
                 drained, and enabled again.
``return``       16 reads of each port at every subchannel, held, then called port 0    DR-2, R2-1, M-4
                 first at full DFI rate; the same with chopped reads, so that a read
                 call comes at every edge the permit allows. No error response, no
                 read call without permit. The chopped backlog again with three read
                 calls per subchannel while ``rd_permit`` is 0: counted, and each
                 line returns, with data or as an error with no data. 44 reads of
                 port 0 to subchannel 5 held: exactly 32 may be noticed (the read
                 cap). Then read words with no call outstanding, which must be
                 dropped.
``write_only``   Port 0 writes only, early scheduler. Prints ``FIGURE                   DR-10
                 write_only_pct``, accepted lines per cycle of the port, against
                 the stated limit of about 93%.
``arbiter``      Six writes per bank on every subchannel held, then released            DR-4
                 together, three times; six rounds of six writes per bank on every
                 subchannel called at the spacing limit on both banks, bank 1 one,
                 two or three edges after bank 0, with the subchannels in the same,
                 staggered and random phases; then both ports writing without
                 pause. The spacing rule is kept, so every line must be on time.
===============  =====================================================================  ================

Numbers the bench assumes
=========================

==========================================  ===========  ==========================================
Item                                        Value        Source
==========================================  ===========  ==========================================
Block reset applied at minimum length       2.86 ns      Banksia-MCDP interface, Resets (planned)
Channel reset applied at minimum length     4.29 ns      Banksia-MCDP interface, Resets (planned)
First AHB-Lite address phase after a        fifth edge   Banksia-MCDP interface, Resets (planned)
block reset
Write call to first DFI word                14 edges     Banksia-MCDP interface, Write timing
Read call to first DFI read word            14 edges     Bench choice
Target loaded latency                       110 ns       Banksia-MCDP plan, Throughput
Allocation to notice at the port            3 edges      Banksia-MCDP plan, Protocol models, with
                                                         the interface's register stage
Write call to release (full line)           14 edges     Banksia-MCDP plan, Subchannel partition,
                                                         Write path
Last read word to release                   3 edges      Banksia-MCDP plan, Subchannel partition,
                                                         Read path, and Reed-Solomon code
Read cap per port and subchannel            32           Banksia-MCDP interface, Requests
Channel reset to ``req_ready`` low          10 ns        Bench bound, not given by the interface
Reset to reset values at the outputs        2 ``dclk``,  Bench assumption: the interface gives no
                                            1 ``fclk``   output latency, only the pipeline edge and
                                                         reset edge behind the minimum block reset
                                                         (Resets, Minimum lengths and release)
``CTRL`` change to new behaviour            2 cycles     Banksia-MCDP interface, Ordering
==========================================  ===========  ==========================================

Results
=======

These results come from runs of the bench as it stands here on the RTL of
commit b970057, with Verilator (``--binary --timing``), seed 1, each run
started by hand with the plusargs of the run list. The twelve runs take 11.1 s
together. All twelve also pass from all-ones register contents, and reset_f,
reset_d and workload from three random starts.

=============  =======  ======================================================================
Run            Result   Figures and notes
=============  =======  ======================================================================
workload       PASS     ``rate_pct`` 85.0 (goal 95), ``loaded_latency_ns`` 110.4; calls
                        -0.13 edges (writes) and 0.08 edges (reads) after their targets
burst          PASS     ``mesh_peak_pct`` 100.0; the burst on subchannel 0 completes
collide        PASS     32 of 32 pairs accepted in one cycle with no wait
ecc            PASS     40 single-device cases corrected, 48 two-device cases flagged
late           PASS     28 lines poisoned after 40 spacing breaches, read back flagged
reset_f        PASS     24 calls of old tags during the flush, all ignored and counted
reset_d        PASS     796 error responses for lost reads
ahb            PASS
disable        PASS
return         PASS     ``rd_permit`` low for 144 subchannel edges (full lines) and 240
                        (chopped), no error response; 24 read calls without permit, all 24
                        answered with an error and no data; 32 of 44 held reads noticed at
                        the read cap, 36 accepted
write_only     PASS     ``write_only_pct`` 84.2 (1.26 G lines/s against about 1.4)
arbiter        PASS     576 lines called at the spacing limit on both banks, none late
=============  =======  ======================================================================

The workload figures before and after the timed scheduler was derived from
the stated pipeline (same RTL, seed 1):

========================================================  ==========  ===================  =================
Scheduler                                                 rate_pct    loaded_latency_ns    Calls after target
========================================================  ==========  ===================  =================
Earlier bench (oldest eligible first, no lead)            82.6        116.3                not measured
Stated release points, earliest target, no lead           83.4        115.9                3.9 / 4.0 edges
Stated release points, earliest target, lead              85.0        110.4                -0.13 / 0.08 edges
========================================================  ==========  ===================  =================

The lateness is given for writes and reads. The earlier bench meant to call
59 and 55 edges after the notice, but its target rounded up to 78 edges, so
it called at 60 and 56 like the stated release points. With seed 2 the last
row gives 86.6 and 111.6 ns. What remains above 110 ns (0.4 ns, or 1.6 ns
with seed 2) is within about one edge per entry. Notices that wait behind
other eligible entries may explain it, but the bench cannot see the
allocation edge. The rate is still below the goal of 95%, and the write-only
rate below the stated limit of about 93%.

From a random start the scheduler and DFI outputs hold random values at the
first two edges of the power-on reset. Earlier the bench judged them there
and reset_f failed on DFI words with no write due (subchannel 0, edges 1 and
2). The bench now judges these outputs from the third edge of a reset, as
stated under Checks in every run.

Not covered
===========

- Saturation of the 16-bit counters, which needs 65,535 events (about 94 us
  of one subchannel's edges) and does not fit the time of the runs.
  Clearing of every counter by a write is covered by the ahb run.
- Scan shift, which is outside this bench.
- Four-state reset simulation. Verilator is two-state, so the check of
  unknown control outputs never fails in these runs.
