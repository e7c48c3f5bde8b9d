043: partition mutants after the reset scheme and V-1
=====================================================

The partition's whole sign-off run of this state caught 22 of 30 mutants
over all modules (bar 26) and 19 of 20 in control logic. The RTL changes of
runs/040 moved the draw onto the new logic, and five of the eight survivors
sit in the fix of V-1, where a write call that finds its bank's call queue
full waits in the tracker as deferred:

======  =========================================================  ==============================
Number  Change                                                     Logic
======  =========================================================  ==============================
8       ``free[2]`` stuck at 0 in the reservation's place chain    ``u_landing.reserve_has_place``
15      ``d_wait`` cleared whether or not the ``fclk`` side's      ``u_reset.d_wait``
        reset has been seen
17      Write release tag compare inverted                         ``u_tracker.write_release_held``
18      ``d_fclk_wait`` stuck at 0 in the clear of ``d_hold``      ``u_reset.d_hold``
21      Bit 0 of the entry number inverted in the extra release    ``u_tracker.extra_release_held``
        tag compare
22      ``port[34]`` stuck at 0 in the deferred call's bank        ``u_tracker.defer_bank``
25      ``port[i] && defer_pick[i]`` stuck at 0                    ``u_tracker.defer_bank``
26      Release of a deferred entry never held                     ``u_tracker.release_held``
======  =========================================================  ==============================

Cause
-----

No listed run fills a call queue. The chopped phase of ``late`` calls the two
banks in turn and keeps to seven writes a bank, and the run that does fill a
queue (``+test=late +chopped_writes=24``) is outside the list. A probe of the
tracker in a copy of the RTL counted no deferred call in ``late``,
``late +chopped_writes=24``, ``arbiter``, ``write_only`` or ``workload``.
A deferred call that goes to the wrong queue, or a release that is counted
wrongly, also shows only in the credits, the tracker's entries or the top's
write slots, none of which the bench counted after such a phase.

Bench change
------------

``late`` gains a phase between the chopped writes and the overlapping writes
(commit 203dab6). For each subchannel, four rounds:

- 40 chopped writes of one bank are sent with the scheduler holding, one per
  tracker entry, and called on every edge once noticed,
- 36 more writes of that bank follow into the entries as they free,
- each bank is called oldest first in one round and newest first in the
  next, which spreads the deferred calls over the tags.

The partition's ``STATUS`` must then show no entry in use within 1 us, and
with the scheduler holding the ports must take 72 to 80 requests of the
subchannel (72 credits and the four entries of each port stage). After all
eight subchannels both ports are disabled and must show ``port_drained``
within 2 us, which needs every write slot freed by its own bank. The
watchdog of ``late`` goes from 12 to 25 us, since the run now ends at 18 us.

The probe on the new bench, subchannel 0 (after each tag, 1 for a call
deferred on bank 0, 2 on bank 1, 3 on both):

.. code-block:: text

   PROBE deferred bank0 60 bank1 60, held pushed 119, extra releases with a deferral 0,
     write releases with a deferral 304, tags: 0:3 1:3 2:3 3:3 4:3 5:3 7:3 8:3 ... 13:3 14:1 15:3 ... 39:3
   PROBE landing: reserve with place 2 alone free 16, with none free 28

Every tag but 6 is deferred on bank 0 and every tag but 6 and 14 on bank 1,
and 119 of the 120 deferred calls have their release held until the push.

Copies of the RTL
-----------------

Each mutation was made by hand in one copy of the RTL in the build folder,
switched by a plusarg and acting in ``u_subch0`` alone, and run in ``late``
on the bench of commit 203dab6. The entry of each tracker mutant was read
from the check's mutated netlist (``mutants/mutated.v``): the write release
compare of entry 39 (17), the bank of entry 34 (22) and of entry 26 (25), the
held release of entry 25 (26), and the extra release compare of entry 2,
which matches tag 3 instead (21). The copy without a mutation on passes.

=========================  =================================================================
Copy                       ``late``
=========================  =================================================================
no mutation                BENCH PASS
17, entry 39               ``deferred writes: requests still not noticed after 2000 ns``
                           at 5405 ns (credits lost while the entry waits)
22, entry 34               ``STATUS 00010000: both ports drained after deferred write calls
                           not shown within 2000 ns`` at 17930 ns
25, entry 26               the same as 22
26, entry 25               ``deferred writes: requests still not noticed after 2000 ns``
                           at 5195 ns (the entry is never freed)
21, entry 2                BENCH PASS
8, 15, 18                  BENCH PASS
17, 26 at entry 6;         BENCH PASS (entries that the phase never defers)
25 at entry 14
=========================  =================================================================

The sign-off's own runs of mutants 17, 22, 25 and 26 failed ``late`` with
the same first lines.

Survivors not killed
--------------------

======  ===================================================================================
Number  Reason
======  ===================================================================================
8       Not killed. The mutant poisons a line whose call finds place 2 as the only free
        landing place. The probe found that state 16 times in ``late`` and never in
        ``arbiter``, ``write_only`` or ``workload``. ``late`` reaches it only in phases
        that break the spacing rule, where the interface lets the line be late, so the
        bench cannot fail the poison there. At the spacing limit on both banks
        (``arbiter``) at least two places are free at every reservation, and we did
        not find a stream that keeps the rule and leaves place 2 alone.
15      Not killed. The ``dclk`` side leaves its wait one edge after ``drst_n`` rises
        instead of after it has seen the ``fclk`` side in reset. By our reading, at a
        channel reset of minimum length the ``fclk`` side is in reset some edges before
        that, also behind a closed gate, so the change only releases the partition up
        to two ``dclk`` edges earlier. The interface bounds the release from above
        only, and the bench checks nothing earlier.
18      Equivalent at the top's ports. ``d_hold`` leaves 0 only after ``d_wait`` has
        cleared, and the ``fclk`` side's wait can rise again only on a fall of
        ``frst_n``. The block synchronizer that drives ``frst_n`` and the channel
        synchronizers that drive ``drst_n`` are both cleared by ``fclk_rst_n``
        (interface, Resets), so ``drst_n`` is low at that moment too and clears
        ``d_hold`` as it does without the mutant.
21      Not killed. It needs a write cut short by a DFI overlap, whose extra release is
        the only input of that compare, while the neighbouring entry waits as deferred.
        The bench makes one overlapping pair a subchannel, in a phase without
        deferred calls.
======  ===================================================================================

Sign-off runs
-------------

All three checks ran on commit 203dab6, one at a time, from the worktree's
build folder.

=====================  =====================================  ==================================================
Run                    Check                                  Result
=====================  =====================================  ==================================================
``so-subch``           partition bench and coverage           PASS: 16 of 16; lines 99.52%, branches 99.32%;
                                                              15.24 s of simulation for the twelve runs
                                                              (``late`` 2.27 s)
``so-top-bench``       top bench                              PASS: 19 of 19
``so-mut``             partition mutants, two cores, 654 s    PASS: 26 of 30 (bar 26), control 19 of 20
=====================  =====================================  ==================================================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 654 s
         note: survivor 8 (all): rtl/mcdp_subch_landing.sv:93: u_landing.free[2] stuck at 0 ...
         note: survivor 15 (all): rtl/mcdp_subch_reset.sv:50: the value after 'if (d_fclk_reset) begin' ...
         note: survivor 18 (all): rtl/mcdp_subch_reset.sv:50: u_reset.d_fclk_wait stuck at 0 ...
         note: survivor 21 (all): rtl/mcdp_subch_tracker.sv:105: bit 0 of a constant inverted ...
         note: survivor 99 (control): rtl/mcdp_subch_call_cdc.sv:213: u_call_cdc.land_head_set[0] ...

==================================  ============  =============
Partition mutants                   Before        After
==================================  ============  =============
All (bar 26 of 30)                  22 of 30      26 of 30
Control (bar 14 of 20)              19 of 20      19 of 20
Twelve runs, simulation             13.2 s        15.24 s
                                    (runs/042)
==================================  ============  =============

The figure of 26 meets the bar with no margin. The control survivor 99 (bank
0's landing head reloaded while set) is the one of the earlier draw, which
by our reading reloads the same entry.

Unchecked
---------

- Survivor 21 and a test for survivor 8.
- Entry 6 is never deferred in the new phase, and entry 14 never on bank 1,
  so the same changes drawn on those entries would survive.
- The count allows 72 to 80 requests, so a loss or gain of a few credits
  can stay within it. The mutants above lose far more.
- The bench's runs in the four-state simulator and at gate level were not
  repeated with the new phase.
