run,date,commit,stage,threads,wns_lnk_ps,wns_cor_ps,tns_ps,hold_ff_ps,overflow,drc,cell_area_um2,utilization_pct,cells
01,2026-12-20,uncommitted,detailed placement,4,36.0,50.0,0.0,-10.3,0.0987,,21515.4,58,140379
02,2026-12-20,uncommitted,detailed placement,4,96.8,116.8,0.0,-8.8,0.0986,,23567.5,63,193274
03,2026-12-20,uncommitted,detailed placement,4,84.8,69.7,0.0,-0.1,0.0993,,21030.7,58,135845
04,2026-12-20,uncommitted,detailed placement,4,42.9,119.1,0.0,-2.7,0.0997,,23814.7,58,154676
05,2026-12-20,uncommitted,global placement (bad SDC),4,,,,,,,,,
06,2026-12-20,uncommitted,global placement (bad grid),4,,,,,,,,,
07,2026-12-20,uncommitted,global placement (bad SDC),4,,,,,,,,,
08,2026-12-20,uncommitted,global placement (bad macro),4,,,,,,,,,
09,2026-12-20,uncommitted,detailed placement,4,75.0,-17.0,-67.3,-12.3,0.0987,,24155.4,58,155672
10,2026-12-20,uncommitted,detailed placement,4,122.9,59.0,0.0,-8.4,0.0990,,24234.7,58,156925
11,2026-12-20,uncommitted,detailed placement,4,22.1,34.1,0.0,-15.7,0.0990,,22598.1,54,146471
12,2026-12-20,uncommitted,detailed placement,4,33.9,-46.4,-46.4,-4.2,0.0993,,22575.7,54,145697
13,2026-12-20,c88c99d,detailed placement,4,67.7,48.6,0.0,-0.7,0.0987,,21967.7,54,141813
14,2026-12-20,bf09bdb,detailed placement,4,-88.8,-43.1,-386.8,-4.0,,,19858.1,53,117542
15,2026-12-20,b3e2943,detailed placement,4,51.8,88.4,0.0,-3.7,0.0998,,19827.4,53,117073
16,2026-12-20,0df9c18,detailed placement (chains stitched),4,52.2,78.9,0.0,-4.3,0.0998,,19926.5,53,116326
17,2026-12-20,0df9c18,clock tree (stock settings; not committed),4,,,,,,,,,
18,2026-12-20,0df9c18,global route (stock tree; not committed),4,,,,,8 edges,,,,
19,2026-12-20,9cfc527,detailed placement (OCCs fixed),4,71.5,94.1,0.0,-4.3,0.0992,,19947.7,53,116205
20,2026-12-20,9cfc527,clock tree (LVT buffers; not committed),4,,,,,,,,,
21,2026-12-20,uncommitted,detailed route (LVT tree; 827 faults at the page map),4,not kept,not kept,0.0,not kept,0 tracks,828,not kept,not kept,not kept
22,2026-12-20,uncommitted,detailed route (pin strips; removed again),4,not kept,not kept,0.0,not kept,0 tracks,837,not kept,not kept,131838
23,2026-12-20,uncommitted,final (macros on the M5 track phase; LVT tree),4,114.4,149.0,0.0,not kept,0 tracks,1,not kept,not kept,130823
24,2026-12-20,573702b,final (SLVT tree; tag-log gap; scan padding),4,115.2,154.8,0.0,-47.7,0 tracks,0,20781.0,47.89,130348
25,2026-12-20,83abccf,final (OCC flops fixed; OCC cells sized up),4,not kept,not kept,0.0,not kept,0 tracks,0,not kept,not kept,132074
26,2026-12-20,uncommitted,final (raw clocks buffered by hand),4,not kept,not kept,0.0,not kept,0 tracks,0,not kept,not kept,131255
27,2026-12-20,ac8f44a,final (scan_clk branches; hold repaired in shift; worst setup +57.1 ps),4,64.5,122.4,0.0,not kept,0 tracks,0,21078.3,48.57,134441
28,2026-12-20,90b336f,final (double-width trunks; APB padding by routed figures; worst setup +103.1 ps),4,104.8,125.3,0.0,-28.6,0 tracks,0,21087.4,48.59,134933
29,2026-12-20,2660a7a,final (shift budgets from the built tree; port buffers kept; worst setup +61.1 ps),4,69.3,109.2,0.0,-23.7,0 tracks,0,20865.3,48.08,132639
30,2026-12-21,uncommitted,final (hold repaired in shift with its own constraints; hold ECO after routing),4,not kept,not kept,0.0,not kept,11 edges at global route,0,not kept,not kept,not kept
31,2026-12-21,uncommitted,final (routed shift ECO with core pads taken out; worst setup +4.7 ps),4,11.1,108.6,0.0,not kept,11 edges at global route,0,not kept,not kept,not kept
32,2026-12-21,d274f29,final (routed shift ECO: one APB pad and 6 hold buffers; worst setup +74.7 ps),4,not kept,not kept,0.0,1.8,11 edges at global route,0,20921.0,48.2,133275
33,2026-12-21,uncommitted,final (macro placer halo at the rows' cut; core pads capped at the link's latest arrival; worst setup +77.8 ps),4,not kept,not kept,0.0,not kept,4 edges at global route (10 at first route),0,not kept,not kept,not kept
34,2026-12-21,53befff,final (global placement aimed at 90% of the tracks; worst setup +97.6 ps),4,97.6,108.0,0.0,not signed off,4 edges at global route (4 at first route),0,20881.4,48.12,131696
35,2026-12-21,0164deb,final (run 34 with slew repair in the shift ECO: one buffer; worst setup +97.6 ps),4,97.6,108.0,0.0,not signed off,4 edges at global route,0,not kept,not kept,not kept
36,2026-12-21,ec56bb2,final (run 33's placement with slew repair in the shift ECO; worst setup +77.8 ps),4,77.8,85.8,0.0,not kept,4 edges at global route (10 at first route),0,20938.3,48.25,132553
37,2026-12-21,d54ced1,release run from a clean checkout (run 36's flow inputs; worst setup +77.8 ps),4,77.8,85.8,0.0,4.6,4 edges at global route (10 at first route),0,20938.3,48.25,132553
38,2026-12-21,uncommitted,final (queue-context macro one width east; worst setup +84.1 ps; not kept),4,103.0,84.6,0.0,not signed off,2 edges at global route (4 at first route),0,20956.1,48.30,132559
39,2026-12-21,c0edc9e,release run from clean checkouts: CI 13 of 13 in 999 s; SIGNOFF PASS (final DEF byte for byte run 37's),4,77.8,85.8,0.0,4.6,4 edges at global route (10 at first route),0,20938.3,48.25,132553
40,2026-12-21,d28a955,ECO estimates in scratch sessions on release 1.0's routed layout (best link shift latest 329.9 ps with the flow's extraction; not kept),4,not kept,not kept,not kept,not kept,not kept,not kept,not kept,not kept,not kept
41,2026-12-21,8233f53,release run of release 1.1 from a clean checkout: clock ECO on release 1.0's layout; both sign-offs SIGNOFF PASS; shift insertion 333.3 ps at SS,4,77.9,85.3,0.0,5.0,4 edges at global route (release 1.0's; none added by the ECO),0,20937.3,48.24,132550
42,2026-12-22,8233f53,power estimate of gating the 25 macro clock pins from run 41's sign-off (58.47 mW predicted against 120.07 mW; no layout),4,not kept,not kept,not kept,not kept,not kept,not kept,not kept,not kept,not kept
43,2026-12-22,048ceb5,gate ECO trial on release 1.1's layout without resizing the gates' drivers (sign-off all but record passed; 58.48 mW; shift insertion 345.8 ps; not kept),4,not recorded,not recorded,0.0,4.5,4 edges at global route (release 1.0's; none added by the ECO),0,not recorded,not recorded,132589
44,2026-12-22,581de62,release attempt from a clean clone: three final DEFs equal to the working copy's; SIGNOFF ERROR (a release run may not record); CI 19 of 19 in 837 s,4,77.6,85.0,0.0,not signed off,4 edges at global route (release 1.0's; none added by the ECOs),0,20953.7,48.28,132583
45,2026-12-22,cb19971,release run of release 1.2 from a clean clone: gate ECO on release 1.1's layout; SIGNOFF PASS under --release (record written in the working copy first); 58.51 mW on the workload,4,77.6,85.0,0.0,4.3,4 edges at global route (release 1.0's; none added by the ECOs),0,20953.7,48.28,132583
46,2026-12-22,1df7b36,estimate of a 1 GHz core grade on release 1.2 (no release): release at cor_clk 1.000 ns with sign-off parasitics; sizing and threshold-swap ECO trial (8 threads) to +3.7 ps (flow extraction) and +5.8 ps (sign-off timing check); 60.97 mW; route ECO,4,not recorded,-85.2 (release at 1.000 ns); +3.7 (ECO trial),-3715.7 (release); 0.0 (ECO trial),4.5 (release); 5.1 (ECO trial),4 congestion markers before and after the ECO trial (release 1.0's),0,not recorded,not recorded,126355
47,2026-12-22,cbcdd11,testbench clear of clock edges with a full-rate phase (no layout change; final-gates rebuilt release 1.2 unchanged at 4 threads); whole sign-off of release 1.2 on it with --record: SIGNOFF PASS; bench_fullrate_drops 1419; 58.52 mW on the workload,4,77.6,85.0,0.0,4.3,4 edges at global route (release 1.0's; none added by the ECOs),0,20953.7,48.28,132583
48,2026-12-23,69cc3af,release 1.3 laid out from the repaired RTL (flow plus clock and gate stages); whole sign-off with --record: SIGNOFF FAIL on mutants 24/30 and die area open; 59.05 mW,4,not recorded,not recorded,0.0,1.1,7 edges at global route,0,22114,48.77,136804
49,2026-12-23,3cde3ab,release run of release 1.3 (make signoff from a clean clone: flow plus clock and gate stages at 4 threads; sign-off --release at 12 threads): SIGNOFF FAIL on goals (die area 53802 um2 listed in signoff/pending) alone; 30 passed; mutants 26/30; 59.05 mW,4,not recorded,not recorded,0.0,1.1,7 edges at global route,0,22114,48.77,136804
50,2026-12-24,43240ff,release 1.4 laid out from the RTL (flow plus clock and gate stages at 4 threads); record run with --record in the working copy; release run (make signoff from a clean clone with an empty HOME; sign-off --release at 12 threads): SIGNOFF FAIL on goals (die area 57607 um2 listed in signoff/pending) alone; 30 passed; mutants 26/30; 60.11 mW,4,not recorded,not recorded,0.0,4.1,11 congestion markers at global route,0,24311,49.50,151929
51,2026-12-24,af79cff,release 1.5 laid out from the RTL (flow plus clock and gate stages at 4 threads); whole sign-off with --record in the working copy: SIGNOFF FAIL on mutants 25/30 (26/30 after the last burst phase; source checks again with --record) and on size (150240 cells; listed in signoff/pending) and die area open; shift insertion 364.0 ps over 350 in the clock report; no release run; 62.43 mW,4,not recorded,not recorded,0.0,5.2,22 congestion markers at global route,0,28909,51.07,181780
52,2026-12-24,b1481ec,release 1.5 release run (clean clone with an empty HOME; flow plus clock and gate stages at 4 threads; final DEF equal to run 51's; sign-off --release at 10 threads): SIGNOFF FAIL on size and goals (die area) both in signoff/pending; 29 passed; record 18/18; mutants 26/30 and 17/20; clock report misses shift insertion 364.0 ps; other project checks passed; shift insertion trials on the routed path and the tree builder lowered nothing; 62.43 mW,4,not recorded,not recorded,0.0,5.2,22 congestion markers at global route,0,28909,51.07,181780
53,2026-12-25,93ba435,release 1.6 laid out from the RTL at 431ce0c (flow plus clock and gate stages at 4 threads); whole sign-off with --record in the working copy at 10 threads: SIGNOFF FAIL on gatesim (burst run no verdict in 20 minutes so two random runs not simulated) with die area and size and mutants 24/30 open in signoff/pending; 26 passed; faults 11/11; clock report misses shift insertion 373.2 ps; other project checks passed; CTS trials lowered nothing; no release run; 62.69 mW,4,not recorded,not recorded,0.0,4.4,45 congestion markers at global route,0,31522,51.33,189821
54,2026-12-26,58f1c03,testbench phase fields_without_valid in the reset_link run (no RTL or layout change): rtl/ passes in both simulators and the capture reset fault fails in both; CI of the commit on a clean clone with an empty HOME 20 passed and 0 failed with mutants 24/30 and 16/20 and coverage 99.04/97.35%; no layout or sign-off run,4,not run,not run,not run,not run,not run,not run,not run,not run,not run
55,2026-12-26,5e08248,release 1.7 laid out from the RTL at 5e08248 (flow plus clock and gate stages at 4 threads); whole sign-off with --record in the working copy at 10 threads at d9955fe: gatesim failed (fetch and reset_link on the routed netlist no verdict in 20 minutes) and mutants failed (pending row named both draws; the patched draw passes 26/30) with die area and size open; faults and record still running at the landing; clock report misses capture insertion 359.5 ps and shift insertion 417.3 ps and shift skew 98.3 ps; other project checks passed; CI equivalence step inconclusive and listed open,4,not recorded,not recorded,0.0,2.2,21 congestion markers at global route,0,35673,51.87,210502
