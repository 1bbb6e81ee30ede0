run,level,stage reached,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
2026-12-21-slice-1,mre_slice,placement,42.0,0.0,,,,1217.3,partition-placement.rst
2026-12-21-slice-2,mre_slice,placement,28.5,0.0,-7.4,,,1453.6,partition-placement.rst
2026-12-21-slice-3,mre_slice,placement,8.6,0.0,,,,1453.6,partition-placement.rst
2026-12-21-lookup-1,mre_lookup,placement,-72.0,,,,,,partition-placement.rst
2026-12-21-lookup-2,mre_lookup,placement,8.7,0.0,-8.8,,,,partition-placement.rst
2026-12-21-lookup-3,mre_lookup,placement,39.6,0.0,,,,1221.9,partition-placement.rst
2026-12-21-lookup-4,mre_lookup,placement,2.4,0.0,,,,1221.9,partition-placement.rst
2026-12-21-top-1,mre_top,placement,-227.9,-4906.5,,,,,top-placement.rst
2026-12-21-top-2,mre_top,placement,-14.0,-25.1,,,,,top-placement.rst
2026-12-21-top-3,mre_top,placement,105.6,0.0,45.0,,,2270.0,top-placement.rst
2026-12-22-slice-cts,mre_slice,clock tree,9.1,0.0,8.0,,,1730.3,partition-back-end.rst
2026-12-22-slice-grt,mre_slice,global route,-1.4,-1.4,-24.6,0,,1749.8,partition-back-end.rst
2026-12-22-slice-route,mre_slice,detailed route (stopped),,,,0,443,1749.8,partition-back-end.rst
2026-12-22-slice-fp2,mre_slice,global route,55.1,0.0,,60 markers,,,slice-floorplan-variants.rst
2026-12-22-slice-fp3,mre_slice,power grid (failed),,,,,,,slice-floorplan-variants.rst
2026-12-22-lookup-cts,mre_lookup,clock tree,9.5,0.0,8.0,,,,partition-back-end.rst
2026-12-22-lookup-grt,mre_lookup,global route,-57.1,-97.7,7.9,0,,,partition-back-end.rst
2026-12-22-lookup-final,mre_lookup,GDS,-104.1,-385.3,-2.2,0,1,1379.6,partition-back-end.rst
2026-12-22-top-cts,mre_top,clock tree,-82.0,-361.0,-205.0,,,2629.9,top-back-end.rst
2026-12-22-top-grt,mre_top,global route,-190.0,-2331.0,-232.0,0,,,top-back-end.rst
2026-12-22-top-final,mre_top,GDS,-153.0,-547.0,-202.0,0,0,,top-back-end.rst
2026-12-22-slice-4,mre_slice,placement,37.8,0.0,,,,1491.7,partition-back-end.rst
2026-12-22-lookup-5,mre_lookup,placement,1.4,0.0,,,,,partition-back-end.rst
2026-12-22-lookup-6,mre_lookup,clock tree,11.5,0.0,7.6,,,,partition-back-end.rst
2026-12-22-slice-fp4,mre_slice,global route,0.2,0.0,2.7,0,,1704.7,slice-floorplan-variants.rst
2026-12-22-slice-5,mre_slice,GDS and sign-off,-4.8,-9.1,3.0,0,0,1706.1,partition-back-end.rst
2026-12-22-lookup-7,mre_lookup,GDS and sign-off (with 3 router markers),-71.3,,1.5,0,3,1570.0,partition-back-end.rst
2026-12-22-slice-eco1,mre_slice,timing ECO (crashed in detailed route),,,,,,,partition-back-end.rst
2026-12-22-slice-6,mre_slice,GDS,10.0,0.0,2.4,0,0,,partition-closure.rst
2026-12-22-slice-7,mre_slice,GDS,5.9,0.0,3.3,0,0,,partition-closure.rst
2026-12-22-slice-8,mre_slice,GDS and sign-off,17.4,0.0,8.5,0,0,1630.4,partition-closure.rst
2026-12-22-lookup-8,mre_lookup,global route (overflow),,,,778,,,partition-closure.rst
2026-12-22-lookup-9,mre_lookup,global route (overflow),,,,2122,,,partition-closure.rst
2026-12-22-lookup-10,mre_lookup,detailed route (1 marker),5.5,0.0,5.0,0,1,,partition-closure.rst
2026-12-22-lookup-11,mre_lookup,GDS,-74.1,-383.6,-0.9,0,0,,partition-closure.rst
2026-12-22-lookup-12,mre_lookup,GDS and sign-off,28.5,0.0,4.1,0,0,1515.6,partition-closure.rst
2026-12-22-lookup-13,mre_lookup,detailed route (2 markers),30.7,0.0,11.6,0,2,,partition-closure.rst
2026-12-22-top-4,mre_top,clock tree,-9.5,-48.3,-77.4,,,3040.8,top-back-end.rst
2026-12-22-top-5,mre_top,clock tree,-17.2,-130.5,9.7,,,3079.2,top-back-end.rst
2026-12-22-slice-9,mre_slice,GDS and sign-off,17.3,0.0,7.9,0,0,1630.4,partition-closure.rst
2026-12-22-top-6,mre_top,global route (overflow),-16.5,-20.2,8.0,52,,3068.1,top-back-end.rst
2026-12-22-lookup-14,mre_lookup,GDS and sign-off,41.0,0.0,5.0,0,0,1516.3,partition-closure.rst
2026-12-22-slice-10,mre_slice,GDS and sign-off,11.4,0.0,6.4,0,0,1632.0,partition-closure.rst
2026-12-22-top-7,mre_top,global route (repair on the first H-tree routes),,,-93.5,0,,,top-back-end.rst
2026-12-22-top-8,mre_top,global route (router crash in repair),,,,,,,top-back-end.rst
2026-12-22-top-9,mre_top,GDS and sign-off (no typical views),2.7,0.0,11.9,0,0,3100.9,top-back-end.rst
2026-12-22-top-10,mre_top,GDS,-1.4,-1.4,9.0,0,0,3098.3,top-back-end.rst
2026-12-22-top-11,mre_top,GDS,-0.6,-0.6,9.0,0,0,3098.3,top-back-end.rst
2026-12-22-top-12,mre_top,GDS and sign-off,7.6,0.0,9.0,0,0,3102.2,top-back-end.rst
2026-12-22-top-13,mre_top,GDS (scratch folder; not kept),-760.7,-4755.6,-12.6,0,0,3140.8,top-back-end.rst
2026-12-22-slice-11,mre_slice,GDS (narrowed copy port; hold buffers 10.28%),23.9,0.0,5.7,0,0,1607.3,partition-closure.rst
2026-12-22-lookup-15,mre_lookup,GDS (same as lookup-14),41.0,0.0,5.0,0,0,1514.9,partition-closure.rst
2026-12-22-slice-12,mre_slice,GDS (hold repair with HB1xp67 to HB4xp67; 10.07%),22.6,0.0,7.5,0,0,1603.5,partition-closure.rst
2026-12-22-lookup-16,mre_lookup,GDS (hold repair with HB1xp67 to HB4xp67),42.9,0.0,3.8,0,0,1501.2,partition-closure.rst
2026-12-22-slice-13,mre_slice,GDS and sign-off (hold repair with HB1xp67; 7.93%),37.4,0.0,2.9,0,0,1566.1,partition-closure.rst
2026-12-22-lookup-17,mre_lookup,GDS and sign-off (hold repair with HB1xp67),39.3,0.0,2.5,0,0,1494.3,partition-closure.rst
2026-12-22-slice-14,mre_slice,GDS and sign-off (rebuilt from the floorplan; not the same database as slice-13),31.0,0.0,5.7,0,0,1565.8,partition-closure.rst
2026-12-22-top-15,mre_top,clock tree (top tap balanced without bound; tap skew 39.1 ps),-31.9,-187.3,6.0,,,3027.9,top-closure.rst
2026-12-22-top-16,mre_top,clock tree (top tap within 15 ps; global route overflow 17516 in scratch),-40.6,-537.8,11.4,17516,,3100.3,top-closure.rst
2026-12-22-top-17,mre_top,global route (copy buffers 1 and 2 under the lookup; overflow 14521),-13.8,-25.1,10.1,14521,,2990.3,top-closure.rst
2026-12-22-top-18,mre_top,GDS and sign-off (lookup 2.16 um lower; band 14.04 um under the slices),9.1,0.0,1.0,0,0,3048.7,top-closure.rst
2026-12-22-top-19,mre_top,GDS (ECO repair held to 100 um wires; tap skew 27.0 ps; not kept),-110.5,-1879.9,4.6,0,0,3053.5,top-closure.rst
2026-12-22-top-20,mre_top,ECO detailed route (as top-19 with clock nets kept; stopped),,,,0,,,top-closure.rst
2026-12-23-top-21,mre_top,GDS (fence rule for repeaters; ECO stopped on DRT-1231 then routed every signal net; -5.2 ps hold at FF; not kept),-17.9,-17.9,-5.2,0,0,3040.2,top-closure.rst
2026-12-23-top-22,mre_top,GDS and sign-off (repeaters and output buffers keep their fence; port window; Vt closing),13.8,0.0,8.2,0,0,3046.4,top-closure.rst
2026-12-23-release-1,mre_slice,release 1.0 (clean clone of c64bcf2; SIGNOFF PASS),37.4,0.0,2.9,0,0,1566.7,release-1.0.rst
2026-12-23-release-1,mre_lookup,release 1.0 (clean clone of c64bcf2; SIGNOFF PASS),39.3,0.0,2.1,0,0,1495.7,release-1.0.rst
2026-12-23-release-1,mre_top,release 1.0 (clean clone of c64bcf2; SIGNOFF FAIL on slack; record and pending row stale),-8.3,-8.3,8.6,0,0,3049.7,release-1.0.rst
2026-12-23-budgets-1,mre_slice,sign-off timing against the committed port budgets (release database of c64bcf2; every timing check passes),13.6,0.0,2.9,,,,port-budgets.rst
2026-12-23-budgets-1,mre_lookup,sign-off timing against the committed port budgets (release database of c64bcf2; every timing check passes),39.3,0.0,0.5,,,,port-budgets.rst
2026-12-23-top-23,mre_top,GDS (routed stages read the SDC after their parasitics; one-root tree; close and final run by hand after the ECO; hold -8.4 ps at FF on clock pads timed without wires; not kept),4.5,0.0,-8.4,0,0,3045.3,top-closure.rst
2026-12-23-top-24,mre_top,GDS and sign-off (two roots; LVT gated branches; far sinks moved; SIGNOFF FAIL on electrical; open clocks),4.8,0.0,11.1,0,0,2998.0,top-closure.rst
2026-12-23-top-25,mre_top,ECO (branch trim; stopped by hand after the ECO; superseded by top-26),,,,0,0,,top-closure.rst
2026-12-23-budgets-2,mre_slice,full sign-off against the committed port budgets on the main build (first try failed DRC and LVS on a GDS older than its database),13.6,0.0,2.9,,0,1566.7,top-closure.rst
2026-12-23-budgets-2,mre_lookup,full sign-off against the committed port budgets on the main build (SIGNOFF PASS),39.3,0.0,0.5,,0,1495.7,top-closure.rst
2026-12-23-top-26,mre_top,GDS and sign-off (scan-enable buffers in their fences; leaves of 20 within 40 um; SIGNOFF FAIL on levels and a stale pending row; open clock-pin slew on 2 pins),35.7,0.0,10.6,0,0,3000.8,top-closure.rst
2026-12-23-release-2,mre_slice,release 1.1 (clean clone of 1482e29; SIGNOFF PASS and PASS under --release; ports timed against the budgets),13.6,0.0,2.9,0,0,1566.7,release-1.1.rst
2026-12-23-release-2,mre_lookup,release 1.1 (clean clone of 1482e29; SIGNOFF PASS and PASS under --release; ports timed against the budgets),39.3,0.0,0.5,0,0,1495.7,release-1.1.rst
2026-12-23-release-2,mre_top,release 1.1 (clean clone of 1482e29; SIGNOFF PASS and PASS under --release),26.9,0.0,10.6,0,0,3002.2,release-1.1.rst
2026-12-23-budgets-3,all levels,flat timing of release 1.1's layout (commit 1482e29) under the shift constraints that leave scan_en free; port budget tables,10.2,0.0,2.5,,,,release-1.2.rst
2026-12-23-shift-1,mre_slice,sign-off timing of release 1.1's layout under the new shift constraints and budgets (every clock pin clocked; PARTIAL),14.6,0.0,2.9,,,,release-1.2.rst
2026-12-23-shift-1,mre_lookup,sign-off timing of release 1.1's layout under the new shift constraints and budgets (descriptor hold against the new budgets missed; FAIL),39.3,0.0,-6.5,,,,release-1.2.rst
2026-12-23-shift-1,mre_top,sign-off timing of release 1.1's layout under the new shift constraints (every clock pin clocked; PARTIAL),26.9,0.0,10.6,,,,release-1.2.rst
2026-12-23-repeat-1,mre_top,stage pairs from release 1.1's databases (placement did not repeat at optimize_mirroring; every other stage did),,,,,,,release-1.2.rst
2026-12-23-candidate-1,mre_slice,clean clone of 0cce1b1 (SIGNOFF FAIL: clock-pin slew 61.2 ps; record),37.2,0.0,0.2,0,0,1550.9,release-1.2.rst
2026-12-23-candidate-1,mre_lookup,clean clone of 0cce1b1 (SIGNOFF FAIL: record only),39.1,0.0,7.2,0,0,1497.0,release-1.2.rst
2026-12-23-candidate-1,mre_top,clean clone of 0cce1b1 (SIGNOFF FAIL: clock-pin slew 63.0 ps; signal slew 0.466 ns; levels; record),26.9,0.0,3.2,0,0,3021.5,release-1.2.rst
2026-12-23-candidate-2,mre_slice,dc8f705 from candidate-1's synthesis (SIGNOFF FAIL: clock-pin slew 74.4 ps),31.6,0.0,1.7,0,0,1551.8,release-1.2.rst
2026-12-23-candidate-2,mre_lookup,dc8f705 from candidate-1's synthesis (SIGNOFF PASS),39.1,0.0,7.2,0,0,1497.0,release-1.2.rst
2026-12-23-candidate-2,mre_top,dc8f705 from candidate-1's synthesis (SIGNOFF FAIL: signal slew 0.401 ns on one pin; levels),28.1,0.0,8.5,0,0,3028.9,release-1.2.rst
2026-12-23-repeat-2,all levels,clean clone of 8007573 (same stage files as candidate-2 at every level; the same sign-off figures),,,,,,,release-1.2.rst
2026-12-23-candidate-3,mre_slice,6e1337e from candidate-2's databases (SIGNOFF PASS; clock-pin slew 45.1 ps),38.5,0.0,6.7,0,0,1560.0,release-1.2.rst
2026-12-23-candidate-3,mre_lookup,6e1337e from candidate-2's databases (SIGNOFF PASS),39.1,0.0,7.2,0,0,1497.0,release-1.2.rst
2026-12-23-candidate-3,mre_top,6e1337e from candidate-2's databases (SIGNOFF PASS; own checks miss flat FF hold -2.4 ps; hold cells 10.73%; port-register skew 131.6 ps),13.3,0.0,3.1,0,0,3014.3,release-1.2.rst
2026-12-23-candidate-4,all levels,clean clone of dceeda2 (SIGNOFF PASS at every level with candidate-3's figures and record; own checks miss flat FF hold -2.4 ps; 98.6 minutes),13.3,0.0,3.1,0,0,3014.3,release-1.2.rst
2026-12-23-flatref-1,mre_top,flat sessions of candidate-4's route-stage top; its ECO; Vt closing and final stage again with 731b706's scripts in a scratch folder (flow's final timing; flat FF hold +6.5 ps),7.2,0.0,4.2,0,0,,release-1.2.rst
2026-12-23-views-1,mre_slice,view sessions of candidate-4's routed slice without and with the parasitics read (9067 drivers unannotated as written; mean latency 114.5 against 146.2 ps at FF),,,,,,,release-1.2.rst
2026-12-23-candidate-5,mre_top,two clean clones of e1f2c55 (ECO stopped with RSZ-0074; tree stage setup +20.4 ps; hold cells 9.35%),20.4,0.0,10.8,,,,release-1.2.rst
2026-12-23-release-3,mre_slice,release 1.2: clean clone of 731b706 (SIGNOFF PASS; also under --release),38.5,0.0,6.7,0,0,1560.0,release-1.2.rst
2026-12-23-release-3,mre_lookup,release 1.2: clean clone of 731b706 (SIGNOFF PASS; also under --release),39.1,0.0,7.2,0,0,1497.0,release-1.2.rst
2026-12-23-release-3,mre_top,release 1.2: clean clone of 731b706 (SIGNOFF PASS; also under --release; own checks miss port-register skew 130.7 ps and top hold cells 10.81%),7.8,0.0,4.2,0,0,3017.0,release-1.2.rst
2026-12-23-repeat-3,all levels,second clean clone of 731b706 (same stage files up to the top's ECO; the Vt closing kept five swaps against six; the same sign-off figures; every level SIGNOFF PASS),7.8,0.0,4.2,0,0,3017.0,release-1.2.rst
2026-12-24-repeat-4,mre_top,Vt closing and final stage twice from repeat-3's ECO database with ed46ad0's closing (the same databases both times),7.2,0.0,4.2,,,,release-1.2.rst
2026-12-24-views-2,all levels,e1f2c55 with the ECO's last repair on placement estimates (in 4f0a28c; built without ed46ad0's Vt-closing order) from candidate-5's route-stage database (every level SIGNOFF PASS; flat passes; own checks miss port-register skew 130.8 ps and top hold cells 10.54%),23.8,0.0,9.9,0,0,3010.3,release-1.2.rst
2026-12-24-release-4,mre_slice,release 1.2.1: clean clone of 67e7623 (SIGNOFF PASS; also under --release),38.5,0.0,6.7,0,0,1560.0,release-1.2.1.rst
2026-12-24-release-4,mre_lookup,release 1.2.1: clean clone of 67e7623 (SIGNOFF PASS; also under --release),39.1,0.0,7.2,0,0,1497.0,release-1.2.1.rst
2026-12-24-release-4,mre_top,release 1.2.1: clean clone of 67e7623 (SIGNOFF PASS; also under --release; own checks miss port-register skew 130.8 ps and top hold cells 10.54%),23.8,0.0,9.9,0,0,3010.3,release-1.2.1.rst
2026-12-24-repeat-5,all levels,second clean clone of 67e7623 (every stage file of every level the same as release-4's; every level SIGNOFF PASS with the same figures),23.8,0.0,9.9,0,0,3010.3,release-1.2.1.rst
2026-12-24-hub-1,all levels,d73d6fe (hub of 0e8456e) on partitions built from 02e67e4; the top's flow only (own flow figures; sign-off of timing and crossings items only: PASS),21.6,0.0,11.2,0,0,2994.6,core-reset-crossing.rst
2026-12-24-hub-2,mre_slice,built from a clean clone of 3d8ee85 and signed off from a clean clone of d0bf5c6 on the same build (SIGNOFF PASS; also under --release),38.5,0.0,6.7,0,0,1560.0,core-reset-crossing.rst
2026-12-24-hub-2,mre_lookup,built from a clean clone of 3d8ee85 and signed off from a clean clone of d0bf5c6 on the same build (SIGNOFF PASS; also under --release),39.1,0.0,7.2,0,0,1497.0,core-reset-crossing.rst
2026-12-24-hub-2,mre_top,built from a clean clone of 3d8ee85 and signed off from a clean clone of d0bf5c6 on the same build (SIGNOFF PASS; also under --release; own checks miss port-register skew 128.1 ps; top hold cells 9.65%),11.5,0.0,10.4,0,0,2994.2,core-reset-crossing.rst
