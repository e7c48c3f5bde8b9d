036: top trunk legs, hold ECO, equivalence hints and flat timing
================================================================

Build 7 of runs/035 (the layout of the freeze RTL) spread the twelve
regional gates' clock arrivals by 153.9 ps at SS, missed hold at SS by
142.1 ps, and CI's ``equivalence-top`` step failed on its netlist. This
record covers the causes, the fixes and builds 8 and 9, each built from
the one before at 8 threads: RTL of the freeze (commit c0f01c6), partition
of runs/030 (its views unchanged). Build 8 is the flow of commits 485c500
(trunk) and cdfbf68 (hold ECO); build 9 reruns only the ECO stage of commit
65d348e on build 8's routed top, and is the layout of this state.

Equivalence of the top (CI)
---------------------------

CI's ``equivalence-top`` step ended without an answer on build 7's netlist:
run here on the same netlist, eqcheck used its whole budget (966 s of the
search, exit 2, "no relation between the registers was found"). Its log
also said "ladder left out: no stage is read": each synthesis stage that
the script hands over as hints instances ``mcdp_subch`` without declaring
it, so the prover refused every stage. The script now appends the black
boxes' declarations (the ``ref.v.boxes`` file that the reference step
writes) to each stage copy (commit a3ff283). The same netlist was then
proved equal in 16.2 s, and build 8's final netlist in 17.4 s. The case
run (the inverter before ``mesh0_req_ready`` made a buffer) still ends in
"differs at mesh0_req_ready" (132.7 s on build 8).

Gate arrival spread (clock)
---------------------------

Read on build 7's final layout (timer with its extracted parasitics): the
clock path to gates 2 and 3 (``g_subch_gate[2]`` and ``[3]``) left
``fclk_trunk01`` at 338.6 ps and reached the gates' clock pins 119.8 and
141.8 ps later, at 409 and 474 ps of slew. The net ``fclk_trunk01_net``
(tap to gates 2 and 3, group gate 1 and the ungated branch; gates 2 and 3
stand 66 um from the tap) held 508 um of wire: down between partitions 2
and 3 to y = 248 um, west over partition 2 on M6, and up again on M7. The
global route already held the detour (gates 2 and 3 at 635.9 and 693.4 ps
on the clock stage's placement, the others 499.8 to 529.9 ps), with no
overflow reported. The gates stand on the partitions' north edges, where
the wide trunk wire (0.16 um, 0.072 um spacing, about five M6 tracks)
found no room.

Global routes of build 7's clock stage, gate arrivals at SS:

===============================================  =============  =========
Trial                                            Gates (ps)     Spread
===============================================  =============  =========
as built (build 7)                               499.8-693.4    193.6
trunk on M6-M7 only, routed first                365.7-440.1    74.4
no wide rule on any trunk net under 210 um       412.9-433.7    20.8
no wide rule on the last legs (tap to gates)     497.1-516.5    19.4
last legs without it, clock nets on M6-M7        351.2-379.0    27.8
===============================================  =============  =========

The first trial's ordering is a command of the layout tool's own and was
not kept. The last row is the change (commit 485c500): the last legs
keep the default rule, and ``set_routing_layers -clock M6-M7`` keeps the
clock nets that reach no register (the trunk, the trees' upper levels) on
M6 and M7 in the route stage; allowed down to M4, the trunk took
default-width M4 and M5 wire.

Build 8 (``make check-top``, final layout, SS func): gate spread 19.2 ps
(19.6 ps after the ECO below), gates at 333.7 to 352.9 ps. fclk insertion
756.8 ps (915.0 on build 7), skew 190.9 ps (340.8), ungated branch 566.1
to 628.7 ps, dclk insertion 445.3 ps, skew 45.5 ps. The insertion, the
skew and the ungated window still fail their limits (see below).

Hold ECO
--------

Build 8 before the ECO (finish stage's extracted timing): hold met at SS
(+7.0 ps), failed at FF on fclk by 19.8 ps (48 endpoints: register file
outputs to the ``mesh1_rsp_data`` ports, AHB-Lite read data into the
return arbiter, scheduler call tags) and on dclk1 by 10.0 ps (8). The new
stage ``flow/mcdp/eco.tcl`` (commit cdfbf68) runs between routing and
finish: it reads the routed top, extracts, reads the parasitics back (the
timer takes them only through a SPEF), pads the ends that miss hold,
legalizes the new cells alone, removes the wires of the nets whose pins
changed, and routes incrementally.

Two trials first: without the SPEF read back, the timer read hold on
estimates (-75.1 ps over 2,503 endpoints) and padded 6,547 cells, and with
a 5 ps margin the repair padded 271 ends with 11,731 cells and resized
1,443. Both were stopped before routing. The kept settings: no margin,
at most 1% of cells added, resizing within a cell's footprint, no setup
loss. Result on build 8: 56 ends padded with 1,978 cells (265 resized),
3,746 nets routed again, 52 s.

==========================  ================  ================
Figure (finish stage)       before ECO        after ECO
==========================  ================  ================
fclk setup, SS (ps)         -231.5            -232.8
fclk failing endpoints      1,932             1,946
fclk TNS, SS (ps)           -58,565           -58,920
dclk2 / dclk3 setup, SS     -81.2 / -291.5    -83.9 / -292.5
fclk hold, SS (ps)          +7.0              +18.6
fclk hold, FF (ps)          -19.8 (48)        +4.6
dclk1 hold, FF (ps)         -10.0 (8)         +6.6
worst dclk hold, FF (ps)    -10.0             +3.9 (dclk2)
Router violations           5,724             4,472
Cells                       169,851           171,829
Utilization, SLVT share     36.4%, 10.1%      36.6%, 9.9%
==========================  ================  ================

Scan enable slew (ECO, build 9)
-------------------------------

A sign-off run of chosen checks on build 8 (``--only slack,electrical,...``,
stopped once build 9 stood, with its SS func session read) found 75 pins
over the 0.32 ns slew limit at SS, up to 0.513 ns: scan enable pins of the
write bus, read bus and scheduler port registers, and three buffers of the
scan enable tree. The flow's timer on the same extracted layout read 18
such pins with ``scan_en`` held at 0 and 134 with the case lifted. The
placement and clock stages repair the tree on estimated wires.

The ECO stage now repairs the tree once more on the extracted wires before
the hold padding (commit 65d348e), with the case lifted and every other net
held. A first trial without holding the other nets buffered 12,095 nets
(11,099 long wires) and resized 9,036 cells, and was stopped. Held, the
repair found 119 slew violations and 659 long wires on the tree, added
1,511 buffers and resized 780 cells; with the hold padding the stage added
3,504 cells and routed 6,990 nets again. The result is build 9, the layout
of this state: the flow's timer reads one pin over the limit with the case
lifted (0.403 ns, behind a wire that the router led 40 um round), none with
it held; setup -232.7 ps (1,947 endpoints), hold +4.5 ps at FF and
+18.6 ps at SS, 4,513 router violations.

Top sign-off runs of chosen checks (build 9)
--------------------------------------------

Three runs of chosen checks, each with its own ``--out``, on build 9 (the
whole run of the top takes about 7 to 8 hours here, runs/034):

- ``--only crossings,equiv,structure,placement,macros,grid,rtl``: crossings
  open (``fclk_rst_n`` at the twelve gates' enables and the partitions'
  reset pins, as before); structure, equiv, rtl, placement, macros and grid
  pass.
- ``--only slack,electrical,clocks,constrained,sdc,exceptions,parasitics,corners``:
  parasitics and corners pass. Slack: setup at SS -258.9 ps over 1,504 of
  56,829 endpoints (-45.2 ns in all), worst ``u_subch7/sch_ntc_addr[14]``
  to ``u_sched_port7.ntc_addr[14]``; hold met at SS and TT in both modes
  (the four pending rows for them were removed); hold at FF -7.3 ps over
  126 endpoints in both modes, scan inputs of the read bus registers
  behind the write banks' register file outputs (``g_port[1].u_write_bank
  .g_sram[0].u_sram.rdata[5]`` to ``g_read_bus[1].u_read_bus.entry_data[30]``
  SI), which the flow's timer reads as met after the ECO (+4.5 ps), also
  with the case on ``scan_en`` lifted; the cause of the gap has not been
  read. Electrical: one pin over the slew limit at SS in both modes
  (``load_slew174002/A``, 0.356 ns), none at TT (the two TT rows were
  removed). Clocks, constrained, sdc and exceptions had not reported when
  the run was stopped after 93 minutes, to leave memory for a CI run:
  they wait for the timing audit at SS, which had run 50 minutes in func
  (about 2 h 40 min each in runs/034).
- ``--only routing,power,ir,lvs``: power passes; lvs open, 278 shorts
  (462 on build 2 of runs/035), at the router's violations; ir open at
  6.74% (VDD, 47.2 mV) and 6.47% (VSS) against 2.0%, worst at
  ``u_subch0`` (48.8, 153.4 um). Each partition counts 44.0 mW (from its
  own power run) and each register file 8.2 mW. Build 1 of runs/035 read
  4.13% and 4.45% on the same grid, worst in the top rows of the strip with
  the partitions' feed points under 0.8%. The voltage file of build 9 holds
  one node for each partition, at its centre on M1, which takes the
  partition's whole current; all eight read 652.8 to 654.0 mV (6.6 to
  6.7%), the worst points of the map. Why build 1's partitions read lower
  has not been read. Routing open (4 of 39 items pass, 76 minutes): rule
  markers of the router's violations, for example 545 end-of-line and 232
  corner spacing markers on M4 at the register files' pins and 201 V6
  cut spacing markers at the partitions' north edges.

Setup
-----

Build 8's setup misses at SS are those of the layouts before it, grouped by
start and end on the flow's extracted timing (1,964 failing endpoints read):
the mesh response ready inputs into the reorder banks' response registers
(551 endpoints, worst -80.8 ps), the write bus stages into partition 0
(294, -159.0 ps) and 1 to 7, the read bus into the reorder banks (260,
-88.2 ps), the AHB-Lite state register into ``cfg_wdata`` (54, worst path
of the top, -231.5 ps: ten buffers on the way to registers placed towards
the partitions), and partition 7's scheduler outputs to its scheduler
port registers at the west edge (dclk3, -291.5 ps: 1,240 ps of repeaters
over the strip after 594 ps inside the partition). The clock accounts for
part of each: the timer's 5% derates on about 700 ps of clock latency,
and the group trees' means after routing (709 to 734 ps, ungated branch
594 ps) against the single target that the clock stage matched them to
on estimated wires.

Flat timing
-----------

``scripts/flat_timing.tcl`` now runs in the layout tool's timer (commit
8de82fa): one corner and mode of the top took 110 s and 5.4 GB, against
1,772 s and 17.9 GB for OpenSTA's sta on build 6 of runs/035, with the same
annotation counts (2,110 unloaded nets in each partition instance, none
partly annotated). The case run (``u_subch3`` without parasitics) fails on
exactly that instance, as it should.

``make flat-timing`` on build 9:

==========  ================================================================
Session     Result
==========  ================================================================
SS func     fclk setup -232.7 ps (1,655 endpoints), dclk2 -82.1 ps (9),
            dclk3 -291.9 ps (10), reset path bound from ``fclk_rst_n`` to
            the gates' enables -115.7 ps (15); hold met
SS shift    met
FF func     fclk hold -5.5 ps (29 endpoints, ``mesh0_rsp_ready`` into the
            reorder bank's response registers); setup met
FF shift    as FF func
==========  ================================================================

Build 8 after its ECO read the same within 2.2 ps (FF hold -4.8 ps over 25
endpoints). The FF hold miss is a top path from an input port; its budget
counts from the mean clock arrival of all registers, which flat timing
takes over the partitions' registers too, and the top's own timing (with
the partitions' views) reads +4.5 ps on the same ends.

Own checks on build 9 (``make check-top``): utilization 36.7%, SLVT 10.0%,
173,355 cells; clock at SS fclk insertion 757.4 ps, skew 190.5 ps, gate
spread 19.8 ps, ungated branch 566.9 to 629.5 ps, dclk insertion 445.3 ps,
skew 45.5 ps; at FF insertion 490.8 ps, skew 129.7 ps, gate spread
18.1 ps. Equivalence of the final netlist to the RTL: proved (16.4 s); its
case caught. Flow gate: PASS, 15 pending.

Scan shift
----------

The top's scan shift check now simulates the top's final netlist (commit
7c8885e), with the hold cells of the ECO and every later repair on the
chains, instead of the placed one. On build 8, and again on build 9: all
twelve chains pass (8,293
to 32,644 flops, 256 bits each, 54 s, 3.2 GB); the case with chain 3's first
scan input tied to 0 fails on chain 3 with 147 mismatches.

Partition sign-off
------------------

``signoff run signoff/mcdp_subch.toml`` (whole run) on the partition of
build 8 (its layout that of runs/030, its RTL unchanged since, the top's RTL
and bench those of the freeze), in 48 minutes: **SIGNOFF PASS mcdp_subch**,
27 passed, not applicable frozen, macros, antenna, rebuilt, levels, goals,
faults. Figures: setup slack +5.1 ps, hold +9.4 ps, power 44.0 mW, 97,736
timed endpoints. gatesim passed 24 of 24, which the run on build 5 of
runs/035 (gate synchronizers without their combinational term) had failed.
Two earlier attempts of this run were ended by the kernel for memory when
other runs went beside it.

CI
--

``.ci/run`` from a clean clone of commit 0c81a3d with an empty HOME: 18 of
18 steps passed, 2,665 s in the steps (function checks of both levels
220 s and 535 s, partition to GDS 116 s, its measurements 684 s, top to
GDS 469 s, ``signoff --early`` 413 s, equivalence of the top 19 s and its
case 113 s). Its top's final netlist is byte for byte that of build 9, and
its finish stage read the same slack and router count. A first attempt
earlier in the session was ended by the kernel for memory beside other
runs; it had already shown the top's synthesis and the partition's clock
measurements killed, not failed.
