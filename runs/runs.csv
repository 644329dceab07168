run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,placed_cells,cell_area_um2,note
trial-8,tru_slice,4072666,place,-34.5,-68.9,not run,not run,not run,19634,5047.4,CONTEXTS 8; first full-size placement
trial-8,tru_filter,4072666,place,-207.6,-476.5,not run,not run,not run,29424,5144.5,CONTEXTS 8
trial-6,tru_slice,6bfa7a2,place,-5.6,-5.6,not run,not run,not run,17196,4689.8,CONTEXTS 6
trial-6,tru_filter,6bfa7a2,place,-157.1,-482.4,not run,not run,not run,28128,4961.8,CONTEXTS 6; sts_run input path
trial-6,tru,6bfa7a2,place,-243.9,-15794.7,not run,not run,not run,23614,48753.0,CONTEXTS 6; TOTAL read sum path; area is the whole core with the five partitions
trial-6b,tru,8125fe2,place,-168.9,-18875.4,not run,not run,not run,23275,48757.0,TOTAL read sum split; next path in the top logic
pass1-cts,tru_slice,88aa2ad,cts,3.0,0.0,5.0,not run,not run,18688,4878.1,tree padded to 373 ps at SS; 834 hold buffers
pass1-cts,tru_filter,88aa2ad,cts,2.3,0.0,5.0,not run,not run,34134,5611.2,tree 359 ps at SS; 5036 hold buffers
pass1-grt,tru_slice,88aa2ad,global route,-40.7,-40.7,-7.1,0,not run,18512,4841.5,repair reached +10.1 ps before legalization and reroute
pass1-grt,tru_filter,88aa2ad,global route,-167.1,-640.9,5.0,0,not run,not counted,not counted,scan_in setup after hold repair; repair reached -13.8 ps
pass1-final,tru_slice,5be1074,final,-41.9,-41.9,-16.3,0,0,17065,2552.4,whole signoff run: FAIL with 23 checks passed; DRC and LVS pass; cell area without macros
pass2-place,tru_slice,028f988,place,-2.7,-3.2,not run,not run,not run,17187,4694.4,scan chains by clock branch; register names kept
pass2-place,tru_filter,028f988,place,-52.1,-434.7,not run,not run,not run,27983,4967.3,
pass2-grt,tru_slice,028f988,global route,-2.2,-2.2,5.0,0,not run,18020,4811.0,464 hold buffers (834 in pass 1); second repair after the reroute
pass2-grt,tru_filter,028f988,global route,18.2,0.0,5.0,0,not run,30529,5352.7,1492 hold buffers (5036 in pass 1); 64% of the core
pass2-final,tru_slice,fe83e12,final,3.9,0.0,4.0,0,0,16564,2521.7,whole signoff: OPEN with 25 passed (rtl names and clock slew open); cell area without macros
pass2-final,tru_filter,30f89fc,final,3.5,0.0,1.8,0,0,29543,5323.9,whole signoff: OPEN with 25 passed (signal slew open); detailed route 134 min on 8 threads
pass2-place,tru,30f89fc,place,-195.3,-14686.6,not run,not run,not run,25623,not counted,soft blockage west of the filter; partitions' final views
pass2-cts,tru,30f89fc,cts,25.2,0.0,2.8,not run,not run,27993,not counted,top registers +6.0 ps on the partitions at FF; 1167 hold buffers
pass2-grt,tru,30f89fc,global route,not run,not run,not run,102856,not run,27993,not counted,global route does not converge; M6 over the slices
pass2b-place,tru,79e4273,place,-163.4,-11141.3,not run,not run,not run,25943,not counted,band channels 11.3 and 11.6 um; die 1.435:1; south pins east
pass2b-cts,tru,79e4273,cts,10.2,0.0,3.6,not run,not run,29019,not counted,top registers +6.6 ps on the partitions at FF; 1926 hold buffers
pass2b-grt,tru,79e4273,global route,not run,not run,not run,40986,not run,29019,not counted,overflow after two rounds; not converged
pass3-place,tru,c22b691,place,-347.7,-39590.1,not run,not run,not run,26486,not counted,density 0.40; guard layer; M6 straps cut at the partitions
pass3-cts,tru,c22b691,cts,-0.7,-0.7,not run,not run,not run,31308,not counted,tree stage before the last repair pass
pass3-grt,tru,c22b691,global route,-1314.4,-321024.1,-735.3,0,not run,31308,not counted,converged in 12 min 55 s; gated clock branches cross the die
pass3-grt-055,tru,c22b691,global route,not run,not run,not run,3834,not run,28758,not counted,density 0.55; 50 rounds; GRT-0116
pass3,tru_slice,b0bde54,final,17.0,0.0,1.8,0,0,17972,4816.2,sign-off OPEN; clock slew 61.09 ps at one pin
pass3,tru_filter,b0bde54,final,5.3,0.0,1.0,0,0,30534,5353.3,sign-off OPEN; signal slew 348.9 ps at 19 pins at SS
pass4-trial-place,tru,4ec3822,place,-162.3,-26557.3,not run,not run,not run,26196,not counted,filter column blocked; third pass's RTL; report before the placement estimate fix
pass4-trial-cts,tru,4ec3822,cts,11.2,0.0,not run,not run,not run,28705,not counted,filter column blocked
pass4-trial-grt,tru,4ec3822,global route,-21.4,-257.1,1.4,0,not run,29451,not counted,converged in 2 min 56 s
pass4-trial-route,tru,4ec3822,detailed route,not run,not run,not run,0,1,29451,not counted,57 passes in 1 h 03 min; one short at the filter's M6 obstruction
pass4,tru_slice,5ecd89a,final,15.9,0.0,1.5,0,0,16518,4774.2,routed ECO (one clock sink moved; rerouted); sign-off OPEN 26 passed; rtl open
pass4,tru_filter,5ecd89a,final,5.3,0.0,1.0,0,0,29548,5324.5,routed ECO (7 SLVT swaps); sign-off OPEN 25 passed; signal slew 320.3 ps at 1 pin
pass5-grt,tru_filter,033738b,global route,13.1,0.0,not counted,0,not run,30562,5356.1,10% slew margin in the global-route repair; 294 hold buffers
pass5,tru_slice,033738b,final,15.9,0.0,1.5,0,0,16518,2527.0,rebuilt from an empty build folder on 4 threads; equal to pass 4; sign-off OPEN 26 passed; rtl open; cell area without macros
pass5,tru_filter,40ead89,final,10.1,0.0,2.8,0,0,29576,5327.3,rebuilt on 10 threads; detailed route 2 h 15 min; ECO 3 SLVT swaps; sign-off PASS 26 passed
pass5a-grt,tru,033738b,global route,not run,not run,not run,0,not run,not counted,not counted,stopped on DPL-0036: three slew repeaters over the slices beyond the legalizer's window
pass5-place,tru,40ead89,place,-185.2,-517.9,not run,not run,not run,25012,not counted,request pins into the lane wake registers at the root gates
pass5-cts,tru,40ead89,cts,19.7,0.0,not run,not run,not run,27864,not counted,2 wide leaves split with 4 buffers; 2 late port register leaves hung higher; 1626 hold buffers
pass5-grt,tru,40ead89,global route,16.6,0.0,not counted,0,not run,29366,not counted,hold margin 10 ps and slew margin 20%; 33 cells over the slices legalized in a wider window
pass5,tru,40ead89,final,17.1,0.0,1.8,0,0,25095,4754.7,detailed route 51 min on 8 threads; threshold-swap ECO; sign-off FAIL 24 passed: ir 8.55%; clocks slew and port skew; 5 slew pins; stale slack row
pass5b,tru,a8be4bf,final,17.1,0.0,1.8,0,0,25095,4754.7,same databases; sign-off OPEN 25 passed; open: ir; clocks; electrical; levels (slice)
pass6,tru_slice,3a512c6,place,-22.8,-44.8,not run,not run,not run,17032,4674.4,last RTL change; outline frozen at 144.72 x 62.10 um; 8 threads
pass6,tru_slice,3a512c6,final,8.2,0.0,4.5,0,0,16379,2508.1,detailed route 34 min on 8 threads; sign-off PASS 28 passed (second run; the first failed on the stale rtl row and recorded wire length)
pass6,tru_filter,40ead89,final,10.1,0.0,2.8,0,0,29576,5327.3,fifth-pass databases with derated views; sign-off PASS 27 passed
pass6-place,tru,3a512c6,place,-5.0,-5.0,not run,not run,not run,24970,not counted,setup repair at placement; 14 threads
pass6-cts,tru,3a512c6,cts,4.0,0.0,not run,not run,not run,28417,not counted,2202 hold buffers on the derated views
pass6-grt,tru,3a512c6,global route,-0.7,-0.7,not counted,0,not run,30875,not counted,three late port register leaves hung higher (97.4 -> 38.9 ps); 1196 hold buffers
pass6,tru,3a512c6,final,20.3,0.0,1.0,0,0,26604,4868.5,detailed route 64 min on 14 threads; static drop 0.99%; sign-off FAIL 26 passed: ir and record stale; open: clocks (port skew 74.1 ps) and electrical (7 slew pins)
pass6b,tru,00e78a8,final,20.3,0.0,1.0,0,0,26604,4868.5,same databases; sign-off OPEN 28 passed; open: clocks (port skew); electrical (7 slew pins)
pass7-place,tru_filter,15bd832,place,-10.9,-22.1,not run,not run,not run,27997,4969.8,setup repair at placement (-50.6 ps before); minimum input delay 10 ps and output delay -3 ps from the earliest placed copy at FF; 4 threads
pass7,tru_slice,15bd832,final,8.2,0.0,4.5,0,0,16379,2508.1,rebuilt on 4 threads (the stages' real count in pass 6 too); minimum output delay -3 ps; same figures as pass 6; sign-off PASS 28 passed
pass7a,tru_filter,15bd832,final,-0.3,-0.4,not counted,0,0,29885,not counted,detailed route 3 h 34 min on 4 threads; sign-off run stopped after its slack check: setup -0.25 ps at dsp4_credit and -0.10 ps at req3_valid into the early ungated branch
pass7,tru_filter,7a8668c,final,6.3,0.0,3.0,0,0,29885,5350.9,ECO stage: 30 SLVT swaps within 10 ps and one clock leaf in RVT (flow +6.6 -> +13.1 ps); sign-off PASS 27 passed
pass7-place,tru,af3b262,place,-16.6,-16.6,not run,not run,not run,25451,not counted,438 partition output nets buffered beside their pins; setup repair at placement; 14 threads
pass7-cts,tru,af3b262,cts,7.3,0.0,not run,not run,not run,28631,not counted,819 hold buffers on the partitions' new views; 277 port registers 34.2 ps from their mean
pass7-grt,tru,af3b262,global route,0.0,0.0,not counted,0,not run,30826,not counted,port registers balanced in two rounds (73.5 -> 38.4 -> 33.8 ps); 240 hold buffers
pass7a,tru,03fb9ba,final,not counted,not counted,not counted,0,0,26555,not counted,detailed route 17.6 min on 14 threads; sign-off run stopped after parasitics failed on 417 nets named like their buffers
pass7,tru,af3b262,final,10.8,0.0,2.7,0,0,26555,4865.3,fill stage renames 160 escaped and 417 doubled names; sign-off OPEN 28 passed: port skew 48.4 ps passes; open: clocks (65.3 ps at 1 pin) and electrical (2 slew pins)
pass8-place,tru_slice,490fbda,place,-20.8,-41.1,not run,not run,not run,not counted,not counted,1.5:1 outline (147.744 x 60.48 um); 4 threads
pass8,tru_slice,490fbda,final,12.8,0.0,3.4,0,0,16351,2507.3,sign-off PASS 28 passed; drop 0.83% with M5 straps at 2.7 um; route 34 min on 4 threads
pass8-place,tru_filter,490fbda,place,-4.0,-4.0,not run,not run,not run,not counted,not counted,1.5:1 outline (147.744 x 59.40 um); 10 threads
pass8,tru_filter,ce8341a,final,0.5,0.0,1.5,0,0,29790,5358.6,sign-off PASS 27 passed; route 1 h 21 min on 10 threads (3 h 34 min on 4 before); patch stage swapped 3 clock buffers to SLVT (-9.3 -> +6.9 ps flow)
pass8-place,tru,84db67f,place,-6.5,-6.9,not run,not run,not run,not counted,not counted,315.576 x 210.600 um die (aspect 1.4985); 451 partition output nets buffered; 14 threads
pass8-cts,tru,84db67f,cts,3.9,0.0,not run,not run,not run,not counted,not counted,23 outlying sinks on own leaf buffers; 2394 hold buffers
pass8a-grt,tru,a16ea85,global route,not counted,not counted,not run,0,not run,not counted,not counted,stopped: DPL-0036 on 7 of 358 long-wire buffers over the slices
pass8-grt,tru,84db67f,global route,-225.8,-11934.8,not run,0,not run,not counted,not counted,stopped: RSZ-0060 in the second hold repair (1571 hold buffers)
pass9-cts,tru,28cde89,cts,4.1,0.0,not run,not run,not run,not counted,not counted,25 outlying sinks on own leaf buffers; 2401 hold buffers; wide leaves no longer split
pass9-grt,tru,28cde89,global route,21.6,0.0,not counted,0,not run,not counted,not counted,worst port register 102.4 -> 33.8 ps from the mean after leaves hung higher; 644 and 172 more hold buffers
pass9-patch,tru,98747ac,patch,not counted,not counted,not counted,0,120,not counted,not counted,stopped: copies of 3 leaf buffers for 14 slow sinks left 120 shorts with kept wires after a route of every net on its guides
pass9-patch,tru,cb16340,patch,not counted,not counted,not counted,0,24,not counted,not counted,stopped: one repeater left 24 shorts with kept M2 wires; the top is now left unpatched
pass9,tru,cbbd10b,final,24.2,0.0,0.36,0,0,26905,4958.5,detailed route 27 min on 14 threads; sign-off OPEN 28 passed: open clocks (86.2 ps at 14 pins) and electrical (376.9 ps at 1 pin); VSS drop 1.998%; flat timing 26 budget items fail
pass9,tru_slice,cbbd10b,final,12.8,0.0,3.4,0,0,16351,2507.3,the eighth pass's build signed off again by make signoff-tru_slice: PASS 29 passed (record check now compared)
pass9,tru_filter,cbbd10b,final,0.5,0.0,1.5,0,0,29790,5358.6,the eighth pass's build signed off again by make signoff-tru_filter: PASS 28 passed
pass9-trial,tru,cbbd10b,eco,30.1,0.0,3.6,0,0,not counted,not counted,scratch trial (not in the flow): sinks grouped within 12 um and every group but the largest on its own leaf buffer (119 sinks in 47 groups); clock slew 43.9 ps at TT; port register 66.5 ps from the mean; not signed off
release-1.0,tru_slice,5aab602,final,12.8,0.0,3.4,0,0,16351,2507.3,release run from an empty build folder: SIGNOFF PASS 29 passed; committed views equal the rebuilt ones; detailed route 49 min 37 s on 4 threads
release-1.0,tru_filter,5aab602,final,0.5,0.0,1.5,0,0,29790,5358.6,release run from an empty build folder: SIGNOFF PASS 28 passed; committed views equal the rebuilt ones; detailed route 1 h 42 min on 10 threads
release-1.0,tru,5aab602,cts,4.3,0.0,not counted,not run,not run,29506,not counted,release run: 2401 hold buffers; the ninth pass's record reads +4.1 ps at the same inputs
release-1.0,tru,5aab602,global route,-347.8,-10746.8,not counted,0,not run,not counted,not counted,release run stopped: DPL-0036 on 5 of the slew repair's buffers with 58 cells over the partitions; no verdict
fallback-grt,tru,5aab602,global route,-36.6,-99.1,not counted,0,not run,not counted,not counted,scratch run on the release's tree database with the wider second legalizing window (120 x 80 um): the stage ended; setup not met at global route
trial-3,tru,5aab602,cts,-2.7,-2.7,not counted,not run,not run,not counted,not counted,scratch trial (not in the flow): groups of sinks 40 um or more from their leaf buffer moved (43 sinks in 27 groups); u_slice2 and u_slice3 clock pins padded; wire bound 100 um; 2087 hold buffers
trial-3,tru,5aab602,global route,16.0,0.0,not counted,0,not run,not counted,not counted,scratch trial: first routes -131.6 ps; 143 and 304 more hold buffers
trial-3,tru,5aab602,eco,30.8,0.0,-4.3,0,0,not counted,not counted,scratch trial: clock slew 47.2 ps at TT with no pin over 60; slow register input 559.6 ps; sign-off fails hold (-15.8 ps at FF from scan_in[0]) and slew; flat timing hold -22.4 ps and 31 items fail; not adopted
trial-4,tru,4d52ce8,cts,4.1,0.0,not counted,not run,not run,not counted,not counted,scratch trial (not in the flow): grouping rule of trial 3 and repeaters on two untimed nets over 130 um; 2383 hold buffers
trial-4,tru,4d52ce8,global route,-63.0,-266.6,not counted,0,not run,not counted,not counted,scratch trial: +25.4 ps after setup repair and -63.0 ps after two hold repairs; not adopted
trial-5,tru,9599fcc,global route,-175.9,-3574.2,not counted,0,not run,not counted,not counted,scratch trial (not in the flow): trial 4 and clock repeaters every 50 um; register spread 179.5 ps at SS; ports budgeted again -55.3 ps; stopped after the first hold repair
trial-7,tru,9599fcc,global route,-206.3,-7029.8,not counted,0,not run,not counted,not counted,scratch trial (not in the flow): trial 4 and the tree builder's buffers every 50 um; spread 147.6 ps at SS; stopped at the first routes
trial-8,tru,9599fcc,global route,-5.8,-10.4,not counted,0,not run,not counted,not counted,scratch trial: trial 4 and the ports budgeted again on the first routes; first routes -73.8 ps; 158 hold buffers and 28 at single loads; taken into the flow
trial-9,tru,9599fcc,global route,-464.5,-23546.5,not counted,0,not run,not counted,not counted,scratch trial (not in the flow): the lone-sink rule with trial 4's repeaters and the ports budgeted again; a lone-sink copy 369.5 ps behind an 80.1 fF net; stopped at the first routes
eleventh-1,tru,4e82a5d,sign-off,8.5,0.0,-7.0,0,0,not counted,not counted,scratch build of trial 8's flow with the via strips along the partitions' edges and without the ECO stage's new swaps; sign-off FAIL: hold -7.0 ps at FF; port skew 52.9 ps; slew 356.2 ps at 1 pin; clock slew 43.6 ps; rebuilt against older views
eleventh-4,tru,4e82a5d,sign-off,22.6,0.0,3.9,0,0,not counted,not counted,the same routed database with the ECO stage of 4e82a5d; sign-off FAIL only on the removable clocks pending row and on rebuilt/levels/record of a scratch folder; OPEN slew 356.2 ps at 1 pin; flat timing hold -0.4 and -12.1 ps and 25 budget items fail
twelfth-1,tru,178f080,global route,10.6,0.0,not counted,0,not run,not counted,not counted,scratch build of the top on the eleventh pass's copies of the release run's partitions from its tree database: the final slew rounds left 2 clock buffer inputs over 320 ps on the routes; the balancing step took its leaves in another order than the eleventh pass's build; its detailed route was stopped at iteration 0 for a build of 16ebeb5
twelfth-2,tru,16ebeb5,global route,-5.8,-10.4,not counted,0,not run,not counted,not counted,scratch build of the top from the release run's tree database (equal byte for byte to the eleventh pass's): leaves taken in the order of their names; one final slew round; its committed views are this build's
thirteenth-1,tru_slice,c85f794,sign-off,12.8,0.0,3.4,0,0,16351,2507.3,rebuild from a clean clone; views equal to the committed ones; SIGNOFF PASS at 5998008
thirteenth-2,tru_filter,c85f794,sign-off,-10.0,-39.0,-6.7,0,0,30328,5377.8,rebuild from a clean clone with sts_allocated and sts_configured; SIGNOFF OPEN at bfdbc56 on slack and clocks (port registers 57.8 ps from their mean)
thirteenth-3,tru,c85f794,sign-off,28.5,0.0,0.7,0,0,28735,5169.3,rebuild from a clean clone with the merge bypass; SIGNOFF OPEN at 23dc3d2 on clocks (clock pin 69.5 ps at TT; port registers 62.3 ps from their mean at FF) and levels
fourteenth-1,tru_filter,1b10b1d,routed ECO,-16.6,-60.6,2.5,0,not run,not counted,not counted,copy of the thirteenth pass's rebuild from its fill stage with the top's routed repair and a 5 ps hold guard on setup swaps: 897 SLVT and 77 RVT swaps; port registers 47.4 ps from their mean; settings not kept
fourteenth-2,tru_filter,822aeb4,retiming,not run,not run,not run,0,111,not counted,not counted,on fourteenth-1: 5 clock pins moved and 9 hold buffers off and 1 on (predicted setup +12.5 to +20.3 ps and hold +11.7 to +16.5 ps on the five credit registers); the route of the 16 changed nets stopped on 111 markers on them after two passes (1222 in all); not kept
fourteenth-3,tru,680b1dc,global route,not run,not run,not counted,not run,not run,not counted,not counted,tree and global route of the thirteenth pass's placement with port register skew judged at SS and FF: port registers within 29.1 ps of their mean at both on the first global routes; stopped after its first balancing; not kept
fourteenth-4,tru_filter,d791cfb,sign-off,5.2,0.0,0.9,0,2,not counted,5377.2,fourteenth-1 retimed with the held route (16 nets clean in 148 s); views committed at 9ead4e7 and put back after; sign-off FAIL on routing (6 M3 corner spacings between rerouted clock leaf nets and held nets) and OPEN on drc (2 M3.S.6 in 36 of 90 windows); slack and clocks pass; not kept
fourteenth-5,tru_filter,4da7c2b,retiming,not run,not run,not run,0,not run,not counted,not counted,held route with held nets near a routed corner released: round 1 found 27 held nets near 10 routed ones; the global router crashed on the pin taken off to route them again; not kept
fourteenth-6,tru,4d387f2,global route,-29.0,-35.5,not counted,not run,not run,not counted,not counted,on fourteenth-4's filter views with retiming and port register skew judged at SS and FF: port registers 54.0 ps from their mean on the first global routes and 34.1 ps after two balancing rounds; stopped by hand in the global-route stage; not kept
fifteenth-1,tru_filter,50078ac,sign-off,5.3,0.0,0.6,0,0,not counted,5377.2,thirteenth pass's filter from its ECO stage with threshold repair (5 ps hold guard) and routed retiming: 5 clock pins moved and 9 hold buffers off and 1 on; held route in 2 rounds (6 M3 corner spacings blocked); SIGNOFF PASS
fifteenth-2,tru,50078ac,global route,-64.4,not counted,-189.4,not counted,not run,not counted,not counted,top rebuilt on fifteenth-1's views with port register skew judged at SS and FF; a lone west-edge register's leaf copy beside it 197 um from its input's driver: -475.2 ps before repair; stopped in the hold repair; not kept
fifteenth-3,tru,c7cd170,sign-off,31.8,0.0,3.9,0,not run,not counted,not counted,fifteenth-2 with far leaf copies halfway (-65.1 ps at the end of global route); 6 route markers at the filter's east edge mended by the held route; retimed (1 clock pin moved); sign-off FAIL on clocks (config_offered_q[2] 54.5 ps at TT and 62.3 ps at FF) and routing (a rerouted clock net on M8); stopped before drc and levels; figures here from the retiming stage's extraction; not kept
fifteenth-4,tru,c7cd170,retiming,19.8,0.0,3.5,0,not run,not counted,not counted,trial on fifteenth-3's retimed database: a BUFx12f repeater halfway along the 96 um clock branch to the west-edge leaf with the held route and an extraction: config_offered_q[2] -7.6/+0.7/+5.8 ps from the mean at SS/TT/FF; scratch scripts; not kept
fifteenth-1b,tru_filter,fed6f42,sign-off,5.3,0.0,0.6,0,0,not counted,5377.2,fifteenth-1 built again with the held route's blockages above M6 and the retiming repeater move: the same choices and markers; views byte-equal; SIGNOFF PASS
fifteenth-5,tru,a640c3d,sign-off,13.3,0.0,0.8,0,0,19481,5169.5,fifteenth-3 with the retiming repeater on the west-edge clock branch (config_offered_q 31.3/22.1/19.4 ps worst port register skew at SS/TT/FF) and underflow_q[6] moved; sign-off at a640c3d failed levels and record only (the slice's run had not ended); signed off again: SIGNOFF PASS
sixteenth-1,tru,7d8dde8,global route,-20.5,-26.4,-0.2,0,not run,not counted,not counted,trial of the budget views on the committed partition views with estimated filter latencies on 4 threads: 4635 hold buffers in the tree stage; stopped in detailed route; not kept
sixteenth-2,tru_slice,afb3694,sign-off,12.8,0.0,3.4,0,0,16351,2507.3,rebuild from an empty build folder; views equal to the committed ones; SIGNOFF PASS 29 passed
sixteenth-2,tru_filter,2ef335a,sign-off,1.6,0.0,3.1,0,0,not counted,5376.9,rebuild from an empty build folder; views differ from the fifteenth pass's and are committed; sign-off before that: every check but rebuilt passed
sixteenth-2,tru,7d8dde8,tree,not counted,not counted,-11.6,not run,not run,not counted,not counted,tree stage against the budget views stopped at the hold repair's cap (RSZ-0060) with 5879 buffers; not kept
