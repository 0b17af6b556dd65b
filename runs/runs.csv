run,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,note
place_read_banks/before,placement,-0.435,-0.825,-0.664,not run,not run,2578155,earlier RTL; area includes the 14 SRAMs; ideal clocks
place_read_banks/after,placement,0.129,0.000,-0.642,not run,not run,2578861,earlier RTL; read registers in regions beside the SRAMs
place_sram_limit/after,placement,-0.746,-0.746,-0.652,466,not run,2574666,earlier RTL; mended SRAM load limit in the flow's views
synth_full_rtl,synthesis,-0.77,not run,not run,not run,not run,2186345,slack by the synthesis estimate of the layout
floorplan_outline,placement,0.348,0.000,-0.646,97,not run,2423376,hold misses are SRAM inputs only; ideal clocks
scan_stitch,stitch,-0.158,-0.158,-0.656,not run,not run,2431975,ideal clocks; 8 chains of 1367 to 1425 flops with 2 lockup latches
cts_trunk/first,clock tree,not run,not run,not run,not run,not run,not taken,trees built net by net; clk_core registers 1.89 to 3.48 ns (slow) before repair
cts_trunk/held,clock tree,0.548,0.000,0.100,not run,not run,2482841,held trunk with balanced local trees; 597 hold cells; placement estimates
groute_overflow/first,global route,0.237,0.000,0.100,532,not run,2510449,TopMetal1 reserve 0.15; 223 tracks over on TopMetal1
groute_overflow/topmetal1,global route,0.217,0.000,0.100,30,not run,2508508,no TopMetal1 reserve
groute_overflow/rounds,global route,0.113,0.000,0.100,14,not run,2499053,router given its full count of rounds
route_final,final,0.719,0.000,0.096,18,0,2505109,nominal extracted wires; the overflow is at global route on edges with free tracks; 1501 hold cells
route_final/signoff,final,0.566,not run,0.080,18,not run,2505109,signoff slack electrical and clocks pass; slack and hold are sign-off's worst over modes and corners
signoff_first,final,0.554,not run,0.070,18,not run,2505109,sign-off slack over func and shift at slow typical fast; ir 1.04%; lvs pass; drc not finished
field_numbers/first,stitch,not run,not run,not run,not run,not run,not taken,frozen RTL; stitching stopped with chains of 1514 and 1258 flops
field_numbers,final,0.562,0.000,0.099,74,not run,2501678,nominal extracted wires; 1255 hold cells; outline fixed at RTL freeze; sign-off groups failed constrained and crossings on s_chip_tuser before the SDC fix
signoff_whole/1,sign-off,0.425,not run,0.103,74,0,2501678,whole run on the routed layout of 6c174d8; FAIL on mutants 25 of 30; every other check passed; ir 0.943%; power 61.09 mW
signoff_whole/2,sign-off,0.425,not run,0.103,74,0,2501678,whole run on the routed layout of 6c174d8 with the testbench of 225eb97; SIGNOFF PASS; mutants 26 of 30 and 17 of 20
groute_overflow/1,global route,0.301,0.000,0.100,55,not run,2503594,supply stack vias of two cuts; figures after the repair's incremental route
groute_overflow/2,global route,0.265,0.000,0.101,64,not run,2499222,one cut; Metal2 and Metal3 reserve over the cell rows alone
groute_overflow/3,global route,0.146,0.000,0.100,136,not run,2504131,as 2 with the reserve regions on whole gcells; Metal3 capacity cut to a third
groute_overflow/3b,global route,0.131,0.000,0.100,76,not run,2505984,one cut alone
groute_overflow/4,global route,0.142,0.000,0.100,10,not run,2508074,two cuts; row M channels 40 um wide without rows
groute_overflow/5,global route,0.117,0.000,0.100,5,not run,2507129,two cuts; row M channels 60 um wide without rows; kept
groute_overflow/6,global route,0.177,0.000,0.101,18,not run,2513633,as 5 with half density beside the strap pairs; dropped
eco_setup/before,final,0.237,0.000,0.100,5,not run,2510121,sign-off slack alone on the layout of groute_overflow/5; flow read nominal wires at both corners (+0.467)
eco_setup/after,final,0.590,0.000,0.100,5,not run,2509152,sign-off slack alone; SPEF read at each corner's wire extreme; ECO setup repair with 0.5 ns in hand
closure/record,sign-off,0.590,not run,0.100,5,not run,2509152,signoff run --record on the clean-clone build of cda5fe1; every check but drc passed; ir 1.223%; power 62.39 mW
closure/drc,sign-off,not run,not run,not run,5,0,2509152,signoff run --only drc with every deck part on the GDS of the same final DEF; PASS in 102 min
closure/release,sign-off,0.590,not run,0.100,5,0,2509152,signoff run --release on the clean-clone build (commit 8d536cb); SIGNOFF PASS 30 passed; ir 1.223%; power 62.39 mW; DRC without the extra rules
closure/eco-loadless,final,0.500,0.000,0.100,5,not run,2509145,flow figures after the ECO stage removes buffers without a load (rebuffer4280) and routes their input nets again
closure/record-1.0,sign-off,0.590,not run,0.100,5,not run,2509145,signoff run --record in the working build at d8bb74e; every check but drc and record; 29 passed; ir 1.223%; power 62.39 mW
closure/drc-1.0,sign-off,not run,not run,not run,5,0,2509145,signoff run --only drc with every deck part on the GDS of the same final DEF; PASS in 132 min
closure/release-1.0,sign-off,0.590,not run,0.100,5,0,2509145,make signoff SIGNOFF_FLAGS=--release from a clean clone of ada6cc8; SIGNOFF PASS 30 passed; every own item passes; 79 min 25 s
recovery/baseline-1.0,power,not run,not run,not run,not run,not run,2509145,make power-delays on release 1.0's final layout; full load 63.285 mW without delays and 76.756 mW with glitches
recovery/place-virtual,global route,0.165,0.000,0.100,not run,not run,2505989,release 1.0's netlist with placement buffering kept virtual; field-0 window 68.498 mW without delays
recovery/recover-power,global route,0.129,0.000,0.100,not run,not run,2500878,as place-virtual with power recovery sizing after global routing; 68.444 mW; not kept
recovery/cts-small,global route,0.110,0.000,0.100,not run,not run,2502849,clock tree of sizes 2 and 4; 66.437 mW; insertion 2.879 ns at clock-tree synthesis; not kept
recovery/cts-leaf4,global route,0.237,0.000,0.102,not run,not run,2522196,leaves of size 4 and tree up to size 8; 68.380 mW; not kept
recovery/cts-small-root8,global route,0.070,0.000,0.100,not run,not run,2511942,sizes 2 and 4 with a root of size 8; 66.859 mW; insertion 2.827 ns; not kept
recovery/final-1.1,final,0.469,0.000,0.098,16,not run,2517598,"power-recovery RTL and layout; 90,592 placed cells; full load 46.398 mW without delays and 58.094 mW with glitches"
recovery/record-1.1,sign-off,0.546,not run,0.099,16,not run,2517598,"signoff run --record in the working build, committed as b324b10; every check but drc and record; 29 passed; power 45.664 mW; ir 1.173%"
closure/release-1.1-first,sign-off,0.546,not run,0.099,16,0,2517598,make signoff SIGNOFF_FLAGS=--release from a clean clone of 8e246e6; SIGNOFF PASS 30 passed; every own item passed but ir-drop (race with power-delays-bad); stopped after 87 min
closure/release-1.1-second,sign-off,0.546,not run,0.099,16,0,2517598,make signoff SIGNOFF_FLAGS=--release from a clean clone of 261f47e; SIGNOFF PASS 30 passed; every item that ended passed; stopped after 86 min while power-delays ran
closure/release-1.1,sign-off,0.546,not run,0.099,16,0,2517598,make signoff SIGNOFF_FLAGS=--release THREADS=8 from a clean clone of 8aa07ec; SIGNOFF PASS 30 passed; every own item passed (power with glitches 58.094 mW; IR at 1.25x with glitches 1.990% VDD 1.948% VSS); exit 0 after 100 min 19 s
closure/drc-1.1,sign-off,not run,not run,not run,16,0,2517598,signoff run --only drc with every deck part and the extra rules on the working build GDS at 8aa07ec (differs from the release GDS only in header dates); PASS in 61 min
eco_eq_choice/xor-roots,eco,-0.089,not run,0.098,not run,0,not run,flow final report; XOR at the two choice nets only; 12 flops still differ from the patched RTL
eco_eq_choice/transplant-first,eco,-0.081,not run,0.098,not run,0,not run,flow final report; sign-off setup +0.004; refused by sign-off equiv on round_amount[1:5] and gatesim
eco_eq_choice/final,eco,-0.066,-0.066,0.099,not run,0,2518070,sign-off full run of signoff/cgjd_eco.toml on the working tree of b27231f; 40 cells added; equiv rtl frozen gatesim power ir lvs pass; flow report -0.137
eco_eq_choice/cone-copies-up,eco,0.000,not run,0.098,not run,0,not run,flow final report on 4 threads; copied cone synthesized again with start arrivals; cells one size up; placed as the copies
eco_eq_choice/cone,eco,0.135,not run,0.098,not run,0,not run,flow final report on 4 threads; synthesized cone at its own sizes; placed as the copies
eco_eq_choice/cone-at-late-input,eco,0.038,not run,0.098,not run,0,not run,flow final report on 4 threads; cone beside its latest input's driver with wire loads; round_amount[5] +0.443
eco_eq_choice/isolation,eco,0.251,not run,0.098,not run,0,not run,flow final report on 4 threads; start nets with two or more new loads behind a buffer
eco_eq_choice/select-kept,eco,0.426,not run,0.098,not run,0,not run,flow final report on 4 threads; sign difference and multiplexers kept on their nets; 57 cells added
eco_eq_choice/nand-choice,eco,0.349,not run,0.098,not run,0,not run,flow final report on 4 threads; choice as two NAND levels; dropped
eco_eq_choice/mux-at-centroid,eco,0.328,not run,0.098,not run,0,not run,flow final report on 4 threads; multiplexers at the centroid of driver and loads; dropped
eco_eq_choice/least-slack-load-mux,eco,0.366,not run,0.098,not run,0,not run,flow final report on 4 threads; least-slack load on its own multiplexer beside the driver (0.294 beside the load); dropped
eco_eq_choice/xnor-select,eco,0.430,not run,0.098,not run,0,not run,flow final report on 8 threads; sign difference as XNOR and inv_4; cone arrivals after the choice +0.25 ns; buffers only below 1 ns of slack
eco_eq_choice/mux-per-load,eco,0.436,0.525,0.098,not run,0,not run,flow final report on 8 threads; one multiplexer a load; sign-off setup 0.52474 (goal 0.5261)
eco_eq_choice/folded-aoi,eco,0.290,not run,0.098,not run,0,not run,flow final report on 4 threads; choice folded into a22oi on the NAND2 root; dropped
eco_eq_choice/inverter-tap,eco,0.449,0.538,0.098,not run,0,not run,flow final report on 8 threads; isolation tap on the input of a start inverter; sign-off setup 0.53801 with every slack goal met; 58 cells added; 121 nets rerouted
closure/release-1.2-first,sign-off,0.538,not run,0.099,not run,0,2518278,make signoff SIGNOFF_FLAGS=--release THREADS=8 from a clean clone of 4b58eed beside the lock; SIGNOFF PASS cgjd_eco 32 passed; insertion-delay and power failed on the ECO's open outputs; stopped after 85 min of items
closure/release-1.2,sign-off,0.538,not run,0.099,not run,0,2518278,make signoff SIGNOFF_FLAGS=--release THREADS=8 from a clean clone of f537066 beside the lock; SIGNOFF PASS cgjd_eco 32 passed; every own item passed (power with glitches 58.095 mW; IR at 1.25x with glitches 1.990% VDD 1.948% VSS); 180 min 27 s
release-1.3/probe-rtl-1.2,route,0.506,0.000,0.103,10,0,2506080,flow final report of a new layout of release 1.2's RTL (71140bb) on 8 threads with 2.2 um straps; sign-off static drop 1.331% against release 1.1's 1.173% on its own layout; 46.32 mW
release-1.3/grid-2.2um,route,0.499,0.000,0.096,10,0,2522782,flow final report of the repaired RTL (a05feaf) on 8 threads with TopMetal1 straps of 2.2 um; sign-off static drop 1.189% (signoff run --only power and ir); 45.96 mW
release-1.3/grid-3-cuts,route,0.500,0.000,0.098,11,0,2511739,the same with three cuts a Metal1 to TopMetal1 stack on 4 threads; sign-off static drop 1.092%; 45.85 mW
release-1.3/grid-3.0um,route,0.504,0.000,0.103,15,0,2503342,the same with TopMetal1 straps of 3.0 um on 4 and on 8 threads (same reports); sign-off static drop 1.040%; 45.70 mW; make ir-drop at 1.25x with glitches 1.708% VDD 1.671% VSS (57.95 mW)
release-1.3/record-first,sign-off,not run,not run,not run,15,not run,2503342,signoff run --record whole in the working build of fe4001f; stopped after 46 min in the DRC with the kit's extra rules and no record written; 26 checks had passed; mutants 26 of 30 and 18 of 20
release-1.3/record,sign-off,0.569,not run,0.096,15,not run,2503342,signoff run --record --only bench size placement routing power slack and the timing checks in the working build of 4ccd1fe; 13 passed; 45.70 mW; 75251 synthesized cells
release-1.3/release-first,sign-off,not run,not run,not run,15,not run,2503342,make signoff SIGNOFF_FLAGS=--release THREADS=8 from a clean clone of c4e9caf; final DEF a4887b9f7f453227 equal to the working build; reset-assertion-bad failed on the report file that reset-assertion wrote side by side; stopped after 9 min with 2 min of items
release-1.3/release,sign-off,0.569,not run,0.096,15,0,2503342,make signoff SIGNOFF_FLAGS=--release THREADS=8 from a clean clone of 34f906a beside the lock; SIGNOFF PASS cgjd 31 passed; every own item passed (power with glitches 57.887 mW; IR at 1.25x with glitches 1.708% VDD 1.671% VSS); 107 min 46 s
