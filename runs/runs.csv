run,date,level,stage reached,wns_ps,tns_ps,hold_wns_ps,overflow,drc_count,area_um2,commit,note
001,2026-12-21,iqe_lane,synthesis,,,,,,,7d19e7e,first synthesis at TOPK_DEPTH 32: 33126 cells of which top-k 6974
002,2026-12-21,iqe_lane,placement,45.8,0,7.0,,,5862,5f8d37c,first placement at TOPK_DEPTH 32: 36452 cells placed; ideal clocks
003,2026-12-21,iqe_top,placement,148.2,0,35.7,,,5414,5f8d37c,first placement of the top on the placed lane abstract; ideal clocks
004,2026-12-21,iqe_lane,GDS and sign-off,91.9,0,14.3,0,0,5508,4e81dde,TOPK_DEPTH 16: 36550 cells placed; LVT only; memories' y put on the M4 track grid; own clock buffer per memory clock pin; hold ECO after routing; sign-off fails only mutants (83.3%)
005,2026-12-21,iqe_top,GDS and sign-off,126.2,0,9.2,0,0,6353,e914fe3,on the routed lane views: 42071 cells placed; root clock gates fixed at the lane clock pins; spacing rule off the lane clock nets; hold repair after routing; own GDS merge; sign-off fails gatesim (lane RTL assertion from a random start) and levels
006,2026-12-21,iqe_top,sign-off (stopped after ir),126.2,0,9.2,0,,6353,1f104d5,ir 6.50% VDD at the lanes; equiv against a re-synthesized netlist; gatesim passes
007,2026-12-21,iqe_top,GDS and sign-off,127.5,0,11.6,0,0,6422,61cf0ac,SIGNOFF PASS (29 checks); frozen RTL; M7 every 3.6 um and 2 um M8/M9 every 10 um; IR 2.03%; idle power 11.1%
008,2026-12-21,iqe_lane,GDS and sign-off checks (--only),88.6,0,14.2,0,0,5550,35c1761,status ports sts_fed and sts_postings; stream buffer and header bypasses; block-start gap 7 to 5 cycles; lane figure 795.9 under the fed-cycle definition; 150 signal pins
009,2026-12-21,iqe_top,GDS and sign-off checks (--only),156.0,0,10.9,0,0,5989,35c1761,on the lane views of run 008; 37327 cells placed; engine figure 6243.8; flat shift timing now clocks all 70968 registers
010,2026-12-21,both,make signoff from a clean checkout,88.6 / 156.0,0,14.2 / 10.9,0,0,5550 / 5989,8889843,SIGNOFF OPEN at both levels (29 checks passed each; open: throughput goals and the top's levels); hand-off files equal to runs 008 and 009 but the GDS date fields
011,2026-12-21,both,GDS and sign-off checks (--only),88.8 / 127.9,0,14.2 / 11.6,0,0,5576 / 6297,b12d403,posting latency L = 5 in the fed count (lane 800.0 engine 6400.0); spine units fenced at their columns (station 3 link share 492 to 265 ps; hold buffers up); lane memory clock buffers at M5 straps (lane drop back to 3.58 mV)
012,2026-12-21,both,make signoff --release from a clean checkout (stopped in the own scripts),88.8 / 127.8,0,14.2 / 11.6,0,0,5576 / 6297,a5e5d1c,lane SIGNOFF PASS (30 checks); top SIGNOFF FAIL on record only (figures of run 010 still recorded); own clock-tree check FAIL at the top (latency report counted lane clock pins: 262.4 ps); flat timing scan four-state SLVT floorplan drop feature latency withdrawn passed
013,2026-12-21,both,make signoff --release from a clean checkout,88.8 / 127.8,0,14.2 / 11.6,0,0,5576 / 6297,8c46d60,release 1.0: SIGNOFF PASS at both levels with the release bars (lane 30 checks; top 31); every own script passed; lane 800 and engine 6400 M postings/s with posting latency 5 cycles; hand-off files equal to runs 011 and 012 but GDS dates
014,2026-12-22,both,make signoff --release from a clean checkout,88.8 / 127.8,0,14.2 / 11.6,0,0,5576 / 6297,fd303e4,release 1.0.1: SIGNOFF PASS at both levels with the release bars (lane 30 checks; top 31); every own script passed; layouts and hand-off files equal to run 013 but GDS dates; aligned checks catch lane mutant 1 (lane 29 of 30) and top mutant 32 where drawn; top 28 of 30 (28 and 30 survive)
015,2026-12-22,both,final and views in the working tree (hold buffer recovery),87.7 / 120.2,0,2.3 / 2.4,0,0,5352 / 5970,42eba6a,scan chains restitched along the built tree; ingress input stage on an earlier branch (three placements tried); hold repaired to 2 ps only below the margin and not at global route; flat timing one corner a session; hold buffers lane 4277 -> 284 and top 6779 -> 1278
016,2026-12-22,both,make signoff --release from a clean checkout,93.1 / 129.8,0,2.3 / 1.3,0,0,5352 / 5970,42eba6a,release 1.1: SIGNOFF PASS at both levels with the release bars (lane 30 checks; top 31); every own script passed; layouts equal to run 015; hold buffers 284 / 1278; top 28 of 30 mutants (28 and 30 survive) and lane 29 of 30
017,2026-12-23,both,final and views in the working tree (top clock tree and spine buffers),93.1 / 187.8,0,2.3 / 0.012,0,0,5352 / 5548,8f4e1e2,repair keeps to the limits (4101 cure buffers gone); root gates buffered and gate/macro clock pins held to 48 ps TT; input stage on delay-cell port buffers with finer trims; no DC clock gates; six trunk builds and eight input stage placements tried; top hold buffers 1278 -> 639; slew and load buffers 4538 -> 643
018,2026-12-23,both,make signoff --release from a clean checkout,93.1 / 187.8,0,2.3 / 0.012,0,0,5352 / 5548,87929cb,release 1.2: SIGNOFF PASS at both levels with the release bars (lane 30 checks; top 31); own scripts passed but check-scan (trace stops at a CKINVDCx16 on scan_in[30]) and check-reset-flat (engine output open in the wrapper at the end of a chain); layouts equal to run 017; top 29 of 30 mutants
019,2026-12-23,both,development build to GDS and signoff run --record,93.3 / 161.1,0,5.2 / 4.8,0,0,5357 / 5551,925ff63,development of release 1.3: SIGNOFF PASS lane (29) and top (30) with --record; root buffers inside the tree (skew 121.1 -> 105.1 ps); hold margin 8 ps from measured shortfall plus crosstalk allowance; ingress bus double spacing; checks by Liberty function; fourteen top builds tried; first top signoff start killed by the memory limit
020,2026-12-24,both,make signoff --record from a clean checkout,81.1 / 178.9,0,7.2 / 5.3,0,0,5365 / 5573,0a1ea7a,RTL repair of reset edges / held register requests / decoder fetch: SIGNOFF PASS lane (29) and top (30) with --record; own scripts passed but check-flat-timing (hold FF -3.4 ps on s_axis inputs against a lane register reference) and check-clock-tree (top skew 126.3 ps against 125); input stage judged against a fresh reference register (first build 35355 cells); first start stopped on the bench run count
021,2026-12-24,iqe_top,four builds from the clock-tree stage to final,157.6,0,8.1,0,0,5569,e6aaf1f,input stage fed from one buffer beside its tree net's driver; s_axis port cells HB4xp67; top clock wires priced on M6; skew 126.3 -> 103.1 ps; flat hold FF -3.4 -> +3.2 ps; hold buffers 1190 -> 616 (build C chosen; D with a 20 ps shortfall took 837)
022,2026-12-24,both,make signoff --record from a clean checkout,81.1 / 166.6,0,7.2 / 5.7,0,0,5365 / 5569,e6aaf1f,SIGNOFF PASS lane (29); top failed rebuilt only (committed top views still those of run 020); every own script passed
023,2026-12-24,both,make signoff --record from a clean checkout,81.1 / 166.6,0,7.2 / 5.7,0,0,5365 / 5569,62d810c,SIGNOFF PASS lane (29) and top (30) with --record and every own script passed; layouts equal to run 022; signoff/pending empty
024,2026-12-24,iqe_top,four builds from the clock-tree stage to final,137.1,0,7.9,0,0,5526,bf7e8a2,slew and load buffers 790 traced to the scan restitch's chain ends reaching their ports through placement's buffers (scan_out[67] -110.2 ps before repair) and the repair taking out 915 buffers instead of ~1750; top keeps only port buffers (790 -> 482) and takes out hold buffers the routed top does not need (651 -> 519); skew 102.7 ps; flat hold FF +3.3 ps; build D chosen
025,2026-12-24,both,make signoff --record from a clean checkout,81.1 / 146.6,0,7.2 / 3.1,0,0,5365 / 5526,d7c1947,SIGNOFF PASS lane (29) and top (30) with --record and every own script passed; layouts equal to run 024 build D; top slew and load buffers 482 / hold buffers 519 / cells 31693; 89 min
026,2026-12-25,both,make signoff --record from a clean checkout,81.1 / 146.6,0,7.2 / 3.1,0,0,5365 / 5526,85f4219,SIGNOFF PASS lane (29) and top (30) with --record; bench cases inactive (lane and top) and carry_low/carry_high (top) added; recorded figures equal to run 025; mutants top 29/30 and 19/20 lane 27/30 and 20/20
