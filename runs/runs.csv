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
