042: bench reset runs, read-only stream and top mutants
=======================================================

The design review's revision (DR-7, DR-8, DR-17, DR-22) asked for reset runs
at the minimum lengths from a random start and in each cycle of a transfer
between the clocks, and for a read-only stream with its figure in the
specification. The top's mutants stood at 25 of 30 against the bar of 26.
This record covers the bench changes, their runs on three RTLs and two runs
of the sign-off's mutants check:

- the frozen RTL (commit 3eca07d),
- the revised reset RTL, in which the raw resets reach only flip-flop chains
  and each regional gate has a synchronizer of its own (commits f812c7d,
  2bf7dfe and 0e8ab62, with the interface's reset state table),
- the same with 72 credits per subchannel (merge of runs/041, commit
  02b37db).

The bench runs were started in the simulator of the sign-off (Verilator,
``--binary --timing``, seed 1) by hand while working, and through the
sign-off's bench and coverage checks at both levels on the final state.

Reset runs
----------

``reset_f`` and ``reset_d`` now start from random register contents with a
power-on reset at the minimum lengths (block reset alone in ``reset_f``, all
five inputs together in ``reset_d``), and each ends with 62 resets of minimum
length across the request, call, landing and return crossings, one request
at a time, with a read and a write offered in the first cycle after each
release (verification notes, Resets across the crossings). The lengths and
the first AHB-Lite edge are plusargs.

The random start at 2.86 ns failed at once on the frozen RTL:

.. code-block:: text

   MISMATCH at 3.329 ns: subchannel 7 edge 2: DFI write data with no write call due at this edge

The bench had counted its two settling edges only while the reset input was
low, and the block reset of 2.86 ns had ended before ``dclk3``'s second edge.
The edges are now counted from the fall and on past the release. On the
revised reset RTL the same starts failed at the edges that the interface's
new reset state table leaves open (scheduler ports from ``dclk`` edge 3,
``dfi_wrdata_en`` from edge 4):

.. code-block:: text

   MISMATCH at 2.973 ns: subchannel 5 edge 2: notice of tag 37 ( read line 1d9f3b264 sector 11 bank 1) matches no accepted request
   MISMATCH at 2.973 ns: subchannel 4: flush_req is 0 at edge 1 after the reset ended, before the release can reach it
   MISMATCH at 4.402 ns: subchannel 4 edge 3: DFI write data with no write call due at this edge

The bench now judges each output from the interface's edge, takes a notice
before it as one made during the reset, and checks ``req_ready`` low from
``fclk`` edge 12 of a channel reset instead of after 10 ns.

=======================================  ==============  ============  ==============
Bench, seed 1                            Frozen RTL      Reset RTL     Reset RTL,
                                                                       72 credits
=======================================  ==============  ============  ==============
Reset runs from random contents,         reset_f and     not run       not run
settling edges while the input is low    reset_d fail
                                         at 3.329 ns
Settling counted past the release        12 pass         reset_f 6,    not run
(commit 4822347)                                         reset_d 1
                                                         mismatches
Edges from the reset state table         12 pass         12 pass       disable fails
(commit f7aea05)
reset_f, reset_d at seeds 1 to 6 and     pass            pass          not run
all ones (commit f7aea05)
CTRL window and credit count             burst fails     not run       12 pass
(commit 8149f3e)                         (48 credits)
``make bench-x``                         pass            pass          pass
=======================================  ==============  ============  ==============

At commit 8149f3e the sign-off's bench check passes at the top (19 of 19
items) and in the partition (16 of 16, after the stale pending row of the
disable run was removed). The twelve runs take 13.2 s of simulation
together (11.7 s at commit 821a30c, 11.0 s before this record).
Coverage at the top is 99.77% of lines and 99.66% of branches, and in the
partition 99.49% and 99.27% (98.89% of branches in the verification notes):
the new phases reached the partition's reset branch that had stayed
uncovered (``mcdp_subch_reset``, the ``dclk`` side waiting with ``drst_n``
released). On the frozen RTL the final bench fails ``burst`` because that
RTL has 48 credits where the interface now gives 72.

``make bench-x`` runs both reset runs in the four-state simulator from
unknown contents and from random contents of the block (2 to 5 s each).
``make bench-x-case`` swaps in the mesh port without a pointer reset and
fails as it must (``a mesh or AHB control output is unknown after reset`` at
16.998 ns). Two probes on copies of the RTL, outside the repository: the
allocation without the credit restore at cleanup ended ``reset_d`` by its
watchdog ("no request moved for 3000 ns"); the partition register mirror
without its reset was not caught. By our reading a partition in reset or
cleanup reads 0 at the top, and its mirror is copied again before the
cleanup ends, so no port shows the fault.

Read-only stream
----------------

The run ``write_only`` now ends with both ports reading only under the timed
scheduler of the workload run. It prints ``FIGURE read_only_pct`` 68.9 with
48 credits (seeds 1 and 2; 69.1 at seed 3) and 68.9 with 72, against the
stated 73%. The plan (Throughput, Stated limits) gives the figure. The
write-only line of the same run prints the port share against the stated
93% (84.2).

Disable run with 72 credits
---------------------------

After the merge of runs/041, ``disable`` failed at seed 1 (pending row of
runs/041): a write accepted while the bench's ``CTRL`` write was on the bus
went on to subchannel 3, which the interface allows, while the bench had
taken the old enable until its write returned. A request to a subchannel
whose enable is changing may now be served or dropped from the write's start
until two cycles after its end. The run passes at seeds 1 to 5 and the
pending row is removed.

Top mutants
-----------

We ran the check twice, with nothing else of ours beside it:

=========  =====================================  ===========  ========  ===================
Run        RTL, bench                             Caught, all  Control   Time
=========  =====================================  ===========  ========  ===================
so-mut     reset RTL, 48 credits; bench 821a30c   24 of 30     18 of 20  1,492 s, two cores
so-mut2    reset RTL, 72 credits; bench 4e13be9   23 of 30     18 of 20  1,403 s, two cores
mut_top6   frozen RTL; bench a312053 (earlier)    25 of 30     18 of 20  929 s, four cores
=========  =====================================  ===========  ========  ===================

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   note: survivor 24 (all): rtl/mcdp_top_alloc.sv:86: u_alloc.credit[33] inverted in 'credit[s] > CREDIT_W'(pending)', in the logic of u_alloc.credit_one (Yosys's $gt, pin A, bit 5 of 7)
   note: survivor 28 (all): rtl/mcdp.sv:269: '!group_rst_n[g]' inverted, in the logic of g_group_gate[1].u_gate.enable

The revised reset RTL's new expression at the gates took mutant 28 of the
draw, in place of a write bank read data bit that the bench caught. With 72
credits the fill of ``burst`` (66 requests a subchannel) no longer used the
credits up, so mutant 24 survived. The fill now sends 98 requests with the
scheduler holding and 10 entries released, and checks that the ports take at
least the 82 that the credits allow and at most 90 with the four entries of
each port stage (interface, Requests; plan, Top level, Request path). The
RTL takes 86. A copy of the RTL with mutant 24 took 98 and failed ``burst``;
the check has not run again since, so 24 of 30 is expected and not shown by
it. Copies of the RTL with mutants 8, 18, 25 and 28, made by hand the same
way, pass all twelve runs.

The other survivors, and why no test that passes on the RTL catches them:

======  ==================================================  =====================================================
Number  Change                                              Reason
======  ==================================================  =====================================================
1       ``push_ready`` of subchannel 3's call crossing      The crossing fills only when the spacing rule is
        stuck at 1                                          broken, and there the RTL refuses the call where the
                                                            interface serves it (review finding V-1), so a run
                                                            that fills it fails without the mutant.
8       ``grant_qqq`` of the call arbiter without reset     Every reset holds ``frst_n`` low for at least two
                                                            edges of the arbiter's gate, which clear it through
                                                            ``grant_qq`` before any request.
18      Gate force drops for one cycle of its tail          Only the group gates can close, and only with both
                                                            ports disabled and no unit busy, when nothing behind
                                                            them has work.
20      Far-busy bit of port 0 never set by partition 3     Equivalent: partition 3's far bank is port 1's.
25      Partition 3's gate closes for one cycle at tail     The register copy lags by at most about 27 cycles, and
        count 4                                             30 open cycles remain. An AHB-Lite access opens the
                                                            gate by its need, which the mutant leaves alone.
28      Gate of write bank 0 opened by ``group_rst_n``      Outside reset the gate stays open, which changes no
        instead of its inverse                              output. In a reset it opens one edge later, through
                                                            the enable register, and still gives the bank at
                                                            least three reset edges at the minimum length.
======  ==================================================  =====================================================

Mutants 18 and 25 were worked through case by case (channel resets with both
ports disabled, AHB-Lite accesses during a gate's tail, a bad call on an idle
partition): each change either is covered by a need term of the same enable
or delays a synchronizer by one edge within the interface's figures. No test
for them was written. The pending row ``mcdp:mutants:all`` gives the new
count.

Unchecked
---------

- The sign-off's crossings check and gate-level simulation on the revised
  reset RTL, which need its netlists.
- The partition's mutants with this bench (the partition draw mutates
  ``dut.u_subch0`` of the same bench).
- A channel reset alone from a random start: the top's random contents need
  the block reset, so ``reset_d`` starts with all five together.
- ``req_ready`` low between the release of a minimum channel reset and the
  cleanup: the interface gives no lower bound for its return, so the bench
  checks it only while the reset is held.
