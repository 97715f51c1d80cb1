run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2
band_r1_area_ripple,803484f+,ecf_band 3_place,-2.781,-120.836,-0.603,,,833869
band_r2_area_hc,803484f+,ecf_band 3_place,-0.208,-0.324,-0.643,,,806639
band_r2b_area_hc_merged_ties,803484f+,ecf_band 3_place,-0.500,-10.208,-0.642,,,788787
band_r3_delay_hc,803484f+,ecf_band 3_place,-0.638,-3.891,-0.620,,,789779
band_r4_area_hc_keep_buffers,803484f+,ecf_band 3_place,-1.490,-36.420,-0.617,,,795658
band_r5_area_hc_repair,f57a427+,ecf_band 3_place,-0.120,-0.120,-0.629,,,778784
top_r1_throwaway_solver,f57a427+,ecf_top 3_place,-23.501,-32.369,0.080,,,301927
band_r6_cts,b79f9f8+,ecf_band 4_cts,-0.162,-0.497,0.051,,,885003
top_r2,b79f9f8+,ecf_top 3_place,-30.935,-30.935,0.071,,,645010
top_r3,b79f9f8+,ecf_top 3_place,-31.177,-31.177,0.079,,,655490
top_r4,cea1e5b+,ecf_top 3_place,-31.165,-31.165,0.091,,,659582
band_r7_ring_budget,b2e3fbe+,ecf_band 3_place,0.109,0.000,-0.632,,,778764
top_r5_constraints,b2e3fbe+,ecf_top 3_place,0.008,0.000,0.098,,,659170
band_p1_signoff,d84b511,ecf_band sign-off FAIL,-0.257,-10.720,-1.374,,0,892529
band_p2_signoff,cf4f328,ecf_band sign-off OPEN,-0.049,-0.049,-1.326,,0,902307
band_p3_signoff,6ea9a1e,ecf_band sign-off OPEN,-0.124,-0.159,0.051,,0,904850
band_p4_signoff,b846878,ecf_band sign-off PASS,0.067,0.000,0.025,,0,901027
top_p1_signoff,fb08b5a,ecf_top sign-off FAIL,-2.921,,-4.722,,0,
top_p2_signoff,cf37ac1,ecf_top sign-off FAIL,-0.499,-37.700,-0.003,,0,
top_p3_signoff,0087e1e,ecf_top sign-off OPEN,-0.412,-2.125,-0.063,,0,784554
top_p4_signoff,6b240c6,ecf_top sign-off FAIL on record,0.054,0.000,0.051,,0,808858
top_p5_signoff,e26241c,ecf_top sign-off PASS,0.044,0.000,0.051,,0,818044
release_de7e2cc_band,de7e2cc,ecf_band make signoff PASS,0.067,0.000,0.025,0,0,901027
release_de7e2cc_top,de7e2cc,ecf_top make signoff PASS,0.044,0.000,0.051,0,0,818044
release_8409824_top,8409824,ecf_top make signoff FAIL on clocks and record,0.192,0.000,0.000,0,0,820553
release_c265bc7_band,c265bc7,ecf_band make signoff PASS,0.067,0.000,0.025,0,0,901027
release_c265bc7_top,c265bc7,ecf_top make signoff PASS,0.190,0.000,0.024,0,0,821306
release_308f88f_band,308f88f,ecf_band make signoff PASS,0.067,0.000,0.025,0,0,901027
release_308f88f_top,308f88f,ecf_top make signoff PASS,0.190,0.000,0.031,0,0,821611
sixth_band_first_2299e2b,2299e2b,ecf_band sign-off FAIL (crossings),0.024,0.000,0.050,0,0,909379
sixth_band_f2b0625,f2b0625,ecf_band sign-off PASS,0.064,0.000,0.050,0,0,909356
sixth_top_f2b0625_grt,f2b0625,ecf_top 5_1_grt before repair,-1.094,-213.440,-0.027,0,,
sixth_top_f2b0625_grt_repaired,f2b0625,ecf_top 5_1_grt FAIL (GRT-0116 after timing repair),-0.200,-2.700,0.008,congested,,
sixth_ci_top_first_route_m2_065,059f2aa,ecf_top 5_1_grt first route (top on placed-band views),,,,31,,
sixth_ci_top_first_route_m2_050,059f2aa+,ecf_top 5_1_grt first route (top on placed-band views; Metal2 0.5),,,,0,,
sixth_top_b8750c9_grt_full_reroute,b8750c9,ecf_top 5_1_grt (full route after the repairs),-0.883,-148.798,0.037,0,,807524
sixth_top_7c23590_grt,7c23590,ecf_top 5_1_grt,-0.344,-13.433,0.049,0,,808575
sixth_top_7c23590_routed,7c23590,ecf_top 5_3_route (ECO round r0 on its extraction),-0.225,-0.776,0.004,0,0,
sixth_top_7c23590_signoff,7c23590,ecf_top sign-off FAIL (slack: setup func slow),-0.072,-0.083,0.050,0,0,819788
sixth_top_7c23590_flat,7c23590,flat timing FAIL (setup func slow; hold shift),-0.072,-0.083,-0.207,,,
sixth_top_a85c593_eco_copy,a85c593,ecf_top 5_4_eco (on a copy of the routed top of 7c23590; r2 kept),0.038,0.000,0.050,,0,
sixth_top_6088fea_eco,6088fea,ecf_top 5_4_eco (r2 kept),0.043,0.000,0.050,,0,
sixth_top_6088fea_signoff,6088fea,ecf_top sign-off PASS (--record),0.043,0.000,0.050,0,0,820733
sixth_top_6088fea_flat,6088fea,flat timing PASS,0.043,0.000,0.050,,,
antenna_band_f0ec556_signoff,f0ec556,ecf_band sign-off FAIL (slack),-0.000561,,0.050872,0,0,9.1956e+05
antenna_band_9c4cffa_eco,9c4cffa,"ecf_band 5_4_eco (r2 kept, slew buffers)",0.094,0.000,0.051,,0,
antenna_band_9c4cffa_signoff,9c4cffa,ecf_band sign-off PASS (--record),0.09522,,0.050872,0,0,919574
antenna_top_f0ec556_grt,f0ec556,ecf_top 5_1_grt stopped (GRT-0116 after repair_timing),,,,,,
antenna_top_dd0da37_grt_copy,dd0da37,ecf_top 5_1_grt (on a copy of the tree stage of f0ec556; full route and second repair),-0.582,-39.022,0.050,0,,
antenna_top_dd0da37_grt,dd0da37,ecf_top 5_1_grt stopped (GRT-0228 in the second repair),,,,,,
antenna_top_2f394d2_grt_incremental_options,2f394d2+,ecf_top 5_1_grt stopped (GRT-0116 with -congestion_iterations 100 -resistance_aware; then signal 11 in endIncremental),,,,,,
antenna_top_d93ba19_grt_m2_050,d93ba19 with Metal2 0.5,ecf_top 5_1_grt stopped (EST-0005 after the antenna repair put 27 jumpers; setup and hold are the repairs' last figures),-0.195,,0.050,0,,
antenna_top_d93ba19_grt,d93ba19,ecf_top 5_1_grt,-0.178,-2.060,0.002,0,,806499
antenna_top_d93ba19_grt_rebuilt_tree,d93ba19,ecf_top 5_1_grt (on a rebuilt tree stage with other diode names),-0.178,-2.060,0.002,0,,806499
antenna_top_d93ba19_eco,d93ba19,ecf_top 5_4_eco (r2 kept),0.172,0.000,0.051,,0,817489
antenna_top_d93ba19_flat,d93ba19,flat timing PASS (band 9c4cffa),0.172,0.000,0.051,,,
antenna_top_d93ba19_signoff,d93ba19,ecf_top sign-off open (26 checks PASS; DRC and LVS not ended),0.172278,,0.050637,,,
antenna_top_d93ba19_strict,d93ba19,strict antenna check FAIL (8 markers; one net at 201.4),,,,,,
