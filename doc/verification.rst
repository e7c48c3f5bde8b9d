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
``fclk``. Edges fall on the nearest picosecond of the exact times. The burst
run's crossing phase runs channel 3 at 1.754, 1.666 and 1.538 ns (570, 600
and 650 MHz) for a while, with its subchannels idle at each change.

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
   A request's allocation order at its subchannel is its acceptance order:
   that of its port for two requests of one port, and that of the acceptance
   edges across the ports, port 0 first within a cycle (Banksia-MCDP
   interface, Ordering). A read sent in a pair with a write to its line
   expects the data of that order, whether the pair was accepted in one cycle
   or not.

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
Repeat              Makes every call a second time at the next edge, as a bad call.
Overlap             Calls the oldest full write and, one edge later, the next full write
                    of its bank, so that both claim one DFI edge.
Old tags            Keeps its tags at a reset and calls some of them once the partition
                    is out of reset and ``flush_req`` is still 1, before it acknowledges.
Without permit      Makes a number of read calls at edges where ``rd_permit`` is 0.
Call delay          Calls each notice one to a given number of edges after it, at an offset
                    taken from the request's serial number.
Late acknowledge    Raises ``flush_ack`` no earlier than a given time.
Call gap            Leaves at least a given number of edges from one call to the next.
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
stuck at 0 or 1. Stored words are kept by subchannel, line and half. Read words
come back 14 edges after the call (8 to 10 in the crossing phase of the burst
run), in call order, adjacent or one edge apart, with any injected device
error applied. The PHY can also drive read words when no read call is
outstanding, which the block must drop.

An edge claimed by two writes carries an undefined word (Banksia-MCDP
interface, Write timing). The PHY then only requires ``wrdata_en``, stores the
word for both halves and counts a poison word for the later write. The first
write is finished there, as the block releases it with the second.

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
- ``flush_req`` is still 1 at the first 8 ``dclk`` edges after the last reset
  of the channel ends, even when ``flush_ack`` is already 1. The release
  takes two edges through the top's reset synchronizer, the partition sees it
  at the third edge and holds its ``dclk`` side for two more, and the
  registered acknowledge, the flush register and the top's port register
  follow (Banksia-MCDP plan, Top level, Synchronizers and Scheduler port
  registers, and Subchannel partition, Resets). So the earliest fall is seen
  at the ninth edge. The RTL lowers it at the tenth at the earliest.
- During a reset the outputs are judged from the edges that the interface
  gives (Reset state): ``ntc_valid`` and ``rd_permit`` are 0 and
  ``flush_req`` is 1 from ``dclk`` edge 3, ``wrdata_en`` is 0 from edge 4,
  and ``req_ready`` and ``rsp_valid`` are 0 from ``fclk`` edge 3 of a block
  reset. Before those edges the outputs may still hold what they held
  before, or their start value after power-on. There the flush and permit
  rules are not applied, a notice is taken as one made during the reset,
  and a DFI word is judged only against a write that was due at that edge.
  The edges are counted from the fall of the reset input and on past its
  release, since a reset of minimum length (2.86 ns) can end after the
  second ``dclk`` edge.
- ``req_ready`` is 0 while a port is disabled (from 3 ns after the ``CTRL``
  write) and while a channel reset is held (from ``fclk`` edge 12).
- AHB-Lite: the two-cycle ERROR response, at most one wait state for a top
  register, completion within 22 cycles for a subchannel register.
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
                 Then each subchannel in turn gets 56 requests while the scheduler
                 holds: ``STATUS`` shows 27 entries after the first 27 and 40 once
                 the credits are used up. The drain calls every tag twice on
                 adjacent edges, and each second call must be ignored and counted.
                 Then a crossing phase on subchannel 6, on lines that are each used
                 once: a stream and four bursts of 100 chopped lines from both ports
                 at the rated clocks with read data 8 edges after the call; at 570 MHz
                 two bursts and a burst of writes, each notice called 1 to 4 edges
                 after it; at 600 and 650 MHz six bursts with read data 8 to 10 edges
                 after the call. Every request must be noticed once, and each port's
                 notices must follow its acceptance order.
``collide``      One line per subchannel: write and read in one cycle on the two        DR-3, M-3
                 ports in both orders, read after write, write after read, write
                 after write in one cycle, two reads of one line, burst chop writes
                 and reads; a write, a read behind it and a second read sent at 24
                 offsets around the write's release edge, then a younger write; one
                 ID spread over all subchannels and called newest first; a line
                 from each write bank for one subchannel; mask 00; 600 random
                 requests on two lines per subchannel with response back-pressure
                 and split read words.
                 Then a read that waits in its port stage, at the read cap of port 0
                 or port 1 or with every reorder slot of port 0 taken and its
                 responses held, and the other port's write to its line accepted two
                 cycles later; and two writes to one line in one cycle, port 0's
                 behind a read that waits at the cap. Three more cases fill stages
                 with writes to other subchannels until ``req_ready`` falls: port
                 0's behind its read at the cap before port 1's write, both stages
                 behind port 1's read at the cap and port 0's write, and port 0's
                 behind the pair of writes. The younger request may not be noticed
                 first, the read returns the old data and the line ends with the
                 younger write's data.
``ecc``          Each device 0 to 9 with one wrong symbol, four wrong symbols, stuck    R2-5
                 at 0 and stuck at 1, on full and chopped reads; then every device
                 with four random wrong symbols on two lines of every subchannel;
                 48 two-device errors, whose outcome (flagged or corrected to
                 another codeword) the reference decoder decides; counters and
                 ``ERR`` bits.
``late``         48 writes on bank 0 held, then called two edges apart on every         DR-6, R2-5
                 subchannel. At least one line must be late. Poisoned lines read
                 back flagged, also with one device stuck at 0 or 1; following
                 writes keep their data; ``LATE_COUNT``, ``spacing`` and
                 ``CALL_ERR_COUNT``. Then, one subchannel at a time, 14 chopped
                 writes called on every edge with the banks in turn, which fill
                 all eight landing places. Each sequence is sent for the upper and
                 the lower half, and again with the complement of its data. Then
                 each is sent with one random line in every write, and again with
                 its complement, so that every data bit of every landing place
                 carries a 0 and a 1 through the landing buffer, whichever calls
                 take which places and whichever lines are late. Then, one
                 subchannel at a time, 40 chopped writes of one bank held, then
                 called on every edge with 36 more following into freed entries,
                 so that the bank's call queue fills and later calls wait in the
                 tracker; each bank oldest first and newest first. The tracker
                 must empty within 1 us, and
                 with the scheduler holding the ports must take 72 to 80 requests
                 of the subchannel. Both ports must then drain when disabled.
                 Then two full writes of bank 0 called
                 on adjacent edges, so that both claim one DFI edge, with 38 reads
                 filling the tracker behind them, called only after the first
                 write has been cut short and released.
``reset_f``      From random register contents, a power-on block reset alone at its     DR-7, DR-8,
                 minimum length. Block reset in traffic for 40 ns with an AHB-Lite      DR-17, R2-2
                 write during it (ignored); at its minimum length while the
                 scheduler holds noticed and uncalled tags of both kinds, three of
                 which it calls on each subchannel while ``flush_req`` is still 1
                 (each must be ignored, counted in ``bad_call`` and
                 ``CALL_ERR_COUNT`` and drive no DFI word); at its minimum length
                 swept over eight phases; together with all channel resets. Then
                 62 block resets of minimum length across the crossings (below).
                 An ID read whose address phase is at the fifth edge after each
                 release, and requests offered in the first cycle after it.
``reset_d``      From random register contents, a power-on reset of all five inputs     DR-7, DR-17,
                 together at their minimum lengths. Each channel reset alone in         R2-2, M-2
                 traffic for 40 ns, with ``STATUS`` and the partition registers read
                 during it; one while the scheduler holds noticed and uncalled tags;
                 on each channel a second reset while the scheduler still holds
                 ``flush_ack`` from the first; at its minimum length swept over eight
                 phases; two overlapping; all four together; at minimum length on idle
                 channels whose gates have closed, eight phases, then traffic again;
                 then 62 channel resets of minimum length across the crossings
                 (below). Lost reads complete with an error, cleanup bits are set and
                 cleared.
``ahb``          Reset values, read and write, unused bits, writes to read-only         R2-3
                 registers, every size other than 32 bits, unmapped addresses,
                 nine pipelined accesses with an error among them, ``HASH`` changed
                 with the ports disabled and traffic under four folds, write 1 to
                 clear of ``ERR``; in each partition a bad call, a corrected and an
                 uncorrectable half, a spacing breach, entries in use while held,
                 and clearing of the counters by writes of non-zero values.
                 Then single reads after the partition gates have closed, each of
                 which must return the value at the access: ``CALL_ERR_COUNT`` of
                 subchannel 6 and ``ERR`` of subchannel 7, 300 cycles after a call of
                 tag 50 (not allocated), and ``STATUS`` of subchannel 6, 300 cycles
                 after a flush that the scheduler answers 600 cycles after a block
                 reset.
``disable``      Subchannel 3 disabled in traffic, then drained while the others        DR-9, R2-4
                 keep running, and enabled again; port 1 disabled in traffic until
                 drained, and enabled again.
                 Then one port offers a read and two writes in turn to subchannel 5 on
                 every cycle, called 1 or 2 edges after their notices, which keeps it
                 below the read cap and the write slots. The other port offers four
                 reads to subchannel 5 one at a time, and each must be noticed within
                 1,000 cycles of its offer (``PORT_WAIT_LIMIT_CYCLES``), for port 1
                 and then port 0. The interface states no such bound, so the figure is
                 the bench's. Then port 0 takes the 72 credits of subchannel 1, whose
                 calls are held, one more request waits for a credit, and a read (then
                 a write) to subchannel 4 is accepted behind it. Subchannel 4 is
                 disabled 20 cycles later, and ``subch_drained`` must still be 0 after
                 400 cycles. When the calls resume, the request is noticed and the bit
                 rises. A port that takes nothing behind the waiting request leaves
                 the round with nothing to judge. Then both ports send 44 writes to
                 subchannel 3 with its calls held, and the first 24 calls come one
                 at a time, 6 edges apart. Both heads want the subchannel while it
                 fills and while each credit returns alone, so the ports take turns
                 (Banksia-MCDP interface, Requests): in notice order, which is
                 allocation order here, neither port may have three in a row while
                 the other still has requests to come.
``return``       16 reads of each port at every subchannel, held, then called port 0    DR-2, R2-1, M-4
                 first at full DFI rate; the same with chopped reads, so that a read
                 call comes at every edge the permit allows. No error response, no
                 read call without permit. The chopped backlog again with three read
                 calls per subchannel while ``rd_permit`` is 0: counted, and each
                 line returns, with data or as an error with no data. 44 reads of
                 port 0 to subchannel 5 held: exactly 32 may be noticed (the read
                 cap). All 128 reorder slots of each port filled with reads of one
                 ID, so that each slot is linked to the next, then filled again
                 with every other slot the only read of its ID and the slots
                 between reads of one ID behind slot 0, whose subchannel holds
                 until all other lines are in; once for each parity. The single
                 reads leave first, and no read of the held ID may leave before
                 slot 0's. Then read words with no call outstanding, which must be
                 dropped.
``write_only``   Port 0 writes only, early scheduler. Prints ``FIGURE                   DR-10, DR-22
                 write_only_pct``, accepted lines per cycle of the port, against
                 the stated limit of about 93%. Then both ports read only, with
                 the timed scheduler of ``workload`` and 256 IDs, for a 2 us
                 window after 700 ns. Prints ``FIGURE read_only_pct``, DFI data
                 edges over all edges as ``rate_pct``, against the stated limit
                 of about 73%.
``arbiter``      Six writes per bank on every subchannel held, then released            DR-4, DR-6
                 together, three times; six rounds of six writes per bank on every
                 subchannel called at the spacing limit on both banks, bank 1 one,
                 two or three edges after bank 0, with the subchannels in the same,
                 staggered and random phases. The spacing rule is kept there, so
                 every line must be on time. Then three rounds on subchannel 2 of
                 200 chopped writes of bank 0 called as soon as they are noticed
                 (about 300 edges), followed without a pause by 75 full writes per
                 bank called two edges apart. Four, six or eight writes per bank are
                 noticed before the breach for that. Every line called more than
                 170 edges after the last breaching call (the bound of the
                 Banksia-MCDP interface, Spacing rule) must carry its own data,
                 and ``spacing``, ``LATE_COUNT`` and ``CALL_ERR_COUNT`` must match
                 the bench's counts. Then both ports writing without pause.
===============  =====================================================================  ================

Resets across the crossings
---------------------------

The last phase of ``reset_f`` (block resets) and of ``reset_d`` (resets of
channel 1) sends one request at a time to subchannel 2 and starts a reset of
minimum length a given number of cycles after a chosen edge. The steps cover
every cycle of each transfer between the clocks:

===========================  ==================  =====  ==============================================
Edge counted from            Clock               Steps  Transfers met
===========================  ==================  =====  ==============================================
Acceptance at the mesh port  ``fclk``            16     Merge queue, request crossing, allocation,
                                                        notice (writes and reads in turn)
Write call                   ``dclk1``           18     Call crossing, write bank read, write bus,
                                                        landing crossing, both DFI words, credit
                                                        return
Read call                    ``dclk1``           28     DFI read words, decoder, return buffer, return
                                                        crossing, read bus, reorder bank, response,
                                                        credit return
===========================  ==================  =====  ==============================================

Within the cycle the reset starts at 0.05 plus 0.9 times the fraction of
0.37 times the step, so its phase against the other clock moves from step to
step. At the release a read and a write to subchannel 2 are offered at once,
so that each port presents a request in the first cycle after the reset. A
block reset is followed by the ID read at the fifth edge, and a channel reset
by a read of the partition's ``STATUS`` in the first cycle, which must show
no entries and no reserved lines. The lost request may complete or not, as the
interface allows, and the bench then waits for the flush or the cleanup and
for the block to drain.

The minimum lengths and the first AHB-Lite edge are plusargs
(``+block_reset_ns``, ``+channel_reset_ns``, ``+first_ahb_edge``) whose
defaults are the interface's figures.

Reset runs in four states
-------------------------

``make bench-x`` runs ``reset_f`` and ``reset_d`` in the four-state
simulator, once with every register of the block unknown at the start and
once with the top and partitions in two states from random contents (seeds 3
and 5), checked by the simulator against four states. The bench's check of
unknown control outputs is active there. ``make bench-x-case`` runs
``reset_f`` with the mesh port whose queue pointers have no reset
(``tests/reset_x/faults/mcdp_top_mesh_port.sv``) and passes only when the
bench reports an unknown control output. Both are CI steps and take 15 s on
two threads together (``tests/reset_x/bench_x.mk``).

Port stage order case
---------------------

``make bench-order-case`` runs ``collide`` in the four-state simulator with
the mesh port whose queue head does not wait for the other port's older
request to its line (``tests/port_order/faults/mcdp_top_mesh_port.sv``). It
passes only when the bench fails and reports port 1's write noticed while the
older read, waiting at port 0's read cap with port 0's stage filled behind
it, is not. All seven port stage cases fail on that copy, so the run raises
the mismatch limit to 40. It is a CI step and takes 3 s on two threads
(``tests/port_order/port_order.mk``).

Numbers the bench assumes
=========================

==========================================  ===========  ==========================================
Item                                        Value        Source
==========================================  ===========  ==========================================
Block reset applied at minimum length       2.86 ns      Banksia-MCDP interface, Minimum lengths
                                                         and release
Channel reset applied at minimum length     4.29 ns      Banksia-MCDP interface, Minimum lengths
                                                         and release
First AHB-Lite address phase after a        fifth edge   One edge after the interface's fourth
block reset                                              (Minimum lengths and release)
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
Credits per subchannel                      72           Banksia-MCDP interface, Requests
Requests a port stage holds                 4            Banksia-MCDP plan, Top level, Request path
Channel reset to ``req_ready`` low          ``fclk``     Banksia-MCDP interface, Reset state
                                            edge 12
First edge judged in a reset                ``dclk``     Banksia-MCDP interface, Reset state
                                            edge 3
                                            (4 for
                                            DFI),
                                            ``fclk``
                                            edge 3
``CTRL`` change to new behaviour            2 cycles     Banksia-MCDP interface, Ordering
Reset release to the earliest fall of       9th edge     Banksia-MCDP plan, Top level (two-stage
``flush_req`` at the scheduler port                      synchronizer, port registers) and
                                                         Subchannel partition, Resets (two cycles of
                                                         hold), with the registered ``flush_ack``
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

Mutants and coverage
====================

The sign-off command's coverage and mutants checks were run at both levels
(``--only coverage,mutants``, default draw). The partition's draw mutates the
instance ``dut.u_subch0`` of the same testbench, and the top's draw spans
every module of the block. The bars are 90% of lines and branches, 26 of 30
mutants over all modules and 14 of 20 in control logic.

The first runs used the bench as received. We then added the directed cases
named in the run list above: the fill of each subchannel with repeated calls
(``burst``), every device on every line (``ecc``), chopped writes on every
edge and two writes on one DFI edge (``late``), and minimum-length resets of
idle channels (``reset_d``). With them the twelve runs pass in 13.3 s
together (Verilator, seed 1, by hand), on the RTL of the working tree over
commit c5d6cf0. The RTL changed between the runs below, and a change in an
expression's text moves its draw, which is why survivors 5, 20 and 102 of the
last top runs are new and some numbers moved.

==================  =========  =====================  ======  ========  ==========  ==========  ============
Output folder       Level      Bench                  Lines   Branches  All         Control     Wall
==================  =========  =====================  ======  ========  ==========  ==========  ============
``wt/cm_top``       top        as received            99.69%  99.09%    21 of 30    16 of 20    not measured
``h1/cm_subch``     partition  as received            99.35%  98.52%    25 of 30    18 of 20    648 s
``h1/cm_subch2``    partition  first directed cases   99.48%  98.89%    26 of 30    18 of 20    992 s
``h1/cm_top2``      top        intermediate, failing  99.76%  99.29%    not judged  not judged  896 s
``h1/cm_subch3``    partition  final                  99.48%  98.89%    27 of 30    19 of 20    886 s
``h1/cm_top3``      top        final                  99.76%  99.47%    22 of 30    17 of 20    1689 s
``h1/cov_subch4``   partition  final                  99.48%  98.89%                            247 s
``h1/cov_top4``     top        final                  99.76%  99.47%                            244 s
``h1/mut_subch5``   partition  final                                    27 of 30    19 of 20    870 s
``h1/mut_top5``     top        final                                    21 of 30    17 of 20    1856 s
``ci_full2/ci``     top        final, RTL of c0f01c6  99.77%  99.49%    22 of 30    18 of 20    CI
``mut_top6``        top        survivor cases                           25 of 30    18 of 20    929 s
``cov_top6``        top        survivor cases         99.77%  99.49%                            151 s
==================  =========  =====================  ======  ========  ==========  ==========  ============

The names are those of the runs' build folders. Each check's own time, coverage
then mutants, was 187 s and 689 s (``wt/cm_top``), 231 s and 645 s
(``h1/cm_subch``), 335 s and 989 s (``h1/cm_subch2``), 626 s and 892 s
(``h1/cm_top2``), 334 s and 884 s (``h1/cm_subch3``) and 608 s and 1685 s
(``h1/cm_top3``). The last four runs took one check each, after the pending
rows had been changed, and show the verdicts as CI will see them: coverage
passes at both levels, the partition's mutants pass, and the top's mutants
are open. The two checks of a run go side by side, so the wall time
is close to the longer one. The ``h1`` runs used two cores each, two runs at
a time. ``h1/cm_top2`` built its mutants' bench while the ``late`` run was
being edited and found that run failing with no mutant, so its mutants were
not judged. Counts with a proof of equivalence are left out: one partition
mutant (6, a reset of the write path's ``select_valid``) was proved
equivalent in each partition run.

``ci_full2/ci`` is the clean-clone CI run on the RTL
and bench of commit c0f01c6 (coverage 163 s and mutants 656 s of its own
time). The cases for its survivors were then added to the bench on the same
RTL: the hold of ``flush_req`` after a reset ends (every run), chopped writes
with complemented data on both halves (``late``) and the relinked reorder
slots (``return``). ``mut_top6`` (lock, design, bench and mutants) and
``cov_top6`` (coverage) ran
at commit a312053, with four cores. Their twelve runs pass in 11.0 s of
simulation together, against 10.4 s before; ``late`` takes 0.88 s and
``return`` 0.84 s, against 0.81 s and 0.45 s.

Coverage passes at both levels. One exclusion is set at the top, for the
saturation branch of the call arbiter's wait count, which the module's own
check bounds at 7. What remains uncovered is reachable and listed below.

==========================================  ==================================================================
Uncovered                                   Reason
==========================================  ==================================================================
``mcdp_subch_call_cdc`` lines 196 and 197   One tag at two granted bank heads, which needs a late line or a
                                            deferred call still unlanded when its tag has been released, called
                                            again on the other bank and granted before the first line lands
``mcdp_subch_reset`` line 55, ``else``      The ``dclk`` side waiting with ``drst_n`` already released, which
                                            needs ``drst_n`` to rise before that side has seen the ``fclk``
                                            side in reset. Minimum-length channel resets, also on idle
                                            channels whose gates had closed, did not get there.
==========================================  ==================================================================

The partition passes its mutants bars (27 of 30 and 19 of 20). The top
caught 22 of 30 and 18 of 20 in control logic in ``ci_full2/ci``, and
25 of 30 and 18 of 20 with the cases added for its survivors
(``mut_top6``), so ``mcdp:mutants:all`` stays on the pending list. Of the
five survivors, two change no output (8 and 20), two only close a clock gate
for one cycle in which no unit behind it has work (18 and 25), and one needs
the full call crossing of the finding below (1). The sign-off command did not
try them for changes that no output uses, because the design is too large for
that analysis, so they count as survivors. Both control survivors change no
output either.

The top's survivors and how each was answered are numbered as in the draw of
the RTL of commit c0f01c6, which ``ci_full2/ci`` and ``mut_top6`` share.
The changed bit of mutants 5 and 20 was read from the mutated netlist of the
run (``mutants/mutated.v``). Earlier top draws, before the RTL changes moved
some numbers, were answered by the directed cases of ``burst``, ``ecc`` and
``late`` named above. The partition rows are numbered as in its last run.

======  =======  ============================================  ====================================================
Level   Number   Change                                        Answer
======  =======  ============================================  ====================================================
top     5        Wake of port 1's reorder bank forced when     Killed: slots relinked to single reads whose old
                 slot 100 is selected                          successor waits behind a held read of its ID
                                                               (``return``). Slot 100 is used only with 101 slots
                                                               of the port in use.
top     6        Partition 1's reset hold of two ``dclk``      Killed: ``flush_req`` falls at the eighth edge after
                 cycles skipped                                a channel reset ends, before the release can reach
                                                               it (check in every run, seen in ``reset_d``). By
                                                               our reading the hold changes nothing else, because
                                                               the pointer synchronizers already hold the cleared
                                                               pointers.
top     23       Bit 238 of landing place 7, half 1, in        Killed: chopped writes with complemented data
                 subchannel 5, stuck at 0                      (``late``). Before, place 7 carried one line per
                                                               subchannel, and in subchannel 5 that bit was 0.
top     1        ``push_ready`` of subchannel 3's call         Not killed. The crossing fills only when the spacing
                 crossing stuck at 1                           rule is broken, and then the RTL refuses the call
                                                               (see Findings), so a test of a full crossing fails
                                                               on the RTL as it stands.
top     8        ``grant_qqq`` of the call arbiter without     Equivalent. At the first reset edge that the
                 reset                                         arbiter's gate passes, the request and the other
                                                               grant registers clear and ``grant_qqq`` takes the
                                                               old ``grant_qq``. No call is present in that
                                                               cycle, and ``frst_n`` is low at the next edge as
                                                               well, where ``grant_qqq`` takes the cleared
                                                               ``grant_qq`` before any request can be set.
top     18       Gate force drops for one cycle of its tail    Not observable. Force reloads the partition gates'
                 (count 4)                                     own tails, so only the group gates can close, and
                                                               only with both ports disabled, nothing outstanding
                                                               and the group tail run out. No unit behind them has
                                                               work then, and the next need opens them as from
                                                               idle.
top     20       Far-busy flag of port 0 never set by          Equivalent. Partition 3 is in half 0, whose far bank
                 partition 3's grants                          is port 1's, so its grant sets only ``far_busy[1]``.
                                                               The output for port 0 is taken only where the
                                                               condition around it is false.
top     25       Partition 3's gate closes for one cycle of    Not observable. Every input that brings work to the
                 its tail (count 4)                            partition's ``fclk`` side raises its need first, and
                                                               the 30 open cycles left still cover the register
                                                               copy, which follows a ``dclk`` change within about
                                                               17 cycles (Banksia-MCDP plan, Subchannel partition,
                                                               Errors and status).
top     102      ``cfg_wdata`` of partition 0 loaded every     Equivalent. The partition registers it at its pins
                 cycle                                         and uses it only with the registered ``cfg_sel``,
                                                               and at that edge it holds the access's data either
                                                               way.
top     107      ``noticed`` of tag 32 in subchannel 3 not     Equivalent. A released entry has been called and so
                 held at release                               noticed, and allocation clears the bit.
part.   25       Bit of the extra-release tag in the write     Killed: two writes on one DFI edge (``late``)
                 path
part.   29       Bit of a partial sum of ``entries_in_use``    Killed: ``STATUS`` with three entries of every four
                                                               held (``burst``)
part.   93       Extra-release tag compare in the tracker      Killed: as at the top
part.   2, 15    ``dclk`` side released or cleared while it    Not killed; the state is not reached (line 55 above)
                 waits with ``drst_n`` high
part.   17       ``d_hold`` not cleared by the ``fclk``        Not killed. At the top every reset that raises that
                 side's wait alone                             wait also holds ``drst_n`` low, which clears
                                                               ``d_hold`` as well
part.   102      Bank 0's landing head reloaded while set      Not killed. By our reading it reloads the same entry
======  =======  ============================================  ====================================================

The top's mutants ran twice more with the reset runs of this bench, two
cores each (runs/042). ``so-mut`` (RTL with the gates' own reset
synchronizers, 48 credits, bench of commit 821a30c, 1,492 s) caught 24 of 30.
The new expression at the gates took mutant 28 of the draw, in place of a
write bank read data bit that the bench caught. ``so-mut2`` (the same with 72
credits, bench of commit 4e13be9, 1,403 s) caught 23 of 30: with 72 credits
the fill of ``burst`` no longer used the credits up, so mutant 24 survived.
The fill now sends more than the credits and the port stages hold and counts
what the ports take, and a copy of the RTL with mutant 24 fails ``burst``.
The check has not run again since. Copies of the RTL with mutants 8, 18, 25
and 28 made by hand pass all twelve runs.

======  =======  ============================================  ====================================================
Level   Number   Change                                        Answer
======  =======  ============================================  ====================================================
top     24       Bit 5 of subchannel 4's credit inverted in    Killed (copy of the RTL): 98 requests taken with the
                 the allocation's compare                      scheduler holding, against at most 90 (``burst``)
top     28       Write bank 0's gate opened by its reset       Not observable. Outside reset the gate stays open,
                 synchronizer's output instead of its          which changes no output. In a reset it opens one edge
                 inverse                                       later, through the enable register, and the bank
                                                               still sees at least three edges of ``frst_n`` low at
                                                               the minimum length.
======  =======  ============================================  ====================================================

The partition's draw moved with the RTL of runs/040, and its whole sign-off
run of that state caught 22 of 30 and 19 of 20 in control logic. Five of the
survivors are in the deferred write calls of V-1, which no listed run
reached. ``late`` now fills each bank's call queue in every subchannel and
counts the tracker, the credits and the write slots after it (runs/043,
commit 203dab6). ``so-mut`` (``--only mutants``, two cores, 654 s) caught
26 of 30 and 19 of 20, and the check passes. Mutant 6 was proved equivalent
as before.

======  =======  ============================================  ====================================================
Level   Number   Change                                        Answer
======  =======  ============================================  ====================================================
part.   17       Write release compare of entry 39 inverted    Killed: credits lost while entry 39 waits, so the
                 in ``write_release_held``                     ports stall (``late``)
part.   22, 25   Deferred call of a bank 1 entry (34, 26)      Killed: bank 1's write slot is never freed, so port 1
                 pushed into bank 0's queue                    does not drain when disabled (``late``)
part.   26       Release of deferred entry 25 never held       Killed: the entry is never freed, so the tracker
                                                               fills and the ports stall (``late``)
part.   8        Place 2 not counted in ``reserve_has_place``  Not killed. In the runs, only phases that break the
                                                               spacing rule leave place 2 alone free, and there the
                                                               interface lets the line be late
part.   15       ``d_wait`` cleared without the ``fclk``       Not killed. It releases the ``dclk`` side up to two
                 side's reset seen                             edges earlier, for which the interface gives no
                                                               lower bound
part.   18       ``d_hold`` not cleared by the ``fclk``        Equivalent at the top, as mutant 17 of the earlier
                 side's wait alone                             draw above
part.   21       Extra release compare of entry 2 matches      Not killed. It needs an overlapping pair's extra
                 tag 3                                         release while entry 2 waits as deferred, which no
                                                               run makes
======  =======  ============================================  ====================================================

The top's draw on the RTL of commit 801bd9f (CI, ``--only mutants``) caught
22 of 30 and 17 of 20 in control logic. Two more cases answer two of its eight
survivors: the credit turns of ``disable`` and the rounds of ``late`` with one
line in every write. Each fails its run with the sign-off's mutated netlist in
the sign-off's simulator, with the sign-off's plusargs, and passes without a
mutant. Mutant 24 had passed ``late`` there, while the four-state simulator,
whose random lines differ, failed it on the same bench.
The sign-off run of this bench, ``--only bench,coverage,mutants`` on three
cores (``mut``, 1,199 s for the mutants), caught 24 of 30 and 17 of 20, with
mutants 5 and 24 failing ``disable`` and ``late``. Bench and coverage pass
(99.89% of lines, 99.84% of branches), and the twelve runs take 17.1 s of
simulation together (``rtl_simulation_s``), against 15.7 s in the CI run
before. The other six
survivors change no output that a legal stimulus shows, as far as we can
tell, or need a state that no run reaches, so ``mcdp:mutants:all`` stayed on
the pending list until the reset timing bench joined the check (below):

======  =======  ============================================  ====================================================
Level   Number   Change                                        Answer
======  =======  ============================================  ====================================================
top     5        ``scarce`` of subchannel 3 never set in the   Killed: the turn never passes for subchannel 3, and
                 allocation                                    port 1 takes three allocations in a row while port 0
                                                               waits (``disable``, credit turns)
top     24       Bit 238 of landing place 7, half 1, in        Killed: half 1 of a write on DFI differs from its
                 subchannel 5, read as 0                       codeword in devices 7, 8 and 9 (``late``)
top     8        ``grant_qqq`` of the call arbiter without     Equivalent, as mutant 8 of the earlier draw. The
                 reset                                         arbiter's gate is opened by a synchronizer that the
                                                               same input clears, so every reset gives it at least
                                                               two edges with ``frst_n`` low, and the second clears
                                                               ``grant_qqq`` from the cleared ``grant_qq``.
top     17       Bit 0 of subchannel 6's ``call_order`` held   Not killed. The order then advances by two per push,
                 at 1 in the call crossing                     so the difference of two heads' orders is doubled
                                                               modulo 32, and its sign is wrong only for heads 8 or
                                                               more pushes apart. It is read only where one tag
                                                               stands at both granted bank heads (the two lines of
                                                               ``mcdp_subch_call_cdc`` that no run covers). A copy
                                                               of the RTL that prints there, in the four-state
                                                               simulator, with ``late``'s refills sent from the
                                                               other port 0 to 120 ns after the calls start, did
                                                               not reach them.
top     19       Gate force off for one cycle of its tail      Killed by the reset timing bench: with both ports
                 (count 4)                                     disabled the group gates close at edge 31 of a
                                                               channel reset and open again at the next.
top     21       Far-busy flag of port 0 never set by          Equivalent, as mutant 20 of the earlier draw: the
                 partition 3's grants                          flag is set for the far port only, which for
                                                               partition 3 in half 0 is port 1.
top     25       Partition 3's gate closes for one cycle of    Killed by the reset timing bench: partition 3's
                 its tail (count 4)                            enable is 0 inside its tail, 35 edges after
                                                               ``req_ready`` rises after a block reset.
top     28       Write bank 0's gate opened by its reset       Killed by the reset timing bench: the gate stays
                 synchronizer's output instead of its          open with both ports disabled, and its enable is not
                 inverse                                       1 at a block reset's fall from closed gates.
======  =======  ============================================  ====================================================

These three change no port output, so ``mcdp_tb`` cannot see them. The
reset timing bench (Reset release timing, below) reads the gate enables and
checks them against the interface's Clock gates, and runs as an extra bench
in the sign-off's coverage and mutants checks since commit 5704753. The run
``--only bench,coverage,mutants -j 4`` on commit b9198bb drew the same 30 and
20 mutants. It caught 27 of 30 and 17 of 20 in control logic, with 19, 25 and
28 failing the reset timing run by its own checks, and the other 41 caught by
``mcdp_tb`` as before. The survivors are 8, 17 and 21, and 95, 100 and 104 in
control logic, unchanged. Coverage passes at 99.892% of lines and 99.842% of
branches, and the extra bench passes without a mutant in 2.3 s. Its proofs of
equivalence did not run, because the kernel ended them for memory on a
machine shared with a whole sign-off run. The pending row
``mcdp:mutants:all`` was then removed, and ``--only mutants`` on commit
b2dfba9 passed with the same verdicts (776 s). An extra bench does not count
at a release, and ``mcdp_tb`` alone catches 24 of 30 there.

Findings
========

A write call that breaks the spacing rule is refused when the partition's call
crossing is full. The Banksia-MCDP interface (Spacing rule) says such a call
is served and counted. The RTL counts it as a bad call and leaves the entry
uncalled (the comment at ``call_accept`` in the tracker says so), so a
scheduler that follows the interface waits for a line that never comes. The
run ``+test=late +chopped_writes=24`` shows it. With 24 chopped writes per
subchannel, called on every edge with the banks in turn, each sequence stalls
for 2 us behind a missing line until the watchdog ends the run at 12 us
(BENCH FAIL). With the bench of a312053, which sends four sequences per
subchannel, the stalls fall in four sequences of subchannel 0 and the first
of subchannel 1. Mutant 1 of the top's draw, which serves such a call, is
left a survivor for this reason.

.. code-block:: text

   MISMATCH at 445.091 ns: subchannel 0 edge 312: no DFI write data for half 1 of write
     #186 port 1 id 7a line 0d2b46e26 sector 10 subchannel 0 (tag 14 called at edge 298)
   MISMATCH at 2404.093 ns: chopped writes: still busy after 2000 ns

A probe of the tracker in a copy of the bench showed that call refused with
the crossing not ready (``write_call_ready`` = 0). The ``late`` run of the
list keeps to seven writes per bank, which stays within the crossing's eight
entries, and passes. Either the interface should allow the refusal and say
how it is counted, or the RTL should serve the call. The logs are kept in the build folders of those runs, outside the
repository.

The RTL now serves the call (runs/040). The refusals of this run came from the
ready of both banks together: each sequence sends its writes to the two banks
in turn, and a call was refused while the other bank's queue was full. Each
queue now reports its own room, and a call that finds its own queue full is
served and enters the queue later. The run passes, and a probe of the same
phase with every write on bank 0 fills that queue (8 to 56 calls deferred in
each subchannel) and passes too. The run stays outside the list of twelve; it
is run as ``+test=late +chopped_writes=24``. Mutant 1 above names
``push_ready``, which no longer exists.

Not covered
===========

- Saturation of the 16-bit counters, which needs 65,535 events (about 94 us
  of one subchannel's edges) and does not fit the time of the runs.
  Clearing of every counter by a write is covered by the ahb run.
- Scan shift, which is outside this bench.
- Unknown control outputs in the twelve runs. Verilator is two-state, so that
  check never fails there. The four-state reset simulation below covers it
  after a reset from unknown contents.

Four-state reset simulation
===========================

The simulator of the sign-off runs is two-state, so a register that no reset
reaches cannot show there (DR-8). A short testbench of its own,
``tests/reset_x/reset_x_tb.sv``, runs the top RTL with the register-file
models in the four-state simulator. Every register, memory word and the latch
of each clock gate starts unknown. The kit's gate cell is replaced by a latch
model (``tests/reset_x/clock_gate_cell.sv``). ``tests/reset_x/reset_x.mk``
holds the targets ``reset-x`` and ``reset-x-case``, which write their logs to
``$(BUILD)/reset_x``.

The clocks run at their periods (``fclk`` 0.6666 ns, each ``dclk<c>``
1.4285 ns with start phases 0.113 to 1.187 ns) for 10 ns with the resets
released, as at power-on. Then the resets are applied at their minimum
lengths, in two runs:

- ``+reset=block``: ``fclk_rst_n`` alone for 2.86 ns. The channel resets stay
  at 1, so the block reset must clear the ``dclk`` sides by itself.
- ``+reset=all``: ``fclk_rst_n`` for 2.86 ns and all four ``dclk<c>_rst_n``
  for 4.29 ns, from the same moment.

After the reset the scheduler models answer the flush handshake, the AHB-Lite
master reads ``ID`` at the fifth ``fclk`` edge, then ``STATUS``, and later
subchannel 0's ``STATUS``. Each port sends eight requests, writes and reads in
turn on different lines. Each noticed tag is called, and the PHY answers a
read call with an all-zero half-line, which is a codeword. Free lists,
credits, crossing pointers, landing places and the return path have thus all
been used once. An output is judged at every edge of its clock until 2 us:

=================================================================  ==================================================
Outputs                                                            Judged from
=================================================================  ==================================================
``mesh<p>_req_ready``, ``mesh<p>_rsp_valid``                       fifth ``fclk`` edge after ``fclk_rst_n`` rises
``ahb_hreadyout``, ``ahb_hresp``, ``scan_out``                     fifth ``fclk`` edge after ``fclk_rst_n`` rises
``mesh<p>_rsp_id``, ``_rsp_error``, ``_rsp_data``                  the same, at edges with ``rsp_valid`` = 1
``sch<s>_ntc_valid``, ``sch<s>_rd_permit``                         second ``dclk<c>`` edge after the channel's resets
``sch<s>_flush_req``, ``dfi<s>_wrdata_en``                         second ``dclk<c>`` edge after the channel's resets
``sch<s>_ntc_tag``, ``_write``, ``_addr``, ``_sector``, ``_bank``  the same, at edges with ``ntc_valid`` = 1
``dfi<s>_wrdata``                                                  the same, at edges with ``wrdata_en`` = 1
=================================================================  ==================================================

A run passes when no judged output is unknown or floating, all eight reads
have answered with zero data and no error, all sixteen write words have
appeared, and at least one control output was unknown just before the reset.
The last condition shows that the run did start unknown. The run ends with
``RESET-X PASS`` or ``RESET-X FAIL`` and exits non-zero on failure.
``reset-x-case`` replaces ``rtl/mcdp_top_mesh_port.sv`` by
``tests/reset_x/faults/mcdp_top_mesh_port.sv``, in which the queue pointers
and count have no reset, and passes only when that run fails and names
``mesh0_req_ready``.


The targets were run on the working tree's RTL with
``make -f Makefile -f tests/reset_x/reset_x.mk BUILD=... reset-x reset-x-case``.
Each simulation takes under a second.

============  ========  ======================================================================
Run           Result    Notes
============  ========  ======================================================================
block         PASS      10 of 36 control outputs unknown before the reset, none after;
                        2,980 ``fclk`` and 11,124 subchannel edges judged, 16 notices,
                        16 write words, 8 responses with zero data
all           PASS      The same, 11,116 subchannel edges judged
case          FAIL      As expected: ``mesh0_req_ready`` and ``mesh1_req_ready`` unknown from
                        26.97 ns, and the merge queues' own checks report overflows
============  ========  ======================================================================

Reset release timing
====================

A second short testbench, ``tests/reset_timing/reset_timing_tb.sv``, measures
the release figures that the interface gives under Minimum lengths and
release, which ``mcdp_tb`` does not time, and checks the regional clock gates
against Clock gates in the same chapter. It runs the top with idle ports and
schedulers that acknowledge each flush at once. The target ``reset-timing``
(``tests/reset_timing/reset_timing.mk``) runs it in the four-state simulator
and writes its log to ``$(BUILD)/reset_timing``. The sign-off command also
runs it as an extra bench of the top (``[[extra_bench]]`` in
``signoff/mcdp.toml``, run ``+phases=16``), so its checks count in the
coverage and mutants checks. The sign-off's bench check runs only
``mcdp_tb``.

The mutants check simulates a flattened top in which only the kit's gating
cells and the register files keep their instance names. The bench therefore
reads the twelve gate enables through a module bound to the gating cell,
which tells the gates apart by the ``group_gate`` or ``subch_gate`` index in
its path, and observes everything else at the ports and through AHB-Lite. It
brings no model of the cell: the make target adds
``tests/reset_x/clock_gate_cell.sv``, and the sign-off uses the kit's.

Each reset starts at one of 16 offsets past an ``fclk`` edge, and the
``dclk`` phases drift from trial to trial. The trials are:

- block resets, 32 at 2.86 ns and 32 at 0.3 ns, each followed by a ``CTRL``
  read at the second to fifth edge after the release,
- 16 rounds with both ports disabled (``CTRL`` = 0x0000FF00): the group gates
  close, a channel reset of 4.29 ns opens every gate until the force ends,
  and a block reset of 2.86 ns then meets all twelve gates closed,
- channel resets, 64 at 4.29 ns on idle partitions whose gates have closed,
  64 at 4.29 ns while the gates are still open, and 16 each at 0.3 ns and
  40 ns. After each the bench reads ``ERR.cleanup_done`` and clears it.

The run fails when:

- ``req_ready`` returns later than the stated worst case of its reset, falls
  after edge 11 of a channel reset, or does not return exactly 18 edges after
  it fell (at least 18 after a 40 ns reset), which is the cleanup 19 edges
  after the report,
- a ``CTRL`` read with its address phase at the second edge or earlier is
  taken, or one at the third edge or later is dropped,
- ``ERR`` lacks the cleanup bits,
- a gate enable is not 1 just after ``fclk_rst_n`` falls or at an edge of the
  block reset, also where the gates were closed,
- a partition gate enable is not 1 at every edge from edge 4 of a channel
  reset (from its assertion where the gates were open) or from a block
  reset's release up to 38 edges after ``req_ready`` rises, or not 0 from edge
  39 on for 24 edges,
- a group gate closes while a port is enabled, does not close exactly 6 edges
  after the write that disables both ports, or opens again while idle,
- with both ports disabled, a channel reset leaves an enable at 0 from its
  edge 4 until the force ends, the four group gates do not close together
  within 20.4 ns and one cycle after the release, or the partition gates do
  not close exactly 31 edges after them.

It ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints each figure's range
over its trials. ``reset-timing-case`` replaces ``rtl/mcdp_top_gate_ctrl.sv``
by ``tests/reset_timing/faults/mcdp_top_gate_ctrl.sv``, in which partition 5
ignores bit 1 of its tail, and passes only when that run fails with the
partition 5 enable at 0 inside the tail.

At commit b9198bb the run passes in 2.0 to 3.0 s on two cores, and in 1.5 s
in Verilator (built by hand with the behavioural gating cell). Its case fails
with 193 failed checks. The gate figures, the same in every trial:

===================================================  ==========================
Figure                                               Value
===================================================  ==========================
Partition gates closed after ``req_ready`` rises     39 edges (block and
                                                     channel resets)
Group gates closed after the write disabling both    6 edges
ports
Every gate open after a channel reset, all closed    edge 3
before
Group gates closed after that reset's release        18.40 to 19.02 ns
Partition gates closed after the group gates         31 edges
``req_ready`` back after it fell                     18 edges, 68 to 70 after
                                                     40 ns
===================================================  ==========================

The longer trials shift the ``dclk`` phases, so some release figures span a
little more than those of commit bcfc6d9 in the interface's Measured column,
for example ``req_ready`` 12.67 to 13.96 ns after a minimum block reset
against 13.00 to 13.96 ns. All stay within the stated worst cases. Copies of
the RTL with a settle count of 17, with bit 2 of the force tail ignored, with
bit 2 of partition 3's tail ignored, and with group gate 1's synchronizer
term inverted failed the run with 144, 16, 193 and 65 failed checks.

At commit bcfc6d9 the earlier bench, which read the reset logic's internal
signals, gave these results beyond the Measured column:

- A block reset of 0.3 ns resets the block, with ``req_ready`` back 13.69 to
  15.10 ns after the release against 13.00 to 13.96 ns at 2.86 ns.
- A channel reset of 0.3 ns completes, with ``req_ready`` back 17.36 to
  17.98 ns after the assertion, set by the cleanup.
- With the partition gates still open the partitions report 3 to 5 ``fclk``
  edges after the assertion instead of 6.
