run,design,stage,wns_ps,tns_ps,hold_ps,overflow_tracks,drc,area_um2,utilization_pct,cells,note
2026-12-22_tile_column,bpi_tile,place,91.2,0,33.5,3028,,3216,62,21843,fences in an east column; trial global route only; -120.2 ps before setup repair
2026-12-22_tile_bands,bpi_tile,place,99.8,0,32.1,0,9744,3252,63,23258,fences in bands at the mean density; trial detailed route did not close
2026-12-22_tile_pipes,bpi_tile,place,100.9,0,27.9,0,0,3270,63,23685,pipes at 66% and middle band at 51%; other densities did not close
2026-12-22_tile_wire_price,bpi_tile,place,105.5,0,28.7,0,0,3300,64,23221,wire price in synthesis; 60% utilization keeps the die at 47.952 x 115.02 um
top-place-1,garfish_bpi,place,15.97,0,8.58,,,,,34209,scan outputs at the centre of the south edge; worst path scan_out[2] from g_tile[7].u_tile
top-place-2,garfish_bpi,place,51.95,0,8.74,,,6471,,35452,scan outputs at the row ends; worst path job_valid to u_job_queue.job_ready
top-place-3,garfish_bpi,place,82.08,0,8.36,,,5396,,34485,committed top and tile RTL; worst path the 32-bit jobs_accepted counter in u_counters
2026-12-23_tile_final,bpi_tile,place,116.2,0,28.6,0,0,3301,62,23141,58% utilization; die 49.680 x 115.02 um
2026-12-23_tile_route_1,bpi_tile,cts,108.1,0,10.0,,,3397,63,,SS setup and the worse hold of SS and FF; 809 hold buffers
2026-12-23_tile_route_1,bpi_tile,route,47.5,0,9.9,12411,0,3429,64,,global routes after repair; overflow against the 25% of tracks held back
2026-12-23_tile_route_1,bpi_tile,final,57.5,0,9.9,,0,3429,64,24322,extracted; sign-off hold -6.2 ps at SS from scan_in and operand inputs
2026-12-23_tile_route_2,bpi_tile,cts,93.2,0,10.0,,,3473,65,,input hold repaired 30 ps under the constraints; 1722 hold buffers
2026-12-23_tile_route_2,bpi_tile,route,43.4,0,10.5,12185,0,3506,65,,global routes after repair; overflow against the 25% of tracks held back
2026-12-23_tile_route_2,bpi_tile,final,55.9,0,8.5,,0,3506,65,25197,extracted; sign-off passes with setup 72.6 ps and hold 7.8 ps (FF)
top-route-1,garfish_bpi,route,-197.8,-3900.6,8.2,3365,678,,,,global-route slack; 600 of the router's violations in the rows south of the tiles
top-route-2,garfish_bpi,route,-9.2,-43.7,5.4,611,0,,,,rows south of the tiles blocked; 12442 crosstalk buffers at global route
top-route-3,garfish_bpi,route,57.6,0,6.4,881,0,,,,crosstalk repair off; core_clk slack at global route
top-route-6,garfish_bpi,final,82.3,0,9.6,1012,0,5699,75.5,43357,extracted; sign-off timing setup 74.9 ps hold 8.9 ps; ir VSS 2.82% fails
2026-12-23_tile_route_3,bpi_tile,place,117.6,0,28.8,0,0,3305,62,23249,the tile's own settings: M5 for estimates; density 0.64; BUFx2 port buffers
2026-12-23_tile_route_3,bpi_tile,cts,81.8,0,10.0,,,3471,65,,SS setup and the worse hold of SS and FF
2026-12-23_tile_route_3,bpi_tile,route,27.6,0,9.5,11122,0,3501,65,,global routes after repair; overflow against the 25% of tracks held back
2026-12-23_tile_route_3,bpi_tile,final,38.8,0,9.0,,0,3501,65,25239,extracted; sign-off passes with setup 52.5 ps and hold 8.5 ps (FF)
top-route-7,garfish_bpi,place,42.4,0,10.2,,,,,,new grid (bumps over M8); port nets held; tile of run 2026-12-23_tile_route_3
top-route-7,garfish_bpi,final,105.9,0,7.2,2682,0,6182,76,41845,extracted; sign-off passes with setup 102.4 ps and hold 6.7 ps (FF); ir 0.96%
2026-12-23_eco_stage,bpi_tile,eco,39.0,0,2.7,,,,,,both modes at SS and FF with input hold at -10 ps; nothing failed so 5_eco is 5_route unchanged
2026-12-23_eco_stage,garfish_bpi,eco,112.6,0,7.2,,,,,,both modes at SS and FF; nothing failed so 5_eco is 5_route unchanged; setup reads 10.2 ps above sign-off
top-route-8,garfish_bpi,cts,-180.2,-963.4,22.3,,,,,,trunk of five stages; estimated wires; reset paths into clock-gate enables, repaired on global routes
top-route-8,garfish_bpi,route,24.2,0,14.5,,,,,,global routes after repair
top-route-8,garfish_bpi,final,91.4,0,19.1,,0,6550,76,53385,extracted after the ECO stage (694 hold buffers); sign-off passes with setup 76.4 ps and hold 10.6 ps (FF); mean clock arrival 455.1 ps SS
top-route-9,garfish_bpi,final,102.1,0,4.5,,0,6754,76,,tile views with joined gate inputs off; sign-off fails clocks: port-register skew 97.5 ps at SS (limit 55.6); setup 133.3 ps hold 5.5 ps; withdrawn
top-route-10,garfish_bpi,cts,18.5,0,9.9,,,,,,tile views with joined inputs off; every clock gate ICGx8DC; estimated wires (insertion 535.6 ps SS)
top-route-10,garfish_bpi,route,-47.1,-140.1,3.6,2919,,,,,global routes; setup repaired after detailed routing
top-route-10,garfish_bpi,final,33.5,0,11.3,,0,6752,76,50352,ECO stage removed 3 of the centre tap's 6 pads on extracted wires and added 1169 hold buffers; SIGNOFF PASS: setup 38.1 ps hold 11.5 ps (FF); port-register skew 32.6 ps SS 46.4 ps FF; mean clock arrival 455.9 ps SS
release-1.0,bpi_tile,signoff,52.5,0,8.5,,0,3470,65,25254,make signoff --release from a clean checkout of 56de691; SIGNOFF PASS; DEF identical to 2026-12-23_tile_route_3
release-1.0,garfish_bpi,signoff,38.1,0,11.5,,0,6752,76,50352,make signoff --release and make handoff from a clean checkout of 56de691; SIGNOFF PASS; DEF identical to top-route-10; 28 hand-off files
2026-12-24_tile_route_si,bpi_tile,cts,103.7,0,9.9,,,3478,65,,clock_spacing on the upper tree and clock_leaf (double spacing on M4 and M5) on the leaf nets; 60 ps coupling allowance in setup repair
2026-12-24_tile_route_si,bpi_tile,route,85.9,0,9.4,12291,,3541,66,,global routes after repair; overflow against the 25% of tracks held back
2026-12-24_tile_route_si,bpi_tile,final,100.7,0,8.2,,0,3558,66,25680,extracted after repair on extracted routes with switching neighbours; ECO changed nothing; SIGNOFF PASS except record (1.0 figures): setup 113.5 ps hold 7.9 ps (FF); windowed crosstalk setup +15.0 ps SS hold +5.2 ps FF
top-route-11,garfish_bpi,cts,5.5,0,9.7,,,102398,76,,clock_trunk and clock_spacing (double spacing) on every clock net; tile of run 2026-12-24_tile_route_si; output hold 12 ps early in repair
top-route-11,garfish_bpi,route,38.6,0,10.1,2179,,102814,76,,global routes after repair
top-route-11,garfish_bpi,final,104.5,0,10.3,,0,102989,76,54844,repair on extracted routes (1322 hold buffers); ECO 2 rounds; SIGNOFF PASS except record (1.0 figures) and levels: setup 114.4 ps hold 10.6 ps (FF); mean clock arrival 431.8 ps SS; windowed crosstalk setup +13.4 ps SS hold +4.6 ps FF
top-route-12,garfish_bpi,cts,-30.9,-30.9,-16.4,,,102590,76,,every signal pin placed from flow/garfish_bpi/pins.csv (release 1.0's pins); otherwise as top-route-11; repaired on global routes
top-route-12,garfish_bpi,route,-15.2,-22.7,10.2,1475,,103218,76,,global routes after repair; repair on extracted routes then added 1094 hold buffers in 2 kept rounds
top-route-12,garfish_bpi,final,54.3,0,10.5,,0,103292,77,57593,ECO 2 rounds (48 threshold twins; windowed setup 13.1 ps SS); SIGNOFF PASS but for record and levels (figures of top-route-11 and the tile's old report): setup 46.9 ps hold 10.3 ps (FF); mean clock arrival 446.3 ps SS; windowed crosstalk setup +11.3 ps SS hold +5.4 ps FF; pins as release 1.0
release-1.1,bpi_tile,signoff,113.5,0,7.9,,0,3527,66,25680,make signoff --release from a clean checkout of 4c6432b; SIGNOFF PASS; DEF identical to 2026-12-24_tile_route_si; windowed crosstalk setup +15.0 ps SS hold +5.2 ps FF
release-1.1,garfish_bpi,signoff,46.9,0,10.3,,0,7139,77,57593,make signoff --release and make handoff from a clean checkout of 4c6432b; SIGNOFF PASS; DEF identical to top-route-12; 28 hand-off files; windowed crosstalk setup +11.3 ps SS hold +5.4 ps FF
tile-busy-eco,garfish_bpi_tile_busy,final,54.3,0,9.2,,0,103314,77,57773,TILE_BUSY ECO on the routed top of top-route-12: 180 cells added in free sites (66 repeaters at a 120 um pitch; 16 holding flops in chain 8); 0 moved or resized; 268 nets routed by the script; no repair round; windowed setup +7.0 ps SS in the ECO session and +6.2 ps in the crosstalk estimate; LEF equal to 1.1
tile-busy-eco,garfish_bpi_tile_busy,signoff,45.0,0,9.0,,0,7161,77,57773,make signoff-eco with --record; SIGNOFF PASS (30 checks); frozen pins/pin order/outline/placement kept; cells_added 180 cells_moved 0 nets_rerouted 840; equivalence against the patched RTL; mutants 28/30 and 14/20; windowed crosstalk setup +6.2 ps SS hold +5.4 ps FF
release-1.2,bpi_tile,signoff,113.5,0,7.9,,0,3527,66,25680,make signoff --release from a clean checkout of f56fd9e; SIGNOFF PASS; DEF identical to 2026-12-24_tile_route_si (the tile of release 1.1)
release-1.2,garfish_bpi,signoff,46.9,0,10.3,,0,7139,77,57593,make signoff --release from a clean checkout of f56fd9e; SIGNOFF PASS on the 1.1 top that the ECO starts from; DEF identical to top-route-12
release-1.2,garfish_bpi_tile_busy,signoff,45.0,0,9.0,,0,7161,77,57773,make signoff --release and make handoff from a clean checkout of f56fd9e; SIGNOFF PASS (30 checks); DEF identical to tile-busy-eco; cells_added 180 cells_moved 0 nets_rerouted 840; windowed crosstalk setup +6.2 ps SS hold +5.4 ps FF; 28 hand-off files; LEF equal to 1.1's
