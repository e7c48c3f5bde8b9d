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

The scheduler keeps the noticed tags of its subchannel in notice order and
calls at most one per edge. A call is made only when its DFI words find free
edges, write calls to one bank keep 4 edges apart, and a read call sees
``rd_permit`` at 1. Among the requests that qualify it takes the oldest,
instead of waiting for the spacing rule. It drops its tags only when
``flush_req`` rises, never on a reset that the bench applies, and raises
``flush_ack`` two edges after its last read word. A bench that restarted its
scheduler on an ``fclk``-only reset would hide a partition that forgot to
flush.

==================  ======================================================================
Setting             Use
==================  ======================================================================
Timed               Each request is called so that its tracker entry lives 110 ns: a write
                    59 edges after its notice, a read 55 edges after (77 edges, less 3 from
                    allocation to notice, less the DFI latency, less 4 from the last read
                    word to release). Used by the workload run.
Early               Called as soon as the rules allow.
Hold                Nothing is called, so that notices can be collected first.
Bank first          Requests of one bank are called before those of the other.
Newest first        The youngest noticed request goes first.
Spacing below 4     Breaks the spacing rule on purpose.
Bad call            Calls a tag that is not allocated.
==================  ======================================================================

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
  ``rsp_valid`` are 0 from the second ``fclk`` edge of a block reset.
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
                 from the partitions' ``STATUS`` over the allocation rate. Also the
                 activity for power.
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
                 and uncalled tags of both kinds; at its minimum length swept over
                 eight phases; together with all channel resets. An ID read whose
                 address phase is at the fifth edge after each release, and
                 requests offered in the first cycle after it. The reset_f entry
                 of the run list starts from random register contents.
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
                 and clearing of the counters.
``disable``      Subchannel 3 disabled in traffic, then drained while the others        DR-9, R2-4
                 keep running, and enabled again; port 1 disabled in traffic until
                 drained, and enabled again.
``return``       16 reads of each port at every subchannel, held, then called port 0    DR-2, R2-1, M-4
                 first at full DFI rate; the same with chopped reads, so that a read
                 call comes at every edge the permit allows. No error response, no
                 read call without permit. Then read words with no call
                 outstanding, which must be dropped.
``write_only``   Port 0 writes only, early scheduler. Prints ``FIGURE                   DR-10
                 write_only_pct``, accepted lines per cycle of the port, against
                 the stated limit of about 93%.
``arbiter``      Six writes per bank on every subchannel held, then released            DR-4
                 together, three times; then both ports writing without pause. The
                 spacing rule is kept, so every line must be on time.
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
Allocation to notice at the port            3 edges      Bench estimate for the timed scheduler
Last read word to release                   4 edges      Bench estimate for the timed scheduler
Channel reset to ``req_ready`` low          10 ns        Bench bound, not given by the interface
Reset to reset values at the outputs        2 ``dclk``,  Pipeline edge and reset edge of the plan,
                                            1 ``fclk``   Resets
``CTRL`` change to new behaviour            2 cycles     Banksia-MCDP interface, Ordering
==========================================  ===========  ==========================================

Results
=======

These results come from runs of the bench on the RTL as it stood when the
bench was first run, with Verilator (``--binary --timing``, through the
sign-off command and by hand) and with the project's simulator, seed 1. A run
normally stops after 12 mismatches; for the table each run was repeated with
``+mismatch_limit=2000`` so that it went to its end. The twelve runs then take
7.4 s together in Verilator. Every run fails, on two checks that fail in all
of them, and the figures below miss their goals. No data, order or response
check failed.

=============  =======  ======================================================================
Run            Result   Figures and notes
=============  =======  ======================================================================
workload       FAIL     ``rate_pct`` 68.6 (goal 95), ``loaded_latency_ns`` 113.7
burst          FAIL     ``mesh_peak_pct`` 100.0; the burst on subchannel 0 completes
collide        FAIL     32 of 32 pairs accepted in one cycle with no wait
ecc            FAIL     40 single-device cases corrected, 48 two-device cases flagged
late           FAIL     28 lines poisoned after 40 spacing breaches, read back flagged
reset_f        FAIL     also ``rd_permit`` 1 with ``flush_req`` 1 after each block reset;
                        from random register contents an RTL assertion fails at time 0
reset_d        FAIL     also ``rd_permit`` 1 with ``flush_req`` 1 for up to 10 edges after
                        minimum-length channel resets, and 44 notices while ``flush_ack``
                        was still 1; 710 error responses for lost reads
ahb            FAIL     also a partition ``STATUS`` read in the middle of the run
disable        FAIL
return         FAIL     ``rd_permit`` low for 144 subchannel edges (full lines) and 238
                        (chopped), no error response
write_only     FAIL     ``write_only_pct`` 84.2 (1.26 G lines/s against about 1.4)
arbiter        FAIL     no late line
=============  =======  ======================================================================

The checks that fail:

- After the reset at power-on, each ``sch<s>_rd_permit`` is 1 at the last
  edge at which ``sch<s>_flush_req`` is still 1 (subchannel 2 at 21.18 ns,
  edge 15). After minimum-length channel resets the overlap lasts up to 10
  edges (subchannel 0, edges 1278 to 1287 of the reset_d run). The interface
  requires ``rd_permit`` to be 0 while ``flush_req`` is 1.
- When all traffic has drained, partition ``STATUS`` still shows one or two
  tracker entries in use, one to three reserved return buffer lines, or both
  (subchannel 1 reads 0x00000602 at the end of the burst run).
- After a channel reset the block notices requests while the scheduler still
  holds ``flush_ack`` at 1 (subchannel 1, edge 1288 of the reset_d run). The
  plan's protocol models require no notice until both are 0. The interface,
  Flush, still gives the older rule.
- With random register contents at the start, the assertion "merge queue 0
  overflows" in the RTL fails at time 0, before reset has acted.

The workload's rate is limited before the partitions: the ports accepted 64%
of the offered requests while the trackers held 27 of 40 entries on average.
Calling reads sooner raises it (89.6% with reads called 20 edges after their
notice), and with every request called at once it reaches 93.2%.

Not covered
===========

- Saturation of the 16-bit counters, which needs 65,535 events.
- A read call made while ``rd_permit`` is 0 (the ``no_permit`` case). The
  scheduler model can make one, but no run does yet.
- Scan shift, which is outside this bench.
