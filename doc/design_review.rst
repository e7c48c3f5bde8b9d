=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it,
each looking for one kind of failure: ordinary operation, limits and errors,
and the budgets. Every fault below was shown with a concrete case, accepted,
and fixed in the plan or the specification. A second review of the changed
architecture gave R2-1 to R2-5. The rows from M-1 on are faults that the
protocol models found (Banksia-MCDP plan, Protocol models). After the first
full pass through layout and sign-off, the plan was reviewed again, which
gave DR-14 to DR-22.

In the last column a testbench run is named as ``+test=NAME`` and a model run
by its name in ``make model``. "Planned" means that the run, or the directed
case in it, is not written yet. "Open" means that the check belongs to a
layout run that has not been made on the revised plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 38 30 18

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - With the bench holding each request for 110 ns, the credit loop and the
       block's own latency came on top. A credit round trip of about 124 ns
       gave 92% of peak at 40 entries, and 79% if a read was held until its
       data returned.
     - Loaded latency is a tracker entry's lifetime from allocation to
       release, with the release points stated. Credits cover the tracker and
       the request crossing. The bench holds each entry for 110 ns.
     - ``+test=workload`` (``rate_pct`` and measured latency)
   * - DR-2
     - high
     - A reorder bank writes one line per ``fclk``, while eight partitions can
       return 1.87. Port 0's 128 reads called at once on all subchannels left
       about 7.4 lines per partition with nowhere to go.
     - A write arbiter per reorder bank back-pressures the read buses, each
       partition buffers its return lines, and a port has at most 16 reads
       outstanding at a subchannel. The buffer was later resized (R2-1).
     - ``+test=return``
   * - DR-3
     - medium
     - Both ports accepting a request for one subchannel in the same cycle
       moved the crossing's Gray pointer by two, so the ``dclk`` side could see
       a false full and pop stale entries.
     - A merge queue per subchannel takes one request from each port per
       cycle, port 0 first, and feeds the crossing one per cycle. The order of
       a same-cycle write and read to one line is port 0 first.
     - ``+test=collide``, ``+test=burst``
   * - DR-4
     - medium
     - With one arbiter per write bank, a subchannel's lines from both banks,
       called 2 dclk apart, could be granted in the same cycle onto one bus.
     - One write bus per half of the row and one arbiter that grants at most
       one line per bank and per bus each cycle, oldest call first. The
       window counts 8 cycles of wait.
     - ``+test=arbiter`` (both banks at the spacing limit on every subchannel
       in varied phases, deadline assertion)
   * - DR-5
     - medium
     - A mesh port stage behind a gate that closes when idle either lost the
       first request after idle or delayed it, giving 64 lines in 65 cycles.
     - Each port stage sits behind its reorder group's gate, which stays open
       while the port is enabled.
     - ``+test=burst`` from idle, four-state reset simulation (planned)
   * - DR-6
     - high
     - A late write line was replaced by a line with one bad check symbol,
       which the decoder corrects, so a later read returned it as good data.
       The late line then landed in a FIFO and shifted every later write of
       the subchannel.
     - A late line is replaced by a poison pattern that no single-device
       correction reaches (see R2-5). Landing places are tagged by call, and a
       line that lands after its edge is dropped.
     - ``+test=late``
   * - DR-7
     - high
     - A reset of ``fclk`` alone cleared the request crossing's write pointer
       while the ``dclk`` side kept 30 live entries. A reset of one ``dclk``
       alone left the top holding slots for requests that no longer existed,
       which hung port 0.
     - ``fclk_rst_n`` resets the whole block. A channel reset clears its two
       partitions with each crossing reset as a unit, and the top returns
       credits, frees write slots and completes reorder slots with an error.
       Ports hold ready low until that is done. Minimum reset lengths cover
       both synchronizer paths.
     - ``+test=reset_f``, ``+test=reset_d``, ``mcdp_messages`` model
   * - DR-8
     - high
     - Synchronous resets behind gates that the controller closes at reset
       never saw a clock edge, so counters, free lists and pointers started
       unknown.
     - Every gate enable is forced on while a reset is asserted and for the
       depth of the reset pipeline after it.
     - ``make reset-x``, and ``make bench-x``, which runs ``+test=reset_f``
       and ``+test=reset_d`` in four states from unknown and from random
       contents (both pass). ``+test=reset_f`` and ``+test=reset_d`` also pass at gate
       level from random starts (runs/040).
   * - DR-9
     - high
     - Disabling a subchannel with 10 writes and 6 reads outstanding closed
       its gate. Its calls were never served and the reorder bank filled
       behind its IDs, hanging the port.
     - Disabling only stops new requests. The gate closes once nothing is
       outstanding and the crossings are empty, and status shows it.
     - ``+test=disable``
   * - DR-10
     - high
     - The spacing rule gives one subchannel a write per 4 dclk from one
       bank. Calls taken strictly in notice order wasted slots and gave about
       94.7%.
     - The scheduler and the bench's model of it take the next eligible
       request instead of waiting. A write-only stream on one port is limited
       to about 1.4 G lines/s, a stated limit of the design.
     - ``+test=workload``, ``+test=write_only``
   * - DR-11
     - high
     - The SRAMs block M1 to M4 across the north strip, leaving about 650
       tracks for about 1,500 wires per half. Unrepeated detours reached
       400 ps of slew, and the top's cell estimate left out about 25,000
       buffers and registers.
     - One write and one read bus per half, on M6, with register stages every
       two partitions and repeater columns in the channels. Sizes and outline
       are derived again from the first synthesis. The scheduler wiring moves
       to the south band if the first placement does not route.
     - First full-size placement with congestion map and bus slew (planned)
   * - DR-12
     - medium
     - Flops on the ungated root arrived about 380 ps before the gated flops,
       breaking the 60 ps skew limit of the top and the port register rule.
     - The ungated branch is delayed to between 530 and 580 ps, and the enable
       drivers are LVT.
     - Clock tree report per branch and gating check at the slow corner
       (planned)
   * - DR-13
     - medium
     - Every SRAM input needs 50 ps of hold, which would take about 10,000
       hold buffers at the top.
     - Write masks are tied high and the SRAM clock pins may be clocked up to
       40 ps early within the skew limit.
     - Hold repair count and skew after the first clock tree (planned)
   * - DR-14
     - high
     - The ungated branch (576 to 639 ps) against gated sinks up to 695 ps
       gave 118.5 ps of skew within the top, against 60 ps, and 42.7 ps of
       port register skew against the sign-off's 33.3 ps (runs/038). The
       early window of DR-12 caused both.
     - Every top sink is built to one target arrival. Placement closes the
       enable path (DR-19).
     - ``make check-clock-top`` on layout 4 of runs/039: skew within the
       top 59.6 ps at SS and 59.7 ps at FF, block-wide 60.3 ps (both modes);
       the gates spread 31.5 ps against 30 (miss). The sign-off's clocks
       check (port skew) has not judged this layout. Open.
   * - DR-15
     - high
     - The top needed a 100 um strip at 37.4% utilization (1.96:1) and still
       left 5,885 router violations at register file pins and partition north
       edges. Bus stages gathered in two columns, files faced each other's
       pins, and M6 and M7 could not reach the partitions' pins (runs/031,
       runs/038).
     - The floorplan is derived again from cut demand, pin access and halos,
       with the buses on M6 over the partitions and each stage over its
       pair, at 62% and 2.4:1. Die areas are goals in the limits.
     - Global route of each attempt (runs/039): nine floorplans; those at or
       near 62% and 2.4:1 ran 23 to 82% of the die short of tracks, and the
       100 um strip stays (1.99:1, 37.3%). The partitions' edge faults fell
       from 2,353 to 423; about 3,200 remain at the files' pins. Miss,
       listed.
   * - DR-16
     - medium
     - The limits added 2 mW to each file's Liberty power, so the drop counted
       about 8 mW per SRAM. The feed points covered only 760 x 300 um, and the
       north strip's cells dropped 4.46%.
     - No adder. Feed points cover the whole die. The 3% is shared as 2.5% at
       the top and 0.5% in a partition, which reads 0.32%.
     - The sign-off's ir check at both levels: partition 0.36% and 0.37%
       (whole run, runs/039); top on layout 4 as split in runs/039. Open.
   * - DR-17
     - medium
     - ``fclk_rst_n`` reached the gate enables and the partitions' reset pins
       through a combinational term, which the crossings check refuses. A
       chain of flip-flops alone then failed from a random start with the
       reset low (runs/035).
     - Raw resets reach only synchronizers of two flip-flops, each gate has
       one of its own, and the checks judge the reset state from the edges
       that the interface gives (Resets, Reset state). The random start had
       failed because the synchronizers clear at their first edge there, one
       edge after the checks began to judge (runs/040).
     - ``+test=reset_f`` and ``+test=reset_d``: from random contents with each
       reset at its minimum length (block alone, and all five together), in
       mid-traffic, and 62 resets each across every cycle of the request,
       call, landing and return crossings with an access in the first cycle
       after each. ``make bench-x`` runs both in four states. All pass on the
       RTL of the freeze, on the revised reset RTL (commit f812c7d) and on
       that RTL with 72 credits (commit 8149f3e), and at gate level from
       random starts (runs/040). The sign-off's crossings check passed at
       the partition (whole run) and at the top (``--only crossings``, no
       reset item left) on the layouts of commit f9a1bca (runs/039).
   * - DR-18
     - high
     - Eight partitions of 98 um and seven 3 um channels need 805 um, more
       than the 797 um die, and 98 x 289 um is over the 28,300 um2 goal.
     - The partition keeps about its 96.5 um width and becomes about 293 um
       tall. The die is about 795 x 334 um, with a strip of about 36 um.
     - The partition is 96.336 x 293.76 um (28,299.7 um2) and its whole run
       passes the goals check (runs/039). The top's outline misses (DR-15).
   * - DR-19
     - high
     - With the controller at the centre, the end gates lie about 350 to
       420 um away, too far for the enable path's 280 ps once the launch
       moves to the balanced arrival.
     - The last enable registers are placed in two halves near x = 200 and
       x = 600 um, on the balanced ungated branch.
     - The enable path in the trunk plan: in the flow's extracted timing at
       SS on layout 4, +9.5 to +79.4 ps at eleven gates and -18.6 ps at RB0's.
       The sign-off's slack check has not judged this layout. Open.
   * - DR-20
     - medium
     - SRAM clock pins up to 40 ps early and gates up to 30 ps apart give
       70 ps of skew within the top, against 60 ps.
     - One target arrival for every top sink. The SRAM lead is capped by the
       skew that the gates' spread leaves, and delay on the SRAM inputs meets
       the rest of their hold.
     - ``make check-clock-top`` at SS and FF on layout 4: top skew 59.6 and
       59.7 ps with the SRAM clock pins on the group gates' trees; TT is not
       measured by the script. Open.
   * - DR-21
     - high
     - At 95% a tracker holds about 37 of its 40 entries and is full about a
       third of the time, and a port meets its read cap at a subchannel about
       as often. Each such stall stops that port's requests to all eight
       subchannels, more than the 11% of stalled cycles that 95% allows.
     - Measured first (runs/041): the ports stalled on credits in 7% and 19%
       of their cycles and never on the read cap or a merge queue. The top
       now hands out 72 credits per subchannel, and the request crossing
       has a place for each. A deeper tracker and a port queue that lets
       requests pass were tried and not kept.
     - ``+test=workload``: ``rate_pct`` 93.8 against 95 (was 84.9), with the
       reorder slots now the limit (miss). Stalls by cause with
       ``make bench-rates``. The crossing's assertion judges every write.
   * - DR-22
     - medium
     - A read-only stream at DFI peak needs about 175 reorder slots per port
       for 125 ns, so 128 slots hold it near 73% of peak. A single queue per
       read bus into two reorder banks also loses lines to conflicts.
     - A stated limit of the design, measured by the bench. The queues per
       bank were not built: in the workload run a read bus was refused for
       the far bank's write edge in about 10% of the cycles, which delays one
       line in six by a cycle, under a nanosecond of a read's 139 ns
       (runs/041).
     - The read-only phase of ``+test=write_only`` (``FIGURE read_only_pct``):
       68.9% of DFI peak against the stated 73%, on both RTLs, with the figure
       in the plan (Throughput).
   * - R2-1
     - high
     - Each port has 16 reads at each subchannel. Port 0's are called first,
       then port 1's at full DFI rate. RB0 takes one line per ``fclk``, so each
       partition sends one line per 5.33 ns while receiving one per 2.86 ns,
       and the 8-line return buffer overflowed. Counting the overflow lost
       lines.
     - A 16-line return buffer and ``sch_rd_permit``. The scheduler makes a
       read call only while the permit is 1, and the permit falls early
       enough for the calls already on their way.
     - ``+test=return``, ``mcdp_tracker`` model
   * - R2-2
     - high
     - After ``fclk_rst_n`` alone the scheduler kept its old tags, so a call of
       an old tag drove a newer request's data to the old line's address.
     - A flush handshake per subchannel (``sch_flush_req``,
       ``sch_flush_ack``) after every reset that reaches the subchannel.
     - ``+test=reset_f`` (old tags called during the flush), ``+test=reset_d``,
       ``mcdp_messages`` model and its ``messages_noflush`` variant
   * - R2-3
     - high
     - No gate rule covered top logic that both ports share, so disabling one
       port could hang the other. AHB-Lite reads of an idle partition's
       counters hit a stopped clock.
     - Every shared top unit is assigned to a named gate whose enable covers
       all the traffic it carries, including the other port's. A partition's
       gate opens for an AHB-Lite access to it.
     - ``+test=disable``, ``+test=ahb``
   * - R2-4
     - medium
     - A request that hashes to a disabled subchannel had no defined outcome.
     - A read gets an error response in order with the other reads of its ID.
       A write is accepted, dropped and recorded in sticky status. Neither
       stalls the port.
     - ``+test=disable``, ``mcdp_messages`` model
   * - R2-5
     - high
     - Poison was the all-zero codeword with one symbol changed in devices 8
       and 9. With one device reading all zeros, the decoder could take the
       poisoned line for a single-device error and return good-looking data.
     - A fixed poison pattern with wrong symbols in at least three devices,
       checked to stay uncorrectable against every single device stuck at all
       zeros or all ones.
     - ``+test=ecc``, ``+test=late``, exhaustive poison check in the RS codec
       unit test
   * - M-1
     - high
     - Credits cover the tracker and the request crossing together, but the
       merge queue writes one request per ``fclk`` and the tracker allocates
       one per ``dclk``. About 15 back-to-back requests to one subchannel
       would fill the 8-entry crossing with credits left.
     - The partition reports a full request crossing, early enough for
       requests on their way, and the merge queue holds while it is set.
     - ``messages_crossing`` variant, ``+test=burst`` with ``HASH.fold`` = 0
   * - M-2
     - high
     - A second reset after ``flush_req`` fell but before ``flush_ack`` fell let
       the block take the old acknowledge, while a tag noticed in between
       stayed with the scheduler. Taking a new acknowledge only after seeing
       it at 0 deadlocks in the same case.
     - The block lowers ``flush_req`` on ``flush_ack`` at 1 and sends no notice
       until both are 0.
     - ``messages_ack_any`` and ``messages_ack_low`` variants, ``+test=reset_d``
       with a second reset in the handshake
   * - M-3
     - high
     - An entry allocated at the edge where a same-line entry is released got
       a wait bit for the freed tag. A younger write that reused the tag would
       wait on it in a cycle and deadlock the tracker.
     - Allocation leaves out entries released at the same edge.
     - ``tracker_release`` variant, ``+test=collide`` with a read allocated at
       a write's release edge
   * - M-4
     - high
     - With the permit's register stages, counting only the permit outputs of
       the last two edges let three read calls overflow the return buffer.
     - The partition counts each of its permit outputs of the last three
       edges as a call that may be on its way.
     - ``tracker_permit`` variant, ``+test=return`` with a call at every
       permitted edge
   * - V-1
     - high
     - A write call that breaks the spacing rule is refused when the
       partition's call crossing is full, while the interface (Spacing rule)
       says such a call is served and counted. A scheduler that follows the
       interface then waits for a line that never comes.
     - Each bank's queue in the call crossing reports its own room, where the
       tracker took one ready for both banks. A call that finds its bank's
       queue full is still served: it is poisoned on DFI, and its entry waits
       in the tracker until the queue has room, keeping its tag until then
       (runs/040).
     - ``+test=late +chopped_writes=24`` (passes, outside the run list of
       twelve), and a probe of the same phase with every write on one bank,
       which fills the queue (runs/040)
