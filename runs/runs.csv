run,date,commit,level,stage,wns_fclk_ps,wns_dclk_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
001,2026-12-24,8aae2cf,mcdp_subch,clock,21.3,101.4,0.0,,,,,,LVT clock buffers; fclk insertion 219 ps of 220 at placement
002,2026-12-24,8aae2cf,mcdp_subch,final,37.5,74.6,0.0,3.4,0,0,16346,100909,SLVT clock buffers; first route; hold margin 6 ps at global route left 3.4 ps extracted
003,2026-12-24,96871f5,mcdp_subch,final,37.1,69.9,0.0,7.2,0,0,16473,100351,port buffers after stitching; hold margin 10 ps at global route
004,2026-12-24,96871f5,mcdp_subch,signoff,-114.4,,-1341,1.7,0,0,16376,,first whole sign-off run; layout built before the port budgets moved to the plan's; netlist name clash in the scan enable tree
005,2026-12-24,96871f5,mcdp_subch,final,-179.0,110.7,-1356.7,9.3,0,0,17307,106638,scan enable tree renamed; port buffers kept; rd_grant budget 188.6 ps misses through the return buffer logic
010,2026-12-24,b970057,mcdp_subch,synth,,,,,,,14130,91895,tracker depth study: 78412 cells at 16 and 99673 at 48; depth stays 40 for the rate goal
011,2026-12-24,325bdfa,mcdp_subch,final,-43.0,111.6,-14376.7,3.6,,,17309,,every fclk port registered at the pin (inputs and outputs 496.6 ps); core 95.472 x 298.08 um; input hold delay and output registers away from their pins miss
012,2026-12-24,325bdfa,mcdp_subch,final,-20.8,88.7,-1301.4,8.9,,,17373,,fclk inputs 458 ps with their hold delay; LVT output port buffers; rd_data registers still up to 50 um from their pins
013,2026-12-24,325bdfa,mcdp_subch,final,5.5,178.2,0.0,9.3,3,0,17321,102320,port-to-register nets weighted 8 in placement; clock pin to rd_data pin 102 ps after insertion; 60.9% final and 59.5% placed
014,2026-12-24,325bdfa,mcdp_subch,signoff,5.1,,0.0,9.4,3,0,17208,102320,whole sign-off of run 013 at 6 cores: every check passes; FAIL only on the three pending rows that nothing failed under (removed); recorded in runs/signoff.csv
020,2026-12-24,26771b4,mcdp,place,-154.9,40.8,-40507,,20%,,,,41-row band under the register files; density 0.70; scan open (runs/020)
021,2026-12-24,26771b4,mcdp,place,-117.4,56.3,-3085,,18%,,,,120-row band; density 0.60; scan open (runs/020)
022,2026-12-24,26771b4,mcdp,place,-146.5,52.1,-5857,,14%,,,,200-row band; density 0.55; scan open (runs/020)
023,2026-12-24,dcf411e,mcdp,place,-103.9,47.2,-5176,,18%,,,138179,120-row band; density 0.60; twelve chains stitched (runs/020)
024,2026-12-24,ee723c4,mcdp,place,-49.0,176.9,-169,,15%,,,,120-row band; partition pair stages; rsp_ready pins over the banks (runs/020)
025,2026-12-24,ee723c4,mcdp,place,-53.6,189.5,-101,,14%,,,,160-row band; density 0.50; padding one site; 5095 gcell edges short (runs/020)
026,2026-12-24,ee723c4,mcdp,route,-174.1,,,,15%,1169915,,,run A of runs/021: 120-row band; three detailed rounds; extraction refused (RCX-0577)
027,2026-12-24,1b2cbc3,mcdp,clock,-113.3,116.1,-9900,0.0,,,,,run B of runs/021: 160-row band; clock stage; hold met with 11833 buffers
028,2026-12-24,1b2cbc3,mcdp,route,-448.8,-369.0,-871518,,1042 edges,,,,run B of runs/021: timing on global routes; repair inserted 475004 buffers; stopped
029,2026-12-24,c0f01c6,mcdp,clock,1.3,150.6,0.0,2.3,,,,,AHB-Lite inputs at pin registers; gate enables from fclk_rst_n; ungated branch at the mean (573.8-588.5 ps against 530-580)
030,2026-12-24,1b2cbc3,mcdp_subch,signoff,5.1,,0.0,9.4,0,0,17208,,SIGNOFF PASS; 26 checks passed; 67 min at 4 jobs
031,2026-12-24,c0f01c6,mcdp,route,-362.7,-302.5,-533651,,5770 edges,645983,,,runs/031: 160-row band; no repair on the global routes; router rests after 3 rounds
032,2026-12-24,c0f01c6,mcdp,route,-382.0,-313.3,-797844,,1459 edges,298933,,,runs/031: 160-row band with routability-driven placement; 6 rounds
033,2026-12-24,4982865,mcdp,final,-194.3,-201.1,-44567,-20.9,0 edges,5453,,,runs/031: 240-row band with routability-driven placement; extracted; violations at register file pins and partition edges
034,2026-12-24,4982865,mcdp,signoff,-185.2,,-30160,-32.4,,629,,,runs/034: first whole top sign-off; no verdict at landing (25 checks reported: 12 pass 9 fail 1 open 3 N/A); shift timing audit still running
035,2026-12-25,4d48bd0,mcdp,final,-156.9,-114.8,-61394.8,-7.2,,6372,,,runs/035 build 1: shared gate reset synchronizer; supply of 14dc987 (register file grids; M8 and M9 2 um at 6 um); sign-off ir 4.13% VDD 4.45% VSS
036,2026-12-25,48ddc65,mcdp,final,-155.4,-121.2,-60999.7,-7.8,,6445,,162461,runs/035 build 2: scan enable tree by bisection and kept from repair; sign-off crossings/slack/electrical/lvs read (setup -144.6 on the shared gate reset; 462 shorts)
037,2026-12-25,eb95d04,mcdp,final,-188.9,-112.1,-41643.4,-23.5,,6244,,,runs/035 build 3: per-gate reset synchronizers; port buffers kept; sign-off setup -170.1 hold FF -21.2; crossings left on the partitions' reset pins
038,2026-12-25,e3057cd,mcdp,final,-258.0,-204.9,,-20.1,,6200,,,runs/035 build 4: flop-only synchronizers for the partitions too; partition bench reset_f failed on it
039,2026-12-25,b942e49,mcdp,final,-86.1,-95.7,-3340.0,-36.2,,5386,,167209,runs/035 build 5: partitions' synchronizers as before; partition whole run failed gatesim on the gates' flop-only synchronizers
040,2026-12-25,0bcf1c1,mcdp,final,-180.4,-22.2,-60485.3,-22.3,,6005,,163128,runs/035 build 6: frozen RTL again with the flow of this state; layout of this state
041,2026-12-25,995b418,mcdp,final,-208.9,-201.2,-34902.4,-135.2,,5704,,168873,runs/035 build 7: frozen RTL with the flow of this state; layout of this state; gate arrival spread 153.9 ps and hold -142.1 ps at SS not yet read
042,2026-12-25,485c500,mcdp,final,-231.5,-291.5,-58564.5,-19.8,,5724,,169851,runs/036 build 8 before the hold ECO: default-width last trunk legs and clock nets on M6-M7; gate spread 19.2 ps at SS
043,2026-12-25,cdfbf68,mcdp,final,-232.8,-292.5,-58919.5,3.9,,4472,,171829,runs/036 build 8 after the hold ECO (1978 cells); hold met at SS and FF in the flow
044,2026-12-25,cdfbf68,mcdp_subch,signoff,5.1,,0,9.4,,0,17208,,runs/036: whole partition sign-off on the state of build 8; SIGNOFF PASS mcdp_subch (27 passed)
045,2026-12-25,65d348e,mcdp,final,-232.7,-292.5,-58690.7,3.9,,4513,,173355,runs/036 build 9: ECO stage rerun with the scan enable slew repair on extracted wires; layout of the state of runs/036
046,2026-12-25,acb6b16,mcdp,final,-72.1,130.8,-7087.8,3.0,,5533,,173677,runs/037 build 10: setup repaired on the global routes (then a full global route); dclk met
047,2026-12-25,032eb17,mcdp,final,-51.8,132.0,-5828.1,2.9,,5482,,,runs/037 build 12: build 10's route; ECO setup repair by threshold voltage before the hold padding
048,2026-12-25,b2c1fc1,mcdp,final,-29.1,80.0,-870.4,-5.7,,5823,,173712,runs/037 build 13: trees below the gates at 80 ps of slew; hold padding stopped at its cap; layout of this state
049,2026-12-26,a2078cf,mcdp,final,-29.3,79.0,-892.1,-5.6,,5823,,,runs/038 build 15: decap cells fill first (356,520 fill cells); layout of the whole sign-off run of both levels
050,2026-12-26,8004721,mcdp,final,-29.3,78.6,-886.5,3.2,,5984,,,runs/038 build 16: endpoints left by the hold padding's cap padded at their pins
051,2026-12-26,c828e4c,mcdp,final,-21.1,-24.9,-197.6,4.9,,5694,,168502,runs/038 build 17: regional gates moved to the middle of their sinks' box; layout of this state
052,2026-12-26,4153b35,mcdp,final,-21.1,-25.6,-194.0,4.9,,5885,,,runs/038 build 19: the pin over the slew limit gets a buffer halfway in the ECO stage; layout of this state
053,2026-12-26,9592136,mcdp,bench,,,,,,,,,runs/041: workload with the throughput monitor on the frozen RTL: rate_pct 84.9; ports stalled on credits 217 and 561 of 3023 cycles and never on the read cap or a merge queue; trackers at 30.8 to 34.4 of 40 entries
054,2026-12-26,9592136,mcdp,synth,,,,,,,158088,83079,runs/041 trial not kept (patch over 9592136): port queue of 8 that lets requests pass; 83079 cells (92999 with 16) for rate_pct 90.5 (92.5) over six seeds; 94.4 with 72 credits
055,2026-12-26,02b37db,mcdp,synth,,,,,,,157536,78109,runs/041: 72 credits per subchannel; top 78109 cells against 77751; rate_pct 93.8 at seed 1 against 84.9; reorder slots now the limit
056,2026-12-26,02b37db,mcdp_subch,synth,,,,,,,13980,86367,runs/041: partition netlist unchanged by the credits (86367 cells and 13979.5 um2 before and after)
057,2026-12-26,2c0a461,mcdp,synth,,,,,,,157497,78139,runs/040: reset synchronizers drive the logic from their last flop alone and each regional gate has one of its own (+388 cells against 3eca07d)
058,2026-12-26,4bf279b,mcdp_subch,synth,,,,,,,14169,91596,runs/040: write calls served with a full call crossing (V-1), first form; dclk estimate -10.7 ps on the credit count, replaced
059,2026-12-26,9889505,mcdp_subch,synth,,,,,,,14119,87378,runs/040: V-1 with the deferred call chosen one edge ahead; +1011 cells and +1.0% area against 3eca07d, worst dclk endpoint +23.8 ps in the estimate
060,2026-12-26,f7aea05,mcdp,bench,,,,,,,,,runs/042: reset runs from random contents at minimum length and 62 resets across the crossings each; twelve runs pass on the frozen RTL and on the reset RTL; read_only_pct 68.9 against the stated 73
061,2026-12-26,821a30c,mcdp,mutants,,,,,,,,,runs/042: sign-off mutants on the reset RTL with 48 credits: 24 of 30 (control 18 of 20); new survivor 28 (write bank 0's gate held open outside reset); 1492 s on two cores
062,2026-12-26,4e13be9,mcdp,mutants,,,,,,,,,runs/042: sign-off mutants on the reset RTL with 72 credits: 23 of 30 (control 18 of 20); survivor 24 (credit compare) since caught by the burst run's credit count in a copy of the RTL; 1403 s on two cores
063,2026-12-26,8149f3e,mcdp,bench,,,,,,,,,runs/042: sign-off bench and coverage at both levels pass; coverage top 99.77/99.66 and partition 99.49/99.27 (lines/branches); 13.2 s of simulation for the twelve runs
064,2026-12-26,f9a1bca,mcdp_subch,final,5.6,152.7,0.0,9.2,0,0,,104252,runs/039: partition at 96.336 x 293.76 um with 1.2 um north M5 pins and a closed abstract; RTL with the fix of V-1; utilization 63.1%
065,2026-12-26,8b62b26,mcdp,placed,-380.2,,,,257108,,,,runs/039 attempt 1: 792.72 x 333.72 um with upright files in slots; 23% of the die short of tracks in global routing
066,2026-12-26,f21f591,mcdp,placed,-576.1,,,,303023,,,,runs/039 attempt 2: files turned in two rows; 25% of the die short
067,2026-12-26,d27dd18,mcdp,placed,-549.2,,,,365916,,,,runs/039 attempt 3: 792.72 x 353.16 um at 62% of the final area with stage regions and the closed abstract; 30% of the die short; M2 94.8% and M4 93.5% of their tracks
068,2026-12-26,0d5bddf,mcdp,placed,-25.3,,,,0,,,,runs/039: the 240-row strip of runs/031 with the partition changes of cbe1043 (792.72 x 398.52 um); no edge short of tracks
069,2026-12-26,f9a1bca,mcdp,final,-74.2,108.0,-620.3,2.2,,3679,,,runs/039 layout 4 (as layout 1 of 933c28c): one clock target for every top sink; fclk insertion 644.1 ps and skew 60.3 / 59.6 ps at SS; gate spread 31.5 ps
070,2026-12-26,203dab6,mcdp_subch,mutants,,,,,,,,,runs/043: sign-off mutants with the late run filling each bank's call queue: 26 of 30 (control 19 of 20) against 22; survivors 17 22 25 26 caught; 654 s on two cores
071,2026-12-27,77fa519,mcdp_subch,synth,,,,,,,14113,87064,runs/044: deferred write call pushed only at an edge without a write call; landing heads match only once granted; estimate fclk -54.4 ps (wr_tag to land_select) and dclk +13.5 ps (defer_pick to the credit count) against -56.4 and +23.8 at 598844c
072,2026-12-27,530a660,mcdp_subch,final,6.8,127.6,0.0,8.7,0,0,14657,103832,runs/046: crossing of 72 places, deferred calls and landing heads of runs/044; utilization 64.6% by the own script at the outline of runs/039
073,2026-12-27,2c3fa3b,mcdp,clock,-4573.7,,,,,,,,runs/046 layout B (not kept): every merge queue register in a region over its partition; request stage pushes into entries 300 um away
074,2026-12-27,2c3fa3b,mcdp,clock,-151.7,,-79295.1,,,,,,runs/046 layout C (not kept): only the merge queues' valid and count registers over their partitions; group gate 0's region at 697.8 ps sets the clock target
075,2026-12-27,29fdba6,mcdp,final,-104.3,107.6,-1767.7,1.6,,4093,,181025,runs/046 layout 6: the RTL of runs/044 to runs/046; clock target 652.0 ps from partition 7's region (588.9 ps on layout 4); utilization 40.4%
076,2026-12-27,ae458de,mcdp,clock,,,,,,,,,runs/046 layout D (not kept): registers of a partition's region moved into its column before the trees; partitions 6 and 7 at 690.5 and 683.2 ps before matching; target 690.5 ps
077,2026-12-27,590ce5f,mcdp,lvs,,,,,,,,,runs/046 layout 6: sign-off lvs alone: one open net (net236199) and 77 shorts, one joining VDD and VSS
078,2026-12-27,1b5823f,mcdp,routed,-130.2,,-12425.0,,,0,,,runs/047: layout 6's clock-stage DEF routed again with the new fakeregfile_128x64 abstract (route stage only); 3378 violations with the kit's abstract
079,2026-12-27,1b5823f,mcdp,routed,-346.3,,,,,181533,,,runs/047 trial A: new abstract from the floorplan; stopped at the router's second pass
080,2026-12-27,1b5823f,mcdp,final,-46.2,114.1,,-11.4,,0,,,runs/047 trial B: A and enable cones; hold at FF short on 31 AHB-Lite input registers
081,2026-12-27,1b5823f,mcdp,clock,-385.5,,-413940.1,,,,,,runs/047 trial C (not kept): B and soft blockages over the channels; a BUFx2 delay at the ungated root and the slew repair on its net
082,2026-12-27,1b5823f,mcdp,final,-48.8,67.5,,-24.8,,0,,,runs/047 trial D: B with the slew limit at the roots and a 2% hold cap (reached)
083,2026-12-27,1b5823f,mcdp,clock,-46.2,,-761.3,,,,,,runs/047 trial E: D and the AHB-Lite port registers; no delay cell met 50 ps at the ungated root; stopped in detailed routing
084,2026-12-27,3c098d1,mcdp,final,-62.0,49.8,-653.0,0.5,,0,,177835,runs/047 layout 7: trial E with 80 ps at the ungated root; utilization 38.7%; SLVT 25.2%
085,2026-12-27,83cded7,mcdp,final,-43.3,50.0,-666.6,2.4,,0,,,runs/047 layout 8: layout 7's routes through the ECO stage with setup repair by size and threshold voltage and hold padded 4 ps beyond zero
086,2026-12-27,e1892fb,mcdp,final,-0.4,82.0,-0.7,0.0,,0,,171479,runs/047 layout 9: soft blockages over the channels; clock target 605.3 ps; utilization 37.8%; SLVT 21.8%; sign-off slack check setup -1.3 ps over 5 endpoints and hold -3.4 ps over one
087,2026-12-27,032b16e,mcdp,final,0.5,82.2,0.0,3.0,,0,,172696,runs/048 layout 10: layout 9's routes through the ECO stage with 3 ps of setup margin in repair and padding and a 3% cap; sign-off slack check setup +0.4 ps and hold +0.1 ps; utilization 38.0%; SLVT 21.6%
088,2026-12-27,032b16e,mcdp,clock,-72.0,75.7,-20288.9,,,,,,runs/048 trial G: estimates by the kit's extraction rules from placement on; clock target 655.5 ps; the ungated branch unmatched at 533.2 ps; stopped before routing
089,2026-12-28,4669aaf,mcdp,final,0.2,82.2,0.0,1.3,,0,,172696,runs/049 layout 10 as before with the finish stage's constraints read again after extraction (same database); sign-off slack check of runs/048 setup +0.4 ps and hold +0.1 ps
090,2026-12-28,c9e0746,mcdp,final,-0.7,81.4,-0.7,5.6,,0,,173082,runs/049 trial A (not adopted): fclk trees balanced again on the routes in the ECO stage; fclk insertion 648.1 ps and top skew 46.3 ps at SS; sign-off slack check setup -6.1 ps over 20 AHB-Lite inputs
091,2026-12-28,,mcdp,final,-7.4,,-37.8,2.1,,,,,runs/049 trial B (not adopted): as A with the ungated branch's delay buffers kept (84e536c without its ungated leaf upsizing); insertion 650.6 ps; flow setup on AHB-Lite outputs; sign-off slack check setup -3.1 ps over 11 port inputs and hold -1.75 ps at FF
092,2026-12-28,84e536c,mcdp,final,-17.9,,-69.7,2.0,,,,,runs/049 trial C (not adopted): as B with four late ungated leaf buffers upsized; fclk insertion 648.5 ps and top skew 46.4 ps at SS; flow setup on AHB-Lite outputs; sign-off slack check setup -0.6 ps over 3 AHB-Lite inputs and hold -2.1 ps at FF on one
