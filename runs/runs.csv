run,source,stage reached,setup WNS slow (ns),setup TNS (ns),hold WNS fast (ns),GR overflow,DRC markers,std-cell area (um2),utilization (%),record
synth-dt4,08f7349 with DT_ENTRIES 4,synthesis,,,,,,,,dt_entries.rst
synth-dt6,08f7349 with DT_ENTRIES 6,synthesis,,,,,,,,dt_entries.rst
synth-dt8,08f7349,synthesis,,,,,,,,dt_entries.rst
place-1,08f7349,detailed placement,+0.81,0,,,,760000,42.8,place_1.rst
place-2,9f29b6f,detailed placement,+0.27,0,,,,,,place_1.rst
place-3,9a1fcda,detailed placement,+0.17,0,,,,,,place_3.rst
route-1,working tree before 9f29b6f,sign-off with decks,-12.66,-12.66,,0,density rules,,,route_1.rst
route-3,working tree of 6a13c67 with mean-arrival budgets,sign-off with LVS,+2.45,0,+0.22,0,not finished,,,route_1.rst
route-4,aede8db,sign-off without DRC and LVS,+1.53,0,+0.0004,0,not run,769021,43.0,route_4.rst
route-5,75ae047,sign-off without DRC and LVS,+1.57,0,-0.0025,0,not run,770966,43.0,route_5.rst
route-6,db32cf4,slack and routing after the ECO stage,+1.57,0,+0.056,0,0 router markers,,,route_5.rst
capture-1,db32cf4 with this commit's shift constraints,slack and constraint checks,+1.57,0,+0.056,0,not run,,,capture_1.rst
route-7,f45daec,routed and filled; layout and timing checks and idle power,+1.27,0,-0.082,0,not run,822036,,"route_7.rst, idle_power_2.rst"
route-8,f45daec with propagated clocks and pad pin capacitance dropped in the flow,slack,+1.445,0,+0.100,0,not run,,,route_7.rst
grid-1,db32cf4 netlist with the grid and fill of 420c615,grid and IR; density and DRC decks,,,,0,density deck clean; full deck clean but Pad.fR,,,grid_fill_1.rst
final-1,de5bac3 from a clean checkout (make signoff),whole sign-off and the project's checks,+1.443,0,+0.117,0,104 (Slt.c 10; MxFil.b 94),801575,43.8,final_1.rst
final-2,caac37f from final-1's placement with the grid and fill rebuilt,whole sign-off,+1.443,0,+0.117,0,1 (TM2.b),801575,43.8,final_1.rst
drc-3,f653b47 from final-2's placement with the grid rebuilt,kit's TopMetal1/TopMetal2/TopVia2 tables only,,,,,0 in those tables,,,final_1.rst
pci-edges-1,868a857 constraints on drc-3's placement (f653b47) with the tree to the finish redone,slack and electrical,+1.602,0,+0.113,0,not run,786346,43.7,pci_edges_1.rst
virus-window-1,drc-3 layout with the power window on the virus's nine streams (173.8 to 275.5 us),power and IR only,,,,,,,,
drc-4,f653b47 layout (drc-3's) through sign-off's whole DRC,DRC only,,,,,0 (1138 Pad.fR inside the kit's pad cells not counted),,,final_1.rst
idle-3,16be1a2 (branch clock gates) through the ECO stage,idle-power check and sign-off's slack/power/ir/gatesim/function checks,+1.369,0,+0.093,0,not run,,,idle_power_3.rst
final-3,c9dcdb4 from a clean checkout (make signoff),whole sign-off and the project's checks; stopped after the electrical check failed,+0.777,0,+0.127,0,not finished,,,final_4.rst
final-4,afb6aac from a clean checkout (make signoff),whole sign-off and the project's checks,+0.777,0,+0.127,0,0 (1138 Pad.fR inside the kit's pad cells not counted),800370,43.7,final_4.rst
release-1,2819a0c (release commit) on final-4's build,signoff --release,+0.777,0,+0.127,0,0,800370,43.7,doc/release.rst
l0s-trial-1,first L0s RTL (working tree before the review's corrections were all in) through the ECO stage,ECO stage,-0.658 (pci_clk: a crossing into a clock-gate enable timed as synchronous),,+0.139,0,not run,,,final_5.rst
ci-l0s-1,179318e on a clean clone (continuous integration),function checks and flow through global placement; mutants 25 of 30,,,,,,,,final_5.rst
final-5,84669e0 from a clean checkout (make signoff),whole sign-off and the project's checks,+1.216,0,+0.100,0,0 (1138 Pad.fR inside the kit's pad cells not counted),795818,43.6,final_5.rst
release-2,c4f575b (release commit) on final-5's build,signoff --release,+1.216,0,+0.100,0,0,795818,43.6,doc/release.rst
l1-trial-1,40378f3 (first L1 RTL) through placement,placement,-16.133 (pclk: pci_ad[18] to the pclk root gate's enable in functional mode; synthesis had folded the test select into the enable),,,,,,,final_7.rst
l1-trial-2,cf984cc (root gate enable through a library mux) through the ECO stage,ECO stage,+1.420,0,+0.124,0,not run,,,final_7.rst
l1-trial-3,8a08510 (wake branch placed beside the PHY's pclk pin) through the ECO stage,ECO stage,+1.407,0,+0.124,0,not run,,,final_7.rst
l1-trial-4,e935932 (bench fixes in the RTL) through the ECO stage and the idle-power check,ECO stage; idle 12.5% of full load (0.82 against 6.52 mW),+1.431,0,+0.143,0,not run,,,final_7.rst
l1-trial-5,e935932 with the multiplexer and root gate left where the placer put them (not committed) through the idle-power check,ECO stage; idle 12.4% of full load (0.82 against 6.63 mW),,,,,,,,final_7.rst
ci-l1-1,4a73106 on a clean clone (continuous integration),function checks and flow through global placement; mutants 24 of 30; 5 of 5 passed,,,,,,,,final_7.rst
final-6,411afe2 from a clean checkout (make signoff),stopped by hand after the crossing check failed on the PCI side's wake request (no entry in the crossing list),+1.431,0,+0.143,0,not run,,,final_7.rst
final-7,702d9b0 from a clean checkout (make signoff),whole sign-off and the project's checks; SIGNOFF FAIL (gatesim: a PHY-model check read the netlist's start values; drc: M2Fil.h in one window),+1.417,0,+0.122,0,1 (M2Fil.h; 1138 Pad.fR inside the kit's pad cells not counted),816527,44.1,final_7.rst
gatesim-1,47ef2be (PHY model waits for its start-up) on final-7's netlists (signoff run --only gatesim),gate-level bench with memory BIST: 24 of 24 passed,,,,,,,,final_7.rst
fill-1,aaf133e's fill script on final-7's sealed GDS (cropped variants around the failing window, then the whole die),metal fill only; least Metal2 window 28.1% (23.1% before),,,,,,,,final_8.rst
final-8,1fd79d2 from a clean checkout (make signoff),whole sign-off and the project's checks; SIGNOFF OPEN (mutants and routing open; DRC and gatesim pass),+1.417,0,+0.122,0,0 (1138 Pad.fR inside the kit's pad cells not counted),816527,44.1,final_8.rst
release-3,686dd15 (release commit of 1.2) on final-8's build folder (signoff run --release),release bars; SIGNOFF FAIL (mutants and routing; no open item is accepted there); 29 passed,+1.417,0,+0.122,0,0,816527,44.1,final_8.rst
final-9,4a9d8aa from a clean checkout (make signoff),whole sign-off and the project's checks; SIGNOFF FAIL (parasitics: the extraction leaves one pin of net9190 apart; mutants and routing open; DRC and gatesim pass; idle-power check failed on the spare clock gates and passed after its fix),+1.190,0,+0.127,0,0 (1138 Pad.fR inside the kit's pad cells not counted),829040,44.8,final_9.rst
final-10,aebbcd3 from a clean checkout (make signoff),whole sign-off and the project's checks; SIGNOFF OPEN (parasitics of net9190 open as a fault of the extraction; mutants and routing open; DRC and gatesim pass; idle power and supply current pass),+1.190,0,+0.127,0,0 (1138 Pad.fR inside the kit's pad cells not counted),829043,44.8,final_10.rst
release-4,2fb60e5 (release commit of 1.3) on final-10's build folder (signoff run --release),release bars; SIGNOFF FAIL (mutants routing and parasitics; no open item is accepted there); 28 passed,+1.190,0,+0.127,0,0,829043,44.8,final_10.rst
final-11,d0dbfcc from a clean checkout (make signoff),whole sign-off and the project's checks; SIGNOFF OPEN (mutants and routing open; parasitics pass; DRC and gatesim pass; idle-power check failed on its random start and passed after its fix; supply current passes),+1.127,0,+0.116,0,0 (1138 Pad.fR inside the kit's pad cells not counted),830317,44.5,final_11.rst
final-12,2946625 from a clean checkout (make signoff),whole sign-off and the project's checks; SIGNOFF OPEN (mutants and routing open); layout equal to final-11's; power virus sustained and SRAMs charged at their port rate: 117.55 mW and IR 0.192%/0.232%; supply current passes (23.1%),+1.127,0,+0.116,0,0 (1138 Pad.fR inside the kit's pad cells not counted),830317,44.5,final_12.rst
