run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,utilization_pct,commit_or_note
slice-01-place,2026-12-22,tournus_slice,3_place,154,0,-0.3,0,n/a,21070,17635,53.2,867c0d2 (RTL 58938d2; ideal clocks; hold before the tree)
top-01-place,2026-12-22,tournus,3_place,-87,-589,0.45,0,n/a,9089,121579,67.1,e21b576 (placeholder slice views from slice-01; ideal clocks)
top-02-place,2026-12-22,tournus,3_place,78.6,0,-1.7,0,n/a,9104,121579,n/a,RTL 8148131 + scan-swap SDC fix; placeholder slice views from slice-01; func mode at SS; flow mode -42 ps on scan_en
slice-03-place48,2026-12-22,tournus_slice,3_place,74.5,0,-0.4,0,n/a,23454,18489,53.1,CACHE_ENTRIES 48 and outline 93.04 x 198.72 given on the command line to the flow of 511d329; ideal clocks
slice-02-cts,2026-12-22,tournus_slice,4_cts,3.5,0,10.0,n/a,n/a,24304,17635,56.3,32-entry slice of slice-01; own clock hooks (0bdf993); placement parasitics; insertion 243 to 285 ps at SS; skew 41.5 ps
slice-04-route,2026-12-22,tournus_slice,6_final,-23.6,-44.3,-8.0,0,2,24461,17635,56.3,32-entry slice of slice-02; func mode with SPEF per corner; two M4 spacing markers between abutted banks; superseded by 48 entries
slice-05-route,2026-12-22,tournus_slice,6_final,6.1,0,-6.3,0,0,26938,18489,55.5,48-entry slice from 4cee1aa; insertion 208 to 261 ps at SS; skew 52.9 ps; whole signoff run slice-05: slack (hold) and electrical (slew) open; mutants 23 of 30
slice-06-route,2026-12-22,tournus_slice,6_final,6.1,0,-6.3,0,0,26938,18489,55.5,rerun of slice-05 on a new machine from 4ea6df7 flow files; same figures; views with typical; whole signoff run slice-06 recorded
top-03-route,2026-12-22,tournus,6_final,39.2,0,-178.8,0,0,10006,121702,70.1,own clock hooks (29fb168); built against the slice's 4_cts views; signoff hold at SS on axil_rst_n; flat skew 131.6 ps
slice-07-route,2026-12-23,tournus_slice,5_2_route (stopped),25.3,0,n/a,0,3176 (pass 1 at 80%),n/a,19645,n/a,frozen outline; density 0.45; M7 pins at 2.7 um; stopped in detailed routing for slice-08 (10567 markers after pass 0)
slice-08-route,2026-12-23,tournus_slice,6_final,30.3,0,14.2,0,0,30383,19645,55.9,7570d9f; global-route reserve on M2 to M4; detailed route 2 h 44 min; 3441 more repair buffers than slice-06 from the 20 ps hold margin
top-04-route,2026-12-23,tournus,6_final,-27.0,-27.0,-3.9,0,0,10337,125125,70.4,78a1c91; WNS and TNS from the flow report, which loads both corners (one bus path); frozen outline on slice-08's final views; bus hold stage; lockup latch; signoff hold 1 scan hop at FF; slew 9 pins; IR VDD 1.13% VSS 1.29%; flat skew 94.8 ps at SS
slice-09-route,2026-12-23,tournus_slice,6_final,25.4,0,3.0,0,0,27725,19645,54.4,b00a4ab; hold margin 10 ps and 20 ps on root-port inputs; detailed route 1 h 56 min; signoff FAIL on clock slew at TT 70.7 ps (gated skid tree leaves to 96 um)
top-05-route,2026-12-23,tournus,6_final,6.2,0,8.0,0,0,10448,125125,n/a,887c248; slice-08 views without input drivers; ECO stage in route; signoff FAIL on port skew 50.96 ps only (plus obsolete pending rows); flat boundary hold -4.0 ps
top-07-clock,2026-12-23,tournus,4_1_cts (stopped),n/a,n/a,n/a,n/a,n/a,n/a,125125,n/a,port registers re-hung at the tree stage made port skew worse (taps near the east spine all late); change withdrawn
slice-10-route,2026-12-23,tournus_slice,6_final,27.5,0,3.8,0,0,27634,19645,54.4,5df79c0; clock-leaf repeaters; detailed route 2 h 0 min; clock slew at TT 42.9 ps (was 70.7); signoff FAIL only on the stale pending row of clocks (removed in 796207c)
top-08-clock,2026-12-23,tournus,5_route (ECO stopped),n/a,n/a,n/a,0,103 (ECO route),n/a,125125,n/a,867888a; clock_fix.tcl on top-06's placement; port registers at SS -42.1/+55.0 ps about their mean on the extracted routed layout (top-06 -31.0/+68.9); clock pin slew at TT 37.2 ps; ECO route stuck at 103 markers
top-09-route,2026-12-23,tournus,6_final,54.3,0,9.7,0,0,10282,125125,70.4,796207c/4127b68; against slice-10; clock_fix.tcl and port ECO (8 moves); port skew 40.2 ps at SS; clock slew 37.4 ps; IR VDD 1.13% VSS 1.29%; flat hold +4.8 ps and skew 86.1 ps (build/measure10); signoff items all pass in the quick run of clocks; whole run see runs/top-09-route.rst
release-1.0-slice,2026-12-24,tournus_slice,6_final,27.5,0,3.8,0,0,27634,19645,54.4,149b72b (v1.0); make signoff from a clean checkout; slice-10 reproduced; detailed route 46 min 54 s; SIGNOFF PASS (--record and --release)
release-1.0-top,2026-12-24,tournus,6_final,54.3,0,9.7,0,0,10282,125125,70.4,149b72b (v1.0); make signoff from a clean checkout; top-09 reproduced; SIGNOFF PASS (--record and --release); flat hold +4.8 ps and skew 86.1 ps; make measure PASS
eco-1.1-slice-a1,2026-12-24,tournus_slice,6_final (eco),27.9,0,3.6,0,n/a,27796,19645,54.5,bac4d0d; first routing attempt (held wires) of the functional ECO on a rebuilt 1.0 slice; 245 cells added 83 removed 625 nets rerouted; SIGNOFF FAIL (routing drc lvs gatesim; signoff/pending)
eco-1.1-top-a1,2026-12-24,tournus,6_final (eco),53.4,0,9.6,0,n/a,n/a,125125,n/a,bac4d0d; first routing attempt (held wires) of the functional ECO on a rebuilt 1.0 top against the slice's 1.1 views; 406 cells added 408 removed 1536 nets rerouted; SIGNOFF FAIL (routing drc levels gatesim; signoff/pending)
eco-1.1-slice,2026-12-25,tournus_slice,6_final (eco),27.4,0,4.1,0,0,27794,19645,54.5,c1d5421; functional ECO routed in place on a rebuilt 1.0 slice; 243 cells added 83 removed 4592 nets rerouted; SIGNOFF PASS (build/signoff/tournus_slice_eco)
eco-1.1-top,2026-12-25,tournus,6_final (eco),53.9,0,8.8,0,0,10285,125125,70.3,c1d5421; functional ECO routed in place against the slice's 1.1 views; 411 cells added 408 removed 2325 nets rerouted; SIGNOFF FAIL (electrical: 7 pins up to 203.1 ps slew at SS; signoff/pending)
release-1.1-slice,2026-12-25,tournus_slice,6_final (eco),26.9,0,4.0,0,0,27805,19645,54.5,66b0232 (v1.1); make signoff from a clean checkout; functional ECO on the rebuilt 1.0 slice; 254 cells added 83 removed 4608 nets rerouted; ECO routes 3078 s and 2841 s; SIGNOFF PASS (--record and --release)
release-1.1-top,2026-12-25,tournus,6_final (eco),53.5,0,8.8,0,0,10301,125125,70.4,66b0232 (v1.1); make signoff from a clean checkout; functional ECO against the slice's 1.1 views; 427 cells added 408 removed 2343 nets rerouted; SIGNOFF PASS (--record and --release); flat hold +5.0 ps and skew 86.2 ps; make eco-measure PASS
eco-1.2-slice,2026-12-25,tournus_slice,6_final (eco),26.9,0,4.0,0,0,27805,19645,54.5,700bfe1; eco/tournus-1.2.patch on the rebuilt 1.0 slice (the slice's part is 1.1's); 254 cells added 83 removed 4608 nets rerouted; SIGNOFF PASS (--record)
eco-1.2-top-a1,2026-12-26,tournus,7_3_repaired (eco),-33.6,n/a,25.6,0,0,n/a,125125,n/a,700bfe1 and the repair of 8a7cc1a; reset gates of the twelve handshake ports with rst_n taps; 446 cells added 409 removed; edit route 999 s; repair route 1143 s; eco_route report at SS: rp0_vdt_valid 33.6 ps over the 0.5 ns bound and three slews of 293 to 417 ps; not signed off
eco-1.2-top,2026-12-26,tournus,6_final (eco),53.2,0,9.1,0,0,10414,125125,70.4,bef59df and the [frozen] table of b0088c5; reset taps with repeaters along a way round the slices; 541 cells added 409 removed 1 resized 2475 nets rerouted; edit route 1234 s; repair route 1221 s; rst_n paths 116.7 ps or more inside the 0.5 ns bound at SS; SIGNOFF PASS (build/signoff/tournus_eco_r2)
