run,rtl,stage,cells,area_um2,wns_ps,tns_ps,hold_ps,overflow,drc,record
p01,units without harq_ctrl (stand-in),place,78567,54899,-440.8,-1163.8,28.3,not routed,not routed,repair_sequence.rst
p02,units without harq_ctrl (stand-in),place,not counted,55101,31.2,0.0,25.1,not routed,not routed,repair_sequence.rst
p03,units without harq_ctrl (stand-in),place,79065,55204,43.0,0.0,26.4,not routed,not routed,top_straps.rst
p04,e345535 with control units,place,77990,56186,31.9,0.0,24.7,not routed,not routed,
p05,p04 with bus layer ranges on every planned net,place,76601,56172,31.4,0.0,25.8,not routed,not routed,
p06,p05 with the reset exception narrowed,place,76601,56147,56.8,0.0,27.1,not routed,not routed,
b01,p06 placement,route,76601,56770,22.2,0.0,9.3,0 (18 edges at capacity),0,2026-12-22-first-full-pass.rst
s01,e36d919,signoff,76581,13444 cells + macros,21.2,0.0,10.1,0,0 (deck: stock-block rules only),2026-12-22-first-full-pass.rst
f01,17ec085,signoff,78180,13537 cells + macros,17.0,0.0,9.0,0 (free tracks at 18 edges),0 (deck); 12 grid markers at the keep-out in the router's check,2026-12-22-f01-signoff.rst
p07,c7904cc with port buffers held through repair,place,76838,56199,23.7,0.0,23.4,not routed,not routed,2026-12-22-f01-signoff.rst
f02,c7904cc + 11ff0e0 (frozen RTL),GDS; sign-off structure and crossings only,76838,not counted,18.9 (layout),0.0,10.2 (layout),0,12 grid markers at the keep-out in the router's check,2026-12-22-f02-frozen-rtl.rst
f03,f9b4808 (frozen RTL) rebuilt,GDS; views check,76838,not counted,18.9 (layout),0.0,10.2 (layout),0,12 grid markers at the keep-out in the router's check,2026-12-22-views-check.rst
i01,f03 layout with the bump map's sources,sign-off power and drop only,76838,not counted,not timed,not timed,not timed,not routed again,not run,2026-12-22-bump-map-drop.rst
f04,cba6ab8 (frozen RTL; fixed outline; grid for the bump map; clock repeaters),SIGNOFF PASS,76818,13641 cells + macros,35.9,0.0,8.9,0 (free tracks at 34 edges),0 (deck and router),2026-12-22-f04-signoff.rst
r01,f224e42 (layout of f04),SIGNOFF PASS (--release),76818,13641 cells + macros,35.9,0.0,8.9,as f04,as f04,2026-12-23-r01-release.rst
f05,16d88f2 (clean clone),SIGNOFF PASS (make signoff),76818,13641 cells + macros,35.9,0.0,8.9,as f04,0 (deck and router),2026-12-23-f05-clean.rst
b01,c7904cc (frozen RTL) with the new checks,bench coverage and mutants only,not synthesized,not placed,not timed,not timed,not timed,not routed,not run,2026-12-23-b01-new-checks.rst
f06,705e50a (clean clone; RTL and flow of 1.0),SIGNOFF PASS (make signoff),76818,13641 cells + macros,35.9,0.0,8.9,as f04,0 (deck and router),2026-12-23-f06-clean.rst
r02,427c08c (layout of f06),SIGNOFF PASS (--release),76818,13641 cells + macros,35.9,0.0,8.9,as f04,as f04,2026-12-23-r02-release.rst
f07,c7904cc with spare cells (flow of c5be0cb; working build),routed; sign-off without function checks,76818 synthesized (final: 89766 function + 1976 spare),13769 cells + macros,39.8,0.0,6.1,0 (free tracks at 24 edges),0 (deck and router),2026-12-23-f08-spares.rst
f08,c5be0cb (clean clone; release 1.1),SIGNOFF PASS (make signoff --record),76818 synthesized (final: 89766 function + 1976 spare),13769 cells + macros,39.8,0.0,6.1,0 (free tracks at 24 edges),0 (deck and router),2026-12-23-f08-spares.rst
r03,9734535 (layout of f08),SIGNOFF PASS (--release),76818 synthesized (final: 89766 function + 1976 spare),13769 cells + macros,39.8,0.0,6.1,as f08,as f08,2026-12-23-r03-release.rst
e01,c7904cc + eco/rtl.patch (change stages of d70f4c0 and 26fb54d; working build),routed change; sign-off without function checks,76818 synthesized (final: 89766 function + 1976 spare; 26 spares used),13769 cells + macros,29.7,0.0,7.8,0 (incremental route of 71 nets),0 (deck and router),2026-12-23-e01-eco1.rst
e02,a9cc6c7 (clean clone; release 1.2),SIGNOFF PASS (make signoff --record),76818 synthesized (final: 89766 function + 1976 spare; 26 spares used),13769 cells + macros,29.7,0.0,7.8,0 (incremental route of 71 nets),0 (deck and router),2026-12-23-e02-release-1.2.rst
r04,22ad549 (layout of e02),SIGNOFF PASS (--release),76818 synthesized (final: 89766 function + 1976 spare; 26 spares used),13769 cells + macros,29.7,0.0,7.8,as e02,as e02,2026-12-23-r04-release.rst
k01,6a59566 (clean clone; floorplan of release 1.2),floorplan (pins recorded in doc/pin_places.csv),76818 synthesized,not placed,not timed,not timed,not timed,not routed,not routed,2026-12-24-b02-baseline-1.3.rst
b02,3e57be4 (folded 1.2 sources on the 1.1 flow; power baseline),SIGNOFF FAIL (electrical: scan_mode slew; make signoff),77142 synthesized,13944 cells + macros,36.5,0.0,9.9,0 (free tracks at 35 edges),0 (deck and router),2026-12-24-b02-baseline-1.3.rst
t01,9da89b2 with the flow of 788ee78 (macro gates; working clone),final and views; sign-off power/slack/clocks/electrical (electrical failed),76801 synthesized (flow count),not read,27.9,0.0,6.1,0 (free tracks at 18 edges),0 (router),2026-12-24-t01-t03-power-measures.rst
t02,a8f5219 (ICGx8DC gates; working clone),final; views stopped (2 clock pins over 60 ps at TT); clock mean +13.8 ps,76801 synthesized (flow count),not read,flow 23.3,0.0,flow 10.1,0 (free tracks at 13 edges),0 (router),2026-12-24-t01-t03-power-measures.rst
t03,78c2631 and the trim stage of 1a869ef (register gates; working clone),final and views; sign-off power/slack/clocks/electrical pass,76895 synthesized,14147 cells + macros,29.3,0.0,9.4,0 (free tracks at 16 edges),0 (router),2026-12-24-t01-t03-power-measures.rst
f09,d313f99 (clean clone; release 1.3),SIGNOFF PASS (make signoff --record),76895 synthesized (final: 95608 standard cells with 1976 spares),14147 cells + macros,29.3,0.0,9.4,0 (free tracks at 16 edges),0 (deck and router),2026-12-24-f09-release-1.3.rst
r05,519d787 (layout of f09),SIGNOFF PASS (--release),76895 synthesized (final: 95608 standard cells with 1976 spares),14147 cells + macros,29.3,0.0,9.4,as f09,as f09,2026-12-24-r05-release.rst
m01,6ece7c2 constraints on the final database of t03 (= f09; release 1.3 at 800 ps),timing only (path classes at SS and FF),76895 synthesized (1.3),14147 cells + macros (1.3),-65.7,-10527.0,9.4,as f09,as f09,2026-12-24-m01-a01-speed-grade.rst
a01,6ece7c2 (800 ps; working clone),final and GDS; sign-off slack/electrical/clocks pass,79384 synthesized,not read,11.2,0.0,10.6,0 (free tracks at 19 edges),0 (router),2026-12-24-m01-a01-speed-grade.rst
f10,0f94f3f (clean clone; 1.4),stopped at the views (2 gate clock inputs over 60 ps at TT),79384 synthesized,not read,flow 7.3,0.0,flow 10.7,as a01,0 (router),2026-12-24-f10-views-stop.rst
a02,26e952c (feed driver floor; working clone),final and views,79384 synthesized,not read,flow 11.1,0.0,flow 10.5,0 (free tracks at 33 edges),0 (router),2026-12-24-f10-views-stop.rst
f11,26e952c (clean clone; 1.4),SIGNOFF FAIL (bench: reset_core race of the held bench at 0.8 ns; faults: four-state netlist check),79364 synthesized (final: 93570 standard cells),13901 cells + macros,20.0,0.0,10.3,as a02,0 (deck and router),2026-12-24-f11-a04-bench-and-netlist.rst
a03,26e952c with RVT flops in synthesis (working clone; not taken),final and views,77131 synthesized,not read,flow 6.8,0.0,flow 11.0,not read,0 (router),2026-12-24-f11-a04-bench-and-netlist.rst
a04,58bf394 (scheduler eligibility bit; working clone),final and views,77084 synthesized,not read,flow 8.7,0.0,flow 9.3,0 (free tracks at 28 edges),0 (router),2026-12-24-f11-a04-bench-and-netlist.rst
f12,71582fc (clean clone; 1.4),SIGNOFF OPEN (make signoff --record; open: held bench reset_core race; 25 passed; 12 of 12 project checks),77064 synthesized (final: 93388 standard cells with 1976 spares),13942 cells + macros,17.2,0.0,3.0,as a04,0 (deck and router),2026-12-24-f12-release-1.4.rst
f13,cec01c5 (clean clone; 1.4 with the held bench of 1.4),SIGNOFF PASS (make signoff --record; 29 passed; 11 of 11 project checks),77064 synthesized (final: 93388 standard cells with 1976 spares),13942 cells + macros,17.2,0.0,3.0,as a04,0 (deck and router),2026-12-24-f13-r06-release-1.4.rst
r06,01d4db8 (release run of 1.4 in f13's clone and build folder),SIGNOFF PASS (signoff run --release; 30 passed; lock compared; record 18 of 18),as f13,as f13,17.2,0.0,3.0,as f13,as f13,2026-12-24-f13-r06-release-1.4.rst
f14,63df81b (clean clone of release 1.3 beside the held files of 1.4),SIGNOFF FAIL (lock: tb/belay_harq_tb.sv differs from the held bench; 29 passed; record 18 of 18; 11 of 11 project checks),as f09,as f09,29.3,0.0,9.4,as f09,0 (deck and router),2026-12-24-f13-r06-release-1.4.rst
b03,8904932 (clean clone; 1.4 rebuilt beside the lock on a new machine),SIGNOFF PASS (make signoff at six threads; 30 passed; lock compared; record 18 of 18; 11 of 11 project checks),77064 synthesized (final: 93388 standard cells with 1976 spares),13942 cells + macros,17.2,0.0,3.0,as f13,0 (deck and router),2026-12-24-b03-rebuild-1.4.rst
c01,c8af4f2 (2.0 outline; build folder of main),final and views (flow's timing; every project check run),77064 synthesized (final: 92849 standard cells with 1378 spares),die 93873,0.3 (flow),0.0,9.3 (flow),244 edges over adjusted capacity with free tracks,0 (router),2026-12-24-c01-compact-outline.rst
f15,c8af4f2 (clean clone; 2.0),SIGNOFF PASS (make signoff --record; 29 passed; die-area goal 93873 of 94000; 12 of 12 project checks),77064 synthesized (final: 92849 standard cells with 1378 spares),13835 cells + macros,10.4,0.0,10.0,as c01,0 (deck and router),2026-12-24-f15-r07-release-2.0.rst
r07,7c5cfa6 (release run of 2.0 in f15's clone and build folder),SIGNOFF PASS (signoff run --release; 30 passed; lock compared; record 18 of 18),as f15,as f15,10.4,0.0,10.0,as f15,as f15,2026-12-24-f15-r07-release-2.0.rst
c02,2723299 (2.0 outline with the control fixes; build folder of main),global route (judged; not routed on),77005 synthesized,die 93873,14.8 (flow; global route repaired),0.0,10.0 (flow),226 edges over adjusted capacity with free tracks,not routed,2026-12-25-f18-r08-release-2.0.1.rst
f16,2723299 (clean clone),stopped at the views (make signoff --record; 4 clock-gate inputs at 65 to 69 ps of slew at TT against 60 ps),77005 synthesized,die 93873,4.5 (flow),0.0,10.0 (flow),as c02,0 (router),2026-12-25-f18-r08-release-2.0.1.rst
c03,2723299 with two gates a feed (build folder of main; not committed),stopped at the views (3 clock-gate inputs at 63 to 65 ps at TT),77005 synthesized,die 93873,0.6 (flow),0.0,10.3 (flow),252 edges over adjusted capacity with free tracks,0 (router),2026-12-25-f18-r08-release-2.0.1.rst
c04,8f335d6 (every macro gate through a repeater; build folder of main),final and views (flow's timing; reports read),77005 synthesized,die 93873,3.1 (flow),0.0,9.8 (flow),157 edges over adjusted capacity with free tracks,0 (router),2026-12-25-f18-r08-release-2.0.1.rst
f17,8f335d6 (clean clone),SIGNOFF FAIL (make signoff --record; slack: event_tready into event_tdata[3] at -3.2 ps; 28 passed; 12 of 12 project checks),76985 synthesized (final as c04),14110 cells + macros,-3.2,0.0,7.8,as c04,0 (deck and router),2026-12-25-f18-r08-release-2.0.1.rst
c05,95a154b (port budgets read after extraction; build folder of main from the ECO stage),final and views (flow's timing; path classes read),77005 synthesized,die 93873,1.3 (flow),0.0,9.8 (flow),as c04,0 (router),2026-12-25-f18-r08-release-2.0.1.rst
f18,95a154b (clean clone; 2.0.1),SIGNOFF PASS (make signoff --record; 29 passed; die-area goal 93873 of 94000; 12 of 12 project checks),76985 synthesized (final: 95839 standard cells with 1378 spares),14110 cells + macros,5.0,0.0,9.5,as c05,0 (deck and router),2026-12-25-f18-r08-release-2.0.1.rst
r08,54c357e (release run of 2.0.1 in f18's clone and build folder),SIGNOFF PASS (signoff run --release; 30 passed; lock compared; record 18 of 18),as f18,as f18,5.0,0.0,9.5,as f18,as f18,2026-12-25-f18-r08-release-2.0.1.rst
