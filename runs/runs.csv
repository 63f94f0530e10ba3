run,level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,router_drc,core_um2,cells,note
lane-trial-ripple,trig_lane,place,-226,-9600,,,,14448,25534,adders mapped as ripple chains; see lane-adder-mapping.rst
lane-trial-kogge,trig_lane,place,0,0,-8.7,,,14448,26791,Kogge-Stone adder map; hold with ideal clock
lane-rotated,trig_lane,grt,-1.5,-2.9,0,0,,14393,,detailed route stopped at DRT-0073; see lane-sram-orientation.rst
lane-unrotated,trig_lane,place,0,0,-14.2,,,14320,27560,SRAMs unrotated; hold with ideal clock
lane-unrotated,trig_lane,finish,0,0,-4.0,0,0,14320,31011,flow's own estimate at FF; utilization 55.3%
lane-slots3,trig_lane,floorplan,,,,,,,22961,EDGE_SLOTS 3 trial: synthesized cells; 84 um SRAM taller than the 2:1 core
top-place-1,trig_top,place,-12.1,-47.8,-46.7,,,,14956,die 731.376 x 213.3 um; lane views from placement; hold with ideal clock
lane-unrotated,trig_lane,cts,0,0,0,,,14320,30857,hold repaired with 6 ps margin; utilization 55.2%
lane-unrotated,trig_lane,grt,-2.9,-7.6,0,0,,14320,31011,
so_lane_full,trig_lane,signoff,2.9,0,4.1,0,0,14320,31112,whole run: clocks (TT slew 82.7 ps) and mutants fail
lane-clock-eco,trig_lane,eco,2.3,0,4.8,0,0,14320,31114,SRAM clock buffers; see lane-clock-eco.rst
so_lane_full2,trig_lane,signoff,2.3,0,4.8,0,0,14320,31114,whole run on 9_eco: 26 passed; mutants 25 of 30 at lane level
top-cts-1,trig_top,cts,-40.2,-1760,-0.3,,,,18320,own tree; lane means within 2.6 ps; spread 62.5 ps; see top-clock-tree.rst
top-grt-trial,trig_top,grt,,,,0,,,,trial session only; incremental grt in repair stopped after 34 min
top-cts-2,trig_top,cts,-41.0,-2140,-0.3,,,,18272,after rdo_ready left the output clock gate; rdo_ready to 135 load selects remains
so_lane_full3,trig_lane,signoff,2.3,0,4.8,0,0,14320,31114,SIGNOFF PASS; lane mutants 28 of 30
so_top_full,trig_top,signoff,,,,,,,,whole run on the unrouted top: design bench coverage mutants size goals lock pass; layout and timing checks have no database
top-cts-3,trig_top,cts,-28.3,-427.3,0.0,,,,18563,readout output registers clocked 32.9 ps after the mean; hold repair needed 3649 buffers (first try stopped at RSZ-0060 with the 20% limit)
top-place-2,trig_top,place,0,0,-36.2,,,,14181,readout skid register; hold with ideal clock
top-cts-4,trig_top,cts,0,0,0.0,,,,18469,readout skid register; hold repair 3199 buffers under the 40% limit
top-grt-1,trig_top,grt,-255.4,-25281,-23.8,0,,,18469,no M7 over the lanes: sample buses routed round through the channels; detailed route stopped
so_mut_skid,trig_top,signoff,,,,,,,,bench coverage mutants on the skid RTL: 30 of 30 and 20 of 20; lines 99.4% branches 98.4%
top-grt-2,trig_top,grt,-80.4,,-31.7,0,,,18469,lanes route globally without their M6 obstruction: M7 21% of the wire; repair on the router's estimate took 5 min a pass and was stopped
top-grt-3,trig_top,grt,-70.1,-392.6,-2.9,0,,,20182,repair on the written estimate in two rounds; scan_in[12] to lane 6 routed 290 um on M2 to M4
top-grt-4,trig_top,grt,-7.7,-98.8,0.0,0,,,20182,resistance-aware global route with the 10% most critical nets first
top-route-1,trig_top,route,,,,0,0,,20182,83 min on 8 threads; 11510 violations after the first pass; see top-route.rst
top-finish-1,trig_top,finish,,,-26.1,0,,,20534,352 hold buffers; rerouting their nets met 436039 violations in the first pass (patches dropped by extraction); stopped
top-finish-2,trig_top,finish,-72.5,-9921,-26.1,0,0,,20182,"no hold repair; extracted before writing, so the database lost the router's patches"
top-finish-3,trig_top,finish,-72.5,-9921,-26.1,0,0,,20182,no hold repair; extracted after writing; renamed 5 nets that shared a buffer's name
so_top_routed1,trig_top,signoff,,,,,,,20182,stopped: netlist checks could not read a net named like a buffer
so_top_routed2,trig_top,signoff,-72.5,-9828,-26.1,,,,20182,stopped: mirrored lanes misplaced in the GDS; 14748 M2 minimum-area errors from dropped patches
flat-2,both,flat,-72.5,-9989,-26.1,,,,,make check-flat on trig_top 8_final and trig_lane 9_eco with extracted parasitics
so_top_routed3,trig_top,signoff,-72.5,-9828,-26.1,0,0,154190,20182,whole run on 8_final: 24 passed; ir slack clocks electrical levels record failed; DRC and LVS pass; mutants 30 of 30 and 20 of 20
so_lane_full4,trig_lane,signoff,2.3,0,4.8,0,0,14320,31114,SIGNOFF PASS on the RTL with the readout skid register; lane mutants 28 of 30
so_top_levels,trig_top,signoff,,,,,,,,levels alone after so_lane_full4: passes
so_mut_rep,trig_top,signoff,,,,,,,,bench coverage mutants on the four read select copies: 30 of 30 and 20 of 20; lines 99.4% branches 98.4%
ir-grid-A,trig_top,pdn,,,,,,,,trial grid on the top floorplan with the lanes' current alone: M8 and M9 2.0 um at 6 um; static drop 2.17% VDD (3.49% with the old grid)
ir-grid-B,trig_top,pdn,,,,,,,,trial grid as ir-grid-A with M7 straps at 5.44 um; static drop 1.43% VDD
top-place-3,trig_top,place,0,0,-37.8,,,,14504,four read select copies; M7 straps at 5.44 um; setup margin 20 ps; hold with ideal clock
top-cts-5,trig_top,cts,0,0,-0.2,,,,18717,own tree on the new grid
top-grt-5,trig_top,grt,7.5,0,-15.0,0,,,20780,two repair rounds at a 20 ps setup margin; hold -15.0 ps after the last incremental route
top-route-2,trig_top,route,,,,0,0,,20780,65 min on 8 threads; 12048 violations after the first pass; M7 111833 of 542211 um
top-finish-4,trig_top,finish,-14.4,-141.2,-17.0,0,0,154195,20780,no hold repair; setup from the readout word_valid into the FIFO entries; hold on sample inputs
top-eco-trial,trig_top,eco,-40.1,,-13.8,0,0,,,timing_eco.tcl on top-finish-3 (old RTL and grid): 455 cells; +31.9 ps before routing; 896 nets rerouted; 0 violations
ir-routed-lanes,trig_top,finish,,,,,,,,static drop with the lanes' current alone on top-finish-4's grid: 1.43% VDD
top-eco-1,trig_top,eco,-2.4,-5.9,-6.6,0,0,154195,21536,make eco on top-finish-4: 789 new or resized cells; -0.1 ps before routing; 1564 nets rerouted (3577 violations after the first pass then 417 369 9 0); hold TNS -13.3 ps
so_top_eco1,trig_top,signoff,-2.4,-2.4,-1.8,0,0,154195,21536,--only slack electrical clocks ir on 9_eco: ir 1.42% VDD 1.41% VSS and clocks (45.5 ps TT) pass; 9 pins over slew; hold 61 endpoints
so_mut_hold,trig_top,signoff,,,,,,,,bench coverage mutants with hold_valid copies that synthesis merged: 13 of 13; lines 99.4% branches 98.5%; mutants 100% and 100%
top-cts-6,trig_top,cts,0,0,0.0,,,,19280,third pass: clock gates delayed where early (14 of 18); 3390 hold buffers (scan 2241); the four hold_valid copies merged in synthesis
top-cts-7,trig_top,cts,0,0,0.0,,,,17480,scan chains grouped by clock gate: 1612 hold buffers (scan 346); hold_valid copies still merged
so_mut_hold2,trig_top,signoff,,,,,,,,bench coverage mutants with four hold_valid copies kept: 13 of 13; lines 99.4% branches 98.5%; mutants 30 of 30 and 20 of 20
top-place-5,trig_top,place,0,0,-38.2,,,,14940,four hold_valid copies; slew margin 20%; chains grouped by clock gate
top-cts-8,trig_top,cts,0,0,0.0,,,,17421,5 of 18 clock gates delayed one stage; lanes -3.9 ps SS and -0.4 ps FF from the top's mean; 1402 hold buffers
top-grt-7,trig_top,grt,11.7,0,-13.2,0,,,17616,two repair rounds; worst setup 11.7 ps into dropped[10]; hold left to the ECO stage
top-route-3,trig_top,route,,,,0,0,,17616,about 100 min on 8 threads beside other runs; 15086 violations after the first pass
top-finish-5,trig_top,finish,-44.6,-412.7,-21.9,0,0,154195,17616,setup on the FIFO clock gate enables through weak AND3 cells on long wires
top-eco-2a,trig_top,eco,11.5,,5.0,0,,,21257,1233 new or resized cells; detailed route stopped in its second pass with DRT-1231 on two untouched pins
so_lane_full5,trig_lane,signoff,2.3,0,4.8,0,0,14320,31114,SIGNOFF PASS with the limits' frozen outline; --record wrote the same figures
top-eco-2b,trig_top,eco,11.5,,5.0,0,772,,21257,same repair; two more pins stopped the route with DRT-1231; the route again in the same session stalled at about 772 violations from its fifth pass and was stopped
flat-p3-final,trig_top,flat,-44.6,-416.9,-18.1,,,,,flat timing of the third pass's routed top before its ECO: misses inside the top as its own report; through lane pins +24.5 ps setup at SS and -8.6 ps hold at FF into u_lane5 sample registers
top-eco-3,trig_top,eco,11.5,,5.0,0,730,,21257,touched nets only with four pins freed: 7507 violations after the first pass then 819 and 730; the process was killed by the kernel when three runs needed more than the machine's 47 GB
clock-east-1,trig_top,finish,,,,,,,,read-only analysis of top-finish-5: the east arm's two M6 branch nets lie on adjacent tracks beside signal nets; coupling of 18.8 and 20.2 fF against 7.9 and 9.3 west; branch nets carried no spacing rule
rel-lane-1,trig_lane,signoff,2.3,0,4.8,0,0,14320,,signoff --release on the closed lane: SIGNOFF PASS with 29 checks
rel-lane-eco-1,trig_lane_eco,signoff,3.3,0,3.9,0,0,14320,,signoff --release on the lane ECO level: every check passed but record (no row yet)
rec-lane-eco-1,trig_lane_eco,signoff,3.3,0,3.9,0,0,14320,,signoff --record on the lane ECO level: SIGNOFF PASS with 29 checks; eco_cells 239 against 622
clean-1,trig_lane,grt,-1.8,-4.6,0.0,0,0,14320,30760,make signoff on a clean clone of 91ae0e6 stopped in the lane's finish stage: the rebuilt lane differs from the signed-off one (31011 cells and -2.9 ps at global route); route 3428 s with 0 violations
top-cts-9,trig_top,cts,0,0,0.0,,,,17421,fourth pass from top-place-5: the lane branch's nets take the double-spacing rule CTS_NDR_0; lanes -3.9 ps SS from the top's mean as in top-cts-8
top-grt-8,trig_top,grt,0.0,0,-14.3,0,,,17595,two repair rounds; hold left to the ECO stage
top-route-4,trig_top,route,,,,0,0,,17595,6570 s on 8 threads beside the third pass's ECO; 14493 violations after the first pass then 3234 and 1974
top-finish-6,trig_top,finish,-50.1,-249.0,-20.8,0,0,154195,17595,lane pins within 5.5 ps of each other at SS (25.9 ps in top-finish-5); lanes -16.9 to -11.4 ps from the top's flop mean at SS
rel-lane-eco-2,trig_lane_eco,signoff,3.3,0,3.9,0,0,14320,,"signoff --release on the lane ECO level after its record: SIGNOFF PASS with 30 checks, figures equal to the record"
top-eco-3r,trig_top,eco,11.5,,5.0,0,20,,21257,third pass's ECO with every net routed again in detail on 7 threads: 15989 violations after the first pass then 3265 2174 207 87 30 28 and 8 to 20 until the 64th pass; 16 M6 shorts of three nets against u_lane2's obstruction and VSS at y 50.7 um
top-eco-4,trig_top,eco,31.0,,5.0,0,52,,21277,fourth pass's ECO with every net routed again: 15593 3581 2222 161 52 violations; killed by the kernel in its fifth pass when the machine ran out of memory
top-eco-3r-resume,trig_top,eco,,,,0,390,,21257,make eco-resume on top-eco-3r's stopped route with its three nets freed on 7 threads: 589 violations after the first pass and 390 at 80% of the second; stopped unfinished
view-drive-1,trig_lane,views,,,,,,,,FF view of the rebuilt lane's final database written with and without the inputs' driving cells and loads: hold arcs of smp_data[73] cfg_wdata[3] rdo_pull 111.97/109.53/92.98 against 121.17/118.67/104.49 ps; pin capacitance 5 fF lower; rdo_data[5] clock-to-output 221.0 against 214.0 ps
cts-trial-1,trig_top,cts,,,,,,,,register tree alone on the fourth pass's placement at SS with placement estimates: top registers spread 77.2 ps (free registers 72.6 ps); clustering size 10 and diameter 30 gave 92.4; buffer distance 60 gave 77.0; balance levels and obstruction awareness and two clustering levels gave 77.2
cts-trial-2,trig_top,cts,,,,,,,,register tree with leaf delay stages to the latest leaf and leaf drivers sized for both corners: spread 29.7 ps at SS and 32.0 ps at FF (free registers 19.9 and 24.1) with 1252 stages; to the 97th percentile leaf 28.9 and 37.8 ps with 833
top-grt-p5-1,trig_top,grt,0.0,0.0,-6.1,0,,154195,18685,fourth pass's placement with leaf delay stages in the tree: 1088 leaf stages; hold TNS at FF -34.1 ps against -2112.7 (top-grt-8 of the fourth pass); registers spread 27.7 ps at FF and 58.5 at SS on global-route estimates against 44.7 and 55.8; the clock gates' registers sit 28 ps after the free ones at SS and 11 at FF; hold buffers 1404 against 1418 (sample inputs 855 against 745)
so-clean-lane-1,trig_lane,signoff,4.0,,3.8,,,14320,26355,whole sign-off run of the lane rebuilt by the flow at HEAD (clean clone): SIGNOFF PASS 28 checks
lane-eco-skipbuf-1,trig_lane_eco,repair,3.2,,4.5,,,,,late change's repair round on the lane rebuilt at HEAD: with buffering it stopped with RSZ-0074 on eco_net08528 (global route to 1 of 12 pins); by sizing alone the select stage went from -175.7 to +21.8 ps repaired and +21.5 ps routed; 226 new and 2 resized cells against 622
top-eco-5,trig_top,eco,31.0,,5.0,0,18,,21277,"fourth pass's ECO alone on the machine (8 threads): 15593 3581 2222 161 52 15 10 6 then 21 and 18 violations to the 64th pass; all 18 M6 shorts on net608 and net620 over u_lane4 at y 50.7 to 51.1 um against its obstruction and the supply vias, where the repair had put their hold buffers in the channel 48 um above their input buffers; the stage's second route of the two nets stood at 24 to 32 and was stopped"
top-grt-p5c-1,trig_top,grt,0.0,0.0,-5.6,0,,154195,19193,top on the lane rebuilt at HEAD with views written without input drive and load and with the tree's leaf stages (clean clone): hold WNS -7.3 ps at SS and -5.6 ps at FF (TNS -110.3) on lane-to-spine paths with the 20 ps lane margin; 1001 hold buffers at the tree and 628 at global route; not routed
so-clean-lane-eco-1,trig_lane_eco,signoff,4.0,,4.4,,,14320,26586,whole sign-off run of the late change on the lane rebuilt at HEAD with the repair sizing alone: every check passes but record (eco_cells 228 against the recorded 239 within 4.78)
rec-clean-lane-eco-1,trig_lane_eco,signoff,4.0,,4.4,,,14320,26586,whole sign-off run with --record of the late change on the lane rebuilt at HEAD: SIGNOFF PASS 28 checks; runs/signoff.csv takes its figures (eco_cells 228 against 239 before)
top-eco-5-resume,trig_top,eco,26.6,0.0,-8.2,0,0,154195,18837,"make eco-resume on top-eco-5's stopped route with hold8371 and hold8023 moved beside input609 and input621 and their four nets routed globally again (8 threads): 326 323 323 22 then 5 1 0 violations; hold WNS at FF against the flow's 20 ps lane margin (TNS -31.2 ps); 2492 hold buffers (sample inputs 1579, other inputs 67, lane to spine 184, spine internal 157, scan 505); stages to finish from eb90354, ECO scripts from a6d7d06"
rec-top-p4,trig_top,signoff,,,-5.2,,,154195,18837,"whole sign-off run with --record on top-eco-5-resume (8 cores): every check read passes but electrical (the pending row for pin slew, now met, has nothing left to hold) and slack (hold at FF -5.2 ps on 4 of 10815 endpoints, smp6_data[118] into lane_smp_data[886], budget from u_readout.u_fifo.entry[2149] at 335.0 ps); stopped at the start of drc once the swapped database was ready"
flat-p4-eco,trig_top,flat,4.8,,-17.9,,,,,"make check-flat on top-eco-5-resume with the closed lane: setup +4.8 ps at SS; hold -17.9 ps at FF (TNS -1613.6) -18.1 at SS func -21.5 at SS shift on top-level paths from sample inputs, with budgets from a register at 322.2 ps at FF; through lane pins setup +16.1 ps at SS and hold +8.6 ps at FF; FAIL"
hold-swap-1,trig_top,eco,1.4,,0.1,,,,,"make eco-hold-swap on a copy of top-eco-5-resume: input849 input643 input632 to BUFx2 RVT, u_readout.u_fifo.hold_valid and lane_smp_data[886] to SDFHx1 RVT; hold at FF alone -5.2 to +0.1 ps; setup at SS alone +1.4 ps before and after"
rel-clean-lane-eco-1,trig_lane_eco,signoff,4.0,,4.4,,,14320,26586,release run of the late change on the lane rebuilt at HEAD (clean clone at 4aeaff9): SIGNOFF PASS 29 checks
rel-clean-lane-1,trig_lane,signoff,4.0,,3.8,,,14320,26355,release run of the lane rebuilt at HEAD (clean clone at 4aeaff9): SIGNOFF PASS 28 checks
rec-top-p4swap,trig_top,signoff,1.4,,0.1,0,0,154195,18837,whole sign-off run with --record on the fourth pass after hold-swap-1 (7 cores): 27 checks pass (slack electrical drc lvs ir grid routing and the rest); levels fails because it took so_lane_full3 from before the last RTL change as the lane's own run; figures written to runs/signoff.csv: setup +1.44 ps hold +0.05 ps power 260.7 mW
rec-top-eco-p4swap,trig_top_eco,signoff,1.4,,0.1,0,0,154195,18837,"whole sign-off run with --record of the top ECO level on the fourth pass after hold-swap-1 with the closed lane ECO (8 cores): 28 checks pass with frozen; levels fails as no run of the ECO lane was found beside it, so its lanes' power is left out (15.8 mW); its figures are not taken into runs/signoff.csv"
so-top-p4swap2,trig_top,signoff,1.4,,0.1,0,0,154195,18837,whole sign-off run of the fourth pass after hold-swap-1 with the lane's signed-off run under build/signoff (15 cores): SIGNOFF PASS 29 checks; record compared and passed; 5 not applicable (lock frozen antenna rebuilt faults)
flat-p4swap-topref,trig_top,flat,4.6,,-0.7,,,,,flat timing of the fourth pass after hold-swap-1 with the port budgets counted from the top's own registers (590.3 ps SS and 357.4 ps FF as in sign-off; all registers 566.0 and 343.6 ps): func +4.6 ps setup SS and +9.9 / +0.1 ps hold SS / FF; shift -0.7 ps at FF because with scan_en held at 1 the clock gates stop the clock in OpenSTA and 9182 registers were untimed and out of the mean
flat-p4swap-shift,trig_top,flat,4128.1,,0.1,,,,,shift sessions alone with scan_en left free: all 40507 registers timed and in the mean; hold +9.9 ps SS and +0.1 ps FF
flat-p4-topref,trig_top,flat,4.6,,0.1,,,,,make check-flat at commit b70da19 on the fourth pass after hold-swap-1: PASS 6 checks; setup +4.6 ps SS func; hold +9.9 ps SS and +0.1 ps FF in func and shift
flat-p4-eco-topref,trig_top_eco,flat,4.6,,0.1,,,,,make check-flat FLAT_LANE_LEVEL=trig_lane_eco FLAT_TOP_LEVEL=trig_top_eco at commit b70da19 on the fourth pass's top ECO level with the closed lane's ECO: PASS 6 checks; setup +4.6 ps SS func; hold +9.9 ps SS and +0.1 ps FF in func and shift
rec-top-eco-p4swap2,trig_top_eco,signoff,1.4,,0.1,0,0,154195,18837,"whole sign-off run with --record of the top ECO level on the fourth pass after hold-swap-1 with the closed lane's ECO, whose release run rel-lane-eco-2 was in reach of levels (4 cores): SIGNOFF PASS 30 checks; 15 figures written to runs/signoff.csv (power 260.9 mW with the ECO lanes, setup +1.40 ps, hold +0.05 ps)"
handoff-p4-top,trig_top,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_top on the fourth pass after hold-swap-1 with the hand-off scripts of eb90354 (timing models written with input drive and load) and flat timing of b70da19: check_handoff PASS 21 views and 2 SDCs; its flat timing report passes 6 checks; superseded by handoff-p4-top-2
handoff-p4-top-eco,trig_top_eco,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_top_eco on the fourth pass's top ECO level with the hand-off scripts of eb90354: check_handoff PASS 21 views and 2 SDCs; superseded by handoff-p4-top-eco-2
top-finish-e2e,trig_top,finish,-13.7,-23.8,-18.8,0,0,154195,19193,routed and finished top of make finish at commit 1625f60 in a clean clone on the rebuilt lane with the leaf stages and the corrected lane views (route 113 min on 8 threads beside other runs; 0 router violations); hold -24.8 ps at SS; FF hold TNS -947.1 ps; the ECO's repair then read +30.6 ps setup and +5.0 ps hold before routing with 1031 new or resized cells and no hold buffer across a lane
handoff-p4-top-2,trig_top,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_top on the fourth pass after hold-swap-1 with the hand-off scripts of commit c799660 (timing models without input drive and load): check_handoff PASS 21 views and 2 SDCs; flat timing report PASS 6 checks
handoff-p4-top-eco-2,trig_top_eco,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_top_eco on the fourth pass's top ECO level with the hand-off scripts of commit c799660: check_handoff PASS 21 views and 2 SDCs; flat timing report with the ECO lane PASS 6 checks
rel-top-eco-p4,trig_top_eco,signoff,1.4,,0.1,0,0,154195,18837,release run (--release) of the top ECO level on the fourth pass with the closed lane's ECO (4 cores): SIGNOFF PASS 31 checks; figures equal to rec-top-eco-p4swap2
rel-top-p4,trig_top,signoff,1.4,,0.1,0,0,154195,18837,release run (--release) of the top on the fourth pass after hold-swap-1 (4 cores): SIGNOFF PASS 30 checks; figures equal to rec-top-p4swap
handoff-p4-lane,trig_lane,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_lane on the lane of so_lane_full5 with the hand-off scripts of commit c799660 and the fourth pass's tree report for the budgets: check_handoff PASS 14 views and 4 SDCs
handoff-p4-lane-eco,trig_lane_eco,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_lane_eco on the database of rec-lane-eco-1 with the hand-off scripts of commit c799660: check_handoff PASS 14 views and 4 SDCs
e2e-1,all,signoff,,,,,,,,SIGNOFF_RECORD=1 make signoff in a clean clone at c799660 on a build folder holding the lane (and lane ECO) and the top up to its route from the same flow: lane build and views current; lane sign-off SIGNOFF PASS 28 (setup +4.0 ps hold +3.8 ps); lane checks mutant proofs reset check hand-off passed; lane ECO build views sign-off (SIGNOFF PASS; 228 ECO cells) and hand-off passed; top ECO: 0 hold buffers across a lane; detailed route 15012 violations after the first pass and 29 after 10 passes (29 in the last two) with the later passes single-threaded over ten minutes each; stopped unfinished
clock-e2e-finish,trig_top,clock,,,,,,,,top_clock_check.py on e2e-1's routed top (8_final of top-finish-e2e; clean clone at c799660) with the rebuilt lane: FAIL; lanes -12.8 to -23.5 ps from the top's flop mean at SS and -3.4 to -11.8 ps at FF (bound 10); top flops spread 62.7 ps at SS and 47.6 ps at FF; the rebuilt lane's flops 44.2 ps at SS (bound 40); the register tree's leaf stages routed for the first time did not bring the SS spread under the fourth pass's 56.5 ps
ci-dry-5,all,ci,,,,,,,,.ci/run on a clean clone of 7420ddf with an empty HOME: 16 of 16 steps passed
hcmp-p4,trig_top,handoff,0.0,,-1.0,,,,,fresh sta sessions on the fourth pass's hand-off folders (netlist SPEF and func SDC with the kit's and the lane view's Liberty): top setup +0.0 ps at SS and hold -1.0 ps at FF against sign-off's +1.4 and +0.1 ps; lane +2.3 and +4.8 ps as in sign-off
hold-classes-e2e,trig_top,finish,,,,,,,,scripts/hold_classes.py on e2e-1's routed top (8_final of top-finish-e2e): 1629 hold buffers; sample inputs 783 other inputs 80 spine to lane 0 lane to spine 135 spine internal 120 scan 511
hcmp-p4c,trig_top,handoff,1.4,,0.1,,,,,fresh sta sessions on the fourth pass's top hand-off netlist SPEF and lane views with the func SDCs that flow/scripts/handoff.tcl now writes one corner a session: setup +1.44 ps at SS and hold +0.05 ps at FF equal to sign-off's (rel-top-p4); each corner's SDC names its own reference register (SS entry[1987] FF entry[2149]; the one SDC a mode named entry[1908])
xprop-e2e-2,trig_top,check,,,,,,,,make check-xprop inside e2e-2 (reset-check step): FAIL at compile; Icarus 13 stops on the readout FIFO's part-selects of a packed array indexed by a loop variable (trig_readout_fifo.sv lines 81 and 95) so the four-state reset run had not run since the four read-select copies (commit 8f1c2c8)
xprop-fifo-1,trig_top,check,,,,,,,,make check-xprop with the readout FIFO elaborated alone by Yosys (read_slang proc write_verilog) and every other module as written: PASS (no unknown control output in 232 cycles; both replies known); check-xprop-selftest: the bank-reset patch FAILs as expected (2 findings); with the whole design elaborated by Yosys the bad patch passed because unknown clock-gate enables clocked the lane registers with their reset value
empty-lane-1,trig_lane,eco,,,,,0,14320,,make eco gds LEVEL=trig_lane in a clean clone of 7ddc937 with an empty build folder: 75 min; 1_synth.v 4_place.odb 8_final.def and 9_eco.def byte-equal to the lane of e2e-1 and e2e-2 (clean clone c799660 then 7ddc937); 9_eco.spef equal but for its date line; GDS differs only in stream dates
rec-e2e-lane,trig_lane,signoff,4.0,,3.8,,0,14320,,signoff run --record on e2e-2's lane (clean clone at 1ffacab): SIGNOFF PASS 28; setup +3.97 ps hold +3.79 ps power 30.61 mW; equal to the --record run inside e2e-2 (lane-signoff step)
rel-e2e-lane,trig_lane,signoff,4.0,,3.8,,0,14320,,signoff run --release on e2e-2's lane (clean clone at 7ddc937): SIGNOFF PASS 29
rec-e2e-lane-eco,trig_lane_eco,signoff,4.0,,4.4,,0,14320,,signoff run --record on e2e-2's lane ECO: SIGNOFF PASS 29; setup +4.01 ps hold +4.45 ps; 228 new or resized cells
rel-e2e-lane-eco,trig_lane_eco,signoff,4.0,,4.4,,0,14320,,signoff run --release on e2e-2's lane ECO (clean clone at 7ddc937): SIGNOFF PASS 30
handoff-e2e-lane,trig_lane,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_lane and LEVEL=trig_lane_eco on e2e-2's databases at 1ffacab: check_handoff PASS 22 views and 8 SDCs each (six per mode and corner and the two budgets)
hcmp-e2e-lane,trig_lane,handoff,4.0,,3.8,,,,,fresh sta sessions on e2e-2's lane hand-off folders with the corner's func SDC: lane setup +3.97 ps at SS and hold +3.79 ps at FF; lane ECO +4.01 and +4.45 ps; each equal to its sign-off run
e2e-2,all,signoff,,,,,5,,,SIGNOFF_RECORD=1 make signoff in the clean clone of e2e-1 (started at 7ddc937; moved to 1ffacab during the top ECO; that commit changes only hand-off scripts and docs): lane build and views current; lane sign-off SIGNOFF PASS 28 (+3.97 ps / +3.79 ps); lane checks and mutant proofs passed; reset check FAILED at compile (xprop-e2e-2); lane hand-off; lane ECO build views sign-off (SIGNOFF PASS 29; 228 cells) and hand-off passed; top ECO repeated e2e-1 (repair +30.6/+5.0 ps; 15012 violations after the first pass; 29 from the 8th to the 11th) and ended the 12th pass at 5 (M6 shorts at the south edges of u_lane2 and u_lane6 and one M7 spacing); the in-session reroute stopped in global_route with map::at after 3 h; top ECO level top sign-offs and top checks failed for want of a database; stopped
e2e-2-resume,trig_top,eco,,,,,330,,,"make eco-resume on e2e-2's stopped ECO route (clean clone at 1ffacab; 4 nets rerouted in a fresh session after a new global route; net608 and net620 of eco_route_nets exist in this build as sample-input nets): 1093 then 326 violations in its first two passes; DRT-1231 on u_lane2/cfg_addr[0] stopped that route and its net was freed; the next route went 1435 651 650 356 348 and stood at 330 from the 10th pass to the 12th (323 metal spacing, 236 on M2 and 77 on M1); rerouting in the same session then stopped in global_route with map::at again; 5 violations before the resume, 330 after it"
handoff-p4-top-3,trig_top,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_top on the fourth pass's databases with one SDC per mode and corner (scripts of 1ffacab): check_handoff PASS 29 views and 6 SDCs; the func SDCs equal those of hcmp-p4c
handoff-p4-top-eco-3,trig_top_eco,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_top_eco on the fourth pass's databases with one SDC per mode and corner: check_handoff PASS 29 views and 6 SDCs
ci-dry-6,all,ci,,,,,,,,.ci/run on a clean clone of e66feb5 with an empty HOME: 16 of 16 steps passed
hop-e2e-2,trig_top,finish,,,,,,,,sta at FF on e2e-2's routed top (8_final and its SPEF; clean clone at 1ffacab): the 1032 sample registers' next hops; into the lanes hold slack 31.5 ps worst 40.9 ps at the tenth percentile 63.4 ps median; to the next scan register -8.8 ps worst 17.4 ps median; into the sample registers -9.3 ps worst
rc-fit-e2e-2,trig_top,grt,,,,,,,,scripts/layer_rc_estimates.tcl on e2e-2's 6_grt and scripts/layer_rc_fit.py against its 8_final.spef: 18275 signal nets; estimate over extraction capacitance sum 1.012 at the kit's RC and 1.002 fitted (median 1.184 and 1.135); resistance sum 1.123 and 1.042; 275 clock nets capacitance 1.102 resistance 1.280; lane branch capacitance 1.196; clock weights 0.907 and 0.781; wrote flow/trig_top/layer_rc.tcl and clock_layer_rc.tcl
grt-base,trig_top,grt,,,,0,,,,plain global route of e2e-2's 5_cts on 4 threads without the lane edge bands: 4 extra passes against overflow; 2 min 04 s; no overflow
grt-band-1,trig_top,grt,,,,,,,,plain global route of e2e-2's 5_cts with bands on M1 to M6 at every lane edge and every strap on M5 to M7 widened by its spacing table along its length (2193 blockages): still removing overflow after 22 extra passes; stopped
grt-strap-1,trig_top,grt,,,,,,,,plain global route of e2e-2's 5_cts with the straps on M5 to M7 widened by their spacing table along their length alone: still removing overflow after 26 extra passes; stopped
grt-pinless-1,trig_top,grt,,,,0,,,,plain global route of e2e-2's 5_cts with bands at the lane edges without pins alone (straddling and outer cell; 144 blockages): 6 extra passes; 2 min 35 s; no overflow; layer changes left in the cells at the pin edges and 6 at u_lane2's east edge where the lane's obstructions stop short of its edge
grt-pinned-1,trig_top,grt,,,,,,,,plain global route of e2e-2's 5_cts with bands on M2 M3 M4 M6 at the pin edges alone: still removing overflow after 16 extra passes; stopped
grt-band-7,trig_top,grt,,,,,,,,plain global route of e2e-2's 5_cts with bands at the edges without pins (with the inner cell) and the M7 straps widened over the lanes alone: still removing overflow after 21 extra passes; stopped
lane-edge-e2e-2,trig_top,grt,,,,,,,,scripts/lane_edge_vias.py on e2e-2's guides: 6_grt FAIL 348 layer changes in the routing cells at a lane edge (412 pin access and 421 at the pin edges not judged); the ECO route's 9_eco_failed FAIL 355 with net7740 and net3588 among them
ref-test-2,trig_top,cts,,,,,,,,sta on e2e-2's 5_cts: a port's maximum input delay set from one reference register and its minimum from another with -add_delay: both the minimum and the maximum then counted from the second register (OpenSTA keeps one reference pin per port delay)
cts-s17-1,trig_top,cts,,,,,,,,tree stage of the rebuilt top in the scratch tree s17 on e2e-2's lanes with the input-stage leaf groups (25 ps early at SS) and the FF budget reference: sample registers' leaves the latest (469.5 ps at SS) so they came 15.7 ps early at SS and 1.4 ps late at FF; other leaves balanced to 440.0 ps with 840 delay stages (e2e-2 472.8 ps and 1466); 852 hold buffers (e2e-2 1001) 284 on sample inputs (340); 17610 standard cells
cts-s17-2,trig_top,cts,,,,,,,,trial of cts-s17-1 that moved each late group of sample registers onto the net feeding its leaf's driver (673 pins): other leaves' latest rose to 531.9 ps at SS with 2637 delay stages and the sample registers ended 20.7 ps late at FF; taken out
s17-grt-2,trig_top,grt,,,,1,,,,global route stage of s17 with the lane edge bands and the fitted layer RC (before the clock nets' own RC): the incremental route after the first repair round ended with GRT-0116 on one routing cell in the middle of the spine (capacity 19 use 20)
s17-grt-3,trig_top,grt,0.0,0.0,-0.2,0,,154195,18158,global route stage of s17 (flow of 2ff362c): estimates merged from the fitted signal RC and the clock nets' own RC; rounds +10.5/-11.2 then +20.9/-35.8 ps (SS setup/FF hold); a whole route at the end without overflow; 1275 hold buffers (sample inputs 342 against 783 in e2e-1); lane_edge_vias PASS (0 judged; 384 pin access; 540 at the pin edges not judged); 348 s on 8 threads
ci-dry-9,all,ci,,,,,,,,.ci/run on a clean clone of 2ff362c with an empty HOME and THREADS=4: 16 of 16 steps passed
lane8-1,trig_lane,eco,,,,,0,14320,,make eco gds LEVEL=trig_lane THREADS=8 in a clean clone of c4153b7 with an empty build folder: 2805 s (route 1349 s and finish 1226 s against 2245 s and 2003 s on 4 threads in empty-lane-1); 1_synth.v 8_final.def 9_eco.def byte-equal to e2e-2's lane and 9_eco.spef equal but for its date
so-lane8,trig_lane,signoff,4.0,,3.8,,0,14320,,signoff run on lane8-1's lane: SIGNOFF PASS 29; setup +3.967 ps hold +3.787 ps power 30.606 mW; the figures of rec-e2e-lane
s17-route,trig_top,route,,,,,0,154195,,route stage of s17 on s17-grt-3 (generic stage without a pass cap; 10 threads): 14258 3162 2455 309 195 162 98 31 16 16 14 14 3 3 then 1 from the 15th pass to the 30th (3 in the 25th) and 0 in the 31st; 9781 s
s17-finish,trig_top,finish,0.1,0.0,-25.7,0,0,154195,18158,"finish stage of s17 on s17-route: setup +0.1 ps at SS; hold -25.7 ps at FF (TNS -946.0 ps) and -6.2 ps at SS; worst hold paths lane-to-spine into u_merge.pair_best from u_lane5 and u_lane4 with the 20 ps lane margin, then scan hops between sample registers and sample inputs; 56 s"
rr-test-1,trig_top,route,,,,,,,,flow/trig_top/route_resume.tcl on e2e-2's stopped ECO database (e2e2 9_eco_failed as 7_route_failed and its report): 2 nets (net7740 net3588) rerouted globally with the lane edge bands and freed; the detailed route's first pass stood at 170 violations at 30% when the run was stopped by hand to free memory for s17's ECO
ci-dry-10,all,ci,,,,,,,,.ci/run on a clean clone of 2e6e3da with an empty HOME and THREADS=4: 16 of 16 steps passed
s17-eco,trig_top,eco,30.3,,5.0,,1819,154195,,ECO stage of s17 on s17-finish (10 threads): before setup +0.1 ps at SS and hold -25.7 ps at FF; after sizing and Vt swaps +30.3 ps; after hold repair +30.3 and +5.0 ps before routing; 808 new or resized cells and 1579 nets routed again among the kept wires; 0 hold buffers across a lane; the detailed route went 7430 962 8299 1819 in its first four passes and was stopped in its fifth when the session landed
ci-dry-11,all,ci,,,,,,,,.ci/run on a clean clone of 65a42f7 with an empty HOME and THREADS=4: 16 of 16 steps passed
clock-first-1,trig_top,grt,,,,,0,,,"scratch session on s17's global route (6_grt) with every other net's guides cleared: the 1616 clock nets routed alone in detail (10 threads) 1904 34 7 0 violations in 932 s and extracted; against s17's routed top the clock-only extraction lands 17.2 ps earlier at FF on the mean of the top's 4699 flops (9.6 to 31.7) and 15.5 to 19.8 ps for the lanes, where the global route's estimate landed 18.7 ps earlier (10.3 to 37.0) and 11.4 to 14.3; so routing the clock first on the default rule does not place its routed arrival: the shift comes with the signal nets routed around it"
keep-all-1,trig_top,eco,,,,,172,,,"scratch detailed route of s17's routed top (8_final) with nothing changed, every wire and guide kept (4 threads): 9 violations at 20% and 172 at 30% of its first pass after 11 min, stopped; the router reroutes nets that nothing changed"
budgets-rel-1,trig_lane,budgets,,,,,,,,"make check-budgets on the released lane and top at SS (scripts/port_sides.tcl, scripts/budget_split.py): lane's side 262.4 ps for inputs (rdo_pull) and 210.9 ps for outputs (rdo_data[23]); top's side 620.1 ps (u_lane6/cfg_wdata[10]) and 664.2 ps (u_lane6/rdo_valid); split 29%/71% for inputs and 24%/76% for outputs PASS; the late-change lane 261.9/209.1 ps and its top 620.1/664.3 ps PASS"
clock-rel-1,trig_top,clock,,,,,,,,make check-top-clock on the released top and lane with the bounds of the specification: lane means -20.9 to -14.6 ps from the top's at SS (bounds -62 to +31) and -13.0 to -7.8 ps at FF; top flops spread 58.8 ps at SS and 46.9 ps at FF (bound 15 at FF); lane flops 50.1 ps at SS and 38.6 ps at FF across the lanes (33.4 ps inside one); leaf stages at FF 22.7 ps median and 29.4 ps at the 90th percentile at the top; FAIL on the spread
slvt-rel-1,trig_top,slvt,,,,,,,18837,"make check-slvt on the released databases: top SLVT 0.7% of 18837 cells, lane 0.3% of 31114; PASS"
stamps-rel-1,trig_top,stamps,,,,,,,,scripts/stamp_commits.py on the released databases' stage stamps: lane stages to finish 1d826c9 to d9e6261; lane ECO level 5dea8fc to d22c95a; top tree 962f272 to 54b065c and its other stages 04c64dd to 58916e4; top ECO 28a816e to 03cd19c; top ECO level 5249077 to 7420ddf
rec-lane-split,trig_lane,signoff,2.3,0,4.8,0,0,14320,31114,signoff --record on the released lane (so_lane_full5's database) with the lane budget split of 71% input and 76% output delay (4 cores): SIGNOFF PASS with 28 checks; figures equal to so_lane_full5's; output setup +14.9 ps at rdo_data[23]
rel-lane-split,trig_lane,signoff,2.3,0,4.8,0,0,14320,,signoff --release on the released lane with the lane budget split (4 cores): SIGNOFF PASS with 29 checks; figures equal to the record
rec-lane-eco-split,trig_lane_eco,signoff,3.3,0,3.9,0,0,14320,,signoff --record on the released lane ECO level with the lane budget split (4 cores): SIGNOFF PASS with 29 checks; figures equal to rec-lane-eco-1's; eco_cells 239 against 622
handoff-rel-lane,trig_lane,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_lane on the released lane with the lane budget split: budgets 943.3 ps input and 440.0 ps output delay at the pin in func; check_handoff PASS 22 views and 8 SDCs
handoff-rel-lane-eco,trig_lane_eco,handoff,,,,,,,,make handoff check-handoff LEVEL=trig_lane_eco on the released lane ECO level with the lane budget split: check_handoff PASS 22 views and 8 SDCs
scan-rel-1,trig_top,check,,,,,,,,make check-scan LEVEL=trig_top on the released databases: 2 top chains simulated (longest 2350 flops) and 16 lane chains wired; PASS
rel-lane-eco-split,trig_lane_eco,signoff,3.3,0,3.9,0,0,14320,,signoff --release on the released lane ECO level with the lane budget split (4 cores): SIGNOFF PASS with 30 checks; figures equal to the record
clock-selftest-rel,trig_top,clock,,,,,,,,check-top-clock-selftest's steps by hand on t22's tree database with u_lane3's clock pin moved onto a register leaf: FAIL ss u_lane3 at +345.1 ps from the top's mean (bounds -62 to +31) as expected; expect_failure PASS
nco-rel-1,trig_lane,check,,,,,,,,make check-nco on the released lane's synthesis netlist: each NCO register bit once; PASS
picture-rel-1,trig_top,picture,,,,,,,,"make picture-of on the released top's 9_eco.gds: 800 x 232 px, equal byte for byte to runs/trig_top_routed.png"
handoff-rel-top,trig_top,handoff,4.6,,0.1,,,,,"make handoff check-handoff LEVEL=trig_top on the released databases: check_handoff PASS 29 views and 6 SDCs; its flat timing with the closed lane PASS 6 checks, worst setup +4.6 ps and hold +0.1 ps as flat-p4-topref"
handoff-rel-top-eco,trig_top_eco,handoff,4.6,,0.1,,,,,"make handoff check-handoff LEVEL=trig_top_eco on the released databases: check_handoff PASS 29 views and 6 SDCs; its flat timing with the ECO lane PASS 6 checks, worst setup +4.6 ps and hold +0.1 ps as flat-p4-eco-topref"
keep-few-1,trig_top,eco,,,,,319,,,"scratch detailed route of s17's routed top with the wires of the 102 nets of every 25th hold buffer (51) destroyed and every other net's guides cleared, two passes on 3 threads (6442 s): 396 violations after the first (M2 metal spacing 244, M1 78), 319 after the second, all metal spacing on M1 and M2, 284 in the spine; 218 of them against VSS or VDD, their other side mostly clock nets of the readout FIFO's gated subtrees and hold_clk, which carry the tree's non-default rule and were not rerouted; 1001 of 1002 sampled other nets' wire lengths changed; the rerouted nets all have wires"
hold-shift-s17,trig_top,clock,,,,,,,,"scripts/top_clock_latency.tcl at FF on s17's global route estimate and its routed extraction, and s17's routed hold paths under 10 ps at FF: flops moved +18.7 ps on average, 3.8 of it in the leaf stage and 14.9 above it; 220 endpoints miss hold (149 from sample ports, 51 from lanes, 20 flop to flop); on the 71 flop- or lane-launched ones the capture clock moved later than the launch by 10.6 ps median, 21.8 p90, 25.1 worst (u_lane5 +11.4 ps into u_merge.pair_best[41] +36.5 ps)"
t22-grt,trig_top,grt,,,,5,,,,"scratch tree at a5e5158 with every clock net on the tree's non-default rule, routed in detail alone before the repair and kept, on s17's tree: first global route 16 min with 5 overflowed cells (415 of 18 at 404.1 104.9 um among the readout FIFO's clock gate subtrees); clock nets' detailed route 3378 violations in its first pass (34 min, 8 threads), 1742 at 60% of its second after 25 min; stopped"
ci-dry-12,,ci,,,,,,,,"bash .ci/run in a clean clone at 9550afe with an empty build folder and HOME (4 threads): 17 passed, 0 failed, the lane budget split's check and selftest among them"
t23-grt,trig_top,grt,0.0,0,0.0,0,,154195,23733,"scratch tree at 9550afe on s17's tree (cts rebuilt byte-equal to s17's 5_cts), the global route stage's hold repair aimed 20 ps above zero everywhere (410 s): setup and hold met; 23733 cells against s17's 18158; 6842 hold buffers (scan 4285, sample inputs 1691, spine internal 440, lane to spine 241) against 1275 (scan 526, sample inputs 342); its route was stopped at the start"
t24-grt,trig_top,grt,0.0,0,-0.8,0,,154195,20763,"scratch tree as t23 with the 20 ps hold target on every path but the scan hops, which keep 0 (a hold false path to the SI pins during the first repair, 493 s): setup met, hold -0.8 ps at FF; 20763 cells against s17's 18158; 3880 hold buffers (sample inputs 1691, spine internal 1214, scan 532, lane to spine 293, other inputs 79, spine to lane 71) against 1275"
keep-few-2,trig_top,eco,,,,,0,,,"as keep-few-1 with the tree's non-default rule first taken off the 93 nets that had it, all with kept wires (3 threads, 3897 s): 77 violations after the first pass (31 min; M2 and M3 shorts and end-of-line, M2 metal spacing 5, none against a supply rail) and 0 after the second; 1001 of 1002 sampled other nets' reported wire lengths changed, as in keep-few-1"
t24-route,trig_top,route,,,,,12,,,"scratch tree t24's detailed route (10 threads, 20-pass cap) on t24-grt: 15071 3670 2605 296 94 64 54 38 38 15 13 12 12 violations in its first 13 passes (about 3 h); still routing when the session's work landed, so no routed hold figure"
eco-s17-2,trig_top,eco,30.3,,5.0,,367,,,"the ECO stage at 5f56fcf on s17's routed top (4 threads, timing_eco.tcl alone): the same repair as s17-eco (808 cells, 1579 nets, hold +5.0 ps at FF before routing), then the non-default rule off the 93 kept nets: 6847 then 468 violations; DRT-1231 on u_lane6/rst_n in the third pass freed net3444 and the route started again: 7225 834 728 371 then 367 for eight passes to the 12-pass cap, stopped with 9_eco_failed.odb; 338 of the 367 in the spine, 204 on M2, 40 against VDD or VSS"
ci-dry-13,,ci,,,,,,,,"bash .ci/run in a clean clone at 5f56fcf with an empty build folder and HOME (4 threads): 17 passed, 0 failed"
ci-dry-14,,ci,,,,,,,,"bash .ci/run in a clean clone at 04c5c95 with an empty build folder and HOME (4 threads): 17 passed, 0 failed"
t24-finish,trig_top,finish,-40.5,-80.3,-22.8,,0,154195,20763,"t24-route went on to 0 violations in its 14th pass (3 h 16 min on 10 threads, peak 31.6 GB); finish stage at FF: 39 hold misses (26 scan hops among lane_smp_data[646] to [663] to -22.8 ps, 11 lane outputs into u_merge.pair_best to -8.1 ps, one sample input -0.9 ps, one flop path); SS hold -12.1 ps; the 8 setup misses at SS are readout FIFO paths"
est-t24,trig_top,grt,,,,,,,,"t24's global route database against its routed extraction at FF, clock arrivals by flop (scripts/top_clock_latency.tcl): with the stage's estimate the routed clock lands 20.8 ps later on average; with the 842 nets named like instances renamed 17.1 ps (8.7 to 37.6, lanes 12.9 to 14.1); with the clock nets at the kit's layer RC 0.9 ps (-9.5 to +15.9, lanes -5.7); by fourth-level branch +11.4 to -8.5 ps; hold slack routed less estimated at the kit's RC: lane outputs median -16.5 worst -21.9 (40), sample inputs -11.7 and -16.9 (10), scan hops -0.5 and -20.0 (657)"
rc-fit-t24,trig_top,route,,,,,,,,"make top-layer-rc on t24's global route and routed extraction (written to a scratch tree only): 20475 signal nets; no layer weight moved by more than 5% from rc-fit-e2e-2's (M3 resistance x1.05); nets over 10 fF estimate over routed capacitance 0.785 at the tenth percentile; 275 clock nets matched by name"
t27-grt,trig_top,grt,0.0,0.0,0.0,0,,154195,21191,"the global route stage with the nets named like instances renamed first and the clock nets estimated at the kit's layer RC, on s17's tree (4 threads, scratch tree t27): 4302 hold buffers (sample inputs 2070, other inputs 95, spine to lane 53, lane to spine 364, spine internal 1239, scan 481) against t24-grt's 3880"
t26-eco-1,trig_top,eco,31.5,,5.0,,6398,,,"the ECO stage at 6996691 on t24's routed top (t24-finish; 10 threads): repair_design 192 buffers on 171 nets (175 within the 20% slew margin, 24 over 320 ps at SS), 26 cells sized, 196 hold buffers for 179 endpoints: 416 new or resized cells, 797 nets; detailed route 5984 then 380, DRT-1231 on lane_smp_data[318]/SE (untouched net5997) at the start of the third pass, then 6398 in the first pass of the second attempt; stopped"
t26-eco-2,trig_top,eco,31.5,,5.0,,362,,,"as t26-eco-1 with the guides of the 22564 nets whose wires are kept cleared before the detailed route (a scratch change, not kept): 7136 then 362, and the same DRT-1231 on lane_smp_data[318]/SE at the start of the third pass; the in-session global route that was to give the freed net guides stopped with map::at"
place-phi-1,trig_top,place,0.0,0.0,-42.6,,,154195,14974,"rel11's floorplan (rebuilt lane's views), the place stage with global_placement -max_phi_coef 1.03 (4 threads): converged in 603 steps; legalization +1% wire length"
place-penalty-1,trig_top,place,,,,,,,,"as place-phi-1 with -init_density_penalty 1e-4 in place of the cap: diverged in region samples_4 and reverted to step 116 at 0.175 overflow, as the default had; stopped"
place-phi-2,trig_top,place,0.0,0.0,-42.6,,,154195,14974,"the place stage as committed at 0291be8 (cap 1.03 in the top's place hook), 4 threads, on rel11's floorplan: the same result as place-phi-1"
place-diverge-check,trig_top,place,,,,,,,,"the place stage of 0291be8 with the cap set to the placer's default 1.05, on rel11's floorplan: diverged (GPL-0323) and the stage stopped on its own check, as intended"
rel11-1,,signoff,,,,,,,,"SIGNOFF_RECORD=1 make signoff from an empty build folder at 6996691 (10:00 UTC): lane built in 45 min on 8 threads and SIGNOFF PASS (setup +11.4 ps, hold +4.7 ps); lane checks passed; lane hand-off stopped on the missing top clock tree report; top placement diverged (setup -529 ps at SS, legalization 14.2 um average) and the tree stage stopped on DPL-0036; the late-change lane's route stopped on DRT-1231 (loop_filter.proportional[7]/SI) at 40% of its third pass; stopped"
rel11-2,trig_top,route,,,,,8,154195,20118,"the same command at 0291be8 in the same folder (11:29 UTC), lane stages taken as built: lane sign-off PASS again; top place 146 s (as place-phi-2), tree 500 s, global route 447 s without overflow (setup met at SS, hold -8.3 ps at FF on scan_in[17] into a FIFO entry); detailed route on 10 threads 13106 2771 1907 66 13 8 8 in 7 passes (1 h 40 min), then killed by the kernel for memory in its stubborn-tiles pass at 31.2 GB beside the t30-eco-3 trial (18 GB); the route stage's resume then found no stopped route"
t30-eco-1,trig_top,eco,,,,,380,,,"the ECO stage on t24's routed top with routing in rounds capped at -droute_end_iter 2 (8 threads): the router ran on into its third pass (the cap counts from 0) and stopped there on the same DRT-1231; stopped"
t30-eco-2,trig_top,eco,,,,,,,,"as t30-eco-1 with the cap at 1, beside rel11-2's route and the late-change lane's route: killed by the kernel for memory in its second pass"
t30-eco-3,trig_top,eco,31.5,,5.0,,645,,,"the ECO stage on t24's routed top with the detailed route in rounds of the router's first two passes (-droute_end_iter 1), each round freeing the nets of the last round's violations (5 threads, niced, scratch tree t30): round 1 5984 then 380 (328 nets freed), round 2 4560 then 645 (374 nets freed); no DRT-1231; stopped, not kept"
t31-lane-eco,trig_lane_eco,patch,,,,,290,,,"the late change on rel11's rebuilt lane with the same rounds (4 threads, scratch tree t31): round 1 678 then 231 (109 nets freed), round 2 744 then 290 (116 nets freed); stopped, not kept"
ci-dry-16,,ci,,,,,,,,"bash .ci/run in a clean clone at 16c3664 with an empty build folder and HOME (4 threads): 17 passed, 0 failed"
