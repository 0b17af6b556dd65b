run,stage,wns_ns,tns_ns,hold_ns,overflow_tracks,drc,area_um2,note
place_read_banks/before,placement,-0.435,-0.825,-0.664,not run,not run,2578155,earlier RTL; area includes the 14 SRAMs; ideal clocks
place_read_banks/after,placement,0.129,0.000,-0.642,not run,not run,2578861,earlier RTL; read registers in regions beside the SRAMs
place_sram_limit/after,placement,-0.746,-0.746,-0.652,466,not run,2574666,earlier RTL; mended SRAM load limit in the flow's views
synth_full_rtl,synthesis,-0.77,not run,not run,not run,not run,2186345,slack by the synthesis estimate of the layout
floorplan_outline,placement,0.348,0.000,-0.646,97,not run,2423376,hold misses are SRAM inputs only; ideal clocks
