run,change,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
00,synthesis at 32/48/64 endpoint entries: 31724/33676/35802 cells; 32 chosen,synth,,,,,,
01,placement as handed over (40979 cells),place,,,,6869,,2317144
02,synthesis at 32 endpoint entries (34443 cells),place,,,,745,,
03,spine 200 um; clock trees and repair,groute,0.00,0.00,-0.42,208,,2261413
04,channels 120 um; Metal3 adjustment 0.15,groute,0.00,0.00,-0.62,22,,
05,Metal2 0.25 and Metal3 to Metal5 0.1,route,0.00,0.00,,3,0,
06,ECO on extracted wires in both modes,eco,-6.31,,,3,0,
07,non-default rules on the clock trees,eco,-2.95,-17.06,,7,0,
08,four delay cells at each scan input; link select buffers within fanout 8,eco,-1.17,-6.51,,5,0,
09,five delay cells; ECO hold margins 0.05 and 0.02,eco,-0.49,-1.08,-0.09,30,0,
10,spine 240 um; Metal2 0.2; metal fill; first full sign-off,signoff,-0.386,-0.804,0.076,5,37,2246244
11,ports on Metal5; shift exceptions; metal fill squares; second full sign-off,signoff,-0.615,-1.418,0.076,5,,
12,four long and one short delay cell; ECO shift margin 0.02,slack,-0.220,-0.339,0.063,5,0,
13,chain bands counted from the first,slack,0.081,0.000,-0.031,5,0,
14,ECO shift margin 0.06,slack,-1.132,-5.770,0.082,5,0,
15,second short delay cell within 600 um of the pad,slack,0.104,0.000,0.055,6,0,2231232
16,flow rebuilt on a new machine; third full sign-off,signoff,0.104,0.000,0.055,6,16,2231232
17,decap cells in the rows; metal fill around the core; denser metal and front-end fill; fourth full sign-off,signoff,0.107,0.000,0.055,6,0,2231248
18,device engine fixes and endpoint table gate (57 more cells); fifth full sign-off,signoff,-0.061,-0.061,-0.059,,0,
19,ECO: port nets out of its SPEF; link capture branch at the clock gate; buffer at each core scan input pad,slack,0.017,0.000,-0.029,,,
20,ECO: scan input lines trimmed from measured slacks; hold target 0.13 and setup margin 0.10 on its extraction,slack,0.017,0.000,-0.014,,,
21,ECO: setup margin 0.06 plus 0.05 per mm from pad to first flop; setup cost measured across each change,slack,0.017,0.000,0.012,,,
22,layout of run 21 rebuilt from the committed flow (same DEF); placement grid and antenna on it,signoff-partial,0.017,0.000,0.012,,,
23,clock root region for the ungated core clock's registers; power over the workload windows (idle 22.7% and partial 43.0% of full load),power,,,,,,
24,clock gates on the counters pointers and link half words that ran at idle (idle 18.5% and partial 40.3%),power,,,,,,
25,link send registers and settle counter gated; delay chains removed in the clock root region (idle 14.9% and partial 37.6%; full-load trees 0.95 mW above run 24),power,,,,,,
26,interrupt status event queue strap and heartbeat counters gated; chain removal found no chain below inverters (idle 17.3% and partial 39.4%),power,,,,,,
27,chain removal descends through inverters (idle 16.3% and partial 38.6%),power,,,,,,
28,integration: scan inputs gated at their pads; ECO timed as sign-off; board edges in the constraints; reset synchronizer exceptions by source clock (idle 16.2% and partial 38.5%),signoff-partial,0.233,0.000,0.056,,,
29,make signoff in a clean checkout of 65c95a9 (1:51:13): 28 checks pass and record fails on run 18's recorded figures; own checks: check-bist and power-workloads (idle 16.2%) fail,signoff,0.233,0.000,0.056,,0,
30,signoff --only bench slack constrained exceptions sdc power routing --record on the layout of run 29: renews the recorded figures,signoff-partial,0.233,0.000,0.056,,,
31,power and IR drop with one 512x64 bank under March C- on the layout of run 29 (27.7 mW; drop 0.30% on VDD against 1.6%),power,,,,,,
32,power of the three workloads at the slow corner on the layout of run 29 (idle 16.0% and partial 38.4% of full load),power,,,,,,
33,make finish with the link capture ECO removing the tree cells it empties (5 removed; slack after the ECO equal to run 29's),eco,0.233,0.000,0.056,,,
34,make check-bist probes on the netlists of runs 29 and 33: the check's Liberty flop models kept random values behind shut gates; with each flop's reset applied after time zero the check passes (861 s) and its bad case fails,check,,,,,,
35,far bench run with the measurement shortened to three microframes: the late SOF (125.8 us) traced to the R16 oversized packet crossing the microframe end; no RTL change,bench-probe,,,,,,
36,RTL bench from random start values: far fails with seed 1 (FIFO write pointer unreset behind its gate at time zero) and seeds 3/4/8/9 (endpoint table assertion at time zero); listed,bench-probe,,,,,,
37,release: make signoff RELEASE=1 in a clean checkout of f4cbeaf (1:36:12): SIGNOFF PASS with the release bars (30 checks); own checks pass but power-workloads (idle 16.1%); handoff-check 89 of 89,signoff,0.233,0.000,0.056,,0,
38,make power-workloads-slow on the release layout of run 37 (idle 16.0% and partial 38.4% of full load at the slow corner),power,,,,,,
39,make finish of the release commit 71caf7e and make power-workloads: run 37's figures reproduced (idle 2.184 mW 16.1%; partial 38.4%),eco,0.233,0.000,0.056,,,
40,core clock trunk (77c2f12): root gates on one net with each unit's delay behind its gate; idle 2.120 mW 15.7%; tree ahead of the root gates 0.460 mW (39 cells),eco,0.257,0.000,0.103,,,
41,40 with the transmit crossings' write sides on their writers' gated clocks (19c112e): idle 1.790 mW 13.1%; partial 36.3%,eco,0.124,0.000,0.101,,,
42,41 with the line monitor on a four-cycle tick (2f637db): idle 1.644 mW 12.9%; partial 36.1%; full load 12.74 mW,eco,0.215,0.000,0.060,,,
43,42 with the link and UTMI units gated at idle (2cbae45): idle 1.636 mW 12.5%; partial 35.7%; full load 13.06 mW; routed setup -0.607 ns repaired only to the 0.05 ns margin,eco,0.037,0.000,0.060,,,
44,43 with the functional ECO repairing setup up to 0.3 ns (5853efc): the candidate layout for release 1.1,eco,0.208,0.000,0.102,,,
45,whole sign-off with --record on run 44's layout (commit 5853efc; the scripts of a3be5e5 ran beside it): SIGNOFF PASS 29 checks; runs/signoff.csv renewed; own checks on its netlist pass (gating 98.3%; scan and memory test after a3be5e5),signoff,0.211,0.000,0.103,,0,
46,release 1.1: make signoff RELEASE=1 in a clean checkout of d8fde52 (1:04:35): SIGNOFF PASS with the release bars (30 checks); own checks 7 of 7 pass (power-workloads: idle 1.64 mW 12.5%; partial 4.67 mW 35.7%; full load 13.06 mW); an earlier run of the same commit was lost with its machine before it landed,signoff,0.211,0.000,0.103,,0,
47,make power-workloads-slow (idle 12.5% and partial 35.7% at the slow corner: PASS); make handoff-check (FAIL 3 of 89: the Liberty model reads link output setup up to 0.160 ns high); make pinout-check (FAIL on the release commit's stale chain lengths; PASS with the notes that follow it); on run 46's layout,power,,,,,,
48,the kit's extra DRC rules on the GDS of run 46 (extra_rules on; --only drc -j 2 with its own --out; 1:49:02): 863 rules and density; 0 violations (1008 bond pad markers inside black boxes not counted),drc,,,,,0,
49,RTL bench from random start values on release 1.1: rst_n now falls at time zero and assertions arm 1 ns later; built with start values as edges: workload and far pass seeds 1 to 20 (make random-start: seeds 1 to 4 in CI; its bad case fails); the simulator's two-state start failed far seeds 1/2/4; farreset fails with the 0.3 ns delay gate model from any start; sign-off bench 30.9 s,bench,,,,,,
50,hand-off model with the register arcs of both edges at the link outputs less the clock reconvergence credit (flow/handoff.tcl; scripts/handoff_liberty.py) on run 46's layout: make handoff-check PASS 92 of 92 (link outputs: model less flat -0.0086 to +0.0053 ns; run 47: up to +0.1604); signoff --only corners;parasitics;slack;clocks;electrical;sdc;lvs PARTIAL 7 of 7,handoff,,,,,,
51,release 1.2 bench lists (runs/15_eco_bench_runs.rst): eco (corners then timeouts then farline) makes 12 runs in eco/design.json and corners 12 in design.json; signoff --only lock;design;bench PASS 12 of 12 on each (all runs 28.9 s and 18.2 s); far_disconnect_ns 2220; far_answer_fast_phy_bits 808; far_answer_slow_phy_bits 744; mutants on the ECO RTL 27 of 30 and 19 of 20; coverage 95.47% lines 93.74% branches,bench,,,,,,
52,hand-off model bounded arc by arc by the flat netlist of the same views (flow/handoff_ports.tcl; scripts/handoff_liberty.py bound) on run 46's layout: make handoff-check PASS 95 of 95 (new optimism item; run 50's views: FAIL 3 of 95); model less flat at most +0.0001 ns (run 50: +0.0274 slow; +0.0053 typical; +0.0006 fast) and at least -0.0086 ns,handoff,,,,,,
53,release 1.2 first ECO layout (disconnect threshold and response timeout; make finish): signoff --only slack;clocks;electrical PASS; setup 0.297 ns; hold 0.096 ns,layout,0.297,0.000,0.096,,0,
54,release 1.2 ECO layout with the far chirp; suspend and replug changes and the answer backstop: signoff --only logic;timing;layout FAIL parasitics (net9861 split by the DEF's extraction); 20 checks PASS including frozen and routing,signoff,,,,,0,
55,the same with the split-net repair in the ECO stage (one buffer on net9861): signoff --only bench;size;placement;routing;slack;exceptions;constrained;power;goals --record PASS; setup 0.346 ns; hold 0.059 ns; 32.94 mW,signoff,0.346,0.000,0.059,,0,
56,clean-checkout make signoff RELEASE=1 of the patch without the head's idle change; stopped after 18 checks (all PASS) when the head's revert during the host's chirps was found,signoff,,,,,,
57,ECO layout with the head's idle change: signoff --only ... --record PASS; setup 0.375 ns; hold 0.105 ns; 33.00 mW; goals 9 of 9,signoff,0.375,0.000,0.105,,0,
58,clean-checkout make signoff RELEASE=1 at 99a1758; stopped after 26 checks (all PASS) when the far reset's early exit was found,signoff,,,,,,
59,final ECO layout (42e7db8; far reset waits for the port's busy flag): signoff --only ... --record PASS; setup 0.367 ns; hold 0.104 ns; 32.71 mW; goals 9 of 9; no split net,signoff,0.367,0.000,0.104,,0,
60,release 1.2: make signoff RELEASE=1 in a clean checkout of 5e3bbf4 (layouts of run 59; 52 min): SIGNOFF PASS with the release bars (31 checks; frozen 4 of 4; goals 9 of 9; record 33 of 33); own checks 7 of 7 (idle 1.52 mW 11.5%; partial 4.61 mW 35.1%; full load 13.16 mW); mutants 90.0% and 95.0%; coverage 95.58% and 93.79%,signoff,0.367,0.000,0.104,,0,3848620
61,on run 60's layout: make power-workloads-slow PASS (idle 11.5%; partial 35.0%); make handoff and handoff-check PASS 95 of 95 (0 optimistic port slacks at every corner; worst -0.0083 ns); make pinout-check PASS,handoff,,,,,,
62,bank read order (runs/18_bank_read_order.rst): make bank-order PASS at ccf3c52 (far 139 and linkerr 81 clashes); make bank-order-bad FAIL at clash 3 in both roles; signoff --only lock;design;bench;coverage;mutants before (a0dfe98) and after (85c66ff): mutants 27 of 30 and 19 of 20 both; bench 24.3 s and 24.1 s,bench,,,,,,
63,release 1.3 layout with 109 spare-cell islands (5a4ec70; spare flops on unit root clocks through the trees): whole signoff run FAIL on record alone (30 PASS; figures of release 1.2); 2115 hold buffers; core clock skew 1.227 ns; 34.07 mW (runs/20_spare_cell_islands.rst),signoff,0.383,0.000,0.103,,0,3848620
64,spare flops held off the tree builder and hung on the nearest unit-tree leaf: signoff --only parasitics;slack;clocks;corners;electrical;constrained FAIL clocks (spare flop clock slew 459 ps against 150; 92 pins over); 1530 hold buffers; reverted to run 63's flow,signoff,0.339,0.000,0.103,,,
65,run 63's layout rebuilt (same DEF sha256 4ad6176073cb35fe and GDS digest): signoff --only ... --record,signoff,0.383,0.000,0.103,,0,3848620
66,metal-only trial on run 65's layout (runs/19_metal_only_trial.rst; two spare inverter pairs; not shipped): make spare-trial; signoff --only lock..constrained PARTIAL 12 of 12 PASS; frozen 5 of 5 (0 cells added or moved; 17 nets rerouted),signoff,0.383,0.000,0.103,,0,3848620
67,the kit's extra DRC rules on release 1.2's GDS (clean checkout of 5e3bbf4; extra_rules on; --only drc -j 2; 1:34:56): 863 rules and density; 0 violations (1008 bond pad markers inside black boxes not counted),drc,,,,,0,
68,the kit's extra DRC rules on release 1.3's GDS (layout of run 63; GDS digest 3e9843d9e87fe764; --only drc -j 2; 1:38:33): 863 rules and density; 0 violations (1008 bond pad markers inside black boxes not counted),drc,,,,,0,
69,release 1.3: make signoff RELEASE=1 in a clean checkout of f576ea4 (build/ empty; 1:06:52): SIGNOFF PASS with the release bars (32 checks; frozen 4 of 4 against release 1.2 rebuilt; fault bank_read_order caught; goals 9 of 9; record 33 of 33); own checks 7 of 7 (idle 1.55 mW 10.6%; partial 4.98 mW 34.3%; full load 14.52 mW); mutants 90.0% and 95.0%; coverage 95.58% and 93.79%,signoff,0.383,0.000,0.103,,0,3848620
70,on run 69's layout: power-workloads-slow PASS (10.6%; 34.3%); handoff-check FAIL 3 of 95 at f576ea4 (open spare outputs as unannotated drivers) then PASS 95 of 95 at ac66700; pinout-check; spare-reach; spare-report PASS; spare-trial same DEF as run 66; spare-trial-signoff PARTIAL 12 of 12 PASS (frozen 5 of 5),handoff,,,,,,
71,release 1.3's RTL with the bench's new far wake and recovery checks (runs/22_far_wake_and_recovery.rst; own folder): suspend run FAIL 9 errors (IN token 1.2 units after the far reset; no resume K and utmi_suspendm never rose after the device's K; OUT token 1.0 unit after the resume); the other 11 runs PASS; BUS_REMOTE_WAKE reported 241 ns after the K,bench,,,,,,
72,make release-1.3: release 1.3's layout rebuilt from rtl/ with eco/release_1_3_1.patch taken back (about 5 min): final.def sha256 4ad6176073cb35fe and final.v and final.odb equal to release 1.3's; GDS digest 3e9843d9e87fe764 equal,finish,0.382,,0.103,,0,
73,metal-only change on run 72's routed database (runs/24_release_1_3_1.rst): six versions of eco/release_1_3_1.eco; flow extraction slow setup -0.547 / -0.362 / -0.075 / +0.132 / +0.338 / +0.382 ns (release 1.3: +0.382); the last uses 14 spare gates and moves 6 pins; 40 nets routed again; 0 cells added or moved; patched netlist EQUIVALENT to the RTL (versions 1; 3; 6; unpatched release 1.3 netlist undecided),eco,0.382,,0.103,,0,
74,release 1.3.1's RTL: signoff --only lock;design;bench;coverage;mutants (own --out; 8:38): bench 17 of 17 (suspend run 3.7 s); coverage 95.97% lines 94.39% branches (release 1.3: 95.58 and 93.79); mutants 90.0% (27 of 30; 2 proved) and 95.0% (19 of 20); the same four survivors,bench,,,,,,
75,record renewed on run 73's layout: signoff --only lock;design;bench;size;placement;routing;slack;exceptions;constrained;power;goals;parasitics;frozen;equiv;rtl --record (own --out): 15 PASS; frozen 5 of 5 against run 72 (base layers; ports; pins; pin order; outline); goals 18 of 18; setup +0.383 ns; hold +0.103 ns; 34.07 mW,signoff,0.383,,0.103,,,
76,make spare-cost on release 1.2's and 1.3's layouts (runs/23_spare_flop_cost.rst; 39 s; no layout change): core clock skew over timed register pairs at the slow corner 0.824 and 0.838 ns against 1.216 and 1.215; hold buffers 1508 against 2115 (into the device engine 99 against 921); full load at the slow corner +0.658 mW (spare cells 0.302; clock 0.360; hold buffers 0.013),measure,,,,,,
77,release 1.3.1: make signoff RELEASE=1 in a clean checkout of 4f6ef7e (build/ empty; 1:09:28): SIGNOFF PASS with the release bars (32 checks; frozen 5 of 5 against release 1.3 rebuilt: base layers; ports; pins; pin order; outline 0 changes; 0 cells added or moved; 96 nets rerouted; fault bank_read_order caught; goals 18 of 18; record 41 of 41); own checks 7 of 7 (idle 1.55 mW 10.6%; partial 4.98 mW 34.3%); coverage 95.97% and 94.39%; mutants 90.0% and 95.0%; bench 25.2 s,signoff,0.383,0.000,0.103,,0,3848620
78,the kit's extra DRC rules on release 1.3.1's GDS (layout of run 77; GDS digest 836c2b4fb0a107b6; --only drc -j 2; 1:39:57): 863 rules and density; 0 violations (1008 bond pad markers inside black boxes not counted),drc,,,,,0,
79,on run 77's layout: power-workloads-slow PASS (10.6%; 34.3%); handoff FAIL first on the net of one pin left by the change (_41266_/Y) and PASS 95 of 95 with the check of 9d470bf; pinout-check; spare-reach (worst 146.6 um; 14 spares in use); spare-report PASS,handoff,,,,,,
80,make release-1.3.1: commit 4f6ef7e exported into build/release_1_3_1/src and its own make finish (6:12); final.def sha256 3eddf50b1da36fa6 as run 77; make release-1.3 and release-1.2 from the same tree: 4ad6176073cb35fe and 257fb316e388cff6 as runs 72 and 76; signoff --only frozen -D layout=build/release_1_3 against it: 4 of 4 (ports; pins; pin order; outline),release,,,,,,
81,make spare-cost SPARE_COST_BEFORE=build/release_1_2 SPARE_COST_AFTER=build/release_1_3_1 with its own power runs (4:54): full load 32.709 and 34.072 mW at the typical corner; skew over timed register pairs 0.824 and 0.838 against 1.216 and 1.215 ns with and without the spare flops; registers 1.634 to 2.924 ns and with the 200 core clock spare flops the same; +0.659 mW at the slow corner (spare cells 0.303; clock 0.360; hold buffers 0.013) as run 76,measure,,,,,,
82,release 1.3.1's core clock tree read before the plan (make spare-cost-layouts on build/tortona of run 77; the ECO stage's extraction; no layout change): unit means 2.218 to 2.736 ns; ungated registers 1.634 to 2.154 ns; 2 of the 4 largest pairs scan paths into SCD (runs/25),measure,,,,,,
83,release 1.4 islands with a clock gate each and tied enables (placement; clock tree): clock tree synthesis stopped in the trunk script: the spare flops had no clock arrival since the timer took the tie as a constant through spare_clock_gate (GCLK logic value 0),cts,,,,,,
84,enable flop spare_clock_enable; 28 islands; every unit at the latest unit's mean latency (build t14; signoff --only slack;clocks;electrical;constrained and --only power): electrical FAIL (fanout 9 at the core clock's branching net); power ERROR (an instance and a net both named spare_clock_enable); setup +0.349 ns; hold +0.099 ns; clock_skew_ns 0.758; pairs 0.600 and 0.662 ns; 1502 hold buffers,signoff,0.349,,0.099,,,
85,shared buffer for the spare gate and the free line; enable net spare_clock_run; free registers at the common latency (t14): 4 PASS; setup +0.340 ns; hold +0.0997 ns; clock_skew_ns 0.770; pairs 0.565 and 0.587 ns; 1509 hold buffers; 32.676 mW,signoff,0.340,,0.0997,,,
86,hold margin of the tree stage 0.07 ns (t14b; and t14c rebuilt from ee37a09 with the same final.def 1c59a4671cc4e3b7): 4 PASS; setup +0.367 ns; hold +0.106 ns; clock_skew_ns 0.773; link port skew 0.237 ns; pairs 0.535 and 0.522 ns; 1414 hold buffers; 32.687 mW,signoff,0.367,,0.106,,,
87,sign-off record renewed on release 1.4's layout (build/tortona of 3be0856's flow; final.def 1c59a4671cc4e3b7): --only lock;design;bench;size;placement;routing;slack;exceptions;constrained;power;goals;parasitics;frozen;equiv;rtl --record: 15 PASS (13 min); frozen 4 of 4 against release 1.3.1 rebuilt; goals 18 of 18; setup +0.367 ns; hold +0.106 ns; 32.687 mW,signoff,0.367,,0.106,,,
88,made before run 87: spare flops aimed at the mean latency of the named units' registers instead of the latest unit's (t14d; not kept): 1628 hold buffers (SRAM data inputs 436 to 587); pairs 0.633 and 0.716 ns; setup +0.340 ns; the trunk change went back,place,0.340,,,,,
89,made before run 87: make trial on t14c with islands 000 and 006 (2:12) and with 010 and 006: spare flops in use at 2.564 (000) and 2.535 ns (010) against the line monitor's 2.029 to 2.582 ns at the slow corner; at the fast corner 1.045 and 1.030 ns against its latest 1.029 ns; island 010 kept,trial,,,,,,
90,make spare-cost on release 1.3.1 (build/release_1_3_1) against release 1.4 (build/tortona) with its own power runs (4:21): pairs 1.216 and 1.215 against 0.535 and 0.522 ns; registers 1.634 to 2.924 against 2.210 to 2.887 ns; spare flops 2.418 to 2.570 ns with the spare clock on; 2115 against 1414 hold buffers; slow corner full load 25.324 against 24.651 mW (spare flops 0.302 to 0.0003; their clock share 0.716 to 0.002; clock cells 6.195 to 5.782),measure,,,,,,
91,.ci/run on a clean clone of 3be0856 with an empty HOME (7:38): 15 passed; 1 failed: check (the floorplan check took spare_clock_gate's test enable on its tie for a fault); fixed in 05a5d7a,ci,,,,,,
92,make trial on release 1.4 (2:17) and signoff run signoff/trial.toml --only frozen;equiv;rtl;slack;clocks;electrical;constrained: 7 PASS; frozen 5 of 5 against release 1.4's final.def; setup +0.367 ns; hold +0.106 ns at every corner in both modes as the base layers; 9 spares in use with the spare clock on,trial,0.367,,0.106,,,
93,make spare-reach and make spare-report on release 1.4: PASS; 28 islands and 4 root cells; 676 spare cells (2.26% of 29975 logic cells; 10661 um2); every named unit 36 to 234 free gates and 8 to 52 free flops within 150 um; worst logic cell 401.3 um from an island (reported),spare,,,,,,
94,the kit's extra DRC rules on release 1.4's GDS (build/tortona; the same final.def 1c59a4671cc4e3b7 as run 95; --only drc -j 2; 1:27): PASS 3 of 3,drc,,,,,0,
95,release 1.4: make signoff RELEASE=1 in a clean checkout of 05a5d7a (build/ empty; 58 min): SIGNOFF PASS with the release bars (32 checks; frozen 4 of 4 against release 1.3.1 rebuilt; goals 18 of 18; record); own checks 6 of 7: check-bist FAIL (malformed answers after the memory test); idle 12.0% and partial 35.3%; gating 98.4%; IR 0.214%; coverage 95.98% and 94.39%; mutants 90.0% and 95.0%; clock_skew_ns 0.773,signoff,0.367,0.000,0.106,,0,
96,.ci/run on a clean clone of 05a5d7a with an empty HOME (8:43): 16 passed; 0 failed,ci,,,,,,
97,on run 95's checkout: make handoff; handoff-check PASS 95 items; pinout-check PASS; power-workloads-slow started and not finished before the documents were committed,handoff,,,,,,
98,new bench checks on release 1.4's RTL (51eccc0; Verilator seed 1): every check of the ten faults fails with its first line as runs/27 gives it (farreset: NYETs and debounce reset; far: control reads given up, register reads under frame loss, IN frame headers, status before flush, resets into packets; control: OUT frame headers, SET_INTERFACE; resets: registers after rst_n; eco: EP_STATS over bad CRC16; linkerr: async_fifo assertion),bench,,,,,,
99,crossings with the narrowed waivers on release 1.4's final netlist (build of 51eccc0; --only crossings): FAIL 9 of 11 (16 unlisted crossings: reset synchronizer outputs into the crossings' synchronizer clears); make check-bist with every delay cell but the link's output delay lines as a buffer on the same netlist: PASS at seeds 1 and 2 (bad case fails on memory 5),signoff,,,,,,
100,first layout of the repaired RTL (make finish BUILD=build/t15; 7 min; before the engines' offer hold and the crossing words): crossings 11 of 11; slack PASS setup +0.309 hold +0.106; clocks; electrical; constrained; sdc; exceptions PASS,route,0.309,0.000,0.106,,0,
101,mutants on the repaired RTL (--only lock,design,coverage,mutants): coverage PASS; mutants FAIL 25 of 30 (83.3%) with survivors 5 6 19 new; the prover stopped on a $mem_v2 (the unreset crossing words read as a memory),mutants,,,,,,
102,mutants after the crossing words became a packed array: PASS 27 of 30 and 19 of 20 (6 19 20 proved equivalent by the command; survivors 1 5 30 108 with pending rows; make mutant-proofs: 5 6 19 rxerror and request timer exit 0; take_word exit 2 as before),mutants,,,,,,
103,record renewed on release 1.5's layout (build/t15; --only lock design bench size placement routing slack exceptions constrained power goals parasitics frozen equiv rtl --record; 60 min with the mutant and extra DRC runs beside it): 15 passed; rtl 59 min with 1 of 29990 compare points on random cycles; 39 figures written (setup 0.413 hold 0.111 power 32.196 mW synth_cells 31979),signoff,0.413,0.000,0.111,,0,954171
104,make spare-reach and make spare-report on release 1.5's layout (final.def a36246947b88fb67): PASS; 676 spare cells (2.24% of synthesis's logic cells; 10661 um2); every named unit 72 to 234 free gates and 16 to 52 free flops within 150 um; logic cells median 149.3 um from an island and 99% within 372.3 um; worst 731.5 um (reported); hold buffers in the final DEF 1609 (release 1.4: 1414),spare,,,,,,
105,release 1.5: make signoff RELEASE=1 in a clean checkout of 18f5262 (build/ empty; 2:20): SIGNOFF PASS with the release bars (32 checks; frozen 4 of 4 against release 1.3.1 rebuilt; goals 18 of 18; record; crossings with the narrowed waivers; mutants 27 of 30 and 19 of 20); final.def a36246947b88fb67; own checks 6 of 7: check FAIL (utilization 52.51% against 51.5 to 52.5%); check-scan check-xprop check-gating 98.4% check-bist PASS; idle 13.1% and partial 36.0%; IR 0.185%; clock_skew_ns 0.811; power 32.196 mW,signoff,0.413,0.000,0.111,,0,954171
106,.ci/run on a clean clone of 18f5262 with an empty HOME (19:27): 13 passed; 1 failed: make check on the core utilization (52.51% against the window of 51.5 to 52.5%),ci,,,,,,
107,.ci/run on a clean clone of 8b20fbb with an empty HOME (19:37): 14 passed; 0 failed (make check reports the utilization as a miss listed in signoff/pending),ci,,,,,,
108,on run 105's checkout: make handoff (8 min) and make handoff-check PASS 95 items; make pinout-check FAIL (the scan-chain table held release 1.4's chain lengths); make pinout rewrote it and pinout-check then PASS,handoff,,,,,,
109,the kit's extra DRC rules on release 1.5's GDS (build/t15; the same final.def as run 105; --only drc -j 2; started 04:57 beside the other runs): not finished when the documents were committed,drc,,,,,,
110,release 1.6's RTL (e38b94a: the two repairs and the three register savings): make synth (31787 cells; 9019 registers); make finish BUILD=build/t16 (final.def d629a63e3d95f9c1; 2245 hold buffers); make check: utilization 52.41% (52.407%) and 0 failed; signoff --only slack clocks electrical constrained sdc exceptions crossings: 7 passed (setup +0.332 hold +0.103),route,0.332,0.000,0.103,,0,
111,record renewed on release 1.6's layout (build/t16; --only lock design bench size placement routing slack exceptions constrained power goals parasitics frozen equiv rtl --record; 26 min): 15 passed; figures written (setup 0.332 hold 0.103 power 32.822 mW synth_cells 31759 wire 3.79 m),signoff,0.332,0.000,0.103,,,
112,bench coverage and mutants on release 1.6's RTL (--only lock design bench coverage mutants): bench 17 of 17 (67 s of runs); coverage 96.12% and 94.76%; mutants PASS 26 of 30 and 19 of 20 (survivors 1 5 20 30 109),mutants,,,,,,
113,on build/t16: check-scan PASS (8 chains; both straps); check-xprop PASS; check-gating PASS 98.4% (8871 of 9019); check-bist PASS (348 s); make mutant-proofs: rxerror request timer handshake short_done reset_skipped_hot exit 0 and take_word exit 2; spare-reach PASS (median 149.1 um; worst 498.0 um); spare-report PASS; pinout rewrote the chain lengths and pinout-check PASS,checks,,,,,,
114,power workloads on release 1.6's layout (build/t16; three --only power runs at typical; power_ratio.py): full load 32.82 mW; idle 5.28 mW (12.2%); partial 11.53 mW (35.3%); PASS,power,,,,,,
116,.ci/run on a clean clone of d5aac51 with an empty HOME (20:27): 14 passed; 0 failed,ci,,,,,,
115,release 1.6: signoff run signoff/tortona.toml --release -D layout=build/t16 at fe13be5 (working tree; layout of run 110; 1:28): SIGNOFF PASS with the release bars (32 checks; frozen 4 of 4 against release 1.3.1 rebuilt; goals 18 of 18; record 41 of 41; mutants 26 of 30 and 19 of 20; faults bank_read_order caught); setup +0.332 hold +0.103; clock_skew_ns 1.332; link port skew 0.399 ns; IR 0.203%; DRC 0 (591 rules and density); LVS 27 of 27,signoff,0.332,0.000,0.103,,0,
117,release 1.6's RTL (rtl/ of 96cd24c) under release 1.7's testbench (Verilator; seed 1; runtest control splits suspend): 0 of 3 passed; control: host: IN to key 0 answered with STALL the rules allow NAK; splits: host: complete SETUP split of key 24 answered with STALL the rules allow ACK or NYET; suspend: the far die got bus events reset suspend,bench,,,,,,
118,release 1.7's RTL (750e6ad: late results ignored until the flush marker; ordered bus events): make synth (31867 cells; 9034 registers); make finish BUILD=build/t17 (20 min; final.def 2d04162fa34a235f; 1570 hold buffers); make check: utilization 52.43% and 0 failed; signoff --only slack clocks electrical constrained sdc exceptions crossings: 7 passed (setup +0.320 hold +0.100; clock_skew_ns 0.808; link port skew 0.371 ns),route,0.320,0.000,0.100,,0,
119,bench coverage and mutants on release 1.7's RTL and testbench (a9f9b2d; --only lock design bench coverage mutants): bench 17 of 17; coverage 96.32% and 94.97%; mutants PASS 26 of 30 and 19 of 20 (survivors 1 6 20 30 109: the same five as release 1.6),mutants,,,,,,
120,record renewed on release 1.7's layout (build/t17; --only lock design bench size placement routing slack exceptions constrained power goals parasitics frozen equiv rtl --record; 33 min): 15 passed; goals 18 of 18; frozen 4 of 4; figures written (setup 0.320 hold 0.100 power 31.83 mW synth_cells 31839 wire 3.73 m),record,0.320,0.000,0.100,,0,
121,on build/t17: make pinout (scan chain lengths rewritten) and pinout-check PASS; spare-reach PASS (median 143.5 um; 99% 360.2 um; worst 531.8 um; every named unit 72 to 234 free gates and 16 to 52 free flops within 150 um); spare-report PASS (676 spare cells; spare clock stopped); layout picture,checks,,,,,,
122,make mutant-proofs on release 1.7's RTL: rxerror request timer handshake short_done reset_skipped_hot exit 0; take_word exit 2 (undecided),mutants,,,,,,
123,release 1.7: make signoff RELEASE=1 in a clean checkout of e40d05d (build/ empty; 2:34:38; final.def 2d04162fa34a235f equal to run 118's): SIGNOFF PASS with the release bars (32 checks; frozen 4 of 4 against release 1.3.1 rebuilt; goals 18 of 18; record 41 of 41; mutants 26 of 30 and 19 of 20; faults bank_read_order caught); setup +0.320 hold +0.100; clock_skew_ns 0.808; link port skew 0.371 ns; IR 0.177%; DRC 0 (591 rules and density); LVS 27 of 27; own checks 10 of 10: check 52.43%; check-scan; check-xprop; check-gating 98.4%; check-bist (973 s); power-workloads idle 12.7% partial 35.6%; handoff; handoff-check 95 items; pinout-check,signoff,0.320,0.000,0.100,,0,
124,.ci/run on a clean clone of e40d05d with an empty HOME: 14 passed; 0 failed; 1239 s,ci,,,,,,
125,.ci/run on a clean clone of 14d2e4a with an empty HOME: 14 passed; 0 failed; 1278 s,ci,,,,,,
126,make finish at 14d2e4a in an empty build (release 1.7's layout again; about 5 min at 4 threads): final.def 2d04162fa34a235f equal to run 118's,route,,,,,,
127,the kit's TopMetal2 table (run_drc.py --table topmetal2; TM2.a TM2.b TM2.bR executed) on run 126's GDS: 0 markers in deep mode (61 s) and in flat mode (770 s); on two 10 um TopMetal2 lines 200 um long 3.0 and 5.0 um apart (deep): 0 markers each,drc,,,,,0,
128,make finish at c9fc5d8 (core ring's rings 5.0 um apart; about 5 min at 4 threads): final.def ca57e97b776c81ad; equal to run 126's outside special nets and fill,route,,,,,,
129,scripts/wide_space.py (TM2.bR without shielding): run 126's GDS FAIL 2 markers at (1346.16 350.16) and (1346.16 2344.98) each 1999.76 x 3.00 um (3 s); run 128's GDS PASS 0 markers; make wide-space-bad: 5.0 um case PASS and 3.0 um case FAIL at (100.00 11.50) as expected,drc,,,,,0,
130,probe (KLayout script in deep mode; not in the project) on run 128's GDS: M1.e M1.f M2.e to M5.e M2.f to M5.f in the kit's shielded form and without shielding: 0 and 0 markers for each rule (M1.e 224 s),drc,,,,,0,
131,record renewed on release 1.7.1's layout (run 128's build; --only lock design bench size placement routing slack exceptions constrained power goals parasitics frozen equiv rtl --record -j 8; 16 min): 15 passed; goals 18 of 18; frozen 4 of 4; 39 figures written equal to run 120's (runs/signoff.csv unchanged: setup 0.320 hold 0.100 power 31.83 mW synth_cells 31839 wire 3.73 m),record,0.320,0.000,0.100,,0,
132,release 1.7.1: make signoff RELEASE=1 in a clean checkout of 39f6a73 (build/ empty; 1:09:52; final.def ca57e97b776c81ad equal to run 128's): SIGNOFF PASS with the release bars (32 checks; frozen 4 of 4 against release 1.3.1 rebuilt 3eddf50b1da36fa6; goals 18 of 18; record 41 of 41; mutants 26 of 30 and 19 of 20; faults bank_read_order caught); setup +0.320 hold +0.100; clock_skew_ns 0.808; link port skew 0.371 ns; IR 0.177% (2.13 mV); DRC 0 (591 rules and density); LVS 27 of 27; own steps 11 of 11: wide-space 0 markers; check 52.43%; check-scan; check-xprop; check-gating 98.4%; check-bist; power-workloads idle 12.7% partial 35.6%; handoff; handoff-check 95 items; pinout-check,signoff,0.320,0.000,0.100,,0,
133,.ci/run on a clean clone of 39f6a73 with an empty HOME: 15 passed (wide-space-bad new); 0 failed; 672 s,ci,,,,,,
134,.ci/run on a clean clone of e9681bf (release 1.7.1 documents) with an empty HOME: 15 passed; 0 failed; 563 s,ci,,,,,,
135,random-start (Verilator; seed 1) with the far die's marker wait (uncommitted; later 58031af): far control splits resets linkerr PASS; farreset FAIL (known: link outputs 0.5 ns into the far die's reset),bench,,,,,,
136,bench (--only lock design bench) on release 1.7.1's RTL under the new far-role checks (069729a and c617b3f's bench): far FAIL (MSG_RESULT ACK for key 0 of a packet sent after a flush ahead of that flush's marker at gap 0; MSG_RESULT ERR for key 0 ahead of the marker on the dead entry); 16 of 17,bench,,,,,,
137,bench (--only lock design bench) with the repair and the new checks: 17 of 17 (45 s and 42 s of runs); marker right behind the IN frame at 7 of 8 gaps,bench,,,,,,
138,make finish with the repair (rtl of 58031af; about 10 min at 4 threads from synthesis): 31886 cells and 9038 registers from synthesis; utilization 52.44%; flow's ECO slow setup +0.449 fast hold +0.099 ns; final.def c42c27c3db37d695; 1873 hold buffers,route,0.449,,0.099,,,
139,record renewed on run 138's layout (--only lock design bench size placement routing slack exceptions constrained power goals parasitics frozen equiv rtl --record -j 8; 16 min): 15 passed; goals 18 of 18; frozen 4 of 4; setup 0.450 hold 0.099 power 32.38 mW synth_cells 31858 wire 3.80 m,record,0.450,0.000,0.099,,0,
140,--only lock design bench coverage mutants on 58031af's RTL and bench: 5 passed; mutants 26 of 30 and 19 of 20; survivors 1 6 20 30 109 as before,bench,,,,,,
141,--only lock design bench at c617b3f: 17 of 17; the 26 bench figures equal run 139's record,bench,,,,,,
142,release 1.8: make signoff RELEASE=1 in a clean checkout of c617b3f (build/ empty; 1:18:40; final.def c42c27c3db37d695 equal to run 138's; GDS equal to run 138's without dates): SIGNOFF PASS with the release bars (32 checks; frozen 4 of 4 against release 1.3.1 rebuilt 3eddf50b1da36fa6; goals 18 of 18; record 41 of 41; mutants 26 of 30 and 19 of 20; faults bank_read_order caught); setup +0.450 hold +0.099; clock_skew_ns 1.138; link port skew 0.266 ns; IR 0.176% (2.11 mV); DRC 0 (591 rules and density); LVS 27 of 27; coverage 96.38% 95.09%; own steps 11 of 11: wide-space 0 markers; check 52.44%; check-scan; check-xprop; check-gating 98.4%; check-bist; power-workloads full 32.38 mW idle 12.1% partial 35.2%; handoff; handoff-check 95 items; pinout-check,signoff,0.450,0.000,0.099,,0,
143,.ci/run on a clean clone of c617b3f with an empty HOME: 15 passed; 0 failed; 711 s,ci,,,,,,
144,the kit's extra DRC rules on run 138's GDS (content equal to run 142's; extra_rules on in an uncommitted copy of the configuration; --only drc -j 2 with its own --out; 1:59:14): 863 rules and density; 0 violations (1008 bond pad markers inside black boxes not counted),drc,,,,,0,
145,make power-workloads-slow on run 138's layout (6 min): full load 26.17 mW; idle 4.26 mW 12.0%; partial 9.21 mW 35.2% at slow_1p08V_125C,power,,,,,,
146,make spare-reach on run 138's final.def: PASS; median 151.1 um; 99% within 380.4 um; worst logic cell 581.3 um from an island; every unit 54 to 252 free spare gates and 12 to 56 free flops within 150 um,spare,,,,,,
147,.ci/run on a clean clone of f424250 (release 1.8 documents) with an empty HOME: 15 passed; 0 failed; 771 s,ci,,,,,,
148,the command's DRC tried again on a GDS that breaks TM2.bR: make finish at 14d2e4a in a clean clone (final.def 2d04162fa34a235f as run 126) then --only drc -j 4 with its own --out (38 min): PASS 591 rules and density 0 violations; scripts/wide_space.py on the same GDS: FAIL 2 markers at (1346.16 350.16) and (1346.16 2344.98),drc,,,,,0,
